diff -ruN a/rtl/port/igb_port_frame.sv b/rtl/port/igb_port_frame.sv
--- a/rtl/port/igb_port_frame.sv
+++ b/rtl/port/igb_port_frame.sv
@@ -108,6 +108,8 @@
   logic [2:0] pcp;
   logic [7:0] byte16;
   logic [7:0] byte17;
+  logic       customer_tag;
+  logic       service_tag;
   logic       vlan_tagged;
   logic       config_frame;
   logic       frame_class;
@@ -118,7 +120,11 @@
   assign byte16 = beat_data[8*16 +: 8];
   assign byte17 = beat_data[8*17 +: 8];
 
-  assign vlan_tagged       = (byte12 == 8'h81) && (byte13 == 8'h00);
+  // Only the outer tag is read: an 802.1Q customer tag or an 802.1ad
+  // service tag.
+  assign customer_tag = (byte12 == 8'h81) && (byte13 == 8'h00);
+  assign service_tag  = (byte12 == 8'h88) && (byte13 == 8'hA8);
+  assign vlan_tagged  = customer_tag || service_tag;
   assign config_frame = vlan_tagged ? ((byte16 == 8'h88) && (byte17 == 8'hB5))
                                : ((byte12 == 8'h88) && (byte13 == 8'hB5));
   assign frame_class  = vlan_tagged ? class_map[{1'b0, pcp}] : class_map[8];
diff -ruN a/rtl/top/igb_admission.sv b/rtl/top/igb_admission.sv
--- a/rtl/top/igb_admission.sv
+++ b/rtl/top/igb_admission.sv
@@ -174,12 +174,16 @@
   // ==========================================================================
 
   // The fields follow the EtherType, which sits four bytes later behind a
-  // VLAN tag. Both places lie in header beat 0.
+  // customer or service tag. Both places lie in header beat 0.
   logic [255:0] beat0;
+  logic         customer_tag;
+  logic         service_tag;
   logic         vlan_tagged;
 
-  assign beat0  = request_header[0][255:0];
-  assign vlan_tagged = (beat0[103:96] == 8'h81) & (beat0[111:104] == 8'h00);
+  assign beat0        = request_header[0][255:0];
+  assign customer_tag = (beat0[103:96] == 8'h81) & (beat0[111:104] == 8'h00);
+  assign service_tag  = (beat0[103:96] == 8'h88) & (beat0[111:104] == 8'hA8);
+  assign vlan_tagged  = customer_tag | service_tag;
 
   always_ff @(posedge clk) begin
     if (rst) begin

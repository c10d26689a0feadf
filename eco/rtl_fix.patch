--- a/rtl/top/igb_config.sv
+++ b/rtl/top/igb_config.sv
@@ -154,9 +154,14 @@
       if (top_write & (address == REG_THRESHOLD_1)) begin
         threshold_1 <= write_value[8:0];
       end
+      // A pool of 0 would hold back every read response for good, so a
+      // write of 0 leaves the pool as it is. The delta is used only with
+      // pool_change.
       if (top_write & (address == REG_CREDIT_POOL)) begin
-        credit_pool <= write_value[7:0];
-        pool_change <= 1'b1;
+        if (write_value[7:0] != 8'd0) begin
+          credit_pool <= write_value[7:0];
+        end
+        pool_change <= write_value[7:0] != 8'd0;
         pool_delta  <= {1'b0, write_value[7:0]} - {1'b0, credit_pool};
       end
     end
--- a/rtl/top/igb_fifo_ctrl.sv
+++ b/rtl/top/igb_fifo_ctrl.sv
@@ -41,6 +41,15 @@
     return result;
   endfunction
 
+  // Start pairs are spread from reset. The two classes of a partition start
+  // half the pairs apart, so that the egress reading one class does not
+  // meet the partition writing the other in step, and partitions start a
+  // quarter of the pairs apart, so that partitions writing at one rate do
+  // not meet on one pair cycle after cycle.
+  function automatic logic [9:0] start_cell(input int queue);
+    return 10'(((queue % 2) * (PAIRS / 2) + (queue / 2) * (PAIRS / 4)) % PAIRS);
+  endfunction
+
   function automatic logic [9:0] linear(input logic [9:0] position);
     return 10'(position[8:4]) * 10'(PAIRS) + 10'(position[3:0]);
   endfunction
@@ -62,7 +71,9 @@
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      fifo_tail <= '0;
+      for (int q = 0; q < 8; q++) begin
+        fifo_tail[q] <= start_cell(q);
+      end
     end else begin
       for (int q = 0; q < 8; q++) begin
         if (advance[q]) begin
--- a/rtl/top/igb_grant.sv
+++ b/rtl/top/igb_grant.sv
@@ -85,6 +85,10 @@
     return mask;
   endfunction
 
+  function automatic logic [9:0] start_cell(input int queue);
+    return 10'(((queue % 2) * (PAIRS / 2) + (queue / 2) * (PAIRS / 4)) % PAIRS);
+  endfunction
+
   function automatic logic [PAIRS-1:0] rotate(input logic [PAIRS-1:0] mask);
     return {mask[PAIRS-2:0], mask[PAIRS-1]};
   endfunction
@@ -230,12 +234,12 @@
       above       <= 8'hFF;
       header_sent <= '0;
       slot        <= '0;
-      fifo_head   <= '0;
       for (int q = 0; q < 8; q++) begin
-        head_plus1[q] <= next_cell(10'd0);
-        head_plus2[q] <= skip_cell(10'd0);
-        mask0[q]      <= pair_mask(10'd0);
-        mask1[q]      <= pair_mask(next_cell(10'd0));
+        fifo_head[q]  <= start_cell(q);
+        head_plus1[q] <= next_cell(start_cell(q));
+        head_plus2[q] <= skip_cell(start_cell(q));
+        mask0[q]      <= pair_mask(start_cell(q));
+        mask1[q]      <= pair_mask(next_cell(start_cell(q)));
       end
     end else begin
       if (|granted) begin

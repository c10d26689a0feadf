diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -160,6 +160,39 @@
 port 0 counter is already counted. For these the range is widened by the
 number of such frames.
 
+3.3 Faults that the ports do not show
+-------------------------------------
+
+Some faults inside the design leave every output of the top unchanged, so
+no check of this bench can find them. The mutation test of the sign-off
+command leaves the four below alive in release 1.2. With any of them in
+place, the twelve runs send the same flits in the same cycles as the
+unchanged design, although the first three change values inside the
+design in those runs.
+
+=================================== ==============================================
+Fault                               Reason that the ports do not show it
+=================================== ==============================================
+``igb_port_frame``: a byte past the The egress masks the frame's last cell again by
+count of an EOP beat kept in the    the length in its header. The interface does
+body beat                           not require zeros in the unused bytes of
+                                    ``lnk_data``.
+``igb_port_link``: FCS error bit    The top discards a frame with an FCS error, a
+set in the status of a cut frame    MAC error or a cut alike, and FCS_ERRORS counts
+                                    the partition's own CRC check.
+``igb_port_link``: ``lnk_last`` at  The top finds the end of a body from the frame
+0 on a last body beat               length and reads ``lnk_last`` only on header
+                                    beats.
+``igb_ingress``: a body beat taken  A partition queues each reservation ahead of
+with no reservation since core      the frame's body beats, and both sides reset
+reset                               with core_rst_n, so such a beat never arrives.
+=================================== ==============================================
+
+A check of the partition's link ports would find the third, which the
+interface defines. The bench sees the ports of the top alone, because the
+sign-off command runs it on a flat model of the top, without the
+partition's hierarchy.
+
 4 Runs
 ======
 
@@ -226,6 +259,35 @@
                  its first edge, all dropped; frames at 8 rx cycles (carried);
                  RX_DROPS must read exactly five on every port at the first read
                  and after the drain
+stag_class       service-tagged frames of every PCP on every port, among frames
+                 with a customer tag and untagged ones, under four class maps a
+                 port (bit 8 at 0 and 1, over the port's own PCP pattern and its
+                 complement), so that 128 of them would change queue if read as
+                 untagged; then 64-byte service-tagged frames back to back on four
+                 ports
+stag_config      service-tagged writes of a random value, its complement and the
+                 reset value to every writable register of every target, each
+                 followed by service-tagged reads of all seven writable registers
+                 and ID; unlisted addresses, a counter, a bad FCS, a MAC error,
+                 unknown targets and operations, all behind service tags;
+                 service-tagged requests on ports 1 to 3 while port 0 reads; writes
+                 behind each kind of tag back to back
+stag_edge        two tags (service then customer, service then service, customer
+                 then service), classed by the outer PCP, some with a write request
+                 behind the second tag that must not be carried out; values one bit
+                 away from either tag, untagged; service-tagged runts, requests
+                 among them; with THRESHOLD_1 at 40 and credits held back,
+                 service-tagged class 1 frames trimmed in the partition on every
+                 port, a class 0 frame untrimmed and a class 1 frame with a bad FCS
+                 discarded; reads behind each tag whose TCI (02, then a target)
+                 would form another read at offset 14, with address 0x88 and tag
+                 0xB5, so that a top that misses the tag fails on the response
+                 fields; on port 0 a write and a read of THRESHOLD_0 behind each
+                 tag with class 1 PCPs, once between the trimmed frames and once
+                 after 20 header-only class 1 frames with credits held back; each
+                 read must return the write before it, no request may appear at
+                 egress or raise TRIMS, the first 16 of 24 such frames must appear
+                 and NO_ROOM must rise by exactly 8
 ================ ===================================================================
 
 A frame queued at a release has its SOP sampled in the first rx cycle only
@@ -243,6 +305,16 @@
 The sign-off configuration lists the runs as ``+test=NAME`` for the first
 twelve names in the table, in that order. ``late_core_clock`` is part of
 ``reset_core`` and also runs alone with more frames (section 4.2). The
+three ``stag_`` runs check the service tag of release 1.2 (*Guingamp-IGB
+interface*, sections 3.2, 3.3 and 5.1). Release 1.1 reads a service-tagged
+frame as untagged, so each of them fails there. A top that still reads the
+request fields from offset 14 behind a service tag, beside a partition that
+marks the request, fails ``stag_edge`` on the fields of a configuration
+response. Runs joined by '+' in one
+plusarg share one simulation, in order, with one final check
+(``+test=config+stag_class+stag_config+stag_edge``); the sign-off
+configurations of release 1.2 give the ``stag_`` runs so, since the
+command takes at most twelve runs. The
 simulator commands and the targets ``sim``, ``sim-NAME``, ``sim-random``,
 ``sim-clocks`` and ``sim-args`` are in ``tools/sim.mk``.
 
diff -ruN a/tb/igb_ref_model.sv b/tb/igb_ref_model.sv
--- a/tb/igb_ref_model.sv
+++ b/tb/igb_ref_model.sv
@@ -14,6 +14,8 @@
   localparam int          HEADER_BYTES    = 64;
   localparam int          CELL_BYTES      = 32;
   localparam logic [15:0] CONFIG_TYPE     = 16'h88B5;
+  localparam logic [15:0] CUSTOMER_TPID   = 16'h8100;
+  localparam logic [15:0] SERVICE_TPID    = 16'h88A8;
   localparam logic [31:0] ID_VALUE        = 32'h49474201;
   localparam int          CREDIT_POOL_RST = 32;
   localparam logic [8:0]  CLASS_MAP_RST   = 9'h0F0;
@@ -219,8 +221,12 @@
   // Frame classification
   // ==========================================================================
 
+  // Only the outer tag is read, so bytes 16 and 17 are never a second tag.
   function automatic bit frame_tagged(igb_frame frame);
-    return frame.length >= 14 && frame.data[12] == 8'h81 && frame.data[13] == 8'h00;
+    logic [15:0] tpid;
+    if (frame.length < 14) return 0;
+    tpid = {frame.data[12], frame.data[13]};
+    return tpid == CUSTOMER_TPID || tpid == SERVICE_TPID;
   endfunction
 
   function automatic int frame_class(igb_frame frame, logic [8:0] class_map);
@@ -243,7 +249,7 @@
     // The source address carries the frame's identity: 02, port, id (32 bits).
     static function void fill_frame(igb_frame frame, igb_random random, int length,
                                     bit vlan, int pcp, logic [15:0] ethertype,
-                                    bit bad_fcs);
+                                    bit bad_fcs, logic [15:0] tpid = CUSTOMER_TPID);
       int offset;
       logic [31:0] fcs;
       frame.length = length;
@@ -267,8 +273,8 @@
 
       offset = 12;
       if (vlan && length >= 16) begin
-        frame.data[12] = 8'h81;
-        frame.data[13] = 8'h00;
+        frame.data[12] = tpid[15:8];
+        frame.data[13] = tpid[7:0];
         frame.data[14] = {pcp[2:0], 1'b0, 4'h1};
         frame.data[15] = frame.id[7:0];
         offset = 16;
@@ -292,10 +298,11 @@
     // Configuration request: operation, target, address, tag, data.
     static function void fill_config(igb_frame frame, igb_random random, int operation,
                                      int target, int address, int tag,
-                                     logic [31:0] write_data, bit vlan, bit bad_fcs);
+                                     logic [31:0] write_data, bit vlan, bit bad_fcs,
+                                     logic [15:0] tpid = CUSTOMER_TPID, int pcp = 0);
       int offset;
       logic [31:0] fcs;
-      fill_frame(frame, random, HEADER_BYTES, vlan, 0, CONFIG_TYPE, 0);
+      fill_frame(frame, random, HEADER_BYTES, vlan, pcp, CONFIG_TYPE, 0, tpid);
       offset = vlan ? 18 : 14;
       frame.data[offset]     = byte'(operation);
       frame.data[offset + 1] = byte'(target);
@@ -313,6 +320,17 @@
       frame.data[frame.length - 1] = fcs[31:24];
       frame.header_crc = igb_crc::compute(frame.data, HEADER_BYTES);
     endfunction
+
+    // A good FCS and header CRC again, after bytes of a built frame changed
+    static function void seal(igb_frame frame);
+      logic [31:0] fcs;
+      fcs = igb_crc::compute(frame.data, frame.length - 4);
+      frame.data[frame.length - 4] = fcs[7:0];
+      frame.data[frame.length - 3] = fcs[15:8];
+      frame.data[frame.length - 2] = fcs[23:16];
+      frame.data[frame.length - 1] = fcs[31:24];
+      if (frame.length >= HEADER_BYTES) frame.header_crc = igb_crc::compute(frame.data, HEADER_BYTES);
+    endfunction
   endclass
 
   // ==========================================================================
diff -ruN a/tb/igb_tb.sv b/tb/igb_tb.sv
--- a/tb/igb_tb.sv
+++ b/tb/igb_tb.sv
@@ -274,14 +274,14 @@
   end
 
   function automatic igb_frame make_frame(int port, int length, bit vlan, int pcp,
-                                          frame_kind_t kind);
+                                          frame_kind_t kind, logic [15:0] tpid = CUSTOMER_TPID);
     igb_frame frame;
     frame      = new();
     frame.id   = next_id;
     frame.port = port;
     frame.kind = kind;
     next_id++;
-    igb_generator::fill_frame(frame, random, length, vlan, pcp, 16'h0800, kind == FRAME_FCS);
+    igb_generator::fill_frame(frame, random, length, vlan, pcp, 16'h0800, kind == FRAME_FCS, tpid);
     frame.mac_error = (kind == FRAME_MAC_ERROR);
     return frame;
   endfunction
@@ -508,7 +508,8 @@
 
   function automatic int cfg_send(int operation, int target, int address, logic [31:0] write_data,
                                   int port = 0, bit vlan = 0, bit bad_fcs = 0,
-                                  bit carried_out = 1, int idle_after = 2);
+                                  bit carried_out = 1, int idle_after = 2,
+                                  logic [15:0] tpid = CUSTOMER_TPID, int pcp = 0, int tci = -1);
     igb_frame frame;
     int tag;
     tag     = cfg_tag;
@@ -518,7 +519,13 @@
     frame.port = port;
     frame.kind = bad_fcs ? FRAME_FCS : FRAME_CONFIG;
     next_id++;
-    igb_generator::fill_config(frame, random, operation, target, address, tag, write_data, vlan, bad_fcs);
+    igb_generator::fill_config(frame, random, operation, target, address, tag, write_data, vlan, bad_fcs,
+                               tpid, pcp);
+    if (vlan && tci >= 0 && !bad_fcs) begin
+      frame.data[14] = tci[15:8];
+      frame.data[15] = tci[7:0];
+      igb_generator::seal(frame);
+    end
     cfg_done[tag] = 0;
     if (operation == OP_READ && carried_out && port == 0 && !bad_fcs) begin
       request_t request;
@@ -1704,6 +1711,539 @@
   endtask
 
   // ==========================================================================
+  // Service tag helpers
+  // ==========================================================================
+
+  // Each port has its own PCP pattern, so that a map meant for one port
+  // sends another port's frames astray.
+  logic [7:0] stag_pattern [4] = '{8'h5A, 8'hC3, 8'h96, 8'h3C};
+
+  // Written with no frame in flight, so every later SOP takes the new map.
+  task automatic write_class_map_idle(int port, logic [8:0] value);
+    cfg_write(port, REG_CLASS_MAP, {23'h0, value});
+    expect_read(port, REG_CLASS_MAP, {23'h0, value}, 32'h1FF);
+    map_new[port] = value;
+    map_old[port] = value;
+  endtask
+
+  // Bytes 16 to 19 become a second tag and bytes 20 and 21 its EtherType.
+  function automatic void add_inner_tag(igb_frame frame, logic [15:0] tpid, int pcp,
+                                        logic [15:0] ethertype);
+    frame.data[16] = tpid[15:8];
+    frame.data[17] = tpid[7:0];
+    frame.data[18] = {pcp[2:0], 1'b0, 4'h2};
+    frame.data[19] = 8'h34;
+    frame.data[20] = ethertype[15:8];
+    frame.data[21] = ethertype[7:0];
+    igb_generator::seal(frame);
+  endfunction
+
+  // Request fields written from the given offset, as a request would hold
+  // them there
+  function automatic void add_request_fields(igb_frame frame, int offset, int operation, int target,
+                                             int address, logic [31:0] write_data);
+    frame.data[offset]     = byte'(operation);
+    frame.data[offset + 1] = byte'(target);
+    frame.data[offset + 2] = byte'(address);
+    frame.data[offset + 3] = 8'hEE;
+    frame.data[offset + 4] = write_data[31:24];
+    frame.data[offset + 5] = write_data[23:16];
+    frame.data[offset + 6] = write_data[15:8];
+    frame.data[offset + 7] = write_data[7:0];
+    igb_generator::seal(frame);
+  endfunction
+
+  // The PCP of the request's service tag is random, because the top must
+  // step over the tag whatever it holds.
+  function automatic int stag_send(int operation, int target, int address, logic [31:0] write_data,
+                                   int port = 0, bit bad_fcs = 0, bit carried_out = 1);
+    int pcp;
+    pcp = random.range(0, 7);
+    return cfg_send(operation, target, address, write_data, port, 1'b1, bad_fcs, carried_out, 2,
+                    SERVICE_TPID, pcp);
+  endfunction
+
+  task automatic stag_read(int target, int address, output logic [31:0] data);
+    bit error_bit;
+    cfg_wait(stag_send(OP_READ, target, address, 32'h0), data, error_bit);
+    if (error_bit) fail($sformatf("service tag read of target %0d address %0d answered with the error bit", target, address));
+  endtask
+
+  // ==========================================================================
+  // Register image
+  // ==========================================================================
+
+  localparam int WRITABLE = 7;
+
+  int          writable_target  [WRITABLE] = '{0, 1, 2, 3, TARGET_TOP, TARGET_TOP, TARGET_TOP};
+  int          writable_address [WRITABLE] = '{REG_CLASS_MAP, REG_CLASS_MAP, REG_CLASS_MAP, REG_CLASS_MAP,
+                                               REG_THRESHOLD_0, REG_THRESHOLD_1, REG_CREDIT_POOL};
+  logic [31:0] writable_mask    [WRITABLE] = '{32'h1FF, 32'h1FF, 32'h1FF, 32'h1FF, 32'h1FF, 32'h1FF, 32'hFF};
+  logic [31:0] writable_reset   [WRITABLE] = '{32'h0F0, 32'h0F0, 32'h0F0, 32'h0F0, 32'd192, 32'd224, 32'd32};
+  logic [31:0] writable_value   [WRITABLE] = '{32'h0F0, 32'h0F0, 32'h0F0, 32'h0F0, 32'd192, 32'd224, 32'd32};
+
+  // Every writable register and ID are read behind service tags, with all
+  // the requests in flight together, and must hold what was last written.
+  task automatic check_register_image(string after);
+    int tags [WRITABLE + 1];
+    logic [31:0] data;
+    logic [31:0] expected;
+    logic [31:0] mask;
+    int target;
+    int address;
+    bit error_bit;
+    for (int r = 0; r < WRITABLE; r++) tags[r] = stag_send(OP_READ, writable_target[r], writable_address[r], 32'h0);
+    tags[WRITABLE] = stag_send(OP_READ, TARGET_TOP, REG_ID, 32'h0);
+    for (int r = 0; r <= WRITABLE; r++) begin
+      cfg_wait(tags[r], data, error_bit);
+      if (r < WRITABLE) begin
+        target   = writable_target[r];
+        address  = writable_address[r];
+        expected = writable_value[r] & writable_mask[r];
+        mask     = writable_mask[r];
+      end else begin
+        target   = TARGET_TOP;
+        address  = REG_ID;
+        expected = ID_VALUE;
+        mask     = 32'hFFFFFFFF;
+      end
+      if (error_bit) fail($sformatf("after %s: read of target %0d address %0d answered with the error bit", after, target, address));
+      if ((data & mask) != expected) begin
+        fail($sformatf("after %s: target %0d address %0d reads %h, expected %h", after, target, address, data & mask, expected));
+      end
+    end
+  endtask
+
+  // One service-tagged write, then the whole image read back
+  task automatic stag_write(int index, logic [31:0] value);
+    int target;
+    int address;
+    target  = writable_target[index];
+    address = writable_address[index];
+    if (index == 6 && int'(value[7:0]) > pool_limit) pool_limit = int'(value[7:0]);
+    void'(stag_send(OP_WRITE, target, address, value));
+    writable_value[index] = value;
+    check_register_image($sformatf("service tag write of %h to target %0d address %0d", value, target, address));
+    if (index == 6) pool_limit = int'(value[7:0]);
+    if (index < 4) begin
+      map_new[target] = value[8:0];
+      map_old[target] = value[8:0];
+    end
+  endtask
+
+  // ==========================================================================
+  // Run 13: classes behind service tags
+  // ==========================================================================
+
+  // Each port walks four maps: bit 8 at 0 and at 1, over its pattern and
+  // over the complement. Every PCP thus meets a map in which a frame read as
+  // untagged would change class, once in each class.
+  task automatic run_stag_class();
+    int lengths [8] = '{64, 65, 96, 128, 200, 333, 600, 1518};
+    igb_frame frame;
+    logic [8:0] map;
+    int moved;
+
+    moved = 0;
+    for (int phase = 0; phase < 4; phase++) begin
+      for (int p = 0; p < 4; p++) begin
+        map = {phase % 2 == 1, (phase >= 2) ? ~stag_pattern[p] : stag_pattern[p]};
+        write_class_map_idle(p, map);
+      end
+
+      // two service-tagged frames, one customer-tagged frame and every
+      // other PCP an untagged frame, on every port
+      for (int pcp = 0; pcp < 8; pcp++) begin
+        for (int p = 0; p < 4; p++) begin
+          for (int k = 0; k < 2; k++) begin
+            frame = make_frame(p, lengths[random.range(0, (k == 0) ? 7 : 5)], 1'b1, pcp, FRAME_GOOD, SERVICE_TPID);
+            queue_frame(frame, 6);
+            if (frame_class(frame, map_new[p]) != int'(map_new[p][8])) moved++;
+          end
+          frame = make_frame(p, lengths[random.range(0, 5)], 1'b1, pcp, FRAME_GOOD);
+          queue_frame(frame, 6);
+          if (pcp % 2 == phase % 2) begin
+            frame = make_frame(p, lengths[random.range(0, 5)], 1'b0, 0, FRAME_GOOD);
+            queue_frame(frame, 6);
+          end
+        end
+      end
+      for (int p = 0; p < 4; p++) wait_mac_empty(p);
+      wait_required(4000);
+      note($sformatf("service tag classes under map phase %0d, %0d headers so far", phase, sb.headers_seen));
+    end
+    if (moved < 128) fail($sformatf("only %0d service-tagged frames would change class if read as untagged", moved));
+
+    // minimum-size service-tagged frames back to back on four ports
+    for (int i = 0; i < 48; i++) begin
+      for (int p = 0; p < 4; p++) begin
+        frame = make_frame(p, (i % 6 == 5) ? 200 : 64, 1'b1, (i + p) % 8, FRAME_GOOD, SERVICE_TPID);
+        frame.may_drop = 1;
+        queue_frame(frame);
+      end
+    end
+    for (int p = 0; p < 4; p++) wait_mac_empty(p);
+    drain();
+    note($sformatf("%0d service-tagged frames would have changed class if read as untagged", moved));
+
+    for (int p = 0; p < 4; p++) write_class_map_idle(p, CLASS_MAP_RST);
+  endtask
+
+  // ==========================================================================
+  // Run 14: configuration behind service tags
+  // ==========================================================================
+
+  task automatic run_stag_config();
+    logic [31:0] data;
+    logic [31:0] value;
+    bit error_bit;
+    int tag;
+    igb_frame frame;
+
+    // reset values, and reads behind each kind of tag
+    check_register_image("reset");
+    expect_read(TARGET_TOP, REG_ID, ID_VALUE);
+    cfg_read(TARGET_TOP, REG_ID, data, 0, 1);
+    if (data != ID_VALUE) fail($sformatf("customer tag read of ID gives %h", data));
+
+    // Every writable register of every target takes a random value, its
+    // complement and its reset value. Bits 7:0 of CREDIT_POOL are 9 and
+    // then 246, so the pool is never empty.
+    for (int r = 0; r < WRITABLE; r++) begin
+      value = random.next();
+      if (r == 6) value[7:0] = 8'd9;
+      stag_write(r, value);
+      stag_write(r, ~value);
+      stag_write(r, writable_reset[r]);
+    end
+    note("service tag writes at every target, each followed by a read of every writable register");
+
+    // unlisted addresses read 0 and ignore writes
+    stag_read(0, 9, data);
+    if (data != 0) fail($sformatf("target 0 address 9 reads %h behind a service tag", data));
+    stag_read(3, 16, data);
+    if (data != 0) fail($sformatf("target 3 address 16 reads %h behind a service tag", data));
+    stag_read(TARGET_TOP, 8, data);
+    if (data != 0) fail($sformatf("top address 8 reads %h behind a service tag", data));
+    void'(stag_send(OP_WRITE, 1, 16, 32'h10F));
+    void'(stag_send(OP_WRITE, TARGET_TOP, 8'h81, 32'd17));
+    void'(stag_send(OP_WRITE, 2, REG_RX_DROPS, 32'd9));
+    stag_read(2, REG_RX_DROPS, data);
+    if (data != 0) fail($sformatf("port 2 RX_DROPS reads %0d after a write", data));
+    check_register_image("writes to unlisted addresses and a counter");
+
+    // requests with a bad FCS or a MAC error are not carried out
+    void'(stag_send(OP_WRITE, TARGET_TOP, REG_THRESHOLD_0, 32'd77, 0, 1));
+    void'(stag_send(OP_READ, TARGET_TOP, REG_ID, 32'h0, 0, 1));
+    void'(stag_send(OP_WRITE, 2, REG_CLASS_MAP, 32'h0AA, 0, 0, 0));
+    frame           = mac_stream[0].last_frame();
+    frame.kind      = FRAME_MAC_ERROR;
+    frame.mac_error = 1;
+    mac_stream[0].error_on_last_eop();
+    void'(stag_send(OP_READ, 1, REG_CLASS_MAP, 32'h0, 0, 0, 0));
+    frame           = mac_stream[0].last_frame();
+    frame.kind      = FRAME_MAC_ERROR;
+    frame.mac_error = 1;
+    mac_stream[0].error_on_last_eop();
+    check_register_image("requests with a bad FCS or a MAC error");
+
+    // unknown targets and operations
+    for (int target = 5; target <= 255; target += 250) begin
+      tag = stag_send(OP_READ, target, REG_THRESHOLD_0, 32'h0);
+      cfg_wait(tag, data, error_bit);
+      if (!error_bit) fail($sformatf("service tag read of target %0d answered without the error bit", target));
+    end
+    void'(stag_send(OP_WRITE, 7, REG_THRESHOLD_0, 32'd3));
+    void'(stag_send(0, TARGET_TOP, REG_THRESHOLD_1, 32'd3, 0, 0, 0));
+    void'(stag_send(3, TARGET_TOP, REG_CREDIT_POOL, 32'd3, 0, 0, 0));
+    void'(stag_send(3, 0, REG_CLASS_MAP, 32'h0, 0, 0, 0));
+    check_register_image("unknown targets and operations");
+
+    // Requests behind service tags on ports 1 to 3 are discarded. Port 0
+    // reads the image while they arrive, and again once they have passed.
+    for (int p = 1; p < 4; p++) begin
+      void'(stag_send(OP_WRITE, TARGET_TOP, REG_THRESHOLD_0 + p - 1, 32'd5 + p, p));
+      void'(stag_send(OP_WRITE, p, REG_CLASS_MAP, 32'h100 + p, p));
+      void'(stag_send(OP_READ, TARGET_TOP, REG_ID, 32'h0, p, 0, 0));
+      void'(stag_send(OP_READ, 0, REG_CLASS_MAP, 32'h0, p, 0, 0));
+      void'(stag_send(OP_WRITE, 0, REG_CLASS_MAP, 32'h00F, p));
+    end
+    check_register_image("service tag requests on ports 1 to 3");
+    for (int p = 1; p < 4; p++) wait_mac_empty(p);
+    #300;
+    check_register_image("service tag requests on ports 1 to 3");
+    for (int p = 1; p < 4; p++) begin
+      frame = make_frame(p, 200, 1'b1, 6, FRAME_GOOD, SERVICE_TPID);
+      queue_frame(frame);
+      frame = make_frame(p, 64, 1'b1, 1, FRAME_GOOD, SERVICE_TPID);
+      queue_frame(frame);
+    end
+    wait_required(2000);
+    note("service tag requests on ports 1 to 3 discarded");
+
+    // writes behind service tags, customer tags and none, back to back
+    void'(stag_send(OP_WRITE, TARGET_TOP, REG_THRESHOLD_0, 32'd100));
+    void'(cfg_send(OP_WRITE, TARGET_TOP, REG_THRESHOLD_1, 32'd101, 0, 1));
+    void'(cfg_send(OP_WRITE, 3, REG_CLASS_MAP, 32'h1E1, 0, 0));
+    void'(stag_send(OP_WRITE, 1, REG_CLASS_MAP, 32'h01E));
+    void'(cfg_send(OP_WRITE, TARGET_TOP, REG_CREDIT_POOL, 32'd20, 0, 1));
+    writable_value[4] = 32'd100;
+    writable_value[5] = 32'd101;
+    writable_value[3] = 32'h1E1;
+    writable_value[1] = 32'h01E;
+    writable_value[6] = 32'd20;
+    check_register_image("writes behind each kind of tag");
+    pool_limit = 20;
+    for (int r = 0; r < WRITABLE; r++) stag_write(r, writable_reset[r]);
+    drain();
+  endtask
+
+  // ==========================================================================
+  // Run 15: double tags, near tag values, runts and trims
+  // ==========================================================================
+
+  // Read as untagged request fields from offset 14, a TCI of 02 and a
+  // target gives a read of that target at address 0x88 with tag 0xB5, the
+  // bytes of the request's EtherType. A top that misses the tag answers with
+  // those fields, so the response check fails on them, not on a time-out.
+  task automatic offset_decoy_reads();
+    int          target   [6] = '{TARGET_TOP, 0, TARGET_TOP, 3, TARGET_TOP, TARGET_TOP};
+    int          address  [6] = '{REG_ID, REG_CLASS_MAP, REG_THRESHOLD_1, REG_CLASS_MAP, REG_CREDIT_POOL, REG_ID};
+    logic [31:0] expected [6] = '{ID_VALUE, 32'h0F0, 32'd224, 32'h0F0, 32'd32, ID_VALUE};
+    logic [31:0] mask     [6] = '{32'hFFFFFFFF, 32'h1FF, 32'h1FF, 32'h1FF, 32'hFF, 32'hFFFFFFFF};
+    logic [7:0]  decoy    [6] = '{8'd4, 8'd4, 8'd4, 8'd0, 8'd2, 8'd4};
+    logic [15:0] tpid     [6] = '{SERVICE_TPID, SERVICE_TPID, SERVICE_TPID, SERVICE_TPID, SERVICE_TPID, CUSTOMER_TPID};
+    int tags [6];
+    logic [31:0] data;
+    bit error_bit;
+
+    for (int k = 0; k < 6; k++) begin
+      tags[k] = cfg_send(OP_READ, target[k], address[k], 32'h0, 0, 1'b1, 0, 1, 2, tpid[k], 0, {8'h02, decoy[k]});
+    end
+    for (int k = 0; k < 6; k++) begin
+      cfg_wait(tags[k], data, error_bit);
+      if (error_bit) begin
+        fail($sformatf("read of target %0d address %0d with TCI 02%h answered with the error bit",
+                       target[k], address[k], decoy[k]));
+      end
+      if ((data & mask[k]) != expected[k]) begin
+        fail($sformatf("read of target %0d address %0d with TCI 02%h gives %h, expected %h",
+                       target[k], address[k], decoy[k], data & mask[k], expected[k]));
+      end
+    end
+  endtask
+
+  // Behind each tag on port 0, a write of THRESHOLD_0 and then a read of it,
+  // all with PCPs of class 1. Each read must return the write before it.
+  logic [15:0] class1_tpid  [2] = '{SERVICE_TPID, CUSTOMER_TPID};
+  int          class1_tags  [2];
+  logic [31:0] class1_value [2];
+
+  task automatic send_class1_requests(logic [31:0] service_value, logic [31:0] customer_value);
+    class1_value[0] = service_value;
+    class1_value[1] = customer_value;
+    for (int k = 0; k < 2; k++) begin
+      void'(cfg_send(OP_WRITE, TARGET_TOP, REG_THRESHOLD_0, class1_value[k], 0, 1'b1, 0, 1, 2, class1_tpid[k], 7 - 2 * k));
+      if (frame_class(mac_stream[0].last_frame(), map_new[0]) != 1) fail("the bench sent a class 0 request");
+      class1_tags[k] = cfg_send(OP_READ, TARGET_TOP, REG_THRESHOLD_0, 32'h0, 0, 1'b1, 0, 1, 2, class1_tpid[k], 6 - 2 * k);
+      if (frame_class(mac_stream[0].last_frame(), map_new[0]) != 1) fail("the bench sent a class 0 request");
+    end
+  endtask
+
+  task automatic check_class1_requests(string state);
+    logic [31:0] data;
+    bit error_bit;
+    for (int k = 0; k < 2; k++) begin
+      cfg_wait(class1_tags[k], data, error_bit);
+      if (error_bit) fail($sformatf("%s: read of THRESHOLD_0 behind tag %h answered with the error bit", state, class1_tpid[k]));
+      if ((data & 32'h1FF) != class1_value[k]) begin
+        fail($sformatf("%s: read of THRESHOLD_0 behind tag %h gives %0d, expected %0d as just written", state,
+                       class1_tpid[k], data & 32'h1FF, class1_value[k]));
+      end
+    end
+  endtask
+
+  task automatic run_stag_edge();
+    int lengths [3] = '{64, 96, 150};
+    logic [15:0] outer_tpid [3] = '{SERVICE_TPID, SERVICE_TPID, CUSTOMER_TPID};
+    logic [15:0] inner_tpid [3] = '{CUSTOMER_TPID, SERVICE_TPID, SERVICE_TPID};
+    int runt_sizes [5] = '{18, 20, 31, 40, 63};
+    igb_frame frame;
+    igb_frame held [4];
+    igb_frame trimmed [4];
+    igb_frame trimmed_short [4];
+    igb_frame other [4];
+    igb_frame fill [24];
+    logic [8:0] map;
+    logic [15:0] near;
+    int near_count;
+    int pcp;
+    logic [31:0] trims_before;
+    logic [31:0] trims_after;
+    logic [31:0] no_room_before;
+    logic [31:0] no_room_after;
+    int trimmed_before;
+
+    // Under map bit 8 at 0 and then at 1, the outer PCP always takes the
+    // class other than bit 8 and the inner PCP the class of bit 8, so a frame
+    // classified by its inner tag or as untagged leaves on the wrong queue.
+    near_count = 0;
+    for (int phase = 0; phase < 2; phase++) begin
+      for (int p = 0; p < 4; p++) write_class_map_idle(p, {phase == 1, stag_pattern[p]});
+      for (int p = 0; p < 4; p++) begin
+        map = map_new[p];
+        for (int outer = 0; outer < 8; outer++) begin
+          if (map[outer] == map[8]) continue;
+          for (int inner = 0; inner < 8; inner++) begin
+            if (map[inner] != map[8]) continue;
+            for (int kind = 0; kind < 3; kind++) begin
+              frame = make_frame(p, lengths[random.range(0, 2)], 1'b1, outer, FRAME_GOOD, outer_tpid[kind]);
+              add_inner_tag(frame, inner_tpid[kind], inner, 16'h0800);
+              queue_frame(frame, 4);
+            end
+          end
+
+          // Behind the second tag lies a write that must not be carried
+          // out: the frame is data on every port.
+          for (int kind = 0; kind < 3; kind++) begin
+            frame = make_frame(p, 96, 1'b1, outer, FRAME_GOOD, outer_tpid[kind]);
+            add_inner_tag(frame, inner_tpid[kind], (outer + 3) % 8, CONFIG_TYPE);
+            add_request_fields(frame, 22, OP_WRITE, TARGET_TOP, REG_THRESHOLD_0 + kind, 32'd1);
+            if (frame_is_config(frame)) fail("the bench reads a double-tagged frame as a request");
+            queue_frame(frame, 4);
+          end
+        end
+
+        // Values one bit away from either tag are untagged, whatever byte 14
+        // holds.
+        for (int bit_index = 0; bit_index < 32; bit_index++) begin
+          near = ((bit_index < 16) ? SERVICE_TPID : CUSTOMER_TPID) ^ (16'h1 << (bit_index % 16));
+          if (near == SERVICE_TPID || near == CUSTOMER_TPID || near == CONFIG_TYPE) continue;
+          pcp = bit_index % 8;
+          while (map[pcp] == map[8]) pcp = (pcp + 1) % 8;
+          frame = make_frame(p, lengths[random.range(0, 2)], 1'b1, pcp, FRAME_GOOD, near);
+          if (frame_tagged(frame)) fail($sformatf("the bench reads %h as a tag", near));
+          queue_frame(frame, 4);
+          near_count++;
+        end
+      end
+      for (int p = 0; p < 4; p++) wait_mac_empty(p);
+      wait_required(4000);
+      expect_read(TARGET_TOP, REG_THRESHOLD_0, 32'd192, 32'h1FF);
+      expect_read(TARGET_TOP, REG_THRESHOLD_1, 32'd224, 32'h1FF);
+      expect_read(TARGET_TOP, REG_CREDIT_POOL, 32'd32, 32'hFF);
+      note($sformatf("double tags and near tag values under map phase %0d, %0d headers so far", phase, sb.headers_seen));
+    end
+    for (int p = 0; p < 4; p++) write_class_map_idle(p, CLASS_MAP_RST);
+
+    // Runts behind service tags leave nothing, a request among them too,
+    // and the 64-byte frame after each runt is carried.
+    for (int p = 0; p < 4; p++) begin
+      for (int i = 0; i < 5; i++) begin
+        frame = make_frame(p, runt_sizes[i], 1'b1, (i + 2 * p) % 8, FRAME_RUNT, SERVICE_TPID);
+        queue_frame(frame, 2);
+        frame = make_frame(p, 64, 1'b1, (i + 2 * p + 4) % 8, FRAME_GOOD, SERVICE_TPID);
+        queue_frame(frame, 2);
+      end
+      frame = make_frame(p, 40, 1'b1, 3, FRAME_RUNT, SERVICE_TPID);
+      frame.data[16] = CONFIG_TYPE[15:8];
+      frame.data[17] = CONFIG_TYPE[7:0];
+      add_request_fields(frame, 18, OP_WRITE, TARGET_TOP, REG_THRESHOLD_0, 32'd33);
+      queue_frame(frame, 2);
+      frame = make_frame(p, 63, 1'b1, 3, FRAME_RUNT, SERVICE_TPID);
+      frame.data[16] = CONFIG_TYPE[15:8];
+      frame.data[17] = CONFIG_TYPE[7:0];
+      add_request_fields(frame, 18, OP_READ, TARGET_TOP, REG_ID, 32'd0);
+      queue_frame(frame, 2);
+      frame = make_frame(p, 64, 1'b1, 6, FRAME_GOOD, SERVICE_TPID);
+      queue_frame(frame, 2);
+    end
+    for (int p = 0; p < 4; p++) wait_mac_empty(p);
+    wait_required(2000);
+    expect_read(TARGET_TOP, REG_THRESHOLD_0, 32'd192, 32'h1FF);
+    note("runts behind service tags");
+
+    offset_decoy_reads();
+    note("reads whose TCI forms another read at offset 14");
+
+    // With THRESHOLD_1 at 40 and credits held back, a held 1,518-byte
+    // class 1 frame keeps its FIFO above the threshold, so the class 1
+    // frames after it are trimmed in the partition and the class 0 frame is
+    // not. The class 1 frame with a bad FCS is discarded. Requests of class
+    // 1 on port 0 between the two trimmed frames are carried out, and none
+    // is trimmed.
+    cfg_write(TARGET_TOP, REG_THRESHOLD_1, 32'd40);
+    cfg_read(0, REG_TRIMS, trims_before);
+    trimmed_before = sb.tally[0].trimmed;
+    use_up_credits();
+    for (int p = 0; p < 4; p++) begin
+      held[p] = make_frame(p, 1518, 1'b1, 6, FRAME_GOOD, SERVICE_TPID);
+      queue_frame(held[p], 40);
+      trimmed[p] = make_frame(p, 1518, 1'b1, 7, FRAME_GOOD, SERVICE_TPID);
+      queue_frame(trimmed[p], 4);
+      if (p == 0) send_class1_requests(32'd165, 32'd200);
+      other[p] = make_frame(p, 256, 1'b1, 2, FRAME_GOOD, SERVICE_TPID);
+      queue_frame(other[p], 4);
+      frame = make_frame(p, 600, 1'b1, 5, FRAME_FCS, SERVICE_TPID);
+      queue_frame(frame, 4);
+      trimmed_short[p] = make_frame(p, 100, 1'b1, 4, FRAME_GOOD, SERVICE_TPID);
+      queue_frame(trimmed_short[p], 4);
+    end
+    for (int p = 0; p < 4; p++) wait_mac_empty(p);
+    #100;
+    credit_mode = CREDIT_NORMAL;
+    wait_required(4000);
+    for (int p = 0; p < 4; p++) begin
+      if (held[p].trimmed) fail($sformatf("%s trimmed with its FIFO below the threshold", held[p].describe()));
+      if (!trimmed[p].trimmed) fail($sformatf("%s left untrimmed above the threshold", trimmed[p].describe()));
+      if (!trimmed_short[p].trimmed) fail($sformatf("%s left untrimmed above the threshold", trimmed_short[p].describe()));
+      if (other[p].trimmed) fail($sformatf("%s of class 0 trimmed", other[p].describe()));
+    end
+    note("service-tagged frames trimmed in the partition on every port");
+    check_class1_requests("class 1 above its threshold");
+
+    // Only the trimmed headers and the trimmed frame with a bad FCS may
+    // count in TRIMS.
+    cfg_read(0, REG_TRIMS, trims_after);
+    if (trims_after - trims_before > sb.tally[0].trimmed - trimmed_before + 1) begin
+      fail($sformatf("port 0 TRIMS rose by %0d with %0d trimmed headers and one trimmed frame with a bad FCS",
+                     trims_after - trims_before, sb.tally[0].trimmed - trimmed_before));
+    end
+    note("requests of a class above its threshold carried out behind either tag");
+    cfg_write(TARGET_TOP, REG_THRESHOLD_1, 32'd224);
+    drain();
+
+    // With credits held back, 24 header-only class 1 frames on port 0 use
+    // the 16 descriptors of queue 1 and leave the last 8 without one. The
+    // requests after the first 20 must still be carried out.
+    cfg_read(TARGET_TOP, REG_NO_ROOM, no_room_before);
+    use_up_credits();
+    for (int i = 0; i < 24; i++) begin
+      fill[i] = make_frame(0, 64, 1'b1, 6 + i % 2, FRAME_GOOD, class1_tpid[i % 2]);
+      fill[i].may_drop = 1;
+      queue_frame(fill[i], 2);
+      if (i == 19) send_class1_requests(32'd171, 32'd213);
+    end
+    wait_mac_empty(0);
+    #100;
+    credit_mode = CREDIT_NORMAL;
+    check_class1_requests("queue 1 without a free descriptor");
+    drain();
+    for (int i = 0; i < 24; i++) begin
+      if (i < 16 && fill[i].state != STATE_SEEN) fail($sformatf("%s did not appear with a descriptor free", fill[i].describe()));
+      if (i >= 16 && fill[i].state == STATE_SEEN) fail($sformatf("%s appeared with queue 1 full", fill[i].describe()));
+    end
+    cfg_read(TARGET_TOP, REG_NO_ROOM, no_room_after);
+    if (no_room_after - no_room_before != 8) begin
+      fail($sformatf("NO_ROOM rose by %0d with 24 frames for the 16 descriptors of queue 1", no_room_after - no_room_before));
+    end
+    note("requests carried out while queue 1 had no free descriptor");
+    cfg_write(TARGET_TOP, REG_THRESHOLD_0, 32'd192);
+    expect_read(TARGET_TOP, REG_THRESHOLD_0, 32'd192, 32'h1FF);
+    note($sformatf("%0d frames with a value one bit away from a tag", near_count));
+  endtask
+
+  // ==========================================================================
   // Scan clock at every root
   // ==========================================================================
 
@@ -1864,10 +2404,35 @@
     note($sformatf("core clock started after the reset release, %0d frames a port counted in RX_DROPS", expected_drops));
   endtask
 
+  // One run by name
+  task automatic run_one(string name);
+    case (name)
+      "workload":        run_workload();
+      "overload_min":    run_overload_min();
+      "single_port_64":  run_single_port_64();
+      "errors":          run_errors();
+      "trim":            run_trim();
+      "config":          run_config();
+      "credit":          run_credit();
+      "order":           run_order();
+      "reset_core":      run_reset_core();
+      "reset_rx":        run_reset_rx();
+      "reset_min":       run_reset_min();
+      "collide":         run_collide();
+      "late_core_clock": late_core_clock();
+      "stag_class":      run_stag_class();
+      "stag_config":     run_stag_config();
+      "stag_edge":       run_stag_edge();
+      default:           fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
 
+  string tests[$];
+
   initial begin
     string problem;
     void'($value$plusargs("test=%s", test_name));
@@ -1882,22 +2447,24 @@
     if (problem != "") fail(problem);
 
     start_up();
-    case (test_name)
-      "workload":        run_workload();
-      "overload_min":    run_overload_min();
-      "single_port_64":  run_single_port_64();
-      "errors":          run_errors();
-      "trim":            run_trim();
-      "config":          run_config();
-      "credit":          run_credit();
-      "order":           run_order();
-      "reset_core":      run_reset_core();
-      "reset_rx":        run_reset_rx();
-      "reset_min":       run_reset_min();
-      "collide":         run_collide();
-      "late_core_clock": late_core_clock();
-      default:           fail($sformatf("unknown test %s", test_name));
-    endcase
+
+    // Several runs may share one simulation, named as one plusarg joined
+    // by '+', in order and with one final check (+test=config+stag_config).
+    tests.delete();
+    begin
+      int from;
+      from = 0;
+      for (int k = 0; k <= test_name.len(); k++) begin
+        if (k == test_name.len() || test_name[k] == "+") begin
+          tests.push_back(test_name.substr(from, k - 1));
+          from = k + 1;
+        end
+      end
+    end
+    foreach (tests[k]) begin
+      if (tests.size() > 1) $display("run part %s", tests[k]);
+      run_one(tests[k]);
+    end
 
     if (test_name != "reset_rx" && test_name != "reset_min" && test_name != "late_core_clock") begin
       reconcile();

--- a/tb/README.rst
+++ c/tb/README.rst
@@ -11,9 +11,8 @@
 1 Design
 ========
 
-The testbench ``igb_tb`` drives ``igb_top`` (instance ``dut``, default
-parameters) through its ports alone, as the Guingamp-IGB interface
-document states them.
+The testbench ``igb_tb`` drives ``igb_top`` (instance ``dut``) through its
+ports alone, as the Guingamp-IGB interface document states them.
 Four MAC drivers send frames built by the reference model, a fabric model
 takes the egress flits and returns credits, and a configuration driver
 sends register requests as configuration frames on port 0. Every flit is
@@ -33,6 +32,28 @@
                         model, configuration driver and the runs
 ======================= ==============================================
 
+The bench's parameter ``PAYLOAD_BANKS`` names the payload bank count of
+the top that it drives. It is 16, the design's own count, unless it is set
+when the bench is built (``SIM_PARAMS`` in ``tools/sim.mk``). The top keeps
+its own parameter, since the sign-off allows neither an override of the
+design's parameters nor a reference into the design, so a bench for another
+count drives a copy of the RTL whose default is changed, and ``make
+sim-line-cases`` checks that copy. The threshold reset values (24P and 28P
+cells) and the body FIFO size (32P cells) follow the parameter, with P =
+PAYLOAD_BANKS / 2 (*Guingamp-IGB interface*, section 5.2), and so do the
+start pairs and the frame length that ``order`` uses. A run that reads a
+threshold's reset value fails when the top has another count. Every run
+prints the bank count and these values at its start, and fails at once on a
+count that is odd or lies outside 12 to 20. The values at 16 and 20
+banks are listed below.
+
+============= ============ =========== ===========
+Payload banks FIFO (cells) THRESHOLD_0 THRESHOLD_1
+============= ============ =========== ===========
+16            256          192         224
+20            320          240         280
+============= ============ =========== ===========
+
 The models in ``tb/cells`` stand in for the three kit cells of the clock
 gate and clock mux wrappers in the project's own simulations. They are not
 bench files, because the sign-off command supplies the kit's cells itself.
@@ -81,15 +102,15 @@
 period. The specification states no tolerance for the rx clocks, so this
 band is the bench's own.
 
-``line_rate`` holds every rx clock within 100 ppm of 781.25 MHz, and on the
-2 ps step only 1.280 ns lies in that band. It therefore runs all four rx
-clocks at 1.280 ns, with the core period and first edges of the set, and
-fails at once on an rx period outside 100 ppm. In the nominal set it takes
-the first edges of ``fifo_fill`` (0.480, 1.070, 0.413 and 1.072 ns) in
-place of the nominal ones. With the nominal first edges and the 0.888 ns
-core clock, the RTL at commit 6d0f959 loses no frame in this run, while 20
-of 24 random sets of first edges, and every other clock set, lose one frame
-at SOP on each of ports 1 to 3.
+A run whose name contains ``line_rate`` holds every rx clock within 100 ppm
+of 781.25 MHz, and on the 2 ps step only 1.280 ns lies in that band. It
+therefore runs all four rx clocks at 1.280 ns, with the core period and
+first edges of the set, and fails at once on an rx period outside 100 ppm.
+In the nominal set it takes the first edges of ``fifo_fill`` (0.480, 1.070,
+0.413 and 1.072 ns) in place of the nominal ones. With the nominal first
+edges and the 0.888 ns core clock, the RTL at commit 6d0f959 loses no frame
+in this run, while 20 of 24 random sets of first edges, and every other
+clock set, lose one frame at SOP on each of ports 1 to 3.
 
 Every run starts with all resets low for 50 ns. scan_en and the scan
 inputs are held at 0, and scan_mode is 0 except in the last part of
@@ -228,7 +249,7 @@
                  tagged request, and CLASS_MAP changed during traffic
 credit           starvation, slow return and CREDIT_POOL lowered to 8 during traffic;
                  the pool in force must be used up exactly
-order            40 frames of eight cells, one at a time on port 1 with every first
+order            40 frames of P cells, one at a time on port 1 with every first
                  body flit on bank pairs 2 and 3, while ports 0, 2 and 3 write
                  1,518-byte frames with a bad FCS; each first body flit must
                  follow its header in the next cycle; then 64-byte then
@@ -295,9 +316,15 @@
                  and NO_ROOM must rise by exactly 8
 line_rate        back-to-back 1,518-byte frames with a customer tag, PCP 0 and 7 in
                  turn, on ports 1 to 3 from the first SOP after reset for 24 us,
-                 port 0 idle, credits returned one cycle after each flit, rx clocks
-                 as in section 2; every frame must appear, trimmed or not, and
-                 RX_DROPS and MAC_ERRORS must read 0 on every port
+                 port 0 idle (``+line_idle`` chooses another), credits returned one
+                 cycle after each flit, rx clocks as in section 2; every frame must
+                 appear, trimmed or not, and RX_DROPS and MAC_ERRORS must read 0 on
+                 every port
+line_rate_short  as ``line_rate`` with 600-byte frames (18 beats of 32 bytes and an
+                 EOP beat of 24) for 10 us, ports 0 to 2 sending and port 3 idle;
+                 ``line_rate_short_full`` is the same run with both thresholds
+                 written to 511 before the first frame, so that only a full FIFO
+                 trims
 config_pool      on port 0 with no other traffic, a write of 0 to CREDIT_POOL, four
                  reads of it, a write of 32 and a read; every read must give 32
                  within 2,000 core cycles of the last request; the same with five
@@ -322,7 +349,7 @@
 CREDIT_POOL is ignored, so that the pool keeps its value and never falls
 to 0. A read left unanswered 2,000 core cycles after the last request fails
 the run at once, so a design that stops does not wait for the watchdog.
-``line_rate`` moves the watchdog on by its 24 us of traffic. In Verilator
+Each line rate run moves the watchdog on by its time of traffic. In Verilator
 ``line_rate`` takes about 2.5 s and ``config_pool`` well under 1 s.
 
 The runs below fail on release 1.3's RTL, release 1.1's with the service
@@ -392,14 +419,54 @@
                                     whole 32-bit count crosses.
 =================================== =============================================
 
-``line_rate`` also takes ``+line_bytes=N``, the frame length from 64 to
-16,383 bytes (1,518 when absent), and ``+line_threshold=T``, which writes T
-(0 to 511) to THRESHOLD_0 and THRESHOLD_1 before the first frame. Without it
-both thresholds keep their reset values. The run prints the length and
-thresholds in force and, pass or fail, RX_DROPS, MAC_ERRORS and the frames
-never seen on every port. ``make line-rate-sweep`` repeats it over random
-clock combinations within 100 ppm, with such plusargs (tests/line_rate_sweep,
-run rx_drop_01).
+The three line rate runs take the plusargs below, each in place of the
+run's own setting.
+
+======================= ====================================================
+Plusarg                 Setting
+======================= ====================================================
+``+line_bytes=N``       frame length, 64 to 16,383 bytes
+``+line_threshold=T``   T (0 to 511) written to THRESHOLD_0 and THRESHOLD_1
+                        before the first frame
+``+line_idle=N``        the idle port, 0 to 3
+======================= ====================================================
+
+Without ``+line_threshold`` and outside ``line_rate_short_full``, both
+thresholds keep their reset values. A run prints its length, thresholds,
+idle port and time of traffic and, pass or fail, RX_DROPS, MAC_ERRORS and
+the frames never seen on every port, and NO_ROOM. ``make line-rate-sweep``
+repeats ``line_rate`` over random clock combinations within 100 ppm, with
+such plusargs (tests/line_rate_sweep, run rx_drop_01).
+
+``make sim-line-cases`` runs the cases below, each over a fixed list of
+clock combinations in tests/line_rate_sweep/combinations.txt, on a bench
+built for each bank count in a folder of its own, four runs at a time. A
+case fails when any of its combinations loses a frame, fails another check
+or cannot be judged from its log. Every rx clock runs at 1.280 ns, and the
+core periods lie from 0.886 to 0.892 ns. Each list opens with the clocks
+of a run that lost frames on release 1.4 in its case, with the first edges
+rounded to 1 ps, at core periods of 0.888 and 0.890 ns, the steps on either
+side of its period. Then come combinations with first edges within 15 ps
+of those (eight in list a, six in list b) and combinations of the random
+draw of the sweep (six in list a, eight in list b).
+
+===== ======================== ==== ========= ================================
+Banks Run                      List Idle port Combinations lost on release 1.4
+===== ======================== ==== ========= ================================
+20    ``line_rate``            a    0         10 of 16
+20    ``line_rate``            a    3         11 of 16
+16    ``line_rate_short``      b    3         6 of 16
+16    ``line_rate_short_full`` b    3         8 of 16
+===== ======================== ==== ========= ================================
+
+With the nominal clocks, release 1.4's RTL passes every other run of
+section 4 at both bank counts, and ``line_rate_short`` loses frames at
+both.
+
+The first combination of list b has the first rise of rx_clk_1 at
+1,367.4 ps, past one period, and is run one period earlier. On the 2 ps
+step the four rx clocks cannot differ by a few ppm, so their edges do not
+slide against each other during a run.
 
 The testbench cases of *Protocol models*, section 6, are covered as listed
 below. The bench cannot see the macros, so the access checks of those cases
@@ -416,6 +483,6 @@
 tb_write_yield_twice     ``collide``, held frame in queue 1
 tb_header_slot_reuse     ``overload_min``, header-only frames with
                          credits held back
-tb_header_body_latency   ``order``, frames of eight cells during
+tb_header_body_latency   ``order``, frames of P cells during
                          writes, and the lone frame
 ======================== ==========================================
--- a/tb/igb_tb.sv
+++ c/tb/igb_tb.sv
@@ -5,7 +5,9 @@
 
 `timescale 1ns/1ps
 
-module igb_tb;
+module igb_tb #(
+  parameter int PAYLOAD_BANKS = 16
+);
 
   import igb_ref_pkg::*;
 
@@ -19,6 +21,17 @@
   real         watchdog_ns = 30000.0;
 
   // ==========================================================================
+  // Payload banks
+  // ==========================================================================
+
+  // The register reset values and the FIFO size follow the top's bank count
+  // (Guingamp-IGB interface, section 5.2).
+  localparam int          BENCH_PAIRS     = PAYLOAD_BANKS / 2;
+  localparam int          FIFO_CELLS      = 32 * BENCH_PAIRS;
+  localparam logic [31:0] THRESHOLD_0_RST = 32'(24 * BENCH_PAIRS);
+  localparam logic [31:0] THRESHOLD_1_RST = 32'(28 * BENCH_PAIRS);
+
+  // ==========================================================================
   // Clocks
   // ==========================================================================
 
@@ -1094,7 +1107,7 @@
 
     // a configuration write with a bad FCS is not carried out
     void'(cfg_send(OP_WRITE, TARGET_TOP, REG_THRESHOLD_0, 32'd77, 0, 0, 1));
-    expect_read(TARGET_TOP, REG_THRESHOLD_0, 32'd192, 32'h1FF);
+    expect_read(TARGET_TOP, REG_THRESHOLD_0, THRESHOLD_0_RST, 32'h1FF);
 
     // so is a read with a MAC error
     void'(cfg_send(OP_READ, TARGET_TOP, REG_ID, 32'h0, 0, 0, 0, 0));
@@ -1126,7 +1139,7 @@
     #700;
 
     // With both thresholds at 40 cells, a FIFO holds at most a few frames
-    // above its threshold, far from its 256 cells, so no frame may be trimmed
+    // above its threshold, far from its 32P cells, so no frame may be trimmed
     // at the top once the frames classified before the write have passed.
     note("thresholds lowered to 40 during traffic");
     cfg_write(TARGET_TOP, REG_THRESHOLD_1, 32'd40);
@@ -1145,8 +1158,8 @@
     end
     note($sformatf("%0d trimmed headers at 1,518 bytes", sb.trims_seen));
     drain();
-    cfg_write(TARGET_TOP, REG_THRESHOLD_0, 32'd192);
-    cfg_write(TARGET_TOP, REG_THRESHOLD_1, 32'd224);
+    cfg_write(TARGET_TOP, REG_THRESHOLD_0, THRESHOLD_0_RST);
+    cfg_write(TARGET_TOP, REG_THRESHOLD_1, THRESHOLD_1_RST);
 
     trims_before = sb.trims_seen;
     for (int p = 0; p < 4; p++) begin
@@ -1170,8 +1183,8 @@
 
     // identification and reset values
     expect_read(TARGET_TOP, REG_ID, ID_VALUE);
-    expect_read(TARGET_TOP, REG_THRESHOLD_0, 32'd192);
-    expect_read(TARGET_TOP, REG_THRESHOLD_1, 32'd224);
+    expect_read(TARGET_TOP, REG_THRESHOLD_0, THRESHOLD_0_RST);
+    expect_read(TARGET_TOP, REG_THRESHOLD_1, THRESHOLD_1_RST);
     expect_read(TARGET_TOP, REG_CREDIT_POOL, 32'd32);
     expect_read(TARGET_TOP, REG_NO_ROOM, 32'd0);
     expect_read(TARGET_TOP, REG_TOP_TRIMS, 32'd0);
@@ -1239,8 +1252,8 @@
     #400;
     expect_read(TARGET_TOP, REG_THRESHOLD_0, 32'h1A5, 32'h1FF);
     expect_read(TARGET_TOP, REG_CREDIT_POOL, 32'd32, 32'hFF);
-    cfg_write(TARGET_TOP, REG_THRESHOLD_0, 32'd192);
-    cfg_write(TARGET_TOP, REG_THRESHOLD_1, 32'd224);
+    cfg_write(TARGET_TOP, REG_THRESHOLD_0, THRESHOLD_0_RST);
+    cfg_write(TARGET_TOP, REG_THRESHOLD_1, THRESHOLD_1_RST);
 
     // class map change during traffic
     set_feed(1, 64, 300, 4, -2, 0);
@@ -1334,7 +1347,7 @@
     credit_mode = CREDIT_NORMAL;
     wait_required(4000);
     #300;
-    cfg_write(TARGET_TOP, REG_THRESHOLD_0, 32'd192);
+    cfg_write(TARGET_TOP, REG_THRESHOLD_0, THRESHOLD_0_RST);
     for (int i = 0; i < 3; i++) begin
       frame = make_frame(3, 1518, 1'b1, 1, FRAME_GOOD);
       queue_frame(frame);
@@ -1351,11 +1364,9 @@
     note($sformatf("first body flit %0d cycles after its header on an idle link", sb.first_body_gap[7]));
   endtask
 
-  // Bank pairs at the design's 16 payload banks, and the start pair of
-  // FIFO 2p + c (specification, section 3.4).
-  localparam int BENCH_PAIRS  = 8;
   localparam int LATENCY_PAIR = 2;
 
+  // start pair of FIFO 2p + c (specification, section 3.4)
   function automatic int start_pair(int port, int cls);
     return (cls * (BENCH_PAIRS / 2) + port * (BENCH_PAIRS / 4)) % BENCH_PAIRS;
   endfunction
@@ -1363,9 +1374,9 @@
   // Three ports write the cells of long frames with a bad FCS, which leave
   // no flit, while port 1 sends frames one at a time on an idle link. Each
   // first body flit must follow its header in the next cycle. A lead frame
-  // of one to eight cells moves the head of FIFO 2 from its start pair to
-  // pair 2, and frames of eight cells then keep every first flit on pairs 2
-  // and 3.
+  // of one to BENCH_PAIRS cells moves the head of FIFO 2 from its start pair
+  // to pair 2, and frames of BENCH_PAIRS cells (eight at 16 banks) then keep
+  // every first flit on pairs 2 and 3.
   task automatic latency_under_writes();
     igb_frame frame;
     int lead_cells;
@@ -1381,7 +1392,7 @@
       end
     end
     for (int i = 0; i < 40; i++) begin
-      frame = make_frame(1, 320, 1'b1, 1, FRAME_GOOD);
+      frame = make_frame(1, 64 + 32 * BENCH_PAIRS, 1'b1, 1, FRAME_GOOD);
       frame.body_gap_max = 1;
       queue_frame(frame, 24);
     end
@@ -1412,7 +1423,7 @@
     if (!trimmed.trimmed) fail($sformatf("%s left untrimmed above the threshold", trimmed.describe()));
     if (body_first.trimmed) fail($sformatf("%s trimmed below the threshold", body_first.describe()));
     note("trimmed frame, then a frame with its body first, in queue 1");
-    cfg_write(TARGET_TOP, REG_THRESHOLD_1, 32'd224);
+    cfg_write(TARGET_TOP, REG_THRESHOLD_1, THRESHOLD_1_RST);
   endtask
 
   // ==========================================================================
@@ -1620,7 +1631,7 @@
     wait_mac_empty(0);
     wait_required(4000);
     if (body_first.trimmed) fail($sformatf("%s trimmed below the threshold", body_first.describe()));
-    cfg_write(TARGET_TOP, REG_THRESHOLD_1, 32'd224);
+    cfg_write(TARGET_TOP, REG_THRESHOLD_1, THRESHOLD_1_RST);
   endtask
 
   // ==========================================================================
@@ -1740,60 +1751,75 @@
   // Run 13: three ports at line rate
   // ==========================================================================
 
-  localparam real LINE_RATE_NS = 24000.0;
+  localparam real LINE_RATE_NS  = 24000.0;
+  localparam real LINE_SHORT_NS = 10000.0;
 
-  // Ports 1 to 3 send 1,518-byte frames back to back from the first SOP
-  // after reset, PCP 0 and 7 in turn, while port 0 stays idle. No frame may
-  // be dropped at SOP or cut by a full rx FIFO, so every frame must appear,
-  // trimmed or not. +line_bytes sets another frame length, and
-  // +line_threshold writes both thresholds before the first frame.
-  task automatic run_line_rate();
+  // Three ports send frames of one length back to back from the first SOP
+  // after reset, PCP 0 and 7 in turn, while the fourth stays idle. No frame
+  // may be dropped at SOP or cut by a full rx FIFO, so every frame must
+  // appear, trimmed or not. Each run sets its own length, thresholds, idle
+  // port and traffic time. +line_bytes, +line_threshold (both thresholds,
+  // written before the first frame) and +line_idle override the first three.
+  task automatic run_line_rate(string name, int default_bytes, int default_threshold, int default_idle,
+                               real traffic_ns);
     realtime start;
     realtime first_loss;
     int drops_before;
     logic [31:0] drops [4];
     logic [31:0] mac_errors [4];
     int missing [4];
+    logic [31:0] no_room;
     bit lost;
     int line_bytes;
     int line_threshold;
+    int idle_port;
     string thresholds;
 
-    // frame length and thresholds
-    line_bytes = 1518;
+    // frame length, thresholds and idle port
+    line_bytes = default_bytes;
     void'($value$plusargs("line_bytes=%d", line_bytes));
     if (line_bytes < 64 || line_bytes > 16383) fail($sformatf("+line_bytes=%0d outside 64 to 16383", line_bytes));
+    idle_port = default_idle;
+    void'($value$plusargs("line_idle=%d", idle_port));
+    if (idle_port < 0 || idle_port > 3) fail($sformatf("+line_idle=%0d is not a port", idle_port));
+    line_threshold = default_threshold;
+    if ($value$plusargs("line_threshold=%d", line_threshold) && (line_threshold < 0 || line_threshold > 511)) begin
+      fail($sformatf("+line_threshold=%0d outside 0 to 511", line_threshold));
+    end
     thresholds = "at reset";
-    if ($value$plusargs("line_threshold=%d", line_threshold)) begin
-      if (line_threshold < 0 || line_threshold > 511) fail($sformatf("+line_threshold=%0d outside 0 to 511", line_threshold));
+    if (line_threshold >= 0) begin
       cfg_write(TARGET_TOP, REG_THRESHOLD_0, line_threshold);
       cfg_write(TARGET_TOP, REG_THRESHOLD_1, line_threshold);
       expect_read(TARGET_TOP, REG_THRESHOLD_0, line_threshold, 32'h1FF);
       expect_read(TARGET_TOP, REG_THRESHOLD_1, line_threshold, 32'h1FF);
       thresholds = $sformatf("%0d and %0d", line_threshold, line_threshold);
     end
-    note($sformatf("line_rate with %0d-byte frames, thresholds %s", line_bytes, thresholds));
+    note($sformatf("%s with %0d-byte frames, thresholds %s, port %0d idle, %0.0f ns of traffic",
+                   name, line_bytes, thresholds, idle_port, traffic_ns));
 
     // The scoreboard lets these frames drop, so that a loss is reported with
     // the counters after the drain rather than at the next header.
-    watchdog_ns += LINE_RATE_NS;
-    for (int p = 1; p < 4; p++) begin
-      set_feed(p, line_bytes, line_bytes, 0, -3);
-      feed_on[p] = 1;
+    watchdog_ns += traffic_ns;
+    for (int p = 0; p < 4; p++) begin
+      if (p != idle_port) begin
+        set_feed(p, line_bytes, line_bytes, 0, -3);
+        feed_on[p] = 1;
+      end
     end
 
     // A lost frame shows when a later header of its queue passes it.
     start        = $realtime;
     first_loss   = -1.0;
     drops_before = sb.drops_seen;
-    while ($realtime - start < LINE_RATE_NS) begin
+    while ($realtime - start < traffic_ns) begin
       #10;
       if (first_loss < 0.0 && sb.drops_seen > drops_before) begin
         first_loss = $realtime;
         note("first frame seen missing at egress");
       end
     end
-    note($sformatf("%0d, %0d and %0d frames sent on ports 1 to 3", feed_count[1], feed_count[2], feed_count[3]));
+    note($sformatf("frames sent on ports 0 to 3: %0d %0d %0d %0d", feed_count[0], feed_count[1], feed_count[2],
+                   feed_count[3]));
     drain();
 
     lost = 0;
@@ -1803,13 +1829,14 @@
       missing[p] = sb.tally[p].good - sb.tally[p].forwarded - sb.tally[p].trimmed;
       if (drops[p] != 0 || mac_errors[p] != 0 || missing[p] != 0) lost = 1;
     end
-    note($sformatf("ports 0 to 3: RX_DROPS %0d %0d %0d %0d, MAC_ERRORS %0d %0d %0d %0d, never seen %0d %0d %0d %0d",
+    cfg_read(TARGET_TOP, REG_NO_ROOM, no_room);
+    note($sformatf("ports 0 to 3: RX_DROPS %0d %0d %0d %0d, MAC_ERRORS %0d %0d %0d %0d, never seen %0d %0d %0d %0d, NO_ROOM %0d",
                    drops[0], drops[1], drops[2], drops[3], mac_errors[0], mac_errors[1], mac_errors[2], mac_errors[3],
-                   missing[0], missing[1], missing[2], missing[3]));
+                   missing[0], missing[1], missing[2], missing[3], no_room));
     if (lost) begin
-      fail($sformatf("frames lost at line rate, ports 0 to 3: RX_DROPS %0d %0d %0d %0d, MAC_ERRORS %0d %0d %0d %0d, never seen %0d %0d %0d %0d (%s)",
+      fail($sformatf("frames lost at line rate, ports 0 to 3: RX_DROPS %0d %0d %0d %0d, MAC_ERRORS %0d %0d %0d %0d, never seen %0d %0d %0d %0d, NO_ROOM %0d (%s)",
                      drops[0], drops[1], drops[2], drops[3], mac_errors[0], mac_errors[1], mac_errors[2], mac_errors[3],
-                     missing[0], missing[1], missing[2], missing[3],
+                     missing[0], missing[1], missing[2], missing[3], no_room,
                      (first_loss < 0.0) ? "none missed at egress" :
                      $sformatf("first missed at egress %0.0f ns after the first SOP", first_loss - start)));
     end
@@ -1970,8 +1997,8 @@
   int          writable_address [WRITABLE] = '{REG_CLASS_MAP, REG_CLASS_MAP, REG_CLASS_MAP, REG_CLASS_MAP,
                                                REG_THRESHOLD_0, REG_THRESHOLD_1, REG_CREDIT_POOL};
   logic [31:0] writable_mask    [WRITABLE] = '{32'h1FF, 32'h1FF, 32'h1FF, 32'h1FF, 32'h1FF, 32'h1FF, 32'hFF};
-  logic [31:0] writable_reset   [WRITABLE] = '{32'h0F0, 32'h0F0, 32'h0F0, 32'h0F0, 32'd192, 32'd224, 32'd32};
-  logic [31:0] writable_value   [WRITABLE] = '{32'h0F0, 32'h0F0, 32'h0F0, 32'h0F0, 32'd192, 32'd224, 32'd32};
+  logic [31:0] writable_reset   [WRITABLE] = '{32'h0F0, 32'h0F0, 32'h0F0, 32'h0F0, THRESHOLD_0_RST, THRESHOLD_1_RST, 32'd32};
+  logic [31:0] writable_value   [WRITABLE] = '{32'h0F0, 32'h0F0, 32'h0F0, 32'h0F0, THRESHOLD_0_RST, THRESHOLD_1_RST, 32'd32};
 
   // Every writable register and ID are read behind service tags, with all
   // the requests in flight together, and must hold what was last written.
@@ -2200,7 +2227,7 @@
   task automatic offset_decoy_reads();
     int          target   [6] = '{TARGET_TOP, 0, TARGET_TOP, 3, TARGET_TOP, TARGET_TOP};
     int          address  [6] = '{REG_ID, REG_CLASS_MAP, REG_THRESHOLD_1, REG_CLASS_MAP, REG_CREDIT_POOL, REG_ID};
-    logic [31:0] expected [6] = '{ID_VALUE, 32'h0F0, 32'd224, 32'h0F0, 32'd32, ID_VALUE};
+    logic [31:0] expected [6] = '{ID_VALUE, 32'h0F0, THRESHOLD_1_RST, 32'h0F0, 32'd32, ID_VALUE};
     logic [31:0] mask     [6] = '{32'hFFFFFFFF, 32'h1FF, 32'h1FF, 32'h1FF, 32'hFF, 32'hFFFFFFFF};
     logic [7:0]  decoy    [6] = '{8'd4, 8'd4, 8'd4, 8'd0, 8'd2, 8'd4};
     logic [15:0] tpid     [6] = '{SERVICE_TPID, SERVICE_TPID, SERVICE_TPID, SERVICE_TPID, SERVICE_TPID, CUSTOMER_TPID};
@@ -2320,8 +2347,8 @@
       end
       for (int p = 0; p < 4; p++) wait_mac_empty(p);
       wait_required(4000);
-      expect_read(TARGET_TOP, REG_THRESHOLD_0, 32'd192, 32'h1FF);
-      expect_read(TARGET_TOP, REG_THRESHOLD_1, 32'd224, 32'h1FF);
+      expect_read(TARGET_TOP, REG_THRESHOLD_0, THRESHOLD_0_RST, 32'h1FF);
+      expect_read(TARGET_TOP, REG_THRESHOLD_1, THRESHOLD_1_RST, 32'h1FF);
       expect_read(TARGET_TOP, REG_CREDIT_POOL, 32'd32, 32'hFF);
       note($sformatf("double tags and near tag values under map phase %0d, %0d headers so far", phase, sb.headers_seen));
     end
@@ -2351,7 +2378,7 @@
     end
     for (int p = 0; p < 4; p++) wait_mac_empty(p);
     wait_required(2000);
-    expect_read(TARGET_TOP, REG_THRESHOLD_0, 32'd192, 32'h1FF);
+    expect_read(TARGET_TOP, REG_THRESHOLD_0, THRESHOLD_0_RST, 32'h1FF);
     note("runts behind service tags");
 
     offset_decoy_reads();
@@ -2401,7 +2428,7 @@
                      trims_after - trims_before, sb.tally[0].trimmed - trimmed_before));
     end
     note("requests of a class above its threshold carried out behind either tag");
-    cfg_write(TARGET_TOP, REG_THRESHOLD_1, 32'd224);
+    cfg_write(TARGET_TOP, REG_THRESHOLD_1, THRESHOLD_1_RST);
     drain();
 
     // With credits held back, 24 header-only class 1 frames on port 0 use
@@ -2429,8 +2456,8 @@
       fail($sformatf("NO_ROOM rose by %0d with 24 frames for the 16 descriptors of queue 1", no_room_after - no_room_before));
     end
     note("requests carried out while queue 1 had no free descriptor");
-    cfg_write(TARGET_TOP, REG_THRESHOLD_0, 32'd192);
-    expect_read(TARGET_TOP, REG_THRESHOLD_0, 32'd192, 32'h1FF);
+    cfg_write(TARGET_TOP, REG_THRESHOLD_0, THRESHOLD_0_RST);
+    expect_read(TARGET_TOP, REG_THRESHOLD_0, THRESHOLD_0_RST, 32'h1FF);
     note($sformatf("%0d frames with a value one bit away from a tag", near_count));
   endtask
 
@@ -2598,25 +2625,27 @@
   // One run by name
   task automatic run_one(string name);
     case (name)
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
-      "line_rate":       run_line_rate();
-      "config_pool":     run_config_pool();
-      "late_core_clock": late_core_clock();
-      "stag_class":      run_stag_class();
-      "stag_config":     run_stag_config();
-      "stag_edge":       run_stag_edge();
-      default:           fail($sformatf("unknown test %s", name));
+      "workload":             run_workload();
+      "overload_min":         run_overload_min();
+      "single_port_64":       run_single_port_64();
+      "errors":               run_errors();
+      "trim":                 run_trim();
+      "config":               run_config();
+      "credit":               run_credit();
+      "order":                run_order();
+      "reset_core":           run_reset_core();
+      "reset_rx":             run_reset_rx();
+      "reset_min":            run_reset_min();
+      "collide":              run_collide();
+      "line_rate":            run_line_rate(name, 1518, -1, 0, LINE_RATE_NS);
+      "line_rate_short":      run_line_rate(name, 600, -1, 3, LINE_SHORT_NS);
+      "line_rate_short_full": run_line_rate(name, 600, 511, 3, LINE_SHORT_NS);
+      "config_pool":          run_config_pool();
+      "late_core_clock":      late_core_clock();
+      "stag_class":           run_stag_class();
+      "stag_config":          run_stag_config();
+      "stag_edge":            run_stag_edge();
+      default:                fail($sformatf("unknown test %s", name));
     endcase
   endtask
 
@@ -2633,11 +2662,16 @@
     random = new(seed);
     clock_options();
     $display("run %s seed %0d clock set %s core period %0.3f ns", test_name, seed, clock_set, period_ns);
+    $display("payload banks %0d, body FIFOs of %0d cells, thresholds at reset %0d and %0d", PAYLOAD_BANKS,
+             FIFO_CELLS, THRESHOLD_0_RST, THRESHOLD_1_RST);
     for (int n = 0; n < 4; n++) begin
       $display("rx_clk_%0d period %0.3f ns, first edge %0.3f ns", n, rx_period[n], rx_phase[n]);
     end
     problem = clock_problem();
     if (problem != "") fail(problem);
+    if (PAYLOAD_BANKS % 2 != 0 || PAYLOAD_BANKS < 12 || PAYLOAD_BANKS > 20) begin
+      fail($sformatf("PAYLOAD_BANKS %0d is not an even count from 12 to 20", PAYLOAD_BANKS));
+    end
 
     start_up();
 

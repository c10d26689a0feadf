--- a/tb/README.rst
+++ b/tb/README.rst
@@ -81,6 +81,16 @@
 period. The specification states no tolerance for the rx clocks, so this
 band is the bench's own.
 
+``line_rate`` holds every rx clock within 100 ppm of 781.25 MHz, and on the
+2 ps step only 1.280 ns lies in that band. It therefore runs all four rx
+clocks at 1.280 ns, with the core period and first edges of the set, and
+fails at once on an rx period outside 100 ppm. In the nominal set it takes
+the first edges of ``fifo_fill`` (0.480, 1.070, 0.413 and 1.072 ns) in
+place of the nominal ones. With the nominal first edges and the 0.888 ns
+core clock, the RTL at commit 6d0f959 loses no frame in this run, while 20
+of 24 random sets of first edges, and every other clock set, lose one frame
+at SOP on each of ports 1 to 3.
+
 Every run starts with all resets low for 50 ns. scan_en and the scan
 inputs are held at 0, and scan_mode is 0 except in the last part of
 ``reset_core``. There all resets are asserted, the functional clocks are
@@ -134,24 +144,18 @@
 =============================================== ==========================================
 FRAMES + RX_DROPS + RUNTS                       frames offered
 FCS_ERRORS, MAC_ERRORS, RUNTS                   frames offered of that kind, less RX_DROPS
-                                                and FIFO cuts
 BYTES                                           exact when nothing was dropped or cut
 ADMITTED + NO_ROOM                              sum of FRAMES
 ADMITTED - DISCARDED                            headers seen
 ADMITTED + DISCARDED + NO_ROOM, ADMITTED        the same, if discards are counted apart
 TRIMS + TOP_TRIMS                               trimmed headers seen
-RX_DROPS + NO_ROOM + FIFO cuts                  good frames that never appeared
+RX_DROPS + NO_ROOM                              good frames that never appeared
 =============================================== ==========================================
 
-Under load an rx FIFO can fill in mid-frame, and the frame is then cut and
-counted in MAC_ERRORS (*Guingamp-IGB interface*, section 3.2). Only a frame
-of more than 8 beats can meet a full FIFO, because an SOP needs 8 free
-entries, and only one that the run allows to be lost. MAC_ERRORS may
-therefore exceed the MAC errors and cuts sent by the number of such good
-frames that never appeared and such frames with a bad FCS, and FCS_ERRORS
-may fall short by the latter. The FIFO cuts of a port are MAC_ERRORS less
-the MAC errors and cuts sent, and an error frame dropped at SOP leaves its
-error count for RX_DROPS, so it adds nothing to the last identity.
+No range allows for a frame cut by a full rx FIFO, in any run. Such a cut
+counts in MAC_ERRORS beyond the MAC errors and cuts sent, and fails the
+run, even where the run lets its frames be lost. A run may lose frames
+only by drops at SOP and by NO_ROOM.
 
 The specification does not say whether ADMITTED includes the frames that
 get a discard descriptor, so either pair of identities is accepted. Nor
@@ -224,9 +228,10 @@
                  tagged request, and CLASS_MAP changed during traffic
 credit           starvation, slow return and CREDIT_POOL lowered to 8 during traffic;
                  the pool in force must be used up exactly
-order            40 frames of eight cells, one at a time on port 1, while ports 0, 2
-                 and 3 write 1,518-byte frames with a bad FCS; each first body flit
-                 must follow its header in the next cycle; then 64-byte then
+order            40 frames of eight cells, one at a time on port 1 with every first
+                 body flit on bank pairs 2 and 3, while ports 0, 2 and 3 write
+                 1,518-byte frames with a bad FCS; each first body flit must
+                 follow its header in the next cycle; then 64-byte then
                  1,518-byte frames in one class, header-only frames among long
                  ones, trimmed frames followed by untrimmed ones; then a frame
                  trimmed in the partition followed at once by a 256-byte frame of
@@ -288,6 +293,17 @@
                  read must return the write before it, no request may appear at
                  egress or raise TRIMS, the first 16 of 24 such frames must appear
                  and NO_ROOM must rise by exactly 8
+line_rate        back-to-back 1,518-byte frames with a customer tag, PCP 0 and 7 in
+                 turn, on ports 1 to 3 from the first SOP after reset for 24 us,
+                 port 0 idle, credits returned one cycle after each flit, rx clocks
+                 as in section 2; every frame must appear, trimmed or not, and
+                 RX_DROPS and MAC_ERRORS must read 0 on every port
+config_pool      on port 0 with no other traffic, a write of 0 to CREDIT_POOL, four
+                 reads of it, a write of 32 and a read; every read must give 32
+                 within 2,000 core cycles of the last request; the same with five
+                 reads; then writes of 8 and 0, after which a read must give 8, and
+                 with credits held back exactly 8 flits of four 256-byte frames on
+                 port 1 may leave
 ================ ===================================================================
 
 A frame queued at a release has its SOP sampled in the first rx cycle only
@@ -302,8 +318,33 @@
 stay there because credits are held back and two 1,518-byte frames on port
 3 use up the pool first.
 
-The sign-off configuration lists the runs as ``+test=NAME`` for the first
-twelve names in the table, in that order. ``late_core_clock`` is part of
+``config_pool`` checks a change of the interface by which a write of 0 to
+CREDIT_POOL is ignored, so that the pool keeps its value and never falls
+to 0. A read left unanswered 2,000 core cycles after the last request fails
+the run at once, so a design that stops does not wait for the watchdog.
+``line_rate`` moves the watchdog on by its 24 us of traffic. In Verilator
+``line_rate`` takes about 2.5 s and ``config_pool`` well under 1 s.
+
+The runs below fail on release 1.3's RTL, release 1.1's with the service
+tag patch alone, and pass on release 1.4's. Their first error lines are
+given without the time.
+
+=========== ============ ===================================================
+Run         Clock set    First error
+=========== ============ ===================================================
+line_rate   every set    frames lost at line rate, ports 0 to 3: RX_DROPS
+                         0 1 1 1, MAC_ERRORS 0 0 0 0, never seen 0 1 1 1
+config_pool nominal      CREDIT_POOL written with 0, then 4 reads: 5 reads
+                         unanswered and 0 flits sent in the 2000 core cycles
+                         after the last request
+workload    fifo_fill    port 1 MAC_ERRORS reads 1, expected 0
+=========== ============ ===================================================
+
+The sign-off configurations of release 1.4 list the runs as ``+test=NAME``
+for the first twelve names in the table, in that order, with ``line_rate``
+joined ahead of ``single_port_64`` and ``config_pool`` after the ``stag_``
+runs, and the top's extra bench runs ``workload``, ``reset_core`` and
+``collide``. ``late_core_clock`` is part of
 ``reset_core`` and also runs alone with more frames (section 4.2). The
 three ``stag_`` runs check the service tag of release 1.2 (*Guingamp-IGB
 interface*, sections 3.2, 3.3 and 5.1). Release 1.1 reads a service-tagged
@@ -312,40 +353,33 @@
 marks the request, fails ``stag_edge`` on the fields of a configuration
 response. Runs joined by '+' in one
 plusarg share one simulation, in order, with one final check
-(``+test=config+stag_class+stag_config+stag_edge``); the sign-off
-configurations of release 1.2 give the ``stag_`` runs so, since the
-command takes at most twelve runs. The
-simulator commands and the targets ``sim``, ``sim-NAME``, ``sim-random``,
-``sim-clocks`` and ``sim-args`` are in ``tools/sim.mk``.
+(``+test=config+stag_class+stag_config+stag_edge+config_pool``), since
+the command takes at most twelve runs. The simulator commands are in
+``tools/sim.mk``, where ``sim-fix``, ``sim-fix-four-state``, ``sim-fix-clocks``,
+``sim-fix-random`` and ``sim-fix-args`` run this bench on release 1.4's
+RTL.
 
 4.1 Clock sets
 --------------
 
-``sim-clocks`` repeats ``workload``, ``overload_min``, ``collide``,
-``reset_core``, ``reset_rx`` and ``reset_min`` in each set of section 2
-other than ``nominal``, in both simulators.
-
-``fifo_fill`` comes from 1,800 runs, the twelve runs in each of 150 random
-clock combinations within the band (core periods of 0.8856, 0.8889 and
-0.8922 ns, rx periods of 1.274 to 1.286 ns, random first edges). It was the
-only one that failed before the counter ranges of section 3.2 allowed for
-FIFO cuts. Monitors added to a copy of the bench showed the cause. The
-egress carries 562.3 Gb/s, against 552.7 with the nominal clocks, so fewer
-frames are trimmed (55 of 302 headers, against 62) and each partition
-places about 7% more body cells. Body writes yield to reads or lose to
-other partitions 0.41 to 0.43 times per cell placed, against 0.36 to 0.40,
-and lnk_ready stays low in 28% to 35% of every 113-cycle window from 1.5 us
-until the cut, with none of the quieter windows in which the nominal run
-drains its FIFOs. The rx FIFOs of all four ports climb from 31 to 44
-entries to 50 to 54 in 500 ns, that of port 1 reaches 63, and the frame in
-progress there is cut at 2080.9 ns. The interface allows that outcome, so the run
-now passes with the cut counted in MAC_ERRORS. With the nominal clocks the
-fullest rx FIFO holds 37 entries.
+``sim-fix-clocks`` repeats ``workload``, ``overload_min``, ``collide``,
+``reset_core``, ``reset_rx``, ``reset_min`` and ``line_rate`` in each set of
+section 2 other than ``nominal``, in both simulators.
+
+``fifo_fill`` is the only combination in which a run failed on release
+1.3's RTL among 150 random clock combinations within the band (core periods
+of 0.8856, 0.8889 and 0.8922 ns, rx periods of 1.274 to 1.286 ns, random
+first edges), each with the twelve runs. There the egress of ``workload``
+carries 562.3 Gb/s, against 552.7 with the nominal clocks, and lnk_ready
+stays low in 28% to 35% of every 113-cycle window from 1.5 us on. The rx
+FIFO of port 1 fills in mid-frame and the frame in progress is cut, so
+``workload`` fails on MAC_ERRORS (section 3.2). On release 1.4's RTL it
+passes.
 
 4.2 Runs with plusargs of their own
 -----------------------------------
 
-``sim-args`` runs the runs below in both simulators.
+``sim-fix-args`` runs the runs below in both simulators.
 
 =================================== =============================================
 Run                                 Check
@@ -358,6 +392,15 @@
                                     whole 32-bit count crosses.
 =================================== =============================================
 
+``line_rate`` also takes ``+line_bytes=N``, the frame length from 64 to
+16,383 bytes (1,518 when absent), and ``+line_threshold=T``, which writes T
+(0 to 511) to THRESHOLD_0 and THRESHOLD_1 before the first frame. Without it
+both thresholds keep their reset values. The run prints the length and
+thresholds in force and, pass or fail, RX_DROPS, MAC_ERRORS and the frames
+never seen on every port. ``make line-rate-sweep`` repeats it over random
+clock combinations within 100 ppm, with such plusargs (tests/line_rate_sweep,
+run rx_drop_01).
+
 The testbench cases of *Protocol models*, section 6, are covered as listed
 below. The bench cannot see the macros, so the access checks of those cases
 rest on the contents and order of every flit.
--- a/tb/igb_ref_model.sv
+++ b/tb/igb_ref_model.sv
@@ -785,24 +785,6 @@
       for (int q = 0; q < 8; q++) count += trim_then_full[q];
       return count;
     endfunction
-
-    // Frames of the port since the last core reset that a full rx FIFO may
-    // have cut. An SOP needs 8 free entries, so only a frame of more than 8
-    // beats can meet a full FIFO, and only one that may be lost is counted.
-    // A good frame must also have failed to appear.
-    function int fill_cut_candidates(int port, frame_kind_t kind);
-      int count;
-      count = 0;
-      foreach (frames[id]) begin
-        igb_frame frame;
-        frame = frames[id];
-        if (frame.port != port || frame.kind != kind || frame.epoch != epoch) continue;
-        if (frame.count_optional || !frame.may_drop || frame.length <= 8 * CELL_BYTES) continue;
-        if (kind == FRAME_GOOD && (frame.is_config || frame.state == STATE_SEEN)) continue;
-        count++;
-      end
-      return count;
-    endfunction
   endclass
 
   // ==========================================================================
--- a/tb/igb_tb.sv
+++ b/tb/igb_tb.sv
@@ -22,8 +22,9 @@
   // Clocks
   // ==========================================================================
 
-  localparam real RX_NOMINAL_NS = 1.28;
-  localparam real RX_TOLERANCE  = 0.005;
+  localparam real RX_NOMINAL_NS     = 1.28;
+  localparam real RX_TOLERANCE      = 0.005;
+  localparam real RX_LINE_TOLERANCE = 0.0001;
 
   string clock_set       = "nominal";
   bit    clock_set_known = 1;
@@ -75,6 +76,16 @@
         rx_phase  = '{0.137, 0.491, 0.823, 1.069};
       end
     endcase
+
+    // line_rate holds the rx clocks within 100 ppm of 781.25 MHz, and at the
+    // 2 ps step of a period only 1.280 ns lies there. In the nominal set it
+    // takes the first edges of fifo_fill, because no frame was lost with the
+    // nominal ones.
+    if (line_rate_clocks()) begin
+      rx_period = '{RX_NOMINAL_NS, RX_NOMINAL_NS, RX_NOMINAL_NS, RX_NOMINAL_NS};
+      if (clock_set == "nominal") rx_phase = '{0.480, 1.070, 0.413, 1.072};
+    end
+
     void'($value$plusargs("period_ns=%f", period_ns));
     for (int n = 0; n < 4; n++) begin
       if ($value$plusargs($sformatf("rx_period_ns_%0d=%%f", n), value)) rx_period[n] = value;
@@ -85,9 +96,24 @@
     period_ns = 0.002 * $floor(period_ns / 0.002 + 0.5);
   endfunction
 
+  function automatic bit line_rate_clocks();
+    string name;
+    name = "";
+    void'($value$plusargs("test=%s", name));
+    for (int k = 0; k + 9 <= name.len(); k++) begin
+      if (name.substr(k, k + 8) == "line_rate") return 1;
+    end
+    return 0;
+  endfunction
+
   function automatic string clock_problem();
     if (!clock_set_known) return $sformatf("unknown clock set %s", clock_set);
     for (int n = 0; n < 4; n++) begin
+      if (line_rate_clocks() && (rx_period[n] < RX_NOMINAL_NS * (1.0 - RX_LINE_TOLERANCE) - 1e-6 ||
+                                 rx_period[n] > RX_NOMINAL_NS * (1.0 + RX_LINE_TOLERANCE) + 1e-6)) begin
+        return $sformatf("rx_clk_%0d period %0.4f ns outside 100 ppm of %0.4f ns, which line_rate needs", n,
+                         rx_period[n], RX_NOMINAL_NS);
+      end
       if (rx_period[n] < RX_NOMINAL_NS * (1.0 - RX_TOLERANCE) - 1e-6 || rx_period[n] > RX_NOMINAL_NS * (1.0 + RX_TOLERANCE) + 1e-6) begin
         return $sformatf("rx_clk_%0d period %0.4f ns outside %0.4f to %0.4f ns", n, rx_period[n],
                          RX_NOMINAL_NS * (1.0 - RX_TOLERANCE), RX_NOMINAL_NS * (1.0 + RX_TOLERANCE));
@@ -232,10 +258,11 @@
     $finish;
   endtask
 
+  // A run may move the limit on while it waits.
   initial begin
     #1;
     void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
-    #(watchdog_ns);
+    while ($realtime < watchdog_ns) #(watchdog_ns - $realtime);
     fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
   end
 
@@ -337,7 +364,8 @@
   int  feed_count    [4] = '{0, 0, 0, 0};
   real feed_slack    [4] = '{0.0, 0.0, 0.0, 0.0};
 
-  // feed_pcp: 0 to 7 fixed, -1 alternates PCP 1 and 6 (both classes), -2 walks 0 to 7
+  // feed_pcp: 0 to 7 fixed, -1 alternates PCP 1 and 6 (both classes), -2 walks 0 to 7,
+  // -3 alternates PCP 0 and 7 (both classes)
   // feed_gap: idle beats after each frame, -1 for line rate with 20 bytes of gap
   function automatic void feed_one(int port);
     igb_frame frame;
@@ -349,6 +377,7 @@
     case (feed_pcp[port])
       -1:      pcp = (feed_count[port] % 2 == 0) ? 1 : 6;
       -2:      pcp = feed_count[port] % 8;
+      -3:      pcp = (feed_count[port] % 2 == 0) ? 0 : 7;
       default: pcp = feed_pcp[port];
     endcase
     frame = make_frame(port, length, 1'b1, pcp, FRAME_GOOD);
@@ -708,29 +737,27 @@
     igb_counter_model model;
     longint frames_sum;
     longint trims_sum;
+    longint drops_sum;
     longint errors_sum;
     longint seen_sum;
     longint trimmed_sum;
     longint missing;
     longint extra;
     longint configs_all;
-    longint lost_sum;
-    longint fill_cut_sum;
     string problem;
 
     model = new();
     read_counters();
     print_counters();
-    frames_sum   = 0;
-    trims_sum    = 0;
-    errors_sum   = 0;
-    seen_sum     = 0;
-    trimmed_sum  = 0;
-    missing      = 0;
-    extra        = 0;
-    lost_sum     = 0;
-    fill_cut_sum = 0;
-    configs_all  = last_configs + sb.tally[1].configs + sb.tally[2].configs + sb.tally[3].configs;
+    frames_sum  = 0;
+    trims_sum   = 0;
+    drops_sum   = 0;
+    errors_sum  = 0;
+    seen_sum    = 0;
+    trimmed_sum = 0;
+    missing     = 0;
+    extra       = 0;
+    configs_all = last_configs + sb.tally[1].configs + sb.tally[2].configs + sb.tally[3].configs;
 
     for (int p = 0; p < 4; p++) begin
       igb_port_tally t;
@@ -740,17 +767,9 @@
       longint bytes_high;
       longint drops;
       longint runts;
-      longint fcs_errors;
-      longint mac_errors;
-      longint good_cuttable;
-      longint fcs_cuttable;
-      t             = sb.tally[p];
-      drops         = port_counter[p][REG_RX_DROPS];
-      runts         = port_counter[p][REG_RUNTS];
-      fcs_errors    = port_counter[p][REG_FCS_ERRORS];
-      mac_errors    = port_counter[p][REG_MAC_ERRORS];
-      good_cuttable = sb.fill_cut_candidates(p, FRAME_GOOD);
-      fcs_cuttable  = sb.fill_cut_candidates(p, FRAME_FCS);
+      t            = sb.tally[p];
+      drops        = port_counter[p][REG_RX_DROPS];
+      runts        = port_counter[p][REG_RUNTS];
       offered_low  = (p == 0) ? read_offered[p][REG_FRAMES] : t.offered;
       offered_high = ((p == 0) ? last_offered : t.offered) + t.offered_optional;
       bytes_low    = (p == 0) ? read_bytes[p][REG_BYTES] : t.bytes_full;
@@ -762,21 +781,19 @@
                             longint'(port_counter[p][REG_FRAMES]) + drops + runts);
       if (problem != "") fail(problem);
 
-      // A frame that the rx FIFO cuts under load counts as a MAC error, and
-      // may be a good frame or one with a bad FCS.
-      model.set(t.fcs_errors - drops - fcs_cuttable, t.fcs_errors);
-      problem = model.check($sformatf("port %0d FCS_ERRORS", p), fcs_errors);
+      model.set(t.fcs_errors - drops, t.fcs_errors);
+      problem = model.check($sformatf("port %0d FCS_ERRORS", p), port_counter[p][REG_FCS_ERRORS]);
       if (problem != "") fail(problem);
 
-      model.set(t.mac_errors + t.cuts - drops, t.mac_errors + t.cuts + good_cuttable + fcs_cuttable);
-      problem = model.check($sformatf("port %0d MAC_ERRORS", p), mac_errors);
+      model.set(t.mac_errors + t.cuts - drops, t.mac_errors + t.cuts);
+      problem = model.check($sformatf("port %0d MAC_ERRORS", p), port_counter[p][REG_MAC_ERRORS]);
       if (problem != "") fail(problem);
 
       model.set(t.runts - drops, t.runts + t.optional_runts);
       problem = model.check($sformatf("port %0d RUNTS", p), runts);
       if (problem != "") fail(problem);
 
-      if (drops == 0 && t.cuts == 0 && t.offered_optional == 0 && mac_errors == t.mac_errors) model.set(bytes_low, bytes_high);
+      if (drops == 0 && t.cuts == 0 && t.offered_optional == 0) model.set(bytes_low, bytes_high);
       else model.set(t.bytes_seen, bytes_high);
       problem = model.check($sformatf("port %0d BYTES", p), port_counter[p][REG_BYTES]);
       if (problem != "") fail(problem);
@@ -785,11 +802,10 @@
       extra       += t.runts + t.fcs_errors + t.mac_errors + t.cuts + t.offered_optional;
       frames_sum  += port_counter[p][REG_FRAMES];
       trims_sum   += port_counter[p][REG_TRIMS];
+      drops_sum   += drops;
       errors_sum  += t.fcs_errors + t.mac_errors + t.cuts;
-      lost_sum    += drops + fcs_errors + mac_errors - t.fcs_errors - t.mac_errors - t.cuts;
       seen_sum    += t.forwarded + t.trimmed;
       trimmed_sum += t.trimmed;
-      if (mac_errors > t.mac_errors + t.cuts) fill_cut_sum += mac_errors - t.mac_errors - t.cuts;
     end
 
     // Descriptors: every reserved frame is admitted or finds no room. The
@@ -813,15 +829,13 @@
       if (inclusive != "" && disjoint != "") fail($sformatf("%s (or, with discards apart, %s)", inclusive, disjoint));
     end
 
-    model.set(trimmed_sum, trimmed_sum + errors_sum + fill_cut_sum + configs_all + top_counter[REG_NO_ROOM]);
+    model.set(trimmed_sum, trimmed_sum + errors_sum + configs_all + top_counter[REG_NO_ROOM]);
     problem = model.check("TRIMS + TOP_TRIMS", trims_sum + top_counter[REG_TOP_TRIMS]);
     if (problem != "") fail(problem);
 
-    // Every good frame that did not appear was dropped at SOP, cut by a full
-    // rx FIFO or found no room. An error frame dropped at SOP leaves its
-    // error count for RX_DROPS, so it adds nothing to the sum of the three.
+    // every good frame that did not appear is counted as dropped
     model.set(missing, missing + extra + configs_all);
-    problem = model.check("RX_DROPS + NO_ROOM + FIFO cuts", lost_sum + top_counter[REG_NO_ROOM]);
+    problem = model.check("RX_DROPS + NO_ROOM", drops_sum + top_counter[REG_NO_ROOM]);
     if (problem != "") fail(problem);
   endtask
 
@@ -1337,14 +1351,26 @@
     note($sformatf("first body flit %0d cycles after its header on an idle link", sb.first_body_gap[7]));
   endtask
 
+  // Bank pairs at the design's 16 payload banks, and the start pair of
+  // FIFO 2p + c (specification, section 3.4).
+  localparam int BENCH_PAIRS  = 8;
+  localparam int LATENCY_PAIR = 2;
+
+  function automatic int start_pair(int port, int cls);
+    return (cls * (BENCH_PAIRS / 2) + port * (BENCH_PAIRS / 4)) % BENCH_PAIRS;
+  endfunction
+
   // Three ports write the cells of long frames with a bad FCS, which leave
   // no flit, while port 1 sends frames one at a time on an idle link. Each
-  // first body flit must follow its header in the next cycle. FIFO 2 starts
-  // at cell 0, a two-cell frame moves its head to pair 2, and frames of
-  // eight cells then keep every first flit on pairs 2 and 3.
+  // first body flit must follow its header in the next cycle. A lead frame
+  // of one to eight cells moves the head of FIFO 2 from its start pair to
+  // pair 2, and frames of eight cells then keep every first flit on pairs 2
+  // and 3.
   task automatic latency_under_writes();
     igb_frame frame;
-    frame = make_frame(1, 128, 1'b1, 1, FRAME_GOOD);
+    int lead_cells;
+    lead_cells = (LATENCY_PAIR - start_pair(1, 0) + 2 * BENCH_PAIRS - 1) % BENCH_PAIRS + 1;
+    frame = make_frame(1, 64 + 32 * lead_cells, 1'b1, 1, FRAME_GOOD);
     queue_frame(frame, 30);
     for (int i = 0; i < 30; i++) begin
       for (int p = 0; p < 4; p++) begin
@@ -1711,6 +1737,171 @@
   endtask
 
   // ==========================================================================
+  // Run 13: three ports at line rate
+  // ==========================================================================
+
+  localparam real LINE_RATE_NS = 24000.0;
+
+  // Ports 1 to 3 send 1,518-byte frames back to back from the first SOP
+  // after reset, PCP 0 and 7 in turn, while port 0 stays idle. No frame may
+  // be dropped at SOP or cut by a full rx FIFO, so every frame must appear,
+  // trimmed or not. +line_bytes sets another frame length, and
+  // +line_threshold writes both thresholds before the first frame.
+  task automatic run_line_rate();
+    realtime start;
+    realtime first_loss;
+    int drops_before;
+    logic [31:0] drops [4];
+    logic [31:0] mac_errors [4];
+    int missing [4];
+    bit lost;
+    int line_bytes;
+    int line_threshold;
+    string thresholds;
+
+    // frame length and thresholds
+    line_bytes = 1518;
+    void'($value$plusargs("line_bytes=%d", line_bytes));
+    if (line_bytes < 64 || line_bytes > 16383) fail($sformatf("+line_bytes=%0d outside 64 to 16383", line_bytes));
+    thresholds = "at reset";
+    if ($value$plusargs("line_threshold=%d", line_threshold)) begin
+      if (line_threshold < 0 || line_threshold > 511) fail($sformatf("+line_threshold=%0d outside 0 to 511", line_threshold));
+      cfg_write(TARGET_TOP, REG_THRESHOLD_0, line_threshold);
+      cfg_write(TARGET_TOP, REG_THRESHOLD_1, line_threshold);
+      expect_read(TARGET_TOP, REG_THRESHOLD_0, line_threshold, 32'h1FF);
+      expect_read(TARGET_TOP, REG_THRESHOLD_1, line_threshold, 32'h1FF);
+      thresholds = $sformatf("%0d and %0d", line_threshold, line_threshold);
+    end
+    note($sformatf("line_rate with %0d-byte frames, thresholds %s", line_bytes, thresholds));
+
+    // The scoreboard lets these frames drop, so that a loss is reported with
+    // the counters after the drain rather than at the next header.
+    watchdog_ns += LINE_RATE_NS;
+    for (int p = 1; p < 4; p++) begin
+      set_feed(p, line_bytes, line_bytes, 0, -3);
+      feed_on[p] = 1;
+    end
+
+    // A lost frame shows when a later header of its queue passes it.
+    start        = $realtime;
+    first_loss   = -1.0;
+    drops_before = sb.drops_seen;
+    while ($realtime - start < LINE_RATE_NS) begin
+      #10;
+      if (first_loss < 0.0 && sb.drops_seen > drops_before) begin
+        first_loss = $realtime;
+        note("first frame seen missing at egress");
+      end
+    end
+    note($sformatf("%0d, %0d and %0d frames sent on ports 1 to 3", feed_count[1], feed_count[2], feed_count[3]));
+    drain();
+
+    lost = 0;
+    for (int p = 0; p < 4; p++) begin
+      cfg_read(p, REG_RX_DROPS, drops[p]);
+      cfg_read(p, REG_MAC_ERRORS, mac_errors[p]);
+      missing[p] = sb.tally[p].good - sb.tally[p].forwarded - sb.tally[p].trimmed;
+      if (drops[p] != 0 || mac_errors[p] != 0 || missing[p] != 0) lost = 1;
+    end
+    note($sformatf("ports 0 to 3: RX_DROPS %0d %0d %0d %0d, MAC_ERRORS %0d %0d %0d %0d, never seen %0d %0d %0d %0d",
+                   drops[0], drops[1], drops[2], drops[3], mac_errors[0], mac_errors[1], mac_errors[2], mac_errors[3],
+                   missing[0], missing[1], missing[2], missing[3]));
+    if (lost) begin
+      fail($sformatf("frames lost at line rate, ports 0 to 3: RX_DROPS %0d %0d %0d %0d, MAC_ERRORS %0d %0d %0d %0d, never seen %0d %0d %0d %0d (%s)",
+                     drops[0], drops[1], drops[2], drops[3], mac_errors[0], mac_errors[1], mac_errors[2], mac_errors[3],
+                     missing[0], missing[1], missing[2], missing[3],
+                     (first_loss < 0.0) ? "none missed at egress" :
+                     $sformatf("first missed at egress %0.0f ns after the first SOP", first_loss - start)));
+    end
+    note($sformatf("no frame lost at line rate, %0d of %0d headers trimmed", sb.trims_seen, sb.headers_seen));
+  endtask
+
+  // ==========================================================================
+  // Run 14: CREDIT_POOL written with 0
+  // ==========================================================================
+
+  // A write of 0 to CREDIT_POOL is ignored, so the pool keeps its value and
+  // the reads behind the write are still answered.
+  task automatic run_config_pool();
+    pool_zero_then_reads(4);
+    pool_zero_then_reads(5);
+    pool_zero_after_eight();
+  endtask
+
+  // Every read queued on port 0 must be answered within 2,000 core cycles
+  // of the last request.
+  task automatic wait_answers(string phase);
+    longint flits_before;
+    int cycles;
+    wait_mac_empty(0);
+    flits_before = flits_total;
+    cycles       = 0;
+    while (cfg_expect.size() > 0 && cycles < 2000) begin
+      @(negedge bench_core_clk);
+      cycles++;
+    end
+    if (cfg_expect.size() > 0) begin
+      fail($sformatf("%s: %0d reads unanswered and %0d flits sent in the 2000 core cycles after the last request",
+                     phase, cfg_expect.size(), flits_total - flits_before));
+    end
+  endtask
+
+  task automatic check_pool_reads(string phase, int tags[$], logic [31:0] expected);
+    foreach (tags[k]) begin
+      if (cfg_error[tags[k]] || cfg_data[tags[k]] != expected) begin
+        fail($sformatf("%s: read %0d of CREDIT_POOL gives %0d (error bit %0d), expected %0d",
+                       phase, k + 1, cfg_data[tags[k]], cfg_error[tags[k]], expected));
+      end
+    end
+  endtask
+
+  // write 0, the reads, write 32, one more read
+  task automatic pool_zero_then_reads(int reads);
+    int tags [$];
+    int last [$];
+    string phase;
+    phase = $sformatf("CREDIT_POOL written with 0, then %0d reads", reads);
+    void'(cfg_send(OP_WRITE, TARGET_TOP, REG_CREDIT_POOL, 32'd0, 0, 0, 0, 1, 6));
+    for (int k = 0; k < reads; k++) tags.push_back(cfg_send(OP_READ, TARGET_TOP, REG_CREDIT_POOL, 32'h0, 0, 0, 0, 1, 6));
+    void'(cfg_send(OP_WRITE, TARGET_TOP, REG_CREDIT_POOL, 32'd32, 0, 0, 0, 1, 6));
+    last.push_back(cfg_send(OP_READ, TARGET_TOP, REG_CREDIT_POOL, 32'h0, 0, 0, 0, 1, 6));
+    wait_answers(phase);
+    check_pool_reads(phase, tags, 32);
+    check_pool_reads({phase, " and a write of 32"}, last, 32);
+    note($sformatf("%s answered", phase));
+  endtask
+
+  // With credits held back, exactly as many flits as the pool in force leave.
+  task automatic pool_zero_after_eight();
+    int tags [$];
+    string phase;
+    int cycles;
+    phase = "CREDIT_POOL written with 8, then 0";
+    set_credit_pool(8);
+    void'(cfg_send(OP_WRITE, TARGET_TOP, REG_CREDIT_POOL, 32'd0, 0, 0, 0, 1, 6));
+    tags.push_back(cfg_send(OP_READ, TARGET_TOP, REG_CREDIT_POOL, 32'h0, 0, 0, 0, 1, 6));
+    wait_answers(phase);
+    check_pool_reads(phase, tags, 8);
+
+    credit_mode = CREDIT_STARVE;
+    for (int k = 0; k < 4; k++) queue_frame(make_frame(1, 256, 1'b1, 1, FRAME_GOOD));
+    wait_mac_empty(1);
+    cycles = 0;
+    while (outstanding < 8 && cycles < 2000) begin
+      @(negedge bench_core_clk);
+      cycles++;
+    end
+    repeat (100) @(negedge bench_core_clk);
+    if (outstanding != 8) fail($sformatf("%s: %0d flits sent with credits held back, expected 8", phase, outstanding));
+
+    credit_mode = CREDIT_NORMAL;
+    wait_required(2000);
+    set_credit_pool(32);
+    expect_read(TARGET_TOP, REG_CREDIT_POOL, 32'd32);
+    note($sformatf("%s: the pool stayed 8", phase));
+  endtask
+
+  // ==========================================================================
   // Service tag helpers
   // ==========================================================================
 
@@ -2419,6 +2610,8 @@
       "reset_rx":        run_reset_rx();
       "reset_min":       run_reset_min();
       "collide":         run_collide();
+      "line_rate":       run_line_rate();
+      "config_pool":     run_config_pool();
       "late_core_clock": late_core_clock();
       "stag_class":      run_stag_class();
       "stag_config":     run_stag_config();

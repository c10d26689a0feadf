// ============================================================================
// igb_gating_compare_tb.sv
// Release 1.0 and 1.1 of igb_top in lockstep
// ============================================================================

`timescale 1ns/1ps

module igb_gating_compare_tb;

  import igb_gating_pkg::*;

  // ==========================================================================
  // Run options
  // ==========================================================================

  int unsigned seed           = 1;
  int          traffic_cycles = 6000;
  int          drain_limit    = 8000;

  // per macro class: instances in each copy
  localparam int PAYLOAD_MACROS    = 16;
  localparam int HEADER_MACROS     = 4;
  localparam int RX_FIFO_MACROS    = 16;
  localparam int DESCRIPTOR_MACROS = 1;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Every stream owns a generator, so that its sequence does not depend on
  // the order in which the simulator runs the processes.
  class stim_random;
    logic [63:0] state;

    function new(int unsigned stream);
      state = {32'h6A09E667, stream} ^ 64'hBB67AE8584CAA73B;
      repeat (4) void'(next());
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    function int range(int low, int high);
      logic [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [255:0] word();
      logic [255:0] value;
      for (int k = 0; k < 8; k++) value[32*k +: 32] = next();
      return value;
    endfunction
  endclass

  stim_random run_random;
  stim_random port_random [4];

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", traffic_cycles));
    run_random = new(seed * 16);
    for (int n = 0; n < 4; n++) port_random[n] = new(seed * 16 + 1 + n);
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // core_clk at 0.889 ns (1.125 GHz to the ps). Each rx_clk is 1.28 ns
  // within 0.5%, in 2 ps steps, with a phase of its own, so that the rx
  // edges slide against each other and against core_clk.
  logic core_clk = 1'b0;
  logic rx_clk [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int   rx_period_ps [4];
  int   rx_phase_ps  [4];

  initial begin
    #0;
    forever begin
      #0.444 core_clk = 1'b1;
      #0.445 core_clk = 1'b0;
    end
  end

  always @(core_clk) igb_gating_pkg::core_clk = core_clk;

  // The cycle count moves between edges, away from every sample.
  always @(posedge core_clk) #0.2 core_cycle++;

  for (genvar n = 0; n < 4; n++) begin : g_rx_clock
    initial begin
      #0;
      rx_period_ps[n] = 2 * run_random.range(637, 643);
      rx_phase_ps[n]  = run_random.range(0, rx_period_ps[n] - 1);
      #(rx_phase_ps[n] * 0.001);
      forever #(rx_period_ps[n] * 0.0005) rx_clk[n] = ~rx_clk[n];
    end
  end

  // ==========================================================================
  // Design inputs, shared by both copies
  // ==========================================================================

  typedef struct packed {
    logic         valid;
    logic [255:0] data;
    logic         sop;
    logic         eop;
    logic [5:0]   bytes;
    logic         error;
  } beat_t;

  logic  core_rst_n       = 1'b1;
  logic  rx_rst_n [4]     = '{1'b1, 1'b1, 1'b1, 1'b1};
  beat_t mac [4]          = '{default: '0};
  logic  fab_credit_valid = 1'b0;
  logic  scan_clk         = 1'b0;
  logic  scan_mode        = 1'b0;
  logic  scan_en_in       = 1'b0;

  assign igb_gating_pkg::scan_en = scan_en_in;

  // ==========================================================================
  // Both copies
  // ==========================================================================

  typedef struct packed {
    logic         valid;
    logic [1:0]   kind;
    logic [2:0]   queue;
    logic [511:0] data;
    logic [63:0]  info;
    logic [87:0]  scan_out;
  } egress_t;

  egress_t out_old;
  egress_t out_new;

  `define IGB_GATING_TOP(MODULE, NAME, OUT) \
    MODULE NAME ( \
      .core_clk (core_clk), .rx_clk_0 (rx_clk[0]), .rx_clk_1 (rx_clk[1]), \
      .rx_clk_2 (rx_clk[2]), .rx_clk_3 (rx_clk[3]), .scan_clk (scan_clk), \
      .core_rst_n (core_rst_n), .rx_rst_n_0 (rx_rst_n[0]), .rx_rst_n_1 (rx_rst_n[1]), \
      .rx_rst_n_2 (rx_rst_n[2]), .rx_rst_n_3 (rx_rst_n[3]), \
      .mac0_valid (mac[0].valid), .mac0_data (mac[0].data), .mac0_sop (mac[0].sop), \
      .mac0_eop (mac[0].eop), .mac0_bytes (mac[0].bytes), .mac0_error (mac[0].error), \
      .mac1_valid (mac[1].valid), .mac1_data (mac[1].data), .mac1_sop (mac[1].sop), \
      .mac1_eop (mac[1].eop), .mac1_bytes (mac[1].bytes), .mac1_error (mac[1].error), \
      .mac2_valid (mac[2].valid), .mac2_data (mac[2].data), .mac2_sop (mac[2].sop), \
      .mac2_eop (mac[2].eop), .mac2_bytes (mac[2].bytes), .mac2_error (mac[2].error), \
      .mac3_valid (mac[3].valid), .mac3_data (mac[3].data), .mac3_sop (mac[3].sop), \
      .mac3_eop (mac[3].eop), .mac3_bytes (mac[3].bytes), .mac3_error (mac[3].error), \
      .fab_tx_valid (OUT.valid), .fab_tx_kind (OUT.kind), .fab_tx_queue (OUT.queue), \
      .fab_tx_data (OUT.data), .fab_tx_info (OUT.info), \
      .fab_credit_valid (fab_credit_valid), .scan_mode (scan_mode), .scan_en (scan_en_in), \
      .scan_in (88'h0), .scan_out (OUT.scan_out) \
    );

  `IGB_GATING_TOP(r10_igb_top, u_old, out_old)
  `IGB_GATING_TOP(igb_top, u_new, out_new)

  // ==========================================================================
  // Top ports, every core cycle
  // ==========================================================================

  longint flits [4]      = '{0, 0, 0, 0};
  longint trimmed_heads  = 0;
  longint busy_cycles    = 0;

  function automatic string egress_fields(egress_t value);
    return $sformatf("valid %b kind %h queue %h info %h scan_out %h data %h", value.valid,
                     value.kind, value.queue, value.info, value.scan_out, value.data);
  endfunction

  always @(negedge core_clk) begin
    if (out_old !== out_new) begin
      fail($sformatf("igb_top outputs differ\n  1.0: %s\n  1.1: %s", egress_fields(out_old),
                     egress_fields(out_new)));
    end
    if (out_old.valid === 1'b1) begin
      busy_cycles++;
      flits[out_old.kind]++;
      if (out_old.kind == 2'd1 && out_old.info[14] === 1'b1) trimmed_heads++;
    end
  end

  // ==========================================================================
  // Frames
  // ==========================================================================

  localparam logic [15:0] CONFIG_TYPE = 16'h88B5;

  beat_t beats [4][$];
  bit    feed_on [4] = '{1'b1, 1'b1, 1'b1, 1'b1};

  // frames queued, by kind
  int sent_good [4], sent_runt [4], sent_fcs [4], sent_mac_error [4];
  int sent_cut [4], sent_long [4], sent_config [4];

  function automatic logic [31:0] crc32(const ref byte unsigned data [], input int count);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < count; i++) begin
      crc ^= {24'h0, data[i]};
      repeat (8) crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  // The FCS goes last, low byte first.
  function automatic void put_fcs(ref byte unsigned data [], input bit corrupt, stim_random random);
    logic [31:0] fcs;
    int          length;
    length = data.size();
    if (length < 4) return;
    fcs = crc32(data, length - 4);
    if (corrupt) fcs ^= 32'h1 << random.range(0, 31);
    for (int k = 0; k < 4; k++) data[length - 4 + k] = fcs[8*k +: 8];
  endfunction

  // Addresses, a VLAN tag with its PCP when tagged, and the EtherType.
  // Returns the offset of the payload.
  function automatic int put_header(ref byte unsigned data [], input bit vlan, int pcp,
                                    logic [15:0] ethertype, stim_random random);
    int offset;
    for (int k = 0; k < data.size(); k++) data[k] = byte'(random.next());
    offset = 12;
    if (vlan && data.size() >= 16) begin
      data[12] = 8'h81;
      data[13] = 8'h00;
      data[14] = {3'(pcp), 5'(random.next())};
      offset   = 16;
    end
    if (data.size() >= offset + 2) begin
      data[offset]     = ethertype[15:8];
      data[offset + 1] = ethertype[7:0];
    end
    return offset + 2;
  endfunction

  function automatic void push_idle(int port, int count);
    stim_random random;
    random = port_random[port];
    repeat (count) begin
      beat_t beat;
      beat       = '0;
      beat.data  = random.word();
      beat.sop   = random.next() & 1;
      beat.eop   = random.next() & 1;
      beat.bytes = 6'(random.next());
      beat.error = random.next() & 1;
      beats[port].push_back(beat);
    end
  endfunction

  // A cut frame stops after cut_after beats without EOP, so that the next
  // SOP cuts it. Bubbles are idle beats inside the frame.
  function automatic void push_frame(int port, const ref byte unsigned data [], input bit mac_error,
                                     int cut_after, int bubble_percent);
    stim_random random;
    int         count;
    random = port_random[port];
    count  = (data.size() + 31) / 32;
    for (int i = 0; i < count; i++) begin
      beat_t beat;
      int    valid_bytes;
      if (cut_after > 0 && i == cut_after) break;
      if (i > 0 && random.chance(bubble_percent)) push_idle(port, random.range(1, 3));
      valid_bytes = (i == count - 1) ? data.size() - 32 * i : 32;
      beat        = '0;
      beat.valid  = 1'b1;
      beat.data   = random.word();
      for (int k = 0; k < valid_bytes; k++) beat.data[8*k +: 8] = data[32*i + k];
      beat.sop    = i == 0;
      beat.eop    = i == count - 1;
      beat.bytes  = beat.eop ? 6'(valid_bytes) : 6'(random.next());
      beat.error  = beat.eop && mac_error;
      beats[port].push_back(beat);
    end
  endfunction

  // Register request: thresholds, pool and class maps take values that
  // provoke trimming, starve the link or move classes.
  function automatic void config_frame(int port, ref byte unsigned data [], input stim_random random);
    int          operation;
    int          target;
    int          address;
    logic [31:0] value;
    int          offset;
    operation = random.chance(45) ? 1 : random.chance(85) ? 2 : random.range(3, 255);
    target    = random.chance(90) ? (random.chance(50) ? 4 : random.range(0, 3)) : random.range(5, 255);
    address   = random.chance(90) ? random.range(0, 7) : random.range(8, 255);
    value     = random.next();
    if (target == 4 && (address == 1 || address == 2)) begin
      value = random.chance(50) ? random.range(2, 48) : random.chance(50) ? 32'(160 + 32 * address) : value;
    end else if (target == 4 && address == 3) begin
      value = random.chance(80) ? random.range(4, 40) : random.range(41, 255);
    end
    data   = new[random.chance(80) ? 64 : random.range(65, 200)];
    offset = put_header(data, random.chance(50), random.range(0, 7), CONFIG_TYPE, random);
    data[offset]     = byte'(operation);
    data[offset + 1] = byte'(target);
    data[offset + 2] = byte'(address);
    data[offset + 3] = byte'(random.next());
    for (int k = 0; k < 4; k++) data[offset + 4 + k] = value[31 - 8*k -: 8];
    put_fcs(data, random.chance(5), random);
  endfunction

  // One frame of a random kind and length, and the gap after it
  function automatic void queue_frame(int port);
    stim_random    random;
    byte unsigned  data [];
    int            length;
    int            pick;
    bit            mac_error;
    int            cut_after;
    random    = port_random[port];
    mac_error = 1'b0;
    cut_after = 0;
    pick      = random.range(0, 99);
    if (random.chance(port == 0 ? 15 : 1)) begin
      config_frame(port, data, random);
      sent_config[port]++;
    end else begin
      if (pick < 3) length = random.range(1, 63);
      else if (pick < 33) length = 64;
      else if (pick < 45) length = random.range(65, 127);
      else if (pick < 92) length = random.range(128, 1518);
      else if (pick < 99) length = random.range(1519, 9216);
      else length = random.range(16384, 16600);
      data = new[length];
      void'(put_header(data, random.chance(75), random.range(0, 7), 16'h0800, random));
      pick = random.range(0, 99);
      put_fcs(data, pick < 5, random);
      mac_error = pick >= 5 && pick < 9;
      if (pick >= 9 && pick < 12 && length > 32) cut_after = random.range(1, (length - 1) / 32);
      if (length < 64) sent_runt[port]++;
      else if (length > 16383) sent_long[port]++;
      else if (pick < 5) sent_fcs[port]++;
      else if (mac_error) sent_mac_error[port]++;
      else if (cut_after > 0) sent_cut[port]++;
      else sent_good[port]++;
    end
    push_frame(port, data, mac_error, cut_after, random.chance(20) ? 10 : 0);
    pick = random.range(0, 99);
    if (pick < 45) return;
    else if (pick < 85) push_idle(port, random.range(1, 3));
    else if (pick < 99) push_idle(port, random.range(4, 40));
    else push_idle(port, random.range(200, 1500));
  endfunction

  // Inputs change on the falling rx edge.
  for (genvar n = 0; n < 4; n++) begin : g_mac
    always @(negedge rx_clk[n]) begin
      beat_t beat;
      if (feed_on[n] && beats[n].size() < 64) queue_frame(n);
      if (beats[n].size() > 0) beat = beats[n].pop_front();
      else beat = '0;
      mac[n] = beat;
    end
  end

  // ==========================================================================
  // Fabric
  // ==========================================================================

  // Credits follow the flits of release 1.0, one cycle later in normal
  // mode, now and then in slow mode and never while starving. During core
  // reset the receiver is held too, and its credit line toggles at random,
  // since the top ignores it then.
  localparam int CREDIT_NORMAL = 0;
  localparam int CREDIT_SLOW   = 1;
  localparam int CREDIT_STARVE = 2;

  int credit_mode  = CREDIT_NORMAL;
  int outstanding  = 0;
  int starve_count = 0;
  int slow_count   = 0;

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      outstanding      = 0;
      fab_credit_valid = run_random.next() & 1;
    end else begin
      if (out_old.valid === 1'b1) outstanding++;
      fab_credit_valid = 1'b0;
      if (outstanding > 0) begin
        if (credit_mode == CREDIT_NORMAL || (credit_mode == CREDIT_SLOW && run_random.chance(25))) begin
          fab_credit_valid = 1'b1;
          outstanding--;
        end
      end
    end
  end

  initial begin
    #0;
    forever begin
      repeat (run_random.range(300, 1500)) @(posedge core_clk);
      if (!feed_on[0]) break;
      case (run_random.range(0, 9))
        0, 1, 2, 3, 4: credit_mode = CREDIT_NORMAL;
        5, 6, 7: begin credit_mode = CREDIT_SLOW; slow_count++; end
        default: begin credit_mode = CREDIT_STARVE; starve_count++; end
      endcase
    end
    credit_mode = CREDIT_NORMAL;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Every reset lasts 41 to 60 ns, the specification's minimum or more,
  // and starts at a random ps against every clock.
  int core_resets = 0;
  int rx_resets   = 0;

  task automatic hold_reset(bit core, bit [3:0] ports);
    #(run_random.range(0, 1279) * 0.001);
    if (core) begin
      core_rst_n = 1'b0;
      core_resets++;
    end
    for (int n = 0; n < 4; n++) begin
      if (ports[n]) begin
        rx_rst_n[n] = 1'b0;
        rx_resets++;
      end
    end
    #(run_random.range(41000, 60000) * 0.001);
    core_rst_n = 1'b1;
    for (int n = 0; n < 4; n++) begin
      if (ports[n]) #(run_random.range(0, 3000) * 0.001) rx_rst_n[n] = 1'b1;
    end
  endtask

  initial begin
    #0.05;
    core_rst_n = 1'b0;
    for (int n = 0; n < 4; n++) rx_rst_n[n] = 1'b0;
    #50;
    core_rst_n = 1'b1;
    for (int n = 0; n < 4; n++) #(run_random.range(0, 3000) * 0.001) rx_rst_n[n] = 1'b1;
    repeat (40) @(posedge core_clk);
    armed = 1'b1;
    forever begin
      int pick;
      repeat (run_random.range(700, 1800)) @(posedge core_clk);
      if (!feed_on[0] || core_cycle > traffic_cycles - 300) break;
      pick = run_random.range(0, 99);
      if (pick < 35) hold_reset(1'b1, 4'b0000);
      else if (pick < 80) hold_reset(1'b0, 4'b0001 << run_random.range(0, 3));
      else if (pick < 90) hold_reset(1'b1, 4'b0001 << run_random.range(0, 3));
      else hold_reset(1'b1, 4'b1111);
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    #1;
    #((traffic_cycles + drain_limit + 4000) * 0.889);
    fail("run did not finish");
  end

  function automatic void report_macros();
    string  kinds [4] = '{"rx_fifo", "payload", "header", "descriptor"};
    int     expect_count [4];
    expect_count = '{RX_FIFO_MACROS, PAYLOAD_MACROS, HEADER_MACROS, DESCRIPTOR_MACROS};
    $display("%10s %9s %10s %10s %14s %14s", "class", "instances", "writes", "reads",
             "fewest writes", "fewest reads");
    foreach (kinds[k]) begin
      int     instances;
      longint writes;
      longint reads;
      longint fewest_writes;
      longint fewest_reads;
      instances     = 0;
      writes        = 0;
      reads         = 0;
      fewest_writes = -1;
      fewest_reads  = -1;
      foreach (macros[key]) begin
        if (macros[key].kind != kinds[k]) continue;
        if (macros[key].present[OLD] != 1 || macros[key].present[NEW] != 1) begin
          fail($sformatf("%s is monitored %0d times in 1.0 and %0d in 1.1", key,
                         macros[key].present[OLD], macros[key].present[NEW]));
        end
        if (macros[key].writes[OLD] != macros[key].writes[NEW] || macros[key].reads[OLD] != macros[key].reads[NEW]) begin
          fail($sformatf("%s access counts differ: %0d/%0d writes, %0d/%0d reads", key,
                         macros[key].writes[OLD], macros[key].writes[NEW],
                         macros[key].reads[OLD], macros[key].reads[NEW]));
        end
        if (macros[key].writes[OLD] == 0 || macros[key].reads[OLD] == 0) begin
          fail($sformatf("%s saw %0d writes and %0d reads", key, macros[key].writes[OLD],
                         macros[key].reads[OLD]));
        end
        instances++;
        writes += macros[key].writes[OLD];
        reads  += macros[key].reads[OLD];
        if (fewest_writes < 0 || macros[key].writes[OLD] < fewest_writes) fewest_writes = macros[key].writes[OLD];
        if (fewest_reads < 0 || macros[key].reads[OLD] < fewest_reads) fewest_reads = macros[key].reads[OLD];
      end
      $display("%10s %9d %10d %10d %14d %14d", kinds[k], instances, writes, reads, fewest_writes,
               fewest_reads);
      if (instances != expect_count[k]) begin
        fail($sformatf("%0d %s macros monitored, %0d expected", instances, kinds[k], expect_count[k]));
      end
    end
  endfunction

  function automatic void report_stimulus();
    $display("%4s %6s %6s %6s %6s %6s %6s %6s", "port", "good", "runt", "fcs", "mac", "cut",
             "long", "config");
    for (int n = 0; n < 4; n++) begin
      $display("%4d %6d %6d %6d %6d %6d %6d %6d", n, sent_good[n], sent_runt[n], sent_fcs[n],
               sent_mac_error[n], sent_cut[n], sent_long[n], sent_config[n]);
    end
    $display("flits: %0d body, %0d header (%0d trimmed), %0d configuration; link busy %0d of %0d cycles",
             flits[0], flits[1], trimmed_heads, flits[2], busy_cycles, core_cycle);
    $display("resets: %0d core, %0d rx; credit epochs: %0d slow, %0d starved", core_resets,
             rx_resets, slow_count, starve_count);
    $display("rx clock periods %0d %0d %0d %0d ps, phases %0d %0d %0d %0d ps", rx_period_ps[0],
             rx_period_ps[1], rx_period_ps[2], rx_period_ps[3], rx_phase_ps[0], rx_phase_ps[1],
             rx_phase_ps[2], rx_phase_ps[3]);
  endfunction

  initial begin
    int idle;
    int drained;
    $display("gating compare: seed %0d, %0d traffic cycles", seed, traffic_cycles);

    // traffic
    wait (core_cycle >= traffic_cycles);
    for (int n = 0; n < 4; n++) feed_on[n] = 1'b0;
    credit_mode = CREDIT_NORMAL;

    // drain, until the link has been idle for 300 cycles
    idle    = 0;
    drained = 0;
    while (idle < 300 && drained < drain_limit) begin
      @(negedge core_clk);
      drained++;
      if (out_old.valid === 1'b1 || outstanding > 0) idle = 0;
      else idle++;
    end
    $display("drain: %0d cycles, link %s", drained, idle >= 300 ? "idle" : "still busy");

    // contents and left-over entries, between edges
    @(posedge core_clk);
    #0.2;
    dump_now = 1'b1;
    #0.01;
    check_left_over();

    // counts
    report_stimulus();
    report_macros();
    if (core_resets == 0 || rx_resets == 0) fail("no core or rx reset in mid-traffic");
    if (flits[0] == 0 || flits[1] == 0 || flits[2] == 0 || trimmed_heads == 0) begin
      fail("egress saw no body, header, trimmed header or configuration flit");
    end
    if (starve_count == 0) fail("no starved credit epoch");
    begin
      longint entries;
      entries = 0;
      foreach (compared[key]) entries += compared[key];
      $display("compared: %0d core cycles at the top, %0d log and port entries", core_cycle, entries);
    end
    if (failures == 0) $display("GATING PASS seed %0d", seed);
    $finish;
  end

endmodule

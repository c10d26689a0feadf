// ============================================================================
// igb_tb.sv
// Self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module igb_tb;

  import igb_ref_pkg::*;

  // ==========================================================================
  // Run options
  // ==========================================================================

  string       test_name   = "workload";
  int unsigned seed        = 1;
  real         period_ns   = 0.8889;
  real         watchdog_ns = 30000.0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam real RX_NOMINAL_NS = 1.28;
  localparam real RX_TOLERANCE  = 0.005;

  string clock_set       = "nominal";
  bit    clock_set_known = 1;
  real   rx_period [4]   = '{1.280, 1.284, 1.276, 1.286};
  real   rx_phase  [4]   = '{0.137, 0.491, 0.823, 1.069};

  logic core_clk    = 1'b0;
  logic rx_clk  [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic scan_clk    = 1'b0;
  logic scan_mode   = 1'b0;
  bit   clocks_held = 0;
  bit   core_held   = 0;
  bit   scan_on     = 0;

  // Every clock process reads the options itself before its first delay,
  // because the order of the initial blocks at time 0 is free. A clock set
  // gives all five clocks, and +period_ns and the rx plusargs override it.
  // Periods are rounded to 2 ps and first edges to 1 ps, the time precision,
  // so that both simulators run the same edges.
  function automatic void clock_options();
    real value;
    void'($value$plusargs("clocks=%s", clock_set));
    clock_set_known = 1;
    case (clock_set)
      "fifo_fill": begin
        period_ns = 0.886;
        rx_period = '{1.278, 1.274, 1.274, 1.278};
        rx_phase  = '{0.480, 1.070, 0.413, 1.072};
      end
      "lockstep": begin
        period_ns = 0.888;
        rx_period = '{1.284, 1.284, 1.284, 1.284};
        rx_phase  = '{0.690, 0.690, 0.690, 0.690};
      end
      "rx_fast": begin
        period_ns = 0.890;
        rx_period = '{1.274, 1.274, 1.274, 1.274};
        rx_phase  = '{0.137, 0.491, 0.823, 1.069};
      end
      "rx_slow": begin
        period_ns = 0.886;
        rx_period = '{1.286, 1.286, 1.286, 1.286};
        rx_phase  = '{0.137, 0.491, 0.823, 1.069};
      end
      default: begin
        clock_set_known = (clock_set == "nominal");
        period_ns = 0.8889;
        rx_period = '{1.280, 1.284, 1.276, 1.286};
        rx_phase  = '{0.137, 0.491, 0.823, 1.069};
      end
    endcase
    void'($value$plusargs("period_ns=%f", period_ns));
    for (int n = 0; n < 4; n++) begin
      if ($value$plusargs($sformatf("rx_period_ns_%0d=%%f", n), value)) rx_period[n] = value;
      if ($value$plusargs($sformatf("rx_phase_ns_%0d=%%f", n), value)) rx_phase[n] = value;
      rx_period[n] = 0.002 * $floor(rx_period[n] / 0.002 + 0.5);
      rx_phase[n]  = 0.001 * $floor(rx_phase[n] / 0.001 + 0.5);
    end
    period_ns = 0.002 * $floor(period_ns / 0.002 + 0.5);
  endfunction

  function automatic string clock_problem();
    if (!clock_set_known) return $sformatf("unknown clock set %s", clock_set);
    for (int n = 0; n < 4; n++) begin
      if (rx_period[n] < RX_NOMINAL_NS * (1.0 - RX_TOLERANCE) - 1e-6 || rx_period[n] > RX_NOMINAL_NS * (1.0 + RX_TOLERANCE) + 1e-6) begin
        return $sformatf("rx_clk_%0d period %0.4f ns outside %0.4f to %0.4f ns", n, rx_period[n],
                         RX_NOMINAL_NS * (1.0 - RX_TOLERANCE), RX_NOMINAL_NS * (1.0 + RX_TOLERANCE));
      end
      if (rx_phase[n] < 0.0 || rx_phase[n] >= rx_period[n]) begin
        return $sformatf("rx_clk_%0d first edge %0.4f ns outside one period", n, rx_phase[n]);
      end
    end
    return "";
  endfunction

  // A held clock stops high after a full high phase and restarts with one.
  initial begin
    clock_options();
    forever begin
      #(period_ns / 2.0);
      if ((clocks_held || core_held) && core_clk) wait (!clocks_held && !core_held);
      else core_clk = ~core_clk;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_rx_clock
    initial begin
      clock_options();
      #(rx_phase[n]);
      forever begin
        #(rx_period[n] / 2.0);
        if (clocks_held && rx_clk[n]) wait (!clocks_held);
        else rx_clk[n] = ~rx_clk[n];
      end
    end
  end

  // scan clock, 100 MHz
  initial begin
    forever begin
      wait (scan_on);
      #5.0 scan_clk = 1'b1;
      #5.0 scan_clk = 1'b0;
    end
  end

  // The bench times its drivers and checks by the clock that each root
  // should carry, so the same code runs in scan mode.
  logic bench_core_clk;
  logic bench_rx_clk [4];

  assign bench_core_clk = scan_mode ? scan_clk : core_clk;

  for (genvar n = 0; n < 4; n++) begin : g_bench_clock
    assign bench_rx_clk[n] = scan_mode ? scan_clk : rx_clk[n];
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         core_rst_n        = 1'b1;
  logic         rx_rst_n      [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
  logic         mac_valid     [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic [255:0] mac_data      [4] = '{'0, '0, '0, '0};
  logic         mac_sop       [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic         mac_eop       [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic [5:0]   mac_bytes     [4] = '{'0, '0, '0, '0};
  logic         mac_error     [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic         fab_tx_valid;
  logic [1:0]   fab_tx_kind;
  logic [2:0]   fab_tx_queue;
  logic [511:0] fab_tx_data;
  logic [63:0]  fab_tx_info;
  logic         fab_credit_valid  = 1'b0;
  logic [87:0]  scan_out;

  igb_top dut (
    .core_clk         (core_clk),
    .rx_clk_0         (rx_clk[0]),
    .rx_clk_1         (rx_clk[1]),
    .rx_clk_2         (rx_clk[2]),
    .rx_clk_3         (rx_clk[3]),
    .scan_clk         (scan_clk),
    .core_rst_n       (core_rst_n),
    .rx_rst_n_0       (rx_rst_n[0]),
    .rx_rst_n_1       (rx_rst_n[1]),
    .rx_rst_n_2       (rx_rst_n[2]),
    .rx_rst_n_3       (rx_rst_n[3]),
    .mac0_valid       (mac_valid[0]),
    .mac0_data        (mac_data[0]),
    .mac0_sop         (mac_sop[0]),
    .mac0_eop         (mac_eop[0]),
    .mac0_bytes       (mac_bytes[0]),
    .mac0_error       (mac_error[0]),
    .mac1_valid       (mac_valid[1]),
    .mac1_data        (mac_data[1]),
    .mac1_sop         (mac_sop[1]),
    .mac1_eop         (mac_eop[1]),
    .mac1_bytes       (mac_bytes[1]),
    .mac1_error       (mac_error[1]),
    .mac2_valid       (mac_valid[2]),
    .mac2_data        (mac_data[2]),
    .mac2_sop         (mac_sop[2]),
    .mac2_eop         (mac_eop[2]),
    .mac2_bytes       (mac_bytes[2]),
    .mac2_error       (mac_error[2]),
    .mac3_valid       (mac_valid[3]),
    .mac3_data        (mac_data[3]),
    .mac3_sop         (mac_sop[3]),
    .mac3_eop         (mac_eop[3]),
    .mac3_bytes       (mac_bytes[3]),
    .mac3_error       (mac_error[3]),
    .fab_tx_valid     (fab_tx_valid),
    .fab_tx_kind      (fab_tx_kind),
    .fab_tx_queue     (fab_tx_queue),
    .fab_tx_data      (fab_tx_data),
    .fab_tx_info      (fab_tx_info),
    .fab_credit_valid (fab_credit_valid),
    .scan_mode        (scan_mode),
    .scan_en          (1'b0),
    .scan_in          (88'h0),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Reference model state
  // ==========================================================================

  igb_scoreboard sb          = new();
  igb_random     random      = new(1);
  int unsigned   next_id     = 1;
  logic [8:0]    map_new [4] = '{CLASS_MAP_RST, CLASS_MAP_RST, CLASS_MAP_RST, CLASS_MAP_RST};
  logic [8:0]    map_old [4] = '{CLASS_MAP_RST, CLASS_MAP_RST, CLASS_MAP_RST, CLASS_MAP_RST};
  longint        core_cycles = 0;

  always @(posedge bench_core_clk) core_cycles <= core_cycles + 1;

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  task automatic fail(string reason);
    $display("BENCH FAIL %s: %s at %0.3f ns", test_name, reason, $realtime);
    $error("%s", reason);
    $finish;
  endtask

  initial begin
    #1;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
  end

  // ==========================================================================
  // MAC drivers
  // ==========================================================================

  igb_mac_stream mac_stream [4];
  int unsigned mac_frame_id  [4] = '{0, 0, 0, 0};
  int          mac_beat      [4] = '{0, 0, 0, 0};
  bit          mac_open      [4] = '{0, 0, 0, 0};

  // Inputs change on the falling edge, half a cycle from the sampling edge.
  for (genvar n = 0; n < 4; n++) begin : g_mac
    initial mac_stream[n] = new(n + 101);

    always @(negedge bench_rx_clk[n]) begin
      mac_beat_t beat;
      igb_frame  frame;
      beat = mac_stream[n].pop(frame);
      mac_valid[n] = beat.valid;
      mac_data[n]  = beat.data;
      mac_sop[n]   = beat.sop;
      mac_eop[n]   = beat.eop;
      mac_bytes[n] = beat.bytes;
      mac_error[n] = beat.error;
      if (frame != null) begin
        sb.add(frame, map_new[n], map_old[n]);
        mac_frame_id[n] = frame.id;
      end
      if (beat.valid) begin
        mac_beat[n] = int'(beat.beat);
        mac_open[n] = beat.sop ? !beat.eop : (mac_open[n] && !beat.eop);
      end
    end
  end

  function automatic igb_frame make_frame(int port, int length, bit vlan, int pcp,
                                          frame_kind_t kind);
    igb_frame frame;
    frame      = new();
    frame.id   = next_id;
    frame.port = port;
    frame.kind = kind;
    next_id++;
    igb_generator::fill_frame(frame, random, length, vlan, pcp, 16'h0800, kind == FRAME_FCS);
    frame.mac_error = (kind == FRAME_MAC_ERROR);
    return frame;
  endfunction

  function automatic void queue_idle(int port, int cycles);
    mac_stream[port].push_idle(cycles);
  endfunction

  function automatic void queue_frame(igb_frame frame, int idle_after = 0);
    mac_stream[frame.port].push_frame(frame, idle_after);
  endfunction

  function automatic void flush_port(int port);
    mac_stream[port].flush();
  endfunction

  task automatic wait_rx(int port, int cycles);
    repeat (cycles) begin
      case (port)
        0: @(posedge bench_rx_clk[0]);
        1: @(posedge bench_rx_clk[1]);
        2: @(posedge bench_rx_clk[2]);
        default: @(posedge bench_rx_clk[3]);
      endcase
    end
  endtask

  task automatic wait_rx_fall(int port);
    case (port)
      0: @(negedge bench_rx_clk[0]);
      1: @(negedge bench_rx_clk[1]);
      2: @(negedge bench_rx_clk[2]);
      default: @(negedge bench_rx_clk[3]);
    endcase
  endtask

  task automatic wait_mac_empty(int port);
    while (mac_stream[port].size() > 0) wait_rx(port, 1);
    wait_rx(port, 2);
  endtask

  // ==========================================================================
  // Traffic feeders
  // ==========================================================================

  bit  feed_on       [4] = '{0, 0, 0, 0};
  int  feed_min      [4] = '{64, 64, 64, 64};
  int  feed_max      [4] = '{64, 64, 64, 64};
  int  feed_short    [4] = '{0, 0, 0, 0};
  int  feed_pcp      [4] = '{-1, -1, -1, -1};
  int  feed_gap      [4] = '{0, 0, 0, 0};
  bit  feed_may_drop [4] = '{1, 1, 1, 1};
  int  feed_count    [4] = '{0, 0, 0, 0};
  real feed_slack    [4] = '{0.0, 0.0, 0.0, 0.0};

  // feed_pcp: 0 to 7 fixed, -1 alternates PCP 1 and 6 (both classes), -2 walks 0 to 7
  // feed_gap: idle beats after each frame, -1 for line rate with 20 bytes of gap
  function automatic void feed_one(int port);
    igb_frame frame;
    int length;
    int pcp;
    int idle;
    if (feed_short[port] > 0 && random.range(0, 99) < feed_short[port]) length = 64;
    else length = random.range(feed_min[port], feed_max[port]);
    case (feed_pcp[port])
      -1:      pcp = (feed_count[port] % 2 == 0) ? 1 : 6;
      -2:      pcp = feed_count[port] % 8;
      default: pcp = feed_pcp[port];
    endcase
    frame = make_frame(port, length, 1'b1, pcp, FRAME_GOOD);
    frame.may_drop = feed_may_drop[port];
    idle = feed_gap[port];
    if (idle < 0) begin
      feed_slack[port] += real'(length + 20) / 32.0 - real'((length + 31) / 32);
      idle = 0;
      while (feed_slack[port] >= 1.0) begin
        idle++;
        feed_slack[port] -= 1.0;
      end
    end
    queue_frame(frame, idle);
    feed_count[port]++;
  endfunction

  for (genvar n = 0; n < 4; n++) begin : g_feed
    initial begin
      forever begin
        if (feed_on[n] && mac_stream[n].size() < 96) feed_one(n);
        else @(negedge bench_rx_clk[n]);
      end
    end
  end

  task automatic feed_stop();
    for (int p = 0; p < 4; p++) feed_on[p] = 0;
    for (int p = 0; p < 4; p++) wait_mac_empty(p);
  endtask

  // ==========================================================================
  // Fabric model
  // ==========================================================================

  localparam int CREDIT_NORMAL = 0;
  localparam int CREDIT_STARVE = 1;
  localparam int CREDIT_SLOW   = 2;

  int     credit_mode       = CREDIT_NORMAL;
  int     credit_slow_every = 4;
  int     credit_owed       = 0;
  int     outstanding       = 0;
  int     pool_limit        = CREDIT_POOL_RST;
  int     reset_edges       = 0;
  int     idle_cycles       = 0;
  longint flits_total       = 0;
  bit     credit_in_reset   = 0;
  bit     measure_on        = 0;
  longint measure_bytes     = 0;
  longint measure_cycles    = 0;

  always @(posedge bench_core_clk) begin
    if (!core_rst_n) reset_edges <= reset_edges + 1;
    else reset_edges <= 0;
  end

  // Outputs are sampled on the falling edge. The fabric's receiver is held
  // in reset with core_rst_n, so its credit count restarts empty.
  always @(negedge bench_core_clk) begin
    string problem;
    if (!core_rst_n) begin
      outstanding      = 0;
      credit_owed      = 0;
      pool_limit       = CREDIT_POOL_RST;
      idle_cycles      = 0;
      fab_credit_valid = credit_in_reset;
      if (reset_edges > 1 && fab_tx_valid !== 1'b0) fail("flit valid during core reset");
    end else begin
      if (reset_edges == 0 && $isunknown(fab_tx_valid)) fail("fab_tx_valid unknown after reset");
      if (fab_tx_valid === 1'b1) begin
        longint bytes_before;
        idle_cycles = 0;
        if (outstanding >= pool_limit) begin
          fail($sformatf("fabric overrun: flit with %0d credits outstanding, pool %0d", outstanding, pool_limit));
        end
        outstanding++;
        credit_owed++;
        flits_total++;
        bytes_before = sb.egress_bytes;
        sb.now       = core_cycles;
        problem      = check_flit();
        if (problem != "") fail(problem);
        if (measure_on) measure_bytes += sb.egress_bytes - bytes_before;
      end else begin
        idle_cycles++;
      end
      if (measure_on) measure_cycles++;

      // credit return for the next rising edge
      fab_credit_valid = 1'b0;
      if (credit_owed > 0) begin
        if (credit_mode == CREDIT_NORMAL || (credit_mode == CREDIT_SLOW && core_cycles % credit_slow_every == 0)) begin
          fab_credit_valid = 1'b1;
          credit_owed--;
          outstanding--;
        end
      end
    end
  end

  // ==========================================================================
  // Flit checks
  // ==========================================================================

  typedef struct {
    int target;
    int address;
    int tag;
  } request_t;

  request_t    cfg_expect [$];
  logic [31:0] cfg_data     [256];
  bit          cfg_error    [256];
  bit          cfg_done     [256];
  int          cfg_tag      = 0;

  function automatic string check_flit();
    if ($isunknown({fab_tx_kind, fab_tx_queue})) return "flit kind or queue unknown";
    if ($isunknown(fab_tx_data) || $isunknown(fab_tx_info)) return $sformatf("flit on queue %0d carries unknown bits", fab_tx_queue);
    case (int'(fab_tx_kind))
      KIND_HEADER: return sb.header_flit(int'(fab_tx_queue), fab_tx_data, fab_tx_info);
      KIND_BODY:   return sb.body_flit(int'(fab_tx_queue), fab_tx_data, fab_tx_info);
      KIND_CONFIG: return check_response();
      default:     return $sformatf("flit kind %0d", fab_tx_kind);
    endcase
  endfunction

  function automatic string check_response();
    request_t request;
    int tag;
    if (fab_tx_queue != 3'd0) return $sformatf("configuration response on queue %0d", fab_tx_queue);
    if (fab_tx_info != 64'h0) return $sformatf("configuration response info %h, expected zero", fab_tx_info);
    if (fab_tx_data[511:57] != '0) return "configuration response has bits set above bit 56";
    if (cfg_expect.size() == 0) begin
      return $sformatf("unexpected configuration response: target %0d address %0d tag %0d",
                       fab_tx_data[47:40], fab_tx_data[39:32], fab_tx_data[55:48]);
    end
    request = cfg_expect.pop_front();
    tag     = int'(fab_tx_data[55:48]);
    if (tag != request.tag || int'(fab_tx_data[47:40]) != request.target || int'(fab_tx_data[39:32]) != request.address) begin
      return $sformatf("configuration response for target %0d address %0d tag %0d, expected target %0d address %0d tag %0d",
                       fab_tx_data[47:40], fab_tx_data[39:32], tag, request.target, request.address, request.tag);
    end
    cfg_data[tag]  = fab_tx_data[31:0];
    cfg_error[tag] = fab_tx_data[56];
    cfg_done[tag]  = 1;
    return "";
  endfunction

  // ==========================================================================
  // Configuration driver
  // ==========================================================================

  localparam int OP_WRITE = 1;
  localparam int OP_READ  = 2;

  function automatic int cfg_send(int operation, int target, int address, logic [31:0] write_data,
                                  int port = 0, bit vlan = 0, bit bad_fcs = 0,
                                  bit carried_out = 1, int idle_after = 2);
    igb_frame frame;
    int tag;
    tag     = cfg_tag;
    cfg_tag = (cfg_tag + 1) % 256;
    frame      = new();
    frame.id   = next_id;
    frame.port = port;
    frame.kind = bad_fcs ? FRAME_FCS : FRAME_CONFIG;
    next_id++;
    igb_generator::fill_config(frame, random, operation, target, address, tag, write_data, vlan, bad_fcs);
    cfg_done[tag] = 0;
    if (operation == OP_READ && carried_out && port == 0 && !bad_fcs) begin
      request_t request;
      request.target  = target;
      request.address = address;
      request.tag     = tag;
      cfg_expect.push_back(request);
    end
    queue_frame(frame, idle_after);
    return tag;
  endfunction

  task automatic cfg_wait(int tag, output logic [31:0] data, output bit error_bit);
    int cycles;
    cycles = 0;
    while (!cfg_done[tag]) begin
      @(negedge bench_core_clk);
      cycles++;
      if (cycles > 6000) fail($sformatf("no configuration response for tag %0d", tag));
    end
    data      = cfg_data[tag];
    error_bit = cfg_error[tag];
  endtask

  task automatic cfg_read(int target, int address, output logic [31:0] data, input int port = 0,
                          input bit vlan = 0);
    int tag;
    bit error_bit;
    tag = cfg_send(OP_READ, target, address, 32'h0, port, vlan);
    cfg_wait(tag, data, error_bit);
    if (error_bit) fail($sformatf("read of target %0d address %0d answered with the error bit", target, address));
  endtask

  // A write is followed by a read of the same register, whose response
  // proves that the write has been carried out.
  task automatic cfg_write(int target, int address, logic [31:0] data);
    logic [31:0] unused;
    void'(cfg_send(OP_WRITE, target, address, data));
    cfg_read(target, address, unused);
  endtask

  task automatic expect_read(int target, int address, logic [31:0] expected, logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] data;
    cfg_read(target, address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("target %0d address %0d reads %h, expected %h", target, address, data, expected));
    end
  endtask

  task automatic set_credit_pool(int size);
    int old_limit;
    old_limit  = pool_limit;
    pool_limit = (size > old_limit) ? size : old_limit;
    cfg_write(TARGET_TOP, REG_CREDIT_POOL, size);
    pool_limit = size;
  endtask

  // Frames that reach a partition around a CLASS_MAP write may take either map.
  task automatic set_class_map(int port, logic [8:0] value);
    map_old[port] = map_new[port];
    map_new[port] = value;
    #200;
    cfg_write(port, REG_CLASS_MAP, {23'h0, value});
    #300;
    map_old[port] = value;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_begin();
    for (int p = 0; p < 4; p++) flush_port(p);
    core_rst_n = 1'b0;
    sb.core_reset();
    cfg_expect.delete();
    for (int p = 0; p < 4; p++) begin
      map_new[p] = CLASS_MAP_RST;
      map_old[p] = CLASS_MAP_RST;
    end
  endtask

  task automatic rx_reset_begin(int port);
    bit open;
    open = mac_open[port];
    flush_port(port);
    rx_rst_n[port] = 1'b0;
    sb.rx_reset(port, mac_frame_id[port], open);
  endtask

  // The resets fall once before the first clock edge, so that the reset
  // synchronizers see an asynchronous edge from any start state.
  initial begin
    #0.05;
    core_rst_n = 1'b0;
    for (int p = 0; p < 4; p++) rx_rst_n[p] = 1'b0;
  end

  task automatic start_up();
    core_rst_n = 1'b0;
    for (int p = 0; p < 4; p++) rx_rst_n[p] = 1'b0;
    #50;
    core_rst_n = 1'b1;
    #3;
    for (int p = 0; p < 4; p++) begin
      rx_rst_n[p] = 1'b1;
      #1.1;
    end
    #20;
  endtask

  // ==========================================================================
  // Drain and counters
  // ==========================================================================

  task automatic drain(int limit_cycles = 8000, int idle_needed = 300);
    int cycles;
    feed_stop();
    credit_mode = CREDIT_NORMAL;
    cycles = 0;
    while (idle_cycles < idle_needed || credit_owed > 0 || cfg_expect.size() > 0) begin
      @(negedge bench_core_clk);
      cycles++;
      if (cycles > limit_cycles) begin
        fail($sformatf("egress did not drain: %0d frames still due, %0d responses due",
                       sb.pending_required(), cfg_expect.size()));
      end
    end
  endtask

  logic [31:0] port_counter [4][8];
  logic [31:0] top_counter  [8];
  int          read_offered [4][8];
  longint      read_bytes   [4][8];
  int          last_offered;
  longint      last_bytes;
  int          last_configs;

  task automatic read_counters();
    int tags [4][8];
    int top_tags [8];
    bit error_bit;
    for (int p = 0; p < 4; p++) begin
      for (int a = REG_FRAMES; a <= REG_RX_DROPS; a++) begin
        read_offered[p][a] = sb.tally[0].offered;
        read_bytes[p][a]   = sb.tally[0].bytes_full;
        tags[p][a] = cfg_send(OP_READ, p, a, 32'h0);
        queue_idle(0, 10);
      end
    end
    for (int a = REG_ADMITTED; a <= REG_TOP_TRIMS; a++) begin
      top_tags[a] = cfg_send(OP_READ, TARGET_TOP, a, 32'h0);
      queue_idle(0, 10);
    end
    for (int p = 0; p < 4; p++) begin
      for (int a = REG_FRAMES; a <= REG_RX_DROPS; a++) cfg_wait(tags[p][a], port_counter[p][a], error_bit);
    end
    for (int a = REG_ADMITTED; a <= REG_TOP_TRIMS; a++) cfg_wait(top_tags[a], top_counter[a], error_bit);
    wait_mac_empty(0);
    last_offered = sb.tally[0].offered;
    last_bytes   = sb.tally[0].bytes_full;
    last_configs = sb.tally[0].configs;
  endtask

  function automatic void print_counters();
    for (int p = 0; p < 4; p++) begin
      $display("counters port %0d: frames %0d bytes %0d fcs %0d mac %0d runts %0d trims %0d rx_drops %0d",
               p, port_counter[p][REG_FRAMES], port_counter[p][REG_BYTES], port_counter[p][REG_FCS_ERRORS],
               port_counter[p][REG_MAC_ERRORS], port_counter[p][REG_RUNTS], port_counter[p][REG_TRIMS],
               port_counter[p][REG_RX_DROPS]);
    end
    $display("counters top: admitted %0d discarded %0d no_room %0d top_trims %0d",
             top_counter[REG_ADMITTED], top_counter[REG_DISCARDED], top_counter[REG_NO_ROOM],
             top_counter[REG_TOP_TRIMS]);
  endfunction

  // Counters are compared with the tallies of frames offered since the
  // last core reset, after the egress has drained.
  task automatic reconcile();
    igb_counter_model model;
    longint frames_sum;
    longint trims_sum;
    longint errors_sum;
    longint seen_sum;
    longint trimmed_sum;
    longint missing;
    longint extra;
    longint configs_all;
    longint lost_sum;
    longint fill_cut_sum;
    string problem;

    model = new();
    read_counters();
    print_counters();
    frames_sum   = 0;
    trims_sum    = 0;
    errors_sum   = 0;
    seen_sum     = 0;
    trimmed_sum  = 0;
    missing      = 0;
    extra        = 0;
    lost_sum     = 0;
    fill_cut_sum = 0;
    configs_all  = last_configs + sb.tally[1].configs + sb.tally[2].configs + sb.tally[3].configs;

    for (int p = 0; p < 4; p++) begin
      igb_port_tally t;
      longint offered_low;
      longint offered_high;
      longint bytes_low;
      longint bytes_high;
      longint drops;
      longint runts;
      longint fcs_errors;
      longint mac_errors;
      longint good_cuttable;
      longint fcs_cuttable;
      t             = sb.tally[p];
      drops         = port_counter[p][REG_RX_DROPS];
      runts         = port_counter[p][REG_RUNTS];
      fcs_errors    = port_counter[p][REG_FCS_ERRORS];
      mac_errors    = port_counter[p][REG_MAC_ERRORS];
      good_cuttable = sb.fill_cut_candidates(p, FRAME_GOOD);
      fcs_cuttable  = sb.fill_cut_candidates(p, FRAME_FCS);
      offered_low  = (p == 0) ? read_offered[p][REG_FRAMES] : t.offered;
      offered_high = ((p == 0) ? last_offered : t.offered) + t.offered_optional;
      bytes_low    = (p == 0) ? read_bytes[p][REG_BYTES] : t.bytes_full;
      bytes_high   = ((p == 0) ? last_bytes : t.bytes_full) + t.bytes_optional;

      // every frame is reserved, dropped at SOP or a runt
      model.set(offered_low, offered_high);
      problem = model.check($sformatf("port %0d FRAMES + RX_DROPS + RUNTS", p),
                            longint'(port_counter[p][REG_FRAMES]) + drops + runts);
      if (problem != "") fail(problem);

      // A frame that the rx FIFO cuts under load counts as a MAC error, and
      // may be a good frame or one with a bad FCS.
      model.set(t.fcs_errors - drops - fcs_cuttable, t.fcs_errors);
      problem = model.check($sformatf("port %0d FCS_ERRORS", p), fcs_errors);
      if (problem != "") fail(problem);

      model.set(t.mac_errors + t.cuts - drops, t.mac_errors + t.cuts + good_cuttable + fcs_cuttable);
      problem = model.check($sformatf("port %0d MAC_ERRORS", p), mac_errors);
      if (problem != "") fail(problem);

      model.set(t.runts - drops, t.runts + t.optional_runts);
      problem = model.check($sformatf("port %0d RUNTS", p), runts);
      if (problem != "") fail(problem);

      if (drops == 0 && t.cuts == 0 && t.offered_optional == 0 && mac_errors == t.mac_errors) model.set(bytes_low, bytes_high);
      else model.set(t.bytes_seen, bytes_high);
      problem = model.check($sformatf("port %0d BYTES", p), port_counter[p][REG_BYTES]);
      if (problem != "") fail(problem);

      missing     += t.good - t.forwarded - t.trimmed;
      extra       += t.runts + t.fcs_errors + t.mac_errors + t.cuts + t.offered_optional;
      frames_sum  += port_counter[p][REG_FRAMES];
      trims_sum   += port_counter[p][REG_TRIMS];
      errors_sum  += t.fcs_errors + t.mac_errors + t.cuts;
      lost_sum    += drops + fcs_errors + mac_errors - t.fcs_errors - t.mac_errors - t.cuts;
      seen_sum    += t.forwarded + t.trimmed;
      trimmed_sum += t.trimmed;
      if (mac_errors > t.mac_errors + t.cuts) fill_cut_sum += mac_errors - t.mac_errors - t.cuts;
    end

    // Descriptors: every reserved frame is admitted or finds no room. The
    // specification leaves open whether ADMITTED counts discard descriptors,
    // so both readings are accepted, but each must hold in full.
    begin
      longint admitted;
      longint discarded;
      longint no_room;
      string inclusive;
      string disjoint;
      admitted  = top_counter[REG_ADMITTED];
      discarded = top_counter[REG_DISCARDED];
      no_room   = top_counter[REG_NO_ROOM];
      model.set(frames_sum - configs_all, frames_sum + (last_offered - read_offered[0][REG_FRAMES]));
      inclusive = model.check("ADMITTED + NO_ROOM", admitted + no_room);
      disjoint  = model.check("ADMITTED + DISCARDED + NO_ROOM", admitted + discarded + no_room);
      model.set(seen_sum, seen_sum + configs_all);
      if (inclusive == "") inclusive = model.check("ADMITTED - DISCARDED", admitted - discarded);
      if (disjoint == "") disjoint = model.check("ADMITTED", admitted);
      if (inclusive != "" && disjoint != "") fail($sformatf("%s (or, with discards apart, %s)", inclusive, disjoint));
    end

    model.set(trimmed_sum, trimmed_sum + errors_sum + fill_cut_sum + configs_all + top_counter[REG_NO_ROOM]);
    problem = model.check("TRIMS + TOP_TRIMS", trims_sum + top_counter[REG_TOP_TRIMS]);
    if (problem != "") fail(problem);

    // Every good frame that did not appear was dropped at SOP, cut by a full
    // rx FIFO or found no room. An error frame dropped at SOP leaves its
    // error count for RX_DROPS, so it adds nothing to the sum of the three.
    model.set(missing, missing + extra + configs_all);
    problem = model.check("RX_DROPS + NO_ROOM + FIFO cuts", lost_sum + top_counter[REG_NO_ROOM]);
    if (problem != "") fail(problem);
  endtask

  // ==========================================================================
  // Run utilities
  // ==========================================================================

  function automatic void set_feed(int port, int min_length, int max_length, int gap,
                                   int pcp = -1, bit may_drop = 1, int short_pct = 0);
    feed_min[port]      = min_length;
    feed_max[port]      = max_length;
    feed_gap[port]      = gap;
    feed_pcp[port]      = pcp;
    feed_may_drop[port] = may_drop;
    feed_short[port]    = short_pct;
    feed_slack[port]    = 0.0;
  endfunction

  task automatic wait_required(int limit_ns);
    realtime start;
    start = $realtime;
    while (sb.pending_required() > 0) begin
      #10;
      if ($realtime - start > limit_ns) fail($sformatf("%0d frames still due after %0d ns", sb.pending_required(), limit_ns));
    end
  endtask

  // Under overload the link must stay busy, whatever is dropped.
  task automatic check_busy(string phase, int window_ns, real minimum);
    longint flits_start;
    longint cycles_start;
    real busy;
    flits_start  = flits_total;
    cycles_start = core_cycles;
    #(window_ns);
    busy = real'(flits_total - flits_start) / real'(core_cycles - cycles_start);
    note($sformatf("link busy %0.3f of cycles during %s", busy, phase));
    if (busy < minimum) fail($sformatf("link busy %0.3f of cycles during %s, expected at least %0.2f", busy, phase, minimum));
  endtask

  function automatic void note(string text);
    $display("%10.3f ns  %s", $realtime, text);
  endfunction

  task automatic wait_beat(int port, igb_frame frame, int beat);
    while (!(mac_frame_id[port] == frame.id && mac_beat[port] >= beat)) begin
      wait_rx_fall(port);
      #0.05;
    end
  endtask

  // Credits are held back and two long class 0 frames on port 3 use up the
  // pool, so that the frames sent next stay in their FIFOs.
  task automatic use_up_credits();
    igb_frame frame;
    int cycles;
    credit_mode = CREDIT_STARVE;
    for (int i = 0; i < 2; i++) begin
      frame = make_frame(3, 1518, 1'b1, 1, FRAME_GOOD);
      queue_frame(frame);
    end
    cycles = 0;
    while (outstanding < pool_limit) begin
      @(negedge bench_core_clk);
      cycles++;
      if (cycles > 3000) fail($sformatf("credit pool not used up: %0d of %0d outstanding", outstanding, pool_limit));
    end
  endtask

  // ==========================================================================
  // Run 1: sustained workload
  // ==========================================================================

  task automatic run_workload();
    realtime start;
    real gbps;
    for (int p = 0; p < 4; p++) begin
      set_feed(p, 1518, 1518, 0, -1);
      feed_on[p] = 1;
    end
    #1500;
    measure_bytes  = 0;
    measure_cycles = 0;
    start          = $realtime;
    measure_on     = 1;
    #3000;
    measure_on = 0;
    gbps = real'(measure_bytes) * 8.0 / ($realtime - start);
    $display("FIGURE egress_gbps %0.1f", gbps);
    $display("FIGURE cycles %0d", measure_cycles);
    note($sformatf("window %0d bytes, %0d trimmed headers so far", measure_bytes, sb.trims_seen));
    if (gbps < 540.0) fail($sformatf("egress %0.1f Gb/s, below 540", gbps));
    drain();
  endtask

  // ==========================================================================
  // Run 2: minimum-size overload
  // ==========================================================================

  task automatic run_overload_min();
    for (int p = 0; p < 4; p++) begin
      set_feed(p, 64, 64, 0, -2);
      feed_on[p] = 1;
    end
    #500;
    check_busy("minimum-size overload", 1500, 0.8);
    feed_stop();
    #300;

    // bursts that start on all four ports together
    for (int round = 0; round < 8; round++) begin
      for (int p = 0; p < 4; p++) begin
        for (int k = 0; k < 3; k++) begin
          igb_frame frame;
          frame = make_frame(p, 64, 1'b1, (round + k) % 8, FRAME_GOOD);
          frame.may_drop = 1;
          queue_frame(frame);
        end
      end
      #150;
    end
    header_slot_reuse();
    drain();
  endtask

  // Header-only frames back to back in queue 2 with credits held back fill
  // its descriptors. Credits then return while frames still arrive, so
  // freed header slots are written again soon after their reads.
  task automatic header_slot_reuse();
    igb_frame frame;
    feed_stop();
    #300;
    note("header-only frames in one queue, credits held back");
    credit_mode = CREDIT_STARVE;
    for (int i = 0; i < 64; i++) begin
      frame = make_frame(1, 64, 1'b1, 2, FRAME_GOOD);
      frame.may_drop = 1;
      queue_frame(frame);
    end
    #90;
    credit_mode = CREDIT_NORMAL;
    wait_mac_empty(1);
  endtask

  // ==========================================================================
  // Run 3: one port of 64-byte frames at the full bus rate
  // ==========================================================================

  task automatic run_single_port_64();
    set_feed(2, 64, 64, 0, -2);
    feed_on[2] = 1;
    #2000;
    drain();
    note($sformatf("%0d frames sent on port 2, %0d lost", feed_count[2], sb.drops_seen));
  endtask

  // ==========================================================================
  // Run 4: errors in one queue
  // ==========================================================================

  task automatic run_errors();
    int good_sizes [12] = '{64, 65, 95, 96, 97, 128, 129, 200, 333, 1518, 64, 1000};
    int runt_sizes [4]  = '{20, 31, 40, 63};
    logic [31:0] data;

    sb.allow_trim = 0;

    // a shorter mix on the other ports, one queue each, with gaps
    for (int p = 0; p < 4; p++) begin
      if (p != 1) begin
        for (int i = 0; i < 24; i++) begin
          igb_frame frame;
          frame = make_frame(p, good_sizes[(i + 3 * p) % 12], 1'b1, 2 * p + 1, FRAME_GOOD);
          queue_frame(frame, 8);
          case (i % 4)
            0: frame = make_frame(p, good_sizes[(i + 5) % 12], 1'b1, 2 * p + 1, FRAME_FCS);
            1: frame = make_frame(p, good_sizes[(i + 7) % 12], 1'b1, 2 * p + 1, FRAME_MAC_ERROR);
            2: begin
              frame = make_frame(p, 160 + 32 * (i % 5), 1'b1, 2 * p + 1, FRAME_CUT);
              frame.cut_after_beats = 3;
            end
            default: frame = make_frame(p, runt_sizes[i % 4], 1'b1, 2 * p + 1, FRAME_RUNT);
          endcase
          queue_frame(frame, (i % 4 == 2) ? 0 : 8);
        end
      end
    end

    for (int i = 0; i < 96; i++) begin
      igb_frame frame;
      frame = make_frame(1, good_sizes[i % 12], 1'b1, 2, FRAME_GOOD);
      queue_frame(frame);
      case (i % 4)
        0: frame = make_frame(1, good_sizes[(i + 5) % 12], 1'b1, 2, FRAME_FCS);
        1: frame = make_frame(1, good_sizes[(i + 7) % 12], 1'b1, 2, FRAME_MAC_ERROR);
        2: begin
          frame = make_frame(1, 128 + 32 * (i % 9), 1'b1, 2, FRAME_CUT);
          frame.cut_after_beats = 3 + (i % 2);
        end
        default: frame = make_frame(1, runt_sizes[(i / 4) % 4], 1'b1, 2, FRAME_RUNT);
      endcase
      queue_frame(frame);

      // a beat without SOP outside a frame is ignored
      if (i % 16 == 5) begin
        mac_beat_t stray;
        stray       = '0;
        stray.valid = 1'b1;
        stray.data  = {8{32'hDEADBEEF}};
        stray.eop   = 1'b1;
        stray.bytes = 6'd32;
        mac_stream[1].push_beat(stray);
      end

      if (i % 24 == 23) wait_mac_empty(1);
    end

    // A frame past 16,383 bytes is cut. It goes to the other class, and the
    // frames after it wait until its cells can have been freed, because its
    // cells count against that class's threshold until then.
    begin
      igb_frame frame;
      wait_mac_empty(1);
      frame = make_frame(1, 16400, 1'b1, 6, FRAME_CUT);
      queue_frame(frame);
      wait_mac_empty(1);
      #600;
      frame = make_frame(1, 300, 1'b1, 2, FRAME_GOOD);
      queue_frame(frame);
      frame = make_frame(1, 300, 1'b1, 6, FRAME_GOOD);
      queue_frame(frame);
    end

    // the same mix with the queue's descriptors full, then good frames again
    for (int p = 0; p < 4; p++) wait_mac_empty(p);
    wait_required(4000);
    sb.allow_trim = 1;
    credit_mode   = CREDIT_STARVE;
    for (int i = 0; i < 32; i++) begin
      igb_frame frame;
      frame = make_frame(1, 200, 1'b1, 2, (i % 2 == 0) ? FRAME_GOOD : ((i % 4 == 1) ? FRAME_FCS : FRAME_MAC_ERROR));
      frame.may_drop = 1;
      queue_frame(frame, 4);
    end
    wait_mac_empty(1);
    #300;
    credit_mode = CREDIT_NORMAL;
    wait_required(4000);
    #500;
    sb.allow_trim = 0;
    for (int i = 0; i < 8; i++) begin
      igb_frame frame;
      frame = make_frame(1, 96 + 64 * i, 1'b1, 2, FRAME_GOOD);
      queue_frame(frame);
    end

    // a configuration write with a bad FCS is not carried out
    void'(cfg_send(OP_WRITE, TARGET_TOP, REG_THRESHOLD_0, 32'd77, 0, 0, 1));
    expect_read(TARGET_TOP, REG_THRESHOLD_0, 32'd192, 32'h1FF);

    // so is a read with a MAC error
    void'(cfg_send(OP_READ, TARGET_TOP, REG_ID, 32'h0, 0, 0, 0, 0));
    begin
      igb_frame frame;
      frame           = mac_stream[0].last_frame();
      frame.kind      = FRAME_MAC_ERROR;
      frame.mac_error = 1;
      mac_stream[0].error_on_last_eop();
    end
    cfg_read(TARGET_TOP, REG_ID, data);

    drain(20000);
  endtask

  // ==========================================================================
  // Run 5: trimming
  // ==========================================================================

  task automatic run_trim();
    int trims_before;
    int trims_before_queue [8];
    logic [31:0] top_trims_before;
    logic [31:0] top_trims_after;
    for (int p = 0; p < 4; p++) begin
      set_feed(p, 1518, 1518, 0, -1);
      feed_on[p] = 1;
    end
    #700;

    // With both thresholds at 40 cells, a FIFO holds at most a few frames
    // above its threshold, far from its 256 cells, so no frame may be trimmed
    // at the top once the frames classified before the write have passed.
    note("thresholds lowered to 40 during traffic");
    cfg_write(TARGET_TOP, REG_THRESHOLD_1, 32'd40);
    cfg_write(TARGET_TOP, REG_THRESHOLD_0, 32'd40);
    expect_read(TARGET_TOP, REG_THRESHOLD_1, 32'd40, 32'h1FF);
    #400;
    cfg_read(TARGET_TOP, REG_TOP_TRIMS, top_trims_before);
    for (int q = 0; q < 8; q++) trims_before_queue[q] = sb.trims_by_queue[q];
    #800;
    cfg_read(TARGET_TOP, REG_TOP_TRIMS, top_trims_after);
    if (top_trims_after != top_trims_before) begin
      fail($sformatf("TOP_TRIMS rose from %0d to %0d with both thresholds at 40 cells", top_trims_before, top_trims_after));
    end
    for (int q = 0; q < 8; q++) begin
      if (sb.trims_by_queue[q] == trims_before_queue[q]) fail($sformatf("queue %0d trimmed nothing with its threshold at 40 cells", q));
    end
    note($sformatf("%0d trimmed headers at 1,518 bytes", sb.trims_seen));
    drain();
    cfg_write(TARGET_TOP, REG_THRESHOLD_0, 32'd192);
    cfg_write(TARGET_TOP, REG_THRESHOLD_1, 32'd224);

    trims_before = sb.trims_seen;
    for (int p = 0; p < 4; p++) begin
      set_feed(p, 96, 96, -1, -1);
      feed_on[p] = 1;
    end
    #2000;
    drain();
    if (sb.trims_seen == trims_before) fail("no frame trimmed with four ports of 96-byte frames");
    note($sformatf("%0d trimmed headers at 96 bytes, %0d frames lost", sb.trims_seen - trims_before, sb.drops_seen));
  endtask

  // ==========================================================================
  // Run 6: registers and configuration frames
  // ==========================================================================

  task automatic run_config();
    logic [31:0] data;
    bit error_bit;
    int tag;

    // identification and reset values
    expect_read(TARGET_TOP, REG_ID, ID_VALUE);
    expect_read(TARGET_TOP, REG_THRESHOLD_0, 32'd192);
    expect_read(TARGET_TOP, REG_THRESHOLD_1, 32'd224);
    expect_read(TARGET_TOP, REG_CREDIT_POOL, 32'd32);
    expect_read(TARGET_TOP, REG_NO_ROOM, 32'd0);
    expect_read(TARGET_TOP, REG_TOP_TRIMS, 32'd0);
    for (int a = REG_ADMITTED; a <= REG_DISCARDED; a++) begin
      cfg_read(TARGET_TOP, a, data);
      if (data > sb.tally[0].configs) fail($sformatf("top address %0d reads %0d after %0d frames", a, data, sb.tally[0].configs));
    end
    for (int p = 0; p < 4; p++) begin
      expect_read(p, REG_CLASS_MAP, {23'h0, CLASS_MAP_RST});
      for (int a = REG_FRAMES; a <= REG_RX_DROPS; a++) begin
        cfg_read(p, a, data);
        if (p == 0 && a == REG_FRAMES) begin
          if (data > sb.tally[0].configs) fail($sformatf("port 0 FRAMES reads %0d after %0d frames", data, sb.tally[0].configs));
        end else if (p == 0 && a == REG_BYTES) begin
          if (data > sb.tally[0].bytes_full) fail($sformatf("port 0 BYTES reads %0d", data));
        end else if (data != 0) begin
          fail($sformatf("target %0d address %0d reads %0d, expected 0", p, a, data));
        end
      end
    end

    // unused top addresses
    expect_read(TARGET_TOP, 8, 32'h0);
    expect_read(TARGET_TOP, 100, 32'h0);
    expect_read(TARGET_TOP, 255, 32'h0);

    // read and write registers
    cfg_write(TARGET_TOP, REG_THRESHOLD_0, 32'h1A5);
    expect_read(TARGET_TOP, REG_THRESHOLD_0, 32'h1A5, 32'h1FF);
    cfg_write(TARGET_TOP, REG_THRESHOLD_1, 32'hFFFFFE33);
    expect_read(TARGET_TOP, REG_THRESHOLD_1, 32'h033, 32'h1FF);
    set_credit_pool(18);
    expect_read(TARGET_TOP, REG_CREDIT_POOL, 32'd18, 32'hFF);
    set_credit_pool(32);
    for (int p = 0; p < 4; p++) cfg_write(p, REG_CLASS_MAP, 32'h155 ^ (p * 32'h21));
    for (int p = 0; p < 4; p++) expect_read(p, REG_CLASS_MAP, 32'h155 ^ (p * 32'h21), 32'h1FF);
    for (int p = 0; p < 4; p++) cfg_write(p, REG_CLASS_MAP, {23'h0, CLASS_MAP_RST});
    for (int p = 0; p < 4; p++) expect_read(p, REG_CLASS_MAP, {23'h0, CLASS_MAP_RST}, 32'h1FF);

    // counters ignore writes
    void'(cfg_send(OP_WRITE, TARGET_TOP, REG_NO_ROOM, 32'h55, 0));
    expect_read(TARGET_TOP, REG_NO_ROOM, 32'h0);
    void'(cfg_send(OP_WRITE, 3, REG_FRAMES, 32'h7, 0));
    expect_read(3, REG_FRAMES, 32'h0);
    void'(cfg_send(OP_WRITE, 2, REG_RX_DROPS, 32'h9, 0));
    expect_read(2, REG_RX_DROPS, 32'h0);

    // a tagged request, an unknown operation, an unknown target
    expect_read(TARGET_TOP, REG_ID, ID_VALUE);
    cfg_read(TARGET_TOP, REG_ID, data, 0, 1);
    if (data != ID_VALUE) fail($sformatf("tagged read of ID gives %h", data));
    void'(cfg_send(3, TARGET_TOP, REG_ID, 32'h0, 0, 0, 0, 0));
    for (int target = 5; target <= 6; target++) begin
      tag = cfg_send(OP_READ, target, 1, 32'h0);
      cfg_wait(tag, data, error_bit);
      if (!error_bit) fail($sformatf("read of target %0d answered without the error bit", target));
    end
    void'(cfg_send(OP_WRITE, 7, 1, 32'h1, 0));

    // requests on ports 1 to 3 are never carried out
    void'(cfg_send(OP_WRITE, TARGET_TOP, REG_THRESHOLD_0, 32'd5, 1));
    void'(cfg_send(OP_READ, TARGET_TOP, REG_ID, 32'h0, 2, 0, 0, 0));
    void'(cfg_send(OP_WRITE, TARGET_TOP, REG_CREDIT_POOL, 32'd1, 3, 1));
    void'(cfg_send(OP_READ, 0, REG_CLASS_MAP, 32'h0, 3, 1, 0, 0));
    #400;
    expect_read(TARGET_TOP, REG_THRESHOLD_0, 32'h1A5, 32'h1FF);
    expect_read(TARGET_TOP, REG_CREDIT_POOL, 32'd32, 32'hFF);
    cfg_write(TARGET_TOP, REG_THRESHOLD_0, 32'd192);
    cfg_write(TARGET_TOP, REG_THRESHOLD_1, 32'd224);

    // class map change during traffic
    set_feed(1, 64, 300, 4, -2, 0);
    set_feed(3, 64, 200, 6, -2, 0);
    feed_on[1] = 1;
    feed_on[3] = 1;
    #400;
    set_class_map(1, 9'h00F);
    #400;
    set_class_map(1, CLASS_MAP_RST);
    #200;
    drain();
  endtask

  // ==========================================================================
  // Run 7: credit starvation, slow return, smaller pool
  // ==========================================================================

  task automatic run_credit();
    set_feed(0, 1518, 1518, 0, -1);
    set_feed(1, 1518, 1518, 0, -1);
    set_feed(2, 256, 256, -1, -2);
    set_feed(3, 64, 512, 4, -2);
    for (int p = 0; p < 4; p++) feed_on[p] = 1;
    #500;

    note("credits held back");
    credit_mode = CREDIT_STARVE;
    #1000;
    if (outstanding != pool_limit) fail($sformatf("%0d flits outstanding at the end of starvation, pool %0d", outstanding, pool_limit));
    credit_mode = CREDIT_NORMAL;
    #300;

    note("slow credit return");
    credit_slow_every = 5;
    credit_mode = CREDIT_SLOW;
    #800;
    credit_mode = CREDIT_NORMAL;
    #200;

    note("CREDIT_POOL lowered to 8");
    set_credit_pool(8);
    #600;
    credit_mode = CREDIT_STARVE;
    #200;
    if (outstanding != 8) fail($sformatf("%0d flits outstanding with a pool of 8", outstanding));
    credit_mode = CREDIT_NORMAL;
    #200;
    set_credit_pool(32);
    #300;
    drain();
  endtask

  // ==========================================================================
  // Run 8: order within queues
  // ==========================================================================

  task automatic run_order();
    int pattern [8] = '{64, 1518, 64, 64, 600, 64, 1518, 64};
    igb_frame frame;

    latency_under_writes();

    // short then long, back to back in one class
    for (int i = 0; i < 6; i++) begin
      frame = make_frame(3, 64, 1'b1, 1, FRAME_GOOD);
      queue_frame(frame);
      frame = make_frame(3, 1518, 1'b1, 1, FRAME_GOOD);
      queue_frame(frame);
    end

    // header-only frames among long ones, both classes, two ports
    for (int i = 0; i < 24; i++) begin
      frame = make_frame(3, pattern[i % 8], 1'b1, (i % 3 == 0) ? 6 : 1, FRAME_GOOD);
      queue_frame(frame);
      frame = make_frame(1, pattern[(i + 3) % 8], 1'b1, (i % 2 == 0) ? 5 : 0, FRAME_GOOD);
      queue_frame(frame);
    end
    wait_mac_empty(3);
    wait_required(4000);

    // trimmed frames and then untrimmed ones in one queue
    cfg_write(TARGET_TOP, REG_THRESHOLD_0, 32'd4);
    credit_mode = CREDIT_STARVE;
    for (int i = 0; i < 4; i++) begin
      frame = make_frame(3, (i == 3) ? 64 : 1518, 1'b1, 1, FRAME_GOOD);
      queue_frame(frame);
    end
    wait_mac_empty(3);
    #200;
    credit_mode = CREDIT_NORMAL;
    wait_required(4000);
    #300;
    cfg_write(TARGET_TOP, REG_THRESHOLD_0, 32'd192);
    for (int i = 0; i < 3; i++) begin
      frame = make_frame(3, 1518, 1'b1, 1, FRAME_GOOD);
      queue_frame(frame);
    end
    drain();
    if (sb.trim_transitions() == 0) fail("no trimmed header was followed by an untrimmed one in its queue");
    trim_then_body_first();

    // a lone frame on an idle link with credits
    frame = make_frame(3, 200, 1'b1, 6, FRAME_GOOD);
    frame.body_gap_max = 1;
    queue_frame(frame);
    wait_required(2000);
    note($sformatf("first body flit %0d cycles after its header on an idle link", sb.first_body_gap[7]));
  endtask

  // Three ports write the cells of long frames with a bad FCS, which leave
  // no flit, while port 1 sends frames one at a time on an idle link. Each
  // first body flit must follow its header in the next cycle. FIFO 2 starts
  // at cell 0, a two-cell frame moves its head to pair 2, and frames of
  // eight cells then keep every first flit on pairs 2 and 3.
  task automatic latency_under_writes();
    igb_frame frame;
    frame = make_frame(1, 128, 1'b1, 1, FRAME_GOOD);
    queue_frame(frame, 30);
    for (int i = 0; i < 30; i++) begin
      for (int p = 0; p < 4; p++) begin
        if (p != 1) begin
          frame = make_frame(p, 1518, 1'b1, (i % 2) ? 6 : 1, FRAME_FCS);
          queue_frame(frame);
        end
      end
    end
    for (int i = 0; i < 40; i++) begin
      frame = make_frame(1, 320, 1'b1, 1, FRAME_GOOD);
      frame.body_gap_max = 1;
      queue_frame(frame, 24);
    end
    for (int p = 0; p < 4; p++) wait_mac_empty(p);
    wait_required(4000);
    note("first body flits on the next cycle during writes from three ports");
  endtask

  // A trimmed frame in queue 1 and then a frame whose body beats reach the
  // top ahead of the trimmed frame's header. The long frame before them
  // holds 46 cells against a threshold of 40 until credits return.
  task automatic trim_then_body_first();
    igb_frame held;
    igb_frame trimmed;
    igb_frame body_first;
    cfg_write(TARGET_TOP, REG_THRESHOLD_1, 32'd40);
    use_up_credits();
    held = make_frame(0, 1518, 1'b1, 6, FRAME_GOOD);
    queue_frame(held, 40);
    trimmed = make_frame(0, 1518, 1'b1, 6, FRAME_GOOD);
    queue_frame(trimmed);
    body_first = make_frame(0, 256, 1'b1, 6, FRAME_GOOD);
    queue_frame(body_first);
    wait_beat(0, trimmed, 12);
    credit_mode = CREDIT_NORMAL;
    wait_mac_empty(0);
    wait_required(4000);
    if (!trimmed.trimmed) fail($sformatf("%s left untrimmed above the threshold", trimmed.describe()));
    if (body_first.trimmed) fail($sformatf("%s trimmed below the threshold", body_first.describe()));
    note("trimmed frame, then a frame with its body first, in queue 1");
    cfg_write(TARGET_TOP, REG_THRESHOLD_1, 32'd224);
  endtask

  // ==========================================================================
  // Run 9: core reset alone
  // ==========================================================================

  // Queue one 64-byte frame on the port's next beat. A frame inside the
  // acceptance window may be counted as dropped or not at all.
  function automatic igb_frame early_frame(int port, bit must_appear);
    igb_frame frame;
    frame = make_frame(port, 64, 1'b1, 1, FRAME_GOOD);
    frame.count_optional = !must_appear;
    frame.forbidden      = !must_appear;
    queue_frame(frame);
    return frame;
  endfunction

  // An SOP is queued so that it is sampled on the first rising edge at
  // least the given number of rx cycles after the release.
  task automatic queue_after_release(int port, realtime release_time, int cycles, bit config_read);
    forever begin
      wait_rx(port, 1);
      if ($realtime + rx_period[port] >= release_time + cycles * rx_period[port]) break;
    end
    if (config_read) begin
      fork
        begin
          logic [31:0] data;
          cfg_read(TARGET_TOP, REG_ID, data);
          if (data != ID_VALUE) fail($sformatf("ID reads %h after reset", data));
        end
      join_none
    end else begin
      void'(early_frame(port, 1));
    end
  endtask

  task automatic run_reset_core();
    realtime release_time;
    longint flits_before;
    igb_frame frame;

    for (int p = 0; p < 4; p++) begin
      set_feed(p, 200, 400, 10, -1, 0);
      feed_on[p] = 1;
    end
    #600;
    note("fabric stalled");
    credit_mode = CREDIT_STARVE;
    #300;

    note("core reset in mid-traffic");
    for (int p = 0; p < 4; p++) feed_on[p] = 0;
    core_reset_begin();
    #5;
    for (int p = 0; p < 4; p++) begin
      frame = early_frame(p, 0);
      frame.uncounted = 1'b1;
    end
    #5;
    credit_in_reset = 1;
    #20;
    credit_in_reset = 0;
    #30;
    wait_rx(0, 1);
    #0.1;
    core_rst_n = 1'b1;
    release_time = $realtime;
    flits_before = flits_total;

    // SOPs on the first and third cycles after the release are dropped; on
    // the fifth and seventh the release is still crossing clocks, so the
    // frame is either dropped whole or carried whole. A port whose clock is
    // low at the release samples its first beat in the second cycle, so its
    // SOPs fall in cycles 2, 4, 6 and 8, and only the first must be dropped.
    // The first frame arrives while the MAC side's copy of the core reset is
    // still asserted, so it is never counted.
    for (int p = 0; p < 4; p++) begin
      bit late;
      late = !bench_rx_clk[p];
      for (int k = 0; k < 4; k++) begin
        frame = early_frame(p, 0);
        if (k == 0) frame.uncounted = 1'b1;
        if (k >= 2 || (late && k == 1)) begin
          frame.forbidden = 1'b0;
          frame.may_drop  = 1'b1;
        end
      end
    end
    fork
      queue_after_release(0, release_time, 8, 0);
      queue_after_release(1, release_time, 8, 0);
      queue_after_release(2, release_time, 8, 0);
      queue_after_release(3, release_time, 8, 0);
    join
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 6; k++) begin
        frame = make_frame(p, 256, 1'b1, (k % 2) ? 6 : 1, FRAME_GOOD);
        queue_frame(frame, 4);
      end
    end
    #1000;
    if (flits_total - flits_before != CREDIT_POOL_RST) begin
      fail($sformatf("%0d flits sent with no credit returned since reset, expected %0d",
                     flits_total - flits_before, CREDIT_POOL_RST));
    end
    credit_mode = CREDIT_NORMAL;
    for (int p = 0; p < 4; p++) feed_on[p] = 1;
    #800;
    drain();
  endtask

  // ==========================================================================
  // Run 10: each rx reset alone
  // ==========================================================================

  task automatic run_reset_rx();
    realtime release_time;
    int drops_expected [4] = '{0, 0, 0, 0};
    int missed;
    logic [31:0] data;

    missed = 0;
    for (int p = 0; p < 4; p++) begin
      set_feed(p, 320, 448, 12, -1, 0);
      feed_on[p] = 1;
    end
    #500;

    for (int n = 0; n < 4; n++) begin
      // body beats 2 to 6 have crossed by the time beat 7 is driven
      forever begin
        wait_rx_fall(n);
        #0.05;
        if (mac_open[n] && mac_beat[n] >= 7) break;
      end
      note($sformatf("rx_rst_n_%0d asserted in frame %0d after %0d beats", n, mac_frame_id[n], mac_beat[n] + 1));
      feed_on[n] = 0;
      rx_reset_begin(n);

      // a frame sent while the port is in reset is dropped
      #5;
      void'(early_frame(n, 0));
      drops_expected[n]++;
      #45;
      wait_rx(n, 1);
      #0.1;
      rx_rst_n[n] = 1'b1;
      release_time = $realtime;

      // an access in the first cycle after the release is dropped
      if (n == 0) begin
        igb_frame frame;
        void'(cfg_send(OP_READ, TARGET_TOP, REG_ID, 32'h0, 0, 0, 0, 0, 0));
        frame = mac_stream[0].last_frame();
        frame.count_optional = 1;
      end else begin
        void'(early_frame(n, 0));
      end
      void'(early_frame(n, 0));
      drops_expected[n] += 2;
      queue_after_release(n, release_time, 4, n == 0);
      #100;
      feed_on[n] = 1;
      #300;
    end
    drain();
    for (int p = 0; p < 4; p++) begin
      cfg_read(p, REG_RX_DROPS, data);
      note($sformatf("port %0d RX_DROPS %0d, at least %0d expected", p, data, drops_expected[p]));
      if (data < drops_expected[p]) missed++;
    end
    if (missed > 0) fail($sformatf("%0d ports did not count the frames dropped during and just after their reset in RX_DROPS", missed));
    cut_trimmed_frame();
    drain();
  endtask

  // A trimmed class 1 frame on port 0 is cut by rx_rst_n_0 after its
  // reservation. A good class 0 frame and a class 1 frame with a body
  // follow the release, and neither may take the cut frame's place.
  task automatic cut_trimmed_frame();
    igb_frame held;
    igb_frame cut;
    igb_frame good;
    igb_frame body_first;
    cfg_write(TARGET_TOP, REG_THRESHOLD_1, 32'd40);
    use_up_credits();
    held = make_frame(0, 1518, 1'b1, 6, FRAME_GOOD);
    queue_frame(held, 40);
    cut = make_frame(0, 1518, 1'b1, 6, FRAME_GOOD);
    queue_frame(cut);
    wait_beat(0, cut, 12);
    note($sformatf("rx_rst_n_0 asserted in trimmed frame %0d", cut.id));
    rx_reset_begin(0);
    credit_mode = CREDIT_NORMAL;
    #45;
    wait_rx(0, 1);
    #0.1;
    rx_rst_n[0] = 1'b1;
    wait_rx(0, 6);
    good = make_frame(0, 200, 1'b1, 1, FRAME_GOOD);
    queue_frame(good);
    body_first = make_frame(0, 256, 1'b1, 6, FRAME_GOOD);
    queue_frame(body_first);
    wait_mac_empty(0);
    wait_required(4000);
    if (body_first.trimmed) fail($sformatf("%s trimmed below the threshold", body_first.describe()));
    cfg_write(TARGET_TOP, REG_THRESHOLD_1, 32'd224);
  endtask

  // ==========================================================================
  // Run 11: resets at their minimum length
  // ==========================================================================

  task automatic run_reset_min();
    string names [6] = '{"core_rst_n", "rx_rst_n_0", "rx_rst_n_1", "rx_rst_n_2", "rx_rst_n_3", "all resets"};
    igb_frame frame;
    int kind;
    int reference;
    real offset;

    // Six offsets 0.7 ns apart, finer than either clock, walk each reset
    // across the cycles of the pointer transfer behind an EOP.
    for (int event_index = 0; event_index < 36; event_index++) begin
      kind      = event_index % 6;
      reference = (kind >= 1 && kind <= 4) ? kind - 1 : event_index % 4;
      offset    = real'(event_index / 6) * 0.7;

      // two frames on the reference port, the reset lands after the first EOP
      for (int k = 0; k < 2; k++) begin
        frame = make_frame(reference, 160, 1'b1, (k == 0) ? 1 : 6, FRAME_GOOD);
        frame.may_drop = 1;
        queue_frame(frame);
      end
      for (int p = 0; p < 4; p++) begin
        if (p != reference) begin
          frame = make_frame(p, 96, 1'b1, 1, FRAME_GOOD);
          frame.may_drop = 1;
          queue_frame(frame);
        end
      end
      forever begin
        wait_rx_fall(reference);
        #0.01;
        if (mac_beat[reference] == 4 && !mac_open[reference]) break;
      end
      #(offset + 0.04);

      case (kind)
        0: core_reset_begin();
        5: begin
          core_reset_begin();
          for (int p = 0; p < 4; p++) rx_rst_n[p] = 1'b0;
        end
        default: rx_reset_begin(kind - 1);
      endcase
      if (kind == 5) begin
        for (int p = 0; p < 4; p++) sb.rx_reset(p, 0, 0);
      end
      #41.0;
      core_rst_n = 1'b1;
      for (int p = 0; p < 4; p++) rx_rst_n[p] = 1'b1;

      // traffic after the acceptance window
      #14;
      for (int p = 0; p < 4; p++) begin
        frame = make_frame(p, 64, 1'b1, 6, FRAME_GOOD);
        queue_frame(frame);
        frame = make_frame(p, 200, 1'b1, 1, FRAME_GOOD);
        queue_frame(frame);
      end
      wait_required(2000);
      note($sformatf("%s for 41 ns, %0.2f ns after an EOP on port %0d", names[kind], offset, reference));
    end
    drain();
  endtask

  // ==========================================================================
  // Run 12: bank and header-store collisions
  // ==========================================================================

  task automatic run_collide();
    for (int p = 0; p < 4; p++) begin
      set_feed(p, 65, 1518, 0, -2, 1, 40);
      feed_on[p] = 1;
    end
    #300;
    check_busy("mixed overload", 700, 0.8);
    credit_mode = CREDIT_STARVE;
    #150;
    credit_mode = CREDIT_NORMAL;
    #1000;
    credit_slow_every = 2;
    credit_mode = CREDIT_SLOW;
    #300;
    credit_mode = CREDIT_NORMAL;
    #500;
    drain();
    write_yield_twice();
    drain();
  endtask

  // Queue 1 holds a long frame while credits are held back. When they
  // return, its two-cell reads sweep the bank pairs on consecutive cycles
  // while port 0 writes the cells of class 0 frames, so writes yield.
  task automatic write_yield_twice();
    igb_frame frame;
    igb_frame first;
    use_up_credits();
    frame = make_frame(0, 1518, 1'b1, 6, FRAME_GOOD);
    queue_frame(frame, 30);
    for (int i = 0; i < 3; i++) begin
      frame = make_frame(0, 1518, 1'b1, 1, FRAME_GOOD);
      queue_frame(frame);
      if (i == 0) first = frame;
    end
    wait_beat(0, first, 4);
    credit_mode = CREDIT_NORMAL;
    wait_mac_empty(0);
    wait_required(4000);
    note("reads of queue 1 against writes of queue 0");
  endtask

  // ==========================================================================
  // Scan clock at every root
  // ==========================================================================

  // With scan_mode high and scan_en low every clock root must carry
  // scan_clk, and the design runs its function on it. The functional clocks
  // are held high, so a root that still passes one stops.
  task automatic run_scan_clock();
    igb_frame frame;
    logic [31:0] data;

    note("all resets, functional clocks held, scan_mode high");
    core_reset_begin();
    for (int p = 0; p < 4; p++) begin
      rx_rst_n[p] = 1'b0;
      sb.rx_reset(p, 0, 0);
    end
    #10;
    clocks_held = 1;
    #2;
    scan_mode = 1'b1;
    scan_on   = 1;
    repeat (50) @(posedge scan_clk);
    core_rst_n = 1'b1;
    repeat (2) @(posedge scan_clk);
    for (int p = 0; p < 4; p++) rx_rst_n[p] = 1'b1;
    repeat (12) @(posedge scan_clk);

    // both classes on every port, then a register read
    for (int p = 0; p < 4; p++) begin
      frame = make_frame(p, 64, 1'b1, 6, FRAME_GOOD);
      queue_frame(frame);
      frame = make_frame(p, 300, 1'b1, 1, FRAME_GOOD);
      queue_frame(frame);
      frame = make_frame(p, 97, 1'b1, 5, FRAME_GOOD);
      queue_frame(frame, 4);
    end
    for (int p = 0; p < 4; p++) wait_mac_empty(p);
    wait_required(4000);
    cfg_read(TARGET_TOP, REG_ID, data);
    if (data != ID_VALUE) fail($sformatf("ID reads %h on scan_clk", data));
    drain(3000, 40);
    note($sformatf("frames on scan_clk at every root, %0d headers in all", sb.headers_seen));

    // back to the functional clocks, in reset
    core_reset_begin();
    for (int p = 0; p < 4; p++) begin
      rx_rst_n[p] = 1'b0;
      sb.rx_reset(p, 0, 0);
    end
    repeat (2) @(posedge scan_clk);
    scan_on = 0;
    #10;
    scan_mode   = 1'b0;
    clocks_held = 0;
    #60;
    core_rst_n = 1'b1;
    #3;
    for (int p = 0; p < 4; p++) rx_rst_n[p] = 1'b1;
    #20;
    for (int p = 0; p < 4; p++) begin
      frame = make_frame(p, 200, 1'b1, 6, FRAME_GOOD);
      queue_frame(frame);
      frame = make_frame(p, 64, 1'b1, 1, FRAME_GOOD);
      queue_frame(frame);
    end
    for (int p = 0; p < 4; p++) wait_mac_empty(p);
    wait_required(2000);
    drain();
    note("functional clocks restarted");
  endtask

  // ==========================================================================
  // Core clock starting after the reset release
  // ==========================================================================

  // core_rst_n is released while core_clk is stopped, so the core sides stay
  // in reset until their synchronizers see the clock. Every MAC side must
  // drop the frames that arrive meanwhile and those in the first cycles after
  // the first core_clk edge, and RX_DROPS must hold exactly their number from
  // the first read on.
  task automatic late_core_clock();
    igb_frame frame;
    int held_frames;
    int expected_drops;
    realtime start_time;
    logic [31:0] data;

    held_frames = 3;
    void'($value$plusargs("late_frames=%d", held_frames));
    expected_drops = held_frames + 2;

    note("all resets, then core_rst_n released with core_clk stopped");
    core_reset_begin();
    for (int p = 0; p < 4; p++) begin
      rx_rst_n[p] = 1'b0;
      sb.rx_reset(p, 0, 0);
    end
    #50;
    core_held = 1;
    #5;
    core_rst_n = 1'b1;
    #3;
    for (int p = 0; p < 4; p++) rx_rst_n[p] = 1'b1;
    #20;

    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < held_frames; k++) begin
        frame = make_frame(p, (k % 3 == 1) ? 64 : 200, 1'b1, (k % 3 == 1) ? 1 : 6, FRAME_GOOD);
        frame.forbidden = 1'b1;
        queue_frame(frame, 4);
      end
    end
    for (int p = 0; p < 4; p++) wait_mac_empty(p);
    #20;
    core_held = 0;
    @(posedge core_clk);
    start_time = $realtime;

    // SOPs on the first and third cycles after the first edge (the second and
    // fourth on a port whose clock is low then) are dropped, and one from the
    // eighth cycle on is carried, as after a release with the clock running.
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 2; k++) begin
        frame = make_frame(p, 64, 1'b1, 1, FRAME_GOOD);
        frame.forbidden = 1'b1;
        queue_frame(frame);
      end
    end
    fork
      queue_after_release(0, start_time, 8, 0);
      queue_after_release(1, start_time, 8, 0);
      queue_after_release(2, start_time, 8, 0);
      queue_after_release(3, start_time, 8, 0);
    join
    #100;
    for (int p = 0; p < 4; p++) begin
      cfg_read(p, REG_RX_DROPS, data);
      if (data != expected_drops) begin
        fail($sformatf("port %0d RX_DROPS reads %0d after the core clock started, expected %0d", p, data, expected_drops));
      end
    end

    for (int p = 0; p < 4; p++) begin
      frame = make_frame(p, 200, 1'b1, 1, FRAME_GOOD);
      queue_frame(frame);
      frame = make_frame(p, 64, 1'b1, 6, FRAME_GOOD);
      queue_frame(frame);
    end
    for (int p = 0; p < 4; p++) wait_mac_empty(p);
    wait_required(2000);
    drain();
    reconcile();
    for (int p = 0; p < 4; p++) begin
      if (port_counter[p][REG_RX_DROPS] != expected_drops) begin
        fail($sformatf("port %0d RX_DROPS reads %0d at the end, expected %0d", p, port_counter[p][REG_RX_DROPS], expected_drops));
      end
    end
    note($sformatf("core clock started after the reset release, %0d frames a port counted in RX_DROPS", expected_drops));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    string problem;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random = new(seed);
    clock_options();
    $display("run %s seed %0d clock set %s core period %0.3f ns", test_name, seed, clock_set, period_ns);
    for (int n = 0; n < 4; n++) begin
      $display("rx_clk_%0d period %0.3f ns, first edge %0.3f ns", n, rx_period[n], rx_phase[n]);
    end
    problem = clock_problem();
    if (problem != "") fail(problem);

    start_up();
    case (test_name)
      "workload":        run_workload();
      "overload_min":    run_overload_min();
      "single_port_64":  run_single_port_64();
      "errors":          run_errors();
      "trim":            run_trim();
      "config":          run_config();
      "credit":          run_credit();
      "order":           run_order();
      "reset_core":      run_reset_core();
      "reset_rx":        run_reset_rx();
      "reset_min":       run_reset_min();
      "collide":         run_collide();
      "late_core_clock": late_core_clock();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase

    if (test_name != "reset_rx" && test_name != "reset_min" && test_name != "late_core_clock") begin
      reconcile();
      if (test_name == "single_port_64" && (port_counter[2][REG_RX_DROPS] != 0 || top_counter[REG_NO_ROOM] != 0 || sb.drops_seen != 0)) begin
        fail($sformatf("%0d frames lost with one port: port 2 RX_DROPS %0d, NO_ROOM %0d", sb.drops_seen,
                       port_counter[2][REG_RX_DROPS], top_counter[REG_NO_ROOM]));
      end
    end

    problem = sb.final_check();
    if (problem != "") fail(problem);
    if (test_name == "reset_core") begin
      run_scan_clock();
      late_core_clock();
      problem = sb.final_check();
      if (problem != "") fail(problem);
    end
    $display("frames: %0d headers (%0d trimmed), %0d body flits, %0d lost to drops, %0d flits, %0d core cycles",
             sb.headers_seen, sb.trims_seen, sb.bodies_seen, sb.drops_seen, flits_total, core_cycles);
    $display("BENCH PASS");
    $finish;
  end

endmodule

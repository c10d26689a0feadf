// ============================================================================
// igb_top.sv
// Ingress buffer top: partitions, payload, admission, egress
// ============================================================================

module igb_top #(
  parameter int PAYLOAD_BANKS = 16
) (
  input  logic         core_clk,
  input  logic         rx_clk_0,
  input  logic         rx_clk_1,
  input  logic         rx_clk_2,
  input  logic         rx_clk_3,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         rx_rst_n_0,
  input  logic         rx_rst_n_1,
  input  logic         rx_rst_n_2,
  input  logic         rx_rst_n_3,

  // MAC receive
  input  logic         mac0_valid,
  input  logic [255:0] mac0_data,
  input  logic         mac0_sop,
  input  logic         mac0_eop,
  input  logic [5:0]   mac0_bytes,
  input  logic         mac0_error,
  input  logic         mac1_valid,
  input  logic [255:0] mac1_data,
  input  logic         mac1_sop,
  input  logic         mac1_eop,
  input  logic [5:0]   mac1_bytes,
  input  logic         mac1_error,
  input  logic         mac2_valid,
  input  logic [255:0] mac2_data,
  input  logic         mac2_sop,
  input  logic         mac2_eop,
  input  logic [5:0]   mac2_bytes,
  input  logic         mac2_error,
  input  logic         mac3_valid,
  input  logic [255:0] mac3_data,
  input  logic         mac3_sop,
  input  logic         mac3_eop,
  input  logic [5:0]   mac3_bytes,
  input  logic         mac3_error,

  // fabric egress and credit return
  output logic         fab_tx_valid,
  output logic [1:0]   fab_tx_kind,
  output logic [2:0]   fab_tx_queue,
  output logic [511:0] fab_tx_data,
  output logic [63:0]  fab_tx_info,
  input  logic         fab_credit_valid,

  // scan
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [87:0]  scan_in,
  output logic [87:0]  scan_out
);

  localparam int PAIRS = PAYLOAD_BANKS / 2;

  // ==========================================================================
  // Clocks and reset
  // ==========================================================================

  logic       clk;
  logic [3:0] rx_clk;
  logic       core_rst_sync_n;
  logic       rst;

  igb_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk)
  );

  igb_clock_mux u_rx_clock_mux_0 (
    .func_clk  (rx_clk_0),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (rx_clk[0])
  );

  igb_clock_mux u_rx_clock_mux_1 (
    .func_clk  (rx_clk_1),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (rx_clk[1])
  );

  igb_clock_mux u_rx_clock_mux_2 (
    .func_clk  (rx_clk_2),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (rx_clk[2])
  );

  igb_clock_mux u_rx_clock_mux_3 (
    .func_clk  (rx_clk_3),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (rx_clk[3])
  );

  igb_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  assign rst = !core_rst_sync_n;

  // ==========================================================================
  // Port partitions
  // ==========================================================================

  // The partitions' lnk_bytes are left open, since the egress takes the
  // byte count of a frame's last cell from the frame length.

  logic [3:0]             lnk_valid;
  logic [3:0]             lnk_kind;
  logic [3:0][255:0]      lnk_data;
  logic [3:0]             lnk_last;
  logic [3:0][63:0]       lnk_status;
  logic [3:0]             lnk_rsv_valid;
  logic [3:0]             lnk_rsv_class;
  logic [3:0]             lnk_rsv_config;
  logic [3:0]             lnk_ready;
  logic [3:0][1:0]        lnk_above;

  logic [3:0]             cfg_valid;
  logic                   cfg_write;
  logic [3:0]             cfg_addr;
  logic [31:0]            cfg_wdata;
  logic [3:0]             cfg_rvalid;
  logic [3:0][31:0]       cfg_rdata;

  igb_port u_port0 (
    .core_clk       (clk),
    .rx_clk         (rx_clk[0]),
    .core_rst_n     (core_rst_n),
    .rx_rst_n       (rx_rst_n_0),
    .mac_valid      (mac0_valid),
    .mac_data       (mac0_data),
    .mac_sop        (mac0_sop),
    .mac_eop        (mac0_eop),
    .mac_bytes      (mac0_bytes),
    .mac_error      (mac0_error),
    .lnk_valid      (lnk_valid[0]),
    .lnk_kind       (lnk_kind[0]),
    .lnk_data       (lnk_data[0]),
    .lnk_last       (lnk_last[0]),
    .lnk_bytes      (),
    .lnk_status     (lnk_status[0]),
    .lnk_rsv_valid  (lnk_rsv_valid[0]),
    .lnk_rsv_class  (lnk_rsv_class[0]),
    .lnk_rsv_config (lnk_rsv_config[0]),
    .lnk_ready      (lnk_ready[0]),
    .lnk_above      (lnk_above[0]),
    .cfg_valid      (cfg_valid[0]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid[0]),
    .cfg_rdata      (cfg_rdata[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:0]),
    .scan_out       (scan_out[15:0])
  );

  igb_port u_port1 (
    .core_clk       (clk),
    .rx_clk         (rx_clk[1]),
    .core_rst_n     (core_rst_n),
    .rx_rst_n       (rx_rst_n_1),
    .mac_valid      (mac1_valid),
    .mac_data       (mac1_data),
    .mac_sop        (mac1_sop),
    .mac_eop        (mac1_eop),
    .mac_bytes      (mac1_bytes),
    .mac_error      (mac1_error),
    .lnk_valid      (lnk_valid[1]),
    .lnk_kind       (lnk_kind[1]),
    .lnk_data       (lnk_data[1]),
    .lnk_last       (lnk_last[1]),
    .lnk_bytes      (),
    .lnk_status     (lnk_status[1]),
    .lnk_rsv_valid  (lnk_rsv_valid[1]),
    .lnk_rsv_class  (lnk_rsv_class[1]),
    .lnk_rsv_config (lnk_rsv_config[1]),
    .lnk_ready      (lnk_ready[1]),
    .lnk_above      (lnk_above[1]),
    .cfg_valid      (cfg_valid[1]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid[1]),
    .cfg_rdata      (cfg_rdata[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:16]),
    .scan_out       (scan_out[31:16])
  );

  igb_port u_port2 (
    .core_clk       (clk),
    .rx_clk         (rx_clk[2]),
    .core_rst_n     (core_rst_n),
    .rx_rst_n       (rx_rst_n_2),
    .mac_valid      (mac2_valid),
    .mac_data       (mac2_data),
    .mac_sop        (mac2_sop),
    .mac_eop        (mac2_eop),
    .mac_bytes      (mac2_bytes),
    .mac_error      (mac2_error),
    .lnk_valid      (lnk_valid[2]),
    .lnk_kind       (lnk_kind[2]),
    .lnk_data       (lnk_data[2]),
    .lnk_last       (lnk_last[2]),
    .lnk_bytes      (),
    .lnk_status     (lnk_status[2]),
    .lnk_rsv_valid  (lnk_rsv_valid[2]),
    .lnk_rsv_class  (lnk_rsv_class[2]),
    .lnk_rsv_config (lnk_rsv_config[2]),
    .lnk_ready      (lnk_ready[2]),
    .lnk_above      (lnk_above[2]),
    .cfg_valid      (cfg_valid[2]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid[2]),
    .cfg_rdata      (cfg_rdata[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[47:32]),
    .scan_out       (scan_out[47:32])
  );

  igb_port u_port3 (
    .core_clk       (clk),
    .rx_clk         (rx_clk[3]),
    .core_rst_n     (core_rst_n),
    .rx_rst_n       (rx_rst_n_3),
    .mac_valid      (mac3_valid),
    .mac_data       (mac3_data),
    .mac_sop        (mac3_sop),
    .mac_eop        (mac3_eop),
    .mac_bytes      (mac3_bytes),
    .mac_error      (mac3_error),
    .lnk_valid      (lnk_valid[3]),
    .lnk_kind       (lnk_kind[3]),
    .lnk_data       (lnk_data[3]),
    .lnk_last       (lnk_last[3]),
    .lnk_bytes      (),
    .lnk_status     (lnk_status[3]),
    .lnk_rsv_valid  (lnk_rsv_valid[3]),
    .lnk_rsv_class  (lnk_rsv_class[3]),
    .lnk_rsv_config (lnk_rsv_config[3]),
    .lnk_ready      (lnk_ready[3]),
    .lnk_above      (lnk_above[3]),
    .cfg_valid      (cfg_valid[3]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid[3]),
    .cfg_rdata      (cfg_rdata[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[63:48]),
    .scan_out       (scan_out[63:48])
  );

  // Chains of the top's own registers are stitched after placement.
  assign scan_out[87:64] = '0;

  // ==========================================================================
  // Ingress
  // ==========================================================================

  logic [3:0]             rsv_request;
  logic [3:0]             rsv_class;
  logic [3:0]             rsv_room;
  logic [3:0][3:0]        rsv_slot;
  logic [7:0][9:0]        fifo_tail;
  logic [7:0]             fifo_full;
  logic [7:0][9:0]        fifo_head;
  logic [3:0]             write_valid;
  logic [3:0]             write_class;
  logic [3:0][255:0]      write_data;
  logic [3:0]             write_placed;
  logic [3:0]             request_valid;
  logic [3:0][511:0]      request_header;
  logic [3:0][63:0]       request_status;
  logic [3:0]             request_class;
  logic [3:0]             request_config;
  logic [3:0][3:0]        request_slot;
  logic [3:0]             request_top_trim;
  logic [3:0][9:0]        request_end;
  logic [3:0]             request_hold;
  logic [3:0]             request_take;
  logic [3:0]             count_no_room;
  logic [3:0]             count_top_trim;

  for (genvar p = 0; p < 4; p++) begin : g_ingress
    igb_ingress #(
      .PAIRS (PAIRS)
    ) u_ingress (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .lnk_valid        (lnk_valid[p]),
      .lnk_kind         (lnk_kind[p]),
      .lnk_data         (lnk_data[p]),
      .lnk_last         (lnk_last[p]),
      .lnk_status       (lnk_status[p]),
      .lnk_rsv_valid    (lnk_rsv_valid[p]),
      .lnk_rsv_class    (lnk_rsv_class[p]),
      .lnk_rsv_config   (lnk_rsv_config[p]),
      .lnk_ready        (lnk_ready[p]),
      .rsv_request      (rsv_request[p]),
      .rsv_class        (rsv_class[p]),
      .rsv_room         (rsv_room[p]),
      .rsv_slot         (rsv_slot[p]),
      .fifo_full        (fifo_full[2 * p +: 2]),
      .fifo_tail        (fifo_tail[2 * p +: 2]),
      .write_valid      (write_valid[p]),
      .write_class      (write_class[p]),
      .write_data       (write_data[p]),
      .write_placed     (write_placed[p]),
      .request_valid    (request_valid[p]),
      .request_header   (request_header[p]),
      .request_status   (request_status[p]),
      .request_class    (request_class[p]),
      .request_config   (request_config[p]),
      .request_slot     (request_slot[p]),
      .request_top_trim (request_top_trim[p]),
      .request_end      (request_end[p]),
      .request_hold     (request_hold[p]),
      .request_take     (request_take[p]),
      .count_no_room    (count_no_room[p]),
      .count_top_trim   (count_top_trim[p])
    );
  end

  // ==========================================================================
  // Admission and descriptors
  // ==========================================================================

  logic                   complete_valid;
  logic [2:0]             complete_queue;
  logic [3:0]             complete_slot;
  logic [57:0]            complete_data;
  logic                   header_busy_valid;
  logic                   header_busy_pair;
  logic                   header_write_valid;
  logic                   header_write_pair;
  logic [5:0]             header_write_row;
  logic                   header_data_valid;
  logic [511:0]           header_write_data;
  logic                   config_ready;
  logic                   config_valid;
  logic [63:0]            config_fields;
  logic                   count_admitted;
  logic                   count_discarded;
  logic [7:0]             head_valid;
  logic [7:0][57:0]       head_data;
  logic [7:0]             head_done;
  logic [7:0]             queue_high;

  igb_admission u_admission (
    .clk                (clk),
    .rst                (rst),
    .request_valid      (request_valid),
    .request_header     (request_header),
    .request_status     (request_status),
    .request_class      (request_class),
    .request_config     (request_config),
    .request_slot       (request_slot),
    .request_top_trim   (request_top_trim),
    .request_end        (request_end),
    .request_hold       (request_hold),
    .request_take       (request_take),
    .complete_valid     (complete_valid),
    .complete_queue     (complete_queue),
    .complete_slot      (complete_slot),
    .complete_data      (complete_data),
    .busy_valid         (header_busy_valid),
    .busy_pair          (header_busy_pair),
    .write_valid        (header_write_valid),
    .write_pair         (header_write_pair),
    .write_row          (header_write_row),
    .write_header_valid (header_data_valid),
    .write_header       (header_write_data),
    .config_ready       (config_ready),
    .config_valid       (config_valid),
    .config_fields      (config_fields),
    .count_admitted     (count_admitted),
    .count_discarded    (count_discarded)
  );

  igb_desc_queue u_desc_queue (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .rsv_request    (rsv_request),
    .rsv_class      (rsv_class),
    .rsv_room       (rsv_room),
    .rsv_slot       (rsv_slot),
    .complete_valid (complete_valid),
    .complete_queue (complete_queue),
    .complete_slot  (complete_slot),
    .complete_data  (complete_data),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_done      (head_done),
    .queue_high     (queue_high)
  );

  // ==========================================================================
  // Body FIFOs and writes
  // ==========================================================================

  logic [8:0]             threshold_0;
  logic [8:0]             threshold_1;
  logic [PAIRS-1:0]       read_pairs;
  logic [PAIRS-1:0]       place_valid;
  logic [PAIRS-1:0][7:0]  place_row;
  logic [PAIRS-1:0][3:0]  place_select;
  logic [PAIRS-1:0]       bank_busy;

  igb_fifo_ctrl #(
    .PAIRS (PAIRS)
  ) u_fifo_ctrl (
    .clk          (clk),
    .rst          (rst),
    .write_placed (write_placed),
    .write_class  (write_class),
    .fifo_head    (fifo_head),
    .threshold_0  (threshold_0),
    .threshold_1  (threshold_1),
    .queue_high   (queue_high),
    .fifo_tail    (fifo_tail),
    .fifo_full    (fifo_full),
    .lnk_above    (lnk_above)
  );

  igb_write_sched #(
    .PAIRS (PAIRS)
  ) u_write_sched (
    .clk          (clk),
    .rst          (rst),
    .write_valid  (write_valid),
    .write_class  (write_class),
    .write_data   (write_data),
    .write_placed (write_placed),
    .fifo_tail    (fifo_tail),
    .read_pairs   (read_pairs),
    .place_valid  (place_valid),
    .place_row    (place_row),
    .place_select (place_select),
    .bank_busy    (bank_busy)
  );

  // ==========================================================================
  // Grant loop
  // ==========================================================================

  logic                   response_valid;
  logic [56:0]            response_data;
  logic                   response_take;
  logic                   credit_ok;
  logic                   grant_fire;
  logic                   grant_valid;
  logic [1:0]             grant_kind;
  logic [2:0]             grant_queue;
  logic [63:0]            grant_side;
  logic                   grant_header;
  logic                   grant_header_pair;
  logic [5:0]             grant_header_row;
  logic                   grant_body;
  logic [PAIRS-1:0]       grant_pair0;
  logic [7:0]             grant_row0;
  logic [PAIRS-1:0]       grant_pair1;
  logic [7:0]             grant_row1;

  igb_grant #(
    .PAIRS (PAIRS)
  ) u_grant (
    .clk               (clk),
    .rst               (rst),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .head_done         (head_done),
    .fifo_head         (fifo_head),
    .bank_busy         (bank_busy),
    .header_busy_valid (header_busy_valid),
    .header_busy_pair  (header_busy_pair),
    .credit_ok         (credit_ok),
    .response_valid    (response_valid),
    .response_data     (response_data),
    .response_take     (response_take),
    .grant_fire        (grant_fire),
    .grant_valid       (grant_valid),
    .grant_kind        (grant_kind),
    .grant_queue       (grant_queue),
    .grant_side        (grant_side),
    .grant_header      (grant_header),
    .grant_header_pair (grant_header_pair),
    .grant_header_row  (grant_header_row),
    .grant_body        (grant_body),
    .grant_pair0       (grant_pair0),
    .grant_row0        (grant_row0),
    .grant_pair1       (grant_pair1),
    .grant_row1        (grant_row1)
  );

  assign read_pairs = grant_body ? (grant_pair0 | grant_pair1) : '0;

  // ==========================================================================
  // Stores and egress
  // ==========================================================================

  logic [511:0]           header;
  logic [255:0]           cell0;
  logic [255:0]           cell1;
  logic                   pool_change;
  logic [8:0]             pool_delta;

  igb_header_store u_header_store (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .read_valid         (grant_header),
    .read_pair          (grant_header_pair),
    .read_row           (grant_header_row),
    .write_valid        (header_write_valid),
    .write_pair         (header_write_pair),
    .write_row          (header_write_row),
    .write_header_valid (header_data_valid),
    .write_header       (header_write_data),
    .header             (header)
  );

  igb_payload #(
    .PAIRS (PAIRS)
  ) u_payload (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .read_valid   (grant_body),
    .read_pair0   (grant_pair0),
    .read_row0    (grant_row0),
    .read_pair1   (grant_pair1),
    .read_row1    (grant_row1),
    .place_valid  (place_valid),
    .place_row    (place_row),
    .place_select (place_select),
    .write_data   (write_data),
    .cell0        (cell0),
    .cell1        (cell1)
  );

  igb_egress u_egress (
    .clk              (clk),
    .rst              (rst),
    .grant_fire       (grant_fire),
    .grant_valid      (grant_valid),
    .grant_kind       (grant_kind),
    .grant_queue      (grant_queue),
    .grant_side       (grant_side),
    .header           (header),
    .cell0            (cell0),
    .cell1            (cell1),
    .pool_change      (pool_change),
    .pool_delta       (pool_delta),
    .fab_tx_valid     (fab_tx_valid),
    .fab_tx_kind      (fab_tx_kind),
    .fab_tx_queue     (fab_tx_queue),
    .fab_tx_data      (fab_tx_data),
    .fab_tx_info      (fab_tx_info),
    .fab_credit_valid (fab_credit_valid),
    .credit_ok        (credit_ok)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================

  igb_config #(
    .PAIRS (PAIRS)
  ) u_config (
    .clk             (clk),
    .rst             (rst),
    .request_valid   (config_valid),
    .request_fields  (config_fields),
    .request_ready   (config_ready),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .threshold_0     (threshold_0),
    .threshold_1     (threshold_1),
    .pool_change     (pool_change),
    .pool_delta      (pool_delta),
    .count_admitted  (count_admitted),
    .count_discarded (count_discarded),
    .count_no_room   (count_no_room),
    .count_top_trim  (count_top_trim),
    .response_valid  (response_valid),
    .response_data   (response_data),
    .response_take   (response_take)
  );

endmodule

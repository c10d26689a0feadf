// ============================================================================
// igb_port.sv
// Port partition: MAC receive to link
// ============================================================================

module igb_port (
  input  logic         core_clk,
  input  logic         rx_clk,
  input  logic         core_rst_n,
  input  logic         rx_rst_n,

  // MAC receive
  input  logic         mac_valid,
  input  logic [255:0] mac_data,
  input  logic         mac_sop,
  input  logic         mac_eop,
  input  logic [5:0]   mac_bytes,
  input  logic         mac_error,

  // link to the top
  output logic         lnk_valid,
  output logic         lnk_kind,
  output logic [255:0] lnk_data,
  output logic         lnk_last,
  output logic [5:0]   lnk_bytes,
  output logic [63:0]  lnk_status,
  output logic         lnk_rsv_valid,
  output logic         lnk_rsv_class,
  output logic         lnk_rsv_config,
  input  logic         lnk_ready,
  input  logic [1:0]   lnk_above,

  // register bus
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [3:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Each side sees the other's reset through a synchronizer of its own. The
  // MAC side resets its write side for a core reset, and the core side
  // flushes its read side for a MAC reset.
  logic rx_own_rst_n;
  logic rx_core_rst_n;
  logic core_own_rst_n;
  logic core_rx_rst_n;
  logic rx_rst;
  logic rx_core_rst;
  logic core_rst;
  logic flush;

  igb_reset_sync u_rx_reset (
    .clk       (rx_clk),
    .rst_in_n  (rx_rst_n),
    .rst_out_n (rx_own_rst_n)
  );

  igb_reset_sync u_rx_core_reset (
    .clk       (rx_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (rx_core_rst_n)
  );

  igb_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_own_rst_n)
  );

  igb_reset_sync u_core_rx_reset (
    .clk       (core_clk),
    .rst_in_n  (rx_rst_n),
    .rst_out_n (core_rx_rst_n)
  );

  assign rx_rst      = !(rx_own_rst_n && rx_core_rst_n);
  assign rx_core_rst = !rx_core_rst_n;
  assign core_rst    = !core_own_rst_n;
  assign flush       = !core_rx_rst_n;

  // ==========================================================================
  // Crossings
  // ==========================================================================

  logic       core_up;
  logic       core_up_rx;
  logic [6:0] wr_gray;
  logic [6:0] wr_gray_core;
  logic [6:0] rd_gray;
  logic [6:0] rd_gray_rx;
  logic [31:0] drop_gray;
  logic [31:0] drop_gray_core;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  igb_sync #(.WIDTH(1)) u_sync_core_up (
    .clk      (rx_clk),
    .async_in (core_up),
    .sync_out (core_up_rx)
  );

  igb_sync #(.WIDTH(7)) u_sync_rd_gray (
    .clk      (rx_clk),
    .async_in (rd_gray),
    .sync_out (rd_gray_rx)
  );

  igb_sync #(.WIDTH(7)) u_sync_wr_gray (
    .clk      (core_clk),
    .async_in (wr_gray),
    .sync_out (wr_gray_core)
  );

  igb_sync #(.WIDTH(32)) u_sync_drop_gray (
    .clk      (core_clk),
    .async_in (drop_gray),
    .sync_out (drop_gray_core)
  );

  // ==========================================================================
  // MAC side and rx FIFO
  // ==========================================================================

  logic         wr_en;
  logic [5:0]   wr_addr;
  logic [255:0] wr_data;
  logic [7:0]   wr_side;
  logic         rd_en;
  logic [5:0]   rd_addr;
  logic [255:0] rd_data;
  logic [7:0]   rd_side;

  igb_port_rx u_rx (
    .clk       (rx_clk),
    .rst       (rx_rst),
    .core_rst  (rx_core_rst),
    .core_up   (core_up_rx),
    .mac_valid (mac_valid),
    .mac_data  (mac_data),
    .mac_sop   (mac_sop),
    .mac_eop   (mac_eop),
    .mac_bytes (mac_bytes),
    .mac_error (mac_error),
    .rd_gray   (rd_gray_rx),
    .wr_gray   (wr_gray),
    .wr_en     (wr_en),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .wr_side   (wr_side),
    .drop_gray (drop_gray)
  );

  igb_port_fifo u_fifo (
    .wr_clk  (rx_clk),
    .wr_rst  (rx_rst),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .wr_side (wr_side),
    .rd_clk  (core_clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data),
    .rd_side (rd_side),
    .scan_en (scan_en)
  );

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic [2:0]   queue_count;
  logic         buffer_free;
  logic         beat_valid;
  logic         beat_flush;
  logic [255:0] beat_data;
  logic [7:0]   beat_side;
  logic [2:0]   beat_buffer;

  igb_port_read u_read (
    .clk         (core_clk),
    .rst         (core_rst),
    .flush       (flush),
    .wr_gray     (wr_gray_core),
    .rd_gray     (rd_gray),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data),
    .rd_side     (rd_side),
    .queue_count (queue_count),
    .buffer_free (buffer_free),
    .beat_valid  (beat_valid),
    .beat_flush  (beat_flush),
    .beat_data   (beat_data),
    .beat_side   (beat_side),
    .beat_buffer (beat_buffer)
  );

  logic [1:0] above;
  logic [8:0] class_map;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      above <= 2'b00;
    end else begin
      above <= lnk_above;
    end
  end

  logic         header_write;
  logic         header_half;
  logic [2:0]   header_buffer;
  logic         start_valid;
  logic [2:0]   start_buffer;
  logic         start_class;
  logic         start_trim;
  logic         start_config;
  logic         rsv_valid;
  logic [2:0]   rsv_buffer;
  logic         rsv_class;
  logic         rsv_config;
  logic         body_valid;
  logic [255:0] body_data;
  logic         body_last;
  logic [4:0]   body_bytes_m1;
  logic         cut_valid;
  logic [2:0]   cut_buffer;
  logic         runt_valid;
  logic [2:0]   runt_buffer;
  logic         crc_take;
  logic         crc_start;
  logic         crc_full;
  logic [31:0]  crc_data_low;
  logic [31:0]  crc_data_high;
  logic         hcrc_take;
  logic [2:0]   hcrc_take_buffer;
  logic         tail_valid;
  logic [247:0] tail_data;
  logic [4:0]   tail_bytes;
  logic [2:0]   tail_buffer;
  logic [13:0]  tail_length;
  logic         tail_mac_error;
  logic         hcrc_valid;
  logic [2:0]   hcrc_buffer;
  logic [31:0]  hcrc;
  logic         count_frame;
  logic         count_trim;
  logic         count_runt;
  logic         count_mac_error;

  igb_port_frame u_frame (
    .clk             (core_clk),
    .rst             (core_rst),
    .beat_valid      (beat_valid),
    .beat_flush      (beat_flush),
    .beat_data       (beat_data),
    .beat_side       (beat_side),
    .beat_buffer     (beat_buffer),
    .class_map       (class_map),
    .above           (above),
    .header_write    (header_write),
    .header_half     (header_half),
    .header_buffer   (header_buffer),
    .start_valid     (start_valid),
    .start_buffer    (start_buffer),
    .start_class     (start_class),
    .start_trim      (start_trim),
    .start_config    (start_config),
    .rsv_valid       (rsv_valid),
    .rsv_buffer      (rsv_buffer),
    .rsv_class       (rsv_class),
    .rsv_config      (rsv_config),
    .body_valid      (body_valid),
    .body_data       (body_data),
    .body_last       (body_last),
    .body_bytes_m1   (body_bytes_m1),
    .cut_valid       (cut_valid),
    .cut_buffer      (cut_buffer),
    .runt_valid      (runt_valid),
    .runt_buffer     (runt_buffer),
    .crc_take        (crc_take),
    .crc_start       (crc_start),
    .crc_full        (crc_full),
    .crc_data_low    (crc_data_low),
    .crc_data_high   (crc_data_high),
    .tail_valid      (tail_valid),
    .tail_data       (tail_data),
    .tail_bytes      (tail_bytes),
    .tail_buffer     (tail_buffer),
    .tail_length     (tail_length),
    .tail_mac_error  (tail_mac_error),
    .hcrc_take       (hcrc_take),
    .hcrc_buffer     (hcrc_take_buffer),
    .count_frame     (count_frame),
    .count_trim      (count_trim),
    .count_runt      (count_runt),
    .count_mac_error (count_mac_error)
  );

  logic        done_valid;
  logic [2:0]  done_buffer;
  logic [13:0] done_length;
  logic        done_mac_error;
  logic        done_fcs_error;

  igb_port_crc u_crc (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .crc_take         (crc_take),
    .crc_start        (crc_start),
    .crc_full         (crc_full),
    .crc_data_low     (crc_data_low),
    .crc_data_high    (crc_data_high),
    .hcrc_take        (hcrc_take),
    .hcrc_take_buffer (hcrc_take_buffer),
    .hcrc_valid       (hcrc_valid),
    .hcrc_buffer      (hcrc_buffer),
    .hcrc             (hcrc),
    .tail_valid       (tail_valid),
    .tail_data        (tail_data),
    .tail_bytes       (tail_bytes),
    .tail_buffer      (tail_buffer),
    .tail_length      (tail_length),
    .tail_mac_error   (tail_mac_error),
    .done_valid       (done_valid),
    .done_buffer      (done_buffer),
    .done_length      (done_length),
    .done_mac_error   (done_mac_error),
    .done_fcs_error   (done_fcs_error)
  );

  igb_port_link u_link (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .beat_data      (beat_data),
    .header_write   (header_write),
    .header_half    (header_half),
    .header_buffer  (header_buffer),
    .start_valid    (start_valid),
    .start_buffer   (start_buffer),
    .start_class    (start_class),
    .start_trim     (start_trim),
    .start_config   (start_config),
    .rsv_valid      (rsv_valid),
    .rsv_buffer     (rsv_buffer),
    .rsv_class      (rsv_class),
    .rsv_config     (rsv_config),
    .body_valid     (body_valid),
    .body_data      (body_data),
    .body_last      (body_last),
    .body_bytes_m1  (body_bytes_m1),
    .cut_valid      (cut_valid),
    .cut_buffer     (cut_buffer),
    .runt_valid     (runt_valid),
    .runt_buffer    (runt_buffer),
    .hcrc_valid     (hcrc_valid),
    .hcrc_buffer    (hcrc_buffer),
    .hcrc           (hcrc),
    .done_valid     (done_valid),
    .done_buffer    (done_buffer),
    .done_length    (done_length),
    .done_mac_error (done_mac_error),
    .done_fcs_error (done_fcs_error),
    .queue_count    (queue_count),
    .buffer_free    (buffer_free),
    .lnk_valid      (lnk_valid),
    .lnk_kind       (lnk_kind),
    .lnk_data       (lnk_data),
    .lnk_last       (lnk_last),
    .lnk_bytes      (lnk_bytes),
    .lnk_status     (lnk_status),
    .lnk_rsv_valid  (lnk_rsv_valid),
    .lnk_rsv_class  (lnk_rsv_class),
    .lnk_rsv_config (lnk_rsv_config),
    .lnk_ready      (lnk_ready)
  );

  igb_port_regs u_regs (
    .clk             (core_clk),
    .rst             (core_rst),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .class_map       (class_map),
    .count_frame     (count_frame),
    .count_trim      (count_trim),
    .count_runt      (count_runt),
    .count_mac_error (count_mac_error),
    .done_valid      (done_valid),
    .done_length     (done_length),
    .done_fcs_error  (done_fcs_error),
    .drop_gray       (drop_gray_core)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after placement, which rewires these ports.
  assign scan_out = 16'd0;

  logic unused_scan;
  assign unused_scan = ^scan_in;

endmodule

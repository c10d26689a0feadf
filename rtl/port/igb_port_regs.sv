// ============================================================================
// igb_port_regs.sv
// Partition registers and frame statistics
// ============================================================================

module igb_port_regs (
  input  logic        clk,
  input  logic        rst,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,

  output logic [8:0]  class_map,

  input  logic        count_frame,
  input  logic        count_trim,
  input  logic        count_runt,
  input  logic        count_mac_error,
  input  logic        done_valid,
  input  logic [13:0] done_length,
  input  logic        done_fcs_error,
  input  logic [31:0] drop_gray
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [3:0] ADDR_CLASS_MAP  = 4'd0;
  localparam logic [3:0] ADDR_FRAMES     = 4'd1;
  localparam logic [3:0] ADDR_BYTES      = 4'd2;
  localparam logic [3:0] ADDR_FCS_ERRORS = 4'd3;
  localparam logic [3:0] ADDR_MAC_ERRORS = 4'd4;
  localparam logic [3:0] ADDR_RUNTS      = 4'd5;
  localparam logic [3:0] ADDR_TRIMS      = 4'd6;
  localparam logic [3:0] ADDR_RX_DROPS   = 4'd7;

  localparam logic [8:0] CLASS_MAP_RESET = 9'h0F0;

  logic unused_wdata;

  assign unused_wdata = ^cfg_wdata[31:9];

  // --------------------------------------------------------------------------
  // Event registers
  // --------------------------------------------------------------------------

  logic        frame_q;
  logic        trim_q;
  logic        runt_q;
  logic        mac_q;
  logic        done_q;
  logic        fcs_q;
  logic [13:0] length_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_q <= 1'b0;
      trim_q  <= 1'b0;
      runt_q  <= 1'b0;
      mac_q   <= 1'b0;
      done_q  <= 1'b0;
      fcs_q   <= 1'b0;
    end else begin
      frame_q <= count_frame;
      trim_q  <= count_trim;
      runt_q  <= count_runt;
      mac_q   <= count_mac_error;
      done_q  <= done_valid;
      fcs_q   <= done_valid && done_fcs_error;
    end
  end

  always_ff @(posedge clk) begin
    length_q <= done_length;
  end

  // --------------------------------------------------------------------------
  // Drop count crossing
  // --------------------------------------------------------------------------

  // The MAC side keeps the whole count and restarts it with a core reset,
  // so RX_DROPS reads it directly.
  logic [31:0] rx_drops;

  for (genvar i = 0; i < 32; i++) begin : g_drop_bin
    assign rx_drops[i] = ^drop_gray[31:i];
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic [31:0] frames;
  logic [31:0] bytes;
  logic [31:0] fcs_errors;
  logic [31:0] mac_errors;
  logic [31:0] runts;
  logic [31:0] trims;

  always_ff @(posedge clk) begin
    if (rst) begin
      class_map  <= CLASS_MAP_RESET;
      frames     <= 32'd0;
      bytes      <= 32'd0;
      fcs_errors <= 32'd0;
      mac_errors <= 32'd0;
      runts      <= 32'd0;
      trims      <= 32'd0;
    end else begin
      if (cfg_valid && cfg_write && cfg_addr == ADDR_CLASS_MAP) begin
        class_map <= cfg_wdata[8:0];
      end
      frames     <= frames + {31'd0, frame_q};
      bytes      <= bytes + (done_q ? {18'd0, length_q} : 32'd0);
      fcs_errors <= fcs_errors + {31'd0, fcs_q};
      mac_errors <= mac_errors + {31'd0, mac_q};
      runts      <= runts + {31'd0, runt_q};
      trims      <= trims + {31'd0, trim_q};
    end
  end

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------

  logic       read_q;
  logic [3:0] addr_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q     <= 1'b0;
      addr_q     <= 4'd0;
      cfg_rvalid <= 1'b0;
      cfg_rdata  <= 32'd0;
    end else begin
      read_q     <= cfg_valid && !cfg_write;
      addr_q     <= cfg_addr;
      cfg_rvalid <= read_q;
      if (read_q) begin
        case (addr_q)
          ADDR_CLASS_MAP:  cfg_rdata <= {23'd0, class_map};
          ADDR_FRAMES:     cfg_rdata <= frames;
          ADDR_BYTES:      cfg_rdata <= bytes;
          ADDR_FCS_ERRORS: cfg_rdata <= fcs_errors;
          ADDR_MAC_ERRORS: cfg_rdata <= mac_errors;
          ADDR_RUNTS:      cfg_rdata <= runts;
          ADDR_TRIMS:      cfg_rdata <= trims;
          ADDR_RX_DROPS:   cfg_rdata <= rx_drops;
          default:         cfg_rdata <= 32'd0;
        endcase
      end else begin
        cfg_rdata <= 32'd0;
      end
    end
  end

endmodule

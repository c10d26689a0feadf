// ============================================================================
// igb_clock_gate_check.sv
// Clock gates and SRAM clocks pass edges only when opened
// ============================================================================

`timescale 1ns/1ps

// Each gate's latch is mirrored from the wrapper's own ports. An edge that
// passes while the gate is closed is a gate that lost its enable, which the
// outputs never show, since a closed SRAM or register holds. Edges before
// the enables are known are not judged.
module igb_clock_gate_check (
  input logic clk,
  input logic enable,
  input logic rst,
  input logic scan_en,
  input logic gated_clk
);

  logic opened;

  always_latch begin
    if (!clk) opened <= enable | rst | scan_en;
  end

  always @(posedge gated_clk) begin
    if (opened === 1'b0) begin
      $error("BENCH FAIL: %m passed a clock edge while closed");
    end
  end

endmodule

// An SRAM clock pin rises only in a cycle in which the pin's own enable is
// high, since its gate opens on that enable alone.
module igb_sram_clock_check (
  input logic clk,
  input logic enable
);

  always @(posedge clk) begin
    if (enable === 1'b0) begin
      $error("BENCH FAIL: %m clocked with its enable low");
    end
  end

endmodule

// Gates
bind igb_clock_gate igb_clock_gate_check u_gate_check (
  .clk       (clk),
  .enable    (enable),
  .rst       (rst),
  .scan_en   (scan_en),
  .gated_clk (gated_clk)
);

// SRAM clock pins
bind fakeram_256x128 igb_sram_clock_check u_clock_check (
  .clk    (clk),
  .enable (ce_in)
);

bind fakeram7_64x256 igb_sram_clock_check u_clock_check (
  .clk    (clk),
  .enable (ce_in)
);

bind fakeregfile_128x64 igb_sram_clock_check u_write_clock_check (
  .clk    (wclk),
  .enable (wen_in)
);

bind fakeregfile_128x64 igb_sram_clock_check u_read_clock_check (
  .clk    (rclk),
  .enable (ren_in)
);

bind fakeregfile_64x64 igb_sram_clock_check u_write_clock_check (
  .clk    (wclk),
  .enable (wen_in)
);

bind fakeregfile_64x64 igb_sram_clock_check u_read_clock_check (
  .clk    (rclk),
  .enable (ren_in)
);

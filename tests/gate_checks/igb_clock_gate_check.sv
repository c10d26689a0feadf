// ============================================================================
// igb_clock_gate_check.sv
// Clock gates, SRAM clocks and write yields act only when due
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

// A body write yields only to a pair that the registered body grant reads
// in the same bank cycle (specification, section 3.4). A spurious yield
// costs the partition a cycle and changes no output, since the write goes
// two cycles later at the latest.
module igb_yield_check #(
  parameter int PAIRS = 8
) (
  input logic                  clk,
  input logic                  rst,
  input logic [3:0]            yield,
  input logic [3:0][PAIRS-1:0] target_mask,
  input logic                  grant_body,
  input logic [PAIRS-1:0]      grant_pair0,
  input logic [PAIRS-1:0]      grant_pair1
);
  always @(posedge clk) begin
    if (rst === 1'b0) begin
      for (int p = 0; p < 4; p++) begin
        if (yield[p] === 1'b1 && !(grant_body === 1'b1 && |(target_mask[p] & (grant_pair0 | grant_pair1)))) begin
          $error("BENCH FAIL: %m write of partition %0d yielded to no read", p);
        end
      end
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

// Write yields
bind igb_top igb_yield_check #(.PAIRS(PAIRS)) u_yield_check (
  .clk         (clk),
  .rst         (rst),
  .yield       (u_write_sched.yield),
  .target_mask (u_write_sched.target_mask),
  .grant_body  (grant_body),
  .grant_pair0 (grant_pair0),
  .grant_pair1 (grant_pair1)
);

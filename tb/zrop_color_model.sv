// Columba-ZROP color unit model

`timescale 1ns / 1ps

module zrop_color_model #(
  parameter longint unsigned SEED = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        checks_on,
  input  logic        mask_valid,
  input  logic [15:0] mask_bits,
  output logic        mask_ready
);

  import zrop_ref_pkg::*;
  import zrop_tb_pkg::*;

  // Inputs change just after the clock edge, because gated clocks inside the design see their edge a delta later
  localparam realtime DRIVE_DELAY = 0.05;

  zrop_rng rng;
  int unsigned cycle;
  int stall_left;
  bit waiting;
  bit [15:0] waiting_bits;
  bit reset_seen;

  initial begin
    rng = new(SEED ^ 64'hC010);
    cycle = 0;
    stall_left = 0;
    waiting = 1'b0;
    reset_seen = 1'b0;
    mask_ready = 1'b1;
  end

  always @(negedge rst_n) begin
    reset_seen = 1'b1;
  end

  always @(posedge clk) begin
    cycle++;
    if (checks_on && rst_n && !reset_seen) begin
      if ($isunknown(mask_valid) || (mask_valid && $isunknown(mask_bits))) begin
        fail($sformatf("cycle %0d: mask_valid or mask_bits unknown", cycle));
      end

      // A valid mask must stay until it transfers
      if (waiting && (!mask_valid || mask_bits != waiting_bits)) begin
        fail($sformatf("cycle %0d: mask %04h withdrawn or changed before its transfer", cycle, waiting_bits));
      end
    end
    if (!rst_n && mask_valid && mask_ready) begin
      fail($sformatf("cycle %0d: mask transferred while rst_n is low", cycle));
    end
    waiting = 1'b0;
    if (rst_n && mask_valid === 1'b1) begin
      if (mask_ready) begin
        scoreboard.mask_transferred(mask_bits, cycle);
      end else begin
        waiting = 1'b1;
        waiting_bits = mask_bits;
      end
    end
    reset_seen = !rst_n;

    // Backpressure: a ready percentage and occasional long stalls
    if (stall_left > 0) begin
      stall_left--;
      mask_ready <= #(DRIVE_DELAY) 1'b0;
    end else if (knobs != null && rng.chance(knobs.mask_stall_percent)) begin
      stall_left = rng.range(10, 60);
      mask_ready <= #(DRIVE_DELAY) 1'b0;
    end else begin
      mask_ready <= #(DRIVE_DELAY) knobs == null || rng.chance(knobs.mask_ready_percent);
    end
  end

endmodule

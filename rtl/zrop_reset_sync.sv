// Reset synchronizer

module zrop_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic stage1_qn;
  logic stage2_qn;

  // Clear stage 1 and set stage 2 at once, release through two edges
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (reset_n_in),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (1'b1),
    .SETN   (reset_n_in),
    .QN     (stage2_qn)
  );

  // Bypass the stages in test mode so scan controls the reset
  assign reset_n_out = test_mode ? reset_n_in : stage2_qn;

endmodule

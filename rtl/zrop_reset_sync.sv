// Reset synchronizer

module zrop_reset_sync #(
  // Assert the logic reset only once the other domain's port register has closed
  parameter bit WAIT_FOR_PORT = 1'b0
) (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  input  logic port_open,
  output logic reset_n_logic,
  output logic reset_n_port,
  output logic reset_n_sampled
);

  logic test_mode_n;
  logic sample1_qn;
  logic sample2_qn;
  logic stage1_qn;
  logic stage2_qn;
  logic port_stage_n;
  logic sampled_n;

  // Sample the input through two edges for the logic reset
  // Assertion is synchronized as well as release, so every register of the domain enters reset at the
  // same edge and the other domain never reads a partly reset state.
  DFFASRHQNx1_ASAP7_75t_R u_sample1 (
    .CLK    (clk),
    .D      (reset_n_in),
    .RESETN (1'b1),
    .SETN   (1'b1),
    .QN     (sample1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_sample2 (
    .CLK    (clk),
    .D      (sample1_qn),
    .RESETN (1'b1),
    .SETN   (1'b1),
    .QN     (sample2_qn)
  );

  // Clear stage 1 and set stage 2 at once for the port handshakes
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

  // Bypass both chains in test mode so scan controls the reset
  // The select is built from cells, since a synthesized mux can keep a consensus term through which
  // the raw input reaches the logic in functional mode.
  INVx1_ASAP7_75t_R u_test_mode_n (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_logic_select (
    .A1 (test_mode),
    .A2 (reset_n_in),
    .B1 (test_mode_n),
    .B2 (sampled_n),
    .Y  (reset_n_logic)
  );

  // Open the ports only when both chains have released
  OR2x2_ASAP7_75t_R u_port_bypass (
    .A (test_mode),
    .B (stage2_qn),
    .Y (port_stage_n)
  );

  AND2x2_ASAP7_75t_R u_port_enable (
    .A (reset_n_logic),
    .B (port_stage_n),
    .Y (reset_n_port)
  );

  // Hold the sampled reset off the logic while the other domain's port register is open
  // That register samples reset_n_sampled, which takes the fall at once through the port chain and at
  // the latest from the sampling chain, and gates that domain's readies. The logic reset can therefore
  // be asserted only while that register is closed, whichever of the two took the fall first, so no
  // ready is high at an edge at which the logic is in reset. reset_n_sampled has no path from the
  // reset input in test mode, where the port chain is bypassed.
  if (WAIT_FOR_PORT) begin : g_wait
    OR2x2_ASAP7_75t_R u_port_wait (
      .A (sample2_qn),
      .B (port_open),
      .Y (sampled_n)
    );

    AND2x2_ASAP7_75t_R u_sampled_enable (
      .A (sample2_qn),
      .B (port_stage_n),
      .Y (reset_n_sampled)
    );
  end else begin : g_no_wait
    assign sampled_n = sample2_qn;
    assign reset_n_sampled = reset_n_port;
  end

endmodule

// Crossing bus register stages

module zrop_xbus (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         out_valid,
  output logic [127:0] out_data
);

  logic         stage1_valid_q;
  logic [127:0] stage1_data_q;
  logic         stage1_clk;
  logic         stage2_valid_q;
  logic [127:0] stage2_data_q;
  logic         stage2_clk;

  // Valid bits, never gated
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= in_valid;
      stage2_valid_q <= stage1_valid_q;
    end
  end

  // Stage 1 data
  // The data registers have no reset, so their gates stay closed while the core logic reset is
  // asserted instead of opening. In the two edges between the fall of rst_n and the logic reset the
  // stages still take valid words, which out_valid, held low by the port reset, never shows; from
  // then on the data hold until the first valid word after the reset.
  zrop_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid & core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data_q <= in_data;
  end

  // Stage 2 data
  // Stage 2 holds the data inverted. The kit's flip-flops only have an inverting output, so
  // both stages then connect through QN with no inverter on any of the 256 bits.
  zrop_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid_q & core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_data_q <= ~stage1_data_q;
  end

  assign out_valid = stage2_valid_q & port_rst_n;
  assign out_data = ~stage2_data_q;

endmodule

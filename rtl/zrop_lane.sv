// Sample lane

module zrop_lane
  import zrop_pkg::*;
#(
  parameter int LANES = 8,
  parameter int LANE = 0,
  localparam int HALVES = issue_interval(LANES),
  localparam int HALF_W = half_width(LANES),
  localparam int HISTORY = history_depth(LANES)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      unit_enable,
  input  render_state_t             render_state,

  // Entry select from the line register
  input  logic                      s1_valid,
  input  logic [HALF_W-1:0]         s1_half,
  input  logic [1:0]                s1_pos,
  input  logic                      s1_raw,
  input  logic [LINE_W-1:0]         line,

  // Plane evaluation
  input  logic                      s2_valid,
  input  logic [HALF_W-1:0]         s2_half,
  input  logic [1:0]                s2_pos,
  input  plane_t                    s2_plane,

  // Tests and stencil operation
  input  logic                      s3_valid,
  input  logic [HALF_W-1:0]         s3_half,
  input  logic [15:0]               s3_coverage,
  input  logic [7:0]                s3_stencil_ref,
  input  logic [HISTORY-1:0]        s3_forward,

  // Results of the last quad, one set per half
  output logic [HALVES-1:0][DEPTH_W-1:0] result_depth,
  output logic [HALVES-1:0][7:0]         result_stencil,
  output logic [HALVES-1:0]              result_pass,
  output logic [HALVES-1:0]              result_written,
  output logic [HALVES-1:0]              result_changed
);

  logic lane_clk;
  logic s1_clk;
  logic s2_clk;
  logic [HALVES-1:0] result_clk;

  // Open every gate while the domain is in reset
  zrop_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (unit_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  zrop_clock_gate u_s1_gate (
    .clk         (lane_clk),
    .enable      (s1_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  zrop_clock_gate u_s2_gate (
    .clk         (lane_clk),
    .enable      (s2_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  // Entry select
  logic [3:0] s1_sample;
  logic [1:0] selectors [64];
  logic [ENTRY_W-1:0] entries [4];
  logic [SAMPLE_W-1:0] raw_samples [16];
  logic [1:0] selector;
  logic [ENTRY_W-1:0] entry;
  logic [SAMPLE_W-1:0] raw_sample;

  assign s1_sample = 4'((32'(s1_half) * LANES + LANE) % 16);

  always_comb begin
    for (int n = 0; n < 64; n++) begin
      selectors[n] = line[384 + 2 * n +: 2];
    end
    for (int k = 0; k < 4; k++) begin
      entries[k] = line[ENTRY_W * k +: ENTRY_W];
    end
    for (int m = 0; m < 16; m++) begin
      raw_samples[m] = line[SAMPLE_W * m +: SAMPLE_W];
    end
  end

  assign selector = selectors[{s1_pos, s1_sample}];
  assign entry = entries[selector];
  assign raw_sample = raw_samples[s1_sample];

  // A raw sample rides in the z0 field
  plane_t stored_plane;
  logic [7:0] stored_stencil;
  logic stored_raw;

  always_ff @(posedge s1_clk) begin
    if (s1_raw) begin
      stored_plane <= {56'b0, 8'b0, raw_sample[23:0]};
      stored_stencil <= raw_sample[31:24];
    end else begin
      stored_plane <= entry[PLANE_W-1:0];
      stored_stencil <= entry[ENTRY_W-1:PLANE_W];
    end
    stored_raw <= s1_raw;
  end

  // Plane evaluation
  logic [3:0] s2_sample;
  logic [5:0] x16;
  logic [5:0] y16;
  logic [DEPTH_W-1:0] stored_eval;
  logic [DEPTH_W-1:0] incoming_eval;

  assign s2_sample = 4'((32'(s2_half) * LANES + LANE) % 16);
  assign x16 = sample_x16(s2_pos, s2_sample);
  assign y16 = sample_y16(s2_pos, s2_sample);
  assign stored_eval = plane_depth(stored_plane, x16, y16);
  assign incoming_eval = plane_depth(s2_plane, x16, y16);

  logic [DEPTH_W-1:0] stored_depth;
  logic [DEPTH_W-1:0] incoming_depth;
  logic [7:0] s2_stencil;

  always_ff @(posedge s2_clk) begin
    stored_depth <= stored_raw ? stored_plane.z0[DEPTH_W-1:0] : stored_eval;
    incoming_depth <= incoming_eval;
    s2_stencil <= stored_stencil;
  end

  // Older results of the same sample, youngest first
  logic [DEPTH_W-1:0] history_depth_q [HALVES][HISTORY];
  logic [7:0] history_stencil_q [HALVES][HISTORY];

  for (genvar h = 0; h < HALVES; h++) begin : g_history_view
    for (genvar e = 0; e < HISTORY; e++) begin : g_entry
      assign history_depth_q[h][e] = g_half[h].depth_q[e];
      assign history_stencil_q[h][e] = g_half[h].stencil_q[e];
    end
  end

  // Stored value, replaced by a forwarded result when an older quad at this position is too recent
  logic [3:0] s3_sample;
  logic [DEPTH_W-1:0] old_depth;
  logic [7:0] old_stencil;

  assign s3_sample = 4'((32'(s3_half) * LANES + LANE) % 16);

  always_comb begin
    old_depth = (|s3_forward) ? '0 : stored_depth;
    old_stencil = (|s3_forward) ? '0 : s2_stencil;
    for (int e = 0; e < HISTORY; e++) begin
      if (s3_forward[e]) begin
        old_depth = old_depth | history_depth_q[s3_half][e];
        old_stencil = old_stencil | history_stencil_q[s3_half][e];
      end
    end
  end

  // Depth and stencil tests
  logic covered;
  logic stencil_pass;
  logic depth_pass;
  logic [2:0] stencil_op;
  logic [7:0] op_result;
  logic [7:0] new_stencil;
  logic pass;
  logic written;

  assign covered = s3_coverage[s3_sample] & ((32'(s3_half) * LANES + LANE) < 16);
  assign stencil_pass = test_passes(render_state.stencil_func,
                                    (s3_stencil_ref & render_state.read_mask) < (old_stencil & render_state.read_mask),
                                    (s3_stencil_ref & render_state.read_mask) == (old_stencil & render_state.read_mask));
  assign depth_pass = test_passes(render_state.depth_func, incoming_depth < old_depth,
                                  incoming_depth == old_depth);
  assign stencil_op = !stencil_pass ? render_state.stencil_sfail
                    : !depth_pass ? render_state.stencil_zfail
                    : render_state.stencil_zpass;
  assign op_result = stencil_result(stencil_op, old_stencil, s3_stencil_ref);
  assign new_stencil = covered ? ((old_stencil & ~render_state.write_mask) | (op_result & render_state.write_mask))
                     : old_stencil;
  assign pass = covered & stencil_pass & depth_pass;
  assign written = pass & render_state.depth_write;

  // Results and history, one group per half
  for (genvar h = 0; h < HALVES; h++) begin : g_half
    zrop_clock_gate u_result_gate (
      .clk         (lane_clk),
      .enable      ((s3_valid & (s3_half == HALF_W'(h))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (result_clk[h])
    );

    logic [DEPTH_W-1:0] depth_q [HISTORY];
    logic [7:0] stencil_q [HISTORY];
    logic pass_q;
    logic written_q;
    logic changed_q;

    always_ff @(posedge result_clk[h]) begin
      depth_q[0] <= written ? incoming_depth : old_depth;
      stencil_q[0] <= new_stencil;
      for (int e = 1; e < HISTORY; e++) begin
        depth_q[e] <= depth_q[e-1];
        stencil_q[e] <= stencil_q[e-1];
      end
      pass_q <= pass;
      written_q <= written;
      changed_q <= written | (new_stencil != old_stencil);
    end

    assign result_depth[h] = depth_q[0];
    assign result_stencil[h] = stencil_q[0];
    assign result_pass[h] = pass_q;
    assign result_written[h] = written_q;
    assign result_changed[h] = changed_q;
  end

endmodule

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

  // Stage controls for the next cycle
  input  logic                      sel_next_valid,
  input  logic [HALF_W-1:0]         sel_next_half,
  input  logic [1:0]                sel_next_pos,
  input  logic                      sel_next_raw,
  input  logic                      s2_next_valid,
  input  logic [HALF_W-1:0]         s2_next_half,
  input  logic                      s3_next_valid,
  input  logic [HALF_W-1:0]         s3_next_half,

  // SEL: entry select
  input  logic [SELECT_COPIES-1:0][3:0] sel_select,
  input  logic [LINE_W-1:0]         line,

  // S1: plane terms
  input  plane_t                    s1_plane,

  // S2: sum, clamp and forwarding
  input  logic [HISTORY-1:0]        s2_forward,

  // S3: tests and stencil operation
  input  logic [15:0]               s3_coverage,
  input  logic [7:0]                s3_stencil_ref,

  // Results of the last quad, one set per half
  output logic [HALVES-1:0][DEPTH_W-1:0] result_depth,
  output logic [HALVES-1:0][7:0]         result_stencil,
  output logic [HALVES-1:0]              result_pass,
  output logic [HALVES-1:0]              result_written,
  output logic [HALVES-1:0]              result_changed
);

  // Open every gate in reset. The enable takes a registered copy of the reset, to keep the reset tree
  // off the enable paths; a reset lasts at least 4 cycles, so the one-cycle lag is harmless.
  logic gates_open;

  always_ff @(posedge clk) begin
    gates_open <= ~rst_n;
  end

  logic lane_clk;
  logic sel_clk;
  logic s1_clk;
  logic s2_clk;
  logic [HALVES-1:0] result_clk;

  zrop_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (unit_enable | gates_open),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Own copies of the stage controls, to keep their fan-out inside the lane
  logic sel_valid;
  logic [HALF_W-1:0] sel_half;
  logic [1:0] sel_pos;
  logic sel_raw;
  logic s1_valid;
  logic s1_raw;
  logic s2_valid;
  logic [HALF_W-1:0] s2_half;
  logic s3_valid;
  logic [HALF_W-1:0] s3_half;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      sel_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      sel_valid <= sel_next_valid;
      s1_valid <= sel_valid;
      s2_valid <= s2_next_valid;
      s3_valid <= s3_next_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    sel_half <= sel_next_half;
    sel_pos <= sel_next_pos;
    sel_raw <= sel_next_raw;
    s1_raw <= sel_raw;
    s2_half <= s2_next_half;
    s3_half <= s3_next_half;
  end

  zrop_clock_gate u_sel_gate (
    .clk         (lane_clk),
    .enable      (sel_valid | gates_open),
    .test_enable (scan_en),
    .gated_clk   (sel_clk)
  );

  zrop_clock_gate u_s1_gate (
    .clk         (lane_clk),
    .enable      (s1_valid | gates_open),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  zrop_clock_gate u_s2_gate (
    .clk         (lane_clk),
    .enable      (s2_valid | gates_open),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  // Samples of this lane, one per half
  logic [3:0] samples [HALVES];
  logic [3:0] sel_sample;

  for (genvar h = 0; h < HALVES; h++) begin : g_sample
    assign samples[h] = 4'((h * LANES + LANE) % 16);
  end

  always_comb begin
    sel_sample = samples[0];
    for (int h = 1; h < HALVES; h++) begin
      if (sel_half == HALF_W'(h)) begin
        sel_sample = samples[h];
      end
    end
  end

  // Entry select, one-hot; the selector was picked when the line was read. A raw sample rides in z0.
  logic [ENTRY_W-1:0] entries [4];
  logic [SAMPLE_W-1:0] raw_samples [16];
  plane_t picked;
  logic [7:0] picked_stencil;
  plane_t selected;
  logic [7:0] selected_stencil;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      entries[k] = line[ENTRY_W * k +: ENTRY_W];
    end
    for (int m = 0; m < 16; m++) begin
      raw_samples[m] = line[SAMPLE_W * m +: SAMPLE_W];
    end
    picked = '0;
    picked_stencil = '0;
    for (int k = 0; k < 4; k++) begin
      picked.z0 = picked.z0 | (entries[k][31:0] & {32{sel_select[0][k]}});
      picked.dzdx = picked.dzdx | (entries[k][59:32] & {28{sel_select[1][k]}});
      picked.dzdy = picked.dzdy | (entries[k][87:60] & {28{sel_select[2][k]}});
      picked_stencil = picked_stencil | (entries[k][95:88] & {8{sel_select[3][k]}});
    end
    if (sel_raw) begin
      picked.z0 = raw_samples[sel_sample];
    end
  end

  always_ff @(posedge sel_clk) begin
    selected <= picked;
    selected_stencil <= picked_stencil;
  end

  // Sample offsets for S1, in copies for the low and high bits of each plane's terms. Bit 1 is 1 at every
  // sample and stays a constant.
  logic [5:0] sel_x16;
  logic [5:0] sel_y16;
  logic [3:0][5:2] x16_high;
  logic [3:0][5:2] y16_high;

  assign sel_x16 = sample_x16(sel_pos, sel_sample);
  assign sel_y16 = sample_y16(sel_pos, sel_sample);

  always_ff @(posedge lane_clk) begin
    x16_high <= {4{sel_x16[5:2]}};
    y16_high <= {4{sel_y16[5:2]}};
  end

  // Depth terms of both planes; a raw depth rides in the sum word
  depth_terms_t stored_terms;
  depth_terms_t incoming_terms;
  logic [7:0] stored_stencil;
  logic stored_raw;

  always_ff @(posedge s1_clk) begin
    if (s1_raw) begin
      stored_terms <= '{sum: 28'(selected.z0[23:0]), carry: '0, low_carry: 1'b0};
      stored_stencil <= selected.z0[31:24];
    end else begin
      stored_terms <= depth_terms(selected.z0, selected.dzdx, selected.dzdy,
                                  {{x16_high[1], 1'b1}, {x16_high[0], 1'b1}},
                                  {{y16_high[1], 1'b1}, {y16_high[0], 1'b1}});
      stored_stencil <= selected_stencil;
    end
    stored_raw <= s1_raw;
    incoming_terms <= depth_terms(s1_plane.z0, s1_plane.dzdx, s1_plane.dzdy,
                                  {{x16_high[3], 1'b1}, {x16_high[2], 1'b1}},
                                  {{y16_high[3], 1'b1}, {y16_high[2], 1'b1}});
  end

  // Older results of the same sample, youngest first
  logic [DEPTH_W-1:0] older_depth [HALVES][HISTORY];
  logic [7:0] older_stencil [HALVES][HISTORY];

  for (genvar h = 0; h < HALVES; h++) begin : g_history_view
    for (genvar e = 0; e < HISTORY; e++) begin : g_entry
      assign older_depth[h][e] = g_half[h].depth_q[e];
      assign older_stencil[h][e] = g_half[h].stencil_q[e];
    end
  end

  // Stored value, replaced by a forwarded result when an older quad at this position is too recent
  logic [DEPTH_W-1:0] forward_depth;
  logic [7:0] forward_stencil;

  always_comb begin
    forward_depth = '0;
    forward_stencil = '0;
    for (int h = 0; h < HALVES; h++) begin
      for (int e = 0; e < HISTORY; e++) begin
        if ((s2_half == HALF_W'(h)) & s2_forward[e]) begin
          forward_depth = forward_depth | older_depth[h][e];
          forward_stencil = forward_stencil | older_stencil[h][e];
        end
      end
    end
  end

  logic [DEPTH_W-1:0] old_depth;
  logic [DEPTH_W-1:0] incoming_depth;
  logic [7:0] old_stencil;

  always_ff @(posedge s2_clk) begin
    if (|s2_forward) begin
      old_depth <= forward_depth;
      old_stencil <= forward_stencil;
    end else begin
      old_depth <= stored_raw ? stored_terms.sum[DEPTH_W-1:0] : depth_clamp(stored_terms);
      old_stencil <= stored_stencil;
    end
    incoming_depth <= depth_clamp(incoming_terms);
  end

  // Own copy of the rendering state, to keep its load inside the lane. The state changes only while the
  // pipeline is empty, and the lane clock runs for at least 3 cycles before a quad reaches S3.
  render_state_t state;

  always_ff @(posedge lane_clk) begin
    state <= render_state;
  end

  // Depth test, stencil test and the three candidate operations side by side
  logic covered;
  logic stencil_pass;
  logic depth_pass;
  logic [2:0][7:0] candidate;
  logic [2:0] candidate_differs;
  logic [1:0] outcome;
  logic [7:0] new_stencil;
  logic pass;
  logic written;

  // A lane idles in a half where its sample number reaches 16
  always_comb begin
    covered = 1'b0;
    for (int h = 0; h < HALVES; h++) begin
      if ((s3_half == HALF_W'(h)) && (h * LANES + LANE < 16)) begin
        covered = s3_coverage[samples[h]];
      end
    end
  end

  logic [7:0] masked_ref;
  logic [7:0] masked_stencil;

  assign masked_ref = s3_stencil_ref & state.read_mask;
  assign masked_stencil = old_stencil & state.read_mask;
  assign stencil_pass = test_passes(state.stencil_func, masked_ref < masked_stencil,
                                    masked_ref == masked_stencil);
  assign depth_pass = test_passes(state.depth_func, incoming_depth < old_depth,
                                  incoming_depth == old_depth);

  always_comb begin
    logic [2:0] op [3];
    op[0] = state.stencil_sfail;
    op[1] = state.stencil_zfail;
    op[2] = state.stencil_zpass;
    for (int c = 0; c < 3; c++) begin
      candidate[c] = (old_stencil & ~state.write_mask)
                   | (stencil_result(op[c], old_stencil, s3_stencil_ref) & state.write_mask);
      candidate_differs[c] = (candidate[c] != old_stencil);
    end
  end

  assign outcome = !stencil_pass ? 2'd0 : !depth_pass ? 2'd1 : 2'd2;
  assign new_stencil = covered ? candidate[outcome] : old_stencil;
  assign pass = covered & stencil_pass & depth_pass;
  assign written = pass & state.depth_write;

  // Results and history, one group per half
  for (genvar h = 0; h < HALVES; h++) begin : g_half
    logic [DEPTH_W-1:0] depth_q [HISTORY];
    logic [7:0] stencil_q [HISTORY];
    logic pass_q;
    logic written_q;
    logic changed_q;

    zrop_clock_gate u_result_gate (
      .clk         (lane_clk),
      .enable      ((s3_valid & (s3_half == HALF_W'(h))) | gates_open),
      .test_enable (scan_en),
      .gated_clk   (result_clk[h])
    );

    always_ff @(posedge result_clk[h]) begin
      depth_q[0] <= written ? incoming_depth : old_depth;
      stencil_q[0] <= new_stencil;
      for (int e = 1; e < HISTORY; e++) begin
        depth_q[e] <= depth_q[e-1];
        stencil_q[e] <= stencil_q[e-1];
      end
      pass_q <= pass;
      written_q <= written;
      changed_q <= written | (covered & candidate_differs[outcome]);
    end

    assign result_depth[h] = depth_q[0];
    assign result_stencil[h] = stencil_q[0];
    assign result_pass[h] = pass_q;
    assign result_written[h] = written_q;
    assign result_changed[h] = changed_q;
  end

endmodule

// Merge and recompress

module zrop_merge
  import zrop_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Newest line of the tile, with the quad's plane and position, taken one cycle before MG1
  input  logic                     base_load,
  input  logic [LINE_W-1:0]        newest_line,
  input  plane_t                   newest_plane,
  input  logic [1:0]               newest_pos,

  // MG1: sample results from the lanes
  input  logic                     mg1_valid,
  input  logic [15:0][DEPTH_W-1:0] sample_depth,
  input  logic [15:0][7:0]         sample_stencil,
  input  logic [15:0]              sample_pass,
  input  logic [15:0]              sample_written,
  input  logic [15:0]              sample_changed,

  // MG2: allocation and the merged line
  input  logic                     mg2_valid,
  input  logic                     mg2_raw,
  output logic [LINE_W-1:0]        merged_line,
  output logic                     merged_changed,
  output logic                     merged_expand,
  output logic [15:0]              merged_mask
);

  // Open every gate in reset. The enable takes a registered copy of the reset, to keep the reset tree
  // off the enable paths; a reset lasts at least 4 cycles, so the one-cycle lag is harmless.
  logic gates_open;

  always_ff @(posedge clk) begin
    gates_open <= ~rst_n;
  end

  logic unit_clk;
  logic base_clk;
  logic mg1_clk;

  zrop_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (base_load | mg1_valid | mg2_valid | gates_open),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  zrop_clock_gate u_base_gate (
    .clk         (unit_clk),
    .enable      (base_load | gates_open),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  zrop_clock_gate u_mg1_gate (
    .clk         (unit_clk),
    .enable      (mg1_valid | gates_open),
    .test_enable (scan_en),
    .gated_clk   (mg1_clk)
  );

  // Fields of the newest line
  logic [1:0] newest_selectors [64];
  plane_t newest_entry_plane [4];
  logic [3:0] newest_used;
  logic [15:0][1:0] newest_current;
  logic [3:0] newest_plane_is_entry;
  logic [3:0][3:0] newest_entries_equal;

  always_comb begin
    newest_used = '0;
    for (int n = 0; n < 64; n++) begin
      newest_selectors[n] = newest_line[384 + 2 * n +: 2];
      newest_used[newest_selectors[n]] = 1'b1;
    end
    for (int k = 0; k < 4; k++) begin
      newest_entry_plane[k] = newest_line[ENTRY_W * k +: PLANE_W];
    end
    for (int m = 0; m < 16; m++) begin
      newest_current[m] = newest_selectors[{newest_pos, 4'(m)}];
    end
  end

  // Compare planes once, ahead of MG1, then work on entry codes
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      newest_plane_is_entry[k] = (newest_plane == newest_entry_plane[k]);
      for (int j = 0; j < 4; j++) begin
        newest_entries_equal[k][j] = (newest_entry_plane[k] == newest_entry_plane[j]);
      end
    end
  end

  // The base and its plane compares hold from MG1 through MG2
  logic [LINE_W-1:0] base;
  plane_t plane;
  logic [3:0] position;
  logic [3:0] used;
  logic [1:0] current [16];
  logic [3:0] plane_is_entry;
  logic [3:0][3:0] entries_equal;

  always_ff @(posedge base_clk) begin
    base <= newest_line;
    plane <= newest_plane;
    position <= one_hot(newest_pos);
    used <= newest_used;
    for (int m = 0; m < 16; m++) begin
      current[m] <= newest_current[m];
    end
    plane_is_entry <= newest_plane_is_entry;
    entries_equal <= newest_entries_equal;
  end

  logic [7:0] entry_stencil [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      entry_stencil[k] = base[ENTRY_W * k + PLANE_W +: 8];
    end
  end

  // Match each changed value against the used entries and against earlier samples
  logic [15:0][3:0] match;
  logic [15:0] matched;
  logic [15:0][1:0] match_entry;
  logic [15:0] need;
  logic [15:0][15:0] same;
  logic [15:0] first;

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      for (int k = 0; k < 4; k++) begin
        match[m][k] = used[k] & (sample_stencil[m] == entry_stencil[k])
                    & (sample_written[m] ? plane_is_entry[k] : entries_equal[current[m]][k]);
      end
      matched[m] = |match[m];
      match_entry[m] = match[m][0] ? 2'd0 : match[m][1] ? 2'd1 : match[m][2] ? 2'd2 : 2'd3;
      need[m] = sample_changed[m] & ~matched[m];
    end

    for (int m = 0; m < 16; m++) begin
      for (int j = 0; j < 16; j++) begin
        same[m][j] = 1'b0;
        if (j < m) begin
          if (sample_written[m] & sample_written[j]) begin
            same[m][j] = 1'b1;
          end else if (sample_written[m]) begin
            same[m][j] = plane_is_entry[current[j]];
          end else if (sample_written[j]) begin
            same[m][j] = plane_is_entry[current[m]];
          end else begin
            same[m][j] = entries_equal[current[m]][current[j]];
          end
          same[m][j] = same[m][j] & (sample_stencil[m] == sample_stencil[j]);
        end
      end
    end

    for (int m = 0; m < 16; m++) begin
      first[m] = need[m];
      for (int j = 0; j < m; j++) begin
        if (need[j] & same[m][j]) begin
          first[m] = 1'b0;
        end
      end
    end
  end

  // MG1 to MG2 registers
  logic [15:0][DEPTH_W-1:0] depth_q;
  logic [15:0][7:0] stencil_q;
  logic [15:0] pass_q;
  logic [15:0] written_q;
  logic [15:0] changed_q;
  logic [15:0] matched_q;
  logic [15:0][1:0] match_entry_q;
  logic [15:0] need_q;
  logic [15:0][15:0] same_q;
  logic [15:0] first_q;

  always_ff @(posedge mg1_clk) begin
    depth_q <= sample_depth;
    stencil_q <= sample_stencil;
    pass_q <= sample_pass;
    written_q <= sample_written;
    changed_q <= sample_changed;
    matched_q <= matched;
    match_entry_q <= match_entry;
    need_q <= need;
    same_q <= same;
    first_q <= first;
  end

  // Count new values ahead of each sample, as thermometer codes saturating at 4
  function automatic logic [3:0] add_counts(input logic [3:0] a, input logic [3:0] b);
    logic [4:0] x;
    logic [4:0] y;
    logic [3:0] sum;
    x = {a, 1'b1};
    y = {b, 1'b1};
    for (int k = 1; k <= 4; k++) begin
      sum[k-1] = 1'b0;
      for (int i = 0; i <= k; i++) begin
        sum[k-1] = sum[k-1] | (x[i] & y[k-i]);
      end
    end
    return sum;
  endfunction

  logic [15:0][3:0] inclusive;
  logic [15:0][3:0] ahead;

  always_comb begin
    logic [15:0][3:0] level;
    for (int m = 0; m < 16; m++) begin
      inclusive[m] = {3'b0, first_q[m]};
    end
    for (int d = 1; d < 16; d = d * 2) begin
      level = inclusive;
      for (int m = 0; m < 16; m++) begin
        if (m >= d) begin
          inclusive[m] = add_counts(level[m], level[m-d]);
        end
      end
    end
    ahead[0] = '0;
    for (int m = 1; m < 16; m++) begin
      ahead[m] = inclusive[m-1];
    end
  end

  // Rank of each free entry among the free entries
  logic [3:0] free;
  logic [3:0][3:0] free_ahead;
  logic [3:0] free_total;

  assign free = ~used;

  always_comb begin
    logic [3:0] running;
    running = '0;
    for (int k = 0; k < 4; k++) begin
      free_ahead[k] = running;
      running = add_counts(running, {3'b0, free[k]});
    end
    free_total = running;
  end

  // Expand when the new values outnumber the free entries
  logic expand;

  always_comb begin
    expand = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (inclusive[15][k] & ~free_total[k]) begin
        expand = 1'b1;
      end
    end
  end

  // Entry for each changed sample: its match, else the free entry of its value's rank
  logic [15:0][3:0] rank;
  logic [15:0][1:0] new_selector;

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      logic [15:0] leader;
      logic found;
      leader = '0;
      found = 1'b0;
      for (int j = 0; j <= m; j++) begin
        if (!found & need_q[j] & ((j == m) | same_q[m][j])) begin
          leader[j] = 1'b1;
          found = 1'b1;
        end
      end
      rank[m] = '0;
      for (int j = 0; j <= m; j++) begin
        if (leader[j]) begin
          rank[m] = rank[m] | ahead[j];
        end
      end
      new_selector[m] = current[m];
      if (changed_q[m]) begin
        if (matched_q[m]) begin
          new_selector[m] = match_entry_q[m];
        end else begin
          for (int k = 0; k < 4; k++) begin
            if (free[k] & (free_ahead[k] == rank[m])) begin
              new_selector[m] = 2'(k);
            end
          end
        end
      end
    end
  end

  // New entry contents: pick the short code of the first sample of the entry's rank, then its plane
  logic [3:0][ENTRY_W-1:0] new_entry;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic taken;
      logic [7:0] code_stencil;
      logic code_written;
      logic [1:0] code_current;
      plane_t code_plane;
      taken = 1'b0;
      code_stencil = '0;
      code_written = 1'b0;
      code_current = '0;
      for (int m = 0; m < 16; m++) begin
        if (free[k] & first_q[m] & (ahead[m] == free_ahead[k])) begin
          taken = 1'b1;
          code_stencil = code_stencil | stencil_q[m];
          code_written = code_written | written_q[m];
          code_current = code_current | current[m];
        end
      end
      code_plane = code_written ? plane : plane_t'(base[ENTRY_W * code_current +: PLANE_W]);
      new_entry[k] = taken ? {code_stencil, code_plane} : base[ENTRY_W * k +: ENTRY_W];
    end
  end

  // Merged compressed line, or the raw row of the quad's results
  logic [LINE_W-1:0] compressed_line;
  logic [LINE_W-1:0] raw_row;

  always_comb begin
    compressed_line = base;
    for (int k = 0; k < 4; k++) begin
      compressed_line[ENTRY_W * k +: ENTRY_W] = new_entry[k];
    end
    for (int p = 0; p < 4; p++) begin
      for (int m = 0; m < 16; m++) begin
        if (position[p]) begin
          compressed_line[384 + 2 * (16 * p + m) +: 2] = new_selector[m];
        end
      end
    end
    for (int m = 0; m < 16; m++) begin
      raw_row[SAMPLE_W * m +: SAMPLE_W] = {stencil_q[m], depth_q[m]};
    end
  end

  assign merged_line = (mg2_raw | expand) ? raw_row : compressed_line;
  assign merged_changed = |changed_q;
  assign merged_expand = mg2_valid & ~mg2_raw & expand;
  assign merged_mask = pass_q;

endmodule

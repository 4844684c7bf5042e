// Tile cache and pipeline control

module zrop_tile_cache
  import zrop_pkg::*;
#(
  parameter int LANES = 8,
  localparam int HALVES = issue_interval(LANES),
  localparam int HALF_W = half_width(LANES),
  localparam int HISTORY = history_depth(LANES)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Issue from the quad input
  input  logic                    issue_valid,
  input  logic [PTR_W-1:0]        issue_ptr,
  input  quad_t                   issue_quad,
  input  quad_t                   entries [QUADS],
  input  logic                    admitted_empty,
  input  logic                    buffer_empty,
  output logic                    issue_block,
  output logic                    discard,
  output logic [PTR_W-1:0]        discard_ptr,
  output logic                    retire,

  // Raw store
  output logic [SET_W-1:0]        lookup_set,
  input  logic [1:0]              lookup_raw,
  input  logic [1:0][SLOT_W-1:0]  lookup_slot,
  output logic                    raw_read,
  output logic [5:0]              raw_read_address,
  output logic                    raw_write,
  output logic [5:0]              raw_write_address,
  output logic [LINE_W-1:0]       raw_write_data,
  input  logic [LINE_W-1:0]       raw_read_data,
  input  logic [SLOT_W-1:0]       free_slot,
  input  logic                    slot_available,
  input  logic [SLOT_W-1:0]       oldest_slot,
  input  logic [SET_W:0]          oldest_owner,
  output logic                    slot_take,
  output logic [SLOT_W-1:0]       take_slot,
  output logic [SET_W:0]          take_owner,
  output logic                    slot_release,
  output logic [SLOT_W-1:0]       release_slot,
  output logic                    release_all,

  // Fill and evict
  output logic                    writeback_start,
  output logic                    writeback_window,
  output logic [TILE_W-1:0]       writeback_tile,
  output logic                    writeback_raw,
  output logic [SET_W:0]          writeback_line,
  output logic [SLOT_W-1:0]       writeback_slot,
  input  logic                    writeback_done,
  output logic                    fill_start,
  output logic [TILE_W-1:0]       fill_tile,
  output logic [SET_W:0]          fill_line,
  input  logic                    fill_done,
  input  logic                    fill_raw,
  input  logic                    writes_idle,
  input  logic [3:0]              beat_stripe_enable,
  input  logic                    beat_stripe_write,
  input  logic [SET_W:0]          beat_stripe_address,
  input  logic [255:0]            beat_stripe_write_data,
  output logic [LINE_W-1:0]       stripe_read_data,

  // Lanes
  output logic [LINE_W-1:0]       line,
  output logic                    lanes_active,
  output logic                    sel_next_valid,
  output logic [HALF_W-1:0]       sel_next_half,
  output logic [1:0]              sel_next_pos,
  output logic                    sel_next_raw,
  output logic                    s2_next_valid,
  output logic [HALF_W-1:0]       s2_next_half,
  output logic                    s3_next_valid,
  output logic [HALF_W-1:0]       s3_next_half,
  output logic [LANES-1:0][SELECT_COPIES-1:0][3:0] lane_selects,
  output plane_t                  s1_plane,
  output logic [HISTORY-1:0]      s2_forward,
  output logic [15:0]             s3_coverage,
  output logic [7:0]              s3_stencil_ref,

  // Merge
  output logic                    base_load,
  output logic [LINE_W-1:0]       newest_line,
  output plane_t                  newest_plane,
  output logic [1:0]              newest_pos,
  output logic                    mg1_valid,
  output logic                    mg2_valid,
  output logic                    mg2_raw,
  input  logic [LINE_W-1:0]       merged_line,
  input  logic                    merged_changed,
  input  logic                    merged_expand,

  // Mask queue and configuration
  output logic                    mask_push,
  input  logic                    mask_empty,
  input  logic                    flush_start,
  output logic                    flush_done,
  output logic                    pipeline_empty,
  output logic                    block_idle,
  output logic                    event_expand
);

  // Open every gate in reset. The enable takes a registered copy of the reset, to keep the reset tree
  // off the enable paths; a reset lasts at least 4 cycles, so the one-cycle lag is harmless.
  logic gates_open;

  always_ff @(posedge clk) begin
    gates_open <= ~rst_n;
  end

  // Lane stages of the first half, with S1 between SEL and S2. The own line is copied from the line register at
  // COPY, its last cycle there, and read at NEWEST.
  localparam int SEL = 3;
  localparam int S2 = 5;
  localparam int S3 = 6;
  localparam int COPY = 2 + HALVES;
  localparam int NEWEST = 5 + HALVES;
  localparam int MG1 = merge1_stage(LANES);
  localparam int MG2 = MG1 + 1;
  localparam int WB = write_stage(LANES);

  typedef struct packed {
    logic               valid;
    logic               pseudo;
    logic [PTR_W-1:0]   ptr;
    logic [TILE_W-1:0]  tile;
    logic [1:0]         pos;
    logic               way;
    logic               raw;
    logic               out_raw;
    logic [SLOT_W-1:0]  slot;
    logic               write;
  } stage_t;

  typedef struct packed {
    logic [TILE_W-1:0]  tile;
    logic               raw;
    logic [1:0]         pos;
  } line_tag_t;

  typedef enum logic [4:0] {
    IDLE,
    DRAIN,
    MISS_TAG,
    MISS_VICTIM,
    MISS_WRITEBACK,
    MISS_FREE,
    FILL,
    FILL_WAIT,
    EXPAND_ISSUE,
    EXPAND_WAIT,
    CHECK_SLOTS,
    EVICT_TAG,
    EVICT_DECIDE,
    EVICT_WRITEBACK,
    EVICT_FREE,
    FLUSH_SCAN,
    FLUSH_WAY,
    FLUSH_WRITEBACK,
    FLUSH_CLEAR,
    FLUSH_ACK,
    DONE
  } state_t;

  typedef enum logic [1:0] {
    JOB_MISS,
    JOB_EXPAND,
    JOB_FLUSH
  } job_t;

  state_t state;
  job_t job;
  stage_t stage [1:WB];
  logic miss_request;
  logic expand_request;
  logic miss_pulse;
  logic expand_pulse;
  logic pipe_busy;
  logic clear_history;
  logic maintenance;

  // Cache state bits
  logic [255:0] line_valid;
  logic [255:0] line_dirty;
  logic [127:0] lru_way;

  // Tag SRAM
  logic tag_enable;
  logic tag_write;
  logic [SET_W-1:0] tag_address;
  logic [63:0] tag_write_data;
  logic [63:0] tag_read_data;

  zrop_sram_tag u_tag_sram (
    .clk        (clk),
    .enable     (tag_enable),
    .write      (tag_write),
    .address    (tag_address),
    .write_data (tag_write_data),
    .read_data  (tag_read_data)
  );

  // Line stripes
  logic [3:0] stripe_enable;
  logic [3:0] stripe_write;
  logic [SET_W:0] stripe_address [4];
  logic [127:0] stripe_write_data [4];

  for (genvar k = 0; k < 4; k++) begin : g_stripe
    zrop_sram_stripe u_sram (
      .clk        (clk),
      .enable     (stripe_enable[k]),
      .write      (stripe_write[k]),
      .address    (stripe_address[k]),
      .write_data (stripe_write_data[k]),
      .read_data  (stripe_read_data[128 * k +: 128])
    );
  end

  // TAG stage: slots of both ways, looked up during issue or for the sequencer
  logic lookup_clk;
  logic [1:0] tag_raw;
  logic [1:0][SLOT_W-1:0] tag_slot;

  logic lookup_load;

  zrop_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (lookup_load | gates_open),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    tag_raw <= lookup_raw;
    tag_slot <= lookup_slot;
  end

  // Tag compare
  logic [SET_W-1:0] tag_set;
  logic [1:0] way_hit;
  logic hit;
  logic hit_way;
  logic kill_young;
  stage_t tag_result;

  assign tag_set = stage[1].tile[SET_W-1:0];
  assign kill_young = miss_request | expand_request;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      way_hit[w] = line_valid[{tag_set, 1'(w)}]
                 & (tag_read_data[32 * w +: TAG_W] == stage[1].tile[TILE_W-1:SET_W]);
    end
    hit = |way_hit;
    hit_way = ~way_hit[0];
    tag_result = stage[1];
    if (!stage[1].pseudo) begin
      tag_result.way = hit_way;
      tag_result.raw = tag_raw[hit_way];
      tag_result.out_raw = tag_raw[hit_way];
      tag_result.slot = tag_slot[hit_way];
    end
    tag_result.valid = stage[1].valid & (hit | stage[1].pseudo) & ~kill_young;
  end

  logic miss_detect;

  assign miss_detect = stage[1].valid & ~stage[1].pseudo & ~hit & ~kill_young;

  // Pseudo-quads of an expansion enter at TAG
  logic pseudo_issue;
  logic [1:0] pseudo_pos;
  logic [SET_W-1:0] expand_set;
  logic expand_way;
  logic [1:0] expand_pos;
  logic [SLOT_W-1:0] expand_slot;

  // Stage records
  logic expand_detect;
  stage_t merge_result;

  always_comb begin
    merge_result = stage[MG2];
    merge_result.write = stage[MG2].pseudo | merged_changed | merged_expand;
    if (merged_expand) begin
      merge_result.out_raw = 1'b1;
      merge_result.slot = free_slot;
    end
  end

  assign expand_detect = stage[MG2].valid & ~stage[MG2].pseudo & merged_expand;

  logic [WB:1] valid_next;

  always_comb begin
    valid_next[1] = issue_valid | pseudo_issue;
    valid_next[2] = tag_result.valid;
    for (int k = 3; k <= WB; k++) begin
      valid_next[k] = stage[k-1].valid & ~(expand_pulse & (k <= MG2 + 1));
    end
  end

  logic [WB:1] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= valid_next;
    end
  end

  // Stage fields, each group clocked only when the stage before holds a quad
  localparam int FIELDS = $bits(stage_t) - 1;

  logic [FIELDS-1:0] issue_fields;

  always_comb begin
    if (pseudo_issue) begin
      issue_fields = {1'b1, PTR_W'(0), TILE_W'(expand_set), pseudo_pos, expand_way, 1'b0, 1'b1, expand_slot,
                      1'b0};
    end else begin
      issue_fields = {1'b0, issue_ptr, issue_quad.tile, issue_quad.pos, 1'b0, 1'b0, 1'b0, SLOT_W'(0), 1'b0};
    end
  end

  for (genvar k = 1; k <= WB; k++) begin : g_stage
    logic load;
    logic [FIELDS-1:0] fields_next;
    logic [FIELDS-1:0] fields;
    logic fields_clk;

    if (k == 1) begin : g_issue
      assign load = issue_valid | pseudo_issue;
      assign fields_next = issue_fields;
    end else if (k == 2) begin : g_tag
      assign load = stage[1].valid;
      assign fields_next = tag_result[FIELDS-1:0];
    end else if (k == MG2 + 1) begin : g_merged
      assign load = stage[MG2].valid;
      assign fields_next = merge_result[FIELDS-1:0];
    end else begin : g_shift
      assign load = stage[k-1].valid;
      assign fields_next = stage[k-1][FIELDS-1:0];
    end

    zrop_clock_gate u_fields_gate (
      .clk         (clk),
      .enable      (load | gates_open),
      .test_enable (scan_en),
      .gated_clk   (fields_clk)
    );

    always_ff @(posedge fields_clk) begin
      fields <= fields_next;
    end

    assign stage[k] = {stage_valid[k], fields};
  end

  always_comb begin
    pipe_busy = 1'b0;
    for (int k = 1; k <= WB; k++) begin
      pipe_busy = pipe_busy | stage[k].valid;
    end
  end

  // Merged lines, youngest first, kept until two younger ones displace them
  logic [LINE_W-1:0] merged [2];
  logic [1:0] merged_valid;
  line_tag_t merged_tag [2];
  logic merged_clk;

  zrop_clock_gate u_merged_gate (
    .clk         (clk),
    .enable      (stage[MG2].valid | gates_open),
    .test_enable (scan_en),
    .gated_clk   (merged_clk)
  );

  always_ff @(posedge merged_clk) begin
    merged[0] <= merged_line;
    merged[1] <= merged[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_history) begin
      merged_valid <= '0;
    end else if (stage[MG2].valid) begin
      merged_valid <= {merged_valid[0], ~stage[MG2].pseudo & ~merged_expand};
    end
  end

  always_ff @(posedge merged_clk) begin
    merged_tag[0] <= '{tile: stage[MG2].tile, raw: stage[MG2].raw, pos: stage[MG2].pos};
    merged_tag[1] <= merged_tag[0];
  end

  function automatic logic tag_matches(input logic valid, input line_tag_t tag, input logic [TILE_W-1:0] tile,
                                       input logic raw, input logic [1:0] pos);
    return valid & (tag.tile == tile) & (tag.raw == raw) & (~raw | (tag.pos == pos));
  endfunction

  // RD: SRAM line, or the youngest merged line of the same tile
  logic [1:0] read_forward;
  logic line_clk;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      read_forward[e] = ~stage[2].pseudo
                      & tag_matches(merged_valid[e], merged_tag[e], stage[2].tile, stage[2].raw, stage[2].pos);
    end
  end

  zrop_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (stage[2].valid | gates_open),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  logic [LINE_W-1:0] line_next;

  always_comb begin
    if (read_forward[0]) begin
      line_next = merged[0];
    end else if (read_forward[1]) begin
      line_next = merged[1];
    end else if (stage[2].raw) begin
      line_next = raw_read_data;
    end else begin
      line_next = stripe_read_data;
    end
  end

  always_ff @(posedge line_clk) begin
    line <= line_next;
  end

  // Pick each lane's selectors while the line is read, one half per cycle, so that SEL starts at the entry select.
  // A lane takes its selector one-hot, in a copy for each plane field and the stencil, to keep the load of each
  // register bit small.
  logic [LANES-1:0][HALVES-1:1][1:0] later_selectors;
  logic selector_clk;
  logic selector_shift;

  always_comb begin
    selector_shift = 1'b0;
    for (int h = 0; h < HALVES - 1; h++) begin
      selector_shift = selector_shift | stage[SEL + h].valid;
    end
  end

  zrop_clock_gate u_selector_gate (
    .clk         (clk),
    .enable      (stage[2].valid | selector_shift | gates_open),
    .test_enable (scan_en),
    .gated_clk   (selector_clk)
  );

  always_ff @(posedge selector_clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (stage[2].valid) begin
        for (int h = 1; h < HALVES; h++) begin
          later_selectors[i][h] <= line_next[384 + 2 * (16 * stage[2].pos + (h * LANES + i) % 16) +: 2];
        end
        lane_selects[i] <= {SELECT_COPIES{one_hot(line_next[384 + 2 * (16 * stage[2].pos + i % 16) +: 2])}};
      end else begin
        for (int h = 1; h < HALVES - 1; h++) begin
          later_selectors[i][h] <= later_selectors[i][h + 1];
        end
        lane_selects[i] <= {SELECT_COPIES{one_hot(later_selectors[i][1])}};
      end
    end
  end

  // Own line kept for the merge
  logic [LINE_W-1:0] own_line;
  logic copy_clk;
  logic copy_first;
  logic [LINE_W-1:0] base_copy;

  zrop_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      ((stage[COPY].valid & ~stage[COPY].out_raw & copy_first) | gates_open),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    own_line <= line;
  end

  // At an interval of 2 the next quad copies its line before this one reads its copy, so alternate issues keep
  // their copies in two registers. The choice rides beside the stage records from issue to NEWEST.
  if (HALVES == 2) begin : g_second_base
    logic next_second;
    logic [NEWEST:1] takes_second;
    logic [LINE_W-1:0] second_line;
    logic choice_clk;
    logic second_clk;

    // Alternate the register at every issue from the quad buffer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        next_second <= 1'b0;
      end else if (issue_valid) begin
        next_second <= ~next_second;
      end
    end

    // Carry each quad's choice to NEWEST
    zrop_clock_gate u_choice_gate (
      .clk         (clk),
      .enable      (issue_valid | (|stage_valid[NEWEST-1:1]) | gates_open),
      .test_enable (scan_en),
      .gated_clk   (choice_clk)
    );

    always_ff @(posedge choice_clk) begin
      takes_second <= {takes_second[NEWEST-1:1], next_second};
    end

    // Copy into the second register
    zrop_clock_gate u_second_gate (
      .clk         (clk),
      .enable      ((stage[COPY].valid & ~stage[COPY].out_raw & takes_second[COPY]) | gates_open),
      .test_enable (scan_en),
      .gated_clk   (second_clk)
    );

    always_ff @(posedge second_clk) begin
      second_line <= line;
    end

    assign copy_first = ~takes_second[COPY];
    assign base_copy = takes_second[NEWEST] ? second_line : own_line;
  end else begin : g_one_base
    assign copy_first = 1'b1;
    assign base_copy = own_line;
  end

  // Newest line of the tile; every older quad on it has merged by now
  logic [1:0] newest_forward;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      newest_forward[e] = tag_matches(merged_valid[e], merged_tag[e], stage[NEWEST].tile, 1'b0,
                                      stage[NEWEST].pos);
    end
    if (newest_forward[0]) begin
      newest_line = merged[0];
    end else if (newest_forward[1]) begin
      newest_line = merged[1];
    end else begin
      newest_line = base_copy;
    end
  end

  assign base_load = stage[NEWEST].valid & ~stage[NEWEST].out_raw;
  assign newest_plane = entries[stage[NEWEST].ptr[PTR_W-2:0]].plane;
  assign newest_pos = stage[NEWEST].pos;

  // Lane controls for the next cycle; each lane registers its own copy
  always_comb begin
    sel_next_valid = 1'b0;
    sel_next_half = '0;
    sel_next_pos = stage[SEL - 1].pos;
    sel_next_raw = stage[SEL - 1].raw;
    s2_next_valid = 1'b0;
    s2_next_half = '0;
    s3_next_valid = 1'b0;
    s3_next_half = '0;
    for (int h = 0; h < HALVES; h++) begin
      if (valid_next[SEL + h]) begin
        sel_next_valid = 1'b1;
        sel_next_half = HALF_W'(h);
        sel_next_pos = stage[SEL + h - 1].pos;
        sel_next_raw = stage[SEL + h - 1].raw;
      end
      if (valid_next[S2 + h]) begin
        s2_next_valid = 1'b1;
        s2_next_half = HALF_W'(h);
      end
      if (valid_next[S3 + h]) begin
        s3_next_valid = 1'b1;
        s3_next_half = HALF_W'(h);
      end
    end
    lanes_active = 1'b0;
    for (int k = SEL - 1; k < S3 + HALVES; k++) begin
      lanes_active = lanes_active | stage[k].valid;
    end
  end

  // Quad fields for the lanes, read from the quad buffer once per quad
  logic plane_clk;
  logic test_clk;

  zrop_clock_gate u_plane_gate (
    .clk         (clk),
    .enable      (stage[SEL].valid | gates_open),
    .test_enable (scan_en),
    .gated_clk   (plane_clk)
  );

  zrop_clock_gate u_test_gate (
    .clk         (clk),
    .enable      (stage[S2].valid | gates_open),
    .test_enable (scan_en),
    .gated_clk   (test_clk)
  );

  always_ff @(posedge plane_clk) begin
    s1_plane <= entries[stage[SEL].ptr[PTR_W-2:0]].plane;
  end

  always_ff @(posedge test_clk) begin
    s3_coverage <= stage[S2].pseudo ? '0 : entries[stage[S2].ptr[PTR_W-2:0]].coverage;
    s3_stencil_ref <= entries[stage[S2].ptr[PTR_W-2:0]].stencil_ref;
  end

  // Lane result tags, one list per half, youngest first
  logic [HALVES-1:0][HISTORY-1:0] result_valid;
  logic [TILE_W-1:0] result_tile [HALVES][HISTORY];
  logic [1:0] result_pos [HALVES][HISTORY];

  for (genvar h = 0; h < HALVES; h++) begin : g_result_view
    for (genvar e = 0; e < HISTORY; e++) begin : g_entry
      assign result_tile[h][e] = g_result_tag[h].tile_q[e];
      assign result_pos[h][e] = g_result_tag[h].pos_q[e];
    end
  end

  for (genvar h = 0; h < HALVES; h++) begin : g_result_tag
    logic push;
    logic tag_clk;
    logic [TILE_W-1:0] tile_q [HISTORY];
    logic [1:0] pos_q [HISTORY];

    assign push = stage[S3 + h].valid;

    zrop_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (push | gates_open),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n || clear_history) begin
        result_valid[h] <= '0;
      end else if (push) begin
        result_valid[h] <= {result_valid[h][HISTORY-2:0], ~stage[S3 + h].pseudo};
      end
    end

    always_ff @(posedge tag_clk) begin
      tile_q[0] <= stage[S3 + h].tile;
      pos_q[0] <= stage[S3 + h].pos;
      for (int e = 1; e < HISTORY; e++) begin
        tile_q[e] <= tile_q[e-1];
        pos_q[e] <= pos_q[e-1];
      end
    end
  end

  // Match at S2, against tags that move only with the results they name
  always_comb begin
    logic found;
    s2_forward = '0;
    found = 1'b0;
    for (int h = 0; h < HALVES; h++) begin
      if (stage[S2 + h].valid & ~stage[S2 + h].pseudo) begin
        for (int e = 0; e < HISTORY; e++) begin
          if (!found && result_valid[h][e] && (result_tile[h][e] == stage[S2 + h].tile)
              && (result_pos[h][e] == stage[S2 + h].pos)) begin
            s2_forward[e] = 1'b1;
            found = 1'b1;
          end
        end
      end
    end
  end

  // Merge stages
  assign mg1_valid = stage[MG1].valid;
  assign mg2_valid = stage[MG2].valid;
  assign mg2_raw = stage[MG2].out_raw;
  assign retire = stage[MG2].valid & ~stage[MG2].pseudo;
  assign mask_push = retire;

  // WB: the merged line to the stripes, or a quad row to the raw buffers
  logic write_back;
  logic [SET_W:0] write_line;
  logic tag_read_stripes;

  assign write_back = stage[WB].valid & stage[WB].write;
  assign write_line = {stage[WB].tile[SET_W-1:0], stage[WB].way};
  assign tag_read_stripes = stage[1].valid & ((hit & ~tag_raw[hit_way]) | stage[1].pseudo) & ~kill_young;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      stripe_enable[k] = 1'b0;
      stripe_write[k] = 1'b0;
      stripe_address[k] = beat_stripe_address;
      stripe_write_data[k] = beat_stripe_write_data[128 * (k % 2) +: 128];
      if (write_back & ~stage[WB].out_raw) begin
        stripe_enable[k] = 1'b1;
        stripe_write[k] = 1'b1;
        stripe_address[k] = write_line;
        stripe_write_data[k] = merged[0][128 * k +: 128];
      end else if (tag_read_stripes) begin
        stripe_enable[k] = 1'b1;
        stripe_address[k] = {tag_set, stage[1].pseudo ? stage[1].way : hit_way};
      end else if (beat_stripe_enable[k]) begin
        stripe_enable[k] = 1'b1;
        stripe_write[k] = beat_stripe_write;
      end
    end
  end

  assign raw_read = stage[1].valid & ~stage[1].pseudo & hit & tag_raw[hit_way] & ~kill_young;
  assign raw_read_address = {tag_slot[hit_way], stage[1].pos};
  assign raw_write = write_back & stage[WB].out_raw;
  assign raw_write_address = {stage[WB].slot, stage[WB].pos};
  assign raw_write_data = merged[0];

  // Maintenance registers
  logic [SET_W-1:0] job_set;
  logic [TILE_W-1:0] miss_tile;
  logic [PTR_W-1:0] miss_ptr;
  logic [PTR_W-1:0] expand_ptr;
  logic victim_way;
  logic victim_valid;
  logic victim_raw;
  logic [SLOT_W-1:0] victim_slot;
  logic [TAG_W-1:0] other_tag;
  logic [TILE_W-1:0] victim_tile;
  logic flush_way;
  logic [3:0] issue_count;
  logic [SLOT_W-1:0] evict_slot;
  logic [SET_W:0] evict_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_request <= 1'b0;
      expand_request <= 1'b0;
      miss_pulse <= 1'b0;
      expand_pulse <= 1'b0;
      event_expand <= 1'b0;
    end else begin
      miss_pulse <= miss_detect;
      expand_pulse <= expand_detect;
      event_expand <= expand_detect;
      if (clear_history) begin
        miss_request <= 1'b0;
        expand_request <= 1'b0;
      end else begin
        if (miss_detect) begin
          miss_request <= 1'b1;
        end
        if (expand_detect) begin
          expand_request <= 1'b1;
        end
      end
    end
  end

  // Sequencer data, clocked only around a miss, an expansion or a flush
  logic sequencer_clk;

  zrop_clock_gate u_sequencer_gate (
    .clk         (clk),
    .enable      (maintenance | miss_detect | expand_detect | miss_request | expand_request | flush_start
                  | gates_open),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clk)
  );

  always_ff @(posedge sequencer_clk) begin
    if (miss_detect) begin
      miss_tile <= stage[1].tile;
      miss_ptr <= stage[1].ptr;
    end
    if (expand_detect) begin
      expand_set <= stage[MG2].tile[SET_W-1:0];
      expand_way <= stage[MG2].way;
      expand_pos <= stage[MG2].pos;
      expand_slot <= free_slot;
      expand_ptr <= stage[MG2].ptr + PTR_W'(1);
    end
  end

  // Younger quads leave the pipeline and wait in the quad buffer for replay
  assign discard = miss_pulse | expand_pulse;
  assign discard_ptr = expand_pulse ? expand_ptr : miss_ptr;

  // Victim: an invalid way, else the least recently used
  logic victim_valid_now;
  logic victim_dirty_now;
  logic victim_way_now;

  assign victim_way_now = ~line_valid[{job_set, 1'b0}] ? 1'b0
                        : ~line_valid[{job_set, 1'b1}] ? 1'b1
                        : lru_way[job_set];
  assign victim_valid_now = line_valid[{job_set, victim_way_now}];
  assign victim_dirty_now = line_dirty[{job_set, victim_way_now}];

  // Dirty lines of the set and way under the flush
  logic set_dirty;
  logic way_dirty;

  assign set_dirty = |(line_valid[{job_set, 1'b0} +: 2] & line_dirty[{job_set, 1'b0} +: 2]);
  assign way_dirty = line_valid[{job_set, flush_way}] & line_dirty[{job_set, flush_way}];

  // Sequencer
  logic [TAG_W-1:0] read_tag [2];

  assign read_tag[0] = tag_read_data[TAG_W-1:0];
  assign read_tag[1] = tag_read_data[32 +: TAG_W];
  assign maintenance = (state != IDLE);
  assign issue_block = maintenance | miss_request | expand_request;
  assign clear_history = (state == DRAIN) & ~pipe_busy;

  // One pseudo-quad per issue interval for each other position
  assign pseudo_pos = issue_count[3:2];
  assign pseudo_issue = (state == EXPAND_ISSUE) & (issue_count[1:0] == 2'd0) & (pseudo_pos != expand_pos);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      job <= JOB_MISS;
      flush_done <= 1'b0;
    end else begin
      flush_done <= 1'b0;
      case (state)
        IDLE: begin
          if (expand_request) begin
            job <= JOB_EXPAND;
            state <= DRAIN;
          end else if (miss_request) begin
            job <= JOB_MISS;
            state <= DRAIN;
          end else if (flush_start) begin
            job <= JOB_FLUSH;
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (expand_request) begin
            job <= JOB_EXPAND;
          end
          if (clear_history) begin
            case (expand_request ? JOB_EXPAND : job)
              JOB_EXPAND: state <= EXPAND_ISSUE;
              JOB_MISS: state <= MISS_TAG;
              default: state <= FLUSH_SCAN;
            endcase
          end
        end
        MISS_TAG: state <= MISS_VICTIM;
        MISS_VICTIM: state <= (victim_valid_now & victim_dirty_now) ? MISS_WRITEBACK : MISS_FREE;
        MISS_WRITEBACK: if (writeback_done) state <= MISS_FREE;
        MISS_FREE: state <= FILL;
        FILL: state <= FILL_WAIT;
        FILL_WAIT: if (fill_done) state <= CHECK_SLOTS;
        EXPAND_ISSUE: if (issue_count == {2'd3, 2'(HALVES - 1)}) state <= EXPAND_WAIT;
        EXPAND_WAIT: if (!pipe_busy) state <= CHECK_SLOTS;
        CHECK_SLOTS: state <= slot_available ? DONE : EVICT_TAG;
        EVICT_TAG: state <= EVICT_DECIDE;
        EVICT_DECIDE: state <= line_dirty[evict_line] ? EVICT_WRITEBACK : EVICT_FREE;
        EVICT_WRITEBACK: if (writeback_done) state <= EVICT_FREE;
        EVICT_FREE: state <= DONE;
        FLUSH_SCAN: begin
          if (set_dirty) begin
            state <= FLUSH_WAY;
          end else if (job_set == '1) begin
            state <= FLUSH_CLEAR;
          end
        end
        FLUSH_WAY: begin
          if (way_dirty) begin
            state <= FLUSH_WRITEBACK;
          end else if (flush_way & (job_set == '1)) begin
            state <= FLUSH_CLEAR;
          end else if (flush_way) begin
            state <= FLUSH_SCAN;
          end
        end
        FLUSH_WRITEBACK: begin
          if (writeback_done) begin
            if (flush_way & (job_set == '1)) begin
              state <= FLUSH_CLEAR;
            end else if (flush_way) begin
              state <= FLUSH_SCAN;
            end else begin
              state <= FLUSH_WAY;
            end
          end
        end
        FLUSH_CLEAR: state <= FLUSH_ACK;
        FLUSH_ACK: begin
          if (writes_idle) begin
            flush_done <= 1'b1;
            state <= IDLE;
          end
        end
        DONE: state <= IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge sequencer_clk) begin
    if (!rst_n) begin
      issue_count <= '0;
      flush_way <= 1'b0;
    end else begin
      if (state == EXPAND_ISSUE) begin
        issue_count <= issue_count + ((issue_count[1:0] == 2'(HALVES - 1)) ? 4'(4 - HALVES + 1) : 4'd1);
      end else begin
        issue_count <= '0;
      end
      if (state == FLUSH_WAY && !way_dirty) begin
        flush_way <= ~flush_way;
      end else if (state == FLUSH_WRITEBACK && writeback_done) begin
        flush_way <= ~flush_way;
      end else if (state == FLUSH_SCAN) begin
        flush_way <= 1'b0;
      end
    end
  end

  always_ff @(posedge sequencer_clk) begin
    if (state == IDLE) begin
      job_set <= miss_tile[SET_W-1:0];
    end
    if (state == DRAIN && job == JOB_FLUSH && !expand_request) begin
      job_set <= '0;
    end
    if (state == FLUSH_SCAN && !set_dirty) begin
      job_set <= job_set + SET_W'(1);
    end
    if ((state == FLUSH_WAY && flush_way && !way_dirty)
        || (state == FLUSH_WRITEBACK && writeback_done && flush_way)) begin
      job_set <= job_set + SET_W'(1);
    end
    if (state == MISS_VICTIM) begin
      victim_way <= victim_way_now;
      victim_valid <= victim_valid_now;
      victim_raw <= tag_raw[victim_way_now];
      victim_slot <= tag_slot[victim_way_now];
      victim_tile <= {read_tag[victim_way_now], job_set};
      other_tag <= read_tag[~victim_way_now];
    end
    if (state == CHECK_SLOTS) begin
      evict_slot <= oldest_slot;
      evict_line <= oldest_owner;
    end
  end

  // The sequencer takes its slot lookups through the TAG-stage registers, a cycle after its tag read
  assign lookup_load = issue_valid | (state == MISS_TAG) | (state == FLUSH_SCAN);

  // Tag SRAM port: issue reads, sequencer reads and the fill's tag write
  always_comb begin
    tag_enable = issue_valid;
    tag_write = 1'b0;
    tag_address = issue_quad.tile[SET_W-1:0];
    tag_write_data = '0;
    lookup_set = maintenance ? job_set : issue_quad.tile[SET_W-1:0];
    if (state == MISS_TAG || (state == FLUSH_SCAN && set_dirty)) begin
      tag_enable = 1'b1;
      tag_address = job_set;
    end
    if (state == EVICT_TAG) begin
      tag_enable = 1'b1;
      tag_address = evict_line[SET_W:1];
    end
    if (state == FILL_WAIT && fill_done) begin
      tag_enable = 1'b1;
      tag_write = 1'b1;
      tag_address = job_set;
      // Place the two tags by a select, not a variable part-select, which a translation to shifts
      // gives a negative base that one simulator wraps instead of reading as out of range.
      if (victim_way) begin
        tag_write_data = {32'(miss_tile[TILE_W-1:SET_W]), 32'(other_tag)};
      end else begin
        tag_write_data = {32'(other_tag), 32'(miss_tile[TILE_W-1:SET_W])};
      end
    end
  end

  // Jobs for fill and evict
  always_comb begin
    writeback_start = 1'b0;
    writeback_tile = victim_tile;
    writeback_raw = victim_raw;
    writeback_line = {job_set, victim_way};
    writeback_slot = victim_slot;
    case (state)
      MISS_VICTIM: begin
        writeback_start = victim_valid_now & victim_dirty_now;
        writeback_tile = {read_tag[victim_way_now], job_set};
        writeback_raw = tag_raw[victim_way_now];
        writeback_line = {job_set, victim_way_now};
        writeback_slot = tag_slot[victim_way_now];
      end
      EVICT_DECIDE: begin
        writeback_start = line_dirty[evict_line];
        writeback_tile = {read_tag[evict_line[0]], evict_line[SET_W:1]};
        writeback_raw = 1'b1;
        writeback_line = evict_line;
        writeback_slot = evict_slot;
      end
      FLUSH_WAY: begin
        writeback_start = way_dirty;
        writeback_tile = {read_tag[flush_way], job_set};
        writeback_raw = tag_raw[flush_way];
        writeback_line = {job_set, flush_way};
        writeback_slot = tag_slot[flush_way];
      end
      default: begin
      end
    endcase
  end

  // States that can start a tile write, decoded from the state alone for the clock gate of fill and evict
  assign writeback_window = (state == MISS_VICTIM) | (state == EVICT_DECIDE) | (state == FLUSH_WAY);

  assign fill_start = (state == FILL);
  assign fill_tile = miss_tile;
  assign fill_line = {job_set, victim_way};

  // Slot map changes
  always_comb begin
    slot_take = 1'b0;
    take_slot = free_slot;
    take_owner = {job_set, victim_way};
    slot_release = 1'b0;
    release_slot = victim_slot;
    release_all = (state == FLUSH_CLEAR);
    if (state == FILL_WAIT && fill_done && fill_raw) begin
      slot_take = 1'b1;
    end
    if (state == EXPAND_WAIT && !pipe_busy) begin
      slot_take = 1'b1;
      take_slot = expand_slot;
      take_owner = {expand_set, expand_way};
    end
    if (state == MISS_FREE && victim_valid && victim_raw) begin
      slot_release = 1'b1;
    end
    if (state == EVICT_FREE) begin
      slot_release = 1'b1;
      release_slot = evict_slot;
    end
  end

  // A hit marks its way a cycle later, so that the LRU gate enables come from registers
  logic hit_update;
  logic [SET_W-1:0] hit_set;
  logic hit_used_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_update <= 1'b0;
    end else begin
      hit_update <= stage[1].valid & ~stage[1].pseudo & hit & ~kill_young;
    end
  end

  always_ff @(posedge clk) begin
    hit_set <= tag_set;
    hit_used_way <= hit_way;
  end

  // Cache state updates, gated in groups of 16 lines by their write enables
  logic [255:0] valid_set;
  logic [255:0] valid_clear;
  logic [255:0] dirty_set;
  logic [255:0] dirty_clear;
  logic [127:0] lru_write;
  logic [127:0] lru_value;

  always_comb begin
    valid_set = '0;
    valid_clear = '0;
    dirty_set = '0;
    dirty_clear = '0;
    lru_write = '0;
    lru_value = '0;
    if (write_back & ~stage[WB].pseudo) begin
      dirty_set[write_line] = 1'b1;
    end
    if (hit_update) begin
      lru_write[hit_set] = 1'b1;
      lru_value[hit_set] = ~hit_used_way;
    end
    case (state)
      MISS_FREE: begin
        valid_clear[{job_set, victim_way}] = 1'b1;
        dirty_clear[{job_set, victim_way}] = 1'b1;
      end
      FILL_WAIT: begin
        if (fill_done) begin
          valid_set[{job_set, victim_way}] = 1'b1;
          lru_write[job_set] = 1'b1;
          lru_value[job_set] = ~victim_way;
        end
      end
      EXPAND_WAIT: begin
        if (!pipe_busy) begin
          dirty_set[{expand_set, expand_way}] = 1'b1;
        end
      end
      EVICT_FREE: begin
        valid_clear[evict_line] = 1'b1;
        dirty_clear[evict_line] = 1'b1;
      end
      FLUSH_CLEAR: begin
        valid_clear = '1;
        dirty_clear = '1;
      end
      default: begin
      end
    endcase
  end

  // Group enables, decoded from the set numbers rather than from the line vectors above, so that they come
  // early enough for the clock gates
  logic [15:0] group_write;
  logic [15:0] group_lru;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_write[g] = (write_back & ~stage[WB].pseudo & (write_line[SET_W:4] == 4'(g)))
                     | ((state == MISS_FREE) & (job_set[SET_W-1:3] == 4'(g)))
                     | ((state == FILL_WAIT) & fill_done & (job_set[SET_W-1:3] == 4'(g)))
                     | ((state == EXPAND_WAIT) & ~pipe_busy & (expand_set[SET_W-1:3] == 4'(g)))
                     | ((state == EVICT_FREE) & (evict_line[SET_W:4] == 4'(g)))
                     | (state == FLUSH_CLEAR);
      group_lru[g] = (hit_update & (hit_set[SET_W-1:3] == 4'(g)))
                   | ((state == FILL_WAIT) & fill_done & (job_set[SET_W-1:3] == 4'(g)));
    end
  end

  for (genvar g = 0; g < 16; g++) begin : g_state_group
    logic group_clk;
    logic lru_clk;
    logic [15:0] valid_q;
    logic [15:0] dirty_q;
    logic [7:0] lru_q;

    zrop_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (group_write[g] | gates_open),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    zrop_clock_gate u_lru_gate (
      .clk         (clk),
      .enable      (group_lru[g] | gates_open),
      .test_enable (scan_en),
      .gated_clk   (lru_clk)
    );

    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        valid_q <= '0;
        dirty_q <= '0;
      end else begin
        valid_q <= (valid_q | valid_set[16 * g +: 16]) & ~valid_clear[16 * g +: 16];
        dirty_q <= (dirty_q | dirty_set[16 * g +: 16]) & ~dirty_clear[16 * g +: 16];
      end
    end

    always_ff @(posedge lru_clk) begin
      if (!rst_n) begin
        lru_q <= '0;
      end else begin
        for (int s = 0; s < 8; s++) begin
          if (lru_write[8 * g + s]) begin
            lru_q[s] <= lru_value[8 * g + s];
          end
        end
      end
    end

    assign line_valid[16 * g +: 16] = valid_q;
    assign line_dirty[16 * g +: 16] = dirty_q;
    assign lru_way[8 * g +: 8] = lru_q;
  end

  // Status. An issue in this cycle is not yet in admitted_empty, so it is counted here to keep the drain exact.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipeline_empty <= 1'b1;
      block_idle <= 1'b1;
    end else begin
      pipeline_empty <= admitted_empty & buffer_empty & ~issue_valid & ~(|valid_next) & ~maintenance & ~pipe_busy & ~miss_request
                      & ~expand_request;
      block_idle <= buffer_empty & ~maintenance & ~pipe_busy & ~miss_request & ~expand_request & writes_idle
                  & mask_empty;
    end
  end

endmodule

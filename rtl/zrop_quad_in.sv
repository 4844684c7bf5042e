// Quad input and admission

module zrop_quad_in
  import zrop_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    port_rst_n,
  input  logic                    scan_en,

  // Rasterizer port
  input  logic                    quad_valid,
  output logic                    quad_ready,
  input  logic [TILE_W-1:0]       quad_tile,
  input  logic [1:0]              quad_pos,
  input  logic [15:0]             quad_coverage,
  input  logic [7:0]              quad_stencil_ref,
  input  logic [31:0]             quad_z0,
  input  logic [27:0]             quad_dzdx,
  input  logic [27:0]             quad_dzdy,

  // Admission control
  input  logic                    hold_admission,
  input  logic [3:0]              mask_count,
  input  logic                    issue_block,
  input  logic                    discard,
  input  logic [PTR_W-1:0]        discard_ptr,
  input  logic                    retire,

  // Issue to the tag stage
  output logic                    issue_valid,
  output logic [PTR_W-1:0]        issue_ptr,
  output quad_t                   issue_quad,
  output quad_t                   entries [QUADS],

  output logic                    admitted_empty,
  output logic                    buffer_empty,
  output logic                    event_quad
);

  // Open every gate in reset. The enable takes a registered copy of the reset, to keep the reset tree
  // off the enable paths; a reset lasts at least 4 cycles, so the one-cycle lag is harmless.
  logic gates_open;

  always_ff @(posedge clk) begin
    gates_open <= ~rst_n;
  end

  localparam int INTERVAL = issue_interval(LANES);
  localparam int WRITE_STAGE = write_stage(LANES);
  localparam int ISSUE_HISTORY = WRITE_STAGE - 1;
  localparam int SAME_TILE_GAP = same_tile_gap(LANES);
  localparam int BLOCKED_TILE_GAP = blocked_tile_gap(LANES);

  // Ring pointers: retired, next to issue, first never issued, tail
  logic [PTR_W-1:0] retire_ptr;
  logic [PTR_W-1:0] next_ptr;
  logic [PTR_W-1:0] new_ptr;
  logic [PTR_W-1:0] tail_ptr;
  logic ready_q;
  logic accept;

  assign accept = quad_valid & ready_q;

  // Store accepted quads, one clock gate per entry
  for (genvar q = 0; q < QUADS; q++) begin : g_entry
    logic entry_clk;
    quad_t entry;

    zrop_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((accept & (tail_ptr[PTR_W-2:0] == 3'(q))) | gates_open),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= '{tile: quad_tile, pos: quad_pos, coverage: quad_coverage,
                 stencil_ref: quad_stencil_ref,
                 plane: {quad_dzdy, quad_dzdx, quad_z0}};
    end

    assign entries[q] = entry;
  end

  // Candidate: a replay when the issue pointer lags, else the oldest waiting quad
  logic candidate_valid;
  logic candidate_new;
  quad_t candidate;

  assign candidate = entries[next_ptr[PTR_W-2:0]];
  assign candidate_valid = (next_ptr != tail_ptr);
  assign candidate_new = (next_ptr == new_ptr);

  // Recent issues for spacing, the same-tile gap and write slots
  logic [ISSUE_HISTORY:1] issued;
  logic spacing_ok;
  logic same_tile_ok;
  logic write_slot_ok;
  logic mask_room;
  logic [PTR_W-1:0] admitted;

  always_comb begin
    spacing_ok = 1'b1;
    for (int k = 1; k < INTERVAL; k++) begin
      if (issued[k]) begin
        spacing_ok = 1'b0;
      end
    end
  end

  // A quad issued WRITE_STAGE-1 cycles ago writes the stripes in the cycle of this read
  assign write_slot_ok = ~issued[ISSUE_HISTORY];
  assign admitted = new_ptr - retire_ptr;
  assign mask_room = ({1'b0, mask_count} + {1'b0, admitted}) < 5'(MASK_DEPTH);

  assign issue_valid = candidate_valid & ~issue_block & ~discard & spacing_ok & same_tile_ok & write_slot_ok
                     & (~candidate_new | mask_room);
  assign issue_ptr = next_ptr;
  assign issue_quad = candidate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= '0;
    end else begin
      issued <= {issued[ISSUE_HISTORY-1:1], issue_valid};
    end
  end

  // Same-tile rules, only where the issue interval is shorter than the gap: no issue within the gap, and none
  // at the blocked distance. The gap leaves no issue on the tile between the two, so the issue at the blocked
  // distance is the last one on the tile.
  if (SAME_TILE_GAP > INTERVAL) begin : g_same_tile
    localparam int TRACKED = (BLOCKED_TILE_GAP > SAME_TILE_GAP - 1) ? BLOCKED_TILE_GAP : SAME_TILE_GAP - 1;

    logic [TILE_W-1:0] issued_tile [1:TRACKED];
    logic tile_clk;

    always_comb begin
      same_tile_ok = 1'b1;
      for (int k = 1; k < SAME_TILE_GAP; k++) begin
        if (issued[k] & (issued_tile[k] == candidate.tile)) begin
          same_tile_ok = 1'b0;
        end
      end
      if (BLOCKED_TILE_GAP > 0) begin
        if (issued[BLOCKED_TILE_GAP] & (issued_tile[BLOCKED_TILE_GAP] == candidate.tile)) begin
          same_tile_ok = 1'b0;
        end
      end
    end

    // Issued tiles shift only while a recent issue is tracked
    zrop_clock_gate u_tile_gate (
      .clk         (clk),
      .enable      (issue_valid | (|issued[TRACKED-1:1]) | gates_open),
      .test_enable (scan_en),
      .gated_clk   (tile_clk)
    );

    always_ff @(posedge tile_clk) begin
      issued_tile[1] <= candidate.tile;
      for (int k = 2; k <= TRACKED; k++) begin
        issued_tile[k] <= issued_tile[k-1];
      end
    end
  end else begin : g_no_same_tile
    assign same_tile_ok = 1'b1;
  end

  // Pointer updates. One waiting quad is enough for the issue rate and keeps the mask latency short.
  logic [PTR_W-1:0] retire_next;
  logic [PTR_W-1:0] next_next;
  logic [PTR_W-1:0] new_next;
  logic [PTR_W-1:0] tail_plus_one;
  logic [PTR_W-1:0] waiting_kept;
  logic [PTR_W-1:0] total_kept;
  logic ready_if_idle;
  logic empty_if_accepted;
  logic empty_if_idle;

  always_comb begin
    retire_next = retire_ptr + PTR_W'(retire);
    new_next = new_ptr + PTR_W'(issue_valid & candidate_new);
    next_next = discard ? discard_ptr : next_ptr + PTR_W'(issue_valid);
    tail_plus_one = tail_ptr + PTR_W'(1);
    waiting_kept = tail_ptr - new_next;
    total_kept = tail_ptr - retire_next;
    ready_if_idle = (waiting_kept == 0) & (total_kept < PTR_W'(QUADS));
    empty_if_idle = (tail_ptr == retire_next);
    empty_if_accepted = (tail_plus_one == retire_next);
  end

  // The port picks between outcomes prepared from registers; a quad accepted now always waits a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_ptr <= '0;
      next_ptr <= '0;
      new_ptr <= '0;
      tail_ptr <= '0;
      ready_q <= 1'b1;
      event_quad <= 1'b0;
      admitted_empty <= 1'b1;
      buffer_empty <= 1'b1;
    end else begin
      retire_ptr <= retire_next;
      next_ptr <= next_next;
      new_ptr <= new_next;
      tail_ptr <= accept ? tail_plus_one : tail_ptr;
      ready_q <= ~accept & ready_if_idle & ~hold_admission;
      event_quad <= accept;
      admitted_empty <= (new_next == retire_next);
      buffer_empty <= accept ? empty_if_accepted : empty_if_idle;
    end
  end

  assign quad_ready = ready_q & port_rst_n;

endmodule

// Shared types and constants

package zrop_pkg;

  // Tile and memory geometry
  localparam int TILE_W = 20;
  localparam int SET_W = 7;
  localparam int TAG_W = 13;
  localparam int LINE_W = 512;
  localparam int ENTRY_W = 96;
  localparam int PLANE_W = 88;
  localparam int DEPTH_W = 24;
  localparam int SAMPLE_W = 32;
  localparam int SLOTS = 16;
  localparam int SLOT_W = 4;

  // Copies of each lane's one-hot entry select: z0, dzdx, dzdy and the stencil
  localparam int SELECT_COPIES = 4;

  // Queue sizes
  localparam int QUADS = 8;
  localparam int PTR_W = 4;
  localparam int MASK_DEPTH = 8;
  localparam int PENDING_WRITES = 8;

  // L2 channel credits after reset
  localparam int READ_CREDITS = 4;
  localparam int WRITE_CREDITS = 16;

  typedef struct packed {
    logic [TILE_W-1:0]  tile;
    logic [1:0]         pos;
    logic [15:0]        coverage;
    logic [7:0]         stencil_ref;
    logic [PLANE_W-1:0] plane;
  } quad_t;

  // Plane field order matches a line entry: z0 in 31:0, dzdx in 59:32, dzdy in 87:60
  typedef struct packed {
    logic [27:0] dzdy;
    logic [27:0] dzdx;
    logic [31:0] z0;
  } plane_t;

  typedef struct packed {
    logic [2:0] depth_func;
    logic       depth_write;
    logic [2:0] stencil_func;
    logic [2:0] stencil_sfail;
    logic [2:0] stencil_zfail;
    logic [2:0] stencil_zpass;
    logic [7:0] read_mask;
    logic [7:0] write_mask;
  } render_state_t;

  // Pipeline schedule, in cycles after issue
  function automatic int issue_interval(input int lanes);
    return (16 + lanes - 1) / lanes;
  endfunction

  function automatic int merge1_stage(input int lanes);
    return 6 + issue_interval(lanes);
  endfunction

  // The write must not fall on a read slot of a later quad at the steady rate
  function automatic int write_stage(input int lanes);
    int interval;
    interval = issue_interval(lanes);
    return (7 % interval != 0) ? 8 + interval : 9 + interval;
  endfunction

  // The merge base of a quad is picked 3 cycles after its issue, relative to the merged line of the quad before,
  // so an interval of 3 or more needs no same-tile gap. At an interval of 2 the gap is 4, to keep issues on even
  // offsets from each other.
  function automatic int same_tile_gap(input int lanes);
    return (issue_interval(lanes) < 3) ? 4 : issue_interval(lanes);
  endfunction

  // Below an interval of 3, two younger merges can push a quad's merged line out of both forwarding registers
  // before the next quad on its tile takes its base, when that quad issues 5 + I cycles after it. No quad issues
  // at that distance from the last issue on its tile. 0 where the rule does not apply.
  function automatic int blocked_tile_gap(input int lanes);
    return (issue_interval(lanes) < 3) ? 5 + issue_interval(lanes) : 0;
  endfunction

  function automatic int history_depth(input int lanes);
    return (4 + issue_interval(lanes)) / issue_interval(lanes);
  endfunction

  function automatic int half_width(input int lanes);
    return (issue_interval(lanes) > 2) ? 2 : 1;
  endfunction

  function automatic logic [3:0] one_hot(input logic [1:0] code);
    return 4'b0001 << code;
  endfunction

  // Sample offset from the tile corner in 1/16 pixel
  function automatic logic [5:0] sample_x16(input logic [1:0] pos, input logic [3:0] sample);
    logic [3:0] offset;
    case (sample[1:0])
      2'd0: offset = 4'd6;
      2'd1: offset = 4'd14;
      2'd2: offset = 4'd2;
      default: offset = 4'd10;
    endcase
    return {pos[0], sample[2], offset};
  endfunction

  function automatic logic [5:0] sample_y16(input logic [1:0] pos, input logic [3:0] sample);
    logic [3:0] offset;
    case (sample[1:0])
      2'd0: offset = 4'd2;
      2'd1: offset = 4'd6;
      2'd2: offset = 4'd10;
      default: offset = 4'd14;
    endcase
    return {pos[1], sample[3], offset};
  endfunction

  // Plane depth in two steps. S1 reduces the terms of Z + 2048 = 16*z0 + 2048 + dzdx*x16 + dzdy*y16 to a sum and a
  // carry word and adds their low 12 bits, which leave only a carry. S2 adds the upper 28 bits and clamps.
  // Sample offsets are even, so bit 0 of x16 and y16 is left out. Each offset comes in two copies, for the low
  // and the high 20 bits of the terms, to halve the load of a register bit.
  typedef struct packed {
    logic [27:0] sum;
    logic [27:0] carry;
    logic        low_carry;
  } depth_terms_t;

  function automatic depth_terms_t depth_terms(input logic [31:0] z0, input logic [27:0] dzdx,
                                               input logic [27:0] dzdy, input logic [1:0][5:1] x16,
                                               input logic [1:0][5:1] y16);
    logic [11:0][39:0] rows;
    logic [11:0][39:0] next;
    logic [39:0] sum;
    logic [39:0] carry;
    logic [12:0] low;
    int count;
    int kept;
    depth_terms_t terms;

    // Terms: the corner, the rounding and one row per offset bit
    rows[0] = {4'b0, z0, 4'b0};
    rows[1] = 40'd2048;
    for (int b = 1; b < 6; b++) begin
      rows[1 + b] = {{12{dzdx[27]}}, dzdx} << b;
      rows[6 + b] = {{12{dzdy[27]}}, dzdy} << b;
      for (int i = 0; i < 40; i++) begin
        rows[1 + b][i] = rows[1 + b][i] & x16[i / 20][b];
        rows[6 + b][i] = rows[6 + b][i] & y16[i / 20][b];
      end
    end

    // Reduce three rows to two at each level until two are left
    count = 12;
    for (int level = 0; level < 6; level++) begin
      next = '0;
      kept = 0;
      for (int g = 0; g < 4; g++) begin
        if (3 * g + 2 < count) begin
          next[kept] = rows[3 * g] ^ rows[3 * g + 1] ^ rows[3 * g + 2];
          next[kept + 1] = ((rows[3 * g] & rows[3 * g + 1]) | (rows[3 * g] & rows[3 * g + 2])
                            | (rows[3 * g + 1] & rows[3 * g + 2])) << 1;
          kept = kept + 2;
        end
      end
      for (int r = 0; r < 12; r++) begin
        if (r >= 3 * (count / 3) && r < count) begin
          next[kept] = rows[r];
          kept = kept + 1;
        end
      end
      rows = next;
      count = kept;
    end
    sum = rows[0];
    carry = rows[1];

    // Rounding carry from the low bits
    low = {1'b0, sum[11:0]} + {1'b0, carry[11:0]};
    terms.sum = sum[39:12];
    terms.carry = carry[39:12];
    terms.low_carry = low[12];
    return terms;
  endfunction

  function automatic logic [DEPTH_W-1:0] depth_clamp(input depth_terms_t terms);
    logic [27:0] z;
    z = terms.sum + terms.carry + 28'(terms.low_carry);
    if (z[27]) begin
      return '0;
    end
    if (|z[26:24]) begin
      return '1;
    end
    return z[23:0];
  endfunction

  function automatic logic test_passes(input logic [2:0] func, input logic less, input logic equal);
    case (func)
      3'd0: return 1'b0;
      3'd1: return less;
      3'd2: return equal;
      3'd3: return less | equal;
      3'd4: return ~less & ~equal;
      3'd5: return ~equal;
      3'd6: return ~less;
      default: return 1'b1;
    endcase
  endfunction

  function automatic logic [7:0] stencil_result(input logic [2:0] op, input logic [7:0] stored,
                                                input logic [7:0] reference);
    case (op)
      3'd0: return stored;
      3'd1: return 8'd0;
      3'd2: return reference;
      3'd3: return (stored == 8'hFF) ? stored : stored + 8'd1;
      3'd4: return (stored == 8'h00) ? stored : stored - 8'd1;
      3'd5: return ~stored;
      3'd6: return stored + 8'd1;
      default: return stored - 8'd1;
    endcase
  endfunction

endpackage

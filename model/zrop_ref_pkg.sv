// Columba-ZROP reference model

package zrop_ref_pkg;

  typedef struct packed {
    bit [7:0]  stencil;
    bit [27:0] dzdy;
    bit [27:0] dzdx;
    bit [31:0] z0;
  } entry_t;

  // A tile as 64 words: a raw tile holds sample n in word n, a compressed one uses words 0 to 15
  typedef struct {
    bit        raw;
    bit [31:0] word[64];
  } tile_t;

  typedef struct packed {
    bit [19:0] tile;
    bit [1:0]  pos;
    bit [15:0] coverage;
    bit [7:0]  stencil_ref;
    bit [31:0] z0;
    bit [27:0] dzdx;
    bit [27:0] dzdy;
  } quad_t;

  // Register map
  localparam bit [11:0] ADDR_ID              = 12'h000;
  localparam bit [11:0] ADDR_STATUS          = 12'h004;
  localparam bit [11:0] ADDR_COMMAND         = 12'h008;
  localparam bit [11:0] ADDR_DEPTH_CTRL      = 12'h010;
  localparam bit [11:0] ADDR_STENCIL_CTRL    = 12'h014;
  localparam bit [11:0] ADDR_STENCIL_MASK    = 12'h018;
  localparam bit [11:0] ADDR_QUAD_COUNT      = 12'h020;
  localparam bit [11:0] ADDR_MISS_COUNT      = 12'h024;
  localparam bit [11:0] ADDR_EXPAND_COUNT    = 12'h028;
  localparam bit [11:0] ADDR_WRITEBACK_COUNT = 12'h02C;
  localparam bit [11:0] ADDR_PASS_COUNT      = 12'h030;

  localparam bit [31:0] ID_VALUE           = 32'h5A52_4F50;
  localparam bit [31:0] STATUS_IDLE        = 32'h4;
  localparam bit [31:0] DEPTH_CTRL_RESET   = 32'h9;
  localparam bit [31:0] STENCIL_CTRL_RESET = 32'h7;
  localparam bit [31:0] STENCIL_MASK_RESET = 32'hFFFF;
  localparam bit [31:0] DEPTH_CTRL_BITS    = 32'hF;
  localparam bit [31:0] STENCIL_CTRL_BITS  = 32'hFFF;
  localparam bit [31:0] STENCIL_MASK_BITS  = 32'hFFFF;

  // Compare functions and stencil operations
  localparam bit [2:0] FUNC_NEVER    = 3'd0;
  localparam bit [2:0] FUNC_LESS     = 3'd1;
  localparam bit [2:0] FUNC_EQUAL    = 3'd2;
  localparam bit [2:0] FUNC_LEQUAL   = 3'd3;
  localparam bit [2:0] FUNC_GREATER  = 3'd4;
  localparam bit [2:0] FUNC_NOTEQUAL = 3'd5;
  localparam bit [2:0] FUNC_GEQUAL   = 3'd6;
  localparam bit [2:0] FUNC_ALWAYS   = 3'd7;

  localparam bit [2:0] OP_KEEP      = 3'd0;
  localparam bit [2:0] OP_ZERO      = 3'd1;
  localparam bit [2:0] OP_REPLACE   = 3'd2;
  localparam bit [2:0] OP_INCR_SAT  = 3'd3;
  localparam bit [2:0] OP_DECR_SAT  = 3'd4;
  localparam bit [2:0] OP_INVERT    = 3'd5;
  localparam bit [2:0] OP_INCR_WRAP = 3'd6;
  localparam bit [2:0] OP_DECR_WRAP = 3'd7;

  localparam bit [31:0] FAR_Z0 = 32'hFFFF_FF00;

  // Loop bounds are variables, not constants, because unrolled loops make the bench compile for many minutes
  int tile_samples = 64;
  int quad_samples = 16;

  // Tile kinds of the initial contents
  localparam int KIND_COMPRESSED = 0;
  localparam int KIND_RAW        = 1;
  localparam int KIND_CLEARED    = 2;

  // Pipeline schedule for 4 to 8 lanes, in cycles after issue
  function automatic int schedule_interval(int lanes);
    return (16 + lanes - 1) / lanes;
  endfunction

  function automatic int schedule_merge2(int lanes);
    return 7 + schedule_interval(lanes);
  endfunction

  // The write must not fall on the read slot of a quad issued at the steady rate
  function automatic int schedule_write_back(int lanes);
    int interval;
    interval = schedule_interval(lanes);
    return (7 % interval == 0) ? 9 + interval : 8 + interval;
  endfunction

  function automatic int schedule_same_tile_gap(int lanes);
    return (schedule_interval(lanes) < 3) ? 4 : schedule_interval(lanes);
  endfunction

  function automatic int schedule_history(int lanes);
    return (4 + schedule_interval(lanes)) / schedule_interval(lanes);
  endfunction

  // Distance from the last issue on a tile at which a quad must not issue, or 0 where no such rule holds. Below
  // an interval of 3, two younger merges can push the older quad's line out of the forwarding registers between
  // this quad's line register and its merge base.
  function automatic int schedule_line_distance(int lanes);
    return (schedule_interval(lanes) < 3) ? 5 + schedule_interval(lanes) : 0;
  endfunction

  // Hit mask latency at the full rate: up to I - 1 cycles of waiting for the issue slot, one more where the
  // blocked write slot delays the issue, and the mask transfer 8 + I cycles after issue, within the 16 cycles
  // that the requirements allow. Where the line-distance rule holds, it can delay the same quad by one more cycle.
  function automatic int schedule_mask_bound(int lanes);
    int bound;
    bound = 2 * schedule_interval(lanes) + 8;
    if (schedule_line_distance(lanes) != 0) begin
      bound++;
    end
    return (bound < 16) ? bound : 16;
  endfunction

  function automatic bit compare(bit [2:0] func, int unsigned a, int unsigned b);
    case (func)
      FUNC_NEVER:    return 1'b0;
      FUNC_LESS:     return a < b;
      FUNC_EQUAL:    return a == b;
      FUNC_LEQUAL:   return a <= b;
      FUNC_GREATER:  return a > b;
      FUNC_NOTEQUAL: return a != b;
      FUNC_GEQUAL:   return a >= b;
      default:       return 1'b1;
    endcase
  endfunction

  function automatic bit [7:0] stencil_op(bit [2:0] op, bit [7:0] value, bit [7:0] reference);
    case (op)
      OP_KEEP:      return value;
      OP_ZERO:      return 8'd0;
      OP_REPLACE:   return reference;
      OP_INCR_SAT:  return (value == 8'hFF) ? 8'hFF : value + 8'd1;
      OP_DECR_SAT:  return (value == 8'h00) ? 8'h00 : value - 8'd1;
      OP_INVERT:    return ~value;
      OP_INCR_WRAP: return value + 8'd1;
      default:      return value - 8'd1;
    endcase
  endfunction

  // Sample offsets from the tile corner, in 1/16 pixel
  function automatic int sample_x16(int n);
    int quad;
    int pixel;
    int s;
    int offsets[4];
    offsets = '{6, 14, 2, 10};
    quad = n / 16;
    pixel = (n / 4) % 4;
    s = n % 4;
    return 32 * (quad % 2) + 16 * (pixel % 2) + offsets[s];
  endfunction

  function automatic int sample_y16(int n);
    int quad;
    int pixel;
    int s;
    int offsets[4];
    offsets = '{2, 6, 10, 14};
    quad = n / 16;
    pixel = (n / 4) % 4;
    s = n % 4;
    return 32 * (quad / 2) + 16 * (pixel / 2) + offsets[s];
  endfunction

  function automatic bit [23:0] plane_depth(bit [31:0] z0, bit [27:0] dzdx, bit [27:0] dzdy, int n);
    longint z;
    longint slope_x;
    longint slope_y;
    slope_x = longint'($signed(dzdx));
    slope_y = longint'($signed(dzdy));
    z = 16 * longint'({32'd0, z0}) + slope_x * sample_x16(n) + slope_y * sample_y16(n);
    z = (z + 2048) >>> 12;
    if (z < 0) begin
      return 24'd0;
    end
    if (z > 64'sh00FF_FFFF) begin
      return 24'hFF_FFFF;
    end
    return z[23:0];
  endfunction

  function automatic entry_t tile_entry(tile_t tile, int k);
    return entry_t'({tile.word[3*k + 2], tile.word[3*k + 1], tile.word[3*k]});
  endfunction

  function automatic void set_entry(ref tile_t tile, input int k, input entry_t entry);
    tile.word[3*k] = entry[31:0];
    tile.word[3*k + 1] = entry[63:32];
    tile.word[3*k + 2] = entry[95:64];
  endfunction

  function automatic int tile_selector(tile_t tile, int n);
    return int'(tile.word[12 + n / 16][2 * (n % 16) +: 2]);
  endfunction

  function automatic void set_selector(ref tile_t tile, input int n, input int selector);
    tile.word[12 + n / 16][2 * (n % 16) +: 2] = 2'(selector);
  endfunction

  // Words that the format defines: all 64 of a raw tile, 16 of a compressed one
  function automatic bit tiles_identical(tile_t a, tile_t b);
    if (a.raw != b.raw) begin
      return 1'b0;
    end
    for (int w = 0; w < (a.raw ? tile_samples : quad_samples); w++) begin
      if (a.word[w] != b.word[w]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit [255:0] tile_beat(tile_t tile, int beat);
    bit [255:0] data;
    for (int w = 0; w < 8; w++) begin
      data[32*w +: 32] = tile.word[8*beat + w];
    end
    return data;
  endfunction

  // Decode one sample of either format
  function automatic void decode_sample(tile_t tile, int n, output bit [23:0] depth, output bit [7:0] stencil);
    entry_t entry;
    if (tile.raw) begin
      depth = tile.word[n][23:0];
      stencil = tile.word[n][31:24];
    end else begin
      entry = tile_entry(tile, tile_selector(tile, n));
      depth = plane_depth(entry.z0, entry.dzdx, entry.dzdy, n);
      stencil = entry.stencil;
    end
  endfunction

  // Compare format, selectors, named entries and every decoded sample
  function automatic bit tiles_match(tile_t expected, tile_t actual, output string detail);
    bit [23:0] depth_e;
    bit [23:0] depth_a;
    bit [7:0]  stencil_e;
    bit [7:0]  stencil_a;
    detail = "";
    if (expected.raw != actual.raw) begin
      detail = $sformatf("format %s, expected %s", actual.raw ? "raw" : "compressed", expected.raw ? "raw" : "compressed");
      return 1'b0;
    end
    for (int n = 0; n < tile_samples; n++) begin
      decode_sample(expected, n, depth_e, stencil_e);
      decode_sample(actual, n, depth_a, stencil_a);
      if (depth_e != depth_a || stencil_e != stencil_a) begin
        detail = $sformatf("sample %0d depth %06h stencil %02h, expected %06h %02h", n, depth_a, stencil_a, depth_e, stencil_e);
        return 1'b0;
      end
    end
    if (expected.raw) begin
      return 1'b1;
    end
    for (int n = 0; n < tile_samples; n++) begin
      if (tile_selector(expected, n) != tile_selector(actual, n)) begin
        detail = $sformatf("sample %0d selector %0d, expected %0d", n, tile_selector(actual, n), tile_selector(expected, n));
        return 1'b0;
      end
    end
    for (int n = 0; n < tile_samples; n++) begin
      if (tile_entry(expected, tile_selector(expected, n)) != tile_entry(actual, tile_selector(actual, n))) begin
        detail = $sformatf("entry %0d %024h, expected %024h", tile_selector(actual, n),
                           tile_entry(actual, tile_selector(actual, n)), tile_entry(expected, tile_selector(expected, n)));
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Seeded hashing for the initial contents and the bench streams
  function automatic longint unsigned mix64(longint unsigned x);
    x = x + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  class zrop_rng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = mix64(seed);
    endfunction

    function bit [31:0] next();
      state = state + 64'h9E37_79B9_7F4A_7C15;
      return mix64(state) >> 16;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0) begin
        return 0;
      end
      return next() % limit;
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // Planes shared by the initial contents and the quad streams
  function automatic entry_t palette_plane(int unsigned seed, int index);
    zrop_rng rng;
    entry_t plane;
    bit [23:0] depths[6];
    int slopes[7];
    depths = '{24'h40_0000, 24'h40_0100, 24'h80_0000, 24'hC0_0000, 24'h00_0010, 24'hFF_FFF0};
    slopes = '{0, 256, -256, 4096, -4096, 65536, -65536};
    rng = new({32'h5A4C_0000 | index, seed});
    plane.z0 = {depths[rng.below(6)], rng.next() % 2 == 0 ? 8'h00 : 8'h80};
    plane.dzdx = 28'(slopes[rng.below(7)]);
    plane.dzdy = 28'(slopes[rng.below(7)]);
    plane.stencil = 8'd0;
    return plane;
  endfunction

  function automatic entry_t random_plane(zrop_rng rng, int unsigned seed);
    entry_t plane;
    int choice;
    choice = rng.below(10);
    if (choice < 5) begin
      plane = palette_plane(seed, rng.below(16));
    end else if (choice < 8) begin
      plane.z0 = {8'(rng.range(16, 240)), 24'(rng.next())};
      plane.dzdx = 28'(rng.range(-(1 << 20), 1 << 20));
      plane.dzdy = 28'(rng.range(-(1 << 20), 1 << 20));
    end else if (choice < 9) begin
      plane.z0 = rng.chance(50) ? 32'(rng.below(1 << 16)) : 32'hFFFF_FFFF - rng.below(1 << 16);
      plane.dzdx = 28'(rng.next());
      plane.dzdy = 28'(rng.next());
    end else begin
      plane.z0 = rng.next();
      plane.dzdx = 28'(rng.range(-4096, 4096));
      plane.dzdy = 28'(rng.range(-4096, 4096));
    end
    plane.stencil = 8'd0;
    return plane;
  endfunction

  function automatic bit [7:0] random_stencil(zrop_rng rng);
    bit [7:0] values[6];
    values = '{8'h00, 8'h01, 8'h02, 8'h80, 8'hFF, 8'hFE};
    if (rng.chance(75)) begin
      return values[rng.below(6)];
    end
    return 8'(rng.next());
  endfunction

  function automatic int tile_kind(int unsigned seed, bit [19:0] address);
    int unsigned bucket;
    bucket = mix64({seed, 12'h7C1, address}) % 100;
    if (bucket < 70) begin
      return KIND_COMPRESSED;
    end else if (bucket < 85) begin
      return KIND_RAW;
    end
    return KIND_CLEARED;
  endfunction

  // Initial L2 contents of one tile
  function automatic tile_t initial_tile(int unsigned seed, bit [19:0] address);
    zrop_rng rng;
    tile_t tile;
    entry_t entry;
    int used[$];
    bit [3:0] used_mask;
    int selector;
    rng = new({seed, 12'h3A5, address});
    for (int w = 0; w < tile_samples; w++) begin
      tile.word[w] = rng.next();
    end
    case (tile_kind(seed, address))
      KIND_RAW: begin
        tile.raw = 1'b1;
        entry = random_plane(rng, seed);
        for (int n = 0; n < tile_samples; n++) begin
          if (n % 16 == 0 && rng.chance(30)) begin
            entry = random_plane(rng, seed);
          end
          tile.word[n] = {rng.chance(80) ? 8'(n / 16) : random_stencil(rng), plane_depth(entry.z0, entry.dzdx, entry.dzdy, n)};
        end
      end
      KIND_CLEARED: begin
        tile.raw = 1'b0;
        entry = '{stencil: 8'd0, dzdy: 28'd0, dzdx: 28'd0, z0: FAR_Z0};
        set_entry(tile, 0, entry);
        for (int w = 12; w < 64; w++) begin
          tile.word[w] = '0;
        end
      end
      default: begin
        tile.raw = 1'b0;
        for (int w = 16; w < 64; w++) begin
          tile.word[w] = '0;
        end
        used_mask = 4'(rng.range(1, 15));
        for (int k = 0; k < 4; k++) begin
          if (used_mask[k]) begin
            used.push_back(k);
            entry = random_plane(rng, seed);
            entry.stencil = random_stencil(rng);
            set_entry(tile, k, entry);
          end
        end
        selector = used[rng.below(used.size())];
        for (int n = 0; n < tile_samples; n++) begin
          if (rng.chance(25)) begin
            selector = used[rng.below(used.size())];
          end
          set_selector(tile, n, selector);
        end
      end
    endcase
    return tile;
  endfunction

  // Tag sets of the cache and raw tiles that may stay resident
  int cache_sets = 128;
  int raw_resident = 15;

  // A tile write on the L2 channel. Writes of one flush share a group number above 0, and the design may send
  // them in any order.
  typedef struct {
    bit [19:0] tile;
    bit        raw;
    int        group;
  } l2_write_t;

  function automatic bit write_is(l2_write_t write, bit [19:0] tile, bit raw, int group);
    return write.tile == tile && write.raw == raw && write.group == group;
  endfunction

  // Fills and write-backs of the two-way cache. The model predicts them in the order of the quads, and the bench
  // matches the predictions against the L2 channels.
  class zrop_cache_model;
    bit [19:0] resident[128][$];
    bit dirty[bit [19:0]];
    bit raw[bit [19:0]];
    bit [19:0] raw_order[$];
    bit [19:0] expected_fills[$];
    l2_write_t expected_writes[$];
    int fills_matched;
    int writes_matched;
    int flushes;

    function zrop_cache_model clone();
      zrop_cache_model copy;
      copy = new();
      copy.resident = resident;
      copy.dirty = dirty;
      copy.raw = raw;
      copy.raw_order = raw_order;
      copy.expected_fills = expected_fills;
      copy.expected_writes = expected_writes;
      copy.fills_matched = fills_matched;
      copy.writes_matched = writes_matched;
      copy.flushes = flushes;
      return copy;
    endfunction

    function bit same(zrop_cache_model other);
      if (dirty != other.dirty || raw != other.raw || raw_order != other.raw_order ||
          expected_fills != other.expected_fills || fills_matched != other.fills_matched ||
          writes_matched != other.writes_matched || expected_writes.size() != other.expected_writes.size()) begin
        return 1'b0;
      end
      foreach (expected_writes[w]) begin
        if (expected_writes[w] != other.expected_writes[w]) begin
          return 1'b0;
        end
      end
      for (int s = 0; s < cache_sets; s++) begin
        if (resident[s] != other.resident[s]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function bit holds(bit [19:0] tile);
      return dirty.exists(tile);
    endfunction

    // Drop a tile from the cache, writing it back when dirty
    function void evict(bit [19:0] tile, int group);
      int set;
      set = int'(tile[6:0]);
      foreach (resident[set][w]) begin
        if (resident[set][w] == tile) begin
          resident[set].delete(w);
          break;
        end
      end
      foreach (raw_order[r]) begin
        if (raw_order[r] == tile) begin
          raw_order.delete(r);
          break;
        end
      end
      if (dirty[tile]) begin
        expected_writes.push_back('{tile: tile, raw: raw[tile], group: group});
      end
      dirty.delete(tile);
      raw.delete(tile);
    endfunction

    // A raw fill or an expansion takes the free slot, and the least recently filled raw tile leaves to free another
    function void take_slot(bit [19:0] tile);
      raw_order.push_back(tile);
      if (raw_order.size() > raw_resident) begin
        evict(raw_order[0], 0);
      end
    endfunction

    // Tag lookup of one quad: a hit makes the tile the most recently used of its set, and a miss replaces an
    // empty way or else the least recently used one
    function void access(bit [19:0] tile, bit tile_raw);
      int set;
      set = int'(tile[6:0]);
      foreach (resident[set][w]) begin
        if (resident[set][w] == tile) begin
          resident[set].delete(w);
          resident[set].push_front(tile);
          return;
        end
      end
      if (resident[set].size() >= 2) begin
        evict(resident[set][$], 0);
      end
      expected_fills.push_back(tile);
      resident[set].push_front(tile);
      dirty[tile] = 1'b0;
      raw[tile] = tile_raw;
      if (tile_raw) begin
        take_slot(tile);
      end
    endfunction

    // A quad that changes a sample dirties its tile, and an expansion also makes it raw
    function void update(bit [19:0] tile, bit changed, bit expanded);
      if (changed || expanded) begin
        dirty[tile] = 1'b1;
      end
      if (expanded) begin
        raw[tile] = 1'b1;
        take_slot(tile);
      end
    endfunction

    // FLUSH writes back every dirty tile and empties the cache
    function void flush();
      flushes++;
      for (int s = 0; s < cache_sets; s++) begin
        foreach (resident[s][w]) begin
          if (dirty[resident[s][w]]) begin
            expected_writes.push_back('{tile: resident[s][w], raw: raw[resident[s][w]], group: flushes});
          end
        end
        resident[s].delete();
      end
      dirty.delete();
      raw.delete();
      raw_order.delete();
    endfunction
  endclass

  class zrop_ref_model;
    int unsigned seed;
    tile_t tiles[bit [19:0]];
    bit [31:0] depth_ctrl;
    bit [31:0] stencil_ctrl;
    bit [31:0] stencil_mask;
    int unsigned expand_count;
    bit last_expanded;
    zrop_cache_model cache;

    function new(int unsigned seed_value);
      seed = seed_value;
      cache = new();
      reset_registers();
    endfunction

    function void reset_registers();
      depth_ctrl = DEPTH_CTRL_RESET;
      stencil_ctrl = STENCIL_CTRL_RESET;
      stencil_mask = STENCIL_MASK_RESET;
      expand_count = 0;
      last_expanded = 1'b0;
    endfunction

    function zrop_ref_model clone();
      zrop_ref_model copy;
      copy = new(seed);
      copy.tiles = tiles;
      copy.depth_ctrl = depth_ctrl;
      copy.stencil_ctrl = stencil_ctrl;
      copy.stencil_mask = stencil_mask;
      copy.expand_count = expand_count;
      copy.last_expanded = last_expanded;
      copy.cache = cache.clone();
      return copy;
    endfunction

    function tile_t peek_tile(bit [19:0] address);
      if (tiles.exists(address)) begin
        return tiles[address];
      end
      return initial_tile(seed, address);
    endfunction

    function bit same_state(zrop_ref_model other);
      bit [19:0] address;
      if (depth_ctrl != other.depth_ctrl || stencil_ctrl != other.stencil_ctrl ||
          stencil_mask != other.stencil_mask || expand_count != other.expand_count || !cache.same(other.cache)) begin
        return 1'b0;
      end
      if (tiles.size() != other.tiles.size()) begin
        return 1'b0;
      end
      if (tiles.first(address)) begin
        do begin
          if (!other.tiles.exists(address) || !tiles_identical(other.tiles[address], tiles[address])) begin
            return 1'b0;
          end
        end while (tiles.next(address));
      end
      return 1'b1;
    endfunction

    // Apply a register write with its byte strobes
    function void write_register(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] byte_mask;
      for (int b = 0; b < 4; b++) begin
        byte_mask[8*b +: 8] = {8{strobe[b]}};
      end
      case (address)
        ADDR_DEPTH_CTRL:   depth_ctrl = ((depth_ctrl & ~byte_mask) | (data & byte_mask)) & DEPTH_CTRL_BITS;
        ADDR_STENCIL_CTRL: stencil_ctrl = ((stencil_ctrl & ~byte_mask) | (data & byte_mask)) & STENCIL_CTRL_BITS;
        ADDR_STENCIL_MASK: stencil_mask = ((stencil_mask & ~byte_mask) | (data & byte_mask)) & STENCIL_MASK_BITS;
        default: ;
      endcase
    endfunction

    // Test one quad against its tile and update the tile
    function bit [15:0] apply_quad(quad_t quad);
      tile_t tile;
      tile_t result;
      bit [15:0] mask;
      bit [23:0] old_depth[16];
      bit [7:0]  old_stencil[16];
      bit [23:0] new_depth[16];
      bit [7:0]  new_stencil[16];
      bit        written[16];
      bit        changed[16];
      bit        any_changed;
      bit [23:0] incoming;
      bit        stencil_pass;
      bit        depth_pass;
      bit [2:0]  op;
      bit [7:0]  op_result;
      bit [7:0]  read_mask;
      bit [7:0]  write_mask;
      bit        in_use[4];
      bit        taken[4];
      bit        expand;
      entry_t    value;
      int        found;
      int        n;

      tile = peek_tile(quad.tile);
      cache.access(quad.tile, tile.raw);
      result = tile;
      mask = '0;
      any_changed = 1'b0;
      read_mask = stencil_mask[7:0];
      write_mask = stencil_mask[15:8];

      // Tests and stencil operations
      for (int m = 0; m < quad_samples; m++) begin
        n = 16 * quad.pos + m;
        decode_sample(tile, n, old_depth[m], old_stencil[m]);
        new_depth[m] = old_depth[m];
        new_stencil[m] = old_stencil[m];
        written[m] = 1'b0;
        changed[m] = 1'b0;
        if (quad.coverage[m]) begin
          incoming = plane_depth(quad.z0, quad.dzdx, quad.dzdy, n);
          stencil_pass = compare(stencil_ctrl[2:0], quad.stencil_ref & read_mask, old_stencil[m] & read_mask);
          depth_pass = compare(depth_ctrl[2:0], incoming, old_depth[m]);
          if (!stencil_pass) begin
            op = stencil_ctrl[5:3];
          end else if (!depth_pass) begin
            op = stencil_ctrl[8:6];
          end else begin
            op = stencil_ctrl[11:9];
          end
          op_result = stencil_op(op, old_stencil[m], quad.stencil_ref);
          new_stencil[m] = (old_stencil[m] & ~write_mask) | (op_result & write_mask);
          mask[m] = stencil_pass && depth_pass;
          written[m] = mask[m] && depth_ctrl[3];
          if (written[m]) begin
            new_depth[m] = incoming;
          end
          changed[m] = written[m] || (new_stencil[m] != old_stencil[m]);
          any_changed = any_changed || changed[m];
        end
      end

      last_expanded = 1'b0;
      if (tile.raw) begin
        for (int m = 0; m < quad_samples; m++) begin
          n = 16 * quad.pos + m;
          result.word[n] = {new_stencil[m], new_depth[m]};
        end
        tiles[quad.tile] = result;
        cache.update(quad.tile, any_changed, 1'b0);
        return mask;
      end

      // Entries named before this quad
      for (int k = 0; k < 4; k++) begin
        in_use[k] = 1'b0;
        taken[k] = 1'b0;
      end
      for (int s = 0; s < tile_samples; s++) begin
        in_use[tile_selector(tile, s)] = 1'b1;
      end

      // Match or allocate an entry for each changed sample
      expand = 1'b0;
      for (int m = 0; m < quad_samples && !expand; m++) begin
        if (changed[m]) begin
          n = 16 * quad.pos + m;
          if (written[m]) begin
            value = '{stencil: new_stencil[m], dzdy: quad.dzdy, dzdx: quad.dzdx, z0: quad.z0};
          end else begin
            value = tile_entry(tile, tile_selector(tile, n));
            value.stencil = new_stencil[m];
          end
          found = -1;
          for (int k = 0; k < 4 && found < 0; k++) begin
            if (in_use[k] && tile_entry(tile, k) == value) begin
              found = k;
            end
          end
          for (int k = 0; k < 4 && found < 0; k++) begin
            if (taken[k] && tile_entry(result, k) == value) begin
              found = k;
            end
          end
          for (int k = 0; k < 4 && found < 0; k++) begin
            if (!in_use[k] && !taken[k]) begin
              found = k;
              taken[k] = 1'b1;
              set_entry(result, k, value);
            end
          end
          if (found < 0) begin
            expand = 1'b1;
          end else begin
            set_selector(result, n, found);
          end
        end
      end

      // Expand to raw on a fifth entry
      if (expand) begin
        result.raw = 1'b1;
        for (int s = 0; s < tile_samples; s++) begin
          if (s / 16 == int'(quad.pos)) begin
            result.word[s] = {new_stencil[s % 16], new_depth[s % 16]};
          end else begin
            decode_sample(tile, s, old_depth[0], old_stencil[0]);
            result.word[s] = {old_stencil[0], old_depth[0]};
          end
        end
        expand_count++;
        last_expanded = 1'b1;
      end

      tiles[quad.tile] = result;
      cache.update(quad.tile, any_changed, expand);
      return mask;
    endfunction
  endclass

  // Known answers of the model, run at time 0 of every run
  function automatic int self_test();
    int errors;
    zrop_ref_model model;
    tile_t tile;
    entry_t plane_a;
    entry_t plane_b;
    entry_t plane_p;
    entry_t got;
    quad_t quad;
    bit [15:0] mask;
    bit [23:0] depth;
    bit [7:0] stencil;
    bit [7:0] op_expected[8];
    bit [2:0] func;
    int a_values[3];
    bit pass_table[8][3];
    zrop_cache_model cache;
    bit [19:0] expected_fills[$];

    errors = 0;

    // Depth evaluation, rounding and clamping
    if (plane_depth(32'h0001_0000, 28'd0, 28'd0, 17) != 24'd256) errors++;
    if (plane_depth(32'h0000_0080, 28'd0, 28'd0, 0) != 24'd1) errors++;
    if (plane_depth(32'h0000_007F, 28'd0, 28'd0, 0) != 24'd0) errors++;
    if (plane_depth(32'h0000_0100, -28'sd256, 28'd0, 0) != 24'd1) errors++;
    if (plane_depth(32'h0000_0100, -28'sd256, 28'd0, 1) != 24'd0) errors++;
    if (plane_depth(32'h0000_1000, 28'd256, 28'd128, 63) != 24'd22) errors++;
    if (plane_depth(32'hFFFF_FFFF, 28'd0, 28'd0, 5) != 24'hFF_FFFF) errors++;
    if (plane_depth(FAR_Z0, 28'd0, 28'd0, 40) != 24'hFF_FFFF) errors++;
    if (plane_depth(FAR_Z0, 28'h7FF_FFFF, 28'h7FF_FFFF, 63) != 24'hFF_FFFF) errors++;
    if (plane_depth(32'd0, 28'h800_0000, 28'd0, 1) != 24'd0) errors++;
    if (plane_depth(32'h0000_0000, -28'sd1, 28'd0, 0) != 24'd0) errors++;
    if (sample_x16(63) != 58 || sample_y16(63) != 62 || sample_x16(21) != 62 || sample_y16(21) != 6) errors++;
    if (errors != 0) $display("ERROR: model self-test: depth evaluation");

    // Compare functions against stored 2 for incoming 1, 2 and 3
    a_values = '{1, 2, 3};
    pass_table = '{'{0, 0, 0}, '{1, 0, 0}, '{0, 1, 0}, '{1, 1, 0},
                   '{0, 0, 1}, '{1, 0, 1}, '{0, 1, 1}, '{1, 1, 1}};
    for (int f = 0; f < 8; f++) begin
      func = 3'(f);
      for (int i = 0; i < 3; i++) begin
        if (compare(func, a_values[i], 2) != pass_table[f][i]) begin
          $display("ERROR: model self-test: compare function %0d with %0d", f, a_values[i]);
          errors++;
        end
      end
    end

    // Stencil operations
    op_expected = '{8'h07, 8'h00, 8'h5A, 8'h08, 8'h06, 8'hF8, 8'h08, 8'h06};
    for (int op = 0; op < 8; op++) begin
      if (stencil_op(3'(op), 8'h07, 8'h5A) != op_expected[op]) begin
        $display("ERROR: model self-test: stencil operation %0d", op);
        errors++;
      end
    end
    if (stencil_op(OP_INCR_SAT, 8'hFF, 8'h00) != 8'hFF || stencil_op(OP_DECR_SAT, 8'h00, 8'h00) != 8'h00 ||
        stencil_op(OP_INCR_WRAP, 8'hFF, 8'h00) != 8'h00 || stencil_op(OP_DECR_WRAP, 8'h00, 8'h00) != 8'hFF) begin
      $display("ERROR: model self-test: stencil saturation and wrap");
      errors++;
    end

    // Allocation order: entries 1 and 3 named, new values go to 0 then 2
    model = new(1);
    plane_a = '{stencil: 8'd5, dzdy: 28'd0, dzdx: 28'd16, z0: 32'h0040_0000};
    plane_b = '{stencil: 8'd9, dzdy: 28'd32, dzdx: 28'd0, z0: 32'h0080_0000};
    plane_p = '{stencil: 8'd0, dzdy: -28'sd8, dzdx: 28'd8, z0: 32'h0020_0000};
    tile.raw = 1'b0;
    for (int w = 0; w < tile_samples; w++) begin
      tile.word[w] = '0;
    end
    set_entry(tile, 1, plane_a);
    set_entry(tile, 3, plane_b);
    for (int n = 0; n < tile_samples; n++) begin
      set_selector(tile, n, (n >= 8 && n < 16) ? 3 : 1);
    end
    model.tiles[20'h12345] = tile;
    model.write_register(ADDR_DEPTH_CTRL, 32'h0000_000F, 4'hF);
    model.write_register(ADDR_STENCIL_CTRL, {20'd0, OP_INCR_SAT, 3'd0, 3'd0, FUNC_ALWAYS}, 4'hF);
    quad = '{tile: 20'h12345, pos: 2'd0, coverage: 16'hFFFF, stencil_ref: 8'h00,
             z0: plane_p.z0, dzdx: plane_p.dzdx, dzdy: plane_p.dzdy};
    mask = model.apply_quad(quad);
    tile = model.tiles[20'h12345];
    got = tile_entry(tile, 0);
    if (mask != 16'hFFFF || tile.raw || got.stencil != 8'd6 || got.z0 != plane_p.z0 ||
        tile_entry(tile, 2).stencil != 8'd10 || tile_entry(tile, 1) != plane_a || tile_entry(tile, 3) != plane_b ||
        tile_selector(tile, 0) != 0 || tile_selector(tile, 12) != 2 || tile_selector(tile, 16) != 1) begin
      $display("ERROR: model self-test: entry allocation order");
      errors++;
    end

    // A stopped entry stays taken for this quad, so the second new value expands the tile
    model.write_register(ADDR_STENCIL_CTRL, {20'd0, OP_KEEP, 3'd0, 3'd0, FUNC_ALWAYS}, 4'hF);
    quad.z0 = plane_a.z0;
    quad.dzdx = plane_a.dzdx;
    quad.dzdy = plane_a.dzdy;
    quad.coverage = 16'hFF0F;
    mask = model.apply_quad(quad);
    tile = model.tiles[20'h12345];
    decode_sample(tile, 8, depth, stencil);
    if (mask != 16'hFF0F || !tile.raw || model.expand_count != 1 || depth != plane_depth(plane_a.z0, plane_a.dzdx, plane_a.dzdy, 8) ||
        stencil != 8'd10 || tile.word[5] != {8'd6, plane_depth(plane_p.z0, plane_p.dzdx, plane_p.dzdy, 5)} ||
        tile.word[20] != {8'd5, plane_depth(plane_a.z0, plane_a.dzdx, plane_a.dzdy, 20)}) begin
      $display("ERROR: model self-test: expansion");
      errors++;
    end

    // Equal entries resolve to the lowest one, and raw updates keep unwritten depths
    model = new(1);
    tile.raw = 1'b0;
    for (int w = 0; w < tile_samples; w++) begin
      tile.word[w] = '0;
    end
    plane_p.stencil = 8'd4;
    set_entry(tile, 0, plane_p);
    set_entry(tile, 1, plane_a);
    set_entry(tile, 2, plane_p);
    for (int n = 0; n < tile_samples; n++) begin
      set_selector(tile, n, (n < 16) ? 2 : (n < 32) ? 0 : 1);
    end
    model.tiles[20'h00001] = tile;
    model.write_register(ADDR_DEPTH_CTRL, {28'd0, 1'b1, FUNC_ALWAYS}, 4'hF);
    model.write_register(ADDR_STENCIL_CTRL, {20'd0, OP_REPLACE, 3'd0, 3'd0, FUNC_ALWAYS}, 4'hF);
    quad = '{tile: 20'h00001, pos: 2'd3, coverage: 16'h0001, stencil_ref: 8'h04,
             z0: plane_p.z0, dzdx: plane_p.dzdx, dzdy: plane_p.dzdy};
    void'(model.apply_quad(quad));
    quad.pos = 2'd0;
    quad.coverage = 16'h0003;
    void'(model.apply_quad(quad));
    tile = model.tiles[20'h00001];
    if (tile.raw || tile_selector(tile, 48) != 0 || tile_selector(tile, 0) != 0 || tile_selector(tile, 1) != 0 ||
        tile_selector(tile, 2) != 2 || tile_selector(tile, 49) != 1 || tile_selector(tile, 16) != 0) begin
      $display("ERROR: model self-test: lowest equal entry");
      errors++;
    end

    // Stencil read mask and write mask on a raw tile
    model = new(1);
    tile.raw = 1'b1;
    for (int n = 0; n < tile_samples; n++) begin
      tile.word[n] = {8'hF3, 24'h00_1000};
    end
    model.tiles[20'h00002] = tile;
    model.write_register(ADDR_DEPTH_CTRL, {28'd0, 1'b1, FUNC_LESS}, 4'hF);
    model.write_register(ADDR_STENCIL_CTRL, {20'd0, OP_INVERT, OP_ZERO, OP_KEEP, FUNC_EQUAL}, 4'hF);
    model.write_register(ADDR_STENCIL_MASK, {16'd0, 8'h0F, 8'h0F}, 4'hF);
    quad = '{tile: 20'h00002, pos: 2'd3, coverage: 16'h8001, stencil_ref: 8'h03,
             z0: 32'h0000_0800, dzdx: 28'd0, dzdy: 28'd0};
    mask = model.apply_quad(quad);
    tile = model.tiles[20'h00002];
    if (mask != 16'h8001 || tile.word[48] != {8'hFC, 24'h00_0008} || tile.word[49] != {8'hF3, 24'h00_1000}) begin
      $display("ERROR: model self-test: stencil masks on a raw tile");
      errors++;
    end
    quad.z0 = 32'h0100_0000;
    quad.stencil_ref = 8'h0C;
    mask = model.apply_quad(quad);
    tile = model.tiles[20'h00002];
    if (mask != 16'h0000 || tile.word[63] != {8'hF0, 24'h00_0008}) begin
      $display("ERROR: model self-test: depth fail operation");
      errors++;
    end

    // Cache: the least recently used way is replaced, a flush writes back only dirty tiles, and the sixteenth raw
    // tile pushes out the least recently filled one
    cache = new();
    cache.access(20'h00085, 1'b0);
    cache.access(20'h00105, 1'b0);
    cache.access(20'h00085, 1'b0);
    cache.update(20'h00105, 1'b1, 1'b0);
    cache.access(20'h00185, 1'b0);
    cache.access(20'h00105, 1'b0);
    cache.update(20'h00185, 1'b1, 1'b1);
    cache.flush();
    expected_fills = '{20'h00085, 20'h00105, 20'h00185, 20'h00105};
    if (cache.expected_fills != expected_fills || cache.expected_writes.size() != 2 ||
        !write_is(cache.expected_writes[0], 20'h00105, 1'b0, 0) ||
        !write_is(cache.expected_writes[1], 20'h00185, 1'b1, 1)) begin
      $display("ERROR: model self-test: cache replacement and flush");
      errors++;
    end
    cache = new();
    for (int t = 0; t < 16; t++) begin
      cache.access(20'h00200 + 20'(t), 1'b1);
      cache.update(20'h00200 + 20'(t), t < 2, 1'b0);
    end
    cache.access(20'h00100, 1'b0);
    cache.update(20'h00100, 1'b1, 1'b1);
    if (cache.expected_fills.size() != 17 || cache.expected_writes.size() != 2 || cache.raw_order.size() != 15 ||
        !write_is(cache.expected_writes[0], 20'h00200, 1'b1, 0) ||
        !write_is(cache.expected_writes[1], 20'h00201, 1'b1, 0)) begin
      $display("ERROR: model self-test: raw slots");
      errors++;
    end

    // Schedule at 4, 6 and 8 lanes
    if (schedule_interval(4) != 4 || schedule_write_back(4) != 12 || schedule_same_tile_gap(4) != 4 ||
        schedule_history(4) != 2 || schedule_line_distance(4) != 0 || schedule_mask_bound(4) != 16 ||
        schedule_interval(6) != 3 || schedule_write_back(6) != 11 || schedule_same_tile_gap(6) != 3 ||
        schedule_history(6) != 2 || schedule_line_distance(6) != 0 || schedule_mask_bound(6) != 14 ||
        schedule_interval(8) != 2 || schedule_write_back(8) != 10 || schedule_same_tile_gap(8) != 4 ||
        schedule_history(8) != 3 || schedule_line_distance(8) != 7 || schedule_mask_bound(8) != 13) begin
      $display("ERROR: model self-test: pipeline schedule");
      errors++;
    end

    return errors;
  endfunction

endpackage

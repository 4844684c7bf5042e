// Columba-ZROP testbench scoreboard and shared state

package zrop_tb_pkg;
  import zrop_ref_pkg::*;

  int unsigned error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR: %s", message);
  endfunction

  function automatic int popcount16(bit [15:0] value);
    int count;
    count = 0;
    for (int b = 0; b < quad_samples; b++) begin
      count += int'(value[b]);
    end
    return count;
  endfunction

  // Behaviour of the bench models, changed by the tests
  class zrop_knobs;
    int mask_ready_percent = 100;
    int mask_stall_percent = 0;
    int rd_latency_min = 2;
    int rd_latency_max = 6;
    int rd_gap_percent = 0;
    int rd_credit_delay_max = 3;
    int wr_credit_delay_max = 3;
    int ack_delay_min = 2;
    int ack_delay_max = 8;
    bit rd_starve = 1'b0;
    bit wr_starve = 1'b0;
    int wr_starve_allow = 0;
    bit junk_data = 1'b1;
  endclass

  // Tile contents of the L2 slice, and its own event counts
  class zrop_l2_store;
    int unsigned seed;
    tile_t tiles[bit [19:0]];
    int unsigned read_requests = 0;
    int unsigned tile_writes = 0;
    int unsigned total_read_requests = 0;
    int unsigned total_tile_writes = 0;
    int unsigned total_raw_writes = 0;
    int unsigned last_request_cycle = 0;
    int unsigned last_write_cycle = 0;
    int unsigned max_unacked = 0;

    function new(int unsigned seed_value);
      seed = seed_value;
    endfunction

    function tile_t get(bit [19:0] address);
      if (!tiles.exists(address)) begin
        tiles[address] = initial_tile(seed, address);
      end
      return tiles[address];
    endfunction

    function void put(bit [19:0] address, tile_t tile);
      tiles[address] = tile;
    endfunction
  endclass

  typedef struct {
    bit [19:0] tile;
    tile_t     old;
  } undo_t;

  // One possible order of the state writes against the quads
  class zrop_candidate;
    zrop_ref_model model;
    int next_event;
    undo_t undo[$];

    function zrop_candidate clone();
      zrop_candidate copy;
      copy = new();
      copy.model = model.clone();
      copy.next_event = next_event;
      copy.undo = undo;
      return copy;
    endfunction

    function bit same(zrop_candidate other);
      if (next_event != other.next_event || undo.size() != other.undo.size()) begin
        return 1'b0;
      end
      foreach (undo[u]) begin
        if (undo[u].tile != other.undo[u].tile || !tiles_identical(undo[u].old, other.undo[u].old)) begin
          return 1'b0;
        end
      end
      return model.same_state(other.model);
    endfunction
  endclass

  localparam int EVENT_OPEN    = 0;
  localparam int EVENT_CLOSED  = 1;
  localparam int EVENT_DROPPED = 2;

  // A state write applies after exactly the first position quads, a count that the bench learns from the ports
  class zrop_state_event;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0]  strobe;
    int position;
    int state;
  endclass

  class zrop_flush_check;
    int lo;
    int position;
    bit closed;
    bit snapshot_taken;
    tile_t snapshot[bit [19:0]];
    int fills_at_response;
    int writes_at_response;
  endclass

  typedef struct {
    quad_t       quad;
    int unsigned accept_cycle;
    int unsigned reads_at_accept;
    bit          eligible;
  } pending_quad_t;

  class zrop_scoreboard;
    int unsigned seed;
    zrop_l2_store l2;
    zrop_knobs knobs;
    pending_quad_t pending[$];
    zrop_candidate candidates[$];
    zrop_state_event events[$];
    zrop_flush_check flushes[$];
    int accepted;
    int checked;
    int undo_from;

    // Counts since the last reset or counter clear
    int unsigned quad_count;
    int unsigned pass_count;
    int unsigned last_mask_cycle;
    int unsigned last_mask_passes;

    // Statistics of the run
    int unsigned masks_total;
    int unsigned skipped_masks;
    int unsigned expansions_total;
    int unsigned max_candidates;
    int unsigned flush_checks_done;
    int unsigned hit_latency_max;
    int unsigned hit_latency_count;
    int unsigned latency_max;

    // Fills and tile writes seen on the L2 channels since the last core reset
    bit [19:0] seen_fills[$];
    l2_write_t seen_writes[$];
    int unsigned fills_before_reset;
    int unsigned writes_before_reset;
    int unsigned traffic_checks;

    // A copy of the model after a chosen number of quads, and the masks of a phase in order
    int watch_index = -1;
    zrop_ref_model watch_model;
    bit log_masks;
    bit [15:0] mask_log[$];

    function new(int unsigned seed_value, zrop_l2_store store, zrop_knobs bench_knobs);
      zrop_candidate first;
      seed = seed_value;
      l2 = store;
      knobs = bench_knobs;
      first = new();
      first.model = new(seed);
      candidates.push_back(first);
      max_candidates = 1;
    endfunction

    function void quad_accepted(quad_t quad, int unsigned cycle, bit eligible);
      pending_quad_t entry;
      entry.quad = quad;
      entry.accept_cycle = cycle;
      entry.reads_at_accept = l2.total_read_requests;
      entry.eligible = eligible;
      pending.push_back(entry);
      accepted++;
      quad_count++;
    endfunction

    // Let a candidate take every state write that falls before quad index. Only a write whose outcome is still
    // open (cut by an AXI reset) splits the candidate, and only at its own position.
    function void branch(zrop_candidate candidate, int index, ref zrop_candidate out[$]);
      zrop_state_event event_item;
      zrop_candidate applied;
      forever begin
        if (candidate.next_event >= events.size()) begin
          break;
        end
        event_item = events[candidate.next_event];
        if (event_item.state == EVENT_DROPPED) begin
          candidate.next_event++;
          continue;
        end
        if (event_item.position < 0 || index < event_item.position) begin
          break;
        end
        if (event_item.state == EVENT_CLOSED) begin
          candidate.model.write_register(event_item.address, event_item.data, event_item.strobe);
          candidate.next_event++;
          continue;
        end
        if (index == event_item.position) begin
          applied = candidate.clone();
          applied.model.write_register(event_item.address, event_item.data, event_item.strobe);
          applied.next_event++;
          branch(applied, index, out);
        end
        break;
      end
      out.push_back(candidate);
    endfunction

    function void mask_transferred(bit [15:0] bits, int unsigned cycle);
      pending_quad_t entry;
      zrop_candidate branched[$];
      zrop_candidate survivors[$];
      bit [15:0] expected[$];
      bit [15:0] mask;
      tile_t old;
      string alternatives;
      int unsigned latency;

      if (pending.size() == 0) begin
        fail($sformatf("mask %04h transferred with no quad outstanding", bits));
        return;
      end
      entry = pending.pop_front();
      masks_total++;
      pass_count += popcount16(bits);
      last_mask_cycle = cycle;
      last_mask_passes = popcount16(bits);

      // Evaluate the quad in every candidate order
      foreach (candidates[c]) begin
        branch(candidates[c], checked, branched);
      end
      foreach (branched[c]) begin
        old = branched[c].model.peek_tile(entry.quad.tile);
        mask = branched[c].model.apply_quad(entry.quad);
        branched[c].undo.push_back('{tile: entry.quad.tile, old: old});
        expected.push_back(mask);
        if (mask == bits) begin
          survivors.push_back(branched[c]);
        end
      end
      if (survivors.size() == 0) begin
        alternatives = "";
        foreach (expected[e]) begin
          alternatives = {alternatives, $sformatf(" %04h", expected[e])};
        end
        fail($sformatf("quad %0d (tile %05h pos %0d cov %04h ref %02h z0 %08h dzdx %07h dzdy %07h) mask %04h, expected%s",
                       checked, entry.quad.tile, entry.quad.pos, entry.quad.coverage, entry.quad.stencil_ref,
                       entry.quad.z0, entry.quad.dzdx, entry.quad.dzdy, bits, alternatives));
        survivors.push_back(branched[0]);
      end
      if (survivors[0].model.last_expanded) begin
        expansions_total++;
      end

      // Latency of hits: no fill, no expansion and mask_ready high throughout
      latency = cycle - entry.accept_cycle;
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (entry.eligible && knobs.mask_ready_percent == 100 && l2.total_read_requests == entry.reads_at_accept &&
          !survivors[0].model.last_expanded) begin
        hit_latency_count++;
        if (latency > hit_latency_max) begin
          hit_latency_max = latency;
        end
      end

      candidates = survivors;
      check_traffic();
      checked++;
      if (log_masks) begin
        mask_log.push_back(bits);
      end
      if (checked == watch_index) begin
        watch_model = candidates[0].model.clone();
        watch_index = -1;
      end
      deduplicate();
      process_flushes();
      trim_undo();
    endfunction

    function void deduplicate();
      zrop_candidate kept[$];
      bit duplicate;
      if (candidates.size() > 1) begin
        foreach (candidates[c]) begin
          duplicate = 1'b0;
          foreach (kept[k]) begin
            if (!duplicate && kept[k].same(candidates[c])) begin
              duplicate = 1'b1;
            end
          end
          if (!duplicate) begin
            kept.push_back(candidates[c]);
          end
        end
        candidates = kept;
      end
      if (candidates.size() > max_candidates) begin
        max_candidates = candidates.size();
      end
      if (candidates.size() > 64) begin
        fail($sformatf("%0d open orders of state writes, more than the bench follows", candidates.size()));
        candidates = candidates[0:63];
      end
    endfunction

    // Keep undo entries only as far back as an open flush check needs them
    function void trim_undo();
      int keep_from;
      int drop;
      keep_from = checked;
      foreach (flushes[f]) begin
        if (flushes[f].lo < keep_from) begin
          keep_from = flushes[f].lo;
        end
      end
      drop = keep_from - undo_from;
      if (drop > 0) begin
        foreach (candidates[c]) begin
          if (drop >= candidates[c].undo.size()) begin
            candidates[c].undo.delete();
          end else begin
            candidates[c].undo = candidates[c].undo[drop:$];
          end
        end
        undo_from = keep_from;
      end
    endfunction

    // State writes
    function int open_state_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
      zrop_state_event event_item;
      event_item = new();
      event_item.address = address;
      event_item.data = data;
      event_item.strobe = strobe;
      event_item.position = -1;
      event_item.state = EVENT_OPEN;
      events.push_back(event_item);
      return events.size() - 1;
    endfunction

    function void position_state_write(int index, int position);
      if (index < 0 || index >= events.size()) begin
        return;
      end
      if (events[index].position < 0) begin
        events[index].position = position;
      end
    endfunction

    function int state_write_position(int index);
      if (index < 0 || index >= events.size()) begin
        return -1;
      end
      return events[index].position;
    endfunction

    function void close_state_write(int index, bit applied);
      zrop_candidate kept[$];
      if (index < 0 || index >= events.size()) begin
        return;
      end
      if (applied) begin
        events[index].state = EVENT_CLOSED;
        if (events[index].position < 0) begin
          events[index].position = accepted;
        end
        return;
      end
      events[index].state = EVENT_DROPPED;
      foreach (candidates[c]) begin
        if (candidates[c].next_event <= index) begin
          kept.push_back(candidates[c]);
        end
      end
      if (kept.size() == 0) begin
        fail("every order left applied a state write that was dropped");
        return;
      end
      candidates = kept;
    endfunction

    // Flush checks
    function zrop_flush_check open_flush();
      zrop_flush_check check;
      check = new();
      check.lo = checked;
      check.position = -1;
      check.closed = 1'b0;
      check.snapshot_taken = 1'b0;
      flushes.push_back(check);
      return check;
    endfunction

    function void position_flush(zrop_flush_check check, int position);
      if (check.position < 0) begin
        check.position = position;
      end
    endfunction

    // Take the L2 contents when the response is offered
    function void snapshot_flush(zrop_flush_check check);
      if (!check.snapshot_taken) begin
        check.snapshot = l2.tiles;
        check.fills_at_response = seen_fills.size();
        check.writes_at_response = seen_writes.size();
        check.snapshot_taken = 1'b1;
      end
    endfunction

    function void close_flush(zrop_flush_check check);
      check.closed = 1'b1;
      if (check.position < 0) begin
        check.position = accepted;
      end
      snapshot_flush(check);
      process_flushes();
    endfunction

    function void drop_flush(zrop_flush_check check);
      foreach (flushes[f]) begin
        if (flushes[f] == check) begin
          flushes.delete(f);
          break;
        end
      end
    endfunction

    function bit snapshot_matches(zrop_candidate candidate, tile_t overlay[bit [19:0]], tile_t snapshot[bit [19:0]],
                                  output string detail);
      bit [19:0] address;
      tile_t expected;
      tile_t actual;
      detail = "";
      if (snapshot.first(address)) begin
        do begin
          expected = overlay.exists(address) ? overlay[address] : candidate.model.peek_tile(address);
          actual = snapshot[address];
          if (!tiles_identical(expected, actual)) begin
            if (!tiles_match(expected, actual, detail)) begin
              detail = $sformatf("tile %05h %s", address, detail);
              return 1'b0;
            end
          end
        end while (snapshot.next(address));
      end
      if (candidate.model.tiles.first(address)) begin
        do begin
          if (!snapshot.exists(address)) begin
            expected = overlay.exists(address) ? overlay[address] : candidate.model.tiles[address];
            if (!tiles_match(expected, initial_tile(seed, address), detail)) begin
              detail = $sformatf("tile %05h never written back: %s", address, detail);
              return 1'b0;
            end
          end
        end while (candidate.model.tiles.next(address));
      end
      return 1'b1;
    endfunction

    // The L2 contents must be the model's after exactly the quads before the flush position
    function bit flush_matches(zrop_candidate candidate, zrop_flush_check check, output string detail);
      tile_t overlay[bit [19:0]];
      undo_t entry;
      detail = "";
      if (check.position < undo_from) begin
        detail = $sformatf("flush position %0d is older than the kept history (%0d)", check.position, undo_from);
        return 1'b0;
      end
      for (int k = checked - 1; k >= check.position; k--) begin
        entry = candidate.undo[k - undo_from];
        overlay[entry.tile] = entry.old;
      end
      if (!snapshot_matches(candidate, overlay, check.snapshot, detail)) begin
        detail = $sformatf("after quad %0d, %s", check.position, detail);
        return 1'b0;
      end
      return 1'b1;
    endfunction

    function void process_flushes();
      zrop_flush_check check;
      zrop_candidate kept[$];
      string detail;
      string first_detail;
      while (flushes.size() > 0 && flushes[0].closed && checked >= flushes[0].position) begin
        check = flushes.pop_front();
        flush_traffic(check);
        kept.delete();
        first_detail = "";
        foreach (candidates[c]) begin
          if (flush_matches(candidates[c], check, detail)) begin
            kept.push_back(candidates[c]);
          end else if (first_detail == "") begin
            first_detail = detail;
          end
        end
        flush_checks_done++;
        if (kept.size() == 0) begin
          fail($sformatf("L2 contents after a flush differ from the model: %s", first_detail));
          return;
        end
        candidates = kept;
      end
    endfunction

    // L2 traffic. Each order keeps the fills and writes that its model predicted and has not yet met on the
    // channels, and how far it has matched the seen ones.
    function void fill_requested(bit [19:0] tile);
      seen_fills.push_back(tile);
      check_traffic();
    endfunction

    function void tile_written(bit [19:0] tile, bit raw);
      seen_writes.push_back('{tile: tile, raw: raw, group: 0});
      check_traffic();
    endfunction

    // Match a model's predictions against the seen traffic as far as both go. The writes of one flush are matched
    // as a set once all of them have been seen.
    function bit traffic_matches(zrop_cache_model cache, output string detail);
      l2_write_t group[$];
      l2_write_t seen;
      int size;
      int found;
      detail = "";
      while (cache.expected_fills.size() > 0 && cache.fills_matched < seen_fills.size()) begin
        if (seen_fills[cache.fills_matched] != cache.expected_fills[0]) begin
          detail = $sformatf("fill %0d requested tile %05h%s, where the model expects %05h", cache.fills_matched,
                             seen_fills[cache.fills_matched],
                             cache.holds(seen_fills[cache.fills_matched]) ? " while the model still holds it" : "",
                             cache.expected_fills[0]);
          return 1'b0;
        end
        void'(cache.expected_fills.pop_front());
        cache.fills_matched++;
      end
      while (cache.expected_writes.size() > 0) begin
        size = 1;
        if (cache.expected_writes[0].group > 0) begin
          while (size < cache.expected_writes.size() && cache.expected_writes[size].group == cache.expected_writes[0].group) begin
            size++;
          end
        end
        if (seen_writes.size() - cache.writes_matched < size) begin
          break;
        end
        group.delete();
        for (int w = 0; w < size; w++) begin
          group.push_back(cache.expected_writes[w]);
        end
        for (int w = 0; w < size; w++) begin
          seen = seen_writes[cache.writes_matched + w];
          found = -1;
          foreach (group[g]) begin
            if (found < 0 && group[g].tile == seen.tile && group[g].raw == seen.raw) begin
              found = g;
            end
          end
          if (found < 0) begin
            detail = $sformatf("tile write %0d of %05h (raw %0d), the model expects %05h (raw %0d)%s",
                               cache.writes_matched + w, seen.tile, seen.raw, group[0].tile, group[0].raw,
                               size > 1 ? $sformatf(" or another of %0d flushed tiles", size) : "");
            return 1'b0;
          end
          group.delete(found);
        end
        repeat (size) begin
          void'(cache.expected_writes.pop_front());
        end
        cache.writes_matched += size;
      end
      return 1'b1;
    endfunction

    // Keep the orders whose predictions agree with the channels
    function void check_traffic();
      zrop_candidate kept[$];
      string detail;
      string first_detail;
      first_detail = "";
      foreach (candidates[c]) begin
        if (traffic_matches(candidates[c].model.cache, detail)) begin
          kept.push_back(candidates[c]);
        end else if (first_detail == "") begin
          first_detail = detail;
        end
      end
      if (kept.size() == 0) begin
        fail($sformatf("L2 traffic differs from the model after quad %0d: %s", checked, first_detail));
        resynchronize(candidates[0].model.cache);
        kept.push_back(candidates[0]);
      end
      candidates = kept;
    endfunction

    // After a reported difference, start matching again from the current end of the channels
    function void resynchronize(zrop_cache_model cache);
      cache.expected_fills.delete();
      cache.expected_writes.delete();
      cache.fills_matched = seen_fills.size();
      cache.writes_matched = seen_writes.size();
    endfunction

    // At a flush every prediction up to the flush must have been met, and nothing more may have been seen by its
    // response, because the response waits for every write acknowledgement
    function void flush_traffic(zrop_flush_check check);
      zrop_candidate kept[$];
      zrop_cache_model cache;
      string detail;
      string first_detail;
      first_detail = "";
      foreach (candidates[c]) begin
        cache = candidates[c].model.cache;
        cache.flush();
        if (!traffic_matches(cache, detail)) begin
          if (first_detail == "") begin
            first_detail = detail;
          end
        end else if (cache.expected_fills.size() > 0 || cache.expected_writes.size() > 0) begin
          if (first_detail == "") begin
            first_detail = $sformatf("%0d fills and %0d tile writes that the model expects were not sent by the response (next %s)",
                                     cache.expected_fills.size(), cache.expected_writes.size(),
                                     cache.expected_fills.size() > 0 ? $sformatf("fill of %05h", cache.expected_fills[0])
                                                                      : $sformatf("write of %05h", cache.expected_writes[0].tile));
          end
        end else if (cache.fills_matched != check.fills_at_response || cache.writes_matched != check.writes_at_response) begin
          if (first_detail == "") begin
            first_detail = $sformatf("%0d fills and %0d tile writes were sent by the response, the model expects %0d and %0d",
                                     check.fills_at_response, check.writes_at_response, cache.fills_matched, cache.writes_matched);
          end
        end else begin
          kept.push_back(candidates[c]);
        end
      end
      traffic_checks++;
      if (kept.size() == 0) begin
        fail($sformatf("L2 traffic at the flush after quad %0d differs from the model: %s", check.position, first_detail));
        resynchronize(candidates[0].model.cache);
        kept.push_back(candidates[0]);
      end
      candidates = kept;
    endfunction

    function int unsigned fills_seen();
      return fills_before_reset + seen_fills.size();
    endfunction

    function int unsigned writes_seen();
      return writes_before_reset + seen_writes.size();
    endfunction

    // Keep a copy of the model once the first index quads are checked
    function bit watch(int index);
      watch_model = null;
      watch_index = -1;
      if (checked == index) begin
        watch_model = candidates[0].model.clone();
      end else if (checked < index) begin
        watch_index = index;
      end else begin
        return 1'b0;
      end
      return 1'b1;
    endfunction

    function bit flushes_pending();
      return flushes.size() > 0;
    endfunction

    // Counters
    function void clear_counters();
      quad_count = 0;
      pass_count = 0;
      foreach (candidates[c]) begin
        candidates[c].model.expand_count = 0;
      end
    endfunction

    function bit expand_count_matches(int unsigned value);
      zrop_candidate kept[$];
      foreach (candidates[c]) begin
        if (candidates[c].model.expand_count == value) begin
          kept.push_back(candidates[c]);
        end
      end
      if (kept.size() == 0) begin
        return 1'b0;
      end
      candidates = kept;
      return 1'b1;
    endfunction

    function int unsigned expected_expand_count();
      return candidates[0].model.expand_count;
    endfunction

    function zrop_ref_model model();
      return candidates[0].model;
    endfunction

    // A core reset loses the cache, so the model restarts from the L2 contents
    function void core_reset();
      zrop_candidate fresh;
      skipped_masks += pending.size();
      pending.delete();
      events.delete();
      flushes.delete();
      fills_before_reset += seen_fills.size();
      writes_before_reset += seen_writes.size();
      seen_fills.delete();
      seen_writes.delete();
      fresh = new();
      fresh.model = new(seed);
      fresh.model.tiles = l2.tiles;
      candidates.delete();
      candidates.push_back(fresh);
      accepted = 0;
      checked = 0;
      undo_from = 0;
      watch_index = -1;
      quad_count = 0;
      pass_count = 0;
    endfunction
  endclass

  zrop_knobs knobs;
  zrop_l2_store l2_store;
  zrop_scoreboard scoreboard;

endpackage

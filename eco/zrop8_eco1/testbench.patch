Functional ECO 1 of zrop8, testbench and reference model: the counter_alias run, which checks the read-and-clear counter aliases

diff -ruN a/model/zrop_ref_pkg.sv b/model/zrop_ref_pkg.sv
--- a/model/zrop_ref_pkg.sv
+++ b/model/zrop_ref_pkg.sv
@@ -38,6 +38,22 @@
   localparam bit [11:0] ADDR_WRITEBACK_COUNT = 12'h02C;
   localparam bit [11:0] ADDR_PASS_COUNT      = 12'h030;
 
+  // Read-and-clear aliases, each at its counter's address plus COUNTER_ALIAS_OFFSET
+  localparam bit [11:0] COUNTER_ALIAS_OFFSET    = 12'h020;
+  localparam bit [11:0] ADDR_QUAD_COUNT_RC      = 12'h040;
+  localparam bit [11:0] ADDR_MISS_COUNT_RC      = 12'h044;
+  localparam bit [11:0] ADDR_EXPAND_COUNT_RC    = 12'h048;
+  localparam bit [11:0] ADDR_WRITEBACK_COUNT_RC = 12'h04C;
+  localparam bit [11:0] ADDR_PASS_COUNT_RC      = 12'h050;
+
+  // Counters in register order
+  localparam int COUNTERS          = 5;
+  localparam int COUNTER_QUAD      = 0;
+  localparam int COUNTER_MISS      = 1;
+  localparam int COUNTER_EXPAND    = 2;
+  localparam int COUNTER_WRITEBACK = 3;
+  localparam int COUNTER_PASS      = 4;
+
   localparam bit [31:0] ID_VALUE           = 32'h5A52_4F50;
   localparam bit [31:0] STATUS_IDLE        = 32'h4;
   localparam bit [31:0] DEPTH_CTRL_RESET   = 32'h9;
@@ -362,6 +378,37 @@
     return 8'(rng.next());
   endfunction
 
+  // Counter of a counter or alias address, -1 for any other
+  function automatic int counter_index(bit [11:0] address);
+    if (address[1:0] != 2'b00) begin
+      return -1;
+    end
+    if (address >= ADDR_QUAD_COUNT && address <= ADDR_PASS_COUNT) begin
+      return int'(address - ADDR_QUAD_COUNT) / 4;
+    end
+    if (address >= ADDR_QUAD_COUNT_RC && address <= ADDR_PASS_COUNT_RC) begin
+      return int'(address - ADDR_QUAD_COUNT_RC) / 4;
+    end
+    return -1;
+  endfunction
+
+  function automatic bit is_counter_alias(bit [11:0] address);
+    return counter_index(address) >= 0 && address >= ADDR_QUAD_COUNT_RC;
+  endfunction
+
+  function automatic bit [11:0] counter_address(int counter, bit read_and_clear);
+    return ADDR_QUAD_COUNT + 12'(4 * counter) + (read_and_clear ? COUNTER_ALIAS_OFFSET : 12'h000);
+  endfunction
+
+  function automatic string counter_name(bit [11:0] address);
+    string names[COUNTERS];
+    names = '{"QUAD_COUNT", "MISS_COUNT", "EXPAND_COUNT", "WRITEBACK_COUNT", "PASS_COUNT"};
+    if (counter_index(address) < 0) begin
+      return $sformatf("%03h", address);
+    end
+    return {names[counter_index(address)], is_counter_alias(address) ? "_RC" : ""};
+  endfunction
+
   function automatic int tile_kind(int unsigned seed, bit [19:0] address);
     int unsigned bucket;
     bucket = mix64({seed, 12'h7C1, address}) % 100;
diff -ruN a/tb/zrop_l2_model.sv b/tb/zrop_l2_model.sv
--- a/tb/zrop_l2_model.sv
+++ b/tb/zrop_l2_model.sv
@@ -161,6 +161,7 @@
         l2_store.read_requests++;
         l2_store.total_read_requests++;
         l2_store.last_request_cycle = cycle;
+        scoreboard.counters.add_event(COUNTER_MISS, cycle, 1);
         scoreboard.fill_requested(l2_rd_req_tile);
       end
 
@@ -199,6 +200,9 @@
                          l2_wr_last, write_beat));
         end
         write_beat++;
+        if (l2_wr_last) begin
+          scoreboard.counters.add_event(COUNTER_WRITEBACK, cycle, 1);
+        end
         if (l2_wr_last || write_beat == (write_raw ? 8 : 2)) begin
           if (trace) begin
             $display("cycle %0d L2 write of tile %05h raw %0d complete, %0d write credits", cycle, write_tile, write_raw, write_credits);
diff -ruN a/tb/zrop_tb.sv b/tb/zrop_tb.sv
--- a/tb/zrop_tb.sv
+++ b/tb/zrop_tb.sv
@@ -176,6 +176,9 @@
   // A read cut by a core reset must answer within CUT_READ_LIMIT cycles of the end of the reset
   localparam int CUT_READ_LIMIT = 64;
 
+  // Masks that the mask queue holds
+  localparam int MASK_QUEUE_DEPTH = 8;
+
   localparam bit [1:0] RESP_OKAY   = 2'b00;
   localparam bit [1:0] RESP_SLVERR = 2'b10;
 
@@ -369,6 +372,7 @@
 
   // Quad driver, acceptance and port checks, all sampled at the rising edge
   always @(posedge clk) begin
+    int unsigned high_edges_before;
     cycle++;
     quads_before_edge = scoreboard.quad_count;
 
@@ -390,6 +394,7 @@
 
     // Count the edges since the core reset input rose. With test_mode the synchronizer is bypassed, so the logic
     // leaves reset at the first edge with rst_n high, and a transfer may already be taken there.
+    high_edges_before = core_high_edges;
     if (!rst_n || core_reset_fell) begin
       core_high_edges = 0;
     end else if (test_mode) begin
@@ -398,6 +403,11 @@
       core_high_edges++;
     end
     core_in_reset = core_high_edges < 3;
+
+    // Mark the edge at which the reset ends, after which the counters count again
+    if (high_edges_before == 1 && core_high_edges == 2) begin
+      scoreboard.counters.reset_ended(cycle);
+    end
     if (axi_clk) begin
       if (!axi_rst_n) begin
         axi_high_edges = 0;
@@ -816,7 +826,10 @@
       write_flush = null;
     end
     if (write_clear && response == RESP_OKAY) begin
-      if (offering || scoreboard.pending.size() != 0) begin
+      // The clear applies after the write's last handshake and no later than the edge at which bvalid rose
+      if (scoreboard.counters.enabled) begin
+        scoreboard.counters.clear_applied(write_last_edge + 1, write_offer_edge - 1);
+      end else if (offering || scoreboard.pending.size() != 0) begin
         fail("counters cleared with quads in the block; the test must clear only while idle");
       end
       scoreboard.clear_counters();
@@ -957,6 +970,7 @@
   int unsigned reads_issued;
   int unsigned reads_done;
   bit [31:0]   read_result;
+  int          last_counter_read;
 
   initial begin
     access_t request;
@@ -980,13 +994,22 @@
     bit [31:0] data;
     bit [1:0] response;
     bit completed;
+    int unsigned ar_before;
     reads_issued = 0;
     reads_done = 0;
     forever begin
       wait (reads_issued > reads_done);
       request = read_requests.pop_front();
+      ar_before = ar_count;
       axi_read(request.address, data, response, completed);
-      if (completed && !request.unchecked) begin
+
+      // Counter reads are judged later by their edges, and a read whose response was lost still counts
+      if (scoreboard.counters.enabled && counter_index(request.address) >= 0) begin
+        if (ar_count != ar_before) begin
+          last_counter_read = scoreboard.counters.add_read(request.address, ar_cycle, completed, data, response,
+                                                           read_must_fail, read_either);
+        end
+      end else if (completed && !request.unchecked) begin
         check_read(request.address, data, response);
       end
       read_result = data;
@@ -3379,6 +3402,469 @@
     end_run();
   endtask
 
+  // Counter reader and mask bursts
+  bit          reader_on;
+  bit          reader_busy;
+  bit          bursts_on;
+  int          reader_list[$];
+  int          reader_pause_percent;
+  zrop_rng     reader_rng;
+  zrop_rng     burst_rng;
+
+  // Wait for STATUS.IDLE too, so that every write-back has been sent
+  task automatic wait_idle();
+    bit [31:0] data;
+    int polls;
+    wait_quiet();
+    polls = 0;
+    do begin
+      csr_read(ADDR_STATUS, data);
+      polls++;
+    end while (data != STATUS_IDLE && polls < 200);
+    if (data != STATUS_IDLE) begin
+      fail($sformatf("cycle %0d: STATUS read %08h, not idle, %0d reads after the last mask", cycle, data, polls));
+    end
+  endtask
+
+  task automatic read_every_alias();
+    bit [31:0] data;
+    for (int c = 0; c < COUNTERS; c++) begin
+      csr_read(counter_address(c, 1'b1), data);
+    end
+  endtask
+
+  // Read listed counters in turn, a quarter at the plain address
+  task automatic counter_reader();
+    bit [31:0] data;
+    int turn;
+    turn = 0;
+    while (reader_on) begin
+      if (reader_rng.chance(reader_pause_percent)) begin
+        repeat (reader_rng.range(1, 3)) @(posedge axi_clk);
+      end
+      csr_read(counter_address(reader_list[turn], !reader_rng.chance(25)), data);
+      turn = (turn + 1) % reader_list.size();
+    end
+  endtask
+
+  task automatic start_reader();
+    reader_on = 1'b1;
+    reader_busy = 1'b1;
+    fork
+      begin
+        counter_reader();
+        reader_busy = 1'b0;
+      end
+    join_none
+  endtask
+
+  task automatic stop_reader();
+    reader_on = 1'b0;
+    wait (!reader_busy);
+  endtask
+
+  // Hold mask_ready low now and then, so that the queued masks then leave in every cycle
+  task automatic mask_bursts();
+    while (bursts_on) begin
+      wait_cycles(burst_rng.range(30, 90));
+      knobs.mask_ready_percent = 0;
+      wait_cycles(burst_rng.range(6, 20));
+      knobs.mask_ready_percent = 100;
+    end
+  endtask
+
+  // Plan hits shifted a cycle every eight quads, then misses
+  task automatic plan_counter_traffic(bit [19:0] hits[$], entry_t pool[$], bit [19:0] misses[$], int hit_count,
+                                      int miss_count);
+    int index;
+    int previous;
+    previous = -1;
+    for (int q = 0; q < hit_count; q++) begin
+      index = int'(rng.below(hits.size()));
+      if (index == previous) begin
+        index = (index + 1) % hits.size();
+      end
+      previous = index;
+      plan(plane_quad(hits[index], 2'(rng.below(4)), rng.chance(70) ? 16'hFFFF : 16'(rng.next()), 8'd0, pool_plane(pool, index)),
+           q % 8 == 7 ? 2 : 0);
+    end
+    for (int q = 0; q < miss_count; q++) begin
+      plan(plane_quad(any_tile(misses), 2'(rng.below(4)), random_coverage(), random_stencil(rng), random_plane(rng, seed)),
+           rng.chance(60) ? 0 : rng.range(1, 4));
+    end
+  endtask
+
+  // One CLEAR_COUNTERS behind quads held by the mask queue. The masks are let go for two cycles from edge R, which
+  // lets the quad that waits for room finish so that the clear can apply, and again from R + 8, so that the queued
+  // masks leave in every cycle around the clear's edge and fix it. A PASS_COUNT_RC read is offered for an address
+  // handshake offset edges after R, or none with late.
+  task automatic clear_round(bit [19:0] tiles[$], entry_t pool[$], int offset, bit late, output int read_index,
+                             output int unsigned release_edge);
+    bit [31:0] data;
+    int unsigned masks_before;
+    int unsigned accepted_before;
+    int masks_mark;
+    int idle;
+    int waited;
+    int release_delay;
+    int read_delay;
+
+    // Stop acceptance behind a full queue
+    for (int q = 0; q < 28; q++) begin
+      plan(plane_quad(tiles[q % tiles.size()], 2'(rng.below(4)), 16'hFFFF, 8'd0, pool_plane(pool, q % tiles.size())));
+    end
+    masks_before = scoreboard.masks_total;
+    waited = 0;
+    while (scoreboard.masks_total < masks_before + 3 && waited < 400) begin
+      @(posedge clk);
+      waited++;
+    end
+    knobs.mask_ready_percent = 0;
+    idle = 0;
+    waited = 0;
+    accepted_before = accepted_total;
+    while (idle < 24 && waited < 1000) begin
+      @(posedge clk);
+      waited++;
+      if (accepted_total != accepted_before) begin
+        idle = 0;
+        accepted_before = accepted_total;
+      end else begin
+        idle++;
+      end
+    end
+    if (!offering || scoreboard.pending.size() < MASK_QUEUE_DEPTH + 1) begin
+      fail($sformatf("cycle %0d: clear round with %0d quads waiting for their masks and no quad offered behind them", cycle,
+                     scoreboard.pending.size()));
+    end
+
+    // Time the releases and the read from an edge of the parity that puts the handshake on axi_clk
+    if (offset + 1 >= 0) begin
+      release_delay = 0;
+      read_delay = offset + 1;
+    end else begin
+      release_delay = -(offset + 1);
+      read_delay = 0;
+    end
+    read_index = -1;
+    release_edge = 0;
+    fork
+      csr_write(ADDR_COMMAND, 32'h2);
+      begin
+        wait (write_busy && write_handshakes);
+        wait_cycles(4);
+        @(posedge axi_clk);
+        if (read_delay % 2 == 0) begin
+          @(posedge clk);
+        end
+        fork
+          begin
+            #(period_ns * (0.25 + release_delay));
+            masks_mark = scoreboard.counters.mask_edges.size();
+            knobs.mask_ready_percent = 100;
+            #(period_ns * 2.0);
+            knobs.mask_ready_percent = 0;
+            #(period_ns * 6.0);
+            knobs.mask_ready_percent = 100;
+            if (scoreboard.counters.mask_edges.size() == masks_mark) begin
+              fail("clear round: no mask left at the first release");
+            end else begin
+              release_edge = scoreboard.counters.mask_edges[masks_mark];
+            end
+          end
+          if (!late) begin
+            #(period_ns * (0.25 + read_delay));
+            csr_read(ADDR_PASS_COUNT_RC, data);
+            read_index = last_counter_read;
+          end
+        join
+      end
+    join
+    wait_idle();
+    read_every_alias();
+    scoreboard.counters.judge();
+  endtask
+
+  task automatic test_counter_alias();
+    bit [19:0] hits[$];
+    bit [19:0] misses[$];
+    bit [19:0] churn[$];
+    bit [19:0] reset_tiles[$];
+    bit [19:0] raw_tiles[$];
+    entry_t pool[$];
+    entry_t reset_pool[$];
+    bit [31:0] data;
+    bit [31:0] values[4];
+    real offsets[5];
+    int first;
+    int read_index;
+    int clear_index;
+    int index;
+    int lost_index;
+    int unsigned release_edge;
+    int unsigned reset_edge;
+    int unsigned ar_start;
+    int distance;
+    int calibration;
+    int unique_rounds[int];
+    string name;
+    int counters_of_events[4];
+    knobs.mask_ready_percent = 100;
+    reader_rng = new({32'h7B03_0000, seed});
+    burst_rng = new({32'h7B04_0000, seed});
+    reader_on = 1'b0;
+    reader_busy = 1'b0;
+    reader_pause_percent = 30;
+    bursts_on = 1'b0;
+    last_counter_read = -1;
+    counters_of_events = '{COUNTER_QUAD, COUNTER_MISS, COUNTER_WRITEBACK, COUNTER_PASS};
+    start_run();
+    scoreboard.counters.enabled = 1'b1;
+
+    phase("alias_idle");
+    csr_write(ADDR_DEPTH_CTRL, {28'd0, 1'b1, FUNC_ALWAYS});
+    read_every_alias();
+    pick_tiles(KIND_CLEARED, 32, 0, hits);
+    make_pools(hits, pool);
+    pick_mixed_tiles(24, 4, misses);
+    foreach (hits[t]) begin
+      plan(plane_quad(hits[t], 2'(t), 16'hFFFF, 8'd0, pool[3*t]));
+    end
+    wait_idle();
+    read_every_alias();
+    scoreboard.counters.judge();
+
+    // Read every alias while quads hit at the full rate, miss, expand and evict
+    phase("alias_traffic");
+    first = scoreboard.counters.reads.size();
+    bursts_on = 1'b1;
+    reader_list = '{COUNTER_QUAD, COUNTER_MISS, COUNTER_EXPAND, COUNTER_WRITEBACK, COUNTER_PASS};
+    start_reader();
+    fork
+      begin
+        for (int b = 0; b < 10; b++) begin
+          plan_counter_traffic(hits, pool, misses, 32, 8);
+        end
+        wait_quiet();
+        bursts_on = 1'b0;
+      end
+      mask_bursts();
+    join
+    knobs.mask_ready_percent = 100;
+    stop_reader();
+
+    // Read MISS_COUNT_RC, then WRITEBACK_COUNT_RC, back to back while nearly every quad misses in two sets,
+    // because their events are sparse
+    pick_mixed_tiles(32, 2, churn);
+    reader_pause_percent = 0;
+    knobs.rd_latency_min = 0;
+    knobs.rd_latency_max = 2;
+    foreach (counters_of_events[k]) begin
+      if (counters_of_events[k] == COUNTER_MISS || counters_of_events[k] == COUNTER_WRITEBACK) begin
+        reader_list = '{counters_of_events[k]};
+        start_reader();
+        plan_counter_traffic(hits, pool, churn, 0, 120);
+        wait_quiet();
+        stop_reader();
+      end
+    end
+    knobs.rd_latency_min = 2;
+    knobs.rd_latency_max = 6;
+    reader_list = '{COUNTER_QUAD, COUNTER_MISS, COUNTER_EXPAND, COUNTER_WRITEBACK, COUNTER_PASS};
+    reader_pause_percent = 30;
+    wait_idle();
+    read_every_alias();
+    scoreboard.counters.judge();
+    scoreboard.counters.check_sums("alias_traffic", first);
+    $display("alias_traffic: %0d counter reads, %0d expansions, %0d expansion reads with a window across the handshake",
+             scoreboard.counters.reads.size() - first, scoreboard.counters.expansions.size(),
+             scoreboard.counters.open_expansion_reads);
+    if (scoreboard.counters.expansions.size() == 0) begin
+      fail("alias_traffic: no tile expanded");
+    end
+
+    // Sweep PASS_COUNT_RC reads over the edges around a clear. The first round finds the clear's edge relative to
+    // the release of the masks.
+    phase("alias_clear_sweep");
+    foreach (hits[t]) begin
+      plan(plane_quad(hits[t], 2'(t), 16'h0000, 8'd0, pool[3*t]));
+    end
+    wait_idle();
+    read_every_alias();
+    clear_round(hits, pool, 0, 1'b1, read_index, release_edge);
+    clear_index = scoreboard.counters.clears.size() - 1;
+    calibration = int'(scoreboard.counters.clears[clear_index].applied) - int'(release_edge);
+    $display("alias_clear_sweep: clear applied at edge %0d, %0d edges after the masks were released at %0d, bvalid rose at %0d",
+             scoreboard.counters.clears[clear_index].applied, calibration, release_edge,
+             scoreboard.counters.clears[clear_index].high);
+    for (int offset = calibration - 4; offset <= calibration + 3; offset++) begin
+      clear_round(hits, pool, offset, 1'b0, read_index, release_edge);
+      clear_index = scoreboard.counters.clears.size() - 1;
+      if (read_index < 0) begin
+        fail("alias_clear_sweep: the swept read was not logged");
+        continue;
+      end
+      distance = int'(scoreboard.counters.clears[clear_index].applied) - int'(scoreboard.counters.reads[read_index].handshake);
+      $display("alias_clear_sweep: masks released at %0d, PASS_COUNT_RC handshake at %0d reads %0d, clear applied at %0d (%0d edges after the handshake, %0d of %0d edges fit)",
+               release_edge, scoreboard.counters.reads[read_index].handshake, scoreboard.counters.reads[read_index].data,
+               scoreboard.counters.clears[clear_index].applied, distance, scoreboard.counters.clears[clear_index].fits,
+               scoreboard.counters.clears[clear_index].high - scoreboard.counters.clears[clear_index].low + 1);
+      if (scoreboard.counters.clears[clear_index].fits == 1) begin
+        unique_rounds[distance] = 1;
+      end
+    end
+    for (int d = 0; d <= 2; d++) begin
+      if (!unique_rounds.exists(d)) begin
+        fail($sformatf("alias_clear_sweep: no round fixed the clear exactly %0d edges after the read's handshake", d));
+      end
+    end
+
+    // Core reset in mid-traffic, cutting an alias read at offsets of 0 to 2 cycles, then an alias read in the first
+    // cycle after the reset. Only tiles that cannot expand are used, because an expansion of a quad that the reset
+    // discards has no mask to date it.
+    phase("alias_core_reset");
+    pick_tiles(KIND_CLEARED, 12, 3, reset_tiles);
+    make_pools(reset_tiles, reset_pool);
+    pick_tiles(KIND_RAW, 6, 3, raw_tiles);
+    for (int r = 0; r < 3; r++) begin
+      for (int q = 0; q < 80; q++) begin
+        if (q % 4 == 3) begin
+          plan(plane_quad(any_tile(raw_tiles), 2'(rng.below(4)), random_coverage(), 8'd0, random_plane(rng, seed)),
+               rng.chance(70) ? 0 : 2);
+        end else begin
+          index = int'(rng.below(reset_tiles.size()));
+          plan(plane_quad(reset_tiles[index], 2'(rng.below(4)), random_coverage(), 8'd0, pool_plane(reset_pool, index)),
+               rng.chance(70) ? 0 : 2);
+        end
+      end
+      start_reader();
+      wait_cycles(rng.range(60, 160));
+      stop_reader();
+      ar_start = ar_count;
+      fork
+        csr_read(counter_address(2 * r % COUNTERS, 1'b1), data);
+        begin
+          wait (ar_count != ar_start);
+          repeat (r) @(posedge clk);
+          core_reset(8, any_tile(reset_tiles), 1'b1);
+          reset_edge = cycle;
+          csr_read(counter_address((2 * r + 4) % COUNTERS, 1'b1), data);
+          first = last_counter_read;
+        end
+      join
+      $display("alias_core_reset: rst_n fell %0d cycles after the handshake of a %s read, the reset ended at %0d and the first %s read took its handshake at %0d",
+               r, counter_name(counter_address(2 * r % COUNTERS, 1'b1)), reset_edge,
+               counter_name(counter_address((2 * r + 4) % COUNTERS, 1'b1)), scoreboard.counters.reads[first].handshake);
+      read_every_alias();
+      start_reader();
+      wait_quiet();
+      stop_reader();
+      wait_idle();
+      read_every_alias();
+      scoreboard.counters.judge();
+      scoreboard.counters.check_sums($sformatf("alias_core_reset %0d", r), first);
+    end
+
+    // Withdraw an alias read's response by an AXI reset, then read the alias in the first cycle
+    phase("alias_axi_reset");
+    offsets = '{0.01, period_ns * 0.5, period_ns - 0.01, period_ns + 0.01, period_ns * 1.5};
+    foreach (hits[t]) begin
+      plan(plane_quad(hits[t], 2'(t), 16'h0000, 8'd0, pool[3*t]));
+    end
+    wait_idle();
+    for (int r = 0; r < COUNTERS; r++) begin
+      read_every_alias();
+      plan_counter_traffic(hits, pool, misses, 24, 4);
+      wait_cycles(rng.range(10, 40));
+      hold_rready = 1'b1;
+      fork
+        csr_read(counter_address(r, 1'b1), data);
+        begin
+          wait (read_busy && read_accepted);
+          wait (axi_rvalid === 1'b1);
+          repeat (r % 3) @(posedge axi_clk);
+          axi_reset_at(offsets[r], 4 + r % 3, 1'b1);
+          hold_rready = 1'b0;
+          if (!rvalid_at_reset) begin
+            fail($sformatf("axi_rst_n fell %0.3f ns after an edge without the %s response offered", offsets[r],
+                           counter_name(counter_address(r, 1'b1))));
+          end
+          lost_index = last_counter_read;
+          csr_read(counter_address(r, 1'b1), data);
+          first = last_counter_read;
+        end
+      join
+      $display("alias_axi_reset: %s response withdrawn (handshake at %0d), the next read took its handshake at %0d and read %0d",
+               counter_name(counter_address(r, 1'b1)), scoreboard.counters.reads[lost_index].handshake,
+               scoreboard.counters.reads[first].handshake, data);
+      if (scoreboard.counters.reads[lost_index].answered || lost_index == first) begin
+        fail("alias_axi_reset: the read whose response the AXI reset withdrew was answered");
+      end
+      wait_idle();
+      scoreboard.counters.judge();
+    end
+
+    // Write every alias and counter with events running
+    phase("alias_write");
+    read_every_alias();
+    plan_counter_traffic(hits, pool, misses, 24, 4);
+    values = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_0001, 32'h8000_0000};
+    for (int c = 0; c < COUNTERS; c++) begin
+      csr_write(counter_address(c, 1'b1), values[c % 4], c == 4 ? 4'b0001 : 4'hF);
+      csr_read(counter_address(c, 1'b0), data);
+      csr_write(counter_address(c, 1'b0), values[(c + 1) % 4]);
+    end
+    wait_idle();
+    read_every_alias();
+    scoreboard.counters.judge();
+
+    // Read each counter twice, then its alias twice, while idle
+    plan_counter_traffic(hits, pool, misses, 16, 4);
+    wait_idle();
+    for (int c = 0; c < COUNTERS; c++) begin
+      csr_read(counter_address(c, 1'b0), values[0]);
+      csr_read(counter_address(c, 1'b0), values[1]);
+      csr_read(counter_address(c, 1'b1), values[2]);
+      csr_read(counter_address(c, 1'b1), values[3]);
+      $display("alias_write: idle %s reads %0d, %0d, then %s reads %0d, %0d", counter_name(counter_address(c, 1'b0)),
+               values[0], values[1], counter_name(counter_address(c, 1'b1)), values[2], values[3]);
+      if (values[1] != values[0] || values[2] != values[0] || values[3] != 0) begin
+        fail($sformatf("alias_write: idle reads of %s gave %0d and %0d, then its alias %0d and %0d", counter_name(counter_address(c, 1'b0)),
+                       values[0], values[1], values[2], values[3]));
+      end
+      if ((c == COUNTER_QUAD || c == COUNTER_PASS) && values[0] == 0) begin
+        fail($sformatf("alias_write: %s was 0 after traffic", counter_name(counter_address(c, 1'b0))));
+      end
+    end
+    scoreboard.counters.judge();
+
+    // Read every alias twice after the traffic
+    phase("alias_final");
+    wait_idle();
+    read_every_alias();
+    read_every_alias();
+    scoreboard.counters.judge();
+    $display("alias_final: %0d counter reads judged, %0d with a value, %0d clears placed, %0d core reset ends, %0d expansions",
+             scoreboard.counters.judged, scoreboard.counters.exact_reads, scoreboard.counters.clears.size(),
+             scoreboard.counters.reset_ends.size(), scoreboard.counters.expansions.size());
+
+    // Check events on both sides of the read boundaries
+    foreach (counters_of_events[k]) begin
+      index = counters_of_events[k];
+      name = counter_name(counter_address(index, 1'b1));
+      $display("alias_final: %s reads with an event entering at the handshake edge %0d, at the edge after it %0d", name,
+               scoreboard.counters.event_at_handshake[index], scoreboard.counters.event_after_handshake[index]);
+      if (scoreboard.counters.event_at_handshake[index] == 0 || scoreboard.counters.event_after_handshake[index] == 0) begin
+        fail($sformatf("alias_final: no %s read met an event at its handshake edge and one at the edge after", name));
+      end
+    end
+
+    // Hand the counters to the end-of-run checks
+    scoreboard.counters.enabled = 1'b0;
+    csr_write(ADDR_COMMAND, 32'h2);
+    end_run();
+  endtask
+
   initial begin
     int errors;
 
@@ -3517,6 +4003,7 @@
       "core_reset":   test_core_reset();
       "axi_reset":    test_axi_reset();
       "drain":        test_drain();
+      "counter_alias": test_counter_alias();
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run();
diff -ruN a/tb/zrop_tb_pkg.sv b/tb/zrop_tb_pkg.sv
--- a/tb/zrop_tb_pkg.sv
+++ b/tb/zrop_tb_pkg.sv
@@ -128,6 +128,409 @@
     bit          eligible;
   } pending_quad_t;
 
+  // Events of one counter, by the clk edge at which each enters the count
+  class zrop_counter_events;
+    int unsigned amount[int unsigned];
+    int unsigned running[$];
+
+    function void add(int unsigned entry, int unsigned value);
+      if (entry < running.size()) begin
+        fail($sformatf("counter event at edge %0d logged after that edge was summed", entry));
+      end
+      if (amount.exists(entry)) begin
+        amount[entry] += value;
+      end else begin
+        amount[entry] = value;
+      end
+    endfunction
+
+    function int unsigned at(int unsigned entry);
+      return amount.exists(entry) ? amount[entry] : 0;
+    endfunction
+
+    // Total of the events that entered at or before an edge
+    function int unsigned through(int unsigned entry);
+      int unsigned total;
+      while (running.size() <= entry) begin
+        total = running.size() == 0 ? 0 : running[running.size() - 1];
+        running.push_back(total + at(running.size()));
+      end
+      return running[entry];
+    endfunction
+
+    // Total of the events that entered after edge first and at or before edge last
+    function int unsigned between(int unsigned first, int unsigned last);
+      if (last <= first) begin
+        return 0;
+      end
+      return through(last) - through(first);
+    endfunction
+  endclass
+
+  // An expansion enters after the edge of its quad's transfer and no later than the edge of its mask's
+  typedef struct {
+    int unsigned first;
+    int unsigned last;
+  } expansion_window_t;
+
+  typedef struct {
+    bit [11:0]   address;
+    int          counter;
+    bit          read_and_clear;
+    int unsigned handshake;
+    bit          answered;
+    bit [31:0]   data;
+    bit [1:0]    response;
+    bit          must_fail;
+    bit          either;
+    int          previous;
+  } counter_read_t;
+
+  // A clear is applied at one edge of a window that the ports bound, and the reads settle which
+  typedef struct {
+    int unsigned low;
+    int unsigned high;
+    int unsigned applied;
+    int          fits;
+    int unsigned last_fit;
+  } counter_clear_t;
+
+  localparam bit [1:0] AXI_OKAY   = 2'b00;
+  localparam bit [1:0] AXI_SLVERR = 2'b10;
+
+  // Counter reads judged against the events seen at the ports
+  class zrop_counter_log;
+    bit enabled;
+    zrop_counter_events events[COUNTERS];
+    expansion_window_t expansions[$];
+    counter_read_t reads[$];
+    counter_clear_t clears[$];
+    int unsigned reset_ends[$];
+    int last_read_and_clear[COUNTERS];
+    int judged;
+    int resolved;
+
+    // Expansions read since expand_start
+    int unsigned expand_start;
+    int unsigned expand_sum;
+
+    // Read boundaries met by events
+    int unsigned event_at_handshake[COUNTERS];
+    int unsigned event_after_handshake[COUNTERS];
+    int unsigned open_expansion_reads;
+    int unsigned exact_reads;
+    int unsigned mask_edges[$];
+
+    function new();
+      foreach (events[c]) begin
+        events[c] = new();
+        last_read_and_clear[c] = -1;
+        event_at_handshake[c] = 0;
+        event_after_handshake[c] = 0;
+      end
+      enabled = 1'b0;
+      judged = 0;
+      resolved = 0;
+      expand_start = 0;
+      expand_sum = 0;
+      open_expansion_reads = 0;
+      exact_reads = 0;
+    endfunction
+
+    function void add_event(int counter, int unsigned entry, int unsigned value);
+      if (enabled) begin
+        events[counter].add(entry, value);
+      end
+    endfunction
+
+    function void add_mask(int unsigned transfer, int unsigned passes);
+      if (enabled) begin
+        events[COUNTER_PASS].add(transfer + 1, passes);
+        mask_edges.push_back(transfer);
+      end
+    endfunction
+
+    function void add_expansion(int unsigned accept, int unsigned mask);
+      if (enabled) begin
+        expansions.push_back('{first: accept + 1, last: mask});
+      end
+    endfunction
+
+    function void reset_ended(int unsigned last_reset_edge);
+      if (enabled) begin
+        reset_ends.push_back(last_reset_edge);
+      end
+    endfunction
+
+    function void clear_applied(int unsigned low, int unsigned high);
+      if (enabled) begin
+        clears.push_back('{low: low, high: high, applied: low, fits: 0, last_fit: low});
+      end
+    endfunction
+
+    // Log a read whose address handshake took place, answered or not
+    function int add_read(bit [11:0] address, int unsigned handshake, bit answered, bit [31:0] data, bit [1:0] response,
+                          bit must_fail, bit either);
+      counter_read_t item;
+      item.address = address;
+      item.counter = counter_index(address);
+      item.read_and_clear = is_counter_alias(address);
+      item.handshake = handshake;
+      item.answered = answered;
+      item.data = data;
+      item.response = response;
+      item.must_fail = must_fail;
+      item.either = either;
+      item.previous = last_read_and_clear[item.counter];
+      if (item.read_and_clear) begin
+        last_read_and_clear[item.counter] = reads.size();
+      end
+      reads.push_back(item);
+      return reads.size() - 1;
+    endfunction
+
+    // Latest reset end or clear at or before the handshake edge. Clears before trial are placed, and clear trial is
+    // tried at candidate.
+    function int unsigned hard_base(int index, int trial, int unsigned candidate);
+      int unsigned base;
+      int unsigned handshake;
+      handshake = reads[index].handshake;
+      base = 0;
+      foreach (reset_ends[r]) begin
+        if (reset_ends[r] <= handshake && reset_ends[r] > base) begin
+          base = reset_ends[r];
+        end
+      end
+      for (int c = 0; c < trial && c < clears.size(); c++) begin
+        if (clears[c].applied <= handshake && clears[c].applied > base) begin
+          base = clears[c].applied;
+        end
+      end
+      if (trial < clears.size() && candidate <= handshake && candidate > base) begin
+        base = candidate;
+      end
+      return base;
+    endfunction
+
+    // The value is every event after this edge up to the handshake edge. An alias read with handshake P loads the
+    // counter at P + 1 with the events of that edge, so it counts as emptying the counter at P.
+    function int unsigned base_edge(int index, int trial, int unsigned candidate);
+      int unsigned base;
+      base = hard_base(index, trial, candidate);
+      if (reads[index].previous >= 0 && reads[reads[index].previous].handshake > base) begin
+        base = reads[reads[index].previous].handshake;
+      end
+      return base;
+    endfunction
+
+    function void expansion_bounds(int unsigned first, int unsigned last, output int unsigned low, output int unsigned high);
+      low = 0;
+      high = 0;
+      foreach (expansions[e]) begin
+        if (expansions[e].first > first && expansions[e].last <= last) begin
+          low++;
+        end
+        if (expansions[e].last > first && expansions[e].first <= last) begin
+          high++;
+        end
+      end
+    endfunction
+
+    // Why a read does not fit, or an empty string
+    function string mismatch(int index, int trial, int unsigned candidate);
+      counter_read_t item;
+      int unsigned base;
+      int unsigned expected;
+      int unsigned low;
+      int unsigned high;
+      item = reads[index];
+      if (!item.answered) begin
+        return "";
+      end
+      if (item.response == AXI_SLVERR && (item.must_fail || item.either)) begin
+        return item.data == 0 ? "" : $sformatf("answered SLVERR with data %08h", item.data);
+      end
+      if (item.must_fail) begin
+        return $sformatf("answered %0d, expected SLVERR, since the core logic entered reset before the response", item.response);
+      end
+      if (item.response != AXI_OKAY) begin
+        return $sformatf("answered %0d, expected OKAY", item.response);
+      end
+      base = base_edge(index, trial, candidate);
+      if (item.counter == COUNTER_EXPAND) begin
+        expansion_bounds(base, item.handshake, low, high);
+        if (item.data < low || item.data > high) begin
+          return $sformatf("read %0d, expected %0d to %0d expansions after edge %0d", item.data, low, high, base);
+        end
+        return "";
+      end
+      expected = events[item.counter].between(base, item.handshake);
+      if (item.data != expected) begin
+        return $sformatf("read %0d, expected %0d, the events that entered at edges %0d to %0d", item.data, expected, base + 1,
+                         item.handshake);
+      end
+      return "";
+    endfunction
+
+    function string describe(int index);
+      return $sformatf("%s read %0d (address handshake at edge %0d)", counter_name(reads[index].address), index,
+                       reads[index].handshake);
+    endfunction
+
+    // Take for each clear the first edge of its window that fits every read up to the next clear
+    function void resolve_clears();
+      int first_read;
+      int misses;
+      int best_misses;
+      int unsigned best;
+      string text;
+      while (resolved < clears.size()) begin
+        first_read = reads.size();
+        foreach (reads[r]) begin
+          if (first_read == reads.size() && reads[r].handshake >= clears[resolved].low) begin
+            first_read = r;
+          end
+        end
+        best_misses = -1;
+        best = clears[resolved].low;
+        clears[resolved].fits = 0;
+        for (int unsigned candidate = clears[resolved].low; candidate <= clears[resolved].high; candidate++) begin
+          misses = 0;
+          for (int r = first_read; r < reads.size(); r++) begin
+            if (resolved + 1 < clears.size() && reads[r].handshake >= clears[resolved + 1].low) begin
+              break;
+            end
+            text = mismatch(r, resolved, candidate);
+            if (text != "") begin
+              misses++;
+            end
+          end
+          if (misses == 0) begin
+            clears[resolved].fits++;
+            clears[resolved].last_fit = candidate;
+          end
+          if (best_misses < 0 || misses < best_misses) begin
+            best_misses = misses;
+            best = candidate;
+          end
+        end
+        clears[resolved].applied = best;
+        if (clears[resolved].fits == 0) begin
+          fail($sformatf("no edge from %0d to %0d for CLEAR_COUNTERS fits the counter reads around it; edge %0d leaves %0d reads wrong",
+                         clears[resolved].low, clears[resolved].high, best, best_misses));
+        end
+        resolved++;
+      end
+    endfunction
+
+    // Judge every read logged since the last call
+    function void judge();
+      string text;
+      int unsigned hard;
+      int unsigned low;
+      int unsigned high;
+      int unsigned total;
+      counter_read_t item;
+      resolve_clears();
+      for (; judged < reads.size(); judged++) begin
+        item = reads[judged];
+        text = mismatch(judged, clears.size(), 0);
+        if (text != "") begin
+          fail({describe(judged), " ", text});
+          continue;
+        end
+        if (!item.answered || item.response != AXI_OKAY) begin
+          if (item.counter == COUNTER_EXPAND && item.read_and_clear) begin
+            expand_start = item.handshake;
+            expand_sum = 0;
+          end
+          continue;
+        end
+        exact_reads++;
+
+        // The expansions of successive reads add up within the bounds of their windows
+        if (item.counter == COUNTER_EXPAND) begin
+          hard = hard_base(judged, clears.size(), 0);
+          if (hard > expand_start) begin
+            expand_start = hard;
+            expand_sum = 0;
+          end
+          total = expand_sum + item.data;
+          expansion_bounds(expand_start, item.handshake, low, high);
+          if (total < low || total > high) begin
+            fail($sformatf("%s: reads since edge %0d add up to %0d expansions, expected %0d to %0d", describe(judged),
+                           expand_start, total, low, high));
+          end
+          if (low != high) begin
+            open_expansion_reads++;
+          end
+          if (item.read_and_clear) begin
+            expand_sum = total;
+          end
+        end else if (item.read_and_clear) begin
+          if (events[item.counter].at(item.handshake) != 0) begin
+            event_at_handshake[item.counter]++;
+          end
+          if (events[item.counter].at(item.handshake + 1) != 0) begin
+            event_after_handshake[item.counter]++;
+          end
+        end
+      end
+    endfunction
+
+    // Alias reads of each counter from read first on must add up to every event since the first one's base
+    function void check_sums(string name, int first);
+      int start;
+      int last;
+      int unsigned sum;
+      int unsigned expected;
+      int unsigned low;
+      int unsigned high;
+      int unsigned base;
+      int count;
+      for (int c = 0; c < COUNTERS; c++) begin
+        start = -1;
+        last = -1;
+        sum = 0;
+        count = 0;
+        for (int r = first; r < reads.size(); r++) begin
+          if (reads[r].counter == c && reads[r].read_and_clear) begin
+            if (start < 0) begin
+              start = r;
+            end
+            last = r;
+            count++;
+            sum += reads[r].data;
+            if (!reads[r].answered || reads[r].response != AXI_OKAY) begin
+              fail($sformatf("%s: %s has no value, so the reads of %s cannot be added up", name, describe(r), counter_name(reads[r].address)));
+            end
+          end
+        end
+        if (start < 0) begin
+          fail($sformatf("%s: no read-and-clear read of counter %0d", name, c));
+          continue;
+        end
+        base = base_edge(start, clears.size(), 0);
+        if (c == COUNTER_EXPAND) begin
+          expansion_bounds(base, reads[last].handshake, low, high);
+          if (low != high) begin
+            fail($sformatf("%s: an expansion window crosses edge %0d or %0d, so the phase did not end quiet", name, base,
+                           reads[last].handshake));
+          end
+          expected = low;
+        end else begin
+          expected = events[c].between(base, reads[last].handshake);
+        end
+        $display("%s: %0d reads of %s from edge %0d to %0d add up to %0d, and %0d entered", name, count,
+                 counter_name(counter_address(c, 1'b1)), base, reads[last].handshake, sum, expected);
+        if (sum != expected) begin
+          fail($sformatf("%s: the reads of %s add up to %0d, but %0d entered from edge %0d to %0d", name,
+                         counter_name(counter_address(c, 1'b1)), sum, expected, base + 1, reads[last].handshake));
+        end
+      end
+    endfunction
+  endclass
+
   class zrop_scoreboard;
     int unsigned seed;
     zrop_l2_store l2;
@@ -169,6 +572,9 @@
     bit log_masks;
     bit [15:0] mask_log[$];
 
+    // Counter events and reads with their edges
+    zrop_counter_log counters;
+
     function new(int unsigned seed_value, zrop_l2_store store, zrop_knobs bench_knobs);
       zrop_candidate first;
       seed = seed_value;
@@ -178,6 +584,7 @@
       first.model = new(seed);
       candidates.push_back(first);
       max_candidates = 1;
+      counters = new();
     endfunction
 
     function void quad_accepted(quad_t quad, int unsigned cycle, bit eligible);
@@ -189,6 +596,7 @@
       pending.push_back(entry);
       accepted++;
       quad_count++;
+      counters.add_event(COUNTER_QUAD, cycle + 1, 1);
     endfunction
 
     // Let a candidate take every state write that falls before quad index. Only a write whose outcome is still
@@ -243,6 +651,7 @@
       pass_count += popcount16(bits);
       last_mask_cycle = cycle;
       last_mask_passes = popcount16(bits);
+      counters.add_mask(cycle, popcount16(bits));
 
       // Evaluate the quad in every candidate order
       foreach (candidates[c]) begin
@@ -269,6 +678,7 @@
       end
       if (survivors[0].model.last_expanded) begin
         expansions_total++;
+        counters.add_expansion(entry.accept_cycle, cycle);
       end
 
       // Latency of hits: no fill, no expansion and mask_ready high throughout

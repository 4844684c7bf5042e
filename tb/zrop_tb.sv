// Columba-ZROP top-level testbench

`timescale 1ns / 1ps

`ifndef ZROP_LANES
`define ZROP_LANES 6
`endif

module zrop_tb;
  import zrop_ref_pkg::*;
  import zrop_tb_pkg::*;

  // Design ports
  logic         clk;
  logic         axi_clk;
  logic         rst_n;
  logic         axi_rst_n;
  logic         quad_valid;
  logic         quad_ready;
  logic [19:0]  quad_tile;
  logic [1:0]   quad_pos;
  logic [15:0]  quad_coverage;
  logic [7:0]   quad_stencil_ref;
  logic [31:0]  quad_z0;
  logic [27:0]  quad_dzdx;
  logic [27:0]  quad_dzdy;
  logic         mask_valid;
  logic         mask_ready;
  logic [15:0]  mask_bits;
  logic         l2_rd_req_valid;
  logic [19:0]  l2_rd_req_tile;
  logic         l2_rd_req_credit;
  logic         l2_rd_valid;
  logic         l2_rd_raw;
  logic         l2_rd_last;
  logic [255:0] l2_rd_data;
  logic         l2_wr_valid;
  logic [19:0]  l2_wr_tile;
  logic         l2_wr_raw;
  logic         l2_wr_last;
  logic [255:0] l2_wr_data;
  logic         l2_wr_credit;
  logic         l2_wr_ack;
  logic         xbus_in_valid;
  logic [127:0] xbus_in_data;
  logic         xbus_out_valid;
  logic [127:0] xbus_out_data;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic         checks_on;
  logic         axi_checks_on;

  zrop dut (
    .clk              (clk),
    .axi_clk          (axi_clk),
    .rst_n            (rst_n),
    .axi_rst_n        (axi_rst_n),
    .quad_valid       (quad_valid),
    .quad_ready       (quad_ready),
    .quad_tile        (quad_tile),
    .quad_pos         (quad_pos),
    .quad_coverage    (quad_coverage),
    .quad_stencil_ref (quad_stencil_ref),
    .quad_z0          (quad_z0),
    .quad_dzdx        (quad_dzdx),
    .quad_dzdy        (quad_dzdy),
    .mask_valid       (mask_valid),
    .mask_ready       (mask_ready),
    .mask_bits        (mask_bits),
    .l2_rd_req_valid  (l2_rd_req_valid),
    .l2_rd_req_tile   (l2_rd_req_tile),
    .l2_rd_req_credit (l2_rd_req_credit),
    .l2_rd_valid      (l2_rd_valid),
    .l2_rd_raw        (l2_rd_raw),
    .l2_rd_last       (l2_rd_last),
    .l2_rd_data       (l2_rd_data),
    .l2_wr_valid      (l2_wr_valid),
    .l2_wr_tile       (l2_wr_tile),
    .l2_wr_raw        (l2_wr_raw),
    .l2_wr_last       (l2_wr_last),
    .l2_wr_data       (l2_wr_data),
    .l2_wr_credit     (l2_wr_credit),
    .l2_wr_ack        (l2_wr_ack),
    .xbus_in_valid    (xbus_in_valid),
    .xbus_in_data     (xbus_in_data),
    .xbus_out_valid   (xbus_out_valid),
    .xbus_out_data    (xbus_out_data),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  zrop_l2_model #(.SEED(1)) l2 (
    .clk              (clk),
    .rst_n            (rst_n),
    .checks_on        (checks_on),
    .l2_rd_req_valid  (l2_rd_req_valid),
    .l2_rd_req_tile   (l2_rd_req_tile),
    .l2_rd_req_credit (l2_rd_req_credit),
    .l2_rd_valid      (l2_rd_valid),
    .l2_rd_raw        (l2_rd_raw),
    .l2_rd_last       (l2_rd_last),
    .l2_rd_data       (l2_rd_data),
    .l2_wr_valid      (l2_wr_valid),
    .l2_wr_tile       (l2_wr_tile),
    .l2_wr_raw        (l2_wr_raw),
    .l2_wr_last       (l2_wr_last),
    .l2_wr_data       (l2_wr_data),
    .l2_wr_credit     (l2_wr_credit),
    .l2_wr_ack        (l2_wr_ack)
  );

  zrop_color_model #(.SEED(1)) color (
    .clk        (clk),
    .rst_n      (rst_n),
    .checks_on  (checks_on),
    .mask_valid (mask_valid),
    .mask_bits  (mask_bits),
    .mask_ready (mask_ready)
  );

  // Inputs change just after the clock edge, because gated clocks inside the design see their edge a delta later
  localparam realtime DRIVE_DELAY = 0.05;

  // Lane count of the build and the schedule that follows from it
  localparam int LANES = `ZROP_LANES;
  localparam int ISSUE_INTERVAL = schedule_interval(LANES);
  localparam int MERGE2 = schedule_merge2(LANES);
  localparam int WRITE_BACK = schedule_write_back(LANES);
  localparam int SAME_TILE_GAP = schedule_same_tile_gap(LANES);
  localparam int HISTORY = schedule_history(LANES);
  localparam int LINE_DISTANCE = schedule_line_distance(LANES);
  localparam int MASK_LATENCY_BOUND = schedule_mask_bound(LANES);

  // A state write stops acceptance within HOLD_CYCLES of its last handshake
  localparam int HOLD_CYCLES = 4;

  // A read cut by a core reset must answer within CUT_READ_LIMIT cycles of the end of the reset
  localparam int CUT_READ_LIMIT = 64;

  localparam bit [1:0] RESP_OKAY   = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  typedef struct {
    quad_t quad;
    int    gap;
  } planned_quad_t;

  string       test_name;
  int unsigned seed;
  real         period_ns;
  zrop_rng     rng;
  zrop_rng     drive_rng;
  zrop_rng     axi_rng;
  int unsigned cycle;
  int unsigned timeout_cycles;
  bit          trace_axi;
  bit          trace_quads;

  // Quad driver state
  planned_quad_t quad_plan[$];
  quad_t         current_quad;
  int            current_gap;
  bit            offering;
  bit            wait_started;
  int            wait_left;
  bit            hold_quads;
  int unsigned   offer_cycle;
  int unsigned   last_accept_cycle;
  int unsigned   accepted_total;
  bit            accept_eligible;

  // Measurement window
  bit          window_on;
  int unsigned window_cycle[$];
  bit [19:0]   window_tile[$];
  bit          window_back_to_back[$];
  int          window_gap[$];
  int unsigned window_reads;
  real         window_start_ns;
  real         window_end_ns;

  // Crossing bus
  int           xbus_percent;
  bit           xbus_force;
  bit           hist_valid[3];
  bit [127:0]   hist_data[3];
  bit           hist_reset[3];
  bit           xbus_have_last;
  bit [127:0]   xbus_last;
  int unsigned  xbus_transfers;

  // Reset state as the ports see it: a reset ends at the second rising edge with its input high
  bit           core_reset_fell;
  int unsigned  core_high_edges;
  bit           core_in_reset;
  bit           core_reset_checked;
  int unsigned  axi_high_edges;
  bit           axi_in_reset;
  bit           axi_reset_checked;
  bit           first_cycle_read;

  // AXI master and monitor state
  bit           axi_abort;
  bit           hold_bready;
  bit           hold_rready;
  bit           bvalid_at_reset;
  bit           rvalid_at_reset;
  bit           write_busy;
  bit           read_busy;
  bit [11:0]    write_address;
  bit [31:0]    write_data;
  bit [3:0]     write_strobe;
  bit           write_accepted;
  bit           write_data_accepted;
  bit           write_responded;
  bit           write_must_fail;
  int           write_event;
  zrop_flush_check write_flush;
  bit           write_clear;
  bit           read_accepted;
  bit           read_responded;
  bit           read_must_fail;
  bit [11:0]    read_address;
  bit [31:0]    shadow[bit [11:0]];
  int unsigned  write_serial;
  int unsigned  ar_write_serial;
  int unsigned  new_seen_serial;
  int           unresolved_event;
  bit [31:0]    unresolved_value;
  bit [11:0]    unresolved_address;
  int unsigned  ar_quads;
  int unsigned  ar_passes;
  int unsigned  ar_reads;
  int unsigned  ar_writes;
  int unsigned  r_quads;
  int unsigned  r_passes;
  int unsigned  r_reads;
  int unsigned  r_writes;
  bit           ar_write_pending;
  bit [11:0]    ar_write_address;
  bit [31:0]    ar_write_value;
  bit [31:0]    ar_shadow;
  int unsigned  last_counter[bit [11:0]];
  int unsigned  core_resets;
  int unsigned  aw_count;
  int unsigned  w_count;
  int unsigned  b_count;
  int unsigned  ar_count;
  int unsigned  r_count;
  bit [1:0]     b_response;
  bit [1:0]     r_response;
  bit [31:0]    r_data;
  int unsigned  ar_cycle;
  int unsigned  quads_before_edge;
  int unsigned  r_cycle;
  int unsigned  axi_resets;

  // State write in flight: its last handshake, the quad count that it follows, and its response
  bit           write_handshakes;
  int unsigned  write_last_edge;
  bit           hold_check;
  bit           position_pending;
  int unsigned  position_edge;
  int           position_event;
  zrop_flush_check position_flush;
  int           write_position;
  int unsigned  write_offer_edge;
  tile_t        response_snapshot[bit [19:0]];
  int unsigned  hold_violations;
  int unsigned  held_accepts[$];
  bit           reset_cut_write;
  int unsigned  core_fall_edges;
  bit           write_either;
  bit           read_either;
  int           last_resolution;

  // Handshakes at the first axi_clk edge after rst_n falls
  bit           core_fall_pending;
  int unsigned  fall_edge_aw;
  int unsigned  fall_edge_w;
  int unsigned  fall_edge_ar;

  // Ready and response watch of the axi_core_reset_edges run
  bit           edge_watch;
  realtime      axi_edge_time;
  realtime      core_rise_time;
  realtime      core_fall_time;
  int unsigned  test_mode_falls;
  int unsigned  test_mode_closes;
  int unsigned  ready_changes;
  int unsigned  held_offers;
  int unsigned  b_seen;
  int unsigned  r_seen;
  int unsigned  b_offer_cycle;
  int unsigned  r_offer_cycle;

  // Clocks: axi_clk rises with every other rising edge of clk
  initial begin
    real half_low;
    real half_high;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_high = $rtoi(period_ns * 500.0) / 1000.0;
    half_low = period_ns - half_high;
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(half_low);
      axi_clk = !axi_clk;
      clk = 1'b1;
      #(half_high);
      clk = 1'b0;
    end
  end

  // Progress and failure
  task automatic phase(string name);
    $display("PHASE %s at cycle %0d", name, cycle);
  endtask

  task automatic finish_run();
    $display("SUMMARY quads %0d masks %0d skipped_masks %0d expansions %0d flush_checks %0d max_orders %0d reads %0d writes %0d raw_writes %0d max_unacked %0d xbus %0d core_resets %0d axi_resets %0d",
             accepted_total, scoreboard.masks_total, scoreboard.skipped_masks, scoreboard.expansions_total,
             scoreboard.flush_checks_done, scoreboard.max_candidates, l2_store.total_read_requests,
             l2_store.total_tile_writes, l2_store.total_raw_writes, l2_store.max_unacked, xbus_transfers, core_resets, axi_resets);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic abort_on_errors();
    if (error_count >= 40) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end
  endtask

  // Watchdog
  initial begin
    timeout_cycles = 100000;
    void'($value$plusargs("timeout_cycles=%d", timeout_cycles));
    wait (cycle >= timeout_cycles);
    fail($sformatf("watchdog: run still going after %0d cycles", timeout_cycles));
    finish_run();
  end

  // Quad driver, acceptance and port checks, all sampled at the rising edge
  always @(posedge clk) begin
    cycle++;
    quads_before_edge = scoreboard.quad_count;

    // The core logic enters reset at the second edge after rst_n falls, and a response that the AXI engine
    // offers at one of those edges completes as in any other cycle
    if (core_fall_edges < 3) begin
      core_fall_edges++;
      if (core_fall_edges >= 2) begin
        if (write_must_fail && !write_responded && axi_bvalid === 1'b1) begin
          write_must_fail = 1'b0;
          write_either = 1'b1;
        end
        if (read_must_fail && !read_responded && axi_rvalid === 1'b1) begin
          read_must_fail = 1'b0;
          read_either = 1'b1;
        end
      end
    end

    // Count the edges since the core reset input rose. With test_mode the synchronizer is bypassed, so the logic
    // leaves reset at the first edge with rst_n high, and a transfer may already be taken there.
    if (!rst_n || core_reset_fell) begin
      core_high_edges = 0;
    end else if (test_mode) begin
      core_high_edges = 3;
    end else if (core_high_edges < 3) begin
      core_high_edges++;
    end
    core_in_reset = core_high_edges < 3;
    if (axi_clk) begin
      if (!axi_rst_n) begin
        axi_high_edges = 0;
      end else if (axi_high_edges < 3) begin
        axi_high_edges++;
      end
      axi_in_reset = axi_high_edges < 3;
      if (axi_checks_on && axi_high_edges == 3 && !axi_reset_checked) begin
        axi_reset_checked = 1'b1;
        $display("cycle %0d: first AXI cycle after the AXI reset, axi_arvalid %0b", cycle, axi_arvalid);
        if (!axi_arvalid) begin
          fail("the bench offered no AXI read in the first cycle after the AXI reset");
        end
        if (axi_bvalid === 1'b1 || axi_rvalid === 1'b1) begin
          fail($sformatf("cycle %0d: response offered in the first cycle after the AXI reset (bvalid %b rvalid %b)", cycle,
                         axi_bvalid, axi_rvalid));
        end
      end
    end

    // A state write's response is offered. It was registered at the previous edge, and a quad accepted at that
    // edge counts as accepted with the response.
    if (hold_check && axi_rst_n && axi_bvalid === 1'b1) begin
      hold_check = 1'b0;
      write_offer_edge = cycle;
      foreach (held_accepts[h]) begin
        if (held_accepts[h] + 1 < cycle) begin
          report_held(held_accepts[h]);
        end
      end
      held_accepts.delete();
      if (position_pending) begin
        settle_position();
      end
      if (write_flush != null) begin
        scoreboard.snapshot_flush(write_flush);
      end
      response_snapshot = l2_store.tiles;
    end

    // Quad acceptance
    if (quad_valid && quad_ready === 1'b1) begin
      if (core_in_reset) begin
        fail($sformatf("cycle %0d: quad accepted before the core reset ended", cycle));
      end else begin
        if (hold_check && cycle > write_last_edge + HOLD_CYCLES) begin
          held_accepts.push_back(cycle);
        end
        scoreboard.quad_accepted(current_quad, cycle, accept_eligible);
        if (trace_quads) begin
          $display("cycle %0d accept tile %05h pos %0d offered at %0d", cycle, current_quad.tile, current_quad.pos, offer_cycle);
        end
        accepted_total++;
        if (window_on) begin
          window_cycle.push_back(cycle);
          window_tile.push_back(current_quad.tile);
          window_back_to_back.push_back(offer_cycle == last_accept_cycle && accepted_total > 1);
          window_gap.push_back(current_gap);
        end
        last_accept_cycle = cycle;
      end
      offering = 1'b0;
    end

    // Quads accepted up to HOLD_CYCLES after the write's last handshake still precede it
    if (position_pending && cycle >= position_edge) begin
      settle_position();
    end

    // Next quad after its gap, or at once in the first cycle after a core reset
    if (!offering && quad_plan.size() > 0 && !hold_quads) begin
      if (!wait_started) begin
        wait_left = quad_plan[0].gap;
        wait_started = 1'b1;
      end
      if (core_high_edges == 2) begin
        wait_left = 0;
      end
      if (wait_left > 0) begin
        wait_left--;
      end else begin
        current_gap = quad_plan[0].gap;
        current_quad = quad_plan.pop_front().quad;
        offering = 1'b1;
        wait_started = 1'b0;
        offer_cycle = cycle;
      end
    end
    quad_valid <= #(DRIVE_DELAY) offering;
    if (offering || knobs.junk_data) begin
      if (!offering) begin
        current_quad = quad_t'({drive_rng.next(), drive_rng.next(), drive_rng.next(), drive_rng.next(), drive_rng.next()});
      end
      quad_tile <= #(DRIVE_DELAY) current_quad.tile;
      quad_pos <= #(DRIVE_DELAY) current_quad.pos;
      quad_coverage <= #(DRIVE_DELAY) current_quad.coverage;
      quad_stencil_ref <= #(DRIVE_DELAY) current_quad.stencil_ref;
      quad_z0 <= #(DRIVE_DELAY) current_quad.z0;
      quad_dzdx <= #(DRIVE_DELAY) current_quad.dzdx;
      quad_dzdy <= #(DRIVE_DELAY) current_quad.dzdy;
    end

    // Outputs of the core domain until the reset ends
    if (checks_on && core_in_reset) begin
      if (quad_ready !== 1'b0 || mask_valid !== 1'b0 || l2_rd_req_valid !== 1'b0 || l2_wr_valid !== 1'b0 || xbus_out_valid !== 1'b0) begin
        fail($sformatf("cycle %0d: core handshake output high %0d edges after rst_n rose, before the reset ended", cycle,
                       core_high_edges));
      end
    end

    // Check the offers of the first cycle after a core reset
    if (checks_on && core_high_edges == 3 && !core_reset_checked) begin
      core_reset_checked = 1'b1;
      $display("cycle %0d: first cycle after the core reset, quad_valid %0b xbus_in_valid %0b axi_arvalid %0b", cycle, quad_valid,
               xbus_in_valid, axi_arvalid);
      if (core_resets > 0 && !(quad_valid && xbus_in_valid && (axi_arvalid || !first_cycle_read))) begin
        fail("the bench offered no quad, crossing-bus word or AXI read in the first cycle after the core reset");
      end
    end

    // Control outputs known once out of reset
    if (checks_on && !core_in_reset) begin
      if ($isunknown({quad_ready, mask_valid, l2_rd_req_valid, l2_wr_valid, xbus_out_valid})) begin
        fail($sformatf("cycle %0d: core control output unknown", cycle));
      end
      if ((l2_rd_req_valid && $isunknown(l2_rd_req_tile)) || (l2_wr_valid && $isunknown({l2_wr_tile, l2_wr_raw, l2_wr_last}))) begin
        fail($sformatf("cycle %0d: L2 request fields unknown", cycle));
      end
    end
    if (axi_checks_on && axi_clk && !axi_in_reset) begin
      if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}) ||
          (axi_bvalid && $isunknown(axi_bresp)) || (axi_rvalid && $isunknown({axi_rresp, axi_rdata}))) begin
        fail($sformatf("cycle %0d: AXI output unknown", cycle));
      end
    end

    check_xbus();
    drive_xbus();
    if (axi_clk) begin
      monitor_axi();
      core_fall_pending = 1'b0;
    end
    core_reset_fell = 1'b0;
    abort_on_errors();
  end

  always @(negedge rst_n) begin
    core_reset_fell = 1'b1;
    core_reset_checked = 1'b0;
    core_fall_pending = 1'b1;
    // A write whose address or data has transferred counts as accepted
    if ((write_accepted || write_data_accepted) && !write_responded && !axi_bvalid) begin
      write_must_fail = 1'b1;
    end
    if (read_accepted && !read_responded && !axi_rvalid) begin
      read_must_fail = 1'b1;
    end
    reset_cut_write = write_busy && (write_accepted != write_data_accepted);
    core_fall_edges = test_mode ? 3 : 0;
    write_either = 1'b0;
    read_either = 1'b0;
    write_event = -1;
    write_flush = null;
    write_clear = 1'b0;
    end_hold();
    position_pending = 1'b0;
    reset_shadow();

    // Handshake outputs fall at once
    #0.001;
    if (checks_on && (quad_ready !== 1'b0 || mask_valid !== 1'b0 || l2_rd_req_valid !== 1'b0 || l2_wr_valid !== 1'b0 ||
                      xbus_out_valid !== 1'b0)) begin
      fail($sformatf("cycle %0d: core handshake output still high just after rst_n fell", cycle));
    end
  end

  always @(negedge axi_rst_n) begin
    axi_abort = 1'b1;
    axi_reset_checked = 1'b0;
    #0.001;
    if (axi_checks_on && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_bvalid !== 1'b0 || axi_arready !== 1'b0 ||
                          axi_rvalid !== 1'b0)) begin
      fail($sformatf("cycle %0d: AXI handshake output still high just after axi_rst_n fell", cycle));
    end
  end

  // Crossing bus: two cycles of latency, data held while not valid
  task automatic check_xbus();
    bit expected_valid;
    bit reset_now;
    reset_now = core_in_reset;
    for (int s = 2; s > 0; s--) begin
      hist_valid[s] = hist_valid[s-1];
      hist_data[s] = hist_data[s-1];
      hist_reset[s] = hist_reset[s-1];
    end
    hist_valid[0] = xbus_in_valid;
    hist_data[0] = xbus_in_data;
    hist_reset[0] = reset_now;

    // Forget the last word while the checks are off, since its transfers are not followed then
    if (!checks_on) begin
      xbus_have_last = 1'b0;
      return;
    end
    if (reset_now) begin
      xbus_have_last = 1'b0;
      return;
    end
    expected_valid = hist_valid[2] && !hist_reset[2] && !hist_reset[1];
    if (xbus_out_valid !== expected_valid) begin
      fail($sformatf("cycle %0d: xbus_out_valid %0b, expected %0b", cycle, xbus_out_valid, expected_valid));
    end else if (expected_valid) begin
      if (xbus_out_data !== hist_data[2]) begin
        fail($sformatf("cycle %0d: xbus_out_data %032h, expected %032h", cycle, xbus_out_data, hist_data[2]));
      end
      xbus_have_last = 1'b1;
      xbus_last = hist_data[2];
      xbus_transfers++;
    end else if (xbus_have_last && xbus_out_data !== xbus_last) begin
      fail($sformatf("cycle %0d: xbus_out_data changed to %032h while not valid", cycle, xbus_out_data));
    end
  endtask

  task automatic drive_xbus();
    bit valid;
    // Offer a word in every cycle until the reset ends and in the first cycle after it
    valid = xbus_force || core_in_reset || drive_rng.chance(xbus_percent);
    xbus_force = 1'b0;
    xbus_in_valid <= #(DRIVE_DELAY) valid;
    if (valid || knobs.junk_data) begin
      xbus_in_data <= #(DRIVE_DELAY) {drive_rng.next(), drive_rng.next(), drive_rng.next(), drive_rng.next()};
    end
  endtask

  // AXI handshakes as the register rules see them
  task automatic monitor_axi();
    if (trace_axi) begin
      $display("cycle %0d AXI aw %b%b w %b%b b %b%b ar %b%b r %b%b", cycle, axi_awvalid, axi_awready, axi_wvalid, axi_wready,
               axi_bvalid, axi_bready, axi_arvalid, axi_arready, axi_rvalid, axi_rready);
    end
    if (axi_in_reset) begin
      if (axi_checks_on && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_bvalid !== 1'b0 || axi_arready !== 1'b0 ||
                            axi_rvalid !== 1'b0)) begin
        if (!axi_rst_n) begin
          fail($sformatf("cycle %0d: AXI handshake output high with axi_rst_n low (bvalid %b bready %b, rvalid %b rready %b)",
                         cycle, axi_bvalid, axi_bready, axi_rvalid, axi_rready));
        end else begin
          fail($sformatf("cycle %0d: AXI handshake output high %0d edges after axi_rst_n rose, before the reset ended", cycle,
                         axi_high_edges));
        end
      end
      return;
    end
    if (edge_watch) begin
      watch_axi_edge();
    end

    // In functional operation the readies close only after the first axi_clk edge after rst_n falls. What transfers
    // at that edge was accepted before the core logic entered reset, and its transaction is answered SLVERR. In test
    // mode the logic and the readies are in reset from the fall, so nothing may transfer at that edge either.
    if (axi_checks_on && core_in_reset && (test_mode || !core_fall_pending) &&
        ((axi_awvalid && axi_awready) || (axi_arvalid && axi_arready))) begin
      fail($sformatf("cycle %0d: AXI address accepted before the core reset ended", cycle));
    end
    if (axi_checks_on && core_in_reset && test_mode && axi_wvalid && axi_wready) begin
      fail($sformatf("cycle %0d: AXI write data accepted in test mode before the core reset ended", cycle));
    end
    if (core_fall_pending) begin
      if ((axi_awvalid && axi_awready) || (axi_wvalid && axi_wready)) begin
        write_must_fail = 1'b1;
      end
      if (axi_arvalid && axi_arready) begin
        read_must_fail = 1'b1;
      end
      fall_edge_aw += int'(axi_awvalid && axi_awready);
      fall_edge_w += int'(axi_wvalid && axi_wready);
      fall_edge_ar += int'(axi_arvalid && axi_arready);
    end
    if (axi_awvalid && axi_awready) begin
      write_accepted = 1'b1;
      if (!core_fall_pending) begin
        write_accept_effects();
      end
      aw_count++;
    end
    if (axi_wvalid && axi_wready) begin
      write_data_accepted = 1'b1;
      w_count++;
    end
    if (write_busy && write_accepted && write_data_accepted && !write_handshakes) begin
      write_handshakes = 1'b1;
      write_last_edge = cycle;
      if (is_writable(write_address) && !write_must_fail) begin
        hold_check = 1'b1;
        position_pending = 1'b1;
        position_edge = cycle + HOLD_CYCLES;
        position_event = write_event;
        position_flush = write_flush;
      end
    end
    if (axi_bvalid && axi_bready) begin
      if (trace_axi) begin
        $display("cycle %0d write %03h = %08h strobe %h resp %0d", cycle, write_address, write_data, write_strobe, axi_bresp);
      end
      write_response_effects(axi_bresp);
      b_response = axi_bresp;
      b_count++;
    end
    if (axi_arvalid && axi_arready) begin
      ar_count++;
      ar_cycle = cycle;
      read_accepted = 1'b1;

      // Lower bounds count the events before this edge, since the core may take the read in this cycle
      ar_quads = quads_before_edge;
      ar_passes = scoreboard.pass_count - (scoreboard.last_mask_cycle == cycle ? scoreboard.last_mask_passes : 0);
      ar_reads = l2_store.read_requests - (l2_store.last_request_cycle == cycle ? 1 : 0);
      ar_writes = l2_store.tile_writes - (l2_store.last_write_cycle == cycle ? 1 : 0);
      ar_write_pending = write_busy && !write_responded;
      ar_write_serial = write_serial;
      ar_write_address = write_address;
      ar_write_value = shadow.exists(write_address) ? apply_strobe(shadow[write_address], write_data, write_strobe, write_address) : 0;
      ar_shadow = shadow.exists(axi_araddr) ? shadow[axi_araddr] : 0;
    end
    if (axi_rvalid && axi_rready) begin
      read_responded = 1'b1;
      r_data = axi_rdata;
      r_response = axi_rresp;
      r_count++;
      r_cycle = cycle;
      r_quads = scoreboard.quad_count;
      r_passes = scoreboard.pass_count;
      r_reads = l2_store.read_requests;
      r_writes = l2_store.tile_writes;
    end
  endtask

  function automatic bit [31:0] writable_bits(bit [11:0] address);
    case (address)
      ADDR_DEPTH_CTRL:   return DEPTH_CTRL_BITS;
      ADDR_STENCIL_CTRL: return STENCIL_CTRL_BITS;
      ADDR_STENCIL_MASK: return STENCIL_MASK_BITS;
      default:           return 32'd0;
    endcase
  endfunction

  function automatic bit [31:0] apply_strobe(bit [31:0] old, bit [31:0] data, bit [3:0] strobe, bit [11:0] address);
    bit [31:0] byte_mask;
    for (int b = 0; b < 4; b++) begin
      byte_mask[8*b +: 8] = {8{strobe[b]}};
    end
    return ((old & ~byte_mask) | (data & byte_mask)) & writable_bits(address);
  endfunction

  function automatic void reset_shadow();
    shadow[ADDR_DEPTH_CTRL] = DEPTH_CTRL_RESET;
    shadow[ADDR_STENCIL_CTRL] = STENCIL_CTRL_RESET;
    shadow[ADDR_STENCIL_MASK] = STENCIL_MASK_RESET;
    last_counter.delete();
  endfunction

  function automatic bit is_writable(bit [11:0] address);
    return address == ADDR_COMMAND || address == ADDR_DEPTH_CTRL || address == ADDR_STENCIL_CTRL || address == ADDR_STENCIL_MASK;
  endfunction

  function automatic bit is_mapped(bit [11:0] address);
    case (address)
      ADDR_ID, ADDR_STATUS, ADDR_COMMAND, ADDR_DEPTH_CTRL, ADDR_STENCIL_CTRL, ADDR_STENCIL_MASK,
      ADDR_QUAD_COUNT, ADDR_MISS_COUNT, ADDR_EXPAND_COUNT, ADDR_WRITEBACK_COUNT, ADDR_PASS_COUNT: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic void write_accept_effects();
    write_event = -1;
    write_flush = null;
    write_clear = 1'b0;
    if (shadow.exists(write_address)) begin
      write_event = scoreboard.open_state_write(write_address, write_data, write_strobe);
    end else if (write_address == ADDR_COMMAND && write_strobe[0]) begin
      if (write_data[0]) begin
        write_flush = scoreboard.open_flush();
      end
      write_clear = write_data[1];
    end
  endfunction

  function automatic void report_held(int unsigned accept_cycle);
    hold_violations++;
    fail($sformatf("cycle %0d: quad accepted %0d cycles after the last handshake of the state write to %03h, before its response",
                   accept_cycle, accept_cycle - write_last_edge, write_address));
  endfunction

  // A write cut by a reset: quads accepted while it held acceptance break the rule
  function automatic void end_hold();
    if (hold_check) begin
      foreach (held_accepts[h]) begin
        report_held(held_accepts[h]);
      end
    end
    held_accepts.delete();
    hold_check = 1'b0;
  endfunction

  // The write follows every quad accepted so far
  function automatic void settle_position();
    position_pending = 1'b0;
    write_position = int'(scoreboard.accepted);
    scoreboard.position_state_write(position_event, write_position);
    if (position_flush != null) begin
      scoreboard.position_flush(position_flush, write_position);
    end
  endfunction

  function automatic void write_response_effects(bit [1:0] response);
    bit [1:0] expected;
    write_responded = 1'b1;
    expected = (is_writable(write_address) && !write_must_fail) ? RESP_OKAY : RESP_SLVERR;
    if (!write_accepted) begin
      fail($sformatf("cycle %0d: write response before the address was accepted", cycle));
    end
    if (write_either && response == RESP_SLVERR) begin
      expected = RESP_SLVERR;
    end
    if (response != expected) begin
      fail($sformatf("cycle %0d: write of %03h answered %0d, expected %0d", cycle, write_address, response, expected));
    end
    if (write_event >= 0) begin
      scoreboard.close_state_write(write_event, response == RESP_OKAY);
      if (response == RESP_OKAY) begin
        shadow[write_address] = apply_strobe(shadow[write_address], write_data, write_strobe, write_address);
      end
        write_event = -1;
    end
    if (write_flush != null) begin
      if (response == RESP_OKAY) begin
        scoreboard.close_flush(write_flush);
      end else begin
        scoreboard.drop_flush(write_flush);
      end
      write_flush = null;
    end
    if (write_clear && response == RESP_OKAY) begin
      if (offering || scoreboard.pending.size() != 0) begin
        fail("counters cleared with quads in the block; the test must clear only while idle");
      end
      scoreboard.clear_counters();
      l2_store.read_requests = 0;
      l2_store.tile_writes = 0;
      last_counter.delete();
    end
    write_clear = 1'b0;
  endfunction

  // AXI4-Lite master. Handshakes are counted by the monitor, which samples before the edge, and the master
  // waits on those counts because a task resumed by the clock can see outputs that the edge has already changed.
  task automatic axi_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                           input int aw_wait, input int w_wait, output bit [1:0] response, output bit completed);
    int aw_delay;
    int w_delay;
    int b_delay;
    int unsigned b_start;
    while (write_busy) begin
      @(posedge axi_clk);
    end
    completed = 1'b0;
    response = RESP_SLVERR;
    if (axi_abort) begin
      return;
    end
    write_busy = 1'b1;
    write_serial++;
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_accepted = 1'b0;
    write_data_accepted = 1'b0;
    write_responded = 1'b0;
    write_must_fail = 1'b0;
    write_handshakes = 1'b0;
    write_either = 1'b0;
    aw_delay = axi_rng.below(3);
    w_delay = axi_rng.below(3);
    b_delay = axi_rng.below(3);
    if (aw_wait >= 0) begin
      aw_delay = aw_wait;
    end
    if (w_wait >= 0) begin
      w_delay = w_wait;
    end
    b_start = b_count;
    fork
      begin
        int unsigned aw_start;
        repeat (aw_delay) @(posedge axi_clk);
        aw_start = aw_count;
        axi_awaddr <= #(DRIVE_DELAY) address;
        axi_awvalid <= #(DRIVE_DELAY) 1'b1;
        wait (aw_count != aw_start || axi_abort);
        axi_awvalid <= #(DRIVE_DELAY) 1'b0;
      end
      begin
        int unsigned w_start;
        repeat (w_delay) @(posedge axi_clk);
        w_start = w_count;
        axi_wdata <= #(DRIVE_DELAY) data;
        axi_wstrb <= #(DRIVE_DELAY) strobe;
        axi_wvalid <= #(DRIVE_DELAY) 1'b1;
        wait (w_count != w_start || axi_abort);
        axi_wvalid <= #(DRIVE_DELAY) 1'b0;
      end
    join
    repeat (b_delay) @(posedge axi_clk);
    while (hold_bready && !axi_abort) begin
      @(posedge axi_clk);
    end
    if (!axi_abort) begin
      axi_bready <= #(DRIVE_DELAY) 1'b1;
      wait (b_count != b_start || axi_abort);
      axi_bready <= #(DRIVE_DELAY) 1'b0;
    end
    completed = !axi_abort;
    response = b_response;
    write_busy = 1'b0;
  endtask

  task automatic axi_read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response, output bit completed);
    int unsigned ar_start;
    int unsigned r_start;
    int r_delay;
    while (read_busy) begin
      @(posedge axi_clk);
    end
    completed = 1'b0;
    data = '0;
    response = RESP_SLVERR;
    if (axi_abort) begin
      return;
    end
    read_busy = 1'b1;
    read_address = address;
    read_accepted = 1'b0;
    read_responded = 1'b0;
    read_must_fail = 1'b0;
    read_either = 1'b0;
    ar_start = ar_count;
    r_start = r_count;
    r_delay = axi_rng.below(3);
    axi_araddr <= #(DRIVE_DELAY) address;
    axi_arvalid <= #(DRIVE_DELAY) 1'b1;
    wait (ar_count != ar_start || axi_abort);
    axi_arvalid <= #(DRIVE_DELAY) 1'b0;
    repeat (r_delay) @(posedge axi_clk);
    while (hold_rready && !axi_abort) begin
      @(posedge axi_clk);
    end
    if (!axi_abort) begin
      axi_rready <= #(DRIVE_DELAY) 1'b1;
      wait (r_count != r_start || axi_abort);
      axi_rready <= #(DRIVE_DELAY) 1'b0;
    end
    completed = !axi_abort;
    data = r_data;
    response = r_response;
    read_busy = 1'b0;
  endtask

  // Register accesses go through one server per channel, so the AXI tasks have one caller each
  typedef struct {
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0]  strobe;
    bit        unchecked;
    int        aw_wait;
    int        w_wait;
  } access_t;

  access_t     write_requests[$];
  access_t     read_requests[$];
  int unsigned writes_issued;
  int unsigned writes_done;
  int unsigned reads_issued;
  int unsigned reads_done;
  bit [31:0]   read_result;

  initial begin
    access_t request;
    bit [1:0] response;
    bit completed;
    writes_issued = 0;
    writes_done = 0;
    forever begin
      wait (writes_issued > writes_done);
      request = write_requests.pop_front();
      axi_write(request.address, request.data, request.strobe, request.aw_wait, request.w_wait, response, completed);
      if (!completed && !request.unchecked) begin
        fail($sformatf("write of %03h lost", request.address));
      end
      writes_done++;
    end
  end

  initial begin
    access_t request;
    bit [31:0] data;
    bit [1:0] response;
    bit completed;
    reads_issued = 0;
    reads_done = 0;
    forever begin
      wait (reads_issued > reads_done);
      request = read_requests.pop_front();
      axi_read(request.address, data, response, completed);
      if (completed && !request.unchecked) begin
        check_read(request.address, data, response);
      end
      read_result = data;
      reads_done++;
    end
  end

  task automatic csr_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF, bit unchecked = 1'b0,
                           int aw_wait = -1, int w_wait = -1);
    int unsigned ticket;
    write_requests.push_back('{address: address, data: data, strobe: strobe, unchecked: unchecked, aw_wait: aw_wait,
                               w_wait: w_wait});
    writes_issued++;
    ticket = writes_issued;
    wait (writes_done >= ticket);
  endtask

  task automatic csr_read(bit [11:0] address, output bit [31:0] data, input bit unchecked = 1'b0);
    int unsigned ticket;
    read_requests.push_back('{address: address, data: 32'd0, strobe: 4'd0, unchecked: unchecked, aw_wait: -1, w_wait: -1});
    reads_issued++;
    ticket = reads_issued;
    wait (reads_done >= ticket);
    data = read_result;
  endtask

  // Read checks against the register rules
  function automatic void check_read(bit [11:0] address, bit [31:0] data, bit [1:0] response);
    bit [1:0] expected_response;
    int unsigned low;
    int unsigned high;
    if (trace_axi) begin
      $display("cycle %0d read %03h = %08h resp %0d, accepted at %0d, write pending %0b", cycle, address, data, response,
               ar_cycle, ar_write_pending);
    end
    expected_response = (is_mapped(address) && !read_must_fail) ? RESP_OKAY : RESP_SLVERR;
    if (read_either && response == RESP_SLVERR) begin
      return;
    end
    if (response != expected_response) begin
      fail($sformatf("read of %03h answered %0d, expected %0d", address, response, expected_response));
      return;
    end
    if (read_must_fail) begin
      return;
    end
    if (!is_mapped(address)) begin
      if (data != 0) begin
        fail($sformatf("unmapped read of %03h returned %08h", address, data));
      end
      return;
    end
    case (address)
      ADDR_ID: begin
        if (data != ID_VALUE) fail($sformatf("ID read %08h", data));
      end
      ADDR_STATUS: begin
        if (data[31:3] != 0) fail($sformatf("STATUS read %08h with unused bits set", data));
        if (!ar_write_pending && !write_busy && write_serial == ar_write_serial && data[1:0] != 0) begin
          fail($sformatf("STATUS read %08h with no state write in flight", data));
        end
      end
      ADDR_COMMAND: begin
        if (data != 0) fail($sformatf("COMMAND read %08h", data));
      end
      ADDR_DEPTH_CTRL, ADDR_STENCIL_CTRL, ADDR_STENCIL_MASK: begin
        if (ar_write_pending && ar_write_address == address) begin
          if (data == ar_write_value) begin
            new_seen_serial = ar_write_serial;
          end else if (data != ar_shadow || new_seen_serial == ar_write_serial) begin
            fail($sformatf("read of %03h returned %08h during a write of %08h over %08h", address, data, ar_write_value, ar_shadow));
          end
        end else if (data != ar_shadow) begin
          fail($sformatf("read of %03h returned %08h, expected %08h", address, data, ar_shadow));
        end
      end
      ADDR_EXPAND_COUNT: ;
      default: begin
        case (address)
          ADDR_QUAD_COUNT: begin low = ar_quads; high = r_quads; end
          ADDR_PASS_COUNT: begin low = ar_passes; high = r_passes; end
          ADDR_MISS_COUNT: begin low = ar_reads; high = r_reads; end
          default: begin low = ar_writes; high = r_writes; end
        endcase
        if (data < low || data > high) begin
          fail($sformatf("counter %03h read %0d, expected %0d to %0d (address accepted at cycle %0d, data at %0d, last quad at %0d)",
                         address, data, low, high, ar_cycle, r_cycle, last_accept_cycle));
        end
        if (last_counter.exists(address) && data < last_counter[address]) begin
          fail($sformatf("counter %03h went back from %0d to %0d", address, last_counter[address], data));
        end
        last_counter[address] = data;
      end
    endcase
  endfunction

  task automatic csr_check(bit [11:0] address, bit [31:0] expected);
    bit [31:0] data;
    csr_read(address, data);
    if (data != expected) begin
      fail($sformatf("read of %03h returned %08h, expected %08h", address, data, expected));
    end
  endtask

  task automatic configure(bit [31:0] depth_ctrl, bit [31:0] stencil_ctrl, bit [31:0] stencil_mask);
    csr_write(ADDR_DEPTH_CTRL, depth_ctrl);
    csr_write(ADDR_STENCIL_CTRL, stencil_ctrl);
    csr_write(ADDR_STENCIL_MASK, stencil_mask);
  endtask

  // Waiting with a bound, so that a hang fails the run
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_quiet(int limit = 20000);
    int waited;
    waited = 0;
    while (quad_plan.size() > 0 || offering || scoreboard.pending.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("cycle %0d: %0d quads still planned and %0d masks missing after %0d cycles",
                       cycle, quad_plan.size(), scoreboard.pending.size(), limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_for_write_credits(int count);
    int waited;
    waited = 0;
    while (l2.write_credits != count) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("cycle %0d: the design holds %0d write credits, not %0d, after 2000 cycles", cycle, l2.write_credits, count));
        finish_run();
      end
    end
  endtask

  task automatic flush();
    csr_write(ADDR_COMMAND, 32'h1);
  endtask

  // Reset sequences. A core reset returns at the edge where it ends, so that the caller's next AXI request and the
  // quad planned here are offered in the first cycle after it.
  task automatic core_reset(int length, bit [19:0] tile, bit at_edge = 1'b0);
    if (!at_edge) begin
      @(posedge clk);
    end
    #(period_ns * 0.3);
    rst_n = 1'b0;
    core_resets++;
    repeat (length - 1) @(posedge clk);

    // Plan the first quad half a cycle before the last reset edge. Planned at that edge, it raced the quad driver,
    // and the simulators offered it one cycle apart.
    #(period_ns * 0.5);
    if (!offering && quad_plan.size() == 0) begin
      plan(random_quad(tile));
    end
    @(posedge clk);
    rst_n <= #(DRIVE_DELAY) 1'b1;
    scoreboard.core_reset();
    l2_store.read_requests = 0;
    l2_store.tile_writes = 0;
    if (!test_mode) begin
      wait (core_high_edges == 2);
    end
    $display("core reset of %0d cycles ends at cycle %0d (axi_clk %0b), %0d masks skipped so far", length, cycle, axi_clk,
             scoreboard.skipped_masks);
  endtask

  task automatic axi_reset(int length);
    axi_reset_at(period_ns * 0.7, length);
  endtask

  // Assert axi_rst_n offset_ns after a rising edge of axi_clk, the caller's own edge with at_edge
  task automatic axi_reset_at(real offset_ns, int length, bit at_edge = 1'b0);
    if (!at_edge) begin
      @(posedge axi_clk);
    end
    #(offset_ns);
    bvalid_at_reset = axi_bvalid === 1'b1;
    rvalid_at_reset = axi_rvalid === 1'b1;
    axi_rst_n = 1'b0;
    axi_resets++;

    // A response that rose at the last edge has not reached the hold check yet, and a quad accepted at that edge
    // was accepted with the response
    if (hold_check && bvalid_at_reset) begin
      held_accepts = held_accepts.find(accept_cycle) with (accept_cycle < cycle);
      if (position_pending) begin
        settle_position();
      end
    end
    end_hold();
    position_flush = null;
    unresolved_event = write_event;
    unresolved_address = write_address;
    unresolved_value = shadow.exists(write_address) ? apply_strobe(shadow[write_address], write_data, write_strobe, write_address) : 0;
    if (write_flush != null) begin
      scoreboard.drop_flush(write_flush);
      write_flush = null;
    end
    write_event = -1;
    write_clear = 1'b0;
    repeat (length) @(posedge axi_clk);
    axi_rst_n <= #(DRIVE_DELAY) 1'b1;
    axi_abort = 1'b0;
    write_busy = 1'b0;
    read_busy = 1'b0;
    axi_awvalid <= #(DRIVE_DELAY) 1'b0;
    axi_wvalid <= #(DRIVE_DELAY) 1'b0;
    axi_arvalid <= #(DRIVE_DELAY) 1'b0;
    axi_bready <= #(DRIVE_DELAY) 1'b0;
    axi_rready <= #(DRIVE_DELAY) 1'b0;
    wait (axi_high_edges == 2);
    $display("AXI reset of %0d cycles ends at cycle %0d", length, cycle);
  endtask

  // Resolve a state write cut by an AXI reset from the register's value
  task automatic resolve_after_axi_reset();
    bit [31:0] data;
    last_resolution = -1;
    if (unresolved_event < 0) begin
      return;
    end
    csr_read(unresolved_address, data, 1'b1);
    if (data == unresolved_value) begin
      last_resolution = 1;
      if (scoreboard.state_write_position(unresolved_event) < 0) begin
        fail($sformatf("state write of %03h applied, though the AXI reset came before its last handshake", unresolved_address));
      end
      scoreboard.close_state_write(unresolved_event, 1'b1);
      shadow[unresolved_address] = data;
      $display("state write of %03h was applied before the AXI reset", unresolved_address);
    end else if (data == shadow[unresolved_address]) begin
      last_resolution = 0;
      scoreboard.close_state_write(unresolved_event, 1'b0);
      $display("state write of %03h was dropped by the AXI reset", unresolved_address);
    end else begin
      fail($sformatf("after an AXI reset %03h reads %08h, neither %08h nor %08h", unresolved_address, data,
                     shadow[unresolved_address], unresolved_value));
    end
    unresolved_event = -1;
  endtask

  // Tiles and quads
  // Tiles of one kind, each in its own set or spread over a few sets
  function automatic void pick_tiles(int kind, int count, int set_count, ref bit [19:0] tiles[$]);
    pick_tiles_at(kind, int'(rng.below(128)), count, set_count, tiles);
  endfunction

  function automatic void pick_tiles_at(int kind, int first_set, int count, int set_count, ref bit [19:0] tiles[$]);
    bit [12:0] tag;
    bit [6:0] set;
    bit [19:0] address;
    tag = 13'(rng.next());
    for (int i = 0; i < count; i++) begin
      set = 7'(first_set + (set_count == 0 ? i : i % set_count));
      do begin
        tag++;
        address = {tag, set};
      end while (tile_kind(seed, address) != kind);
      tiles.push_back(address);
    end
  endfunction

  function automatic void pick_mixed_tiles(int count, int set_count, ref bit [19:0] tiles[$]);
    bit [19:0] picked[$];
    pick_tiles(KIND_COMPRESSED, count / 2, set_count, picked);
    pick_tiles(KIND_RAW, count / 4, set_count, picked);
    pick_tiles(KIND_CLEARED, count - count / 2 - count / 4, set_count, picked);
    foreach (picked[t]) begin
      tiles.push_back(picked[t]);
    end
  endfunction

  // Three planes per tile that cross each other, so no tile needs a fifth entry
  function automatic void make_pools(bit [19:0] tiles[$], ref entry_t pool[$]);
    bit [23:0] base;
    entry_t plane;
    foreach (tiles[t]) begin
      base = 24'(rng.range(24'h20_0000, 24'hE0_0000));
      for (int j = 0; j < 3; j++) begin
        plane.z0 = {base + 24'(j * 24), 8'(rng.next())};
        plane.dzdx = 28'(rng.range(-2048, 2048));
        plane.dzdy = 28'(rng.range(-2048, 2048));
        plane.stencil = 8'd0;
        pool.push_back(plane);
      end
    end
  endfunction

  function automatic quad_t plane_quad(bit [19:0] tile, bit [1:0] pos, bit [15:0] coverage, bit [7:0] reference, entry_t plane);
    quad_t quad;
    quad.tile = tile;
    quad.pos = pos;
    quad.coverage = coverage;
    quad.stencil_ref = reference;
    quad.z0 = plane.z0;
    quad.dzdx = plane.dzdx;
    quad.dzdy = plane.dzdy;
    return quad;
  endfunction

  function automatic entry_t flat_plane(bit [23:0] depth);
    entry_t plane;
    plane.z0 = {depth, 8'h00};
    plane.dzdx = 28'd0;
    plane.dzdy = 28'd0;
    plane.stencil = 8'd0;
    return plane;
  endfunction

  // A plane through depth at the quad's centre that rises by 16 per x16 step, so the left pixels of the quad lie
  // below depth and the right ones above it
  function automatic entry_t crossing_plane(bit [23:0] depth, bit [1:0] pos);
    entry_t plane;
    plane.z0 = {depth - 24'h100 - 24'(pos[0] ? 24'h200 : 24'h0), 8'h00};
    plane.dzdx = 28'h001_0000;
    plane.dzdy = 28'd0;
    plane.stencil = 8'd0;
    return plane;
  endfunction

  function automatic bit [15:0] random_coverage();
    case (rng.below(10))
      0, 1, 2, 3, 4: return 16'hFFFF;
      5, 6:          return 16'(rng.next());
      7:             return 16'(1 << rng.below(16));
      8:             return rng.chance(50) ? 16'h00FF : 16'hFF00;
      default:       return rng.chance(20) ? 16'h0000 : 16'(rng.next()) | 16'(rng.next());
    endcase
  endfunction

  // Samples of one sample group, since lane i takes sample i + LANES*h in group h
  function automatic bit [15:0] group_coverage(int group);
    bit [15:0] coverage;
    coverage = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane + LANES * group < 16) begin
        coverage[lane + LANES * group] = 1'b1;
      end
    end
    return coverage;
  endfunction

  // A quad near what the tile holds, or anywhere
  function automatic quad_t random_quad(bit [19:0] tile);
    tile_t stored;
    entry_t plane;
    int n;
    bit [23:0] depth;
    bit [7:0] stencil;
    bit [1:0] pos;
    pos = 2'(rng.below(4));
    stored = scoreboard.model().peek_tile(tile);
    n = 16 * pos + int'(rng.below(16));
    decode_sample(stored, n, depth, stencil);
    case (rng.below(10))
      0, 1: begin
        plane = stored.raw ? flat_plane(depth) : tile_entry(stored, tile_selector(stored, n));
      end
      2, 3: begin
        plane = flat_plane(depth + 24'(rng.range(-2, 2)));
        plane.dzdx = 28'(rng.range(-512, 512));
        plane.dzdy = 28'(rng.range(-512, 512));
      end
      default: plane = random_plane(rng, seed);
    endcase
    return plane_quad(tile, pos, random_coverage(), rng.chance(40) ? stencil : random_stencil(rng), plane);
  endfunction

  function automatic entry_t pool_plane(entry_t pool[$], int index);
    int choice;
    choice = 3 * index + int'(rng.below(3));
    return pool[choice];
  endfunction

  function automatic bit [19:0] any_tile(bit [19:0] tiles[$]);
    int choice;
    choice = int'(rng.below(tiles.size()));
    return tiles[choice];
  endfunction

  task automatic plan(quad_t quad, int gap = 0);
    planned_quad_t item;
    item.quad = quad;
    item.gap = gap;
    quad_plan.push_back(item);
  endtask

  // Name all four entries of a cleared tile: entry 0 stays at positions 0, and positions 1 to 3 take a plane each
  task automatic fill_entries(bit [19:0] tile, bit [23:0] depth);
    for (int p = 1; p < 4; p++) begin
      plan(plane_quad(tile, 2'(p), 16'hFFFF, 8'd0, flat_plane(depth + 24'(p))));
    end
  endtask

  // Bring a tile into the cache without changing it
  task automatic touch(bit [19:0] tile, int gap = 0);
    plan(plane_quad(tile, 2'(rng.below(4)), 16'h0000, 8'd0, flat_plane(24'd0)), gap);
  endtask

  function automatic int random_gap();
    case (rng.below(10))
      0, 1, 2, 3, 4, 5: return 0;
      6, 7:             return rng.range(1, 3);
      8:                return rng.range(4, 12);
      default:          return rng.range(0, 40);
    endcase
  endfunction

  function automatic bit [31:0] random_depth_ctrl();
    bit [2:0] functions[10];
    functions = '{FUNC_LESS, FUNC_LESS, FUNC_LEQUAL, FUNC_GREATER, FUNC_GEQUAL, FUNC_EQUAL, FUNC_NOTEQUAL,
                  FUNC_ALWAYS, FUNC_NEVER, FUNC_LESS};
    return {28'd0, rng.chance(80), functions[rng.below(10)]};
  endfunction

  function automatic bit [31:0] random_stencil_ctrl();
    return {20'd0, 3'(rng.next()), 3'(rng.next()), 3'(rng.next()), 3'(rng.next())};
  endfunction

  function automatic bit [31:0] random_stencil_mask();
    bit [7:0] masks[6];
    masks = '{8'hFF, 8'hFF, 8'h0F, 8'hF0, 8'h01, 8'h00};
    return {16'd0, rng.chance(70) ? masks[rng.below(6)] : 8'(rng.next()), rng.chance(70) ? masks[rng.below(6)] : 8'(rng.next())};
  endfunction

  // Hold mask_ready low and offer quads until acceptance stops, so that accepted quads wait behind a full mask queue
  task automatic stall_masks();
    int idle;
    int waited;
    int unsigned seen;
    knobs.mask_ready_percent = 0;
    knobs.mask_stall_percent = 0;
    idle = 0;
    waited = 0;
    seen = accepted_total;
    while (idle < 200) begin
      @(posedge clk);
      waited++;
      if (accepted_total != seen) begin
        idle = 0;
        seen = accepted_total;
      end else if (offering) begin
        idle++;
      end else if (quad_plan.size() == 0) begin
        fail($sformatf("cycle %0d: every planned quad was accepted with mask_ready low, so no quad waits", cycle));
        return;
      end
      if (waited > 4000) begin
        fail($sformatf("cycle %0d: acceptance still going after %0d cycles with mask_ready low", cycle, waited));
        return;
      end
    end
    $display("cycle %0d: acceptance stopped with mask_ready low and %0d quads waiting for their masks", cycle,
             scoreboard.pending.size());
  endtask

  // Check each acceptance gap of a window against its bounds (a lower bound of 0 skips the quad)
  function automatic int gap_misses(string name, int low[$], int high[$]);
    int misses;
    int gap;
    misses = 0;
    if (low.size() != window_cycle.size()) begin
      fail($sformatf("%s: %0d quads accepted in the window, %0d planned", name, window_cycle.size(), low.size()));
      return low.size();
    end
    for (int i = 1; i < low.size(); i++) begin
      if (low[i] > 0) begin
        gap = window_cycle[i] - window_cycle[i-1];
        if (gap < low[i] || gap > high[i]) begin
          misses++;
          if (misses <= 5) begin
            $display("%s: quad %0d accepted at cycle %0d, %0d cycles after the previous one, planned %0d to %0d", name, i,
                     window_cycle[i], gap, low[i], high[i]);
          end
        end
      end
    end
    return misses;
  endfunction

  // Acceptance and issue cycles that the issue rules give for the quads of a window. A quad is accepted after its
  // gap and once every older quad has issued, and issues from the cycle after its acceptance on the first cycle
  // that the rules allow. The first quad of the window is taken as accepted where it was.
  int unsigned predicted_accept[$];
  int unsigned predicted_issue[$];
  bit          predicted_slot[$];

  function automatic int unsigned rule_issue(int unsigned earliest, bit [19:0] tile, output bit slot);
    int unsigned candidate;
    int distance;
    int last_same;
    bit blocked;
    slot = 1'b0;
    candidate = earliest;
    do begin
      blocked = 1'b0;
      last_same = -1;
      for (int m = predicted_issue.size() - 1; m >= 0; m--) begin
        distance = int'(candidate) - int'(predicted_issue[m]);
        if (distance > WRITE_BACK) begin
          break;
        end
        if (distance < ISSUE_INTERVAL || (window_tile[m] == tile && distance < SAME_TILE_GAP)) begin
          blocked = 1'b1;
        end
        if (distance == WRITE_BACK - 1) begin
          blocked = 1'b1;
          slot = slot | (candidate == earliest);
        end
        if (window_tile[m] == tile && last_same < 0) begin
          last_same = m;
        end
      end
      if (LINE_DISTANCE > 0 && last_same >= 0 && int'(candidate) - int'(predicted_issue[last_same]) == LINE_DISTANCE) begin
        blocked = 1'b1;
      end
      if (blocked) begin
        candidate++;
      end
    end while (blocked);
    return candidate;
  endfunction

  function automatic int window_timing_misses(string name);
    int unsigned accept;
    bit slot;
    int misses;
    predicted_accept.delete();
    predicted_issue.delete();
    predicted_slot.delete();
    misses = 0;
    foreach (window_cycle[i]) begin
      accept = window_cycle[i];
      if (i > 0) begin
        accept = predicted_accept[i-1] + window_gap[i] + 1;
        if (accept < predicted_issue[i-1] + 1) begin
          accept = predicted_issue[i-1] + 1;
        end
      end
      predicted_accept.push_back(accept);
      predicted_issue.push_back(rule_issue(accept + 1, window_tile[i], slot));
      predicted_slot.push_back(slot);
      if (window_cycle[i] != accept) begin
        misses++;
        if (misses <= 5) begin
          $display("%s: quad %0d on %05h accepted at cycle %0d, the issue rules give %0d", name, i, window_tile[i],
                   window_cycle[i], accept);
        end
      end
    end
    return misses;
  endfunction

  // Measurement window over accepted quads
  task automatic window_begin();
    window_cycle.delete();
    window_tile.delete();
    window_back_to_back.delete();
    window_gap.delete();
    window_reads = l2_store.total_read_requests;
    window_start_ns = $realtime;
    window_on = 1'b1;
  endtask

  task automatic window_end();
    window_on = 1'b0;
    window_end_ns = $realtime;
    if (l2_store.total_read_requests != window_reads) begin
      fail($sformatf("%0d fills inside a window that must hold only hits", l2_store.total_read_requests - window_reads));
    end
  endtask

  // Start of every run
  task automatic start_run();
    bit [31:0] data;
    phase("reset");
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (3) @(posedge clk);
    checks_on = 1'b1;
    axi_checks_on = 1'b1;
    repeat (9) @(posedge clk);

    // Release both resets together and read ID in the first AXI cycle after the AXI reset ends
    @(posedge axi_clk);
    axi_rst_n <= #(DRIVE_DELAY) 1'b1;
    axi_abort = 1'b0;
    rst_n <= #(DRIVE_DELAY) 1'b1;
    wait (axi_high_edges == 2);
    csr_check(ADDR_ID, ID_VALUE);
    csr_check(ADDR_STATUS, STATUS_IDLE);
    csr_check(ADDR_DEPTH_CTRL, DEPTH_CTRL_RESET);
    csr_check(ADDR_STENCIL_CTRL, STENCIL_CTRL_RESET);
    csr_check(ADDR_STENCIL_MASK, STENCIL_MASK_RESET);
    csr_check(ADDR_QUAD_COUNT, 0);
  endtask

  // End of every run: flush, compare every tile, then the counters
  task automatic end_run();
    bit [31:0] data;
    phase("final_flush");
    hold_quads = 1'b0;
    knobs.rd_starve = 1'b0;
    knobs.wr_starve = 1'b0;
    wait_quiet();
    flush();
    if (scoreboard.flushes_pending()) begin
      fail("final flush check still open after the flush response");
    end
    csr_check(ADDR_STATUS, STATUS_IDLE);
    csr_check(ADDR_QUAD_COUNT, scoreboard.quad_count);
    csr_check(ADDR_PASS_COUNT, scoreboard.pass_count);
    csr_check(ADDR_MISS_COUNT, l2_store.read_requests);
    csr_check(ADDR_WRITEBACK_COUNT, l2_store.tile_writes);
    csr_read(ADDR_EXPAND_COUNT, data);
    if (!scoreboard.expand_count_matches(data)) begin
      fail($sformatf("EXPAND_COUNT read %0d, expected %0d", data, scoreboard.expected_expand_count()));
    end
    $display("final: %0d fills and %0d tile writes compared with the model, exactly at each of %0d flushes",
             scoreboard.fills_seen(), scoreboard.writes_seen(), scoreboard.traffic_checks);
    $display("final: %0d tiles compared, QUAD_COUNT %0d PASS_COUNT %0d MISS_COUNT %0d WRITEBACK_COUNT %0d EXPAND_COUNT %0d",
             l2_store.tiles.size(), scoreboard.quad_count, scoreboard.pass_count, l2_store.read_requests,
             l2_store.tile_writes, data);
    finish_run();
  endtask

  // Interval figures of a window: back-to-back quads on one tile, and on alternating tiles
  int unsigned same_tile_max;
  int unsigned alternate_max;

  task automatic window_intervals();
    int unsigned gap;
    for (int i = 1; i < window_cycle.size(); i++) begin
      if (window_back_to_back[i]) begin
        gap = window_cycle[i] - window_cycle[i-1];
        if (window_tile[i] == window_tile[i-1]) begin
          if (gap > same_tile_max) begin
            same_tile_max = gap;
            $display("same-tile interval %0d at cycle %0d", gap, window_cycle[i]);
          end
        end else if (i >= 2 && window_tile[i] == window_tile[i-2] && window_back_to_back[i-1]) begin
          if (gap > alternate_max) begin
            alternate_max = gap;
            $display("alternating-tile interval %0d at cycle %0d", gap, window_cycle[i]);
          end
        end
      end
    end
  endtask

  // Sustained workload: hits on resident tiles, a quad offered every cycle
  task automatic test_workload();
    bit [19:0] tiles[$];
    entry_t pool[$];
    int count;
    int index;
    int previous;
    real per_quad;
    knobs.junk_data = 1'b0;
    xbus_percent = 100;
    count = 1200;
    void'($value$plusargs("quads=%d", count));
    start_run();

    phase("workload_warm_up");
    csr_write(ADDR_DEPTH_CTRL, {28'd0, 1'b1, FUNC_LEQUAL});
    pick_tiles(KIND_CLEARED, 64, 0, tiles);
    make_pools(tiles, pool);
    foreach (tiles[t]) begin
      plan(plane_quad(tiles[t], 2'(t), 16'hFFFF, 8'd0, pool[3*t]));
    end
    wait_quiet();

    phase("workload_measure");
    scoreboard.hit_latency_max = 0;
    scoreboard.hit_latency_count = 0;
    window_begin();
    previous = -1;
    for (int q = 0; q < count; q++) begin
      index = int'(rng.below(tiles.size()));
      if (index == previous) begin
        index = (index + 1) % tiles.size();
      end
      previous = index;
      plan(plane_quad(tiles[index], 2'(rng.below(4)), rng.chance(80) ? 16'hFFFF : 16'(rng.next()), 8'd0,
                      pool_plane(pool, index)));
    end
    wait_quiet();
    window_end();
    per_quad = real'(window_cycle[window_cycle.size()-1] - window_cycle[0]) / real'(window_cycle.size() - 1);
    $display("FIGURE cycles_per_hit_quad %0.3f", per_quad);
    $display("FIGURE hit_mask_latency %0d", scoreboard.hit_latency_max);
    $display("FIGURE window_start_ns %0.1f", window_start_ns);
    $display("FIGURE window_end_ns %0.1f", window_end_ns);
    $display("%0d hits measured, %0d quads in the window", scoreboard.hit_latency_count, window_cycle.size());
    if (per_quad > real'(ISSUE_INTERVAL)) begin
      fail($sformatf("%0.3f cycles per hitting quad, the specification allows %0d at %0d lanes", per_quad, ISSUE_INTERVAL,
                     LANES));
    end
    if (scoreboard.hit_latency_max > MASK_LATENCY_BOUND || scoreboard.hit_latency_count == 0) begin
      fail($sformatf("hit mask latency %0d over %0d hits, the specification allows %0d at %0d lanes",
                     scoreboard.hit_latency_max, scoreboard.hit_latency_count, MASK_LATENCY_BOUND, LANES));
    end
    end_run();
  endtask

  // Quarter load: a quad every 4 issue intervals, the crossing bus in a quarter of the cycles
  task automatic test_quarter();
    bit [19:0] tiles[$];
    entry_t pool[$];
    int count;
    int index;
    knobs.junk_data = 1'b0;
    xbus_percent = 25;
    count = 400;
    void'($value$plusargs("quads=%d", count));
    start_run();

    phase("quarter_warm_up");
    csr_write(ADDR_DEPTH_CTRL, {28'd0, 1'b1, FUNC_LEQUAL});
    pick_tiles(KIND_CLEARED, 64, 0, tiles);
    make_pools(tiles, pool);
    foreach (tiles[t]) begin
      plan(plane_quad(tiles[t], 2'(t), 16'hFFFF, 8'd0, pool[3*t]));
    end
    wait_quiet();

    phase("quarter_measure");
    window_begin();
    for (int q = 0; q < count; q++) begin
      index = int'(rng.below(tiles.size()));
      plan(plane_quad(tiles[index], 2'(rng.below(4)), rng.chance(80) ? 16'hFFFF : 16'(rng.next()), 8'd0,
                      pool_plane(pool, index)), 4 * ISSUE_INTERVAL - 1);
    end
    wait_quiet();
    window_end();
    $display("FIGURE window_start_ns %0.1f", window_start_ns);
    $display("FIGURE window_end_ns %0.1f", window_end_ns);
    $display("%0d quads in %0d cycles", window_cycle.size(), window_cycle[window_cycle.size()-1] - window_cycle[0]);
    end_run();
  endtask

  // Idle: clocks running, no quads, crossing bus idle
  task automatic test_idle();
    bit [31:0] data;
    int count;
    knobs.junk_data = 1'b0;
    xbus_percent = 0;
    count = 4000;
    void'($value$plusargs("cycles=%d", count));
    start_run();
    phase("idle_axi");
    csr_write(ADDR_DEPTH_CTRL, {28'd0, 1'b1, FUNC_LEQUAL});
    csr_read(ADDR_DEPTH_CTRL, data);
    csr_read(ADDR_STATUS, data);
    phase("idle_measure");
    window_begin();
    wait_cycles(count);
    window_end();
    $display("FIGURE window_start_ns %0.1f", window_start_ns);
    $display("FIGURE window_end_ns %0.1f", window_end_ns);
    end_run();
  endtask

  // Same-tile streams at full rate, R1 and R2
  task automatic test_same_tile();
    bit [19:0] pair[$];
    bit [19:0] tiles[$];
    bit [19:0] raw_tiles[$];
    bit [19:0] expand_tiles[$];
    bit [19:0] cleared[$];
    bit [19:0] pair_tiles[$];
    bit [19:0] tile;
    entry_t pool[$];
    bit [1:0] pos;
    int index;
    int other;
    int script_gaps[$];
    int bubbles;
    int script_length;
    int slot_quad;
    int script_count;
    int spare;
    int which;
    bit [19:0] line_tiles[$];
    int first;
    int spacing;
    int shortest;
    int misses;
    int gap;
    int conflicts;
    int delayed;
    int at_interval;
    int after_bubble;
    int tile_count;
    same_tile_max = 0;
    alternate_max = 0;
    start_run();

    // R1: A on T, quads on other tiles, B on T, where B must see A's update. With one quad on each of HISTORY - 1
    // other tiles between them, B takes A's result from the oldest quad that the lanes keep. From round 4 on, A
    // covers one sample group only.
    phase("r1_forwarding");
    pick_tiles(KIND_CLEARED, HISTORY, 0, pair);
    for (int p = 0; p < 4; p++) begin
      foreach (pair[t]) begin
        plan(plane_quad(pair[t], 2'(p), 16'hFFFF, 8'd0, flat_plane(24'hCC_CCCC)));
      end
    end
    wait_quiet();
    for (int r = 0; r < 8; r++) begin
      pos = 2'(rng.below(4));
      plan(plane_quad(pair[0], pos, r < 4 ? 16'hFFFF : group_coverage(r % ISSUE_INTERVAL), 8'd0,
                      flat_plane(24'h4C_CCCD - 24'(r))));
      if (r % 4 != 3) begin
        for (int t = 1; t < HISTORY; t++) begin
          plan(plane_quad(pair[t], 2'(rng.below(4)), 16'hFFFF, 8'd0, flat_plane(24'(rng.range(24'h10_0000, 24'hF0_0000)))));
        end
      end
      plan(plane_quad(pair[0], r % 2 == 0 ? pos : 2'(rng.below(4)), 16'hFFFF, 8'd0, flat_plane(24'h80_0000)));
    end
    wait_quiet();

    // Compressed tiles from three crossing planes each
    phase("same_tile_compressed");
    pick_tiles(KIND_CLEARED, 4, 0, tiles);
    make_pools(tiles, pool);
    foreach (tiles[t]) begin
      plan(plane_quad(tiles[t], 2'(t), 16'hFFFF, 8'd0, pool[3*t]));
    end
    wait_quiet();
    window_begin();
    for (int r = 0; r < 12; r++) begin
      index = int'(rng.below(4));
      other = (index + 1 + int'(rng.below(3))) % 4;
      pos = 2'(rng.below(4));
      for (int q = 0; q < 6; q++) begin
        case (r % 3)
          0: plan(plane_quad(tiles[index], pos, 16'hFFFF, 8'd0, pool_plane(pool, index)));
          1: plan(plane_quad(tiles[index], 2'(rng.below(4)), random_coverage(), 8'd0, pool_plane(pool, index)));
          default: plan(plane_quad(q % 2 == 0 ? tiles[index] : tiles[other], 2'(rng.below(4)), 16'hFFFF, 8'd0,
                                   pool_plane(pool, q % 2 == 0 ? index : other)));
        endcase
      end
    end

    // T, U, T, U for every pair of positions
    for (int p = 0; p < 16; p++) begin
      for (int q = 0; q < 6; q++) begin
        index = q % 2;
        pos = 2'(index == 0 ? p % 4 : p / 4);
        plan(plane_quad(tiles[index], pos, 16'hFFFF, 8'd0, pool_plane(pool, index)));
      end
    end
    wait_quiet();
    window_end();
    window_intervals();

    // R2: raw tiles at mixed positions
    phase("r2_raw_positions");
    pick_tiles(KIND_RAW, 3, 0, raw_tiles);
    foreach (raw_tiles[t]) begin
      plan(random_quad(raw_tiles[t]));
    end
    wait_quiet();
    window_begin();
    for (int r = 0; r < 12; r++) begin
      index = int'(rng.below(3));
      other = (index + 1) % 3;
      for (int q = 0; q < 6; q++) begin
        if (r % 2 == 0) begin
          plan(random_quad(raw_tiles[index]));
        end else begin
          plan(random_quad(q % 2 == 0 ? raw_tiles[index] : raw_tiles[other]));
        end
      end
    end
    wait_quiet();
    window_end();
    window_intervals();

    // R2: same-tile quads right behind an expansion
    phase("r2_after_expansion");
    csr_write(ADDR_DEPTH_CTRL, {28'd0, 1'b1, FUNC_ALWAYS});
    pick_tiles(KIND_COMPRESSED, 6, 0, expand_tiles);
    foreach (expand_tiles[t]) begin
      plan(random_quad(expand_tiles[t]));
    end
    wait_quiet();
    foreach (expand_tiles[t]) begin
      for (int q = 0; q < 8; q++) begin
        plan(plane_quad(expand_tiles[t], 2'(rng.below(4)), 16'hFFFF, random_stencil(rng), random_plane(rng, seed)));
      end
    end
    wait_quiet();
    csr_write(ADDR_DEPTH_CTRL, DEPTH_CTRL_RESET);

    // Merge B against A's line after A's write-back, with B read at every distance up to that write
    phase("pipeline_clear_at_wb");
    flush();
    pick_tiles(KIND_CLEARED, 2 * (WRITE_BACK - 2), 0, cleared);
    foreach (cleared[t]) begin
      touch(cleared[t]);
    end
    wait_quiet();
    for (int g = 0; g < WRITE_BACK - 2; g++) begin
      for (int p = 0; p < 2; p++) begin
        tile = cleared[2*g + p];
        plan(plane_quad(tile, 2'd0, 16'hFFFF, 8'd0, flat_plane(24'h80_0000 + 24'(g))), 16);
        plan(plane_quad(tile, 2'(p), 16'hFFFF, 8'd0, flat_plane(24'h40_0000 + 24'(g))), g);
      end
    end
    wait_quiet();
    flush();

    // Offer a second quad after each idle gap
    phase("pipeline_issue_any_cycle");
    foreach (tiles[t]) begin
      touch(tiles[t]);
    end
    wait_quiet();
    for (int g = 1; g <= 3 * ISSUE_INTERVAL + 2; g++) begin
      index = int'(rng.below(4));
      other = (index + 1) % 4;
      pos = 2'(rng.below(4));
      plan(plane_quad(tiles[index], pos, 16'hFFFF, 8'd0, pool_plane(pool, index)), 16);
      plan(plane_quad(tiles[index], pos, 16'hFFFF, 8'd0, pool_plane(pool, index)), g);
      plan(plane_quad(tiles[index], pos + 2'd1, 16'hFFFF, 8'd0, pool_plane(pool, index)), g);
      plan(plane_quad(tiles[other], pos, 16'hFFFF, 8'd0, pool_plane(pool, other)), g);
      plan(plane_quad(tiles[index], pos, random_coverage(), 8'd0, pool_plane(pool, index)), g);
    end
    wait_quiet();

    // B merges against A's line after A's write-back: at the next position after the shortest gap, and at A's own
    // position one cycle later
    phase("case2_tags_kept_past_writeback");
    flush();
    pick_tiles(KIND_CLEARED, 16, 0, pair_tiles);
    foreach (pair_tiles[t]) begin
      touch(pair_tiles[t]);
    end
    wait_quiet();
    // B offered at once waits in the block for its first issue slot
    window_begin();
    for (int k = 0; k < 16; k++) begin
      pos = 2'(k / 4);
      plan(plane_quad(pair_tiles[k], pos, 16'hFFFF, 8'd0, flat_plane(24'h40_0000 + 24'(16 * k))), 16);
      if (k % 2 == 0) begin
        plan(plane_quad(pair_tiles[k], pos ^ 2'd1, 16'hFFFF, 8'd0, flat_plane(24'h30_0000 + 24'(16 * k))));
      end else begin
        plan(plane_quad(pair_tiles[k], pos, 16'hFFFF, 8'd0, crossing_plane(24'h40_0000 + 24'(16 * k), pos)), ISSUE_INTERVAL);
      end
    end
    wait_quiet();
    window_end();
    misses = window_timing_misses("case2");
    $display("case2: 16 pairs, B offered at once at the next position and %0d cycles after A at A's position, %0d acceptances off the issue rules",
             ISSUE_INTERVAL, misses);
    if (misses > 0) begin
      fail($sformatf("case2: %0d quads were not accepted where the issue rules put them", misses));
    end
    flush();

    // Gaps of I, I + 1 and more, which can put an issue on the write-back slot of an earlier quad. Each script's
    // first gaps add up to WRITE_BACK - 1 after a first T: gaps of I with one bubble, where the slot lies a whole
    // number of intervals and one cycle away, or two gaps from I + 1 to 2I. The other quads are on U, and take
    // turns with a third tile where the same-tile gap is longer than I, so that they are not held back.
    phase("case6_odd_gap_read_write");
    foreach (tiles[t]) begin
      touch(tiles[t]);
    end
    wait_quiet();
    script_gaps.delete();
    bubbles = ((WRITE_BACK - 2) % ISSUE_INTERVAL == 0) ? (WRITE_BACK - 2) / ISSUE_INTERVAL : 0;
    script_length = (bubbles > 2 ? bubbles : 2) + 1;
    slot_quad = bubbles > 0 ? bubbles - 1 : 1;
    for (int b = 0; b < bubbles; b++) begin
      for (int j = 0; j < script_length; j++) begin
        script_gaps.push_back(j == b ? ISSUE_INTERVAL + 1 : ISSUE_INTERVAL);
      end
    end
    for (int first = ISSUE_INTERVAL + 1; first <= 2 * ISSUE_INTERVAL; first++) begin
      gap = WRITE_BACK - 1 - first;
      if (gap >= ISSUE_INTERVAL && gap <= 2 * ISSUE_INTERVAL) begin
        for (int j = 0; j < script_length; j++) begin
          script_gaps.push_back(j == 0 ? first : j == 1 ? gap : ISSUE_INTERVAL);
        end
      end
    end
    script_count = script_gaps.size() / script_length;
    window_begin();
    for (int r = 0; r < 12; r++) begin
      index = r % 4;
      other = (r + 1 + r / 4) % 4;
      spare = other;
      if (SAME_TILE_GAP > ISSUE_INTERVAL) begin
        spare = (other + 1) % 4 == index ? (other + 2) % 4 : (other + 1) % 4;
      end
      pos = 2'(rng.below(4));
      plan(plane_quad(tiles[index], pos, 16'hFFFF, 8'd0, pool_plane(pool, index)), 16);
      for (int j = 0; j < script_length; j++) begin
        which = (j == slot_quad) ? index : (j % 2 == 1) ? spare : other;
        if (r % 2 == 1) begin
          pos = 2'(rng.below(4));
        end
        plan(plane_quad(tiles[which], pos, 16'hFFFF, 8'd0, pool_plane(pool, which)),
             script_gaps[(r % script_count) * script_length + j] - 1);
      end
    end

    // Seeded mix of gaps from I to I + 3 on two to four tiles
    for (int b = 0; b < 6; b++) begin
      tile_count = 2 + int'(rng.below(3));
      for (int q = 0; q < 50; q++) begin
        gap = rng.range(ISSUE_INTERVAL, ISSUE_INTERVAL + 3);
        index = int'(rng.below(tile_count));
        if (rng.chance(50)) begin
          pos = 2'(rng.below(4));
        end
        plan(plane_quad(tiles[index], pos, rng.chance(70) ? 16'hFFFF : random_coverage(), 8'd0, pool_plane(pool, index)),
             gap - 1);
      end
    end
    wait_quiet();
    window_end();

    // The blocked write slot may delay a quad, and the phase must have offered quads into it
    misses = window_timing_misses("case6");
    conflicts = 0;
    delayed = 0;
    at_interval = 0;
    after_bubble = 0;
    for (int i = 1; i < window_cycle.size(); i++) begin
      conflicts += int'(predicted_slot[i]);
      gap = window_cycle[i] - window_cycle[i-1];
      if (gap > window_gap[i] + 1) begin
        delayed++;
      end
      if (gap == ISSUE_INTERVAL) begin
        at_interval++;
      end else if (gap == ISSUE_INTERVAL + 1) begin
        after_bubble++;
      end
    end
    $display("case6: %0d quads, %0d offered into an earlier quad's write slot, %0d accepted later than offered, gaps of %0d: %0d, of %0d: %0d, %0d acceptances off the issue rules",
             window_cycle.size(), conflicts, delayed, ISSUE_INTERVAL, at_interval, ISSUE_INTERVAL + 1, after_bubble, misses);
    if (misses > 0) begin
      fail($sformatf("case6: %0d quads were not accepted where the issue rules put them", misses));
    end
    if (conflicts < 20 || at_interval < 20 || after_bubble < 20) begin
      fail("case6: the gap pattern did not happen often enough for the phase to test the write slot");
    end
    flush();

    // Finding D1 of the eight-lane derivative's review: X on T at position 0, Y on U and Z on V at the interval,
    // one idle issue slot, then B on T at position 1 as soon as the issue rules let it follow, W on U at once to
    // show when B issued, and C on T at position 0 later. B must merge against X's line, so C tests against X's
    // depth. At 8 lanes without the rule that keeps B from issuing 7 cycles after X, B issues at 7, reads the
    // stripes before X's write, and Z's merged line pushes X's out of the two forwarding registers before B
    // loads its base. B then writes back its own stale line over X's update, and C passes against the old depth.
    phase("d1_third_merge_displaces_line");
    csr_write(ADDR_DEPTH_CTRL, {28'd0, 1'b1, FUNC_LESS});
    pick_tiles(KIND_CLEARED, 18, 0, line_tiles);
    foreach (line_tiles[t]) begin
      touch(line_tiles[t]);
    end
    wait_quiet();
    scoreboard.mask_log.delete();
    scoreboard.log_masks = 1'b1;
    window_begin();
    for (int k = 0; k < 6; k++) begin
      tile = line_tiles[3*k];
      plan(plane_quad(tile, 2'd0, 16'hFFFF, 8'd0, flat_plane(24'h40_0000 + 24'(k))), 16);
      plan(plane_quad(line_tiles[3*k + 1], 2'(k), 16'hFFFF, 8'd0, flat_plane(24'h30_0000)), ISSUE_INTERVAL - 1);
      plan(plane_quad(line_tiles[3*k + 2], 2'(k), 16'hFFFF, 8'd0, flat_plane(24'h30_0000)), ISSUE_INTERVAL - 1);
      plan(plane_quad(tile, 2'd1, 16'hFFFF, 8'd0, flat_plane(24'h50_0000)), ISSUE_INTERVAL);
      plan(plane_quad(line_tiles[3*k + 1], 2'(k + 1), 16'hFFFF, 8'd0, flat_plane(24'h28_0000)));
      plan(plane_quad(tile, 2'd0, 16'hFFFF, 8'd0, flat_plane(24'h60_0000)), 16);
    end
    wait_quiet();
    window_end();
    scoreboard.log_masks = 1'b0;
    misses = window_timing_misses("d1");

    // X issues in the cycle after its acceptance, and B one cycle before W is accepted
    for (int k = 0; k < 6 && 6 * k + 5 < window_cycle.size(); k++) begin
      first = 6 * k;
      spacing = int'(window_cycle[first + 4]) - int'(window_cycle[first]) - 2;
      shortest = int'(predicted_issue[first + 3]) - int'(predicted_issue[first]);
      $display("d1: X, Y, Z, B, W accepted at cycles %0d, %0d, %0d, %0d, %0d, so B issued %0d cycles after X, %0d by the issue rules at %0d lanes",
               window_cycle[first], window_cycle[first + 1], window_cycle[first + 2], window_cycle[first + 3],
               window_cycle[first + 4], spacing, shortest, LANES);
      if (spacing != shortest) begin
        fail($sformatf("d1: B issued %0d cycles after X, the issue rules give %0d", spacing, shortest));
      end
      if (scoreboard.mask_log.size() == window_cycle.size() && scoreboard.mask_log[first + 5] != 16'h0000) begin
        fail($sformatf("d1: C on %05h passed %04h against X's depth, so X's update was lost", line_tiles[3*k],
                       scoreboard.mask_log[first + 5]));
      end
    end
    if (misses > 0 || window_cycle.size() != 36 || scoreboard.mask_log.size() != 36) begin
      fail($sformatf("d1: %0d of 36 quads accepted, %0d masks logged, %0d acceptances off the issue rules",
                     window_cycle.size(), scoreboard.mask_log.size(), misses));
    end
    flush();
    csr_write(ADDR_DEPTH_CTRL, DEPTH_CTRL_RESET);

    $display("FIGURE same_tile_interval %0d", same_tile_max);
    $display("FIGURE alternate_tile_interval %0d", alternate_max);
    if (same_tile_max == 0 || same_tile_max > SAME_TILE_GAP) begin
      fail($sformatf("same-tile interval %0d, the specification allows %0d", same_tile_max, SAME_TILE_GAP));
    end
    if (alternate_max == 0 || alternate_max > ISSUE_INTERVAL) begin
      fail($sformatf("alternating-tile interval %0d, the specification allows %0d", alternate_max, ISSUE_INTERVAL));
    end
    end_run();
  endtask

  // Keep a pair of samples once
  function automatic void add_pair(int first, int second, ref int firsts[$], ref int seconds[$]);
    foreach (firsts[p]) begin
      if (firsts[p] == first && seconds[p] == second) begin
        return;
      end
    end
    firsts.push_back(first);
    seconds.push_back(second);
  endfunction

  // R5: 15 and more raw tiles, then a raw fill and another expansion
  task automatic test_raw_evict();
    bit [19:0] raw_tiles[$];
    bit [19:0] compressed[$];
    bit [19:0] pool_tiles[$];
    bit [19:0] full[$];
    bit [19:0] others[$];
    bit [19:0] recent[$];
    bit [19:0] set_tiles[$];
    int unsigned raw_writes;
    int unsigned expansions;
    int unsigned reads;
    int first_sample[$];
    int second_sample[$];
    int base;
    int rounds;
    int planned[$];
    int latest[$];
    int misses;
    start_run();

    phase("r5_raw_slots");
    pick_tiles(KIND_RAW, 20, 0, raw_tiles);
    for (int t = 0; t < 18; t++) begin
      plan(plane_quad(raw_tiles[t], 2'(rng.below(4)), 16'hFFFF, 8'd0, flat_plane(24'h00_0100 + 24'(t))), random_gap());
    end
    wait_quiet();
    raw_writes = l2_store.total_raw_writes;
    $display("%0d raw tile writes after 18 dirty raw tiles", raw_writes);
    if (raw_writes < 3) begin
      fail($sformatf("only %0d raw write-backs after 18 dirty raw tiles; at most 15 can stay", raw_writes));
    end

    phase("r5_raw_fill_then_expand");
    plan(plane_quad(raw_tiles[18], 2'd1, 16'hFFFF, 8'd0, flat_plane(24'h00_0080)));
    csr_write(ADDR_DEPTH_CTRL, {28'd0, 1'b1, FUNC_ALWAYS});
    pick_tiles(KIND_COMPRESSED, 4, 0, compressed);
    expansions = scoreboard.expansions_total;
    foreach (compressed[t]) begin
      for (int q = 0; q < 6; q++) begin
        plan(plane_quad(compressed[t], 2'(q), 16'hFFFF, random_stencil(rng), random_plane(rng, seed)));
      end
    end
    plan(plane_quad(raw_tiles[19], 2'd2, 16'hFFFF, 8'd0, flat_plane(24'h00_0040)));
    for (int t = 0; t < 6; t++) begin
      plan(random_quad(raw_tiles[t]));
    end
    wait_quiet();
    $display("%0d expansions and %0d raw writes so far", scoreboard.expansions_total, l2_store.total_raw_writes);
    if (scoreboard.expansions_total < expansions + 2) begin
      fail("the raw-fill phase expanded fewer than two tiles");
    end

    // Replay D after Q's expansion discards it
    phase("pipeline_discard_keeps_results");
    flush();
    csr_write(ADDR_DEPTH_CTRL, {28'd0, 1'b1, FUNC_LESS});
    csr_write(ADDR_STENCIL_CTRL, {20'd0, OP_INCR_WRAP, OP_KEEP, OP_KEEP, FUNC_ALWAYS});
    // D follows Q after gaps of 0 to 2I - 1 cycles, and then behind one or more quads at the interval until D
    // issues after Q's MG2
    base = int'(rng.below(128));
    rounds = 2 * ISSUE_INTERVAL + MERGE2 / ISSUE_INTERVAL;
    pick_tiles_at(KIND_CLEARED, base, rounds, 0, full);
    pick_tiles_at(KIND_CLEARED, base + rounds, rounds, 0, others);
    foreach (full[t]) begin
      fill_entries(full[t], 24'hA0_0000 + 24'(16 * t));
      plan(plane_quad(others[t], 2'd0, 16'hFFFF, 8'd0, flat_plane(24'hCC_CCCC)));
    end
    wait_quiet();
    for (int k = 0; k < rounds; k++) begin
      plan(plane_quad(full[k], 2'd0, 16'hFFFF, 8'd0, flat_plane(24'h10_0000 + 24'(k))), 16);
      for (int x = 2 * ISSUE_INTERVAL - 1; x < k; x++) begin
        touch(others[x - (2 * ISSUE_INTERVAL - 1)]);
      end
      plan(plane_quad(others[k], 2'd0, 16'hFFFF, 8'd0, flat_plane(24'h4C_CCCD)), k < 2 * ISSUE_INTERVAL ? k : 0);
    end
    wait_quiet();
    flush();

    // Replay a miss and a second expansion
    phase("pipeline_replay_at_tail");
    base = int'(rng.below(128));
    full.delete();
    pick_tiles_at(KIND_RAW, base, 15, 0, recent);
    pick_tiles_at(KIND_CLEARED, base + 15, 4, 0, full);
    foreach (recent[t]) begin
      touch(recent[t]);
    end
    foreach (full[t]) begin
      fill_entries(full[t], 24'hA0_0000 + 24'(16 * t));
    end
    wait_quiet();
    plan(plane_quad(full[0], 2'd0, 16'hFFFF, 8'd0, flat_plane(24'h10_0000)), 16);
    plan(plane_quad(recent[0], 2'(rng.below(4)), 16'hFFFF, 8'd0, flat_plane(24'h00_0100)));
    plan(plane_quad(full[1], 2'd0, 16'hFFFF, 8'd0, flat_plane(24'h10_0001)));
    plan(plane_quad(full[0], 2'd1, 16'hFFFF, 8'd0, flat_plane(24'h0F_0000)));
    plan(plane_quad(full[1], 2'd1, 16'hFFFF, 8'd0, flat_plane(24'h0F_0001)));
    wait_quiet();
    plan(plane_quad(full[2], 2'd0, 16'hFFFF, 8'd0, flat_plane(24'h10_0002)), 16);
    plan(plane_quad(full[3], 2'd0, 16'hFFFF, 8'd0, flat_plane(24'h10_0003)));
    plan(plane_quad(full[2], 2'd2, 16'hFFFF, 8'd0, flat_plane(24'h0F_0002)));
    plan(plane_quad(full[3], 2'd2, 16'hFFFF, 8'd0, flat_plane(24'h0F_0003)));
    wait_quiet();
    flush();

    // A on T expands while B on U, issued right behind it, is discarded and replayed. A replayed B that met its own
    // first result would fail LESS against its own depth and raise the stencil from 6 to 7.
    phase("case3_replay_after_expansion");
    base = int'(rng.below(128));
    full.delete();
    others.delete();
    pick_tiles_at(KIND_CLEARED, base, 4, 0, full);
    pick_tiles_at(KIND_CLEARED, base + 4, 4, 0, others);
    configure({28'd0, 1'b1, FUNC_ALWAYS}, {20'd0, OP_REPLACE, OP_REPLACE, OP_REPLACE, FUNC_ALWAYS}, STENCIL_MASK_RESET);
    foreach (others[t]) begin
      plan(plane_quad(others[t], 2'(t), 16'hFFFF, 8'd5, flat_plane(24'h80_0000)));
    end
    foreach (full[t]) begin
      fill_entries(full[t], 24'hA0_0000 + 24'(16 * t));
    end
    wait_quiet();
    configure({28'd0, 1'b1, FUNC_LESS}, {20'd0, OP_INCR_SAT, OP_INCR_SAT, OP_KEEP, FUNC_ALWAYS}, STENCIL_MASK_RESET);
    // A waits out the previous expansion, and B, offered at once, takes the first issue slot after A
    planned.delete();
    latest.delete();
    scoreboard.mask_log.delete();
    scoreboard.log_masks = 1'b1;
    window_begin();
    for (int k = 0; k < 4; k++) begin
      plan(plane_quad(full[k], 2'd0, 16'hFFFF, 8'd0, flat_plane(24'h10_0000 + 24'(k))), 80);
      plan(plane_quad(others[k], 2'(k), 16'hFFFF, 8'd0, flat_plane(24'h40_0000)));
      planned.push_back(0);
      latest.push_back(0);
      planned.push_back(1);
      latest.push_back(ISSUE_INTERVAL);
    end
    wait_quiet();
    window_end();
    scoreboard.log_masks = 1'b0;
    misses = gap_misses("case3", planned, latest);
    if (misses > 0) begin
      fail($sformatf("case3: %0d quads B were not accepted within %0d cycles of A", misses, ISSUE_INTERVAL));
    end
    for (int k = 0; k < 4; k++) begin
      if (!scoreboard.model().peek_tile(full[k]).raw) begin
        fail($sformatf("case3: tile %05h did not expand, so B was not discarded", full[k]));
      end
      if (scoreboard.mask_log.size() == 8 && scoreboard.mask_log[2*k + 1] != 16'hFFFF) begin
        fail($sformatf("case3: replayed quad on %05h passed %04h, expected ffff", others[k], scoreboard.mask_log[2*k + 1]));
      end
    end
    $display("case3: %0d masks of 4 pairs, %0d gaps missed, %0d expansions so far", scoreboard.mask_log.size(), misses,
             scoreboard.expansions_total);
    flush();
    configure(DEPTH_CTRL_RESET, STENCIL_CTRL_RESET, STENCIL_MASK_RESET);

    // Two new values against one free entry must expand the tile wherever the two values are first met. The
    // pairs take the two samples on either side of the middle of each aligned block of 2 to 16 samples and the
    // first two samples of each half, so that both values fall into every partial count of the allocation, and a
    // few pairs more at random.
    phase("merge_expand_count");
    flush();
    configure({28'd0, 1'b1, FUNC_ALWAYS}, STENCIL_CTRL_RESET, STENCIL_MASK_RESET);
    for (int size = 2; size <= 16; size *= 2) begin
      for (int start = 0; start < 16; start += size) begin
        add_pair(start + size / 2 - 1, start + size / 2, first_sample, second_sample);
        if (size >= 4) begin
          add_pair(start, start + 1, first_sample, second_sample);
          add_pair(start + size / 2, start + size / 2 + 1, first_sample, second_sample);
        end
      end
    end
    while (first_sample.size() < 24) begin
      base = int'(rng.below(15));
      add_pair(base, base + 1 + int'(rng.below(15 - base)), first_sample, second_sample);
    end
    full.delete();
    pick_tiles(KIND_CLEARED, first_sample.size(), 0, full);
    foreach (full[t]) begin
      plan(plane_quad(full[t], 2'(t), 16'(1 << first_sample[t]), 8'd0, flat_plane(24'h30_0000 + 24'(t))));
      plan(plane_quad(full[t], 2'(t), 16'(1 << second_sample[t]), 8'd0, flat_plane(24'h38_0000 + 24'(t))));
    end
    wait_quiet();
    configure({28'd0, 1'b0, FUNC_ALWAYS}, {20'd0, OP_INCR_WRAP, OP_KEEP, OP_KEEP, FUNC_ALWAYS}, STENCIL_MASK_RESET);
    expansions = scoreboard.expansions_total;
    foreach (full[t]) begin
      plan(plane_quad(full[t], 2'(t), 16'(1 << first_sample[t]) | 16'(1 << second_sample[t]), 8'd0, flat_plane(24'd0)));
    end
    wait_quiet();
    $display("merge_expand_count: %0d pairs of samples, %0d expansions", full.size(), scoreboard.expansions_total - expansions);
    if (scoreboard.expansions_total - expansions != full.size()) begin
      fail($sformatf("merge_expand_count: %0d of %0d tiles expanded", scoreboard.expansions_total - expansions, full.size()));
    end
    flush();
    configure(DEPTH_CTRL_RESET, STENCIL_CTRL_RESET, STENCIL_MASK_RESET);

    // T expands while Z, the tile of tag 0 in T's set, is its least recently used way. The sequencer quads of
    // the expansion carry only the set number, so they look like quads on Z and must not make Z recently used. W
    // then replaces Z, and Z must be filled again.
    phase("expansion_keeps_lru");
    flush();
    base = int'(rng.below(128));
    set_tiles.delete();
    pick_tiles_at(KIND_CLEARED, base, 1, 0, set_tiles);
    pick_tiles_at(KIND_COMPRESSED, base, 1, 0, set_tiles);
    set_tiles.push_back({13'd0, 7'(base)});
    touch(set_tiles[2]);
    fill_entries(set_tiles[0], 24'hA0_0000);
    wait_quiet();
    reads = l2_store.total_read_requests;
    plan(plane_quad(set_tiles[0], 2'd0, 16'hFFFF, 8'd0, flat_plane(24'h10_0000)));
    touch(set_tiles[1]);
    touch(set_tiles[2]);
    wait_quiet();
    $display("expansion_keeps_lru: T %05h, W %05h and Z %05h in set %02h, %0d fills after the expansion", set_tiles[0],
             set_tiles[1], set_tiles[2], base, l2_store.total_read_requests - reads);
    if (!scoreboard.model().peek_tile(set_tiles[0]).raw) begin
      fail($sformatf("expansion_keeps_lru: tile %05h did not expand", set_tiles[0]));
    end
    if (l2_store.total_read_requests - reads != 2) begin
      fail($sformatf("expansion_keeps_lru: %0d fills for W and Z after the expansion of T, expected 2, as Z was least recently used",
                     l2_store.total_read_requests - reads));
    end
    flush();

    // Mix raw and compressed tiles behind mask backpressure and gaps in read data
    phase("raw_mix");
    knobs.mask_ready_percent = 60;
    knobs.mask_stall_percent = 1;
    knobs.rd_gap_percent = 30;
    pick_mixed_tiles(32, 6, pool_tiles);
    for (int q = 0; q < 400; q++) begin
      if (q % 100 == 0) begin
        plan(random_quad(any_tile(pool_tiles)));
        wait_quiet();
        csr_write(ADDR_DEPTH_CTRL, rng.chance(50) ? {28'd0, 1'b1, FUNC_ALWAYS} : random_depth_ctrl());
      end
      plan(random_quad(any_tile(pool_tiles)), random_gap());
    end
    wait_quiet();
    end_run();
  endtask

  task automatic register_checks();
    bit [31:0] data;
    phase("registers");
    csr_check(ADDR_COMMAND, 0);
    csr_write(ADDR_ID, 32'h1234_5678);
    csr_check(ADDR_ID, ID_VALUE);
    csr_write(ADDR_STATUS, 32'hFFFF_FFFF);
    csr_write(ADDR_QUAD_COUNT, 32'h55);
    csr_check(ADDR_QUAD_COUNT, 0);
    csr_read(12'h00C, data);
    csr_read(12'h01C, data);
    csr_read(12'h034, data);
    csr_read(12'hFFC, data);
    csr_write(12'h00C, 32'hFFFF_FFFF);
    csr_write(12'h034, 32'hFFFF_FFFF);
    csr_write(ADDR_DEPTH_CTRL, 32'hFFFF_FFFF);
    csr_check(ADDR_DEPTH_CTRL, DEPTH_CTRL_BITS);
    csr_write(ADDR_STENCIL_MASK, 32'hFFFF_1234, 4'b0001);
    csr_check(ADDR_STENCIL_MASK, 32'h0000_FF34);
    csr_write(ADDR_STENCIL_MASK, 32'hFFFF_5600, 4'b0010);
    csr_check(ADDR_STENCIL_MASK, 32'h0000_5634);
    csr_write(ADDR_STENCIL_MASK, 32'h0000_0000, 4'b0000);
    csr_check(ADDR_STENCIL_MASK, 32'h0000_5634);
    csr_write(ADDR_STENCIL_CTRL, 32'hFFFF_FFFF, 4'b1100);
    csr_check(ADDR_STENCIL_CTRL, STENCIL_CTRL_RESET);
    csr_write(ADDR_STENCIL_CTRL, 32'h0000_0A5F, 4'b0010);
    csr_check(ADDR_STENCIL_CTRL, 32'h0000_0A07);
    csr_write(ADDR_COMMAND, 32'h0000_0001, 4'b0000);
    configure(DEPTH_CTRL_RESET, STENCIL_CTRL_RESET, STENCIL_MASK_RESET);
  endtask

  // Reads of one register around its write: old or new, and new once the response is sent
  task automatic same_register_checks();
    bit [31:0] value;
    bit [31:0] data;
    int delay;
    phase("same_register");
    for (int k = 0; k < 6; k++) begin
      value = random_stencil_ctrl();
      delay = int'(rng.below(3));
      fork
        csr_write(ADDR_STENCIL_CTRL, value);
        begin
          repeat (delay) @(posedge axi_clk);
          repeat (5) csr_read(ADDR_STENCIL_CTRL, data);
        end
      join
      csr_check(ADDR_STENCIL_CTRL, value & STENCIL_CTRL_BITS);
    end
    configure(DEPTH_CTRL_RESET, STENCIL_CTRL_RESET, STENCIL_MASK_RESET);
  endtask

  // A state write, flush or counter read while quads are in flight
  task automatic random_register_action(int delay);
    bit [31:0] data;
    wait_cycles(delay);
    case (rng.below(10))
      0, 1, 2: csr_write(ADDR_DEPTH_CTRL, random_depth_ctrl(), rng.chance(85) ? 4'hF : 4'(rng.next()));
      3, 4:    csr_write(ADDR_STENCIL_CTRL, random_stencil_ctrl(), rng.chance(85) ? 4'hF : 4'(rng.next()));
      5:       csr_write(ADDR_STENCIL_MASK, random_stencil_mask(), rng.chance(85) ? 4'hF : 4'(rng.next()));
      6, 7:    flush();
      default: begin
        csr_read(ADDR_QUAD_COUNT, data);
        csr_read(ADDR_PASS_COUNT, data);
        csr_read(ADDR_MISS_COUNT, data);
        csr_read(ADDR_WRITEBACK_COUNT, data);
        csr_read(ADDR_STATUS, data);
      end
    endcase
  endtask

  // Random state and stencil operations, state writes and flushes against quads in flight
  task automatic test_random_state();
    bit [19:0] pool_tiles[$];
    bit [31:0] data;
    int rounds;
    int action_delay;
    int flush_delay;
    bit [19:0] alloc_tiles[$];
    bit [19:0] stencil_tiles[$];
    bit [15:0] coverage;
    knobs.mask_ready_percent = 85;
    rounds = 20;
    void'($value$plusargs("rounds=%d", rounds));
    start_run();
    register_checks();
    same_register_checks();

    phase("random_state");
    pick_mixed_tiles(40, 10, pool_tiles);
    for (int r = 0; r < rounds; r++) begin
      for (int q = 0; q < 30; q++) begin
        plan(random_quad(any_tile(pool_tiles)), random_gap());
      end

      // A flush soon after each state write settles which quads the write reached
      action_delay = rng.range(0, 40);
      flush_delay = rng.range(60, 160);
      fork
        random_register_action(action_delay);
        begin
          wait_cycles(flush_delay);
          flush();
        end
      join
      if (r % 5 == 4) begin
        phase("flush_and_clear");
        wait_quiet();
        csr_write(ADDR_COMMAND, 32'h3);
        csr_check(ADDR_QUAD_COUNT, 0);
        csr_check(ADDR_PASS_COUNT, 0);
        csr_check(ADDR_EXPAND_COUNT, 0);
        phase("random_state");
      end
    end

    // Allocate up to three new entries in one quad, from samples that name different entries
    phase("merge_allocation");
    wait_quiet();
    flush();
    configure({28'd0, 1'b1, FUNC_ALWAYS}, STENCIL_CTRL_RESET, STENCIL_MASK_RESET);
    pick_tiles(KIND_CLEARED, 24, 0, alloc_tiles);
    foreach (alloc_tiles[t]) begin
      plan(plane_quad(alloc_tiles[t], 2'(t), 16'(rng.next()), 8'd0, flat_plane(24'h20_0000 + 24'(t))));
      if (t % 3 != 0) begin
        plan(plane_quad(alloc_tiles[t], 2'(t), 16'(rng.next()), 8'd0, flat_plane(24'h30_0000 + 24'(t))));
      end
    end
    wait_quiet();
    configure({28'd0, 1'b0, FUNC_ALWAYS}, {20'd0, OP_INCR_WRAP, OP_INCR_WRAP, OP_INCR_WRAP, FUNC_ALWAYS},
              STENCIL_MASK_RESET);
    for (int round = 0; round < 3; round++) begin
      foreach (alloc_tiles[t]) begin
        coverage = round == 0 ? 16'hFFFF : 16'(rng.next());
        plan(plane_quad(alloc_tiles[t], 2'(t), coverage, 8'd0, flat_plane(24'd0)));
      end
    end
    wait_quiet();
    configure(DEPTH_CTRL_RESET, STENCIL_CTRL_RESET, STENCIL_MASK_RESET);

    // Sample j names entry 1 and fails the depth test, so only its stencil changes. Every later sample is written
    // with the quad's plane and the same new stencil, so none of them may share j's new entry.
    phase("merge_stencil_then_plane");
    flush();
    configure({28'd0, 1'b1, FUNC_ALWAYS}, STENCIL_CTRL_RESET, STENCIL_MASK_RESET);
    pick_tiles(KIND_CLEARED, 15, 0, stencil_tiles);
    foreach (stencil_tiles[t]) begin
      plan(plane_quad(stencil_tiles[t], 2'(t), 16'(1 << t), 8'd0, flat_plane(24'h40_0000 + 24'(t))));
    end
    wait_quiet();
    configure({28'd0, 1'b1, FUNC_LESS}, {20'd0, OP_REPLACE, OP_REPLACE, OP_KEEP, FUNC_ALWAYS}, STENCIL_MASK_RESET);
    foreach (stencil_tiles[t]) begin
      plan(plane_quad(stencil_tiles[t], 2'(t), 16'hFFFF << t, 8'h5A, flat_plane(24'h50_0000)));
    end
    wait_quiet();
    flush();
    configure(DEPTH_CTRL_RESET, STENCIL_CTRL_RESET, STENCIL_MASK_RESET);

    phase("counter_read");
    for (int q = 0; q < 60; q++) begin
      plan(random_quad(any_tile(pool_tiles)));
    end
    repeat (12) begin
      csr_read(ADDR_QUAD_COUNT, data);
      csr_read(ADDR_PASS_COUNT, data);
    end
    end_run();
  endtask

  // Mask backpressure, credit starvation on both channels, and reads behind pending writes
  task automatic test_backpressure();
    bit [19:0] pool_tiles[$];
    bit [19:0] set_tiles[$];
    bit [19:0] raw_pair[$];
    bit [19:0] fillers[$];
    bit [19:0] victim;
    bit [19:0] tile;
    tile_t stored;
    string detail;
    string outcome;
    int unsigned reads;
    int unsigned writes;
    int unsigned request_cycle;
    int waited;
    int base;
    int read_start;
    int read_length;
    int write_start;
    int write_length;
    knobs.mask_ready_percent = 50;
    knobs.mask_stall_percent = 2;
    knobs.rd_gap_percent = 30;
    knobs.rd_latency_max = 30;
    knobs.rd_credit_delay_max = 12;
    knobs.wr_credit_delay_max = 12;
    knobs.ack_delay_max = 40;
    start_run();

    phase("credit_starvation");
    configure(random_depth_ctrl(), random_stencil_ctrl(), STENCIL_MASK_RESET);
    pick_mixed_tiles(24, 6, pool_tiles);
    for (int r = 0; r < 8; r++) begin
      for (int q = 0; q < 40; q++) begin
        plan(random_quad(any_tile(pool_tiles)), rng.chance(80) ? 0 : random_gap());
      end
      read_start = rng.range(0, 50);
      read_length = rng.range(100, 300);
      write_start = rng.range(0, 50);
      write_length = rng.range(100, 300);
      fork
        begin
          wait_cycles(read_start);
          knobs.rd_starve = 1'b1;
          wait_cycles(read_length);
          knobs.rd_starve = 1'b0;
        end
        begin
          wait_cycles(write_start);
          knobs.wr_starve = 1'b1;
          wait_cycles(write_length);
          knobs.wr_starve = 1'b0;
        end
      join
      wait_quiet();
    end

    // Evict a dirty tile with a slow acknowledgement and ask for it again at once
    phase("read_after_write");
    knobs.mask_ready_percent = 100;
    knobs.mask_stall_percent = 0;
    knobs.ack_delay_min = 80;
    knobs.ack_delay_max = 150;
    configure(DEPTH_CTRL_RESET, STENCIL_CTRL_RESET, STENCIL_MASK_RESET);
    for (int k = 0; k < 4; k++) begin
      set_tiles.delete();
      pick_tiles(k % 2 == 0 ? KIND_COMPRESSED : KIND_RAW, 3, 1, set_tiles);
      plan(plane_quad(set_tiles[0], 2'd0, 16'hFFFF, 8'd0, flat_plane(24'h00_0100 + 24'(k))));
      plan(random_quad(set_tiles[1]));
      plan(random_quad(set_tiles[2]));
      plan(random_quad(set_tiles[0]));
      wait_quiet();
    end

    // Hold a compressed victim on write credits
    phase("l2_channels_early_fill");
    knobs.ack_delay_min = 2;
    knobs.ack_delay_max = 8;
    flush();
    csr_write(ADDR_DEPTH_CTRL, {28'd0, 1'b1, FUNC_ALWAYS});
    base = int'(rng.below(128));
    set_tiles.delete();
    pick_tiles_at(KIND_RAW, base, 2, 0, set_tiles);
    pick_tiles_at(KIND_COMPRESSED, base, 4, 2, set_tiles);
    pick_tiles_at(KIND_CLEARED, base + 2, 1, 1, set_tiles);
    pick_tiles_at(KIND_COMPRESSED, base + 2, 2, 1, set_tiles);
    wait_for_write_credits(16);
    knobs.wr_starve = 1'b1;

    // Spend every credit on the two raw victims, then evict the dirty compressed tile
    plan(plane_quad(set_tiles[0], 2'd0, 16'hFFFF, 8'd0, flat_plane(24'h00_0040)));
    plan(plane_quad(set_tiles[1], 2'd1, 16'hFFFF, 8'd0, flat_plane(24'h00_0040)));
    for (int t = 2; t < 6; t++) begin
      touch(set_tiles[t]);
    end
    plan(plane_quad(set_tiles[6], 2'd2, 16'hFFFF, 8'd0, random_plane(rng, seed)));
    touch(set_tiles[7]);
    wait_quiet();
    if (l2.write_credits != 0) begin
      fail($sformatf("the design holds %0d write credits, so the victim need not wait", l2.write_credits));
    end
    reads = l2_store.total_read_requests;
    touch(set_tiles[8]);
    wait_cycles(300);
    $display("cycle %0d: %0d fill requests while the victim waited for write credits", cycle, l2_store.total_read_requests - reads);
    knobs.wr_starve = 1'b0;
    wait_quiet();
    flush();

    // A compressed fill lands in the line of a dirty victim that waits for write credits, answered at once. In
    // the last two rounds one credit comes back during the wait, so half of the victim can leave first.
    phase("case1_fill_over_dirty_victim");
    knobs.rd_latency_min = 0;
    knobs.rd_latency_max = 0;
    knobs.rd_gap_percent = 0;
    csr_write(ADDR_DEPTH_CTRL, {28'd0, 1'b1, FUNC_ALWAYS});
    for (int v = 0; v < 4; v++) begin
      base = int'(rng.below(128));
      set_tiles.delete();
      raw_pair.delete();
      fillers.delete();
      pick_tiles_at(KIND_CLEARED, base, 3, 1, set_tiles);
      pick_tiles_at(KIND_RAW, base + 1, 2, 0, raw_pair);
      pick_tiles_at(KIND_CLEARED, base + 1, 4, 2, fillers);
      victim = set_tiles[0];
      flush();
      wait_for_write_credits(16);
      knobs.wr_starve = 1'b1;

      // Fill both ways of the set, dirty the victim and leave it least recently used
      if (v % 2 == 0) begin
        plan(plane_quad(victim, 2'd0, 16'hFFFF, 8'd0, flat_plane(24'h40_0000)));
        touch(set_tiles[1]);
      end else begin
        touch(set_tiles[1]);
        plan(plane_quad(victim, 2'd3, 16'hFFFF, 8'd0, flat_plane(24'h40_0000)));
        touch(set_tiles[1]);
      end

      // Spend all 16 write credits on two dirty raw victims
      writes = l2_store.total_raw_writes;
      for (int r = 0; r < 2; r++) begin
        plan(plane_quad(raw_pair[r], 2'(r), 16'hFFFF, 8'd0, flat_plane(24'h00_0040)));
        touch(fillers[r]);
        touch(fillers[r + 2]);
      end
      wait_quiet();
      if (l2.write_credits != 0 || l2_store.total_raw_writes != writes + 2) begin
        fail($sformatf("case1: %0d raw write-backs left the design %0d write credits, so the victim need not wait",
                       l2_store.total_raw_writes - writes, l2.write_credits));
      end
      if (tiles_identical(scoreboard.model().peek_tile(victim), initial_tile(seed, victim))) begin
        fail("case1: the victim is not dirty");
      end

      // Miss on N in the victim's set while no write credit is left
      reads = l2_store.total_read_requests;
      writes = l2_store.total_tile_writes;
      knobs.wr_starve_allow = v / 2;
      plan(plane_quad(set_tiles[2], 2'(v % 4), 16'hFFFF, 8'd0, flat_plane(24'h20_0000 + 24'(v))));
      request_cycle = 0;
      for (int c = 0; c < 300; c++) begin
        @(posedge clk);
        if (request_cycle == 0 && l2_store.total_read_requests != reads) begin
          request_cycle = cycle;
        end
      end
      if (request_cycle == 0) begin
        outcome = "not requested while credits were held";
      end else begin
        outcome = $sformatf("requested at cycle %0d and answered at once", request_cycle);
      end
      $display("case1: victim %05h in set %02h, %0d credit returned during the wait and %0d left unused, fill of %05h %s, %0d tile writes since the miss",
               victim, base % 128, v / 2, l2.write_credits, set_tiles[2], outcome, l2_store.total_tile_writes - writes);
      knobs.wr_starve = 1'b0;
      knobs.wr_starve_allow = 0;
      wait_quiet();

      // The victim's write-back must carry the victim's data
      waited = 0;
      while ((l2.unacked.size() != 0 || l2.writing) && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      stored = l2_store.get(victim);
      if (tiles_identical(stored, initial_tile(seed, victim))) begin
        fail($sformatf("case1: victim %05h was never written back", victim));
      end else if (!tiles_match(scoreboard.model().peek_tile(victim), stored, detail)) begin
        fail($sformatf("case1: L2 holds victim %05h wrongly after the fill of %05h: %s", victim, set_tiles[2], detail));
      end
    end
    knobs.rd_latency_min = 2;
    knobs.rd_latency_max = 30;
    knobs.rd_gap_percent = 30;
    flush();

    // Request an expanded victim again
    phase("l2_channels_early_request");
    knobs.ack_delay_min = 150;
    knobs.ack_delay_max = 250;
    csr_write(ADDR_DEPTH_CTRL, DEPTH_CTRL_RESET);
    base = int'(rng.below(128));
    set_tiles.delete();
    pick_tiles_at(KIND_CLEARED, base, 1, 0, set_tiles);
    pick_tiles_at(KIND_COMPRESSED, base, 2, 1, set_tiles);
    tile = set_tiles[0];
    fill_entries(tile, 24'hA0_0000);
    plan(plane_quad(tile, 2'd0, 16'hFFFF, 8'd0, flat_plane(24'h10_0000)));
    touch(set_tiles[1]);
    touch(set_tiles[2]);
    plan(plane_quad(tile, 2'd3, 16'hFFFF, 8'd0, flat_plane(24'h08_0000)));
    wait_quiet();
    if (scoreboard.model().peek_tile(tile).raw != 1'b1) begin
      fail($sformatf("tile %05h did not expand, so the phase missed its case", tile));
    end

    // Twelve dirty tiles and slow acknowledgements: no more than 8 writes may wait
    phase("unacknowledged_limit");
    set_tiles.delete();
    pick_tiles(KIND_COMPRESSED, 12, 0, set_tiles);
    foreach (set_tiles[t]) begin
      plan(plane_quad(set_tiles[t], 2'(t), 16'hFFFF, 8'd0, flat_plane(24'h00_0020)));
    end
    wait_quiet();
    flush();

    // A flush held up by write credits shows both busy bits. Three dirty raw tiles need 24 beats, and STATUS is
    // read only once the 16 starting credits are spent, so the flush cannot have finished.
    phase("status_during_flush");
    knobs.ack_delay_min = 2;
    knobs.ack_delay_max = 8;
    csr_write(ADDR_DEPTH_CTRL, {28'd0, 1'b1, FUNC_ALWAYS});
    set_tiles.delete();
    pick_tiles(KIND_RAW, 3, 0, set_tiles);
    foreach (set_tiles[t]) begin
      plan(plane_quad(set_tiles[t], 2'(t), 16'hFFFF, 8'd0, flat_plane(24'h00_0020)));
    end
    wait_quiet();
    wait_for_write_credits(16);
    knobs.wr_starve = 1'b1;
    fork
      flush();
      begin
        bit [31:0] data;
        wait_for_write_credits(0);
        wait_cycles(20);
        csr_read(ADDR_STATUS, data);
        $display("cycle %0d: STATUS %08h with %0d raw tiles written and no write credit left", cycle, data,
                 l2_store.total_raw_writes);
        if (data[1:0] != 2'b11) begin
          fail($sformatf("STATUS read %08h while a flush waits for write credits (read accepted at cycle %0d)", data, ar_cycle));
        end
        knobs.wr_starve = 1'b0;
      end
    join
    end_run();
  endtask

  // Lower rst_n offset cycles after the address handshake of a read, from the same edge, and check the response.
  // A read whose response the engine had not offered when the core logic entered reset must answer SLVERR with 0.
  task automatic read_cut_at(bit [11:0] address, int offset, bit [19:0] tile, output bit [1:0] response);
    bit [31:0] expected;
    bit [31:0] data;
    int unsigned ar_start;
    int unsigned r_start;
    int polls;
    int waited;
    string kind;
    string mode;

    // Wait until the block is idle, so that the register holds still
    wait_quiet();
    polls = 0;
    do begin
      csr_read(ADDR_STATUS, data);
      polls++;
    end while (data != STATUS_IDLE && polls < 20);
    if (data != STATUS_IDLE) begin
      fail($sformatf("STATUS read %08h, not idle, %0d reads after the last mask", data, polls));
    end
    case (address)
      ADDR_ID:         expected = ID_VALUE;
      ADDR_STATUS:     expected = STATUS_IDLE;
      ADDR_QUAD_COUNT: expected = scoreboard.quad_count;
      default: begin
        fail($sformatf("no expected value for a cut read of %03h", address));
        finish_run();
      end
    endcase

    // Cut the read, then wait a bounded time for its response
    ar_start = ar_count;
    r_start = r_count;
    fork
      csr_read(address, data, 1'b1);
      begin
        wait (ar_count != ar_start);
        repeat (offset) @(posedge clk);
        core_reset(6, tile, 1'b1);
        waited = 0;
        while (r_count == r_start && waited < CUT_READ_LIMIT) begin
          @(posedge clk);
          waited++;
        end
        if (r_count == r_start) begin
          fail($sformatf("cycle %0d: read of %03h cut %0d cycles after its address handshake has no response %0d cycles after the core reset",
                         cycle, address, offset, CUT_READ_LIMIT));
          finish_run();
        end
      end
    join

    // Classify by what the port showed when rst_n fell and in the two edges after it
    response = r_response;
    if (read_either) begin
      kind = "offered while the core entered reset";
    end else if (read_must_fail) begin
      kind = "not offered";
    end else begin
      kind = "offered before rst_n fell";
    end
    mode = test_mode ? " in test mode" : "";
    $display("read of %03h, rst_n low %0d cycles after the address%s: response %0d data %08h, %s", address, offset, mode,
             response, data, kind);
    if (response == RESP_OKAY) begin
      if (read_must_fail) begin
        fail($sformatf("read of %03h answered OKAY, though the core logic entered reset before its response was offered", address));
      end else if (data != expected) begin
        fail($sformatf("read of %03h cut by a core reset returned %08h, expected %08h", address, data, expected));
      end
    end else if (response == RESP_SLVERR) begin
      if (!read_must_fail && !read_either) begin
        fail($sformatf("read of %03h answered SLVERR, though its response was offered before rst_n fell", address));
      end else if (data != 0) begin
        fail($sformatf("read of %03h answered SLVERR with data %08h", address, data));
      end
    end else begin
      fail($sformatf("read of %03h cut by a core reset answered %0d", address, response));
    end
  endtask

  // Core reset alone in mid-traffic, and R3 with write credits outstanding
  task automatic test_core_reset();
    bit [19:0] pool_tiles[$];
    bit [19:0] raw_tiles[$];
    bit [19:0] set_tiles[$];
    bit [19:0] tile;
    bit [31:0] depth_ctrl;
    int unsigned writes;
    int write_delay;
    int reset_delay;
    int reset_length;
    bit [31:0] data;
    bit [11:0] cut_addresses[3] = '{ADDR_STATUS, ADDR_ID, ADDR_QUAD_COUNT};
    bit [1:0] response;
    int okay_reads;
    int slverr_reads;
    knobs.mask_ready_percent = 90;
    knobs.ack_delay_max = 30;
    start_run();

    phase("r4_core_reset_mid_traffic");
    pick_mixed_tiles(24, 6, pool_tiles);
    for (int r = 0; r < 4; r++) begin
      for (int q = 0; q < 60; q++) begin
        plan(random_quad(any_tile(pool_tiles)), rng.chance(85) ? 0 : random_gap());
      end
      write_delay = rng.range(10, 60);
      depth_ctrl = random_depth_ctrl();
      reset_delay = rng.range(30, 150);
      reset_length = rng.range(4, 12);
      tile = any_tile(pool_tiles);
      fork
        begin
          wait_cycles(write_delay);
          csr_write(ADDR_DEPTH_CTRL, depth_ctrl);
        end
        begin
          wait_cycles(reset_delay);
          core_reset(reset_length, tile);
          csr_read(ADDR_ID, data);
        end
      join
      wait_quiet();
      csr_check(ADDR_DEPTH_CTRL, shadow[ADDR_DEPTH_CTRL]);
    end
    flush();

    // Reset between a write's last beat and its acknowledgement
    phase("l2_channels_lazy_reset");
    knobs.ack_delay_min = 100;
    knobs.ack_delay_max = 150;
    set_tiles.delete();
    pick_tiles(KIND_CLEARED, 3, 1, set_tiles);
    writes = l2_store.total_tile_writes;
    plan(plane_quad(set_tiles[0], 2'd1, 16'hFFFF, 8'd0, flat_plane(24'h30_0000)));
    touch(set_tiles[1]);
    touch(set_tiles[2]);
    wait_quiet();
    while (l2_store.total_tile_writes == writes) begin
      @(posedge clk);
    end
    core_reset(6, set_tiles[0]);
    csr_read(ADDR_ID, data);
    wait_quiet();
    flush();
    knobs.ack_delay_min = 2;
    knobs.ack_delay_max = 30;

    // R3: write credits held by the L2 slice across an idle core reset
    phase("r3_reset_idle_credits");
    pick_tiles(KIND_RAW, 4, 0, raw_tiles);
    knobs.wr_starve = 1'b1;
    plan(plane_quad(raw_tiles[0], 2'd0, 16'hFFFF, 8'd0, flat_plane(24'h00_0010)));
    plan(plane_quad(raw_tiles[1], 2'd1, 16'hFFFF, 8'd0, flat_plane(24'h00_0010)));
    wait_quiet();
    flush();
    csr_check(ADDR_STATUS, STATUS_IDLE);
    wait_cycles(40);
    core_reset(20, raw_tiles[2]);
    csr_read(ADDR_ID, data);
    plan(plane_quad(raw_tiles[2], 2'd2, 16'hFFFF, 8'd0, flat_plane(24'h00_0008)));
    plan(plane_quad(raw_tiles[3], 2'd3, 16'hFFFF, 8'd0, flat_plane(24'h00_0008)));
    wait_quiet();
    flush();
    knobs.wr_starve = 1'b0;
    wait_quiet();

    // Cut an AXI read and a state write with a core reset at each point of their transfer. A read in flight may
    // hold the read channel past the end of the reset, so no read is required in its first cycle here.
    phase("axi_across_core_reset");
    first_cycle_read = 1'b0;
    for (int k = 0; k < 8; k++) begin
      depth_ctrl = random_depth_ctrl();
      fork
        csr_read(ADDR_STATUS, data);
        csr_write(ADDR_DEPTH_CTRL, depth_ctrl);
        begin
          wait_cycles(k);
          core_reset(12, pool_tiles[k]);
          csr_read(ADDR_ID, data);
        end
      join
      wait_quiet();
    end

    // Sweep rst_n over the cycles after a read's address handshake. The core answers a read at the first axi_clk
    // edge after the handshake, which is no later than the edge at which its logic enters reset, so every read of
    // this sweep may answer OKAY.
    phase("read_cut_by_core_reset");
    flush();
    okay_reads = 0;
    slverr_reads = 0;
    foreach (cut_addresses[a]) begin
      for (int offset = 0; offset <= 10; offset++) begin
        read_cut_at(cut_addresses[a], offset, any_tile(pool_tiles), response);
        if (response == RESP_OKAY) begin
          okay_reads++;
        end else begin
          slverr_reads++;
        end
      end
    end
    $display("reads cut by a core reset: %0d OKAY, %0d SLVERR", okay_reads, slverr_reads);
    if (okay_reads == 0) begin
      fail("no read of the core reset sweep answered OKAY");
    end

    // Repeat the first offsets with test_mode high. The bypassed synchronizer puts the core logic into reset as
    // rst_n falls, before the core has answered, so these reads must take the SLVERR path. The crossing-bus and
    // reset-output checks assume the synchronizer and stay off here.
    wait_quiet();
    checks_on = 1'b0;
    test_mode = 1'b1;
    okay_reads = 0;
    slverr_reads = 0;
    foreach (cut_addresses[a]) begin
      for (int offset = 0; offset <= 3; offset++) begin
        read_cut_at(cut_addresses[a], offset, any_tile(pool_tiles), response);
        if (response == RESP_OKAY) begin
          okay_reads++;
        end else begin
          slverr_reads++;
        end
      end
    end
    $display("reads cut by a core reset in test mode: %0d OKAY, %0d SLVERR", okay_reads, slverr_reads);
    if (okay_reads == 0 || slverr_reads == 0) begin
      fail("the test-mode sweep of core resets after a read did not give both OKAY and SLVERR responses");
    end

    // Leave test mode through a core reset with every check on. The first-cycle check of the last test-mode reset
    // is past, so it is marked done before the checks return.
    wait_quiet();
    test_mode = 1'b0;
    wait_cycles(4);
    core_reset_checked = 1'b1;
    checks_on = 1'b1;
    core_reset(6, any_tile(pool_tiles));
    wait_quiet();
    plan(random_quad(pool_tiles[0]));
    end_run();
  endtask

  // A response of the reset edge sweep is offered within RESPONSE_BOUND cycles of the later of its last request
  // handshake and the edge at which the core reset ends. The engine registers it at the first axi_clk edge after
  // that, at most 2 cycles on, and the monitor sees it at the next one.
  localparam int RESPONSE_BOUND = 4;
  localparam int NO_OFFER = -9;

  // Ready changes against the last rising edge of axi_clk
  always @(posedge axi_clk) begin
    axi_edge_time = $realtime;
  end

  always @(posedge rst_n) begin
    core_rise_time = $realtime;
  end

  // In test mode the readies fall with rst_n between edges, so only their rises are timed there. A rise must come
  // at an axi_clk edge after rst_n rose, which is no earlier than the clk edge at which the core reset ends.
  task automatic check_ready_change(string name, logic value);
    if (!edge_watch || axi_rst_n !== 1'b1) begin
      return;
    end
    ready_changes++;
    if (test_mode) begin
      if (value === 1'b0) begin
        test_mode_closes += int'($realtime == core_fall_time && rst_n === 1'b0);
      end else if (rst_n !== 1'b1 || $realtime != axi_edge_time || axi_edge_time <= core_rise_time) begin
        fail($sformatf("cycle %0d: %s went %b at %0.3f ns in test mode before the core reset ended (rst_n %b, rose at %0.3f ns)",
                       cycle, name, value, $realtime, rst_n, core_rise_time));
      end
    end else if ($realtime != axi_edge_time) begin
      fail($sformatf("cycle %0d: %s went %b at %0.3f ns, %0.3f ns after the last rising edge of axi_clk, between its edges (rst_n %b)",
                     cycle, name, value, $realtime, $realtime - axi_edge_time, rst_n));
    end
  endtask

  always @(axi_awready) check_ready_change("axi_awready", axi_awready);
  always @(axi_wready) check_ready_change("axi_wready", axi_wready);
  always @(axi_arready) check_ready_change("axi_arready", axi_arready);

  // Check in test mode that the readies are low just after rst_n falls
  always @(negedge rst_n) begin
    core_fall_time = $realtime;
    if (edge_watch && test_mode && axi_rst_n === 1'b1) begin
      #0.001;
      test_mode_falls++;
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0) begin
        fail($sformatf("cycle %0d: AXI ready still high in test mode just after rst_n fell (aw %b w %b ar %b)", cycle, axi_awready,
                       axi_wready, axi_arready));
      end
    end
  end

  // Closed port and responses at an axi_clk edge, before the monitor counts its handshakes
  task automatic watch_axi_edge();
    if (core_in_reset && (test_mode || !core_fall_pending)) begin
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0) begin
        fail($sformatf("cycle %0d: AXI ready high (aw %b w %b ar %b) %s, before the core reset ended", cycle, axi_awready,
                       axi_wready, axi_arready, test_mode ? "in test mode at an axi_clk edge after rst_n fell" :
                       "from the second axi_clk edge after rst_n fell"));
      end
      held_offers += int'(axi_awvalid === 1'b1) + int'(axi_arvalid === 1'b1);
    end
    if (axi_bvalid === 1'b1 && b_seen != b_count + 1) begin
      b_seen = b_count + 1;
      b_offer_cycle = cycle;
      if (b_count >= aw_count || b_count >= w_count) begin
        fail($sformatf("cycle %0d: write response offered with no write awaiting one (AW %0d W %0d B %0d)", cycle, aw_count,
                       w_count, b_count));
      end
    end
    if (axi_rvalid === 1'b1 && r_seen != r_count + 1) begin
      r_seen = r_count + 1;
      r_offer_cycle = cycle;
      if (r_count >= ar_count) begin
        fail($sformatf("cycle %0d: read response offered with no read awaiting one (AR %0d R %0d)", cycle, ar_count, r_count));
      end
    end
  endtask

  // Name a response for the progress lines
  function automatic string response_text(bit [1:0] response, bit cut);
    string text;
    if (response == RESP_OKAY) begin
      text = "OKAY";
    end else begin
      text = "SLVERR";
    end
    if (cut) begin
      text = {text, " cut"};
    end
    return text;
  endfunction

  // Lower rst_n offset_ns after the current axi_clk edge and hold it for at least length periods of clk. Like
  // core_reset, return at the edge at which the reset ends.
  task automatic core_reset_after(real offset_ns, int length, bit [19:0] tile);
    realtime fall_time;
    #(offset_ns);
    rst_n = 1'b0;
    fall_time = $realtime;
    core_resets++;

    // Stop one edge short of the release and plan the first quad half a cycle before it
    @(posedge clk);
    while ($realtime + period_ns + DRIVE_DELAY - fall_time < length * period_ns - 0.0005) begin
      @(posedge clk);
    end
    #(period_ns * 0.5);
    if (!offering && quad_plan.size() == 0) begin
      plan(random_quad(tile));
    end

    @(posedge clk);
    rst_n <= #(DRIVE_DELAY) 1'b1;
    scoreboard.core_reset();
    l2_store.read_requests = 0;
    l2_store.tile_writes = 0;
    if (test_mode) begin
      @(posedge clk);
    end else begin
      wait (core_high_edges == 2);
    end
  endtask

  // One point of the sweep. E0 is the axi_clk edge before rst_n falls, and aw, w and ar are the edges after which
  // each request is offered, counted from E0, so that a request offered after edge k can first be taken at k + 1.
  task automatic reset_edge_point(string name, int aw, int w, int ar, real offset_ns, int length, bit [19:0] tile);
    bit has_write;
    bit has_read;
    bit [31:0] value;
    bit [31:0] data;
    bit [31:0] first_data;
    bit [1:0] write_response;
    bit [1:0] read_response;
    bit write_cut;
    bit read_cut;
    int unsigned reset_end;
    int unsigned limit;
    int unsigned fall_before;
    int unsigned fall_expected;
    string write_text;
    string read_text;
    string mode;
    has_write = aw != NO_OFFER;
    has_read = ar != NO_OFFER;
    write_text = "none";
    read_text = "none";
    mode = "";
    if (test_mode) begin
      mode = " in test mode";
    end

    // Require a read in the first cycle after the reset unless the point's own read is still in flight then
    first_cycle_read = !has_read || ar > 0;

    // Start quads so that some are in flight when rst_n falls
    if (!test_mode) begin
      repeat (rng.range(4, 12)) begin
        plan(random_quad(tile), rng.chance(80) ? 0 : random_gap());
      end
      wait_cycles(rng.range(2, 10));
    end

    // Offer the requests and drop rst_n
    value = random_depth_ctrl();
    fall_before = fall_edge_aw + fall_edge_w + fall_edge_ar;
    @(posedge axi_clk);
    fork
      if (has_write) begin
        csr_write(ADDR_DEPTH_CTRL, value, 4'hF, 1'b0, aw + 1, w + 1);
        write_response = b_response;
        write_cut = write_must_fail;
      end
      if (has_read) begin
        repeat (ar + 1) @(posedge axi_clk);
        csr_read(ADDR_ID, data);
        read_response = r_response;
        read_cut = read_must_fail;
      end
      begin
        @(posedge axi_clk);
        core_reset_after(offset_ns, length, tile);
        reset_end = cycle;
        if (!has_read) begin
          csr_read(ADDR_ID, first_data);
        end
      end
    join

    // Expect an offer made after E0 to be taken at the first edge after the fall, except in test mode
    fall_expected = test_mode ? 0 : int'(aw == 0) + int'(w == 0) + int'(ar == 0);
    if (fall_edge_aw + fall_edge_w + fall_edge_ar - fall_before != fall_expected) begin
      fail($sformatf("point %s%s: %0d handshakes at the first axi_clk edge after rst_n fell, expected %0d", name, mode,
                     fall_edge_aw + fall_edge_w + fall_edge_ar - fall_before, fall_expected));
    end

    // Check the responses of the point against their bound. A write taken whole after the reset is a state write
    // like any other and waits for the pipeline, so it has no such bound.
    if (has_write && (write_cut || write_last_edge <= reset_end)) begin
      limit = (write_last_edge > reset_end ? write_last_edge : reset_end) + RESPONSE_BOUND;
      if (b_offer_cycle > limit) begin
        fail($sformatf("point %s: write response offered at cycle %0d, after cycle %0d (last handshake %0d, reset end %0d)", name,
                       b_offer_cycle, limit, write_last_edge, reset_end));
      end
    end
    if (has_write) begin
      write_text = response_text(write_response, write_cut);
    end
    if (has_read) begin
      limit = (ar_cycle > reset_end ? ar_cycle : reset_end) + RESPONSE_BOUND;
      if (r_offer_cycle > limit) begin
        fail($sformatf("point %s: read response offered at cycle %0d, after cycle %0d (address %0d, reset end %0d)", name,
                       r_offer_cycle, limit, ar_cycle, reset_end));
      end
      if (read_response == RESP_SLVERR && data != 0) begin
        fail($sformatf("point %s: read of ID answered SLVERR with data %08h", name, data));
      end
      read_text = response_text(read_response, read_cut);
    end
    if (aw_count != b_count || w_count != b_count || ar_count != r_count) begin
      fail($sformatf("point %s: handshakes AW %0d W %0d AR %0d against responses B %0d R %0d", name, aw_count, w_count, ar_count,
                     b_count, r_count));
    end

    // Write and read back a register just after the reset
    value = random_depth_ctrl();
    csr_write(ADDR_DEPTH_CTRL, value);
    csr_check(ADDR_DEPTH_CTRL, value);
    $display("point %s, rst_n low %0.4f ns after E0 for %0d cycles%s: write %s, read %s, first-edge handshakes %0d, reset end at cycle %0d",
             name, offset_ns, length, mode, write_text, read_text, fall_expected, reset_end);
    wait_quiet();
  endtask

  // Core reset at every phase of axi_clk against AXI requests offered around it
  task automatic test_axi_core_reset_edges();
    bit [19:0] pool_tiles[$];
    string names[11];
    int offers[11][3];
    real offsets[6];
    int test_mode_points[5];
    int unsigned functional_aw;
    int unsigned functional_w;
    int unsigned functional_ar;
    knobs.mask_ready_percent = 90;
    start_run();
    pick_mixed_tiles(24, 6, pool_tiles);
    edge_watch = 1'b1;

    // Offer edges of AW, W and AR from E0; an offer after E0 can first be taken at the first edge after the fall
    names = '{"aw_w", "aw_w_before", "aw_then_w", "w_then_aw", "aw_before_w", "ar", "ar_before", "ar_held", "ar_aw_w",
              "ar_w_then_aw", "ar_before_aw_w"};
    offers = '{'{0, 0, NO_OFFER}, '{-1, -1, NO_OFFER}, '{0, 2, NO_OFFER}, '{2, 0, NO_OFFER}, '{-1, 0, NO_OFFER},
               '{NO_OFFER, NO_OFFER, 0}, '{NO_OFFER, NO_OFFER, -1}, '{NO_OFFER, NO_OFFER, 1}, '{0, 0, 0}, '{1, 0, 0},
               '{0, 0, -1}};
    offsets = '{0.001, period_ns * 0.5, period_ns - 0.003, period_ns + 0.001, period_ns * 1.5, 2.0 * period_ns - 0.003};

    phase("axi_core_reset_edges");
    foreach (offsets[o]) begin
      foreach (names[c]) begin
        reset_edge_point(names[c], offers[c][0], offers[c][1], offers[c][2], offsets[o], 4, any_tile(pool_tiles));
        reset_edge_point(names[c], offers[c][0], offers[c][1], offers[c][2], offsets[o], rng.range(5, 12), any_tile(pool_tiles));
      end
    end
    $display("functional mode: %0d AW, %0d W and %0d AR handshakes at the first axi_clk edge after rst_n fell", fall_edge_aw,
             fall_edge_w, fall_edge_ar);
    functional_aw = fall_edge_aw;
    functional_w = fall_edge_w;
    functional_ar = fall_edge_ar;

    // Repeat a few requests in test mode, where the core logic enters reset as rst_n falls. The checks of the core
    // outputs assume the synchronizer and stay off, as in the core_reset run.
    phase("axi_core_reset_edges_test_mode");
    wait_quiet();
    checks_on = 1'b0;
    test_mode = 1'b1;
    test_mode_points = '{0, 2, 3, 5, 8};
    foreach (offsets[o]) begin
      foreach (test_mode_points[p]) begin
        reset_edge_point(names[test_mode_points[p]], offers[test_mode_points[p]][0], offers[test_mode_points[p]][1],
                         offers[test_mode_points[p]][2], offsets[o], 4, any_tile(pool_tiles));
      end
    end

    // Leave test mode through a core reset with every check on
    wait_quiet();
    test_mode = 1'b0;
    wait_cycles(4);
    core_reset_checked = 1'b1;
    checks_on = 1'b1;
    first_cycle_read = 1'b0;
    core_reset(6, any_tile(pool_tiles));
    wait_quiet();

    // Report what the sweep reached
    $display("test mode: %0d AW, %0d W and %0d AR handshakes at the first axi_clk edge after rst_n fell", fall_edge_aw - functional_aw,
             fall_edge_w - functional_w, fall_edge_ar - functional_ar);
    $display("test mode: %0d falls of rst_n checked, %0d ready falls with rst_n", test_mode_falls, test_mode_closes);
    $display("%0d address offers held while the port was closed, %0d ready changes watched, %0d core resets", held_offers,
             ready_changes, core_resets);
    if (functional_aw == 0 || functional_w == 0 || functional_ar == 0) begin
      fail("the sweep took no AW, W or AR handshake at the first axi_clk edge after rst_n fell");
    end
    if (fall_edge_aw + fall_edge_w + fall_edge_ar != functional_aw + functional_w + functional_ar) begin
      fail("the sweep took a handshake in test mode at the first axi_clk edge after rst_n fell");
    end
    if (test_mode_falls == 0 || test_mode_closes == 0) begin
      fail("the sweep saw no AXI ready fall with rst_n in test mode");
    end
    if (held_offers == 0) begin
      fail("the sweep offered no address while the port was closed");
    end
    end_run();
  endtask

  // AXI reset alone in mid-traffic, cutting state writes and reads
  task automatic test_axi_reset();
    bit [19:0] pool_tiles[$];
    bit [31:0] data;
    bit [31:0] value;
    bit [31:0] values[4];
    bit [31:0] mask;
    bit [31:0] lost_data;
    real offsets[6];
    real offset;
    int holds[3];
    int held;
    bit ready_in_reset;
    bit draining;
    bit address_first;
    string handshake;
    string outcome;
    string masks;
    int lead;
    int late;
    int reset_length;
    knobs.mask_ready_percent = 80;
    start_run();

    phase("r4_axi_reset_mid_traffic");
    pick_mixed_tiles(24, 6, pool_tiles);
    for (int r = 0; r < 4; r++) begin
      for (int q = 0; q < 50; q++) begin
        plan(random_quad(any_tile(pool_tiles)), rng.chance(85) ? 0 : random_gap());
      end
      wait_cycles(rng.range(5, 30));
      value = r % 2 == 0 ? random_depth_ctrl() : random_stencil_ctrl();
      reset_length = rng.range(4, 8);
      fork
        csr_write(r % 2 == 0 ? ADDR_DEPTH_CTRL : ADDR_STENCIL_CTRL, value, 4'hF, 1'b1);
        repeat (4) csr_read(ADDR_STATUS, data, 1'b1);
        begin
          if (r < 3) begin
            wait (write_accepted || !write_busy);
          end
          repeat (r) @(posedge axi_clk);
          axi_reset(reset_length);
          csr_read(ADDR_ID, data);
        end
      join
      resolve_after_axi_reset();
      csr_read(ADDR_ID, data);
      wait_quiet();
    end

    // A DEPTH_CTRL write waits for a drain while axi_rst_n falls at points of the axi_clk cycle: just after its
    // edge, around the clk edge in the middle, mid-cycle and just before the next edge. While masks are held the
    // write cannot apply before the AXI logic enters reset, so it must be dropped; with masks released a few cycles
    // ahead the drain ends near the reset edges, and the block must keep either the old or the new value.
    phase("case4_reset_assertion_edges");
    offsets = '{0.01, period_ns * 0.5, period_ns - 0.01, period_ns + 0.01, period_ns * 1.5, 2.0 * period_ns - 0.01};
    values = '{{28'd0, 1'b1, FUNC_ALWAYS}, {28'd0, 1'b1, FUNC_LESS}, {28'd0, 1'b0, FUNC_GREATER}, {28'd0, 1'b1, FUNC_LEQUAL}};
    for (int k = 0; k < 12; k++) begin
      offset = offsets[k % 6];
      draining = k >= 6;
      lead = 4 * (k % 6);
      value = values[k % 4] == shadow[ADDR_DEPTH_CTRL] ? values[(k + 1) % 4] : values[k % 4];
      wait_quiet();
      for (int q = 0; q < 64; q++) begin
        plan(random_quad(any_tile(pool_tiles)));
      end
      stall_masks();
      fork
        csr_write(ADDR_DEPTH_CTRL, value, 4'hF, 1'b1);
        begin
          wait (write_busy && write_handshakes);
          wait_cycles(6);
          if (draining) begin
            knobs.mask_ready_percent = 100;
            wait_cycles(lead);
          end
          axi_reset_at(offset, 4 + k % 3);
          csr_read(ADDR_ID, data);
        end
      join
      knobs.mask_ready_percent = 100;
      resolve_after_axi_reset();
      if (last_resolution == 1) begin
        outcome = "applied";
      end else if (last_resolution == 0) begin
        outcome = "dropped";
      end else begin
        outcome = "answered before the reset";
      end
      masks = draining ? $sformatf("released %0d cycles ahead", lead) : "held";
      $display("case4: axi_rst_n fell %0.3f ns after an axi_clk edge, masks %s, DEPTH_CTRL write of %h %s", offset, masks,
               value, outcome);
      if (!draining && last_resolution != 0) begin
        fail($sformatf("case4: a DEPTH_CTRL write held by quads waiting for the mask queue was not dropped by an AXI reset %0.3f ns after the edge",
                       offset));
      end
    end
    wait_quiet();

    // A core reset between a write's AW and W handshakes, in both orders: SLVERR and no effect
    for (int k = 0; k < 4; k++) begin
      address_first = k < 2;
      late = k % 2 == 0 ? 3 : 12;
      value = values[k];
      fork
        csr_write(ADDR_DEPTH_CTRL, value, 4'hF, 1'b0, address_first ? 0 : late, address_first ? late : 0);
        begin
          wait (write_busy && (address_first ? write_accepted : write_data_accepted));
          core_reset(6, any_tile(pool_tiles));
          csr_read(ADDR_ID, data);
        end
      join
      handshake = address_first ? "AW" : "W";
      $display("case4: core reset after the %s handshake of a DEPTH_CTRL write, response %0d", handshake, b_response);
      if (!reset_cut_write) begin
        fail("case4: rst_n did not fall between the write's handshakes");
      end
      if (b_response != RESP_SLVERR) begin
        fail($sformatf("case4: a write cut by a core reset between its handshakes answered %0d, expected SLVERR", b_response));
      end
      csr_check(ADDR_DEPTH_CTRL, DEPTH_CTRL_RESET);
      wait_quiet();
    end

    // A DEPTH_CTRL write's response is offered with bready low, and axi_rst_n falls at the six points above, 0, 1 and
    // 3 cycles after the response rose. The write was applied before its response, so it must stay applied although
    // the master never sees the response. On odd rounds the master raises bready during the reset, which must not
    // take the response. An AR and an AW and W follow in the first cycle after the reset.
    phase("axi_reset_write_response_offered");
    holds = '{0, 1, 3};
    for (int k = 0; k < 18; k++) begin
      offset = offsets[k % 6];
      held = holds[k / 6];
      ready_in_reset = k % 2 == 1;
      value = values[k % 4] == shadow[ADDR_DEPTH_CTRL] ? values[(k + 1) % 4] : values[k % 4];
      mask = random_stencil_mask();
      for (int q = 0; q < 8; q++) begin
        plan(random_quad(any_tile(pool_tiles)));
      end
      hold_bready = 1'b1;
      fork
        csr_write(ADDR_DEPTH_CTRL, value, 4'hF, 1'b1);
        begin
          // Wait for this write's handshakes first, so that only its own response can end the wait.
          wait (write_busy && write_handshakes);
          wait (axi_bvalid === 1'b1);
          repeat (held) @(posedge axi_clk);
          axi_reset_at(offset, 4 + k % 3, 1'b1);
          hold_bready = 1'b0;

          // Count the write as applied, then read it back beside a new write
          if (!bvalid_at_reset || unresolved_event < 0) begin
            fail($sformatf("axi_rst_n fell %0.3f ns after an edge without a DEPTH_CTRL write response offered", offset));
          end
          scoreboard.close_state_write(unresolved_event, 1'b1);
          shadow[ADDR_DEPTH_CTRL] = unresolved_value;
          unresolved_event = -1;
          fork
            csr_read(ADDR_DEPTH_CTRL, data);
            csr_write(ADDR_STENCIL_MASK, mask, 4'hF, 1'b0, 0, 0);
          join
        end
        begin
          wait (!axi_rst_n);
          if (ready_in_reset) begin
            @(posedge axi_clk);
            axi_bready <= #(DRIVE_DELAY) 1'b1;
          end
        end
      join
      $display("axi_reset: write response offered %0d cycles, axi_rst_n fell %0.3f ns after an edge, bready in reset %0b, DEPTH_CTRL reads %h",
               held, offset, ready_in_reset, data);
      csr_check(ADDR_STENCIL_MASK, shadow[ADDR_STENCIL_MASK]);
      wait_quiet();
    end

    // The same for a read of ID with rready low. A read has no effect in the core, and the read that follows the
    // reset must return its own register, not the lost ID.
    phase("axi_reset_read_response_offered");
    for (int k = 0; k < 18; k++) begin
      offset = offsets[k % 6];
      held = holds[k / 6];
      ready_in_reset = k % 2 == 1;
      for (int q = 0; q < 8; q++) begin
        plan(random_quad(any_tile(pool_tiles)));
      end
      hold_rready = 1'b1;
      fork
        csr_read(ADDR_ID, lost_data, 1'b1);
        begin
          // Wait for the ID read's address handshake first. A round can start in the time step of the last
          // read's R handshake, while axi_rvalid is still high.
          wait (read_busy && read_accepted);
          wait (axi_rvalid === 1'b1);
          repeat (held) @(posedge axi_clk);
          axi_reset_at(offset, 4 + k % 3, 1'b1);
          hold_rready = 1'b0;
          if (!rvalid_at_reset) begin
            fail($sformatf("axi_rst_n fell %0.3f ns after an edge without an ID read response offered", offset));
          end
          csr_read(ADDR_DEPTH_CTRL, data);
        end
        begin
          wait (!axi_rst_n);
          if (ready_in_reset) begin
            @(posedge axi_clk);
            axi_rready <= #(DRIVE_DELAY) 1'b1;
          end
        end
      join
      $display("axi_reset: read response offered %0d cycles, axi_rst_n fell %0.3f ns after an edge, rready in reset %0b, DEPTH_CTRL reads %h",
               held, offset, ready_in_reset, data);
      wait_quiet();
    end
    end_run();
  endtask

  // FLUSH and DEPTH_CTRL writes behind quads that were accepted but wait for room in the mask queue
  task automatic test_drain();
    bit [19:0] pool_tiles[$];
    quad_t round_quads[$];
    bit [19:0] tile;
    bit [15:0] expected;
    tile_t stored;
    tile_t held[bit [19:0]];
    string detail;
    string command;
    bit is_flush;
    int first;
    int older_count;
    int release_cycle;
    int pending_at_write;
    int misses;
    int tiles_checked;
    int waited;
    int unsigned violations;
    knobs.mask_ready_percent = 100;
    start_run();

    phase("case5_flush_after_accepted_quads");
    pick_mixed_tiles(16, 4, pool_tiles);
    for (int round = 0; round < 4; round++) begin
      is_flush = round % 2 == 0;
      wait_quiet();
      csr_write(ADDR_DEPTH_CTRL, {28'd0, 1'b1, FUNC_ALWAYS});

      // Quads with covered samples, so that each changes its tile and each mask tells the state apart
      round_quads.delete();
      for (int q = 0; q < 64; q++) begin
        round_quads.push_back(plane_quad(any_tile(pool_tiles), 2'(rng.below(4)), rng.chance(70) ? 16'hFFFF : 16'(rng.next()) | 16'h1,
                                         random_stencil(rng), random_plane(rng, seed)));
        plan(round_quads[q]);
      end
      first = int'(scoreboard.accepted);
      scoreboard.mask_log.delete();
      scoreboard.log_masks = 1'b1;
      stall_masks();
      pending_at_write = scoreboard.pending.size();
      release_cycle = 0;
      violations = hold_violations;

      // Write with mask_ready still low, and raise it some hundreds of cycles later
      write_position = -1;
      fork
        csr_write(is_flush ? ADDR_COMMAND : ADDR_DEPTH_CTRL, is_flush ? 32'h1 : {28'd0, 1'b1, FUNC_NEVER});
        begin
          wait (write_position >= 0);
          if (!scoreboard.watch(write_position)) begin
            fail("case5: masks after the write's position transferred before mask_ready rose");
          end
          wait_cycles(300);
          release_cycle = cycle;
          knobs.mask_ready_percent = 100;
        end
      join
      older_count = write_position - first;
      command = is_flush ? "FLUSH" : "DEPTH_CTRL write";
      $display("case5: %s after %0d quads of the round, %0d waiting for their masks, last handshake at cycle %0d, masks released at %0d, response offered at %0d, %0d quads accepted in between",
               command, older_count, pending_at_write, write_last_edge, release_cycle, write_offer_edge,
               hold_violations - violations);
      if (write_last_edge >= release_cycle || pending_at_write < 2 || !offering) begin
        fail("case5: the write did not meet accepted quads held by the mask queue with another quad offered");
      end
      if (release_cycle == 0 || write_offer_edge < release_cycle) begin
        fail($sformatf("case5: write response offered at cycle %0d, while a quad accepted before the write still had no room in the mask queue (mask_ready rose at cycle %0d)",
                       write_offer_edge, release_cycle));
      end

      if (is_flush) begin
        // L2 at the response must hold every update of the quads accepted before the write
        held = response_snapshot;
        waited = 0;
        while (scoreboard.watch_model == null && waited < 3000) begin
          @(posedge clk);
          waited++;
        end
        misses = 0;
        tiles_checked = 0;
        if (scoreboard.watch_model == null) begin
          fail("case5: masks of the quads before the flush never all transferred");
        end else begin
          for (int q = 0; q < older_count; q++) begin
            tile = round_quads[q].tile;
            stored = held.exists(tile) ? held[tile] : initial_tile(seed, tile);
            tiles_checked++;
            if (!tiles_match(scoreboard.watch_model.peek_tile(tile), stored, detail)) begin
              misses++;
              if (misses <= 3) begin
                fail($sformatf("case5: at the flush response L2 tile %05h lacks what quad %0d of the round wrote: %s", tile, q,
                               detail));
              end
            end
          end
        end
        $display("case5: %0d tiles of quads before the flush compared with L2 at its response, %0d differ", tiles_checked, misses);
      end else begin
        // Masks before the write under ALWAYS, after it under NEVER
        wait_quiet();
        misses = 0;
        for (int q = 0; q < scoreboard.mask_log.size() && q < round_quads.size(); q++) begin
          expected = q < older_count ? round_quads[q].coverage : 16'h0000;
          if (scoreboard.mask_log[q] != expected) begin
            misses++;
          end
        end
        $display("case5: %0d masks logged, %0d quads before the write, %0d masks not of the state the rule gives",
                 scoreboard.mask_log.size(), older_count, misses);
        if (misses > 0) begin
          fail($sformatf("case5: %0d quads were tested with the wrong side of the DEPTH_CTRL write", misses));
        end
      end
      scoreboard.log_masks = 1'b0;
    end
    wait_quiet();
    csr_write(ADDR_DEPTH_CTRL, DEPTH_CTRL_RESET);
    end_run();
  endtask

  initial begin
    int errors;

    // Bench state
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace_axi = $test$plusargs("trace_axi");
    trace_quads = $test$plusargs("trace_quads");
    // Give the test thread, the edge-driven inputs and the AXI master a stream each, to keep the stimulus of one
    // process independent of when the simulator runs the others
    rng = new({32'h7B00_0000, seed});
    drive_rng = new({32'h7B01_0000, seed});
    axi_rng = new({32'h7B02_0000, seed});
    knobs = new();
    l2_store = new(seed);
    scoreboard = new(seed, l2_store, knobs);
    cycle = 0;
    offering = 1'b0;
    wait_started = 1'b0;
    wait_left = 0;
    hold_quads = 1'b0;
    offer_cycle = 0;
    last_accept_cycle = 0;
    accepted_total = 0;
    accept_eligible = 1'b1;
    window_on = 1'b0;
    xbus_percent = 50;
    xbus_force = 1'b0;
    core_high_edges = 0;
    core_in_reset = 1'b1;
    core_reset_checked = 1'b0;
    axi_high_edges = 0;
    axi_in_reset = 1'b1;
    axi_reset_checked = 1'b0;
    first_cycle_read = 1'b1;
    xbus_have_last = 1'b0;
    xbus_transfers = 0;
    core_reset_fell = 1'b0;
    axi_abort = 1'b1;
    hold_bready = 1'b0;
    hold_rready = 1'b0;
    bvalid_at_reset = 1'b0;
    rvalid_at_reset = 1'b0;
    write_busy = 1'b0;
    read_busy = 1'b0;
    write_accepted = 1'b0;
    write_data_accepted = 1'b0;
    write_responded = 1'b0;
    write_must_fail = 1'b0;
    read_accepted = 1'b0;
    read_responded = 1'b0;
    read_must_fail = 1'b0;
    write_event = -1;
    write_flush = null;
    write_clear = 1'b0;
    write_handshakes = 1'b0;
    hold_check = 1'b0;
    position_pending = 1'b0;
    position_event = -1;
    position_flush = null;
    write_position = -1;
    hold_violations = 0;
    reset_cut_write = 1'b0;
    core_fall_edges = 3;
    write_either = 1'b0;
    read_either = 1'b0;
    last_resolution = -1;
    core_fall_pending = 1'b0;
    fall_edge_aw = 0;
    fall_edge_w = 0;
    fall_edge_ar = 0;
    edge_watch = 1'b0;
    core_rise_time = 0;
    core_fall_time = 0;
    test_mode_falls = 0;
    test_mode_closes = 0;
    unresolved_event = -1;
    core_resets = 0;
    axi_resets = 0;
    write_serial = 1;
    new_seen_serial = 0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    for (int s = 0; s < 3; s++) begin
      hist_valid[s] = 1'b0;
      hist_data[s] = '0;
      hist_reset[s] = 1'b1;
    end
    reset_shadow();
    checks_on = 1'b0;
    axi_checks_on = 1'b0;

    // Inputs idle
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    quad_valid = 1'b0;
    quad_tile = '0;
    quad_pos = '0;
    quad_coverage = '0;
    quad_stencil_ref = '0;
    quad_z0 = '0;
    quad_dzdx = '0;
    quad_dzdy = '0;
    xbus_in_valid = 1'b0;
    xbus_in_data = '0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // The model must hold its known answers before it judges the design
    errors = self_test();
    if (errors != 0) begin
      fail($sformatf("reference model self-test: %0d errors", errors));
    end
    $display("test %s seed %0d period %0.3f ns, model self-test %s", test_name, seed, period_ns, errors == 0 ? "passed" : "FAILED");
    $display("schedule: %0d lanes, issue interval %0d, MG2 at %0d, write-back at %0d, same-tile gap %0d, lane history %0d quads, mask latency bound %0d, line distance rule %0d",
             LANES, ISSUE_INTERVAL, MERGE2, WRITE_BACK, SAME_TILE_GAP, HISTORY, MASK_LATENCY_BOUND, LINE_DISTANCE);
    if (LANES < 4 || LANES > 8) begin
      fail($sformatf("%0d lanes, the specification accepts 4 to 8", LANES));
      finish_run();
    end

    case (test_name)
      "workload":     test_workload();
      "quarter":      test_quarter();
      "idle":         test_idle();
      "same_tile":    test_same_tile();
      "raw_evict":    test_raw_evict();
      "random_state": test_random_state();
      "backpressure": test_backpressure();
      "axi_core_reset_edges": test_axi_core_reset_edges();
      "core_reset":   test_core_reset();
      "axi_reset":    test_axi_reset();
      "drain":        test_drain();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

endmodule

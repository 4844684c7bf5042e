// Columba-ZROP top level

`ifndef ZROP_LANES
`define ZROP_LANES 6
`endif

module zrop
  import zrop_pkg::*;
#(
  parameter int LANES = `ZROP_LANES
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  // Quads from the rasterizer
  input  logic         quad_valid,
  output logic         quad_ready,
  input  logic [19:0]  quad_tile,
  input  logic [1:0]   quad_pos,
  input  logic [15:0]  quad_coverage,
  input  logic [7:0]   quad_stencil_ref,
  input  logic [31:0]  quad_z0,
  input  logic [27:0]  quad_dzdx,
  input  logic [27:0]  quad_dzdy,

  // Pass masks to the color unit
  output logic         mask_valid,
  input  logic         mask_ready,
  output logic [15:0]  mask_bits,

  // L2 read channel
  output logic         l2_rd_req_valid,
  output logic [19:0]  l2_rd_req_tile,
  input  logic         l2_rd_req_credit,
  input  logic         l2_rd_valid,
  input  logic         l2_rd_raw,
  input  logic         l2_rd_last,
  input  logic [255:0] l2_rd_data,

  // L2 write channel
  output logic         l2_wr_valid,
  output logic [19:0]  l2_wr_tile,
  output logic         l2_wr_raw,
  output logic         l2_wr_last,
  output logic [255:0] l2_wr_data,
  input  logic         l2_wr_credit,
  input  logic         l2_wr_ack,

  // Crossing bus
  input  logic         xbus_in_valid,
  input  logic [127:0] xbus_in_data,
  output logic         xbus_out_valid,
  output logic [127:0] xbus_out_data,

  // AXI4-Lite slave
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // Scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int HALVES = issue_interval(LANES);
  localparam int HALF_W = half_width(LANES);
  localparam int HISTORY = history_depth(LANES);

  // Stop at lane counts without a schedule
  if (LANES < 4 || LANES > 8) begin : g_lanes_not_implemented
    $fatal(1, "zrop: LANES = %0d is not implemented, this RTL builds 4 to 8 lanes", LANES);
  end

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Resets
  logic core_rst_n;
  logic core_port_rst_n;
  logic core_ready_rst_n;
  logic core_ready_open;
  logic axi_core_rst_n;
  logic axi_port_rst_n;

  // The core logic reset waits for the AXI engine's core_ready_q, which closes the AXI readies
  zrop_reset_sync #(
    .WAIT_FOR_PORT (1'b1)
  ) u_core_reset (
    .clk             (clk),
    .reset_n_in      (rst_n),
    .test_mode       (test_mode),
    .port_open       (core_ready_open),
    .reset_n_logic   (core_rst_n),
    .reset_n_port    (core_port_rst_n),
    .reset_n_sampled (core_ready_rst_n)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  zrop_reset_sync u_axi_reset (
    .clk             (axi_clk),
    .reset_n_in      (axi_rst_n),
    .test_mode       (test_mode),
    .port_open       (1'b0),
    .reset_n_logic   (axi_core_rst_n),
    .reset_n_port    (axi_port_rst_n),
    .reset_n_sampled ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Registers and counters
  render_state_t render_state;
  logic hold_admission;
  logic pipeline_empty;
  logic flush_start;
  logic flush_done;
  logic block_idle;
  logic event_quad;
  logic event_miss;
  logic event_expand;
  logic event_writeback;
  logic [4:0] event_pass_count;

  zrop_csr u_csr (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .core_ready_rst_n   (core_ready_rst_n),
    .core_ready_open    (core_ready_open),
    .axi_clk            (axi_clk),
    .axi_rst_n          (axi_core_rst_n),
    .axi_port_rst_n     (axi_port_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .depth_func         (render_state.depth_func),
    .depth_write        (render_state.depth_write),
    .stencil_func       (render_state.stencil_func),
    .stencil_sfail      (render_state.stencil_sfail),
    .stencil_zfail      (render_state.stencil_zfail),
    .stencil_zpass      (render_state.stencil_zpass),
    .stencil_read_mask  (render_state.read_mask),
    .stencil_write_mask (render_state.write_mask),
    .hold_admission     (hold_admission),
    .pipeline_empty     (pipeline_empty),
    .flush_start        (flush_start),
    .flush_done         (flush_done),
    .block_idle         (block_idle),
    .event_quad         (event_quad),
    .event_miss         (event_miss),
    .event_expand       (event_expand),
    .event_writeback    (event_writeback),
    .event_pass_count   (event_pass_count)
  );

  // Crossing bus
  zrop_xbus u_xbus (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .port_rst_n (core_port_rst_n),
    .scan_en    (scan_en),
    .in_valid   (xbus_in_valid),
    .in_data    (xbus_in_data),
    .out_valid  (xbus_out_valid),
    .out_data   (xbus_out_data)
  );

  // Quad input
  logic [3:0] mask_count;
  logic mask_empty;
  logic issue_block;
  logic discard;
  logic [PTR_W-1:0] discard_ptr;
  logic retire;
  logic issue_valid;
  logic [PTR_W-1:0] issue_ptr;
  quad_t issue_quad;
  quad_t entries [QUADS];
  logic admitted_empty;
  logic buffer_empty;

  zrop_quad_in #(
    .LANES (LANES)
  ) u_quad_in (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .port_rst_n       (core_port_rst_n),
    .scan_en          (scan_en),
    .quad_valid       (quad_valid),
    .quad_ready       (quad_ready),
    .quad_tile        (quad_tile),
    .quad_pos         (quad_pos),
    .quad_coverage    (quad_coverage),
    .quad_stencil_ref (quad_stencil_ref),
    .quad_z0          (quad_z0),
    .quad_dzdx        (quad_dzdx),
    .quad_dzdy        (quad_dzdy),
    .hold_admission   (hold_admission),
    .mask_count       (mask_count),
    .issue_block      (issue_block),
    .discard          (discard),
    .discard_ptr      (discard_ptr),
    .retire           (retire),
    .issue_valid      (issue_valid),
    .issue_ptr        (issue_ptr),
    .issue_quad       (issue_quad),
    .entries          (entries),
    .admitted_empty   (admitted_empty),
    .buffer_empty     (buffer_empty),
    .event_quad       (event_quad)
  );

  // Tile cache
  logic [SET_W-1:0] lookup_set;
  logic [1:0] lookup_raw;
  logic [1:0][SLOT_W-1:0] lookup_slot;
  logic raw_read;
  logic [5:0] raw_read_address;
  logic raw_write;
  logic [5:0] raw_write_address;
  logic [LINE_W-1:0] raw_write_data;
  logic [LINE_W-1:0] raw_read_data;
  logic [SLOT_W-1:0] free_slot;
  logic slot_available;
  logic [SLOT_W-1:0] oldest_slot;
  logic [SET_W:0] oldest_owner;
  logic slot_take;
  logic [SLOT_W-1:0] take_slot;
  logic [SET_W:0] take_owner;
  logic slot_release;
  logic [SLOT_W-1:0] release_slot;
  logic release_all;
  logic writeback_start;
  logic writeback_window;
  logic [TILE_W-1:0] writeback_tile;
  logic writeback_raw;
  logic [SET_W:0] writeback_line;
  logic [SLOT_W-1:0] writeback_slot;
  logic writeback_done;
  logic fill_start;
  logic [TILE_W-1:0] fill_tile;
  logic [SET_W:0] fill_line;
  logic fill_done;
  logic fill_raw;
  logic writes_idle;
  logic [3:0] beat_stripe_enable;
  logic beat_stripe_write;
  logic [SET_W:0] beat_stripe_address;
  logic [255:0] beat_stripe_write_data;
  logic [LINE_W-1:0] stripe_read_data;
  logic beat_raw_enable;
  logic beat_raw_write;
  logic beat_raw_buffer;
  logic [5:0] beat_raw_address;
  logic [255:0] beat_raw_write_data;
  logic [LINE_W-1:0] line;
  logic lanes_active;
  logic sel_next_valid;
  logic [HALF_W-1:0] sel_next_half;
  logic [1:0] sel_next_pos;
  logic sel_next_raw;
  logic s2_next_valid;
  logic [HALF_W-1:0] s2_next_half;
  logic s3_next_valid;
  logic [HALF_W-1:0] s3_next_half;
  logic [LANES-1:0][SELECT_COPIES-1:0][3:0] lane_selects;
  plane_t s1_plane;
  logic [HISTORY-1:0] s2_forward;
  logic [15:0] s3_coverage;
  logic [7:0] s3_stencil_ref;
  logic base_load;
  logic [LINE_W-1:0] newest_line;
  plane_t newest_plane;
  logic [1:0] newest_pos;
  logic mg1_valid;
  logic mg2_valid;
  logic mg2_raw;
  logic [LINE_W-1:0] merged_line;
  logic merged_changed;
  logic merged_expand;
  logic [15:0] merged_mask;
  logic mask_push;

  zrop_tile_cache #(
    .LANES (LANES)
  ) u_tile_cache (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .issue_valid            (issue_valid),
    .issue_ptr              (issue_ptr),
    .issue_quad             (issue_quad),
    .entries                (entries),
    .admitted_empty         (admitted_empty),
    .buffer_empty           (buffer_empty),
    .issue_block            (issue_block),
    .discard                (discard),
    .discard_ptr            (discard_ptr),
    .retire                 (retire),
    .lookup_set             (lookup_set),
    .lookup_raw             (lookup_raw),
    .lookup_slot            (lookup_slot),
    .raw_read               (raw_read),
    .raw_read_address       (raw_read_address),
    .raw_write              (raw_write),
    .raw_write_address      (raw_write_address),
    .raw_write_data         (raw_write_data),
    .raw_read_data          (raw_read_data),
    .free_slot              (free_slot),
    .slot_available         (slot_available),
    .oldest_slot            (oldest_slot),
    .oldest_owner           (oldest_owner),
    .slot_take              (slot_take),
    .take_slot              (take_slot),
    .take_owner             (take_owner),
    .slot_release           (slot_release),
    .release_slot           (release_slot),
    .release_all            (release_all),
    .writeback_start        (writeback_start),
    .writeback_window       (writeback_window),
    .writeback_tile         (writeback_tile),
    .writeback_raw          (writeback_raw),
    .writeback_line         (writeback_line),
    .writeback_slot         (writeback_slot),
    .writeback_done         (writeback_done),
    .fill_start             (fill_start),
    .fill_tile              (fill_tile),
    .fill_line              (fill_line),
    .fill_done              (fill_done),
    .fill_raw               (fill_raw),
    .writes_idle            (writes_idle),
    .beat_stripe_enable     (beat_stripe_enable),
    .beat_stripe_write      (beat_stripe_write),
    .beat_stripe_address    (beat_stripe_address),
    .beat_stripe_write_data (beat_stripe_write_data),
    .stripe_read_data       (stripe_read_data),
    .line                   (line),
    .lanes_active           (lanes_active),
    .sel_next_valid         (sel_next_valid),
    .sel_next_half          (sel_next_half),
    .sel_next_pos           (sel_next_pos),
    .sel_next_raw           (sel_next_raw),
    .s2_next_valid          (s2_next_valid),
    .s2_next_half           (s2_next_half),
    .s3_next_valid          (s3_next_valid),
    .s3_next_half           (s3_next_half),
    .lane_selects           (lane_selects),
    .s1_plane               (s1_plane),
    .s2_forward             (s2_forward),
    .s3_coverage            (s3_coverage),
    .s3_stencil_ref         (s3_stencil_ref),
    .base_load              (base_load),
    .newest_line            (newest_line),
    .newest_plane           (newest_plane),
    .newest_pos             (newest_pos),
    .mg1_valid              (mg1_valid),
    .mg2_valid              (mg2_valid),
    .mg2_raw                (mg2_raw),
    .merged_line            (merged_line),
    .merged_changed         (merged_changed),
    .merged_expand          (merged_expand),
    .mask_push              (mask_push),
    .mask_empty             (mask_empty),
    .flush_start            (flush_start),
    .flush_done             (flush_done),
    .pipeline_empty         (pipeline_empty),
    .block_idle             (block_idle),
    .event_expand           (event_expand)
  );

  // Raw store
  zrop_raw_store u_raw_store (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .lookup_set         (lookup_set),
    .lookup_raw         (lookup_raw),
    .lookup_slot        (lookup_slot),
    .pipe_read          (raw_read),
    .pipe_read_address  (raw_read_address),
    .pipe_write         (raw_write),
    .pipe_write_address (raw_write_address),
    .pipe_write_data    (raw_write_data),
    .beat_enable        (beat_raw_enable),
    .beat_write         (beat_raw_write),
    .beat_buffer        (beat_raw_buffer),
    .beat_address       (beat_raw_address),
    .beat_write_data    (beat_raw_write_data),
    .read_data          (raw_read_data),
    .slot_take          (slot_take),
    .take_slot          (take_slot),
    .take_owner         (take_owner),
    .slot_release       (slot_release),
    .release_slot       (release_slot),
    .release_all        (release_all),
    .free_slot          (free_slot),
    .slot_available     (slot_available),
    .oldest_slot        (oldest_slot),
    .oldest_owner       (oldest_owner)
  );

  // Fill and evict
  zrop_fill_evict u_fill_evict (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .port_rst_n        (core_port_rst_n),
    .scan_en           (scan_en),
    .l2_rd_req_valid   (l2_rd_req_valid),
    .l2_rd_req_tile    (l2_rd_req_tile),
    .l2_rd_req_credit  (l2_rd_req_credit),
    .l2_rd_valid       (l2_rd_valid),
    .l2_rd_raw         (l2_rd_raw),
    .l2_rd_last        (l2_rd_last),
    .l2_rd_data        (l2_rd_data),
    .l2_wr_valid       (l2_wr_valid),
    .l2_wr_tile        (l2_wr_tile),
    .l2_wr_raw         (l2_wr_raw),
    .l2_wr_last        (l2_wr_last),
    .l2_wr_data        (l2_wr_data),
    .l2_wr_credit      (l2_wr_credit),
    .l2_wr_ack         (l2_wr_ack),
    .writeback_start   (writeback_start),
    .writeback_window  (writeback_window),
    .writeback_tile    (writeback_tile),
    .writeback_raw     (writeback_raw),
    .writeback_line    (writeback_line),
    .writeback_slot    (writeback_slot),
    .writeback_done    (writeback_done),
    .fill_start        (fill_start),
    .fill_tile         (fill_tile),
    .fill_line         (fill_line),
    .fill_slot         (free_slot),
    .fill_done         (fill_done),
    .fill_raw          (fill_raw),
    .stripe_enable     (beat_stripe_enable),
    .stripe_write      (beat_stripe_write),
    .stripe_address    (beat_stripe_address),
    .stripe_write_data (beat_stripe_write_data),
    .stripe_read_data  (stripe_read_data),
    .raw_enable        (beat_raw_enable),
    .raw_write         (beat_raw_write),
    .raw_buffer        (beat_raw_buffer),
    .raw_address       (beat_raw_address),
    .raw_write_data    (beat_raw_write_data),
    .raw_read_data     (raw_read_data),
    .writes_idle       (writes_idle),
    .event_miss        (event_miss),
    .event_writeback   (event_writeback)
  );

  // Sample lanes: lane i takes quad sample h * LANES + i in half h
  logic [LANES-1:0][HALVES-1:0][DEPTH_W-1:0] lane_depth;
  logic [LANES-1:0][HALVES-1:0][7:0] lane_stencil;
  logic [LANES-1:0][HALVES-1:0] lane_pass;
  logic [LANES-1:0][HALVES-1:0] lane_written;
  logic [LANES-1:0][HALVES-1:0] lane_changed;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    zrop_lane #(
      .LANES (LANES),
      .LANE  (i)
    ) u_lane (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .unit_enable    (lanes_active),
      .render_state   (render_state),
      .sel_next_valid (sel_next_valid),
      .sel_next_half  (sel_next_half),
      .sel_next_pos   (sel_next_pos),
      .sel_next_raw   (sel_next_raw),
      .s2_next_valid  (s2_next_valid),
      .s2_next_half   (s2_next_half),
      .s3_next_valid  (s3_next_valid),
      .s3_next_half   (s3_next_half),
      .sel_select     (lane_selects[i]),
      .line           (line),
      .s1_plane       (s1_plane),
      .s2_forward     (s2_forward),
      .s3_coverage    (s3_coverage),
      .s3_stencil_ref (s3_stencil_ref),
      .result_depth   (lane_depth[i]),
      .result_stencil (lane_stencil[i]),
      .result_pass    (lane_pass[i]),
      .result_written (lane_written[i]),
      .result_changed (lane_changed[i])
    );
  end

  logic [15:0][DEPTH_W-1:0] sample_depth;
  logic [15:0][7:0] sample_stencil;
  logic [15:0] sample_pass;
  logic [15:0] sample_written;
  logic [15:0] sample_changed;

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      sample_depth[m] = lane_depth[m % LANES][m / LANES];
      sample_stencil[m] = lane_stencil[m % LANES][m / LANES];
      sample_pass[m] = lane_pass[m % LANES][m / LANES];
      sample_written[m] = lane_written[m % LANES][m / LANES];
      sample_changed[m] = lane_changed[m % LANES][m / LANES];
    end
  end

  // Merge
  zrop_merge u_merge (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .base_load      (base_load),
    .newest_line    (newest_line),
    .newest_plane   (newest_plane),
    .newest_pos     (newest_pos),
    .mg1_valid      (mg1_valid),
    .sample_depth   (sample_depth),
    .sample_stencil (sample_stencil),
    .sample_pass    (sample_pass),
    .sample_written (sample_written),
    .sample_changed (sample_changed),
    .mg2_valid      (mg2_valid),
    .mg2_raw        (mg2_raw),
    .merged_line    (merged_line),
    .merged_changed (merged_changed),
    .merged_expand  (merged_expand),
    .merged_mask    (merged_mask)
  );

  // Pass masks
  zrop_mask_out u_mask_out (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .port_rst_n       (core_port_rst_n),
    .scan_en          (scan_en),
    .push             (mask_push),
    .push_bits        (merged_mask),
    .count            (mask_count),
    .empty            (mask_empty),
    .mask_valid       (mask_valid),
    .mask_ready       (mask_ready),
    .mask_bits        (mask_bits),
    .event_pass_count (event_pass_count)
  );

endmodule

// Fill and evict over the L2 channels

module zrop_fill_evict
  import zrop_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    port_rst_n,
  input  logic                    scan_en,

  // L2 read channel
  output logic                    l2_rd_req_valid,
  output logic [TILE_W-1:0]       l2_rd_req_tile,
  input  logic                    l2_rd_req_credit,
  input  logic                    l2_rd_valid,
  input  logic                    l2_rd_raw,
  input  logic                    l2_rd_last,
  input  logic [255:0]            l2_rd_data,

  // L2 write channel
  output logic                    l2_wr_valid,
  output logic [TILE_W-1:0]       l2_wr_tile,
  output logic                    l2_wr_raw,
  output logic                    l2_wr_last,
  output logic [255:0]            l2_wr_data,
  input  logic                    l2_wr_credit,
  input  logic                    l2_wr_ack,

  // Tile write job
  input  logic                    writeback_start,
  input  logic                    writeback_window,
  input  logic [TILE_W-1:0]       writeback_tile,
  input  logic                    writeback_raw,
  input  logic [SET_W:0]          writeback_line,
  input  logic [SLOT_W-1:0]       writeback_slot,
  output logic                    writeback_done,

  // Fill job, landing in a stripe line or a raw slot
  input  logic                    fill_start,
  input  logic [TILE_W-1:0]       fill_tile,
  input  logic [SET_W:0]          fill_line,
  input  logic [SLOT_W-1:0]       fill_slot,
  output logic                    fill_done,
  output logic                    fill_raw,

  // Stripe port, two stripes per beat
  output logic [3:0]              stripe_enable,
  output logic                    stripe_write,
  output logic [SET_W:0]          stripe_address,
  output logic [255:0]            stripe_write_data,
  input  logic [LINE_W-1:0]       stripe_read_data,

  // Raw buffer port, one buffer per beat
  output logic                    raw_enable,
  output logic                    raw_write,
  output logic                    raw_buffer,
  output logic [5:0]              raw_address,
  output logic [255:0]            raw_write_data,
  input  logic [LINE_W-1:0]       raw_read_data,

  output logic                    writes_idle,
  output logic                    event_miss,
  output logic                    event_writeback
);

  // Open every gate in reset. The enable takes a registered copy of the reset, to keep the reset tree
  // off the enable paths; a reset lasts at least 4 cycles, so the one-cycle lag is harmless.
  logic gates_open;

  always_ff @(posedge clk) begin
    gates_open <= ~rst_n;
  end

  // Channel inputs, captured by registers that are never gated
  logic read_credit_in;
  logic write_credit_in;
  logic ack_in;
  logic beat_valid;
  logic beat_raw;
  logic beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_credit_in <= 1'b0;
      write_credit_in <= 1'b0;
      ack_in <= 1'b0;
      beat_valid <= 1'b0;
      beat_raw <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      read_credit_in <= l2_rd_req_credit;
      write_credit_in <= l2_wr_credit;
      ack_in <= l2_wr_ack;
      beat_valid <= l2_rd_valid;
      beat_raw <= l2_rd_raw;
      beat_last <= l2_rd_last;
    end
  end

  // Read data gated straight from the port valid
  logic beat_clk;
  logic [255:0] beat_data;

  zrop_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (l2_rd_valid | gates_open),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= l2_rd_data;
  end

  // Credit counts
  logic [2:0] read_credits;
  logic [4:0] write_credits;
  logic request_now;
  logic beat_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_credits <= 3'(READ_CREDITS);
      write_credits <= 5'(WRITE_CREDITS);
    end else begin
      read_credits <= read_credits + 3'(read_credit_in) - 3'(request_now);
      write_credits <= write_credits + 5'(write_credit_in) - 5'(beat_read);
    end
  end

  // Job registers
  logic unit_clk;
  logic active;
  logic writeback_active;
  logic writeback_started;
  logic [TILE_W-1:0] writeback_tile_q;
  logic writeback_raw_q;
  logic [SET_W:0] writeback_line_q;
  logic [SLOT_W-1:0] writeback_slot_q;
  logic [2:0] read_beat;
  logic [2:0] last_beat;
  logic capture;
  logic capture_last;
  logic capture_odd;
  logic fill_requesting;
  logic fill_waiting;
  logic [TILE_W-1:0] fill_tile_q;
  logic [SET_W:0] fill_line_q;
  logic [SLOT_W-1:0] fill_slot_q;
  logic [2:0] fill_beat;

  // Unacknowledged tile writes, oldest first
  logic [TILE_W-1:0] pending_tile [PENDING_WRITES];
  logic [2:0] pending_head;
  logic [3:0] pending_count;
  logic pending_push;
  logic [2:0] pending_tail;
  logic fill_blocked;

  assign pending_tail = pending_head + pending_count[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_head <= '0;
      pending_count <= '0;
    end else begin
      pending_head <= pending_head + 3'(ack_in);
      pending_count <= pending_count + 4'(pending_push) - 4'(ack_in);
    end
  end

  logic pending_clk;

  zrop_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_push | gates_open),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (pending_push) begin
      pending_tile[pending_tail] <= writeback_tile_q;
    end
  end

  always_comb begin
    fill_blocked = 1'b0;
    for (int e = 0; e < PENDING_WRITES; e++) begin
      if ((3'(e) - pending_head) < pending_count[2:0] || pending_count[3]) begin
        if (pending_tile[e] == fill_tile_q) begin
          fill_blocked = 1'b1;
        end
      end
    end
  end

  // Unit gate
  assign active = writeback_window | fill_start | writeback_active | capture | fill_requesting | fill_waiting
                | beat_valid | write_valid_q;

  zrop_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (active | gates_open),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Tile write: reserve a pending entry, then one SRAM read per credited beat
  assign last_beat = writeback_raw_q ? 3'd7 : 3'd1;
  assign pending_push = writeback_active & ~writeback_started & (pending_count < 4'(PENDING_WRITES));
  assign beat_read = writeback_active & writeback_started & (write_credits != 0);

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      writeback_active <= 1'b0;
      writeback_started <= 1'b0;
      read_beat <= '0;
      capture <= 1'b0;
    end else begin
      capture <= beat_read;
      if (writeback_start) begin
        writeback_active <= 1'b1;
        writeback_started <= 1'b0;
        read_beat <= '0;
      end else if (pending_push) begin
        writeback_started <= 1'b1;
      end else if (beat_read) begin
        read_beat <= read_beat + 3'd1;
        if (read_beat == last_beat) begin
          writeback_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (writeback_start) begin
      writeback_tile_q <= writeback_tile;
      writeback_raw_q <= writeback_raw;
      writeback_line_q <= writeback_line;
      writeback_slot_q <= writeback_slot;
    end
    if (beat_read) begin
      capture_last <= (read_beat == last_beat);
      capture_odd <= read_beat[0];
    end
  end

  // Beat output registers
  logic data_clk;

  zrop_clock_gate u_data_gate (
    .clk         (unit_clk),
    .enable      (capture | gates_open),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (writeback_raw_q) begin
      l2_wr_data <= raw_read_data[256 * capture_odd +: 256];
    end else begin
      l2_wr_data <= stripe_read_data[256 * capture_odd +: 256];
    end
    l2_wr_tile <= writeback_tile_q;
  end

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      l2_wr_raw <= 1'b0;
      l2_wr_last <= 1'b0;
    end else begin
      l2_wr_raw <= writeback_raw_q;
      l2_wr_last <= capture_last;
    end
  end

  logic write_valid_q;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
      writeback_done <= 1'b0;
      event_writeback <= 1'b0;
    end else begin
      write_valid_q <= capture;
      writeback_done <= capture & capture_last;
      event_writeback <= capture & capture_last;
    end
  end

  assign l2_wr_valid = write_valid_q & port_rst_n;

  // Fill: request once the tile has no write outstanding, then take every beat
  assign request_now = fill_requesting & ~fill_blocked & (read_credits != 0);

  logic request_q;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      fill_requesting <= 1'b0;
      fill_waiting <= 1'b0;
      fill_beat <= '0;
      fill_done <= 1'b0;
      request_q <= 1'b0;
      event_miss <= 1'b0;
    end else begin
      request_q <= request_now;
      event_miss <= request_now;
      fill_done <= 1'b0;
      if (fill_start) begin
        fill_requesting <= 1'b1;
      end else if (request_now) begin
        fill_requesting <= 1'b0;
        fill_waiting <= 1'b1;
        fill_beat <= '0;
      end else if (fill_waiting & beat_valid) begin
        fill_beat <= fill_beat + 3'd1;
        if (beat_last) begin
          fill_waiting <= 1'b0;
          fill_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (fill_start) begin
      fill_tile_q <= fill_tile;
      fill_line_q <= fill_line;
      fill_slot_q <= fill_slot;
    end
    if (request_now) begin
      l2_rd_req_tile <= fill_tile_q;
    end
    if (fill_waiting & beat_valid) begin
      fill_raw <= beat_raw;
    end
  end

  assign l2_rd_req_valid = request_q & port_rst_n;

  // SRAM ports: a fill beat is written, else a write-back beat is read
  logic fill_write;

  assign fill_write = fill_waiting & beat_valid;

  always_comb begin
    stripe_enable = '0;
    stripe_write = 1'b0;
    stripe_address = fill_write ? fill_line_q : writeback_line_q;
    stripe_write_data = beat_data;
    raw_enable = 1'b0;
    raw_write = 1'b0;
    raw_buffer = fill_write ? fill_beat[0] : read_beat[0];
    raw_address = fill_write ? {fill_slot_q, fill_beat[2:1]} : {writeback_slot_q, read_beat[2:1]};
    raw_write_data = beat_data;
    if (fill_write) begin
      if (beat_raw) begin
        raw_enable = 1'b1;
        raw_write = 1'b1;
      end else begin
        stripe_enable = fill_beat[0] ? 4'b1100 : 4'b0011;
        stripe_write = 1'b1;
      end
    end else if (beat_read) begin
      if (writeback_raw_q) begin
        raw_enable = 1'b1;
      end else begin
        stripe_enable = read_beat[0] ? 4'b1100 : 4'b0011;
      end
    end
  end

  assign writes_idle = (pending_count == 0) & ~writeback_active & ~capture & ~write_valid_q;

endmodule

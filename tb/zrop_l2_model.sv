// Columba-ZROP L2 slice model

`timescale 1ns / 1ps

module zrop_l2_model #(
  parameter longint unsigned SEED = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         checks_on,

  input  logic         l2_rd_req_valid,
  input  logic [19:0]  l2_rd_req_tile,
  output logic         l2_rd_req_credit,
  output logic         l2_rd_valid,
  output logic         l2_rd_raw,
  output logic         l2_rd_last,
  output logic [255:0] l2_rd_data,

  input  logic         l2_wr_valid,
  input  logic [19:0]  l2_wr_tile,
  input  logic         l2_wr_raw,
  input  logic         l2_wr_last,
  input  logic [255:0] l2_wr_data,
  output logic         l2_wr_credit,
  output logic         l2_wr_ack
);

  import zrop_ref_pkg::*;
  import zrop_tb_pkg::*;

  // Inputs change just after the clock edge, because gated clocks inside the design see their edge a delta later
  localparam realtime DRIVE_DELAY = 0.05;

  localparam int READ_CREDITS = 4;
  localparam int WRITE_CREDITS = 16;
  localparam int MAX_UNACKED = 8;

  typedef struct {
    bit [19:0]   tile;
    int unsigned due;
  } read_request_t;

  typedef struct {
    bit [19:0]   tile;
    tile_t       data;
    int unsigned due;
  } tile_write_t;

  zrop_rng rng;
  int unsigned cycle;
  bit trace;

  int read_credits;
  int write_credits;
  int unsigned read_credit_due[$];
  int unsigned write_credit_due[$];
  read_request_t requests[$];
  tile_write_t unacked[$];

  bit          answering;
  tile_t       answer;
  int          answer_beat;
  int          answer_beats;

  bit          writing;
  bit [19:0]   write_tile;
  bit          write_raw;
  int          write_beat;
  tile_t       write_data;

  initial begin
    rng = new(SEED ^ 64'h4C32);
    cycle = 0;
    trace = $test$plusargs("trace_l2");
    drop_all();
    l2_rd_req_credit = 1'b0;
    l2_rd_valid = 1'b0;
    l2_rd_raw = 1'b0;
    l2_rd_last = 1'b0;
    l2_rd_data = '0;
    l2_wr_credit = 1'b0;
    l2_wr_ack = 1'b0;
  end

  // Endpoint reset: writes whose last beat was sent complete without an acknowledgement
  function automatic void drop_all();
    foreach (unacked[w]) begin
      if (l2_store != null) begin
        l2_store.put(unacked[w].tile, unacked[w].data);
      end
    end
    unacked.delete();
    requests.delete();
    read_credit_due.delete();
    write_credit_due.delete();
    read_credits = READ_CREDITS;
    write_credits = WRITE_CREDITS;
    answering = 1'b0;
    writing = 1'b0;
  endfunction

  function automatic bit tile_unacknowledged(bit [19:0] tile);
    foreach (unacked[w]) begin
      if (unacked[w].tile == tile) begin
        return 1'b1;
      end
    end
    return writing && write_tile == tile;
  endfunction

  always @(negedge rst_n) begin
    drop_all();
    l2_rd_req_credit <= 1'b0;
    l2_rd_valid <= 1'b0;
    l2_rd_last <= 1'b0;
    l2_wr_credit <= 1'b0;
    l2_wr_ack <= 1'b0;
  end

  always @(posedge clk) begin
    cycle++;
    l2_rd_req_credit <= #(DRIVE_DELAY) 1'b0;
    l2_rd_valid <= #(DRIVE_DELAY) 1'b0;
    l2_rd_last <= #(DRIVE_DELAY) 1'b0;
    l2_wr_credit <= #(DRIVE_DELAY) 1'b0;
    l2_wr_ack <= #(DRIVE_DELAY) 1'b0;
    if (knobs != null && knobs.junk_data) begin
      l2_rd_data <= #(DRIVE_DELAY) {8{rng.next()}};
      l2_rd_raw <= #(DRIVE_DELAY) rng.next() % 2 == 1;
    end

    if (!rst_n) begin
      if (checks_on && (l2_rd_req_valid || l2_wr_valid)) begin
        fail($sformatf("cycle %0d: L2 request or write beat while rst_n is low", cycle));
      end
      drop_all();
    end else if (l2_store != null) begin

      // Read requests
      if (checks_on && $isunknown(l2_rd_req_valid)) begin
        fail($sformatf("cycle %0d: l2_rd_req_valid unknown", cycle));
      end
      if (l2_rd_req_valid) begin
        if (read_credits == 0) begin
          fail($sformatf("cycle %0d: read request for tile %05h without a credit", cycle, l2_rd_req_tile));
        end else begin
          read_credits--;
        end
        if (answering || requests.size() > 0) begin
          fail($sformatf("cycle %0d: read request for tile %05h with a read outstanding", cycle, l2_rd_req_tile));
        end
        if (tile_unacknowledged(l2_rd_req_tile)) begin
          fail($sformatf("cycle %0d: read request for tile %05h while its write is unacknowledged", cycle, l2_rd_req_tile));
        end
        if (trace) begin
          $display("cycle %0d L2 request tile %05h, %0d write credits", cycle, l2_rd_req_tile, write_credits);
        end
        requests.push_back('{tile: l2_rd_req_tile, due: cycle + rng.range(knobs.rd_latency_min, knobs.rd_latency_max)});
        read_credit_due.push_back(cycle + rng.range(1, knobs.rd_credit_delay_max));
        l2_store.read_requests++;
        l2_store.total_read_requests++;
        l2_store.last_request_cycle = cycle;
        scoreboard.fill_requested(l2_rd_req_tile);
      end

      // Write beats
      if (checks_on && $isunknown(l2_wr_valid)) begin
        fail($sformatf("cycle %0d: l2_wr_valid unknown", cycle));
      end
      if (l2_wr_valid) begin
        if (write_credits == 0) begin
          fail($sformatf("cycle %0d: write beat for tile %05h without a credit", cycle, l2_wr_tile));
        end else begin
          write_credits--;
        end
        write_credit_due.push_back(cycle + rng.range(1, knobs.wr_credit_delay_max));
        if (!writing) begin
          if (unacked.size() >= MAX_UNACKED) begin
            fail($sformatf("cycle %0d: tile write %0d started with %0d writes unacknowledged", cycle, unacked.size() + 1, unacked.size()));
          end
          writing = 1'b1;
          write_tile = l2_wr_tile;
          write_raw = l2_wr_raw;
          write_beat = 0;
          write_data.raw = l2_wr_raw;
          for (int w = 0; w < tile_samples; w++) begin
            write_data.word[w] = '0;
          end
        end else if (l2_wr_tile != write_tile || l2_wr_raw != write_raw) begin
          fail($sformatf("cycle %0d: beat %0d of tile %05h raw %0d changed to tile %05h raw %0d", cycle, write_beat,
                         write_tile, write_raw, l2_wr_tile, l2_wr_raw));
        end
        for (int w = 0; w < 8; w++) begin
          write_data.word[(8*write_beat + w) % 64] = l2_wr_data[32*w +: 32];
        end
        if (l2_wr_last != (write_beat == (write_raw ? 7 : 1))) begin
          fail($sformatf("cycle %0d: tile %05h raw %0d has l2_wr_last %0d on beat %0d", cycle, write_tile, write_raw,
                         l2_wr_last, write_beat));
        end
        write_beat++;
        if (l2_wr_last || write_beat == (write_raw ? 8 : 2)) begin
          if (trace) begin
            $display("cycle %0d L2 write of tile %05h raw %0d complete, %0d write credits", cycle, write_tile, write_raw, write_credits);
          end
          unacked.push_back('{tile: write_tile, data: write_data, due: cycle + rng.range(knobs.ack_delay_min, knobs.ack_delay_max)});
          writing = 1'b0;
          if (unacked.size() > l2_store.max_unacked) begin
            l2_store.max_unacked = unacked.size();
          end
          l2_store.tile_writes++;
          l2_store.total_tile_writes++;
          l2_store.last_write_cycle = cycle;
          if (write_raw) begin
            l2_store.total_raw_writes++;
          end
          scoreboard.tile_written(write_tile, write_raw);
        end
      end

      // Credits, one pulse a cycle each
      if (read_credit_due.size() > 0 && read_credit_due[0] <= cycle && !knobs.rd_starve) begin
        void'(read_credit_due.pop_front());
        read_credits++;
        l2_rd_req_credit <= #(DRIVE_DELAY) 1'b1;
      end
      if (write_credit_due.size() > 0 && write_credit_due[0] <= cycle && (!knobs.wr_starve || knobs.wr_starve_allow > 0)) begin
        void'(write_credit_due.pop_front());
        write_credits++;
        l2_wr_credit <= #(DRIVE_DELAY) 1'b1;
        if (knobs.wr_starve) begin
          knobs.wr_starve_allow--;
        end
      end

      // Make the oldest write visible and acknowledge it
      if (unacked.size() > 0 && unacked[0].due <= cycle) begin
        l2_store.put(unacked[0].tile, unacked[0].data);
        void'(unacked.pop_front());
        l2_wr_ack <= #(DRIVE_DELAY) 1'b1;
      end

      // Answer requests in order, with random gaps
      if (!answering && requests.size() > 0 && requests[0].due <= cycle) begin
        answer = l2_store.get(requests[0].tile);
        answer_beat = 0;
        answer_beats = answer.raw ? 8 : 2;
        answering = 1'b1;
        void'(requests.pop_front());
      end
      if (answering && !rng.chance(knobs.rd_gap_percent)) begin
        l2_rd_valid <= #(DRIVE_DELAY) 1'b1;
        l2_rd_raw <= #(DRIVE_DELAY) answer.raw;
        l2_rd_last <= #(DRIVE_DELAY) answer_beat == answer_beats - 1;
        l2_rd_data <= #(DRIVE_DELAY) tile_beat(answer, answer_beat);
        answer_beat++;
        if (answer_beat == answer_beats) begin
          answering = 1'b0;
        end
      end
    end
  end

endmodule

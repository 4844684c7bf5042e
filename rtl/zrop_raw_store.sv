// Raw-tile buffers and slot map

module zrop_raw_store
  import zrop_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Slots of both ways of one set
  input  logic [SET_W-1:0]        lookup_set,
  output logic [1:0]              lookup_raw,
  output logic [1:0][SLOT_W-1:0]  lookup_slot,

  // Pipeline: a quad row, both buffers at once
  input  logic                    pipe_read,
  input  logic [5:0]              pipe_read_address,
  input  logic                    pipe_write,
  input  logic [5:0]              pipe_write_address,
  input  logic [LINE_W-1:0]       pipe_write_data,

  // Fill and write-back: one buffer per beat
  input  logic                    beat_enable,
  input  logic                    beat_write,
  input  logic                    beat_buffer,
  input  logic [5:0]              beat_address,
  input  logic [255:0]            beat_write_data,

  output logic [LINE_W-1:0]       read_data,

  // Slot allocation
  input  logic                    slot_take,
  input  logic [SLOT_W-1:0]       take_slot,
  input  logic [SET_W:0]          take_owner,
  input  logic                    slot_release,
  input  logic [SLOT_W-1:0]       release_slot,
  input  logic                    release_all,
  output logic [SLOT_W-1:0]       free_slot,
  output logic                    slot_available,
  output logic [SLOT_W-1:0]       oldest_slot,
  output logic [SET_W:0]          oldest_owner
);

  // Open every gate in reset. The enable takes a registered copy of the reset, to keep the reset tree
  // off the enable paths; a reset lasts at least 4 cycles, so the one-cycle lag is harmless.
  logic gates_open;

  always_ff @(posedge clk) begin
    gates_open <= ~rst_n;
  end

  // Buffers
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic enable;
    logic write;
    logic [5:0] address;
    logic [255:0] write_data;
    logic beat_here;

    assign beat_here = beat_enable & (beat_buffer == 1'(b));
    assign enable = pipe_read | pipe_write | beat_here;
    assign write = pipe_write | (beat_here & beat_write);
    assign address = pipe_write ? pipe_write_address : pipe_read ? pipe_read_address : beat_address;
    assign write_data = pipe_write ? pipe_write_data[256 * b +: 256] : beat_write_data;

    zrop_sram_raw u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data[256 * b +: 256])
    );
  end

  // Slot map, written only on allocation
  logic map_clk;
  logic [SLOTS-1:0] slot_valid;
  logic [SET_W:0] slot_owner [SLOTS];
  logic [SLOTS-1:0][SLOTS-1:0] filled_before;

  // Only pairs i < j are stored
  function automatic logic older(input logic [SLOTS-1:0][SLOTS-1:0] order, input int i, input int j);
    return (i < j) ? order[i][j] : ~order[j][i];
  endfunction

  zrop_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (slot_take | slot_release | release_all | gates_open),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk) begin
    if (!rst_n || release_all) begin
      slot_valid <= '0;
    end else begin
      if (slot_release) begin
        slot_valid[release_slot] <= 1'b0;
      end
      if (slot_take) begin
        slot_valid[take_slot] <= 1'b1;
      end
    end
  end

  // A taken slot becomes the most recently filled
  always_ff @(posedge map_clk) begin
    if (slot_take) begin
      slot_owner[take_slot] <= take_owner;
      for (int i = 0; i < SLOTS; i++) begin
        for (int j = i + 1; j < SLOTS; j++) begin
          if (32'(take_slot) == i) begin
            filled_before[i][j] <= 1'b0;
          end
          if (32'(take_slot) == j) begin
            filled_before[i][j] <= 1'b1;
          end
        end
      end
    end
  end

  // Lookup of both ways
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      lookup_raw[w] = 1'b0;
      lookup_slot[w] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_valid[s] & (slot_owner[s] == {lookup_set, 1'(w)})) begin
          lookup_raw[w] = 1'b1;
          lookup_slot[w] = lookup_slot[w] | SLOT_W'(s);
        end
      end
    end
  end

  // Lowest free slot and least recently filled slot
  always_comb begin
    free_slot = '0;
    slot_available = 1'b0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!slot_valid[s]) begin
        free_slot = SLOT_W'(s);
        slot_available = 1'b1;
      end
    end
    oldest_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      logic oldest;
      oldest = slot_valid[s];
      for (int j = 0; j < SLOTS; j++) begin
        if ((j != s) && slot_valid[j] && !older(filled_before, s, j)) begin
          oldest = 1'b0;
        end
      end
      if (oldest) begin
        oldest_slot = SLOT_W'(s);
      end
    end
    oldest_owner = slot_owner[oldest_slot];
  end

endmodule

// Pass-mask queue

module zrop_mask_out
  import zrop_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [15:0] push_bits,
  output logic [3:0]  count,
  output logic        empty,

  output logic        mask_valid,
  input  logic        mask_ready,
  output logic [15:0] mask_bits,
  output logic [4:0]  event_pass_count
);

  // Open every gate in reset. The enable takes a registered copy of the reset, to keep the reset tree
  // off the enable paths; a reset lasts at least 4 cycles, so the one-cycle lag is harmless.
  logic gates_open;

  always_ff @(posedge clk) begin
    gates_open <= ~rst_n;
  end

  // The output register is the queue head; the array holds the rest
  logic [15:0] body [MASK_DEPTH];
  logic [2:0] read_ptr;
  logic [2:0] write_ptr;
  logic [3:0] body_count;
  logic head_valid;
  logic pop;
  logic load_head;
  logic body_push;
  logic body_pop;

  // Prepare both outcomes of the port handshake, so that mask_ready only picks one
  logic head_next_if_pop;
  logic head_next_if_kept;
  logic [3:0] count_if_pop;
  logic [3:0] count_if_kept;

  assign pop = head_valid & mask_ready;
  assign load_head = ~head_valid | pop;
  assign body_pop = load_head & (body_count != 0);
  assign body_push = push & ~(load_head & (body_count == 0));
  assign head_next_if_pop = push | (body_count != 0);
  assign head_next_if_kept = head_valid | push | (body_count != 0);
  assign count_if_pop = (body_count == 0) ? body_count
                      : body_count + 4'(push & head_valid) - 4'd1;
  assign count_if_kept = head_valid ? body_count + 4'(push) : (body_count == 0) ? body_count
                       : body_count + 4'(push) - 4'd1;

  // Passed samples of the transferred mask
  logic [4:0] ones;

  always_comb begin
    ones = '0;
    for (int m = 0; m < 16; m++) begin
      ones = ones + 5'(mask_bits[m]);
    end
  end

  logic body_clk;
  logic head_clk;

  zrop_clock_gate u_body_gate (
    .clk         (clk),
    .enable      (body_push | gates_open),
    .test_enable (scan_en),
    .gated_clk   (body_clk)
  );

  zrop_clock_gate u_head_gate (
    .clk         (clk),
    .enable      ((load_head & (push | (body_count != 0))) | gates_open),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge body_clk) begin
    if (body_push) begin
      body[write_ptr] <= push_bits;
    end
  end

  always_ff @(posedge head_clk) begin
    mask_bits <= (body_count != 0) ? body[read_ptr] : push_bits;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      write_ptr <= '0;
      body_count <= '0;
      head_valid <= 1'b0;
      event_pass_count <= '0;
    end else begin
      read_ptr <= read_ptr + 3'(body_pop);
      write_ptr <= write_ptr + 3'(body_push);
      body_count <= pop ? count_if_pop : count_if_kept;
      head_valid <= pop ? head_next_if_pop : head_next_if_kept;
      event_pass_count <= pop ? ones : '0;
    end
  end

  assign mask_valid = head_valid & port_rst_n;
  assign count = body_count + 4'(head_valid);
  assign empty = ~head_valid;

endmodule

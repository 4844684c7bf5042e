// Configuration and counter registers

module zrop_csr (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_ready_rst_n,
  output logic        core_ready_open,
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        axi_port_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic [2:0]  depth_func,
  output logic        depth_write,
  output logic [2:0]  stencil_func,
  output logic [2:0]  stencil_sfail,
  output logic [2:0]  stencil_zfail,
  output logic [2:0]  stencil_zpass,
  output logic [7:0]  stencil_read_mask,
  output logic [7:0]  stencil_write_mask,

  output logic        hold_admission,
  input  logic        pipeline_empty,
  output logic        flush_start,
  input  logic        flush_done,
  input  logic        block_idle,

  input  logic        event_quad,
  input  logic        event_miss,
  input  logic        event_expand,
  input  logic        event_writeback,
  input  logic [4:0]  event_pass_count
);

  // Register map, in 32-bit words
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_COMMAND = 10'h002;
  localparam logic [9:0] WORD_DEPTH_CTRL = 10'h004;
  localparam logic [9:0] WORD_STENCIL_CTRL = 10'h005;
  localparam logic [9:0] WORD_STENCIL_MASK = 10'h006;
  localparam logic [9:0] WORD_QUAD_COUNT = 10'h008;
  localparam logic [9:0] WORD_MISS_COUNT = 10'h009;
  localparam logic [9:0] WORD_EXPAND_COUNT = 10'h00A;
  localparam logic [9:0] WORD_WRITEBACK_COUNT = 10'h00B;
  localparam logic [9:0] WORD_PASS_COUNT = 10'h00C;

  localparam logic [31:0] BLOCK_ID = 32'h5A52_4F50;

  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_DRAIN,
    WRITE_FLUSH,
    WRITE_DONE
  } write_state_t;

  logic        write_request;
  logic [9:0]  write_address;
  logic [15:0] write_data;
  logic [1:0]  write_strobe;
  logic        write_ack_q;
  logic        write_error_q;
  logic        read_request;
  logic [9:0]  read_address;
  logic        read_ack_q;
  logic        read_error_q;
  logic [31:0] read_data_q;

  write_state_t write_state_q;
  logic [1:0]  drain_settled_q;
  logic        select_depth_q;
  logic        select_stencil_ctrl_q;
  logic        select_stencil_mask_q;
  logic        flush_requested_q;
  logic        clear_requested_q;
  logic        response_dropped_q;
  logic        write_writable;
  logic        apply;
  logic        clear_counters;

  logic [7:0]  stencil_ctrl_low_q;
  logic [3:0]  stencil_ctrl_high_q;
  logic        depth_clk;
  logic        stencil_ctrl_low_clk;
  logic        stencil_ctrl_high_clk;
  logic        read_mask_clk;
  logic        write_mask_clk;

  logic [31:0] quad_count_q;
  logic [31:0] miss_count_q;
  logic [31:0] expand_count_q;
  logic [31:0] writeback_count_q;
  logic [31:0] pass_count_q;
  logic        counter_enable;
  logic        counter_clk;

  logic        read_take;
  logic [31:0] read_value;
  logic        read_unmapped;
  logic        read_data_clk;

  // Protocol engine on axi_clk
  zrop_csr_axi u_axi (
    .axi_clk       (axi_clk),
    .axi_rst_n       (axi_rst_n),
    .axi_port_rst_n  (axi_port_rst_n),
    .core_rst_n      (core_rst_n),
    .core_ready_rst_n (core_ready_rst_n),
    .core_ready_open (core_ready_open),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .write_request (write_request),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_ack     (write_ack_q),
    .write_error   (write_error_q),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_ack      (read_ack_q),
    .read_error    (read_error_q),
    .read_data     (read_data_q)
  );

  // Decode the write
  assign write_writable = (write_address == WORD_COMMAND)
                        | (write_address == WORD_DEPTH_CTRL)
                        | (write_address == WORD_STENCIL_CTRL)
                        | (write_address == WORD_STENCIL_MASK);

  // Apply only after three cycles of held acceptance
  // quad_ready is a register, so a quad can still be accepted in the first cycle of the hold, and
  // pipeline_empty reaches that quad two cycles later.
  assign apply = (write_state_q == WRITE_DRAIN) & write_request & drain_settled_q[1] & pipeline_empty;

  assign clear_counters = clear_requested_q
                        & ((apply & ~flush_requested_q) | ((write_state_q == WRITE_FLUSH) & flush_done));

  // State write sequence
  // A write that the AXI reset withdraws is dropped while it waits for the drain. Once a flush
  // has started it runs to flush_done, and only its response is lost.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_state_q <= WRITE_IDLE;
      hold_admission <= 1'b0;
      drain_settled_q <= '0;
      select_depth_q <= 1'b0;
      select_stencil_ctrl_q <= 1'b0;
      select_stencil_mask_q <= 1'b0;
      flush_requested_q <= 1'b0;
      clear_requested_q <= 1'b0;
      response_dropped_q <= 1'b0;
      flush_start <= 1'b0;
      write_ack_q <= 1'b0;
      write_error_q <= 1'b0;
    end else begin
      flush_start <= 1'b0;

      case (write_state_q)
        WRITE_IDLE: begin
          if (write_request) begin
            if (write_writable) begin
              write_state_q <= WRITE_DRAIN;
              hold_admission <= 1'b1;
              drain_settled_q <= '0;
              select_depth_q <= write_address == WORD_DEPTH_CTRL;
              select_stencil_ctrl_q <= write_address == WORD_STENCIL_CTRL;
              select_stencil_mask_q <= write_address == WORD_STENCIL_MASK;
              flush_requested_q <= (write_address == WORD_COMMAND) & write_strobe[0] & write_data[0];
              clear_requested_q <= (write_address == WORD_COMMAND) & write_strobe[0] & write_data[1];
            end else begin
              write_state_q <= WRITE_DONE;
              write_ack_q <= 1'b1;
              write_error_q <= 1'b1;
            end
          end
        end

        WRITE_DRAIN: begin
          drain_settled_q <= {drain_settled_q[0], 1'b1};
          if (!write_request) begin
            write_state_q <= WRITE_IDLE;
            hold_admission <= 1'b0;
            flush_requested_q <= 1'b0;
            clear_requested_q <= 1'b0;
          end else if (apply && flush_requested_q) begin
            write_state_q <= WRITE_FLUSH;
            flush_start <= 1'b1;
          end else if (apply) begin
            write_state_q <= WRITE_DONE;
            hold_admission <= 1'b0;
            clear_requested_q <= 1'b0;
            write_ack_q <= 1'b1;
            write_error_q <= 1'b0;
          end
        end

        WRITE_FLUSH: begin
          if (!write_request) begin
            response_dropped_q <= 1'b1;
          end

          if (flush_done) begin
            hold_admission <= 1'b0;
            flush_requested_q <= 1'b0;
            clear_requested_q <= 1'b0;
            response_dropped_q <= 1'b0;
            if (response_dropped_q || !write_request) begin
              write_state_q <= WRITE_IDLE;
            end else begin
              write_state_q <= WRITE_DONE;
              write_ack_q <= 1'b1;
              write_error_q <= 1'b0;
            end
          end
        end

        WRITE_DONE: begin
          if (!write_request) begin
            write_state_q <= WRITE_IDLE;
            write_ack_q <= 1'b0;
          end
        end

        default: begin
          write_state_q <= WRITE_IDLE;
        end
      endcase
    end
  end

  // DEPTH_CTRL
  zrop_clock_gate u_depth_gate (
    .clk         (clk),
    .enable      ((apply & select_depth_q & write_strobe[0]) | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (depth_clk)
  );

  always_ff @(posedge depth_clk) begin
    if (!core_rst_n) begin
      depth_func <= 3'd1;
      depth_write <= 1'b1;
    end else begin
      depth_func <= write_data[2:0];
      depth_write <= write_data[3];
    end
  end

  // STENCIL_CTRL, one gate per byte lane
  zrop_clock_gate u_stencil_ctrl_low_gate (
    .clk         (clk),
    .enable      ((apply & select_stencil_ctrl_q & write_strobe[0]) | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (stencil_ctrl_low_clk)
  );

  always_ff @(posedge stencil_ctrl_low_clk) begin
    if (!core_rst_n) begin
      stencil_ctrl_low_q <= 8'h07;
    end else begin
      stencil_ctrl_low_q <= write_data[7:0];
    end
  end

  zrop_clock_gate u_stencil_ctrl_high_gate (
    .clk         (clk),
    .enable      ((apply & select_stencil_ctrl_q & write_strobe[1]) | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (stencil_ctrl_high_clk)
  );

  always_ff @(posedge stencil_ctrl_high_clk) begin
    if (!core_rst_n) begin
      stencil_ctrl_high_q <= 4'h0;
    end else begin
      stencil_ctrl_high_q <= write_data[11:8];
    end
  end

  assign stencil_func = stencil_ctrl_low_q[2:0];
  assign stencil_sfail = stencil_ctrl_low_q[5:3];
  assign stencil_zfail = {stencil_ctrl_high_q[0], stencil_ctrl_low_q[7:6]};
  assign stencil_zpass = stencil_ctrl_high_q[3:1];

  // STENCIL_MASK
  zrop_clock_gate u_read_mask_gate (
    .clk         (clk),
    .enable      ((apply & select_stencil_mask_q & write_strobe[0]) | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_mask_clk)
  );

  always_ff @(posedge read_mask_clk) begin
    if (!core_rst_n) begin
      stencil_read_mask <= 8'hFF;
    end else begin
      stencil_read_mask <= write_data[7:0];
    end
  end

  zrop_clock_gate u_write_mask_gate (
    .clk         (clk),
    .enable      ((apply & select_stencil_mask_q & write_strobe[1]) | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_mask_clk)
  );

  always_ff @(posedge write_mask_clk) begin
    if (!core_rst_n) begin
      stencil_write_mask <= 8'hFF;
    end else begin
      stencil_write_mask <= write_data[15:8];
    end
  end

  // Counters
  assign counter_enable = event_quad
                        | event_miss
                        | event_expand
                        | event_writeback
                        | (|event_pass_count)
                        | clear_requested_q
                        | ~core_rst_n;

  zrop_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (counter_enable),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!core_rst_n || clear_counters) begin
      quad_count_q <= '0;
      miss_count_q <= '0;
      expand_count_q <= '0;
      writeback_count_q <= '0;
      pass_count_q <= '0;
    end else begin
      quad_count_q <= quad_count_q + {31'd0, event_quad};
      miss_count_q <= miss_count_q + {31'd0, event_miss};
      expand_count_q <= expand_count_q + {31'd0, event_expand};
      writeback_count_q <= writeback_count_q + {31'd0, event_writeback};
      pass_count_q <= pass_count_q + {27'd0, event_pass_count};
    end
  end

  // Select the read value
  always_comb begin
    read_value = '0;
    read_unmapped = 1'b0;
    case (read_address)
      WORD_ID: read_value = BLOCK_ID;
      WORD_STATUS: read_value = {29'd0, block_idle, hold_admission, hold_admission & flush_requested_q};
      WORD_COMMAND: read_value = '0;
      WORD_DEPTH_CTRL: read_value = {28'd0, depth_write, depth_func};
      WORD_STENCIL_CTRL: read_value = {20'd0, stencil_ctrl_high_q, stencil_ctrl_low_q};
      WORD_STENCIL_MASK: read_value = {16'd0, stencil_write_mask, stencil_read_mask};
      WORD_QUAD_COUNT: read_value = quad_count_q;
      WORD_MISS_COUNT: read_value = miss_count_q;
      WORD_EXPAND_COUNT: read_value = expand_count_q;
      WORD_WRITEBACK_COUNT: read_value = writeback_count_q;
      WORD_PASS_COUNT: read_value = pass_count_q;
      default: read_unmapped = 1'b1;
    endcase
  end

  // Take a read in the first cycle of its request
  assign read_take = read_request & ~read_ack_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_ack_q <= 1'b0;
      read_error_q <= 1'b0;
    end else if (read_take) begin
      read_ack_q <= 1'b1;
      read_error_q <= read_unmapped;
    end else if (!read_request) begin
      read_ack_q <= 1'b0;
    end
  end

  zrop_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_take | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data_q <= read_value;
  end

endmodule

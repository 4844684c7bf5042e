// Scan shift through every chain

`timescale 1ns / 1ps

module zrop_scan_shift_tb;

  localparam realtime PERIOD = 10.0;
  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int REPORT_LIMIT = 10;

  logic         clk;
  logic         axi_clk;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // Flop outputs in chain order and chain lengths, from the generated probe module
  wire [MAX_LENGTH-1:0] flop_state [CHAINS];
  wire [31:0]           chain_length [CHAINS];

  zrop_scan_probes probes (
    .state  (flop_state),
    .length (chain_length)
  );

  int shifts;
  int loads;
  bit stream [CHAINS][];
  int out_errors [CHAINS];
  int load_errors [CHAINS];
  int out_checked [CHAINS];
  int reported;

  // Functional inputs stay at 0, resets stay released, shift is on
  zrop dut (
    .clk              (clk),
    .axi_clk          (axi_clk),
    .rst_n            (1'b1),
    .axi_rst_n        (1'b1),
    .quad_valid       (1'b0),
    .quad_ready       (),
    .quad_tile        (20'd0),
    .quad_pos         (2'd0),
    .quad_coverage    (16'd0),
    .quad_stencil_ref (8'd0),
    .quad_z0          (32'd0),
    .quad_dzdx        (28'd0),
    .quad_dzdy        (28'd0),
    .mask_valid       (),
    .mask_ready       (1'b0),
    .mask_bits        (),
    .l2_rd_req_valid  (),
    .l2_rd_req_tile   (),
    .l2_rd_req_credit (1'b0),
    .l2_rd_valid      (1'b0),
    .l2_rd_raw        (1'b0),
    .l2_rd_last       (1'b0),
    .l2_rd_data       (256'd0),
    .l2_wr_valid      (),
    .l2_wr_tile       (),
    .l2_wr_raw        (),
    .l2_wr_last       (),
    .l2_wr_data       (),
    .l2_wr_credit     (1'b0),
    .l2_wr_ack        (1'b0),
    .xbus_in_valid    (1'b0),
    .xbus_in_data     (128'd0),
    .xbus_out_valid   (),
    .xbus_out_data    (),
    .axi_awvalid      (1'b0),
    .axi_awready      (),
    .axi_awaddr       (12'd0),
    .axi_wvalid       (1'b0),
    .axi_wready       (),
    .axi_wdata        (32'd0),
    .axi_wstrb        (4'd0),
    .axi_bvalid       (),
    .axi_bready       (1'b0),
    .axi_bresp        (),
    .axi_arvalid      (1'b0),
    .axi_arready      (),
    .axi_araddr       (12'd0),
    .axi_rvalid       (),
    .axi_rready       (1'b0),
    .axi_rdata        (),
    .axi_rresp        (),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Both clocks at the shift period with aligned edges
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk = 1'b1;
      axi_clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      axi_clk = 1'b0;
    end
  end

  // Fixed pseudo-random bit of a chain position
  function automatic bit scramble(int chain, int position);
    bit [31:0] mix;
    mix = 32'(chain) * 32'h9E37_79B1 ^ 32'(position) * 32'h85EB_CA77;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B_3C6D;
    mix = mix ^ (mix >> 12);
    return mix[7];
  endfunction

  // Value that a load leaves in a flop: a random load, its complement, then one load for each
  // bit of the position, so every flop takes both values and any two positions differ in some load
  function automatic bit loaded_value(int chain, int position, int load);
    bit value;
    value = scramble(chain, position);
    if (load == 1) begin
      value = !value;
    end else if (load >= 2) begin
      value = value ^ position[load - 2];
    end
    return value;
  endfunction

  // Report a mismatch, up to a limit
  task automatic report(string message);
    reported++;
    if (reported <= REPORT_LIMIT) begin
      $display("scan_shift: %s", message);
    end
  endtask

  initial begin
    int edges;
    int length;
    int total_errors;
    bit expected;

    // Shift as many cycles as the longest chain for each load
    shifts = 0;
    #1;
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(chain_length[c]) || chain_length[c] == 0 || chain_length[c] > MAX_LENGTH) begin
        $error("scan_shift: chain %0d has no usable length", c);
        $finish;
      end
      shifts = chain_length[c] > shifts ? chain_length[c] : shifts;
    end
    loads = 2 + $clog2(shifts);
    $display("scan_shift: %0d loads of %0d shift cycles, and one more to unload", loads, shifts);

    // Each stage inverts, so flop k holds the bit entered k + 1 edges earlier, inverted k + 1 times
    for (int c = 0; c < CHAINS; c++) begin
      stream[c] = new[(loads + 1) * shifts];
      for (int l = 0; l <= loads; l++) begin
        for (int k = 0; k < shifts; k++) begin
          stream[c][(l + 1) * shifts - 1 - k] = (l < loads ? loaded_value(c, k, l) : scramble(c + CHAINS, k)) ^ k[0] ^ 1'b1;
        end
      end
      out_errors[c] = 0;
      load_errors[c] = 0;
      out_checked[c] = 0;
    end
    reported = 0;

    // Drive each bit half a period before its edge, and check scan_out half a period after it
    edges = 0;
    for (int e = 0; e < (loads + 1) * shifts; e++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        length = chain_length[c];
        if (edges >= length) begin
          expected = stream[c][edges - length] ^ length[0];
          out_checked[c]++;
          if (scan_out[c] !== expected) begin
            out_errors[c]++;
            report($sformatf("chain %0d: scan_out is %b after %0d edges, expected %b", c, scan_out[c], edges, expected));
          end
        end
        scan_in[c] = stream[c][e];
      end

      // Compare every flop with its place in the chain after each load
      if (edges > 0 && edges % shifts == 0) begin
        for (int c = 0; c < CHAINS; c++) begin
          for (int k = 0; k < chain_length[c]; k++) begin
            expected = loaded_value(c, k, edges / shifts - 1);
            if (flop_state[c][k] !== expected) begin
              load_errors[c]++;
              report($sformatf("chain %0d: flop %0d holds %b after load %0d, expected %b", c, k, flop_state[c][k],
                               edges / shifts - 1, expected));
            end
          end
        end
      end
      @(posedge clk);
      edges++;
    end

    // Check the last unload edge and sum up
    @(negedge clk);
    total_errors = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length = chain_length[c];
      expected = stream[c][edges - length] ^ length[0];
      out_checked[c]++;
      if (scan_out[c] !== expected) begin
        out_errors[c]++;
      end
      $display("scan_shift: chain %0d: %0d flops, %0d load errors, %0d of %0d outputs wrong", c, length,
               load_errors[c], out_errors[c], out_checked[c]);
      total_errors += load_errors[c] + out_errors[c];
    end
    if (total_errors != 0) begin
      $error("scan_shift: FAIL, %0d errors", total_errors);
    end else begin
      $display("scan_shift: PASS");
    end
    $finish;
  end

endmodule

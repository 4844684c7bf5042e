// Control outputs after reset

`timescale 1ns / 1ps

module zrop_reset_x_tb;

  localparam realtime PERIOD = 0.909;
  localparam realtime DRIVE_DELAY = 0.05;
  localparam int RESET_CYCLES = 4;
  localparam int REPORT_LIMIT = 20;

  logic         clk;
  logic         axi_clk;
  logic         rst_n;
  logic         axi_rst_n;
  logic         quad_ready;
  logic [15:0]  mask_bits;
  logic         mask_valid;
  logic         l2_rd_req_valid;
  logic [19:0]  l2_rd_req_tile;
  logic         l2_wr_valid;
  logic [19:0]  l2_wr_tile;
  logic         l2_wr_raw;
  logic         l2_wr_last;
  logic [255:0] l2_wr_data;
  logic         xbus_out_valid;
  logic [127:0] xbus_out_data;
  logic         axi_awready;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic [15:0]  scan_out;

  int cycles;
  int unknown_count;
  int checked;
  bit checking;

  // Every input other than the clocks and resets stays at 0
  zrop dut (
    .clk              (clk),
    .axi_clk          (axi_clk),
    .rst_n            (rst_n),
    .axi_rst_n        (axi_rst_n),
    .quad_valid       (1'b0),
    .quad_ready       (quad_ready),
    .quad_tile        (20'd0),
    .quad_pos         (2'd0),
    .quad_coverage    (16'd0),
    .quad_stencil_ref (8'd0),
    .quad_z0          (32'd0),
    .quad_dzdx        (28'd0),
    .quad_dzdy        (28'd0),
    .mask_valid       (mask_valid),
    .mask_ready       (1'b0),
    .mask_bits        (mask_bits),
    .l2_rd_req_valid  (l2_rd_req_valid),
    .l2_rd_req_tile   (l2_rd_req_tile),
    .l2_rd_req_credit (1'b0),
    .l2_rd_valid      (1'b0),
    .l2_rd_raw        (1'b0),
    .l2_rd_last       (1'b0),
    .l2_rd_data       (256'd0),
    .l2_wr_valid      (l2_wr_valid),
    .l2_wr_tile       (l2_wr_tile),
    .l2_wr_raw        (l2_wr_raw),
    .l2_wr_last       (l2_wr_last),
    .l2_wr_data       (l2_wr_data),
    .l2_wr_credit     (1'b0),
    .l2_wr_ack        (1'b0),
    .xbus_in_valid    (1'b0),
    .xbus_in_data     (128'd0),
    .xbus_out_valid   (xbus_out_valid),
    .xbus_out_data    (xbus_out_data),
    .axi_awvalid      (1'b0),
    .axi_awready      (axi_awready),
    .axi_awaddr       (12'd0),
    .axi_wvalid       (1'b0),
    .axi_wready       (axi_wready),
    .axi_wdata        (32'd0),
    .axi_wstrb        (4'd0),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (1'b0),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (1'b0),
    .axi_arready      (axi_arready),
    .axi_araddr       (12'd0),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (1'b0),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (16'd0),
    .scan_out         (scan_out)
  );

  // Run axi_clk at half rate, rising with every other rising edge of clk
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(PERIOD / 2);
      clk = 1'b0;
    end
  end

  // Check one control output, zero-extended to 16 bits
  task automatic check(string name, logic [15:0] value, int width);
    string bits;
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= REPORT_LIMIT) begin
        bits = $sformatf("%b", value);
        $display("reset_x: cycle %0d: %s is %s", checked, name, bits.substr(16 - width, 15));
      end
    end
  endtask

  // Sample at every falling edge of clk once both resets are over
  always @(negedge clk) begin
    if (checking && checked < cycles) begin
      check("quad_ready", 16'(quad_ready), 1);
      check("mask_valid", 16'(mask_valid), 1);
      check("l2_rd_req_valid", 16'(l2_rd_req_valid), 1);
      check("l2_wr_valid", 16'(l2_wr_valid), 1);
      check("xbus_out_valid", 16'(xbus_out_valid), 1);
      check("axi_awready", 16'(axi_awready), 1);
      check("axi_wready", 16'(axi_wready), 1);
      check("axi_bvalid", 16'(axi_bvalid), 1);
      check("axi_bresp", 16'(axi_bresp), 2);
      check("axi_arready", 16'(axi_arready), 1);
      check("axi_rvalid", 16'(axi_rvalid), 1);
      check("axi_rresp", 16'(axi_rresp), 2);
      check("scan_out", scan_out, 16);
      checked++;
    end
  end

  initial begin
    cycles = 400;
    void'($value$plusargs("cycles=%d", cycles));
    checking = 1'b0;
    checked = 0;
    unknown_count = 0;

    // Assert both resets from the start for their shortest length
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #(DRIVE_DELAY);
        rst_n = 1'b1;
        $display("reset_x: rst_n released after %0d clk cycles at %0.3f ns", RESET_CYCLES, $realtime);
      end
      begin
        repeat (RESET_CYCLES) @(posedge axi_clk);
        #(DRIVE_DELAY);
        axi_rst_n = 1'b1;
        $display("reset_x: axi_rst_n released after %0d axi_clk cycles at %0.3f ns", RESET_CYCLES, $realtime);
      end
    join

    // Check from the next falling edge of clk on
    checking = 1'b1;
    wait (checked == cycles);
    $display("reset_x: checked %0d clk cycles, %0d unknown values", checked, unknown_count);
    if (unknown_count != 0) begin
      $error("reset_x: FAIL, control outputs unknown after reset");
    end else begin
      $display("reset_x: PASS");
    end
    $finish;
  end

endmodule

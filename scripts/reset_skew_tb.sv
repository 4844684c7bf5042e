// Core reset skew testbench

`timescale 1ps / 1ps

// The simulator merges a port with the net that it connects, so a force on one input pin of the
// synchronizer moves rst_n at every pin. The bench therefore lets rst_n fall at the earlier copy and
// holds the outputs of the cells that take the later copy at their old values until it arrives.
`ifdef ZROP_RESET_SKEW_NETLIST
`define SAMPLE1_QN dut.\u_core_reset.u_sample1 .QN
`define STAGE1_QN dut.\u_core_reset.u_stage1 .QN
`define STAGE2_QN dut.\u_core_reset.u_stage2 .QN
`define CORE_RESET_N dut.\u_core_reset.u_logic_select .Y
`else
`define SAMPLE1_QN dut.u_core_reset.u_sample1.QN
`define STAGE1_QN dut.u_core_reset.u_stage1.QN
`define STAGE2_QN dut.u_core_reset.u_stage2.QN
`define CORE_RESET_N dut.u_core_reset.u_logic_select.Y
`endif

module zrop_reset_skew_tb;

  localparam int CLK_PERIOD = 909;
  localparam int AXI_PERIOD = 2 * CLK_PERIOD;
  localparam int DRIVE_DELAY = 50;
  localparam int HOLD_CYCLES = 6;
  localparam int REOPEN_CYCLES = 10;
  localparam int READY_WINDOW = 100;
  localparam int TEST_MODE_DELAY = 5;
  localparam int RESPONSE_CYCLES = 16;
  localparam int ACCESS_INTERVAL = 8;
  localparam int REPORT_LIMIT = 20;
  localparam logic [31:0] BLOCK_ID = 32'h5A52_4F50;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int SKEWS[9] = '{-600, -300, -100, -20, 0, 20, 100, 300, 600};
  localparam int TEST_MODE_PHASES[6] = '{1, 300, 908, 910, 1500, 1817};
  localparam int TEST_MODE_SKEWS[3] = '{-300, 0, 300};

  logic         clk;
  logic         axi_clk;
  logic         rst_n;
  logic         axi_rst_n;
  logic         test_mode;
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
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic [15:0]  scan_out;

  logic [2:0] readies;
  assign readies = {axi_awready, axi_wready, axi_arready};

  int phases[$];
  int point;
  int point_phase;
  int point_skew;
  int points_run;
  int edges_in_reset;
  int late_points;
  int reads;
  int writes;
  int faults;
  bit checking;
  bit entered_reset;
  longint second_clk_edge;
  longint last_axi_edge;

  // Hold the core ports idle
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
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (4'hF),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (1'b1),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (1'b1),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .scan_en          (1'b0),
    .test_mode        (test_mode),
    .scan_in          (16'd0),
    .scan_out         (scan_out)
  );

  // Raise axi_clk with every other rising edge of clk
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(CLK_PERIOD - CLK_PERIOD / 2);
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
    end
  end

  function automatic string signed_ps(int value);
    return $sformatf("%s%0d ps", value > 0 ? "+" : "", value);
  endfunction

  task automatic fault(string text);
    faults++;
    if (faults <= REPORT_LIMIT) begin
      $display("reset_skew: FAULT at %0d ps, point %0d (test_mode %0d, fall %0d ps after an axi_clk edge, skew %s): %s",
               $time, point, test_mode, point_phase, signed_ps(point_skew), text);
    end
  endtask

  // Check the readies at every axi_clk edge with the core logic in reset
  always @(posedge axi_clk) begin
    last_axi_edge = $time;
    if (checking) begin
      if ($isunknown(`CORE_RESET_N)) begin
        fault("core logic reset unknown at an axi_clk edge");
      end else if (`CORE_RESET_N == 1'b0) begin
        edges_in_reset++;
        if (readies !== 3'b000) begin
          fault($sformatf("readies open at an axi_clk edge with the core logic in reset, axi_awready %b axi_wready %b axi_arready %b",
                          axi_awready, axi_wready, axi_arready));
        end
      end
    end
  end

  // Allow the readies to change only just after an axi_clk edge in functional operation
  always @(readies) begin
    if (checking && !test_mode && $time - last_axi_edge > READY_WINDOW) begin
      fault($sformatf("readies changed to %b %0d ps after an axi_clk edge", readies, $time - last_axi_edge));
    end
  end

  // Record the logic reset, which must wait for the second clk edge after u_sample1 takes the fall
  always @(negedge `CORE_RESET_N) begin
    if (checking) begin
      entered_reset = 1'b1;
      if (!test_mode && $time < second_clk_edge) begin
        fault($sformatf("core logic reset asserted %0d ps before the second clk edge after the fall at u_sample1",
                        second_clk_edge - $time));
      end
    end
  end

  // Wait for the core logic to leave reset and the readies to open
  task automatic wait_open(longint since, string what);
    longint deadline = since + REOPEN_CYCLES * CLK_PERIOD;
    while ((readies !== 3'b111 || `CORE_RESET_N !== 1'b1) && $time < deadline) begin
      @(negedge clk);
    end
    if (readies !== 3'b111 || `CORE_RESET_N !== 1'b1) begin
      fault($sformatf("readies %b and core logic reset %b %0d ps after %s", readies, `CORE_RESET_N, $time - since, what));
    end
  endtask

  // Wait until a time in ps, which must still be ahead
  task automatic wait_until(longint at);
    if (at < $time) begin
      $display("reset_skew: FAIL, the bench scheduled a step at %0d ps, after it had passed", at);
      $fatal(1, "reset_skew failed");
    end
    #(at - $time);
  endtask

  // Drop rst_n at u_sample1 phase ps after an axi_clk edge, and skew ps later at the port chain
  task automatic run_point(int phase, int skew);
    longint reference;
    longint sample_fall;
    longint port_fall;
    longint first_fall;
    longint first_axi_edge;
    longint rise;

    point++;
    point_phase = phase;
    point_skew = skew;
    @(posedge axi_clk);
    reference = $time;
    sample_fall = reference + AXI_PERIOD + phase;
    port_fall = sample_fall + skew;
    first_fall = skew < 0 ? port_fall : sample_fall;
    second_clk_edge = reference + ((sample_fall - reference) / CLK_PERIOD + 2) * CLK_PERIOD;
    first_axi_edge = reference + ((sample_fall - reference) / AXI_PERIOD + 1) * AXI_PERIOD;
    entered_reset = 1'b0;

    // Start from an idle synchronizer with the readies open
    if ({`SAMPLE1_QN, `STAGE1_QN, `STAGE2_QN} !== 3'b001 || `CORE_RESET_N !== 1'b1 || readies !== 3'b111) begin
      fault($sformatf("not idle before the fall, sample1 QN %b stage1 QN %b stage2 QN %b core logic reset %b readies %b",
                      `SAMPLE1_QN, `STAGE1_QN, `STAGE2_QN, `CORE_RESET_N, readies));
    end

    fork
      begin
        // Drop rst_n and hold back the later copy
        wait_until(first_fall);
        if (skew > 0) begin
          force `STAGE1_QN = 1'b0;
          force `STAGE2_QN = 1'b1;
        end else if (skew < 0) begin
          force `SAMPLE1_QN = 1'b0;
        end
        rst_n = 1'b0;

        // Let the port chain take the fall when its copy arrives
        if (skew > 0) begin
          wait_until(port_fall);
          release `STAGE1_QN;
          release `STAGE2_QN;
        end

        // Let u_sample1 take the fall at the first clk edge after its copy arrives
        if (skew < 0) begin
          wait_until(second_clk_edge - CLK_PERIOD + 1);
          release `SAMPLE1_QN;
        end
      end

      begin
        // Count points whose readies stay open past the first axi_clk edge after the fall at u_sample1
        wait_until(first_axi_edge + CLK_PERIOD / 2);
        if (!test_mode && readies === 3'b111) begin
          late_points++;
        end
      end

      begin
        // Check that the readies close as rst_n falls in test mode
        wait_until(first_fall + TEST_MODE_DELAY);
        if (test_mode && readies !== 3'b000) begin
          fault($sformatf("readies %b %0d ps after rst_n fell in test mode", readies, TEST_MODE_DELAY));
        end
      end
    join

    // Release rst_n once both copies have been low for the hold time
    rise = (skew > 0 ? port_fall : sample_fall) + HOLD_CYCLES * CLK_PERIOD;
    wait_until(rise);
    if (!entered_reset) begin
      fault("core logic never entered reset");
    end
    rst_n = 1'b1;
    wait_open(rise, "rst_n rose");
    points_run++;
  endtask

  typedef enum {READ_ADDRESS, READ_RESPONSE, WRITE_ADDRESS, WRITE_DATA, WRITE_RESPONSE} axi_step_t;

  function automatic logic step_done(axi_step_t step);
    case (step)
      READ_ADDRESS:  return axi_arready;
      READ_RESPONSE: return axi_rvalid;
      WRITE_ADDRESS: return axi_awready;
      WRITE_DATA:    return axi_wready;
      default:       return axi_bvalid;
    endcase
  endfunction

  // Wait for an AXI handshake or response at axi_clk edges
  task automatic wait_step(axi_step_t step);
    int cycles = 0;
    do begin
      @(posedge axi_clk);
      cycles++;
    end while (step_done(step) !== 1'b1 && cycles < RESPONSE_CYCLES);
    if (step_done(step) !== 1'b1) begin
      fault($sformatf("no %s in %0d axi_clk cycles", step.name(), RESPONSE_CYCLES));
    end
  endtask

  // Read the block ID and write the read-only ID word
  task automatic access_registers();
    @(posedge axi_clk);
    #(DRIVE_DELAY);
    axi_araddr = 12'h000;
    axi_arvalid = 1'b1;
    wait_step(READ_ADDRESS);
    #(DRIVE_DELAY);
    axi_arvalid = 1'b0;
    wait_step(READ_RESPONSE);
    if (axi_rdata !== BLOCK_ID || axi_rresp !== 2'b00) begin
      fault($sformatf("ID read returned %h with response %b", axi_rdata, axi_rresp));
    end
    reads++;

    #(DRIVE_DELAY);
    axi_awaddr = 12'h000;
    axi_wdata = 32'h0000_FFFF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    wait_step(WRITE_ADDRESS);
    if (axi_wready === 1'b1) begin
      #(DRIVE_DELAY);
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
    end else begin
      #(DRIVE_DELAY);
      axi_awvalid = 1'b0;
      wait_step(WRITE_DATA);
      #(DRIVE_DELAY);
      axi_wvalid = 1'b0;
    end
    wait_step(WRITE_RESPONSE);
    if (axi_bresp !== SLVERR) begin
      fault($sformatf("write to the ID word answered %b", axi_bresp));
    end
    writes++;
    repeat (2) @(posedge axi_clk);
  endtask

  initial begin
    longint released;
    int group_start;
    int group_edges;
    int group_late;

    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    test_mode = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    checking = 1'b0;
    last_axi_edge = 0;

    // Sweep the fall over one axi_clk period, with points 1 ps either side of each clk edge
    for (int phase = 10; phase < AXI_PERIOD; phase += 20) begin
      phases.push_back(phase);
    end
    phases.push_back(1);
    phases.push_back(CLK_PERIOD - 1);
    phases.push_back(CLK_PERIOD + 1);
    phases.push_back(AXI_PERIOD - 1);
    $display("reset_skew: sweeping %0d points in functional operation and %0d in test mode",
             phases.size() * $size(SKEWS), $size(TEST_MODE_PHASES) * $size(TEST_MODE_SKEWS));

    // Reset both domains
    repeat (HOLD_CYCLES) @(posedge axi_clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    released = $time;
    wait_open(released, "the first reset");
    if (faults != 0) begin
      $display("reset_skew: FAIL, the block did not leave the first reset");
      $fatal(1, "reset_skew failed");
    end
    $display("reset_skew: first reset released at %0d ps, readies open at %0d ps", released, $time);
    access_registers();
    checking = 1'b1;

    // Sweep each skew over every phase in functional operation
    foreach (SKEWS[skew]) begin
      group_start = faults;
      group_edges = edges_in_reset;
      group_late = late_points;
      foreach (phases[phase]) begin
        run_point(phases[phase], SKEWS[skew]);
        if (point % ACCESS_INTERVAL == 0) begin
          access_registers();
        end
      end
      $display("reset_skew: test_mode 0 skew %s: %0d points, %0d edges in reset, %0d late, %0d faults",
               signed_ps(SKEWS[skew]), phases.size(), edges_in_reset - group_edges, late_points - group_late,
               faults - group_start);
    end

    // Repeat a few points in test mode, where rst_n drives the logic reset directly
    @(posedge axi_clk);
    #(DRIVE_DELAY);
    test_mode = 1'b1;
    group_start = faults;
    group_edges = edges_in_reset;
    foreach (TEST_MODE_SKEWS[skew]) begin
      foreach (TEST_MODE_PHASES[phase]) begin
        run_point(TEST_MODE_PHASES[phase], TEST_MODE_SKEWS[skew]);
      end
    end
    access_registers();
    $display("reset_skew: test_mode 1: %0d points, %0d edges in reset, %0d faults",
             $size(TEST_MODE_PHASES) * $size(TEST_MODE_SKEWS), edges_in_reset - group_edges, faults - group_start);

    checking = 1'b0;
    $display("reset_skew: ran %0d points, %0d axi_clk edges checked with the core logic in reset, %0d points late, %0d reads, %0d writes, %0d faults",
             points_run, edges_in_reset, late_points, reads, writes, faults);
    if (faults != 0) begin
      $display("reset_skew: FAIL, %0d faults", faults);
      $fatal(1, "reset_skew failed");
    end else if (edges_in_reset == 0) begin
      $display("reset_skew: FAIL, no axi_clk edge was checked with the core logic in reset");
      $fatal(1, "reset_skew failed");
    end else if (late_points == 0) begin
      $display("reset_skew: FAIL, no point left the readies open past the first axi_clk edge after the fall");
      $fatal(1, "reset_skew failed");
    end
    $display("reset_skew: PASS, %0d points, %0d edges in reset, %0d points late", points_run, edges_in_reset, late_points);
    $finish;
  end

endmodule

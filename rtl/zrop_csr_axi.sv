// AXI4-Lite protocol engine

module zrop_csr_axi (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        axi_port_rst_n,
  input  logic        core_rst_n,
  input  logic        core_ready_rst_n,
  output logic        core_ready_open,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_wvalid,
  output logic        axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        write_request,
  output logic [9:0]  write_address,
  output logic [15:0] write_data,
  output logic [1:0]  write_strobe,
  input  logic        write_ack,
  input  logic        write_error,
  output logic        read_request,
  output logic [9:0]  read_address,
  input  logic        read_ack,
  input  logic        read_error,
  input  logic [31:0] read_data
);

  logic        core_ready_q;
  logic        core_ready;
  logic        awready_q;
  logic        wready_q;
  logic        aw_held_q;
  logic        w_held_q;
  logic        write_request_q;
  logic        write_abort_q;
  logic        bvalid_q;
  logic        bresp_error_q;
  logic        arready_q;
  logic        read_request_q;
  logic        read_abort_q;
  logic        rvalid_q;
  logic        rresp_error_q;
  logic [9:0]  awaddr_q;
  logic [15:0] wdata_q;
  logic [1:0]  wstrb_q;
  logic [9:0]  araddr_q;
  logic [31:0] rdata_q;

  logic        aw_fire;
  logic        w_fire;
  logic        ar_fire;
  logic        aw_have;
  logic        w_have;
  logic        read_complete;
  logic        aw_clk;
  logic        w_clk;
  logic        ar_clk;
  logic        r_clk;

  // Sample the core reset on axi_clk edges
  // This is the one register of the axi_clk domain that takes the core reset input in functional
  // operation. Its input falls as soon as rst_n falls, through the port chain of the core
  // synchronizer, and at the latest with that synchronizer's sampled reset, and it rises once the
  // sampled reset has ended. The core logic reset is asserted only while this register is low, so
  // the readies are low at every axi_clk edge at which the core logic is in reset, whenever the fall
  // reaches this register. The readies change with a core reset only just after axi_clk edges, and
  // the master and the engine see the same handshakes.
  always_ff @(posedge axi_clk) begin
    core_ready_q <= core_ready_rst_n;
  end

  assign core_ready_open = core_ready_q;

  // Close the readies with the core logic reset at once in test mode
  // There the reset input drives the logic reset directly, and the tester asserts it between clock
  // edges. In functional operation the term is 1.
  assign core_ready = core_ready_q & (core_rst_n | ~test_mode);

  // Handshake outputs
  // The AXI port reset closes them at once. It reaches only registers that the AXI logic reset clears
  // two axi_clk edges later, so the address and data registers, which have no reset, take their gate
  // enables from the registered readies instead.
  assign axi_awready = awready_q & core_ready & axi_port_rst_n;
  assign axi_wready = wready_q & core_ready & axi_port_rst_n;
  assign axi_arready = arready_q & core_ready & axi_port_rst_n;
  assign axi_bvalid = bvalid_q & axi_port_rst_n;
  assign axi_rvalid = rvalid_q & axi_port_rst_n;
  assign axi_bresp = {bresp_error_q, 1'b0};
  assign axi_rresp = {rresp_error_q, 1'b0};
  assign axi_rdata = rdata_q;

  assign aw_fire = axi_awvalid & axi_awready;
  assign w_fire = axi_wvalid & axi_wready;
  assign ar_fire = axi_arvalid & axi_arready;
  assign aw_have = aw_held_q | aw_fire;
  assign w_have = w_held_q | w_fire;

  // Requests to the core
  // The requests fall with the engine's synchronized reset, at the same edge as its data registers
  // clear, so that the core either applies a waiting state write whole or never sees it.
  assign write_request = write_request_q & axi_rst_n;
  assign write_address = awaddr_q;
  assign write_data = wdata_q;
  assign write_strobe = wstrb_q;
  assign read_request = read_request_q & axi_rst_n;
  assign read_address = araddr_q;

  // Write address
  zrop_clock_gate u_aw_gate (
    .clk         (axi_clk),
    .enable      ((axi_awvalid & awready_q & core_ready_q) | ~axi_rst_n),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    awaddr_q <= axi_awaddr[11:2];
  end

  // Write data and strobes
  // No register has a writable bit above 15, so only the two low byte lanes are kept.
  zrop_clock_gate u_w_gate (
    .clk         (axi_clk),
    .enable      ((axi_wvalid & wready_q & core_ready_q) | ~axi_rst_n),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    wdata_q <= axi_wdata[15:0];
    wstrb_q <= axi_wstrb[1:0];
  end

  // Write transaction
  // A write that had AW or W accepted when the core reset came is answered with SLVERR, without a
  // request, once the core reset has ended.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      awready_q <= 1'b1;
      wready_q <= 1'b1;
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      write_request_q <= 1'b0;
      write_abort_q <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_error_q <= 1'b0;
    end else if (bvalid_q) begin
      if (axi_bready) begin
        bvalid_q <= 1'b0;
        aw_held_q <= 1'b0;
        w_held_q <= 1'b0;
        awready_q <= 1'b1;
        wready_q <= 1'b1;
        write_abort_q <= 1'b0;
      end
    end else if (write_request_q) begin
      if (!core_rst_n) begin
        write_request_q <= 1'b0;
        write_abort_q <= 1'b1;
      end else if (write_ack) begin
        write_request_q <= 1'b0;
        bvalid_q <= 1'b1;
        bresp_error_q <= write_error;
      end
    end else begin
      aw_held_q <= aw_have;
      w_held_q <= w_have;
      awready_q <= ~aw_have;
      wready_q <= ~w_have;

      if (!core_rst_n && (aw_have || w_have)) begin
        write_abort_q <= 1'b1;
      end

      if (aw_have && w_have) begin
        if (write_abort_q && core_rst_n) begin
          bvalid_q <= 1'b1;
          bresp_error_q <= 1'b1;
        end else if (!write_abort_q && core_rst_n) begin
          write_request_q <= 1'b1;
        end
      end
    end
  end

  // Read address
  zrop_clock_gate u_ar_gate (
    .clk         (axi_clk),
    .enable      ((axi_arvalid & arready_q & core_ready_q) | ~axi_rst_n),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    araddr_q <= axi_araddr[11:2];
  end

  // Read transaction
  // A read accepted before a core reset is answered with SLVERR and zero data once it has ended.
  assign read_complete = ~rvalid_q & core_rst_n & (read_request_q ? read_ack : read_abort_q);

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      arready_q <= 1'b1;
      read_request_q <= 1'b0;
      read_abort_q <= 1'b0;
      rvalid_q <= 1'b0;
      rresp_error_q <= 1'b0;
    end else if (rvalid_q) begin
      if (axi_rready) begin
        rvalid_q <= 1'b0;
        arready_q <= 1'b1;
        read_abort_q <= 1'b0;
      end
    end else if (read_complete) begin
      read_request_q <= 1'b0;
      rvalid_q <= 1'b1;
      rresp_error_q <= read_abort_q | read_error;
    end else if (read_request_q) begin
      if (!core_rst_n) begin
        read_request_q <= 1'b0;
        read_abort_q <= 1'b1;
      end
    end else if (ar_fire) begin
      arready_q <= 1'b0;
      read_request_q <= 1'b1;
    end
  end

  // Read data
  zrop_clock_gate u_r_gate (
    .clk         (axi_clk),
    .enable      (read_complete | ~axi_rst_n),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    if (!axi_rst_n || read_abort_q) begin
      rdata_q <= '0;
    end else begin
      rdata_q <= read_data;
    end
  end

endmodule

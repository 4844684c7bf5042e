// Small netlist with one reordered and one broken scan chain

module zrop (axi_arready,
    axi_arvalid,
    axi_awready,
    axi_awvalid,
    axi_bready,
    axi_bvalid,
    axi_clk,
    axi_rready,
    axi_rst_n,
    axi_rvalid,
    axi_wready,
    axi_wvalid,
    clk,
    l2_rd_last,
    l2_rd_raw,
    l2_rd_req_credit,
    l2_rd_req_valid,
    l2_rd_valid,
    l2_wr_ack,
    l2_wr_credit,
    l2_wr_last,
    l2_wr_raw,
    l2_wr_valid,
    mask_ready,
    mask_valid,
    quad_ready,
    quad_valid,
    rst_n,
    scan_en,
    test_mode,
    xbus_in_valid,
    xbus_out_valid,
    axi_araddr,
    axi_awaddr,
    axi_bresp,
    axi_rdata,
    axi_rresp,
    axi_wdata,
    axi_wstrb,
    l2_rd_data,
    l2_rd_req_tile,
    l2_wr_data,
    l2_wr_tile,
    mask_bits,
    quad_coverage,
    quad_dzdx,
    quad_dzdy,
    quad_pos,
    quad_stencil_ref,
    quad_tile,
    quad_z0,
    scan_in,
    scan_out,
    xbus_in_data,
    xbus_out_data);
  output axi_arready;
  input axi_arvalid;
  output axi_awready;
  input axi_awvalid;
  input axi_bready;
  output axi_bvalid;
  input axi_clk;
  input axi_rready;
  input axi_rst_n;
  output axi_rvalid;
  output axi_wready;
  input axi_wvalid;
  input clk;
  input l2_rd_last;
  input l2_rd_raw;
  input l2_rd_req_credit;
  output l2_rd_req_valid;
  input l2_rd_valid;
  input l2_wr_ack;
  input l2_wr_credit;
  output l2_wr_last;
  output l2_wr_raw;
  output l2_wr_valid;
  input mask_ready;
  output mask_valid;
  output quad_ready;
  input quad_valid;
  input rst_n;
  input scan_en;
  input test_mode;
  input xbus_in_valid;
  output xbus_out_valid;
  input [11:0] axi_araddr;
  input [11:0] axi_awaddr;
  output [1:0] axi_bresp;
  output [31:0] axi_rdata;
  output [1:0] axi_rresp;
  input [31:0] axi_wdata;
  input [3:0] axi_wstrb;
  input [255:0] l2_rd_data;
  output [19:0] l2_rd_req_tile;
  output [255:0] l2_wr_data;
  output [19:0] l2_wr_tile;
  output [15:0] mask_bits;
  input [15:0] quad_coverage;
  input [27:0] quad_dzdx;
  input [27:0] quad_dzdy;
  input [1:0] quad_pos;
  input [7:0] quad_stencil_ref;
  input [19:0] quad_tile;
  input [31:0] quad_z0;
  input [15:0] scan_in;
  output [15:0] scan_out;
  input [127:0] xbus_in_data;
  output [127:0] xbus_out_data;

  assign axi_arready = '0;
  assign axi_awready = '0;
  assign axi_bvalid = '0;
  assign axi_rvalid = '0;
  assign axi_wready = '0;
  assign l2_rd_req_valid = '0;
  assign l2_wr_last = '0;
  assign l2_wr_raw = '0;
  assign l2_wr_valid = '0;
  assign mask_valid = '0;
  assign quad_ready = '0;
  assign xbus_out_valid = '0;
  assign axi_bresp = '0;
  assign axi_rdata = '0;
  assign axi_rresp = '0;
  assign l2_rd_req_tile = '0;
  assign l2_wr_data = '0;
  assign l2_wr_tile = '0;
  assign mask_bits = '0;
  assign xbus_out_data = '0;

  wire chain0_first_qn;
  wire chain0_second_qn;
  wire chain1_first_qn;
  wire chain1_second_qn;
  wire chain2_first_qn;
  wire chain2_second_qn;
  wire chain3_first_qn;
  wire chain3_second_qn;
  wire chain4_first_qn;
  wire chain4_second_qn;
  wire chain5_first_qn;
  wire chain5_second_qn;
  wire chain6_first_qn;
  wire chain6_second_qn;
  wire chain7_first_qn;
  wire chain7_second_qn;
  wire chain8_first_qn;
  wire chain8_second_qn;
  wire chain9_first_qn;
  wire chain9_second_qn;
  wire chain10_first_qn;
  wire chain10_second_qn;
  wire chain11_first_qn;
  wire chain11_second_qn;
  wire chain12_first_qn;
  wire chain12_second_qn;
  wire chain13_first_qn;
  wire chain13_second_qn;
  wire chain14_first_qn;
  wire chain14_second_qn;
  wire chain15_first_qn;
  wire chain15_second_qn;
  SDFHx1_ASAP7_75t_R chain0_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_first_qn));
  SDFHx1_ASAP7_75t_R chain0_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain0_first_qn), .QN(chain0_second_qn));
  assign scan_out[0] = chain0_second_qn;
  SDFHx1_ASAP7_75t_R chain1_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_first_qn));
  SDFHx1_ASAP7_75t_R chain1_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain1_first_qn), .QN(chain1_second_qn));
  assign scan_out[1] = chain1_second_qn;
  SDFHx1_ASAP7_75t_R chain2_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_first_qn));
  SDFHx1_ASAP7_75t_R chain2_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain2_first_qn), .QN(chain2_second_qn));
  assign scan_out[2] = chain2_second_qn;
  // Stitched in the reverse of the listed order
  SDFHx1_ASAP7_75t_R chain3_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_second_qn));
  SDFHx1_ASAP7_75t_R chain3_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain3_second_qn), .QN(chain3_first_qn));
  assign scan_out[3] = chain3_first_qn;
  SDFHx1_ASAP7_75t_R chain4_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_first_qn));
  SDFHx1_ASAP7_75t_R chain4_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain4_first_qn), .QN(chain4_second_qn));
  assign scan_out[4] = chain4_second_qn;
  SDFHx1_ASAP7_75t_R chain5_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_first_qn));
  SDFHx1_ASAP7_75t_R chain5_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain5_first_qn), .QN(chain5_second_qn));
  assign scan_out[5] = chain5_second_qn;
  SDFHx1_ASAP7_75t_R chain6_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_first_qn));
  SDFHx1_ASAP7_75t_R chain6_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain6_first_qn), .QN(chain6_second_qn));
  assign scan_out[6] = chain6_second_qn;
  SDFHx1_ASAP7_75t_R chain7_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_first_qn));
  SDFHx1_ASAP7_75t_R chain7_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain7_first_qn), .QN(chain7_second_qn));
  assign scan_out[7] = chain7_second_qn;
  SDFHx1_ASAP7_75t_R chain8_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[8]), .QN(chain8_first_qn));
  SDFHx1_ASAP7_75t_R chain8_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain8_first_qn), .QN(chain8_second_qn));
  assign scan_out[8] = chain8_second_qn;
  // Cut before the second flop
  SDFHx1_ASAP7_75t_R chain9_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[9]), .QN(chain9_first_qn));
  SDFHx1_ASAP7_75t_R chain9_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(1'b0), .QN(chain9_second_qn));
  assign scan_out[9] = chain9_second_qn;
  SDFHx1_ASAP7_75t_R chain10_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[10]), .QN(chain10_first_qn));
  SDFHx1_ASAP7_75t_R chain10_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain10_first_qn), .QN(chain10_second_qn));
  assign scan_out[10] = chain10_second_qn;
  SDFHx1_ASAP7_75t_R chain11_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[11]), .QN(chain11_first_qn));
  SDFHx1_ASAP7_75t_R chain11_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain11_first_qn), .QN(chain11_second_qn));
  assign scan_out[11] = chain11_second_qn;
  SDFHx1_ASAP7_75t_R chain12_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[12]), .QN(chain12_first_qn));
  SDFHx1_ASAP7_75t_R chain12_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain12_first_qn), .QN(chain12_second_qn));
  assign scan_out[12] = chain12_second_qn;
  SDFHx1_ASAP7_75t_R chain13_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[13]), .QN(chain13_first_qn));
  SDFHx1_ASAP7_75t_R chain13_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain13_first_qn), .QN(chain13_second_qn));
  assign scan_out[13] = chain13_second_qn;
  SDFHx1_ASAP7_75t_R chain14_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[14]), .QN(chain14_first_qn));
  SDFHx1_ASAP7_75t_R chain14_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain14_first_qn), .QN(chain14_second_qn));
  assign scan_out[14] = chain14_second_qn;
  SDFHx1_ASAP7_75t_R chain15_first (.CLK(axi_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[15]), .QN(chain15_first_qn));
  SDFHx1_ASAP7_75t_R chain15_second (.CLK(axi_clk), .D(1'b0), .SE(scan_en), .SI(chain15_first_qn), .QN(chain15_second_qn));
  assign scan_out[15] = chain15_second_qn;
endmodule

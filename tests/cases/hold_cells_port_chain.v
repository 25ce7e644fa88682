// ------------------------------------------------------------------
// hold_cells_port_chain.v    two hold cells on an input port path
// ------------------------------------------------------------------

// wr_valid reaches its register through its port buffer and two HB
// cells. One more HB cell sits on the scan hop between the two
// registers and one before an SRAM write data pin, so exactly two of
// the four are on input-port paths.
module tbe (clk_pipe,
    scan_en,
    wr_valid,
    pipe0_wr_valid,
    scan_in,
    scan_out,
    wr_addr);
 input clk_pipe;
 input scan_en;
 input wr_valid;
 output pipe0_wr_valid;
 input [0:0] scan_in;
 output [0:0] scan_out;
 input [7:0] wr_addr;

 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire valid_qn;
 wire \u_ingress.valid_q ;
 wire [125:0] rd_spare;
 wire [1:0] rd_data;

 BUFx2_ASAP7_75t_R input1 (.A(wr_valid),
    .Y(net1));
 HB1xp67_ASAP7_75t_L hold1 (.A(net1),
    .Y(net2));
 HB2xp67_ASAP7_75t_R hold2 (.A(net2),
    .Y(net3));
 SDFHx1_ASAP7_75t_R \u_ingress.valid_q$_DFF_P_  (.CLK(clk_pipe),
    .QN(valid_qn),
    .D(net3),
    .SE(scan_en),
    .SI(scan_in[0]));
 INVx1_ASAP7_75t_R _000001_ (.A(valid_qn),
    .Y(\u_ingress.valid_q ));
 HB3xp67_ASAP7_75t_SL hold3 (.A(valid_qn),
    .Y(net4));
 SDFHx1_ASAP7_75t_R \u_lane0.u_link.pipe_wr_valid$_DFF_P_  (.CLK(clk_pipe),
    .QN(scan_out[0]),
    .D(rd_data[0]),
    .SE(scan_en),
    .SI(net4));
 HB4xp67_ASAP7_75t_R hold4 (.A(\u_ingress.valid_q ),
    .Y(net5));
 fakeram_256x128 \u_lane0.u_sram.u_ram  (.rd_out({rd_spare[125:0],
    rd_data}),
    .wd_in({127'b0,
    net5}),
    .w_mask_in({128{1'b1}}),
    .addr_in(wr_addr),
    .we_in(\u_ingress.valid_q ),
    .ce_in(1'b1),
    .clk(clk_pipe));
 assign pipe0_wr_valid = rd_data[1];
endmodule

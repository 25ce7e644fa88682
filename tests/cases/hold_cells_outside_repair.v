// ------------------------------------------------------------------
// hold_cells_outside_repair.v    an HB port buffer beside hold repair
// ------------------------------------------------------------------

// The port buffer input1 is an HB cell, so it is the one HB cell that
// hold repair did not place. Made a BUF cell, it leaves only hold1. A
// spare buffer with its output open reads the port's net and counts in
// no column.
module tbe (clk_pipe,
    scan_en,
    wr_valid,
    scan_in,
    scan_out);
 input clk_pipe;
 input scan_en;
 input wr_valid;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire net1;
 wire net2;

 HB1xp67_ASAP7_75t_R input1 (.A(wr_valid),
    .Y(net1));
 HB2xp67_ASAP7_75t_L hold1 (.A(net1),
    .Y(net2));
 BUFx2_ASAP7_75t_R spare_0_0_buf (.A(net1));
 SDFHx1_ASAP7_75t_R \u_ingress.valid_q$_DFF_P_  (.CLK(clk_pipe),
    .QN(scan_out[0]),
    .D(net2),
    .SE(scan_en),
    .SI(scan_in[0]));
endmodule

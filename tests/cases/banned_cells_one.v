// ------------------------------------------------------------------
// banned_cells_one.v    netlist with exactly one banned cell
// ------------------------------------------------------------------

// One OAI211xp5 (three-device stack in its pull-down network) among
// cells that the kit update keeps: two-stack AOI and OAI cells, a NAND3,
// an AO221 and drives whose names hold p33 or xp67.
module tbe_banned_one (a, b, c, d, y);
  input a;
  input b;
  input c;
  input d;
  output y;

  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire \u_lane0.u_link.n6 ;

  AOI21xp5_ASAP7_75t_R _000001_ (.A1(a),
    .A2(b),
    .B(c),
    .Y(n1));
  OAI22xp5_ASAP7_75t_L _000002_ (.A1(a),
    .A2(b),
    .B1(c),
    .B2(d),
    .Y(n2));
  NAND3x1_ASAP7_75t_SL _000003_ (.A(n1),
    .B(n2),
    .C(d),
    .Y(n3));
  AO221x1_ASAP7_75t_R _000004_ (.A1(a),
    .A2(b),
    .B1(c),
    .B2(d),
    .C(n3),
    .Y(n4));
  OAI211xp5_ASAP7_75t_L \u_lane0.u_link.u_banned  (.A1(n4),
    .A2(a),
    .B(b),
    .C(c),
    .Y(n5));
  INVxp67_ASAP7_75t_SL _000005_ (.A(n5),
    .Y(\u_lane0.u_link.n6 ));
  CKINVDCx5p33_ASAP7_75t_R _000006_ (.A(\u_lane0.u_link.n6 ),
    .Y(y));
endmodule

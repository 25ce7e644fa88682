// ------------------------------------------------------------------
// banned_cells_wide_one.v    netlist with one banned first stage
// ------------------------------------------------------------------

// One OA332x1 (an OAI332 stage with three-device stacks ahead of its
// output inverter) among cells that both readings of the kit update
// keep: two-stack AOI and OAI cells, the two-stack AO21, AO22, OA21 and
// OA22, NAND3, NOR3, AND3, OR3, a majority cell and drives whose names
// hold p33 or xp67.
module tbe_banned_wide_one (a, b, c, d, e, y, z);
  input a;
  input b;
  input c;
  input d;
  input e;
  output y;
  output z;

  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire n8;
  wire n9;
  wire n10;
  wire n11;
  wire n12;
  wire n13;
  wire \u_lane3.u_link.n14 ;

  AOI21xp5_ASAP7_75t_R _000001_ (.A1(a),
    .A2(b),
    .B(c),
    .Y(n1));
  OAI22xp5_ASAP7_75t_L _000002_ (.A1(a),
    .A2(b),
    .B1(c),
    .B2(d),
    .Y(n2));
  AO21x1_ASAP7_75t_SL _000003_ (.A1(n1),
    .A2(n2),
    .B(e),
    .Y(n3));
  AO22x1_ASAP7_75t_R _000004_ (.A1(a),
    .A2(n1),
    .B1(b),
    .B2(n2),
    .Y(n4));
  OA21x2_ASAP7_75t_L _000005_ (.A1(c),
    .A2(n3),
    .B(d),
    .Y(n5));
  OA22x2_ASAP7_75t_SL _000006_ (.A1(n3),
    .A2(n4),
    .B1(e),
    .B2(n5),
    .Y(n6));
  NAND3x1_ASAP7_75t_R _000007_ (.A(n4),
    .B(n5),
    .C(n6),
    .Y(n7));
  NOR3x1_ASAP7_75t_L _000008_ (.A(n1),
    .B(n6),
    .C(e),
    .Y(n8));
  AND3x1_ASAP7_75t_SL _000009_ (.A(n7),
    .B(n8),
    .C(a),
    .Y(n9));
  OR3x1_ASAP7_75t_R _000010_ (.A(n7),
    .B(n8),
    .C(b),
    .Y(n10));
  MAJx2_ASAP7_75t_L _000011_ (.A(n9),
    .B(n10),
    .C(c),
    .Y(n11));
  OA332x1_ASAP7_75t_R \u_lane3.u_link.u_banned  (.A1(n3),
    .A2(n4),
    .A3(n5),
    .B1(n6),
    .B2(n7),
    .B3(n8),
    .C1(n9),
    .C2(n10),
    .Y(n12));
  INVxp67_ASAP7_75t_SL _000012_ (.A(n11),
    .Y(n13));
  CKINVDCx9p33_ASAP7_75t_R _000013_ (.A(n13),
    .Y(\u_lane3.u_link.n14 ));
  BUFx2_ASAP7_75t_L _000014_ (.A(\u_lane3.u_link.n14 ),
    .Y(y));
  NAND2xp5_ASAP7_75t_SL _000015_ (.A(n12),
    .B(n11),
    .Y(z));
endmodule

module slvt_heavy (a, b, y, z);
  input a;
  input b;
  output y;
  output z;
  wire n1;
  wire n2;

  NAND2x1_ASAP7_75t_SL u_nand (.A(a),
    .B(b),
    .Y(n1));
  INVx1_ASAP7_75t_SL u_invert (.A(n1),
    .Y(n2));
  BUFx2_ASAP7_75t_L u_buffer (.A(n2),
    .Y(y));
  DFFHQNx1_ASAP7_75t_R \u_hold$reg  (.CLK(a),
    .D(n2),
    .QN(z));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule

module slvt_share_high(a, b, y);
  input a;
  input b;
  output y;
  wire inner;
  NAND2xp5_ASAP7_75t_SL fast_nand (
    .A(a),
    .B(b),
    .Y(inner)
  );
  INVx2_ASAP7_75t_SL fast_inverter (
    .A(inner),
    .Y(y)
  );
  TAPCELL_ASAP7_75t_R tap ();
  BUFx2_ASAP7_75t_R spare_buffer (
    .A(a),
    .Y()
  );
endmodule

// Scan clock mux built from kit cells so that synthesis keeps its structure.
module ppr_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  INVx1_ASAP7_75t_L u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  // select is static within a mode, so the AO22 needs no glitch protection
  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk_func),
    .A2 (select_n),
    .B1 (clk_scan),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule

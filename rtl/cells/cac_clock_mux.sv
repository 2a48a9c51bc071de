module cac_clock_mux (
  input  logic clk_0,
  input  logic clk_1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  INVx2_ASAP7_75t_L u_select_inverter (
    .A(select),
    .Y(select_n)
  );

  // select is static in every mode, so the mux needs no glitch protection
  AO22x2_ASAP7_75t_L u_cell (
    .A1(clk_1),
    .A2(select),
    .B1(clk_0),
    .B2(select_n),
    .Y(clk_out)
  );

endmodule

(* blackbox *)
module isp_pll (
  REFCLK,
  REFDIV,
  FBDIV,
  POSTDIV,
  CLKOUT,
  LOCK
);

  input REFCLK;
  input [5:0] REFDIV;
  input [11:0] FBDIV;
  input [2:0] POSTDIV;
  output CLKOUT;
  output LOCK;

endmodule

module cac_clocks (
  input  logic pll_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic divider_rst,
  output logic core_clk,
  output logic axil_clk,
  output logic isp_clk,
  output logic axil_aclk
);

  logic divider;

  // test clock mux
  cac_clock_mux u_mux (
    .clk_0(pll_clk),
    .clk_1(scan_clk),
    .select(test_mode),
    .clk_out(core_clk)
  );

  // divide by two
  always_ff @(posedge core_clk) begin
    if (divider_rst) begin
      divider <= 1'b0;
    end else begin
      divider <= ~divider;
    end
  end

  // the gate passes the edge after each cycle with divider high, which gives 2 ns at 25 % duty
  cac_clock_gate u_axil_gate (
    .clk(core_clk),
    .enable(divider),
    .test_enable(scan_en),
    .gated_clk(axil_clk)
  );

  // forwarded clocks
  BUFx4_ASAP7_75t_L u_isp_clk_buffer (
    .A(core_clk),
    .Y(isp_clk)
  );

  BUFx4_ASAP7_75t_L u_axil_aclk_buffer (
    .A(axil_clk),
    .Y(axil_aclk)
  );

endmodule

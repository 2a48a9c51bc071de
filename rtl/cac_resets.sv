module cac_resets (
  input  logic core_clk,
  input  logic axil_clk,
  input  logic core_rst_n,
  input  logic axil_aresetn,
  input  logic pll_lock,
  output logic core_rst,
  output logic core_rst_early,
  output logic divider_rst,
  output logic pll_lock_sync,
  output logic axil_rst_seen,
  output logic axil_rst,
  output logic axil_rst_early
);

  localparam int STRETCH_CYCLES = 8;

  logic       core_rst_n_sync;
  logic       axil_aresetn_core_sync;
  logic       core_request;
  logic       core_stage;
  logic       joint_run;
  logic [3:0] stretch_count;
  logic       joint_hold;
  logic       axil_aresetn_sync;
  logic       axil_request;
  logic       axil_stage;

  // core domain synchronizers
  cac_sync u_core_rst_sync (
    .clk(core_clk),
    .data_in(core_rst_n),
    .data_out(core_rst_n_sync)
  );

  cac_sync u_lock_sync (
    .clk(core_clk),
    .data_in(pll_lock),
    .data_out(pll_lock_sync)
  );

  // core reset pair
  // the early copy rises a cycle ahead of core_rst and falls on the same edge, which
  // keeps every handshake closed while the logic behind it is in reset
  assign core_request = !core_rst_n_sync || !pll_lock_sync;

  always_ff @(posedge core_clk) begin
    core_stage <= core_request;
    core_rst_early <= core_request || core_stage;
    core_rst <= core_stage;
  end

  // divider reset
  // only while both resets are low, which keeps the AXI clock running through either alone
  // each pin has its own synchronizer, and only their outputs are combined
  cac_sync u_axil_rst_core_sync (
    .clk(core_clk),
    .data_in(axil_aresetn),
    .data_out(axil_aresetn_core_sync)
  );

  assign joint_run = core_rst_n_sync || axil_aresetn_core_sync;

  assign divider_rst = !joint_run;

  // joint reset stretch
  // the AXI clock stops while the divider is in reset, and the AXI domain is held in
  // reset for STRETCH_CYCLES core cycles after it restarts to flush its own synchronizer
  always_ff @(posedge core_clk) begin
    if (divider_rst) begin
      stretch_count <= 4'(STRETCH_CYCLES);
    end else if (stretch_count != 4'd0) begin
      stretch_count <= stretch_count - 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    joint_hold <= divider_rst || (stretch_count != 4'd0);
  end

  // AXI domain synchronizer
  cac_sync u_axil_rst_sync (
    .clk(axil_clk),
    .data_in(axil_aresetn),
    .data_out(axil_aresetn_sync)
  );

  // AXI reset pair
  assign axil_request = !axil_aresetn_sync || joint_hold;

  always_ff @(posedge axil_clk) begin
    axil_stage <= axil_request;
    axil_rst_early <= axil_request || axil_stage;
    axil_rst <= axil_stage;
  end

  // AXI reset seen from the core domain
  always_ff @(posedge core_clk) begin
    axil_rst_seen <= axil_rst_early || joint_hold;
  end

endmodule

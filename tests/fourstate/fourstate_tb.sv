`timescale 1ns/1ps

module fourstate_tb;

  localparam realtime REFERENCE_HALF = 5.0;
  localparam realtime FABRIC_HALF = 0.45455;
  localparam realtime SCAN_HALF = 5.0;
  localparam realtime RESET_HOLD = 200.0;
  localparam realtime RUN_AFTER_RELEASE = 1500.0;
  localparam realtime TIME_LIMIT = 4000.0;

  logic         pll_ref_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         axil_aresetn = 1'b0;
  logic         ptn_rst_n = 1'b0;

  logic [31:0]  s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tuser = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic [31:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b1;
  logic         isp_clk;

  logic [255:0] ptn_data = '0;
  logic [31:0]  ptn_strb = '0;
  logic         ptn_valid = 1'b0;
  logic         ptn_credit;
  logic [255:0] pts_data;
  logic [31:0]  pts_strb;
  logic         pts_valid;
  logic         pts_credit = 1'b0;

  logic [5:0]   pll_refdiv = 6'd1;
  logic [11:0]  pll_fbdiv = 12'd10;
  logic [2:0]   pll_postdiv = 3'd1;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [2:0]   scan_in = '0;
  logic [2:0]   scan_out;

  logic         axil_aclk;
  logic [7:0]   s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [7:0]   s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;

  isp_cac dut (.*);

  always #(REFERENCE_HALF) pll_ref_clk = !pll_ref_clk;
  always #(FABRIC_HALF) fabric_clk = !fabric_clk;
  always #(SCAN_HALF) scan_clk = !scan_clk;

  // domain release
  // A domain leaves reset at the first rising edge of its clock that samples its
  // internal reset low after the reset pins were released. The core and AXI resets
  // are the synchronized ones in u_resets, the fabric reset is the pin itself.
  logic pins_released = 1'b0;
  logic core_out_of_reset = 1'b0;
  logic axil_out_of_reset = 1'b0;
  logic fabric_out_of_reset = 1'b0;

  always @(posedge isp_clk) begin
    if (pins_released && !dut.u_resets.core_rst && !core_out_of_reset) begin
      core_out_of_reset <= 1'b1;
      $display("%t core domain leaves reset", $realtime);
    end
  end

  always @(posedge axil_aclk) begin
    if (pins_released && !dut.u_resets.axil_rst && !axil_out_of_reset) begin
      axil_out_of_reset <= 1'b1;
      $display("%t AXI domain leaves reset", $realtime);
    end
  end

  always @(posedge fabric_clk) begin
    if (pins_released && ptn_rst_n && !fabric_out_of_reset) begin
      fabric_out_of_reset <= 1'b1;
      $display("%t fabric domain leaves reset", $realtime);
    end
  end

  // control outputs by domain
  localparam int CONTROLS = 16;
  localparam string CONTROL_NAMES [CONTROLS] = '{
    "s_axis_tready", "m_axis_tvalid", "m_axis_tuser", "m_axis_tlast", "isp_clk", "scan_out[0]",
    "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid", "axil_aclk", "scan_out[1]",
    "pts_valid", "ptn_credit", "scan_out[2]"};

  wire [CONTROLS-1:0] controls = {scan_out[2], ptn_credit, pts_valid,
                                  scan_out[1], axil_aclk, s_axil_rvalid, s_axil_arready, s_axil_bvalid, s_axil_wready, s_axil_awready,
                                  scan_out[0], isp_clk, m_axis_tlast, m_axis_tuser, m_axis_tvalid, s_axis_tready};
  wire [CONTROLS-1:0] checked = {{3{fabric_out_of_reset}}, {7{axil_out_of_reset}}, {6{core_out_of_reset}}};

  // Every change is looked at, so a glitch to x between clock edges counts too. The
  // first unknown of each output is an error, later ones are only counted.
  int unknown_events [CONTROLS];
  int unknown_total = 0;

  initial begin
    foreach (unknown_events[index]) begin
      unknown_events[index] = 0;
    end
  end

  always @(controls or checked) begin
    for (int index = 0; index < CONTROLS; index++) begin
      if (checked[index] && $isunknown(controls[index])) begin
        if (unknown_events[index] == 0) begin
          $error("%t %s is %b after its domain left reset", $realtime, CONTROL_NAMES[index], controls[index]);
        end
        unknown_events[index]++;
        unknown_total++;
      end
    end
  end

  // one register read
  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    @(posedge axil_aclk);
    s_axil_araddr <= address;
    s_axil_arvalid <= 1'b1;
    s_axil_rready <= 1'b1;
    do @(posedge axil_aclk); while (!s_axil_arready);
    s_axil_arvalid <= 1'b0;
    while (!s_axil_rvalid) @(posedge axil_aclk);
    data = s_axil_rdata;
    @(posedge axil_aclk);
    s_axil_rready <= 1'b0;
  endtask

  // sequence
  logic [31:0] identity;

  initial begin
    #(RESET_HOLD);
    @(posedge pll_ref_clk);
    core_rst_n <= 1'b1;
    axil_aresetn <= 1'b1;
    @(posedge fabric_clk);
    ptn_rst_n <= 1'b1;
    pins_released = 1'b1;

    wait (core_out_of_reset && axil_out_of_reset && fabric_out_of_reset);
    read_register(8'h00, identity);
    if (identity !== 32'h43414301) begin
      $error("ID reads %h", identity);
    end

    #(RUN_AFTER_RELEASE);
    for (int index = 0; index < CONTROLS; index++) begin
      $display("four-state: %s unknown events %0d", CONTROL_NAMES[index], unknown_events[index]);
    end
    if (unknown_total == 0) begin
      $display("four-state: no control output unknown after reset");
    end else begin
      $error("four-state: %0d unknown control output events", unknown_total);
    end
    $finish;
  end

  // The core domain waits for the PLL lock, so a missing release ends the run.
  initial begin
    #(TIME_LIMIT);
    $error("four-state: time limit, released core %b AXI %b fabric %b",
           core_out_of_reset, axil_out_of_reset, fabric_out_of_reset);
    $finish;
  end

endmodule

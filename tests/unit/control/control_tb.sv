`timescale 1ns/1ps

module control_tb;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_WIDTH = 8'h0C;
  localparam logic [7:0] ADDRESS_HEIGHT = 8'h10;
  localparam logic [7:0] ADDRESS_CFA_PHASE = 8'h14;
  localparam logic [7:0] ADDRESS_STRIPE_OFFSET = 8'h18;
  localparam logic [7:0] ADDRESS_CENTER_X = 8'h1C;
  localparam logic [7:0] ADDRESS_CENTER_Y = 8'h20;
  localparam logic [7:0] ADDRESS_COEF_RED = 8'h24;
  localparam logic [7:0] ADDRESS_COEF_BLUE = 8'h28;

  localparam logic [31:0] ID_VALUE = 32'h4341_4301;
  localparam int HANDSHAKE_LIMIT = 200;

  logic        pll_ref_clk;
  logic [5:0]  pll_refdiv;
  logic [11:0] pll_fbdiv;
  logic [2:0]  pll_postdiv;
  logic        pll_clk;
  logic        pll_lock;
  logic        scan_clk;
  logic        test_mode;
  logic        scan_en;
  logic        core_clk;
  logic        axil_clk;
  logic        isp_clk;
  logic        axil_aclk;
  logic        core_rst_n;
  logic        axil_aresetn;
  logic        core_rst;
  logic        core_rst_early;
  logic        divider_rst;
  logic        pll_lock_sync;
  logic        axil_rst_seen;
  logic        axil_rst;
  logic        axil_rst_early;

  logic [7:0]  s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [7:0]  s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;

  logic        busy;
  logic [4:0]  error_events;
  logic        frame_start;
  logic        commit_pending;
  logic        ctrl_enable;
  logic [11:0] staged_width;
  logic [12:0] staged_height;
  logic [1:0]  staged_cfa_phase;
  logic        staged_bypass;
  logic [12:0] staged_stripe_offset;
  logic [13:0] staged_center_x;
  logic [12:0] staged_center_y;
  logic [31:0] staged_coef_red;
  logic [31:0] staged_coef_blue;

  // design under test
  isp_pll u_pll (
    .REFCLK(pll_ref_clk),
    .REFDIV(pll_refdiv),
    .FBDIV(pll_fbdiv),
    .POSTDIV(pll_postdiv),
    .CLKOUT(pll_clk),
    .LOCK(pll_lock)
  );

  cac_clocks u_clocks (
    .pll_clk(pll_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .divider_rst(divider_rst),
    .core_clk(core_clk),
    .axil_clk(axil_clk),
    .isp_clk(isp_clk),
    .axil_aclk(axil_aclk)
  );

  cac_resets u_resets (
    .core_clk(core_clk),
    .axil_clk(axil_clk),
    .core_rst_n(core_rst_n),
    .axil_aresetn(axil_aresetn),
    .pll_lock(pll_lock),
    .core_rst(core_rst),
    .core_rst_early(core_rst_early),
    .divider_rst(divider_rst),
    .pll_lock_sync(pll_lock_sync),
    .axil_rst_seen(axil_rst_seen),
    .axil_rst(axil_rst),
    .axil_rst_early(axil_rst_early)
  );

  cac_axil_regs u_axil (
    .axil_clk(axil_clk),
    .axil_rst(axil_rst),
    .axil_rst_early(axil_rst_early),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .axil_rst_seen(axil_rst_seen),
    .pll_lock_sync(pll_lock_sync),
    .busy(busy),
    .error_events(error_events),
    .frame_start(frame_start),
    .commit_pending(commit_pending),
    .ctrl_enable(ctrl_enable),
    .staged_width(staged_width),
    .staged_height(staged_height),
    .staged_cfa_phase(staged_cfa_phase),
    .staged_bypass(staged_bypass),
    .staged_stripe_offset(staged_stripe_offset),
    .staged_center_x(staged_center_x),
    .staged_center_y(staged_center_y),
    .staged_coef_red(staged_coef_red),
    .staged_coef_blue(staged_coef_blue)
  );

  // clocks
  initial begin
    pll_ref_clk = 1'b0;
    forever begin
      #5 pll_ref_clk = !pll_ref_clk;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #5 scan_clk = !scan_clk;
    end
  end

  // bookkeeping
  string test_name;
  int    test_errors;
  int    tests_passed;
  int    tests_failed;
  int    monitor_errors;
  int    core_cycle;
  int    axil_edges;
  int    strobe_run;
  int    strobe_count;
  int    strobe_bad_phase;
  int    strobe_bad_length;
  int    axil_reset_edges;
  int    axil_monitor_stage;
  logic  previous_core_rst;
  logic  previous_core_rst_early;
  logic  previous_axil_rst;
  logic  previous_axil_rst_early;

  task automatic fail(input string message);
    $error("%s: %s at %0t", test_name, message, $time);
    test_errors++;
  endtask

  task automatic begin_test(input string name);
    test_name = name;
    test_errors = 0;
    monitor_errors = 0;
  endtask

  task automatic end_test();
    int total;
    total = test_errors + monitor_errors;
    if (total == 0) begin
      $display("PASS %s", test_name);
      tests_passed++;
    end else begin
      $display("FAIL %s (%0d errors)", test_name, total);
      tests_failed++;
    end
  endtask

  // core cycle monitors, sampled mid-cycle
  always @(negedge core_clk) begin
    core_cycle++;

    if (u_axil.commit_strobe === 1'b1) begin
      if (strobe_run == 0 && u_clocks.divider !== 1'b0) begin
        strobe_bad_phase++;
      end
      strobe_run++;
    end else if (strobe_run != 0) begin
      strobe_count++;
      if (strobe_run != 1) begin
        strobe_bad_length++;
      end
      strobe_run = 0;
    end

    // core_rst_early must lead core_rst by one cycle and release with it
    // the checks start once the power-up state has passed the synchronizers
    if (core_cycle > 4 && core_rst === 1'b1 && previous_core_rst === 1'b0 && previous_core_rst_early !== 1'b1) begin
      $error("core_rst rose without core_rst_early a cycle ahead at %0t", $time);
      monitor_errors++;
    end
    if (core_cycle > 4 && core_rst_early !== core_rst && !(core_rst_early === 1'b1 && core_rst === 1'b0 && previous_core_rst === 1'b0)) begin
      if (!$isunknown({core_rst, core_rst_early})) begin
        $error("core reset pair out of step (rst %b early %b) at %0t", core_rst, core_rst_early, $time);
        monitor_errors++;
      end
    end
    previous_core_rst = core_rst;
    previous_core_rst_early = core_rst_early;

    // AXI handshakes must be closed at every AXI edge on which the logic is in reset
    // the first two AXI edges after the power-on divider reset still carry the powered-up
    // state of the reset pair, and the checks start after them
    if (axil_monitor_stage == 0 && divider_rst === 1'b1) begin
      axil_monitor_stage = 1;
    end else if (axil_monitor_stage > 0 && axil_monitor_stage < 3 && divider_rst === 1'b0 && u_clocks.divider === 1'b1) begin
      axil_monitor_stage++;
    end else if (axil_monitor_stage == 3 && u_clocks.divider === 1'b1) begin
      if (axil_rst === 1'b1 && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)) begin
        $error("AXI handshake open at an edge that resets the AXI logic at %0t", $time);
        monitor_errors++;
      end
      if (axil_rst === 1'b1 && previous_axil_rst === 1'b0 && previous_axil_rst_early !== 1'b1) begin
        $error("axil_rst rose without axil_rst_early one AXI cycle ahead at %0t", $time);
        monitor_errors++;
      end
      if (axil_rst === 1'b0 && axil_rst_early === 1'b1 && previous_axil_rst === 1'b1) begin
        $error("axil_rst_early released after axil_rst at %0t", $time);
        monitor_errors++;
      end
      if (axil_rst === 1'b1 && axil_rst_early !== 1'b1) begin
        $error("axil_rst_early released before axil_rst at %0t", $time);
        monitor_errors++;
      end
    end
    if (u_clocks.divider === 1'b1) begin
      if (axil_rst === 1'b1) begin
        axil_reset_edges++;
      end
      previous_axil_rst = axil_rst;
      previous_axil_rst_early = axil_rst_early;
    end
  end

  always @(posedge axil_aclk) begin
    axil_edges++;
  end

  // AXI master
  task automatic wait_axil_edge();
    @(posedge axil_aclk);
    #0.1;
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, input bit immediate = 1'b0);
    logic address_done;
    logic data_done;
    logic response_done;
    logic address_fire;
    logic data_fire;
    int   waited;
    if (!immediate) begin
      wait_axil_edge();
    end
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done)) begin
      @(negedge axil_aclk);
      address_fire = s_axil_awvalid && s_axil_awready;
      data_fire = s_axil_wvalid && s_axil_wready;
      wait_axil_edge();
      if (address_fire) begin
        s_axil_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_fire) begin
        s_axil_wvalid = 1'b0;
        data_done = 1'b1;
      end
      waited++;
      if (waited > HANDSHAKE_LIMIT) begin
        fail("write address or data never accepted");
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        response = 2'bxx;
        return;
      end
    end
    s_axil_bready = 1'b1;
    response_done = 1'b0;
    waited = 0;
    while (!response_done) begin
      @(negedge axil_aclk);
      if (s_axil_bvalid && s_axil_bready) begin
        response = s_axil_bresp;
        response_done = 1'b1;
      end
      wait_axil_edge();
      waited++;
      if (waited > HANDSHAKE_LIMIT) begin
        fail("write response never given");
        response = 2'bxx;
        response_done = 1'b1;
      end
    end
    s_axil_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                          input bit immediate = 1'b0);
    logic address_done;
    logic response_done;
    int   waited;
    if (!immediate) begin
      wait_axil_edge();
    end
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    address_done = 1'b0;
    waited = 0;
    while (!address_done) begin
      @(negedge axil_aclk);
      address_done = s_axil_arvalid && s_axil_arready;
      wait_axil_edge();
      waited++;
      if (waited > HANDSHAKE_LIMIT) begin
        fail("read address never accepted");
        address_done = 1'b1;
      end
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    response_done = 1'b0;
    waited = 0;
    while (!response_done) begin
      @(negedge axil_aclk);
      if (s_axil_rvalid && s_axil_rready) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
        response_done = 1'b1;
      end
      wait_axil_edge();
      waited++;
      if (waited > HANDSHAKE_LIMIT) begin
        fail("read response never given");
        data = 'x;
        response = 2'bxx;
        response_done = 1'b1;
      end
    end
    s_axil_rready = 1'b0;
  endtask

  task automatic check_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input logic [1:0] expected_response);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== expected_response) begin
      fail($sformatf("write 0x%02h data 0x%08h strobe %b answered %b, expected %b",
                     address, data, strobe, response, expected_response));
    end
  endtask

  task automatic check_read(input logic [7:0] address, input logic [31:0] expected_data,
                            input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (response !== expected_response || data !== expected_data) begin
      fail($sformatf("read 0x%02h gave 0x%08h %b, expected 0x%08h %b",
                     address, data, response, expected_data, expected_response));
    end
  endtask

  // core side stimulus
  task automatic wait_core_phase(input logic axil_edge_next);
    do begin
      @(posedge core_clk);
      #0.1;
    end while (u_clocks.divider !== axil_edge_next);
  endtask

  task automatic pulse_frame_start(input logic axil_edge_next);
    wait_core_phase(axil_edge_next);
    frame_start = 1'b1;
    @(posedge core_clk);
    #0.1;
    frame_start = 1'b0;
  endtask

  task automatic pulse_error(input logic [4:0] events, input logic axil_edge_next);
    wait_core_phase(axil_edge_next);
    error_events = events;
    @(posedge core_clk);
    #0.1;
    error_events = 5'd0;
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #0.1;
  endtask

  task automatic check_known(input string where);
    if ($isunknown({core_clk, axil_clk, isp_clk, axil_aclk, core_rst, core_rst_early, divider_rst,
                    pll_lock_sync, axil_rst_seen, axil_rst, axil_rst_early})) begin
      fail({"clock or reset unknown ", where});
    end
    if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid, s_axil_arready,
                    s_axil_rdata, s_axil_rresp, s_axil_rvalid})) begin
      fail({"AXI output unknown ", where});
    end
    if ($isunknown({commit_pending, ctrl_enable, staged_width, staged_height, staged_cfa_phase, staged_bypass,
                    staged_stripe_offset, staged_center_x, staged_center_y, staged_coef_red,
                    staged_coef_blue})) begin
      fail({"register output unknown ", where});
    end
  endtask

  task automatic check_defaults(input logic expect_pending);
    check_read(ADDRESS_ID, ID_VALUE, OKAY);
    check_read(ADDRESS_CTRL, {29'd0, expect_pending, 2'b00}, OKAY);
    check_read(ADDRESS_STATUS, {31'd0, pll_lock_sync}, OKAY);
    check_read(ADDRESS_WIDTH, 32'd1920, OKAY);
    check_read(ADDRESS_HEIGHT, 32'd1080, OKAY);
    check_read(ADDRESS_CFA_PHASE, 32'd0, OKAY);
    check_read(ADDRESS_STRIPE_OFFSET, 32'd0, OKAY);
    check_read(ADDRESS_CENTER_X, 32'd960, OKAY);
    check_read(ADDRESS_CENTER_Y, 32'd540, OKAY);
    check_read(ADDRESS_COEF_RED, 32'd0, OKAY);
    check_read(ADDRESS_COEF_BLUE, 32'd0, OKAY);
  endtask

  task automatic program_non_defaults();
    check_write(ADDRESS_CTRL, 32'h3, 4'hF, OKAY);
    check_write(ADDRESS_WIDTH, 32'd640, 4'hF, OKAY);
    check_write(ADDRESS_HEIGHT, 32'd480, 4'hF, OKAY);
    check_write(ADDRESS_CFA_PHASE, 32'd3, 4'hF, OKAY);
    check_write(ADDRESS_STRIPE_OFFSET, 32'd100, 4'hF, OKAY);
    check_write(ADDRESS_CENTER_X, 32'd320, 4'hF, OKAY);
    check_write(ADDRESS_CENTER_Y, 32'd240, 4'hF, OKAY);
    check_write(ADDRESS_COEF_RED, 32'h1234_5678, 4'hF, OKAY);
    check_write(ADDRESS_COEF_BLUE, 32'h9ABC_DEF0, 4'hF, OKAY);
  endtask

  task automatic wait_for(ref logic signal, input logic value, input int limit, input string what);
    int waited;
    waited = 0;
    while (signal !== value) begin
      @(posedge core_clk);
      #0.1;
      waited++;
      if (waited > limit) begin
        fail({"timed out waiting for ", what});
        return;
      end
    end
  endtask

  // tests
  realtime first_edge;
  realtime lock_time;
  int      edges_before;
  int      cycle_mark;
  int      pending_clear_cycle;
  int      width_reset_cycle;
  logic [31:0] read_data;
  logic [1:0]  read_response;
  logic [1:0]  write_response;

  initial begin
    tests_passed = 0;
    tests_failed = 0;
    core_cycle = 0;
    axil_edges = 0;
    strobe_run = 0;
    strobe_count = 0;
    strobe_bad_phase = 0;
    strobe_bad_length = 0;
    axil_reset_edges = 0;
    axil_monitor_stage = 0;
    monitor_errors = 0;
    test_name = "power on";

    pll_refdiv = 6'd1;
    pll_fbdiv = 12'd10;
    pll_postdiv = 3'd1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    core_rst_n = 1'b0;
    axil_aresetn = 1'b0;
    s_axil_awaddr = 8'd0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = 32'd0;
    s_axil_wstrb = 4'd0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = 8'd0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    busy = 1'b0;
    error_events = 5'd0;
    frame_start = 1'b0;

    // power on: joint reset, then AXI runs before lock
    begin_test("power-on joint reset and AXI access before lock");
    #43.3;
    core_rst_n = 1'b1;
    axil_aresetn = 1'b1;
    wait_for(axil_rst, 1'b0, 200, "AXI reset release after power on");
    if (pll_lock_sync !== 1'b0 || core_rst !== 1'b1) begin
      fail("PLL already locked or core out of reset when AXI came out of reset");
    end
    check_known("after AXI release");
    edges_before = axil_edges;
    #40;
    if (axil_edges - edges_before < 19 || axil_edges - edges_before > 21) begin
      fail($sformatf("%0d AXI clock edges in 40 ns before lock", axil_edges - edges_before));
    end
    check_read(ADDRESS_STATUS, 32'd0, OKAY);
    check_read(ADDRESS_ID, ID_VALUE, OKAY);
    check_write(ADDRESS_CENTER_X, 32'd100, 4'hF, OKAY);
    check_read(ADDRESS_CENTER_X, 32'd100, OKAY);
    check_write(ADDRESS_CENTER_X, 32'd960, 4'hF, OKAY);
    end_test();

    // lock and core release
    begin_test("PLL lock and core reset release");
    wait_for(pll_lock, 1'b1, 1000, "PLL lock");
    lock_time = $realtime;
    if (lock_time < 320.0 || lock_time > 340.0) begin
      fail($sformatf("lock at %0t, expected 32 reference cycles after the straps", lock_time));
    end
    @(posedge pll_clk);
    first_edge = $realtime;
    @(posedge pll_clk);
    if ($realtime - first_edge < 0.999 || $realtime - first_edge > 1.001) begin
      fail($sformatf("PLL period %0t", $realtime - first_edge));
    end
    wait_for(core_rst, 1'b0, 20, "core reset release after lock");
    check_known("after core release");
    check_read(ADDRESS_STATUS, 32'd1, OKAY);
    end_test();

    begin_test("reset values");
    check_defaults(1'b1);
    if (staged_width !== 12'd1920 || staged_height !== 13'd1080 || staged_center_x !== 14'd960
        || staged_center_y !== 13'd540 || ctrl_enable !== 1'b0 || staged_bypass !== 1'b0) begin
      fail("staged outputs differ from the reset values");
    end
    pulse_frame_start(1'b0);
    check_read(ADDRESS_CTRL, 32'd0, OKAY);
    end_test();

    begin_test("access types");
    check_write(ADDRESS_ID, 32'hFFFF_FFFF, 4'hF, OKAY);
    check_read(ADDRESS_ID, ID_VALUE, OKAY);
    check_write(ADDRESS_CTRL, 32'hFFFF_FFFB, 4'hF, OKAY);
    check_read(ADDRESS_CTRL, 32'h3, OKAY);
    if (ctrl_enable !== 1'b1 || staged_bypass !== 1'b1) begin
      fail("CTRL outputs not set");
    end
    check_write(ADDRESS_CTRL, 32'h0, 4'hF, OKAY);
    check_read(ADDRESS_CTRL, 32'h0, OKAY);
    check_write(ADDRESS_STATUS, 32'hFFFF_E0FF, 4'hF, OKAY);
    check_read(ADDRESS_STATUS, 32'h1, OKAY);
    busy = 1'b1;
    check_read(ADDRESS_STATUS, 32'h3, OKAY);
    busy = 1'b0;
    check_write(ADDRESS_CFA_PHASE, 32'hFFFF_FFFF, 4'hF, OKAY);
    check_read(ADDRESS_CFA_PHASE, 32'h3, OKAY);
    check_write(ADDRESS_STRIPE_OFFSET, 32'hFFFF_FFFF, 4'hF, OKAY);
    check_read(ADDRESS_STRIPE_OFFSET, 32'h1FFF, OKAY);
    check_write(ADDRESS_CENTER_X, 32'hFFFF_FFFF, 4'hF, OKAY);
    check_read(ADDRESS_CENTER_X, 32'h3FFF, OKAY);
    check_write(ADDRESS_CENTER_Y, 32'hFFFF_FFFF, 4'hF, OKAY);
    check_read(ADDRESS_CENTER_Y, 32'h1FFF, OKAY);
    check_write(ADDRESS_COEF_RED, 32'hFFFF_FFFF, 4'hF, OKAY);
    check_read(ADDRESS_COEF_RED, 32'hFFFF_FFFF, OKAY);
    check_write(ADDRESS_COEF_BLUE, 32'hFFFF_FFFF, 4'hF, OKAY);
    check_read(ADDRESS_COEF_BLUE, 32'hFFFF_FFFF, OKAY);
    check_write(ADDRESS_WIDTH, 32'd2048, 4'hF, OKAY);
    check_read(ADDRESS_WIDTH, 32'd2048, OKAY);
    check_write(ADDRESS_HEIGHT, 32'd8191, 4'hF, OKAY);
    check_read(ADDRESS_HEIGHT, 32'd8191, OKAY);
    if (staged_cfa_phase !== 2'd3 || staged_stripe_offset !== 13'h1FFF || staged_center_x !== 14'h3FFF
        || staged_center_y !== 13'h1FFF || staged_coef_red !== 32'hFFFF_FFFF || staged_coef_blue !== 32'hFFFF_FFFF
        || staged_width !== 12'd2048 || staged_height !== 13'd8191) begin
      fail("staged outputs do not follow the registers");
    end
    check_write(ADDRESS_CFA_PHASE, 32'h0, 4'hF, OKAY);
    check_write(ADDRESS_STRIPE_OFFSET, 32'h0, 4'hF, OKAY);
    check_write(ADDRESS_CENTER_X, 32'h0, 4'hF, OKAY);
    check_write(ADDRESS_CENTER_Y, 32'h0, 4'hF, OKAY);
    check_write(ADDRESS_COEF_RED, 32'h0, 4'hF, OKAY);
    check_write(ADDRESS_COEF_BLUE, 32'h0, 4'hF, OKAY);
    check_read(ADDRESS_CFA_PHASE, 32'h0, OKAY);
    check_read(ADDRESS_STRIPE_OFFSET, 32'h0, OKAY);
    check_read(ADDRESS_CENTER_X, 32'h0, OKAY);
    check_read(ADDRESS_CENTER_Y, 32'h0, OKAY);
    check_read(ADDRESS_COEF_RED, 32'h0, OKAY);
    check_read(ADDRESS_COEF_BLUE, 32'h0, OKAY);
    end_test();

    begin_test("partial strobes");
    check_write(ADDRESS_COEF_RED, 32'h1122_3344, 4'hF, OKAY);
    check_write(ADDRESS_COEF_RED, 32'hAABB_CCDD, 4'b0101, OKAY);
    check_read(ADDRESS_COEF_RED, 32'h11BB_33DD, OKAY);
    check_write(ADDRESS_COEF_RED, 32'hAABB_CCDD, 4'b1010, OKAY);
    check_read(ADDRESS_COEF_RED, 32'hAABB_CCDD, OKAY);
    check_write(ADDRESS_COEF_BLUE, 32'h5566_7788, 4'b0000, OKAY);
    check_read(ADDRESS_COEF_BLUE, 32'h0, OKAY);
    check_write(ADDRESS_WIDTH, 32'd1920, 4'hF, OKAY);
    check_write(ADDRESS_WIDTH, 32'h0000_0040, 4'b0001, OKAY);
    check_read(ADDRESS_WIDTH, 32'h740, OKAY);
    check_write(ADDRESS_WIDTH, 32'h0000_0900, 4'b0010, SLVERR);
    check_read(ADDRESS_WIDTH, 32'h740, OKAY);
    check_write(ADDRESS_WIDTH, 32'h0000_0041, 4'b0001, SLVERR);
    check_read(ADDRESS_WIDTH, 32'h740, OKAY);
    check_write(ADDRESS_WIDTH, 32'h0001_0000, 4'b0100, SLVERR);
    check_read(ADDRESS_WIDTH, 32'h740, OKAY);
    check_write(ADDRESS_WIDTH, 32'h0001_0780, 4'b0011, OKAY);
    check_read(ADDRESS_WIDTH, 32'd1920, OKAY);
    check_write(ADDRESS_WIDTH, 32'd1920, 4'hF, OKAY);
    check_write(ADDRESS_CTRL, 32'h7, 4'b1110, OKAY);
    check_read(ADDRESS_CTRL, 32'h0, OKAY);
    check_write(ADDRESS_CENTER_X, 32'hFFFF_FF23, 4'b0001, OKAY);
    check_read(ADDRESS_CENTER_X, 32'h23, OKAY);
    check_write(ADDRESS_CENTER_X, 32'hFFFF_FFFF, 4'b0010, OKAY);
    check_read(ADDRESS_CENTER_X, 32'h3F23, OKAY);
    check_write(ADDRESS_STATUS, 32'h0000_1F00, 4'b1101, OKAY);
    end_test();

    begin_test("unmapped addresses");
    check_read(8'h2C, 32'd0, SLVERR);
    check_read(8'h40, 32'd0, SLVERR);
    check_read(8'hFC, 32'd0, SLVERR);
    check_write(8'h2C, 32'hFFFF_FFFF, 4'hF, SLVERR);
    check_write(8'h80, 32'hFFFF_FFFF, 4'hF, SLVERR);
    check_read(ADDRESS_COEF_BLUE, 32'h0, OKAY);
    check_read(ADDRESS_ID, ID_VALUE, OKAY);
    check_read(ADDRESS_CTRL, 32'h0, OKAY);
    end_test();

    begin_test("WIDTH and HEIGHT range");
    check_write(ADDRESS_WIDTH, 32'd1000, 4'hF, OKAY);
    check_write(ADDRESS_WIDTH, 32'd15, 4'hF, SLVERR);
    check_write(ADDRESS_WIDTH, 32'd14, 4'hF, SLVERR);
    check_write(ADDRESS_WIDTH, 32'd0, 4'hF, SLVERR);
    check_write(ADDRESS_WIDTH, 32'd2050, 4'hF, SLVERR);
    check_write(ADDRESS_WIDTH, 32'd2047, 4'hF, SLVERR);
    check_write(ADDRESS_WIDTH, 32'd4096 + 32'd1000, 4'hF, SLVERR);
    check_write(ADDRESS_WIDTH, 32'h8000_03E8, 4'hF, SLVERR);
    check_read(ADDRESS_WIDTH, 32'd1000, OKAY);
    check_write(ADDRESS_WIDTH, 32'd16, 4'hF, OKAY);
    check_read(ADDRESS_WIDTH, 32'd16, OKAY);
    check_write(ADDRESS_WIDTH, 32'd2048, 4'hF, OKAY);
    check_read(ADDRESS_WIDTH, 32'd2048, OKAY);
    check_write(ADDRESS_HEIGHT, 32'd500, 4'hF, OKAY);
    check_write(ADDRESS_HEIGHT, 32'd11, 4'hF, SLVERR);
    check_write(ADDRESS_HEIGHT, 32'd0, 4'hF, SLVERR);
    check_write(ADDRESS_HEIGHT, 32'd8192, 4'hF, SLVERR);
    check_write(ADDRESS_HEIGHT, 32'd8192 + 32'd500, 4'hF, SLVERR);
    check_read(ADDRESS_HEIGHT, 32'd500, OKAY);
    check_write(ADDRESS_HEIGHT, 32'd12, 4'hF, OKAY);
    check_read(ADDRESS_HEIGHT, 32'd12, OKAY);
    check_write(ADDRESS_HEIGHT, 32'd13, 4'hF, OKAY);
    check_read(ADDRESS_HEIGHT, 32'd13, OKAY);
    check_write(ADDRESS_WIDTH, 32'd1920, 4'hF, OKAY);
    check_write(ADDRESS_HEIGHT, 32'd1080, 4'hF, OKAY);
    end_test();

    begin_test("simultaneous write and read");
    check_write(ADDRESS_COEF_BLUE, 32'h0101_0101, 4'hF, OKAY);
    fork
      begin
        axi_write(ADDRESS_COEF_BLUE, 32'hCAFE_F00D, 4'hF, write_response);
      end
      begin
        axi_read(ADDRESS_COEF_BLUE, read_data, read_response);
      end
      begin
        wait_axil_edge();
        @(negedge axil_aclk);
        if (!(s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready && s_axil_arvalid && s_axil_arready)) begin
          fail("write and read not accepted in the same cycle");
        end
      end
    join
    if (write_response !== OKAY || read_response !== OKAY || read_data !== 32'hCAFE_F00D) begin
      fail($sformatf("read beside a write gave 0x%08h %b", read_data, read_response));
    end
    pulse_error(5'b00100, 1'b0);
    check_read(ADDRESS_STATUS, 32'h0000_0401, OKAY);
    fork
      axi_write(ADDRESS_STATUS, 32'h0000_0400, 4'h2, write_response);
      axi_read(ADDRESS_STATUS, read_data, read_response);
    join
    if (write_response !== OKAY || read_response !== OKAY || read_data !== 32'h0000_0001) begin
      fail($sformatf("STATUS read beside its clear gave 0x%08h", read_data));
    end
    fork
      axi_write(ADDRESS_CTRL, 32'h4, 4'h1, write_response);
      axi_read(ADDRESS_CTRL, read_data, read_response);
    join
    if (read_data !== 32'h4) begin
      fail($sformatf("CTRL read beside a commit gave 0x%08h", read_data));
    end
    pulse_frame_start(1'b1);
    check_read(ADDRESS_CTRL, 32'h0, OKAY);
    end_test();

    begin_test("commit strobe and start of frame on both AXI phases");
    strobe_count = 0;
    strobe_bad_phase = 0;
    strobe_bad_length = 0;
    for (int phase = 0; phase < 2; phase++) begin
      check_write(ADDRESS_CTRL, 32'h4, 4'h1, OKAY);
      wait_core_cycles(3);
      if (commit_pending !== 1'b1) begin
        fail("commit not pending after COMMIT write");
      end
      check_read(ADDRESS_CTRL, 32'h4, OKAY);
      check_write(ADDRESS_CTRL, 32'h0, 4'h1, OKAY);
      check_read(ADDRESS_CTRL, 32'h4, OKAY);
      pulse_frame_start(phase[0]);
      if (commit_pending !== 1'b0) begin
        fail($sformatf("start of frame on phase %0d did not clear the commit", phase));
      end
      check_read(ADDRESS_CTRL, 32'h0, OKAY);
    end
    // a commit that meets a start of frame stays pending for the next one
    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 1) begin
        check_write(ADDRESS_CTRL, 32'h4, 4'h1, OKAY);
        wait_core_cycles(3);
      end
      fork
        check_write(ADDRESS_CTRL, 32'h4, 4'h1, OKAY);
        begin
          do begin
            @(posedge core_clk);
            #0.1;
          end while (u_axil.commit_strobe !== 1'b1);
          frame_start = 1'b1;
          @(posedge core_clk);
          #0.1;
          frame_start = 1'b0;
        end
      join
      if (commit_pending !== 1'b1) begin
        fail($sformatf("commit lost when it met a start of frame (pending before: %0d)", phase));
      end
      pulse_frame_start(1'b1);
      if (commit_pending !== 1'b0) begin
        fail("commit not taken at the following start of frame");
      end
    end
    wait_core_cycles(4);
    if (strobe_count != 5 || strobe_bad_length != 0 || strobe_bad_phase != 0) begin
      fail($sformatf("%0d commit strobes, %0d not one core cycle long, %0d off phase",
                     strobe_count, strobe_bad_length, strobe_bad_phase));
    end
    end_test();

    begin_test("sticky status bits");
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      for (int phase = 0; phase < 2; phase++) begin
        pulse_error(5'(1 << bit_index), phase[0]);
        check_read(ADDRESS_STATUS, 32'h1 | (32'h100 << bit_index), OKAY);
        check_write(ADDRESS_STATUS, 32'h100 << bit_index, 4'h2, OKAY);
        check_read(ADDRESS_STATUS, 32'h1, OKAY);
      end
    end
    pulse_error(5'b10101, 1'b1);
    check_write(ADDRESS_STATUS, 32'h0000_0500, 4'h2, OKAY);
    check_read(ADDRESS_STATUS, 32'h0000_1001, OKAY);
    check_write(ADDRESS_STATUS, 32'h0000_1000, 4'h1, OKAY);
    check_read(ADDRESS_STATUS, 32'h0000_1001, OKAY);
    fork
      check_write(ADDRESS_STATUS, 32'h0000_1000, 4'h2, OKAY);
      begin
        do begin
          @(posedge core_clk);
          #0.1;
        end while (u_axil.clear_now === 5'd0);
        error_events = 5'b10000;
        @(posedge core_clk);
        #0.1;
        error_events = 5'd0;
      end
    join
    check_read(ADDRESS_STATUS, 32'h0000_1001, OKAY);
    check_write(ADDRESS_STATUS, 32'h0000_1F00, 4'h2, OKAY);
    check_read(ADDRESS_STATUS, 32'h1, OKAY);
    end_test();

    begin_test("AXI reset alone");
    program_non_defaults();
    pulse_error(5'b00011, 1'b0);
    check_write(ADDRESS_CTRL, 32'h7, 4'h1, OKAY);
    wait_core_cycles(3);
    if (commit_pending !== 1'b1 || u_axil.reset_armed !== 1'b0) begin
      fail("commit not pending from the register before the AXI reset");
    end
    pending_clear_cycle = -1;
    width_reset_cycle = -1;
    edges_before = axil_edges;
    #0.37;
    axil_aresetn = 1'b0;
    fork
      begin
        cycle_mark = core_cycle;
        while ((pending_clear_cycle < 0 || width_reset_cycle < 0) && core_cycle - cycle_mark < 60) begin
          @(negedge core_clk);
          if (pending_clear_cycle < 0 && commit_pending === 1'b0) begin
            pending_clear_cycle = core_cycle;
          end
          if (width_reset_cycle < 0 && staged_width === 12'd1920) begin
            width_reset_cycle = core_cycle;
          end
        end
      end
      #30;
    join
    if (pending_clear_cycle < 0 || width_reset_cycle < 0) begin
      fail("commit pending or staged registers never cleared by the AXI reset");
    end else if (pending_clear_cycle > width_reset_cycle) begin
      fail($sformatf("commit pending cleared %0d core cycles after the staged registers reset",
                     pending_clear_cycle - width_reset_cycle));
    end else begin
      $display("commit pending cleared %0d core cycles before the staged registers reset",
               width_reset_cycle - pending_clear_cycle);
    end
    if (core_rst !== 1'b0 || divider_rst !== 1'b0) begin
      fail("AXI reset alone reached the core or divider reset");
    end
    if (axil_edges - edges_before < 14) begin
      fail("AXI clock stopped during AXI reset alone");
    end
    // an access waits from the first cycle after the reset input rises
    @(posedge axil_aclk);
    #0.1;
    axil_aresetn = 1'b1;
    fork
      check_write(ADDRESS_CENTER_Y, 32'd77, 4'hF, OKAY);
      check_read(ADDRESS_CENTER_Y, 32'd77, OKAY);
    join
    if (ctrl_enable !== 1'b1) begin
      fail("ENABLE cleared by the AXI reset alone");
    end
    check_read(ADDRESS_CTRL, 32'h1, OKAY);
    check_read(ADDRESS_STATUS, 32'h1, OKAY);
    check_write(ADDRESS_CENTER_Y, 32'd540, 4'hF, OKAY);
    check_write(ADDRESS_CTRL, 32'h0, 4'h1, OKAY);
    check_defaults(1'b0);
    end_test();

    begin_test("access in the first cycle after the AXI reset ends");
    axil_aresetn = 1'b0;
    wait_for(axil_rst, 1'b1, 50, "AXI reset");
    axil_aresetn = 1'b1;
    wait_for(axil_rst, 1'b0, 50, "AXI reset release");
    fork
      axi_write(ADDRESS_COEF_RED, 32'h0BAD_BEEF, 4'hF, write_response, 1'b1);
      axi_read(ADDRESS_COEF_RED, read_data, read_response, 1'b1);
    join
    if (write_response !== OKAY || read_response !== OKAY || read_data !== 32'h0BAD_BEEF) begin
      fail($sformatf("first access after reset gave %b, 0x%08h %b", write_response, read_data, read_response));
    end
    check_read(ADDRESS_COEF_RED, 32'h0BAD_BEEF, OKAY);
    check_write(ADDRESS_COEF_RED, 32'h0, 4'hF, OKAY);
    end_test();

    begin_test("core reset alone");
    pulse_frame_start(1'b0);
    pulse_error(5'b01000, 1'b1);
    check_write(ADDRESS_CTRL, 32'h1, 4'hF, OKAY);
    wait_core_cycles(2);
    if (commit_pending !== 1'b0) begin
      fail("commit pending before the core reset");
    end
    #0.61;
    core_rst_n = 1'b0;
    wait_for(core_rst, 1'b1, 10, "core reset");
    edges_before = axil_edges;
    check_write(ADDRESS_CENTER_X, 32'd333, 4'hF, OKAY);
    check_read(ADDRESS_CENTER_X, 32'd333, OKAY);
    check_read(ADDRESS_CTRL, 32'h4, OKAY);
    check_read(ADDRESS_STATUS, 32'h1, OKAY);
    check_write(ADDRESS_CTRL, 32'h1, 4'h1, OKAY);
    check_read(ADDRESS_CTRL, 32'h4, OKAY);
    #20;
    if (axil_edges - edges_before < 20) begin
      fail($sformatf("only %0d AXI clock edges during the core reset", axil_edges - edges_before));
    end
    if (axil_rst !== 1'b0 || divider_rst !== 1'b0) begin
      fail("core reset alone reached the AXI or divider reset");
    end
    core_rst_n = 1'b1;
    wait_for(core_rst, 1'b0, 10, "core reset release");
    check_read(ADDRESS_CENTER_X, 32'd333, OKAY);
    check_read(ADDRESS_CTRL, 32'h4, OKAY);
    pulse_frame_start(1'b1);
    check_read(ADDRESS_CTRL, 32'h0, OKAY);
    check_write(ADDRESS_CTRL, 32'h1, 4'h1, OKAY);
    check_read(ADDRESS_CTRL, 32'h1, OKAY);
    check_write(ADDRESS_CENTER_X, 32'd960, 4'hF, OKAY);
    check_write(ADDRESS_CTRL, 32'h0, 4'hF, OKAY);
    end_test();

    begin_test("joint reset released together");
    program_non_defaults();
    pulse_frame_start(1'b0);
    pulse_error(5'b00001, 1'b0);
    #0.23;
    core_rst_n = 1'b0;
    axil_aresetn = 1'b0;
    wait_for(divider_rst, 1'b1, 10, "divider reset");
    #5;
    edges_before = axil_edges;
    #40;
    if (axil_edges != edges_before) begin
      fail("AXI clock ran during the divider reset");
    end
    axil_reset_edges = 0;
    core_rst_n = 1'b1;
    axil_aresetn = 1'b1;
    wait_for(divider_rst, 1'b0, 10, "divider reset release");
    wait_for(axil_rst, 1'b1, 20, "AXI reset after the divider restarts");
    wait_for(axil_rst, 1'b0, 40, "AXI reset release");
    wait_for(core_rst, 1'b0, 40, "core reset release");
    if (axil_reset_edges < 3) begin
      fail($sformatf("AXI logic saw %0d reset edges", axil_reset_edges));
    end else begin
      $display("AXI logic saw %0d reset edges after the joint reset", axil_reset_edges);
    end
    check_known("after the joint reset");
    check_defaults(1'b1);
    end_test();

    begin_test("PLL relock holds the core in reset");
    pulse_frame_start(1'b1);
    pll_fbdiv = 12'd8;
    wait_for(pll_lock, 1'b0, 40, "lock loss");
    wait_for(core_rst, 1'b1, 10, "core reset on lock loss");
    check_read(ADDRESS_STATUS, 32'h0, OKAY);
    wait_for(pll_lock, 1'b1, 500, "relock");
    @(posedge pll_clk);
    first_edge = $realtime;
    @(posedge pll_clk);
    if ($realtime - first_edge < 1.249 || $realtime - first_edge > 1.251) begin
      fail($sformatf("PLL period %0t with feedback divider 8", $realtime - first_edge));
    end
    wait_for(core_rst, 1'b0, 10, "core reset release after relock");
    check_read(ADDRESS_STATUS, 32'h1, OKAY);
    check_read(ADDRESS_CTRL, 32'h4, OKAY);
    check_known("after relock");
    end_test();

    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed != 0) begin
      $fatal(1, "control unit tests failed");
    end
    $finish;
  end

  initial begin
    #20000;
    $fatal(1, "control unit tests timed out");
  end

endmodule

`timescale 1ns/1ps

module isp_cac_tb;

  localparam real FABRIC_PERIOD_NS = 0.9091;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam real CORE_PERIOD_NS = 1.0;
  localparam real AXIL_PERIOD_NS = 2.0;
  localparam real PERIOD_TOLERANCE_NS = 0.001;
  // test actions land just ahead of the drivers in the same cycle, so a beat or an access can follow a reset release at once
  localparam real CONTROL_NS = 0.05;
  localparam real DRIVE_NS = 0.1;
  // two synchronizer edges, the registered early reset, then the port flop closes with the internal reset
  localparam int RESET_CLOSE_EDGES = 5;
  localparam int MAX_ERRORS = 30;
  localparam real STALL_LIMIT_NS = 5000.0;
  localparam int AXIL_TIMEOUT_CYCLES = 200;
  // Core cycles from the handshake of a register access to the input handshake of a beat whose effect meets
  // that access in one core cycle, with the input idle. A write is performed on the next clk_axil edge and its
  // strobe to the core follows that edge, and a read takes its data on that edge. A beat is decided in the cycle
  // after its handshake, and its error bit or the copy of its start of frame follows on the second edge.
  localparam int MEET_CLEAR = 1;
  localparam int MEET_READ = 0;
  localparam int MEET_COMMIT = 1;
  localparam int MEET_STAGED = 0;
  localparam int MEET_ENABLE = 2;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_WIDTH = 8'h0C;
  localparam logic [7:0] ADDR_HEIGHT = 8'h10;
  localparam logic [7:0] ADDR_CFA_PHASE = 8'h14;
  localparam logic [7:0] ADDR_STRIPE_OFFSET = 8'h18;
  localparam logic [7:0] ADDR_CENTER_X = 8'h1C;
  localparam logic [7:0] ADDR_CENTER_Y = 8'h20;
  localparam logic [7:0] ADDR_COEF_RED = 8'h24;
  localparam logic [7:0] ADDR_COEF_BLUE = 8'h28;

  localparam logic [31:0] ID_VALUE = 32'h4341_4301;
  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_BYPASS = 32'h2;
  localparam logic [31:0] CTRL_COMMIT = 32'h4;
  localparam logic [31:0] STATUS_LOCK = 32'h1;
  localparam logic [31:0] STATUS_BUSY = 32'h2;
  localparam logic [31:0] ERR_SHORT_LINE = 32'h100;
  localparam logic [31:0] ERR_LONG_LINE = 32'h200;
  localparam logic [31:0] ERR_SOF_IN_LINE = 32'h400;
  localparam logic [31:0] ERR_SHORT_FRAME = 32'h800;
  localparam logic [31:0] ERR_NO_SOF = 32'h1000;
  localparam logic [31:0] STICKY_MASK = 32'h1F00;
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  localparam int FRAME_CLEAN = 0;
  localparam int FRAME_SHORT_LINE = 1;
  localparam int FRAME_LONG_LINE = 2;
  localparam int FRAME_SOF_IN_LINE = 3;
  localparam int FRAME_TRUNCATED = 4;

  logic [31:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tuser;
  logic s_axis_tlast;
  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tuser;
  wire m_axis_tlast;
  logic m_axis_tready;
  logic core_rst_n;
  wire isp_clk;
  logic [255:0] ptn_data;
  logic [31:0] ptn_strb;
  logic ptn_valid;
  wire ptn_credit;
  wire [255:0] pts_data;
  wire [31:0] pts_strb;
  wire pts_valid;
  logic pts_credit;
  logic ptn_rst_n;
  logic fabric_clk;
  logic pll_ref_clk;
  logic [5:0] pll_refdiv;
  logic [11:0] pll_fbdiv;
  logic [2:0] pll_postdiv;
  logic scan_clk;
  logic test_mode;
  logic scan_en;
  logic [2:0] scan_in;
  wire [2:0] scan_out;
  wire axil_aclk;
  logic axil_aresetn;
  logic [7:0] s_axil_awaddr;
  logic s_axil_awvalid;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready;
  logic [7:0] s_axil_araddr;
  logic s_axil_arvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready;

  isp_cac dut (
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .core_rst_n(core_rst_n),
    .isp_clk(isp_clk),
    .ptn_data(ptn_data),
    .ptn_strb(ptn_strb),
    .ptn_valid(ptn_valid),
    .ptn_credit(ptn_credit),
    .pts_data(pts_data),
    .pts_strb(pts_strb),
    .pts_valid(pts_valid),
    .pts_credit(pts_credit),
    .ptn_rst_n(ptn_rst_n),
    .fabric_clk(fabric_clk),
    .pll_ref_clk(pll_ref_clk),
    .pll_refdiv(pll_refdiv),
    .pll_fbdiv(pll_fbdiv),
    .pll_postdiv(pll_postdiv),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .axil_aclk(axil_aclk),
    .axil_aresetn(axil_aresetn),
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
    .s_axil_rready(s_axil_rready)
  );

  // results

  string test_name;
  string case_directory;
  int error_count = 0;
  int frames_finished = 0;
  int frames_dropped = 0;
  int beats_compared = 0;
  int beats_unchecked = 0;
  int fabric_beats_checked = 0;
  real time_limit_ns = 0.0;

  function automatic void fail(input string check, input string message);
    error_count++;
    $display("ERROR at %0.3f ns [%s] %s", $realtime, check, message);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors in test %s", error_count, test_name);
      $error("bench failed");
      $finish;
    end
  endfunction

  task automatic finish_bench();
    $display("NOTE %0d frames out, %0d dropped by reset, %0d beats compared, %0d beats of errored rows framing only, %0d fabric beats",
      frames_finished, frames_dropped, beats_compared, beats_unchecked, fabric_beats_checked);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      $error("bench failed");
    end
    $finish;
  endtask

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // a zero state would stay zero
  function automatic logic [31:0] seeded_state(input logic [31:0] state, input logic [31:0] seed);
    logic [31:0] value;
    value = next_random(state ^ (seed * 32'h9E37_79B9));
    return value == 0 ? state : value;
  endfunction

  // clocks and static inputs

  real reference_period_ns = 0.0;

  initial begin
    reference_period_ns = 10.0;
    void'($value$plusargs("period_ns=%f", reference_period_ns));
    pll_ref_clk = 1'b0;
    forever begin
      #(reference_period_ns / 2.0);
      pll_ref_clk = !pll_ref_clk;
    end
  end

  initial begin
    fabric_clk = 1'b0;
    forever begin
      #(FABRIC_PERIOD_NS / 2.0);
      fabric_clk = !fabric_clk;
    end
  end

  // a tester clock may run on scan_clk in function mode, where the mux must keep it out of clk_core
  initial begin
    scan_clk = 1'b0;
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = !scan_clk;
    end
  end

  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 3'b000;
    core_rst_n = 1'b0;
    axil_aresetn = 1'b0;
    ptn_rst_n = 1'b0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    ptn_data = '0;
    ptn_strb = '0;
    ptn_valid = 1'b0;
    pts_credit = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  end

  // core cycle count

  longint core_cycle = 0;
  realtime core_rise_time = 0.0;
  realtime core_period_ns = 1.0;
  realtime axil_rise_time = 0.0;

  always @(posedge isp_clk) begin
    if (core_cycle > 0) begin
      core_period_ns = $realtime - core_rise_time;
    end
    core_rise_time = $realtime;
    core_cycle = core_cycle + 1;
  end

  always @(posedge axil_aclk) begin
    axil_rise_time = $realtime;
  end

  // PLL straps
  // Each set gives 1.0 GHz from 100 MHz, and together they set every strap bit at least once.

  task automatic select_straps(input string name);
    if (name inside {"backpressure", "errors", "core_reset", "joint_reset", "commit"}) begin
      pll_refdiv = 6'd63;
      pll_fbdiv = 12'd3780;
      pll_postdiv = 3'd6;
    end else if (name inside {"sizes", "axil", "axil_reset", "meetings", "fade"}) begin
      pll_refdiv = 6'd9;
      pll_fbdiv = 12'd630;
      pll_postdiv = 3'd7;
    end else begin
      pll_refdiv = 6'd1;
      pll_fbdiv = 12'd10;
      pll_postdiv = 3'd1;
    end
  endtask

  // clock periods once the PLL has locked

  bit clock_checks_armed = 0;
  int clock_faults = 0;
  realtime core_check_time = 0.0;
  realtime axil_check_time = 0.0;

  function automatic void check_period(input string clock, input realtime measured, input real expected);
    if (measured < expected - PERIOD_TOLERANCE_NS || measured > expected + PERIOD_TOLERANCE_NS) begin
      clock_faults++;
      if (clock_faults <= 4) begin
        fail("clock", $sformatf("%s period %0.4f ns, expected %0.3f ns (refdiv %0d fbdiv %0d postdiv %0d)", clock, measured,
          expected, pll_refdiv, pll_fbdiv, pll_postdiv));
      end
    end
  endfunction

  always @(posedge isp_clk) begin
    if (clock_checks_armed && core_check_time > 0.0) begin
      check_period("isp_clk", $realtime - core_check_time, CORE_PERIOD_NS);
    end
    core_check_time = $realtime;
  end

  // axil_aclk stops during a joint reset, so only periods between two edges outside any reset are compared
  bit axil_edge_clear = 0;

  always @(posedge axil_aclk) begin
    if (clock_checks_armed && axil_edge_clear && axil_aresetn && core_rst_n) begin
      check_period("axil_aclk", $realtime - axil_check_time, AXIL_PERIOD_NS);
    end
    axil_edge_clear = axil_aresetn && core_rst_n;
    axil_check_time = $realtime;
  end

  // register shadow

  logic [31:0] shadow_register [0:10];
  bit shadow_pending = 0;
  // a core reset arms the staged set by itself, and an AXI reset does not drop that arm
  bit shadow_armed = 0;
  logic [31:0] expected_sticky = '0;
  bit enable_known_off = 0;

  function automatic void shadow_defaults();
    foreach (shadow_register[index]) begin
      shadow_register[index] = '0;
    end
    shadow_register[ADDR_WIDTH >> 2] = 32'd1920;
    shadow_register[ADDR_HEIGHT >> 2] = 32'd1080;
    shadow_register[ADDR_CENTER_X >> 2] = 32'd960;
    shadow_register[ADDR_CENTER_Y >> 2] = 32'd540;
  endfunction

  function automatic bit address_mapped(input logic [7:0] address);
    return address[1:0] == 2'b00 && address <= ADDR_COEF_BLUE;
  endfunction

  function automatic logic [31:0] field_mask(input logic [7:0] address);
    case (address)
      ADDR_CTRL: return 32'h3;
      ADDR_WIDTH: return 32'hFFF;
      ADDR_HEIGHT: return 32'h1FFF;
      ADDR_CFA_PHASE: return 32'h3;
      ADDR_STRIPE_OFFSET: return 32'h1FFF;
      ADDR_CENTER_X: return 32'h3FFF;
      ADDR_CENTER_Y: return 32'h1FFF;
      ADDR_COEF_RED: return 32'hFFFF_FFFF;
      ADDR_COEF_BLUE: return 32'hFFFF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] byte_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  // expected response of a write, applied to the shadow once the response is back
  function automatic logic [1:0] shadow_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] merged;
    if (!address_mapped(address)) begin
      return RESP_SLVERR;
    end
    merged = (shadow_register[address >> 2] & ~byte_mask(strobe)) | (data & byte_mask(strobe));
    case (address)
      ADDR_ID: return RESP_OKAY;
      ADDR_STATUS: begin
        expected_sticky = expected_sticky & ~(data & byte_mask(strobe) & STICKY_MASK);
        return RESP_OKAY;
      end
      ADDR_CTRL: begin
        if (strobe[0]) begin
          shadow_register[ADDR_CTRL >> 2] = data & 32'h3;
          if (data[2]) begin
            shadow_pending = 1'b1;
          end
        end
        return RESP_OKAY;
      end
      ADDR_WIDTH: begin
        if (merged[0] || merged < 16 || merged > 2048) begin
          return RESP_SLVERR;
        end
      end
      ADDR_HEIGHT: begin
        if (merged < 12 || merged > 8191) begin
          return RESP_SLVERR;
        end
      end
      default: ;
    endcase
    shadow_register[address >> 2] = merged & field_mask(address);
    return RESP_OKAY;
  endfunction

  // busy is left out, the caller decides on it
  function automatic logic [31:0] expected_read(input logic [7:0] address);
    if (!address_mapped(address)) begin
      return 32'h0;
    end
    case (address)
      ADDR_ID: return ID_VALUE;
      ADDR_CTRL: return shadow_register[ADDR_CTRL >> 2] | (shadow_pending ? CTRL_COMMIT : 32'h0);
      ADDR_STATUS: return STATUS_LOCK | expected_sticky;
      default: return shadow_register[address >> 2];
    endcase
  endfunction

  // expected frames and the input side of the frame rules

  typedef struct {
    int width;
    int height;
    int base;
    int vector_frame;
    bit resolved;
    bit dropped;
    int lines_started;
    longint previous_line_start;
    longint min_line_period;
  } frame_t;

  typedef struct {
    logic [31:0] data;
    bit user;
    bit last;
    int vector_frame;
    longint cycle;
  } accepted_t;

  frame_t frames[$];
  logic [31:0] expected_data[$];
  bit expected_stored[$];
  bit expected_masked[$];
  longint input_cycle[$];
  longint output_cycle[$];
  int output_frame = 0;
  int output_position = 0;
  int frames_started = 0;

  bit model_waiting = 1'b1;
  bit model_dropping = 0;
  bit model_in_reset = 0;
  bit model_defer_geometry = 0;
  int model_frame = -1;
  int model_line = 0;
  int model_column = 0;
  int model_width = 1920;
  int model_height = 1080;
  accepted_t model_deferred[$];

  typedef struct {
    int width;
    int height;
    int offset;
  } vector_frame_t;

  vector_frame_t vector_frames[$];
  logic [31:0] vector_data[$];

  function automatic void allocate_frame(input int index);
    int beats;
    beats = frames[index].width / 2 * frames[index].height;
    frames[index].base = expected_data.size();
    for (int position = 0; position < beats; position++) begin
      if (frames[index].vector_frame >= 0) begin
        expected_data.push_back(vector_data[vector_frames[frames[index].vector_frame].offset + position]);
      end else begin
        expected_data.push_back(32'h0);
      end
      expected_stored.push_back(1'b0);
      expected_masked.push_back(1'b0);
      input_cycle.push_back(-1);
      output_cycle.push_back(-1);
    end
  endfunction

  function automatic void check_vector_geometry(input int index);
    int vector_frame;
    vector_frame = frames[index].vector_frame;
    if (vector_frame < 0) begin
      return;
    end
    if (vector_frames[vector_frame].width != frames[index].width || vector_frames[vector_frame].height != frames[index].height) begin
      fail("vectors", $sformatf("frame %0d: the register writes give %0dx%0d but the vectors are %0dx%0d", index,
        frames[index].width, frames[index].height, vector_frames[vector_frame].width, vector_frames[vector_frame].height));
    end
  endfunction

  // rows within five lines of an errored line read it through the window
  function automatic void model_error(input logic [31:0] error_bit);
    int beats;
    expected_sticky = expected_sticky | error_bit;
    if (error_bit == ERR_NO_SOF || model_frame < 0) begin
      return;
    end
    beats = frames[model_frame].width / 2;
    for (int row = model_line - 5; row <= model_line + 5; row++) begin
      if (row >= 0 && row < frames[model_frame].height) begin
        for (int column = 0; column < beats; column++) begin
          expected_masked[frames[model_frame].base + row * beats + column] = 1'b1;
        end
      end
    end
  endfunction

  function automatic void model_line_done();
    model_column = 0;
    model_line++;
    if (model_line == frames[model_frame].height) begin
      model_waiting = 1'b1;
    end
  endfunction

  function automatic void model_store(input accepted_t beat);
    int beats;
    int index;
    beats = frames[model_frame].width / 2;
    if (model_column == 0) begin
      if (frames[model_frame].lines_started > 0) begin
        if (beat.cycle - frames[model_frame].previous_line_start < frames[model_frame].min_line_period) begin
          frames[model_frame].min_line_period = beat.cycle - frames[model_frame].previous_line_start;
        end
      end
      frames[model_frame].previous_line_start = beat.cycle;
      frames[model_frame].lines_started++;
    end
    index = frames[model_frame].base + model_line * beats + model_column;
    expected_stored[index] = 1'b1;
    input_cycle[index] = beat.cycle;
    if (frames[model_frame].vector_frame < 0) begin
      expected_data[index] = beat.data;
    end
    model_column++;
    if (model_column == beats) begin
      if (!beat.last) begin
        model_error(ERR_LONG_LINE);
        model_dropping = 1'b1;
      end
      model_line_done();
    end else if (beat.last) begin
      model_error(ERR_SHORT_LINE);
      model_line_done();
    end
  endfunction

  function automatic void model_start_frame(input int vector_frame);
    frame_t frame;
    if (!model_defer_geometry && shadow_pending) begin
      model_width = shadow_register[ADDR_WIDTH >> 2];
      model_height = shadow_register[ADDR_HEIGHT >> 2];
      shadow_pending = 1'b0;
      shadow_armed = 1'b0;
    end
    frame.width = model_width;
    frame.height = model_height;
    frame.base = -1;
    frame.vector_frame = vector_frame;
    frame.resolved = !model_defer_geometry;
    frame.dropped = 1'b0;
    frame.lines_started = 0;
    frame.previous_line_start = 0;
    frame.min_line_period = 64'h7FFF_FFFF_FFFF;
    frames.push_back(frame);
    model_frame = frames.size() - 1;
    model_waiting = 1'b0;
    model_dropping = 1'b0;
    model_line = 0;
    model_column = 0;
    frames_started++;
    if (frame.resolved) begin
      check_vector_geometry(model_frame);
      allocate_frame(model_frame);
    end
  endfunction

  function automatic void model_continue(input accepted_t beat);
    if (model_dropping) begin
      if (beat.last) begin
        model_dropping = 1'b0;
      end
      return;
    end
    if (model_waiting) begin
      if (!beat.user) begin
        model_error(ERR_NO_SOF);
        return;
      end
      if (enable_known_off) begin
        fail("enable", "a start of frame was accepted while CTRL.ENABLE was 0");
      end
      model_start_frame(beat.vector_frame);
      if (!frames[model_frame].resolved) begin
        model_deferred.push_back(beat);
        return;
      end
    end else if (beat.user) begin
      model_error(model_column == 0 ? ERR_SHORT_FRAME : ERR_SOF_IN_LINE);
    end
    model_store(beat);
  endfunction

  function automatic void model_accept(input accepted_t beat);
    if (model_in_reset) begin
      return;
    end
    if (model_frame >= 0 && !frames[model_frame].resolved) begin
      model_deferred.push_back(beat);
      return;
    end
    model_continue(beat);
  endfunction

  // the geometry of a frame whose start raced a register write, once the test has found it out
  function automatic void model_resolve(input int width, input int height);
    accepted_t replay[$];
    model_width = width;
    model_height = height;
    frames[model_frame].width = width;
    frames[model_frame].height = height;
    frames[model_frame].resolved = 1'b1;
    allocate_frame(model_frame);
    replay = model_deferred;
    model_deferred.delete();
    model_store(replay[0]);
    for (int index = 1; index < replay.size(); index++) begin
      model_continue(replay[index]);
    end
  endfunction

  function automatic void model_core_reset();
    shadow_armed = 1'b1;
    shadow_register[ADDR_CTRL >> 2][0] = 1'b0;
    enable_known_off = 1'b1;
    for (int index = output_frame; index < frames.size(); index++) begin
      frames[index].dropped = 1'b1;
      frames_dropped++;
    end
    output_frame = frames.size();
    output_position = 0;
    model_in_reset = 1'b1;
    model_waiting = 1'b1;
    model_dropping = 1'b0;
    model_line = 0;
    model_column = 0;
    model_deferred.delete();
    shadow_pending = 1'b1;
    expected_sticky = '0;
  endfunction

  // ENABLE lives on the core clock, so an AXI reset alone leaves it as it was
  function automatic void model_axil_reset();
    logic enable_bit;
    enable_bit = shadow_register[ADDR_CTRL >> 2][0];
    shadow_defaults();
    shadow_register[ADDR_CTRL >> 2][0] = enable_bit;
    shadow_pending = shadow_armed;
    expected_sticky = '0;
  endfunction

  // pixel monitor, sampled at the falling edge for the rising edge that follows

  bit core_checks_armed = 0;
  int core_reset_edges = 0;
  int axil_reset_seen = 0;
  bit in_handshake = 0;
  bit previous_core_reset = 0;
  logic [31:0] previous_m_data = '0;
  logic previous_m_valid = '0;
  logic previous_m_ready = '0;
  logic previous_m_user = '0;
  logic previous_m_last = '0;
  logic [31:0] previous_s_data = '0;
  logic previous_s_valid = '0;
  logic previous_s_ready = '0;
  logic previous_s_user = '0;
  logic previous_s_last = '0;
  int source_vector_frame = 0;
  int waiting_edges = 0;
  longint accepted_beats = 0;
  real offered_ns = 0.0;
  realtime last_progress_time = 0.0;
  realtime last_sof_time = 0.0;
  realtime last_beat_time = 0.0;
  realtime first_input_time = 0.0;
  realtime last_output_time = 0.0;

  function automatic void check_output(input logic [31:0] data, input logic user, input logic last, input longint cycle);
    int beats;
    int row;
    int column;
    int index;
    if (output_frame >= frames.size() || !frames[output_frame].resolved) begin
      fail("output", $sformatf("beat %08h user %0d last %0d with no frame expected", data, user, last));
      return;
    end
    beats = frames[output_frame].width / 2;
    row = output_position / beats;
    column = output_position % beats;
    index = frames[output_frame].base + output_position;
    if (user !== (output_position == 0)) begin
      fail("tuser", $sformatf("frame %0d row %0d beat %0d: tuser %0d", output_frame, row, column, user));
    end
    if (last !== (column == beats - 1)) begin
      fail("tlast", $sformatf("frame %0d row %0d beat %0d of %0d: tlast %0d", output_frame, row, column, beats, last));
    end
    if (!expected_masked[index]) begin
      if (!expected_stored[index]) begin
        fail("order", $sformatf("frame %0d row %0d beat %0d left before its input beat was accepted", output_frame, row, column));
      end else begin
        beats_compared++;
      end
      if (expected_stored[index] && data !== expected_data[index]) begin
        fail("data", $sformatf("frame %0d row %0d beat %0d: expected %08h, got %08h", output_frame, row, column,
          expected_data[index], data));
      end
    end
    if (expected_masked[index]) begin
      beats_unchecked++;
    end
    output_cycle[index] = cycle;
    output_position++;
    if (output_position == beats * frames[output_frame].height) begin
      output_frame++;
      output_position = 0;
      frames_finished++;
    end
  endfunction

  always @(negedge isp_clk) begin
    longint edge_cycle;
    bit out_handshake;
    bit core_reset_now;
    accepted_t beat;
    edge_cycle = core_cycle + 1;
    core_reset_now = !core_rst_n;

    if (core_reset_now) begin
      core_reset_edges++;
      if (core_reset_edges == 1) begin
        model_core_reset();
        if (core_checks_armed) begin
          $display("NOTE core_rst_n low at %0.3f ns", $realtime);
        end
      end
    end else begin
      if (core_reset_edges > 0) begin
        model_in_reset = 1'b0;
        if (core_checks_armed) begin
          $display("NOTE core_rst_n high at %0.3f ns", $realtime);
        end
      end
      core_reset_edges = 0;
    end
    if (!axil_aresetn) begin
      if (axil_reset_seen == 0) begin
        model_axil_reset();
      end
      axil_reset_seen = 1;
    end else begin
      axil_reset_seen = 0;
    end

    in_handshake = s_axis_tvalid && s_axis_tready;
    out_handshake = m_axis_tvalid && m_axis_tready;

    if (core_checks_armed) begin
      if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid)) begin
        fail("unknown", $sformatf("s_axis_tready %b m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));
      end
      if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast})) begin
        fail("unknown", $sformatf("m_axis_tdata %h tuser %b tlast %b while m_axis_tvalid", m_axis_tdata, m_axis_tuser, m_axis_tlast));
      end

      // handshakes closed while the logic behind them is in reset
      if (core_reset_edges >= RESET_CLOSE_EDGES && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
        fail("reset", $sformatf("core reset edge %0d: s_axis_tready %b m_axis_tvalid %b", core_reset_edges, s_axis_tready, m_axis_tvalid));
      end

      // ENABLE = 0 keeps the input closed while it waits for a start of frame
      if (model_waiting && !model_dropping) begin
        waiting_edges++;
      end else begin
        waiting_edges = 0;
      end
      if (enable_known_off && waiting_edges >= 2 && core_reset_edges == 0 && s_axis_tready === 1'b1) begin
        fail("enable", "s_axis_tready high while CTRL.ENABLE is 0 and no frame is open");
      end

      // stream rules on both sides, relaxed across a core reset
      if (!core_reset_now && !previous_core_reset) begin
        if (previous_m_valid === 1'b1 && previous_m_ready !== 1'b1) begin
          if (m_axis_tvalid !== 1'b1) begin
            fail("stream", "m_axis_tvalid fell without a handshake");
          end else if (m_axis_tdata !== previous_m_data || m_axis_tuser !== previous_m_user || m_axis_tlast !== previous_m_last) begin
            fail("stream", "m_axis_tdata, tuser or tlast changed while m_axis_tvalid waited for m_axis_tready");
          end
        end
        if (previous_s_valid === 1'b1 && previous_s_ready !== 1'b1) begin
          if (s_axis_tvalid !== 1'b1 || s_axis_tdata !== previous_s_data || s_axis_tuser !== previous_s_user
              || s_axis_tlast !== previous_s_last) begin
            fail("stream", "the source changed its beat before the handshake");
          end
        end
      end

      if (in_handshake) begin
        last_progress_time = $realtime;
        if (accepted_beats == 0) begin
          first_input_time = core_rise_time + core_period_ns;
        end
        accepted_beats++;
        if (core_reset_edges >= RESET_CLOSE_EDGES) begin
          fail("reset", "an input beat was accepted while the core was in reset");
        end
        if (core_reset_edges == 0 && model_waiting && !model_dropping && s_axis_tuser) begin
          last_sof_time = core_rise_time + core_period_ns;
        end
        last_beat_time = core_rise_time + core_period_ns;
        beat.data = s_axis_tdata;
        beat.user = s_axis_tuser;
        beat.last = s_axis_tlast;
        beat.vector_frame = source_vector_frame;
        beat.cycle = edge_cycle;
        model_accept(beat);
      end
      if (s_axis_tvalid) begin
        offered_ns += core_period_ns;
      end

      if (out_handshake) begin
        last_progress_time = $realtime;
        last_output_time = core_rise_time + core_period_ns;
        if (core_reset_edges == 0) begin
          check_output(m_axis_tdata, m_axis_tuser, m_axis_tlast, edge_cycle);
        end
      end
    end

    previous_core_reset = core_reset_now;
    previous_m_valid = m_axis_tvalid;
    previous_m_ready = m_axis_tready;
    previous_m_data = m_axis_tdata;
    previous_m_user = m_axis_tuser;
    previous_m_last = m_axis_tlast;
    previous_s_valid = s_axis_tvalid;
    previous_s_ready = s_axis_tready;
    previous_s_data = s_axis_tdata;
    previous_s_user = s_axis_tuser;
    previous_s_last = s_axis_tlast;
  end

  // pixel source

  typedef struct {
    logic [31:0] data;
    bit user;
    bit last;
    int gate;
    int vector_frame;
    bit frame_head;
  } beat_t;

  beat_t source_queue[$];
  int source_gate = 0;
  int gate_count = 0;
  int source_gap_percent = 0;
  bit source_flush = 0;
  logic [31:0] source_random = 32'h1234_5678;

  always @(posedge isp_clk) begin
    #(DRIVE_NS);
    if (s_axis_tvalid && in_handshake) begin
      void'(source_queue.pop_front());
      s_axis_tvalid = 1'b0;
    end
    if (source_flush) begin
      while (source_queue.size() > 0 && !source_queue[0].frame_head) begin
        void'(source_queue.pop_front());
      end
      source_flush = 1'b0;
      s_axis_tvalid = 1'b0;
    end
    if (!s_axis_tvalid && source_queue.size() > 0 && source_queue[0].gate <= source_gate) begin
      source_random = next_random(source_random);
      if (source_random % 100 >= source_gap_percent) begin
        s_axis_tdata = source_queue[0].data;
        s_axis_tuser = source_queue[0].user;
        s_axis_tlast = source_queue[0].last;
        source_vector_frame = source_queue[0].vector_frame;
        s_axis_tvalid = 1'b1;
      end
    end
  end

  function automatic int new_gate();
    gate_count++;
    return gate_count;
  endfunction

  function automatic void open_gate(input int gate);
    if (gate > source_gate) begin
      source_gate = gate;
    end
  endfunction

  function automatic void push_beat(input logic [31:0] data, input bit user, input bit last, input int gate, input bit frame_head);
    beat_t beat;
    beat.data = data;
    beat.user = user;
    beat.last = last;
    beat.gate = gate;
    beat.vector_frame = -1;
    beat.frame_head = frame_head;
    source_queue.push_back(beat);
  endfunction

  function automatic logic [31:0] random_beat();
    source_random = next_random(source_random);
    return source_random;
  endfunction

  // one frame of random samples with at most one framing fault
  function automatic void push_frame(input int width, input int height, input int gate, input int kind = FRAME_CLEAN,
                                     input int fault_line = 0, input int fault_beat = 0, input int first_line = 0,
                                     input int first_beat = 0);
    int beats;
    int lines;
    bit user;
    bit last;
    lines = (kind == FRAME_TRUNCATED) ? fault_line : height;
    for (int line = first_line; line < lines; line++) begin
      beats = width / 2;
      if (line == fault_line && kind == FRAME_SHORT_LINE) begin
        beats = fault_beat;
      end
      if (line == fault_line && kind == FRAME_LONG_LINE) begin
        beats = width / 2 + fault_beat;
      end
      for (int beat = (line == first_line) ? first_beat : 0; beat < beats; beat++) begin
        user = (line == 0 && beat == 0) || (kind == FRAME_SOF_IN_LINE && line == fault_line && beat == fault_beat);
        last = beat == beats - 1;
        push_beat(random_beat(), user, last, (line == 0 && beat == 0) ? gate : 0, line == 0 && beat == 0);
      end
    end
  endfunction

  // beats that follow a finished frame without tuser
  function automatic void push_loose_beats(input int count, input int gate);
    for (int beat = 0; beat < count; beat++) begin
      push_beat(random_beat(), 1'b0, beat == count - 1, beat == 0 ? gate : 0, 1'b0);
    end
  endfunction

  // pixel sink

  int sink_ready_percent = 100;
  int sink_stall_left = 0;
  logic [31:0] sink_random = 32'h9E37_79B9;

  always @(posedge isp_clk) begin
    #(DRIVE_NS);
    if (sink_ready_percent >= 100) begin
      m_axis_tready = 1'b1;
    end else begin
      sink_random = next_random(sink_random);
      if (sink_stall_left > 0) begin
        sink_stall_left--;
        m_axis_tready = 1'b0;
      end else if (sink_random[31:24] == 8'h00) begin
        sink_stall_left = 20 + sink_random[5:0];
        m_axis_tready = 1'b0;
      end else begin
        m_axis_tready = (sink_random[15:0] % 100) < sink_ready_percent;
      end
    end
  end

  // AXI4-Lite monitor

  bit axil_checks_armed = 0;
  int axil_reset_edges = 0;
  int writes_addressed = 0;
  int writes_with_data = 0;
  int writes_answered = 0;
  int reads_addressed = 0;
  int reads_answered = 0;
  logic previous_bvalid = '0;
  logic previous_bready = '0;
  logic [1:0] previous_bresp = '0;
  logic previous_rvalid = '0;
  logic previous_rready = '0;
  logic [31:0] previous_rdata = '0;
  logic [1:0] previous_rresp = '0;

  always @(negedge axil_aclk) begin
    if (!axil_aresetn) begin
      axil_reset_edges++;
    end else begin
      axil_reset_edges = 0;
    end
    if (axil_checks_armed) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid})) begin
        fail("unknown", $sformatf("AXI4-Lite ready or valid unknown: aw %b w %b ar %b b %b r %b", s_axil_awready,
          s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      end
      if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp)) begin
        fail("unknown", "s_axil_bresp unknown while s_axil_bvalid");
      end
      if (s_axil_rvalid === 1'b1 && $isunknown({s_axil_rdata, s_axil_rresp})) begin
        fail("unknown", "s_axil_rdata or s_axil_rresp unknown while s_axil_rvalid");
      end
      if (s_axil_bvalid === 1'b1 && !(writes_addressed > writes_answered && writes_with_data > writes_answered)) begin
        fail("axil", "s_axil_bvalid high without an accepted write");
      end
      if (s_axil_rvalid === 1'b1 && !(reads_addressed > reads_answered)) begin
        fail("axil", "s_axil_rvalid high without an accepted read");
      end
      if (previous_bvalid === 1'b1 && previous_bready !== 1'b1 && axil_aresetn && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== previous_bresp)) begin
        fail("axil", "write response dropped or changed before s_axil_bready");
      end
      if (previous_rvalid === 1'b1 && previous_rready !== 1'b1 && axil_aresetn
          && (s_axil_rvalid !== 1'b1 || s_axil_rdata !== previous_rdata || s_axil_rresp !== previous_rresp)) begin
        fail("axil", "read data dropped or changed before s_axil_rready");
      end
      if (axil_reset_edges >= RESET_CLOSE_EDGES
          && {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b00000) begin
        fail("reset", "AXI4-Lite ready or valid high while the AXI logic is in reset");
      end
    end
    if (s_axil_awvalid && s_axil_awready) begin
      writes_addressed++;
      last_progress_time = $realtime;
    end
    if (s_axil_wvalid && s_axil_wready) begin
      writes_with_data++;
    end
    if (s_axil_bvalid && s_axil_bready) begin
      writes_answered++;
    end
    if (s_axil_arvalid && s_axil_arready) begin
      reads_addressed++;
      last_progress_time = $realtime;
    end
    if (s_axil_rvalid && s_axil_rready) begin
      reads_answered++;
    end
    // a response may still show until the outputs close, and is lost from then on
    if (axil_reset_edges >= RESET_CLOSE_EDGES) begin
      writes_addressed = writes_answered;
      writes_with_data = writes_answered;
      reads_addressed = reads_answered;
    end
    previous_bvalid = s_axil_bvalid;
    previous_bready = s_axil_bready;
    previous_bresp = s_axil_bresp;
    previous_rvalid = s_axil_rvalid;
    previous_rready = s_axil_rready;
    previous_rdata = s_axil_rdata;
    previous_rresp = s_axil_rresp;
  end

  // AXI4-Lite master
  // Every access goes through one agent process, so each cycle task is expanded only once when the bench is compiled.

  localparam int REQUEST_WRITE = 0;
  localparam int REQUEST_READ = 1;
  localparam int REQUEST_WRITE_AND_READ = 2;

  typedef struct packed {
    logic [1:0] kind;
    logic [7:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    logic signed [3:0] data_lead;
    logic immediate;
    logic check;
    logic signed [1:0] busy_expected;
  } request_t;

  request_t axil_requests[$];
  int axil_submitted = 0;
  int axil_completed = 0;
  logic [31:0] axil_result_data[$];
  logic [1:0] axil_result_response[$];
  int axil_response_delay_max = 0;
  logic [31:0] axil_random = 32'h2545_F491;
  realtime write_accept_time = 0.0;
  realtime read_accept_time = 0.0;
  bit together_on_one_edge = 0;

  function automatic int response_delay();
    if (axil_response_delay_max == 0) begin
      return 0;
    end
    axil_random = next_random(axil_random);
    return axil_random % (axil_response_delay_max + 1);
  endfunction

  // Called just after a rising edge of axil_aclk. A positive data_lead presents W that many cycles before AW.
  task automatic axil_write_cycle(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                  input int data_lead, output logic [1:0] response);
    int cycle;
    int delay;
    bit address_done;
    bit data_done;
    bit address_handshake;
    bit data_handshake;
    bit response_handshake;
    bit response_seen;
    response = 2'bxx;
    if (address == ADDR_CTRL && strobe[0] && data[0]) begin
      enable_known_off = 1'b0;
    end
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    cycle = 0;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!(address_done && data_done)) begin
      s_axil_awvalid = !address_done && cycle >= (data_lead > 0 ? data_lead : 0);
      s_axil_wvalid = !data_done && cycle >= (data_lead < 0 ? -data_lead : 0);
      @(negedge axil_aclk);
      address_handshake = s_axil_awvalid && s_axil_awready;
      data_handshake = s_axil_wvalid && s_axil_wready;
      @(posedge axil_aclk);
      address_done = address_done || address_handshake;
      data_done = data_done || data_handshake;
      if (address_done && data_done) begin
        write_accept_time = $realtime;
      end
      #(DRIVE_NS);
      cycle++;
      if (cycle > AXIL_TIMEOUT_CYCLES) begin
        fail("axil", $sformatf("write to %02h not accepted", address));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        return;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    delay = response_delay();
    s_axil_bready = delay == 0;
    cycle = 0;
    forever begin
      @(negedge axil_aclk);
      response_handshake = s_axil_bvalid && s_axil_bready;
      response_seen = s_axil_bvalid;
      if (response_handshake) begin
        response = s_axil_bresp;
      end
      @(posedge axil_aclk);
      #(DRIVE_NS);
      if (response_handshake) begin
        break;
      end
      if (response_seen) begin
        if (delay > 0) begin
          delay--;
        end
        s_axil_bready = delay == 0;
      end
      cycle++;
      if (cycle > AXIL_TIMEOUT_CYCLES) begin
        fail("axil", $sformatf("no write response from %02h", address));
        break;
      end
    end
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read_cycle(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    int cycle;
    int delay;
    bit address_handshake;
    bit response_handshake;
    bit response_seen;
    data = 'x;
    response = 2'bxx;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    cycle = 0;
    forever begin
      @(negedge axil_aclk);
      address_handshake = s_axil_arvalid && s_axil_arready;
      @(posedge axil_aclk);
      if (address_handshake) begin
        read_accept_time = $realtime;
      end
      #(DRIVE_NS);
      if (address_handshake) begin
        break;
      end
      cycle++;
      if (cycle > AXIL_TIMEOUT_CYCLES) begin
        fail("axil", $sformatf("read of %02h not accepted", address));
        s_axil_arvalid = 1'b0;
        return;
      end
    end
    s_axil_arvalid = 1'b0;
    delay = response_delay();
    s_axil_rready = delay == 0;
    cycle = 0;
    forever begin
      @(negedge axil_aclk);
      response_handshake = s_axil_rvalid && s_axil_rready;
      response_seen = s_axil_rvalid;
      if (response_handshake) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
      end
      @(posedge axil_aclk);
      #(DRIVE_NS);
      if (response_handshake) begin
        break;
      end
      if (response_seen) begin
        if (delay > 0) begin
          delay--;
        end
        s_axil_rready = delay == 0;
      end
      cycle++;
      if (cycle > AXIL_TIMEOUT_CYCLES) begin
        fail("axil", $sformatf("no read data from %02h", address));
        break;
      end
    end
    s_axil_rready = 1'b0;
  endtask

  // read check against the shadow, with STATUS.BUSY compared only where busy_expected is 0 or 1
  function automatic void check_read(input request_t request, input logic [31:0] data, input logic [1:0] response);
    logic [31:0] expected;
    logic [31:0] mask;
    expected = expected_read(request.address);
    mask = 32'hFFFF_FFFF;
    if (request.address == ADDR_STATUS) begin
      if (request.busy_expected < 0) begin
        mask = ~STATUS_BUSY;
      end else if (request.busy_expected == 1) begin
        expected = expected | STATUS_BUSY;
      end
    end
    if (response !== (address_mapped(request.address) ? RESP_OKAY : RESP_SLVERR)) begin
      fail("axil", $sformatf("read of %02h: response %0d", request.address, response));
    end
    if ((data & mask) !== (expected & mask)) begin
      fail("register", $sformatf("read of %02h: expected %08h, got %08h", request.address, expected & mask, data & mask));
    end
  endfunction

  function automatic void check_write(input request_t request, input logic [1:0] response);
    logic [1:0] expected;
    expected = shadow_write(request.address, request.data, request.strobe);
    if (response !== expected) begin
      fail("axil", $sformatf("write %08h strobe %b to %02h: response %0d, expected %0d", request.data, request.strobe,
        request.address, response, expected));
    end
  endfunction

  initial begin
    request_t request;
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] write_response;
    forever begin
      wait (axil_submitted > axil_completed);
      request = axil_requests[0];
      if (request.immediate) begin
        #(DRIVE_NS - CONTROL_NS);
      end else begin
        @(posedge axil_aclk);
        #(DRIVE_NS);
      end
      data = '0;
      if (request.kind == REQUEST_WRITE) begin
        axil_write_cycle(request.address, request.data, request.strobe, request.data_lead, response);
        if (request.check) begin
          check_write(request, response);
        end
      end else if (request.kind == REQUEST_READ) begin
        axil_read_cycle(request.address, data, response);
        if (request.check) begin
          check_read(request, data, response);
        end
      end else begin
        fork
          axil_write_cycle(request.address, request.data, request.strobe, 0, write_response);
          axil_read_cycle(request.address, data, response);
        join
        together_on_one_edge = write_accept_time == read_accept_time;
        check_write(request, write_response);
      end
      axil_result_data.push_back(data);
      axil_result_response.push_back(response);
      void'(axil_requests.pop_front());
      axil_completed++;
    end
  end

  function automatic int axil_submit(input int kind, input logic [7:0] address, input logic [31:0] data,
                                     input logic [3:0] strobe, input int data_lead, input bit immediate, input bit check,
                                     input int busy_expected);
    axil_requests.push_back({kind[1:0], address, data, strobe, data_lead[3:0], immediate, check, busy_expected[1:0]});
    axil_submitted++;
    return axil_submitted - 1;
  endfunction

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                            input int data_lead = 0);
    int id;
    id = axil_submit(REQUEST_WRITE, address, data, strobe, data_lead, 1'b0, 1'b1, -1);
    wait (axil_completed > id);
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    int id;
    id = axil_submit(REQUEST_READ, address, 32'h0, 4'h0, 0, 1'b0, 1'b0, -1);
    wait (axil_completed > id);
    data = axil_result_data[id];
    response = axil_result_response[id];
  endtask

  task automatic check_register(input logic [7:0] address, input int busy_expected = -1);
    int id;
    id = axil_submit(REQUEST_READ, address, 32'h0, 4'h0, 0, 1'b0, 1'b1, busy_expected);
    wait (axil_completed > id);
  endtask

  function automatic void queue_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                                     input int data_lead = 0);
    void'(axil_submit(REQUEST_WRITE, address, data, strobe, data_lead, 1'b0, 1'b1, -1));
  endfunction

  function automatic void queue_check(input logic [7:0] address, input int busy_expected = -1);
    void'(axil_submit(REQUEST_READ, address, 32'h0, 4'h0, 0, 1'b0, 1'b1, busy_expected));
  endfunction

  function automatic void queue_check_all(input int busy_expected = -1);
    for (int address = 0; address <= ADDR_COEF_BLUE; address += 4) begin
      queue_check(address[7:0], busy_expected);
    end
  endfunction

  task automatic wait_requests();
    wait (axil_completed == axil_submitted);
  endtask

  task automatic check_all_registers(input int busy_expected = -1);
    queue_check_all(busy_expected);
    wait_requests();
  endtask

  task automatic wait_axil(input int cycles);
    repeat (cycles) @(posedge axil_aclk);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge isp_clk);
    #(CONTROL_NS);
  endtask

  // pass-through monitor
  // The outputs seen before edge k carry the inputs taken at edge k-2.

  typedef struct {
    logic [255:0] data;
    logic [31:0] strobe;
    logic valid;
    logic credit;
    logic reset_n;
  } fabric_sample_t;

  fabric_sample_t fabric_history[2];
  int fabric_edge = 0;
  int fabric_first_reset_edge = -1;
  int fabric_credits_checked = 0;
  int fabric_traffic_percent = 0;
  bit fabric_force_beat = 0;
  logic [31:0] fabric_random = 32'h7F4A_7C15;

  always @(negedge fabric_clk) begin
    fabric_sample_t sample;
    logic expected_valid;
    logic expected_credit;
    sample.data = ptn_data;
    sample.strobe = ptn_strb;
    sample.valid = ptn_valid;
    sample.credit = pts_credit;
    sample.reset_n = ptn_rst_n;
    if (fabric_first_reset_edge >= 0 && fabric_edge - 2 >= fabric_first_reset_edge) begin
      expected_valid = fabric_history[1].reset_n && fabric_history[1].valid;
      expected_credit = fabric_history[1].reset_n && fabric_history[1].credit;
      if (pts_valid !== expected_valid) begin
        fail("fabric", $sformatf("pts_valid %b, expected %b", pts_valid, expected_valid));
      end
      if (ptn_credit !== expected_credit) begin
        fail("fabric", $sformatf("ptn_credit %b, expected %b", ptn_credit, expected_credit));
      end
      if (expected_valid) begin
        fabric_beats_checked++;
        if (pts_data !== fabric_history[1].data || pts_strb !== fabric_history[1].strobe) begin
          fail("fabric", $sformatf("pts_data or pts_strb differ two cycles after ptn: strobe %h, expected %h", pts_strb,
            fabric_history[1].strobe));
        end
      end
      if (expected_credit) begin
        fabric_credits_checked++;
      end
    end
    if (!ptn_rst_n && fabric_first_reset_edge < 0) begin
      fabric_first_reset_edge = fabric_edge;
    end
    fabric_history[1] = fabric_history[0];
    fabric_history[0] = sample;
    fabric_edge++;
  end

  always @(posedge fabric_clk) begin
    #(DRIVE_NS);
    if (fabric_force_beat || fabric_traffic_percent > 0) begin
      for (int word = 0; word < 8; word++) begin
        fabric_random = next_random(fabric_random);
        ptn_data[word * 32 +: 32] = fabric_random;
      end
      fabric_random = next_random(fabric_random);
      ptn_strb = fabric_random;
      fabric_random = next_random(fabric_random);
      ptn_valid = fabric_force_beat || (fabric_random % 100) < fabric_traffic_percent;
      pts_credit = fabric_force_beat || ((fabric_random >> 8) % 100) < fabric_traffic_percent;
      fabric_force_beat = 1'b0;
    end else begin
      ptn_valid = 1'b0;
      pts_credit = 1'b0;
    end
  end

  // watchdog

  initial begin
    forever begin
      #(500.0);
      if ($realtime > time_limit_ns) begin
        fail("watchdog", $sformatf("test %s ran past %0.0f ns", test_name, time_limit_ns));
        finish_bench();
      end
      if ($realtime - last_progress_time > STALL_LIMIT_NS) begin
        fail("watchdog", $sformatf("no pixel or register transfer for %0.0f ns: %0d frames expected, %0d finished, %0d source beats left",
          STALL_LIMIT_NS, frames.size(), frames_finished, source_queue.size()));
        finish_bench();
      end
    end
  end

  // vectors

  int parsed_width[$];
  int parsed_height[$];
  int parsed_start[$];
  logic [31:0] parsed_data[$];

  typedef struct {
    int frame;
    logic [7:0] address;
    logic [31:0] data;
  } setting_t;

  setting_t settings[$];
  int vector_gate[$];
  logic [31:0] vector_input[$];

  function automatic bit blank_line(input string line);
    for (int index = 0; index < line.len(); index++) begin
      if (line[index] != " " && line[index] != "\n" && line[index] != "\r" && line[index] != "\t") begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // frames of one hex file, each opened by a '# frame F W H' header
  task automatic read_frames(input string path);
    int file;
    int frame;
    int width;
    int height;
    int line_number;
    string line;
    string hash;
    string word;
    logic [31:0] value;
    parsed_width.delete();
    parsed_height.delete();
    parsed_start.delete();
    parsed_data.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      fail("vectors", {"cannot open ", path});
      return;
    end
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      if (blank_line(line)) begin
        continue;
      end
      if (line[0] == "#") begin
        if ($sscanf(line, "%s %s %d %d %d", hash, word, frame, width, height) == 5 && word == "frame") begin
          if (frame != parsed_width.size()) begin
            fail("vectors", $sformatf("%s line %0d: frame %0d out of order", path, line_number, frame));
          end
          if (width < 16 || width > 2048 || width % 2 != 0 || height < 12) begin
            fail("vectors", $sformatf("%s line %0d: geometry %0dx%0d out of range", path, line_number, width, height));
          end
          parsed_width.push_back(width);
          parsed_height.push_back(height);
          parsed_start.push_back(parsed_data.size());
        end
        continue;
      end
      if ($sscanf(line, "%h", value) != 1 || parsed_width.size() == 0) begin
        fail("vectors", $sformatf("%s line %0d not understood: %s", path, line_number, line));
        continue;
      end
      parsed_data.push_back(value);
    end
    $fclose(file);
    if (parsed_width.size() == 0) begin
      fail("vectors", {path, " holds no frame"});
    end
    for (int index = 0; index < parsed_width.size(); index++) begin
      int count;
      count = (index + 1 < parsed_width.size() ? parsed_start[index + 1] : parsed_data.size()) - parsed_start[index];
      if (count != parsed_width[index] / 2 * parsed_height[index]) begin
        fail("vectors", $sformatf("%s frame %0d holds %0d beats, %0dx%0d needs %0d", path, index, count,
          parsed_width[index], parsed_height[index], parsed_width[index] / 2 * parsed_height[index]));
      end
    end
  endtask

  // register writes, source beats behind one gate per frame, and expected frames of one case
  task automatic load_case(input string name, output int first_frame, output int frame_count);
    int file;
    int frame;
    int address;
    logic [31:0] data;
    string path;
    string line;
    int input_frames;
    int input_start[$];
    logic [31:0] input_data[$];
    int input_width[$];
    first_frame = vector_frames.size();

    path = {case_directory, "/", name, ".cfg"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail("vectors", {"cannot open ", path});
    end else begin
      while ($fgets(line, file) > 0) begin
        if (blank_line(line) || line[0] == "#") begin
          continue;
        end
        if ($sscanf(line, "%h %h %h", frame, address, data) != 3) begin
          fail("vectors", {path, " line not understood: ", line});
          continue;
        end
        settings.push_back('{first_frame + frame, address[7:0], data});
      end
      $fclose(file);
    end

    read_frames({case_directory, "/", name, ".in.hex"});
    input_frames = parsed_width.size();
    input_start = parsed_start;
    input_data = parsed_data;
    input_width = parsed_width;

    read_frames({case_directory, "/", name, ".out.hex"});
    if (parsed_width.size() != input_frames) begin
      fail("vectors", $sformatf("%s: %0d input frames but %0d output frames", name, input_frames, parsed_width.size()));
    end
    frame_count = parsed_width.size();
    for (int index = 0; index < frame_count; index++) begin
      vector_frame_t vector;
      vector.width = parsed_width[index];
      vector.height = parsed_height[index];
      vector.offset = vector_data.size() + parsed_start[index];
      vector_frames.push_back(vector);
    end
    foreach (parsed_data[index]) begin
      vector_data.push_back(parsed_data[index]);
    end

    for (int index = 0; index < input_frames && index < frame_count; index++) begin
      int beats;
      int count;
      int gate;
      beats = input_width[index] / 2;
      count = (index + 1 < input_frames ? input_start[index + 1] : input_data.size()) - input_start[index];
      if (input_width[index] != parsed_width[index]) begin
        fail("vectors", $sformatf("%s frame %0d: input and output widths differ", name, index));
      end
      gate = new_gate();
      vector_gate.push_back(gate);
      for (int position = 0; position < count; position++) begin
        beat_t beat;
        beat.data = input_data[input_start[index] + position];
        beat.user = position == 0;
        beat.last = position % beats == beats - 1;
        beat.gate = position == 0 ? gate : 0;
        beat.vector_frame = first_frame + index;
        beat.frame_head = position == 0;
        source_queue.push_back(beat);
        vector_input.push_back(beat.data);
      end
    end
  endtask

  // register writes of each frame land after the previous frame has started and before its own first beat
  task automatic apply_settings(input int first_frame, input int frame_count);
    int started;
    started = frames_started;
    for (int frame = first_frame; frame < first_frame + frame_count; frame++) begin
      wait (frames_started >= started + frame - first_frame);
      foreach (settings[index]) begin
        if (settings[index].frame == frame) begin
          axil_write(settings[index].address, settings[index].data);
        end
      end
      wait_axil(4);
      open_gate(vector_gate[frame]);
    end
  endtask

  // the identity frame settings: zero coefficients give output equal to input
  task automatic configure_identity(input int width, input int height);
    axil_write(ADDR_WIDTH, width);
    axil_write(ADDR_HEIGHT, height);
    axil_write(ADDR_COEF_RED, 32'h0);
    axil_write(ADDR_COEF_BLUE, 32'h0);
    axil_write(ADDR_CTRL, CTRL_COMMIT);
    axil_write(ADDR_CTRL, CTRL_ENABLE);
    wait_axil(4);
  endtask

  task automatic wait_source_empty();
    while (source_queue.size() != 0 || s_axis_tvalid) begin
      @(posedge isp_clk);
    end
    wait_core(2);
  endtask

  task automatic wait_source_at_gate(input int gate);
    while (source_queue.size() == 0 || source_queue[0].gate != gate || s_axis_tvalid) begin
      @(posedge isp_clk);
    end
  endtask

  task automatic wait_drain();
    forever begin
      @(posedge isp_clk);
      if (source_queue.size() == 0 && !s_axis_tvalid && model_waiting && !model_dropping && model_deferred.size() == 0
          && output_frame == frames.size()) begin
        break;
      end
    end
    wait_core(64);
  endtask

  // STATUS once the pipeline is empty, with lock set, busy clear and the sticky bits that the frame rules predict
  task automatic check_status_idle();
    logic [31:0] data;
    logic [1:0] response;
    for (int attempt = 0; attempt < 40; attempt++) begin
      axil_read(ADDR_STATUS, data, response);
      if (!data[1]) begin
        break;
      end
    end
    if (data[1]) begin
      fail("status", "STATUS.BUSY stays set with no frame in the block");
    end
    if ((data & ~STATUS_BUSY) !== expected_read(ADDR_STATUS)) begin
      fail("status", $sformatf("STATUS %08h, expected %08h", data, expected_read(ADDR_STATUS)));
    end
  endtask

  task automatic expect_sticky(input logic [31:0] sticky);
    if (expected_sticky !== sticky) begin
      fail("bench", $sformatf("the frame model predicts sticky bits %08h where the test expects %08h", expected_sticky, sticky));
    end
    check_register(ADDR_STATUS);
  endtask

  task automatic final_checks();
    wait_drain();
    if (source_queue.size() != 0) begin
      fail("source", $sformatf("%0d input beats were never accepted", source_queue.size()));
    end
    check_status_idle();
    if (frames_finished == 0) begin
      fail("output", "no frame left the block");
    end
  endtask

  // throughput and latency figures
  // The input line period of a frame is the number of core cycles between the first beats of consecutive input
  // lines, taken as the smallest such spacing in the frame. With a source that never pauses it is WIDTH/2.
  // A sample's latency runs from its input handshake to the output handshake of the same sample.

  task automatic report_figures();
    longint worst;
    longint excess;
    bit found;
    found = 1'b0;
    worst = 0;
    foreach (frames[index]) begin
      if (frames[index].dropped || !frames[index].resolved || frames[index].lines_started < 2) begin
        continue;
      end
      for (int position = 0; position < frames[index].width / 2 * frames[index].height; position++) begin
        int entry;
        entry = frames[index].base + position;
        if (input_cycle[entry] < 0 || output_cycle[entry] < 0) begin
          continue;
        end
        excess = output_cycle[entry] - input_cycle[entry] - 6 * frames[index].min_line_period;
        if (!found || excess > worst) begin
          worst = excess;
        end
        found = 1'b1;
      end
    end
    if (!found || offered_ns == 0.0) begin
      fail("figure", "no sample both entered and left the block");
      return;
    end
    $display("FIGURE throughput_gsps %0.4f", 2.0 * accepted_beats / offered_ns);
    $display("FIGURE latency_excess_cycles %0d", worst);
    $display("FIGURE activity_start_ns %0.1f", first_input_time);
    $display("FIGURE activity_end_ns %0.1f", last_output_time);
  endtask

  // power-on with both resets together, then lock

  task automatic power_on();
    logic [31:0] data;
    logic [1:0] response;
    bit saw_unlocked;
    shadow_defaults();
    enable_known_off = 1'b1;
    fork
      begin
        repeat (8) @(posedge fabric_clk);
        #(CONTROL_NS);
        ptn_rst_n = 1'b1;
      end
    join_none
    repeat (24) @(posedge isp_clk);
    core_checks_armed = 1'b1;
    #(CONTROL_NS);
    core_rst_n = 1'b1;
    axil_aresetn = 1'b1;

    // the master keeps its own reset for 16 cycles after axil_aclk starts
    repeat (16) @(posedge axil_aclk);
    axil_checks_armed = 1'b1;
    last_progress_time = $realtime;

    saw_unlocked = 1'b0;
    data = '0;
    for (int attempt = 0; attempt < 400; attempt++) begin
      axil_read(ADDR_STATUS, data, response);
      if (response !== RESP_OKAY) begin
        fail("axil", "STATUS read failed before lock");
      end
      if (data[0]) begin
        break;
      end
      saw_unlocked = 1'b1;
    end
    if (!data[0]) begin
      fail("lock", "STATUS.PLL_LOCK never set");
    end
    if (!saw_unlocked) begin
      fail("lock", "STATUS.PLL_LOCK already set before 32 reference cycles had passed");
    end

    // the core stays in reset until lock, long after the AXI reset, so its reset has armed a commit
    shadow_pending = 1'b1;
    clock_checks_armed = 1'b1;
    check_register(ADDR_ID);
  endtask

  // tests

  // Two identity frames with a commit before each, so the output banks carry the two geometries in turn.
  // The next commit waits for the second start of frame, which would otherwise take it.
  task automatic identity_pair(input int width, input int height_first, input int height_second);
    int frame;
    configure_identity(width, height_first);
    frame = frames_started;
    push_frame(width, height_first, 0);
    wait (frames_started > frame);
    configure_identity(width, height_second);
    frame = frames_started;
    push_frame(width, height_second, 0);
    wait (frames_started > frame);
  endtask

  task automatic wait_vector_frames();
    wait (frames_started >= vector_frames.size());
    wait_drain();
  endtask

  // rows of odd and even beat counts, so the last step of a row takes every low bit value
  task automatic test_sizes();
    int widths[9] = '{18, 22, 26, 30, 34, 66, 130, 1026, 2046};
    wait_vector_frames();
    foreach (widths[index]) begin
      identity_pair(widths[index], 12, 13);
    end
  endtask

  task automatic test_identity();
    foreach (vector_frames[index]) begin
      for (int position = 0; position < vector_frames[index].width / 2 * vector_frames[index].height; position++) begin
        if (vector_data[vector_frames[index].offset + position] !== vector_input[vector_frames[index].offset + position]) begin
          fail("vectors", $sformatf("identity frame %0d beat %0d: expected output differs from the input", index, position));
          break;
        end
      end
    end

    // heights with bits 11 and 12 set, in both output banks
    wait_vector_frames();
    identity_pair(16, 6150, 6147);
  endtask

  task automatic test_errors();
    int gate;
    configure_identity(32, 14);

    push_frame(32, 14, 0);
    wait_source_empty();
    wait_core(8);
    expect_sticky(32'h0);

    push_frame(32, 14, 0, FRAME_SHORT_LINE, 3, 9);
    wait_source_empty();
    wait_core(8);
    expect_sticky(ERR_SHORT_LINE);
    axil_write(ADDR_STATUS, ERR_SHORT_LINE, 4'b0001);
    expect_sticky(ERR_SHORT_LINE);
    axil_write(ADDR_STATUS, 32'h0);
    expect_sticky(ERR_SHORT_LINE);
    axil_write(ADDR_STATUS, ERR_SHORT_LINE | STATUS_LOCK | STATUS_BUSY);
    expect_sticky(32'h0);

    push_frame(32, 14, 0, FRAME_LONG_LINE, 4, 5);
    wait_source_empty();
    wait_core(8);
    expect_sticky(ERR_LONG_LINE);
    axil_write(ADDR_STATUS, ERR_LONG_LINE);
    expect_sticky(32'h0);

    push_frame(32, 14, 0, FRAME_SOF_IN_LINE, 5, 7);
    wait_source_empty();
    wait_core(8);
    expect_sticky(ERR_SOF_IN_LINE);
    axil_write(ADDR_STATUS, ERR_SOF_IN_LINE);
    expect_sticky(32'h0);

    // eight lines, then a new frame whose first six lines finish the old one and whose rest is dropped
    push_frame(32, 14, 0, FRAME_TRUNCATED, 8);
    push_frame(32, 14, 0);
    wait_source_empty();
    wait_core(8);
    expect_sticky(ERR_SHORT_FRAME | ERR_NO_SOF);
    axil_write(ADDR_STATUS, ERR_SHORT_FRAME);
    expect_sticky(ERR_NO_SOF);
    axil_write(ADDR_STATUS, ERR_NO_SOF);
    expect_sticky(32'h0);

    push_frame(32, 14, 0);
    push_loose_beats(3, 0);
    wait_source_empty();
    wait_core(8);
    expect_sticky(ERR_NO_SOF);
    axil_write(ADDR_STATUS, ERR_NO_SOF);
    expect_sticky(32'h0);

    // a long last line, then a clean frame
    gate = new_gate();
    push_frame(32, 14, 0, FRAME_LONG_LINE, 13, 3);
    push_frame(32, 14, gate);
    wait_source_at_gate(gate);
    wait_core(8);
    expect_sticky(ERR_LONG_LINE);
    axil_write(ADDR_STATUS, ERR_LONG_LINE);
    open_gate(gate);
  endtask

  task automatic test_core_reset();
    int gate;
    int frame;
    configure_identity(64, 16);
    push_frame(64, 16, 0);
    push_loose_beats(1, 0);
    wait_source_empty();
    wait_core(8);
    expect_sticky(ERR_NO_SOF);

    // WIDTH and HEIGHT staged without COMMIT, which the core reset arms for the next start of frame
    gate = new_gate();
    push_frame(64, 16, 0);
    push_frame(48, 12, gate);
    push_frame(48, 12, 0);
    frame = frames_started;
    wait (frames_started > frame && model_line >= 4);
    axil_write(ADDR_WIDTH, 48);
    axil_write(ADDR_HEIGHT, 12);
    wait (model_line >= 8 && model_column >= 5);
    wait_core(1);
    core_rst_n = 1'b0;

    // registers during the core reset
    wait_core(RESET_CLOSE_EDGES + 2);
    check_register(ADDR_ID);
    axil_write(ADDR_CENTER_X, 32'd123);
    check_register(ADDR_CENTER_X);
    check_register(ADDR_CTRL);
    check_register(ADDR_STATUS);
    wait_core(4);

    // the next frame's first beat is offered in the first cycle after the reset, and
    // waits there until software sets ENABLE again
    open_gate(gate);
    source_flush = 1'b1;
    core_rst_n = 1'b1;
    frame = frames_started;
    wait_core(RESET_CLOSE_EDGES + 8);
    check_register(ADDR_CTRL);
    axil_write(ADDR_CTRL, CTRL_ENABLE);
    wait (frames_started > frame);
    wait_axil(4);
    check_register(ADDR_CTRL);
  endtask

  task automatic test_axil_reset();
    int gate_second;
    int gate_third;
    int frame;
    int id;
    int beats;
    beats = vector_frames[0].width / 2 * vector_frames[0].height;
    gate_second = new_gate();
    gate_third = new_gate();
    push_loose_beats(1, gate_second);
    for (int copy = 0; copy < 2; copy++) begin
      for (int position = 0; position < beats; position++) begin
        beat_t beat;
        beat.data = vector_input[position];
        beat.user = position == 0;
        beat.last = position % (vector_frames[0].width / 2) == vector_frames[0].width / 2 - 1;
        beat.gate = position == 0 ? (copy == 0 ? gate_second : gate_third) : 0;
        beat.vector_frame = 0;
        beat.frame_head = position == 0;
        source_queue.push_back(beat);
      end
    end
    wait (frames_started == 1 && model_waiting);
    frame = frames_started;
    open_gate(gate_second);
    wait (frames_started > frame);
    wait_core(2);

    // a commit pending with new staged values when the AXI reset hits
    axil_write(ADDR_WIDTH, 32);
    axil_write(ADDR_CENTER_X, 5);
    axil_write(ADDR_COEF_RED, 32'h0040_0040);
    axil_write(ADDR_CTRL, CTRL_ENABLE | CTRL_COMMIT);
    check_register(ADDR_CTRL);
    check_register(ADDR_STATUS);
    if (model_waiting || output_frame != 0) begin
      fail("bench", "the AXI reset does not meet two frames in flight");
    end
    @(posedge axil_aclk);
    #(CONTROL_NS);
    axil_aresetn = 1'b0;
    wait_axil(8);

    // an access in the first cycle after the reset
    @(posedge axil_aclk);
    #(CONTROL_NS);
    axil_aresetn = 1'b1;
    id = axil_submit(REQUEST_WRITE, ADDR_CTRL, CTRL_ENABLE, 4'hF, 0, 1'b1, 1'b1, -1);
    wait (axil_completed > id);
    check_all_registers();
    open_gate(gate_third);
  endtask

  task automatic test_joint_reset();
    int gate;
    configure_identity(64, 16);
    gate = new_gate();
    push_frame(64, 16, 0);
    push_frame(64, 16, 0);
    push_frame(32, 12, gate);
    push_frame(32, 12, 0);
    wait (frames_started == 2 && model_line >= 6 && output_frame >= 1);
    wait_core(1);
    core_rst_n = 1'b0;
    axil_aresetn = 1'b0;
    wait_core(30);
    open_gate(gate);
    source_flush = 1'b1;
    core_rst_n = 1'b1;
    axil_aresetn = 1'b1;

    // the master holds its own reset for ten cycles after axil_aclk restarts
    @(posedge axil_aclk);
    $display("NOTE axil_aclk restarts at %0.3f ns", $realtime);
    wait_axil(9);
    check_all_registers(0);
    configure_identity(32, 12);
  endtask

  task automatic test_fabric();
    int pulse_length[3] = '{1, 2, 5};
    fabric_traffic_percent = 60;
    repeat (200) @(posedge fabric_clk);
    foreach (pulse_length[index]) begin
      @(posedge fabric_clk);
      #(CONTROL_NS);
      ptn_rst_n = 1'b0;
      repeat (pulse_length[index]) @(posedge fabric_clk);
      #(CONTROL_NS);
      ptn_rst_n = 1'b1;
      fabric_force_beat = 1'b1;
      repeat (100) @(posedge fabric_clk);
    end
    fabric_traffic_percent = 0;
    repeat (8) @(posedge fabric_clk);
    if (fabric_beats_checked < 100 || fabric_credits_checked < 100) begin
      fail("fabric", $sformatf("only %0d beats and %0d credits were checked", fabric_beats_checked, fabric_credits_checked));
    end
    configure_identity(16, 12);
    push_frame(16, 12, 0);
  endtask

  // Phase 0 puts the start of frame on a core edge where axil_aclk rises too.
  task automatic start_on_phase(input int gate, input int phase);
    @(posedge axil_aclk);
    #(CONTROL_NS);
    if (phase == 0) begin
      @(posedge isp_clk);
      #(CONTROL_NS);
    end
    open_gate(gate);
  endtask

  function automatic int edge_phase(input realtime edge_time);
    longint cycles;
    cycles = longint'((edge_time - axil_rise_time) / core_period_ns);
    return cycles % 2 == 0 ? 0 : 1;
  endfunction

  // meeting trials
  // Each trial is named for the probe run, which watches inside the design for the cycle where both requests
  // act. A trial is aimed when its requests should act in one core cycle.
  string meeting_kind = "";
  int meeting_trial = -1;
  bit meeting_aims[$];

  function automatic void begin_trial(input string kind);
    meeting_trial++;
    meeting_kind = kind;
    meeting_aims.push_back(1'b0);
  endfunction

  function automatic void end_trial(input bit aimed);
    meeting_aims[meeting_trial] = aimed;
    meeting_kind = "";
  endfunction

  function automatic longint cycles_between(input realtime earlier, input realtime later);
    return longint'((later - earlier) / core_period_ns);
  endfunction

  // A COMMIT write lands close to a start of frame. CTRL.COMMIT read afterwards tells whether that frame took the new width.
  task automatic commit_race(input int offset, inout int outcome_new, inout int outcome_old);
    int old_width;
    int new_width;
    int gate;
    int frame;
    int id;
    longint distance;
    logic [31:0] data;
    logic [1:0] response;
    old_width = model_width;
    new_width = old_width == 16 ? 24 : 16;
    axil_write(ADDR_WIDTH, new_width);
    wait_axil(4);
    gate = new_gate();
    push_beat(random_beat(), 1'b1, 1'b0, gate, 1'b1);
    model_defer_geometry = 1'b1;
    frame = frames_started;
    begin_trial("commit");
    @(posedge axil_aclk);
    #(CONTROL_NS);
    fork
      begin
        repeat (2) @(posedge axil_aclk);
        #(CONTROL_NS);
        id = axil_submit(REQUEST_WRITE, ADDR_CTRL, CTRL_ENABLE | CTRL_COMMIT, 4'hF, 0, 1'b1, 1'b1, -1);
        wait (axil_completed > id);
      end
      begin
        repeat (4 + offset) @(posedge isp_clk);
        #(CONTROL_NS);
        open_gate(gate);
      end
    join
    wait (frames_started > frame);
    wait_axil(2);
    axil_read(ADDR_CTRL, data, response);
    distance = cycles_between(write_accept_time, last_sof_time);
    end_trial(distance == MEET_COMMIT);
    if (data[2] !== (distance <= MEET_COMMIT)) begin
      fail("commit", $sformatf("start of frame %0d core cycles after the COMMIT write: CTRL.COMMIT reads %0d, expected %0d",
        distance, data[2], distance <= MEET_COMMIT));
    end
    if (data[2]) begin
      outcome_old++;
    end else begin
      outcome_new++;
    end
    shadow_register[ADDR_CTRL >> 2] = CTRL_ENABLE;
    shadow_pending = data[2];
    model_defer_geometry = 1'b0;
    model_resolve(data[2] ? old_width : new_width, 12);
    push_frame(model_width, 12, 0, FRAME_CLEAN, 0, 0, 0, 1);
    if (data[2]) begin
      frame = frames_started;
      push_frame(new_width, 12, 0);
      wait (frames_started > frame);
      wait_axil(4);
      check_register(ADDR_CTRL);
    end
    wait_drain();
  endtask

  // A staged WIDTH write lands close to a start of frame. A long first line tells that the new, narrower width was copied.
  task automatic width_race(input int offset, inout int outcome_new, inout int outcome_old);
    int gate;
    int frame;
    int took;
    int id;
    longint distance;
    logic [31:0] data;
    logic [1:0] response;
    axil_write(ADDR_WIDTH, 24);
    axil_write(ADDR_CTRL, CTRL_ENABLE | CTRL_COMMIT);
    wait_axil(6);
    gate = new_gate();
    push_frame(24, 12, gate, FRAME_TRUNCATED, 1);
    model_defer_geometry = 1'b1;
    frame = frames_started;
    begin_trial("staged");
    @(posedge axil_aclk);
    #(CONTROL_NS);
    fork
      begin
        repeat (2) @(posedge axil_aclk);
        #(CONTROL_NS);
        id = axil_submit(REQUEST_WRITE, ADDR_WIDTH, 16, 4'hF, 0, 1'b1, 1'b1, -1);
        wait (axil_completed > id);
      end
      begin
        repeat (4 + offset) @(posedge isp_clk);
        #(CONTROL_NS);
        open_gate(gate);
      end
    join
    wait (frames_started > frame);
    wait_source_empty();
    wait_core(8);
    axil_read(ADDR_STATUS, data, response);
    distance = cycles_between(write_accept_time, last_sof_time);
    end_trial(distance == MEET_STAGED);
    took = data[9] ? 16 : 24;
    if ((took == 16) !== (distance > MEET_STAGED)) begin
      fail("commit", $sformatf("start of frame %0d core cycles after the WIDTH write: the frame took width %0d", distance, took));
    end
    if (took == 16) begin
      outcome_new++;
    end else begin
      outcome_old++;
    end
    shadow_register[ADDR_WIDTH >> 2] = 16;
    shadow_pending = 1'b0;
    model_defer_geometry = 1'b0;
    model_resolve(took, 12);
    push_frame(24, 12, 0, FRAME_CLEAN, 0, 0, 1);
    wait_drain();
    axil_write(ADDR_STATUS, STICKY_MASK);
  endtask

  task automatic test_axil();
    int gate;
    int phases_seen[2];
    int commit_new;
    int commit_old;
    int width_new;
    int width_old;
    int id;
    logic [31:0] read_data;

    // register map, queued and checked in order
    queue_check_all(0);
    queue_write(ADDR_CFA_PHASE, 3);
    queue_write(ADDR_STRIPE_OFFSET, 32'h1ABC);
    queue_write(ADDR_CENTER_X, 32'h2DEF);
    queue_write(ADDR_CENTER_Y, 32'h1357);
    queue_write(ADDR_COEF_RED, 32'h8001_7FFF);
    queue_write(ADDR_COEF_BLUE, 32'hFFFF_0000);
    queue_write(ADDR_WIDTH, 2048);
    queue_write(ADDR_HEIGHT, 8191);
    queue_check_all(0);
    queue_write(ADDR_WIDTH, 16);
    queue_write(ADDR_HEIGHT, 12);
    queue_check_all(0);

    // unmapped addresses answer SLVERR and change nothing
    queue_check(8'h2C);
    queue_check(8'h30);
    queue_check(8'h80);
    queue_check(8'hFC);
    queue_write(8'h2C, 32'hFFFF_FFFF);
    queue_write(8'h30, 32'hFFFF_FFFF);
    queue_write(8'h80, 32'hFFFF_FFFF);
    queue_write(8'hFC, 32'hFFFF_FFFF);
    queue_check_all(0);

    // out of range geometry
    queue_write(ADDR_WIDTH, 1920);
    queue_write(ADDR_HEIGHT, 1080);
    queue_write(ADDR_WIDTH, 15);
    queue_write(ADDR_WIDTH, 17);
    queue_write(ADDR_WIDTH, 14);
    queue_write(ADDR_WIDTH, 0);
    queue_write(ADDR_WIDTH, 2050);
    queue_write(ADDR_WIDTH, 4094);
    queue_write(ADDR_HEIGHT, 11);
    queue_write(ADDR_HEIGHT, 0);
    queue_check(ADDR_WIDTH);
    queue_check(ADDR_HEIGHT);

    // partial strobes merge with the register before the range check
    queue_write(ADDR_COEF_RED, 32'h1122_3344);
    queue_write(ADDR_COEF_RED, 32'hAABB_CCDD, 4'b0101);
    queue_check(ADDR_COEF_RED);
    queue_write(ADDR_WIDTH, 32'h0000_0040, 4'b0001);
    queue_check(ADDR_WIDTH);
    queue_write(ADDR_WIDTH, 32'h0000_0900, 4'b0010);
    queue_write(ADDR_WIDTH, 32'h0000_0041, 4'b0001);
    queue_write(ADDR_WIDTH, 32'h0000_0010, 4'b0000);
    queue_check(ADDR_WIDTH);
    queue_write(ADDR_HEIGHT, 32'h0000_0005, 4'b0001);
    queue_write(ADDR_HEIGHT, 32'h0000_0000, 4'b0010);
    queue_check(ADDR_HEIGHT);

    // read-only registers ignore writes
    queue_write(ADDR_ID, 32'h0);
    queue_write(ADDR_STATUS, STATUS_LOCK | STATUS_BUSY);
    queue_check(ADDR_ID);
    queue_check(ADDR_STATUS, 0);

    // write address and data apart
    queue_write(ADDR_CENTER_Y, 32'h0AAA, 4'hF, 2);
    queue_check(ADDR_CENTER_Y);
    queue_write(ADDR_CENTER_Y, 32'h0555, 4'hF, -2);
    queue_check(ADDR_CENTER_Y);
    wait_requests();

    // a write and a read of one address presented together
    for (int index = 0; index < 2; index++) begin
      logic [7:0] address;
      logic [31:0] old_value;
      logic [31:0] new_value;
      address = index == 0 ? ADDR_CENTER_X : ADDR_COEF_BLUE;
      new_value = index == 0 ? 32'h1234 : 32'h5A5A_A5A5;
      old_value = expected_read(address);
      id = axil_submit(REQUEST_WRITE_AND_READ, address, new_value, 4'hF, 0, 1'b0, 1'b1, -1);
      wait (axil_completed > id);
      read_data = axil_result_data[id];
      if (!together_on_one_edge) begin
        fail("axil", $sformatf("write and read of %02h presented together were not accepted on one edge", address));
      end else if (read_data !== new_value) begin
        fail("axil", $sformatf("read together with a write of %02h: expected new value %08h, got %08h (old %08h)", address,
          new_value, read_data, old_value));
      end
    end

    // slow response ready
    axil_response_delay_max = 3;
    for (int index = 0; index < 6; index++) begin
      queue_write(ADDR_STRIPE_OFFSET, index * 32'h111);
      queue_check(ADDR_STRIPE_OFFSET);
      queue_check(8'h40);
    end
    wait_requests();
    axil_response_delay_max = 0;

    // COMMIT reads back while pending, and writing 0 to it does nothing
    queue_write(ADDR_CTRL, CTRL_COMMIT);
    queue_check(ADDR_CTRL);
    queue_write(ADDR_CTRL, CTRL_BYPASS);
    queue_check(ADDR_CTRL);
    queue_write(ADDR_CTRL, 32'h0);
    queue_check(ADDR_CTRL);
    wait_requests();

    // identity frames from here on
    axil_write(ADDR_COEF_RED, 32'h0);
    axil_write(ADDR_COEF_BLUE, 32'h0);
    configure_identity(16, 12);

    // busy while a frame is open
    gate = new_gate();
    push_frame(16, 12, 0);
    source_queue[source_queue.size() - 6 * 8].gate = gate;
    wait_source_at_gate(gate);
    wait_core(4);
    check_register(ADDR_STATUS, 1);
    open_gate(gate);
    wait_drain();
    check_status_idle();

    // start of frame on both phases of axil_aclk with a commit well ahead
    phases_seen = '{0, 0};
    for (int trial = 0; trial < 4; trial++) begin
      int frame;
      int width;
      width = model_width == 16 ? 24 : 16;
      axil_write(ADDR_WIDTH, width);
      axil_write(ADDR_CTRL, CTRL_ENABLE | CTRL_COMMIT);
      wait_axil(8);
      gate = new_gate();
      push_frame(width, 12, gate);
      frame = frames_started;
      start_on_phase(gate, trial % 2);
      wait (frames_started > frame);
      phases_seen[edge_phase(last_sof_time)]++;
      wait_axil(4);
      check_register(ADDR_CTRL);
      wait_drain();
    end
    if (phases_seen[0] == 0 || phases_seen[1] == 0) begin
      fail("commit", $sformatf("starts of frame on phase 0: %0d, phase 1: %0d; both are needed", phases_seen[0], phases_seen[1]));
    end

    // commits and staged writes racing a start of frame
    commit_new = 0;
    commit_old = 0;
    for (int offset = -4; offset <= 10; offset++) begin
      commit_race(offset, commit_new, commit_old);
    end
    width_new = 0;
    width_old = 0;
    for (int offset = -4; offset <= 10; offset++) begin
      width_race(offset, width_new, width_old);
    end
    $display("NOTE commit races: %0d new, %0d old; width races: %0d new, %0d old", commit_new, commit_old, width_new, width_old);
    if (commit_new == 0 || commit_old == 0 || width_new == 0 || width_old == 0) begin
      fail("commit", "the race sweep did not reach both outcomes");
    end
  endtask

  // Starts a register access two clk_axil cycles from now and opens the gate of the next source beat, so that
  // the beat is handshaken offset core cycles after the access. The offset seen at the ports comes back.
  task automatic aim_access(input int kind, input logic [7:0] address, input logic [31:0] data, input bit check,
                            input int gate, input int offset, output int id, output int seen);
    longint beats;
    realtime beat_time;
    beats = accepted_beats;
    @(posedge axil_aclk);
    #(CONTROL_NS);
    fork
      begin
        repeat (2) @(posedge axil_aclk);
        #(CONTROL_NS);
        id = axil_submit(kind, address, data, 4'hF, 0, 1'b1, check, -1);
      end
      begin
        repeat (5 + offset) @(posedge isp_clk);
        #(CONTROL_NS);
        open_gate(gate);
        wait (accepted_beats > beats);
        beat_time = last_beat_time;
      end
    join
    wait (axil_completed > id);
    seen = cycles_between(kind == REQUEST_READ ? read_accept_time : write_accept_time, beat_time);
    if (seen != offset) begin
      fail("meeting", $sformatf("%s: beat aimed %0d core cycles after the access came %0d after it", meeting_kind, offset,
        seen));
    end
  endtask

  // A W1C write of ERR_NO_SOF meets the beat without tuser that sets it again. The bit is set beforehand, so it
  // ends at 1 only where the event comes in the cycle of the clear or later.
  task automatic clear_race(input int offset);
    int gate;
    int id;
    int seen;
    bit expected;
    logic [31:0] data;
    logic [1:0] response;
    push_loose_beats(1, 0);
    wait_source_empty();
    expect_sticky(ERR_NO_SOF);
    gate = new_gate();
    push_loose_beats(1, gate);
    begin_trial("clear");
    aim_access(REQUEST_WRITE, ADDR_STATUS, ERR_NO_SOF, 1'b1, gate, offset, id, seen);
    wait_core(4);
    axil_read(ADDR_STATUS, data, response);
    end_trial(seen == MEET_CLEAR);
    expected = seen >= MEET_CLEAR;
    $display("NOTE clear: beat %0d core cycles after the W1C write, ERR_NO_SOF reads %0d", seen, data[12]);
    if (data[12] !== expected) begin
      fail("clear", $sformatf("beat %0d core cycles after the W1C write: ERR_NO_SOF reads %0d, expected %0d", seen, data[12],
        expected));
    end
    expected_sticky[12] = expected;
  endtask

  // The same on ERR_SHORT_LINE, with the short last beat of line 3 held at a gate. The frame before sets the bit.
  task automatic clear_line_race(input int offset);
    int gate;
    int id;
    int seen;
    bit expected;
    logic [31:0] data;
    logic [1:0] response;
    push_frame(16, 12, 0, FRAME_SHORT_LINE, 1, 5);
    gate = new_gate();
    push_frame(16, 12, 0, FRAME_SHORT_LINE, 3, 5);
    source_queue[source_queue.size() - 8 * 8 - 1].gate = gate;
    wait_source_at_gate(gate);
    wait_core(8);
    expect_sticky(ERR_SHORT_LINE);
    begin_trial("clear");
    aim_access(REQUEST_WRITE, ADDR_STATUS, ERR_SHORT_LINE, 1'b1, gate, offset, id, seen);
    wait_core(4);
    axil_read(ADDR_STATUS, data, response);
    end_trial(seen == MEET_CLEAR);
    expected = seen >= MEET_CLEAR;
    $display("NOTE clear: short line end %0d core cycles after the W1C write, ERR_SHORT_LINE reads %0d", seen, data[8]);
    if (data[8] !== expected) begin
      fail("clear", $sformatf("short line end %0d core cycles after the W1C write: ERR_SHORT_LINE reads %0d, expected %0d",
        seen, data[8], expected));
    end
    expected_sticky[8] = expected;
    wait_drain();
  endtask

  // A read of STATUS meets the event that sets ERR_NO_SOF. The read shows the bit only where it was set before
  // the clk_axil edge that takes the read data, and the next read shows it in every case.
  task automatic read_race(input int offset);
    int gate;
    int id;
    int seen;
    bit expected;
    logic [31:0] data;
    axil_write(ADDR_STATUS, ERR_NO_SOF);
    expect_sticky(32'h0);
    gate = new_gate();
    push_loose_beats(1, gate);
    begin_trial("read");
    aim_access(REQUEST_READ, ADDR_STATUS, 32'h0, 1'b0, gate, offset, id, seen);
    end_trial(seen == MEET_READ);
    data = axil_result_data[id];
    expected = seen < MEET_READ;
    $display("NOTE read: beat %0d core cycles after the STATUS read, ERR_NO_SOF reads %0d", seen, data[12]);
    if (data[12] !== expected) begin
      fail("read", $sformatf("beat %0d core cycles after the STATUS read: ERR_NO_SOF reads %0d, expected %0d", seen, data[12],
        expected));
    end
    wait_core(4);
    expect_sticky(ERR_NO_SOF);
  endtask

  // A write of ENABLE = 0 meets the start of frame that waits at the input. The frame starts where its start is
  // decided in the strobe's cycle or before, and otherwise waits, with at most one more beat taken, until ENABLE
  // is set again.
  task automatic enable_race(input int offset);
    int gate;
    int id;
    int seen;
    bit expected;
    bit started;
    longint beats;
    gate = new_gate();
    push_frame(16, 12, gate);
    beats = accepted_beats;
    begin_trial("enable");
    aim_access(REQUEST_WRITE, ADDR_CTRL, 32'h0, 1'b1, gate, offset, id, seen);
    wait_core(24);
    end_trial(seen == MEET_ENABLE);
    started = accepted_beats - beats > 2;
    expected = seen <= MEET_ENABLE;
    $display("NOTE enable: start of frame %0d core cycles after the write of ENABLE = 0, %0d beats taken", seen,
      accepted_beats - beats);
    if (started && !expected) begin
      fail("enable", $sformatf("start of frame %0d core cycles after the write of ENABLE = 0: the frame ran", seen));
    end else if (!started && expected) begin
      fail("enable", $sformatf("start of frame %0d core cycles after the write of ENABLE = 0: the frame waited", seen));
    end
    axil_write(ADDR_CTRL, CTRL_ENABLE);
    wait_drain();
  endtask

  // A second COMMIT meets the start of frame that takes a pending one, and that start copies the staged set in
  // any case. The second commit merges with the first where its strobe comes first, and stays pending for the
  // following start of frame where it comes in the same cycle or later. A width staged after it without a
  // commit shows which.
  task automatic second_commit_race(input int offset);
    int gate;
    int id;
    int seen;
    int width;
    bit expected;
    logic [31:0] data;
    logic [1:0] response;
    width = model_width == 16 ? 24 : 16;
    axil_write(ADDR_WIDTH, width);
    axil_write(ADDR_CTRL, CTRL_ENABLE | CTRL_COMMIT);
    wait_axil(4);
    gate = new_gate();
    push_frame(width, 12, gate);
    begin_trial("commit");
    aim_access(REQUEST_WRITE, ADDR_CTRL, CTRL_ENABLE | CTRL_COMMIT, 1'b1, gate, offset, id, seen);
    wait_axil(2);
    axil_read(ADDR_CTRL, data, response);
    end_trial(seen == MEET_COMMIT);
    expected = seen <= MEET_COMMIT;
    $display("NOTE commit: start of frame %0d core cycles after a second COMMIT, CTRL.COMMIT reads %0d", seen, data[2]);
    if (data[2] !== expected) begin
      fail("commit", $sformatf("start of frame %0d core cycles after a second COMMIT: CTRL.COMMIT reads %0d, expected %0d",
        seen, data[2], expected));
    end
    shadow_pending = expected;
    wait_drain();
    width = model_width == 16 ? 24 : 16;
    axil_write(ADDR_WIDTH, width);
    wait_axil(4);
    push_frame(expected ? width : model_width, 12, 0);
    wait_drain();
    check_register(ADDR_CTRL);
  endtask

  // A write of ENABLE during a core reset answers OKAY and leaves ENABLE at 0, after the reset as well
  task automatic enable_in_reset();
    wait_drain();
    core_rst_n = 1'b0;
    wait_core(RESET_CLOSE_EDGES + 4);
    begin_trial("reset");
    axil_write(ADDR_CTRL, CTRL_ENABLE);
    end_trial(1'b1);
    shadow_register[ADDR_CTRL >> 2][0] = 1'b0;
    enable_known_off = 1'b1;
    check_register(ADDR_CTRL);
    core_rst_n = 1'b1;
    wait_core(RESET_CLOSE_EDGES + 8);
    check_register(ADDR_CTRL);
    axil_write(ADDR_CTRL, CTRL_ENABLE);
    push_frame(shadow_register[ADDR_WIDTH >> 2], shadow_register[ADDR_HEIGHT >> 2], 0);
    wait_drain();
  endtask

  // An AXI reset while a write response and read data wait for their ready. Neither arrives after the reset,
  // and the registers return to their defaults with ENABLE kept.
  task automatic axil_reset_in_flight();
    bit address_done;
    bit data_done;
    bit read_done;
    @(posedge axil_aclk);
    #(DRIVE_NS);
    s_axil_awaddr = ADDR_CENTER_X;
    s_axil_wdata = 32'd5;
    s_axil_wstrb = 4'hF;
    s_axil_araddr = ADDR_COEF_RED;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_arvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    read_done = 1'b0;
    for (int cycle = 0; cycle < AXIL_TIMEOUT_CYCLES && !(address_done && data_done && read_done); cycle++) begin
      @(negedge axil_aclk);
      address_done = address_done || (s_axil_awvalid && s_axil_awready);
      data_done = data_done || (s_axil_wvalid && s_axil_wready);
      read_done = read_done || (s_axil_arvalid && s_axil_arready);
      @(posedge axil_aclk);
      #(DRIVE_NS);
      s_axil_awvalid = !address_done;
      s_axil_wvalid = !data_done;
      s_axil_arvalid = !read_done;
    end
    wait_axil(4);
    if (s_axil_bvalid !== 1'b1 || s_axil_rvalid !== 1'b1) begin
      fail("axil", "the write response or read data is not waiting before the AXI reset");
    end
    #(CONTROL_NS);
    axil_aresetn = 1'b0;
    wait_axil(8);
    @(posedge axil_aclk);
    #(CONTROL_NS);
    axil_aresetn = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    repeat (16) begin
      @(negedge axil_aclk);
      if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0) begin
        fail("axil", "a response came for a transaction that the AXI reset cut off");
      end
    end
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    check_all_registers();
  endtask

  task automatic test_meetings();
    int commit_offsets[5] = '{MEET_COMMIT - 1, MEET_COMMIT, MEET_COMMIT + 1, MEET_COMMIT + 2, MEET_COMMIT + 5};

    // fabric resets against beats and credits in the pass-through stations
    test_fabric();
    wait_drain();

    // W1C write and error event of one bit
    for (int offset = MEET_CLEAR - 2; offset <= MEET_CLEAR + 1; offset++) begin
      clear_race(offset);
    end
    axil_write(ADDR_STATUS, ERR_NO_SOF);
    for (int offset = MEET_CLEAR - 1; offset <= MEET_CLEAR; offset++) begin
      clear_line_race(offset);
      axil_write(ADDR_STATUS, STICKY_MASK);
    end

    // read of STATUS and error event
    for (int offset = MEET_READ - 2; offset <= MEET_READ + 1; offset++) begin
      read_race(offset);
    end
    axil_write(ADDR_STATUS, STICKY_MASK);

    // ENABLE and start of frame
    for (int offset = MEET_ENABLE - 1; offset <= MEET_ENABLE + 2; offset++) begin
      enable_race(offset);
    end

    // second COMMIT and start of frame
    foreach (commit_offsets[index]) begin
      second_commit_race(commit_offsets[index]);
    end

    // resets against register accesses
    enable_in_reset();
    axil_reset_in_flight();
  endtask

  // Each test runs in a process of its own, which keeps the compiled bench small.
  bit test_started = 1'b0;
  bit test_finished = 1'b0;

  initial begin
    wait (test_started);
    if (test_name == "errors") begin
      test_errors();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "axil") begin
      test_axil();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "axil_reset") begin
      test_axil_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "joint_reset") begin
      test_joint_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "meetings") begin
      test_meetings();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "sizes") begin
      test_sizes();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "identity") begin
      test_identity();
      test_finished = 1'b1;
    end
  end

  // the cases each test replays, and how many of their frames take their register writes from the files
  task automatic select_cases(output string names[$], output int settings_frames);
    names.delete();
    settings_frames = -1;
    if (test_name == "workload") begin
      names.push_back("workload");
    end else if (test_name == "backpressure") begin
      names.push_back("small");
      names.push_back("commit");
    end else if (test_name == "sizes") begin
      names.push_back("small");
      names.push_back("large");
    end else if (test_name == "identity") begin
      names.push_back("identity");
      names.push_back("bypass");
    end else if (test_name == "commit") begin
      names.push_back("commit");
      names.push_back("phases");
    end else if (test_name == "fade") begin
      names.push_back("fade");
      names.push_back("steering");
    end else if (test_name == "axil_reset") begin
      names.push_back("fade");
      settings_frames = 1;
    end
  endtask

  initial begin
    logic [31:0] seed;
    string names[$];
    int settings_frames;
    int first_frame;
    int frame_count;
    int total_frames;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("cases=%s", case_directory)) begin
      case_directory = "tests/cases";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      source_random = seeded_state(source_random, seed);
      sink_random = seeded_state(sink_random, seed);
      fabric_random = seeded_state(fabric_random, seed);
      axil_random = seeded_state(axil_random, seed);
    end
    select_straps(test_name);
    case (test_name)
      "workload": time_limit_ns = 60000.0;
      "identity": time_limit_ns = 160000.0;
      "sizes": time_limit_ns = 100000.0;
      default: time_limit_ns = 40000.0;
    endcase
    $display("test %s, PLL straps refdiv %0d fbdiv %0d postdiv %0d", test_name, pll_refdiv, pll_fbdiv, pll_postdiv);
    if (test_name == "workload") begin
      fabric_traffic_percent = 50;
    end
    if (test_name == "backpressure") begin
      sink_ready_percent = 60;
      source_gap_percent = 25;
      axil_response_delay_max = 2;
    end
    power_on();

    select_cases(names, settings_frames);
    total_frames = 0;
    foreach (names[index]) begin
      load_case(names[index], first_frame, frame_count);
      total_frames += frame_count;
    end
    if (names.size() > 0) begin
      fork
        apply_settings(0, settings_frames < 0 ? total_frames : settings_frames);
      join_none
    end

    if (test_name inside {"errors", "axil", "core_reset", "axil_reset", "joint_reset", "meetings", "identity", "sizes"}) begin
      test_started = 1'b1;
      wait (test_finished);
    end else if (names.size() == 0) begin
      fail("bench", {"unknown test ", test_name});
    end

    final_checks();
    if (test_name == "workload") begin
      report_figures();
    end
    finish_bench();
  end

endmodule

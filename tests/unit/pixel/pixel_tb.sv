`timescale 1ns/1ps

module pixel_tb #(
  parameter int WINDOW_COLS = 14
);

  // run options
  int width;
  int height;
  int frames;
  int phase;
  int input_gap_percent;
  int output_stall_percent;
  int seed;
  int coef_red;
  int coef_blue;
  int center_x;
  int center_y;
  int stripe_offset;
  int timeout_cycles;
  int latency_limit;
  int full_rate;
  int limit_misses;
  string input_file;
  string expect_file;
  string heights_text;

  // ports
  logic [31:0]  s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tuser;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic [31:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tready;
  logic         core_rst_n;
  logic         isp_clk;
  logic         ptn_credit;
  logic [255:0] pts_data;
  logic [31:0]  pts_strb;
  logic         pts_valid;
  logic         pll_ref_clk;
  logic         fabric_clk;
  logic         scan_clk;
  logic [2:0]   scan_out;
  logic         axil_aclk;
  logic         axil_aresetn;
  logic [7:0]   s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [7:0]   s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;

  isp_cac #(
    .WINDOW_COLS(WINDOW_COLS)
  ) dut (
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
    .ptn_data('0),
    .ptn_strb('0),
    .ptn_valid(1'b0),
    .ptn_credit(ptn_credit),
    .pts_data(pts_data),
    .pts_strb(pts_strb),
    .pts_valid(pts_valid),
    .pts_credit(1'b0),
    .ptn_rst_n(1'b0),
    .fabric_clk(fabric_clk),
    .pll_ref_clk(pll_ref_clk),
    .pll_refdiv(6'd1),
    .pll_fbdiv(12'd10),
    .pll_postdiv(3'd1),
    .scan_clk(scan_clk),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(3'b000),
    .scan_out(scan_out),
    .axil_aclk(axil_aclk),
    .axil_aresetn(axil_aresetn),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(4'hf),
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
    .s_axil_rready(1'b1)
  );

  // free-running clocks
  initial begin
    pll_ref_clk = 1'b0;
    forever #5 pll_ref_clk = !pll_ref_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    forever #0.4545 fabric_clk = !fabric_clk;
  end

  initial begin
    scan_clk = 1'b0;
    forever #5 scan_clk = !scan_clk;
  end

  // core cycle counter
  longint cycle;

  initial cycle = 0;

  always @(posedge isp_clk) begin
    cycle <= cycle + 1;
  end

  // register access
  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    @(posedge axil_aclk);
    s_axil_awaddr <= address;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata <= data;
    s_axil_wvalid <= 1'b1;
    address_done = 0;
    data_done = 0;
    while (!(address_done && data_done)) begin
      @(posedge axil_aclk);
      if (s_axil_awready) begin
        address_done = 1;
        s_axil_awvalid <= 1'b0;
      end
      if (s_axil_wready) begin
        data_done = 1;
        s_axil_wvalid <= 1'b0;
      end
    end
    s_axil_bready <= 1'b1;
    do begin
      @(posedge axil_aclk);
    end while (!s_axil_bvalid);
    s_axil_bready <= 1'b0;
    if (s_axil_bresp != 2'b00) begin
      $error("register write %h = %h answered %0d", address, data, s_axil_bresp);
    end
  endtask

  // frame contents
  int          frame_height [];
  logic [31:0] input_beats [$];
  logic [31:0] stream_data [$];
  bit          stream_user [$];
  bit          stream_last [$];
  logic [31:0] expect_beats [$];
  int          input_beat_count;

  // input beat times, indexed by beat number in stream order
  longint input_time [$];
  longint output_time [$];

  // line starts in stream order, for latency
  int line_first_beat [$];
  int line_frame [$];
  int line_in_frame [$];
  int frame_first_beat [$];

  task automatic build_stream();
    int beats_per_line;
    beats_per_line = width / 2;
    input_beats = {};
    line_first_beat = {};
    line_frame = {};
    line_in_frame = {};
    frame_first_beat = {};
    for (int frame = 0; frame < frames; frame++) begin
      frame_first_beat.push_back(input_beats.size());
      for (int line = 0; line < frame_height[frame]; line++) begin
        line_first_beat.push_back(input_beats.size());
        line_frame.push_back(frame);
        line_in_frame.push_back(line);
        for (int beat = 0; beat < beats_per_line; beat++) begin
          input_beats.push_back($urandom());
        end
      end
    end
  endtask

  // The stream as sent, with at most one framing error put in (+error=KIND and +error_line=N,
  // N counting lines from the start of the run):
  //   short         the line ends two beats early
  //   long          the line gets two beats more
  //   sof_in_line   tuser on the fourth beat of the line
  //   short_frame   tuser on the first beat of the line
  //   no_sof        three beats without tuser before the frame that follows the line's frame
  string error_kind;
  int    error_line;
  int    expected_errors;

  task automatic build_port_stream();
    int beats_per_line;
    beats_per_line = width / 2;
    stream_data = {};
    stream_user = {};
    stream_last = {};
    expected_errors = 0;
    for (int line = 0; line < line_first_beat.size(); line++) begin
      int beats;
      beats = beats_per_line;
      if (line == error_line && error_kind == "short") begin
        beats = beats_per_line - 2;
        expected_errors = 5'b00001;
      end
      if (line == error_line && error_kind == "long") begin
        beats = beats_per_line + 2;
        expected_errors = 5'b00010;
      end
      if (line_in_frame[line] == 0 && line > 0 && error_kind == "no_sof"
          && line_frame[error_line] == line_frame[line] - 1) begin
        for (int extra = 0; extra < 3; extra++) begin
          stream_data.push_back($urandom());
          stream_user.push_back(1'b0);
          stream_last.push_back(extra == 2);
        end
        expected_errors = 5'b10000;
      end
      for (int beat = 0; beat < beats; beat++) begin
        bit user;
        user = line_in_frame[line] == 0 && beat == 0;
        if (line == error_line && error_kind == "sof_in_line" && beat == 3) begin
          user = 1'b1;
          expected_errors = 5'b00100;
        end
        if (line == error_line && error_kind == "short_frame" && beat == 0) begin
          user = 1'b1;
          expected_errors = 5'b01000;
        end
        stream_data.push_back(beat < beats_per_line ? input_beats[line_first_beat[line] + beat] : $urandom());
        stream_user.push_back(user);
        stream_last.push_back(beat == beats - 1);
      end
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    @(posedge axil_aclk);
    s_axil_araddr <= address;
    s_axil_arvalid <= 1'b1;
    do begin
      @(posedge axil_aclk);
    end while (!s_axil_arready);
    s_axil_arvalid <= 1'b0;
    while (!s_axil_rvalid) begin
      @(posedge axil_aclk);
    end
    data = s_axil_rdata;
  endtask

  task automatic read_hex(input string path, ref logic [31:0] beats [$]);
    int file;
    logic [31:0] value;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    beats = {};
    while ($fscanf(file, "%h", value) == 1) begin
      beats.push_back(value);
    end
    $fclose(file);
  endtask

  // source
  int beat_cursor;
  bit source_running;
  longint stalled_cycles;
  longint offered_cycles;

  always @(posedge isp_clk) begin
    if (source_running) begin
      if (s_axis_tvalid && s_axis_tready) begin
        input_time.push_back(cycle);
        beat_cursor = beat_cursor + 1;
      end
      if (s_axis_tvalid) begin
        offered_cycles <= offered_cycles + 1;
        if (!s_axis_tready) begin
          stalled_cycles <= stalled_cycles + 1;
        end
      end
      if (!s_axis_tvalid || s_axis_tready) begin
        if (beat_cursor < stream_data.size() && $urandom_range(99) >= input_gap_percent) begin
          s_axis_tvalid <= 1'b1;
          s_axis_tdata <= stream_data[beat_cursor];
          s_axis_tuser <= stream_user[beat_cursor];
          s_axis_tlast <= stream_last[beat_cursor];
        end else begin
          s_axis_tvalid <= 1'b0;
        end
      end
    end
  end

  // sink and checker
  int output_count;
  int mismatches;
  int framing_errors;

  always @(posedge isp_clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      int line_index;
      int beat_in_line;
      bit expect_user;
      bit expect_last;
      line_index = output_count / (width / 2);
      beat_in_line = output_count % (width / 2);
      expect_user = line_in_frame[line_index] == 0 && beat_in_line == 0;
      expect_last = beat_in_line == width / 2 - 1;
      output_time.push_back(cycle);
      if (output_count >= expect_beats.size()) begin
        $display("extra output beat %h", m_axis_tdata);
        mismatches++;
      end else if (error_kind == "" && m_axis_tdata !== expect_beats[output_count]) begin
        if (mismatches < 10) begin
          $display("mismatch at beat %0d (frame %0d row %0d beat %0d): got %h, expected %h", output_count,
                 line_frame[line_index], line_in_frame[line_index], beat_in_line,
                 m_axis_tdata, expect_beats[output_count]);
        end
        mismatches++;
      end
      if (m_axis_tuser !== expect_user || m_axis_tlast !== expect_last) begin
        if (framing_errors < 10) begin
          $display("framing error at beat %0d: tuser %b tlast %b, expected %b %b", output_count, m_axis_tuser,
                 m_axis_tlast, expect_user, expect_last);
        end
        framing_errors++;
      end
      output_count++;
    end
    m_axis_tready <= $urandom_range(99) >= output_stall_percent;
  end

  // latency figures
  // The first is the plan's rule: from the last input beat of line y+5 to the first output
  // beat of row y. The second is the excess over six input line periods of every sample.
  task automatic report_latency();
    int beats_per_line;
    longint worst_rule;
    longint worst_excess;
    longint line_period;
    int lines;
    beats_per_line = width / 2;
    lines = line_first_beat.size();
    worst_rule = -1000000;
    worst_excess = -1000000;
    for (int line = 0; line < lines; line++) begin
      int frame;
      int y;
      int source_line_index;
      longint first_out;
      frame = line_frame[line];
      y = line_in_frame[line];
      first_out = output_time[line * beats_per_line];
      if (y + 5 < frame_height[frame]) begin
        source_line_index = line + 5;
        worst_rule = (first_out - input_time[line_first_beat[source_line_index] + beats_per_line - 1] > worst_rule)
                     ? first_out - input_time[line_first_beat[source_line_index] + beats_per_line - 1]
                     : worst_rule;
      end
    end
    line_period = beats_per_line;
    for (int beat = 0; beat < output_time.size(); beat++) begin
      longint excess;
      excess = output_time[beat] - input_time[beat] - 6 * line_period;
      if (excess > worst_excess) begin
        worst_excess = excess;
      end
    end
    $display("FIGURE pixel_latency_rule_cycles %0d", worst_rule);
    $display("FIGURE pixel_latency_excess_cycles %0d", worst_excess);
    if (latency_limit >= 0 && (worst_rule > latency_limit || worst_excess > latency_limit)) begin
      $display("latency above %0d cycles", latency_limit);
      limit_misses++;
    end
  endtask

  initial begin
    if (!$value$plusargs("width=%d", width)) width = 64;
    if (!$value$plusargs("frames=%d", frames)) frames = 2;
    if (!$value$plusargs("phase=%d", phase)) phase = 0;
    if (!$value$plusargs("gap=%d", input_gap_percent)) input_gap_percent = 0;
    if (!$value$plusargs("stall=%d", output_stall_percent)) output_stall_percent = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("coef_red=%h", coef_red)) coef_red = 0;
    if (!$value$plusargs("coef_blue=%h", coef_blue)) coef_blue = 0;
    if (!$value$plusargs("center_x=%d", center_x)) center_x = width / 2;
    if (!$value$plusargs("center_y=%d", center_y)) center_y = 8;
    if (!$value$plusargs("stripe_offset=%d", stripe_offset)) stripe_offset = 0;
    if (!$value$plusargs("timeout=%d", timeout_cycles)) timeout_cycles = 2000000;
    // checks that hold only with the output always ready and the input always valid
    if (!$value$plusargs("latency_limit=%d", latency_limit)) latency_limit = -1;
    if (!$value$plusargs("full_rate=%d", full_rate)) full_rate = 0;
    limit_misses = 0;
    if (!$value$plusargs("heights=%s", heights_text)) heights_text = "16";
    void'($urandom(seed));

    // heights: a list like 12,13,16 repeats over the frames
    begin
      int values [$];
      int value;
      value = 0;
      for (int index = 0; index < heights_text.len(); index++) begin
        if (heights_text[index] == ",") begin
          values.push_back(value);
          value = 0;
        end else begin
          value = value * 10 + (heights_text[index] - "0");
        end
      end
      values.push_back(value);
      frame_height = new[frames];
      for (int frame = 0; frame < frames; frame++) begin
        frame_height[frame] = values[frame % values.size()];
      end
    end

    build_stream();
    if ($value$plusargs("input=%s", input_file)) begin
      read_hex(input_file, input_beats);
    end
    if (!$value$plusargs("error=%s", error_kind)) error_kind = "";
    if (!$value$plusargs("error_line=%d", error_line)) error_line = 3;
    build_port_stream();
    if ($value$plusargs("expect=%s", expect_file)) begin
      read_hex(expect_file, expect_beats);
    end else begin
      expect_beats = input_beats;
    end

    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wdata = '0;
    source_running = 0;
    beat_cursor = 0;
    output_count = 0;
    mismatches = 0;
    framing_errors = 0;
    stalled_cycles = 0;
    offered_cycles = 0;
    core_rst_n = 1'b0;
    axil_aresetn = 1'b0;
    #100;
    axil_aresetn = 1'b1;
    #50;
    core_rst_n = 1'b1;

    // settings, one commit for all frames (every frame of a run has the same width)
    write_register(8'h0c, width);
    write_register(8'h10, frame_height[0]);
    write_register(8'h14, phase);
    write_register(8'h18, stripe_offset);
    write_register(8'h1c, center_x);
    write_register(8'h20, center_y);
    write_register(8'h24, coef_red);
    write_register(8'h28, coef_blue);

    // ENABLE lives on the core clock, which stays in reset until the PLL locks
    wait (dut.pll_lock_sync);
    repeat (20) @(posedge isp_clk);
    write_register(8'h04, 32'h5);

    // a frame of another height needs its own commit, written once the frame before has
    // started and taken the previous one
    fork
      begin
        for (int frame = 1; frame < frames; frame++) begin
          if (frame_height[frame] != frame_height[frame-1]) begin
            wait (beat_cursor > frame_first_beat[frame-1] + 1);
            write_register(8'h10, frame_height[frame]);
            write_register(8'h04, 32'h5);
          end
        end
      end
    join_none

    @(posedge isp_clk);
    source_running = 1;

    fork
      wait (output_count >= expect_beats.size());
      begin
        repeat (timeout_cycles) @(posedge isp_clk);
        $error("time-out: %0d of %0d beats out, %0d of %0d in", output_count, expect_beats.size(),
               beat_cursor, stream_data.size());
      end
    join_any
    repeat (50) @(posedge isp_clk);

    $display("beats in %0d, out %0d, expected %0d", beat_cursor, output_count, expect_beats.size());
    $display("FIGURE pixel_mismatches %0d", mismatches);
    $display("FIGURE pixel_framing_errors %0d", framing_errors);
    $display("FIGURE pixel_input_stall_cycles %0d", stalled_cycles);
    $display("FIGURE pixel_offered_cycles %0d", offered_cycles);
    if (error_kind != "") begin
      logic [31:0] status;
      read_register(8'h08, status);
      $display("STATUS %h, error bits %b, expected %b", status, status[12:8], 5'(expected_errors));
      if (status[12:8] !== 5'(expected_errors) || expected_errors == 0) begin
        $display("error bits differ");
        limit_misses++;
      end
    end else if (output_count == expect_beats.size() && output_count == input_beats.size()) begin
      report_latency();
    end else if (latency_limit >= 0) begin
      $display("latency not measured");
      limit_misses++;
    end
    if (full_rate != 0 && stalled_cycles != 0) begin
      $display("s_axis_tready was low for %0d cycles with a beat offered", stalled_cycles);
      limit_misses++;
    end
    if (mismatches != 0 || framing_errors != 0 || limit_misses != 0 || output_count != expect_beats.size()) begin
      $error("pixel path FAILED");
    end else begin
      $display("pixel path passed");
    end
    $finish;
  end

endmodule

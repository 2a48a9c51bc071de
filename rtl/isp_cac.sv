module isp_cac #(
  parameter int WINDOW_COLS = 14
) (
  input  logic [31:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output logic [31:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tuser,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  input  logic         core_rst_n,
  output logic         isp_clk,

  input  logic [255:0] ptn_data,
  input  logic [31:0]  ptn_strb,
  input  logic         ptn_valid,
  output logic         ptn_credit,
  output logic [255:0] pts_data,
  output logic [31:0]  pts_strb,
  output logic         pts_valid,
  input  logic         pts_credit,
  input  logic         ptn_rst_n,
  input  logic         fabric_clk,

  input  logic         pll_ref_clk,
  input  logic [5:0]   pll_refdiv,
  input  logic [11:0]  pll_fbdiv,
  input  logic [2:0]   pll_postdiv,

  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [2:0]   scan_in,
  output logic [2:0]   scan_out,

  output logic         axil_aclk,
  input  logic         axil_aresetn,
  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [7:0]   s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready
);

  import cac_pkg::*;

  localparam int RANGE_X16 = 8 * (WINDOW_COLS - 8);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // clocks and resets
  logic pll_clk;
  logic pll_lock;
  logic core_clk;
  logic axil_clk;
  logic core_rst;
  logic core_rst_early;
  logic divider_rst;
  logic pll_lock_sync;
  logic axil_rst_seen;
  logic axil_rst;
  logic axil_rst_early;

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

  // registers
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

  // pass-through
  cac_pass_through u_pass (
    .fabric_clk(fabric_clk),
    .ptn_rst_n(ptn_rst_n),
    .scan_en(scan_en),
    .ptn_data(ptn_data),
    .ptn_strb(ptn_strb),
    .ptn_valid(ptn_valid),
    .ptn_credit(ptn_credit),
    .pts_data(pts_data),
    .pts_strb(pts_strb),
    .pts_valid(pts_valid),
    .pts_credit(pts_credit)
  );

  // input stream
  logic        frame_room;
  logic [11:0] input_width;
  logic [12:0] input_height;
  logic        input_busy;
  logic        word_valid;
  logic        word_ready;
  logic [63:0] word_data;
  logic [3:0]  word_slot;
  logic [8:0]  word_index;
  logic        word_line_end;
  logic        word_frame_end;
  logic        word_open;
  logic [4:0]  progress_row;
  logic [9:0]  progress_step;

  cac_stream_in #(
    .WINDOW_COLS(WINDOW_COLS)
  ) u_in (
    .clk(core_clk),
    .rst(core_rst),
    .rst_early(core_rst_early),
    .scan_en(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .ctrl_enable(ctrl_enable),
    .frame_room(frame_room),
    .input_width(input_width),
    .input_height(input_height),
    .frame_start(frame_start),
    .error_events(error_events),
    .busy(input_busy),
    .word_valid(word_valid),
    .word_ready(word_ready),
    .word_data(word_data),
    .word_slot(word_slot),
    .word_index(word_index),
    .word_line_end(word_line_end),
    .word_frame_end(word_frame_end),
    .word_open(word_open),
    .progress_row(progress_row),
    .progress_step(progress_step)
  );

  // line buffer
  logic                                   line_written;
  logic                                   frame_written;
  logic                                   buffer_busy;
  logic [1:0]                             read_bank;
  logic [1:0][7:0]                        read_address;
  logic [LINE_SLOTS-1:0]                  read_slots;
  logic [WINDOW_ROWS-1:0][LINE_SLOTS-1:0] fill_map;
  logic [WINDOW_ROWS-1:0][127:0]          row_data;

  cac_line_buffer u_lb (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .word_valid(word_valid),
    .word_ready(word_ready),
    .word_data(word_data),
    .word_slot(word_slot),
    .word_index(word_index),
    .word_line_end(word_line_end),
    .word_frame_end(word_frame_end),
    .word_open(word_open),
    .line_written(line_written),
    .frame_written(frame_written),
    .busy(buffer_busy),
    .read_bank(read_bank),
    .read_address(read_address),
    .read_slots(read_slots),
    .fill_map(fill_map),
    .row_data(row_data)
  );

  // frame control, issue point and site sequencer
  logic                     displace_valid;
  logic [10:0]              displace_x;
  logic [12:0]              displace_y;
  logic                     displace_plane;
  logic                     displace_bank;
  logic [1:0][12:0]         cfg_stripe_offset;
  logic [1:0][13:0]         cfg_center_x;
  logic [1:0][12:0]         cfg_center_y;
  logic [1:0][31:0]         cfg_coef_red;
  logic [1:0][31:0]         cfg_coef_blue;
  logic [1:0]               cfg_bypass;
  logic                     result_valid;
  logic signed [2:0]        result_ix;
  logic signed [2:0]        result_iy;
  logic signed [3:0]        result_fx;
  logic signed [3:0]        result_fy;
  logic                     fill_valid;
  logic                     fill_first;
  logic                     fill_second;
  logic                     fill_site_odd;
  logic [2:0]               fill_pair_index;
  logic signed [3:0]        fill_edge;
  logic                     select_valid;
  logic signed [2:0]        select_ix;
  logic signed [2:0]        select_iy;
  logic                     interp_valid;
  logic                     interp_ix_odd;
  logic                     interp_iy_odd;
  logic signed [3:0]        interp_fx;
  logic signed [3:0]        interp_fy;
  logic                     interp_frame_first;
  logic                     interp_row_last;
  logic                     interp_site_odd;
  logic                     output_taken;

  cac_frame_ctrl #(
    .WINDOW_COLS(WINDOW_COLS)
  ) u_frame (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .staged_width(staged_width),
    .staged_height(staged_height),
    .staged_cfa_phase(staged_cfa_phase),
    .staged_bypass(staged_bypass),
    .staged_stripe_offset(staged_stripe_offset),
    .staged_center_x(staged_center_x),
    .staged_center_y(staged_center_y),
    .staged_coef_red(staged_coef_red),
    .staged_coef_blue(staged_coef_blue),
    .commit_pending(commit_pending),
    .frame_start(frame_start),
    .input_width(input_width),
    .input_height(input_height),
    .frame_room(frame_room),
    .line_written(line_written),
    .frame_written(frame_written),
    .input_busy(input_busy),
    .buffer_busy(buffer_busy),
    .busy(busy),
    .displace_valid(displace_valid),
    .displace_x(displace_x),
    .displace_y(displace_y),
    .displace_plane(displace_plane),
    .displace_bank(displace_bank),
    .cfg_stripe_offset(cfg_stripe_offset),
    .cfg_center_x(cfg_center_x),
    .cfg_center_y(cfg_center_y),
    .cfg_coef_red(cfg_coef_red),
    .cfg_coef_blue(cfg_coef_blue),
    .cfg_bypass(cfg_bypass),
    .result_valid(result_valid),
    .result_ix(result_ix),
    .result_iy(result_iy),
    .result_fx(result_fx),
    .result_fy(result_fy),
    .read_bank(read_bank),
    .read_address(read_address),
    .read_slots(read_slots),
    .progress_row(progress_row),
    .progress_step(progress_step),
    .fill_valid(fill_valid),
    .fill_first(fill_first),
    .fill_second(fill_second),
    .fill_site_odd(fill_site_odd),
    .fill_pair_index(fill_pair_index),
    .fill_edge(fill_edge),
    .fill_map(fill_map),
    .select_valid(select_valid),
    .select_ix(select_ix),
    .select_iy(select_iy),
    .interp_valid(interp_valid),
    .interp_ix_odd(interp_ix_odd),
    .interp_iy_odd(interp_iy_odd),
    .interp_fx(interp_fx),
    .interp_fy(interp_fy),
    .interp_frame_first(interp_frame_first),
    .interp_row_last(interp_row_last),
    .interp_site_odd(interp_site_odd),
    .output_taken(output_taken)
  );

  // window
  logic [WINDOW_ROWS*WINDOW_COLS*16-1:0] window;
  logic [15:0]                           green_sample;

  cac_window #(
    .WINDOW_COLS(WINDOW_COLS)
  ) u_win (
    .clk(core_clk),
    .scan_en(scan_en),
    .row_data(row_data),
    .fill_valid(fill_valid),
    .fill_first(fill_first),
    .fill_second(fill_second),
    .fill_site_odd(fill_site_odd),
    .fill_pair_index(fill_pair_index),
    .fill_edge(fill_edge),
    .window(window),
    .green_sample(green_sample)
  );

  // displacement
  logic result_bank;
  logic result_tag;

  cac_displace #(
    .TAG_WIDTH(1),
    .RANGE_X16(RANGE_X16)
  ) u_disp (
    .clk(core_clk),
    .rst(core_rst),
    .in_valid(displace_valid),
    .in_x(displace_x),
    .in_y(displace_y),
    .in_plane(displace_plane),
    .in_bank(displace_bank),
    .in_tag(1'b0),
    .cfg_stripe_offset(cfg_stripe_offset),
    .cfg_center_x(cfg_center_x),
    .cfg_center_y(cfg_center_y),
    .cfg_coef_red(cfg_coef_red),
    .cfg_coef_blue(cfg_coef_blue),
    .cfg_bypass(cfg_bypass),
    .out_valid(result_valid),
    .out_ix(result_ix),
    .out_iy(result_iy),
    .out_fx(result_fx),
    .out_fy(result_fy),
    .out_bank(result_bank),
    .out_tag(result_tag)
  );

  // gather
  logic [399:0] neighborhood;

  cac_gather #(
    .WINDOW_COLS(WINDOW_COLS)
  ) u_gather (
    .clk(core_clk),
    .scan_en(scan_en),
    .select_valid(select_valid),
    .select_ix(select_ix),
    .select_iy(select_iy),
    .window(window),
    .out_neighborhood(neighborhood)
  );

  // interpolation
  logic                        sample_valid;
  logic [15:0]                 sample;
  logic [INTERP_TAG_WIDTH-1:0] sample_tag;

  cac_interp #(
    .TAG_WIDTH(INTERP_TAG_WIDTH)
  ) u_interp (
    .clk(core_clk),
    .rst(core_rst),
    .in_valid(interp_valid),
    .in_neighborhood(neighborhood),
    .in_ix_odd(interp_ix_odd),
    .in_iy_odd(interp_iy_odd),
    .in_fx(interp_fx),
    .in_fy(interp_fy),
    .in_tag({interp_frame_first, interp_row_last, interp_site_odd, green_sample}),
    .out_valid(sample_valid),
    .out_sample(sample),
    .out_tag(sample_tag)
  );

  // output stream
  cac_stream_out u_out (
    .clk(core_clk),
    .rst(core_rst),
    .rst_early(core_rst_early),
    .in_valid(sample_valid),
    .in_sample(sample),
    .in_green(sample_tag[15:0]),
    .in_site_odd(sample_tag[16]),
    .in_frame_first(sample_tag[18]),
    .in_row_last(sample_tag[17]),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .output_taken(output_taken)
  );

endmodule

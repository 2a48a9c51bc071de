module cac_axil_regs (
  input  logic        axil_clk,
  input  logic        axil_rst,
  input  logic        axil_rst_early,
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        axil_rst_seen,
  input  logic        pll_lock_sync,
  input  logic        busy,
  input  logic [4:0]  error_events,
  input  logic        frame_start,
  output logic        commit_pending,
  output logic        ctrl_enable,
  output logic [11:0] staged_width,
  output logic [12:0] staged_height,
  output logic [1:0]  staged_cfa_phase,
  output logic        staged_bypass,
  output logic [12:0] staged_stripe_offset,
  output logic [13:0] staged_center_x,
  output logic [12:0] staged_center_y,
  output logic [31:0] staged_coef_red,
  output logic [31:0] staged_coef_blue
);

  localparam logic [31:0] ID_VALUE = 32'h4341_4301;
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  localparam int WORD_ID = 0;
  localparam int WORD_CTRL = 1;
  localparam int WORD_STATUS = 2;
  localparam int WORD_WIDTH = 3;
  localparam int WORD_HEIGHT = 4;
  localparam int WORD_CFA_PHASE = 5;
  localparam int WORD_STRIPE_OFFSET = 6;
  localparam int WORD_CENTER_X = 7;
  localparam int WORD_CENTER_Y = 8;
  localparam int WORD_COEF_RED = 9;
  localparam int WORD_COEF_BLUE = 10;
  localparam int WORDS = 11;

  logic        write_address_full;
  logic [5:0]  write_word;
  logic        write_data_full;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_perform;
  logic        write_address_full_next;
  logic        write_data_full_next;
  logic        write_response_next;
  logic        write_mapped;
  logic [31:0] write_mask;
  logic [31:0] write_current;
  logic [31:0] write_merged;
  logic        write_range_error;
  logic        write_error;
  logic        write_accepted;

  logic        read_address_full;
  logic [5:0]  read_word;
  logic        read_perform;
  logic        read_address_full_next;
  logic        read_response_next;
  logic        read_mapped;

  logic [31:0] register_value [16];

  logic        commit_toggle;
  logic        enable_toggle;
  logic        enable_value;
  logic        enable_toggle_seen;
  logic        enable_strobe;
  logic        clear_toggle;
  logic [4:0]  clear_mask;
  logic        commit_toggle_seen;
  logic        clear_toggle_seen;
  logic        commit_strobe;
  logic [4:0]  clear_now;
  logic        commit_requested;
  logic        reset_armed;
  logic [4:0]  status_errors;

  // register read values
  assign register_value[WORD_ID] = ID_VALUE;
  assign register_value[WORD_CTRL] = {29'd0, commit_pending, staged_bypass, ctrl_enable};
  assign register_value[WORD_STATUS] = {19'd0, status_errors, 6'd0, busy, pll_lock_sync};
  assign register_value[WORD_WIDTH] = {20'd0, staged_width};
  assign register_value[WORD_HEIGHT] = {19'd0, staged_height};
  assign register_value[WORD_CFA_PHASE] = {30'd0, staged_cfa_phase};
  assign register_value[WORD_STRIPE_OFFSET] = {19'd0, staged_stripe_offset};
  assign register_value[WORD_CENTER_X] = {18'd0, staged_center_x};
  assign register_value[WORD_CENTER_Y] = {19'd0, staged_center_y};
  assign register_value[WORD_COEF_RED] = staged_coef_red;
  assign register_value[WORD_COEF_BLUE] = staged_coef_blue;

  for (genvar word = WORDS; word < 16; word++) begin : gen_unmapped
    assign register_value[word] = 32'd0;
  end

  // write address and data holding
  // writes are taken only while no response waits, and a held pair is performed on the next edge
  assign write_perform = write_address_full && write_data_full;
  assign write_response_next = write_perform || (s_axil_bvalid && !s_axil_bready);
  assign write_address_full_next = (write_address_full && !write_perform) || (s_axil_awvalid && s_axil_awready);
  assign write_data_full_next = (write_data_full && !write_perform) || (s_axil_wvalid && s_axil_wready);

  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      write_address_full <= 1'b0;
      write_data_full <= 1'b0;
    end else begin
      write_address_full <= write_address_full_next;
      write_data_full <= write_data_full_next;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (s_axil_awvalid && s_axil_awready) begin
      write_word <= s_axil_awaddr[7:2];
    end
    if (s_axil_wvalid && s_axil_wready) begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  // write ready and response
  always_ff @(posedge axil_clk) begin
    if (axil_rst_early) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= RESPONSE_OKAY;
    end else begin
      s_axil_awready <= !write_address_full_next && !write_response_next;
      s_axil_wready <= !write_data_full_next && !write_response_next;
      s_axil_bvalid <= write_response_next;
      if (write_perform) begin
        s_axil_bresp <= write_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
      end
    end
  end

  // byte merge and range check
  assign write_mapped = write_word < 6'(WORDS);
  assign write_current = write_mapped ? register_value[write_word[3:0]] : 32'd0;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_mask
    assign write_mask[lane * 8 +: 8] = {8{write_strobe[lane]}};
  end

  assign write_merged = (write_current & ~write_mask) | (write_data & write_mask);

  always_comb begin
    write_range_error = 1'b0;
    if (write_word == 6'(WORD_WIDTH)) begin
      write_range_error = write_merged[0] || (write_merged < 32'd16) || (write_merged > 32'd2048);
    end else if (write_word == 6'(WORD_HEIGHT)) begin
      write_range_error = (write_merged < 32'd12) || (write_merged > 32'd8191);
    end
  end

  assign write_error = !write_mapped || write_range_error;
  assign write_accepted = write_perform && !write_error;

  // staged and direct registers
  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      staged_bypass <= 1'b0;
      staged_width <= 12'd1920;
      staged_height <= 13'd1080;
      staged_cfa_phase <= 2'd0;
      staged_stripe_offset <= 13'd0;
      staged_center_x <= 14'd960;
      staged_center_y <= 13'd540;
      staged_coef_red <= 32'd0;
      staged_coef_blue <= 32'd0;
    end else if (write_accepted) begin
      case (write_word)
        6'(WORD_CTRL): staged_bypass <= write_merged[1];
        6'(WORD_WIDTH): staged_width <= write_merged[11:0];
        6'(WORD_HEIGHT): staged_height <= write_merged[12:0];
        6'(WORD_CFA_PHASE): staged_cfa_phase <= write_merged[1:0];
        6'(WORD_STRIPE_OFFSET): staged_stripe_offset <= write_merged[12:0];
        6'(WORD_CENTER_X): staged_center_x <= write_merged[13:0];
        6'(WORD_CENTER_Y): staged_center_y <= write_merged[12:0];
        6'(WORD_COEF_RED): staged_coef_red <= write_merged;
        6'(WORD_COEF_BLUE): staged_coef_blue <= write_merged;
        default: ;
      endcase
    end
  end

  // commit and clear requests toward the core clock
  // every AXI edge is a core edge of the same tree, and a toggle compared with its core
  // copy gives a strobe of exactly one core cycle without a synchronizer
  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      commit_toggle <= 1'b0;
      enable_toggle <= 1'b0;
      enable_value <= 1'b0;
      clear_toggle <= 1'b0;
      clear_mask <= 5'd0;
    end else if (write_accepted) begin
      if (write_word == 6'(WORD_CTRL)) begin
        enable_toggle <= !enable_toggle;
        enable_value <= write_merged[0];
      end
      if (write_word == 6'(WORD_CTRL) && write_strobe[0] && write_data[2]) begin
        commit_toggle <= !commit_toggle;
      end
      if (write_word == 6'(WORD_STATUS) && write_strobe[1] && (write_data[12:8] != 5'd0)) begin
        clear_toggle <= !clear_toggle;
        clear_mask <= write_data[12:8];
      end
    end
  end

  // read address holding
  // a read waits while a complete write is held, which performs a write taken in the
  // same cycle first
  assign read_perform = read_address_full && !write_perform;
  assign read_response_next = read_perform || (s_axil_rvalid && !s_axil_rready);
  assign read_address_full_next = (read_address_full && !read_perform) || (s_axil_arvalid && s_axil_arready);
  assign read_mapped = read_word < 6'(WORDS);

  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      read_address_full <= 1'b0;
    end else begin
      read_address_full <= read_address_full_next;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (s_axil_arvalid && s_axil_arready) begin
      read_word <= s_axil_araddr[7:2];
    end
  end

  // read ready and response
  always_ff @(posedge axil_clk) begin
    if (axil_rst_early) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= RESPONSE_OKAY;
      s_axil_rdata <= 32'd0;
    end else begin
      s_axil_arready <= !read_address_full_next && !read_response_next;
      s_axil_rvalid <= read_response_next;
      if (read_perform) begin
        s_axil_rresp <= read_mapped ? RESPONSE_OKAY : RESPONSE_SLVERR;
        s_axil_rdata <= read_mapped ? register_value[read_word[3:0]] : 32'd0;
      end
    end
  end

  // core side strobes
  always_ff @(posedge core_clk) begin
    if (axil_rst_seen) begin
      commit_toggle_seen <= 1'b0;
      enable_toggle_seen <= 1'b0;
      clear_toggle_seen <= 1'b0;
    end else begin
      commit_toggle_seen <= commit_toggle;
      enable_toggle_seen <= enable_toggle;
      clear_toggle_seen <= clear_toggle;
    end
  end

  assign enable_strobe = (enable_toggle != enable_toggle_seen) && !axil_rst_seen;

  // run enable
  // ENABLE lives on the core clock and only a core reset clears it, so an AXI reset
  // alone never stops the video and no frame starts before software enables the block
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ctrl_enable <= 1'b0;
    end else if (enable_strobe) begin
      ctrl_enable <= enable_value;
    end
  end

  assign commit_strobe = commit_toggle != commit_toggle_seen;
  assign clear_now = (clear_toggle != clear_toggle_seen) ? clear_mask : 5'd0;

  // commit pending
  // an AXI reset drops a commit written through CTRL but not the arm left by a core reset,
  // because the active copies hold no valid set until that copy
  always_ff @(posedge core_clk) begin
    if (axil_rst_seen) begin
      commit_requested <= 1'b0;
    end else if (commit_strobe) begin
      commit_requested <= 1'b1;
    end else if (frame_start) begin
      commit_requested <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      reset_armed <= 1'b1;
    end else if (frame_start) begin
      reset_armed <= 1'b0;
    end
  end

  assign commit_pending = commit_requested || reset_armed;

  // sticky status
  always_ff @(posedge core_clk) begin
    if (core_rst || axil_rst_seen) begin
      status_errors <= 5'd0;
    end else begin
      status_errors <= (status_errors & ~clear_now) | error_events;
    end
  end

endmodule

module cac_frame_ctrl #(
  parameter int WINDOW_COLS = 14
) (
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    scan_en,

  input  logic [11:0]                             staged_width,
  input  logic [12:0]                             staged_height,
  input  logic [1:0]                              staged_cfa_phase,
  input  logic                                    staged_bypass,
  input  logic [12:0]                             staged_stripe_offset,
  input  logic [13:0]                             staged_center_x,
  input  logic [12:0]                             staged_center_y,
  input  logic [31:0]                             staged_coef_red,
  input  logic [31:0]                             staged_coef_blue,
  input  logic                                    commit_pending,
  input  logic                                    frame_start,

  output logic [11:0]                             input_width,
  output logic [12:0]                             input_height,
  output logic                                    frame_room,
  input  logic                                    line_written,
  input  logic                                    frame_written,
  input  logic                                    input_busy,
  input  logic                                    buffer_busy,
  output logic                                    busy,

  output logic                                    displace_valid,
  output logic [10:0]                             displace_x,
  output logic [12:0]                             displace_y,
  output logic                                    displace_plane,
  output logic                                    displace_bank,
  output logic [1:0][12:0]                        cfg_stripe_offset,
  output logic [1:0][13:0]                        cfg_center_x,
  output logic [1:0][12:0]                        cfg_center_y,
  output logic [1:0][31:0]                        cfg_coef_red,
  output logic [1:0][31:0]                        cfg_coef_blue,
  output logic [1:0]                              cfg_bypass,
  input  logic                                    result_valid,
  input  logic signed [2:0]                       result_ix,
  input  logic signed [2:0]                       result_iy,
  input  logic signed [3:0]                       result_fx,
  input  logic signed [3:0]                       result_fy,

  output logic [1:0]                              read_bank,
  output logic [1:0][7:0]                         read_address,
  output logic [cac_pkg::LINE_SLOTS-1:0]          read_slots,
  output logic [4:0]                              progress_row,
  output logic [9:0]                              progress_step,

  output logic                                    fill_valid,
  output logic                                    fill_first,
  output logic                                    fill_second,
  output logic                                    fill_site_odd,
  output logic [2:0]                              fill_pair_index,
  output logic signed [3:0]                       fill_edge,
  output logic [cac_pkg::WINDOW_ROWS-1:0][cac_pkg::LINE_SLOTS-1:0] fill_map,
  output logic                                    select_valid,
  output logic signed [2:0]                       select_ix,
  output logic signed [2:0]                       select_iy,

  output logic                                    interp_valid,
  output logic                                    interp_ix_odd,
  output logic                                    interp_iy_odd,
  output logic signed [3:0]                       interp_fx,
  output logic signed [3:0]                       interp_fy,
  output logic                                    interp_frame_first,
  output logic                                    interp_row_last,
  output logic                                    interp_site_odd,
  input  logic                                    output_taken
);

  import cac_pkg::*;

  localparam int READ_LEAD = (WINDOW_COLS - 6) / 2;
  localparam int SITE_BITS = $clog2(SITE_FIFO_DEPTH);
  localparam int CREDIT_BITS = $clog2(OUTPUT_CREDITS + 1);

  // output register banks
  // A start of frame with a commit loads the staged set into the bank that the previous
  // frame does not use. The geometry fields reset to the register defaults so that a frame
  // never runs on unknown geometry.
  logic                  last_bank;
  logic                  frame_bank;
  logic                  commit;
  logic [1:0][11:0]      set_width;
  logic [1:0][12:0]      set_height;
  logic [1:0][1:0]       set_phase;

  assign commit = frame_start && commit_pending;
  assign frame_bank = commit ? !last_bank : last_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_bank <= 1'b1;
    end else if (frame_start) begin
      last_bank <= frame_bank;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    logic        bank_clk;
    logic [11:0] width;
    logic [12:0] height;
    logic [1:0]  phase;
    logic        bypass;
    logic [12:0] stripe_offset;
    logic [13:0] center_x;
    logic [12:0] center_y;
    logic [31:0] coef_red;
    logic [31:0] coef_blue;

    cac_clock_gate u_gate (
      .clk(clk),
      .enable(rst || (commit && frame_bank == 1'(bank))),
      .test_enable(scan_en),
      .gated_clk(bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (rst) begin
        width <= 12'd1920;
        height <= 13'd1080;
        phase <= 2'd0;
      end else begin
        width <= staged_width;
        height <= staged_height;
        phase <= staged_cfa_phase;
        bypass <= staged_bypass;
        stripe_offset <= staged_stripe_offset;
        center_x <= staged_center_x;
        center_y <= staged_center_y;
        coef_red <= staged_coef_red;
        coef_blue <= staged_coef_blue;
      end
    end

    assign set_width[bank] = width;
    assign set_height[bank] = height;
    assign set_phase[bank] = phase;
    assign cfg_bypass[bank] = bypass;
    assign cfg_stripe_offset[bank] = stripe_offset;
    assign cfg_center_x[bank] = center_x;
    assign cfg_center_y[bank] = center_y;
    assign cfg_coef_red[bank] = coef_red;
    assign cfg_coef_blue[bank] = coef_blue;
  end

  // input copy
  always_ff @(posedge clk) begin
    if (rst) begin
      input_width <= 12'd1920;
      input_height <= 13'd1080;
    end else if (commit) begin
      input_width <= staged_width;
      input_height <= staged_height;
    end
  end

  // frame queue
  // One entry for the frame on the output side and one for the frame on the input side.
  logic [1:0] entry_valid;
  logic [1:0] entry_bank;
  logic [1:0] entry_done;
  logic       queue_tail;
  logic       queue_head;
  logic       queue_done;
  logic       retire;

  assign frame_room = !(entry_valid[0] && entry_valid[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_done <= '0;
      queue_tail <= 1'b0;
      queue_head <= 1'b0;
      queue_done <= 1'b0;
    end else begin
      if (frame_start) begin
        entry_valid[queue_tail] <= 1'b1;
        entry_done[queue_tail] <= 1'b0;
        queue_tail <= !queue_tail;
      end
      if (frame_written) begin
        entry_done[queue_done] <= 1'b1;
        queue_done <= !queue_done;
      end
      if (retire) begin
        entry_valid[queue_head] <= 1'b0;
        queue_head <= !queue_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      entry_bank[queue_tail] <= frame_bank;
    end
  end

  // lines written since reset
  logic [4:0] lines_written;

  always_ff @(posedge clk) begin
    if (rst) begin
      lines_written <= '0;
    end else if (line_written) begin
      lines_written <= lines_written + 5'd1;
    end
  end

  // current row of the issue point
  logic              row_valid;
  logic              row_done;
  logic              row_last;
  logic [12:0]       row_y;
  logic [9:0]        row_step;
  logic [9:0]        row_last_step;
  logic              row_site_odd;
  logic [3:0]        row_slot;
  logic [4:0]        row_running;
  logic [8:0]        row_read_word;
  logic [8:0]        row_last_word;
  logic signed [12:0] row_edge;
  logic [2:0]        row_pair;
  logic [WINDOW_ROWS-1:0][LINE_SLOTS-1:0] row_map;
  logic [LINE_SLOTS-1:0] row_slots;

  // next row
  // The row after the current one is worked out over three register stages (frame entry,
  // geometry, slot map). A row may start only when all three have settled since the last
  // row start. A frame entering the queue changes them only where the next row belongs to
  // that frame, and its row 0 waits for six lines anyway.
  logic              choice_pointer;
  logic [12:0]       choice_y;

  always_comb begin
    if (!row_valid || (row_last && row_done)) begin
      choice_pointer = queue_head;
      choice_y = '0;
    end else if (row_last) begin
      choice_pointer = !queue_head;
      choice_y = '0;
    end else begin
      choice_pointer = queue_head;
      choice_y = row_y + 13'd1;
    end
  end

  logic              entry_valid_next;
  logic              entry_pointer_next;
  logic [12:0]       entry_y_next;
  logic              entry_bank_next;
  logic [3:0]        entry_slot_next;
  logic [4:0]        entry_running_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid_next <= 1'b0;
    end else begin
      entry_valid_next <= entry_valid[choice_pointer];
    end
  end

  always_ff @(posedge clk) begin
    entry_pointer_next <= choice_pointer;
    entry_y_next <= choice_y;
    entry_bank_next <= entry_bank[choice_pointer];
    entry_slot_next <= (row_slot == 4'd11) ? 4'd0 : row_slot + 4'd1;
    entry_running_next <= row_running + 5'd1;
  end

  logic [12:0]       choice_height;
  logic [11:0]       choice_width;
  logic [1:0]        choice_phase;
  logic              choice_odd;
  logic [12:0]       rows_below;

  assign choice_height = set_height[entry_bank_next];
  assign choice_width = set_width[entry_bank_next];
  assign choice_phase = set_phase[entry_bank_next];
  assign choice_odd = entry_y_next[0] ^ choice_phase[0] ^ choice_phase[1];
  assign rows_below = choice_height - 13'd1 - entry_y_next;

  logic              next_valid;
  logic              next_pointer;
  logic [12:0]       next_y;
  logic              next_last;
  logic              next_site_odd;
  logic [9:0]        next_last_step;
  logic [8:0]        next_last_word;
  logic signed [12:0] next_edge;
  logic [2:0]        next_pair;
  logic [3:0]        next_slot;
  logic [4:0]        next_running;
  logic [2:0]        next_top;
  logic [2:0]        next_bottom;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= entry_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    next_pointer <= entry_pointer_next;
    next_y <= entry_y_next;
    next_last <= rows_below == 13'd0;
    next_site_odd <= choice_odd;
    next_last_step <= choice_width[10:1] - 10'd1;
    next_last_word <= 9'((choice_width - 12'd1) >> 2);
    next_edge <= 13'(choice_odd) + 13'(WINDOW_COLS - 7) - 13'(choice_width);
    next_pair <= 3'(choice_odd) + 3'(WINDOW_COLS - 7);
    next_slot <= entry_slot_next;
    next_running <= entry_running_next;
    next_top <= (entry_y_next > 13'd5) ? 3'd5 : 3'(entry_y_next);
    next_bottom <= (rows_below > 13'd5) ? 3'd5 : 3'(rows_below);
  end

  // slot map of the next row, with the vertical mirror
  logic [WINDOW_ROWS-1:0][LINE_SLOTS-1:0] next_map;
  logic [LINE_SLOTS-1:0]                  next_slots;

  always_ff @(posedge clk) begin
    for (int row = 0; row < WINDOW_ROWS; row++) begin
      int offset;
      int slot;
      offset = row - 5;
      if (offset < -int'(next_top)) begin
        offset = -2 * int'(next_top) - offset;
      end else if (offset > int'(next_bottom)) begin
        offset = 2 * int'(next_bottom) - offset;
      end
      slot = int'(next_slot) + offset;
      if (slot < 0) begin
        slot = slot + 12;
      end else if (slot >= 12) begin
        slot = slot - 12;
      end
      for (int index = 0; index < LINE_SLOTS; index++) begin
        next_map[row][index] <= slot == index;
      end
    end
  end

  always_comb begin
    next_slots = '0;
    for (int row = 0; row < WINDOW_ROWS; row++) begin
      next_slots |= next_map[row];
    end
  end

  // settling of the next-row stages
  logic       site_ok;
  logic       credit_ok;
  logic       step_row;
  logic       start_row;
  logic       issue;
  logic [1:0] next_age;
  logic       start_ready;
  logic [4:0] lines_ahead;

  assign lines_ahead = lines_written - next_running;

  always_ff @(posedge clk) begin
    if (rst || (issue && start_row)) begin
      next_age <= '0;
    end else if (next_age != 2'd3) begin
      next_age <= next_age + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_ready <= 1'b0;
    end else begin
      start_ready <= next_valid && next_age == 2'd3
                     && (entry_done[next_pointer] || lines_ahead >= 5'd6);
    end
  end

  // issue decision
  assign step_row = row_valid && !row_done;
  assign start_row = !step_row && start_ready;
  assign issue = (step_row || start_row) && site_ok && credit_ok;
  assign retire = issue && step_row && row_last && (row_step == row_last_step);

  // read schedule
  // Word w of every line of the row is read at step 2w - READ_LEAD, the step whose fill
  // first needs it, and words 0 and 1 at step 0. The fill of a step uses the staging
  // registers two cycles after its read, so each staging register holds its word until the
  // next read of that bank.
  logic       read_word_now;

  assign read_word_now = row_read_word <= row_last_word
                         && (row_step[0] == 1'(READ_LEAD % 2) || (WINDOW_COLS == 14 && row_step == 10'd1));

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
      row_done <= 1'b1;
      row_slot <= 4'd11;
      row_running <= 5'd31;
    end else if (issue) begin
      row_valid <= 1'b1;
      if (start_row) begin
        row_done <= 1'b0;
        row_slot <= next_slot;
        row_running <= next_running;
      end else begin
        row_done <= row_step == row_last_step;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      if (start_row) begin
        row_last <= next_last;
        row_y <= next_y;
        row_step <= 10'd1;
        row_last_step <= next_last_step;
        row_site_odd <= next_site_odd;
        row_read_word <= 9'd2;
        row_last_word <= next_last_word;
        row_edge <= next_edge + 13'sd2;
        row_pair <= next_pair + 3'd2;
        row_map <= next_map;
        row_slots <= next_slots;
      end else begin
        row_step <= row_step + 10'd1;
        row_edge <= row_edge + 13'sd2;
        row_pair <= row_pair + 3'd2;
        if (read_word_now) begin
          row_read_word <= row_read_word + 9'd1;
        end
      end
    end
  end

  // read stage
  logic               read_valid;
  logic               read_first;
  logic               read_second;
  logic               read_site_odd;
  logic [2:0]         read_pair;
  logic signed [3:0]  read_edge;
  logic               read_frame_first;
  logic               read_row_last;
  logic signed [12:0] issue_edge;

  assign issue_edge = start_row ? next_edge : row_edge;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_bank <= '0;
      progress_row <= 5'd31;
      progress_step <= 10'd1023;
    end else begin
      read_valid <= issue;
      if (!issue) begin
        read_bank <= '0;
      end else if (start_row) begin
        read_bank <= 2'b11;
      end else begin
        read_bank[0] <= read_word_now && !row_read_word[0];
        read_bank[1] <= read_word_now && row_read_word[0];
      end
      if (issue) begin
        progress_row <= start_row ? next_running : row_running;
        progress_step <= start_row ? 10'd0 : row_step;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_first <= start_row;
      read_second <= !start_row && row_step == 10'd1;
      read_site_odd <= start_row ? next_site_odd : row_site_odd;
      read_pair <= start_row ? next_pair : row_pair;
      read_edge <= (issue_edge < -13'sd2) ? -4'sd2 : (issue_edge > 13'sd7) ? 4'sd7 : 4'(issue_edge);
      read_frame_first <= start_row && next_y == 13'd0;
      read_row_last <= !start_row && row_step == row_last_step;
      read_slots <= start_row ? next_slots : row_slots;
      read_address[0] <= start_row ? 8'd0 : row_read_word[8:1];
      read_address[1] <= start_row ? 8'd0 : row_read_word[8:1];
    end
  end

  // capture stage
  logic              capture_valid;
  logic              capture_first;
  logic              capture_second;
  logic              capture_site_odd;
  logic [2:0]        capture_pair;
  logic signed [3:0] capture_edge;
  logic              capture_frame_first;
  logic              capture_row_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
      fill_valid <= 1'b0;
    end else begin
      capture_valid <= read_valid;
      fill_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_first <= read_first;
    capture_second <= read_second;
    capture_site_odd <= read_site_odd;
    capture_pair <= read_pair;
    capture_edge <= read_edge;
    capture_frame_first <= read_frame_first;
    capture_row_last <= read_row_last;
  end

  // fill stage
  logic fill_frame_first;
  logic fill_row_last;

  always_ff @(posedge clk) begin
    fill_first <= capture_first;
    fill_second <= capture_second;
    fill_site_odd <= capture_site_odd;
    fill_pair_index <= capture_pair;
    fill_edge <= capture_edge;
    fill_frame_first <= capture_frame_first;
    fill_row_last <= capture_row_last;
    if (capture_valid && capture_first) begin
      fill_map <= row_map;
    end
  end

  // displacement results
  logic [SITE_FIFO_DEPTH-1:0][13:0] site_entry;
  logic [SITE_BITS-1:0]             site_write;
  logic [SITE_BITS-1:0]             site_read;
  logic [SITE_BITS:0]               site_count;
  logic [SITE_BITS:0]               site_space;
  logic                             sequence_issue;
  logic signed [2:0]                site_ix;
  logic signed [2:0]                site_iy;
  logic signed [3:0]                site_fx;
  logic signed [3:0]                site_fy;

  always_ff @(posedge clk) begin
    if (result_valid) begin
      site_entry[site_write] <= {result_ix, result_iy, result_fx, result_fy};
    end
  end

  assign {site_ix, site_iy, site_fx, site_fy} = site_entry[site_read];
  assign site_ok = site_count != '0;
  assign select_valid = fill_valid;
  assign select_ix = site_ix;
  assign select_iy = site_iy;

  always_ff @(posedge clk) begin
    if (rst) begin
      site_write <= '0;
      site_read <= '0;
      site_count <= '0;
      site_space <= (SITE_BITS+1)'(SITE_FIFO_DEPTH);
    end else begin
      if (result_valid) begin
        site_write <= site_write + 1'b1;
      end
      if (fill_valid) begin
        site_read <= site_read + 1'b1;
      end
      site_count <= site_count + (SITE_BITS+1)'(result_valid) - (SITE_BITS+1)'(issue);
      site_space <= site_space - (SITE_BITS+1)'(sequence_issue) + (SITE_BITS+1)'(fill_valid);
    end
  end

  // interpolator stage, two cycles after the fill
  logic              gather_valid;
  logic              gather_ix_odd;
  logic              gather_iy_odd;
  logic signed [3:0] gather_fx;
  logic signed [3:0] gather_fy;
  logic              gather_frame_first;
  logic              gather_row_last;
  logic              gather_site_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      gather_valid <= 1'b0;
      interp_valid <= 1'b0;
    end else begin
      gather_valid <= fill_valid;
      interp_valid <= gather_valid;
    end
  end

  always_ff @(posedge clk) begin
    gather_ix_odd <= site_ix[0];
    gather_iy_odd <= site_iy[0];
    gather_fx <= site_fx;
    gather_fy <= site_fy;
    gather_frame_first <= fill_frame_first;
    gather_row_last <= fill_row_last;
    gather_site_odd <= fill_site_odd;
    interp_ix_odd <= gather_ix_odd;
    interp_iy_odd <= gather_iy_odd;
    interp_fx <= gather_fx;
    interp_fy <= gather_fy;
    interp_frame_first <= gather_frame_first;
    interp_row_last <= gather_row_last;
    interp_site_odd <= gather_site_odd;
  end

  // output credits
  logic [CREDIT_BITS-1:0] credit;

  assign credit_ok = credit != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= CREDIT_BITS'(OUTPUT_CREDITS);
    end else begin
      credit <= credit - CREDIT_BITS'(issue) + CREDIT_BITS'(output_taken);
    end
  end

  // site sequencer
  // Sites go to the displacement unit in issue order, as far ahead as the result FIFO
  // has room, so a result waits in the FIFO before its step is issued.
  logic        sequence_pointer;
  logic [12:0] sequence_y;
  logic [9:0]  sequence_beat;
  logic        sequence_bank;
  logic [1:0]  sequence_phase;
  logic        sequence_odd;
  logic        sequence_row_end;
  logic        sequence_frame_end;

  assign sequence_bank = entry_bank[sequence_pointer];
  assign sequence_phase = set_phase[sequence_bank];
  assign sequence_odd = sequence_y[0] ^ sequence_phase[0] ^ sequence_phase[1];
  assign sequence_row_end = sequence_beat == set_width[sequence_bank][10:1] - 10'd1;
  assign sequence_frame_end = sequence_y == set_height[sequence_bank] - 13'd1;
  assign sequence_issue = entry_valid[sequence_pointer] && site_space != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_pointer <= 1'b0;
      sequence_y <= '0;
      sequence_beat <= '0;
      displace_valid <= 1'b0;
    end else begin
      displace_valid <= sequence_issue;
      if (sequence_issue) begin
        if (!sequence_row_end) begin
          sequence_beat <= sequence_beat + 10'd1;
        end else begin
          sequence_beat <= '0;
          if (!sequence_frame_end) begin
            sequence_y <= sequence_y + 13'd1;
          end else begin
            sequence_y <= '0;
            sequence_pointer <= !sequence_pointer;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    displace_x <= {sequence_beat, sequence_odd};
    displace_y <= sequence_y;
    displace_plane <= sequence_y[0] ^ sequence_phase[1];
    displace_bank <= sequence_bank;
  end

  // busy
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= input_busy || buffer_busy || (entry_valid != '0)
              || (credit != CREDIT_BITS'(OUTPUT_CREDITS));
    end
  end

endmodule

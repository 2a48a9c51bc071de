module cac_stream_in #(
  parameter int WINDOW_COLS = 14
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_early,
  input  logic        scan_en,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  input  logic        ctrl_enable,
  input  logic        frame_room,
  input  logic [11:0] input_width,
  input  logic [12:0] input_height,
  output logic        frame_start,
  output logic [4:0]  error_events,
  output logic        busy,

  output logic        word_valid,
  input  logic        word_ready,
  output logic [63:0] word_data,
  output logic [3:0]  word_slot,
  output logic [8:0]  word_index,
  output logic        word_line_end,
  output logic        word_frame_end,
  output logic        word_open,
  input  logic [4:0]  progress_row,
  input  logic [9:0]  progress_step
);

  // skid buffer
  // s_axis_tready comes from a flop, so one more beat can arrive after the head stops
  // moving. The spare register takes it, and the ready flop is set only while the spare is
  // free.
  logic        accept;
  logic        take;
  logic        head_valid;
  logic [31:0] head_data;
  logic        head_user;
  logic        head_last;
  logic        spare_valid;
  logic [33:0] spare;
  logic        head_next_valid;
  logic        spare_next_valid;

  assign accept = s_axis_tvalid && s_axis_tready;

  always_comb begin
    head_next_valid = head_valid;
    spare_next_valid = spare_valid;
    if (take || !head_valid) begin
      head_next_valid = spare_valid || accept;
      spare_next_valid = spare_valid && accept;
    end else if (accept) begin
      spare_next_valid = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= head_next_valid;
      spare_valid <= spare_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take || !head_valid) begin
      {head_user, head_last, head_data} <= spare_valid ? spare : {s_axis_tuser, s_axis_tlast, s_axis_tdata};
    end
    if (accept && (spare_valid || (head_valid && !take))) begin
      spare <= {s_axis_tuser, s_axis_tlast, s_axis_tdata};
    end
  end

  // frame state
  logic        waiting;
  logic        dropping;
  logic [9:0]  column;
  logic [12:0] line;
  logic [3:0]  running_slot;
  logic [4:0]  running_line;
  logic        lines_seen;
  logic        last_line;

  logic        last_sample;
  logic        line_end;
  logic        frame_end;
  logic        start_frame;
  logic        drop_beat;
  logic        keep_beat;
  logic        emit;
  logic        emit_room;
  logic [9:0]  last_column;

  always_ff @(posedge clk) begin
    last_column <= 10'(input_width[11:1] - 11'd1);
  end

  assign last_sample = column == last_column;
  assign line_end = head_last || last_sample;
  assign frame_end = line_end && last_line;
  assign emit_room = !word_valid || word_ready;

  // While ENABLE is low the input holds at the frame boundary, and a beat already taken
  // into the skid buffer waits there.
  always_comb begin
    start_frame = 1'b0;
    drop_beat = 1'b0;
    keep_beat = 1'b0;
    if (head_valid) begin
      if (dropping) begin
        drop_beat = 1'b1;
      end else if (waiting) begin
        if (ctrl_enable && !head_user) begin
          drop_beat = 1'b1;
        end else if (ctrl_enable && frame_room) begin
          start_frame = 1'b1;
          keep_beat = 1'b1;
        end
      end else begin
        keep_beat = 1'b1;
      end
    end
  end

  assign emit = keep_beat && (column[0] || line_end);
  assign take = drop_beat || (keep_beat && (!emit || emit_room));

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b1;
      dropping <= 1'b0;
      column <= '0;
      line <= '0;
      running_slot <= '0;
      running_line <= '0;
      lines_seen <= 1'b0;
      last_line <= 1'b0;
    end else if (take) begin
      if (dropping) begin
        dropping <= !head_last;
      end else if (keep_beat) begin
        if (line_end) begin
          column <= '0;
          dropping <= !head_last;
          running_slot <= (running_slot == 4'd11) ? 4'd0 : running_slot + 4'd1;
          running_line <= running_line + 5'd1;
          if (running_slot == 4'd11) begin
            lines_seen <= 1'b1;
          end
          if (frame_end) begin
            line <= '0;
            last_line <= 1'b0;
            waiting <= 1'b1;
          end else begin
            line <= line + 13'd1;
            last_line <= line + 13'd2 == input_height;
            waiting <= 1'b0;
          end
        end else begin
          column <= column + 10'd1;
          waiting <= 1'b0;
        end
      end
    end
  end

  // errors, in the bit order of STATUS[12:8]
  logic [4:0] error_next;

  always_comb begin
    error_next = '0;
    if (take && keep_beat) begin
      error_next[0] = head_last && !last_sample;
      error_next[1] = last_sample && !head_last;
      error_next[2] = !start_frame && head_user && (column != 10'd0);
      error_next[3] = !start_frame && head_user && (column == 10'd0);
    end
    error_next[4] = drop_beat && waiting && !dropping;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      error_events <= '0;
      frame_start <= 1'b0;
    end else begin
      error_events <= error_next;
      frame_start <= take && start_frame;
    end
  end

  // slot interlock
  // The slot of line n still holds line n-12. Its last reader is row n-7, except for lines
  // 7 to 11 of a frame, whose old lines are mirrored into the last row of the frame before.
  // A word may be written once that row has read it, and rows are issued in order, so the
  // progress of the reader is one row and step. The check is registered and lags the
  // progress by a cycle, which only delays a write.
  localparam int READ_LEAD = (WINDOW_COLS - 6) / 2;

  logic [4:0] required_row;
  logic [4:0] word_required_row;
  logic       word_free;

  always_comb begin
    if (line >= 13'd7 && line <= 13'd11) begin
      required_row = running_line - 5'(line) - 5'd1;
    end else begin
      required_row = running_line - 5'd7;
    end
  end

  // first step of a row that reads word w (see the read schedule in cac_frame_ctrl)
  function automatic logic [9:0] read_step(input logic [8:0] index);
    if (index <= 9'd1) begin
      return 10'd0;
    end else if (WINDOW_COLS == 14 && index == 9'd2) begin
      return 10'd1;
    end else begin
      return {index, 1'b0} - 10'(READ_LEAD);
    end
  endfunction

  function automatic logic slot_read(input logic [4:0] row, input logic [8:0] index);
    logic [4:0] distance;
    distance = progress_row - row;
    return (!distance[4] && distance != 5'd0) || (distance == 5'd0 && progress_step >= read_step(index));
  endfunction

  // both the waiting word and the word being packed are checked, and the choice comes last
  logic open_waiting;
  logic open_packed;

  assign open_waiting = word_free || slot_read(word_required_row, word_index);
  assign open_packed = !lines_seen || slot_read(required_row, column[9:1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      word_open <= 1'b0;
    end else begin
      word_open <= (take && emit) ? open_packed : open_waiting;
    end
  end

  // packing
  logic        half_clk;
  logic        word_clk;
  logic [31:0] half_data;
  logic        take_half;

  assign take_half = take && keep_beat && !emit;

  cac_clock_gate u_half_gate (
    .clk(clk),
    .enable(take_half),
    .test_enable(scan_en),
    .gated_clk(half_clk)
  );

  cac_clock_gate u_word_gate (
    .clk(clk),
    .enable(take && emit),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge half_clk) begin
    half_data <= head_data;
  end

  // second beat of a word, a copy of column[0] that serves only the 32 data selects
  logic second_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_beat <= 1'b0;
    end else if (take && keep_beat) begin
      second_beat <= !line_end && !column[0];
    end
  end

  always_ff @(posedge word_clk) begin
    word_data <= {head_data, second_beat ? half_data : head_data};
    word_slot <= running_slot;
    word_index <= column[9:1];
    word_line_end <= line_end;
    word_frame_end <= frame_end;
    word_required_row <= required_row;
    word_free <= !lines_seen;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else if (take && emit) begin
      word_valid <= 1'b1;
    end else if (word_ready) begin
      word_valid <= 1'b0;
    end
  end

  // port ready
  // While the input waits for a start of frame with ENABLE low, the ready flop is cleared
  // so no new beat is taken.
  logic hold_at_boundary;

  assign hold_at_boundary = !ctrl_enable
                            && ((waiting && !(take && keep_beat))
                                || (take && keep_beat && frame_end));

  always_ff @(posedge clk) begin
    if (rst || rst_early) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= !spare_next_valid && !hold_at_boundary;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= !waiting || dropping || head_valid || spare_valid || word_valid;
    end
  end

endmodule

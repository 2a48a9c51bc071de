module cac_stream_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_early,

  input  logic        in_valid,
  input  logic [15:0] in_sample,
  input  logic [15:0] in_green,
  input  logic        in_site_odd,
  input  logic        in_frame_first,
  input  logic        in_row_last,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  output logic        output_taken
);

  import cac_pkg::*;

  // The port register and a spare register hold two beats and the FIFO the other credits.
  localparam int DEPTH = OUTPUT_CREDITS - 2;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // beat assembly
  logic [33:0] beat;

  assign beat = {in_frame_first, in_row_last,
                 in_site_odd ? {in_sample, in_green} : {in_green, in_sample}};

  // fifo
  // Beats move from the FIFO into the two output registers on a count of the previous cycle,
  // so m_axis_tready reaches only the port register and the valid flags.
  logic [DEPTH-1:0][33:0]  entry;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [1:0]              held;
  logic                    enter;
  logic                    from_fifo;
  logic                    push;
  logic [33:0]             entering;

  assign enter = held != 2'd2 && (count != '0 || in_valid);
  assign from_fifo = enter && count != '0;
  assign push = in_valid && !(enter && count == '0);
  assign entering = from_fifo ? entry[read_pointer] : beat;

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (from_fifo) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(from_fifo);
    end
  end

  // port and spare registers
  logic        taken;
  logic        spare_valid;
  logic [33:0] spare;

  assign taken = m_axis_tvalid && m_axis_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
    end else begin
      held <= held + 2'(enter) - 2'(taken);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || rst_early) begin
      m_axis_tvalid <= 1'b0;
    end else if (!m_axis_tvalid || m_axis_tready) begin
      m_axis_tvalid <= spare_valid || enter;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spare_valid <= 1'b0;
    end else if (m_axis_tvalid && !m_axis_tready) begin
      spare_valid <= spare_valid || enter;
    end else begin
      spare_valid <= spare_valid && enter;
    end
  end

  always_ff @(posedge clk) begin
    if (!m_axis_tvalid || m_axis_tready) begin
      m_axis_tdata <= spare_valid ? spare[31:0] : entering[31:0];
    end
  end

  // tuser and tlast load only with a beat and clear with the reset, so neither is
  // unknown at the port while tvalid is low
  always_ff @(posedge clk) begin
    if (rst || rst_early) begin
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (!m_axis_tvalid || m_axis_tready) begin
      if (spare_valid) begin
        {m_axis_tuser, m_axis_tlast} <= spare[33:32];
      end else if (enter) begin
        {m_axis_tuser, m_axis_tlast} <= entering[33:32];
      end else begin
        {m_axis_tuser, m_axis_tlast} <= 2'b00;
      end
    end
  end

  // An empty spare takes every entering beat, so its load does not wait for m_axis_tready.
  // The copy counts only when the port register stays full.
  always_ff @(posedge clk) begin
    if (enter && !spare_valid) begin
      spare <= entering;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      output_taken <= 1'b0;
    end else begin
      output_taken <= taken;
    end
  end

endmodule

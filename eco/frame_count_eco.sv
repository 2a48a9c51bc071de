// The release 1.1 logic as it joins the routed netlist of release 1.0. Every input is a
// net of that netlist: a register's inverted output (suffix _n, as the scan flops have
// only QN), an input buffer's output, or the D net of a register whose next state
// changes. Every output replaces that D net at its register. The next states equal
// those of the patched RTL, which the equivalence check proves on the ECO netlist.
module frame_count_eco (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        axil_rst_early_n,

  // input and output streams
  input  logic        frame_start_n,
  input  logic        m_axis_tvalid_n,
  input  logic        m_axis_tuser_n,
  input  logic        m_axis_tready,

  // register interface
  input  logic        read_address_full_n,
  input  logic        write_address_full_n,
  input  logic        write_data_full_n,
  input  logic [5:0]  read_word_n,
  input  logic [5:0]  write_word_n,
  input  logic [31:0] rdata_next,
  input  logic        rresp_error_next,
  input  logic        bresp_error_next,
  output logic [31:0] rdata_eco,
  output logic        rresp_error_eco,
  output logic        bresp_error_eco
);

  localparam logic [5:0] WORD_ID = 6'd0;
  localparam logic [5:0] WORD_FRAME_COUNT = 6'd11;
  localparam logic [1:0] ID_LOW = 2'b10;

  logic core_rst;
  logic axil_rst_early;

  assign core_rst = !core_rst_n;
  assign axil_rst_early = !axil_rst_early_n;

  // input frames
  logic [15:0] in_frames;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      in_frames <= '0;
    end else if (!frame_start_n) begin
      in_frames <= in_frames + 16'd1;
    end
  end

  // output frames
  logic        first_taken;
  logic [15:0] out_frames;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      first_taken <= 1'b0;
    end else begin
      first_taken <= !m_axis_tvalid_n && m_axis_tready && !m_axis_tuser_n;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      out_frames <= '0;
    end else if (first_taken) begin
      out_frames <= out_frames + 16'd1;
    end
  end

  // read data and responses
  // A read of 0x2C now answers OKAY with the counts, a read of ID carries the new
  // revision in its two low bits, and a write to 0x2C answers OKAY. The reset of the
  // response registers keeps its priority.
  logic write_perform;
  logic read_perform;
  logic read_counts;
  logic read_id;
  logic write_counts;

  assign write_perform = !write_address_full_n && !write_data_full_n;
  assign read_perform = !read_address_full_n && !write_perform;
  assign read_counts = !axil_rst_early && read_perform && (~read_word_n == WORD_FRAME_COUNT);
  assign read_id = !axil_rst_early && read_perform && (~read_word_n == WORD_ID);
  assign write_counts = !axil_rst_early && write_perform && (~write_word_n == WORD_FRAME_COUNT);

  always_comb begin
    rdata_eco = rdata_next;
    if (read_counts) begin
      rdata_eco = {out_frames, in_frames};
    end else if (read_id) begin
      rdata_eco[1:0] = ID_LOW;
    end
  end

  assign rresp_error_eco = rresp_error_next && !read_counts;
  assign bresp_error_eco = bresp_error_next && !write_counts;

endmodule

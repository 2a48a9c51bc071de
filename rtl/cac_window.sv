module cac_window #(
  parameter int WINDOW_COLS = 14
) (
  input  logic                                         clk,
  input  logic                                         scan_en,
  input  logic [cac_pkg::WINDOW_ROWS-1:0][127:0]       row_data,
  input  logic                                         fill_valid,
  input  logic                                         fill_first,
  input  logic                                         fill_second,
  input  logic                                         fill_site_odd,
  input  logic [2:0]                                   fill_pair_index,
  input  logic signed [3:0]                            fill_edge,
  output logic [cac_pkg::WINDOW_ROWS*WINDOW_COLS*16-1:0] window,
  output logic [15:0]                                  green_sample
);

  import cac_pkg::*;

  localparam int LAST = WINDOW_COLS - 1;

  // Element i of a window row holds column x - 5 + i of its line, where x is the site
  // column of the beat. Each fill shifts the row by two columns and brings in two new
  // columns on the right. Past the right edge the new columns mirror samples that are
  // still in the row. The first step of a row loads the row from words 0 and 1, with the
  // left edge mirrored.
  logic mirror_low;
  logic mirror_high;

  assign mirror_low = !fill_edge[3];
  assign mirror_high = fill_edge != -4'sd2;

  // Past the right edge, the column entering at element LAST - 1 mirrors the sample
  // 2 * fill_edge + 2 columns to its left, which is element LAST - 1 - 2 * fill_edge of the
  // row before the shift. Larger edges reach columns that the gather never uses.
  function automatic logic [15:0] mirror_source(input logic [WINDOW_COLS-1:0][15:0] row_element,
                                                input int first);
    logic [15:0] value;
    value = '0;
    for (int edge_value = -1; edge_value <= 7; edge_value++) begin
      int source;
      source = first - 2 * edge_value;
      if (source >= 0 && source < WINDOW_COLS && fill_edge == 4'(edge_value)) begin
        value = row_element[source];
      end
    end
    return value;
  endfunction

  // sample of a column at the row start, left edge mirrored
  function automatic int load_index(input int element, input int site_odd);
    int column;
    column = site_odd + element - 5;
    if (column < 0) begin
      column = -column;
    end
    return column % 8;
  endfunction

  // columns 8 and 9 of a 14-column window come in on the second step
  function automatic bit late_element(input int element, input int site_odd);
    int column;
    column = 2 + site_odd + element - 5;
    return WINDOW_COLS == 14 && (column == 8 || column == 9) && element < LAST - 1;
  endfunction

  logic [WINDOW_ROWS-1:0][WINDOW_COLS-1:0][15:0] element;
  logic [WINDOW_ROWS-1:0][WINDOW_COLS-1:0][15:0] element_next;

  always_comb begin
    for (int row = 0; row < WINDOW_ROWS; row++) begin
      for (int column = 0; column < WINDOW_COLS; column++) begin
        if (fill_first) begin
          element_next[row][column] = fill_site_odd
              ? row_data[row][16*load_index(column, 1) +: 16]
              : row_data[row][16*load_index(column, 0) +: 16];
        end else if (fill_second && late_element(column, int'(fill_site_odd))) begin
          element_next[row][column] = row_data[row][16*((column - 3 + 32'(fill_site_odd)) % 8) +: 16];
        end else if (column < LAST - 1) begin
          element_next[row][column] = element[row][column+2];
        end else if (column == LAST - 1) begin
          element_next[row][column] = mirror_low ? mirror_source(element[row], LAST - 1)
                                                 : row_data[row][16*fill_pair_index +: 16];
        end else begin
          element_next[row][column] = mirror_high ? mirror_source(element[row], LAST - 2)
                                                  : row_data[row][16*(3'(fill_pair_index + 3'd1)) +: 16];
        end
      end
    end
  end

  // one clock gate per window row
  for (genvar row = 0; row < WINDOW_ROWS; row++) begin : gen_row
    logic                          row_clk;
    logic [WINDOW_COLS-1:0][15:0] row_element;

    cac_clock_gate u_gate (
      .clk(clk),
      .enable(fill_valid),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_element <= element_next[row];
    end

    assign element[row] = row_element;
  end

  assign window = element;

  // green sample of the beat, center row, registered to meet the neighborhood
  logic window_site_odd;

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      window_site_odd <= fill_site_odd;
    end
    green_sample <= window_site_odd ? element[5][4] : element[5][6];
  end

endmodule

module cac_gather #(
  parameter int WINDOW_COLS = 14,
  localparam int WINDOW_ROWS = 11
) (
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic                                 select_valid,
  input  logic signed [2:0]                    select_ix,
  input  logic signed [2:0]                    select_iy,
  input  logic [WINDOW_ROWS*WINDOW_COLS*16-1:0] window,
  output logic [399:0]                         out_neighborhood
);

  localparam int LATENCY = 1;
  localparam int RANGE_X = (WINDOW_COLS - 8) / 2;
  localparam int RANGE_Y = 2;
  localparam int SHIFTS_X = 2 * RANGE_X + 1;
  localparam int SHIFTS_Y = 2 * RANGE_Y + 1;

  // one-hot select, one copy per neighborhood row
  // Each copy drives 80 gates instead of 400, which keeps the select off the critical path.
  // Synthesis must keep the copies apart.
  logic [4:0][SHIFTS_Y-1:0][SHIFTS_X-1:0] select_hot;

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 5; copy++) begin
      for (int row = 0; row < SHIFTS_Y; row++) begin
        for (int column = 0; column < SHIFTS_X; column++) begin
          select_hot[copy][row][column] <= select_valid
                                           && select_iy == 3'(row - RANGE_Y)
                                           && select_ix == 3'(column - RANGE_X);
        end
      end
    end
  end

  // and-or select
  logic [399:0] neighborhood;

  always_comb begin
    neighborhood = '0;
    for (int j = 0; j < 5; j++) begin
      for (int i = 0; i < 5; i++) begin
        for (int row = 0; row < SHIFTS_Y; row++) begin
          for (int column = 0; column < SHIFTS_X; column++) begin
            neighborhood[(j*5 + i)*16 +: 16] |= {16{select_hot[j][row][column]}}
                & window[((row + j + 3 - RANGE_Y) * WINDOW_COLS + column + i + 3 - RANGE_X) * 16 +: 16];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    out_neighborhood <= neighborhood;
  end

endmodule

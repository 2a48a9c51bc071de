module cac_interp #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic [399:0]         in_neighborhood,
  input  logic                 in_ix_odd,
  input  logic                 in_iy_odd,
  input  logic signed [3:0]    in_fx,
  input  logic signed [3:0]    in_fy,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [15:0]          out_sample,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int LATENCY = 5;

  // sideband
  logic [LATENCY:1]                  valid;
  logic [LATENCY-1:1][TAG_WIDTH-1:0] tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-1:1], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag <= {tag[LATENCY-2:1], in_tag};
  end

  // neighborhood access, j row and i column in -2..2
  function automatic logic [15:0] sample(input int j, input int i);
    return in_neighborhood[((j + 2) * 5 + (i + 2)) * 16 +: 16];
  endfunction

  // stage 1: bilinear corners and weights
  // For an even shift the weight is fx read as a 5-bit two's complement number, and an odd
  // shift adds 16, so only the top bit changes.
  logic [1:0]  column_first;
  logic [1:0]  row_first;
  logic [15:0] corner_next [2][2];
  logic [4:0]  weight_x_next;
  logic [4:0]  weight_y_next;

  always_comb begin
    column_first = in_ix_odd ? 2'd1 : (in_fx[3] ? 2'd0 : 2'd2);
    row_first = in_iy_odd ? 2'd1 : (in_fy[3] ? 2'd0 : 2'd2);
    for (int row = 0; row < 2; row++) begin
      for (int column = 0; column < 2; column++) begin
        corner_next[row][column] = '0;
        for (int top = 0; top < 3; top++) begin
          for (int left = 0; left < 3; left++) begin
            if (row_first == 2'(top) && column_first == 2'(left)) begin
              corner_next[row][column] = sample(top + 2 * row - 2, left + 2 * column - 2);
            end
          end
        end
      end
    end
  end

  assign weight_x_next = {in_fx[3] ^ in_ix_odd, in_fx};
  assign weight_y_next = {in_fy[3] ^ in_iy_odd, in_fy};

  // stage 1: correction terms, gradients and fade
  logic [3:0] fade_x;
  logic [3:0] fade_y;

  assign fade_x = in_fx[3] ? 4'(5'sd8 + in_fx) : 4'(5'sd8 - in_fx);
  assign fade_y = in_fy[3] ? 4'(5'sd8 + in_fy) : 4'(5'sd8 - in_fy);

  logic [15:0]        corner [2][2];
  logic [5:0]         weight_x;
  logic [5:0]         weight_x_rest;
  logic [5:0]         weight_y_1;
  logic [15:0]        center_1;
  logic [16:0]        far_horizontal_1;
  logic [16:0]        far_vertical_1;
  logic [16:0]        diagonal_upper;
  logic [16:0]        diagonal_lower;
  logic signed [16:0] difference_h;
  logic signed [16:0] difference_v;
  logic [1:0]         site_class_1;
  logic [6:0]         fade_1;

  always_ff @(posedge clk) begin
    corner <= corner_next;
    weight_x <= 6'(weight_x_next);
    weight_x_rest <= 6'd32 - 6'(weight_x_next);
    weight_y_1 <= 6'(weight_y_next);
    center_1 <= sample(0, 0);
    far_horizontal_1 <= 17'(sample(0, -2)) + 17'(sample(0, 2));
    far_vertical_1 <= 17'(sample(-2, 0)) + 17'(sample(2, 0));
    diagonal_upper <= 17'(sample(-1, -1)) + 17'(sample(-1, 1));
    diagonal_lower <= 17'(sample(1, -1)) + 17'(sample(1, 1));
    difference_h <= signed'({1'b0, sample(0, -1)}) - signed'({1'b0, sample(0, 1)});
    difference_v <= signed'({1'b0, sample(-1, 0)}) - signed'({1'b0, sample(1, 0)});
    site_class_1 <= {in_iy_odd, in_ix_odd};
    fade_1 <= fade_x * fade_y;
  end

  // stage 2: weighted corners, diagonal sum and gradient steering
  logic [20:0] weighted [2][2];
  logic [5:0]  weight_y_2;
  logic [15:0] center_2;
  logic [16:0] far_horizontal_2;
  logic [16:0] far_vertical_2;
  logic [17:0] diagonal;
  logic [1:0]  site_class_2;
  logic [1:0]  steering;
  logic [6:0]  fade_2;
  logic [15:0] gradient_h;
  logic [15:0] gradient_v;

  assign gradient_h = 16'(difference_h[16] ? -difference_h : difference_h);
  assign gradient_v = 16'(difference_v[16] ? -difference_v : difference_v);

  always_ff @(posedge clk) begin
    for (int row = 0; row < 2; row++) begin
      weighted[row][0] <= corner[row][0] * weight_x_rest;
      weighted[row][1] <= corner[row][1] * weight_x;
    end
    weight_y_2 <= weight_y_1;
    center_2 <= center_1;
    far_horizontal_2 <= far_horizontal_1;
    far_vertical_2 <= far_vertical_1;
    diagonal <= 18'(diagonal_upper) + 18'(diagonal_lower);
    site_class_2 <= site_class_1;
    steering <= {gradient_v < gradient_h, gradient_h < gradient_v};
    fade_2 <= fade_1;
  end

  // stage 3: horizontal interpolation and correction
  localparam logic [1:0] SAME = 2'b00;
  localparam logic [1:0] GREEN_H = 2'b01;
  localparam logic [1:0] GREEN_V = 2'b10;

  logic signed [21:0] scaled_center;
  logic signed [21:0] horizontal;
  logic signed [21:0] vertical;
  logic signed [21:0] diagonal_term;
  logic signed [20:0] correction_next;

  assign scaled_center = 22'(center_2);
  assign horizontal = 22'(far_horizontal_2);
  assign vertical = 22'(far_vertical_2);
  assign diagonal_term = 22'(diagonal);

  always_comb begin
    case (site_class_2)
      SAME: correction_next = '0;
      GREEN_H: correction_next = 21'(10 * scaled_center - 2 * horizontal - 2 * diagonal_term + vertical);
      GREEN_V: correction_next = 21'(10 * scaled_center - 2 * vertical - 2 * diagonal_term + horizontal);
      default: begin
        if (steering[0]) begin
          correction_next = 21'(12 * scaled_center - 6 * horizontal);
        end else if (steering[1]) begin
          correction_next = 21'(12 * scaled_center - 6 * vertical);
        end else begin
          correction_next = 21'(12 * scaled_center - 3 * (horizontal + vertical));
        end
      end
    endcase
  end

  logic [20:0]        top;
  logic [20:0]        bottom;
  logic [5:0]         weight_y_3;
  logic [5:0]         weight_y_rest;
  logic signed [20:0] correction;
  logic [6:0]         fade_3;

  always_ff @(posedge clk) begin
    top <= weighted[0][0] + weighted[0][1];
    bottom <= weighted[1][0] + weighted[1][1];
    weight_y_3 <= weight_y_2;
    weight_y_rest <= 6'd32 - weight_y_2;
    correction <= correction_next;
    fade_3 <= fade_2;
  end

  // stage 4: vertical weights and faded correction
  logic [25:0]        weighted_top;
  logic [25:0]        weighted_bottom;
  logic signed [26:0] faded_correction;

  always_ff @(posedge clk) begin
    weighted_top <= top * weight_y_rest;
    weighted_bottom <= bottom * weight_y_3;
    faded_correction <= correction * signed'({1'b0, fade_3});
  end

  // stage 5: sum, scale and clamp
  logic signed [27:0] total;

  assign total = signed'(28'(weighted_top)) + signed'(28'(weighted_bottom)) + faded_correction + 28'sd512;

  always_ff @(posedge clk) begin
    if (total[27]) begin
      out_sample <= '0;
    end else if (total[26:10] > 17'd65535) begin
      out_sample <= 16'hffff;
    end else begin
      out_sample <= total[25:10];
    end
    out_tag <= tag[LATENCY-1];
  end

  assign out_valid = valid[LATENCY];

endmodule

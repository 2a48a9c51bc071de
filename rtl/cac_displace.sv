module cac_displace #(
  parameter int TAG_WIDTH = 8,
  parameter int RANGE_X16 = 32
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        in_valid,
  input  logic [10:0]                 in_x,
  input  logic [12:0]                 in_y,
  input  logic                        in_plane,
  input  logic                        in_bank,
  input  logic [TAG_WIDTH-1:0]        in_tag,
  input  logic [1:0][12:0]            cfg_stripe_offset,
  input  logic [1:0][13:0]            cfg_center_x,
  input  logic [1:0][12:0]            cfg_center_y,
  input  logic [1:0][31:0]            cfg_coef_red,
  input  logic [1:0][31:0]            cfg_coef_blue,
  input  logic [1:0]                  cfg_bypass,
  output logic                        out_valid,
  output logic signed [2:0]           out_ix,
  output logic signed [2:0]           out_iy,
  output logic signed [3:0]           out_fx,
  output logic signed [3:0]           out_fy,
  output logic                        out_bank,
  output logic [TAG_WIDTH-1:0]        out_tag
);

  localparam int LATENCY = 12;
  localparam logic signed [30:0] LIMIT_X = 31'(RANGE_X16);
  localparam logic signed [29:0] LIMIT_Y = 30'sd32;

  // Every product is cut into partial products on 5- or 6-bit digits of one operand. The
  // partial products are registered and summed in the next stage to keep each carry chain short.

  // sideband
  logic [LATENCY:1]                  valid;
  logic [LATENCY-1:1]                bank;
  logic [5:1]                        plane;
  logic [LATENCY-1:1]                bypass;
  logic [LATENCY-1:1][TAG_WIDTH-1:0] tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-1:1], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    bank <= {bank[LATENCY-2:1], in_bank};
    plane <= {plane[4:1], in_plane};
    bypass <= {bypass[LATENCY-2:1], cfg_bypass[in_bank]};
    tag <= {tag[LATENCY-2:1], in_tag};
  end

  // stage 1: site and the bank's settings
  logic [10:0] x;
  logic [12:0] y;
  logic [12:0] stripe_offset;
  logic [13:0] center_x;
  logic [12:0] center_y;

  always_ff @(posedge clk) begin
    x <= in_x;
    y <= in_y;
    stripe_offset <= cfg_stripe_offset[in_bank];
    center_x <= cfg_center_x[in_bank];
    center_y <= cfg_center_y[in_bank];
  end

  // stage 2: position relative to the center
  logic signed [14:0] u [2:9];
  logic signed [13:0] v [2:9];

  always_ff @(posedge clk) begin
    u[2] <= signed'(15'(x)) + signed'(15'(stripe_offset)) - signed'(15'(center_x));
    v[2] <= signed'({1'b0, y}) - signed'({1'b0, center_y});
    for (int stage = 3; stage <= 9; stage++) begin
      u[stage] <= u[stage-1];
      v[stage] <= v[stage-1];
    end
  end

  // stages 3 and 4: r2 and q
  logic signed [23:0] square_u_low;
  logic signed [21:0] square_u_high;
  logic signed [21:0] square_v_low;
  logic signed [20:0] square_v_high;
  logic signed [29:0] radius_squared;
  logic [16:0]        q [4:6];

  always_ff @(posedge clk) begin
    square_u_low <= u[2] * signed'({1'b0, u[2][7:0]});
    square_u_high <= u[2] * signed'(u[2][14:8]);
    square_v_low <= v[2] * signed'({1'b0, v[2][6:0]});
    square_v_high <= v[2] * signed'(v[2][13:7]);
  end

  assign radius_squared = square_u_low + (square_u_high <<< 8) + square_v_low + (square_v_high <<< 7);

  always_ff @(posedge clk) begin
    q[4] <= radius_squared[28:12];
    q[5] <= q[4];
    q[6] <= q[5];
  end

  // stages 5 and 6: q2, and the plane's coefficients
  logic [22:0]        q_square_0;
  logic [22:0]        q_square_1;
  logic [21:0]        q_square_2;
  logic [33:0]        q_square;
  logic [24:0]        q2;
  logic [31:0]        coef;
  logic signed [15:0] k1;
  logic signed [15:0] k2;

  always_ff @(posedge clk) begin
    q_square_0 <= q[4] * q[4][5:0];
    q_square_1 <= q[4] * q[4][11:6];
    q_square_2 <= q[4] * q[4][16:12];
  end

  assign q_square = 34'(q_square_0) + (34'(q_square_1) << 6) + (34'(q_square_2) << 12);
  assign coef = plane[5] ? cfg_coef_blue[bank[5]] : cfg_coef_red[bank[5]];

  always_ff @(posedge clk) begin
    q2 <= q_square[32:8];
    k1 <= coef[15:0];
    k2 <= coef[31:16];
  end

  // stages 7 to 9: polynomial scale
  logic signed [22:0] k1_q [3];
  logic signed [21:0] k2_q2 [5];
  logic signed [32:0] k1_q_sum;
  logic signed [31:0] k2_q2_low;
  logic signed [26:0] k2_q2_high;
  logic signed [41:0] scale_sum;
  logic signed [25:0] sc;

  always_ff @(posedge clk) begin
    k1_q[0] <= k1 * signed'({1'b0, q[6][5:0]});
    k1_q[1] <= k1 * signed'({1'b0, q[6][11:6]});
    k1_q[2] <= k1 * signed'({1'b0, q[6][16:12]});
    for (int digit = 0; digit < 5; digit++) begin
      k2_q2[digit] <= k2 * signed'({1'b0, q2[5 * digit +: 5]});
    end
  end

  always_ff @(posedge clk) begin
    k1_q_sum <= k1_q[0] + (k1_q[1] <<< 6) + (k1_q[2] <<< 12);
    k2_q2_low <= k2_q2[0] + (k2_q2[1] <<< 5) + (k2_q2[2] <<< 10);
    k2_q2_high <= k2_q2[3] + (k2_q2[4] <<< 5);
  end

  assign scale_sum = k1_q_sum + k2_q2_low + (k2_q2_high <<< 15);

  always_ff @(posedge clk) begin
    sc <= scale_sum[41:16];
  end

  // stages 10 and 11: shift in 1/16 pixel
  logic signed [31:0] product_x [3];
  logic signed [31:0] product_y [3];
  logic signed [40:0] product_x_sum;
  logic signed [39:0] product_y_sum;
  logic signed [30:0] dx;
  logic signed [29:0] dy;

  always_ff @(posedge clk) begin
    product_x[0] <= sc * signed'({1'b0, u[9][4:0]});
    product_x[1] <= sc * signed'({1'b0, u[9][9:5]});
    product_x[2] <= sc * signed'(u[9][14:10]);
    product_y[0] <= sc * signed'({1'b0, v[9][4:0]});
    product_y[1] <= sc * signed'({1'b0, v[9][9:5]});
    product_y[2] <= sc * signed'(v[9][13:10]);
  end

  assign product_x_sum = product_x[0] + (product_x[1] <<< 5) + (product_x[2] <<< 10);
  assign product_y_sum = product_y[0] + (product_y[1] <<< 5) + (product_y[2] <<< 10);

  always_ff @(posedge clk) begin
    dx <= product_x_sum[40:10];
    dy <= product_y_sum[39:10];
  end

  // stage 12: clamp, bypass and split into whole and fraction
  logic signed [6:0] shift_x;
  logic signed [6:0] shift_y;
  logic signed [6:0] rounded_x;
  logic signed [6:0] rounded_y;

  always_comb begin
    if (bypass[11]) begin
      shift_x = '0;
    end else if (dx > LIMIT_X) begin
      shift_x = LIMIT_X[6:0];
    end else if (dx < -LIMIT_X) begin
      shift_x = -LIMIT_X[6:0];
    end else begin
      shift_x = dx[6:0];
    end

    if (bypass[11]) begin
      shift_y = '0;
    end else if (dy > LIMIT_Y) begin
      shift_y = LIMIT_Y[6:0];
    end else if (dy < -LIMIT_Y) begin
      shift_y = -LIMIT_Y[6:0];
    end else begin
      shift_y = dy[6:0];
    end
  end

  // the low nibble of shift + 8 is fx + 8, so fx is that nibble with its top bit flipped
  assign rounded_x = shift_x + 7'sd8;
  assign rounded_y = shift_y + 7'sd8;

  always_ff @(posedge clk) begin
    out_ix <= rounded_x[6:4];
    out_iy <= rounded_y[6:4];
    out_fx <= rounded_x[3:0] ^ 4'b1000;
    out_fy <= rounded_y[3:0] ^ 4'b1000;
    out_bank <= bank[11];
    out_tag <= tag[11];
  end

  assign out_valid = valid[LATENCY];

endmodule

module cac_pass_through (
  input  logic         fabric_clk,
  input  logic         ptn_rst_n,
  input  logic         scan_en,
  input  logic [255:0] ptn_data,
  input  logic [31:0]  ptn_strb,
  input  logic         ptn_valid,
  output logic         ptn_credit,
  output logic [255:0] pts_data,
  output logic [31:0]  pts_strb,
  output logic         pts_valid,
  input  logic         pts_credit
);

  localparam int GROUPS = 8;
  localparam int GROUP_BYTES = 4;

  logic         station1_valid;
  logic         station2_valid;
  logic         station1_credit;
  logic         station2_credit;
  logic [255:0] station1_data;
  logic [31:0]  station1_strb;

  // southbound valid
  // ptn_rst_n is the fabric's synchronous reset, timed like the data, and clears station 1
  // without a synchronizer in the same cycle as the ends
  always_ff @(posedge fabric_clk) begin
    if (!ptn_rst_n) begin
      station1_valid <= 1'b0;
    end else begin
      station1_valid <= ptn_valid;
    end
  end

  always_ff @(posedge fabric_clk) begin
    station2_valid <= station1_valid;
  end

  // southbound data
  // station 1 takes data on every edge because an enable from the port would be due ahead
  // of the gate's clock, and station 2 is gated by the station 1 valid in 32-bit groups
  always_ff @(posedge fabric_clk) begin
    station1_data <= ptn_data;
    station1_strb <= ptn_strb;
  end

  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    localparam int LOW_BIT = group * GROUP_BYTES * 8;
    localparam int LOW_BYTE = group * GROUP_BYTES;

    logic                       station2_clk;
    logic [GROUP_BYTES * 8-1:0] station2_data;
    logic [GROUP_BYTES-1:0]     station2_strb;

    cac_clock_gate u_station2_gate (
      .clk(fabric_clk),
      .enable(station1_valid),
      .test_enable(scan_en),
      .gated_clk(station2_clk)
    );

    always_ff @(posedge station2_clk) begin
      station2_data <= station1_data[LOW_BIT +: GROUP_BYTES * 8];
      station2_strb <= station1_strb[LOW_BYTE +: GROUP_BYTES];
    end

    assign pts_data[LOW_BIT +: GROUP_BYTES * 8] = station2_data;
    assign pts_strb[LOW_BYTE +: GROUP_BYTES] = station2_strb;
  end

  // northbound credit
  always_ff @(posedge fabric_clk) begin
    if (!ptn_rst_n) begin
      station1_credit <= 1'b0;
    end else begin
      station1_credit <= pts_credit;
    end
  end

  always_ff @(posedge fabric_clk) begin
    station2_credit <= station1_credit;
  end

  assign pts_valid = station2_valid;
  assign ptn_credit = station2_credit;

endmodule

`timescale 1ns/1ps

module isp_pll (
  input  logic        REFCLK,
  input  logic [5:0]  REFDIV,
  input  logic [11:0] FBDIV,
  input  logic [2:0]  POSTDIV,
  output logic        CLKOUT,
  output logic        LOCK
);

  localparam realtime DEFAULT_HALF_PERIOD = 0.5;
  localparam int LOCK_CYCLES = 32;

  realtime    reference_period;
  realtime    last_reference_edge;
  int         reference_edges;
  int         stable_cycles;
  logic [20:0] straps;
  logic [20:0] last_straps;
  logic        straps_valid;
  realtime     half_period;

  assign straps = {REFDIV, FBDIV, POSTDIV};
  assign straps_valid = !$isunknown(straps) && (REFDIV != 6'd0) && (FBDIV != 12'd0) && (POSTDIV != 3'd0);

  // reference period and lock
  initial begin
    reference_edges = 0;
    stable_cycles = 0;
    last_straps = '0;
    LOCK = 1'b0;
  end

  always @(posedge REFCLK) begin
    if (reference_edges > 0) begin
      reference_period = $realtime - last_reference_edge;
    end
    last_reference_edge = $realtime;
    if (reference_edges < 2) begin
      reference_edges = reference_edges + 1;
    end

    if (straps_valid && straps == last_straps) begin
      if (stable_cycles < LOCK_CYCLES) begin
        stable_cycles = stable_cycles + 1;
      end
    end else begin
      stable_cycles = 0;
    end
    last_straps = straps;
    LOCK <= stable_cycles >= LOCK_CYCLES;
  end

  // output clock
  // 1.0 GHz until two reference edges are seen, and while the straps are unusable
  initial begin
    CLKOUT = 1'b0;
    forever begin
      if (reference_edges >= 2 && straps_valid) begin
        half_period = reference_period * REFDIV * POSTDIV / FBDIV / 2.0;
      end else begin
        half_period = DEFAULT_HALF_PERIOD;
      end
      #(half_period);
      CLKOUT = !CLKOUT;
    end
  end

endmodule

`timescale 1ns/1ps

module scan_flush_tb;

  import scan_chains_pkg::*;

  localparam realtime SHIFT_HALF = 5.0;
  localparam realtime REFERENCE_HALF = 5.0;
  localparam int CHECKED_BITS = 64;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    return longest;
  endfunction

  localparam int LONGEST = longest_chain();
  localparam int CYCLES = LONGEST + CHECKED_BITS;

  logic         pll_ref_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire          s_axis_tready;
  wire  [31:0]  m_axis_tdata;
  wire          m_axis_tvalid;
  wire          m_axis_tuser;
  wire          m_axis_tlast;
  wire          isp_clk;
  wire          ptn_credit;
  wire  [255:0] pts_data;
  wire  [31:0]  pts_strb;
  wire          pts_valid;
  wire          axil_aclk;
  wire          s_axil_awready;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;

  // shift mode
  // The fabric chain is clocked from fabric_clk, which the tester drives with the
  // shift clock, so both ports carry one waveform here.
  isp_cac dut (
    .s_axis_tdata(32'd0), .s_axis_tvalid(1'b0), .s_axis_tuser(1'b0), .s_axis_tlast(1'b0), .s_axis_tready,
    .m_axis_tdata, .m_axis_tvalid, .m_axis_tuser, .m_axis_tlast, .m_axis_tready(1'b0),
    .core_rst_n(1'b1), .isp_clk,
    .ptn_data(256'd0), .ptn_strb(32'd0), .ptn_valid(1'b0), .ptn_credit,
    .pts_data, .pts_strb, .pts_valid, .pts_credit(1'b0), .ptn_rst_n(1'b1),
    .fabric_clk(scan_clk), .pll_ref_clk,
    .pll_refdiv(6'd1), .pll_fbdiv(12'd10), .pll_postdiv(3'd1),
    .scan_clk, .test_mode(1'b1), .scan_en(1'b1), .scan_in, .scan_out,
    .axil_aclk, .axil_aresetn(1'b1),
    .s_axil_awaddr(8'd0), .s_axil_awvalid(1'b0), .s_axil_awready,
    .s_axil_wdata(32'd0), .s_axil_wstrb(4'd0), .s_axil_wvalid(1'b0), .s_axil_wready,
    .s_axil_bresp, .s_axil_bvalid, .s_axil_bready(1'b0),
    .s_axil_araddr(8'd0), .s_axil_arvalid(1'b0), .s_axil_arready,
    .s_axil_rdata, .s_axil_rresp, .s_axil_rvalid, .s_axil_rready(1'b0)
  );

  always #(REFERENCE_HALF) pll_ref_clk = !pll_ref_clk;

  // pattern
  // Bit t enters at rising edge t and must leave the chain of length L before rising
  // edge t + L, inverted when the chain has an odd number of inversions.
  bit pattern [CHAINS][CYCLES];
  int mismatches [CHAINS] = '{default: 0};
  int compared [CHAINS] = '{default: 0};

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, inverts %0d", chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain]);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = $urandom_range(1, 0);
      end
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain] && cycle < CHAIN_LENGTH[chain] + CHECKED_BITS) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain])) begin
            if (mismatches[chain] == 0) begin
              $error("chain %0d: scan_out is %b before edge %0d, expected %b", chain, scan_out[chain], cycle,
                     pattern[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain]);
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      #(SHIFT_HALF) scan_clk = 1'b1;
      #(SHIFT_HALF) scan_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan-flush: chain %0d compared %0d bits, %0d mismatches", chain, compared[chain], mismatches[chain]);
      if (compared[chain] != CHECKED_BITS || mismatches[chain] != 0) begin
        $error("scan-flush: chain %0d failed", chain);
      end
    end
    $finish;
  end

endmodule

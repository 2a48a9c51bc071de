`timescale 1ns / 1ps

module interp_tb;

  parameter string VECTORS = "interp.vec";
  parameter int MAX_SITES = 100000;
  parameter int IDLE_PERCENT = 20;

  localparam int TAG_WIDTH = 20;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  logic                 in_valid = 1'b0;
  logic [399:0]         in_neighborhood = '0;
  logic                 in_ix_odd = 1'b0;
  logic                 in_iy_odd = 1'b0;
  logic signed [3:0]    in_fx = '0;
  logic signed [3:0]    in_fy = '0;
  logic [TAG_WIDTH-1:0] in_tag = '0;
  logic                 out_valid;
  logic [15:0]          out_sample;
  logic [TAG_WIDTH-1:0] out_tag;

  cac_interp #(
    .TAG_WIDTH(TAG_WIDTH)
  ) dut (.*);

  logic [15:0] expected [MAX_SITES];
  longint      issue_cycle [MAX_SITES];

  longint cycle = 0;
  int     issued = 0;
  int     received = 0;
  int     errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // checker
  always @(posedge clk) begin
    if (!rst && out_valid) begin
      if (out_tag != TAG_WIDTH'(received)) begin
        errors++;
        $display("site %0d: tag %0d out of order", received, out_tag);
      end else if (out_sample !== expected[received]) begin
        errors++;
        if (errors <= 10) begin
          $display("site %0d: got %0d, expected %0d", received, out_sample, expected[received]);
        end
      end
      if (cycle - issue_cycle[received] != longint'(dut.LATENCY)) begin
        errors++;
        $display("site %0d: latency %0d, expected %0d", received, cycle - issue_cycle[received], dut.LATENCY);
      end
      received = received + 1;
    end
  end

  // driver
  int file;
  int fields;
  logic [399:0] neighborhood;
  logic [3:0]   value [5];

  initial begin
    file = $fopen(VECTORS, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", VECTORS);
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;

    while (!$feof(file)) begin
      if (issued >= MAX_SITES) begin
        $fatal(1, "more than %0d sites in %s", MAX_SITES, VECTORS);
      end
      fields = $fscanf(file, "%h %h %h %h %h %h", neighborhood, value[0], value[1], value[2], value[3],
                       expected[issued]);
      if (fields == -1) begin
        break;
      end
      if (fields != 6) begin
        $fatal(1, "unreadable line after site %0d", issued);
      end

      while ($urandom_range(99) < IDLE_PERCENT) begin
        in_valid = 1'b0;
        in_neighborhood = {400/32{$urandom()}};
        @(negedge clk);
      end

      issue_cycle[issued] = cycle;
      in_valid = 1'b1;
      in_neighborhood = neighborhood;
      in_ix_odd = value[0][0];
      in_iy_odd = value[1][0];
      in_fx = value[2];
      in_fy = value[3];
      in_tag = TAG_WIDTH'(issued);
      issued = issued + 1;
      @(negedge clk);
    end
    in_valid = 1'b0;

    repeat (dut.LATENCY + 4) @(negedge clk);
    $fclose(file);

    if (issued == 0) begin
      $fatal(1, "no sites read from %s", VECTORS);
    end
    if (received != issued) begin
      $fatal(1, "%0d sites issued, %0d received", issued, received);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL interp: %0d errors in %0d sites", errors, issued);
    end
    $display("PASS interp: %0d sites, latency %0d", issued, dut.LATENCY);
    $finish;
  end

endmodule

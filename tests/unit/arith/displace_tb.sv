`timescale 1ns / 1ps

module displace_tb;

  parameter string VECTORS = "displace.vec";
  parameter int RANGE_X16 = 32;
  parameter int MAX_SITES = 100000;
  parameter int IDLE_PERCENT = 20;

  localparam int TAG_WIDTH = 20;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  logic                   in_valid = 1'b0;
  logic [10:0]            in_x = '0;
  logic [12:0]            in_y = '0;
  logic                   in_plane = 1'b0;
  logic                   in_bank = 1'b0;
  logic [TAG_WIDTH-1:0]   in_tag = '0;
  logic [1:0][12:0]       cfg_stripe_offset = '0;
  logic [1:0][13:0]       cfg_center_x = '0;
  logic [1:0][12:0]       cfg_center_y = '0;
  logic [1:0][31:0]       cfg_coef_red = '0;
  logic [1:0][31:0]       cfg_coef_blue = '0;
  logic [1:0]             cfg_bypass = '0;
  logic                   out_valid;
  logic signed [2:0]      out_ix;
  logic signed [2:0]      out_iy;
  logic signed [3:0]      out_fx;
  logic signed [3:0]      out_fy;
  logic                   out_bank;
  logic [TAG_WIDTH-1:0]   out_tag;

  cac_displace #(
    .TAG_WIDTH(TAG_WIDTH),
    .RANGE_X16(RANGE_X16)
  ) dut (.*);

  // expected results by site number
  logic [2:0] expected_ix [MAX_SITES];
  logic [2:0] expected_iy [MAX_SITES];
  logic [3:0] expected_fx [MAX_SITES];
  logic [3:0] expected_fy [MAX_SITES];
  logic       expected_bank [MAX_SITES];
  longint     issue_cycle [MAX_SITES];

  longint cycle = 0;
  int     issued = 0;
  int     received = 0;
  int     errors = 0;
  int     issued_in_bank [2] = '{0, 0};
  int     received_in_bank [2] = '{0, 0};

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // checker
  always @(posedge clk) begin
    if (!rst && out_valid) begin
      if (out_tag != TAG_WIDTH'(received)) begin
        errors++;
        $display("site %0d: tag %0d out of order", received, out_tag);
      end else if (out_ix != expected_ix[received] || out_iy != expected_iy[received]
                   || out_fx != expected_fx[received] || out_fy != expected_fy[received]
                   || out_bank != expected_bank[received]) begin
        errors++;
        if (errors <= 10) begin
          $display("site %0d: got ix %0d iy %0d fx %0d fy %0d bank %0d, expected ix %0d iy %0d fx %0d fy %0d bank %0d",
                   received, out_ix, out_iy, out_fx, out_fy, out_bank,
                   $signed(expected_ix[received]), $signed(expected_iy[received]),
                   $signed(expected_fx[received]), $signed(expected_fy[received]), expected_bank[received]);
        end
      end
      if (cycle - issue_cycle[received] != longint'(dut.LATENCY)) begin
        errors++;
        $display("site %0d: latency %0d, expected %0d", received, cycle - issue_cycle[received], dut.LATENCY);
      end
      received_in_bank[out_bank] = received_in_bank[out_bank] + 1;
      received = received + 1;
    end
  end

  // driver
  int file;
  int kind;
  int fields;
  logic [31:0] value [9];

  initial begin
    file = $fopen(VECTORS, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", VECTORS);
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;

    while (!$feof(file)) begin
      fields = $fscanf(file, "%h", kind);
      if (fields == -1) begin
        break;
      end
      if (fields != 1) begin
        $fatal(1, "unreadable line after site %0d", issued);
      end

      if (kind == 0) begin
        fields = $fscanf(file, "%h %h %h %h %h %h %h", value[0], value[1], value[2], value[3],
                         value[4], value[5], value[6]);
        if (fields != 7) begin
          $fatal(1, "bad configuration line after site %0d", issued);
        end

        // a bank changes only while none of its sites is in flight
        in_valid = 1'b0;
        while (issued_in_bank[value[0][0]] != received_in_bank[value[0][0]]) begin
          @(negedge clk);
        end
        cfg_stripe_offset[value[0][0]] = value[1][12:0];
        cfg_center_x[value[0][0]] = value[2][13:0];
        cfg_center_y[value[0][0]] = value[3][12:0];
        cfg_coef_red[value[0][0]] = value[4];
        cfg_coef_blue[value[0][0]] = value[5];
        cfg_bypass[value[0][0]] = value[6][0];
      end else begin
        fields = $fscanf(file, "%h %h %h %h %h %h %h %h", value[0], value[1], value[2], value[3],
                         value[4], value[5], value[6], value[7]);
        if (fields != 8 || issued >= MAX_SITES) begin
          $fatal(1, "bad site line %0d", issued);
        end

        while ($urandom_range(99) < IDLE_PERCENT) begin
          in_valid = 1'b0;
          @(negedge clk);
        end

        expected_ix[issued] = value[4][2:0];
        expected_iy[issued] = value[5][2:0];
        expected_fx[issued] = value[6][3:0];
        expected_fy[issued] = value[7][3:0];
        expected_bank[issued] = value[3][0];
        issue_cycle[issued] = cycle;
        in_valid = 1'b1;
        in_x = value[0][10:0];
        in_y = value[1][12:0];
        in_plane = value[2][0];
        in_bank = value[3][0];
        in_tag = TAG_WIDTH'(issued);
        issued_in_bank[value[3][0]] = issued_in_bank[value[3][0]] + 1;
        issued = issued + 1;
        @(negedge clk);
      end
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
      $fatal(1, "FAIL displace: %0d errors in %0d sites", errors, issued);
    end
    $display("PASS displace: %0d sites, latency %0d", issued, dut.LATENCY);
    $finish;
  end

endmodule

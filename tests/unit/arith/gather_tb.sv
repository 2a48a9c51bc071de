`timescale 1ns / 1ps

module gather_tb;

  parameter string VECTORS = "gather.vec";
  parameter int WINDOW_COLS = 12;
  parameter int MAX_SITES = 20000;
  parameter int IDLE_PERCENT = 20;

  localparam int WINDOW_BITS = 11 * WINDOW_COLS * 16;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  logic                   scan_en = 1'b0;
  logic                   select_valid = 1'b0;
  logic signed [2:0]      select_ix = '0;
  logic signed [2:0]      select_iy = '0;
  logic [WINDOW_BITS-1:0] window = '0;
  logic [399:0]           out_neighborhood;

  cac_gather #(
    .WINDOW_COLS(WINDOW_COLS)
  ) dut (.*);

  logic [WINDOW_BITS-1:0] site_window [MAX_SITES];
  logic [399:0]           expected [MAX_SITES];

  int issued = 0;
  int received = 0;
  int errors = 0;

  // checker
  // The neighborhood seen at an edge belongs to the select presented two cycles before it.
  // An idle select gives a zero neighborhood, so unknown shifts never reach the interpolator.
  int   cycle = 0;
  logic select_seen = 1'b0;
  logic window_seen = 1'b0;
  int   select_site = 0;
  int   window_site = 0;
  int   current_site = 0;

  always @(posedge clk) begin
    if (window_seen) begin
      if (window_site != received) begin
        errors++;
        $display("site %0d: bench lost order", received);
      end else if (out_neighborhood !== expected[received]) begin
        errors++;
        if (errors <= 10) begin
          $display("site %0d: got %h", received, out_neighborhood);
          $display("site %0d: expected %h", received, expected[received]);
        end
      end
      received = received + 1;
    end else if (cycle > 2 && out_neighborhood !== '0) begin
      errors++;
      if (errors <= 10) begin
        $display("cycle %0d: neighborhood %h after an idle select, expected zero", cycle, out_neighborhood);
      end
    end
    cycle = cycle + 1;
    window_seen = select_seen;
    window_site = select_site;
    select_seen = select_valid;
    select_site = current_site;
  end

  // driver
  int file;
  int fields;
  logic [2:0] ix;
  logic [2:0] iy;

  // the window follows its select by one cycle
  task automatic next_cycle();
    @(negedge clk);
    window = select_valid ? site_window[current_site] : {WINDOW_BITS/32{$urandom()}};
  endtask

  initial begin
    file = $fopen(VECTORS, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", VECTORS);
    end

    repeat (2) @(negedge clk);

    while (!$feof(file) && issued < MAX_SITES) begin
      fields = $fscanf(file, "%h %h %h %h", ix, iy, site_window[issued], expected[issued]);
      if (fields != 4) begin
        break;
      end

      while ($urandom_range(99) < IDLE_PERCENT) begin
        select_valid = 1'b0;
        select_ix = 'x;
        select_iy = 'x;
        next_cycle();
      end

      select_valid = 1'b1;
      select_ix = ix;
      select_iy = iy;
      current_site = issued;
      issued = issued + 1;
      next_cycle();
    end
    select_valid = 1'b0;

    repeat (4) next_cycle();
    $fclose(file);

    if (issued == 0) begin
      $fatal(1, "no sites read from %s", VECTORS);
    end
    if (received != issued) begin
      $fatal(1, "%0d sites issued, %0d received", issued, received);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL gather: %0d errors in %0d sites", errors, issued);
    end
    $display("PASS gather: %0d sites, window columns %0d", issued, WINDOW_COLS);
    $finish;
  end

endmodule

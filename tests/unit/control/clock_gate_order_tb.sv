`timescale 1ns/1ps

module clock_gate_order_tb;

  logic       clk;
  logic       reset;
  logic       enable;
  logic       test_enable;
  logic       gated_clk;
  logic [7:0] source_count;
  logic [7:0] gated_capture;
  logic [7:0] follower;
  logic [7:0] expected_capture;
  logic [7:0] expected_follower;
  logic       expected_enable;
  int         gated_edges;
  int         errors;

  cac_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // source flops on the free clock
  always_ff @(posedge clk) begin
    if (reset) begin
      source_count <= 8'd0;
      enable <= 1'b0;
    end else begin
      source_count <= source_count + 8'd1;
      enable <= !enable;
    end
  end

  // gated flop and a free-clock flop behind it
  always_ff @(posedge gated_clk) begin
    gated_capture <= source_count;
  end

  always_ff @(posedge clk) begin
    follower <= gated_capture;
  end

  always @(posedge gated_clk) begin
    if (!reset) begin
      gated_edges = gated_edges + 1;
    end
  end

  initial begin
    clk = 1'b0;
    forever begin
      #0.5 clk = !clk;
    end
  end

  // reference taken just before each edge
  initial begin
    errors = 0;
    gated_edges = 0;
    test_enable = 1'b0;
    reset = 1'b1;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (2) @(negedge clk);
    repeat (200) begin
      @(negedge clk);
      if ($time > 100) begin
        test_enable = 1'b1;
      end
      #0.4;
      expected_enable = enable || test_enable;
      expected_capture = expected_enable ? source_count : gated_capture;
      expected_follower = gated_capture;
      @(posedge clk);
      #0.05;
      if (gated_capture !== expected_capture) begin
        $error("gated flop took %0d, expected %0d at %0t", gated_capture, expected_capture, $time);
        errors++;
      end
      if (follower !== expected_follower) begin
        $error("follower took %0d, expected %0d at %0t", follower, expected_follower, $time);
        errors++;
      end
    end
    if (gated_edges < 140 || gated_edges > 160) begin
      $error("gated clock gave %0d edges in 200 cycles", gated_edges);
      errors++;
    end
    $display("clock gate order: %0d gated edges, %0d errors", gated_edges, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "clock gate order failed");
    end
    $finish;
  end

endmodule

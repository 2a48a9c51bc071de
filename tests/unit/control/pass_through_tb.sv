`timescale 1ns/1ps

module pass_through_tb;

  localparam int CYCLES = 3000;

  logic         fabric_clk;
  logic         ptn_rst_n;
  logic         scan_en;
  logic [255:0] ptn_data;
  logic [31:0]  ptn_strb;
  logic         ptn_valid;
  logic         ptn_credit;
  logic [255:0] pts_data;
  logic [31:0]  pts_strb;
  logic         pts_valid;
  logic         pts_credit;

  cac_pass_through u_pass (
    .fabric_clk(fabric_clk),
    .ptn_rst_n(ptn_rst_n),
    .scan_en(scan_en),
    .ptn_data(ptn_data),
    .ptn_strb(ptn_strb),
    .ptn_valid(ptn_valid),
    .ptn_credit(ptn_credit),
    .pts_data(pts_data),
    .pts_strb(pts_strb),
    .pts_valid(pts_valid),
    .pts_credit(pts_credit)
  );

  // 1.1 GHz fabric clock
  initial begin
    fabric_clk = 1'b0;
    forever begin
      #0.455 fabric_clk = 1'b1;
      #0.454 fabric_clk = 1'b0;
    end
  end

  // reference stations
  // The reset clears only the first station of each direction, on the edge that
  // samples it low, as the fabric registers at both ends do.
  logic         model_station1_valid;
  logic         model_station2_valid;
  logic [287:0] model_station1_beat;
  logic [287:0] model_station2_beat;
  logic         model_station1_credit;
  logic         model_station2_credit;
  logic [287:0] model_last_beat;
  logic         model_known;
  int           errors;
  int           beats_sent;
  int           beats_received;
  int           credits_sent;
  int           credits_received;
  int           first_cycle_beat_seen;
  int           first_cycle_credit_seen;

  always @(posedge fabric_clk) begin
    model_station2_valid <= model_station1_valid;
    model_station2_beat <= model_station1_beat;
    model_station2_credit <= model_station1_credit;
    model_station1_valid <= ptn_rst_n && ptn_valid;
    model_station1_credit <= ptn_rst_n && pts_credit;
    if (ptn_valid) begin
      model_station1_beat <= {ptn_strb, ptn_data};
    end
    if (model_station1_valid) begin
      model_last_beat <= model_station1_beat;
    end
  end

  // compare mid-cycle
  always @(negedge fabric_clk) begin
    if (model_known) begin
      if (pts_valid !== model_station2_valid) begin
        $error("pts_valid %b, expected %b at %0t", pts_valid, model_station2_valid, $time);
        errors++;
      end else if (pts_valid && {pts_strb, pts_data} !== model_station2_beat) begin
        $error("southbound beat differs at %0t", $time);
        errors++;
      end else if (!pts_valid && !scan_en && beats_received > 0 && {pts_strb, pts_data} !== model_last_beat) begin
        $error("southbound data did not hold the last beat while idle at %0t", $time);
        errors++;
      end
      if (ptn_credit !== model_station2_credit) begin
        $error("ptn_credit %b, expected %b at %0t", ptn_credit, model_station2_credit, $time);
        errors++;
      end
      if (pts_valid === 1'b1) begin
        beats_received++;
      end
      if (ptn_credit === 1'b1) begin
        credits_received++;
      end
    end
  end

  task automatic drive_cycle(input logic valid, input logic credit);
    ptn_valid = valid;
    pts_credit = credit;
    if (valid) begin
      for (int word = 0; word < 8; word++) begin
        ptn_data[word * 32 +: 32] = $urandom();
      end
      ptn_strb = $urandom();
      if (ptn_rst_n) begin
        beats_sent++;
      end
    end else begin
      ptn_data = 'x;
      ptn_strb = 'x;
    end
    if (credit && ptn_rst_n) begin
      credits_sent++;
    end
    @(posedge fabric_clk);
    #0.1;
  endtask

  task automatic apply_reset(input int cycles);
    ptn_rst_n = 1'b0;
    repeat (cycles) begin
      drive_cycle(1'($urandom_range(0, 1)), 1'($urandom_range(0, 1)));
    end
    ptn_rst_n = 1'b1;
  endtask

  initial begin
    errors = 0;
    beats_sent = 0;
    beats_received = 0;
    credits_sent = 0;
    credits_received = 0;
    first_cycle_beat_seen = 0;
    first_cycle_credit_seen = 0;
    model_known = 1'b0;
    scan_en = 1'b0;
    ptn_valid = 1'b0;
    pts_credit = 1'b0;
    ptn_data = '0;
    ptn_strb = '0;
    ptn_rst_n = 1'b0;
    @(posedge fabric_clk);
    #0.1;

    // reset from power on, then no unknown on the control outputs
    apply_reset(3);
    model_known = 1'b1;
    if ($isunknown({pts_valid, ptn_credit})) begin
      $error("pass-through valid or credit unknown after reset");
      errors++;
    end

    // a beat and a credit in the first cycle after reset
    drive_cycle(1'b1, 1'b1);
    drive_cycle(1'b0, 1'b0);
    if (pts_valid !== 1'b1 || ptn_credit !== 1'b1) begin
      $error("beat or credit of the first cycle after reset not out two cycles later");
      errors++;
    end else begin
      first_cycle_beat_seen++;
      first_cycle_credit_seen++;
    end

    // random traffic with resets in mid-traffic
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle == CYCLES / 2) begin
        scan_en = 1'b1;
      end
      if (cycle % 500 == 250) begin
        apply_reset(1 + cycle % 3);
        drive_cycle(1'b1, 1'b1);
        drive_cycle(1'b0, 1'b0);
        if (pts_valid === 1'b1 && ptn_credit === 1'b1) begin
          first_cycle_beat_seen++;
          first_cycle_credit_seen++;
        end
      end
      drive_cycle(1'($urandom_range(0, 3) != 0), 1'($urandom_range(0, 2) == 0));
    end
    drive_cycle(1'b0, 1'b0);
    drive_cycle(1'b0, 1'b0);
    drive_cycle(1'b0, 1'b0);

    if (first_cycle_beat_seen != 7 || first_cycle_credit_seen != 7) begin
      $error("%0d of 7 first-cycle beats came out", first_cycle_beat_seen);
      errors++;
    end
    $display("pass-through: %0d beats and %0d credits sent, %0d and %0d out, %0d errors",
             beats_sent, credits_sent, beats_received, credits_received, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "pass-through unit test failed");
    end
    $finish;
  end

endmodule

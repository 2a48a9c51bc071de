`timescale 1ns/1ps

// Runs as a second top beside isp_cac_tb. The sign-off bench may not look inside the design, so this
// module does: in every meeting trial of the bench it counts the core cycles in which both requests act,
// and at the end holds each trial to the bench's aim, one such cycle where aimed and none elsewhere.
module meeting_probe;

  wire       core_clk = isp_cac_tb.dut.core_clk;
  wire       core_rst = isp_cac_tb.dut.core_rst;
  wire       axil_edge_next = isp_cac_tb.dut.u_clocks.divider;
  wire [4:0] clear_now = isp_cac_tb.dut.u_axil.clear_now;
  wire [4:0] error_events = isp_cac_tb.dut.u_axil.error_events;
  wire [4:0] status_errors = isp_cac_tb.dut.u_axil.status_errors;
  wire       read_perform = isp_cac_tb.dut.u_axil.read_perform;
  wire [5:0] read_word = isp_cac_tb.dut.u_axil.read_word;
  wire       write_accepted = isp_cac_tb.dut.u_axil.write_accepted;
  wire [5:0] write_word = isp_cac_tb.dut.u_axil.write_word;
  wire       commit_strobe = isp_cac_tb.dut.u_axil.commit_strobe;
  wire       enable_strobe = isp_cac_tb.dut.u_axil.enable_strobe;
  wire       frame_start = isp_cac_tb.dut.u_axil.frame_start;
  wire       start_decided = isp_cac_tb.dut.u_in.start_frame;
  wire       copy = isp_cac_tb.dut.u_frame.commit;

  localparam logic [5:0] WORD_STATUS = 6'd2;
  localparam logic [5:0] WORD_WIDTH = 6'd3;

  int hits[int];
  string kinds[int];
  int faults = 0;

  // Sampled between edges. A clk_axil edge comes with the next core edge when the divider is high, and
  // the AXI side reads and writes on that edge.
  function automatic bit both_act(input string kind);
    case (kind)
      "clear": return (clear_now & error_events) != 5'd0;
      "read": return axil_edge_next && read_perform && read_word == WORD_STATUS && (error_events & ~status_errors) != 5'd0;
      "commit": return commit_strobe && frame_start;
      "staged": return axil_edge_next && write_accepted && write_word == WORD_WIDTH && copy;
      "enable": return enable_strobe && start_decided;
      "reset": return enable_strobe && core_rst;
      default: begin
        $error("probe: trial kind %s is not known", kind);
        return 1'b0;
      end
    endcase
  endfunction

  always @(negedge core_clk) begin
    string kind;
    int trial;
    kind = isp_cac_tb.meeting_kind;
    trial = isp_cac_tb.meeting_trial;
    if (kind != "") begin
      kinds[trial] = kind;
      if (!hits.exists(trial)) begin
        hits[trial] = 0;
      end
      if (both_act(kind)) begin
        hits[trial]++;
      end
    end
  end

  final begin
    int aimed_met;
    int apart;
    int trials;
    trials = isp_cac_tb.meeting_aims.size();
    aimed_met = 0;
    apart = 0;
    for (int trial = 0; trial < trials; trial++) begin
      bit aimed;
      aimed = isp_cac_tb.meeting_aims[trial];
      if (!hits.exists(trial)) begin
        faults++;
        $display("probe: trial %0d was never sampled", trial);
      end else if (aimed && hits[trial] != 1) begin
        faults++;
        $display("probe: trial %0d (%s) aimed at one core cycle, and both requests acted together in %0d cycles", trial,
          kinds[trial], hits[trial]);
      end else if (!aimed && hits[trial] != 0) begin
        faults++;
        $display("probe: trial %0d (%s) not aimed, and both requests acted together in %0d cycles", trial, kinds[trial],
          hits[trial]);
      end else if (aimed) begin
        aimed_met++;
        $display("probe: trial %0d (%s) met in one core cycle", trial, kinds[trial]);
      end else begin
        apart++;
      end
    end
    $display("probe: %0d trials, %0d aimed and met, %0d apart as aimed, %0d faults", trials, aimed_met, apart, faults);
    if (trials == 0) begin
      $error("probe: the bench ran no meeting trial");
    end else if (faults != 0) begin
      $error("probe: %0d trials did not meet as aimed", faults);
    end
  end

endmodule

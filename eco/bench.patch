diff -ruN eco_orig/tb/isp_cac_tb.sv eco_edit/tb/isp_cac_tb.sv
--- a/tb/isp_cac_tb.sv
+++ b/tb/isp_cac_tb.sv
@@ -18,12 +18,16 @@
   // Core cycles from the handshake of a register access to the input handshake of a beat whose effect meets
   // that access in one core cycle, with the input idle. A write is performed on the next clk_axil edge and its
   // strobe to the core follows that edge, and a read takes its data on that edge. A beat is decided in the cycle
-  // after its handshake, and its error bit or the copy of its start of frame follows on the second edge.
+  // after its handshake, and its error bit, its count in IN_FRAMES or the copy of its start of frame follows on
+  // the second edge. OUT_FRAMES counts on the edge after the output handshake of a first beat, and MEET_OUT_FRAMES
+  // runs to that handshake.
   localparam int MEET_CLEAR = 1;
   localparam int MEET_READ = 0;
   localparam int MEET_COMMIT = 1;
   localparam int MEET_STAGED = 0;
   localparam int MEET_ENABLE = 2;
+  localparam int MEET_IN_FRAMES = 0;
+  localparam int MEET_OUT_FRAMES = 1;
 
   localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_CTRL = 8'h04;
@@ -36,8 +40,9 @@
   localparam logic [7:0] ADDR_CENTER_Y = 8'h20;
   localparam logic [7:0] ADDR_COEF_RED = 8'h24;
   localparam logic [7:0] ADDR_COEF_BLUE = 8'h28;
+  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h2C;
 
-  localparam logic [31:0] ID_VALUE = 32'h4341_4301;
+  localparam logic [31:0] ID_VALUE = 32'h4341_4302;
   localparam logic [31:0] CTRL_ENABLE = 32'h1;
   localparam logic [31:0] CTRL_BYPASS = 32'h2;
   localparam logic [31:0] CTRL_COMMIT = 32'h4;
@@ -363,7 +368,7 @@
   endfunction
 
   function automatic bit address_mapped(input logic [7:0] address);
-    return address[1:0] == 2'b00 && address <= ADDR_COEF_BLUE;
+    return address[1:0] == 2'b00 && address <= ADDR_FRAME_COUNT;
   endfunction
 
   function automatic logic [31:0] field_mask(input logic [7:0] address);
@@ -394,6 +399,7 @@
     merged = (shadow_register[address >> 2] & ~byte_mask(strobe)) | (data & byte_mask(strobe));
     case (address)
       ADDR_ID: return RESP_OKAY;
+      ADDR_FRAME_COUNT: return RESP_OKAY;
       ADDR_STATUS: begin
         expected_sticky = expected_sticky & ~(data & byte_mask(strobe) & STICKY_MASK);
         return RESP_OKAY;
@@ -436,6 +442,132 @@
     endcase
   endfunction
 
+  // frame counts
+  // The starts of frame and the first output beats since the last core reset, by core edge. IN_FRAMES takes a start
+  // on the second edge after its handshake at the earliest, later where the input holds the beat, and by the edge of
+  // the handshake of the second beat after it at the latest, because the skid buffer holds two beats. The first
+  // output beat of the frame proves the start too. OUT_FRAMES takes a first beat on the edge after its handshake.
+  // A read shows the counts held before the edge that loads its data.
+
+  typedef struct {
+    longint accepted;
+    longint earliest;
+    longint proven;
+    longint number;
+  } count_start_t;
+
+  count_start_t count_starts[$];
+  longint count_first_beats[$];
+  count_start_t count_starts_before_reset[$];
+  longint count_first_beats_before_reset[$];
+  longint count_reset_edge = -1;
+  longint read_data_cycle = 0;
+  bit start_may_wait = 0;
+
+  // a start accepted with ENABLE known to be 0 waits in the skid buffer until ENABLE is written
+  function automatic void count_start(input longint cycle, input longint number);
+    count_start_t start;
+    start.accepted = cycle;
+    start.earliest = enable_known_off ? -1 : cycle + 2;
+    start.proven = -1;
+    start.number = number;
+    count_starts.push_back(start);
+  endfunction
+
+  function automatic void count_beat(input longint cycle, input longint number);
+    foreach (count_starts[index]) begin
+      if (count_starts[index].proven < 0 && number == count_starts[index].number + 2) begin
+        count_starts[index].proven = cycle;
+      end
+    end
+  endfunction
+
+  function automatic void count_first_beat(input longint cycle);
+    int index;
+    index = count_first_beats.size();
+    count_first_beats.push_back(cycle);
+    if (index < count_starts.size()) begin
+      if (count_starts[index].proven < 0 || count_starts[index].proven > cycle) begin
+        count_starts[index].proven = cycle;
+      end
+    end
+  endfunction
+
+  // the write of ENABLE cannot act before the third core edge from now
+  function automatic void count_enable_written();
+    foreach (count_starts[index]) begin
+      if (count_starts[index].earliest < 0) begin
+        count_starts[index].earliest = count_starts[index].accepted + 2;
+        if (count_starts[index].earliest < core_cycle + 3) begin
+          count_starts[index].earliest = core_cycle + 3;
+        end
+      end
+    end
+  endfunction
+
+  // Both counts clear on the fifth edge after the edge that first samples core_rst_n low.
+  function automatic void count_core_reset(input longint edge_cycle);
+    count_starts_before_reset = count_starts;
+    count_first_beats_before_reset = count_first_beats;
+    count_starts.delete();
+    count_first_beats.delete();
+    count_reset_edge = edge_cycle;
+  endfunction
+
+  function automatic void count_bounds(input longint data_edge, output longint in_low, output longint in_high,
+                                       output longint out_count);
+    count_start_t starts[$];
+    longint first_beats[$];
+    if (count_reset_edge >= 0 && data_edge <= count_reset_edge) begin
+      starts = count_starts_before_reset;
+      first_beats = count_first_beats_before_reset;
+    end else begin
+      starts = count_starts;
+      first_beats = count_first_beats;
+    end
+    in_low = 0;
+    in_high = 0;
+    out_count = 0;
+    foreach (starts[index]) begin
+      if (starts[index].earliest >= 0 && starts[index].earliest < data_edge) begin
+        in_high++;
+      end
+      if (starts[index].proven >= 0 && starts[index].proven < data_edge) begin
+        in_low++;
+      end
+    end
+    foreach (first_beats[index]) begin
+      if (first_beats[index] + 1 < data_edge) begin
+        out_count++;
+      end
+    end
+  endfunction
+
+  function automatic void check_frame_count(input logic [31:0] data, input longint data_edge);
+    longint in_low;
+    longint in_high;
+    longint out_count;
+    logic [15:0] in_above_low;
+    if (count_reset_edge >= 0 && data_edge > count_reset_edge && data_edge <= count_reset_edge + RESET_CLOSE_EDGES) begin
+      $display("NOTE FRAME_COUNT read %0d core cycles after a core reset is not compared: %08h", data_edge - count_reset_edge,
+        data);
+      return;
+    end
+    count_bounds(data_edge, in_low, in_high, out_count);
+    in_above_low = data[15:0] - 16'(in_low);
+    if (data[31:16] !== 16'(out_count)) begin
+      fail("frame count", $sformatf("OUT_FRAMES reads %0d, expected %0d first beats handed out", data[31:16], 16'(out_count)));
+    end
+    if ($isunknown(data[15:0]) || in_above_low > in_high - in_low) begin
+      if (in_low == in_high) begin
+        fail("frame count", $sformatf("IN_FRAMES reads %0d, expected %0d starts of frame", data[15:0], 16'(in_low)));
+      end else begin
+        fail("frame count", $sformatf("IN_FRAMES reads %0d, expected %0d to %0d starts of frame", data[15:0], 16'(in_low),
+          16'(in_high)));
+      end
+    end
+  endfunction
+
   // expected frames and the input side of the frame rules
 
   typedef struct {
@@ -456,6 +588,7 @@
     bit last;
     int vector_frame;
     longint cycle;
+    longint number;
   } accepted_t;
 
   frame_t frames[$];
@@ -616,9 +749,11 @@
         model_error(ERR_NO_SOF);
         return;
       end
-      if (enable_known_off) begin
+      // the beat right after the last beat of a frame may enter the skid buffer as ENABLE goes to 0
+      if (enable_known_off && !start_may_wait) begin
         fail("enable", "a start of frame was accepted while CTRL.ENABLE was 0");
       end
+      count_start(beat.cycle, beat.number);
       model_start_frame(beat.vector_frame);
       if (!frames[model_frame].resolved) begin
         model_deferred.push_back(beat);
@@ -714,6 +849,8 @@
   realtime last_beat_time = 0.0;
   realtime first_input_time = 0.0;
   realtime last_output_time = 0.0;
+  realtime last_first_out_time = 0.0;
+  logic previous_core_rvalid = '0;
 
   function automatic void check_output(input logic [31:0] data, input logic user, input logic last, input longint cycle);
     int beats;
@@ -769,6 +906,7 @@
       core_reset_edges++;
       if (core_reset_edges == 1) begin
         model_core_reset();
+        count_core_reset(edge_cycle);
         if (core_checks_armed) begin
           $display("NOTE core_rst_n low at %0.3f ns", $realtime);
         end
@@ -816,6 +954,7 @@
       if (enable_known_off && waiting_edges >= 2 && core_reset_edges == 0 && s_axis_tready === 1'b1) begin
         fail("enable", "s_axis_tready high while CTRL.ENABLE is 0 and no frame is open");
       end
+      start_may_wait = waiting_edges < 2;
 
       // stream rules on both sides, relaxed across a core reset
       if (!core_reset_now && !previous_core_reset) begin
@@ -852,7 +991,9 @@
         beat.last = s_axis_tlast;
         beat.vector_frame = source_vector_frame;
         beat.cycle = edge_cycle;
+        beat.number = accepted_beats;
         model_accept(beat);
+        count_beat(edge_cycle, accepted_beats);
       end
       if (s_axis_tvalid) begin
         offered_ns += core_period_ns;
@@ -863,10 +1004,20 @@
         last_output_time = core_rise_time + core_period_ns;
         if (core_reset_edges == 0) begin
           check_output(m_axis_tdata, m_axis_tuser, m_axis_tlast, edge_cycle);
+          if (m_axis_tuser === 1'b1) begin
+            count_first_beat(edge_cycle);
+            last_first_out_time = core_rise_time + core_period_ns;
+          end
         end
       end
     end
 
+    // read data loads on the clk_axil edge that raises s_axil_rvalid, and every clk_axil edge is a core edge
+    if (s_axil_rvalid === 1'b1 && previous_core_rvalid !== 1'b1) begin
+      read_data_cycle = core_cycle;
+    end
+    previous_core_rvalid = s_axil_rvalid;
+
     previous_core_reset = core_reset_now;
     previous_m_valid = m_axis_tvalid;
     previous_m_ready = m_axis_tready;
@@ -987,6 +1138,8 @@
   int sink_ready_percent = 100;
   int sink_stall_left = 0;
   logic [31:0] sink_random = 32'h9E37_79B9;
+  bit sink_held = 0;
+  bit sink_hold_first = 0;
 
   always @(posedge isp_clk) begin
     #(DRIVE_NS);
@@ -1004,6 +1157,9 @@
         m_axis_tready = (sink_random[15:0] % 100) < sink_ready_percent;
       end
     end
+    if (sink_held || (sink_hold_first && m_axis_tvalid === 1'b1 && m_axis_tuser === 1'b1)) begin
+      m_axis_tready = 1'b0;
+    end
   end
 
   // AXI4-Lite monitor
@@ -1141,6 +1297,7 @@
     response = 2'bxx;
     if (address == ADDR_CTRL && strobe[0] && data[0]) begin
       enable_known_off = 1'b0;
+      count_enable_written();
     end
     s_axil_awaddr = address;
     s_axil_wdata = data;
@@ -1266,6 +1423,13 @@
   function automatic void check_read(input request_t request, input logic [31:0] data, input logic [1:0] response);
     logic [31:0] expected;
     logic [31:0] mask;
+    if (request.address == ADDR_FRAME_COUNT) begin
+      if (response !== RESP_OKAY) begin
+        fail("axil", $sformatf("read of %02h: response %0d", request.address, response));
+      end
+      check_frame_count(data, read_data_cycle);
+      return;
+    end
     expected = expected_read(request.address);
     mask = 32'hFFFF_FFFF;
     if (request.address == ADDR_STATUS) begin
@@ -1371,7 +1535,7 @@
   endfunction
 
   function automatic void queue_check_all(input int busy_expected = -1);
-    for (int address = 0; address <= ADDR_COEF_BLUE; address += 4) begin
+    for (int address = 0; address <= ADDR_FRAME_COUNT; address += 4) begin
       queue_check(address[7:0], busy_expected);
     end
   endfunction
@@ -1385,6 +1549,26 @@
     wait_requests();
   endtask
 
+  // A FRAME_COUNT read, compared with the counts of the port model and, where the test gives them, with the
+  // counts that the test expects.
+  logic [31:0] frame_count_data = '0;
+
+  task automatic read_frame_count(input string label, input int in_expected = -1, input int out_expected = -1);
+    int id;
+    id = axil_submit(REQUEST_READ, ADDR_FRAME_COUNT, 32'h0, 4'h0, 0, 1'b0, 1'b1, -1);
+    wait (axil_completed > id);
+    frame_count_data = axil_result_data[id];
+    $display("NOTE frame count [%s]: IN_FRAMES %0d OUT_FRAMES %0d", label, frame_count_data[15:0], frame_count_data[31:16]);
+    if (in_expected >= 0 && frame_count_data[15:0] !== 16'(in_expected)) begin
+      fail("frame count", $sformatf("%s: IN_FRAMES reads %0d, the test expects %0d", label, frame_count_data[15:0],
+        in_expected));
+    end
+    if (out_expected >= 0 && frame_count_data[31:16] !== 16'(out_expected)) begin
+      fail("frame count", $sformatf("%s: OUT_FRAMES reads %0d, the test expects %0d", label, frame_count_data[31:16],
+        out_expected));
+    end
+  endtask
+
   task automatic wait_axil(input int cycles);
     repeat (cycles) @(posedge axil_aclk);
   endtask
@@ -1733,6 +1917,7 @@
       fail("source", $sformatf("%0d input beats were never accepted", source_queue.size()));
     end
     check_status_idle();
+    read_frame_count("end of run", count_starts.size(), count_first_beats.size());
     if (frames_finished == 0) begin
       fail("output", "no frame left the block");
     end
@@ -1874,6 +2059,7 @@
 
   task automatic test_errors();
     int gate;
+    int counted;
     configure_identity(32, 14);
 
     push_frame(32, 14, 0);
@@ -1899,12 +2085,18 @@
     axil_write(ADDR_STATUS, ERR_LONG_LINE);
     expect_sticky(32'h0);
 
+    // a tuser beat inside a line, or on the first beat of a line before the frame's last, starts no frame
+    wait_drain();
+    read_frame_count("errors, before tuser inside a line");
+    counted = frame_count_data[15:0];
     push_frame(32, 14, 0, FRAME_SOF_IN_LINE, 5, 7);
     wait_source_empty();
     wait_core(8);
     expect_sticky(ERR_SOF_IN_LINE);
     axil_write(ADDR_STATUS, ERR_SOF_IN_LINE);
     expect_sticky(32'h0);
+    wait_drain();
+    read_frame_count("errors, one frame with tuser inside a line", counted + 1, counted + 1);
 
     // eight lines, then a new frame whose first six lines finish the old one and whose rest is dropped
     push_frame(32, 14, 0, FRAME_TRUNCATED, 8);
@@ -1916,6 +2108,8 @@
     expect_sticky(ERR_NO_SOF);
     axil_write(ADDR_STATUS, ERR_NO_SOF);
     expect_sticky(32'h0);
+    wait_drain();
+    read_frame_count("errors, one frame with tuser on line 8", counted + 2, counted + 2);
 
     push_frame(32, 14, 0);
     push_loose_beats(3, 0);
@@ -1955,6 +2149,10 @@
     wait (frames_started > frame && model_line >= 4);
     axil_write(ADDR_WIDTH, 48);
     axil_write(ADDR_HEIGHT, 12);
+    read_frame_count("core_reset, before the reset", 2);
+    if (frame_count_data[31:16] == 16'd0) begin
+      fail("bench", "no first beat left before the core reset");
+    end
     wait (model_line >= 8 && model_column >= 5);
     wait_core(1);
     core_rst_n = 1'b0;
@@ -1966,6 +2164,7 @@
     check_register(ADDR_CENTER_X);
     check_register(ADDR_CTRL);
     check_register(ADDR_STATUS);
+    read_frame_count("core_reset, in the reset", 0, 0);
     wait_core(4);
 
     // the next frame's first beat is offered in the first cycle after the reset, and
@@ -1980,6 +2179,9 @@
     wait (frames_started > frame);
     wait_axil(4);
     check_register(ADDR_CTRL);
+    read_frame_count("core_reset, first start after the reset", 1, 0);
+    wait_drain();
+    read_frame_count("core_reset, two frames after the reset", 2, 2);
   endtask
 
   task automatic test_axil_reset();
@@ -1988,6 +2190,7 @@
     int frame;
     int id;
     int beats;
+    logic [31:0] counts_before;
     beats = vector_frames[0].width / 2 * vector_frames[0].height;
     gate_second = new_gate();
     gate_third = new_gate();
@@ -2017,6 +2220,8 @@
     axil_write(ADDR_CTRL, CTRL_ENABLE | CTRL_COMMIT);
     check_register(ADDR_CTRL);
     check_register(ADDR_STATUS);
+    read_frame_count("axil_reset, before the reset", 2);
+    counts_before = frame_count_data;
     if (model_waiting || output_frame != 0) begin
       fail("bench", "the AXI reset does not meet two frames in flight");
     end
@@ -2032,7 +2237,29 @@
     id = axil_submit(REQUEST_WRITE, ADDR_CTRL, CTRL_ENABLE, 4'hF, 0, 1'b1, 1'b1, -1);
     wait (axil_completed > id);
     check_all_registers();
+    read_frame_count("axil_reset, after the reset", 2);
+    if (frame_count_data[31:16] < counts_before[31:16]) begin
+      fail("frame count", "OUT_FRAMES went back through the AXI reset");
+    end
+
+    // a second AXI reset across the third start of frame, which counts while the AXI side is in reset
+    wait_requests();
+    @(posedge axil_aclk);
+    #(CONTROL_NS);
+    axil_aresetn = 1'b0;
     open_gate(gate_third);
+    wait (frames_started == 3);
+    wait_core(8);
+    if (axil_aresetn !== 1'b0) begin
+      fail("bench", "the third start of frame came after the second AXI reset");
+    end
+    @(posedge axil_aclk);
+    #(CONTROL_NS);
+    axil_aresetn = 1'b1;
+    wait_axil(2);
+    read_frame_count("axil_reset, start of frame in a second reset", 3);
+    wait_drain();
+    read_frame_count("axil_reset, all three frames", 3, 3);
   endtask
 
   task automatic test_joint_reset();
@@ -2251,6 +2478,8 @@
     int width_old;
     int id;
     logic [31:0] read_data;
+    logic [1:0] response;
+    logic [31:0] counts_before;
 
     // register map, queued and checked in order
     queue_check_all(0);
@@ -2267,12 +2496,15 @@
     queue_write(ADDR_HEIGHT, 12);
     queue_check_all(0);
 
+    // FRAME_COUNT reads OKAY and ignores writes, which answer OKAY
+    queue_check(ADDR_FRAME_COUNT);
+    queue_write(ADDR_FRAME_COUNT, 32'hFFFF_FFFF);
+    queue_check(ADDR_FRAME_COUNT);
+
     // unmapped addresses answer SLVERR and change nothing
-    queue_check(8'h2C);
     queue_check(8'h30);
     queue_check(8'h80);
     queue_check(8'hFC);
-    queue_write(8'h2C, 32'hFFFF_FFFF);
     queue_write(8'h30, 32'hFFFF_FFFF);
     queue_write(8'h80, 32'hFFFF_FFFF);
     queue_write(8'hFC, 32'hFFFF_FFFF);
@@ -2311,6 +2543,12 @@
     queue_write(ADDR_STATUS, STATUS_LOCK | STATUS_BUSY);
     queue_check(ADDR_ID);
     queue_check(ADDR_STATUS, 0);
+    wait_requests();
+    axil_read(ADDR_ID, read_data, response);
+    $display("NOTE ID reads %08h, response %0d", read_data, response);
+    if (read_data !== ID_VALUE || response !== RESP_OKAY) begin
+      fail("register", $sformatf("ID reads %08h with response %0d, expected %08h", read_data, response, ID_VALUE));
+    end
 
     // write address and data apart
     queue_write(ADDR_CENTER_Y, 32'h0AAA, 4'hF, 2);
@@ -2373,6 +2611,14 @@
     wait_drain();
     check_status_idle();
 
+    // writes to FRAME_COUNT once a frame has passed
+    read_frame_count("axil, before writes to FRAME_COUNT", 1, 1);
+    counts_before = frame_count_data;
+    axil_write(ADDR_FRAME_COUNT, 32'h0);
+    axil_write(ADDR_FRAME_COUNT, 32'h5A5A_A5A5, 4'b0101);
+    read_frame_count("axil, after writes to FRAME_COUNT", 1, 1);
+    $display("NOTE FRAME_COUNT reads %08h before and %08h after two writes answered OKAY", counts_before, frame_count_data);
+
     // start of frame on both phases of axil_aclk with a commit well ahead
     phases_seen = '{0, 0};
     for (int trial = 0; trial < 4; trial++) begin
@@ -2668,6 +2914,83 @@
     check_all_registers();
   endtask
 
+  // A read of FRAME_COUNT meets the start of frame that IN_FRAMES counts. The read shows the new count only where
+  // the count changed before the clk_axil edge that loads the read data.
+  task automatic frames_in_race(input int offset);
+    int gate;
+    int id;
+    int seen;
+    logic [15:0] count_before;
+    logic [15:0] expected;
+    logic [31:0] data;
+    read_frame_count("meetings, before a start of frame");
+    count_before = frame_count_data[15:0];
+    gate = new_gate();
+    push_frame(16, 12, gate);
+    begin_trial("frames_in");
+    aim_access(REQUEST_READ, ADDR_FRAME_COUNT, 32'h0, 1'b1, gate, offset, id, seen);
+    end_trial(seen == MEET_IN_FRAMES);
+    data = axil_result_data[id];
+    expected = count_before + 16'(seen < MEET_IN_FRAMES);
+    $display("NOTE frames_in: start of frame %0d core cycles after the FRAME_COUNT read, IN_FRAMES reads %0d, %0d before",
+      seen, data[15:0], count_before);
+    if (data[15:0] !== expected) begin
+      fail("frames_in", $sformatf("start of frame %0d core cycles after the FRAME_COUNT read: IN_FRAMES reads %0d, expected %0d",
+        seen, data[15:0], expected));
+    end
+    wait_drain();
+  endtask
+
+  // The same for OUT_FRAMES, with the first beat of a frame held at the output port until the sink takes it.
+  task automatic frames_out_race(input int offset);
+    int id;
+    int seen;
+    int first_beats;
+    logic [15:0] count_before;
+    logic [15:0] expected;
+    logic [31:0] data;
+    realtime beat_time;
+    read_frame_count("meetings, before a first beat");
+    count_before = frame_count_data[31:16];
+    sink_hold_first = 1'b1;
+    push_frame(16, 12, 0);
+    wait (m_axis_tvalid === 1'b1 && m_axis_tuser === 1'b1);
+    wait_source_empty();
+    first_beats = count_first_beats.size();
+    begin_trial("frames_out");
+    @(posedge axil_aclk);
+    #(CONTROL_NS);
+    fork
+      begin
+        repeat (2) @(posedge axil_aclk);
+        #(CONTROL_NS);
+        id = axil_submit(REQUEST_READ, ADDR_FRAME_COUNT, 32'h0, 4'h0, 0, 1'b1, 1'b1, -1);
+      end
+      begin
+        repeat (5 + offset) @(posedge isp_clk);
+        #(CONTROL_NS);
+        sink_hold_first = 1'b0;
+        wait (count_first_beats.size() > first_beats);
+        beat_time = last_first_out_time;
+      end
+    join
+    wait (axil_completed > id);
+    seen = cycles_between(read_accept_time, beat_time);
+    if (seen != offset) begin
+      fail("meeting", $sformatf("frames_out: first beat aimed %0d core cycles after the read came %0d after it", offset, seen));
+    end
+    end_trial(seen == MEET_OUT_FRAMES);
+    data = axil_result_data[id];
+    expected = count_before + 16'(seen < MEET_OUT_FRAMES);
+    $display("NOTE frames_out: first beat taken %0d core cycles after the FRAME_COUNT read, OUT_FRAMES reads %0d, %0d before",
+      seen, data[31:16], count_before);
+    if (data[31:16] !== expected) begin
+      fail("frames_out", $sformatf("first beat taken %0d core cycles after the FRAME_COUNT read: OUT_FRAMES reads %0d, expected %0d",
+        seen, data[31:16], expected));
+    end
+    wait_drain();
+  endtask
+
   task automatic test_meetings();
     int commit_offsets[5] = '{MEET_COMMIT - 1, MEET_COMMIT, MEET_COMMIT + 1, MEET_COMMIT + 2, MEET_COMMIT + 5};
 
@@ -2701,11 +3024,87 @@
       second_commit_race(commit_offsets[index]);
     end
 
+    // FRAME_COUNT read and the edges on which either count changes
+    configure_identity(16, 12);
+    for (int offset = MEET_IN_FRAMES - 2; offset <= MEET_IN_FRAMES + 1; offset++) begin
+      frames_in_race(offset);
+    end
+    for (int offset = MEET_OUT_FRAMES - 2; offset <= MEET_OUT_FRAMES + 1; offset++) begin
+      frames_out_race(offset);
+    end
+
     // resets against register accesses
     enable_in_reset();
     axil_reset_in_flight();
   endtask
 
+  // Frames count once each, with or without a COMMIT write. A start of frame that enters the skid buffer right
+  // behind the last beat of a frame while CTRL.ENABLE goes to 0 waits there and counts once ENABLE is set again.
+  task automatic test_commit();
+    int counted;
+    int frame;
+    wait_vector_frames();
+    read_frame_count("commit, after the cases", vector_frames.size(), vector_frames.size());
+    counted = frame_count_data[15:0];
+
+    configure_identity(32, 24);
+    for (int copy = 0; copy < 3; copy++) begin
+      push_frame(32, 24, 0);
+    end
+    wait_drain();
+    read_frame_count("commit, three frames after one COMMIT", counted + 3, counted + 3);
+
+    frame = frames_started;
+    push_frame(32, 24, 0);
+    push_frame(32, 24, 0);
+    wait (frames_started > frame);
+    axil_write(ADDR_CTRL, 32'h0);
+    enable_known_off = 1'b1;
+    if (model_waiting || model_line >= 23) begin
+      fail("bench", "ENABLE went to 0 after the end of the frame");
+    end
+    wait (frames_started > frame + 1);
+    if (count_starts.size() == 0 || count_starts[count_starts.size() - 1].earliest >= 0) begin
+      fail("bench", "the next start of frame was not taken into the skid buffer with ENABLE at 0");
+    end
+    wait (output_frame > frame);
+    wait_core(16);
+    read_frame_count("commit, start of frame waiting with ENABLE at 0", counted + 4, counted + 4);
+    axil_write(ADDR_CTRL, CTRL_ENABLE);
+    wait_drain();
+    read_frame_count("commit, the waiting start taken after ENABLE", counted + 5, counted + 5);
+  endtask
+
+  // The sink holds m_axis_tready low across the end of one frame and the start of the next. OUT_FRAMES moves only
+  // with the handshake of the next first beat, and not while that beat waits at the port.
+  task automatic test_backpressure();
+    int counted;
+    int frame;
+    wait_vector_frames();
+    sink_ready_percent = 100;
+    configure_identity(16, 12);
+    read_frame_count("backpressure, after the cases");
+    counted = frame_count_data[31:16];
+
+    frame = frames.size();
+    push_frame(16, 12, 0);
+    push_frame(16, 12, 0);
+    wait (output_frame == frame && output_position >= 8 * 11);
+    sink_held = 1'b1;
+    wait_core(200);
+    read_frame_count("backpressure, sink held in the last row", -1, counted + 1);
+    sink_held = 1'b0;
+    sink_hold_first = 1'b1;
+    wait (output_frame == frame + 1);
+    wait (m_axis_tvalid === 1'b1 && m_axis_tuser === 1'b1);
+    wait_core(16);
+    read_frame_count("backpressure, next first beat waiting at the port", -1, counted + 1);
+    sink_hold_first = 1'b0;
+    wait (output_position > 0);
+    wait_core(2);
+    read_frame_count("backpressure, next first beat taken", -1, counted + 2);
+  endtask
+
   // Each test runs in a process of its own, which keeps the compiled bench small.
   bit test_started = 1'b0;
   bit test_finished = 1'b0;
@@ -2774,6 +3173,22 @@
     end
   end
 
+  initial begin
+    wait (test_started);
+    if (test_name == "commit") begin
+      test_commit();
+      test_finished = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (test_started);
+    if (test_name == "backpressure") begin
+      test_backpressure();
+      test_finished = 1'b1;
+    end
+  end
+
   // the cases each test replays, and how many of their frames take their register writes from the files
   task automatic select_cases(output string names[$], output int settings_frames);
     names.delete();
@@ -2850,7 +3265,8 @@
       join_none
     end
 
-    if (test_name inside {"errors", "axil", "core_reset", "axil_reset", "joint_reset", "meetings", "identity", "sizes"}) begin
+    if (test_name inside {"errors", "axil", "core_reset", "axil_reset", "joint_reset", "meetings", "identity", "sizes", "commit",
+                          "backpressure"}) begin
       test_started = 1'b1;
       wait (test_finished);
     end else if (names.size() == 0) begin
diff -ruN eco_orig/tests/fourstate/fourstate_tb.sv eco_edit/tests/fourstate/fourstate_tb.sv
--- a/tests/fourstate/fourstate_tb.sv
+++ b/tests/fourstate/fourstate_tb.sv
@@ -151,6 +151,7 @@
 
   // sequence
   logic [31:0] identity;
+  logic [31:0] frame_count;
 
   initial begin
     #(RESET_HOLD);
@@ -163,9 +164,13 @@
 
     wait (core_out_of_reset && axil_out_of_reset && fabric_out_of_reset);
     read_register(8'h00, identity);
-    if (identity !== 32'h43414301) begin
+    if (identity !== 32'h43414302) begin
       $error("ID reads %h", identity);
     end
+    read_register(8'h2C, frame_count);
+    if (frame_count !== 32'h0) begin
+      $error("FRAME_COUNT reads %h after reset", frame_count);
+    end
 
     #(RUN_AFTER_RELEASE);
     for (int index = 0; index < CONTROLS; index++) begin
diff -ruN eco_orig/tests/probe/meeting_probe.sv eco_edit/tests/probe/meeting_probe.sv
--- a/tests/probe/meeting_probe.sv
+++ b/tests/probe/meeting_probe.sv
@@ -20,9 +20,12 @@
   wire       frame_start = isp_cac_tb.dut.u_axil.frame_start;
   wire       start_decided = isp_cac_tb.dut.u_in.start_frame;
   wire       copy = isp_cac_tb.dut.u_frame.commit;
+  wire       in_frames_step = isp_cac_tb.dut.u_in.frame_start;
+  wire       out_frames_step = isp_cac_tb.dut.u_out.first_taken;
 
   localparam logic [5:0] WORD_STATUS = 6'd2;
   localparam logic [5:0] WORD_WIDTH = 6'd3;
+  localparam logic [5:0] WORD_FRAME_COUNT = 6'd11;
 
   int hits[int];
   string kinds[int];
@@ -38,6 +41,8 @@
       "staged": return axil_edge_next && write_accepted && write_word == WORD_WIDTH && copy;
       "enable": return enable_strobe && start_decided;
       "reset": return enable_strobe && core_rst;
+      "frames_in": return axil_edge_next && read_perform && read_word == WORD_FRAME_COUNT && in_frames_step;
+      "frames_out": return axil_edge_next && read_perform && read_word == WORD_FRAME_COUNT && out_frames_step;
       default: begin
         $error("probe: trial kind %s is not known", kind);
         return 1'b0;
diff -ruN eco_orig/tests/unit/control/control_tb.sv eco_edit/tests/unit/control/control_tb.sv
--- a/tests/unit/control/control_tb.sv
+++ b/tests/unit/control/control_tb.sv
@@ -16,8 +16,9 @@
   localparam logic [7:0] ADDRESS_CENTER_Y = 8'h20;
   localparam logic [7:0] ADDRESS_COEF_RED = 8'h24;
   localparam logic [7:0] ADDRESS_COEF_BLUE = 8'h28;
+  localparam logic [7:0] ADDRESS_FRAME_COUNT = 8'h2C;
 
-  localparam logic [31:0] ID_VALUE = 32'h4341_4301;
+  localparam logic [31:0] ID_VALUE = 32'h4341_4302;
   localparam int HANDSHAKE_LIMIT = 200;
 
   logic        pll_ref_clk;
@@ -64,6 +65,7 @@
   logic        busy;
   logic [4:0]  error_events;
   logic        frame_start;
+  logic [31:0] frame_count;
   logic        commit_pending;
   logic        ctrl_enable;
   logic [11:0] staged_width;
@@ -141,6 +143,7 @@
     .busy(busy),
     .error_events(error_events),
     .frame_start(frame_start),
+    .frame_count(frame_count),
     .commit_pending(commit_pending),
     .ctrl_enable(ctrl_enable),
     .staged_width(staged_width),
@@ -543,6 +546,7 @@
     busy = 1'b0;
     error_events = 5'd0;
     frame_start = 1'b0;
+    frame_count = 32'h0;
 
     // power on: joint reset, then AXI runs before lock
     begin_test("power-on joint reset and AXI access before lock");
@@ -673,11 +677,23 @@
     check_write(ADDRESS_STATUS, 32'h0000_1F00, 4'b1101, OKAY);
     end_test();
 
+    begin_test("FRAME_COUNT");
+    check_read(ADDRESS_FRAME_COUNT, 32'h0, OKAY);
+    frame_count = 32'h8001_7FFE;
+    check_read(ADDRESS_FRAME_COUNT, 32'h8001_7FFE, OKAY);
+    check_write(ADDRESS_FRAME_COUNT, 32'hFFFF_FFFF, 4'hF, OKAY);
+    check_write(ADDRESS_FRAME_COUNT, 32'h0, 4'hF, OKAY);
+    check_read(ADDRESS_FRAME_COUNT, 32'h8001_7FFE, OKAY);
+    check_read(ADDRESS_COEF_BLUE, 32'h0, OKAY);
+    check_read(ADDRESS_CTRL, 32'h0, OKAY);
+    frame_count = 32'h0;
+    end_test();
+
     begin_test("unmapped addresses");
-    check_read(8'h2C, 32'd0, SLVERR);
+    check_read(8'h30, 32'd0, SLVERR);
     check_read(8'h40, 32'd0, SLVERR);
     check_read(8'hFC, 32'd0, SLVERR);
-    check_write(8'h2C, 32'hFFFF_FFFF, 4'hF, SLVERR);
+    check_write(8'h30, 32'hFFFF_FFFF, 4'hF, SLVERR);
     check_write(8'h80, 32'hFFFF_FFFF, 4'hF, SLVERR);
     check_read(ADDRESS_COEF_BLUE, 32'h0, OKAY);
     check_read(ADDRESS_ID, ID_VALUE, OKAY);
diff -ruN eco_orig/tests/unit/frames/files.f eco_edit/tests/unit/frames/files.f
--- a/tests/unit/frames/files.f
+++ b/tests/unit/frames/files.f
@@ -0,0 +1,6 @@
+rtl/cac_pkg.sv
+rtl/cells/cac_clock_gate.sv
+tb/cell_models.sv
+rtl/cac_stream_in.sv
+rtl/cac_stream_out.sv
+tests/unit/frames/frames_tb.sv
diff -ruN eco_orig/tests/unit/frames/frames_tb.sv eco_edit/tests/unit/frames/frames_tb.sv
--- a/tests/unit/frames/frames_tb.sv
+++ b/tests/unit/frames/frames_tb.sv
@@ -0,0 +1,246 @@
+`timescale 1ns/1ps
+
+module frames_tb;
+
+  localparam int EVENTS = 65537;
+  localparam int OUTPUT_CREDITS = 18;
+  localparam int CYCLE_LIMIT = 1_000_000;
+
+  logic clk = 1'b0;
+  logic rst = 1'b1;
+
+  always #0.5 clk = !clk;
+
+  // input side
+  logic [31:0] s_axis_tdata = '0;
+  logic        s_axis_tvalid = 1'b0;
+  logic        s_axis_tuser = 1'b0;
+  logic        s_axis_tlast = 1'b0;
+  logic        s_axis_tready;
+  logic        frame_room = 1'b1;
+  logic        word_ready = 1'b1;
+  logic        frame_start;
+  logic [15:0] in_frames;
+  logic [4:0]  error_events;
+  logic        input_busy;
+  logic        word_valid;
+  logic [63:0] word_data;
+  logic [3:0]  word_slot;
+  logic [8:0]  word_index;
+  logic        word_line_end;
+  logic        word_frame_end;
+  logic        word_open;
+
+  // A frame of two lines of one beat keeps each count at two cycles.
+  cac_stream_in u_in (
+    .clk(clk),
+    .rst(rst),
+    .rst_early(rst),
+    .scan_en(1'b0),
+    .s_axis_tdata(s_axis_tdata),
+    .s_axis_tvalid(s_axis_tvalid),
+    .s_axis_tuser(s_axis_tuser),
+    .s_axis_tlast(s_axis_tlast),
+    .s_axis_tready(s_axis_tready),
+    .ctrl_enable(1'b1),
+    .frame_room(frame_room),
+    .input_width(12'd2),
+    .input_height(13'd2),
+    .frame_start(frame_start),
+    .in_frames(in_frames),
+    .error_events(error_events),
+    .busy(input_busy),
+    .word_valid(word_valid),
+    .word_ready(word_ready),
+    .word_data(word_data),
+    .word_slot(word_slot),
+    .word_index(word_index),
+    .word_line_end(word_line_end),
+    .word_frame_end(word_frame_end),
+    .word_open(word_open),
+    .progress_row(5'd0),
+    .progress_step(10'd0)
+  );
+
+  // output side
+  logic        in_valid = 1'b0;
+  logic        in_frame_first = 1'b0;
+  logic [15:0] in_sample = '0;
+  logic [31:0] m_axis_tdata;
+  logic        m_axis_tvalid;
+  logic        m_axis_tuser;
+  logic        m_axis_tlast;
+  logic        m_axis_tready = 1'b0;
+  logic        output_taken;
+  logic [15:0] out_frames;
+
+  cac_stream_out u_out (
+    .clk(clk),
+    .rst(rst),
+    .rst_early(rst),
+    .in_valid(in_valid),
+    .in_sample(in_sample),
+    .in_green(16'h0),
+    .in_site_odd(1'b0),
+    .in_frame_first(in_frame_first),
+    .in_row_last(1'b0),
+    .m_axis_tdata(m_axis_tdata),
+    .m_axis_tvalid(m_axis_tvalid),
+    .m_axis_tuser(m_axis_tuser),
+    .m_axis_tlast(m_axis_tlast),
+    .m_axis_tready(m_axis_tready),
+    .output_taken(output_taken),
+    .out_frames(out_frames)
+  );
+
+  int errors = 0;
+  longint cycle = 0;
+  logic [31:0] random_state = 32'h1357_9BDF;
+
+  function automatic logic [31:0] next_random();
+    random_state = random_state ^ (random_state << 13);
+    random_state = random_state ^ (random_state >> 17);
+    random_state = random_state ^ (random_state << 5);
+    return random_state;
+  endfunction
+
+  // the first ten errors of the run and every error of the summary are printed
+  task automatic error(input string message, input bit summary = 1'b0);
+    errors++;
+    if (errors <= 10 || summary) begin
+      $display("ERROR at cycle %0d: %s", cycle, message);
+    end
+  endtask
+
+  // expected counts
+  // IN_FRAMES takes a frame_start pulse on the edge that ends it, and OUT_FRAMES takes a tuser handshake on the
+  // second edge after it. Both are compared between edges.
+  longint frames_sent = 0;
+  longint beats_sent = 0;
+  longint starts_seen = 0;
+  longint first_beats_sent = 0;
+  longint first_beats_taken = 0;
+  longint out_expected = 0;
+  bit     first_taken_pending = 0;
+  int     credits = OUTPUT_CREDITS;
+  logic [15:0] in_previous = '0;
+  logic [15:0] out_previous = '0;
+  bit     in_taken = 0;
+  longint in_wrap_at = -1;
+  longint out_wrap_at = -1;
+  int in_wraps = 0;
+  int out_wraps = 0;
+
+  always @(negedge clk) begin
+    if (!rst) begin
+      cycle++;
+      if (in_frames !== 16'(starts_seen)) begin
+        error($sformatf("in_frames %0d, expected %0d after %0d frame_start pulses", in_frames, 16'(starts_seen), starts_seen));
+      end
+      if (out_frames !== 16'(out_expected)) begin
+        error($sformatf("out_frames %0d, expected %0d", out_frames, 16'(out_expected)));
+      end
+      if (in_frames == 16'h0000 && in_previous == 16'hFFFF) begin
+        in_wraps++;
+        in_wrap_at = starts_seen;
+      end
+      if (out_frames == 16'h0000 && out_previous == 16'hFFFF) begin
+        out_wraps++;
+        out_wrap_at = out_expected;
+      end
+      in_previous = in_frames;
+      out_previous = out_frames;
+      in_taken = s_axis_tvalid && s_axis_tready;
+
+      if (frame_start === 1'b1) begin
+        starts_seen++;
+      end
+      if (first_taken_pending) begin
+        out_expected++;
+      end
+      first_taken_pending = m_axis_tvalid && m_axis_tready && m_axis_tuser;
+      if (first_taken_pending) begin
+        first_beats_taken++;
+      end
+      if (output_taken) begin
+        credits++;
+      end
+      if (in_valid) begin
+        credits--;
+      end
+    end
+  end
+
+  // input source: two beats a frame, tuser on the first, tlast on both
+  always @(posedge clk) begin
+    #0.1;
+    if (in_taken) begin
+      in_taken = 1'b0;
+      s_axis_tvalid = 1'b0;
+      beats_sent++;
+      if (beats_sent % 2 == 0) begin
+        frames_sent++;
+      end
+    end
+    if (!rst && !s_axis_tvalid && frames_sent < EVENTS && next_random() % 8 != 0) begin
+      s_axis_tvalid = 1'b1;
+      s_axis_tuser = beats_sent % 2 == 0;
+      s_axis_tlast = 1'b1;
+      s_axis_tdata = next_random();
+    end
+    frame_room = next_random() % 16 != 0;
+    word_ready = next_random() % 8 != 0;
+  end
+
+  // output source, within the credits, and a sink that stalls at random
+  always @(posedge clk) begin
+    #0.1;
+    in_valid = 1'b0;
+    in_frame_first = 1'b0;
+    if (!rst && first_beats_sent < EVENTS && credits > 2 && next_random() % 4 != 0) begin
+      in_valid = 1'b1;
+      in_frame_first = next_random() % 2 == 0;
+      in_sample = next_random();
+      if (in_frame_first) begin
+        first_beats_sent++;
+      end
+    end
+    m_axis_tready = next_random() % 5 != 0;
+  end
+
+  initial begin
+    repeat (4) @(posedge clk);
+    #0.1;
+    rst = 1'b0;
+    while ((frames_sent < EVENTS || first_beats_taken < EVENTS || cycle < 8) && cycle < CYCLE_LIMIT) begin
+      @(posedge clk);
+    end
+    repeat (8) @(posedge clk);
+    #0.2;
+    if (cycle >= CYCLE_LIMIT) begin
+      error("cycle limit reached", 1'b1);
+    end
+    if (starts_seen != EVENTS) begin
+      error($sformatf("%0d frame_start pulses for %0d frames", starts_seen, EVENTS), 1'b1);
+    end
+    if (in_wraps != 1 || in_frames !== 16'd1) begin
+      error($sformatf("in_frames passed 0xffff to 0x0000 %0d times and reads %0d after %0d frames", in_wraps, in_frames,
+        starts_seen), 1'b1);
+    end
+    if (out_wraps != 1 || out_frames !== 16'd1) begin
+      error($sformatf("out_frames passed 0xffff to 0x0000 %0d times and reads %0d after %0d first beats", out_wraps,
+        out_frames, first_beats_taken), 1'b1);
+    end
+    $display("in_frames: %0d frames, 0xffff to 0x0000 at frame %0d, reads %0d", starts_seen, in_wrap_at, in_frames);
+    $display("out_frames: %0d first beats, 0xffff to 0x0000 at first beat %0d, reads %0d", first_beats_taken, out_wrap_at,
+      out_frames);
+    $display("%0d cycles, %0d errors", cycle, errors);
+    if (errors == 0) begin
+      $display("frames passed");
+    end else begin
+      $display("frames failed");
+    end
+    $finish;
+  end
+
+endmodule
diff -ruN eco_orig/tests/unit/frames/run.sh eco_edit/tests/unit/frames/run.sh
--- a/tests/unit/frames/run.sh
+++ b/tests/unit/frames/run.sh
@@ -0,0 +1,50 @@
+#!/bin/sh
+# usage: sh tests/unit/frames/run.sh [build folder]
+set -u
+
+root=$(cd "$(dirname "$0")/../../.." && pwd)
+build=${1:-$root/build/frames/unit}
+mkdir -p "$build"
+cd "$root"
+
+passed=0
+failed=0
+
+run_bench() {
+  name=$1
+  list=$2
+  verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
+    --Mdir "$build/$name" --top-module frames_tb -f "$list" > "$build/$name.build.log" 2>&1 \
+    && "$build/$name/Vframes_tb" +verilator+seed+1 > "$build/$name.log" 2>&1
+}
+
+# both counters past 0xffff
+if run_bench frames tests/unit/frames/files.f && grep -q "^frames passed$" "$build/frames.log"; then
+  echo "PASS frames $(grep -E '^(in|out)_frames:' "$build/frames.log" | tr '\n' ' ')"
+  passed=$((passed + 1))
+else
+  echo "FAIL frames (see $build/frames.log)"
+  failed=$((failed + 1))
+fi
+
+# The same bench on a copy of the two modules whose counters stop at 0xffff. It passes only
+# when the bench fails on the wrap of both counters.
+bad=$build/saturating
+rm -rf "$bad" && mkdir -p "$bad"
+sed 's/in_frames <= in_frames + 16.d1;/in_frames <= in_frames + 16'"'"'(in_frames != 16'"'"'hFFFF);/' rtl/cac_stream_in.sv > "$bad/cac_stream_in.sv"
+sed 's/out_frames <= out_frames + 16.d1;/out_frames <= out_frames + 16'"'"'(out_frames != 16'"'"'hFFFF);/' rtl/cac_stream_out.sv > "$bad/cac_stream_out.sv"
+sed -e "s#^rtl/cac_stream_in.sv#$bad/cac_stream_in.sv#" -e "s#^rtl/cac_stream_out.sv#$bad/cac_stream_out.sv#" \
+  tests/unit/frames/files.f > "$bad/files.f"
+if ! cmp -s rtl/cac_stream_in.sv "$bad/cac_stream_in.sv" && ! cmp -s rtl/cac_stream_out.sv "$bad/cac_stream_out.sv" \
+   && ! { run_bench frames_saturating "$bad/files.f" && grep -q "^frames passed$" "$build/frames_saturating.log"; } \
+   && grep -q "in_frames passed 0xffff to 0x0000 0 times" "$build/frames_saturating.log" \
+   && grep -q "out_frames passed 0xffff to 0x0000 0 times" "$build/frames_saturating.log"; then
+  echo "PASS frames_saturating (the bench fails on counters that stop at 0xffff)"
+  passed=$((passed + 1))
+else
+  echo "FAIL frames_saturating (see $build/frames_saturating.log)"
+  failed=$((failed + 1))
+fi
+
+echo "$passed passed, $failed failed"
+[ "$failed" -eq 0 ]

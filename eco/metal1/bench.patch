diff -ru a/tb/isp_cac_tb.sv b/tb/isp_cac_tb.sv
--- a/tb/isp_cac_tb.sv
+++ b/tb/isp_cac_tb.sv
@@ -28,6 +28,10 @@
   localparam int MEET_ENABLE = 2;
   localparam int MEET_IN_FRAMES = 0;
   localparam int MEET_OUT_FRAMES = 1;
+  // clk_axil edges from the handshake of a STATUS access to the edge that sets LOCK_LOST, where the two meet. A write
+  // is performed on the next clk_axil edge, and a read takes its data there.
+  localparam int MEET_LOCK_CLEAR = 1;
+  localparam int MEET_LOCK_READ = 1;
 
   localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_CTRL = 8'h04;
@@ -42,7 +46,7 @@
   localparam logic [7:0] ADDR_COEF_BLUE = 8'h28;
   localparam logic [7:0] ADDR_FRAME_COUNT = 8'h2C;
 
-  localparam logic [31:0] ID_VALUE = 32'h4341_4302;
+  localparam logic [31:0] ID_VALUE = 32'h4341_4303;
   localparam logic [31:0] CTRL_ENABLE = 32'h1;
   localparam logic [31:0] CTRL_BYPASS = 32'h2;
   localparam logic [31:0] CTRL_COMMIT = 32'h4;
@@ -54,6 +58,7 @@
   localparam logic [31:0] ERR_SHORT_FRAME = 32'h800;
   localparam logic [31:0] ERR_NO_SOF = 32'h1000;
   localparam logic [31:0] STICKY_MASK = 32'h1F00;
+  localparam logic [31:0] STATUS_LOCK_LOST = 32'h2000;
   localparam logic [1:0] RESP_OKAY = 2'd0;
   localparam logic [1:0] RESP_SLVERR = 2'd2;
 
@@ -302,7 +307,7 @@
       pll_refdiv = 6'd63;
       pll_fbdiv = 12'd3780;
       pll_postdiv = 3'd6;
-    end else if (name inside {"sizes", "axil", "axil_reset", "meetings", "fade"}) begin
+    end else if (name inside {"sizes", "axil", "axil_reset", "meetings", "fade", "lock_lost"}) begin
       pll_refdiv = 6'd9;
       pll_fbdiv = 12'd630;
       pll_postdiv = 3'd7;
@@ -313,6 +318,71 @@
     end
   endtask
 
+  // the next set in turn, which keeps the rate and moves only LOCK
+  task automatic next_straps();
+    if (pll_refdiv == 6'd1) begin
+      pll_refdiv = 6'd9;
+      pll_fbdiv = 12'd630;
+      pll_postdiv = 3'd7;
+    end else if (pll_refdiv == 6'd9) begin
+      pll_refdiv = 6'd63;
+      pll_fbdiv = 12'd3780;
+      pll_postdiv = 3'd6;
+    end else begin
+      pll_refdiv = 6'd1;
+      pll_fbdiv = 12'd10;
+      pll_postdiv = 3'd1;
+    end
+  endtask
+
+  // PLL lock as the design takes it
+  // The PLL model drops LOCK on the first pll_ref_clk rising edge with new straps and raises it on the 32nd edge after
+  // that with the straps unchanged. The value for each rising edge is worked out at the falling edge before it,
+  // because the core falling edges on which the monitors sample come together with the reference edges.
+  localparam int LOCK_EDGES = 32;
+
+  logic [20:0] lock_straps = '0;
+  int lock_stable_edges = -1;
+  bit lock_present = 0;
+  bit lock_coming = 0;
+  realtime lock_coming_time = 0.0;
+  realtime reference_rise_time = 0.0;
+
+  always @(posedge pll_ref_clk) begin
+    reference_rise_time = $realtime;
+  end
+
+  always @(negedge pll_ref_clk) begin
+    lock_present = lock_coming;
+    // the first rising edge has passed with the straps of the test
+    if (lock_stable_edges < 0) begin
+      lock_straps = {pll_refdiv, pll_fbdiv, pll_postdiv};
+      lock_stable_edges = 0;
+    end
+    if ({pll_refdiv, pll_fbdiv, pll_postdiv} != lock_straps) begin
+      lock_stable_edges = 0;
+    end else if (lock_stable_edges < LOCK_EDGES) begin
+      lock_stable_edges++;
+    end
+    lock_straps = {pll_refdiv, pll_fbdiv, pll_postdiv};
+    lock_coming = lock_stable_edges >= LOCK_EDGES;
+    lock_coming_time = $realtime + reference_period_ns / 2.0;
+  end
+
+  // LOCK at a moment after the last reference falling edge, with the old value on a rising edge itself
+  function automatic bit lock_at(input realtime moment);
+    return moment > lock_coming_time ? lock_coming : lock_present;
+  endfunction
+
+  // the two synchronizer stages of the lock on the core clock
+  bit lock_first_stage = 0;
+  bit lock_synchronized = 0;
+
+  always @(posedge isp_clk) begin
+    lock_synchronized <= lock_first_stage;
+    lock_first_stage <= lock_at($realtime);
+  end
+
   // clock periods once the PLL has locked
 
   bit clock_checks_armed = 0;
@@ -348,6 +418,37 @@
     axil_check_time = $realtime;
   end
 
+  // LOCK_LOST as the AXI side keeps it
+  // The AXI flops act on the reset pin as sampled four clk_axil edges before. After a joint reset they stay in reset a
+  // few edges longer than that, which is left out here, so no test moves the lock then. The master marks a W1C write
+  // of the bit once both its handshakes are done, and the write is performed on the next edge. STATUS reads take the
+  // lock bits from before the edge that raised s_axil_rvalid.
+  bit [3:0] axil_pin_edges = '0;
+  bit lock_seen_model = 0;
+  bit lock_lost_model = 0;
+  bit lock_clear_written = 0;
+  realtime lock_set_time = -1.0;
+  logic [31:0] status_lock_bits = '0;
+  logic [31:0] read_lock_bits = '0;
+
+  always @(posedge axil_aclk) begin
+    status_lock_bits = (lock_synchronized ? STATUS_LOCK : 32'h0) | (lock_lost_model ? STATUS_LOCK_LOST : 32'h0);
+    if (!axil_pin_edges[3]) begin
+      lock_seen_model = 1'b0;
+      lock_lost_model = 1'b0;
+    end else begin
+      if (lock_seen_model && !lock_synchronized) begin
+        lock_lost_model = 1'b1;
+        lock_set_time = $realtime;
+      end else if (lock_clear_written) begin
+        lock_lost_model = 1'b0;
+      end
+      lock_seen_model = lock_synchronized;
+    end
+    lock_clear_written = 1'b0;
+    axil_pin_edges = {axil_pin_edges[2:0], axil_aresetn};
+  end
+
   // register shadow
 
   logic [31:0] shadow_register [0:10];
@@ -437,7 +538,7 @@
     case (address)
       ADDR_ID: return ID_VALUE;
       ADDR_CTRL: return shadow_register[ADDR_CTRL >> 2] | (shadow_pending ? CTRL_COMMIT : 32'h0);
-      ADDR_STATUS: return STATUS_LOCK | expected_sticky;
+      ADDR_STATUS: return read_lock_bits | expected_sticky;
       default: return shadow_register[address >> 2];
     endcase
   endfunction
@@ -900,7 +1001,7 @@
     bit core_reset_now;
     accepted_t beat;
     edge_cycle = core_cycle + 1;
-    core_reset_now = !core_rst_n;
+    core_reset_now = !core_rst_n || !lock_at($realtime + core_period_ns / 4.0);
 
     if (core_reset_now) begin
       core_reset_edges++;
@@ -908,14 +1009,18 @@
         model_core_reset();
         count_core_reset(edge_cycle);
         if (core_checks_armed) begin
-          $display("NOTE core_rst_n low at %0.3f ns", $realtime);
+          if (core_rst_n) begin
+            $display("NOTE PLL lock low at %0.3f ns", $realtime);
+          end else begin
+            $display("NOTE core_rst_n low at %0.3f ns", $realtime);
+          end
         end
       end
     end else begin
       if (core_reset_edges > 0) begin
         model_in_reset = 1'b0;
         if (core_checks_armed) begin
-          $display("NOTE core_rst_n high at %0.3f ns", $realtime);
+          $display("NOTE core reset released at %0.3f ns", $realtime);
         end
       end
       core_reset_edges = 0;
@@ -1231,6 +1336,9 @@
     if (s_axil_rvalid && s_axil_rready) begin
       reads_answered++;
     end
+    if (s_axil_rvalid === 1'b1 && previous_rvalid !== 1'b1) begin
+      read_lock_bits = status_lock_bits;
+    end
     // a response may still show until the outputs close, and is lost from then on
     if (axil_reset_edges >= RESET_CLOSE_EDGES) begin
       writes_addressed = writes_answered;
@@ -1328,6 +1436,9 @@
     end
     s_axil_awvalid = 1'b0;
     s_axil_wvalid = 1'b0;
+    if (address == ADDR_STATUS && strobe[1] && data[13]) begin
+      lock_clear_written = 1'b1;
+    end
     delay = response_delay();
     s_axil_bready = delay == 0;
     cycle = 0;
@@ -3105,6 +3216,358 @@
     read_frame_count("backpressure, next first beat taken", -1, counted + 2);
   endtask
 
+  // lock loss
+  // A trial picks the reference edge on which LOCK is to fall, changes the straps just after the edge before it, and
+  // aims its register access at the clk_axil edge that sets LOCK_LOST. The meeting probe checks each aim from inside.
+
+  function automatic realtime axil_cycles(input real count);
+    return count * 2.0 * core_period_ns;
+  endfunction
+
+  function automatic realtime edge_after(input realtime origin, input realtime period, input realtime moment);
+    realtime edge_time;
+    edge_time = origin;
+    while (edge_time <= moment + 0.01) begin
+      edge_time += period;
+    end
+    return edge_time;
+  endfunction
+
+  // The first core edge after a LOCK change takes it into the synchronizer, the second passes it on, and the next
+  // clk_axil edge is the first that acts on it.
+  function automatic realtime lock_axil_edge(input realtime lock_edge);
+    realtime second_core_edge;
+    second_core_edge = edge_after(core_rise_time, core_period_ns, lock_edge) + core_period_ns;
+    return edge_after(axil_rise_time, axil_cycles(1), second_core_edge);
+  endfunction
+
+  function automatic longint axil_edges_between(input realtime earlier, input realtime later);
+    return longint'((later - earlier) / axil_cycles(1));
+  endfunction
+
+  // returns CONTROL_NS after the clk_axil edge at edge_time
+  task automatic wait_axil_edge_at(input realtime edge_time);
+    while ($realtime < edge_time - 0.01) begin
+      @(posedge axil_aclk);
+    end
+    if ($realtime > edge_time + 0.01) begin
+      fail("bench", $sformatf("the clk_axil edge at %0.3f ns had passed", edge_time));
+    end
+    #(CONTROL_NS);
+  endtask
+
+  task automatic drop_lock(input realtime lock_edge);
+    while ($realtime < lock_edge - reference_period_ns - 0.01) begin
+      @(posedge pll_ref_clk);
+    end
+    if ($realtime > lock_edge - reference_period_ns + 0.01) begin
+      fail("bench", $sformatf("the reference edge before %0.3f ns had passed", lock_edge));
+    end
+    #(CONTROL_NS);
+    next_straps();
+  endtask
+
+  // a reference edge at least two cycles away, so that the straps can change after the one before it
+  function automatic realtime next_lock_edge();
+    return edge_after(reference_rise_time, reference_period_ns, $realtime + 2.0 * reference_period_ns);
+  endfunction
+
+  // STATUS against the register model, and its lock bits against what the test expects where that is 0 or 1
+  task automatic check_lock_bits(input string label, input int lock_expected, input int lost_expected,
+                                 input bit immediate = 1'b0);
+    int id;
+    logic [31:0] data;
+    id = axil_submit(REQUEST_READ, ADDR_STATUS, 32'h0, 4'h0, 0, immediate, 1'b1, -1);
+    wait (axil_completed > id);
+    data = axil_result_data[id];
+    $display("NOTE %s: STATUS reads %08h", label, data);
+    if ((lock_expected >= 0 && data[0] !== lock_expected[0]) || (lost_expected >= 0 && data[13] !== lost_expected[0])) begin
+      fail("lock_lost", $sformatf("%s: PLL_LOCK reads %0d and LOCK_LOST %0d, expected %0d and %0d", label, data[0],
+        data[13], lock_expected, lost_expected));
+    end
+  endtask
+
+  // STATUS polled until PLL_LOCK is back, every read checked against the model
+  task automatic wait_relock();
+    int id;
+    for (int attempt = 0; attempt < 400; attempt++) begin
+      id = axil_submit(REQUEST_READ, ADDR_STATUS, 32'h0, 4'h0, 0, 1'b0, 1'b1, -1);
+      wait (axil_completed > id);
+      if (axil_result_data[id][0] === 1'b1) begin
+        wait_core(RESET_CLOSE_EDGES + 4);
+        return;
+      end
+    end
+    fail("lock", "STATUS.PLL_LOCK did not come back");
+  endtask
+
+  // A read aimed at the clk_axil edge where the synchronized lock comes back, or offset edges from it. PLL_LOCK
+  // reads 1 from that edge on, and LOCK_LOST stays as it was.
+  task automatic relock_read(input realtime lock_edge, input int offset, input bit lost_expected);
+    realtime data_edge;
+    int id;
+    data_edge = lock_axil_edge(lock_edge + LOCK_EDGES * reference_period_ns) + axil_cycles(offset);
+    wait_requests();
+    wait_axil_edge_at(data_edge - axil_cycles(2));
+    id = axil_submit(REQUEST_READ, ADDR_STATUS, 32'h0, 4'h0, 0, 1'b1, 1'b1, -1);
+    wait (axil_completed > id);
+    if (axil_edges_between(read_accept_time, data_edge) != 1) begin
+      fail("meeting", $sformatf("relock: read handshake %0d clk_axil edges before its aimed data edge, expected 1",
+        axil_edges_between(read_accept_time, data_edge)));
+    end
+    $display("NOTE relock: read data %0d clk_axil edges after the lock came back, STATUS %08h", offset,
+      axil_result_data[id]);
+    if (axil_result_data[id][0] !== (offset >= 0) || axil_result_data[id][13] !== lost_expected) begin
+      fail("lock_lost", $sformatf("read data %0d clk_axil edges after the lock came back: PLL_LOCK %0d LOCK_LOST %0d",
+        offset, axil_result_data[id][0], axil_result_data[id][13]));
+    end
+    wait_relock();
+  endtask
+
+  // The lock falls in the middle of a frame. The frame is dropped as in a core reset, and the next one waits at the
+  // input until ENABLE is written once the lock is back.
+  task automatic lock_loss_in_traffic();
+    int gate;
+    int frame;
+    realtime lock_edge;
+    configure_identity(64, 16);
+    gate = new_gate();
+    frame = frames_started;
+    push_frame(64, 16, 0);
+    push_frame(64, 16, 0);
+    push_frame(32, 12, gate);
+    push_frame(32, 12, 0);
+    wait (frames_started >= frame + 2 && model_line >= 6 && output_frame >= frame + 1);
+    queue_check(ADDR_STATUS);
+    lock_edge = next_lock_edge();
+    drop_lock(lock_edge);
+    queue_check(ADDR_STATUS);
+    queue_check(ADDR_FRAME_COUNT);
+    wait (!lock_synchronized);
+    wait_core(RESET_CLOSE_EDGES + 2);
+    source_flush = 1'b1;
+
+    // registers while the lock is low
+    check_lock_bits("lock low", 0, 1);
+    check_register(ADDR_CTRL);
+    read_frame_count("lock_lost, lock low", 0, 0);
+    axil_write(ADDR_WIDTH, 32);
+    axil_write(ADDR_HEIGHT, 12);
+    open_gate(gate);
+
+    // first read with the lock back, then ENABLE
+    relock_read(lock_edge, 0, 1'b1);
+    check_register(ADDR_CTRL);
+    axil_write(ADDR_CTRL, CTRL_ENABLE);
+    wait_drain();
+    read_frame_count("lock_lost, two frames after the relock", 2, 2);
+    check_lock_bits("after the relock", 1, 1);
+  endtask
+
+  task automatic error_frame();
+    push_frame(32, 12, 0, FRAME_SHORT_LINE, 3, 5);
+    wait_source_empty();
+    wait_core(8);
+    expect_sticky(ERR_SHORT_LINE);
+  endtask
+
+  // writes that must leave LOCK_LOST set, then a clear together with an error bit
+  task automatic lock_lost_writes();
+    axil_write(ADDR_STATUS, 32'h0);
+    axil_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'b1101);
+    axil_write(ADDR_ID, 32'hFFFF_FFFF);
+    axil_write(ADDR_CENTER_X, STATUS_LOCK_LOST | 32'd960);
+    axil_write(ADDR_FRAME_COUNT, 32'hFFFF_FFFF);
+    axil_write(8'h30, 32'hFFFF_FFFF);
+    check_lock_bits("writes that do not clear", 1, 1);
+    error_frame();
+    axil_write(ADDR_STATUS, ERR_SHORT_LINE | STATUS_LOCK_LOST, 4'b0010);
+    expect_sticky(32'h0);
+    check_lock_bits("clear together with ERR_SHORT_LINE", 1, 0);
+  endtask
+
+  // then each apart
+  task automatic lock_lost_apart();
+    axil_write(ADDR_CTRL, CTRL_ENABLE);
+    error_frame();
+    axil_write(ADDR_STATUS, ERR_SHORT_LINE);
+    expect_sticky(32'h0);
+    check_lock_bits("ERR_SHORT_LINE cleared alone", 1, 1);
+    error_frame();
+    axil_write(ADDR_STATUS, STATUS_LOCK_LOST, 4'b0010);
+    expect_sticky(ERR_SHORT_LINE);
+    check_lock_bits("LOCK_LOST cleared alone", 1, 0);
+    axil_write(ADDR_STATUS, ERR_SHORT_LINE);
+    wait_drain();
+  endtask
+
+  // A W1C write of LOCK_LOST meets the edge that sets it. The bit ends at 0 only where the write is performed after
+  // that edge.
+  task automatic lock_clear_race(input int offset);
+    realtime lock_edge;
+    realtime set_edge;
+    int id;
+    int seen;
+    bit expected;
+    logic [31:0] data;
+    logic [1:0] response;
+    wait_requests();
+    lock_edge = next_lock_edge();
+    set_edge = lock_axil_edge(lock_edge);
+    begin_trial("lock_clear");
+    fork
+      drop_lock(lock_edge);
+      begin
+        wait_axil_edge_at(set_edge - axil_cycles(offset + 1));
+        id = axil_submit(REQUEST_WRITE, ADDR_STATUS, STATUS_LOCK_LOST, 4'hF, 0, 1'b1, 1'b1, -1);
+        wait (axil_completed > id);
+      end
+    join
+    wait_axil(4);
+    seen = axil_edges_between(write_accept_time, set_edge);
+    if (seen != offset) begin
+      fail("meeting", $sformatf("lock_clear: write aimed %0d clk_axil edges before the set came %0d before it", offset,
+        seen));
+    end
+    if (lock_set_time < set_edge - 0.01 || lock_set_time > set_edge + 0.01) begin
+      fail("bench", $sformatf("the model set LOCK_LOST at %0.3f ns, the aim was %0.3f ns", lock_set_time, set_edge));
+    end
+    axil_read(ADDR_STATUS, data, response);
+    end_trial(seen == MEET_LOCK_CLEAR);
+    expected = seen >= MEET_LOCK_CLEAR;
+    $display("NOTE lock_clear: W1C write %0d clk_axil edges before the set, LOCK_LOST reads %0d", seen, data[13]);
+    if (data[13] !== expected) begin
+      fail("lock_clear", $sformatf("W1C write %0d clk_axil edges before the set: LOCK_LOST reads %0d, expected %0d", seen,
+        data[13], expected));
+    end
+    wait_relock();
+  endtask
+
+  // A read of STATUS meets the edge that sets LOCK_LOST. It shows the bit only where its data edge comes after the
+  // set, and the next read shows it in every case.
+  task automatic lock_read_race(input int offset, input int relock_offset);
+    realtime lock_edge;
+    realtime set_edge;
+    int id;
+    int seen;
+    bit expected;
+    logic [31:0] data;
+    axil_write(ADDR_STATUS, STATUS_LOCK_LOST);
+    wait_requests();
+    lock_edge = next_lock_edge();
+    set_edge = lock_axil_edge(lock_edge);
+    begin_trial("lock_read");
+    fork
+      drop_lock(lock_edge);
+      begin
+        wait_axil_edge_at(set_edge - axil_cycles(offset + 1));
+        id = axil_submit(REQUEST_READ, ADDR_STATUS, 32'h0, 4'h0, 0, 1'b1, 1'b1, -1);
+        wait (axil_completed > id);
+      end
+    join
+    seen = axil_edges_between(read_accept_time, set_edge);
+    if (seen != offset) begin
+      fail("meeting", $sformatf("lock_read: read aimed %0d clk_axil edges before the set came %0d before it", offset, seen));
+    end
+    end_trial(seen == MEET_LOCK_READ);
+    data = axil_result_data[id];
+    expected = seen < MEET_LOCK_READ;
+    $display("NOTE lock_read: STATUS read %0d clk_axil edges before the set, reads %08h", seen, data);
+    if (data[13] !== expected) begin
+      fail("lock_read", $sformatf("STATUS read %0d clk_axil edges before the set: LOCK_LOST reads %0d, expected %0d", seen,
+        data[13], expected));
+    end
+    wait_axil(2);
+    check_lock_bits("the read after", 0, 1);
+    relock_read(lock_edge, relock_offset, 1'b1);
+  endtask
+
+  // a core reset alone keeps LOCK_LOST, also for an access in the first cycle after it
+  task automatic lock_lost_core_reset();
+    wait_requests();
+    wait_core(1);
+    core_rst_n = 1'b0;
+    wait_core(RESET_CLOSE_EDGES + 2);
+    check_lock_bits("core reset", 1, 1);
+    wait_requests();
+    @(posedge axil_aclk);
+    #(CONTROL_NS);
+    core_rst_n = 1'b1;
+    check_lock_bits("first cycle after a core reset", 1, 1, 1'b1);
+    wait_core(RESET_CLOSE_EDGES + 8);
+    check_lock_bits("after a core reset", 1, 1);
+  endtask
+
+  // an AXI reset alone clears it
+  task automatic lock_lost_axil_reset();
+    wait_requests();
+    @(posedge axil_aclk);
+    #(CONTROL_NS);
+    axil_aresetn = 1'b0;
+    wait_axil(8);
+    @(posedge axil_aclk);
+    #(CONTROL_NS);
+    axil_aresetn = 1'b1;
+    check_lock_bits("first cycle after an AXI reset", 1, 0, 1'b1);
+  endtask
+
+  // The lock falls during an AXI reset, whose release is aimed offset clk_axil edges ahead of the edge that would
+  // set LOCK_LOST. The AXI flops leave reset on the fifth edge from the one that first samples the pin high, and
+  // the bit is set only where that is the edge before the set or earlier.
+  task automatic lock_loss_in_axil_reset(input int offset);
+    realtime lock_edge;
+    realtime set_edge;
+    bit expected;
+    wait_requests();
+    @(posedge axil_aclk);
+    #(CONTROL_NS);
+    axil_aresetn = 1'b0;
+    lock_edge = edge_after(reference_rise_time, reference_period_ns, $realtime + 3.0 * reference_period_ns);
+    set_edge = lock_axil_edge(lock_edge);
+    fork
+      drop_lock(lock_edge);
+      begin
+        wait_axil_edge_at(set_edge - axil_cycles(offset + 5));
+        axil_aresetn = 1'b1;
+        check_lock_bits($sformatf("first cycle after an AXI reset released %0d edges ahead of the loss", offset), -1,
+          -1, 1'b1);
+      end
+    join
+    expected = offset >= 1;
+    wait_axil(4);
+    check_lock_bits($sformatf("AXI reset released %0d edges ahead of the loss", offset), 0, expected);
+    wait_relock();
+    check_lock_bits($sformatf("relock after an AXI reset released %0d edges ahead of the loss", offset), 1, expected);
+  endtask
+
+  task automatic test_lock_lost();
+    int axil_reset_offsets[4] = '{-4, 0, 1, 2};
+    wait_vector_frames();
+    check_lock_bits("before any loss", 1, 0);
+
+    lock_loss_in_traffic();
+    lock_lost_writes();
+
+    for (int offset = MEET_LOCK_CLEAR - 2; offset <= MEET_LOCK_CLEAR + 1; offset++) begin
+      lock_clear_race(offset);
+    end
+    lock_lost_apart();
+
+    for (int offset = MEET_LOCK_READ - 1; offset <= MEET_LOCK_READ + 1; offset++) begin
+      lock_read_race(offset, offset == MEET_LOCK_READ ? -1 : 0);
+    end
+
+    // resets
+    lock_lost_core_reset();
+    lock_lost_axil_reset();
+    foreach (axil_reset_offsets[index]) begin
+      lock_loss_in_axil_reset(axil_reset_offsets[index]);
+    end
+
+    configure_identity(32, 12);
+    push_frame(32, 12, 0);
+  endtask
+
   // Each test runs in a process of its own, which keeps the compiled bench small.
   bit test_started = 1'b0;
   bit test_finished = 1'b0;
@@ -3189,6 +3652,14 @@
     end
   end
 
+  initial begin
+    wait (test_started);
+    if (test_name == "lock_lost") begin
+      test_lock_lost();
+      test_finished = 1'b1;
+    end
+  end
+
   // the cases each test replays, and how many of their frames take their register writes from the files
   task automatic select_cases(output string names[$], output int settings_frames);
     names.delete();
@@ -3207,7 +3678,7 @@
     end else if (test_name == "commit") begin
       names.push_back("commit");
       names.push_back("phases");
-    end else if (test_name == "fade") begin
+    end else if (test_name inside {"fade", "lock_lost"}) begin
       names.push_back("fade");
       names.push_back("steering");
     end else if (test_name == "axil_reset") begin
@@ -3240,6 +3711,7 @@
       "workload": time_limit_ns = 60000.0;
       "identity": time_limit_ns = 160000.0;
       "sizes": time_limit_ns = 100000.0;
+      "lock_lost": time_limit_ns = 60000.0;
       default: time_limit_ns = 40000.0;
     endcase
     $display("test %s, PLL straps refdiv %0d fbdiv %0d postdiv %0d", test_name, pll_refdiv, pll_fbdiv, pll_postdiv);
@@ -3266,7 +3738,7 @@
     end
 
     if (test_name inside {"errors", "axil", "core_reset", "axil_reset", "joint_reset", "meetings", "identity", "sizes", "commit",
-                          "backpressure"}) begin
+                          "backpressure", "lock_lost"}) begin
       test_started = 1'b1;
       wait (test_finished);
     end else if (names.size() == 0) begin
diff -ru a/tests/fourstate/fourstate_tb.sv b/tests/fourstate/fourstate_tb.sv
--- a/tests/fourstate/fourstate_tb.sv
+++ b/tests/fourstate/fourstate_tb.sv
@@ -152,6 +152,7 @@
   // sequence
   logic [31:0] identity;
   logic [31:0] frame_count;
+  logic [31:0] status;
 
   initial begin
     #(RESET_HOLD);
@@ -164,13 +165,17 @@
 
     wait (core_out_of_reset && axil_out_of_reset && fabric_out_of_reset);
     read_register(8'h00, identity);
-    if (identity !== 32'h43414302) begin
+    if (identity !== 32'h43414303) begin
       $error("ID reads %h", identity);
     end
     read_register(8'h2C, frame_count);
     if (frame_count !== 32'h0) begin
       $error("FRAME_COUNT reads %h after reset", frame_count);
     end
+    read_register(8'h08, status);
+    if (status[13] !== 1'b0 || $isunknown(status)) begin
+      $error("STATUS reads %h after reset, LOCK_LOST must be 0", status);
+    end
 
     #(RUN_AFTER_RELEASE);
     for (int index = 0; index < CONTROLS; index++) begin
diff -ru a/tests/probe/meeting_probe.sv b/tests/probe/meeting_probe.sv
--- a/tests/probe/meeting_probe.sv
+++ b/tests/probe/meeting_probe.sv
@@ -22,6 +22,8 @@
   wire       copy = isp_cac_tb.dut.u_frame.commit;
   wire       in_frames_step = isp_cac_tb.dut.u_in.frame_start;
   wire       out_frames_step = isp_cac_tb.dut.u_out.first_taken;
+  wire       lock_set = isp_cac_tb.dut.u_axil.lock_seen && !isp_cac_tb.dut.u_axil.pll_lock_sync;
+  wire       lock_lost_clear = isp_cac_tb.dut.u_axil.lock_lost_clear;
 
   localparam logic [5:0] WORD_STATUS = 6'd2;
   localparam logic [5:0] WORD_WIDTH = 6'd3;
@@ -43,6 +45,8 @@
       "reset": return enable_strobe && core_rst;
       "frames_in": return axil_edge_next && read_perform && read_word == WORD_FRAME_COUNT && in_frames_step;
       "frames_out": return axil_edge_next && read_perform && read_word == WORD_FRAME_COUNT && out_frames_step;
+      "lock_clear": return axil_edge_next && lock_lost_clear && lock_set;
+      "lock_read": return axil_edge_next && read_perform && read_word == WORD_STATUS && lock_set;
       default: begin
         $error("probe: trial kind %s is not known", kind);
         return 1'b0;
diff -ru a/tests/unit/control/control_tb.sv b/tests/unit/control/control_tb.sv
--- a/tests/unit/control/control_tb.sv
+++ b/tests/unit/control/control_tb.sv
@@ -18,7 +18,7 @@
   localparam logic [7:0] ADDRESS_COEF_BLUE = 8'h28;
   localparam logic [7:0] ADDRESS_FRAME_COUNT = 8'h2C;
 
-  localparam logic [31:0] ID_VALUE = 32'h4341_4302;
+  localparam logic [31:0] ID_VALUE = 32'h4341_4303;
   localparam int HANDSHAKE_LIMIT = 200;
 
   logic        pll_ref_clk;
@@ -1002,7 +1002,7 @@
     pll_fbdiv = 12'd8;
     wait_for(pll_lock, 1'b0, 40, "lock loss");
     wait_for(core_rst, 1'b1, 10, "core reset on lock loss");
-    check_read(ADDRESS_STATUS, 32'h0, OKAY);
+    check_read(ADDRESS_STATUS, 32'h0000_2000, OKAY);
     wait_for(pll_lock, 1'b1, 500, "relock");
     @(posedge pll_clk);
     first_edge = $realtime;
@@ -1011,11 +1011,35 @@
       fail($sformatf("PLL period %0t with feedback divider 8", $realtime - first_edge));
     end
     wait_for(core_rst, 1'b0, 10, "core reset release after relock");
-    check_read(ADDRESS_STATUS, 32'h1, OKAY);
+    check_read(ADDRESS_STATUS, 32'h0000_2001, OKAY);
     check_read(ADDRESS_CTRL, 32'h4, OKAY);
     check_known("after relock");
     end_test();
 
+    begin_test("LOCK_LOST kept through a core reset and cleared by W1C and an AXI reset");
+    check_write(ADDRESS_STATUS, 32'h0000_2000, 4'h1, OKAY);
+    check_write(ADDRESS_STATUS, 32'h0, 4'hF, OKAY);
+    check_read(ADDRESS_STATUS, 32'h0000_2001, OKAY);
+    core_rst_n = 1'b0;
+    wait_for(core_rst, 1'b1, 10, "core reset");
+    check_read(ADDRESS_STATUS, 32'h0000_2001, OKAY);
+    core_rst_n = 1'b1;
+    wait_for(core_rst, 1'b0, 10, "core reset release");
+    check_read(ADDRESS_STATUS, 32'h0000_2001, OKAY);
+    check_write(ADDRESS_STATUS, 32'h0000_2000, 4'h2, OKAY);
+    check_read(ADDRESS_STATUS, 32'h1, OKAY);
+    pll_fbdiv = 12'd10;
+    wait_for(pll_lock, 1'b0, 40, "lock loss");
+    wait_for(pll_lock, 1'b1, 500, "relock");
+    wait_for(core_rst, 1'b0, 10, "core reset release after relock");
+    check_read(ADDRESS_STATUS, 32'h0000_2001, OKAY);
+    axil_aresetn = 1'b0;
+    wait_for(axil_rst, 1'b1, 50, "AXI reset");
+    axil_aresetn = 1'b1;
+    wait_for(axil_rst, 1'b0, 50, "AXI reset release");
+    check_read(ADDRESS_STATUS, 32'h1, OKAY);
+    end_test();
+
     $display("%0d passed, %0d failed", tests_passed, tests_failed);
     if (tests_failed != 0) begin
       $fatal(1, "control unit tests failed");

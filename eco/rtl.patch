--- a/rtl/cac_axil_regs.sv
+++ b/rtl/cac_axil_regs.sv
@@ -26,6 +26,7 @@
   input  logic        busy,
   input  logic [4:0]  error_events,
   input  logic        frame_start,
+  input  logic [31:0] frame_count,
   output logic        commit_pending,
   output logic        ctrl_enable,
   output logic [11:0] staged_width,
@@ -39,7 +40,7 @@
   output logic [31:0] staged_coef_blue
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4341_4301;
+  localparam logic [31:0] ID_VALUE = 32'h4341_4302;
   localparam logic [1:0] RESPONSE_OKAY = 2'b00;
   localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
 
@@ -54,7 +55,8 @@
   localparam int WORD_CENTER_Y = 8;
   localparam int WORD_COEF_RED = 9;
   localparam int WORD_COEF_BLUE = 10;
-  localparam int WORDS = 11;
+  localparam int WORD_FRAME_COUNT = 11;
+  localparam int WORDS = 12;
 
   logic        write_address_full;
   logic [5:0]  write_word;
@@ -109,6 +111,7 @@
   assign register_value[WORD_CENTER_Y] = {19'd0, staged_center_y};
   assign register_value[WORD_COEF_RED] = staged_coef_red;
   assign register_value[WORD_COEF_BLUE] = staged_coef_blue;
+  assign register_value[WORD_FRAME_COUNT] = frame_count;
 
   for (genvar word = WORDS; word < 16; word++) begin : gen_unmapped
     assign register_value[word] = 32'd0;
--- a/rtl/cac_stream_in.sv
+++ b/rtl/cac_stream_in.sv
@@ -17,6 +17,7 @@
   input  logic [11:0] input_width,
   input  logic [12:0] input_height,
   output logic        frame_start,
+  output logic [15:0] in_frames,
   output logic [4:0]  error_events,
   output logic        busy,
 
@@ -196,6 +197,15 @@
     end
   end
 
+  // frames taken, counted on the edge after each frame-start pulse
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      in_frames <= '0;
+    end else if (frame_start) begin
+      in_frames <= in_frames + 16'd1;
+    end
+  end
+
   // slot interlock
   // The slot of line n still holds line n-12. Its last reader is row n-7, except for lines
   // 7 to 11 of a frame, whose old lines are mirrored into the last row of the frame before.
--- a/rtl/cac_stream_out.sv
+++ b/rtl/cac_stream_out.sv
@@ -15,7 +15,8 @@
   output logic        m_axis_tuser,
   output logic        m_axis_tlast,
   input  logic        m_axis_tready,
-  output logic        output_taken
+  output logic        output_taken,
+  output logic [15:0] out_frames
 );
 
   import cac_pkg::*;
@@ -143,4 +144,25 @@
     end
   end
 
+  // frames handed out
+  // The handshake of a first beat is registered before it counts, so m_axis_tready
+  // reaches one flop more and no incrementer.
+  logic first_taken;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      first_taken <= 1'b0;
+    end else begin
+      first_taken <= taken && m_axis_tuser;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      out_frames <= '0;
+    end else if (first_taken) begin
+      out_frames <= out_frames + 16'd1;
+    end
+  end
+
 endmodule
--- a/rtl/isp_cac.sv
+++ b/rtl/isp_cac.sv
@@ -119,6 +119,8 @@
   logic        busy;
   logic [4:0]  error_events;
   logic        frame_start;
+  logic [15:0] in_frames;
+  logic [15:0] out_frames;
   logic        commit_pending;
   logic        ctrl_enable;
   logic [11:0] staged_width;
@@ -159,6 +161,7 @@
     .busy(busy),
     .error_events(error_events),
     .frame_start(frame_start),
+    .frame_count({out_frames, in_frames}),
     .commit_pending(commit_pending),
     .ctrl_enable(ctrl_enable),
     .staged_width(staged_width),
@@ -220,6 +223,7 @@
     .input_width(input_width),
     .input_height(input_height),
     .frame_start(frame_start),
+    .in_frames(in_frames),
     .error_events(error_events),
     .busy(input_busy),
     .word_valid(word_valid),
@@ -473,7 +477,8 @@
     .m_axis_tuser(m_axis_tuser),
     .m_axis_tlast(m_axis_tlast),
     .m_axis_tready(m_axis_tready),
-    .output_taken(output_taken)
+    .output_taken(output_taken),
+    .out_frames(out_frames)
   );
 
 endmodule

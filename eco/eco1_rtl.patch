diff --git a/rtl/qrd_input_stage.v b/rtl/qrd_input_stage.v
index ed92d1c..c09649b 100644
--- a/rtl/qrd_input_stage.v
+++ b/rtl/qrd_input_stage.v
@@ -32,6 +32,7 @@ module qrd_input_stage #(
   output wire [63:0]  descriptors,
   input  wire         release_valid,
   input  wire         release_half,
+  output wire [1:0]   half_saturated,
 
   input  wire         snap_read_valid,
   input  wire [1:0]   snap_read_macro,
@@ -118,6 +119,8 @@ module qrd_input_stage #(
   reg         shifted_end;
   reg         rounded_valid;
   reg         rounded_half;
+  wire [3:0]  component_clipped;
+  reg  [1:0]  saturated;
   reg  [6:0]  rounded_index;
   reg         rounded_end;
   wire [63:0] rounded_data;
@@ -365,7 +368,8 @@ module qrd_input_stage #(
     .sample     (capture_data[15:0]),
     .right      (capture_right),
     .amount     (capture_amount),
-    .result     (rounded_data[15:0])
+    .result     (rounded_data[15:0]),
+    .clipped    (component_clipped[0])
   );
 
   qrd_sample_scale #(.NEGATE(1)) u_scale_im_0 (
@@ -375,7 +379,8 @@ module qrd_input_stage #(
     .sample     (capture_data[31:16]),
     .right      (capture_right),
     .amount     (capture_amount),
-    .result     (rounded_data[31:16])
+    .result     (rounded_data[31:16]),
+    .clipped    (component_clipped[1])
   );
 
   qrd_sample_scale #(.NEGATE(0)) u_scale_re_1 (
@@ -385,7 +390,8 @@ module qrd_input_stage #(
     .sample     (capture_data[47:32]),
     .right      (capture_right),
     .amount     (capture_amount),
-    .result     (rounded_data[47:32])
+    .result     (rounded_data[47:32]),
+    .clipped    (component_clipped[2])
   );
 
   qrd_sample_scale #(.NEGATE(1)) u_scale_im_1 (
@@ -395,7 +401,8 @@ module qrd_input_stage #(
     .sample     (capture_data[63:48]),
     .right      (capture_right),
     .amount     (capture_amount),
-    .result     (rounded_data[63:48])
+    .result     (rounded_data[63:48]),
+    .clipped    (component_clipped[3])
   );
 
   always @(posedge clk) begin
@@ -408,6 +415,22 @@ module qrd_input_stage #(
     end
   end
 
+  // Input saturation mark of each half: cleared when a group takes the half, set by a clipped
+  // component of its snapshots. The scale stages keep their flags between beats, so only a beat in the
+  // round stage counts.
+  always @(posedge clk) begin
+    if (!reset_n) begin
+      saturated <= 2'b00;
+    end else begin
+      if (open_pending)
+        saturated[open_half] <= 1'b0;
+      if (shifted_valid && |component_clipped)
+        saturated[shifted_half] <= 1'b1;
+    end
+  end
+
+  assign half_saturated = saturated;
+
   always @(posedge snap_write_clk) begin
     if (capture_valid) begin
       shifted_half <= capture_half;
diff --git a/rtl/qrd_output_stage.v b/rtl/qrd_output_stage.v
index acf2a90..3d507cb 100644
--- a/rtl/qrd_output_stage.v
+++ b/rtl/qrd_output_stage.v
@@ -23,6 +23,9 @@ module qrd_output_stage #(
   input  wire [7:0]   group_sequence,
   input  wire [7:0]   group_snapshots,
   input  wire [3:0]   group_layers,
+  input  wire         release_valid,
+  input  wire         release_half,
+  input  wire [1:0]   half_saturated,
 
   input  wire [7:0]   weight_counts,
   output wire         exponent_half,
@@ -44,7 +47,8 @@ module qrd_output_stage #(
   output reg  [2:0]   factor_groups_sent,
   output reg  [2:0]   groups_done,
   output reg  [7:0]   done_count,
-  output reg          group_done
+  output reg          group_done,
+  output wire         group_saturated
 );
 
   localparam [2:0] LAST_BEAT = BEAMS / 2 - 1;
@@ -61,6 +65,9 @@ module qrd_output_stage #(
   reg  [7:0]   sequence_number;
   reg  [7:0]   snapshots;
   reg  [3:0]   layers;
+  reg  [1:0]   record_saturated;
+  reg          saturated;
+  reg          port_saturated;
 
   reg  [2:0]   state;
   reg  [2:0]   layer;
@@ -231,6 +238,22 @@ module qrd_output_stage #(
       {layers, snapshots, sequence_number} <= info[half];
   end
 
+  // Input saturation mark. The next group fills a snapshot half before this group's last header is
+  // sent, so the half's mark is copied into the group's record when the sequencer releases the half.
+  always @(posedge clk) begin
+    if (!reset_n)
+      record_saturated <= 2'b00;
+    else if (release_valid)
+      record_saturated[release_half] <= half_saturated[release_half];
+  end
+
+  // Each weight header comes after the group's release and reads the record. The factor header takes
+  // the copy made then, because the group after next may have released the half by that time.
+  always @(posedge issue_clk) begin
+    if (state == STATE_WEIGHT_HEADER)
+      saturated <= record_saturated[half];
+  end
+
   // Pipeline
   always @(posedge clk) begin
     if (!reset_n) begin
@@ -275,7 +298,7 @@ module qrd_output_stage #(
     endcase
   end
 
-  assign header_word = {20'd0, layers, snapshots, sequence_number, 7'd0, stage_2_factor, 5'd0,
+  assign header_word = {20'd0, layers, snapshots, sequence_number, 6'd0, saturated, stage_2_factor, 5'd0,
                         stage_2_layer, 3'd0, stage_2_exponent};
 
   assign push = stage_2_valid;
@@ -349,6 +372,17 @@ module qrd_output_stage #(
       group_done <= port_take && out_last;
   end
 
+  // Every header of a group carries its mark, and the last header before the group's last beat is
+  // its factor header, so the mark is taken from the headers as they leave.
+  always @(posedge clk) begin
+    if (!reset_n)
+      port_saturated <= 1'b0;
+    else if (port_take && out_kind)
+      port_saturated <= out_data[17];
+  end
+
+  assign group_saturated = port_saturated;
+
   always @(posedge queue_clk) begin
     if (!reset_n) begin
       groups_done <= 3'd0;
diff --git a/rtl/qrd_regs.v b/rtl/qrd_regs.v
index 11cb2f9..2497d0f 100644
--- a/rtl/qrd_regs.v
+++ b/rtl/qrd_regs.v
@@ -40,6 +40,7 @@ module qrd_regs #(
   output wire        commit,
 
   input  wire        group_done,
+  input  wire        group_saturated,
   input  wire        stream_error,
   input  wire        commit_error,
   input  wire        busy,
@@ -67,11 +68,11 @@ module qrd_regs #(
   reg [3:0]  write_strobe;
   reg        read_address_full;
   reg [9:0]  read_word;
-  reg [2:0]  irq_enable;
-  reg [2:0]  irq_status;
+  reg [3:0]  irq_enable;
+  reg [3:0]  irq_status;
   reg        commit_refused;
   reg        commit_pulse;
-  reg [2:0]  clear_pulse;
+  reg [3:0]  clear_pulse;
   reg [31:0] read_value;
 
   wire write_address_take;
@@ -84,8 +85,8 @@ module qrd_regs #(
   wire read_address_full_next;
   wire write_response_next;
   wire read_response_next;
-  wire [2:0] irq_events;
-  wire [2:0] irq_clear;
+  wire [3:0] irq_events;
+  wire [3:0] irq_clear;
   wire       transfer_clk;
   wire       config_clk;
 
@@ -144,7 +145,7 @@ module qrd_regs #(
   always @(posedge config_clk) begin
     if (!axi_reset_n) begin
       repeat_enable <= 1'b0;
-      irq_enable <= 3'd0;
+      irq_enable <= 4'd0;
       noise <= 15'd0;
       shift <= 5'd0;
       snapshots <= 8'd0;
@@ -153,7 +154,7 @@ module qrd_regs #(
       if (write_word == WORD_CTRL && write_strobe[0])
         repeat_enable <= write_data[0];
       if (write_word == WORD_IRQ_ENABLE && write_strobe[0])
-        irq_enable <= write_data[2:0];
+        irq_enable <= write_data[3:0];
       if (write_word == WORD_NOISE && write_strobe[0])
         noise[7:0] <= write_data[7:0];
       if (write_word == WORD_NOISE && write_strobe[1])
@@ -171,13 +172,13 @@ module qrd_regs #(
   always @(posedge axi_clk) begin
     if (!axi_reset_n) begin
       commit_pulse <= 1'b0;
-      clear_pulse <= 3'd0;
+      clear_pulse <= 4'd0;
     end else begin
       commit_pulse <= write_go && write_word == WORD_COMMIT && write_strobe[0] && write_data[0];
       if (write_go && write_word == WORD_IRQ_STATUS && write_strobe[0])
-        clear_pulse <= write_data[2:0];
+        clear_pulse <= write_data[3:0];
       else
-        clear_pulse <= 3'd0;
+        clear_pulse <= 4'd0;
     end
   end
 
@@ -187,8 +188,9 @@ module qrd_regs #(
   // them. An event in the same cycle as its clear wins. A commit refused during a core reset is kept
   // in commit_refused and sets COMMIT_ERROR when the reset ends; the AXI reset clears that flag,
   // because no commit can act in it and both resets are asserted at power-on.
-  assign irq_events = {commit_error || commit_refused, stream_error, group_done};
-  assign irq_clear = clear_pulse & {3{axi_phase}};
+  assign irq_events = {group_done && group_saturated, commit_error || commit_refused, stream_error,
+                       group_done};
+  assign irq_clear = clear_pulse & {4{axi_phase}};
 
   always @(posedge clk) begin
     if (!axi_reset_n || core_reset_n)
@@ -199,7 +201,7 @@ module qrd_regs #(
 
   always @(posedge clk) begin
     if (!core_reset_n)
-      irq_status <= 3'd0;
+      irq_status <= 4'd0;
     else
       irq_status <= (irq_status & ~irq_clear) | irq_events;
   end
@@ -236,11 +238,11 @@ module qrd_regs #(
 
   always @(*) begin
     case (read_word)
-      WORD_ID:         read_value = {16'h5152, BEAM_COUNT, 8'd1};
+      WORD_ID:         read_value = {16'h5152, BEAM_COUNT, 8'd2};
       WORD_CTRL:       read_value = {31'd0, repeat_enable};
       WORD_STATUS:     read_value = {16'd0, done_count, 4'd0, queued, 1'b0, busy};
-      WORD_IRQ_STATUS: read_value = {29'd0, irq_status};
-      WORD_IRQ_ENABLE: read_value = {29'd0, irq_enable};
+      WORD_IRQ_STATUS: read_value = {28'd0, irq_status};
+      WORD_IRQ_ENABLE: read_value = {28'd0, irq_enable};
       WORD_NOISE:      read_value = {17'd0, noise};
       WORD_SHIFT:      read_value = {27'd0, shift};
       WORD_SNAPSHOTS:  read_value = {24'd0, snapshots};
diff --git a/rtl/qrd_sample_scale.v b/rtl/qrd_sample_scale.v
index 981549a..b66ca74 100644
--- a/rtl/qrd_sample_scale.v
+++ b/rtl/qrd_sample_scale.v
@@ -1,6 +1,7 @@
 // One sample component through the input shift: sat16(rne(v, -shift)), negated with saturation
 // when NEGATE is set (the imaginary part, for the conjugate). The shift comes decoded as a direction
-// and an amount (left 0..15, right 1..15). Two register stages: shift, then round.
+// and an amount (left 0..15, right 1..15). Two register stages: shift, then round. clipped is high in
+// the round stage when either saturation acts on the component.
 module qrd_sample_scale #(
   parameter NEGATE = 0
 ) (
@@ -10,7 +11,8 @@ module qrd_sample_scale #(
   input  wire [15:0] sample,
   input  wire        right,
   input  wire [3:0]  amount,
-  output reg  [15:0] result
+  output reg  [15:0] result,
+  output wire        clipped
 );
 
   reg  [15:0] quotient;
@@ -61,6 +63,10 @@ module qrd_sample_scale #(
     end
   end
 
+  // Saturation in the shift, or -32768 to be negated. A quotient of -32768 comes only from a left
+  // shift or none, so it has no rounding increment.
+  assign clipped = saturate_high || saturate_low || (NEGATE != 0 && quotient == 16'h8000);
+
   // Round stage; -(q + u) is formed as ~q + !u
   generate
     if (NEGATE) begin : g_negate
diff --git a/rtl/qrd_top.v b/rtl/qrd_top.v
index 66e2ebc..9818922 100644
--- a/rtl/qrd_top.v
+++ b/rtl/qrd_top.v
@@ -68,6 +68,7 @@ module qrd_top (
   wire         commit_error;
   wire         stream_error;
   wire         group_done;
+  wire         group_saturated;
   wire         busy;
   wire [1:0]   queued;
   wire [7:0]   done_count;
@@ -83,6 +84,7 @@ module qrd_top (
   wire [63:0]  descriptors;
   wire         release_valid;
   wire         release_half;
+  wire [1:0]   half_saturated;
   wire         snap_read_valid;
   wire [1:0]   snap_read_macro;
   wire [7:0]   snap_read_address;
@@ -201,6 +203,7 @@ module qrd_top (
     .layers        (layers),
     .commit        (commit),
     .group_done    (group_done),
+    .group_saturated (group_saturated),
     .stream_error  (stream_error),
     .commit_error  (commit_error),
     .busy          (busy),
@@ -250,6 +253,7 @@ module qrd_top (
     .descriptors          (descriptors),
     .release_valid        (release_valid),
     .release_half         (release_half),
+    .half_saturated       (half_saturated),
     .snap_read_valid      (snap_read_valid),
     .snap_read_macro      (snap_read_macro),
     .snap_read_address    (snap_read_address),
@@ -457,6 +461,9 @@ module qrd_top (
     .group_sequence      (group_sequence),
     .group_snapshots     (group_snapshots),
     .group_layers        (group_layers),
+    .release_valid       (release_valid),
+    .release_half        (release_half),
+    .half_saturated      (half_saturated),
     .weight_counts       (weight_counts),
     .exponent_half       (exponent_half),
     .exponent_layer      (exponent_layer),
@@ -475,7 +482,8 @@ module qrd_top (
     .factor_groups_sent  (factor_groups_sent),
     .groups_done         (groups_done),
     .done_count          (done_count),
-    .group_done          (group_done)
+    .group_done          (group_done),
+    .group_saturated     (group_saturated)
   );
 
 endmodule

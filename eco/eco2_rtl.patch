diff -ruN a/rtl/qrd_descriptor_queue.v b/rtl/qrd_descriptor_queue.v
--- a/rtl/qrd_descriptor_queue.v
+++ b/rtl/qrd_descriptor_queue.v
@@ -1,6 +1,12 @@
 // Two-entry queue of committed group descriptors.
 // A commit is refused (COMMIT_ERROR) when the queue is full, a setting is out of range or the core is
-// in reset. With REPEAT set, an empty queue keeps offering the last committed descriptor.
+// in reset. With REPEAT set, an empty queue keeps offering the last committed descriptor. The offer
+// (available) takes CTRL.REPEAT as it stands after the coming edge, because the input stage registers
+// its readies from it.
+// A group takes the head at the edge that accepts its first beat (pop), and the head leaves then: the
+// entries move at the next edge, but the fill level that commits and STATUS see drops at once.
+// Pops are never in consecutive cycles, because the beat that pops holds both streams for a cycle.
+// head_moved marks the cycle after the head has changed.
 // Descriptor layout: [31:28] layers, [27:20] snapshots, [19:15] shift, [14:0] noise.
 module qrd_descriptor_queue (
   input  wire        clk,
@@ -11,9 +17,10 @@
   input  wire [4:0]  shift,
   input  wire [7:0]  snapshots,
   input  wire [3:0]  layers,
-  input  wire        repeat_enable,
+  input  wire        repeat_next,
   output reg         commit_error,
   input  wire        pop,
+  output reg         head_moved,
   output wire        available,
   output wire [31:0] head,
   output wire [1:0]  queued
@@ -22,10 +29,12 @@
   reg  [31:0] entry_0;
   reg  [31:0] entry_1;
   reg  [1:0]  count;
+  reg         departing;
   reg  [31:0] last_committed;
   reg         last_valid;
 
   wire        settings_valid;
+  wire [1:0]  occupied;
   wire        push;
   wire [31:0] descriptor;
   wire        entry_clk;
@@ -34,7 +43,8 @@
   assign settings_valid = shift != 5'b10000
                        && snapshots != 8'd0 && snapshots <= 8'd128
                        && layers != 4'd0 && layers <= 4'd8;
-  assign push = commit && reset_n && settings_valid && count != 2'd2;
+  assign occupied = count - {1'b0, departing};
+  assign push = commit && reset_n && settings_valid && !(count == 2'd2 && !departing);
 
   // Refusal flag has no reset of its own: it must report a commit that arrives during core reset
   always @(posedge clk) begin
@@ -42,20 +52,27 @@
   end
 
   // Queue
+  // A pop of the repeated descriptor (count 0) takes nothing from the queue.
   always @(posedge clk) begin
     if (!reset_n) begin
       count <= 2'd0;
+      departing <= 1'b0;
+      head_moved <= 1'b1;
       last_valid <= 1'b0;
     end else begin
-      count <= count + {1'b0, push} - {1'b0, pop && count != 2'd0};
+      count <= count + {1'b0, push} - {1'b0, departing};
+      departing <= pop && count != 2'd0;
+      head_moved <= push || departing;
       if (push)
         last_valid <= 1'b1;
     end
   end
 
+  // The entries hold their value unless written, so the gate opens for any commit rather than wait for
+  // the refusal checks.
   qrd_clock_gate u_entry_gate (
     .clk         (clk),
-    .enable      (push || (pop && count == 2'd2) || !reset_n),
+    .enable      (commit || departing || !reset_n),
     .test_enable (scan_en),
     .gated_clk   (entry_clk)
   );
@@ -63,16 +80,16 @@
   always @(posedge entry_clk) begin
     if (push)
       last_committed <= descriptor;
-    if (pop && count == 2'd2)
+    if (departing && count == 2'd2)
       entry_0 <= entry_1;
-    else if (push && (count == 2'd0 || (count == 2'd1 && pop)))
+    else if (push && occupied == 2'd0)
       entry_0 <= descriptor;
-    if (push && count == 2'd1 && !pop)
+    if (push && occupied == 2'd1)
       entry_1 <= descriptor;
   end
 
-  assign available = count != 2'd0 || (repeat_enable && last_valid);
+  assign available = count != 2'd0 || (repeat_next && last_valid);
   assign head = count != 2'd0 ? entry_0 : last_committed;
-  assign queued = count;
+  assign queued = occupied;
 
 endmodule
diff -ruN a/rtl/qrd_input_stage.v b/rtl/qrd_input_stage.v
--- a/rtl/qrd_input_stage.v
+++ b/rtl/qrd_input_stage.v
@@ -1,7 +1,8 @@
 // Snapshot and channel stream ports, input shift and conjugation, and buffer writes.
 // Group g takes buffer half g mod 2. Its first beat on either stream waits (ready low) until a
-// descriptor is offered and the half is free, and the group is opened, with its descriptor latched
-// for the half, in the next cycle. Snapshot beats pass the shift pipeline and are packed into one word
+// descriptor is offered and the half is free. The half's descriptor register follows the queue head
+// while the half waits, so it holds the head that the first beat saw, and the group is opened in the
+// next cycle. Snapshot beats pass the shift pipeline and are packed into one word
 // of (N + 3) / 4 samples for each of the four snapshot macros, channel beats pass a two-entry queue
 // into the channel buffer, and we count completed snapshots and channel vectors per half.
 module qrd_input_stage #(
@@ -22,10 +23,12 @@
 
   input  wire         descriptor_available,
   input  wire [31:0]  descriptor_head,
+  input  wire         descriptor_moved,
   output wire         descriptor_pop,
   output reg          stream_error,
 
   output reg  [2:0]   open_count,
+  output wire         group_opening,
   output wire [1:0]   snapshot_started,
   output wire [15:0]  snapshot_counts,
   output wire [7:0]   channel_counts,
@@ -70,6 +73,8 @@
   wire        can_open;
   wire        opening_now;
   reg         open_pending;
+  reg         half_moved;
+  wire        descriptor_load;
 
   // Snapshot stream
   reg  [2:0]  snap_group;
@@ -174,6 +179,9 @@
   wire        chan_queue_load;
 
   // Group opening, applied in the cycle after the opening beat
+  // The queue takes the departure at the opening beat's edge, and open_pending marks the group open in
+  // the cycle after. descriptor_available already holds CTRL.REPEAT as it stands after the coming edge,
+  // so a ready registered from it never offers a first beat that a CTRL write withdraws at that edge.
   assign open_half = open_count[0];
   assign can_open = !half_busy[open_half] && descriptor_available;
   assign snap_take = snap_valid && snap_ready;
@@ -181,9 +189,10 @@
   assign snap_group_open = snap_group != open_count;
   assign chan_group_open = chan_group != open_count;
   assign opening_now = (snap_take && !snap_group_open) || (chan_take && !chan_group_open);
-  assign descriptor_pop = open_pending;
+  assign descriptor_pop = opening_now;
+  assign group_opening = open_pending;
 
-  // The shift of a group that is being opened is still at the queue head. Its end needs no such
+  // The shift of a group that is being opened is at the queue head. Its end needs no such
   // choice, because a group's first beat never ends it.
   assign snap_shift = snap_group_open ? descriptor[snap_group[0]][19:15] : descriptor_head[19:15];
 
@@ -251,11 +260,13 @@
   always @(posedge clk) begin
     if (!reset_n) begin
       open_pending <= 1'b0;
+      half_moved <= 1'b1;
       open_count <= 3'd0;
       half_busy <= 2'b00;
       started <= 2'b00;
     end else begin
       open_pending <= opening_now;
+      half_moved <= open_pending || release_valid;
       if (release_valid)
         half_busy[release_half] <= 1'b0;
       if (open_pending) begin
@@ -269,7 +280,12 @@
   end
 
   // Descriptors and completed counts of each half
-  assign group_load = open_pending || snapshot_written || (queue_pop && queue_end_0) || !reset_n;
+  // The free half that opens next copies the queue head in the cycle after the head or the half has
+  // changed, so it always holds the head that a first beat sees. The load needs no term from the stream
+  // ports, which the one cycle from an input pin could not carry to every descriptor bit, and an idle
+  // core leaves the gate closed.
+  assign descriptor_load = !half_busy[open_half] && !open_pending && (descriptor_moved || half_moved);
+  assign group_load = descriptor_load || open_pending || snapshot_written || (queue_pop && queue_end_0) || !reset_n;
 
   qrd_clock_gate u_group_gate (
     .clk         (clk),
@@ -279,7 +295,7 @@
   );
 
   always @(posedge group_clk) begin
-    if (open_pending) begin
+    if (descriptor_load) begin
       descriptor[open_half] <= descriptor_head;
       final_snapshot[open_half] <= descriptor_head[26:20] - 7'd1;
       final_layer[open_half] <= descriptor_head[30:28] - 3'd1;
@@ -287,15 +303,14 @@
   end
 
   // Ready flags are registered, so a group's first and last beats each cost a cycle of ready low. The
-  // group state is one cycle late after an opening beat, which is harmless: the group can still be
-  // opened then, and no stream can reach the next group in that cycle. The channel port register and
-  // queue hold three beats.
+  // group counts as open from the cycle after its opening beat, while open_count follows one cycle
+  // later. The channel port register and queue hold three beats.
   assign snap_ready_next = !opening_now
                         && !(snap_take && snap_group_end)
-                        && (snap_group_open || can_open);
+                        && (snap_group_open || open_pending || can_open);
   assign chan_ready_next = !opening_now
                         && !(chan_take && chan_group_end)
-                        && (chan_group_open || can_open)
+                        && (chan_group_open || open_pending || can_open)
                         && (queue_count_next == 2'd0 || (queue_count_next == 2'd1 && !chan_take));
 
   always @(posedge clk) begin
diff -ruN a/rtl/qrd_output_stage.v b/rtl/qrd_output_stage.v
--- a/rtl/qrd_output_stage.v
+++ b/rtl/qrd_output_stage.v
@@ -23,8 +23,7 @@
   input  wire [7:0]   group_sequence,
   input  wire [7:0]   group_snapshots,
   input  wire [3:0]   group_layers,
-  input  wire         release_valid,
-  input  wire         release_half,
+  input  wire         forward_slot,
   input  wire [1:0]   half_saturated,
 
   input  wire [7:0]   weight_counts,
@@ -238,17 +237,19 @@
       {layers, snapshots, sequence_number} <= info[half];
   end
 
-  // Input saturation mark. The next group fills a snapshot half before this group's last header is
-  // sent, so the half's mark is copied into the group's record when the sequencer releases the half.
+  // Input saturation mark. A half's mark is final once the group's last snapshot has passed the shift,
+  // and layer 0's weights can leave before the half is released when a later channel vector is late. So
+  // the group's record follows its half's mark while the sequencer sends the group's forward vectors,
+  // and the next group in that half can only start after this group's last weight beat is issued.
   always @(posedge clk) begin
     if (!reset_n)
       record_saturated <= 2'b00;
-    else if (release_valid)
-      record_saturated[release_half] <= half_saturated[release_half];
+    else if (forward_slot)
+      record_saturated[group_half] <= half_saturated[group_half];
   end
 
-  // Each weight header comes after the group's release and reads the record. The factor header takes
-  // the copy made then, because the group after next may have released the half by that time.
+  // Each weight header reads the record. The factor header takes the copy made then, because the group
+  // after next may have started by that time.
   always @(posedge issue_clk) begin
     if (state == STATE_WEIGHT_HEADER)
       saturated <= record_saturated[half];
diff -ruN a/rtl/qrd_regs.v b/rtl/qrd_regs.v
--- a/rtl/qrd_regs.v
+++ b/rtl/qrd_regs.v
@@ -33,6 +33,7 @@
   output reg         irq,
 
   output reg         repeat_enable,
+  output wire        repeat_next,
   output reg  [14:0] noise,
   output reg  [4:0]  shift,
   output reg  [7:0]  snapshots,
@@ -168,6 +169,12 @@
     end
   end
 
+  // CTRL.REPEAT after the coming clk edge: config_clk runs at that edge when axi_clk does and a write
+  // is going, and the AXI reset clears it
+  assign repeat_next = !axi_reset_n ? 1'b0
+                     : (axi_phase && write_go && write_word == WORD_CTRL && write_strobe[0]) ? write_data[0]
+                     : repeat_enable;
+
   // Pulses to the core, one AXI cycle long
   always @(posedge axi_clk) begin
     if (!axi_reset_n) begin
diff -ruN a/rtl/qrd_sequencer.v b/rtl/qrd_sequencer.v
--- a/rtl/qrd_sequencer.v
+++ b/rtl/qrd_sequencer.v
@@ -19,6 +19,7 @@
   input  wire [63:0]  descriptors,
   output reg          release_valid,
   output wire         release_half,
+  output wire         forward_slot,
 
   output reg          snap_read_valid,
   output reg  [1:0]   snap_read_macro,
@@ -242,6 +243,7 @@
   end
 
   assign release_half = group_half;
+  assign forward_slot = slot_send && slot_phase == PHASE_FORWARD;
 
   // Buffer read requests; macro m is requested in slot cycle Pm+1
   always @(*) begin
diff -ruN a/rtl/qrd_top.v b/rtl/qrd_top.v
--- a/rtl/qrd_top.v
+++ b/rtl/qrd_top.v
@@ -60,6 +60,7 @@
 
   // Registers and descriptors
   wire         repeat_enable;
+  wire         repeat_next;
   wire [14:0]  noise;
   wire [4:0]   shift;
   wire [7:0]   snapshots;
@@ -75,15 +76,18 @@
   wire         descriptor_available;
   wire [31:0]  descriptor_head;
   wire         descriptor_pop;
+  wire         descriptor_moved;
 
   // Input stage and sequencer
   wire [2:0]   open_count;
+  wire         group_opening;
   wire [1:0]   snapshot_started;
   wire [15:0]  snapshot_counts;
   wire [7:0]   channel_counts;
   wire [63:0]  descriptors;
   wire         release_valid;
   wire         release_half;
+  wire         forward_slot;
   wire [1:0]   half_saturated;
   wire         snap_read_valid;
   wire [1:0]   snap_read_macro;
@@ -197,6 +201,7 @@
     .s_axi_rresp   (s_axi_rresp),
     .irq           (irq),
     .repeat_enable (repeat_enable),
+    .repeat_next   (repeat_next),
     .noise         (noise),
     .shift         (shift),
     .snapshots     (snapshots),
@@ -211,7 +216,7 @@
     .done_count    (done_count)
   );
 
-  assign busy = open_count != groups_done;
+  assign busy = open_count != groups_done || group_opening;
 
   qrd_descriptor_queue u_descriptor_queue (
     .clk           (clk),
@@ -222,9 +227,10 @@
     .shift         (shift),
     .snapshots     (snapshots),
     .layers        (layers),
-    .repeat_enable (repeat_enable),
+    .repeat_next   (repeat_next),
     .commit_error  (commit_error),
     .pop           (descriptor_pop),
+    .head_moved    (descriptor_moved),
     .available     (descriptor_available),
     .head          (descriptor_head),
     .queued        (queued)
@@ -244,9 +250,11 @@
     .chan_last            (chan_last),
     .descriptor_available (descriptor_available),
     .descriptor_head      (descriptor_head),
+    .descriptor_moved     (descriptor_moved),
     .descriptor_pop       (descriptor_pop),
     .stream_error         (stream_error),
     .open_count           (open_count),
+    .group_opening        (group_opening),
     .snapshot_started     (snapshot_started),
     .snapshot_counts      (snapshot_counts),
     .channel_counts       (channel_counts),
@@ -298,6 +306,7 @@
     .descriptors        (descriptors),
     .release_valid      (release_valid),
     .release_half       (release_half),
+    .forward_slot       (forward_slot),
     .snap_read_valid    (snap_read_valid),
     .snap_read_macro    (snap_read_macro),
     .snap_read_address  (snap_read_address),
@@ -461,8 +470,7 @@
     .group_sequence      (group_sequence),
     .group_snapshots     (group_snapshots),
     .group_layers        (group_layers),
-    .release_valid       (release_valid),
-    .release_half        (release_half),
+    .forward_slot        (forward_slot),
     .half_saturated      (half_saturated),
     .weight_counts       (weight_counts),
     .exponent_half       (exponent_half),

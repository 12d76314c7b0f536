diff -ruN a/tests/bench/bench_streams.svh b/tests/bench/bench_streams.svh
--- a/tests/bench/bench_streams.svh
+++ b/tests/bench/bench_streams.svh
@@ -10,6 +10,11 @@
 // of 0 or more if it were taken
 localparam logic [63:0] SNAP_IDLE_DATA = 64'h8000_8000_8000_8000;
 
+// A late vector waits this long after its group's layer 0 weights have been taken, and at most
+// LATE_WAIT_LIMIT cycles for them
+localparam int LATE_VECTOR_CYCLES = 200;
+localparam int LATE_WAIT_LIMIT = 4000;
+
 string case_dir = "tests/cases";
 int beams = 16;
 int half = 8;
@@ -143,11 +148,16 @@
 int plan_chan_delay [0:MAX_LAUNCHES-1];
 int plan_chan_gap [0:MAX_LAUNCHES-1];
 int plan_early_last [0:MAX_LAUNCHES-1];
+bit plan_chan_late [0:MAX_LAUNCHES-1];
 
 bit launch_started [0:MAX_LAUNCHES-1];
 bit launch_snap_sent [0:MAX_LAUNCHES-1];
 bit launch_done [0:MAX_LAUNCHES-1];
 longint first_snap_cycle [0:MAX_LAUNCHES-1];
+longint second_snap_cycle [0:MAX_LAUNCHES-1];
+longint first_chan_cycle [0:MAX_LAUNCHES-1];
+longint layer0_taken_cycle [0:MAX_LAUNCHES-1];
+longint late_vector_cycle [0:MAX_LAUNCHES-1];
 longint last_weight_cycle [0:MAX_LAUNCHES-1];
 longint done_cycle [0:MAX_LAUNCHES-1];
 int launch_beats_taken [0:MAX_LAUNCHES-1];
@@ -163,6 +173,10 @@
     launch_snap_sent[i] = 1'b0;
     launch_done[i] = 1'b0;
     first_snap_cycle[i] = -1;
+    second_snap_cycle[i] = -1;
+    first_chan_cycle[i] = -1;
+    layer0_taken_cycle[i] = -1;
+    late_vector_cycle[i] = -1;
     last_weight_cycle[i] = -1;
     done_cycle[i] = -1;
     launch_beats_taken[i] = 0;
@@ -178,6 +192,7 @@
   plan_chan_delay[launch] = -1;
   plan_chan_gap[launch] = 0;
   plan_early_last[launch] = -1;
+  plan_chan_late[launch] = 1'b0;
   plan_count++;
   return launch;
 endfunction
@@ -189,6 +204,10 @@
 int expect_mark [$];
 longint out_beats_seen = 0;
 
+// Output beats of one launch, kept for the edge tests that tell which descriptor a group ran on
+int capture_launch = -1;
+logic [65:0] captured_beats [$];
+
 localparam int MARK_LAST_WEIGHT = 1;
 localparam int MARK_GROUP_END = 2;
 
@@ -240,6 +259,9 @@
   index = expect_index.pop_front();
   mark = expect_mark.pop_front();
   launch_beats_taken[launch]++;
+  if (launch == capture_launch) begin
+    captured_beats.push_back(beat);
+  end
   if (beat !== wanted) begin
     fail($sformatf("output mismatch in launch %0d (case group %0d) beat %0d: got last=%b kind=%b data=%h, expected last=%b kind=%b data=%h",
                    launch, plan_group[launch], index, beat[65], beat[64], beat[63:0], wanted[65], wanted[64], wanted[63:0]));
@@ -301,6 +323,9 @@
       launch_started[launch] = 1'b1;
       first_snap_cycle[launch] = cycle;
     end
+    if (beat == 1) begin
+      second_snap_cycle[launch] = cycle;
+    end
   end
   snap_valid = 1'b0;
   snap_last = 1'b0;
@@ -310,7 +335,8 @@
 
 // Channel stream
 // A delay of zero or more holds the launch's vectors until its snapshots are all taken and then for
-// that many cycles more; a gap leaves valid low between vectors.
+// that many cycles more; a gap leaves valid low between vectors. A late launch holds its second vector
+// until its layer 0 weights have left the output port.
 task automatic send_channels(input int launch);
   int group = plan_group[launch];
   int beats = group_layers(group) * half;
@@ -329,6 +355,26 @@
       chan_valid = 1'b0;
       step(plan_chan_gap[launch]);
     end
+    if (beat == half && plan_chan_late[launch]) begin
+      int waited;
+      waited = 0;
+      chan_valid = 1'b0;
+      chan_last = 1'b0;
+      while (launch_beats_taken[launch] < 1 + half && waited < LATE_WAIT_LIMIT) begin
+        step();
+        waited++;
+        if (stream_abort) begin
+          return;
+        end
+      end
+      if (launch_beats_taken[launch] < 1 + half) begin
+        fail($sformatf("launch %0d: layer 0's weights not taken %0d cycles after the channel stream paused, so its late vector cannot follow them",
+                       launch, LATE_WAIT_LIMIT));
+      end
+      layer0_taken_cycle[launch] = cycle;
+      step(LATE_VECTOR_CYCLES);
+      late_vector_cycle[launch] = cycle;
+    end
     chan_valid = 1'b1;
     chan_data = case_chan[base + beat];
     chan_last = (beat == beats - 1);
@@ -342,6 +388,7 @@
     end while (!smp_chan_ready);
     if (beat == 0) begin
       launch_started[launch] = 1'b1;
+      first_chan_cycle[launch] = cycle;
     end
   end
   chan_valid = 1'b0;
diff -ruN a/tests/bench/bench_tests.svh b/tests/bench/bench_tests.svh
--- a/tests/bench/bench_tests.svh
+++ b/tests/bench/bench_tests.svh
@@ -1265,3 +1265,594 @@
   axi_write(REG_IRQ_ENABLE, 32'd0);
   finish_checks(3'b000);
 endtask
+
+// Group mark against a late channel vector
+// Layer 1's channel vector waits until layer 0's weights have left, so that layer 0's header goes out
+// before the sequencer releases the group's half.
+localparam logic [63:0] LATE_MARK_HEADER = 64'h0000_0203_0002_0009;
+
+task automatic late_vector_note(input int launch);
+  $display("launch %0d: layer 0's weights taken by cycle %0d, layer 1's vector offered at cycle %0d, last beat at cycle %0d",
+           launch, layer0_taken_cycle[launch], late_vector_cycle[launch], done_cycle[launch]);
+  if (late_vector_cycle[launch] < 0 || layer0_taken_cycle[launch] < 0) begin
+    fail($sformatf("launch %0d: layer 1's vector was not held back behind layer 0's weights", launch));
+  end
+endtask
+
+task automatic test_late_mark();
+  int launch;
+  start_test("late_vector", 10000);
+  if (case_out[out_offset[0]][63:0] != LATE_MARK_HEADER || !group_saturated(0) || group_saturated(1)) begin
+    fail($sformatf("the late_vector case gives layer 0's header %h and marks %b %b, expected %h and 1 0",
+                   case_out[out_offset[0]][63:0], group_saturated(0), group_saturated(1), LATE_MARK_HEADER));
+  end
+  launch = plan_add(0);
+  plan_chan_late[launch] = 1'b1;
+  axi_write(REG_IRQ_ENABLE, 32'h8);
+  fork
+    run_launches(0, 0, 8000);
+    irq_at_launch_end(0, 1'b1);
+  join
+  late_vector_note(0);
+  axi_write(REG_IRQ_ENABLE, 32'd0);
+  finish_checks(3'b001);
+endtask
+
+// A marked group, a clean one in the other half, then a clean one with a late vector in the marked
+// group's half
+task automatic test_late_clean();
+  start_test("late_vector", 14000);
+  void'(plan_add(0));
+  void'(plan_add(1));
+  void'(plan_add(1));
+  plan_chan_late[2] = 1'b1;
+  fork
+    commit_and_check(0, plan_count - 1);
+    snapshot_driver(0, plan_count - 1);
+    channel_driver(0, plan_count - 1);
+  join
+  wait_outputs(8000);
+  late_vector_note(2);
+  finish_checks(3'b000);
+endtask
+
+// First beats against COMMIT and CTRL writes at the same clk edge
+// Case descriptor_pair holds A = {1000, -1, 2, 2} in group 0 and B = {2000, 0, 2, 2} in group 1, on
+// the same data. X names the edge at which a group's first beat is taken, or would be, and the
+// bench's cycle count after an edge is that edge's number.
+localparam int PAIR_A = 0;
+localparam int PAIR_B = 1;
+localparam int FIRST_BEAT_HOLD_CYCLES = 40;
+localparam int SNAPSHOT_BEHIND_CYCLES = 8;
+
+function automatic string edge_name(input int offset);
+  if (offset == 0) begin
+    return "X";
+  end
+  if (offset > 0) begin
+    return $sformatf("X+%0d", offset);
+  end
+  return $sformatf("X-%0d", -offset);
+endfunction
+
+// Returns one skew after the clk edge before the one at which the AXI write now offered is taken.
+task automatic wait_write_taken();
+  while (!(s_axi_aclken && s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready)) begin
+    step();
+  end
+endtask
+
+// Offers the launch's first channel beat for the given edge and its first snapshot beat snapshot_delay
+// cycles later, and sends the rest of the launch
+task automatic offer_launch_at(input int launch, input longint edge_cycle, input int snapshot_delay = 0);
+  if (cycle > edge_cycle - 1) begin
+    fail($sformatf("launch %0d: edge %0d for its first beats has passed (cycle %0d)", launch, edge_cycle, cycle));
+  end
+  while (cycle < edge_cycle - 1) begin
+    step();
+  end
+  fork
+    begin
+      if (snapshot_delay > 0) begin
+        step(snapshot_delay);
+      end
+      snapshot_driver(launch, launch);
+    end
+    channel_driver(launch, launch);
+  join
+endtask
+
+function automatic void first_beats_at(input int launch, input longint edge_cycle, input string what,
+                                       input int snapshot_delay = 0);
+  if (first_snap_cycle[launch] != edge_cycle + snapshot_delay || first_chan_cycle[launch] != edge_cycle) begin
+    fail($sformatf("%s: first beats taken at edges %0d (snapshot) and %0d (channel), intended %0d and %0d",
+                   what, first_snap_cycle[launch], first_chan_cycle[launch], edge_cycle + snapshot_delay, edge_cycle));
+  end
+endfunction
+
+// Which descriptor of the pair the captured launch ran on; the sequence field is not compared.
+function automatic string pair_outcome();
+  int count = group_out_beats(PAIR_A);
+  int as_a = 0;
+  int as_b = 0;
+  if (captured_beats.size() != count) begin
+    return $sformatf("an incomplete group (%0d of %0d beats)", captured_beats.size(), count);
+  end
+  for (int index = 0; index < count; index++) begin
+    logic [65:0] beat_a = case_out[out_offset[PAIR_A] + index];
+    logic [65:0] beat_b = case_out[out_offset[PAIR_B] + index];
+    if (beat_a[64]) begin
+      beat_a[31:24] = captured_beats[index][31:24];
+      beat_b[31:24] = captured_beats[index][31:24];
+    end
+    as_a += (captured_beats[index] === beat_a);
+    as_b += (captured_beats[index] === beat_b);
+  end
+  if (as_a == count) begin
+    return "A";
+  end
+  if (as_b == count) begin
+    return "B";
+  end
+  return $sformatf("a mixture (%0d of %0d beats as for A, %0d as for B)", as_a, count, as_b);
+endfunction
+
+task automatic run_pair_launch(input int group);
+  int launch = plan_add(group, 1'b0);
+  fork
+    snapshot_driver(launch, launch);
+    channel_driver(launch, launch);
+  join
+  wait_outputs(4000);
+endtask
+
+task automatic abandon_launch(input int launch);
+  stream_abort = 1'b1;
+  rst_n = 1'b0;
+  step(2);
+  stream_abort = 1'b0;
+  step(6);
+  rst_n = 1'b1;
+  core_reset_seen();
+  $display("launch %0d abandoned with a core reset", launch);
+endtask
+
+// REPEAT supplies A with the queue empty, and a COMMIT of B acts lead edges before X. The group runs
+// on B when the COMMIT acts before X and on A otherwise, with B left queued.
+task automatic commit_at_first_beat(input int lead, input int snapshot_delay = 0);
+  int launch;
+  longint commit_edge = -1;
+  longint response_edge = -1;
+  longint beat_edge = -1;
+  string what;
+  string outcome;
+  string wanted = "A";
+  bit wanted_b = (lead > 0);
+  what = $sformatf("COMMIT acting at %s", edge_name(-lead));
+  if (snapshot_delay > 0) begin
+    what = {what, ", channel stream first"};
+  end
+  if (wanted_b) begin
+    wanted = "B";
+  end
+
+  commit_descriptor(case_config[PAIR_A]);
+  run_pair_launch(PAIR_A);
+  program_descriptor(case_config[PAIR_B]);
+  axi_settle();
+  check_register(REG_STATUS, status_word(1'b0, 0, groups_done), 32'hFFFF_FFFF, {what, ": STATUS before"});
+
+  launch = plan_add(wanted_b ? PAIR_B : PAIR_A, 1'b0);
+  capture_launch = launch;
+  captured_beats.delete();
+  fork
+    axi_write(REG_COMMIT, 32'd1);
+    begin
+      // AW and W are taken at the next edge, bvalid rises two cycles later and the COMMIT acts in the
+      // core one axi_clk edge after that
+      wait_write_taken();
+      commit_edge = cycle + 5;
+      beat_edge = commit_edge + lead;
+      offer_launch_at(launch, beat_edge, snapshot_delay);
+    end
+    begin
+      while (!s_axi_bvalid) begin
+        step();
+      end
+      response_edge = cycle;
+    end
+  join
+  wait_outputs(4000);
+  capture_launch = -1;
+  outcome = pair_outcome();
+  $display("%s: bvalid rose at edge %0d, COMMIT acting at edge %0d, first beats taken at edges %0d (snapshot) and %0d (channel), group ran on %s",
+           what, response_edge, commit_edge, first_snap_cycle[launch], first_chan_cycle[launch], outcome);
+  if (response_edge + 2 != commit_edge) begin
+    fail($sformatf("%s: bvalid rose at edge %0d, so the COMMIT did not act at the intended edge %0d", what,
+                   response_edge, commit_edge));
+  end
+  first_beats_at(launch, beat_edge, what, snapshot_delay);
+  if (outcome != wanted) begin
+    fail($sformatf("%s: the group ran on %s, expected %s alone", what, outcome, wanted));
+  end
+  axi_settle();
+  check_register(REG_STATUS, status_word(1'b0, wanted_b ? 0 : 1, groups_done), 32'hFFFF_FFFF,
+                 {what, ": STATUS after the group"});
+  check_register(REG_IRQ_STATUS, 32'd0, 32'h4, {what, ": COMMIT_ERROR"});
+
+  // B, queued or repeated, serves the next group
+  run_pair_launch(PAIR_B);
+endtask
+
+task automatic test_commit_edge();
+  start_test("descriptor_pair", 40000);
+  axi_write(REG_CTRL, 32'd1);
+  for (int lead = 2; lead >= -2; lead--) begin
+    commit_at_first_beat(lead);
+  end
+  commit_at_first_beat(1, SNAPSHOT_BEHIND_CYCLES);
+  commit_at_first_beat(0, SNAPSHOT_BEHIND_CYCLES);
+  axi_write(REG_CTRL, 32'd0);
+  finish_checks(3'b001);
+endtask
+
+// Queue against a group's first beat
+// The bench keeps the queue's case groups in pair_queued, so that each group is checked against the
+// descriptor that it should have taken.
+int pair_queued [$];
+
+task automatic fill_pair_queue(input string what);
+  program_descriptor(case_config[PAIR_A]);
+  while (pair_queued.size() < 2) begin
+    axi_write(REG_COMMIT, 32'd1);
+    pair_queued.push_back(PAIR_A);
+  end
+  axi_settle();
+  check_register(REG_STATUS, status_word(1'b0, 2, groups_done), 32'hFFFF_FFFF, {what, ": STATUS before"});
+  check_register(REG_IRQ_STATUS, 32'd0, 32'h4, {what, ": COMMIT_ERROR before"});
+endtask
+
+// Two descriptors queued, STATUS sampled offset edges after X
+task automatic status_after_first_beat(input int offset);
+  int launch;
+  logic [31:0] value;
+  logic [31:0] expected;
+  longint sample_edge = -1;
+  longint response_edge = -1;
+  longint beat_edge = -1;
+  string what = $sformatf("STATUS sampled at %s", edge_name(offset));
+
+  fill_pair_queue(what);
+  launch = plan_add(pair_queued.pop_front(), 1'b0);
+  expected = (offset >= 1) ? status_word(1'b1, 1, groups_done) : status_word(1'b0, 2, groups_done);
+  fork
+    axi_read(REG_STATUS, value);
+    begin
+      // AR is taken at the next edge, and STATUS is sampled at the axi_clk edge after that, at which
+      // rvalid rises
+      while (!(s_axi_aclken && s_axi_arvalid && s_axi_arready)) begin
+        step();
+      end
+      sample_edge = cycle + 3;
+      beat_edge = sample_edge - offset;
+      offer_launch_at(launch, beat_edge);
+    end
+    begin
+      while (!s_axi_rvalid) begin
+        step();
+      end
+      response_edge = cycle;
+    end
+  join
+  $display("%s: rvalid rose at edge %0d, first beats taken at edges %0d and %0d, STATUS %h",
+           what, response_edge, first_snap_cycle[launch], first_chan_cycle[launch], value);
+  if (response_edge != sample_edge) begin
+    fail($sformatf("%s: rvalid rose at edge %0d, so STATUS was not sampled at the intended edge %0d", what,
+                   response_edge, sample_edge));
+  end
+  first_beats_at(launch, beat_edge, what);
+  if (value !== expected) begin
+    fail($sformatf("%s: STATUS reads %h, expected %h", what, value, expected));
+  end
+  wait_outputs(4000);
+endtask
+
+// Two descriptors queued, a COMMIT of B acting offset edges after X
+task automatic commit_after_first_beat(input int offset);
+  int launch;
+  longint commit_edge = -1;
+  longint response_edge = -1;
+  longint beat_edge = -1;
+  bit accepted = (offset >= 1);
+  string what = $sformatf("COMMIT acting at %s with two queued", edge_name(offset));
+
+  fill_pair_queue(what);
+  launch = plan_add(pair_queued.pop_front(), 1'b0);
+  program_descriptor(case_config[PAIR_B]);
+  fork
+    axi_write(REG_COMMIT, 32'd1);
+    begin
+      wait_write_taken();
+      commit_edge = cycle + 5;
+      beat_edge = commit_edge - offset;
+      offer_launch_at(launch, beat_edge);
+    end
+    begin
+      while (!s_axi_bvalid) begin
+        step();
+      end
+      response_edge = cycle;
+    end
+  join
+  if (accepted) begin
+    pair_queued.push_back(PAIR_B);
+  end
+  $display("%s: bvalid rose at edge %0d, COMMIT acting at edge %0d, first beats taken at edges %0d and %0d",
+           what, response_edge, commit_edge, first_snap_cycle[launch], first_chan_cycle[launch]);
+  if (response_edge + 2 != commit_edge) begin
+    fail($sformatf("%s: bvalid rose at edge %0d, so the COMMIT did not act at the intended edge %0d", what,
+                   response_edge, commit_edge));
+  end
+  first_beats_at(launch, beat_edge, what);
+  axi_settle();
+  check_register(REG_IRQ_STATUS, accepted ? 32'd0 : 32'd4, 32'h4, {what, ": COMMIT_ERROR"});
+  check_register(REG_STATUS, status_word(1'b1, accepted ? 2 : 1, groups_done), 32'h0000_FF0C, {what, ": QUEUED"});
+  axi_write(REG_IRQ_STATUS, 32'd4);
+  wait_outputs(4000);
+endtask
+
+task automatic test_queue_edge();
+  start_test("descriptor_pair", 30000);
+  pair_queued.delete();
+  for (int offset = -1; offset <= 2; offset++) begin
+    status_after_first_beat(offset);
+  end
+  for (int offset = -1; offset <= 2; offset++) begin
+    commit_after_first_beat(offset);
+  end
+
+  // The queued descriptors, B among them, serve the last groups
+  while (pair_queued.size() != 0) begin
+    run_pair_launch(pair_queued.pop_front());
+  end
+  finish_checks(3'b001);
+endtask
+
+// REPEAT supplies A with the queue empty, and CTRL = 0 acts offset edges after X. Before X the first
+// beats wait for a COMMIT, which brings B. At X or after it the group runs on A, and snapshot beat 1
+// is taken two edges after beat 0.
+task automatic repeat_cleared_at(input int offset);
+  int launch;
+  longint ctrl_edge = -1;
+  longint response_edge = -1;
+  longint beat_edge = -1;
+  longint commit_edge = -1;
+  bit held = (offset < 0);
+  bit abandoned = 1'b0;
+  string what = $sformatf("CTRL = 0 acting at %s", edge_name(offset));
+
+  commit_descriptor(case_config[PAIR_A]);
+  axi_write(REG_CTRL, 32'd1);
+  run_pair_launch(PAIR_A);
+  program_descriptor(case_config[PAIR_B]);
+  axi_settle();
+  check_register(REG_STATUS, status_word(1'b0, 0, groups_done), 32'hFFFF_FFFF, {what, ": STATUS before"});
+
+  launch = plan_add(held ? PAIR_B : PAIR_A, 1'b0);
+  fork
+    axi_write(REG_CTRL, 32'd0);
+    begin
+      // AW and W are taken at the next edge and CTRL changes two cycles later, as bvalid rises
+      wait_write_taken();
+      ctrl_edge = cycle + 3;
+      beat_edge = ctrl_edge - offset;
+      fork
+        offer_launch_at(launch, beat_edge);
+        if (held) begin
+          while (cycle < beat_edge) begin
+            step();
+          end
+          repeat (FIRST_BEAT_HOLD_CYCLES) begin
+            if (launch_started[launch]) begin
+              break;
+            end
+            step();
+          end
+          if (launch_started[launch]) begin
+            fail($sformatf("%s: first beats taken at edges %0d and %0d with REPEAT cleared at edge %0d and the queue empty",
+                           what, first_snap_cycle[launch], first_chan_cycle[launch], ctrl_edge));
+            abandon_launch(launch);
+            abandoned = 1'b1;
+          end else begin
+            // The B handshake that ends the write is at the edge at which the COMMIT acts.
+            axi_write(REG_COMMIT, 32'd1);
+            commit_edge = last_response_cycle;
+          end
+        end
+      join
+    end
+    begin
+      while (!s_axi_bvalid) begin
+        step();
+      end
+      response_edge = cycle;
+    end
+  join
+  if (abandoned) begin
+    return;
+  end
+  wait_outputs(4000);
+  $display("%s: bvalid rose at edge %0d, first beats offered for edge %0d and taken at edges %0d and %0d, snapshot beat 1 at %0d",
+           what, response_edge, beat_edge, first_snap_cycle[launch], first_chan_cycle[launch],
+           second_snap_cycle[launch]);
+  if (response_edge != ctrl_edge) begin
+    fail($sformatf("%s: bvalid rose at edge %0d, so CTRL did not change at the intended edge %0d", what,
+                   response_edge, ctrl_edge));
+  end
+  if (held) begin
+    $display("%s: COMMIT of B acting at edge %0d", what, commit_edge);
+    if (first_snap_cycle[launch] <= commit_edge || first_chan_cycle[launch] <= commit_edge) begin
+      fail($sformatf("%s: first beats taken at edges %0d and %0d, not after the COMMIT acted at edge %0d", what,
+                     first_snap_cycle[launch], first_chan_cycle[launch], commit_edge));
+    end
+  end else begin
+    first_beats_at(launch, beat_edge, what);
+    if (second_snap_cycle[launch] != first_snap_cycle[launch] + 2) begin
+      fail($sformatf("%s: snapshot beat 1 taken at edge %0d, beat 0 at %0d, so beat 1 was held %0d cycles",
+                     what, second_snap_cycle[launch], first_snap_cycle[launch],
+                     second_snap_cycle[launch] - first_snap_cycle[launch] - 1));
+    end
+  end
+  axi_settle();
+  check_register(REG_STATUS, status_word(1'b0, 0, groups_done), 32'hFFFF_FFFF, {what, ": STATUS after"});
+  check_register(REG_CTRL, 32'd0, 32'hFFFF_FFFF, {what, ": CTRL after"});
+endtask
+
+task automatic test_repeat_edge();
+  start_test("descriptor_pair", 20000);
+  for (int offset = -2; offset <= 1; offset++) begin
+    repeat_cleared_at(offset);
+  end
+  finish_checks(3'b001);
+endtask
+
+// COMMIT at a first beat, with the next group opening before the first has released its half
+// Case descriptor_counts holds A = {1858, -1, 3, 1} in group 0 and B = {2951, 0, 2, 2} in group 1.
+// Group g runs on A with B queued at its first beat, and the channel stream goes straight on into
+// group g+1 while g's snapshots still arrive, so only B's counts can end g+1's streams in place.
+localparam int COUNTS_A = 0;
+localparam int COUNTS_B = 1;
+localparam int COUNTS_STREAM_CYCLES = 400;
+
+// Offers launches first to last back to back on both streams, the first one's beats for the given
+// edge. Streams not all taken within limit cycles are abandoned with a core reset.
+task automatic offer_launches_at(input int first, input int last, input longint edge_cycle, input int limit);
+  bit sent = 1'b0;
+  int waited = 0;
+  if (cycle > edge_cycle - 1) begin
+    fail($sformatf("launch %0d: edge %0d for its first beats has passed (cycle %0d)", first, edge_cycle, cycle));
+  end
+  while (cycle < edge_cycle - 1) begin
+    step();
+  end
+  fork
+    begin
+      fork
+        snapshot_driver(first, last);
+        channel_driver(first, last);
+      join
+      sent = 1'b1;
+    end
+    begin
+      while (!sent && waited < limit) begin
+        step();
+        waited++;
+      end
+      if (!sent) begin
+        fail($sformatf("launches %0d to %0d: streams not all taken %0d cycles after edge %0d", first, last,
+                       limit, edge_cycle));
+        abandon_launch(last);
+      end
+    end
+  join
+endtask
+
+task automatic test_commit_counts();
+  int first;
+  int second;
+  int done_before;
+  int waited = 0;
+  longint commit_edge = -1;
+  longint response_edge = -1;
+  longint queued_edge = -1;
+  longint opened_edge = -1;
+  longint snapshots_end;
+  logic [31:0] queued_status = '0;
+  logic [31:0] opened_status = '0;
+  string what = "COMMIT of B acting at X";
+
+  start_test("descriptor_counts", 12000);
+  if (group_snapshots(COUNTS_A) == group_snapshots(COUNTS_B) || group_layers(COUNTS_A) == group_layers(COUNTS_B)) begin
+    fail($sformatf("the descriptor_counts case gives A S %0d L %0d and B S %0d L %0d, unequal counts are needed",
+                   group_snapshots(COUNTS_A), group_layers(COUNTS_A), group_snapshots(COUNTS_B),
+                   group_layers(COUNTS_B)));
+  end
+
+  // Group g-1 on A, then B programmed
+  axi_write(REG_CTRL, 32'd1);
+  commit_descriptor(case_config[COUNTS_A]);
+  run_pair_launch(COUNTS_A);
+  program_descriptor(case_config[COUNTS_B]);
+  axi_settle();
+  check_register(REG_STATUS, status_word(1'b0, 0, groups_done), 32'hFFFF_FFFF, {what, ": STATUS before"});
+
+  // Groups g and g+1
+  first = plan_add(COUNTS_A, 1'b0);
+  second = plan_add(COUNTS_B, 1'b0);
+  done_before = groups_done;
+  fork
+    begin
+      axi_write(REG_COMMIT, 32'd1);
+      axi_read(REG_STATUS, queued_status);
+      queued_edge = last_read_accept_cycle + 2;
+      while (!launch_started[second] && waited < COUNTS_STREAM_CYCLES) begin
+        step();
+        waited++;
+      end
+      axi_read(REG_STATUS, opened_status);
+      opened_edge = last_read_accept_cycle + 2;
+    end
+    begin
+      // The write is taken at the next edge, and the COMMIT acts four cycles after that one
+      wait_write_taken();
+      commit_edge = cycle + 5;
+      offer_launches_at(first, second, commit_edge, COUNTS_STREAM_CYCLES);
+    end
+    begin
+      int edges = 0;
+      while (!s_axi_bvalid && edges < COUNTS_STREAM_CYCLES) begin
+        step();
+        edges++;
+      end
+      response_edge = s_axi_bvalid ? cycle : -1;
+    end
+  join
+
+  // Group g's last snapshot beat cannot be taken before this edge, and g keeps its half until then
+  snapshots_end = first_snap_cycle[first] + group_snapshots(COUNTS_A) * half - 1;
+  $display("%s: bvalid rose at edge %0d, COMMIT acting at edge %0d, group g's first beats taken at edges %0d (snapshot) and %0d (channel)",
+           what, response_edge, commit_edge, first_snap_cycle[first], first_chan_cycle[first]);
+  $display("%s: group g+1's first beats taken at %s (channel) and %s (snapshot), group g's last snapshot beat at %s or later",
+           what, edge_name(first_chan_cycle[second] - commit_edge), edge_name(first_snap_cycle[second] - commit_edge),
+           edge_name(snapshots_end - commit_edge));
+  $display("%s: STATUS sampled at %s reads %h, at %s reads %h", what, edge_name(queued_edge - commit_edge),
+           queued_status, edge_name(opened_edge - commit_edge), opened_status);
+  if (response_edge + 2 != commit_edge) begin
+    fail($sformatf("%s: bvalid rose at edge %0d, so the COMMIT did not act at the intended edge %0d", what,
+                   response_edge, commit_edge));
+  end
+  first_beats_at(first, commit_edge, what);
+  if (first_chan_cycle[second] < 0 || first_chan_cycle[second] >= snapshots_end) begin
+    fail($sformatf("%s: group g+1's first channel beat taken at edge %0d, not before edge %0d, so group g may have released its half",
+                   what, first_chan_cycle[second], snapshots_end));
+  end
+  if (queued_edge <= commit_edge || queued_edge > first_chan_cycle[second] || opened_edge <= first_chan_cycle[second]) begin
+    fail($sformatf("%s: STATUS sampled at edges %0d and %0d, intended after X and up to group g+1's first beat at %0d, then after it",
+                   what, queued_edge, opened_edge, first_chan_cycle[second]));
+  end
+  if (queued_status !== status_word(1'b1, 1, done_before)) begin
+    fail($sformatf("%s: STATUS reads %h with B queued, expected %h", what, queued_status,
+                   status_word(1'b1, 1, done_before)));
+  end
+  if (opened_status !== status_word(1'b1, 0, done_before)) begin
+    fail($sformatf("%s: STATUS reads %h once group g+1 has its first beat, expected %h", what, opened_status,
+                   status_word(1'b1, 0, done_before)));
+  end
+  axi_settle();
+  check_register(REG_IRQ_STATUS, 32'd0, 32'h6, {what, ": STREAM_ERROR and COMMIT_ERROR after the streams"});
+
+  // Group g on A and g+1 on B, beat for beat against the model
+  wait_outputs(4000);
+  axi_write(REG_CTRL, 32'd0);
+  finish_checks(3'b001);
+endtask
diff -ruN a/tests/bench/run.sh b/tests/bench/run.sh
--- a/tests/bench/run.sh
+++ b/tests/bench/run.sh
@@ -7,7 +7,8 @@
 build=${BENCH_BUILD:-build/bench}
 jobs=${BENCH_JOBS:-8}
 all_tests="workload lone small full interferer mixed reprogram resets pressure registers
-  version clip_shift clip_negate clip_repeat clip_last clip_collide clip_irq clip_resets array_range clip_stall"
+  version clip_shift clip_negate clip_repeat clip_last clip_collide clip_irq clip_resets array_range clip_stall
+  late_mark late_clean commit_edge queue_edge repeat_edge commit_counts"
 
 rebuild=1
 if [ "$1" = "-n" ]; then
diff -ruN a/tests/cases/descriptor_counts.cfg b/tests/cases/descriptor_counts.cfg
--- a/tests/cases/descriptor_counts.cfg
+++ b/tests/cases/descriptor_counts.cfg
@@ -0,0 +1,3 @@
+// Generated by model/gen_cases.py (case descriptor_counts, seed 119); do not edit.
+0000000103ff0742
+0000000202000b87
diff -ruN a/tests/cases/descriptor_counts.chan b/tests/cases/descriptor_counts.chan
--- a/tests/cases/descriptor_counts.chan
+++ b/tests/cases/descriptor_counts.chan
@@ -0,0 +1,19 @@
+// Generated by model/gen_cases.py (case descriptor_counts, seed 119); do not edit.
+d5ce0eabd84ecfa9
+fd8121d3eb6e2ce4
+f0d10f5df27fedad
+ded9080603f7dbb7
+f720dfca3cac2020
+e8b0f375d4b5128b
+08e4320a2b1dc6d8
+2de7c9b61169e0aa
+f5ecc4eb191b186f
+d5552b83d6711c7d
+0e0d2af03bc6dcab
+d45ac9f1dc26055a
+00f8e0e1d07fd1ce
+fbd2e3c435c80198
+ed941e65fc4bc310
+10f433270d3e1e2d
+d97b1e3be0c42e5f
+1c24defac68af9fd
diff -ruN a/tests/cases/descriptor_counts.len b/tests/cases/descriptor_counts.len
--- a/tests/cases/descriptor_counts.len
+++ b/tests/cases/descriptor_counts.len
@@ -0,0 +1,5 @@
+// Generated by model/gen_cases.py (case descriptor_counts, seed 119); do not edit.
+00000002
+0000001e
+00000012
+000000a7
diff -ruN a/tests/cases/descriptor_counts.out b/tests/cases/descriptor_counts.out
--- a/tests/cases/descriptor_counts.out
+++ b/tests/cases/descriptor_counts.out
@@ -0,0 +1,168 @@
+// Generated by model/gen_cases.py (case descriptor_counts, seed 119); do not edit.
+10000010300000008
+0cad11d46ea92e315
+0fcd21118f7ea04af
+009751011e196e6f8
+0ddb216c1f8affccc
+0f3a3f994441317db
+0032efb48cb36e150
+10000010300010000
+0f6f2ff5400001826
+0fc36fc7af093f9e1
+0f77b029008fd04de
+003130c7e0d8a02e7
+0060a08dff80303ff
+0fdb00bacf18ae93b
+00000175f00000000
+001eef28403b0ef18
+0fbba02660b02f982
+00bbc0110f3430b58
+0f9b200040fdc0023
+0f575f935f9b1fba4
+00000000000000000
+0fdce086300000d22
+0034cfa9702660065
+0016ff9e50228fd23
+0fbd30470fdc60468
+005a30273000405c1
+00000000000000000
+000000c6800000000
+0fd26f61305fcfd27
+0fe5ff6e503ce048a
+0fb890f64015a02dd
+0023b02e8032fffa9
+00000000000000000
+00000000000000000
+00598ffc200000b2d
+003840365fbebff01
+0f916f958fcb601e3
+0fef6ff6401930007
+00000000000000000
+00000000000000000
+000000a5c00000000
+0005404030003fc58
+004f3f9ebff85ff4b
+00094ff40fc750075
+00000000000000000
+00000000000000000
+00000000000000000
+0005efde60000097d
+0fcec030d00c5fead
+0fddf00cd0193ff23
+00000000000000000
+00000000000000000
+00000000000000000
+00000092b00000000
+00160fd63fedf005d
+0ffa8ffbeff15fdcd
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+0ff75009600000848
+000f4ffe4ff54ffa2
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+0000009ba00000000
+0002500f4005dfe8c
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+000cdff96000008dd
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+2000007d900000000
+10000020201000007
+0120411bb21e6cf15
+03300c7330ae1e638
+0049bdb52180801e8
+0d352186edf591fd3
+0f8ab2cdf4065e048
+0c49fca1af2b40808
+10000020201000106
+00724e31c8ce4a9bf
+03782e7322ad5f995
+0e1341cd4d74eaed2
+005792a44249ef2fc
+0d8575511c9d0ff4c
+03fc0e7368a0feaa4
+10000020201010000
+00826e0f6000016be
+0f67ee5d4034e188f
+0ee25027f06cbf98b
+01f9bfda50aeafa9e
+0052a091d1220fafc
+0034e095ef0e7f3b9
+000002b1600000000
+0f2c206280b34fedf
+013ebe56e00e02311
+006be05ff0d42e957
+0df6ffc0f0fbfe725
+0e74207ee191efeb9
+00000000000000000
+0fae9ee4800001668
+005d1fa7cf9d40a8e
+010df0a9212b3fc82
+0f6a9f9df17d2fe79
+0f4720025043ffdf7
+00000000000000000
+000000ffd00000000
+0fd0c012e03ddfcc8
+0faa1f9fbf830ff0c
+002bb03a9f665fdad
+004700176fe490021
+00000000000000000
+00000000000000000
+00363fa4d00000f9f
+003bf03260491fc05
+0f94eff3205adfc1b
+0fa6201c504c3fead
+00000000000000000
+00000000000000000
+000000dc600000000
+0fd6cfe7bfecb02ac
+0039dfe71fe4902ae
+00271fd9afdb7025a
+00000000000000000
+00000000000000000
+00000000000000000
+0fd45029300000daa
+001f3fe31ff7104d5
+000a9fd7fffdf0134
+00000000000000000
+00000000000000000
+00000000000000000
+000000dc500000000
+0fee3fed9020502c9
+0fe4aff2301b5ff8d
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00170fec600000d6c
+00072fe4dffbe00a9
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+000000c9900000000
+0009f0192ff85fe5b
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00008fecf00000c51
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+200000c2000000000
diff -ruN a/tests/cases/descriptor_counts.snap b/tests/cases/descriptor_counts.snap
--- a/tests/cases/descriptor_counts.snap
+++ b/tests/cases/descriptor_counts.snap
@@ -0,0 +1,31 @@
+// Generated by model/gen_cases.py (case descriptor_counts, seed 119); do not edit.
+1003ec42f30d1c08
+0b5403391c5e12ee
+fc71111c04281106
+fc251a9ae5d3e7b2
+ec2cf0521e70091c
+f29214a91cf4f0f2
+e1fc0611fee6ee3f
+18f2f1200deafab2
+e4a90f9f10bffc4c
+ee18f67b0ae50c21
+1480e190fe4ae91b
+0f3801f6020c1bb6
+1a6efb671d32004c
+ee56efdee3b4e7a6
+ff05f930ffab1ef3
+07561cdf1d140306
+1212ec8f03ed070e
+0ecceb9ae128e4c2
+e206e0fa09ac033f
+e287fb191898fd90
+1bd0083af1f0e301
+050209a911c01720
+e82810e1157a1c4b
+eb8702181040f13e
+1d1cf94af2ccf5b6
+04261745f713eb85
+fcbe1b670a5fea99
+1dd8e6aa146909af
+e96cf7bd1b240560
+ec86f1b30ce0153b
diff -ruN a/tests/cases/descriptor_pair.cfg b/tests/cases/descriptor_pair.cfg
--- a/tests/cases/descriptor_pair.cfg
+++ b/tests/cases/descriptor_pair.cfg
@@ -0,0 +1,3 @@
+// Generated by model/gen_cases.py (case descriptor_pair, seed 118); do not edit.
+0000000202ff03e8
+00000002020007d0
diff -ruN a/tests/cases/descriptor_pair.chan b/tests/cases/descriptor_pair.chan
--- a/tests/cases/descriptor_pair.chan
+++ b/tests/cases/descriptor_pair.chan
@@ -0,0 +1,25 @@
+// Generated by model/gen_cases.py (case descriptor_pair, seed 118); do not edit.
+29e82abb08b6c96e
+ebf031aeef8b13c1
+f912fbbd0baa235c
+e228d9dafb0ccc85
+146d171a2c8e2f2f
+fe1d242c3e40c1a2
+c9f9c26cfc99cb9c
+e12f3694d38634db
+2ed3275ff430efb3
+2dc1d876d6aedd73
+d2eae4ede4a6257d
+e186309a3c33cbe7
+29e82abb08b6c96e
+ebf031aeef8b13c1
+f912fbbd0baa235c
+e228d9dafb0ccc85
+146d171a2c8e2f2f
+fe1d242c3e40c1a2
+c9f9c26cfc99cb9c
+e12f3694d38634db
+2ed3275ff430efb3
+2dc1d876d6aedd73
+d2eae4ede4a6257d
+e186309a3c33cbe7
diff -ruN a/tests/cases/descriptor_pair.len b/tests/cases/descriptor_pair.len
--- a/tests/cases/descriptor_pair.len
+++ b/tests/cases/descriptor_pair.len
@@ -0,0 +1,5 @@
+// Generated by model/gen_cases.py (case descriptor_pair, seed 118); do not edit.
+00000002
+00000018
+00000018
+000000ae
diff -ruN a/tests/cases/descriptor_pair.out b/tests/cases/descriptor_pair.out
--- a/tests/cases/descriptor_pair.out
+++ b/tests/cases/descriptor_pair.out
@@ -0,0 +1,175 @@
+// Generated by model/gen_cases.py (case descriptor_pair, seed 118); do not edit.
+1000002020000000a
+0371225ba0d4ed5bc
+0efa81c6204a40e20
+0fe1ee7cefc1818ac
+0ed47e2d8f7afce9c
+01af31b5931483b2e
+00536249044e4ba24
+1000002020000010a
+0d52dbd8f0a86da3b
+0e542154ce7782a48
+035a40d11e79ae336
+04d06e5f0e7c8ea62
+0e2d1ea65df1228c7
+0f6983989403fb44a
+10000020200010000
+0fb98ff7a00000e4c
+0f4a2f3a9f081ff01
+0f6bcf55606b7f9a7
+0fb870f7c05010d54
+0fe5a08abfc910144
+0fe94081ff5d7fb8f
+000000ec600000000
+0f31b017b049e070c
+0f7ad02faef36ff02
+0fc4e0925ee810ad4
+0f8f707930a6ff3ed
+0f6140f07fde9f3ad
+00000000000000000
+0fda401ae000005e8
+0fded0193fe32fdec
+002400062010afdf1
+000eeffd5016600da
+00047ffdc00350175
+00000000000000000
+0000005f500000000
+00006025d001001cd
+00377ffed041800ab
+00299005ffddfffbf
+003c00040fe3e0276
+00000000000000000
+00000000000000000
+00053006700000557
+00052013d00b603a8
+000710187fe4cfe0b
+001800221fde9ff50
+00000000000000000
+00000000000000000
+00000046e00000000
+00147ff970131ff6e
+000dbffc8ffab002e
+0010effafffe00106
+00000000000000000
+00000000000000000
+00000000000000000
+0ffae0260000006a8
+0ffde0221fedbfde9
+0009d02ecfd97fe84
+00000000000000000
+00000000000000000
+00000000000000000
+00000047800000000
+0fffc00bfffd2ff96
+0001500f2ff2dffa0
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00030ff9100000456
+0000fff3400570091
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000042400000000
+0001b009fff7dffbd
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00083ff900000043f
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+20000044700000000
+10000020201000008
+0370425c60d50d5be
+0efbe1c5e04b90e42
+0fe13e7befc0618c9
+0ed4ae2d0f7c4ce9c
+01aca1b5a31563b1e
+00538247e44d3ba21
+10000020201000108
+0d505bd980a88da69
+0e54a1558e7892a1c
+0359a0d02e7c6e326
+04d27e5d5e7bbea32
+0e2afea8fdeea28be
+0f68e398e4051b457
+10000020201010000
+0f72ffef500001c98
+0e942e751e102fe03
+0ed76eaad0d6cf34c
+0f70f1efa0a011aa7
+0fcb41156f9220287
+0fd27103eebadf71e
+000001d8d00000000
+0e63802f7093b0e17
+0ef5b05f1de6afe03
+0f89b124add0015a6
+0f1ef0f2814e0e7d8
+0ec281e0bfbd1e758
+00000000000000000
+0fb46035700000bcf
+0fbda0324fc64fbd6
+0047d00c60212fbe6
+001daffaa02cc01b4
+0008bffb9006902e7
+00000000000000000
+000000be900000000
+0000c04ba001e0397
+006eeffd808300155
+0052f00befbc1ff80
+0077d0080fc7c04ec
+00000000000000000
+00000000000000000
+000a400d000000aad
+000a40279016c0750
+000e5030dfc99fc17
+002fe0444fbd3fea0
+00000000000000000
+00000000000000000
+0000008db00000000
+0028eff2f0265fedd
+001b7ff90ff56005d
+0021dff5effbe020e
+00000000000000000
+00000000000000000
+00000000000000000
+0ff5c04c100000d53
+0ffbd0442fdb5fbd0
+0013a05dafb2cfd06
+00000000000000000
+00000000000000000
+00000000000000000
+0000008ef00000000
+0fff7017effa4ff2e
+0002b01e3fe5aff3e
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00060ff21000008ad
+0001dfe6700ae0122
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000084900000000
+00038013efef9ff7c
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00107ff200000087e
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+20000088e00000000
diff -ruN a/tests/cases/descriptor_pair.snap b/tests/cases/descriptor_pair.snap
--- a/tests/cases/descriptor_pair.snap
+++ b/tests/cases/descriptor_pair.snap
@@ -0,0 +1,25 @@
+// Generated by model/gen_cases.py (case descriptor_pair, seed 118); do not edit.
+f4baec6e09310e40
+f38ff7ef0db7e716
+f5fef430e1e611e7
+005f07a6e26f1970
+f6a307ac1eb20140
+ea1901d413f6052f
+0ee50c9c061514c9
+1b36e11d16b201a4
+1479e93304deee23
+183d1e1d191118f7
+13581112f2dff8e3
+1a7b170708a1e4df
+f4baec6e09310e40
+f38ff7ef0db7e716
+f5fef430e1e611e7
+005f07a6e26f1970
+f6a307ac1eb20140
+ea1901d413f6052f
+0ee50c9c061514c9
+1b36e11d16b201a4
+1479e93304deee23
+183d1e1d191118f7
+13581112f2dff8e3
+1a7b170708a1e4df
diff -ruN a/tests/cases/late_vector.cfg b/tests/cases/late_vector.cfg
--- a/tests/cases/late_vector.cfg
+++ b/tests/cases/late_vector.cfg
@@ -0,0 +1,3 @@
+// Generated by model/gen_cases.py (case late_vector, seed 117); do not edit.
+00000002030105dc
+00000002030105dc
diff -ruN a/tests/cases/late_vector.chan b/tests/cases/late_vector.chan
--- a/tests/cases/late_vector.chan
+++ b/tests/cases/late_vector.chan
@@ -0,0 +1,25 @@
+// Generated by model/gen_cases.py (case late_vector, seed 117); do not edit.
+b5b5aa17ae71bd78
+0efea89e57d5e65d
+37489e0b33a6e81b
+d4bf10f772a406fa
+27e44f81f4f1d94d
+dfed79b3a0c98829
+efa7a9fe9129ef33
+ea19ec3d2442e2d9
+ecc23404a8ec81c9
+3dd317a6aead23ba
+a46267db6ac222e2
+f1290ce63a02fbc4
+b5b5aa17ae71bd78
+0efea89e57d5e65d
+37489e0b33a6e81b
+d4bf10f772a406fa
+27e44f81f4f1d94d
+dfed79b3a0c98829
+efa7a9fe9129ef33
+ea19ec3d2442e2d9
+ecc23404a8ec81c9
+3dd317a6aead23ba
+a46267db6ac222e2
+f1290ce63a02fbc4
diff -ruN a/tests/cases/late_vector.len b/tests/cases/late_vector.len
--- a/tests/cases/late_vector.len
+++ b/tests/cases/late_vector.len
@@ -0,0 +1,5 @@
+// Generated by model/gen_cases.py (case late_vector, seed 117); do not edit.
+00000002
+00000024
+00000018
+000000ae
diff -ruN a/tests/cases/late_vector.out b/tests/cases/late_vector.out
--- a/tests/cases/late_vector.out
+++ b/tests/cases/late_vector.out
@@ -0,0 +1,175 @@
+// Generated by model/gen_cases.py (case late_vector, seed 117); do not edit.
+10000020300020009
+0bae2b036ffc4ffe3
+00e1cb00551f8e90a
+03394a726304feba5
+0d7e113286b080973
+025654e62f5f7dfc6
+0e27676fba7a4955d
+10000020300020109
+0f0c8adaaffb4ff95
+0ebd0e73221fae06e
+0eec42593af2481ab
+03a89070eb4df145e
+0abb24d5064740f45
+0f3acf44e372ae670
+10000020300030000
+0fff200c800007fff
+0fff20257fff20190
+0fff203e7fff2031f
+0fff40577fff404af
+0fff40706fff4063e
+0fff40896fff407ce
+0000005f600000000
+00008009d00040069
+0000e0106000b00d2
+00016016f0012013b
+0001e01d8001a01a4
+0002502420022020d
+00000000000000000
+0000401220000063f
+0000a01e400070183
+0001202a5000e0245
+00019036600150306
+0001f0428001c03c7
+00000000000000000
+00000069b00000000
+00006025b000301e3
+0000c034c000902d3
+00012043c001003c4
+00018052d001504b6
+00000000000000000
+00000000000000000
+00002025f000006e2
+000080353000502d8
+0000c0444000a03cb
+000100536000e04bd
+00000000000000000
+00000000000000000
+00000070200000000
+0000402f300020287
+0000703cc0005035f
+0000a04a200080437
+00000000000000000
+00000000000000000
+00000000000000000
+00001027a00000703
+00003032e000202d4
+0000603e200040388
+00000000000000000
+00000000000000000
+00000000000000000
+0000006f600000000
+00001029c00010252
+000040331000202e8
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+000000223000006e3
+00001029c0001025f
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+0000006ce00000000
+000010227000001f5
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+0000001c9000006bb
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+2000006a800000000
+10000020301000009
+0baceb056b3fcc1c4
+00de8b01f51bee94e
+033aea70a300eebb8
+0d7c213446abd0939
+025274e76f590dfe8
+0e22d76d7a74c9541
+10000020301000109
+0f0a5ada99879f068
+0ebaae71b21c4e067
+0ee75258aaf25816b
+03a4006acb4c91424
+0ab5d4d1c642f0f05
+0f34cf3f93708e634
+10000020301010000
+000060000000005dc
+000120000000c0000
+0001b000000150000
+00027000000210000
+000330000002d0000
+0003f000000390000
+00000060300000000
+0000c00ea0006009c
+00015018600100138
+000210222001b01d4
+0002c02be00270270
+00036035a0031030c
+00000000000000000
+0000501a00000066c
+0000e02b5000a022b
+0001803ca00140340
+0002304df001e0455
+0002c05f40026056a
+00000000000000000
+0000006e100000000
+00008032600040286
+000100469000c03c8
+0001705ac0013050a
+0001e06ee001b064d
+00000000000000000
+00000000000000000
+0000202ef00000726
+00008041b00060385
+0000d0548000b04b1
+000130674000f05de
+00000000000000000
+00000000000000000
+00000073400000000
+00003036c000102ee
+000070465000503e8
+0000b0560000904e3
+00000000000000000
+00000000000000000
+00000000000000000
+0000102bc00000726
+0000403840002031e
+00007044c000603e7
+00000000000000000
+00000000000000000
+00000000000000000
+00000070c00000000
+0000102cd0001027c
+00003036c0002031d
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00001023f000006f0
+0000202be0001027e
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+0000006d700000000
+00001023b00000207
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+0000001d7000006c1
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+00000000000000000
+2000006ad00000000
diff -ruN a/tests/cases/late_vector.snap b/tests/cases/late_vector.snap
--- a/tests/cases/late_vector.snap
+++ b/tests/cases/late_vector.snap
@@ -0,0 +1,37 @@
+// Generated by model/gen_cases.py (case late_vector, seed 117); do not edit.
+0007006400007530
+0007012c000700c8
+000701f400070190
+000702bc00070258
+0007038400070320
+0007044c000703e8
+0007006400070000
+0007012c000700c8
+000701f400070190
+000702bc00070258
+0007038400070320
+0007044c000703e8
+0007006400070000
+0007012c000700c8
+000701f400070190
+000702bc00070258
+0007038400070320
+0007044c000703e8
+0007006400070000
+0007012c000700c8
+000701f400070190
+000702bc00070258
+0007038400070320
+0007044c000703e8
+0007006400070000
+0007012c000700c8
+000701f400070190
+000702bc00070258
+0007038400070320
+0007044c000703e8
+0007006400070000
+0007012c000700c8
+000701f400070190
+000702bc00070258
+0007038400070320
+0007044c000703e8
diff -ruN a/tests/qrd_top_tb.sv b/tests/qrd_top_tb.sv
--- a/tests/qrd_top_tb.sv
+++ b/tests/qrd_top_tb.sv
@@ -173,6 +173,12 @@
       "clip_resets": test_clip_resets();
       "clip_stall": test_clip_stall();
       "array_range": test_saturation_groups("array_range", 6000);
+      "late_mark": test_late_mark();
+      "late_clean": test_late_clean();
+      "commit_edge": test_commit_edge();
+      "queue_edge": test_queue_edge();
+      "repeat_edge": test_repeat_edge();
+      "commit_counts": test_commit_counts();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask

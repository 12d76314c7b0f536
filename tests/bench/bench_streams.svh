// Case data, input stream drivers and output scoreboard

localparam int MAX_GROUPS = 64;
localparam int MAX_SNAP_BEATS = 16384;
localparam int MAX_CHAN_BEATS = 4096;
localparam int MAX_OUT_BEATS = 16384;
localparam int MAX_LAUNCHES = 64;

string case_dir = "tests/cases";
int beams = 16;
int half = 8;

// Case files
logic [63:0] case_config [0:MAX_GROUPS-1];
logic [63:0] case_snap [0:MAX_SNAP_BEATS-1];
logic [63:0] case_chan [0:MAX_CHAN_BEATS-1];
logic [65:0] case_out [0:MAX_OUT_BEATS-1];
int case_groups = 0;
int snap_offset [0:MAX_GROUPS-1];
int chan_offset [0:MAX_GROUPS-1];
int out_offset [0:MAX_GROUPS-1];

function automatic int group_snapshots(input int group);
  return int'(case_config[group][31:24]);
endfunction

function automatic int group_layers(input int group);
  return int'(case_config[group][39:32]);
endfunction

function automatic int group_out_beats(input int group);
  return group_layers(group) * (1 + half) + 1 + beams * half;
endfunction

function automatic int group_weight_beats(input int group);
  return group_layers(group) * (1 + half);
endfunction

task automatic open_check(input string path);
  int handle;
  handle = $fopen(path, "r");
  if (handle == 0) begin
    fail($sformatf("cannot open %s", path));
    $finish;
  end
  $fclose(handle);
endtask

// NAME.len holds a comment line, then groups, snapshot beats, channel beats and output beats in hex.
task automatic read_lengths(input string path, output int counts [4]);
  int handle;
  int found = 0;
  string line;
  for (int i = 0; i < 4; i++) begin
    counts[i] = -1;
  end
  handle = $fopen(path, "r");
  while (handle != 0 && found < 4 && !$feof(handle)) begin
    int value;
    line = "";
    void'($fgets(line, handle));
    if (line.len() >= 2 && line.substr(0, 1) == "//") begin
      continue;
    end
    if ($sscanf(line, "%h", value) == 1) begin
      counts[found] = value;
      found++;
    end
  end
  if (handle != 0) begin
    $fclose(handle);
  end
endtask

task automatic load_case(input string name);
  string base;
  int snap_total = 0;
  int chan_total = 0;
  int out_total = 0;
  int lengths [4];
  base = {case_dir, "/", name};
  open_check({base, ".cfg"});
  open_check({base, ".snap"});
  open_check({base, ".chan"});
  open_check({base, ".out"});
  open_check({base, ".len"});
  for (int i = 0; i < MAX_GROUPS; i++) begin
    case_config[i] = '1;
  end
  $readmemh({base, ".cfg"}, case_config);
  $readmemh({base, ".snap"}, case_snap);
  $readmemh({base, ".chan"}, case_chan);
  $readmemh({base, ".out"}, case_out);

  // A NOISE field never has bit 15 set, so all ones marks the end of the groups.
  case_groups = 0;
  while (case_groups < MAX_GROUPS && case_config[case_groups] !== '1) begin
    snap_offset[case_groups] = snap_total;
    chan_offset[case_groups] = chan_total;
    out_offset[case_groups] = out_total;
    snap_total += group_snapshots(case_groups) * half;
    chan_total += group_layers(case_groups) * half;
    out_total += group_out_beats(case_groups);
    case_groups++;
  end

  read_lengths({base, ".len"}, lengths);
  if (lengths[0] != case_groups || lengths[1] != snap_total || lengths[2] != chan_total || lengths[3] != out_total) begin
    fail($sformatf("%s.len gives %0d groups and %0d/%0d/%0d beats, the configuration %0d groups and %0d/%0d/%0d beats for N = %0d",
                   base, lengths[0], lengths[1], lengths[2], lengths[3], case_groups, snap_total, chan_total, out_total, beams));
  end
  if (case_groups == 0) begin
    fail($sformatf("%s.cfg holds no group", base));
  end
  for (int group = 0; group < case_groups; group++) begin
    int snapshots = group_snapshots(group);
    int layers = group_layers(group);
    if (snapshots < 1 || snapshots > 128 || layers < 1 || layers > 8) begin
      fail($sformatf("%s group %0d has S = %0d, L = %0d", base, group, snapshots, layers));
    end
  end
  $display("case %s: %0d groups, %0d snapshot beats, %0d channel beats, %0d output beats",
           name, case_groups, snap_total, chan_total, out_total);
endtask

// Group plan
// A launch is one group sent by the bench; it takes the data, descriptor and expected output of
// one case group.
int plan_count = 0;
int plan_group [0:MAX_LAUNCHES-1];
bit plan_commit [0:MAX_LAUNCHES-1];
int plan_stall_beat [0:MAX_LAUNCHES-1];
int plan_stall_cycles [0:MAX_LAUNCHES-1];
int plan_chan_delay [0:MAX_LAUNCHES-1];
int plan_chan_gap [0:MAX_LAUNCHES-1];
int plan_early_last [0:MAX_LAUNCHES-1];

bit launch_started [0:MAX_LAUNCHES-1];
bit launch_snap_sent [0:MAX_LAUNCHES-1];
bit launch_done [0:MAX_LAUNCHES-1];
longint first_snap_cycle [0:MAX_LAUNCHES-1];
longint last_weight_cycle [0:MAX_LAUNCHES-1];
longint done_cycle [0:MAX_LAUNCHES-1];

bit stream_abort = 1'b0;
int next_sequence = 0;
int groups_done = 0;

function automatic void plan_clear();
  plan_count = 0;
  for (int i = 0; i < MAX_LAUNCHES; i++) begin
    launch_started[i] = 1'b0;
    launch_snap_sent[i] = 1'b0;
    launch_done[i] = 1'b0;
    first_snap_cycle[i] = -1;
    last_weight_cycle[i] = -1;
    done_cycle[i] = -1;
  end
endfunction

function automatic int plan_add(input int group, input bit commit = 1'b1);
  int launch = plan_count;
  plan_group[launch] = group;
  plan_commit[launch] = commit;
  plan_stall_beat[launch] = -1;
  plan_stall_cycles[launch] = 0;
  plan_chan_delay[launch] = -1;
  plan_chan_gap[launch] = 0;
  plan_early_last[launch] = -1;
  plan_count++;
  return launch;
endfunction

// Scoreboard
logic [65:0] expect_beat [$];
int expect_launch [$];
int expect_index [$];
int expect_mark [$];
longint out_beats_seen = 0;

localparam int MARK_LAST_WEIGHT = 1;
localparam int MARK_GROUP_END = 2;

// The header's sequence field counts groups from the last core reset, so the bench writes its own
// count there; everything else comes from the case file.
function automatic void expect_launch_output(input int launch);
  int group = plan_group[launch];
  int count = group_out_beats(group);
  logic [7:0] sequence_number = next_sequence[7:0];
  next_sequence++;
  for (int index = 0; index < count; index++) begin
    logic [65:0] beat = case_out[out_offset[group] + index];
    int mark = 0;
    if (beat[64]) begin
      beat[31:24] = sequence_number;
    end
    if (index == group_weight_beats(group) - 1) begin
      mark |= MARK_LAST_WEIGHT;
    end
    if (index == count - 1) begin
      mark |= MARK_GROUP_END;
    end
    expect_beat.push_back(beat);
    expect_launch.push_back(launch);
    expect_index.push_back(index);
    expect_mark.push_back(mark);
  end
endfunction

function automatic void expect_flush();
  expect_beat.delete();
  expect_launch.delete();
  expect_index.delete();
  expect_mark.delete();
endfunction

function automatic void score_output(input logic [65:0] beat);
  logic [65:0] wanted;
  int launch;
  int index;
  int mark;
  out_beats_seen++;
  if (expect_beat.size() == 0) begin
    fail($sformatf("unexpected output beat %h", beat));
    return;
  end
  wanted = expect_beat.pop_front();
  launch = expect_launch.pop_front();
  index = expect_index.pop_front();
  mark = expect_mark.pop_front();
  if (beat !== wanted) begin
    fail($sformatf("output mismatch in launch %0d (case group %0d) beat %0d: got last=%b kind=%b data=%h, expected last=%b kind=%b data=%h",
                   launch, plan_group[launch], index, beat[65], beat[64], beat[63:0], wanted[65], wanted[64], wanted[63:0]));
  end
  if ((mark & MARK_LAST_WEIGHT) != 0) begin
    last_weight_cycle[launch] = cycle + 1;
  end
  if ((mark & MARK_GROUP_END) != 0) begin
    launch_done[launch] = 1'b1;
    done_cycle[launch] = cycle + 1;
    groups_done++;
  end
endfunction

task automatic wait_outputs(input int limit);
  int waited = 0;
  while (expect_beat.size() != 0) begin
    step();
    waited++;
    if (waited > limit) begin
      fail($sformatf("%0d expected output beats still missing after %0d cycles, next from launch %0d beat %0d",
                     expect_beat.size(), limit, expect_launch[0], expect_index[0]));
      return;
    end
  end
endtask

// Snapshot stream
// Beats of one launch follow each other with valid held high; the next launch starts in the cycle
// after the last beat is taken.
task automatic send_snapshots(input int launch);
  int group = plan_group[launch];
  int beats = group_snapshots(group) * half;
  int base = snap_offset[group];
  for (int beat = 0; beat < beats; beat++) begin
    if (beat == plan_stall_beat[launch] && plan_stall_cycles[launch] > 0) begin
      snap_valid = 1'b0;
      step(plan_stall_cycles[launch]);
    end
    snap_valid = 1'b1;
    snap_data = case_snap[base + beat];
    if (plan_early_last[launch] >= 0) begin
      snap_last = (beat == plan_early_last[launch]);
    end else begin
      snap_last = (beat == beats - 1);
    end
    do begin
      step();
      if (stream_abort) begin
        snap_valid = 1'b0;
        snap_last = 1'b0;
        return;
      end
    end while (!smp_snap_ready);
    if (beat == 0) begin
      launch_started[launch] = 1'b1;
      first_snap_cycle[launch] = cycle;
    end
  end
  snap_valid = 1'b0;
  snap_last = 1'b0;
  launch_snap_sent[launch] = 1'b1;
endtask

// Channel stream
// A delay of zero or more holds the launch's vectors until its snapshots are all taken and then for
// that many cycles more; a gap leaves valid low between vectors.
task automatic send_channels(input int launch);
  int group = plan_group[launch];
  int beats = group_layers(group) * half;
  int base = chan_offset[group];
  if (plan_chan_delay[launch] >= 0) begin
    while (!launch_snap_sent[launch]) begin
      step();
      if (stream_abort) begin
        return;
      end
    end
    step(plan_chan_delay[launch]);
  end
  for (int beat = 0; beat < beats; beat++) begin
    if (beat > 0 && beat % half == 0 && plan_chan_gap[launch] > 0) begin
      chan_valid = 1'b0;
      step(plan_chan_gap[launch]);
    end
    chan_valid = 1'b1;
    chan_data = case_chan[base + beat];
    chan_last = (beat == beats - 1);
    do begin
      step();
      if (stream_abort) begin
        chan_valid = 1'b0;
        chan_last = 1'b0;
        return;
      end
    end while (!smp_chan_ready);
    if (beat == 0) begin
      launch_started[launch] = 1'b1;
    end
  end
  chan_valid = 1'b0;
  chan_last = 1'b0;
endtask

task automatic snapshot_driver(input int first, input int last);
  for (int launch = first; launch <= last && !stream_abort; launch++) begin
    expect_launch_output(launch);
    send_snapshots(launch);
  end
endtask

task automatic channel_driver(input int first, input int last);
  for (int launch = first; launch <= last && !stream_abort; launch++) begin
    send_channels(launch);
  end
endtask

// Commits each launch's descriptor once the queue has room: launch i waits for launch i-2 to take
// its descriptor.
task automatic committer(input int first, input int last);
  for (int launch = first; launch <= last && !stream_abort; launch++) begin
    if (!plan_commit[launch]) begin
      continue;
    end
    if (launch >= first + 2) begin
      while (!launch_started[launch - 2] && !stream_abort) begin
        step();
      end
    end
    commit_descriptor(case_config[plan_group[launch]]);
  end
endtask

task automatic run_launches(input int first, input int last, input int limit);
  fork
    committer(first, last);
    snapshot_driver(first, last);
    channel_driver(first, last);
  join
  wait_outputs(limit);
endtask

// Output ready
// 0 always ready, 1 random with ready_percent, 2 held low, 3 left to the test.
int ready_mode = 0;
int ready_percent = 50;

initial begin
  forever begin
    step();
    case (ready_mode)
      0: out_ready = 1'b1;
      1: out_ready = ($urandom_range(99) < ready_percent);
      2: out_ready = 1'b0;
      default: ;
    endcase
  end
end

// With ready_mode 3: takes beats until a group's last beat is offered and holds that one. Returns in
// the first cycle in which it is held, one skew after the edge.
task automatic hold_last_beat();
  out_ready = 1'b1;
  while (!(out_valid && out_last)) begin
    step();
  end
  out_ready = 1'b0;
endtask

// Takes the held last beat at an edge ending a cycle whose s_axi_aclken equals phase.
task automatic release_last_beat(input logic phase);
  while (s_axi_aclken !== phase) begin
    step();
  end
  out_ready = 1'b1;
  step();
endtask

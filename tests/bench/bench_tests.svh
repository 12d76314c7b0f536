// Test scenarios

localparam logic [31:0] STATUS_MASK = 32'h0000_FF0D;

// The AXI ready outputs are high at most 10 cycles after axi_rst_n rises, and the first AR is taken
// at the next axi_clk edge after that.
localparam int AXI_FIRST_ACCESS_CYCLES = 12;

// After a core reset the streams take a held first beat at most 4 cycles after the COMMIT acts, which
// is one axi_clk edge after its write response, plus the transfer edge.
localparam int STREAM_FIRST_BEAT_CYCLES = 7;

// Schedule figures of the specification: tile down and up latency, turn at the last tile and the
// restart gap between groups, and the lone group's latency (N = 12, S = 96, L = 4).
localparam int DOWN_LATENCY = 20;
localparam int UP_DELAY = 11;
localparam int TURN_CYCLES = 24;
localparam int RESTART_CYCLES = 10;
localparam int LONE_LATENCY_CYCLES = 2182;

function automatic int schedule_rows(input int group);
  return 16 * (beams + group_snapshots(group) + group_layers(group) - 1) + (beams - 1) * DOWN_LATENCY
         + TURN_CYCLES + (beams - 1) * UP_DELAY + (beams - 1);
endfunction

function automatic logic [31:0] status_word(input bit busy, input int queued, input int done);
  return {16'd0, done[7:0], 4'd0, queued[1:0], 1'b0, busy};
endfunction

// Bench state that a core reset clears along with the design's groups
function automatic void core_reset_seen();
  expect_flush();
  next_sequence = 0;
  groups_done = 0;
endfunction

task automatic idle_inputs();
  snap_valid = 1'b0;
  snap_last = 1'b0;
  chan_valid = 1'b0;
  chan_last = 1'b0;
  s_axi_awvalid = 1'b0;
  s_axi_wvalid = 1'b0;
  s_axi_bready = 1'b0;
  s_axi_arvalid = 1'b0;
  s_axi_rready = 1'b0;
  s_axi_wstrb = 4'h0;
endtask

task automatic random_inputs();
  snap_valid = $urandom_range(1);
  snap_data = {$urandom, $urandom};
  snap_last = $urandom_range(1);
  chan_valid = $urandom_range(1);
  chan_data = {$urandom, $urandom};
  chan_last = $urandom_range(1);
  out_ready = $urandom_range(1);
  s_axi_awvalid = $urandom_range(1);
  s_axi_awaddr = $urandom_range(12'hFFF);
  s_axi_wvalid = $urandom_range(1);
  s_axi_wdata = $urandom;
  s_axi_wstrb = $urandom_range(15);
  s_axi_bready = $urandom_range(1);
  s_axi_arvalid = $urandom_range(1);
  s_axi_araddr = $urandom_range(12'hFFF);
  s_axi_rready = $urandom_range(1);
endtask

task automatic reset_both(input int length);
  idle_inputs();
  rst_n = 1'b0;
  axi_rst_n = 1'b0;
  step(4);
  checking = 1'b1;
  step(length - 4);
  rst_n = 1'b1;
  axi_rst_n = 1'b1;
  core_reset_seen();
endtask

task automatic start_test(input string name, input longint limit);
  watchdog_cycles = limit;
  plan_clear();
  reset_both(16);
  read_beam_count();
  load_case(name);
endtask

task automatic finish_checks(input logic [2:0] irq_bits, input int queued = 0);
  for (int launch = 0; launch < plan_count; launch++) begin
    $display("launch %0d (case group %0d): first snapshot beat at cycle %0d, last weight beat at %0d, last beat at %0d",
             launch, plan_group[launch], first_snap_cycle[launch], last_weight_cycle[launch], done_cycle[launch]);
  end
  step(32);
  if (expect_beat.size() != 0) begin
    fail($sformatf("%0d output beats never came", expect_beat.size()));
  end
  axi_settle();
  check_register(REG_STATUS, status_word(1'b0, queued, groups_done), STATUS_MASK, "STATUS at the end");
  check_register(REG_IRQ_STATUS, {29'd0, irq_bits}, 32'h7, "IRQ_STATUS at the end");
endtask

task automatic plan_whole_case();
  for (int group = 0; group < case_groups; group++) begin
    void'(plan_add(group));
  end
endtask

// Holds out_ready low for a while once each launch offers its first header, so that the output
// stage falls behind and then catches up while later weight vectors are still being written. Its
// reads then meet the aligner's writes, and a header can leave with no beat behind it.
task automatic hold_after_first_header(input int hold_cycles, input int hold_step);
  for (int launch = 0; launch < plan_count; launch++) begin
    while (!(out_valid && out_kind && expect_index.size() != 0 && expect_launch[0] == launch
             && expect_index[0] == 0)) begin
      step();
    end
    ready_mode = 2;
    step(hold_cycles + launch * hold_step);
    ready_mode = 0;
    while (!launch_done[launch]) begin
      step();
    end
  end
endtask

// Plain runs: every group of the case back to back, output always ready or held after each
// launch's first header
task automatic test_plain(input string name, input longint limit, input int hold_cycles = 0,
                          input int hold_step = 0);
  start_test(name, limit);
  plan_whole_case();
  fork
    run_launches(0, plan_count - 1, int'(limit));
    if (hold_cycles > 0) begin
      hold_after_first_header(hold_cycles, hold_step);
    end
  join
  ready_mode = 0;
  $display("header beats taken with no beat behind them: %0d", header_gaps);
  finish_checks(3'b001);
endtask

// Sustained workload
task automatic test_workload();
  real interval;
  real idle_start;
  real idle_end;
  start_test("workload", 40000);
  if (case_groups < 4) begin
    fail($sformatf("the workload case has %0d groups, at least 4 are needed", case_groups));
  end
  plan_whole_case();
  run_launches(0, plan_count - 1, 30000);
  for (int launch = 1; launch < plan_count; launch++) begin
    $display("group %0d: last weight beat at cycle %0d, %0d cycles after the previous group's",
             launch, last_weight_cycle[launch], last_weight_cycle[launch] - last_weight_cycle[launch - 1]);
  end
  interval = real'(last_weight_cycle[plan_count - 1] - last_weight_cycle[0]) / real'(plan_count - 1);
  $display("group interval %0.1f cycles, %0d by the specification's schedule", interval,
           schedule_rows(1) + RESTART_CYCLES);
  $display("FIGURE group_cycles %0.1f", interval);

  // Idle stretch for the idle power window
  step(64);
  idle_start = $realtime;
  step(400);
  idle_end = $realtime;
  $display("FIGURE idle_start_ns %0.3f", idle_start);
  $display("FIGURE idle_end_ns %0.3f", idle_end);
  finish_checks(3'b001);
endtask

// Lone group latency
task automatic test_lone();
  longint latency;
  start_test("lone", 8000);
  void'(plan_add(0));
  run_launches(0, 0, 6000);
  latency = last_weight_cycle[0] - first_snap_cycle[0];
  $display("FIGURE lone_latency_cycles %0d", latency);
  if (latency > 2450) begin
    fail($sformatf("lone group: last weight beat %0d cycles after the first snapshot beat, limit 2450", latency));
  end
  if (latency != LONE_LATENCY_CYCLES) begin
    fail($sformatf("lone group: last weight beat %0d cycles after the first snapshot beat, the specification gives %0d",
                   latency, LONE_LATENCY_CYCLES));
  end
  finish_checks(3'b001);
endtask

// Output back-pressure and input starvation
task automatic test_pressure();
  int launch;
  start_test("pressure", 24000);
  if (case_groups < 3) begin
    fail($sformatf("the pressure case has %0d groups, 3 are needed", case_groups));
  end
  launch = plan_add(0);
  plan_stall_beat[launch] = 10 * half;
  plan_stall_cycles[launch] = 500;
  plan_chan_delay[launch] = 100;
  plan_chan_gap[launch] = 40;
  launch = plan_add(1);
  plan_chan_gap[launch] = 24;
  launch = plan_add(2);
  plan_chan_delay[launch] = 0;

  ready_mode = 2;
  fork
    run_launches(0, 2, 20000);
    begin
      // Held low until two groups have finished and the third is waiting for a weight half. A
      // group's rows take (2N + S + L) x 16 cycles and the chain adds well under 800.
      while (!launch_started[0]) begin
        step();
      end
      step(500 + 2 * ((2 * beams + group_snapshots(0) + group_layers(0)) * 16 + 800));
      ready_mode = 1;
      ready_percent = 50;
      while (!launch_done[0]) begin
        step();
      end
      step(40);
      ready_mode = 2;
      step(300);
      ready_mode = 1;
      ready_percent = 30;
      while (!launch_done[2] && expect_beat.size() != 0) begin
        step();
      end
      ready_mode = 0;
    end
  join
  ready_mode = 0;
  finish_checks(3'b001);
endtask

// Descriptors against register writes, held streams and REPEAT
task automatic scramble_settings(input int variant);
  if (variant == 0) begin
    program_descriptor({24'd0, 4'd0, 4'd8, 8'd128, 8'h0F, 16'h7FFF});
  end else begin
    program_descriptor({24'd0, 4'd0, 4'd1, 8'd1, 8'hF1, 16'h0001});
  end
endtask

task automatic test_reprogram();
  longint commit_cycle;
  start_test("reprogram", 20000);
  if (case_groups < 3) begin
    fail($sformatf("the reprogram case has %0d groups, 3 are needed", case_groups));
  end
  void'(plan_add(0, 1'b0));
  void'(plan_add(1, 1'b0));
  void'(plan_add(2, 1'b0));
  void'(plan_add(2, 1'b0));

  // Next descriptor committed and the settings rewritten while a group runs
  commit_descriptor(case_config[0]);
  fork
    snapshot_driver(0, 1);
    channel_driver(0, 1);
    begin
      while (!launch_started[0]) begin
        step();
      end
      commit_descriptor(case_config[1]);
      scramble_settings(0);
      while (!launch_started[1]) begin
        step();
      end
      scramble_settings(1);
    end
  join
  wait_outputs(6000);
  axi_settle();
  check_register(REG_STATUS, status_word(1'b0, 0, 2), STATUS_MASK, "STATUS after two groups");

  // Streams held until the descriptor is committed
  fork
    snapshot_driver(2, 2);
    channel_driver(2, 2);
    begin
      step(300);
      if (launch_started[2]) begin
        fail("a group's stream was accepted before its descriptor was committed");
      end
      program_descriptor(case_config[2]);
      if (launch_started[2]) begin
        fail("a group's stream was accepted before its descriptor was committed");
      end
      commit_cycle = cycle;
      axi_write(REG_COMMIT, 32'd1);
      while (!launch_started[2]) begin
        step();
      end
      $display("held group accepted %0d cycles after the COMMIT write began", first_snap_cycle[2] - commit_cycle);

      // REPEAT supplies the next group's descriptor
      axi_write(REG_CTRL, 32'd1);
      scramble_settings(0);
      axi_settle();
      check_register(REG_STATUS, 32'd0, 32'h0000_000C, "QUEUED before the repeated group");
    end
  join
  wait_outputs(4000);
  fork
    snapshot_driver(3, 3);
    channel_driver(3, 3);
  join
  wait_outputs(4000);
  check_register(REG_CTRL, 32'd1, 32'hFFFF_FFFF, "CTRL");

  // With REPEAT cleared a first beat waits for a COMMIT again
  axi_write(REG_CTRL, 32'd0);
  snap_valid = 1'b1;
  snap_data = case_snap[snap_offset[0]];
  snap_last = 1'b0;
  repeat (100) begin
    step();
    if (smp_snap_ready) begin
      fail("a first beat was taken with REPEAT cleared and no descriptor queued");
      break;
    end
  end
  snap_valid = 1'b0;
  finish_checks(3'b001);
endtask

// Resets
// Places a reset edge relative to axi_clk and to an AXI transfer: 0 just after an axi_clk edge,
// 1 one clk cycle later, 2 while a write response waits, 3 while a read response waits, 4 like 1
// but one cycle longer so that the release falls on the other phase.
task automatic reset_at(input bit core, input bit axi, input int place);
  int length = (place == 4) ? 9 : 8;
  longint release_cycle;
  longint latency;
  logic [31:0] value;
  logic [31:0] noise_before;
  bit write_waiting = 1'b0;
  bit read_waiting = 1'b0;
  string what;
  string kind_name = "AXI";
  if (core) begin
    kind_name = axi ? "both" : "core";
  end
  what = $sformatf("%s reset at place %0d", kind_name, place);

  // COMMIT_ERROR set, so that a core reset is seen to clear it
  if (core) begin
    axi_write(REG_LAYERS, 32'd0);
    axi_write(REG_COMMIT, 32'd1);
    axi_settle();
    check_register(REG_IRQ_STATUS, 32'd4, 32'h4, {what, ": COMMIT_ERROR before"});
  end
  noise_before = 32'h0000_1000 + place * 32'h111 + (core ? 32'h10 : 32'h0) + (axi ? 32'h20 : 32'h0);
  axi_write(REG_NOISE, noise_before);
  axi_align();
  if (place == 1 || place == 4) begin
    step();
  end
  if (place == 2) begin
    s_axi_awaddr = REG_NOISE;
    s_axi_wdata = 32'h0000_7654;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b0;
    while (s_axi_awvalid || s_axi_wvalid) begin
      axi_step();
      if (smp_awready) begin
        s_axi_awvalid = 1'b0;
      end
      if (smp_wready) begin
        s_axi_wvalid = 1'b0;
      end
    end
    write_waiting = 1'b1;
    axi_step();
    noise_before = 32'h0000_7654;
  end
  if (place == 3) begin
    s_axi_araddr = REG_NOISE;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
    do begin
      axi_step();
    end while (!smp_arready);
    s_axi_arvalid = 1'b0;
    read_waiting = 1'b1;
    axi_step();
  end

  if (core) begin
    rst_n = 1'b0;
  end
  if (axi) begin
    axi_rst_n = 1'b0;
  end
  step(length);
  rst_n = 1'b1;
  axi_rst_n = 1'b1;
  release_cycle = cycle;
  if (core) begin
    core_reset_seen();
  end

  // A core reset alone lets the waiting transfer finish
  if (write_waiting && !axi) begin
    axi_wait_response(REG_NOISE);
  end
  if (read_waiting && !axi) begin
    s_axi_rready = 1'b1;
    do begin
      axi_step();
    end while (!smp_rvalid);
    s_axi_rready = 1'b0;
    if (smp_rdata != noise_before) begin
      fail($sformatf("%s: the read in flight returned %h, expected %h", what, smp_rdata, noise_before));
    end
  end

  // Access in the first axi_clk cycle after the release. At place 4 the ports are left idle for a
  // while instead, so that the monitor sees every AXI ready high by itself.
  if (place == 4) begin
    step(AXI_FIRST_ACCESS_CYCLES);
  end
  axi_read(REG_NOISE, value);
  latency = last_read_accept_cycle - release_cycle;
  $display("%s: first read taken %0d cycles after the release", what, latency);
  if (axi && place != 4 && latency > AXI_FIRST_ACCESS_CYCLES) begin
    fail($sformatf("%s: first read taken %0d cycles after the release, limit %0d", what, latency, AXI_FIRST_ACCESS_CYCLES));
  end
  if (value != (axi ? 32'd0 : noise_before)) begin
    fail($sformatf("%s: NOISE reads %h after the reset, expected %h", what, value, axi ? 32'd0 : noise_before));
  end

  // An abandoned transfer gives no late response
  if (axi && (write_waiting || read_waiting)) begin
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    axi_step(8);
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  end

  axi_write(REG_NOISE, 32'h0000_0ABC);
  check_register(REG_NOISE, 32'h0000_0ABC, 32'hFFFF_FFFF, what);
  check_register(REG_ID, {16'h5152, beams[7:0], 8'h01}, 32'hFFFF_FFFF, what);
  if (core) begin
    check_register(REG_STATUS, 32'd0, 32'hFFFF_FFFF, {what, ": STATUS"});
    check_register(REG_IRQ_STATUS, 32'd0, 32'hFFFF_FFFF, {what, ": IRQ_STATUS"});
  end
endtask

task automatic test_resets();
  longint release_cycle;
  longint wait_cycles;
  logic [31:0] value;
  watchdog_cycles = 30000;
  plan_clear();

  // Random start, then both resets together at the minimum length
  rst_n = 1'b1;
  axi_rst_n = 1'b1;
  checking = 1'b0;
  repeat (24) begin
    random_inputs();
    step();
  end
  rst_n = 1'b0;
  axi_rst_n = 1'b0;
  repeat (4) begin
    random_inputs();
    step();
  end
  checking = 1'b1;
  idle_inputs();
  out_ready = 1'b1;
  step(4);
  rst_n = 1'b1;
  axi_rst_n = 1'b1;
  release_cycle = cycle;
  core_reset_seen();
  read_beam_count();
  $display("both resets from a random start: first read taken %0d cycles after the release",
           last_read_accept_cycle - release_cycle);
  if (last_read_accept_cycle - release_cycle > AXI_FIRST_ACCESS_CYCLES) begin
    fail($sformatf("both resets from a random start: first read taken %0d cycles after the release, limit %0d",
                   last_read_accept_cycle - release_cycle, AXI_FIRST_ACCESS_CYCLES));
  end
  check_register(REG_STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS after both resets");
  check_register(REG_IRQ_STATUS, 32'd0, 32'hFFFF_FFFF, "IRQ_STATUS after both resets");
  check_register(REG_NOISE, 32'd0, 32'hFFFF_FFFF, "NOISE after both resets");
  load_case("resets");
  if (case_groups < 2) begin
    fail($sformatf("the resets case has %0d groups, 2 are needed", case_groups));
  end
  for (int launch = 0; launch < 5; launch++) begin
    void'(plan_add(launch == 2 || launch == 4 ? 1 : 0, 1'b0));
  end

  // Core reset alone in mid-group, with a descriptor queued, REPEAT set and a COMMIT during the reset
  commit_descriptor(case_config[0]);
  axi_write(REG_CTRL, 32'd1);
  fork
    snapshot_driver(0, 0);
    channel_driver(0, 0);
    begin
      while (!launch_started[0]) begin
        step();
      end
      commit_descriptor(case_config[0]);
      axi_settle();
      check_register(REG_STATUS, status_word(1'b1, 1, 0), STATUS_MASK, "STATUS before the core reset");
      step(100);
      stream_abort = 1'b1;
      rst_n = 1'b0;
      step(2);
      stream_abort = 1'b0;
      axi_write(REG_IRQ_ENABLE, 32'd3);
      check_register(REG_NOISE, {17'd0, case_config[0][14:0]}, 32'hFFFF_FFFF, "NOISE during the core reset");
      axi_write(REG_COMMIT, 32'd1);
      step(8);
      rst_n = 1'b1;
      core_reset_seen();
    end
  join

  // A first beat right after the core reset is held, then taken once committed
  fork
    snapshot_driver(1, 1);
    channel_driver(1, 1);
    begin
      check_register(REG_STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS after the core reset");
      check_register(REG_IRQ_STATUS, 32'd4, 32'hFFFF_FFFF, "IRQ_STATUS after a COMMIT during the core reset");
      check_register(REG_IRQ_ENABLE, 32'd3, 32'hFFFF_FFFF, "IRQ_ENABLE across the core reset");
      check_register(REG_CTRL, 32'd1, 32'hFFFF_FFFF, "CTRL across the core reset");
      check_register(REG_LAYERS, {28'd0, case_config[0][35:32]}, 32'hFFFF_FFFF, "LAYERS across the core reset");
      step(20);
      if (launch_started[1]) begin
        fail("a first beat was taken after the core reset with the queue and the repeated descriptor emptied");
      end
      axi_write(REG_IRQ_STATUS, 32'd4);
      axi_write(REG_COMMIT, 32'd1);
      while (!launch_started[1]) begin
        step();
      end
      wait_cycles = first_snap_cycle[1] - last_response_cycle;
      $display("held first beat taken %0d cycles after the COMMIT's write response", wait_cycles);
      if (wait_cycles > STREAM_FIRST_BEAT_CYCLES) begin
        fail($sformatf("held first beat taken %0d cycles after the COMMIT's write response, limit %0d",
                       wait_cycles, STREAM_FIRST_BEAT_CYCLES));
      end

      // AXI reset alone in mid-group, with the next descriptor queued and COMMIT_ERROR set
      commit_descriptor(case_config[1]);
      axi_write(REG_LAYERS, 32'd0);
      axi_write(REG_COMMIT, 32'd1);
      axi_write(REG_LAYERS, 32'd3);
      axi_write(REG_IRQ_ENABLE, 32'd4);
      check_irq(1'b1, "COMMIT_ERROR enabled before the AXI reset");
      reset_at(1'b0, 1'b1, 2);
      check_irq(1'b0, "IRQ_ENABLE cleared by the AXI reset");
      check_register(REG_CTRL, 32'd0, 32'hFFFF_FFFF, "CTRL after the AXI reset");
      check_register(REG_IRQ_ENABLE, 32'd0, 32'hFFFF_FFFF, "IRQ_ENABLE after the AXI reset");
      check_register(REG_SHIFT, 32'd0, 32'hFFFF_FFFF, "SHIFT after the AXI reset");
      check_register(REG_SNAPSHOTS, 32'd0, 32'hFFFF_FFFF, "SNAPSHOTS after the AXI reset");
      check_register(REG_LAYERS, 32'd0, 32'hFFFF_FFFF, "LAYERS after the AXI reset");
      check_register(REG_IRQ_STATUS, 32'd4, 32'h7, "IRQ_STATUS across the AXI reset");
      check_register(REG_STATUS, status_word(1'b1, 1, 0), STATUS_MASK, "STATUS across the AXI reset");
    end
  join
  wait_outputs(4000);

  // The descriptor queued before the AXI reset serves the next group
  fork
    snapshot_driver(2, 2);
    channel_driver(2, 2);
  join
  wait_outputs(4000);
  axi_settle();
  check_register(REG_STATUS, status_word(1'b0, 0, 2), STATUS_MASK, "STATUS after two groups");
  axi_write(REG_IRQ_STATUS, 32'd7);

  // Minimum-length resets at each phase and during transfers
  for (int kind = 0; kind < 3; kind++) begin
    for (int place = 0; place < 5; place++) begin
      reset_at(kind != 1, kind != 0, place);
    end
  end

  // Traffic after all of them
  commit_descriptor(case_config[0]);
  commit_descriptor(case_config[1]);
  fork
    snapshot_driver(3, 4);
    channel_driver(3, 4);
  join
  wait_outputs(4000);
  finish_checks(3'b001);
endtask

// Register block
task automatic write_read_check(input logic [11:0] address, input logic [31:0] mask);
  logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h5555_5555, 32'hAAAA_AAAA, 32'h0000_0000};
  foreach (patterns[i]) begin
    axi_write(address, patterns[i]);
    check_register(address, patterns[i] & mask, 32'hFFFF_FFFF, "after a write");
  end
endtask

task automatic refused_commit(input logic [63:0] config_word, input int queued, input string what);
  axi_write(REG_IRQ_STATUS, 32'd4);
  program_descriptor(config_word);
  axi_write(REG_COMMIT, 32'd1);
  axi_settle();
  check_register(REG_IRQ_STATUS, 32'd4, 32'h4, {"COMMIT_ERROR after ", what});
  check_register(REG_STATUS, status_word(1'b0, queued, groups_done), STATUS_MASK, {"QUEUED after ", what});
endtask

// irq follows IRQ_STATUS and IRQ_ENABLE within one axi_clk cycle of the change, and a clear acts
// one edge after the write response.
task automatic check_irq(input logic expected, input string what);
  axi_step(2);
  if (smp_irq !== expected) begin
    fail($sformatf("irq is %b, expected %b (%s)", smp_irq, expected, what));
  end
endtask

// AW, W and AR are presented together. A read taken in the same axi_clk cycle as the write, or
// before it, must return the old value, and one taken later the new value.
task automatic same_cycle_access(input logic [11:0] address, input logic [31:0] old_value,
                                 input logic [31:0] new_value);
  logic [31:0] value;
  logic [31:0] expected;
  axi_write(address, old_value);
  axi_align();
  fork
    axi_write(address, new_value);
    axi_read(address, value);
  join
  expected = (last_read_accept_cycle <= last_write_accept_cycle) ? old_value : new_value;
  if (last_read_accept_cycle != last_write_accept_cycle) begin
    $display("note: read of %h taken at cycle %0d, write at cycle %0d", address, last_read_accept_cycle, last_write_accept_cycle);
  end
  if (value != expected) begin
    fail($sformatf("read of %h next to a write returned %h, expected %h (read taken at cycle %0d, write at %0d)",
                   address, value, expected, last_read_accept_cycle, last_write_accept_cycle));
  end
  check_register(address, new_value, 32'hFFFF_FFFF, "after the same-cycle write");
endtask

task automatic check_done(input int done, input string what);
  axi_settle();
  check_register(REG_STATUS, {16'd0, done[7:0], 8'd0}, 32'h0000_FF00, {"DONE_COUNT ", what});
  check_register(REG_IRQ_STATUS, 32'd1, 32'h1, {"GROUP_DONE ", what});
endtask

task automatic test_registers();
  logic [11:0] unmapped [6] = '{12'h014, 12'h018, 12'h01C, 12'h034, 12'h800, 12'hFFC};
  logic [63:0] config_word;
  start_test("registers", 12000);
  config_word = case_config[0];

  // Reset values
  check_register(REG_CTRL, 32'd0, 32'hFFFF_FFFF, "CTRL reset value");
  check_register(REG_STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS reset value");
  check_register(REG_IRQ_STATUS, 32'd0, 32'hFFFF_FFFF, "IRQ_STATUS reset value");
  check_register(REG_IRQ_ENABLE, 32'd0, 32'hFFFF_FFFF, "IRQ_ENABLE reset value");
  check_register(REG_NOISE, 32'd0, 32'hFFFF_FFFF, "NOISE reset value");
  check_register(REG_SHIFT, 32'd0, 32'hFFFF_FFFF, "SHIFT reset value");
  check_register(REG_SNAPSHOTS, 32'd0, 32'hFFFF_FFFF, "SNAPSHOTS reset value");
  check_register(REG_LAYERS, 32'd0, 32'hFFFF_FFFF, "LAYERS reset value");
  check_register(REG_COMMIT, 32'd0, 32'hFFFF_FFFF, "COMMIT reads 0");
  check_irq(1'b0, "after reset");

  // Commit before programming is refused
  axi_write(REG_COMMIT, 32'd1);
  axi_settle();
  check_register(REG_IRQ_STATUS, 32'd4, 32'hFFFF_FFFF, "COMMIT_ERROR after a commit of reset values");
  check_register(REG_STATUS, 32'd0, STATUS_MASK, "QUEUED after a commit of reset values");

  // Read and write of every RW register
  write_read_check(REG_CTRL, 32'h0000_0001);
  write_read_check(REG_IRQ_ENABLE, 32'h0000_0007);
  write_read_check(REG_NOISE, 32'h0000_7FFF);
  write_read_check(REG_SHIFT, 32'h0000_001F);
  write_read_check(REG_SNAPSHOTS, 32'h0000_00FF);
  write_read_check(REG_LAYERS, 32'h0000_000F);
  check_register(REG_ID, {16'h5152, beams[7:0], 8'h01}, 32'hFFFF_FFFF, "ID after writes");
  axi_write(REG_ID, 32'h0000_0000);
  check_register(REG_ID, {16'h5152, beams[7:0], 8'h01}, 32'hFFFF_FFFF, "ID after a write to it");
  axi_write(REG_STATUS, 32'hFFFF_FFFF);
  check_register(REG_STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS after a write to it");

  // Unmapped addresses read 0 and ignore writes
  axi_write(REG_CTRL, 32'd1);
  axi_write(REG_IRQ_ENABLE, 32'd5);
  axi_write(REG_NOISE, 32'h0000_1234);
  axi_write(REG_SHIFT, 32'h0000_0013);
  axi_write(REG_SNAPSHOTS, 32'h0000_0021);
  axi_write(REG_LAYERS, 32'h0000_0003);
  foreach (unmapped[i]) begin
    axi_write(unmapped[i], 32'hFFFF_FFFF);
    check_register(unmapped[i], 32'd0, 32'hFFFF_FFFF, "unmapped");
  end
  check_register(REG_CTRL, 32'd1, 32'hFFFF_FFFF, "CTRL after unmapped writes");
  check_register(REG_IRQ_ENABLE, 32'd5, 32'hFFFF_FFFF, "IRQ_ENABLE after unmapped writes");
  check_register(REG_NOISE, 32'h0000_1234, 32'hFFFF_FFFF, "NOISE after unmapped writes");
  check_register(REG_SHIFT, 32'h0000_0013, 32'hFFFF_FFFF, "SHIFT after unmapped writes");
  check_register(REG_SNAPSHOTS, 32'h0000_0021, 32'hFFFF_FFFF, "SNAPSHOTS after unmapped writes");
  check_register(REG_LAYERS, 32'h0000_0003, 32'hFFFF_FFFF, "LAYERS after unmapped writes");
  axi_write(REG_CTRL, 32'd0);

  // Address bits [1:0] and byte strobes
  check_register(REG_NOISE | 12'h3, 32'h0000_1234, 32'hFFFF_FFFF, "read with address bits [1:0] set");
  axi_write(REG_NOISE | 12'h2, 32'h0000_5678);
  check_register(REG_NOISE, 32'h0000_5678, 32'hFFFF_FFFF, "write with address bits [1:0] set");
  axi_write(REG_NOISE, 32'h0000_1111, 0, 0, 4'b0001);
  check_register(REG_NOISE, 32'h0000_5611, 32'hFFFF_FFFF, "write of byte 0 only");
  axi_write(REG_NOISE, 32'h0000_2222, 0, 0, 4'b0010);
  check_register(REG_NOISE, 32'h0000_2211, 32'hFFFF_FFFF, "write of byte 1 only");
  axi_write(REG_NOISE, 32'h0000_7FFF, 0, 0, 4'b1100);
  check_register(REG_NOISE, 32'h0000_2211, 32'hFFFF_FFFF, "write of bytes 2 and 3 only");

  // AW before W, W before AW, and together
  axi_write(REG_NOISE, 32'h0000_0A0A, 1, 3);
  check_register(REG_NOISE, 32'h0000_0A0A, 32'hFFFF_FFFF, "AW before W");
  axi_write(REG_NOISE, 32'h0000_0B0B, 2, 3);
  check_register(REG_NOISE, 32'h0000_0B0B, 32'hFFFF_FFFF, "W before AW");
  axi_write(REG_NOISE, 32'h0000_0C0C, 1, 0);
  check_register(REG_NOISE, 32'h0000_0C0C, 32'hFFFF_FFFF, "AW one cycle before W");
  axi_write(REG_NOISE, 32'h0000_0D0D, 2, 0);
  check_register(REG_NOISE, 32'h0000_0D0D, 32'hFFFF_FFFF, "W one cycle before AW");
  axi_write(REG_NOISE, 32'h0000_0E0E, 0, 0);
  check_register(REG_NOISE, 32'h0000_0E0E, 32'hFFFF_FFFF, "AW and W together");

  // No new write is taken while a write response waits
  axi_align();
  s_axi_awaddr = REG_SHIFT;
  s_axi_wdata = 32'h0000_0005;
  s_axi_wstrb = 4'hF;
  s_axi_awvalid = 1'b1;
  s_axi_wvalid = 1'b1;
  s_axi_bready = 1'b0;
  while (s_axi_awvalid || s_axi_wvalid) begin
    axi_step();
    if (smp_awready) begin
      s_axi_awvalid = 1'b0;
    end
    if (smp_wready) begin
      s_axi_wvalid = 1'b0;
    end
  end
  s_axi_awaddr = REG_SHIFT;
  s_axi_wdata = 32'h0000_0006;
  s_axi_awvalid = 1'b1;
  s_axi_wvalid = 1'b1;
  repeat (6) begin
    axi_step();
    if (smp_awready || smp_wready) begin
      fail("a second write was taken while the first one's response was waiting");
    end
  end
  s_axi_awvalid = 1'b0;
  s_axi_wvalid = 1'b0;
  axi_wait_response(REG_SHIFT);
  check_register(REG_SHIFT, 32'h0000_0005, 32'hFFFF_FFFF, "first of two writes");

  // Read and write of one register in the same cycle
  same_cycle_access(REG_NOISE, 32'h0000_1111, 32'h0000_2222);
  same_cycle_access(REG_IRQ_ENABLE, 32'h0000_0002, 32'h0000_0004);

  // Commit refusals
  refused_commit({config_word[63:32], 8'd0, config_word[23:0]}, 0, "S = 0");
  refused_commit({config_word[63:32], 8'd129, config_word[23:0]}, 0, "S = 129");
  refused_commit({config_word[63:40], 8'd0, config_word[31:0]}, 0, "L = 0");
  refused_commit({config_word[63:40], 8'd9, config_word[31:0]}, 0, "L = 9");
  refused_commit({config_word[63:24], 8'hF0, config_word[15:0]}, 0, "SHIFT = -16");
  axi_write(REG_IRQ_STATUS, 32'd4);
  program_descriptor(config_word);
  axi_write(REG_COMMIT, 32'd0);
  axi_write(REG_COMMIT, 32'd2);
  axi_write(REG_COMMIT, 32'd1, 0, 0, 4'b1110);
  axi_settle();
  check_register(REG_STATUS, 32'd0, STATUS_MASK, "QUEUED after COMMIT writes without bit 0");
  check_register(REG_IRQ_STATUS, 32'd0, 32'h7, "IRQ_STATUS after COMMIT writes without bit 0");

  // Queue of two, each COMMIT counted once, a third refused
  axi_write(REG_COMMIT, 32'd1);
  axi_settle();
  check_register(REG_STATUS, status_word(1'b0, 1, 0), STATUS_MASK, "QUEUED after one commit");
  axi_write(REG_COMMIT, 32'd1);
  axi_settle();
  check_register(REG_STATUS, status_word(1'b0, 2, 0), STATUS_MASK, "QUEUED after two commits");
  check_register(REG_IRQ_STATUS, 32'd0, 32'h7, "IRQ_STATUS after two commits");
  refused_commit(config_word, 2, "a third commit");

  // irq against IRQ_ENABLE, with COMMIT_ERROR set
  axi_write(REG_IRQ_ENABLE, 32'd0);
  check_irq(1'b0, "COMMIT_ERROR set, nothing enabled");
  axi_write(REG_IRQ_ENABLE, 32'd3);
  check_irq(1'b0, "COMMIT_ERROR set, others enabled");
  axi_write(REG_IRQ_ENABLE, 32'd4);
  check_irq(1'b1, "COMMIT_ERROR set and enabled");
  axi_write(REG_IRQ_STATUS, 32'd3);
  check_irq(1'b1, "W1C of other bits");
  check_register(REG_IRQ_STATUS, 32'd4, 32'h7, "W1C of other bits");
  axi_write(REG_IRQ_STATUS, 32'd4, 0, 0, 4'b1110);
  check_irq(1'b1, "W1C with wstrb[0] low");
  check_register(REG_IRQ_STATUS, 32'd4, 32'h7, "W1C with wstrb[0] low");
  axi_write(REG_IRQ_STATUS, 32'd4);
  check_irq(1'b0, "COMMIT_ERROR cleared");
  check_register(REG_IRQ_STATUS, 32'd0, 32'h7, "W1C of COMMIT_ERROR");

  // Groups done on each axi_clk phase, the third in the cycle of a GROUP_DONE clear
  void'(plan_add(0, 1'b0));
  void'(plan_add(0, 1'b0));
  void'(plan_add(0, 1'b0));
  plan_early_last[1] = 2 * half + 1;
  axi_write(REG_IRQ_ENABLE, 32'd1);
  ready_mode = 3;
  fork
    snapshot_driver(0, 2);
    channel_driver(0, 2);
    begin
      while (!launch_started[0]) begin
        step();
      end
      axi_settle();
      check_register(REG_STATUS, 32'd1, 32'h0000_0001, "BUSY with a group in flight");
      check_irq(1'b0, "no group done yet");
      hold_last_beat();
      release_last_beat(1'b1);
      check_irq(1'b1, "GROUP_DONE enabled");
      check_done(1, "after a group ending at an axi_clk edge");
      commit_descriptor(config_word);
      axi_write(REG_IRQ_STATUS, 32'd1);
      check_irq(1'b0, "GROUP_DONE cleared");

      hold_last_beat();
      release_last_beat(1'b0);
      check_done(2, "after a group ending between axi_clk edges");
      check_register(REG_IRQ_STATUS, 32'd2, 32'h2, "STREAM_ERROR after a last flag out of place");

      // The clear acts one edge after its write response, at the same edge as the last beat
      hold_last_beat();
      axi_write(REG_IRQ_STATUS, 32'd1);
      step();
      out_ready = 1'b1;
      step();
      check_done(3, "after a clear in the cycle of the event");
      ready_mode = 0;
    end
  join
  ready_mode = 0;
  wait_outputs(4000);
  axi_settle();
  check_register(REG_STATUS, status_word(1'b0, 0, 3), STATUS_MASK, "STATUS after three groups");
  check_register(REG_IRQ_STATUS, 32'd3, 32'h7, "GROUP_DONE and STREAM_ERROR");

  // W1C on IRQ_STATUS
  axi_write(REG_IRQ_STATUS, 32'd0);
  check_register(REG_IRQ_STATUS, 32'd3, 32'h7, "after writing 0");
  axi_write(REG_IRQ_STATUS, 32'd1);
  check_register(REG_IRQ_STATUS, 32'd2, 32'h7, "after clearing GROUP_DONE");
  check_irq(1'b0, "GROUP_DONE cleared");
  axi_write(REG_IRQ_ENABLE, 32'd2);
  check_irq(1'b1, "STREAM_ERROR enabled");
  axi_write(REG_IRQ_STATUS, 32'd2);
  check_register(REG_IRQ_STATUS, 32'd0, 32'h7, "after clearing STREAM_ERROR");
  check_irq(1'b0, "all cleared");
  axi_write(REG_IRQ_ENABLE, 32'd0);
  finish_checks(3'b000);
endtask

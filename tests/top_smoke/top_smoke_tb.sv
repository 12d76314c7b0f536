// Smoke harness of qrd_top: one case end to end against the reference model, and register access
`timescale 1ns/1ps

module top_smoke_tb;

  localparam int BEAMS = `QRD_N;
  localparam int BEATS = BEAMS / 2;

  logic clk = 1'b0;
  always #0.588 clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic snap_valid = 1'b0;
  wire snap_ready;
  logic [63:0] snap_data = '0;
  logic snap_last = 1'b0;
  logic chan_valid = 1'b0;
  wire chan_ready;
  logic [63:0] chan_data = '0;
  logic chan_last = 1'b0;
  wire out_valid;
  logic out_ready = 1'b0;
  wire [63:0] out_data;
  wire out_kind;
  wire out_last;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_aclken;
  wire irq;
  wire [7:0] scan_out;

  qrd_top dut (
    .clk (clk), .rst_n (rst_n), .axi_rst_n (axi_rst_n),
    .snap_valid (snap_valid), .snap_ready (snap_ready), .snap_data (snap_data), .snap_last (snap_last),
    .chan_valid (chan_valid), .chan_ready (chan_ready), .chan_data (chan_data), .chan_last (chan_last),
    .out_valid (out_valid), .out_ready (out_ready), .out_data (out_data), .out_kind (out_kind),
    .out_last (out_last),
    .s_axi_awvalid (s_axi_awvalid), .s_axi_awready (s_axi_awready), .s_axi_awaddr (s_axi_awaddr),
    .s_axi_wvalid (s_axi_wvalid), .s_axi_wready (s_axi_wready), .s_axi_wdata (s_axi_wdata),
    .s_axi_wstrb (s_axi_wstrb), .s_axi_bvalid (s_axi_bvalid), .s_axi_bready (s_axi_bready),
    .s_axi_bresp (s_axi_bresp), .s_axi_arvalid (s_axi_arvalid), .s_axi_arready (s_axi_arready),
    .s_axi_araddr (s_axi_araddr), .s_axi_rvalid (s_axi_rvalid), .s_axi_rready (s_axi_rready),
    .s_axi_rdata (s_axi_rdata), .s_axi_rresp (s_axi_rresp), .s_axi_aclken (s_axi_aclken), .irq (irq),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (8'd0), .scan_out (scan_out)
  );

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s (cycle %0d)", what, cycle);
    end
  endtask

  // AXI4-Lite master. Inputs change and outputs are sampled at the falling clk edge inside the clk
  // cycle that ends at an axi_clk edge, away from both clocks' rising edges.
  task automatic axi_cycle();
    @(negedge clk iff s_axi_aclken);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    bit address_done = 0;
    bit data_done = 0;
    axi_cycle();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_bready = 1'b1;
    while (!(address_done && data_done)) begin
      if (s_axi_awvalid && s_axi_awready)
        address_done = 1;
      if (s_axi_wvalid && s_axi_wready)
        data_done = 1;
      axi_cycle();
      if (address_done)
        s_axi_awvalid = 1'b0;
      if (data_done)
        s_axi_wvalid = 1'b0;
    end
    while (!s_axi_bvalid)
      axi_cycle();
    check(s_axi_bresp == 2'b00, "write response OKAY");
    axi_cycle();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    axi_cycle();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    while (!s_axi_arready)
      axi_cycle();
    axi_cycle();
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid)
      axi_cycle();
    data = s_axi_rdata;
    check(s_axi_rresp == 2'b00, "read response OKAY");
    axi_cycle();
    s_axi_rready = 1'b0;
  endtask

  // Case files
  string case_name = "small";
  string case_dir = "build/top_rtl/cases";
  int stall_percent = 0;
  int hold_percent = 0;
  int reset_cycles = 8;
  int core_reset_at = 0;
  int core_reset_length = 0;
  int axi_reset_at = 0;
  int axi_reset_length = 0;
  logic [31:0] lengths [0:3];
  logic [63:0] configs [0:63];
  logic [63:0] snap_beats [0:16383];
  logic [63:0] chan_beats [0:1023];
  logic [65:0] out_beats [0:8191];
  int group_count;

  // Measurements
  longint first_snap_cycle [0:63];
  longint last_weight_cycle [0:63];
  longint last_beat_cycle [0:63];
  longint previous_transfer = 0;
  int out_index = 0;
  int out_group = 0;

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("hold=%d", hold_percent));
    void'($value$plusargs("reset=%d", reset_cycles));
    void'($value$plusargs("core_reset_at=%d", core_reset_at));
    void'($value$plusargs("core_reset_length=%d", core_reset_length));
    void'($value$plusargs("axi_reset_at=%d", axi_reset_at));
    void'($value$plusargs("axi_reset_length=%d", axi_reset_length));
    $readmemh({case_dir, "/", case_name, ".len"}, lengths);
    $readmemh({case_dir, "/", case_name, ".cfg"}, configs);
    $readmemh({case_dir, "/", case_name, ".snap"}, snap_beats);
    $readmemh({case_dir, "/", case_name, ".chan"}, chan_beats);
    $readmemh({case_dir, "/", case_name, ".out"}, out_beats);
    group_count = lengths[0];
  end

  function automatic int group_snapshots(int g);
    return int'(configs[g][31:24]);
  endfunction

  function automatic int group_layers(int g);
    return int'(configs[g][39:32]);
  endfunction

  // Input streams, driven and sampled at the falling clk edge
  task automatic drive_snapshots();
    int index = 0;
    for (int g = 0; g < group_count; g++) begin
      int beats;
      beats = group_snapshots(g) * BEATS;
      for (int b = 0; b < beats; b++) begin
        while ($urandom_range(99) < stall_percent) begin
          snap_valid = 1'b0;
          @(negedge clk);
        end
        snap_valid = 1'b1;
        snap_data = snap_beats[index];
        snap_last = b == beats - 1;
        while (!snap_ready)
          @(negedge clk);
        if (b == 0)
          first_snap_cycle[g] = cycle + 1;
        @(negedge clk);
        index++;
      end
    end
    snap_valid = 1'b0;
  endtask

  task automatic drive_channels();
    int index = 0;
    for (int g = 0; g < group_count; g++) begin
      int beats;
      beats = group_layers(g) * BEATS;
      for (int b = 0; b < beats; b++) begin
        while ($urandom_range(99) < stall_percent) begin
          chan_valid = 1'b0;
          @(negedge clk);
        end
        chan_valid = 1'b1;
        chan_data = chan_beats[index];
        chan_last = b == beats - 1;
        while (!chan_ready)
          @(negedge clk);
        @(negedge clk);
        index++;
      end
    end
    chan_valid = 1'b0;
  endtask

  // Descriptors, committed as the queue takes them
  task automatic commit_descriptors();
    logic [31:0] value;
    for (int g = 0; g < group_count; g++) begin
      do axi_read(12'h008, value); while (value[3:2] == 2'd2);
      axi_write(12'h020, 32'(configs[g][14:0]));
      axi_write(12'h024, 32'(configs[g][20:16]));
      axi_write(12'h028, 32'(configs[g][31:24]));
      axi_write(12'h02C, 32'(configs[g][39:32]));
      axi_write(12'h030, 32'h1);
    end
  endtask

  // No port takes a transfer while the logic behind it is in reset. The ports are in reset from the
  // fourth rising clk edge with the reset pin low (two synchronizer stages, the reset register, the
  // first register edge in reset).
  int reset_leaks = 0;
  int core_low = 0;
  int axi_low = 0;

  always @(posedge clk) begin
    core_low <= rst_n ? 0 : core_low + 1;
    axi_low <= axi_rst_n ? 0 : axi_low + 1;
  end

  always @(negedge clk) begin
    if (cycle > reset_cycles && core_low >= 4 && (snap_ready || chan_ready || out_valid))
      reset_leaks++;
    if (cycle > reset_cycles && axi_low >= 4
        && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
      reset_leaks++;
  end

  // Output stream
  always @(negedge clk) begin
    out_ready = $urandom_range(99) >= hold_percent;
    if (out_valid && out_ready) begin
      logic [65:0] expected;
      expected = out_beats[out_index];
      if ({out_last, out_kind, out_data} !== expected) begin
        failed++;
        $display("FAIL beat %0d: got last %0b kind %0b data %016h, expected last %0b kind %0b data %016h",
                 out_index, out_last, out_kind, out_data, expected[65], expected[64], expected[63:0]);
      end else begin
        passed++;
      end
      if (out_kind && out_data[16])
        last_weight_cycle[out_group] = previous_transfer;
      if (out_last) begin
        last_beat_cycle[out_group] = cycle + 1;
        out_group++;
      end
      previous_transfer = cycle + 1;
      out_index++;
    end
  end

  // Chain traces against the model, when +chain=DIR names a chain dump of the case
  string chain_dir = "";
  logic [45:0] down_in_words [0:32767];
  logic [45:0] down_out_words [0:8191];
  logic [41:0] up_out_words [0:4095];
  int down_in_index = 0;
  int down_out_index = 0;
  int up_out_index = 0;
  int chain_misses = 0;

  initial begin
    if ($value$plusargs("chain=%s", chain_dir)) begin
      $readmemh({chain_dir, "/tile0_down_in.hex"}, down_in_words);
      $readmemh({chain_dir, "/last_down_out.hex"}, down_out_words);
      $readmemh({chain_dir, "/tile0_up_out.hex"}, up_out_words);
    end
  end

  task automatic chain_compare(string where, int index, logic [45:0] got, logic [45:0] expected);
    if (got !== expected) begin
      chain_misses++;
      if (chain_misses <= 10)
        $display("FAIL %s element %0d at cycle %0d: got %012h, expected %012h", where, index, cycle, got, expected);
    end
  endtask

  always @(negedge clk) begin
    if (chain_dir != "" && cycle > reset_cycles + 4) begin
      if (dut.dn_valid[0]) begin
        chain_compare("tile 0 down input", down_in_index,
                      {dut.dn_kind[1:0], dut.dn_start[0], dut.dn_first[0], dut.dn_last[0], dut.dn_tag[3:0],
                       dut.dn_exp[4:0], dut.dn_data[31:0]}, down_in_words[down_in_index]);
        down_in_index++;
      end
      if (dut.dn_valid[BEAMS]) begin
        chain_compare("tile N-1 down output", down_out_index,
                      {dut.dn_kind[2*BEAMS+:2], dut.dn_start[BEAMS], dut.dn_first[BEAMS], dut.dn_last[BEAMS],
                       dut.dn_tag[4*BEAMS+:4], dut.dn_exp[5*BEAMS+:5], dut.dn_data[32*BEAMS+:32]},
                      down_out_words[down_out_index]);
        down_out_index++;
      end
      if (dut.up_valid[0]) begin
        chain_compare("tile 0 up output", up_out_index,
                      {4'd0, dut.up_layer[2:0], dut.up_first[0], dut.up_last[0], dut.up_exp[4:0], dut.up_data[31:0]},
                      {4'd0, up_out_words[up_out_index]});
        up_out_index++;
      end
    end
  end

  always @(negedge clk) begin
    if (dut.stream_error)
      $display("stream error at cycle %0d: snap group %0d index %0d beat %0d, chan group %0d index %0d beat %0d",
               cycle, dut.u_input_stage.snap_group, dut.u_input_stage.snap_index, dut.u_input_stage.snap_beat,
               dut.u_input_stage.chan_group, dut.u_input_stage.chan_index, dut.u_input_stage.chan_beat);
  end

  // Chain timing, printed with +timing
  always @(negedge clk) begin
    if ($test$plusargs("timing") && cycle > reset_cycles + 4) begin
      if (dut.dn_valid[0] && dut.dn_start[0])
        $display("timing: cycle %0d first row enters tile 0", cycle);
      if (dut.up_valid[0] && dut.up_first[0])
        $display("timing: cycle %0d weights of layer %0d start leaving tile 0", cycle, dut.up_layer[2:0]);
      if (dut.up_valid[0] && dut.up_last[0])
        $display("timing: cycle %0d weights of layer %0d have left tile 0", cycle, dut.up_layer[2:0]);
    end
  end

  // Control outputs must be known from the end of reset on
  int unknown_cycles = 0;

  always @(negedge clk) begin
    if (cycle >= reset_cycles
        && $isunknown({snap_ready, chan_ready, out_valid, out_kind, out_last, s_axi_awready, s_axi_wready,
                       s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp, s_axi_aclken, irq,
                       scan_out})) begin
      unknown_cycles++;
      if (unknown_cycles <= 5)
        $display("FAIL unknown control output at cycle %0d", cycle);
    end
  end

  // Watchdog
  initial begin : watchdog
    static longint limit = 200000;
    void'($value$plusargs("limit=%d", limit));
    wait (cycle == limit);
    $display("FAIL watchdog at cycle %0d: %0d of %0d output beats", cycle, out_index, lengths[3]);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  // Control
  initial begin : control
    logic [31:0] value;
    longint deadline;

    repeat (reset_cycles) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Registers
    axi_read(12'h000, value);
    check(value == {16'h5152, 8'(BEAMS), 8'd1}, $sformatf("ID reads %08h", value));
    axi_write(12'h020, 32'hFFFF_FFFF);
    axi_read(12'h020, value);
    check(value == 32'h0000_7FFF, $sformatf("NOISE keeps 15 bits, reads %08h", value));
    axi_write(12'h020, 32'h0000_1234, 4'b0010);
    axi_read(12'h020, value);
    check(value == 32'h0000_12FF, $sformatf("NOISE byte strobe, reads %08h", value));
    axi_read(12'h100, value);
    check(value == 0, "unmapped address reads 0");
    axi_write(12'h010, 32'h7);
    axi_write(12'h028, 32'h0);
    axi_write(12'h030, 32'h1);
    repeat (6) @(negedge clk);
    axi_read(12'h00C, value);
    check(value == 32'h4, $sformatf("COMMIT_ERROR after S = 0, IRQ_STATUS %08h", value));
    check(irq == 1'b1, "irq raised");
    axi_write(12'h00C, 32'h4);
    axi_read(12'h00C, value);
    check(value == 32'h0, $sformatf("IRQ_STATUS cleared, reads %08h", value));
    repeat (2) axi_cycle();
    check(irq == 1'b0, "irq cleared");
    axi_read(12'h008, value);
    check(value[3:2] == 2'd0 && value[0] == 1'b0, $sformatf("STATUS idle, reads %08h", value));

    // Core reset alone in mid-traffic, then the whole case again
    if (core_reset_length > 0) begin
      fork
        drive_snapshots();
        drive_channels();
      join_none
      commit_descriptors();
      while (cycle < core_reset_at)
        @(negedge clk);
      disable fork;
      snap_valid = 1'b0;
      chan_valid = 1'b0;
      $display("core reset at cycle %0d after %0d output beats", cycle, out_index);
      rst_n = 1'b0;
      repeat (core_reset_length) @(negedge clk);
      rst_n = 1'b1;
      axi_read(12'h008, value);
      check(value[15:8] == 8'd0 && value[3:2] == 2'd0, $sformatf("STATUS after core reset %08h", value));
      out_index = 0;
      out_group = 0;
      down_in_index = 0;
      down_out_index = 0;
      up_out_index = 0;
    end

    fork
      drive_snapshots();
      drive_channels();
    join_none
    commit_descriptors();

    // AXI reset alone in mid-traffic; groups in flight and queued descriptors must survive it
    if (axi_reset_length > 0) begin
      while (cycle < axi_reset_at)
        @(negedge clk);
      $display("AXI reset at cycle %0d after %0d output beats", cycle, out_index);
      axi_rst_n = 1'b0;
      repeat (axi_reset_length) @(negedge clk);
      axi_rst_n = 1'b1;
      axi_read(12'h004, value);
      check(value == 32'd0, $sformatf("CTRL after AXI reset %08h", value));
      axi_read(12'h020, value);
      check(value == 32'd0, $sformatf("NOISE after AXI reset %08h", value));
      axi_read(12'h010, value);
      check(value == 32'd0, $sformatf("IRQ_ENABLE after AXI reset %08h", value));
    end

    deadline = cycle + 20000 * group_count + 20000;
    while (out_index < lengths[3] && cycle < deadline) @(negedge clk);
    check(out_index == lengths[3], $sformatf("all %0d output beats seen (%0d)", lengths[3], out_index));
    repeat (10) @(negedge clk);
    axi_read(12'h008, value);
    check(value[15:8] == 8'(group_count), $sformatf("DONE_COUNT %0d", value[15:8]));
    check(value[0] == 1'b0, "BUSY low at the end");
    axi_read(12'h00C, value);
    check(value == 32'h1, $sformatf("GROUP_DONE only, IRQ_STATUS %08h", value));
    check(reset_leaks == 0, $sformatf("no port ready or valid in reset (%0d cycles)", reset_leaks));

    for (int g = 0; g < out_group; g++) begin
      $display("group %0d: first snapshot beat %0d, last weight beat %0d (+%0d), last beat %0d",
               g, first_snap_cycle[g], last_weight_cycle[g], last_weight_cycle[g] - first_snap_cycle[g],
               last_beat_cycle[g]);
      if (g > 0)
        $display("FIGURE weight_interval %0d", last_weight_cycle[g] - last_weight_cycle[g - 1]);
    end
    if (out_group > 0)
      $display("FIGURE first_weight_latency %0d", last_weight_cycle[0] - first_snap_cycle[0]);
    check(unknown_cycles == 0, $sformatf("control outputs known after reset (%0d cycles unknown)", unknown_cycles));
    if (chain_dir != "") begin
      check(chain_misses == 0, $sformatf("chain traces match the model (%0d misses)", chain_misses));
      $display("chain elements: %0d tile 0 in, %0d tile N-1 out, %0d tile 0 up", down_in_index, down_out_index,
               up_out_index);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

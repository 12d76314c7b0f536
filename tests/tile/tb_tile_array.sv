// Tile-array testbench: N tiles chained as in the top, fed and checked from model vectors
`timescale 1ns / 1ps
`include "qrd_params.vh"

module tb_tile_array;

  localparam N = `QRD_N;
  localparam SLOT = 16;
  localparam MAX_WORDS = 1 << 19;

  localparam [1:0] KIND_ROW = 2'd0;
  localparam [1:0] KIND_FORWARD = 2'd1;
  localparam [1:0] KIND_READOUT = 2'd2;
  localparam [1:0] KIND_EMPTY = 2'd3;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [31:0] cycle = 0;

  always #1 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // chain: dn_* [k] enters tile k, up_* [k] leaves tile k
  wire [N:0] dn_valid;
  wire [N:0] dn_start;
  wire [N:0] dn_first;
  wire [N:0] dn_last;
  wire [1:0] dn_kind [0:N];
  wire [3:0] dn_tag [0:N];
  wire [31:0] dn_data [0:N];
  wire [4:0] dn_exp [0:N];

  wire [N:0] up_valid;
  wire [N:0] up_first;
  wire [N:0] up_last;
  wire [2:0] up_layer [0:N];
  wire [31:0] up_data [0:N];
  wire [4:0] up_exp [0:N];

  wire [7:0] scan_chain [0:N];

  logic drive_valid;
  logic [1:0] drive_kind;
  logic drive_start;
  logic drive_first;
  logic drive_last;
  logic [3:0] drive_tag;
  logic [31:0] drive_data;
  logic [4:0] drive_exp;

  assign dn_valid[0] = drive_valid;
  assign dn_kind[0] = drive_kind;
  assign dn_start[0] = drive_start;
  assign dn_first[0] = drive_first;
  assign dn_last[0] = drive_last;
  assign dn_tag[0] = drive_tag;
  assign dn_data[0] = drive_data;
  assign dn_exp[0] = drive_exp;

  assign up_valid[N] = 1'b0;
  assign up_first[N] = 1'b0;
  assign up_last[N] = 1'b0;
  assign up_layer[N] = 3'd0;
  assign up_data[N] = 32'd0;
  assign up_exp[N] = 5'd0;
  assign scan_chain[0] = 8'd0;

  genvar g;
  generate
    for (g = 0; g < N; g = g + 1) begin : tile
      qrd_tile u_tile (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .scan_in      (scan_chain[g]),
        .scan_out     (scan_chain[g+1]),
        .dn_in_valid  (dn_valid[g]),
        .dn_in_kind   (dn_kind[g]),
        .dn_in_start  (dn_start[g]),
        .dn_in_first  (dn_first[g]),
        .dn_in_last   (dn_last[g]),
        .dn_in_tag    (dn_tag[g]),
        .dn_in_data   (dn_data[g]),
        .dn_in_exp    (dn_exp[g]),
        .dn_out_valid (dn_valid[g+1]),
        .dn_out_kind  (dn_kind[g+1]),
        .dn_out_start (dn_start[g+1]),
        .dn_out_first (dn_first[g+1]),
        .dn_out_last  (dn_last[g+1]),
        .dn_out_tag   (dn_tag[g+1]),
        .dn_out_data  (dn_data[g+1]),
        .dn_out_exp   (dn_exp[g+1]),
        .up_in_valid  (up_valid[g+1]),
        .up_in_first  (up_first[g+1]),
        .up_in_last   (up_last[g+1]),
        .up_in_layer  (up_layer[g+1]),
        .up_in_data   (up_data[g+1]),
        .up_in_exp    (up_exp[g+1]),
        .up_out_valid (up_valid[g]),
        .up_out_first (up_first[g]),
        .up_out_last  (up_last[g]),
        .up_out_layer (up_layer[g]),
        .up_out_data  (up_data[g]),
        .up_out_exp   (up_exp[g])
      );
    end
  endgenerate

  // element words of the model: down {kind, start, first, last, tag, exp, data},
  // up {layer, first, last, exp, data}; trace words carry the tile in [51:48]
  function automatic [51:0] down_word(input int k);
    return {6'd0, dn_kind[k], dn_start[k], dn_first[k], dn_last[k], dn_tag[k], dn_exp[k], dn_data[k]};
  endfunction

  function automatic [51:0] up_word(input int k);
    return {10'd0, up_layer[k], up_first[k], up_last[k], up_exp[k], up_data[k]};
  endfunction

  // vectors
  logic [51:0] stim [0:MAX_WORDS];
  logic [51:0] expect_down [0:MAX_WORDS];
  logic [51:0] expect_up [0:MAX_WORDS];
  logic [51:0] trace_down [0:MAX_WORDS];
  logic [51:0] trace_up [0:MAX_WORDS];
  logic [51:0] tile_down [0:MAX_WORDS];
  logic [51:0] tile_up [0:MAX_WORDS];
  int stim_count;
  int down_count;
  int up_count;
  bit traced;
  int gap;
  string vectors;
  string trace_directory;
  int down_base [0:N];
  int up_base [0:N];

  initial begin
    if (!$value$plusargs("vectors=%s", vectors))
      vectors = "build/tile_rtl/vectors/short";
    if (!$value$plusargs("gap=%d", gap))
      gap = 1;
    traced = $value$plusargs("trace=%s", trace_directory);
    $readmemh({vectors, "/stim.hex"}, stim);
    $readmemh({vectors, "/expect_down.hex"}, expect_down);
    $readmemh({vectors, "/expect_up.hex"}, expect_up);
    stim_count = int'(stim[0]);
    down_count = int'(expect_down[0]);
    up_count = int'(expect_up[0]);
    if (traced) begin
      $readmemh({trace_directory, "/trace_down.hex"}, trace_down);
      $readmemh({trace_directory, "/trace_up.hex"}, trace_up);
      split_trace(1'b0);
      split_trace(1'b1);
    end
    $display("vectors %s: %0d input elements, %0d readout and %0d weight elements expected",
             vectors, stim_count, down_count, up_count);
  end

  // the trace files list the tiles group by group; sort them into one run per tile
  task automatic split_trace(input bit up);
    int count [0:N-1];
    int fill [0:N-1];
    int total;
    logic [51:0] word;
    total = up ? int'(trace_up[0]) : int'(trace_down[0]);
    for (int k = 0; k < N; k++)
      count[k] = 0;
    for (int i = 1; i <= total; i++) begin
      word = up ? trace_up[i] : trace_down[i];
      count[word[51:48]]++;
    end
    for (int k = 0; k <= N; k++)
      if (k == 0) begin
        if (up) up_base[0] = 0; else down_base[0] = 0;
      end else if (up)
        up_base[k] = up_base[k-1] + count[k-1];
      else
        down_base[k] = down_base[k-1] + count[k-1];
    for (int k = 0; k < N; k++)
      fill[k] = up ? up_base[k] : down_base[k];
    for (int i = 1; i <= total; i++) begin
      word = up ? trace_up[i] : trace_down[i];
      if (up)
        tile_up[fill[word[51:48]]] = {4'd0, word[47:0]};
      else
        tile_down[fill[word[51:48]]] = {4'd0, word[47:0]};
      fill[word[51:48]]++;
    end
  endtask

  // driver of tile 0: one vector per slot, a group start only after the last weight is out
  int sent;
  int since_start;
  int forward_sent;
  int weights_seen;
  int quiet_cycles;
  logic sending;
  logic done_sending;

  wire [51:0] next_word = stim[sent + 1];
  wire next_empty = next_word[45:44] == KIND_EMPTY;
  wire next_group = next_word[43] & (forward_sent > 0);
  wire group_ready = ~next_group | ((weights_seen == forward_sent * N) & (quiet_cycles >= gap));

  logic [51:0] word_out;
  logic word_go;

  always @(posedge clk) begin
    word_go = 1'b0;
    if (!rst_n || cycle < 12) begin
      sent = 0;
      since_start = SLOT;
      forward_sent = 0;
      sending = 1'b0;
      done_sending = 1'b0;
    end else begin
      since_start++;
      if (sending) begin
        word_out = next_word;
        word_go = 1'b1;
        sending = ~next_word[41];
        sent++;
      end else if (sent < stim_count) begin
        if (since_start >= SLOT && group_ready) begin
          since_start = 0;
          if (next_empty) begin
            sent++;
          end else begin
            word_out = next_word;
            word_go = 1'b1;
            if (next_word[45:44] == KIND_FORWARD)
              forward_sent++;
            sending = ~next_word[41];
            sent++;
          end
        end
      end else
        done_sending = 1'b1;
    end
    drive_valid <= word_go;
    if (word_go) begin
      drive_kind <= word_out[45:44];
      drive_start <= word_out[43];
      drive_first <= word_out[42];
      drive_last <= word_out[41];
      drive_tag <= word_out[40:37];
      drive_exp <= word_out[36:32];
      drive_data <= word_out[31:0];
    end
  end

  initial begin
    drive_valid = 1'b0;
    drive_kind = 2'd0;
    drive_start = 1'b0;
    drive_first = 1'b0;
    drive_last = 1'b0;
    drive_tag = 4'd0;
    drive_exp = 5'd0;
    drive_data = 32'd0;
  end

  always @(posedge clk)
    rst_n <= cycle >= 8;

  // checks
  int errors = 0;
  int down_seen = 0;
  int down_index [0:N-1];
  int up_index [0:N-1];
  logic down_open [0:N];
  logic up_open [0:N];

  // first-element times of the vectors in flight, 8 a tile
  int down_in_time [0:N-1][0:7];
  int down_in_head [0:N-1];
  int down_in_tail [0:N-1];
  int up_in_time [0:N-1][0:7];
  int up_in_head [0:N-1];
  int up_in_tail [0:N-1];
  int forward_at_last [0:7];
  int forward_head = 0;
  int forward_tail = 0;
  int latency_v_min = 1 << 30;
  int latency_v_max = 0;
  int latency_v_count = 0;
  int element_hop_max = 0;
  int element_hop_count = 0;
  int latency_d_min = 1 << 30;
  int latency_d_max = 0;
  int latency_d_count = 0;
  int last_tile_min = 1 << 30;
  int last_tile_max = 0;
  int recurrence_min = 1 << 30;
  int recurrence_max = 0;
  int recurrence_count = 0;

  // limits of the specification, section Schedules
  localparam ELEMENT_HOP_LIMIT = 22;
  localparam V_LIMIT = 23;
  localparam D = 11;
  localparam RECURRENCE_LIMIT = 16;

  int gated_cycles = 0;

  int group_start [0:255];
  int groups_started = 0;
  int groups_done = 0;
  int group_cycles [0:255];
  int row_head_time [0:7];
  int row_head_head = 0;
  int row_head_tail = 0;

  initial begin
    for (int k = 0; k < N; k++) begin
      down_index[k] = 0;
      up_index[k] = 0;
      down_in_head[k] = 0;
      down_in_tail[k] = 0;
      up_in_head[k] = 0;
      up_in_tail[k] = 0;
    end
    for (int k = 0; k <= N; k++) begin
      down_open[k] = 1'b0;
      up_open[k] = 1'b0;
    end
    weights_seen = 0;
    quiet_cycles = 0;
  end

  // the first 20 errors are shown, and those with always_show in any case
  task automatic fail(input string message, input bit always_show = 1'b0);
    errors++;
    if (errors <= 20 || always_show)
      $display("cycle %0d: ERROR %s", cycle, message);
  endtask

  task automatic contiguous(input string name, input int k, input logic valid, input logic first,
                            input logic last, ref logic open [0:N]);
    if (valid === 1'bx)
      fail($sformatf("%s of tile %0d: valid unknown", name, k));
    else if (valid) begin
      if (first && open[k])
        fail($sformatf("%s of tile %0d: new vector before the last element", name, k));
      if (!first && !open[k])
        fail($sformatf("%s of tile %0d: element outside a vector", name, k));
      open[k] = ~last;
    end else if (open[k])
      fail($sformatf("%s of tile %0d: gap inside a vector", name, k));
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      // tile 0 input: group starts
      if (dn_valid[0] && dn_start[0]) begin
        group_start[groups_started % 256] = cycle;
        groups_started++;
      end

      for (int k = 0; k < N; k++) begin
        contiguous("down output", k, dn_valid[k+1], dn_first[k+1], dn_last[k+1], down_open);
        contiguous("up output", k, up_valid[k], up_first[k], up_last[k], up_open);

        // hop latencies; the last tile passes only readout vectors down
        if (dn_valid[k] && dn_first[k]) begin
          if (k < N - 1 || dn_kind[k] == KIND_READOUT) begin
            down_in_time[k][down_in_tail[k] % 8] = cycle;
            down_in_tail[k]++;
          end
          if (k == N - 1 && dn_kind[k] == KIND_FORWARD) begin
            forward_at_last[forward_tail % 8] = cycle;
            forward_tail++;
          end
        end
        if (dn_valid[k+1] && dn_first[k+1]) begin
          if (down_in_head[k] == down_in_tail[k])
            fail($sformatf("down output of tile %0d without an input vector", k));
          else begin
            int v;
            v = cycle - down_in_time[k][down_in_head[k] % 8];
            down_in_head[k]++;
            if (v < latency_v_min) latency_v_min = v;
            if (v > latency_v_max) latency_v_max = v;
            latency_v_count++;
            // Rows and forward vectors leave with their element 1, which entered one cycle
            // after the head, so the hop of an element through the tile is V - 1.
            if (dn_kind[k+1] != KIND_READOUT) begin
              if (v - 1 > element_hop_max) element_hop_max = v - 1;
              element_hop_count++;
            end
          end
        end
        if (k < N - 1 && up_valid[k+1] && up_first[k+1]) begin
          up_in_time[k][up_in_tail[k] % 8] = cycle;
          up_in_tail[k]++;
        end
        if (up_valid[k] && up_first[k]) begin
          if (k == N - 1) begin
            int v;
            if (forward_head == forward_tail)
              fail("up output of the last tile without a forward vector");
            v = cycle - forward_at_last[forward_head % 8];
            forward_head++;
            if (v < last_tile_min) last_tile_min = v;
            if (v > last_tile_max) last_tile_max = v;
          end else if (up_in_head[k] == up_in_tail[k])
            fail($sformatf("up output of tile %0d without an input vector", k));
          else begin
            int v;
            v = cycle - up_in_time[k][up_in_head[k] % 8];
            up_in_head[k]++;
            if (v < latency_d_min) latency_d_min = v;
            if (v > latency_d_max) latency_d_max = v;
            latency_d_count++;
          end
        end

        // every tile against the model trace
        if (traced && dn_valid[k+1] === 1'b1) begin
          if (down_base[k] + down_index[k] >= down_base[k+1])
            fail($sformatf("tile %0d down: unexpected element %h", k, down_word(k + 1)));
          else if (down_word(k + 1) !== tile_down[down_base[k] + down_index[k]])
            fail($sformatf("tile %0d down element %0d: got %h expected %h", k, down_index[k],
                           down_word(k + 1), tile_down[down_base[k] + down_index[k]]));
          down_index[k]++;
        end
        if (traced && up_valid[k] === 1'b1) begin
          if (up_base[k] + up_index[k] >= up_base[k+1])
            fail($sformatf("tile %0d up: unexpected element %h", k, up_word(k)));
          else if (up_word(k) !== tile_up[up_base[k] + up_index[k]])
            fail($sformatf("tile %0d up element %0d: got %h expected %h", k, up_index[k],
                           up_word(k), tile_up[up_base[k] + up_index[k]]));
          up_index[k]++;
        end
      end

      // chain ends against the model
      if (dn_valid[N] === 1'b1) begin
        if (down_seen >= down_count)
          fail($sformatf("readout: unexpected element %h", down_word(N)));
        else if (down_word(N) !== expect_down[down_seen + 1])
          fail($sformatf("readout element %0d: got %h expected %h", down_seen, down_word(N),
                         expect_down[down_seen + 1]));
        down_seen++;
      end
      quiet_cycles++;
      if (up_valid[0] === 1'b1) begin
        if (weights_seen >= up_count)
          fail($sformatf("weights: unexpected element %h", up_word(0)));
        else if (up_word(0) !== expect_up[weights_seen + 1])
          fail($sformatf("weight element %0d: got %h expected %h", weights_seen, up_word(0),
                         expect_up[weights_seen + 1]));
        weights_seen++;
        quiet_cycles = 0;
        if (weights_seen == forward_sent * N && done_group_pending())
          close_group();
      end

      // clock gate of tile 0 closed
      if (tile[0].u_tile.wake === 1'b0)
        gated_cycles++;

      // diagonal recurrence of tile 0: row head at the port to r_kk written back
      if (dn_valid[0] && dn_first[0] && dn_kind[0] == KIND_ROW) begin
        row_head_time[row_head_tail % 8] = cycle;
        row_head_tail++;
      end
      if (tile[0].u_tile.u_boundary.coef_write === 1'b1) begin
        if (row_head_head == row_head_tail)
          fail("r_kk write of tile 0 without a row");
        else begin
          int v;
          v = cycle - row_head_time[row_head_head % 8];
          row_head_head++;
          if (v < recurrence_min) recurrence_min = v;
          if (v > recurrence_max) recurrence_max = v;
          recurrence_count++;
        end
      end
    end
  end

  function automatic logic done_group_pending();
    return groups_started > groups_done;
  endfunction

  task automatic close_group();
    group_cycles[groups_done % 256] = cycle - group_start[groups_done % 256];
    groups_done++;
  endtask

  // end of run
  initial begin
    int limit;
    limit = 400000;
    wait (done_sending === 1'b1);
    while ((weights_seen < up_count || down_seen < down_count) && cycle < limit)
      @(posedge clk);
    repeat (64) @(posedge clk);
    if (weights_seen != up_count)
      fail($sformatf("%0d of %0d weight elements seen", weights_seen, up_count));
    if (down_seen != down_count)
      fail($sformatf("%0d of %0d readout elements seen", down_seen, down_count));
    if (traced)
      for (int k = 0; k < N; k++) begin
        if (down_base[k] + down_index[k] != down_base[k+1])
          fail($sformatf("tile %0d: %0d of %0d down elements seen", k, down_index[k],
                         down_base[k+1] - down_base[k]));
        if (up_base[k] + up_index[k] != up_base[k+1])
          fail($sformatf("tile %0d: %0d of %0d up elements seen", k, up_index[k],
                         up_base[k+1] - up_base[k]));
      end
    if (latency_v_min != latency_v_max)
      fail($sformatf("down hop varies from %0d to %0d cycles", latency_v_min, latency_v_max));
    if (latency_d_min != latency_d_max)
      fail($sformatf("up hop varies from %0d to %0d cycles", latency_d_min, latency_d_max));
    if (last_tile_min != last_tile_max)
      fail($sformatf("last tile turn varies from %0d to %0d cycles", last_tile_min, last_tile_max));

    // figures against the specification
    if (element_hop_count == 0)
      fail("down hop never measured", 1);
    else if (element_hop_max > ELEMENT_HOP_LIMIT)
      fail($sformatf("down hop %0d cycles (x_j in to x'_j out) exceeds the specification's %0d",
                     element_hop_max, ELEMENT_HOP_LIMIT), 1);
    if (latency_v_count == 0)
      fail("down vector delay V never measured", 1);
    else if (latency_v_max > V_LIMIT)
      fail($sformatf("down vector delay V %0d cycles exceeds the specification's %0d",
                     latency_v_max, V_LIMIT), 1);
    if (latency_d_count == 0)
      fail("up hop never measured", 1);
    else if (latency_d_max != D || latency_d_min != D)
      fail($sformatf("up hop %0d cycles differs from the specification's D = %0d",
                     latency_d_max != D ? latency_d_max : latency_d_min, D), 1);
    if (recurrence_count == 0)
      fail("recurrence never measured", 1);
    else if (recurrence_max > RECURRENCE_LIMIT)
      fail($sformatf("recurrence %0d cycles exceeds the specification's %0d", recurrence_max,
                     RECURRENCE_LIMIT), 1);

    $display("FIGURE tile_down_hop %0d", latency_v_max);
    $display("FIGURE tile_element_hop %0d", element_hop_max);
    $display("FIGURE tile_up_hop %0d", latency_d_max);
    $display("FIGURE last_tile_turn %0d", last_tile_max);
    $display("FIGURE recurrence %0d", recurrence_max);
    $display("FIGURE tile0_gated_cycles %0d of %0d", gated_cycles, cycle);
    for (int i = 0; i < groups_done && i < 256; i++)
      $display("FIGURE group %0d first_row_to_last_weight %0d", i, group_cycles[i]);
    $display("checked %0d readout and %0d weight elements%s", down_seen, weights_seen,
             traced ? " and every tile's outputs" : "");
    if (errors != 0)
      $fatal(1, "FAIL: %0d error(s)", errors);
    $display("PASS");
    $finish;
  end

endmodule

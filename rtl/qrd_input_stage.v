// Snapshot and channel stream ports, input shift and conjugation, and buffer writes.
// Group g takes buffer half g mod 2. Its first beat on either stream waits (ready low) until a
// descriptor is offered and the half is free, and the group is opened, with its descriptor latched
// for the half, in the next cycle. Snapshot beats pass the shift pipeline and are packed into one word
// of (N + 3) / 4 samples for each of the four snapshot macros, channel beats pass a two-entry queue
// into the channel buffer, and we count completed snapshots and channel vectors per half.
module qrd_input_stage #(
  parameter BEAMS = 16
) (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,

  input  wire         snap_valid,
  output reg          snap_ready,
  input  wire [63:0]  snap_data,
  input  wire         snap_last,
  input  wire         chan_valid,
  output reg          chan_ready,
  input  wire [63:0]  chan_data,
  input  wire         chan_last,

  input  wire         descriptor_available,
  input  wire [31:0]  descriptor_head,
  output wire         descriptor_pop,
  output reg          stream_error,

  output reg  [2:0]   open_count,
  output wire [1:0]   snapshot_started,
  output wire [15:0]  snapshot_counts,
  output wire [7:0]   channel_counts,
  output wire [63:0]  descriptors,
  input  wire         release_valid,
  input  wire         release_half,

  input  wire         snap_read_valid,
  input  wire [1:0]   snap_read_macro,
  input  wire [7:0]   snap_read_address,
  input  wire         chan_read_valid,
  input  wire [6:0]   chan_read_address,

  output reg  [3:0]   snap_sram_ce,
  output reg  [3:0]   snap_sram_we,
  output wire [31:0]  snap_sram_address,
  output wire [127:0] snap_sram_write_data,
  output reg          chan_sram_ce,
  output reg          chan_sram_we,
  output reg  [6:0]   chan_sram_address,
  output reg  [63:0]  chan_sram_write_data
);

  localparam [2:0] LAST_BEAT = BEAMS / 2 - 1;
  localparam PER_MACRO = (BEAMS + 3) / 4;
  localparam WORD_BITS = 32 * PER_MACRO;

  integer m;
  integer b;

  // Group bookkeeping
  reg  [1:0]  half_busy;
  reg  [1:0]  started;
  reg  [31:0] descriptor [0:1];
  reg  [6:0]  final_snapshot [0:1];
  reg  [2:0]  final_layer [0:1];
  reg  [7:0]  snapshot_count [0:1];
  reg  [3:0]  channel_count [0:1];

  wire        open_half;
  wire        can_open;
  wire        opening_now;
  reg         open_pending;

  // Snapshot stream
  reg  [2:0]  snap_group;
  reg  [6:0]  snap_index;
  reg  [2:0]  snap_beat;
  wire        snap_take;
  wire        snap_group_open;
  wire [4:0]  snap_shift;
  wire        snap_snapshot_end;
  wire        snap_group_end;
  wire        snap_ready_next;

  // Channel stream
  reg  [2:0]  chan_group;
  reg  [2:0]  chan_index;
  reg  [2:0]  chan_beat;
  wire        chan_take;
  wire        chan_group_open;
  wire        chan_vector_end;
  wire        chan_group_end;
  wire        chan_ready_next;

  // Snapshot pipeline
  reg         capture_valid;
  reg  [63:0] capture_data;
  reg         capture_right;
  reg  [3:0]  capture_amount;
  reg         capture_last_flag;
  reg         capture_group_end;
  reg         capture_first_beat;
  reg         port_valid;
  reg  [63:0] port_data;
  reg         port_last_flag;
  reg         port_group_end;
  reg         port_half;
  reg  [2:0]  port_index;
  reg  [2:0]  port_beat;
  reg         port_end;
  reg         capture_half;
  reg  [6:0]  capture_index;
  reg  [2:0]  capture_beat;
  reg         capture_end;
  reg         shifted_valid;
  reg         shifted_half;
  reg  [6:0]  shifted_index;
  reg  [2:0]  shifted_beat;
  reg         shifted_end;
  reg         rounded_valid;
  reg         rounded_half;
  reg  [6:0]  rounded_index;
  reg         rounded_end;
  wire [63:0] rounded_data;
  reg  [63:0] hold_data;

  // Snapshot writes
  reg                  word_end;
  reg  [1:0]           word_macro;
  reg  [1:0]           word_offset;
  reg                  rounded_word_end;
  reg  [1:0]           rounded_macro;
  reg  [1:0]           rounded_offset;
  wire [127:0]         word_window;
  wire [127:0]         word_shifted;
  wire [WORD_BITS-1:0] new_word;
  reg                  pending;
  reg  [WORD_BITS-1:0] pending_word;
  reg  [1:0]           pending_macro;
  reg  [7:0]           pending_address;
  reg                  pending_end;
  reg                  pending_half;
  reg  [7:0]           snap_address [0:3];
  reg  [WORD_BITS-1:0] write_word;
  wire [3:0]           read_select;
  wire                 new_write;
  wire [1:0]           new_macro;
  wire                 new_blocked;
  wire                 new_issue;
  reg                  snapshot_written;
  reg                  snapshot_written_half;

  // Channel queue
  reg  [1:0]  queue_count;
  reg  [70:0] queue_entry_0;
  reg  [70:0] queue_entry_1;
  reg         queue_end_0;
  reg         queue_end_1;
  wire        queue_push;
  wire        queue_pop;
  wire [1:0]  queue_count_next;
  wire [70:0] queue_in;

  // Clock gates
  wire        group_clk;
  wire        snap_port_clk;
  wire        chan_port_clk;
  wire        snap_write_clk;
  wire        chan_queue_clk;
  wire        group_load;
  wire        snap_write_load;
  wire        chan_queue_load;

  // Group opening, applied in the cycle after the opening beat
  assign open_half = open_count[0];
  assign can_open = !half_busy[open_half] && descriptor_available;
  assign snap_take = snap_valid && snap_ready;
  assign chan_take = chan_valid && chan_ready;
  assign snap_group_open = snap_group != open_count;
  assign chan_group_open = chan_group != open_count;
  assign opening_now = (snap_take && !snap_group_open) || (chan_take && !chan_group_open);
  assign descriptor_pop = open_pending;

  // The shift of a group that is being opened is still at the queue head. Its end needs no such
  // choice, because a group's first beat never ends it.
  assign snap_shift = snap_group_open ? descriptor[snap_group[0]][19:15] : descriptor_head[19:15];

  // Stream positions
  assign snap_snapshot_end = snap_beat == LAST_BEAT;
  assign snap_group_end = snap_snapshot_end && snap_index == final_snapshot[snap_group[0]];
  assign chan_vector_end = chan_beat == LAST_BEAT;
  assign chan_group_end = chan_vector_end && chan_index == final_layer[chan_group[0]];

  qrd_clock_gate u_snap_port_gate (
    .clk         (clk),
    .enable      (snap_ready || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (snap_port_clk)
  );

  qrd_clock_gate u_chan_port_gate (
    .clk         (clk),
    .enable      (chan_ready || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (chan_port_clk)
  );

  always @(posedge snap_port_clk) begin
    if (!reset_n) begin
      snap_group <= 3'd0;
      snap_index <= 7'd0;
      snap_beat <= 3'd0;
    end else if (snap_take) begin
      if (snap_snapshot_end) begin
        snap_beat <= 3'd0;
        if (snap_group_end) begin
          snap_index <= 7'd0;
          snap_group <= snap_group + 3'd1;
        end else begin
          snap_index <= snap_index + 7'd1;
        end
      end else begin
        snap_beat <= snap_beat + 3'd1;
      end
    end
  end

  always @(posedge chan_port_clk) begin
    if (!reset_n) begin
      chan_group <= 3'd0;
      chan_index <= 3'd0;
      chan_beat <= 3'd0;
    end else if (chan_take) begin
      if (chan_vector_end) begin
        chan_beat <= 3'd0;
        if (chan_group_end) begin
          chan_index <= 3'd0;
          chan_group <= chan_group + 3'd1;
        end else begin
          chan_index <= chan_index + 3'd1;
        end
      end else begin
        chan_beat <= chan_beat + 3'd1;
      end
    end
  end

  // Half state
  always @(posedge clk) begin
    if (!reset_n) begin
      open_pending <= 1'b0;
      open_count <= 3'd0;
      half_busy <= 2'b00;
      started <= 2'b00;
    end else begin
      open_pending <= opening_now;
      if (release_valid)
        half_busy[release_half] <= 1'b0;
      if (open_pending) begin
        open_count <= open_count + 3'd1;
        half_busy[open_half] <= 1'b1;
        started[open_half] <= 1'b0;
      end
      if (capture_valid && capture_first_beat)
        started[capture_half] <= 1'b1;
    end
  end

  // Descriptors and completed counts of each half
  assign group_load = open_pending || snapshot_written || (queue_pop && queue_end_0) || !reset_n;

  qrd_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_load),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always @(posedge group_clk) begin
    if (open_pending) begin
      descriptor[open_half] <= descriptor_head;
      final_snapshot[open_half] <= descriptor_head[26:20] - 7'd1;
      final_layer[open_half] <= descriptor_head[30:28] - 3'd1;
    end
  end

  // Ready flags are registered, so a group's first and last beats each cost a cycle of ready low. The
  // group state is one cycle late after an opening beat, which is harmless: the group can still be
  // opened then, and no stream can reach the next group in that cycle. The channel port register and
  // queue hold three beats.
  assign snap_ready_next = !opening_now
                        && !(snap_take && snap_group_end)
                        && (snap_group_open || can_open);
  assign chan_ready_next = !opening_now
                        && !(chan_take && chan_group_end)
                        && (chan_group_open || can_open)
                        && (queue_count_next == 2'd0 || (queue_count_next == 2'd1 && !chan_take));

  always @(posedge clk) begin
    if (!reset_n) begin
      snap_ready <= 1'b0;
      chan_ready <= 1'b0;
      stream_error <= 1'b0;
    end else begin
      snap_ready <= snap_ready_next;
      chan_ready <= chan_ready_next;
      stream_error <= (capture_valid && capture_last_flag != capture_group_end)
                   || (port_valid && port_last_flag != port_group_end);
    end
  end

  // Port registers
  always @(posedge clk) begin
    if (!reset_n) begin
      capture_valid <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      capture_valid <= snap_take;
      port_valid <= chan_take;
    end
  end

  always @(posedge snap_port_clk) begin
    if (snap_ready) begin
      capture_data <= snap_data;
      capture_right <= snap_shift[4];
      capture_amount <= snap_shift[4] ? 4'd0 - snap_shift[3:0] : snap_shift[3:0];
      capture_last_flag <= snap_last;
      capture_group_end <= snap_group_end;
      capture_first_beat <= snap_index == 7'd0 && snap_beat == 3'd0;
      capture_half <= snap_group[0];
      capture_index <= snap_index;
      capture_beat <= snap_beat;
      capture_end <= snap_snapshot_end;
    end
  end

  always @(posedge chan_port_clk) begin
    if (chan_ready) begin
      port_data <= chan_data;
      port_last_flag <= chan_last;
      port_group_end <= chan_group_end;
      port_half <= chan_group[0];
      port_index <= chan_index;
      port_beat <= chan_beat;
      port_end <= chan_vector_end;
    end
  end

  // Shift pipeline and snapshot buffer port
  assign snap_write_load = capture_valid || shifted_valid || rounded_valid || pending || snap_read_valid
                        || !reset_n;

  qrd_clock_gate u_snap_write_gate (
    .clk         (clk),
    .enable      (snap_write_load),
    .test_enable (scan_en),
    .gated_clk   (snap_write_clk)
  );

  // Shift and round; the imaginary parts are negated for the conjugate
  qrd_sample_scale #(.NEGATE(0)) u_scale_re_0 (
    .clk        (snap_write_clk),
    .load_shift (capture_valid),
    .load_round (shifted_valid),
    .sample     (capture_data[15:0]),
    .right      (capture_right),
    .amount     (capture_amount),
    .result     (rounded_data[15:0])
  );

  qrd_sample_scale #(.NEGATE(1)) u_scale_im_0 (
    .clk        (snap_write_clk),
    .load_shift (capture_valid),
    .load_round (shifted_valid),
    .sample     (capture_data[31:16]),
    .right      (capture_right),
    .amount     (capture_amount),
    .result     (rounded_data[31:16])
  );

  qrd_sample_scale #(.NEGATE(0)) u_scale_re_1 (
    .clk        (snap_write_clk),
    .load_shift (capture_valid),
    .load_round (shifted_valid),
    .sample     (capture_data[47:32]),
    .right      (capture_right),
    .amount     (capture_amount),
    .result     (rounded_data[47:32])
  );

  qrd_sample_scale #(.NEGATE(1)) u_scale_im_1 (
    .clk        (snap_write_clk),
    .load_shift (capture_valid),
    .load_round (shifted_valid),
    .sample     (capture_data[63:48]),
    .right      (capture_right),
    .amount     (capture_amount),
    .result     (rounded_data[63:48])
  );

  always @(posedge clk) begin
    if (!reset_n) begin
      shifted_valid <= 1'b0;
      rounded_valid <= 1'b0;
    end else begin
      shifted_valid <= capture_valid;
      rounded_valid <= shifted_valid;
    end
  end

  always @(posedge snap_write_clk) begin
    if (capture_valid) begin
      shifted_half <= capture_half;
      shifted_index <= capture_index;
      shifted_beat <= capture_beat;
      shifted_end <= capture_end;
    end
    if (shifted_valid) begin
      rounded_half <= shifted_half;
      rounded_index <= shifted_index;
      rounded_end <= shifted_end;
      rounded_word_end <= word_end;
      rounded_macro <= word_macro;
      rounded_offset <= word_offset;
    end
  end

  // Word packing. Element e of a snapshot goes to macro e / P as sample e mod P, with P = (N + 3) / 4,
  // and a word is complete at its last sample or at element N-1. A word spans at most two beats, so we
  // cut it from the previous beat (hold_data) and the current one, rounded_offset samples up. The
  // offset and the macro are constants of the beat, decoded one stage ahead, and at most one word ends
  // in a beat.
  always @(posedge snap_write_clk) begin
    if (rounded_valid)
      hold_data <= rounded_data;
  end

  always @(*) begin
    word_end = 1'b0;
    word_macro = 2'd0;
    word_offset = 2'd0;
    for (b = 0; b < BEAMS / 2; b = b + 1) begin
      if (shifted_beat == b) begin
        if ((2 * b) % PER_MACRO == PER_MACRO - 1) begin
          word_end = 1'b1;
          word_macro = (2 * b) / PER_MACRO;
          word_offset = (2 * b) / PER_MACRO * PER_MACRO + 2 - 2 * b;
        end else if ((2 * b + 1) % PER_MACRO == PER_MACRO - 1 || 2 * b + 1 == BEAMS - 1) begin
          word_end = 1'b1;
          word_macro = (2 * b + 1) / PER_MACRO;
          word_offset = (2 * b + 1) / PER_MACRO * PER_MACRO + 2 - 2 * b;
        end
      end
    end
  end

  assign word_window = {rounded_data, hold_data};
  assign word_shifted = word_window >> {rounded_offset, 5'd0};
  assign new_word = word_shifted[WORD_BITS-1:0];

  // Snapshot buffer port. The sequencer's read wins; a write that meets a read of its macro, or a
  // deferred write, waits one cycle in pending_word and goes next. Reads come at least three cycles
  // apart and writes at most two in a row, so one deferred write is enough and the stream never waits.
  assign read_select = snap_read_valid ? (4'b0001 << snap_read_macro) : 4'b0000;
  assign new_write = rounded_valid && rounded_word_end;
  assign new_macro = rounded_macro;
  assign new_blocked = pending || read_select[new_macro];
  assign new_issue = new_write && !new_blocked;

  always @(posedge clk) begin
    if (!reset_n)
      pending <= 1'b0;
    else
      pending <= new_write && new_blocked;
  end

  always @(posedge snap_write_clk) begin
    if (new_write && new_blocked) begin
      pending_word <= new_word;
      pending_macro <= new_macro;
      pending_address <= {rounded_half, rounded_index};
      pending_end <= rounded_end;
      pending_half <= rounded_half;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      snap_sram_ce <= 4'b0000;
      snap_sram_we <= 4'b0000;
    end else begin
      for (m = 0; m < 4; m = m + 1) begin
        if (read_select[m]) begin
          snap_sram_ce[m] <= 1'b1;
          snap_sram_we[m] <= 1'b0;
        end else if ((pending && pending_macro == m[1:0]) || (new_issue && new_macro == m[1:0])) begin
          snap_sram_ce[m] <= 1'b1;
          snap_sram_we[m] <= 1'b1;
        end else begin
          snap_sram_ce[m] <= 1'b0;
          snap_sram_we[m] <= 1'b0;
        end
      end
    end
  end

  always @(posedge snap_write_clk) begin
    for (m = 0; m < 4; m = m + 1) begin
      if (read_select[m])
        snap_address[m] <= snap_read_address;
      else if (pending && pending_macro == m[1:0])
        snap_address[m] <= pending_address;
      else if (new_issue && new_macro == m[1:0])
        snap_address[m] <= {rounded_half, rounded_index};
    end
    if (pending)
      write_word <= pending_word;
    else if (new_issue)
      write_word <= new_word;
  end

  assign snap_sram_address = {snap_address[3], snap_address[2], snap_address[1], snap_address[0]};
  assign snap_sram_write_data[WORD_BITS-1:0] = write_word;

  generate
    if (WORD_BITS < 128) begin : g_word_pad
      assign snap_sram_write_data[127:WORD_BITS] = {(128 - WORD_BITS){1'b0}};
    end
  endgenerate

  // A snapshot counts as written one cycle after its last macro word is issued
  always @(posedge clk) begin
    if (!reset_n)
      snapshot_written <= 1'b0;
    else
      snapshot_written <= (pending && pending_end) || (new_issue && rounded_end);
    snapshot_written_half <= pending ? pending_half : rounded_half;
  end

  // Channel queue; the sequencer's read wins the port and the stream waits through chan_ready
  assign queue_push = port_valid;
  assign queue_pop = queue_count != 2'd0 && !chan_read_valid;
  assign queue_count_next = queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
  assign queue_in = {port_half, port_index, port_beat, port_data};
  assign chan_queue_load = queue_push || queue_pop || chan_read_valid || !reset_n;

  qrd_clock_gate u_chan_queue_gate (
    .clk         (clk),
    .enable      (chan_queue_load),
    .test_enable (scan_en),
    .gated_clk   (chan_queue_clk)
  );

  always @(posedge clk) begin
    if (!reset_n)
      queue_count <= 2'd0;
    else
      queue_count <= queue_count_next;
  end

  always @(posedge chan_queue_clk) begin
    if (queue_pop && queue_count == 2'd2) begin
      queue_entry_0 <= queue_entry_1;
      queue_end_0 <= queue_end_1;
    end else if (queue_push && (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop))) begin
      queue_entry_0 <= queue_in;
      queue_end_0 <= port_end;
    end
    if (queue_push && queue_count == 2'd1 && !queue_pop) begin
      queue_entry_1 <= queue_in;
      queue_end_1 <= port_end;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      chan_sram_ce <= 1'b0;
      chan_sram_we <= 1'b0;
    end else begin
      chan_sram_ce <= chan_read_valid || queue_pop;
      chan_sram_we <= !chan_read_valid && queue_pop;
    end
  end

  always @(posedge chan_queue_clk) begin
    if (chan_read_valid)
      chan_sram_address <= chan_read_address;
    else if (queue_pop)
      chan_sram_address <= queue_entry_0[70:64];
    if (queue_pop)
      chan_sram_write_data <= queue_entry_0[63:0];
  end

  // Completed snapshots and channel vectors per half
  always @(posedge group_clk) begin
    if (!reset_n) begin
      snapshot_count[0] <= 8'd0;
      snapshot_count[1] <= 8'd0;
      channel_count[0] <= 4'd0;
      channel_count[1] <= 4'd0;
    end else begin
      if (open_pending) begin
        snapshot_count[open_half] <= 8'd0;
        channel_count[open_half] <= 4'd0;
      end
      if (snapshot_written)
        snapshot_count[snapshot_written_half] <= snapshot_count[snapshot_written_half] + 8'd1;
      if (queue_pop && queue_end_0)
        channel_count[queue_entry_0[70]] <= channel_count[queue_entry_0[70]] + 4'd1;
    end
  end

  assign snapshot_started = started;
  assign snapshot_counts = {snapshot_count[1], snapshot_count[0]};
  assign channel_counts = {channel_count[1], channel_count[0]};
  assign descriptors = {descriptor[1], descriptor[0]};

endmodule

// Group schedule and array feed.
// A group runs once its first snapshot beat is in, a weight half and a factor slot are free and the
// previous group's last weight has left tile 0. It is fed into tile 0 on a grid of 16-cycle slots
// (N loading rows, S snapshot rows, L forward vectors, N readout vectors), and a slot whose snapshot
// or channel vector is not completely written stays empty. Buffer words are read at fixed slot cycles
// (snapshot macro m at Pm+2 with P = (N + 3) / 4 samples a word, channel word w at 2w+2) and the
// elements reach tile 0 from slot cycle 6.
module qrd_sequencer #(
  parameter BEAMS = 16
) (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,

  input  wire [2:0]   open_count,
  input  wire [1:0]   snapshot_started,
  input  wire [15:0]  snapshot_counts,
  input  wire [7:0]   channel_counts,
  input  wire [63:0]  descriptors,
  output reg          release_valid,
  output wire         release_half,

  output reg          snap_read_valid,
  output reg  [1:0]   snap_read_macro,
  output reg  [7:0]   snap_read_address,
  output reg          chan_read_valid,
  output reg  [6:0]   chan_read_address,
  input  wire [511:0] snap_read_data,
  input  wire [63:0]  chan_read_data,

  input  wire         weights_done,
  input  wire [2:0]   weight_groups_sent,
  input  wire [2:0]   factor_groups_sent,
  output wire [2:0]   groups_started,
  output reg          group_start,
  output reg          group_half,
  output wire [1:0]   group_slot,
  output reg  [7:0]   group_sequence,
  output reg  [7:0]   group_snapshots,
  output reg  [3:0]   group_layers,

  output reg          dn_valid,
  output reg  [1:0]   dn_kind,
  output reg          dn_start,
  output reg          dn_first,
  output reg          dn_last,
  output reg  [3:0]   dn_tag,
  output reg  [31:0]  dn_data,
  output wire [4:0]   dn_exp
);

  localparam [3:0] LAST_ELEMENT = BEAMS - 1;
  localparam [2:0] LAST_WORD = BEAMS / 2 - 1;
  localparam PER_MACRO = (BEAMS + 3) / 4;
  localparam WORD_BITS = 32 * PER_MACRO;
  localparam [1:0] LAST_POSITION = PER_MACRO - 1;

  localparam [1:0] PHASE_LOAD = 2'd0;
  localparam [1:0] PHASE_SNAPSHOT = 2'd1;
  localparam [1:0] PHASE_FORWARD = 2'd2;
  localparam [1:0] PHASE_READOUT = 2'd3;

  localparam [1:0] KIND_ROW = 2'd0;
  localparam [1:0] KIND_FORWARD = 2'd1;
  localparam [1:0] KIND_READOUT = 2'd2;

  reg          active;
  reg          chain_busy;
  reg  [7:0]   group_count;
  reg  [2:0]   started_count;
  reg  [14:0]  noise;
  reg  [1:0]   item_phase;
  reg  [6:0]   item_index;
  reg          item_done;
  reg  [3:0]   slot_cycle;
  reg          slot_send;
  reg  [1:0]   slot_phase;
  reg  [6:0]   slot_index;
  reg          feed_active;
  reg  [3:0]   feed_element;
  reg  [1:0]   feed_position;
  reg  [1:0]   feed_phase;
  reg  [6:0]   feed_index;
  reg          snap_pipe_1;
  reg          snap_pipe_2;
  reg  [1:0]   snap_macro_1;
  reg  [1:0]   snap_macro_2;
  reg          chan_pipe_1;
  reg          chan_pipe_2;
  reg  [WORD_BITS-1:0] row_word;
  wire [127:0] row_lanes;
  reg  [63:0]  channel_pair;
  reg  [31:0]  element;

  wire         next_half;
  wire [31:0]  next_descriptor;
  wire [2:0]   weight_backlog;
  wire [2:0]   factor_backlog;
  wire         start;
  wire [7:0]   snapshot_count;
  wire [3:0]   channel_count;
  wire         item_ready;
  wire         item_last;
  wire         slot_begin;
  wire         feed_begin;
  wire         feed_end;
  wire         group_end;
  reg          read_slot_cycle;
  reg  [1:0]   read_macro;
  wire         schedule_clk;
  wire         feed_clk;

  integer m;

  // Group start
  assign next_half = group_count[0];
  assign next_descriptor = next_half ? descriptors[63:32] : descriptors[31:0];
  assign weight_backlog = group_count[2:0] - weight_groups_sent;
  assign factor_backlog = group_count[2:0] - factor_groups_sent;
  assign start = !active
              && !chain_busy
              && open_count != group_count[2:0]
              && snapshot_started[next_half]
              && weight_backlog < 3'd2
              && !factor_backlog[2];

  // The output stage counts groups by group_start, which follows the group information
  always @(posedge clk) begin
    if (!reset_n)
      started_count <= 3'd0;
    else if (group_start)
      started_count <= started_count + 3'd1;
  end

  assign groups_started = started_count;
  assign group_slot = group_sequence[1:0];

  // The schedule changes only at a group start and while the group is active
  qrd_clock_gate u_schedule_gate (
    .clk         (clk),
    .enable      (start || active || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (schedule_clk)
  );

  always @(posedge clk) begin
    if (!reset_n)
      group_start <= 1'b0;
    else
      group_start <= start;
  end

  always @(posedge schedule_clk) begin
    if (!reset_n)
      group_count <= 8'd0;
    else if (start)
      group_count <= group_count + 8'd1;
    if (start) begin
      group_half <= next_half;
      group_sequence <= group_count;
      group_snapshots <= next_descriptor[27:20];
      group_layers <= next_descriptor[31:28];
      noise <= next_descriptor[14:0];
    end
  end

  // The chain is busy from a group's first row until its last weight has left tile 0
  always @(posedge clk) begin
    if (!reset_n)
      chain_busy <= 1'b0;
    else if (start)
      chain_busy <= 1'b1;
    else if (weights_done)
      chain_busy <= 1'b0;
  end

  // Slot grid
  assign snapshot_count = group_half ? snapshot_counts[15:8] : snapshot_counts[7:0];
  assign channel_count = group_half ? channel_counts[7:4] : channel_counts[3:0];
  assign slot_begin = active && slot_cycle == 4'd0;
  assign item_ready = !item_done
                   && (item_phase == PHASE_LOAD
                    || item_phase == PHASE_READOUT
                    || (item_phase == PHASE_SNAPSHOT && snapshot_count > {1'b0, item_index})
                    || (item_phase == PHASE_FORWARD && channel_count > item_index[3:0]));

  assign item_last = (item_phase == PHASE_LOAD && item_index[3:0] == LAST_ELEMENT)
                  || (item_phase == PHASE_SNAPSHOT && {1'b0, item_index} == group_snapshots - 8'd1)
                  || (item_phase == PHASE_FORWARD && item_index[3:0] == group_layers - 4'd1)
                  || (item_phase == PHASE_READOUT && item_index[3:0] == LAST_ELEMENT);

  always @(posedge schedule_clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      slot_cycle <= 4'd0;
      slot_send <= 1'b0;
      item_phase <= PHASE_LOAD;
      item_index <= 7'd0;
      item_done <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      slot_cycle <= 4'd0;
      slot_send <= 1'b0;
      item_phase <= PHASE_LOAD;
      item_index <= 7'd0;
      item_done <= 1'b0;
    end else if (active) begin
      slot_cycle <= slot_cycle + 4'd1;
      if (group_end)
        active <= 1'b0;
      if (slot_begin) begin
        slot_send <= item_ready;
        if (item_ready) begin
          if (item_last) begin
            item_index <= 7'd0;
            if (item_phase == PHASE_READOUT)
              item_done <= 1'b1;
            else
              item_phase <= item_phase + 2'd1;
          end else begin
            item_index <= item_index + 7'd1;
          end
        end
      end
    end
  end

  always @(posedge schedule_clk) begin
    if (slot_begin) begin
      slot_phase <= item_phase;
      slot_index <= item_index;
    end
  end

  // The half is released at the start of the slot after the last forward vector, once its reads are out
  always @(posedge clk) begin
    if (!reset_n)
      release_valid <= 1'b0;
    else
      release_valid <= slot_begin && slot_send && slot_phase == PHASE_FORWARD
                    && slot_index[3:0] == group_layers - 4'd1;
  end

  assign release_half = group_half;

  // Buffer read requests; macro m is requested in slot cycle Pm+1
  always @(*) begin
    read_slot_cycle = 1'b0;
    read_macro = 2'd0;
    for (m = 0; m < 4; m = m + 1) begin
      if (PER_MACRO * m < BEAMS && slot_cycle == PER_MACRO * m + 1) begin
        read_slot_cycle = 1'b1;
        read_macro = m[1:0];
      end
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      snap_read_valid <= 1'b0;
      chan_read_valid <= 1'b0;
    end else begin
      snap_read_valid <= active && slot_send && slot_phase == PHASE_SNAPSHOT && read_slot_cycle;
      chan_read_valid <= active && slot_send && slot_phase == PHASE_FORWARD
                      && slot_cycle[0] && slot_cycle[3:1] <= LAST_WORD;
    end
    snap_read_macro <= read_macro;
    snap_read_address <= {group_half, slot_index};
    chan_read_address <= {group_half, slot_index[2:0], slot_cycle[3:1]};
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      snap_pipe_1 <= 1'b0;
      snap_pipe_2 <= 1'b0;
      chan_pipe_1 <= 1'b0;
      chan_pipe_2 <= 1'b0;
    end else begin
      snap_pipe_1 <= snap_read_valid;
      snap_pipe_2 <= snap_pipe_1;
      chan_pipe_1 <= chan_read_valid;
      chan_pipe_2 <= chan_pipe_1;
    end
    snap_macro_1 <= snap_read_macro;
    snap_macro_2 <= snap_macro_1;
  end

  // Read hold and tile 0 down port
  qrd_clock_gate u_feed_gate (
    .clk         (clk),
    .enable      (snap_pipe_2 || chan_pipe_2 || feed_active || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (feed_clk)
  );

  always @(posedge feed_clk) begin
    if (snap_pipe_2) begin
      case (snap_macro_2)
        2'd0: row_word <= snap_read_data[WORD_BITS-1:0];
        2'd1: row_word <= snap_read_data[128+WORD_BITS-1:128];
        2'd2: row_word <= snap_read_data[256+WORD_BITS-1:256];
        default: row_word <= snap_read_data[384+WORD_BITS-1:384];
      endcase
    end
    if (chan_pipe_2)
      channel_pair <= chan_read_data;
  end

  assign row_lanes[WORD_BITS-1:0] = row_word;

  generate
    if (WORD_BITS < 128) begin : g_lane_pad
      assign row_lanes[127:WORD_BITS] = {(128 - WORD_BITS){1'b0}};
    end
  endgenerate

  // Element feed, running from slot cycle 5 for N cycles
  assign feed_begin = active && slot_send && slot_cycle == 4'd4;
  assign feed_end = feed_active && feed_element == LAST_ELEMENT;
  assign group_end = feed_end && feed_phase == PHASE_READOUT && feed_index[3:0] == LAST_ELEMENT;

  // A feed runs only while the group is active, so it shares the schedule's gate
  always @(posedge schedule_clk) begin
    if (!reset_n) begin
      feed_active <= 1'b0;
      feed_element <= 4'd0;
      feed_position <= 2'd0;
    end else if (feed_begin) begin
      feed_active <= 1'b1;
      feed_element <= 4'd0;
      feed_position <= 2'd0;
    end else if (feed_active) begin
      feed_element <= feed_element + 4'd1;
      feed_position <= feed_position == LAST_POSITION ? 2'd0 : feed_position + 2'd1;
      if (feed_end)
        feed_active <= 1'b0;
    end
    if (feed_begin) begin
      feed_phase <= slot_phase;
      feed_index <= slot_index;
    end
  end

  always @(*) begin
    case (feed_phase)
      PHASE_LOAD:
        element = feed_element == feed_index[3:0] ? {17'd0, noise} : 32'd0;
      PHASE_SNAPSHOT:
        element = row_lanes[{feed_position, 5'd0} +: 32];
      PHASE_FORWARD:
        element = feed_element[0] ? channel_pair[63:32] : channel_pair[31:0];
      default:
        element = 32'd0;
    endcase
  end

  always @(posedge clk) begin
    if (!reset_n)
      dn_valid <= 1'b0;
    else
      dn_valid <= feed_active;
  end

  always @(posedge feed_clk) begin
    if (!reset_n) begin
      dn_kind <= KIND_ROW;
      dn_start <= 1'b0;
      dn_first <= 1'b0;
      dn_last <= 1'b0;
      dn_tag <= 4'd0;
    end else if (feed_active) begin
      dn_kind <= feed_phase == PHASE_FORWARD ? KIND_FORWARD
               : (feed_phase == PHASE_READOUT ? KIND_READOUT : KIND_ROW);
      dn_start <= feed_phase == PHASE_LOAD && feed_index == 7'd0 && feed_element == 4'd0;
      dn_first <= feed_element == 4'd0;
      dn_last <= feed_element == LAST_ELEMENT;
      dn_tag <= (feed_phase == PHASE_FORWARD || feed_phase == PHASE_READOUT) ? feed_index[3:0] : 4'd0;
    end
    if (feed_active)
      dn_data <= element;
  end

  assign dn_exp = 5'd0;

endmodule

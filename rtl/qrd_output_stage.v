// Output stream: per group, L weight vectors (header beat, then N/2 data beats each), then the factor
// header and N rows of N/2 beats, with out_last on the group's last beat. Beats are issued in order
// into a pipeline (buffer read, read data) and a four-entry queue in front of the output register, and
// only while fewer than four are on their way, so out_ready back-pressure never loses one. A weight
// vector goes out as soon as it is written, and its half, like the factor slot later, is free once
// its last read is issued.
module qrd_output_stage #(
  parameter BEAMS = 16
) (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,

  output reg          out_valid,
  input  wire         out_ready,
  output reg  [63:0]  out_data,
  output reg          out_kind,
  output reg          out_last,

  input  wire [2:0]   groups_started,
  input  wire         group_start,
  input  wire         group_half,
  input  wire [7:0]   group_sequence,
  input  wire [7:0]   group_snapshots,
  input  wire [3:0]   group_layers,

  input  wire [7:0]   weight_counts,
  output wire         exponent_half,
  output wire [2:0]   exponent_layer,
  input  wire [4:0]   exponent,
  output wire         weight_read_valid,
  output wire [6:0]   weight_read_address,
  input  wire         weight_read_grant,
  input  wire [63:0]  weight_read_data,

  input  wire [19:0]  row_counts,
  output wire         factor_read_valid,
  output wire         factor_read_macro,
  output wire [5:0]   factor_read_address,
  input  wire         factor_read_grant,
  input  wire [511:0] factor_read_data,

  output reg  [2:0]   weight_groups_sent,
  output reg  [2:0]   factor_groups_sent,
  output reg  [2:0]   groups_done,
  output reg  [7:0]   done_count,
  output reg          group_done
);

  localparam [2:0] LAST_BEAT = BEAMS / 2 - 1;
  localparam [3:0] LAST_ROW = BEAMS - 1;

  localparam [2:0] STATE_IDLE = 3'd0;
  localparam [2:0] STATE_WEIGHT_HEADER = 3'd1;
  localparam [2:0] STATE_WEIGHT_DATA = 3'd2;
  localparam [2:0] STATE_FACTOR_HEADER = 3'd3;
  localparam [2:0] STATE_FACTOR_DATA = 3'd4;

  // Group information, latched per half at group start and per group at output start
  reg  [19:0]  info [0:1];
  reg  [7:0]   sequence_number;
  reg  [7:0]   snapshots;
  reg  [3:0]   layers;

  reg  [2:0]   state;
  reg  [2:0]   layer;
  reg  [3:0]   row;
  reg  [2:0]   beat;

  // Pipeline: issue, read (stage 1), read data (stage 2)
  reg          stage_1_valid;
  reg          stage_1_header;
  reg          stage_1_factor;
  reg          stage_1_last;
  reg  [4:0]   stage_1_exponent;
  reg  [2:0]   stage_1_layer;
  reg  [2:0]   stage_1_lane;
  reg          stage_2_valid;
  reg          stage_2_header;
  reg          stage_2_factor;
  reg          stage_2_last;
  reg  [4:0]   stage_2_exponent;
  reg  [2:0]   stage_2_layer;
  reg  [2:0]   stage_2_lane;
  reg  [63:0]  stage_2_factor_word;

  // Queue
  reg  [65:0]  queue [0:3];
  reg  [1:0]   queue_write;
  reg  [1:0]   queue_read;
  reg  [2:0]   queue_count;

  wire         half;
  wire [1:0]   slot;
  reg  [3:0]   weight_count;
  reg  [4:0]   row_count;
  reg  [2:0]   occupancy;
  wire         room;
  wire         issue_header;
  wire         issue_weight;
  wire         issue_factor;
  wire         issue;
  wire         last_beat;
  wire         push;
  wire         pop;
  wire [63:0]  header_word;
  wire [63:0]  push_data;
  wire [65:0]  queue_head;
  wire         port_take;
  wire [2:0]   queue_count_kept;
  wire [2:0]   queue_count_popped;
  wire [2:0]   occupancy_kept;
  wire [2:0]   occupancy_popped;
  wire         group_pending;
  wire         issue_clk;
  wire         queue_clk;

  // The group being sent is the one after the last whose factor was issued
  assign half = factor_groups_sent[0];
  assign slot = factor_groups_sent[1:0];

  // The state, the group information and the pipeline change only on a group event or an issue
  assign group_pending = state == STATE_IDLE && groups_started != factor_groups_sent;

  qrd_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue || stage_1_valid || group_pending || group_start || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always @(posedge issue_clk) begin
    if (group_start)
      info[group_half] <= {group_layers, group_snapshots, group_sequence};
  end

  assign exponent_half = half;
  assign exponent_layer = layer;

  // Written vectors and rows of the group being sent, one cycle late. They only grow while the group
  // is sent, so a late copy is safe, and the half or slot changes at least one cycle before they are read.
  always @(posedge clk) begin
    weight_count <= half ? weight_counts[7:4] : weight_counts[3:0];
    row_count <= row_counts[slot * 5 +: 5];
  end

  // Issue; occupancy counts the beats in the pipeline and the queue
  always @(posedge clk) begin
    if (!reset_n)
      occupancy <= 3'd0;
    else
      occupancy <= pop ? occupancy_popped : occupancy_kept;
  end

  assign room = !occupancy[2];
  assign last_beat = beat == LAST_BEAT;
  assign weight_read_valid = state == STATE_WEIGHT_DATA && room;
  assign weight_read_address = {half, layer, beat};
  assign factor_read_valid = state == STATE_FACTOR_DATA && room && row_count > {1'b0, row};
  assign factor_read_macro = beat[2];
  assign factor_read_address = {slot, row};
  assign issue_header = room
                     && ((state == STATE_WEIGHT_HEADER && weight_count > {1'b0, layer})
                      || state == STATE_FACTOR_HEADER);
  assign issue_weight = weight_read_valid && weight_read_grant;
  assign issue_factor = factor_read_valid && factor_read_grant;
  assign issue = issue_header || issue_weight || issue_factor;

  always @(posedge issue_clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      layer <= 3'd0;
      row <= 4'd0;
      beat <= 3'd0;
      weight_groups_sent <= 3'd0;
      factor_groups_sent <= 3'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (groups_started != factor_groups_sent) begin
            state <= STATE_WEIGHT_HEADER;
            layer <= 3'd0;
          end
        end
        STATE_WEIGHT_HEADER: begin
          if (issue_header) begin
            state <= STATE_WEIGHT_DATA;
            beat <= 3'd0;
          end
        end
        STATE_WEIGHT_DATA: begin
          if (issue_weight) begin
            beat <= beat + 3'd1;
            if (last_beat) begin
              if ({1'b0, layer} == layers - 4'd1) begin
                state <= STATE_FACTOR_HEADER;
                weight_groups_sent <= weight_groups_sent + 3'd1;
              end else begin
                state <= STATE_WEIGHT_HEADER;
                layer <= layer + 3'd1;
              end
            end
          end
        end
        STATE_FACTOR_HEADER: begin
          if (issue_header) begin
            state <= STATE_FACTOR_DATA;
            row <= 4'd0;
            beat <= 3'd0;
          end
        end
        default: begin
          if (issue_factor) begin
            beat <= beat + 3'd1;
            if (last_beat) begin
              beat <= 3'd0;
              row <= row + 4'd1;
              if (row == LAST_ROW) begin
                state <= STATE_IDLE;
                factor_groups_sent <= factor_groups_sent + 3'd1;
              end
            end
          end
        end
      endcase
    end
  end

  always @(posedge issue_clk) begin
    if (group_pending)
      {layers, snapshots, sequence_number} <= info[half];
  end

  // Pipeline
  always @(posedge clk) begin
    if (!reset_n) begin
      stage_1_valid <= 1'b0;
      stage_2_valid <= 1'b0;
    end else begin
      stage_1_valid <= issue;
      stage_2_valid <= stage_1_valid;
    end
  end

  always @(posedge issue_clk) begin
    if (issue) begin
      stage_1_header <= issue_header;
      stage_1_factor <= state == STATE_FACTOR_HEADER || state == STATE_FACTOR_DATA;
      stage_1_last <= issue_factor && last_beat && row == LAST_ROW;
      stage_1_exponent <= state == STATE_WEIGHT_HEADER ? exponent : 5'd0;
      stage_1_layer <= state == STATE_WEIGHT_HEADER ? layer : 3'd0;
      stage_1_lane <= beat;
    end
    if (stage_1_valid) begin
      stage_2_header <= stage_1_header;
      stage_2_factor <= stage_1_factor;
      stage_2_last <= stage_1_last;
      stage_2_exponent <= stage_1_exponent;
      stage_2_layer <= stage_1_layer;
      stage_2_lane <= stage_1_lane;
    end
  end

  // Beat b of a row is lane b mod 4 of macro b / 4
  always @(*) begin
    case (stage_2_lane)
      3'd0: stage_2_factor_word = factor_read_data[63:0];
      3'd1: stage_2_factor_word = factor_read_data[127:64];
      3'd2: stage_2_factor_word = factor_read_data[191:128];
      3'd3: stage_2_factor_word = factor_read_data[255:192];
      3'd4: stage_2_factor_word = factor_read_data[319:256];
      3'd5: stage_2_factor_word = factor_read_data[383:320];
      3'd6: stage_2_factor_word = factor_read_data[447:384];
      default: stage_2_factor_word = factor_read_data[511:448];
    endcase
  end

  assign header_word = {20'd0, layers, snapshots, sequence_number, 7'd0, stage_2_factor, 5'd0,
                        stage_2_layer, 3'd0, stage_2_exponent};

  assign push = stage_2_valid;
  assign push_data = stage_2_header ? header_word
                   : (stage_2_factor ? stage_2_factor_word : weight_read_data);

  // Queue and output register
  assign queue_head = queue[queue_read];
  assign pop = queue_count != 3'd0 && (!out_valid || out_ready);

  // out_ready arrives late, so both outcomes of the counts are formed ahead and it only chooses
  assign queue_count_kept = queue_count + {2'd0, push};
  assign queue_count_popped = queue_count + {2'd0, push} - 3'd1;
  assign occupancy_kept = occupancy + {2'd0, issue};
  assign occupancy_popped = occupancy + {2'd0, issue} - 3'd1;
  assign port_take = out_valid && out_ready;

  // out_ready is late, so it stays off the queue gate's enable, which opens for any queued beat and
  // any beat on the port instead
  qrd_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (push || queue_count != 3'd0 || out_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always @(posedge queue_clk) begin
    if (push)
      queue[queue_write] <= {stage_2_last, stage_2_header, push_data};
  end

  always @(posedge queue_clk) begin
    if (!reset_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (push)
        queue_write <= queue_write + 2'd1;
      if (pop)
        queue_read <= queue_read + 2'd1;
      queue_count <= pop ? queue_count_popped : queue_count_kept;
    end
    if (pop)
      out_data <= queue_head[63:0];
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_kind <= 1'b0;
      out_last <= 1'b0;
    end else begin
      if (pop) begin
        out_valid <= 1'b1;
        out_kind <= queue_head[64];
        out_last <= queue_head[65];
      end else if (out_ready) begin
        out_valid <= 1'b0;
        out_kind <= 1'b0;
        out_last <= 1'b0;
      end
    end
  end

  // Group completion at the port
  always @(posedge clk) begin
    if (!reset_n)
      group_done <= 1'b0;
    else
      group_done <= port_take && out_last;
  end

  always @(posedge queue_clk) begin
    if (!reset_n) begin
      groups_done <= 3'd0;
      done_count <= 8'd0;
    end else if (port_take && out_last) begin
      groups_done <= groups_done + 3'd1;
      done_count <= done_count + 8'd1;
    end
  end

endmodule

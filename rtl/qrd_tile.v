// Rotation tile k of the array: it holds row k of R with its reciprocal and the forward
// results y_k, and learns k from the length of its row vectors. Down vectors (rows, forward
// solves and readouts) pass the boundary cell and the rotator and leave 20 cycles after they
// entered; back-substitution elements pass up in 11 cycles, followed directly by w_k.
`include "qrd_params.vh"

module qrd_tile (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             test_mode,
  input       [7:0] scan_in,
  output      [7:0] scan_out,

  input             dn_in_valid,
  input       [1:0] dn_in_kind,
  input             dn_in_start,
  input             dn_in_first,
  input             dn_in_last,
  input       [3:0] dn_in_tag,
  input      [31:0] dn_in_data,
  input       [4:0] dn_in_exp,

  output reg        dn_out_valid,
  output reg  [1:0] dn_out_kind,
  output reg        dn_out_start,
  output reg        dn_out_first,
  output reg        dn_out_last,
  output reg  [3:0] dn_out_tag,
  output reg [31:0] dn_out_data,
  output reg  [4:0] dn_out_exp,

  input             up_in_valid,
  input             up_in_first,
  input             up_in_last,
  input       [2:0] up_in_layer,
  input      [31:0] up_in_data,
  input       [4:0] up_in_exp,

  output reg        up_out_valid,
  output reg        up_out_first,
  output reg        up_out_last,
  output reg  [2:0] up_out_layer,
  output reg [31:0] up_out_data,
  output reg  [4:0] up_out_exp
);

  localparam [4:0] N = `QRD_N;

  localparam [1:0] KIND_ROW = 2'd0;
  localparam [1:0] KIND_FORWARD = 2'd1;
  localparam [1:0] KIND_READOUT = 2'd2;

  // Down stages, counted from the input register (stage 0) for the first element of a
  // vector; element p reaches stage t in cycle t + p. The boundary cell writes c and s at 12,
  // rows rotate at 13, forward vectors use the lane at 12 and readout vectors at 14, and the
  // output register is loaded at 17 (rows and forward) or 18 (readout, which keeps its first
  // element).
  localparam LINE = 14;
  localparam CONTROL = 18;

  assign scan_out = 8'd0;

  // reset register and input registers, on the ungated clock
  reg rst_q;

  always @(posedge clk)
    rst_q <= rst_n;

  wire reset = ~rst_q;

  reg        in_valid;
  reg  [1:0] in_kind;
  reg        in_start;
  reg        in_first;
  reg        in_last;
  reg  [3:0] in_tag;
  reg [31:0] in_data;
  reg  [4:0] in_exp;

  reg        back_valid;
  reg        back_first;
  reg        back_last;
  reg  [2:0] back_layer;
  reg [31:0] back_data;
  reg  [4:0] back_exp;

  always @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      back_valid <= 1'b0;
    end else begin
      in_valid <= dn_in_valid;
      back_valid <= up_in_valid;
    end
    in_kind <= dn_in_kind;
    in_start <= dn_in_start;
    in_first <= dn_in_first;
    in_last <= dn_in_last;
    in_tag <= dn_in_tag;
    in_data <= dn_in_data;
    in_exp <= dn_in_exp;
    back_first <= up_in_first;
    back_last <= up_in_last;
    back_layer <= up_in_layer;
    back_data <= up_in_data;
    back_exp <= up_in_exp;
  end

  // clock gate
  wire wake;
  wire gated_clk;

  qrd_tile_wake u_wake (
    .clk        (clk),
    .reset      (reset),
    .down_valid (in_valid),
    .up_valid   (back_valid),
    .enable     (wake)
  );

  qrd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (wake),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // vector fields held from the first element
  reg [1:0] vector_kind;
  reg [3:0] vector_tag;
  reg       vector_start;
  reg [3:0] last_position;
  reg [4:0] length;

  wire [1:0] head_kind = in_first ? in_kind : vector_kind;
  wire [3:0] head_tag = in_first ? in_tag : vector_tag;
  wire       head_start = in_first ? in_start : vector_start;
  wire [3:0] head_position = in_first ? 4'd0 : last_position + 4'd1;

  always @(posedge gated_clk) begin
    if (in_valid) begin
      vector_kind <= head_kind;
      vector_tag <= head_tag;
      vector_start <= head_start;
      last_position <= head_position;
    end
    if (reset)
      length <= 5'd0;
    else if (in_valid & in_last & (head_kind == KIND_ROW))
      length <= {1'b0, head_position} + 5'd1;
  end

  wire [4:0] index = N - length;
  wire [3:0] k = index[3:0];

  // element line
  reg        line_valid [1:CONTROL];
  reg        line_first [1:CONTROL];
  reg        line_last [1:CONTROL];
  reg  [1:0] line_kind [1:CONTROL];
  reg        line_start [1:CONTROL];
  reg  [3:0] line_tag [1:CONTROL];
  reg  [3:0] line_position [1:CONTROL];
  reg [31:0] line_data [1:LINE];
  reg  [4:0] line_exp [1:LINE];

  integer t;

  always @(posedge gated_clk) begin
    if (reset)
      line_valid[1] <= 1'b0;
    else
      line_valid[1] <= in_valid;
    line_first[1] <= in_first;
    line_last[1] <= in_last;
    line_kind[1] <= head_kind;
    line_start[1] <= head_start;
    line_tag[1] <= head_tag;
    line_position[1] <= head_position;
    line_data[1] <= in_data;
    line_exp[1] <= in_exp;

    for (t = 2; t <= CONTROL; t = t + 1) begin
      if (reset)
        line_valid[t] <= 1'b0;
      else
        line_valid[t] <= line_valid[t-1];
      line_first[t] <= line_first[t-1];
      line_last[t] <= line_last[t-1];
      line_kind[t] <= line_kind[t-1];
      line_start[t] <= line_start[t-1];
      line_tag[t] <= line_tag[t-1];
      line_position[t] <= line_position[t-1];
    end
    for (t = 2; t <= LINE; t = t + 1) begin
      line_data[t] <= line_data[t-1];
      line_exp[t] <= line_exp[t-1];
    end
  end

  // stage flags
  wire row_head = in_valid & in_first & (head_kind == KIND_ROW);
  wire forward_head_11 = line_valid[11] & line_first[11] & (line_kind[11] == KIND_FORWARD);
  wire forward_head_12 = line_valid[12] & line_first[12] & (line_kind[12] == KIND_FORWARD);
  wire forward_end_12 = forward_head_12 & line_last[12];
  wire readout_head_13 = line_valid[13] & line_first[13] & (line_kind[13] == KIND_READOUT);
  wire row_read_12 = line_valid[12] & ~line_first[12] & (line_kind[12] == KIND_ROW);
  wire forward_read_11 = line_valid[11] & ~line_first[11] & (line_kind[11] == KIND_FORWARD);
  wire readout_read_13 = line_valid[13] & (line_kind[13] == KIND_READOUT);
  wire row_write_14 = line_valid[14] & ~line_first[14] & (line_kind[14] == KIND_ROW);

  // Multiplier operand selects come straight from flip-flops. Rows and the
  // back-substitution never meet in a tile, because the next group starts only after the
  // last weight has left tile 0, so the multipliers they share are handed over by two row
  // modes, set by a row head and cleared by the next forward or readout head.
  reg forward_head_7;
  reg readout_lane_14;
  reg boundary_row_mode;
  reg lane_row_mode;

  wire vector_head_0 = in_valid & in_first;
  wire vector_head_12 = line_valid[12] & line_first[12];
  wire vector_head_13 = line_valid[13] & line_first[13];

  always @(posedge gated_clk) begin
    if (reset) begin
      forward_head_7 <= 1'b0;
      readout_lane_14 <= 1'b0;
      boundary_row_mode <= 1'b0;
      lane_row_mode <= 1'b0;
    end else begin
      forward_head_7 <= line_valid[6] & line_first[6] & (line_kind[6] == KIND_FORWARD);
      readout_lane_14 <= line_valid[13] & (line_kind[13] == KIND_READOUT);
      if (vector_head_0)
        boundary_row_mode <= head_kind == KIND_ROW;
      if (vector_head_12 & (line_kind[12] == KIND_ROW))
        lane_row_mode <= 1'b1;
      else if (vector_head_13 & (line_kind[13] != KIND_ROW))
        lane_row_mode <= 1'b0;
    end
  end

  // boundary cell
  wire        [14:0] r_kk;
  wire signed  [4:0] f;
  wire               coef_write;
  wire        [16:0] coef_c;
  wire        [31:0] coef_s;
  wire signed [32:0] reciprocal_forward_re;
  wire signed [32:0] reciprocal_forward_im;
  wire        [31:0] reciprocal_back_t;
  wire        [32:0] reciprocal_back_re;
  wire        [32:0] reciprocal_back_im;

  qrd_tile_boundary u_boundary (
    .clk         (gated_clk),
    .reset       (reset),
    .row_go      (row_head),
    .row_clear   (head_start),
    .x_head      (in_data),
    .x_late      (line_data[10]),
    .forward_go  (forward_head_7),
    .forward_h   (line_data[7]),
    .forward_re  (reciprocal_forward_re),
    .forward_im  (reciprocal_forward_im),
    .row_mode    (boundary_row_mode),
    .back_t      (reciprocal_back_t),
    .back_re     (reciprocal_back_re),
    .back_im     (reciprocal_back_im),
    .r_kk        (r_kk),
    .f           (f),
    .coef_write  (coef_write),
    .coef_c      (coef_c),
    .coef_s      (coef_s)
  );

  // row store and its down read register
  wire  [3:0] store_down_index;
  wire [31:0] store_down_data;
  wire  [3:0] store_up_index;
  wire [31:0] store_up_data;
  wire [31:0] row_r_new;

  wire [3:0] readout_index = line_position[13] - k - 4'd1;
  wire       readout_own = line_tag[13] == k;

  assign store_down_index = row_read_12 ? line_position[12] - 4'd1
                          : forward_read_11 ? line_position[11] - 4'd1
                          : readout_index;

  qrd_tile_row_store u_row_store (
    .clk         (gated_clk),
    .write       (row_write_14),
    .write_index (line_position[14] - 4'd1),
    .write_data  (row_r_new),
    .down_index  (store_down_index),
    .down_data   (store_down_data),
    .up_index    (store_up_index),
    .up_data     (store_up_data)
  );

  reg [31:0] lane_r;

  always @(posedge gated_clk) begin
    if (row_read_12)
      lane_r <= line_start[12] ? 32'd0 : store_down_data;
    else if (forward_read_11)
      lane_r <= store_down_data;
    else if (readout_read_13) begin
      if (~readout_own | (line_position[13] < k))
        lane_r <= 32'd0;
      else if (line_position[13] == k)
        lane_r <= {17'd0, r_kk};
      else
        lane_r <= store_down_data;
    end
  end

  // forward results: y_k is held from stage 12 for the lane, the y store and the
  // difference stage, which reads e_y one cycle late so that the next vector may load it
  wire [15:0] y_re;
  wire [15:0] y_im;
  wire  [4:0] y_exp;
  reg  [36:0] y_held;
  reg   [4:0] lane_exp;
  reg   [4:0] lane_exp_late;
  wire signed [32:0] lane_solve_re;
  wire signed [32:0] lane_solve_im;
  wire [15:0] forward_out_re;
  wire [15:0] forward_out_im;
  wire  [4:0] forward_out_exp;

  always @(posedge gated_clk) begin
    if (forward_head_11)
      y_held <= {y_exp, y_im, y_re};
    if (forward_head_12)
      lane_exp <= y_held[36:32];
    lane_exp_late <= lane_exp;
  end

  qrd_tile_forward u_forward (
    .clk            (gated_clk),
    .reciprocal_re  (reciprocal_forward_re),
    .reciprocal_im  (reciprocal_forward_im),
    .reciprocal_exp ($signed({3'b000, line_exp[9]}) + $signed({{3{f[4]}}, f})),
    .y_re           (y_re),
    .y_im           (y_im),
    .y_exp          (y_exp),
    .lane_re        (lane_solve_re),
    .lane_im        (lane_solve_im),
    .lane_exp       (lane_exp_late),
    .h              (line_data[14]),
    .h_exp          (line_exp[14]),
    .out_re         (forward_out_re),
    .out_im         (forward_out_im),
    .out_exp        (forward_out_exp)
  );

  wire  [2:0] y_read_layer;
  wire [36:0] y_read_data;

  qrd_tile_y_store u_y_store (
    .clk         (gated_clk),
    .write       (forward_head_12),
    .write_layer (line_tag[12][2:0]),
    .write_data  (y_held),
    .read_layer  (y_read_layer),
    .read_data   (y_read_data)
  );

  // rotator
  wire        [31:0] row_x_new;
  wire signed [32:0] back_lane_re;
  wire signed [32:0] back_lane_im;

  qrd_tile_rotator u_rotator (
    .clk          (gated_clk),
    .coef_write   (coef_write),
    .coef_c       (coef_c),
    .coef_s       (coef_s),
    .solve_load   (forward_head_12),
    .solve_y      (y_held[31:0]),
    .readout_load (readout_head_13),
    .readout_own  (readout_own),
    .down_r       (lane_r),
    .down_x       (readout_lane_14 ? line_data[14] : line_data[13]),
    .row_x        (line_data[13]),
    .row_mode     (lane_row_mode),
    .back_r_next  (store_up_data),
    .back_w       (back_data),
    .row_r_new    (row_r_new),
    .row_x_new    (row_x_new),
    .solve_re     (lane_solve_re),
    .solve_im     (lane_solve_im),
    .back_re      (back_lane_re),
    .back_im      (back_lane_im)
  );

  reg [31:0] row_x_hold [1:2];

  always @(posedge gated_clk) begin
    row_x_hold[1] <= row_x_new;
    row_x_hold[2] <= row_x_hold[1];
  end

  // back-substitution
  wire        up_next_valid;
  wire        up_next_first;
  wire        up_next_last;
  wire  [2:0] up_next_layer;
  wire [31:0] up_next_data;
  wire  [4:0] up_next_exp;

  qrd_tile_back u_back (
    .clk           (gated_clk),
    .reset         (reset),
    .length        (length),
    .up_valid      (back_valid),
    .up_first      (back_first),
    .up_last       (back_last),
    .up_layer      (back_layer),
    .up_data       (back_data),
    .up_exp        (back_exp),
    .empty_go      (forward_end_12),
    .empty_layer   (line_tag[12][2:0]),
    .row_index     (store_up_index),
    .y_layer       (y_read_layer),
    .y_data        (y_read_data),
    .lane_re       (back_lane_re),
    .lane_im       (back_lane_im),
    .f             (f),
    .reciprocal_t  (reciprocal_back_t),
    .reciprocal_re (reciprocal_back_re),
    .reciprocal_im (reciprocal_back_im),
    .out_valid     (up_next_valid),
    .out_first     (up_next_first),
    .out_last      (up_next_last),
    .out_layer     (up_next_layer),
    .out_data      (up_next_data),
    .out_exp       (up_next_exp)
  );

  // output registers
  wire rotated_out = line_valid[17] & ~line_first[17]
                   & ((line_kind[17] == KIND_ROW) | (line_kind[17] == KIND_FORWARD));
  wire readout_out = line_valid[18] & (line_kind[18] == KIND_READOUT);

  always @(posedge gated_clk) begin
    if (reset) begin
      dn_out_valid <= 1'b0;
      up_out_valid <= 1'b0;
    end else begin
      dn_out_valid <= rotated_out | readout_out;
      up_out_valid <= up_next_valid;
    end

    if (rotated_out) begin
      dn_out_kind <= line_kind[17];
      dn_out_start <= line_start[17] & (line_position[17] == 4'd1);
      dn_out_first <= line_position[17] == 4'd1;
      dn_out_last <= line_last[17];
      dn_out_tag <= line_tag[17];
      if (line_kind[17] == KIND_FORWARD) begin
        dn_out_data <= {forward_out_im, forward_out_re};
        dn_out_exp <= forward_out_exp;
      end else begin
        dn_out_data <= row_x_hold[2];
        dn_out_exp <= 5'd0;
      end
    end else if (readout_out) begin
      dn_out_kind <= line_kind[18];
      dn_out_start <= 1'b0;
      dn_out_first <= line_first[18];
      dn_out_last <= line_last[18];
      dn_out_tag <= line_tag[18];
      dn_out_data <= row_x_hold[2];
      dn_out_exp <= 5'd0;
    end

    if (up_next_valid) begin
      up_out_first <= up_next_first;
      up_out_last <= up_next_last;
      up_out_layer <= up_next_layer;
      up_out_data <= up_next_data;
      up_out_exp <= up_next_exp;
    end
  end

endmodule

// Back-substitution at tile k. We delay the incoming w_{N-1}..w_{k+1} by a fixed count while
// an accumulator, started at y_k * 2^(15 + e_y), subtracts each r_kj w_j at its own scale;
// the difference is normalized, multiplied by m_r and normalized again, so that w_k leaves
// right behind the passing elements. The last tile gets no elements and runs on an empty one
// that its forward vector injects.
module qrd_tile_back (
  input                clk,
  input                reset,
  input          [4:0] length,

  // element from the up input register
  input                up_valid,
  input                up_first,
  input                up_last,
  input          [2:0] up_layer,
  input         [31:0] up_data,
  input          [4:0] up_exp,

  // empty element of the last tile, one cycle ahead of the product registers
  input                empty_go,
  input          [2:0] empty_layer,

  // row store, read for the element of the next cycle, and y store
  output         [3:0] row_index,
  output         [2:0] y_layer,
  input         [36:0] y_data,

  // up lane of the rotator
  input  signed [32:0] lane_re,
  input  signed [32:0] lane_im,

  // reciprocal products on the boundary cell
  input  signed  [4:0] f,
  output        [31:0] reciprocal_t,
  input  signed [32:0] reciprocal_re,
  input  signed [32:0] reciprocal_im,

  // next value of the up output register
  output reg           out_valid,
  output reg           out_first,
  output reg           out_last,
  output reg     [2:0] out_layer,
  output reg    [31:0] out_data,
  output reg     [4:0] out_exp
);

  // r_kj of the element in the input register, read one cycle ahead into the rotator
  reg  [3:0] index;
  wire [3:0] next_index = (up_valid & ~up_last) ? index - 4'd1 : length[3:0] - 4'd2;

  always @(posedge clk)
    index <= next_index;

  assign row_index = next_index;

  // element tokens behind the lane
  reg       valid_1;
  reg       first_1;
  reg       last_1;
  reg       empty_1;
  reg [2:0] layer_1;
  reg [4:0] exp_1;
  reg       valid_2;
  reg       first_2;
  reg       last_2;
  reg       empty_2;
  reg [4:0] exp_2;

  always @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
    end else begin
      valid_1 <= up_valid | empty_go;
      valid_2 <= valid_1;
    end
    first_1 <= up_first | empty_go;
    last_1 <= up_last | empty_go;
    empty_1 <= empty_go;
    layer_1 <= empty_go ? empty_layer : up_layer;
    exp_1 <= up_exp;
    first_2 <= first_1;
    last_2 <= last_1;
    empty_2 <= empty_1;
    exp_2 <= exp_1;
  end

  // y_k of the layer, read for the first element
  reg [36:0] y_value;

  assign y_layer = layer_1;

  always @(posedge clk)
    if (valid_1 & first_1)
      y_value <= y_data;

  // accumulator
  wire signed [67:0] y_re_wide = {{52{y_value[15]}}, y_value[15:0]};
  wire signed [67:0] y_im_wide = {{52{y_value[31]}}, y_value[31:16]};
  wire         [5:0] y_shift = 6'd15 + y_value[36:32];
  wire signed [67:0] base_y_re = y_re_wide <<< y_shift;
  wire signed [67:0] base_y_im = y_im_wide <<< y_shift;
  wire signed [67:0] lane_re_wide = empty_2 ? 68'sd0 : {{35{lane_re[32]}}, lane_re};
  wire signed [67:0] lane_im_wide = empty_2 ? 68'sd0 : {{35{lane_im[32]}}, lane_im};

  reg signed [67:0] sum_re;
  reg signed [67:0] sum_im;

  always @(posedge clk)
    if (valid_2) begin
      sum_re <= (first_2 ? base_y_re : sum_re) - (lane_re_wide <<< exp_2);
      sum_im <= (first_2 ? base_y_im : sum_im) - (lane_im_wide <<< exp_2);
    end

  // finish tokens, stages 3 to 10
  reg [10:3] finish;
  reg        head [3:10];
  reg  [2:0] layer [2:10];

  integer i;

  always @(posedge clk) begin
    if (reset)
      finish <= 8'd0;
    else
      finish <= {finish[9:3], valid_2 & last_2};
    layer[2] <= layer_1;
    head[3] <= empty_2;
    layer[3] <= layer[2];
    for (i = 4; i <= 10; i = i + 1) begin
      head[i] <= head[i-1];
      layer[i] <= layer[i-1];
    end
  end

  // t = normalize(y_k * 2^(15 + e_y) - sum, 0)
  wire [15:0] t_re;
  wire [15:0] t_im;
  wire  [4:0] t_exp;

  // The sum stays for two cycles after the last element, because vectors are at least
  // one cycle apart, so the normalizer does not copy it.
  qrd_cf_normalize #(.W(68), .SHIFT_MIN(14), .SHIFT_BITS(5), .HOLD(0)) u_difference (
    .clk  (clk),
    .d_re (sum_re),
    .d_im (sum_im),
    .b    (8'sd0),
    .m_re (t_re),
    .m_im (t_im),
    .e    (t_exp)
  );

  // t is held until the next vector, and with it the products by m_r
  reg [31:0] t_value;
  reg  [4:0] t_exp_held;

  always @(posedge clk)
    if (finish[5]) begin
      t_value <= {t_im, t_re};
      t_exp_held <= t_exp;
    end

  assign reciprocal_t = t_value;

  // w_k = normalize(t * m_r, e_t + f)
  wire [15:0] w_re;
  wire [15:0] w_im;
  wire  [4:0] w_exp;
  wire signed [7:0] w_scale = $signed({3'b000, t_exp_held}) + $signed({{3{f[4]}}, f});

  qrd_cf_normalize #(.W(33), .SHIFT_MIN(-32), .SHIFT_BITS(6), .HOLD(0)) u_quotient (
    .clk  (clk),
    .d_re (reciprocal_re),
    .d_im (reciprocal_im),
    .b    (w_scale),
    .m_re (w_re),
    .m_im (w_im),
    .e    (w_exp)
  );

  // passing elements, then w_k
  wire        pass_valid;
  wire [40:0] pass_data;

  qrd_tile_up_delay #(.DEPTH(9), .WIDTH(41)) u_delay (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (up_valid),
    .in_data   ({up_first, up_layer, up_exp, up_data}),
    .out_valid (pass_valid),
    .out_data  (pass_data)
  );

  always @(*) begin
    if (finish[10]) begin
      out_valid = 1'b1;
      out_first = head[10];
      out_last = 1'b1;
      out_layer = layer[10];
      out_data = {w_im, w_re};
      out_exp = w_exp;
    end else begin
      out_valid = pass_valid;
      out_first = pass_data[40];
      out_last = 1'b0;
      out_layer = pass_data[39:37];
      out_data = pass_data[31:0];
      out_exp = pass_data[36:32];
    end
  end

endmodule

// Rotation unit: twelve real products a cycle, in two stages, give r' = c r + conj(s) x and
// x' = c x - s r for one element a cycle. In the solves the products of s with r form the
// forward lane, with y_k in place of s, and the products of s with x form the
// back-substitution lane, so both solves can run at once. Readouts pass with constant
// coefficients (c = 1 and s = 0 keep x, c = 0 and s = -1 put r in its place).
module qrd_tile_rotator (
  input                    clk,

  // coefficient loads, a cycle ahead of their first use
  input                    coef_write,
  input             [16:0] coef_c,
  input             [31:0] coef_s,
  input                    solve_load,
  input             [31:0] solve_y,
  input                    readout_load,
  input                    readout_own,

  // down lane at the product stage
  input             [31:0] down_r,
  input             [31:0] down_x,
  input             [31:0] row_x,

  // up lane: rows hand the s x products over to the back-substitution between groups
  input                    row_mode,
  input             [31:0] back_r_next,
  input             [31:0] back_w,

  // results one cycle after the product stage (row_r_new) or two (registered)
  output            [31:0] row_r_new,
  output reg        [31:0] row_x_new,
  output reg signed [32:0] solve_re,
  output reg signed [32:0] solve_im,
  output reg signed [32:0] back_re,
  output reg signed [32:0] back_im
);

  function signed [17:0] wide;
    input [15:0] value;
    begin
      wide = {{2{value[15]}}, value};
    end
  endfunction

  function signed [35:0] product;
    input signed [26:0] low;
    input signed [25:0] high;
    begin
      product = {{9{low[26]}}, low} + {{2{high[25]}}, high, 8'd0};
    end
  endfunction

  function [15:0] round_saturate;
    input signed [35:0] value;
    reg signed [35:0] biased;
    reg signed [35:0] quotient;
    begin
      biased = value + 36'sd16384;
      quotient = biased >>> 15;
      quotient[0] = quotient[0] & (|biased[14:0]);
      if (quotient > 36'sd32767)
        round_saturate = 16'h7fff;
      else if (quotient < -36'sd32768)
        round_saturate = 16'h8000;
      else
        round_saturate = quotient[15:0];
    end
  endfunction

  // Coefficient registers. c multiplies r and x; q multiplies r (s in rows, y_k in the
  // forward solve, a constant in readouts); p multiplies x (s in rows, r_kj for the back
  // lane, reloaded every cycle outside rows).
  reg signed [17:0] c_operand;
  reg signed [17:0] q_re;
  reg signed [17:0] q_im;
  reg signed [17:0] p_re;
  reg signed [17:0] p_im;

  always @(posedge clk) begin
    if (coef_write)
      c_operand <= {1'b0, coef_c};
    else if (readout_load)
      c_operand <= readout_own ? 18'sd0 : 18'sd32768;

    if (coef_write) begin
      q_re <= wide(coef_s[15:0]);
      q_im <= wide(coef_s[31:16]);
    end else if (solve_load) begin
      q_re <= wide(solve_y[15:0]);
      q_im <= wide(solve_y[31:16]);
    end else if (readout_load) begin
      q_re <= readout_own ? -18'sd32768 : 18'sd0;
      q_im <= 18'sd0;
    end

    if (coef_write) begin
      p_re <= wide(coef_s[15:0]);
      p_im <= wide(coef_s[31:16]);
    end else if (~row_mode) begin
      p_re <= wide(back_r_next[15:0]);
      p_im <= wide(back_r_next[31:16]);
    end
  end

  wire [31:0] p_x = row_mode ? row_x : back_w;

  wire signed [26:0] low [1:12];
  wire signed [25:0] high [1:12];

  // c r
  qrd_tile_product u_p1 (.clk(clk), .a(c_operand), .b(down_r[15:0]), .low(low[1]), .high(high[1]));
  qrd_tile_product u_p2 (.clk(clk), .a(c_operand), .b(down_r[31:16]), .low(low[2]), .high(high[2]));

  // s x, or the back-substitution lane
  qrd_tile_product u_p3 (.clk(clk), .a(p_re), .b(p_x[15:0]), .low(low[3]), .high(high[3]));
  qrd_tile_product u_p4 (.clk(clk), .a(p_im), .b(p_x[31:16]), .low(low[4]), .high(high[4]));
  qrd_tile_product u_p5 (.clk(clk), .a(p_re), .b(p_x[31:16]), .low(low[5]), .high(high[5]));
  qrd_tile_product u_p6 (.clk(clk), .a(p_im), .b(p_x[15:0]), .low(low[6]), .high(high[6]));

  // c x
  qrd_tile_product u_p7 (.clk(clk), .a(c_operand), .b(down_x[15:0]), .low(low[7]), .high(high[7]));
  qrd_tile_product u_p8 (.clk(clk), .a(c_operand), .b(down_x[31:16]), .low(low[8]), .high(high[8]));

  // s r, or the forward lane
  qrd_tile_product u_p9 (.clk(clk), .a(q_re), .b(down_r[15:0]), .low(low[9]), .high(high[9]));
  qrd_tile_product u_p10 (.clk(clk), .a(q_im), .b(down_r[31:16]), .low(low[10]), .high(high[10]));
  qrd_tile_product u_p11 (.clk(clk), .a(q_re), .b(down_r[31:16]), .low(low[11]), .high(high[11]));
  qrd_tile_product u_p12 (.clk(clk), .a(q_im), .b(down_r[15:0]), .low(low[12]), .high(high[12]));

  wire signed [35:0] p1 = product(low[1], high[1]);
  wire signed [35:0] p2 = product(low[2], high[2]);
  wire signed [35:0] p3 = product(low[3], high[3]);
  wire signed [35:0] p4 = product(low[4], high[4]);
  wire signed [35:0] p5 = product(low[5], high[5]);
  wire signed [35:0] p6 = product(low[6], high[6]);
  wire signed [35:0] p7 = product(low[7], high[7]);
  wire signed [35:0] p8 = product(low[8], high[8]);
  wire signed [35:0] p9 = product(low[9], high[9]);
  wire signed [35:0] p10 = product(low[10], high[10]);
  wire signed [35:0] p11 = product(low[11], high[11]);
  wire signed [35:0] p12 = product(low[12], high[12]);

  // sums
  assign row_r_new = {round_saturate(p2 + p5 - p6), round_saturate(p1 + p3 + p4)};

  wire signed [35:0] solve_re_sum = p9 + p10;
  wire signed [35:0] solve_im_sum = p12 - p11;
  wire signed [35:0] back_re_sum = p3 - p4;
  wire signed [35:0] back_im_sum = p5 + p6;

  always @(posedge clk) begin
    row_x_new <= {round_saturate(p8 - p11 - p12), round_saturate(p7 - p9 + p10)};
    solve_re <= solve_re_sum[32:0];
    solve_im <= solve_im_sum[32:0];
    back_re <= back_re_sum[32:0];
    back_im <= back_im_sum[32:0];
  end

endmodule

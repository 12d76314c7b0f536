// Boundary cell: from r_kk and the head of a row we form a2, normalize it by an even shift,
// take the reciprocal square root seed and one Newton step, and scale r_kk', c and s by it.
// A row takes stages 0 to 12 and rows come at least 16 cycles apart, so the cell holds one
// row at a time and writes r_kk back before the next row reads it. The solves borrow two
// groups of its multipliers for their products with m_r.
module qrd_tile_boundary (
  input                    clk,
  input                    reset,

  // row head at stage 0, its element again at stage 10
  input                    row_go,
  input                    row_clear,
  input             [31:0] x_head,
  input             [31:0] x_late,

  // forward solve: h_k times m_r, operands at stage 7, sums two cycles later and held
  input                    forward_go,
  input             [31:0] forward_h,
  output reg signed [32:0] forward_re,
  output reg signed [32:0] forward_im,

  // back-substitution: t times m_r, sums two cycles after the operands; rows hand the
  // multipliers over between groups
  input                    row_mode,
  input             [31:0] back_t,
  output            [32:0] back_re,
  output            [32:0] back_im,

  // row state and the rotation coefficients
  output reg        [14:0] r_kk,
  output reg signed  [4:0] f,
  output                   coef_write,
  output reg        [16:0] coef_c,
  output reg        [31:0] coef_s
);

  localparam [34:0] THREE_HALVES = 35'd98304;

  function signed [34:0] product;
    input signed [26:0] low;
    input signed [26:0] high;
    begin
      product = {{8{low[26]}}, low} + {high, 8'd0};
    end
  endfunction

  function signed [16:0] wide16;
    input [15:0] value;
    begin
      wide16 = {value[15], value};
    end
  endfunction

  // reciprocal mantissa of r_kk
  reg [15:0] m_r;

  // stage tokens
  reg [12:1] go;
  reg [11:1] clear;
  reg        forward_sum;

  always @(posedge clk) begin
    if (reset) begin
      go <= 12'd0;
      forward_sum <= 1'b0;
    end else begin
      go <= {go[11:1], row_go};
      forward_sum <= forward_go;
    end
    clear <= {clear[10:1], row_clear};
  end

  // stage 0: squares, or h_k times m_r for the forward solve; a row with the start mark
  // drops the products of the old r_kk a stage later, to keep the mark off the multipliers

  wire signed [17:0] square_re_a = forward_go ? {2'b00, m_r} : {{2{x_head[15]}}, x_head[15:0]};
  wire signed [16:0] square_re_b = forward_go ? wide16(forward_h[15:0]) : wide16(x_head[15:0]);
  wire signed [17:0] square_im_a = forward_go ? {2'b00, m_r} : {{2{x_head[31]}}, x_head[31:16]};
  wire signed [16:0] square_im_b = forward_go ? wide16(forward_h[31:16]) : wide16(x_head[31:16]);

  wire signed [26:0] square_re_low;
  wire signed [26:0] square_re_high;
  wire signed [26:0] square_im_low;
  wire signed [26:0] square_im_high;
  wire signed [26:0] square_r_low;
  wire signed [26:0] square_r_high;

  qrd_tile_product #(.WA(18), .WB(17)) u_square_re (
    .clk  (clk),
    .a    (square_re_a),
    .b    (square_re_b),
    .low  (square_re_low),
    .high (square_re_high)
  );

  qrd_tile_product #(.WA(18), .WB(17)) u_square_im (
    .clk  (clk),
    .a    (square_im_a),
    .b    (square_im_b),
    .low  (square_im_low),
    .high (square_im_high)
  );

  qrd_tile_product #(.WA(18), .WB(17)) u_square_r (
    .clk  (clk),
    .a    ({3'b000, r_kk}),
    .b    ({2'b00, r_kk}),
    .low  (square_r_low),
    .high (square_r_high)
  );

  // stage 1: a2 = r^2 + |x|^2
  reg [31:0] a2;

  wire [34:0] square_r = clear[1] ? 35'd0 : product(square_r_low, square_r_high);
  wire [34:0] a2_sum = product(square_re_low, square_re_high)
                     + product(square_im_low, square_im_high)
                     + square_r;
  wire [34:0] forward_re_sum = product(square_re_low, square_re_high);
  wire [34:0] forward_im_sum = product(square_im_low, square_im_high);

  always @(posedge clk) begin
    a2 <= a2_sum[31:0];
    if (forward_sum) begin
      forward_re <= forward_re_sum[32:0];
      forward_im <= forward_im_sum[32:0];
    end
  end

  // stage 2: even normalizing shift
  reg [3:0] pair_shift;
  integer pair;
  always @(*) begin
    pair_shift = 4'd15;
    for (pair = 0; pair < 16; pair = pair + 1)
      if (a2[2 * pair + 1] | a2[2 * pair])
        pair_shift = 4'd15 - pair[3:0];
  end

  reg [31:0] a2_normal;
  reg  [3:0] e;
  reg        zero;

  always @(posedge clk)
    if (go[2]) begin
      a2_normal <= a2 << {pair_shift, 1'b0};
      e <= pair_shift;
      zero <= ~|a2;
    end

  // stage 3: seed
  wire [15:0] seed_value;
  wire [15:0] mn = a2_normal[31:16];
  reg  [15:0] y0;

  qrd_rsqrt_seed u_seed (
    .index (a2_normal[31:24]),
    .seed  (seed_value)
  );

  always @(posedge clk)
    if (go[3])
      y0 <= seed_value;

  // stages 4 and 5: t1 = rne(y0^2, 15)
  wire signed [26:0] seed_square_low;
  wire signed [26:0] seed_square_high;
  reg         [16:0] t1;

  qrd_tile_product #(.WA(18), .WB(17)) u_seed_square (
    .clk  (clk),
    .a    ({2'b00, y0}),
    .b    ({1'b0, y0}),
    .low  (seed_square_low),
    .high (seed_square_high)
  );

  wire [34:0] t1_sum = product(seed_square_low, seed_square_high) + 35'sd16384;

  always @(posedge clk)
    t1 <= {t1_sum[31:16], t1_sum[15] & (|t1_sum[14:0])};

  // stages 6 and 7: t3 = max(0, 3 * 2^15 - rne(mn * t1, 16))
  wire signed [26:0] scaled_low;
  wire signed [26:0] scaled_high;
  reg         [16:0] t3;

  qrd_tile_product #(.WA(18), .WB(17)) u_scaled (
    .clk  (clk),
    .a    ({1'b0, t1}),
    .b    ({1'b0, mn}),
    .low  (scaled_low),
    .high (scaled_high)
  );

  wire [34:0] t2_sum = product(scaled_low, scaled_high) + 35'sd32768;
  wire [34:0] t2 = {16'd0, t2_sum[34:17], t2_sum[16] & (|t2_sum[15:0])};

  always @(posedge clk)
    t3 <= (t2 >= THREE_HALVES) ? 17'd0 : THREE_HALVES[16:0] - t2[16:0];

  // stages 8 and 9: y1 = min(rne(y0 * t3, 16), 65535)
  wire signed [26:0] newton_low;
  wire signed [26:0] newton_high;
  reg         [15:0] y1;

  qrd_tile_product #(.WA(18), .WB(17)) u_newton (
    .clk  (clk),
    .a    ({1'b0, t3}),
    .b    ({1'b0, y0}),
    .low  (newton_low),
    .high (newton_high)
  );

  wire [34:0] y1_sum = product(newton_low, newton_high) + 35'sd32768;
  wire [18:0] y1_round = {y1_sum[34:17], y1_sum[16] & (|y1_sum[15:0])};

  always @(posedge clk)
    if (go[9])
      y1 <= (|y1_round[18:16]) ? 16'hffff : y1_round[15:0];

  // stage 10: scale by y1; the back-substitution borrows the s multipliers
  wire signed [17:0] scale_s_a = row_mode ? {2'b00, y1} : {2'b00, m_r};
  wire signed [16:0] scale_re_b = row_mode ? wide16(x_late[15:0]) : wide16(back_t[15:0]);
  wire signed [16:0] scale_im_b = row_mode ? wide16(x_late[31:16]) : wide16(back_t[31:16]);

  wire signed [26:0] scale_r_low;
  wire signed [26:0] scale_r_high;
  wire signed [26:0] scale_c_low;
  wire signed [26:0] scale_c_high;
  wire signed [26:0] scale_re_low;
  wire signed [26:0] scale_re_high;
  wire signed [26:0] scale_im_low;
  wire signed [26:0] scale_im_high;

  qrd_tile_product #(.WA(18), .WB(17)) u_scale_r (
    .clk  (clk),
    .a    ({2'b00, y1}),
    .b    ({1'b0, mn}),
    .low  (scale_r_low),
    .high (scale_r_high)
  );

  qrd_tile_product #(.WA(18), .WB(17)) u_scale_c (
    .clk  (clk),
    .a    ({2'b00, y1}),
    .b    ({2'b00, r_kk}),
    .low  (scale_c_low),
    .high (scale_c_high)
  );

  qrd_tile_product #(.WA(18), .WB(17)) u_scale_re (
    .clk  (clk),
    .a    (scale_s_a),
    .b    (scale_re_b),
    .low  (scale_re_low),
    .high (scale_re_high)
  );

  qrd_tile_product #(.WA(18), .WB(17)) u_scale_im (
    .clk  (clk),
    .a    (scale_s_a),
    .b    (scale_im_b),
    .low  (scale_im_low),
    .high (scale_im_high)
  );

  // stage 11: products plus half a unit at the rounding place
  wire signed [34:0] half_r = $signed(35'd1 << (5'd14 + e));
  wire signed [34:0] half_c = $signed(35'd1 << (4'd15 - e));
  wire signed [34:0] half_s = go[11] ? half_c : 35'sd0;

  reg        [34:0] sum_r;
  reg        [34:0] sum_c;
  reg signed [34:0] sum_re;
  reg signed [34:0] sum_im;

  always @(posedge clk) begin
    sum_r <= product(scale_r_low, scale_r_high) + half_r;
    sum_c <= (clear[11] ? 35'sd0 : product(scale_c_low, scale_c_high)) + half_c;
    sum_re <= product(scale_re_low, scale_re_high) + half_s;
    sum_im <= product(scale_im_low, scale_im_high) + half_s;
  end

  assign back_re = sum_re[32:0];
  assign back_im = sum_im[32:0];

  // stage 12: shift, ties to even, clamp
  wire [4:0] shift_r = 5'd15 + e;
  wire [4:0] shift_c = 5'd16 - e;

  wire [34:0] quotient_r = sum_r >> shift_r;
  wire [34:0] quotient_c = sum_c >> shift_c;
  wire signed [34:0] quotient_re = sum_re >>> shift_c;
  wire signed [34:0] quotient_im = sum_im >>> shift_c;
  wire tie_r = ~|(sum_r & ~({35{1'b1}} << shift_r));
  wire tie_c = ~|(sum_c & ~({35{1'b1}} << shift_c));
  wire tie_re = ~|(sum_re & ~({35{1'b1}} << shift_c));
  wire tie_im = ~|(sum_im & ~({35{1'b1}} << shift_c));
  wire [34:0] round_r = {quotient_r[34:1], quotient_r[0] & ~tie_r};
  wire [34:0] round_c = {quotient_c[34:1], quotient_c[0] & ~tie_c};
  wire signed [34:0] round_re = {quotient_re[34:1], quotient_re[0] & ~tie_re};
  wire signed [34:0] round_im = {quotient_im[34:1], quotient_im[0] & ~tie_im};

  function [15:0] saturate;
    input signed [34:0] value;
    begin
      if (value > 35'sd32767)
        saturate = 16'h7fff;
      else if (value < -35'sd32768)
        saturate = 16'h8000;
      else
        saturate = value[15:0];
    end
  endfunction

  assign coef_write = go[12];

  always @(*) begin
    if (zero) begin
      coef_c = 17'd32768;
      coef_s = 32'd0;
    end else begin
      coef_c = (round_c > 35'd32768) ? 17'd32768 : round_c[16:0];
      coef_s = {saturate(round_im), saturate(round_re)};
    end
  end

  always @(posedge clk)
    if (go[12]) begin
      if (zero) begin
        r_kk <= 15'd0;
        m_r <= 16'hffff;
        f <= 5'sd15;
      end else begin
        r_kk <= (round_r > 35'd32767) ? 15'd32767 : round_r[14:0];
        m_r <= y1;
        f <= {1'b0, e} - 5'sd1;
      end
    end

endmodule

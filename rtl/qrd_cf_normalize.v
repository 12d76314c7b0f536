// Complex float normalizer for a pair of exact integers worth d * 2^(b-30). Stage one finds
// the shift s = 15 + e - b from the bit length of the larger component and stage two cuts an
// 18-bit window at s - 1 with guard and sticky bits. The combinational stage three rounds at
// s - 1, s and s + 1 and keeps the smallest exponent that fits, because a negative value just
// past a power of two fits one place lower and a round-up to 32768 needs one place higher.
// Without HOLD the input is not copied and must stay for a second cycle.
module qrd_cf_normalize #(
  parameter W = 64,
  parameter SHIFT_MIN = 14,
  parameter SHIFT_BITS = 5,
  parameter HOLD = 1
) (
  input                clk,
  input  signed [W-1:0] d_re,
  input  signed [W-1:0] d_im,
  input  signed [7:0]   b,
  output reg [15:0]     m_re,
  output reg [15:0]     m_im,
  output reg [4:0]      e
);

  localparam PAD = (SHIFT_MIN < 0) ? -SHIFT_MIN : 0;
  localparam DROP = (SHIFT_MIN > 0) ? SHIFT_MIN : 0;
  localparam WE = W + PAD + 2;
  localparam signed [9:0] SHIFT_FIRST = SHIFT_MIN[9:0] + 10'sd1;

  function [7:0] bit_length;
    input [W-1:0] value;
    integer i;
    begin
      bit_length = 8'd0;
      for (i = 0; i < W; i = i + 1)
        if (value[i])
          bit_length = i[7:0] + 8'd1;
    end
  endfunction

  function fits;
    input [18:0] value;
    begin
      fits = (value[18:15] == 4'b0000) | (value[18:15] == 4'b1111);
    end
  endfunction

  function [15:0] saturate;
    input [18:0] value;
    begin
      if (fits(value))
        saturate = value[15:0];
      else if (value[18])
        saturate = 16'h8000;
      else
        saturate = 16'h7fff;
    end
  endfunction

  // stage one: shift and exponent
  wire [W-1:0] magnitude_re = d_re ^ {W{d_re[W-1]}};
  wire [W-1:0] magnitude_im = d_im ^ {W{d_im[W-1]}};
  wire signed [9:0] length_re = {2'b00, bit_length(magnitude_re)};
  wire signed [9:0] length_im = {2'b00, bit_length(magnitude_im)};
  wire signed [9:0] length_max = (length_re > length_im) ? length_re : length_im;
  wire is_zero = ~|d_re & ~|d_im;

  wire signed [9:0] scale = {{2{b[7]}}, b};
  wire signed [9:0] shift_base = 10'sd15 - scale;
  wire signed [9:0] shift_top = length_max - 10'sd15;
  wire signed [9:0] shift_excess = shift_top - shift_base;
  wire low_case = is_zero | (shift_top <= shift_base);
  wire sat_case = ~low_case & (shift_top > shift_base + 10'sd31);

  reg signed [9:0] shift;
  reg [4:0] exponent;
  always @(*) begin
    if (low_case) begin
      shift = shift_base;
      exponent = 5'd0;
    end else if (sat_case) begin
      shift = shift_base + 10'sd31;
      exponent = 5'd31;
    end else begin
      shift = shift_top;
      exponent = shift_excess[4:0];
    end
  end

  wire signed [9:0] amount_full = shift - SHIFT_FIRST;

  reg signed [W-1:0] hold_re;
  reg signed [W-1:0] hold_im;
  reg [SHIFT_BITS-1:0] amount;
  reg [4:0] exponent_q;
  reg sat_q;
  reg lower_q;
  reg over_re_q;
  reg over_im_q;
  reg low_re_q;
  reg low_im_q;

  // A component saturates when it needs a shift beyond the one of e = 31.
  wire signed [9:0] over_length = 10'sd61 - scale;

  // bits below the window at every shift
  wire [WE-1:0] drop_mask = {WE{1'b1}} >> (WE - DROP);
  wire signed [WE-1:0] extended_re = {d_re, {(PAD + 2){1'b0}}};
  wire signed [WE-1:0] extended_im = {d_im, {(PAD + 2){1'b0}}};

  always @(posedge clk) begin
    hold_re <= d_re;
    hold_im <= d_im;
    amount <= amount_full[SHIFT_BITS-1:0];
    exponent_q <= exponent;
    sat_q <= sat_case;
    lower_q <= ~low_case & ~sat_case;
    over_re_q <= length_re > over_length;
    over_im_q <= length_im > over_length;
    low_re_q <= |(extended_re & drop_mask);
    low_im_q <= |(extended_im & drop_mask);
  end

  // stage two: window at s - 1 with guard and sticky
  wire signed [W-1:0] source_re = HOLD ? hold_re : d_re;
  wire signed [W-1:0] source_im = HOLD ? hold_im : d_im;
  wire signed [WE-1:0] coarse_re = {source_re, {(PAD + 2){1'b0}}} >>> DROP;
  wire signed [WE-1:0] coarse_im = {source_im, {(PAD + 2){1'b0}}} >>> DROP;
  wire [WE-1:0] amount_mask = ~({WE{1'b1}} << amount);
  wire signed [WE-1:0] fine_re = coarse_re >>> amount;
  wire signed [WE-1:0] fine_im = coarse_im >>> amount;

  reg [17:0] window_re;
  reg [17:0] window_im;
  reg guard_re;
  reg guard_im;
  reg sticky_re;
  reg sticky_im;
  reg [4:0] exponent_b;
  reg sat_b;
  reg lower_b;
  reg over_re_b;
  reg over_im_b;
  reg negative_re_b;
  reg negative_im_b;

  always @(posedge clk) begin
    window_re <= fine_re[19:2];
    window_im <= fine_im[19:2];
    guard_re <= fine_re[1];
    guard_im <= fine_im[1];
    sticky_re <= low_re_q | fine_re[0] | |(coarse_re & amount_mask);
    sticky_im <= low_im_q | fine_im[0] | |(coarse_im & amount_mask);
    exponent_b <= exponent_q;
    sat_b <= sat_q;
    lower_b <= lower_q;
    over_re_b <= over_re_q;
    over_im_b <= over_im_q;
    negative_re_b <= source_re[W-1];
    negative_im_b <= source_im[W-1];
  end

  // stage three
  // candidates at s - 1, s and s + 1
  wire up_below_re = guard_re & (sticky_re | window_re[0]);
  wire up_below_im = guard_im & (sticky_im | window_im[0]);
  wire up_at_re = window_re[0] & (guard_re | sticky_re | window_re[1]);
  wire up_at_im = window_im[0] & (guard_im | sticky_im | window_im[1]);
  wire up_above_re = window_re[1] & (window_re[0] | guard_re | sticky_re | window_re[2]);
  wire up_above_im = window_im[1] & (window_im[0] | guard_im | sticky_im | window_im[2]);

  wire [18:0] below_re = {window_re[17], window_re} + {18'd0, up_below_re};
  wire [18:0] below_im = {window_im[17], window_im} + {18'd0, up_below_im};
  wire [18:0] at_re = {{2{window_re[17]}}, window_re[17:1]} + {18'd0, up_at_re};
  wire [18:0] at_im = {{2{window_im[17]}}, window_im[17:1]} + {18'd0, up_at_im};
  wire [18:0] above_re = {{3{window_re[17]}}, window_re[17:2]} + {18'd0, up_above_re};
  wire [18:0] above_im = {{3{window_im[17]}}, window_im[17:2]} + {18'd0, up_above_im};

  always @(*) begin
    if (sat_b) begin
      m_re = over_re_b ? (negative_re_b ? 16'h8000 : 16'h7fff) : saturate(at_re);
      m_im = over_im_b ? (negative_im_b ? 16'h8000 : 16'h7fff) : saturate(at_im);
      e = 5'd31;
    end else if (lower_b & fits(below_re) & fits(below_im)) begin
      m_re = below_re[15:0];
      m_im = below_im[15:0];
      e = exponent_b - 5'd1;
    end else if (fits(at_re) & fits(at_im)) begin
      m_re = at_re[15:0];
      m_im = at_im[15:0];
      e = exponent_b;
    end else if (exponent_b != 5'd31) begin
      m_re = above_re[15:0];
      m_im = above_im[15:0];
      e = exponent_b + 5'd1;
    end else begin
      m_re = saturate(at_re);
      m_im = saturate(at_im);
      e = 5'd31;
    end
  end

endmodule

// Forward solve arithmetic: y_k = h_k / r_kk from the reciprocal product, and for each later
// element h_j * 2^(15 + e_h) - conj(r_kj) y_k * 2^(e_y), normalized back to a complex float

module qrd_tile_forward (
  input                clk,

  // h_k times m_r, held for two cycles, and e_h + f
  input  signed [32:0] reciprocal_re,
  input  signed [32:0] reciprocal_im,
  input  signed  [7:0] reciprocal_exp,
  output        [15:0] y_re,
  output        [15:0] y_im,
  output         [4:0] y_exp,

  // lane product and the incoming element, one stage ahead of the subtraction register
  input  signed [32:0] lane_re,
  input  signed [32:0] lane_im,
  input          [4:0] lane_exp,
  input         [31:0] h,
  input          [4:0] h_exp,
  output        [15:0] out_re,
  output        [15:0] out_im,
  output         [4:0] out_exp
);

  qrd_cf_normalize #(.W(33), .SHIFT_MIN(-32), .SHIFT_BITS(6), .HOLD(0)) u_quotient (
    .clk  (clk),
    .d_re (reciprocal_re),
    .d_im (reciprocal_im),
    .b    (reciprocal_exp),
    .m_re (y_re),
    .m_im (y_im),
    .e    (y_exp)
  );

  // difference at common scale
  wire signed [63:0] h_re_wide = {{48{h[15]}}, h[15:0]};
  wire signed [63:0] h_im_wide = {{48{h[31]}}, h[31:16]};
  wire signed [63:0] lane_re_wide = {{31{lane_re[32]}}, lane_re};
  wire signed [63:0] lane_im_wide = {{31{lane_im[32]}}, lane_im};
  wire         [5:0] h_shift = 6'd15 + h_exp;

  reg signed [63:0] difference_re;
  reg signed [63:0] difference_im;

  always @(posedge clk) begin
    difference_re <= (h_re_wide <<< h_shift) - (lane_re_wide <<< lane_exp);
    difference_im <= (h_im_wide <<< h_shift) - (lane_im_wide <<< lane_exp);
  end

  qrd_cf_normalize #(.W(64), .SHIFT_MIN(14), .SHIFT_BITS(5)) u_difference (
    .clk  (clk),
    .d_re (difference_re),
    .d_im (difference_im),
    .b    (8'sd0),
    .m_re (out_re),
    .m_im (out_im),
    .e    (out_exp)
  );

endmodule

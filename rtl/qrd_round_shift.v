// Rounded right shift of one Q1.15 mantissa, rne(value, amount) for amount 0..17. Larger shifts give
// the same result as 17, so the caller clamps there. The fraction that is shifted out supplies the
// half and sticky bits. One register stage after the shift; the increment follows it combinationally.
module qrd_round_shift (
  input  wire        clk,
  input  wire        load,
  input  wire [15:0] value,
  input  wire [4:0]  amount,
  output wire [15:0] rounded
);

  reg  [15:0] quotient;
  reg         round_up;

  wire [33:0] widened;
  wire [33:0] shifted;
  wire        half_bit;
  wire        sticky;

  assign widened = {value[15], value, 17'd0};
  assign shifted = $signed(widened) >>> amount;
  assign half_bit = shifted[16];
  assign sticky = |shifted[15:0];

  always @(posedge clk) begin
    if (load) begin
      quotient <= shifted[32:17];
      round_up <= half_bit && (sticky || shifted[17]);
    end
  end

  assign rounded = quotient + {15'd0, round_up};

endmodule

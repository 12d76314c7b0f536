// One sample component through the input shift: sat16(rne(v, -shift)), negated with saturation
// when NEGATE is set (the imaginary part, for the conjugate). The shift comes decoded as a direction
// and an amount (left 0..15, right 1..15). Two register stages: shift, then round.
module qrd_sample_scale #(
  parameter NEGATE = 0
) (
  input  wire        clk,
  input  wire        load_shift,
  input  wire        load_round,
  input  wire [15:0] sample,
  input  wire        right,
  input  wire [3:0]  amount,
  output reg  [15:0] result
);

  reg  [15:0] quotient;
  reg         round_up;
  reg         saturate_high;
  reg         saturate_low;

  wire [15:0] shifted_left;
  wire [15:0] shifted_right;
  wire [31:0] shifted_fraction;
  wire        half_bit;
  wire        sticky;
  wire [14:0] magnitude;
  wire [14:0] overflow_mask;
  wire        overflow;
  wire [15:0] quotient_next;
  wire        round_up_next;
  wire [15:0] increment_in;
  wire [15:0] incremented;

  // Shift stage
  assign shifted_left = sample << amount;
  assign shifted_fraction = $signed({sample, 16'd0}) >>> amount;
  assign shifted_right = shifted_fraction[31:16];
  assign half_bit = shifted_fraction[15];
  assign sticky = |shifted_fraction[14:0];
  assign quotient_next = right ? shifted_right : shifted_left;
  assign round_up_next = right && half_bit && (sticky || shifted_right[0]);

  // A left shift by s overflows when one of bits 14 .. 15-s differs from the sign. We check that
  // beside the shifter rather than after it, to keep the stage short.
  genvar i;
  generate
    for (i = 0; i < 15; i = i + 1) begin : g_mask
      assign overflow_mask[i] = {1'b0, amount} + 5'd1 + i > 5'd15;
    end
  endgenerate

  assign magnitude = sample[14:0] ^ {15{sample[15]}};
  assign overflow = |(magnitude & overflow_mask);

  always @(posedge clk) begin
    if (load_shift) begin
      quotient <= quotient_next;
      round_up <= round_up_next;
      saturate_high <= !right && !sample[15] && overflow;
      saturate_low <= !right && sample[15] && overflow;
    end
  end

  // Round stage; -(q + u) is formed as ~q + !u
  generate
    if (NEGATE) begin : g_negate
      assign increment_in = ~quotient;
      assign incremented = increment_in + {15'd0, !round_up};
      always @(posedge clk) begin
        if (load_round) begin
          if (saturate_high)
            result <= 16'h8001;
          else if (saturate_low)
            result <= 16'h7FFF;
          else if (quotient == 16'h8000)
            result <= 16'h7FFF;
          else
            result <= incremented;
        end
      end
    end else begin : g_plain
      assign increment_in = quotient;
      assign incremented = increment_in + {15'd0, round_up};
      always @(posedge clk) begin
        if (load_round) begin
          if (saturate_high)
            result <= 16'h7FFF;
          else if (saturate_low)
            result <= 16'h8000;
          else
            result <= incremented;
        end
      end
    end
  endgenerate

endmodule

// Clamp checker of the boundary cell, bound into every qrd_tile_boundary
// The cell clamps t3 = max(0, 3*2^15 - t2) at stage 7 and y1 = min(rne(y0 t3, 16), 65535) at
// stage 9, and neither clamp may act on a row. We hold the unclamped operand of each stage and
// compare the register one cycle later, on the cell's own gated clock, so that the check follows
// the registers whatever form the comparison takes. A live slot is a row in that stage (go), zero
// vectors included. The solves never raise go and use neither of these multipliers.
`timescale 1ns / 1ps

module qrd_boundary_clamps (
  input        clk,
  input        reset,
  input [12:1] go,
  input        zero,
  input [34:0] t2,
  input [16:0] t3,
  input [18:0] y1_round,
  input [15:0] y1
);

  localparam int THREE_HALVES = 98304;

  logic [34:0] t2_held;
  logic [18:0] y1_round_held;
  int t3_slots = 0;
  int t3_zero_slots = 0;
  int y1_slots = 0;
  int y1_zero_slots = 0;

  function automatic string note();
    return zero ? " (zero vector)" : "";
  endfunction

  always @(posedge clk) begin
    t2_held <= t2;
    y1_round_held <= y1_round;
  end

  // t3 loaded in stage 7
  always @(posedge clk)
    if (!reset && go[8] === 1'b1) begin
      t3_slots++;
      if (zero)
        t3_zero_slots++;
      if (longint'(t3) != longint'(THREE_HALVES) - longint'(t2_held))
        $error("t3 clamp acts on a live slot%s: t2 = %0d, t3 = %0d", note(), t2_held, t3);
    end

  // y1 loaded in stage 9
  always @(posedge clk)
    if (!reset && go[10] === 1'b1) begin
      y1_slots++;
      if (zero)
        y1_zero_slots++;
      if (19'(y1) != y1_round_held)
        $error("y1 clamp acts on a live slot%s: rne(y0 t3, 16) = %0d, y1 = %0d", note(),
               y1_round_held, y1);
    end

  final begin
    $display("CLAMPS %m: live slots t3 %0d (zero vectors %0d), y1 %0d (zero vectors %0d)",
             t3_slots, t3_zero_slots, y1_slots, y1_zero_slots);
    if (t3_slots == 0 || y1_slots == 0)
      $error("clamp checker %m saw no live slot at the t3 or the y1 clamp");
  end

endmodule

bind qrd_tile_boundary qrd_boundary_clamps u_clamps (
  .clk      (clk),
  .reset    (reset),
  .go       (go),
  .zero     (zero),
  .t2       (t2),
  .t3       (t3),
  .y1_round (y1_round),
  .y1       (y1)
);

// Wake controller of the tile clock gate, on the ungated clock
module qrd_tile_wake #(
  parameter DRAIN = 24
) (
  input  clk,
  input  reset,
  input  down_valid,
  input  up_valid,
  output enable
);

  reg [4:0] count;

  always @(posedge clk)
    if (reset)
      count <= 5'd0;
    else if (down_valid | up_valid)
      count <= DRAIN;
    else if (count != 5'd0)
      count <= count - 5'd1;

  assign enable = reset | down_valid | up_valid | (count != 5'd0);

endmodule

// Half products of a signed multiply, registered; the product is low + high * 256
module qrd_tile_product #(
  parameter WA = 18,
  parameter WB = 16
) (
  input                         clk,
  input      signed [WA-1:0]    a,
  input      signed [WB-1:0]    b,
  output reg signed [WA+8:0]    low,
  output reg signed [WA+WB-9:0] high
);

  always @(posedge clk) begin
    low <= a * $signed({1'b0, b[7:0]});
    high <= a * $signed(b[WB-1:8]);
  end

endmodule

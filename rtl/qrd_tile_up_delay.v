// Fixed delay of the passing back-substitution elements
module qrd_tile_up_delay #(
  parameter DEPTH = 7,
  parameter WIDTH = 41
) (
  input              clk,
  input              reset,
  input              in_valid,
  input  [WIDTH-1:0] in_data,
  output             out_valid,
  output [WIDTH-1:0] out_data
);

  reg             valid [1:DEPTH];
  reg [WIDTH-1:0] data [1:DEPTH];

  integer i;

  always @(posedge clk) begin
    if (reset) begin
      for (i = 1; i <= DEPTH; i = i + 1)
        valid[i] <= 1'b0;
    end else begin
      valid[1] <= in_valid;
      for (i = 2; i <= DEPTH; i = i + 1)
        valid[i] <= valid[i-1];
    end
    data[1] <= in_data;
    for (i = 2; i <= DEPTH; i = i + 1)
      data[i] <= data[i-1];
  end

  assign out_valid = valid[DEPTH];
  assign out_data = data[DEPTH];

endmodule

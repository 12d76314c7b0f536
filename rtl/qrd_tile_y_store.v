// Forward results y_k of the eight layers, as mantissas and exponent
module qrd_tile_y_store (
  input         clk,
  input         write,
  input   [2:0] write_layer,
  input  [36:0] write_data,
  input   [2:0] read_layer,
  output [36:0] read_data
);

  reg [36:0] entry [0:7];

  always @(posedge clk)
    if (write)
      entry[write_layer] <= write_data;

  assign read_data = entry[read_layer];

endmodule

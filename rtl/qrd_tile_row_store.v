// Row k of R right of the diagonal (r_kj for j = k+1..N-1 at index j-k-1), with one
// write port and separate read ports for the down and up lanes
`include "qrd_params.vh"

module qrd_tile_row_store (
  input         clk,
  input         write,
  input   [3:0] write_index,
  input  [31:0] write_data,
  input   [3:0] down_index,
  output [31:0] down_data,
  input   [3:0] up_index,
  output [31:0] up_data
);

  localparam DEPTH = `QRD_N - 1;
  localparam [4:0] LAST = 5'd `QRD_N - 5'd2;

  reg [31:0] entry [0:DEPTH-1];

  always @(posedge clk)
    if (write)
      entry[write_index] <= write_data;

  assign down_data = ({1'b0, down_index} <= LAST) ? entry[down_index] : 32'd0;
  assign up_data = ({1'b0, up_index} <= LAST) ? entry[up_index] : 32'd0;

endmodule

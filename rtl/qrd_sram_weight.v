// Weight buffer: one fakeram7_128x64, word = two aligned weights, at half * 64 + layer * 8 + word.
// Every input comes straight from a register in the weight aligner.
module qrd_sram_weight (
  input  wire        clk,
  input  wire        ce,
  input  wire        we,
  input  wire [6:0]  address,
  input  wire [63:0] write_data,
  output wire [63:0] read_data
);

  fakeram7_128x64 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (we),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule

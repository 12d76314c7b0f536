// Channel buffer: one fakeram7_128x64, word = two elements, at half * 64 + layer * 8 + word.
// Every input comes straight from a register in the input stage.
module qrd_sram_channel (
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

// Factor buffer: two fakeram7_64x256 side by side, elements 0..7 of a row in macro 0 and 8..15 in
// macro 1, at slot * 16 + row. Every input comes straight from a register in the factor collector.
module qrd_sram_factor (
  input  wire         clk,
  input  wire [1:0]   ce,
  input  wire [1:0]   we,
  input  wire [5:0]   address,
  input  wire [255:0] write_data,
  output wire [511:0] read_data
);

  fakeram7_64x256 u_macro_0 (
    .rd_out  (read_data[255:0]),
    .addr_in (address),
    .we_in   (we[0]),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (ce[0])
  );

  fakeram7_64x256 u_macro_1 (
    .rd_out  (read_data[511:256]),
    .addr_in (address),
    .we_in   (we[1]),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (ce[1])
  );

endmodule

// Snapshot buffer: four fakeram_256x128 side by side. With P = (N + 3) / 4, elements Pm to Pm+P-1
// of a snapshot are in macro m, in bits [32P-1:0] of the word. Every input comes straight from a
// register in the input stage, and the write data bits above the word are tied to 0.
module qrd_sram_snapshot (
  input  wire         clk,
  input  wire [3:0]   ce,
  input  wire [3:0]   we,
  input  wire [31:0]  address,
  input  wire [127:0] write_data,
  output wire [511:0] read_data
);

  fakeram_256x128 u_macro_0 (
    .rd_out  (read_data[127:0]),
    .addr_in (address[7:0]),
    .we_in   (we[0]),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (ce[0])
  );

  fakeram_256x128 u_macro_1 (
    .rd_out  (read_data[255:128]),
    .addr_in (address[15:8]),
    .we_in   (we[1]),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (ce[1])
  );

  fakeram_256x128 u_macro_2 (
    .rd_out  (read_data[383:256]),
    .addr_in (address[23:16]),
    .we_in   (we[2]),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (ce[2])
  );

  fakeram_256x128 u_macro_3 (
    .rd_out  (read_data[511:384]),
    .addr_in (address[31:24]),
    .we_in   (we[3]),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (ce[3])
  );

endmodule

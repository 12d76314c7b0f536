// Scan shift testbench: every chain shifts a random stream at the scan clock period
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 8;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `SCAN_DUT dut (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // 100 MHz scan clock
  always #5 clk = ~clk;

  // We sample scan_out and change scan_in on the falling edge, half a period away from the shift.
  int cycles;
  int seed;
  int dump;
  string dump_name;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("dump=%s", dump_name)) dump_name = "scan_dump.txt";
    dump = $fopen(dump_name, "w");
    void'($urandom(seed));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = CHAINS'($urandom);
      $fdisplay(dump, "%02h %02h", scan_in, scan_out);
    end
    $fclose(dump);
    $display("scan: %0d shift cycles written to %s", cycles, dump_name);
    $finish;
  end

endmodule

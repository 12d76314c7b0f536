// Four-state reset testbench: both resets at their minimum length from an all-unknown start
`timescale 1ns/1ps

module reset_tb;

  localparam real PERIOD_NS = 1.176;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  // Valids and readies are held low, every data input stays unknown.
  logic snap_valid = 1'b0;
  logic [63:0] snap_data = 'x;
  logic snap_last = 1'bx;
  logic chan_valid = 1'b0;
  logic [63:0] chan_data = 'x;
  logic chan_last = 1'bx;
  logic out_ready = 1'b0;
  logic s_axi_awvalid = 1'b0;
  logic [11:0] s_axi_awaddr = 'x;
  logic s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = 'x;
  logic [3:0] s_axi_wstrb = 'x;
  logic s_axi_bready = 1'b0;
  logic s_axi_arvalid = 1'b0;
  logic [11:0] s_axi_araddr = 'x;
  logic s_axi_rready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 'x;

  wire snap_ready;
  wire chan_ready;
  wire out_valid;
  wire [63:0] out_data;
  wire out_kind;
  wire out_last;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_aclken;
  wire irq;
  wire [7:0] scan_out;

  qrd_top dut (.*);

  always #(PERIOD_NS / 2.0) clk = ~clk;

  wire [11:0] control = {snap_ready, chan_ready, out_valid, out_kind, out_last, s_axi_awready,
                         s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq, s_axi_aclken};
  string names [12] = '{"snap_ready", "chan_ready", "out_valid", "out_kind", "out_last", "s_axi_awready",
                        "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid", "irq",
                        "s_axi_aclken"};

  int reset_cycles;
  int check_cycles;
  string check_key;
  int first_known = -1;
  int unknown [12];
  int failures = 0;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 8;
    if (!$value$plusargs("check_cycles=%d", check_cycles)) check_cycles = 200;
    if (!$value$plusargs("check_key=%s", check_key)) check_key = "qrd_top_fourstate_reset";

    // Reset: both pins low for exactly reset_cycles rising edges, released after a falling edge
    repeat (reset_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    // Every control output is sampled a quarter period after each rising edge from the release on.
    for (int cycle = 0; cycle < check_cycles; cycle++) begin
      @(posedge clk);
      #(PERIOD_NS / 4.0);
      if (first_known < 0 && !$isunknown(control)) first_known = cycle;
      for (int bit_index = 0; bit_index < 12; bit_index++) begin
        if ($isunknown(control[11 - bit_index])) begin
          if (unknown[bit_index] == 0) begin
            $display("fourstate: %s unknown %0d cycles after the release", names[bit_index], cycle);
          end
          unknown[bit_index]++;
        end
      end
    end

    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      if (unknown[bit_index]) failures++;
    end
    $display("FIGURE fourstate_reset_cycles %0d", reset_cycles);
    $display("FIGURE fourstate_unknown_outputs %0d", failures);
    if (first_known < 0) $display("FIGURE fourstate_first_known_cycle none in %0d", check_cycles);
    else $display("FIGURE fourstate_first_known_cycle %0d", first_known);
    if (failures) begin
      $display("FAIL %s %0d of 12 control outputs unknown after a %0d-cycle reset",
               check_key, failures, reset_cycles);
      $error("control outputs unknown after reset");
    end else begin
      $display("PASS %s 12 control outputs known for %0d cycles after a %0d-cycle reset",
               check_key, check_cycles, reset_cycles);
    end
    $finish;
  end

endmodule

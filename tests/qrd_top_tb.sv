// Self-checking top-level testbench of qrd_top
`timescale 1ns/1ps

module qrd_top_tb;

  // Clock
  real period_ns = 1.176;
  real skew_ns = 0.1176;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    skew_ns = period_ns / 10.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Design ports
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic snap_valid = 1'b0;
  wire snap_ready;
  logic [63:0] snap_data = '0;
  logic snap_last = 1'b0;

  logic chan_valid = 1'b0;
  wire chan_ready;
  logic [63:0] chan_data = '0;
  logic chan_last = 1'b0;

  wire out_valid;
  logic out_ready = 1'b0;
  wire [63:0] out_data;
  wire out_kind;
  wire out_last;

  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_aclken;
  wire irq;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  qrd_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .snap_valid(snap_valid),
    .snap_ready(snap_ready),
    .snap_data(snap_data),
    .snap_last(snap_last),
    .chan_valid(chan_valid),
    .chan_ready(chan_ready),
    .chan_data(chan_data),
    .chan_last(chan_last),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_kind(out_kind),
    .out_last(out_last),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_aclken(s_axi_aclken),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_NOISE = 12'h020;
  localparam logic [11:0] REG_SHIFT = 12'h024;
  localparam logic [11:0] REG_SNAPSHOTS = 12'h028;
  localparam logic [11:0] REG_LAYERS = 12'h02C;
  localparam logic [11:0] REG_COMMIT = 12'h030;

  // Failure reporting
  int failures = 0;
  string test_name = "workload";

  function automatic void fail(input string text);
    failures++;
    $display("BENCH FAIL: %s: %s (cycle %0d, %0.3f ns)", test_name, text, cycle, $realtime);
    $error("%s", text);
  endfunction

  // Stepping
  // Every bench process drives its inputs one skew after a rising edge of clk and reads outputs from
  // the copies taken at the falling edge before it, which are the values at that rising edge.
  task automatic step(input int count = 1);
    repeat (count) @(posedge clk);
    #(skew_ns);
  endtask

  `include "bench_monitor.svh"
  `include "bench_axi.svh"
  `include "bench_streams.svh"
  `include "bench_tests.svh"

  // Watchdog
  longint watchdog_cycles = 40000;

  always @(posedge clk) begin
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: no verdict after %0d cycles", watchdog_cycles));
      $finish;
    end
  end

  // Test selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    #(skew_ns);
    case (test_name)
      "workload": test_workload();
      "lone": test_lone();
      "small": test_plain("small", 6000);
      "full": test_plain("full", 12000);
      "interferer": test_plain("interferer", 30000);
      "mixed": test_plain("mixed", 30000, 40, 12);
      "reprogram": test_reprogram();
      "resets": test_resets();
      "pressure": test_pressure();
      "registers": test_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

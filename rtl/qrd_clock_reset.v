// Reset synchronizers, AXI clock divider and AXI reset hold.
// Both reset pins are synchronized on clk, which always runs. The divider is a toggle register that
// opens the AXI clock gate every other clk cycle, and it is cleared only while both resets are
// asserted, so a reset of one domain never stops the other's clock. The AXI-domain reset is held
// until axi_clk has given two rising edges, and the gate runs on every edge while it is asserted.
module qrd_clock_reset (
  input  wire clk,
  input  wire rst_n,
  input  wire axi_rst_n,
  input  wire test_mode,
  output wire axi_clk,
  output reg  axi_phase,
  output reg  s_axi_aclken,
  output wire core_reset_n,
  output reg  axi_reset_n
);

  wire core_sync_n;
  wire axi_sync_n;
  wire both_in_reset;
  wire axi_clock_enable;
  reg  axi_edge_seen;

  // Reset synchronizers
  qrd_sync u_core_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_sync_n)
  );

  qrd_sync u_axi_reset_sync (
    .clk      (clk),
    .data_in  (axi_rst_n),
    .data_out (axi_sync_n)
  );

  assign core_reset_n = core_sync_n;
  assign both_in_reset = !core_sync_n && !axi_sync_n;

  // Divider phase; s_axi_aclken is a separate register with the same value so the port has its own flop
  always @(posedge clk) begin
    if (both_in_reset) begin
      axi_phase <= 1'b0;
      s_axi_aclken <= 1'b0;
    end else begin
      axi_phase <= !axi_phase;
      s_axi_aclken <= !axi_phase;
    end
  end

  // AXI reset hold: released at the second axi_clk edge after the synchronizer lets go
  always @(posedge clk) begin
    if (!axi_sync_n) begin
      axi_reset_n <= 1'b0;
      axi_edge_seen <= 1'b0;
    end else if (axi_phase && !axi_reset_n) begin
      axi_edge_seen <= 1'b1;
      if (axi_edge_seen)
        axi_reset_n <= 1'b1;
    end
  end

  // AXI clock gate
  assign axi_clock_enable = axi_phase || !axi_reset_n;

  qrd_clock_gate u_axi_clock_gate (
    .clk         (clk),
    .enable      (axi_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (axi_clk)
  );

endmodule

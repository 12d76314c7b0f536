// Factor collector and factor buffer writer.
// Tile N-1 sends row i of R as readout vector i (tag = i), one element per cycle. Elements are gathered
// eight at a time in an assembly register that drives the macros' write data directly: elements 0..7
// go to macro 0 and 8..N-1 to macro 1, at slot * 16 + row. Groups fill slots 0..3 in turn.
module qrd_factor_collect #(
  parameter BEAMS = 16
) (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,

  input  wire         dn_valid,
  input  wire [1:0]   dn_kind,
  input  wire         dn_first,
  input  wire [3:0]   dn_tag,
  input  wire [31:0]  dn_data,

  input  wire         group_start,
  input  wire [1:0]   group_slot,
  output wire [19:0]  row_counts,

  input  wire         read_valid,
  input  wire         read_macro,
  input  wire [5:0]   read_address,
  output wire         read_grant,

  output reg  [1:0]   sram_ce,
  output reg  [1:0]   sram_we,
  output reg  [5:0]   sram_address,
  output wire [255:0] sram_write_data
);

  localparam [1:0] KIND_READOUT = 2'd2;
  localparam [3:0] LAST_ELEMENT = BEAMS - 1;

  reg         capture_valid;
  reg         capture_first;
  reg  [3:0]  capture_tag;
  reg  [31:0] capture_data;
  reg  [3:0]  element_count;
  reg  [31:0] assembly [0:7];
  reg  [1:0]  fill_slot;
  reg  [4:0]  row_count [0:3];

  wire [3:0]  position;
  wire        write_low;
  wire        write_high;
  wire        write;
  wire        readout;
  wire        assembly_clk;

  assign readout = dn_valid && dn_kind == KIND_READOUT;

  qrd_clock_gate u_assembly_gate (
    .clk         (clk),
    .enable      (readout || capture_valid || group_start || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (assembly_clk)
  );

  always @(posedge clk) begin
    if (!reset_n)
      capture_valid <= 1'b0;
    else
      capture_valid <= readout;
  end

  always @(posedge assembly_clk) begin
    if (readout) begin
      capture_first <= dn_first;
      capture_tag <= dn_tag;
      capture_data <= dn_data;
    end
  end

  // Assembly
  assign position = capture_first ? 4'd0 : element_count;
  assign write_low = capture_valid && position == 4'd7;
  assign write_high = capture_valid && position == LAST_ELEMENT;
  assign write = write_low || write_high;

  always @(posedge assembly_clk) begin
    if (capture_valid) begin
      assembly[position[2:0]] <= capture_data;
      element_count <= position + 4'd1;
    end
  end

  assign sram_write_data = {assembly[7], assembly[6], assembly[5], assembly[4],
                            assembly[3], assembly[2], assembly[1], assembly[0]};

  // Factor buffer port: chain writes always win, because the chain cannot stall; a read is granted
  // only in a cycle without a write to either macro
  assign read_grant = read_valid && !write;

  always @(posedge clk) begin
    if (!reset_n) begin
      sram_ce <= 2'b00;
      sram_we <= 2'b00;
    end else if (write) begin
      sram_ce <= {write_high, write_low};
      sram_we <= {write_high, write_low};
    end else if (read_valid) begin
      sram_ce <= {read_macro, !read_macro};
      sram_we <= 2'b00;
    end else begin
      sram_ce <= 2'b00;
      sram_we <= 2'b00;
    end
    if (write)
      sram_address <= {fill_slot, capture_tag};
    else if (read_valid)
      sram_address <= read_address;
  end

  // Rows written per slot, cleared when a group takes the slot
  always @(posedge assembly_clk) begin
    if (!reset_n) begin
      fill_slot <= 2'd0;
      row_count[0] <= 5'd0;
      row_count[1] <= 5'd0;
      row_count[2] <= 5'd0;
      row_count[3] <= 5'd0;
    end else begin
      if (group_start)
        row_count[group_slot] <= 5'd0;
      if (write_high)
        row_count[fill_slot] <= row_count[fill_slot] + 5'd1;
      if (write_high && capture_tag == LAST_ELEMENT)
        fill_slot <= fill_slot + 2'd1;
    end
  end

  assign row_counts = {row_count[3], row_count[2], row_count[1], row_count[0]};

endmodule

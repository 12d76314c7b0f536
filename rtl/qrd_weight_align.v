// Weight aligner and weight buffer writer.
// Tile 0 sends each layer's weights w_{N-1} .. w_0 as one contiguous vector of CF elements. We hold the
// vector in a register buffer while tracking its largest exponent E, then drain it two elements a
// cycle into the weight buffer, each mantissa shifted right by E - e with round to nearest even. The
// drain takes the highest word first, so it reads every word before the next vector, which may follow
// back to back, overwrites it.
module qrd_weight_align #(
  parameter BEAMS = 16
) (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,

  input  wire        up_valid,
  input  wire        up_first,
  input  wire        up_last,
  input  wire [2:0]  up_layer,
  input  wire [31:0] up_data,
  input  wire [4:0]  up_exp,

  input  wire        group_start,
  input  wire        group_half,
  input  wire [3:0]  group_layers,
  output reg         weights_done,
  output wire [7:0]  weight_counts,

  input  wire        exponent_half,
  input  wire [2:0]  exponent_layer,
  output wire [4:0]  exponent,

  input  wire        read_valid,
  input  wire [6:0]  read_address,
  output wire        read_grant,

  output reg         sram_ce,
  output reg         sram_we,
  output reg  [6:0]  sram_address,
  output reg  [63:0] sram_write_data
);

  localparam [3:0] LAST_ELEMENT = BEAMS - 1;
  localparam [2:0] LAST_WORD = BEAMS / 2 - 1;

  // Capture of the tile 0 up port
  reg         capture_valid;
  reg         capture_first;
  reg         capture_last;
  reg  [2:0]  capture_layer;
  reg  [31:0] capture_data;
  reg  [4:0]  capture_exp;

  // Vector buffer
  reg  [31:0] mantissa [0:BEAMS-1];
  reg  [4:0]  element_exp [0:BEAMS-1];
  reg  [3:0]  fill_position;
  reg  [4:0]  running_max;
  reg  [4:0]  exponent_store [0:15];
  wire [3:0]  position;
  wire [4:0]  vector_max;

  // Drain
  reg         drain_active;
  reg  [2:0]  drain_word;
  reg  [4:0]  drain_exp;
  reg         drain_half;
  reg  [2:0]  drain_layer;
  reg         select_valid;
  reg  [6:0]  select_address;
  reg         select_last;
  reg         select_half;
  reg  [63:0] select_mantissas;
  reg  [4:0]  select_shift_low;
  reg  [4:0]  select_shift_high;
  reg         shift_valid;
  reg  [6:0]  shift_address;
  reg         shift_last;
  reg         shift_half;
  wire [63:0] rounded;
  wire [3:0]  low_position;
  wire [3:0]  high_position;
  wire [4:0]  shift_low;
  wire [4:0]  shift_high;

  reg  [3:0]  weight_count [0:1];

  wire        vector_clk;
  wire        drain_clk;
  wire        drain_load;

  // The vector gate opens for a capture and the fill behind it
  qrd_clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (up_valid || capture_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  always @(posedge clk) begin
    if (!reset_n)
      capture_valid <= 1'b0;
    else
      capture_valid <= up_valid;
  end

  always @(posedge vector_clk) begin
    if (up_valid) begin
      capture_first <= up_first;
      capture_last <= up_last;
      capture_layer <= up_layer;
      capture_data <= up_data;
      capture_exp <= up_exp;
    end
  end

  // Fill, w_{N-1} first
  assign position = capture_first ? LAST_ELEMENT : fill_position;
  assign vector_max = (capture_first || capture_exp > running_max) ? capture_exp : running_max;

  always @(posedge vector_clk) begin
    if (capture_valid) begin
      mantissa[position] <= capture_data;
      element_exp[position] <= capture_exp;
      fill_position <= position - 4'd1;
      running_max <= vector_max;
    end
    if (capture_valid && capture_last)
      exponent_store[{group_half, capture_layer}] <= vector_max;
  end

  assign exponent = exponent_store[{exponent_half, exponent_layer}];

  always @(posedge clk) begin
    if (!reset_n)
      weights_done <= 1'b0;
    else
      weights_done <= capture_valid && capture_last && {1'b0, capture_layer} == group_layers - 4'd1;
  end

  // Drain, highest word first. Its gate also serves the buffer port and the vector counts.
  assign drain_load = (capture_valid && capture_last) || drain_active || select_valid || shift_valid
                   || read_valid || group_start || !reset_n;

  qrd_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain_load),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always @(posedge drain_clk) begin
    if (!reset_n) begin
      drain_active <= 1'b0;
      drain_word <= 3'd0;
    end else if (capture_valid && capture_last) begin
      drain_active <= 1'b1;
      drain_word <= LAST_WORD;
    end else if (drain_active) begin
      drain_word <= drain_word - 3'd1;
      if (drain_word == 3'd0)
        drain_active <= 1'b0;
    end
  end

  always @(posedge vector_clk) begin
    if (capture_valid && capture_last) begin
      drain_exp <= vector_max;
      drain_half <= group_half;
      drain_layer <= capture_layer;
    end
  end

  assign low_position = {drain_word, 1'b0};
  assign high_position = {drain_word, 1'b1};
  assign shift_low = drain_exp - element_exp[low_position];
  assign shift_high = drain_exp - element_exp[high_position];

  always @(posedge clk) begin
    if (!reset_n)
      select_valid <= 1'b0;
    else
      select_valid <= drain_active;
  end

  always @(posedge drain_clk) begin
    if (drain_active) begin
      select_address <= {drain_half, drain_layer, drain_word};
      select_last <= drain_word == 3'd0;
      select_half <= drain_half;
      select_mantissas <= {mantissa[high_position], mantissa[low_position]};
      select_shift_low <= shift_low > 5'd17 ? 5'd17 : shift_low;
      select_shift_high <= shift_high > 5'd17 ? 5'd17 : shift_high;
    end
  end

  qrd_round_shift u_round_re_low (
    .clk     (drain_clk),
    .load    (select_valid),
    .value   (select_mantissas[15:0]),
    .amount  (select_shift_low),
    .rounded (rounded[15:0])
  );

  qrd_round_shift u_round_im_low (
    .clk     (drain_clk),
    .load    (select_valid),
    .value   (select_mantissas[31:16]),
    .amount  (select_shift_low),
    .rounded (rounded[31:16])
  );

  qrd_round_shift u_round_re_high (
    .clk     (drain_clk),
    .load    (select_valid),
    .value   (select_mantissas[47:32]),
    .amount  (select_shift_high),
    .rounded (rounded[47:32])
  );

  qrd_round_shift u_round_im_high (
    .clk     (drain_clk),
    .load    (select_valid),
    .value   (select_mantissas[63:48]),
    .amount  (select_shift_high),
    .rounded (rounded[63:48])
  );

  always @(posedge clk) begin
    if (!reset_n)
      shift_valid <= 1'b0;
    else
      shift_valid <= select_valid;
  end

  always @(posedge drain_clk) begin
    if (select_valid) begin
      shift_address <= select_address;
      shift_last <= select_last;
      shift_half <= select_half;
    end
  end

  // Weight buffer port: chain writes always win, because the chain cannot stall; the output
  // stage's read is granted only in a cycle without a write
  assign read_grant = read_valid && !shift_valid;

  always @(posedge clk) begin
    if (!reset_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= shift_valid || read_valid;
      sram_we <= shift_valid;
    end
  end

  always @(posedge drain_clk) begin
    if (shift_valid)
      sram_address <= shift_address;
    else if (read_valid)
      sram_address <= read_address;
    if (shift_valid)
      sram_write_data <= rounded;
  end

  // Vectors written per half, cleared when a group takes the half
  always @(posedge drain_clk) begin
    if (!reset_n) begin
      weight_count[0] <= 4'd0;
      weight_count[1] <= 4'd0;
    end else begin
      if (group_start)
        weight_count[group_half] <= 4'd0;
      if (shift_valid && shift_last)
        weight_count[shift_half] <= weight_count[shift_half] + 4'd1;
    end
  end

  assign weight_counts = {weight_count[1], weight_count[0]};

endmodule

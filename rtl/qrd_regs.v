// AXI4-Lite register block.
// The slave and the programmed registers run on axi_clk and take one write and one read at a time.
// The interrupt pending bits live on clk, so a one-cycle event from the core is never missed between
// AXI edges. The pulses that act in the core (commit, clear of pending bits) last one AXI cycle and
// are qualified by axi_phase, so each acts in exactly one clk cycle.
module qrd_regs #(
  parameter BEAMS = 16
) (
  input  wire        clk,
  input  wire        axi_clk,
  input  wire        axi_reset_n,
  input  wire        core_reset_n,
  input  wire        axi_phase,
  input  wire        scan_en,

  input  wire        s_axi_awvalid,
  output reg         s_axi_awready,
  input  wire [11:0] s_axi_awaddr,
  input  wire        s_axi_wvalid,
  output reg         s_axi_wready,
  input  wire [31:0] s_axi_wdata,
  input  wire [3:0]  s_axi_wstrb,
  output reg         s_axi_bvalid,
  input  wire        s_axi_bready,
  output wire [1:0]  s_axi_bresp,
  input  wire        s_axi_arvalid,
  output reg         s_axi_arready,
  input  wire [11:0] s_axi_araddr,
  output reg         s_axi_rvalid,
  input  wire        s_axi_rready,
  output reg  [31:0] s_axi_rdata,
  output wire [1:0]  s_axi_rresp,
  output reg         irq,

  output reg         repeat_enable,
  output reg  [14:0] noise,
  output reg  [4:0]  shift,
  output reg  [7:0]  snapshots,
  output reg  [3:0]  layers,
  output wire        commit,

  input  wire        group_done,
  input  wire        stream_error,
  input  wire        commit_error,
  input  wire        busy,
  input  wire [1:0]  queued,
  input  wire [7:0]  done_count
);

  localparam [7:0] BEAM_COUNT = BEAMS;

  localparam [9:0] WORD_ID         = 10'h000;
  localparam [9:0] WORD_CTRL       = 10'h001;
  localparam [9:0] WORD_STATUS     = 10'h002;
  localparam [9:0] WORD_IRQ_STATUS = 10'h003;
  localparam [9:0] WORD_IRQ_ENABLE = 10'h004;
  localparam [9:0] WORD_NOISE      = 10'h008;
  localparam [9:0] WORD_SHIFT      = 10'h009;
  localparam [9:0] WORD_SNAPSHOTS  = 10'h00A;
  localparam [9:0] WORD_LAYERS     = 10'h00B;
  localparam [9:0] WORD_COMMIT     = 10'h00C;

  reg        write_address_full;
  reg        write_data_full;
  reg [9:0]  write_word;
  reg [31:0] write_data;
  reg [3:0]  write_strobe;
  reg        read_address_full;
  reg [9:0]  read_word;
  reg [2:0]  irq_enable;
  reg [2:0]  irq_status;
  reg        commit_refused;
  reg        commit_pulse;
  reg [2:0]  clear_pulse;
  reg [31:0] read_value;

  wire write_address_take;
  wire write_data_take;
  wire write_go;
  wire read_address_take;
  wire read_go;
  wire write_address_full_next;
  wire write_data_full_next;
  wire read_address_full_next;
  wire write_response_next;
  wire read_response_next;
  wire [2:0] irq_events;
  wire [2:0] irq_clear;
  wire       transfer_clk;
  wire       config_clk;

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // Write channels
  assign write_address_take = s_axi_awvalid && s_axi_awready;
  assign write_data_take = s_axi_wvalid && s_axi_wready;
  assign write_go = write_address_full && write_data_full && !s_axi_bvalid;
  assign write_address_full_next = write_go ? 1'b0 : (write_address_take ? 1'b1 : write_address_full);
  assign write_data_full_next = write_go ? 1'b0 : (write_data_take ? 1'b1 : write_data_full);
  assign write_response_next = write_go || (s_axi_bvalid && !s_axi_bready);

  always @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      write_address_full <= 1'b0;
      write_data_full <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      write_address_full <= write_address_full_next;
      write_data_full <= write_data_full_next;
      s_axi_awready <= !write_address_full_next && !write_response_next;
      s_axi_wready <= !write_data_full_next && !write_response_next;
      s_axi_bvalid <= write_response_next;
    end
  end

  // Address and data holding registers of both directions, behind one gate on axi_clk
  qrd_clock_gate u_transfer_gate (
    .clk         (axi_clk),
    .enable      (write_address_take || write_data_take || read_address_take || read_go || !axi_reset_n),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  always @(posedge transfer_clk) begin
    if (write_address_take)
      write_word <= s_axi_awaddr[11:2];
    if (write_data_take) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // Programmed registers
  qrd_clock_gate u_config_gate (
    .clk         (axi_clk),
    .enable      (write_go || !axi_reset_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always @(posedge config_clk) begin
    if (!axi_reset_n) begin
      repeat_enable <= 1'b0;
      irq_enable <= 3'd0;
      noise <= 15'd0;
      shift <= 5'd0;
      snapshots <= 8'd0;
      layers <= 4'd0;
    end else if (write_go) begin
      if (write_word == WORD_CTRL && write_strobe[0])
        repeat_enable <= write_data[0];
      if (write_word == WORD_IRQ_ENABLE && write_strobe[0])
        irq_enable <= write_data[2:0];
      if (write_word == WORD_NOISE && write_strobe[0])
        noise[7:0] <= write_data[7:0];
      if (write_word == WORD_NOISE && write_strobe[1])
        noise[14:8] <= write_data[14:8];
      if (write_word == WORD_SHIFT && write_strobe[0])
        shift <= write_data[4:0];
      if (write_word == WORD_SNAPSHOTS && write_strobe[0])
        snapshots <= write_data[7:0];
      if (write_word == WORD_LAYERS && write_strobe[0])
        layers <= write_data[3:0];
    end
  end

  // Pulses to the core, one AXI cycle long
  always @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      commit_pulse <= 1'b0;
      clear_pulse <= 3'd0;
    end else begin
      commit_pulse <= write_go && write_word == WORD_COMMIT && write_strobe[0] && write_data[0];
      if (write_go && write_word == WORD_IRQ_STATUS && write_strobe[0])
        clear_pulse <= write_data[2:0];
      else
        clear_pulse <= 3'd0;
    end
  end

  assign commit = commit_pulse && axi_phase;

  // Pending bits on clk, which belong to the core: a core reset clears them and an AXI reset leaves
  // them. An event in the same cycle as its clear wins. A commit refused during a core reset is kept
  // in commit_refused and sets COMMIT_ERROR when the reset ends; the AXI reset clears that flag,
  // because no commit can act in it and both resets are asserted at power-on.
  assign irq_events = {commit_error || commit_refused, stream_error, group_done};
  assign irq_clear = clear_pulse & {3{axi_phase}};

  always @(posedge clk) begin
    if (!axi_reset_n || core_reset_n)
      commit_refused <= 1'b0;
    else if (commit_error)
      commit_refused <= 1'b1;
  end

  always @(posedge clk) begin
    if (!core_reset_n)
      irq_status <= 3'd0;
    else
      irq_status <= (irq_status & ~irq_clear) | irq_events;
  end

  always @(posedge axi_clk) begin
    if (!axi_reset_n)
      irq <= 1'b0;
    else
      irq <= |(irq_status & irq_enable);
  end

  // Read channel
  assign read_address_take = s_axi_arvalid && s_axi_arready;
  assign read_go = read_address_full && !s_axi_rvalid;
  assign read_address_full_next = read_go ? 1'b0 : (read_address_take ? 1'b1 : read_address_full);
  assign read_response_next = read_go || (s_axi_rvalid && !s_axi_rready);

  always @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      read_address_full <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      read_address_full <= read_address_full_next;
      s_axi_arready <= !read_address_full_next && !read_response_next;
      s_axi_rvalid <= read_response_next;
    end
  end

  always @(posedge transfer_clk) begin
    if (read_address_take)
      read_word <= s_axi_araddr[11:2];
  end

  always @(*) begin
    case (read_word)
      WORD_ID:         read_value = {16'h5152, BEAM_COUNT, 8'd1};
      WORD_CTRL:       read_value = {31'd0, repeat_enable};
      WORD_STATUS:     read_value = {16'd0, done_count, 4'd0, queued, 1'b0, busy};
      WORD_IRQ_STATUS: read_value = {29'd0, irq_status};
      WORD_IRQ_ENABLE: read_value = {29'd0, irq_enable};
      WORD_NOISE:      read_value = {17'd0, noise};
      WORD_SHIFT:      read_value = {27'd0, shift};
      WORD_SNAPSHOTS:  read_value = {24'd0, snapshots};
      WORD_LAYERS:     read_value = {28'd0, layers};
      default:         read_value = 32'd0;
    endcase
  end

  always @(posedge transfer_clk) begin
    if (read_go)
      s_axi_rdata <= read_value;
  end

endmodule

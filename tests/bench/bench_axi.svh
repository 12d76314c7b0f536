// AXI4-Lite host on the axi_clk edges

localparam int AXI_TIMEOUT_EDGES = 64;

longint last_read_accept_cycle = 0;
longint last_write_accept_cycle = 0;
longint last_response_cycle = 0;

// Returns one skew after the next rising edge of axi_clk; smp_* then hold the AXI outputs at that edge.
task automatic axi_step(input int count = 1);
  repeat (count) begin
    do begin
      step();
    end while (!smp_aclken);
  end
endtask

// Moves to just after an axi_clk edge unless already there.
task automatic axi_align();
  while (!smp_aclken) begin
    step();
  end
endtask

// order 0 presents AW and W together, 1 sends AW first, 2 sends W first; gap is the number of
// axi_clk cycles between the first handshake and the second channel's valid.
task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input int order = 0,
                         input int gap = 0, input logic [3:0] strobe = 4'hF);
  bit aw_done = 1'b0;
  bit w_done = 1'b0;
  int edges = 0;
  axi_align();
  s_axi_awaddr = address;
  s_axi_wdata = data;
  s_axi_wstrb = strobe;
  s_axi_bready = 1'b1;
  s_axi_awvalid = (order != 2);
  s_axi_wvalid = (order != 1);
  while (!(aw_done && w_done)) begin
    bit aw_now;
    bit w_now;
    axi_step();
    edges++;
    aw_now = s_axi_awvalid && smp_awready;
    w_now = s_axi_wvalid && smp_wready;
    if (aw_now) begin
      aw_done = 1'b1;
      s_axi_awvalid = 1'b0;
    end
    if (w_now) begin
      w_done = 1'b1;
      s_axi_wvalid = 1'b0;
    end
    if (order == 1 && aw_now && !w_done) begin
      axi_step(gap);
      s_axi_wvalid = 1'b1;
    end
    if (order == 2 && w_now && !aw_done) begin
      axi_step(gap);
      s_axi_awvalid = 1'b1;
    end
    if (edges > AXI_TIMEOUT_EDGES) begin
      fail($sformatf("AXI write to %h not accepted (AW %b, W %b)", address, aw_done, w_done));
      return;
    end
  end
  last_write_accept_cycle = cycle;
  axi_wait_response(address);
endtask

task automatic axi_wait_response(input logic [11:0] address);
  int edges = 0;
  s_axi_bready = 1'b1;
  do begin
    axi_step();
    edges++;
    if (edges > AXI_TIMEOUT_EDGES) begin
      fail($sformatf("no write response for %h", address));
      return;
    end
  end while (!smp_bvalid);
  last_response_cycle = cycle;
  s_axi_bready = 1'b0;
  if (smp_bresp != 2'b00) begin
    fail($sformatf("write to %h answered %b, not OKAY", address, smp_bresp));
  end
endtask

task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
  int edges = 0;
  data = '0;
  axi_align();
  s_axi_araddr = address;
  s_axi_arvalid = 1'b1;
  s_axi_rready = 1'b1;
  do begin
    axi_step();
    edges++;
    if (edges > AXI_TIMEOUT_EDGES) begin
      fail($sformatf("AXI read of %h not accepted", address));
      return;
    end
  end while (!smp_arready);
  last_read_accept_cycle = cycle;
  s_axi_arvalid = 1'b0;
  edges = 0;
  do begin
    axi_step();
    edges++;
    if (edges > AXI_TIMEOUT_EDGES) begin
      fail($sformatf("no read response for %h", address));
      return;
    end
  end while (!smp_rvalid);
  s_axi_rready = 1'b0;
  data = smp_rdata;
  if (smp_rresp != 2'b00) begin
    fail($sformatf("read of %h answered %b, not OKAY", address, smp_rresp));
  end
endtask

task automatic check_register(input logic [11:0] address, input logic [31:0] expected,
                              input logic [31:0] mask = 32'hFFFF_FFFF, input string what = "");
  logic [31:0] value;
  axi_read(address, value);
  if ((value & mask) !== (expected & mask)) begin
    fail($sformatf("register %h %s reads %h, expected %h (mask %h)", address, what, value, expected, mask));
  end
endtask

// Commit refusals and queue changes reach STATUS and IRQ_STATUS through the core domain, so reads
// that check them wait a few clk cycles after the write response.
task automatic axi_settle();
  step(4);
  axi_align();
endtask

task automatic program_descriptor(input logic [63:0] config_word);
  axi_write(REG_NOISE, {17'd0, config_word[14:0]});
  axi_write(REG_SHIFT, {27'd0, config_word[20:16]});
  axi_write(REG_SNAPSHOTS, {24'd0, config_word[31:24]});
  axi_write(REG_LAYERS, {28'd0, config_word[35:32]});
endtask

task automatic commit_descriptor(input logic [63:0] config_word);
  program_descriptor(config_word);
  axi_write(REG_COMMIT, 32'd1);
endtask

task automatic read_beam_count();
  logic [31:0] value;
  axi_read(REG_ID, value);
  if (value[31:16] != 16'h5152 || value[7:0] != 8'd1) begin
    fail($sformatf("ID reads %h", value));
  end
  if (value[15:8] != 8'd12 && value[15:8] != 8'd14 && value[15:8] != 8'd16) begin
    fail($sformatf("ID gives N = %0d", value[15:8]));
  end else begin
    beams = value[15:8];
    half = beams / 2;
  end
endtask

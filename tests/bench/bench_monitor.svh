// Output copies at the falling edge, reset and protocol checks

logic smp_aclken;
logic smp_snap_ready;
logic smp_chan_ready;
logic smp_awready;
logic smp_wready;
logic smp_bvalid;
logic [1:0] smp_bresp;
logic smp_arready;
logic smp_rvalid;
logic [31:0] smp_rdata;
logic [1:0] smp_rresp;
logic smp_irq;

// Checks start once both resets have acted; the random start before that is not judged.
bit checking = 1'b0;
int core_reset_cycles = 0;
int axi_reset_cycles = 0;
int axi_release_cycles = 0;
bit write_since_release = 1'b0;
bit read_since_release = 1'b0;
int divider_running_cycles = 0;
logic aclken_before;

// Output stream state
logic out_stalled = 1'b0;
logic [65:0] out_held;
logic header_taken = 1'b0;
int header_gaps = 0;

// AXI transfer state
bit aw_taken = 1'b0;
bit w_taken = 1'b0;
bit write_open = 1'b0;
bit read_open = 1'b0;
logic b_stalled = 1'b0;
logic r_stalled = 1'b0;
logic [31:0] r_held;

always @(negedge clk) begin
  smp_aclken = s_axi_aclken;
  smp_snap_ready = snap_ready;
  smp_chan_ready = chan_ready;
  smp_awready = s_axi_awready;
  smp_wready = s_axi_wready;
  smp_bvalid = s_axi_bvalid;
  smp_bresp = s_axi_bresp;
  smp_arready = s_axi_arready;
  smp_rvalid = s_axi_rvalid;
  smp_rdata = s_axi_rdata;
  smp_rresp = s_axi_rresp;
  smp_irq = irq;

  core_reset_cycles = rst_n ? 0 : core_reset_cycles + 1;
  axi_reset_cycles = axi_rst_n ? 0 : axi_reset_cycles + 1;
  axi_release_cycles = axi_rst_n ? axi_release_cycles + 1 : 0;
  divider_running_cycles = (!rst_n && !axi_rst_n) ? 0 : divider_running_cycles + 1;

  if (checking) begin
    check_reset_quiet();
    check_unknown();
    check_aclken();
    check_output_stream();
    check_axi_protocol();
  end
  aclken_before = s_axi_aclken;
end

// Stream ports close at most 3 cycles after rst_n falls and AXI ports at most 6 cycles after
// axi_rst_n falls. The AXI ready outputs are high again at most 10 cycles after axi_rst_n rises,
// which the copy taken in the eleventh falling edge shows.
function automatic void check_reset_quiet();
  if (core_reset_cycles > 3 && (snap_ready || chan_ready || out_valid)) begin
    fail($sformatf("core reset held %0d cycles but snap_ready=%b chan_ready=%b out_valid=%b",
                   core_reset_cycles, snap_ready, chan_ready, out_valid));
  end
  if (axi_reset_cycles > 6 && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
    fail($sformatf("AXI reset held %0d cycles but awready=%b wready=%b arready=%b bvalid=%b rvalid=%b",
                   axi_reset_cycles, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
  end
  if (axi_release_cycles == 11 && !write_since_release && !(s_axi_awready && s_axi_wready)) begin
    fail($sformatf("11 cycles after the AXI reset awready=%b wready=%b", s_axi_awready, s_axi_wready));
  end
  if (axi_release_cycles == 11 && !read_since_release && !s_axi_arready) begin
    fail("11 cycles after the AXI reset arready is low");
  end
  if (core_reset_cycles > 5 && axi_reset_cycles > 5 && s_axi_aclken) begin
    fail("s_axi_aclken high with both resets held");
  end
endfunction

function automatic void check_unknown();
  if ($isunknown({out_valid, out_kind, out_last, snap_ready, chan_ready, irq, s_axi_aclken,
                  s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
    fail($sformatf("unknown control output: out_valid=%b out_kind=%b out_last=%b snap_ready=%b chan_ready=%b irq=%b aclken=%b awready=%b wready=%b bvalid=%b arready=%b rvalid=%b",
                   out_valid, out_kind, out_last, snap_ready, chan_ready, irq, s_axi_aclken,
                   s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
  end
endfunction

// The divider stops only while both resets are held, so outside that axi_clk runs at half the clk rate.
function automatic void check_aclken();
  if (divider_running_cycles > 16 && s_axi_aclken == aclken_before) begin
    fail($sformatf("s_axi_aclken stayed %b for two cycles", s_axi_aclken));
  end
endfunction

function automatic void check_output_stream();
  logic [65:0] beat;
  beat = {out_last, out_kind, out_data};
  if (!out_valid && (out_kind || out_last)) begin
    fail($sformatf("out_kind=%b out_last=%b with out_valid low", out_kind, out_last));
  end
  if (!rst_n) begin
    out_stalled = 1'b0;
    header_taken = 1'b0;
    return;
  end
  if (out_stalled) begin
    if (!out_valid) begin
      fail("out_valid fell while out_ready was low");
    end else if (beat !== out_held) begin
      fail($sformatf("output beat changed while out_ready was low: %h then %h", out_held, beat));
    end
  end
  if (header_taken && !out_valid) begin
    header_gaps++;
  end
  header_taken = out_valid && out_ready && out_kind;
  if (out_valid && out_ready) begin
    score_output(beat);
  end
  out_stalled = out_valid && !out_ready;
  out_held = beat;
endfunction

// AXI transfers happen at the clk edges where s_axi_aclken was high in the cycle before.
function automatic void check_axi_protocol();
  bit aw_now;
  bit w_now;
  bit b_now;
  bit ar_now;
  bit r_now;
  if (!axi_rst_n) begin
    write_since_release = 1'b0;
    read_since_release = 1'b0;
    aw_taken = 1'b0;
    w_taken = 1'b0;
    write_open = 1'b0;
    read_open = 1'b0;
    b_stalled = 1'b0;
    r_stalled = 1'b0;
    return;
  end
  if (!s_axi_aclken) begin
    return;
  end
  aw_now = s_axi_awvalid && s_axi_awready;
  w_now = s_axi_wvalid && s_axi_wready;
  b_now = s_axi_bvalid && s_axi_bready;
  ar_now = s_axi_arvalid && s_axi_arready;
  r_now = s_axi_rvalid && s_axi_rready;
  write_since_release = write_since_release || aw_now || w_now;
  read_since_release = read_since_release || ar_now;

  if (b_stalled && !s_axi_bvalid) begin
    fail("bvalid fell before bready");
  end
  if (r_stalled && (!s_axi_rvalid || s_axi_rdata !== r_held)) begin
    fail($sformatf("read response changed before rready: %h then %b/%h", r_held, s_axi_rvalid, s_axi_rdata));
  end
  if (s_axi_bvalid && !write_open) begin
    fail("write response without a write");
  end
  if (s_axi_rvalid && !read_open) begin
    fail("read response without a read");
  end
  if (b_now) begin
    write_open = 1'b0;
  end
  if (r_now) begin
    read_open = 1'b0;
  end
  if (aw_now && (aw_taken || write_open)) begin
    fail("AW accepted while the previous write is still open");
  end
  if (w_now && (w_taken || write_open)) begin
    fail("W accepted while the previous write is still open");
  end
  if (ar_now && read_open) begin
    fail("AR accepted while a read response is pending");
  end
  aw_taken = aw_taken || aw_now;
  w_taken = w_taken || w_now;
  if (aw_taken && w_taken) begin
    aw_taken = 1'b0;
    w_taken = 1'b0;
    write_open = 1'b1;
  end
  if (ar_now) begin
    read_open = 1'b1;
  end
  b_stalled = s_axi_bvalid && !s_axi_bready;
  r_stalled = s_axi_rvalid && !s_axi_rready;
  r_held = s_axi_rdata;
endfunction

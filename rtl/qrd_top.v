// CABASA-QRD top: clocks and resets, registers, buffers, sequencer and the array of N rotation tiles.
// The sequencer feeds tile 0's down port, tile N-1's down port returns the factor rows and tile 0's up
// port returns the weights. The chain, scan chains included, runs from tile 0 to tile N-1.
`include "qrd_params.vh"

module qrd_top (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        axi_rst_n,

  input  wire        snap_valid,
  output wire        snap_ready,
  input  wire [63:0] snap_data,
  input  wire        snap_last,

  input  wire        chan_valid,
  output wire        chan_ready,
  input  wire [63:0] chan_data,
  input  wire        chan_last,

  output wire        out_valid,
  input  wire        out_ready,
  output wire [63:0] out_data,
  output wire        out_kind,
  output wire        out_last,

  input  wire        s_axi_awvalid,
  output wire        s_axi_awready,
  input  wire [11:0] s_axi_awaddr,
  input  wire        s_axi_wvalid,
  output wire        s_axi_wready,
  input  wire [31:0] s_axi_wdata,
  input  wire [3:0]  s_axi_wstrb,
  output wire        s_axi_bvalid,
  input  wire        s_axi_bready,
  output wire [1:0]  s_axi_bresp,
  input  wire        s_axi_arvalid,
  output wire        s_axi_arready,
  input  wire [11:0] s_axi_araddr,
  output wire        s_axi_rvalid,
  input  wire        s_axi_rready,
  output wire [31:0] s_axi_rdata,
  output wire [1:0]  s_axi_rresp,
  output wire        s_axi_aclken,
  output wire        irq,

  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  localparam BEAMS = `QRD_N;

  // Clocks and resets
  wire         axi_clk;
  wire         axi_phase;
  wire         core_reset_n;
  wire         axi_reset_n;

  // Registers and descriptors
  wire         repeat_enable;
  wire [14:0]  noise;
  wire [4:0]   shift;
  wire [7:0]   snapshots;
  wire [3:0]   layers;
  wire         commit;
  wire         commit_error;
  wire         stream_error;
  wire         group_done;
  wire         busy;
  wire [1:0]   queued;
  wire [7:0]   done_count;
  wire         descriptor_available;
  wire [31:0]  descriptor_head;
  wire         descriptor_pop;

  // Input stage and sequencer
  wire [2:0]   open_count;
  wire [1:0]   snapshot_started;
  wire [15:0]  snapshot_counts;
  wire [7:0]   channel_counts;
  wire [63:0]  descriptors;
  wire         release_valid;
  wire         release_half;
  wire         snap_read_valid;
  wire [1:0]   snap_read_macro;
  wire [7:0]   snap_read_address;
  wire         chan_read_valid;
  wire [6:0]   chan_read_address;
  wire [3:0]   snap_sram_ce;
  wire [3:0]   snap_sram_we;
  wire [31:0]  snap_sram_address;
  wire [127:0] snap_sram_write_data;
  wire [511:0] snap_sram_read_data;
  wire         chan_sram_ce;
  wire         chan_sram_we;
  wire [6:0]   chan_sram_address;
  wire [63:0]  chan_sram_write_data;
  wire [63:0]  chan_sram_read_data;

  // Group information
  wire         weights_done;
  wire [2:0]   groups_started;
  wire         group_start;
  wire         group_half;
  wire [1:0]   group_slot;
  wire [7:0]   group_sequence;
  wire [7:0]   group_snapshots;
  wire [3:0]   group_layers;
  wire [2:0]   weight_groups_sent;
  wire [2:0]   factor_groups_sent;
  wire [2:0]   groups_done;

  // Weight and factor buffers
  wire [7:0]   weight_counts;
  wire         exponent_half;
  wire [2:0]   exponent_layer;
  wire [4:0]   exponent;
  wire         weight_read_valid;
  wire [6:0]   weight_read_address;
  wire         weight_read_grant;
  wire         weight_sram_ce;
  wire         weight_sram_we;
  wire [6:0]   weight_sram_address;
  wire [63:0]  weight_sram_write_data;
  wire [63:0]  weight_sram_read_data;
  wire [19:0]  row_counts;
  wire         factor_read_valid;
  wire         factor_read_macro;
  wire [5:0]   factor_read_address;
  wire         factor_read_grant;
  wire [1:0]   factor_sram_ce;
  wire [1:0]   factor_sram_we;
  wire [5:0]   factor_sram_address;
  wire [255:0] factor_sram_write_data;
  wire [511:0] factor_sram_read_data;

  // Chain: index k is the input of tile k, index N the output of tile N-1
  wire [BEAMS:0]      dn_valid;
  wire [2*BEAMS+1:0]  dn_kind;
  wire [BEAMS:0]      dn_start;
  wire [BEAMS:0]      dn_first;
  wire [BEAMS:0]      dn_last;
  wire [4*BEAMS+3:0]  dn_tag;
  wire [32*BEAMS+31:0] dn_data;
  wire [5*BEAMS+4:0]  dn_exp;

  // Up chain: index k is the output of tile k, index N the tied-off input of tile N-1
  wire [BEAMS:0]      up_valid;
  wire [BEAMS:0]      up_first;
  wire [BEAMS:0]      up_last;
  wire [3*BEAMS+2:0]  up_layer;
  wire [32*BEAMS+31:0] up_data;
  wire [5*BEAMS+4:0]  up_exp;

  // Scan: index k is the input of tile k
  wire [8*BEAMS+7:0]  scan_chain;

  qrd_clock_reset u_clock_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .axi_rst_n    (axi_rst_n),
    .test_mode    (test_mode),
    .axi_clk      (axi_clk),
    .axi_phase    (axi_phase),
    .s_axi_aclken (s_axi_aclken),
    .core_reset_n (core_reset_n),
    .axi_reset_n  (axi_reset_n)
  );

  qrd_regs #(.BEAMS(BEAMS)) u_regs (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .axi_reset_n   (axi_reset_n),
    .core_reset_n  (core_reset_n),
    .axi_phase     (axi_phase),
    .scan_en       (scan_en),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .repeat_enable (repeat_enable),
    .noise         (noise),
    .shift         (shift),
    .snapshots     (snapshots),
    .layers        (layers),
    .commit        (commit),
    .group_done    (group_done),
    .stream_error  (stream_error),
    .commit_error  (commit_error),
    .busy          (busy),
    .queued        (queued),
    .done_count    (done_count)
  );

  assign busy = open_count != groups_done;

  qrd_descriptor_queue u_descriptor_queue (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .commit        (commit),
    .noise         (noise),
    .shift         (shift),
    .snapshots     (snapshots),
    .layers        (layers),
    .repeat_enable (repeat_enable),
    .commit_error  (commit_error),
    .pop           (descriptor_pop),
    .available     (descriptor_available),
    .head          (descriptor_head),
    .queued        (queued)
  );

  qrd_input_stage #(.BEAMS(BEAMS)) u_input_stage (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .scan_en              (scan_en),
    .snap_valid           (snap_valid),
    .snap_ready           (snap_ready),
    .snap_data            (snap_data),
    .snap_last            (snap_last),
    .chan_valid           (chan_valid),
    .chan_ready           (chan_ready),
    .chan_data            (chan_data),
    .chan_last            (chan_last),
    .descriptor_available (descriptor_available),
    .descriptor_head      (descriptor_head),
    .descriptor_pop       (descriptor_pop),
    .stream_error         (stream_error),
    .open_count           (open_count),
    .snapshot_started     (snapshot_started),
    .snapshot_counts      (snapshot_counts),
    .channel_counts       (channel_counts),
    .descriptors          (descriptors),
    .release_valid        (release_valid),
    .release_half         (release_half),
    .snap_read_valid      (snap_read_valid),
    .snap_read_macro      (snap_read_macro),
    .snap_read_address    (snap_read_address),
    .chan_read_valid      (chan_read_valid),
    .chan_read_address    (chan_read_address),
    .snap_sram_ce         (snap_sram_ce),
    .snap_sram_we         (snap_sram_we),
    .snap_sram_address    (snap_sram_address),
    .snap_sram_write_data (snap_sram_write_data),
    .chan_sram_ce         (chan_sram_ce),
    .chan_sram_we         (chan_sram_we),
    .chan_sram_address    (chan_sram_address),
    .chan_sram_write_data (chan_sram_write_data)
  );

  qrd_sram_snapshot u_sram_snapshot (
    .clk        (clk),
    .ce         (snap_sram_ce),
    .we         (snap_sram_we),
    .address    (snap_sram_address),
    .write_data (snap_sram_write_data),
    .read_data  (snap_sram_read_data)
  );

  qrd_sram_channel u_sram_channel (
    .clk        (clk),
    .ce         (chan_sram_ce),
    .we         (chan_sram_we),
    .address    (chan_sram_address),
    .write_data (chan_sram_write_data),
    .read_data  (chan_sram_read_data)
  );

  qrd_sequencer #(.BEAMS(BEAMS)) u_sequencer (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .open_count         (open_count),
    .snapshot_started   (snapshot_started),
    .snapshot_counts    (snapshot_counts),
    .channel_counts     (channel_counts),
    .descriptors        (descriptors),
    .release_valid      (release_valid),
    .release_half       (release_half),
    .snap_read_valid    (snap_read_valid),
    .snap_read_macro    (snap_read_macro),
    .snap_read_address  (snap_read_address),
    .chan_read_valid    (chan_read_valid),
    .chan_read_address  (chan_read_address),
    .snap_read_data     (snap_sram_read_data),
    .chan_read_data     (chan_sram_read_data),
    .weights_done       (weights_done),
    .weight_groups_sent (weight_groups_sent),
    .factor_groups_sent (factor_groups_sent),
    .groups_started     (groups_started),
    .group_start        (group_start),
    .group_half         (group_half),
    .group_slot         (group_slot),
    .group_sequence     (group_sequence),
    .group_snapshots    (group_snapshots),
    .group_layers       (group_layers),
    .dn_valid           (dn_valid[0]),
    .dn_kind            (dn_kind[1:0]),
    .dn_start           (dn_start[0]),
    .dn_first           (dn_first[0]),
    .dn_last            (dn_last[0]),
    .dn_tag             (dn_tag[3:0]),
    .dn_data            (dn_data[31:0]),
    .dn_exp             (dn_exp[4:0])
  );

  // Tile array
  assign scan_chain[7:0] = scan_in;
  assign scan_out = scan_chain[8*BEAMS+7:8*BEAMS];

  assign up_valid[BEAMS] = 1'b0;
  assign up_first[BEAMS] = 1'b0;
  assign up_last[BEAMS] = 1'b0;
  assign up_layer[3*BEAMS+2:3*BEAMS] = 3'd0;
  assign up_data[32*BEAMS+31:32*BEAMS] = 32'd0;
  assign up_exp[5*BEAMS+4:5*BEAMS] = 5'd0;

  genvar k;
  generate
    for (k = 0; k < BEAMS; k = k + 1) begin : g_tile
      qrd_tile u_tile (
        .clk           (clk),
        .rst_n         (core_reset_n),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_chain[8*k+7:8*k]),
        .scan_out      (scan_chain[8*k+15:8*k+8]),
        .dn_in_valid   (dn_valid[k]),
        .dn_in_kind    (dn_kind[2*k+1:2*k]),
        .dn_in_start   (dn_start[k]),
        .dn_in_first   (dn_first[k]),
        .dn_in_last    (dn_last[k]),
        .dn_in_tag     (dn_tag[4*k+3:4*k]),
        .dn_in_data    (dn_data[32*k+31:32*k]),
        .dn_in_exp     (dn_exp[5*k+4:5*k]),
        .dn_out_valid  (dn_valid[k+1]),
        .dn_out_kind   (dn_kind[2*k+3:2*k+2]),
        .dn_out_start  (dn_start[k+1]),
        .dn_out_first  (dn_first[k+1]),
        .dn_out_last   (dn_last[k+1]),
        .dn_out_tag    (dn_tag[4*k+7:4*k+4]),
        .dn_out_data   (dn_data[32*k+63:32*k+32]),
        .dn_out_exp    (dn_exp[5*k+9:5*k+5]),
        .up_in_valid   (up_valid[k+1]),
        .up_in_first   (up_first[k+1]),
        .up_in_last    (up_last[k+1]),
        .up_in_layer   (up_layer[3*k+5:3*k+3]),
        .up_in_data    (up_data[32*k+63:32*k+32]),
        .up_in_exp     (up_exp[5*k+9:5*k+5]),
        .up_out_valid  (up_valid[k]),
        .up_out_first  (up_first[k]),
        .up_out_last   (up_last[k]),
        .up_out_layer  (up_layer[3*k+2:3*k]),
        .up_out_data   (up_data[32*k+31:32*k]),
        .up_out_exp    (up_exp[5*k+4:5*k])
      );
    end
  endgenerate

  // Weights from tile 0, factor rows from tile N-1
  qrd_weight_align #(.BEAMS(BEAMS)) u_weight_align (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .up_valid        (up_valid[0]),
    .up_first        (up_first[0]),
    .up_last         (up_last[0]),
    .up_layer        (up_layer[2:0]),
    .up_data         (up_data[31:0]),
    .up_exp          (up_exp[4:0]),
    .group_start     (group_start),
    .group_half      (group_half),
    .group_layers    (group_layers),
    .weights_done    (weights_done),
    .weight_counts   (weight_counts),
    .exponent_half   (exponent_half),
    .exponent_layer  (exponent_layer),
    .exponent        (exponent),
    .read_valid      (weight_read_valid),
    .read_address    (weight_read_address),
    .read_grant      (weight_read_grant),
    .sram_ce         (weight_sram_ce),
    .sram_we         (weight_sram_we),
    .sram_address    (weight_sram_address),
    .sram_write_data (weight_sram_write_data)
  );

  qrd_sram_weight u_sram_weight (
    .clk        (clk),
    .ce         (weight_sram_ce),
    .we         (weight_sram_we),
    .address    (weight_sram_address),
    .write_data (weight_sram_write_data),
    .read_data  (weight_sram_read_data)
  );

  qrd_factor_collect #(.BEAMS(BEAMS)) u_factor_collect (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .dn_valid        (dn_valid[BEAMS]),
    .dn_kind         (dn_kind[2*BEAMS+1:2*BEAMS]),
    .dn_first        (dn_first[BEAMS]),
    .dn_tag          (dn_tag[4*BEAMS+3:4*BEAMS]),
    .dn_data         (dn_data[32*BEAMS+31:32*BEAMS]),
    .group_start     (group_start),
    .group_slot      (group_slot),
    .row_counts      (row_counts),
    .read_valid      (factor_read_valid),
    .read_macro      (factor_read_macro),
    .read_address    (factor_read_address),
    .read_grant      (factor_read_grant),
    .sram_ce         (factor_sram_ce),
    .sram_we         (factor_sram_we),
    .sram_address    (factor_sram_address),
    .sram_write_data (factor_sram_write_data)
  );

  qrd_sram_factor u_sram_factor (
    .clk        (clk),
    .ce         (factor_sram_ce),
    .we         (factor_sram_we),
    .address    (factor_sram_address),
    .write_data (factor_sram_write_data),
    .read_data  (factor_sram_read_data)
  );

  qrd_output_stage #(.BEAMS(BEAMS)) u_output_stage (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .out_valid           (out_valid),
    .out_ready           (out_ready),
    .out_data            (out_data),
    .out_kind            (out_kind),
    .out_last            (out_last),
    .groups_started      (groups_started),
    .group_start         (group_start),
    .group_half          (group_half),
    .group_sequence      (group_sequence),
    .group_snapshots     (group_snapshots),
    .group_layers        (group_layers),
    .weight_counts       (weight_counts),
    .exponent_half       (exponent_half),
    .exponent_layer      (exponent_layer),
    .exponent            (exponent),
    .weight_read_valid   (weight_read_valid),
    .weight_read_address (weight_read_address),
    .weight_read_grant   (weight_read_grant),
    .weight_read_data    (weight_sram_read_data),
    .row_counts          (row_counts),
    .factor_read_valid   (factor_read_valid),
    .factor_read_macro   (factor_read_macro),
    .factor_read_address (factor_read_address),
    .factor_read_grant   (factor_read_grant),
    .factor_read_data    (factor_sram_read_data),
    .weight_groups_sent  (weight_groups_sent),
    .factor_groups_sent  (factor_groups_sent),
    .groups_done         (groups_done),
    .done_count          (done_count),
    .group_done          (group_done)
  );

endmodule

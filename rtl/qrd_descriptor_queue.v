// Two-entry queue of committed group descriptors.
// A commit is refused (COMMIT_ERROR) when the queue is full, a setting is out of range or the core is
// in reset. With REPEAT set, an empty queue keeps offering the last committed descriptor.
// Descriptor layout: [31:28] layers, [27:20] snapshots, [19:15] shift, [14:0] noise.
module qrd_descriptor_queue (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,
  input  wire        commit,
  input  wire [14:0] noise,
  input  wire [4:0]  shift,
  input  wire [7:0]  snapshots,
  input  wire [3:0]  layers,
  input  wire        repeat_enable,
  output reg         commit_error,
  input  wire        pop,
  output wire        available,
  output wire [31:0] head,
  output wire [1:0]  queued
);

  reg  [31:0] entry_0;
  reg  [31:0] entry_1;
  reg  [1:0]  count;
  reg  [31:0] last_committed;
  reg         last_valid;

  wire        settings_valid;
  wire        push;
  wire [31:0] descriptor;
  wire        entry_clk;

  assign descriptor = {layers, snapshots, shift, noise};
  assign settings_valid = shift != 5'b10000
                       && snapshots != 8'd0 && snapshots <= 8'd128
                       && layers != 4'd0 && layers <= 4'd8;
  assign push = commit && reset_n && settings_valid && count != 2'd2;

  // Refusal flag has no reset of its own: it must report a commit that arrives during core reset
  always @(posedge clk) begin
    commit_error <= commit && !push;
  end

  // Queue
  always @(posedge clk) begin
    if (!reset_n) begin
      count <= 2'd0;
      last_valid <= 1'b0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop && count != 2'd0};
      if (push)
        last_valid <= 1'b1;
    end
  end

  qrd_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (push || (pop && count == 2'd2) || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always @(posedge entry_clk) begin
    if (push)
      last_committed <= descriptor;
    if (pop && count == 2'd2)
      entry_0 <= entry_1;
    else if (push && (count == 2'd0 || (count == 2'd1 && pop)))
      entry_0 <= descriptor;
    if (push && count == 2'd1 && !pop)
      entry_1 <= descriptor;
  end

  assign available = count != 2'd0 || (repeat_enable && last_valid);
  assign head = count != 2'd0 ? entry_0 : last_committed;
  assign queued = count;

endmodule

// Active configuration and counters

module config_sync (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic [3:0]   request,
  output logic [3:0]   acknowledge,
  input  logic [247:0] shadow_set0,
  input  logic [247:0] shadow_set1,
  input  logic [255:0] shadow_clear,
  output logic [247:0] active_set0,
  output logic [247:0] active_set1,
  output logic [255:0] active_clear,
  input  logic         pipe_idle,
  output logic         hold_port,
  input  logic         count_fragment,
  input  logic         count_stall,
  input  logic         count_busy,
  input  logic [2:0]   count_operations,
  output logic [127:0] snapshot
);

  localparam int SET0 = 0;
  localparam int SET1 = 1;
  localparam int CLEAR = 2;
  localparam int SNAPSHOT = 3;

  // Blending disabled, factors ONE and ZERO, operation ADD, write mask 0xF
  localparam logic [26:0] DEFAULT_TARGET = 27'h780_0202;
  localparam logic [247:0] DEFAULT_SET = {32'd0, {8{DEFAULT_TARGET}}};

  // Synchronize requests

  logic [3:0] request_seen;

  sync_2ff #(
    .WIDTH (4)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // Commit handshake of the set and clear groups.
  // A copy waits one cycle after the request is seen, because frag_ready can still accept a beat at
  // the edge at which hold_port is first sampled, and that beat must keep the old values.
  // A request that falls before the copy cancels it.

  logic [2:0] waiting;
  logic [2:0] armed;
  logic [2:0] copy;

  assign waiting = request_seen[2:0] & ~acknowledge[2:0];
  assign copy = waiting & armed & {3{pipe_idle}};

  // Release the port in the copy cycle itself, so that frag_ready is high in the cycle after the copy
  assign hold_port = |(waiting & ~copy);

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= '0;
      acknowledge <= '0;
    end else begin
      armed <= waiting & ~copy;
      acknowledge[2:0] <= request_seen[2:0] & (acknowledge[2:0] | copy);
      acknowledge[SNAPSHOT] <= request_seen[SNAPSHOT];
    end
  end

  // Active copies, loaded on a copy and cleared to the defaults during reset

  logic [2:0] active_clk;

  for (genvar g = 0; g < 3; g++) begin : g_active_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (copy[g] || reset),
      .test_enable (test_enable),
      .gated_clk   (active_clk[g])
    );
  end

  always_ff @(posedge active_clk[SET0]) begin
    active_set0 <= reset ? DEFAULT_SET : shadow_set0;
  end

  always_ff @(posedge active_clk[SET1]) begin
    active_set1 <= reset ? DEFAULT_SET : shadow_set1;
  end

  always_ff @(posedge active_clk[CLEAR]) begin
    active_clear <= reset ? '0 : shadow_clear;
  end

  // Counters

  logic [3:0]  count_enable;
  logic [3:0]  counter_clk;
  logic [31:0] fragments;
  logic [31:0] operations;
  logic [31:0] stall_cycles;
  logic [31:0] busy_cycles;

  assign count_enable = {count_busy, count_stall, |count_operations, count_fragment};

  for (genvar k = 0; k < 4; k++) begin : g_counter_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (count_enable[k] || reset),
      .test_enable (test_enable),
      .gated_clk   (counter_clk[k])
    );
  end

  always_ff @(posedge counter_clk[0]) begin
    fragments <= reset ? '0 : fragments + 32'd1;
  end

  always_ff @(posedge counter_clk[1]) begin
    operations <= reset ? '0 : operations + 32'(count_operations);
  end

  always_ff @(posedge counter_clk[2]) begin
    stall_cycles <= reset ? '0 : stall_cycles + 32'd1;
  end

  always_ff @(posedge counter_clk[3]) begin
    busy_cycles <= reset ? '0 : busy_cycles + 32'd1;
  end

  // Snapshot, copied in the cycle in which the request is seen.
  // Its gate takes no reset term and its write enable is low during reset, so that a reset never
  // writes the data of the crossing.

  logic snapshot_enable;
  logic snapshot_clk;

  assign snapshot_enable = request_seen[SNAPSHOT] && !acknowledge[SNAPSHOT] && !reset;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_enable),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= {busy_cycles, stall_cycles, operations, fragments};
  end

endmodule

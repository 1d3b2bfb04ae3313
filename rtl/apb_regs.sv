// Configuration registers

module apb_regs #(
  parameter int LANES = 4
) (
  input  logic         apb_clk,
  input  logic         port_reset,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic [3:0]   acknowledge,
  input  logic [127:0] snapshot,
  input  logic         pipe_idle,
  input  logic         load_last_error,
  output logic [3:0]   request,
  output logic [247:0] shadow_set0,
  output logic [247:0] shadow_set1,
  output logic [255:0] shadow_clear
);

  localparam int SNAPSHOT = 3;

  // Revision in ID bits 7:4
  localparam logic [3:0] REVISION = 4'd2;

  // Word addresses
  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] COMMIT = 10'h002;
  localparam logic [9:0] SET0_BASE = 10'h040;
  localparam logic [9:0] SET1_BASE = 10'h050;
  localparam logic [9:0] CLEAR_BASE = 10'h080;
  localparam logic [9:0] COUNTER_BASE = 10'h0c0;

  // Synchronize acknowledges and status

  logic [3:0] acknowledge_seen;
  logic       idle_seen;
  logic       load_error_seen;

  sync_2ff #(
    .WIDTH (4)
  ) u_acknowledge_sync (
    .clk (apb_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  sync_2ff #(
    .WIDTH (2)
  ) u_status_sync (
    .clk (apb_clk),
    .d   ({load_last_error, pipe_idle}),
    .q   ({load_error_seen, idle_seen})
  );

  // Decode the address

  logic [9:0]  word;
  logic [8:0]  set0_select;
  logic [8:0]  set1_select;
  logic [7:0]  clear_select;
  logic [3:0]  counter_select;
  logic [3:0]  group_select;
  logic [3:0]  pending;
  logic [31:0] read_value;
  logic        read_only;
  logic        mapped;
  logic        error;

  assign word = apb_paddr[11:2];

  always_comb begin
    for (int t = 0; t < 9; t++) begin
      set0_select[t] = word == SET0_BASE + 10'(t);
      set1_select[t] = word == SET1_BASE + 10'(t);
    end
    for (int t = 0; t < 8; t++) begin
      clear_select[t] = word == CLEAR_BASE + 10'(t);
    end
    for (int k = 0; k < 4; k++) begin
      counter_select[k] = word == COUNTER_BASE + 10'(k);
    end
  end

  assign group_select = {1'b0, |clear_select, |set1_select, |set0_select};
  assign read_only = word == ID || word == STATUS || |counter_select;
  assign mapped = read_only || word == COMMIT || |group_select;

  // Return zero for an error, for COMMIT, and for the counters until their snapshot has settled
  always_comb begin
    read_value = '0;
    if (apb_paddr[1:0] == 2'b00) begin
      if (word == ID) begin
        read_value[3:0] = 4'(LANES);
        read_value[7:4] = REVISION;
      end
      if (word == STATUS) begin
        read_value[0] = idle_seen;
        read_value[4:1] = pending;
        read_value[8] = load_error_seen;
      end
      for (int t = 0; t < 9; t++) begin
        if (set0_select[t]) begin
          read_value = t < 8 ? 32'(shadow_set0[27*t +: 27]) : shadow_set0[216 +: 32];
        end
        if (set1_select[t]) begin
          read_value = t < 8 ? 32'(shadow_set1[27*t +: 27]) : shadow_set1[216 +: 32];
        end
      end
      for (int t = 0; t < 8; t++) begin
        if (clear_select[t]) begin
          read_value = shadow_clear[32*t +: 32];
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (counter_select[k] && !pending[SNAPSHOT]) begin
          read_value = snapshot[32*k +: 32];
        end
      end
    end
  end

  assign error = apb_paddr[1:0] != 2'b00
              || !mapped
              || (apb_pwrite && read_only)
              || (apb_pwrite && |(group_select & pending))
              || (apb_pwrite && word == COMMIT && |(apb_pwdata[3:0] & pending));

  // Answer in the cycle after psel rises, which is the access phase of every transfer.
  // An access phase that began during reset is then answered late instead of never.

  logic ready_q;
  logic error_q;

  always_ff @(posedge apb_clk) begin
    if (port_reset || reset) begin
      ready_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      ready_q <= apb_psel && !ready_q;
      error_q <= apb_psel && !ready_q && error;
    end
  end

  // Drop the answer as soon as the port reset is seen, so that no transfer completes at the
  // edge after it and a write is never answered and then discarded.
  assign apb_pready = ready_q && !port_reset;
  assign apb_pslverr = error_q && !port_reset;

  always_ff @(posedge apb_clk) begin
    apb_prdata <= read_value;
  end

  // Accept a write at the end of its access phase.
  // The port reset blocks the write at the edge at which it is first seen, and the low apb_pready
  // blocks every later one until the reset has ended.

  logic write_enable;
  logic commit_write;

  assign write_enable = apb_psel && apb_penable && apb_pready && apb_pwrite && !apb_pslverr && !port_reset;
  assign commit_write = write_enable && word == COMMIT;

  // Commit handshake per group.
  // The request rises with the commit write itself. It is raised only while the acknowledge is seen
  // low, because after an APB reset the core can still be acknowledging the request that the reset
  // dropped.

  logic [3:0] acknowledged;

  always_ff @(posedge apb_clk) begin
    if (reset) begin
      pending <= '0;
      request <= '0;
      acknowledged <= '0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        if (commit_write && apb_pwdata[g]) begin
          pending[g] <= 1'b1;
        end else if (acknowledged[g] && !acknowledge_seen[g]) begin
          pending[g] <= 1'b0;
        end

        if ((pending[g] || (commit_write && apb_pwdata[g])) && !request[g] && !acknowledged[g] && !acknowledge_seen[g]) begin
          request[g] <= 1'b1;
        end else if (request[g] && acknowledge_seen[g]) begin
          request[g] <= 1'b0;
        end

        if (request[g] && acknowledge_seen[g]) begin
          acknowledged[g] <= 1'b1;
        end else if (!acknowledge_seen[g]) begin
          acknowledged[g] <= 1'b0;
        end
      end
    end
  end

  // Shadow registers, one clock gate each.
  // The gates take no reset term and the write enable is low during reset, so that a reset never
  // writes the data of the crossing.

  logic [25:0] shadow_write;
  logic [25:0] shadow_clk;

  assign shadow_write = {26{write_enable}} & {clear_select, set1_select, set0_select};

  for (genvar i = 0; i < 26; i++) begin : g_shadow_gate
    clock_gate u_gate (
      .clk         (apb_clk),
      .enable      (shadow_write[i]),
      .test_enable (test_enable),
      .gated_clk   (shadow_clk[i])
    );
  end

  for (genvar t = 0; t < 8; t++) begin : g_shadow_target
    logic [26:0] set0_target;
    logic [26:0] set1_target;
    logic [31:0] clear_color;

    always_ff @(posedge shadow_clk[t]) begin
      set0_target <= apb_pwdata[26:0];
    end

    always_ff @(posedge shadow_clk[9 + t]) begin
      set1_target <= apb_pwdata[26:0];
    end

    always_ff @(posedge shadow_clk[18 + t]) begin
      clear_color <= apb_pwdata;
    end

    assign shadow_set0[27*t +: 27] = set0_target;
    assign shadow_set1[27*t +: 27] = set1_target;
    assign shadow_clear[32*t +: 32] = clear_color;
  end

  logic [31:0] set0_constant;
  logic [31:0] set1_constant;

  always_ff @(posedge shadow_clk[8]) begin
    set0_constant <= apb_pwdata;
  end

  always_ff @(posedge shadow_clk[17]) begin
    set1_constant <= apb_pwdata;
  end

  assign shadow_set0[216 +: 32] = set0_constant;
  assign shadow_set1[216 +: 32] = set1_constant;

endmodule

// Lane results to bank words

module write_xbar
  import rop_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              test_enable,

  // I cycle: lane position and the other pixel of its read word
  input  logic [LANES-1:0]                  lane_valid,
  input  logic [LANES-1:0][2:0]             lane_bank,
  input  logic [LANES-1:0]                  lane_dx,
  input  logic [LANES-1:0][COLOR_WIDTH-1:0] lane_other,

  // B3 results
  input  logic [LANES-1:0][COLOR_WIDTH-1:0] result,

  // B3 words from the hazard tables
  input  logic [BANKS-1:0][1:0]             b3_pixels,
  input  logic [BANKS-1:0][7:0]             b3_address,

  // W write requests
  output logic [BANKS-1:0]                  write_enable,
  output logic [BANKS-1:0][7:0]             write_address,
  output logic [BANKS-1:0][WORD_WIDTH-1:0]  write_data
);

  localparam int HISTORY = 4;

  // Lane bookkeeping, R to B3
  logic [LANES-1:0]                  r_valid;
  logic [LANES-1:0]                  b1_valid;
  logic [LANES-1:0]                  b2_valid;
  logic [LANES-1:0][BANKS-1:0]       r_bank;
  logic [LANES-1:0][BANKS-1:0]       b1_bank;
  logic [LANES-1:0][BANKS-1:0]       b2_bank;
  logic [LANES-1:0]                  r_dx;
  logic [LANES-1:0]                  b1_dx;
  logic [LANES-1:0]                  b2_dx;
  logic [BANKS-1:0][1:0][LANES-1:0]  b3_select;
  logic [LANES-1:0][COLOR_WIDTH-1:0] r_other;
  logic [LANES-1:0][COLOR_WIDTH-1:0] b1_other;
  logic [LANES-1:0][COLOR_WIDTH-1:0] b2_other;
  logic [LANES-1:0][COLOR_WIDTH-1:0] b3_other;
  logic                              b1_clk;
  logic                              b2_clk;
  logic                              b3_clk;

  // Write history, entry 0 is the oldest
  logic [HISTORY-1:0][BANKS-1:0]                 history_valid;
  logic [HISTORY-1:0][BANKS-1:0][7:0]            history_address;
  logic [HISTORY-1:0][BANKS-1:0][WORD_WIDTH-1:0] history_data;

  // Word assembly
  logic [BANKS-1:0][WORD_WIDTH-1:0]  assembled;

  // R registers take the read data in every cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      r_valid <= '0;
      b1_valid <= '0;
      b2_valid <= '0;
      r_bank <= '0;
      r_dx <= '0;
      r_other <= '0;
    end else begin
      r_valid <= lane_valid;
      b1_valid <= r_valid;
      b2_valid <= b1_valid;
      for (int lane = 0; lane < LANES; lane++) begin
        r_bank[lane] <= BANKS'(1) << lane_bank[lane];
      end
      r_dx <= lane_dx;
      r_other <= lane_other;
    end
  end

  // B1 registers
  clock_gate b1_gate (
    .clk(clk),
    .enable((|r_valid) | reset),
    .test_enable(test_enable),
    .gated_clk(b1_clk)
  );

  always_ff @(posedge b1_clk) begin
    if (reset) begin
      b1_bank <= '0;
      b1_dx <= '0;
      b1_other <= '0;
    end else begin
      b1_bank <= r_bank;
      b1_dx <= r_dx;
      b1_other <= r_other;
    end
  end

  // B2 registers
  clock_gate b2_gate (
    .clk(clk),
    .enable((|b1_valid) | reset),
    .test_enable(test_enable),
    .gated_clk(b2_clk)
  );

  always_ff @(posedge b2_clk) begin
    if (reset) begin
      b2_bank <= '0;
      b2_dx <= '0;
      b2_other <= '0;
    end else begin
      b2_bank <= b1_bank;
      b2_dx <= b1_dx;
      b2_other <= b1_other;
    end
  end

  // B3 registers, loaded once more behind the last operation to clear the lane selects
  clock_gate b3_gate (
    .clk(clk),
    .enable((|b2_valid) | (|b3_select) | reset),
    .test_enable(test_enable),
    .gated_clk(b3_clk)
  );

  // Decode the lane of each bank half a stage early, so that no lane position fans out to every bank
  always_ff @(posedge b3_clk) begin
    if (reset) begin
      b3_select <= '0;
      b3_other <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          b3_select[bank][0][lane] <= b2_valid[lane] & b2_bank[lane][bank] & ~b2_dx[lane];
          b3_select[bank][1][lane] <= b2_valid[lane] & b2_bank[lane][bank] & b2_dx[lane];
        end
      end
      b3_other <= b2_other;
    end
  end

  // Assemble each bank word from the lanes and the newest copy of the other pixel
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [HISTORY:0] match;
      logic [HISTORY:0] newest;
      logic [HISTORY:0] seen;
      logic [WORD_WIDTH-1:0] history_word;
      logic [WORD_WIDTH-1:0] lane_word;
      logic [WORD_WIDTH-1:0] read_word;

      // Compare with W and the history, newest first
      match[0] = write_enable[bank] & (write_address[bank] == b3_address[bank]);
      for (int age = 1; age <= HISTORY; age++) begin
        match[age] = history_valid[HISTORY - age][bank] & (history_address[HISTORY - age][bank] == b3_address[bank]);
      end
      seen = '0;
      for (int age = 1; age <= HISTORY; age++) begin
        seen[age] = seen[age - 1] | match[age - 1];
      end
      newest = match & ~seen;
      history_word = {WORD_WIDTH{newest[0]}} & write_data[bank];
      for (int age = 1; age <= HISTORY; age++) begin
        history_word = history_word | ({WORD_WIDTH{newest[age]}} & history_data[HISTORY - age][bank]);
      end

      // Lane results and read data of the other pixel
      lane_word = '0;
      read_word = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int half = 0; half < 2; half++) begin
          lane_word[32*half +: 32] = lane_word[32*half +: 32] | ({COLOR_WIDTH{b3_select[bank][half][lane]}} & result[lane]);
          read_word[32*half +: 32] = read_word[32*half +: 32] | ({COLOR_WIDTH{b3_select[bank][1 - half][lane]}} & b3_other[lane]);
        end
      end

      // Pick each half
      for (int half = 0; half < 2; half++) begin
        if (b3_pixels[bank][half]) begin
          assembled[bank][32*half +: 32] = lane_word[32*half +: 32];
        end else if (|match) begin
          assembled[bank][32*half +: 32] = history_word[32*half +: 32];
        end else begin
          assembled[bank][32*half +: 32] = read_word[32*half +: 32];
        end
      end
    end
  end

  // W write enables
  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        write_enable[bank] <= |b3_pixels[bank];
      end
    end
  end

  // W words and the history behind them
  // An entry's address and data load only when its valid bit is loaded high, or during reset. Nothing
  // reads them while that bit is low, and most cycles carry no write for a given bank.
  for (genvar bank = 0; bank < BANKS; bank++) begin : words
    logic                  w_clk;
    logic [7:0]            w_address;
    logic [WORD_WIDTH-1:0] w_data;

    clock_gate w_gate (
      .clk(clk),
      .enable((|b3_pixels[bank]) | reset),
      .test_enable(test_enable),
      .gated_clk(w_clk)
    );

    always_ff @(posedge w_clk) begin
      if (reset) begin
        w_address <= '0;
        w_data <= '0;
      end else begin
        w_address <= b3_address[bank];
        w_data <= assembled[bank];
      end
    end

    assign write_address[bank] = w_address;
    assign write_data[bank] = w_data;

    for (genvar age = 0; age < HISTORY; age++) begin : history_entries
      logic                  entry_clk;
      logic                  entry_load;
      logic [7:0]            entry_address;
      logic [WORD_WIDTH-1:0] entry_data;

      if (age == HISTORY - 1) begin : newest
        assign entry_load = write_enable[bank];
      end else begin : older
        assign entry_load = history_valid[age + 1][bank];
      end

      clock_gate entry_gate (
        .clk(clk),
        .enable(entry_load | reset),
        .test_enable(test_enable),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (reset) begin
          entry_address <= '0;
          entry_data <= '0;
        end else if (age == HISTORY - 1) begin
          entry_address <= write_address[bank];
          entry_data <= write_data[bank];
        end else begin
          entry_address <= history_address[age + 1][bank];
          entry_data <= history_data[age + 1][bank];
        end
      end

      assign history_address[age][bank] = entry_address;
      assign history_data[age][bank] = entry_data;
    end
  end

  // History valid bits, entry 0 the oldest
  always_ff @(posedge clk) begin
    if (reset) begin
      history_valid <= '0;
    end else begin
      for (int age = 0; age < HISTORY - 1; age++) begin
        history_valid[age] <= history_valid[age + 1];
      end
      history_valid[HISTORY-1] <= write_enable;
    end
  end

endmodule

// Scan shift bench

`timescale 1ns/1ps

module rop_blender_scan_tb;

  `include "scan_chains.svh"
  `include "scan_taps.svh"

  localparam real PERIOD_NS = 5.0;
  localparam real APB_PHASE_NS = 1.3;
  localparam int EXTRA_BITS = 256;
  localparam int REPORTED_MISSES = 4;

  logic         core_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         frag_ready;
  logic         ld_tready;
  logic         fl_tvalid;
  logic [127:0] fl_tdata;
  logic         fl_tlast;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  rop_blender dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .apb_clk     (apb_clk),
    .apb_rst_n   (1'b1),
    .frag_valid  (1'b0),
    .frag_ready  (frag_ready),
    .frag_data   (288'b0),
    .ld_tvalid   (1'b0),
    .ld_tready   (ld_tready),
    .ld_tdata    (128'b0),
    .ld_tlast    (1'b0),
    .fl_tvalid   (fl_tvalid),
    .fl_tready   (1'b0),
    .fl_tdata    (fl_tdata),
    .fl_tlast    (fl_tlast),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'b0),
    .apb_pwdata  (32'b0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int   shifts;
  int   failures = 0;
  int   tap_misses [CHAINS];
  bit   pattern [CHAINS][];
  logic observed [CHAINS][];

  // Clocks, both at 5 ns, apb_clk at an odd phase
  always #(PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #APB_PHASE_NS;
    forever #(PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  // Check every flop of one clock against its place in the chain
  // Flop i of a chain holds at QN the bit taken by flop 0 at edge k - i, inverted where the view's load
  // column says so.
  function automatic void check_taps(input int clock, input int cycle);
    for (int tap = 0; tap < TAPS; tap++) begin
      int chain = TAP_CHAIN[tap];
      int index = TAP_INDEX[tap];
      logic expected;
      if (CHAIN_CLOCK[chain] != clock || cycle < index) continue;
      expected = pattern[chain][cycle - index] ^ TAP_INVERT[tap];
      if (tap_value[tap] !== expected) begin
        tap_misses[chain]++;
        if (tap_misses[chain] <= REPORTED_MISSES)
          $display("scan_tb: chain %0d clock %0d: flop %0d holds %b, expected %b", chain, cycle, index,
                   tap_value[tap], expected);
      end
    end
  endfunction

  // Shift every chain of one clock
  // The bit on scan_in before edge k is taken at edge k. After edge k the sample at scan_out must hold
  // the bit taken at edge k - length + 1, inverted where the view gives the chain that polarity.
  task automatic shift(input int clock);
    for (int cycle = 0; cycle < shifts; cycle++) begin
      if (clock == 0) @(negedge core_clk);
      else @(negedge apb_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_CLOCK[chain] != clock) continue;
        observed[chain][cycle] = scan_out[chain];
        if (cycle + 1 < shifts) scan_in[chain] = pattern[chain][cycle + 1];
      end
      check_taps(clock, cycle);
      if (clock == 0 && (cycle + 1) % 500 == 0) $display("scan_tb: %0d of %0d clocks shifted", cycle + 1, shifts);
    end
  endtask

  // Count the samples of a chain that miss one source, delay and polarity
  function automatic int misses(input int chain, input int source, input int delay, input bit invert,
                                input bit report);
    int count = 0;
    for (int cycle = delay - 1; cycle < shifts; cycle++) begin
      logic expected = pattern[source][cycle - delay + 1] ^ invert;
      if (observed[chain][cycle] !== expected) begin
        count++;
        if (report && count <= REPORTED_MISSES)
          $display("scan_tb: chain %0d clock %0d: scan_out %b, expected %b", chain, cycle, observed[chain][cycle],
                   expected);
        if (!report) return count;
      end
    end
    return count;
  endfunction

  // Find where the pattern of a failing chain went
  function automatic void locate(input int chain);
    for (int source = 0; source < CHAINS; source++) begin
      if (CHAIN_CLOCK[source] != CHAIN_CLOCK[chain]) continue;
      for (int delay = 1; delay <= shifts - EXTRA_BITS / 2; delay++) begin
        for (int invert = 0; invert < 2; invert++) begin
          if (misses(chain, source, delay, invert, 0) == 0) begin
            $display("scan_tb: chain %0d: scan_out carries scan_in[%0d] after %0d clocks%s", chain, source, delay,
                     invert ? ", inverted" : "");
            return;
          end
        end
      end
    end
    $display("scan_tb: chain %0d: the pattern of no chain appears at scan_out", chain);
  endfunction

  initial begin
    int unsigned state;

    // Fill each chain with its own pseudo-random sequence
    shifts = 0;
    foreach (CHAIN_LENGTH[chain]) shifts = CHAIN_LENGTH[chain] > shifts ? CHAIN_LENGTH[chain] : shifts;
    shifts += EXTRA_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[shifts];
      observed[chain] = new[shifts];
      state = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
      for (int cycle = 0; cycle < shifts; cycle++) begin
        state = state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
        pattern[chain][cycle] = state[0];
      end
      scan_in[chain] = pattern[chain][0];
    end
    $display("scan_tb: shifting %0d clocks at %.1f ns, test_mode and scan_en high", shifts, PERIOD_NS);

    fork
      shift(0);
      shift(1);
    join

    // Compare every chain at its own length
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = CHAIN_LENGTH[chain];
      automatic bit invert = CHAIN_INVERT[chain];
      automatic int count = misses(chain, chain, length, invert, 1);
      $display("scan_tb: chain %0d on %s, %0d flops, %0d bits compared%s, %0d misses, %0d flop misses", chain,
               CHAIN_CLOCK[chain] ? "apb_clk" : "core_clk", length, shifts - length + 1,
               invert ? " inverted" : "", count, tap_misses[chain]);
      if (count > 0) locate(chain);
      if (count > 0 || tap_misses[chain] > 0) failures++;
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, every bit after its chain length and at its place", CHAINS,
               TAPS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule

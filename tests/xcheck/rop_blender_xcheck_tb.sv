// Tile blender reset X check

`timescale 1ns/1ps

module rop_blender_xcheck_tb;

  localparam real CORE_PERIOD_NS = 0.941;
  localparam real APB_PERIOD_NS = 10.0;
  localparam int RESET_EDGES = 3;
  localparam int RELEASE_EDGES = 4;
  localparam int IDLE_CYCLES = 300;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         frag_valid = 1'b0;
  logic         frag_ready;
  logic [287:0] frag_data = '0;
  logic         ld_tvalid = 1'b0;
  logic         ld_tready;
  logic [127:0] ld_tdata = '0;
  logic         ld_tlast = 1'b0;
  logic         fl_tvalid;
  logic         fl_tready = 1'b0;
  logic [127:0] fl_tdata;
  logic         fl_tlast;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   scan_out;

  rop_blender dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .frag_valid  (frag_valid),
    .frag_ready  (frag_ready),
    .frag_data   (frag_data),
    .ld_tvalid   (ld_tvalid),
    .ld_tready   (ld_tready),
    .ld_tdata    (ld_tdata),
    .ld_tlast    (ld_tlast),
    .fl_tvalid   (fl_tvalid),
    .fl_tready   (fl_tready),
    .fl_tdata    (fl_tdata),
    .fl_tlast    (fl_tlast),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  int  core_reset_edges = RESET_EDGES;
  int  core_released = 0;
  int  apb_released = 0;
  int  failures = 0;
  int  core_checks = 0;
  int  apb_checks = 0;
  int  flush_beats = 0;
  int  load_beats = 0;

  // Clocks, with apb_clk at an odd phase
  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  // Count the edges after each release
  always @(posedge core_clk) if (core_rst_n && core_released < 1000000) core_released++;
  always @(posedge apb_clk) if (apb_rst_n && apb_released < 1000000) apb_released++;

  // Check the control outputs in the middle of every cycle after R4
  always @(negedge core_clk) begin
    if (core_released >= RELEASE_EDGES) begin
      core_checks++;
      if ($isunknown({frag_ready, ld_tready, fl_tvalid, fl_tlast})) begin
        failures++;
        $error("core outputs unknown after R%0d: frag_ready %b ld_tready %b fl_tvalid %b fl_tlast %b",
               core_released, frag_ready, ld_tready, fl_tvalid, fl_tlast);
      end
    end
  end

  always @(negedge apb_clk) begin
    if (apb_released >= RELEASE_EDGES) begin
      apb_checks++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        failures++;
        $error("APB outputs unknown after R%0d: apb_pready %b apb_pslverr %b", apb_released, apb_pready,
               apb_pslverr);
      end
    end
  end

  // Take every flush beat and feed the load stream while it is ready
  always @(posedge core_clk) begin
    if (fl_tvalid === 1'b1 && fl_tready) flush_beats++;
    if (ld_tvalid && ld_tready === 1'b1) begin
      load_beats++;
      ld_tlast <= (load_beats % 128) == 126;
      ld_tdata <= {4{32'(load_beats)}};
    end
  end

  task automatic send_beat(input logic [287:0] beat);
    @(negedge core_clk);
    frag_valid = 1'b1;
    frag_data = beat;
    do @(posedge core_clk); while (frag_ready !== 1'b1);
    #0.1;
    frag_valid = 1'b0;
  endtask

  function automatic logic [287:0] command(input int opcode, input int mask);
    logic [287:0] beat;
    beat = '0;
    beat[263:256] = 8'(mask);
    beat[281:280] = 2'(opcode);
    return beat;
  endfunction

  function automatic logic [287:0] blend(input int quad_x, input int quad_y, input int rate, input int mask);
    logic [287:0] beat;
    beat = '0;
    for (int t = 0; t < 8; t++) beat[32*t +: 32] = 32'h4080_C0FF + 32'(t);
    beat[263:256] = 8'(mask);
    beat[267:264] = 4'hF;
    beat[269:268] = 2'(rate);
    beat[275:272] = 4'(quad_x);
    beat[278:276] = 3'(quad_y);
    return beat;
  endfunction

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  initial begin
    // Stop a hung run
    fork
      begin
        #50000.0;
        $error("watchdog expired");
        $finish;
      end
    join_none

    // Hold both resets from X for the minimum edges of their own clocks, or the core reset longer, then
    // release them
    void'($value$plusargs("core_reset_edges=%d", core_reset_edges));
    $display("[xcheck] holding core_rst_n low for %0d edges and apb_rst_n for %0d from X", core_reset_edges,
             RESET_EDGES);
    fork
      begin
        repeat (core_reset_edges) @(posedge core_clk);
        #0.2 core_rst_n = 1'b1;
      end
      begin
        repeat (RESET_EDGES) @(posedge apb_clk);
        #2.0 apb_rst_n = 1'b1;
      end
    join

    // Stay idle
    wait (core_released >= RELEASE_EDGES && apb_released >= RELEASE_EDGES);
    $display("[xcheck] resets released, %0d idle cycles", IDLE_CYCLES);
    wait_core(IDLE_CYCLES);

    // Run APB accesses, one of them refused
    apb_access(1'b0, 12'h000, 32'h0);
    apb_access(1'b0, 12'h004, 32'h0);
    apb_access(1'b1, 12'h00C, 32'hFFFF_FFFF);
    apb_access(1'b1, 12'h200, 32'h1122_3344);

    // Clear and blend target 0, flush it, then load target 1
    $display("[xcheck] traffic");
    fl_tready = 1'b1;
    send_beat(command(2, 8'h01));
    send_beat(blend(0, 0, 3, 8'h01));
    send_beat(blend(3, 5, 0, 8'hFF));
    send_beat(blend(7, 2, 1, 8'h0F));
    send_beat(command(3, 8'h01));
    ld_tvalid = 1'b1;
    send_beat(command(1, 8'h02));
    wait_core(400);
    ld_tvalid = 1'b0;
    apb_access(1'b1, 12'h008, 32'h8);
    wait_core(100);
    apb_access(1'b0, 12'h304, 32'h0);

    // Report
    if (flush_beats != 128) begin
      failures++;
      $error("%0d flush beats seen, expected 128", flush_beats);
    end
    if (load_beats != 128) begin
      failures++;
      $error("%0d load beats taken, expected 128", load_beats);
    end
    $display("[xcheck] %0d core and %0d APB cycles checked, %0d flush and %0d load beats", core_checks,
             apb_checks, flush_beats, load_beats);
    if (failures == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL: %0d failures", failures);
    $finish;
  end

endmodule

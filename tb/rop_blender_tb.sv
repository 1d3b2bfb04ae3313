// Tile blender testbench

`timescale 1ns/1ps

module rop_blender_tb;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_COMMIT = 12'h008;
  localparam logic [11:0] ADDR_SET0 = 12'h100;
  localparam logic [11:0] ADDR_SET1 = 12'h140;
  localparam logic [11:0] ADDR_CLEAR = 12'h200;
  localparam logic [11:0] ADDR_FRAGMENTS = 12'h300;
  localparam logic [11:0] ADDR_OPERATIONS = 12'h304;
  localparam logic [11:0] ADDR_STALL_CYCLES = 12'h308;
  localparam logic [11:0] ADDR_BUSY_CYCLES = 12'h30C;

  localparam int GROUP_SET0 = 0;
  localparam int GROUP_SET1 = 1;
  localparam int GROUP_CLEAR = 2;
  localparam int GROUP_SNAPSHOT = 3;

  localparam int OP_BLEND = 0;
  localparam int OP_LOAD = 1;
  localparam int OP_CLEAR = 2;
  localparam int OP_FLUSH = 3;

  localparam logic [3:0] REVISION = 4'd2;

  // Trust IDLE and LOAD_LAST_ERROR only in a STATUS read that ends this long after the last beat or reset.
  // Both lag the core by up to three apb_clk cycles, and the access itself takes two.
  localparam real STATUS_SETTLE_NS = 50.0;

  // Ports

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
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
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
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run settings

  string  test_name = "registers";
  int     seed = 1;
  real    period_ns = 0.941;
  int     lanes = 4;
  int     errors = 0;
  real    watchdog_us = 60.0;
  bit     check_commit_timing = 1'b0;

  // Drive values, copied to the pins by module code below
  logic         drive_core_rst_n = 1'b0;
  logic         drive_apb_rst_n = 1'b0;
  logic         drive_test_mode = 1'b0;
  logic         drive_frag_valid = 1'b0;
  logic [287:0] drive_frag_data = '0;
  logic         drive_ld_tvalid = 1'b0;
  logic [127:0] drive_ld_tdata = '0;
  logic         drive_ld_tlast = 1'b0;
  logic         drive_fl_tready = 1'b0;
  logic         drive_apb_psel = 1'b0;
  logic         drive_apb_penable = 1'b0;
  logic         drive_apb_pwrite = 1'b0;
  logic [11:0]  drive_apb_paddr = '0;
  logic [31:0]  drive_apb_pwdata = '0;
  event         drive_update;

  // Edge counters and reset windows

  longint edge_count = 0;
  int     core_reset_edges = 0;
  int     core_release_edges = 0;
  int     apb_reset_edges = 0;
  int     apb_release_edges = 0;
  bit     armed = 1'b0;

  // Stimulus and expectation queues

  typedef struct packed {
    logic         last;
    logic [127:0] data;
  } stream_beat_t;

  typedef struct packed {
    logic         last;
    logic [3:0]   known;
    logic [127:0] data;
  } flush_beat_t;

  logic [287:0] frag_queue [$];
  stream_beat_t load_queue [$];
  flush_beat_t  flush_expected [$];
  logic [128:0] flush_seen [$];
  int           flush_beats_left [$];
  bit           flush_running = 1'b0;
  longint       accept_log [$];

  int  load_assigned = 0;
  bit  hold_frag = 1'b0;
  int  frag_gap_pct = 0;
  int  load_gap_pct = 0;
  bit  load_always = 1'b0;
  int  flush_ready_pct = 100;
  bit  flush_stop = 1'b0;
  bit  reset_drive = 1'b0;
  bit  log_accepts = 1'b0;
  bit  flush_waiting = 1'b0;
  bit  flush_error_shown = 1'b0;
  longint flush_first_edge = -1;
  longint load_first_edge = -1;
  longint load_last_edge = -1;
  longint load_ready_first_edge = -1;
  longint flush_valid_first_edge = -1;
  longint blend_accepts = 0;

  bit          flush_pending_hold = 1'b0;
  logic [128:0] flush_held_beat;
  bit          frag_offer_real = 1'b0;
  bit          load_offer_real = 1'b0;

  // Pending commits in the model
  bit          switch_pending [3];
  real         switch_time [3];
  logic [26:0] commit_state [2][8];
  logic [31:0] commit_constant [2];
  logic [31:0] commit_clear [8];

  // Shadow registers as written
  logic [26:0] shadow_state [2][8];
  logic [31:0] shadow_constant [2];
  logic [31:0] shadow_clear [8];

  // Last APB completion and counter snapshot
  real         apb_done_time;
  real         status_settle_time = 0.0;
  longint      apb_done_edge;
  logic [31:0] last_stalls;
  logic [31:0] last_busy;
  longint      last_snapshot_fragments;

  `include "rop_blender_state.svh"

  // Keep the bench procedures in a class, because Verilator inlines module tasks at every call and the
  // generated code then takes far too long to compile
  class bench;

    `include "rop_blender_model.svh"


  // Messages

  static function automatic void error(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  static task automatic finish_bench();
    if (errors == 0) begin
      $display("[%s] finished at %0.1f ns", test_name, $realtime);
      $display("BENCH PASS");
    end else begin
      $display("[%s] %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  static function automatic bit core_ports_held();
    if (test_mode) return core_rst_n !== 1'b1 && core_reset_edges >= 1;
    return (core_rst_n !== 1'b1 && core_reset_edges >= 2) || (core_rst_n === 1'b1 && core_release_edges <= 3);
  endfunction

  static function automatic bit core_in_reset();
    return core_rst_n !== 1'b1 || core_release_edges <= 3;
  endfunction

  static function automatic void apply_switches();
    for (int group = 0; group < 3; group++) begin
      if (!switch_pending[group] || $realtime < switch_time[group]) continue;
      switch_pending[group] = 1'b0;
      if (group == GROUP_CLEAR) for (int t = 0; t < 8; t++) active_clear[t] = commit_clear[t];
      else begin
        for (int t = 0; t < 8; t++) active_state[group][t] = commit_state[group][t];
        active_constant[group] = commit_constant[group];
      end
    end
  endfunction

  static function automatic void model_core_reset();
    model_reset_state();
    load_queue.delete();
    flush_expected.delete();
    flush_beats_left.delete();
    flush_running = 1'b0;
    load_assigned = 0;
    flush_pending_hold = 1'b0;
    for (int group = 0; group < 3; group++) switch_pending[group] = 1'b0;
    last_stalls = 0;
    last_busy = 0;
    last_snapshot_fragments = 0;
  endfunction

  static function automatic void model_load(input int mask);
    int count, target, position;
    stream_beat_t beat;
    count = 128 * $countones(mask[7:0]);
    if (load_queue.size() - load_assigned < count) begin
      error("bench: LOAD accepted without its data queued");
      return;
    end
    target = -1;
    for (int index = 0; index < count; index++) begin
      position = index % 128;
      if (position == 0) begin
        target++;
        while (!mask[target]) target++;
      end
      beat = load_queue[load_assigned + index];
      if (beat.last !== (position == 127)) begin
        model_load_error = 1'b1;
        model_load_error_known = 1'b1;
      end
      for (int slot = 0; slot < 4; slot++) begin
        tile_pixel[target][quad_pixel(position, slot)] = beat.data[32*slot +: 32];
        tile_known[target][quad_pixel(position, slot)] = 1'b1;
      end
    end
    load_assigned += count;
  endfunction

  static function automatic void model_flush(input int mask);
    flush_beat_t beat;
    for (int t = 0; t < 8; t++) begin
      if (!mask[t]) continue;
      for (int index = 0; index < 128; index++) begin
        for (int slot = 0; slot < 4; slot++) begin
          beat.data[32*slot +: 32] = tile_pixel[t][quad_pixel(index, slot)];
          beat.known[slot] = tile_known[t][quad_pixel(index, slot)];
        end
        beat.last = (index == 127);
        flush_expected.push_back(beat);
      end
    end
    if (mask[7:0] != 0) flush_beats_left.push_back(128 * $countones(mask[7:0]));
  endfunction

  static function automatic void model_accept(input logic [287:0] beat, input longint accept_edge);
    apply_switches();
    if (log_accepts) accept_log.push_back(accept_edge);
    model_leave_idle(accept_edge, beat[281:280], beat[281:280] == OP_BLEND && count_ops(beat) != 0,
                     load_assigned > 0 || flush_expected.size() != 0, load_assigned > 0);
    status_settle_time = $realtime;
    case (int'(beat[281:280]))
      OP_BLEND: begin
        model_blend(beat);
        blend_accepts++;
      end
      OP_LOAD: model_load(beat[263:256]);
      OP_CLEAR: model_clear(beat[263:256]);
      default: begin
        model_flush(beat[263:256]);
        if (beat[263:256] != 0) flush_waiting = 1'b1;
      end
    endcase
  endfunction

  // Core port driver and monitor, stepped at each falling edge for the next rising edge

  static task automatic core_step();
    logic   ready, load_ready, flush_valid, flush_last;
    logic [127:0] flush_data;
    longint next_edge;
    bit     frag_took, load_took, flush_took;
    flush_beat_t expected;

    next_edge = edge_count + 1;
    ready = frag_ready;
    load_ready = ld_tready;
    flush_valid = fl_tvalid;
    flush_data = fl_tdata;
    flush_last = fl_tlast;

    // Check the port outputs held low around a core reset
    if (core_ports_held()) begin
      string window;
      window = (drive_core_rst_n !== 1'b1) ? $sformatf("after E%0d", core_reset_edges)
                                           : $sformatf("after R%0d", core_release_edges);
      if (ready !== 1'b0) error($sformatf("frag_ready is %b %s", ready, window));
      if (load_ready !== 1'b0) error($sformatf("ld_tready is %b %s", load_ready, window));
      if (flush_valid !== 1'b0) error($sformatf("fl_tvalid is %b %s", flush_valid, window));
    end
    if (!core_in_reset() && armed) begin
      if ($isunknown(ready)) error("frag_ready is unknown");
      if ($isunknown(load_ready)) error("ld_tready is unknown");
      if ($isunknown(flush_valid)) error("fl_tvalid is unknown");
    end

    // Drive the fragment port
    if (reset_drive) begin
      drive_frag_valid = 1'b1;
      for (int word = 0; word < 9; word++) drive_frag_data[32*word +: 32] = $urandom;
      frag_offer_real = 1'b0;
    end else if (hold_frag || !armed) begin
      drive_frag_valid = 1'b0;
      frag_offer_real = 1'b0;
    end else if (!(frag_valid && frag_offer_real)) begin
      if (frag_queue.size() != 0 && $urandom_range(99, 0) >= frag_gap_pct) begin
        drive_frag_valid = 1'b1;
        drive_frag_data = frag_queue[0];
        frag_offer_real = 1'b1;
      end else begin
        drive_frag_valid = 1'b0;
        frag_offer_real = 1'b0;
      end
    end

    // Drive the load stream
    if (reset_drive) begin
      drive_ld_tvalid = 1'b1;
      drive_ld_tdata = {$urandom, $urandom, $urandom, $urandom};
      drive_ld_tlast = 1'($urandom);
      load_offer_real = 1'b0;
    end else if (!armed) begin
      drive_ld_tvalid = 1'b0;
      load_offer_real = 1'b0;
    end else if (!(ld_tvalid && load_offer_real)) begin
      if (load_queue.size() != 0 && (load_always || $urandom_range(99, 0) >= load_gap_pct)) begin
        drive_ld_tvalid = 1'b1;
        {drive_ld_tlast, drive_ld_tdata} = load_queue[0];
        load_offer_real = 1'b1;
      end else if (load_always) begin
        drive_ld_tvalid = 1'b1;
        drive_ld_tdata = {$urandom, $urandom, $urandom, $urandom};
        drive_ld_tlast = 1'b0;
        load_offer_real = 1'b0;
      end else begin
        drive_ld_tvalid = 1'b0;
        load_offer_real = 1'b0;
      end
    end

    // Drive the flush ready
    drive_fl_tready = armed && !flush_stop && $urandom_range(99, 0) < flush_ready_pct;
    ->drive_update;

    frag_took = drive_frag_valid && ready === 1'b1;
    load_took = drive_ld_tvalid && load_ready === 1'b1;
    flush_took = flush_valid === 1'b1 && drive_fl_tready;

    if (!armed) return;

    // Drop transfers that the reset discards
    if (core_in_reset()) begin
      if (frag_took && frag_offer_real) begin
        void'(frag_queue.pop_front());
        frag_offer_real = 1'b0;
      end
      if (load_took && load_offer_real) begin
        void'(load_queue.pop_front());
        load_offer_real = 1'b0;
      end
      flush_pending_hold = 1'b0;
      return;
    end

    // Fragment transfer
    if (frag_took) begin
      if (!frag_offer_real) error("fragment beat taken that the bench did not offer");
      else begin
        model_accept(frag_queue.pop_front(), next_edge);
        frag_offer_real = 1'b0;
      end
    end

    // Load transfer
    if (load_ready === 1'b1 && load_assigned == 0)
      error("ld_tready is high while no LOAD is running");
    if (load_took && load_offer_real && load_assigned > 0) begin
      if (load_first_edge < 0) load_first_edge = next_edge;
      void'(load_queue.pop_front());
      load_assigned--;
      load_last_edge = next_edge;
      if (load_assigned == 0) model_load_end(next_edge);
      load_offer_real = 1'b0;
    end
    if (load_ready === 1'b1 && load_ready_first_edge < 0) load_ready_first_edge = edge_count;

    // Flush beat held while not taken
    if (flush_pending_hold) begin
      if (flush_valid !== 1'b1) error("fl_tvalid fell before its beat was taken");
      else if ({flush_last, flush_data} !== flush_held_beat) error("flush beat changed while not taken");
    end
    flush_pending_hold = flush_valid === 1'b1 && !drive_fl_tready;
    flush_held_beat = {flush_last, flush_data};

    if (flush_valid === 1'b1 && flush_waiting) begin
      flush_waiting = 1'b0;
      flush_valid_first_edge = edge_count;
    end

    // Check that a FLUSH offers a beat in every cycle from its first transfer to its last
    if (flush_running && flush_valid !== 1'b1)
      error($sformatf("fl_tvalid is %b inside a FLUSH, %0d beats before its end", flush_valid, flush_beats_left[0]));
    if (flush_took && flush_beats_left.size() != 0) begin
      flush_beats_left[0]--;
      flush_running = flush_beats_left[0] != 0;
      if (!flush_running) void'(flush_beats_left.pop_front());
    end

    // Flush transfer
    if (flush_took) begin
      flush_seen.push_back({flush_last, flush_data});
      if (flush_first_edge < 0) flush_first_edge = next_edge;
      if (flush_expected.size() == 0) begin
        if (!flush_error_shown) error("flush beat with no FLUSH outstanding");
        flush_error_shown = 1'b1;
      end else begin
        expected = flush_expected.pop_front();
        if (flush_last !== expected.last)
          error($sformatf("fl_tlast is %b, expected %b", flush_last, expected.last));
        for (int slot = 0; slot < 4; slot++)
          if (expected.known[slot] && flush_data[32*slot +: 32] !== expected.data[32*slot +: 32])
            error($sformatf("flush word %0d is %h, expected %h (%0d beats left)", slot,
                            flush_data[32*slot +: 32], expected.data[32*slot +: 32], flush_expected.size()));
      end
    end
  endtask

  static task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr);
    int waits;
    @(negedge apb_clk);
    drive_apb_psel = 1'b1;
    drive_apb_penable = 1'b0;
    drive_apb_pwrite = write;
    drive_apb_paddr = address;
    drive_apb_pwdata = wdata;
    ->drive_update;
    @(negedge apb_clk);
    drive_apb_penable = 1'b1;
    ->drive_update;
    waits = 0;
    while (apb_pready !== 1'b1) begin
      waits++;
      if (waits > 50) begin
        error($sformatf("apb_pready never rose for address %h", address));
        break;
      end
      @(negedge apb_clk);
    end
    if (waits != 0) error($sformatf("APB access to %h took %0d wait states", address, waits));
    rdata = apb_prdata;
    slverr = apb_pslverr;
    if ($isunknown(slverr)) error($sformatf("apb_pslverr is unknown at address %h", address));
    @(posedge apb_clk);
    apb_done_time = $realtime;
    apb_done_edge = edge_count;
    #1.0;
    drive_apb_psel = 1'b0;
    drive_apb_penable = 1'b0;
    ->drive_update;
  endtask

  static task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, input bit expect_error = 1'b0);
    logic [31:0] rdata;
    logic slverr;
    apb_access(1'b1, address, wdata, rdata, slverr);
    if (slverr !== expect_error)
      error($sformatf("write %h to %h: pslverr %b, expected %b", wdata, address, slverr, expect_error));
  endtask

  static function automatic bit status_settled();
    return core_rst_n === 1'b1 && apb_rst_n === 1'b1 && apb_release_edges >= 8
           && apb_done_time - status_settle_time >= STATUS_SETTLE_NS;
  endfunction

  static task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, input bit expect_error = 1'b0);
    logic slverr;
    apb_access(1'b0, address, 32'h0, rdata, slverr);
    if (slverr !== expect_error)
      error($sformatf("read of %h: pslverr %b, expected %b", address, slverr, expect_error));
    if (expect_error && rdata !== 32'h0) error($sformatf("read of %h with pslverr returned %h", address, rdata));

    // Note a settled IDLE for the load error model
    if (address == ADDR_STATUS && slverr === 1'b0 && rdata[0] === 1'b1 && status_settled()) model_idle_seen = 1'b1;
  endtask

  static task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    apb_read(address, rdata);
    if (rdata !== expected) error($sformatf("%s (%h) reads %h, expected %h", what, address, rdata, expected));
  endtask

  // Shadow writes and commits

  static task automatic write_set(input int set, input logic [26:0] states [8], input logic [31:0] constant);
    logic [11:0] base;
    base = (set == 0) ? ADDR_SET0 : ADDR_SET1;
    for (int t = 0; t < 8; t++) begin
      apb_write(base + 12'(4 * t), {5'($urandom), states[t]});
      shadow_state[set][t] = states[t];
    end
    apb_write(base + 12'h20, constant);
    shadow_constant[set] = constant;
  endtask

  static task automatic write_clear(input logic [31:0] colors [8]);
    for (int t = 0; t < 8; t++) begin
      apb_write(ADDR_CLEAR + 12'(4 * t), colors[t]);
      shadow_clear[t] = colors[t];
    end
  endtask

  // Commit groups, keeping the fragment port quiet around the point the core sees the request. In a
  // stream the port stays open up to the end of the COMMIT write. A beat taken in the core cycle after
  // the write still comes before the request reaches the core, so it keeps the old values.
  static task automatic commit(input int groups, input bit expect_error = 1'b0, input bit in_stream = 1'b0);
    bit fell;
    hold_frag = !in_stream;
    @(negedge core_clk);
    apb_write(ADDR_COMMIT, groups, expect_error);
    hold_frag = 1'b1;
    if (expect_error || (groups & 7) == 0) begin
      hold_frag = 1'b0;
      return;
    end
    for (int group = 0; group < 3; group++) begin
      if (!groups[group]) continue;
      if (group == GROUP_CLEAR) commit_clear = shadow_clear;
      else begin
        commit_state[group] = shadow_state[group];
        commit_constant[group] = shadow_constant[group];
      end
      switch_time[group] = apb_done_time + 6.0 * period_ns;
      switch_pending[group] = 1'b1;
    end

    // Check that frag_ready falls within five cycles of the write
    fell = 1'b0;
    while ($realtime < apb_done_time + 6.0 * period_ns) begin
      @(negedge core_clk);
      if (frag_ready === 1'b0) fell = 1'b1;
    end
    if (check_commit_timing && !fell)
      error($sformatf("frag_ready did not fall within five cycles of the commit of groups %b", groups[2:0]));
    hold_frag = 1'b0;
  endtask

  static task automatic read_status(output logic [31:0] status);
    apb_read(ADDR_STATUS, status);
  endtask

  static task automatic wait_not_pending(input int groups);
    logic [31:0] status;
    for (int poll = 0; poll < 2000; poll++) begin
      read_status(status);
      if ((status[4:1] & groups[3:0]) == 0) return;
    end
    error($sformatf("commit of groups %b still pending", groups[3:0]));
  endtask

  static task automatic commit_wait(input int groups);
    commit(groups);
    wait_not_pending(groups);
  endtask

  // Snapshot counters and compare the ones the model predicts
  static task automatic check_counters(input string what);
    logic [31:0] fragments, operations, stalls, busy;
    longint expected_fragments, expected_operations;
    wait_idle();
    expected_fragments = model_fragments;
    expected_operations = model_operations;
    commit_wait(1 << GROUP_SNAPSHOT);
    apb_read(ADDR_FRAGMENTS, fragments);
    apb_read(ADDR_OPERATIONS, operations);
    apb_read(ADDR_STALL_CYCLES, stalls);
    apb_read(ADDR_BUSY_CYCLES, busy);
    $display("[%s] %s: FRAGMENTS %0d, OPERATIONS %0d, STALL_CYCLES %0d, BUSY_CYCLES %0d", test_name, what,
             fragments, operations, stalls, busy);
    if (fragments !== 32'(expected_fragments))
      error($sformatf("FRAGMENTS is %0d, expected %0d", fragments, expected_fragments));
    if (operations !== 32'(expected_operations))
      error($sformatf("OPERATIONS is %0d, expected %0d", operations, expected_operations));
    if (expected_fragments != 0 && busy == 0) error("BUSY_CYCLES is 0 after BLEND traffic");
    if (stalls > busy) error("STALL_CYCLES exceeds BUSY_CYCLES");

    // Check that idle time and commands add no busy or stall cycle
    if (expected_fragments == last_snapshot_fragments && (busy !== last_busy || stalls !== last_stalls))
      error($sformatf("BUSY_CYCLES went from %0d to %0d and STALL_CYCLES from %0d to %0d with no BLEND accepted",
                      last_busy, busy, last_stalls, stalls));
    last_stalls = stalls;
    last_busy = busy;
    last_snapshot_fragments = expected_fragments;
  endtask

  // Traffic tasks

  static function automatic stream_beat_t stream_beat(input logic last, input logic [127:0] data);
    stream_beat_t beat;
    beat.last = last;
    beat.data = data;
    return beat;
  endfunction

  static task automatic send(input logic [287:0] beat);
    frag_queue.push_back(beat);
  endtask

  static function automatic logic [255:0] random_colors();
    logic [255:0] colors;
    for (int t = 0; t < 8; t++) colors[32*t +: 32] = $urandom;
    return colors;
  endfunction

  static task automatic queue_load(input int mask, input int kind = 0, input logic [31:0] fill = 32'h0);
    stream_beat_t beat;
    for (int t = 0; t < 8; t++) begin
      if (!mask[t]) continue;
      for (int index = 0; index < 128; index++) begin
        if (kind == 0) beat.data = {$urandom, $urandom, $urandom, $urandom};
        else beat.data = {4{fill}};
        beat.last = (index == 127);
        load_queue.push_back(beat);
      end
    end
    send(make_command(OP_LOAD, mask));
  endtask

  static task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  static task automatic wait_idle(input int limit = 20000);
    int cycles;
    cycles = 0;
    while (frag_queue.size() != 0 || load_queue.size() != 0 || flush_expected.size() != 0) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > limit) begin
        error($sformatf("traffic did not drain: %0d fragments, %0d load beats, %0d flush beats left",
                        frag_queue.size(), load_queue.size(), flush_expected.size()));
        frag_queue.delete();
        load_queue.delete();
        flush_expected.delete();
        flush_beats_left.delete();
        flush_running = 1'b0;
        load_assigned = 0;
        return;
      end
    end
    wait_cycles(16);
    if (flush_expected.size() != 0 || load_queue.size() != 0) error("traffic left over after drain");
  endtask

  static task automatic flush_check(input int mask = 8'hFF, input string what = "tile");
    send(make_command(OP_FLUSH, mask));
    wait_idle();
    $display("[%s] %s flushed and checked (targets %b), %0d errors so far", test_name, what, mask[7:0], errors);
  endtask

  static function automatic logic [26:0] make_state(input int enable, input int color_source, input int color_dest,
                                             input int alpha_source, input int alpha_dest, input int color_op,
                                             input int alpha_op, input int write_mask);
    return {4'(write_mask), 3'(alpha_op), 3'(color_op), 4'(alpha_dest), 4'(alpha_source),
            4'(color_dest), 4'(color_source), 1'(enable)};
  endfunction

  static function automatic logic [26:0] random_state();
    logic [26:0] state;
    state = 27'($urandom);
    if ($urandom_range(3, 0) != 0) state[26:23] = 4'hF;
    if ($urandom_range(7, 0) != 0) state[0] = 1'b1;
    return state;
  endfunction

  static task automatic program_sets(input logic [26:0] set0 [8], input logic [31:0] constant0,
                              input logic [26:0] set1 [8], input logic [31:0] constant1);
    write_set(0, set0, constant0);
    write_set(1, set1, constant1);
    commit_wait((1 << GROUP_SET0) | (1 << GROUP_SET1));
  endtask

  static task automatic program_random_sets();
    logic [26:0] set0 [8], set1 [8];
    int target, field;
    for (int t = 0; t < 8; t++) begin
      set0[t] = random_state();
      set1[t] = random_state();
    end

    // Enable code 14 in one field of each set, so that every random run blends with it
    target = $urandom_range(7, 0);
    field = $urandom_range(3, 0);
    set0[target][0] = 1'b1;
    set0[target][4 * field + 1 +: 4] = 4'd14;
    target = $urandom_range(7, 0);
    field = $urandom_range(3, 0);
    set1[target][0] = 1'b1;
    set1[target][4 * field + 1 +: 4] = 4'd14;
    program_sets(set0, $urandom, set1, $urandom);
  endtask

  static task automatic program_clear(input logic [31:0] colors [8]);
    write_clear(colors);
    commit_wait(1 << GROUP_CLEAR);
  endtask

  static function automatic logic [287:0] random_blend(input int quad_x_max = 15, input int quad_y_max = 7);
    int mask, rate;
    rate = $urandom_range(3, 0);
    mask = ($urandom_range(3, 0) == 0) ? $urandom_range(255, 0) : 8'hFF;
    return make_blend($urandom_range(quad_x_max, 0), $urandom_range(quad_y_max, 0), rate,
                      $urandom_range(1, 0), $urandom_range(1, 0), $urandom_range(15, 0), mask,
                      $urandom_range(1, 0), random_colors());
  endfunction

  // Reset sequences

  static task automatic core_reset_pulse(input int low_cycles, input real phase = 0.25);
    @(posedge core_clk);
    #(phase * period_ns);
    drive_core_rst_n = 1'b0;
    ->drive_update;
    wait_cycles(low_cycles);
    @(posedge core_clk);
    #(phase * period_ns);
    drive_core_rst_n = 1'b1;
    ->drive_update;
  endtask

  static task automatic startup();
    logic [31:0] id;
    int built_lanes;
    drive_core_rst_n = 1'b0;
    drive_apb_rst_n = 1'b0;
    ->drive_update;
    wait_cycles(8);
    repeat (4) @(posedge apb_clk);
    #(0.3 * period_ns);
    drive_core_rst_n = 1'b1;
    ->drive_update;
    #2.3;
    drive_apb_rst_n = 1'b1;
    ->drive_update;
    wait (core_release_edges >= 4 && apb_release_edges >= 4);
    @(negedge core_clk);
    model_core_reset();
    armed = 1'b1;
    apb_read(ADDR_ID, id);
    lanes = id[3:0];
    $display("[%s] seed %0d, core_clk period %0.3f ns, ID %h, LANES %0d", test_name, seed, period_ns, id, lanes);
    // Revision C reads REVISION 2 in bits 7:4, where release 1.5 read zero and the ECO 2 level 1
    if (id[31:8] !== 24'h0 || id[7:4] !== REVISION || lanes < 3 || lanes > 6) error($sformatf("ID reads %h", id));

    // Check the ID against the lane count of the build, where +lanes gives it
    if ($value$plusargs("lanes=%d", built_lanes) && lanes != built_lanes)
      error($sformatf("ID reads LANES %0d, the bench was built for %0d", lanes, built_lanes));
  endtask


    `include "rop_blender_tests.svh"

  endclass

  // Copy drive values from module code, since pin writes made inside class methods do not wake the design's combinational logic in Verilator
  always @(drive_update) begin
    core_rst_n = drive_core_rst_n;
    apb_rst_n = drive_apb_rst_n;
    test_mode = drive_test_mode;
    frag_valid = drive_frag_valid;
    frag_data = drive_frag_data;
    ld_tvalid = drive_ld_tvalid;
    ld_tdata = drive_ld_tdata;
    ld_tlast = drive_ld_tlast;
    fl_tready = drive_fl_tready;
    apb_psel = drive_apb_psel;
    apb_penable = drive_apb_penable;
    apb_pwrite = drive_apb_pwrite;
    apb_paddr = drive_apb_paddr;
    apb_pwdata = drive_apb_pwdata;
  end

  // Clocks
  initial begin
    int period_ps, high_ps;
    real apb_phase_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    apb_phase_ns = 1.0 + real'($urandom_range(700, 0)) / 100.0;
    fork
      forever begin
        #(real'(period_ps - high_ps) / 1000.0) core_clk = 1'b1;
        #(real'(high_ps) / 1000.0) core_clk = 1'b0;
      end
      begin
        #(apb_phase_ns);
        forever begin
          #5.0 apb_clk = 1'b1;
          #5.0 apb_clk = 1'b0;
        end
      end
    join_none
  end

  always @(posedge core_clk) begin
    edge_count++;
    if (core_rst_n !== 1'b1) begin
      core_reset_edges++;
      core_release_edges = 0;
    end else begin
      core_reset_edges = 0;
      if (core_release_edges < 1000) core_release_edges++;
    end

    // Restart the settling time of STATUS until the core runs again after a reset
    if (bench::core_in_reset()) status_settle_time = $realtime;
  end

  always @(posedge apb_clk) begin
    if (apb_rst_n !== 1'b1) begin
      apb_reset_edges++;
      apb_release_edges = 0;
    end else begin
      apb_reset_edges = 0;
      if (apb_release_edges < 1000) apb_release_edges++;
    end
  end

  initial bench::model_core_reset();

  always @(negedge core_rst_n) if (armed) bench::model_core_reset();

  initial forever begin
    @(negedge core_clk);
    bench::core_step();
    if (errors >= 20) bench::finish_bench();
  end


  // APB reset window check, which test_mode shortens to the time the pin is low
  initial forever begin
    @(negedge apb_clk);
    if (test_mode ? (apb_rst_n !== 1'b1 && apb_reset_edges >= 1)
                  : ((apb_rst_n !== 1'b1 && apb_reset_edges >= 2) || (apb_rst_n === 1'b1 && apb_release_edges <= 3))) begin
      if (apb_pready !== 1'b0) bench::error($sformatf("apb_pready is %b inside the APB reset window", apb_pready));
      if (apb_pslverr !== 1'b0) bench::error($sformatf("apb_pslverr is %b inside the APB reset window", apb_pslverr));
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    case (test_name)
      "workload", "blend_ops", "banks", "hazards": watchdog_us = 300.0;
      default: watchdog_us = 120.0;
    endcase
    void'($value$plusargs("watchdog_us=%f", watchdog_us));

    // Stop a hung run
    fork
      begin
        #(watchdog_us * 1000.0);
        bench::error($sformatf("watchdog expired after %0.1f us", watchdog_us));
        bench::finish_bench();
      end
    join_none

    bench::startup();
    case (test_name)
      "registers":  bench::test_registers();
      "blend_ops":  bench::test_blend_ops();
      "rates":      bench::test_rates();
      "hazards":    bench::test_hazards();
      "banks":      bench::test_banks();
      "commands":   bench::test_commands();
      "commit":     bench::test_commit();
      "core_reset": bench::test_core_reset();
      "apb_reset":  bench::test_apb_reset();
      "latency":    bench::test_latency();
      "workload":   bench::test_workload();
      "quad_rate":  bench::test_quad_rate();
      default:      bench::error($sformatf("unknown test %s", test_name));
    endcase
    bench::wait_idle();
    bench::finish_bench();
  end

endmodule

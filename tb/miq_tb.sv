`timescale 1ns/1ps

// Self-checking top-level testbench of miq
module miq_tb;
  import miq_pkg::*;
  import miq_model_pkg::*;
  import miq_stim_pkg::*;
  import miq_scoreboard_pkg::*;

  // Inputs change this long after their sampling edge, so netlist simulation sees them settled.
  localparam real CORE_DRIVE_NS = 0.1;
  localparam real CFG_DRIVE_NS = 1.0;
  localparam real CFG_PERIOD_NS = 10.0;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  core_in_t core_pins = '0;
  cfg_in_t  cfg_pins = '0;

  logic                            disp_ready;
  logic [PORTS-1:0]                iss_valid;
  logic [PORTS*ENTRY_BITS-1:0]     iss_entry;
  logic [PORTS*PAYLOAD_BITS-1:0]   iss_payload;
  logic                            cfg_ack;
  logic [CFG_DATA_BITS-1:0]        cfg_rdata;
  logic                            scan_en = 1'b0;
  logic                            scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0]          scan_in = '0;
  logic [SCAN_CHAINS-1:0]          scan_out;

  miq dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_cfg         (clk_cfg),
    .rst_cfg_n       (rst_cfg_n),
    .disp_valid      (core_pins.disp_valid),
    .disp_ready      (disp_ready),
    .disp_payload    (core_pins.disp_payload),
    .disp_base_tag   (core_pins.disp_base_tag),
    .disp_base_ready (core_pins.disp_base_ready),
    .disp_port       (core_pins.disp_port),
    .disp_pc         (core_pins.disp_pc),
    .iss_valid       (iss_valid),
    .iss_entry       (iss_entry),
    .iss_payload     (iss_payload),
    .wake_valid      (core_pins.wake_valid),
    .wake_tag        (core_pins.wake_tag),
    .sta_valid       (core_pins.sta_valid),
    .sta_index       (core_pins.sta_index),
    .viol_valid      (core_pins.viol_valid),
    .viol_pc         (core_pins.viol_pc),
    .viol_distance   (core_pins.viol_distance),
    .flush_valid     (core_pins.flush_valid),
    .flush_rob_id    (core_pins.flush_rob_id),
    .flush_sq_index  (core_pins.flush_sq_index),
    .cfg_req         (cfg_pins.req),
    .cfg_write       (cfg_pins.write),
    .cfg_addr        (cfg_pins.addr),
    .cfg_wdata       (cfg_pins.wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  miq_model      model;
  miq_stim       stim;
  miq_scoreboard board;

  string  test_name;
  longint seed;
  real    period_ns;
  longint cycle_limit;
  bit     started;
  bit     model_only;
  bit     trace;
  bit     core_went_low;
  bit     cfg_went_low;
  bit     core_judge;
  bit     cfg_judge;
  longint core_released_edge;
  event   core_tick;
  event   cfg_tick;

  // register port driver
  bit                     cfg_busy;
  bit                     cfg_seen_ack;
  bit                     cfg_done;
  bit [CFG_DATA_BITS-1:0] cfg_result;
  cfg_in_t                cfg_queue [$];
  longint                 cfg_synced_edge;

  // ------------------------------------------------------------------
  // failure

  bit failed;

  function automatic void fail(string text);
    if (failed) return;
    failed = 1'b1;
    $display("BENCH FAIL test %s edge %0d (%0t): %s", test_name, model == null ? 0 : model.edge_count, $realtime, text);
    $finish;
  endfunction

  // ------------------------------------------------------------------
  // clocks

  initial begin : clocks
    int period_ps;
    int high_ps;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    #1.0;
    fork
      forever begin
        clk_core = 1'b1;
        #(real'(high_ps) / 1000.0);
        clk_core = 1'b0;
        #(real'(period_ps - high_ps) / 1000.0);
      end
      begin
        #0.37;
        forever begin
          clk_cfg = 1'b1;
          #(CFG_PERIOD_NS / 2.0);
          clk_cfg = 1'b0;
          #(CFG_PERIOD_NS / 2.0);
        end
      end
    join
  end

  always @(negedge rst_core_n) core_went_low = 1'b1;
  always @(negedge rst_cfg_n) cfg_went_low = 1'b1;

  // a reset pin that changes between clock edges must not move a port output before the next edge
  logic                   ports_core_seen;
  logic [PORTS-1:0]       ports_iss_seen;
  logic                   ports_ack_seen;

  always @(rst_core_n) begin
    if (started && core_judge) begin
      #0.01;
      if (disp_ready !== ports_core_seen || iss_valid !== ports_iss_seen)
        fail("disp_ready or iss_valid changed between clk_core edges when rst_core_n changed");
    end
  end

  always @(rst_cfg_n) begin
    if (started && cfg_judge) begin
      #0.01;
      if (cfg_ack !== ports_ack_seen) fail("cfg_ack changed between clk_cfg edges when rst_cfg_n changed");
    end
  end

  // ------------------------------------------------------------------
  // clk_core: model step at the edge, then compare and drive

  always @(posedge clk_core) begin
    if (started) core_edge();
  end

  task automatic core_edge();
    bit pin_low;
    core_out_t expected;
    core_out_t seen;
    pin_low = !rst_core_n;
    model.core_edge(core_pins, pin_low, core_went_low || pin_low);
    core_went_low = 1'b0;
    if (core_pins.flush_valid && model.core_rst_q) board.note_flush(model.edge_count, core_pins.flush_rob_id);
    if (model.error != "") fail(model.error);
    if (!rst_core_n) core_released_edge = -1;
    else if (core_released_edge < 0) core_released_edge = model.edge_count;
    #(CORE_DRIVE_NS);

    seen.disp_ready = disp_ready;
    seen.iss_valid = iss_valid;
    seen.iss_entry = iss_entry;
    seen.iss_payload = iss_payload;
    seen.iss_defined = '0;
    expected = model.core_outputs();
    // without the design, the model stands in for it and takes its configuration 20 edges in
    if (model_only) begin
      if (model.may_load() && core_released_edge >= 0 && model.edge_count - core_released_edge == 20) begin
        model.mark_loaded(model.edge_count - 1);
        expected = model.core_outputs();
      end
      seen = expected;
    end
    if (core_judge && seen.disp_ready && !expected.disp_ready && model.may_load()) begin
      model.mark_loaded(model.edge_count - 1);
      if (model.error != "") fail(model.error);
      expected = model.core_outputs();
    end
    if (core_judge && !model.loaded && core_released_edge >= 0 && model.edge_count - core_released_edge > 400)
      fail($sformatf("disp_ready did not rise within 400 cycles of the core reset ending (%0d clk_cfg edges, register port %s reset)", model.cfg_edge_count, model.cfg_rst_q ? "out of" : "in"));
    ports_core_seen = disp_ready;
    ports_iss_seen = iss_valid;
    board.core_cycle(model.edge_count, seen, expected, pin_low, core_judge);
    if (board.error != "") fail(board.error);

    core_pins = stim.next(model.edge_count, expected.disp_ready, expected);
    if (trace) show(seen, expected);
    if (model.edge_count > cycle_limit) fail($sformatf("watchdog: no verdict after %0d cycles", cycle_limit));
    -> core_tick;
  endtask

  // one line per cycle: what the pins carry into the next edge, and the issue pins now
  function automatic void show(core_out_t seen, core_out_t expected);
    string text;
    text = $sformatf("edge %0d ready %0d/%0d held %0d:", model.edge_count, seen.disp_ready, expected.disp_ready, model.occupancy());
    for (int s = 0; s < SLOTS; s++) begin
      if (core_pins.disp_valid[s])
        text = {text, $sformatf(" s%0d=op%0d/p%0d/t%0d%s/sq%0d", s, core_pins.disp_payload[s*PAYLOAD_BITS+16 +: 32],
                                core_pins.disp_port[s*PORT_BITS +: PORT_BITS], core_pins.disp_base_tag[s*TAG_BITS +: TAG_BITS],
                                core_pins.disp_base_ready[s] ? "r" : "", core_pins.disp_payload[s*PAYLOAD_BITS+10 +: 6])};
    end
    for (int b = 0; b < WAKE_BUSES; b++)
      if (core_pins.wake_valid[b]) text = {text, $sformatf(" w%0d", core_pins.wake_tag[b*TAG_BITS +: TAG_BITS])};
    for (int b = 0; b < STA_BUSES; b++)
      if (core_pins.sta_valid[b]) text = {text, $sformatf(" a%0d", core_pins.sta_index[b*SQ_BITS +: SQ_BITS])};
    if (core_pins.viol_valid) text = {text, $sformatf(" v%0h/%0d", core_pins.viol_pc, core_pins.viol_distance)};
    if (core_pins.flush_valid) text = {text, $sformatf(" F%0d/%0d", core_pins.flush_rob_id, core_pins.flush_sq_index)};
    text = {text, " |"};
    for (int p = 0; p < PORTS; p++) begin
      if (seen.iss_valid[p]) text = {text, $sformatf(" i%0d=op%0d/e%0d", p, seen.iss_payload[p*PAYLOAD_BITS+16 +: 32], seen.iss_entry[p*ENTRY_BITS +: ENTRY_BITS])};
      if (seen.iss_valid[p] != expected.iss_valid[p] || (expected.iss_valid[p] && seen.iss_payload[p*PAYLOAD_BITS +: PAYLOAD_BITS] != expected.iss_payload[p*PAYLOAD_BITS +: PAYLOAD_BITS]))
        text = {text, $sformatf(" (model i%0d=%0d op%0d/e%0d)", p, expected.iss_valid[p], expected.iss_payload[p*PAYLOAD_BITS+16 +: 32], expected.iss_entry[p*ENTRY_BITS +: ENTRY_BITS])};
    end
    $display("%s", text);
  endfunction

  // ------------------------------------------------------------------
  // clk_cfg: the same for the register port

  always @(posedge clk_cfg) begin
    if (started) cfg_edge();
  end

  task automatic cfg_edge();
    bit pin_low;
    bit changed;
    bit clear;
    cfg_out_t expected;
    cfg_out_t seen;
    pin_low = !rst_cfg_n;
    changed = model.cfg_edge(cfg_pins, pin_low, cfg_went_low || pin_low, clear);
    cfg_went_low = 1'b0;
    if (changed && model.loaded) model.core_cfg_begin(clear);
    #(CFG_DRIVE_NS);

    seen.ack = cfg_ack;
    seen.rdata = cfg_rdata;
    seen.rdata_care = '1;
    expected = model.cfg_outputs();
    if (model_only) begin
      seen = expected;
      if (!cfg_pins.write && cfg_pins.addr == 4'h2 && expected.ack && model.cfg_edge_count > model.synced_zero_until + 2) seen.rdata[0] = 1'b1;
    end
    if (trace)
      $display("cfg edge %0d rst %0d/%0d req %0d write %0d addr %0h | ack %0d/%0d rdata %08h/%08h",
               model.cfg_edge_count, rst_cfg_n, model.cfg_rst_q, cfg_pins.req, cfg_pins.write, cfg_pins.addr,
               seen.ack, expected.ack, seen.rdata, expected.rdata);
    ports_ack_seen = cfg_ack;
    board.cfg_cycle(seen, expected, pin_low, cfg_judge);
    if (board.error != "") fail(board.error);

    // the requester: a transfer completes at the edge after the one that raised cfg_ack
    if (cfg_busy && cfg_seen_ack) begin
      cfg_busy = 1'b0;
      cfg_seen_ack = 1'b0;
      cfg_done = 1'b1;
      cfg_pins.req = 1'b0;
    end
    else if (cfg_busy && seen.ack) begin
      cfg_seen_ack = 1'b1;
      cfg_result = seen.rdata;
      if (!cfg_pins.write && cfg_pins.addr == 4'h2 && seen.rdata[0]) begin
        cfg_synced_edge = model.edge_count;
        model.synced_known = 1'b1;
        model.core_cfg_commit();
        if (model.error != "") fail(model.error);
      end
    end
    if (!cfg_busy && cfg_queue.size() > 0) begin
      cfg_pins = cfg_queue.pop_front();
      cfg_pins.req = 1'b1;
      cfg_busy = 1'b1;
      cfg_done = 1'b0;
    end
    -> cfg_tick;
  endtask

  task automatic cfg_access(bit write, bit [CFG_ADDR_BITS-1:0] addr, bit [CFG_DATA_BITS-1:0] wdata,
                            output bit [CFG_DATA_BITS-1:0] rdata);
    cfg_in_t request;
    request.req = 1'b1;
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    wait (!cfg_busy && cfg_queue.size() == 0);
    cfg_done = 1'b0;
    cfg_queue.push_back(request);
    @(cfg_tick);
    wait (cfg_done);
    rdata = cfg_result;
  endtask

  task automatic cfg_write(bit [CFG_ADDR_BITS-1:0] addr, bit [CFG_DATA_BITS-1:0] wdata);
    bit [CFG_DATA_BITS-1:0] ignored;
    cfg_access(1'b1, addr, wdata, ignored);
  endtask

  task automatic cfg_read(bit [CFG_ADDR_BITS-1:0] addr, output bit [CFG_DATA_BITS-1:0] rdata);
    cfg_access(1'b0, addr, '0, rdata);
  endtask

  // Two writes with cfg_req held high after the first acknowledge, so the block takes the second
  // two clk_cfg edges after the first. Gives the clk_core edge count at each completion.
  task automatic cfg_write_pair(bit [CFG_ADDR_BITS-1:0] first_addr, bit [CFG_DATA_BITS-1:0] first_data,
                                bit [CFG_ADDR_BITS-1:0] second_addr, bit [CFG_DATA_BITS-1:0] second_data,
                                output longint first_done, output longint second_done);
    cfg_in_t request;
    request.req = 1'b1;
    request.write = 1'b1;
    request.addr = first_addr;
    request.wdata = first_data;
    wait (!cfg_busy && cfg_queue.size() == 0);
    cfg_done = 1'b0;
    cfg_queue.push_back(request);
    request.addr = second_addr;
    request.wdata = second_data;
    cfg_queue.push_back(request);
    @(cfg_tick);
    wait (cfg_queue.size() == 0);
    first_done = model.edge_count;
    wait (cfg_done);
    second_done = model.edge_count;
  endtask

  // reads STATUS until SYNCED, after which the model takes the new values
  task automatic cfg_sync();
    bit [CFG_DATA_BITS-1:0] status;
    for (int i = 0; i < 40; i++) begin
      cfg_read(4'h2, status);
      if (status[0]) return;
    end
    fail("STATUS.SYNCED stayed 0 for 40 reads");
  endtask

  // ------------------------------------------------------------------
  // helpers for tests

  task automatic cycles(int count);
    repeat (count) @(core_tick);
  endtask

  // edge at which a group pushed now is first on the pins
  function automatic longint next_edge();
    return model.edge_count + 2;
  endfunction

  task automatic wait_accepted(int unsigned serial, int limit);
    for (int i = 0; i < limit; i++) begin
      if (model.ops.exists(serial)) return;
      @(core_tick);
    end
    fail($sformatf("op %0d was not accepted within %0d cycles", serial, limit));
  endtask

  task automatic wait_issued(int unsigned serial, int limit);
    for (int i = 0; i < limit; i++) begin
      if (board.seen_issued.exists(serial)) return;
      @(core_tick);
    end
    fail($sformatf("op %0d did not issue within %0d cycles", serial, limit));
  endtask

  // every op accepted so far issues or is killed, and the sender has nothing left
  task automatic drain(int limit);
    string lost;
    stim.drain();
    for (int i = 0; i < limit; i++) begin
      @(core_tick);
      stim.drain();
      if (stim.idle() && model.live_ops() == 0 && model.occupancy() == 0 && board.lost_ops() == "") begin
        cycles(8);
        stim.draining = 1'b0;
        return;
      end
    end
    lost = board.lost_ops();
    fail($sformatf("drain: after %0d cycles %0d ops are live in the model, %0d entries held; %s", limit,
                   model.live_ops(), model.occupancy(), lost == "" ? "none lost at the pins" : lost));
  endtask

  function automatic op_t load_op(int port, int tag, bit [PC_BITS-1:0] pc);
    return stim.make_op(2'(port), TAG_BITS'(tag), pc);
  endfunction

  function automatic op_t store_op(int tag);
    return stim.make_op(STORE_PORT[1:0], TAG_BITS'(tag), '0);
  endfunction

  function automatic int pending_tag();
    int tag;
    tag = stim.claim_tag();
    if (tag < 0) fail("bench: no free tag");
    return tag;
  endfunction

  function automatic int ready_tag();
    return int'(stim.ready_tag());
  endfunction

  function automatic void push(group_t group);
    stim.waiting.push_back(group);
  endfunction

  function automatic void empty_group(output group_t group);
    for (int s = 0; s < SLOTS; s++) group.op[s].valid = 1'b0;
  endfunction

  // fills the queue with loads whose tags are never woken until release; returns their tags
  task automatic fill_queue(int count, output int tags [$]);
    group_t group;
    int placed;
    tags.delete();
    placed = 0;
    while (placed < count) begin
      empty_group(group);
      for (int s = 0; s < SLOTS && placed < count; s++) begin
        int tag;
        tag = pending_tag();
        tags.push_back(tag);
        group.op[s] = load_op(placed % 2, tag, stim.pick_pc(1'b0));
        placed++;
      end
      push(group);
    end
    while (stim.waiting.size() > 0 || stim.holding) @(core_tick);
    cycles(3);
  endtask

  // trains a program counter so that it predicts with the given distance
  task automatic train_pc(bit [PC_BITS-1:0] pc, bit [DIST_BITS-1:0] distance, int times);
    for (int i = 0; i < times; i++) stim.schedule_viol(pc, distance, next_edge() + i);
    cycles(times + 3);
  endtask

  // ------------------------------------------------------------------
  // reset and start

  task automatic core_reset_pulse(int length);
    // asserted and released in the middle of a clk_core cycle
    @(posedge clk_core);
    #(period_ns / 2.0);
    rst_core_n = 1'b0;
    repeat (length) @(posedge clk_core);
    #(period_ns / 2.0);
    rst_core_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(int length);
    @(posedge clk_cfg);
    #(CFG_PERIOD_NS / 2.0);
    rst_cfg_n = 1'b0;
    repeat (length) @(posedge clk_cfg);
    #(CFG_PERIOD_NS / 2.0);
    rst_cfg_n = 1'b1;
  endtask

  task automatic wait_loaded(int limit);
    for (int i = 0; i < limit; i++) begin
      if (model.loaded) return;
      @(core_tick);
    end
    fail($sformatf("disp_ready did not rise within %0d cycles", limit));
  endtask

  task automatic start();
    started = 1'b1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (3) @(posedge clk_cfg);
    core_judge = 1'b1;
    cfg_judge = 1'b1;
    if ($test$plusargs("core_first")) begin
      @(posedge clk_core);
      #(period_ns / 2.0);
      rst_core_n = 1'b1;
      repeat (3) @(posedge clk_cfg);
      #(CFG_PERIOD_NS / 2.0);
      rst_cfg_n = 1'b1;
    end
    else begin
      #(CFG_PERIOD_NS / 2.0);
      rst_cfg_n = 1'b1;
      repeat (4) @(posedge clk_core);
      #(period_ns / 2.0);
      rst_core_n = 1'b1;
    end
    wait_loaded(600);
    cycles(4);
  endtask

  // ------------------------------------------------------------------
  // tests

  `include "miq_tb_tests.svh"

  initial begin : main
    failed = 1'b0;
    started = 1'b0;
    core_judge = 1'b0;
    cfg_judge = 1'b0;
    core_went_low = 1'b0;
    cfg_went_low = 1'b0;
    core_released_edge = -1;
    cfg_busy = 1'b0;
    cfg_seen_ack = 1'b0;
    cfg_done = 1'b0;
    cfg_synced_edge = -1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    model_only = $test$plusargs("model_only");
    trace = $test$plusargs("trace");
    cycle_limit = 60000;
    model = new();
    stim = new(model, seed);
    board = new(model);
    #0.5;
    start();
    run_test();
    if (model.error != "") fail(model.error);
    $display("FIGURE cycles %0d", model.edge_count);
    $display("summary: %0d issues, %0d latency checks (worst %0d), %0d flushes, %0d wakeups, %0d resolutions, %0d violations",
             board.issues, board.latency_checked, board.latency_worst, stim.flushes, stim.wakes_sent, stim.resolves_sent, stim.viols_sent);
    $display("summary: %0d dependence edges, %0d stalled edges, %0d ops made ready by the sticky bit, %0d reset-closed cycles checked",
             model.edges_set, model.stall_edges, model.sticky_uses, board.closed_checks);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule

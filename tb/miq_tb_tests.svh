// Tests of miq_tb, selected by +test=NAME

task automatic run_test();
  case (test_name)
    "workload": test_workload();
    "virus": test_virus();
    "random": test_random();
    "directed": test_directed();
    "full": test_full();
    "reset_core": test_reset_core();
    "reset_cfg": test_reset_cfg();
    "cfg": test_cfg();
    "cfg_clear": test_cfg_clear();
    "cfg_transfer": begin
      test_cfg_transfer();
      test_cfg_decay_write();
      test_cfg_transfer_decay();
    end
    default: fail($sformatf("unknown test %s", test_name));
  endcase
endtask

// ----------------------------------------------------------------------
// workload: every port supplied every cycle, no dependence edges

task automatic test_workload();
  int length;
  length = 6000;
  stim.knobs = '{dispatch_pct: 100, slots_min: 4, slots_max: 4, hole_pct: 0, store_pct: 0, pending_pct: 25,
                 wake_min: 0, wake_max: 4, long_wake_pct: 0, long_wake_max: 0, resolve_min: 2, resolve_max: 6, viol_pct: 0, hot_pct: 0,
                 flush_permille: 0, flush_all_pct: 0, extra_wake_pct: 30, rob_gap_max: 2, refresh: 1, balance: 1};
  stim.generate_ops = 1'b1;
  cycles(400);
  board.window_open = 1'b1;
  cycles(length);
  board.window_open = 1'b0;
  stim.generate_ops = 1'b0;
  drain(2000);
  $display("FIGURE sustained_issues_per_cycle %0.3f", real'(board.window_issues) / real'(board.window_cycles));
endtask

// ----------------------------------------------------------------------
// virus: three grants, six matching wakeups, two resolutions and a violation every cycle

task automatic test_virus();
  int length;
  length = 8000;
  stim.knobs = '{dispatch_pct: 100, slots_min: 4, slots_max: 4, hole_pct: 0, store_pct: 0, pending_pct: 100,
                 wake_min: 4, wake_max: 9, long_wake_pct: 0, long_wake_max: 0, resolve_min: 2, resolve_max: 2, viol_pct: 0, hot_pct: 100,
                 flush_permille: 0, flush_all_pct: 0, extra_wake_pct: 0, rob_gap_max: 1, refresh: 0, balance: 1};
  // a cut-down virus for showing that the window check fails
  void'($value$plusargs("virus_wake_buses=%d", stim.virus_wake_buses));
  stim.virus = 1'b1;
  stim.generate_ops = 1'b1;

  // The window opens once the predictor is trained and the queue is full of ops that use it.
  while (!stim.virus_full()) begin
    @(core_tick);
    if (model.edge_count > 2000) fail("virus: the queue did not fill with the virus's ops within 2000 cycles");
  end
  $display("FIGURE virus_start_ns %0.1f", $realtime);
  board.window_open = 1'b1;
  stim.virus_counting = 1'b1;
  repeat (length) begin
    @(core_tick);
    if (stim.virus_short != "") fail(stim.virus_short);
  end
  board.window_open = 1'b0;
  stim.virus_counting = 1'b0;
  $display("FIGURE virus_end_ns %0.1f", $realtime);
  $display("%s", stim.virus_report());
  stim.virus = 1'b0;
  stim.generate_ops = 1'b0;
  drain(2000);
endtask

// A register write that changes prediction reaches the core at an edge the pins don't fix, so loads
// that could predict and violations pause until STATUS.SYNCED says the core has it.
task automatic quiet_write(bit [CFG_ADDR_BITS-1:0] addr, bit [CFG_DATA_BITS-1:0] data);
  stim.predictor_quiet = 1'b1;
  while (stim.holding_hot()) @(core_tick);
  cycles(2);
  cfg_write(addr, data);
  cfg_sync();
  stim.predictor_quiet = 1'b0;
endtask

// ----------------------------------------------------------------------
// random: mixed traffic, stalls, flushes, events and register accesses

task automatic test_random();
  int length;
  bit [CFG_DATA_BITS-1:0] data;
  length = 8000;
  stim.knobs = '{dispatch_pct: stim.range(50, 100), slots_min: 1, slots_max: 4, hole_pct: stim.range(0, 40),
                 store_pct: stim.range(20, 45), pending_pct: stim.range(40, 80), wake_min: 0, wake_max: stim.range(6, 40),
                 long_wake_pct: stim.range(20, 40), long_wake_max: stim.range(60, 200), resolve_min: 1, resolve_max: stim.range(3, 30), viol_pct: stim.range(5, 25), hot_pct: stim.range(30, 80),
                 flush_permille: stim.range(2, 8), flush_all_pct: 15, extra_wake_pct: 30, rob_gap_max: stim.range(1, 3),
                 refresh: stim.chance(50), balance: 0};
  $display("random: seed %0d, dispatch %0d%%, holes %0d%%, stores %0d%%, pending %0d%%, wake delay up to %0d (%0d%% up to %0d), resolution delay up to %0d, violations %0d%%, flushes %0d per mille, %s sender",
           seed, stim.knobs.dispatch_pct, stim.knobs.hole_pct, stim.knobs.store_pct, stim.knobs.pending_pct, stim.knobs.wake_max, stim.knobs.long_wake_pct, stim.knobs.long_wake_max,
           stim.knobs.resolve_max, stim.knobs.viol_pct, stim.knobs.flush_permille, stim.knobs.refresh ? "refreshing" : "holding");
  stim.generate_ops = 1'b1;
  fork
    begin
      // bursts in which every op waits long, so the queue fills and dispatch stalls
      knobs_t usual;
      usual = stim.knobs;
      for (int done = 0; done < length; ) begin
        int calm;
        int burst;
        calm = stim.range(300, 700);
        burst = stim.range(100, 250);
        cycles(calm);
        stim.knobs.dispatch_pct = 100;
        stim.knobs.slots_min = 3;
        stim.knobs.pending_pct = 90;
        stim.knobs.wake_min = 60;
        stim.knobs.wake_max = 160;
        stim.knobs.long_wake_pct = 0;
        cycles(burst);
        stim.knobs = usual;
        done += calm + burst;
      end
    end
    begin
      // register traffic beside the core
      for (int i = 0; i < 6; i++) begin
        int pause;
        pause = stim.range(50, 500);
        cycles(pause);
        case (stim.range(0, 3))
          0: cfg_read(4'(stim.range(0, 15)), data);
          1: begin
            quiet_write(4'h0, 32'h1);
          end
          2: begin
            // a clear, then training starts again
            quiet_write(4'h0, 32'h3);
          end
          default: begin
            quiet_write(4'h0, 32'h0);
            cycles(stim.range(50, 200));
            quiet_write(4'h0, 32'h1);
          end
        endcase
      end
    end
  join
  stim.generate_ops = 1'b0;
  drain(3000);
endtask

// ----------------------------------------------------------------------
// full: queue held full with dispatch offered every cycle (R1)

task automatic test_full();
  stim.knobs = '{dispatch_pct: 100, slots_min: 2, slots_max: 4, hole_pct: 20, store_pct: 25, pending_pct: 100,
                 wake_min: 30, wake_max: 400, long_wake_pct: 0, long_wake_max: 0, resolve_min: 1, resolve_max: 8, viol_pct: 5, hot_pct: 30,
                 flush_permille: 0, flush_all_pct: 0, extra_wake_pct: 10, rob_gap_max: 1, refresh: 0, balance: 0};
  stim.generate_ops = 1'b1;
  for (int i = 0; i < 30; i++) begin
    cycles(100);
    if (model.occupancy() < ENTRIES - 8) $display("full: %0d entries held at edge %0d", model.occupancy(), model.edge_count);
  end
  stim.generate_ops = 1'b0;
  drain(3000);
endtask

// ----------------------------------------------------------------------
// reset_core: the core reset alone, in mid-traffic, with dispatch and events right after it

task automatic test_reset_core();
  bit [CFG_DATA_BITS-1:0] data;
  stim.knobs = '{dispatch_pct: 90, slots_min: 1, slots_max: 4, hole_pct: 20, store_pct: 30, pending_pct: 40,
                 wake_min: 0, wake_max: 30, long_wake_pct: 0, long_wake_max: 0, resolve_min: 1, resolve_max: 10, viol_pct: 10, hot_pct: 50,
                 flush_permille: 5, flush_all_pct: 10, extra_wake_pct: 30, rob_gap_max: 3, refresh: 1, balance: 0};
  cfg_sync();
  for (int round = 0; round < 3; round++) begin
    int unsigned first_serial;
    group_t group;
    stim.generate_ops = 1'b1;
    cycles(stim.range(300, 600));

    // reset with traffic still offered; the model checks that nothing transfers
    fork
      core_reset_pulse(12 + 5 * round);
      begin
        @(negedge rst_core_n);
        @(posedge clk_core);
        @(core_tick);
        // the block is in reset from here: the sender starts over, with a group and events on the pins
        stim.generate_ops = 1'b0;
        stim.restart();
        for (int i = 0; i < 8; i++) stim.schedule_viol(stim.hot_pc[1], 6'd0, next_edge() + 2 * i);
        // a group offered all through the reset, taken once disp_ready rises
        first_serial = stim.next_serial;
        empty_group(group);
        group.op[0] = load_op(0, ready_tag(), stim.hot_pc[0]);
        group.op[1] = store_op(ready_tag());
        group.op[2] = load_op(1, ready_tag(), stim.hot_pc[1]);
        push(group);
      end
    join
    // wakeups and violations in the cycles right after the release are ignored or count
    for (int i = 0; i < 6; i++) begin
      stim.schedule_wake(stim.range(0, 1023), next_edge() + i);
      stim.schedule_viol(stim.hot_pc[2], 6'd1, next_edge() + i);
    end
    wait_loaded(400);
    wait_issued(first_serial, 20);
    cfg_read(4'h2, data);
    if (!data[0]) fail("STATUS.SYNCED fell after a core reset");
  end
  stim.generate_ops = 1'b1;
  cycles(400);
  stim.generate_ops = 1'b0;
  drain(3000);
endtask

// ----------------------------------------------------------------------
// reset_cfg: the register-port reset alone, while the core runs and transfers are under way

task automatic test_reset_cfg();
  bit [CFG_DATA_BITS-1:0] data;
  stim.knobs = '{dispatch_pct: 90, slots_min: 1, slots_max: 4, hole_pct: 20, store_pct: 30, pending_pct: 40,
                 wake_min: 0, wake_max: 30, long_wake_pct: 0, long_wake_max: 0, resolve_min: 1, resolve_max: 10, viol_pct: 15, hot_pct: 60,
                 flush_permille: 3, flush_all_pct: 10, extra_wake_pct: 30, rob_gap_max: 3, refresh: 1, balance: 0};
  stim.generate_ops = 1'b1;
  cycles(200);

  // one clear before the resets, which none of them may repeat
  quiet_write(4'h0, 32'h3);
  cycles(300);

  for (int round = 0; round < 3; round++) begin
    // a change that the reset takes back: PRED_EN off
    if (round == 1) begin
      quiet_write(4'h0, 32'h0);
      cycles(200);
    end

    // the reset values reach the core at an edge the pins don't fix
    stim.predictor_quiet = 1'b1;
    while (stim.holding_hot()) @(core_tick);
    cycles(2);

    // reset in the middle of back-to-back reads, the request held through it
    fork
      begin
        for (int i = 0; i < 6; i++) cfg_read(4'(i % 3), data);
      end
      begin
        repeat (3 + round) @(posedge clk_cfg);
        cfg_reset_pulse(3 + round);
      end
    join
    // an access in the first cycle after the release
    cfg_read(4'h0, data);
    if (data != 32'h1) fail($sformatf("CTRL reads %08h after the register-port reset", data));
    cfg_read(4'h1, data);
    if (data != 32'h400) fail($sformatf("DECAY reads %08h after the register-port reset", data));
    cfg_sync();
    stim.predictor_quiet = 1'b0;
    cycles(400);
  end
  stim.generate_ops = 1'b0;
  drain(3000);
endtask

// ----------------------------------------------------------------------
// cfg: register port, PRED_EN, table clear and decay

task automatic check_read(bit [CFG_ADDR_BITS-1:0] addr, bit [CFG_DATA_BITS-1:0] value);
  bit [CFG_DATA_BITS-1:0] data;
  cfg_read(addr, data);
  if (data != value) fail($sformatf("register %0h reads %08h, expected %08h", addr, data, value));
endtask

// a store left unresolved and a load predicted to it: the model checks whether it waits
task automatic probe_prediction(bit [PC_BITS-1:0] pc, int expect_edge);
  group_t group;
  int unsigned store_serial;
  int unsigned load_serial;
  int result;
  stim.auto_resolve = 1'b0;
  empty_group(group);
  group.op[0] = store_op(ready_tag());
  push(group);
  store_serial = group.op[0].serial;
  wait_issued(store_serial, 20);
  empty_group(group);
  group.op[0] = load_op(0, ready_tag(), pc);
  push(group);
  load_serial = group.op[0].serial;
  wait_accepted(load_serial, 20);
  result = model.ops[load_serial].waits_store;
  if (expect_edge >= 0 && result != expect_edge)
    fail($sformatf("load of pc %0h %s an edge", pc, result ? "got" : "did not get"));
  cycles(8);
  stim.schedule_resolve(int'(stim.stores[stim.stores.size() - 1].sq[5:0]), next_edge());
  foreach (stim.stores[i]) if (stim.stores[i].serial == store_serial) stim.stores[i].resolve_edge = next_edge();
  stim.auto_resolve = 1'b1;
  wait_issued(load_serial, 20);
  cycles(4);
endtask

// four stores left unresolved and a load predicted on the youngest: the load waits for the store
// its trained distance names, and for no other
task automatic probe_distance(bit [PC_BITS-1:0] pc, int distance);
  group_t group;
  op_t stores [SLOTS];
  op_t load;
  longint at;
  stim.auto_resolve = 1'b0;
  empty_group(group);
  for (int s = 0; s < SLOTS; s++) begin
    group.op[s] = store_op(ready_tag());
    stores[s] = group.op[s];
  end
  push(group);
  wait_issued(stores[SLOTS - 1].serial, 20);
  empty_group(group);
  group.op[0] = load_op(0, ready_tag(), pc);
  load = group.op[0];
  push(group);
  wait_accepted(load.serial, 20);
  if (!model.ops[load.serial].waits_store) fail($sformatf("bench: load of pc %0h not predicted", pc));
  cycles(4);
  at = next_edge();
  for (int s = 0, k = 0; s < SLOTS; s++) begin
    if (s != SLOTS - 1 - distance) begin
      stim.schedule_resolve(int'(stores[s].sq[5:0]), at + k);
      k++;
    end
  end
  cycles(10);
  if (board.seen_issued.exists(load.serial)) fail($sformatf("load of pc %0h issued before the store at distance %0d resolved", pc, distance));
  at = next_edge();
  stim.schedule_resolve(int'(stores[SLOTS - 1 - distance].sq[5:0]), at);
  expect_issue(load.serial, at + 4, $sformatf("load of pc %0h after the store at distance %0d", pc, distance));
  stim.auto_resolve = 1'b1;
  cycles(4);
endtask

// Loads of every predictor entry in turn (pc = entry number, so pc[10:7] is 0), each predicted
// on one of four stores left unresolved, which then resolve one by one. The model tells which
// load waits for which store, so a counter, distance or decay fault in any one entry shows.
task automatic probe_entries(int repeats);
  for (int first = 0; first < PRED_ENTRIES; first += 32) begin
    group_t group;
    op_t stores [SLOTS];
    op_t loads [$];
    stim.auto_resolve = 1'b0;
    empty_group(group);
    for (int s = 0; s < SLOTS; s++) begin
      group.op[s] = store_op(ready_tag());
      stores[s] = group.op[s];
    end
    push(group);
    wait_issued(stores[SLOTS - 1].serial, 20);
    // each group holds four entries, repeated in the groups right after it, so an entry is read
    // at neighbouring edges
    loads.delete();
    for (int k = first; k < first + 32; k += SLOTS) begin
      for (int r = 0; r < repeats; r++) begin
        empty_group(group);
        for (int s = 0; s < SLOTS; s++) begin
          group.op[s] = load_op(s % 2, ready_tag(), PC_BITS'(k + s));
          loads.push_back(group.op[s]);
        end
        push(group);
      end
    end
    wait_accepted(loads[loads.size() - 1].serial, 200);
    for (int s = SLOTS - 1; s >= 0; s--) begin
      cycles(6);
      stim.schedule_resolve(int'(stores[s].sq[5:0]), next_edge());
    end
    stim.auto_resolve = 1'b1;
    drain(300);
  end
endtask

task automatic train_entries(int times, int distance_step);
  for (int k = 0, at = 0; k < PRED_ENTRIES; k++) begin
    for (int t = 0; t < times; t++) begin
      stim.schedule_viol(PC_BITS'(k), DIST_BITS'((k + distance_step) % 4), next_edge() + at);
      at++;
    end
  end
  cycles(times * PRED_ENTRIES + 8);
endtask

// With decay off: every entry trained 0 to 4 times by the pattern of its number, then every entry
// trained once, twice and four times, each followed by a probe of all entries. Then every entry
// probed at neighbouring edges with decay every edge after a core reset.
task automatic sweep_predictor();
  cfg_write(4'h0, 32'h3);
  cfg_sync();
  cfg_write(4'h1, 32'h0);
  cfg_sync();
  for (int k = 0, at = 0; k < PRED_ENTRIES; k++) begin
    for (int t = 0; t < k % 5; t++) begin
      stim.schedule_viol(PC_BITS'(k), DIST_BITS'(k % 4), next_edge() + at);
      at++;
    end
  end
  cycles(2 * PRED_ENTRIES + 8);
  probe_entries(1);

  cfg_write(4'h0, 32'h3);
  cfg_sync();
  train_entries(1, 0);
  probe_entries(1);
  train_entries(1, 1);
  probe_entries(1);
  train_entries(2, 2);
  probe_entries(1);

  cfg_write(4'h1, 32'h1);
  cfg_sync();
  core_reset_pulse(6);
  stim.restart();
  wait_loaded(400);
  probe_entries(2);
  cfg_write(4'h1, 32'h400);
  cfg_sync();
endtask

task automatic test_cfg();
  bit [PC_BITS-1:0] pc;
  bit [CFG_DATA_BITS-1:0] data;
  pc = stim.hot_pc[3];

  // reset values and the address map
  check_read(4'h0, 32'h1);
  check_read(4'h1, 32'h400);
  cfg_sync();
  check_read(4'h2, 32'h1);
  for (int a = 3; a < 16; a++) check_read(4'(a), 32'h0);
  cfg_write(4'h5, 32'hffff_ffff);
  cfg_write(4'h2, 32'hffff_ffff);
  check_read(4'h5, 32'h0);
  cfg_write(4'h0, 32'hffff_fffd);
  check_read(4'h0, 32'h1);
  cfg_write(4'h1, 32'hffff_0123);
  check_read(4'h1, 32'h0123);
  cfg_write(4'h1, 32'h0000_0400);
  cfg_sync();

  // trained load predicts, and PRED_EN off stops it
  train_pc(pc, 6'd0, 2);
  probe_prediction(pc, 1);
  cfg_write(4'h0, 32'h0);
  cfg_sync();
  probe_prediction(pc, 0);
  cfg_write(4'h0, 32'h1);
  cfg_sync();
  probe_prediction(pc, 1);

  // clear empties the table
  cfg_write(4'h0, 32'h3);
  cfg_sync();
  probe_prediction(pc, 0);

  // a counter rises one step a training, saturates at 3, and trains no other entry
  train_pc(pc, 6'd0, 1);
  probe_prediction(pc, 0);
  train_pc(pc, 6'd0, 1);
  probe_prediction(pc, 1);
  train_pc(pc, 6'd0, 3);
  probe_prediction(pc, 1);
  probe_prediction(stim.hot_pc[4], 0);

  // the distance is the trained one, of its own entry
  train_pc(stim.hot_pc[4], 6'd2, 3);
  probe_distance(stim.hot_pc[4], 2);
  train_pc(stim.hot_pc[5], 6'd1, 3);
  probe_distance(stim.hot_pc[5], 1);
  probe_distance(stim.hot_pc[4], 2);
  train_pc(stim.hot_pc[4], 6'd3, 1);
  probe_distance(stim.hot_pc[4], 3);

  // decay at the reset interval, counted from E_c after a core reset: two trainings predict until
  // the first decay edge and not after it, and an untrained entry stays at 0
  cfg_write(4'h0, 32'h3);
  cfg_sync();
  core_reset_pulse(6);
  stim.restart();
  wait_loaded(400);
  begin
    bit [PC_BITS-1:0] other;
    longint decay_edge;
    other = stim.hot_pc[6];
    decay_edge = model.edge_count - 1 + 1024;
    train_pc(pc, 6'd0, 2);
    while (model.edge_count < decay_edge - 40) @(core_tick);
    probe_prediction(pc, 1);
    while (model.edge_count < decay_edge + 2) @(core_tick);
    probe_prediction(pc, 0);
    probe_prediction(other, 0);
    train_pc(other, 6'd0, 2);
    probe_prediction(other, 1);
  end

  // decay every edge, from E_c after a core reset: training wins over decay at its own edge, and
  // loads accepted at the edges around it see 1, 2, 3, 2, 1 and 0
  cfg_write(4'h1, 32'h1);
  cfg_sync();
  core_reset_pulse(6);
  stim.restart();
  wait_loaded(400);
  cycles(4);
  stim.auto_resolve = 1'b0;
  begin
    group_t group;
    int unsigned loads [7];
    longint trained;
    empty_group(group);
    group.op[0] = store_op(ready_tag());
    push(group);
    wait_issued(group.op[0].serial, 20);
    trained = model.edge_count + 4;
    for (int i = 0; i < 3; i++) stim.schedule_viol(pc, 6'd0, trained + i);
    cycles(1);
    for (int i = 0; i < 7; i++) begin
      empty_group(group);
      group.op[0] = load_op(i % 2, ready_tag(), pc);
      loads[i] = group.op[0].serial;
      push(group);
    end
    wait_accepted(loads[6], 20);
    for (int i = 0; i < 7; i++) begin
      longint accepted;
      bit expected;
      accepted = model.ops[loads[i]].accept_edge;
      expected = accepted >= trained + 2 && accepted <= trained + 4;
      if (model.ops[loads[i]].waits_store != expected)
        fail($sformatf("bench: load accepted %0d edges after the first violation %s an edge", accepted - trained,
                       model.ops[loads[i]].waits_store ? "got" : "did not get"));
    end
    if (model.ops[loads[0]].accept_edge > trained + 1 || model.ops[loads[6]].accept_edge < trained + 5)
      fail("bench: decay probe loads missed their edges");
    cycles(10);
    stim.schedule_resolve(int'(stim.stores[stim.stores.size() - 1].sq[5:0]), next_edge());
    stim.auto_resolve = 1'b1;
    drain(200);
  end

  // decay every 48 edges from E_c, probed either side of the ticks
  cfg_write(4'h1, 32'd48);
  cfg_sync();
  core_reset_pulse(6);
  stim.restart();
  wait_loaded(400);
  for (int k = 0; k < 6; k++) begin
    train_pc(pc, 6'd0, 3);
    cycles(stim.range(5, 60));
    probe_prediction(pc, -1);
  end

  // decay off
  cfg_write(4'h1, 32'h0);
  cfg_sync();
  core_reset_pulse(6);
  stim.restart();
  wait_loaded(400);
  train_pc(pc, 6'd0, 2);
  cycles(1500);
  probe_prediction(pc, 1);
  cfg_write(4'h1, 32'h400);
  cfg_sync();
  drain(1000);

  sweep_predictor();
  drain(1000);
endtask

// ----------------------------------------------------------------------
// cfg_clear and cfg_transfer: what a transfer to the core brings, at whatever edge it lands

// Loads whose prediction hangs on the transfer edge go in without an edge in the model, and the
// test judges their issue at the pins itself.
task automatic own_issue_checks(bit on);
  model.unknown_predictions_allowed = on;
  board.issue_checks_off = on;
endtask

// a store that issues and stays unresolved, for loads to wait on
task automatic unresolved_store(output op_t store);
  group_t group;
  stim.auto_resolve = 1'b0;
  empty_group(group);
  group.op[0] = store_op(ready_tag());
  store = group.op[0];
  push(group);
  wait_issued(store.serial, 20);
endtask

task automatic resolve_store(op_t store, output longint at);
  at = next_edge();
  stim.schedule_resolve(int'(store.sq[5:0]), at);
  stim.auto_resolve = 1'b1;
endtask

// Whether each load waited for its store. A load free of edges is sampled by its pipe five cycles
// after its acceptance, and a waiting one only after the resolution sampled at resolved.
task automatic loads_waited(int unsigned serials [$], longint resolved, output bit waited [$]);
  waited.delete();
  foreach (serials[i]) begin
    longint accepted;
    longint sampled;
    wait_issued(serials[i], 40 + serials.size());
    accepted = model.ops[serials[i]].accept_edge;
    sampled = board.seen_issued[serials[i]];
    if (sampled == accepted + 5) waited.push_back(1'b0);
    else if (sampled >= resolved + 4) waited.push_back(1'b1);
    else fail($sformatf("load %0d accepted at edge %0d was sampled by its pipe at edge %0d, neither five cycles later nor after its store resolved at edge %0d",
                        serials[i], accepted, sampled, resolved));
  end
endtask

// One load of pc on port 0 at every edge, from two edges before the write (or the pair of writes)
// until 60 edges after STATUS.SYNCED reads 1. Gives the clk_core edges at which the writes completed
// and at which SYNCED was read as 1.
task automatic loads_across_write(bit [PC_BITS-1:0] pc, bit pair,
                                  bit [CFG_ADDR_BITS-1:0] first_addr, bit [CFG_DATA_BITS-1:0] first_data,
                                  bit [CFG_ADDR_BITS-1:0] second_addr, bit [CFG_DATA_BITS-1:0] second_data,
                                  output int unsigned serials [$], output longint first_done,
                                  output longint second_done, output longint synced);
  int unsigned made [$];
  longint done [2];
  longint seen;
  bit running;
  running = 1'b1;
  fork
    while (running) begin
      group_t group;
      empty_group(group);
      group.op[0] = load_op(0, ready_tag(), pc);
      made.push_back(group.op[0].serial);
      push(group);
      @(core_tick);
    end
    begin
      cycles(2);
      if (pair) cfg_write_pair(first_addr, first_data, second_addr, second_data, done[0], done[1]);
      else begin
        cfg_write(first_addr, first_data);
        done[0] = model.edge_count;
        done[1] = done[0];
      end
      cfg_sync();
      seen = model.edge_count;
      cycles(60);
      running = 1'b0;
    end
  join
  while (stim.waiting.size() > 0 || stim.holding) @(core_tick);
  serials = made;
  first_done = done[0];
  second_done = done[1];
  synced = seen;
endtask

// Counter of one entry by the decay rule, after each edge from origin to last, where the count and
// the counter are both 0 at origin. DECAY is old_decay until the core takes new_decay at
// decay_take, and the entry trains at the edge after each violation. Gives whether the counter is
// 2 or more, indexed by edge minus origin.
function automatic void counter_track(longint origin, int old_decay, int new_decay, longint decay_take,
                                      longint violations [$], longint last, output bit high []);
  int counter;
  int count;
  high = new[last - origin + 1];
  counter = 0;
  count = 0;
  high[0] = 1'b0;
  for (longint k = origin + 1; k <= last; k++) begin
    int interval;
    bit tick;
    bit trained;
    interval = k > decay_take ? new_decay : old_decay;
    tick = interval != 0 && count + 1 >= interval;
    count = (tick || interval == 0) ? 0 : count + 1;
    trained = 1'b0;
    foreach (violations[v]) if (violations[v] + 1 == k) trained = 1'b1;
    if (trained) counter = counter == 3 ? 3 : counter + 1;
    else if (tick && counter > 0) counter--;
    high[k - origin] = counter >= 2;
  end
endfunction

// Whether some pair of take edges gives exactly the loads that waited: DECAY = new_decay at decay_take
// and PRED_EN = 1 at enable_take, each after its write completed and before SYNCED read 1. The
// DECAY write went first, so it can't land after PRED_EN.
function automatic bit transfer_explains(longint origin, int old_decay, int new_decay, longint violations [$],
                                         longint accepted [$], bit waited [$], longint decay_done,
                                         longint enable_done, longint synced,
                                         output longint decay_take, output longint enable_take);
  longint last;
  last = accepted[accepted.size() - 1];
  for (longint d = decay_done - 1; d <= synced; d++) begin
    bit high [];
    counter_track(origin, old_decay, new_decay, d, violations, last, high);
    for (longint e = d > enable_done - 1 ? d : enable_done - 1; e <= synced; e++) begin
      bit fits;
      fits = 1'b1;
      foreach (accepted[i]) begin
        if (waited[i] != (accepted[i] >= e && high[accepted[i] - origin])) begin
          fits = 1'b0;
          break;
        end
      end
      if (fits) begin
        decay_take = d;
        enable_take = e;
        return 1'b1;
      end
    end
  end
  return 1'b0;
endfunction

// One round of DECAY = new_decay written right ahead of CTRL = 1 (PRED_EN = 1, no clear) while loads
// of a trained entry of pc are dispatched at every edge. The loads that waited must be the ones that
// the decay rule gives for some take edges. Gives how many waited.
task automatic decay_round(bit [PC_BITS-1:0] pc, longint origin, int old_decay, int new_decay,
                           longint violations [$], op_t store, string label, output int count);
  int unsigned serials [$];
  longint accepted [$];
  bit waited [$];
  longint decay_done;
  longint enable_done;
  longint synced;
  longint resolved;
  longint decay_take;
  longint enable_take;
  longint first;
  longint last;
  string writes;

  own_issue_checks(1'b1);
  loads_across_write(pc, 1'b1, 4'h1, new_decay, 4'h0, 32'h1, serials, decay_done, enable_done, synced);
  cycles(10);
  resolve_store(store, resolved);
  loads_waited(serials, resolved, waited);

  foreach (serials[i]) accepted.push_back(model.ops[serials[i]].accept_edge);
  first = -1;
  last = -1;
  count = 0;
  foreach (waited[i]) begin
    if (waited[i]) begin
      if (first < 0) first = accepted[i];
      last = accepted[i];
      count++;
    end
  end
  writes = $sformatf("writes done at edges %0d and %0d, SYNCED read 1 at edge %0d", decay_done, enable_done, synced);
  if (transfer_explains(origin, old_decay, new_decay, violations, accepted, waited, decay_done, enable_done, synced,
                        decay_take, enable_take)) begin
    if (count > 0) $display("cfg_transfer_decay: %s, %s, %0d loads waited, from edge %0d to %0d (DECAY taken at %0d, PRED_EN at %0d)",
                            label, writes, count, first, last, decay_take, enable_take);
    else $display("cfg_transfer_decay: %s, %s, no load waited", label, writes);
  end
  else if (count == 0) begin
    fail($sformatf("no load of pc %0h waited, although at every edge at which the core can take DECAY = %0d and PRED_EN = 1 the counter is 2 or more (%s, %s)",
                   pc, new_decay, writes, label));
  end
  else begin
    bit high [];
    longint fallen;
    // both taken at the first load that waited, and the edge from which the counter is then below 2
    counter_track(origin, old_decay, new_decay, first, violations, accepted[accepted.size() - 1], high);
    fallen = first;
    while (fallen - origin < high.size() - 1 && high[fallen - origin]) fallen++;
    fail($sformatf("loads of pc %0h accepted at edges %0d to %0d waited (%0d), which no edge for DECAY = %0d and PRED_EN = 1 explains (%s, %s). Taken together at edge %0d, the counter is below 2 from edge %0d, so a load that saw PRED_EN = 1 was predicted on a counter that had already fallen",
                   pc, first, last, count, new_decay, writes, label, first, fallen));
  end
  drain(300);
  own_issue_checks(1'b0);
endtask

// Two CLEAR writes back to back, after 0 to 13 idle clk_cfg cycles, which start them at several
// phases of the transfer loop but not at all six. However the transfers fall, the table is clear
// once SYNCED reads 1. Then the accesses that must not clear.
task automatic test_cfg_clear();
  bit [PC_BITS-1:0] pc;
  pc = 11'h155;
  for (int round = 0; round < 14; round++) begin
    group_t group;
    op_t store;
    op_t load;
    int unsigned serials [$];
    longint first_done;
    longint second_done;
    longint resolved;
    bit waited [$];

    // a completed transfer to start from, then the counter at 3
    cfg_write(4'h1, 32'h0);
    cfg_sync();
    train_pc(pc, 6'd0, 3);

    // two clears, after round idle clk_cfg cycles
    repeat (round) @(cfg_tick);
    cfg_write_pair(4'h0, 32'h3, 4'h0, 32'h3, first_done, second_done);
    cfg_sync();

    // probe
    unresolved_store(store);
    own_issue_checks(1'b1);
    empty_group(group);
    group.op[0] = load_op(0, ready_tag(), pc);
    load = group.op[0];
    push(group);
    wait_accepted(load.serial, 20);
    cycles(10);
    resolve_store(store, resolved);
    serials.push_back(load.serial);
    loads_waited(serials, resolved, waited);
    if (waited[0])
      fail($sformatf("load of pc %0h waited for its store after two CLEAR writes and STATUS.SYNCED = 1, so the table was not cleared (round %0d, %0d idle clk_cfg cycles)",
                     pc, round, round));
    drain(300);
    own_issue_checks(1'b0);
  end

  only_ctrl_clears(pc);
endtask

// Only a CTRL write with bit 1 set clears. Every other access here, and the idle cycles between
// them, carry cfg_wdata[1] = 1, and the entry trained to 3 must still predict afterwards.
task automatic only_ctrl_clears(bit [PC_BITS-1:0] pc);
  bit [CFG_DATA_BITS-1:0] data;
  group_t group;
  op_t store;
  op_t load;
  int unsigned serials [$];
  longint resolved;
  bit waited [$];
  bit watching;
  int stray_edges;

  cfg_write(4'h1, 32'h0);
  cfg_sync();
  train_pc(pc, 6'd0, 3);

  // accesses that ignore CLEAR
  watching = 1'b1;
  stray_edges = 0;
  fork
    while (watching) begin
      @(posedge clk_cfg);
      if (cfg_pins.wdata[1] && !(cfg_pins.req && cfg_pins.write && cfg_pins.addr == 4'h0)) stray_edges++;
    end
    begin
      cfg_write(4'h5, 32'hffff_ffff);
      cfg_write(4'h2, 32'hffff_ffff);
      cfg_access(1'b0, 4'h0, 32'hffff_ffff, data);
      if (data != 32'h1) fail($sformatf("CTRL reads %08h, expected 00000001", data));
      // DECAY = 0xffff decays nothing before this run ends
      cfg_write(4'h1, 32'hffff_ffff);
      cfg_write(4'h0, 32'h1);
      watching = 1'b0;
    end
  join
  if (stray_edges < 4) fail($sformatf("bench: cfg_wdata[1] was 1 outside a CTRL write at only %0d clk_cfg edges", stray_edges));
  cfg_sync();

  // probe
  unresolved_store(store);
  own_issue_checks(1'b1);
  empty_group(group);
  group.op[0] = load_op(0, ready_tag(), pc);
  load = group.op[0];
  push(group);
  wait_accepted(load.serial, 20);
  if (!model.ops[load.serial].waits_store) fail($sformatf("bench: load of pc %0h not predicted", pc));
  cycles(10);
  resolve_store(store, resolved);
  serials.push_back(load.serial);
  loads_waited(serials, resolved, waited);
  if (!waited[0])
    fail($sformatf("load of pc %0h did not wait for its store after writes to 0x5, STATUS and DECAY and a read, all with cfg_wdata[1] = 1 (%0d clk_cfg edges), and CTRL = 1, so one of them cleared the table",
                   pc, stray_edges));
  drain(300);
  own_issue_checks(1'b0);
endtask

// PRED_EN and CLEAR of one transfer take effect at one clk_core edge. Loads of an entry trained
// while PRED_EN was 0 are dispatched at every edge while CTRL = 3 lands, and none may wait.
task automatic test_cfg_transfer();
  bit [PC_BITS-1:0] pc;
  pc = 11'h35a;
  cfg_write(4'h1, 32'h0);
  for (int round = 0; round < 14; round++) begin
    op_t store;
    int unsigned serials [$];
    bit waited [$];
    longint done;
    longint ignored;
    longint synced;
    longint resolved;
    cfg_write(4'h0, 32'h0);
    cfg_sync();
    train_pc(pc, 6'd0, 3);
    unresolved_store(store);
    repeat (round) @(cfg_tick);
    own_issue_checks(1'b1);
    loads_across_write(pc, 1'b0, 4'h0, 32'h3, 4'h0, 32'h3, serials, done, ignored, synced);
    cycles(10);
    resolve_store(store, resolved);
    loads_waited(serials, resolved, waited);
    foreach (waited[i]) begin
      if (waited[i])
        fail($sformatf("load of pc %0h accepted at edge %0d waited for its store: it saw PRED_EN = 1 from CTRL = 3 without the table clear of the same transfer (write done at edge %0d, SYNCED read 1 at edge %0d, round %0d)",
                       pc, model.ops[serials[i]].accept_edge, done, synced, round));
    end
    drain(300);
    own_issue_checks(1'b0);
  end
endtask

// A DECAY write on its own, taken at every clk_cfg edge count modulo 12, so it meets each phase of
// a transfer loop whose length divides 12. DECAY goes from 0 to 1 under an entry trained to 3, and
// the counter is below 2 two edges after the core takes the new interval. The core acknowledges a
// transfer only after taking it, so a STATUS read that returns SYNCED = 1 bounds that edge by the
// read's own clk_cfg edge. We dispatch loads from five edges after that one, before the read
// completes, and none of them may wait.
task automatic test_cfg_decay_write();
  bit [PC_BITS-1:0] pc;
  pc = 11'h2c6;
  cfg_write(4'h0, 32'h1);
  for (int round = 0; round < 12; round++) begin
    op_t store;
    int unsigned serials [$];
    bit waited [$];
    longint earlier;
    longint synced;
    longint resolved;

    cfg_write(4'h1, 32'h0);
    cfg_sync();
    train_pc(pc, 6'd0, 3);
    unresolved_store(store);

    // The write's edge is set by the clk_cfg edge count, because the idle time left by the
    // steps above follows the loop and would bring back the same few phases.
    while (model.cfg_edge_count % 12 != round) @(cfg_tick);

    // DECAY = 1, loads right behind SYNCED
    own_issue_checks(1'b1);
    cfg_write(4'h1, 32'h1);
    earlier = cfg_synced_edge;
    fork
      cfg_sync();
      begin
        wait (cfg_synced_edge != earlier);
        synced = cfg_synced_edge;
        while (model.edge_count < synced + 3) @(core_tick);
        for (int i = 0; i < 16; i++) begin
          group_t group;
          empty_group(group);
          group.op[0] = load_op(0, ready_tag(), pc);
          serials.push_back(group.op[0].serial);
          push(group);
          @(core_tick);
        end
      end
    join
    while (stim.waiting.size() > 0 || stim.holding) @(core_tick);
    cycles(10);
    resolve_store(store, resolved);
    loads_waited(serials, resolved, waited);

    foreach (waited[i]) begin
      longint accepted;
      accepted = model.ops[serials[i]].accept_edge;
      if (model.ops[serials[i]].waits_store) fail($sformatf("bench: load of pc %0h accepted at edge %0d predicted by the model", pc, accepted));
      if (waited[i])
        fail($sformatf("load of pc %0h accepted at edge %0d waited for its store, although a STATUS read returned SYNCED = 1 at edge %0d after DECAY = 1 was written, so the core took the new interval after that read (round %0d)",
                       pc, accepted, synced, round));
    end
    drain(300);
    own_issue_checks(1'b0);
  end
endtask

// PRED_EN and DECAY of one transfer take effect at one clk_core edge, so a new DECAY that the count
// has passed decays the table at the edge after the first load that sees PRED_EN = 1.
task automatic test_cfg_transfer_decay();
  bit [PC_BITS-1:0] pc;
  int rounds;
  int waits;
  pc = 11'h35a;

  // From DECAY = 0 the count stands at 0, so DECAY = 1 must decay at the edge after its transfer.
  // The rounds start after 0 to 13 idle clk_cfg cycles, at several phases of the transfer loop.
  rounds = 0;
  waits = 0;
  for (int round = 0; round < 14; round++) begin
    op_t store;
    longint violations [$];
    longint origin;
    int count;
    cfg_write(4'h1, 32'h0);
    cfg_write(4'h0, 32'h0);
    cfg_sync();
    origin = model.edge_count;
    for (int i = 0; i < 3; i++) violations.push_back(next_edge() + i);
    train_pc(pc, 6'd0, 3);
    unresolved_store(store);
    repeat (round) @(cfg_tick);
    decay_round(pc, origin, 0, 1, violations, store, $sformatf("DECAY 0 to 1, round %0d", round), count);
    rounds++;
    if (count > 0) waits++;
  end

  // From DECAY = 50 after a core reset the count is known from E_c, so DECAY = 7 written 14 to 35
  // edges after E_c decays the table where the decay rule says, a tick of DECAY = 50 included.
  // When the two writes travel in separate transfers, DECAY = 7 empties the counter before PRED_EN
  // rises and no load waits, which is the usual outcome while the loop runs a transfer every two
  // clk_cfg cycles.
  for (int offset = 14; offset <= 35; offset++) begin
    op_t store;
    longint violations [$];
    longint loaded;
    int count;
    cfg_write(4'h1, 32'd50);
    cfg_write(4'h0, 32'h0);
    cfg_sync();
    core_reset_pulse(6);
    stim.restart();
    wait_loaded(400);
    loaded = model.edge_count - 1;
    for (int i = 0; i < 3; i++) begin
      violations.push_back(next_edge() + i);
      stim.schedule_viol(pc, 6'd0, next_edge() + i);
    end
    unresolved_store(store);
    while (model.edge_count < loaded + offset - 2) @(core_tick);
    decay_round(pc, loaded, 50, 7, violations, store, $sformatf("DECAY 50 to 7 written %0d edges after E_c = %0d", offset, loaded), count);
    rounds++;
    if (count > 0) waits++;
  end
  $display("cfg_transfer_decay: loads waited in %0d of %0d rounds", waits, rounds);
endtask

// ----------------------------------------------------------------------
// directed cases

`include "miq_tb_directed.svh"

// Directed cases of miq_tb, run by +test=directed

task automatic expect_issue(int unsigned serial, longint at_edge, string what);
  wait_issued(serial, int'(at_edge - model.edge_count) + 20);
  if (board.seen_issued[serial] != at_edge)
    fail($sformatf("%s: op %0d sampled by its pipe at edge %0d, expected %0d", what, serial, board.seen_issued[serial], at_edge));
endtask

task automatic wake_all(int tags [$]);
  foreach (tags[i]) stim.schedule_wake(tags[i], next_edge() + i / WAKE_BUSES);
endtask

// two ready loads of one group on one port, in entries 5 and 20 (R2)
task automatic case_r2();
  group_t group;
  int tags [$];
  int unsigned serials [SLOTS];
  longint accepted;
  $display("directed: R2 one group, two tiles, one port");
  tags.delete();
  for (int g = 0; g < 6; g++) begin
    empty_group(group);
    for (int s = 0; s < SLOTS && g * SLOTS + s < 21; s++) begin
      int tag;
      tag = pending_tag();
      tags.push_back(tag);
      group.op[s] = load_op(1, tag, stim.pick_pc(1'b0));
    end
    push(group);
  end
  while (stim.waiting.size() > 0 || stim.holding) @(core_tick);
  cycles(4);
  if (model.occupancy() != 21) fail($sformatf("bench: R2 set-up holds %0d entries", model.occupancy()));
  stim.schedule_wake(tags[5], next_edge());
  stim.schedule_wake(tags[20], next_edge());
  cycles(10);

  empty_group(group);
  group.op[0] = load_op(0, ready_tag(), stim.pick_pc(1'b0));
  group.op[2] = load_op(0, ready_tag(), stim.pick_pc(1'b0));
  group.op[3] = load_op(0, ready_tag(), stim.pick_pc(1'b0));
  push(group);
  accepted = next_edge();
  wait_accepted(group.op[3].serial, 10);
  if (model.ops[group.op[0].serial].entry != 5 || model.ops[group.op[2].serial].entry != 20 || model.ops[group.op[3].serial].entry != 21)
    fail("bench: R2 group did not land in entries 5, 20 and 21");
  expect_issue(group.op[0].serial, accepted + 5, "R2 slot 0");
  expect_issue(group.op[2].serial, accepted + 6, "R2 slot 2");
  expect_issue(group.op[3].serial, accepted + 7, "R2 slot 3");
  tags.delete(20);
  tags.delete(5);
  wake_all(tags);
  drain(500);
endtask

// wakeup at the dispatch edge, one before, two before, and in the write and resident cycles (R3)
task automatic case_r3();
  $display("directed: R3 wakeup around the dispatch edge");
  for (int offset = -2; offset <= 2; offset++) begin
    for (int port = 0; port < PORTS; port++) begin
      group_t group;
      int tag;
      longint presented;
      tag = pending_tag();
      presented = model.edge_count + 5;
      stim.schedule_wake(tag, presented + offset);
      cycles(3);
      empty_group(group);
      group.op[port] = port == STORE_PORT ? store_op(tag) : load_op(port, tag, stim.pick_pc(1'b0));
      push(group);
      if (next_edge() != presented) fail("bench: R3 group presented at the wrong edge");
      expect_issue(group.op[port].serial, presented + (offset <= 1 ? 5 : 4 + offset), $sformatf("R3 wakeup at E%0d", offset));
      cycles(2);
    end
  end
  drain(200);
endtask

// waits with disp_ready low and the bundle held stable: the sticky bit (review S1)
task automatic case_stall();
  int fillers [$];
  int offsets [4] = '{1, -1, 0, 7};
  int stalls [4] = '{12, 6, 30, 40};
  $display("directed: S1 wakeups during a dispatch stall");
  stim.knobs.refresh = 1'b0;
  for (int v = 0; v < 4; v++) begin
    group_t group;
    int tag;
    longint presented;
    longint accepted;
    fill_queue(ENTRIES, fillers);
    if (model.disp_ready_pin()) fail("bench: queue full but disp_ready high");
    tag = pending_tag();
    presented = next_edge();
    stim.schedule_wake(tag, presented + offsets[v]);
    empty_group(group);
    group.op[v % SLOTS] = load_op(v % 2, tag, stim.pick_pc(1'b0));
    push(group);
    cycles(stalls[v]);
    if (model.ops.exists(group.op[v % SLOTS].serial)) fail("bench: stalled op accepted early");
    // free entries of the other port, so nothing older is ready on the load's port
    for (int i = 0; i < 8; i++) stim.schedule_wake(fillers[(v % 2 == 0) ? 2 * i + 1 : 2 * i], next_edge());
    wait_accepted(group.op[v % SLOTS].serial, 40);
    accepted = model.ops[group.op[v % SLOTS].serial].accept_edge;
    expect_issue(group.op[v % SLOTS].serial, accepted + 5, $sformatf("S1 wakeup at Ep %0d", offsets[v]));
    wake_all(fillers);
    drain(800);
  end

  // a waiting op withdrawn after a flush leaves no readiness to the op that replaces it
  begin
    group_t group;
    int first_tag;
    int second_tag;
    longint flush_edge;
    $display("directed: sticky bit cleared by a flush");
    fill_queue(ENTRIES, fillers);
    first_tag = pending_tag();
    second_tag = pending_tag();
    empty_group(group);
    group.op[0] = load_op(0, first_tag, stim.pick_pc(1'b0));
    push(group);
    stim.schedule_wake(first_tag, next_edge() + 2);
    cycles(6);
    stim.flush_request = 1'b1;
    stim.flush_rob = group.op[0].rob - 1;
    flush_edge = next_edge();
    cycles(1);
    empty_group(group);
    group.op[0] = load_op(0, second_tag, stim.pick_pc(1'b0));
    push(group);
    cycles(3);
    for (int i = 0; i < 8; i++) stim.schedule_wake(fillers[2 * i + 1], next_edge());
    wait_accepted(group.op[0].serial, 40);
    if (!model.ops[group.op[0].serial].waits_tag) fail("bench: replacement op taken as ready by the model");
    cycles(20);
    if (board.seen_issued.exists(group.op[0].serial)) fail("op issued before its base tag woke, readiness left from a withdrawn op");
    stim.schedule_wake(second_tag, next_edge());
    expect_issue(group.op[0].serial, next_edge() + 4, "sticky after flush");
    wake_all(fillers);
    drain(800);
  end
  stim.knobs.refresh = 1'b1;
endtask

// a flush of no store keeps older stores unresolved (R4)
task automatic case_flush_none();
  group_t group;
  bit [PC_BITS-1:0] pc;
  op_t stores [3];
  op_t load;
  $display("directed: R4 flush of no store (flush_no_store)");
  pc = stim.hot_pc[5];
  stim.auto_resolve = 1'b0;
  train_pc(pc, 6'd1, 3);
  empty_group(group);
  for (int s = 0; s < 3; s++) begin
    group.op[s] = store_op(ready_tag());
    stores[s] = group.op[s];
  end
  push(group);
  wait_issued(stores[2].serial, 20);
  cycles(2);
  stim.flush_request = 1'b1;
  stim.flush_rob = stores[2].rob;
  cycles(2);
  if (stim.accepted_tail != stores[2].sq + 1'b1) fail("bench: flush of no store moved the tail");
  empty_group(group);
  group.op[0] = load_op(0, ready_tag(), pc);
  load = group.op[0];
  push(group);
  wait_accepted(load.serial, 10);
  if (!model.ops[load.serial].waits_store) fail("bench: flush-none load not predicted to the store");
  cycles(12);
  stim.schedule_resolve(int'(stores[1].sq[5:0]), next_edge());
  expect_issue(load.serial, next_edge() + 4, "R4 flush-none load after its store resolves");
  stim.schedule_resolve(int'(stores[0].sq[5:0]), next_edge());
  stim.schedule_resolve(int'(stores[2].sq[5:0]), next_edge() + 1);
  cycles(4);
  stim.auto_resolve = 1'b1;
  drain(300);
endtask

// a flush of all 64 stores leaves no unresolved bit (R4)
task automatic case_flush_all();
  group_t group;
  bit [PC_BITS-1:0] pc;
  int tags [$];
  op_t first;
  int distances [4] = '{5, 0, 17, 40};
  $display("directed: R4 flush of every store (flush_all_stores)");
  pc = stim.hot_pc[6];
  tags.delete();
  for (int g = 0; g < 16; g++) begin
    empty_group(group);
    for (int s = 0; s < SLOTS; s++) begin
      int tag;
      tag = pending_tag();
      tags.push_back(tag);
      group.op[s] = store_op(tag);
      if (g == 0 && s == 0) first = group.op[s];
    end
    push(group);
  end
  while (stim.waiting.size() > 0 || stim.holding) @(core_tick);
  cycles(3);
  stim.flush_request = 1'b1;
  stim.flush_rob = first.rob - 1;
  cycles(2);
  if (stim.accepted_tail != first.sq) fail("bench: flush of every store did not rewind the tail");
  wake_all(tags);
  foreach (distances[d]) begin
    op_t load;
    longint presented;
    train_pc(pc, 6'(distances[d]), 3);
    empty_group(group);
    group.op[1] = load_op(1, ready_tag(), pc);
    load = group.op[1];
    push(group);
    presented = next_edge();
    expect_issue(load.serial, presented + 5, $sformatf("R4 flush-all load with distance %0d", distances[d]));
  end
  drain(400);

  // the new store at the rewound tail still counts
  stim.auto_resolve = 1'b0;
  begin
    op_t store;
    op_t load;
    train_pc(pc, 6'd0, 3);
    empty_group(group);
    group.op[0] = store_op(ready_tag());
    store = group.op[0];
    push(group);
    wait_issued(store.serial, 20);
    empty_group(group);
    group.op[0] = load_op(0, ready_tag(), pc);
    load = group.op[0];
    push(group);
    wait_accepted(load.serial, 10);
    if (!model.ops[load.serial].waits_store) fail("bench: load after flush-all not predicted to the new store");
    cycles(6);
    stim.schedule_resolve(int'(store.sq[5:0]), next_edge());
    expect_issue(load.serial, next_edge() + 4, "R4 load on the first store after flush-all");
  end
  stim.auto_resolve = 1'b1;
  drain(300);
endtask

// every entry issues with its own number (R7)
task automatic case_r7();
  int tags [$];
  int order [$];
  $display("directed: R7 entry numbers of all %0d entries", ENTRIES);
  fill_queue(ENTRIES, tags);
  for (int i = 0; i < ENTRIES; i++) order.push_back(i);
  order.shuffle();
  foreach (order[i]) stim.schedule_wake(tags[order[i]], next_edge() + i);
  drain(ENTRIES + 200);
  if (board.issues < ENTRIES) fail("bench: R7 issued too few ops");
endtask

// loads with pending tags on one port, accepted in the order given
task automatic hold_on_port(int count, int port, output op_t ops [$]);
  group_t group;
  ops.delete();
  for (int placed = 0; placed < count; ) begin
    empty_group(group);
    for (int s = 0; s < SLOTS && placed < count; s++) begin
      group.op[s] = load_op(port, pending_tag(), stim.pick_pc(1'b0));
      ops.push_back(group.op[s]);
      placed++;
    end
    push(group);
  end
  while (stim.waiting.size() > 0 || stim.holding) @(core_tick);
  cycles(3);
endtask

task automatic wait_occupancy(int count, int limit, string what);
  for (int i = 0; model.occupancy() != count; i++) begin
    if (i >= limit) fail($sformatf("bench: %s holds %0d entries, expected %0d", what, model.occupancy(), count));
    @(core_tick);
  end
endtask

// The odd entries issue and are refilled, so every old entry has younger ops on both sides of it.
// All are then woken, oldest first, on one port, and issue one a cycle in age order. The second
// round wakes them one cycle later, which moves every pick by a cycle against the row writes.
task automatic case_refill_order();
  int tags [$];
  int order [$];
  int odd [$];
  op_t young [$];
  $display("directed: odd entries refilled, then all woken on one port");
  for (int delay = 1; delay <= 2; delay++) begin
    fill_queue(ENTRIES, tags);
    order.delete();
    odd.delete();
    foreach (tags[i]) begin
      if (i % 2 == 1) odd.push_back(tags[i]);
      else order.push_back(tags[i]);
    end
    wake_all(odd);
    wait_occupancy(ENTRIES / 2, ENTRIES + 100, "odd entries issued");

    // refill on port 0
    hold_on_port(ENTRIES / 2, 0, young);
    foreach (young[i]) begin
      if (model.ops[young[i].serial].entry != 2 * i + 1)
        fail($sformatf("bench: refill op %0d landed in entry %0d, not %0d", i, model.ops[young[i].serial].entry, 2 * i + 1));
      order.push_back(young[i].tag);
    end

    cycles(delay);
    wake_all(order);
    drain(2 * ENTRIES + 200);
  end
endtask

// The queue is filled and its oldest 24 entries issue. Groups of four and three then take the free
// entries back, so disp_ready is judged at each free count down to its fall.
task automatic case_ready_count();
  int tags [$];
  int freed [$];
  int refill [$];
  group_t group;
  $display("directed: disp_ready while groups of four and three refill freed entries");
  fill_queue(ENTRIES, tags);
  for (int i = 0; i < 24; i++) freed.push_back(tags[i]);
  wake_all(freed);
  wait_occupancy(ENTRIES - 24, 100, "oldest entries issued");

  // groups of four and three
  for (int g = 0; g < 8; g++) begin
    empty_group(group);
    for (int s = 0; s < 4 - g % 2; s++) begin
      int tag;
      tag = pending_tag();
      refill.push_back(tag);
      group.op[s] = load_op(s % 2, tag, stim.pick_pc(1'b0));
    end
    push(group);
  end
  cycles(30);
  if (model.occupancy() < ENTRIES - 8)
    fail($sformatf("bench: refill left %0d entries held", model.occupancy()));

  for (int i = 24; i < ENTRIES; i++) refill.push_back(tags[i]);
  wake_all(refill);
  drain(2 * ENTRIES + 200);
endtask

// flushes against ops already granted or registered for issue (R9)
task automatic case_r9();
  $display("directed: R9 flush against ops in the issue stages");
  for (int delay = 3; delay <= 8; delay++) begin
    group_t group;
    op_t victims [$];
    longint first;
    victims.delete();
    for (int g = 0; g < 6; g++) begin
      empty_group(group);
      for (int s = 0; s < SLOTS; s++) begin
        group.op[s] = (s == 2) ? store_op(ready_tag()) : load_op(s % 2, ready_tag(), stim.pick_pc(1'b0));
        victims.push_back(group.op[s]);
      end
      push(group);
    end
    first = next_edge();
    while (model.edge_count < first + delay - 2) @(core_tick);
    stim.flush_request = 1'b1;
    stim.flush_rob = victims[4 + delay].rob;
    if (delay % 2 == 0) begin
      cycles(1);
      stim.flush_request = 1'b1;
      stim.flush_rob = victims[2 + delay].rob;
    end
    drain(200);
  end
endtask

// flush of a full ROB: 512 live IDs, the flush names the head minus one (review S2)
task automatic case_rob_full();
  longint head;
  longint flush_ids [3];
  $display("directed: S2 flush of a full ROB");
  for (int v = 0; v < 3; v++) begin
    group_t group;
    op_t ops [$];
    int tags [$];
    ops.delete();
    tags.delete();
    stim.knobs.rob_gap_max = 1;
    head = ((stim.next_rob + 2048) / 1024) * 1024 + 5;
    stim.next_rob = head - 1;
    empty_group(group);
    for (int s = 0; s < 3; s++) begin
      int tag;
      tag = pending_tag();
      tags.push_back(tag);
      group.op[s] = load_op(s % 2, tag, stim.pick_pc(1'b0));
      ops.push_back(group.op[s]);
    end
    push(group);
    stim.next_rob = head + 508;
    empty_group(group);
    for (int s = 0; s < 3; s++) begin
      int tag;
      tag = pending_tag();
      tags.push_back(tag);
      group.op[s + 1] = load_op(s % 2, tag, stim.pick_pc(1'b0));
      ops.push_back(group.op[s + 1]);
    end
    push(group);
    if (ops[5].rob != head + 511 || ops[5].rob % 1024 != 516) fail("bench: ROB set-up");
    while (stim.waiting.size() > 0 || stim.holding) @(core_tick);
    cycles(3);
    flush_ids = '{head - 1, head, head + 511};
    stim.flush_request = 1'b1;
    stim.flush_rob = flush_ids[v];
    cycles(3);
    foreach (ops[i]) begin
      bit killed;
      killed = ops[i].rob > flush_ids[v];
      if (model.ops[ops[i].serial].killed != killed)
        fail($sformatf("bench: ROB case %0d, op with rob %0d killed %0d", v, ops[i].rob % 1024, model.ops[ops[i].serial].killed));
    end
    wake_all(tags);
    drain(300);
  end
  stim.knobs.rob_gap_max = 3;
endtask

// cases from the model check of the edge protocol and the dispatch pipeline

task automatic resolve_now(op_t store, longint at_edge);
  stim.schedule_resolve(int'(store.sq[5:0]), at_edge);
endtask

task automatic check_edge(op_t load, bit expected, string what);
  wait_accepted(load.serial, 20);
  if (model.ops[load.serial].waits_store != expected)
    fail($sformatf("bench: %s: the model gives the load %s edge", what, expected ? "no" : "an"));
endtask

task automatic case_findings();
  bit [PC_BITS-1:0] pc;
  group_t group;
  op_t store;
  op_t older;
  op_t load;
  longint at;
  pc = stim.hot_pc[7];
  stim.auto_resolve = 1'b0;

  $display("directed: flush_with_older_store_same_edge");
  train_pc(pc, 6'd1, 3);
  empty_group(group);
  group.op[0] = store_op(ready_tag());
  older = group.op[0];
  push(group);
  wait_issued(older.serial, 20);
  empty_group(group);
  group.op[0] = store_op(ready_tag());
  store = group.op[0];
  push(group);
  stim.flush_request = 1'b1;
  stim.flush_rob = store.rob;
  cycles(2);
  empty_group(group);
  group.op[0] = load_op(0, ready_tag(), pc);
  load = group.op[0];
  push(group);
  check_edge(load, 1'b1, "older store kept by a flush at its own edge");
  wait_issued(store.serial, 20);
  cycles(6);
  at = next_edge();
  resolve_now(older, at);
  resolve_now(store, at + 1);
  expect_issue(load.serial, at + 4, "load after the older store resolves");
  drain(200);

  $display("directed: edge_group_ahead and edge_same_group");
  train_pc(pc, 6'd0, 3);
  for (int same = 0; same < 2; same++) begin
    empty_group(group);
    group.op[0] = store_op(ready_tag());
    store = group.op[0];
    if (same) group.op[1] = load_op(1, ready_tag(), pc);
    push(group);
    if (!same) begin
      empty_group(group);
      group.op[2] = load_op(1, ready_tag(), pc);
      push(group);
    end
    load = same ? stim.waiting[stim.waiting.size() - 1].op[1] : group.op[2];
    check_edge(load, 1'b1, same ? "store in an older slot" : "store of the group ahead");
    wait_issued(store.serial, 20);
    cycles(5);
    at = next_edge();
    resolve_now(store, at);
    expect_issue(load.serial, at + 4, "load after its store resolves");
    drain(200);
  end

  $display("directed: sta_at_load_edge, sta_one_after_load and two edges after");
  for (int offset = 0; offset <= 2; offset++) begin
    empty_group(group);
    group.op[0] = store_op(ready_tag());
    store = group.op[0];
    push(group);
    wait_issued(store.serial, 20);
    cycles(3);
    empty_group(group);
    group.op[3] = load_op(0, ready_tag(), pc);
    load = group.op[3];
    push(group);
    at = next_edge();
    resolve_now(store, at + offset);
    // one edge after, the edge is set in C1 and cleared by the row write
    if (offset != 1) check_edge(load, offset == 2, $sformatf("resolution %0d edges after the load", offset));
    expect_issue(load.serial, offset < 2 ? at + 5 : at + 6, $sformatf("load with resolution %0d edges after it", offset));
    drain(200);
  end
  stim.auto_resolve = 1'b1;

  $display("directed: flush_at_request_edge, flushes one to four edges after dispatch");
  for (int offset = 1; offset <= 4; offset++) begin
    empty_group(group);
    group.op[0] = store_op(ready_tag());
    store = group.op[0];
    push(group);
    at = next_edge();
    while (model.edge_count < at + offset - 2) @(core_tick);
    stim.flush_request = 1'b1;
    stim.flush_rob = store.rob - 1;
    cycles(12);
    if (board.seen_issued.exists(store.serial) && offset < 4)
      fail($sformatf("store flushed %0d edges after its dispatch reached the issue pins", offset));
    drain(200);
  end
endtask

task automatic test_directed();
  case_r2();
  case_r3();
  case_stall();
  case_flush_none();
  case_flush_all();
  case_r7();
  case_refill_order();
  case_ready_count();
  case_r9();
  case_rob_full();
  case_findings();
endtask

// Reference model of the scheduler, cycle by cycle at its pins
package miq_model_pkg;
  import miq_pkg::*;

  // Decay phases followed at once; a longer interval is modelled only while every counter is zero
  localparam int MAX_DECAY = 2048;

  typedef struct packed {
    bit [SLOTS-1:0]              disp_valid;
    bit [SLOTS*PAYLOAD_BITS-1:0] disp_payload;
    bit [SLOTS*TAG_BITS-1:0]     disp_base_tag;
    bit [SLOTS-1:0]              disp_base_ready;
    bit [SLOTS*PORT_BITS-1:0]    disp_port;
    bit [SLOTS*PC_BITS-1:0]      disp_pc;
    bit [WAKE_BUSES-1:0]         wake_valid;
    bit [WAKE_BUSES*TAG_BITS-1:0] wake_tag;
    bit [STA_BUSES-1:0]          sta_valid;
    bit [STA_BUSES*SQ_BITS-1:0]  sta_index;
    bit                          viol_valid;
    bit [PC_BITS-1:0]            viol_pc;
    bit [DIST_BITS-1:0]          viol_distance;
    bit                          flush_valid;
    bit [ROB_BITS-1:0]           flush_rob_id;
    bit [SQ_PTR_BITS-1:0]        flush_sq_index;
  } core_in_t;

  typedef struct packed {
    bit                          disp_ready;
    bit [PORTS-1:0]              iss_valid;
    bit [PORTS*ENTRY_BITS-1:0]   iss_entry;
    bit [PORTS*PAYLOAD_BITS-1:0] iss_payload;
    bit [PORTS-1:0]              iss_defined;
  } core_out_t;

  typedef struct packed {
    bit                     req;
    bit                     write;
    bit [CFG_ADDR_BITS-1:0] addr;
    bit [CFG_DATA_BITS-1:0] wdata;
  } cfg_in_t;

  typedef struct packed {
    bit                     ack;
    bit [CFG_DATA_BITS-1:0] rdata;
    bit [CFG_DATA_BITS-1:0] rdata_care;
  } cfg_out_t;

  // one accepted op, by serial number
  typedef struct {
    longint    accept_edge;
    longint    eligible_edge;
    int        entry;
    int        port;
    bit [9:0]  rob;
    bit        killed;
    bit        issued;
    longint    issue_edge;
    bit        waits_tag;
    bit        waits_store;
  } op_record_t;

  // one slot of a group in flight between acceptance and its row write
  typedef struct {
    bit                    valid;
    int                    entry;
    bit [PAYLOAD_BITS-1:0] payload;
    bit [TAG_BITS-1:0]     tag;
    bit [1:0]              port;
    bit                    ready;
    bit [SQ_ENTRIES-1:0]   dep;
  } slot_t;

  typedef struct {
    slot_t slot [SLOTS];
  } bundle_t;

  function automatic bit younger(bit [ROB_BITS-1:0] id, bit [ROB_BITS-1:0] flush_id);
    bit [ROB_BITS-1:0] distance;
    distance = id - flush_id;
    return distance >= 1 && distance <= 512;
  endfunction

  function automatic int pred_index(bit [PC_BITS-1:0] pc);
    return int'(pc[6:0] ^ {3'b000, pc[10:7]});
  endfunction

  function automatic int unsigned serial_of(bit [PAYLOAD_BITS-1:0] payload);
    return payload[47:16];
  endfunction

  class miq_model;

    // reset synchronizers (rst_q high means running)
    bit core_sync1, core_sync2, core_rst_q;
    bit cfg_sync1, cfg_sync2, cfg_rst_q;
    longint edge_count;
    longint cfg_edge_count;

    // resident rows
    bit [ENTRIES-1:0]        row_valid;
    longint                  row_seq [ENTRIES];
    bit [1:0]                row_port [ENTRIES];
    bit                      row_ready [ENTRIES];
    bit [TAG_BITS-1:0]       row_tag [ENTRIES];
    bit [SQ_ENTRIES-1:0]     row_dep [ENTRIES];
    bit [PAYLOAD_BITS-1:0]   row_payload [ENTRIES];
    longint                  next_seq;

    // groups between acceptance and row write
    bundle_t                 group_c1;
    bundle_t                 group_c2;
    bit [ENTRIES-1:0]        alloc_c1;
    bit [ENTRIES-1:0]        alloc_c2;

    // events sampled at the previous edge, and the flush before that
    core_in_t                event_prev;
    bit                      flush_prev2_valid;
    bit [ROB_BITS-1:0]       flush_prev2_id;

    // grant and issue registers
    bit                      grant_valid [PORTS];
    int                      grant_entry [PORTS];
    bit [PAYLOAD_BITS-1:0]   grant_payload [PORTS];
    bit                      issue_valid [PORTS];
    int                      issue_entry [PORTS];
    bit [PAYLOAD_BITS-1:0]   issue_payload [PORTS];

    // allocation and dispatch
    bit                      ready_flop;
    bit                      loaded;
    bit                      sticky [SLOTS];

    // store queue view
    bit [SQ_ENTRIES-1:0]     unresolved;
    bit [SQ_PTR_BITS-1:0]    store_tail;

    // dependence predictor, one counter copy per possible decay phase
    bit [DIST_BITS-1:0]      pred_distance [PRED_ENTRIES];
    bit [MAX_DECAY-1:0]      pred_low [PRED_ENTRIES];
    bit [MAX_DECAY-1:0]      pred_high [PRED_ENTRIES];
    bit                      core_pred_en;
    int                      core_decay;
    bit [MAX_DECAY-1:0]      phase_possible;
    bit                      core_cfg_open;
    bit                      pending_clear;
    longint                  cfg_open_edge;
    longint                  first_run_edge;
    bit                      unknown_predictions_allowed;
    longint                  held_viol_edge [$];
    bit [PC_BITS-1:0]        held_viol_pc [$];
    bit [DIST_BITS-1:0]      held_viol_distance [$];

    // register port
    bit                      cfg_pred_en;
    bit [15:0]               cfg_decay;
    bit                      cfg_ack;
    bit [CFG_DATA_BITS-1:0]  cfg_rdata;
    bit [CFG_DATA_BITS-1:0]  cfg_rdata_care;
    bit                      synced_known;
    longint                  synced_zero_until;

    // bookkeeping for the scoreboard
    op_record_t              ops [int unsigned];
    string                   error;
    int                      edges_set;
    int                      stall_edges;
    int                      sticky_uses;

    function new();
      core_sync1 = 0;
      core_sync2 = 0;
      core_rst_q = 0;
      cfg_sync1 = 0;
      cfg_sync2 = 0;
      cfg_rst_q = 0;
      edge_count = 0;
      cfg_edge_count = 0;
      error = "";
      edges_set = 0;
      stall_edges = 0;
      sticky_uses = 0;
      unknown_predictions_allowed = 0;
      core_reset();
      cfg_reset();
    endfunction

    // ------------------------------------------------------------------
    // core domain

    function void core_reset();
      // an op in the issue registers never shows, since the ports close with the reset
      for (int p = 0; p < PORTS; p++) begin
        if (issue_valid[p] && ops.exists(serial_of(issue_payload[p]))) begin
          ops[serial_of(issue_payload[p])].issued = 0;
          ops[serial_of(issue_payload[p])].killed = 1;
        end
      end
      row_valid = '0;
      next_seq = 0;
      foreach (group_c1.slot[s]) begin
        group_c1.slot[s].valid = 0;
        group_c2.slot[s].valid = 0;
      end
      alloc_c1 = '0;
      alloc_c2 = '0;
      event_prev = '0;
      flush_prev2_valid = 0;
      flush_prev2_id = '0;
      for (int p = 0; p < PORTS; p++) begin
        grant_valid[p] = 0;
        issue_valid[p] = 0;
        issue_entry[p] = 0;
        issue_payload[p] = '0;
      end
      ready_flop = 0;
      loaded = 0;
      foreach (sticky[s]) sticky[s] = 0;
      unresolved = '0;
      store_tail = '0;
      predictor_clear();
      core_pred_en = cfg_pred_en;
      core_decay = cfg_decay;
      phase_possible = '0;
      phase_possible[0] = 1'b1;
      core_cfg_open = 0;
      pending_clear = 0;
      held_viol_edge.delete();
      held_viol_pc.delete();
      held_viol_distance.delete();
      // ops still in the block are gone with the reset
      foreach (ops[serial]) begin
        if (!ops[serial].issued && !ops[serial].killed) ops[serial].killed = 1;
      end
    endfunction

    function void predictor_clear();
      for (int i = 0; i < PRED_ENTRIES; i++) begin
        pred_distance[i] = '0;
        pred_low[i] = '0;
        pred_high[i] = '0;
      end
    endfunction

    function bit decay_modelled();
      return core_decay != 0 && core_decay <= MAX_DECAY;
    endfunction

    // decay phases (edge modulo DECAY) that the edges from first to last allow
    function bit [MAX_DECAY-1:0] phases_between(longint first, longint last);
      bit [MAX_DECAY-1:0] mask;
      mask = '0;
      if (!decay_modelled()) begin
        mask[0] = 1'b1;
        return mask;
      end
      for (longint t = first; t <= last && t < first + core_decay; t++) mask[int'(t % longint'(core_decay))] = 1'b1;
      return mask;
    endfunction

    // 0: not predicted, 1: predicted, 2: depends on the unknown decay phase or PRED_EN
    function int prediction(bit [PC_BITS-1:0] pc);
      bit [MAX_DECAY-1:0] mask;
      bit [MAX_DECAY-1:0] high;
      int index;
      index = pred_index(pc);
      mask = phase_possible;
      high = pred_high[index] & mask;
      if (high == '0) return 0;
      if (core_cfg_open && (pending_clear || cfg_pred_en != core_pred_en)) return 2;
      if (!core_pred_en) return 0;
      if (high == mask) return 1;
      return 2;
    endfunction

    function void train(bit [PC_BITS-1:0] pc, bit [DIST_BITS-1:0] distance);
      int index;
      bit [MAX_DECAY-1:0] low;
      bit [MAX_DECAY-1:0] high;
      index = pred_index(pc);
      low = pred_low[index];
      high = pred_high[index];
      pred_high[index] = high | low;
      pred_low[index] = ~low | high;
      pred_distance[index] = distance;
      if (core_cfg_open && (pending_clear || int'(cfg_decay) != core_decay))
        error = "bench: predictor trained while a clear or a decay interval is on its way to the core";
      if (core_decay > MAX_DECAY) error = "bench: predictor trained with a decay interval beyond the model";
    endfunction

    // the phase that decays at this edge, for every entry except one trained at it
    function void decay_tick(int trained);
      int phase;
      bit [1:0] value;
      if (!decay_modelled()) return;
      phase = int'(edge_count % longint'(core_decay));
      for (int i = 0; i < PRED_ENTRIES; i++) begin
        if (i != trained) begin
          value = {pred_high[i][phase], pred_low[i][phase]};
          if (value != 0) value = value - 1;
          pred_high[i][phase] = value[1];
          pred_low[i][phase] = value[0];
        end
      end
    endfunction

    // register values reach the core at a time the specification leaves open, so the model takes
    // them when the bench has read STATUS.SYNCED as 1
    function void core_cfg_begin(bit clear);
      if (!core_cfg_open) cfg_open_edge = edge_count;
      core_cfg_open = 1;
      pending_clear = pending_clear | clear;
    endfunction

    // A clear restarts the decay count at an edge inside the window, so only the phases of those
    // edges stay possible. A new interval takes over at such an edge with the count kept, which
    // leaves every phase possible.
    function void core_cfg_commit();
      if (!core_cfg_open) return;
      if (pending_clear) begin
        predictor_clear();
        phase_possible = phases_between(cfg_open_edge, edge_count);
      end
      if (int'(cfg_decay) != core_decay) begin
        for (int i = 0; i < PRED_ENTRIES; i++) begin
          int lowest;
          int highest;
          counter_range_at(i, lowest, highest);
          pred_low[i] = lowest[0] ? '1 : '0;
          pred_high[i] = lowest[1] ? '1 : '0;
          pred_low[i][1] = highest[0];
          pred_high[i][1] = highest[1];
        end
        core_decay = cfg_decay;
        phase_possible = '0;
        if (!decay_modelled()) phase_possible[0] = 1'b1;
        else for (int i = 0; i < core_decay; i++) phase_possible[i] = 1'b1;
        if (core_decay == 1 || !decay_modelled()) begin
          for (int i = 0; i < PRED_ENTRIES; i++) if (pred_low[i][1] != pred_low[i][0] || pred_high[i][1] != pred_high[i][0])
            error = "bench: decay interval changed to one the model follows in a single phase while a counter is uncertain";
        end
      end
      core_pred_en = cfg_pred_en;
      core_cfg_open = 0;
      pending_clear = 0;
    endfunction

    function void counter_range_at(int index, output int lowest, output int highest);
      int value;
      lowest = 3;
      highest = 0;
      for (int i = 0; i < MAX_DECAY; i++) begin
        if (phase_possible[i]) begin
          value = {pred_high[index][i], pred_low[index][i]};
          if (value < lowest) lowest = value;
          if (value > highest) highest = value;
        end
      end
    endfunction

    function bit tag_held(bit [TAG_BITS-1:0] tag);
      for (int e = 0; e < ENTRIES; e++) if (row_valid[e] && row_tag[e] == tag) return 1;
      for (int s = 0; s < SLOTS; s++) begin
        if (group_c1.slot[s].valid && group_c1.slot[s].tag == tag) return 1;
        if (group_c2.slot[s].valid && group_c2.slot[s].tag == tag) return 1;
      end
      return 0;
    endfunction

    // the entry that the pick on port p grants at the next edge, or -1
    function int oldest_request(int p);
      longint oldest;
      int winner;
      winner = -1;
      oldest = 0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (row_valid[e] && row_ready[e] && row_dep[e] == '0 && row_port[e] == p[1:0]) begin
          if (winner < 0 || row_seq[e] < oldest) begin
            winner = e;
            oldest = row_seq[e];
          end
        end
      end
      return winner;
    endfunction

    function bit [ENTRIES-1:0] next_grants();
      bit [ENTRIES-1:0] granted;
      granted = '0;
      for (int p = 0; p < PORTS; p++) begin
        int winner;
        winner = oldest_request(p);
        if (winner >= 0) granted[winner] = 1'b1;
      end
      return granted;
    endfunction

    // whether a wakeup sampled at the next edge finds tag: in a row that the next edge doesn't
    // grant, or in a group on its way to its row
    function bit tag_kept(bit [TAG_BITS-1:0] tag, bit [ENTRIES-1:0] leaving);
      for (int e = 0; e < ENTRIES; e++) if (row_valid[e] && !leaving[e] && row_tag[e] == tag) return 1;
      for (int s = 0; s < SLOTS; s++) begin
        if (group_c1.slot[s].valid && group_c1.slot[s].tag == tag) return 1;
        if (group_c2.slot[s].valid && group_c2.slot[s].tag == tag) return 1;
      end
      return 0;
    endfunction

    // columns in which an entry, resident or on its way to its row, holds a dependence edge
    function bit [SQ_ENTRIES-1:0] edge_columns();
      bit [SQ_ENTRIES-1:0] columns;
      columns = '0;
      for (int e = 0; e < ENTRIES; e++) if (row_valid[e]) columns |= row_dep[e];
      for (int s = 0; s < SLOTS; s++) begin
        if (group_c1.slot[s].valid) columns |= group_c1.slot[s].dep;
        if (group_c2.slot[s].valid) columns |= group_c2.slot[s].dep;
      end
      return columns;
    endfunction

    function bit wake_match(core_in_t events, bit [TAG_BITS-1:0] tag);
      for (int b = 0; b < WAKE_BUSES; b++) begin
        if (events.wake_valid[b] && events.wake_tag[b*TAG_BITS +: TAG_BITS] == tag) return 1;
      end
      return 0;
    endfunction

    function bit [SQ_ENTRIES-1:0] resolved(core_in_t events);
      bit [SQ_ENTRIES-1:0] columns;
      columns = '0;
      for (int b = 0; b < STA_BUSES; b++) begin
        if (events.sta_valid[b]) columns[events.sta_index[b*SQ_BITS +: SQ_BITS]] = 1'b1;
      end
      return columns;
    endfunction

    function bit killed_by(core_in_t events, bit [PAYLOAD_BITS-1:0] payload);
      return events.flush_valid && younger(payload[9:0], events.flush_rob_id);
    endfunction

    function void note_eligible(bit [PAYLOAD_BITS-1:0] payload, longint at_edge);
      int unsigned serial;
      serial = serial_of(payload);
      if (ops.exists(serial)) ops[serial].eligible_edge = at_edge;
    endfunction

    function void note_killed(bit [PAYLOAD_BITS-1:0] payload);
      int unsigned serial;
      serial = serial_of(payload);
      if (ops.exists(serial) && !ops[serial].issued) ops[serial].killed = 1;
    endfunction

    function int popcount(bit [ENTRIES-1:0] vector);
      int count;
      count = 0;
      for (int i = 0; i < ENTRIES; i++) count += vector[i];
      return count;
    endfunction

    function bit disp_ready_pin();
      return ready_flop && core_rst_q;
    endfunction

    // One clk_core edge. in holds the pins sampled at it; pin_low tells whether rst_core_n is low at
    // the edge, and went_low whether it was low at any time since the previous edge.
    function void core_edge(core_in_t in, bit pin_low, bit went_low);
      bit rst_q_before;
      bit accept;
      bit [ENTRIES-1:0] free;
      int free_count;
      int picks [SLOTS];
      int accepted;
      int next_pick;
      int trained;
      bit [SQ_ENTRIES-1:0] columns_prev;
      bit [SQ_ENTRIES-1:0] columns_now;
      bundle_t fresh;
      bit [SQ_ENTRIES-1:0] group_stores;
      bit stall_edge;

      edge_count++;

      // reset synchronizer: asynchronous assert, two flops and one register
      rst_q_before = core_rst_q;
      if (went_low) begin
        core_sync1 = 0;
        core_sync2 = 0;
      end
      core_rst_q = core_sync2;
      core_sync2 = pin_low ? 1'b0 : core_sync1;
      core_sync1 = pin_low ? 1'b0 : 1'b1;
      if (!rst_q_before) begin
        core_reset();
        first_run_edge = edge_count + 1;
        return;
      end

      accept = disp_ready_pin();

      // allocation from the state before this edge
      free = ~(row_valid | alloc_c1 | alloc_c2);
      free_count = popcount(free);
      next_pick = 0;
      for (int e = 0; e < ENTRIES && next_pick < SLOTS; e++) begin
        if (free[e]) begin
          picks[next_pick] = e;
          next_pick++;
        end
      end
      for (int s = next_pick; s < SLOTS; s++) picks[s] = -1;

      // issue registers take the grants of the previous edge
      for (int p = 0; p < PORTS; p++) begin
        if (grant_valid[p]) begin
          if ((event_prev.flush_valid && younger(grant_payload[p][9:0], event_prev.flush_rob_id))
              || (flush_prev2_valid && younger(grant_payload[p][9:0], flush_prev2_id))) begin
            issue_valid[p] = 0;
            note_killed(grant_payload[p]);
          end
          else begin
            issue_valid[p] = 1;
            issue_entry[p] = grant_entry[p];
            issue_payload[p] = grant_payload[p];
            if (ops.exists(serial_of(grant_payload[p]))) begin
              ops[serial_of(grant_payload[p])].issued = 1;
              ops[serial_of(grant_payload[p])].issue_edge = edge_count + 1;
            end
          end
        end
        else begin
          issue_valid[p] = 0;
          issue_entry[p] = 0;
          issue_payload[p] = '0;
        end
      end

      // pick: the oldest request on each port
      for (int p = 0; p < PORTS; p++) begin
        int winner;
        winner = oldest_request(p);
        grant_valid[p] = winner >= 0;
        grant_entry[p] = winner;
        if (winner >= 0) grant_payload[p] = row_payload[winner];
      end

      // resident rows take the events of the previous edge and lose their grants
      columns_prev = resolved(event_prev);
      for (int e = 0; e < ENTRIES; e++) begin
        if (row_valid[e]) begin
          if (killed_by(event_prev, row_payload[e])) begin
            row_valid[e] = 0;
            note_killed(row_payload[e]);
          end
          if (!row_ready[e] && wake_match(event_prev, row_tag[e])) begin
            row_ready[e] = 1;
            if (row_dep[e] == '0) note_eligible(row_payload[e], edge_count - 1);
          end
          if (row_dep[e] != '0 && (row_dep[e] & ~columns_prev) == '0) begin
            if (row_ready[e]) note_eligible(row_payload[e], edge_count - 1);
          end
          row_dep[e] = row_dep[e] & ~columns_prev;
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        if (grant_valid[p]) row_valid[grant_entry[p]] = 0;
      end

      // rows written at this edge, with the events of the previous edge applied
      for (int s = 0; s < SLOTS; s++) begin
        if (group_c2.slot[s].valid) begin
          int e;
          bit was_ready;
          bit was_free;
          e = group_c2.slot[s].entry;
          if (row_valid[e]) error = $sformatf("model: entry %0d written while valid", e);
          was_ready = group_c2.slot[s].ready;
          was_free = group_c2.slot[s].dep == '0;
          row_valid[e] = !killed_by(event_prev, group_c2.slot[s].payload);
          if (!row_valid[e]) note_killed(group_c2.slot[s].payload);
          row_seq[e] = next_seq;
          next_seq++;
          row_port[e] = group_c2.slot[s].port;
          row_tag[e] = group_c2.slot[s].tag;
          row_payload[e] = group_c2.slot[s].payload;
          row_ready[e] = group_c2.slot[s].ready || wake_match(event_prev, group_c2.slot[s].tag);
          row_dep[e] = group_c2.slot[s].dep & ~columns_prev;
          if ((!was_ready || !was_free) && row_ready[e] && row_dep[e] == '0)
            note_eligible(row_payload[e], edge_count - 1);
        end
      end

      // store queue view: resolutions and flush of the previous edge
      unresolved = unresolved & ~columns_prev;
      if (event_prev.flush_valid) begin
        bit [SQ_PTR_BITS-1:0] count;
        count = store_tail - event_prev.flush_sq_index;
        if (count > SQ_ENTRIES) error = $sformatf("bench: flush_sq_index %0d is beyond the store tail %0d", event_prev.flush_sq_index, store_tail);
        for (int i = 0; i < int'(count) && i < SQ_ENTRIES; i++) begin
          unresolved[(int'(event_prev.flush_sq_index) + i) % SQ_ENTRIES] = 1'b0;
        end
        store_tail = event_prev.flush_sq_index;
      end

      // predictor: training of the previous edge, then the decay tick of this one
      // the table stays clear until the core has its configuration
      trained = -1;
      if (event_prev.viol_valid && loaded) trained = pred_index(event_prev.viol_pc);
      decay_tick(trained);
      if (event_prev.viol_valid && loaded) train(event_prev.viol_pc, event_prev.viol_distance);
      if (event_prev.viol_valid && !loaded) begin
        held_viol_edge.push_back(edge_count - 1);
        held_viol_pc.push_back(event_prev.viol_pc);
        held_viol_distance.push_back(event_prev.viol_distance);
      end

      // the group accepted at this edge, through C1
      group_c2 = group_c1;
      alloc_c2 = alloc_c1;
      alloc_c1 = '0;
      accepted = 0;
      group_stores = '0;
      columns_now = resolved(in);
      for (int s = 0; s < SLOTS; s++) begin
        bit [PAYLOAD_BITS-1:0] payload;
        bit [1:0] port;
        bit [TAG_BITS-1:0] tag;
        payload = in.disp_payload[s*PAYLOAD_BITS +: PAYLOAD_BITS];
        port = in.disp_port[s*PORT_BITS +: PORT_BITS];
        tag = in.disp_base_tag[s*TAG_BITS +: TAG_BITS];
        fresh.slot[s].valid = 0;
        stall_edge = in.disp_valid[s] && !accept;
        if (stall_edge && s == 0) stall_edges++;
        if (in.disp_valid[s] && accept) begin
          int unsigned serial;
          op_record_t record;
          if (picks[accepted] < 0) error = "model: group accepted with no free entry";
          fresh.slot[s].valid = 1;
          fresh.slot[s].entry = picks[accepted];
          fresh.slot[s].payload = payload;
          fresh.slot[s].tag = tag;
          fresh.slot[s].port = port;
          fresh.slot[s].ready = in.disp_base_ready[s] || sticky[s] || wake_match(in, tag) || wake_match(event_prev, tag);
          if (sticky[s] && !in.disp_base_ready[s]) sticky_uses++;
          fresh.slot[s].dep = '0;
          alloc_c1[picks[accepted]] = 1'b1;
          accepted++;

          serial = serial_of(payload);
          if (ops.exists(serial)) error = $sformatf("bench: serial %0d dispatched twice", serial);
          record.accept_edge = edge_count;
          record.eligible_edge = edge_count;
          record.entry = picks[accepted-1];
          record.port = port;
          record.rob = payload[9:0];
          record.killed = 0;
          record.issued = 0;
          record.issue_edge = 0;
          record.waits_tag = !fresh.slot[s].ready;
          record.waits_store = fresh.slot[s].dep != '0;
          ops[serial] = record;

          // the flush sampled at this edge kills the younger slots
          if (killed_by(in, payload)) begin
            fresh.slot[s].valid = 0;
            ops[serial].killed = 1;
          end
          else begin
            // edge decision for a predicted load
            if (port != STORE_PORT[1:0]) begin
              int target;
              bit open;
              target = (int'(payload[15:10]) - int'(pred_distance[pred_index(in.disp_pc[s*PC_BITS +: PC_BITS])]) + SQ_ENTRIES) % SQ_ENTRIES;
              open = (unresolved[target] || group_stores[target]) && !columns_now[target];
              if (open) begin
                case (prediction(in.disp_pc[s*PC_BITS +: PC_BITS]))
                  1: begin
                    fresh.slot[s].dep[target] = 1'b1;
                    edges_set++;
                  end
                  // A test that judges these loads at the issue pins itself lets them in
                  // without an edge, because the pins don't fix the edge of a transfer.
                  2: begin
                    if (!unknown_predictions_allowed)
                      error = $sformatf("bench: load %0d predicted or not depending on an unknown decay phase or PRED_EN", serial_of(payload));
                  end
                  default: ;
                endcase
              end
            end
            if (port == STORE_PORT[1:0]) begin
              group_stores[payload[15:10]] = 1'b1;
              unresolved[payload[15:10]] = 1'b1;
            end
            ops[serial].waits_store = fresh.slot[s].dep != '0;
          end
          if (port == STORE_PORT[1:0]) begin
            if (payload[15:10] != store_tail[5:0])
              error = $sformatf("bench: store %0d dispatched with index %0d, the tail is %0d", serial, payload[15:10], store_tail);
            store_tail = store_tail + 1'b1;
          end
          sticky[s] = 0;
        end
        else if (stall_edge) begin
          if (killed_by(in, payload)) sticky[s] = 0;
          else if (wake_match(in, tag) || wake_match(event_prev, tag)) sticky[s] = 1;
        end
        else begin
          sticky[s] = 0;
        end
      end
      group_c1 = fresh;

      if (accepted > 0 && !accept) error = "model: accepted while not ready";
      ready_flop = (free_count - accepted >= SLOTS) && loaded;

      flush_prev2_valid = event_prev.flush_valid;
      flush_prev2_id = event_prev.flush_rob_id;
      event_prev = in;
    endfunction

    // The core takes its configuration at an edge E_c that the pins show only as disp_ready rising at
    // E_c+1, so the bench tells the model when it sees that.
    function bit may_load();
      return core_rst_q && !loaded;
    endfunction

    function void mark_loaded(longint config_edge);
      int free_count;
      if (config_edge < first_run_edge)
        error = $sformatf("disp_ready registered high at edge %0d, before the core can take its configuration (edge %0d)",
                          config_edge + 1, first_run_edge);
      loaded = 1;
      free_count = popcount(~(row_valid | alloc_c1 | alloc_c2));
      ready_flop = free_count >= SLOTS;
      core_pred_en = cfg_pred_en;
      core_decay = cfg_decay;
      phase_possible = phases_between(config_edge, config_edge);
      core_cfg_open = 0;
      pending_clear = 0;
      foreach (held_viol_edge[i]) begin
        if (held_viol_edge[i] >= config_edge) train(held_viol_pc[i], held_viol_distance[i]);
      end
      held_viol_edge.delete();
      held_viol_pc.delete();
      held_viol_distance.delete();
    endfunction

    function core_out_t core_outputs();
      core_out_t out;
      out.disp_ready = disp_ready_pin();
      for (int p = 0; p < PORTS; p++) begin
        out.iss_valid[p] = issue_valid[p] && core_rst_q;
        out.iss_entry[p*ENTRY_BITS +: ENTRY_BITS] = issue_entry[p][ENTRY_BITS-1:0];
        out.iss_payload[p*PAYLOAD_BITS +: PAYLOAD_BITS] = issue_payload[p];
        out.iss_defined[p] = issue_valid[p] && core_rst_q;
      end
      return out;
    endfunction

    function int live_ops();
      int count;
      count = 0;
      foreach (ops[serial]) begin
        if (!ops[serial].issued && !ops[serial].killed) count++;
      end
      return count;
    endfunction

    function int occupancy();
      return popcount(row_valid | alloc_c1 | alloc_c2);
    endfunction

    // ------------------------------------------------------------------
    // clk_cfg domain

    function void cfg_reset();
      cfg_pred_en = 1;
      cfg_decay = 16'd1024;
      cfg_ack = 0;
      cfg_rdata = '0;
      cfg_rdata_care = '1;
      synced_known = 0;
      synced_zero_until = cfg_edge_count + 3;
    endfunction

    function bit [CFG_DATA_BITS-1:0] cfg_read(bit [CFG_ADDR_BITS-1:0] addr);
      case (addr)
        4'h0: return {31'd0, cfg_pred_en};
        4'h1: return {16'd0, cfg_decay};
        4'h2: return {31'd0, synced_known};
        default: return '0;
      endcase
    endfunction

    // One clk_cfg edge. Returns 1 when a write or a reset changes what the core must be sent;
    // clear tells that the change carries a table clear.
    function bit cfg_edge(cfg_in_t in, bit pin_low, bit went_low, output bit clear);
      bit rst_q_before;
      bit changed;
      cfg_edge_count++;
      changed = 0;
      clear = 0;
      rst_q_before = cfg_rst_q;
      if (went_low) begin
        cfg_sync1 = 0;
        cfg_sync2 = 0;
      end
      cfg_rst_q = cfg_sync2;
      cfg_sync2 = pin_low ? 1'b0 : cfg_sync1;
      cfg_sync1 = pin_low ? 1'b0 : 1'b1;
      if (!rst_q_before) begin
        if (cfg_pred_en != 1 || cfg_decay != 16'd1024) changed = 1;
        cfg_reset();
        return changed;
      end

      cfg_rdata_care = '1;
      if (in.req && !cfg_ack) begin
        cfg_ack = 1;
        cfg_rdata = '0;
        // a write taken at the edge that registers the reset is lost
        if (in.write && cfg_rst_q) begin
          case (in.addr)
            4'h0: begin
              changed = cfg_pred_en != in.wdata[0] || in.wdata[1];
              cfg_pred_en = in.wdata[0];
              clear = in.wdata[1];
            end
            4'h1: begin
              changed = cfg_decay != in.wdata[15:0];
              cfg_decay = in.wdata[15:0];
            end
            default: ;
          endcase
          if (in.addr <= 4'h1) begin
            synced_known = 0;
            synced_zero_until = cfg_edge_count + 2;
          end
        end
        else if (!in.write) begin
          cfg_rdata = cfg_read(in.addr);
          if (in.addr == 4'h2 && !synced_known && cfg_edge_count > synced_zero_until) cfg_rdata_care = ~32'd1;
        end
      end
      else begin
        cfg_ack = 0;
        cfg_rdata = '0;
      end
      return changed;
    endfunction

    function cfg_out_t cfg_outputs();
      cfg_out_t out;
      out.ack = cfg_ack && cfg_rst_q;
      out.rdata = cfg_rst_q ? cfg_rdata : '0;
      out.rdata_care = cfg_rdata_care;
      return out;
    endfunction

  endclass

endpackage

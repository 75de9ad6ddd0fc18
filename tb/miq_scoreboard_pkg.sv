// Scoreboard: the pins against the reference model, and the protocol assertions
package miq_scoreboard_pkg;
  import miq_pkg::*;
  import miq_model_pkg::*;

  localparam int FLUSH_WINDOW = 4;
  localparam int HISTORY = 16;
  localparam int LATENCY_BOUND = 5;

  class miq_scoreboard;
    miq_model model;
    string    error;

    // issue pins, as seen
    longint   seen_issued [int unsigned];
    longint   issue_edge [PORTS][HISTORY];
    int unsigned issue_serial [PORTS][HISTORY];
    int       issue_next [PORTS];
    longint   flush_edge [FLUSH_WINDOW];
    bit [ROB_BITS-1:0] flush_id [FLUSH_WINDOW];
    longint   last_flush_edge;

    // figures
    longint   issues;
    longint   window_issues;
    longint   window_cycles;
    bit       window_open;
    bit       issue_checks_off;
    int       latency_checked;
    int       latency_worst;
    int       closed_checks;

    function new(miq_model model);
      this.model = model;
      error = "";
      issues = 0;
      window_issues = 0;
      window_cycles = 0;
      window_open = 0;
      issue_checks_off = 0;
      latency_checked = 0;
      latency_worst = 0;
      closed_checks = 0;
      last_flush_edge = -100;
      for (int p = 0; p < PORTS; p++) begin
        issue_next[p] = 0;
        for (int h = 0; h < HISTORY; h++) begin
          issue_edge[p][h] = -100;
          issue_serial[p][h] = 0;
        end
      end
      for (int f = 0; f < FLUSH_WINDOW; f++) flush_edge[f] = -100;
    endfunction

    function void fail(string text);
      if (error == "") error = text;
    endfunction

    // the flush sampled at edge, for the window check on the issue pins
    function void note_flush(longint at_edge, bit [ROB_BITS-1:0] id);
      for (int f = FLUSH_WINDOW - 1; f > 0; f--) begin
        flush_edge[f] = flush_edge[f-1];
        flush_id[f] = flush_id[f-1];
      end
      flush_edge[0] = at_edge;
      flush_id[0] = id;
      last_flush_edge = at_edge;
    endfunction

    function bit older_issued_between(int port, int unsigned serial, longint first, longint last);
      for (int h = 0; h < HISTORY; h++) begin
        if (issue_serial[port][h] != 0 && issue_serial[port][h] < serial
            && issue_edge[port][h] > first && issue_edge[port][h] < last) return 1;
      end
      return 0;
    endfunction

    // The pins in the cycle after edge (sampled at edge + 1) against the model. pin_low tells
    // whether rst_core_n was low at edge, so the ports must already be closed.
    function void core_cycle(longint at_edge, core_out_t seen, core_out_t expected, bit pin_low, bit judge);
      int count;
      if (pin_low) begin
        closed_checks++;
        if (seen.disp_ready) fail("disp_ready is high while rst_core_n is asserted");
        if (seen.iss_valid != '0) fail("iss_valid is high while rst_core_n is asserted");
      end
      if (!judge) return;

      if (seen.disp_ready !== expected.disp_ready)
        fail($sformatf("disp_ready is %0d, expected %0d (%0d entries held)", seen.disp_ready, expected.disp_ready, model.occupancy()));

      count = 0;
      for (int p = 0; p < PORTS; p++) begin
        bit [ENTRY_BITS-1:0] entry;
        bit [PAYLOAD_BITS-1:0] payload;
        bit [ENTRY_BITS-1:0] entry_expected;
        bit [PAYLOAD_BITS-1:0] payload_expected;
        entry = seen.iss_entry[p*ENTRY_BITS +: ENTRY_BITS];
        payload = seen.iss_payload[p*PAYLOAD_BITS +: PAYLOAD_BITS];
        entry_expected = expected.iss_entry[p*ENTRY_BITS +: ENTRY_BITS];
        payload_expected = expected.iss_payload[p*PAYLOAD_BITS +: PAYLOAD_BITS];
        // while a test judges the issue pins itself, only their protocol is checked here
        if (!issue_checks_off && (seen.iss_valid[p] !== expected.iss_valid[p] || (expected.iss_defined[p]
            && (entry !== entry_expected || payload !== payload_expected))))
          fail($sformatf("port %0d issues valid %0d entry %0d op %0d (rob %0d), expected valid %0d entry %0d op %0d (rob %0d)",
                         p, seen.iss_valid[p], entry, payload[47:16], payload[9:0],
                         expected.iss_valid[p], entry_expected, payload_expected[47:16], payload_expected[9:0]));
        if (seen.iss_valid[p]) begin
          int unsigned serial;
          count++;
          serial = payload[47:16];
          for (int q = 0; q < p; q++) begin
            if (seen.iss_valid[q] && seen.iss_entry[q*ENTRY_BITS +: ENTRY_BITS] == entry)
              fail($sformatf("ports %0d and %0d issue the same entry %0d", q, p, entry));
          end
          if (!model.ops.exists(serial)) fail($sformatf("port %0d issues op %0d, which was never accepted", p, serial));
          else begin
            if (seen_issued.exists(serial)) fail($sformatf("op %0d issues a second time", serial));
            if (model.ops[serial].port != p) fail($sformatf("op %0d of port %0d issues on port %0d", serial, model.ops[serial].port, p));
            if (!issue_checks_off && model.ops[serial].entry != int'(entry))
              fail($sformatf("op %0d held entry %0d but issues as %0d", serial, model.ops[serial].entry, entry));
            seen_issued[serial] = at_edge + 1;
            if (!issue_checks_off) latency(p, serial, at_edge + 1);
          end
          for (int f = 0; f < FLUSH_WINDOW; f++) begin
            if (flush_edge[f] >= at_edge - 3 && flush_edge[f] < at_edge && younger(payload[9:0], flush_id[f]))
              fail($sformatf("port %0d issues op %0d (rob %0d), younger than the flush of rob %0d sampled %0d edges earlier",
                             p, serial, payload[9:0], flush_id[f], at_edge - flush_edge[f]));
          end
          issue_edge[p][issue_next[p]] = at_edge + 1;
          issue_serial[p][issue_next[p]] = serial;
          issue_next[p] = (issue_next[p] + 1) % HISTORY;
        end
      end
      issues += count;
      if (window_open) begin
        window_issues += count;
        window_cycles++;
      end
    endfunction

    // From the edge at which an op could first go (accepted ready, or its last wakeup or resolution
    // sampled) to the edge at which the pipe samples it, with no older op of its port in between.
    function void latency(int port, int unsigned serial, longint sampled);
      longint start;
      int cycles;
      start = model.ops[serial].eligible_edge;
      if (last_flush_edge >= start - 1) return;
      if (older_issued_between(port, serial, start, sampled)) return;
      cycles = int'(sampled - start);
      latency_checked++;
      if (cycles > latency_worst) latency_worst = cycles;
      if (cycles > LATENCY_BOUND)
        fail($sformatf("op %0d on port %0d issued %0d cycles after it could go (%s), bound %0d",
                       serial, port, cycles, model.ops[serial].waits_store ? "resolution" :
                       model.ops[serial].waits_tag ? "wakeup" : "dispatch", LATENCY_BOUND));
    endfunction

    function void cfg_cycle(cfg_out_t seen, cfg_out_t expected, bit pin_low, bit judge);
      if (pin_low && seen.ack) fail("cfg_ack is high while rst_cfg_n is asserted");
      if (!judge) return;
      if (seen.ack !== expected.ack) fail($sformatf("cfg_ack is %0d, expected %0d", seen.ack, expected.ack));
      if (((seen.rdata ^ expected.rdata) & expected.rdata_care) != '0)
        fail($sformatf("cfg_rdata is %08h, expected %08h (mask %08h)", seen.rdata, expected.rdata, expected.rdata_care));
    endfunction

    // ops accepted and neither issued nor killed
    function string lost_ops();
      string text;
      int count;
      text = "";
      count = 0;
      foreach (model.ops[serial]) begin
        if (!model.ops[serial].killed && !seen_issued.exists(serial)) begin
          if (count < 6) text = {text, $sformatf(" %0d(entry %0d)", serial, model.ops[serial].entry)};
          count++;
        end
      end
      if (count == 0) return "";
      return $sformatf("%0d ops never issued:%s", count, text);
    endfunction

  endclass

endpackage

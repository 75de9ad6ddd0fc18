// Row tile of the scheduler: ROWS entries with their age, dependence and tag state, and the pick of
// the three ports. Each edge writes the rows named by the dispatch bundle and applies the events to
// the resident rows, and every row compares its age row with the requests of all entries to register
// a one-hot grant per port. In the next cycle the tile reads out the granted row's entry and payload.
module miq_tile
  import miq_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [2:0]                       tile_id,

  // row writes from the north band
  input  logic [SLOTS-1:0]                 wr_valid,
  input  logic [SLOTS*ENTRY_BITS-1:0]      wr_entry,
  input  logic [SLOTS*PAYLOAD_BITS-1:0]    wr_payload,
  input  logic [SLOTS*TAG_BITS-1:0]        wr_tag,
  input  logic [SLOTS-1:0]                 wr_tag_ready,
  input  logic [SLOTS*PORT_BITS-1:0]       wr_port,
  input  logic [SLOTS-1:0]                 wr_dep_valid,
  input  logic [SLOTS*SQ_BITS-1:0]         wr_dep_index,

  // events from the center band
  input  logic [WAKE_BUSES-1:0]            ev_wake_valid,
  input  logic [WAKE_BUSES*TAG_BITS-1:0]   ev_wake_tag,
  input  logic [STA_BUSES-1:0]             ev_sta_valid,
  input  logic [STA_BUSES*SQ_BITS-1:0]     ev_sta_index,
  input  logic                             ev_flush_valid,
  input  logic [ROB_BITS-1:0]              ev_flush_rob_id,

  // pick crossing
  output logic [PORTS*ROWS-1:0]            req_out,
  input  logic [PORTS*ENTRIES-1:0]         req_in,

  // grants to the south band
  output logic [PORTS-1:0]                 gnt_valid,
  output logic [PORTS*ENTRY_BITS-1:0]      gnt_entry,
  output logic [PORTS*PAYLOAD_BITS-1:0]    gnt_payload,

  // occupancy to the north band
  output logic [ROWS-1:0]                  row_valid,

  // scan
  input  logic                             scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_CHAINS-1:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_CHAINS-1:0]           scan_out
);

  logic [ENTRY_BITS-1:0]                   tile_base;
  logic [ROWS*ENTRY_BITS-1:0]              row_entry;
  logic [ROWS-1:0][SLOTS-1:0]              write_slot;

  logic [SLOTS*ENTRIES-1:0]                slot_column;
  logic [SLOTS*ENTRIES-1:0]                slot_age;
  logic [ENTRIES-1:0]                      column_clear;
  logic [SQ_ENTRIES-1:0]                   sta_clear;
  logic [SLOTS*SQ_ENTRIES-1:0]             slot_dep;
  logic [SLOTS-1:0]                        slot_dep_resolved;
  logic [SLOTS-1:0]                        slot_dep_none;
  logic [SLOTS-1:0]                        slot_wake;
  logic [SLOTS-1:0]                        slot_ready;
  logic [SLOTS-1:0]                        slot_flushed;
  logic [SLOTS-1:0]                        slot_alive;

  logic [ROWS*PORTS-1:0]                   row_request;
  logic [ROWS*PORTS-1:0]                   row_grant;
  logic [ROWS*PAYLOAD_BITS-1:0]            row_payload;

  // entry numbers of the rows
  assign tile_base = ENTRY_BITS'(tile_id) * ENTRY_BITS'(ROWS);

  for (genvar r = 0; r < ROWS; r++) begin : g_row_entry
    assign row_entry[r*ENTRY_BITS +: ENTRY_BITS] = tile_base + ENTRY_BITS'(r);
  end

  // write decode
  for (genvar r = 0; r < ROWS; r++) begin : g_write_slot
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign write_slot[r][s] = wr_valid[s] & (wr_entry[s*ENTRY_BITS +: ENTRY_BITS] == row_entry[r*ENTRY_BITS +: ENTRY_BITS]);
    end
  end

  // age columns of the group
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_column
    for (genvar j = 0; j < ENTRIES; j++) begin : g_entry
      assign slot_column[s*ENTRIES + j] = wr_valid[s] & (wr_entry[s*ENTRY_BITS +: ENTRY_BITS] == ENTRY_BITS'(j));
    end
  end

  // A new row sees every entry as older except itself and the younger valid slots of its group.
  always_comb begin
    logic [ENTRIES-1:0] younger_columns;
    younger_columns = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      younger_columns |= slot_column[s*ENTRIES +: ENTRIES];
      slot_age[s*ENTRIES +: ENTRIES] = ~younger_columns;
    end
    column_clear = younger_columns;
  end

  // store-address resolutions
  always_comb begin
    sta_clear = '0;
    for (int b = 0; b < STA_BUSES; b++) begin
      for (int k = 0; k < SQ_ENTRIES; k++) begin
        sta_clear[k] |= ev_sta_valid[b] & (ev_sta_index[b*SQ_BITS +: SQ_BITS] == SQ_BITS'(k));
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_dep
    for (genvar k = 0; k < SQ_ENTRIES; k++) begin : g_store
      assign slot_dep[s*SQ_ENTRIES + k] = wr_dep_valid[s] & (wr_dep_index[s*SQ_BITS +: SQ_BITS] == SQ_BITS'(k));
    end
  end

  always_comb begin
    slot_dep_resolved = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int b = 0; b < STA_BUSES; b++) begin
        slot_dep_resolved[s] |= ev_sta_valid[b] & (ev_sta_index[b*SQ_BITS +: SQ_BITS] == wr_dep_index[s*SQ_BITS +: SQ_BITS]);
      end
    end
  end

  assign slot_dep_none = ~wr_dep_valid | slot_dep_resolved;

  // wakeup and flush of the written ops
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_event
    miq_tile_wake_match u_wake_match (
      .tag        (wr_tag[s*TAG_BITS +: TAG_BITS]),
      .wake_valid (ev_wake_valid),
      .wake_tag   (ev_wake_tag),
      .match      (slot_wake[s])
    );

    miq_tile_flush_match u_flush_match (
      .rob_id       (wr_payload[s*PAYLOAD_BITS + PAYLOAD_ROB_LSB +: ROB_BITS]),
      .flush_valid  (ev_flush_valid),
      .flush_rob_id (ev_flush_rob_id),
      .younger      (slot_flushed[s])
    );

    assign slot_ready[s] = wr_tag_ready[s] | slot_wake[s];
    assign slot_alive[s] = ~slot_flushed[s];
  end

  // rows
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    miq_tile_row u_row (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .write_slot      (write_slot[r]),
      .slot_alive      (slot_alive),
      .slot_ready      (slot_ready),
      .slot_age        (slot_age),
      .slot_dep        (slot_dep),
      .slot_dep_none   (slot_dep_none),
      .wr_payload      (wr_payload),
      .wr_tag          (wr_tag),
      .wr_port         (wr_port),
      .column_clear    (column_clear),
      .sta_clear       (sta_clear),
      .ev_wake_valid   (ev_wake_valid),
      .ev_wake_tag     (ev_wake_tag),
      .ev_flush_valid  (ev_flush_valid),
      .ev_flush_rob_id (ev_flush_rob_id),
      .req_in          (req_in),
      .request         (row_request[r*PORTS +: PORTS]),
      .grant           (row_grant[r*PORTS +: PORTS]),
      .valid           (row_valid[r]),
      .payload         (row_payload[r*PAYLOAD_BITS +: PAYLOAD_BITS])
    );
  end

  // request bits to the crossing
  for (genvar p = 0; p < PORTS; p++) begin : g_req_out
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      assign req_out[p*ROWS + r] = row_request[r*PORTS + p];
    end
  end

  // grant read-out
  always_comb begin
    gnt_valid = '0;
    gnt_entry = '0;
    gnt_payload = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int r = 0; r < ROWS; r++) begin
        gnt_valid[p] |= row_grant[r*PORTS + p];
        gnt_entry[p*ENTRY_BITS +: ENTRY_BITS] |= {ENTRY_BITS{row_grant[r*PORTS + p]}} & row_entry[r*ENTRY_BITS +: ENTRY_BITS];
        gnt_payload[p*PAYLOAD_BITS +: PAYLOAD_BITS] |= {PAYLOAD_BITS{row_grant[r*PORTS + p]}} & row_payload[r*PAYLOAD_BITS +: PAYLOAD_BITS];
      end
    end
  end

  // The flow stitches the scan chains after placement.
  assign scan_out = '0;

endmodule

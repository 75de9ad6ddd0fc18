// Grant merge: ORs the tiles' grants into the issue registers, and drops an issue whose op is
// younger than the flush sampled one edge before the op entered the issue register.
//
// A flush sampled at E0 meets ops in two places. A row granted at E1 was picked before its kill,
// and the tile drops that grant at E1 itself. A row granted at E0 is read out and registered for
// issue at E1 without any check, and the compare is made here in the cycle after E1, between two
// registers: the issue register's ROB ID and the flush, held one more edge. That keeps the compare
// off the read-out, whose eight-tile OR arrives too late for it (run top-r2).
//
// The OR follows the floorplan: the grant pins of T0 to T5 reach the center band (T0 and T1 over
// the tiles below them), so each column's three are ORed there and one bundle per column continues
// to the south band, which ORs it with T6 and T7 beside their pins. The column ORs are kept as
// wires so that synthesis does not fold them into one tree of eight.
module miq_merge
  import miq_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // grants of every tile, tile t at [t*PORTS +: PORTS] and so on
  input  logic [TILES*PORTS-1:0]                gnt_valid,
  input  logic [TILES*PORTS*ENTRY_BITS-1:0]     gnt_entry,
  input  logic [TILES*PORTS*PAYLOAD_BITS-1:0]   gnt_payload,

  // flush from the center band
  input  logic                                  ev_flush_valid,
  input  logic [ROB_BITS-1:0]                   ev_flush_rob_id,

  // issue pins
  output logic [PORTS-1:0]                      iss_valid,
  output logic [PORTS*ENTRY_BITS-1:0]           iss_entry,
  output logic [PORTS*PAYLOAD_BITS-1:0]         iss_payload
);

  localparam int COLUMNS = 2;

  // X is younger than the flush when (X - flush) mod 1024 lies in 1..512. With equal wrap bits
  // that holds when X's index is above the flush's, and with different ones when it is not. The
  // index compare is a log-depth tree, since it lies between a register and the issue pins.
  function automatic logic younger(input logic [ROB_BITS-1:0] rob_id, input logic [ROB_BITS-1:0] flush_id);
    logic [15:0] above;
    logic [15:0] equal;
    above = '0;
    equal = '1;
    for (int i = 0; i < ROB_BITS - 1; i++) begin
      above[i] = rob_id[i] & ~flush_id[i];
      equal[i] = ~(rob_id[i] ^ flush_id[i]);
    end
    for (int span = 1; span < 16; span = span * 2) begin
      for (int i = 0; i < 16; i++) begin
        if (i % (2 * span) == 2 * span - 1) begin
          above[i] = above[i] | (equal[i] & above[i-span]);
          equal[i] = equal[i] & equal[i-span];
        end
      end
    end
    return above[15] ^ rob_id[ROB_BITS-1] ^ flush_id[ROB_BITS-1];
  endfunction

  (* keep *) logic [COLUMNS-1:0][PORTS-1:0]              column_valid;
  (* keep *) logic [COLUMNS-1:0][PORTS*ENTRY_BITS-1:0]   column_entry;
  (* keep *) logic [COLUMNS-1:0][PORTS*PAYLOAD_BITS-1:0] column_payload;
  logic [PORTS-1:0]              merged_valid;
  logic [PORTS*ENTRY_BITS-1:0]   merged_entry;
  logic [PORTS*PAYLOAD_BITS-1:0] merged_payload;
  logic [PORTS-1:0]              issue_q;
  logic                          flush_last_valid;
  logic [ROB_BITS-1:0]           flush_last_rob_id;
  logic [PORTS-1:0]              dropped;

  // Center band: tile t stands in column t mod 2; the last tile of each column (T6, T7) faces the
  // south band and is left out here.
  always_comb begin
    column_valid = '0;
    column_entry = '0;
    column_payload = '0;
    for (int t = 0; t < TILES - COLUMNS; t++) begin
      column_valid[t % COLUMNS] |= gnt_valid[t*PORTS +: PORTS];
      column_entry[t % COLUMNS] |= gnt_entry[t*PORTS*ENTRY_BITS +: PORTS*ENTRY_BITS];
      column_payload[t % COLUMNS] |= gnt_payload[t*PORTS*PAYLOAD_BITS +: PORTS*PAYLOAD_BITS];
    end
  end

  // South band: both columns and the two south tiles
  always_comb begin
    merged_valid = '0;
    merged_entry = '0;
    merged_payload = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      merged_valid |= column_valid[c];
      merged_entry |= column_entry[c];
      merged_payload |= column_payload[c];
    end
    for (int t = TILES - COLUMNS; t < TILES; t++) begin
      merged_valid |= gnt_valid[t*PORTS +: PORTS];
      merged_entry |= gnt_entry[t*PORTS*ENTRY_BITS +: PORTS*ENTRY_BITS];
      merged_payload |= gnt_payload[t*PORTS*PAYLOAD_BITS +: PORTS*PAYLOAD_BITS];
    end
  end

  // issue registers
  always_ff @(posedge clk) begin
    issue_q <= merged_valid & {PORTS{rst_n}};
    iss_entry <= merged_entry;
    iss_payload <= merged_payload;
  end

  // the flush sampled at the edge before the issue register's
  always_ff @(posedge clk) begin
    flush_last_valid <= ev_flush_valid & rst_n;
    flush_last_rob_id <= ev_flush_rob_id;
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      dropped[p] = flush_last_valid & younger(iss_payload[p*PAYLOAD_BITS + PAYLOAD_ROB_LSB +: ROB_BITS], flush_last_rob_id);
    end
  end

  assign iss_valid = issue_q & ~dropped & {PORTS{rst_n}};

endmodule

// South-band grant merge: ORs the tiles' grants into the issue registers. Each tile has already
// dropped from gnt_valid any op younger than a flush sampled in the last two cycles, so the band
// adds only the OR of the eight tiles to the tiles' read-out.
module miq_merge
  import miq_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // grants of every tile, tile t at [t*PORTS +: PORTS] and so on
  input  logic [TILES*PORTS-1:0]                gnt_valid,
  input  logic [TILES*PORTS*ENTRY_BITS-1:0]     gnt_entry,
  input  logic [TILES*PORTS*PAYLOAD_BITS-1:0]   gnt_payload,

  // issue pins
  output logic [PORTS-1:0]                      iss_valid,
  output logic [PORTS*ENTRY_BITS-1:0]           iss_entry,
  output logic [PORTS*PAYLOAD_BITS-1:0]         iss_payload
);

  logic [PORTS-1:0]              merged_valid;
  logic [PORTS*ENTRY_BITS-1:0]   merged_entry;
  logic [PORTS*PAYLOAD_BITS-1:0] merged_payload;
  logic [PORTS-1:0]              issue_q;

  // OR of the tiles
  always_comb begin
    merged_valid = '0;
    merged_entry = '0;
    merged_payload = '0;
    for (int t = 0; t < TILES; t++) begin
      merged_valid = merged_valid | gnt_valid[t*PORTS +: PORTS];
      merged_entry = merged_entry | gnt_entry[t*PORTS*ENTRY_BITS +: PORTS*ENTRY_BITS];
      merged_payload = merged_payload | gnt_payload[t*PORTS*PAYLOAD_BITS +: PORTS*PAYLOAD_BITS];
    end
  end

  // issue registers
  always_ff @(posedge clk) begin
    issue_q <= merged_valid & {PORTS{rst_n}};
    iss_entry <= merged_entry;
    iss_payload <= merged_payload;
  end

  assign iss_valid = issue_q & {PORTS{rst_n}};

endmodule

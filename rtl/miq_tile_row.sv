// One scheduler row: valid, age and dependence rows, base tag with its ready bit, port, payload, and
// the request and grant flops of the three ports. A written row takes its new value whole, while a
// resident row takes the column clears, resolutions, wakeups and flush of the edge. The pick ANDs the
// stored age row with every entry's request on a port, and the row wins when none of those is set.
// A grant is dropped at the edge at which the row's flush kill lands.
module miq_tile_row
  import miq_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // row write
  input  logic [SLOTS-1:0]                 write_slot,
  input  logic [SLOTS-1:0]                 slot_alive,
  input  logic [SLOTS-1:0]                 slot_ready,
  input  logic [SLOTS*ENTRIES-1:0]         slot_age,
  input  logic [SLOTS*SQ_ENTRIES-1:0]      slot_dep,
  input  logic [SLOTS-1:0]                 slot_dep_none,
  input  logic [SLOTS*PAYLOAD_BITS-1:0]    wr_payload,
  input  logic [SLOTS*TAG_BITS-1:0]        wr_tag,
  input  logic [SLOTS*PORT_BITS-1:0]       wr_port,

  // events
  input  logic [ENTRIES-1:0]               column_clear,
  input  logic [SQ_ENTRIES-1:0]            sta_clear,
  input  logic [WAKE_BUSES-1:0]            ev_wake_valid,
  input  logic [WAKE_BUSES*TAG_BITS-1:0]   ev_wake_tag,
  input  logic                             ev_flush_valid,
  input  logic [ROB_BITS-1:0]              ev_flush_rob_id,

  // pick
  input  logic [PORTS*ENTRIES-1:0]         req_in,
  output logic [PORTS-1:0]                 request,
  output logic [PORTS-1:0]                 grant,
  output logic                             valid,
  output logic [PAYLOAD_BITS-1:0]          payload
);

  logic                      write;
  logic [ENTRIES-1:0]        write_age;
  logic [SQ_ENTRIES-1:0]     write_dep;
  logic                      write_dep_none;
  logic                      write_alive;
  logic                      write_ready;
  logic [PAYLOAD_BITS-1:0]   write_payload;
  logic [TAG_BITS-1:0]       write_tag;
  logic [PORT_BITS-1:0]      write_port;

  logic                      valid_q;
  logic [ENTRIES-1:0]        age_q;
  logic [SQ_ENTRIES-1:0]     dep_q;
  logic                      ready_q;
  logic [TAG_BITS-1:0]       tag_q;
  logic [PORT_BITS-1:0]      port_q;
  logic [PAYLOAD_BITS-1:0]   payload_q;
  logic [PORTS-1:0]          request_q;
  logic [PORTS-1:0]          grant_q;

  logic                      wake_hit;
  logic                      flush_hit;
  logic                      live_next;
  logic [ENTRIES-1:0]        age_next;
  logic [SQ_ENTRIES-1:0]     dep_next;
  logic                      dep_none;
  logic                      dep_none_next;
  logic                      ready_next;
  logic [PORT_BITS-1:0]      port_next;
  logic [PORTS-1:0]          request_ready;
  logic [PORTS-1:0]          older_none;
  logic [PORTS-1:0]          grant_next;
  logic [PORTS-1:0]          request_next;
  logic                      valid_next;
  logic                      gated_clk;

  // write select
  assign write = |write_slot;

  always_comb begin
    write_age = '0;
    write_dep = '0;
    write_dep_none = 1'b0;
    write_alive = 1'b0;
    write_ready = 1'b0;
    write_payload = '0;
    write_tag = '0;
    write_port = '0;
    for (int s = 0; s < SLOTS; s++) begin
      write_age |= {ENTRIES{write_slot[s]}} & slot_age[s*ENTRIES +: ENTRIES];
      write_dep |= {SQ_ENTRIES{write_slot[s]}} & slot_dep[s*SQ_ENTRIES +: SQ_ENTRIES];
      write_dep_none |= write_slot[s] & slot_dep_none[s];
      write_alive |= write_slot[s] & slot_alive[s];
      write_ready |= write_slot[s] & slot_ready[s];
      write_payload |= {PAYLOAD_BITS{write_slot[s]}} & wr_payload[s*PAYLOAD_BITS +: PAYLOAD_BITS];
      write_tag |= {TAG_BITS{write_slot[s]}} & wr_tag[s*TAG_BITS +: TAG_BITS];
      write_port |= {PORT_BITS{write_slot[s]}} & wr_port[s*PORT_BITS +: PORT_BITS];
    end
  end

  // payload, tag and port
  miq_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (write),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    payload_q <= write_payload;
    tag_q <= write_tag;
    port_q <= write_port;
  end

  // resident events
  miq_tile_wake_match u_wake_match (
    .tag        (tag_q),
    .wake_valid (ev_wake_valid),
    .wake_tag   (ev_wake_tag),
    .match      (wake_hit)
  );

  miq_tile_flush_match u_flush_match (
    .rob_id       (payload_q[PAYLOAD_ROB_LSB +: ROB_BITS]),
    .flush_valid  (ev_flush_valid),
    .flush_rob_id (ev_flush_rob_id),
    .younger      (flush_hit)
  );

  // next row state before the pick
  assign live_next = write ? write_alive : valid_q & ~flush_hit;
  assign age_next = write ? write_age : age_q & ~column_clear;
  assign dep_next = (write ? write_dep : dep_q) & ~sta_clear;
  assign ready_next = write ? write_ready : ready_q | wake_hit;
  assign port_next = write ? write_port : port_q;

  // A written row's empty dependence flag comes with the bundle, so the write select stays off the
  // 64-input reduction.
  assign dep_none = ~|(dep_q & ~sta_clear);
  assign dep_none_next = write ? write_dep_none : dep_none;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    assign request_ready[p] = live_next & ready_next & dep_none_next & (port_next == PORT_BITS'(p));
  end

  // pick
  for (genvar p = 0; p < PORTS; p++) begin : g_pick
    assign older_none[p] = ~|(req_in[p*ENTRIES +: ENTRIES] & age_q);
  end

  assign grant_next = request_q & older_none;

  // A row requests on its own port only, so that port's grant alone clears the request. This keeps
  // one gate between the reduction and the request flop.
  assign request_next = request_ready & ~grant_next;
  assign valid_next = live_next & ~(|grant_next);

  // row state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      request_q <= '0;
      grant_q <= '0;
    end else begin
      valid_q <= valid_next;
      request_q <= request_next;
      // A row that the flush of this edge kills keeps no grant, since the pick saw its request
      // before the flush did. The flush compare arrives well before the pick.
      grant_q <= grant_next & {PORTS{~flush_hit}};
    end
  end

  always_ff @(posedge clk) begin
    age_q <= age_next;
    dep_q <= dep_next;
    ready_q <= ready_next;
  end

  assign request = request_q;
  assign grant = grant_q;
  assign valid = valid_q;
  assign payload = payload_q;

endmodule

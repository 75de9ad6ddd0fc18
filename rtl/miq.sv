// Shavano-MIQ top level. The north band allocates and predicts, the center band
// captures events, eight row tiles hold the entries and pick, and the south band
// merges the grants into the issue registers. The register port runs on clk_cfg.
module miq
  import miq_pkg::*;
(
  input  logic                             clk_core,
  input  logic                             rst_core_n,
  input  logic                             clk_cfg,
  input  logic                             rst_cfg_n,

  // dispatch
  input  logic [SLOTS-1:0]                 disp_valid,
  output logic                             disp_ready,
  input  logic [SLOTS*PAYLOAD_BITS-1:0]    disp_payload,
  input  logic [SLOTS*TAG_BITS-1:0]        disp_base_tag,
  input  logic [SLOTS-1:0]                 disp_base_ready,
  input  logic [SLOTS*PORT_BITS-1:0]       disp_port,
  input  logic [SLOTS*PC_BITS-1:0]         disp_pc,

  // issue
  output logic [PORTS-1:0]                 iss_valid,
  output logic [PORTS*ENTRY_BITS-1:0]      iss_entry,
  output logic [PORTS*PAYLOAD_BITS-1:0]    iss_payload,

  // wakeup
  input  logic [WAKE_BUSES-1:0]            wake_valid,
  input  logic [WAKE_BUSES*TAG_BITS-1:0]   wake_tag,

  // store-address resolution
  input  logic [STA_BUSES-1:0]             sta_valid,
  input  logic [STA_BUSES*SQ_BITS-1:0]     sta_index,

  // ordering violation
  input  logic                             viol_valid,
  input  logic [PC_BITS-1:0]               viol_pc,
  input  logic [DIST_BITS-1:0]             viol_distance,

  // flush
  input  logic                             flush_valid,
  input  logic [ROB_BITS-1:0]              flush_rob_id,
  input  logic [SQ_PTR_BITS-1:0]           flush_sq_index,

  // register port
  input  logic                             cfg_req,
  input  logic                             cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]         cfg_addr,
  input  logic [CFG_DATA_BITS-1:0]         cfg_wdata,
  output logic                             cfg_ack,
  output logic [CFG_DATA_BITS-1:0]         cfg_rdata,

  // scan
  input  logic                             scan_en,
  input  logic                             scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]           scan_out
);

  logic                              core_rst_n;
  logic                              cfg_rst_n;

  logic [WAKE_BUSES-1:0]             ev_wake_valid;
  logic [WAKE_BUSES*TAG_BITS-1:0]    ev_wake_tag;
  logic [STA_BUSES-1:0]              ev_sta_valid;
  logic [STA_BUSES*SQ_BITS-1:0]      ev_sta_index;
  logic                              ev_viol_valid;
  logic [PC_BITS-1:0]                ev_viol_pc;
  logic [DIST_BITS-1:0]              ev_viol_distance;
  logic                              ev_flush_valid;
  logic [ROB_BITS-1:0]               ev_flush_rob_id;
  logic [SQ_PTR_BITS-1:0]            ev_flush_sq_index;

  logic [SLOTS-1:0]                  wr_valid;
  logic [SLOTS*ENTRY_BITS-1:0]       wr_entry;
  logic [SLOTS*PAYLOAD_BITS-1:0]     wr_payload;
  logic [SLOTS*TAG_BITS-1:0]         wr_tag;
  logic [SLOTS-1:0]                  wr_tag_ready;
  logic [SLOTS*PORT_BITS-1:0]        wr_port;
  logic [SLOTS-1:0]                  wr_dep_valid;
  logic [SLOTS*SQ_BITS-1:0]          wr_dep_index;

  logic [SLOTS*PC_BITS-1:0]          read_pc;
  logic [SLOTS-1:0]                  read_hit;
  logic [SLOTS*DIST_BITS-1:0]        read_distance;

  logic [ENTRIES-1:0]                row_valid;
  logic [TILES*PORTS*ROWS-1:0]       req_out;
  logic [PORTS*ENTRIES-1:0]          req_in;
  logic [TILES*PORTS-1:0]            gnt_valid;
  logic [TILES*PORTS*ENTRY_BITS-1:0] gnt_entry;
  logic [TILES*PORTS*PAYLOAD_BITS-1:0] gnt_payload;

  logic                              xfer_req;
  logic                              xfer_pred_en;
  logic [DECAY_BITS-1:0]             xfer_decay;
  logic                              xfer_clear;
  logic                              xfer_ack;
  logic                              configured;
  logic                              pred_en;
  logic [DECAY_BITS-1:0]             decay_interval;
  logic [DECAY_BITS-1:0]             decay_interval_next;
  logic                              table_clear;

  // reset synchronizers
  miq_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  miq_reset_sync u_cfg_reset (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .scan_mode (scan_mode),
    .rst_out_n (cfg_rst_n)
  );

  // north band
  miq_alloc u_alloc (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .configured        (configured),
    .disp_valid        (disp_valid),
    .disp_ready        (disp_ready),
    .disp_payload      (disp_payload),
    .disp_base_tag     (disp_base_tag),
    .disp_base_ready   (disp_base_ready),
    .disp_port         (disp_port),
    .disp_pc           (disp_pc),
    .read_pc           (read_pc),
    .read_hit          (read_hit),
    .read_distance     (read_distance),
    .row_valid         (row_valid),
    .ev_wake_valid     (ev_wake_valid),
    .ev_wake_tag       (ev_wake_tag),
    .ev_sta_valid      (ev_sta_valid),
    .ev_sta_index      (ev_sta_index),
    .ev_flush_valid    (ev_flush_valid),
    .ev_flush_rob_id   (ev_flush_rob_id),
    .ev_flush_sq_index (ev_flush_sq_index),
    .wr_valid          (wr_valid),
    .wr_entry          (wr_entry),
    .wr_payload        (wr_payload),
    .wr_tag            (wr_tag),
    .wr_tag_ready      (wr_tag_ready),
    .wr_port           (wr_port),
    .wr_dep_valid      (wr_dep_valid),
    .wr_dep_index      (wr_dep_index)
  );

  miq_predictor u_predictor (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .configured          (configured),
    .pred_en             (pred_en),
    .decay_interval      (decay_interval),
    .decay_interval_next (decay_interval_next),
    .clear               (table_clear),
    .read_pc             (read_pc),
    .read_hit            (read_hit),
    .read_distance       (read_distance),
    .train_valid         (ev_viol_valid),
    .train_pc            (ev_viol_pc),
    .train_distance      (ev_viol_distance)
  );

  miq_cfg_core u_cfg_core (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .xfer_req            (xfer_req),
    .xfer_pred_en        (xfer_pred_en),
    .xfer_decay          (xfer_decay),
    .xfer_clear          (xfer_clear),
    .xfer_ack            (xfer_ack),
    .configured          (configured),
    .pred_en             (pred_en),
    .decay_interval      (decay_interval),
    .decay_interval_next (decay_interval_next),
    .clear               (table_clear)
  );

  // register port
  miq_cfg_port u_cfg_port (
    .clk               (clk_cfg),
    .rst_n             (cfg_rst_n),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .xfer_req          (xfer_req),
    .xfer_pred_en      (xfer_pred_en),
    .xfer_decay        (xfer_decay),
    .xfer_clear        (xfer_clear),
    .xfer_ack          (xfer_ack)
  );

  // center band
  miq_events u_events (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .wake_valid        (wake_valid),
    .wake_tag          (wake_tag),
    .sta_valid         (sta_valid),
    .sta_index         (sta_index),
    .viol_valid        (viol_valid),
    .viol_pc           (viol_pc),
    .viol_distance     (viol_distance),
    .flush_valid       (flush_valid),
    .flush_rob_id      (flush_rob_id),
    .flush_sq_index    (flush_sq_index),
    .ev_wake_valid     (ev_wake_valid),
    .ev_wake_tag       (ev_wake_tag),
    .ev_sta_valid      (ev_sta_valid),
    .ev_sta_index      (ev_sta_index),
    .ev_viol_valid     (ev_viol_valid),
    .ev_viol_pc        (ev_viol_pc),
    .ev_viol_distance  (ev_viol_distance),
    .ev_flush_valid    (ev_flush_valid),
    .ev_flush_rob_id   (ev_flush_rob_id),
    .ev_flush_sq_index (ev_flush_sq_index)
  );

  // Pick crossing. Every tile sees the requests of all entries, port p of
  // entry e at bit p*ENTRIES + e.
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      for (int p = 0; p < PORTS; p++) begin
        req_in[p*ENTRIES + t*ROWS +: ROWS] = req_out[t*PORTS*ROWS + p*ROWS +: ROWS];
      end
    end
  end

  // row tiles
  miq_tile u_tile0 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .tile_id         (3'd0),
    .wr_valid        (wr_valid),
    .wr_entry        (wr_entry),
    .wr_payload      (wr_payload),
    .wr_tag          (wr_tag),
    .wr_tag_ready    (wr_tag_ready),
    .wr_port         (wr_port),
    .wr_dep_valid    (wr_dep_valid),
    .wr_dep_index    (wr_dep_index),
    .ev_wake_valid   (ev_wake_valid),
    .ev_wake_tag     (ev_wake_tag),
    .ev_sta_valid    (ev_sta_valid),
    .ev_sta_index    (ev_sta_index),
    .ev_flush_valid  (ev_flush_valid),
    .ev_flush_rob_id (ev_flush_rob_id),
    .req_out         (req_out[0*PORTS*ROWS +: PORTS*ROWS]),
    .req_in          (req_in),
    .gnt_valid       (gnt_valid[0*PORTS +: PORTS]),
    .gnt_entry       (gnt_entry[0*PORTS*ENTRY_BITS +: PORTS*ENTRY_BITS]),
    .gnt_payload     (gnt_payload[0*PORTS*PAYLOAD_BITS +: PORTS*PAYLOAD_BITS]),
    .row_valid       (row_valid[0*ROWS +: ROWS]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[0*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out        (scan_out[0*TILE_CHAINS +: TILE_CHAINS])
  );

  miq_tile u_tile1 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .tile_id         (3'd1),
    .wr_valid        (wr_valid),
    .wr_entry        (wr_entry),
    .wr_payload      (wr_payload),
    .wr_tag          (wr_tag),
    .wr_tag_ready    (wr_tag_ready),
    .wr_port         (wr_port),
    .wr_dep_valid    (wr_dep_valid),
    .wr_dep_index    (wr_dep_index),
    .ev_wake_valid   (ev_wake_valid),
    .ev_wake_tag     (ev_wake_tag),
    .ev_sta_valid    (ev_sta_valid),
    .ev_sta_index    (ev_sta_index),
    .ev_flush_valid  (ev_flush_valid),
    .ev_flush_rob_id (ev_flush_rob_id),
    .req_out         (req_out[1*PORTS*ROWS +: PORTS*ROWS]),
    .req_in          (req_in),
    .gnt_valid       (gnt_valid[1*PORTS +: PORTS]),
    .gnt_entry       (gnt_entry[1*PORTS*ENTRY_BITS +: PORTS*ENTRY_BITS]),
    .gnt_payload     (gnt_payload[1*PORTS*PAYLOAD_BITS +: PORTS*PAYLOAD_BITS]),
    .row_valid       (row_valid[1*ROWS +: ROWS]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out        (scan_out[1*TILE_CHAINS +: TILE_CHAINS])
  );

  miq_tile u_tile2 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .tile_id         (3'd2),
    .wr_valid        (wr_valid),
    .wr_entry        (wr_entry),
    .wr_payload      (wr_payload),
    .wr_tag          (wr_tag),
    .wr_tag_ready    (wr_tag_ready),
    .wr_port         (wr_port),
    .wr_dep_valid    (wr_dep_valid),
    .wr_dep_index    (wr_dep_index),
    .ev_wake_valid   (ev_wake_valid),
    .ev_wake_tag     (ev_wake_tag),
    .ev_sta_valid    (ev_sta_valid),
    .ev_sta_index    (ev_sta_index),
    .ev_flush_valid  (ev_flush_valid),
    .ev_flush_rob_id (ev_flush_rob_id),
    .req_out         (req_out[2*PORTS*ROWS +: PORTS*ROWS]),
    .req_in          (req_in),
    .gnt_valid       (gnt_valid[2*PORTS +: PORTS]),
    .gnt_entry       (gnt_entry[2*PORTS*ENTRY_BITS +: PORTS*ENTRY_BITS]),
    .gnt_payload     (gnt_payload[2*PORTS*PAYLOAD_BITS +: PORTS*PAYLOAD_BITS]),
    .row_valid       (row_valid[2*ROWS +: ROWS]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[2*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out        (scan_out[2*TILE_CHAINS +: TILE_CHAINS])
  );

  miq_tile u_tile3 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .tile_id         (3'd3),
    .wr_valid        (wr_valid),
    .wr_entry        (wr_entry),
    .wr_payload      (wr_payload),
    .wr_tag          (wr_tag),
    .wr_tag_ready    (wr_tag_ready),
    .wr_port         (wr_port),
    .wr_dep_valid    (wr_dep_valid),
    .wr_dep_index    (wr_dep_index),
    .ev_wake_valid   (ev_wake_valid),
    .ev_wake_tag     (ev_wake_tag),
    .ev_sta_valid    (ev_sta_valid),
    .ev_sta_index    (ev_sta_index),
    .ev_flush_valid  (ev_flush_valid),
    .ev_flush_rob_id (ev_flush_rob_id),
    .req_out         (req_out[3*PORTS*ROWS +: PORTS*ROWS]),
    .req_in          (req_in),
    .gnt_valid       (gnt_valid[3*PORTS +: PORTS]),
    .gnt_entry       (gnt_entry[3*PORTS*ENTRY_BITS +: PORTS*ENTRY_BITS]),
    .gnt_payload     (gnt_payload[3*PORTS*PAYLOAD_BITS +: PORTS*PAYLOAD_BITS]),
    .row_valid       (row_valid[3*ROWS +: ROWS]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out        (scan_out[3*TILE_CHAINS +: TILE_CHAINS])
  );

  miq_tile u_tile4 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .tile_id         (3'd4),
    .wr_valid        (wr_valid),
    .wr_entry        (wr_entry),
    .wr_payload      (wr_payload),
    .wr_tag          (wr_tag),
    .wr_tag_ready    (wr_tag_ready),
    .wr_port         (wr_port),
    .wr_dep_valid    (wr_dep_valid),
    .wr_dep_index    (wr_dep_index),
    .ev_wake_valid   (ev_wake_valid),
    .ev_wake_tag     (ev_wake_tag),
    .ev_sta_valid    (ev_sta_valid),
    .ev_sta_index    (ev_sta_index),
    .ev_flush_valid  (ev_flush_valid),
    .ev_flush_rob_id (ev_flush_rob_id),
    .req_out         (req_out[4*PORTS*ROWS +: PORTS*ROWS]),
    .req_in          (req_in),
    .gnt_valid       (gnt_valid[4*PORTS +: PORTS]),
    .gnt_entry       (gnt_entry[4*PORTS*ENTRY_BITS +: PORTS*ENTRY_BITS]),
    .gnt_payload     (gnt_payload[4*PORTS*PAYLOAD_BITS +: PORTS*PAYLOAD_BITS]),
    .row_valid       (row_valid[4*ROWS +: ROWS]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[4*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out        (scan_out[4*TILE_CHAINS +: TILE_CHAINS])
  );

  miq_tile u_tile5 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .tile_id         (3'd5),
    .wr_valid        (wr_valid),
    .wr_entry        (wr_entry),
    .wr_payload      (wr_payload),
    .wr_tag          (wr_tag),
    .wr_tag_ready    (wr_tag_ready),
    .wr_port         (wr_port),
    .wr_dep_valid    (wr_dep_valid),
    .wr_dep_index    (wr_dep_index),
    .ev_wake_valid   (ev_wake_valid),
    .ev_wake_tag     (ev_wake_tag),
    .ev_sta_valid    (ev_sta_valid),
    .ev_sta_index    (ev_sta_index),
    .ev_flush_valid  (ev_flush_valid),
    .ev_flush_rob_id (ev_flush_rob_id),
    .req_out         (req_out[5*PORTS*ROWS +: PORTS*ROWS]),
    .req_in          (req_in),
    .gnt_valid       (gnt_valid[5*PORTS +: PORTS]),
    .gnt_entry       (gnt_entry[5*PORTS*ENTRY_BITS +: PORTS*ENTRY_BITS]),
    .gnt_payload     (gnt_payload[5*PORTS*PAYLOAD_BITS +: PORTS*PAYLOAD_BITS]),
    .row_valid       (row_valid[5*ROWS +: ROWS]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out        (scan_out[5*TILE_CHAINS +: TILE_CHAINS])
  );

  miq_tile u_tile6 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .tile_id         (3'd6),
    .wr_valid        (wr_valid),
    .wr_entry        (wr_entry),
    .wr_payload      (wr_payload),
    .wr_tag          (wr_tag),
    .wr_tag_ready    (wr_tag_ready),
    .wr_port         (wr_port),
    .wr_dep_valid    (wr_dep_valid),
    .wr_dep_index    (wr_dep_index),
    .ev_wake_valid   (ev_wake_valid),
    .ev_wake_tag     (ev_wake_tag),
    .ev_sta_valid    (ev_sta_valid),
    .ev_sta_index    (ev_sta_index),
    .ev_flush_valid  (ev_flush_valid),
    .ev_flush_rob_id (ev_flush_rob_id),
    .req_out         (req_out[6*PORTS*ROWS +: PORTS*ROWS]),
    .req_in          (req_in),
    .gnt_valid       (gnt_valid[6*PORTS +: PORTS]),
    .gnt_entry       (gnt_entry[6*PORTS*ENTRY_BITS +: PORTS*ENTRY_BITS]),
    .gnt_payload     (gnt_payload[6*PORTS*PAYLOAD_BITS +: PORTS*PAYLOAD_BITS]),
    .row_valid       (row_valid[6*ROWS +: ROWS]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[6*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out        (scan_out[6*TILE_CHAINS +: TILE_CHAINS])
  );

  miq_tile u_tile7 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .tile_id         (3'd7),
    .wr_valid        (wr_valid),
    .wr_entry        (wr_entry),
    .wr_payload      (wr_payload),
    .wr_tag          (wr_tag),
    .wr_tag_ready    (wr_tag_ready),
    .wr_port         (wr_port),
    .wr_dep_valid    (wr_dep_valid),
    .wr_dep_index    (wr_dep_index),
    .ev_wake_valid   (ev_wake_valid),
    .ev_wake_tag     (ev_wake_tag),
    .ev_sta_valid    (ev_sta_valid),
    .ev_sta_index    (ev_sta_index),
    .ev_flush_valid  (ev_flush_valid),
    .ev_flush_rob_id (ev_flush_rob_id),
    .req_out         (req_out[7*PORTS*ROWS +: PORTS*ROWS]),
    .req_in          (req_in),
    .gnt_valid       (gnt_valid[7*PORTS +: PORTS]),
    .gnt_entry       (gnt_entry[7*PORTS*ENTRY_BITS +: PORTS*ENTRY_BITS]),
    .gnt_payload     (gnt_payload[7*PORTS*PAYLOAD_BITS +: PORTS*PAYLOAD_BITS]),
    .row_valid       (row_valid[7*ROWS +: ROWS]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out        (scan_out[7*TILE_CHAINS +: TILE_CHAINS])
  );

  // The top's own chains are stitched by the flow.
  assign scan_out[SCAN_CHAINS-1:TILES*TILE_CHAINS] = '0;

  // south band
  miq_merge u_merge (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .gnt_valid       (gnt_valid),
    .gnt_entry       (gnt_entry),
    .gnt_payload     (gnt_payload),
    .ev_flush_valid  (ev_flush_valid),
    .ev_flush_rob_id (ev_flush_rob_id),
    .iss_valid       (iss_valid),
    .iss_entry       (iss_entry),
    .iss_payload     (iss_payload)
  );

endmodule

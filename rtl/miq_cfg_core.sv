// Core side of the configuration transfer. It captures the values held by the
// clk_cfg side when the synchronized request rises, and answers with an
// acknowledge that follows the request. The captured values act together one
// edge later, so a table clear, a new PRED_EN and a new decay interval all take
// effect at the same edge.
module miq_cfg_core
  import miq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // transfer from the clk_cfg side
  input  logic                  xfer_req,
  input  logic                  xfer_pred_en,
  input  logic [DECAY_BITS-1:0] xfer_decay,
  input  logic                  xfer_clear,
  output logic                  xfer_ack,

  // configuration
  output logic                  configured,
  output logic                  pred_en,
  output logic [DECAY_BITS-1:0] decay_interval,
  output logic [DECAY_BITS-1:0] decay_interval_next,
  output logic                  clear
);

  logic                  req_seen;
  logic                  take;
  logic                  apply;
  logic                  taken_pred_en;
  logic [DECAY_BITS-1:0] taken_decay;
  logic                  taken_clear;

  miq_sync2 u_req_sync (
    .clk (clk),
    .d   (xfer_req),
    .q   (req_seen)
  );

  assign take = req_seen & ~xfer_ack;

  // handshake
  always_ff @(posedge clk) begin
    xfer_ack <= req_seen & rst_n;
  end

  // The transfer fields have been stable since before the request rose, so they
  // are captured here directly.
  always_ff @(posedge clk) begin
    if (take) begin
      taken_pred_en <= xfer_pred_en;
      taken_decay <= xfer_decay;
      taken_clear <= xfer_clear;
    end
  end

  // apply edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply <= 1'b0;
      configured <= 1'b0;
      pred_en <= 1'b0;
      decay_interval <= '0;
    end else begin
      apply <= take;
      if (apply) begin
        configured <= 1'b1;
        pred_en <= taken_pred_en;
        decay_interval <= taken_decay;
      end
    end
  end

  // The predictor wipes its counters at the apply edge and precomputes its decay
  // step for the edge after it, so it needs the interval that this edge loads.
  assign clear = apply & taken_clear;
  assign decay_interval_next = apply ? taken_decay : decay_interval;

endmodule

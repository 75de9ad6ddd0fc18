// Register port on clk_cfg. Accesses complete by request and acknowledge at the
// pins, and the register values are streamed to the core without pause by a
// four-phase loop, so a core that was reset alone picks them up again. A table
// clear waits as a pending bit until a transfer is loaded, and that transfer
// alone carries it, so every clear written reaches the core once.
module miq_cfg_port
  import miq_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // pins
  input  logic                     cfg_req,
  input  logic                     cfg_write,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CFG_DATA_BITS-1:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                     cfg_ack,
  output logic [CFG_DATA_BITS-1:0] cfg_rdata,

  // transfer to the core
  output logic                     xfer_req,
  output logic                     xfer_pred_en,
  output logic [DECAY_BITS-1:0]    xfer_decay,
  output logic                     xfer_clear,
  input  logic                     xfer_ack
);

  localparam logic [CFG_ADDR_BITS-1:0] ADDR_CTRL = 'h0;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_DECAY = 'h1;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_STATUS = 'h2;
  localparam logic [DECAY_BITS-1:0] DECAY_DEFAULT = 16'd1024;

  logic                     access;
  logic                     write_ctrl;
  logic                     write_decay;
  logic                     written;
  logic                     ack_q;
  logic [CFG_DATA_BITS-1:0] rdata_q;
  logic [CFG_DATA_BITS-1:0] read_value;
  logic                     pred_en;
  logic [DECAY_BITS-1:0]    decay;
  logic                     clear_pending;
  logic                     ack_seen;
  logic                     load;
  logic                     dirty;
  logic                     sent;
  logic                     synced;

  // access decode
  assign access = cfg_req & ~ack_q;
  assign write_ctrl = access & cfg_write & (cfg_addr == ADDR_CTRL);
  assign write_decay = access & cfg_write & (cfg_addr == ADDR_DECAY);
  assign written = write_ctrl | write_decay;

  // registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_en <= 1'b1;
      decay <= DECAY_DEFAULT;
    end else begin
      if (write_ctrl) begin
        pred_en <= cfg_wdata[0];
      end
      if (write_decay) begin
        decay <= cfg_wdata[DECAY_BITS-1:0];
      end
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    case (cfg_addr)
      ADDR_CTRL: read_value[0] = pred_en;
      ADDR_DECAY: read_value[DECAY_BITS-1:0] = decay;
      ADDR_STATUS: read_value[0] = synced;
      default: read_value = '0;
    endcase
  end

  // acknowledge, one cycle after the request is sampled
  always_ff @(posedge clk) begin
    ack_q <= access & rst_n;
    rdata_q <= (access & ~cfg_write & rst_n) ? read_value : '0;
  end

  // The registered reset also gates the pins, because ack_q can still be loaded
  // at the edge where the reset arrives.
  assign cfg_ack = ack_q & rst_n;
  assign cfg_rdata = rdata_q & {CFG_DATA_BITS{rst_n}};

  // acknowledge from the core
  miq_sync2 u_ack_sync (
    .clk (clk),
    .d   (xfer_ack),
    .q   (ack_seen)
  );

  // Four-phase loop. The values are loaded when the request rises and held until
  // the core's acknowledge has come and gone.
  assign load = ~xfer_req & ~ack_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xfer_req <= 1'b0;
      dirty <= 1'b1;
      sent <= 1'b0;
    end else if (load) begin
      xfer_req <= 1'b1;
      sent <= dirty;
      dirty <= written;
    end else begin
      if (xfer_req && ack_seen) begin
        xfer_req <= 1'b0;
        sent <= 1'b0;
      end
      if (written) begin
        dirty <= 1'b1;
      end
    end
  end

  // A clear written at the load edge misses this transfer and waits for the next.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else if (load) begin
      clear_pending <= write_ctrl & cfg_wdata[1];
    end else if (write_ctrl && cfg_wdata[1]) begin
      clear_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      xfer_pred_en <= pred_en;
      xfer_decay <= decay;
      xfer_clear <= clear_pending;
    end
  end

  // The core holds every completed write once no write waits for a transfer and
  // the transfer that carries the last one has been acknowledged.
  assign synced = ~dirty & ~sent;

endmodule

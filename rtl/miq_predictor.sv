// Store-dependence predictor: 128 entries in flops, each a store distance and a
// 2-bit counter, indexed by a hash of the load PC. Dispatch reads four entries a
// cycle, and a violation trains one entry an edge after it is sampled, so a read
// in that cycle still sees the old value. A periodic decay lowers every counter,
// and a clear (or the core being unconfigured) empties the table.
module miq_predictor
  import miq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // configuration from the register port
  input  logic                       configured,
  input  logic                       pred_en,
  input  logic [DECAY_BITS-1:0]      decay_interval,
  input  logic [DECAY_BITS-1:0]      decay_interval_next,
  input  logic                       clear,

  // dispatch reads
  input  logic [SLOTS*PC_BITS-1:0]   read_pc,
  output logic [SLOTS-1:0]           read_hit,
  output logic [SLOTS*DIST_BITS-1:0] read_distance,

  // training
  input  logic                       train_valid,
  input  logic [PC_BITS-1:0]         train_pc,
  input  logic [DIST_BITS-1:0]       train_distance
);

  function automatic logic [PRED_INDEX_BITS-1:0] pc_hash(input logic [PC_BITS-1:0] pc);
    return pc[PRED_INDEX_BITS-1:0] ^ PRED_INDEX_BITS'(pc[PC_BITS-1:PRED_INDEX_BITS]);
  endfunction

  logic [DIST_BITS-1:0]       distance [PRED_ENTRIES];
  logic [1:0]                 counter [PRED_ENTRIES];
  logic                       wipe;
  logic [DECAY_BITS-1:0]      decay_count;
  logic [DECAY_BITS-1:0]      decay_count_next;
  logic                       decay_step;
  logic                       decay_step_next;
  logic [PRED_INDEX_BITS-1:0] train_index;

  // Read ports as a one-hot AND-OR: the index is predecoded in two halves, so
  // each select line drives few loads and the tree stays shallow.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [PRED_INDEX_BITS-1:0] index;
      logic [7:0]                 low_select;
      logic [PRED_ENTRIES/8-1:0]  high_select;
      logic                       hit;
      logic [DIST_BITS-1:0]       value;
      index = pc_hash(read_pc[s*PC_BITS +: PC_BITS]);
      for (int l = 0; l < 8; l++) begin
        low_select[l] = (index[2:0] == 3'(l));
      end
      for (int h = 0; h < PRED_ENTRIES/8; h++) begin
        high_select[h] = (index[PRED_INDEX_BITS-1:3] == (PRED_INDEX_BITS-3)'(h));
      end
      hit = 1'b0;
      value = '0;
      for (int i = 0; i < PRED_ENTRIES; i++) begin
        logic chosen;
        chosen = high_select[i/8] & low_select[i%8];
        hit = hit | (chosen & counter[i][1]);
        value = value | ({DIST_BITS{chosen}} & distance[i]);
      end
      read_hit[s] = pred_en & hit;
      read_distance[s*DIST_BITS +: DIST_BITS] = value;
    end
  end

  // Decay interval. The step is registered a cycle ahead of the wrap, so the
  // counters fall at the wrap edge without the interval compare in their path.
  // It is computed against the interval that holds after this edge, because a
  // new interval decides from the edge after the one that loads it.
  assign wipe = ~rst_n | ~configured | clear;

  always_comb begin
    if (wipe || decay_interval == '0 || decay_step) begin
      decay_count_next = '0;
    end else begin
      decay_count_next = decay_count + 1'b1;
    end
    decay_step_next = (decay_interval_next != '0) &&
                      ({1'b0, decay_count_next} + 1'b1 >= {1'b0, decay_interval_next});
  end

  always_ff @(posedge clk) begin
    decay_count <= decay_count_next;
    decay_step <= decay_step_next;
  end

  // table update
  assign train_index = pc_hash(train_pc);

  always_ff @(posedge clk) begin
    for (int i = 0; i < PRED_ENTRIES; i++) begin
      if (wipe) begin
        counter[i] <= '0;
      end else if (train_valid && train_index == PRED_INDEX_BITS'(i)) begin
        counter[i] <= (counter[i] == 2'd3) ? 2'd3 : counter[i] + 2'd1;
      end else if (decay_step && counter[i] != 2'd0) begin
        counter[i] <= counter[i] - 2'd1;
      end
    end
  end

  // A distance is read only while its counter is 2 or more, which takes a training
  // write after any clear, so distances need no reset.
  always_ff @(posedge clk) begin
    for (int i = 0; i < PRED_ENTRIES; i++) begin
      if (!wipe && train_valid && train_index == PRED_INDEX_BITS'(i)) begin
        distance[i] <= train_distance;
      end
    end
  end

endmodule

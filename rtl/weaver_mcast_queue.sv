// ============================================================================
// weaver_mcast_queue.sv : queue of waiter lists for multicast
// ============================================================================

module weaver_mcast_queue
  import weaver_pkg::*;
#(
  parameter int DEPTH = 12
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // Waiter lists from the banks
  input  logic                             push,
  input  logic [SLOT_W-1:0]                push_slot,
  input  logic [NUM_CORES-1:0]             push_mask,
  input  logic [NUM_CORES*CORE_TAG_W-1:0]  push_tag,
  output logic [$clog2(DEPTH+1)-1:0]       level,

  // Oldest list with a credited waiter
  input  logic [NUM_CORES-1:0]             credit,
  output logic                             pick_valid,
  output logic [SLOT_W-1:0]                pick_slot,
  output logic [NUM_CORES-1:0]             pick_mask,
  input  logic                             pick_take,

  // Waiter tags of the list in one slot
  input  logic [SLOT_W-1:0]                find_slot,
  output logic [NUM_CORES*CORE_TAG_W-1:0]  find_tag,

  // Lists held by a multicast buffer
  input  logic                             release_valid,
  input  logic [SLOT_W-1:0]                release_slot,
  input  logic                             update_valid,
  input  logic [SLOT_W-1:0]                update_slot,
  input  logic [NUM_CORES-1:0]             update_mask
);

  localparam int LEVEL_W = $clog2(DEPTH + 1);
  localparam int TAGS_W  = NUM_CORES * CORE_TAG_W;

  // A list stays in the entry it was pushed into until it is removed
  logic                  valid [DEPTH];
  logic                  armed [DEPTH];
  logic [SLOT_W-1:0]     slot  [DEPTH];
  logic [NUM_CORES-1:0]  mask  [DEPTH];
  logic [TAGS_W-1:0]     tag   [DEPTH];

  // ahead[i][j] is kept for i < j only and is set while entry i holds the
  // older list of the two
  logic                  ahead [DEPTH][DEPTH];

  // Every OR across the entries below is written as a reduction of a packed
  // vector, so that it maps to a tree rather than a chain.

  // ==========================================================================
  // Pick
  // ==========================================================================

  logic [DEPTH-1:0]      open_entry;
  logic [DEPTH-1:0]      waiter_of [NUM_CORES];
  logic [NUM_CORES-1:0]  waiting;
  logic [DEPTH-1:0]      eligible;
  logic [DEPTH-1:0]      older_than [DEPTH];
  logic [DEPTH-1:0]      picked;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      open_entry[i] = valid[i] && !armed[i];
      eligible[i]   = open_entry[i] && ((mask[i] & credit) != '0);
    end
    for (int c = 0; c < NUM_CORES; c++) begin
      for (int i = 0; i < DEPTH; i++) begin
        waiter_of[c][i] = open_entry[i] && mask[i][c];
      end
      waiting[c] = (waiter_of[c] != '0);
    end
  end

  // The cores with an open list come from registers alone, so the credits
  // pass two gates to pick_valid, which the staging unit turns into
  // pick_take within the cycle.
  assign pick_valid = ((waiting & credit) != '0);

  // An entry is picked when no eligible entry is older
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (j < i) begin
          older_than[i][j] = ahead[j][i];
        end else if (j > i) begin
          older_than[i][j] = !ahead[i][j];
        end else begin
          older_than[i][j] = 1'b0;
        end
      end
      picked[i] = eligible[i] && ((eligible & older_than[i]) == '0);
    end
  end

  // Slot and mask read as zero while nothing is eligible
  logic [DEPTH-1:0]  slot_bit [SLOT_W];
  logic [DEPTH-1:0]  mask_bit [NUM_CORES];

  always_comb begin
    for (int b = 0; b < SLOT_W; b++) begin
      for (int i = 0; i < DEPTH; i++) begin
        slot_bit[b][i] = picked[i] && slot[i][b];
      end
      pick_slot[b] = (slot_bit[b] != '0);
    end
    for (int c = 0; c < NUM_CORES; c++) begin
      for (int i = 0; i < DEPTH; i++) begin
        mask_bit[c][i] = picked[i] && mask[i][c];
      end
      pick_mask[c] = (mask_bit[c] != '0);
    end
  end

  // ==========================================================================
  // Find
  // ==========================================================================

  // A slot holds at most one list, so the match is one-hot
  logic [DEPTH-1:0]  found;
  logic [DEPTH-1:0]  tag_bit [TAGS_W];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      found[i] = valid[i] && (slot[i] == find_slot);
    end
    for (int b = 0; b < TAGS_W; b++) begin
      for (int i = 0; i < DEPTH; i++) begin
        tag_bit[b][i] = found[i] && tag[i][b];
      end
      find_tag[b] = (tag_bit[b] != '0);
    end
  end

  // ==========================================================================
  // Free entry
  // ==========================================================================

  // The lowest free entry, from registered state alone. The staging unit
  // pushes only into an entry it has reserved, so one is always free.
  logic [DEPTH-1:0]  free;
  logic [DEPTH-1:0]  below;
  logic [DEPTH-1:0]  fill;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      free[i] = !valid[i];
    end
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        below[j] = (j < i);
      end
      fill[i] = push && free[i] && ((free & below) == '0);
    end
  end

  // ==========================================================================
  // Entry updates
  // ==========================================================================

  logic [DEPTH-1:0]  update_hit;
  logic [DEPTH-1:0]  updated;
  logic [DEPTH-1:0]  released;
  logic [DEPTH-1:0]  removed;
  logic              removal;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      update_hit[i] = valid[i] && (slot[i] == update_slot);
      updated[i]    = update_valid && update_hit[i];
      released[i]   = release_valid && valid[i] && (slot[i] == release_slot);
      removed[i]    = updated[i] && (update_mask == '0);
    end
    removal = update_valid && (update_mask == '0) && (update_hit != '0);
  end

  // The level moves by one at most. Both neighbours are formed from the
  // register alone, so a removal only selects between them.
  logic [LEVEL_W-1:0]  level_up;
  logic [LEVEL_W-1:0]  level_down;
  logic [LEVEL_W-1:0]  level_next;

  always_comb begin
    logic carry;
    logic borrow;
    carry  = 1'b1;
    borrow = 1'b1;
    for (int k = 0; k < LEVEL_W; k++) begin
      level_up[k]   = level[k] ^ carry;
      level_down[k] = level[k] ^ borrow;
      carry         = carry && level[k];
      borrow        = borrow && !level[k];
    end
    if (removal) begin
      level_next = push ? level : level_down;
    end else begin
      level_next = push ? level_up : level;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        valid[i] <= 1'b0;
        armed[i] <= 1'b0;
      end
    end else begin
      level <= level_next;
      for (int i = 0; i < DEPTH; i++) begin
        if (fill[i]) begin
          valid[i] <= 1'b1;
          armed[i] <= 1'b0;
        end else begin
          if (removed[i]) begin
            valid[i] <= 1'b0;
          end
          armed[i] <= (pick_take && picked[i]) || (armed[i] && !updated[i] && !released[i]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (fill[i]) begin
        slot[i] <= push_slot;
        mask[i] <= push_mask;
        tag[i]  <= push_tag;
      end else if (updated[i]) begin
        mask[i] <= update_mask;
      end
    end
  end

  // ==========================================================================
  // Age order
  // ==========================================================================

  // A pushed list is younger than every other entry, free ones included.
  // The order of a free entry is never read.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = i + 1; j < DEPTH; j++) begin
        if (fill[j]) begin
          ahead[i][j] <= 1'b1;
        end else if (fill[i]) begin
          ahead[i][j] <= 1'b0;
        end
      end
    end
  end

endmodule

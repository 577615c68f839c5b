// ============================================================================
// weaver_mcast_queue_compact.sv : compacting multicast queue, proof reference
// ============================================================================

// The multicast queue of commit 2cc8659, which moved every entry above a
// removed one down by one each cycle. Only the module name differs.
module weaver_mcast_queue_compact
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

  localparam int INDEX_W = $clog2(DEPTH);
  localparam int LEVEL_W = $clog2(DEPTH + 1);
  localparam int TAGS_W  = NUM_CORES * CORE_TAG_W;

  logic                  valid [DEPTH];
  logic                  armed [DEPTH];
  logic [SLOT_W-1:0]     slot  [DEPTH];
  logic [NUM_CORES-1:0]  mask  [DEPTH];
  logic [TAGS_W-1:0]     tag   [DEPTH];

  // ==========================================================================
  // Pick
  // ==========================================================================

  logic [DEPTH-1:0]    eligible;
  logic [INDEX_W-1:0]  pick_index;

  always_comb begin
    pick_index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      eligible[i] = valid[i] && !armed[i] && ((mask[i] & credit) != '0);
    end
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (eligible[i]) begin
        pick_index = INDEX_W'(i);
      end
    end
  end

  assign pick_valid = (eligible != '0);
  assign pick_slot  = slot[pick_index];
  assign pick_mask  = mask[pick_index];

  // A slot holds at most one list, so the match is one-hot
  always_comb begin
    find_tag = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (valid[i] && (slot[i] == find_slot)) begin
        find_tag = find_tag | tag[i];
      end
    end
  end

  // ==========================================================================
  // Entry updates before compaction
  // ==========================================================================

  logic                  next_valid [DEPTH];
  logic                  next_armed [DEPTH];
  logic [NUM_CORES-1:0]  next_mask  [DEPTH];
  logic [DEPTH-1:0]      removed;
  logic [DEPTH-1:0]      shift;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      next_valid[i] = valid[i];
      next_armed[i] = armed[i];
      next_mask[i]  = mask[i];
      removed[i]    = 1'b0;
      if (update_valid && valid[i] && (slot[i] == update_slot)) begin
        next_armed[i] = 1'b0;
        next_mask[i]  = update_mask;
        if (update_mask == '0) begin
          next_valid[i] = 1'b0;
          removed[i]    = 1'b1;
        end
      end
      if (release_valid && valid[i] && (slot[i] == release_slot)) begin
        next_armed[i] = 1'b0;
      end
      if (pick_take && pick_valid && (pick_index == INDEX_W'(i))) begin
        next_armed[i] = 1'b1;
      end
    end
  end

  // Entries above a removed one move down by one
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      shift[i] = 1'b0;
      for (int j = 0; j <= i; j++) begin
        shift[i] = shift[i] || removed[j];
      end
    end
  end

  // ==========================================================================
  // Compaction and push
  // ==========================================================================

  logic [LEVEL_W-1:0]  push_position;

  assign push_position = level - LEVEL_W'(removed != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        valid[i] <= 1'b0;
        armed[i] <= 1'b0;
      end
    end else begin
      level <= push_position + LEVEL_W'(push);
      for (int i = 0; i < DEPTH; i++) begin
        if (push && (push_position == LEVEL_W'(i))) begin
          valid[i] <= 1'b1;
          armed[i] <= 1'b0;
        end else if (shift[i]) begin
          valid[i] <= (i < DEPTH - 1) ? next_valid[(i + 1) % DEPTH] : 1'b0;
          armed[i] <= (i < DEPTH - 1) ? next_armed[(i + 1) % DEPTH] : 1'b0;
        end else begin
          valid[i] <= next_valid[i];
          armed[i] <= next_armed[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && (push_position == LEVEL_W'(i))) begin
        slot[i] <= push_slot;
        mask[i] <= push_mask;
        tag[i]  <= push_tag;
      end else if (shift[i] && (i < DEPTH - 1)) begin
        slot[i] <= slot[(i + 1) % DEPTH];
        mask[i] <= next_mask[(i + 1) % DEPTH];
        tag[i]  <= tag[(i + 1) % DEPTH];
      end else begin
        mask[i] <= next_mask[i];
      end
    end
  end

endmodule

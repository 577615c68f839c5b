// ============================================================================
// weaver_mcast_miter.sv : port equivalence of both multicast queues
// ============================================================================

module weaver_mcast_miter
  import weaver_pkg::*;
#(
  parameter int DEPTH      = 12,
  parameter int INVARIANTS = 1,
  parameter bit PORTS      = 1
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             push,
  input  logic [SLOT_W-1:0]                push_slot,
  input  logic [NUM_CORES-1:0]             push_mask,
  input  logic [NUM_CORES*CORE_TAG_W-1:0]  push_tag,
  input  logic [NUM_CORES-1:0]             credit,
  input  logic                             pick_take,
  input  logic [SLOT_W-1:0]                find_slot,
  input  logic                             release_valid,
  input  logic [SLOT_W-1:0]                release_slot,
  input  logic                             update_valid,
  input  logic [SLOT_W-1:0]                update_slot,
  input  logic [NUM_CORES-1:0]             update_mask
);

  localparam int LEVEL_W = $clog2(DEPTH + 1);
  localparam int TAGS_W  = NUM_CORES * CORE_TAG_W;

  // ==========================================================================
  // Both queues on the same inputs
  // ==========================================================================

  logic [LEVEL_W-1:0]    compact_level,      level;
  logic                  compact_pick_valid, pick_valid;
  logic [SLOT_W-1:0]     compact_pick_slot,  pick_slot;
  logic [NUM_CORES-1:0]  compact_pick_mask,  pick_mask;
  logic [TAGS_W-1:0]     compact_find_tag,   find_tag;

  weaver_mcast_queue_compact #(
    .DEPTH (DEPTH)
  ) u_compact (
    .clk           (clk),
    .rst_n         (rst_n),
    .push          (push),
    .push_slot     (push_slot),
    .push_mask     (push_mask),
    .push_tag      (push_tag),
    .level         (compact_level),
    .credit        (credit),
    .pick_valid    (compact_pick_valid),
    .pick_slot     (compact_pick_slot),
    .pick_mask     (compact_pick_mask),
    .pick_take     (pick_take),
    .find_slot     (find_slot),
    .find_tag      (compact_find_tag),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .update_valid  (update_valid),
    .update_slot   (update_slot),
    .update_mask   (update_mask)
  );

  weaver_mcast_queue #(
    .DEPTH (DEPTH)
  ) u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .push          (push),
    .push_slot     (push_slot),
    .push_mask     (push_mask),
    .push_tag      (push_tag),
    .level         (level),
    .credit        (credit),
    .pick_valid    (pick_valid),
    .pick_slot     (pick_slot),
    .pick_mask     (pick_mask),
    .pick_take     (pick_take),
    .find_slot     (find_slot),
    .find_tag      (find_tag),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .update_valid  (update_valid),
    .update_slot   (update_slot),
    .update_mask   (update_mask)
  );

  // Outputs are compared once a reset has been seen
  logic  reset_seen = 1'b0;
  logic  first      = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // ==========================================================================
  // What the staging unit guarantees
  // ==========================================================================

  always_comb begin
    // The run starts in reset
    if (first) begin
      assume (!rst_n);
    end

    // A staging slot holds one line, and its slot is freed only after its
    // list has left the queue, so a pushed slot never names a list.
    for (int p = 0; p < DEPTH; p++) begin
      if (rst_n && push && u_compact.valid[p]) begin
        assume (u_compact.slot[p] != push_slot);
      end
    end

    // A fill header is sent only with an entry reserved for its list, so
    // a push never meets a full queue.
    if (rst_n && push) begin
      assume (compact_level < LEVEL_W'(DEPTH));
    end
  end

  // ==========================================================================
  // Invariants for induction
  // ==========================================================================

  // These hold in every state after reset and are proven with the outputs.
  // Their loops are long to elaborate, so they are built only when used.
  if (INVARIANTS != 0) begin : g_invariants
    // same_list[p][e] is set when place p of the compact queue and entry e of
    // the new one hold the same list.
    logic                  compact_valid [DEPTH];
    logic [SLOT_W-1:0]     compact_slot  [DEPTH];
    logic                  queue_valid   [DEPTH];
    logic [SLOT_W-1:0]     queue_slot    [DEPTH];
    logic [DEPTH-1:0]      same_list     [DEPTH];
    logic [DEPTH-1:0]      place_found;
    logic [DEPTH-1:0]      entry_found;
    logic [LEVEL_W-1:0]    queue_count;
    logic                  compact_packed;
    logic                  compact_distinct;
    logic                  queue_distinct;
    logic                  lists_found;
    logic                  lists_equal;
    logic                  order_kept;

    always_comb begin
      for (int p = 0; p < DEPTH; p++) begin
        compact_valid[p] = u_compact.valid[p];
        compact_slot[p]  = u_compact.slot[p];
        queue_valid[p]   = u_queue.valid[p];
        queue_slot[p]    = u_queue.slot[p];
      end

      // Compact queue: entries below the level, one list per slot
      compact_packed   = (compact_level <= LEVEL_W'(DEPTH));
      compact_distinct = 1'b1;
      for (int p = 0; p < DEPTH; p++) begin
        compact_packed = compact_packed && (compact_valid[p] == (LEVEL_W'(p) < compact_level));
        for (int q = p + 1; q < DEPTH; q++) begin
          if (compact_valid[p] && compact_valid[q] && (compact_slot[p] == compact_slot[q])) begin
            compact_distinct = 1'b0;
          end
        end
      end

      // New queue: as many lists as the level, one list per slot
      queue_count    = '0;
      queue_distinct = 1'b1;
      for (int e = 0; e < DEPTH; e++) begin
        queue_count = queue_count + LEVEL_W'(queue_valid[e]);
        for (int f = e + 1; f < DEPTH; f++) begin
          if (queue_valid[e] && queue_valid[f] && (queue_slot[e] == queue_slot[f])) begin
            queue_distinct = 1'b0;
          end
        end
      end

      // Every list is in both queues, with the same contents
      lists_equal = 1'b1;
      place_found = '0;
      entry_found = '0;
      for (int p = 0; p < DEPTH; p++) begin
        for (int e = 0; e < DEPTH; e++) begin
          same_list[p][e] = compact_valid[p] && queue_valid[e] && (compact_slot[p] == queue_slot[e]);
          if (same_list[p][e]) begin
            place_found[p] = 1'b1;
            entry_found[e] = 1'b1;
            lists_equal    = lists_equal
                             && (u_compact.mask[p] == u_queue.mask[e])
                             && (u_compact.armed[p] == u_queue.armed[e])
                             && (u_compact.tag[p] == u_queue.tag[e]);
          end
        end
      end
      lists_found = 1'b1;
      for (int p = 0; p < DEPTH; p++) begin
        lists_found = lists_found && (place_found[p] == compact_valid[p]) && (entry_found[p] == queue_valid[p]);
      end

      // The age order is the order of the compact queue. It is stated for
      // each pair of places rather than through position numbers, which
      // keeps the induction step free of arithmetic.
      order_kept = 1'b1;
      for (int p = 0; p < DEPTH; p++) begin
        for (int q = p + 1; q < DEPTH; q++) begin
          for (int e = 0; e < DEPTH; e++) begin
            for (int f = 0; f < DEPTH; f++) begin
              if (e != f && same_list[p][e] && same_list[q][f]) begin
                order_kept = order_kept && ((e < f) ? u_queue.ahead[e][f] : !u_queue.ahead[f][e]);
              end
            end
          end
        end
      end
    end

    logic  invariants_hold;

    assign invariants_hold = compact_packed && compact_distinct && (queue_count == compact_level)
                             && queue_distinct && lists_found && lists_equal && order_kept;

    always_comb begin
      if (INVARIANTS == 1 && reset_seen) begin
        assert (compact_packed);
        assert (compact_distinct);
        assert (queue_count == compact_level);
        assert (queue_distinct);
        assert (lists_found);
        assert (lists_equal);
        assert (order_kept);
      end
      if (INVARIANTS == 2 && reset_seen) begin
        assume (invariants_hold);
      end
    end
  end

  // ==========================================================================
  // Equal outputs
  // ==========================================================================

  // The pick's slot and mask are read only with pick_take, which needs
  // pick_valid, so they are compared only then.
  always_comb begin
    if (PORTS && reset_seen) begin
      assert (level == compact_level);
      assert (pick_valid == compact_pick_valid);
      assert (!pick_valid || (pick_slot == compact_pick_slot));
      assert (!pick_valid || (pick_mask == compact_pick_mask));
      assert (find_tag == compact_find_tag);
    end
  end

endmodule

// ============================================================================
// weaver_staging.sv : fill staging buffer, fill-write and multicast
// ============================================================================

module weaver_staging
  import weaver_pkg::*;
(
  input  logic                                       clk,

  // Resets of the fill, list and grant groups
  input  logic                                       fill_rst_n,
  input  logic                                       list_rst_n,
  input  logic                                       grant_rst_n,

  // L2 fill return
  input  logic                                       l2_fill_valid,
  input  logic [L2_ID_W-1:0]                         l2_fill_id,
  input  logic [FILL_BEAT_W-1:0]                     l2_fill_data,
  output logic                                       l2_fill_credit,

  // Fill-write bus
  output logic [NUM_BANKS-1:0]                       fill_valid,
  output logic [DIR_W-1:0]                           fill_entry,
  output logic [SLOT_W-1:0]                          fill_slot,
  output logic [BEAT_W-1:0]                          fill_data,

  // Waiter lists
  input  logic [NUM_BANKS-1:0]                       waiters_valid,
  input  logic [NUM_BANKS*SLOT_W-1:0]                waiters_slot,
  input  logic [NUM_BANKS*NUM_CORES-1:0]             waiters_mask,
  input  logic [NUM_BANKS*NUM_CORES*CORE_TAG_W-1:0]  waiters_tag,

  // Scheduler
  input  logic [NUM_CORES-1:0]                       credit_held,
  output logic                                       mcast_armed,
  output logic [NUM_CORES-1:0]                       mcast_mask,
  input  logic                                       mcast_grant_valid,
  input  logic [NUM_CORES-1:0]                       mcast_grant_mask,

  // Multicast bus
  output logic                                       mcast_valid,
  output logic [BEAT_W-1:0]                          mcast_data,
  output logic [NUM_CORES*CORE_TAG_W-1:0]            mcast_tag,

  // Quiescing
  output logic                                       empty,

  // BIST
  input  logic                                       bist_mode,
  input  logic                                       bist_start,
  input  logic [2:0]                                 bist_element,
  input  logic                                       bist_background,
  input  logic                                       bist_clear,
  output logic [1:0]                                 bist_done,
  output logic [1:0]                                 bist_fail,
  output logic [2*13-1:0]                            bist_result
);

  localparam int MQ_DEPTH   = 12;
  localparam int MQ_LEVEL_W = $clog2(MQ_DEPTH + 1);
  localparam int TAGS_W     = NUM_CORES * CORE_TAG_W;
  localparam int MACROS     = 2;

  // Every fill the L2 may send finds a free slot
  if (L2_FILL_CREDITS != STAGE_SLOTS) begin : g_credit_check
    $error("weaver_staging needs one L2 fill credit per staging slot");
  end

  // The read deadlines below are counted for these offsets
  if (FILL_DATA_OFFSET != 3 || BEATS != 4) begin : g_offset_check
    $error("weaver_staging schedules its reads for FILL_DATA_OFFSET = 3 and four beats");
  end

  // ==========================================================================
  // L2 fill beats
  // ==========================================================================

  // Beats are registered at the port and written into the macros in the next
  // cycle, which keeps the port budget off the write-priority muxes. Beat 0
  // always writes macro 0 and beat 1 macro 1, so neither macro is written in
  // two cycles running.
  logic                    port_valid;
  logic [L2_ID_W-1:0]      port_id;
  logic [FILL_BEAT_W-1:0]  port_data;
  logic                    in_second;
  logic                    in_beat0;
  logic                    in_beat1;

  always_ff @(posedge clk) begin
    if (!fill_rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= l2_fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_id   <= l2_fill_id;
    port_data <= l2_fill_data;
  end

  always_ff @(posedge clk) begin
    if (!fill_rst_n) begin
      in_second <= 1'b0;
    end else begin
      in_second <= port_valid && !in_second;
    end
  end

  assign in_beat0 = fill_rst_n && port_valid && !in_second;
  assign in_beat1 = fill_rst_n && port_valid && in_second;

  // ==========================================================================
  // Slot free list
  // ==========================================================================

  logic [STAGE_SLOTS-1:0]  slot_free;
  logic [SLOT_W-1:0]       next_slot;
  logic [SLOT_W-1:0]       line_slot;
  logic [STAGE_SLOTS-1:0]  alloc_onehot;
  logic [STAGE_SLOTS-1:0]  release_onehot;
  logic [SLOT_W-1:0]       lowest_free;
  logic [1:0]              release_count;
  logic [L2_ID_W-1:0]      slot_id [STAGE_SLOTS];

  always_comb begin
    alloc_onehot = '0;
    if (in_beat0) begin
      alloc_onehot[next_slot] = 1'b1;
    end
  end

  always_comb begin
    lowest_free = '0;
    for (int s = STAGE_SLOTS - 1; s >= 0; s--) begin
      if (slot_free[s]) begin
        lowest_free = SLOT_W'(s);
      end
    end
  end

  // The next slot comes from registered state alone. It is stale for one
  // cycle after an allocation, which is harmless since fills are two beats.
  always_ff @(posedge clk) begin
    if (!fill_rst_n) begin
      slot_free <= '1;
      next_slot <= '0;
      line_slot <= '0;
    end else begin
      slot_free <= (slot_free & ~alloc_onehot) | release_onehot;
      next_slot <= lowest_free;
      if (in_beat0) begin
        line_slot <= next_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STAGE_SLOTS; s++) begin
      if (alloc_onehot[s]) begin
        slot_id[s] <= port_id;
      end
    end
  end

  // ==========================================================================
  // Lines waiting for the fill-write bus
  // ==========================================================================

  // Waiting lines are taken in slot order from a rotating pointer, so every
  // line is written within one turn of the 64 slots.
  logic [STAGE_SLOTS-1:0]  fill_waiting;
  logic [STAGE_SLOTS-1:0]  waiting_kept;
  logic [STAGE_SLOTS-1:0]  waiting_next;
  logic [STAGE_SLOTS-1:0]  complete_onehot;
  logic [STAGE_SLOTS-1:0]  taken_onehot;
  logic [STAGE_SLOTS-1:0]  waiting_upper;
  logic [SLOT_W-1:0]       wait_pointer;
  logic                    wait_pick_valid;
  logic [SLOT_W-1:0]       wait_pick;
  logic [SLOT_W-1:0]       wait_choice;
  logic                    wait_take;

  always_comb begin
    complete_onehot = '0;
    taken_onehot    = '0;
    if (in_beat1) begin
      complete_onehot[line_slot] = 1'b1;
    end
    if (wait_take) begin
      taken_onehot[wait_pick] = 1'b1;
    end
  end

  // A line completed by the L2 in this cycle joins the pick one cycle later,
  // which keeps the fill port off the 64-slot pick.
  assign waiting_kept  = fill_waiting & ~taken_onehot;
  assign waiting_next  = waiting_kept | complete_onehot;
  assign waiting_upper = waiting_kept & ({STAGE_SLOTS{1'b1}} << wait_pointer);

  always_comb begin
    wait_choice = '0;
    for (int s = STAGE_SLOTS - 1; s >= 0; s--) begin
      if ((waiting_upper != '0) ? waiting_upper[s] : waiting_kept[s]) begin
        wait_choice = SLOT_W'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!fill_rst_n) begin
      fill_waiting    <= '0;
      wait_pointer    <= '0;
      wait_pick_valid <= 1'b0;
      wait_pick       <= '0;
    end else begin
      fill_waiting    <= waiting_next;
      wait_pick_valid <= (waiting_kept != '0);
      wait_pick       <= wait_choice;
      if (wait_take) begin
        wait_pointer <= wait_pick + SLOT_W'(1);
      end
    end
  end

  // ==========================================================================
  // Waiter list arrival
  // ==========================================================================

  logic                  arrive_valid;
  logic [SLOT_W-1:0]     arrive_slot;
  logic [NUM_CORES-1:0]  arrive_mask;
  logic [TAGS_W-1:0]     arrive_tag;

  always_ff @(posedge clk) begin
    if (!list_rst_n) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= (waiters_valid != '0);
    end
  end

  // Closed entries reach the top at least four cycles apart, so the lists are ORed
  always_ff @(posedge clk) begin
    logic [SLOT_W-1:0]     slot_or;
    logic [NUM_CORES-1:0]  mask_or;
    logic [TAGS_W-1:0]     tag_or;
    slot_or = '0;
    mask_or = '0;
    tag_or  = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (waiters_valid[b]) begin
        slot_or = slot_or | waiters_slot[b*SLOT_W +: SLOT_W];
        mask_or = mask_or | waiters_mask[b*NUM_CORES +: NUM_CORES];
        tag_or  = tag_or | waiters_tag[b*TAGS_W +: TAGS_W];
      end
    end
    arrive_slot <= slot_or;
    arrive_mask <= mask_or;
    arrive_tag  <= tag_or;
  end

  // ==========================================================================
  // Multicast queue
  // ==========================================================================

  logic [MQ_LEVEL_W-1:0]  mq_level;
  logic [NUM_CORES-1:0]   credit_q;
  logic                   pick_valid;
  logic [SLOT_W-1:0]      pick_slot;
  logic [NUM_CORES-1:0]   pick_mask;
  logic                   pick_take;
  logic [SLOT_W-1:0]      shown_slot;
  logic [TAGS_W-1:0]      shown_tag;
  logic                   mq_release;
  logic [SLOT_W-1:0]      mq_release_slot;
  logic                   mq_update;
  logic [SLOT_W-1:0]      mq_update_slot;
  logic [NUM_CORES-1:0]   mq_update_mask;
  logic                   arrive_push;

  assign arrive_push = arrive_valid && (arrive_mask != '0);

  always_ff @(posedge clk) begin
    if (!grant_rst_n) begin
      credit_q <= '0;
    end else begin
      credit_q <= credit_held;
    end
  end

  weaver_mcast_queue #(
    .DEPTH (MQ_DEPTH)
  ) u_mcast_queue (
    .clk           (clk),
    .rst_n         (list_rst_n),
    .push          (arrive_push),
    .push_slot     (arrive_slot),
    .push_mask     (arrive_mask),
    .push_tag      (arrive_tag),
    .level         (mq_level),
    .credit        (credit_q),
    .pick_valid    (pick_valid),
    .pick_slot     (pick_slot),
    .pick_mask     (pick_mask),
    .pick_take     (pick_take),
    .find_slot     (shown_slot),
    .find_tag      (shown_tag),
    .release_valid (mq_release),
    .release_slot  (mq_release_slot),
    .update_valid  (mq_update),
    .update_slot   (mq_update_slot),
    .update_mask   (mq_update_mask)
  );

  // A fill-write starts only with a queue entry kept for its waiter list
  logic [MQ_LEVEL_W-1:0]  reserved;
  logic                   reserve_ok;

  assign reserve_ok = (MQ_LEVEL_W'(mq_level + reserved) < MQ_LEVEL_W'(MQ_DEPTH));

  always_ff @(posedge clk) begin
    if (!fill_rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + MQ_LEVEL_W'(wait_take) - MQ_LEVEL_W'(arrive_valid);
    end
  end

  // ==========================================================================
  // Read scheduling
  // ==========================================================================

  // Each bus has one line buffer of two halves, half h filled by a read of
  // macro h. A half is read again in the cycle before its last beat leaves,
  // so a line can follow the previous one without a gap. A header or an
  // armed list is therefore sent before its second half is read. Such a read
  // is a promise with a deadline, and promised reads go first in deadline
  // order. A promise always leaves a window of three cycles and no two
  // promises on one macro share a deadline, and since L2 writes never hit one
  // macro in two cycles running, every promise is kept.
  logic                  macro_write  [MACROS];
  logic [1:0]            read_grant   [MACROS];
  logic                  read_pending [MACROS];
  logic [1:0]            read_target  [MACROS];

  localparam logic [1:0] READ_NONE      = 2'd0;
  localparam logic [1:0] READ_FILL_LOAD = 2'd1;
  localparam logic [1:0] READ_FILL_SENT = 2'd2;
  localparam logic [1:0] READ_MCAST     = 2'd3;

  assign macro_write[0] = in_beat0;
  assign macro_write[1] = in_beat1;

  // ==========================================================================
  // Fill-write line buffer
  // ==========================================================================

  // The load line is read into the buffer ahead of its header. Once its
  // header is out it becomes the sent line, whose second half may still be
  // owed by its deadline, and the next line can take the load place.
  logic                   load_valid;
  logic [SLOT_W-1:0]      load_slot;
  logic [1:0]             load_issued;
  logic                   sent_owed;
  logic [SLOT_W-1:0]      sent_slot;
  logic [1:0]             sent_left;
  logic [1:0]             header_gap;
  logic [5:0]             header_age;
  logic [1:0]             fill_holders [MACROS];
  logic [BEAT_W-1:0]      fill_line [BEATS];
  logic [1:0]             fill_half_free;
  logic                   fill_load_want [MACROS];
  logic                   sent_want;
  logic                   header_go;
  logic                   mcast_owed_late;

  // header_age[i] is set i + 1 cycles after a header decision, and beat k
  // leaves the buffer for the bus register at header_age[2 + k]. A half
  // may be read again once its second beat leaves in this cycle or the next.
  always_comb begin
    for (int h = 0; h < MACROS; h++) begin
      fill_half_free[h] = (fill_holders[h] == 2'd0)
                          || ((fill_holders[h] == 2'd1) && (header_age[2 + 2*h] || header_age[3 + 2*h]));
      fill_load_want[h] = load_valid && !load_issued[h] && fill_half_free[h]
                          && !((h == 1) && sent_owed);
    end
  end

  assign sent_want = sent_owed && fill_half_free[1];

  // The header waits for the first half, and for a promised multicast read
  // of the second macro whose deadline it would share.
  assign header_go = load_valid && (header_gap == 2'd0) && !sent_owed && !mcast_owed_late
                     && (load_issued[0] || (read_grant[0] == READ_FILL_LOAD));

  assign wait_take = wait_pick_valid && reserve_ok && !load_valid;

  always_ff @(posedge clk) begin
    if (!fill_rst_n) begin
      load_valid  <= 1'b0;
      load_issued <= 2'b00;
      sent_owed   <= 1'b0;
      sent_left   <= 2'd0;
      header_gap  <= 2'd0;
      header_age  <= '0;
      for (int h = 0; h < MACROS; h++) begin
        fill_holders[h] <= 2'd0;
      end
    end else begin
      header_age <= {header_age[4:0], header_go};

      if (header_go) begin
        header_gap <= 2'(BEATS - 1);
      end else if (header_gap != 2'd0) begin
        header_gap <= header_gap - 2'd1;
      end

      if (wait_take) begin
        load_valid  <= 1'b1;
        load_issued <= 2'b00;
      end else if (header_go) begin
        load_valid <= 1'b0;
      end else begin
        for (int h = 0; h < MACROS; h++) begin
          if (read_grant[h] == READ_FILL_LOAD) begin
            load_issued[h] <= 1'b1;
          end
        end
      end

      if (header_go) begin
        sent_owed <= !load_issued[1] && (read_grant[1] != READ_FILL_LOAD);
        sent_left <= 2'd2;
      end else begin
        if (read_grant[1] == READ_FILL_SENT) begin
          sent_owed <= 1'b0;
        end
        if (sent_left != 2'd0) begin
          sent_left <= sent_left - 2'd1;
        end
      end

      for (int h = 0; h < MACROS; h++) begin
        fill_holders[h] <= fill_holders[h]
                           + 2'((read_grant[h] == READ_FILL_LOAD) || (read_grant[h] == READ_FILL_SENT))
                           - 2'(header_age[3 + 2*h]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wait_take) begin
      load_slot <= wait_pick;
    end
    if (header_go) begin
      sent_slot <= load_slot;
    end
  end

  // Fill-write bus: header, then beat k after FILL_DATA_OFFSET + k cycles
  logic [L2_ID_W-1:0]  send_id;

  assign send_id = slot_id[load_slot];

  always_ff @(posedge clk) begin
    if (!fill_rst_n) begin
      fill_valid <= '0;
      fill_entry <= '0;
      fill_slot  <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        fill_valid[b] <= header_go && (send_id[L2_ID_W-1:DIR_W] == BANK_SEL_W'(b));
      end
      if (header_go) begin
        fill_entry <= send_id[DIR_W-1:0];
        fill_slot  <= load_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [BEAT_W-1:0] beat;
    beat = '0;
    for (int k = 0; k < BEATS; k++) begin
      if (header_age[2 + k]) begin
        beat = beat | fill_line[k];
      end
    end
    fill_data <= beat;
  end

  // ==========================================================================
  // Multicast line buffer
  // ==========================================================================

  // Two list entries: the shown one, armed to the scheduler and owning the
  // line buffer, and the next one, taken from the queue ahead of time. The
  // next list is armed in the cycle the shown one is granted, and its first
  // half is read while the granted line's beat 1 leaves.
  logic [SLOT_W-1:0]      list_slot [2];
  logic [NUM_CORES-1:0]   list_mask [2];
  logic [1:0]             listed;
  logic                   shown;
  logic                   shown_active;
  logic                   shown_withdraw;
  logic [1:0]             withdraw_wait;
  logic [1:0]             mcast_issued;
  logic [1:0]             mcast_left0;
  logic [2:0]             mcast_left1;
  logic [BEAT_W-1:0]      mcast_line [BEATS];
  logic [BEATS-1:1]       mcast_beat;
  logic                   grant_q;
  logic [NUM_CORES-1:0]   grant_mask_q;
  logic                   other;
  logic                   withdraw;
  logic                   withdraw_done;
  logic                   shown_done;
  logic                   promote;
  logic [NUM_CORES-1:0]   shown_mask;
  logic [NUM_CORES-1:0]   remaining;
  logic                   mcast_want0;
  logic                   mcast_want1;
  logic [1:0]             want0_left;
  logic [SLOT_W-1:0]      want0_slot;

  // Grant arrival register
  always_ff @(posedge clk) begin
    if (!grant_rst_n) begin
      grant_q      <= 1'b0;
      grant_mask_q <= '0;
    end else begin
      grant_q      <= mcast_grant_valid;
      grant_mask_q <= mcast_grant_mask;
    end
  end

  assign other         = !shown;
  assign shown_slot    = list_slot[shown];
  assign shown_mask    = list_mask[shown];
  assign withdraw      = shown_active && !shown_withdraw && !grant_q
                         && ((shown_mask & credit_q) == '0);
  assign withdraw_done = shown_withdraw && (withdraw_wait == 2'd0) && !grant_q;
  assign shown_done    = grant_q || withdraw_done;
  assign promote       = (!shown_active || shown_done) && listed[other];
  assign remaining     = shown_mask & ~grant_mask_q;

  // The list taken from the queue goes to the entry that is free after this cycle
  assign pick_take = pick_valid && (promote || !listed[other]);

  // A newly armed list may read its first half at once. The granted line's
  // beat 3 leaves two cycles after the grant, so the second half waits.
  assign mcast_want0 = promote || (shown_active && !mcast_issued[0]);
  assign want0_left  = promote ? 2'd2 : mcast_left0;
  assign want0_slot  = promote ? list_slot[other] : shown_slot;
  assign mcast_want1 = shown_active && !mcast_issued[1] && !mcast_beat[1];

  // The queue takes grants and withdrawals one cycle late, which keeps the
  // shown-list multiplexer off the queue's slot compares. The entry stays
  // armed for that cycle, so it cannot be picked again in between.
  always_ff @(posedge clk) begin
    if (!list_rst_n) begin
      mq_update  <= 1'b0;
      mq_release <= 1'b0;
    end else begin
      mq_update  <= grant_q;
      mq_release <= withdraw_done;
    end
  end

  always_ff @(posedge clk) begin
    mq_update_slot  <= shown_slot;
    mq_update_mask  <= remaining;
    mq_release_slot <= shown_slot;
  end

  // The fill-write header holds back rather than share this deadline
  assign mcast_owed_late = shown_active && !mcast_issued[1] && (mcast_left1 == 3'd3);

  // List entries
  always_ff @(posedge clk) begin
    if (!list_rst_n) begin
      listed         <= 2'b00;
      shown          <= 1'b0;
      shown_active   <= 1'b0;
      shown_withdraw <= 1'b0;
      withdraw_wait  <= 2'd0;
    end else begin
      if (promote) begin
        shown          <= other;
        shown_active   <= 1'b1;
        shown_withdraw <= 1'b0;
        listed[shown]  <= pick_take;
      end else begin
        if (shown_done) begin
          shown_active   <= 1'b0;
          shown_withdraw <= 1'b0;
          listed[shown]  <= 1'b0;
        end else if (withdraw) begin
          shown_withdraw <= 1'b1;
          withdraw_wait  <= 2'd2;
        end else if (shown_withdraw) begin
          withdraw_wait <= withdraw_wait - 2'd1;
        end
        if (pick_take) begin
          listed[other] <= 1'b1;
        end
      end
    end
  end

  // Read deadlines and beats of the shown list. These registers are placed
  // beside the macro access logic and take the fill group's reset.
  always_ff @(posedge clk) begin
    if (!fill_rst_n) begin
      mcast_issued <= 2'b00;
      mcast_left0  <= 2'd0;
      mcast_left1  <= 3'd0;
      mcast_beat   <= '0;
    end else begin
      mcast_beat <= {mcast_beat[BEATS-2:1], grant_q};

      if (promote) begin
        mcast_issued <= {1'b0, read_grant[0] == READ_MCAST};
        mcast_left0  <= 2'd1;
        mcast_left1  <= 3'd3;
      end else begin
        for (int h = 0; h < MACROS; h++) begin
          if (read_grant[h] == READ_MCAST) begin
            mcast_issued[h] <= 1'b1;
          end
        end
        if (mcast_left0 != 2'd0) begin
          mcast_left0 <= mcast_left0 - 2'd1;
        end
        if (mcast_left1 != 3'd0) begin
          mcast_left1 <= mcast_left1 - 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_take) begin
      list_slot[promote ? shown : other] <= pick_slot;
      list_mask[promote ? shown : other] <= pick_mask;
    end
  end

  // Armed list to the scheduler
  always_ff @(posedge clk) begin
    if (!grant_rst_n) begin
      mcast_armed <= 1'b0;
      mcast_mask  <= '0;
    end else if (promote) begin
      mcast_armed <= 1'b1;
      mcast_mask  <= list_mask[other];
    end else begin
      mcast_armed <= shown_active && !shown_done && !shown_withdraw && !withdraw;
      mcast_mask  <= shown_mask;
    end
  end

  // Multicast bus: beat 0 in the cycle after the grant arrives
  always_ff @(posedge clk) begin
    if (!list_rst_n) begin
      mcast_valid <= 1'b0;
    end else begin
      mcast_valid <= grant_q || (mcast_beat != '0);
    end
  end

  // The tags stay in the queue entry, which is updated only after the grant
  always_ff @(posedge clk) begin
    if (grant_q) begin
      mcast_tag <= shown_tag;
    end
  end

  always_ff @(posedge clk) begin
    logic [BEAT_W-1:0] beat;
    beat = grant_q ? mcast_line[0] : '0;
    for (int k = 1; k < BEATS; k++) begin
      if (mcast_beat[k]) begin
        beat = beat | mcast_line[k];
      end
    end
    mcast_data <= beat;
  end

  // ==========================================================================
  // Macro access
  // ==========================================================================

  // L2 writes always win. On macro 0 the only promise is the multicast's,
  // and a load may pass it while two cycles of its window remain. On macro 1
  // the earlier of the two deadlines goes first.
  logic                   fill_first;
  logic                   macro_ce    [MACROS];
  logic                   macro_we    [MACROS];
  logic [SLOT_W-1:0]      macro_addr  [MACROS];
  logic [FILL_BEAT_W-1:0] macro_rdata [MACROS];

  assign fill_first = sent_want && (!mcast_want1 || ({1'b0, sent_left} < mcast_left1));

  always_comb begin
    read_grant[0] = READ_NONE;
    read_grant[1] = READ_NONE;
    if (!macro_write[0]) begin
      if (mcast_want0 && ((want0_left < 2'd2) || !fill_load_want[0])) begin
        read_grant[0] = READ_MCAST;
      end else if (fill_load_want[0]) begin
        read_grant[0] = READ_FILL_LOAD;
      end
    end
    if (!macro_write[1]) begin
      if (fill_first) begin
        read_grant[1] = READ_FILL_SENT;
      end else if (mcast_want1) begin
        read_grant[1] = READ_MCAST;
      end else if (fill_load_want[1]) begin
        read_grant[1] = READ_FILL_LOAD;
      end
    end
  end

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      macro_ce[m] = macro_write[m] || (read_grant[m] != READ_NONE);
      macro_we[m] = macro_write[m];
    end
    case (read_grant[0])
      READ_MCAST: macro_addr[0] = want0_slot;
      READ_FILL_LOAD: macro_addr[0] = load_slot;
      default: macro_addr[0] = next_slot;
    endcase
    case (read_grant[1])
      READ_MCAST: macro_addr[1] = shown_slot;
      READ_FILL_LOAD: macro_addr[1] = load_slot;
      READ_FILL_SENT: macro_addr[1] = sent_slot;
      default: macro_addr[1] = line_slot;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!fill_rst_n) begin
      for (int m = 0; m < MACROS; m++) begin
        read_pending[m] <= 1'b0;
        read_target[m]  <= READ_NONE;
      end
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        read_pending[m] <= (read_grant[m] != READ_NONE);
        read_target[m]  <= read_grant[m];
      end
    end
  end

  // Read data lands in the line buffer of the bus that asked for it
  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (read_pending[m] && (read_target[m] == READ_MCAST)) begin
        mcast_line[2*m]     <= macro_rdata[m][BEAT_W-1:0];
        mcast_line[2*m + 1] <= macro_rdata[m][FILL_BEAT_W-1:BEAT_W];
      end
      if (read_pending[m] && ((read_target[m] == READ_FILL_LOAD) || (read_target[m] == READ_FILL_SENT))) begin
        fill_line[2*m]     <= macro_rdata[m][BEAT_W-1:0];
        fill_line[2*m + 1] <= macro_rdata[m][FILL_BEAT_W-1:BEAT_W];
      end
    end
  end

  // ==========================================================================
  // Slot release and fill credits
  // ==========================================================================

  logic                 release_final;
  logic                 release_empty;
  logic [SLOT_W:0]      credit_pending;

  // A list with no waiters frees its slot at once
  assign release_final = grant_q && (remaining == '0);
  assign release_empty = arrive_valid && (arrive_mask == '0);

  // The last multicast of a slot frees it two cycles after its grant. The
  // second half is read by then with margin, so a new L2 fill can never
  // overwrite a half still owed to the multicast bus.
  localparam int RELEASE_DELAY = 2;

  logic [RELEASE_DELAY-1:0] release_final_q;
  logic [SLOT_W-1:0]        release_slot_q [RELEASE_DELAY];

  always_ff @(posedge clk) begin
    if (!fill_rst_n) begin
      release_final_q <= '0;
    end else begin
      release_final_q <= {release_final_q[RELEASE_DELAY-2:0], release_final};
    end
  end

  always_ff @(posedge clk) begin
    release_slot_q[0] <= shown_slot;
    for (int d = 1; d < RELEASE_DELAY; d++) begin
      release_slot_q[d] <= release_slot_q[d - 1];
    end
  end

  assign release_count = 2'(release_final_q[RELEASE_DELAY-1]) + 2'(release_empty);

  always_comb begin
    release_onehot = '0;
    if (release_final_q[RELEASE_DELAY-1]) begin
      release_onehot[release_slot_q[RELEASE_DELAY-1]] = 1'b1;
    end
    if (release_empty) begin
      release_onehot[arrive_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!fill_rst_n) begin
      credit_pending <= '0;
      l2_fill_credit <= 1'b0;
    end else begin
      l2_fill_credit <= (credit_pending != '0);
      credit_pending <= credit_pending + (SLOT_W + 1)'(release_count)
                        - (SLOT_W + 1)'(credit_pending != '0);
    end
  end

  // ==========================================================================
  // Empty for quiescing
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!fill_rst_n) begin
      empty <= 1'b0;
    end else begin
      empty <= (slot_free == '1) && (fill_waiting == '0) && (mq_level == '0) && (reserved == '0)
               && !in_second && !arrive_valid && (credit_pending == '0)
               && !load_valid && !sent_owed && (header_age == '0)
               && (listed == 2'b00) && !shown_active && (mcast_beat == '0);
    end
  end

  // ==========================================================================
  // Staging macros
  // ==========================================================================

  logic [2:0]  result_element [MACROS];
  logic        result_background [MACROS];
  logic [7:0]  result_addr [MACROS];

  weaver_sram_stage u_stage0 (
    .clk                  (clk),
    .rst_n                (fill_rst_n),
    .ce                   (macro_ce[0]),
    .we                   (macro_we[0]),
    .addr                 (macro_addr[0]),
    .wdata                (port_data),
    .rdata                (macro_rdata[0]),
    .bist_mode            (bist_mode),
    .bist_start           (bist_start),
    .bist_element         (bist_element),
    .bist_background      (bist_background),
    .bist_clear           (bist_clear),
    .bist_done            (bist_done[0]),
    .bist_fail            (bist_fail[0]),
    .bist_fail_background (result_background[0]),
    .bist_fail_element    (result_element[0]),
    .bist_fail_addr       (result_addr[0])
  );

  weaver_sram_stage u_stage1 (
    .clk                  (clk),
    .rst_n                (fill_rst_n),
    .ce                   (macro_ce[1]),
    .we                   (macro_we[1]),
    .addr                 (macro_addr[1]),
    .wdata                (port_data),
    .rdata                (macro_rdata[1]),
    .bist_mode            (bist_mode),
    .bist_start           (bist_start),
    .bist_element         (bist_element),
    .bist_background      (bist_background),
    .bist_clear           (bist_clear),
    .bist_done            (bist_done[1]),
    .bist_fail            (bist_fail[1]),
    .bist_fail_background (result_background[1]),
    .bist_fail_element    (result_element[1]),
    .bist_fail_addr       (result_addr[1])
  );

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      bist_result[m*13 +: 13] = {bist_fail[m], result_background[m], result_element[m], result_addr[m]};
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Flops start random in simulation, so every check waits until the reset
  // has been released for eight cycles.

  // A single-port macro takes one access a cycle
  macro0_one_access: assert property (@(posedge clk) disable iff (!fill_rst_n)
    !$past(fill_rst_n, 8) || !(macro_write[0] && (read_grant[0] != READ_NONE)));

  macro1_one_access: assert property (@(posedge clk) disable iff (!fill_rst_n)
    !$past(fill_rst_n, 8) || !(macro_write[1] && (read_grant[1] != READ_NONE)));

  waiters_alone: assert property (@(posedge clk) disable iff (!fill_rst_n)
    !$past(fill_rst_n, 8) || (waiters_valid & (waiters_valid - 1'b1)) == '0);

  fill_has_slot: assert property (@(posedge clk) disable iff (!fill_rst_n)
    !$past(fill_rst_n, 8) || !in_beat0 || slot_free[next_slot]);

  // Every promised read is made by its deadline
  sent_in_time: assert property (@(posedge clk) disable iff (!fill_rst_n)
    !$past(fill_rst_n, 8) || !sent_owed || (sent_left != 2'd0) || (read_grant[1] == READ_FILL_SENT));

  mcast_first_in_time: assert property (@(posedge clk) disable iff (!fill_rst_n)
    !$past(fill_rst_n, 8) || !mcast_want0 || (want0_left != 2'd0) || (read_grant[0] == READ_MCAST));

  mcast_second_in_time: assert property (@(posedge clk) disable iff (!fill_rst_n)
    !$past(fill_rst_n, 8) || !shown_active || mcast_issued[1] || (mcast_left1 != 3'd0)
    || (read_grant[1] == READ_MCAST));

  // An L2 write never lands in a half that a line buffer still has to read
  write_not_owed0: assert property (@(posedge clk) disable iff (!fill_rst_n)
    !$past(fill_rst_n, 8) || !in_beat0
    || !((shown_active && !mcast_issued[0] && (shown_slot == next_slot))
         || (load_valid && !load_issued[0] && (load_slot == next_slot))));

  write_not_owed1: assert property (@(posedge clk) disable iff (!fill_rst_n)
    !$past(fill_rst_n, 8) || !in_beat1
    || !((shown_active && !mcast_issued[1] && (shown_slot == line_slot))
         || (load_valid && !load_issued[1] && (load_slot == line_slot))
         || (sent_owed && (sent_slot == line_slot))));

  // Both halves of a granted line are read by its grant, ahead of the release
  grant_after_reads: assert property (@(posedge clk) disable iff (!fill_rst_n)
    !$past(fill_rst_n, 8) || !grant_q
    || (mcast_issued[0] && (mcast_issued[1] || (read_grant[1] == READ_MCAST))));

  grant_shown: assert property (@(posedge clk) disable iff (!fill_rst_n)
    !$past(fill_rst_n, 8) || !grant_q || shown_active);

  grant_in_mask: assert property (@(posedge clk) disable iff (!fill_rst_n)
    !$past(fill_rst_n, 8) || !grant_q || ((grant_mask_q & ~shown_mask) == '0));

endmodule

// ============================================================================
// weaver_bank.sv : bank partition of the geometry cache
// ============================================================================

module weaver_bank
  import weaver_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_mode,
  input  logic                             scan_en,
  input  logic [9:0]                       scan_in,
  output logic [9:0]                       scan_out,

  // request bus
  input  logic [NUM_CORES-1:0]             req_valid,
  input  logic [NUM_CORES*BANK_ADDR_W-1:0] req_addr,
  input  logic [NUM_CORES*CORE_TAG_W-1:0]  req_tag,
  output logic [NUM_CORES-1:0]             req_credit,

  // beat bus
  output logic                             rsp_valid,
  output logic [BEAT_W-1:0]                rsp_data,
  output logic [CORE_TAG_W-1:0]            rsp_tag,
  output logic [CORE_W-1:0]                rsp_core,

  // scheduler
  output logic [NUM_CORES-1:0]             sched_ready,
  input  logic                             sched_grant_valid,
  input  logic [CORE_W-1:0]                sched_grant_core,
  input  logic [NUM_CORES-1:0]             sched_credit,

  // fill-write bus
  input  logic                             fill_valid,
  input  logic [DIR_W-1:0]                 fill_entry,
  input  logic [SLOT_W-1:0]                fill_slot,
  input  logic [BEAT_W-1:0]                fill_data,

  // waiter list
  output logic                             waiters_valid,
  output logic [SLOT_W-1:0]                waiters_slot,
  output logic [NUM_CORES-1:0]             waiters_mask,
  output logic [NUM_CORES*CORE_TAG_W-1:0]  waiters_tag,

  // L2 read request
  output logic                             l2_valid,
  input  logic                             l2_ready,
  output logic [BANK_ADDR_W-1:0]           l2_addr,
  output logic [DIR_W-1:0]                 l2_entry,

  // BIST broadcast
  input  logic                             bist_mode,
  input  logic                             bist_start,
  input  logic [2:0]                       bist_element,
  input  logic                             bist_background,
  input  logic [2:0]                       bist_select,
  output logic                             bist_done,
  output logic [7:0]                       bist_fail,
  output logic [12:0]                      bist_result,
  input  logic                             bist_clear,

  // control
  input  logic                             ctl_hold,
  input  logic                             ctl_clear,
  input  logic                             ctl_clear_lru,
  output logic                             ctl_idle,
  output logic                             ctl_parity_error
);

  localparam int QD = RSP_QUEUE_DEPTH;

  // The data stages write fill beat k straight from the port flop, which
  // lines up only at this offset.
  if (FILL_DATA_OFFSET != 3) begin : g_fill_offset_check
    $error("weaver_bank needs FILL_DATA_OFFSET = 3");
  end

  if (SLOT_DEPTH != 2) begin : g_slot_depth_check
    $error("weaver_bank_slots holds exactly two requests per core");
  end

  // ==========================================================================
  // Reset pipeline
  // ==========================================================================

  logic [1:0] reset_pipe_q;
  logic       reset_n;

  always_ff @(posedge clk) begin
    reset_pipe_q <= {reset_pipe_q[0], rst_n};
  end

  assign reset_n = reset_pipe_q[1];

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic                        fill_valid_q;
  logic [DIR_W-1:0]            fill_entry_q;
  logic [SLOT_W-1:0]           fill_slot_q;
  logic [BEAT_W-1:0]           fill_data_q;
  logic [NUM_CORES-1:0]        sched_credit_q;
  logic                        bist_mode_q;
  logic                        bist_start_q;
  logic [2:0]                  bist_element_q;
  logic                        bist_background_q;
  logic [2:0]                  bist_select_q;
  logic                        bist_clear_q;
  logic                        ctl_clear_q;
  logic                        ctl_clear_lru_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_valid_q      <= 1'b0;
      sched_credit_q    <= '0;
      bist_mode_q       <= 1'b0;
      bist_start_q      <= 1'b0;
      bist_element_q    <= 3'd0;
      bist_background_q <= 1'b0;
      bist_select_q     <= 3'd0;
      bist_clear_q      <= 1'b0;
      ctl_clear_q       <= 1'b0;
      ctl_clear_lru_q   <= 1'b0;
    end else begin
      fill_valid_q      <= fill_valid;
      sched_credit_q    <= sched_credit;
      bist_mode_q       <= bist_mode;
      bist_start_q      <= bist_start;
      bist_element_q    <= bist_element;
      bist_background_q <= bist_background;
      bist_select_q     <= bist_select;
      bist_clear_q      <= bist_clear;
      ctl_clear_q       <= ctl_clear;
      ctl_clear_lru_q   <= ctl_clear_lru;
    end
  end

  always_ff @(posedge clk) begin
    fill_entry_q <= fill_entry;
    fill_slot_q  <= fill_slot;
    fill_data_q  <= fill_data;
  end

  // Scan is inserted after synthesis, and ctl_hold needs no action here
  // because the bank drains its slots, directory and queue on its own.
  logic unused_inputs;
  assign unused_inputs = ^{test_mode, scan_en, scan_in, ctl_hold};
  assign scan_out      = '0;

  // ==========================================================================
  // Pseudo-LRU helpers
  // ==========================================================================

  // Bit 0 picks the half, bits 1 and 2 the way within it, each pointing at
  // the side to replace next.
  function automatic logic [2:0] lru_touch(logic [2:0] lru, logic [WAY_W-1:0] way);
    logic [2:0] touched;
    touched    = lru;
    touched[0] = !way[1];
    if (way[1]) begin
      touched[2] = !way[0];
    end else begin
      touched[1] = !way[0];
    end
    return touched;
  endfunction

  function automatic logic [WAYS-1:0] victim_of(logic [WAYS-1:0] valid, logic [2:0] lru);
    logic [WAYS-1:0] victim;
    if (!valid[0]) begin
      victim = 4'b0001;
    end else if (!valid[1]) begin
      victim = 4'b0010;
    end else if (!valid[2]) begin
      victim = 4'b0100;
    end else if (!valid[3]) begin
      victim = 4'b1000;
    end else if (!lru[0]) begin
      victim = lru[1] ? 4'b0010 : 4'b0001;
    end else begin
      victim = lru[2] ? 4'b1000 : 4'b0100;
    end
    return victim;
  endfunction

  function automatic logic [WAY_W-1:0] way_index(logic [WAYS-1:0] onehot);
    logic [WAY_W-1:0] index;
    index = '0;
    for (int w = 0; w < WAYS; w++) begin
      index = index | (onehot[w] ? WAY_W'(w) : '0);
    end
    return index;
  endfunction

  // ==========================================================================
  // Units
  // ==========================================================================

  logic                     grant_valid;
  logic [NUM_CORES-1:0]     grant_core;
  logic [BANK_ADDR_W-1:0]   grant_addr;
  logic [CORE_TAG_W-1:0]    grant_tag;
  logic                     slots_empty;

  logic [QD-1:0]            queue_free_first;
  logic                     queue_many_free;
  logic                     queue_one_free;
  logic [NUM_CORES-1:0]     queue_core_holds;
  logic                     queue_empty;

  logic [BANK_ADDR_W-1:0]   dir_fill_addr;
  logic                     dir_empty;
  logic                     lookup_accept;
  logic                     lookup_wait_entry;
  logic                     lookup_wait_any;
  logic [DIR_ENTRIES-1:0]   lookup_match;

  logic [WAYS-1:0]          read_valid;
  logic [2:0]               read_lru;
  logic [WAYS-1:0]          fill_read_valid;
  logic [2:0]               fill_read_lru;
  logic                     state_write;
  logic [SET_W-1:0]         state_set;
  logic [WAYS-1:0]          state_valid;
  logic [2:0]               state_lru;
  logic [WAYS-1:0]          t_state_valid;
  logic [2:0]               t_state_lru;

  logic [TAG_WORD_W-1:0]    tag_rdata [WAYS];
  logic [BEAT_W-1:0]        data_rdata [BEATS];

  // ==========================================================================
  // Stage registers
  // ==========================================================================

  // A: granted op, T: tag macros sampled, C: hit and directory registered
  logic                     a_valid_q;
  logic                     a_fill_q;
  logic [NUM_CORES-1:0]     a_core_q;
  logic [CORE_TAG_W-1:0]    a_tag_q;
  logic [BANK_ADDR_W-1:0]   a_addr_q;
  logic [QD-1:0]            a_entry_q;
  logic [DIR_W-1:0]         a_dir_q;
  logic [SLOT_W-1:0]        a_slot_q;
  logic [WAYS-1:0]          a_fill_valid_q;
  logic [2:0]               a_fill_lru_q;

  logic                     t_valid_q;
  logic                     t_fill_q;
  logic [NUM_CORES-1:0]     t_core_q;
  logic [CORE_TAG_W-1:0]    t_tag_q;
  logic [BANK_ADDR_W-1:0]   t_addr_q;
  logic [QD-1:0]            t_entry_q;
  logic [DIR_W-1:0]         t_dir_q;
  logic [SLOT_W-1:0]        t_slot_q;
  logic [WAYS-1:0]          t_state_valid_q;
  logic [2:0]               t_state_lru_q;
  logic                     t_forward_q;

  logic                     c_valid_q;
  logic                     c_fill_q;
  logic                     c_hit_q;
  logic [WAY_W-1:0]         c_way_q;
  logic [SET_W-1:0]         c_set_q;
  logic [QD-1:0]            c_entry_q;
  logic [NUM_CORES-1:0]     c_core_q;
  logic [DIR_ENTRIES-1:0]   c_dir_q;
  logic [WAYS-1:0]          c_state_valid_q;
  logic [2:0]               c_state_lru_q;
  logic [WAYS-1:0]          c_parity_clear_q;
  logic                     c_parity_error_q;
  logic                     c_accept_q;
  logic                     c_wait_entry_q;
  logic                     c_wait_any_q;
  logic [DIR_ENTRIES-1:0]   c_match_q;

  // D0 to D3 follow the line through the data macros, one beat per stage
  logic [BEATS-1:0]         d_read_q;
  logic [BEATS-2:0]         d_write_q;
  logic [SET_W-1:0]         d_set_q   [BEATS-1];
  logic [WAY_W-1:0]         d_way_q   [BEATS-1];
  logic [QD-1:0]            d_entry_q [BEATS];

  // ==========================================================================
  // Input slots and arbiter
  // ==========================================================================

  logic                     c_done;
  logic                     c_close;
  logic [DIR_ENTRIES-1:0]   c_close_entry;

  assign c_done        = c_valid_q && !c_fill_q;
  assign c_close       = c_valid_q && c_fill_q;
  assign c_close_entry = c_dir_q;

  // A fill header takes stage A ahead of every request, and the fill writes
  // its tag at T, so no request is granted while the fill lands or sits at A.
  weaver_bank_slots u_slots (
    .clk              (clk),
    .rst_n            (reset_n),
    .req_valid        (req_valid),
    .req_addr         (req_addr),
    .req_tag          (req_tag),
    .req_credit       (req_credit),
    .block            (fill_valid_q || a_fill_q || bist_mode_q),
    .queue_many_free  (queue_many_free),
    .queue_one_free   (queue_one_free),
    .queue_core_holds (queue_core_holds),
    .sched_credit     (sched_credit_q),
    .grant_valid      (grant_valid),
    .grant_core       (grant_core),
    .grant_addr       (grant_addr),
    .grant_tag        (grant_tag),
    .done_valid       (c_done),
    .done_core        (c_core_q),
    .done_accept      (c_accept_q),
    .done_wait_entry  (c_wait_entry_q),
    .done_wait_any    (c_wait_any_q),
    .done_entry       (c_match_q),
    .close_valid      (c_close),
    .close_entry      (c_close_entry),
    .empty            (slots_empty)
  );

  // ==========================================================================
  // Stage A
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      a_valid_q <= 1'b0;
      a_fill_q  <= 1'b0;
    end else begin
      a_valid_q <= fill_valid_q || grant_valid;
      a_fill_q  <= fill_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    a_addr_q       <= fill_valid_q ? dir_fill_addr : grant_addr;
    a_core_q       <= grant_core;
    a_tag_q        <= grant_tag;
    a_entry_q      <= queue_free_first;
    a_dir_q        <= fill_entry_q;
    a_slot_q       <= fill_slot_q;
    a_fill_valid_q <= fill_read_valid;
    a_fill_lru_q   <= fill_read_lru;
  end

  // The fill reads its set's state in the arbitration cycle and forwards
  // the op at C here. The op at T is forwarded at the fill's own stage T,
  // where the victim is chosen.
  logic [SET_W-1:0]       a_set;
  logic                   a_forward;
  logic [WAYS-1:0]        a_fill_valid;
  logic [2:0]             a_fill_lru;

  assign a_set        = a_addr_q[SET_W-1:0];
  assign a_forward    = state_write && state_set == a_set;
  assign a_fill_valid = a_forward ? state_valid : a_fill_valid_q;
  assign a_fill_lru   = a_forward ? state_lru : a_fill_lru_q;

  // ==========================================================================
  // Tag ways
  // ==========================================================================

  logic [WAYS-1:0] tag_bist_done;
  logic [WAYS-1:0] tag_bist_fail;
  logic [WAYS-1:0] tag_bist_background;
  logic [2:0]      tag_bist_element [WAYS];
  logic [7:0]      tag_bist_addr    [WAYS];

  // A request reads every way at A. A fill writes its victim way at T,
  // where the hit of the request one cycle ahead of it is known from its
  // stage C registers, and stage A is then empty.
  logic                   tag_fill_write;
  logic [WAYS-1:0]        t_victim;
  logic [LTAG_W-1:0]      fill_line_tag;
  logic [TAG_WORD_W-1:0]  tag_word;
  logic [SET_W-1:0]       tag_set;
  logic [WAYS-1:0]        tag_ce;
  logic [WAYS-1:0]        tag_we;

  assign tag_fill_write = t_valid_q && t_fill_q;
  assign t_victim       = victim_of(t_state_valid, t_state_lru);
  assign fill_line_tag  = t_addr_q[BANK_ADDR_W-1:SET_W];
  assign tag_word       = {^fill_line_tag[LTAG_W-1:13], ^fill_line_tag[12:0], fill_line_tag};
  assign tag_set        = tag_fill_write ? t_addr_q[SET_W-1:0] : a_set;
  assign tag_ce         = tag_fill_write ? t_victim : {WAYS{a_valid_q && !a_fill_q}};
  assign tag_we         = tag_fill_write ? t_victim : '0;

  weaver_sram_tag u_tag0 (
    .clk                  (clk),
    .rst_n                (reset_n),
    .ce                   (tag_ce[0]),
    .we                   (tag_we[0]),
    .addr                 (tag_set),
    .wdata                (tag_word),
    .rdata                (tag_rdata[0]),
    .bist_mode            (bist_mode_q),
    .bist_start           (bist_start_q),
    .bist_element         (bist_element_q),
    .bist_background      (bist_background_q),
    .bist_clear           (bist_clear_q),
    .bist_done            (tag_bist_done[0]),
    .bist_fail            (tag_bist_fail[0]),
    .bist_fail_background (tag_bist_background[0]),
    .bist_fail_element    (tag_bist_element[0]),
    .bist_fail_addr       (tag_bist_addr[0])
  );

  weaver_sram_tag u_tag1 (
    .clk                  (clk),
    .rst_n                (reset_n),
    .ce                   (tag_ce[1]),
    .we                   (tag_we[1]),
    .addr                 (tag_set),
    .wdata                (tag_word),
    .rdata                (tag_rdata[1]),
    .bist_mode            (bist_mode_q),
    .bist_start           (bist_start_q),
    .bist_element         (bist_element_q),
    .bist_background      (bist_background_q),
    .bist_clear           (bist_clear_q),
    .bist_done            (tag_bist_done[1]),
    .bist_fail            (tag_bist_fail[1]),
    .bist_fail_background (tag_bist_background[1]),
    .bist_fail_element    (tag_bist_element[1]),
    .bist_fail_addr       (tag_bist_addr[1])
  );

  weaver_sram_tag u_tag2 (
    .clk                  (clk),
    .rst_n                (reset_n),
    .ce                   (tag_ce[2]),
    .we                   (tag_we[2]),
    .addr                 (tag_set),
    .wdata                (tag_word),
    .rdata                (tag_rdata[2]),
    .bist_mode            (bist_mode_q),
    .bist_start           (bist_start_q),
    .bist_element         (bist_element_q),
    .bist_background      (bist_background_q),
    .bist_clear           (bist_clear_q),
    .bist_done            (tag_bist_done[2]),
    .bist_fail            (tag_bist_fail[2]),
    .bist_fail_background (tag_bist_background[2]),
    .bist_fail_element    (tag_bist_element[2]),
    .bist_fail_addr       (tag_bist_addr[2])
  );

  weaver_sram_tag u_tag3 (
    .clk                  (clk),
    .rst_n                (reset_n),
    .ce                   (tag_ce[3]),
    .we                   (tag_we[3]),
    .addr                 (tag_set),
    .wdata                (tag_word),
    .rdata                (tag_rdata[3]),
    .bist_mode            (bist_mode_q),
    .bist_start           (bist_start_q),
    .bist_element         (bist_element_q),
    .bist_background      (bist_background_q),
    .bist_clear           (bist_clear_q),
    .bist_done            (tag_bist_done[3]),
    .bist_fail            (tag_bist_fail[3]),
    .bist_fail_background (tag_bist_background[3]),
    .bist_fail_element    (tag_bist_element[3]),
    .bist_fail_addr       (tag_bist_addr[3])
  );

  // ==========================================================================
  // Stage T
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      t_valid_q <= 1'b0;
      t_fill_q  <= 1'b0;
    end else begin
      t_valid_q <= a_valid_q;
      t_fill_q  <= a_fill_q;
    end
  end

  always_ff @(posedge clk) begin
    t_core_q        <= a_core_q;
    t_tag_q         <= a_tag_q;
    t_addr_q        <= a_addr_q;
    t_entry_q       <= a_entry_q;
    t_dir_q         <= a_dir_q;
    t_slot_q        <= a_slot_q;
    t_state_valid_q <= a_fill_q ? a_fill_valid : read_valid;
    t_state_lru_q   <= a_fill_q ? a_fill_lru : read_lru;
    t_forward_q     <= t_valid_q && t_addr_q[SET_W-1:0] == a_set;
  end

  // Hit path: tag compare, parity and valid in one stage. A parity error
  // disqualifies only its own way and clears that way's valid bit at C.
  logic [LTAG_W-1:0]  t_line_tag;
  logic               t_request;
  logic [WAYS-1:0]    way_match;
  logic [WAYS-1:0]    way_parity_error;
  logic [WAYS-1:0]    way_hit;
  logic [WAYS-1:0]    parity_clear;
  logic               hit;

  assign t_state_valid = t_forward_q ? state_valid : t_state_valid_q;
  assign t_state_lru   = t_forward_q ? state_lru : t_state_lru_q;
  assign t_line_tag    = t_addr_q[BANK_ADDR_W-1:SET_W];
  assign t_request     = t_valid_q && !t_fill_q;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_match[w]        = tag_rdata[w][LTAG_W-1:0] == t_line_tag;
      way_parity_error[w] = (^tag_rdata[w][12:0] != tag_rdata[w][LTAG_W])
                         || (^tag_rdata[w][LTAG_W-1:13] != tag_rdata[w][LTAG_W+1]);
      way_hit[w]          = t_request && t_state_valid[w] && way_match[w] && !way_parity_error[w];
      parity_clear[w]     = t_request && t_state_valid[w] && way_parity_error[w];
    end
  end

  assign hit = way_hit != '0;

  weaver_bank_directory u_directory (
    .clk               (clk),
    .rst_n             (reset_n),
    .lookup_valid      (t_request),
    .lookup_addr       (t_addr_q),
    .lookup_core       (t_core_q),
    .lookup_tag        (t_tag_q),
    .lookup_hit        (hit),
    .lookup_accept     (lookup_accept),
    .lookup_wait_entry (lookup_wait_entry),
    .lookup_wait_any   (lookup_wait_any),
    .lookup_match      (lookup_match),
    .fill_entry        (fill_entry_q),
    .fill_addr         (dir_fill_addr),
    .close_valid       (t_valid_q && t_fill_q),
    .close_entry       (t_dir_q),
    .close_slot        (t_slot_q),
    .waiters_valid     (waiters_valid),
    .waiters_slot      (waiters_slot),
    .waiters_mask      (waiters_mask),
    .waiters_tag       (waiters_tag),
    .l2_valid          (l2_valid),
    .l2_ready          (l2_ready),
    .l2_addr           (l2_addr),
    .l2_entry          (l2_entry),
    .empty             (dir_empty)
  );

  // ==========================================================================
  // Stage C
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      c_valid_q        <= 1'b0;
      c_fill_q         <= 1'b0;
      c_hit_q          <= 1'b0;
      c_parity_error_q <= 1'b0;
    end else begin
      c_valid_q        <= t_valid_q;
      c_fill_q         <= t_fill_q;
      c_hit_q          <= hit;
      c_parity_error_q <= parity_clear != '0;
    end
  end

  always_ff @(posedge clk) begin
    c_way_q          <= t_fill_q ? way_index(t_victim) : way_index(way_hit);
    c_set_q          <= t_addr_q[SET_W-1:0];
    c_entry_q        <= t_entry_q;
    c_core_q         <= t_core_q;
    c_state_valid_q  <= t_state_valid;
    c_state_lru_q    <= t_state_lru;
    c_parity_clear_q <= parity_clear;
    c_accept_q       <= lookup_accept;
    c_wait_entry_q   <= lookup_wait_entry;
    c_wait_any_q     <= lookup_wait_any;
    c_match_q        <= lookup_match;
    for (int e = 0; e < DIR_ENTRIES; e++) begin
      c_dir_q[e] <= t_dir_q == DIR_W'(e);
    end
  end

  // Valid and pseudo-LRU are written at the end of stage C.
  logic [WAYS-1:0] c_way_onehot;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      c_way_onehot[w] = c_way_q == WAY_W'(w);
    end
  end

  assign state_write = c_valid_q;
  assign state_set   = c_set_q;
  assign state_valid = c_fill_q ? (c_state_valid_q | c_way_onehot) : (c_state_valid_q & ~c_parity_clear_q);
  assign state_lru   = (c_fill_q || c_hit_q) ? lru_touch(c_state_lru_q, c_way_q) : c_state_lru_q;

  weaver_bank_lru u_lru (
    .clk         (clk),
    .rst_n       (reset_n),
    .clear       (ctl_clear_q),
    .clear_lru   (ctl_clear_lru_q),
    .read_set    (a_set),
    .read_valid  (read_valid),
    .read_lru    (read_lru),
    .fill_set    (dir_fill_addr[SET_W-1:0]),
    .fill_valid  (fill_read_valid),
    .fill_lru    (fill_read_lru),
    .write_en    (state_write),
    .write_set   (state_set),
    .write_valid (state_valid),
    .write_lru   (state_lru)
  );

  assign ctl_parity_error = c_parity_error_q;

  // ==========================================================================
  // Data stages
  // ==========================================================================

  // Data macro k takes its address from stage k (C, D0, D1 or D2) and
  // samples it at D_k, and the next stage captures its beat. A fill's beat k
  // sits in fill_data_q in exactly that cycle, so the port flop feeds every
  // data macro.
  logic [BEATS-1:0]       data_ce;
  logic [BEATS-1:0]       data_we;
  logic [DATA_ADDR_W-1:0] data_addr [BEATS];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      d_read_q  <= '0;
      d_write_q <= '0;
    end else begin
      d_read_q  <= {d_read_q[BEATS-2:0], c_valid_q && c_hit_q};
      d_write_q <= {d_write_q[BEATS-3:0], c_valid_q && c_fill_q};
    end
  end

  always_ff @(posedge clk) begin
    d_set_q[0]   <= c_set_q;
    d_way_q[0]   <= c_way_q;
    d_entry_q[0] <= c_entry_q;
    for (int k = 1; k < BEATS; k++) begin
      d_entry_q[k] <= d_entry_q[k-1];
    end
    for (int k = 1; k < BEATS - 1; k++) begin
      d_set_q[k] <= d_set_q[k-1];
      d_way_q[k] <= d_way_q[k-1];
    end
  end

  always_comb begin
    data_ce[0]   = c_valid_q && (c_hit_q || c_fill_q);
    data_we[0]   = c_valid_q && c_fill_q;
    data_addr[0] = {c_set_q, c_way_q};
    for (int k = 1; k < BEATS; k++) begin
      data_ce[k]   = d_read_q[k-1] || d_write_q[k-1];
      data_we[k]   = d_write_q[k-1];
      data_addr[k] = {d_set_q[k-1], d_way_q[k-1]};
    end
  end

  logic [BEATS-1:0] data_bist_done;
  logic [BEATS-1:0] data_bist_fail;
  logic [BEATS-1:0] data_bist_background;
  logic [2:0]       data_bist_element [BEATS];
  logic [7:0]       data_bist_addr    [BEATS];

  weaver_sram_data u_data0 (
    .clk                  (clk),
    .rst_n                (reset_n),
    .ce                   (data_ce[0]),
    .we                   (data_we[0]),
    .addr                 (data_addr[0]),
    .wdata                (fill_data_q),
    .rdata                (data_rdata[0]),
    .bist_mode            (bist_mode_q),
    .bist_start           (bist_start_q),
    .bist_element         (bist_element_q),
    .bist_background      (bist_background_q),
    .bist_clear           (bist_clear_q),
    .bist_done            (data_bist_done[0]),
    .bist_fail            (data_bist_fail[0]),
    .bist_fail_background (data_bist_background[0]),
    .bist_fail_element    (data_bist_element[0]),
    .bist_fail_addr       (data_bist_addr[0])
  );

  weaver_sram_data u_data1 (
    .clk                  (clk),
    .rst_n                (reset_n),
    .ce                   (data_ce[1]),
    .we                   (data_we[1]),
    .addr                 (data_addr[1]),
    .wdata                (fill_data_q),
    .rdata                (data_rdata[1]),
    .bist_mode            (bist_mode_q),
    .bist_start           (bist_start_q),
    .bist_element         (bist_element_q),
    .bist_background      (bist_background_q),
    .bist_clear           (bist_clear_q),
    .bist_done            (data_bist_done[1]),
    .bist_fail            (data_bist_fail[1]),
    .bist_fail_background (data_bist_background[1]),
    .bist_fail_element    (data_bist_element[1]),
    .bist_fail_addr       (data_bist_addr[1])
  );

  weaver_sram_data u_data2 (
    .clk                  (clk),
    .rst_n                (reset_n),
    .ce                   (data_ce[2]),
    .we                   (data_we[2]),
    .addr                 (data_addr[2]),
    .wdata                (fill_data_q),
    .rdata                (data_rdata[2]),
    .bist_mode            (bist_mode_q),
    .bist_start           (bist_start_q),
    .bist_element         (bist_element_q),
    .bist_background      (bist_background_q),
    .bist_clear           (bist_clear_q),
    .bist_done            (data_bist_done[2]),
    .bist_fail            (data_bist_fail[2]),
    .bist_fail_background (data_bist_background[2]),
    .bist_fail_element    (data_bist_element[2]),
    .bist_fail_addr       (data_bist_addr[2])
  );

  weaver_sram_data u_data3 (
    .clk                  (clk),
    .rst_n                (reset_n),
    .ce                   (data_ce[3]),
    .we                   (data_we[3]),
    .addr                 (data_addr[3]),
    .wdata                (fill_data_q),
    .rdata                (data_rdata[3]),
    .bist_mode            (bist_mode_q),
    .bist_start           (bist_start_q),
    .bist_element         (bist_element_q),
    .bist_background      (bist_background_q),
    .bist_clear           (bist_clear_q),
    .bist_done            (data_bist_done[3]),
    .bist_fail            (data_bist_fail[3]),
    .bist_fail_background (data_bist_background[3]),
    .bist_fail_element    (data_bist_element[3]),
    .bist_fail_addr       (data_bist_addr[3])
  );

  // ==========================================================================
  // Response queue
  // ==========================================================================

  weaver_bank_queue u_queue (
    .clk           (clk),
    .rst_n         (reset_n),
    .free_first    (queue_free_first),
    .many_free     (queue_many_free),
    .one_free      (queue_one_free),
    .core_holds    (queue_core_holds),
    .reserve_valid (grant_valid),
    .reserve_core  (grant_core),
    .reserve_tag   (grant_tag),
    .offer_valid   (c_done && c_hit_q),
    .offer_entry   (c_entry_q),
    .release_valid (c_done && !c_hit_q),
    .release_entry (c_entry_q),
    .capture_valid (d_read_q),
    .capture_entry (d_entry_q),
    .capture_data  (data_rdata),
    .sched_ready   (sched_ready),
    .grant_valid   (sched_grant_valid),
    .grant_core    (sched_grant_core),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data),
    .rsp_tag       (rsp_tag),
    .rsp_core      (rsp_core),
    .empty         (queue_empty)
  );

  // ==========================================================================
  // Idle
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ctl_idle <= 1'b0;
    end else begin
      ctl_idle <= slots_empty
               && !fill_valid_q
               && !a_valid_q
               && !t_valid_q
               && !c_valid_q
               && d_read_q == '0
               && d_write_q == '0
               && dir_empty
               && queue_empty;
    end
  end

  // ==========================================================================
  // BIST results
  // ==========================================================================

  // Macro order within the bank: tag ways 0 to 3, then data beats 0 to 3.
  logic [7:0]  macro_done;
  logic [7:0]  macro_fail;
  logic [12:0] macro_result [8];

  always_comb begin
    for (int m = 0; m < WAYS; m++) begin
      macro_done[m]            = tag_bist_done[m];
      macro_fail[m]            = tag_bist_fail[m];
      macro_result[m]          = {tag_bist_fail[m], tag_bist_background[m], tag_bist_element[m], tag_bist_addr[m]};
      macro_done[WAYS + m]     = data_bist_done[m];
      macro_fail[WAYS + m]     = data_bist_fail[m];
      macro_result[WAYS + m]   = {data_bist_fail[m], data_bist_background[m], data_bist_element[m], data_bist_addr[m]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_done   <= 1'b0;
      bist_fail   <= '0;
      bist_result <= '0;
    end else begin
      bist_done   <= macro_done == '1 && !bist_start_q;
      bist_fail   <= macro_fail;
      bist_result <= macro_result[bist_select_q];
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Flops start random in simulation, so every check waits until the reset
  // has been released for eight cycles.
  tag_hit_onehot: assert property (@(posedge clk) disable iff (!reset_n)
    !$past(reset_n, 8) || (way_hit & (way_hit - 1'b1)) == '0);

  tag_port_shared: assert property (@(posedge clk) disable iff (!reset_n)
    !$past(reset_n, 8) || !(tag_fill_write && a_valid_q));

  fill_spacing: assert property (@(posedge clk) disable iff (!reset_n)
    !$past(reset_n, 8) || !(a_valid_q && a_fill_q) || (!(t_valid_q && t_fill_q) && !(c_valid_q && c_fill_q)));

endmodule

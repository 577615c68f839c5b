// ============================================================================
// weaver_tb_tests_credits.svh : last response queue entry and line credits
// ============================================================================

  localparam int QUEUE_DEPTH   = 6;
  localparam int ANSWER_CYCLES = 400;
  localparam int MULTICAST_DELAYS = 3;
  localparam int MULTICAST_GAPS   = 32;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // Each listed core withholds credits and spends all but keep of them on
  // hits in the two banks farthest from target. With read_target it then
  // reads one line cached in target. A core with no credit left has
  // REQUEST_LIMIT requests without a returned credit, so its port holds
  // that read back until the core returns one.
  task automatic hold_queue_entries(int first, int last, int keep, int target, bit read_target,
                                    string what);
    longint taken [CORES];
    longint held [CORES];
    int     bank;

    cycles(consume_max[0] + 8);
    for (int core = first; core <= last; core++) begin
      credit_hold[core] = 1'b1;
      taken[core]       = requests[core];
      held[core]        = lines[core];
      for (int i = 0; i < LINE_CREDITS - keep; i++) begin
        bank = (target + 2 + i % 2) % BANKS;
        push_directed(core, pool_addr(bank, core), -1);
      end
    end
    cycles(100);
    for (int core = first; core <= last; core++)
      if (lines[core] - held[core] != LINE_CREDITS - keep)
        fail($sformatf("%s: core %0d received %0d of %0d hits before its read of u_bank%0d",
                       what, core, lines[core] - held[core], LINE_CREDITS - keep, target));
    if (!read_target)
      return;

    for (int core = first; core <= last; core++)
      push_directed(core, pool_addr(target, core), -1);
    cycles(60);
    for (int core = first; core <= last; core++)
      if (requests[core] - taken[core] != expected_taken(LINE_CREDITS - keep + 1))
        fail($sformatf("%s: core %0d had %0d requests taken, expected %0d", what, core,
                       requests[core] - taken[core], expected_taken(LINE_CREDITS - keep + 1)));
  endtask

  // Requests that a withholding core's port takes of those it sends
  function automatic int expected_taken(int sent);
    return sent < REQUEST_LIMIT ? sent : REQUEST_LIMIT;
  endfunction

  task automatic release_cores(string what);
    for (int core = 0; core < CORES; core++)
      credit_hold[core] = 1'b0;
    wait_idle(6000, what);
  endtask

  // Waits for one more line at core; returns the cycles waited or -1
  task automatic wait_line(int core, longint earlier, int limit, output int waited);
    waited = 0;
    while (lines[core] == earlier && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (lines[core] == earlier)
      waited = -1;
  endtask

  // ==========================================================================
  // Last entry taken against a credit spent elsewhere (F1, case M3)
  // ==========================================================================

  // Cores 1 to 5 spend their credits and read a line of u_bank0. Core 6
  // keeps one credit and reads a line of u_bank0 right after a line whose
  // delivery spends that credit: a hit in u_bank1 (six-core form) or a miss
  // in u_bank1 whose multicast follows (multicast form). Under a limit of
  // one request more than the credits these reads held five entries of
  // u_bank0 and the last one against a spent credit, so the queue was full
  // of lines that no core could take (case M3). With the limit equal to the
  // credits every one of these u_bank0 reads is held at its port, which the
  // rounds check. Core 0 returns every credit, and its read of u_bank0 must
  // be answered while cores 1 to 6 still withhold.
  task automatic last_entry_round(bit multicast, int delay, int gap, int round, output bit answered);
    string       what;
    logic [33:0] line;
    longint      earlier;
    longint      core6_lines;
    longint      core6_requests;
    int          waited;

    what = multicast ? $sformatf("multicast form, L2 delay %0d, u_bank0 read %0d cycles after the miss",
                                 delay, gap + 1)
                     : $sformatf("six-core form, u_bank0 read %0d cycles after the hit", gap + 1);
    hold_queue_entries(1, 5, 0, 0, 1'b1, what);
    core6_requests = requests[6];
    hold_queue_entries(6, 6, 1, 0, 1'b0, what);
    core6_lines = lines[6];
    // With no gap the two requests go out in consecutive cycles
    if (multicast) begin
      l2_delay_min = delay;
      l2_delay_max = delay;
      line = make_addr(1, 48 + round % 16, 12000 + round);
      push_directed(6, line, -1);
    end
    else begin
      push_directed(6, pool_addr(1, 6), -1);
    end
    cycles(gap);
    push_directed(6, pool_addr(0, 6), -1);
    cycles(100);
    if (requests[6] - core6_requests != expected_taken(LINE_CREDITS + 1))
      fail($sformatf("M3 %s: core 6 had %0d requests taken, expected %0d", what,
                     requests[6] - core6_requests, expected_taken(LINE_CREDITS + 1)));

    earlier = lines[0];
    push_directed(0, pool_addr(0, 7), -1);
    wait_line(0, earlier, ANSWER_CYCLES, waited);
    answered = waited >= 0;
    if (!answered)
      fail($sformatf("M3 %s: core 0's read of u_bank0 not answered in %0d cycles while cores 1 to 6 withhold (core 6 received %0d lines)",
                     what, ANSWER_CYCLES, lines[6] - core6_lines));
    release_cores($sformatf("release after the %s", what));
    l2_delay_min = 10;
    l2_delay_max = 60;
  endtask

  task automatic test_last_entry_credit_spent_by_multicast();
    int failed_six;
    int failed_multicast;
    bit answered;

    power_on();
    pool_tags = 1;
    pool_sets = 8;
    warm_pool("last entry warm-up");
    l2_ready_pct = 100;

    failed_six = 0;
    for (int gap = 0; gap < 4; gap++) begin
      last_entry_round(1'b0, 0, gap, gap, answered);
      failed_six += !answered;
    end

    // The u_bank0 read must take the last entry in the few cycles before
    // the multicast of the miss is granted, so both the L2 delay and the
    // read's place after the miss are swept.
    failed_multicast = 0;
    for (int delay = 0; delay < MULTICAST_DELAYS * 6; delay += 6)
      for (int gap = 0; gap < MULTICAST_GAPS; gap++) begin
        last_entry_round(1'b1, delay, gap, 100 + MULTICAST_GAPS * delay / 6 + gap, answered);
        failed_multicast += !answered;
      end
    $display("last_entry_credit_spent_by_multicast: core 0 unanswered in %0d of 4 six-core rounds and %0d of %0d multicast rounds",
             failed_six, failed_multicast, MULTICAST_DELAYS * MULTICAST_GAPS);
  endtask

  // ==========================================================================
  // Claim returned when the request misses (F3)
  // ==========================================================================

  // In each bank in turn cores 1 to 5 spend their credits and read a line
  // of that bank, and core 0, which returns every credit, sends a miss. The
  // fills are slow, so all four misses are outstanding together. Under the
  // last-entry claim once required the five reads held five entries and
  // core 0's miss took the last one, and a claim kept by the bank after the
  // miss would have left core 0 without credits for its own fills. With the
  // request limit equal to the credits the five reads wait at their ports
  // and no claim exists, and all four lines and four hits after them must
  // still reach core 0.
  task automatic test_claim_returned_on_miss();
    logic [33:0] missed [BANKS];
    longint      earlier;
    int          waited;
    int          misses;

    power_on();
    pool_tags = 1;
    pool_sets = 8;
    warm_pool("claim warm-up");
    l2_ready_pct = 100;
    l2_delay_min = 1200;
    l2_delay_max = 1250;

    earlier = lines[0];
    for (int bank = 0; bank < BANKS; bank++) begin
      hold_queue_entries(1, 5, 0, bank, 1'b1, $sformatf("claim, u_bank%0d", bank));
      missed[bank] = make_addr(bank, 56 + bank, 13000);
      push_directed(0, missed[bank], -1);
      cycles(40);
      for (int core = 1; core <= 5; core++)
        credit_hold[core] = 1'b0;
      cycles(40);
    end
    if (lines[0] != earlier)
      fail($sformatf("claim_returned_on_miss: %0d of core 0's misses answered before the fills were due",
                     lines[0] - earlier));

    waited = 0;
    while (lines[0] - earlier < BANKS && waited < 2000) begin
      cycles(1);
      waited++;
    end
    misses = int'(lines[0] - earlier);
    if (misses != BANKS)
      fail($sformatf("claim_returned_on_miss: core 0 received %0d of its %0d misses", misses, BANKS));

    l2_delay_min = 10;
    l2_delay_max = 60;
    earlier = lines[0];
    for (int bank = 0; bank < BANKS; bank++)
      push_directed(0, pool_addr(bank, 0), -1);
    wait_idle(2000, "claim_returned_on_miss hits after the misses");
    if (lines[0] - earlier != BANKS)
      fail($sformatf("claim_returned_on_miss: core 0 received %0d of %0d hits after its misses",
                     lines[0] - earlier, BANKS));
    $display("claim_returned_on_miss: core 0 received %0d of %0d misses and %0d of %0d hits after them",
             misses, BANKS, lines[0] - earlier, BANKS);
  endtask

  // ==========================================================================
  // Ready held at the request limit (request_limit_ready)
  // ==========================================================================

  // Core 2 withholds credits with REQUEST_LIMIT + 2 hits to send. Once the
  // port has taken REQUEST_LIMIT of them, core_req_ready must stay low for
  // as long as the core withholds. It must be high in the cycle after the
  // edge that takes the first returned credit, with the next request
  // presented, so that request is taken at the edge after that.
  task automatic test_request_limit_ready();
    localparam int CORE        = 2;
    localparam int HOLD_CYCLES = 300;
    longint taken;
    longint held;
    longint credit_edge;
    longint held_requests;
    int     high_cycles;
    int     waited;

    wait_idle(4000, "request_limit_ready start");
    cycles(consume_max[CORE] + 8);
    credit_hold[CORE] = 1'b1;
    taken = requests[CORE];
    held  = lines[CORE];
    for (int i = 0; i < REQUEST_LIMIT + 2; i++)
      push_directed(CORE, pool_addr(i % BANKS, 8 + i), -1);
    cycles(100);
    if (requests[CORE] - taken != REQUEST_LIMIT || lines[CORE] - held != LINE_CREDITS)
      fail($sformatf("request_limit_ready: core %0d had %0d of %0d requests taken and %0d lines, expected %0d and %0d",
                     CORE, requests[CORE] - taken, REQUEST_LIMIT + 2, lines[CORE] - held,
                     REQUEST_LIMIT, LINE_CREDITS));

    // Low while the core withholds
    high_cycles = 0;
    for (int i = 0; i < HOLD_CYCLES; i++) begin
      @(negedge clk);
      if (core_req_ready[CORE])
        high_cycles++;
    end
    held_requests = requests[CORE] - taken;
    if (high_cycles != 0 || held_requests != REQUEST_LIMIT)
      fail($sformatf("request_limit_ready: core_req_ready high in %0d of %0d cycles and %0d requests taken while core %0d withholds",
                     high_cycles, HOLD_CYCLES, requests[CORE] - taken, CORE));

    // The first returned credit is driven before a falling edge and taken
    // at the next rising edge
    credit_hold[CORE] = 1'b0;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (core_req_ready[CORE])
        fail($sformatf("request_limit_ready: core_req_ready high at cycle %0d before core %0d returned a credit",
                       cycle, CORE));
    end while (!core_rsp_credit[CORE] && waited < 100);
    credit_edge = cycle + 1;
    @(negedge clk);
    if (!core_req_ready[CORE] || !core_req_valid[CORE])
      fail($sformatf("request_limit_ready: core_req_ready %0b and core_req_valid %0b in the cycle after the credit taken at edge %0d",
                     core_req_ready[CORE], core_req_valid[CORE], credit_edge));

    wait_idle(2000, "request_limit_ready");
    if (lines[CORE] - held != REQUEST_LIMIT + 2)
      fail($sformatf("request_limit_ready: core %0d received %0d of %0d lines after returning credits",
                     CORE, lines[CORE] - held, REQUEST_LIMIT + 2));
    $display("request_limit_ready: core %0d withholding had %0d requests taken and core_req_ready high in %0d of %0d cycles, first credit taken at edge %0d",
             CORE, held_requests, high_cycles, HOLD_CYCLES, credit_edge);
  endtask

// ============================================================================
// weaver_tb_tests_traffic.svh : random, modes, merge, credit and staging runs
// ============================================================================

  function automatic void start_generators(gen_mode_t mode, int rate_low, int rate_high,
                                           int consume_low, int consume_high);
    for (int core = 0; core < CORES; core++) begin
      gen_mode[core]     = mode;
      gen_rate_pct[core] = random_range(rate_low, rate_high);
      consume_min[core]  = consume_low;
      consume_max[core]  = consume_high;
    end
  endfunction

  // Lines of the pool with their L2 read counts, to see which were read again
  task automatic snapshot_pool(output int counts [256]);
    int index;
    index = 0;
    for (int bank = 0; bank < pool_banks; bank++)
      for (int line = 0; line < pool_sets * pool_tags; line++) begin
        counts[index] = reads_of(pool_addr(bank, line));
        index++;
      end
  endtask

  task automatic expect_refetch(int earlier [256], int extra, string what);
    int index;
    int wrong;
    index = 0;
    wrong = 0;
    for (int bank = 0; bank < pool_banks; bank++)
      for (int line = 0; line < pool_sets * pool_tags; line++) begin
        if (reads_of(pool_addr(bank, line)) != earlier[index] + extra) begin
          if (wrong == 0)
            fail($sformatf("%s: line 0x%09h read %0d times from L2, expected %0d", what,
                           pool_addr(bank, line), reads_of(pool_addr(bank, line)) - earlier[index],
                           extra));
          wrong++;
        end
        index++;
      end
    if (wrong > 1)
      fail($sformatf("%s: %0d lines with the wrong number of L2 reads", what, wrong));
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  task automatic test_random();
    longint      start_lines;
    int          figure;
    int          flips;
    bit          flipped [64];
    logic [31:0] parity_errors;

    power_on();

    // Hits with random banks, for throughput under bank conflicts
    pool_tags = 2;
    pool_sets = 32;
    warm_pool("random warm-up");
    start_generators(GEN_RANDOM, 100, 100, 1, 2);
    cycles(300);
    start_lines = lines_total;
    cycles(2000);
    figure = int'((lines_total - start_lines) * 1000 / 2000);
    $display("FIGURE conflict_lines_per_kcycle %0d", figure);
    wait_idle(2000, "conflict drain");

    // Misses, merges, multicasts and evictions: six tags share four ways
    pool_tags    = 6;
    pool_sets    = 4;
    l2_ready_pct = 60;
    l2_delay_min = 2;
    l2_delay_max = 80;
    miss_pct     = 15;
    start_generators(GEN_MIXED, 30, 100, 0, 8);
    flips   = 0;
    flipped = '{default: 1'b0};
    for (int step = 0; step < 16; step++) begin
      int bit_index;
      int word;
      cycles(int'($urandom_range(100, 220)));
      // Mostly the low tag bits, which turn one pool line into another,
      // and the two parity bits
      case ($urandom_range(3))
        0:       bit_index = 26 + int'($urandom_range(1));
        1:       bit_index = int'($urandom_range(25));
        default: bit_index = int'($urandom_range(2));
      endcase
      // A word is flipped once at most: two flips in one parity group would
      // be a double error, which parity cannot see.
      do
        word = int'($urandom_range(16 * pool_sets - 1));
      while (flipped[word]);
      flipped[word] = 1'b1;
      flip_stored_bit($sformatf("u_bank%0d.u_tag%0d.u_ram", word % 4, (word / 4) % 4),
                      pool_set_base + word / 16, bit_index);
      flips++;
    end
    wait_idle(6000, "random drain");

    csr_read(REG_PARITY, parity_errors);
    $display("random: %0d tag bits flipped, PARITY_ERRORS %0d", flips, parity_errors);
    // Up to two accesses behind the first on the same set can still find the
    // way valid, so one flipped bit counts three times at most.
    if (parity_errors[15:0] == 0 || parity_errors[15:0] > 3 * flips)
      fail($sformatf("PARITY_ERRORS %0d after %0d flipped tag bits", parity_errors[15:0], flips));
    if (parity_errors[31:16] != 0)
      fail($sformatf("PARITY_ERRORS upper half 0x%04h", parity_errors[31:16]));
  endtask

  // ==========================================================================
  // Commands, registers and mode changes
  // ==========================================================================

  task automatic test_modes();
    logic [31:0] status;
    logic [31:0] value;
    int          earlier [256];
    longint      reads_before;
    int          last_cycle_transfers;

    power_on();

    // Register map
    csr_expect(REG_ID, ID_VALUE, "ID");
    csr_expect(REG_ID | 12'h3, ID_VALUE, "ID with address bits [1:0] set");
    csr_expect(REG_COMMAND, 0, "COMMAND reads 0");
    csr_expect(REG_STATUS, ST_CORE_READY, "STATUS after reset");
    csr_expect(REG_PARITY, 0, "PARITY_ERRORS after reset");
    csr_expect(12'h020, 0, "unmapped register");
    csr_expect(REG_RESULT + 12'(4 * 34), 0, "register past the last macro");
    csr_write(REG_ID, 32'hFFFF_FFFF);
    csr_expect(REG_ID, ID_VALUE, "ID after a write");
    csr_write(REG_COMMAND, CMD_INVALIDATE, 4'b1110);
    cycles(20);
    csr_expect(REG_STATUS, ST_CORE_READY, "COMMAND written without byte 0");

    // Lines stay cached
    pool_tags = 2;
    pool_sets = 8;
    warm_pool("modes warm-up");
    reads_before = l2_reads_total;
    warm_pool("modes second pass");
    if (l2_reads_total != reads_before)
      fail($sformatf("%0d L2 reads for lines already cached", l2_reads_total - reads_before));

    // Invalidation under traffic: every request accepted before ready fell
    // completes, and each line is read once more afterwards.
    last_cycle_transfers = 0;
    snapshot_pool(earlier);
    start_generators(GEN_RANDOM, 100, 100, 0, 3);
    cycles(150);
    run_command(CMD_INVALIDATE, 400, status);
    if (status !== (ST_INV_DONE | ST_CORE_READY))
      fail($sformatf("invalidation: STATUS 0x%02h", status));
    if (u_monitor.transfer_before_drop(u_csr.b_cycle - 16, u_csr.b_cycle + 8))
      last_cycle_transfers++;
    cycles(200);
    wait_idle(3000, "invalidation drain");
    warm_pool("after invalidation");
    expect_refetch(earlier, 1, "invalidation");

    // BIST start under traffic
    snapshot_pool(earlier);
    start_generators(GEN_RANDOM, 100, 100, 0, 3);
    cycles(150);
    run_command(CMD_BIST, 2000, status);
    if (status !== (ST_BIST_DONE | ST_CORE_READY))
      fail($sformatf("BIST under traffic: STATUS 0x%02h", status));
    if (u_monitor.transfer_before_drop(u_csr.b_cycle - 16, u_csr.b_cycle + 8))
      last_cycle_transfers++;
    if (last_cycle_transfers == 0)
      fail("C1: no request was taken in the cycle before core_req_ready fell for a command");
    cycles(200);
    wait_idle(3000, "BIST drain");
    warm_pool("after BIST");
    expect_refetch(earlier, 1, "BIST start");

    test_inval_waits_for_credit();

    // Both bits: BIST only, which clears INVALIDATE_DONE
    run_command(CMD_BIST | CMD_INVALIDATE, 2000, status);
    if (status !== (ST_BIST_DONE | ST_CORE_READY))
      fail($sformatf("both command bits: STATUS 0x%02h", status));
    csr_read(REG_BIST_CYCLES, value);
    if (value == 0)
      fail("both command bits: BIST_CYCLES 0");

    // An invalidation leaves the BIST results
    run_command(CMD_INVALIDATE, 400, status);
    csr_expect(REG_BIST_CYCLES, value, "BIST_CYCLES after an invalidation");
    warm_pool("after the last command");

    test_command_behind_request(CMD_INVALIDATE);
    test_command_behind_request(CMD_BIST);
  endtask

  // ==========================================================================
  // Invalidation with a core that withholds credits (M1)
  // ==========================================================================

  // Core 1 withholds credits with a multicast pending: a miss whose fill
  // takes 300 cycles, then hits, of which the port takes the first three.
  // The case once held the invalidation busy until core 1 returned a
  // credit. With the request limit equal to the credits core 1 holds a
  // credit for every line it waits for, so the invalidation must end while
  // core 1 still withholds, with every taken line sent to it. The slow fill
  // keeps the command busy, so a BIST write meanwhile must be ignored. The
  // next read of the missed line must miss.
  task automatic test_inval_waits_for_credit();
    localparam int FILL_DELAY = 300;
    logic [33:0] missed;
    logic [31:0] status;
    logic [31:0] value;
    longint      taken;
    longint      held;
    longint      sent;
    int          reads;

    l2_delay_min = FILL_DELAY;
    l2_delay_max = FILL_DELAY;
    cycles(consume_max[1] + 8);
    credit_hold[1] = 1'b1;
    taken  = requests[1];
    held   = lines[1];
    missed = make_addr(1, 60, 9000);
    push_directed(1, missed, -1);
    for (int i = 0; i < 5; i++)
      push_directed(1, pool_addr(i % BANKS, i), -1);
    cycles(100);
    if (requests[1] - taken != REQUEST_LIMIT || lines[1] - held != REQUEST_LIMIT - 1)
      fail($sformatf("M1: core 1 had %0d of 6 requests taken and %0d lines before the command, expected %0d and %0d",
                     requests[1] - taken, lines[1] - held, REQUEST_LIMIT, REQUEST_LIMIT - 1));

    csr_write(REG_COMMAND, CMD_INVALIDATE);
    cycles(10);
    csr_write(REG_COMMAND, CMD_BIST);
    csr_read(REG_STATUS, value);
    if (value !== (ST_BUSY | ST_CORE_READY))
      fail($sformatf("invalidation waiting for the fill of core 1's miss: STATUS 0x%02h", value));
    run_command(0, 400, status);
    if (status !== (ST_INV_DONE | ST_CORE_READY))
      fail($sformatf("BIST written during an invalidation: STATUS 0x%02h", status));
    sent = lines[1] - held;
    if (sent != REQUEST_LIMIT || requests[1] - taken != REQUEST_LIMIT)
      fail($sformatf("M1: invalidation ended with core 1 withholding, %0d of its %0d taken requests answered and %0d taken in all",
                     sent, REQUEST_LIMIT, requests[1] - taken));
    cycles(60);
    csr_expect(REG_STATUS, ST_INV_DONE | ST_CORE_READY, "no command after an ignored one");

    l2_delay_min = 10;
    l2_delay_max = 60;
    credit_hold[1] = 1'b0;
    wait_idle(3000, "M1 release");
    reads = reads_of(missed);
    push_directed(0, missed, -1);
    wait_idle(2000, "M1 read after the invalidation");
    if (reads_of(missed) != reads + 1)
      fail($sformatf("M1: read of 0x%09h after the invalidation caused %0d L2 reads, expected 1",
                     missed, reads_of(missed) - reads));
    $display("inval_waits_for_credit: invalidation ended with core 1 withholding and %0d of %0d lines sent to it",
             sent, REQUEST_LIMIT);
  endtask

  // ==========================================================================
  // A command right behind an accepted request (C1, V3)
  // ==========================================================================

  longint accept_edge     [CORES];
  longint ready_drop_edge [CORES];
  bit     ready_before    [CORES];

  // Edges of each core's last request transfer and of the last fall of its
  // core_req_ready, as seen at the port
  always @(negedge clk)
    for (int core = 0; core < CORES; core++) begin
      if (core_req_valid[core] && core_req_ready[core])
        accept_edge[core] = cycle + 1;
      if (ready_before[core] && !core_req_ready[core])
        ready_drop_edge[core] = cycle + 1;
      ready_before[core] = core_req_ready[core];
    end

  // Returns just after a rising edge, when the bench drives its inputs
  task automatic wait_drive(longint at);
    while (cycle < at) begin
      @(posedge clk);
      #(drive_delay);
    end
  endtask

  // Far bank of a core for its index-th request, the farthest first, so
  // that two requests from every core pass every request stage and every
  // far pair's valid
  function automatic int far_bank(int core, int index);
    int banks [$];
    for (int distance = BANKS - 1; distance >= 2; distance--)
      for (int bank = 0; bank < BANKS; bank++)
        if (core / 2 - bank == distance || bank - core / 2 == distance)
          banks.push_back(bank);
    return banks[index % banks.size()];
  endfunction

  task automatic push_far_pairs();
    for (int line = 0; line < 2; line++)
      for (int core = 0; core < CORES; core++)
        push_directed(core, pool_addr(far_bank(core, line), line), -1);
  endtask

  // Writes COMMAND on a fixed clk_ctrl phase while every core sends two
  // hits to its far banks, the first pushed push_at cycles after the phase
  // (none when negative). The drop of core_req_ready follows at a fixed
  // offset, so the pushes can be placed against it.
  task automatic command_round(logic [31:0] bits, int push_at, output logic [31:0] status,
                               output longint drop_offset, output bit placed);
    bit     done;
    longint start;
    longint reads_before;

    push_far_pairs();
    wait_idle(2000, "lines for the far pairs");
    reads_before = l2_reads_total;

    u_csr.ctrl_edge();
    start = cycle;
    fork
      u_csr.write(REG_COMMAND, bits, 4'hF, 2, done);
      if (push_at >= 0) begin
        wait_drive(start + push_at);
        push_far_pairs();
      end
    join
    settle_status(900, status);

    drop_offset = ready_drop_edge[0] - start;
    placed      = push_at >= 0;
    for (int core = 0; core < CORES; core++)
      placed &= ready_drop_edge[core] > start
                && accept_edge[core] == ready_drop_edge[core] - 1;
    if (placed) begin
      for (int core = 0; core < CORES; core++)
        if (scoreboard.count(core) != 0)
          fail($sformatf("command 0x%0h: core %0d's request taken at edge %0d, the last before core_req_ready fell, still unanswered when BUSY fell",
                         bits, core, accept_edge[core]));
      if (l2_reads_total != reads_before)
        fail($sformatf("command 0x%0h: %0d L2 reads for cached lines requested just before core_req_ready fell",
                       bits, l2_reads_total - reads_before));
    end
    wait_idle(2000, "requests behind a command");
  endtask

  task automatic test_command_behind_request(logic [31:0] bits);
    logic [31:0] status;
    logic [31:0] expected;
    longint      drop_offset;
    bit          placed;
    int          deltas [5] = '{0, -1, 1, -2, 2};

    stop_generators();
    expected = (bits == CMD_BIST ? ST_BIST_DONE : ST_INV_DONE) | ST_CORE_READY;
    command_round(CMD_INVALIDATE, -1, status, drop_offset, placed);
    placed = 1'b0;
    foreach (deltas[i]) begin
      command_round(bits, int'(drop_offset) - 4 + deltas[i], status, drop_offset, placed);
      if (status !== expected)
        fail($sformatf("command 0x%0h behind a request: STATUS 0x%02h, expected 0x%02h",
                       bits, status, expected));
      if (placed) begin
        $display("modes: command 0x%0h, a request of every core to a far bank taken at edge %0d, core_req_ready low from edge %0d",
                 bits, accept_edge[0], ready_drop_edge[0]);
        break;
      end
    end
    if (!placed)
      fail($sformatf("command 0x%0h: no request was taken in the cycle before core_req_ready fell",
                     bits));
  endtask

  // ==========================================================================
  // Merges (R1)
  // ==========================================================================

  task automatic test_merge();
    logic [33:0] line;
    logic [33:0] other;

    power_on();
    l2_delay_min = 80;
    l2_delay_max = 120;

    // One core reads a pending line twice, a second core once
    for (int bank = 0; bank < BANKS; bank++) begin
      line  = make_addr(bank, 5 + bank, 300 + bank);
      other = make_addr(bank, 9 + bank, 300 + bank);
      push_directed(2, line, 5);
      push_directed(2, line, 6);
      push_directed(2, other, 7);
      push_directed(3, line, 9);
      wait_idle(3000, "merge");
      if (reads_of(line) != 1)
        fail($sformatf("merge: %0d L2 reads of 0x%09h, expected 1", reads_of(line), line));
      if (reads_of(other) != 1)
        fail($sformatf("merge: %0d L2 reads of 0x%09h behind the waiting request, expected 1",
                       reads_of(other), other));
    end

    // Every core twice on one line, and the same tag twice
    line = make_addr(1, 20, 400);
    for (int core = 0; core < CORES; core++) begin
      push_directed(core, line, 11);
      push_directed(core, line, 11);
    end
    wait_idle(4000, "merge of every core");
    if (reads_of(line) != 1)
      fail($sformatf("merge of every core: %0d L2 reads, expected 1", reads_of(line)));

    // More misses in one bank than it has directory entries
    l2_delay_min = 30;
    l2_delay_max = 60;
    for (int index = 0; index < 20; index++)
      push_directed(index % CORES, make_addr(0, index, 500 + index / 4), -1);
    for (int index = 0; index < 20; index += 3)
      push_directed((index + 5) % CORES, make_addr(0, index, 500 + index / 4), -1);
    wait_idle(6000, "full directory");
    for (int index = 0; index < 20; index++)
      if (reads_of(make_addr(0, index, 500 + index / 4)) != 1)
        fail($sformatf("full directory: %0d L2 reads of line %0d",
                       reads_of(make_addr(0, index, 500 + index / 4)), index));

    // Random merges with short fills
    l2_delay_min = 0;
    l2_delay_max = 20;
    pool_tags    = 3;
    pool_sets    = 2;
    miss_pct     = 40;
    miss_sets    = 2;
    start_generators(GEN_MIXED, 50, 100, 0, 4);
    cycles(1500);
    wait_idle(4000, "random merges");

    test_directory_storm();
    test_fill_in_stage();
  endtask

  // ==========================================================================
  // Requests around a fill in its transport stage
  // ==========================================================================

  longint fill_first_edge;
  bit     fill_second_beat;

  // Edge that samples the first beat of the last L2 fill
  always @(negedge clk)
    if (l2_fill_valid) begin
      if (!fill_second_beat)
        fill_first_edge = cycle + 1;
      fill_second_beat = !fill_second_beat;
    end
    else begin
      fill_second_beat = 1'b0;
    end

  // Core 0 misses a line of bank 3, and once the L2 returns it a second
  // request reads the line at each offset from 0 to 23 cycles after the
  // fill's first beat: from core 6, which merges into the open entry or
  // hits behind the fill, and from core 0 with another tag, which waits for
  // the entry to close or hits. Some offset reaches the directory while the
  // fill is in its stage between the staging unit and the bank. Every line
  // must be read from the L2 once and reach both requests.
  task automatic test_fill_in_stage();
    localparam int OFFSETS = 24;
    logic [33:0] line;
    longint      offset;
    longint      earliest [2];
    longint      latest [2];
    int          second_core;

    l2_delay_min = 20;
    l2_delay_max = 20;
    earliest     = '{1000, 1000};
    latest       = '{-1000, -1000};
    for (int round = 0; round < 2 * OFFSETS; round++) begin
      line        = make_addr(3, 40 + round % 8, 900 + round);
      second_core = (round < OFFSETS) ? 6 : 0;
      push_directed(0, line, 1);
      while (reads_of(line) == 0)
        @(negedge clk);
      @(posedge l2_fill_valid);
      wait_drive(cycle + round % OFFSETS);
      push_directed(second_core, line, 2);
      do
        @(negedge clk);
      while (accept_edge[second_core] <= fill_first_edge);
      offset = accept_edge[second_core] - fill_first_edge;
      if (offset < earliest[round / OFFSETS])
        earliest[round / OFFSETS] = offset;
      if (offset > latest[round / OFFSETS])
        latest[round / OFFSETS] = offset;
      wait_idle(1000, "fill in stage");
      if (reads_of(line) != 1)
        fail($sformatf("fill in stage, core %0d taken %0d edges after the fill: %0d L2 reads of 0x%09h, expected 1",
                       second_core, offset, reads_of(line), line));
    end
    $display("fill_in_stage: core 6 taken %0d to %0d and core 0 %0d to %0d edges after the fill's first beat",
             earliest[0], latest[0], earliest[1], latest[1]);
  endtask

  // Each core keeps one miss to a new line of bank 3 outstanding while the L2
  // takes one read every 32 cycles, so most of the directory waits to send.
  // Every waiting read must get its turn. A miss that waits for half of the
  // storm has been passed over by dozens of reads from its own bank.
  task automatic test_directory_storm();
    localparam int STORM_CYCLES = 3000;
    int     next [CORES];
    int     misses;
    longint start;

    l2_ready_period = 32;
    l2_delay_min    = 0;
    l2_delay_max    = 4;
    latency_worst   = 0;
    next            = '{default: 0};
    misses          = 0;
    start           = cycle;
    while (cycle - start < STORM_CYCLES) begin
      for (int core = 0; core < CORES; core++)
        if (scoreboard.count(core) == 0 && directed[core].size() == 0 && !core_req_valid[core]) begin
          push_directed(core, make_addr(3, (next[core] * CORES + core) % 64,
                                        7000 + (next[core] * CORES + core) / 64), -1);
          next[core]++;
          misses++;
        end
      cycles(1);
    end
    wait_idle(4000, "directory storm");
    l2_ready_period = 0;

    $display("merge: %0d misses to bank 3 in %0d cycles, longest wait %0d cycles",
             misses, STORM_CYCLES, latency_worst);
    if (latency_worst > STORM_CYCLES / 2)
      fail($sformatf("directory storm: a miss waited %0d cycles of a %0d-cycle storm",
                     latency_worst, STORM_CYCLES));
  endtask

  // ==========================================================================
  // One core without credits (R7, C5)
  // ==========================================================================

  task automatic measure_others(int window, output longint others);
    longint earlier [CORES];
    for (int core = 1; core < CORES; core++)
      earlier[core] = lines[core];
    cycles(window);
    others = 0;
    for (int core = 1; core < CORES; core++)
      others += lines[core] - earlier[core];
  endtask

  task automatic test_credit_stall();
    longint baseline;
    longint stalled;

    power_on();
    pool_tags    = 2;
    pool_sets    = 32;
    l2_delay_min = 10;
    l2_delay_max = 40;
    miss_pct     = 10;
    warm_pool("stall warm-up");

    // Without the stall
    start_generators(GEN_MIXED, 100, 100, 1, 3);
    cycles(200);
    measure_others(500, baseline);

    // Core 0 keeps four hits per bank and stops returning credits (C5)
    gen_mode[0]    = GEN_IDLE;
    credit_hold[0] = 1'b1;
    for (int bank = 0; bank < BANKS; bank++)
      for (int i = 0; i < 4; i++)
        push_directed(0, pool_addr(bank, i), -1);
    measure_others(500, stalled);
    $display("credit_stall: others %0d lines in 500 cycles, %0d with core 0 holding 4 hits per bank",
             baseline, stalled);
    if (stalled * 10 < baseline * 9)
      fail($sformatf("C5: other cores fell from %0d to %0d lines", baseline, stalled));
    credit_hold[0] = 1'b0;
    cycles(200);

    // Core 0 streams hits and misses and withholds credits for 500 cycles (R7)
    gen_mode[0]    = GEN_MIXED;
    credit_hold[0] = 1'b1;
    measure_others(500, stalled);
    $display("credit_stall: others %0d lines in 500 cycles with core 0 streaming", stalled);
    if (stalled * 10 < baseline * 9)
      fail($sformatf("R7: other cores fell from %0d to %0d lines", baseline, stalled));
    credit_hold[0] = 1'b0;
    wait_idle(6000, "stall drain");

    test_multicast_pass();
    test_request_limit_ready();

    // The sign-off bench takes twelve runs, so the credit tests of
    // findings F1 and F3 run here as well as on their own
    test_last_entry_credit_spent_by_multicast();
    test_claim_returned_on_miss();
  endtask

  // Core 0 spends three credits, then sends a miss and a hit, moved a cycle
  // later in each round. Under a limit of one request more than the
  // credits the hit could take the last credit while the multicast of the
  // miss waited, and a later multicast had to pass the blocked one
  // (Specification, section 7). With the limit equal to the credits the
  // port holds the hit back, so the miss keeps the last credit and its
  // multicast is not blocked. Core 1's line must still not wait for core 0
  // (Interface, section 8), and core 0 must receive the miss while it
  // withholds.
  task automatic test_multicast_pass();
    logic [33:0] blocked;
    logic [33:0] passing;
    longint      received;
    longint      taken;
    longint      held;
    int          waited;

    l2_ready_pct = 100;
    l2_delay_min = 20;
    l2_delay_max = 20;
    for (int offset = 20; offset < 50; offset++) begin
      blocked = make_addr(0, 61, 6000 + offset);
      passing = make_addr(2, 62, 6000 + offset);

      // Three of core 0's four credits spent, once the last is back
      cycles(10);
      credit_hold[0] = 1'b1;
      taken = requests[0];
      held  = lines[0];
      for (int bank = 1; bank < BANKS; bank++)
        push_directed(0, pool_addr(bank, offset), -1);
      cycles(60);

      // Its miss, then the hit that takes the last credit
      push_directed(0, blocked, -1);
      cycles(offset);
      push_directed(0, pool_addr(0, offset), -1);
      cycles(60);

      // Core 1's line must not wait for core 0. The L2 answers in 20
      // cycles, so 400 is many times the miss path with nothing else queued.
      received = lines[1];
      push_directed(1, passing, -1);
      waited = 0;
      while (lines[1] == received && waited < 400) begin
        cycles(1);
        waited++;
      end
      if (lines[1] == received)
        fail($sformatf("R7 pass: core 1's line 0x%09h waited %0d cycles behind core 0 without credits (hit %0d cycles after the miss)",
                       passing, waited, offset));
      if (requests[0] - taken != REQUEST_LIMIT || lines[0] - held != LINE_CREDITS)
        fail($sformatf("R7 pass: core 0 had %0d of 5 requests taken and %0d lines while withholding, expected %0d and %0d (hit %0d cycles after the miss)",
                       requests[0] - taken, lines[0] - held, REQUEST_LIMIT, LINE_CREDITS, offset));
      credit_hold[0] = 1'b0;
      wait_idle(4000, "multicast pass");
    end
  endtask

  // ==========================================================================
  // Staging buffer under full-rate fills (R8)
  // ==========================================================================

  task automatic test_staging();
    longint back_to_back;

    power_on();
    pool_tags = 2;
    pool_sets = 16;
    warm_pool("staging warm-up");

    // Fills come in bursts at the full L2 rate, waiters are shared and some
    // cores take their lines slowly, so slots stay occupied.
    l2_ready_pct  = 100;
    l2_delay_min  = 0;
    l2_delay_max  = 4;
    l2_hold_fills = 1'b1;
    miss_pct      = 50;
    miss_sets     = 32;
    back_to_back  = l2_back_to_back;
    start_generators(GEN_MIXED, 100, 100, 0, 2);
    for (int core = 0; core < CORES; core += 2) begin
      consume_min[core] = 10;
      consume_max[core] = 40;
    end
    cycles(3000);
    wait_idle(6000, "staging drain");
    l2_hold_fills = 1'b0;
    $display("staging: %0d fills, %0d back to back", l2_fills_total, l2_back_to_back - back_to_back);
    if (l2_back_to_back - back_to_back < 50)
      fail($sformatf("staging: only %0d fills back to back", l2_back_to_back - back_to_back));

    test_multicast_hold();
    test_multicast_backlog();
    test_multicast_depth();
  endtask

  // ==========================================================================
  // Staging slots with cores withholding credits (M2)
  // ==========================================================================

  // Each of the cores 1 to withholding keeps its credits and sends
  // REQUEST_LIMIT + 4 misses to lines of its own. A port takes requests only while its core
  // has fewer than REQUEST_LIMIT without a returned credit, so exactly
  // REQUEST_LIMIT are taken and their lines arrive, and nothing waits in
  // staging for the core. Core 0 returns its credits, and every one of its
  // misses and hits must be answered while the others still withhold.
  task automatic staging_round(int withholding, int round);
    localparam int SENT        = REQUEST_LIMIT + 4;
    localparam int FREE_MISSES = 24;
    localparam int FREE_LINES  = FREE_MISSES + FREE_MISSES / 3;
    longint taken [CORES];
    longint held [CORES];
    longint received;
    int     waited;

    // Credits of earlier lines are back first
    cycles(consume_max[0] + 8);
    for (int core = 1; core <= withholding; core++) begin
      credit_hold[core] = 1'b1;
      taken[core]       = requests[core];
      held[core]        = lines[core];
      for (int index = 0; index < SENT; index++)
        push_directed(core, make_addr(index % BANKS, 40 + index / BANKS,
                                      10000 + 256 * round + 16 * core), -1);
    end
    cycles(1000);
    for (int core = 1; core <= withholding; core++)
      if (requests[core] - taken[core] != REQUEST_LIMIT || lines[core] - held[core] != LINE_CREDITS)
        fail($sformatf("%0d withholding: core %0d had %0d of %0d misses taken and %0d lines sent, expected %0d and %0d",
                       withholding, core, requests[core] - taken[core], SENT,
                       lines[core] - held[core], REQUEST_LIMIT, LINE_CREDITS));

    received = lines[0];
    for (int index = 0; index < FREE_MISSES; index++) begin
      push_directed(0, make_addr(index % BANKS, 40 + index / BANKS, 11000 + 256 * round), -1);
      if (index % 3 == 0)
        push_directed(0, pool_addr(index % BANKS, index / BANKS), -1);
    end
    waited = 0;
    while (lines[0] - received < FREE_LINES && waited < 3000) begin
      cycles(1);
      waited++;
    end
    $display("staging_held_by_stalled_core: %0d withholding, core 0 received %0d of %0d lines in %0d cycles, %0d fill credits at the L2",
             withholding, lines[0] - received, FREE_LINES, waited, l2_credits);
    if (lines[0] - received != FREE_LINES)
      fail($sformatf("M2: with %0d cores withholding credits, core 0 received %0d of its %0d misses and hits in %0d cycles (%0d fill credits at the L2)",
                     withholding, lines[0] - received, FREE_LINES, waited, l2_credits));

    for (int core = 1; core <= withholding; core++)
      credit_hold[core] = 1'b0;
    wait_idle(6000, $sformatf("release of %0d withholding cores", withholding));
  endtask

  task automatic test_staging_held_by_stalled_core();
    power_on();
    pool_tags = 1;
    pool_sets = 8;
    warm_pool("hits for the core that returns credits");
    l2_ready_pct = 100;
    l2_delay_min = 5;
    l2_delay_max = 30;
    staging_round(1, 0);
    staging_round(CORES - 1, 1);
  endtask

  // Cores 0 and 1 stream hits, so their ports are busy out of step, and
  // both miss on the same line. When neither port is free as the multicast
  // is armed, both hold credits and are held back from bank lines until the
  // two are free together. A scheduler that never holds splits every such
  // line into two multicasts, one per port.
  task automatic test_multicast_hold();
    localparam int ROUNDS    = 60;
    localparam int JOINT_MIN = ROUNDS / 6;
    logic [33:0] line;
    int          joint;

    l2_ready_pct = 100;
    l2_delay_min = 20;
    l2_delay_max = 27;
    for (int core = 0; core < 2; core++) begin
      gen_mode[core]     = GEN_STREAM;
      gen_rate_pct[core] = 100;
      consume_min[core]  = 0;
      consume_max[core]  = 1;
    end
    cycles(100);
    for (int round = 0; round < ROUNDS; round++) begin
      line = make_addr(round % BANKS, 40 + round % 16, 8000 + round);
      push_directed(0, line, -1);
      push_directed(1, line, -1);
      cycles(60 + int'($urandom_range(7)));
    end
    wait_idle(4000, "multicast hold");

    joint = 0;
    for (int round = 0; round < ROUNDS; round++) begin
      line = make_addr(round % BANKS, 40 + round % 16, 8000 + round);
      if (arrived_at[0][line] == arrived_at[1][line])
        joint++;
    end
    $display("staging: %0d of %0d lines shared by two busy cores reached both together", joint, ROUNDS);
    if (joint < JOINT_MIN)
      fail($sformatf("multicast hold: %0d of %0d shared lines reached both cores together, at least %0d expected",
                     joint, ROUNDS, JOINT_MIN));
  endtask

  // ==========================================================================
  // Waiter lists queued behind slow credit returns
  // ==========================================================================

  // Each core sends its misses with hits between them and returns credits
  // slowly, so its port is often busy and all of its credits are often in
  // use. The cores of each batch miss on the same new lines in varied
  // groups, and the L2 holds the fills and sends them back to back, so
  // that several waiter lists queue at once and some are granted in parts.
  // Every core that asked must receive the line exactly once, each line
  // must be read from the L2 once, and every request must be answered.
  task automatic test_multicast_backlog();
    localparam int BATCHES    = 8;
    localparam int BATCH      = 12;
    localparam int HITS_AFTER = 2;
    logic [33:0]          line;
    logic [CORES-1:0]     mask [BATCH];
    longint               earlier [CORES];
    longint               expected [CORES];
    int                   requests_sent;
    int                   split;
    int                   shared;
    int                   hit_index;

    stop_generators();
    l2_ready_pct  = 100;
    l2_delay_min  = 0;
    l2_delay_max  = 6;
    l2_hold_fills = 1'b1;
    for (int core = 0; core < CORES; core++) begin
      consume_min[core] = 2 + 2 * core;
      consume_max[core] = 12 + 6 * core;
      earlier[core]     = lines[core];
      expected[core]    = 0;
    end

    requests_sent = 0;
    split         = 0;
    shared        = 0;
    hit_index     = 0;
    for (int batch = 0; batch < BATCHES; batch++) begin
      // Two to eight cores per line, core 1 in every other one
      for (int k = 0; k < BATCH; k++) begin
        do
          mask[k] = CORES'($urandom);
        while ($countones(mask[k]) < 2);
        if (k % 2 == 0)
          mask[k][1] = 1'b1;
      end

      for (int k = 0; k < BATCH; k++)
        for (int core = 0; core < CORES; core++)
          if (mask[k][core]) begin
            push_directed(core, make_addr(k % BANKS, 40 + k / BANKS, 14000 + 16 * batch), -1);
            for (int i = 0; i < HITS_AFTER; i++) begin
              push_directed(core, pool_addr(hit_index % BANKS, hit_index / BANKS), -1);
              hit_index++;
            end
            expected[core] += 1 + HITS_AFTER;
            requests_sent++;
          end
      wait_idle(8000, $sformatf("multicast backlog, batch %0d", batch));

      for (int k = 0; k < BATCH; k++) begin
        longint first;
        bit     parts;
        line  = make_addr(k % BANKS, 40 + k / BANKS, 14000 + 16 * batch);
        first = -1;
        parts = 1'b0;
        if (reads_of(line) != 1)
          fail($sformatf("multicast backlog: line 0x%09h read %0d times from the L2, expected once",
                         line, reads_of(line)));
        for (int core = 0; core < CORES; core++)
          if (mask[k][core]) begin
            if (!arrived_at[core].exists(line))
              fail($sformatf("multicast backlog: core %0d never received line 0x%09h", core, line));
            else if (first < 0)
              first = arrived_at[core][line];
            else if (arrived_at[core][line] != first)
              parts = 1'b1;
          end
        split += parts;
      end
      shared += BATCH;
    end
    l2_hold_fills = 1'b0;
    l2_delay_min  = 10;
    l2_delay_max  = 60;

    for (int core = 0; core < CORES; core++) begin
      consume_min[core] = 1;
      consume_max[core] = 3;
      if (lines[core] - earlier[core] != expected[core])
        fail($sformatf("multicast backlog: core %0d received %0d lines, expected %0d",
                       core, lines[core] - earlier[core], expected[core]));
    end
    $display("staging: %0d requests for %0d lines shared under slow credit returns, %0d lines reached their cores in more than one cycle",
             requests_sent, shared, split);
  endtask

  // ==========================================================================
  // Waiter lists queued behind busy ports
  // ==========================================================================

  localparam int DEPTH_FIRST_TAG = 20000;

  function automatic logic [33:0] depth_line(int index);
    return make_addr(index % BANKS, 32 + (index / BANKS) % 32, DEPTH_FIRST_TAG + index / 128);
  endfunction

  function automatic bit depth_miss(logic [33:0] addr);
    return int'(addr[33:8]) >= DEPTH_FIRST_TAG;
  endfunction

  // Requests of one core that are outstanding, presented or queued to send,
  // counting either the section's misses or its hits
  function automatic int depth_requests(int core, bit misses);
    int total;
    total = 0;
    foreach (scoreboard.pending[core][i])
      total += int'(depth_miss(scoreboard.pending[core][i].addr) == misses);
    foreach (directed[core][i])
      total += int'(depth_miss(directed[core][i].addr) == misses);
    if (core_req_valid[core] && depth_miss(core_req_addr[core*34 +: 34]) == misses)
      total++;
    return total;
  endfunction

  // Every core keeps two misses to lines of its own and two hits in flight
  // and returns each credit at once. Every waiter list then names one core,
  // whose port is often busy with its own hits, so multicasts wait for
  // their ports while fill writes arrive every 4 cycles, and the misses of
  // the cores gather in the multicast queue. Every request must
  // be answered within the drain and every line read once.
  task automatic test_multicast_depth();
    localparam int CYCLES      = 1500;
    localparam int MISSES_HELD = 2;
    localparam int HITS_HELD   = REQUEST_LIMIT - MISSES_HELD;
    longint earlier [CORES];
    longint sent [CORES];
    longint sent_total;
    int     misses_sent;

    stop_generators();
    l2_ready_pct  = 100;
    l2_delay_min  = 0;
    l2_delay_max  = 4;
    l2_hold_fills = 1'b0;
    for (int core = 0; core < CORES; core++) begin
      consume_min[core] = 0;
      consume_max[core] = 1;
      earlier[core]     = lines[core];
      sent[core]        = 0;
    end

    misses_sent = 0;
    repeat (CYCLES) begin
      for (int core = 0; core < CORES; core++) begin
        if (directed[core].size() != 0)
          continue;
        if (depth_requests(core, 1'b1) < MISSES_HELD) begin
          push_directed(core, depth_line(misses_sent), -1);
          misses_sent++;
          sent[core]++;
        end
        else if (depth_requests(core, 1'b0) < HITS_HELD) begin
          push_directed(core, pool_addr(random_range(0, BANKS - 1),
                                        random_range(0, pool_sets * pool_tags - 1)), -1);
          sent[core]++;
        end
      end
      cycles(1);
    end
    wait_idle(4000, "multicast depth");
    l2_delay_min = 10;
    l2_delay_max = 60;

    for (int index = 0; index < misses_sent; index++)
      if (reads_of(depth_line(index)) != 1) begin
        fail($sformatf("multicast depth: line 0x%09h read %0d times from the L2, expected once",
                       depth_line(index), reads_of(depth_line(index))));
        break;
      end
    sent_total = 0;
    for (int core = 0; core < CORES; core++) begin
      consume_min[core] = 1;
      consume_max[core] = 3;
      sent_total       += sent[core];
      if (lines[core] - earlier[core] != sent[core])
        fail($sformatf("multicast depth: core %0d received %0d lines, expected %0d",
                       core, lines[core] - earlier[core], sent[core]));
    end
    $display("staging: %0d misses to lines of one core each among %0d requests behind busy ports",
             misses_sent, sent_total);
  endtask

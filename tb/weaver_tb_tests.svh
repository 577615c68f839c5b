// ============================================================================
// weaver_tb_tests.svh : test helpers, workload, latency and BIST runs
// ============================================================================

  // ==========================================================================
  // Registers
  // ==========================================================================

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_COMMAND     = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_BIST_CYCLES = 12'h00C;
  localparam logic [11:0] REG_FAIL_LO     = 12'h010;
  localparam logic [11:0] REG_FAIL_HI     = 12'h014;
  localparam logic [11:0] REG_PARITY      = 12'h018;
  localparam logic [11:0] REG_RESULT      = 12'h100;

  localparam logic [31:0] ID_VALUE        = 32'h5747_4331;

  localparam logic [31:0] ST_BUSY         = 32'h01;
  localparam logic [31:0] ST_INV_DONE     = 32'h02;
  localparam logic [31:0] ST_BIST_DONE    = 32'h04;
  localparam logic [31:0] ST_BIST_FAIL    = 32'h08;
  localparam logic [31:0] ST_ABORTED      = 32'h10;
  localparam logic [31:0] ST_CORE_READY   = 32'h20;

  localparam logic [31:0] CMD_INVALIDATE  = 32'h1;
  localparam logic [31:0] CMD_BIST        = 32'h2;

  localparam int BIST_LIMIT               = 8000;
  localparam int LATENCY_LIMIT            = 14;
  localparam int LATENCY_SPECIFIED        = 12;
  localparam int LATENCY_NEAR_SPECIFIED   = 11;

  longint window_start_ns;
  longint window_end_ns;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // Tests act on the falling edge, between the bench's drives and samples
  task automatic cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic wait_cycle(longint at);
    while (cycle < at)
      @(negedge clk);
  endtask

  // Resets are scheduled through the package so that every process sees the
  // same edges; length is in clk cycles.
  task automatic core_reset(int length, int delay = 1);
    core_reset_from = cycle + delay;
    core_reset_to   = core_reset_from + length;
  endtask

  task automatic ctrl_reset(int length, int delay = 1);
    ctrl_reset_from = cycle + delay;
    ctrl_reset_to   = ctrl_reset_from + length;
  endtask

  // Every core_req_ready has been high since rst_n last ended. They need
  // not be high together, since a full skid buffer drops one under traffic.
  task automatic wait_core_ready(int limit = 200);
    int waited;
    waited = 0;
    forever begin
      bit all_seen;
      all_seen = !core_reset_at(cycle) && u_monitor.core_high_since >= 0;
      for (int core = 0; core < CORES; core++)
        all_seen &= u_monitor.ready_seen[core];
      if (all_seen)
        return;
      @(negedge clk);
      if (++waited > limit) begin
        fail($sformatf("core_req_ready 0x%02h, not every port ready %0d cycles after rst_n",
                       core_req_ready, limit));
        return;
      end
    end
  endtask

  task automatic power_on();
    wait_cycle(core_reset_to > ctrl_reset_to ? core_reset_to : ctrl_reset_to);
    wait_core_ready();
  endtask

  // A transfer that ends without its handshakes was cut by ctrl_rst_n, and
  // one that hangs fails in the master, so the wrappers ignore the flag.
  task automatic csr_read(logic [11:0] addr, output logic [31:0] data);
    bit done;
    u_csr.read(addr, data, done);
  endtask

  task automatic csr_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    bit done;
    u_csr.write(addr, data, strb, 3, done);
  endtask

  task automatic csr_expect(logic [11:0] addr, logic [31:0] expected, string what,
                            logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    csr_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                     what, addr, data, expected, mask));
  endtask

  function automatic void stop_generators();
    for (int core = 0; core < CORES; core++)
      gen_mode[core] = GEN_IDLE;
  endfunction

  // Every accepted request answered, every fill credit back
  task automatic wait_idle(int limit, string what);
    int      waited;
    int      core;
    request_t entry;
    waited = 0;
    stop_generators();
    while (scoreboard.outstanding() != 0 || directed_left() != 0 || core_req_valid != 0) begin
      @(negedge clk);
      if (++waited > limit) begin
        void'(scoreboard.oldest(core, entry));
        fail($sformatf("%s: %0d requests unanswered after %0d cycles, oldest core %0d tag %0d line 0x%09h accepted at %0d",
                       what, scoreboard.outstanding(), limit, core, entry.tag, entry.addr,
                       entry.accepted_at));
        return;
      end
    end
    waited = 0;
    while (l2_outstanding != 0 || l2_credits != FILL_CREDITS) begin
      @(negedge clk);
      if (++waited > 300) begin
        fail($sformatf("%s: %0d L2 reads outstanding and %0d of %0d fill credits back",
                       what, l2_outstanding, l2_credits, FILL_CREDITS));
        return;
      end
    end
  endtask

  // One read of every pool line, spread over the cores
  task automatic warm_pool(string what);
    int index;
    index = 0;
    for (int bank = 0; bank < pool_banks; bank++)
      for (int line = 0; line < pool_sets * pool_tags; line++) begin
        push_directed(index % CORES, pool_addr(bank, line), -1);
        index++;
      end
    wait_idle(20000, what);
  endtask

  // Writes a command and polls STATUS until BUSY falls. Every core_req_ready
  // must stay low from just after the write response until the last STATUS
  // read that still showed BUSY.
  task automatic run_command(logic [31:0] bits, int limit, output logic [31:0] status);
    longint from;
    longint last_busy;
    int     waited;
    csr_write(REG_COMMAND, bits);
    from      = u_csr.b_cycle + 4;
    last_busy = -1;
    waited    = 0;
    forever begin
      csr_read(REG_STATUS, status);
      if (!status[0])
        break;
      last_busy = u_csr.ar_cycle;
      if (++waited > limit) begin
        fail($sformatf("command 0x%0h still busy after %0d status reads", bits, limit));
        break;
      end
      cycles(16);
    end
    if (last_busy - 4 >= from && u_monitor.ready_high_cycles(from, last_busy - 4) != 0)
      fail($sformatf("core_req_ready high in %0d cycles of a command's busy window %0d..%0d",
                     u_monitor.ready_high_cycles(from, last_busy - 4), from, last_busy - 4));
  endtask

  // ==========================================================================
  // Workload
  // ==========================================================================

  task automatic test_workload();
    longint refused [CORES];
    longint beats [CORES];
    longint start_lines;
    longint reads_before;
    int     figure;

    power_on();
    pool_tags = 2;
    pool_sets = 32;
    warm_pool("workload warm-up");

    reads_before = l2_reads_total;
    for (int core = 0; core < CORES; core++) begin
      gen_mode[core]    = GEN_STREAM;
      consume_min[core] = 1;
      consume_max[core] = 2;
    end
    cycles(400);

    start_lines     = lines_total;
    window_start_ns = longint'($realtime);
    for (int core = 0; core < CORES; core++) begin
      refused[core] = u_monitor.refused[core];
      beats[core]   = u_monitor.beats[core];
    end
    cycles(4000);
    window_end_ns   = longint'($realtime);
    for (int core = 0; core < CORES; core++)
      $display("workload: core %0d port busy %0d%% of cycles, request refused %0d%%", core,
               (u_monitor.beats[core] - beats[core]) / 40, (u_monitor.refused[core] - refused[core]) / 40);
    figure          = int'((lines_total - start_lines) * 1000 / 4000);

    wait_idle(2000, "workload drain");
    if (l2_reads_total != reads_before)
      fail($sformatf("workload: %0d L2 reads while every line was cached",
                     l2_reads_total - reads_before));
    $display("FIGURE lines_per_kcycle %0d", figure);
    $display("FIGURE workload_window_start_ns %0d", window_start_ns);
    $display("FIGURE workload_window_end_ns %0d", window_end_ns);
    if (figure < 980)
      fail($sformatf("workload: %0d lines per 1,000 cycles, below 980", figure));
  endtask

  // ==========================================================================
  // Latency, miss then hit, line credits
  // ==========================================================================

  // A core and a bank two or more banks from its home bank (core / 2) are
  // a far pair, whose request and slot credit cross one more stage
  function automatic bit far_pair(int core, int bank);
    return core / 2 - bank >= 2 || bank - core / 2 >= 2;
  endfunction

  task automatic test_latency();
    int          worst;
    int          near_worst;
    logic [33:0] missed;
    longint      earlier;

    power_on();
    pool_tags = 1;
    pool_sets = 4;
    warm_pool("latency warm-up");

    // One hit at a time from every core to every bank
    worst      = 0;
    near_worst = 0;
    for (int core = 0; core < CORES; core++)
      for (int bank = 0; bank < BANKS; bank++) begin
        push_directed(core, pool_addr(bank, core % 4), -1);
        wait_idle(500, "latency hit");
        if (latency_last[core] > worst)
          worst = latency_last[core];
        if (!far_pair(core, bank) && latency_last[core] > near_worst)
          near_worst = latency_last[core];
        cycles(int'($urandom_range(4)));
      end
    $display("latency: %0d cycles at most on the near pairs", near_worst);
    if (near_worst > LATENCY_NEAR_SPECIFIED)
      fail($sformatf("hit latency %0d cycles on a near pair, specified %0d",
                     near_worst, LATENCY_NEAR_SPECIFIED));

    // The ends of the strip, from each phase of clk_ctrl and of the
    // scheduler's grant loop
    for (int pair = 0; pair < 2; pair++) begin
      int core;
      int bank;
      int pair_worst;
      core       = pair == 0 ? 0 : CORES - 1;
      bank       = pair == 0 ? BANKS - 1 : 0;
      pair_worst = 0;
      for (int round = 0; round < 16; round++) begin
        push_directed(core, pool_addr(bank, round % 4), -1);
        wait_idle(500, "latency of the far pair");
        if (latency_last[core] > pair_worst)
          pair_worst = latency_last[core];
        cycles(round % 8);
      end
      $display("latency: core %0d to bank %0d, %0d cycles at most over 16 hits", core, bank, pair_worst);
      if (pair_worst > worst)
        worst = pair_worst;
    end

    $display("FIGURE hit_latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT)
      fail($sformatf("hit latency %0d cycles, limit %0d", worst, LATENCY_LIMIT));
    if (worst > LATENCY_SPECIFIED)
      fail($sformatf("hit latency %0d cycles, specified %0d", worst, LATENCY_SPECIFIED));

    // A miss then a hit from one core to one bank (C2)
    for (int bank = 0; bank < BANKS; bank++) begin
      missed = make_addr(bank, 40 + bank, 7);
      earlier = l2_reads_total;
      push_directed(bank, missed, -1);
      push_directed(bank, pool_addr(bank, 1), -1);
      push_directed(bank, pool_addr(bank, 2), -1);
      wait_idle(2000, "miss then hit");
      if (reads_of(missed) != 1 || l2_reads_total != earlier + 1)
        fail($sformatf("miss then hit: %0d L2 reads of 0x%09h, %0d in all, expected 1",
                       reads_of(missed), missed, l2_reads_total - earlier));
    end

    // Set contents, replacement order
    test_replacement();
    test_invalid_first();
    test_set_contents();
    test_invalidated_sets();

    // Exactly four line credits per port after that traffic
    for (int core = 0; core < CORES; core += 3) begin
      longint lines_before;
      // Lines received so far are consumed and their credits returned first
      cycles(consume_max[core] + 4);
      credit_hold[core] = 1'b1;
      lines_before = lines[core];
      push_directed(core, make_addr(1, 50, 9 + core), -1);
      for (int i = 0; i < 5; i++)
        push_directed(core, pool_addr(i % BANKS, i % 4), -1);
      cycles(600);
      if (lines[core] - lines_before != LINE_CREDITS)
        fail($sformatf("core %0d holding its credits received %0d lines, expected %0d",
                       core, lines[core] - lines_before, LINE_CREDITS));
      credit_hold[core] = 1'b0;
      wait_idle(2000, "credit release");
      if (lines[core] - lines_before != 6)
        fail($sformatf("core %0d received %0d of 6 lines after returning credits",
                       core, lines[core] - lines_before));
    end

    // Victim choice behind a hit, each point from a reset
    test_victim_order();
  endtask

  // ==========================================================================
  // Set contents and replacement
  // ==========================================================================

  // Reads one line from one core and returns the L2 reads it caused
  task automatic read_line(int core, logic [33:0] addr, output int reads);
    longint earlier;
    earlier = l2_reads_total;
    push_directed(core, addr, -1);
    wait_idle(2000, "single read");
    reads = int'(l2_reads_total - earlier);
  endtask

  // After an invalidation every set of every bank holds one to four lines.
  // No set is full beyond its four ways, so every line must stay cached
  // while the other sets fill and are read.
  task automatic test_set_contents();
    logic [33:0] lines_in_sets [$];
    logic [31:0] status;
    longint      earlier;
    int          index;

    run_command(CMD_INVALIDATE, 400, status);
    index = 0;
    for (int bank = 0; bank < BANKS; bank++)
      for (int set = 0; set < 64; set++)
        for (int line = 0; line <= (set + bank) % 4; line++) begin
          lines_in_sets.push_back(make_addr(bank, set, 2000 + 16 * line + set % 16));
          push_directed(index % CORES, make_addr(bank, set, 2000 + 16 * line + set % 16), -1);
          index++;
        end
    wait_idle(20000, "set fill");

    for (int pass = 0; pass < 2; pass++) begin
      earlier = l2_reads_total;
      lines_in_sets.shuffle();
      foreach (lines_in_sets[i]) begin
        push_directed(index % CORES, lines_in_sets[i], -1);
        index++;
      end
      wait_idle(20000, "set re-read");
      if (l2_reads_total != earlier)
        fail($sformatf("set contents pass %0d: %0d L2 reads for %0d cached lines in sets of one to four",
                       pass, l2_reads_total - earlier, lines_in_sets.size()));
    end
  endtask

  // Every line cached before an invalidation misses on its first read
  // after it. One set of each bank is refilled with its four lines first,
  // and one of them is read just ahead of every other set, so that the
  // set's valid and LRU update is the last one before that read.
  task automatic test_invalidated_sets();
    logic [31:0] status;
    logic [33:0] line_address;
    int          full;
    int          reads;

    run_command(CMD_INVALIDATE, 400, status);
    for (int bank = 0; bank < BANKS; bank++) begin
      full = 3 - bank;

      // The full set, refilled
      for (int line = 0; line < 4; line++) begin
        read_line(line, make_addr(bank, full, 2000 + 16 * line + full % 16), reads);
        if (reads != 1)
          fail($sformatf("invalidated sets bank %0d: %0d L2 reads refilling line %0d of set %0d",
                         bank, reads, line, full));
      end

      // Every other set, each behind a hit in the full set
      for (int set = 0; set < 64; set++)
        if (set != full) begin
          read_line(set % CORES, make_addr(bank, full, 2000 + full % 16), reads);
          if (reads != 0)
            fail($sformatf("invalidated sets bank %0d: line 0 of the full set %0d missed before set %0d",
                           bank, full, set));
          line_address = make_addr(bank, set, 2000 + set % 16);
          read_line((set + 1) % CORES, line_address, reads);
          if (reads != 1)
            fail($sformatf("invalidated sets bank %0d: %0d L2 reads for line 0x%09h of set %0d, first read after the invalidation",
                           bank, reads, line_address, set));
        end
    end
  endtask

  // A fifth line in a full set replaces one line. A tree pseudo-LRU never
  // picks either of the two lines used last, whichever ways the lines took.
  task automatic test_replacement();
    logic [33:0] set_lines [5];
    int          order [4];
    int          reads;
    int          first_reads;

    for (int bank = 0; bank < BANKS; bank++)
      for (int round = 0; round < 3; round++) begin
        for (int line = 0; line < 5; line++)
          set_lines[line] = make_addr(bank, 28 + round, 3000 + 64 * line + 8 * round + bank);

        // Four fills into an empty set
        for (int line = 0; line < 4; line++) begin
          read_line(line % CORES, set_lines[line], reads);
          if (reads != 1)
            fail($sformatf("replacement bank %0d: %0d L2 reads filling line %0d", bank, reads, line));
        end

        // Every line hits, in a shuffled order
        order = '{0, 1, 2, 3};
        order.shuffle();
        for (int i = 0; i < 4; i++) begin
          read_line(i, set_lines[order[i]], reads);
          if (reads != 0)
            fail($sformatf("replacement bank %0d: line %0d of a full set missed", bank, order[i]));
        end

        // The fifth line, then the two most recent and itself hit
        read_line(4, set_lines[4], reads);
        if (reads != 1)
          fail($sformatf("replacement bank %0d: %0d L2 reads for the fifth line", bank, reads));
        foreach (order[i])
          if (i >= 2) begin
            read_line(5, set_lines[order[i]], reads);
            if (reads != 0)
              fail($sformatf("replacement bank %0d: line %0d, used %0s, was replaced",
                             bank, order[i], i == 3 ? "last" : "second last"));
          end
        read_line(6, set_lines[4], reads);
        if (reads != 0)
          fail($sformatf("replacement bank %0d: the fifth line missed right after its fill", bank));

        // Exactly one of the two older lines was replaced
        read_line(7, set_lines[order[0]], first_reads);
        if (first_reads == 0) begin
          read_line(7, set_lines[order[1]], reads);
          if (reads != 1)
            fail($sformatf("replacement bank %0d: no line was replaced by the fifth", bank));
        end
      end
  endtask

  // Four lines in a set that was empty all stay, whatever the use order,
  // because a fill takes an invalid way before any pseudo-LRU victim. The
  // hits between the fills leave a pseudo-LRU alone pointing at a line.
  task automatic test_invalid_first();
    logic [33:0] set_lines [4];
    int          order [7] = '{0, 1, 2, 0, 2, 1, 3};
    int          reads;

    for (int bank = 0; bank < BANKS; bank++) begin
      for (int line = 0; line < 4; line++)
        set_lines[line] = make_addr(bank, 31, 4000 + 64 * line + bank);
      foreach (order[i]) begin
        read_line(i % CORES, set_lines[order[i]], reads);
        if (reads != (i < 3 || i == 6 ? 1 : 0))
          fail($sformatf("invalid first bank %0d: %0d L2 reads at step %0d for line %0d",
                         bank, reads, i, order[i]));
      end
      for (int line = 0; line < 4; line++) begin
        read_line(line, set_lines[line], reads);
        if (reads != 0)
          fail($sformatf("invalid first bank %0d: line %0d of four lost to a fill with a way free",
                         bank, line));
      end
    end
  endtask

  // ==========================================================================
  // BIST
  // ==========================================================================

  localparam int FAULT_DATA_MACRO  = 21;        // bank 2 data beat 1
  localparam int FAULT_STAGE_MACRO = 33;        // staging macro 1

  // March C- length: 10 operations per word, 256 words, two backgrounds,
  // and 9 cycles for each of the 12 element starts
  localparam int MARCH_OPERATIONS  = 10 * 256 * 2;
  localparam int START_CYCLES      = 9;
  localparam int MARCH_CYCLES      = MARCH_OPERATIONS + 12 * START_CYCLES;

  function automatic string macro_path(int macro);
    if (macro >= 32)
      return $sformatf("u_staging.u_stage%0d.u_ram", macro - 32);
    if (macro % 8 < 4)
      return $sformatf("u_bank%0d.u_tag%0d.u_ram", macro / 8, macro % 8);
    return $sformatf("u_bank%0d.u_data%0d.u_ram", macro / 8, macro % 8 - 4);
  endfunction

  function automatic int macro_depth(int macro);
    return (macro < 32 && macro % 8 >= 4) ? 256 : 64;
  endfunction

  function automatic int macro_width(int macro);
    if (macro >= 32)
      return 256;
    return (macro % 8 < 4) ? 28 : 128;
  endfunction

  // One fault in every macro, chosen so that each march element, both
  // backgrounds, the first and the last address all appear as first
  // failures. Returns the MACRO_RESULT value expected for each macro.
  task automatic add_macro_faults(output logic [31:0] expected [34]);
    int    depth;
    int    last;
    int    victim;
    int    bit_index;
    int    element;
    bit    background;
    string path;

    for (int macro = 0; macro < 34; macro++) begin
      depth      = macro_depth(macro);
      last       = depth - 1;
      path       = macro_path(macro);
      bit_index  = (2 * macro + 4) % (macro_width(macro) - 2);
      background = 1'b0;
      case (macro % 3)
        0:       victim = last;
        1:       victim = 0;
        default: victim = (37 * macro) % depth;
      endcase
      case (macro % 8)
        // Stuck at 1: the first r0
        0: begin
          add_fault(path, victim, bit_index, 1'b1);
          element = 1;
        end
        // Stuck at 0: the first r1
        1: begin
          add_fault(path, victim, bit_index, 1'b0);
          element = 2;
        end
        // A rise in the word above sets the victim: the first down r0
        2: begin
          victim = (macro % 3 == 0) ? last - 1 : victim % last;
          add_fault(path, victim, bit_index, 1'b1, FAULT_COUPLING, last, 1'b1);
          element = 3;
        end
        // A fall in the word above clears the victim: the first down r1
        3: begin
          victim = (macro % 3 == 0) ? last - 1 : victim % last;
          add_fault(path, victim, bit_index, 1'b0, FAULT_COUPLING, victim + 1, 1'b0);
          element = 4;
        end
        // A fall in the word below sets the victim: the final r0
        4: begin
          victim = (victim == 0) ? last : victim;
          add_fault(path, victim, bit_index, 1'b1, FAULT_COUPLING, 0, 1'b0);
          element = 5;
        end
        // Seen only as the word is read
        5: begin
          add_fault(path, victim, bit_index, 1'b1, FAULT_STUCK_READ);
          element = 1;
        end
        // Seen only as the word is written
        6: begin
          add_fault(path, victim, bit_index, 1'b0, FAULT_STUCK_WRITE);
          element = 2;
        end
        // Two neighbouring bits bridged: only the checkerboard tells them apart
        default: begin
          victim     = victim & ~1;
          add_fault(path, victim, bit_index & ~1, 1'b0, FAULT_BRIDGE);
          element    = 1;
          background = 1'b1;
        end
      endcase
      expected[macro] = {1'b1, 3'd0, background, 3'(element), 16'd0, 8'(victim)};
    end
  endtask

  task automatic bist_expect(string what, logic [31:0] status, logic [31:0] expected);
    if (status !== expected)
      fail($sformatf("%s: STATUS 0x%02h, expected 0x%02h", what, status, expected));
  endtask

  task automatic test_bist();
    logic [31:0] status;
    logic [31:0] clean_cycles;
    logic [31:0] value;
    logic [31:0] expected [34];
    longint      earlier;

    power_on();
    pool_tags = 1;
    pool_sets = 8;
    warm_pool("bist warm-up");

    // Clean run
    run_command(CMD_BIST, 2000, status);
    bist_expect("clean BIST", status, ST_BIST_DONE | ST_CORE_READY);
    csr_read(REG_BIST_CYCLES, clean_cycles);
    $display("FIGURE bist_cycles %0d", clean_cycles);
    if (clean_cycles == 0 || clean_cycles > BIST_LIMIT)
      fail($sformatf("BIST_CYCLES %0d, limit %0d", clean_cycles, BIST_LIMIT));
    if (clean_cycles != MARCH_CYCLES)
      fail($sformatf("BIST_CYCLES %0d, expected %0d operations and %0d cycles per element start, %0d",
                     clean_cycles, MARCH_OPERATIONS, START_CYCLES, MARCH_CYCLES));
    csr_expect(REG_FAIL_LO, 0, "clean BIST fail mask");
    csr_expect(REG_FAIL_HI, 0, "clean BIST fail mask");
    for (int macro = 0; macro < 34; macro += 11)
      csr_expect(REG_RESULT + 12'(4 * macro), 0, $sformatf("clean BIST macro %0d", macro));

    // The march overwrote the macros, so every line is read again
    earlier = l2_reads_total;
    warm_pool("refetch after BIST");
    if (l2_reads_total - earlier != pool_banks * pool_sets * pool_tags)
      fail($sformatf("after BIST %0d L2 reads for %0d cached lines", l2_reads_total - earlier,
                     pool_banks * pool_sets * pool_tags));

    // Stuck bits in one data macro of bank 2 and one staging macro
    add_fault("u_bank2.u_data1.u_ram", 8'h5A, 17, 1'b1);
    add_fault("u_staging.u_stage1.u_ram", 6'h21, 200, 1'b0);
    run_command(CMD_BIST, 2000, status);
    bist_expect("BIST with faults", status, ST_BIST_DONE | ST_BIST_FAIL | ST_CORE_READY);
    csr_expect(REG_FAIL_LO, 32'(1) << FAULT_DATA_MACRO, "fault fail mask low");
    csr_expect(REG_FAIL_HI, 32'h2, "fault fail mask high");
    // Stuck-at-1 shows at the first r0, stuck-at-0 at the first r1
    csr_expect(REG_RESULT + 12'(4 * FAULT_DATA_MACRO), 32'h8100_005A, "data macro result",
               32'h8F00_00FF);
    csr_expect(REG_RESULT + 12'(4 * FAULT_STAGE_MACRO), 32'h8200_0021, "staging macro result",
               32'h8F00_00FF);
    csr_expect(REG_RESULT + 12'(4 * 20), 0, "neighbour of the failing macro");
    csr_expect(REG_RESULT + 12'(4 * 32), 0, "other staging macro");
    clear_faults();

    // ctrl_rst_n after a finished run keeps its results
    ctrl_reset(16);
    cycles(40);
    csr_expect(REG_STATUS, ST_BIST_DONE | ST_BIST_FAIL | ST_CORE_READY, "after ctrl_rst_n");
    csr_expect(REG_FAIL_LO, 32'(1) << FAULT_DATA_MACRO, "fail mask after ctrl_rst_n");

    // rst_n after a finished run clears them
    core_reset(16);
    cycles(40);
    wait_core_ready();
    csr_expect(REG_STATUS, ST_CORE_READY, "after rst_n");
    csr_expect(REG_FAIL_LO, 0, "fail mask after rst_n");
    csr_expect(REG_RESULT + 12'(4 * FAULT_DATA_MACRO), 0, "macro result after rst_n");

    // ctrl_rst_n alone in the middle of a run
    csr_write(REG_COMMAND, CMD_BIST);
    cycles(1500);
    ctrl_reset(16);
    cycles(40);
    csr_read(REG_STATUS, value);
    if (!value[0])
      fail($sformatf("BIST run ended early after ctrl_rst_n, STATUS 0x%02h", value));
    run_command(0, 2000, status);
    bist_expect("BIST run across ctrl_rst_n", status, ST_BIST_DONE | ST_CORE_READY);
    csr_expect(REG_BIST_CYCLES, clean_cycles, "BIST_CYCLES of the run across ctrl_rst_n");

    // A fault in every macro, each result read back in turn
    add_macro_faults(expected);
    run_command(CMD_BIST, 2000, status);
    bist_expect("BIST with a fault in every macro", status,
                ST_BIST_DONE | ST_BIST_FAIL | ST_CORE_READY);
    csr_expect(REG_FAIL_LO, 32'hFFFF_FFFF, "every macro failed, mask low");
    csr_expect(REG_FAIL_HI, 32'h3, "every macro failed, mask high");
    csr_expect(REG_BIST_CYCLES, clean_cycles, "BIST_CYCLES with faults");
    for (int macro = 0; macro < 34; macro++)
      csr_expect(REG_RESULT + 12'(4 * macro), expected[macro],
                 $sformatf("macro %0d (%s) first failure", macro, macro_path(macro)));
    for (int macro = 33; macro >= 0; macro -= 5)
      csr_expect(REG_RESULT + 12'(4 * macro), expected[macro],
                 $sformatf("macro %0d read again", macro));
    clear_faults();

    // Runs cut by both resets, and BIST_START cut at the crossing (F9)
    test_bist_cut_by_both_resets();
    test_bist_start_cut_at_crossing();

    // Functional traffic after the runs
    warm_pool("traffic after BIST");
  endtask

  // Faults given as +fault0=PATH:ADDRESS:BIT:VALUE, +fault1=... are planted
  // as stuck bits, and one BIST run reports every failing macro as read back
  // through the control port. The bench checks only that the mask and the
  // results agree, since the planted set is judged outside it.
  function automatic void plant_fault(string text);
    int    field;
    int    start;
    string parts [4];

    field = 0;
    start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ":") begin
        if (field < 4)
          parts[field] = text.substr(start, i - 1);
        field++;
        start = i + 1;
      end
    if (field != 4 || parts[0].len() == 0 || !(parts[3] == "0" || parts[3] == "1")) begin
      fail($sformatf("fault %s is not PATH:ADDRESS:BIT:VALUE", text));
      return;
    end
    add_fault(parts[0], parts[1].atoi(), parts[2].atoi(), parts[3] == "1");
    $display("BIST PLANT %s address %0d bit %0d stuck at %s", parts[0], parts[1].atoi(),
             parts[2].atoi(), parts[3]);
  endfunction

  task automatic test_bist_planted();
    logic [31:0] status;
    logic [31:0] march_cycles;
    logic [63:0] mask;
    logic [31:0] result;
    string       text;
    int          planted;

    power_on();
    planted = 0;
    while (planted < MAX_FAULTS && $value$plusargs($sformatf("fault%0d=%%s", planted), text)) begin
      plant_fault(text);
      planted++;
    end
    if (planted == 0)
      fail("no fault given (+fault0=PATH:ADDRESS:BIT:VALUE)");

    run_command(CMD_BIST, 2000, status);
    $display("BIST STATUS 0x%02h", status);
    bist_expect("BIST with planted faults", status, ST_BIST_DONE | ST_BIST_FAIL | ST_CORE_READY);
    csr_read(REG_BIST_CYCLES, march_cycles);
    $display("FIGURE bist_cycles %0d", march_cycles);
    csr_read(REG_FAIL_LO, mask[31:0]);
    csr_read(REG_FAIL_HI, mask[63:32]);
    $display("BIST FAIL_MASK 0x%09h", {mask[33:32], mask[31:0]});
    for (int macro = 0; macro < 34; macro++) begin
      csr_read(REG_RESULT + 12'(4 * macro), result);
      if (result[31] !== mask[macro])
        fail($sformatf("macro %0d: MACRO_RESULT 0x%08h disagrees with its fail mask bit %b",
                       macro, result, mask[macro]));
      if (result[31])
        $display("BIST FAIL macro %0d %s address %0d element %0d background %0d", macro,
                 macro_path(macro), result[7:0], result[26:24], result[27]);
    end
    clear_faults();
  endtask

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  task automatic run_test();
    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "bist":         test_bist();
      "bist_planted": test_bist_planted();
      "random":       test_random();
      "modes":        test_modes();
      "merge":        test_merge();
      "fill_in_stage": begin
        power_on();
        test_fill_in_stage();
      end
      "credit_stall": test_credit_stall();
      "staging":      test_staging();
      "staging_held_by_stalled_core":
                      test_staging_held_by_stalled_core();
      "resets":       test_resets();
      "l2_reset":     test_l2_reset();
      "last_entry_credit_spent_by_multicast":
                      test_last_entry_credit_spent_by_multicast();
      "claim_returned_on_miss":
                      test_claim_returned_on_miss();
      "victim_order": test_victim_order();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  task automatic finish_run();
    if (scoreboard.outstanding() != 0)
      fail($sformatf("%0d requests unanswered at the end", scoreboard.outstanding()));
    $display("FIGURE cycles %0d", cycle);
    $display("lines %0d, L2 reads %0d, fills %0d, errors %0d", lines_total, l2_reads_total,
             l2_fills_total, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test=%s: %0d failures", test_name, errors);
    $finish;
  endtask

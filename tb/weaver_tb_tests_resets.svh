// ============================================================================
// weaver_tb_tests_resets.svh : reset runs and the L2 reset run
// ============================================================================

  localparam int CORE_RESET_MIN = 16;
  localparam int CTRL_RESET_MIN = 16;
  localparam int READY_RISE_EDGES = 9;

  // A COMMAND write and its level handshake into the core domain last about
  // this many clk cycles from AWVALID
  localparam int CROSSING_CYCLES = 20;

  bit     axi_stop;
  longint axi_transfers;

  // Reads of ID and of an unmapped address, and writes to that address,
  // alone or together, until told to stop. The master fails a transfer that hangs, so every
  // one must complete while rst_n alone is applied. A transfer that would
  // start during ctrl_rst_n is dropped, so none is left to run beside the
  // test's own access after the reset.
  task automatic axi_traffic();
    logic [31:0] data;
    bit          done;
    while (!axi_stop) begin
      case ($urandom_range(3))
        0: begin
          u_csr.read(REG_ID, data, done, 1'b1);
          if (done && data !== ID_VALUE)
            fail($sformatf("ID reads 0x%08h during traffic", data));
        end
        1: begin
          u_csr.read(12'h020, data, done, 1'b1);
          if (done && data !== 0)
            fail($sformatf("unmapped address 0x020 reads 0x%08h during traffic", data));
        end
        2: begin
          u_csr.write(12'h020, $urandom, 4'hF, 3, done, 1'b1);
        end
        default: begin
          bit read_done;
          // A read alongside a write
          fork
            u_csr.write(12'h020, $urandom, 4'hF, 3, done, 1'b1);
            u_csr.read(REG_ID, data, read_done, 1'b1);
          join
          if (read_done && data !== ID_VALUE)
            fail($sformatf("ID reads 0x%08h alongside a write", data));
        end
      endcase
      if (done)
        axi_transfers++;
    end
  endtask

  // Waits for the reset scheduled last and the ports after it
  task automatic wait_resets_done();
    wait_cycle((core_reset_to > ctrl_reset_to ? core_reset_to : ctrl_reset_to) + 2);
    wait_core_ready();
    u_csr.ctrl_cycles(6);
  endtask

  // Polls STATUS until BUSY falls; returns the last value
  task automatic settle_status(int limit, output logic [31:0] status);
    for (int i = 0; i < limit; i++) begin
      csr_read(REG_STATUS, status);
      if (!status[0])
        return;
      cycles(8);
    end
    fail($sformatf("STATUS still busy (0x%02h) after %0d reads", status, limit));
  endtask

  // First control cycle after ctrl_rst_n: the read is held, then accepted
  task automatic read_as_ctrl_reset_ends(string what);
    logic [31:0] data;
    bit          done;
    wait_cycle(ctrl_reset_to);
    u_csr.read(REG_ID, data, done);
    if (!done || data !== ID_VALUE)
      fail($sformatf("%s: read issued as ctrl_rst_n ended: done %0d, data 0x%08h", what, done, data));
    else if (u_csr.ar_cycle - ctrl_reset_to > 2 * 8)
      fail($sformatf("%s: read issued as ctrl_rst_n ended accepted %0d cycles later", what,
                     u_csr.ar_cycle - ctrl_reset_to));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic test_resets();
    logic [31:0] status;
    longint      transfers;
    longint      lines_before;
    longint      first;
    bit          done;
    int          commands_ran;

    // Power-on from the random start state, both resets at their minimum
    core_reset_to = CORE_RESET_MIN;
    ctrl_reset_to = CTRL_RESET_MIN;
    for (int core = 0; core < CORES; core++)
      push_directed(core, make_addr(core % BANKS, 50 + core, 900), -1);
    power_on();
    if (first_cycle_requests != CORES)
      fail($sformatf("%0d of %0d cores presented a request in the first cycle after power-on",
                     first_cycle_requests, CORES));
    wait_idle(2000, "power-on at the minimum length");
    test_reset_minimums();
    test_reset_clears_state();
    pool_tags = 2;
    pool_sets = 8;
    warm_pool("resets warm-up");

    // rst_n alone at its minimum in mid-traffic, AXI4-Lite busy throughout
    axi_stop      = 1'b0;
    axi_transfers = 0;
    fork
      axi_traffic();
    join_none
    start_generators(GEN_MIXED, 60, 100, 0, 4);
    cycles(int'($urandom_range(150, 250)));
    transfers = axi_transfers;
    first     = first_cycle_requests;
    core_reset(CORE_RESET_MIN);
    wait_cycle(core_reset_to);
    if (axi_transfers == transfers)
      fail("no AXI4-Lite transfer completed while rst_n was applied");
    cycles(2);
    if (first_cycle_requests == first)
      fail("no core presented a request in the first cycle after rst_n");
    wait_resets_done();
    cycles(300);
    wait_idle(4000, "rst_n in mid-traffic");

    // ctrl_rst_n alone: the cache keeps serving
    axi_stop = 1'b1;
    cycles(60);
    start_generators(GEN_MIXED, 60, 100, 0, 4);
    cycles(100);
    ctrl_reset(CTRL_RESET_MIN);
    wait_cycle(ctrl_reset_from + 2);
    lines_before = lines_total;
    wait_cycle(ctrl_reset_to - 1);
    if (lines_total == lines_before)
      fail("no line delivered while ctrl_rst_n alone was applied");
    wait_cycle(ctrl_reset_to);

    read_as_ctrl_reset_ends("ctrl_rst_n in mid-traffic");
    wait_idle(4000, "ctrl_rst_n in mid-traffic");

    // A command written during rst_n is ignored
    core_reset(60);
    cycles(12);
    csr_read(REG_STATUS, status);
    if (status[5])
      fail($sformatf("STATUS 0x%02h shows CORE_READY during rst_n", status));
    csr_write(REG_COMMAND, CMD_INVALIDATE);
    wait_resets_done();
    csr_expect(REG_STATUS, ST_CORE_READY, "COMMAND written during rst_n");

    // Both resets together, and overlapping by a few cycles
    for (int offset = 0; offset < 3; offset++) begin
      axi_stop = 1'b0;
      fork
        axi_traffic();
      join_none
      start_generators(GEN_MIXED, 60, 100, 0, 4);
      cycles(int'($urandom_range(60, 120)));
      core_reset(CORE_RESET_MIN + offset);
      ctrl_reset(CTRL_RESET_MIN, 1 + 5 * offset);
      wait_resets_done();
      axi_stop = 1'b1;
      cycles(200);
      wait_idle(4000, $sformatf("both resets, offset %0d", 5 * offset));
      csr_expect(REG_STATUS, ST_CORE_READY, "after both resets");
    end

    // Each reset in every cycle of a command crossing between the domains
    commands_ran = 0;
    start_generators(GEN_RANDOM, 20, 40, 0, 4);
    for (int offset = 0; offset < 2 * CROSSING_CYCLES; offset++) begin
      bit   use_ctrl;
      logic [31:0] bits;
      use_ctrl = offset % 2 == 1;
      bits     = (offset % 4 == 2) ? CMD_BIST : CMD_INVALIDATE;
      fork
        u_csr.write(REG_COMMAND, bits, 4'hF, offset % 3, done);
        begin
          cycles(offset / 2 + 1);
          if (use_ctrl)
            ctrl_reset(CTRL_RESET_MIN);
          else
            core_reset(CORE_RESET_MIN);
        end
      join
      wait_resets_done();
      settle_status(bits == CMD_BIST ? 900 : 100, status);
      if (status[2:1] != 0)
        commands_ran++;
      if (!use_ctrl && status[3:1] != 0)
        fail($sformatf("rst_n at crossing offset %0d: STATUS 0x%02h after the reset", offset / 2, status));
      // ctrl_rst_n cancels no command whose write response has been received
      if (use_ctrl && done && status[bits == CMD_BIST ? 2 : 1] != 1'b1)
        fail($sformatf("ctrl_rst_n at crossing offset %0d: command 0x%0h acknowledged but not run, STATUS 0x%02h",
                       offset / 2, bits, status));
      cycles(60);
      csr_read(REG_STATUS, status);
      if (status[0])
        fail($sformatf("%s at crossing offset %0d: a command started by itself, STATUS 0x%02h",
                       use_ctrl ? "ctrl_rst_n" : "rst_n", offset / 2, status));
    end
    wait_idle(4000, "crossing sweep");
    $display("resets: %0d of %0d commands cut by a reset still ran", commands_ran, 2 * CROSSING_CYCLES);

    // rst_n alone during a BIST run (R4)
    csr_write(REG_COMMAND, CMD_BIST);
    cycles(1000);
    core_reset(CORE_RESET_MIN);
    wait_resets_done();
    csr_expect(REG_STATUS, ST_ABORTED | ST_CORE_READY, "rst_n during BIST");
    cycles(60);
    csr_expect(REG_STATUS, ST_ABORTED | ST_CORE_READY, "no restart after an aborted BIST");
    ctrl_reset(CTRL_RESET_MIN);
    wait_resets_done();
    csr_expect(REG_STATUS, ST_CORE_READY, "ctrl_rst_n after an aborted BIST");
    warm_pool("after aborted BIST");

    // Resets of random length and overlap from whatever state traffic left
    for (int round = 0; round < 3; round++) begin
      axi_stop = 1'b0;
      fork
        axi_traffic();
      join_none
      start_generators(GEN_MIXED, 30, 100, 0, 6);
      cycles(int'($urandom_range(40, 200)));
      if ($urandom_range(2) != 0)
        core_reset(random_range(CORE_RESET_MIN, CORE_RESET_MIN + 8));
      if ($urandom_range(2) != 0)
        ctrl_reset(random_range(CTRL_RESET_MIN, CTRL_RESET_MIN + 8), random_range(1, 20));
      wait_resets_done();
      axi_stop = 1'b1;
      cycles(150);
      wait_idle(4000, $sformatf("random reset round %0d", round));
    end
    cycles(40);
    test_reset_port_edges();
    $display("resets: core_req_ready rose at most %0d cycles after rst_n", u_monitor.ready_rise_max);
  endtask

  // ==========================================================================
  // Reset edge counts with every port busy (F8)
  // ==========================================================================

  // The monitor judges the counts at every reset of every run. Here each
  // reset comes under full traffic, so that each output is seen high one
  // edge before its count and the counts are shown exact. l2_fill_credit is
  // a one-cycle pulse and is caught in about a third of the resets, so the
  // rounds go on until every output has been seen.
  localparam int EDGE_ROUNDS     = 8;
  localparam int EDGE_ROUNDS_MAX = 64;

  task automatic test_reset_port_edges();
    longint ready_before;
    longint rsp_before;
    longint l2_before;
    longint credit_before;
    longint csr_ready_before;
    longint csr_valid_before;
    longint rise_min;
    longint rise_max;
    logic [31:0] data;
    bit          read_done;
    bit          write_done;
    int          rounds;

    ready_before     = u_monitor.ready_high_before;
    rsp_before       = u_monitor.rsp_high_before;
    l2_before        = u_monitor.l2_req_high_before;
    credit_before    = u_monitor.l2_credit_high_before;
    csr_ready_before = u_monitor.csr_ready_high_before;
    csr_valid_before = u_monitor.csr_valid_high_before;
    u_monitor.ready_rise_min = 1000;
    u_monitor.ready_rise_max = 0;

    // rst_n under hits and misses from seven cores
    miss_pct = 30;
    rounds   = 0;
    for (int round = 0; round < EDGE_ROUNDS_MAX; round++) begin
      if (round >= EDGE_ROUNDS
          && u_monitor.ready_high_before > ready_before && u_monitor.rsp_high_before > rsp_before
          && u_monitor.l2_req_high_before > l2_before && u_monitor.l2_credit_high_before > credit_before)
        break;
      rounds++;
      start_generators(GEN_MIXED, 100, 100, 0, 1);
      // One core in turn sends nothing from the reset before its round on.
      // A busy core holds 4 unpaid requests most of the time, so its ready
      // is low, and the idle port keeps a ready high for the count to be seen.
      gen_mode[round % CORES] = GEN_IDLE;
      cycles(int'($urandom_range(60, 100)));
      core_reset(CORE_RESET_MIN);
      gen_mode[(round + 1) % CORES] = GEN_IDLE;
      wait_resets_done();
    end
    stop_generators();
    cycles(200);
    wait_idle(4000, "reset edges under traffic");
    miss_pct = 10;
    rise_min = u_monitor.ready_rise_min;
    rise_max = u_monitor.ready_rise_max;

    // ctrl_rst_n at each cycle of a read beside a write, so that every
    // ready and both valids are caught high one edge before their counts
    for (int offset = 0; offset < 16; offset++) begin
      fork
        u_csr.write(12'h020, $urandom, 4'hF, 2, write_done);
        u_csr.read(REG_ID, data, read_done);
        begin
          cycles(offset + 1);
          ctrl_reset(CTRL_RESET_MIN);
        end
      join
      wait_resets_done();
    end

    $display("reset_port_edges: high one edge before the count in %0d, %0d, %0d and %0d of %0d rst_n resets (core_req_ready, core_rsp_valid, l2_req_valid, l2_fill_credit)",
             u_monitor.ready_high_before - ready_before, u_monitor.rsp_high_before - rsp_before,
             u_monitor.l2_req_high_before - l2_before, u_monitor.l2_credit_high_before - credit_before,
             rounds);
    $display("reset_port_edges: high one clk_ctrl edge before the count in %0d and %0d of 16 ctrl_rst_n resets (readies, bvalid or rvalid)",
             u_monitor.csr_ready_high_before - csr_ready_before,
             u_monitor.csr_valid_high_before - csr_valid_before);
    $display("reset_port_edges: core_req_ready rose %0d to %0d edges after the first edge with rst_n high",
             rise_min, rise_max);
    if (u_monitor.ready_high_before == ready_before)
      fail($sformatf("reset_port_edges: core_req_ready never high after %0d edges of rst_n low",
                     u_monitor.READY_RESET_EDGES - 1));
    if (u_monitor.rsp_high_before == rsp_before)
      fail($sformatf("reset_port_edges: core_rsp_valid never high after %0d edges of rst_n low",
                     u_monitor.OUTPUT_RESET_EDGES - 1));
    if (u_monitor.l2_req_high_before == l2_before)
      fail($sformatf("reset_port_edges: l2_req_valid never high after %0d edges of rst_n low in %0d resets",
                     u_monitor.OUTPUT_RESET_EDGES - 1, rounds));
    if (u_monitor.l2_credit_high_before == credit_before)
      fail($sformatf("reset_port_edges: l2_fill_credit never high after %0d edges of rst_n low in %0d resets",
                     u_monitor.OUTPUT_RESET_EDGES - 1, rounds));
    if (u_monitor.csr_ready_high_before == csr_ready_before)
      fail($sformatf("reset_port_edges: no AXI4-Lite ready high after %0d clk_ctrl edges of ctrl_rst_n low",
                     u_monitor.CSR_READY_EDGES - 1));
    if (u_monitor.csr_valid_high_before == csr_valid_before)
      fail($sformatf("reset_port_edges: neither bvalid nor rvalid high after %0d clk_ctrl edges of ctrl_rst_n low",
                     u_monitor.CSR_VALID_EDGES - 1));
    if (rise_min != READY_RISE_EDGES || rise_max != READY_RISE_EDGES)
      fail($sformatf("reset_port_edges: core_req_ready rose %0d to %0d edges after rst_n, expected exactly %0d",
                     rise_min, rise_max, READY_RISE_EDGES));
  endtask

  // ==========================================================================
  // State cleared by rst_n
  // ==========================================================================

  // Cores 1 and 6 hold four lines each without returning a credit when
  // rst_n comes, so their ports and the scheduler count no credit left. The
  // reset must invalidate every line and give each port its 4 line credits
  // again, with no request counted against them.
  localparam int CLEARED_LINES = 32;

  task automatic test_reset_clears_state();
    logic [33:0] cached [$];
    longint      earlier;
    longint      lines_before [CORES];
    int          held [2] = '{1, 6};
    int          index;

    // One line in each of 8 sets per bank, cached and read again
    for (int line = 0; line < CLEARED_LINES; line++)
      cached.push_back(make_addr(line % BANKS, 48 + line / BANKS, 5100 + line));
    for (int pass = 0; pass < 2; pass++) begin
      earlier = l2_reads_total;
      foreach (cached[i])
        push_directed((i + pass) % CORES, cached[i], -1);
      wait_idle(4000, "lines to be cleared by rst_n");
      if (l2_reads_total - earlier != (pass == 0 ? CLEARED_LINES : 0))
        fail($sformatf("reset_clears_state: %0d L2 reads for %0d lines in pass %0d before rst_n",
                       l2_reads_total - earlier, CLEARED_LINES, pass));
    end

    // Four lines to each held core, kept. Lines received so far are
    // consumed and their credits returned first.
    cycles(consume_max[held[0]] + consume_max[held[1]] + 4);
    foreach (held[i]) begin
      credit_hold[held[i]] = 1'b1;
      for (int line = 0; line < LINE_CREDITS; line++)
        push_directed(held[i], cached[4 * i + line], -1);
    end
    cycles(300);
    foreach (held[i])
      if (scoreboard.count(held[i]) != 0)
        fail($sformatf("reset_clears_state: core %0d has %0d requests unanswered before rst_n",
                       held[i], scoreboard.count(held[i])));

    core_reset(CORE_RESET_MIN);
    wait_resets_done();

    // Every line misses once, and each held core takes 4 lines on the
    // credits that the reset gave back, then the rest once it returns them
    earlier = l2_reads_total;
    foreach (held[i]) begin
      lines_before[held[i]] = lines[held[i]];
      for (int line = 0; line < LINE_CREDITS + 2; line++)
        push_directed(held[i], cached[(8 * i + 3 * line) % CLEARED_LINES], -1);
    end
    index = 0;
    foreach (cached[i]) begin
      while (index % CORES == held[0] || index % CORES == held[1])
        index++;
      push_directed(index % CORES, cached[i], -1);
      index++;
    end
    cycles(600);
    foreach (held[i])
      if (lines[held[i]] - lines_before[held[i]] != LINE_CREDITS)
        fail($sformatf("reset_clears_state: core %0d received %0d lines after rst_n without returning a credit, expected %0d",
                       held[i], lines[held[i]] - lines_before[held[i]], LINE_CREDITS));
    foreach (held[i])
      credit_hold[held[i]] = 1'b0;
    wait_idle(4000, "reads after rst_n");
    foreach (held[i])
      if (lines[held[i]] - lines_before[held[i]] != LINE_CREDITS + 2)
        fail($sformatf("reset_clears_state: core %0d received %0d of %0d lines after returning its credits",
                       held[i], lines[held[i]] - lines_before[held[i]], LINE_CREDITS + 2));
    if (l2_reads_total - earlier != CLEARED_LINES)
      fail($sformatf("reset_clears_state: %0d L2 reads after rst_n for %0d lines cached before it, expected one each",
                     l2_reads_total - earlier, CLEARED_LINES));
    $display("reset_clears_state: %0d L2 reads for %0d lines cached before rst_n", l2_reads_total - earlier,
             CLEARED_LINES);
  endtask

  // ==========================================================================
  // Resets at their minimum length with data in flight
  // ==========================================================================

  // Traffic until a request has just been taken and staging holds lines.
  // Cores 2 and 5 withhold credits, so the fills of their misses stay in
  // staging, and AXI4-Lite transfers run throughout.
  task automatic load_in_flight(string what);
    int waited;
    axi_stop = 1'b0;
    fork
      axi_traffic();
    join_none
    miss_pct       = 30;
    l2_delay_min   = 4;
    l2_delay_max   = 30;
    start_generators(GEN_MIXED, 100, 100, 0, 4);
    credit_hold[2] = 1'b1;
    credit_hold[5] = 1'b1;
    cycles(int'($urandom_range(150, 250)));
    waited = 0;
    forever begin
      bit taken;
      taken = 1'b0;
      for (int core = 0; core < CORES; core++)
        taken |= accept_edge[core] == cycle;
      if (taken && l2_credits < FILL_CREDITS - 2 && scoreboard.outstanding() > 8)
        break;
      cycles(1);
      if (++waited > 500) begin
        fail($sformatf("%s: no request taken with lines in staging (%0d fill credits at the L2)",
                       what, l2_credits));
        break;
      end
    end
  endtask

  task automatic test_reset_minimums();
    string  what;
    longint first;
    for (int which = 0; which < 3; which++) begin
      bit core_side;
      bit ctrl_side;
      core_side = which != 1;
      ctrl_side = which != 0;
      what      = which == 0 ? "rst_n alone" : which == 1 ? "ctrl_rst_n alone" : "both resets";
      load_in_flight(what);
      $display("resets: %s at the minimum with %0d requests outstanding and %0d staging slots taken",
               what, scoreboard.outstanding(), FILL_CREDITS - l2_credits);

      first = first_cycle_requests;
      if (core_side)
        core_reset(CORE_RESET_MIN);
      if (ctrl_side)
        ctrl_reset(CTRL_RESET_MIN);
      axi_stop = 1'b1;
      if (ctrl_side)
        read_as_ctrl_reset_ends(what);
      else
        wait_cycle(core_reset_to);

      // Cores 2 and 5 take their lines again
      credit_hold[2] = 1'b0;
      credit_hold[5] = 1'b0;
      cycles(2);
      if (core_side && first_cycle_requests - first != CORES)
        fail($sformatf("%s: %0d of %0d cores presented a request in the first cycle after rst_n",
                       what, first_cycle_requests - first, CORES));
      wait_resets_done();
      cycles(200);
      wait_idle(4000, $sformatf("%s at the minimum length", what));
      csr_expect(REG_STATUS, ST_CORE_READY, $sformatf("STATUS after %s", what));
    end
    miss_pct     = 10;
    l2_delay_min = 10;
    l2_delay_max = 60;
  endtask

  // ==========================================================================
  // rst_n with L2 reads outstanding (C3)
  // ==========================================================================

  task automatic test_l2_reset();
    longint   discarded;

    power_on();
    for (int round = 0; round < 4; round++) begin
      // Misses to fresh lines, with fills slow enough to be caught by the reset
      l2_delay_min = round < 2 ? 60 : 0;
      l2_delay_max = round < 2 ? 150 : 12;
      for (int index = 0; index < 24; index++)
        push_directed(index % CORES, make_addr(index % BANKS, index / BANKS, 700 + 8 * round), -1);
      cycles(round < 2 ? 60 : int'($urandom_range(20, 40)));
      discarded = l2_discarded;
      core_reset(CORE_RESET_MIN);
      wait_resets_done();
      if (round < 2 && l2_discarded == discarded)
        fail("l2_reset: no L2 read was outstanding at the reset");

      // The same sets again with other lines: the freed IDs are reused
      for (int index = 0; index < 24; index++)
        push_directed((index + 3) % CORES, make_addr(index % BANKS, index / BANKS, 701 + 8 * round), -1);
      for (int index = 0; index < 24; index += 2)
        push_directed((index + 1) % CORES, make_addr(index % BANKS, index / BANKS, 700 + 8 * round), -1);
      wait_idle(6000, $sformatf("l2_reset round %0d", round));
    end
    $display("l2_reset: %0d L2 reads discarded at resets", l2_discarded);
  endtask

  // ==========================================================================
  // BIST runs cut by both resets and at the crossing (F9)
  // ==========================================================================

  // Both resets for 16 cycles during a march, together or with either one
  // up to 6 cycles ahead. ctrl_rst_n clears the record of the run.
  task automatic test_bist_cut_by_both_resets();
    logic [31:0] status;
    string       ahead;
    for (int lead = -6; lead <= 6; lead++) begin
      ahead = "rst_n";
      if (lead < 0)
        ahead = "ctrl_rst_n";
      csr_write(REG_COMMAND, CMD_BIST);
      cycles(300);
      csr_read(REG_STATUS, status);
      if (!status[0])
        fail($sformatf("bist_cut_by_both_resets: no march going before the resets, STATUS 0x%02h", status));
      if (lead >= 0) begin
        core_reset(CORE_RESET_MIN);
        ctrl_reset(CTRL_RESET_MIN, 1 + lead);
      end
      else begin
        ctrl_reset(CTRL_RESET_MIN);
        core_reset(CORE_RESET_MIN, 1 - lead);
      end
      wait_resets_done();
      csr_expect(REG_STATUS, ST_CORE_READY,
                 $sformatf("bist_cut_by_both_resets, %s ahead by %0d cycles", ahead,
                           lead >= 0 ? lead : -lead));
      cycles(60);
      csr_expect(REG_STATUS, ST_CORE_READY, "no restart after both resets");
    end
    $display("bist_cut_by_both_resets: 13 marches cut, rst_n 6 cycles ahead to ctrl_rst_n 6 cycles ahead");
  endtask

  // rst_n falls 0 to 24 cycles after AWVALID of a BIST_START write. A write
  // taken by the slave at or before the first edge that samples rst_n low
  // is certainly accepted, and once one offset reads as accepted every
  // later one must too.
  task automatic test_bist_start_cut_at_crossing();
    logic [31:0] status;
    bit          done;
    int          accepted;
    int          first_accepted;
    accepted       = 0;
    first_accepted = -1;
    for (int offset = 0; offset <= 24; offset++) begin
      // ctrl_rst_n first, so that an ignored write leaves STATUS at 0x20
      ctrl_reset(CTRL_RESET_MIN);
      wait_resets_done();
      csr_expect(REG_STATUS, ST_CORE_READY, "bist_start_cut_at_crossing, before the write");

      // The master raises AWVALID in the second cycle from a negedge at
      // which no clk_ctrl edge is next
      do
        @(negedge clk);
      while (ctrl_edge_next);
      core_reset(CORE_RESET_MIN, 2 + offset);
      u_csr.write(REG_COMMAND, CMD_BIST, 4'hF, 2, done);
      if (core_reset_from - u_csr.aw_cycle != offset)
        fail($sformatf("bist_start_cut_at_crossing: rst_n fell %0d cycles after AWVALID, meant %0d",
                       core_reset_from - u_csr.aw_cycle, offset));
      if (!done)
        fail($sformatf("bist_start_cut_at_crossing offset %0d: BIST_START write not completed under rst_n",
                       offset));
      wait_resets_done();
      csr_read(REG_STATUS, status);
      if (status == (ST_ABORTED | ST_CORE_READY)) begin
        accepted++;
        if (first_accepted < 0)
          first_accepted = offset;
      end
      else if (status != ST_CORE_READY)
        fail($sformatf("bist_start_cut_at_crossing offset %0d: STATUS 0x%02h, expected 0x30 or 0x20",
                       offset, status));
      else if (u_csr.w_cycle <= core_reset_from + 1)
        fail($sformatf("bist_start_cut_at_crossing offset %0d: STATUS 0x20 for a write taken at edge %0d, no later than the first edge with rst_n low (%0d)",
                       offset, u_csr.w_cycle, core_reset_from + 1));
      else if (first_accepted >= 0)
        fail($sformatf("bist_start_cut_at_crossing offset %0d: STATUS 0x20 although offset %0d read as accepted",
                       offset, first_accepted));
      cycles(60);
      csr_read(REG_STATUS, status);
      if (status[2] || status[0])
        fail($sformatf("bist_start_cut_at_crossing offset %0d: STATUS 0x%02h after the cut", offset, status));
    end
    $display("bist_start_cut_at_crossing: %0d of 25 writes accepted and read as aborted, the first at offset %0d",
             accepted, first_accepted);
  endtask

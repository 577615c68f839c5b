// ============================================================================
// weaver_tb_tests_victim.svh : fill victim against the operations just ahead
// ============================================================================

  localparam int VICTIM_SET        = 12;
  localparam int VICTIM_FILL_DELAY = 20;
  localparam int VICTIM_FIRST      = -2;
  localparam int VICTIM_LAST       = 10;
  localparam int VICTIM_REFETCH    = 200;
  localparam int VICTIM_FLIP_BIT   = 26;

  longint      victim_read_edge [logic [33:0]];
  longint      victim_fill_edge [logic [33:0]];
  logic [33:0] victim_id_addr   [32];
  bit          victim_fill_second;
  int          victim_cases_run;

  // Edges of each line's L2 read transfer and of the first beat of its fill
  always @(negedge clk) begin
    if (l2_req_valid && l2_req_ready) begin
      victim_read_edge[l2_req_addr] = cycle + 1;
      victim_id_addr[l2_req_id]     = l2_req_addr;
    end
    if (l2_fill_valid && !victim_fill_second)
      victim_fill_edge[victim_id_addr[l2_fill_id]] = cycle + 1;
    victim_fill_second = l2_fill_valid && !victim_fill_second;
  end

  // ==========================================================================
  // Pseudo-LRU reference
  // ==========================================================================

  // Ways {0, 1} and {2, 3} sit under the root bit. The root and each pair
  // bit point to the side of the next victim, and turn away from a way at
  // every fill and hit. A fill takes the lowest invalid way first.
  bit tree_valid [4];
  int tree_line  [4];
  bit tree_root;
  bit tree_leaf  [2];
  bit tree_used  [5];

  function automatic void tree_clear();
    for (int way = 0; way < 4; way++) begin
      tree_valid[way] = 1'b0;
      tree_line[way]  = -1;
    end
    tree_root = 1'b0;
    tree_leaf = '{default: 1'b0};
    tree_used = '{default: 1'b0};
  endfunction

  function automatic void tree_touch(int way);
    tree_root          = way < 2;
    tree_leaf[way / 2] = way % 2 == 0;
  endfunction

  function automatic int tree_victim();
    for (int way = 0; way < 4; way++)
      if (!tree_valid[way])
        return way;
    return 2 * int'(tree_root) + int'(tree_leaf[tree_root]);
  endfunction

  function automatic int tree_way(int line);
    for (int way = 0; way < 4; way++)
      if (tree_valid[way] && tree_line[way] == line)
        return way;
    return -1;
  endfunction

  function automatic void tree_fill(int line);
    int way;
    way             = tree_victim();
    tree_valid[way] = 1'b1;
    tree_line[way]  = line;
    tree_used[line] = 1'b1;
    tree_touch(way);
  endfunction

  function automatic void tree_hit(int line);
    tree_touch(tree_way(line));
  endfunction

  function automatic void tree_drop(int line);
    tree_valid[tree_way(line)] = 1'b0;
  endfunction

  // ==========================================================================
  // One point of the sweep
  // ==========================================================================

  // From a fresh reset, one core fills lines 0 to 3 of one set of bank 0,
  // which take ways 0 to 3 and leave way 0 as the pseudo-LRU way. It then
  // misses line 4 and reads line 0 again, transferred offset edges after
  // the edge that samples line 4's first fill beat. The L2 answers every
  // read after the same delay, so line 3's fill gives the lag from read to
  // fill. A read of line 0 that hits is granted ahead of the fill, which
  // must then replace line 2, so a later read of line 0 must hit too.
  task automatic victim_point(int core, int offset, output bit hit, output longint placed);
    string       pair;
    logic [33:0] set_lines [5];
    longint      lag;
    int          line0_reads;
    int          line4_reads;
    int          reads;

    pair = $sformatf("victim order, core %0d to bank 0 (%0s pair), offset %0d", core,
                     far_pair(core, 0) ? "far" : "near", offset);
    for (int line = 0; line < 5; line++)
      set_lines[line] = make_addr(0, VICTIM_SET, 6000 + 64 * line);

    core_reset(CORE_RESET_MIN);
    wait_resets_done();
    victim_read_edge.delete();
    victim_fill_edge.delete();

    // Four fills into the empty set
    for (int line = 0; line < 4; line++) begin
      read_line(core, set_lines[line], reads);
      if (reads != 1)
        fail($sformatf("%s: %0d L2 reads filling line %0d", pair, reads, line));
    end
    lag = victim_fill_edge[set_lines[3]] - victim_read_edge[set_lines[3]];

    // The fifth line, and line 0 around its fill
    line0_reads = reads_of(set_lines[0]);
    line4_reads = reads_of(set_lines[4]);
    push_directed(core, set_lines[4], -1);
    while (!victim_read_edge.exists(set_lines[4]))
      @(negedge clk);

    // A request pushed just after an edge is sampled by the core at the
    // next falling edge, driven after the edge that follows and taken at
    // the one after that.
    wait_drive(victim_read_edge[set_lines[4]] + lag + offset - 2);
    push_directed(core, set_lines[0], -1);
    wait_idle(2000, pair);
    hit    = reads_of(set_lines[0]) == line0_reads;
    placed = accept_edge[core] - victim_fill_edge[set_lines[4]];
    if (reads_of(set_lines[4]) != line4_reads + 1)
      fail($sformatf("%s: %0d L2 reads of line 4, expected 1", pair,
                     reads_of(set_lines[4]) - line4_reads));
    if (placed != offset)
      fail($sformatf("%s: line 0 taken at edge %0d, %0d edges after line 4's first fill beat",
                     pair, accept_edge[core], placed));

    // Line 0 once more from another core
    read_line(3, set_lines[0], reads);
    if (reads != 0 && hit)
      fail($sformatf("%s: line 0 hit ahead of line 4's fill, which then replaced it, so the next read of line 0 went to the L2",
                     pair));
    else if (reads != 0)
      fail($sformatf("%s: line 0 missed right after its own refill", pair));
  endtask

  // ==========================================================================
  // Sweep over the transfer edge, near and far pair
  // ==========================================================================

  // The last offset whose read of line 0 hits was granted exactly one cycle
  // ahead of the fill, since the fill takes stage A ahead of a request and
  // a request granted after it misses. Both outcomes must be seen in the
  // window, or the sweep has not reached that cycle.
  task automatic test_victim_order();
    int     cores [2] = '{0, 6};
    int     delay_min;
    int     delay_max;
    bit     hit;
    bit     hit_before;
    longint placed;
    int     edge_offset;
    string  hits;

    power_on();
    delay_min    = l2_delay_min;
    delay_max    = l2_delay_max;
    l2_delay_min = VICTIM_FILL_DELAY;
    l2_delay_max = VICTIM_FILL_DELAY;

    foreach (cores[i]) begin
      edge_offset = VICTIM_FIRST - 1;
      hit_before  = 1'b0;
      hits        = "";
      for (int offset = VICTIM_FIRST; offset <= VICTIM_LAST; offset++) begin
        victim_point(cores[i], offset, hit, placed);
        if (hit)
          hits = {hits, $sformatf(" %0d", placed)};
        if (hit_before && !hit && edge_offset < VICTIM_FIRST)
          edge_offset = offset - 1;
        hit_before = hit;
      end
      $display("victim_order: core %0d to bank 0 (%0s pair), line 0 hit at offsets%0s of %0d to %0d",
               cores[i], far_pair(cores[i], 0) ? "far" : "near", hits, VICTIM_FIRST, VICTIM_LAST);
      if (edge_offset < VICTIM_FIRST)
        fail($sformatf("victim order, core %0d to bank 0: no read of line 0 that hit was followed by one that missed in offsets %0d to %0d",
                       cores[i], VICTIM_FIRST, VICTIM_LAST));
      else
        $display("FIGURE victim_one_ahead_offset_core%0d %0d", cores[i], edge_offset);
      test_victim_cases(cores[i], edge_offset);
    end

    l2_delay_min = delay_min;
    l2_delay_max = delay_max;
  endtask

  // ==========================================================================
  // One case against the reference
  // ==========================================================================

  // Waits for the line of this core alone, since another request of the set
  // is still outstanding and wait_idle would wait for it too
  task automatic victim_read_now(int core, logic [33:0] addr, string what, output int reads);
    longint received;
    int     earlier;
    int     waited;

    received = lines[core];
    earlier  = reads_of(addr);
    push_directed(core, addr, -1);
    waited = 0;
    while (lines[core] == received && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (lines[core] == received)
      fail($sformatf("%s: no line 0x%09h for core %0d after %0d cycles", what, addr, core, waited));
    reads = reads_of(addr) - earlier;
  endtask

  // Lines that the reference holds are read first, because a hit replaces
  // nothing. The lines it replaced are read last and must go to the L2.
  task automatic victim_readback(logic [33:0] set_lines [5], string what);
    string replaced;
    int    reads;

    replaced = "";
    for (int line = 0; line < 5; line++)
      if (tree_used[line] && tree_way(line) < 0)
        replaced = {replaced, $sformatf(" %0d", line)};
    replaced = replaced == "" ? "no line" : {"line", replaced};

    for (int line = 0; line < 5; line++)
      if (tree_way(line) >= 0) begin
        read_line(3, set_lines[line], reads);
        if (reads != 0) begin
          fail($sformatf("%s: line %0d was replaced, the reference replaces %0s",
                         what, line, replaced));
          return;
        end
      end
    for (int line = 0; line < 5; line++)
      if (tree_used[line] && tree_way(line) < 0) begin
        read_line(3, set_lines[line], reads);
        if (reads != 1)
          fail($sformatf("%s: line %0d, which the reference replaces, still hit", what, line));
      end
  endtask

  // From a fresh reset, one core fills lines 0 to filled - 1 of the set,
  // hits the lines in touches, misses line 4 and reads line ahead at offset
  // edges after line 4's first fill beat. The reference takes the same
  // history, with that read granted before line 4's fill or after it as
  // before_fill says. With parity set, a bit of line ahead's tag word is
  // flipped after line 4's request has read the set, so the read of line
  // ahead finds the parity error, clears the way and is refetched.
  task automatic victim_case(int core, int offset, bit before_fill, int filled, int touches [$],
                             int ahead, bit parity, string what);
    logic [33:0] set_lines [5];
    logic [31:0] parity_errors;
    longint      lag;
    longint      placed;
    int          earlier [5];
    int          reads;
    int          waited;
    bit          ahead_hits;

    for (int line = 0; line < 5; line++)
      set_lines[line] = make_addr(0, VICTIM_SET, 6000 + 64 * line);

    core_reset(CORE_RESET_MIN);
    wait_resets_done();
    victim_read_edge.delete();
    victim_fill_edge.delete();
    tree_clear();
    victim_cases_run++;

    // History ahead of line 4
    for (int line = 0; line < filled; line++) begin
      read_line(core, set_lines[line], reads);
      if (reads != 1)
        fail($sformatf("%s: %0d L2 reads filling line %0d", what, reads, line));
      tree_fill(line);
    end
    foreach (touches[i]) begin
      read_line(core, set_lines[touches[i]], reads);
      if (reads != 0)
        fail($sformatf("%s: line %0d missed before line 4", what, touches[i]));
      tree_hit(touches[i]);
    end
    lag = victim_fill_edge[set_lines[filled - 1]] - victim_read_edge[set_lines[filled - 1]];
    for (int line = 0; line < 5; line++)
      earlier[line] = reads_of(set_lines[line]);

    // Line 4, and line ahead around its fill
    push_directed(core, set_lines[4], -1);
    while (!victim_read_edge.exists(set_lines[4]))
      @(negedge clk);
    if (parity) begin
      flip_stored_bit($sformatf("u_bank0.u_tag%0d.u_ram", tree_way(ahead)), VICTIM_SET,
                      VICTIM_FLIP_BIT);
      l2_delay_min = VICTIM_REFETCH;
      l2_delay_max = VICTIM_REFETCH;
    end
    wait_drive(victim_read_edge[set_lines[4]] + lag + offset - 2);
    push_directed(core, set_lines[ahead], -1);

    if (before_fill) begin
      ahead_hits = !parity && tree_way(ahead) >= 0;
      if (parity)
        tree_drop(ahead);
      else if (ahead_hits)
        tree_hit(ahead);
      tree_fill(4);
    end
    else begin
      tree_fill(4);
      ahead_hits = tree_way(ahead) >= 0;
      if (ahead_hits)
        tree_hit(ahead);
    end

    // The refetch is held in the L2 while the other lines are read, so they
    // show the way that line 4's fill took before the refetch fills another.
    if (parity) begin
      waited = 0;
      while (reads_of(set_lines[ahead]) == earlier[ahead] && waited < 400) begin
        @(negedge clk);
        waited++;
      end
      l2_delay_min = VICTIM_FILL_DELAY;
      l2_delay_max = VICTIM_FILL_DELAY;
      if (reads_of(set_lines[ahead]) == earlier[ahead])
        fail($sformatf("%s: no refetch of line %0d after its parity error", what, ahead));
      csr_read(REG_PARITY, parity_errors);
      if (parity_errors != 1)
        fail($sformatf("%s: PARITY_ERRORS %0d after one flipped bit", what, parity_errors));
      for (int line = 0; line < 5; line++)
        if (line != ahead && tree_way(line) >= 0) begin
          victim_read_now(3, set_lines[line], what, reads);
          if (reads != 0) begin
            fail($sformatf("%s: line %0d was replaced by line 4's fill, which should have taken the way of line %0d that the parity error cleared",
                           what, line, ahead));
            wait_idle(2000, what);
            return;
          end
          tree_hit(line);
        end
      if (victim_fill_edge[set_lines[ahead]] > victim_read_edge[set_lines[ahead]])
        fail($sformatf("%s: line %0d's refetch landed before the other lines were read",
                       what, ahead));
    end
    wait_idle(2000, what);
    if (!ahead_hits)
      tree_fill(ahead);

    // Timing and L2 reads
    placed = accept_edge[core] - victim_fill_edge[set_lines[4]];
    if (placed != offset)
      fail($sformatf("%s: line %0d taken at edge %0d, %0d edges after line 4's first fill beat",
                     what, ahead, accept_edge[core], placed));
    if (reads_of(set_lines[4]) != earlier[4] + 1)
      fail($sformatf("%s: %0d L2 reads of line 4, expected 1", what,
                     reads_of(set_lines[4]) - earlier[4]));
    if (reads_of(set_lines[ahead]) != earlier[ahead] + (ahead_hits ? 0 : 1) && !parity)
      fail($sformatf("%s: %0d L2 reads of line %0d, expected %0d, so it was not granted %0s line 4's fill",
                     what, reads_of(set_lines[ahead]) - earlier[ahead], ahead, ahead_hits ? 0 : 1,
                     before_fill ? "ahead of" : "behind"));
    else if (reads_of(set_lines[ahead]) != earlier[ahead] + 1 && parity)
      fail($sformatf("%s: %0d L2 reads of line %0d after its parity error, expected 1", what,
                     reads_of(set_lines[ahead]) - earlier[ahead], ahead));

    victim_readback(set_lines, what);
  endtask

  // ==========================================================================
  // Hits, an invalid way and a parity clear just ahead of the fill
  // ==========================================================================

  // A tree pseudo-LRU never picks the way touched last, so a fill that
  // misses the hit just ahead replaces the line that was hit. Touches of
  // the other way of its pair and then of a way in the other pair make a
  // line the pseudo-LRU way before that hit.
  task automatic test_victim_cases(int core, int one_ahead);
    int    none [$];
    int    touches [$];
    int    errors_before;
    string pair;

    pair = $sformatf("victim, core %0d to bank 0 (%0s pair)", core,
                     far_pair(core, 0) ? "far" : "near");
    if (one_ahead < VICTIM_FIRST) begin
      fail($sformatf("%s: no offset one ahead of the fill, no case run", pair));
      return;
    end

    errors_before    = errors;
    victim_cases_run = 0;

    // A hit on each way, one and two ahead
    for (int ahead = 0; ahead < 4; ahead++)
      for (int early = 0; early < 2; early++)
        victim_case(core, one_ahead - early, 1'b1, 4, none, ahead, 1'b0,
                    $sformatf("%s, line %0d hit %0s ahead of line 4's fill", pair, ahead,
                              early == 0 ? "one" : "two"));

    // The pseudo-LRU line hit one ahead, and read just behind
    for (int ahead = 1; ahead < 4; ahead++) begin
      touches.delete();
      touches.push_back(ahead ^ 1);
      touches.push_back(ahead ^ 2);
      victim_case(core, one_ahead, 1'b1, 4, touches, ahead, 1'b0,
                  $sformatf("%s, pseudo-LRU line %0d hit one ahead of line 4's fill", pair, ahead));
      victim_case(core, one_ahead + 1, 1'b0, 4, touches, ahead, 1'b0,
                  $sformatf("%s, pseudo-LRU line %0d read just behind line 4's fill", pair, ahead));
    end

    // Way 3 still invalid
    for (int ahead = 0; ahead < 3; ahead++)
      victim_case(core, one_ahead, 1'b1, 3, none, ahead, 1'b0,
                  $sformatf("%s, way 3 invalid, line %0d hit one ahead of line 4's fill", pair,
                            ahead));

    // Parity error one ahead
    for (int ahead = 0; ahead < 4; ahead++)
      victim_case(core, one_ahead, 1'b1, 4, none, ahead, 1'b1,
                  $sformatf("%s, parity error on line %0d one ahead of line 4's fill", pair, ahead));

    $display("victim_cases: core %0d to bank 0, %0d cases around offset %0d, %0d failures", core,
             victim_cases_run, one_ahead, errors - errors_before);
  endtask

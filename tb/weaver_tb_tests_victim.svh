// ============================================================================
// weaver_tb_tests_victim.svh : fill victim against a hit just ahead
// ============================================================================

  localparam int VICTIM_SET        = 12;
  localparam int VICTIM_FILL_DELAY = 20;
  localparam int VICTIM_FIRST      = -2;
  localparam int VICTIM_LAST       = 10;

  longint      victim_read_edge [logic [33:0]];
  longint      victim_fill_edge [logic [33:0]];
  logic [33:0] victim_id_addr   [32];
  bit          victim_fill_second;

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
    end

    l2_delay_min = delay_min;
    l2_delay_max = delay_max;
  endtask

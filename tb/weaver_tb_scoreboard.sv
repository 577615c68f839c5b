// ============================================================================
// weaver_tb_scoreboard.sv : port checks around resets, quiescing and credits
// ============================================================================

module weaver_tb_scoreboard
  import weaver_ref_pkg::*;
  import weaver_tb_pkg::*;
(
  input  logic        clk,
  input  logic        ctrl_phase,
  input  logic        rst_n,
  input  logic        ctrl_rst_n,

  input  logic [7:0]  core_req_valid,
  input  logic [7:0]  core_req_ready,
  input  logic [7:0]  core_rsp_valid,
  input  logic        l2_req_valid,
  input  logic        l2_req_ready,
  input  logic [33:0] l2_req_addr,
  input  logic [4:0]  l2_req_id,
  input  logic        l2_fill_credit,

  input  logic        csr_awready,
  input  logic        csr_wready,
  input  logic        csr_arready,
  input  logic        csr_bvalid,
  input  logic        csr_rvalid
);

  // A reset reaches the ports through a two-flop synchronizer and the reset
  // pipeline, so outputs are judged only from this many cycles into it.
  localparam int CORE_RESET_SETTLE = 6;
  localparam int CTRL_RESET_SETTLE = 8;

  // core_req_ready rises 9 cycles after the first edge with rst_n high, once
  // every bank has left reset, and never later than 12. Outputs are sampled
  // between edges, so the cycle in which rst_n is first seen high ends with
  // that edge.
  localparam int READY_RISE_MIN    = 9;
  localparam int READY_RISE_LIMIT  = 12;
  localparam int HISTORY           = 16384;

  bit      core_reset_acted;
  bit [3:0] reported;
  bit      ctrl_reported;
  int      ctrl_release_edges;
  longint  core_low_since;
  longint  ctrl_low_since;
  longint  core_high_since;
  bit      ready_seen [8];
  bit      ready_history [HISTORY];
  bit      transfer_history [HISTORY];
  longint  ready_rise_max;
  longint  ready_rise_min = 1000;

  // Cycles in which a core offered a request that was not taken, and in
  // which its response port was busy
  longint  refused [8] = '{default: 0};
  longint  beats   [8] = '{default: 0};

  initial begin
    core_reset_acted = 1'b0;
    reported         = '0;
    ctrl_reported    = 1'b0;
    ctrl_release_edges = 0;
    core_low_since   = 0;
    ctrl_low_since   = 0;
    core_high_since  = -1;
    ready_rise_max   = 0;
  end

  // ==========================================================================
  // Core domain reset
  // ==========================================================================

  always @(negedge clk) begin
    ready_history[cycle % HISTORY]    = |core_req_ready;
    transfer_history[cycle % HISTORY] = |(core_req_valid & core_req_ready);
    for (int core = 0; core < CORES; core++) begin
      if (core_req_valid[core] && !core_req_ready[core])
        refused[core]++;
      if (core_rsp_valid[core])
        beats[core]++;
    end

    if (!rst_n) begin
      if (core_high_since >= 0)
        core_low_since = cycle;
      core_high_since = -1;
      // Each port is reported once per reset
      if (cycle - core_low_since >= CORE_RESET_SETTLE) begin
        core_reset_acted = 1'b1;
        if (core_req_ready != 0 && !reported[0])
          fail($sformatf("core_req_ready 0x%02h in rst_n", core_req_ready));
        if (core_rsp_valid != 0 && !reported[1])
          fail($sformatf("core_rsp_valid 0x%02h in rst_n", core_rsp_valid));
        if (l2_req_valid && !reported[2])
          fail("l2_req_valid in rst_n");
        if (l2_fill_credit && !reported[3])
          fail("l2_fill_credit in rst_n");
        reported |= {l2_fill_credit, l2_req_valid, core_rsp_valid != 0, core_req_ready != 0};
      end
      scoreboard.clear();
    end
    else begin
      if (core_high_since < 0) begin
        // The edge that ends this cycle is the first with rst_n high
        core_high_since = cycle;
        reported        = '0;
        for (int core = 0; core < CORES; core++)
          ready_seen[core] = 1'b0;
      end
      for (int core = 0; core < CORES; core++)
        if (core_req_ready[core] && !ready_seen[core]) begin
          ready_seen[core] = 1'b1;
          if (cycle - 1 - core_high_since > ready_rise_max)
            ready_rise_max = cycle - 1 - core_high_since;
          if (core_reset_acted && cycle - 1 - core_high_since < ready_rise_min)
            ready_rise_min = cycle - 1 - core_high_since;
          if (core_reset_acted && cycle - 1 - core_high_since < READY_RISE_MIN)
            fail($sformatf("core_req_ready[%0d] rose %0d cycles after rst_n rose, earliest %0d",
                           core, cycle - 1 - core_high_since, READY_RISE_MIN));
        end
      if (core_reset_acted && cycle - 1 - core_high_since == READY_RISE_LIMIT)
        for (int core = 0; core < CORES; core++)
          if (!ready_seen[core])
            fail($sformatf("core_req_ready[%0d] still low %0d cycles after rst_n rose",
                           core, READY_RISE_LIMIT));
    end
  end

  // ==========================================================================
  // Control domain reset
  // ==========================================================================

  always @(negedge clk) begin
    if (!ctrl_rst_n) begin
      ctrl_release_edges = 0;
      if (ctrl_low_since < 0)
        ctrl_low_since = cycle;
      if (cycle - ctrl_low_since >= CTRL_RESET_SETTLE) begin
        if ((csr_awready || csr_wready || csr_arready || csr_bvalid || csr_rvalid) && !ctrl_reported)
          fail($sformatf("AXI4-Lite handshake signals %b%b%b%b%b (aw w ar b r) in ctrl_rst_n",
                         csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid));
        ctrl_reported |= csr_awready || csr_wready || csr_arready || csr_bvalid || csr_rvalid;
      end
    end
    else begin
      ctrl_low_since = -1;

      // The two-flop synchronizer holds the slave in reset through the
      // first two clk_ctrl edges with ctrl_rst_n high, so its registered
      // handshake outputs can rise at the third at the earliest.
      if (ctrl_release_edges < 3 && (csr_awready || csr_wready || csr_arready || csr_bvalid || csr_rvalid)
          && !ctrl_reported)
        fail($sformatf("AXI4-Lite handshake signals %b%b%b%b%b (aw w ar b r) after %0d clk_ctrl edges of ctrl_rst_n release",
                       csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid, ctrl_release_edges));
      ctrl_reported = ctrl_release_edges < 3 && (csr_awready || csr_wready || csr_arready || csr_bvalid || csr_rvalid);
      if (ctrl_phase && ctrl_release_edges < 3)
        ctrl_release_edges++;
    end
  end

  // ==========================================================================
  // Reset edge counts at the ports
  // ==========================================================================

  // core_req_ready is 0 once 4 clk edges have sampled rst_n low, the other
  // core-domain outputs once 5. The AXI4-Lite readies are 0 once 2 clk_ctrl
  // edges have sampled ctrl_rst_n low, bvalid and rvalid once 3. The bench
  // drives both resets well clear of the synchronizers' setup window, so
  // the counts are exact. An output still high one edge before its count
  // shows that the count is not shorter.
  //
  // Edges are counted at the rising edge. The first clk edge after power-on
  // is not counted as a clk_ctrl edge, since no edge has yet sampled
  // ctrl_phase and the gate's enable register is not reset. The falling
  // edge at time 0 that a random start value of clk gives counts for
  // neither clock.
  localparam int READY_RESET_EDGES  = 4;
  localparam int OUTPUT_RESET_EDGES = 5;
  localparam int CSR_READY_EDGES    = 2;
  localparam int CSR_VALID_EDGES    = 3;

  int       core_low_edges;
  int       ctrl_low_edges;
  bit       clk_edge_seen;
  bit [3:0] edge_reported;
  bit [1:0] csr_edge_reported;

  // Resets in which an output was still high one edge before its count
  longint   ready_high_before     = 0;
  longint   rsp_high_before       = 0;
  longint   l2_req_high_before    = 0;
  longint   l2_credit_high_before = 0;
  longint   csr_ready_high_before = 0;
  longint   csr_valid_high_before = 0;

  initial begin
    core_low_edges    = 0;
    ctrl_low_edges    = 0;
    clk_edge_seen     = 1'b0;
    edge_reported     = '0;
    csr_edge_reported = '0;
  end

  // ctrl_phase still holds the value of the cycle that this edge ends
  always @(posedge clk) begin
    if (!rst_n)
      core_low_edges++;
    else
      core_low_edges = 0;
    if (!ctrl_rst_n) begin
      if (ctrl_phase && clk_edge_seen)
        ctrl_low_edges++;
    end
    else begin
      ctrl_low_edges = 0;
    end
    clk_edge_seen = 1'b1;
  end

  always @(negedge clk) begin
    // Edges that ended earlier cycles and sampled rst_n low
    if (!rst_n) begin
      if (core_low_edges == READY_RESET_EDGES - 1 && core_req_ready != 0)
        ready_high_before++;
      if (core_low_edges == OUTPUT_RESET_EDGES - 1 && core_rsp_valid != 0)
        rsp_high_before++;
      if (core_low_edges == OUTPUT_RESET_EDGES - 1 && l2_req_valid)
        l2_req_high_before++;
      if (core_low_edges == OUTPUT_RESET_EDGES - 1 && l2_fill_credit)
        l2_credit_high_before++;
      if (core_low_edges >= READY_RESET_EDGES && core_req_ready != 0 && !edge_reported[0])
        fail($sformatf("core_req_ready 0x%02h after %0d edges with rst_n low, expected 0 from %0d",
                       core_req_ready, core_low_edges, READY_RESET_EDGES));
      if (core_low_edges >= OUTPUT_RESET_EDGES && core_rsp_valid != 0 && !edge_reported[1])
        fail($sformatf("core_rsp_valid 0x%02h after %0d edges with rst_n low, expected 0 from %0d",
                       core_rsp_valid, core_low_edges, OUTPUT_RESET_EDGES));
      if (core_low_edges >= OUTPUT_RESET_EDGES && l2_req_valid && !edge_reported[2])
        fail($sformatf("l2_req_valid after %0d edges with rst_n low, expected 0 from %0d",
                       core_low_edges, OUTPUT_RESET_EDGES));
      if (core_low_edges >= OUTPUT_RESET_EDGES && l2_fill_credit && !edge_reported[3])
        fail($sformatf("l2_fill_credit after %0d edges with rst_n low, expected 0 from %0d",
                       core_low_edges, OUTPUT_RESET_EDGES));
      if (core_low_edges >= READY_RESET_EDGES)
        edge_reported[0] |= core_req_ready != 0;
      if (core_low_edges >= OUTPUT_RESET_EDGES)
        edge_reported[3:1] |= {l2_fill_credit, l2_req_valid, core_rsp_valid != 0};
    end
    else begin
      edge_reported = '0;
    end

    // clk_ctrl edges that ended earlier cycles and sampled ctrl_rst_n low
    if (!ctrl_rst_n) begin
      // Counted once per clk_ctrl cycle, in the clk cycle that ends it
      if (ctrl_phase && ctrl_low_edges == CSR_READY_EDGES - 1 && (csr_awready || csr_wready || csr_arready))
        csr_ready_high_before++;
      if (ctrl_phase && ctrl_low_edges == CSR_VALID_EDGES - 1 && (csr_bvalid || csr_rvalid))
        csr_valid_high_before++;
      if (ctrl_low_edges >= CSR_READY_EDGES && (csr_awready || csr_wready || csr_arready)
          && !csr_edge_reported[0])
        fail($sformatf("AXI4-Lite readies %b%b%b (aw w ar) after %0d clk_ctrl edges with ctrl_rst_n low, expected 0 from %0d",
                       csr_awready, csr_wready, csr_arready, ctrl_low_edges, CSR_READY_EDGES));
      if (ctrl_low_edges >= CSR_VALID_EDGES && (csr_bvalid || csr_rvalid) && !csr_edge_reported[1])
        fail($sformatf("AXI4-Lite valids %b%b (b r) after %0d clk_ctrl edges with ctrl_rst_n low, expected 0 from %0d",
                       csr_bvalid, csr_rvalid, ctrl_low_edges, CSR_VALID_EDGES));
      if (ctrl_low_edges >= CSR_READY_EDGES)
        csr_edge_reported[0] |= csr_awready || csr_wready || csr_arready;
      if (ctrl_low_edges >= CSR_VALID_EDGES)
        csr_edge_reported[1] |= csr_bvalid || csr_rvalid;
    end
    else begin
      csr_edge_reported = '0;
    end
  end

  // ==========================================================================
  // L2 read held until taken
  // ==========================================================================

  // A read that waits for l2_req_ready keeps its valid, address and ID up
  // to the edge that takes it. Only rst_n withdraws it, and not before the
  // fifth edge that samples rst_n low, so a read accepted in the first four
  // edges of a reset is one that the L2 must discard.
  bit          l2_waiting;
  logic [33:0] l2_waiting_addr;
  logic [4:0]  l2_waiting_id;
  bit          l2_hold_reported;

  initial begin
    l2_waiting       = 1'b0;
    l2_hold_reported = 1'b0;
  end

  always @(negedge clk) begin
    bit withdrawn;
    withdrawn = !rst_n && core_low_edges >= OUTPUT_RESET_EDGES;
    if (withdrawn)
      l2_hold_reported = 1'b0;
    if (l2_waiting && core_reset_acted && !withdrawn && !l2_hold_reported) begin
      if (!l2_req_valid) begin
        fail($sformatf("l2_req_valid fell without a transfer (line 0x%09h, ID %0d)%s",
                       l2_waiting_addr, l2_waiting_id,
                       rst_n ? "" : $sformatf(" after %0d edges with rst_n low, held until %0d",
                                              core_low_edges, OUTPUT_RESET_EDGES)));
        l2_hold_reported = 1'b1;
      end
      else if (l2_req_addr !== l2_waiting_addr || l2_req_id !== l2_waiting_id) begin
        fail($sformatf("L2 read changed from line 0x%09h ID %0d to line 0x%09h ID %0d while waiting for l2_req_ready",
                       l2_waiting_addr, l2_waiting_id, l2_req_addr, l2_req_id));
        l2_hold_reported = 1'b1;
      end
    end
    l2_waiting      = l2_req_valid === 1'b1 && l2_req_ready !== 1'b1;
    l2_waiting_addr = l2_req_addr;
    l2_waiting_id   = l2_req_id;
  end

  // ==========================================================================
  // Control port phase
  // ==========================================================================

  // ctrl_phase here marks each clk cycle that ends with a clk_ctrl edge. The
  // slave's registered outputs may change only at such an edge, so a slave
  // clocked on the other phase shows as an output that moves one clk edge
  // off.
  bit [4:0] csr_before;
  bit       edge_before;
  bit       phase_reported;

  always @(negedge clk) begin
    bit [4:0] csr_now;
    csr_now = {csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid};
    if (cycle > 2 && csr_now != csr_before && !edge_before && !phase_reported) begin
      fail($sformatf("AXI4-Lite handshake outputs changed from %b to %b (aw w ar b r) at a clk edge that is not a clk_ctrl edge",
                     csr_before, csr_now));
      phase_reported = 1'b1;
    end
    csr_before  = csr_now;
    edge_before = ctrl_phase;
  end

  // ==========================================================================
  // Quiescing check after the fact
  // ==========================================================================

  // True when a request was taken in the last cycle before every
  // core_req_ready fell for good within [from, to] (case C1)
  function automatic bit transfer_before_drop(longint from, longint to);
    for (longint at = to; at > from; at--)
      if (at > cycle - HISTORY && at <= cycle && !ready_history[at % HISTORY]
          && ready_history[(at - 1) % HISTORY])
        return transfer_history[(at - 1) % HISTORY];
    return 1'b0;
  endfunction

  function automatic int ready_high_cycles(longint from, longint to);
    int total;
    total = 0;
    for (longint at = from; at <= to; at++)
      if (at > cycle - HISTORY && at <= cycle && ready_history[at % HISTORY])
        total++;
    return total;
  endfunction

endmodule

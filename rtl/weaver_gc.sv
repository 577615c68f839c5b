// ============================================================================
// weaver_gc.sv : Weaver-GC geometry cache top level
// ============================================================================

module weaver_gc
  import weaver_pkg::*;
(
  // Clock, reset and test
  input  logic                              clk,
  input  logic                              ctrl_phase,
  input  logic                              rst_n,
  input  logic                              ctrl_rst_n,
  input  logic                              test_mode,
  input  logic                              scan_en,
  input  logic [49:0]                       scan_in,
  output logic [49:0]                       scan_out,

  // Core request ports
  input  logic [NUM_CORES-1:0]              core_req_valid,
  output logic [NUM_CORES-1:0]              core_req_ready,
  input  logic [NUM_CORES*LINE_ADDR_W-1:0]  core_req_addr,
  input  logic [NUM_CORES*CORE_TAG_W-1:0]   core_req_tag,

  // Core response ports
  output logic [NUM_CORES-1:0]              core_rsp_valid,
  output logic [NUM_CORES*BEAT_W-1:0]       core_rsp_data,
  output logic [NUM_CORES*CORE_TAG_W-1:0]   core_rsp_tag,
  input  logic [NUM_CORES-1:0]              core_rsp_credit,

  // L2 request
  output logic                              l2_req_valid,
  input  logic                              l2_req_ready,
  output logic [LINE_ADDR_W-1:0]            l2_req_addr,
  output logic [L2_ID_W-1:0]                l2_req_id,

  // L2 fill
  input  logic                              l2_fill_valid,
  input  logic [FILL_BEAT_W-1:0]            l2_fill_data,
  input  logic [L2_ID_W-1:0]                l2_fill_id,
  output logic                              l2_fill_credit,

  // Control port (AXI4-Lite on clk_ctrl)
  input  logic                              csr_awvalid,
  output logic                              csr_awready,
  input  logic [CSR_ADDR_W-1:0]             csr_awaddr,
  input  logic                              csr_wvalid,
  output logic                              csr_wready,
  input  logic [CSR_DATA_W-1:0]             csr_wdata,
  input  logic [3:0]                        csr_wstrb,
  output logic                              csr_bvalid,
  input  logic                              csr_bready,
  output logic [1:0]                        csr_bresp,
  input  logic                              csr_arvalid,
  output logic                              csr_arready,
  input  logic [CSR_ADDR_W-1:0]             csr_araddr,
  output logic                              csr_rvalid,
  input  logic                              csr_rready,
  output logic [CSR_DATA_W-1:0]             csr_rdata,
  output logic [1:0]                        csr_rresp
);

  localparam int TAGS_W = NUM_CORES * CORE_TAG_W;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_ctrl;
  logic core_rst_n;
  logic ctrl_sync_rst_n;
  logic [1:0] top_reset_pipe;
  logic ctrl_phase_q;
  logic phase_q;

  // The gate is enabled from a register at the west pins, so that the enable
  // path starts next to the gate, and ctrl_phase therefore arrives one cycle
  // ahead of the clk_ctrl edge. Like the gate, the register has no reset.
  always_ff @(posedge clk) begin
    ctrl_phase_q <= ctrl_phase;
  end

  weaver_clock_gate u_ctrl_clock_gate (
    .clk       (clk),
    .enable    (ctrl_phase_q),
    .test_mode (test_mode),
    .gated_clk (clk_ctrl)
  );

  weaver_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  weaver_reset_sync u_ctrl_reset_sync (
    .clk       (clk_ctrl),
    .rst_in_n  (ctrl_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ctrl_sync_rst_n)
  );

  // Top units leave reset with the banks' port stage. The pipeline and its
  // tree match each bank's copy and are kept apart from them in synthesis.
  (* keep *) always_ff @(posedge clk) begin
    top_reset_pipe <= {top_reset_pipe[0], core_rst_n};
  end

  // Reset tree, one register per region, so that no register drives the
  // whole strip
  logic control_rst_n;
  logic l2_arb_rst_n;
  logic [2:0] staging_rst_n;
  logic sched_rst_n;
  logic [NUM_CORES/2-1:0] slice_rst_n;

  (* keep *) always_ff @(posedge clk) begin
    control_rst_n <= top_reset_pipe[1];
  end

  (* keep *) always_ff @(posedge clk) begin
    l2_arb_rst_n <= top_reset_pipe[1];
  end

  // The staging unit's control logic spreads along the band. Each of its
  // three groups (fill, lists, grant) therefore takes a separate copy.
  for (genvar r = 0; r < 3; r++) begin : g_staging_reset
    (* keep *) always_ff @(posedge clk) begin
      staging_rst_n[r] <= top_reset_pipe[1];
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    sched_rst_n <= top_reset_pipe[1];
  end

  for (genvar g = 0; g < NUM_CORES / 2; g++) begin : g_slice_reset
    (* keep *) always_ff @(posedge clk) begin
      slice_rst_n[g] <= top_reset_pipe[1];
    end
  end

  // Ready registers take reset one stage ahead of the logic behind them, so
  // that no ready is high in the cycle whose edge resets that logic.
  logic [NUM_CORES/2-1:0] slice_ready_rst_n;
  logic staging_ready_rst_n;

  for (genvar g = 0; g < NUM_CORES / 2; g++) begin : g_slice_ready_reset
    (* keep *) always_ff @(posedge clk) begin
      slice_ready_rst_n[g] <= top_reset_pipe[0];
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    staging_ready_rst_n <= top_reset_pipe[0];
  end

  // The same for the control port, whose slave sits one stage behind the
  // synchronizer
  logic csr_rst_n;

  (* keep *) always_ff @(posedge clk_ctrl) begin
    csr_rst_n <= ctrl_sync_rst_n;
  end

  // Marks the core cycle after each clk_ctrl edge, when control outputs are sampled
  always_ff @(posedge clk) begin
    phase_q <= ctrl_phase_q;
  end

  // ==========================================================================
  // Signals between units
  // ==========================================================================

  // Far pairs of slice and bank, whose request and slot credit take a
  // transport stage. A slice's home bank is core / 2. They are defined here
  // rather than in the package, which the partition shares.
  localparam int FAR_DISTANCE = 2;

  function automatic bit far_pair(input int core, input int bank);
    int home;
    home = core / 2;
    return (home > bank ? home - bank : bank - home) >= FAR_DISTANCE;
  endfunction

  function automatic logic [NUM_BANKS-1:0] far_banks(input int core);
    for (int b = 0; b < NUM_BANKS; b++) begin
      far_banks[b] = far_pair(core, b);
    end
  endfunction

  // Request crossbar
  logic [NUM_BANKS-1:0]              slice_bus_valid [NUM_CORES];
  logic [BANK_ADDR_W-1:0]            slice_bus_addr [NUM_CORES];
  logic [CORE_TAG_W-1:0]             slice_bus_tag [NUM_CORES];
  logic [NUM_BANKS-1:0]              far_valid [NUM_CORES];
  logic [BANK_ADDR_W-1:0]            far_addr [NUM_CORES];
  logic [CORE_TAG_W-1:0]             far_tag [NUM_CORES];
  logic [NUM_BANKS-1:0]              far_credit [NUM_CORES];
  logic [NUM_BANKS-1:0]              bank_slot_credit [NUM_CORES];
  logic [NUM_CORES-1:0]              bank_req_valid [NUM_BANKS];
  logic [NUM_CORES*BANK_ADDR_W-1:0]  bank_req_addr [NUM_BANKS];
  logic [NUM_CORES*CORE_TAG_W-1:0]   bank_req_tag [NUM_BANKS];
  logic [NUM_CORES-1:0]              bank_req_credit [NUM_BANKS];
  logic [NUM_BANKS-1:0]              slice_slot_credit [NUM_CORES];
  logic [NUM_CORES-1:0]              slice_idle;
  logic [NUM_CORES-1:0]              staged_idle;
  logic                              accept;

  // Response crossbar
  logic [NUM_BANKS-1:0]              rsp_valid;
  logic [NUM_BANKS*BEAT_W-1:0]       rsp_data;
  logic [NUM_BANKS*CORE_TAG_W-1:0]   rsp_tag;
  logic [NUM_BANKS*CORE_W-1:0]       rsp_core;
  logic [NUM_BANKS*NUM_CORES-1:0]    sched_ready;
  logic [NUM_BANKS-1:0]              sched_grant_valid;
  logic [NUM_BANKS*CORE_W-1:0]       sched_grant_core;
  logic [NUM_CORES-1:0]              sched_credit;
  logic [NUM_CORES-1:0]              line_credit;
  logic [NUM_CORES-1:0]              select_valid;
  logic [NUM_CORES*3-1:0]            select_source;
  logic [NUM_CORES-1:0]              slice_select_valid;
  logic [NUM_CORES*3-1:0]            slice_select_source;
  logic [NUM_BANKS-1:0]              beat_valid;
  logic [NUM_BANKS*BEAT_W-1:0]       beat_data;
  logic [NUM_BANKS*CORE_TAG_W-1:0]   beat_tag;
  logic [NUM_BANKS*CORE_W-1:0]       beat_core;
  logic                              mcast_armed;
  logic [NUM_CORES-1:0]              mcast_mask;
  logic                              mcast_grant_valid;
  logic [NUM_CORES-1:0]              mcast_grant_mask;
  logic                              mcast_valid;
  logic [BEAT_W-1:0]                 mcast_data;
  logic [TAGS_W-1:0]                 mcast_tag;
  logic                              mcast_beat_valid;
  logic [BEAT_W-1:0]                 mcast_beat_data;
  logic [TAGS_W-1:0]                 mcast_beat_tag;

  // Fill path
  logic [NUM_BANKS-1:0]              staging_fill_valid;
  logic [DIR_W-1:0]                  staging_fill_entry;
  logic [SLOT_W-1:0]                 staging_fill_slot;
  logic [BEAT_W-1:0]                 staging_fill_data;
  logic [NUM_BANKS-1:0]              fill_valid;
  logic [DIR_W-1:0]                  fill_entry [NUM_BANKS/2];
  logic [SLOT_W-1:0]                 fill_slot [NUM_BANKS/2];
  logic [BEAT_W-1:0]                 fill_data [NUM_BANKS/2];
  logic [NUM_BANKS-1:0]              waiters_valid;
  logic [NUM_BANKS*SLOT_W-1:0]       waiters_slot;
  logic [NUM_BANKS*NUM_CORES-1:0]    waiters_mask;
  logic [NUM_BANKS*TAGS_W-1:0]       waiters_tag;
  logic                              staging_empty;

  // L2 requests
  logic [NUM_BANKS-1:0]              bank_l2_valid;
  logic [NUM_BANKS-1:0]              bank_l2_ready;
  logic [NUM_BANKS*BANK_ADDR_W-1:0]  bank_l2_addr;
  logic [NUM_BANKS*DIR_W-1:0]        bank_l2_entry;
  logic                              l2_idle;

  // Control
  logic                              ctl_hold;
  logic                              ctl_clear;
  logic                              ctl_clear_lru;
  logic [NUM_BANKS-1:0]              ctl_idle;
  logic [NUM_BANKS-1:0]              ctl_parity_error;
  logic                              command_request;
  logic                              command_bist;
  logic                              command_ack;
  logic                              core_alive;
  logic                              core_busy;
  logic                              invalidate_done;
  logic                              bist_done_status;
  logic                              bist_fail_status;
  logic [15:0]                       parity_count;

  // BIST
  logic                              bist_run;
  logic                              bist_finished;
  logic                              bist_failed;
  logic                              bist_mode;
  logic                              bist_start;
  logic [2:0]                        bist_element;
  logic                              bist_background;
  logic                              bist_clear;
  logic [2:0]                        bist_select;
  logic [NUM_BANKS-1:0]              bank_bist_mode;
  logic [NUM_BANKS-1:0]              bank_bist_start;
  logic [NUM_BANKS*3-1:0]            bank_bist_element;
  logic [NUM_BANKS-1:0]              bank_bist_background;
  logic [NUM_BANKS-1:0]              bank_bist_clear;
  logic [NUM_BANKS*3-1:0]            bank_bist_select;
  logic [NUM_BANKS-1:0]              bank_bist_done;
  logic [NUM_BANKS*8-1:0]            bank_bist_fail;
  logic [NUM_BANKS*13-1:0]           bank_bist_result;
  logic [NUM_BANKS-1:0]              returned_bank_done;
  logic [NUM_BANKS*8-1:0]            returned_bank_fail;
  logic [NUM_BANKS*13-1:0]           returned_bank_result;
  logic                              staging_bist_mode;
  logic                              staging_bist_start;
  logic [2:0]                        staging_bist_element;
  logic                              staging_bist_background;
  logic                              staging_bist_clear;
  logic [1:0]                        staging_bist_done;
  logic [1:0]                        staging_bist_fail;
  logic [2*13-1:0]                   staging_bist_result;
  logic [1:0]                        returned_staging_done;
  logic [1:0]                        returned_staging_fail;
  logic [2*13-1:0]                   returned_staging_result;
  logic [5:0]                        result_index;
  logic [12:0]                       result_value;
  logic [NUM_MACROS-1:0]             fail_mask;
  logic [15:0]                       bist_cycles;

  // ==========================================================================
  // Core port slices
  // ==========================================================================

  for (genvar c = 0; c < NUM_CORES; c++) begin : g_slice
    weaver_port_slice #(
      .CORE (c)
    ) u_slice (
      .clk             (clk),
      .rst_n           (slice_rst_n[c/2]),
      .ready_rst_n     (slice_ready_rst_n[c/2]),
      .accept          (accept),
      .core_req_valid  (core_req_valid[c]),
      .core_req_ready  (core_req_ready[c]),
      .core_req_addr   (core_req_addr[c*LINE_ADDR_W +: LINE_ADDR_W]),
      .core_req_tag    (core_req_tag[c*CORE_TAG_W +: CORE_TAG_W]),
      .bus_valid       (slice_bus_valid[c]),
      .bus_addr        (slice_bus_addr[c]),
      .bus_tag         (slice_bus_tag[c]),
      .slot_credit     (slice_slot_credit[c]),
      .idle            (slice_idle[c]),
      .core_rsp_credit (core_rsp_credit[c]),
      .line_credit     (line_credit[c]),
      .select_valid    (slice_select_valid[c]),
      .select_source   (slice_select_source[c*3 +: 3]),
      .bank_valid      (beat_valid),
      .bank_data       (beat_data),
      .bank_tag        (beat_tag),
      .bank_core       (beat_core),
      .mcast_valid     (mcast_beat_valid),
      .mcast_data      (mcast_beat_data),
      .mcast_tag       (mcast_beat_tag[c*CORE_TAG_W +: CORE_TAG_W]),
      .core_rsp_valid  (core_rsp_valid[c]),
      .core_rsp_data   (core_rsp_data[c*BEAT_W +: BEAT_W]),
      .core_rsp_tag    (core_rsp_tag[c*CORE_TAG_W +: CORE_TAG_W])
    );

    // Requests to far banks and their slot credits take one stage each way
    weaver_request_stage #(
      .FAR_BANKS (far_banks(c))
    ) u_request_stage (
      .clk          (clk),
      .rst_n        (slice_rst_n[c/2]),
      .slice_valid  (slice_bus_valid[c]),
      .slice_addr   (slice_bus_addr[c]),
      .slice_tag    (slice_bus_tag[c]),
      .slice_credit (far_credit[c]),
      .bank_valid   (far_valid[c]),
      .bank_addr    (far_addr[c]),
      .bank_tag     (far_tag[c]),
      .bank_credit  (bank_slot_credit[c])
    );

    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_cross
      assign bank_slot_credit[c][b] = bank_req_credit[b][c];

      if (far_pair(c, b)) begin : g_far
        assign bank_req_valid[b][c]                             = far_valid[c][b];
        assign bank_req_addr[b][c*BANK_ADDR_W +: BANK_ADDR_W]   = far_addr[c];
        assign bank_req_tag[b][c*CORE_TAG_W +: CORE_TAG_W]      = far_tag[c];
        assign slice_slot_credit[c][b]                          = far_credit[c][b];
      end else begin : g_near
        assign bank_req_valid[b][c]                             = slice_bus_valid[c][b];
        assign bank_req_addr[b][c*BANK_ADDR_W +: BANK_ADDR_W]   = slice_bus_addr[c];
        assign bank_req_tag[b][c*CORE_TAG_W +: CORE_TAG_W]      = slice_bus_tag[c];
        assign slice_slot_credit[c][b]                          = bank_req_credit[b][c];
      end
    end

    // The select takes the same stage as the beats, so that the slice's
    // four-beat window opens with the staged beat 0
    weaver_transport #(
      .VALID_W (1),
      .DATA_W  (3)
    ) u_select_stage (
      .clk       (clk),
      .rst_n     (slice_rst_n[c/2]),
      .in_valid  (select_valid[c]),
      .in_data   (select_source[c*3 +: 3]),
      .out_valid (slice_select_valid[c]),
      .out_data  (slice_select_source[c*3 +: 3])
    );

    // The idle flag takes one stage on its way to quiescing at the west end.
    // It needs no reset, because the slice holds idle low through its own
    // reset and quiescing reads it only once core_alive has risen.
    logic idle_q;

    always_ff @(posedge clk) begin
      idle_q <= slice_idle[c];
    end

    assign staged_idle[c] = idle_q;
  end

  // ==========================================================================
  // Response scheduler
  // ==========================================================================

  weaver_rsp_sched u_sched (
    .clk               (clk),
    .rst_n             (sched_rst_n),
    .bank_ready        (sched_ready),
    .grant_valid       (sched_grant_valid),
    .grant_core        (sched_grant_core),
    .credit_held       (sched_credit),
    .mcast_armed       (mcast_armed),
    .mcast_mask        (mcast_mask),
    .mcast_grant_valid (mcast_grant_valid),
    .mcast_grant_mask  (mcast_grant_mask),
    .credit_return     (line_credit),
    .select_valid      (select_valid),
    .select_source     (select_source)
  );

  // ==========================================================================
  // Beat and multicast stages
  // ==========================================================================

  // Each bank's stage takes the reset of the two slices above the bank
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_beat_stage
    weaver_transport #(
      .VALID_W (1),
      .DATA_W  (CORE_W + CORE_TAG_W + BEAT_W)
    ) u_beat_stage (
      .clk       (clk),
      .rst_n     (slice_rst_n[b]),
      .in_valid  (rsp_valid[b]),
      .in_data   ({rsp_core[b*CORE_W +: CORE_W], rsp_tag[b*CORE_TAG_W +: CORE_TAG_W], rsp_data[b*BEAT_W +: BEAT_W]}),
      .out_valid (beat_valid[b]),
      .out_data  ({beat_core[b*CORE_W +: CORE_W], beat_tag[b*CORE_TAG_W +: CORE_TAG_W], beat_data[b*BEAT_W +: BEAT_W]})
    );
  end

  // The multicast valid is in the staging unit's list group
  weaver_transport #(
    .VALID_W (1),
    .DATA_W  (TAGS_W + BEAT_W)
  ) u_mcast_stage (
    .clk       (clk),
    .rst_n     (staging_rst_n[1]),
    .in_valid  (mcast_valid),
    .in_data   ({mcast_tag, mcast_data}),
    .out_valid (mcast_beat_valid),
    .out_data  ({mcast_beat_tag, mcast_beat_data})
  );

  // ==========================================================================
  // Fill staging buffer
  // ==========================================================================

  weaver_staging u_staging (
    .clk               (clk),
    .fill_rst_n        (staging_rst_n[0]),
    .list_rst_n        (staging_rst_n[1]),
    .grant_rst_n       (staging_rst_n[2]),
    .l2_fill_valid     (l2_fill_valid),
    .l2_fill_id        (l2_fill_id),
    .l2_fill_data      (l2_fill_data),
    .l2_fill_credit    (l2_fill_credit),
    .fill_valid        (staging_fill_valid),
    .fill_entry        (staging_fill_entry),
    .fill_slot         (staging_fill_slot),
    .fill_data         (staging_fill_data),
    .waiters_valid     (waiters_valid),
    .waiters_slot      (waiters_slot),
    .waiters_mask      (waiters_mask),
    .waiters_tag       (waiters_tag),
    .credit_held       (sched_credit),
    .mcast_armed       (mcast_armed),
    .mcast_mask        (mcast_mask),
    .mcast_grant_valid (mcast_grant_valid),
    .mcast_grant_mask  (mcast_grant_mask),
    .mcast_valid       (mcast_valid),
    .mcast_data        (mcast_data),
    .mcast_tag         (mcast_tag),
    .empty             (staging_empty),
    .bist_mode         (staging_bist_mode),
    .bist_start        (staging_bist_start),
    .bist_element      (staging_bist_element),
    .bist_background   (staging_bist_background),
    .bist_clear        (staging_bist_clear),
    .bist_done         (staging_bist_done),
    .bist_fail         (staging_bist_fail),
    .bist_result       (staging_bist_result)
  );

  // ==========================================================================
  // Fill-write stages
  // ==========================================================================

  // One stage for each pair of banks, placed about halfway along the run to
  // the pair. Header and beats pass it alike, so the banks see them
  // FILL_DATA_OFFSET apart as before.
  for (genvar p = 0; p < NUM_BANKS / 2; p++) begin : g_fill_stage
    weaver_transport #(
      .VALID_W (2),
      .DATA_W  (DIR_W + SLOT_W + BEAT_W),
      .KEEP    (1'b1)
    ) u_fill_stage (
      .clk       (clk),
      .rst_n     (staging_rst_n[0]),
      .in_valid  (staging_fill_valid[2*p +: 2]),
      .in_data   ({staging_fill_entry, staging_fill_slot, staging_fill_data}),
      .out_valid (fill_valid[2*p +: 2]),
      .out_data  ({fill_entry[p], fill_slot[p], fill_data[p]})
    );
  end

  // ==========================================================================
  // L2 request arbiter
  // ==========================================================================

  weaver_l2_arb u_l2_arb (
    .clk          (clk),
    .rst_n        (l2_arb_rst_n),
    .ready_rst_n  (staging_ready_rst_n),
    .bank_valid   (bank_l2_valid),
    .bank_ready   (bank_l2_ready),
    .bank_addr    (bank_l2_addr),
    .bank_entry   (bank_l2_entry),
    .l2_req_valid (l2_req_valid),
    .l2_req_ready (l2_req_ready),
    .l2_req_addr  (l2_req_addr),
    .l2_req_id    (l2_req_id),
    .idle         (l2_idle)
  );

  // ==========================================================================
  // Quiescing and commands
  // ==========================================================================

  weaver_quiesce u_quiesce (
    .clk             (clk),
    .rst_n           (control_rst_n),
    .sample_enable   (phase_q),
    .command_request (command_request),
    .command_bist    (command_bist),
    .command_ack     (command_ack),
    .core_alive      (core_alive),
    .busy            (core_busy),
    .invalidate_done (invalidate_done),
    .bist_done       (bist_done_status),
    .bist_fail       (bist_fail_status),
    .parity_count    (parity_count),
    .slices_idle     (staged_idle == '1),
    .banks_idle      (ctl_idle),
    .staging_empty   (staging_empty),
    .l2_idle         (l2_idle),
    .accept          (accept),
    .ctl_hold        (ctl_hold),
    .ctl_clear       (ctl_clear),
    .ctl_clear_lru   (ctl_clear_lru),
    .parity_error    (ctl_parity_error),
    .bist_run        (bist_run),
    .bist_finished   (bist_finished),
    .bist_failed     (bist_failed)
  );

  // ==========================================================================
  // BIST controller
  // ==========================================================================

  weaver_bist_ctrl u_bist (
    .clk             (clk),
    .rst_n           (control_rst_n),
    .run             (bist_run),
    .finished        (bist_finished),
    .failed          (bist_failed),
    .bist_mode       (bist_mode),
    .bist_start      (bist_start),
    .bist_element    (bist_element),
    .bist_background (bist_background),
    .bist_clear      (bist_clear),
    .bist_select     (bist_select),
    .bank_done       (returned_bank_done),
    .bank_fail       (returned_bank_fail),
    .bank_result     (returned_bank_result),
    .stage_done      (returned_staging_done),
    .stage_fail      (returned_staging_fail),
    .stage_result    (returned_staging_result),
    .sample_enable   (phase_q),
    .result_index    (result_index),
    .result_value    (result_value),
    .fail_mask       (fail_mask),
    .cycles          (bist_cycles)
  );

  // ==========================================================================
  // BIST stages
  // ==========================================================================

  // One stage each way on every bank's run, placed about halfway from the
  // controller to the bank, with the reset of the slices above that point
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bist_stage
    weaver_bist_stage #(
      .DEPTH    (1),
      .RESULT_W (1 + 8 + 13)
    ) u_bist_stage (
      .clk                   (clk),
      .rst_n                 (slice_rst_n[b/2]),
      .controller_mode       (bist_mode),
      .controller_start      (bist_start),
      .controller_clear      (bist_clear),
      .controller_element    (bist_element),
      .controller_background (bist_background),
      .controller_select     (bist_select),
      .controller_result     ({returned_bank_done[b], returned_bank_fail[b*8 +: 8], returned_bank_result[b*13 +: 13]}),
      .unit_mode             (bank_bist_mode[b]),
      .unit_start            (bank_bist_start[b]),
      .unit_clear            (bank_bist_clear[b]),
      .unit_element          (bank_bist_element[b*3 +: 3]),
      .unit_background       (bank_bist_background[b]),
      .unit_select           (bank_bist_select[b*3 +: 3]),
      .unit_result           ({bank_bist_done[b], bank_bist_fail[b*8 +: 8], bank_bist_result[b*13 +: 13]})
    );
  end

  // The staging collars sit beside the controller, but they take two stages
  // each way, one for the bank's stage and one for its port register, so
  // that every collar runs each element in the same cycles.
  logic [2:0] unused_staging_select;

  weaver_bist_stage #(
    .DEPTH    (2),
    .SELECT   (1'b0),
    .RESULT_W (2 + 2 + 2 * 13)
  ) u_staging_bist_stage (
    .clk                   (clk),
    .rst_n                 (control_rst_n),
    .controller_mode       (bist_mode),
    .controller_start      (bist_start),
    .controller_clear      (bist_clear),
    .controller_element    (bist_element),
    .controller_background (bist_background),
    .controller_select     (3'd0),
    .controller_result     ({returned_staging_done, returned_staging_fail, returned_staging_result}),
    .unit_mode             (staging_bist_mode),
    .unit_start            (staging_bist_start),
    .unit_clear            (staging_bist_clear),
    .unit_element          (staging_bist_element),
    .unit_background       (staging_bist_background),
    .unit_select           (unused_staging_select),
    .unit_result           ({staging_bist_done, staging_bist_fail, staging_bist_result})
  );

  // ==========================================================================
  // Control registers
  // ==========================================================================

  weaver_csr u_csr (
    .clk             (clk_ctrl),
    .rst_n           (csr_rst_n),
    .ready_rst_n     (ctrl_sync_rst_n),
    .csr_awvalid     (csr_awvalid),
    .csr_awready     (csr_awready),
    .csr_awaddr      (csr_awaddr),
    .csr_wvalid      (csr_wvalid),
    .csr_wready      (csr_wready),
    .csr_wdata       (csr_wdata),
    .csr_wstrb       (csr_wstrb),
    .csr_bvalid      (csr_bvalid),
    .csr_bready      (csr_bready),
    .csr_bresp       (csr_bresp),
    .csr_arvalid     (csr_arvalid),
    .csr_arready     (csr_arready),
    .csr_araddr      (csr_araddr),
    .csr_rvalid      (csr_rvalid),
    .csr_rready      (csr_rready),
    .csr_rdata       (csr_rdata),
    .csr_rresp       (csr_rresp),
    .core_alive      (core_alive),
    .core_busy       (core_busy),
    .command_ack     (command_ack),
    .invalidate_done (invalidate_done),
    .bist_done       (bist_done_status),
    .bist_fail       (bist_fail_status),
    .bist_cycles     (bist_cycles),
    .fail_mask       (fail_mask),
    .parity_count    (parity_count),
    .result_value    (result_value),
    .command_request (command_request),
    .command_bist    (command_bist),
    .result_index    (result_index)
  );

  // ==========================================================================
  // Bank partitions
  // ==========================================================================

  logic [NUM_BANKS-1:0] bank_rst_n;

  // The top's own scan chains are stitched after synthesis
  logic unused_scan_in;

  assign unused_scan_in  = ^scan_in[49:40];
  assign scan_out[49:40] = '0;

  // Each bank has its own reset pipeline, placed beside it. The copies are
  // identical, so they are kept from being merged in synthesis.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [2:0] reset_pipe;

    (* keep *) always_ff @(posedge clk) begin
      reset_pipe <= {reset_pipe[1:0], core_rst_n};
    end

    assign bank_rst_n[b] = reset_pipe[2];
  end

  weaver_bank u_bank0 (
    .clk               (clk),
    .rst_n             (bank_rst_n[0]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[9:0]),
    .scan_out          (scan_out[9:0]),
    .req_valid         (bank_req_valid[0]),
    .req_addr          (bank_req_addr[0]),
    .req_tag           (bank_req_tag[0]),
    .req_credit        (bank_req_credit[0]),
    .rsp_valid         (rsp_valid[0]),
    .rsp_data          (rsp_data[0*BEAT_W +: BEAT_W]),
    .rsp_tag           (rsp_tag[0*CORE_TAG_W +: CORE_TAG_W]),
    .rsp_core          (rsp_core[0*CORE_W +: CORE_W]),
    .sched_ready       (sched_ready[0*NUM_CORES +: NUM_CORES]),
    .sched_grant_valid (sched_grant_valid[0]),
    .sched_grant_core  (sched_grant_core[0*CORE_W +: CORE_W]),
    .sched_credit      (sched_credit),
    .fill_valid        (fill_valid[0]),
    .fill_entry        (fill_entry[0]),
    .fill_slot         (fill_slot[0]),
    .fill_data         (fill_data[0]),
    .waiters_valid     (waiters_valid[0]),
    .waiters_slot      (waiters_slot[0*SLOT_W +: SLOT_W]),
    .waiters_mask      (waiters_mask[0*NUM_CORES +: NUM_CORES]),
    .waiters_tag       (waiters_tag[0*TAGS_W +: TAGS_W]),
    .l2_valid          (bank_l2_valid[0]),
    .l2_ready          (bank_l2_ready[0]),
    .l2_addr           (bank_l2_addr[0*BANK_ADDR_W +: BANK_ADDR_W]),
    .l2_entry          (bank_l2_entry[0*DIR_W +: DIR_W]),
    .bist_mode         (bank_bist_mode[0]),
    .bist_start        (bank_bist_start[0]),
    .bist_element      (bank_bist_element[0*3 +: 3]),
    .bist_background   (bank_bist_background[0]),
    .bist_select       (bank_bist_select[0*3 +: 3]),
    .bist_done         (bank_bist_done[0]),
    .bist_fail         (bank_bist_fail[0*8 +: 8]),
    .bist_result       (bank_bist_result[0*13 +: 13]),
    .bist_clear        (bank_bist_clear[0]),
    .ctl_hold          (ctl_hold),
    .ctl_clear         (ctl_clear),
    .ctl_clear_lru     (ctl_clear_lru),
    .ctl_idle          (ctl_idle[0]),
    .ctl_parity_error  (ctl_parity_error[0])
  );

  weaver_bank u_bank1 (
    .clk               (clk),
    .rst_n             (bank_rst_n[1]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[19:10]),
    .scan_out          (scan_out[19:10]),
    .req_valid         (bank_req_valid[1]),
    .req_addr          (bank_req_addr[1]),
    .req_tag           (bank_req_tag[1]),
    .req_credit        (bank_req_credit[1]),
    .rsp_valid         (rsp_valid[1]),
    .rsp_data          (rsp_data[1*BEAT_W +: BEAT_W]),
    .rsp_tag           (rsp_tag[1*CORE_TAG_W +: CORE_TAG_W]),
    .rsp_core          (rsp_core[1*CORE_W +: CORE_W]),
    .sched_ready       (sched_ready[1*NUM_CORES +: NUM_CORES]),
    .sched_grant_valid (sched_grant_valid[1]),
    .sched_grant_core  (sched_grant_core[1*CORE_W +: CORE_W]),
    .sched_credit      (sched_credit),
    .fill_valid        (fill_valid[1]),
    .fill_entry        (fill_entry[0]),
    .fill_slot         (fill_slot[0]),
    .fill_data         (fill_data[0]),
    .waiters_valid     (waiters_valid[1]),
    .waiters_slot      (waiters_slot[1*SLOT_W +: SLOT_W]),
    .waiters_mask      (waiters_mask[1*NUM_CORES +: NUM_CORES]),
    .waiters_tag       (waiters_tag[1*TAGS_W +: TAGS_W]),
    .l2_valid          (bank_l2_valid[1]),
    .l2_ready          (bank_l2_ready[1]),
    .l2_addr           (bank_l2_addr[1*BANK_ADDR_W +: BANK_ADDR_W]),
    .l2_entry          (bank_l2_entry[1*DIR_W +: DIR_W]),
    .bist_mode         (bank_bist_mode[1]),
    .bist_start        (bank_bist_start[1]),
    .bist_element      (bank_bist_element[1*3 +: 3]),
    .bist_background   (bank_bist_background[1]),
    .bist_select       (bank_bist_select[1*3 +: 3]),
    .bist_done         (bank_bist_done[1]),
    .bist_fail         (bank_bist_fail[1*8 +: 8]),
    .bist_result       (bank_bist_result[1*13 +: 13]),
    .bist_clear        (bank_bist_clear[1]),
    .ctl_hold          (ctl_hold),
    .ctl_clear         (ctl_clear),
    .ctl_clear_lru     (ctl_clear_lru),
    .ctl_idle          (ctl_idle[1]),
    .ctl_parity_error  (ctl_parity_error[1])
  );

  weaver_bank u_bank2 (
    .clk               (clk),
    .rst_n             (bank_rst_n[2]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[29:20]),
    .scan_out          (scan_out[29:20]),
    .req_valid         (bank_req_valid[2]),
    .req_addr          (bank_req_addr[2]),
    .req_tag           (bank_req_tag[2]),
    .req_credit        (bank_req_credit[2]),
    .rsp_valid         (rsp_valid[2]),
    .rsp_data          (rsp_data[2*BEAT_W +: BEAT_W]),
    .rsp_tag           (rsp_tag[2*CORE_TAG_W +: CORE_TAG_W]),
    .rsp_core          (rsp_core[2*CORE_W +: CORE_W]),
    .sched_ready       (sched_ready[2*NUM_CORES +: NUM_CORES]),
    .sched_grant_valid (sched_grant_valid[2]),
    .sched_grant_core  (sched_grant_core[2*CORE_W +: CORE_W]),
    .sched_credit      (sched_credit),
    .fill_valid        (fill_valid[2]),
    .fill_entry        (fill_entry[1]),
    .fill_slot         (fill_slot[1]),
    .fill_data         (fill_data[1]),
    .waiters_valid     (waiters_valid[2]),
    .waiters_slot      (waiters_slot[2*SLOT_W +: SLOT_W]),
    .waiters_mask      (waiters_mask[2*NUM_CORES +: NUM_CORES]),
    .waiters_tag       (waiters_tag[2*TAGS_W +: TAGS_W]),
    .l2_valid          (bank_l2_valid[2]),
    .l2_ready          (bank_l2_ready[2]),
    .l2_addr           (bank_l2_addr[2*BANK_ADDR_W +: BANK_ADDR_W]),
    .l2_entry          (bank_l2_entry[2*DIR_W +: DIR_W]),
    .bist_mode         (bank_bist_mode[2]),
    .bist_start        (bank_bist_start[2]),
    .bist_element      (bank_bist_element[2*3 +: 3]),
    .bist_background   (bank_bist_background[2]),
    .bist_select       (bank_bist_select[2*3 +: 3]),
    .bist_done         (bank_bist_done[2]),
    .bist_fail         (bank_bist_fail[2*8 +: 8]),
    .bist_result       (bank_bist_result[2*13 +: 13]),
    .bist_clear        (bank_bist_clear[2]),
    .ctl_hold          (ctl_hold),
    .ctl_clear         (ctl_clear),
    .ctl_clear_lru     (ctl_clear_lru),
    .ctl_idle          (ctl_idle[2]),
    .ctl_parity_error  (ctl_parity_error[2])
  );

  weaver_bank u_bank3 (
    .clk               (clk),
    .rst_n             (bank_rst_n[3]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[39:30]),
    .scan_out          (scan_out[39:30]),
    .req_valid         (bank_req_valid[3]),
    .req_addr          (bank_req_addr[3]),
    .req_tag           (bank_req_tag[3]),
    .req_credit        (bank_req_credit[3]),
    .rsp_valid         (rsp_valid[3]),
    .rsp_data          (rsp_data[3*BEAT_W +: BEAT_W]),
    .rsp_tag           (rsp_tag[3*CORE_TAG_W +: CORE_TAG_W]),
    .rsp_core          (rsp_core[3*CORE_W +: CORE_W]),
    .sched_ready       (sched_ready[3*NUM_CORES +: NUM_CORES]),
    .sched_grant_valid (sched_grant_valid[3]),
    .sched_grant_core  (sched_grant_core[3*CORE_W +: CORE_W]),
    .sched_credit      (sched_credit),
    .fill_valid        (fill_valid[3]),
    .fill_entry        (fill_entry[1]),
    .fill_slot         (fill_slot[1]),
    .fill_data         (fill_data[1]),
    .waiters_valid     (waiters_valid[3]),
    .waiters_slot      (waiters_slot[3*SLOT_W +: SLOT_W]),
    .waiters_mask      (waiters_mask[3*NUM_CORES +: NUM_CORES]),
    .waiters_tag       (waiters_tag[3*TAGS_W +: TAGS_W]),
    .l2_valid          (bank_l2_valid[3]),
    .l2_ready          (bank_l2_ready[3]),
    .l2_addr           (bank_l2_addr[3*BANK_ADDR_W +: BANK_ADDR_W]),
    .l2_entry          (bank_l2_entry[3*DIR_W +: DIR_W]),
    .bist_mode         (bank_bist_mode[3]),
    .bist_start        (bank_bist_start[3]),
    .bist_element      (bank_bist_element[3*3 +: 3]),
    .bist_background   (bank_bist_background[3]),
    .bist_select       (bank_bist_select[3*3 +: 3]),
    .bist_done         (bank_bist_done[3]),
    .bist_fail         (bank_bist_fail[3*8 +: 8]),
    .bist_result       (bank_bist_result[3*13 +: 13]),
    .bist_clear        (bank_bist_clear[3]),
    .ctl_hold          (ctl_hold),
    .ctl_clear         (ctl_clear),
    .ctl_clear_lru     (ctl_clear_lru),
    .ctl_idle          (ctl_idle[3]),
    .ctl_parity_error  (ctl_parity_error[3])
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic [NUM_CORES-1:0] request_staged;

  for (genvar c = 0; c < NUM_CORES; c++) begin : g_staged
    assign request_staged[c] = (far_valid[c] != '0) || (far_credit[c] != '0);
  end

  // Quiescing must hold ctl_hold back while a request or its slot credit is
  // in a request stage. Flops start random in simulation, so the check waits
  // eight cycles after the reset.
  stages_empty_in_hold: assert property (@(posedge clk) disable iff (!control_rst_n)
    !$past(control_rst_n, 8) || !ctl_hold || (request_staged == '0));

endmodule

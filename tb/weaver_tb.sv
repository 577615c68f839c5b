// ============================================================================
// weaver_tb.sv : top-level testbench of the geometry cache
// ============================================================================

`timescale 1ns / 1ps

module weaver_tb;

  import weaver_ref_pkg::*;
  import weaver_tb_pkg::*;
  import weaver_fault_pkg::*;

  localparam longint WATCHDOG_CYCLES = 120000;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  realtime period_ns;
  logic    clk;
  logic    ctrl_phase;
  logic    ctrl_edge_next;
  logic    rst_n;
  logic    ctrl_rst_n;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.938;
    drive_delay = period_ns / 5.0;
    clk        = 1'b0;
    ctrl_phase = 1'b0;
    ctrl_edge_next = 1'b1;
    rst_n      = 1'b0;
    ctrl_rst_n = 1'b0;
    scoreboard = new();
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The cycle count moves at the rising edge. Inputs change drive_delay
  // later and outputs are sampled on the falling edge, so no flop of a gated
  // clock in the design races the bench.
  always @(posedge clk)
    cycle++;

  // The chip's clock controller alternates ctrl_phase through both resets.
  // ctrl_edge_next is high in each cycle that ends with a clk_ctrl edge, and
  // the controller raises ctrl_phase in the cycle before it.
  always begin
    @(posedge clk);
    #(drive_delay);
    ctrl_edge_next = ~ctrl_edge_next;
    ctrl_phase     = ~ctrl_edge_next;
    rst_n      = !core_reset_at(cycle);
    ctrl_rst_n = !ctrl_reset_at(cycle);
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [7:0]    core_req_valid;
  logic [7:0]    core_req_ready;
  logic [271:0]  core_req_addr;
  logic [47:0]   core_req_tag;
  logic [7:0]    core_rsp_valid;
  logic [1023:0] core_rsp_data;
  logic [47:0]   core_rsp_tag;
  logic [7:0]    core_rsp_credit;

  logic          l2_req_valid;
  logic          l2_req_ready;
  logic [33:0]   l2_req_addr;
  logic [4:0]    l2_req_id;
  logic          l2_fill_valid;
  logic [255:0]  l2_fill_data;
  logic [4:0]    l2_fill_id;
  logic          l2_fill_credit;

  logic          csr_awvalid;
  logic          csr_awready;
  logic [11:0]   csr_awaddr;
  logic          csr_wvalid;
  logic          csr_wready;
  logic [31:0]   csr_wdata;
  logic [3:0]    csr_wstrb;
  logic          csr_bvalid;
  logic          csr_bready;
  logic [1:0]    csr_bresp;
  logic          csr_arvalid;
  logic          csr_arready;
  logic [11:0]   csr_araddr;
  logic          csr_rvalid;
  logic          csr_rready;
  logic [31:0]   csr_rdata;
  logic [1:0]    csr_rresp;

  logic [49:0]   scan_out;

  weaver_gc dut (
    .clk             (clk),
    .ctrl_phase      (ctrl_phase),
    .rst_n           (rst_n),
    .ctrl_rst_n      (ctrl_rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (50'd0),
    .scan_out        (scan_out),
    .core_req_valid  (core_req_valid),
    .core_req_ready  (core_req_ready),
    .core_req_addr   (core_req_addr),
    .core_req_tag    (core_req_tag),
    .core_rsp_valid  (core_rsp_valid),
    .core_rsp_data   (core_rsp_data),
    .core_rsp_tag    (core_rsp_tag),
    .core_rsp_credit (core_rsp_credit),
    .l2_req_valid    (l2_req_valid),
    .l2_req_ready    (l2_req_ready),
    .l2_req_addr     (l2_req_addr),
    .l2_req_id       (l2_req_id),
    .l2_fill_valid   (l2_fill_valid),
    .l2_fill_data    (l2_fill_data),
    .l2_fill_id      (l2_fill_id),
    .l2_fill_credit  (l2_fill_credit),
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
    .csr_rresp       (csr_rresp)
  );

  // ==========================================================================
  // Cores, L2 and control master
  // ==========================================================================

  for (genvar core = 0; core < 8; core++) begin : g_core
    weaver_tb_core_agent u_agent (
      .clk        (clk),
      .rst_n      (rst_n),
      .core_index (3'(core)),
      .req_valid  (core_req_valid[core]),
      .req_ready  (core_req_ready[core]),
      .req_addr   (core_req_addr[core*34 +: 34]),
      .req_tag    (core_req_tag[core*6 +: 6]),
      .rsp_valid  (core_rsp_valid[core]),
      .rsp_data   (core_rsp_data[core*128 +: 128]),
      .rsp_tag    (core_rsp_tag[core*6 +: 6]),
      .rsp_credit (core_rsp_credit[core])
    );

    weaver_tb_port_check u_port (
      .clk        (clk),
      .rst_n      (rst_n),
      .core_index (3'(core)),
      .req_valid  (core_req_valid[core]),
      .req_ready  (core_req_ready[core]),
      .rsp_credit (core_rsp_credit[core]),
      .rsp_valid  (core_rsp_valid[core]),
      .rsp_data   (core_rsp_data[core*128 +: 128]),
      .rsp_tag    (core_rsp_tag[core*6 +: 6])
    );
  end

  weaver_tb_l2_model u_l2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .req_valid   (l2_req_valid),
    .req_ready   (l2_req_ready),
    .req_addr    (l2_req_addr),
    .req_id      (l2_req_id),
    .fill_valid  (l2_fill_valid),
    .fill_data   (l2_fill_data),
    .fill_id     (l2_fill_id),
    .fill_credit (l2_fill_credit)
  );

  weaver_tb_csr_master u_csr (
    .clk        (clk),
    .ctrl_phase (ctrl_edge_next),
    .ctrl_rst_n (ctrl_rst_n),
    .awvalid    (csr_awvalid),
    .awready    (csr_awready),
    .awaddr     (csr_awaddr),
    .wvalid     (csr_wvalid),
    .wready     (csr_wready),
    .wdata      (csr_wdata),
    .wstrb      (csr_wstrb),
    .bvalid     (csr_bvalid),
    .bready     (csr_bready),
    .bresp      (csr_bresp),
    .arvalid    (csr_arvalid),
    .arready    (csr_arready),
    .araddr     (csr_araddr),
    .rvalid     (csr_rvalid),
    .rready     (csr_rready),
    .rdata      (csr_rdata),
    .rresp      (csr_rresp)
  );

  weaver_tb_scoreboard u_monitor (
    .clk            (clk),
    .ctrl_phase     (ctrl_edge_next),
    .rst_n          (rst_n),
    .ctrl_rst_n     (ctrl_rst_n),
    .core_req_valid (core_req_valid),
    .core_req_ready (core_req_ready),
    .core_rsp_valid (core_rsp_valid),
    .l2_req_valid   (l2_req_valid),
    .l2_req_ready   (l2_req_ready),
    .l2_req_addr    (l2_req_addr),
    .l2_req_id      (l2_req_id),
    .l2_fill_credit (l2_fill_credit),
    .csr_awready    (csr_awready),
    .csr_wready     (csr_wready),
    .csr_arready    (csr_arready),
    .csr_bvalid     (csr_bvalid),
    .csr_rvalid     (csr_rvalid)
  );

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  always @(negedge clk)
    if (cycle >= WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: run still going after %0d cycles", WATCHDOG_CYCLES));
      finish_run();
    end

  // ==========================================================================
  // Tests
  // ==========================================================================

  `include "weaver_tb_tests.svh"
  `include "weaver_tb_tests_traffic.svh"
  `include "weaver_tb_tests_resets.svh"
  `include "weaver_tb_tests_credits.svh"
  `include "weaver_tb_tests_victim.svh"

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    run_test();
    finish_run();
  end

endmodule

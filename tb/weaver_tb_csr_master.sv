// ============================================================================
// weaver_tb_csr_master.sv : AXI4-Lite master on the control clock phase
// ============================================================================

`timescale 1ns / 1ps

module weaver_tb_csr_master
  import weaver_tb_pkg::*;
(
  input  logic        clk,
  input  logic        ctrl_phase,
  input  logic        ctrl_rst_n,

  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  localparam int TIMEOUT = 400;

  // Edges of the last read address, write and write response handshakes,
  // and the cycle in which the last write's valids rose
  longint ar_cycle;
  longint aw_cycle;
  longint w_cycle;
  longint b_cycle;
  longint writes_done;
  longint reads_done;

  bit trace;

  // Handshake trace for debugging, with +axi_trace
  always @(negedge clk)
    if (trace && ctrl_phase)
      $display("[%0d] axi aw %b%b w %b%b b %b%b ar %b%b r %b%b rdata %08h rst %b", cycle,
               awvalid, awready, wvalid, wready, bvalid, bready, arvalid, arready,
               rvalid, rready, rdata, ctrl_rst_n);

  initial begin
    trace   = $test$plusargs("axi_trace");
    awvalid = 1'b0;
    awaddr  = '0;
    wvalid  = 1'b0;
    wdata   = '0;
    wstrb   = '0;
    bready  = 1'b0;
    arvalid = 1'b0;
    araddr  = '0;
    rready  = 1'b0;
    writes_done = 0;
    reads_done  = 0;
  end

  // Slave outputs as they stand before the coming clk_ctrl edge
  logic        s_awready;
  logic        s_wready;
  logic        s_bvalid;
  logic [1:0]  s_bresp;
  logic        s_arready;
  logic        s_rvalid;
  logic [31:0] s_rdata;
  logic [1:0]  s_rresp;
  logic        s_ctrl_rst_n;

  // The master shares the cache's phase: a clk_ctrl edge is a clk edge that
  // ends a cycle with ctrl_phase high. The slave is sampled on the falling
  // edge before it, and the master drives a little after it.
  task automatic ctrl_edge();
    do
      @(negedge clk);
    while (!ctrl_phase);
    s_awready    = awready;
    s_wready     = wready;
    s_bvalid     = bvalid;
    s_bresp      = bresp;
    s_arready    = arready;
    s_rvalid     = rvalid;
    s_rdata      = rdata;
    s_rresp      = rresp;
    s_ctrl_rst_n = ctrl_rst_n;
    @(posedge clk);
    #(drive_delay);
  endtask

  task automatic ctrl_cycles(int count);
    repeat (count)
      ctrl_edge();
  endtask

  // ==========================================================================
  // Write
  // ==========================================================================

  // A transfer asked for during ctrl_rst_n waits for its end. With
  // drop_in_reset it is dropped instead, as the queue of a master reset with
  // the slave would be, so that a caller that has stopped asking does not
  // start one after the reset beside another caller's transfer.

  // order: 0 address first, 1 data first, 2 together, 3 random
  task automatic write(input logic [11:0] addr, input logic [31:0] data,
                       input logic [3:0] strb = 4'hF, input int order = 3,
                       output bit done, input bit drop_in_reset = 1'b0);
    bit aw_done;
    bit w_done;
    bit aw_driven;
    bit w_driven;
    int lead;
    int waited;

    if (order == 3)
      order = int'($urandom_range(2));
    lead    = int'($urandom_range(1, 3));
    aw_done = 1'b0;
    w_done  = 1'b0;
    done    = 1'b0;
    waited  = 0;

    // The valids as the slave sees them at the coming edge. The master is
    // reset with the slave, so it starts nothing during ctrl_rst_n.
    aw_driven = order != 1;
    w_driven  = order != 0;
    do
      ctrl_edge();
    while (!s_ctrl_rst_n && !drop_in_reset);
    if (!s_ctrl_rst_n)
      return;
    awvalid <= aw_driven;
    wvalid  <= w_driven;
    aw_cycle = cycle;
    awaddr <= addr;
    wdata  <= data;
    wstrb  <= strb;

    while (!(aw_done && w_done)) begin
      ctrl_edge();
      if (!s_ctrl_rst_n) begin
        awvalid <= 1'b0;
        wvalid  <= 1'b0;
        return;
      end
      if (aw_driven && s_awready) begin
        aw_done   = 1'b1;
        aw_driven = 1'b0;
        awvalid <= 1'b0;
      end
      if (w_driven && s_wready) begin
        w_done   = 1'b1;
        w_driven = 1'b0;
        wvalid <= 1'b0;
      end
      if (lead > 0)
        lead--;
      if (lead == 0 && !aw_done && !aw_driven) begin
        aw_driven = 1'b1;
        awvalid <= 1'b1;
      end
      if (lead == 0 && !w_done && !w_driven) begin
        w_driven = 1'b1;
        wvalid <= 1'b1;
      end
      if (++waited > TIMEOUT) begin
        fail($sformatf("AXI write to 0x%03h: no address or data handshake", addr));
        awvalid <= 1'b0;
        wvalid  <= 1'b0;
        return;
      end
    end

    w_cycle = cycle;
    bready <= 1'b1;
    do begin
      ctrl_edge();
      if (!s_ctrl_rst_n) begin
        bready <= 1'b0;
        return;
      end
      if (++waited > TIMEOUT) begin
        fail($sformatf("AXI write to 0x%03h: no write response", addr));
        bready <= 1'b0;
        return;
      end
    end while (!s_bvalid);
    bready <= 1'b0;
    if (s_bresp != 2'b00)
      fail($sformatf("AXI write to 0x%03h: BRESP %0d", addr, s_bresp));
    b_cycle = cycle;
    writes_done++;
    done = 1'b1;
  endtask

  // ==========================================================================
  // Read
  // ==========================================================================

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output bit done,
                      input bit drop_in_reset = 1'b0);
    int waited;
    bit ready_driven;

    data   = 'x;
    done   = 1'b0;
    waited = 0;

    do
      ctrl_edge();
    while (!s_ctrl_rst_n && !drop_in_reset);
    if (!s_ctrl_rst_n)
      return;
    arvalid <= 1'b1;
    araddr  <= addr;
    do begin
      ctrl_edge();
      if (!s_ctrl_rst_n) begin
        arvalid <= 1'b0;
        return;
      end
      if (++waited > TIMEOUT) begin
        fail($sformatf("AXI read of 0x%03h: no address handshake", addr));
        arvalid <= 1'b0;
        return;
      end
    end while (!s_arready);
    arvalid  <= 1'b0;
    ar_cycle = cycle;

    // ready_driven is the RREADY that the slave sees at the coming edge
    ready_driven = int'($urandom_range(3)) != 0;
    rready <= ready_driven;
    forever begin
      ctrl_edge();
      if (!s_ctrl_rst_n) begin
        rready <= 1'b0;
        return;
      end
      if (++waited > TIMEOUT) begin
        fail($sformatf("AXI read of 0x%03h: no read data", addr));
        rready <= 1'b0;
        return;
      end
      if (s_rvalid && ready_driven)
        break;
      ready_driven = 1'b1;
      rready <= 1'b1;
    end
    rready <= 1'b0;
    if (s_rresp != 2'b00)
      fail($sformatf("AXI read of 0x%03h: RRESP %0d", addr, s_rresp));
    data = s_rdata;
    reads_done++;
    done = 1'b1;
  endtask

endmodule

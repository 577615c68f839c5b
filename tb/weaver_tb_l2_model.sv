// ============================================================================
// weaver_tb_l2_model.sv : L2 slice model with read checks and fill credits
// ============================================================================

`timescale 1ns / 1ps

module weaver_tb_l2_model
  import weaver_ref_pkg::*;
  import weaver_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [33:0]  req_addr,
  input  logic [4:0]   req_id,

  output logic         fill_valid,
  output logic [255:0] fill_data,
  output logic [4:0]   fill_id,
  input  logic         fill_credit
);

  typedef struct {
    bit          open;
    logic [33:0] addr;
    longint      accepted_at;
    longint      due;
  } read_t;

  read_t        reads [32];
  int           fill_beat;
  int           fill_read;
  logic [33:0]  fill_addr;
  longint       last_beat1;

  initial begin
    req_ready  = 1'b0;
    fill_valid = 1'b0;
    fill_data  = '0;
    fill_id    = '0;
  end

  // ==========================================================================
  // Fill choice
  // ==========================================================================

  // A random read whose delay has passed, or -1
  function automatic int due_read();
    int start;
    int count;
    count = 0;
    for (int id = 0; id < 32; id++)
      if (reads[id].open && reads[id].due <= cycle)
        count++;
    if (count == 0)
      return -1;
    if (l2_hold_fills && count < 32 && count < l2_outstanding)
      return -1;
    start = int'($urandom_range(31));
    for (int i = 0; i < 32; i++)
      if (reads[(start + i) % 32].open && reads[(start + i) % 32].due <= cycle)
        return (start + i) % 32;
    return -1;
  endfunction

  // A read is sent for a miss, whose request stays outstanding until the
  // fill has served it. The bench forgets every request at rst_n, so a read
  // left over from before a reset names no outstanding request.
  function automatic bit requested(logic [33:0] addr);
    for (int core = 0; core < CORES; core++)
      foreach (scoreboard.pending[core][i])
        if (scoreboard.pending[core][i].addr == addr)
          return 1'b1;
    return 1'b0;
  endfunction

  // ==========================================================================
  // L2 cycle
  // ==========================================================================

  logic         next_ready;
  logic         next_valid;
  logic [255:0] next_data;
  logic [4:0]   next_id;

  // Sampled on the falling edge, driven just after the rising edge
  always begin
    @(negedge clk);
    sample_and_decide();
    @(posedge clk);
    #(drive_delay);
    req_ready  = next_ready;
    fill_valid = next_valid;
    fill_data  = next_data;
    fill_id    = next_id;
  end

  task automatic sample_and_decide();
    int id;

    next_ready = req_ready;
    next_valid = 1'b0;
    next_data  = fill_data;
    next_id    = fill_id;

    if (!rst_n) begin
      // The L2 is reset with the cluster and drops every read in flight
      for (id = 0; id < 32; id++)
        if (reads[id].open) begin
          reads[id].open = 1'b0;
          l2_discarded++;
        end
      l2_outstanding = 0;
      l2_credits     = FILL_CREDITS;
      fill_beat      = 0;
      last_beat1     = -2;
      next_ready     = 1'b0;
    end
    else begin

      // Read request
      if (req_valid && req_ready) begin
        id = int'(req_id);
        if (req_id[4:3] != req_addr[1:0])
          fail($sformatf("L2 read ID %0d names bank %0d for line 0x%09h", id, req_id[4:3], req_addr));
        if (reads[id].open)
          fail($sformatf("L2 read ID %0d reused while its read of 0x%09h is outstanding",
                         id, reads[id].addr));
        for (int other = 0; other < 32; other++)
          if (reads[other].open && reads[other].addr == req_addr)
            fail($sformatf("second L2 read of line 0x%09h (ID %0d) while ID %0d is outstanding",
                           req_addr, id, other));
        if (!requested(req_addr))
          fail($sformatf("L2 read of line 0x%09h (ID %0d), which no core has requested since rst_n or is still waiting for",
                         req_addr, id));
        reads[id].open        = 1'b1;
        reads[id].addr        = req_addr;
        reads[id].accepted_at = cycle + 1;
        reads[id].due         = cycle + 1 + longint'(random_range(l2_delay_min, l2_delay_max));
        l2_reads[req_addr]    = reads_of(req_addr) + 1;
        l2_reads_total++;
        l2_outstanding++;
      end
      if (l2_ready_period > 0)
        next_ready = cycle % l2_ready_period == 0;
      else
        next_ready = int'($urandom_range(99)) < l2_ready_pct;

      // Fill credit return
      if (fill_credit) begin
        l2_credits++;
        if (l2_credits > FILL_CREDITS)
          fail($sformatf("fill credit returned with all %0d credits held", FILL_CREDITS));
      end

      // Fill beats
      if (fill_beat == 1) begin
        next_valid = 1'b1;
        next_data  = fill_data_of(fill_addr, 1);
        next_id    = 5'(fill_read);
        reads[fill_read].open = 1'b0;
        l2_outstanding--;
        l2_fills_total++;
        last_beat1 = cycle;
        fill_beat  = 0;
      end
      else begin
        id = (l2_credits > 0) ? due_read() : -1;
        if (id >= 0) begin
          if (last_beat1 == cycle - 1)
            l2_back_to_back++;
          l2_credits--;
          fill_read  = id;
          fill_addr  = reads[id].addr;
          next_valid = 1'b1;
          next_data  = fill_data_of(fill_addr, 0);
          next_id    = 5'(id);
          fill_beat  = 1;
        end
        else begin
          next_data  = {8{32'($urandom)}};
          next_id    = 5'($urandom);
        end
      end

      if (l2_credits < 0)
        fail("L2 sent a fill without a credit");
    end
  endtask

  function automatic logic [255:0] fill_data_of(logic [33:0] addr, int beat);
    return weaver_ref_pkg::fill_data(addr, beat);
  endfunction

endmodule

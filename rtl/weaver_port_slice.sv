// ============================================================================
// weaver_port_slice.sv : core port request and response slice
// ============================================================================

module weaver_port_slice
  import weaver_pkg::*;
#(
  parameter int CORE = 0
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             ready_rst_n,

  // Core request port
  input  logic                             accept,
  input  logic                             core_req_valid,
  output logic                             core_req_ready,
  input  logic [LINE_ADDR_W-1:0]           core_req_addr,
  input  logic [CORE_TAG_W-1:0]            core_req_tag,

  // Request bus to the banks
  output logic [NUM_BANKS-1:0]             bus_valid,
  output logic [BANK_ADDR_W-1:0]           bus_addr,
  output logic [CORE_TAG_W-1:0]            bus_tag,
  input  logic [NUM_BANKS-1:0]             slot_credit,
  output logic                             idle,

  // Line credits
  input  logic                             core_rsp_credit,
  output logic                             line_credit,

  // Beat mux select from the scheduler
  input  logic                             select_valid,
  input  logic [2:0]                       select_source,

  // Beat sources
  input  logic [NUM_BANKS-1:0]             bank_valid,
  input  logic [NUM_BANKS*BEAT_W-1:0]      bank_data,
  input  logic [NUM_BANKS*CORE_TAG_W-1:0]  bank_tag,
  input  logic [NUM_BANKS*CORE_W-1:0]      bank_core,
  input  logic                             mcast_valid,
  input  logic [BEAT_W-1:0]                mcast_data,
  input  logic [CORE_TAG_W-1:0]            mcast_tag,

  // Core response port
  output logic                             core_rsp_valid,
  output logic [BEAT_W-1:0]                core_rsp_data,
  output logic [CORE_TAG_W-1:0]            core_rsp_tag
);

  localparam int ENTRY_W  = CORE_TAG_W + LINE_ADDR_W;
  localparam int SOURCES  = NUM_BANKS + 1;
  localparam int CREDIT_W = $clog2(SLOT_DEPTH + 1);
  localparam int UNPAID_W = $clog2(CORE_REQUEST_LIMIT + 1);

  // ==========================================================================
  // Request side
  // ==========================================================================

  logic [ENTRY_W-1:0]     skid_entry [2];
  logic                   skid_head;
  logic                   skid_tail;
  logic [1:0]             skid_count;
  logic [CREDIT_W-1:0]    credits [NUM_BANKS];
  logic [NUM_BANKS-1:0]   credit_return;

  logic [ENTRY_W-1:0]     head;
  logic [BANK_SEL_W-1:0]  head_bank;
  logic [BANK_SEL_W-1:0]  in_bank;
  logic [BANK_SEL_W-1:0]  issue_bank;
  logic [NUM_BANKS-1:0]   credit_ok;
  logic                   skid_empty;
  logic                   take;
  logic                   bypass;
  logic                   issue_head;
  logic                   issue;
  logic                   push;
  logic                   pop;
  logic [1:0]             count_next;

  assign head       = skid_entry[skid_head];
  assign head_bank  = head[BANK_SEL_W-1:0];
  assign in_bank    = core_req_addr[BANK_SEL_W-1:0];
  assign skid_empty = (skid_count == 2'd0);

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      credit_ok[b] = (credits[b] != '0);
    end
  end

  // Issue decision
  assign take       = core_req_valid && core_req_ready;
  assign bypass     = skid_empty && take && credit_ok[in_bank];
  assign issue_head = !skid_empty && credit_ok[head_bank];
  assign issue      = bypass || issue_head;
  assign issue_bank = skid_empty ? in_bank : head_bank;
  assign push       = take && !bypass;
  assign pop        = issue_head;
  assign count_next = skid_count + 2'(push) - 2'(pop);

  // Skid buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_head  <= 1'b0;
      skid_tail  <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      skid_count <= count_next;
      if (push) begin
        skid_tail <= !skid_tail;
      end
      if (pop) begin
        skid_head <= !skid_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      skid_entry[skid_tail] <= {core_req_tag, core_req_addr};
    end
  end

  // Requests not yet answered by a returned line credit, held to the line
  // credits. Every line in flight then has a credit at the scheduler, so a
  // core that withholds credits never leaves a queue entry, waiter list or
  // staging slot waiting for it.
  logic [UNPAID_W-1:0]  unpaid;
  logic [UNPAID_W-1:0]  unpaid_next;

  assign unpaid_next = unpaid + UNPAID_W'(take) - UNPAID_W'(core_rsp_credit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unpaid <= '0;
    end else begin
      unpaid <= unpaid_next;
    end
  end

  // Ready is a register, so the skid buffer takes the request in flight.
  // Its count treats every taken request as pushed: a bypass needs an empty
  // buffer, where both counts stay under 2, and the request's bank bits then
  // stay off the path into the ready register.
  logic [1:0]  ready_count;

  assign ready_count = skid_count + 2'(take) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      core_req_ready <= 1'b0;
    end else begin
      core_req_ready <= accept && (ready_count < 2'd2) && (unpaid_next < UNPAID_W'(CORE_REQUEST_LIMIT));
    end
  end

  // Request bus register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        bus_valid[b] <= issue && (issue_bank == BANK_SEL_W'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_empty) begin
      bus_addr <= core_req_addr[LINE_ADDR_W-1:BANK_SEL_W];
      bus_tag  <= core_req_tag;
    end else begin
      bus_addr <= head[LINE_ADDR_W-1:BANK_SEL_W];
      bus_tag  <= head[ENTRY_W-1:LINE_ADDR_W];
    end
  end

  // Input slot credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        credits[b] <= CREDIT_W'(SLOT_DEPTH);
      end
    end else begin
      credit_return <= slot_credit;
      for (int b = 0; b < NUM_BANKS; b++) begin
        credits[b] <= credits[b]
                    - CREDIT_W'(issue && (issue_bank == BANK_SEL_W'(b)))
                    + CREDIT_W'(credit_return[b]);
      end
    end
  end

  // Idle for quiescing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= skid_empty && (bus_valid == '0) && (credit_return == '0);
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (credits[b] != CREDIT_W'(SLOT_DEPTH)) begin
          idle <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Response side
  // ==========================================================================

  logic                   select_arrived;
  logic [2:0]             select_arrived_source;
  logic [SOURCES-1:0]     select_active;
  logic [1:0]             select_count;
  logic [SOURCES-1:0]     source_valid;
  logic                   beat_valid;
  logic [BEAT_W-1:0]      beat_data;
  logic [CORE_TAG_W-1:0]  beat_tag;

  // Select arrival register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_arrived        <= 1'b0;
      select_arrived_source <= 3'd0;
    end else begin
      select_arrived        <= select_valid;
      select_arrived_source <= select_source;
    end
  end

  // Select window of four beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_active <= '0;
      select_count  <= 2'd0;
    end else if (select_arrived) begin
      select_count <= 2'd3;
      for (int s = 0; s < SOURCES; s++) begin
        select_active[s] <= (select_arrived_source == 3'(s));
      end
    end else if (select_count != 2'd0) begin
      select_count <= select_count - 2'd1;
    end else begin
      select_active <= '0;
    end
  end

  // Five to one beat mux
  assign source_valid = {mcast_valid, bank_valid};

  always_comb begin
    beat_valid = |(select_active & source_valid);
    beat_data  = select_active[NUM_BANKS] ? mcast_data : '0;
    beat_tag   = select_active[NUM_BANKS] ? mcast_tag : '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (select_active[b]) begin
        beat_data = beat_data | bank_data[b*BEAT_W +: BEAT_W];
        beat_tag  = beat_tag | bank_tag[b*CORE_TAG_W +: CORE_TAG_W];
      end
    end
  end

  // Response output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_rsp_valid <= 1'b0;
      line_credit    <= 1'b0;
    end else begin
      core_rsp_valid <= beat_valid;
      line_credit    <= core_rsp_credit;
    end
  end

  // Data and tag need no reset because the mux gives zero with no select
  always_ff @(posedge clk) begin
    core_rsp_data <= beat_data;
    core_rsp_tag  <= beat_tag;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic [NUM_BANKS-1:0] foreign_beat;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      foreign_beat[b] = select_active[b] && bank_valid[b] && (bank_core[b*CORE_W +: CORE_W] != CORE_W'(CORE));
    end
  end

  // Flops start random in simulation, so every check waits until the reset
  // has been released for eight cycles.

  beat_for_core: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n, 8) || foreign_beat == '0);

  source_sends: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n, 8) || (select_active == '0) || beat_valid);

  credit_for_request: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n, 8) || ((unpaid != '0) || !core_rsp_credit) && (unpaid <= UNPAID_W'(CORE_REQUEST_LIMIT)));

  ready_count_matches: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n, 8) || ((ready_count < 2'd2) == (count_next < 2'd2)));

endmodule

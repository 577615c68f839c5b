// ============================================================================
// weaver_bist_stage.sv : register stages on a BIST broadcast and results
// ============================================================================

module weaver_bist_stage #(
  parameter int DEPTH    = 1,
  parameter bit SELECT   = 1'b1,
  parameter int RESULT_W = 22
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Controller side
  input  logic                 controller_mode,
  input  logic                 controller_start,
  input  logic                 controller_clear,
  input  logic [2:0]           controller_element,
  input  logic                 controller_background,
  input  logic [2:0]           controller_select,
  output logic [RESULT_W-1:0]  controller_result,

  // Bank or staging unit side
  output logic                 unit_mode,
  output logic                 unit_start,
  output logic                 unit_clear,
  output logic [2:0]           unit_element,
  output logic                 unit_background,
  output logic [2:0]           unit_select,
  input  logic [RESULT_W-1:0]  unit_result
);

  if (DEPTH < 1) begin : g_depth_check
    $error("weaver_bist_stage needs at least one stage");
  end

  // ==========================================================================
  // Broadcast
  // ==========================================================================

  logic [DEPTH-1:0]       mode_q;
  logic [DEPTH-1:0]       start_q;
  logic [DEPTH-1:0]       clear_q;
  logic [DEPTH-1:0][2:0]  element_q;
  logic [DEPTH-1:0]       background_q;

  // Every copy takes the same controller outputs, so its flops are kept from
  // being merged with those of the other copies, each of which is placed
  // along its own run.
  //
  // Mode, start and clear leave reset with the controller, like the valid
  // bits of the other transport stages, so that none from before a reset
  // can reach a collar.
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q  <= '0;
      start_q <= '0;
      clear_q <= '0;
    end else begin
      mode_q[0]  <= controller_mode;
      start_q[0] <= controller_start;
      clear_q[0] <= controller_clear;
      for (int s = 1; s < DEPTH; s++) begin
        mode_q[s]  <= mode_q[s-1];
        start_q[s] <= start_q[s-1];
        clear_q[s] <= clear_q[s-1];
      end
    end
  end

  // Element and background are read only with start
  (* keep *) always_ff @(posedge clk) begin
    element_q[0]    <= controller_element;
    background_q[0] <= controller_background;
    for (int s = 1; s < DEPTH; s++) begin
      element_q[s]    <= element_q[s-1];
      background_q[s] <= background_q[s-1];
    end
  end

  assign unit_mode       = mode_q[DEPTH-1];
  assign unit_start      = start_q[DEPTH-1];
  assign unit_clear      = clear_q[DEPTH-1];
  assign unit_element    = element_q[DEPTH-1];
  assign unit_background = background_q[DEPTH-1];

  // The select is read only by a result read, which waits for the stages
  if (SELECT) begin : g_select
    logic [DEPTH-1:0][2:0] select_q;

    (* keep *) always_ff @(posedge clk) begin
      select_q[0] <= controller_select;
      for (int s = 1; s < DEPTH; s++) begin
        select_q[s] <= select_q[s-1];
      end
    end

    assign unit_select = select_q[DEPTH-1];
  end else begin : g_no_select
    logic unused_select;

    assign unused_select = ^controller_select;
    assign unit_select   = 3'd0;
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  // No reset, because the units drive their reset values through the
  // stages for as long as the core reset lasts
  logic [RESULT_W-1:0] result_q [DEPTH];

  always_ff @(posedge clk) begin
    result_q[0] <= unit_result;
    for (int s = 1; s < DEPTH; s++) begin
      result_q[s] <= result_q[s-1];
    end
  end

  assign controller_result = result_q[DEPTH-1];

endmodule

// ============================================================================
// weaver_transport.sv : register stage on a bus along the strip
// ============================================================================

module weaver_transport #(
  parameter int VALID_W = 1,
  parameter int DATA_W  = 1,
  parameter bit KEEP    = 1'b0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [VALID_W-1:0]  in_valid,
  input  logic [DATA_W-1:0]   in_data,
  output logic [VALID_W-1:0]  out_valid,
  output logic [DATA_W-1:0]   out_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Data takes no reset and no enable, because every reader qualifies it
  // with the valid bits that travel beside it. Copies of one bus, each
  // placed along its own run, keep their flops, which synthesis would
  // otherwise merge.
  if (KEEP) begin : g_keep
    (* keep *) always_ff @(posedge clk) begin
      out_data <= in_data;
    end
  end else begin : g_merge
    always_ff @(posedge clk) begin
      out_data <= in_data;
    end
  end

endmodule

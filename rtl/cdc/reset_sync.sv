// ============================================================================
// reset_sync.sv
// Asynchronous assert, synchronous release reset
// ============================================================================

module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  // Flops start at zero after configuration, so the domain begins in reset
  // even before its clock runs. The initial value models that.
  /* verilator lint_off PROCASSINIT */
  logic [STAGES-1:0] chain = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n)
      chain <= '0;
    else
      chain <= {chain[STAGES-2:0], 1'b1};
  end

  assign rst_n = chain[STAGES-1];

endmodule

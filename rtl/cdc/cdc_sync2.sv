// ============================================================================
// cdc_sync2.sv
// Two-flop synchronizer for quasi-static levels
// ============================================================================

module cdc_sync2 #(
  parameter int                WIDTH       = 1,
  parameter logic [WIDTH-1:0]  RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Each bit is synchronized on its own, so a multi-bit d must change one bit
  // at a time or be held until q has settled.
  (* keep *) logic [WIDTH-1:0] meta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= RESET_VALUE;
      q    <= RESET_VALUE;
    end else begin
      meta <= d;
      q    <= meta;
    end
  end

endmodule

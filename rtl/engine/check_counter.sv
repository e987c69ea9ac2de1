// ============================================================================
// check_counter.sv
// Saturating event counter, cleared by register write
// ============================================================================

module check_counter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             increment,
  output logic [WIDTH-1:0] value
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else if (clear) begin
      value <= '0;
    end else if (increment && value != '1) begin
      value <= value + 1'b1;
    end
  end

endmodule

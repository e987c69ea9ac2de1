// ============================================================================
// late_select.sv
// Two-way select on a late decision
// ============================================================================

module late_select #(
  parameter int W = 1
) (
  input  logic         select,
  input  logic [W-1:0] if_set,
  input  logic [W-1:0] if_clear,
  output logic [W-1:0] value
);

  assign value = select ? if_set : if_clear;

endmodule

`timescale 1ns / 1ps
// ============================================================================
// OFS1P3BX.sv
// Behavioral model of the ECP5 output register with preset
// ============================================================================

// The waivers below cover parameters of the cell library that the model
// ignores, as a behavioral model needs.
/* verilator lint_off UNUSEDPARAM */

module OFS1P3BX #(
  parameter GSR = "ENABLED"
) (
  input  PD,
  input  D,
  input  SP,
  input  SCLK,
  output Q
);

  // Power-up value as the global set or reset leaves it
  logic state;

  initial state = 1'b1;

  always @(posedge SCLK or posedge PD) begin
    if (PD === 1'b1)
      state <= 1'b1;
    else if (SP !== 1'b0)
      state <= D;
  end

  assign Q = state;

endmodule

/* verilator lint_on UNUSEDPARAM */

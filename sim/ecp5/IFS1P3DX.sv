`timescale 1ns / 1ps
// ============================================================================
// IFS1P3DX.sv
// Behavioral model of the ECP5 input register with clear
// ============================================================================

// The waivers below cover parameters of the cell library that the model
// ignores, as a behavioral model needs.
/* verilator lint_off UNUSEDPARAM */

module IFS1P3DX #(
  parameter GSR = "ENABLED"
) (
  input  CD,
  input  D,
  input  SP,
  input  SCLK,
  output Q
);

  // Power-up value as the global set or reset leaves it
  logic state;

  initial state = 1'b0;

  always @(posedge SCLK or posedge CD) begin
    if (CD === 1'b1)
      state <= 1'b0;
    else if (SP !== 1'b0)
      state <= D;
  end

  assign Q = state;

endmodule

/* verilator lint_on UNUSEDPARAM */

// ============================================================================
// IFS1P3BX.sv
// Input register, preset, simulation model
// ============================================================================

`timescale 1ns/1ps

// Power-up value follows the set or reset variant, as GSR gives it.
module IFS1P3BX #(parameter GSR = "ENABLED") (input logic PD, D, SP, SCLK, output logic Q);
  initial Q = 1'b1;
  always @(posedge SCLK or posedge PD) if (PD) Q <= 1'b1; else if (SP) Q <= D;
endmodule

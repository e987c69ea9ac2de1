// ============================================================================
// IFS1P3DX.sv
// Input register, clear, simulation model
// ============================================================================

`timescale 1ns/1ps

// Power-up value follows the set or reset variant, as GSR gives it.
module IFS1P3DX #(parameter GSR = "ENABLED") (input logic CD, D, SP, SCLK, output logic Q);
  initial Q = 1'b0;
  always @(posedge SCLK or posedge CD) if (CD) Q <= 1'b0; else if (SP) Q <= D;
endmodule

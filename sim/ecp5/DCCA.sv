`timescale 1ns / 1ps
// ============================================================================
// DCCA.sv
// Behavioral model of the ECP5 global clock buffer
// ============================================================================

module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);

  // An unconnected CE leaves the buffer enabled
  logic enable;

  initial enable = 1'b1;

  always @(negedge CLKI)
    enable <= (CE !== 1'b0);

  assign CLKO = CLKI & enable;

endmodule

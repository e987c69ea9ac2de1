// ============================================================================
// BB.sv
// Bidirectional pad buffer, simulation model
// ============================================================================

`timescale 1ns/1ps

module BB (
  input  I,
  input  T,
  output O,
  inout  B
);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule

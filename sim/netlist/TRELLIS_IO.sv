`timescale 1ns / 1ps
// ============================================================================
// TRELLIS_IO.sv
// Two-state model of the ECP5 I/O buffer
// ============================================================================

// Yosys's own model compares T with Z, which Verilator rejects as a tristate
// input. Here T must be connected, and T high releases the pad.
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  B,
  input  I,
  input  T,
  output O
);

  initial
    if (!(DIR == "INPUT" || DIR == "OUTPUT" || DIR == "BIDIR"))
      $fatal(1, "TRELLIS_IO %m: unsupported DIR");

  if (DIR == "INPUT") begin : g_input
    assign O = B;
  end else if (DIR == "OUTPUT") begin : g_output
    assign B = T ? 1'bz : I;
    assign O = 1'b0;
  end else begin : g_bidir
    assign B = T ? 1'bz : I;
    assign O = B;
  end

endmodule

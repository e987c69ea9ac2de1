`timescale 1ns / 1ps
// ============================================================================
// DELAYG.sv
// Behavioral model of the ECP5 fixed input and output delay
// ============================================================================

module DELAYG #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  output Z
);


  initial
    if (DEL_MODE != "USER_DEFINED" || DEL_VALUE < 0 || DEL_VALUE > 127)
      $fatal(1, "DELAYG %m: only DEL_MODE \"USER_DEFINED\" with DEL_VALUE 0 to 127 is modelled");

  logic out;

  initial out = 1'b0;

  // Taps of 25 ps, as a transport delay
  always @(A)
    out <= #(DEL_VALUE * 0.025) A;

  assign Z = out;

endmodule

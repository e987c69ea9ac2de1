`timescale 1ns / 1ps
// ============================================================================
// DELAYF.sv
// Behavioral model of the ECP5 adjustable input and output delay
// ============================================================================

// The waivers below cover times and counters written with blocking assignments
// and delays computed at run time, as a behavioral model needs.
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */

module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output Z,
  output CFLAG
);

  // The last tap is a variable, because synthesis reads this file as a black
  // box and would pass a localparam on to the cell.
  int tap_last = 127;

  initial
    if (DEL_MODE != "USER_DEFINED" || DEL_VALUE < 0 || DEL_VALUE > tap_last)
      $fatal(1, "DELAYF %m: only DEL_MODE \"USER_DEFINED\" with DEL_VALUE 0 to 127 is modelled");

  // LOADN low returns to DEL_VALUE. Each MOVE rising edge steps one tap, up
  // for DIRECTION 0 and down for DIRECTION 1. CFLAG is high while the next
  // step in the present direction would pass either end of the line.
  int   taps;
  logic out;

  initial begin
    taps = DEL_VALUE;
    out  = 1'b0;
  end

  always @(negedge LOADN or posedge MOVE) begin
    if (LOADN === 1'b0)
      taps = DEL_VALUE;
    else if (DIRECTION === 1'b1 && taps > 0)
      taps = taps - 1;
    else if (DIRECTION !== 1'b1 && taps < tap_last)
      taps = taps + 1;
  end

  // Taps of 25 ps, as a transport delay
  always @(A)
    out <= #(taps * 0.025) A;

  assign Z     = out;
  assign CFLAG = (DIRECTION === 1'b1) ? (taps == 0) : (taps == tap_last);

endmodule

/* verilator lint_on BLKSEQ */
/* verilator lint_on ZERODLY */

`timescale 1ns / 1ps
// ============================================================================
// ECLKSYNCB.sv
// Behavioral model of the ECP5 edge clock gate
// ============================================================================

module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  // STOP passes two flops on the falling edge, so the gate only changes while
  // the clock is low and never cuts a pulse.
  logic stop_meta;
  logic stop_held;

  initial begin
    stop_meta = 1'b1;
    stop_held = 1'b1;
  end

  always @(negedge ECLKI) begin
    stop_meta <= (STOP === 1'b1);
    stop_held <= stop_meta;
  end

  assign ECLKO = ECLKI & ~stop_held;

endmodule

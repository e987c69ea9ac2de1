`timescale 1ns / 1ps
// ============================================================================
// ECLKBRIDGECS.sv
// Behavioral model of the ECP5 edge clock bridge
// ============================================================================

module ECLKBRIDGECS (
  input  CLK0,
  input  CLK1,
  input  SEL,
  output ECSOUT
);

  logic pass_zero;
  logic pass_one;
  logic want_one;

  assign want_one = (SEL === 1'b1);

  initial begin
    pass_zero = 1'b0;
    pass_one  = 1'b0;
  end

  // A switch drops the old input on its falling edge and takes the new one on
  // its own falling edge once the old one is gone, so no runt pulse appears.
  always @(negedge CLK0)
    pass_zero <= !want_one && !pass_one;

  always @(negedge CLK1)
    pass_one <= want_one && !pass_zero;

  assign ECSOUT = pass_zero ? CLK0 :
                  pass_one  ? CLK1 : 1'b0;

endmodule

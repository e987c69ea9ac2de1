// ============================================================================
// ODDRX1F.sv
// Two-to-one output DDR, simulation model
// ============================================================================

`timescale 1ns/1ps

module ODDRX1F #(parameter GSR = "ENABLED") (input logic SCLK, RST, D0, D1, output logic Q);
  logic first;
  logic second;
  initial begin first = 1'b0; second = 1'b0; end
  always @(posedge SCLK) begin first <= D0; second <= D1; end
  assign Q = SCLK ? first : second;
endmodule

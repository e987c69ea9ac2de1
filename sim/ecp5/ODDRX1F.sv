`timescale 1ns / 1ps
// ============================================================================
// ODDRX1F.sv
// Behavioral model of the ECP5 2:1 output register
// ============================================================================

// The waivers below cover parameters of the cell library that the model
// ignores, as a behavioral model needs.
/* verilator lint_off UNUSEDPARAM */

module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);

  // D0 and D1 are taken on the rising edge. D0 leaves at once and D1 on the
  // following falling edge.
  logic late;
  logic out;

  initial begin
    late = 1'b0;
    out  = 1'b0;
  end

  always @(posedge SCLK or negedge SCLK or posedge RST) begin
    if (RST === 1'b1) begin
      late <= 1'b0;
      out  <= 1'b0;
    end else if (SCLK == 1'b1) begin
      late <= D1;
      out  <= D0;
    end else begin
      out  <= late;
    end
  end

  assign Q = out;

endmodule

/* verilator lint_on UNUSEDPARAM */

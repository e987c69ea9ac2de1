`timescale 1ns / 1ps
// ============================================================================
// IDDRX2F.sv
// Behavioral model of the ECP5 1:4 input deserializer
// ============================================================================

// The waivers below cover parameters of the cell library that the model ignores
// and inputs of the cell library that the model ignores, as a behavioral model
// needs.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */

module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  ECLK,
  input  RST,
  input  ALIGNWD,
  output Q3,
  output Q2,
  output Q1,
  output Q0
);

  // D is sampled on both ECLK edges. Each SCLK rising edge delivers the four
  // bits that ended with the sample on the ECLK falling edge before it, Q0
  // the oldest. Every ALIGNWD pulse moves the word boundary one bit later.
  logic [7:0] history;
  logic [7:0] snapshot;
  logic [1:0] slip;
  logic       align_last;
  logic [3:0] word;

  initial begin
    history    = 8'd0;
    snapshot   = 8'd0;
    slip       = 2'd0;
    align_last = 1'b0;
    word       = 4'd0;
  end

  always @(posedge ECLK or negedge ECLK) begin
    history <= {history[6:0], D};
    if (ECLK == 1'b0)
      snapshot <= {history[6:0], D};
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      word       <= 4'd0;
      slip       <= 2'd0;
      align_last <= 1'b0;
    end else begin
      align_last <= (ALIGNWD === 1'b1);
      if (ALIGNWD === 1'b1 && !align_last)
        slip <= slip + 2'd1;
      word <= {snapshot[{1'b0, slip}], snapshot[slip + 3'd1], snapshot[slip + 3'd2],
               snapshot[slip + 3'd3]};
    end
  end

  assign Q3 = word[3];
  assign Q2 = word[2];
  assign Q1 = word[1];
  assign Q0 = word[0];

endmodule

/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */

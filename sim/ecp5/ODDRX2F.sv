`timescale 1ns / 1ps
// ============================================================================
// ODDRX2F.sv
// Behavioral model of the ECP5 4:1 output serializer
// ============================================================================

// The waivers below cover times and counters written with blocking assignments
// and parameters of the cell library that the model ignores, as a behavioral
// model needs.
/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDPARAM */

module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  ECLK,
  input  RST,
  input  D3,
  input  D2,
  input  D1,
  input  D0,
  output Q
);

  // A word taken on an SCLK edge leaves on the next ECLK rising edge, D0
  // first: D0 and D1 in that ECLK cycle, D2 and D3 in the following one.
  // SCLK must rise on an ECLK rising edge, as CLKDIVF makes it.
  logic [3:0] word;
  logic [3:0] shift;
  logic [1:0] position;
  logic [7:0] captured;
  logic [7:0] loaded;
  logic       out;
  realtime    capture_time;
  realtime    last_eclk_rise;

  // SCLK edges that missed the ECLK rising edge, for testbenches to read
  int phase_errors;

  initial begin
    word           = 4'd0;
    shift          = 4'd0;
    position       = 2'd0;
    captured       = 8'd0;
    loaded         = 8'd0;
    out            = 1'b0;
    capture_time   = -1.0;
    last_eclk_rise = -1.0;
    phase_errors   = 0;
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      word     <= 4'd0;
      captured <= 8'd0;
    end else begin
      if (last_eclk_rise < 0.0 || ($realtime - last_eclk_rise) > 0.05) begin
        if (phase_errors == 0)
          $display("ODDRX2F %m: SCLK rose off the ECLK rising edge at %0t", $realtime);
        phase_errors = phase_errors + 1;
      end
      word         <= {D3, D2, D1, D0};
      captured     <= captured + 8'd1;
      capture_time  = $realtime;
    end
  end

  always @(posedge ECLK or negedge ECLK or posedge RST) begin
    if (RST === 1'b1) begin
      shift    <= 4'd0;
      position <= 2'd0;
      out      <= 1'b0;
      loaded   <= 8'd0;
    end else if (ECLK == 1'b1 && captured != loaded && capture_time < $realtime) begin
      last_eclk_rise = $realtime;

      shift    <= word;
      out      <= word[0];
      position <= 2'd1;
      loaded   <= captured;
    end else begin
      if (ECLK == 1'b1)
        last_eclk_rise = $realtime;
      out      <= shift[position];
      position <= position + 2'd1;
    end
  end

  assign Q = out;

endmodule

/* verilator lint_on BLKSEQ */
/* verilator lint_on UNUSEDPARAM */

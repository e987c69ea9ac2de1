`timescale 1ns / 1ps
// ============================================================================
// CLKDIVF.sv
// Behavioral model of the ECP5 edge clock divider
// ============================================================================

// The waivers below cover times and counters written with blocking assignments
// and parameters of the cell library that the model ignores, as a behavioral
// model needs.
/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDPARAM */

module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);

  initial
    if (DIV != "2.0")
      $fatal(1, "CLKDIVF %m: only DIV \"2.0\" is modelled");

  logic    divided;
  logic    slip_meta;
  logic    slip_seen;
  logic    slip_last;
  realtime last_rise;
  realtime clock_period;

  // Releases of RST while CLKI toggles, for testbenches to read. Such a
  // release can start the divider on either edge in silicon.
  int unsafe_releases;

  initial begin
    divided         = 1'b0;
    slip_meta       = 1'b0;
    slip_seen       = 1'b0;
    slip_last       = 1'b0;
    last_rise       = -1.0;
    clock_period    = 0.0;
    unsafe_releases = 0;
  end

  always @(posedge CLKI) begin
    if (last_rise >= 0.0)
      clock_period = $realtime - last_rise;
    last_rise = $realtime;
  end

  always @(negedge RST) begin
    if (clock_period > 0.0 && ($realtime - last_rise) < 2.0 * clock_period) begin
      unsafe_releases = unsafe_releases + 1;
      $display("CLKDIVF %m: RST released at %0t while CLKI runs", $realtime);
    end
  end

  // One ALIGNWD pulse holds the output for one extra CLKI cycle
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      divided   <= 1'b0;
      slip_meta <= 1'b0;
      slip_seen <= 1'b0;
      slip_last <= 1'b0;
    end else begin
      slip_meta <= (ALIGNWD === 1'b1);
      slip_seen <= slip_meta;
      slip_last <= slip_seen;
      if (!(slip_seen && !slip_last))
        divided <= ~divided;
    end
  end

  assign CDIVX = divided;

endmodule

/* verilator lint_on BLKSEQ */
/* verilator lint_on UNUSEDPARAM */

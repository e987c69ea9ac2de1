`timescale 1ns / 1ps
// ============================================================================
// tb_ecp5_io.sv
// I/O register and 2:1 output register models
// ============================================================================

module tb_ecp5_io;

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $realtime, what);
    end
  endtask

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Devices under test
  // --------------------------------------------------------------------------
  logic clear  = 1'b0;
  logic preset = 1'b0;
  logic enable = 1'b1;
  logic d      = 1'b0;
  logic d0     = 1'b0;
  logic d1     = 1'b0;
  logic reset  = 1'b1;
  wire  q_out_clear;
  wire  q_out_preset;
  wire  q_in_clear;
  wire  q_in_preset;
  wire  q_ddr;

  OFS1P3DX out_clear  (.CD (clear),  .D (d), .SP (enable), .SCLK (clk), .Q (q_out_clear));
  OFS1P3BX out_preset (.PD (preset), .D (d), .SP (enable), .SCLK (clk), .Q (q_out_preset));
  IFS1P3DX in_clear   (.CD (clear),  .D (d), .SP (enable), .SCLK (clk), .Q (q_in_clear));
  IFS1P3BX in_preset  (.PD (preset), .D (d), .SP (enable), .SCLK (clk), .Q (q_in_preset));
  ODDRX1F  ddr        (.SCLK (clk), .RST (reset), .D0 (d0), .D1 (d1), .Q (q_ddr));

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    // Registers follow D on the rising edge
    @(negedge clk);
    d = 1'b1;
    @(posedge clk);
    #1;
    check({q_out_clear, q_out_preset, q_in_clear, q_in_preset} == 4'b1111, "D not taken");

    // Clock enable holds
    @(negedge clk);
    enable = 1'b0;
    d      = 1'b0;
    @(posedge clk);
    #1;
    check({q_out_clear, q_out_preset, q_in_clear, q_in_preset} == 4'b1111, "SP low did not hold");
    enable = 1'b1;

    // Asynchronous clear and preset between edges
    @(negedge clk);
    #1;
    clear = 1'b1;
    #0.1;
    check(q_out_clear === 1'b0 && q_in_clear === 1'b0, "CD did not clear at once");
    @(posedge clk);
    #1;
    check(q_out_clear === 1'b0, "CD did not hold the clear");
    clear = 1'b0;
    @(negedge clk);
    #1;
    preset = 1'b1;
    #0.1;
    check(q_out_preset === 1'b1 && q_in_preset === 1'b1, "PD did not preset at once");
    #1;
    preset = 1'b0;

    // Access in the first cycle after the clear ends
    d = 1'b1;
    @(posedge clk);
    #1;
    check(q_out_clear === 1'b1, "first edge after clear lost");

    // ODDRX1F: D0 in the high phase, D1 in the low phase, after the edge
    @(negedge clk);
    reset = 1'b0;
    d0    = 1'b1;
    d1    = 1'b0;
    @(posedge clk);
    #1;
    check(q_ddr === 1'b1, "D0 not in the high phase");
    d0 = 1'b0;
    d1 = 1'b1;
    @(negedge clk);
    #1;
    check(q_ddr === 1'b0, "D1 of the first pair not in the low phase");
    @(posedge clk);
    #1;
    check(q_ddr === 1'b0, "D0 of the second pair not in the high phase");
    @(negedge clk);
    #1;
    check(q_ddr === 1'b1, "D1 of the second pair not in the low phase");
    reset = 1'b1;
    #0.1;
    check(q_ddr === 1'b0, "RST did not clear the output");

    if (errors == 0) begin
      $display("TEST PASSED");
      $finish(0);
    end else begin
      $display("TEST FAILED: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule

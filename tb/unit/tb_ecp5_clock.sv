`timescale 1ns / 1ps
// ============================================================================
// tb_ecp5_clock.sv
// Edge clock gate, bridge, divider and buffer models
// ============================================================================

module tb_ecp5_clock;

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $realtime, what);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sources
  // --------------------------------------------------------------------------
  logic fast_clock = 1'b0;
  logic slow_clock = 1'b0;

  always #2.0 fast_clock = ~fast_clock;
  always #5.0 slow_clock = ~slow_clock;

  // --------------------------------------------------------------------------
  // Devices under test
  // --------------------------------------------------------------------------
  logic stop         = 1'b1;
  logic divide_reset = 1'b1;
  logic align        = 1'b0;
  logic select       = 1'b0;
  logic enable       = 1'b1;
  wire  edge_clock;
  wire  divided_clock;
  wire  bridge_clock;
  wire  global_clock;

  ECLKSYNCB gate (
    .ECLKI (fast_clock),
    .STOP  (stop),
    .ECLKO (edge_clock)
  );

  CLKDIVF #(
    .DIV ("2.0")
  ) divider (
    .CLKI    (edge_clock),
    .RST     (divide_reset),
    .ALIGNWD (align),
    .CDIVX   (divided_clock)
  );

  ECLKBRIDGECS bridge (
    .CLK0   (fast_clock),
    .CLK1   (slow_clock),
    .SEL    (select),
    .ECSOUT (bridge_clock)
  );

  DCCA buffer (
    .CLKI (slow_clock),
    .CE   (enable),
    .CLKO (global_clock)
  );

  // --------------------------------------------------------------------------
  // Pulse width monitors
  // --------------------------------------------------------------------------
  // Every high or low phase of a gated or switched clock must last at least
  // half a period of the faster source.
  realtime edge_change   = 0.0;
  realtime bridge_change = 0.0;
  realtime global_change = 0.0;

  always @(edge_clock) begin
    check($realtime == 0.0 || $realtime - edge_change > 1.999, "edge clock pulse shorter than 2 ns");
    edge_change = $realtime;
  end

  always @(bridge_clock) begin
    check($realtime == 0.0 || $realtime - bridge_change > 1.999, "bridge clock pulse shorter than 2 ns");
    bridge_change = $realtime;
  end

  always @(global_clock) begin
    check($realtime == 0.0 || $realtime - global_change > 4.999, "global clock pulse shorter than 5 ns");
    global_change = $realtime;
  end

  // --------------------------------------------------------------------------
  // Support tasks
  // --------------------------------------------------------------------------
  int edge_rises    = 0;
  int divided_rises = 0;
  int bridge_rises  = 0;
  int global_rises  = 0;

  realtime last_edge_rise    = 0.0;
  realtime last_divided_rise = 0.0;

  always @(posedge edge_clock) begin
    edge_rises++;
    last_edge_rise = $realtime;
  end

  always @(posedge divided_clock) begin
    divided_rises++;
    last_divided_rise = $realtime;
  end

  always @(posedge bridge_clock) bridge_rises++;
  always @(posedge global_clock) global_rises++;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  realtime first_edge;
  realtime first_divided;
  realtime phase_before;
  realtime phase_after;
  int      rises_before;

  initial begin
    // Gate stopped, divider released while stopped
    #50;
    check(edge_rises == 0, "edge clock runs while STOP is high");
    divide_reset = 1'b0;
    #20;
    check(divider.unsafe_releases == 0, "divider release with the clock stopped counted as unsafe");
    stop = 1'b0;
    @(posedge edge_clock);
    first_edge = $realtime;
    @(posedge divided_clock);
    first_divided = $realtime;
    check(first_divided == first_edge, "divider did not start on the first edge clock rise");
    #200;
    check(divided_rises == (edge_rises + 1) / 2, "divided clock is not half the edge clock");

    // Stop and restart at awkward moments
    for (int i = 0; i < 40; i++) begin
      #(1.3 + 0.37 * i);
      stop = ~stop;
    end
    stop = 1'b0;
    #100;
    rises_before = edge_rises;
    #400;
    check(edge_rises - rises_before == 100, "edge clock does not run at 250 MHz after restart");

    // Word alignment slip moves the divided clock by one edge clock cycle
    @(posedge divided_clock);
    phase_before = $realtime;
    @(negedge edge_clock);
    align = 1'b1;
    repeat (4) @(posedge edge_clock);
    align = 1'b0;
    repeat (8) @(posedge divided_clock);
    phase_after = $realtime;
    check(((phase_after - phase_before) / 4.0) % 2 == 1,
          "ALIGNWD did not slip the divided clock by one edge clock cycle");

    // Release while running is flagged
    divide_reset = 1'b1;
    #11.1;
    divide_reset = 1'b0;
    #20;
    check(divider.unsafe_releases == 1, "divider release while running not flagged");

    // Bridge switching in both directions
    rises_before = bridge_rises;
    #400;
    check(bridge_rises - rises_before == 100, "bridge does not pass CLK0");
    select = 1'b1;
    #100;
    rises_before = bridge_rises;
    #400;
    check(bridge_rises - rises_before == 40, "bridge does not pass CLK1 after SEL");
    #3.3;
    select = 1'b0;
    #100;
    rises_before = bridge_rises;
    #400;
    check(bridge_rises - rises_before == 100, "bridge does not return to CLK0");

    // Global buffer enable
    #2.7;
    enable = 1'b0;
    #50;
    rises_before = global_rises;
    #100;
    check(global_rises == rises_before, "global buffer passes clock with CE low");
    #1.9;
    enable = 1'b1;
    #50;
    rises_before = global_rises;
    #100;
    check(global_rises - rises_before == 10, "global buffer does not resume");

    if (errors == 0) begin
      $display("TEST PASSED");
      $finish(0);
    end else begin
      $display("TEST FAILED: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule

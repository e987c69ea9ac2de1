`timescale 1ns / 1ps
// ============================================================================
// tb_ecp5_pll.sv
// EHXPLLL model frequencies, lock, reset and feedback
// ============================================================================

module tb_ecp5_pll;

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $realtime, what);
    end
  endtask

  // --------------------------------------------------------------------------
  // References
  // --------------------------------------------------------------------------
  logic reference     = 1'b0;
  logic reference_run = 1'b1;
  logic bridge_clock  = 1'b0;

  always #20.0 if (reference_run) reference = ~reference;
  always #8.333 bridge_clock = ~bridge_clock;

  // --------------------------------------------------------------------------
  // PLLs under test
  // --------------------------------------------------------------------------
  logic engine_reset = 1'b0;
  wire  engine_clock;
  wire  engine_lock;
  wire  tx_clock;
  wire  tx_half;
  wire  tx_lock;
  wire  usb_clock;
  wire  usb_lock;
  wire  open_clock;
  wire  open_lock;
  logic usb_feedback;

  EHXPLLL #(
    .CLKI_DIV     (5),
    .CLKFB_DIV    (18),
    .CLKOP_DIV    (5),
    .CLKOP_CPHASE (4),
    .FEEDBK_PATH  ("CLKOP")
  ) engine_pll (
    .CLKI (reference), .CLKFB (engine_clock), .RST (engine_reset), .STDBY (1'b0),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0),
    .PHASELOADREG (1'b0), .PLLWAKESYNC (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (engine_clock), .CLKOS (), .CLKOS2 (), .CLKOS3 (),
    .LOCK (engine_lock), .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  // CLKOS at 125 MHz one VCO step (2 ns) after CLKOP
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (10),
    .CLKOP_DIV    (2),
    .CLKOP_CPHASE (1),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOS_DIV    (4),
    .CLKOS_CPHASE (4),
    .FEEDBK_PATH  ("INT_OP")
  ) tx_pll (
    .CLKI (reference), .CLKFB (1'b0), .RST (1'b0), .STDBY (1'b0),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0),
    .PHASELOADREG (1'b0), .PLLWAKESYNC (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (tx_clock), .CLKOS (tx_half), .CLKOS2 (), .CLKOS3 (),
    .LOCK (tx_lock), .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  // Zero-delay feedback through a 2.5 ns clock tree
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (1),
    .CLKOP_DIV    (10),
    .CLKOP_CPHASE (9),
    .FEEDBK_PATH  ("CLKOP")
  ) usb_pll (
    .CLKI (bridge_clock), .CLKFB (usb_feedback), .RST (1'b0), .STDBY (1'b0),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0),
    .PHASELOADREG (1'b0), .PLLWAKESYNC (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (usb_clock), .CLKOS (), .CLKOS2 (), .CLKOS3 (),
    .LOCK (usb_lock), .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  always @(usb_clock) usb_feedback <= #2.5 usb_clock;

  // External feedback left open never locks
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (1),
    .CLKOP_DIV    (10),
    .FEEDBK_PATH  ("USERCLOCK")
  ) open_pll (
    .CLKI (bridge_clock), .CLKFB (1'b0), .RST (1'b0), .STDBY (1'b0),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0),
    .PHASELOADREG (1'b0), .PLLWAKESYNC (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (open_clock), .CLKOS (), .CLKOS2 (), .CLKOS3 (),
    .LOCK (open_lock), .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  // --------------------------------------------------------------------------
  // Edge recorders
  // --------------------------------------------------------------------------
  int      engine_rises = 0;
  int      tx_rises     = 0;
  realtime engine_last  = 0.0;
  realtime tx_last      = 0.0;
  realtime half_last    = 0.0;
  realtime bridge_last  = 0.0;
  realtime reference_last = 0.0;
  realtime feedback_last = 0.0;

  always @(posedge engine_clock) begin
    engine_rises++;
    engine_last = $realtime;
  end

  always @(posedge tx_clock) begin
    tx_rises++;
    tx_last = $realtime;
  end

  always @(posedge tx_half)      half_last     = $realtime;
  always @(posedge bridge_clock) bridge_last   = $realtime;
  always @(posedge reference)    reference_last = $realtime;
  always @(posedge usb_feedback) feedback_last = $realtime;

  function automatic bit near(input realtime a, input realtime b);
    return (a - b) < 0.0015 && (b - a) < 0.0015;
  endfunction

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  realtime start;
  realtime frame_offset;
  int      engine_start;
  int      tx_start;
  int      coincidences;

  initial begin
    // Lock and frequency
    wait (engine_lock === 1'b1 && tx_lock === 1'b1);
    check($realtime < 4000.0, "PLLs took longer than 4 us to lock");
    @(posedge reference);
    #0.1;
    start        = $realtime;
    frame_offset = $realtime - engine_last;
    engine_start = engine_rises;
    tx_start     = tx_rises;
    #100000.0;
    check(engine_rises - engine_start == 9000, "engine PLL is not 90 MHz over 100 us");
    check(tx_rises - tx_start == 25000, "transmit PLL is not 250 MHz over 100 us");

    // After an exact number of 200 ns frames the outputs keep their places
    check(near($realtime - engine_last, frame_offset), "engine clock drifted on the frame");
    check(near(tx_last + 0.1, $realtime), "transmit clock drifted from the reference");
    #3.0;
    check(near(half_last, reference_last + 2.0),
          $sformatf("CLKOS rose at %0.3f, reference at %0.3f, expected 2 ns later",
                    half_last, reference_last));

    // Zero-delay feedback puts CLKFB on the reference edge
    check(usb_lock === 1'b1, "external feedback PLL not locked");
    @(posedge usb_feedback);
    #0.1;
    check(near(feedback_last, bridge_last), $sformatf(
          "feedback edge %0.3f ns away from the reference edge", feedback_last - bridge_last));
    check(open_lock === 1'b0, "PLL with open feedback locked");

    // RST drops LOCK and stops the outputs
    engine_reset = 1'b1;
    #1.0;
    check(engine_lock === 1'b0, "LOCK high during RST");
    #100.0;
    engine_start = engine_rises;
    #200.0;
    check(engine_rises == engine_start, "engine PLL runs during RST");
    engine_reset = 1'b0;
    wait (engine_lock === 1'b1);
    check(tx_lock === 1'b1, "transmit PLL disturbed by the engine PLL reset");
    #1000.0;
    engine_start = engine_rises;
    #2000.0;
    check(engine_rises - engine_start == 180, "engine PLL wrong after relock");
    coincidences = 0;
    repeat (10) begin
      @(posedge reference);
      #0.1;
      if (near(engine_last, reference_last))
        coincidences++;
    end
    check(coincidences == 2, "engine clock not on every fifth reference edge after relock");

    // Loss of the reference drops LOCK within three periods
    @(posedge reference);
    reference_run = 1'b0;
    #130.0;
    check(engine_lock === 1'b0 && tx_lock === 1'b0, "LOCK still high without a reference");
    engine_start = engine_rises;
    #200.0;
    check(engine_rises > engine_start, "VCO stopped with the reference");
    #1000.0;
    reference_run = 1'b1;
    wait (engine_lock === 1'b1 && tx_lock === 1'b1);
    #1000.0;
    engine_start = engine_rises;
    tx_start     = tx_rises;
    #2000.0;
    check(engine_rises - engine_start == 180 && tx_rises - tx_start == 500,
          "frequencies wrong after the reference returned");

    if (errors == 0) begin
      $display("TEST PASSED");
      $finish(0);
    end else begin
      $display("TEST FAILED: %0d errors", errors);
      $fatal(1);
    end
  end

  initial begin
    #200000.0;
    $display("TEST FAILED: time-out");
    $fatal(1);
  end

endmodule

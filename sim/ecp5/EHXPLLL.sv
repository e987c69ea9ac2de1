`timescale 1ns / 1ps
// ============================================================================
// EHXPLLL.sv
// Behavioral model of the ECP5 PLL
// ============================================================================

// The waivers below cover times and counters written with blocking assignments,
// parameters of the cell library that the model ignores, inputs of the cell
// library that the model ignores, string parameters compared at their own
// widths and delays computed at run time, as a behavioral model needs.
/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off ZERODLY */

module EHXPLLL #(
  parameter CLKI_DIV         = 1,
  parameter CLKFB_DIV        = 1,
  parameter CLKOP_DIV        = 8,
  parameter CLKOS_DIV        = 8,
  parameter CLKOS2_DIV       = 8,
  parameter CLKOS3_DIV       = 8,
  parameter CLKOP_ENABLE     = "ENABLED",
  parameter CLKOS_ENABLE     = "DISABLED",
  parameter CLKOS2_ENABLE    = "DISABLED",
  parameter CLKOS3_ENABLE    = "DISABLED",
  parameter CLKOP_CPHASE     = 0,
  parameter CLKOS_CPHASE     = 0,
  parameter CLKOS2_CPHASE    = 0,
  parameter CLKOS3_CPHASE    = 0,
  parameter CLKOP_FPHASE     = 0,
  parameter CLKOS_FPHASE     = 0,
  parameter CLKOS2_FPHASE    = 0,
  parameter CLKOS3_FPHASE    = 0,
  parameter FEEDBK_PATH      = "CLKOP",
  parameter CLKOP_TRIM_POL   = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL   = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA  = "DIVA",
  parameter OUTDIVIDER_MUXB  = "DIVB",
  parameter OUTDIVIDER_MUXC  = "DIVC",
  parameter OUTDIVIDER_MUXD  = "DIVD",
  parameter PLL_LOCK_MODE    = 0,
  parameter PLL_LOCK_DELAY   = 200,
  parameter STDBY_ENABLE     = "DISABLED",
  parameter REFIN_RESET      = "DISABLED",
  parameter SYNC_ENABLE      = "DISABLED",
  parameter INT_LOCK_STICKY  = "ENABLED",
  parameter DPHASE_SOURCE    = "DISABLED",
  parameter PLLRST_ENA       = "DISABLED",
  parameter INTFB_WAKE       = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------
  // Constants of the model are variables and functions, not localparams,
  // because synthesis reads this file as a black box and would pass a
  // localparam on to the cell.
  real pfd_min_mhz = 3.125;
  real vco_min_mhz = 400.0;
  real vco_max_mhz = 800.0;
  real tolerance   = 0.01;

  // Outputs start after start_edges steady reference edges and LOCK follows
  // after lock_edges more. The default is far shorter than the device's lock
  // time so that testbenches reach traffic quickly.
  int start_edges = 8;
  int lock_edges  = 64;

  // The CLKOP, CLKOS, CLKOS2, CLKOS3 and USERCLOCK paths close the loop through
  // CLKFB, and the INT_ paths inside the PLL. USERCLOCK is taken to carry CLKOP.
  function automatic bit external_feedback();
    return !(FEEDBK_PATH == "INT_OP" || FEEDBK_PATH == "INT_OS" ||
             FEEDBK_PATH == "INT_OS2" || FEEDBK_PATH == "INT_OS3");
  endfunction

  function automatic int feedback_index();
    if (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  return 1;
    if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") return 2;
    if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") return 3;
    return 0;
  endfunction

  function automatic int divider(input int index);
    case (index)
      0:       return CLKOP_DIV;
      1:       return CLKOS_DIV;
      2:       return CLKOS2_DIV;
      default: return CLKOS3_DIV;
    endcase
  endfunction

  // Phase in VCO cycles. Zero phase is CPHASE = DIV - 1, and every output is
  // placed relative to the one that closes the feedback loop.
  function automatic real phase_steps(input int index);
    case (index)
      0:       return CLKOP_CPHASE  - (CLKOP_DIV  - 1) + CLKOP_FPHASE  / 8.0;
      1:       return CLKOS_CPHASE  - (CLKOS_DIV  - 1) + CLKOS_FPHASE  / 8.0;
      2:       return CLKOS2_CPHASE - (CLKOS2_DIV - 1) + CLKOS2_FPHASE / 8.0;
      default: return CLKOS3_CPHASE - (CLKOS3_DIV - 1) + CLKOS3_FPHASE / 8.0;
    endcase
  endfunction

  function automatic bit enabled(input int index);
    case (index)
      0:       return CLKOP_ENABLE  == "ENABLED";
      1:       return CLKOS_ENABLE  == "ENABLED";
      2:       return CLKOS2_ENABLE == "ENABLED";
      default: return CLKOS3_ENABLE == "ENABLED";
    endcase
  endfunction

  initial begin
    if (!(FEEDBK_PATH == "CLKOP" || FEEDBK_PATH == "INT_OP" || FEEDBK_PATH == "USERCLOCK" ||
          FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS" ||
          FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2" ||
          FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3"))
      $fatal(1, "EHXPLLL %m: unsupported FEEDBK_PATH");
    if (CLKI_DIV < 1 || CLKI_DIV > 128 || CLKFB_DIV < 1 || CLKFB_DIV > 128)
      $fatal(1, "EHXPLLL %m: CLKI_DIV or CLKFB_DIV outside 1 to 128");
    for (int index = 0; index < 4; index++)
      if (enabled(index) && (divider(index) < 1 || divider(index) > 128))
        $fatal(1, "EHXPLLL %m: output %0d divider outside 1 to 128", index);
    if ($value$plusargs("EHXPLLL_LOCK_EDGES=%d", lock_edges))
      $display("EHXPLLL %m: LOCK after %0d reference edges", lock_edges);
  end

  // --------------------------------------------------------------------------
  // Reference measurement and lock
  // --------------------------------------------------------------------------
  logic     held;
  logic     outputs_on;
  logic     locked;
  logic     have_edge;
  int       epoch;
  int       steady_edges;
  int       feedback_edges;
  realtime  last_edge;
  realtime  ref_period;
  realtime  vco_period;
  realtime  anchor;

  assign held = (RST === 1'b1) || (STDBY === 1'b1);

  initial begin
    outputs_on     = 1'b0;
    locked         = 1'b0;
    have_edge      = 1'b0;
    epoch          = 0;
    steady_edges   = 0;
    feedback_edges = 0;
    last_edge      = 0.0;
    ref_period     = 0.0;
    vco_period     = 0.0;
    anchor         = 0.0;
  end

  task automatic restart_outputs();
    real pfd_mhz, vco_mhz;

    vco_period = ref_period * CLKI_DIV / (CLKFB_DIV * divider(feedback_index()));
    pfd_mhz    = 1000.0 / (ref_period * CLKI_DIV);
    vco_mhz    = 1000.0 / vco_period;
    if (pfd_mhz < pfd_min_mhz || vco_mhz < vco_min_mhz || vco_mhz > vco_max_mhz)
      $fatal(1, "EHXPLLL %m: PFD %0.3f MHz or VCO %0.3f MHz out of range", pfd_mhz, vco_mhz);
    anchor         = $realtime;
    feedback_edges = 0;
    epoch          = epoch + 1;
    outputs_on     = 1'b1;
  endtask

  always @(posedge CLKI or posedge held) begin
    if (held) begin
      outputs_on   = 1'b0;
      locked       = 1'b0;
      have_edge    = 1'b0;
      steady_edges = 0;
      ref_period   = 0.0;
    end else begin
      if (have_edge) begin
        realtime period;
        period = $realtime - last_edge;
        if (ref_period > 0.0 && period > ref_period * (1.0 - tolerance) &&
            period < ref_period * (1.0 + tolerance)) begin
          steady_edges = steady_edges + 1;
        end else begin
          if (locked)
            $display("EHXPLLL %m: reference period changed to %0.3f ns at %0t, lock lost",
                     period, $realtime);
          locked       = 1'b0;
          steady_edges = 0;
          ref_period   = period;
        end
      end
      have_edge = 1'b1;
      last_edge = $realtime;

      if (steady_edges == start_edges)
        restart_outputs();
      if (steady_edges >= start_edges + lock_edges && !locked &&
          (!external_feedback() || feedback_edges >= 4))
        locked = 1'b1;
    end
  end

  // A reference that stops for longer than two and a half periods drops LOCK.
  // The VCO then runs on at its last frequency, and the outputs with it.
  always begin
    if (ref_period > 0.0 && !held) begin
      #(ref_period);
      if (ref_period > 0.0 && !held && ($realtime - last_edge) > 2.5 * ref_period) begin
        if (locked)
          $display("EHXPLLL %m: reference clock lost at %0t, lock lost", $realtime);
        locked       = 1'b0;
        have_edge    = 1'b0;
        steady_edges = 0;
        ref_period   = 0.0;
      end
    end else begin
      @(posedge CLKI or negedge held);
    end
  end

  // --------------------------------------------------------------------------
  // Feedback alignment
  // --------------------------------------------------------------------------
  // With external feedback the loop places the CLKFB edge on the reference
  // edge, so the outputs move earlier by the measured feedback delay.
  realtime last_fb_source_rise;

  initial last_fb_source_rise = 0.0;

  always @(posedge CLKINTFB) last_fb_source_rise = $realtime;

  always @(posedge CLKFB) begin
    if (external_feedback() && outputs_on) begin
      realtime delay, period_fb;
      period_fb = vco_period * divider(feedback_index());
      delay     = $realtime - last_fb_source_rise;
      if (feedback_edges == 2 && delay > 0.002 && delay < period_fb) begin
        anchor = anchor - delay;
        epoch  = epoch + 1;
      end
      feedback_edges = feedback_edges + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Output dividers
  // --------------------------------------------------------------------------
  // Four processes call one task rather than a generate loop, because the
  // synthesis black box would pass a genvar on to the cell as a parameter.
  logic [3:0] out_clock;

  initial out_clock = 4'b0000;

  task automatic drive_output(input int index);
    int      run_epoch;
    realtime half_period;
    realtime next_edge;

    out_clock[index] = 1'b0;
    wait (outputs_on === 1'b1 && enabled(index));
    run_epoch   = epoch;
    half_period = vco_period * divider(index) / 2.0;
    next_edge   = anchor + (phase_steps(index) - phase_steps(feedback_index())) * vco_period;
    while (next_edge < anchor)
      next_edge = next_edge + 2.0 * half_period;

    // Edges are placed on absolute times so that rounding to the time
    // precision never accumulates into a frequency error.
    while (outputs_on === 1'b1 && epoch == run_epoch) begin
      if (next_edge > $realtime)
        #(next_edge - $realtime);
      if (!(outputs_on === 1'b1 && epoch == run_epoch))
        break;
      out_clock[index] = ~out_clock[index];
      next_edge        = next_edge + half_period;
    end
  endtask

  always drive_output(0);
  always drive_output(1);
  always drive_output(2);
  always drive_output(3);

  assign CLKOP    = out_clock[0];
  assign CLKOS    = out_clock[1];
  assign CLKOS2   = out_clock[2];
  assign CLKOS3   = out_clock[3];
  assign CLKINTFB = out_clock[feedback_index()];
  assign REFCLK   = CLKI;
  assign LOCK     = locked;
  assign INTLOCK  = locked;

endmodule

/* verilator lint_on BLKSEQ */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on ZERODLY */

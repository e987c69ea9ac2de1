`timescale 1ns / 1fs
// ============================================================================
// tb_xcheck.sv
// Four-state check of gte_top outputs after reset
// ============================================================================

module tb_xcheck;

  import gte_pkg::IDLE_WORD;

  // --------------------------------------------------------------------------
  // Run lengths
  // --------------------------------------------------------------------------
  localparam realtime BUTTON_TIME = 1000.0;    // ns
  localparam realtime LOCK_LIMIT  = 50000.0;   // ns
  localparam realtime WINDOW      = 30000.0;   // ns
  localparam realtime STEP        = 1.0;       // ns

  // --------------------------------------------------------------------------
  // Board
  // --------------------------------------------------------------------------
  logic        ref_clk_eng = 1'b0;
  logic        ref_clk_tx  = 1'b0;
  logic        ref_clk_sdr = 1'b0;
  logic        usb_clk     = 1'b0;
  logic        rst_btn_n   = 1'b0;
  logic [1:0]  trig_in     = 2'b00;
  logic        usb_rxf_n   = 1'b1;
  logic        usb_txe_n   = 1'b0;

  logic [7:0]  tx_a_data, tx_b_data;
  logic        tx_a_clk, tx_b_clk;
  logic [7:0]  rx_a_data, rx_b_data;
  logic        rx_a_clk, rx_b_clk;
  logic        sdr_clk, sdr_cke, sdr_cs_n, sdr_ras_n, sdr_cas_n, sdr_we_n;
  logic [1:0]  sdr_ba;
  logic [12:0] sdr_a;
  logic [1:0]  sdr_dqm;
  wire  [15:0] sdr_dq;
  wire  [7:0]  usb_d;
  logic        usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  logic [1:0]  trig_out;
  logic [3:0]  led;

  always #20.0  ref_clk_eng = ~ref_clk_eng;
  always #20.0  ref_clk_tx  = ~ref_clk_tx;
  always #20.0  ref_clk_sdr = ~ref_clk_sdr;
  always #8.333 usb_clk     = ~usb_clk;

  // Short SDRAM power-up wait, so that initialization commands fall inside
  // the checked window.
  gte_top #(
    .SDRAM_INIT_WAIT (200)
  ) dut (
    .ref_clk_eng (ref_clk_eng),
    .ref_clk_tx  (ref_clk_tx),
    .ref_clk_sdr (ref_clk_sdr),
    .tx_a_data   (tx_a_data),
    .tx_a_clk    (tx_a_clk),
    .rx_a_data   (rx_a_data),
    .rx_a_clk    (rx_a_clk),
    .tx_b_data   (tx_b_data),
    .tx_b_clk    (tx_b_clk),
    .rx_b_data   (rx_b_data),
    .rx_b_clk    (rx_b_clk),
    .sdr_clk     (sdr_clk),
    .sdr_cke     (sdr_cke),
    .sdr_cs_n    (sdr_cs_n),
    .sdr_ras_n   (sdr_ras_n),
    .sdr_cas_n   (sdr_cas_n),
    .sdr_we_n    (sdr_we_n),
    .sdr_ba      (sdr_ba),
    .sdr_a       (sdr_a),
    .sdr_dqm     (sdr_dqm),
    .sdr_dq      (sdr_dq),
    .usb_clk     (usb_clk),
    .usb_d       (usb_d),
    .usb_rxf_n   (usb_rxf_n),
    .usb_txe_n   (usb_txe_n),
    .usb_rd_n    (usb_rd_n),
    .usb_wr_n    (usb_wr_n),
    .usb_oe_n    (usb_oe_n),
    .usb_siwu_n  (usb_siwu_n),
    .rst_btn_n   (rst_btn_n),
    .trig_in     (trig_in),
    .trig_out    (trig_out),
    .led         (led)
  );

  // --------------------------------------------------------------------------
  // Idle return links
  // --------------------------------------------------------------------------
  // Each ASIC sends idle words on an edge-aligned 250 MHz clock, one UI per
  // clock edge, lane l carrying word bits 4l+3 down to 4l. Channel B runs
  // 200 ppm slow and out of phase with A, as an unlocked return clock would.
  logic [1:0] ui_a = 2'd0;
  logic [1:0] ui_b = 2'd0;

  function automatic logic [7:0] idle_pins(input logic [1:0] ui);
    logic [7:0] pins;
    for (int lane = 0; lane < 8; lane++)
      pins[lane] = IDLE_WORD[4 * lane + 3 - ui];
    return pins;
  endfunction

  initial begin
    rx_a_clk  = 1'b0;
    rx_a_data = idle_pins(2'd0);
    forever begin
      #2.0;
      rx_a_clk  = ~rx_a_clk;
      ui_a      = ui_a + 2'd1;
      rx_a_data = idle_pins(ui_a);
    end
  end

  initial begin
    rx_b_clk  = 1'b0;
    rx_b_data = idle_pins(2'd0);
    #0.7;
    forever begin
      #2.0004;
      rx_b_clk  = ~rx_b_clk;
      ui_b      = ui_b + 2'd1;
      rx_b_data = idle_pins(ui_b);
    end
  end

  // --------------------------------------------------------------------------
  // Output check
  // --------------------------------------------------------------------------
  // usb_d and sdr_dq are bidirectional and released (Z) whenever the image
  // does not drive them, so only X counts there.
  localparam int NUM_CHECKED = 19;

  string   names [NUM_CHECKED];
  int      bad_samples [NUM_CHECKED];
  realtime first_bad [NUM_CHECKED];

  initial begin
    names[0]  = "tx_a_data";   names[1]  = "tx_a_clk";
    names[2]  = "tx_b_data";   names[3]  = "tx_b_clk";
    names[4]  = "sdr_clk";     names[5]  = "sdr_cke";
    names[6]  = "sdr_cs_n";    names[7]  = "sdr_ras_n";
    names[8]  = "sdr_cas_n";   names[9]  = "sdr_we_n";
    names[10] = "sdr_ba";      names[11] = "sdr_a";
    names[12] = "sdr_dqm";     names[13] = "usb_rd_n";
    names[14] = "usb_wr_n";    names[15] = "usb_oe_n";
    names[16] = "usb_siwu_n";  names[17] = "trig_out";
    names[18] = "led";
  end

  function automatic logic unknown(input logic [15:0] value);
    return ^value === 1'bx;
  endfunction

  function automatic logic driven_x(input logic [15:0] value);
    for (int i = 0; i < 16; i++)
      if (value[i] === 1'bx)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [NUM_CHECKED-1:0] sample_outputs();
    logic [NUM_CHECKED-1:0] bad;
    bad[0]  = unknown({8'd0, tx_a_data});
    bad[1]  = unknown({15'd0, tx_a_clk});
    bad[2]  = unknown({8'd0, tx_b_data});
    bad[3]  = unknown({15'd0, tx_b_clk});
    bad[4]  = unknown({15'd0, sdr_clk});
    bad[5]  = unknown({15'd0, sdr_cke});
    bad[6]  = unknown({15'd0, sdr_cs_n});
    bad[7]  = unknown({15'd0, sdr_ras_n});
    bad[8]  = unknown({15'd0, sdr_cas_n});
    bad[9]  = unknown({15'd0, sdr_we_n});
    bad[10] = unknown({14'd0, sdr_ba});
    bad[11] = unknown({3'd0, sdr_a});
    bad[12] = unknown({14'd0, sdr_dqm});
    bad[13] = unknown({15'd0, usb_rd_n});
    bad[14] = unknown({15'd0, usb_wr_n});
    bad[15] = unknown({15'd0, usb_oe_n});
    bad[16] = unknown({15'd0, usb_siwu_n});
    bad[17] = unknown({14'd0, trig_out});
    bad[18] = unknown({12'd0, led});
    return bad;
  endfunction

  function automatic logic all_released();
    return dut.pll_lock === 4'hF && dut.rst_eng_n === 1'b1 && dut.rst_tx_n === 1'b1 &&
           dut.rst_sdr_n === 1'b1 && dut.rst_usb_n === 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  int      bus_x_samples;
  int      failures;
  realtime released;
  logic [NUM_CHECKED-1:0] bad;

  initial begin
    bus_x_samples = 0;
    failures      = 0;
    for (int i = 0; i < NUM_CHECKED; i++) begin
      bad_samples[i] = 0;
      first_bad[i]   = 0.0;
    end

    #(BUTTON_TIME);
    rst_btn_n = 1'b1;

    // PLL lock and release of every domain reset
    while (!all_released() && $realtime < BUTTON_TIME + LOCK_LIMIT)
      #(STEP);
    released = $realtime;
    if (!all_released()) begin
      $display("no lock or reset release within %0.0f ns (pll_lock %b, resets %b%b%b%b)",
               LOCK_LIMIT, dut.pll_lock, dut.rst_eng_n, dut.rst_tx_n, dut.rst_sdr_n,
               dut.rst_usb_n);
      failures = failures + 1;
    end else begin
      $display("locked and released at %0.1f ns", released);
    end

    // Every output over the window
    while (failures == 0 && $realtime < released + WINDOW) begin
      bad = sample_outputs();
      for (int i = 0; i < NUM_CHECKED; i++)
        if (bad[i]) begin
          if (bad_samples[i] == 0)
            first_bad[i] = $realtime;
          bad_samples[i] = bad_samples[i] + 1;
        end
      if (driven_x({8'd0, usb_d}) || driven_x(sdr_dq))
        bus_x_samples = bus_x_samples + 1;
      #(STEP);
    end

    // Report
    for (int i = 0; i < NUM_CHECKED; i++)
      if (bad_samples[i] != 0) begin
        $display("%s unknown in %0d samples, first at %0.1f ns after release", names[i],
                 bad_samples[i], first_bad[i] - released);
        failures = failures + 1;
      end
    if (bus_x_samples != 0) begin
      $display("usb_d or sdr_dq driven with X in %0d samples", bus_x_samples);
      failures = failures + 1;
    end
    $display("%0d outputs checked over %0.0f ns", NUM_CHECKED + 2, WINDOW);
    if (failures != 0)
      $display("TEST FAILED: %0d checks failed after reset", failures);
    else
      $display("TEST PASSED");
    $finish;
  end

endmodule

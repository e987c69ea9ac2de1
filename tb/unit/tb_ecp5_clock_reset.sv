`timescale 1ns / 1ps
// ============================================================================
// tb_ecp5_clock_reset.sv
// Clock and reset block through the ECP5 models
// ============================================================================

module tb_ecp5_clock_reset;

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $realtime, what);
    end
  endtask

  // --------------------------------------------------------------------------
  // Board clocks
  // --------------------------------------------------------------------------
  logic ref_clk   = 1'b0;
  logic ref_tx    = 1'b0;
  logic usb_clk   = 1'b0;
  logic tx_on     = 1'b1;
  logic usb_on    = 1'b1;

  always #20.0 ref_clk = ~ref_clk;
  always #20.0 if (tx_on) ref_tx = ~ref_tx;
  always #8.333 if (usb_on) usb_clk = ~usb_clk;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic       rst_btn_n = 1'b0;
  logic [3:0] rst_req   = 4'b0000;
  wire        clk_eng;
  wire        clk_tx;
  wire        eclk_tx_l;
  wire        eclk_tx_r;
  wire        clk_sdr;
  wire        clk_usb;
  wire        rst_eng_n;
  wire        rst_tx_n;
  wire        rst_sdr_n;
  wire        rst_usb_n;
  wire [3:0]  pll_lock;
  wire        gearing_reset;

  clock_reset dut (
    .ref_clk_eng    (ref_clk),
    .ref_clk_tx     (ref_tx),
    .ref_clk_sdr    (ref_clk),
    .usb_clk        (usb_clk),
    .rst_btn_n      (rst_btn_n),
    .rst_req        (rst_req),
    .clk_eng        (clk_eng),
    .clk_tx         (clk_tx),
    .eclk_tx_l      (eclk_tx_l),
    .eclk_tx_r      (eclk_tx_r),
    .clk_sdr        (clk_sdr),
    .clk_usb        (clk_usb),
    .rst_eng_n      (rst_eng_n),
    .rst_tx_n       (rst_tx_n),
    .rst_sdr_n      (rst_sdr_n),
    .rst_usb_n      (rst_usb_n),
    .pll_lock       (pll_lock),
    .tx_clk_div_rst (gearing_reset)
  );

  // --------------------------------------------------------------------------
  // Gearing on both sides from the one clk_tx
  // --------------------------------------------------------------------------
  // Both serializers send the same count, so their pins must agree at every
  // sample when both sides share one divider and one first SCLK edge.
  logic [3:0] count;
  wire        pin_left;
  wire        pin_right;

  always @(posedge clk_tx or negedge rst_tx_n)
    if (!rst_tx_n) count <= 4'd0;
    else           count <= count + 4'd1;

  ODDRX2F left_gearing (
    .SCLK (clk_tx), .ECLK (eclk_tx_l), .RST (gearing_reset),
    .D0 (count[0]), .D1 (count[1]), .D2 (count[2]), .D3 (count[3]), .Q (pin_left)
  );

  ODDRX2F right_gearing (
    .SCLK (clk_tx), .ECLK (eclk_tx_r), .RST (gearing_reset),
    .D0 (count[0]), .D1 (count[1]), .D2 (count[2]), .D3 (count[3]), .Q (pin_right)
  );

  always @(pin_left or pin_right) begin
    #0.5;
    check(pin_left === pin_right, "left and right transmit pins differ");
  end

  // --------------------------------------------------------------------------
  // Releases land on clock edges
  // --------------------------------------------------------------------------
  realtime eng_rise = 0.0;
  realtime tx_rise  = 0.0;
  realtime sdr_rise = 0.0;
  realtime usb_rise = 0.0;

  always @(posedge clk_eng) eng_rise = $realtime;
  always @(posedge clk_tx)  tx_rise  = $realtime;
  always @(posedge clk_sdr) sdr_rise = $realtime;
  always @(posedge clk_usb) usb_rise = $realtime;

  always @(posedge rst_eng_n) check($realtime == eng_rise, "rst_eng_n released off clk_eng");
  always @(posedge rst_tx_n)  check($realtime == tx_rise,  "rst_tx_n released off clk_tx");
  always @(posedge rst_sdr_n) check($realtime == sdr_rise, "rst_sdr_n released off clk_sdr");
  always @(posedge rst_usb_n) check($realtime == usb_rise, "rst_usb_n released off clk_usb");

  // The divider reset may only fall while the edge clock is stopped
  realtime eclk_rise = 0.0;

  always @(posedge eclk_tx_l) eclk_rise = $realtime;

  always @(negedge gearing_reset)
    check($realtime - eclk_rise > 8.0, "divider released with the edge clock running");

  // --------------------------------------------------------------------------
  // Support tasks
  // --------------------------------------------------------------------------
  int eng_edges = 0;
  int tx_edges  = 0;
  int eclk_edges = 0;
  int sdr_edges = 0;
  int usb_edges = 0;

  always @(posedge clk_eng)   eng_edges++;
  always @(posedge clk_tx)    tx_edges++;
  always @(posedge eclk_tx_r) eclk_edges++;
  always @(posedge clk_sdr)   sdr_edges++;
  always @(posedge clk_usb)   usb_edges++;

  // Windows start 0.3 ns after a reference edge, where no derived edge falls
  task automatic check_rates();
    int e, t, x, s, u;
    @(posedge ref_clk);
    #0.3;
    e = eng_edges; t = tx_edges; x = eclk_edges; s = sdr_edges; u = usb_edges;
    #1000.0;
    check(eng_edges - e == 90,   $sformatf("clk_eng %0d edges in 1 us", eng_edges - e));
    check(tx_edges - t == 125,   $sformatf("clk_tx %0d edges in 1 us", tx_edges - t));
    check(eclk_edges - x == 250, $sformatf("edge clock %0d edges in 1 us", eclk_edges - x));
    check(sdr_edges - s == 100,  $sformatf("clk_sdr %0d edges in 1 us", sdr_edges - s));
    check(usb_edges - u >= 59 && usb_edges - u <= 61,
          $sformatf("clk_usb %0d edges in 1 us", usb_edges - u));
  endtask

  task automatic expect_resets(input logic [3:0] expected, input string what);
    check({rst_usb_n, rst_sdr_n, rst_tx_n, rst_eng_n} === ~expected,
          $sformatf("%s: resets %b, expected %b asserted", what,
                    ~{rst_usb_n, rst_sdr_n, rst_tx_n, rst_eng_n}, expected));
  endtask

  task automatic wait_all_up();
    fork
      begin
        wait (rst_eng_n === 1'b1 && rst_tx_n === 1'b1 && rst_sdr_n === 1'b1 && rst_usb_n === 1'b1);
      end
      begin
        #20000.0;
        check(1'b0, "domains not out of reset within 20 us");
      end
    join_any
    disable fork;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    // Power-up
    #100.0;
    expect_resets(4'b1111, "button held");
    rst_btn_n = 1'b1;
    wait_all_up();
    check(pll_lock === 4'b1111, "PLLs not locked");
    check_rates();

    // Engine reset alone also resets the transmit domain
    rst_req = 4'b0001;
    #1.0;
    expect_resets(4'b0011, "engine request");
    #300.0;
    rst_req = 4'b0000;
    wait_all_up();
    check_rates();

    // Transmit reset alone
    rst_req = 4'b0010;
    #1.0;
    expect_resets(4'b0010, "transmit request");
    #300.0;
    rst_req = 4'b0000;
    wait_all_up();

    // SDRAM and bridge resets alone
    rst_req = 4'b0100;
    #1.0;
    expect_resets(4'b0100, "SDRAM request");
    #100.0;
    rst_req = 4'b1000;
    #1.0;
    expect_resets(4'b1100, "bridge request while SDRAM still held");
    rst_req = 4'b0000;
    wait_all_up();

    // Transmit reference stops: its lock drops and only that domain resets
    tx_on = 1'b0;
    #200.0;
    check(pll_lock[1] === 1'b0, "transmit PLL still locked without reference");
    expect_resets(4'b0010, "transmit reference lost");
    tx_on = 1'b1;
    wait_all_up();
    check_rates();

    // Bridge clock stops
    usb_on = 1'b0;
    #200.0;
    expect_resets(4'b1000, "bridge clock lost");
    usb_on = 1'b1;
    wait_all_up();

    // Button
    rst_btn_n = 1'b0;
    #1.0;
    expect_resets(4'b1111, "button");
    #200.0;
    rst_btn_n = 1'b1;
    wait_all_up();
    check_rates();

    check(dut.tx_divider.unsafe_releases == 0, "divider released while its clock ran");
    check(left_gearing.phase_errors == 0 && right_gearing.phase_errors == 0,
          "SCLK off the ECLK edge at a serializer");

    if (errors == 0) begin
      $display("TEST PASSED");
      $finish(0);
    end else begin
      $display("TEST FAILED: %0d errors", errors);
      $fatal(1);
    end
  end

  initial begin
    #300000.0;
    $display("TEST FAILED: time-out");
    $fatal(1);
  end

endmodule

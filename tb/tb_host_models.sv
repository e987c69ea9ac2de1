// ============================================================================
// tb_host_models.sv
// Bridge and SDRAM models against simple drivers
// ============================================================================

`timescale 1ps/1ps

module tb_host_models;

  int failures = 0;

  function automatic void check(input logic condition, input string what);
    if (!condition) begin
      $display("%t FAIL %s", $time, what);
      failures++;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Bridge
  // --------------------------------------------------------------------------
  logic       usb_clk;
  wire  [7:0] usb_d;
  logic       usb_rxf_n;
  logic       usb_txe_n;
  logic       usb_rd_n  = 1'b1;
  logic       usb_wr_n  = 1'b1;
  logic       usb_oe_n  = 1'b1;
  logic [7:0] usb_d_out = '0;
  logic       usb_d_drive = 1'b0;

  assign usb_d = usb_d_drive ? usb_d_out : 'z;

  ft232h_model #(.NAME("usb")) usb (
    .clkout (usb_clk),
    .d      (usb_d),
    .rxf_n  (usb_rxf_n),
    .txe_n  (usb_txe_n),
    .rd_n   (usb_rd_n),
    .wr_n   (usb_wr_n),
    .oe_n   (usb_oe_n),
    .siwu_n (1'b1)
  );

  // Echo driver in the CLKOUT domain, outputs 1 ns after the edge
  byte unsigned echo [$];

  always @(posedge usb_clk) begin
    automatic logic rd_now = !usb_rxf_n && !usb_oe_n && !usb_rd_n;
    automatic logic wr_now = !usb_txe_n && !usb_wr_n;
    if (rd_now) echo.push_back(usb_d);
    if (wr_now) void'(echo.pop_front());
    #1000;
    usb_d_drive = 1'b0;
    usb_oe_n    = 1'b1;
    usb_rd_n    = 1'b1;
    usb_wr_n    = 1'b1;
    if (!usb_rxf_n && echo.size() < 8) begin
      usb_oe_n = 1'b0;
      usb_rd_n = !rd_now && usb_oe_n ? 1'b1 : 1'b0;
    end else if (echo.size() > 0 && !usb_txe_n && !wr_now) begin
      usb_d_out   = echo[0];
      usb_d_drive = 1'b1;
      usb_wr_n    = 1'b0;
    end
  end

  task automatic bridge_case();
    byte unsigned sent [$];
    byte unsigned got [$];
    bit           timed_out;
    for (int i = 0; i < 40; i++) sent.push_back(byte'($urandom()));
    usb.send(sent);
    usb.receive(40, got, 20000, timed_out);
    check(!timed_out, "echo of 40 bytes");
    check(got == sent, "echo data");
    check(usb.violations == 0, "no bridge timing violation");

    // host not reading, the part fills and raises TXE#
    #2000000;
    check(usb.buffered == 0, "host drained the echo");
    usb.host_reading  = 1'b0;
    usb.receive_space = 16;
    sent.delete();
    for (int i = 0; i < 24; i++) sent.push_back(byte'(i));
    usb.send(sent);
    #5000000;
    check(usb.from_fpga.size() == 16 && usb_txe_n,
          $sformatf("TXE# high with 16 bytes unread, %0d bytes", usb.from_fpga.size()));
    usb.host_reading = 1'b1;
    usb.receive(24, got, 20000, timed_out);
    check(!timed_out && got == sent, "drain after the host reads again");
  endtask

  // --------------------------------------------------------------------------
  // SDRAM
  // --------------------------------------------------------------------------
  logic        sdr_clk = 1'b0;
  logic        sdr_cs_n = 1'b1;
  logic        sdr_ras_n = 1'b1;
  logic        sdr_cas_n = 1'b1;
  logic        sdr_we_n = 1'b1;
  logic [1:0]  sdr_ba = '0;
  logic [12:0] sdr_a = '0;
  logic [1:0]  sdr_dqm = '0;
  wire  [15:0] sdr_dq;
  logic [15:0] sdr_dq_out = '0;
  logic        sdr_dq_drive = 1'b0;

  assign sdr_dq = sdr_dq_drive ? sdr_dq_out : 'z;

  always #5000 sdr_clk = !sdr_clk;

  sdr_sdram_model #(.NAME("sdram")) sdram (
    .clk   (sdr_clk),
    .cke   (1'b1),
    .cs_n  (sdr_cs_n),
    .ras_n (sdr_ras_n),
    .cas_n (sdr_cas_n),
    .we_n  (sdr_we_n),
    .ba    (sdr_ba),
    .a     (sdr_a),
    .dqm   (sdr_dqm),
    .dq    (sdr_dq)
  );

  // Drives one command for one cycle, 2 ns after the falling edge
  task automatic sdram_command(input logic [2:0] ras_cas_we, input logic [1:0] bank,
                               input logic [12:0] address);
    @(negedge sdr_clk);
    {sdr_ras_n, sdr_cas_n, sdr_we_n} = ras_cas_we;
    sdr_cs_n = 1'b0;
    sdr_ba   = bank;
    sdr_a    = address;
    @(negedge sdr_clk);
    sdr_cs_n = 1'b1;
  endtask

  task automatic sdram_nops(input int count);
    repeat (count) @(negedge sdr_clk);
  endtask

  task automatic sdram_case();
    logic [15:0] got [8];
    sdram.init_wait = 2_000_000;
    sdram.verbose   = 1'b0;
    #2100000;
    sdram_command(3'b010, 2'd0, 13'h400);     // precharge all
    sdram_nops(2);
    sdram_command(3'b001, 2'd0, 13'h0);       // refresh
    sdram_nops(8);
    sdram_command(3'b001, 2'd0, 13'h0);
    sdram_nops(8);
    sdram_command(3'b000, 2'd0, 13'h033);     // CL 3, BL 8
    sdram_nops(2);
    check(sdram.violations == 0, "clean initialization");

    sdram_command(3'b011, 2'd2, 13'd4000);    // ACT
    sdram_nops(1);
    @(negedge sdr_clk);
    {sdr_ras_n, sdr_cas_n, sdr_we_n} = 3'b100;
    sdr_cs_n     = 1'b0;
    sdr_ba       = 2'd2;
    sdr_a        = 13'd64;
    sdr_dq_drive = 1'b1;
    for (int i = 0; i < 8; i++) begin
      sdr_dq_out = 16'hA000 + 16'(i);
      @(negedge sdr_clk);
      sdr_cs_n = 1'b1;
    end
    sdr_dq_drive = 1'b0;
    sdram_nops(2);
    check(sdram.peek(2'd2, 13'd4000, 10'd67) == 16'hA003, "stored write beat 3");

    // READ, data valid at the third edge after the command
    @(negedge sdr_clk);
    {sdr_ras_n, sdr_cas_n, sdr_we_n} = 3'b101;
    sdr_cs_n = 1'b0;
    sdr_a    = 13'd64;
    @(posedge sdr_clk);
    for (int i = 0; i < 3 + 8; i++) begin
      if (i == 1) sdr_cs_n = 1'b1;
      @(posedge sdr_clk);
      if (i >= 2 && i < 10) got[i - 2] = sdr_dq;
    end
    foreach (got[i]) check(got[i] == 16'hA000 + 16'(i), $sformatf("read beat %0d is %h", i, got[i]));
    check(sdram.violations == 0, "clean write and read");

    // violation: ACT to the same bank too soon after its PRE
    @(negedge sdr_clk);
    {sdr_ras_n, sdr_cas_n, sdr_we_n} = 3'b010;
    sdr_cs_n = 1'b0;
    sdr_a    = 13'h000;
    @(negedge sdr_clk);
    {sdr_ras_n, sdr_cas_n, sdr_we_n} = 3'b011;
    sdr_a    = 13'd5;
    @(negedge sdr_clk);
    sdr_cs_n = 1'b1;
    check(sdram.rule_count.exists("tRP"), "tRP flagged");
  endtask

  initial begin
    fork
      bridge_case();
      sdram_case();
    join
    usb.report();
    sdram.report();
    if (failures == 0) $display("TEST PASSED");
    else               $display("TEST FAILED: %0d checks", failures);
    $finish;
  end

endmodule

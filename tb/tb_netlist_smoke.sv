`timescale 1ns / 1fs
// ============================================================================
// tb_netlist_smoke.sv
// Smoke test at the pins, for RTL and netlist
// ============================================================================

module tb_netlist_smoke;

  import gte_pkg::IDLE_WORD;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam logic [31:0] DESIGN_ID   = 32'h4754_4531;
  localparam int          IDLE_RUN    = 16;          // words in a row
  localparam realtime     BUTTON_TIME = 1000.0;      // ns
  localparam realtime     READY_LIMIT = 100000.0;    // ns
  localparam realtime     REPLY_LIMIT = 20000.0;     // ns
  localparam realtime     IDLE_LIMIT  = 40000.0;     // ns
  localparam realtime     PART_DELAY  = 3.0;         // CLKOUT to RXF# and data, ns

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
  logic        usb_txe_n   = 1'b1;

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

  gte_top dut (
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
  // USB FIFO part
  // --------------------------------------------------------------------------
  // Bytes to the image wait in to_image, bytes from it land in from_image.
  // RXF#, TXE# and read data change PART_DELAY after CLKOUT rises.
  logic [7:0] to_image [256];
  int         to_image_head = 0;
  int         to_image_tail = 0;
  logic [7:0] from_image [256];
  int         from_image_count = 0;

  logic [7:0] part_data  = 8'h00;
  logic       part_drive = 1'b0;

  assign usb_d = part_drive ? part_data : 8'hzz;

  always @(posedge usb_clk) begin
    if (!usb_rd_n && !usb_rxf_n)
      to_image_head <= to_image_head + 1;
    if (!usb_wr_n && !usb_txe_n) begin
      from_image[from_image_count % 256] <= usb_d;
      from_image_count                   <= from_image_count + 1;
    end
  end

  always @(posedge usb_clk) begin
    #(PART_DELAY);
    usb_rxf_n = (to_image_tail == to_image_head);
    usb_txe_n = 1'b0;
    part_data = to_image[to_image_head % 256];
  end

  always @(usb_oe_n)
    part_drive = (usb_oe_n === 1'b0);

  task automatic send_byte(input logic [7:0] value);
    to_image[to_image_tail % 256] = value;
    to_image_tail = to_image_tail + 1;
  endtask

  // Waits for a reply of length bytes that starts at from_image index first;
  // ok is cleared on a time-out.
  task automatic wait_reply(input int first, input int length, output logic ok);
    realtime begun;
    begun = $realtime;
    while (from_image_count < first + length && $realtime - begun < REPLY_LIMIT)
      @(posedge usb_clk);
    ok = (from_image_count >= first + length);
  endtask

  function automatic logic [7:0] reply_byte(input int first, input int index);
    return from_image[(first + index) % 256];
  endfunction

  // --------------------------------------------------------------------------
  // Transmit link monitors
  // --------------------------------------------------------------------------
  // Data are sampled on both edges of the forwarded clock, which the image
  // delays by half a UI. An idle run counts words at one UI phase.
  logic [31:0] word_a = 32'd0;
  logic [31:0] word_b = 32'd0;
  int          ui_count_a = 0;
  int          ui_count_b = 0;
  int          run_a [4];
  int          run_b [4];
  logic        idle_seen_a = 1'b0;
  logic        idle_seen_b = 1'b0;

  initial
    for (int p = 0; p < 4; p++) begin
      run_a[p] = 0;
      run_b[p] = 0;
    end

  always @(tx_a_clk) begin : monitor_a
    int phase;
    for (int lane = 0; lane < 8; lane++)
      word_a[4 * lane +: 4] = {word_a[4 * lane +: 3], tx_a_data[lane]};
    phase        = ui_count_a % 4;
    ui_count_a   = ui_count_a + 1;
    run_a[phase] = (word_a === IDLE_WORD) ? run_a[phase] + 1 : 0;
    if (run_a[phase] >= IDLE_RUN)
      idle_seen_a = 1'b1;
  end

  always @(tx_b_clk) begin : monitor_b
    int phase;
    for (int lane = 0; lane < 8; lane++)
      word_b[4 * lane +: 4] = {word_b[4 * lane +: 3], tx_b_data[lane]};
    phase        = ui_count_b % 4;
    ui_count_b   = ui_count_b + 1;
    run_b[phase] = (word_b === IDLE_WORD) ? run_b[phase] + 1 : 0;
    if (run_b[phase] >= IDLE_RUN)
      idle_seen_b = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // A failed step clears passed and the later steps are skipped, because
  // after $finish the process still runs on to its next delay.
  logic        ok;
  logic        passed;
  logic [31:0] value;
  realtime     start;
  int          first;

  initial begin
    passed = 1'b1;
    #(BUTTON_TIME);
    rst_btn_n = 1'b1;

    // Status until the register path reports ready
    start = $realtime;
    value = 32'd0;
    while (passed && value[0] !== 1'b1) begin
      first = from_image_count;
      send_byte(8'h05);
      wait_reply(first, 6, ok);
      value = {reply_byte(first, 5), reply_byte(first, 4), reply_byte(first, 3),
               reply_byte(first, 2)};
      if (!ok || reply_byte(first, 0) !== 8'h85) begin
        $display("TEST FAILED: no status reply (%0d bytes, first %h)", from_image_count - first,
                 reply_byte(first, 0));
        passed = 1'b0;
      end else if (value[0] !== 1'b1 && $realtime - start > READY_LIMIT) begin
        $display("TEST FAILED: register path not ready after %0.0f ns", READY_LIMIT);
        passed = 1'b0;
      end
    end
    if (passed)
      $display("register path ready at %0.1f ns, status word %h", $realtime, value);

    // Design ID register
    if (passed) begin
      first = from_image_count;
      send_byte(8'h02);
      send_byte(8'h00);
      send_byte(8'h00);
      send_byte(8'h00);
      wait_reply(first, 6, ok);
      value = {reply_byte(first, 5), reply_byte(first, 4), reply_byte(first, 3),
               reply_byte(first, 2)};
      if (!ok || reply_byte(first, 0) !== 8'h82 || reply_byte(first, 1) !== 8'h00 ||
          value !== DESIGN_ID) begin
        $display("TEST FAILED: ID read gave %0d bytes, %h %h, data %h", from_image_count - first,
                 reply_byte(first, 0), reply_byte(first, 1), value);
        passed = 1'b0;
      end else begin
        $display("ID %h read at %0.1f ns", value, $realtime);
      end
    end

    // Idle words on both transmit links
    if (passed) begin
      start = $realtime;
      while (!(idle_seen_a && idle_seen_b) && $realtime - start < IDLE_LIMIT)
        #100.0;
      if (!(idle_seen_a && idle_seen_b)) begin
        $display("TEST FAILED: no run of %0d idle words (channel A %b, B %b)", IDLE_RUN,
                 idle_seen_a, idle_seen_b);
        passed = 1'b0;
      end else begin
        $display("idle words on both transmit links at %0.1f ns", $realtime);
      end
    end

    if (passed)
      $display("TEST PASSED");
    $finish;
  end

endmodule

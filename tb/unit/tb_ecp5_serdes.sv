`timescale 1ns / 1ps
// ============================================================================
// tb_ecp5_serdes.sv
// ODDRX2F to IDDRX2F loopback through the delay models
// ============================================================================

module tb_ecp5_serdes;

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $realtime, what);
    end
  endtask

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // A 250 MHz edge clock gives 500 Mb/s, a UI of 2 ns
  localparam real UI_NS     = 2.0;
  localparam int  CENTER    = 40;     // taps of 25 ps, half a UI

  logic source_clock  = 1'b0;
  logic stop          = 1'b1;
  logic divider_reset = 1'b1;
  wire  eclk;
  wire  sclk;

  always #(UI_NS) source_clock = ~source_clock;

  ECLKSYNCB gate (
    .ECLKI (source_clock),
    .STOP  (stop),
    .ECLKO (eclk)
  );

  CLKDIVF #(
    .DIV ("2.0")
  ) divider (
    .CLKI    (eclk),
    .RST     (divider_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (sclk)
  );

  // --------------------------------------------------------------------------
  // Bit stream
  // --------------------------------------------------------------------------
  localparam int WORDS = 3000;
  localparam int BITS  = 4 * WORDS;

  logic    sent [BITS];
  realtime sent_time [WORDS];
  int      word_count = 0;
  logic    [3:0] tx_word = 4'd0;

  initial begin
    logic [15:0] lfsr;
    lfsr = 16'hACE1;
    for (int i = 0; i < BITS; i++) begin
      sent[i] = lfsr[0];
      lfsr    = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
    end
  end

  // Word k holds bits 4k to 4k+3, bit 4k on D0. The received word taken on
  // the same SCLK edge is stored under the same index.
  always @(posedge sclk) begin
    if (word_count < WORDS) begin
      tx_word <= {sent[4 * word_count + 3], sent[4 * word_count + 2],
                  sent[4 * word_count + 1], sent[4 * word_count]};
      sent_time[word_count] = $realtime;
      word_count <= word_count + 1;
    end else begin
      tx_word <= 4'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Loopback path
  // --------------------------------------------------------------------------
  logic serializer_reset   = 1'b1;
  logic deserializer_reset = 1'b1;
  logic align              = 1'b0;
  wire  pin;
  wire  pin_centered;
  wire  pin_fixed;
  wire  [3:0] rx_word;

  ODDRX2F serializer (
    .SCLK (sclk),
    .ECLK (eclk),
    .RST  (serializer_reset),
    .D3   (tx_word[3]),
    .D2   (tx_word[2]),
    .D1   (tx_word[1]),
    .D0   (tx_word[0]),
    .Q    (pin)
  );

  DELAYG #(
    .DEL_MODE  ("USER_DEFINED"),
    .DEL_VALUE (CENTER)
  ) fixed_delay (
    .A (pin),
    .Z (pin_fixed)
  );

  DELAYF #(
    .DEL_MODE  ("USER_DEFINED"),
    .DEL_VALUE (CENTER)
  ) line_delay (
    .A         (pin),
    .LOADN     (1'b1),
    .MOVE      (1'b0),
    .DIRECTION (1'b0),
    .Z         (pin_centered),
    .CFLAG     ()
  );

  IDDRX2F deserializer (
    .D       (pin_centered),
    .SCLK    (sclk),
    .ECLK    (eclk),
    .RST     (deserializer_reset),
    .ALIGNWD (align),
    .Q3      (rx_word[3]),
    .Q2      (rx_word[2]),
    .Q1      (rx_word[1]),
    .Q0      (rx_word[0])
  );

  // --------------------------------------------------------------------------
  // Pin and word recorders
  // --------------------------------------------------------------------------
  localparam int RECORD = 4 * 400;

  logic    pin_bits [RECORD];
  realtime pin_time [RECORD];
  int      pin_count = 0;
  logic    [3:0] rx_words [WORDS];

  // Pins are sampled in the middle of each UI, half a UI after the ECLK edge
  always @(eclk) begin
    if (!serializer_reset && pin_count < RECORD) begin
      #(UI_NS / 2.0);
      pin_bits[pin_count] = pin;
      pin_time[pin_count] = $realtime;
      pin_count++;
    end
  end

  always @(posedge sclk) begin
    int index;
    index = word_count;
    if (index < WORDS) begin
      #0.1;
      rx_words[index] = rx_word;
    end
  end

  // --------------------------------------------------------------------------
  // Analysis
  // --------------------------------------------------------------------------
  // First pin bit equal to sent bit 4k for 64 bits in a row, or -1
  function automatic int find_pin_offset(input int word);
    bit same;
    for (int p = 0; p + 64 < pin_count; p++) begin
      same = 1'b1;
      for (int b = 0; b < 64; b++)
        if (pin_bits[p + b] !== sent[4 * word + b])
          same = 1'b0;
      if (same)
        return p;
    end
    return -1;
  endfunction

  // Bit latency of the received words: word r holds sent bits from
  // 4r - latency, Q0 first, on every word from first to last, or -1
  function automatic int word_latency(input int first, input int last);
    bit same;
    for (int latency = 0; latency < 64; latency++) begin
      same = 1'b1;
      for (int r = first; r < last; r++)
        for (int b = 0; b < 4; b++)
          if (rx_words[r][b] !== sent[4 * r - latency + b])
            same = 1'b0;
      if (same)
        return latency;
    end
    return -1;
  endfunction

  task automatic pulse_align();
    @(posedge sclk);
    align <= 1'b1;
    @(posedge sclk);
    align <= 1'b0;
    repeat (4) @(posedge sclk);
  endtask

  // --------------------------------------------------------------------------
  // Delay line checks
  // --------------------------------------------------------------------------
  logic probe_in   = 1'b0;
  logic loadn      = 1'b1;
  logic move       = 1'b0;
  logic direction  = 1'b0;
  wire  probe_out;
  wire  carry_flag;

  DELAYF #(
    .DEL_MODE  ("USER_DEFINED"),
    .DEL_VALUE (CENTER)
  ) probe_delay (
    .A         (probe_in),
    .LOADN     (loadn),
    .MOVE      (move),
    .DIRECTION (direction),
    .Z         (probe_out),
    .CFLAG     (carry_flag)
  );

  task automatic measure_delay(output realtime delay);
    realtime start;
    #5;
    probe_in = ~probe_in;
    start = $realtime;
    @(probe_out);
    delay = $realtime - start;
  endtask

  task automatic step(input bit down, input int count);
    direction = down;
    for (int i = 0; i < count; i++) begin
      #2 move = 1'b1;
      #2 move = 1'b0;
    end
  endtask

  task automatic check_delay(input int taps, input string what);
    realtime delay;
    measure_delay(delay);
    check(delay > taps * 0.025 - 0.0015 && delay < taps * 0.025 + 0.0015,
          $sformatf("%s: delay %0.3f ns, expected %0.3f ns", what, delay, taps * 0.025));
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  int pin_offset;
  int latency [5];
  int first_aligned;

  initial begin
    // Clock tree start: divider released while the edge clock is stopped
    #30;
    divider_reset = 1'b0;
    #10;
    stop = 1'b0;
    #20;
    serializer_reset   = 1'b0;
    deserializer_reset = 1'b0;

    // Serializer order and latency at the pin
    wait (word_count == 200);
    pin_offset = find_pin_offset(20);
    check(pin_offset >= 0, "sent bit stream not found on the pin, D0 first");
    if (pin_offset >= 0) begin
      // The word is registered on one SCLK edge, taken by the serializer on
      // the next, and leaves one ECLK period later.
      check(pin_time[pin_offset] - sent_time[20] - UI_NS / 2.0 > 6.0 * UI_NS - 0.01 &&
            pin_time[pin_offset] - sent_time[20] - UI_NS / 2.0 < 6.0 * UI_NS + 0.01,
            $sformatf("D0 leaves %0.3f ns after its SCLK edge, expected 12 ns",
                      pin_time[pin_offset] - sent_time[20] - UI_NS / 2.0));
      for (int b = 0; b < 4 * 150; b++)
        if (pin_bits[pin_offset + b] !== sent[80 + b]) begin
          check(1'b0, $sformatf("pin bit %0d differs", b));
          break;
        end
    end
    check(serializer.phase_errors == 0, "SCLK off the ECLK edge at the serializer");

    // Deserializer word boundary and one-bit slips
    latency[0] = word_latency(100, 190);
    check(latency[0] >= 0, "received words match no bit latency");
    for (int s = 1; s <= 4; s++) begin
      pulse_align();
      wait (word_count == 200 + 200 * s);
      latency[s] = word_latency(100 + 200 * s, 190 + 200 * s);
      check(latency[s] == latency[s - 1] + 1 || (s == 4 && latency[s] == latency[0]),
            $sformatf("slip %0d gives latency %0d after %0d", s, latency[s], latency[s - 1]));
    end

    // Aligned words carry D0..D3 on Q0..Q3 exactly
    repeat ((4 - latency[0] % 4) % 4) pulse_align();
    first_aligned = word_count + 20;
    wait (word_count == WORDS);
    #20;
    check(word_latency(first_aligned, WORDS - 1) % 4 == 0,
          "aligned words not bit-exact over the whole stream");

    // Delay line steps
    check_delay(CENTER, "DEL_VALUE");
    step(1'b0, 3);
    check_delay(CENTER + 3, "three steps up");
    step(1'b1, 5);
    check_delay(CENTER - 2, "five steps down");
    loadn = 1'b0;
    #5 loadn = 1'b1;
    check_delay(CENTER, "LOADN");
    step(1'b0, 200);
    check(carry_flag === 1'b1, "CFLAG low at the top of the line");
    check_delay(127, "top of the line");
    step(1'b1, 1);
    check(carry_flag === 1'b0, "CFLAG high one step below the top");
    step(1'b1, 200);
    check(carry_flag === 1'b1, "CFLAG low at the bottom of the line");
    check_delay(0, "bottom of the line");

    if (errors == 0) begin
      $display("TEST PASSED");
      $finish(0);
    end else begin
      $display("TEST FAILED: %0d errors", errors);
      $fatal(1);
    end
  end

  initial begin
    #200000;
    $display("TEST FAILED: time-out");
    $fatal(1);
  end

endmodule

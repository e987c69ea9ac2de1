`timescale 1ns / 1ps
// ============================================================================
// tb_cdc_handshake.sv
// Handshake crossing under one-sided resets and stopped clocks
// ============================================================================

// ----------------------------------------------------------------------------
// Harness for one pair of clocks
// ----------------------------------------------------------------------------
module cdc_handshake_harness #(
  parameter real SRC_HALF_NS = 5.55,
  parameter real DST_HALF_NS = 4.0,
  parameter int  SEED        = 1
) (
  output int errors,
  output int delivered,
  output bit finished
);

  localparam int WIDTH = 24;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  logic src_clk     = 1'b0;
  logic dst_clk     = 1'b0;
  logic dst_running = 1'b1;

  always begin
    #(SRC_HALF_NS);
    src_clk = ~src_clk;
  end

  always begin
    #(DST_HALF_NS + 0.011 * $sin($realtime / 500.0));
    if (dst_running)
      dst_clk = ~dst_clk;
  end

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic             src_rst_n = 1'b0;
  logic             dst_rst_n = 1'b0;
  logic             src_valid = 1'b0;
  logic [WIDTH-1:0] src_data  = '0;
  logic             src_ready;
  logic             dst_valid;
  logic [WIDTH-1:0] dst_data;

  cdc_handshake #(
    .WIDTH (WIDTH)
  ) dut (
    .src_clk   (src_clk),
    .src_rst_n (src_rst_n),
    .src_valid (src_valid),
    .src_data  (src_data),
    .src_ready (src_ready),
    .dst_clk   (dst_clk),
    .dst_rst_n (dst_rst_n),
    .dst_valid (dst_valid),
    .dst_data  (dst_data)
  );

  task automatic fail(input string what);
    errors++;
    if (errors < 10)
      $display("ERROR %0t %m: %s", $realtime, what);
  endtask

  // --------------------------------------------------------------------------
  // Reset windows
  // --------------------------------------------------------------------------
  localparam int WINDOWS = 16;

  realtime window_start [WINDOWS];
  realtime window_end   [WINDOWS];
  realtime window_free  [WINDOWS];
  int      window_count = 0;

  function automatic bit may_drop(input realtime accepted);
    for (int i = 0; i < window_count; i++)
      if (accepted < window_end[i] && window_start[i] < $realtime)
        return 1'b1;
    return 1'b0;
  endfunction

  // A word accepted before a reset began must never appear after both sides
  // are out of that reset.
  function automatic bit stale(input realtime accepted);
    for (int i = 0; i < window_count; i++)
      if (accepted < window_start[i] && window_free[i] < $realtime)
        return 1'b1;
    return 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Source
  // --------------------------------------------------------------------------
  logic [WIDTH-1:0] accepted_words [$];
  realtime          accepted_times [$];
  int               sequence_number = 0;
  int               send_percent    = 50;
  int               seed_source     = SEED;

  always @(posedge src_clk) begin
    if (src_valid && src_ready) begin
      if (!src_rst_n)
        fail("transfer accepted while the source is in reset");
      accepted_words.push_back(src_data);
      accepted_times.push_back($realtime);
      sequence_number++;
    end
    if (!(src_valid && !src_ready)) begin
      src_valid <= ($urandom(seed_source) % 100) < send_percent;
      seed_source = seed_source + 1;
      src_data  <= WIDTH'(sequence_number + 1);
    end
  end

  // --------------------------------------------------------------------------
  // Destination and scoreboard
  // --------------------------------------------------------------------------
  int dropped = 0;
  bit valid_last = 1'b0;

  always @(posedge dst_clk) begin
    #0.01;
    if (dst_valid) begin
      if (!dst_rst_n)
        fail("transfer delivered while the destination is in reset");
      if (valid_last)
        fail("dst_valid longer than one cycle");
      delivered++;
      while (accepted_words.size() > 0 && accepted_words[0] !== dst_data) begin
        if (!may_drop(accepted_times[0]))
          fail($sformatf("transfer accepted at %0t lost outside any reset", accepted_times[0]));
        void'(accepted_words.pop_front());
        void'(accepted_times.pop_front());
        dropped++;
      end
      if (accepted_words.size() > 0 && stale(accepted_times[0]))
        fail($sformatf("transfer accepted at %0t delivered after a later reset", accepted_times[0]));
      if (accepted_words.size() == 0)
        fail($sformatf("transfer %h delivered but never accepted, or twice", dst_data));
      else begin
        void'(accepted_words.pop_front());
        void'(accepted_times.pop_front());
      end
    end
    valid_last = dst_valid;
  end

  // --------------------------------------------------------------------------
  // Port blocking
  // --------------------------------------------------------------------------
  int src_cycles_dst_down = 0;

  always @(posedge src_clk) begin
    bit held;
    held = !src_rst_n;
    #0.01;
    src_cycles_dst_down = dst_rst_n ? 0 : src_cycles_dst_down + 1;
    if (src_cycles_dst_down > 4 && src_ready)
      fail("source ready with the destination in reset");
    if (held && !src_rst_n && src_ready)
      fail("source ready during its own reset");
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  realtime slow_cycle;
  int      delivered_before;

  task automatic release_source();
    @(negedge src_clk);
    src_rst_n = 1'b1;
    src_valid = 1'b1;
    src_data  = WIDTH'(sequence_number + 1);
    @(posedge src_clk);
    #0.01;
    if (src_ready)
      fail("source ready in the first cycle after its reset");
  endtask

  task automatic release_destination();
    @(negedge dst_clk);
    dst_rst_n = 1'b1;
    @(posedge dst_clk);
    #0.01;
    if (dst_valid)
      fail("destination valid in the first cycle after its reset");
  endtask

  task automatic open_window();
    window_start[window_count] = $realtime;
    window_end[window_count]   = 1.0e12;
    window_free[window_count]  = 1.0e12;
    window_count++;
  endtask

  task automatic close_window();
    window_end[window_count - 1]  = $realtime + 40.0 * slow_cycle;
    window_free[window_count - 1] = $realtime;
  endtask

  // Both ends are up within 16 cycles of the slower clock after the release
  task automatic expect_traffic(input string what);
    #(16.0 * slow_cycle);
    if (!(dut.src_up && dut.dst_up))
      fail($sformatf("link not up 16 cycles after %s", what));
    delivered_before = delivered;
    #(300.0 * slow_cycle);
    if (delivered - delivered_before < 10)
      fail($sformatf("transfers did not resume after %s", what));
  endtask

  initial begin
    errors     = 0;
    delivered  = 0;
    finished   = 1'b0;
    slow_cycle = 2.0 * (SRC_HALF_NS > DST_HALF_NS ? SRC_HALF_NS : DST_HALF_NS);

    open_window();
    #(10.0 * slow_cycle);
    release_destination();
    #(3.3 * slow_cycle);
    release_source();
    close_window();
    expect_traffic("power-up");

    open_window();
    src_rst_n = 1'b0;
    #(4.4 * slow_cycle);
    release_source();
    close_window();
    expect_traffic("a source reset");

    open_window();
    dst_rst_n = 1'b0;
    #(5.1 * slow_cycle);
    release_destination();
    close_window();
    expect_traffic("a destination reset");

    open_window();
    @(posedge src_clk);
    #0.2;
    src_rst_n = 1'b0;
    release_source();
    close_window();
    expect_traffic("a one-cycle source reset");

    open_window();
    @(posedge dst_clk);
    #0.2;
    dst_rst_n = 1'b0;
    release_destination();
    close_window();
    expect_traffic("a one-cycle destination reset");

    open_window();
    dst_running = 1'b0;
    #(15.0 * slow_cycle);
    dst_rst_n = 1'b0;
    #(15.0 * slow_cycle);
    dst_running = 1'b1;
    #(6.0 * slow_cycle);
    release_destination();
    close_window();
    expect_traffic("a stopped destination clock");

    open_window();
    dst_rst_n = 1'b0;
    #(2.0 * slow_cycle);
    src_rst_n = 1'b0;
    #(3.0 * slow_cycle);
    release_destination();
    #(2.0 * slow_cycle);
    release_source();
    close_window();
    expect_traffic("overlapping resets");

    send_percent = 0;
    #(100.0 * slow_cycle);
    src_valid = 1'b0;
    #(100.0 * slow_cycle);
    if (accepted_words.size() != 0)
      fail($sformatf("%0d accepted transfers never delivered", accepted_words.size()));
    $display("%m: %0d transfers delivered, %0d flushed by resets", delivered, dropped);
    finished = 1'b1;
  end

endmodule

// ----------------------------------------------------------------------------
// Top
// ----------------------------------------------------------------------------
module tb_cdc_handshake;

  int errors_slow_source;
  int errors_fast_source;
  int delivered_slow_source;
  int delivered_fast_source;
  bit done_slow_source;
  bit done_fast_source;

  cdc_handshake_harness #(
    .SRC_HALF_NS (8.33),
    .DST_HALF_NS (5.55),
    .SEED        (5)
  ) slow_source (
    .errors    (errors_slow_source),
    .delivered (delivered_slow_source),
    .finished  (done_slow_source)
  );

  cdc_handshake_harness #(
    .SRC_HALF_NS (4.0),
    .DST_HALF_NS (8.33),
    .SEED        (9)
  ) fast_source (
    .errors    (errors_fast_source),
    .delivered (delivered_fast_source),
    .finished  (done_fast_source)
  );

  initial begin
    wait (done_slow_source && done_fast_source);
    if (errors_slow_source == 0 && errors_fast_source == 0 &&
        delivered_slow_source > 100 && delivered_fast_source > 100) begin
      $display("TEST PASSED");
      $finish(0);
    end else begin
      $display("TEST FAILED: %0d and %0d errors", errors_slow_source, errors_fast_source);
      $fatal(1);
    end
  end

  initial begin
    #2000000;
    $display("TEST FAILED: time-out");
    $fatal(1);
  end

endmodule

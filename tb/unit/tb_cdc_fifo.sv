`timescale 1ns / 1ps
// ============================================================================
// tb_cdc_fifo.sv
// Crossing FIFO under stalls, one-sided resets and stopped clocks
// ============================================================================

// ----------------------------------------------------------------------------
// Harness for one FIFO configuration
// ----------------------------------------------------------------------------
module cdc_fifo_harness #(
  parameter int  ADDR_BITS     = 3,
  parameter bit  USE_BLOCK_RAM = 1'b0,
  parameter real WRITE_HALF_NS = 4.0,
  parameter real READ_HALF_NS  = 5.55,
  parameter int  SEED          = 1
) (
  output int errors,
  output int reads,
  output bit finished
);

  localparam int WIDTH = USE_BLOCK_RAM ? 72 : 40;

  // --------------------------------------------------------------------------
  // Clocks with slow phase drift
  // --------------------------------------------------------------------------
  logic wr_clk     = 1'b0;
  logic rd_clk     = 1'b0;
  logic rd_running = 1'b1;

  always begin
    #(WRITE_HALF_NS);
    wr_clk = ~wr_clk;
  end

  always begin
    #(READ_HALF_NS + 0.013 * $sin($realtime / 700.0));
    if (rd_running)
      rd_clk = ~rd_clk;
  end

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic               wr_rst_n = 1'b0;
  logic               rd_rst_n = 1'b0;
  logic               wr_en    = 1'b0;
  logic [WIDTH-1:0]   wr_data  = '0;
  logic               wr_full;
  logic [ADDR_BITS:0] wr_level;
  logic               rd_en    = 1'b0;
  logic [WIDTH-1:0]   rd_data;
  logic               rd_valid;
  logic [ADDR_BITS:0] rd_level;

  cdc_async_fifo #(
    .WIDTH         (WIDTH),
    .ADDR_BITS     (ADDR_BITS),
    .USE_BLOCK_RAM (USE_BLOCK_RAM)
  ) dut (
    .wr_clk   (wr_clk),
    .wr_rst_n (wr_rst_n),
    .wr_en    (wr_en),
    .wr_data  (wr_data),
    .wr_full  (wr_full),
    .wr_level (wr_level),
    .rd_clk   (rd_clk),
    .rd_rst_n (rd_rst_n),
    .rd_en    (rd_en),
    .rd_data  (rd_data),
    .rd_valid (rd_valid),
    .rd_level (rd_level)
  );

  task automatic fail(input string what);
    errors++;
    if (errors < 10)
      $display("ERROR %0t %m: %s", $realtime, what);
  endtask

  // --------------------------------------------------------------------------
  // Reset windows
  // --------------------------------------------------------------------------
  // A word accepted before the end of a reset window may be flushed by it.
  // The window closes 40 cycles of the slower clock after the release.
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
  // Writer
  // --------------------------------------------------------------------------
  logic [WIDTH-1:0] accepted_words [$];
  realtime          accepted_times [$];
  int               sequence_number = 0;
  int               write_percent   = 70;
  int               seed_write      = SEED;

  always @(posedge wr_clk) begin
    if (wr_en && !wr_full) begin
      if (!wr_rst_n)
        fail("write accepted while the write side is in reset");
      accepted_words.push_back(wr_data);
      accepted_times.push_back($realtime);
      sequence_number++;
    end
    // A word offered is held until taken, also across resets
    if (!(wr_en && wr_full)) begin
      wr_en   <= ($urandom(seed_write) % 100) < write_percent;
      seed_write = seed_write + 1;
      wr_data <= {WIDTH{1'b0}} | {$urandom(seed_write), 8'(sequence_number + 1), 32'(sequence_number + 1)};
    end
  end

  // --------------------------------------------------------------------------
  // Reader and scoreboard
  // --------------------------------------------------------------------------
  int read_percent = 60;
  int seed_read    = SEED + 1000;
  int dropped      = 0;

  always @(posedge rd_clk) begin
    if (rd_valid && rd_en) begin
      if (!rd_rst_n)
        fail("word delivered while the read side is in reset");
      reads++;
      while (accepted_words.size() > 0 && accepted_words[0] !== rd_data) begin
        if (!may_drop(accepted_times[0]))
          fail($sformatf("word accepted at %0t lost outside any reset", accepted_times[0]));
        void'(accepted_words.pop_front());
        void'(accepted_times.pop_front());
        dropped++;
      end
      if (accepted_words.size() > 0 && stale(accepted_times[0]))
        fail($sformatf("word accepted at %0t delivered after a later reset", accepted_times[0]));
      if (accepted_words.size() == 0)
        fail($sformatf("word %h delivered but never accepted, or twice", rd_data));
      else begin
        void'(accepted_words.pop_front());
        void'(accepted_times.pop_front());
      end
    end
    rd_en <= ($urandom(seed_read) % 100) < read_percent;
    seed_read = seed_read + 1;
  end

  // --------------------------------------------------------------------------
  // Port blocking and pointer checks
  // --------------------------------------------------------------------------
  int wr_cycles_rd_down = 0;
  int full_cycles       = 0;
  int empty_cycles      = 0;

  always @(posedge wr_clk)
    if (wr_rst_n && rd_rst_n && wr_level == (ADDR_BITS + 1)'(2 ** ADDR_BITS))
      full_cycles++;

  always @(posedge rd_clk)
    if (wr_rst_n && rd_rst_n && dut.rd_up && !rd_valid)
      empty_cycles++;

  int rd_cycles_wr_down = 0;

  // Checked just after the edge, on a reset level that held across it
  always @(posedge wr_clk) begin
    bit held;
    held = !wr_rst_n;
    #0.01;
    wr_cycles_rd_down = rd_rst_n ? 0 : wr_cycles_rd_down + 1;
    if (wr_cycles_rd_down > 4 && !wr_full)
      fail("write side ready with the read side in reset");
    if (held && !wr_rst_n && (!wr_full || wr_level != 0))
      fail("write side not full and empty during its reset");
  end

  always @(posedge rd_clk) begin
    bit held;
    held = !rd_rst_n;
    #0.01;
    rd_cycles_wr_down = wr_rst_n ? 0 : rd_cycles_wr_down + 1;
    if (rd_cycles_wr_down > 4 && rd_valid)
      fail("read side valid with the write side in reset");
    if (held && !rd_rst_n && (rd_valid || rd_level != 0))
      fail("read side not empty during its reset");
  end

  function automatic bit one_bit(input logic [ADDR_BITS:0] value);
    return value != '0 && (value & (value - 1'b1)) == '0;
  endfunction

  logic [ADDR_BITS:0] last_wr_gray = '0;
  logic [ADDR_BITS:0] last_rd_gray = '0;

  always @(posedge wr_clk) begin
    #0.01;
    if (dut.wr_gray != last_wr_gray && dut.wr_gray != '0 &&
        !one_bit(dut.wr_gray ^ last_wr_gray))
      fail("write gray pointer moved more than one bit");
    last_wr_gray = dut.wr_gray;
  end

  always @(posedge rd_clk) begin
    #0.01;
    if (dut.rd_gray != last_rd_gray && dut.rd_gray != '0 &&
        !one_bit(dut.rd_gray ^ last_rd_gray))
      fail("read gray pointer moved more than one bit");
    last_rd_gray = dut.rd_gray;
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  realtime slow_cycle;
  int      reads_before;

  // Release on an edge, then the next cycle already offers a transfer, which
  // must wait until both sides are up.
  task automatic release_write();
    @(negedge wr_clk);
    wr_rst_n = 1'b1;
    wr_en    = 1'b1;
    @(posedge wr_clk);
    #0.01;
    if (!wr_full)
      fail("write side ready in the first cycle after its reset");
  endtask

  task automatic release_read();
    @(negedge rd_clk);
    rd_rst_n = 1'b1;
    rd_en    = 1'b1;
    @(posedge rd_clk);
    #0.01;
    if (rd_valid)
      fail("read side valid in the first cycle after its reset");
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
    if (!(dut.wr_up && dut.rd_up))
      fail($sformatf("link not up 16 cycles after %s", what));
    reads_before = reads;
    #(200.0 * slow_cycle);
    if (reads - reads_before < 20)
      fail($sformatf("traffic did not resume after %s", what));
  endtask

  initial begin
    errors     = 0;
    reads      = 0;
    finished   = 1'b0;
    slow_cycle = 2.0 * (WRITE_HALF_NS > READ_HALF_NS ? WRITE_HALF_NS : READ_HALF_NS);

    // Power-up with both in reset, released apart
    open_window();
    #(10.0 * slow_cycle);
    release_read();
    #(7.3 * slow_cycle);
    release_write();
    close_window();
    expect_traffic("power-up");

    // Runs of a slow and a fast reader, so the FIFO fills and empties
    repeat (6) begin
      read_percent = 15;
      #(150.0 * slow_cycle);
      read_percent = 95;
      #(150.0 * slow_cycle);
    end

    // Write side alone, mid-traffic, with the FIFO filling up
    read_percent = 20;
    #(50.0 * slow_cycle);
    open_window();
    wr_rst_n = 1'b0;
    #(9.7 * slow_cycle);
    release_write();
    close_window();
    read_percent = 60;
    expect_traffic("a write reset");

    // Read side alone, mid-traffic
    open_window();
    rd_rst_n = 1'b0;
    #(6.1 * slow_cycle);
    release_read();
    close_window();
    expect_traffic("a read reset");

    // A read reset one cycle long
    open_window();
    @(posedge rd_clk);
    #0.3;
    rd_rst_n = 1'b0;
    release_read();
    close_window();
    expect_traffic("a one-cycle read reset");

    // Overlapping resets, write released first
    open_window();
    rd_rst_n = 1'b0;
    #(2.2 * slow_cycle);
    wr_rst_n = 1'b0;
    #(5.0 * slow_cycle);
    release_write();
    #(3.0 * slow_cycle);
    release_read();
    close_window();
    expect_traffic("overlapping resets");

    // Read clock stops, as a lost forwarded clock, and is reset meanwhile
    open_window();
    rd_running = 1'b0;
    #(20.0 * slow_cycle);
    rd_rst_n = 1'b0;
    #(20.0 * slow_cycle);
    rd_running = 1'b1;
    #(8.0 * slow_cycle);
    release_read();
    close_window();
    expect_traffic("a stopped read clock");

    // Drain and account for every word
    write_percent = 0;
    read_percent  = 100;
    #(200.0 * slow_cycle);
    wr_en = 1'b0;
    #(100.0 * slow_cycle);
    if (accepted_words.size() != 0)
      fail($sformatf("%0d accepted words never delivered", accepted_words.size()));
    if (full_cycles == 0 || empty_cycles == 0)
      fail($sformatf("FIFO never full (%0d) or never empty (%0d)", full_cycles, empty_cycles));
    $display("%m: %0d words read, %0d flushed by resets", reads, dropped);
    finished = 1'b1;
  end

endmodule

// ----------------------------------------------------------------------------
// Top
// ----------------------------------------------------------------------------
module tb_cdc_fifo;

  int errors_lut;
  int errors_block;
  int reads_lut;
  int reads_block;
  bit done_lut;
  bit done_block;

  // Distributed RAM, writer faster than reader
  cdc_fifo_harness #(
    .ADDR_BITS     (3),
    .USE_BLOCK_RAM (1'b0),
    .WRITE_HALF_NS (4.0),
    .READ_HALF_NS  (5.55),
    .SEED          (11)
  ) lut (
    .errors   (errors_lut),
    .reads    (reads_lut),
    .finished (done_lut)
  );

  // Block RAM, reader faster than writer
  cdc_fifo_harness #(
    .ADDR_BITS     (6),
    .USE_BLOCK_RAM (1'b1),
    .WRITE_HALF_NS (8.33),
    .READ_HALF_NS  (5.0),
    .SEED          (23)
  ) block (
    .errors   (errors_block),
    .reads    (reads_block),
    .finished (done_block)
  );

  initial begin
    wait (done_lut && done_block);
    if (errors_lut == 0 && errors_block == 0 && reads_lut > 1000 && reads_block > 1000) begin
      $display("TEST PASSED");
      $finish(0);
    end else begin
      $display("TEST FAILED: %0d and %0d errors", errors_lut, errors_block);
      $fatal(1);
    end
  end

  initial begin
    #2000000;
    $display("TEST FAILED: time-out");
    $fatal(1);
  end

endmodule

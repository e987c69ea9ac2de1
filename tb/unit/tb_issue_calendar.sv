// ============================================================================
// tb_issue_calendar.sv
// Slot calendar reservations, data words and booking
// ============================================================================

module tb_issue_calendar;

  import gte_pkg::*;
  import issue_pkg::*;

  // --------------------------------------------------------------------------
  // Clock, reset and window
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  localparam int K = 16;

  logic                      clear;
  slot_t                     slot_base, slot_base_next, slot_base_after;
  logic [1:0]                slot_n, slot_n_next;
  logic [5:0]                write_offset;
  logic [7:0]                margin_reads;
  logic [7:0]                rx_horizon;
  logic [1:0]                data_slot, write_fits, after_data, rx_fits;
  slot_t                     data_free, data_lead;
  logic                      book_valid, book_write;
  slot_t                     book_slot;
  logic [TAG_INDEX_BITS-1:0] book_index;
  word_t                     data_word [2];
  logic                      underrun;
  logic [INFLIGHT_DEPTH-1:0] data_complete;
  logic                      completing_valid = 1'b0;
  logic [TAG_INDEX_BITS-1:0] completing_index = '0;
  logic                      buffer_read;
  logic [TAG_INDEX_BITS+2:0] buffer_address;
  eword_t                    buffer_data;
  logic                      idle;

  slot_calendar dut (.*);

  int cycle_index;

  function automatic logic [1:0] slots_in(input int index);
    case (index)
      0, 2, 5, 7, 10, 12, 15: return 2'd2;
      default:                return 2'd1;
    endcase
  endfunction

  assign slot_n      = slots_in(cycle_index);
  assign slot_n_next = slots_in((cycle_index + 1) % 18);

  assign slot_base_next  = slot_base + slot_t'(slot_n);
  assign slot_base_after = slot_base_next + slot_t'(slot_n_next);

  always @(posedge clk) begin
    slot_base   <= slot_base + slot_t'(slot_n);
    cycle_index <= (cycle_index == 17) ? 0 : cycle_index + 1;
  end

  // Replay buffer stand-in with one cycle of read latency
  function automatic word_t pattern(input int index, input int word);
    return 32'hA000_0000 | (index << 8) | word;
  endfunction

  always @(posedge clk) begin
    if (buffer_read) begin
      int index, pair;
      index = int'(buffer_address[TAG_INDEX_BITS+2:3]);
      pair  = int'(buffer_address[2:0]);
      if (pair == 4)
        buffer_data <= {32'hDEAD_0000 | index, pattern(index, 8)};
      else
        buffer_data <= {pattern(index, 2 * pair + 1), pattern(index, 2 * pair)};
    end
  end

  // --------------------------------------------------------------------------
  // Capture of the data slots
  // --------------------------------------------------------------------------
  word_t seen [slot_t];
  int    expect_at [slot_t];
  int    errors;
  int    underruns;

  always @(negedge clk) begin
    if (rst_n && !clear) begin
      for (int i = 0; i < 2; i++)
        if ((i == 0 || slot_n == 2'd2) && data_slot[i])
          seen[slot_base + slot_t'(i)] = data_word[i];
      if (underrun)
        underruns++;
    end
  end

  // The registered lead of the next window over the data end, in every cycle
  // but the first after reset, where the window bases are not yet its own
  int cycles_run;

  always @(negedge clk) begin
    if (!rst_n) begin
      cycles_run = 0;
    end else begin
      cycles_run++;
      if (cycles_run > 1 && data_lead != slot_base_next - data_free) begin
        $display("TEST FAILED: data lead %0d, expected %0d", data_lead, slot_base_next - data_free);
        errors++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------
  // Books a column command in the first window slot at or after a slot
  task automatic book(input logic write, input int index, input slot_t at_least, output slot_t at);
    @(negedge clk);
    while ($signed(slot_base + slot_t'(slot_n) - 1'b1 - at_least) < 0)
      @(negedge clk);
    at = ($signed(slot_base - at_least) >= 0) ? slot_base : at_least;
    book_valid = 1'b1;
    book_write = write;
    book_slot  = at;
    book_index = TAG_INDEX_BITS'(index);
    @(negedge clk);
    book_valid = 1'b0;
  endtask

  task automatic expect_words(input slot_t at, input int index);
    for (int w = 0; w < 9; w++) begin
      slot_t s;
      s = at + slot_t'(K + w);
      if (!seen.exists(s)) begin
        $display("TEST FAILED: tag %0d word %0d missing from slot %0d", index, w, s);
        errors++;
      end else if (seen[s] != pattern(index, w)) begin
        $display("TEST FAILED: tag %0d slot %0d holds %h, expected %h", index, s, seen[s], pattern(index, w));
        errors++;
      end
    end
  endtask

  // Fits are reported for the window of the next cycle
  function automatic logic fits_at(input slot_t at);
    for (int i = 0; i < 2; i++)
      if (slot_base + slot_t'(slot_n) + slot_t'(i) == at)
        return write_fits[i];
    return 1'bx;
  endfunction

  task automatic expect_fit(input slot_t probe, input logic fits, input string what);
    @(negedge clk);
    while (slot_base + slot_t'(slot_n) != probe && slot_base + slot_t'(slot_n) + 16'd1 != probe)
      @(negedge clk);
    if (fits_at(probe) !== fits) begin
      string seen_as;
      seen_as = fits ? "not fitting" : "fitting";
      $display("TEST FAILED: write with %s reported as %s", what, seen_as);
      errors++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  initial begin
    slot_t s0, s1, s2, s3;
    int    booked_slots, stalls;

    clear        = 1'b0;
    slot_base    = 16'hFFC0;   // wraps during the run
    cycle_index  = 0;
    write_offset = 6'(K);
    margin_reads = 8'd4;
    rx_horizon   = 8'd22;
    book_valid   = 1'b0;
    book_write   = 1'b0;
    book_slot    = '0;
    book_index   = '0;
    data_complete   = '1;
    errors       = 0;
    underruns    = 0;

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // Back-to-back writes, 9 slots apart
    book(1'b1, 3, slot_base + 16'd2, s0);
    book(1'b1, 7, s0 + 16'd9, s1);
    book(1'b1, 12, s1 + 16'd9, s2);
    repeat (60) @(posedge clk);
    expect_words(s0, 3);
    expect_words(s1, 7);
    expect_words(s2, 12);
    if (seen.exists(s0 + slot_t'(K - 1)) || seen.exists(s2 + slot_t'(K + 9))) begin
      $display("TEST FAILED: data outside the reserved slots");
      errors++;
    end
    if (!idle) begin
      $display("TEST FAILED: calendar not idle after its reservations");
      errors++;
    end

    // Writes at every phase of the window pattern
    s1 = slot_base + 16'd2;
    for (int n = 0; n < 30; n++) begin
      book(1'b1, 50 + (n % 10), s1, s2);
      expect_at[s2] = 50 + (n % 10);
      s1 = s2 + 16'(9 + (n % 4));
    end
    repeat (80) @(posedge clk);
    foreach (expect_at[s])
      expect_words(s, expect_at[s]);

    // Write fit: data one slot behind the last block or whole write periods
    // later, or a WR at least a period before the data end
    write_offset = 6'd41;
    book(1'b1, 20, slot_base + 16'd3, s3);
    expect_fit(s3 + 16'd8,  1'b0, "data over the previous block");
    expect_fit(s3 + 16'd9,  1'b0, "data directly behind the previous block");
    expect_fit(s3 + 16'd10, 1'b1, "data one slot behind the previous block");
    expect_fit(s3 + 16'd11, 1'b0, "data two slots behind the previous block");
    expect_fit(s3 + 16'd20, 1'b1, "data one period later");
    expect_fit(s3 + 16'd25, 1'b0, "data half a period later");
    expect_fit(s3 + 16'd30, 1'b1, "data two periods later");
    expect_fit(s3 + 16'd39, 1'b0, "WR 11 slots before the data end");
    expect_fit(s3 + 16'd40, 1'b1, "WR 10 slots before the data end");
    expect_fit(s3 + 16'd43, 1'b1, "WR 7 slots before the data end");
    write_offset = 6'(K);
    repeat (60) @(posedge clk);

    // Receive booking: reads fill the horizon, then one spare slot per four
    booked_slots = 0;
    stalls       = 0;
    s0 = slot_base + 16'd1;
    for (int r = 0; r < 12; r++) begin
      @(negedge clk);
      while (!rx_fits[0]) begin
        stalls++;
        @(negedge clk);
      end
      book(1'b0, 40 + r, slot_base, s1);
      if (r == 0)
        s0 = s1;
    end
    // Twelve reads take 12 x 11 + 3 spare slots of receive time
    if ($signed(dut.rx_free - s0) != 12 * 11 + 3) begin
      $display("TEST FAILED: receive booking %0d slots, expected %0d", $signed(dut.rx_free - s0), 12 * 11 + 3);
      errors++;
    end
    if (stalls == 0) begin
      $display("TEST FAILED: reads never held by the receive horizon");
      errors++;
    end
    repeat (200) @(posedge clk);

    // Data not yet written reaches its slot late
    data_complete     = '1;
    data_complete[33] = 1'b0;
    underruns      = 0;
    book(1'b1, 33, slot_base + 16'd1, s0);
    repeat (30) @(posedge clk);
    if (underruns == 0) begin
      $display("TEST FAILED: missing replay data not reported");
      errors++;
    end
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    data_complete = '1;
    @(negedge clk);
    if (!idle) begin
      $display("TEST FAILED: clear left reservations");
      errors++;
    end

    if (errors == 0)
      $display("TEST PASSED");
    else
      $display("TEST FAILED: %0d errors", errors);
    $finish;
  end

endmodule

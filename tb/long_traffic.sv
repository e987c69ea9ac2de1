// ============================================================================
// long_traffic.sv
// Full-length mixed traffic and slow return clock runs
// ============================================================================

`timescale 1ps/1ps

// The board, its models and the host tasks are those of tb_top. It runs with
// +test=idle, a part of the name idle_word that selects none of its tests, so
// its own test blocks stay quiet while this module drives it.
module long_traffic;

  import gte_pkg::*;
  import tb_pkg::*;
  import ref_model::*;

  tb_top board ();

  localparam int COLUMNS     = 64;
  localparam int STATE_IDLE  = 1;
  localparam int BUCKET      = 10000;

  // ==========================================================================
  // Registers read back as evidence
  // ==========================================================================
  localparam int SCHED_MARGIN_READS = 'h202;
  localparam int SCHED_RX_HORIZON   = 'h203;
  localparam int SCHED_REFRESH      = 'h204;
  localparam int SCHED_TREFI        = 'h223;
  localparam int EDC_READ_FRAMES    = 'h402;
  localparam int EDC_READ_ERRORS    = 'h403;
  localparam int EDC_WRITE_FRAMES   = 'h405;
  localparam int EDC_WRITE_ERRORS   = 'h406;
  localparam int CMP_READ_FRAMES    = 'h502;
  localparam int CMP_DATA_FAILS     = 'h503;
  localparam int RETRY_LIMIT        = 'h300;
  localparam int HIST_CLEAR         = 'h511;
  localparam int HIST_HIGH          = 'h512;
  localparam int HIST_BIN0          = 'h520;

  // ==========================================================================
  // Thread programs
  // ==========================================================================
  // A thread sweeps COLUMNS columns of each of its rows with address-as-data,
  // so a read knows its data without the writes.
  function automatic void sweep(input int channel, input int thread, input logic write,
                                input logic [13:0] first_row, input int rows);
    thread_model t = board.threads[channel][thread];
    t.microcode[0] = op_addr(1'b0, pack_address(4'(2 * thread + channel), first_row, 7'd0));
    t.microcode[1] = op_burst(write, BG_ADDRESS, 1'b0, 1'b1, 9'd1);
    t.microcode[2] = op_end();
    t.stride[0]   = 25'd1;
    t.last[0]     = 16'(COLUMNS - 1);
    t.stride[1]   = 25'd1 << 7;
    t.last[1]     = 16'(rows - 1);
    t.burst_limit = rows * COLUMNS + 1;
  endfunction

  // Reads of one row swept again and again, so every read is a row hit
  function automatic void read_loop(input int channel, input int thread, input int rounds);
    thread_model t = board.threads[channel][thread];
    t.microcode[0] = op_addr(1'b0, pack_address(4'(2 * thread), 14'd3, 7'd0));
    t.microcode[1] = op_burst(1'b0, BG_SOLID, 1'b0, 1'b1, 9'd1);
    t.microcode[2] = op_loop(1'b0, 16'(rounds - 1), 9'd0);
    t.microcode[3] = op_end();
    t.stride[0]   = 25'd1;
    t.last[0]     = 16'(COLUMNS - 1);
    t.burst_limit = rounds * COLUMNS + 1;
  endfunction

  // Starts both channels and waits for both to return to IDLE
  task automatic run_both(input int limit_us);
    bit reached;
    for (int c = 0; c < 2; c++) board.start_channel(c, 8'hFF);
    for (int c = 0; c < 2; c++) begin
      board.wait_state(c, STATE_IDLE, limit_us, reached);
      board.check(reached, $sformatf("channel %0d returns to IDLE", c));
      if (!reached) board.dump_channel(c);
    end
  endtask

  // Every read compared on chip and every write's EDC checked, none failing
  task automatic check_frames(input int channel, input int reads, input int writes);
    logic [31:0] value;
    board.read_reg(board.channel_reg(channel, EDC_READ_FRAMES), value);
    board.check(value == 32'(reads), $sformatf("channel %0d EDC READ_FRAMES %0d of %0d reads", channel, value, reads));
    board.read_reg(board.channel_reg(channel, CMP_READ_FRAMES), value);
    board.check(value == 32'(reads), $sformatf("channel %0d compare READ_FRAMES %0d of %0d reads", channel, value,
                                               reads));
    board.read_reg(board.channel_reg(channel, EDC_WRITE_FRAMES), value);
    board.check(value == 32'(writes), $sformatf("channel %0d EDC WRITE_FRAMES %0d of %0d writes", channel, value,
                                                writes));
    board.read_reg(board.channel_reg(channel, CMP_DATA_FAILS), value);
    board.check(value == 0, $sformatf("channel %0d DATA_FAILS %0d", channel, value));
    board.read_reg(board.channel_reg(channel, EDC_READ_ERRORS), value);
    board.check(value == 0, $sformatf("channel %0d READ_EDC_ERRORS %0d", channel, value));
    board.read_reg(board.channel_reg(channel, EDC_WRITE_ERRORS), value);
    board.check(value == 0, $sformatf("channel %0d WRITE_EDC_ERRORS %0d", channel, value));
  endtask

  function automatic int count_kind(input int channel, input logic write);
    int count = 0;
    for (int t = 0; t < 8; t++)
      foreach (board.expected[channel][t][i]) if (board.expected[channel][t][i].write == write) count++;
    return count;
  endfunction

  task automatic show_settings(input int channel);
    logic [31:0] refresh, trefi, margin, horizon;
    board.read_reg(board.channel_reg(channel, SCHED_REFRESH), refresh);
    board.read_reg(board.channel_reg(channel, SCHED_TREFI), trefi);
    board.read_reg(board.channel_reg(channel, SCHED_MARGIN_READS), margin);
    board.read_reg(board.channel_reg(channel, SCHED_RX_HORIZON), horizon);
    $display("RESULT channel %0d settings REFRESH %0d TREFI %0d MARGIN_READS %0d RX_HORIZON %0d", channel,
             refresh, trefi, margin, horizon);
  endtask

  // ==========================================================================
  // Link use from the ASIC's command log
  // ==========================================================================
  // A write takes 9 transmit slots of data and DBI after its command and 2
  // receive slots, a read 11 receive slots.
  task automatic link_use(input int channel);
    longint first = -1, last = -1;
    int     reads = 0, writes = 0, commands = 0, refreshes = 0;
    real    span, rate;
    int     size = channel == 0 ? board.asic_a.command_log.size() : board.asic_b.command_log.size();
    for (int i = 0; i < size; i++) begin
      word_t  word = channel == 0 ? board.asic_a.command_log[i].word : board.asic_b.command_log[i].word;
      longint slot = channel == 0 ? board.asic_a.command_log[i].slot : board.asic_b.command_log[i].slot;
      if (cmd_op(word) != OP_RD && cmd_op(word) != OP_WR) continue;
      if (first < 0) first = slot;
      last = slot;
      if (cmd_op(word) == OP_RD) reads++;
      else                       writes++;
    end
    for (int i = 0; i < size; i++) begin
      word_t  word = channel == 0 ? board.asic_a.command_log[i].word : board.asic_b.command_log[i].word;
      longint slot = channel == 0 ? board.asic_a.command_log[i].slot : board.asic_b.command_log[i].slot;
      if (slot < first || slot > last || cmd_op(word) == OP_NOP) continue;
      commands++;
      if (cmd_op(word) == OP_REFAB || cmd_op(word) == OP_REFPB) refreshes++;
    end
    span = real'(last - first + 1);
    rate = (reads + writes) / (span * 8.0e-3);
    $display("RESULT channel %0d reads %0d writes %0d slots %0d span_us %0.2f rate_m %0.3f transmit_pct %0.1f receive_pct %0.1f refreshes %0d",
             channel, reads, writes, last - first + 1, span * 8.0e-3, rate,
             100.0 * (commands + 9.0 * writes) / span, 100.0 * (11.0 * reads + 2.0 * writes) / span, refreshes);
    if (channel == 0) board.asic_a.command_log.delete();
    else              board.asic_b.command_log.delete();
  endtask

  // ==========================================================================
  // Mixed traffic
  // ==========================================================================
  // Threads 0 to 3 write their rows first. Then they read them back while
  // threads 4 to 7 write rows of their own, on both channels at once.
  task automatic test_mix();
    int rows = 32;
    int limit_us;
    void'($value$plusargs("rows=%d", rows));
    limit_us = rows * COLUMNS * 8 / 5 + 500;

    board.bring_up();
    board.wait_log_ready();
    show_settings(0);
    show_settings(1);

    board.clear_programs();
    for (int c = 0; c < 2; c++)
      for (int t = 0; t < 4; t++) sweep(c, t, 1'b1, 14'd300, rows);
    board.load_all(2'b11, 8'h0F);
    for (int c = 0; c < 2; c++) board.start_channel(c, 8'h0F);
    for (int c = 0; c < 2; c++) begin
      bit reached;
      board.wait_state(c, STATE_IDLE, limit_us, reached);
      board.check(reached, $sformatf("channel %0d writes the rows to be read", c));
    end
    for (int c = 0; c < 2; c++) board.check_clean(c, 8'h0F);

    board.clear_programs();
    for (int c = 0; c < 2; c++)
      for (int t = 0; t < 8; t++)
        if (t < 4) sweep(c, t, 1'b0, 14'd300, rows);
        else       sweep(c, t, 1'b1, 14'd400, rows);
    board.load_all(2'b11, 8'hFF);
    board.asic_a.command_log.delete();
    board.asic_b.command_log.delete();
    for (int c = 0; c < 2; c++) begin
      board.clear_check_counters(c);
    end
    run_both(limit_us);
    for (int c = 0; c < 2; c++) begin
      board.check_clean(c, 8'hFF);
      check_frames(c, count_kind(c, 1'b0), count_kind(c, 1'b1));
      link_use(c);
    end
    board.check_models();
  endtask

  // ==========================================================================
  // Full-rate reads against slow return clocks
  // ==========================================================================
  realtime trips [2][$];

  always @(board.asic_a.frames_sent) trips[0].push_back(board.asic_a.last_round_trip);
  always @(board.asic_b.frames_sent) trips[1].push_back(board.asic_b.last_round_trip);

  function automatic real window_max(input int channel, input int from, input int count);
    realtime top = 0.0;
    for (int i = from; i < from + count && i < trips[channel].size(); i++)
      if (trips[channel][i] > top) top = trips[channel][i];
    return top / 1000.0;
  endfunction

  task automatic test_ppm();
    int  reads = 100000;
    int  rounds;
    int  ppm = 200;
    int  margin = -1;
    int  refresh = -1;
    void'($value$plusargs("reads=%d", reads));
    void'($value$plusargs("return_ppm=%d", ppm));
    void'($value$plusargs("margin_reads=%d", margin));
    void'($value$plusargs("refresh=%d", refresh));
    rounds = (reads + 8 * COLUMNS - 1) / (8 * COLUMNS);

    board.asic_a.return_ppm    = real'(ppm);
    board.asic_b.return_ppm    = real'(ppm);
    board.asic_a.round_trip_ns = 1500;
    board.asic_b.round_trip_ns = 1500;
    board.bring_up();
    board.wait_log_ready();
    for (int c = 0; c < 2; c++) begin
      if (margin >= 0)  board.write_reg(board.channel_reg(c, SCHED_MARGIN_READS), 32'(margin));
      if (refresh >= 0) board.write_reg(board.channel_reg(c, SCHED_REFRESH), 32'(refresh));
    end
    show_settings(0);
    show_settings(1);

    board.clear_programs();
    for (int c = 0; c < 2; c++)
      for (int t = 0; t < 8; t++) read_loop(c, t, rounds);
    board.load_all(2'b11, 8'hFF);
    board.asic_a.command_log.delete();
    board.asic_b.command_log.delete();
    for (int c = 0; c < 2; c++) begin
      board.clear_check_counters(c);
      trips[c].delete();
    end
    run_both(rounds * 8 * COLUMNS / 10 + 500);

    for (int c = 0; c < 2; c++) begin
      int size = trips[c].size();
      string line = "";
      board.check_clean(c, 8'hFF);
      check_frames(c, rounds * 8 * COLUMNS, 0);
      link_use(c);
      for (int from = 0; from < size; from += BUCKET)
        line = {line, $sformatf(" %0.1f", window_max(c, from, BUCKET))};
      $display("RESULT channel %0d round_trip_max_per_%0d_ns%s", c, BUCKET, line);
      $display("RESULT channel %0d frames %0d round_trip_start_ns %0.1f round_trip_end_ns %0.1f round_trip_max_ns %0.1f",
               c, size, window_max(c, 0, BUCKET), window_max(c, size > BUCKET ? size - BUCKET : 0, BUCKET),
               window_max(c, 0, size));
    end
    board.check_models();
  endtask

  // ==========================================================================
  // Fail histogram with every bit failing
  // ==========================================================================
  // Reads at the full receive-link rate (+long=hist_read) or a 1:1 mix of
  // reads and writes (+long=hist_mix) on both channels, with every DQ, DBI
  // and EDC bit of every return failing. RETRY_LIMIT 0 makes each burst fail
  // hard at once, so no replay slows the stream. Every read frame adds 16 UIs
  // to each bin and every write-EDC frame 16 to each EDC bin.
  task automatic test_hist(input string kind);
    int          rounds = 125;
    int          rows = 124;
    int          limit_us;
    int          reads [2];
    int          writes [2];
    logic [31:0] low, high, value;
    longint      bin, expected, smallest;
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("rows=%d", rows));

    board.bring_up();
    board.wait_log_ready();
    for (int c = 0; c < 2; c++) board.write_reg(board.channel_reg(c, RETRY_LIMIT), 32'd0);
    board.clear_programs();
    if (kind == "hist_mix") begin
      limit_us = rows * COLUMNS * 8 / 5 + 500;
      for (int c = 0; c < 2; c++)
        for (int t = 0; t < 4; t++) sweep(c, t, 1'b1, 14'd300, rows);
      board.load_all(2'b11, 8'h0F);
      for (int c = 0; c < 2; c++) board.start_channel(c, 8'h0F);
      for (int c = 0; c < 2; c++) begin
        bit reached;
        board.wait_state(c, STATE_IDLE, limit_us, reached);
        board.check(reached, $sformatf("channel %0d writes the rows to be read", c));
      end
      board.clear_programs();
      for (int c = 0; c < 2; c++)
        for (int t = 0; t < 8; t++)
          if (t < 4) sweep(c, t, 1'b0, 14'd300, rows);
          else       sweep(c, t, 1'b1, 14'd400, rows);
    end else begin
      limit_us = rounds * 8 * COLUMNS / 10 + 500;
      for (int c = 0; c < 2; c++)
        for (int t = 0; t < 8; t++) read_loop(c, t, rounds);
    end
    board.load_all(2'b11, 8'hFF);
    board.asic_a.command_log.delete();
    board.asic_b.command_log.delete();
    for (int c = 0; c < 2; c++) begin
      board.clear_check_counters(c);
      board.write_reg(board.channel_reg(c, HIST_CLEAR), 32'h0);
    end

    board.asic_a.failed_reads   = 0;
    board.asic_a.failed_writes  = 0;
    board.asic_b.failed_reads   = 0;
    board.asic_b.failed_writes  = 0;
    board.asic_a.frames_dropped = 0;
    board.asic_b.frames_dropped = 0;
    board.asic_a.fail_every_bit = 1'b1;
    board.asic_b.fail_every_bit = 1'b1;
    run_both(limit_us);
    board.asic_a.fail_every_bit = 1'b0;
    board.asic_b.fail_every_bit = 1'b0;
    reads[0]  = board.asic_a.failed_reads;
    writes[0] = board.asic_a.failed_writes;
    reads[1]  = board.asic_b.failed_reads;
    writes[1] = board.asic_b.failed_writes;
    board.check(board.asic_a.frames_dropped == 0 && board.asic_b.frames_dropped == 0,
                "no return frame dropped by the ASICs");

    // Every frame checked, then every bin against its count
    for (int c = 0; c < 2; c++) begin
      board.read_reg(board.channel_reg(c, CMP_READ_FRAMES), value);
      board.check(value == 32'(reads[c]), $sformatf("channel %0d compare READ_FRAMES %0d of %0d failing reads",
                                                    c, value, reads[c]));
      board.read_reg(board.channel_reg(c, EDC_WRITE_FRAMES), value);
      board.check(value == 32'(writes[c]), $sformatf("channel %0d EDC WRITE_FRAMES %0d of %0d failing writes",
                                                     c, value, writes[c]));
      smallest = -1;
      for (int b = 0; b < 20; b++) begin
        board.read_reg(board.channel_reg(c, HIST_BIN0 + b), low);
        board.read_reg(board.channel_reg(c, HIST_HIGH), high);
        bin      = longint'({high[15:0], low});
        expected = 16 * longint'(reads[c]) + (b >= 18 ? 16 * longint'(writes[c]) : 0);
        board.check(bin == expected && high[20:16] == 5'(b),
                    $sformatf("channel %0d bin %0d holds %0d UIs (HIST_HIGH %h), expected %0d", c, b, bin,
                              high, expected));
        if (smallest < 0 || bin < smallest) smallest = bin;
      end
      $display("RESULT channel %0d hist_reads %0d hist_writes %0d dq_uis %0d edc_uis %0d smallest_bin %0d",
               c, reads[c], writes[c], 16 * longint'(reads[c]), 16 * longint'(reads[c] + writes[c]), smallest);
      link_use(c);
    end
    board.check_models();
  endtask

  // ==========================================================================
  // Selection
  // ==========================================================================
  initial begin
    string run;
    if (!$value$plusargs("long=%s", run)) run = "";
    #1;
    case (run)
      "mix":   test_mix();
      "ppm":   test_ppm();
      "hist_read", "hist_mix": test_hist(run);
      default: board.check(1'b0, $sformatf("known run selected, +long=%s", run));
    endcase
    $display("RESULT device_us %0.1f", $realtime / 1.0e6);
    board.asic_a.report();
    board.asic_b.report();
    board.sdram.report();
    board.usb.report();
    if (board.failures == 0) $display("TEST PASSED");
    else                     $display("TEST FAILED: %0d checks in %s", board.failures, run);
    $finish;
  end

endmodule

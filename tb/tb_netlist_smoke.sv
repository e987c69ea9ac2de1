`timescale 1ps/1ps
// ============================================================================
// tb_netlist_smoke.sv
// Traffic smoke test at the pins, for RTL and netlist
// ============================================================================

module tb_netlist_smoke;

  import gte_pkg::*;
  import tb_pkg::*;
  import ref_model::*;

  // --------------------------------------------------------------------------
  // Frame and injected failure
  // --------------------------------------------------------------------------
  localparam int          COLUMNS       = 8;          // march length, 4 bursts a column
  localparam int          FAIL_CHANNEL  = 1;
  localparam logic [3:0]  FAIL_BANK     = 4'd2;
  localparam logic [13:0] FAIL_ROW      = 14'd20;
  localparam logic [6:0]  FAIL_COLUMN   = 7'd2;
  localparam int          FAIL_BIT      = 37;         // data bit of the burst, w5 bit 5 of the record
  localparam logic [31:0] DESIGN_ID     = 32'h4754_4531;
  localparam int          LIMIT_US      = 600;

  // --------------------------------------------------------------------------
  // Board
  // --------------------------------------------------------------------------
  logic        ref_clk   = 1'b0;
  logic        rst_btn_n = 1'b0;
  logic [1:0]  trig_in   = 2'b00;
  logic [1:0]  trig_out;
  logic [3:0]  led;

  logic [7:0]  tx_a_data, tx_b_data, rx_a_data, rx_b_data;
  logic        tx_a_clk, tx_b_clk, rx_a_clk, rx_b_clk;

  logic        sdr_clk, sdr_cke, sdr_cs_n, sdr_ras_n, sdr_cas_n, sdr_we_n;
  logic [1:0]  sdr_ba, sdr_dqm;
  logic [12:0] sdr_a;
  wire  [15:0] sdr_dq;

  logic        usb_clk, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  wire  [7:0]  usb_d;

  always #20000 ref_clk = !ref_clk;

  gte_top dut (
    .ref_clk_eng (ref_clk),
    .ref_clk_tx  (ref_clk),
    .ref_clk_sdr (ref_clk),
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

  // The netlist has the default lane maps and checksum order of gte_top, which
  // are also the defaults of the ASIC model.
  asic_model #(.NAME("asic_a")) asic_a (
    .tx_clk (tx_a_clk), .tx_data (tx_a_data), .rx_clk (rx_a_clk), .rx_data (rx_a_data)
  );

  asic_model #(.NAME("asic_b")) asic_b (
    .tx_clk (tx_b_clk), .tx_data (tx_b_data), .rx_clk (rx_b_clk), .rx_data (rx_b_data)
  );

  // The SDRAM clock reaches the part 4 ns late, as in tb_top. Read capture
  // relies on that delay.
  logic sdr_clk_board;
  assign #4000 sdr_clk_board = sdr_clk;

  sdr_sdram_model #(.NAME("sdram")) sdram (
    .clk (sdr_clk_board), .cke (sdr_cke), .cs_n (sdr_cs_n), .ras_n (sdr_ras_n), .cas_n (sdr_cas_n),
    .we_n (sdr_we_n), .ba (sdr_ba), .a (sdr_a), .dqm (sdr_dqm), .dq (sdr_dq)
  );

  ft232h_model #(.NAME("usb")) usb (
    .clkout (usb_clk), .d (usb_d), .rxf_n (usb_rxf_n), .txe_n (usb_txe_n), .rd_n (usb_rd_n),
    .wr_n (usb_wr_n), .oe_n (usb_oe_n), .siwu_n (usb_siwu_n)
  );

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  int failures = 0;

  function automatic void check(input logic condition, input string what);
    if (condition !== 1'b1) begin
      $display("%t FAIL %s", $time, what);
      failures++;
    end else $display("%t ok   %s", $time, what);
  endfunction

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  localparam logic [19:0] REG_ID           = 20'h00000;
  localparam logic [19:0] REG_LOG_STATUS   = 20'h02000;
  localparam logic [19:0] REG_LOG_RECEIVED = 20'h02010;
  localparam logic [19:0] REG_LOG_TAKEN    = 20'h02012;

  localparam int CH_CONTROL      = 'h000;
  localparam int CH_STATUS       = 'h001;
  localparam int CH_THREADS      = 'h002;
  localparam int CH_ISSUED       = 'h008;
  localparam int CH_READS        = 'h009;
  localparam int CH_WRITES       = 'h00A;
  localparam int CH_RETRIES      = 'h00B;
  localparam int CH_HARD_FAILS   = 'h00C;
  localparam int CH_PASS_RETRY   = 'h00D;
  localparam int CH_NO_RETRY     = 'h00E;
  localparam int CH_ABORTS       = 'h00F;
  localparam int CH_LOG_DROPS    = 'h010;
  localparam int EDC_READ_FRAMES = 'h402;
  localparam int EDC_READ_ERRORS = 'h403;
  localparam int EDC_EXPECT      = 'h404;
  localparam int EDC_WRITES      = 'h405;
  localparam int EDC_WRITE_ERRS  = 'h406;
  localparam int CMP_READ_FRAMES = 'h502;
  localparam int CMP_DATA_FAILS  = 'h503;
  localparam int CMP_DBI_FAILS   = 'h504;
  localparam int CMP_RECORDS     = 'h506;
  localparam int CMP_DROPPED     = 'h507;
  localparam int HIST_HIGH       = 'h512;
  localparam int HIST_BIN0       = 'h520;

  localparam int STATE_IDLE = 1;

  function automatic logic [19:0] channel_reg(input int channel, input int offset);
    return (channel == 0 ? REG_BASE_CH0 : REG_BASE_CH1) + 20'(offset);
  endfunction

  function automatic logic [19:0] thread_reg(input int channel, input int thread, input int offset);
    return channel_reg(channel, 'h8000 + 'h800 * thread + offset);
  endfunction

  // --------------------------------------------------------------------------
  // Host byte protocol
  // --------------------------------------------------------------------------
  localparam int REPLY_TIMEOUT_NS = 50000;

  task automatic host_reply(input int count, output byte unsigned bytes [$], output bit ok);
    bit timed_out;
    usb.receive(count, bytes, REPLY_TIMEOUT_NS, timed_out);
    ok = !timed_out;
  endtask

  task automatic write_reg(input logic [19:0] address, input logic [31:0] data);
    byte unsigned command [$] = '{8'h01, address[7:0], address[15:8], {4'h0, address[19:16]},
                                  data[7:0], data[15:8], data[23:16], data[31:24]};
    byte unsigned reply [$];
    bit ok;
    usb.send(command);
    host_reply(2, reply, ok);
    if (!ok || reply[0] != 8'h81 || reply[1] != 8'h00)
      check(1'b0, $sformatf("write %h = %h, reply %p", address, data, reply));
  endtask

  task automatic read_reg(input logic [19:0] address, output logic [31:0] data);
    byte unsigned command [$] = '{8'h02, address[7:0], address[15:8], {4'h0, address[19:16]}};
    byte unsigned reply [$];
    bit ok;
    usb.send(command);
    host_reply(6, reply, ok);
    data = ok ? {reply[5], reply[4], reply[3], reply[2]} : 32'hDEAD_DEAD;
    if (!ok || reply[0] != 8'h82 || reply[1] != 8'h00)
      check(1'b0, $sformatf("read %h, reply %p", address, reply));
  endtask

  // Bridge status byte command, bit 0 of the word is the register path
  task automatic bridge_status(output logic [31:0] value, output bit ok);
    byte unsigned reply [$];
    usb.send('{8'h05});
    host_reply(6, reply, ok);
    ok    = ok && reply[0] == 8'h85;
    value = ok ? {reply[5], reply[4], reply[3], reply[2]} : 32'h0;
  endtask

  // Reads up to max records of 16 words
  task automatic log_read(input int max, output fail_record_t records [$], output bit ok);
    byte unsigned command [$] = '{8'h03, max[7:0], max[15:8]};
    byte unsigned reply [$];
    byte unsigned body [$];
    int count;
    records.delete();
    usb.send(command);
    host_reply(4, reply, ok);
    ok = ok && reply[0] == 8'h83 && reply[1] == 8'h00;
    if (!ok) return;
    count = {reply[3], reply[2]};
    for (int r = 0; r < count; r++) begin
      fail_record_t record;
      host_reply(64, body, ok);
      if (!ok) return;
      for (int w = 0; w < 16; w++)
        record[w] = {body[4*w+3], body[4*w+2], body[4*w+1], body[4*w]};
      records.push_back(record);
    end
  endtask

  // Waits until the channel reads the state, 0 on time-out
  task automatic wait_state(input int channel, input int state, input int limit_us, output bit reached);
    realtime     limit = $realtime + realtime'(limit_us) * 1.0e6;
    logic [31:0] status;
    reached = 1'b0;
    while ($realtime < limit) begin
      read_reg(channel_reg(channel, CH_STATUS), status);
      if (int'(status[2:0]) == state) begin
        reached = 1'b1;
        return;
      end
      #1000000;
    end
  endtask

  // --------------------------------------------------------------------------
  // Frame
  // --------------------------------------------------------------------------
  // Thread 0 of each channel marches up(w), up(r, w~), down(r~) over COLUMNS
  // columns of one row, with its own bank and background.
  thread_model threads [2];
  ref_burst_t  expected [2][$];

  function automatic void march(input int channel, input background_t background,
                                input logic [3:0] bank, input logic [13:0] row);
    thread_model t = new();
    logic [24:0] first = pack_address(bank, row, 7'd0);
    logic [24:0] last  = pack_address(bank, row, 7'(COLUMNS - 1));
    t.microcode[0] = op_addr(1'b0, first);
    t.microcode[1] = op_burst(1'b1, background, 1'b0, 1'b1, 9'd1);
    t.microcode[2] = op_burst(1'b0, background, 1'b0, 1'b0, 9'd0);
    t.microcode[3] = op_burst(1'b1, background, 1'b1, 1'b1, 9'd2);
    t.microcode[4] = op_addr(1'b1, last);
    t.microcode[5] = op_burst(1'b0, background, 1'b1, 1'b1, 9'd5);
    t.microcode[6] = op_end();
    t.stride[0] = 25'd1;
    t.last[0]   = 16'(COLUMNS - 1);
    t.seed      = 31'h5A5A_1234 ^ 31'(channel * 31);
    t.fill      = 32'hC3A5_0F96;
    threads[channel] = t;
    t.run(expected[channel]);
  endfunction

  task automatic load_thread(input int channel);
    thread_model t = threads[channel];
    write_reg(thread_reg(channel, 0, 'h002), 32'(t.entry));
    write_reg(thread_reg(channel, 0, 'h003), 32'(t.group_first));
    write_reg(thread_reg(channel, 0, 'h004), 32'(t.seed));
    write_reg(thread_reg(channel, 0, 'h005), t.fill);
    write_reg(thread_reg(channel, 0, 'h006), 32'(t.wrap));
    for (int l = 0; l < 4; l++) begin
      write_reg(thread_reg(channel, 0, 'h008 + 2 * l), 32'(t.stride[l]));
      write_reg(thread_reg(channel, 0, 'h009 + 2 * l), 32'(t.last[l]));
    end
    for (int i = 0; i <= 6; i++) write_reg(thread_reg(channel, 0, 'h400 + i), t.microcode[i]);
  endtask

  function automatic int burst_count(input int channel, input logic write);
    int count = 0;
    foreach (expected[channel][i]) if (expected[channel][i].write == write) count++;
    return count;
  endfunction

  function automatic int memory_mismatches(input int channel);
    burst_data_t image [bit [24:0]];
    int          errors = 0;
    void'(apply(image, expected[channel], '0));
    foreach (image[key]) begin
      burst_data_t held = channel == 0 ? asic_a.device.peek(key[24:21], key[20:7], key[6:0])
                                       : asic_b.device.peek(key[24:21], key[20:7], key[6:0]);
      if (held != image[key]) begin
        if (errors < 4) $display("channel %0d burst %h holds %h, %h expected", channel, key, held, image[key]);
        errors++;
      end
    end
    return errors;
  endfunction

  // --------------------------------------------------------------------------
  // Checks after the frame
  // --------------------------------------------------------------------------
  task automatic check_counters(input int channel);
    int          reads   = burst_count(channel, 1'b0);
    int          writes  = burst_count(channel, 1'b1);
    int          retried = (channel == FAIL_CHANNEL);
    logic [31:0] issued, read_count, write_count, retries, hard, passed, not_retried, aborts, drops;
    logic [31:0] edc_reads, edc_errors, edc_expect, edc_writes, edc_write_errors;
    logic [31:0] frames, data_fails, dbi_fails, records, dropped;

    read_reg(channel_reg(channel, CH_ISSUED), issued);
    read_reg(channel_reg(channel, CH_READS), read_count);
    read_reg(channel_reg(channel, CH_WRITES), write_count);
    read_reg(channel_reg(channel, CH_RETRIES), retries);
    read_reg(channel_reg(channel, CH_HARD_FAILS), hard);
    read_reg(channel_reg(channel, CH_PASS_RETRY), passed);
    read_reg(channel_reg(channel, CH_NO_RETRY), not_retried);
    read_reg(channel_reg(channel, CH_ABORTS), aborts);
    read_reg(channel_reg(channel, CH_LOG_DROPS), drops);
    check(issued == 32'(reads + writes) && read_count == 32'(reads) && write_count == 32'(writes),
          $sformatf("channel %0d issued %0d bursts, %0d reads and %0d writes, of %0d, %0d and %0d",
                    channel, issued, read_count, write_count, reads + writes, reads, writes));
    check(retries == 32'(retried) && passed == 32'(retried),
          $sformatf("channel %0d RETRIES %0d and PASS_RETRY %0d, %0d expected", channel, retries, passed,
                    retried));
    check(hard == 0 && not_retried == 0 && aborts == 0 && drops == 0,
          $sformatf("channel %0d HARD_FAILS %0d, NO_RETRY %0d, ABORTS %0d, LOG_DROPS %0d", channel, hard,
                    not_retried, aborts, drops));

    read_reg(channel_reg(channel, EDC_READ_FRAMES), edc_reads);
    read_reg(channel_reg(channel, EDC_READ_ERRORS), edc_errors);
    read_reg(channel_reg(channel, EDC_EXPECT), edc_expect);
    read_reg(channel_reg(channel, EDC_WRITES), edc_writes);
    read_reg(channel_reg(channel, EDC_WRITE_ERRS), edc_write_errors);
    check(edc_reads == 32'(reads + retried) && edc_errors == 32'(retried) && edc_expect == 0,
          $sformatf("channel %0d EDC read frames %0d, %0d against the data, %0d against the expected data",
                    channel, edc_reads, edc_errors, edc_expect));
    check(edc_writes == 32'(writes) && edc_write_errors == 0,
          $sformatf("channel %0d EDC write frames %0d, %0d errors", channel, edc_writes, edc_write_errors));

    read_reg(channel_reg(channel, CMP_READ_FRAMES), frames);
    read_reg(channel_reg(channel, CMP_DATA_FAILS), data_fails);
    read_reg(channel_reg(channel, CMP_DBI_FAILS), dbi_fails);
    read_reg(channel_reg(channel, CMP_RECORDS), records);
    read_reg(channel_reg(channel, CMP_DROPPED), dropped);
    check(frames - data_fails == 32'(reads) && data_fails == 32'(retried) && dbi_fails == 0,
          $sformatf("channel %0d compare passes %0d of %0d read frames, %0d data and %0d DBI fails", channel,
                    frames - data_fails, frames, data_fails, dbi_fails));
    check(records == 32'(retried) && dropped == 0,
          $sformatf("channel %0d RECORDS %0d, DROPPED %0d", channel, records, dropped));

    check(memory_mismatches(channel) == 0, $sformatf("channel %0d device contents bit-exact", channel));
  endtask

  // The failing channel's bins hold the flipped data bit once and the EDC
  // bits that it changes in the CRC of the received data. The other
  // channel's DQ bin of that bit stays 0.
  task automatic check_histogram();
    pin_burst_t   flip  = '0;
    burst_pins2_t edc;
    longint       want [20];
    logic [31:0]  low, high;
    int           wrong = 0;
    flip.data[FAIL_BIT] = 1'b1;
    edc = edc_of(flip, CRC_ORDER_DEFAULT);
    foreach (want[n]) want[n] = 0;
    want[FAIL_BIT % 16] = 1;
    for (int ui = 0; ui < 16; ui++)
      for (int pin = 0; pin < 2; pin++) want[18 + pin] += longint'(edc[2*ui + pin]);
    for (int n = 0; n < 20; n++) begin
      read_reg(channel_reg(FAIL_CHANNEL, HIST_BIN0 + n), low);
      read_reg(channel_reg(FAIL_CHANNEL, HIST_HIGH), high);
      if (high[31:16] != 16'(n) || longint'({high[15:0], low}) != want[n]) begin
        $display("channel %0d bin %0d reads %h %h, %0d expected", FAIL_CHANNEL, n, high, low, want[n]);
        wrong++;
      end
    end
    check(wrong == 0, $sformatf("channel %0d histogram, DQ%0d 1, EDC0 %0d, EDC1 %0d, every other bin 0, %0d differ",
                                FAIL_CHANNEL, FAIL_BIT % 16, want[18], want[19], wrong));
    read_reg(channel_reg(1 - FAIL_CHANNEL, HIST_BIN0 + FAIL_BIT % 16), low);
    check(low == 0, $sformatf("channel %0d DQ%0d bin %0d", 1 - FAIL_CHANNEL, FAIL_BIT % 16, low));
  endtask

  // The record fields are those of the fail record table of the Check Path
  // chapter, section 6.2.
  task automatic check_record(input fail_record_t record);
    logic [255:0] difference = '0;
    logic [255:0] injected   = '0;
    for (int w = 0; w < 8; w++) difference[32*w +: 32] = record[4 + w];
    injected[FAIL_BIT] = 1'b1;
    $display("record w0 %h w3 %h w13 %h w14 %h w15 %h", record[0], record[3], record[13], record[14],
             record[15]);
    check(record[0][31:24] == REC_MAGIC && record[0][23] == 1'(FAIL_CHANNEL) && record[0][22:20] == 3'd0,
          $sformatf("record of channel %0d thread %0d", record[0][23], record[0][22:20]));
    check(record[0][15:12] == REC_PASS_RETRY && record[0][19:16] == 4'd2,
          $sformatf("kind %h, passed on attempt %0d", record[0][15:12], record[0][19:16]));
    check(!record[0][FLAG_WRITE] && record[13] != record[14],
          $sformatf("read record, flags %h, EDC received %h against %h of the received data", record[0][11:0],
                    record[13], record[14]));
    check(record[3] == {FAIL_BANK, 16'(FAIL_ROW), 8'(FAIL_COLUMN), 4'(OP_RD)},
          $sformatf("address w3 %h, bank %0d row %0d column %0d op %0d", record[3], record[3][31:28],
                    record[3][27:12], record[3][11:4], record[3][3:0]));
    check(difference == injected && record[15][31:16] == 16'd1,
          $sformatf("one failing bit %0d, count %0d", FAIL_BIT, record[15][31:16]));
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    logic [31:0]  value;
    bit           ok;
    bit           reached [2];
    fail_record_t records [$];
    fail_record_t log [$];
    realtime      limit;

    march(0, BG_CHECKER, 4'd1, 14'd10);
    march(1, BG_PRBS, FAIL_BANK, FAIL_ROW);
    asic_a.device.verbose = 1'b0;
    asic_b.device.verbose = 1'b0;
    asic_a.log_commands   = 1'b0;
    asic_b.log_commands   = 1'b0;
    sdram.verbose         = 1'b1;
    sdram.init_wait       = 199_900_000;     // SDRAM_INIT_WAIT of 20,000 cycles, less 100 ns
    if (FAIL_CHANNEL == 0) asic_a.inject(INJECT_READ_DATA, 1'b0, FAIL_BANK, FAIL_ROW, FAIL_COLUMN, FAIL_BIT, 1);
    else                   asic_b.inject(INJECT_READ_DATA, 1'b0, FAIL_BANK, FAIL_ROW, FAIL_COLUMN, FAIL_BIT, 1);

    #1000000;
    rst_btn_n = 1'b1;

    // Register path
    limit = $realtime + 100.0e6;
    value = '0;
    while (value[0] !== 1'b1 && $realtime < limit) begin
      bridge_status(value, ok);
      if (!ok) break;
    end
    check(ok && value[0] === 1'b1, $sformatf("register path ready, status word %h", value));
    read_reg(REG_ID, value);
    check(value == DESIGN_ID, $sformatf("ID register %h", value));

    // Links up
    for (int c = 0; c < 2; c++) begin
      wait_state(c, STATE_IDLE, 200, reached[c]);
      check(reached[c], $sformatf("channel %0d in IDLE after bring-up", c));
    end

    // Frame on both channels
    if (failures == 0) begin
      for (int c = 0; c < 2; c++) load_thread(c);
      for (int c = 0; c < 2; c++) begin
        write_reg(channel_reg(c, CH_THREADS), 32'h1);
        write_reg(channel_reg(c, CH_CONTROL), 32'h9);
      end
      for (int c = 0; c < 2; c++) begin
        wait_state(c, STATE_IDLE, 200, reached[c]);
        check(reached[c], $sformatf("channel %0d back in IDLE after its frame", c));
      end
      for (int c = 0; c < 2; c++) check_counters(c);
      check_histogram();
    end

    // Log through the bridge
    if (reached[0] && reached[1]) begin
      limit = $realtime + 300.0e6;
      do begin
        read_reg(REG_LOG_STATUS, value);
        if (!value[1]) #5000000;
      end while (!value[1] && $realtime < limit);
      check(value[1], $sformatf("SDRAM initialized, LOG_STATUS %h", value));
      do begin
        log_read(16, records, ok);
        check(ok, $sformatf("log read of %0d records", records.size()));
        foreach (records[i]) log.push_back(records[i]);
      end while (ok && records.size() > 0);
      check(log.size() == 1, $sformatf("%0d records in the log, 1 expected", log.size()));
      if (log.size() == 1) check_record(log[0]);
      for (int c = 0; c < 2; c++) begin
        read_reg(REG_LOG_RECEIVED + 20'(4 * c), value);
        check(value == 32'(c == FAIL_CHANNEL), $sformatf("log received %0d records of channel %0d", value, c));
        read_reg(REG_LOG_TAKEN + 20'(4 * c), value);
        check(value == 32'(c == FAIL_CHANNEL), $sformatf("host took %0d records of channel %0d", value, c));
      end
    end

    // Models
    check(asic_a.idle_words > 0 && asic_b.idle_words > 0 && asic_a.bad_words == 0 && asic_b.bad_words == 0,
          $sformatf("idle words on both transmit links (%0d and %0d), %0d and %0d bad words", asic_a.idle_words,
                    asic_b.idle_words, asic_a.bad_words, asic_b.bad_words));
    check(asic_a.injected == 32'(FAIL_CHANNEL == 0) && asic_b.injected == 32'(FAIL_CHANNEL == 1),
          $sformatf("%0d and %0d injections used", asic_a.injected, asic_b.injected));
    check(asic_a.device.violations == 0 && asic_b.device.violations == 0,
          $sformatf("device timing, %0d and %0d violations", asic_a.device.violations,
                    asic_b.device.violations));
    check(asic_a.reservation_overlaps == 0 && asic_b.reservation_overlaps == 0, "no data slot reserved twice");
    check(sdram.violations == 0, $sformatf("SDRAM timing, %0d violations", sdram.violations));
    check(usb.violations == 0, $sformatf("bridge pin timing, %0d violations", usb.violations));

    asic_a.report();
    asic_b.report();
    sdram.report();
    usb.report();
    if (failures == 0) $display("TEST PASSED");
    else               $display("TEST FAILED: %0d checks", failures);
    $finish;
  end

  initial begin
    #(longint'(LIMIT_US) * 1000000);
    $display("TEST FAILED: simulation limit of %0d us reached", LIMIT_US);
    $finish;
  end

endmodule

// ============================================================================
// tb_host_log.sv
// Host bridge, register bus and fail log through the pins
// ============================================================================

`timescale 1ns/1ps

module tb_host_log #(
  parameter int RESET_HOLD_CYCLES = 64
);

  import gte_pkg::*;
  import host_pkg::*;

  localparam real USB_PERIOD        = 16.667;
  localparam real ENG_PERIOD        = 11.111;
  localparam real SDR_PERIOD        = 10.0;
  localparam real PIN_DELAY         = 4.5;    // output register to the part's pin, assumed
  localparam int  RECORD_INDEX_BITS = 6;      // 64-record log, so that it fills quickly
  localparam int  CAPACITY          = 1 << RECORD_INDEX_BITS;
  localparam int  MAX_SEQUENCE      = 4096;
  localparam real HOST_DRAIN        = 40.0;   // MB/s, the specification's host drain

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic clk_usb = 1'b0;
  logic clk_eng = 1'b0;
  logic clk_sdr = 1'b0;
  logic hold_eng = 1'b1;
  logic hold_sdr = 1'b1;
  logic hold_usb = 1'b1;
  logic rst_eng_n;
  logic rst_sdr_n;
  logic rst_usb_n;
  logic [3:0] rst_req;

  always #(USB_PERIOD / 2) clk_usb = ~clk_usb;
  always #(ENG_PERIOD / 2) clk_eng = ~clk_eng;
  always #(SDR_PERIOD / 2) clk_sdr = ~clk_sdr;

  reset_sync eng_reset (.clk(clk_eng), .arst_n(!(hold_eng || rst_req[0])), .rst_n(rst_eng_n));
  reset_sync sdr_reset (.clk(clk_sdr), .arst_n(!(hold_sdr || rst_req[2])), .rst_n(rst_sdr_n));
  reset_sync usb_reset (.clk(clk_usb), .arst_n(!(hold_usb || rst_req[3])), .rst_n(rst_usb_n));

  // ==========================================================================
  // Pins and parts
  // ==========================================================================
  wire  [7:0]  usb_d;
  logic [7:0]  usb_d_at_part;
  logic        usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  logic        part_rd_n, part_wr_n, part_oe_n, part_siwu_n;

  logic        sdr_clk, sdr_cke, sdr_cs_n, sdr_ras_n, sdr_cas_n, sdr_we_n;
  logic [1:0]  sdr_ba, sdr_dqm;
  logic [12:0] sdr_a;
  wire  [15:0] sdr_dq;
  logic        chip_clk, chip_cke, chip_cs_n, chip_ras_n, chip_cas_n, chip_we_n;
  logic [1:0]  chip_ba, chip_dqm;
  logic [12:0] chip_a;
  logic [15:0] chip_dq_in;
  logic [15:0] model_dq;
  logic        model_drive;

  assign #(PIN_DELAY) usb_d_at_part = usb_d;
  assign #(PIN_DELAY) part_rd_n     = usb_rd_n;
  assign #(PIN_DELAY) part_wr_n     = usb_wr_n;
  assign #(PIN_DELAY) part_oe_n     = usb_oe_n;
  assign #(PIN_DELAY) part_siwu_n   = usb_siwu_n;

  assign #(PIN_DELAY) chip_clk   = sdr_clk;
  assign #(PIN_DELAY) chip_cke   = sdr_cke;
  assign #(PIN_DELAY) chip_cs_n  = sdr_cs_n;
  assign #(PIN_DELAY) chip_ras_n = sdr_ras_n;
  assign #(PIN_DELAY) chip_cas_n = sdr_cas_n;
  assign #(PIN_DELAY) chip_we_n  = sdr_we_n;
  assign #(PIN_DELAY) chip_ba    = sdr_ba;
  assign #(PIN_DELAY) chip_a     = sdr_a;
  assign #(PIN_DELAY) chip_dqm   = sdr_dqm;
  assign #(PIN_DELAY) chip_dq_in = sdr_dq;
  assign sdr_dq = model_drive ? model_dq : 16'hzzzz;

  tb_host_ft232h bridge_part (
    .clkout (clk_usb),
    .d      (usb_d),
    .d_fpga (usb_d_at_part),
    .rd_n   (part_rd_n),
    .wr_n   (part_wr_n),
    .oe_n   (part_oe_n),
    .siwu_n (part_siwu_n),
    .rxf_n  (usb_rxf_n),
    .txe_n  (usb_txe_n)
  );

  tb_sdram_model #(.T_POWER_UP(20000.0)) sdram_part (
    .clk      (chip_clk),
    .cke      (chip_cke),
    .cs_n     (chip_cs_n),
    .ras_n    (chip_ras_n),
    .cas_n    (chip_cas_n),
    .we_n     (chip_we_n),
    .ba       (chip_ba),
    .a        (chip_a),
    .dqm      (chip_dqm),
    .dq_in    (chip_dq_in),
    .dq_out   (model_dq),
    .dq_drive (model_drive)
  );

  // ==========================================================================
  // Device under test
  // ==========================================================================
  reg_req_t                         reg_req;
  reg_rsp_t                         external_rsp;
  logic [NUM_CHANNELS-1:0]          rec_valid;
  logic [NUM_CHANNELS-1:0][31:0]    rec_data;
  logic [NUM_CHANNELS-1:0]          rec_last;
  logic [NUM_CHANNELS-1:0]          rec_ready;
  logic [1:0]                       trig_out;
  logic [3:0]                       led;
  logic [NUM_CHANNELS-1:0]          channel_trigger;

  host_top #(
    .NUM_EXTERNAL      (1),
    .RECORD_INDEX_BITS (RECORD_INDEX_BITS),
    .SDRAM_INIT_WAIT   (2000),
    .RESET_HOLD_CYCLES (RESET_HOLD_CYCLES)
  ) dut (
    .clk_eng          (clk_eng),
    .rst_eng_n        (rst_eng_n),
    .clk_sdr          (clk_sdr),
    .rst_sdr_n        (rst_sdr_n),
    .clk_usb          (clk_usb),
    .rst_usb_n        (rst_usb_n),
    .rst_tx_n         (1'b1),
    .pll_lock         (4'hF),
    .rst_req          (rst_req),
    .usb_d            (usb_d),
    .usb_rxf_n        (usb_rxf_n),
    .usb_txe_n        (usb_txe_n),
    .usb_rd_n         (usb_rd_n),
    .usb_wr_n         (usb_wr_n),
    .usb_oe_n         (usb_oe_n),
    .usb_siwu_n       (usb_siwu_n),
    .sdr_clk          (sdr_clk),
    .sdr_cke          (sdr_cke),
    .sdr_cs_n         (sdr_cs_n),
    .sdr_ras_n        (sdr_ras_n),
    .sdr_cas_n        (sdr_cas_n),
    .sdr_we_n         (sdr_we_n),
    .sdr_ba           (sdr_ba),
    .sdr_a            (sdr_a),
    .sdr_dqm          (sdr_dqm),
    .sdr_dq           (sdr_dq),
    .reg_req          (reg_req),
    .reg_rsp_external (external_rsp),
    .rec_valid        (rec_valid),
    .rec_data         (rec_data),
    .rec_last         (rec_last),
    .rec_ready        (rec_ready),
    .trig_in          (2'b00),
    .trig_out         (trig_out),
    .led              (led),
    .channel_status   ({16'h0002, 16'h0001}),
    .channel_event    (2'b00),
    .channel_trigger  (channel_trigger)
  );

  // ==========================================================================
  // Check bookkeeping
  // ==========================================================================
  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("%t check failed: %s", $realtime, what);
    end
  endtask

  // ==========================================================================
  // Register responder for a channel window
  // ==========================================================================
  // Acknowledges 1 to 15 cycles after the strobe, the delay taken from the
  // address, so every latency the bus allows is used.
  logic [31:0] external_memory [16];
  int          external_delay = 0;
  logic [19:0] external_addr;
  logic        external_write;
  logic [31:0] external_wdata;

  always @(posedge clk_eng) begin
    external_rsp <= '0;
    if (!rst_eng_n) begin
      external_delay = 0;
    end else if (external_delay > 0) begin
      external_delay--;
      if (external_delay == 0) begin
        external_rsp.ack <= 1'b1;
        if (external_write) external_memory[external_addr[3:0]] = external_wdata;
        else                external_rsp.rdata <= external_memory[external_addr[3:0]];
      end
    end else if (reg_req.req && reg_req.addr[19:12] == 8'h10) begin
      external_addr  = reg_req.addr;
      external_write = reg_req.write;
      external_wdata = reg_req.wdata;
      external_delay = int'(reg_req.addr[3:0]) % 15;
      if (external_delay == 0) begin
        external_rsp.ack <= 1'b1;
        if (external_write) external_memory[external_addr[3:0]] = external_wdata;
        else                external_rsp.rdata <= external_memory[external_addr[3:0]];
      end
    end
  end

  // ==========================================================================
  // Record sources, one per channel
  // ==========================================================================
  function automatic logic [31:0] record_word(input int channel, input int serial, input int index);
    case (index)
      0:       return {REC_MAGIC, 1'(channel), 3'd0, 4'd1, REC_FAIL_HARD, 12'h001};
      2:       return {16'(serial), 16'h0000};
      default: return 32'((channel + 1) * 32'h9E37_79B9) ^ 32'(serial * 32'h85EB_CA6B) ^ 32'(index * 32'h0101_0101);
    endcase
  endfunction

  int produced [NUM_CHANNELS];
  int wanted   [NUM_CHANNELS];
  int word_at  [NUM_CHANNELS];

  initial begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      produced[c] = 0;
      wanted[c]   = 0;
      word_at[c]  = 0;
    end
    rec_valid = '0;
    rec_data  = '0;
    rec_last  = '0;
  end

  // Stimulus moves on the falling edge, clear of the DUT's rising edge. The
  // ready seen there is the one the next rising edge uses, since it does not
  // depend on valid.
  bit handshake [NUM_CHANNELS];

  always @(negedge clk_eng) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (!rst_eng_n) begin
        word_at[c]   = 0;
        rec_valid[c] = 1'b0;
        handshake[c] = 0;
      end else begin
        if (handshake[c]) begin
          if (word_at[c] == 15) begin
            produced[c]++;
            word_at[c] = 0;
          end else begin
            word_at[c]++;
          end
        end
        rec_valid[c] = (produced[c] < wanted[c]) && (($urandom % 8) != 0);
        rec_data[c]  = record_word(c, produced[c], word_at[c]);
        rec_last[c]  = word_at[c] == 15;
        handshake[c] = rec_valid[c] && rec_ready[c];
      end
    end
  end

  // ==========================================================================
  // Host side
  // ==========================================================================
  bit   seen [NUM_CHANNELS][MAX_SEQUENCE];
  int   unique_records [NUM_CHANNELS];
  int   duplicates;
  int   padded_records;
  int   bad_records;
  bit   host_abort;

  task automatic send_bytes(input byte unsigned bytes [$]);
    foreach (bytes[i]) bridge_part.to_device.push_back(bytes[i]);
  endtask

  task automatic get_byte(output byte unsigned value, output bit ok);
    int waited;
    waited = 0;
    ok     = 0;
    while (bridge_part.from_device.size() == 0 && waited < 20000 && !host_abort) begin
      @(posedge clk_usb);
      waited++;
    end
    if (bridge_part.from_device.size() != 0) begin
      value = bridge_part.from_device.pop_front();
      ok    = 1;
    end
  endtask

  task automatic get_bytes(input int count, output byte unsigned bytes [$], output bit ok);
    byte unsigned value;
    bytes.delete();
    ok = 1;
    for (int i = 0; i < count && ok; i++) begin
      get_byte(value, ok);
      if (ok) bytes.push_back(value);
    end
  endtask

  task automatic reg_write(input logic [19:0] addr, input logic [31:0] data, output byte unsigned status);
    byte unsigned reply [$];
    bit ok;
    send_bytes('{CMD_REG_WRITE, addr[7:0], addr[15:8], {4'd0, addr[19:16]},
                 data[7:0], data[15:8], data[23:16], data[31:24]});
    get_bytes(2, reply, ok);
    status = ok ? reply[1] : 8'hEE;
    check(ok && reply[0] == (CMD_REG_WRITE | REPLY_FLAG), $sformatf("register write reply to %h", addr));
  endtask

  task automatic reg_read(input logic [19:0] addr, output logic [31:0] data, output byte unsigned status);
    byte unsigned reply [$];
    bit ok;
    send_bytes('{CMD_REG_READ, addr[7:0], addr[15:8], {4'd0, addr[19:16]}});
    get_bytes(6, reply, ok);
    status = ok ? reply[1] : 8'hEE;
    data   = ok ? {reply[5], reply[4], reply[3], reply[2]} : 32'hDEAD_BEEF;
    check(ok && reply[0] == (CMD_REG_READ | REPLY_FLAG), $sformatf("register read reply from %h", addr));
  endtask

  task automatic expect_read(input logic [19:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    byte unsigned status;
    reg_read(addr, data, status);
    check(status == STATUS_OK && data == expected,
          $sformatf("%s: read %h status %0d, expected %h", what, data, status, expected));
  endtask

  // Parses one 64-byte record and marks its serial number as seen
  task automatic take_record(input byte unsigned bytes [$]);
    logic [31:0] words [16];
    int          channel;
    int          serial;
    bit          good;
    for (int w = 0; w < 16; w++)
      words[w] = {bytes[4*w+3], bytes[4*w+2], bytes[4*w+1], bytes[4*w]};
    if (words[0] == 32'd0) begin
      padded_records++;
      return;
    end
    channel  = int'(words[0][23]);
    serial = int'(words[2][31:16]);
    good     = 1;
    for (int w = 0; w < 16; w++) if (words[w] != record_word(channel, serial, w)) good = 0;
    if (!good || serial >= MAX_SEQUENCE) begin
      bad_records++;
      $display("%t bad record: channel %0d serial %0d w0 %h w3 %h", $realtime, channel, serial,
               words[0], words[3]);
      return;
    end
    if (seen[channel][serial]) duplicates++;
    else begin
      seen[channel][serial] = 1;
      unique_records[channel]++;
    end
  endtask

  // The records of the latest log read arrived between these two times
  realtime records_start;
  realtime records_end;

  task automatic log_read(input int maximum, output int count, output byte unsigned status);
    byte unsigned header [$];
    byte unsigned record [$];
    bit ok;
    count = 0;
    send_bytes('{CMD_LOG_READ, 8'(maximum), 8'(maximum >> 8)});
    get_bytes(4, header, ok);
    if (!ok) begin
      status = 8'hEE;
      return;
    end
    check(header[0] == (CMD_LOG_READ | REPLY_FLAG), "log read reply code");
    status        = header[1];
    count         = int'({header[3], header[2]});
    records_start = $realtime;
    for (int r = 0; r < count; r++) begin
      get_bytes(64, record, ok);
      if (!ok) return;
      take_record(record);
    end
    records_end = $realtime;
  endtask

  // Reads a log reply whose command was sent earlier. A record is whole, or
  // all 64 bytes zero, and no whole record may follow a zero one.
  task automatic read_log_reply(output int count, output int whole, output int zero, output bit ordered);
    byte unsigned header [$];
    byte unsigned record [$];
    bit ok;
    count   = 0;
    whole   = 0;
    zero    = 0;
    ordered = 1;
    get_bytes(4, header, ok);
    if (!ok) return;
    check(header[0] == (CMD_LOG_READ | REPLY_FLAG) && header[1] == STATUS_OK, "log reply header");
    count = int'({header[3], header[2]});
    for (int r = 0; r < count; r++) begin
      int zeros;
      get_bytes(64, record, ok);
      if (!ok) return;
      zeros = 0;
      foreach (record[i]) if (record[i] == 8'h00) zeros++;
      if (zeros == 64) begin
        zero++;
      end else begin
        if (zero != 0) ordered = 0;
        whole++;
        take_record(record);
      end
    end
  endtask

  task automatic drain_log(input int limit);
    int count;
    byte unsigned status;
    for (int pass = 0; pass < limit; pass++) begin
      log_read(24, count, status);
      if (count == 0 && status == STATUS_OK) return;
    end
  endtask

  task automatic log_counters(input int channel, output logic [31:0] received, output logic [31:0] refused,
                              output logic [31:0] taken, output logic [31:0] lost);
    byte unsigned status;
    logic [19:0] base;
    base = 20'h02010 + 20'(4 * channel);
    reg_read(base + 0, received, status);
    reg_read(base + 1, refused, status);
    reg_read(base + 2, taken, status);
    reg_read(base + 3, lost, status);
  endtask

  // Every record given to the log is taken, refused or lost once the log
  // has been drained, and the host holds the taken ones. A record taken in
  // the last snapshot interval before a clk_sdr reset is counted as lost,
  // so the host may hold up to taken_slack more after such a reset.
  int taken_slack = 0;

  task automatic check_accounting(input string when);
    logic [31:0] received, refused, taken, lost;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      log_counters(c, received, refused, taken, lost);
      $display("%t %s: channel %0d produced %0d received %0d taken %0d refused %0d lost %0d unique %0d",
               $realtime, when, c, produced[c], received, taken, refused, lost, unique_records[c]);
      check(received == 32'(produced[c]), $sformatf("%s: channel %0d received count", when, c));
      check(received == taken + refused + lost, $sformatf("%s: channel %0d accounting", when, c));
      check(32'(unique_records[c]) >= taken && 32'(unique_records[c]) <= taken + 32'(taken_slack),
            $sformatf("%s: channel %0d taken against host", when, c));
    end
    check(bad_records == 0, $sformatf("%s: %0d bad records", when, bad_records));
  endtask

  task automatic produce(input int records);
    for (int c = 0; c < NUM_CHANNELS; c++) wanted[c] += records;
  endtask

  task automatic wait_produced();
    int waited;
    waited = 0;
    while ((produced[0] < wanted[0] || produced[1] < wanted[1]) && waited < 200000) begin
      @(posedge clk_eng);
      waited++;
    end
    check(waited < 200000, "record sources stalled");
  endtask

  // ==========================================================================
  // Take guard
  // ==========================================================================
  // Record ends that the part accepts while the log is up
  int unsigned record_ends_seen = 0;
  bit          count_record_ends = 0;

  always @(posedge clk_usb) begin
    if (count_record_ends && rst_usb_n && dut.bridge.log_ready
        && dut.bridge.accept && dut.bridge.done_end_record)
      record_ends_seen++;
  end

  // The bridge reads no command while a refused byte waits, so the four
  // commands go out together. The read of the new log is granted while the
  // old reply's last byte is still refused, and a clk_usb reset afterwards
  // shows the read index, because untaken records are sent again.
  task automatic take_guard();
    byte unsigned bytes [$];
    bit           ok;
    int           count;
    byte unsigned status;

    // The empty reset request must outlast the SDRAM initialization
    check(RESET_HOLD_CYCLES >= 4096, $sformatf("reset hold of %0d cycles, 4096 needed", RESET_HOLD_CYCLES));

    // Old log of three channel 0 records
    wanted[0] += 3;
    wait_produced();
    repeat (2000) @(posedge clk_eng);

    // Log read, clk_sdr reset, empty reset request, log read
    bridge_part.transmit_room = 4 + 3 * 64 - 1;
    send_bytes('{CMD_LOG_READ, 8'd3, 8'd0, CMD_RESET, 8'h04, CMD_RESET, 8'h00, CMD_LOG_READ, 8'd4, 8'd0});
    @(negedge rst_sdr_n);
    count_record_ends = 1;
    check(bridge_part.to_device.size() == 0, "commands read before the clk_sdr reset");
    @(posedge rst_sdr_n);
    check(bridge_part.from_device.size() == 4 + 3 * 64 - 1,
          $sformatf("%0d bytes accepted before the old record end, expected 195", bridge_part.from_device.size()));

    // New log of four channel 1 records, written during the wait
    wait (dut.sdram_ready);
    wanted[1] += 4;
    wait_produced();
    repeat (RESET_HOLD_CYCLES + 1000) @(posedge clk_usb);

    // Old record end, both reset replies, new header and record 0 short of its end
    bridge_part.transmit_room = 1 + 2 + 2 + 4 + 63;
    repeat (3000) @(posedge clk_usb);
    count_record_ends = 0;
    check(record_ends_seen == 1,
          $sformatf("%0d record ends accepted after the log came back, expected 1", record_ends_seen));

    // Old reply whole
    get_bytes(4, bytes, ok);
    check(ok && bytes[0] == (CMD_LOG_READ | REPLY_FLAG) && bytes[1] == STATUS_OK
          && bytes[2] == 8'd3 && bytes[3] == 8'd0, "old log reply header");
    for (int r = 0; r < 3; r++) begin
      get_bytes(64, bytes, ok);
      if (ok) take_record(bytes);
    end
    check(unique_records[0] == 3 && padded_records == 0,
          $sformatf("old log reply: %0d whole records, expected 3", unique_records[0]));

    // Reset replies
    for (int r = 0; r < 2; r++) begin
      get_bytes(2, bytes, ok);
      check(ok && bytes[0] == (CMD_RESET | REPLY_FLAG) && bytes[1] == STATUS_OK, "reset reply");
    end

    // New reply cut short
    get_bytes(4, bytes, ok);
    check(ok && bytes[0] == (CMD_LOG_READ | REPLY_FLAG) && bytes[1] == STATUS_OK
          && bytes[2] == 8'd4 && bytes[3] == 8'd0,
          $sformatf("new log reply header %p, expected a grant of 4", bytes));
    get_bytes(63, bytes, ok);
    check(ok && bridge_part.from_device.size() == 0, "new log reply stops before the end of record 0");

    // clk_usb reset
    hold_usb = 1'b1;
    repeat (20) @(posedge clk_usb);
    bridge_part.flush();
    bridge_part.transmit_room = -1;
    hold_usb = 1'b0;
    @(posedge rst_usb_n);
    repeat (200) @(posedge clk_usb);

    // Nothing taken from the new log
    expect_read(20'h02003, 32'd0, "LOG_READ_INDEX after the old record end");
    expect_read(20'h02004, 32'd4, "LOG_COUNT after the old record end");
    expect_read(20'h02012, 32'd2, "channel 0 TAKEN after the old record end");
    expect_read(20'h02013, 32'd1, "channel 0 LOST after the old record end");
    expect_read(20'h02016, 32'd0, "channel 1 TAKEN after the old record end");

    // New log read whole
    log_read(8, count, status);
    check(status == STATUS_OK && count == 4,
          $sformatf("new log read: %0d records, status %0d, expected 4", count, status));
    for (int s = 0; s < 4; s++) check(seen[1][s], $sformatf("channel 1 record %0d held", s));
    check(unique_records[1] == 4 && duplicates == 0 && padded_records == 0,
          $sformatf("new log read: %0d whole records, %0d duplicates", unique_records[1], duplicates));
    repeat (200) @(posedge clk_usb);
    expect_read(20'h02003, 32'd4, "LOG_READ_INDEX after the new log read");
    expect_read(20'h02004, 32'd0, "LOG_COUNT after the new log read");
    expect_read(20'h02016, 32'd4, "channel 1 TAKEN after the new log read");
    taken_slack = 2;
    check_accounting("take guard");
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  logic [31:0]  data;
  byte unsigned status;
  byte unsigned reply [$];
  bit           ok;
  int           count;
  int           sdr_resets;
  real          drain_rate;
  int           whole;
  int           zero;
  bit           ordered;

  initial begin
    host_abort     = 0;
    duplicates     = 0;
    padded_records = 0;
    bad_records    = 0;
    for (int c = 0; c < NUM_CHANNELS; c++) unique_records[c] = 0;

    #200;
    hold_eng = 1'b0;
    hold_sdr = 1'b0;
    hold_usb = 1'b0;
    wait (dut.sdram_ready);
    repeat (50) @(posedge clk_usb);

    if ($test$plusargs("take_guard")) begin
      take_guard();
    end else begin
      // Status and identity
      send_bytes('{CMD_NOP, CMD_STATUS});
      get_bytes(6, reply, ok);
      check(ok && reply[0] == (CMD_STATUS | REPLY_FLAG) && reply[1] == STATUS_OK && reply[2][1:0] == 2'b11
            && reply[5] == PROTOCOL_VERSION, "status reply");
      expect_read(20'h00000, 32'h4754_4531, "design identity");
      expect_read(20'h00001, 32'h0001_0000, "design version");
      reg_write(20'h00002, 32'hA5C3_0F96, status);
      check(status == STATUS_OK, "scratch write status");
      expect_read(20'h00002, 32'hA5C3_0F96, "scratch");
      expect_read(20'h00010, 32'h0000_0001, "channel A summary");
      expect_read(20'h02001, 32'(CAPACITY), "log capacity");

      // Every acknowledge latency the bus allows
      for (int i = 0; i < 16; i++) reg_write(20'h10000 + 20'(i), 32'h1000_0000 + 32'(i * 7), status);
      for (int i = 0; i < 16; i++) expect_read(20'h10000 + 20'(i), 32'h1000_0000 + 32'(i * 7), "external register");

      // Unmapped window and unknown command
      reg_read(20'h30000, data, status);
      check(status == STATUS_REG_TIMEOUT, "unmapped address times out");
      expect_read(20'h01001, 32'd1, "bus timeout count");
      expect_read(20'h01002, 32'h30000, "bus timeout address");
      send_bytes('{8'h7E});
      get_bytes(2, reply, ok);
      check(ok && reply[0] == REPLY_UNKNOWN && reply[1] == STATUS_BAD_COMMAND, "unknown command reply");
      check(bridge_part.siwu_pulses > 0, "send-immediate strobes");
      $display("%t registers done", $realtime);

      // Log traffic with the host reading and TXE# stalls
      bridge_part.stall_percent = 5;
      produce(40);
      fork
        wait_produced();
        begin
          repeat (20) begin
            log_read(8, count, status);
            check(status == STATUS_OK, "log read status");
          end
        end
      join
      drain_log(20);
      check_accounting("traffic");
      check(duplicates == 0, "duplicate records");
      bridge_part.stall_percent = 0;

      // Log full with the host not reading
      produce(3 * CAPACITY / 2);
      wait_produced();
      repeat (2000) @(posedge clk_eng);
      expect_read(20'h02004, 32'(CAPACITY), "log count when full");
      reg_read(20'h02000, data, status);
      check(data[2] == 1'b1, "log full flag");

      // A reply the host does not drain stays in the log
      bridge_part.transmit_room = 100;
      send_bytes('{CMD_LOG_READ, 8'd4, 8'd0});
      repeat (3000) @(posedge clk_usb);
      check(bridge_part.from_device.size() == 100, "bytes accepted while the host does not read");
      bridge_part.transmit_room = -1;
      get_bytes(4, reply, ok);
      for (int r = 0; r < 4; r++) begin
        byte unsigned record [$];
        get_bytes(64, record, ok);
        if (ok) take_record(record);
      end

      // Drain rate with the part always ready
      log_read(48, count, status);
      drain_rate = 64.0 * count * 1.0e3 / (records_end - records_start);
      $display("%t log drain: %0d records in %0.2f us, %0.1f MB/s", $realtime, count,
               (records_end - records_start) / 1.0e3, drain_rate);
      check(status == STATUS_OK && count == 48 && drain_rate >= HOST_DRAIN,
            $sformatf("log drain of %0.1f MB/s against %0.1f", drain_rate, HOST_DRAIN));
      drain_log(20);
      check_accounting("log full");

      // clk_sdr reset alone in mid-traffic, host access at release
      produce(60);
      fork
        wait_produced();
        begin
          repeat (3) begin
            log_read(6, count, status);
          end
          repeat ($urandom % 50) @(posedge clk_sdr);
          hold_sdr = 1'b1;
          repeat (40) @(posedge clk_sdr);
          @(posedge clk_sdr);
          hold_sdr = 1'b0;
          @(posedge rst_sdr_n);
          reg_read(20'h02000, data, status);
          check(status == STATUS_OK, "log status read after the SDRAM reset");
          wait (dut.sdram_ready);
          repeat (6) log_read(6, count, status);
        end
      join
      repeat (2000) @(posedge clk_eng);
      drain_log(30);
      taken_slack = 2;
      check_accounting("clk_sdr reset");

      // clk_sdr reset while the part holds off a log read. The end of record 0
      // and the start of record 1 wait in the bridge's queue, and record 2 is
      // held whole but not started, so only records 0 and 1 arrive whole.
      produce(8);
      wait_produced();
      repeat (2000) @(posedge clk_eng);
      bridge_part.transmit_room = 4 + 56;
      send_bytes('{CMD_LOG_READ, 8'd16, 8'd0});
      repeat (3000) @(posedge clk_usb);
      hold_sdr = 1'b1;
      repeat (40) @(posedge clk_sdr);
      hold_sdr = 1'b0;
      wait (dut.sdram_ready);
      bridge_part.transmit_room = -1;
      read_log_reply(count, whole, zero, ordered);
      check(count == 16 && whole == 2 && zero == 14 && ordered,
            $sformatf("stalled read: %0d records, %0d whole then %0d zero", count, whole, zero));
      drain_log(30);
      taken_slack += 2;
      check_accounting("stalled read and clk_sdr reset");

      // clk_usb reset alone in mid-traffic, command queued at release
      produce(40);
      wait_produced();
      repeat (2000) @(posedge clk_eng);
      fork
        begin
          log_read(30, count, status);
        end
        begin
          repeat (400) @(posedge clk_usb);
          hold_usb   = 1'b1;
          host_abort = 1;
        end
      join
      repeat (20) @(posedge clk_usb);
      bridge_part.flush();
      host_abort = 0;
      send_bytes('{CMD_REG_READ, 8'h00, 8'h00, 8'h00});
      @(posedge clk_usb);
      hold_usb = 1'b0;
      get_bytes(6, reply, ok);
      check(ok && reply[0] == (CMD_REG_READ | REPLY_FLAG), "first command after the usb reset");
      check(reply[1] == STATUS_OK || reply[1] == STATUS_ENGINE_DOWN, "status of the first command");
      if (reply[1] == STATUS_OK) check({reply[5], reply[4], reply[3], reply[2]} == 32'h4754_4531, "identity after the usb reset");
      drain_log(30);
      check_accounting("clk_usb reset");
      check(duplicates <= 1, $sformatf("%0d duplicates after the usb reset", duplicates));

      // Usb reset through its register, engine reset through the bridge
      reg_write(20'h00005, 32'h8, status);
      check(status == STATUS_OK, "usb reset request write");
      @(negedge rst_usb_n);
      @(posedge rst_usb_n);
      bridge_part.flush();
      repeat (20) @(posedge clk_usb);
      reg_read(20'h00004, data, status);
      check(status == STATUS_OK && data[10] == 1'b1, "usb reset seen in the reset status");
      send_bytes('{CMD_RESET, 8'h01});
      get_bytes(2, reply, ok);
      check(ok && reply[0] == (CMD_RESET | REPLY_FLAG) && reply[1] == STATUS_OK, "engine reset reply");
      expect_read(20'h00002, 32'h0000_0000, "scratch cleared by the engine reset");
    end

    repeat (100) @(posedge clk_usb);
    check(sdram_part.errors == 0, $sformatf("SDRAM model reported %0d violations", sdram_part.errors));
    check(bridge_part.errors == 0, $sformatf("bridge model reported %0d violations", bridge_part.errors));
    check(dut.bridge.order_error == 1'b0, "transmit order");
    $display("padded records %0d, duplicates %0d", padded_records, duplicates);
    if (errors == 0) $display("TEST PASSED");
    else $display("TEST FAILED: %0d checks", errors);
    $finish(0);
  end

  initial begin
    #20ms;
    $display("TEST FAILED: timeout");
    $finish(0);
  end

endmodule

// ============================================================================
// tb_top.sv
// Top-level testbench of the traffic-engine image
// ============================================================================

`timescale 1ps/1ps

module tb_top;

  import gte_pkg::*;
  import tb_pkg::*;
  import ref_model::*;

  // --------------------------------------------------------------------------
  // Lane order and checksum order under test
  // --------------------------------------------------------------------------
  localparam logic [23:0] MAP_A_TX  = {3'd2, 3'd0, 3'd7, 3'd5, 3'd3, 3'd1, 3'd6, 3'd4};
  localparam logic [23:0] MAP_A_RX  = {3'd6, 3'd7, 3'd4, 3'd5, 3'd1, 3'd0, 3'd3, 3'd2};
  localparam logic [23:0] MAP_B_TX  = {3'd0, 3'd1, 3'd2, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7};
  localparam logic [23:0] MAP_B_RX  = {3'd3, 3'd6, 3'd1, 3'd4, 3'd7, 3'd2, 3'd5, 3'd0};
  localparam logic        MSB_FIRST = 1'b0;
  localparam int          INIT_WAIT = 2000;     // 20 us of SDRAM power-up wait

  // --------------------------------------------------------------------------
  // Board
  // --------------------------------------------------------------------------
  logic        ref_clk = 1'b0;
  logic        rst_btn_n = 1'b0;
  logic [1:0]  trig_in = '0;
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

  // One 25 MHz oscillator feeds every PLL reference.
  always #20000 ref_clk = !ref_clk;

  gte_top #(
    .LANE_MAP_A_TX   (MAP_A_TX),
    .LANE_MAP_A_RX   (MAP_A_RX),
    .LANE_MAP_B_TX   (MAP_B_TX),
    .LANE_MAP_B_RX   (MAP_B_RX),
    .LANE_MSB_FIRST  (MSB_FIRST),
    .SDRAM_INIT_WAIT (INIT_WAIT)
  ) dut (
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

  asic_model #(.NAME("asic_a"), .TX_LANE_MAP(MAP_A_TX), .RX_LANE_MAP(MAP_A_RX),
               .LANE_MSB_FIRST(MSB_FIRST)) asic_a (
    .tx_clk (tx_a_clk), .tx_data (tx_a_data), .rx_clk (rx_a_clk), .rx_data (rx_a_data)
  );

  asic_model #(.NAME("asic_b"), .TX_LANE_MAP(MAP_B_TX), .RX_LANE_MAP(MAP_B_RX),
               .LANE_MSB_FIRST(MSB_FIRST)) asic_b (
    .tx_clk (tx_b_clk), .tx_data (tx_b_data), .rx_clk (rx_b_clk), .rx_data (rx_b_data)
  );

  // The SDRAM clock reaches the part 4 ns late, inside the 3.0 to 5.5 ns that
  // the SDRAM budget of the Host and Fail Log chapter assumes. Read capture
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
  int    failures = 0;
  string test_name;

  function automatic void check(input logic condition, input string what);
    if (!condition) begin
      $display("%t FAIL %s", $time, what);
      failures++;
    end else $display("%t ok   %s", $time, what);
  endfunction

  // --------------------------------------------------------------------------
  // Register addresses
  // --------------------------------------------------------------------------
  localparam logic [19:0] REG_ID               = 20'h00000;
  localparam logic [19:0] REG_SCRATCH          = 20'h00002;
  localparam logic [19:0] REG_RESET_REQUEST    = 20'h00005;
  localparam logic [19:0] REG_LOG_STATUS       = 20'h02000;
  localparam logic [19:0] REG_LOG_RECEIVED     = 20'h02010;

  localparam int CH_CONTROL    = 'h000;
  localparam int CH_STATUS     = 'h001;
  localparam int CH_THREADS    = 'h002;
  localparam int CH_ISSUED     = 'h008;
  localparam int CH_READS      = 'h009;
  localparam int CH_WRITES     = 'h00A;
  localparam int CH_RETRIES    = 'h00B;
  localparam int CH_HARD_FAILS = 'h00C;
  localparam int CH_PASS_RETRY = 'h00D;
  localparam int CH_NO_RETRY   = 'h00E;
  localparam int CH_ABORTS     = 'h00F;
  localparam int CH_LOG_DROPS  = 'h010;
  localparam int LINK_CONTROL  = 'h101;
  localparam int CMP_RECORDS   = 'h506;
  localparam int CMP_DROPPED   = 'h507;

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

  task automatic reg_write(input logic [19:0] address, input logic [31:0] data,
                           output byte unsigned status);
    byte unsigned command [$] = '{8'h01, address[7:0], address[15:8], {4'h0, address[19:16]},
                                  data[7:0], data[15:8], data[23:16], data[31:24]};
    byte unsigned reply [$];
    bit ok;
    usb.send(command);
    host_reply(2, reply, ok);
    status = ok && reply[0] == 8'h81 ? reply[1] : 8'hEE;
    if (status != 8'h00)
      $display("%t register write %h = %h, status %h", $time, address, data, status);
  endtask

  task automatic reg_read(input logic [19:0] address, output logic [31:0] data,
                          output byte unsigned status);
    byte unsigned command [$] = '{8'h02, address[7:0], address[15:8], {4'h0, address[19:16]}};
    byte unsigned reply [$];
    bit ok;
    usb.send(command);
    host_reply(6, reply, ok);
    status = ok && reply[0] == 8'h82 ? reply[1] : 8'hEE;
    data   = ok ? {reply[5], reply[4], reply[3], reply[2]} : 32'hDEAD_DEAD;
  endtask

  task automatic write_reg(input logic [19:0] address, input logic [31:0] data);
    byte unsigned status;
    reg_write(address, data, status);
    check(status == 8'h00, $sformatf("write %h status %h", address, status));
  endtask

  task automatic read_reg(input logic [19:0] address, output logic [31:0] data);
    byte unsigned status;
    reg_read(address, data, status);
    if (status != 8'h00) check(1'b0, $sformatf("read %h status %h", address, status));
  endtask

  // Reads up to max records, returns them as 16-word records
  task automatic log_read(input int max, output fail_record_t records [$], output byte unsigned status);
    byte unsigned command [$] = '{8'h03, max[7:0], max[15:8]};
    byte unsigned reply [$];
    byte unsigned body [$];
    bit ok;
    int count;
    records.delete();
    usb.send(command);
    host_reply(4, reply, ok);
    status = ok && reply[0] == 8'h83 ? reply[1] : 8'hEE;
    if (!ok) return;
    count = {reply[3], reply[2]};
    for (int r = 0; r < count; r++) begin
      fail_record_t record;
      host_reply(64, body, ok);
      if (!ok) begin
        status = 8'hEE;
        return;
      end
      for (int w = 0; w < 16; w++)
        record[w] = {body[4*w+3], body[4*w+2], body[4*w+1], body[4*w]};
      records.push_back(record);
    end
  endtask

  task automatic reset_request(input logic [7:0] mask, output byte unsigned status);
    byte unsigned command [$] = '{8'h04, mask};
    byte unsigned reply [$];
    bit timed_out;
    usb.send(command);
    usb.receive(2, reply, 200000, timed_out);
    status = !timed_out && reply[0] == 8'h84 ? reply[1] : 8'hEE;
  endtask

  // --------------------------------------------------------------------------
  // Test control
  // --------------------------------------------------------------------------
  task automatic channel_state(input int channel, output int state, output logic [31:0] status);
    read_reg(channel_reg(channel, CH_STATUS), status);
    state = int'(status[2:0]);
  endtask

  // Waits until the channel reaches the state, 0 on time-out
  task automatic wait_state(input int channel, input int state, input int limit_us, output bit reached);
    realtime limit = $realtime + realtime'(limit_us) * 1.0e6;
    int current;
    logic [31:0] status;
    reached = 1'b0;
    while ($realtime < limit) begin
      channel_state(channel, current, status);
      if (current == state) begin
        reached = 1'b1;
        return;
      end
      #2000000;
    end
  endtask

  task automatic bring_up();
    bit a_idle, b_idle;
    logic [31:0] value;
    sdram.init_wait = longint'(INIT_WAIT) * 10000 - 100000;
    sdram.verbose   = 1'b1;
    #1000000;
    rst_btn_n = 1'b1;
    #5000000;
    read_reg(REG_ID, value);
    check(value == 32'h4754_4531, $sformatf("ID register %h", value));
    wait_state(0, STATE_IDLE, 300, a_idle);
    wait_state(1, STATE_IDLE, 100, b_idle);
    check(a_idle && b_idle, "both channels reach IDLE after bring-up");
  endtask

  // --------------------------------------------------------------------------
  // Thread programs
  // --------------------------------------------------------------------------
  thread_model threads [2][8];
  ref_burst_t  expected [2][8][$];
  logic        uses_pattern [2][8];

  function automatic void clear_programs();
    for (int c = 0; c < 2; c++)
      for (int t = 0; t < 8; t++) begin
        threads[c][t] = new();
        expected[c][t].delete();
        uses_pattern[c][t] = 1'b0;
      end
  endfunction

  // March up(w), up(r, w~), down(r~) over LAST0 + 1 columns of one bank and row
  function automatic void march(input int channel, input int thread, input background_t background,
                                input logic [3:0] bank, input logic [13:0] row, input int columns);
    thread_model t = threads[channel][thread];
    logic [24:0] first = pack_address(bank, row, 7'd0);
    logic [24:0] last  = pack_address(bank, row, 7'(columns - 1));
    t.microcode[0] = op_addr(1'b0, first);
    t.microcode[1] = op_burst(1'b1, background, 1'b0, 1'b1, 9'd1);
    t.microcode[2] = op_burst(1'b0, background, 1'b0, 1'b0, 9'd0);
    t.microcode[3] = op_burst(1'b1, background, 1'b1, 1'b1, 9'd2);
    t.microcode[4] = op_addr(1'b1, last);
    t.microcode[5] = op_burst(1'b0, background, 1'b1, 1'b1, 9'd5);
    t.microcode[6] = op_end();
    t.stride[0] = 25'd1;
    t.last[0]   = 16'(columns - 1);
    t.seed      = 31'h5A5A_1234 ^ 31'(thread * 977 + channel * 31);
    t.fill      = 32'hC3A5_0F96 ^ 32'(thread);
  endfunction

  task automatic load_thread(input int channel, input int thread);
    thread_model t = threads[channel][thread];
    int last_word = 0;
    foreach (t.microcode[i]) if (t.microcode[i] != 0) last_word = i;
    write_reg(thread_reg(channel, thread, 'h002), 32'(t.entry));
    write_reg(thread_reg(channel, thread, 'h003), 32'(t.group_first));
    write_reg(thread_reg(channel, thread, 'h004), 32'(t.seed));
    write_reg(thread_reg(channel, thread, 'h005), t.fill);
    write_reg(thread_reg(channel, thread, 'h006), 32'(t.wrap));
    for (int l = 0; l < 4; l++) begin
      write_reg(thread_reg(channel, thread, 'h008 + 2 * l), 32'(t.stride[l]));
      write_reg(thread_reg(channel, thread, 'h009 + 2 * l), 32'(t.last[l]));
    end
    for (int i = 0; i <= last_word + 1; i++) write_reg(thread_reg(channel, thread, 'h400 + i), t.microcode[i]);
    if (uses_pattern[channel][thread])
      for (int i = 0; i < 512; i++) write_reg(thread_reg(channel, thread, 'h600 + i), t.pattern[i]);
    t.run(expected[channel][thread]);
  endtask

  function automatic int expected_bursts(input int channel, input logic [7:0] mask);
    int count = 0;
    for (int t = 0; t < 8; t++) if (mask[t]) count += expected[channel][t].size();
    return count;
  endfunction

  // The Interface chapter, section 5.3, also allows each thread to be started
  // through its own CONTROL register in IDLE ahead of the channel start.
  bit threads_first = 1'b0;

  task automatic start_channel(input int channel, input logic [7:0] mask);
    write_reg(channel_reg(channel, CH_THREADS), 32'(mask));
    if (threads_first)
      for (int t = 0; t < 8; t++) if (mask[t]) write_reg(thread_reg(channel, t, 'h000), 32'h1);
    write_reg(channel_reg(channel, CH_CONTROL), 32'h9);     // clear counters, start
  endtask

  // Device contents against the threads' logical order. Each thread keeps to
  // its own addresses, so the order between threads does not matter here.
  function automatic int memory_mismatches(input int channel, input logic [7:0] mask);
    burst_data_t image [bit [24:0]];
    int          errors = 0;
    for (int t = 0; t < 8; t++)
      if (mask[t]) void'(apply(image, expected[channel][t], '0));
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

  task automatic counters(input int channel, output logic [31:0] values [string]);
    logic [31:0] v;
    values.delete();
    read_reg(channel_reg(channel, CH_ISSUED), v);     values["issued"]     = v;
    read_reg(channel_reg(channel, CH_READS), v);      values["reads"]      = v;
    read_reg(channel_reg(channel, CH_WRITES), v);     values["writes"]     = v;
    read_reg(channel_reg(channel, CH_RETRIES), v);    values["retries"]    = v;
    read_reg(channel_reg(channel, CH_HARD_FAILS), v); values["hard_fails"] = v;
    read_reg(channel_reg(channel, CH_PASS_RETRY), v); values["pass_retry"] = v;
    read_reg(channel_reg(channel, CH_NO_RETRY), v);   values["no_retry"]   = v;
    read_reg(channel_reg(channel, CH_ABORTS), v);     values["aborts"]     = v;
    read_reg(channel_reg(channel, CH_LOG_DROPS), v);  values["log_drops"]  = v;
  endtask

  // Records of both channels from the log, sorted by channel
  fail_record_t log_records [2][$];

  task automatic drain_log();
    fail_record_t records [$];
    byte unsigned status;
    do begin
      log_read(64, records, status);
      check(status == 8'h00, $sformatf("log read status %h", status));
      foreach (records[i]) log_records[records[i][0][23]].push_back(records[i]);
    end while (records.size() > 0 && status == 8'h00);
  endtask

  function automatic int count_records(input int channel, input rec_kind_t kind);
    int count = 0;
    foreach (log_records[channel][i])
      if (log_records[channel][i][0][15:12] == kind) count++;
    return count;
  endfunction

  // Runs one test on the given channels and waits for both to return to IDLE
  task automatic run_and_wait(input logic [1:0] channels, input logic [7:0] mask, input int limit_us);
    bit reached;
    for (int c = 0; c < 2; c++) if (channels[c]) start_channel(c, mask);
    for (int c = 0; c < 2; c++)
      if (channels[c]) begin
        wait_state(c, STATE_IDLE, limit_us, reached);
        check(reached, $sformatf("channel %0d returns to IDLE", c));
        if (!reached) dump_channel(c);
      end
  endtask

  task automatic dump_channel(input int channel);
    logic [31:0] status, thread_status, bursts, issued;
    read_reg(channel_reg(channel, CH_STATUS), status);
    read_reg(channel_reg(channel, CH_ISSUED), issued);
    $display("channel %0d STATUS %h ISSUED %0d", channel, status, issued);
    for (int t = 0; t < 8; t++) begin
      read_reg(thread_reg(channel, t, 'h001), thread_status);
      read_reg(thread_reg(channel, t, 'h010), bursts);
      $display("channel %0d thread %0d STATUS %h BURSTS %0d", channel, t, thread_status, bursts);
    end
  endtask

  // Common checks after an error-free run
  task automatic check_clean(input int channel, input logic [7:0] mask);
    logic [31:0] values [string];
    int          bursts = expected_bursts(channel, mask);
    counters(channel, values);
    check(values["issued"] == bursts, $sformatf("channel %0d issued %0d of %0d bursts", channel,
                                                values["issued"], bursts));
    check(values["retries"] == 0 && values["hard_fails"] == 0 && values["aborts"] == 0,
          $sformatf("channel %0d no retry, failure or abort", channel));
    check(memory_mismatches(channel, mask) == 0, $sformatf("channel %0d device contents bit-exact", channel));
  endtask

  task automatic check_models();
    check(asic_a.device.violations == 0, $sformatf("channel A device timing, %0d violations",
                                                   asic_a.device.violations));
    check(asic_b.device.violations == 0, $sformatf("channel B device timing, %0d violations",
                                                   asic_b.device.violations));
    check(asic_a.reservation_overlaps == 0 && asic_b.reservation_overlaps == 0, "no data slot reserved twice");
    check(sdram.violations == 0, $sformatf("SDRAM timing, %0d violations", sdram.violations));
    check(usb.violations == 0, $sformatf("bridge pin timing, %0d violations", usb.violations));
  endtask

  // --------------------------------------------------------------------------
  // Issue-to-pin latency
  // --------------------------------------------------------------------------
  // A word's latency is its arrival at the ASIC less the start of its stamped
  // slot. Slot starts are taken from the engine's slot timer, 8 ns apart.
  longint  latency_count [2];
  realtime latency_seen  [2][$];

  function automatic void note_latency(input int channel, input realtime value);
    foreach (latency_seen[channel][i]) if (latency_seen[channel][i] == value) return;
    latency_seen[channel].push_back(value);
  endfunction

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------
  // --------------------------------------------------------------------------
  // Test tasks
  // --------------------------------------------------------------------------
  // Threads of a channel march over their own banks with their own backgrounds.
  function automatic void load_marches(input int channel, input logic [7:0] mask, input int columns);
    background_t choice [8] = '{BG_CHECKER, BG_PRBS, BG_WALK_ONES, BG_ADDRESS, BG_FILL,
                                BG_ROW_STRIPE, BG_WALK_ZEROS, BG_COL_STRIPE};
    for (int t = 0; t < 8; t++)
      if (mask[t]) march(channel, t, choice[(t + channel) % 8], 4'(2 * t + channel), 14'(100 + t), columns);
  endfunction

  task automatic load_all(input logic [1:0] channels, input logic [7:0] mask);
    for (int c = 0; c < 2; c++)
      if (channels[c]) for (int t = 0; t < 8; t++) if (mask[t]) load_thread(c, t);
  endtask

  task automatic wait_log_ready();
    logic [31:0] value;
    realtime limit = $realtime + 400.0e6;
    do begin
      read_reg(REG_LOG_STATUS, value);
      if (value[1]) break;
      #5000000;
    end while ($realtime < limit);
    check(value[1] == 1'b1, $sformatf("SDRAM initialized, LOG_STATUS %h", value));
  endtask

  function automatic logic [11:0] abort_flags(input int channel);
    logic [11:0] flags = '0;
    foreach (log_records[channel][i])
      if (log_records[channel][i][0][15:12] == REC_ABORT) flags |= log_records[channel][i][0][11:0];
    return flags;
  endfunction

  function automatic void show_records(input int channel);
    foreach (log_records[channel][i])
      $display("channel %0d record kind %h attempts %0d flags %h w3 %h", channel,
               log_records[channel][i][0][15:12], log_records[channel][i][0][19:16],
               log_records[channel][i][0][11:0], log_records[channel][i][3]);
  endfunction

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------
  // smoke: bring-up, registers and a march on one thread of each channel
  task automatic test_smoke();
    logic [31:0] value;
    bring_up();
    write_reg(REG_SCRATCH, 32'h1234_5678);
    read_reg(REG_SCRATCH, value);
    check(value == 32'h1234_5678, "scratch register through the bridge");
    march(0, 0, BG_CHECKER, 4'd1, 14'd10, 16);
    march(1, 0, BG_PRBS, 4'd2, 14'd20, 16);
    load_thread(0, 0);
    load_thread(1, 0);
    run_and_wait(2'b11, 8'h01, 200);
    check_clean(0, 8'h01);
    check_clean(1, 8'h01);
    wait_log_ready();
    drain_log();
    check(log_records[0].size() == 0 && log_records[1].size() == 0, "no fail record");
    check_models();
  endtask

  // all_threads: eight threads on both channels against the reference model
  task automatic test_all_threads();
    bring_up();
    load_marches(0, 8'hFF, 8);
    load_marches(1, 8'hFF, 8);
    threads[0][5].group_first = 1'b1;
    load_all(2'b11, 8'hFF);
    run_and_wait(2'b11, 8'hFF, 400);
    check_clean(0, 8'hFF);
    check_clean(1, 8'hFF);
    wait_log_ready();
    drain_log();
    check(log_records[0].size() == 0 && log_records[1].size() == 0, "no fail record");
    check_models();
  endtask

  // read_retry: one read EDC error passes on its retry, one cell fault fails hard
  task automatic test_read_retry();
    logic [31:0] values [string];
    bring_up();
    march(0, 0, BG_CHECKER, 4'd3, 14'd7, 8);
    march(1, 0, BG_CHECKER, 4'd3, 14'd7, 8);
    load_thread(0, 0);
    load_thread(1, 0);
    asic_a.inject(INJECT_READ_EDC, 1'b0, 4'd3, 14'd7, 7'd2, 5, 1);
    asic_b.device.add_cell_fault(4'd3, 14'd7, 7'd4, 256'h1 << 37);
    run_and_wait(2'b11, 8'h01, 300);
    wait_log_ready();
    drain_log();
    show_records(0);
    show_records(1);
    counters(0, values);
    check(values["pass_retry"] == 1 && values["hard_fails"] == 0, "channel A one pass on retry");
    check(count_records(0, REC_PASS_RETRY) == 1, "channel A logs one REC_PASS_RETRY");
    foreach (log_records[0][i])
      if (log_records[0][i][0][15:12] == REC_PASS_RETRY)
        check(log_records[0][i][0][19:16] == 2 && log_records[0][i][3][31:28] == 4'd3 &&
              log_records[0][i][3][11:4] == 8'd2, "record names bank 3 column 2 with 2 attempts");
    counters(1, values);
    // The march reads column 4 twice, once ascending and once descending.
    check(values["hard_fails"] == 2, $sformatf("channel B %0d hard failures", values["hard_fails"]));
    check(count_records(1, REC_FAIL_HARD) == 2, "channel B logs its hard failures");
    foreach (log_records[1][i])
      if (log_records[1][i][0][15:12] == REC_FAIL_HARD)
        check(log_records[1][i][0][19:16] == 4 && log_records[1][i][0][FLAG_DATA] &&
              log_records[1][i][15][31:16] == 1, "hard failure after 4 attempts, one failing bit");
    check(memory_mismatches(0, 8'h01) == 0, "channel A contents");
    check_models();
  endtask

  // Two bursts of one thread to one address with an error on the first
  task automatic pair_case(input logic first_write, input logic second_write,
                           input inject_kind_t kind, input logic third_read);
    thread_model t = threads[0][0];
    logic [24:0] x = pack_address(4'd6, 14'd50, 7'd9);
    t.microcode[0] = op_addr(1'b0, x);
    t.microcode[1] = op_burst(1'b1, BG_SOLID, 1'b0, 1'b0, 9'd0);
    t.microcode[2] = op_wait(24'd400);
    t.microcode[3] = op_burst(first_write, BG_SOLID, 1'b0, 1'b0, 9'd0);
    t.microcode[4] = op_burst(second_write, BG_SOLID, 1'b1, 1'b0, 9'd0);
    t.microcode[5] = third_read ? op_burst(1'b0, BG_SOLID, 1'b1, 1'b0, 9'd0) : op_end();
    t.microcode[6] = op_end();
    load_thread(0, 0);
    asic_a.inject(kind, 1'b0, 4'd6, 14'd50, 7'd9, 11, 1);
  endtask

  // dr1_read_write: march element (r0, w1) with an EDC error on the read
  task automatic test_dr1_read_write();
    logic [31:0] values [string];
    bring_up();
    pair_case(1'b0, 1'b1, INJECT_READ_EDC, 1'b0);
    run_and_wait(2'b01, 8'h01, 200);
    wait_log_ready();
    drain_log();
    show_records(0);
    counters(0, values);
    check(values["hard_fails"] == 0 && values["no_retry"] == 0, "the read is not logged as a failure");
    check(values["pass_retry"] == 1 && count_records(0, REC_PASS_RETRY) == 1,
          "the read passes on its retry");
    check(memory_mismatches(0, 8'h01) == 0, "the device holds w1 at the end");
    check_models();
  endtask

  // dr1_write_write_read: (w, w, r) with a write EDC error on the first write
  task automatic test_dr1_write_write_read();
    logic [31:0] values [string];
    bring_up();
    pair_case(1'b1, 1'b1, INJECT_WRITE_DATA, 1'b1);
    run_and_wait(2'b01, 8'h01, 200);
    wait_log_ready();
    drain_log();
    show_records(0);
    counters(0, values);
    check(values["hard_fails"] == 0 && values["no_retry"] == 0, "no failure logged");
    check(values["pass_retry"] == 1 && count_records(0, REC_PASS_RETRY) == 1,
          "the first write passes on its retry");
    check(memory_mismatches(0, 8'h01) == 0, "the device holds the second write at the end");
    check_models();
  endtask

  // A channel runs long marches while a fault hits the other
  task automatic fault_case(input int victim, input string fault, input int flag);
    logic [31:0] values [string];
    bit          reached;
    int          other = 1 - victim;
    bring_up();
    load_marches(0, 8'h0F, 64);
    load_marches(1, 8'h0F, 64);
    load_all(2'b11, 8'h0F);
    start_channel(0, 8'h0F);
    start_channel(1, 8'h0F);
    #15000000;
    if (fault == "clock") begin
      if (victim == 0) fork asic_a.stop_return_clock(3000); join_none
      else             fork asic_b.stop_return_clock(3000); join_none
    end
    if (fault == "receive_slip") begin
      if (victim == 0) asic_a.slip_return_link();
      else             asic_b.slip_return_link();
    end
    if (fault == "transmit_slip") begin
      if (victim == 0) asic_a.slip_transmit_link();
      else             asic_b.slip_transmit_link();
    end
    wait_state(other, STATE_IDLE, 400, reached);
    check(reached, "the other channel completes its test");
    check_clean(other, 8'h0F);
    wait_state(victim, STATE_IDLE, 400, reached);
    check(reached, "the faulty channel recovers to IDLE");
    wait_log_ready();
    drain_log();
    show_records(victim);
    check(count_records(victim, REC_ABORT) == 1 && abort_flags(victim)[flag],
          $sformatf("one abort record with flag %0d, flags %h", flag, abort_flags(victim)));
    check(log_records[other].size() == 0, "no record on the other channel");

    // the recovered channel runs a clean test
    clear_programs();
    load_marches(victim, 8'h03, 8);
    load_all(victim == 0 ? 2'b01 : 2'b10, 8'h03);
    run_and_wait(victim == 0 ? 2'b01 : 2'b10, 8'h03, 200);
    check_clean(victim, 8'h03);
    check_models();
  endtask

  // Reset of one domain in mid-traffic through the bridge, then an access at once
  task automatic reset_case(input string domain);
    byte unsigned status;
    logic [31:0]  value;
    bit           reached;
    bring_up();
    wait_log_ready();
    load_marches(0, 8'h0F, 64);
    load_marches(1, 8'h0F, 64);
    load_all(2'b11, 8'h0F);
    start_channel(0, 8'h0F);
    start_channel(1, 8'h0F);
    #15000000;
    case (domain)
      "eng": reset_request(8'h01, status);
      "tx":  reset_request(8'h02, status);
      "sdr": reset_request(8'h04, status);
      "usb": begin
        write_reg(REG_RESET_REQUEST, 32'h8);
        #40000000;
        status = 8'h00;
      end
      "rx_a": begin
        write_reg(channel_reg(0, LINK_CONTROL), 32'h3);
        status = 8'h00;
      end
      "rx_b": begin
        write_reg(channel_reg(1, LINK_CONTROL), 32'h3);
        status = 8'h00;
      end
      default: status = 8'hEE;
    endcase
    check(status == 8'h00, $sformatf("reset of %s requested, status %h", domain, status));

    // first access after the release
    reg_read(REG_SCRATCH, value, status);
    check(status == 8'h00, $sformatf("register read right after the reset, status %h", status));
    for (int c = 0; c < 2; c++) begin
      wait_state(c, STATE_IDLE, 500, reached);
      check(reached, $sformatf("channel %0d back in IDLE", c));
    end
    wait_log_ready();
    drain_log();
    show_records(0);
    show_records(1);
    if (domain == "tx")
      check(abort_flags(0)[FLAG_RESET] && abort_flags(1)[FLAG_RESET], "both channels abort with flag 11");
    if (domain == "rx_a") check(count_records(0, REC_ABORT) == 1 && log_records[1].size() == 0,
                                "channel A alone aborts");
    if (domain == "rx_b") check(count_records(1, REC_ABORT) == 1 && log_records[0].size() == 0,
                                "channel B alone aborts");
    if (domain == "sdr" || domain == "usb") begin
      check(count_records(0, REC_ABORT) == 0 && count_records(1, REC_ABORT) == 0,
            "the engines run on without an abort");
      check_clean(0, 8'h0F);
      check_clean(1, 8'h0F);
    end

    // both channels run a clean test afterwards
    clear_programs();
    load_marches(0, 8'h03, 8);
    load_marches(1, 8'h03, 8);
    load_all(2'b11, 8'h03);
    run_and_wait(2'b11, 8'h03, 200);
    check_clean(0, 8'h03);
    check_clean(1, 8'h03);
    check_models();
  endtask

  // ppm_slow: full-rate reads with both return clocks 200 ppm slow
  task automatic test_ppm_slow();
    asic_a.return_ppm    = 200.0;
    asic_b.return_ppm    = 200.0;
    asic_a.round_trip_ns = 1500;
    asic_b.round_trip_ns = 1500;
    bring_up();
    for (int c = 0; c < 2; c++)
      for (int t = 0; t < 8; t++) begin
        thread_model m = threads[c][t];
        m.microcode[0] = op_addr(1'b0, pack_address(4'(2 * t), 14'd3, 7'd0));
        m.microcode[1] = op_burst(1'b0, BG_SOLID, 1'b0, 1'b1, 9'd1);
        m.microcode[2] = op_end();
        m.stride[0] = 25'd1;
        m.last[0]   = 16'd63;
      end
    load_all(2'b11, 8'hFF);
    run_and_wait(2'b11, 8'hFF, 400);
    check_clean(0, 8'hFF);
    check_clean(1, 8'hFF);
    check(asic_a.max_round_trip < 1.5e6 + 200.0e3 && asic_b.max_round_trip < 1.5e6 + 200.0e3,
          $sformatf("round trip bounded, %0.1f and %0.1f ns", asic_a.max_round_trip / 1000.0,
                    asic_b.max_round_trip / 1000.0));
    check_models();
  endtask

  // latency: issue-to-pin latency equal and constant on both channels
  realtime frame_time;
  slot_t   frame_slot;
  realtime stamp_time [word_t][$];

  always @(posedge dut.clk_eng)
    if (dut.frame_start) begin
      frame_time = $realtime;
      frame_slot = dut.slot_base;
    end

  // Refresh and precharge words repeat exactly, and those sent before the
  // ASIC first aligns never arrive, so only ACT, RD and WR are matched.
  function automatic logic traffic_command(input word_t w);
    return cmd_word_ok(w) && (cmd_op(w) == OP_ACT || cmd_op(w) == OP_RD || cmd_op(w) == OP_WR);
  endfunction

  for (genvar ch = 0; ch < 2; ch++) begin : g_latency
    always @(posedge dut.clk_eng)
      // link_tx takes a push whenever its slot counter runs, also in the two
      // cycles after it has closed its queue for a sequence
      if (dut.g_channel[ch].tx_push && dut.g_channel[ch].tx_ready) begin
        automatic tx_entry_t entry = dut.g_channel[ch].tx_entry;
        automatic slot_t     lead  = entry.stamp - frame_slot;
        automatic realtime   start = frame_time + realtime'($signed(lead)) * 8000.0;
        if (traffic_command(entry.word0)) stamp_time[entry.word0 ^ word_t'(ch)].push_back(start);
        if (entry.two && traffic_command(entry.word1))
          stamp_time[entry.word1 ^ word_t'(ch)].push_back(start + 8000.0);
      end
  end

  task automatic collect_latency();
    for (int c = 0; c < 2; c++)
      while ((c == 0 ? asic_a.command_log.size() : asic_b.command_log.size()) > 0)
        pop_command_log(c);
  endtask

  task automatic pop_command_log(input int c);
    word_t   w;
    realtime arrival;
    if (c == 0) begin
      w       = asic_a.command_log[0].word;
      arrival = asic_a.command_log[0].arrival;
      void'(asic_a.command_log.pop_front());
    end else begin
      w       = asic_b.command_log[0].word;
      arrival = asic_b.command_log[0].arrival;
      void'(asic_b.command_log.pop_front());
    end
    if (traffic_command(w) && stamp_time.exists(w ^ word_t'(c)) && stamp_time[w ^ word_t'(c)].size() > 0) begin
      realtime start = stamp_time[w ^ word_t'(c)].pop_front();
      note_latency(c, arrival - start);
      latency_count[c]++;
    end
  endtask

  task automatic test_latency();
    logic [31:0] values [string];
    bring_up();
    asic_a.command_log.delete();
    asic_b.command_log.delete();
    load_marches(0, 8'h0F, 16);
    load_marches(1, 8'h0F, 16);
    load_all(2'b11, 8'h0F);
    asic_a.inject(INJECT_READ_EDC, 1'b1, '0, '0, '0, 3, 4);
    asic_b.inject(INJECT_WRITE_DATA, 1'b1, '0, '0, '0, 9, 4);
    run_and_wait(2'b11, 8'h0F, 300);
    counters(0, values);
    check(values["retries"] > 0, "channel A retried");
    collect_latency();

    // a receive recovery of channel A, then a second run
    write_reg(channel_reg(0, LINK_CONTROL), 32'h3);
    begin
      bit reached;
      wait_state(0, STATE_IDLE, 300, reached);
      check(reached, "channel A recovers");
    end
    clear_programs();
    load_marches(0, 8'h0F, 16);
    load_marches(1, 8'h0F, 16);
    load_all(2'b11, 8'h0F);
    run_and_wait(2'b11, 8'h0F, 300);
    collect_latency();
    for (int c = 0; c < 2; c++) begin
      $display("channel %0d: %0d commands matched, latencies:", c, latency_count[c]);
      foreach (latency_seen[c][i]) $display("  %0.3f ns", latency_seen[c][i] / 1000.0);
    end
    check(latency_count[0] > 100 && latency_count[1] > 100, "commands matched on both channels");
    check(latency_seen[0].size() == 1 && latency_seen[1].size() == 1, "one latency on each channel");
    if (latency_seen[0].size() > 0 && latency_seen[1].size() > 0)
      check(latency_seen[0][0] == latency_seen[1][0], "equal latency on both channels");
    check_models();
  endtask

  // log_drops: every failing burst is logged or counted while the host does not read
  task automatic test_log_drops();
    logic [31:0] values [string];
    logic [31:0] records, dropped, received;
    int          logged;
    bring_up();
    wait_log_ready();
    march(0, 0, BG_SOLID, 4'd1, 14'd1, 128);
    load_thread(0, 0);
    // every read of this bank fails hard, so 256 bursts fail at the limit
    for (int col = 0; col < 128; col++) asic_a.device.add_cell_fault(4'd1, 14'd1, 7'(col), 256'h3);
    start_channel(0, 8'h01);

    // replies wait too while the host does not read, so the test waits blind
    usb.host_reading = 1'b0;
    #300000000;
    usb.host_reading = 1'b1;

    // Each column's write waits until its read is final after three replays,
    // about 6.5 us, so the march takes about 900 us in all.
    begin
      bit reached;
      wait_state(0, STATE_IDLE, 1500, reached);
      check(reached, "channel A returns to IDLE");
    end
    counters(0, values);
    read_reg(channel_reg(0, CMP_RECORDS), records);
    read_reg(channel_reg(0, CMP_DROPPED), dropped);
    drain_log();
    logged = log_records[0].size();
    read_reg(REG_LOG_RECEIVED, received);
    $display("hard %0d, records %0d, dropped %0d, log drops %0d, received %0d, logged %0d",
             values["hard_fails"], records, dropped, values["log_drops"], received, logged);
    check(values["hard_fails"] == 256, "256 hard failures");
    // every disposition that writes a record, abort records included
    check(logged + dropped + values["log_drops"] ==
          values["hard_fails"] + values["pass_retry"] + values["no_retry"] + values["aborts"],
          "logged plus dropped equals failing bursts");
    check_models();
  endtask

  // write_verify_rate: eight threads loop W(X), R(X); the rate is reported
  task automatic test_write_verify_rate();
    realtime started;
    realtime ended;
    bit      reached;
    int      bursts;
    bring_up();
    for (int t = 0; t < 8; t++) begin
      thread_model m = threads[0][t];
      m.microcode[0] = op_addr(1'b0, pack_address(4'(2 * t), 14'd9, 7'd0));
      m.microcode[1] = op_burst(1'b1, BG_PRBS, 1'b0, 1'b0, 9'd0);
      m.microcode[2] = op_burst(1'b0, BG_PRBS, 1'b0, 1'b1, 9'd1);
      m.microcode[3] = op_end();
      m.stride[0] = 25'd1;
      m.last[0]   = 16'd31;
    end
    load_all(2'b01, 8'hFF);
    start_channel(0, 8'hFF);
    started = $realtime;
    wait_state(0, STATE_IDLE, 400, reached);
    ended = $realtime;
    bursts = expected_bursts(0, 8'hFF);
    $display("write-then-verify: %0d bursts in %0.2f us, %0.2f M bursts/s (19.2 M allowed by the link)",
             bursts, (ended - started) / 1.0e6, bursts / ((ended - started) / 1.0e6));
    check(reached, "test ends");
    check(bursts / ((ended - started) / 1.0e6) > 9.5, "rate above the 9.5 M bursts/s of a held read");
    check_clean(0, 8'hFF);
    check_models();
  endtask

  // --------------------------------------------------------------------------
  // Link rates
  // --------------------------------------------------------------------------
  // Each thread sweeps RATE_COLUMNS columns of one row in its own bank with
  // address-as-data, so a later read pass knows its data without the writes.
  localparam int RATE_COLUMNS = 64;

  function automatic void sweep(input int channel, input int thread, input logic write,
                                input logic [13:0] row);
    thread_model t = threads[channel][thread];
    t.microcode[0] = op_addr(1'b0, pack_address(4'(2 * thread + channel), row, 7'd0));
    t.microcode[1] = op_burst(write, BG_ADDRESS, 1'b0, 1'b1, 9'd1);
    t.microcode[2] = op_end();
    t.stride[0] = 25'd1;
    t.last[0]   = 16'(RATE_COLUMNS - 1);
  endfunction

  // Slots of each link used by the traffic of one run, from the ASIC's
  // command log. A write takes 9 transmit slots of data and DBI after its
  // command and 2 receive slots (header, EDC); a read takes 11 receive slots.
  task automatic link_use(input int channel, input string name, input real derived,
                          output real rate);
    longint first = -1, last = -1;
    int     reads = 0, writes = 0, commands = 0;
    real    span, transmit, receive;
    longint previous = -1;
    int     gaps [longint];
    string  spread = "";
    int     size = channel == 0 ? asic_a.command_log.size() : asic_b.command_log.size();
    for (int i = 0; i < size; i++) begin
      word_t  word = channel == 0 ? asic_a.command_log[i].word : asic_b.command_log[i].word;
      longint slot = channel == 0 ? asic_a.command_log[i].slot : asic_b.command_log[i].slot;
      if (!traffic_command(word)) continue;
      if (first < 0) first = slot;
      last = slot;
      if (cmd_op(word) == OP_RD) reads++;
      if (cmd_op(word) == OP_WR) writes++;
      if (cmd_op(word) != OP_ACT) begin
        if (previous >= 0) gaps[slot - previous]++;
        previous = slot;
      end
    end
    for (int i = 0; i < size; i++) begin
      word_t  word = channel == 0 ? asic_a.command_log[i].word : asic_b.command_log[i].word;
      longint slot = channel == 0 ? asic_a.command_log[i].slot : asic_b.command_log[i].slot;
      if (cmd_op(word) != OP_NOP && slot >= first && slot <= last) commands++;
    end
    span     = real'(last - first + 1);
    transmit = (commands + 9.0 * writes) / span;
    receive  = (11.0 * reads + 2.0 * writes) / span;
    rate     = (reads + writes) / (span * 8.0e-3);
    $display("channel %0d %s: %0d reads, %0d writes in %0d slots, %0.2f M bursts/s (%0.2f M derived), transmit link %0.1f %%, receive link %0.1f %%",
             channel, name, reads, writes, last - first + 1, rate, derived, 100.0 * transmit, 100.0 * receive);
    foreach (gaps[g]) if (gaps[g] >= 8) spread = {spread, $sformatf(" %0d:%0d", g, gaps[g])};
    $display("channel %0d %s: slots between bursts, with counts of 8 or more:%s", channel, name, spread);
    check(reads + writes == 8 * RATE_COLUMNS, $sformatf("channel %0d %s: all bursts seen on the link", channel, name));
    if (channel == 0) asic_a.command_log.delete();
    else              asic_b.command_log.delete();
  endtask

  // One pass of sweeps on both channels; read_threads selects the readers
  task automatic rate_pass(input logic [7:0] read_threads, input logic [13:0] read_row,
                           input logic [13:0] write_row);
    clear_programs();
    for (int c = 0; c < 2; c++)
      for (int t = 0; t < 8; t++)
        sweep(c, t, !read_threads[t], read_threads[t] ? read_row : write_row);
    load_all(2'b11, 8'hFF);
    asic_a.command_log.delete();
    asic_b.command_log.delete();
    run_and_wait(2'b11, 8'hFF, 400);
    check_clean(0, 8'hFF);
    check_clean(1, 8'hFF);
  endtask

  // write_rate, read_rate, mix_rate: error-free full-rate traffic on both
  // channels, with the rate checked against 90 % of the Specification's
  // derived figure (section 3) to leave room for refresh and the run's ends
  task automatic test_rate(input string kind);
    real rate;
    real derived;
    bring_up();
    rate_pass(8'h00, 14'd0, 14'd300);
    if (kind != "write") rate_pass(kind == "read" ? 8'hFF : 8'h0F, 14'd300, 14'd301);
    derived = kind == "mix" ? 19.2 : 11.4;
    for (int c = 0; c < 2; c++) begin
      link_use(c, kind, derived, rate);
      check(rate >= 0.9 * derived, $sformatf("channel %0d %s rate within 10 %% of the derived rate", c, kind));
    end
    check_models();
  endtask

  // --------------------------------------------------------------------------
  // Test selection
  // --------------------------------------------------------------------------
  // Each test has its own initial block. Called from one sequence, the inlined
  // tasks of all tests form one C++ function that takes the compiler an hour.
  localparam string TEST_NAMES = "smoke all_threads read_retry dr1_read_write dr1_write_write_read clock_stop_a receive_slip_b transmit_slip_a reset_eng reset_tx reset_sdr reset_usb reset_rx_a reset_rx_b ppm_slow latency log_drops write_verify_rate write_rate read_rate mix_rate";

  function automatic bit selected(input string name);
    string chosen;
    if (!$value$plusargs("test=%s", chosen)) chosen = "smoke";
    return chosen == name;
  endfunction

  task automatic finish_test();
    asic_a.report();
    asic_b.report();
    sdram.report();
    usb.report();
    if (failures == 0) $display("TEST PASSED");
    else               $display("TEST FAILED: %0d checks in %s", failures, test_name);
    $finish;
  endtask

  initial begin
    bit known;
    known = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    threads_first = $test$plusargs("threads_first");
    clear_programs();
    asic_a.device.verbose = 1'b1;
    asic_b.device.verbose = 1'b1;
    for (int i = 0; i + test_name.len() <= TEST_NAMES.len(); i++)
      if (TEST_NAMES.substr(i, i + test_name.len() - 1) == test_name) known = 1'b1;
    if (!known) begin
      $display("TEST FAILED: unknown test %s", test_name);
      $finish;
    end
  end

  initial if (selected("smoke")) begin
    #1;
    test_smoke();
    finish_test();
  end

  initial if (selected("all_threads")) begin
    #1;
    test_all_threads();
    finish_test();
  end

  initial if (selected("read_retry")) begin
    #1;
    test_read_retry();
    finish_test();
  end

  initial if (selected("dr1_read_write")) begin
    #1;
    test_dr1_read_write();
    finish_test();
  end

  initial if (selected("dr1_write_write_read")) begin
    #1;
    test_dr1_write_write_read();
    finish_test();
  end

  initial if (selected("clock_stop_a")) begin
    #1;
    fault_case(0, "clock", FLAG_CLOCK);
    finish_test();
  end

  initial if (selected("receive_slip_b")) begin
    #1;
    fault_case(1, "receive_slip", FLAG_ALIGN);
    finish_test();
  end

  initial if (selected("transmit_slip_a")) begin
    #1;
    fault_case(0, "transmit_slip", FLAG_TIMEOUT);
    finish_test();
  end

  initial if (selected("reset_eng")) begin
    #1;
    reset_case("eng");
    finish_test();
  end

  initial if (selected("reset_tx")) begin
    #1;
    reset_case("tx");
    finish_test();
  end

  initial if (selected("reset_sdr")) begin
    #1;
    reset_case("sdr");
    finish_test();
  end

  initial if (selected("reset_usb")) begin
    #1;
    reset_case("usb");
    finish_test();
  end

  initial if (selected("reset_rx_a")) begin
    #1;
    reset_case("rx_a");
    finish_test();
  end

  initial if (selected("reset_rx_b")) begin
    #1;
    reset_case("rx_b");
    finish_test();
  end

  initial if (selected("ppm_slow")) begin
    #1;
    test_ppm_slow();
    finish_test();
  end

  initial if (selected("latency")) begin
    #1;
    test_latency();
    finish_test();
  end

  initial if (selected("log_drops")) begin
    #1;
    test_log_drops();
    finish_test();
  end

  initial if (selected("write_verify_rate")) begin
    #1;
    test_write_verify_rate();
    finish_test();
  end

  initial if (selected("write_rate")) begin
    #1;
    test_rate("write");
    finish_test();
  end

  initial if (selected("read_rate")) begin
    #1;
    test_rate("read");
    finish_test();
  end

  initial if (selected("mix_rate")) begin
    #1;
    test_rate("mix");
    finish_test();
  end

  initial begin
    int limit_us;
    limit_us = 3000;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(longint'(limit_us) * 1000000);
    $display("TEST FAILED: simulation limit of %0d us reached", limit_us);
    $finish;
  end

endmodule

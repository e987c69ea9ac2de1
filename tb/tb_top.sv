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

`ifdef CRC_ORDER_SWAPPED
  localparam crc_order_t  CRC_ORDER = '{input_msb_first: 1'b1, output_msb_first: 1'b0, lane_swap: 1'b1};
`else
  localparam crc_order_t  CRC_ORDER = CRC_ORDER_DEFAULT;
`endif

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

  // One 25 MHz oscillator feeds every PLL reference. The engine and SDRAM
  // references can be stopped alone to take their PLLs out of lock.
  always #20000 ref_clk = !ref_clk;

  logic stop_ref_eng = 1'b0;
  logic stop_ref_sdr = 1'b0;
  logic ref_clk_eng, ref_clk_sdr;
  assign ref_clk_eng = ref_clk && !stop_ref_eng;
  assign ref_clk_sdr = ref_clk && !stop_ref_sdr;

  gte_top #(
    .LANE_MAP_A_TX   (MAP_A_TX),
    .LANE_MAP_A_RX   (MAP_A_RX),
    .LANE_MAP_B_TX   (MAP_B_TX),
    .LANE_MAP_B_RX   (MAP_B_RX),
    .LANE_MSB_FIRST  (MSB_FIRST),
    .CRC_INPUT_MSB   (CRC_ORDER.input_msb_first),
    .CRC_OUTPUT_MSB  (CRC_ORDER.output_msb_first),
    .EDC_LANE_SWAP   (CRC_ORDER.lane_swap),
    .SDRAM_INIT_WAIT (INIT_WAIT)
  ) dut (
    .ref_clk_eng (ref_clk_eng),
    .ref_clk_tx  (ref_clk),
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
  // March element rate
  // --------------------------------------------------------------------------
  // Each thread owns a block of MARCH_ROWS rows of 128 columns in its own
  // bank. A write waits for the older read of its address, so up(r0, w1)
  // takes a round trip per address and thread. The walk-ahead form reads
  // MARCH_AHEAD columns ahead of the write and holds that many reads in
  // flight per thread.
  localparam int  MARCH_ROWS  = 2;
  localparam int  MARCH_AHEAD = 4;
  localparam real MARCH_T_RT  = 2.09;

  function automatic logic [24:0] march_address(input int channel, input int thread, input int row,
                                                input int column);
    return pack_address(4'(2 * thread + channel), 14'(400 + row), 7'(column));
  endfunction

  // up(w0) over the block, or up(r0, w1) in the plain form
  function automatic void march_block(input int channel, input int thread, input bit element);
    thread_model t = threads[channel][thread];
    t.microcode[0] = op_addr(1'b0, march_address(channel, thread, 0, 0));
    if (element) begin
      t.microcode[1] = op_burst(1'b0, BG_PRBS, 1'b0, 1'b0, 9'd0);
      t.microcode[2] = op_burst(1'b1, BG_PRBS, 1'b1, 1'b1, 9'd1);
      t.microcode[3] = op_end();
    end else begin
      t.microcode[1] = op_burst(1'b1, BG_PRBS, 1'b0, 1'b1, 9'd1);
      t.microcode[2] = op_end();
    end
    t.stride[0] = 25'd1;
    t.last[0]   = 16'd127;
    t.stride[1] = 25'h80;
    t.last[1]   = 16'(MARCH_ROWS - 1);
    t.seed      = 31'h2C6E_91B3 ^ 31'(thread * 613 + channel * 41);
  endfunction

  // up(r0, w1) with the read MARCH_AHEAD columns ahead. Loop 0 selects the
  // read or the write of a pair, with a column stride of -MARCH_AHEAD, and
  // loop 1 walks the columns. The first reads and last writes of each row
  // are written out, and the last writes of a row are paired with the
  // first reads of the next.
  function automatic void march_ahead(input int channel, input int thread);
    thread_model t = threads[channel][thread];
    int pc = 0;

    // first reads of row 0
    for (int k = 0; k < MARCH_AHEAD; k++) begin
      t.microcode[pc++] = op_addr(1'b0, march_address(channel, thread, 0, k));
      t.microcode[pc++] = op_burst(1'b0, BG_PRBS, 1'b0, 1'b0, 9'd0);
    end

    for (int row = 0; row < MARCH_ROWS; row++) begin
      // pairs of the row
      t.microcode[pc]     = op_addr(1'b0, march_address(channel, thread, row, MARCH_AHEAD));
      t.microcode[pc + 1] = op_burst(1'b0, BG_PRBS, 1'b0, 1'b1, 9'(pc + 2));
      t.microcode[pc + 2] = op_burst(1'b1, BG_PRBS, 1'b1, 1'b1, 9'(pc + 1));
      pc += 3;

      // last writes of the row, first reads of the next
      for (int k = 0; k < MARCH_AHEAD; k++) begin
        if (row + 1 < MARCH_ROWS) begin
          t.microcode[pc++] = op_addr(1'b0, march_address(channel, thread, row + 1, k));
          t.microcode[pc++] = op_burst(1'b0, BG_PRBS, 1'b0, 1'b0, 9'd0);
        end
        t.microcode[pc++] = op_addr(1'b0, march_address(channel, thread, row, 128 - MARCH_AHEAD + k));
        t.microcode[pc++] = op_burst(1'b1, BG_PRBS, 1'b1, 1'b0, 9'd0);
      end
    end
    t.microcode[pc] = op_end();

    t.stride[0] = 25'(128 - MARCH_AHEAD);
    t.last[0]   = 16'd1;
    t.stride[1] = 25'd1;
    t.last[1]   = 16'(127 - MARCH_AHEAD);
    t.seed      = 31'h2C6E_91B3 ^ 31'(thread * 613 + channel * 41);
  endfunction

  // Bursts per second between the first and last RD or WR at the ASIC, and
  // the mean slots from the RD of an address to its WR and from a WR to the
  // next RD of its thread
  task automatic march_use(input int channel, input string name, output real rate);
    longint first = -1, last = -1;
    int     reads = 0, writes = 0;
    longint read_slot [logic [10:0]];
    longint write_slot [logic [3:0]];
    longint read_to_write = 0, write_to_read = 0;
    int     read_pairs = 0, write_pairs = 0;
    int     size = channel == 0 ? asic_a.command_log.size() : asic_b.command_log.size();
    for (int i = 0; i < size; i++) begin
      word_t       word = channel == 0 ? asic_a.command_log[i].word : asic_b.command_log[i].word;
      longint      slot = channel == 0 ? asic_a.command_log[i].slot : asic_b.command_log[i].slot;
      logic [10:0] key  = {word[19:16], cmd_col(word)};
      if (!cmd_word_ok(word) || !(cmd_op(word) == OP_RD || cmd_op(word) == OP_WR)) continue;
      if (first < 0) first = slot;
      last = slot;
      if (cmd_op(word) == OP_RD) begin
        reads++;
        read_slot[key] = slot;
        if (write_slot.exists(word[19:16])) begin
          write_to_read += slot - write_slot[word[19:16]];
          write_pairs++;
        end
      end else begin
        writes++;
        write_slot[word[19:16]] = slot;
        if (read_slot.exists(key)) begin
          read_to_write += slot - read_slot[key];
          read_pairs++;
        end
      end
    end
    rate = (reads + writes) / (real'(last - first + 1) * 8.0e-3);
    $display("channel %0d %s: %0d reads, %0d writes in %0d slots, %0.2f M bursts/s, max round trip %0.1f ns",
             channel, name, reads, writes, last - first + 1, rate,
             (channel == 0 ? asic_a.max_round_trip : asic_b.max_round_trip) / 1000.0);
    $display("channel %0d %s: RD to WR of an address %0.1f slots, WR to the next RD of its thread %0.1f slots",
             channel, name, real'(read_to_write) / read_pairs, real'(write_to_read) / write_pairs);
    check(reads == 8 * 128 * MARCH_ROWS && writes == 8 * 128 * MARCH_ROWS,
          $sformatf("channel %0d %s: every read and write on the link", channel, name));
  endtask

  // march_rate, march_rate_ahead: the element on all eight threads of both
  // channels after an untimed up(w0), with the ASIC at the Specification's
  // round trip of 1.5 us. The plain element must reach 90 % of one address
  // per T_RT and thread, the walk-ahead 90 % of the mixed link rate.
  task automatic test_march_rate(input bit ahead);
    real rate;
    real derived;
    asic_a.round_trip_ns = 1500;
    asic_b.round_trip_ns = 1500;
    bring_up();

    clear_programs();
    for (int c = 0; c < 2; c++)
      for (int t = 0; t < 8; t++) march_block(c, t, 1'b0);
    load_all(2'b11, 8'hFF);
    run_and_wait(2'b11, 8'hFF, 1000);
    check_clean(0, 8'hFF);
    check_clean(1, 8'hFF);

    clear_programs();
    for (int c = 0; c < 2; c++)
      for (int t = 0; t < 8; t++)
        if (ahead) march_ahead(c, t);
        else       march_block(c, t, 1'b1);
    load_all(2'b11, 8'hFF);
    asic_a.command_log.delete();
    asic_b.command_log.delete();
    asic_a.max_round_trip = 0;
    asic_b.max_round_trip = 0;
    run_and_wait(2'b11, 8'hFF, 2000);
    check_clean(0, 8'hFF);
    check_clean(1, 8'hFF);

    derived = ahead ? 19.2 : 2.0 * 8.0 / MARCH_T_RT;
    for (int c = 0; c < 2; c++) begin
      march_use(c, ahead ? "up(r0, w1) walk-ahead" : "up(r0, w1)", rate);
      $display("channel %0d: %0.2f M bursts/s against %0.2f M derived, %0.1f %%", c, rate, derived,
               100.0 * rate / derived);
      check(rate >= 0.9 * derived, $sformatf("channel %0d march rate within 10 %% of the derived rate", c));
    end
    check_models();
  endtask

  // --------------------------------------------------------------------------
  // Register map and host protocol
  // --------------------------------------------------------------------------
  localparam logic [19:0] REG_VERSION          = 20'h00001;
  localparam logic [19:0] REG_PLL_LOCK         = 20'h00003;
  localparam logic [19:0] REG_RESET_STATUS     = 20'h00004;
  localparam logic [19:0] REG_TRIGGER_CONTROL  = 20'h00006;
  localparam logic [19:0] REG_LED_CONTROL      = 20'h00007;
  localparam logic [19:0] REG_TRIGGER_STATUS   = 20'h00008;
  localparam logic [19:0] REG_CHANNEL_A_STATUS = 20'h00010;
  localparam logic [19:0] REG_BUS_REQUESTS     = 20'h01000;
  localparam logic [19:0] REG_BUS_TIMEOUTS     = 20'h01001;
  localparam logic [19:0] REG_BUS_ADDRESS      = 20'h01002;
  localparam logic [19:0] REG_LOG_CAPACITY     = 20'h02001;
  localparam logic [19:0] REG_LOG_COUNT        = 20'h02004;

  localparam int SCHED_TCK_PER_SLOT = 'h200;
  localparam int SCHED_WRITE_OFFSET = 'h201;
  localparam int SCHED_MARGIN_READS = 'h202;
  localparam int SCHED_RX_HORIZON   = 'h203;
  localparam int SCHED_REFRESH      = 'h204;
  localparam int SCHED_MRS          = 'h205;
  localparam int SCHED_TIMING       = 'h210;
  localparam int SCHED_TREFI        = 'h223;
  localparam int RETRY_LIMIT        = 'h300;
  localparam int REPLAY_STATUS      = 'h301;
  localparam int EDC_DBI            = 'h400;
  localparam int EDC_CRC_ORDER      = 'h401;
  localparam int EDC_READ_FRAMES    = 'h402;
  localparam int EDC_WRITE_FRAMES   = 'h405;
  localparam int CMP_ENABLE         = 'h500;
  localparam int CMP_DQ_MASK        = 'h501;
  localparam int CMP_READ_FRAMES    = 'h502;
  localparam int CMP_SEQUENCE       = 'h509;
  localparam int LINK_STATUS        = 'h100;
  localparam int LINK_CLOCK_WAIT    = 'h102;
  localparam int LINK_TAPS_LOW      = 'h103;
  localparam int LINK_TAPS_HIGH     = 'h104;
  localparam int LINK_OVERRIDE_LOW  = 'h105;
  localparam int LINK_OVERRIDE_HIGH = 'h106;
  localparam int LINK_RECOVERIES    = 'h10D;

  localparam int STATE_RUN = 2;

  // Device timing rules at channel + 0x210 after reset, in tCK
  localparam int TIMING_RESET [19] = '{7, 18, 12, 18, 32, 50, 6, 4, 28, 3, 2, 8, 4, 10, 4, 18, 120, 60, 16};

  task automatic expect_reg(input logic [19:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    byte unsigned status;
    reg_read(address, data, status);
    check(status == 8'h00 && data == value,
          $sformatf("%s at %h reads %h, %h expected (status %h)", name, address, data, value, status));
  endtask

  // Writes a value and expects another back, as for a clamped or ignored write
  task automatic write_expect(input logic [19:0] address, input logic [31:0] value,
                              input logic [31:0] readback, input string name);
    write_reg(address, value);
    expect_reg(address, readback, $sformatf("%s after a write of %h", name, value));
  endtask

  // Sends raw command bytes and waits for a reply of the given length
  task automatic raw_command(input byte unsigned command [$], input int count,
                             output byte unsigned reply [$], output bit ok);
    usb.send(command);
    host_reply(count, reply, ok);
  endtask

  task automatic status_word(output logic [31:0] word);
    byte unsigned command [$] = '{8'h05};
    byte unsigned reply [$];
    bit ok;
    raw_command(command, 6, reply, ok);
    check(ok && reply[0] == 8'h85 && reply[1] == 8'h00, "status command answered with 0x85, 0x00");
    word = ok ? {reply[5], reply[4], reply[3], reply[2]} : 32'hDEAD_DEAD;
  endtask

  task automatic read_value(input logic [19:0] address, output logic [31:0] value);
    byte unsigned status;
    reg_read(address, value, status);
    check(status == 8'h00, $sformatf("read of %h, status %h", address, status));
  endtask

  // registers: reset values, access rules and clamps of every window
  task automatic test_registers();
    logic [31:0] value, requests_first, requests_last, taps;
    byte unsigned status;
    byte unsigned command [$] = '{8'h02, 8'h02, 8'h00, 8'hF0};
    byte unsigned reply [$];
    bit          ok, reached;
    logic [31:0] values [string];
    int          bursts;
    bring_up();
    wait_log_ready();

    // host registers after the reset
    expect_reg(REG_ID, 32'h4754_4531, "ID");
    expect_reg(REG_VERSION, 32'h0001_0000, "VERSION");
    expect_reg(REG_SCRATCH, 32'h0, "SCRATCH");
    expect_reg(REG_PLL_LOCK, 32'hF, "PLL_LOCK");
    expect_reg(REG_RESET_STATUS, 32'h0, "RESET_STATUS");
    expect_reg(REG_RESET_REQUEST, 32'h0, "RESET_REQUEST");
    expect_reg(REG_TRIGGER_CONTROL, 32'h0, "TRIGGER_CONTROL");
    expect_reg(REG_LED_CONTROL, 32'h0, "LED_CONTROL");
    expect_reg(REG_TRIGGER_STATUS, 32'h0, "TRIGGER_STATUS");
    expect_reg(REG_CHANNEL_A_STATUS, 32'hC, "CHANNEL_A_STATUS, link up and aligned");
    expect_reg(REG_CHANNEL_A_STATUS + 20'h1, 32'hC, "CHANNEL_B_STATUS, link up and aligned");
    expect_reg(20'h00009, 32'h0, "unmapped global address");
    expect_reg(20'h00FFF, 32'h0, "last global address");
    expect_reg(REG_LOG_STATUS, 32'h3, "LOG_STATUS, running and initialized");
    expect_reg(REG_LOG_CAPACITY, 32'd1048576, "LOG_CAPACITY");
    for (int a = 2; a <= 4; a++) expect_reg(20'h02000 + 20'(a), 32'h0, "log index");
    for (int a = 0; a < 8; a++) expect_reg(REG_LOG_RECEIVED + 20'(a), 32'h0, "log channel counter");
    expect_reg(20'h02FFF, 32'h0, "unmapped log address");

    // scratch, read-only registers and the ignored upper address bits
    write_expect(REG_SCRATCH, 32'hA5C3_5A3C, 32'hA5C3_5A3C, "SCRATCH");
    write_expect(REG_ID, 32'h0, 32'h4754_4531, "ID");
    write_expect(REG_VERSION, 32'hFFFF_FFFF, 32'h0001_0000, "VERSION");
    write_expect(REG_LOG_CAPACITY, 32'h0, 32'd1048576, "LOG_CAPACITY");
    raw_command(command, 6, reply, ok);
    check(ok && reply[0] == 8'h82 && reply[1] == 8'h00 &&
          {reply[5], reply[4], reply[3], reply[2]} == 32'hA5C3_5A3C,
          "upper four address bits are ignored");

    // accesses outside every window
    read_value(REG_BUS_REQUESTS, requests_first);
    expect_reg(REG_BUS_TIMEOUTS, 32'h0, "BUS_TIMEOUTS");
    expect_reg(REG_BUS_ADDRESS, 32'h0, "BUS_TIMEOUT_ADDRESS");
    reg_read(20'h03000, value, status);
    check(status == 8'h01 && value == 32'h0, $sformatf("read of 0x03000 ends with %h, data %h", status, value));
    reg_write(channel_reg(0, 'h600), 32'h1, status);
    check(status == 8'h01, $sformatf("write of channel A + 0x600 ends with %h", status));
    reg_read(20'h40000, value, status);
    check(status == 8'h01 && value == 32'h0, $sformatf("read of 0x40000 ends with %h", status));
    reg_read(channel_reg(1, 'hC000), value, status);
    check(status == 8'h01 && value == 32'h0, $sformatf("read past thread 7 of channel B ends with %h", status));
    expect_reg(REG_BUS_TIMEOUTS, 32'd4, "BUS_TIMEOUTS after four unanswered accesses");
    expect_reg(REG_BUS_ADDRESS, 32'(channel_reg(1, 'hC000)), "BUS_TIMEOUT_ADDRESS");
    read_value(REG_BUS_REQUESTS, requests_last);
    check(requests_last - requests_first == 9, $sformatf("BUS_REQUESTS counts %0d accesses, 9 made", requests_last - requests_first));

    // channel windows after the reset
    for (int c = 0; c < 2; c++) begin
      expect_reg(channel_reg(c, CH_STATUS), 32'h11, "channel STATUS, IDLE and link up");
      expect_reg(channel_reg(c, CH_CONTROL), 32'h0, "CONTROL");
      expect_reg(channel_reg(c, CH_THREADS), 32'hFF, "THREADS");
      expect_reg(channel_reg(c, 'h003), 32'd200, "QUIET");
      expect_reg(channel_reg(c, 'h004), 32'd360, "TIMEOUT");
      for (int a = CH_ISSUED; a <= CH_LOG_DROPS; a++) expect_reg(channel_reg(c, a), 32'h0, "channel counter");
      expect_reg(channel_reg(c, 'h005), 32'h0, "unmapped channel address");
      expect_reg(channel_reg(c, 'h0FF), 32'h0, "last channel control address");
      expect_reg(channel_reg(c, SCHED_TCK_PER_SLOT), 32'd8, "TCK_PER_SLOT");
      expect_reg(channel_reg(c, SCHED_WRITE_OFFSET), 32'd61, "WRITE_OFFSET");
      expect_reg(channel_reg(c, SCHED_MARGIN_READS), 32'd64, "MARGIN_READS");
      expect_reg(channel_reg(c, SCHED_RX_HORIZON), 32'd24, "RX_HORIZON");
      expect_reg(channel_reg(c, SCHED_REFRESH), 32'h1, "REFRESH");
      expect_reg(channel_reg(c, SCHED_MRS), 32'h0, "MRS");
      for (int r = 0; r < 19; r++)
        expect_reg(channel_reg(c, SCHED_TIMING + r), 32'(TIMING_RESET[r]), $sformatf("timing rule %0d", r));
      expect_reg(channel_reg(c, SCHED_TREFI), 32'd1900, "TREFI");
      expect_reg(channel_reg(c, 'h206), 32'h0, "unmapped scheduler address");
      expect_reg(channel_reg(c, RETRY_LIMIT), 32'd3, "RETRY_LIMIT");
      expect_reg(channel_reg(c, REPLAY_STATUS), 32'h0, "replay STATUS");
      expect_reg(channel_reg(c, 'h3FF), 32'h0, "unmapped replay address");
      expect_reg(channel_reg(c, EDC_DBI), 32'h3, "DBI");
      expect_reg(channel_reg(c, EDC_CRC_ORDER), 32'h0702, "CRC_ORDER");
      for (int a = 'h402; a <= 'h406; a++) expect_reg(channel_reg(c, a), 32'h0, "EDC counter");
      expect_reg(channel_reg(c, 'h4FF), 32'h0, "unmapped EDC address");
      expect_reg(channel_reg(c, CMP_ENABLE), 32'h7, "compare ENABLE");
      expect_reg(channel_reg(c, CMP_DQ_MASK), 32'h0, "DQ_MASK");
      for (int a = 'h502; a <= 'h509; a++) expect_reg(channel_reg(c, a), 32'h0, "compare counter");
      expect_reg(channel_reg(c, 'h5FF), 32'h0, "unmapped compare address");
      read_value(channel_reg(c, LINK_STATUS), value);
      check(value[5:0] == 6'h3F, $sformatf("link STATUS %h, up, clocked, ready, trained, aligned", value));
      expect_reg(channel_reg(c, LINK_CONTROL), 32'h1, "link CONTROL");
      expect_reg(channel_reg(c, LINK_CLOCK_WAIT), 32'd900, "CLOCK_WAIT");
      expect_reg(channel_reg(c, LINK_OVERRIDE_LOW), 32'h0, "OVERRIDE_LOW");
      expect_reg(channel_reg(c, LINK_OVERRIDE_HIGH), 32'h0, "OVERRIDE_HIGH");
      expect_reg(channel_reg(c, 'h108), 32'h0, "HEADER_ERRORS");
      expect_reg(channel_reg(c, 'h109), 32'h0, "ALIGN_LOSSES");
      expect_reg(channel_reg(c, 'h10B), 32'h0, "UNDERRUNS");
      read_value(channel_reg(c, LINK_RECOVERIES), value);
      check(value >= 1, $sformatf("RECOVERIES %0d after bring-up", value));
      expect_reg(channel_reg(c, 'h10E), 32'h0, "unmapped link address");
      for (int t = 0; t < 8; t += 7) begin
        expect_reg(thread_reg(c, t, 'h001), 32'h0, "thread STATUS");
        expect_reg(thread_reg(c, t, 'h002), 32'h0, "ENTRY");
        expect_reg(thread_reg(c, t, 'h003), 32'h0, "MODE");
        expect_reg(thread_reg(c, t, 'h004), 32'h7FFF_FFFF, "SEED");
        expect_reg(thread_reg(c, t, 'h005), 32'h0, "FILL");
        expect_reg(thread_reg(c, t, 'h006), 32'h1FF_FFFF, "WRAP");
        for (int a = 'h008; a <= 'h015; a++) expect_reg(thread_reg(c, t, a), 32'h0, "thread register");
        expect_reg(thread_reg(c, t, 'h007), 32'h0, "unmapped thread address");
      end
    end

    // settings of channel B, read back and restored
    write_expect(channel_reg(1, CH_THREADS), 32'h3C, 32'h3C, "THREADS");
    write_expect(channel_reg(1, 'h003), 32'h1234, 32'h1234, "QUIET");
    write_expect(channel_reg(1, 'h004), 32'h0, 32'h0, "TIMEOUT");
    write_expect(channel_reg(1, SCHED_TCK_PER_SLOT), 32'd0, 32'd1, "TCK_PER_SLOT");
    write_expect(channel_reg(1, SCHED_TCK_PER_SLOT), 32'd17, 32'd16, "TCK_PER_SLOT");
    write_expect(channel_reg(1, SCHED_TCK_PER_SLOT), 32'd5, 32'd5, "TCK_PER_SLOT");
    write_expect(channel_reg(1, SCHED_WRITE_OFFSET), 32'd0, 32'd12, "WRITE_OFFSET");
    write_expect(channel_reg(1, SCHED_WRITE_OFFSET), 32'd11, 32'd12, "WRITE_OFFSET");
    write_expect(channel_reg(1, SCHED_WRITE_OFFSET), 32'd45, 32'd45, "WRITE_OFFSET");
    write_expect(channel_reg(1, SCHED_MARGIN_READS), 32'd0, 32'd0, "MARGIN_READS");
    write_expect(channel_reg(1, SCHED_RX_HORIZON), 32'd40, 32'd40, "RX_HORIZON");
    for (int r = 0; r < 19; r++)
      write_expect(channel_reg(1, SCHED_TIMING + r), 32'('h3FF - 3 * r), 32'('h3FF - 3 * r), "timing rule");

    // Settings that stop refresh are put back at once, because the device
    // model flags a bank left unrefreshed for 17,100 tCK.
    write_expect(channel_reg(1, SCHED_REFRESH), 32'h2, 32'h2, "REFRESH");
    write_reg(channel_reg(1, SCHED_REFRESH), 32'h1);
    write_expect(channel_reg(1, SCHED_TREFI), 32'hFFFF, 32'hFFFF, "TREFI");
    write_reg(channel_reg(1, SCHED_TREFI), 32'd1900);
    write_expect(channel_reg(1, RETRY_LIMIT), 32'hF, 32'hF, "RETRY_LIMIT");
    write_expect(channel_reg(1, EDC_DBI), 32'h0, 32'h0, "DBI");
    write_expect(channel_reg(1, EDC_CRC_ORDER), 32'h0, 32'h0702, "CRC_ORDER");
    write_expect(channel_reg(1, CMP_ENABLE), 32'h5, 32'h5, "compare ENABLE");
    write_expect(channel_reg(1, CMP_DQ_MASK), 32'hFFFF, 32'hFFFF, "DQ_MASK");
    write_expect(channel_reg(1, LINK_CLOCK_WAIT), 32'h1234, 32'h1234, "CLOCK_WAIT");
    write_expect(channel_reg(1, LINK_OVERRIDE_LOW), 32'h7F01_4020, 32'h7F01_4020, "OVERRIDE_LOW");
    write_expect(channel_reg(1, LINK_OVERRIDE_HIGH), 32'h0102_0304, 32'h0102_0304, "OVERRIDE_HIGH");
    read_value(channel_reg(1, LINK_TAPS_LOW), taps);
    write_expect(channel_reg(1, LINK_TAPS_LOW), ~taps, taps, "TAPS_LOW");
    write_expect(thread_reg(1, 3, 'h002), 32'h155, 32'h155, "ENTRY");
    write_expect(thread_reg(1, 3, 'h003), 32'h1, 32'h1, "MODE");
    write_expect(thread_reg(1, 3, 'h004), 32'h1234_5678, 32'h1234_5678, "SEED");
    write_expect(thread_reg(1, 3, 'h005), 32'hDEAD_BEEF, 32'hDEAD_BEEF, "FILL");
    write_expect(thread_reg(1, 3, 'h006), 32'h0AB_CDEF, 32'h0AB_CDEF, "WRAP");
    write_expect(thread_reg(1, 3, 'h00E), 32'h1AB_CDEF, 32'h1AB_CDEF, "STRIDE3");
    write_expect(thread_reg(1, 3, 'h00F), 32'hBEEF, 32'hBEEF, "LAST3");
    write_expect(thread_reg(1, 3, 'h010), 32'h55, 32'h0, "BURSTS");
    write_expect(thread_reg(1, 3, 'h400 + 37), 32'h8765_4321, 32'h8765_4321, "microcode word 37");
    write_expect(thread_reg(1, 3, 'h600 + 511), 32'h0F0F_A5A5, 32'h0F0F_A5A5, "pattern word 511");

    write_reg(channel_reg(1, CH_THREADS), 32'hFF);
    write_reg(channel_reg(1, 'h003), 32'd200);
    write_reg(channel_reg(1, 'h004), 32'd360);
    write_reg(channel_reg(1, SCHED_TCK_PER_SLOT), 32'd8);
    write_reg(channel_reg(1, SCHED_WRITE_OFFSET), 32'd61);
    write_reg(channel_reg(1, SCHED_MARGIN_READS), 32'd64);
    write_reg(channel_reg(1, SCHED_RX_HORIZON), 32'd24);
    write_reg(channel_reg(1, SCHED_REFRESH), 32'h1);
    for (int r = 0; r < 19; r++) write_reg(channel_reg(1, SCHED_TIMING + r), 32'(TIMING_RESET[r]));
    write_reg(channel_reg(1, SCHED_TREFI), 32'd1900);
    write_reg(channel_reg(1, RETRY_LIMIT), 32'd3);
    write_reg(channel_reg(1, EDC_DBI), 32'h3);
    write_reg(channel_reg(1, CMP_ENABLE), 32'h7);
    write_reg(channel_reg(1, CMP_DQ_MASK), 32'h0);
    write_reg(channel_reg(1, LINK_CLOCK_WAIT), 32'd900);
    write_reg(channel_reg(1, LINK_OVERRIDE_LOW), 32'h0);
    write_reg(channel_reg(1, LINK_OVERRIDE_HIGH), 32'h0);

    // settings written while channel A runs are ignored
    load_marches(0, 8'h0F, 128);
    load_all(2'b01, 8'h0F);
    start_channel(0, 8'h0F);
    read_value(channel_reg(0, CH_STATUS), value);
    check(value[2:0] == 3'(STATE_RUN) && value[3] && value[15:8] != 0,
          $sformatf("channel A STATUS %h in RUN, busy, threads busy", value));
    write_expect(channel_reg(0, CH_THREADS), 32'h01, 32'h0F, "THREADS in RUN");
    write_expect(channel_reg(0, 'h003), 32'd5, 32'd200, "QUIET in RUN");
    write_expect(channel_reg(0, 'h004), 32'd7, 32'd360, "TIMEOUT in RUN");
    write_expect(channel_reg(0, SCHED_TCK_PER_SLOT), 32'd4, 32'd8, "TCK_PER_SLOT in RUN");
    write_expect(channel_reg(0, SCHED_WRITE_OFFSET), 32'd30, 32'd61, "WRITE_OFFSET in RUN");
    write_expect(channel_reg(0, SCHED_MARGIN_READS), 32'd1, 32'd64, "MARGIN_READS in RUN");
    write_expect(channel_reg(0, SCHED_RX_HORIZON), 32'd50, 32'd24, "RX_HORIZON in RUN");
    write_expect(channel_reg(0, SCHED_REFRESH), 32'h0, 32'h1, "REFRESH in RUN");
    write_expect(channel_reg(0, SCHED_TIMING), 32'd3, 32'd7, "write latency in RUN");
    write_expect(channel_reg(0, SCHED_TREFI), 32'd100, 32'd1900, "TREFI in RUN");
    write_expect(channel_reg(0, RETRY_LIMIT), 32'd9, 32'd3, "RETRY_LIMIT in RUN");
    write_expect(channel_reg(0, SCHED_MRS), 32'h5A53, 32'h0, "MRS in RUN");
    write_expect(thread_reg(0, 1, 'h002), 32'h55, 32'h0, "ENTRY of a busy thread");
    expect_reg(thread_reg(0, 1, 'h400), 32'h0, "microcode read of a busy thread");
    read_value(channel_reg(0, CH_STATUS), value);
    check(value[2:0] == 3'(STATE_RUN), $sformatf("channel A STATUS %h still in RUN", value));
    write_reg(channel_reg(0, CH_CONTROL), 32'h1);
    wait_state(0, STATE_IDLE, 400, reached);
    check(reached, "channel A returns to IDLE");

    // counters of the test
    bursts = expected_bursts(0, 8'h0F);
    counters(0, values);
    check(values["issued"] == bursts, $sformatf("ISSUED %0d of %0d", values["issued"], bursts));
    check(values["reads"] + values["writes"] == values["issued"] && values["reads"] == bursts / 2,
          $sformatf("READS %0d and WRITES %0d", values["reads"], values["writes"]));
    check(values["retries"] == 0 && values["hard_fails"] == 0 && values["pass_retry"] == 0 &&
          values["no_retry"] == 0 && values["aborts"] == 0 && values["log_drops"] == 0,
          "no retry, failure, abort or drop counted");
    expect_reg(channel_reg(0, EDC_READ_FRAMES), values["reads"], "EDC READ_FRAMES");
    expect_reg(channel_reg(0, EDC_WRITE_FRAMES), values["writes"], "EDC WRITE_FRAMES");
    expect_reg(channel_reg(0, CMP_READ_FRAMES), values["reads"], "compare READ_FRAMES");
    for (int a = 'h503; a <= 'h509; a++) expect_reg(channel_reg(0, a), 32'h0, "compare fail counter");
    for (int t = 0; t < 4; t++)
      expect_reg(thread_reg(0, t, 'h010), 32'(expected[0][t].size()), $sformatf("BURSTS of thread %0d", t));
    expect_reg(thread_reg(0, 1, 'h002), 32'h0, "ENTRY kept through the test");
    expect_reg(thread_reg(0, 1, 'h400), threads[0][1].microcode[0], "microcode readable after the test");
    check_clean(0, 8'h0F);

    // the start written in RUN was not kept
    #20000000;
    expect_reg(channel_reg(0, CH_ISSUED), 32'(bursts), "ISSUED unchanged, no second test");

    // counter clears
    write_reg(channel_reg(0, CH_CONTROL), 32'h8);
    for (int a = CH_ISSUED; a <= CH_LOG_DROPS; a++) expect_reg(channel_reg(0, a), 32'h0, "cleared channel counter");
    expect_reg(channel_reg(0, CH_STATUS), 32'h11, "a clear alone does not start");
    write_expect(channel_reg(0, EDC_READ_FRAMES), 32'h1, 32'h0, "EDC READ_FRAMES");
    write_expect(channel_reg(0, EDC_WRITE_FRAMES), 32'h1, 32'h0, "EDC WRITE_FRAMES");
    write_expect(channel_reg(0, CMP_READ_FRAMES), 32'h1, 32'h0, "compare READ_FRAMES");
    write_expect(channel_reg(0, LINK_RECOVERIES), 32'h1, 32'h0, "RECOVERIES");
    expect_reg(channel_reg(1, CH_ISSUED), 32'h0, "channel B ran no burst");
    check(!asic_a.device.command_count.exists("MRS"), "the MRS written in RUN never reaches the device");
    check_models();
  endtask

  // control: start, stop, triggers, LEDs, MRS, per-bank refresh and a longer K
  task automatic test_control();
    logic [31:0] value;
    logic [31:0] values [string];
    bit          reached, led_busy;
    int          bursts, mrs_before, mrs_found, refpb;
    bring_up();
    wait_log_ready();

    // LEDs without and with the override
    #1000000;
    check(led[0] == 1'b1 && led[2:1] == 2'b00, $sformatf("LEDs %b: PLLs locked, channels idle", led));
    write_reg(REG_LED_CONTROL, 32'hF5);
    #1000000;
    check(led == 4'b0101, $sformatf("LEDs %b under override 0xF5", led));
    write_reg(REG_LED_CONTROL, 32'hA0);
    #1000000;
    check(led[3] == 1'b0 && led[1] == 1'b0 && led[0] == 1'b1 && led[2] == 1'b0,
          $sformatf("LEDs %b with LEDs 3 and 1 forced low", led));
    write_reg(REG_LED_CONTROL, 32'hFF);
    #1000000;
    check(led == 4'b1111, $sformatf("LEDs %b under override 0xFF", led));
    write_reg(REG_LED_CONTROL, 32'h0);

    // trigger outputs from the register and from the inputs
    write_reg(REG_TRIGGER_CONTROL, 32'h300);
    #1000000;
    check(trig_out == 2'b11, $sformatf("trig_out %b from bits 9:8", trig_out));
    write_reg(REG_TRIGGER_CONTROL, 32'h100);
    #1000000;
    check(trig_out == 2'b01, $sformatf("trig_out %b from bit 8 alone", trig_out));
    write_reg(REG_TRIGGER_CONTROL, 32'h33);
    trig_in = 2'b10;
    #1000000;
    check(trig_out == 2'b10, $sformatf("trig_out %b follows trig_in 10", trig_out));
    expect_reg(REG_TRIGGER_STATUS, 32'h2, "TRIGGER_STATUS");
    trig_in = 2'b00;
    #1000000;
    check(trig_out == 2'b00, $sformatf("trig_out %b follows trig_in 00", trig_out));

    // trigger start of channel A from trig_in[0]
    march(0, 0, BG_CHECKER, 4'd4, 14'd40, 16);
    load_thread(0, 0);
    bursts = expected_bursts(0, 8'h01);
    write_reg(channel_reg(0, CH_THREADS), 32'h01);
    write_reg(REG_TRIGGER_CONTROL, 32'h1_0000);
    @(posedge dut.clk_eng);
    trig_in[0] = 1'b1;
    #30000;
    trig_in[0] = 1'b0;
    #2000000;
    expect_reg(channel_reg(0, CH_STATUS), 32'h11, "a trigger edge without arming is ignored");
    write_reg(channel_reg(0, CH_CONTROL), 32'h4);
    expect_reg(channel_reg(0, CH_STATUS), 32'h11, "arming alone does not start");
    led_busy = 1'b0;
    @(posedge dut.clk_eng);
    #1000;
    trig_in[0] = 1'b1;
    #30000;
    trig_in[0] = 1'b0;
    repeat (40) begin
      @(posedge dut.clk_eng);
      if (led[1]) led_busy = 1'b1;
    end
    check(led_busy, "a 30 ns trigger pulse starts the armed channel, LED 1 shows it busy");
    wait_state(0, STATE_IDLE, 200, reached);
    expect_reg(channel_reg(0, CH_ISSUED), 32'(bursts), "the triggered test issues its bursts");

    // the start consumed the arming
    @(posedge dut.clk_eng);
    trig_in[0] = 1'b1;
    #30000;
    trig_in[0] = 1'b0;
    #2000000;
    expect_reg(channel_reg(0, CH_STATUS), 32'h11, "a second edge after the start is ignored");
    expect_reg(channel_reg(0, CH_ISSUED), 32'(bursts), "no second test");

    // software trigger source
    clear_programs();
    march(0, 0, BG_CHECKER, 4'd4, 14'd41, 16);
    load_thread(0, 0);
    write_reg(REG_TRIGGER_CONTROL, 32'h3_0000);
    write_reg(channel_reg(0, CH_CONTROL), 32'hC);
    write_reg(REG_TRIGGER_CONTROL, 32'h0103_0000);
    wait_state(0, STATE_IDLE, 200, reached);
    expect_reg(channel_reg(0, CH_ISSUED), 32'(bursts), "bit 24 starts the armed channel");
    check_clean(0, 8'h01);
    write_reg(REG_TRIGGER_CONTROL, 32'h0);

    // trigger start of channel B from trig_in[1]
    march(1, 0, BG_PRBS, 4'd6, 14'd44, 16);
    load_thread(1, 0);
    write_reg(channel_reg(1, CH_THREADS), 32'h01);
    write_reg(REG_TRIGGER_CONTROL, 32'h8_0000);
    write_reg(channel_reg(1, CH_CONTROL), 32'hC);
    @(posedge dut.clk_eng);
    trig_in[1] = 1'b1;
    #30000;
    trig_in[1] = 1'b0;
    wait_state(1, STATE_IDLE, 200, reached);
    check_clean(1, 8'h01);
    expect_reg(channel_reg(0, CH_ISSUED), 32'(bursts), "channel A did not start on trig_in[1]");
    write_reg(REG_TRIGGER_CONTROL, 32'h0);

    // start and stop in one write in IDLE: the start is taken
    clear_programs();
    march(0, 0, BG_WALK_ONES, 4'd4, 14'd42, 16);
    load_thread(0, 0);
    write_reg(channel_reg(0, CH_CONTROL), 32'hB);
    wait_state(0, STATE_IDLE, 200, reached);
    check(reached, "channel A back in IDLE");
    check_clean(0, 8'h01);

    // stop outside RUN is ignored
    write_reg(channel_reg(0, CH_CONTROL), 32'h2);
    expect_reg(channel_reg(0, CH_STATUS), 32'h11, "stop in IDLE is ignored");

    // stop in RUN: every burst issued is final when IDLE is reached
    clear_programs();
    load_marches(0, 8'h0F, 64);
    load_all(2'b01, 8'h0F);
    bursts = expected_bursts(0, 8'h0F);
    write_reg(channel_reg(0, EDC_READ_FRAMES), 32'h0);
    write_reg(channel_reg(0, EDC_WRITE_FRAMES), 32'h0);
    start_channel(0, 8'h0F);
    #10000000;
    write_reg(channel_reg(0, CH_CONTROL), 32'h2);
    wait_state(0, STATE_IDLE, 100, reached);
    check(reached, "a stopped test returns to IDLE");
    counters(0, values);
    check(values["issued"] > 0 && values["issued"] < bursts,
          $sformatf("stopped after %0d of %0d bursts", values["issued"], bursts));
    check(values["aborts"] == 0 && values["hard_fails"] == 0 && values["retries"] == 0,
          "no abort, failure or retry after a stop");
    expect_reg(channel_reg(0, EDC_READ_FRAMES), values["reads"], "every issued read was checked");
    expect_reg(channel_reg(0, EDC_WRITE_FRAMES), values["writes"], "every issued write was checked");
    for (int t = 0; t < 4; t++) begin
      read_value(thread_reg(0, t, 'h001), value);
      check(value[0] == 1'b0, $sformatf("thread %0d flushed, STATUS %h", t, value));
    end

    // abort events on the trigger outputs
    write_reg(REG_TRIGGER_CONTROL, 32'h21);
    #1000000;
    check(trig_out == 2'b00, "trig_out low before an abort");
    clear_programs();
    load_marches(0, 8'h0F, 64);
    load_all(2'b01, 8'h0F);
    start_channel(0, 8'h0F);
    #5000000;
    write_reg(channel_reg(0, LINK_CONTROL), 32'h3);
    #2000000;
    check(trig_out == 2'b01, $sformatf("trig_out %b shows the abort of channel A alone", trig_out));
    read_value(channel_reg(0, CH_STATUS), value);
    check(value[5] && value[16 + FLAG_ALIGN], $sformatf("STATUS %h aborted with flag 9", value));
    read_value(REG_CHANNEL_A_STATUS, value);
    check(value[1], $sformatf("CHANNEL_A_STATUS %h shows the abort", value));
    wait_state(0, STATE_IDLE, 300, reached);
    check(reached, "channel A recovers");
    expect_reg(channel_reg(0, CH_ABORTS), 32'h1, "ABORTS");
    clear_programs();
    march(0, 0, BG_ADDRESS, 4'd4, 14'd43, 8);
    load_thread(0, 0);
    start_channel(0, 8'h01);
    #1000000;
    check(trig_out == 2'b00, $sformatf("trig_out %b falls at the next start", trig_out));
    wait_state(0, STATE_IDLE, 200, reached);
    check_clean(0, 8'h01);
    read_value(channel_reg(0, CH_STATUS), value);
    check(value[5] == 1'b0, $sformatf("aborted bit cleared by the start, STATUS %h", value));
    write_reg(REG_TRIGGER_CONTROL, 32'h0);

    // a mode register write in IDLE
    mrs_before = asic_b.device.command_count.exists("MRS") ? asic_b.device.command_count["MRS"] : 0;
    asic_b.command_log.delete();
    write_reg(channel_reg(1, SCHED_MRS), 32'h5A53);
    #5000000;
    expect_reg(channel_reg(1, SCHED_MRS), 32'h0, "no MRS waiting");
    check(asic_b.device.command_count.exists("MRS") && asic_b.device.command_count["MRS"] == mrs_before + 1,
          "one MRS reaches the device");
    mrs_found = 0;
    foreach (asic_b.command_log[i])
      if (cmd_op(asic_b.command_log[i].word) == OP_MRS) begin
        mrs_found++;
        check(asic_b.command_log[i].word[19:16] == 4'h3 && asic_b.command_log[i].word[15:4] == 12'h5A5,
              $sformatf("MRS word %h carries register 3 and value 0x5A5", asic_b.command_log[i].word));
      end
    check(mrs_found == 1, $sformatf("%0d MRS words on the link", mrs_found));

    // Per-bank refresh through a test. REFpb goes to one bank per interval,
    // so TREFI is cut to a sixteenth to keep every bank within 1,900 tCK.
    write_reg(channel_reg(1, SCHED_TREFI), 32'd118);
    write_reg(channel_reg(1, SCHED_REFRESH), 32'h3);
    refpb = asic_b.device.command_count.exists("REFpb") ? asic_b.device.command_count["REFpb"] : 0;
    clear_programs();
    load_marches(1, 8'h0F, 32);
    load_all(2'b10, 8'h0F);
    run_and_wait(2'b10, 8'h0F, 300);
    check_clean(1, 8'h0F);
    check(asic_b.device.command_count.exists("REFpb") && asic_b.device.command_count["REFpb"] > refpb + 4,
          "per-bank refreshes reach the device");
    write_reg(channel_reg(1, SCHED_REFRESH), 32'h1);
    write_reg(channel_reg(1, SCHED_TREFI), 32'd1900);

    // a write data offset of 20 slots
    write_reg(channel_reg(1, SCHED_WRITE_OFFSET), 32'd20);
    asic_b.write_offset = 20;
    clear_programs();
    load_marches(1, 8'h0F, 16);
    load_all(2'b10, 8'h0F);
    run_and_wait(2'b10, 8'h0F, 300);
    check_clean(1, 8'h0F);
    write_reg(channel_reg(1, SCHED_WRITE_OFFSET), 32'd61);
    asic_b.write_offset = 61;
    check_models();
  endtask

  // Stops or restarts one reference at a low level, so no clock edge is cut
  task automatic stop_reference(input string which, input bit stopped);
    @(negedge ref_clk);
    if (which == "eng") stop_ref_eng = stopped;
    else                stop_ref_sdr = stopped;
  endtask

  // Every read of a faulty column fails hard at once with a retry limit of
  // 0, which fills the log quickly. Returns the records handed to the log.
  task automatic fill_log(input int columns, input burst_data_t fault, output logic [31:0] handed);
    logic [31:0] values [string];
    logic [31:0] dropped, count;
    realtime     limit;
    write_reg(channel_reg(0, RETRY_LIMIT), 32'd0);
    march(0, 0, BG_CHECKER, 4'd5, 14'd3, columns);
    load_thread(0, 0);
    for (int col = 0; col < columns; col++) asic_a.device.add_cell_fault(4'd5, 14'd3, 7'(col), fault);
    run_and_wait(2'b01, 8'h01, 300);
    write_reg(channel_reg(0, RETRY_LIMIT), 32'd3);
    counters(0, values);
    check(values["hard_fails"] == 2 * columns && values["retries"] == 0,
          $sformatf("%0d hard failures without retry", values["hard_fails"]));
    read_value(channel_reg(0, CMP_DROPPED), dropped);
    limit = $realtime + 200.0e6;
    do begin
      #2000000;
      read_value(REG_LOG_RECEIVED, handed);
      read_value(REG_LOG_COUNT, count);
    end while ((count != handed || handed + dropped + values["log_drops"] != values["hard_fails"]) &&
               $realtime < limit);
    check(count == handed && handed + dropped + values["log_drops"] == values["hard_fails"],
          $sformatf("%0d records in the log, %0d handed over, %0d dropped, %0d log drops", count,
                    handed, dropped, values["log_drops"]));
  endtask

  // log_read_reset: a log read in progress meets a clk_sdr reset
  task automatic test_log_read_reset();
    localparam int COLUMNS = 48;
    logic [31:0]  count, received, taken, refused, lost;
    byte unsigned command [$];
    byte unsigned reply [$];
    byte unsigned body [$];
    fail_record_t record;
    burst_data_t  fault = 256'h3;
    bit           ok, timed_out, padding_seen;
    int           granted, whole, padded, torn, other, field_errors, last_sequence;
    bring_up();
    wait_log_ready();
    fill_log(COLUMNS, fault, count);

    usb.host_reading = 1'b0;
    command = '{8'h03, count[7:0], count[15:8]};
    usb.send(command);
    #40000000;
    stop_reference("sdr", 1'b1);
    #10000000;
    stop_reference("sdr", 1'b0);
    usb.host_reading = 1'b1;
    host_reply(4, reply, ok);
    granted = ok ? {reply[3], reply[2]} : 0;
    check(ok && reply[0] == 8'h83 && reply[1] == 8'h00 && granted == count,
          $sformatf("log read granted %0d of %0d records before the reset", granted, count));

    // Each record is whole, or all zero bytes once the log has gone down
    whole = 0;
    padded = 0;
    torn = 0;
    other = 0;
    field_errors = 0;
    last_sequence = -1;
    padding_seen = 1'b0;
    for (int r = 0; r < granted; r++) begin
      int   zeros = 0;
      logic fields;
      usb.receive(64, body, 400000, timed_out);
      if (timed_out) begin
        check(1'b0, $sformatf("record %0d of the interrupted read did not arrive", r));
        break;
      end
      foreach (body[i]) if (body[i] == 8'h00) zeros++;
      for (int w = 0; w < 16; w++)
        record[w] = {body[4*w+3], body[4*w+2], body[4*w+1], body[4*w]};
      if (zeros == 64) begin
        padded++;
        padding_seen = 1'b1;
        continue;
      end
      if (record[0][31:24] != REC_MAGIC || padding_seen) begin
        other++;
        continue;
      end

      // fields of a hard failure on its first attempt
      fields = record[0][23] == 1'b0 && record[0][22:20] == 3'd0 && record[0][19:16] == 4'd1 &&
               record[0][15:12] == REC_FAIL_HARD && record[0][FLAG_DATA] &&
               int'(record[2][31:16]) > last_sequence && record[3][31:28] == 4'd5 &&
               record[3][27:12] == 16'd3 && record[3][11:4] < 8'(COLUMNS) &&
               record[3][3:0] == 4'(OP_RD) && record[15][8:0] == 9'd0;
      if (fields) begin
        // the detail may be absent, but never partly
        logic detail, none;
        detail = record[15][31:16] == 16'd2;
        none   = record[15][31:16] == 16'd0;
        for (int w = 0; w < 8; w++) begin
          detail &= record[4 + w] == link_data_word(fault, w);
          none   &= record[4 + w] == '0;
        end
        fields = detail || none;
      end
      last_sequence = int'(record[2][31:16]);
      if (!fields && record[3] == '0 && record[15] == '0) torn++;
      else if (!fields) field_errors++;
      else whole++;
      if (!fields)
        $display("record %0d: %h %h %h %h data %h %h bits %h", r, record[0], record[1], record[2],
                 record[3], record[4], record[5], record[15]);
    end
    $display("interrupted log read: %0d whole, %0d torn, %0d padded, %0d other", whole, torn, padded, other);
    check(whole > 0 && padded > 0 && other == 0 && whole + torn + padded == granted,
          "the interrupted read sends records, then records of zero bytes");
    check(field_errors == 0, $sformatf("record fields of hard failures, %0d records wrong", field_errors));
    check(torn == 0, $sformatf("%0d records cut short with the magic of a whole record", torn));

    wait_log_ready();
    for (int c = 0; c < 2; c++) begin
      read_value(REG_LOG_RECEIVED + 20'(4 * c), received);
      read_value(REG_LOG_RECEIVED + 20'(4 * c + 1), refused);
      read_value(REG_LOG_RECEIVED + 20'(4 * c + 2), taken);
      read_value(REG_LOG_RECEIVED + 20'(4 * c + 3), lost);
      check(received == taken + refused + lost && (c == 1 || (received == count && lost > 0)),
            $sformatf("channel %0d received %0d = taken %0d + refused %0d + lost %0d", c, received,
                      taken, refused, lost));
    end
    expect_reg(REG_LOG_COUNT, 32'h0, "the clk_sdr reset emptied the log");
    check_models();
  endtask

  // reference_loss: a PLL that loses its reference holds its domain in reset
  task automatic test_reference_loss();
    logic [31:0]  word, value;
    byte unsigned command [$];
    byte unsigned reply [$];
    byte unsigned status;
    fail_record_t records [$];
    bit           ok, reached;
    bring_up();
    wait_log_ready();

    // status word and unknown codes
    status_word(word);
    check(word[1:0] == 2'b11 && word[2] == 1'b0 && word[15:8] == 8'd0 && word[23:16] == 8'd0 &&
          word[31:24] == 8'h01, $sformatf("status word %h after bring-up", word));
    command = '{8'h00, 8'h07};
    raw_command(command, 2, reply, ok);
    check(ok && reply[0] == 8'hFF && reply[1] == 8'h04, "code 0x07 is answered with 0xFF, 0x04");
    command = '{8'hC3};
    raw_command(command, 2, reply, ok);
    check(ok && reply[0] == 8'hFF && reply[1] == 8'h04, "code 0xC3 is answered with 0xFF, 0x04");
    command = '{8'h00, 8'h00, 8'h05};
    raw_command(command, 6, reply, ok);
    word = {reply[5], reply[4], reply[3], reply[2]};
    check(ok && reply[0] == 8'h85 && word[15:8] == 8'd2, $sformatf("two unknown codes counted, %h", word));
    check(usb.from_fpga.size() == 0, "no-operation bytes get no reply");

    // a log read while clk_sdr is in reset
    stop_reference("sdr", 1'b1);
    #5000000;
    status_word(word);
    check(word[1] == 1'b0 && word[0] == 1'b1, $sformatf("status word %h, log path down", word));
    log_read(4, records, status);
    check(status == 8'h03 && records.size() == 0, $sformatf("log read in reset, status %h", status));
    read_value(REG_LOG_STATUS, value);
    check(value[0] == 1'b0, $sformatf("LOG_STATUS %h, clk_sdr not running", value));
    read_value(REG_RESET_STATUS, value);
    check(value[1] && value[9], $sformatf("RESET_STATUS %h, clk_sdr in reset and seen", value));
    write_reg(REG_RESET_STATUS, 32'h200);
    read_value(REG_RESET_STATUS, value);
    check(value[1] && !value[9], $sformatf("RESET_STATUS %h after the clear", value));
    stop_reference("sdr", 1'b0);
    wait_log_ready();
    read_value(REG_RESET_STATUS, value);
    check(value[2:0] == 3'b000 && value[10:8] == 3'b000, $sformatf("RESET_STATUS %h after the release", value));
    log_read(4, records, status);
    check(status == 8'h00 && records.size() == 0, $sformatf("log read after the release, status %h", status));

    // An access in flight when the engine reference stops. The bridge has read
    // the last command byte once the part's queue is empty.
    write_reg(REG_SCRATCH, 32'h1357_9BDF);
    command = '{8'h02, 8'h00, 8'h30, 8'h00};
    usb.send(command);
    wait (usb.to_fpga.size() == 0);
    stop_reference("eng", 1'b1);
    host_reply(6, reply, ok);
    check(ok && reply[0] == 8'h82 && reply[1] == 8'h02 && {reply[5], reply[4], reply[3], reply[2]} == 32'h0,
          $sformatf("access in flight at the loss of clk_eng ends with status %h", reply[1]));

    // register accesses while clk_eng has no reference
    #5000000;
    reg_read(REG_SCRATCH, value, status);
    check(status == 8'h02 && value == 32'h0, $sformatf("read without clk_eng, status %h, data %h", status, value));
    reg_write(REG_SCRATCH, 32'h1, status);
    check(status == 8'h02, $sformatf("write without clk_eng, status %h", status));
    status_word(word);
    check(word[0] == 1'b0 && word[1] == 1'b1 && word[23:16] == 8'd3,
          $sformatf("status word %h, register path down, three replies with 0x02", word));
    stop_reference("eng", 1'b0);
    wait_state(0, STATE_IDLE, 300, reached);
    check(reached, "channel A back in IDLE after the engine reference returns");
    wait_state(1, STATE_IDLE, 100, reached);
    check(reached, "channel B back in IDLE");
    expect_reg(REG_SCRATCH, 32'h0, "SCRATCH cleared by the clk_eng reset");
    expect_reg(REG_BUS_TIMEOUTS, 32'h0, "BUS_TIMEOUTS restarted");
    expect_reg(channel_reg(0, CH_ISSUED), 32'h0, "channel counters restarted");
    status_word(word);
    check(word[1:0] == 2'b11, $sformatf("status word %h, both paths ready", word));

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

  // idle_word: the transmit link fills every free slot with IDLE_WORD
  localparam word_t SPEC_IDLE_WORD = 32'hC139_E7B2;

  task automatic test_idle_word();
    int total, idle;
    bring_up();
    #20000000;
    for (int c = 0; c < 2; c++) begin
      total = 0;
      idle  = 0;
      if (c == 0) begin
        foreach (asic_a.control_words[w]) begin
          total += asic_a.control_words[w];
          if (w == SPEC_IDLE_WORD) idle = asic_a.control_words[w];
          else if (asic_a.control_words[w] > 100) $display("channel A: word %h in %0d slots", w, asic_a.control_words[w]);
        end
      end else begin
        foreach (asic_b.control_words[w]) begin
          total += asic_b.control_words[w];
          if (w == SPEC_IDLE_WORD) idle = asic_b.control_words[w];
          else if (asic_b.control_words[w] > 100) $display("channel B: word %h in %0d slots", w, asic_b.control_words[w]);
        end
      end
      check(total > 1000 && idle > total / 2,
            $sformatf("channel %0d: %0d of %0d non-command slots carry IDLE_WORD %h", c, idle, total,
                      SPEC_IDLE_WORD));
    end
  endtask

  // train_failure: a failed eye training, then a recovery and a tap override
  task automatic test_train_failure();
    logic [31:0] value, failures, recoveries, taps_low, taps_high;
    bit          reached;
    realtime     limit;
    bring_up();
    read_value(channel_reg(0, LINK_RECOVERIES), recoveries);
    read_value(channel_reg(0, LINK_STATUS), value);
    check(value[19:16] == 4'd10, $sformatf("link STATUS %h shows step 10, UP", value));

    // the ASIC ignores LINK_RX_TRAIN_START, so every training fails
    asic_a.answer_training = 1'b0;
    write_reg(channel_reg(0, LINK_CONTROL), 32'h3);
    limit = $realtime + 150.0e6;
    do begin
      #5000000;
      read_value(channel_reg(0, 'h10C), failures);
    end while (failures < 2 && $realtime < limit);
    check(failures >= 2, $sformatf("TRAIN_FAILURES %0d while the ASIC sends no training", failures));
    read_value(channel_reg(0, LINK_STATUS), value);
    check(value[0] == 1'b0, $sformatf("link STATUS %h, link down", value));
    read_value(channel_reg(0, CH_STATUS), value);
    check(value[2:0] == 3'd0, $sformatf("channel A STATUS %h in QUIET", value));

    // channel B runs a clean test meanwhile
    load_marches(1, 8'h03, 8);
    load_all(2'b10, 8'h03);
    run_and_wait(2'b10, 8'h03, 200);
    check_clean(1, 8'h03);

    // training answered again, the link comes up by itself
    asic_a.answer_training = 1'b1;
    wait_state(0, STATE_IDLE, 300, reached);
    check(reached, "channel A reaches IDLE once training is answered");
    read_value(channel_reg(0, LINK_STATUS), value);
    check(value[5:0] == 6'h3F, $sformatf("link STATUS %h after the recovery", value));
    expect_reg(channel_reg(0, LINK_RECOVERIES), recoveries + 1, "RECOVERIES counts the one rise");
    write_expect(channel_reg(0, 'h10C), 32'h0, 32'h0, "TRAIN_FAILURES");

    // the trained taps as an override replace the sweep at the next training
    read_value(channel_reg(0, LINK_TAPS_LOW), taps_low);
    read_value(channel_reg(0, LINK_TAPS_HIGH), taps_high);
    write_reg(channel_reg(0, LINK_OVERRIDE_LOW), taps_low);
    write_reg(channel_reg(0, LINK_OVERRIDE_HIGH), taps_high);
    write_reg(channel_reg(0, LINK_CONTROL), 32'h5);
    expect_reg(channel_reg(0, LINK_CONTROL), 32'h5, "link CONTROL with the override enabled");
    write_reg(channel_reg(0, LINK_CONTROL), 32'h7);
    wait_state(0, STATE_IDLE, 300, reached);
    check(reached, "channel A reaches IDLE with the override taps");
    expect_reg(channel_reg(0, LINK_TAPS_LOW), taps_low, "TAPS_LOW after the override");
    expect_reg(channel_reg(0, LINK_TAPS_HIGH), taps_high, "TAPS_HIGH after the override");
    write_reg(channel_reg(0, LINK_CONTROL), 32'h1);

    clear_programs();
    load_marches(0, 8'h03, 8);
    load_all(2'b01, 8'h03);
    run_and_wait(2'b01, 8'h03, 200);
    check_clean(0, 8'h03);
    expect_reg(channel_reg(1, CH_ABORTS), 32'h0, "channel B never aborted");
    check_models();
  endtask

  // compare_settings: DQ_MASK, the compare enables and DBI turned off
  task automatic mask_case(input logic [31:0] enable, input logic [31:0] mask, input burst_data_t fault,
                           input int row, output logic [31:0] values [string]);
    clear_programs();
    march(0, 0, BG_CHECKER, 4'd7, 14'(row), 8);
    load_thread(0, 0);
    asic_a.device.add_cell_fault(4'd7, 14'(row), 7'd3, fault);
    write_reg(channel_reg(0, CMP_ENABLE), enable);
    write_reg(channel_reg(0, CMP_DQ_MASK), mask);
    for (int a = 'h402; a <= 'h406; a++) write_reg(channel_reg(0, a), 32'h0);
    for (int a = 'h502; a <= 'h507; a++) write_reg(channel_reg(0, a), 32'h0);
    run_and_wait(2'b01, 8'h01, 200);
    counters(0, values);
  endtask

  task automatic test_compare_settings();
    logic [31:0]  values [string];
    logic [31:0]  value;
    burst_data_t  fault = 256'h1;
    fail_record_t record;
    bring_up();
    wait_log_ready();

    // DQ0 fails at UI0 of column 3, read twice by the march. DBI compare is
    // off, so a DBI bit that the fault flips does not fail the burst.
    mask_case(32'h5, 32'h0001, fault, 60, values);
    check(values["hard_fails"] == 0 && values["retries"] == 0, "DQ0 masked, no failure");
    expect_reg(channel_reg(0, 'h503), 32'h0, "DATA_FAILS with DQ0 masked");
    read_value(channel_reg(0, 'h404), value);
    check(value == 2, $sformatf("READ_EXPECT_ERRORS %0d, the two reads of column 3", value));

    mask_case(32'h4, 32'h0000, fault, 61, values);
    check(values["hard_fails"] == 0, "data compare off, no failure");
    expect_reg(channel_reg(0, 'h503), 32'h0, "DATA_FAILS with the data compare off");

    mask_case(32'h5, 32'h0002, fault, 62, values);
    check(values["hard_fails"] == 2, $sformatf("DQ1 masked, %0d hard failures on DQ0", values["hard_fails"]));
    expect_reg(channel_reg(0, 'h503), 32'd8, "DATA_FAILS, four attempts of two reads");
    expect_reg(channel_reg(0, 'h403), 32'h0, "READ_EDC_ERRORS, the device sends a matching EDC");
    wait_log_ready();
    drain_log();
    check(count_records(0, REC_FAIL_HARD) == 2, "two REC_FAIL_HARD records");
    foreach (log_records[0][i]) begin
      record = log_records[0][i];
      check(record[0][FLAG_DATA] && !record[0][FLAG_DBI] && !record[0][FLAG_EDC] &&
            record[3][31:28] == 4'd7 && record[3][27:12] == 16'd62 && record[3][11:4] == 8'd3 &&
            record[3][3:0] == 4'(OP_RD) && record[4] == 32'h1 && record[15][31:16] == 16'd1,
            $sformatf("record %h %h %h names column 3, DQ0 and one failing bit", record[0], record[3],
                      record[4]));
    end
    write_reg(channel_reg(0, CMP_ENABLE), 32'h7);
    write_reg(channel_reg(0, CMP_DQ_MASK), 32'h0);

    // DBI off in the image and in the device
    write_reg(channel_reg(0, EDC_DBI), 32'h0);
    asic_a.device.dbi_write = 1'b0;
    asic_a.device.dbi_read  = 1'b0;
    clear_programs();
    load_marches(0, 8'h0F, 16);
    load_all(2'b01, 8'h0F);
    run_and_wait(2'b01, 8'h0F, 200);
    check_clean(0, 8'h0F);
    write_reg(channel_reg(0, EDC_DBI), 32'h3);
    asic_a.device.dbi_write = 1'b1;
    asic_a.device.dbi_read  = 1'b1;
    check_models();
  endtask

  // loops: LOOP, NEXT, JUMP and PTR with the pattern backgrounds, and faults
  task automatic test_loops();
    thread_model t;
    logic [31:0] value;
    bit          reached;
    bring_up();

    // thread 0 writes two rows of four columns three times, then reads them
    t = threads[0][0];
    t.microcode[0] = op_addr(1'b0, pack_address(4'd8, 14'd5, 7'd0));
    t.microcode[1] = op_burst(1'b1, BG_PATTERN_COLUMN, 1'b0, 1'b1, 9'd1);
    t.microcode[2] = op_loop(1'b0, 16'd2, 9'd0);
    t.microcode[3] = op_addr(1'b0, pack_address(4'd8, 14'd5, 7'd0));
    t.microcode[4] = op_burst(1'b0, BG_PATTERN_COLUMN, 1'b0, 1'b1, 9'd4);
    t.microcode[5] = op_end();
    t.stride[0] = 25'd1;
    t.last[0]   = 16'd3;
    t.stride[1] = 25'(1 << 7);
    t.last[1]   = 16'd1;
    uses_pattern[0][0] = 1'b1;
    foreach (t.pattern[i]) t.pattern[i] = 32'(i) * 32'h9E37_79B1 ^ 32'h0F0F_3C3C;

    // Thread 1 writes six columns with the pointer stepping by 8, twice over,
    // jumps over a burst and reads them back descending with the pointer
    // stepping back by 8 (add 504 modulo 512).
    t = threads[0][1];
    t.microcode[0]  = op_addr(1'b0, pack_address(4'd9, 14'd7, 7'd0));
    t.microcode[1]  = op_ptr(1'b0, 9'd3);
    t.microcode[2]  = op_burst(1'b1, BG_PATTERN, 1'b1, 1'b0, 9'd0);
    t.microcode[3]  = op_ptr(1'b1, 9'd8);
    t.microcode[4]  = op_next(9'd2);
    t.microcode[5]  = op_loop(1'b1, 16'd1, 9'd0);
    t.microcode[6]  = op_jump(9'd8);
    t.microcode[7]  = op_burst(1'b1, BG_SOLID, 1'b0, 1'b0, 9'd0);
    t.microcode[8]  = op_addr(1'b1, pack_address(4'd9, 14'd7, 7'd5));
    t.microcode[9]  = op_ptr(1'b0, 9'd43);
    t.microcode[10] = op_burst(1'b0, BG_PATTERN, 1'b1, 1'b0, 9'd0);
    t.microcode[11] = op_ptr(1'b1, 9'd504);
    t.microcode[12] = op_next(9'd10);
    t.microcode[13] = op_end();
    t.stride[0] = 25'd1;
    t.last[0]   = 16'd5;
    uses_pattern[0][1] = 1'b1;
    foreach (t.pattern[i]) t.pattern[i] = 32'(i) * 32'h85EB_CA6B ^ 32'hA5A5_0001;

    // threads 2 and 3 fault on a background code of 12 and on opcode 0x9
    t = threads[0][2];
    t.microcode[0] = op_addr(1'b0, pack_address(4'd10, 14'd9, 7'd0));
    t.microcode[1] = op_burst(1'b1, BG_CHECKER, 1'b0, 1'b0, 9'd0);
    t.microcode[2] = {4'h1, 1'b0, 1'b1, 1'b0, 4'd12, 12'h000, 9'd0};
    t.microcode[3] = op_burst(1'b1, BG_CHECKER, 1'b1, 1'b0, 9'd0);
    t.microcode[4] = op_end();
    t = threads[0][3];
    t.microcode[0] = op_addr(1'b0, pack_address(4'd11, 14'd9, 7'd0));
    t.microcode[1] = 32'h9000_0000;
    t.microcode[2] = op_burst(1'b1, BG_CHECKER, 1'b0, 1'b0, 9'd0);
    t.microcode[3] = op_end();

    load_all(2'b01, 8'h0F);
    check(expected[0][0].size() == 32 && expected[0][1].size() == 18 && expected[0][2].size() == 1 &&
          expected[0][3].size() == 0 && threads[0][2].fault && threads[0][3].fault,
          $sformatf("reference bursts %0d, %0d, %0d, %0d", expected[0][0].size(), expected[0][1].size(),
                    expected[0][2].size(), expected[0][3].size()));
    run_and_wait(2'b01, 8'h0F, 300);
    check_clean(0, 8'h0F);
    for (int n = 0; n < 4; n++) begin
      read_value(thread_reg(0, n, 'h001), value);
      check(value[0] == 1'b0 && value[1] && value[2] == (n >= 2),
            $sformatf("thread %0d STATUS %h, done%s", n, value, n >= 2 ? " with a fault" : ""));
      expect_reg(thread_reg(0, n, 'h010), 32'(expected[0][n].size()), $sformatf("BURSTS of thread %0d", n));
    end
    expect_reg(thread_reg(0, 1, 'h015), 32'd507, "POINTER of thread 1 at the end, 3 less 8");
    expect_reg(thread_reg(0, 1, 'h014), {1'b1, 6'd0, pack_address(4'd9, 14'd7, 7'd5)}, "ORIGIN of thread 1");
    check_models();
  endtask

  // --------------------------------------------------------------------------
  // Returns after the quiet period
  // --------------------------------------------------------------------------
  localparam int      CMP_DATA_FAILS  = 'h503;
  localparam int      CMP_DBI_FAILS   = 'h504;
  localparam int      CMP_FRAME_ERRS  = 'h505;
  localparam realtime QUIET_PS        = 2.2e6;

  // Polls STATUS until the channel shows an abort, returns its time
  task automatic wait_abort(input int channel, input int limit_us, output realtime seen);
    logic [31:0] value;
    realtime     limit = $realtime + realtime'(limit_us) * 1.0e6;
    seen = 0;
    do begin
      read_value(channel_reg(channel, CH_STATUS), value);
      if (value[5]) begin
        seen = $realtime;
        return;
      end
      #200000;
    end while ($realtime < limit);
    check(1'b0, $sformatf("channel %0d aborts within %0d us", channel, limit_us));
  endtask

  // Channel A runs with its returns held back by the ASIC until the oldest
  // burst times out. With two_aborts a second test is aborted by a stopped
  // return clock, which toggles the generation bit back. The held frames
  // return in a later test, long after the quiet period.
  task automatic stale_case(input bit two_aborts);
    logic [31:0] values [string];
    logic [31:0] value, read_frames, edc_frames, edc_writes, data_fails, dbi_fails, frame_errors;
    bit          reached;
    int          positions [$];
    int          shared, bursts, stale_reads;
    realtime     aborted_at, released_at, oldest;
    logic        held_generation;
    bring_up();
    wait_log_ready();

    // first test, every return held, writes and reads in turn
    load_marches(0, 8'h03, 64);
    sweep(0, 2, 1'b0, 14'd200);
    sweep(0, 3, 1'b0, 14'd201);
    load_all(2'b01, 8'h0F);
    asic_a.hold_returns = 1'b1;
    start_channel(0, 8'h0F);
    wait_abort(0, 40, aborted_at);
    wait_state(0, STATE_IDLE, 300, reached);
    check(reached, "channel A recovers from the timeout");
    asic_a.hold_returns = 1'b0;
    check(asic_a.held.size() >= 16, $sformatf("%0d frames held back", asic_a.held.size()));
    held_generation = asic_a.held_tag(0)[TAG_BITS-1];
    foreach (asic_a.held[i])
      if (asic_a.held_tag(i)[TAG_BITS-1] != held_generation)
        check(1'b0, $sformatf("held frame %0d carries tag %h", i, asic_a.held_tag(i)));

    // second test, aborted by a stopped return clock
    if (two_aborts) begin
      clear_programs();
      load_marches(0, 8'h0F, 64);
      load_all(2'b01, 8'h0F);
      start_channel(0, 8'h0F);
      #5000000;
      fork asic_a.stop_return_clock(3000); join_none
      wait_abort(0, 20, aborted_at);
      wait_state(0, STATE_IDLE, 300, reached);
      check(reached, "channel A recovers from the clock loss");
    end

    // Last test. The held frames are released once bursts of the new test
    // are in flight at their tag indices, or with two aborts at another index.
    clear_programs();
    load_marches(0, 8'h0F, 32);
    load_all(2'b01, 8'h0F);
    bursts = expected_bursts(0, 8'h0F);
    for (int a = 'h402; a <= 'h406; a++) write_reg(channel_reg(0, a), 32'h0);
    for (int a = 'h502; a <= 'h507; a++) write_reg(channel_reg(0, a), 32'h0);
    start_channel(0, 8'h0F);
    released_at = $realtime + 20.0e6;
    shared = 0;
    while ($realtime < released_at) begin
      #50000;
      positions.delete();
      shared = 0;
      if (two_aborts) begin
        int last = -1;
        foreach (asic_a.held[i])
          if (asic_a.tag_in_flight(asic_a.held_tag(i))) shared++;
          else last = i;
        if (shared >= 2 && last >= 0) positions.push_back(last);
      end else begin
        for (int i = 0; i < 8; i++) begin
          positions.push_back(i);
          if (asic_a.tag_in_flight(asic_a.held_tag(i) ^ tag_t'(1 << (TAG_BITS - 1)))) shared++;
        end
      end
      if (positions.size() > 0 && (two_aborts || shared >= 4)) break;
    end
    released_at = $realtime;
    oldest = released_at;
    foreach (positions[i])
      if (asic_a.held[positions[i]].arrival < oldest) oldest = asic_a.held[positions[i]].arrival;
    check(positions.size() > 0 && (two_aborts ? shared >= 2 : shared >= 4),
          $sformatf("%0d held frames released, %0d tag indices shared with bursts in flight", positions.size(),
                    shared));
    check(released_at - aborted_at > QUIET_PS,
          $sformatf("frames released %0.2f us after the last abort, %0.2f us after their commands",
                    (released_at - aborted_at) / 1.0e6, (released_at - oldest) / 1.0e6));
    stale_reads = 0;
    foreach (positions[i]) begin
      $display("released frame with tag %h, kind %h", asic_a.held_tag(positions[i]),
               asic_a.held[positions[i]].words[0][31:28]);
      if (asic_a.held[positions[i]].words[0][31:28] == KIND_HDR_READ) stale_reads++;
    end
    read_value(channel_reg(0, CH_STATUS), value);
    check(value[2:0] == 3'(STATE_RUN), $sformatf("channel A STATUS %h in RUN before the release", value));
    asic_a.release_held(positions);

    if (!two_aborts) begin
      // the stale frames change nothing
      #1000000;
      read_value(channel_reg(0, CH_STATUS), value);
      check(value[2:0] == 3'(STATE_RUN) && !value[5],
            $sformatf("channel A STATUS %h in RUN after the release", value));
      wait_state(0, STATE_IDLE, 300, reached);
      check(reached, "channel A ends the test");
      counters(0, values);
      check(values["issued"] == bursts && values["reads"] + values["writes"] == bursts,
            $sformatf("ISSUED %0d, READS %0d, WRITES %0d of %0d bursts", values["issued"], values["reads"],
                      values["writes"], bursts));
      check(values["retries"] == 0 && values["hard_fails"] == 0 && values["pass_retry"] == 0 &&
            values["no_retry"] == 0 && values["aborts"] == 0 && values["log_drops"] == 0,
            "no retry, failure, abort or drop counted");
      check(memory_mismatches(0, 8'h0F) == 0, "channel A device contents bit-exact");

      // The EDC counters take every frame that reaches the check path, so
      // they may count the stale frames. The compare must not see them.
      read_value(channel_reg(0, EDC_READ_FRAMES), edc_frames);
      read_value(channel_reg(0, EDC_WRITE_FRAMES), edc_writes);
      read_value(channel_reg(0, CMP_READ_FRAMES), read_frames);
      read_value(channel_reg(0, CMP_DATA_FAILS), data_fails);
      read_value(channel_reg(0, CMP_DBI_FAILS), dbi_fails);
      read_value(channel_reg(0, CMP_FRAME_ERRS), frame_errors);
      check(edc_frames >= values["reads"] && edc_frames <= values["reads"] + stale_reads &&
            edc_writes >= values["writes"] &&
            edc_writes <= values["writes"] + positions.size() - stale_reads,
            $sformatf("EDC READ_FRAMES %0d and WRITE_FRAMES %0d, %0d and %0d stale frames sent", edc_frames,
                      edc_writes, stale_reads, positions.size() - stale_reads));
      check(read_frames == values["reads"] && data_fails == 0 && dbi_fails == 0 && frame_errors == 0,
            $sformatf("compare READ_FRAMES %0d, DATA_FAILS %0d, DBI_FAILS %0d, FRAME_ERRORS %0d",
                      read_frames, data_fails, dbi_fails, frame_errors));
      expect_reg(channel_reg(0, CMP_RECORDS), 32'h0, "compare RECORDS");
      wait_log_ready();
      drain_log();
      show_records(0);
      check(log_records[0].size() == 1 && count_records(0, REC_ABORT) == 1 && abort_flags(0)[FLAG_TIMEOUT],
            "one record on channel A, the abort of the first test with flag 10");
    end else begin
      // A return of the current generation at an index other than the
      // oldest attempt's aborts the channel with flag 9.
      wait_abort(0, 20, aborted_at);
      wait_state(0, STATE_IDLE, 300, reached);
      check(reached, "channel A recovers from the third abort");
      counters(0, values);
      check(values["aborts"] == 1 && values["retries"] == 0 && values["hard_fails"] == 0 &&
            values["pass_retry"] == 0 && values["no_retry"] == 0,
            "one abort and no retry or failure in the last test");
      wait_log_ready();
      drain_log();
      show_records(0);
      check(log_records[0].size() == 3 && count_records(0, REC_ABORT) == 3,
            "three records on channel A, all of them aborts");
      if (log_records[0].size() == 3)
        check(log_records[0][0][0][FLAG_TIMEOUT] && log_records[0][1][0][FLAG_CLOCK] &&
              log_records[0][2][0][FLAG_ALIGN],
              $sformatf("abort flags %h, %h, %h", log_records[0][0][0][11:0], log_records[0][1][0][11:0],
                        log_records[0][2][0][11:0]));

      // the channel runs a clean test afterwards
      clear_programs();
      load_marches(0, 8'h03, 8);
      load_all(2'b01, 8'h03);
      run_and_wait(2'b01, 8'h03, 200);
      check_clean(0, 8'h03);
    end
    check(asic_a.frames_released == positions.size(), $sformatf("%0d frames released", asic_a.frames_released));
    check(log_records[1].size() == 0, "no record on channel B");
    check_models();
  endtask

  // --------------------------------------------------------------------------
  // Returns with a tag other than the oldest attempt's
  // --------------------------------------------------------------------------
  localparam logic [TAG_INDEX_BITS-1:0] STRAY_INDEX    = 6'h2D;
  localparam int                        STRAY_FIRST_PS = -260000;
  localparam int                        STRAY_STEP_PS  = 5000;
  localparam int                        STRAY_PHASES   = 64;

  // Entries and result of the stray read frame on channel B, and whether an
  // attempt is on the link when retry control takes that result
  bit      stray_watch = 1'b0;
  tag_t    stray_tag;
  int      stray_kept, stray_dropped;
  bit      stray_result, stray_matched, stray_head;
  realtime stray_run_at, stray_head_at, stray_result_at;

  always @(negedge dut.clk_eng)
    if (stray_watch) begin
      if (dut.g_channel[1].u_engine.rx_valid && dut.g_channel[1].u_engine.rx_entry.kind == RXK_READ &&
          dut.g_channel[1].u_engine.rx_entry.tag == stray_tag) begin
        if (dut.g_channel[1].u_engine.return_enable) stray_kept++;
        else                                         stray_dropped++;
      end
      if (dut.g_channel[1].u_engine.return_enable && stray_run_at == 0) stray_run_at = $realtime;
      if (dut.g_channel[1].u_engine.issue_path.head_valid && stray_head_at == 0) stray_head_at = $realtime;

      // retry control holds the result one cycle after the check path gives it
      if (stray_matched) begin
        stray_head    = dut.g_channel[1].u_engine.issue_path.head_valid;
        stray_matched = 1'b0;
      end
      if (dut.g_channel[1].u_engine.result_valid && dut.g_channel[1].u_engine.return_enable &&
          dut.g_channel[1].u_engine.result.tag == stray_tag && !stray_result) begin
        stray_result    = 1'b1;
        stray_matched   = 1'b1;
        stray_result_at = $realtime;
      end
    end

  // Tag of the first or the latest RD or WR in channel B's command log from entry `from` on
  function automatic logic command_tag(input int from, input bit latest, output tag_t tag);
    for (int n = 0; n < asic_b.command_log.size() - from; n++) begin
      int   i  = latest ? asic_b.command_log.size() - 1 - n : from + n;
      op_t  op = cmd_op(asic_b.command_log[i].word);
      if (op == OP_RD || op == OP_WR) begin
        tag = cmd_tag(asic_b.command_log[i].word);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic index_issued(input logic [TAG_INDEX_BITS-1:0] index);
    foreach (asic_b.command_log[i]) begin
      op_t  op  = cmd_op(asic_b.command_log[i].word);
      tag_t tag = cmd_tag(asic_b.command_log[i].word);
      if ((op == OP_RD || op == OP_WR) && tag[TAG_INDEX_BITS-1:0] == index) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic [TAG_INDEX_BITS-1:0] highest_index();
    logic [TAG_INDEX_BITS-1:0] highest = '0;
    foreach (asic_b.command_log[i]) begin
      op_t  op  = cmd_op(asic_b.command_log[i].word);
      tag_t tag = cmd_tag(asic_b.command_log[i].word);
      if ((op == OP_RD || op == OP_WR) && tag[TAG_INDEX_BITS-1:0] > highest) highest = tag[TAG_INDEX_BITS-1:0];
    end
    return highest;
  endfunction

  // Waits until channel B has sent `frames` more return frames and has another queued
  task automatic wait_frames(input int frames, input bit write, output bit found);
    int      target = asic_b.frames_sent + frames;
    realtime limit  = $realtime + 20.0e6;
    found = 1'b0;
    while (!found && $realtime < limit) begin
      #2000;
      found = asic_b.frames_sent >= target && asic_b.returns.size() > 0 && (!write || asic_b.returns[0].write);
    end
  endtask

  // Channel B runs a march on one thread. A return frame with a valid header
  // and an index never issued first replaces the oldest attempt's write-EDC
  // frame, then, with the other generation bit, goes ahead of the oldest
  // attempt's frame. Last, a read frame with an issued index is sent across a
  // trigger start, so its first entries are dropped before the test and the
  // rest are taken in it. The sweep moves the frame against the trigger edge
  // until the whole frame is taken.
  task automatic test_stray_return();
    logic [31:0] values [string];
    logic [31:0] status, retries, frame_errors;
    logic [TAG_INDEX_BITS-1:0] index;
    tag_t        own, stray, first, last;
    bit          found, write, reached, generation, first_seen;
    int          bursts, from, aborts_expected, whole, partial, hits, phases, offset;
    string       rule, rule_idle, seen, first_text;
    thread_model t;
    bring_up();
    wait_log_ready();

    // one thread marches over 12 columns
    clear_programs();
    march(1, 0, BG_CHECKER, 4'd3, 14'd300, 12);
    load_all(2'b10, 8'h01);
    bursts = expected_bursts(1, 8'h01);
    aborts_expected = 0;

    // Stray in place of the oldest write-EDC frame
    from = asic_b.command_log.size();
    start_channel(1, 8'h01);
    wait_frames(6, 1'b1, found);
    if (found) begin
      own   = asic_b.returns[0].words[0][27:21];
      stray = {own[TAG_BITS-1], STRAY_INDEX};
      found = asic_b.retag_next(stray, own, write);
    end
    check(found && write, $sformatf("write-EDC frame of tag %h sent with tag %h", own, stray));
    wait_state(1, STATE_IDLE, 300, reached);
    check(reached, "channel B returns to IDLE after the first stray frame");
    read_value(channel_reg(1, CH_STATUS), status);
    counters(1, values);
    check(!index_issued(STRAY_INDEX), $sformatf("index %h not issued on channel B since reset", STRAY_INDEX));
    rule = "Interface, section 5.2: a valid header with an index never issued aborts with flag 9";
    seen = $sformatf("STATUS %h (aborted %b, flags %h), ABORTS %0d, RETRIES %0d, HARD_FAILS %0d, PASS_RETRY %0d",
                     status, status[5], status[27:16], values["aborts"], values["retries"], values["hard_fails"],
                     values["pass_retry"]);
    check(status[5] && status[27:16] == 12'(1 << FLAG_ALIGN) && values["aborts"] == 1 && values["retries"] == 0 &&
          values["hard_fails"] == 0 && values["pass_retry"] == 0,
          $sformatf("%s; tag %h in place of the oldest attempt, WR tag %h; seen %s", rule, stray, own, seen));
    aborts_expected++;
    if (command_tag(from, 1'b1, last)) generation = last[TAG_BITS-1];
    generation ^= status[5];

    // Stray of the other generation ahead of the oldest attempt's frame
    from = asic_b.command_log.size();
    start_channel(1, 8'h01);
    wait_frames(6, 1'b0, found);
    if (found) begin
      own   = asic_b.returns[0].words[0][27:21];
      stray = {!own[TAG_BITS-1], STRAY_INDEX};
      found = asic_b.copy_ahead(stray, own);
    end
    check(found, $sformatf("frame of tag %h sent ahead of the frame of tag %h", stray, own));
    wait_state(1, STATE_IDLE, 300, reached);
    check(reached, "channel B returns to IDLE after the second stray frame");
    read_value(channel_reg(1, CH_STATUS), status);
    counters(1, values);
    check(!index_issued(STRAY_INDEX), $sformatf("index %h not issued on channel B since reset", STRAY_INDEX));
    rule = "Interface, section 5.2: a return with the other generation bit is discarded";
    seen = $sformatf("STATUS %h (aborted %b, flags %h), ABORTS %0d, RETRIES %0d, HARD_FAILS %0d, ISSUED %0d of %0d",
                     status, status[5], status[27:16], values["aborts"], values["retries"], values["hard_fails"],
                     values["issued"], bursts);
    check(!status[5] && values["aborts"] == 0 && values["retries"] == 0 && values["hard_fails"] == 0 &&
          values["pass_retry"] == 0 && values["issued"] == bursts,
          $sformatf("%s; tag %h ahead of the oldest attempt, tag %h; seen %s", rule, stray, own, seen));
    check(memory_mismatches(1, 8'h01) == 0, "channel B device contents bit-exact after the discarded return");
    if (command_tag(from, 1'b1, last)) generation = last[TAG_BITS-1];
    generation ^= status[5];

    // One write of thread 1 for each trigger start
    clear_programs();
    t = threads[1][1];
    t.microcode[0] = op_addr(1'b0, pack_address(4'd5, 14'd310, 7'd0));
    t.microcode[1] = op_burst(1'b1, BG_CHECKER, 1'b0, 1'b0, 9'd0);
    t.microcode[2] = op_end();
    load_thread(1, 1);
    write_reg(channel_reg(1, CH_THREADS), 32'h02);
    write_reg(REG_TRIGGER_CONTROL, 32'h0008_0000);
    index = highest_index();
    check(index != '0, $sformatf("index %h issued on channel B, the highest so far", index));

    rule      = "Interface, section 5.2: a read frame with a valid header and another tag aborts with flag 9";
    rule_idle = "Interface, section 5.2: a return received wholly in IDLE is discarded";
    whole     = 0;
    partial   = 0;
    hits      = 0;
    phases    = 0;
    for (int p = 0; p < STRAY_PHASES && whole < 2; p++) begin
      offset = STRAY_FIRST_PS + p * STRAY_STEP_PS;

      // The thread offers its write ahead of the start
      write_reg(channel_reg(1, CH_CONTROL), 32'h8);
      write_reg(channel_reg(1, CMP_FRAME_ERRS), 32'h0);
      write_reg(thread_reg(1, 1, 'h000), 32'h1);
      write_reg(channel_reg(1, CH_CONTROL), 32'h4);

      // stray frame and trigger edge, offset apart
      from            = asic_b.command_log.size();
      stray           = {generation, index};
      stray_tag       = stray;
      stray_kept      = 0;
      stray_dropped   = 0;
      stray_result    = 1'b0;
      stray_matched   = 1'b0;
      stray_head      = 1'b0;
      stray_run_at    = 0;
      stray_head_at   = 0;
      stray_result_at = 0;
      stray_watch     = 1'b1;
      @(posedge dut.clk_eng);
      #1000;
      if (offset < 0) begin
        asic_b.send_read_frame(stray);
        #(longint'(-offset));
        trig_in[1] = 1'b1;
      end else begin
        trig_in[1] = 1'b1;
        #(longint'(offset));
        asic_b.send_read_frame(stray);
      end
      #30000;
      trig_in[1] = 1'b0;
      #3000000;
      wait_state(1, STATE_IDLE, 300, reached);
      stray_watch = 1'b0;
      check(reached, $sformatf("stray at %0d ns: channel B returns to IDLE", offset / 1000));
      read_value(channel_reg(1, CH_STATUS), status);
      read_value(channel_reg(1, CH_RETRIES), retries);
      read_value(channel_reg(1, CMP_FRAME_ERRS), frame_errors);
      first_seen = command_tag(from, 1'b0, first);
      first_text = first_seen ? $sformatf("tag %h", first) : "none";
      phases++;

      $display("stray at %0d ns: result %0.1f ns and first attempt on the link %0.1f ns after the start",
               offset / 1000, stray_result ? (stray_result_at - stray_run_at) / 1000.0 : -1.0,
               stray_head_at != 0 ? (stray_head_at - stray_run_at) / 1000.0 : -1.0);
      check(stray_kept + stray_dropped == 5 && (stray_kept > 0 || first_seen) &&
            (!first_seen || (first[TAG_BITS-1] == generation && first[TAG_INDEX_BITS-1:0] != index)),
            $sformatf("stray at %0d ns: %0d entries taken and %0d dropped of tag %h, first burst of the test %s",
                      offset / 1000, stray_kept, stray_dropped, stray, first_text));
      if (p == 0)
        check(stray_kept == 0, "the sweep begins with the stray frame dropped whole before the start");

      seen = $sformatf("STATUS %h (aborted %b, flags %h), RETRIES %0d, FRAME_ERRORS %0d", status, status[5],
                       status[27:16], retries, frame_errors);
      if (stray_kept == 0) begin
        whole = 0;
        check(!status[5] && retries == 0,
              $sformatf("%s; stray at %0d ns, tag %h; seen %s", rule_idle, offset / 1000, stray, seen));
      end else begin
        whole = stray_kept == 5 ? whole + 1 : 0;
        if (stray_kept < 5) partial++;
        if (stray_kept < 5 && stray_head) hits++;
        aborts_expected++;
        check(status[5] && status[27:16] == 12'(1 << FLAG_ALIGN) && retries == 0,
              $sformatf("%s; stray at %0d ns, tag %h, %0d of 5 entries taken, %s on the link; seen %s", rule,
                        offset / 1000, stray, stray_kept, stray_head ? $sformatf("oldest attempt %s", first_text)
                                                                      : "no attempt", seen));
      end

      if (command_tag(from, 1'b1, last)) generation = last[TAG_BITS-1];
      generation ^= status[5];
    end
    check(whole >= 2, $sformatf("the sweep ends with the stray frame taken whole, after %0d phases", phases));
    check(partial > 0, $sformatf("%0d of %0d phases took the stray frame in part", partial, phases));
    $display("%0d of %0d phases took the stray frame in part while an attempt was on the link", hits, phases);

    // one abort record with flag 9 for each abort
    wait_log_ready();
    drain_log();
    show_records(1);
    check(log_records[1].size() == aborts_expected && count_records(1, REC_ABORT) == aborts_expected &&
          abort_flags(1) == 12'(1 << FLAG_ALIGN),
          $sformatf("channel B logs %0d records, %0d aborts with flags %h; %0d aborts with flag 9 expected",
                    log_records[1].size(), count_records(1, REC_ABORT), abort_flags(1), aborts_expected));
    check(log_records[0].size() == 0, "no record on channel A");
    check_models();
  endtask

  // --------------------------------------------------------------------------
  // Threads and channels stopped in mid-traffic
  // --------------------------------------------------------------------------
  localparam int EDC_READ_ERRORS  = 'h403;
  localparam int EDC_WRITE_ERRORS = 'h406;
  localparam int STOP_COLUMNS     = 32;
  localparam int STOP_ROUNDS      = 10;

  // A flushed thread must not raise req_valid again until it is started
  bit watch_stopped [2][8];
  int offers_after_stop [2][8];

  for (genvar ch = 0; ch < 2; ch++) begin : g_stop_watch
    always @(posedge dut.clk_eng)
      for (int t = 0; t < 8; t++)
        if (watch_stopped[ch][t] && dut.g_channel[ch].u_engine.req_valid[t])
          offers_after_stop[ch][t]++;
  end

  function automatic void stop_marches(input int channel, input logic [13:0] row);
    background_t choice [4] = '{BG_PRBS, BG_CHECKER, BG_ADDRESS, BG_WALK_ZEROS};
    for (int t = 0; t < 4; t++)
      march(channel, t, choice[(t + channel) % 4], 4'(2 * t + channel), row + 14'(t), STOP_COLUMNS);
  endfunction

  task automatic clear_check_counters(input int channel);
    for (int a = 'h402; a <= 'h406; a++) write_reg(channel_reg(channel, a), 32'h0);
    for (int a = 'h502; a <= 'h507; a++) write_reg(channel_reg(channel, a), 32'h0);
  endtask

  // Flushes one thread through its own CONTROL register and returns the
  // bursts it had handed over by then
  task automatic stop_thread(input int channel, input int thread, output int taken);
    logic [31:0] value;
    write_reg(thread_reg(channel, thread, 'h000), 32'h2);
    watch_stopped[channel][thread] = 1'b1;
    read_value(thread_reg(channel, thread, 'h010), value);
    taken = int'(value);
    check(taken > 0 && taken < expected[channel][thread].size(),
          $sformatf("channel %0d thread %0d stopped after %0d of %0d bursts", channel, thread, taken,
                    expected[channel][thread].size()));
    read_value(thread_reg(channel, thread, 'h001), value);
    check(value[1:0] == 2'b00, $sformatf("channel %0d thread %0d neither busy nor done after its flush, STATUS %h",
                                         channel, thread, value));
  endtask

  // Checks a channel in IDLE whose thread t handed over its first taken[t]
  // bursts: counters, check counters, device contents, records elsewhere
  task automatic check_taken(input int channel, input int taken [4], input string what);
    logic [31:0]  values [string];
    logic [31:0]  value;
    burst_data_t  image [bit [24:0]];
    ref_burst_t   handed [$];
    int           bursts, reads, writes, errors;

    bursts = 0; reads = 0; writes = 0; errors = 0;
    for (int t = 0; t < 4; t++) begin
      handed.delete();
      for (int i = 0; i < taken[t]; i++) begin
        handed.push_back(expected[channel][t][i]);
        if (expected[channel][t][i].write) writes++; else reads++;
      end
      bursts += taken[t];
      void'(apply(image, handed, '0));
      read_value(thread_reg(channel, t, 'h010), value);
      check(int'(value) == taken[t], $sformatf("%s: thread %0d BURSTS %0d, %0d expected", what, t, value, taken[t]));
      read_value(thread_reg(channel, t, 'h001), value);
      check(value[0] == 1'b0, $sformatf("%s: thread %0d not busy, STATUS %h", what, t, value));
    end

    counters(channel, values);
    check(values["issued"] == bursts && values["reads"] == reads && values["writes"] == writes,
          $sformatf("%s: ISSUED %0d READS %0d WRITES %0d for %0d bursts handed over, %0d reads, %0d writes",
                    what, values["issued"], values["reads"], values["writes"], bursts, reads, writes));
    check(values["retries"] == 0 && values["hard_fails"] == 0 && values["pass_retry"] == 0
          && values["no_retry"] == 0 && values["aborts"] == 0 && values["log_drops"] == 0,
          $sformatf("%s: no retry, failure, abort or drop", what));
    expect_reg(channel_reg(channel, EDC_READ_FRAMES), 32'(reads), $sformatf("%s: EDC READ_FRAMES", what));
    expect_reg(channel_reg(channel, EDC_WRITE_FRAMES), 32'(writes), $sformatf("%s: EDC WRITE_FRAMES", what));
    expect_reg(channel_reg(channel, CMP_READ_FRAMES), 32'(reads), $sformatf("%s: compare READ_FRAMES", what));
    expect_reg(channel_reg(channel, EDC_READ_ERRORS), 32'h0, $sformatf("%s: READ_EDC_ERRORS", what));
    expect_reg(channel_reg(channel, EDC_WRITE_ERRORS), 32'h0, $sformatf("%s: WRITE_EDC_ERRORS", what));
    expect_reg(channel_reg(channel, CMP_DATA_FAILS), 32'h0, $sformatf("%s: DATA_FAILS", what));
    expect_reg(channel_reg(channel, CMP_DBI_FAILS), 32'h0, $sformatf("%s: DBI_FAILS", what));
    expect_reg(channel_reg(channel, CMP_FRAME_ERRS), 32'h0, $sformatf("%s: FRAME_ERRORS", what));
    expect_reg(channel_reg(channel, REPLAY_STATUS), 32'h0, $sformatf("%s: no live entry, no replay pending", what));
    expect_reg(channel_reg(channel, CH_STATUS), 32'h11, $sformatf("%s: channel IDLE, no thread busy", what));

    foreach (image[key]) begin
      burst_data_t held = channel == 0 ? asic_a.device.peek(key[24:21], key[20:7], key[6:0])
                                       : asic_b.device.peek(key[24:21], key[20:7], key[6:0]);
      if (held != image[key]) begin
        if (errors < 4) $display("channel %0d burst %h holds %h, %h expected", channel, key, held, image[key]);
        errors++;
      end
    end
    check(errors == 0, $sformatf("%s: device holds the writes handed over, %0d mismatches", what, errors));
  endtask

  // thread_stop_accept: a thread of channel A stopped in the cycle in which
  // the scheduler accepts one of its bursts (delay 0), or in the cycle after
  // it (delay 1), when its registered req_ready arrives. The stop is the
  // thread's flush, forced where its CONTROL write would raise it, because a
  // register write through the bridge cannot be placed on one cycle.
  int stop_victim = -1;
  int stop_delay;
  int stop_countdown;
  bit stop_forced;
  int stop_applied;

  task automatic force_thread_flush(input int thread, input bit on);
    case (thread)
      0: if (on) force dut.g_channel[0].u_engine.gen_thread[0].pattern_thread.flush_event = 1'b1;
         else release dut.g_channel[0].u_engine.gen_thread[0].pattern_thread.flush_event;
      1: if (on) force dut.g_channel[0].u_engine.gen_thread[1].pattern_thread.flush_event = 1'b1;
         else release dut.g_channel[0].u_engine.gen_thread[1].pattern_thread.flush_event;
      2: if (on) force dut.g_channel[0].u_engine.gen_thread[2].pattern_thread.flush_event = 1'b1;
         else release dut.g_channel[0].u_engine.gen_thread[2].pattern_thread.flush_event;
      default: if (on) force dut.g_channel[0].u_engine.gen_thread[3].pattern_thread.flush_event = 1'b1;
               else release dut.g_channel[0].u_engine.gen_thread[3].pattern_thread.flush_event;
    endcase
  endtask

  always @(negedge dut.clk_eng) begin
    if (stop_forced) begin
      force_thread_flush(stop_victim, 1'b0);
      stop_forced  = 1'b0;
      stop_victim  = -1;
      stop_applied++;
    end else if (stop_victim >= 0) begin
      if (stop_countdown > 0) begin
        stop_countdown--;
        if (stop_countdown == 0) begin
          force_thread_flush(stop_victim, 1'b1);
          stop_forced = 1'b1;
        end
      end else if (dut.g_channel[0].u_engine.issue_path.issue_scheduler.accept
                   && int'(dut.g_channel[0].u_engine.issue_path.issue_scheduler.cand_thread) == stop_victim) begin
        if (stop_delay == 0) begin
          force_thread_flush(stop_victim, 1'b1);
          stop_forced = 1'b1;
        end else begin
          stop_countdown = stop_delay;
        end
      end
    end
  end

  task automatic test_thread_stop_accept();
    int          taken [2][4];
    logic [31:0] value;
    bit          reached;
    realtime     limit;

    bring_up();
    wait_log_ready();
    stop_marches(0, 14'd360);
    load_all(2'b01, 8'h0F);
    for (int round = 0; round < 8; round++) begin
      int victim;
      int applied;
      victim = round % 4;
      clear_check_counters(0);
      for (int t = 0; t < 4; t++) taken[0][t] = expected[0][t].size();
      start_channel(0, 8'h0F);
      #(3000000 + round * 3300000);

      applied        = stop_applied;
      stop_delay     = (round / 4 == 0) ? 0 : 1;
      stop_countdown = 0;
      stop_victim    = victim;
      limit = $realtime + 20.0e6;
      while (stop_applied == applied && $realtime < limit)
        #100000;
      check(stop_applied != applied, $sformatf("round %0d: thread %0d stopped at an acceptance", round, victim));
      watch_stopped[0][victim] = 1'b1;
      read_value(thread_reg(0, victim, 'h010), value);
      taken[0][victim] = int'(value);
      check(taken[0][victim] > 0 && taken[0][victim] < expected[0][victim].size(),
            $sformatf("round %0d: thread %0d stopped after %0d of %0d bursts, delay %0d", round, victim,
                      taken[0][victim], expected[0][victim].size(), stop_delay));

      wait_state(0, STATE_IDLE, 200, reached);
      check(reached, $sformatf("round %0d: channel A returns to IDLE with thread %0d stopped", round, victim));
      if (!reached) dump_channel(0);
      check(offers_after_stop[0][victim] == 0,
            $sformatf("round %0d: thread %0d offered in %0d cycles after its flush", round, victim,
                      offers_after_stop[0][victim]));
      watch_stopped[0][victim] = 1'b0;
      offers_after_stop[0][victim] = 0;
      check_taken(0, taken[0], $sformatf("round %0d, thread %0d stopped with delay %0d", round, victim,
                                         stop_delay));
    end

    drain_log();
    check(log_records[0].size() == 0, "no fail record");
  endtask

  // thread_stop: threads stopped through their own CONTROL registers while
  // the others run on, then a channel stopped and restarted
  task automatic test_thread_stop();
    int          taken [2][4];
    logic [31:0] later;
    bit          reached;

    bring_up();
    wait_log_ready();

    // one thread of each channel stopped at a different time in every round
    stop_marches(0, 14'd300);
    stop_marches(1, 14'd300);
    load_all(2'b11, 8'h0F);
    for (int round = 0; round < STOP_ROUNDS; round++) begin
      int victim [2];
      victim[0] = round % 4;
      victim[1] = (round + 2) % 4;
      for (int c = 0; c < 2; c++) begin
        clear_check_counters(c);
        for (int t = 0; t < 4; t++) taken[c][t] = expected[c][t].size();
      end
      start_channel(0, 8'h0F);
      start_channel(1, 8'h0F);
      #(6000000 + round * 770000);
      stop_thread(0, victim[0], taken[0][victim[0]]);
      stop_thread(1, victim[1], taken[1][victim[1]]);
      for (int c = 0; c < 2; c++) begin
        wait_state(c, STATE_IDLE, 200, reached);
        check(reached, $sformatf("round %0d: channel %0d returns to IDLE with thread %0d stopped",
                                 round, c, victim[c]));
        if (!reached) dump_channel(c);
      end
      for (int c = 0; c < 2; c++) begin
        check(offers_after_stop[c][victim[c]] == 0,
              $sformatf("round %0d: channel %0d thread %0d offered in %0d cycles after its flush",
                        round, c, victim[c], offers_after_stop[c][victim[c]]));
        watch_stopped[c][victim[c]] = 1'b0;
        offers_after_stop[c][victim[c]] = 0;
      end
      check_taken(0, taken[0], $sformatf("round %0d, channel A thread %0d stopped", round, victim[0]));
      check_taken(1, taken[1], $sformatf("round %0d, channel B thread %0d stopped", round, victim[1]));
    end

    // channel A stopped while channel B runs on
    clear_programs();
    stop_marches(0, 14'd320);
    stop_marches(1, 14'd320);
    load_all(2'b11, 8'h0F);
    for (int c = 0; c < 2; c++) clear_check_counters(c);
    start_channel(0, 8'h0F);
    start_channel(1, 8'h0F);
    #24000000;
    write_reg(channel_reg(0, CH_CONTROL), 32'h2);
    wait_state(0, STATE_IDLE, 100, reached);
    check(reached, "channel A returns to IDLE after its stop");
    for (int t = 0; t < 4; t++) begin
      logic [31:0] value;
      read_value(thread_reg(0, t, 'h010), value);
      taken[0][t] = int'(value);
      taken[1][t] = expected[1][t].size();
    end
    check(taken[0][0] + taken[0][1] + taken[0][2] + taken[0][3] < expected_bursts(0, 8'h0F),
          "channel A stopped before its threads ended");
    read_value(channel_reg(1, CH_STATUS), later);
    check(later[2:0] == 3'd2 && later[15:8] != 8'h0, $sformatf("channel B runs on, STATUS %h", later));
    wait_state(1, STATE_IDLE, 300, reached);
    check(reached, "channel B returns to IDLE");
    check_taken(0, taken[0], "channel A stopped");
    check_taken(1, taken[1], "channel B beside the stop");

    // channel A restarted
    clear_programs();
    stop_marches(0, 14'd340);
    load_all(2'b01, 8'h0F);
    clear_check_counters(0);
    for (int t = 0; t < 4; t++) taken[0][t] = expected[0][t].size();
    run_and_wait(2'b01, 8'h0F, 300);
    check_taken(0, taken[0], "channel A restarted");

    drain_log();
    check(log_records[0].size() == 0 && log_records[1].size() == 0, "no fail record");
    if (log_records[0].size() + log_records[1].size() != 0) begin
      show_records(0);
      show_records(1);
    end
    check_models();
  endtask

  // --------------------------------------------------------------------------
  // Transmit reset while a channel drains
  // --------------------------------------------------------------------------
  localparam int CH_TIMEOUT = 'h004;

  // Channel A's returns are held back with its timeout off, so A stays in
  // DRAIN with every burst in flight once its threads have ended, while B
  // still runs a longer test. The transmit reset must abort both. A's
  // threads only write, because a write waits for the result of an older
  // read of its address.
  task automatic test_drain_reset_tx();
    byte unsigned status;
    logic [31:0]  value, issued [2], channel_status [2];
    int           state;
    bit           reached, drained;
    realtime      limit;

    bring_up();
    wait_log_ready();
    load_marches(0, 8'h03, 8);
    load_marches(1, 8'h0F, 64);
    for (int t = 0; t < 2; t++) threads[0][t].microcode[2] = op_end();
    load_all(2'b01, 8'h03);
    load_all(2'b10, 8'h0F);
    write_reg(channel_reg(0, CH_TIMEOUT), 32'h0);
    asic_a.hold_returns = 1'b1;
    start_channel(1, 8'h0F);
    start_channel(0, 8'h03);

    // A in DRAIN with no thread busy and nothing returned, B in RUN
    drained = 1'b0;
    limit   = $realtime + 200.0e6;
    while (!drained && $realtime < limit) begin
      read_reg(channel_reg(0, CH_STATUS), value);
      drained = value[2:0] == 3'd3 && value[15:8] == 8'h0;
    end
    check(drained, $sformatf("channel A drains with its threads ended, STATUS %h", value));
    read_value(channel_reg(0, CH_ISSUED), issued[0]);
    check(issued[0] == 32'(expected_bursts(0, 8'h03)) && asic_a.held.size() > 0,
          $sformatf("channel A placed all %0d bursts, %0d returns held", issued[0], asic_a.held.size()));
    read_value(channel_reg(0, CH_STATUS), value);
    check(value[2:0] == 3'd3, $sformatf("channel A still in DRAIN before the reset, STATUS %h", value));
    read_value(channel_reg(1, CH_STATUS), value);
    check(value[2:0] == 3'd2, $sformatf("channel B in RUN before the reset, STATUS %h", value));

    reset_request(8'h02, status);
    check(status == 8'h00, $sformatf("transmit reset requested, status %h", status));
    reg_read(REG_SCRATCH, value, status);
    check(status == 8'h00, $sformatf("register read right after the reset, status %h", status));
    read_value(channel_reg(1, CH_ISSUED), issued[1]);
    for (int c = 0; c < 2; c++) begin
      wait_state(c, STATE_IDLE, 500, reached);
      check(reached, $sformatf("channel %0d back in IDLE", c));
    end
    asic_a.hold_returns = 1'b0;

    // one abort record with flag 11 on each channel and nothing else
    drain_log();
    show_records(0);
    show_records(1);
    for (int c = 0; c < 2; c++) begin
      check(log_records[c].size() == 1 && count_records(c, REC_ABORT) == 1 && abort_flags(c)[FLAG_RESET],
            $sformatf("channel %0d logs one abort record with flag 11, flags %h", c, abort_flags(c)));
      read_value(channel_reg(c, CH_STATUS), channel_status[c]);
      check(channel_status[c][2:0] == 3'd1 && channel_status[c][5] && channel_status[c][27:16] == abort_flags(c),
            $sformatf("channel %0d STATUS %h shows the abort and its flags", c, channel_status[c]));
      read_value(REG_CHANNEL_A_STATUS + 20'(c), value);
      check(value[1], $sformatf("channel %0d summary %h shows the abort", c, value));
      read_value(channel_reg(c, CH_ABORTS), value);
      check(value == 32'h1, $sformatf("channel %0d ABORTS %0d", c, value));
      read_value(channel_reg(c, CH_ISSUED), value);
      check(value == issued[c], $sformatf("channel %0d issued nothing after the abort, ISSUED %0d then %0d",
                                          c, issued[c], value));
    end

    // both channels run a clean test afterwards
    clear_programs();
    load_marches(0, 8'h03, 8);
    load_marches(1, 8'h03, 8);
    load_all(2'b11, 8'h03);
    run_and_wait(2'b11, 8'h03, 200);
    check_clean(0, 8'h03);
    check_clean(1, 8'h03);
    for (int c = 0; c < 2; c++) begin
      read_value(channel_reg(c, CH_STATUS), value);
      check(!value[5], $sformatf("channel %0d STATUS %h, aborted cleared by the start", c, value));
    end
    check_models();
  endtask

  initial if (selected("drain_reset_tx")) begin
    #1;
    test_drain_reset_tx();
    finish_test();
  end

  // --------------------------------------------------------------------------
  // Stops that meet an acceptance
  // --------------------------------------------------------------------------
  // Thread 0 of channel A runs alone and is stopped through its own CONTROL
  // register or through the channel's, at a time that moves by a third of an
  // engine cycle from round to round. The thread writes a row and then reads
  // it, and the stops fall in the writes in even rounds and in the reads in
  // odd ones. A write after a read of its address would wait for the read's
  // result, which leaves few acceptances to meet. The bridge decides the cycle in which
  // the stop lands, so the test counts the rounds whose flush fell in the
  // cycle of an acceptance of the thread's burst or in the cycle after, and
  // requires each case for a read and for a write.
  localparam int ACCEPT_ROUNDS = 160;

  longint engine_cycle;
  longint stop_flush_at;
  longint stop_accepts [$];
  bit     stop_writes [$];

  // The acceptance cycle is the scheduler's allocate. The thread's
  // registered req_ready follows in the next cycle, and a thread flushed in
  // the allocate cycle no longer offers the request when it arrives.
  longint stop_allocated_at = -2;
  int     stop_ready_mismatches;

  always @(posedge dut.clk_eng) begin
    engine_cycle <= engine_cycle + 1;
    if (dut.g_channel[0].u_engine.req_drop[0])
      stop_flush_at = engine_cycle;
    if (dut.g_channel[0].u_engine.req_ready[0] != (stop_allocated_at == engine_cycle - 1))
      stop_ready_mismatches++;
    if (dut.g_channel[0].u_engine.issue_path.issue_scheduler.allocate
        && dut.g_channel[0].u_engine.issue_path.issue_scheduler.allocate_thread == 3'd0) begin
      if (!dut.g_channel[0].u_engine.req_valid[0])
        stop_ready_mismatches++;
      stop_allocated_at = engine_cycle;
      stop_accepts.push_back(engine_cycle);
      stop_writes.push_back(dut.g_channel[0].u_engine.req[0].write);
    end
  end

  task automatic test_stop_at_accept();
    int          taken [4];
    int          hits [2][2][2];     // by channel stop, lag, write
    logic [31:0] value;
    bit          reached;

    bring_up();
    wait_log_ready();
    for (int c = 0; c < 2; c++)
      for (int lag = 0; lag < 2; lag++)
        hits[c][lag] = '{0, 0};
    march(0, 0, BG_PRBS, 4'd3, 14'd700, 64);
    threads[0][0].microcode[2] = op_addr(1'b0, pack_address(4'd3, 14'd700, 7'd0));
    threads[0][0].microcode[3] = op_burst(1'b0, BG_PRBS, 1'b0, 1'b1, 9'd3);
    threads[0][0].microcode[4] = op_end();
    threads[0][0].microcode[5] = op_end();
    threads[0][0].microcode[6] = op_end();
    load_thread(0, 0);

    for (int round = 0; round < ACCEPT_ROUNDS; round++) begin
      bit by_channel;
      by_channel = (round % 3 == 2);
      clear_check_counters(0);
      stop_accepts.delete();
      stop_writes.delete();
      stop_flush_at = -1;
      stop_allocated_at = -2;
      start_channel(0, 8'h01);
      #((round % 2 == 0 ? 4000000 : 9000000) + round * 3700);
      if (by_channel) write_reg(channel_reg(0, CH_CONTROL), 32'h2);
      else            write_reg(thread_reg(0, 0, 'h000), 32'h2);
      wait_state(0, STATE_IDLE, 100, reached);
      check(reached, $sformatf("round %0d: channel A returns to IDLE after the stop", round));
      if (!reached) begin
        dump_channel(0);
        break;
      end

      foreach (stop_accepts[i])
        for (int lag = 0; lag < 2; lag++)
          if (stop_accepts[i] + lag == stop_flush_at) hits[by_channel][lag][stop_writes[i]]++;
      read_value(thread_reg(0, 0, 'h010), value);
      taken = '{int'(value), 0, 0, 0};
      check(taken[0] == stop_accepts.size(), $sformatf("round %0d: BURSTS %0d for %0d acceptances seen", round,
                                                       taken[0], stop_accepts.size()));
      check_taken(0, taken, $sformatf("round %0d, stop %0d", round, by_channel + 1));
      if (failures != 0) break;
    end

    $display("thread stops: flush in the acceptance cycle of %0d reads and %0d writes, in the cycle after %0d and %0d",
             hits[0][0][0], hits[0][0][1], hits[0][1][0], hits[0][1][1]);
    $display("channel stops: flush in the acceptance cycle of %0d reads and %0d writes, in the cycle after %0d and %0d",
             hits[1][0][0], hits[1][0][1], hits[1][1][0], hits[1][1][1]);
    for (int write = 0; write < 2; write++) begin
      string kind;
      kind = "read";
      if (write == 1) kind = "write";
      check(hits[0][0][write] > 0, $sformatf("a thread stop met the acceptance cycle of a %s", kind));
      check(hits[0][1][write] > 0, $sformatf("a thread stop fell in the cycle after the acceptance of a %s", kind));
      check(hits[1][1][write] > 0, $sformatf("a channel stop fell in the cycle after the acceptance of a %s", kind));
    end
    check(stop_ready_mismatches == 0, $sformatf("%0d cycles in which thread 0's req_ready did not follow its allocate",
                                                stop_ready_mismatches));
    drain_log();
    check(log_records[0].size() == 0 && log_records[1].size() == 0, "no fail record");
    check_models();
  endtask

  initial if (selected("stop_at_accept")) begin
    #1;
    test_stop_at_accept();
    finish_test();
  end

  // --------------------------------------------------------------------------
  // Fail histogram
  // --------------------------------------------------------------------------
  localparam int HIST_CONTROL = 'h510;
  localparam int HIST_CLEAR   = 'h511;
  localparam int HIST_HIGH    = 'h512;
  localparam int HIST_BIN0    = 'h520;
  localparam int HIST_BINS    = 20;

  histogram_model    hist_model    [2];
  compare_settings_t hist_settings [2];
  burst_data_t       hist_reads    [2][bit [24:0]];
  burst_data_t       hist_writes   [2][bit [24:0]];
  int                hist_conflicts;
  int                hist_unknown;
  logic [47:0]       hist_bins     [2][HIST_BINS];

  // Loops over the bins run to a variable bound, so Verilator does not unroll
  // the register reads at every call site into one oversized C++ function.
  int                hist_last_bin = HIST_BINS - 1;

  initial begin
    for (int c = 0; c < 2; c++) begin
      hist_model[c]    = new(CRC_ORDER);
      hist_settings[c] = COMPARE_DEFAULT;
    end
    hist_conflicts = 0;
    hist_unknown   = 0;
  end

  // Thread writes a row of its own bank, stalls, reads it up and then down
  function automatic void hist_program(input int channel, input int thread, input background_t background,
                                       input logic [3:0] bank, input logic [13:0] row, input int columns);
    thread_model t     = threads[channel][thread];
    logic [24:0] first = pack_address(bank, row, 7'd0);
    t.microcode[0] = op_addr(1'b0, first);
    t.microcode[1] = op_burst(1'b1, background, 1'b0, 1'b1, 9'd1);
    t.microcode[2] = op_wait(24'd300);
    t.microcode[3] = op_addr(1'b0, first);
    t.microcode[4] = op_burst(1'b0, background, 1'b0, 1'b1, 9'd4);
    t.microcode[5] = op_addr(1'b1, pack_address(bank, row, 7'(columns - 1)));
    t.microcode[6] = op_burst(1'b0, background, 1'b0, 1'b1, 9'd6);
    t.microcode[7] = op_end();
    t.stride[0] = 25'd1;
    t.last[0]   = 16'(columns - 1);
    t.seed      = 31'h1357_9BDF ^ 31'(thread * 613 + channel * 71 + int'(row));
    t.fill      = 32'h6C39_A50F ^ 32'(thread + int'(row));
  endfunction

  // Data that each address is written with and read against. An address
  // that two bursts use with different data is an error of the test.
  function automatic void hist_expect(input int channel, input logic [7:0] mask);
    for (int t = 0; t < 8; t++)
      if (mask[t]) begin
        ref_burst_t bursts [$] = expected[channel][t];
        foreach (bursts[i]) begin
          bit [24:0] key = {bursts[i].bank, bursts[i].row, bursts[i].col};
          if (bursts[i].write) begin
            if (hist_writes[channel].exists(key))
              if (hist_writes[channel][key] != bursts[i].data) hist_conflicts++;
            hist_writes[channel][key] = bursts[i].data;
          end else begin
            if (hist_reads[channel].exists(key))
              if (hist_reads[channel][key] != bursts[i].data) hist_conflicts++;
            hist_reads[channel][key] = bursts[i].data;
          end
        end
      end
  endfunction

  // Every DQ of a burst fails at one UI, DQ d at UI (d + shift) % 16
  function automatic burst_data_t hist_diagonal(input int shift);
    /* verilator no_inline_task */
    burst_data_t flip = '0;
    for (int d = 0; d < 16; d++) flip[16 * ((d + shift) % 16) + d] = 1'b1;
    return flip;
  endfunction

  function automatic void hist_inject(input int channel, input inject_kind_t kind, input logic [3:0] bank,
                                      input logic [13:0] row, input int col, input int bit_index,
                                      input int count);
    if (channel == 0) asic_a.inject(kind, 1'b0, bank, row, 7'(col), bit_index, count);
    else              asic_b.inject(kind, 1'b0, bank, row, 7'(col), bit_index, count);
  endfunction

  function automatic void hist_fault(input int channel, input logic [3:0] bank, input logic [13:0] row,
                                     input int col, input burst_data_t flip);
    if (channel == 0) asic_a.device.add_cell_fault(bank, row, 7'(col), flip);
    else              asic_b.device.add_cell_fault(bank, row, 7'(col), flip);
  endfunction

  // Settings of one channel in the image, the device model and the reference
  task automatic hist_apply(input int channel, input compare_settings_t settings);
    write_reg(channel_reg(channel, EDC_DBI), {30'd0, settings.read_dbi, settings.write_dbi});
    write_reg(channel_reg(channel, CMP_ENABLE), {29'd0, settings.enable});
    write_reg(channel_reg(channel, CMP_DQ_MASK), {16'd0, settings.dq_mask});
    write_reg(channel_reg(channel, HIST_CONTROL), {31'd0, settings.counting});
    if (channel == 0) begin
      asic_a.device.dbi_write = settings.write_dbi;
      asic_a.device.dbi_read  = settings.read_dbi;
    end else begin
      asic_b.device.dbi_write = settings.write_dbi;
      asic_b.device.dbi_read  = settings.read_dbi;
    end
    hist_settings[channel] = settings;
  endtask

  function automatic int hist_sent(input int channel);
    return channel == 0 ? asic_a.sent.size() : asic_b.sent.size();
  endfunction

  // Adds the frames that left the ASIC to the reference, or drops them
  function automatic void hist_collect(input int channel, input bit count);
    for (int i = 0; i < hist_sent(channel); i++) begin
      word_t      words [READ_FRAME_WORDS];
      logic       write;
      bit [24:0]  key;
      pin_burst_t pins;
      if (channel == 0) begin
        words = asic_a.sent[i].words;
        write = asic_a.sent[i].write;
        key   = {asic_a.sent[i].bank, asic_a.sent[i].row, asic_a.sent[i].col};
      end else begin
        words = asic_b.sent[i].words;
        write = asic_b.sent[i].write;
        key   = {asic_b.sent[i].bank, asic_b.sent[i].row, asic_b.sent[i].col};
      end

      // a damaged header gives an RXK_ERROR entry, which counts nothing
      if (!count || !hdr_word_ok(words[0])) continue;

      if (write) begin
        if (hist_writes[channel].exists(key))
          hist_model[channel].write_frame(words[1], hist_writes[channel][key], hist_settings[channel]);
        else hist_unknown++;
      end else begin
        for (int w = 0; w < 8; w++) pins.data[32*w +: 32] = words[1 + w];
        pins.dbi = words[9];
        if (hist_reads[channel].exists(key))
          hist_model[channel].read_frame(pins, words[10], hist_reads[channel][key], hist_settings[channel]);
        else hist_unknown++;
      end
    end
    if (channel == 0) asic_a.sent.delete();
    else              asic_b.sent.delete();
  endfunction

  // One bin through HIST_BINn and HIST_HIGH
  task automatic hist_read_bin(input int channel, input int bin, output logic [47:0] value);
    logic [31:0] low, high;
    read_reg(channel_reg(channel, HIST_BIN0 + bin), low);
    read_reg(channel_reg(channel, HIST_HIGH), high);
    if (high[31:16] != 16'(bin))
      check(1'b0, $sformatf("channel %0d HIST_HIGH %h after a read of bin %0d names bin %0d", channel, high,
                            bin, high[20:16]));
    value = {high[15:0], low};
  endtask

  task automatic hist_read_all(input int channel);
    for (int n = 0; n <= hist_last_bin; n++) hist_read_bin(channel, n, hist_bins[channel][n]);
  endtask

  function automatic string hist_text(input int channel, input bit image);
    string text = "";
    for (int n = 0; n <= hist_last_bin; n++)
      text = {text, $sformatf(" %0d", image ? longint'(hist_bins[channel][n]) : hist_model[channel].counts[n])};
    return text;
  endfunction

  // Every bin of the channel read and compared with the reference
  task automatic hist_compare(input int channel, input string what);
    int wrong = 0;
    hist_collect(channel, 1'b1);
    hist_read_all(channel);
    for (int n = 0; n <= hist_last_bin; n++)
      if (longint'(hist_bins[channel][n]) != hist_model[channel].counts[n]) wrong++;
    $display("channel %0d bins      %s", channel, hist_text(channel, 1'b1));
    $display("channel %0d reference %s (%0d read, %0d write-EDC frames, %0d failing)", channel,
             hist_text(channel, 1'b0), hist_model[channel].read_frames, hist_model[channel].write_frames,
             hist_model[channel].failing_frames);
    check(wrong == 0, $sformatf("channel %0d %s: all 20 bins equal the reference, %0d differ", channel,
                                what, wrong));
    check(hist_conflicts == 0 && hist_unknown == 0,
          $sformatf("reference has the data of every frame, %0d conflicts, %0d unknown addresses",
                    hist_conflicts, hist_unknown));
  endtask

  // The reference takes the bins as read, after an abort whose cut the
  // testbench cannot place on a frame. Counts must lie between the bins
  // before the test and the reference of every frame sent.
  task automatic hist_bounded(input int channel, input logic [47:0] earlier [HIST_BINS], input string what);
    int outside = 0;
    hist_collect(channel, 1'b1);
    hist_read_all(channel);
    for (int n = 0; n <= hist_last_bin; n++)
      if (hist_bins[channel][n] < earlier[n] || longint'(hist_bins[channel][n]) > hist_model[channel].counts[n])
        outside++;
    $display("channel %0d bins      %s", channel, hist_text(channel, 1'b1));
    $display("channel %0d reference %s, every frame sent", channel, hist_text(channel, 1'b0));
    check(outside == 0, $sformatf("channel %0d %s: every bin kept its count and at most the reference, %0d outside",
                                  channel, what, outside));
    for (int n = 0; n <= hist_last_bin; n++) hist_model[channel].counts[n] = longint'(hist_bins[channel][n]);
  endtask

  function automatic longint hist_total(input int channel, input int first, input int last);
    longint total = 0;
    for (int n = first; n <= last; n++) total += hist_model[channel].counts[n];
    return total;
  endfunction

  // histogram: per-pin errors on both channels against the reference model
  task automatic test_histogram();
    compare_settings_t settings;
    logic [31:0]       value, first_high, dropped, records, log_drops;
    logic [47:0]       held [HIST_BINS];
    logic [31:0]       values [string];
    int                hit;

    asic_a.return_ppm = 200.0;
    asic_b.return_ppm = -120.0;
    asic_a.keep_sent  = 1'b1;
    asic_b.keep_sent  = 1'b1;
    bring_up();
    wait_log_ready();

    // reset values
    for (int c = 0; c < 2; c++) begin
      expect_reg(channel_reg(c, EDC_CRC_ORDER), {16'd0, 8'h07, 5'd0, CRC_ORDER.lane_swap,
                 CRC_ORDER.output_msb_first, CRC_ORDER.input_msb_first}, "CRC_ORDER");
      expect_reg(channel_reg(c, HIST_CONTROL), 32'h1, "HIST_CONTROL after reset");
      expect_reg(channel_reg(c, HIST_HIGH), 32'h0, "HIST_HIGH after reset");
      expect_reg(channel_reg(c, HIST_CLEAR), 32'h0, "HIST_CLEAR");
      hist_compare(c, "after bring-up");
    end

    // Pin errors on both channels at once, retry limit 5 on B
    clear_programs();
    for (int c = 0; c < 2; c++) begin
      logic [3:0]  bank = 4'(c);
      logic [13:0] row  = 14'd40;
      hist_program(c, 0, BG_PRBS, bank, row, 16);
      hist_program(c, 1, BG_CHECKER, 4'(2 + c), row, 8);
      hist_inject(c, INJECT_READ_DATA, bank, row, 1, 16 * 3 + 5 + c, 1);
      hist_inject(c, INJECT_READ_DATA, bank, row, 2, 16 * 14 + 15 - c, 2);
      hist_inject(c, INJECT_READ_DBI, bank, row, 3, 2 * 7 + 1 - c, 1);
      hist_inject(c, INJECT_READ_EDC, bank, row, 4, 2 * 9 + c, 1);
      hist_inject(c, INJECT_WRITE_EDC, bank, row, 5, 2 * 2 + 1 - c, 1);
      hist_inject(c, INJECT_WRITE_DATA, bank, row, 6, 100 + c, 1);
      hist_inject(c, INJECT_HEADER, bank, row, 7, 3, 1);
      hist_fault(c, bank, row, 9, hist_diagonal(5 + c));
      hist_inject(c, INJECT_READ_DBI, bank, row, 10, 2 * 12 + c, 1);
      hist_inject(c, INJECT_READ_EDC, bank, row, 11, 2 * 15 + 1 - c, 1);
      hist_fault(c, 4'(2 + c), row, 4, 256'hFF << (16 * 6 + 8 * c));
    end
    write_reg(channel_reg(1, RETRY_LIMIT), 32'd5);
    load_all(2'b11, 8'h03);
    hist_expect(0, 8'h03);
    hist_expect(1, 8'h03);
    run_and_wait(2'b11, 8'h03, 400);
    for (int c = 0; c < 2; c++) begin
      hist_compare(c, "pin errors, retries to the limit, drifting receive clocks");
      hit = 0;
      for (int n = 0; n < HIST_BINS; n++) if (hist_model[c].counts[n] > 0) hit++;
      check(hit == HIST_BINS, $sformatf("channel %0d stimulus reaches %0d of the 20 bins", c, hit));
      counters(c, values);
      check(values["hard_fails"] == 4 && values["pass_retry"] > 0,
            $sformatf("channel %0d %0d hard failures, %0d passes on retry", c, values["hard_fails"],
                      values["pass_retry"]));
    end
    // DQ0 counts the diagonal and the stuck byte once an attempt, and one DBI error
    check(hist_model[0].counts[0] == 17 && hist_model[1].counts[0] == 13,
          $sformatf("DQ0 reference %0d and %0d, 17 and 13 expected", hist_model[0].counts[0], hist_model[1].counts[0]));
    check(asic_a.injected == 10 && asic_b.injected == 10,
          $sformatf("injections used, %0d and %0d", asic_a.injected, asic_b.injected));
    write_reg(channel_reg(1, RETRY_LIMIT), 32'd3);

    // HIST_HIGH repeats its snapshot until the next bin read
    read_value(channel_reg(0, HIST_HIGH), first_high);
    read_value(channel_reg(0, CMP_DQ_MASK), value);
    expect_reg(channel_reg(0, HIST_HIGH), first_high, "HIST_HIGH read again");
    check(first_high[20:16] == 5'd19, $sformatf("HIST_HIGH %h holds the snapshot of bin 19", first_high));

    // DBI off, DQ_MASK and the EDC compare off
    clear_programs();
    asic_a.device.clear_cell_faults();
    asic_b.device.clear_cell_faults();
    settings = COMPARE_DEFAULT;
    settings.write_dbi = 1'b0;
    settings.read_dbi  = 1'b0;
    settings.dq_mask   = 16'h00F0;
    hist_apply(0, settings);
    settings = COMPARE_DEFAULT;
    settings.enable  = 3'h3;
    settings.dq_mask = 16'h8001;
    hist_apply(1, settings);
    for (int c = 0; c < 2; c++) begin
      logic [3:0]  bank = 4'(4 + c);
      logic [13:0] row  = 14'd41;
      hist_program(c, 0, BG_ADDRESS, bank, row, 12);
      hist_inject(c, INJECT_READ_DATA, bank, row, 1, 16 * 2 + 5, 1);
      hist_inject(c, INJECT_READ_DATA, bank, row, 2, 16 * 9 + 15, 1);
      hist_inject(c, INJECT_READ_DATA, bank, row, 3, 16 * 4 + 9, 1);
      hist_inject(c, INJECT_READ_DBI, bank, row, 4, 2 * 3 + c, 1);
      hist_inject(c, INJECT_READ_EDC, bank, row, 5, 2 * 6 + 1, 1);
      hist_inject(c, INJECT_WRITE_EDC, bank, row, 6, 2 * 8, 1);
      hist_fault(c, bank, row, 7, hist_diagonal(c));
    end
    load_all(2'b11, 8'h01);
    hist_expect(0, 8'h01);
    hist_expect(1, 8'h01);
    run_and_wait(2'b11, 8'h01, 400);
    hist_compare(0, "DBI off, DQ4 to DQ7 masked");
    hist_compare(1, "EDC compare off, DQ0 and DQ15 masked");

    // HIST_CONTROL off on A, DBI compare off on B
    clear_programs();
    asic_a.device.clear_cell_faults();
    asic_b.device.clear_cell_faults();
    for (int n = 0; n < HIST_BINS; n++) held[n] = hist_bins[0][n];
    settings = COMPARE_DEFAULT;
    settings.enable   = 3'h6;
    settings.counting = 1'b0;
    hist_apply(0, settings);
    expect_reg(channel_reg(0, HIST_CONTROL), 32'h0, "HIST_CONTROL written 0");
    settings = COMPARE_DEFAULT;
    settings.enable = 3'h5;
    hist_apply(1, settings);
    for (int c = 0; c < 2; c++) begin
      logic [3:0]  bank = 4'(6 + c);
      logic [13:0] row  = 14'd42;
      hist_program(c, 0, BG_WALK_ZEROS, bank, row, 8);
      hist_inject(c, INJECT_READ_DATA, bank, row, 1, 16 * 7 + 3, 1);
      hist_inject(c, INJECT_READ_DBI, bank, row, 2, 2 * 5 + 1, 1);
      hist_inject(c, INJECT_READ_EDC, bank, row, 3, 2 * 1, 1);
      hist_fault(c, bank, row, 4, hist_diagonal(9));
    end
    load_all(2'b11, 8'h01);
    hist_expect(0, 8'h01);
    hist_expect(1, 8'h01);
    run_and_wait(2'b11, 8'h01, 400);
    hist_compare(0, "histogram off");
    hit = 0;
    for (int n = 0; n < HIST_BINS; n++) if (hist_bins[0][n] != held[n]) hit++;
    check(hit == 0, $sformatf("channel A bins unchanged while off, %0d changed", hit));
    hist_compare(1, "DBI compare off");

    // Failing reads beyond the log rate, with the host stalled
    clear_programs();
    asic_a.device.clear_cell_faults();
    asic_b.device.clear_cell_faults();
    hist_apply(0, COMPARE_DEFAULT);
    hist_apply(1, COMPARE_DEFAULT);
    write_reg(channel_reg(0, RETRY_LIMIT), 32'd0);
    for (int c = 0; c < 2; c++)
      for (int t = 0; t < 4; t++) begin
        logic [3:0]  bank = 4'(8 + 2 * t + c);
        logic [13:0] row  = 14'd43;
        hist_program(c, t, background_t'(t), bank, row, 32);
        for (int col = 0; col < 32; col++) hist_fault(c, bank, row, col, hist_diagonal(col + t));
      end
    // B's EDC1 bin passes its 9-bit low part, because every read frame also flips an EDC bit
    asic_b.inject(INJECT_READ_EDC, 1'b1, '0, '0, '0, 2 * 5 + 1, -1);
    for (int c = 0; c < 2; c++) for (int a = 'h506; a <= 'h507; a++) write_reg(channel_reg(c, a), 32'h0);
    load_all(2'b11, 8'h0F);
    hist_expect(0, 8'h0F);
    hist_expect(1, 8'h0F);
    start_channel(0, 8'h0F);
    start_channel(1, 8'h0F);
    usb.host_reading = 1'b0;
    #60000000;
    usb.host_reading = 1'b1;
    for (int c = 0; c < 2; c++) begin
      bit reached;
      wait_state(c, STATE_IDLE, 600, reached);
      check(reached, $sformatf("channel %0d returns to IDLE", c));
    end
    read_value(channel_reg(0, CMP_DROPPED), dropped);
    read_value(channel_reg(0, CMP_RECORDS), records);
    read_value(channel_reg(0, CH_LOG_DROPS), log_drops);
    check(dropped + log_drops > 0, $sformatf("channel A drops records beyond the log rate, %0d records, %0d dropped, %0d log drops",
                                             records, dropped, log_drops));
    hist_compare(0, "failing reads beyond the log rate, retry limit 0");
    hist_compare(1, "failing reads beyond the log rate");
    check(hist_model[1].counts[19] > 1024 && hist_model[1].counts[17] > 512 && hist_model[1].counts[3] > 512,
          $sformatf("channel B EDC1, DBI1 and DQ3 beyond their low parts, %0d, %0d and %0d",
                    hist_model[1].counts[19], hist_model[1].counts[17], hist_model[1].counts[3]));
    asic_b.injections.delete();
    write_reg(channel_reg(0, RETRY_LIMIT), 32'd3);

    // HIST_CLEAR on A alone, then a test that counts from zero
    write_reg(channel_reg(0, HIST_CLEAR), 32'h5A5A_0001);
    expect_reg(channel_reg(0, HIST_CLEAR), 32'h0, "HIST_CLEAR after a write");
    expect_reg(channel_reg(0, HIST_HIGH), {11'd0, 5'd19, hist_bins[0][19][47:32]},
               "HIST_HIGH keeps the snapshot of bin 19 through the clear");
    hist_model[0].clear();
    hist_compare(0, "after HIST_CLEAR");
    hist_compare(1, "after HIST_CLEAR of the other channel");
    check(hist_total(1, 0, HIST_BINS - 1) > 0, "channel B keeps nonzero bins");
    clear_programs();
    asic_a.device.clear_cell_faults();
    asic_b.device.clear_cell_faults();
    hist_program(0, 2, BG_COL_STRIPE, 4'd12, 14'd44, 8);
    hist_inject(0, INJECT_READ_DATA, 4'd12, 14'd44, 5, 16 * 11 + 12, 1);
    hist_fault(0, 4'd12, 14'd44, 6, hist_diagonal(3));
    load_all(2'b01, 8'h04);
    hist_expect(0, 8'h04);
    run_and_wait(2'b01, 8'h04, 300);
    hist_compare(0, "a test after HIST_CLEAR");
    hist_compare(1, "while the other channel runs");
    check(hist_model[0].counts[12] == 9, $sformatf("DQ12 counts 8 stuck UIs and one link error, %0d",
                                                 hist_model[0].counts[12]));
    check_models();
  endtask

  // histogram_resets: each domain reset alone while both channels count
  // failures, and a histogram access at once after the release
  task automatic hist_round(input string domain);
    byte unsigned status;
    logic [31:0]  value, snapshot_low, snapshot_high, other_low;
    logic [47:0]  earlier [2][HIST_BINS];
    bit           reached;
    bit           bounded [2];

    bounded[0] = domain == "tx" || domain == "rx_a";
    bounded[1] = domain == "tx" || domain == "rx_b";
    for (int c = 0; c < 2; c++) for (int n = 0; n < HIST_BINS; n++) earlier[c][n] = hist_bins[c][n];
    if (domain == "eng") write_reg(channel_reg(1, HIST_CONTROL), 32'h0);
    start_channel(0, 8'h0F);
    start_channel(1, 8'h0F);
    #22000000;

    // live snapshots of DQ3, B first
    read_value(channel_reg(1, HIST_BIN0 + 3), other_low);
    read_value(channel_reg(0, HIST_BIN0 + 3), snapshot_low);
    read_value(channel_reg(0, HIST_HIGH), snapshot_high);
    check(snapshot_low > earlier[0][3][31:0], $sformatf("%s: channel A counts before the reset, DQ3 %0d", domain,
                                                      snapshot_low));
    if (domain != "eng")
      check(other_low > earlier[1][3][31:0], $sformatf("%s: channel B counts before the reset, DQ3 %0d", domain,
                                                      other_low));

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
    if (domain == "usb") begin
      reg_read(channel_reg(0, HIST_HIGH), value, status);
      check(status == 8'h00 && value == snapshot_high && value[20:16] == 5'd3,
            $sformatf("usb: HIST_HIGH at once after the reset %h, status %h, snapshot %h", value, status,
                      snapshot_high));
    end else begin
      reg_read(channel_reg(0, HIST_BIN0 + 3), value, status);
      check(status == 8'h00 && (domain == "eng" ? value == 0 : value >= snapshot_low),
            $sformatf("%s: HIST_BIN3 at once after the reset %0d, status %h, %0d before", domain, value, status,
                      snapshot_low));
    end
    if (domain == "eng") begin
      expect_reg(channel_reg(1, HIST_HIGH), 32'h0, "eng: HIST_HIGH of B after the reset");
      expect_reg(channel_reg(1, HIST_CONTROL), 32'h1, "eng: HIST_CONTROL of B after the reset");
    end

    for (int c = 0; c < 2; c++) begin
      wait_state(c, STATE_IDLE, 500, reached);
      check(reached, $sformatf("%s: channel %0d back in IDLE", domain, c));
    end
    #5000000;

    if (domain == "eng") begin
      for (int c = 0; c < 2; c++) begin
        hist_collect(c, 1'b0);
        hist_model[c].clear();
        hist_compare(c, "eng: after the reset");
      end
      return;
    end
    for (int c = 0; c < 2; c++)
      if (bounded[c]) hist_bounded(c, earlier[c], {domain, ": aborted"});
      else            hist_compare(c, {domain, ": counts on"});
    check(hist_bins[0][3] >= 48'(snapshot_low) && hist_bins[1][3] >= 48'(other_low),
          $sformatf("%s: DQ3 kept what the snapshots before the reset held, %0d and %0d", domain,
                    hist_bins[0][3], hist_bins[1][3]));
  endtask

  task automatic test_histogram_resets();
    asic_a.keep_sent = 1'b1;
    asic_b.keep_sent = 1'b1;
    bring_up();
    wait_log_ready();
    for (int c = 0; c < 2; c++)
      for (int t = 0; t < 4; t++) begin
        logic [3:0]  bank = 4'(2 * t + c);
        logic [13:0] row  = 14'(60 + t);
        hist_program(c, t, background_t'(t + 4), bank, row, 32);
        for (int col = 0; col < 32; col += 4) hist_fault(c, bank, row, col, hist_diagonal(col + t + c));
      end
    load_all(2'b11, 8'h0F);
    hist_expect(0, 8'h0F);
    hist_expect(1, 8'h0F);
    for (int c = 0; c < 2; c++) hist_compare(c, "after bring-up");

    // an aborted channel is counted exactly again in the round after
    hist_round("tx");
    hist_round("sdr");
    hist_round("rx_a");
    hist_round("rx_b");
    hist_round("usb");
    hist_round("eng");

    // thread settings return to reset values with clk_eng
    load_all(2'b11, 8'h0F);
    run_and_wait(2'b11, 8'h0F, 400);
    for (int c = 0; c < 2; c++) hist_compare(c, "a test after the engine reset");
    check_models();
  endtask

  // --------------------------------------------------------------------------
  // Test selection
  // --------------------------------------------------------------------------
  // Each test has its own initial block. Called from one sequence, the inlined
  // tasks of all tests form one C++ function that takes the compiler an hour.
  localparam string TEST_NAMES = "smoke all_threads read_retry dr1_read_write dr1_write_write_read clock_stop_a receive_slip_b transmit_slip_a reset_eng reset_tx reset_sdr reset_usb reset_rx_a reset_rx_b ppm_slow latency log_drops write_verify_rate write_rate read_rate mix_rate march_rate march_rate_ahead registers control reference_loss log_read_reset idle_word train_failure compare_settings loops stale_return stray_return stale_return_two_aborts thread_stop drain_reset_tx stop_at_accept thread_stop_accept histogram histogram_resets";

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
    asic_a.device.verbose   = 1'b1;
    asic_b.device.verbose   = 1'b1;
    asic_a.device.crc_order = CRC_ORDER;
    asic_b.device.crc_order = CRC_ORDER;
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

  initial if (selected("march_rate")) begin
    #1;
    test_march_rate(1'b0);
    finish_test();
  end

  initial if (selected("march_rate_ahead")) begin
    #1;
    test_march_rate(1'b1);
    finish_test();
  end

  initial if (selected("registers")) begin
    #1;
    test_registers();
    finish_test();
  end

  initial if (selected("control")) begin
    #1;
    test_control();
    finish_test();
  end

  initial if (selected("reference_loss")) begin
    #1;
    test_reference_loss();
    finish_test();
  end

  initial if (selected("log_read_reset")) begin
    #1;
    test_log_read_reset();
    finish_test();
  end

  initial if (selected("train_failure")) begin
    #1;
    test_train_failure();
    finish_test();
  end

  initial if (selected("compare_settings")) begin
    #1;
    test_compare_settings();
    finish_test();
  end

  initial if (selected("loops")) begin
    #1;
    test_loops();
    finish_test();
  end

  initial if (selected("stale_return")) begin
    #1;
    stale_case(1'b0);
    finish_test();
  end

  initial if (selected("stray_return")) begin
    #1;
    test_stray_return();
    finish_test();
  end

  initial if (selected("stale_return_two_aborts")) begin
    #1;
    stale_case(1'b1);
    finish_test();
  end

  initial if (selected("thread_stop")) begin
    #1;
    test_thread_stop();
    finish_test();
  end

  initial if (selected("thread_stop_accept")) begin
    #1;
    test_thread_stop_accept();
    finish_test();
  end

  initial if (selected("idle_word")) begin
    #1;
    test_idle_word();
    finish_test();
  end

  initial if (selected("histogram")) begin
    #1;
    test_histogram();
    finish_test();
  end

  initial if (selected("histogram_resets")) begin
    #1;
    test_histogram_resets();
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

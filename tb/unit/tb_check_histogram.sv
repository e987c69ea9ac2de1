// ============================================================================
// tb_check_histogram.sv
// Fail histogram bins, registers and meeting requests
// ============================================================================

`timescale 1ns / 1ps

module tb_check_histogram;

  import gte_pkg::*;

  // Non-default orders: input LSB first, output LSB first, lanes swapped
  localparam bit                       INPUT_MSB_FIRST  = 1'b0;
  localparam bit                       OUTPUT_MSB_FIRST = 1'b0;
  localparam bit                       EDC_LANE_SWAP    = 1'b1;
  localparam int                       VECTOR_CODE      = 4;
  localparam bit                       CHANNEL          = 1'b0;
  localparam logic [REG_ADDR_BITS-1:0] CHANNEL_BASE     = REG_BASE_CH0;
  localparam logic [REG_ADDR_BITS-1:0] EDC_BASE         = CHANNEL_BASE + REG_ADDR_BITS'(REG_OFS_EDC);
  localparam logic [REG_ADDR_BITS-1:0] COMPARE_BASE     = CHANNEL_BASE + REG_ADDR_BITS'(REG_OFS_COMPARE);
  localparam logic [REG_ADDR_BITS-1:0] HIST_CONTROL     = COMPARE_BASE + 20'h10;
  localparam logic [REG_ADDR_BITS-1:0] HIST_CLEAR       = COMPARE_BASE + 20'h11;
  localparam logic [REG_ADDR_BITS-1:0] HIST_HIGH        = COMPARE_BASE + 20'h12;
  localparam logic [REG_ADDR_BITS-1:0] HIST_BIN0        = COMPARE_BASE + 20'h20;
  localparam int                       BINS             = 20;
  localparam int                       SNAPSHOT_LAG     = 8;
  localparam int                       ACCESS_SPACING   = 6;

  // --------------------------------------------------------------------------
  // Device
  // --------------------------------------------------------------------------
  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      flush;
  reg_req_t                  reg_req;
  reg_rsp_t                  reg_rsp;
  logic                      issue_valid;
  issue_evt_t                issue_evt;
  logic                      wd_valid;
  eword_t                    wd_data;
  logic                      ex_valid;
  eword_t                    ex_data;
  logic                      rx_valid;
  rx_entry_t                 rx_entry;
  logic                      wb_valid;
  logic [TAG_INDEX_BITS-1:0] wb_index;
  logic [2:0]                wb_word;
  eword_t                    wb_data;
  logic                      result_valid;
  check_result_t             result;
  logic                      log_valid;
  log_req_t                  log_req;
  logic                      log_ready;
  logic                      rec_valid;
  logic [31:0]               rec_data;
  logic                      rec_last;
  logic                      rec_ready;

  always #5 clk = ~clk;

  check_path #(
    .CHANNEL_BASE     (CHANNEL_BASE),
    .CHANNEL          (CHANNEL),
    .INPUT_MSB_FIRST  (INPUT_MSB_FIRST),
    .OUTPUT_MSB_FIRST (OUTPUT_MSB_FIRST),
    .EDC_LANE_SWAP    (EDC_LANE_SWAP),
    .CAPTURE_WORDS    (1024)
  ) dut (
    .clk,
    .rst_n,
    .flush,
    .reg_req,
    .reg_rsp,
    .issue_valid,
    .issue_evt,
    .wd_valid,
    .wd_data,
    .ex_valid,
    .ex_data,
    .rx_valid,
    .rx_entry,
    .wb_valid,
    .wb_index,
    .wb_word,
    .wb_data,
    .result_valid,
    .result,
    .log_valid,
    .log_req,
    .log_ready,
    .rec_valid,
    .rec_data,
    .rec_last,
    .rec_ready
  );

  // ==========================================================================
  // Reference model
  // ==========================================================================

  // --------------------------------------------------------------------------
  // DBI and CRC from their definitions
  // --------------------------------------------------------------------------
  function automatic logic [7:0] byte_at(input eword_t words [4], input int ui, input int lane);
    return words[ui / 4][16 * (ui % 4) + 8 * lane +: 8];
  endfunction

  function automatic int zero_count(input logic [7:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++) count += int'(!value[i]);
    return count;
  endfunction

  task automatic model_encode(input eword_t logical [4], input logic enable,
                              output eword_t pin [4], output word_t dbi);
    logic [7:0] value;
    dbi = '0;
    for (int k = 0; k < 4; k++) pin[k] = logical[k];
    for (int ui = 0; ui < 16; ui++) begin
      for (int lane = 0; lane < 2; lane++) begin
        value = byte_at(logical, ui, lane);
        if (enable && zero_count(value) > 4) begin
          dbi[2 * ui + lane] = 1'b1;
          pin[ui / 4][16 * (ui % 4) + 8 * lane +: 8] = ~value;
        end
      end
    end
  endtask

  function automatic word_t model_edc(input eword_t pin [4], input word_t dbi);
    logic [7:0] crc [2][2];
    logic [7:0] value;
    logic       feed;
    word_t      edc;
    int         lane;
    for (int l = 0; l < 2; l++) begin
      for (int h = 0; h < 2; h++) begin
        crc[l][h] = 8'h00;
        for (int u = 0; u < 8; u++) begin
          value = byte_at(pin, 8 * h + u, l);
          for (int j = 0; j < 9; j++) begin
            if (j == 8) feed = dbi[2 * (8 * h + u) + l];
            else        feed = INPUT_MSB_FIRST ? value[7 - j] : value[j];
            feed      = feed ^ crc[l][h][7];
            crc[l][h] = {crc[l][h][6:0], 1'b0} ^ (feed ? 8'h07 : 8'h00);
          end
        end
      end
    end
    for (int ui = 0; ui < 16; ui++) begin
      for (int p = 0; p < 2; p++) begin
        lane = p ^ int'(EDC_LANE_SWAP);
        edc[2 * ui + p] = crc[lane][ui / 8][OUTPUT_MSB_FIRST ? 7 - ui % 8 : ui % 8];
      end
    end
    return edc;
  endfunction

  // --------------------------------------------------------------------------
  // Bursts by tag index
  // --------------------------------------------------------------------------
  logic        read_dbi_enable;
  logic        write_dbi_enable;
  logic        data_enable;
  logic        dbi_enable;
  logic        edc_enable;
  logic [15:0] dq_mask;

  logic   burst_issued  [INFLIGHT_DEPTH];
  tag_t   burst_tag     [INFLIGHT_DEPTH];
  logic   burst_write   [INFLIGHT_DEPTH];
  eword_t burst_pin     [INFLIGHT_DEPTH][4];
  word_t  burst_dbi     [INFLIGHT_DEPTH];
  word_t  burst_edc     [INFLIGHT_DEPTH];

  function automatic int index_of(input tag_t tag);
    return int'(tag[TAG_INDEX_BITS-1:0]);
  endfunction

  // --------------------------------------------------------------------------
  // Bins
  // --------------------------------------------------------------------------
  // Every counted frame is held with its result cycle until it is old enough
  // to be folded into the base counts. Whether it counts is decided by the
  // enable in force in that cycle and by the latest clear.
  typedef logic [BINS-1:0][4:0] bin_step_t;

  typedef struct packed {
    int        due;
    bin_step_t uis;
  } hist_event_t;

  typedef struct packed {
    int   from;
    logic value;
  } enable_change_t;

  hist_event_t    hist_events [$];
  enable_change_t enable_changes [$];
  logic [47:0]    bin_base [BINS];
  int             clear_cycle;
  int             snapshot_bin;
  logic [15:0]    snapshot_high;
  int             snapshot_request;
  longint         frames_counted;

  function automatic logic hist_enabled_at(input int due);
    logic value;
    value = 1'b1;
    foreach (enable_changes[i]) if (enable_changes[i].from <= due) value = enable_changes[i].value;
    return value;
  endfunction

  function automatic logic [47:0] bin_sum(input int bin, input int last_due);
    logic [47:0] total;
    total = bin_base[bin];
    foreach (hist_events[i]) begin
      if (hist_events[i].due > clear_cycle && hist_events[i].due <= last_due
          && hist_enabled_at(hist_events[i].due)) begin
        total += 48'(hist_events[i].uis[bin]);
      end
    end
    return total;
  endfunction

  function automatic void fold_events(input int oldest);
    while (hist_events.size() > 0 && hist_events[0].due < oldest) begin
      if (hist_events[0].due > clear_cycle && hist_enabled_at(hist_events[0].due)) begin
        for (int b = 0; b < BINS; b++) bin_base[b] += 48'(hist_events[0].uis[b]);
        frames_counted++;
      end
      void'(hist_events.pop_front());
    end
  endfunction

  function automatic void model_clear(input int request);
    clear_cycle = request;
    for (int b = 0; b < BINS; b++) bin_base[b] = '0;
    while (hist_events.size() > 0 && hist_events[0].due <= request) void'(hist_events.pop_front());
  endfunction

  // --------------------------------------------------------------------------
  // Cycle count and error tally
  // --------------------------------------------------------------------------
  // A value driven while cycle reads k is sampled at the edge that moves cycle
  // to k + 1.
  int cycle;
  int errors;
  int bin_reads;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    if (errors < 40 || $test$plusargs("all_errors")) $display("[%0d] %s", cycle, text);
  endtask

  task automatic step(input int count = 1);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic wait_until(input int target);
    while (cycle < target) step();
  endtask

  // ==========================================================================
  // Drivers
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  // HIST_BINn answers exactly two cycles after the request and every other
  // register exactly one cycle after it. Requests are kept ACCESS_SPACING
  // cycles apart, the closest that a register command over the bridge allows,
  // because the visits of the high parts rely on it.
  int last_request;

  function automatic logic is_bin_register(input logic [REG_ADDR_BITS-1:0] address);
    return address >= HIST_BIN0 && address < HIST_BIN0 + REG_ADDR_BITS'(BINS);
  endfunction

  task automatic reg_access(input logic write, input logic [REG_ADDR_BITS-1:0] address,
                            input logic [31:0] wdata, output logic [31:0] rdata);
    wait_until(last_request + ACCESS_SPACING);
    last_request  = cycle;
    reg_req       = '0;
    reg_req.req   = 1'b1;
    reg_req.write = write;
    reg_req.addr  = address;
    reg_req.wdata = wdata;
    step();
    reg_req = '0;
    if (is_bin_register(address)) begin
      if (reg_rsp.ack !== 1'b0) fail($sformatf("register %h: acknowledge one cycle after", address));
      step();
      if (reg_rsp.ack !== 1'b1) fail($sformatf("register %h: no acknowledge two cycles after", address));
    end else begin
      if (reg_rsp.ack !== 1'b1) fail($sformatf("register %h: no acknowledge one cycle after", address));
    end
    rdata = reg_rsp.rdata;
    step();
    if (reg_rsp.ack !== 1'b0) fail($sformatf("register %h: acknowledge held", address));
  endtask

  task automatic reg_write(input logic [REG_ADDR_BITS-1:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    int          request;
    wait_until(last_request + ACCESS_SPACING);
    request = cycle;
    if (address == HIST_CONTROL) enable_changes.push_back('{from: request + 1, value: wdata[0]});
    if (address == HIST_CLEAR) model_clear(request);
    reg_access(1'b1, address, wdata, unused);
    if (address == EDC_BASE) begin
      write_dbi_enable = wdata[0];
      read_dbi_enable  = wdata[1];
    end
    if (address == COMPARE_BASE) begin
      data_enable = wdata[0];
      dbi_enable  = wdata[1];
      edc_enable  = wdata[2];
    end
    if (address == COMPARE_BASE + 1) dq_mask = wdata[15:0];
  endtask

  task automatic reg_expect(input logic [REG_ADDR_BITS-1:0] address, input logic [31:0] expected,
                            input string name);
    logic [31:0] value;
    reg_access(1'b0, address, 32'd0, value);
    if (value !== expected) fail($sformatf("%s reads %0d (%h), expected %0d (%h)", name, value,
                                           value, expected, expected));
  endtask

  // A bin read takes the snapshot in the cycle after its request. It must hold
  // every frame whose result came SNAPSHOT_LAG cycles before the request or
  // earlier and no frame whose result came after the request. HIST_HIGH must
  // then give the rest of it.
  task automatic bin_read(input int bin, input logic exact = 1'b0, input logic with_high = 1'b1);
    int          request;
    logic [47:0] low_bound;
    logic [47:0] high_bound;
    logic [31:0] low_word;
    logic [31:0] high_word;
    logic [47:0] value;
    wait_until(last_request + ACCESS_SPACING);
    request = cycle;
    fold_events(request - 2 * SNAPSHOT_LAG);
    low_bound  = bin_sum(bin, request - SNAPSHOT_LAG);
    high_bound = bin_sum(bin, request);
    reg_access(1'b0, HIST_BIN0 + REG_ADDR_BITS'(bin), 32'd0, low_word);
    if (with_high) begin
      reg_access(1'b0, HIST_HIGH, 32'd0, high_word);
    end else begin
      if (low_bound[47:32] != high_bound[47:32]) fail("upper word of a snapshot unknown");
      high_word = {11'd0, 5'(bin), low_bound[47:32]};
    end
    value = {high_word[15:0], low_word};
    bin_reads++;
    if (exact && low_bound != high_bound) fail($sformatf("bin %0d read at %0d is not after 8 idle cycles",
                                                         bin, request));
    if (value < low_bound || value > high_bound) begin
      fail($sformatf("bin %0d read at %0d gives %0d, expected %0d to %0d", bin, request, value,
                     low_bound, high_bound));
    end
    if (high_word[31:21] !== '0 || high_word[20:16] !== 5'(bin)) begin
      fail($sformatf("HIST_HIGH after bin %0d reads %h", bin, high_word));
    end
    snapshot_bin     = bin;
    snapshot_high    = high_word[15:0];
    snapshot_request = request;
  endtask

  task automatic bins_final();
    for (int b = 0; b < BINS; b++) bin_read(b, 1'b1);
  endtask

  task automatic high_expect(input string name);
    reg_expect(HIST_HIGH, {11'd0, 5'(snapshot_bin), snapshot_high}, name);
  endtask

  // --------------------------------------------------------------------------
  // Issue a burst with fresh random data
  // --------------------------------------------------------------------------
  task automatic issue(input logic write, input tag_t tag);
    int     index;
    eword_t logical [4];
    index = index_of(tag);
    for (int k = 0; k < 4; k++) begin
      case ($urandom_range(3))
        0:       logical[k] = '0;
        1:       logical[k] = ~eword_t'(0);
        default: logical[k] = {$urandom, $urandom};
      endcase
    end
    burst_issued[index] = 1'b1;
    burst_tag[index]    = tag;
    burst_write[index]  = write;
    model_encode(logical, write ? write_dbi_enable : read_dbi_enable, burst_pin[index],
                 burst_dbi[index]);
    burst_edc[index] = model_edc(burst_pin[index], burst_dbi[index]);

    issue_evt        = '0;
    issue_evt.write  = write;
    issue_evt.tag    = tag;
    issue_evt.thread = 3'($urandom);
    issue_evt.bank   = 4'($urandom);
    issue_valid      = 1'b1;
    step();
    issue_valid = 1'b0;
    for (int k = 0; k < 4; k++) begin
      wd_valid = write;
      ex_valid = !write;
      wd_data  = write ? logical[k] : eword_t'($urandom);
      ex_data  = write ? eword_t'($urandom) : logical[k];
      step();
    end
    wd_valid = 1'b0;
    ex_valid = 1'b0;
    step(4);
  endtask

  // Writes at indexes 0 to 31, reads at 32 to 63
  task automatic issue_all();
    for (int i = 0; i < INFLIGHT_DEPTH; i++) issue(i < 32, {1'($urandom), 6'(i)});
  endtask

  function automatic tag_t tag_at(input int index);
    return burst_tag[index];
  endfunction

  // --------------------------------------------------------------------------
  // Result scoreboard
  // --------------------------------------------------------------------------
  typedef struct packed {
    int            due;
    check_result_t value;
    check_result_t care;
  } result_expect_t;

  result_expect_t result_queue [$];
  int             results_checked;

  always @(posedge clk) begin
    result_expect_t head;
    if (rst_n && result_valid) begin
      if (result_queue.size() == 0) begin
        fail($sformatf("unexpected result %p", result));
      end else begin
        head = result_queue.pop_front();
        if (head.due != cycle || ((result ^ head.value) & head.care) != '0
            || $isunknown(result & head.care)) begin
          fail($sformatf("result %p at %0d, expected %p at %0d", result, cycle, head.value,
                         head.due));
        end
        results_checked++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Return frames
  // --------------------------------------------------------------------------
  // Each task drives its entries in consecutive cycles, leaves the bus idle
  // and returns in the cycle after its last entry, so that a new frame can
  // start at once. It predicts the result and the UIs of each bin.
  function automatic bin_step_t edc_uis(input word_t difference);
    bin_step_t uis;
    uis = '0;
    for (int u = 0; u < 16; u++) begin
      for (int p = 0; p < 2; p++) uis[18 + p] += 5'(difference[2 * u + p]);
    end
    return uis;
  endfunction

  function automatic bin_step_t add_steps(input bin_step_t a, input bin_step_t b);
    bin_step_t total;
    for (int i = 0; i < BINS; i++) total[i] = a[i] + b[i];
    return total;
  endfunction

  function automatic void expect_frame(input int due, input check_result_t value,
                                       input check_result_t care, input bin_step_t uis);
    result_expect_t expected;
    expected.due   = due;
    expected.value = value;
    expected.care  = care;
    result_queue.push_back(expected);
    if (uis != '0) hist_events.push_back('{due: due, uis: uis});
  endfunction

  // The EDC of the frame is that of the burst (edc_from_data 0), which a link
  // error in the data leaves as it was, or the CRC of the received data and
  // DBI (edc_from_data 1). edc_flip is applied to either.
  task automatic send_read(input tag_t tag, input eword_t data_flip [4], input word_t dbi_flip,
                           input word_t edc_flip, input logic edc_from_data,
                           output bin_step_t uis, input int gap_chance = 0,
                           input int skip_entry = -1);
    int            index;
    eword_t        pin [4];
    eword_t        crc_pin [4];
    word_t         dbi;
    word_t         edc;
    word_t         computed;
    eword_t        logical_xor [4];
    eword_t        mask;
    logic          intact;
    logic          latest;
    logic          any_data;
    check_result_t value;

    index  = index_of(tag);
    intact = skip_entry < 0;
    latest = burst_tag[index] == tag;
    for (int k = 0; k < 4; k++) pin[k] = burst_pin[index][k] ^ data_flip[k];
    dbi = burst_dbi[index] ^ dbi_flip;
    edc = (edc_from_data ? model_edc(pin, dbi) : burst_edc[index]) ^ edc_flip;
    for (int ui = 0; ui < 4; ui++) mask[16 * ui +: 16] = ~dq_mask;

    // A lost entry adds nothing to the CRC computed on chip
    for (int k = 0; k < 4; k++) crc_pin[k] = k == skip_entry ? '0 : pin[k];
    computed = model_edc(crc_pin, dbi);
    any_data = 1'b0;
    for (int k = 0; k < 4; k++) begin
      logical_xor[k] = pin[k] ^ burst_pin[index][k];
      for (int b = 0; b < 8; b++) begin
        if (read_dbi_enable && (dbi[8 * k + b] ^ burst_dbi[index][8 * k + b])) begin
          logical_xor[k][8 * b +: 8] = ~logical_xor[k][8 * b +: 8];
        end
      end
      logical_xor[k] &= mask;
      any_data |= logical_xor[k] != '0;
    end

    value            = '0;
    value.tag        = tag;
    value.data_fail  = intact && data_enable && any_data;
    value.dbi_fail   = intact && dbi_enable && dbi != burst_dbi[index];
    value.edc_fail   = intact && edc_enable && edc != computed;
    value.frame_fail = !intact;

    // Bins of an intact frame of the latest issue
    uis = '0;
    if (intact && latest) begin
      if (value.data_fail) begin
        for (int k = 0; k < 4; k++) begin
          for (int u = 0; u < 4; u++) begin
            for (int d = 0; d < 16; d++) uis[d] += 5'(logical_xor[k][16 * u + d]);
          end
        end
      end
      if (value.dbi_fail) begin
        for (int u = 0; u < 16; u++) begin
          for (int b = 0; b < 2; b++) uis[16 + b] += 5'(dbi[2 * u + b] ^ burst_dbi[index][2 * u + b]);
        end
      end
      if (value.edc_fail) uis = add_steps(uis, edc_uis(edc ^ computed));
    end

    for (int e = 0; e < 5; e++) begin
      while ($urandom_range(99) < gap_chance) begin
        rx_valid = 1'b0;
        step();
      end
      rx_valid       = e != skip_entry;
      rx_entry.kind  = RXK_READ;
      rx_entry.tag   = tag;
      rx_entry.index = 3'(e);
      rx_entry.last  = e == 4;
      rx_entry.data  = e < 4 ? pin[e] : {edc, dbi};
      if (e == 4) expect_frame(cycle + 3, value, '1, uis);
      step();
    end
    rx_valid = 1'b0;
    rx_entry = 'x;
  endtask

  task automatic send_write_edc(input tag_t tag, input word_t edc_flip, output bin_step_t uis);
    int            index;
    word_t         edc;
    check_result_t value;
    index = index_of(tag);
    edc   = burst_edc[index] ^ edc_flip;

    value          = '0;
    value.tag      = tag;
    value.write    = 1'b1;
    value.edc_fail = edc_enable && edc_flip != '0;
    uis = burst_tag[index] == tag && value.edc_fail ? edc_uis(edc_flip) : '0;

    rx_valid       = 1'b1;
    rx_entry.kind  = RXK_WEDC;
    rx_entry.tag   = tag;
    rx_entry.index = 3'd0;
    rx_entry.last  = 1'b1;
    rx_entry.data  = {32'd0, edc};
    expect_frame(cycle + 3, value, '1, uis);
    step();
    rx_valid = 1'b0;
    rx_entry = 'x;
  endtask

  // RXK_ERROR entries and strays give frame_fail alone. The write field of a
  // stray write-EDC frame is left unchecked.
  task automatic send_error(input tag_t tag);
    check_result_t value;
    value            = '0;
    value.tag        = tag;
    value.frame_fail = 1'b1;
    rx_valid       = 1'b1;
    rx_entry.kind  = RXK_ERROR;
    rx_entry.tag   = tag;
    rx_entry.index = 3'd0;
    rx_entry.last  = 1'b1;
    rx_entry.data  = '0;
    expect_frame(cycle + 3, value, '1, '0);
    step();
    rx_valid = 1'b0;
    rx_entry = 'x;
  endtask

  task automatic send_stray(input tag_t tag, input logic write);
    check_result_t value;
    check_result_t care;
    value            = '0;
    value.tag        = tag;
    value.frame_fail = 1'b1;
    care             = '1;
    care.write       = 1'b0;
    for (int e = 0; e < (write ? 1 : 5); e++) begin
      rx_valid       = 1'b1;
      rx_entry.kind  = write ? RXK_WEDC : RXK_READ;
      rx_entry.tag   = tag;
      rx_entry.index = 3'(e);
      rx_entry.last  = write || e == 4;
      rx_entry.data  = ~eword_t'(0);
      if (rx_entry.last) expect_frame(cycle + 3, value, care, '0);
      step();
    end
    rx_valid = 1'b0;
    rx_entry = 'x;
  endtask

  // --------------------------------------------------------------------------
  // Frames with every bit failing
  // --------------------------------------------------------------------------
  // With read DBI on, flipping DBI alone inverts every logical bit; with it
  // off, data and DBI are both flipped. The EDC is the inverse of the CRC of
  // what is sent.
  task automatic send_read_all_fail(input tag_t tag);
    eword_t    flips [4];
    bin_step_t uis;
    for (int k = 0; k < 4; k++) flips[k] = read_dbi_enable ? '0 : ~eword_t'(0);
    send_read(tag, flips, '1, '1, 1'b1, uis);
    for (int b = 0; b < BINS; b++) begin
      if (uis[b] != 5'd16 && data_enable && dbi_enable && edc_enable && dq_mask == '0
          && burst_tag[index_of(tag)] == tag) begin
        fail($sformatf("all-fail read frame gives %0d UIs in bin %0d", uis[b], b));
      end
    end
  endtask

  // Frame n of a run fails n + 1 UIs of EDC0 and one of EDC1, so every run of
  // frames cut at either end by a clear or an enable gives its own count.
  function automatic word_t suffix_flip(input int n);
    word_t flip;
    flip = '0;
    for (int i = 0; i <= n; i++) flip[2 * i] = 1'b1;
    flip[2 * (15 - n) + 1] = 1'b1;
    return flip;
  endfunction

  task automatic send_write_all_fail(input tag_t tag);
    bin_step_t uis;
    send_write_edc(tag, '1, uis);
  endtask

  // A random frame of the latest issue, read or write-EDC, with errors drawn
  // from every kind
  task automatic send_random(input int index, input int gap_chance = 0);
    eword_t    flips [4];
    word_t     dbi_flip;
    word_t     edc_flip;
    bin_step_t uis;
    int        kind;
    for (int k = 0; k < 4; k++) flips[k] = '0;
    dbi_flip = '0;
    edc_flip = '0;
    kind     = $urandom_range(7);
    if (burst_write[index]) begin
      case (kind)
        0, 1:    edc_flip = '0;
        2, 3:    edc_flip = word_t'(1) << $urandom_range(31);
        4:       edc_flip = '1;
        default: edc_flip = $urandom;
      endcase
      send_write_edc(tag_at(index), edc_flip, uis);
    end else begin
      case (kind)
        0: ;
        1: flips[$urandom_range(3)] = eword_t'(1) << $urandom_range(63);
        2: dbi_flip = word_t'(1) << $urandom_range(31);
        3: edc_flip = word_t'(1) << $urandom_range(31);
        4: begin
          for (int k = 0; k < 4; k++) flips[k] = {$urandom, $urandom};
          dbi_flip = $urandom;
          edc_flip = $urandom;
        end
        5: begin
          flips[$urandom_range(3)] = {$urandom, $urandom};
          edc_flip = $urandom;
        end
        6: dbi_flip = $urandom;
        default: begin
          for (int k = 0; k < 4; k++) flips[k] = ~eword_t'(0);
          dbi_flip = '1;
        end
      endcase
      send_read(tag_at(index), flips, dbi_flip, edc_flip, kind % 2 == 0, uis, gap_chance);
    end
  endtask

  // Waits until no result is due and the last one is SNAPSHOT_LAG cycles old
  task automatic settle();
    int last;
    last = cycle;
    foreach (result_queue[i]) if (result_queue[i].due > last) last = result_queue[i].due;
    wait_until(last + SNAPSHOT_LAG);
  endtask

  // --------------------------------------------------------------------------
  // Register agent
  // --------------------------------------------------------------------------
  // A second process makes the accesses that meet traffic, either once at a
  // given cycle or over and over until it is stopped.
  typedef enum int {
    JOB_NONE,
    JOB_READER,
    JOB_HIGH,
    JOB_CLEAR,
    JOB_CONTROL,
    JOB_BIN
  } job_t;

  job_t agent_job  = JOB_NONE;
  logic agent_stop = 1'b0;
  int   agent_at;
  int   agent_value;

  initial begin
    forever begin
      wait (agent_job != JOB_NONE);
      case (agent_job)
        JOB_READER: begin
          while (!agent_stop) begin
            bin_read($urandom_range(BINS - 1));
            if ($urandom_range(3) == 0) high_expect("HIST_HIGH repeated during traffic");
          end
        end
        JOB_HIGH: while (!agent_stop) high_expect("HIST_HIGH during traffic");
        default: begin
          wait_until(agent_at);
          case (agent_job)
            JOB_CLEAR:   reg_write(HIST_CLEAR, 32'h0);
            JOB_CONTROL: reg_write(HIST_CONTROL, 32'(agent_value));
            default:     bin_read(agent_value);
          endcase
          if ((agent_job == JOB_BIN ? snapshot_request : last_request) != agent_at) begin
            fail($sformatf("timed access made late, due at %0d", agent_at));
          end
        end
      endcase
      agent_job = JOB_NONE;
    end
  end

  task automatic agent_start(input job_t job, input int at = 0, input int value = 0);
    agent_at    = at;
    agent_value = value;
    agent_job   = job;
  endtask

  task automatic agent_finish();
    agent_stop = 1'b1;
    while (agent_job != JOB_NONE) step();
    agent_stop = 1'b0;
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================
  int release_cycle;

  function automatic void model_reset();
    read_dbi_enable  = 1'b1;
    write_dbi_enable = 1'b1;
    data_enable      = 1'b1;
    dbi_enable       = 1'b1;
    edc_enable       = 1'b1;
    dq_mask          = '0;
    result_queue.delete();
    hist_events.delete();
    enable_changes.delete();
    for (int b = 0; b < BINS; b++) bin_base[b] = '0;
    clear_cycle   = cycle - 1;
    snapshot_bin  = 0;
    snapshot_high = '0;
    for (int i = 0; i < INFLIGHT_DEPTH; i++) begin
      burst_issued[i] = 1'b0;
      burst_tag[i]    = 'x;
    end
  endfunction

  task automatic reset_device();
    rst_n = 1'b0;
    step(3);
    rst_n         = 1'b1;
    release_cycle = cycle;
    model_reset();
  endtask

  // --------------------------------------------------------------------------
  // Model against the known answers of its order code
  // --------------------------------------------------------------------------
  task automatic test_vectors();
    eword_t vector_logical [4];
    eword_t vector_pin [4];
    eword_t model_pin [4];
    word_t  vector_dbi;
    word_t  vector_edc;
    word_t  model_dbi;
    int     file;
    int     code;
    int     enable;
    int     vectors;
    string  line;
    file = $fopen("tests/cases/check_crc8_bursts.txt", "r");
    if (file == 0) begin
      $display("TEST FAILED: cannot open tests/cases/check_crc8_bursts.txt");
      $fatal(1);
    end
    vectors = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() > 8 && line.substr(0, 0) != "#") begin
        void'($sscanf(line, "%d %d %h %h %h %h %h %h %h %h %h %h", code, enable,
                      vector_logical[0], vector_logical[1], vector_logical[2], vector_logical[3],
                      vector_pin[0], vector_pin[1], vector_pin[2], vector_pin[3], vector_dbi,
                      vector_edc));
        if (code == VECTOR_CODE) begin
          model_encode(vector_logical, enable[0], model_pin, model_dbi);
          if (model_pin != vector_pin || model_dbi != vector_dbi
              || model_edc(model_pin, model_dbi) != vector_edc) begin
            fail($sformatf("reference model differs from vector line %0d", vectors));
          end
          vectors++;
        end
      end
    end
    $fclose(file);
    if (vectors < 32) fail($sformatf("only %0d model vectors", vectors));
  endtask

  // --------------------------------------------------------------------------
  // Reset values, first access in the first cycle after reset
  // --------------------------------------------------------------------------
  task automatic test_reset_values();
    reset_device();
    reg_expect(HIST_CONTROL, 32'h1, "HIST_CONTROL after reset");
    reg_expect(HIST_HIGH, 32'h0, "HIST_HIGH after reset");
    reg_expect(HIST_CLEAR, 32'h0, "HIST_CLEAR");
    reg_expect(EDC_BASE + 1, {16'd0, 8'h07, 5'd0, EDC_LANE_SWAP, OUTPUT_MSB_FIRST,
                              INPUT_MSB_FIRST}, "CRC_ORDER");
    bins_final();
    reg_write(HIST_CONTROL, 32'hFFFF_FFFE);
    reg_expect(HIST_CONTROL, 32'h0, "HIST_CONTROL bit 0 only");
    reg_write(HIST_CONTROL, 32'h1);
  endtask

  // --------------------------------------------------------------------------
  // Every frame kind
  // --------------------------------------------------------------------------
  // Strays before any issue, then error frames, broken frames and older
  // generations between random frames of the latest issue
  task automatic test_frame_kinds();
    eword_t    flips [4];
    bin_step_t uis;
    send_stray(7'h05, 1'b0);
    send_stray(7'h46, 1'b1);
    step(3);
    issue_all();
    for (int round = 0; round < 240; round++) begin
      int   index;
      tag_t older;
      index = $urandom_range(INFLIGHT_DEPTH - 1);
      case (round % 8)
        0: send_error({1'($urandom), 6'($urandom)});
        1: begin
          for (int k = 0; k < 4; k++) flips[k] = {$urandom, $urandom};
          send_read(tag_at(32 + index % 32), flips, $urandom, $urandom, 1'b0, uis, 20,
                    $urandom_range(3));
        end
        2: begin
          older = tag_at(32 + index % 32) ^ 7'h40;
          for (int k = 0; k < 4; k++) flips[k] = ~eword_t'(0);
          send_read(older, flips, '1, '1, 1'b1, uis);
          send_write_edc(tag_at(index % 32) ^ 7'h40, '1, uis);
        end
        default: send_random(index, round % 3 == 0 ? 30 : 0);
      endcase
      if (round % 40 == 39) begin
        settle();
        bins_final();
      end else if ($urandom_range(3) == 0) step($urandom_range(4));
    end
    settle();
    bins_final();
  endtask

  // --------------------------------------------------------------------------
  // DQ_MASK and the compare enables
  // --------------------------------------------------------------------------
  task automatic test_masks();
    for (int setting = 0; setting < 16; setting++) begin
      reg_write(COMPARE_BASE, 32'(setting % 8));
      reg_write(COMPARE_BASE + 1, setting < 8 ? 32'h0000_A5C3 : 32'($urandom_range(16'hFFFF)));
      for (int round = 0; round < 24; round++) send_random($urandom_range(INFLIGHT_DEPTH - 1));
      settle();
      bins_final();
    end
    reg_write(COMPARE_BASE, 32'h7);
    reg_write(COMPARE_BASE + 1, 32'hFFFF);
    for (int round = 0; round < 16; round++) send_read_all_fail(tag_at(32 + round));
    settle();
    bins_final();
    reg_write(COMPARE_BASE + 1, 32'h0);
  endtask

  // --------------------------------------------------------------------------
  // Read DBI off, then on again
  // --------------------------------------------------------------------------
  task automatic test_read_dbi();
    reg_write(HIST_CLEAR, 32'h0);
    reg_write(EDC_BASE, 32'h1);
    issue_all();
    for (int round = 0; round < 120; round++) send_random($urandom_range(INFLIGHT_DEPTH - 1));
    for (int round = 0; round < 20; round++) send_read_all_fail(tag_at(32 + round));
    settle();
    bins_final();
    reg_write(EDC_BASE, 32'h3);
    issue_all();
    for (int round = 0; round < 120; round++) send_random($urandom_range(INFLIGHT_DEPTH - 1));
    settle();
    bins_final();
  endtask

  // --------------------------------------------------------------------------
  // Every bit failing at the closest frame spacing, bins read meanwhile
  // --------------------------------------------------------------------------
  // 400 read frames back to back and then 2,000 write-EDC frames, one a
  // cycle, carry the DQ and DBI low parts 50 times and the EDC low parts 12
  // and 62 times more. A mixed stream follows.
  task automatic closest_phase(input int phase, input int frames);
    agent_start(JOB_READER);
    for (int n = 0; n < frames; n++) begin
      case (phase)
        0: send_read_all_fail(tag_at(32 + n % 32));
        1: send_write_all_fail(tag_at(n % 32));
        default: begin
          if ($urandom_range(1) == 0) send_read_all_fail(tag_at(32 + n % 32));
          else                        send_write_all_fail(tag_at(n % 32));
        end
      endcase
    end
    agent_finish();
    settle();
    bins_final();
  endtask

  task automatic test_closest();
    reg_write(HIST_CLEAR, 32'h0);
    closest_phase(0, 400);
    closest_phase(1, 2000);
    if (bin_sum(0, cycle) != 48'd6400 || bin_sum(16, cycle) != 48'd6400
        || bin_sum(18, cycle) != 48'd38400) begin
      fail("closest spacing: the model lost UIs of its own frames");
    end
    closest_phase(2, 400);

    // Read DBI off
    reg_write(EDC_BASE, 32'h1);
    issue_all();
    for (int n = 0; n < 100; n++) send_read_all_fail(tag_at(32 + n % 32));
    settle();
    bins_final();
    reg_write(EDC_BASE, 32'h3);
    issue_all();
  endtask

  // --------------------------------------------------------------------------
  // HIST_CLEAR meeting results
  // --------------------------------------------------------------------------
  // A read frame all failing (result r) is followed by write-EDC frames one a
  // cycle and a second read frame. The clear moves from r - 1 to r + 6, so it
  // meets the read frame's UIs still in the pipeline and write-EDC results in
  // the cycle before, the cycle of and the cycle after the clear.
  task automatic clear_trial(input int offset);
    int        first_due;
    bin_step_t uis;
    reg_write(HIST_CLEAR, 32'h0);
    first_due = cycle + 7;
    agent_start(JOB_CLEAR, first_due + offset);
    send_read_all_fail(tag_at(40));
    for (int n = 0; n < 8; n++) send_write_edc(tag_at(n), suffix_flip(n), uis);
    send_read_all_fail(tag_at(41));
    agent_finish();
    settle();
    bins_final();
  endtask

  task automatic test_clear();
    for (int offset = -1; offset <= 6; offset++) clear_trial(offset);
  endtask

  // --------------------------------------------------------------------------
  // HIST_CONTROL written in the result cycle and either side of it
  // --------------------------------------------------------------------------
  task automatic enable_trial(input int offset, input logic value);
    int        first_due;
    bin_step_t uis;
    reg_write(HIST_CLEAR, 32'h0);
    reg_write(HIST_CONTROL, 32'(!value));
    first_due = cycle + 3;
    agent_start(JOB_CONTROL, first_due + 2 + offset, value);
    for (int n = 0; n < 6; n++) send_write_edc(tag_at(n), suffix_flip(n), uis);
    send_read_all_fail(tag_at(42));
    agent_finish();
    settle();
    bins_final();
  endtask

  task automatic test_enable();
    for (int offset = -1; offset <= 1; offset++) begin
      enable_trial(offset, 1'b0);
      enable_trial(offset, 1'b1);
    end
    reg_write(HIST_CONTROL, 32'h1);
    reg_expect(HIST_CONTROL, 32'h1, "HIST_CONTROL");
  endtask

  // --------------------------------------------------------------------------
  // Bin reads against results
  // --------------------------------------------------------------------------
  task automatic distance_trial(input int offset, input int bin);
    int due;
    reg_write(HIST_CLEAR, 32'h0);
    due = cycle + 7;
    agent_start(JOB_BIN, due + offset, bin);
    send_read_all_fail(tag_at(43));
    agent_finish();
    settle();
    bin_read(bin, 1'b1);
  endtask

  task automatic test_bin_reads();
    for (int offset = -2; offset <= SNAPSHOT_LAG + 1; offset++) begin
      for (int bin = 0; bin < BINS; bin += 3) distance_trial(offset, bin);
    end

    // Final count exactly 8 cycles after the last result, for every bin
    for (int bin = 0; bin < BINS; bin++) begin
      int due;
      for (int n = 0; n < 3; n++) send_read_all_fail(tag_at(44 + n));
      send_write_all_fail(tag_at(bin));
      due = cycle + 2;
      wait_until(due + SNAPSHOT_LAG);
      bin_read(bin, 1'b1);
    end
  endtask

  // --------------------------------------------------------------------------
  // HIST_HIGH without a new bin read
  // --------------------------------------------------------------------------
  // Other registers, traffic and a clear in between leave the snapshot as it
  // was.
  task automatic test_high();
    bin_read(13);
    high_expect("HIST_HIGH read again");
    reg_expect(HIST_CONTROL, 32'h1, "HIST_CONTROL");
    high_expect("HIST_HIGH after another register");
    agent_start(JOB_HIGH);
    for (int n = 0; n < 20; n++) send_read_all_fail(tag_at(32 + n));
    agent_finish();
    reg_write(HIST_CLEAR, 32'h0);
    high_expect("HIST_HIGH after a clear");
    settle();
    bins_final();
  endtask

  // --------------------------------------------------------------------------
  // Flush
  // --------------------------------------------------------------------------
  // A frame whose result came before the flush or in its cycle counts in
  // full, its DQ UIs still on their way included. A frame still in the
  // receive pipeline gives no result.
  task automatic pulse_flush();
    flush = 1'b1;
    step();
    flush = 1'b0;
  endtask

  task automatic test_flush();
    for (int offset = 0; offset <= 5; offset++) begin
      int due;
      issue_all();
      due = cycle + 7;
      send_read_all_fail(tag_at(32));
      wait_until(due + offset);
      pulse_flush();
      settle();
      bins_final();
    end
    for (int offset = 1; offset <= 2; offset++) begin
      issue_all();
      send_read_all_fail(tag_at(33));
      void'(result_queue.pop_back());
      void'(hist_events.pop_back());
      step(offset - 1);
      pulse_flush();
      settle();
      bins_final();
    end
    issue_all();
    for (int e = 0; e < 3; e++) begin
      rx_valid       = 1'b1;
      rx_entry.kind  = RXK_READ;
      rx_entry.tag   = tag_at(34);
      rx_entry.index = 3'(e);
      rx_entry.last  = 1'b0;
      rx_entry.data  = burst_pin[34][e];
      step();
    end
    rx_valid = 1'b0;
    pulse_flush();
    step(2);
    issue_all();
    for (int n = 0; n < 10; n++) send_random($urandom_range(INFLIGHT_DEPTH - 1));
    settle();
    bins_final();
  endtask

  // --------------------------------------------------------------------------
  // clk_eng reset in mid-traffic
  // --------------------------------------------------------------------------
  // Enough failing frames first that every high part is nonzero. The first
  // access after release is made in the first cycle. Pass p reads bins 4p to
  // 4p + 3 in the 20 cycles in which the high parts are cleared, and the last
  // pass starts with HIST_HIGH and HIST_CONTROL.
  task automatic reset_trial(input int pass);
    reg_write(HIST_CONTROL, 32'h0);
    reg_write(HIST_CONTROL, 32'h1);
    for (int n = 0; n < 40; n++) send_read_all_fail(tag_at(32 + n % 32));
    for (int n = 0; n < 40; n++) send_write_all_fail(tag_at(n % 32));
    settle();
    bins_final();
    for (int b = 0; b < BINS; b++) begin
      if (bin_sum(b, cycle) < 48'd512) fail($sformatf("bin %0d below 512 before reset", b));
    end
    bin_read(7);
    reg_write(HIST_CONTROL, 32'h0);
    for (int n = 0; n < 3; n++) send_read_all_fail(tag_at(32 + n));
    rx_valid       = 1'b1;
    rx_entry.kind  = RXK_READ;
    rx_entry.tag   = tag_at(40);
    rx_entry.index = 3'd0;
    rx_entry.last  = 1'b0;
    rx_entry.data  = '0;
    step();
    rx_valid = 1'b0;

    // Request in reset, no acknowledge
    #2 rst_n = 1'b0;
    reg_req      = '0;
    reg_req.req  = 1'b1;
    reg_req.addr = HIST_BIN0 + 20'd18;
    last_request = cycle;
    step();
    reg_req = '0;
    for (int t = 0; t < ACCESS_SPACING - 1; t++) begin
      if (reg_rsp.ack !== 1'b0) fail("register acknowledge in reset");
      step();
    end
    if (reg_rsp.ack !== 1'b0 || result_valid !== 1'b0) fail("register or result port active in reset");
    rst_n         = 1'b1;
    release_cycle = cycle;
    model_reset();
    if (last_request + ACCESS_SPACING > cycle) fail("first access after release would wait");

    if (pass < 5) begin
      for (int b = 0; b < BINS; b++) bin_read((4 * pass + b) % BINS, 1'b0, 1'b0);
      high_expect("HIST_HIGH after the bins");
      reg_expect(HIST_CONTROL, 32'h1, "HIST_CONTROL after reset");
    end else begin
      high_expect("HIST_HIGH in the first cycle after reset");
      reg_expect(HIST_CONTROL, 32'h1, "HIST_CONTROL after reset");
      for (int b = BINS - 1; b >= 0; b--) bin_read(b);
    end

    // Counting starts again from zero
    issue_all();
    for (int n = 0; n < 20; n++) send_read_all_fail(tag_at(32 + n));
    for (int n = 0; n < 20; n++) send_random($urandom_range(INFLIGHT_DEPTH - 1));
    settle();
    bins_final();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    errors          = 0;
    cycle           = 0;
    last_request    = -ACCESS_SPACING;
    results_checked = 0;
    bin_reads       = 0;
    frames_counted  = 0;
    flush       = 1'b0;
    reg_req     = '0;
    issue_valid = 1'b0;
    issue_evt   = '0;
    wd_valid    = 1'b0;
    ex_valid    = 1'b0;
    rx_valid    = 1'b0;
    log_valid   = 1'b0;
    log_req     = '0;
    rec_ready   = 1'b1;

    test_vectors();
    test_reset_values();
    $display("reset values: %0d bin reads", bin_reads);
    test_frame_kinds();
    $display("frame kinds: %0d results, %0d frames counted", results_checked, frames_counted);
    test_masks();
    $display("masks and enables: %0d results", results_checked);
    test_read_dbi();
    $display("read DBI off and on: %0d results", results_checked);
    test_closest();
    $display("closest spacing: %0d results, %0d bin reads", results_checked, bin_reads);
    test_clear();
    $display("clear meets results: %0d results", results_checked);
    test_enable();
    $display("enable meets results: %0d results", results_checked);
    test_bin_reads();
    $display("bin reads against results: %0d bin reads", bin_reads);
    test_high();
    $display("HIST_HIGH repeated: %0d bin reads", bin_reads);
    test_flush();
    $display("flush: %0d results", results_checked);
    for (int pass = 0; pass < 6; pass++) reset_trial(pass);
    $display("reset in mid-traffic: %0d results", results_checked);

    fold_events(cycle);
    if (result_queue.size() != 0) fail($sformatf("%0d results missing", result_queue.size()));
    if (results_checked < 4000) fail($sformatf("only %0d results", results_checked));
    if (errors != 0) begin
      $display("TEST FAILED: %0d errors", errors);
      $fatal(1);
    end
    $display("%0d results, %0d bin reads, %0d frames counted", results_checked, bin_reads,
             frames_counted);
    $display("TEST PASSED");
    $finish;
  end

endmodule

// ============================================================================
// tb_check_path.sv
// Check path results, fail records and registers
// ============================================================================

`timescale 1ns / 1ps

module tb_check_path;

  import gte_pkg::*;

  // Non-default orders: input MSB first, output LSB first, lanes swapped
  localparam bit                       INPUT_MSB_FIRST  = 1'b1;
  localparam bit                       OUTPUT_MSB_FIRST = 1'b0;
  localparam bit                       EDC_LANE_SWAP    = 1'b1;
  localparam int                       VECTOR_CODE      = 5;
  localparam bit                       CHANNEL          = 1'b1;
  localparam logic [REG_ADDR_BITS-1:0] CHANNEL_BASE     = REG_BASE_CH1;
  localparam logic [REG_ADDR_BITS-1:0] EDC_BASE         = CHANNEL_BASE + REG_ADDR_BITS'(REG_OFS_EDC);
  localparam logic [REG_ADDR_BITS-1:0] COMPARE_BASE     = CHANNEL_BASE + REG_ADDR_BITS'(REG_OFS_COMPARE);
  localparam int                       CAPTURE_RECORDS  = 64;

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
    .CAPTURE_WORDS    (16 * CAPTURE_RECORDS)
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
  // Model state per tag index
  // --------------------------------------------------------------------------
  logic   read_dbi_enable;
  logic   write_dbi_enable;
  logic   data_enable;
  logic   dbi_enable;
  logic   edc_enable;
  logic [15:0] dq_mask;

  tag_t   burst_tag     [INFLIGHT_DEPTH];
  logic   burst_write   [INFLIGHT_DEPTH];
  eword_t burst_logical [INFLIGHT_DEPTH][4];
  eword_t burst_pin     [INFLIGHT_DEPTH][4];
  word_t  burst_dbi     [INFLIGHT_DEPTH];
  word_t  burst_edc     [INFLIGHT_DEPTH];

  logic   detail_present  [INFLIGHT_DEPTH];
  tag_t   detail_tag      [INFLIGHT_DEPTH];
  logic   detail_data     [INFLIGHT_DEPTH];
  eword_t detail_xor      [INFLIGHT_DEPTH][4];
  word_t  detail_dbi_xor  [INFLIGHT_DEPTH];
  word_t  detail_received [INFLIGHT_DEPTH];
  word_t  detail_computed [INFLIGHT_DEPTH];
  int     detail_count    [INFLIGHT_DEPTH];

  fail_record_t expected_record [int];
  int           requests;
  int           sequence_next;

  function automatic int index_of(input tag_t tag);
    return int'(tag[TAG_INDEX_BITS-1:0]);
  endfunction

  // --------------------------------------------------------------------------
  // Cycle count and error tally
  // --------------------------------------------------------------------------
  // A value driven while cycle reads k is sampled at the edge that moves cycle
  // to k + 1.
  int cycle;
  int release_cycle;
  int errors;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    if (errors < 30) $display("[%0d] %s", cycle, text);
  endtask

  task automatic step(input int count = 1);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // ==========================================================================
  // Drivers
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  task automatic reg_access(input logic write, input logic [REG_ADDR_BITS-1:0] address,
                            input logic [31:0] wdata, output logic [31:0] rdata);
    reg_req       = '0;
    reg_req.req   = 1'b1;
    reg_req.write = write;
    reg_req.addr  = address;
    reg_req.wdata = wdata;
    step();
    reg_req = '0;
    for (int wait_cycles = 0; wait_cycles < 16 && !reg_rsp.ack; wait_cycles++) step();
    if (!reg_rsp.ack) fail($sformatf("register %h: no acknowledge", address));
    rdata = reg_rsp.rdata;
    step();
  endtask

  task automatic reg_write(input logic [REG_ADDR_BITS-1:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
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
    if (value !== expected) fail($sformatf("%s reads %0d (%h), expected %0d", name, value, value,
                                           expected));
  endtask

  // --------------------------------------------------------------------------
  // Issue a burst with fresh random data
  // --------------------------------------------------------------------------
  task automatic issue(input logic write, input tag_t tag, input logic replay = 1'b0);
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
    if (!replay) begin
      burst_tag[index]     = tag;
      burst_write[index]   = write;
      burst_logical[index] = logical;
      model_encode(logical, write ? write_dbi_enable : read_dbi_enable, burst_pin[index],
                   burst_dbi[index]);
      burst_edc[index]      = model_edc(burst_pin[index], burst_dbi[index]);
      detail_present[index] = 1'b0;
    end

    issue_evt        = '0;
    issue_evt.write  = write;
    issue_evt.replay = replay;
    issue_evt.tag    = tag;
    issue_evt.thread = 3'($urandom);
    issue_evt.bank   = 4'($urandom);
    issue_valid      = 1'b1;
    step();
    issue_valid = 1'b0;
    if (!replay) begin
      for (int k = 0; k < 4; k++) begin
        wd_valid = write;
        ex_valid = !write;
        wd_data  = write ? logical[k] : eword_t'($urandom);
        ex_data  = write ? eword_t'($urandom) : logical[k];
        step();
      end
      wd_valid = 1'b0;
      ex_valid = 1'b0;
    end
    step(4);
  endtask

  // --------------------------------------------------------------------------
  // Return frames and the result scoreboard
  // --------------------------------------------------------------------------
  typedef struct packed {
    int            due;
    check_result_t value;
  } result_expect_t;

  result_expect_t result_queue [$];
  int             results_checked;
  int             tally_read_frames;
  int             tally_data_fails;
  int             tally_dbi_fails;
  int             tally_frame_errors;

  always @(posedge clk) begin
    result_expect_t head;
    if (rst_n && result_valid) begin
      if (result_queue.size() == 0) begin
        fail($sformatf("unexpected result %p", result));
      end else begin
        head = result_queue.pop_front();
        if (head.due != cycle || result !== head.value) begin
          fail($sformatf("result %p at %0d, expected %p at %0d", result, cycle, head.value,
                         head.due));
        end
        results_checked++;
      end
    end
  end

  function automatic int ones64(input eword_t value);
    int count;
    count = 0;
    for (int i = 0; i < 64; i++) count += int'(value[i]);
    return count;
  endfunction

  // Sends the frame of tag with the given corruption, predicts its result and
  // updates the model's detail. skip_entry drops one entry of a read frame.
  task automatic receive(input tag_t tag, input eword_t data_flip [4], input word_t dbi_flip,
                         input word_t edc_flip, input int gap_chance = 0,
                         input int skip_entry = -1);
    int             index;
    eword_t         pin [4];
    eword_t         crc_pin [4];
    word_t          dbi;
    word_t          edc;
    word_t          computed;
    eword_t         logical_xor [4];
    eword_t         mask;
    int             count;
    logic           intact;
    result_expect_t expected;

    index  = index_of(tag);
    intact = burst_write[index] || skip_entry < 0;
    for (int k = 0; k < 4; k++) pin[k] = burst_pin[index][k] ^ data_flip[k];
    dbi = burst_dbi[index] ^ dbi_flip;
    edc = burst_edc[index] ^ edc_flip;
    for (int ui = 0; ui < 4; ui++) mask[16 * ui +: 16] = ~dq_mask;

    // A lost entry adds nothing to the CRC computed on chip
    for (int k = 0; k < 4; k++) crc_pin[k] = k == skip_entry ? '0 : pin[k];
    computed = burst_write[index] ? burst_edc[index] : model_edc(crc_pin, dbi);
    count    = 0;
    for (int k = 0; k < 4; k++) begin
      logical_xor[k] = pin[k] ^ burst_pin[index][k];
      for (int b = 0; b < 8; b++) begin
        if (read_dbi_enable && (dbi[8 * k + b] ^ burst_dbi[index][8 * k + b])) begin
          logical_xor[k][8 * b +: 8] = ~logical_xor[k][8 * b +: 8];
        end
      end
      logical_xor[k] &= mask;
      count += ones64(logical_xor[k]);
    end

    expected.value.tag        = tag;
    expected.value.write      = burst_write[index];
    expected.value.data_fail  = !burst_write[index] && intact && data_enable && count != 0;
    expected.value.dbi_fail   = !burst_write[index] && intact && dbi_enable
                                && dbi != burst_dbi[index];
    expected.value.edc_fail   = edc_enable && intact && edc != computed;
    expected.value.frame_fail = !intact;


    if (burst_write[index]) begin
      rx_valid       = 1'b1;
      rx_entry.kind  = RXK_WEDC;
      rx_entry.tag   = tag;
      rx_entry.index = 3'd0;
      rx_entry.last  = 1'b1;
      rx_entry.data  = {32'd0, edc};
      expected.due   = cycle + 3;
      result_queue.push_back(expected);
      step();
    end else begin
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
        if (e == 4) begin
          expected.due = cycle + 3;
          result_queue.push_back(expected);
        end
        step();
      end
    end
    rx_valid = 1'b0;
    rx_entry = 'x;
    step(3);

    // A frame of an older issue at its index is not counted by the compare
    if (!burst_write[index] && burst_tag[index] == tag) begin
      if (intact) tally_read_frames++;
      if (expected.value.data_fail) tally_data_fails++;
      if (expected.value.dbi_fail) tally_dbi_fails++;
    end
    if (!intact) tally_frame_errors++;

    if ((expected.value.data_fail || expected.value.dbi_fail || expected.value.edc_fail
         || expected.value.frame_fail) && burst_tag[index] == tag) begin
      detail_present[index]  = 1'b1;
      detail_tag[index]      = tag;
      detail_data[index]     = !burst_write[index] && intact;
      detail_received[index] = edc;
      detail_computed[index] = computed;
      if (detail_data[index]) begin
        detail_xor[index]     = logical_xor;
        detail_dbi_xor[index] = dbi ^ burst_dbi[index];
        detail_count[index]   = count;
      end
    end
  endtask

  task automatic receive_clean(input tag_t tag);
    eword_t none [4];
    for (int k = 0; k < 4; k++) none[k] = '0;
    receive(tag, none, '0, '0);
  endtask

  task automatic receive_error_frame(input tag_t tag);
    result_expect_t expected;
    rx_valid       = 1'b1;
    rx_entry.kind  = RXK_ERROR;
    rx_entry.tag   = tag;
    rx_entry.index = 3'd0;
    rx_entry.last  = 1'b1;
    rx_entry.data  = '0;
    expected.due   = cycle + 3;
    expected.value = '0;
    expected.value.tag        = tag;
    expected.value.frame_fail = 1'b1;
    result_queue.push_back(expected);
    tally_frame_errors++;
    step();
    rx_valid = 1'b0;
    step(3);
  endtask

  // --------------------------------------------------------------------------
  // Log requests and the expected records
  // --------------------------------------------------------------------------
  task automatic offer_log(input tag_t tag, input rec_kind_t kind, input logic [11:0] flags,
                           input logic [3:0] attempts);
    int           index;
    logic [47:0]  time_stamp;
    fail_record_t record;
    logic         with_detail;
    logic         write;

    index          = index_of(tag);
    log_req        = '0;
    log_req.kind   = kind;
    log_req.flags  = flags;
    log_req.tag    = tag;
    log_req.thread = 3'($urandom);
    log_req.attempts = attempts;
    log_req.op     = burst_write[index] ? OP_WR : OP_RD;
    log_req.bank   = 4'($urandom);
    log_req.row    = 14'($urandom);
    log_req.col    = 7'($urandom);
    log_valid      = 1'b1;
    if (!log_ready) fail("log request not ready");

    time_stamp  = 48'(cycle - release_cycle);
    write       = burst_write[index] || flags[FLAG_WRITE];
    with_detail = detail_present[index] && detail_tag[index] == tag && kind != REC_ABORT;
    record      = '0;
    record[0]   = {REC_MAGIC, CHANNEL, log_req.thread, attempts, kind, flags};
    record[1]   = time_stamp[31:0];
    record[2]   = {16'(sequence_next), time_stamp[47:32]};
    record[3]   = {log_req.bank, 16'(log_req.row), 8'(log_req.col), log_req.op};
    record[15]  = {16'd0, tag, 9'd0};
    if (with_detail) begin
      record[13] = detail_received[index];
      record[14] = detail_computed[index];
      if (detail_data[index] && !write) begin
        for (int k = 0; k < 4; k++) begin
          record[4 + 2 * k] = detail_xor[index][k][31:0];
          record[5 + 2 * k] = detail_xor[index][k][63:32];
        end
        record[12]        = detail_dbi_xor[index];
        record[15][31:16] = 16'(detail_count[index]);
      end
    end
    expected_record[sequence_next] = record;
    sequence_next++;
    requests++;
  endtask

  task automatic request_log(input tag_t tag, input rec_kind_t kind, input logic [11:0] flags,
                             input logic [3:0] attempts, input int hold = 1);
    offer_log(tag, kind, flags, attempts);
    step();
    log_valid = 1'b0;
    step(hold - 1);
  endtask

  // --------------------------------------------------------------------------
  // Record stream
  // --------------------------------------------------------------------------
  int           ready_chance;
  int           record_words;
  int           records_received;
  fail_record_t received_record;

  always @(posedge clk) begin
    int sequence_number;
    if (!rst_n) begin
      record_words = 0;
    end else if (rec_valid && rec_ready) begin
      received_record[record_words] = rec_data;
      if (rec_last !== (record_words == 15)) fail($sformatf("rec_last wrong at word %0d",
                                                            record_words));
      record_words++;
      if (record_words == 16) begin
        record_words    = 0;
        sequence_number = int'(received_record[2][31:16]);
        if (!expected_record.exists(sequence_number)) begin
          fail($sformatf("record with unknown sequence %0d", sequence_number));
        end else begin
          for (int w = 0; w < 16; w++) begin
            if (received_record[w] !== expected_record[sequence_number][w]) begin
              fail($sformatf("record %0d word %0d is %h, expected %h", sequence_number, w,
                             received_record[w], expected_record[sequence_number][w]));
            end
          end
          expected_record.delete(sequence_number);
        end
        records_received++;
      end
    end
  end

  always @(negedge clk) rec_ready <= $urandom_range(99) < ready_chance;

  // The stream is idle once no word has been offered for 40 cycles, which is
  // longer than a queued request takes to reach the FIFO.
  task automatic wait_records();
    int quiet;
    quiet = 0;
    for (int t = 0; t < 20000 && quiet < 40; t++) begin
      quiet = rec_valid ? 0 : quiet + 1;
      step();
    end
    if (quiet < 40) fail("record stream never went idle");
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================
  task automatic reset_device();
    rst_n = 1'b0;
    step(3);
    rst_n            = 1'b1;
    release_cycle    = cycle;
    read_dbi_enable  = 1'b1;
    write_dbi_enable = 1'b1;
    data_enable      = 1'b1;
    dbi_enable       = 1'b1;
    edc_enable       = 1'b1;
    dq_mask          = '0;
    sequence_next    = 0;
    result_queue.delete();
    expected_record.delete();
    for (int i = 0; i < INFLIGHT_DEPTH; i++) begin
      detail_present[i] = 1'b0;
      burst_tag[i]      = 'x;
    end
  endtask

  initial begin
    eword_t       flips [4];
    eword_t       none [4];
    eword_t       vector_logical [4];
    eword_t       vector_pin [4];
    eword_t       model_pin [4];
    word_t        vector_dbi;
    word_t        vector_edc;
    word_t        model_dbi;
    int           file;
    int           code;
    int           enable;
    int           vectors;
    string        line;
    int           records_before;

    errors           = 0;
    cycle            = 0;
    results_checked  = 0;
    records_received = 0;
    requests         = 0;
    ready_chance     = 100;
    tally_read_frames  = 0;
    tally_data_fails   = 0;
    tally_dbi_fails    = 0;
    tally_frame_errors = 0;
    flush       = 1'b0;
    reg_req     = '0;
    issue_valid = 1'b0;
    issue_evt   = '0;
    wd_valid    = 1'b0;
    ex_valid    = 1'b0;
    rx_valid    = 1'b0;
    log_valid   = 1'b0;
    log_req     = '0;
    for (int k = 0; k < 4; k++) none[k] = '0;

    // The model reproduces the known answers of its order code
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

    // Register defaults, first access in the first cycle after reset
    reset_device();
    reg_expect(COMPARE_BASE, 32'h7, "compare control");
    reg_expect(EDC_BASE, 32'h3, "EDC control");
    reg_expect(EDC_BASE + 1, {16'd0, 8'h07, 5'd0, EDC_LANE_SWAP, OUTPUT_MSB_FIRST,
                              INPUT_MSB_FIRST}, "EDC parameters");
    reg_expect(COMPARE_BASE + 8'h30, 32'd0, "unmapped compare register");
    reg_write(COMPARE_BASE + 1, 32'h0000_A5C3);
    reg_expect(COMPARE_BASE + 1, 32'h0000_A5C3, "DQ mask");
    reg_write(COMPARE_BASE + 1, 32'd0);
    reg_req      = '0;
    reg_req.req  = 1'b1;
    reg_req.addr = CHANNEL_BASE + 20'h0600;
    step();
    reg_req = '0;
    for (int t = 0; t < 16; t++) begin
      if (reg_rsp !== '0) fail("answer outside both windows");
      step();
    end

    // Clean traffic and each kind of error
    for (int round = 0; round < 120; round++) begin
      tag_t tag;
      tag = {1'($urandom), 6'(round)};
      issue($urandom_range(2) == 0, tag);
      for (int k = 0; k < 4; k++) flips[k] = '0;
      case (round % 6)
        0: receive_clean(tag);
        1: begin
          flips[$urandom_range(3)] = eword_t'(1) << $urandom_range(63);
          receive(tag, flips, '0, '0);
        end
        2: receive(tag, none, word_t'(1) << $urandom_range(31), '0);
        3: receive(tag, none, '0, word_t'(1) << $urandom_range(31));
        4: begin
          flips[0] = {$urandom, $urandom};
          flips[3] = {$urandom, $urandom};
          receive(tag, flips, word_t'($urandom), word_t'($urandom), 40);
        end
        default: receive(tag, none, '0, '0, 0, $urandom_range(3));
      endcase
      step($urandom_range(3));
      request_log(tag, round % 3 == 0 ? REC_FAIL_HARD : REC_FAIL_NORETRY,
                  12'($urandom) & 12'h01F, 4'($urandom));
    end
    receive_error_frame(tag_t'(7'h15));
    wait_records();
    $display("traffic: %0d results, %0d records", results_checked, records_received);

    // Pass on retry keeps the detail of the failing attempt
    issue(1'b0, 7'h21);
    flips[0] = 64'h0000_0000_0000_0100;
    flips[1] = '0;
    flips[2] = '0;
    flips[3] = '0;
    receive(7'h21, flips, '0, '0);
    issue(1'b0, 7'h21, 1'b1);
    receive_clean(7'h21);
    step(2);
    request_log(7'h21, REC_PASS_RETRY, 12'h001, 4'd2);

    // Write record, abort record, and a record without a failing frame
    issue(1'b1, 7'h22);
    receive(7'h22, none, '0, 32'h0000_8000);
    issue(1'b0, 7'h23);
    receive_clean(7'h23);
    step(2);
    request_log(7'h22, REC_FAIL_HARD, 12'h014, 4'd3);
    request_log(7'h23, REC_FAIL_NORETRY, 12'h008, 4'd0);
    request_log(7'h23, REC_ABORT, 12'h200, 4'd0);
    wait_records();

    // A return of an older generation leaves the detail alone
    issue(1'b0, 7'h44);
    flips[0] = 64'h0000_0000_0002_0000;
    receive(7'h44, flips, '0, '0);
    flips[0] = 64'h1;
    receive(7'h04, flips, '0, '0);
    step(2);
    request_log(7'h04, REC_FAIL_HARD, 12'h001, 4'd1);
    request_log(7'h44, REC_FAIL_HARD, 12'h001, 4'd1);
    wait_records();

    // A failing frame at the index of a queued or building record replaces
    // the detail, and the record goes out without it
    for (int queued = 0; queued < 2; queued++) begin
      int sequence_before;
      issue(1'b0, 7'h25);
      flips[0] = 64'h0000_0000_0000_0300;
      receive(7'h25, flips, '0, '0);
      issue(1'b0, 7'h26);
      flips[0] = 64'h0000_0000_0000_0004;
      receive(7'h26, flips, '0, '0);
      step(2);
      if (queued == 1) request_log(7'h26, REC_FAIL_HARD, 12'h001, 4'd1);
      sequence_before = sequence_next;
      request_log(7'h25, REC_FAIL_HARD, 12'h001, 4'd1);
      flips[0] = 64'h0000_0000_0000_0001;
      receive(7'h25, flips, '0, '0);
      for (int w = 4; w < 15; w++) expected_record[sequence_before][w] = '0;
      expected_record[sequence_before][15][31:16] = '0;
      wait_records();
    end

    // Masks and enables
    reg_write(COMPARE_BASE + 1, 32'h0000_00F0);
    for (int round = 0; round < 12; round++) begin
      tag_t tag;
      tag = tag_t'(round + 8);
      issue(1'b0, tag);
      flips[0] = round % 2 == 0 ? 64'h0000_0000_00F0_0000 : 64'h0000_0000_0001_0000;
      flips[1] = '0;
      receive(tag, flips, '0, '0);
      request_log(tag, REC_FAIL_HARD, 12'h001, 4'd1);
    end
    reg_write(COMPARE_BASE + 1, 32'd0);
    reg_write(COMPARE_BASE, 32'h2);
    issue(1'b0, 7'h30);
    flips[0] = 64'hFF;
    receive(7'h30, flips, '0, '0);
    reg_write(COMPARE_BASE, 32'h7);
    reg_write(EDC_BASE, 32'h1);
    for (int round = 0; round < 6; round++) begin
      issue(1'b0, tag_t'(7'h31 + round));
      flips[0] = round % 2 == 0 ? 64'h0 : 64'h0000_0000_0000_8000;
      receive(tag_t'(7'h31 + round), flips, word_t'(round), '0);
      request_log(tag_t'(7'h31 + round), REC_FAIL_HARD, 12'h003, 4'd1);
    end
    reg_write(EDC_BASE, 32'h3);
    wait_records();

    // Flush forgets the detail of every tag
    issue(1'b0, 7'h3A);
    flips[0] = 64'h10;
    receive(7'h3A, flips, '0, '0);
    step(4);
    flush = 1'b1;
    step();
    flush = 1'b0;
    for (int i = 0; i < INFLIGHT_DEPTH; i++) detail_present[i] = 1'b0;
    request_log(7'h3A, REC_FAIL_HARD, 12'h001, 4'd1);
    wait_records();

    // Counters so far
    reg_expect(COMPARE_BASE + 2, tally_read_frames, "read frames");
    reg_expect(COMPARE_BASE + 3, tally_data_fails, "data fails");
    reg_expect(COMPARE_BASE + 4, tally_dbi_fails, "DBI fails");
    reg_expect(COMPARE_BASE + 5, tally_frame_errors, "frame errors");
    reg_expect(COMPARE_BASE + 6, requests, "records");
    reg_expect(COMPARE_BASE + 7, 32'd0, "dropped");
    reg_expect(COMPARE_BASE + 9, sequence_next, "sequence");
    if (records_received != requests) fail($sformatf("%0d records for %0d requests",
                                                     records_received, requests));

    // Capture FIFO full with the stream stalled: whole records are dropped
    // and counted, and the rest arrive intact after the stall
    ready_chance   = 0;
    records_before = records_received;
    issue(1'b0, 7'h50);
    flips[0] = 64'h3;
    receive(7'h50, flips, '0, '0);
    for (int n = 0; n < CAPTURE_RECORDS + 20; n++) begin
      request_log(7'h50, REC_FAIL_HARD, 12'h001, 4'(n), 9);
    end
    reg_expect(COMPARE_BASE + 8, CAPTURE_RECORDS, "capture level");
    reg_expect(COMPARE_BASE + 7, 20, "dropped while full");
    ready_chance = 60;
    wait_records();
    if (records_received - records_before != CAPTURE_RECORDS) begin
      fail($sformatf("%0d records after the stall", records_received - records_before));
    end
    if (expected_record.size() != 20) fail($sformatf("%0d records missing instead of 20",
                                                     expected_record.size()));
    expected_record.delete();

    // Requests in consecutive cycles overrun the request queue
    ready_chance = 100;
    reg_write(COMPARE_BASE + 7, 32'd0);
    records_before = records_received;
    for (int n = 0; n < 12; n++) request_log(7'h50, REC_FAIL_HARD, 12'h001, 4'(n), 1);
    wait_records();
    begin
      logic [31:0] dropped;
      reg_access(1'b0, COMPARE_BASE + 7, 32'd0, dropped);
      if (dropped == 0 || records_received - records_before + int'(dropped) != 12
          || expected_record.size() != int'(dropped)) begin
        fail($sformatf("queue overrun: %0d records, %0d dropped, %0d missing",
                       records_received - records_before, dropped, expected_record.size()));
      end
    end
    expected_record.delete();

    // Reset in mid-record and mid-frame, then a frame, a log request and a
    // register access in the first cycle after release
    ready_chance = 30;
    issue(1'b0, 7'h60);
    flips[0] = 64'h5;
    receive(7'h60, flips, '0, '0);
    request_log(7'h60, REC_FAIL_HARD, 12'h001, 4'd1);
    request_log(7'h60, REC_FAIL_HARD, 12'h001, 4'd2);
    step(3);
    rx_valid       = 1'b1;
    rx_entry.kind  = RXK_READ;
    rx_entry.tag   = 7'h60;
    rx_entry.index = 3'd0;
    rx_entry.last  = 1'b0;
    rx_entry.data  = '0;
    step();
    rx_valid = 1'b0;
    #2 rst_n = 1'b0;
    step(1);
    if (log_ready !== 1'b0 || rec_valid !== 1'b0 || result_valid !== 1'b0) begin
      fail("ports active in reset");
    end
    reset_device();
    offer_log(7'h61, REC_ABORT, 12'h800, 4'd0);
    reg_req      = '0;
    reg_req.req  = 1'b1;
    reg_req.addr = COMPARE_BASE + 9;
    step();
    log_valid = 1'b0;
    reg_req   = '0;
    if (!reg_rsp.ack || reg_rsp.rdata !== 32'd0) begin
      fail($sformatf("sequence read in the first cycle after reset: ack %0d value %0d",
                     reg_rsp.ack, reg_rsp.rdata));
    end
    step();
    issue(1'b0, 7'h61);
    flips[0] = 64'h8000_0000_0000_0000;
    receive(7'h61, flips, '0, '0);
    request_log(7'h61, REC_FAIL_HARD, 12'h001, 4'd1);
    wait_records();
    reg_expect(COMPARE_BASE + 6, 32'd2, "records after reset");
    if (expected_record.size() != 0) fail($sformatf("%0d records missing after reset",
                                                    expected_record.size()));

    if (result_queue.size() != 0) fail($sformatf("%0d results missing", result_queue.size()));
    if (results_checked < 150) fail($sformatf("only %0d results", results_checked));
    if (errors != 0) begin
      $display("TEST FAILED: %0d errors", errors);
      $fatal(1);
    end
    $display("%0d results and %0d records checked", results_checked, records_received);
    $display("TEST PASSED");
    $finish;
  end

endmodule

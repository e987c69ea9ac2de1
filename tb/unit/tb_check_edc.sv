// ============================================================================
// tb_check_edc.sv
// EDC unit in all eight order settings against vectors
// ============================================================================

`timescale 1ns / 1ps

module tb_check_edc;

  import gte_pkg::*;

  localparam int                       CODES      = 8;
  localparam int                       MAX_GROUPS = 128;
  localparam logic [REG_ADDR_BITS-1:0] EDC_BASE   = REG_BASE_CH0 + REG_ADDR_BITS'(REG_OFS_EDC);

  // --------------------------------------------------------------------------
  // Devices, one per order code
  // --------------------------------------------------------------------------
  logic       clk = 1'b0;
  logic       rst_n;
  logic       flush;
  reg_req_t   reg_req;
  logic       issue_valid;
  issue_evt_t issue_evt;
  logic       wd_valid;
  eword_t     wd_data;
  logic       ex_valid;
  eword_t     ex_data;

  reg_rsp_t                  reg_rsp      [CODES];
  logic                      rx_valid     [CODES];
  rx_entry_t                 rx_entry     [CODES];
  logic                      wb_valid     [CODES];
  logic [TAG_INDEX_BITS-1:0] wb_index     [CODES];
  logic [2:0]                wb_word      [CODES];
  eword_t                    wb_data      [CODES];
  logic                      exp_valid    [CODES];
  logic [TAG_INDEX_BITS-1:0] exp_index    [CODES];
  logic [1:0]                exp_word     [CODES];
  eword_t                    exp_data     [CODES];
  logic                      chk_valid    [CODES];
  logic [TAG_INDEX_BITS-1:0] chk_index    [CODES];
  logic                      chk_write    [CODES];
  word_t                     chk_dbi      [CODES];
  logic                      edc_valid    [CODES];
  tag_t                      edc_tag      [CODES];
  logic                      edc_write    [CODES];
  logic                      edc_fail     [CODES];
  word_t                     edc_received [CODES];
  word_t                     edc_computed [CODES];
  logic                      read_dbi     [CODES];

  always #5 clk = ~clk;

  for (genvar c = 0; c < CODES; c++) begin : g_dut
    edc_unit #(
      .BASE             (EDC_BASE),
      .INPUT_MSB_FIRST  (c % 2 == 1),
      .OUTPUT_MSB_FIRST ((c / 2) % 2 == 1),
      .EDC_LANE_SWAP    (c / 4 == 1)
    ) dut (
      .clk,
      .rst_n,
      .flush,
      .reg_req,
      .reg_rsp         (reg_rsp[c]),
      .issue_valid,
      .issue_evt,
      .wd_valid,
      .wd_data,
      .ex_valid,
      .ex_data,
      .wb_valid        (wb_valid[c]),
      .wb_index        (wb_index[c]),
      .wb_word         (wb_word[c]),
      .wb_data         (wb_data[c]),
      .exp_valid       (exp_valid[c]),
      .exp_index       (exp_index[c]),
      .exp_word        (exp_word[c]),
      .exp_data        (exp_data[c]),
      .chk_valid       (chk_valid[c]),
      .chk_index       (chk_index[c]),
      .chk_write       (chk_write[c]),
      .chk_dbi         (chk_dbi[c]),
      .rx_valid        (rx_valid[c]),
      .rx_entry        (rx_entry[c]),
      .edc_valid       (edc_valid[c]),
      .edc_tag         (edc_tag[c]),
      .edc_write       (edc_write[c]),
      .edc_fail        (edc_fail[c]),
      .edc_received    (edc_received[c]),
      .edc_computed    (edc_computed[c]),
      .read_dbi_enable (read_dbi[c])
    );
  end

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------
  int     group_count;
  logic   vector_dbi_enable [MAX_GROUPS];
  eword_t vector_logical    [MAX_GROUPS][4];
  eword_t vector_pin        [MAX_GROUPS][4];
  word_t  vector_dbi        [MAX_GROUPS];
  word_t  vector_edc        [MAX_GROUPS][CODES];

  task automatic load_vectors();
    int     file;
    int     fields;
    int     code;
    int     enable;
    int     lines;
    eword_t logical [4];
    eword_t pin [4];
    word_t  dbi;
    word_t  edc;
    string  line;

    file = $fopen("tests/cases/check_crc8_bursts.txt", "r");
    if (file == 0) begin
      $display("TEST FAILED: cannot open tests/cases/check_crc8_bursts.txt");
      $fatal(1);
    end
    lines = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() > 8 && line.substr(0, 0) != "#") begin
        fields = $sscanf(line, "%d %d %h %h %h %h %h %h %h %h %h %h", code, enable,
                         logical[0], logical[1], logical[2], logical[3],
                         pin[0], pin[1], pin[2], pin[3], dbi, edc);
        if (fields != 12 || code != lines % CODES || lines / CODES >= MAX_GROUPS) begin
          $display("TEST FAILED: bad vector line %0d: %s", lines, line);
          $fatal(1);
        end
        if (code == 0) begin
          vector_dbi_enable[lines / CODES] = enable[0];
          vector_logical[lines / CODES]    = logical;
          vector_pin[lines / CODES]        = pin;
          vector_dbi[lines / CODES]        = dbi;
        end else if (pin != vector_pin[lines / CODES] || dbi != vector_dbi[lines / CODES]) begin
          $display("TEST FAILED: pin data differ between codes in line %0d", lines);
          $fatal(1);
        end
        vector_edc[lines / CODES][code] = edc;
        lines++;
      end
    end
    $fclose(file);
    group_count = lines / CODES;
    if (group_count < 32 || lines % CODES != 0) begin
      $display("TEST FAILED: %0d vector lines read", lines);
      $fatal(1);
    end
  endtask

  // --------------------------------------------------------------------------
  // Cycle count and error tally
  // --------------------------------------------------------------------------
  // A value driven while cycle reads k is sampled by the device at the edge
  // that moves cycle to k + 1.
  int cycle;
  int errors;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) $display("[%0d] %s", cycle, text);
  endtask

  task automatic step(input int count = 1);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------
  task automatic reg_access(input logic write, input logic [7:0] offset, input logic [31:0] wdata,
                            output logic [31:0] rdata [CODES]);
    reg_req       = '0;
    reg_req.req   = 1'b1;
    reg_req.write = write;
    reg_req.addr  = EDC_BASE + REG_ADDR_BITS'(offset);
    reg_req.wdata = wdata;
    step();
    reg_req = '0;
    for (int wait_cycles = 0; wait_cycles < 16; wait_cycles++) begin
      if (reg_rsp[0].ack) break;
      step();
    end
    for (int c = 0; c < CODES; c++) begin
      if (!reg_rsp[c].ack) fail($sformatf("register %h: no acknowledge from code %0d", offset, c));
      rdata[c] = reg_rsp[c].rdata;
    end
    step();
  endtask

  task automatic reg_write(input logic [7:0] offset, input logic [31:0] wdata);
    logic [31:0] unused [CODES];
    reg_access(1'b1, offset, wdata, unused);
  endtask

  task automatic reg_expect(input logic [7:0] offset, input logic [31:0] expected [CODES]);
    logic [31:0] value [CODES];
    reg_access(1'b0, offset, 32'd0, value);
    for (int c = 0; c < CODES; c++) begin
      if (value[c] !== expected[c]) begin
        fail($sformatf("register %h code %0d reads %h, expected %h", offset, c, value[c],
                       expected[c]));
      end
    end
  endtask

  task automatic reg_expect_all(input logic [7:0] offset, input logic [31:0] expected);
    logic [31:0] all [CODES];
    for (int c = 0; c < CODES; c++) all[c] = expected;
    reg_expect(offset, all);
  endtask

  // --------------------------------------------------------------------------
  // Burst issue and the write-side checks
  // --------------------------------------------------------------------------
  // Every device must show words 0 to 3 of the burst pin-level and word 4
  // (DBI word, EDC word) within eight cycles of the acceptance.
  task automatic issue_burst(input int group, input logic write, input tag_t tag);
    int     accept;
    logic   seen [CODES][5];
    eword_t word_data;

    issue_evt       = '0;
    issue_evt.write = write;
    issue_evt.tag   = tag;
    issue_valid     = 1'b1;
    accept          = cycle;
    for (int c = 0; c < CODES; c++) for (int w = 0; w < 5; w++) seen[c][w] = 1'b0;

    for (int t = 0; t <= 9; t++) begin
      step();
      issue_valid = 1'b0;
      wd_valid    = write && t < 4;
      ex_valid    = !write && t < 4;
      wd_data     = t < 4 ? vector_logical[group][t] : 'x;
      ex_data     = t < 4 ? vector_logical[group][t] : 'x;
      #0;
      for (int c = 0; c < CODES; c++) begin
        if (wb_valid[c] && write) begin
          word_data = wb_word[c] == 3'd4 ? {vector_edc[group][c], vector_dbi[group]}
                                         : vector_pin[group][wb_word[c]];
          if (wb_index[c] !== tag[TAG_INDEX_BITS-1:0] || wb_word[c] > 3'd4
              || seen[c][wb_word[c]] || wb_data[c] !== word_data) begin
            fail($sformatf("code %0d group %0d write word %0d index %0d data %h, expected %h",
                           c, group, wb_word[c], wb_index[c], wb_data[c], word_data));
          end else begin
            seen[c][wb_word[c]] = 1'b1;
          end
          if (cycle - accept > 8) fail("replay buffer write later than 8 cycles");
        end else if (wb_valid[c]) begin
          fail("replay buffer written for a read");
        end
        if (exp_valid[c]) begin
          if (write || exp_index[c] !== tag[TAG_INDEX_BITS-1:0] || seen[c][exp_word[c]]
              || exp_data[c] !== vector_pin[group][exp_word[c]]) begin
            fail($sformatf("code %0d group %0d expected word %0d data %h, expected %h", c, group,
                           exp_word[c], exp_data[c], vector_pin[group][exp_word[c]]));
          end else begin
            seen[c][exp_word[c]] = 1'b1;
          end
        end
        if (chk_valid[c]) begin
          if (chk_index[c] !== tag[TAG_INDEX_BITS-1:0] || chk_write[c] !== write
              || chk_dbi[c] !== vector_dbi[group] || (!write && seen[c][4])) begin
            fail($sformatf("code %0d group %0d check word DBI %h, expected %h", c, group,
                           chk_dbi[c], vector_dbi[group]));
          end
          if (!write) seen[c][4] = 1'b1;
          if (cycle - accept > 8) fail("check word later than 8 cycles");
        end
      end
      #1;
    end
    wd_valid = 1'b0;
    ex_valid = 1'b0;
    for (int c = 0; c < CODES; c++) begin
      for (int w = 0; w < 5; w++) begin
        if (!seen[c][w]) fail($sformatf("code %0d group %0d word %0d never written", c, group, w));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Receive frames and the result scoreboard
  // --------------------------------------------------------------------------
  typedef struct packed {
    int    due;
    tag_t  tag;
    logic  write;
    logic  fail;
    logic  computed_known;
    word_t computed;
    word_t received;
  } expect_t;

  expect_t pending [CODES][$];
  int      results_checked;
  int      tally_read_frames;
  int      tally_read_errors;
  int      tally_expect_errors;
  int      tally_write_frames;
  int      tally_write_errors;

  always @(posedge clk) begin
    expect_t head;
    for (int c = 0; c < CODES; c++) begin
      if (rst_n && edc_valid[c]) begin
        if (pending[c].size() == 0) begin
          fail($sformatf("code %0d: unexpected EDC result for tag %h", c, edc_tag[c]));
        end else begin
          head = pending[c].pop_front();
          if (head.due != cycle || edc_tag[c] !== head.tag || edc_write[c] !== head.write
              || edc_fail[c] !== head.fail || edc_received[c] !== head.received
              || (head.computed_known && edc_computed[c] !== head.computed)
              || (!head.computed_known && edc_computed[c] === head.received)) begin
            fail($sformatf("code %0d tag %h: result at %0d fail %0d rx %h calc %h, expected %0d fail %0d rx %h calc %h",
                           c, head.tag, cycle, edc_fail[c], edc_received[c], edc_computed[c],
                           head.due, head.fail, head.received, head.computed));
          end
          results_checked++;
        end
      end
    end
  end

  task automatic idle_rx();
    for (int c = 0; c < CODES; c++) begin
      rx_valid[c] = 1'b0;
      rx_entry[c] = 'x;
    end
  endtask

  // A read frame with optional corruption: data_flip is XORed into one data
  // entry, dbi_flip and edc_flip into the last one.
  task automatic send_read(input int group, input tag_t tag, input int gap_chance,
                           input int flip_entry, input eword_t data_flip,
                           input word_t dbi_flip, input word_t edc_flip);
    expect_t expected;
    logic    corrupt;
    corrupt = data_flip != '0 || dbi_flip != '0;
    for (int e = 0; e < 5; e++) begin
      while ($urandom_range(99) < gap_chance) begin
        idle_rx();
        step();
      end
      for (int c = 0; c < CODES; c++) begin
        rx_valid[c]       = 1'b1;
        rx_entry[c].kind  = RXK_READ;
        rx_entry[c].tag   = tag;
        rx_entry[c].index = 3'(e);
        rx_entry[c].last  = e == 4;
        if (e < 4) begin
          rx_entry[c].data = vector_pin[group][e] ^ (e == flip_entry ? data_flip : '0);
        end else begin
          rx_entry[c].data = {vector_edc[group][c] ^ edc_flip, vector_dbi[group] ^ dbi_flip};
        end
      end
      if (e == 4) begin
        for (int c = 0; c < CODES; c++) begin
          expected.due            = cycle + 3;
          expected.tag            = tag;
          expected.write          = 1'b0;
          expected.fail           = corrupt || edc_flip != '0;
          expected.computed_known = !corrupt;
          expected.computed       = vector_edc[group][c];
          expected.received       = vector_edc[group][c] ^ edc_flip;
          pending[c].push_back(expected);
        end
        tally_read_frames++;
        if (corrupt || edc_flip != '0) tally_read_errors++;
        if (edc_flip != '0) tally_expect_errors++;
      end
      step();
    end
    idle_rx();
  endtask

  task automatic send_write_edc(input int group, input tag_t tag, input word_t edc_flip);
    expect_t expected;
    for (int c = 0; c < CODES; c++) begin
      rx_valid[c]       = 1'b1;
      rx_entry[c].kind  = RXK_WEDC;
      rx_entry[c].tag   = tag;
      rx_entry[c].index = 3'd0;
      rx_entry[c].last  = 1'b1;
      rx_entry[c].data  = {32'd0, vector_edc[group][c] ^ edc_flip};
      expected.due            = cycle + 3;
      expected.tag            = tag;
      expected.write          = 1'b1;
      expected.fail           = edc_flip != '0;
      expected.computed_known = 1'b1;
      expected.computed       = vector_edc[group][c];
      expected.received       = vector_edc[group][c] ^ edc_flip;
      pending[c].push_back(expected);
    end
    tally_write_frames++;
    if (edc_flip != '0) tally_write_errors++;
    step();
    idle_rx();
  endtask

  task automatic send_error_frame(input tag_t tag);
    expect_t expected;
    for (int c = 0; c < CODES; c++) begin
      rx_valid[c]       = 1'b1;
      rx_entry[c].kind  = RXK_ERROR;
      rx_entry[c].tag   = tag;
      rx_entry[c].index = 3'd0;
      rx_entry[c].last  = 1'b1;
      rx_entry[c].data  = '0;
      expected.due            = cycle + 3;
      expected.tag            = tag;
      expected.write          = 1'b0;
      expected.fail           = 1'b0;
      expected.computed_known = 1'b1;
      expected.computed       = '0;
      expected.received       = '0;
      pending[c].push_back(expected);
    end
    step();
    idle_rx();
  endtask

  task automatic drain();
    step(6);
    for (int c = 0; c < CODES; c++) begin
      if (pending[c].size() != 0) begin
        fail($sformatf("code %0d: %0d EDC results missing", c, pending[c].size()));
        pending[c].delete();
      end
    end
  endtask

  // Writes use tag indexes 0 to 31 and reads 32 to 63, so the bursts of the
  // 32 groups issued last all hold their own index.
  function automatic tag_t write_tag(input int group);
    return {1'b0, 6'(group % 32)};
  endfunction

  function automatic tag_t read_tag(input int group);
    return {1'b1, 6'(32 + group % 32)};
  endfunction

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------
  initial begin
    logic [31:0] parameters [CODES];
    eword_t      single_bit;
    word_t       edc_bit;

    errors              = 0;
    cycle               = 0;
    results_checked     = 0;
    tally_read_frames   = 0;
    tally_read_errors   = 0;
    tally_expect_errors = 0;
    tally_write_frames  = 0;
    tally_write_errors  = 0;
    rst_n       = 1'b0;
    flush       = 1'b0;
    reg_req     = '0;
    issue_valid = 1'b0;
    issue_evt   = '0;
    wd_valid    = 1'b0;
    ex_valid    = 1'b0;
    wd_data     = '0;
    ex_data     = '0;
    idle_rx();
    load_vectors();
    step(4);
    rst_n = 1'b1;

    // Defaults and parameters, first access in the first cycle after reset
    reg_expect_all(8'h00, 32'h3);
    for (int c = 0; c < CODES; c++) begin
      parameters[c] = {16'd0, 8'h07, 5'd0, c / 4 == 1, (c / 2) % 2 == 1, c % 2 == 1};
    end
    reg_expect(8'h01, parameters);

    // Known answers on the write, expected and receive sides
    for (int g = 0; g < group_count; g++) begin
      reg_write(8'h00, vector_dbi_enable[g] ? 32'h3 : 32'h0);
      issue_burst(g, 1'b1, write_tag(g));
      issue_burst(g, 1'b0, read_tag(g));
      send_read(g, read_tag(g), 0, 0, '0, '0, '0);
      send_write_edc(g, write_tag(g), '0);
      drain();
    end
    $display("known answers: %0d groups, %0d results", group_count, results_checked);

    // Single-bit errors in data, DBI and EDC
    for (int g = 0; g < group_count; g++) begin
      single_bit = eword_t'(1) << $urandom_range(63);
      edc_bit    = word_t'(1) << $urandom_range(31);
      reg_write(8'h00, vector_dbi_enable[g] ? 32'h3 : 32'h0);
      issue_burst(g, 1'b1, write_tag(g));
      issue_burst(g, 1'b0, read_tag(g));
      send_read(g, read_tag(g), 0, $urandom_range(3), single_bit, '0, '0);
      send_read(g, read_tag(g), 0, 0, '0, edc_bit, '0);
      send_read(g, read_tag(g), 0, 0, '0, '0, edc_bit);
      send_write_edc(g, write_tag(g), edc_bit);
      drain();
    end
    $display("error injection: %0d results", results_checked);

    // Back-to-back frames, with and without gaps, mixed with write-EDC frames
    for (int round = 0; round < 200; round++) begin
      int g;
      g = group_count - 32 + round % 32;
      case ($urandom_range(3))
        0: send_write_edc(g, write_tag(g),
                          $urandom_range(3) == 0 ? word_t'(1) << $urandom_range(31) : '0);
        1: send_error_frame(tag_t'($urandom));
        default: send_read(g, read_tag(g), round % 2 == 0 ? 0 : 30, 0,
                           $urandom_range(3) == 0 ? eword_t'(1) << $urandom_range(63) : '0,
                           '0, '0);
      endcase
    end
    drain();
    $display("back-to-back: %0d results", results_checked);

    // Flush in mid-frame drops the partial frame and its result
    for (int c = 0; c < CODES; c++) begin
      rx_valid[c]       = 1'b1;
      rx_entry[c].kind  = RXK_READ;
      rx_entry[c].tag   = read_tag(group_count - 31);
      rx_entry[c].index = 3'd0;
      rx_entry[c].last  = 1'b0;
      rx_entry[c].data  = vector_pin[group_count - 31][0];
    end
    step();
    idle_rx();
    flush = 1'b1;
    step();
    flush = 1'b0;
    send_read(group_count - 30, read_tag(group_count - 30), 0, 0, '0, '0, '0);
    drain();

    // Flush during a write burst stops its replay buffer writes
    issue_evt       = '0;
    issue_evt.write = 1'b1;
    issue_evt.tag   = 7'd9;
    issue_valid     = 1'b1;
    step();
    issue_valid = 1'b0;
    wd_valid    = 1'b1;
    wd_data     = vector_logical[3][0];
    step();
    flush = 1'b1;
    step();
    flush    = 1'b0;
    wd_valid = 1'b0;
    for (int t = 0; t < 10; t++) begin
      for (int c = 0; c < CODES; c++) begin
        if (wb_valid[c] || chk_valid[c]) fail("write port active after a flush");
      end
      step();
    end

    // Bursts at the closest spacings: a write four cycles after a read,
    // reads four cycles apart and writes six cycles apart
    reg_write(8'h00, 32'h3);
    begin
      int   accept_cycle [7];
      logic accept_write [7];
      int   written [CODES];
      int   expected_words [CODES];
      int   start;
      accept_cycle = '{0, 6, 10, 16, 20, 26, 32};
      accept_write = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b1};
      for (int c = 0; c < CODES; c++) begin
        written[c]        = 0;
        expected_words[c] = 0;
      end
      start = cycle;
      for (int t = 0; t < 48; t++) begin
        issue_valid = 1'b0;
        wd_valid    = 1'b0;
        ex_valid    = 1'b0;
        for (int n = 0; n < 7; n++) begin
          if (t == accept_cycle[n]) begin
            issue_valid     = 1'b1;
            issue_evt       = '0;
            issue_evt.write = accept_write[n];
            issue_evt.tag   = tag_t'(20 + n);
          end
          if (t > accept_cycle[n] && t <= accept_cycle[n] + 4) begin
            wd_valid = accept_write[n];
            ex_valid = !accept_write[n];
            wd_data  = vector_logical[5][t - accept_cycle[n] - 1];
            ex_data  = vector_logical[5][t - accept_cycle[n] - 1];
          end
        end
        #0;
        for (int c = 0; c < CODES; c++) begin
          if (wb_valid[c]) begin
            written[c]++;
            if (wb_data[c] !== (wb_word[c] == 3'd4 ? {vector_edc[5][c], vector_dbi[5]}
                                                   : vector_pin[5][wb_word[c]])
                || !accept_write[int'(wb_index[c]) - 20]) begin
              fail($sformatf("code %0d: spaced write word %0d of tag %0d wrong", c, wb_word[c],
                             wb_index[c]));
            end
          end
          if (exp_valid[c]) begin
            expected_words[c]++;
            if (exp_data[c] !== vector_pin[5][exp_word[c]] || accept_write[int'(exp_index[c]) - 20]) begin
              fail($sformatf("code %0d: spaced expected word %0d wrong", c, exp_word[c]));
            end
          end
          if (chk_valid[c] && (chk_dbi[c] !== vector_dbi[5]
                               || chk_write[c] !== accept_write[int'(chk_index[c]) - 20])) begin
            fail($sformatf("code %0d: spaced check word of tag %0d wrong", c, chk_index[c]));
          end
        end
        step();
      end
      issue_valid = 1'b0;
      wd_valid    = 1'b0;
      ex_valid    = 1'b0;
      for (int c = 0; c < CODES; c++) begin
        if (written[c] != 20 || expected_words[c] != 12) begin
          fail($sformatf("code %0d: %0d spaced writes, %0d expected words", c, written[c],
                         expected_words[c]));
        end
      end
    end

    // Counters count the frames sent, and a write clears them
    reg_expect_all(8'h02, tally_read_frames);
    reg_expect_all(8'h03, tally_read_errors);
    reg_expect_all(8'h04, tally_expect_errors);
    reg_expect_all(8'h05, tally_write_frames);
    reg_expect_all(8'h06, tally_write_errors);
    reg_write(8'h03, 32'd0);
    reg_expect_all(8'h03, 32'd0);
    reg_expect_all(8'h02, tally_read_frames);
    reg_expect_all(8'h20, 32'd0);

    // Reset in mid-frame, then a frame whose first entry comes in the first
    // cycle after release
    for (int c = 0; c < CODES; c++) begin
      rx_valid[c]       = 1'b1;
      rx_entry[c].kind  = RXK_READ;
      rx_entry[c].tag   = read_tag(group_count - 28);
      rx_entry[c].index = 3'd0;
      rx_entry[c].last  = 1'b0;
      rx_entry[c].data  = vector_pin[group_count - 28][0];
    end
    step();
    #1 rst_n = 1'b0;
    idle_rx();
    step(3);
    rst_n = 1'b1;
    for (int c = 0; c < CODES; c++) pending[c].delete();
    send_read(group_count - 28, read_tag(group_count - 28), 0, 0, '0, '0, '0);
    drain();
    reg_expect_all(8'h02, 32'd1);

    if (results_checked < 2000) fail($sformatf("only %0d results checked", results_checked));
    if (errors != 0) begin
      $display("TEST FAILED: %0d errors", errors);
      $fatal(1);
    end
    $display("%0d EDC results checked", results_checked);
    $display("TEST PASSED");
    $finish;
  end

endmodule

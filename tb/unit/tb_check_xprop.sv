// ============================================================================
// tb_check_xprop.sv
// Check path outputs known after reset, four-state
// ============================================================================

`timescale 1ns / 1ps

module tb_check_xprop;

  import gte_pkg::*;

  localparam logic [REG_ADDR_BITS-1:0] COMPARE_BASE = REG_BASE_CH0 + REG_ADDR_BITS'(REG_OFS_COMPARE);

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

  check_path dut (
    .clk, .rst_n, .flush, .reg_req, .reg_rsp, .issue_valid, .issue_evt, .wd_valid, .wd_data,
    .ex_valid, .ex_data, .rx_valid, .rx_entry, .wb_valid, .wb_index, .wb_word, .wb_data,
    .result_valid, .result, .log_valid, .log_req, .log_ready, .rec_valid, .rec_data,
    .rec_last, .rec_ready
  );

  // --------------------------------------------------------------------------
  // Unknown control outputs
  // --------------------------------------------------------------------------
  int errors;
  int records;
  int results;
  int words;

  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown(wb_valid) || $isunknown(result_valid) || $isunknown(log_ready)
          || $isunknown(rec_valid) || $isunknown(rec_last) || $isunknown(reg_rsp.ack)) begin
        errors++;
        $display("unknown control output at %0t: wb %b result %b ready %b rec %b last %b ack %b", $time, wb_valid, result_valid, log_ready, rec_valid, rec_last, reg_rsp.ack);
      end
      if (wb_valid && $isunknown({wb_index, wb_word})) begin
        errors++;
        $display("unknown replay buffer address at %0t", $time);
      end
      if (result_valid && $isunknown(result)) begin
        errors++;
        $display("unknown result at %0t", $time);
      end
      if (rec_valid && rec_ready && $isunknown(rec_data)) begin
        errors++;
        $display("unknown record word at %0t", $time);
      end
      if (reg_rsp.ack && $isunknown(reg_rsp.rdata)) begin
        errors++;
        $display("unknown register data at %0t", $time);
      end
      if (result_valid) results++;
      if (rec_valid && rec_ready) begin
        words++;
        if (rec_last) records++;
      end
    end
  end

  task automatic step(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // A read of tag with four data words, then its frame with one flipped bit
  task automatic read_burst(input tag_t tag);
    issue_evt       = '0;
    issue_evt.tag   = tag;
    issue_valid     = 1'b1;
    step(1);
    issue_valid = 1'b0;
    for (int k = 0; k < 4; k++) begin
      ex_valid = 1'b1;
      ex_data  = {32'h0F0F_3C3C, 24'd0, 8'(k)};
      step(1);
    end
    ex_valid = 1'b0;
    step(12);
    for (int e = 0; e < 5; e++) begin
      rx_valid       = 1'b1;
      rx_entry.kind  = RXK_READ;
      rx_entry.tag   = tag;
      rx_entry.index = 3'(e);
      rx_entry.last  = e == 4;
      rx_entry.data  = {32'h0F0F_3C3C, 24'd0, 8'(e + 1)};
      step(1);
    end
    rx_valid = 1'b0;
    step(6);
  endtask

  initial begin
    errors      = 0;
    records     = 0;
    results     = 0;
    words       = 0;
    flush       = 1'b0;
    reg_req     = '0;
    issue_valid = 1'b0;
    issue_evt   = '0;
    wd_valid    = 1'b0;
    wd_data     = '0;
    ex_valid    = 1'b0;
    ex_data     = '0;
    rx_valid    = 1'b0;
    rx_entry    = '0;
    log_valid   = 1'b0;
    log_req     = '0;
    rec_ready   = 1'b1;
    step(4);
    rst_n = 1'b1;
    step(20);

    read_burst(7'h05);

    // A frame at an index that was never issued
    rx_valid       = 1'b1;
    rx_entry.kind  = RXK_WEDC;
    rx_entry.tag   = 7'h2A;
    rx_entry.index = 3'd0;
    rx_entry.last  = 1'b1;
    rx_entry.data  = 64'h1234;
    step(1);
    rx_valid = 1'b0;
    step(6);

    log_req      = '0;
    log_req.kind = REC_FAIL_HARD;
    log_req.tag  = 7'h05;
    log_req.op   = OP_RD;
    log_valid    = 1'b1;
    step(1);
    log_req.tag = 7'h2A;
    step(1);
    log_valid = 1'b0;
    step(60);

    reg_req      = '0;
    reg_req.req  = 1'b1;
    reg_req.addr = COMPARE_BASE + 20'h6;
    step(1);
    reg_req = '0;
    step(4);

    if (records != 2 || words != 32 || results != 2) begin
      $display("TEST FAILED: %0d records, %0d words, %0d results", records, words, results);
      $fatal(1);
    end
    if (errors != 0) begin
      $display("TEST FAILED: %0d unknown outputs", errors);
      $fatal(1);
    end
    $display("TEST PASSED");
    $finish;
  end

endmodule

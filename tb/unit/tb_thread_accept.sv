// ============================================================================
// tb_thread_accept.sv
// Pattern thread flushed at a burst acceptance
// ============================================================================

`timescale 1ns / 1ps

module tb_thread_accept;
  import gte_pkg::*;
  import tb_thread_model::*;

  localparam logic [REG_ADDR_BITS-1:0] BASE = REG_BASE_CH0 + {4'h0, REG_OFS_THREAD};

  // --------------------------------------------------------------------------
  // Clock, reset and thread
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5.555 clk = ~clk;

  reg_req_t   reg_req;
  reg_rsp_t   reg_rsp;
  logic       start;
  logic       flush;
  logic       busy;
  logic       done;
  logic       req_valid;
  burst_req_t req;
  logic       req_ready;
  logic       data_valid;
  eword_t     data;

  pattern_thread #(.BASE(BASE)) thread (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_req    (reg_req),
    .reg_rsp    (reg_rsp),
    .start      (start),
    .flush      (flush),
    .busy       (busy),
    .done       (done),
    .req_valid  (req_valid),
    .req        (req),
    .req_ready  (req_ready),
    .data_valid (data_valid),
    .data       (data)
  );

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endfunction

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------
  longint cycle = 0;
  burst_t observed [$];
  longint accept_at [$];
  longint flush_at;
  bit     busy_at [longint];
  bit     offered_at [longint];
  int     pending;
  burst_t current;
  burst_req_t offered;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (rst_n) begin
      busy_at[cycle]    = busy;
      offered_at[cycle] = req_valid;
      if (thread.flush_event)
        flush_at = cycle;

      if (pending > 0) begin
        if (data_valid !== 1'b1)
          fail($sformatf("data_valid low in word %0d of burst %0d", 4 - pending, observed.size()));
        current.data[64*(4-pending) +: 64] = data;
        if (pending == 1)
          observed.push_back(current);
        pending--;
      end else if (data_valid !== 1'b0 || data !== '0) begin
        fail($sformatf("data outside a burst (%b %h)", data_valid, data));
      end

      // req_ready is registered, so it marks the cycle after the acceptance
      // and the request it takes was offered in the acceptance cycle
      if (req_ready) begin
        if (offered_at[cycle - 1] !== 1'b1)
          fail("req_ready without a request offered in the cycle before");
        current.write   = offered.write;
        current.address = {offered.bank, offered.row, offered.col};
        current.data    = '0;
        pending         = 4;
        accept_at.push_back(cycle - 1);
      end
      offered = req;
    end
  end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------
  task automatic reg_access(input bit write, input logic [10:0] offset, input logic [31:0] value,
                            output logic [31:0] result);
    @(negedge clk);
    reg_req.req   <= 1'b1;
    reg_req.write <= write;
    reg_req.addr  <= BASE + REG_ADDR_BITS'(offset);
    reg_req.wdata <= value;
    @(negedge clk);
    reg_req <= '0;
    result   = '0;
    for (int n = 0; n < 8 && !reg_rsp.ack; n++)
      @(negedge clk);
    if (!reg_rsp.ack)
      fail($sformatf("no answer at offset %h", offset));
    result = reg_rsp.rdata;
    @(negedge clk);
  endtask

  task automatic reg_write(input logic [10:0] offset, input logic [31:0] value);
    logic [31:0] ignored;
    reg_access(1'b1, offset, value, ignored);
  endtask

  task automatic reg_read(input logic [10:0] offset, output logic [31:0] value);
    reg_access(1'b0, offset, '0, value);
  endtask

  // The CONTROL write acts a fixed number of cycles after it is driven
  task automatic control_flush_request();
    reg_req.req   <= 1'b1;
    reg_req.write <= 1'b1;
    reg_req.addr  <= BASE;
    reg_req.wdata <= 32'h2;
  endtask

  // --------------------------------------------------------------------------
  // Program
  // --------------------------------------------------------------------------
  // Write and read in turn along one row, repeated without end
  thread_model model;

  task automatic load_program();
    model = new();
    model.fill        = 32'h3C5A_96E1;
    model.stride[0]   = 25'd1;
    model.last[0]     = 16'd63;
    model.microcode[0] = i_addr(1'b0, pack(4'd5, 14'd300, 7'd0));
    model.microcode[1] = i_burst(1'b1, 1'b0, BG_ADDRESS);
    model.microcode[2] = i_burst(1'b0, 1'b1, BG_FILL, 1'b1, 9'd1);
    model.microcode[3] = i_jump(9'd0);
    model.run(64);
    reg_write(11'h005, model.fill);
    reg_write(11'h008, {7'd0, model.stride[0]});
    reg_write(11'h009, {16'd0, model.last[0]});
    for (int n = 0; n < 4; n++)
      reg_write(11'h400 + 11'(n), model.microcode[n]);
  endtask

  // --------------------------------------------------------------------------
  // One stop
  // --------------------------------------------------------------------------
  // The thread runs and has its bursts taken one by one until burst index
  // target. That burst is accepted in the cycle of the flush (lag 0) or in
  // the cycle before it (lag 1), by the flush port or a CONTROL write. The
  // stand-in scheduler accepts an offered request in cycle c and raises
  // req_ready in c+1, as the registered ready does.
  int control_delay;

  task automatic stop_case(input bit by_register, input int lag, input int target);
    logic [31:0] value;
    longint      accepted;
    string       what, source, kind;
    source = "port";
    if (by_register)
      source = "CONTROL";
    kind = "read";
    if (model.bursts[target].write)
      kind = "write";
    what = $sformatf("%s stop %0d cycles after accepting %s burst %0d", source, lag, kind, target);

    observed.delete();
    accept_at.delete();
    flush_at = -1;
    @(negedge clk);
    start <= 1'b1;
    @(negedge clk);
    start <= 1'b0;

    // bursts before the target
    for (int n = 0; n < target; n++) begin
      while (!req_valid) @(negedge clk);
      repeat ($urandom_range(0, 2)) @(negedge clk);
      @(negedge clk);
      req_ready <= 1'b1;
      @(negedge clk);
      req_ready <= 1'b0;
    end

    // the target burst and the flush
    while (!req_valid) @(negedge clk);
    repeat (2) @(negedge clk);
    if (by_register) begin
      int lead;
      lead = control_delay - lag;
      for (int k = 0; k <= lead + 2 || k <= 1; k++) begin
        if (k == 0)
          control_flush_request();
        if (k == 1)
          reg_req <= '0;
        if (k == lead + 1)
          req_ready <= 1'b1;
        if (k == lead + 2)
          req_ready <= 1'b0;
        @(negedge clk);
      end
    end else begin
      if (lag == 0)
        flush <= 1'b1;
      @(negedge clk);
      req_ready <= 1'b1;
      flush     <= lag == 1;
      @(negedge clk);
      req_ready <= 1'b0;
      flush     <= 1'b0;
    end
    repeat (30) @(negedge clk);

    // the stop landed where intended
    if (accept_at.size() != target + 1) begin
      fail($sformatf("%s: %0d bursts accepted", what, accept_at.size()));
      return;
    end
    accepted = accept_at[target];
    if (flush_at != accepted + lag) begin
      fail($sformatf("%s: flush in cycle %0d, acceptance in cycle %0d", what, flush_at, accepted));
      return;
    end

    // four data words from c+2, busy low from the last of them, nothing offered
    if (observed.size() != target + 1)
      fail($sformatf("%s: %0d bursts with all four words", what, observed.size()));
    for (int i = 0; i < observed.size(); i++)
      if (observed[i] !== model.bursts[i]) begin
        fail($sformatf("%s: burst %0d differs", what, i));
        $display("  seen     %s", show(observed[i]));
        $display("  expected %s", show(model.bursts[i]));
      end
    if (busy_at[accepted + 4] !== 1'b1)
      fail($sformatf("%s: busy low while word 2 is driven", what));
    for (longint c = accepted + 5; c < accepted + 25; c++)
      if (busy_at[c] !== 1'b0) begin
        fail($sformatf("%s: busy high %0d cycles after the acceptance", what, c - accepted));
        break;
      end
    for (longint c = flush_at + 1; c < flush_at + 25; c++)
      if (offered_at[c] !== 1'b0) begin
        fail($sformatf("%s: request offered %0d cycles after the flush", what, c - flush_at));
        break;
      end
    reg_read(11'h010, value);
    if (value != 32'(target + 1))
      fail($sformatf("%s: BURSTS reads %0d", what, value));
    reg_read(11'h001, value);
    if (value[2:0] != 3'b000)
      fail($sformatf("%s: STATUS %h", what, value));
    $display("%s: flush in cycle %0d, busy low from cycle %0d", what, flush_at, accepted + 5);
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  initial begin
    reg_req   = '0;
    start     = 1'b0;
    flush     = 1'b0;
    req_ready = 1'b0;
    pending   = 0;
    void'($urandom(11));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    load_program();

    // cycles from a CONTROL write on the bus to its flush, measured idle
    flush_at = -1;
    begin
      longint driven;
      @(negedge clk);
      control_flush_request();
      driven = cycle;
      @(negedge clk);
      reg_req <= '0;
      repeat (8) @(negedge clk);
      control_delay = int'(flush_at - driven);
      $display("CONTROL write acts %0d cycles after it is driven", control_delay);
      if (flush_at < 0 || control_delay < 1)
        fail("CONTROL flush not seen after its write");
    end

    // writes at even burst indices, reads at odd ones
    if (errors == 0)
      for (int by_register = 0; by_register < 2; by_register++)
        for (int lag = 0; lag < 2; lag++)
          for (int target = 4; target < 6; target++)
            stop_case(by_register[0], lag, target + 2 * lag + 4 * by_register);

    if (errors != 0) begin
      $display("TEST FAILED: %0d errors", errors);
      $fatal(1);
    end
    $display("TEST PASSED");
    $finish;
  end

  initial begin
    #2ms;
    $display("TEST FAILED: time limit");
    $fatal(1);
  end

endmodule

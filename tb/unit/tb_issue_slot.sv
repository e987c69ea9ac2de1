// ============================================================================
// tb_issue_slot.sv
// Slot decision cases at the issue path ports
// ============================================================================

`timescale 1ns/1ps

module tb_issue_slot;

  import gte_pkg::*;
  import issue_pkg::*;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  localparam logic [REG_ADDR_BITS-1:0] BASE = REG_BASE_CH0;
  localparam int     TPS        = 8;
  localparam int     K          = 56;
  localparam int     ROUND_TRIP = 80;     // engine cycles from push to result, 0.89 us
  localparam int     MODEL_TRIP = 1;      // the slot model's loop of two cycles from a commit
  localparam int     CHECK_LAG  = 3;      // last receive entry to check result
  localparam int     TREFI      = 1900;
  localparam int     WIDEN      = 4;      // cycles added to each side of a sweep
  localparam longint NEVER      = 64'h7FFF_FFFF_FFFF_FFFF;

  // --------------------------------------------------------------------------
  // Clock and window
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  slot_t      slot_base;
  logic [1:0] slot_n;
  logic       frame_start;
  int         cycle_index;
  longint     cycle;

  function automatic logic [1:0] slots_in(input int index);
    case (index)
      0, 2, 5, 7, 10, 12, 15: return 2'd2;
      default:                return 2'd1;
    endcase
  endfunction

  assign slot_n      = slots_in(cycle_index);
  assign frame_start = (cycle_index == 0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_base   <= '0;
      cycle_index <= 0;
    end else begin
      slot_base   <= slot_base + slot_t'(slot_n);
      cycle_index <= (cycle_index == 17) ? 0 : cycle_index + 1;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Frame phase of a later cycle, read at a negative edge
  function automatic int phase_of(input longint at);
    return int'((longint'(cycle_index) + at - cycle) % 18);
  endfunction

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  reg_req_t                  reg_req;
  reg_rsp_t                  reg_rsp;
  logic                      tx_push;
  tx_entry_t                 tx_entry;
  logic                      tx_entry_ready;
  logic                      link_up, clock_lost, align_lost, tx_underrun, tx_ready;
  logic                      recovery_request;
  logic                      trig_in;
  logic [NUM_THREADS-1:0]    thread_busy, thread_start;
  logic                      thread_flush;
  logic [NUM_THREADS-1:0]    req_valid, req_ready, req_drop;
  burst_req_t                req [NUM_THREADS];
  logic                      accepted, accepted_write;
  logic                      flush, return_enable;
  logic                      issue_valid;
  issue_evt_t                issue_evt;
  logic                      wb_valid;
  logic [TAG_INDEX_BITS-1:0] wb_index;
  logic [2:0]                wb_word;
  eword_t                    wb_data;
  logic                      result_valid;
  check_result_t             result;
  logic                      log_valid, log_ready;
  log_req_t                  log_req;
  logic                      decided, busy, aborted;

  issue_path #(.BASE(BASE)) dut (
    .clk_eng     (clk),
    .rst_eng_n   (rst_n),
    .header_fail (1'b0),
    .*
  );

  gddr6_model #(.NAME("device")) device ();

  // --------------------------------------------------------------------------
  // Bookkeeping
  // --------------------------------------------------------------------------
  typedef enum int { AT_NONE, AT_START, AT_ISSUE, AT_RETURN } event_t;

  typedef struct {
    int thread;
    int position;
    int attempt;
  } attempt_s;

  typedef struct {
    bit       write;
    int       bank;
    int       row;
    int       col;
    int       value;
    event_t   gate;
    attempt_s gate_at;
    int       gate_offset;
    longint   not_before;
    string    name;
  } burst_s;

  typedef struct {
    rec_kind_t kind;
    int        thread;
    int        position;
    int        attempts;
  } record_s;

  burst_s   plan     [NUM_THREADS][$];
  int       taken    [NUM_THREADS];
  int       holdoff  [NUM_THREADS];
  bit       running  [NUM_THREADS];
  attempt_s faults   [$];
  record_s  records  [$];
  int       errors;
  string    scenario;

  // Per tag index
  burst_s   tag_burst    [INFLIGHT_DEPTH];
  int       tag_thread   [INFLIGHT_DEPTH];
  int       tag_position [INFLIGHT_DEPTH];
  int       tag_expected [INFLIGHT_DEPTH];
  int       tag_attempt  [INFLIGHT_DEPTH];
  int       tag_sequence [INFLIGHT_DEPTH];

  int       logical [int];     // value by address in acceptance order
  int       memory  [int];     // value by address in command order
  int       play_address [$];
  string    play_name    [$];
  longint   play_slot    [string];
  longint   issue_at     [string];
  bit       returned     [string];
  string    accept_names [int][$];   // bursts of an address in acceptance order

  function automatic int address_of(input burst_s b);
    return (b.bank << 24) | (b.row << 8) | b.col;
  endfunction

  function automatic string attempt_name(input attempt_s a);
    return $sformatf("t%0d.%0d/%0d", a.thread, a.position, a.attempt);
  endfunction

  function automatic bit same_attempt(input attempt_s a, input attempt_s b);
    return a.thread == b.thread && a.position == b.position && a.attempt == b.attempt;
  endfunction

  function automatic string burst_name(input burst_s b, input int thread, input int position);
    return (b.name != "") ? b.name : $sformatf("t%0d.%0d", thread, position);
  endfunction

  task automatic fail(input string why);
    $display("TEST FAILED: %s (cycle %0d)", why, cycle);
    errors++;
  endtask

  // --------------------------------------------------------------------------
  // Register bus
  // --------------------------------------------------------------------------
  task automatic reg_write(input logic [15:0] offset, input logic [31:0] value);
    int waited;
    @(negedge clk);
    reg_req = '{req: 1'b1, write: 1'b1, addr: BASE + REG_ADDR_BITS'(offset), wdata: value};
    @(negedge clk);
    reg_req.req = 1'b0;
    waited = 0;
    while (!reg_rsp.ack && waited < 16) begin
      @(negedge clk);
      waited++;
    end
    if (!reg_rsp.ack)
      fail($sformatf("no ack for write to %h", offset));
  endtask

  task automatic reg_read(input logic [15:0] offset, output logic [31:0] value);
    int waited;
    @(negedge clk);
    reg_req = '{req: 1'b1, write: 1'b0, addr: BASE + REG_ADDR_BITS'(offset), wdata: '0};
    @(posedge clk);
    #1;
    reg_req.req = 1'b0;
    waited = 0;
    while (!reg_rsp.ack && waited < 16) begin
      @(posedge clk);
      #1;
      waited++;
    end
    value = reg_rsp.rdata;
    if (!reg_rsp.ack)
      fail($sformatf("no ack for read of %h", offset));
    @(negedge clk);
  endtask

  // The write strobe is sampled at the end of cycle at
  task automatic reg_write_at(input logic [15:0] offset, input logic [31:0] value, input longint at);
    @(negedge clk);
    if (cycle > at)
      fail($sformatf("register write planned for cycle %0d came late", at));
    while (cycle < at)
      @(negedge clk);
    reg_req = '{req: 1'b1, write: 1'b1, addr: BASE + REG_ADDR_BITS'(offset), wdata: value};
    @(negedge clk);
    reg_req.req = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Thread stand-ins
  // --------------------------------------------------------------------------
  // A thread offers its next burst once the burst's event has passed and
  // drops req_valid for the two cycles after its req_ready, as a pattern
  // thread does.
  assign req_drop = {NUM_THREADS{thread_flush}};

  always_comb begin
    for (int t = 0; t < NUM_THREADS; t++) begin
      req_valid[t]   = running[t] && (plan[t].size() > taken[t]) && (holdoff[t] == 0)
                    && (plan[t].size() > taken[t] ? cycle >= plan[t][taken[t]].not_before : 1'b0);
      thread_busy[t] = running[t] && (plan[t].size() > taken[t] || holdoff[t] != 0);
      if (plan[t].size() > taken[t])
        req[t] = '{write: plan[t][taken[t]].write,
                   bank:  4'(plan[t][taken[t]].bank),
                   row:   14'(plan[t][taken[t]].row),
                   col:   7'(plan[t][taken[t]].col)};
      else
        req[t] = '0;
    end
  end

  always @(posedge clk) begin
    for (int t = 0; t < NUM_THREADS; t++) begin
      if (holdoff[t] != 0)
        holdoff[t] <= holdoff[t] - 1;
      if (thread_start[t])
        running[t] <= 1'b1;
      if (thread_flush)
        running[t] <= 1'b0;
      if (req_ready[t]) begin
        taken[t]   <= taken[t] + 1;
        holdoff[t] <= 2;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Acceptance
  // --------------------------------------------------------------------------
  typedef struct {
    longint at;
    int     index;
    int     word;
    int     value;
  } buffer_write_s;

  buffer_write_s buffer_writes [$];
  longint        last_accept, last_write_accept;
  logic [NUM_THREADS-1:0] offered_before;
  logic          offered_read, offered_write;
  int            accept_count;

  // Kinds in turn
  int            turn_both, turn_broken, last_kind;

  always @(posedge clk) begin
    if (rst_n && $countones(req_ready) > 1)
      fail($sformatf("req_ready %b for more than one thread", req_ready));
    if (rst_n && issue_valid && !issue_evt.replay
        && !(req_ready[issue_evt.thread] && offered_before[issue_evt.thread]))
      fail($sformatf("issue event of thread %0d without its offer and req_ready", issue_evt.thread));

    if (rst_n && req_ready != '0) begin
      int t, index;
      burst_s b;
      t = 0;
      for (int k = 0; k < NUM_THREADS; k++)
        if (req_ready[k])
          t = k;
      b = plan[t][taken[t]];
      if (!issue_valid || issue_evt.replay)
        fail("req_ready without an issue event");
      index = int'(issue_evt.tag[TAG_INDEX_BITS-1:0]);
      if (cycle - last_accept < 4)
        fail($sformatf("bursts accepted %0d cycles apart", cycle - last_accept));
      if (b.write && cycle - last_write_accept < 5)
        fail($sformatf("writes accepted %0d cycles apart", cycle - last_write_accept));
      last_accept = cycle;
      if (b.write)
        last_write_accept = cycle;
      if (offered_read && offered_write) begin
        turn_both++;
        if (last_kind == int'(b.write)) begin
          turn_broken++;
          if (turn_broken <= 4 && scenario == "turn")
            $display("%s accepted after a burst of its kind while both kinds were offered (cycle %0d)",
                     burst_name(b, t, taken[t]), cycle);
        end
      end
      last_kind = int'(b.write);
      tag_burst[index]    = b;
      tag_thread[index]   = t;
      tag_position[index] = taken[t];
      tag_attempt[index]  = 0;
      tag_sequence[index] = accept_count++;
      accept_names[address_of(b)].push_back(burst_name(b, t, taken[t]));
      if (b.write) begin
        logical[address_of(b)] = b.value;
        for (int w = 0; w < 5; w++)
          buffer_writes.push_back('{at: cycle + 2 + w, index: index, word: w, value: b.value});
      end else begin
        tag_expected[index] = logical.exists(address_of(b)) ? logical[address_of(b)] : 0;
      end
    end

    offered_before <= rst_n ? req_valid : '0;
    begin
      logic r, w;
      r = 1'b0;
      w = 1'b0;
      for (int k = 0; k < NUM_THREADS; k++)
        if (req_valid[k]) begin
          if (req[k].write) w = 1'b1;
          else              r = 1'b1;
        end
      offered_read  <= rst_n && r;
      offered_write <= rst_n && w;
    end
  end

  function automatic word_t data_token(input int value, input int index, input int word);
    return {4'h5, 4'(word), 8'(index), 16'(value)};
  endfunction

  always @(negedge clk) begin
    wb_valid = 1'b0;
    if (buffer_writes.size() != 0 && buffer_writes[0].at <= cycle) begin
      buffer_write_s w;
      w = buffer_writes.pop_front();
      wb_valid = 1'b1;
      wb_index = TAG_INDEX_BITS'(w.index);
      wb_word  = 3'(w.word);
      if (w.word == 4)
        wb_data = {32'hEDC0_0000, data_token(w.value, w.index, 8)};
      else
        wb_data = {data_token(w.value, w.index, 2 * w.word + 1), data_token(w.value, w.index, 2 * w.word)};
    end
  end

  // --------------------------------------------------------------------------
  // Commands on the link
  // --------------------------------------------------------------------------
  typedef struct {
    longint cycle;
    longint slot;
    longint tck;
    op_t    op;
    int     bank;
  } command_s;

  command_s commands [$];
  longint   hold_act, hold_pre, hold_refpb;

  // Device rules come from the device model. Its write recovery and
  // write-to-read rules are set to count the 4 tCK of a BL16 burst, as the
  // Issue Path chapter gives them. The holds of REFab, REFpb and MRS after
  // any ACT, PRE, PREA or REFpb (Issue Path, section 3) and a PRE to a closed
  // bank, which the device model lets pass, are checked here.
  task automatic play(input word_t w, input longint t, input longint slot);
    op_t op;
    int  b;
    op = op_t'(w[27:24]);
    b  = int'(w[19:16]);
    if (op == OP_PRE && !device.banks[b].open)
      fail($sformatf("PRE to closed bank %0d at tCK %0d", b, t));
    device.command(op, 4'(b), w, t);
    commands.push_back('{cycle: cycle, slot: slot, tck: t, op: op, bank: b});

    // Refresh holds
    if (op inside {OP_REFAB, OP_REFPB, OP_MRS}
        && (t < hold_act + device.timing.rc || t < hold_pre + device.timing.rp
            || t < hold_refpb + device.timing.rfc_bank)) begin
      fail($sformatf("%s at tCK %0d is %0d after an ACT, %0d after a PRE or PREA and %0d after a REFpb",
                     op.name(), t, t - hold_act, t - hold_pre, t - hold_refpb));
    end
    case (op)
      OP_ACT:          hold_act   = t;
      OP_PRE, OP_PREA: hold_pre   = t;
      OP_REFPB:        hold_refpb = t;
      default: ;
    endcase
    if (op == OP_REFPB)
      last_refpb_bank = b;
    if (op == OP_RD || op == OP_WR) begin
      int index;
      index = int'(w[14:9]);
      if (tag_burst[index].bank != b || device.banks[b].row != 14'(tag_burst[index].row)) begin
        fail($sformatf("%s of tag %0d reaches bank %0d row %0d, burst is bank %0d row %0d", op.name(), index,
                       b, device.banks[b].row, tag_burst[index].bank, tag_burst[index].row));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Transmit link and ASIC stand-in
  // --------------------------------------------------------------------------
  typedef struct {
    longint   due;
    int       index;
    bit       generation;
    bit       write;
    bit       edc_fail;
    bit       data_fail;
    attempt_s who;
  } return_s;

  typedef struct {
    int index;
    int value;
  } reservation_s;

  return_s      returns [$];
  reservation_s reserved [longint];
  int           reserved_word [longint];
  longint       slot_count;
  slot_t        last_stamp;
  bit           stamp_seen;
  int           round_trip;

  // Placement shape
  int           two_command_windows;
  int           consecutive_windows;
  longint       last_command_cycle;
  int           reorders;
  bit           placed_sequence [int];
  int           lowest_unplaced;

  task automatic attempt_placed(input attempt_s who, input longint result_at);
    for (int t = 0; t < NUM_THREADS; t++)
      foreach (plan[t][p])
        if (plan[t][p].gate inside {AT_ISSUE, AT_RETURN} && same_attempt(plan[t][p].gate_at, who)) begin
          if (plan[t][p].gate == AT_ISSUE)
            plan[t][p].not_before = cycle + longint'(plan[t][p].gate_offset);
          else
            plan[t][p].not_before = result_at - CHECK_LAG + longint'(plan[t][p].gate_offset);
        end
  endtask

  task automatic take_word(input word_t w, input longint slot, output bit command);
    command = 1'b0;
    if (reserved.exists(slot)) begin
      reservation_s r;
      int           word;
      r    = reserved[slot];
      word = reserved_word[slot];
      if (w != data_token(r.value, r.index, word))
        fail($sformatf("slot %0d holds %h, expected data word %0d of tag %0d", slot, w, word, r.index));
      reserved.delete(slot);
      reserved_word.delete(slot);
    end else if (w == IDLE_WORD) begin
      // idle
    end else if (cmd_word_ok(w)) begin
      op_t op;
      command = 1'b1;
      op = op_t'(w[27:24]);
      play(w, slot * TPS + longint'(w[23:20]), slot);
      if (op == OP_RD || op == OP_WR) begin
        burst_s   b;
        return_s  r;
        int       index, address;
        attempt_s who;
        string    name;
        index   = int'(w[14:9]);
        b       = tag_burst[index];
        address = address_of(b);
        tag_attempt[index]++;
        who = '{thread: tag_thread[index], position: tag_position[index], attempt: tag_attempt[index]};
        if ((op == OP_WR) != b.write)
          fail($sformatf("%s command for attempt %s", op.name(), attempt_name(who)));
        name = $sformatf("%s/%0d", burst_name(b, who.thread, who.position), who.attempt);
        play_address.push_back(address);
        play_name.push_back(name);
        play_slot[name] = slot;
        issue_at[name]  = cycle;

        // Bursts of different banks placed out of acceptance order
        if (tag_attempt[index] == 1) begin
          if (tag_sequence[index] > lowest_unplaced)
            reorders++;
          placed_sequence[tag_sequence[index]] = 1'b1;
          while (placed_sequence.exists(lowest_unplaced))
            lowest_unplaced++;
        end

        r = '{due: cycle + longint'(round_trip), index: index, generation: w[15], write: (op == OP_WR),
              edc_fail: 1'b0, data_fail: 1'b0, who: who};
        foreach (faults[f])
          if (same_attempt(faults[f], who))
            r.edc_fail = 1'b1;
        if (op == OP_WR) begin
          memory[address] = r.edc_fail ? -1 : b.value;
          for (int d = 0; d < 9; d++) begin
            if (reserved.exists(slot + K + d))
              fail($sformatf("data slot %0d of %s already reserved", slot + K + d, attempt_name(who)));
            reserved[slot + K + d]      = '{index: index, value: b.value};
            reserved_word[slot + K + d] = d;
          end
        end else begin
          int held;
          held = memory.exists(address) ? memory[address] : 0;
          r.data_fail = (held != tag_expected[index]);
          if (r.data_fail && faults.size() == 0)
            fail($sformatf("%s reads %0d, the logical order gives %0d", name, held, tag_expected[index]));
        end
        returns.push_back(r);
        attempt_placed(who, r.due);
      end
    end else begin
      fail($sformatf("slot %0d holds %h, neither data, command nor idle", slot, w));
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && tx_push) begin
      bit first, second;
      if (!stamp_seen) begin
        slot_count = longint'(tx_entry.stamp);
        stamp_seen = 1'b1;
      end else begin
        slot_count = slot_count + longint'(slot_t'(tx_entry.stamp - last_stamp));
      end
      last_stamp = tx_entry.stamp;
      take_word(tx_entry.word0, slot_count, first);
      second = 1'b0;
      if (tx_entry.two)
        take_word(tx_entry.word1, slot_count + 1, second);
      if (first && second)
        two_command_windows++;
      if ((first || second) && last_command_cycle == cycle - 1)
        consecutive_windows++;
      if (first || second)
        last_command_cycle = cycle;
    end
  end

  // Results in issue order
  always @(negedge clk) begin
    result_valid = 1'b0;
    result       = '0;
    if (returns.size() != 0 && cycle >= returns[0].due) begin
      return_s r;
      r = returns.pop_front();
      returned[$sformatf("%0d.%0d/%0d", r.who.thread, r.who.position, r.who.attempt)] = 1'b1;
      result_valid      = 1'b1;
      result.tag        = {r.generation, TAG_INDEX_BITS'(r.index)};
      result.write      = r.write;
      result.edc_fail   = r.edc_fail;
      result.data_fail  = r.data_fail;
    end
  end

  // Records
  always @(posedge clk) begin
    if (rst_n && log_valid && log_ready) begin
      int index;
      index = int'(log_req.tag[TAG_INDEX_BITS-1:0]);
      if (log_req.kind == REC_ABORT)
        records.push_back('{kind: log_req.kind, thread: -1, position: int'(log_req.flags), attempts: 0});
      else
        records.push_back('{kind: log_req.kind, thread: int'(log_req.thread),
                            position: tag_position[index], attempts: int'(log_req.attempts)});
    end
  end

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------
  task automatic timing_write(input string name, input int value);
    case (name)
      "WRITE_LATENCY": begin reg_write(REG_OFS_SCHED + 16'h10, value); device.timing.write_latency = value; end
      "tRCD_RD": begin reg_write(REG_OFS_SCHED + 16'h11, value); device.timing.rcd_read   = value; end
      "tRCD_WR": begin reg_write(REG_OFS_SCHED + 16'h12, value); device.timing.rcd_write  = value; end
      "tRP":     begin reg_write(REG_OFS_SCHED + 16'h13, value); device.timing.rp         = value; end
      "tRAS":    begin reg_write(REG_OFS_SCHED + 16'h14, value); device.timing.ras        = value; end
      "tRC":     begin reg_write(REG_OFS_SCHED + 16'h15, value); device.timing.rc         = value; end
      "tRRD_L":  begin reg_write(REG_OFS_SCHED + 16'h16, value); device.timing.rrd_long   = value; end
      "tRRD_S":  begin reg_write(REG_OFS_SCHED + 16'h17, value); device.timing.rrd_short  = value; end
      "tFAW":    begin reg_write(REG_OFS_SCHED + 16'h18, value); device.timing.faw        = value; end
      "tCCD_L":  begin reg_write(REG_OFS_SCHED + 16'h19, value); device.timing.ccd_long   = value; end
      "tCCD_S":  begin reg_write(REG_OFS_SCHED + 16'h1A, value); device.timing.ccd_short  = value; end
      "tWTR_L":  begin reg_write(REG_OFS_SCHED + 16'h1B, value); device.timing.wtr_long   = value; end
      "tWTR_S":  begin reg_write(REG_OFS_SCHED + 16'h1C, value); device.timing.wtr_short  = value; end
      "tRTW":    begin reg_write(REG_OFS_SCHED + 16'h1D, value); device.timing.rtw        = value; end
      "tRTP":    begin reg_write(REG_OFS_SCHED + 16'h1E, value); device.timing.rtp        = value; end
      "tWR":     begin reg_write(REG_OFS_SCHED + 16'h1F, value); device.timing.wr         = value; end
      "tRFCab":  begin reg_write(REG_OFS_SCHED + 16'h20, value); device.timing.rfc_all    = value; end
      "tRFCpb":  begin reg_write(REG_OFS_SCHED + 16'h21, value); device.timing.rfc_bank   = value; end
      "tMRD":    begin reg_write(REG_OFS_SCHED + 16'h22, value); device.timing.mrd        = value; end
      default:   fail($sformatf("timing register %s not known", name));
    endcase
  endtask

  task automatic configure();
    reg_write(REG_OFS_SCHED + 16'h00, TPS);
    reg_write(REG_OFS_SCHED + 16'h01, K);
    reg_write(REG_OFS_SCHED + 16'h23, TREFI);
    timing_write("WRITE_LATENCY", 7);
    timing_write("tRCD_RD", 18);
    timing_write("tRCD_WR", 12);
    timing_write("tRP", 18);
    timing_write("tRAS", 32);
    timing_write("tRC", 50);
    timing_write("tRRD_L", 6);
    timing_write("tRRD_S", 4);
    timing_write("tFAW", 28);
    timing_write("tCCD_L", 3);
    timing_write("tCCD_S", 2);
    timing_write("tWTR_L", 8);
    timing_write("tWTR_S", 4);
    timing_write("tRTW", 10);
    timing_write("tRTP", 4);
    timing_write("tWR", 18);
    timing_write("tRFCab", 120);
    timing_write("tRFCpb", 60);
    timing_write("tMRD", 16);
    device.timing.burst_tck = 4;
    device.timing.refi      = TREFI;
  endtask

  // Refresh off leaves the interval check of the device model without a
  // meaning, so the check is set out of reach while refresh is off.
  task automatic refresh_mode(input int mode);
    reg_write(REG_OFS_SCHED + 16'h04, mode);
    if (mode == 0)
      device.timing.refresh_postpone = 1000000;
  endtask

  task automatic refresh_check_from_now(input int per_bank_interval);
    device.timing.refi             = per_bank_interval;
    device.timing.refresh_postpone = 8;
    foreach (device.banks[b])
      device.banks[b].refreshed = slot_count * TPS;
  endtask

  // A mode register write closes every bank with PREA, so each round starts
  // from closed banks
  task automatic close_banks();
    logic [31:0] value;
    int          waited;
    reg_write(REG_OFS_SCHED + 16'h05, 32'h0000_000F);
    waited = 0;
    do begin
      repeat (4) @(posedge clk);
      waited += 4;
      reg_read(REG_OFS_SCHED + 16'h05, value);
    end while (value[0] && waited < 2000);
    if (value[0])
      fail("mode register write still pending");
    repeat (8) @(posedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Rounds
  // --------------------------------------------------------------------------
  task automatic clear_round();
    records.delete();
    faults.delete();
    play_address.delete();
    play_name.delete();
    play_slot.delete();
    issue_at.delete();
    returned.delete();
    memory.delete();
    logical.delete();
    accept_names.delete();
    for (int t = 0; t < NUM_THREADS; t++) begin
      plan[t].delete();
      taken[t] = 0;
    end
  endtask

  task automatic wait_idle(input int limit);
    logic [31:0] status;
    int          waited;
    waited = 0;
    do begin
      repeat (8) @(posedge clk);
      waited += 8;
      reg_read(REG_OFS_CHAN + 16'h01, status);
    end while (status[2:0] != 3'd1 && waited < limit);
    if (status[2:0] != 3'd1)
      fail($sformatf("channel not in IDLE after %0d cycles, STATUS %h", waited, status));
  endtask

  // The channel is started with the strobe of cycle start and reads IDLE
  // once the threads have ended and the table is empty
  task automatic prepare_round(input logic [7:0] mask);
    reg_write(REG_OFS_CHAN + 16'h00, 32'h8);
    reg_write(REG_OFS_CHAN + 16'h02, 32'(mask));
  endtask

  task automatic run_round(input logic [7:0] mask, input longint start, input int limit);
    logic [31:0] status;
    int          waited;
    bit          done;
    for (int t = 0; t < NUM_THREADS; t++)
      foreach (plan[t][p])
        if (plan[t][p].gate == AT_NONE)
          plan[t][p].not_before = start;
        else if (plan[t][p].gate == AT_START)
          plan[t][p].not_before = start + longint'(plan[t][p].gate_offset);
    reg_write_at(REG_OFS_CHAN + 16'h00, 32'h1, start);
    waited = 0;
    done   = 1'b0;
    while (!done && waited < limit) begin
      repeat (8) @(posedge clk);
      waited += 8;
      reg_read(REG_OFS_CHAN + 16'h01, status);
      done = (status[2:0] == 3'd1);
      for (int t = 0; t < NUM_THREADS; t++)
        if (mask[t] && taken[t] < plan[t].size())
          done = 1'b0;
    end
    if (!done)
      fail($sformatf("channel not back in IDLE after %0d cycles, STATUS %h", waited, status));
    if (returns.size() != 0)
      fail($sformatf("%0d results still owed in IDLE", returns.size()));
  endtask

  task automatic show_records();
    foreach (records[i])
      $display("  record %s t%0d.%0d attempts %0d", records[i].kind.name(), records[i].thread,
               records[i].position, records[i].attempts);
  endtask

  task automatic show_commands(input longint from);
    foreach (commands[i])
      if (commands[i].cycle >= from)
        $display("  cycle %0d slot %0d tCK %0d %s bank %0d", commands[i].cycle, commands[i].slot,
                 commands[i].tck, commands[i].op.name(), commands[i].bank);
  endtask

  // --------------------------------------------------------------------------
  // Scenario files
  // --------------------------------------------------------------------------
  // The statements of the Issue and Replay Protocol Models chapter, section
  // 7, that the slot cases use, and two more: "timing NAME VALUE" writes a
  // timing register, and the addresses X+row and X+col name another row and
  // another column of X's bank, "roundtrip FIRST LAST" runs every offset
  // once for each round trip in cycles, and "phases" runs every offset from
  // each of the 18 frame phases. The issue event is the push of the
  // attempt's column command. A burst timed before an issue that has not
  // happened yet, and a refresh timed from an issue, are placed from the
  // issue latency that a probe run without them measured at the same frame
  // phase from closed banks.
  typedef struct {
    string  name;
    int     thread;
    int     position;
    bit     write;
    string  address;
    event_t gate;
    string  gate_at;
    int     gate_offset;
    bit     probe;
  } model_burst_s;

  model_burst_s model_bursts [$];
  string        model_errors [$];
  string        model_expects [$][$];
  string        timing_names [$];
  int           timing_values [$];
  int           model_limit;
  int           trip_first, trip_last;
  bit           all_phases;
  bit           same_group;
  string        sweep_name;
  int           sweep_first, sweep_last;

  // The one refresh of a scenario
  bit           refresh_used;
  string        refresh_name;
  bit           refresh_all;
  event_t       refresh_gate;
  string        refresh_at;
  int           refresh_offset;

  // Banks of X and Y in the round
  int           bank_x, bank_y;

  // Issue latency from the start by burst and frame phase
  int           latency [string][18];

  // Refresh schedule seen on an idle channel
  longint       refresh_base, refresh_pair_period;
  int           refresh_bank_step;
  int           last_refpb_bank;

  int           achieved [$];

  task automatic split(input string line, output string words [$]);
    string word;
    words.delete();
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
        if (word != "")
          words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(line[i])};
      end
    end
    if (word != "")
      words.push_back(word);
  endtask

  function automatic int number(input string text);
    if (text.len() > 1 && text[0] == "+")
      return text.substr(1, text.len() - 1).atoi();
    if (text.len() > 1 && text[0] == "-")
      return -text.substr(1, text.len() - 1).atoi();
    return text.atoi();
  endfunction

  function automatic bit address_known(input string address);
    return address == "X" || address == "Y" || address == "X+row" || address == "X+col";
  endfunction

  function automatic burst_s burst(input bit write, input int bank, input int row, input int col,
                                   input int value);
    return '{write: write, bank: bank, row: row, col: col, value: value, gate: AT_NONE,
             gate_at: '{thread: 0, position: 0, attempt: 0}, gate_offset: 0, not_before: 0, name: ""};
  endfunction

  function automatic burst_s model_address(input string address, input bit write, input int value);
    case (address)
      "X":     return burst(write, bank_x, 6, 8, value);
      "X+row": return burst(write, bank_x, 9, 8, value);
      "X+col": return burst(write, bank_x, 6, 12, value);
      default: return burst(write, bank_y, 3, 2, value);
    endcase
  endfunction

  function automatic int model_index(input string name);
    foreach (model_bursts[i])
      if (model_bursts[i].name == name)
        return i;
    return -1;
  endfunction

  function automatic attempt_s attempt(input int thread, input int position, input int number);
    return '{thread: thread, position: position, attempt: number};
  endfunction

  function automatic attempt_s model_attempt(input string text);
    int slash, index;
    slash = -1;
    for (int i = 0; i < text.len(); i++)
      if (text[i] == "/")
        slash = i;
    if (slash < 1)
      return attempt(-1, 0, 0);
    index = model_index(text.substr(0, slash - 1));
    if (index < 0)
      return attempt(-1, 0, 0);
    return attempt(model_bursts[index].thread, model_bursts[index].position,
                   text.substr(slash + 1, text.len() - 1).atoi());
  endfunction

  function automatic string event_burst(input string text);
    for (int i = 0; i < text.len(); i++)
      if (text[i] == "/")
        return text.substr(0, i - 1);
    return text;
  endfunction

  function automatic bit first_attempt(input string text);
    return text.len() > 2 && text.substr(text.len() - 2, text.len() - 1) == "/1";
  endfunction

  task automatic parse_gate(input string words [$], input int at, output event_t gate, output string gate_at,
                            output int offset);
    gate    = AT_NONE;
    gate_at = "";
    offset  = 0;
    if (words.size() <= at)
      return;
    if (words[at] != "at") begin
      fail($sformatf("scenario field %s not understood", words[at]));
      return;
    end
    if (words[at + 1] == "start" && words.size() == at + 3) begin
      gate   = AT_START;
      offset = number(words[at + 2]);
    end else if ((words[at + 1] == "issue" || words[at + 1] == "return") && words.size() == at + 4) begin
      gate    = (words[at + 1] == "issue") ? AT_ISSUE : AT_RETURN;
      gate_at = words[at + 2];
      offset  = number(words[at + 3]);
    end else begin
      fail($sformatf("scenario event %s not understood", words[at + 1]));
    end
  endtask

  task automatic model_read(input string path);
    int    file, positions [NUM_THREADS];
    string line;
    string words [$];
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open scenario %s", path));
      return;
    end
    model_limit  = 3;
    trip_first   = MODEL_TRIP;
    trip_last    = MODEL_TRIP;
    if ($value$plusargs("roundtrip=%d", trip_first))
      trip_last = trip_first;
    all_phases   = 1'b0;
    sweep_name   = "";
    same_group   = 1'b0;
    refresh_used = 1'b0;
    for (int t = 0; t < NUM_THREADS; t++)
      positions[t] = 0;
    while ($fgets(line, file) != 0) begin
      split(line, words);
      if (words.size() == 0 || words[0][0] == "#")
        continue;
      case (words[0])
        "limit":
          model_limit = words[1].atoi();
        "banks":
          if (words.size() == 2 && words[1] == "same-group")
            same_group = 1'b1;
          else
            fail($sformatf("scenario line not understood: %s", line));
        "timing":
          if (words.size() == 3) begin
            timing_names.push_back(words[1]);
            timing_values.push_back(words[2].atoi());
          end else begin
            fail($sformatf("scenario line not understood: %s", line));
          end
        "burst": begin
          model_burst_s b;
          if (words.size() < 5 || !address_known(words[4]) || (words[3] != "read" && words[3] != "write")) begin
            fail($sformatf("scenario line not understood: %s", line));
            continue;
          end
          b.name     = words[1];
          b.thread   = words[2].atoi();
          b.position = positions[b.thread]++;
          b.write    = (words[3] == "write");
          b.address  = words[4];
          b.probe    = 1'b1;
          parse_gate(words, 5, b.gate, b.gate_at, b.gate_offset);
          model_bursts.push_back(b);
        end
        "refresh": begin
          if (refresh_used || words.size() < 6 || (words[2] != "X" && words[2] != "all")) begin
            fail($sformatf("scenario line not understood: %s", line));
            continue;
          end
          refresh_used = 1'b1;
          refresh_name = words[1];
          refresh_all  = (words[2] == "all");
          parse_gate(words, 3, refresh_gate, refresh_at, refresh_offset);
          if (!(refresh_gate == AT_START
                || (refresh_gate inside {AT_ISSUE, AT_RETURN} && first_attempt(refresh_at))))
            fail($sformatf("refresh event of %s not supported", refresh_name));
        end
        "phases":
          all_phases = 1'b1;
        "roundtrip":
          if (words.size() == 3) begin
            trip_first = words[1].atoi();
            trip_last  = words[2].atoi();
          end else begin
            fail($sformatf("scenario line not understood: %s", line));
          end
        "sweep": begin
          sweep_name  = words[1];
          sweep_first = number(words[2]);
          sweep_last  = number(words[3]);
        end
        "error": begin
          if (words[2] != "write-data" && words[2] != "read-edc")
            fail($sformatf("scenario error kind %s not supported", words[2]));
          model_errors.push_back(words[1]);
        end
        "expect":
          model_expects.push_back(words);
        default:
          fail($sformatf("scenario statement %s not supported", words[0]));
      endcase
    end
    $fclose(file);
    if (model_bursts.size() == 0)
      fail($sformatf("scenario %s has no burst", path));

    // A probe run holds the bursts whose offers do not depend on a predicted
    // issue, in file order, so a burst gated on a left-out one is left out
    foreach (model_bursts[i]) begin
      model_burst_s m;
      int           gate_index;
      m = model_bursts[i];
      if (m.name == sweep_name)
        model_bursts[i].probe = 1'b0;
      if (m.gate == AT_ISSUE && m.gate_offset < 0)
        model_bursts[i].probe = 1'b0;
      if (m.gate inside {AT_ISSUE, AT_RETURN}) begin
        gate_index = model_index(event_burst(m.gate_at));
        if (gate_index < 0)
          fail($sformatf("burst %s waits for unknown burst %s", m.name, m.gate_at));
        else if (!model_bursts[gate_index].probe)
          model_bursts[i].probe = 1'b0;
      end
    end
  endtask

  // Offers that the round can fix before its start
  function automatic longint offer_at(input model_burst_s m, input int offset, input longint start);
    int index;
    if (m.gate == AT_ISSUE && offset < 0) begin
      index = model_index(event_burst(m.gate_at));
      if (!first_attempt(m.gate_at) || !model_bursts[index].probe || !latency.exists(m.gate_at))
        return -1;
      return start + longint'(latency[m.gate_at][phase_of(start)]) + longint'(offset);
    end
    return NEVER;
  endfunction

  task automatic build_plan(input int offset, input bit probe_only, input longint start, output logic [7:0] mask);
    mask = '0;
    foreach (model_bursts[i]) begin
      model_burst_s m;
      burst_s       b;
      int           gate_offset;
      m = model_bursts[i];
      if (probe_only && !m.probe)
        continue;
      gate_offset = (m.name == sweep_name) ? offset : m.gate_offset;
      b = model_address(m.address, m.write, m.write ? 1000 * (offset + 200) + i + 1 : 0);
      b.name        = m.name;
      b.gate        = m.gate;
      b.gate_offset = gate_offset;
      b.not_before  = NEVER;
      if (m.gate inside {AT_ISSUE, AT_RETURN})
        b.gate_at = model_attempt(m.gate_at);
      if (m.gate == AT_ISSUE && gate_offset < 0) begin
        longint at;
        at = offer_at(m, gate_offset, start);
        if (at < 0) begin
          fail($sformatf("offer of %s before %s cannot be predicted", m.name, m.gate_at));
          at = start;
        end
        b.gate       = AT_START;
        b.gate_offset = int'(at - start);
      end
      plan[m.thread].push_back(b);
      mask[m.thread] = 1'b1;
    end
  endtask

  task automatic model_check(input string words [$]);
    case (words[1])
      "rules":
        if (device.violations != 0)
          fail($sformatf("%0d device rule violations", device.violations));
      "link": begin
        string want [$], seen [$];
        burst_s b;
        b = model_address(words[2], 1'b0, 0);
        for (int i = 3; i < words.size(); i++)
          want.push_back(words[i]);
        foreach (play_address[i])
          if (play_address[i] == address_of(b))
            seen.push_back(play_name[i]);
        if (seen != want)
          fail($sformatf("link order %p at %s, expected %p", seen, words[2], want));
      end
      "kept": begin
        int last, at;
        last = -1;
        for (int i = 3; i < words.size(); i++) begin
          at = -1;
          foreach (play_name[k])
            if (play_name[k].substr(0, words[i].len()) == {words[i], "/"})
              at = k;
          if (at < 0)
            fail($sformatf("%s never reached the link", words[i]));
          else if (at < last)
            fail($sformatf("last attempt of %s before that of %s", words[i], words[i - 1]));
          last = at;
        end
      end
      "spacing":
        if (play_slot.exists(words[2]) && play_slot.exists(words[3]) && play_slot.exists(words[5])
            && play_slot.exists(words[6])) begin
          if (play_slot[words[3]] - play_slot[words[2]] != play_slot[words[6]] - play_slot[words[5]])
            fail($sformatf("%s to %s spans %0d slots, %s to %s %0d", words[2], words[3],
                           play_slot[words[3]] - play_slot[words[2]], words[5], words[6],
                           play_slot[words[6]] - play_slot[words[5]]));
        end else begin
          fail($sformatf("spacing of %s, %s, %s and %s not seen", words[2], words[3], words[5], words[6]));
        end
      "discarded": begin
        attempt_s a;
        a = model_attempt(words[2]);
        if (!returned.exists($sformatf("%0d.%0d/%0d", a.thread, a.position, a.attempt)))
          fail($sformatf("no return of %s was given", words[2]));
        foreach (records[r])
          if (records[r].thread == a.thread && records[r].position == a.position
              && records[r].attempts == a.attempt)
            fail($sformatf("the return of %s was logged", words[2]));
      end
      "record": begin
        int found, index;
        found = 0;
        index = model_index(words[3]);
        foreach (records[r])
          if (index >= 0 && records[r].kind.name() == {"REC_", words[2]}
              && records[r].thread == model_bursts[index].thread
              && records[r].position == model_bursts[index].position
              && records[r].attempts == words[4].atoi())
            found++;
        if (found != 1) begin
          fail($sformatf("%0d records %s of %s with %s attempts, expected one", found, words[2], words[3],
                         words[4]));
          show_records();
        end
      end
      "records":
        if (records.size() != words[2].atoi()) begin
          fail($sformatf("%0d records, expected %s", records.size(), words[2]));
          show_records();
        end
      "memory": begin
        int index, held;
        burst_s b;
        index = model_index(words[3]);
        b     = model_address(words[2], 1'b0, 0);
        held  = memory.exists(address_of(b)) ? memory[address_of(b)] : 0;
        if (index < 0)
          fail($sformatf("memory expectation names unknown burst %s", words[3]));
        else if (held != plan[model_bursts[index].thread][model_bursts[index].position].value)
          fail($sformatf("device holds %0d at %s, expected the data of %s (%0d)", held, words[2], words[3],
                         plan[model_bursts[index].thread][model_bursts[index].position].value));
      end
      default:
        fail($sformatf("scenario expectation %s not supported", words[1]));
    endcase
  endtask

  // Issue latency of every probe burst at each of the 18 frame phases, with
  // refresh off and from closed banks
  task automatic probe_latencies();
    logic [7:0] mask;
    for (int phase = 0; phase < 18; phase++) begin
      longint start;
      close_banks();
      clear_round();
      @(negedge clk);
      start = cycle + 60;
      while (phase_of(start) != phase)
        start++;
      build_plan(sweep_first, 1'b1, start, mask);
      prepare_round(mask);
      run_round(mask, start, 20000);
      foreach (model_bursts[i])
        if (model_bursts[i].probe) begin
          string name;
          name = {model_bursts[i].name, "/1"};
          if (!issue_at.exists(name))
            fail($sformatf("probe: %s never placed", name));
          else
            latency[name][phase] = int'(issue_at[name] - start);
        end
      if (errors != 0)
        return;
    end
  endtask

  // Refresh events of an idle channel: the first REFab or REFpb of each
  // refresh, from five of them so that the first after the enable is left
  // out. The idle placement moves by a cycle or two with the frame phase of
  // the due time, so the interval is taken over two of them.
  task automatic refresh_schedule(input bit per_bank);
    longint starts [$];
    int     banks [$];
    longint from, last;
    int     waited;
    from = cycle;
    refresh_mode(per_bank ? 3 : 1);
    waited = 0;
    last   = -1000;
    while (starts.size() < 5 && waited < 8000) begin
      repeat (20) @(posedge clk);
      waited += 20;
      starts.delete();
      banks.delete();
      last = -1000;
      foreach (commands[i])
        if (commands[i].cycle >= from && commands[i].op inside {OP_REFAB, OP_REFPB}) begin
          if (commands[i].cycle - last > 60) begin
            starts.push_back(commands[i].cycle);
            banks.push_back(commands[i].bank);
          end
          last = commands[i].cycle;
        end
    end
    if (starts.size() < 5) begin
      fail($sformatf("%0d refreshes in %0d idle cycles", starts.size(), waited));
      return;
    end
    refresh_pair_period = starts[4] - starts[2];
    refresh_base        = starts[4];
    refresh_bank_step = -1;
    last = -1;
    foreach (commands[i])
      if (commands[i].cycle >= starts[1] && commands[i].op == OP_REFPB) begin
        if (last >= 0 && refresh_bank_step < 0)
          refresh_bank_step = (commands[i].bank - int'(last) + 16) % 16;
        else if (last >= 0 && (commands[i].bank - int'(last) + 16) % 16 != refresh_bank_step)
          fail("idle per-bank refreshes do not take the banks in a fixed turn");
        last = commands[i].bank;
      end
    for (int i = 2; i <= 4; i++)
      if (2 * (starts[i] - starts[i - 1]) > refresh_pair_period + 4
          || 2 * (starts[i] - starts[i - 1]) < refresh_pair_period - 4)
        fail($sformatf("idle refreshes %0d cycles apart, %0d over two intervals", starts[i] - starts[i - 1],
                       refresh_pair_period));
    if ($test$plusargs("show")) show_commands(from);
    $display("refresh: %0d cycles over two intervals from cycle %0d, bank step %0d", refresh_pair_period,
             refresh_base, refresh_bank_step);
    refresh_check_from_now(per_bank ? 16 * TREFI : TREFI);
  endtask

  // Start of a round for the refresh and the offset
  task automatic refresh_round_start(input int offset, output longint start, output longint due);
    longint n, want, best;
    int     best_error;
    string  name;
    int     seen;
    longint last;

    // The schedule is read again from the next refresh of the idle channel,
    // because a refresh delayed by traffic can move the pairs of the current
    // scheduler by an interval
    seen = commands.size();
    last = -1000;
    foreach (commands[i])
      if (commands[i].op inside {OP_REFAB, OP_REFPB})
        last = commands[i].cycle;
    refresh_base = -1;
    while (refresh_base < 0) begin
      @(posedge clk);
      for (int i = seen; i < commands.size(); i++)
        if (commands[i].op inside {OP_REFAB, OP_REFPB}) begin
          if (commands[i].cycle - last > 60 && refresh_base < 0)
            refresh_base = commands[i].cycle;
          last = commands[i].cycle;
        end
      seen = commands.size();
    end
    @(negedge clk);
    name = refresh_at;
    n = 1;
    forever begin
      due = refresh_base + (n * refresh_pair_period) / 2;
      if (refresh_gate == AT_START) begin
        start = due - longint'(offset);
        if (start >= cycle + 60 && due >= cycle + 60)
          break;
      end else begin
        // A return follows its issue by the round trip less the check lag
        want       = due - longint'(offset);
        if (refresh_gate == AT_RETURN)
          want -= longint'(round_trip - CHECK_LAG);
        best       = -1;
        best_error = 1000;
        for (longint s = want - 80; s <= want; s++)
          if (s >= cycle + 60 && latency.exists(name)) begin
            int error;
            error = int'(s + latency[name][phase_of(s)] - want);
            if (error < 0)
              error = -error;
            if (error < best_error) begin
              best_error = error;
              best       = s;
            end
          end
        if (best >= 0) begin
          start = best;
          break;
        end
      end
      n++;
    end
  endtask

  task automatic model_round(input int offset, input int round);
    logic [7:0] mask;
    longint     start, due;
    int         bank;
    close_banks();
    clear_round();
    due  = -1;
    bank = 4;
    if (refresh_used) begin
      refresh_round_start((refresh_name == sweep_name) ? offset : refresh_offset, start, due);
    end else begin
      @(negedge clk);
      start = cycle + 60;
      while (phase_of(start) != round % 18)
        start++;
    end
    mask = '0;
    foreach (model_bursts[i])
      mask[model_bursts[i].thread] = 1'b1;
    prepare_round(mask);

    // The per-bank refresh takes the bank after the last one refreshed, which
    // is read just before the refresh or the start, whichever comes first
    if (refresh_used && !refresh_all) begin
      @(negedge clk);
      while (cycle < ((due < start) ? due : start) - 12)
        @(negedge clk);
      bank = (last_refpb_bank + refresh_bank_step) % 16;
    end
    bank_x = (refresh_used && !refresh_all) ? bank : 4;
    bank_y = same_group ? (bank_x ^ 2) : (bank_x ^ 8);
    build_plan(offset, 1'b0, start, mask);
    foreach (model_errors[i])
      faults.push_back(model_attempt(model_errors[i]));
    run_round(mask, start, 20000);
    if (refresh_used)
      while (cycle < due + 60)
        @(posedge clk);

    // Offset reached by the swept item
    if (sweep_name == refresh_name && refresh_used) begin
      if (refresh_gate == AT_START)
        achieved.push_back(offset);
      else if (issue_at.exists(refresh_at))
        achieved.push_back(int'(due - issue_at[refresh_at])
                           - ((refresh_gate == AT_RETURN) ? round_trip - CHECK_LAG : 0));
    end else begin
      int index;
      index = model_index(sweep_name);
      if (index >= 0) begin
        model_burst_s m;
        burst_s       b;
        m = model_bursts[index];
        b = plan[m.thread][m.position];
        if (m.gate == AT_START || m.gate == AT_RETURN)
          achieved.push_back(offset);
        else if (m.gate == AT_ISSUE && issue_at.exists(m.gate_at))
          achieved.push_back(int'(b.not_before - issue_at[m.gate_at]));
      end
    end

    // The first refresh of the round must be the one planned
    if (refresh_used) begin
      int first;
      first = -1;
      foreach (commands[i])
        if (first < 0 && commands[i].cycle >= ((due < start) ? due : start) - 20
            && commands[i].op inside {OP_REFAB, OP_REFPB})
          first = i;
      if (first < 0)
        fail("no refresh in the round");
      else if (refresh_all ? commands[first].op != OP_REFAB
                           : (commands[first].op != OP_REFPB || commands[first].bank != bank_x))
        fail($sformatf("first refresh of the round is %s of bank %0d, bank X is %0d", commands[first].op.name(),
                       commands[first].bank, bank_x));
    end

    if ($test$plusargs("show")) begin
      $display("offset %0d, start %0d, refresh due %0d, X in bank %0d", offset, start, due, bank_x);
      show_commands(start - 20);
    end
    foreach (model_expects[i])
      model_check(model_expects[i]);
    if (device.violations != 0)
      fail($sformatf("%0d device rule violations", device.violations));
    if (errors != 0) begin
      $display("offset %0d, start %0d, refresh due %0d, X in bank %0d, Y in bank %0d", offset, start, due, bank_x,
               bank_y);
      foreach (play_name[k])
        $display("  played %s in slot %0d", play_name[k], play_slot[play_name[k]]);
      show_commands(start);
      show_records();
    end
  endtask

  task automatic model_scenario();
    string path;
    int    low, high, round;
    if (!$value$plusargs("scenario=%s", path)) begin
      fail("no +scenario= file given");
      return;
    end
    model_read(path);
    if (errors != 0)
      return;
    reg_write(REG_OFS_REPLAY + 16'h00, 32'(model_limit));
    foreach (timing_names[i])
      timing_write(timing_names[i], timing_values[i]);
    if (sweep_name == "") begin
      sweep_first = 0;
      sweep_last  = 0;
    end else if (model_index(sweep_name) < 0 && !(refresh_used && refresh_name == sweep_name)) begin
      fail($sformatf("sweep of unknown item %s", sweep_name));
      return;
    end

    refresh_mode(0);
    probe_latencies();
    if (errors != 0)
      return;
    if (refresh_used) begin
      refresh_schedule(!refresh_all);
      if (errors != 0)
        return;
    end

    // Only a refresh sweep is widened, because the refresh event is the idle
    // placement rather than the due time, and a burst's events are exact
    low  = (sweep_name == "") ? 0 : sweep_first;
    high = (sweep_name == "") ? 0 : sweep_last;
    if (refresh_used && sweep_name == refresh_name) begin
      low  -= WIDEN;
      high += WIDEN;
    end
    round = 0;
    for (int offset = low; offset <= high; offset++)
      for (int trip = trip_first; trip <= trip_last; trip++)
        for (int phase = 0; phase < (all_phases ? 18 : 1); phase++) begin
          round_trip = trip;
          model_round(offset, all_phases ? phase : round);
          round++;
          if (errors != 0) begin
            $display("scenario %s, offset %0d, round trip %0d cycles", path, offset, trip);
            return;
          end
        end
    round_trip = ROUND_TRIP;

    if (sweep_name != "") begin
      int least, most, slack;
      least = 1000;
      most  = -1000;
      foreach (achieved[i]) begin
        if (achieved[i] < least) least = achieved[i];
        if (achieved[i] > most)  most  = achieved[i];
      end
      begin
        string list;
        list = "";
        foreach (achieved[i])
          list = {list, $sformatf(" %0d", achieved[i])};
        $display("scenario %s: %0d runs, offsets of %s reached:%s", path, round, sweep_name, list);
      end
      // An offer timed before an issue is predicted without the burst it
      // adds, which can move that issue by a cycle
      slack = 0;
      if (model_index(sweep_name) >= 0 && model_bursts[model_index(sweep_name)].gate == AT_ISSUE
          && sweep_first < 0)
        slack = 1;
      if (least > sweep_first + slack || most < sweep_last - slack)
        fail($sformatf("offsets of %s reached %0d to %0d, short of %0d to %0d", sweep_name, least, most,
                       sweep_first, sweep_last));
    end else begin
      $display("scenario %s: 1 run", path);
    end
  endtask

  // --------------------------------------------------------------------------
  // Traffic cases
  // --------------------------------------------------------------------------
  // Eight threads offer random reads and writes over few addresses in
  // several banks and bank groups, so that row misses, row hits and
  // repeated addresses meet.
  task automatic random_traffic(input int bursts, input int seed);
    int banks [8] = '{0, 1, 2, 4, 5, 8, 12, 13};
    int state;
    state = seed;
    for (int t = 0; t < NUM_THREADS; t++)
      for (int p = 0; p < bursts; p++) begin
        burst_s b;
        state = state * 1103515245 + 12345;
        b = burst(state[16], banks[state[20:18]], 1 + state[22], state[24], 10000 * t + p + 1);
        b.not_before = 0;
        plan[t].push_back(b);
      end
  endtask

  task automatic order_check();
    foreach (accept_names[address]) begin
      string seen [$];
      foreach (play_address[i])
        if (play_address[i] == address)
          seen.push_back(play_name[i].substr(0, play_name[i].len() - 3));
      if (seen != accept_names[address])
        fail($sformatf("address %h reaches the link as %p, accepted as %p", address, seen, accept_names[address]));
    end
    if (records.size() != 0) begin
      fail($sformatf("%0d records without a fault", records.size()));
      show_records();
    end
  endtask

  task automatic traffic_case(input string which);
    longint start;
    logic [7:0] mask;
    close_banks();
    clear_round();
    refresh_mode(1);
    refresh_check_from_now(TREFI);
    random_traffic(24, 7);
    two_command_windows = 0;
    consecutive_windows = 0;
    reorders            = 0;
    @(negedge clk);
    prepare_round(8'hFF);
    start = cycle + 30;
    run_round(8'hFF, start, 60000);
    order_check();
    $display("%s: %0d bursts, %0d placed ahead of an older burst of another bank", which, 8 * 24, reorders);
    $display("%s: %0d windows with two commands, %0d commands in the window after a command", which,
             two_command_windows, consecutive_windows);
    if (which == "two_slot") begin
      if (two_command_windows < 10)
        fail($sformatf("%0d windows held two commands, at least 10 expected", two_command_windows));
      if (consecutive_windows < 10)
        fail($sformatf("%0d commands followed one in the window before, at least 10 expected",
                       consecutive_windows));
    end
  endtask

  // Row misses over eight banks under a long tFAW, so that the fifth ACT of
  // a stretch waits for the ACT window
  task automatic act_window_case();
    longint start, acts [$];
    int     bound;
    close_banks();
    clear_round();
    refresh_mode(1);
    refresh_check_from_now(TREFI);
    timing_write("tFAW", 600);
    for (int t = 0; t < NUM_THREADS; t++)
      for (int p = 0; p < 24; p++)
        plan[t].push_back(burst(p % 3 == 2, (t + p) % 8 * 2, 1 + (3 * p + t) % 4, t, 1000 * t + p + 1));
    prepare_round(8'hFF);
    @(negedge clk);
    start = cycle + 30;
    run_round(8'hFF, start, 60000);
    order_check();
    bound = 0;
    foreach (commands[i])
      if (commands[i].cycle >= start && commands[i].op == OP_ACT) begin
        if (acts.size() >= 4 && commands[i].tck - acts[acts.size() - 4] < 600 + 2 * TPS)
          bound++;
        acts.push_back(commands[i].tck);
      end
    $display("act window: %0d ACTs, %0d within two slots of the end of the ACT window", acts.size(), bound);
    if (bound < 5)
      fail($sformatf("the ACT window bound only %0d ACTs, at least 5 expected", bound));
  endtask

  // Threads 0 to 3 read and threads 4 to 7 write, each on its own bank
  task automatic turn_case();
    longint start;
    close_banks();
    clear_round();
    refresh_mode(0);
    for (int t = 0; t < NUM_THREADS; t++)
      for (int p = 0; p < 16; p++) begin
        burst_s b;
        b = burst(t >= 4, 2 * t, 1, p, 100 * t + p + 1);
        plan[t].push_back(b);
      end
    @(negedge clk);
    turn_both   = 0;
    turn_broken = 0;
    prepare_round(8'hFF);
    start = cycle + 30;
    run_round(8'hFF, start, 60000);
    order_check();
    $display("turn: %0d acceptances with both kinds offered, %0d of them the same kind as the one before",
             turn_both, turn_broken);
    if (turn_both < 20)
      fail($sformatf("only %0d acceptances found both kinds offered", turn_both));
    if (turn_broken != 0)
      fail($sformatf("%0d acceptances took the kind taken before while both were offered", turn_broken));
  endtask

  // All-bank refresh over idle and busy stretches: each refresh is a PREA
  // and a group of REFab with nothing between them
  task automatic refresh_group_case();
    longint start, from_tck, to_tck;
    int     groups, refabs, size, wrong;
    longint last_refab;
    clear_round();
    from_tck = 0;
    @(negedge clk);
    start = cycle + 30;
    random_traffic(40, 11);
    prepare_round(8'hFF);
    start = cycle + 30;
    run_round(8'hFF, start, 60000);
    order_check();
    repeat (2400) @(posedge clk);
    to_tck = slot_count * TPS;
    device.finish(to_tck);

    groups     = 0;
    refabs     = 0;
    size       = 0;
    wrong      = 0;
    last_refab = -100000;
    foreach (commands[i]) begin
      if (commands[i].op != OP_REFAB)
        continue;
      refabs++;
      if (commands[i].tck - last_refab > 2 * device.timing.rfc_all) begin
        if (size != 0 && size != 4) begin
          wrong++;
          $display("refresh group of %0d REFab ending at tCK %0d", size, last_refab);
        end
        groups++;
        size = 0;
        if (i == 0 || commands[i - 1].op != OP_PREA) begin
          wrong++;
          $display("REFab at tCK %0d follows %s, not PREA", commands[i].tck,
                   (i == 0) ? "nothing" : commands[i - 1].op.name());
        end
      end else if (commands[i - 1].op != OP_REFAB) begin
        wrong++;
        $display("REFab at tCK %0d of a group follows %s", commands[i].tck, commands[i - 1].op.name());
      end
      size++;
      last_refab = commands[i].tck;
    end
    if (size != 0 && size != 4) begin
      wrong++;
      $display("last refresh group of %0d REFab", size);
    end
    $display("refresh group: %0d REFab in %0d groups over %0d tCK (%0d intervals)", refabs, groups,
             to_tck - from_tck, (to_tck - from_tck) / TREFI);
    if (wrong != 0)
      fail($sformatf("%0d refresh placements outside the PREA and four-REFab groups", wrong));
    if (refabs < (to_tck - from_tck) / TREFI - 8)
      fail($sformatf("%0d REFab over %0d intervals, more than eight owed", refabs, (to_tck - from_tck) / TREFI));
    if (refabs > (to_tck - from_tck) / TREFI + 1)
      fail($sformatf("%0d REFab over %0d intervals, ahead of the interval", refabs, (to_tck - from_tck) / TREFI));
  endtask

  // --------------------------------------------------------------------------
  // Refresh limit
  // --------------------------------------------------------------------------
  // Limits of the Issue Path chapter, section 2.6, at the reset values of the
  // timing registers. +owed_most, +ahead_most, +wait_most and +gap_most set
  // another limit for a run that must fail.
  int     owed_most, ahead_most, gap_most, wait_most;
  bit     limit_watch;
  int     owed_seen, ahead_seen, wait_seen, stretch_wait;
  int     dues, dues_busy, dues_placed;
  longint due_cycle;
  logic   owed_before;

  // The interval count is read in the timing checker, because only it tells
  // a refresh owed from one placed ahead
  always @(posedge clk) begin
    if (rst_n && limit_watch) begin
      int left, owed, ahead;
      logic owed_now;
      left     = int'(dut.issue_scheduler.timing_checker.refresh_left);
      owed     = (left <= 0) ? (-left) / TREFI + 1 : 0;
      ahead    = (left > TREFI) ? (left - 1) / TREFI : 0;
      owed_now = dut.issue_scheduler.timing_checker.refresh_owed;
      if (owed > owed_seen)   owed_seen  = owed;
      if (ahead > ahead_seen) ahead_seen = ahead;
      if (owed_now && !owed_before) begin
        dues++;
        due_cycle = cycle;
        if (dut.issue_scheduler.queue_count != 0)
          dues_busy++;
      end
      if (owed_before && !owed_now && due_cycle >= 0) begin
        dues_placed++;
        if (int'(cycle - due_cycle) > wait_seen)
          wait_seen = int'(cycle - due_cycle);
        if (int'(cycle - due_cycle) > stretch_wait)
          stretch_wait = int'(cycle - due_cycle);
        due_cycle = -1;
      end
      owed_before = owed_now;
    end
  end

  // One stretch of traffic: reads, writes or a mix over eight banks, or row
  // misses in every bank group
  task automatic limit_traffic(input string kind, input int bursts, input int seed, output int busy);
    int banks [8] = '{0, 1, 2, 4, 5, 8, 12, 13};
    int state, dues_before, busy_before;
    longint start;
    close_banks();
    clear_round();
    state = seed;
    for (int t = 0; t < NUM_THREADS; t++)
      for (int p = 0; p < bursts; p++) begin
        burst_s b;
        bit     write;
        state = state * 1103515245 + 12345;
        case (kind)
          "read":  write = 1'b0;
          "write": write = 1'b1;
          default: write = state[16];
        endcase
        if (kind == "miss")
          b = burst(write, 4 * (t % 4) + (p % 2), 1 + (p + t) % 5, state[24:22], 10000 * t + p + 1);
        else
          b = burst(write, banks[state[20:18]], 1 + state[22], state[25:24], 10000 * t + p + 1);
        b.not_before = 0;
        plan[t].push_back(b);
      end
    dues_before  = dues;
    busy_before  = dues_busy;
    stretch_wait = 0;
    @(negedge clk);
    prepare_round(8'hFF);
    start = cycle + 30;
    run_round(8'hFF, start, 200000);
    order_check();
    busy = dues_busy - busy_before;
    $display("refresh limit: %s, %0d bursts, %0d refreshes fell due, %0d with bursts queued, longest wait %0d cycles",
             kind, 8 * bursts, dues - dues_before, busy, stretch_wait);
  endtask

  task automatic refresh_limit_case();
    longint refabs [$], enable_tck, to_tck, long_gap, first_most, wait_tck;
    int     busy, pairs, wrong, apart_most;
    string  kinds [4] = '{"read", "write", "mix", "miss"};

    owed_most  = 1;
    ahead_most = 1;
    wait_most  = TREFI / 4;
    gap_most   = 2 * TREFI - device.timing.rfc_all + TREFI / 4;
    void'($value$plusargs("owed_most=%d", owed_most));
    void'($value$plusargs("ahead_most=%d", ahead_most));
    void'($value$plusargs("gap_most=%d", gap_most));
    void'($value$plusargs("wait_most=%d", wait_most));

    // Refresh is turned off and on again, so the interval count starts from
    // a known tCK
    close_banks();
    refresh_mode(0);
    repeat (8) @(posedge clk);
    @(negedge clk);
    enable_tck = slot_count * TPS;
    refresh_mode(1);
    refresh_check_from_now(TREFI);
    owed_seen   = 0;
    ahead_seen  = 0;
    wait_seen   = 0;
    dues        = 0;
    dues_busy   = 0;
    dues_placed = 0;
    due_cycle   = -1;
    owed_before = 1'b0;
    limit_watch = 1'b1;

    foreach (kinds[k]) begin
      limit_traffic(kinds[k], 60, 17 + k, busy);
      if (busy < 5)
        fail($sformatf("only %0d refreshes fell due with %s bursts queued, at least 5 expected", busy, kinds[k]));
    end
    repeat (1000) @(posedge clk);
    limit_watch = 1'b0;
    to_tck = slot_count * TPS;
    device.finish(to_tck);

    // REFab pairs and the gaps between them on the link
    foreach (commands[i])
      if (commands[i].op == OP_REFAB && commands[i].tck >= enable_tck)
        refabs.push_back(commands[i].tck);
    pairs      = 0;
    wrong      = 0;
    apart_most = 0;
    long_gap   = 0;
    for (int i = 0; i < refabs.size(); i++) begin
      if (i + 1 < refabs.size() && refabs[i + 1] - refabs[i] < TREFI / 2) begin
        int apart;
        apart = int'(refabs[i + 1] - refabs[i]);
        if (apart < device.timing.rfc_all) begin
          wrong++;
          $display("REFab pair %0d tCK apart at tCK %0d", apart, refabs[i]);
        end
        if (apart > apart_most)
          apart_most = apart;
        pairs++;
        if (i + 2 < refabs.size() && refabs[i + 2] - refabs[i + 1] < TREFI / 2) begin
          wrong++;
          $display("three REFab within half an interval at tCK %0d", refabs[i]);
        end
        i++;
      end else begin
        wrong++;
        $display("REFab alone at tCK %0d", refabs[i]);
      end
    end
    for (int i = 1; i < refabs.size(); i++)
      if (refabs[i] - refabs[i - 1] > long_gap)
        long_gap = refabs[i] - refabs[i - 1];

    first_most = TREFI + wait_most;
    wait_tck   = (wait_seen * 25 * TPS + 17) / 18;
    if (refabs.size() == 0)
      fail("no REFab after the refresh enable");
    else
      $display("refresh limit: first REFab %0d tCK after the enable (limit %0d)", refabs[0] - enable_tck, first_most);
    if (refabs.size() != 0 && refabs[0] - enable_tck > first_most)
      fail($sformatf("first REFab %0d tCK after the enable, at most %0d allowed", refabs[0] - enable_tck, first_most));
    $display("refresh limit: %0d REFab in %0d pairs over %0d tCK (%0d intervals), pairs %0d tCK apart at most",
             refabs.size(), pairs, to_tck - enable_tck, (to_tck - enable_tck) / TREFI, apart_most);
    $display("refresh limit: %0d refreshes owed at most (limit %0d), %0d ahead at most (limit %0d)", owed_seen,
             owed_most, ahead_seen, ahead_most);
    $display("refresh limit: longest gap between REFab %0d tCK, %0.2f tREFI (limit %0d tCK, %0.2f tREFI)", long_gap,
             real'(long_gap) / TREFI, gap_most, real'(gap_most) / TREFI);
    $display("refresh limit: %0d refreshes fell due, %0d with bursts queued, longest wait %0d cycles, %0d tCK (limit %0d)",
             dues, dues_busy, wait_seen, wait_tck, wait_most);

    if (wrong != 0)
      fail($sformatf("%0d REFab outside a pair tRFCab or more apart", wrong));
    if (owed_seen > owed_most)
      fail($sformatf("%0d refreshes owed, at most %0d allowed", owed_seen, owed_most));
    if (ahead_seen > ahead_most)
      fail($sformatf("%0d refreshes placed ahead, at most %0d allowed", ahead_seen, ahead_most));
    if (long_gap > gap_most)
      fail($sformatf("REFab %0d tCK apart, at most %0d allowed", long_gap, gap_most));
    if (wait_tck > wait_most)
      fail($sformatf("a refresh waited %0d tCK after it fell due, at most %0d allowed", wait_tck, wait_most));
    if (dues_placed < dues - 1)
      fail($sformatf("%0d of %0d refreshes that fell due were placed", dues_placed, dues));
    if (refabs.size() < (to_tck - enable_tck) / TREFI - 1 || refabs.size() > (to_tck - enable_tck) / TREFI + 2)
      fail($sformatf("%0d REFab over %0d intervals", refabs.size(), (to_tck - enable_tck) / TREFI));
  endtask

  // Receive recovery in mid-traffic. The abort is raised in the cycle in
  // which a refresh falls due, and the transmit queue is closed for 212
  // cycles (294 slots) from it, as the training of a recovery closes it.
  task automatic refresh_recovery_case();
    longint start, abort_cycle, abort_tck, refab_before, refab_after, first_most, gap_most;
    int     due_target, waited;
    logic [31:0] status;

    close_banks();
    clear_round();
    refresh_mode(1);
    refresh_check_from_now(TREFI);
    for (int t = 0; t < NUM_THREADS; t++)
      for (int p = 0; p < 200; p++) begin
        burst_s b;
        b = burst(p % 2 == 1, 4 * (t % 4) + (p % 2), 1 + (p + t) % 3, t, 10000 * t + p + 1);
        b.not_before = 0;
        plan[t].push_back(b);
      end
    dues        = 0;
    due_cycle   = -1;
    owed_before = 1'b0;
    limit_watch = 1'b1;
    prepare_round(8'hFF);
    @(negedge clk);
    start = cycle + 30;
    for (int t = 0; t < NUM_THREADS; t++)
      foreach (plan[t][p])
        plan[t][p].not_before = start;
    reg_write_at(REG_OFS_CHAN + 16'h00, 32'h1, start);

    // Abort in the cycle of the third due refresh of the round
    due_target = 3;
    waited     = 0;
    while (dues < due_target && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (dues < due_target) begin
      fail("no refresh fell due in the round");
      return;
    end
    abort_cycle = cycle;
    abort_tck   = slot_count * TPS;
    clock_lost  = 1'b1;
    repeat (2) @(negedge clk);
    tx_entry_ready = 1'b0;
    link_up        = 1'b0;

    // The ASIC stand-in loses its returns and data slots with the link
    returns.delete();
    reserved.delete();
    reserved_word.delete();
    buffer_writes.delete();
    repeat (8) @(negedge clk);
    clock_lost = 1'b0;
    while (cycle < abort_cycle + 212)
      @(negedge clk);
    tx_entry_ready = 1'b1;
    link_up        = 1'b1;
    wait_idle(4000);
    repeat (3 * 171) @(posedge clk);
    limit_watch = 1'b0;

    refab_before = -1;
    refab_after  = -1;
    foreach (commands[i])
      if (commands[i].op == OP_REFAB) begin
        if (commands[i].cycle <= abort_cycle)
          refab_before = commands[i].tck;
        else if (refab_after < 0)
          refab_after = commands[i].tck;
      end
    reg_read(REG_OFS_CHAN + 16'h01, status);
    $display("refresh recovery: abort at cycle %0d, tCK %0d, STATUS %h", abort_cycle, abort_tck, status);
    begin
      int aborts;
      aborts = 0;
      foreach (records[r])
        if (records[r].kind == REC_ABORT)
          aborts++;
      if (aborts != 1)
        fail($sformatf("%0d abort records, expected one", aborts));
    end
    if (refab_before < 0 || refab_after < 0) begin
      fail("no REFab on both sides of the abort");
      return;
    end
    // The count holds TREFI for the 64 cycles (89 slots) after the abort
    first_most = 89 * TPS + TREFI + TREFI / 4;
    gap_most   = 2 * TREFI - device.timing.rfc_all + TREFI / 4 + first_most;
    $display("refresh recovery: last REFab %0d tCK before the abort, first %0d tCK (%0.2f tREFI) after it (limit %0d)",
             abort_tck - refab_before, refab_after - abort_tck, real'(refab_after - abort_tck) / TREFI, first_most);
    $display("refresh recovery: %0d tCK (%0.2f tREFI) without a REFab (limit %0d, %0.2f tREFI)", refab_after - refab_before,
             real'(refab_after - refab_before) / TREFI, gap_most, real'(gap_most) / TREFI);
    if ($test$plusargs("show")) show_commands(abort_cycle - 200);
    if (refab_after - abort_tck > first_most)
      fail($sformatf("first REFab %0d tCK after the abort, at most %0d allowed", refab_after - abort_tck, first_most));
    if (refab_after - refab_before > gap_most)
      fail($sformatf("%0d tCK without a REFab across the abort, at most %0d allowed", refab_after - refab_before, gap_most));
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("case=%s", scenario))
      scenario = "model";

    reg_req        = '0;
    tx_entry_ready = 1'b1;
    link_up        = 1'b1;
    clock_lost     = 1'b0;
    align_lost     = 1'b0;
    tx_underrun    = 1'b0;
    tx_ready       = 1'b1;
    trig_in        = 1'b0;
    log_ready      = 1'b1;
    wb_valid       = 1'b0;
    wb_index       = '0;
    wb_word        = '0;
    wb_data        = '0;
    result_valid   = 1'b0;
    result         = '0;
    cycle          = 0;
    errors         = 0;
    stamp_seen     = 1'b0;
    round_trip     = ROUND_TRIP;
    hold_act       = -100000;
    hold_pre       = -100000;
    hold_refpb     = -100000;
    two_command_windows = 0;
    consecutive_windows = 0;
    last_command_cycle  = -100;
    reorders            = 0;
    lowest_unplaced     = 0;
    accept_count        = 0;
    turn_both           = 0;
    turn_broken         = 0;
    last_kind           = -1;
    last_accept         = -100;
    last_write_accept   = -100;
    for (int t = 0; t < NUM_THREADS; t++) begin
      taken[t]   = 0;
      holdoff[t] = 0;
      running[t] = 1'b0;
    end
    device.verbose = 1'b1;

    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    wait_idle(2000);
    configure();

    case (scenario)
      "model":         model_scenario();
      "order":         traffic_case("order");
      "two_slot":      traffic_case("two_slot");
      "turn":          turn_case();
      "act_window":    act_window_case();
      "refresh_group": refresh_group_case();
      "refresh_limit": refresh_limit_case();
      "refresh_recovery": refresh_recovery_case();
      default:         fail($sformatf("unknown case %s", scenario));
    endcase

    if (device.violations != 0) begin
      device.report();
      fail($sformatf("%0d device rule violations", device.violations));
    end
    if (errors == 0)
      $display("TEST PASSED");
    else
      $display("TEST FAILED: %0d errors in case %s", errors, scenario);
    $finish;
  end

  initial begin
    #200ms;
    $display("TEST FAILED: simulation time limit");
    $finish;
  end

endmodule

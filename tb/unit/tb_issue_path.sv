// ============================================================================
// tb_issue_path.sv
// Issue path against thread, check and device stand-ins
// ============================================================================

module tb_issue_path;

  import gte_pkg::*;
  import issue_pkg::*;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  localparam logic [REG_ADDR_BITS-1:0] BASE = REG_BASE_CH0;
  localparam int TPS        = 8;
  localparam int K          = 16;
  localparam int ROUND_TRIP = 110;      // engine cycles from command slot to result

  // Device rules in tCK, also written to the timing registers
  localparam int WL = 7, TRCD_RD = 18, TRCD_WR = 12, TRP = 18, TRAS = 32, TRC = 50;
  localparam int TRRD_L = 6, TRRD_S = 4, TFAW = 28, TCCD_L = 3, TCCD_S = 2;
  localparam int TWTR_L = 8, TWTR_S = 4, TRTW = 10, TRTP = 4, TWR = 18;
  localparam int TRFC_AB = 120, TRFC_PB = 60, TMRD = 16, TREFI = 1900;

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

  // --------------------------------------------------------------------------
  // Bookkeeping
  // --------------------------------------------------------------------------
  typedef struct {
    bit write;
    int bank;
    int row;
    int col;
    int value;
  } burst_s;

  typedef struct {
    int thread;
    int position;
    int attempt;
    bit write;      // 1: payload error on a write, 0: EDC error on a read
  } fault_s;

  typedef struct {
    rec_kind_t kind;
    int        thread;
    int        position;
    int        attempts;
  } record_s;

  burst_s  plan   [NUM_THREADS][$];
  int      taken     [NUM_THREADS];
  int      holdoff   [NUM_THREADS];
  longint  not_before [NUM_THREADS];
  bit      running   [NUM_THREADS];
  fault_s  faults    [$];
  record_s records   [$];
  int      errors;
  string   scenario;

  // Per tag index
  burst_s  tag_burst    [INFLIGHT_DEPTH];
  int      tag_thread   [INFLIGHT_DEPTH];
  int      tag_position [INFLIGHT_DEPTH];
  int      tag_expected [INFLIGHT_DEPTH];
  int      tag_attempt  [INFLIGHT_DEPTH];

  int      logical [int];     // value by address in acceptance order
  int      device  [int];     // value by address in command order
  int      played  [$];       // addresses and ops as the device saw them, for order checks
  string   play_log [$];
  int      played_keys [$];
  int      played_attempts [$];

  function automatic int address_of(input burst_s b);
    return (b.bank << 24) | (b.row << 8) | b.col;
  endfunction

  // Tag index and acceptance cycle of each burst of the current test, the
  // cycle being that of the scheduler's allocate
  int      index_of    [int];
  longint  accepted_at [int];

  function automatic int burst_key(input int thread, input int position);
    return thread * 1000 + position;
  endfunction

  // Column slot and read data of every attempt, by burst
  longint  column_slot [int];
  int      read_value  [int];

  function automatic int attempt_key(input int key, input int attempt);
    return key * 16 + attempt;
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
    if (waited >= 16 && !reg_rsp.ack)
      fail($sformatf("no ack for write to %h", offset));
  endtask

  task automatic reg_read(input logic [15:0] offset, output logic [31:0] value);
    int waited;
    @(negedge clk);
    reg_req = '{req: 1'b1, write: 1'b0, addr: BASE + REG_ADDR_BITS'(offset), wdata: '0};
    #1;
    waited = 0;
    @(posedge clk);
    #1;
    reg_req.req = 1'b0;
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

  // --------------------------------------------------------------------------
  // Thread stand-ins
  // --------------------------------------------------------------------------
  // A stand-in withdraws its request only on the channel's thread flush
  logic [NUM_THREADS-1:0] own_flush;

  assign req_drop = {NUM_THREADS{thread_flush}} | own_flush;

  // Each thread offers its next burst, and drops req_valid for the two
  // cycles after its req_ready as a pattern thread does. req_ready comes in
  // the cycle after the acceptance and is taken alone, because a thread
  // flushed in the acceptance cycle no longer offers the burst it drives.
  always_comb begin
    for (int t = 0; t < NUM_THREADS; t++) begin
      req_valid[t]   = running[t] && (plan[t].size() > taken[t]) && (holdoff[t] == 0)
                    && (cycle >= not_before[t]);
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

  // Acceptance: logical order and the data the check path would write
  typedef struct {
    longint at;
    int     index;
    int     word;
    int     value;
  } buffer_write_s;

  buffer_write_s buffer_writes [$];
  longint        last_accept, last_write_accept;

  always @(posedge clk) begin
    if (req_ready != '0) begin
      int t, index;
      burst_s b;
      t = 0;
      for (int k = 0; k < NUM_THREADS; k++)
        if (req_ready[k])
          t = k;
      b = plan[t][taken[t]];
      if (!issue_valid || issue_evt.replay)
        fail("acceptance without an issue event");
      index = int'(issue_evt.tag[TAG_INDEX_BITS-1:0]);
      if (cycle - last_accept < 4)
        fail($sformatf("bursts accepted %0d cycles apart", cycle - last_accept));
      if (b.write && cycle - last_write_accept < 5)
        fail($sformatf("writes accepted %0d cycles apart", cycle - last_write_accept));
      last_accept = cycle;
      if (b.write)
        last_write_accept = cycle;
      tag_burst[index]    = b;
      tag_thread[index]   = t;
      tag_position[index] = taken[t];
      tag_attempt[index]  = 0;
      index_of[burst_key(t, taken[t])] = index;
      if (b.write) begin
        logical[address_of(b)] = b.value;
        for (int w = 0; w < 5; w++)
          buffer_writes.push_back('{at: cycle + 2 + w, index: index, word: w, value: b.value});
      end else begin
        tag_expected[index] = logical.exists(address_of(b)) ? logical[address_of(b)] : 0;
      end
    end
  end

  // A first attempt's issue event comes with its thread's req_ready, one
  // cycle after the scheduler's allocate, and belongs to a request that the
  // thread offered in the allocate cycle
  logic [NUM_THREADS-1:0] offered_before;
  logic                   allocate_before;
  logic [2:0]             allocate_thread_before;

  always @(posedge clk) begin
    if (rst_n && issue_valid && !issue_evt.replay
        && !(req_ready[issue_evt.thread] && offered_before[issue_evt.thread]))
      fail($sformatf("burst of thread %0d accepted while no thread offered one", issue_evt.thread));
    if (rst_n && $countones(req_ready) > 1)
      fail($sformatf("req_ready %b for more than one thread", req_ready));
    if (rst_n && req_ready != '0 && !(allocate_before && req_ready[allocate_thread_before]))
      fail($sformatf("req_ready %b without an allocate for that thread in the cycle before", req_ready));
    offered_before         <= rst_n ? req_valid : '0;
    allocate_before        <= rst_n && dut.issue_scheduler.allocate;
    allocate_thread_before <= dut.issue_scheduler.allocate_thread;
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
  // Device rule checker
  // --------------------------------------------------------------------------
  longint last_act   [16];
  longint last_pre   [16];
  longint last_rd    [16];
  longint last_wr    [16];
  longint last_refpb [16];
  bit     open       [16];
  int     open_row   [16];
  longint group_act  [4];
  longint group_col  [4];
  longint group_wr   [4];
  longint any_act, any_col, any_rd, any_wr, last_refab, last_mrs;
  int     mrs_values [$];
  longint acts [$];
  int     refreshes;
  int     violations;

  task automatic rule(input bit ok, input string what, input longint at);
    if (!ok) begin
      violations++;
      if (violations <= 10)
        fail($sformatf("device rule %s broken at tCK %0d", what, at));
    end
  endtask

  task automatic device_reset();
    for (int b = 0; b < 16; b++) begin
      last_act[b] = -100000; last_pre[b] = -100000; last_rd[b] = -100000;
      last_wr[b]  = -100000; last_refpb[b] = -100000; open[b] = 1'b0;
    end
    for (int g = 0; g < 4; g++) begin
      group_act[g] = -100000; group_col[g] = -100000; group_wr[g] = -100000;
    end
    any_act = -100000; any_col = -100000; any_rd = -100000; any_wr = -100000;
    last_refab = -100000; last_mrs = -100000;
    acts.delete();
  endtask

  task automatic precharge_rules(input int b, input longint t);
    rule(t >= last_act[b] + TRAS, "tRAS", t);
    rule(t >= last_rd[b] + TRTP, "tRTP", t);
    rule(t >= last_wr[b] + WL + 4 + TWR, "tWR", t);
  endtask

  task automatic play(input word_t w, input longint t, input longint slot, output int column_index);
    op_t op;
    int  b, g;
    op = op_t'(w[27:24]);
    b  = int'(w[19:16]);
    g  = b >> 2;
    column_index = -1;
    rule(t >= last_mrs + TMRD, "tMRD", t);
    case (op)
      OP_ACT: begin
        rule(!open[b], "ACT to an open bank", t);
        rule(t >= last_pre[b] + TRP, "tRP", t);
        rule(t >= last_act[b] + TRC, "tRC", t);
        rule(t >= group_act[g] + TRRD_L, "tRRD_L", t);
        rule(t >= any_act + TRRD_S, "tRRD_S", t);
        rule(acts.size() < 4 || t >= acts[acts.size() - 4] + TFAW, "tFAW", t);
        rule(t >= last_refab + TRFC_AB, "tRFCab", t);
        rule(t >= last_refpb[b] + TRFC_PB, "tRFCpb", t);
        open[b] = 1'b1; open_row[b] = int'(w[15:2]);
        last_act[b] = t; group_act[g] = t; any_act = t; acts.push_back(t);
      end
      OP_RD, OP_WR: begin
        int index;
        index = int'(w[15:9]) & (INFLIGHT_DEPTH - 1);
        column_index = index;
        rule(open[b] && open_row[b] == tag_burst[index].row && b == tag_burst[index].bank,
             "column command to a closed or wrong row", t);
        rule(t >= group_col[g] + TCCD_L, "tCCD_L", t);
        rule(t >= any_col + TCCD_S, "tCCD_S", t);
        if (op == OP_RD) begin
          rule(t >= last_act[b] + TRCD_RD, "tRCD_RD", t);
          rule(t >= group_wr[g] + WL + 4 + TWTR_L, "tWTR_L", t);
          rule(t >= any_wr + WL + 4 + TWTR_S, "tWTR_S", t);
          last_rd[b] = t; any_rd = t;
        end else begin
          rule(t >= last_act[b] + TRCD_WR, "tRCD_WR", t);
          rule(t >= any_rd + TRTW, "read to write", t);
          last_wr[b] = t; group_wr[g] = t; any_wr = t;
        end
        group_col[g] = t; any_col = t;
      end
      OP_PRE: begin
        rule(open[b], "PRE to a closed bank", t);
        precharge_rules(b, t);
        open[b] = 1'b0; last_pre[b] = t;
      end
      OP_PREA: begin
        for (int k = 0; k < 16; k++)
          if (open[k]) begin
            precharge_rules(k, t);
            open[k] = 1'b0;
            last_pre[k] = t;
          end
      end
      OP_REFAB: begin
        for (int k = 0; k < 16; k++) begin
          rule(!open[k], "REFab with an open bank", t);
          rule(t >= last_pre[k] + TRP, "tRP before REFab", t);
          rule(t >= last_act[k] + TRC, "tRC before REFab", t);
        end
        rule(t >= last_refab + TRFC_AB, "tRFCab", t);
        last_refab = t;
        refreshes++;
      end
      OP_MRS: begin
        for (int k = 0; k < 16; k++)
          rule(!open[k], "MRS with an open bank", t);
        last_mrs = t;
        mrs_values.push_back(int'(w[15:4]));
      end
      default: rule(1'b0, "unknown command", t);
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Transmit link and ASIC stand-in
  // --------------------------------------------------------------------------
  typedef struct {
    longint at;
    int     index;
    bit     write;
    bit     edc_fail;
    bit     data_fail;
    int     attempt;
  } return_s;

  typedef struct {
    int index;
    int value;
  } reservation_s;

  // Results in the order presented, for the decision that follows each
  typedef struct {
    int index;
    int attempt;
    bit failed;
    bit write;
  } presented_s;

  bit           watch_decisions;
  presented_s   presented [$];
  typedef struct {
    longint tck;
    int     length;
  } refab_s;

  return_s      returns [$];
  refab_s       refabs_seen [$];
  reservation_s reserved [longint];
  int           reserved_word [longint];
  longint       slot_count;
  slot_t        last_stamp;
  bit           stamp_seen;
  bit           drop_returns;
  bit           wrong_tag_once;
  bit           release_armed;
  bit           release_on_issue;
  int           release_thread;
  int           release_offset;
  int           commands_seen;
  int           idle_words;
  int           data_words;
  int           first_columns;
  int           replay_columns;
  int           write_columns;

  // Early answers to reads, in the cycle the RD is pushed or held until
  // the next column command is committed
  bit           early_reads;
  int           early_held;
  longint       early_held_at;
  bit           commit_behind_held;
  int           early_alone;
  int           early_behind;

  // --------------------------------------------------------------------------
  // Frame phase of every window
  // --------------------------------------------------------------------------
  // Stamps are looked up rather than counted, so the phase stays right across
  // engine resets, where slot_base restarts at 0 with a new frame.
  int stamp_phase [int];

  function automatic int frame_phase_at(input int index);
    int phase;
    phase = 0;
    for (int k = 0; k < index; k++)
      phase += int'(slots_in(k));
    return phase;
  endfunction

  always @(negedge clk)
    stamp_phase[int'(slot_base)] = frame_phase_at(cycle_index);

  // --------------------------------------------------------------------------
  // Slot length of every window
  // --------------------------------------------------------------------------
  // A TCK_PER_SLOT write reaches the register in the reply cycle, and the
  // scheduler takes it a cycle later (Interface, section 5.3). The window
  // placed in the cycle after the reply is the first of the new length, and a
  // slot starts at the sum of the slot lengths before it.
  localparam logic [15:0] SCHED_TCK_PER_SLOT = REG_OFS_SCHED + 16'h00;

  int     slot_length;
  int     length_written;
  int     length_taken;
  longint window_tck;
  int     stamp_length [int];
  longint stamp_tck    [int];

  function automatic int clamped_length(input logic [31:0] value);
    if (value[4:0] == 5'd0)
      return 1;
    return (value[4:0] > 5'd16) ? 16 : int'(value[4:0]);
  endfunction

  always @(posedge clk)
    if (rst_n && reg_req.req && reg_req.write && reg_req.addr == BASE + REG_ADDR_BITS'(SCHED_TCK_PER_SLOT)
        && int'(dut.channel_ctrl.state) inside {0, 1})
      length_written = clamped_length(reg_req.wdata);

  always @(negedge clk) begin
    stamp_length[int'(slot_base)] = slot_length;
    stamp_tck[int'(slot_base)]    = window_tck;
    window_tck += longint'(slot_n) * longint'(slot_length);
    if (!rst_n) begin
      slot_length    = 8;
      length_written = 0;
      length_taken   = 0;
    end else begin
      if (length_taken != 0) begin
        slot_length  = length_taken;
        length_taken = 0;
      end
      if (reg_rsp.ack && length_written != 0) begin
        length_taken   = length_written;
        length_written = 0;
      end
    end
  end

  // Column slot phase and offset per tag
  int tag_column_phase  [INFLIGHT_DEPTH];
  int tag_column_offset [INFLIGHT_DEPTH];
  int replays_checked;

  task automatic check_replay_phase(input int index, input int phase, input int offset);
    if (offset >= TPS)
      fail($sformatf("tCK offset %0d outside a slot of %0d tCK", offset, TPS));
    if (tag_attempt[index] > 1) begin
      replays_checked++;
      if (phase != tag_column_phase[index])
        fail($sformatf("replay of tag %0d at frame phase %0d, its previous attempt at %0d",
                       index, phase, tag_column_phase[index]));
      if (offset != tag_column_offset[index])
        fail($sformatf("replay of tag %0d at tCK offset %0d, its previous attempt at %0d",
                       index, offset, tag_column_offset[index]));
    end
    tag_column_phase[index]  = phase;
    tag_column_offset[index] = offset;
  endtask

  task automatic take_word(input word_t w, input longint slot, input int phase, input int stamp,
                           input int position);
    if (reserved.exists(slot)) begin
      reservation_s r;
      int           word;
      r    = reserved[slot];
      word = reserved_word[slot];
      if (w != data_token(r.value, r.index, word))
        fail($sformatf("slot %0d holds %h, expected data word %0d of tag %0d", slot, w, word, r.index));
      reserved.delete(slot);
      reserved_word.delete(slot);
      data_words++;
    end else if (w == IDLE_WORD) begin
      idle_words++;
    end else if (cmd_word_ok(w)) begin
      longint t;
      int     index, length, offset;
      op_t    op;
      length = stamp_length.exists(stamp) ? stamp_length[stamp] : TPS;
      offset = int'(w[23:20]);
      op     = op_t'(w[27:24]);
      if (offset >= length)
        fail($sformatf("%s in slot %0d has tCK offset %0d, not below the TCK_PER_SLOT of %0d in force for it",
                       op.name().substr(3, op.name().len() - 1), slot, offset, length));
      t = stamp_tck[stamp] + longint'(position * length + offset);
      commands_seen++;
      if (op == OP_REFAB)
        refabs_seen.push_back('{tck: t, length: length});
      play(w, t, slot, index);
      if (index >= 0) begin
        burst_s b;
        return_s r;
        int address;
        b       = tag_burst[index];
        address = address_of(b);
        tag_attempt[index]++;
        if (tag_attempt[index] == 1)
          first_columns++;
        else
          replay_columns++;
        if (op == OP_WR)
          write_columns++;
        check_replay_phase(index, phase, int'(w[23:20]));
        column_slot[attempt_key(burst_key(tag_thread[index], tag_position[index]), tag_attempt[index])] = slot;
        r = '{at: cycle + ROUND_TRIP, index: index, write: (op == OP_WR), edc_fail: 1'b0, data_fail: 1'b0,
              attempt: tag_attempt[index]};
        foreach (faults[f])
          if (faults[f].thread == tag_thread[index] && faults[f].position == tag_position[index]
              && faults[f].attempt == tag_attempt[index])
            r.edc_fail = 1'b1;
        play_log.push_back($sformatf("%s t%0d.%0d a%0d", op == OP_WR ? "W" : "R",
                                     tag_thread[index], tag_position[index], tag_attempt[index]));
        played_keys.push_back(burst_key(tag_thread[index], tag_position[index]));
        played_attempts.push_back(tag_attempt[index]);
        if (release_on_issue && tag_thread[index] != release_thread) begin
          not_before[release_thread] = cycle + ROUND_TRIP + longint'(release_offset);
          release_on_issue = 1'b0;
        end
        if (op == OP_WR) begin
          if ((op == OP_WR) != b.write)
            fail("write command for a read burst");
          device[address] = r.edc_fail ? -1 : b.value;
          for (int d = 0; d < 9; d++) begin
            reserved[slot + K + d]      = '{index: index, value: b.value};
            reserved_word[slot + K + d] = d;
          end
        end else begin
          int held;
          held        = device.exists(address) ? device[address] : 0;
          r.data_fail = (held != tag_expected[index]);
          read_value[attempt_key(burst_key(tag_thread[index], tag_position[index]), tag_attempt[index])] = held;
        end
        if (early_reads && op != OP_RD)
          fail("write command while reads are answered early");
        if (!early_reads)
          returns.push_back(r);
      end
    end else begin
      fail($sformatf("slot %0d holds %h, neither data, command nor idle", slot, w));
    end
  endtask

  always @(posedge clk) begin
    if (tx_push) begin
      int phase;
      phase = -1;
      if (stamp_phase.exists(int'(tx_entry.stamp)))
        phase = stamp_phase[int'(tx_entry.stamp)];
      else
        fail($sformatf("stamp %0d names no window", tx_entry.stamp));
      if (!stamp_seen) begin
        slot_count = longint'(tx_entry.stamp);
        stamp_seen = 1'b1;
      end else begin
        slot_count = slot_count + longint'(slot_t'(tx_entry.stamp - last_stamp));
      end
      last_stamp = tx_entry.stamp;
      take_word(tx_entry.word0, slot_count, phase, int'(tx_entry.stamp), 0);
      if (tx_entry.two)
        take_word(tx_entry.word1, slot_count + 1, phase + 1, int'(tx_entry.stamp), 1);
    end
  end

  function automatic int pushed_read();
    word_t words [2];
    words[0] = tx_entry.word0;
    words[1] = tx_entry.word1;
    if (tx_push)
      for (int i = 0; i < (tx_entry.two ? 2 : 1); i++)
        if (cmd_word_ok(words[i]) && op_t'(words[i][27:24]) == OP_RD)
          return int'(words[i][15:9]) & (INFLIGHT_DEPTH - 1);
    return -1;
  endfunction

  task automatic present_read(input int index);
    result_valid = 1'b1;
    result.tag   = {dut.generation, TAG_INDEX_BITS'(index)};
    result.write = 1'b0;
  endtask

  // A held result goes out in the cycle in which the next column command
  // is committed, so it is popped while that attempt enters the issue-order
  // queue behind it. An unheld one goes out in the cycle of its push.
  task automatic early_result();
    int pushed;
    pushed = pushed_read();
    if (dut.placed_valid)
      commit_behind_held = (early_held >= 0);
    if (early_held >= 0 && (dut.placed_valid || cycle - early_held_at > 40)) begin
      present_read(early_held);
      early_held = -1;
      if (pushed >= 0) begin
        early_held    = pushed;
        early_held_at = cycle;
      end
    end else if (pushed >= 0) begin
      if ($urandom_range(0, 1) == 1) begin
        early_held    = pushed;
        early_held_at = cycle;
      end else begin
        present_read(pushed);
        if (commit_behind_held)
          early_behind++;
        else
          early_alone++;
      end
    end
  endtask

  // Results return in issue order
  always @(negedge clk) begin
    result_valid = 1'b0;
    result       = '0;
    if (early_reads)
      early_result();
    else if (returns.size() != 0 && returns[0].at <= cycle) begin
      return_s r;
      r = returns.pop_front();
      if (!drop_returns) begin
        result_valid      = 1'b1;
        result.tag        = {dut.generation, TAG_INDEX_BITS'(r.index)};
        result.write      = r.write;
        result.edc_fail   = r.edc_fail;
        result.data_fail  = r.data_fail;
        if (watch_decisions)
          presented.push_back('{index: r.index, attempt: r.attempt, failed: r.edc_fail || r.data_fail,
                                write: r.write});
        if (release_armed && r.edc_fail) begin
          not_before[release_thread] = cycle + longint'(release_offset);
          release_armed = 1'b0;
        end
        if (wrong_tag_once) begin
          result.tag[0]  = ~result.tag[0];
          wrong_tag_once = 1'b0;
        end
      end
    end
  end

  // Records
  always @(posedge clk) begin
    if (log_valid && log_ready) begin
      int index;
      index = int'(log_req.tag[TAG_INDEX_BITS-1:0]);
      if (log_req.kind == REC_ABORT)
        records.push_back('{kind: log_req.kind, thread: -1, position: int'(log_req.flags), attempts: 0});
      else
        records.push_back('{kind: log_req.kind, thread: int'(log_req.thread),
                            position: tag_position[index], attempts: int'(log_req.attempts)});
    end
  end

  // Retry control decides each result two cycles after it arrives, and the
  // scheduler sees the decision one cycle later. With the check path's four
  // cycles in front that is 7 of the D_EDC bound of 8.
  logic [1:0] result_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      result_q <= '0;
    else
      result_q <= {result_q[0], result_valid && return_enable && !flush};
    if (rst_n && result_q[1] && !decided && !flush)
      fail("result without a decision two cycles later");
    if (rst_n && decided && !result_q[1])
      fail("decision without a result two cycles before");
  end

  // --------------------------------------------------------------------------
  // Scenario tasks
  // --------------------------------------------------------------------------
  task automatic configure();
    reg_write(REG_OFS_SCHED + 16'h00, TPS);
    reg_write(REG_OFS_SCHED + 16'h01, K);
    reg_write(REG_OFS_SCHED + 16'h10, WL);
    reg_write(REG_OFS_SCHED + 16'h11, TRCD_RD);
    reg_write(REG_OFS_SCHED + 16'h12, TRCD_WR);
    reg_write(REG_OFS_SCHED + 16'h13, TRP);
    reg_write(REG_OFS_SCHED + 16'h14, TRAS);
    reg_write(REG_OFS_SCHED + 16'h15, TRC);
    reg_write(REG_OFS_SCHED + 16'h16, TRRD_L);
    reg_write(REG_OFS_SCHED + 16'h17, TRRD_S);
    reg_write(REG_OFS_SCHED + 16'h18, TFAW);
    reg_write(REG_OFS_SCHED + 16'h19, TCCD_L);
    reg_write(REG_OFS_SCHED + 16'h1A, TCCD_S);
    reg_write(REG_OFS_SCHED + 16'h1B, TWTR_L);
    reg_write(REG_OFS_SCHED + 16'h1C, TWTR_S);
    reg_write(REG_OFS_SCHED + 16'h1D, TRTW);
    reg_write(REG_OFS_SCHED + 16'h1E, TRTP);
    reg_write(REG_OFS_SCHED + 16'h1F, TWR);
    reg_write(REG_OFS_SCHED + 16'h20, TRFC_AB);
    reg_write(REG_OFS_SCHED + 16'h21, TRFC_PB);
    reg_write(REG_OFS_SCHED + 16'h22, TMRD);
    reg_write(REG_OFS_SCHED + 16'h23, TREFI);
  endtask

  task automatic wait_state(input int state, input int limit, input string what);
    int waited;
    waited = 0;
    while (int'(dut.channel_ctrl.state) != state && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (int'(dut.channel_ctrl.state) != state)
      fail($sformatf("%s: channel state %0d, expected %0d", what, dut.channel_ctrl.state, state));
  endtask

  task automatic start_threads(input logic [7:0] mask);
    for (int t = 0; t < NUM_THREADS; t++)
      taken[t] = 0;
    reg_write(REG_OFS_CHAN + 16'h02, 32'(mask));
    reg_write(REG_OFS_CHAN + 16'h00, 32'h1);
  endtask

  task automatic run_to_idle(input int limit);
    wait_state(3, limit, "drain");
    wait_state(1, limit, "idle");
    repeat (20) @(posedge clk);
  endtask

  function automatic burst_s burst(input bit write, input int bank, input int row, input int col, input int value);
    return '{write: write, bank: bank, row: row, col: col, value: value};
  endfunction

  task automatic expect_records(input record_s want [$]);
    if (records.size() != want.size()) begin
      fail($sformatf("%0d records, expected %0d", records.size(), want.size()));
      foreach (records[i])
        $display("  record %s thread %0d position %0d attempts %0d",
                 records[i].kind.name(), records[i].thread, records[i].position, records[i].attempts);
      return;
    end
    foreach (want[i])
      if (records[i].kind != want[i].kind || records[i].thread != want[i].thread
          || records[i].position != want[i].position || records[i].attempts != want[i].attempts)
        fail($sformatf("record %0d is %s t%0d.%0d attempts %0d, expected %s t%0d.%0d attempts %0d", i,
                       records[i].kind.name(), records[i].thread, records[i].position, records[i].attempts,
                       want[i].kind.name(), want[i].thread, want[i].position, want[i].attempts));
  endtask

  task automatic expect_counter(input logic [15:0] offset, input int want, input string what);
    logic [31:0] value;
    reg_read(REG_OFS_CHAN + offset, value);
    if (int'(value) != want)
      fail($sformatf("%s counter %0d, expected %0d", what, value, want));
  endtask

  task automatic expect_order(input string want [$]);
    int at;
    at = 0;
    foreach (want[i]) begin
      while (at < play_log.size() && play_log[at] != want[i])
        at++;
      if (at >= play_log.size()) begin
        fail($sformatf("device order lacks %s in place", want[i]));
        foreach (play_log[k])
          $display("  played %s", play_log[k]);
        return;
      end
      at++;
    end
  endtask

  task automatic expect_device(input burst_s b, input int value);
    int held;
    held = device.exists(address_of(b)) ? device[address_of(b)] : 0;
    if (held != value)
      fail($sformatf("device holds %0d at bank %0d row %0d col %0d, expected %0d", held, b.bank, b.row, b.col, value));
  endtask

  // --------------------------------------------------------------------------
  // Scenarios
  // --------------------------------------------------------------------------
  task automatic traffic();
    int total, reads, writes;
    logic [31:0] value;
    total = 0; reads = 0; writes = 0;
    // Eight threads over few addresses, so bursts meet on addresses and banks
    for (int t = 0; t < NUM_THREADS; t++)
      for (int n = 0; n < 50; n++) begin
        bit w;
        w = ($urandom_range(0, 1) == 1);
        plan[t].push_back(burst(w, $urandom_range(0, 15), $urandom_range(0, 3),
                                   $urandom_range(0, 3), t * 1000 + n + 1));
        total++;
        if (w) writes++; else reads++;
      end
    start_threads(8'hFF);
    run_to_idle(200000);
    expect_records('{});
    expect_counter(16'h08, total, "issued");
    expect_counter(16'h09, reads, "reads");
    expect_counter(16'h0A, writes, "writes");
    expect_counter(16'h0B, 0, "retries");
    if (refreshes == 0)
      fail("no refresh in the run");
    if (data_words != 9 * writes)
      fail($sformatf("%0d data words for %0d writes", data_words, writes));
    $display("traffic: %0d bursts, %0d commands, %0d refreshes", total, commands_seen, refreshes);
  endtask

  // March element (r0, w1) with an EDC error on the read
  task automatic read_retry();
    plan[0].push_back(burst(0, 3, 5, 9, 0));
    plan[0].push_back(burst(1, 3, 5, 9, 11));
    faults.push_back('{thread: 0, position: 0, attempt: 1, write: 0});
    start_threads(8'h01);
    run_to_idle(50000);
    expect_records('{'{kind: REC_PASS_RETRY, thread: 0, position: 0, attempts: 2}});
    expect_order('{"R t0.0 a1", "R t0.0 a2", "W t0.1 a1"});
    expect_device(burst(0, 3, 5, 9, 0), 11);
  endtask

  // (w, w, r) with a write error on the first write
  task automatic write_group();
    plan[0].push_back(burst(1, 2, 7, 4, 21));
    plan[0].push_back(burst(1, 2, 7, 4, 22));
    plan[0].push_back(burst(0, 2, 7, 4, 0));
    faults.push_back('{thread: 0, position: 0, attempt: 1, write: 1});
    start_threads(8'h01);
    run_to_idle(50000);
    expect_records('{'{kind: REC_PASS_RETRY, thread: 0, position: 0, attempts: 2}});
    expect_order('{"W t0.0 a1", "W t0.1 a1", "R t0.2 a1", "W t0.0 a2", "W t0.1 a2", "R t0.2 a2"});
    if (replays_checked != 3)
      fail($sformatf("%0d replays reached the phase check, expected 3", replays_checked));
    expect_device(burst(0, 2, 7, 4, 0), 22);
  endtask

  // The younger read of a failing write also fails on its superseded attempt
  task automatic superseded();
    plan[0].push_back(burst(1, 6, 3, 1, 41));
    plan[0].push_back(burst(0, 6, 3, 1, 0));
    faults.push_back('{thread: 0, position: 0, attempt: 1, write: 1});
    faults.push_back('{thread: 0, position: 1, attempt: 1, write: 0});
    start_threads(8'h01);
    run_to_idle(50000);
    expect_records('{'{kind: REC_PASS_RETRY, thread: 0, position: 0, attempts: 2}});
    expect_order('{"W t0.0 a1", "R t0.1 a1", "W t0.0 a2", "R t0.1 a2"});
    expect_counter(16'h0B, 2, "retries");
    expect_counter(16'h0D, 1, "passes on retry");
  endtask

  // A read that fails on every attempt, limit 2
  task automatic retry_limit();
    reg_write(REG_OFS_REPLAY + 16'h00, 2);
    plan[1].push_back(burst(0, 9, 1, 1, 0));
    for (int a = 1; a <= 3; a++)
      faults.push_back('{thread: 1, position: 0, attempt: a, write: 0});
    start_threads(8'h02);
    run_to_idle(50000);
    expect_records('{'{kind: REC_FAIL_HARD, thread: 1, position: 0, attempts: 3}});
    expect_counter(16'h0B, 2, "retries");
    expect_counter(16'h0C, 1, "hard fails");
  endtask

  // A write fails, and another thread asks for its address after the failure
  // is known but before the replay has issued.
  task automatic hold_during_replay();
    plan[0].push_back(burst(1, 4, 2, 2, 31));
    for (int n = 0; n < 30; n++)
      plan[1].push_back(burst(0, 5 + n % 8, 0, n, 0));
    plan[1].push_back(burst(0, 4, 2, 2, 0));
    faults.push_back('{thread: 0, position: 0, attempt: 1, write: 1});
    start_threads(8'h03);
    run_to_idle(50000);
    expect_records('{'{kind: REC_PASS_RETRY, thread: 0, position: 0, attempts: 2}});
    expect_order('{"W t0.0 a1", "W t0.0 a2", "R t1.30 a1"});
    expect_device(burst(1, 4, 2, 2, 0), 31);
  endtask

  // A read of the failing write's address is offered around the cycle in
  // which the write's result reaches the decision. Whenever it is accepted,
  // it must either join the replay group or wait for it.
  task automatic failure_bypass();
    for (int offset = -4; offset <= 6; offset++) begin
      records.delete();
      faults.delete();
      for (int t = 0; t < NUM_THREADS; t++)
        plan[t].delete();
      plan[0].push_back(burst(1, 4, 6, 8, 60 + offset));
      plan[1].push_back(burst(0, 4, 6, 8, 0));
      faults.push_back('{thread: 0, position: 0, attempt: 1, write: 1});
      not_before[1]  = 64'h7FFF_FFFF_FFFF_FFFF;
      release_thread = 1;
      release_offset = offset;
      release_armed  = 1'b1;
      start_threads(8'h03);
      run_to_idle(50000);
      expect_records('{'{kind: REC_PASS_RETRY, thread: 0, position: 0, attempts: 2}});
      expect_device(burst(1, 4, 6, 8, 0), 60 + offset);
      if (errors != 0) begin
        $display("failure bypass: read offered %0d cycles after the failing result", offset);
        foreach (play_log[k])
          $display("  played %s", play_log[k]);
        break;
      end
      not_before[1] = 0;
    end
  endtask

  // Reads answered in the cycle their RD is pushed, alone or right behind
  // a result popped as the RD is committed. Then a younger read of a failing
  // write, offered so that it is placed around the start of the write's
  // group scan, and a failing read that places its own ACT.
  int scan_meets_placement;

  always @(posedge clk)
    if (rst_n && dut.group_scan && dut.placed_valid && !dut.placed.replay
        && tag_thread[dut.placed.index] == 1)
      scan_meets_placement++;

  task automatic same_cycle();
    // earliest answers
    for (int n = 0; n < 60; n++) begin
      plan[0].push_back(burst(0, 12, 1, n, 0));
      plan[1].push_back(burst(0, 13, 2, n, 0));
    end
    early_reads = 1'b1;
    start_threads(8'h03);
    run_to_idle(50000);
    early_reads = 1'b0;
    expect_records('{});
    expect_counter(16'h08, 120, "issued");
    expect_counter(16'h09, 120, "reads");
    expect_counter(16'h0B, 0, "retries");
    expect_counter(16'h0F, 0, "aborts");
    $display("same cycle: %0d reads answered into an empty queue, %0d behind a result popped at their commit",
             early_alone, early_behind);
    if (early_alone < 10 || early_behind < 10)
      fail("too few reads answered in the cycle of their push");

    // younger read placed as the group scan starts
    for (int offset = -24; offset <= 2; offset++) begin
      records.delete();
      faults.delete();
      for (int t = 0; t < NUM_THREADS; t++)
        plan[t].delete();
      plan[0].push_back(burst(1, 4, 6, 8, 300 + offset));
      plan[1].push_back(burst(0, 4, 6, 8, 0));
      faults.push_back('{thread: 0, position: 0, attempt: 1, write: 1});
      not_before[1]    = 64'h7FFF_FFFF_FFFF_FFFF;
      release_thread   = 1;
      release_offset   = offset;
      release_on_issue = 1'b1;
      start_threads(8'h03);
      run_to_idle(50000);
      expect_records('{'{kind: REC_PASS_RETRY, thread: 0, position: 0, attempts: 2}});
      expect_device(burst(1, 4, 6, 8, 0), 300 + offset);
      not_before[1] = 0;
      if (errors != 0) begin
        $display("same cycle: read offered %0d cycles from the write's result", offset);
        foreach (play_log[k])
          $display("  played %s", play_log[k]);
        break;
      end
    end
    $display("same cycle: %0d younger reads placed as their group scan started", scan_meets_placement);
    if (scan_meets_placement == 0)
      fail("no younger read was placed in the cycle its group scan started");

    // failing read with its own ACT
    records.delete();
    faults.delete();
    for (int t = 0; t < NUM_THREADS; t++)
      plan[t].delete();
    plan[2].push_back(burst(0, 11, 3, 5, 0));
    faults.push_back('{thread: 2, position: 0, attempt: 1, write: 0});
    start_threads(8'h04);
    run_to_idle(50000);
    expect_records('{'{kind: REC_PASS_RETRY, thread: 2, position: 0, attempts: 2}});
    expect_order('{"R t2.0 a1", "R t2.0 a2"});
  endtask

  // The ASIC stops answering, so the oldest burst times out
  task automatic timeout_abort();
    logic [31:0] status;
    for (int n = 0; n < 20; n++)
      plan[2].push_back(burst(n % 2, n % 16, 1, 3, n + 1));
    start_threads(8'h04);
    repeat (150) @(posedge clk);
    drop_returns = 1'b1;
    wait_state(5, 5000, "abort on timeout");
    drop_returns = 1'b0;
    repeat (5) @(posedge clk);
    if (records.size() != 1 || records[0].kind != REC_ABORT || !records[0].position[FLAG_TIMEOUT])
      fail("no abort record with the timeout flag");
    if (!aborted)
      fail("aborted status not set");
    wait_state(1, 5000, "recovery to idle");
    reg_read(REG_OFS_CHAN + 16'h01, status);
    if (!status[FLAG_TIMEOUT + 16])
      fail("status lacks the timeout cause");
    // Returns of the aborted bursts that arrive now are dropped
    records.delete();
    returns.delete();
    device.delete();
    logical.delete();
    device_reset();
    plan[2].delete();
    plan[3].push_back(burst(1, 1, 1, 1, 5));
    plan[3].push_back(burst(0, 1, 1, 1, 0));
    start_threads(8'h08);
    run_to_idle(50000);
    expect_records('{});
    expect_counter(16'h0F, 1, "aborts");
  endtask

  // A return with a tag out of issue order aborts the channel
  task automatic order_abort();
    for (int n = 0; n < 6; n++)
      plan[0].push_back(burst(0, n, 1, 1, 0));
    wrong_tag_once = 1'b1;
    start_threads(8'h01);
    wait_state(5, 20000, "abort on a tag out of order");
    repeat (5) @(posedge clk);
    if (records.size() != 1 || records[0].kind != REC_ABORT || !records[0].position[FLAG_ALIGN])
      fail("no abort record with the alignment flag");
  endtask

  // The forwarded clock stops in mid-traffic, and a register is read in the
  // first cycle after an engine reset.
  task automatic clock_abort_and_reset();
    logic [31:0] value;
    for (int n = 0; n < 30; n++)
      plan[5].push_back(burst(n % 2, n % 8, 2, 2, n + 1));
    start_threads(8'h20);
    repeat (200) @(posedge clk);
    clock_lost = 1'b1;
    link_up    = 1'b0;
    wait_state(5, 100, "abort on clock loss");
    clock_lost = 1'b0;
    repeat (5) @(posedge clk);
    if (records.size() != 1 || records[0].kind != REC_ABORT || !records[0].position[FLAG_CLOCK])
      fail("no abort record with the clock flag");
    if (tx_push)
      fail("words pushed after the abort");
    link_up = 1'b1;
    wait_state(1, 5000, "recovery to idle");

    // Engine reset in mid-traffic
    records.delete();
    plan[5].delete();
    for (int n = 0; n < 30; n++)
      plan[6].push_back(burst(n % 2, n % 8, 3, 3, n + 100));
    start_threads(8'h40);
    repeat (150) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    running[6] = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    reg_req = '{req: 1'b1, write: 1'b0, addr: BASE + REG_ADDR_BITS'(REG_OFS_SCHED), wdata: '0};
    @(negedge clk);
    reg_req.req = 1'b0;
    if (!reg_rsp.ack || reg_rsp.rdata != 32'd8)
      fail("register read in the first cycle after reset not answered");
    if (tx_push)
      fail("words pushed right after reset");
    // Returns of bursts issued before the reset keep arriving, with tags
    // that the new test reuses, and the quiet period must drop them.
    stamp_seen = 1'b0;
    device_reset();
    device.delete();
    logical.delete();
    wait_state(1, 5000, "quiet period after reset");
    configure();
    plan[6].delete();
    plan[7].push_back(burst(1, 2, 2, 2, 77));
    plan[7].push_back(burst(0, 2, 2, 2, 0));
    start_threads(8'h80);
    run_to_idle(50000);
    expect_records('{});
  endtask

  // --------------------------------------------------------------------------
  // Channel stop in mid-traffic
  // --------------------------------------------------------------------------
  // A flush ends acceptance: a burst may be accepted in the cycle of the
  // flush but never after it, until the next start.
  bit flushed;
  int flushes;
  int stops_pending, stops_free, stops_accepting;

  always @(posedge clk) begin
    if (rst_n && flushed && issue_valid && !issue_evt.replay)
      fail($sformatf("burst of thread %0d accepted after the flush", issue_evt.thread));
    if (thread_flush) begin
      flushed <= 1'b1;
      flushes++;
      if (scenario == "stop") begin
        if (dut.issue_scheduler.cand_valid)
          stops_pending++;
        else
          stops_free++;
        if (issue_valid && !issue_evt.replay)
          stops_accepting++;
      end
    end else if (thread_start != '0) begin
      flushed <= 1'b0;
    end
  end

  // Plans of write-read pairs on addresses of their own, with EDC errors on
  // the first attempt of every fourth read and of every fourth write
  task automatic stop_plans(input int round);
    records.delete();
    faults.delete();
    for (int t = 0; t < NUM_THREADS; t++) begin
      plan[t].delete();
      for (int n = 0; n < 40; n++) begin
        int value;
        value = round * 10000 + t * 1000 + n + 1;
        plan[t].push_back(burst(1, n % 16, t * 4 + n / 16, round % 128, value));
        plan[t].push_back(burst(0, n % 16, t * 4 + n / 16, round % 128, 0));
        if (n % 4 == 1)
          faults.push_back('{thread: t, position: 2 * n + 1, attempt: 1, write: 0});
        if (n % 4 == 3)
          faults.push_back('{thread: t, position: 2 * n, attempt: 1, write: 1});
      end
    end
  endtask

  task automatic expect_stopped(input int round, input int first_before, input int replay_before,
                                input int writes_before, input int data_before);
    int          accepted, reads, writes, faulted, found, retried;
    logic [31:0] value;

    accepted = 0; reads = 0; writes = 0; faulted = 0;
    for (int t = 0; t < NUM_THREADS; t++)
      for (int p = 0; p < taken[t]; p++) begin
        accepted++;
        if (plan[t][p].write) writes++; else reads++;
      end
    if (accepted == 0)
      fail("nothing accepted before the stop");

    // every accepted burst placed and final
    if (first_columns - first_before != accepted)
      fail($sformatf("%0d first attempts placed for %0d accepted bursts", first_columns - first_before, accepted));
    if (returns.size() != 0)
      fail($sformatf("%0d results still owed in IDLE", returns.size()));
    retried = write_columns - writes_before;
    if (data_words - data_before != 9 * retried)
      fail($sformatf("%0d data words for %0d write commands", data_words - data_before, retried));
    foreach (logical[address])
      if (!device.exists(address) || device[address] != logical[address])
        fail($sformatf("device holds %0d at %h, the accepted writes leave %0d",
                       device.exists(address) ? device[address] : 0, address, logical[address]));

    // each failing first attempt passes on its retry and nothing else is logged
    foreach (faults[f])
      if (faults[f].position < taken[faults[f].thread]) begin
        faulted++;
        found = 0;
        foreach (records[r])
          if (records[r].kind == REC_PASS_RETRY && records[r].thread == faults[f].thread
              && records[r].position == faults[f].position && records[r].attempts == 2)
            found++;
        if (found != 1)
          fail($sformatf("%0d pass records for t%0d.%0d", found, faults[f].thread, faults[f].position));
      end
    if (records.size() != faulted) begin
      fail($sformatf("%0d records for %0d failing bursts", records.size(), faulted));
      foreach (records[r])
        $display("  record %s thread %0d position %0d attempts %0d", records[r].kind.name(),
                 records[r].thread, records[r].position, records[r].attempts);
    end

    // counters against the accepted bursts
    expect_counter(16'h08, accepted, "issued");
    expect_counter(16'h09, reads, "reads");
    expect_counter(16'h0A, writes, "writes");
    expect_counter(16'h0B, replay_columns - replay_before, "retries");
    expect_counter(16'h0C, 0, "hard fails");
    expect_counter(16'h0D, faulted, "passes on retry");
    expect_counter(16'h0E, 0, "fails not retried");
    expect_counter(16'h0F, 0, "aborts");
    expect_counter(16'h10, 0, "log drops");

    // idle with nothing live
    reg_read(REG_OFS_CHAN + 16'h01, value);
    if (value[2:0] != 3'd1 || value[3] || value[15:8] != '0)
      fail($sformatf("channel STATUS %h after the stop", value));
    reg_read(REG_OFS_REPLAY + 16'h01, value);
    if (value[6:0] != '0 || value[8])
      fail($sformatf("replay STATUS %h after the stop", value));
    if (errors != 0)
      $display("channel stop: round %0d, %0d accepted, %0d failing", round, accepted, faulted);
  endtask

  task automatic channel_stop();
    int first_before, replay_before, writes_before, data_before, flushes_before;
    int total, reads, writes;

    for (int round = 0; round < 80; round++) begin
      stop_plans(round);
      first_before   = first_columns;
      replay_before  = replay_columns;
      writes_before  = write_columns;
      data_before    = data_words;
      flushes_before = flushes;
      reg_write(REG_OFS_CHAN + 16'h00, 32'h8);
      start_threads(8'hFF);
      repeat (90 + round) @(posedge clk);
      if (int'(dut.channel_ctrl.state) != 2)
        fail($sformatf("round %0d: channel state %0d before the stop", round, dut.channel_ctrl.state));
      reg_write(REG_OFS_CHAN + 16'h00, 32'h2);
      run_to_idle(50000);
      if (flushes - flushes_before != 1)
        fail($sformatf("round %0d: %0d thread flushes for one stop", round, flushes - flushes_before));
      expect_stopped(round, first_before, replay_before, writes_before, data_before);
      if (errors != 0)
        break;
    end
    $display("channel stop: %0d stops with a candidate pending, %0d without, %0d with an acceptance in the flush cycle",
             stops_pending, stops_free, stops_accepting);
    if (stops_pending < 5 || stops_free < 5)
      fail("too few stops with and without a pending candidate");

    // restart and run a whole test
    records.delete();
    faults.delete();
    total = 0; reads = 0; writes = 0;
    for (int t = 0; t < NUM_THREADS; t++) begin
      plan[t].delete();
      for (int n = 0; n < 30; n++) begin
        bit w;
        w = ($urandom_range(0, 1) == 1);
        plan[t].push_back(burst(w, $urandom_range(0, 15), $urandom_range(0, 3),
                                   $urandom_range(0, 3), 900000 + t * 1000 + n));
        total++;
        if (w) writes++; else reads++;
      end
    end
    reg_write(REG_OFS_CHAN + 16'h00, 32'h8);
    start_threads(8'hFF);
    run_to_idle(200000);
    for (int t = 0; t < NUM_THREADS; t++)
      if (taken[t] != plan[t].size())
        fail($sformatf("thread %0d: %0d of %0d bursts accepted after the restart", t, taken[t], plan[t].size()));
    expect_records('{});
    expect_counter(16'h08, total, "issued after the restart");
    expect_counter(16'h09, reads, "reads after the restart");
    expect_counter(16'h0A, writes, "writes after the restart");
    expect_counter(16'h0B, 0, "retries after the restart");
  endtask

  // --------------------------------------------------------------------------
  // Trace
  // --------------------------------------------------------------------------
  bit trace;

  always @(posedge clk) begin
    if (trace) begin
      if (issue_valid)
        $display("%0d issue %s tag %0d replay %0d", cycle, issue_evt.write ? "W" : "R",
                 issue_evt.tag, issue_evt.replay);
      if (dut.issue_scheduler.place)
        $display("%0d place %s bank %0d slot %0d offset %0d step %s", cycle,
                 dut.issue_scheduler.place_op.name(), dut.issue_scheduler.place_bank,
                 dut.issue_scheduler.book_slot, dut.issue_scheduler.place_offset,
                 dut.issue_scheduler.step.name());
      if (result_valid)
        $display("%0d result tag %0d edc %0d data %0d", cycle, result.tag, result.edc_fail, result.data_fail);
    end
  end

  // --------------------------------------------------------------------------
  // Round robin, stops at an acceptance, transmit loss in DRAIN
  // --------------------------------------------------------------------------
  int     accept_order [$];
  longint accept_order_at [$];
  longint flush_cycle;
  longint first_drop_at [NUM_THREADS];
  bit     after_abort;
  int     words_after_abort;

  always @(posedge clk) begin
    if (rst_n) begin
      // acceptance cycle, the one before req_ready
      for (int t = 0; t < NUM_THREADS; t++)
        if (req_ready[t]) begin
          accept_order.push_back(t);
          accept_order_at.push_back(cycle - 1);
        end
      if (dut.issue_scheduler.cand_drop && first_drop_at[dut.issue_scheduler.cand_thread] < 0)
        first_drop_at[dut.issue_scheduler.cand_thread] = cycle;
      if (thread_flush)
        flush_cycle = cycle;
    end
  end

  // Nothing of the aborted test may leave after the abort: no burst taken,
  // no ACT or column command, until the next start
  always @(posedge clk) begin
    if (rst_n && int'(dut.channel_ctrl.state) == 4)
      after_abort <= 1'b1;
    else if (thread_start != '0)
      after_abort <= 1'b0;
    if (rst_n && after_abort) begin
      if (issue_valid)
        fail($sformatf("issue event of thread %0d after the abort", issue_evt.thread));
      if (tx_push)
        for (int i = 0; i < (tx_entry.two ? 2 : 1); i++) begin
          word_t w;
          w = (i == 0) ? tx_entry.word0 : tx_entry.word1;
          if (cmd_word_ok(w) && op_t'(w[27:24]) inside {OP_ACT, OP_RD, OP_WR})
            words_after_abort++;
        end
    end
  end

  task automatic clear_plans();
    records.delete();
    faults.delete();
    accept_order.delete();
    accept_order_at.delete();
    for (int t = 0; t < NUM_THREADS; t++) begin
      plan[t].delete();
      not_before[t]    = 0;
      first_drop_at[t] = -1;
    end
  endtask

  // A write to the address of a live read is held, so its candidate is
  // dropped while the thread keeps offering. The pointer must move past it:
  // the two other requesting threads are taken next in round-robin order,
  // and the held write only after the read is final.
  task automatic round_robin();
    int rounds [3][4] = '{'{0, 1, 2, 3}, '{5, 6, 7, 2}, '{6, 7, 0, 4}};
    for (int r = 0; r < 3; r++) begin
      int          taker, held, first, second, waited;
      int          want [$];
      logic [7:0]  mask;
      burst_s      shared;
      taker  = rounds[r][0];
      held   = rounds[r][1];
      first  = rounds[r][2];
      second = rounds[r][3];
      clear_plans();
      shared = burst(0, 8 + r, 40, r, 0);
      plan[taker].push_back(shared);
      plan[held].push_back(burst(1, 8 + r, 40, r, 500 + r));
      plan[first].push_back(burst(0, 2, 41, r, 0));
      plan[second].push_back(burst(1, 3, 42, r, 600 + r));
      not_before[held]   = 64'h7FFF_FFFF_FFFF_FFFF;
      not_before[first]  = 64'h7FFF_FFFF_FFFF_FFFF;
      not_before[second] = 64'h7FFF_FFFF_FFFF_FFFF;
      mask = '0;
      mask[taker] = 1'b1; mask[held] = 1'b1; mask[first] = 1'b1; mask[second] = 1'b1;
      start_threads(mask);

      // the three others offer from one cycle once the read is taken
      waited = 0;
      while (accept_order.size() == 0 && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
      @(negedge clk);
      not_before[held]   = cycle + 1;
      not_before[first]  = cycle + 1;
      not_before[second] = cycle + 1;
      run_to_idle(50000);

      want = '{taker, first, second, held};
      if (accept_order != want)
        fail($sformatf("round robin %0d: threads taken in order %p, expected %p", r, accept_order, want));
      if (first_drop_at[held] < 0 || accept_order_at.size() < 2 || first_drop_at[held] > accept_order_at[1])
        fail($sformatf("round robin %0d: the held write of thread %0d was not dropped before thread %0d was taken",
                       r, held, first));
      expect_records('{});
      expect_device(shared, 500 + r);
      $display("round robin %0d: order %p, thread %0d dropped first in cycle %0d", r, accept_order, held,
               first_drop_at[held]);
      if (errors != 0)
        break;
    end
  endtask

  // A stop timed so that the thread flush falls in the cycle of an
  // acceptance or in the cycle after it, for reads and for writes. A channel
  // stop raises the flush in the first DRAIN cycle, in which nothing is
  // accepted, so only a thread's own flush (CONTROL bit 1 of the thread,
  // the channel staying in RUN) is required to meet an acceptance in its
  // cycle. The stop is swept over a whole acceptance period, and the test
  // counts the cases it reached.
  task automatic stop_at_accept();
    int first_before, replay_before, writes_before, data_before;
    int same [2][2], after [2][2];
    same  = '{'{0, 0}, '{0, 0}};
    after = '{'{0, 0}, '{0, 0}};
    for (int own = 0; own < 2; own++)
      for (int write = 0; write < 2; write++)
        for (int offset = 0; offset < 16; offset++) begin
          int round;
          round = 200 + 32 * own + 16 * write + offset;
          clear_plans();
          for (int n = 0; n < 12; n++)
            plan[3].push_back(burst(write, n % 16, 60 + 2 * own + write, offset, round * 100 + n + 1));
          first_before  = first_columns;
          replay_before = replay_columns;
          writes_before = write_columns;
          data_before   = data_words;
          flush_cycle   = -1;
          reg_write(REG_OFS_CHAN + 16'h00, 32'h8);
          start_threads(8'h08);
          repeat (40 + offset) @(posedge clk);
          if (own) begin
            @(negedge clk);
            own_flush[3] = 1'b1;
            flush_cycle  = cycle;
            @(negedge clk);
            own_flush[3] = 1'b0;
            running[3]   = 1'b0;
          end else begin
            reg_write(REG_OFS_CHAN + 16'h00, 32'h2);
          end
          run_to_idle(50000);
          foreach (accept_order_at[i]) begin
            if (accept_order_at[i] == flush_cycle)
              same[own][write]++;
            if (accept_order_at[i] + 1 == flush_cycle)
              after[own][write]++;
            if (accept_order_at[i] > flush_cycle)
              fail($sformatf("burst accepted in cycle %0d, after the flush in cycle %0d", accept_order_at[i],
                             flush_cycle));
          end
          expect_stopped(round, first_before, replay_before, writes_before, data_before);
          if (errors != 0) begin
            $display("stop at acceptance: %s stop, %s, flush in cycle %0d, acceptances %p",
                     own ? "thread" : "channel", write ? "writes" : "reads", flush_cycle, accept_order_at);
            return;
          end
        end
    $display("stop at acceptance, channel stop: flush in the acceptance cycle %0d times for reads and %0d for writes, in the cycle after %0d and %0d",
             same[0][0], same[0][1], after[0][0], after[0][1]);
    $display("stop at acceptance, thread stop: flush in the acceptance cycle %0d times for reads and %0d for writes, in the cycle after %0d and %0d",
             same[1][0], same[1][1], after[1][0], after[1][1]);
    for (int write = 0; write < 2; write++) begin
      if (after[0][write] == 0)
        fail($sformatf("no channel stop in the cycle after the acceptance of a %s", write ? "write" : "read"));
      if (same[1][write] == 0)
        fail($sformatf("no thread stop in the acceptance cycle of a %s", write ? "write" : "read"));
      if (after[1][write] == 0)
        fail($sformatf("no thread stop in the cycle after the acceptance of a %s", write ? "write" : "read"));
    end
  endtask

  // Every enabled thread has ended and bursts are still in flight when the
  // transmit domain drops its ready, as a transmit reset does
  task automatic drain_abort();
    logic [31:0] status;
    int          first_before, placed, writes, total;
    clear_plans();
    first_before = first_columns;
    for (int t = 0; t < 4; t++)
      for (int n = 0; n < 6; n++)
        plan[t].push_back(burst(n % 2, 4 * t + n % 4, 50, n, 700 + 10 * t + n));
    reg_write(REG_OFS_CHAN + 16'h00, 32'h8);
    start_threads(8'h0F);
    wait_state(3, 20000, "drain with bursts in flight");
    repeat (3) @(posedge clk);
    if (int'(dut.channel_ctrl.state) != 3 || returns.size() == 0)
      fail($sformatf("transmit loss not in DRAIN with results owed, state %0d, %0d results owed",
                     dut.channel_ctrl.state, returns.size()));
    @(negedge clk);
    tx_ready = 1'b0;
    wait_state(5, 20, "abort on the transmit loss in DRAIN");
    repeat (5) @(posedge clk);
    placed = first_columns - first_before;
    if (records.size() != 1 || records[0].kind != REC_ABORT || records[0].position != (1 << FLAG_RESET))
      fail("no single abort record with flag 11 alone");
    reg_read(REG_OFS_CHAN + 16'h01, status);
    if (status[2:0] != 3'd5 || !status[5] || status[27:16] != 12'(1 << FLAG_RESET))
      fail($sformatf("channel STATUS %h while the transmit domain is down", status));
    $display("drain abort: %0d bursts placed, %0d results owed at the loss, STATUS %h", placed,
             returns.size(), status);
    repeat (100) @(posedge clk);
    if (int'(dut.channel_ctrl.state) != 5)
      fail($sformatf("channel state %0d with the transmit domain down, RECOVER expected", dut.channel_ctrl.state));
    @(negedge clk);
    tx_ready = 1'b1;
    wait_state(0, 2000, "quiet period after the abort");
    wait_state(1, 5000, "idle after the quiet period");
    reg_read(REG_OFS_CHAN + 16'h01, status);
    if (status[2:0] != 3'd1 || !status[5] || status[27:16] != 12'(1 << FLAG_RESET))
      fail($sformatf("channel STATUS %h in IDLE after the abort", status));
    expect_counter(16'h08, placed, "issued before the abort");
    if (first_columns - first_before != placed)
      fail($sformatf("%0d first attempts placed after the abort", first_columns - first_before - placed));
    expect_counter(16'h0F, 1, "aborts");
    if (records.size() != 1)
      fail($sformatf("%0d records after the abort, one expected", records.size()));
    if (words_after_abort != 0)
      fail($sformatf("%0d ACT or column commands after the abort", words_after_abort));
    if (returns.size() != 0)
      fail("results of the aborted test still owed at the restart");

    // a clean test on new addresses
    clear_plans();
    total = 0;
    writes = 0;
    for (int t = 0; t < 4; t++)
      for (int n = 0; n < 6; n++) begin
        plan[t].push_back(burst(n % 2 == 0, 4 * t + n % 4, 51, n, 800 + 10 * t + n));
        total++;
        if (n % 2 == 0)
          writes++;
      end
    data_words = 0;
    reg_write(REG_OFS_CHAN + 16'h00, 32'h8);
    start_threads(8'h0F);
    run_to_idle(50000);
    expect_records('{});
    expect_counter(16'h08, total, "issued after the restart");
    expect_counter(16'h0A, writes, "writes after the restart");
    expect_counter(16'h0B, 0, "retries after the restart");
    expect_counter(16'h0F, 0, "aborts after the restart");
    reg_read(REG_OFS_CHAN + 16'h01, status);
    if (status[2:0] != 3'd1 || status[5])
      fail($sformatf("channel STATUS %h after the restart", status));
    if (data_words != 9 * writes)
      fail($sformatf("%0d data words for %0d writes after the restart", data_words, writes));
    for (int t = 0; t < 4; t++)
      foreach (plan[t][n])
        if (plan[t][n].write)
          expect_device(plan[t][n], plan[t][n].value);
  endtask

  // mrs_repeat: a second MRS write at each distance from the first, in IDLE.
  // The last MRS at the device must carry the second value. Which MRS go
  // ahead of it is free and is counted, as are the cycles in which MRS reads
  // 0 while the scheduler still holds one.
  task automatic mrs_repeat();
    int outcomes [string];
    int zero_waiting;
    for (int gap = 1; gap <= 32; gap++) begin
      string seen;
      int    waited;

      // Previous MRS gone
      waited = 0;
      while ((dut.channel_ctrl.mrs_busy || dut.issue_scheduler.mrs_pending) && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      repeat (40) @(posedge clk);
      mrs_values.delete();

      // Two writes gap cycles apart
      @(negedge clk);
      reg_req = '{req: 1'b1, write: 1'b1, addr: BASE + REG_ADDR_BITS'(REG_OFS_SCHED + 16'h05),
                  wdata: {16'd0, 12'h111, 4'h3}};
      @(negedge clk);
      reg_req.req = 1'b0;
      repeat (gap - 1) @(negedge clk);
      reg_req = '{req: 1'b1, write: 1'b1, addr: BASE + REG_ADDR_BITS'(REG_OFS_SCHED + 16'h05),
                  wdata: {16'd0, 12'h222, 4'h3}};
      @(negedge clk);
      reg_req.req = 1'b0;

      // Both settle
      zero_waiting = 0;
      for (int c = 0; c < 600; c++) begin
        @(posedge clk);
        #1;
        if (!dut.channel_ctrl.mrs_busy && dut.issue_scheduler.mrs_pending) zero_waiting++;
      end

      seen = "";
      foreach (mrs_values[i]) seen = {seen, $sformatf(" %h", mrs_values[i][11:0])};
      $display("mrs_repeat: gap %0d cycles, MRS values at the device:%s, %0d cycles of MRS 0 with one waiting",
               gap, seen, zero_waiting);
      if (zero_waiting != 0) seen = {seen, " (MRS read 0 while waiting)"};
      outcomes[seen] = outcomes.exists(seen) ? outcomes[seen] + 1 : 1;
      if (mrs_values.size() == 0 || mrs_values[mrs_values.size() - 1] != 12'h222)
        fail($sformatf("gap %0d: last MRS does not carry the second value", gap));
      if (mrs_values.size() > 2)
        fail($sformatf("gap %0d: %0d MRS for two writes", gap, mrs_values.size()));
      if (int'(dut.channel_ctrl.state) != 1)
        fail($sformatf("gap %0d: channel left IDLE", gap));
    end
    foreach (outcomes[key])
      $display("mrs_repeat: outcome%s in %0d of 32 gaps", key, outcomes[key]);
  endtask

  // --------------------------------------------------------------------------
  // Second failure of a replayed write
  // --------------------------------------------------------------------------
  // X1 and X2 read other rows of the bank of A, so W3 and R4, which follow
  // them to A, can be accepted before the failure of W1 is decided and placed
  // after it. The first group keeps that spacing, so the failure of W1's
  // replay is then decided while W3 and R4 still wait in that group.
  localparam int REGROUP_BANK = 14, REGROUP_ROW = 'hA39, REGROUP_COL = 'h32;
  localparam int REGROUP_FIRST = 60, REGROUP_LAST = 110;
  localparam int REGROUP_LIMIT = 2;

  string  regroup_names [int];
  int     regroup_address [int];
  int     regroup_pass;
  int     group_count;
  longint group_at [8];
  int     group_members [8][$];
  int     groups_of [int];
  int     own_failures [int];
  bit     final_burst [int];
  int     replays_placed [INFLIGHT_DEPTH];
  int     waiting_at_second, placed_at_second;

  function automatic int key_of(input int index);
    return burst_key(tag_thread[index], tag_position[index]);
  endfunction

  function automatic string name_of(input int key);
    return regroup_names.exists(key) ? regroup_names[key] : $sformatf("t%0d.%0d", key / 1000, key % 1000);
  endfunction

  function automatic string names_of(input int keys [$]);
    string text;
    text = "";
    foreach (keys[i])
      text = {text, i == 0 ? "" : " ", name_of(keys[i])};
    return text;
  endfunction

  // Replay group of a failing write: the write and every younger burst to
  // its address accepted ahead of the decision and not final
  task automatic form_group(input int leader);
    int younger [$];
    if (group_count == 8) begin
      fail("more than 8 replay groups in one run");
      return;
    end
    foreach (accepted_at[key])
      if (key != leader && regroup_address[key] == regroup_address[leader]
          && accepted_at[key] > accepted_at[leader] && accepted_at[key] < cycle && !final_burst.exists(key))
        younger.push_back(key);
    younger.sort() with (accepted_at[item]);
    group_members[group_count] = '{leader};
    foreach (younger[i])
      group_members[group_count].push_back(younger[i]);
    group_at[group_count] = cycle;
    foreach (group_members[group_count][i])
      groups_of[group_members[group_count][i]]++;
    group_count++;
  endtask

  // Every decision against the rules. A result is kept only from the
  // latest attempt of a burst that no replay group has claimed since, and a
  // kept failure below the limit requeues. Sampled at the falling edge, so
  // a wrong outcome is reported ahead of the in-flight table's own
  // assertions on the next rising edge.
  always @(negedge clk) begin
    if (rst_n && watch_decisions && decided) begin
      if (presented.size() == 0) begin
        fail("decision without a presented result");
      end else begin
        presented_s p;
        int         key, expected_attempt;
        string      outcome, expected;
        p        = presented.pop_front();
        key      = key_of(p.index);
        outcome  = dut.retry_control.retire ? "retired" : dut.retry_control.requeue ? "requeued" : "discarded";
        expected_attempt = 1 + (groups_of.exists(key) ? groups_of[key] : 0);
        if (p.attempt != expected_attempt)
          expected = "discarded";
        else if (p.failed && (own_failures.exists(key) ? own_failures[key] : 0) < REGROUP_LIMIT)
          expected = "requeued";
        else
          expected = "retired";
        if (int'(dut.decided_index) != p.index)
          fail($sformatf("decision on tag %0d where tag %0d was presented", dut.decided_index, p.index));
        if (outcome != expected) begin
          if (expected == "discarded")
            fail($sformatf("result of %s attempt %0d (%s) %s, but %s is queued to replay as attempt %0d, so the result must be discarded (Issue Path, section 4.1)",
                           name_of(key), p.attempt, p.failed ? "fail" : "pass",
                           outcome == "retired" ? $sformatf("retired %s", name_of(key)) : "was kept and requeued",
                           name_of(key), expected_attempt));
          else
            fail($sformatf("result of %s attempt %0d (%s) was %s, but it is the latest attempt and must be %s (Issue and Replay Protocol Models, section 2.3)",
                           name_of(key), p.attempt, p.failed ? "fail" : "pass", outcome, expected));
        end

        // Model follows the rules, not the outcome seen
        if (expected == "requeued") begin
          own_failures[key] = (own_failures.exists(key) ? own_failures[key] : 0) + 1;
          if (p.write) begin
            form_group(key);
            // R5 and R6 are offered after the first decision, and in the
            // second pass the first-group attempts of the members fail too
            if (group_count == 1) begin
              not_before[2] = cycle + 20;
              if (regroup_pass == 1)
                foreach (group_members[0][i])
                  if (i != 0) begin
                    int thread, position;
                    thread   = group_members[0][i] / 1000;
                    position = group_members[0][i] % 1000;
                    faults.push_back('{thread: thread, position: position, attempt: 2,
                                       write: plan[thread][position].write});
                  end
            end
            if (group_count == 2)
              foreach (group_members[0][i])
                if (i != 0 && index_of.exists(group_members[0][i])) begin
                  int index;
                  index = index_of[group_members[0][i]];
                  if (dut.placed_valid && dut.placed.replay && int'(dut.placed.index) == index)
                    placed_at_second++;
                  else if (replays_placed[index] == 0)
                    waiting_at_second++;
                end
          end else begin
            groups_of[key] = (groups_of.exists(key) ? groups_of[key] : 0) + 1;
          end
        end else if (expected == "retired") begin
          final_burst[key] = 1'b1;
        end
      end
    end
    if (rst_n && watch_decisions && dut.placed_valid && dut.placed.replay)
      replays_placed[dut.placed.index]++;
    if (rst_n && watch_decisions && dut.issue_scheduler.allocate)
      accepted_at[burst_key(dut.issue_scheduler.allocate_thread, taken[dut.issue_scheduler.allocate_thread])] = cycle;
  end

  function automatic longint slot_of(input int key, input int attempt);
    if (index_of.exists(key) && column_slot.exists(attempt_key(key, attempt)))
      return column_slot[attempt_key(key, attempt)];
    return -1;
  endfunction

  function automatic string writer_of(input int value);
    foreach (regroup_address[key])
      if (index_of.exists(key) && plan[key / 1000][key % 1000].write && plan[key / 1000][key % 1000].value == value)
        return name_of(key);
    return value == -1 ? "a failing write" : $sformatf("no write (%0d)", value);
  endfunction

  task automatic regroup_checks();
    int    order [$], plays [int], want_keys [$], want_attempts [$];
    int    g, replays, leader;
    string want_text, got_text;

    // Device order: first plays in acceptance order, each group after the
    // bursts accepted ahead of its decision, members in slot order
    foreach (accepted_at[key])
      order.push_back(key);
    order.sort() with (accepted_at[item]);
    g = 0;
    for (int i = 0; i <= order.size(); i++) begin
      while (g < group_count && (i == order.size() || group_at[g] < accepted_at[order[i]])) begin
        foreach (group_members[g][m]) begin
          int key;
          key = group_members[g][m];
          plays[key] = (plays.exists(key) ? plays[key] : 0) + 1;
          want_keys.push_back(key);
          want_attempts.push_back(plays[key]);
        end
        g++;
      end
      if (i < order.size()) begin
        plays[order[i]] = 1;
        want_keys.push_back(order[i]);
        want_attempts.push_back(1);
      end
    end

    // Groups against what was played
    for (int n = 0; n < group_count; n++) begin
      int leader, attempt, at, held [$];
      leader  = group_members[n][0];
      attempt = 0;
      for (int k = 0; k <= n; k++)
        foreach (group_members[k][m])
          if (group_members[k][m] == leader)
            attempt++;
      attempt++;
      at = -1;
      foreach (played_keys[i])
        if (played_keys[i] == leader && played_attempts[i] == attempt)
          at = i;
      if (at >= 0)
        for (int i = at; i < played_keys.size() && (i == at || played_attempts[i] > 1)
                          && !(played_keys[i] == leader && i != at); i++)
          held.push_back(played_keys[i]);
      if (names_of(held) != names_of(group_members[n]))
        fail($sformatf("replay group %0d of %s holds %s, expected %s, every younger burst to its address not final when the failure was decided (Issue and Replay Protocol Models, section 2.3)",
                       n + 1, name_of(leader), held.size() == 0 ? "nothing" : names_of(held),
                       names_of(group_members[n])));
    end

    want_text = "";
    foreach (want_keys[i])
      want_text = {want_text, i == 0 ? "" : ", ", $sformatf("%s a%0d", name_of(want_keys[i]), want_attempts[i])};
    got_text = "";
    foreach (played_keys[i])
      got_text = {got_text, i == 0 ? "" : ", ", $sformatf("%s a%0d", name_of(played_keys[i]), played_attempts[i])};
    if (got_text != want_text)
      fail($sformatf("device saw %s, expected %s (Interface, section 5.1)", got_text, want_text));

    // Spacing as last played
    for (int n = 0; n < group_count; n++) begin
      int leader, lead_attempt;
      leader = group_members[n][0];
      lead_attempt = 1;
      for (int k = 0; k < n; k++)
        foreach (group_members[k][m])
          if (group_members[k][m] == leader)
            lead_attempt++;
      foreach (group_members[n][m]) begin
        int     key, attempt;
        longint now, earlier;
        key = group_members[n][m];
        if (m == 0)
          continue;
        attempt = 1;
        for (int k = 0; k < n; k++)
          foreach (group_members[k][j])
            if (group_members[k][j] == key)
              attempt++;
        if (slot_of(key, attempt + 1) < 0 || slot_of(leader, lead_attempt + 1) < 0)
          continue;
        now     = slot_of(key, attempt + 1) - slot_of(leader, lead_attempt + 1);
        earlier = slot_of(key, attempt) - slot_of(leader, lead_attempt);
        if (now != earlier)
          fail($sformatf("replay group %0d of %s: %s %0d slots behind it, expected %0d as last played (Issue and Replay Protocol Models, section 2.4)",
                         n + 1, name_of(leader), name_of(key), now, earlier));
      end
    end

    // Records and counters
    leader  = burst_key(0, 0);
    replays = 0;
    foreach (groups_of[key])
      replays += groups_of[key];
    if (own_failures.size() != 1 || !own_failures.exists(leader) || !final_burst.exists(leader))
      fail($sformatf("%0d bursts with kept failures, where only W1 fails and then passes", own_failures.size()));
    expect_records('{'{kind: REC_PASS_RETRY, thread: 0, position: 0, attempts: 1 + groups_of[leader]}});
    expect_counter(16'h08, accepted_at.size(), "issued");
    expect_counter(16'h0B, replays, "retries");
    expect_counter(16'h0C, 0, "hard fails");
    expect_counter(16'h0D, 1, "passes on retry");

    // Data at A and what the younger reads returned
    begin
      int address, held;
      address = regroup_address[leader];
      held    = device.exists(address) ? device[address] : 0;
      if (held != logical[address])
        fail($sformatf("device ends with the data of %s at A, expected the younger data of %s (Interface, section 5.1)",
                       writer_of(held), writer_of(logical[address])));
      foreach (accepted_at[key])
        if (regroup_address[key] == address && !plan[key / 1000][key % 1000].write) begin
          int kept, want, newest;
          kept   = 1 + (groups_of.exists(key) ? groups_of[key] : 0);
          want   = 0;
          newest = -1;
          foreach (accepted_at[other])
            if (regroup_address[other] == address && plan[other / 1000][other % 1000].write
                && accepted_at[other] < accepted_at[key] && accepted_at[other] > newest) begin
              want   = plan[other / 1000][other % 1000].value;
              newest = accepted_at[other];
            end
          if (!read_value.exists(attempt_key(key, kept)))
            fail($sformatf("%s never read A on attempt %0d", name_of(key), kept));
          else if (read_value[attempt_key(key, kept)] != want)
            fail($sformatf("%s attempt %0d read the data of %s at A, expected %s's", name_of(key), kept,
                           writer_of(read_value[attempt_key(key, kept)]), writer_of(want)));
        end
    end
  endtask

  task automatic regroup_point(input int pass, input int phase, input int offset);
    int base;

    clear_plans();
    play_log.delete();
    played_keys.delete();
    played_attempts.delete();
    device.delete();
    logical.delete();
    index_of.delete();
    accepted_at.delete();
    column_slot.delete();
    read_value.delete();
    presented.delete();
    regroup_address.delete();
    groups_of.delete();
    own_failures.delete();
    final_burst.delete();
    for (int i = 0; i < INFLIGHT_DEPTH; i++)
      replays_placed[i] = 0;
    for (int g = 0; g < 8; g++)
      group_members[g].delete();
    group_count       = 0;
    regroup_pass      = pass;
    waiting_at_second = 0;
    placed_at_second  = 0;

    // Plans
    base = 100000 * (pass + 1) + 1000 * phase + 10 * offset;
    plan[0].push_back(burst(1, REGROUP_BANK, REGROUP_ROW, REGROUP_COL, base + 1));
    plan[0].push_back(burst(1, REGROUP_BANK, REGROUP_ROW, REGROUP_COL, base + 2));
    plan[1].push_back(burst(0, REGROUP_BANK, REGROUP_ROW + 1, REGROUP_COL, 0));
    plan[1].push_back(burst(0, REGROUP_BANK, REGROUP_ROW + 2, REGROUP_COL, 0));
    plan[1].push_back(burst(1, REGROUP_BANK, REGROUP_ROW, REGROUP_COL, base + 3));
    plan[1].push_back(burst(0, REGROUP_BANK, REGROUP_ROW, REGROUP_COL, 0));
    plan[2].push_back(burst(0, REGROUP_BANK, REGROUP_ROW, REGROUP_COL, 0));
    plan[2].push_back(burst(0, REGROUP_BANK, REGROUP_ROW + 1, REGROUP_COL, 0));
    for (int t = 0; t < 3; t++)
      foreach (plan[t][p])
        regroup_address[burst_key(t, p)] = address_of(plan[t][p]);

    // W1 fails on its first attempt and on its replay
    faults.push_back('{thread: 0, position: 0, attempt: 1, write: 1});
    faults.push_back('{thread: 0, position: 0, attempt: 2, write: 1});

    // X1 to R4 from offset cycles after W1's WR, R5 and R6 after the first decision
    not_before[1]    = 64'h7FFF_FFFF_FFFF_FFFF;
    not_before[2]    = 64'h7FFF_FFFF_FFFF_FFFF;
    release_thread   = 1;
    release_offset   = offset - ROUND_TRIP;
    release_on_issue = 1'b1;
    reg_write(REG_OFS_CHAN + 16'h00, 32'h8);
    repeat (phase) @(posedge clk);
    start_threads(8'h07);
    run_to_idle(50000);
    release_on_issue = 1'b0;

    regroup_checks();
    if (errors != 0)
      $display("replay regroup: pass %0d, phase %0d, offset %0d, groups %s / %s, at the second decision %0d members wait in the first group and %0d are placed",
               pass, phase, offset, names_of(group_members[0]), names_of(group_members[1]), waiting_at_second,
               placed_at_second);
  endtask

  task automatic replay_regroup();
    int runs, runs_waiting, runs_same_cycle, runs_two_members;
    runs             = 0;
    runs_waiting     = 0;
    runs_same_cycle  = 0;
    runs_two_members = 0;
    regroup_names[burst_key(0, 0)] = "W1";
    regroup_names[burst_key(0, 1)] = "W2";
    regroup_names[burst_key(1, 0)] = "X1";
    regroup_names[burst_key(1, 1)] = "X2";
    regroup_names[burst_key(1, 2)] = "W3";
    regroup_names[burst_key(1, 3)] = "R4";
    regroup_names[burst_key(2, 0)] = "R5";
    regroup_names[burst_key(2, 1)] = "R6";
    reg_write(REG_OFS_REPLAY + 16'h00, REGROUP_LIMIT);
    watch_decisions = 1'b1;

    // Release of X1 swept over the cycles around W1's result, at three
    // phases of the start, without and then with failing superseded attempts
    for (int pass = 0; pass < 2; pass++)
      for (int phase = 0; phase < 3; phase++)
        for (int offset = REGROUP_FIRST; offset <= REGROUP_LAST; offset++) begin
          regroup_point(pass, phase, offset);
          runs++;
          if (waiting_at_second != 0)
            runs_waiting++;
          if (waiting_at_second + placed_at_second >= 2)
            runs_two_members++;
          if (placed_at_second != 0)
            runs_same_cycle++;
          if (errors != 0) begin
            foreach (play_log[k])
              $display("  played %s", play_log[k]);
            return;
          end
        end

    $display("replay regroup: %0d runs, %0d with members of the first group still waiting at the second decision (%0d with two), %0d with a member's replay placed in that cycle",
             runs, runs_waiting, runs_two_members, runs_same_cycle);
    if (runs_two_members == 0)
      fail("no run reached the second decision with W3 and R4 both still in the first group");
    if (runs_same_cycle == 0)
      fail("no run placed a member's replay in the cycle of the second decision");
  endtask

  // --------------------------------------------------------------------------
  // Slot length written against a due refresh
  // --------------------------------------------------------------------------
  // The second REFab of an idle pair becomes legal tRFCab after the first.
  // For every change among 1, 8 and 16 tCK a slot, TCK_PER_SLOT is written
  // so that the new length comes into force at each distance from that
  // time, one distance for every pair. Between pairs the slot length is 16,
  // which passes the refresh interval in the fewest cycles.
  localparam int LENGTH_LEAD   = 300;   // tCK before the next pair at which the swept length returns
  localparam int LENGTH_ROUNDS = 2;

  typedef struct {
    int from;
    int to;
  } length_change_s;

  task automatic slot_length_request(input int value);
    reg_req = '{req: 1'b1, write: 1'b1, addr: BASE + REG_ADDR_BITS'(SCHED_TCK_PER_SLOT), wdata: 32'(value)};
    @(negedge clk);
    #1;
    reg_req.req = 1'b0;
  endtask

  task automatic slot_length_set(input int value);
    if (slot_length != value) begin
      @(negedge clk);
      #1;
      slot_length_request(value);
      @(negedge clk);
      #1;
      if (slot_length != value)
        fail($sformatf("TCK_PER_SLOT %0d not in force in the cycle of its reply", value));
    end
  endtask

  function automatic bit refab_after(input longint last);
    return refabs_seen.size() != 0 && refabs_seen[$].tck > last;
  endfunction

  // First REFab of a pair placed under the given slot length
  task automatic pair_start(input int length, output refab_s first);
    longint last;
    int     waited;
    forever begin
      last = (refabs_seen.size() != 0) ? refabs_seen[$].tck : window_tck - 2 * TREFI;
      slot_length_set(16);
      while (window_tck < last + 2 * TREFI - LENGTH_LEAD && !refab_after(last)) begin
        @(negedge clk);
        #1;
      end
      slot_length_set(length);
      waited = 0;
      while (!refab_after(last) && waited < 20000) begin
        @(negedge clk);
        #1;
        waited++;
      end
      if (!refab_after(last)) begin
        fail($sformatf("no REFab in %0d idle cycles", waited));
        return;
      end
      first = refabs_seen[$];
      if (first.length == length && first.tck - last > 2 * TRFC_AB)
        return;
    end
  endtask

  // The write reaches the register in the cycle after its request and is in
  // force a cycle later. The corner is a REFab legal between the old and the
  // new end of the first slot of the second or third window after the
  // request, which lie at the change.
  task automatic tck_per_slot_sweep();
    length_change_s changes [6] = '{'{16, 8}, '{16, 1}, '{8, 1}, '{1, 8}, '{1, 16}, '{8, 16}};
    int points, corners;
    points  = 0;
    corners = 0;
    foreach (changes[c]) begin
      int from, to, shorter, longer, lowest, highest, hits;
      bit phases [int];
      bit reached [int];
      from    = changes[c].from;
      to      = changes[c].to;
      shorter = (from < to) ? from : to;
      longer  = (from < to) ? to : from;
      highest = 2 * from + 2 * to + longer + 4;
      lowest  = -longer - 4;
      hits    = 0;
      for (int round = 0; round < LENGTH_ROUNDS; round++)
        for (int target = highest; target >= lowest; target--) begin
          refab_s first;
          longint due, distance;
          int     into_first, into_second, second;

          pair_start(from, first);
          if (errors != 0)
            return;
          due = first.tck + TRFC_AB;

          // Request in the cycle whose next window starts at most target
          // tCK before the due time
          forever begin
            @(negedge clk);
            #1;
            distance = due - window_tck;
            if (distance <= target)
              break;
          end
          into_first  = int'(distance) - int'(slots_in((cycle_index + 1) % 18)) * from;
          into_second = into_first - int'(slots_in((cycle_index + 2) % 18)) * to;
          reached[int'(distance)] = 1'b1;
          if ((into_first >= shorter && into_first < longer) || (into_second >= shorter && into_second < longer)) begin
            hits++;
            phases[(cycle_index + 1) % 18] = 1'b1;
            $display("tck_per_slot: %0d to %0d tCK a slot, request in cycle %0d, REFab legal %0d tCK into the second window after it, %0d into the third",
                     from, to, cycle, into_first, into_second);
          end
          slot_length_request(to);
          points++;

          // Second REFab of the pair
          second = -1;
          for (int waited = 0; waited < 4000 && second < 0; waited++) begin
            @(negedge clk);
            #1;
            foreach (refabs_seen[k])
              if (refabs_seen[k].tck > first.tck && refabs_seen[k].tck < first.tck + 1000)
                second = k;
          end
          if (second < 0) begin
            fail($sformatf("%0d to %0d tCK a slot: second REFab of the pair after tCK %0d not placed", from, to,
                           first.tck));
            return;
          end
          if (refabs_seen[second].tck < due)
            fail($sformatf("%0d to %0d tCK a slot: REFab at tCK %0d, %0d after the first, tRFCab is %0d", from, to,
                           refabs_seen[second].tck, refabs_seen[second].tck - first.tck, TRFC_AB));
          if (int'(dut.channel_ctrl.state) != 1)
            fail($sformatf("%0d to %0d tCK a slot: channel left IDLE", from, to));
          if (refabs_seen.size() > 64)
            refabs_seen = refabs_seen[refabs_seen.size() - 8:$];
        end
      corners += hits;
      $display("tck_per_slot: %0d to %0d tCK a slot, %0d writes at %0d distances from the due REFab, %0d in the corner at %0d frame phases",
               from, to, LENGTH_ROUNDS * (highest - lowest + 1), reached.num(), hits, phases.num());
      if (hits == 0)
        fail($sformatf("%0d to %0d tCK a slot: no write came into force with the REFab legal between the two slot ends",
                       from, to));
    end
    $display("tck_per_slot: %0d writes against a due REFab, %0d in the corner", points, corners);
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("case=%s", scenario))
      scenario = "traffic";
    trace = $test$plusargs("trace");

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
    last_accept       = -100;
    last_write_accept = -100;
    errors         = 0;
    violations     = 0;
    refreshes      = 0;
    stamp_seen     = 1'b0;
    drop_returns   = 1'b0;
    wrong_tag_once = 1'b0;
    release_armed  = 1'b0;
    release_on_issue = 1'b0;
    early_reads    = 1'b0;
    watch_decisions = 1'b0;
    early_held     = -1;
    early_held_at  = 0;
    commit_behind_held = 1'b0;
    early_alone    = 0;
    early_behind   = 0;
    scan_meets_placement = 0;
    flush_cycle    = -1;
    own_flush      = '0;
    after_abort    = 1'b0;
    words_after_abort = 0;
    release_thread = 0;
    release_offset = 0;
    commands_seen  = 0;
    first_columns  = 0;
    replay_columns = 0;
    write_columns  = 0;
    stops_pending  = 0;
    stops_free     = 0;
    stops_accepting = 0;
    flushes        = 0;
    flushed        = 1'b0;
    replays_checked = 0;
    data_words     = 0;
    idle_words     = 0;
    for (int t = 0; t < NUM_THREADS; t++) begin
      taken[t]   = 0;
      holdoff[t] = 0;
      running[t] = 1'b0;
      not_before[t] = 0;
    end
    device_reset();
    void'($urandom(7));

    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    wait_state(1, 2000, "quiet period after reset");
    configure();

    case (scenario)
      "traffic":       traffic();
      "read_retry":    read_retry();
      "write_group":   write_group();
      "retry_limit":   retry_limit();
      "superseded":    superseded();
      "hold":          hold_during_replay();
      "timeout":       timeout_abort();
      "order":         order_abort();
      "clock_reset":   clock_abort_and_reset();
      "bypass":        failure_bypass();
      "same_cycle":    same_cycle();
      "stop":          channel_stop();
      "round_robin":   round_robin();
      "stop_accept":   stop_at_accept();
      "drain_abort":   drain_abort();
      "mrs_repeat":    mrs_repeat();
      "replay_regroup": replay_regroup();
      "tck_per_slot":  tck_per_slot_sweep();
      default:         fail($sformatf("unknown case %s", scenario));
    endcase

    if (violations != 0)
      fail($sformatf("%0d device rule violations", violations));
    if (errors == 0)
      $display("TEST PASSED");
    else
      $display("TEST FAILED: %0d errors in case %s", errors, scenario);
    $finish;
  end

  initial begin
    #50ms;
    $display("TEST FAILED: simulation time limit");
    $finish;
  end

endmodule

// ============================================================================
// tb_issue_inflight.sv
// In-flight ordering and retry cases at the issue path ports
// ============================================================================

module tb_issue_inflight;

  import gte_pkg::*;
  import issue_pkg::*;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  localparam logic [REG_ADDR_BITS-1:0] BASE = REG_BASE_CH0;
  localparam int     TPS        = 8;
  localparam int     K          = 16;
  localparam int     ROUND_TRIP = 80;     // engine cycles from push to result, 0.89 us
  localparam int     CHECK_LAG  = 3;      // last receive entry to check result
  localparam longint NEVER      = 64'h7FFF_FFFF_FFFF_FFFF;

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
  typedef enum int { AT_NONE, AT_ISSUE, AT_RETURN } event_t;

  typedef struct {
    int thread;
    int position;
    int attempt;
  } attempt_s;

  // A burst with the event that releases its offer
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

  // A return held until another attempt has its slot, or kept back until
  // the return after it is due, so that the two results come in
  // consecutive cycles
  typedef struct {
    attempt_s at;
    bit       pair_next;
    bit       wait_issue;
    attempt_s release_at;
  } shape_s;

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
  shape_s   shapes   [$];
  record_s  records  [$];
  int       errors;
  string    scenario;
  string    orders;

  // Per tag index
  burst_s   tag_burst    [INFLIGHT_DEPTH];
  int       tag_thread   [INFLIGHT_DEPTH];
  int       tag_position [INFLIGHT_DEPTH];
  int       tag_expected [INFLIGHT_DEPTH];
  int       tag_attempt  [INFLIGHT_DEPTH];
  longint   tag_slot     [INFLIGHT_DEPTH][8];

  int       logical [int];     // value by address in acceptance order
  int       device  [int];     // value by address in command order
  int       play_address [$];
  string    play_name    [$];
  longint   play_slot    [string];
  bit       returned     [string];

  function automatic int address_of(input burst_s b);
    return (b.bank << 24) | (b.row << 8) | b.col;
  endfunction

  function automatic string attempt_name(input attempt_s a);
    return $sformatf("t%0d.%0d/%0d", a.thread, a.position, a.attempt);
  endfunction

  function automatic bit same_attempt(input attempt_s a, input attempt_s b);
    return a.thread == b.thread && a.position == b.position && a.attempt == b.attempt;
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

  // --------------------------------------------------------------------------
  // Thread stand-ins
  // --------------------------------------------------------------------------
  // A thread offers its next burst once the burst's event has passed and
  // drops req_valid for the two cycles after its req_ready, as a pattern
  // thread does. It withdraws a request only on the channel's flush.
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

  // Acceptance: logical order and the data the check path would write
  typedef struct {
    longint at;
    int     index;
    int     word;
    int     value;
  } buffer_write_s;

  buffer_write_s buffer_writes [$];
  longint        last_accept, last_write_accept;
  logic [NUM_THREADS-1:0] offered_before;

  always @(posedge clk) begin
    if (rst_n && $countones(req_ready) > 1)
      fail($sformatf("req_ready %b for more than one thread", req_ready));
    if (rst_n && issue_valid && !issue_evt.replay
        && !(req_ready[issue_evt.thread] && offered_before[issue_evt.thread]))
      fail($sformatf("issue event of thread %0d without its offer and req_ready", issue_evt.thread));
    offered_before <= rst_n ? req_valid : '0;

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
      tag_burst[index]    = b;
      tag_thread[index]   = t;
      tag_position[index] = taken[t];
      tag_attempt[index]  = 0;
      if (b.write) begin
        logical[address_of(b)] = b.value;
        for (int w = 0; w < 5; w++)
          buffer_writes.push_back('{at: cycle + 2 + w, index: index, word: w, value: b.value});
      end else begin
        tag_expected[index] = logical.exists(address_of(b)) ? logical[address_of(b)] : 0;
      end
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
  longint acts [$];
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

  task automatic play(input word_t w, input longint t);
    op_t op;
    int  b, g;
    op = op_t'(w[27:24]);
    b  = int'(w[19:16]);
    g  = b >> 2;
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
        index = int'(w[14:9]);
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
      end
      OP_MRS: begin
        for (int k = 0; k < 16; k++)
          rule(!open[k], "MRS with an open bank", t);
        last_mrs = t;
      end
      default: rule(1'b0, "unknown command", t);
    endcase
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
    bit       pair_next;
    bit       waiting;
    attempt_s release_at;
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
  int           offers_late;
  int           starts_behind_data;
  longint       last_data;
  longint       last_write;
  bit           last_column_replay;
  int           data_words;
  int           write_columns;
  int           replay_columns;

  // Frame phase of every window, looked up by stamp
  int stamp_phase [int];
  int tag_phase   [INFLIGHT_DEPTH];
  int tag_offset  [INFLIGHT_DEPTH];

  function automatic int frame_phase_at(input int index);
    int phase;
    phase = 0;
    for (int k = 0; k < index; k++)
      phase += int'(slots_in(k));
    return phase;
  endfunction

  always @(negedge clk)
    stamp_phase[int'(slot_base)] = frame_phase_at(cycle_index);

  // Events of an attempt: offers released by its issue or its return, and
  // returns held until it has its slot
  task automatic attempt_placed(input attempt_s who, input longint result_at);
    for (int t = 0; t < NUM_THREADS; t++)
      foreach (plan[t][p])
        if (plan[t][p].gate != AT_NONE && same_attempt(plan[t][p].gate_at, who)) begin
          if (plan[t][p].gate == AT_ISSUE)
            plan[t][p].not_before = cycle + longint'(plan[t][p].gate_offset);
          else
            plan[t][p].not_before = result_at - CHECK_LAG + longint'(plan[t][p].gate_offset);
          if (plan[t][p].not_before < cycle)
            offers_late++;
        end
    foreach (returns[r])
      if (returns[r].waiting && same_attempt(returns[r].release_at, who)) begin
        returns[r].waiting = 1'b0;
        if (returns[r].due < cycle + 2)
          returns[r].due = cycle + 2;
      end
  endtask

  task automatic take_word(input word_t w, input longint slot, input int phase);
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
      // idle
    end else if (cmd_word_ok(w)) begin
      op_t op;
      op = op_t'(w[27:24]);
      play(w, slot * TPS + longint'(w[23:20]));
      if (op == OP_RD || op == OP_WR) begin
        burst_s   b;
        return_s  r;
        int       index, address;
        attempt_s who;
        index   = int'(w[14:9]);
        b       = tag_burst[index];
        address = address_of(b);
        tag_attempt[index]++;
        who = '{thread: tag_thread[index], position: tag_position[index], attempt: tag_attempt[index]};
        if ((op == OP_WR) != b.write)
          fail($sformatf("%s command for attempt %s", op.name(), attempt_name(who)));
        // A group's commands are placed together, so a replay right after
        // a first attempt starts a group
        if (tag_attempt[index] > 1 && !last_column_replay) begin
          if (last_data >= slot)
            fail($sformatf("replay group of %s starts in slot %0d, before reserved data slot %0d",
                           attempt_name(who), slot, last_data));
          if (slot - 25 > last_write && slot - 25 < last_write + K)
            starts_behind_data++;
        end
        last_column_replay = (tag_attempt[index] > 1);
        if (tag_attempt[index] > 1) begin
          replay_columns++;
          if (phase != tag_phase[index] || int'(w[23:20]) != tag_offset[index])
            fail($sformatf("replay %s at frame phase %0d offset %0d, its previous attempt at %0d offset %0d",
                           attempt_name(who), phase, w[23:20], tag_phase[index], tag_offset[index]));
        end
        tag_phase[index]  = phase;
        tag_offset[index] = int'(w[23:20]);
        if (tag_attempt[index] < 8)
          tag_slot[index][tag_attempt[index]] = slot;
        play_address.push_back(address);
        play_name.push_back(b.name != "" ? $sformatf("%s/%0d", b.name, who.attempt)
                                         : $sformatf("b%0d.%0d/%0d", who.thread, who.position, who.attempt));
        play_slot[play_name[$]] = slot;

        r = '{due: cycle + longint'(round_trip), index: index, generation: w[15], write: (op == OP_WR),
              edc_fail: 1'b0, data_fail: 1'b0, who: who, pair_next: 1'b0, waiting: 1'b0, release_at: who};
        foreach (faults[f])
          if (same_attempt(faults[f], who))
            r.edc_fail = 1'b1;
        foreach (shapes[s])
          if (same_attempt(shapes[s].at, who)) begin
            r.pair_next |= shapes[s].pair_next;
            if (shapes[s].wait_issue) begin
              r.waiting = 1'b1;
              r.release_at   = shapes[s].release_at;
            end
          end
        if (op == OP_WR) begin
          write_columns++;
          last_write = slot;
          device[address] = r.edc_fail ? -1 : b.value;
          for (int d = 0; d < 9; d++) begin
            if (reserved.exists(slot + K + d))
              fail($sformatf("data slot %0d of %s already reserved", slot + K + d, attempt_name(who)));
            reserved[slot + K + d]      = '{index: index, value: b.value};
            if (slot + K + d > last_data)
              last_data = slot + K + d;
            reserved_word[slot + K + d] = d;
          end
        end else begin
          r.data_fail = ((device.exists(address) ? device[address] : 0) != tag_expected[index]);
        end
        returns.push_back(r);
        attempt_placed(who, r.due);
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
      take_word(tx_entry.word0, slot_count, phase);
      if (tx_entry.two)
        take_word(tx_entry.word1, slot_count + 1, phase + 1);
    end
  end

  // Results in issue order. A result is superseded when a later attempt of
  // its burst has had its slot. Results given in consecutive cycles are
  // counted by whether each was superseded.
  longint last_result_at;
  bit     last_superseded;
  int     pairs_stale_first, pairs_stale_second, pairs_plain;

  always @(negedge clk) begin
    result_valid = 1'b0;
    result       = '0;
    if (returns.size() != 0) begin
      return_s r;
      bit      go;
      r  = returns[0];
      go = !r.waiting && cycle >= r.due;
      if (go && r.pair_next)
        go = (returns.size() >= 2 && !returns[1].waiting && returns[1].due <= cycle + 1)
          || cycle > r.due + 300;
      if (go) begin
        bit superseded;
        void'(returns.pop_front());
        superseded        = tag_attempt[r.index] > r.who.attempt;
        returned[$sformatf("%0d.%0d/%0d", r.who.thread, r.who.position, r.who.attempt)] = 1'b1;
        result_valid      = 1'b1;
        result.tag        = {r.generation, TAG_INDEX_BITS'(r.index)};
        result.write      = r.write;
        result.edc_fail   = r.edc_fail;
        result.data_fail  = r.data_fail;
        if (last_result_at == cycle - 1) begin
          if (last_superseded && !superseded)
            pairs_stale_first++;
          else if (!last_superseded && superseded)
            pairs_stale_second++;
          else
            pairs_plain++;
        end
        last_result_at  = cycle;
        last_superseded = superseded;
        for (int t = 0; t < NUM_THREADS; t++)
          foreach (plan[t][p])
            if (plan[t][p].gate == AT_RETURN && same_attempt(plan[t][p].gate_at, r.who)
                && cycle != r.due)
              fail($sformatf("return of %s moved after an offer was timed from it", attempt_name(r.who)));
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

  // Every result is decided two cycles after it arrives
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
  // Scenario helpers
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

  function automatic burst_s burst(input bit write, input int bank, input int row, input int col,
                                   input int value);
    return '{write: write, bank: bank, row: row, col: col, value: value, gate: AT_NONE,
             gate_at: '{thread: 0, position: 0, attempt: 0}, gate_offset: 0, not_before: 0, name: ""};
  endfunction

  function automatic burst_s gated(input burst_s b, input event_t gate, input attempt_s at, input int offset);
    b.gate        = gate;
    b.gate_at     = at;
    b.gate_offset = offset;
    b.not_before  = NEVER;
    return b;
  endfunction

  function automatic attempt_s attempt(input int thread, input int position, input int number);
    return '{thread: thread, position: position, attempt: number};
  endfunction

  function automatic shape_s paired(input attempt_s at);
    return '{at: at, pair_next: 1'b1, wait_issue: 1'b0, release_at: at};
  endfunction

  function automatic shape_s held(input attempt_s at, input attempt_s release_at);
    return '{at: at, pair_next: 1'b0, wait_issue: 1'b1, release_at: release_at};
  endfunction

  task automatic clear_round();
    records.delete();
    faults.delete();
    shapes.delete();
    play_address.delete();
    play_name.delete();
    play_slot.delete();
    returned.delete();
    device.delete();
    logical.delete();
    for (int t = 0; t < NUM_THREADS; t++) begin
      plan[t].delete();
      taken[t] = 0;
    end
  endtask

  // The channel reads IDLE in STATUS once the threads have ended and the
  // scheduler and in-flight table are empty
  task automatic run_round(input logic [7:0] mask, input int limit);
    logic [31:0] status;
    int          waited;
    bit          done;
    reg_write(REG_OFS_CHAN + 16'h00, 32'h8);
    reg_write(REG_OFS_CHAN + 16'h02, 32'(mask));
    reg_write(REG_OFS_CHAN + 16'h00, 32'h1);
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
    reg_read(REG_OFS_REPLAY + 16'h01, status);
    if (status[6:0] != '0 || status[8])
      fail($sformatf("replay STATUS %h in IDLE", status));
  endtask

  task automatic show_records();
    foreach (records[i])
      $display("  record %s b%0d.%0d attempts %0d", records[i].kind.name(), records[i].thread,
               records[i].position, records[i].attempts);
  endtask

  task automatic expect_records(input record_s want [$]);
    if (records.size() != want.size()) begin
      fail($sformatf("%0d records, expected %0d", records.size(), want.size()));
      show_records();
      return;
    end
    foreach (want[i])
      if (records[i].kind != want[i].kind || records[i].thread != want[i].thread
          || records[i].position != want[i].position || records[i].attempts != want[i].attempts)
        fail($sformatf("record %0d is %s b%0d.%0d attempts %0d, expected %s b%0d.%0d attempts %0d", i,
                       records[i].kind.name(), records[i].thread, records[i].position, records[i].attempts,
                       want[i].kind.name(), want[i].thread, want[i].position, want[i].attempts));
  endtask

  task automatic expect_counter(input logic [15:0] offset, input int want, input string what);
    logic [31:0] value;
    reg_read(REG_OFS_CHAN + offset, value);
    if (int'(value) != want)
      fail($sformatf("%s counter %0d, expected %0d", what, value, want));
  endtask

  // Every column command to the address, in pin order
  task automatic expect_link(input burst_s b, input string want [$]);
    string seen [$];
    foreach (play_address[i])
      if (play_address[i] == address_of(b))
        seen.push_back(play_name[i]);
    if (seen != want)
      fail($sformatf("link order %p at bank %0d row %0d col %0d, expected %p", seen, b.bank, b.row, b.col,
                     want));
  endtask

  task automatic expect_device(input burst_s b, input int value);
    int held;
    held = device.exists(address_of(b)) ? device[address_of(b)] : 0;
    if (held != value)
      fail($sformatf("device holds %0d at bank %0d row %0d col %0d, expected %0d", held, b.bank, b.row,
                     b.col, value));
  endtask

  // --------------------------------------------------------------------------
  // Both head candidates in flight
  // --------------------------------------------------------------------------
  // Results given in consecutive cycles, one of a superseded attempt and
  // one of a burst's latest attempt, in both orders. The first order holds
  // the superseded result of a read that joined a write's replay group until
  // the write's replay returns. The second holds the superseded result of a
  // younger write in the group until its replay has a slot, and gives a read
  // of another address right before it. The read's frame then ends right
  // before the write's one-entry frame, as the receive link allows.
  task automatic stale_then_latest(input int offset);
    burst_s x;
    int     seen;
    clear_round();
    seen = pairs_stale_first;
    x      = burst(1, 4, 6, 8, 100 + offset);
    plan[0].push_back(x);
    plan[1].push_back(gated(burst(0, 4, 6, 8, 0), AT_ISSUE, attempt(0, 0, 1), offset));
    faults.push_back(attempt(0, 0, 1));
    shapes.push_back(paired(attempt(1, 0, 1)));
    run_round(8'h03, 20000);
    expect_records('{'{kind: REC_PASS_RETRY, thread: 0, position: 0, attempts: 2}});
    expect_link(x, '{"b0.0/1", "b1.0/1", "b0.0/2", "b1.0/2"});
    expect_device(x, 100 + offset);
    expect_counter(16'h0B, 2, "replay attempts");
    expect_counter(16'h0C, 0, "hard fails");
    expect_counter(16'h0D, 1, "passes on retry");
    if (pairs_stale_first == seen)
      fail($sformatf("offset %0d: no superseded result right before a latest one", offset));
  endtask

  task automatic latest_then_stale(input int offset);
    burst_s x, y;
    int     seen;
    clear_round();
    seen = pairs_stale_second;
    x      = burst(1, 4, 6, 8, 100 + offset);
    y      = burst(0, 9, 3, 2, 0);
    plan[0].push_back(x);
    plan[1].push_back(gated(y, AT_ISSUE, attempt(0, 0, 1), offset));
    plan[2].push_back(gated(burst(1, 4, 6, 8, 200 + offset), AT_ISSUE, attempt(1, 0, 1), 2));
    faults.push_back(attempt(0, 0, 1));
    faults.push_back(attempt(2, 0, 1));
    shapes.push_back(paired(attempt(1, 0, 1)));
    shapes.push_back(held(attempt(2, 0, 1), attempt(2, 0, 2)));
    run_round(8'h07, 20000);
    expect_records('{'{kind: REC_PASS_RETRY, thread: 0, position: 0, attempts: 2}});
    expect_link(x, '{"b0.0/1", "b2.0/1", "b0.0/2", "b2.0/2"});
    expect_link(y, '{"b1.0/1"});
    expect_device(x, 200 + offset);
    expect_counter(16'h0B, 2, "replay attempts");
    expect_counter(16'h0C, 0, "hard fails");
    expect_counter(16'h0D, 1, "passes on retry");
    if (pairs_stale_second == seen)
      fail($sformatf("offset %0d: no latest result right before a superseded one", offset));
  endtask

  task automatic head_second();
    for (int offset = 4; offset <= 12; offset += 2) begin
      if (orders != "latest_first")
        stale_then_latest(offset);
      if (orders != "stale_first")
        latest_then_stale(offset);
      if (errors != 0) begin
        $display("head second: offset %0d", offset);
        foreach (play_name[i])
          $display("  played %s", play_name[i]);
        break;
      end
    end
    $display("head second: %0d superseded results right before a latest one, %0d after one, %0d other pairs",
             pairs_stale_first, pairs_stale_second, pairs_plain);
  endtask

  // --------------------------------------------------------------------------
  // Retry counts read soon after their write
  // --------------------------------------------------------------------------
  // A read that fails twice and passes, its replays answered one cycle after
  // their push. Then a write group at a limit of one whose leader fails on
  // its replay while the companion's replay fails in the next cycle: the
  // leader ends at the limit and the companion retries alone.
  task automatic retry_count();
    burst_s r, x;
    int     seen;

    clear_round();
    round_trip = 1;
    r = burst(0, 11, 3, 5, 0);
    plan[0].push_back(r);
    faults.push_back(attempt(0, 0, 1));
    faults.push_back(attempt(0, 0, 2));
    run_round(8'h01, 20000);
    round_trip = ROUND_TRIP;
    expect_records('{'{kind: REC_PASS_RETRY, thread: 0, position: 0, attempts: 3}});
    expect_link(r, '{"b0.0/1", "b0.0/2", "b0.0/3"});
    expect_counter(16'h0B, 2, "replay attempts");
    expect_counter(16'h0D, 1, "passes on retry");

    clear_round();
    seen = pairs_plain;
    reg_write(REG_OFS_REPLAY + 16'h00, 1);
    x = burst(1, 5, 2, 7, 300);
    plan[0].push_back(x);
    plan[1].push_back(gated(burst(1, 5, 2, 7, 301), AT_ISSUE, attempt(0, 0, 1), 6));
    faults.push_back(attempt(0, 0, 1));
    faults.push_back(attempt(0, 0, 2));
    faults.push_back(attempt(1, 0, 2));
    shapes.push_back(paired(attempt(0, 0, 2)));
    run_round(8'h03, 20000);
    expect_records('{'{kind: REC_FAIL_HARD, thread: 0, position: 0, attempts: 2},
                     '{kind: REC_PASS_RETRY, thread: 1, position: 0, attempts: 3}});
    expect_link(x, '{"b0.0/1", "b1.0/1", "b0.0/2", "b1.0/2", "b1.0/3"});
    expect_device(x, 301);
    expect_counter(16'h0B, 3, "replay attempts");
    expect_counter(16'h0C, 1, "hard fails");
    expect_counter(16'h0D, 1, "passes on retry");
    if (pairs_plain == seen)
      fail("the group's replays were not answered in consecutive cycles");
    reg_write(REG_OFS_REPLAY + 16'h00, 3);
  endtask

  // --------------------------------------------------------------------------
  // Replay group behind reserved write data
  // --------------------------------------------------------------------------
  // A write of another address is accepted just before a write's failure
  // reaches the decision and placed after it, so that its data are still
  // reserved when the replay group is ready. The group must start after the
  // last reserved data slot, at its original frame phase. The failing write
  // is offered at every frame phase in turn, and the test fails unless the
  // same-phase slot a frame before some group start lay between the other
  // write's command and its data.
  task automatic data_lead();
    int seen;
    seen = starts_behind_data;
    for (int phase = 0; phase < 18; phase++)
      for (int offset = -8; offset <= 1; offset++) begin
        burst_s x, y;
        clear_round();
        x = burst(1, 4, 6, 8, 1000 * phase + 400 + offset);
        y = burst(1, 9, 3, 2, 1000 * phase + 500 + offset);
        x.not_before = cycle + 40 + phase;
        plan[0].push_back(x);
        plan[1].push_back(gated(y, AT_RETURN, attempt(0, 0, 1), offset));
        faults.push_back(attempt(0, 0, 1));
        run_round(8'h03, 20000);
        expect_records('{'{kind: REC_PASS_RETRY, thread: 0, position: 0, attempts: 2}});
        expect_link(x, '{"b0.0/1", "b0.0/2"});
        expect_link(y, '{"b1.0/1"});
        expect_device(x, 1000 * phase + 400 + offset);
        expect_device(y, 1000 * phase + 500 + offset);
        if (errors != 0) begin
          $display("data lead: failing write delayed %0d cycles, other write offered %0d cycles from its return",
                   phase, offset);
          foreach (play_name[i])
            $display("  played %s in slot %0d", play_name[i], play_slot[play_name[i]]);
          return;
        end
      end
    $display("data lead: %0d replay groups started a frame after a slot between a write and its data",
             starts_behind_data - seen);
    if (starts_behind_data - seen < 3)
      fail("too few replay groups started behind reserved write data");
  endtask

  // --------------------------------------------------------------------------
  // Protocol-model scenarios
  // --------------------------------------------------------------------------
  // A scenario of tests/cases/model_*.txt is read and run through the ports.
  // X and Y are two burst addresses in different banks. The issue event is
  // the push of the attempt's column command, and the return event is the
  // result less the check path's three cycles. Link faults and return delays
  // are not supported here and fail the test.
  typedef struct {
    string    name;
    int       thread;
    int       position;
    bit       write;
    string    address;
    event_t   gate;
    string    gate_at;
    int       gate_offset;
  } model_burst_s;

  model_burst_s model_bursts [$];
  string        model_errors [$];
  string        model_expects [$][$];
  int           model_limit;
  string        sweep_name;
  int           sweep_first, sweep_last;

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

  function automatic burst_s model_address(input string address, input bit write, input int value);
    if (address == "X")
      return burst(write, 4, 6, 8, value);
    return burst(write, 9, 3, 2, value);
  endfunction

  function automatic int model_index(input string name);
    foreach (model_bursts[i])
      if (model_bursts[i].name == name)
        return i;
    return -1;
  endfunction

  // b1/2 as the testbench's attempt, or attempt 0 of thread -1 when unknown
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

  task automatic model_read(input string path);
    int    file, positions [NUM_THREADS];
    string line;
    string words [$];
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open scenario %s", path));
      return;
    end
    model_limit = 3;
    sweep_name  = "";
    for (int t = 0; t < NUM_THREADS; t++)
      positions[t] = 0;
    while ($fgets(line, file) != 0) begin
      split(line, words);
      if (words.size() == 0 || words[0][0] == "#")
        continue;
      case (words[0])
        "limit":
          model_limit = words[1].atoi();
        "burst": begin
          model_burst_s b;
          b.name        = words[1];
          b.thread      = words[2].atoi();
          b.position    = positions[b.thread]++;
          b.write       = (words[3] == "write");
          b.address     = words[4];
          b.gate        = AT_NONE;
          b.gate_at     = "";
          b.gate_offset = 0;
          if (words.size() >= 9 && words[5] == "at") begin
            b.gate        = (words[6] == "issue") ? AT_ISSUE : AT_RETURN;
            b.gate_at     = words[7];
            b.gate_offset = number(words[8]);
          end else if (words.size() != 5) begin
            fail($sformatf("scenario line not understood: %s", line));
          end
          model_bursts.push_back(b);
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
  endtask

  task automatic model_check(input string words [$]);
    case (words[1])
      "link": begin
        string want [$];
        for (int i = 3; i < words.size(); i++)
          want.push_back(words[i]);
        expect_link(model_address(words[2], 1'b0, 0), want);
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
        int index;
        index = model_index(words[3]);
        if (index >= 0)
          expect_device(model_address(words[2], 1'b0, 0), plan[model_bursts[index].thread]
                                                              [model_bursts[index].position].value);
      end
      default:
        fail($sformatf("scenario expectation %s not supported", words[1]));
    endcase
  endtask

  task automatic model_round(input int offset);
    logic [7:0] mask;
    clear_round();
    mask = '0;
    foreach (model_bursts[i]) begin
      model_burst_s m;
      burst_s       b;
      m = model_bursts[i];
      b = model_address(m.address, m.write, m.write ? 1000 * (offset + 200) + i : 0);
      if (m.gate != AT_NONE)
        b = gated(b, m.gate, model_attempt(m.gate_at),
                  (m.name == sweep_name) ? offset : m.gate_offset);
      b.name = m.name;
      plan[m.thread].push_back(b);
      mask[m.thread] = 1'b1;
    end
    foreach (model_errors[i])
      faults.push_back(model_attempt(model_errors[i]));
    run_round(mask, 20000);
    foreach (model_expects[i])
      model_check(model_expects[i]);
  endtask

  task automatic model_scenario();
    string path;
    if (!$value$plusargs("scenario=%s", path)) begin
      fail("no +scenario= file given");
      return;
    end
    model_read(path);
    if (errors != 0)
      return;
    reg_write(REG_OFS_REPLAY + 16'h00, 32'(model_limit));
    if (sweep_name == "") begin
      sweep_first = 0;
      sweep_last  = 0;
    end
    for (int offset = sweep_first; offset <= sweep_last; offset++) begin
      model_round(offset);
      if (errors != 0) begin
        $display("scenario %s, offset %0d", path, offset);
        foreach (play_name[k])
          $display("  played %s", play_name[k]);
        show_records();
        break;
      end
    end
    $display("scenario %s: %0d runs, %0d offers timed before the issue they follow and made at it", path,
             sweep_last - sweep_first + 1, offers_late);
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("case=%s", scenario))
      scenario = "head_second";
    if (!$value$plusargs("orders=%s", orders))
      orders = "both";  // or stale_first, latest_first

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
    violations     = 0;
    stamp_seen     = 1'b0;
    data_words     = 0;
    write_columns  = 0;
    replay_columns = 0;
    round_trip     = ROUND_TRIP;
    offers_late    = 0;
    starts_behind_data = 0;
    last_data          = -1;
    last_write         = -1000;
    last_column_replay = 1'b0;
    last_accept       = -100;
    last_write_accept = -100;
    last_result_at    = -100;
    last_superseded   = 1'b0;
    pairs_stale_first  = 0;
    pairs_stale_second = 0;
    pairs_plain        = 0;
    for (int t = 0; t < NUM_THREADS; t++) begin
      taken[t]   = 0;
      holdoff[t] = 0;
      running[t] = 1'b0;
    end
    device_reset();

    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    begin
      logic [31:0] status;
      int          waited;
      waited = 0;
      do begin
        repeat (8) @(posedge clk);
        waited += 8;
        reg_read(REG_OFS_CHAN + 16'h01, status);
      end while (status[2:0] != 3'd1 && waited < 2000);
      if (status[2:0] != 3'd1)
        fail($sformatf("channel not in IDLE after reset, STATUS %h", status));
    end
    configure();

    case (scenario)
      "head_second": head_second();
      "retry_count": retry_count();
      "model":       model_scenario();
      "data_lead":   data_lead();
      default:       fail($sformatf("unknown case %s", scenario));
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

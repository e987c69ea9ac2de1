// ============================================================================
// tb_issue_timing.sv
// Timing checker rules, violating and legal cases
// ============================================================================

module tb_issue_timing;

  import gte_pkg::*;
  import issue_pkg::*;

  // --------------------------------------------------------------------------
  // Clock, reset and window
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  timing_t    timing;
  logic [4:0] tck_per_slot;
  logic       refresh_enable;
  logic [1:0] slot_n;
  logic [1:0] slot_n_ahead [4];
  logic       clear;
  op_t        next_op;
  logic [3:0] next_bank;
  logic       place_valid;
  op_t        place_op;
  logic [3:0] place_bank;
  logic [5:0] place_time;
  logic signed [7:0] place_ahead;
  logic [15:0] open_banks;
  logic [3:0] watch_bank [2];
  logic [3:0] earliest_bank [2];
  logic [3:0] earliest_bank_next [2];
  remain_t    earliest_act [2];
  remain_t    earliest_rd [2];
  remain_t    earliest_wr [2];
  remain_t    earliest_pre [2];
  remain_t    earliest_refpb [2];
  remain_t    earliest_prea, earliest_refab, earliest_mrs;
  logic       refresh_due;

  // --------------------------------------------------------------------------
  // Checker and its counters read as earliest times
  // --------------------------------------------------------------------------
  // The checker keeps one countdown per rule. The harness forms the earliest
  // tCK of each command on the watched banks from them, and drives the one
  // placement of this testbench on the port of its lane.
  logic              column_port, row_port;
  count_t            bank_act [2], bank_rd [2], bank_wr [2];
  count_t            bank_pre_act [2], bank_pre_rd [2], bank_pre_wr [2];
  count_t            group_act [4], group_rd [4], group_wr [4];
  count_t            chan_act, chan_rd, chan_wr, chan_ref, chan_pre, chan_close, act_window, act_second;
  reach_t            column_reach [8];
  reach_t            row_reach [ROW_REACHES];
  logic              refresh_four;

  // RD and WR go to the column port, every other command to the row port
  assign column_port = place_valid && (place_op == OP_RD || place_op == OP_WR);
  assign row_port    = place_valid && !(place_op == OP_RD || place_op == OP_WR);

  timing_checker #(.READS(2)) dut (
    .clk, .rst_n, .timing, .tck_per_slot, .refresh_enable, .clear,
    .slot_n          (slot_n_ahead[0]),
    .commit_n_next   (slot_n_ahead[0]),
    .after_n_next    (slot_n_ahead[1]),
    .column_valid    (column_port),
    .column_write    (place_op == OP_WR),
    .column_bank     (place_bank),
    .column_time     (7'(place_time)),
    .row_valid       (row_port),
    .row_op          (place_op),
    .row_bank        (place_bank),
    .row_time        (7'(place_time)),
    .column_read     (watch_bank),
    .row_read        (watch_bank),
    .bank_rd, .bank_wr, .bank_act, .bank_pre_act, .bank_pre_rd, .bank_pre_wr,
    .group_act, .group_rd, .group_wr,
    .chan_act, .chan_rd, .chan_wr, .chan_ref, .chan_pre, .chan_close,
    .act_first       (act_window),
    .act_second      (act_second),
    .column_reach, .row_reach, .refresh_due, .refresh_four
  );

  function automatic remain_t saturate(input count_t a, input count_t b, input count_t c, input count_t d);
    count_t most;
    most = a;
    if (b > most) most = b;
    if (c > most) most = c;
    if (d > most) most = d;
    return (most > count_t'(2047)) ? '1 : remain_t'(most);
  endfunction

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      int g;
      g = int'(watch_bank[p]) / 4;
      earliest_bank[p]      = watch_bank[p];
      earliest_bank_next[p] = watch_bank[p];
      earliest_act[p]   = saturate(bank_act[p], group_act[g], chan_act, act_window);
      earliest_rd[p]    = saturate(bank_rd[p], group_rd[g], chan_rd, '0);
      earliest_wr[p]    = saturate(bank_wr[p], group_wr[g], chan_wr, '0);
      earliest_pre[p]   = saturate(bank_pre_act[p], bank_pre_rd[p], bank_pre_wr[p], chan_pre);
      earliest_refpb[p] = saturate(bank_act[p], chan_ref, '0, '0);
    end
    // chan_close holds the PRE end of every bank and the MRS hold of chan_pre
    earliest_prea  = saturate(chan_close, '0, '0, '0);
    earliest_refab = saturate(chan_ref, '0, '0, '0);
    earliest_mrs   = saturate(chan_ref, '0, '0, '0);
  end

  int      cycle_index;
  longint  now;          // tCK at the start of this cycle's window
  int      errors;
  int      checks;

  // Window pattern of the slot timer, 25 slots in 18 cycles
  function automatic logic [1:0] slots_in(input int index);
    case (index)
      0, 2, 5, 7, 10, 12, 15: return 2'd2;
      default:                return 2'd1;
    endcase
  endfunction

  assign slot_n = slots_in(cycle_index);

  for (genvar k = 0; k < 4; k++) begin : ahead
    assign slot_n_ahead[k] = slots_in((cycle_index + k + 1) % 18);
  end

  // A placement's time against the start of the window two after its own
  assign place_ahead = 8'(int'(place_time) - (int'(slot_n) + int'(slot_n_ahead[0])) * int'(tck_per_slot));

  // Results are read against the start of the window of the next cycle
  function automatic longint result_base();
    return now + longint'(slot_n) * longint'(tck_per_slot);
  endfunction

  longint cycle;
  longint last_placed;

  always @(posedge clk) begin
    now         <= now + longint'(slot_n) * longint'(tck_per_slot);
    cycle_index <= (cycle_index == 17) ? 0 : cycle_index + 1;
    cycle       <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------
  // The command is offered a cycle before it is placed, and placements are
  // at least three cycles apart, as the scheduler makes them.
  task automatic offer(input op_t op, input int bank);
    next_op   = op;
    next_bank = 4'(bank);
    @(negedge clk);
    while (cycle < last_placed + 3)
      @(negedge clk);
  endtask

  // Places one command at a tCK offset inside the current window and returns
  // its absolute time.
  task automatic place(input op_t op, input int bank, input int offset, output longint at);
    offer(op, bank);
    place_valid = 1'b1;
    place_op    = op;
    place_bank  = 4'(bank);
    place_time  = 6'(offset);
    at = now + longint'(offset);
    last_placed = cycle;
    @(negedge clk);
    place_valid = 1'b0;
  endtask

  // Places a command at an absolute tCK time
  task automatic place_at(input op_t op, input int bank, input longint due, output longint at);
    offer(op, bank);
    while (due - now >= longint'(slot_n) * longint'(tck_per_slot))
      @(negedge clk);
    last_placed = cycle;
    place_valid = 1'b1;
    place_op    = op;
    place_bank  = 4'(bank);
    place_time  = 6'(due - now);
    at = due;
    @(negedge clk);
    place_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  function automatic remain_t earliest_of(input op_t op, input int port);
    case (op)
      OP_ACT:   return earliest_act[port];
      OP_RD:    return earliest_rd[port];
      OP_WR:    return earliest_wr[port];
      OP_PRE:   return earliest_pre[port];
      OP_REFPB: return earliest_refpb[port];
      OP_PREA:  return earliest_prea;
      OP_REFAB: return earliest_refab;
      default:  return earliest_mrs;
    endcase
  endfunction

  // Results follow a watched bank three cycles after it is given
  task automatic watch(input int bank);
    watch_bank[0] = 4'(bank);
    watch_bank[1] = 4'(bank);
    idle(3);
  endtask

  // The command is illegal one tCK before the rule's time and legal at it.
  // The bank is already watched, and the results are those of the cycle of
  // the last placement.
  task automatic expect_at(input string rule, input op_t op, input int bank, input longint due);
    longint relative;
    remain_t got;
    relative = (due > result_base()) ? due - result_base() : 0;
    got = earliest_of(op, 0);
    checks++;
    if (earliest_bank[0] != 4'(bank)) begin
      $display("TEST FAILED: %s: result not fresh for bank %0d", rule, bank);
      errors++;
    end else if (relative == 0 || longint'(got) != relative) begin
      $display("TEST FAILED: %s: %s bank %0d earliest %0d, expected %0d (now %0d)",
               rule, op.name(), bank, got, relative, now);
      errors++;
    end
  endtask

  task automatic pair(input string rule, input op_t first, input int first_bank, input int offset,
                      input op_t second, input int second_bank, input int span);
    longint at;
    fresh_start();
    watch(second_bank);
    place(first, first_bank, offset, at);
    expect_at(rule, second, second_bank, at + longint'(span));
  endtask

  task automatic fresh_start();
    @(negedge clk);
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    idle(3);
    @(negedge clk);
  endtask


  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------
  // Every placed command is kept with its absolute time, and the earliest
  // time of a command is the latest end of any rule between an earlier
  // command and it. Commands older than the longest rule are dropped.
  typedef struct {
    op_t    op;
    int     bank;
    longint at;
  } placed_t;

  placed_t placed [$];
  longint  act_times [$];

  function automatic longint write_end();
    return longint'(timing.write_latency) + 4;
  endfunction

  // Rules of a bank apply to the bank, rules of a group to every bank of the
  // group and channel rules to every bank, so the spacing is their maximum.
  function automatic longint spacing(input placed_t first, input op_t second, input int bank);
    bit     same_bank, same_group;
    longint span;
    same_bank  = (first.bank == bank);
    same_group = (first.bank / 4 == bank / 4);
    span       = -1;
    case (first.op)
      OP_ACT:
        case (second)
          OP_ACT: begin
            span = longest(timing.trrd_s, same_group ? timing.trrd_l : 0);
            span = longest(span, same_bank ? timing.trc : 0);
          end
          OP_RD:    if (same_bank) span = timing.trcd_rd;
          OP_WR:    if (same_bank) span = timing.trcd_wr;
          OP_PRE:   if (same_bank) span = pre_hold();
          OP_PREA:  span = pre_hold();
          OP_REFPB, OP_REFAB, OP_MRS: span = timing.trc;
          default: ;
        endcase
      OP_PRE:
        if (second == OP_ACT && same_bank || second inside {OP_REFPB, OP_REFAB, OP_MRS})
          span = timing.trp;
      OP_PREA:
        if (second inside {OP_ACT, OP_REFPB, OP_REFAB, OP_MRS})
          span = timing.trp;
      OP_REFAB:
        if (second inside {OP_ACT, OP_REFPB, OP_REFAB, OP_MRS})
          span = timing.trfc_ab;
      OP_REFPB:
        if (second == OP_ACT && same_bank || second inside {OP_REFPB, OP_REFAB, OP_MRS})
          span = timing.trfc_pb;
      OP_RD:
        case (second)
          OP_RD:   span = longest(timing.tccd_s, same_group ? timing.tccd_l : 0);
          OP_WR:   span = longest(longest(timing.trtw, timing.tccd_s),
                                  same_group ? timing.tccd_l : 0);
          OP_PRE:  if (same_bank) span = timing.trtp;
          OP_PREA: span = timing.trtp;
          default: ;
        endcase
      OP_WR:
        case (second)
          OP_RD:   span = longest(write_end() + longest(timing.twtr_s, same_group ? timing.twtr_l : 0),
                                  timing.tccd_s);
          OP_WR:   span = longest(timing.tccd_s, same_group ? timing.tccd_l : 0);
          OP_PRE:  if (same_bank) span = write_end() + timing.twr;
          OP_PREA: span = write_end() + timing.twr;
          default: ;
        endcase
      OP_MRS:
        span = timing.tmrd;
      default: ;
    endcase
    return span;
  endfunction

  function automatic longint longest(input longint a, input longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint pre_hold();
    longint trc_less_trp;
    trc_less_trp = (timing.trc > timing.trp) ? longint'(timing.trc) - longint'(timing.trp) : 0;
    return (timing.tras > trc_less_trp) ? longint'(timing.tras) : trc_less_trp;
  endfunction

  function automatic longint model_earliest(input op_t op, input int bank);
    longint most, span;
    most = 0;
    foreach (placed[i]) begin
      span = spacing(placed[i], op, bank);
      if (span >= 0 && placed[i].at + span > most)
        most = placed[i].at + span;
    end
    if (op == OP_ACT && act_times.size() >= 4
        && act_times[act_times.size() - 4] + longint'(timing.tfaw) > most)
      most = act_times[act_times.size() - 4] + longint'(timing.tfaw);
    return most;
  endfunction

  function automatic void model_place(input op_t op, input int bank, input longint at);
    placed_t entry;
    entry.op   = op;
    entry.bank = bank;
    entry.at   = at;
    placed.push_back(entry);
    if (op == OP_ACT)
      act_times.push_back(at);
    while (placed.size() > 0 && placed[0].at < at - 2200)
      void'(placed.pop_front());
    while (act_times.size() > 4)
      void'(act_times.pop_front());
  endfunction

  function automatic void model_clear();
    placed.delete();
    act_times.delete();
  endfunction

  function automatic remain_t model_remaining(input op_t op, input int bank);
    longint due;
    due = model_earliest(op, bank) - result_base();
    if (due < 0)
      return '0;
    if (due > 2047)
      return '1;
    return remain_t'(due);
  endfunction

  // Both watched banks and the channel-wide results against the model. With
  // settle clear the banks are already watched and the results of the cycle
  // just ended are checked, so a placement in that cycle must be in them.
  task automatic compare_model(input string name, input int bank0, input int bank1, input bit settle);
    op_t banked [5];
    banked = '{OP_ACT, OP_RD, OP_WR, OP_PRE, OP_REFPB};
    if (settle) begin
      @(negedge clk);
      watch_bank[0] = 4'(bank0);
      watch_bank[1] = 4'(bank1);
      idle(3);
      @(negedge clk);
    end
    checks++;
    if (earliest_bank[0] != 4'(bank0) || earliest_bank[1] != 4'(bank1)) begin
      $display("TEST FAILED: %s: result not fresh for banks %0d, %0d", name, bank0, bank1);
      errors++;
      return;
    end
    for (int port = 0; port < 2; port++)
      foreach (banked[k]) begin
        remain_t expected;
        expected = model_remaining(banked[k], port == 0 ? bank0 : bank1);
        if (earliest_of(banked[k], port) != expected) begin
          if (errors < 10)
            $display("TEST FAILED: %s: %s bank %0d port %0d earliest %0d, model %0d (now %0d)",
                     name, banked[k].name(), port == 0 ? bank0 : bank1, port,
                     earliest_of(banked[k], port), expected, now);
          errors++;
        end
      end
    foreach (banked[k]) begin
      op_t op;
      op = (k == 0) ? OP_PREA : (k == 1) ? OP_REFAB : OP_MRS;
      if (k < 3 && earliest_of(op, 0) != model_remaining(op, 0)) begin
        if (errors < 10)
          $display("TEST FAILED: %s: %s earliest %0d, model %0d (now %0d)",
                   name, op.name(), earliest_of(op, 0), model_remaining(op, 0), now);
        errors++;
      end
    end
  endtask

  // Random command streams, each command placed at or after its earliest
  // legal time by the model, with random register values
  task automatic random_run(input int run, input int commands, input int most_tck);
    op_t kinds [10];
    kinds = '{OP_ACT, OP_ACT, OP_RD, OP_WR, OP_RD, OP_WR, OP_PRE, OP_PREA, OP_REFPB, OP_REFAB};
    timing.write_latency = 10'($urandom_range(most_tck));
    timing.trcd_rd       = 10'($urandom_range(most_tck));
    timing.trcd_wr       = 10'($urandom_range(most_tck));
    timing.trp           = 10'($urandom_range(most_tck));
    timing.tras          = 10'($urandom_range(most_tck));
    timing.trc           = 10'($urandom_range(most_tck));
    timing.trrd_l        = 10'($urandom_range(most_tck));
    timing.trrd_s        = 10'($urandom_range(most_tck));
    timing.tfaw          = 10'($urandom_range(most_tck));
    timing.tccd_l        = 10'($urandom_range(most_tck));
    timing.tccd_s        = 10'($urandom_range(most_tck));
    timing.twtr_l        = 10'($urandom_range(most_tck));
    timing.twtr_s        = 10'($urandom_range(most_tck));
    timing.trtw          = 10'($urandom_range(most_tck));
    timing.trtp          = 10'($urandom_range(most_tck));
    timing.twr           = 10'($urandom_range(most_tck));
    timing.trfc_ab       = 10'($urandom_range(most_tck));
    timing.trfc_pb       = 10'($urandom_range(most_tck));
    timing.tmrd          = 10'($urandom_range(most_tck));
    tck_per_slot         = 5'($urandom_range(most_tck < 100 ? 4 : 16, 1));
    if (run % 4 == 3)
      timing.tfaw = 10'($urandom_range(4 * most_tck));
    fresh_start();
    model_clear();

    for (int i = 0; i < commands; i++) begin
      op_t    op;
      int     bank, first, second;
      longint due, at;
      logic   follow;
      op   = ($urandom_range(40) == 0) ? OP_MRS : kinds[$urandom_range(9)];
      if (run % 4 == 3 && $urandom_range(7) != 0)
        op = OP_ACT;
      bank = $urandom_range(15);
      if ($urandom_range(3) == 0 && placed.size() > 0)
        bank = placed[placed.size() - 1].bank ^ $urandom_range(3);

      // Some placements are followed from their own cycle on, with the banks
      // watched beforehand
      follow = ($urandom_range(2) == 0);
      first  = $urandom_range(1) ? bank : $urandom_range(15);
      second = $urandom_range(1) ? bank : (bank ^ 4);
      if (follow) begin
        watch_bank[0] = 4'(first);
        watch_bank[1] = 4'(second);
        idle(3);
      end
      while (cycle < last_placed + 2)
        @(negedge clk);

      due = model_earliest(op, bank);
      if (placed.size() > 0 && due <= placed[placed.size() - 1].at)
        due = placed[placed.size() - 1].at + 1;
      if (due < now + 4 * longint'(tck_per_slot) + 1)
        due = now + 4 * longint'(tck_per_slot) + 1;
      if ($urandom_range(3) == 0)
        due += $urandom_range(most_tck);
      if ($urandom_range(30) == 0)
        due += $urandom_range(6000);
      if ($urandom_range(150) == 0)
        due += $urandom_range(40000);
      place_at(op, bank, due, at);
      model_place(op, bank, at);
      if (follow)
        for (int k = 0; k < 4; k++) begin
          if (k != 0)
            @(negedge clk);
          compare_model($sformatf("run %0d command %0d, cycle %0d", run, i, k), first, second, 1'b0);
        end
      if ($urandom_range(2) == 0) begin
        int other;
        other = $urandom_range(1) ? $urandom_range(15) : bank;
        compare_model($sformatf("run %0d command %0d", run, i), $urandom_range(1) ? bank : other, other, 1'b1);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Rules
  // --------------------------------------------------------------------------
  initial begin
    longint t0, t1, t2, t3, t4;

    timing = '{write_latency: 10'd13, trcd_rd: 10'd38, trcd_wr: 10'd27, trp: 10'd23,
               tras: 10'd44, trc: 10'd71, trrd_l: 10'd17, trrd_s: 10'd11, tfaw: 10'd90,
               tccd_l: 10'd14, tccd_s: 10'd10, twtr_l: 10'd21, twtr_s: 10'd12,
               trtw: 10'd19, trtp: 10'd16, twr: 10'd25, trfc_ab: 10'd140, trfc_pb: 10'd80,
               tmrd: 10'd29, trefi: 16'd600};
    tck_per_slot   = 5'd2;
    refresh_enable = 1'b0;
    clear          = 1'b0;
    place_valid    = 1'b0;
    place_op       = OP_NOP;
    place_bank     = '0;
    place_time     = '0;
    open_banks     = 16'hFFFF;
    watch_bank[0]  = '0;
    watch_bank[1]  = '0;
    next_op        = OP_NOP;
    next_bank      = '0;
    cycle          = 0;
    last_placed    = -3;
    cycle_index    = 0;
    now            = 0;
    errors         = 0;
    checks         = 0;

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    idle(3);

    // Same bank
    pair("tRCD read",  OP_ACT, 5, 1, OP_RD,  5, 38);
    pair("tRCD write", OP_ACT, 5, 1, OP_WR,  5, 27);
    pair("tRAS and tRC less tRP", OP_ACT, 5, 1, OP_PRE, 5, 48);
    pair("tRC",        OP_ACT, 5, 1, OP_ACT, 5, 71);

    fresh_start();
    place(OP_ACT, 6, 0, t0);
    idle(30);
    watch(6);
    place(OP_PRE, 6, 1, t1);
    expect_at("tRP", OP_ACT, 6, t1 + 23);

    // Bank groups
    pair("tRRD_L", OP_ACT, 0, 0, OP_ACT, 1, 17);
    pair("tRRD_S", OP_ACT, 0, 0, OP_ACT, 4, 11);

    fresh_start();
    place(OP_ACT, 0, 0, t0);
    idle(6);
    place(OP_ACT, 4, 0, t1);
    idle(6);
    place(OP_ACT, 8, 0, t2);
    idle(6);
    watch(13);
    place(OP_ACT, 12, 0, t3);
    expect_at("tFAW", OP_ACT, 13, t0 + 90);

    // Column commands
    pair("tCCD_L",        OP_RD, 2, 1, OP_RD, 3, 14);
    pair("tCCD_S",        OP_RD, 2, 1, OP_RD, 6, 10);
    pair("read to write", OP_RD, 2, 1, OP_WR, 9, 19);
    pair("tWTR_L",        OP_WR, 2, 0, OP_RD, 3, 13 + 4 + 21);
    pair("tWTR_S",        OP_WR, 2, 0, OP_RD, 6, 13 + 4 + 12);
    pair("write tCCD_L",  OP_WR, 2, 0, OP_WR, 1, 14);
    pair("write tCCD_S",  OP_WR, 2, 0, OP_WR, 5, 10);

    fresh_start();
    place(OP_ACT, 7, 0, t0);
    idle(40);
    watch(7);
    place(OP_RD, 7, 0, t1);
    expect_at("tRTP", OP_PRE, 7, t1 + 16);

    fresh_start();
    place(OP_ACT, 7, 0, t0);
    idle(40);
    watch(7);
    place(OP_WR, 7, 0, t1);
    expect_at("tWR", OP_PRE, 7, t1 + 13 + 4 + 25);

    fresh_start();
    place(OP_ACT, 7, 0, t0);
    idle(40);
    watch(0);
    place(OP_WR, 7, 0, t1);
    expect_at("PREA after a write", OP_PREA, 0, t1 + 13 + 4 + 25);

    // Refresh and mode registers
    pair("tRFCab on ACT",   OP_REFAB, 0, 0, OP_ACT,   9, 140);
    pair("tRFCab on REFab", OP_REFAB, 0, 0, OP_REFAB, 0, 140);
    pair("tRFCpb",          OP_REFPB, 11, 1, OP_ACT,  11, 80);
    pair("tMRD on ACT",     OP_MRS,   0, 0, OP_ACT,   3, 29);
    pair("tMRD on RD",      OP_MRS,   0, 0, OP_RD,    3, 29);

    // tRC is longer than tRAS plus tRP here, so the PRE is held for tRC - tRP
    // and the ACT after it still keeps tRC.
    fresh_start();
    watch(4);
    place(OP_ACT, 4, 0, t0);
    place_at(OP_PRE, 4, t0 + 48, t1);
    expect_at("tRC after the earliest PRE", OP_ACT, 4, t0 + 71);

    // Coarse slots, offsets up to 15
    tck_per_slot = 5'd16;
    pair("tRFCab at 16 tCK a slot", OP_REFAB, 0, 15, OP_ACT, 1, 140);
    tck_per_slot = 5'd2;

    // Refresh interval
    fresh_start();
    refresh_enable = 1'b1;
    idle(2);
    if (refresh_due) begin
      $display("TEST FAILED: refresh due at once");
      errors++;
    end
    t4 = now;
    while (!refresh_due && now - t4 < 2000)
      @(posedge clk);
    #1;
    checks++;
    if (!refresh_due || now - t4 < 600 - 8 || now - t4 > 600 + 8) begin
      $display("TEST FAILED: tREFI: refresh due after %0d tCK, expected 600", now - t4);
      errors++;
    end
    @(negedge clk);
    place(OP_REFAB, 0, 0, t0);
    idle(1);
    #1;
    checks++;
    if (refresh_due) begin
      $display("TEST FAILED: refresh still due after REFab");
      errors++;
    end
    @(negedge clk);

    // PREA holds every bank, open or not, for tRP
    refresh_enable = 1'b0;
    pair("tRP after PREA", OP_PREA, 0, 1, OP_ACT, 9, 23);

    // Random streams, dense registers first, then the full register width
    for (int run = 0; run < 24; run++)
      random_run(run, 300, run < 16 ? 40 : 1023);

    if (errors == 0) begin
      $display("%0d rule checks", checks);
      $display("TEST PASSED");
    end else begin
      $display("TEST FAILED: %0d of %0d checks", errors, checks);
    end
    $finish;
  end

endmodule

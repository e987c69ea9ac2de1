// ============================================================================
// tb_issue_timing_held.sv
// Timing checker with offers held across cycles
// ============================================================================

module tb_issue_timing_held;

  import gte_pkg::*;
  import issue_pkg::*;

  // --------------------------------------------------------------------------
  // Clock, window and checker
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  timing_t           timing;
  logic [4:0]        tck_per_slot;
  logic              refresh_enable;
  logic [1:0]        slot_n;
  logic [1:0]        slot_n_ahead [4];
  logic              clear;
  op_t               next_op;
  logic [3:0]        next_bank;
  logic              place_valid;
  op_t               place_op;
  logic [3:0]        place_bank;
  logic signed [6:0] place_time;
  logic signed [7:0] place_ahead;
  logic [15:0]       open_banks;
  logic [3:0]        watch_bank [2];
  logic [3:0]        earliest_bank [2];
  logic [3:0]        earliest_bank_next [2];
  remain_t           earliest_act [2];
  remain_t           earliest_rd [2];
  remain_t           earliest_wr [2];
  remain_t           earliest_pre [2];
  remain_t           earliest_refpb [2];
  remain_t           earliest_prea, earliest_refab, earliest_mrs;
  logic              refresh_due;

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

  int     cycle_index;
  longint cycle;
  longint now;

  // Slot timer pattern, 25 slots in 18 cycles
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

  assign place_ahead = 8'(int'(place_time) - (int'(slot_n) + int'(slot_n_ahead[0])) * int'(tck_per_slot));

  always @(posedge clk) begin
    now         <= now + longint'(slot_n) * longint'(tck_per_slot);
    cycle_index <= (cycle_index == 17) ? 0 : cycle_index + 1;
    cycle       <= cycle + 1;
  end

  function automatic longint window_now();
    return longint'(slot_n) * longint'(tck_per_slot);
  endfunction

  function automatic longint window_next();
    return longint'(slot_n_ahead[0]) * longint'(tck_per_slot);
  endfunction

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------
  // The rules of the Issue Path chapter, section 3, kept over every placed
  // command with its absolute tCK. PREA counts as a PRE of every bank.
  typedef struct {
    op_t    op;
    int     bank;
    longint at;
  } placed_t;

  placed_t placed [$];
  longint  act_times [$];

  function automatic longint later(input longint a, input longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic bit closes(input op_t op);
    return op == OP_PRE || op == OP_PREA;
  endfunction

  function automatic bit refreshes(input op_t op);
    return op == OP_REFAB || op == OP_REFPB || op == OP_MRS;
  endfunction

  // End of every rule from one earlier command to a command of kind op on
  // bank, or -1 when none applies
  function automatic longint rule_end(input placed_t first, input op_t op, input int bank);
    bit     same_bank, same_group, to_bank;
    longint written, most;
    same_bank  = (first.bank == bank) || op == OP_PREA;
    same_group = (first.bank / 4 == bank / 4);
    written    = first.at + longint'(timing.write_latency) + longint'(BURST_TCK);
    most       = -1;
    case (first.op)
      OP_ACT: begin
        if (op == OP_RD && same_bank)
          most = first.at + timing.trcd_rd;
        if (op == OP_WR && same_bank)
          most = first.at + timing.trcd_wr;
        if (closes(op) && same_bank)
          most = later(first.at + timing.tras, first.at + longint'(timing.trc) - longint'(timing.trp));
        if (op == OP_ACT) begin
          most = first.at + timing.trrd_s;
          if (same_group)
            most = later(most, first.at + timing.trrd_l);
          if (same_bank)
            most = later(most, first.at + timing.trc);
        end
        if (refreshes(op))
          most = first.at + timing.trc;
      end
      OP_PRE: begin
        to_bank = (op == OP_ACT && first.bank == bank);
        if (to_bank || refreshes(op))
          most = first.at + timing.trp;
      end
      OP_PREA:
        if (op == OP_ACT || refreshes(op))
          most = first.at + timing.trp;
      OP_REFAB:
        if (op == OP_ACT || refreshes(op))
          most = first.at + timing.trfc_ab;
      OP_REFPB: begin
        to_bank = (op == OP_ACT && first.bank == bank);
        if (to_bank || refreshes(op))
          most = first.at + timing.trfc_pb;
      end
      OP_RD: begin
        if (op == OP_RD || op == OP_WR) begin
          most = first.at + timing.tccd_s;
          if (same_group)
            most = later(most, first.at + timing.tccd_l);
        end
        if (op == OP_WR)
          most = later(most, first.at + timing.trtw);
        if (closes(op) && same_bank)
          most = first.at + timing.trtp;
      end
      OP_WR: begin
        if (op == OP_WR) begin
          most = first.at + timing.tccd_s;
          if (same_group)
            most = later(most, first.at + timing.tccd_l);
        end
        if (op == OP_RD) begin
          most = written + timing.twtr_s;
          if (same_group)
            most = later(most, written + timing.twtr_l);
          most = later(most, first.at + timing.tccd_s);
        end
        if (closes(op) && same_bank)
          most = written + timing.twr;
      end
      OP_MRS:
        most = first.at + timing.tmrd;
      default: ;
    endcase
    return most;
  endfunction

  function automatic longint model_earliest(input op_t op, input int bank);
    longint most;
    most = 0;
    foreach (placed[i])
      most = later(most, rule_end(placed[i], op, bank));
    if (op == OP_ACT && act_times.size() >= 4)
      most = later(most, act_times[act_times.size() - 4] + timing.tfaw);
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

  function automatic remain_t clamp(input longint due);
    if (due < 0)
      return '0;
    if (due > 2047)
      return '1;
    return remain_t'(due);
  endfunction

  // Refresh interval count, less each window and plus tREFI for each refresh
  longint refresh_count;

  always @(posedge clk)
    if (clear || !refresh_enable)
      refresh_count <= longint'(timing.trefi);
    else
      refresh_count <= refresh_count - longint'(slot_n) * longint'(tck_per_slot)
                     + ((place_valid && (place_op == OP_REFAB || place_op == OP_REFPB))
                        ? longint'(timing.trefi) : 0);

  // --------------------------------------------------------------------------
  // Results against the model in every cycle
  // --------------------------------------------------------------------------
  int     errors;
  int     checks;
  int     late [op_t];
  int     early [op_t];
  longint check_from;

  function automatic remain_t result_of(input op_t op, input int port);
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

  function automatic void judge(input op_t op, input int port, input int bank, input longint base);
    remain_t got, want;
    got  = result_of(op, port);
    want = clamp(model_earliest(op, bank) - base);
    checks++;
    if (got == want)
      return;
    if (got > want)
      late[op]++;
    else
      early[op]++;
    if (errors < 12)
      $display("TEST FAILED: cycle %0d: %s bank %0d port %0d earliest %0d, model %0d",
               cycle, op.name(), bank, port, got, want);
    errors++;
  endfunction

  // The results seen in a cycle were formed in the cycle before, hold every
  // placement committed up to then and count from the next window.
  task automatic judge_cycle();
    op_t    banked [5];
    longint base;
    banked = '{OP_ACT, OP_RD, OP_WR, OP_PRE, OP_REFPB};
    if (cycle < check_from)
      return;
    base = now + window_now();
    for (int port = 0; port < 2; port++)
      foreach (banked[k])
        judge(banked[k], port, int'(earliest_bank[port]), base);
    judge(OP_PREA, 0, 0, base);
    judge(OP_REFAB, 0, 0, base);
    judge(OP_MRS, 0, 0, base);
    checks++;
    if (refresh_due != (refresh_enable && refresh_count <= 0)) begin
      if (errors < 12)
        $display("TEST FAILED: cycle %0d: refresh_due %0b, interval count %0d",
                 cycle, refresh_due, refresh_count);
      errors++;
    end
  endtask

  task automatic tick();
    @(negedge clk);
    judge_cycle();
  endtask

  // --------------------------------------------------------------------------
  // Scheduler side
  // --------------------------------------------------------------------------
  longint last_commit;
  int     placements;
  int     held_cycles [int];
  int     refused;
  int     decoyed;
  int     negative_times;
  int     greedy_acts;
  int     bound_faw;

  task automatic clear_checker();
    clear       = 1'b1;
    place_valid = 1'b0;
    placed.delete();
    act_times.delete();
    check_from = cycle + 2;
    tick();
    clear = 1'b0;
  endtask

  function automatic op_t any_op();
    op_t kinds [9];
    kinds = '{OP_ACT, OP_RD, OP_WR, OP_PRE, OP_PREA, OP_REFAB, OP_REFPB, OP_MRS, OP_ACT};
    return kinds[$urandom_range(8)];
  endfunction

  function automatic void decoy();
    next_op   = any_op();
    next_bank = 4'($urandom_range(15));
    decoyed++;
  endfunction

  function automatic void count_hold(input longint cycles);
    int key;
    key = (cycles > 8) ? 9 : int'(cycles);
    if (held_cycles.exists(key))
      held_cycles[key]++;
    else
      held_cycles[key] = 1;
  endfunction

  // The placement against the rules of every earlier command, then into the
  // model. A placement at the checker's own time that the rules would have
  // allowed earlier has lost rate.
  task automatic commit(input op_t op, input int bank, input longint at, input bit greedy,
                        input longint offered);
    longint due;
    place_valid = 1'b1;
    place_op    = op;
    place_bank  = 4'(bank);
    place_time  = 7'(at - now);
    if (at < now)
      negative_times++;
    due = model_earliest(op, bank);
    if (at < due) begin
      $display("TEST FAILED: cycle %0d: %s bank %0d placed at %0d, rules allow %0d (violation)",
               cycle, op.name(), bank, at, due);
      errors++;
    end else if (greedy && due < at) begin
      $display("TEST FAILED: cycle %0d: %s bank %0d placed at %0d, rules allow %0d (rate lost)",
               cycle, op.name(), bank, at, due);
      errors++;
    end
    if (op == OP_ACT && greedy) begin
      greedy_acts++;
      if (act_times.size() >= 4 && act_times[act_times.size() - 4] + timing.tfaw == at)
        bound_faw++;
    end
    model_place(op, bank, at);
    last_commit = cycle;
    placements++;
    count_hold(cycle - offered);
    tick();
    place_valid = 1'b0;
  endtask

  // Places op on bank once the checker's result fits the next window. An
  // early offer is held from the watch, or after some decoys, for at least
  // hold cycles. A late offer follows decoys that change every cycle and
  // starts hold cycles before the commit. A scheduler-timed placement reads
  // the results two cycles before its commit and lies in the window before
  // the commit's, as the scheduler commits it.
  task automatic issue(input op_t op, input int bank, input int other, input int hold,
                       input int decoys, input bit late_offer, input int refusals,
                       input bit scheduler_time, input int slack);
    longint watched, offered, base, chosen;
    int     lead;
    remain_t result;

    watch_bank[0] = 4'(bank);
    watch_bank[1] = 4'(other);
    watched       = cycle;
    lead          = scheduler_time ? 2 : 1;
    if (late_offer && hold > lead)
      hold = lead;
    offered = -1;
    if (late_offer || decoys > 0)
      decoy();
    else begin
      next_op   = op;
      next_bank = 4'(bank);
      offered   = cycle;
    end

    forever begin
      tick();
      if (late_offer || cycle < watched + decoys)
        decoy();
      else if (offered < 0) begin
        next_op   = op;
        next_bank = 4'(bank);
        offered   = cycle;
      end
      if (cycle < watched + 3 || cycle + lead < last_commit + 3)
        continue;
      if (earliest_bank[0] != 4'(bank)) begin
        $display("TEST FAILED: cycle %0d: result not fresh for bank %0d", cycle, bank);
        errors++;
      end
      result = result_of(op, 0);
      if (longint'(result) >= window_next())
        continue;
      if (!late_offer && (offered < 0 || cycle + lead - offered < hold))
        continue;
      if (refusals > 0) begin
        refusals--;
        refused++;
        continue;
      end
      break;
    end

    // At the checker's time unless some slack is asked for
    base   = now + window_now();
    chosen = longint'(result) + longint'(slack);
    if (chosen >= window_next())
      chosen = window_next() - 1;

    for (int k = lead; k > 0; k--) begin
      if (late_offer && k <= hold) begin
        if (offered < 0)
          offered = cycle;
        next_op   = op;
        next_bank = 4'(bank);
      end
      tick();
    end
    commit(op, bank, base + chosen, chosen == longint'(result) && result != 0, offered);
  endtask

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  function automatic logic [9:0] draw(input int most);
    return 10'($urandom_range(most));
  endfunction

  task automatic draw_timing(input int most, input bit act_window, input bit disputed);
    timing.write_latency = draw(most);
    timing.trcd_rd       = draw(most);
    timing.trcd_wr       = draw(most);
    timing.trp           = draw(most);
    timing.tras          = draw(most);
    timing.trc           = draw(most);
    timing.trrd_l        = draw(most);
    timing.trrd_s        = draw(most);
    timing.tfaw          = draw(most);
    timing.tccd_l        = draw(most);
    timing.tccd_s        = draw(most);
    timing.twtr_l        = draw(most);
    timing.twtr_s        = draw(most);
    timing.trtw          = draw(most);
    timing.trtp          = draw(most);
    timing.twr           = draw(most);
    timing.trfc_ab       = draw(most);
    timing.trfc_pb       = draw(most);
    timing.tmrd          = draw(most);
    timing.trefi         = 16'($urandom_range(1500, 200));
    if (act_window) begin
      timing.trrd_s = draw(most / 4);
      timing.trrd_l = draw(most / 2);
      timing.tfaw   = 10'($urandom_range(4 * most, most));
    end
    // The chapter and the checker differ on tCCD_S from WR to RD only when
    // tCCD_S exceeds WRITE_LATENCY + 4 + tWTR_S, so that case is kept for
    // its own test.
    if (!disputed && int'(timing.tccd_s) > int'(timing.write_latency) + BURST_TCK + int'(timing.twtr_s))
      timing.tccd_s = 10'(int'(timing.write_latency) + BURST_TCK + int'(timing.twtr_s));
    if (disputed) begin
      timing.write_latency = draw(4);
      timing.twtr_s        = draw(4);
      timing.tccd_s        = 10'($urandom_range(most, 12));
    end
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------
  // A stream of commands with registers drawn anew, the checker cleared and
  // the refresh interval on or off
  task automatic stream(input int run, input int commands, input int most, input bit act_window,
                        input bit refresh, input bit disputed);
    int most_slot;
    @(negedge clk);
    draw_timing(most, act_window, disputed);
    most_slot      = (most < 100) ? 4 : 16;
    tck_per_slot   = 5'($urandom_range(most_slot, 1));
    refresh_enable = refresh;
    clear_checker();
    repeat (8) tick();

    for (int i = 0; i < commands; i++) begin
      op_t    op;
      int     bank, other, hold, decoys, refusals, slack;
      bit     scheduler_time, late_offer;

      op = any_op();
      if (act_window && $urandom_range(7) != 0)
        op = OP_ACT;
      if (disputed)
        op = ($urandom_range(1) == 0) ? OP_WR : OP_RD;
      if (refresh && refresh_due)
        op = ($urandom_range(1) == 0) ? OP_REFAB : OP_REFPB;
      bank = $urandom_range(15);
      if ($urandom_range(2) == 0 && placed.size() > 0)
        bank = placed[placed.size() - 1].bank ^ $urandom_range(3);
      case ($urandom_range(3))
        0:       other = bank;
        1:       other = bank ^ 4;
        2:       other = bank ^ 1;
        default: other = $urandom_range(15);
      endcase

      case ($urandom_range(9))
        0, 1, 2: hold = 1;
        3, 4, 5: hold = 2;
        default: hold = $urandom_range(8, 3);
      endcase
      decoys         = ($urandom_range(3) == 0) ? $urandom_range(6, 1) : 0;
      late_offer     = ($urandom_range(3) == 0);
      refusals       = ($urandom_range(2) == 0) ? $urandom_range(6, 1) : 0;
      scheduler_time = ($urandom_range(3) != 0);
      slack          = ($urandom_range(5) == 0) ? $urandom_range(most) : 0;

      issue(op, bank, other, hold, decoys, late_offer, refusals, scheduler_time, slack);

      // Clears, and long gaps that age entries out of their epochs
      if ($urandom_range(150) == 0)
        clear_checker();
      if ($urandom_range(60) == 0)
        repeat ($urandom_range(1500, 200)) tick();
    end
  endtask

  // The four-ACT case of the single-cycle testbench. ACTs to banks 0, 4, 8
  // and 12 are committed spacing cycles apart at the start of their windows,
  // each offered for hold cycles before its commit, with banks 13 and 1
  // watched throughout. Bank 1 shares its group with the oldest ACT and is
  // held by tFAW alone. Bank 13 shares its group with the newest, so tRRD_L
  // holds it past tFAW once the four ACTs span more than 73 tCK.
  int faw_bound_cases, rrd_bound_cases;

  task automatic four_act_case(input int hold, input int spacing);
    longint t [4];
    int     banks [4];
    longint faw_end, rrd_end, bank_13, bank_1;
    banks = '{0, 4, 8, 12};
    @(negedge clk);
    timing = '{write_latency: 10'd13, trcd_rd: 10'd38, trcd_wr: 10'd27, trp: 10'd23,
               tras: 10'd44, trc: 10'd71, trrd_l: 10'd17, trrd_s: 10'd11, tfaw: 10'd90,
               tccd_l: 10'd14, tccd_s: 10'd10, twtr_l: 10'd21, twtr_s: 10'd12,
               trtw: 10'd19, trtp: 10'd16, twr: 10'd25, trfc_ab: 10'd140, trfc_pb: 10'd80,
               tmrd: 10'd29, trefi: 16'd600};
    tck_per_slot   = 5'd2;
    refresh_enable = 1'b0;
    watch_bank[0]  = 4'd13;
    watch_bank[1]  = 4'd1;
    clear_checker();
    repeat (8) tick();

    for (int k = 0; k < 4; k++) begin
      longint offered;
      if (k > 0)
        repeat (spacing - hold - 1) tick();
      next_op   = OP_ACT;
      next_bank = 4'(banks[k]);
      offered   = cycle;
      repeat (hold) tick();
      t[k] = now;
      commit(OP_ACT, banks[k], t[k], 1'b0, offered);
    end
    repeat (3) tick();

    faw_end = t[0] + longint'(timing.tfaw);
    rrd_end = t[3] + longint'(timing.trrd_l);
    bank_13 = model_earliest(OP_ACT, 13);
    bank_1  = model_earliest(OP_ACT, 1);
    $display("four ACTs %0d cycles apart, offers held %0d: ACTs at %0d, %0d, %0d, %0d tCK, bank 13 at %0d (tFAW %0d, tRRD_L %0d), bank 1 at %0d",
             spacing, hold, t[0], t[1], t[2], t[3], bank_13, faw_end, rrd_end, bank_1);
    checks++;
    if (bank_1 != faw_end || bank_13 != later(faw_end, rrd_end)) begin
      $display("TEST FAILED: four ACTs: model differs from the rules of the case");
      errors++;
    end
    if (rrd_end > faw_end)
      rrd_bound_cases++;
    else
      faw_bound_cases++;
  endtask

  // A RD to a bank whose ACT time has expired writes the window origin as
  // its ACT time, and the next RD comes spacing tCK later, at the end of the
  // bank's two epochs of 4,096 tCK. Bank 3 is watched throughout. The rounds
  // step through the epoch phase, with the reset values of the timing
  // registers.
  task automatic act_age_case(input int rounds, input longint spacing);
    longint target;
    int     failed, most_checks;
    @(negedge clk);
    timing         = TIMING_DEFAULT;
    tck_per_slot   = 5'd8;
    refresh_enable = 1'b0;
    watch_bank[0]  = 4'd3;
    watch_bank[1]  = 4'd7;
    clear_checker();
    repeat (8) tick();
    target      = now;
    failed      = 0;
    most_checks = 0;

    for (int round = 0; round < rounds; round++) begin
      longint offered;
      int     errors_before;
      errors_before = errors;
      next_op   = OP_RD;
      next_bank = 4'd3;
      offered   = cycle;
      while (now + window_now() <= target || cycle < offered + 1)
        tick();
      commit(OP_RD, 3, now, 1'b0, offered);
      target += spacing;
      while (now < target)
        tick();
      if (errors != errors_before)
        failed++;
      if (errors - errors_before > most_checks)
        most_checks = errors - errors_before;
    end
    $display("ACT time age, RDs %0d tCK apart: %0d of %0d rounds with results other than the model's, at most %0d such results in one round",
             spacing, failed, rounds, most_checks);
  endtask

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------
  initial begin
    string name;
    int    runs;

    timing         = TIMING_DEFAULT;
    tck_per_slot   = 5'd8;
    refresh_enable = 1'b0;
    clear          = 1'b0;
    place_valid    = 1'b0;
    place_op       = OP_NOP;
    place_bank     = '0;
    place_time     = '0;
    open_banks     = '0;
    watch_bank[0]  = '0;
    watch_bank[1]  = '0;
    next_op        = OP_NOP;
    next_bank      = '0;
    cycle          = 0;
    cycle_index    = 0;
    now            = 0;
    last_commit    = -10;
    check_from     = 1 << 30;
    errors          = 0;
    checks          = 0;
    faw_bound_cases = 0;
    rrd_bound_cases = 0;

    if (!$value$plusargs("test=%s", name))
      name = "held";
    if (!$value$plusargs("runs=%d", runs))
      runs = 24;

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    case (name)
      "held": begin
        for (int spacing = 7; spacing <= 9; spacing++)
          for (int hold = 1; hold <= 4; hold++)
            four_act_case(hold, spacing);
        for (int run = 0; run < runs; run++)
          stream(run, 300, (run % 3 == 2) ? 1023 : 40, run % 4 == 1, run % 4 == 2, 1'b0);
      end
      "write_read":
        for (int run = 0; run < 4; run++)
          stream(run, 200, 40, 1'b0, 1'b0, 1'b1);
      "act_age": begin
        act_age_case(2100, 8190);
        act_age_case(520, 8200);
      end
      default: begin
        $display("TEST FAILED: unknown test %s", name);
        errors++;
      end
    endcase

    $display("%0d placements, %0d result checks, %0d refusals, %0d decoy offers, %0d times in the window before the commit",
             placements, checks, refused, decoyed, negative_times);
    foreach (held_cycles[k])
      $display("offered %s cycles before the commit: %0d placements",
               (k == 9) ? "9 or more" : $sformatf("%0d", k), held_cycles[k]);
    $display("%0d ACTs placed at the checker's time, %0d of them at the tFAW bound", greedy_acts, bound_faw);
    foreach (late[op])
      $display("%s later than the model in %0d checks", op.name(), late[op]);
    foreach (early[op])
      $display("%s earlier than the model in %0d checks", op.name(), early[op]);

    if (name == "held"
        && (faw_bound_cases == 0 || rrd_bound_cases == 0 || greedy_acts < 100 || bound_faw < 20
            || negative_times < 100 || refused < 100
            || !held_cycles.exists(1) || !held_cycles.exists(2) || !held_cycles.exists(9))) begin
      $display("TEST FAILED: cases not reached");
      errors++;
    end
    if (errors == 0)
      $display("TEST PASSED");
    else
      $display("TEST FAILED: %0d of %0d checks", errors, checks);
    $finish;
  end

endmodule

// ============================================================================
// timing_checker.sv
// GDDR6 command spacing over 16 banks
// ============================================================================

module timing_checker
  import gte_pkg::*;
  import issue_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  timing_t    timing,
  input  logic [4:0] tck_per_slot,
  input  logic       refresh_enable,
  input  logic [1:0] slot_n,
  input  logic [1:0] slot_n_next,
  input  logic [1:0] slot_n_after,
  input  logic       clear,

  input  logic       place_valid,
  input  op_t        place_op,
  input  logic [3:0] place_bank,
  input  logic signed [6:0] place_time,
  // PREA holds every bank for tRP, so the open-bank mask is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] open_banks,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [3:0] watch_bank     [2],

  output logic [3:0] earliest_bank  [2],
  output remain_t    earliest_act   [2],
  output remain_t    earliest_rd    [2],
  output remain_t    earliest_wr    [2],
  output remain_t    earliest_pre   [2],
  output remain_t    earliest_refpb [2],
  output remain_t    earliest_prea,
  output remain_t    earliest_refab,
  output remain_t    earliest_mrs,
  output logic       refresh_due
);

  // --------------------------------------------------------------------------
  // Time base
  // --------------------------------------------------------------------------
  // Limits are kept as absolute tCK times modulo 16384 and read against the
  // start of the next window plus 4096 (a reading). A reading from 4096 to
  // 8191 is still ahead, one below 4096 has passed and one from 8192 up has
  // passed so long ago that it wrapped. An entry is forgotten two epochs of
  // 4096 tCK after its last write, which is after its longest rule (2,050
  // tCK) has run out and before its reading can wrap back into the window.
  localparam int TIME_BITS = 14;
  localparam int EPOCH_BIT = 12;

  typedef logic [TIME_BITS-1:0] time_t;

  localparam time_t AHEAD = time_t'(4096);

  typedef struct packed {
    logic  dead;
    time_t value;
  } reading_t;

  logic [5:0] advance, advance_next, advance_after;
  time_t      now, now_next, origin, at, at_reading, at_far;
  logic [6:0] two_windows;
  logic       epoch_turn;

  function automatic logic [5:0] window_tck(input logic [1:0] slots);
    return (slots == 2'd2) ? {tck_per_slot, 1'b0} : {1'b0, tck_per_slot};
  endfunction

  assign advance       = window_tck(slot_n);
  assign advance_next  = window_tck(slot_n_next);
  assign advance_after = window_tck(slot_n_after);
  assign now_next      = now + time_t'(advance);
  assign at            = now + time_t'(place_time);
  assign at_reading    = AHEAD + time_t'(place_time) - time_t'(advance);
  assign epoch_turn    = now_next[EPOCH_BIT] != now[EPOCH_BIT];

  // Origins of the next window (placement side) and of the window after it
  // (result side) are registered, so no add of the tCK counter lies in front
  // of a reading.
  time_t origin_far, origin_rd, origin_wr, origin_rrd_l, origin_ccd_l, origin_faw;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now          <= '0;
      origin       <= '0;
      origin_far   <= '0;
      origin_rd    <= '0;
      origin_wr    <= '0;
      origin_rrd_l <= '0;
      origin_ccd_l <= '0;
      origin_faw   <= '0;
      two_windows  <= '0;
    end else begin
      time_t far;
      far = now_next + time_t'(advance_next) + time_t'(advance_after) - AHEAD;
      now          <= now_next;
      origin       <= now_next + time_t'(advance_next) - AHEAD;
      origin_far   <= far;
      origin_rd    <= far - time_t'(timing.trcd_rd);
      origin_wr    <= far - time_t'(timing.trcd_wr);
      origin_rrd_l <= far - time_t'(timing.trrd_l);
      origin_ccd_l <= far - time_t'(timing.tccd_l);
      origin_faw   <= far - time_t'(timing.tfaw);
      two_windows  <= 7'(advance_next) + 7'(advance_after);
    end
  end

  // A placement is read against the result origin as well
  assign at_far = AHEAD + time_t'(place_time) - time_t'(two_windows);

  function automatic reading_t reading(input time_t value, input time_t base, input logic live);
    reading_t r;
    r.value = value - base;
    r.dead  = !live || r.value[TIME_BITS-1];
    return r;
  endfunction

  function automatic reading_t later(input reading_t a, input reading_t b);
    if (a.dead)
      return b;
    if (b.dead)
      return a;
    return (a.value[TIME_BITS-2:0] > b.value[TIME_BITS-2:0]) ? a : b;
  endfunction

  function automatic remain_t remaining(input reading_t r);
    if (r.dead || !r.value[12])
      return '0;
    return r.value[11] ? '1 : r.value[10:0];
  endfunction

  // --------------------------------------------------------------------------
  // Spans
  // --------------------------------------------------------------------------
  // A PRE is held until tRC - tRP after its bank's ACT as well as tRAS, so
  // that the tRP that follows always covers tRC.
  param_t trc_less_trp, pre_hold, rtw;
  time_t  write_end, write_recovery, wtr_l, wtr_s;

  assign trc_less_trp   = (timing.trc > timing.trp) ? timing.trc - timing.trp : '0;
  assign pre_hold       = (timing.tras > trc_less_trp) ? timing.tras : trc_less_trp;
  assign rtw            = (timing.trtw > timing.tccd_s) ? timing.trtw : timing.tccd_s;
  assign write_end      = time_t'(timing.write_latency) + time_t'(BURST_TCK);
  assign write_recovery = write_end + time_t'(timing.twr);
  assign wtr_l          = write_end + time_t'(timing.twtr_l);
  assign wtr_s          = write_end + time_t'(timing.twtr_s);

  logic is_act, is_rd, is_wr, is_pre, is_prea, is_refab, is_refpb, is_mrs;
  logic is_column, is_banked, placing;

  assign placing   = place_valid && !clear;
  assign is_act    = placing && (place_op == OP_ACT);
  assign is_rd     = placing && (place_op == OP_RD);
  assign is_wr     = placing && (place_op == OP_WR);
  assign is_pre    = placing && (place_op == OP_PRE);
  assign is_prea   = placing && (place_op == OP_PREA);
  assign is_refab  = placing && (place_op == OP_REFAB);
  assign is_refpb  = placing && (place_op == OP_REFPB);
  assign is_mrs    = placing && (place_op == OP_MRS);
  assign is_column = is_rd || is_wr;
  assign is_banked = is_act || is_pre || is_refpb || is_column;

  // Five span classes, each with the limit times it feeds
  //   bank   ACT_END and the refresh limit   tRC tRP tRFCpb tRFCab tMRD
  //   close  PRE_END and the PREA limit      pre hold, tRTP, write recovery, tMRD
  //   short  ACT limit, read group end       tRRD_S tRP tRFCab tMRD, tCCD_L, tWTR_L
  //   read   RD limit                        tCCD_S, tWTR_S, tMRD
  //   write  WR limit                        read to write, tCCD_S, tMRD
  time_t span_bank, span_close, span_short, span_read, span_write;

  always_comb begin
    span_bank  = '0;
    span_close = '0;
    span_short = '0;
    span_read  = '0;
    span_write = '0;
    case (place_op)
      OP_ACT: begin
        span_bank  = time_t'(timing.trc);
        span_close = time_t'(pre_hold);
        span_short = time_t'(timing.trrd_s);
      end
      OP_PRE:
        span_bank  = time_t'(timing.trp);
      OP_PREA: begin
        span_bank  = time_t'(timing.trp);
        span_short = time_t'(timing.trp);
      end
      OP_REFAB: begin
        span_bank  = time_t'(timing.trfc_ab);
        span_short = time_t'(timing.trfc_ab);
      end
      OP_REFPB:
        span_bank  = time_t'(timing.trfc_pb);
      OP_RD: begin
        span_close = time_t'(timing.trtp);
        span_short = time_t'(timing.tccd_l);
        span_read  = time_t'(timing.tccd_s);
        span_write = time_t'(rtw);
      end
      OP_WR: begin
        span_close = write_recovery;
        span_short = wtr_l;
        span_read  = wtr_s;
        span_write = time_t'(timing.tccd_s);
      end
      OP_MRS: begin
        span_bank  = time_t'(timing.tmrd);
        span_close = time_t'(timing.tmrd);
        span_short = time_t'(timing.tmrd);
        span_read  = time_t'(timing.tmrd);
        span_write = time_t'(timing.tmrd);
      end
      default: ;
    endcase
  end

  time_t end_bank, end_close, end_short;
  time_t reading_bank, reading_close, reading_short, reading_read, reading_write;

  assign end_bank      = at + span_bank;
  assign end_close     = at + span_close;
  assign end_short     = at + span_short;
  assign reading_bank  = at_reading + span_bank;
  assign reading_close = at_reading + span_close;
  assign reading_short = at_reading + span_short;
  assign reading_read  = at_reading + span_read;
  assign reading_write = at_reading + span_write;

  // --------------------------------------------------------------------------
  // Per-bank limits
  // --------------------------------------------------------------------------
  // Three LUT RAMs of 16 times: ACT_END (next ACT or REFpb), ACT_TIME (last
  // ACT) and PRE_END (next PRE). Every command to a bank rewrites all three,
  // so one pair of epoch bits tells whether the bank's entries are recent
  // enough to be read. A command other than ACT writes the origin as the ACT
  // time when the old one has expired, and the origin reads as passed for
  // any tRCD.
  time_t act_end_ram [NUM_BANKS];
  time_t act_time_ram [NUM_BANKS];
  time_t pre_end_ram [NUM_BANKS];

  logic [NUM_BANKS-1:0] bank_this_epoch, bank_last_epoch, bank_live;

  assign bank_live = bank_this_epoch | bank_last_epoch;

  time_t    act_end_old, act_time_old, pre_end_old, act_time_age;
  reading_t act_end_now, pre_end_now;
  time_t act_end_write, act_time_write, pre_end_write;
  logic  placed_live;

  always_comb begin
    act_end_old = act_end_ram[place_bank];
    act_time_old = act_time_ram[place_bank];
    pre_end_old = pre_end_ram[place_bank];
    placed_live = bank_live[place_bank];

    act_end_now   = reading(act_end_old, origin, placed_live);
    pre_end_now   = reading(pre_end_old, origin, placed_live);
    act_end_write = (act_end_now.dead || reading_bank > act_end_now.value) ? end_bank : act_end_old;
    pre_end_write = (pre_end_now.dead || reading_close > pre_end_now.value) ? end_close : pre_end_old;
    // An ACT time kept by the rewrite of a busy bank would otherwise age
    // past its epoch bound, so one older than the origin is moved up to it.
    // No tRCD reaches from there to the next window.
    act_time_age   = act_time_old - origin;
    act_time_write = is_act ? at : ((placed_live && !act_time_age[TIME_BITS-1]) ? act_time_old : origin);
  end

  always_ff @(posedge clk) begin
    if (is_banked) begin
      act_end_ram[place_bank] <= act_end_write;
      act_time_ram[place_bank] <= act_time_write;
      pre_end_ram[place_bank] <= pre_end_write;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_this_epoch <= '0;
      bank_last_epoch <= '0;
    end else if (clear) begin
      bank_this_epoch <= '0;
      bank_last_epoch <= '0;
    end else begin
      if (epoch_turn)
        bank_last_epoch <= bank_this_epoch;
      bank_this_epoch <= (epoch_turn ? '0 : bank_this_epoch)
                       | (is_banked ? NUM_BANKS'(1) << place_bank : '0);
    end
  end

  // --------------------------------------------------------------------------
  // Per-group limits
  // --------------------------------------------------------------------------
  // The last ACT and the last column command of each group are kept as times,
  // the read limit as an end. A column command rewrites both column entries.
  time_t act_group_ram [NUM_GROUPS];
  time_t col_group_ram [NUM_GROUPS];
  time_t rd_group_ram  [NUM_GROUPS];

  logic [1:0] place_group;

  assign place_group = place_bank[3:2];

  always_ff @(posedge clk) begin
    if (is_act)
      act_group_ram[place_group] <= at;
    if (is_column) begin
      col_group_ram[place_group] <= at;
      rd_group_ram[place_group]  <= end_short;
    end
  end

  logic [NUM_GROUPS-1:0] act_group_this, act_group_last, col_group_this, col_group_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      act_group_this <= '0;
      act_group_last <= '0;
      col_group_this <= '0;
      col_group_last <= '0;
    end else if (clear) begin
      act_group_this <= '0;
      act_group_last <= '0;
      col_group_this <= '0;
      col_group_last <= '0;
    end else begin
      if (epoch_turn) begin
        act_group_last <= act_group_this;
        col_group_last <= col_group_this;
      end
      act_group_this <= (epoch_turn ? '0 : act_group_this)
                      | (is_act ? NUM_GROUPS'(1) << place_group : '0);
      col_group_this <= (epoch_turn ? '0 : col_group_this)
                      | (is_column ? NUM_GROUPS'(1) << place_group : '0);
    end
  end

  // --------------------------------------------------------------------------
  // Channel limits
  // --------------------------------------------------------------------------
  // Each limit is held as its reading against the start of this window and
  // is the latest that any command has set for it. A limit that has passed
  // is dropped before its reading can wrap.
  typedef enum logic [2:0] {
    LIMIT_ACT,
    LIMIT_RD,
    LIMIT_WR,
    LIMIT_PRE,
    LIMIT_REF,
    LIMIT_PREA
  } limit_t;

  localparam int NUM_LIMITS = 6;

  time_t                 limit         [NUM_LIMITS];
  logic [NUM_LIMITS-1:0] limit_live;
  reading_t              limit_now     [NUM_LIMITS];
  logic [NUM_LIMITS-1:0] limit_load;
  time_t                 limit_reading [NUM_LIMITS];

  always_comb begin
    limit_load[LIMIT_ACT]  = is_act || is_prea || is_refab || is_mrs;
    limit_load[LIMIT_RD]   = is_column || is_mrs;
    limit_load[LIMIT_WR]   = is_column || is_mrs;
    limit_load[LIMIT_PRE]  = is_mrs;
    limit_load[LIMIT_REF]  = is_act || is_pre || is_prea || is_refab || is_refpb || is_mrs;
    limit_load[LIMIT_PREA] = is_act || is_column || is_mrs;


    limit_reading[LIMIT_ACT]  = reading_short;
    limit_reading[LIMIT_RD]   = reading_read;
    limit_reading[LIMIT_WR]   = reading_write;
    limit_reading[LIMIT_PRE]  = reading_bank;
    limit_reading[LIMIT_REF]  = reading_bank;
    limit_reading[LIMIT_PREA] = reading_close;

    for (int i = 0; i < NUM_LIMITS; i++) begin
      limit_now[i] = reading(limit[i], time_t'(advance), limit_live[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < NUM_LIMITS; i++)
        limit[i] <= '0;
      limit_live <= '0;
    end else if (clear) begin
      limit_live <= '0;
    end else begin
      for (int i = 0; i < NUM_LIMITS; i++) begin
        reading_t current;

        // Copy the element first, because Icarus aborts on a member select of an array element
        current = limit_now[i];
        if (limit_load[i] && (current.dead || limit_reading[i] > current.value)) begin
          limit[i]      <= limit_reading[i];
          limit_live[i] <= 1'b1;
        end else begin
          limit[i]      <= current.value;
          if (current.dead || !current.value[12])
            limit_live[i] <= 1'b0;
        end
      end
    end
  end

  // Four-ACT window, the last four ACT times
  time_t      act_history [4];
  logic [3:0] act_history_this, act_history_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++)
        act_history[i] <= '0;
      act_history_this <= '0;
      act_history_last <= '0;
    end else if (clear) begin
      act_history_this <= '0;
      act_history_last <= '0;
    end else begin
      logic [3:0] this_epoch, last_epoch;
      this_epoch = epoch_turn ? '0 : act_history_this;
      last_epoch = epoch_turn ? act_history_this : act_history_last;
      if (is_act) begin
        act_history[3]   <= act_history[2];
        act_history[2]   <= act_history[1];
        act_history[1]   <= act_history[0];
        act_history[0]   <= at;
        this_epoch       = {this_epoch[2:0], 1'b1};
        last_epoch       = {last_epoch[2:0], 1'b0};
      end
      act_history_this <= this_epoch;
      act_history_last <= last_epoch;
    end
  end

  // --------------------------------------------------------------------------
  // Watched banks
  // --------------------------------------------------------------------------
  // The watched banks come from scheduler flops and are read in the same
  // cycle. The RAMs hold every earlier placement, and the placement of this
  // cycle is taken in as one more candidate for each entry it writes. The
  // results are read against the window after next and leave from flops, so
  // the scheduler sees them one cycle before its decision.
  time_t bypass_bank, bypass_close, bypass_rcd_rd, bypass_rcd_wr;
  time_t bypass_rrd_l, bypass_ccd_l, bypass_short;

  assign bypass_bank   = at_far + span_bank;
  assign bypass_close  = at_far + span_close;
  assign bypass_rcd_rd = at_far + time_t'(timing.trcd_rd);
  assign bypass_rcd_wr = at_far + time_t'(timing.trcd_wr);
  assign bypass_rrd_l  = at_far + time_t'(timing.trrd_l);
  assign bypass_ccd_l  = at_far + time_t'(timing.tccd_l);
  assign bypass_short  = at_far + span_short;

  // Channel limits against the window after next, with this placement
  reading_t limit_far [NUM_LIMITS];
  time_t    limit_bypass [NUM_LIMITS];

  always_comb begin
    limit_bypass[LIMIT_ACT]  = bypass_short;
    limit_bypass[LIMIT_RD]   = at_far + span_read;
    limit_bypass[LIMIT_WR]   = at_far + span_write;
    limit_bypass[LIMIT_PRE]  = bypass_bank;
    limit_bypass[LIMIT_REF]  = bypass_bank;
    limit_bypass[LIMIT_PREA] = bypass_close;
    for (int i = 0; i < NUM_LIMITS; i++)
      limit_far[i] = later(reading(limit[i], time_t'(two_windows), limit_live[i]),
                           reading(limit_bypass[i], '0, limit_load[i]));
  end

  // A new ACT moves the four-ACT window on by one
  reading_t four_act, act_limit;

  always_comb begin
    if (is_act)
      four_act = reading(act_history[2], origin_faw, act_history_this[2] || act_history_last[2]);
    else
      four_act = reading(act_history[3], origin_faw, act_history_this[3] || act_history_last[3]);
  end

  assign act_limit = later(limit_far[LIMIT_ACT], four_act);

  reading_t most_act [2], most_rd [2], most_wr [2], most_pre [2], most_refpb [2];

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      logic [3:0] bank;
      logic [1:0] group;
      logic       live, act_live, col_live, same_bank, same_group;
      reading_t   act_end, rcd_rd, rcd_wr, pre_end, act_group, col_group, rd_group;

      bank       = watch_bank[w];
      group      = bank[3:2];
      live       = bank_live[bank];
      act_live   = act_group_this[group] || act_group_last[group];
      col_live   = col_group_this[group] || col_group_last[group];
      same_bank  = (place_bank == bank);
      same_group = (place_group == group);

      act_end   = later(reading(act_end_ram[bank], origin_far, live),
                        reading(bypass_bank, '0, is_banked && same_bank));
      pre_end   = later(reading(pre_end_ram[bank], origin_far, live),
                        reading(bypass_close, '0, is_banked && same_bank));
      rcd_rd    = later(reading(act_time_ram[bank], origin_rd, live),
                        reading(bypass_rcd_rd, '0, is_act && same_bank));
      rcd_wr    = later(reading(act_time_ram[bank], origin_wr, live),
                        reading(bypass_rcd_wr, '0, is_act && same_bank));
      act_group = later(reading(act_group_ram[group], origin_rrd_l, act_live),
                        reading(bypass_rrd_l, '0, is_act && same_group));
      col_group = later(reading(col_group_ram[group], origin_ccd_l, col_live),
                        reading(bypass_ccd_l, '0, is_column && same_group));
      rd_group  = later(reading(rd_group_ram[group], origin_far, col_live),
                        reading(bypass_short, '0, is_column && same_group));

      most_act[w]   = later(later(act_end, act_group), act_limit);
      most_rd[w]    = later(later(rcd_rd, rd_group), limit_far[LIMIT_RD]);
      most_wr[w]    = later(later(rcd_wr, col_group), limit_far[LIMIT_WR]);
      most_pre[w]   = later(pre_end, limit_far[LIMIT_PRE]);
      most_refpb[w] = later(act_end, limit_far[LIMIT_REF]);
    end
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int w = 0; w < 2; w++) begin
        earliest_bank[w]  <= '0;
        earliest_act[w]   <= '0;
        earliest_rd[w]    <= '0;
        earliest_wr[w]    <= '0;
        earliest_pre[w]   <= '0;
        earliest_refpb[w] <= '0;
      end
      earliest_prea  <= '0;
      earliest_refab <= '0;
    end else begin
      for (int w = 0; w < 2; w++) begin
        earliest_bank[w]  <= watch_bank[w];
        earliest_act[w]   <= remaining(most_act[w]);
        earliest_rd[w]    <= remaining(most_rd[w]);
        earliest_wr[w]    <= remaining(most_wr[w]);
        earliest_pre[w]   <= remaining(most_pre[w]);
        earliest_refpb[w] <= remaining(most_refpb[w]);
      end
      earliest_prea  <= remaining(limit_far[LIMIT_PREA]);
      earliest_refab <= remaining(limit_far[LIMIT_REF]);
    end
  end

  assign earliest_mrs = earliest_refab;

  // --------------------------------------------------------------------------
  // Refresh interval
  // --------------------------------------------------------------------------
  // The interval counter goes negative while refreshes are owed, so a
  // postponed refresh is made up rather than lost.
  logic signed [17:0] refresh_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_left <= 18'sd0;
    end else if (clear || !refresh_enable) begin
      refresh_left <= $signed({2'b00, timing.trefi});
    end else begin
      logic signed [17:0] next_left;
      next_left = refresh_left - $signed(18'(advance));
      if (is_refab || is_refpb)
        next_left = next_left + $signed({2'b00, timing.trefi});
      if (next_left < -18'sd65536)
        next_left = -18'sd65536;
      refresh_left <= next_left;
    end
  end

  assign refresh_due = refresh_enable && (refresh_left <= 18'sd0);

endmodule

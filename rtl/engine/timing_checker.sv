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
  input  logic [1:0] slot_n_ahead [4],
  input  logic       clear,

  // The command that may be placed in this cycle, committed in the next
  input  op_t        next_op,
  input  logic [3:0] next_bank,

  input  logic       place_valid,
  input  op_t        place_op,
  input  logic [3:0] place_bank,
  input  logic signed [6:0] place_time,
  // The same time against the start of the window two after this one
  input  logic signed [7:0] place_ahead,
  // PREA holds every bank for tRP, so the open-bank mask is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] open_banks,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [3:0] watch_bank     [2],

  output logic [3:0] earliest_bank  [2],
  output logic [3:0] earliest_bank_next [2],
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

  logic [5:0] advance;
  time_t      now, now_next, origin, at;
  logic       epoch_turn;

  function automatic logic [5:0] window_tck(input logic [1:0] slots);
    return (slots == 2'd2) ? {tck_per_slot, 1'b0} : {1'b0, tck_per_slot};
  endfunction

  assign advance    = window_tck(slot_n);
  assign at         = now + time_t'(place_time);
  assign epoch_turn = now_next[EPOCH_BIT] != now[EPOCH_BIT];

  // tCK from the start of the next window to the start of the two and the
  // four windows after it
  logic [6:0] ahead_two;
  logic [7:0] ahead_four;

  assign ahead_two  = 7'(window_tck(slot_n_ahead[0])) + 7'(window_tck(slot_n_ahead[1]));
  assign ahead_four = 8'(ahead_two) + 8'(window_tck(slot_n_ahead[2])) + 8'(window_tck(slot_n_ahead[3]));

  // This cycle's window and the one after, registered from the look-ahead
  logic [5:0] advance_copy, second_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_copy  <= '0;
      second_window <= '0;
    end else begin
      advance_copy  <= window_tck(slot_n_ahead[0]);
      second_window <= window_tck(slot_n_ahead[2]);
    end
  end

  // The count steps by the registered size, as the channel limits and the
  // scheduler do, so all three take the window after a write of TCK_PER_SLOT
  // at the same length
  assign now_next = now + time_t'(advance_copy);

  // The origin of the next window serves the placement. The read pipeline
  // takes its entries against the origin four windows on, where its results
  // are used, and the tCK counter is never in front of a reading.
  //
  // A read origin is the tCK count less its offset, registered a cycle
  // ahead, plus the four windows registered a cycle before and the newest
  // window size. The slot timer shifts its window sizes by one every cycle,
  // so that sum equals the four windows after this one.
  time_t      read_origin, origin_rd, origin_wr, origin_rrd_l, origin_ccd_l, origin_faw;
  logic [7:0] four_windows;
  time_t      now_less [6];
  time_t      window_sum;

  assign window_sum = time_t'(four_windows) + time_t'(window_tck(slot_n_ahead[3]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now          <= '0;
      origin       <= '0;
      read_origin  <= '0;
      origin_rd    <= '0;
      origin_wr    <= '0;
      origin_rrd_l <= '0;
      origin_ccd_l <= '0;
      origin_faw   <= '0;
      four_windows <= '0;
      for (int i = 0; i < 6; i++)
        now_less[i] <= '0;
    end else begin
      time_t count_less;
      count_less = now + time_t'(advance_copy) - AHEAD;
      now          <= now_next;
      origin       <= now_next + time_t'(window_tck(slot_n_ahead[0])) - AHEAD;
      read_origin  <= now_less[0] + window_sum;
      origin_rd    <= now_less[1] + window_sum;
      origin_wr    <= now_less[2] + window_sum;
      origin_rrd_l <= now_less[3] + window_sum;
      origin_ccd_l <= now_less[4] + window_sum;
      origin_faw   <= now_less[5] + window_sum;
      four_windows <= ahead_four;
      now_less[0]  <= count_less;
      now_less[1]  <= count_less - time_t'(timing.trcd_rd);
      now_less[2]  <= count_less - time_t'(timing.trcd_wr);
      now_less[3]  <= count_less - time_t'(timing.trrd_l);
      now_less[4]  <= count_less - time_t'(timing.tccd_l);
      now_less[5]  <= count_less - time_t'(timing.tfaw);
    end
  end

  // synthesis translate_off
  // Registered look-ahead against the window sizes it stands for. The check
  // waits out reset and any change of the timing or the slot length, after
  // which the registered values are a cycle late.
  time_t      direct_origin [6];
  logic [1:0] ahead_settled;
  timing_t    timing_seen;
  logic [4:0] tck_seen;
  logic       ahead_steady;

  assign ahead_steady = ahead_settled == 2'd3 && timing == timing_seen && tck_per_slot == tck_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_settled <= '0;
      timing_seen   <= '0;
      tck_seen      <= '0;
    end else begin
      time_t far;
      far = now_next + time_t'(ahead_four) - AHEAD;
      direct_origin[0] <= far;
      direct_origin[1] <= far - time_t'(timing.trcd_rd);
      direct_origin[2] <= far - time_t'(timing.trcd_wr);
      direct_origin[3] <= far - time_t'(timing.trrd_l);
      direct_origin[4] <= far - time_t'(timing.tccd_l);
      direct_origin[5] <= far - time_t'(timing.tfaw);
      timing_seen      <= timing;
      tck_seen         <= tck_per_slot;
      if (timing != timing_seen || tck_per_slot != tck_seen)
        ahead_settled <= '0;
      else if (ahead_settled != 2'd3)
        ahead_settled <= ahead_settled + 2'd1;
      if (ahead_steady) begin
        if ({read_origin, origin_rd, origin_wr, origin_rrd_l, origin_ccd_l, origin_faw}
            != {direct_origin[0], direct_origin[1], direct_origin[2], direct_origin[3],
                direct_origin[4], direct_origin[5]})
          $error("timing_checker: read origin differs from the sum of the windows ahead");
        if (advance_copy != advance || second_window != window_tck(slot_n_ahead[1]))
          $error("timing_checker: registered window size differs from the slot timer");
      end
    end
  end
  // synthesis translate_on

  function automatic reading_t reading(input time_t value, input time_t base, input logic live);
    reading_t r;
    r.value = value - base;
    r.dead  = !live || r.value[TIME_BITS-1];
    return r;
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
  // Derived spans are registered. The timing registers are written only
  // while the channel is idle, so they are a cycle late at most once.
  param_t pre_hold, rtw;
  time_t  write_recovery, wtr_l, wtr_s;
  time_t  act_same_bank, act_same_group, rd_after_rd, rd_after_wr, wr_after_rd, wr_after_wr;

  function automatic time_t larger(input time_t a, input time_t b);
    return (a > b) ? a : b;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_hold       <= '0;
      rtw            <= '0;
      write_recovery <= '0;
      wtr_l          <= '0;
      wtr_s          <= '0;
      act_same_bank  <= '0;
      act_same_group <= '0;
      rd_after_rd    <= '0;
      rd_after_wr    <= '0;
      wr_after_rd    <= '0;
      wr_after_wr    <= '0;
    end else begin
      param_t trc_less_trp;
      time_t  write_end, write_to_read;
      trc_less_trp   = (timing.trc > timing.trp) ? timing.trc - timing.trp : '0;
      write_end      = time_t'(timing.write_latency) + time_t'(BURST_TCK);
      write_to_read  = write_end + time_t'(timing.twtr_s);
      pre_hold       <= (timing.tras > trc_less_trp) ? timing.tras : trc_less_trp;
      rtw            <= (timing.trtw > timing.tccd_s) ? timing.trtw : timing.tccd_s;
      write_recovery <= write_end + time_t'(timing.twr);
      wtr_l          <= write_end + time_t'(timing.twtr_l);
      // tCCD_S holds from WR to RD as well, and binds only when it exceeds
      // WRITE_LATENCY + 4 + tWTR_S
      wtr_s          <= larger(write_to_read, time_t'(timing.tccd_s));
      act_same_group <= larger(time_t'(timing.trrd_l), time_t'(timing.trrd_s));
      act_same_bank  <= larger(time_t'(timing.trc), larger(time_t'(timing.trrd_l), time_t'(timing.trrd_s)));
      rd_after_rd    <= larger(time_t'(timing.tccd_l), time_t'(timing.tccd_s));
      rd_after_wr    <= larger(wtr_l, wtr_s);
      wr_after_rd    <= larger(time_t'(timing.tccd_l), time_t'(rtw));
      wr_after_wr    <= larger(time_t'(timing.tccd_l), time_t'(timing.tccd_s));
    end
  end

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
  //   read   RD limit                        tCCD_S, tWTR_S with tCCD_S, tMRD
  //   write  WR limit                        read to write, tCCD_S, tMRD
  time_t span_bank, span_close, span_short, span_read, span_write;

  // The spans are taken for the offered command, and its ends and readings
  // are formed up to the placement time in the cycle before its commit
  always_comb begin
    span_bank  = '0;
    span_close = '0;
    span_short = '0;
    span_read  = '0;
    span_write = '0;
    case (next_op)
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
  time_t end_base_bank, end_base_close, end_base_short;
  time_t reading_base_bank, reading_base_close, reading_base_short, reading_base_read, reading_base_write;

  // The channel limits take the span plus 4096, because a limit's reading
  // against the next window and the new reading differ by that sum less the
  // limit, plus the placement time
  time_t ahead_bank, ahead_close, ahead_short, ahead_read, ahead_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_bank  <= '0;
      ahead_close <= '0;
      ahead_short <= '0;
      ahead_read  <= '0;
      ahead_write <= '0;
    end else begin
      ahead_bank  <= span_bank + AHEAD;
      ahead_close <= span_close + AHEAD;
      ahead_short <= span_short + AHEAD;
      ahead_read  <= span_read + AHEAD;
      ahead_write <= span_write + AHEAD;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_base_bank      <= '0;
      end_base_close     <= '0;
      end_base_short     <= '0;
      reading_base_bank  <= '0;
      reading_base_close <= '0;
      reading_base_short <= '0;
      reading_base_read  <= '0;
      reading_base_write <= '0;
    end else begin
      time_t next_reading;
      // The commit cycle's time and window
      next_reading = AHEAD - time_t'(window_tck(slot_n_ahead[0]));
      end_base_bank      <= now_next + span_bank;
      end_base_close     <= now_next + span_close;
      end_base_short     <= now_next + span_short;
      reading_base_bank  <= next_reading + span_bank;
      reading_base_close <= next_reading + span_close;
      reading_base_short <= next_reading + span_short;
      reading_base_read  <= next_reading + span_read;
      reading_base_write <= next_reading + span_write;
    end
  end

  assign end_bank      = end_base_bank + time_t'(place_time);
  assign end_close     = end_base_close + time_t'(place_time);
  assign end_short     = end_base_short + time_t'(place_time);
  assign reading_bank  = reading_base_bank + time_t'(place_time);
  assign reading_close = reading_base_close + time_t'(place_time);
  assign reading_short = reading_base_short + time_t'(place_time);
  assign reading_read  = reading_base_read + time_t'(place_time);
  assign reading_write = reading_base_write + time_t'(place_time);

  // --------------------------------------------------------------------------
  // Per-bank limits
  // --------------------------------------------------------------------------
  // Three LUT RAMs of 16 times: ACT_END (next ACT or REFpb), ACT_TIME (last
  // ACT) and PRE_END (next PRE). Every command to a bank rewrites all three,
  // so one pair of epoch bits tells whether the bank's entries are recent
  // enough to be read. A command other than ACT writes the ACT floor as the
  // ACT time when the old one has expired or lies before the floor, and the
  // floor reads as passed for any tRCD.
  time_t act_end_ram [NUM_BANKS];
  time_t act_time_ram [NUM_BANKS];
  time_t pre_end_ram [NUM_BANKS];

  logic [NUM_BANKS-1:0] bank_this_epoch, bank_last_epoch, bank_live;

  assign bank_live = bank_this_epoch | bank_last_epoch;

  // The entries of the offered bank are read in the cycle before its commit
  // and written back in the cycle after it. Placements are at least three
  // cycles apart, so no write lies between the read and the commit.
  time_t offer_act_end, offer_act_time, offer_pre_end;
  logic  offer_live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_act_end  <= '0;
      offer_act_time <= '0;
      offer_pre_end  <= '0;
      offer_live     <= 1'b0;
    end else begin
      offer_act_end  <= act_end_ram[next_bank];
      offer_act_time <= act_time_ram[next_bank];
      offer_pre_end  <= pre_end_ram[next_bank];
      offer_live     <= !clear && (epoch_turn ? bank_this_epoch[next_bank] : bank_live[next_bank]);
    end
  end

  // A live end and a new one both read below 8192 against the origin, so
  // the new one is later when their difference is positive. The difference
  // less one is formed from flops, and only the placement time is added in
  // the commit cycle.
  time_t    act_floor, act_time_age, act_end_margin, pre_end_margin, act_end_lead, pre_end_lead;
  reading_t act_end_now, pre_end_now;
  time_t    act_end_write, act_time_write, pre_end_write;

  assign act_end_margin = end_base_bank + ~offer_act_end;
  assign pre_end_margin = end_base_close + ~offer_pre_end;

  always_comb begin
    act_end_now   = reading(offer_act_end, origin, offer_live);
    pre_end_now   = reading(offer_pre_end, origin, offer_live);
    act_end_lead  = act_end_margin + time_t'(place_time);
    pre_end_lead  = pre_end_margin + time_t'(place_time);
    act_end_write = (act_end_now.dead || !act_end_lead[TIME_BITS-1]) ? end_bank : offer_act_end;
    pre_end_write = (pre_end_now.dead || !pre_end_lead[TIME_BITS-1]) ? end_close : offer_pre_end;
    // An ACT time kept by the rewrite of a busy bank would otherwise age
    // past its epoch bound and wrap into the window, so one older than 2048
    // tCK before this window is moved up to that floor. Every tRCD (at most
    // 1,023) has passed there, and floors of one bank's life lie less than
    // 8192 tCK apart, so the age compare never wraps either.
    act_floor      = {now[TIME_BITS-1:11] - 3'd1, now[10:0]};
    act_time_age   = offer_act_time - act_floor;
    act_time_write = is_act ? at : ((offer_live && !act_time_age[TIME_BITS-1]) ? offer_act_time : act_floor);
  end

  // Write a cycle after the commit
  logic       write_valid;
  logic [3:0] write_bank;
  time_t      write_act_end, write_act_time, write_pre_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid    <= 1'b0;
      write_bank     <= '0;
      write_act_end  <= '0;
      write_act_time <= '0;
      write_pre_end  <= '0;
    end else begin
      write_valid    <= is_banked;
      write_bank     <= place_bank;
      write_act_end  <= act_end_write;
      write_act_time <= act_time_write;
      write_pre_end  <= pre_end_write;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      act_end_ram[write_bank]  <= write_act_end;
      act_time_ram[write_bank] <= write_act_time;
      pre_end_ram[write_bank]  <= write_pre_end;
    end
  end

  // The first stage reads a bank in the cycle of its write from the write
  // registers
  time_t watched_act_end [2], watched_act_time [2], watched_pre_end [2];

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      logic hit;
      hit = write_valid && (watch_bank[w] == write_bank);
      watched_act_end[w]  = hit ? write_act_end : act_end_ram[watch_bank[w]];
      watched_act_time[w] = hit ? write_act_time : act_time_ram[watch_bank[w]];
      watched_pre_end[w]  = hit ? write_pre_end : pre_end_ram[watch_bank[w]];
    end
  end

  // synthesis translate_off
  // The later-end choice against the readings it stands for
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
    end else if (is_banked
                 && (act_end_write != ((act_end_now.dead || reading_bank > act_end_now.value) ? end_bank : offer_act_end)
                     || pre_end_write != ((pre_end_now.dead || reading_close > pre_end_now.value) ? end_close : offer_pre_end)))
      $error("timing_checker: later end chosen from the difference differs from the readings");

  // Per-bank entries as written at once in the commit cycle
  time_t shadow_act_end [NUM_BANKS], shadow_act_time [NUM_BANKS], shadow_pre_end [NUM_BANKS];

  always_ff @(posedge clk)
    if (is_banked) begin
      shadow_act_end[place_bank]  <= act_end_write;
      shadow_act_time[place_bank] <= act_time_write;
      shadow_pre_end[place_bank]  <= pre_end_write;
    end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      if (placing
          && (offer_live != bank_live[place_bank]
              || (bank_live[place_bank]
                  && {offer_act_end, offer_act_time, offer_pre_end}
                     != {shadow_act_end[place_bank], shadow_act_time[place_bank], shadow_pre_end[place_bank]})))
        $error("timing_checker: entries read at the offer differ from those at the commit");
      for (int w = 0; w < 2; w++)
        if (bank_live[watch_bank[w]]
            && {watched_act_end[w], watched_act_time[w], watched_pre_end[w]}
               != {shadow_act_end[watch_bank[w]], shadow_act_time[watch_bank[w]],
                   shadow_pre_end[watch_bank[w]]})
          $error("timing_checker: watched bank misses its delayed write");
    end
  end
  // synthesis translate_on

  // A bank command in the cycle of an epoch turn counts in the epoch that
  // ends, so a bank dies less than 8192 tCK after the window of its last
  // command.
  logic [NUM_BANKS-1:0] bank_placed;

  assign bank_placed = is_banked ? NUM_BANKS'(1) << place_bank : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_this_epoch <= '0;
      bank_last_epoch <= '0;
    end else if (clear) begin
      bank_this_epoch <= '0;
      bank_last_epoch <= '0;
    end else if (epoch_turn) begin
      bank_last_epoch <= bank_this_epoch | bank_placed;
      bank_this_epoch <= '0;
    end else begin
      bank_this_epoch <= bank_this_epoch | bank_placed;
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
  time_t                 limit_ahead   [NUM_LIMITS];
  logic [NUM_LIMITS-1:0] limit_later;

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

    limit_ahead[LIMIT_ACT]  = ahead_short;
    limit_ahead[LIMIT_RD]   = ahead_read;
    limit_ahead[LIMIT_WR]   = ahead_write;
    limit_ahead[LIMIT_PRE]  = ahead_bank;
    limit_ahead[LIMIT_REF]  = ahead_bank;
    limit_ahead[LIMIT_PREA] = ahead_close;

    for (int i = 0; i < NUM_LIMITS; i++) begin
      time_t lead;
      limit_now[i]   = reading(limit[i], time_t'(advance_copy), limit_live[i]);
      lead           = (limit_ahead[i] + ~limit[i]) + time_t'(place_time);
      limit_later[i] = !lead[TIME_BITS-1];
    end
  end

  // synthesis translate_off
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
    end else begin
      for (int i = 0; i < NUM_LIMITS; i++) begin
        reading_t current;
        current = limit_now[i];
        if (placing && !current.dead && limit_later[i] != (limit_reading[i] > current.value))
          $error("timing_checker: later limit chosen from the difference differs from the readings");
      end
    end
  // synthesis translate_on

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
        if (limit_load[i] && (current.dead || limit_later[i])) begin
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
  // Watched banks, first stage
  // --------------------------------------------------------------------------
  // The watched banks come from scheduler flops and are read in the cycle
  // they are given, against the window four on, which is where the results
  // are used. Each entry leaves as its remaining tCK, so the later stages
  // compare 11-bit values only.
  typedef enum logic [2:0] {
    ENTRY_ACT_END,
    ENTRY_PRE_END,
    ENTRY_RCD_RD,
    ENTRY_RCD_WR,
    ENTRY_ACT_GROUP,
    ENTRY_COL_GROUP,
    ENTRY_RD_GROUP
  } entry_t;

  localparam int NUM_ENTRIES = 7;

  remain_t    entry_q   [2][NUM_ENTRIES];
  remain_t    channel_q [NUM_LIMITS];
  remain_t    four_act_q, four_act_next_q;
  logic [3:0] bank_q    [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int w = 0; w < 2; w++) begin
        bank_q[w] <= '0;
        for (int e = 0; e < NUM_ENTRIES; e++)
          entry_q[w][e] <= '0;
      end
      for (int i = 0; i < NUM_LIMITS; i++)
        channel_q[i] <= '0;
      four_act_q      <= '0;
      four_act_next_q <= '0;
    end else begin
      for (int w = 0; w < 2; w++) begin
        logic [3:0] bank;
        logic [1:0] group;
        logic       live, act_live, col_live;

        bank     = watch_bank[w];
        group    = bank[3:2];
        live     = bank_live[bank] && !clear;
        act_live = (act_group_this[group] || act_group_last[group]) && !clear;
        col_live = (col_group_this[group] || col_group_last[group]) && !clear;

        bank_q[w] <= bank;
        entry_q[w][ENTRY_ACT_END]   <= remaining(reading(watched_act_end[w], read_origin, live));
        entry_q[w][ENTRY_PRE_END]   <= remaining(reading(watched_pre_end[w], read_origin, live));
        entry_q[w][ENTRY_RCD_RD]    <= remaining(reading(watched_act_time[w], origin_rd, live));
        entry_q[w][ENTRY_RCD_WR]    <= remaining(reading(watched_act_time[w], origin_wr, live));
        entry_q[w][ENTRY_ACT_GROUP] <= remaining(reading(act_group_ram[group], origin_rrd_l, act_live));
        entry_q[w][ENTRY_COL_GROUP] <= remaining(reading(col_group_ram[group], origin_ccd_l, col_live));
        entry_q[w][ENTRY_RD_GROUP]  <= remaining(reading(rd_group_ram[group], read_origin, col_live));
      end
      for (int i = 0; i < NUM_LIMITS; i++)
        channel_q[i] <= remaining(reading(limit[i], time_t'(four_windows), limit_live[i] && !clear));
      // A placed ACT moves the four-ACT window on by one, so both are kept
      four_act_q      <= remaining(reading(act_history[3], origin_faw,
                                           (act_history_this[3] || act_history_last[3]) && !clear));
      four_act_next_q <= remaining(reading(act_history[2], origin_faw,
                                           (act_history_this[2] || act_history_last[2]) && !clear));
    end
  end

  // --------------------------------------------------------------------------
  // Watched banks, second stage
  // --------------------------------------------------------------------------
  function automatic remain_t most(input remain_t a, input remain_t b);
    return (a > b) ? a : b;
  endfunction

  remain_t    stored_act [2], stored_act_moved [2], stored_rd [2], stored_wr [2];
  remain_t    stored_pre [2], stored_refpb [2], stored_prea, stored_refab;
  logic [3:0] bank_qq [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int w = 0; w < 2; w++) begin
        bank_qq[w]          <= '0;
        stored_act[w]       <= '0;
        stored_act_moved[w] <= '0;
        stored_rd[w]        <= '0;
        stored_wr[w]        <= '0;
        stored_pre[w]       <= '0;
        stored_refpb[w]     <= '0;
      end
      stored_prea  <= '0;
      stored_refab <= '0;
    end else begin
      for (int w = 0; w < 2; w++) begin
        remain_t act_bank, act_limit, act_limit_moved;
        act_bank        = most(entry_q[w][ENTRY_ACT_END], entry_q[w][ENTRY_ACT_GROUP]);
        act_limit       = most(channel_q[LIMIT_ACT], four_act_q);
        act_limit_moved = most(channel_q[LIMIT_ACT], four_act_next_q);

        bank_qq[w]          <= bank_q[w];
        stored_act[w]       <= clear ? '0 : most(act_bank, act_limit);
        stored_act_moved[w] <= clear ? '0 : most(act_bank, act_limit_moved);
        stored_rd[w]        <= clear ? '0 : most(most(entry_q[w][ENTRY_RCD_RD], entry_q[w][ENTRY_RD_GROUP]),
                                                 channel_q[LIMIT_RD]);
        stored_wr[w]        <= clear ? '0 : most(most(entry_q[w][ENTRY_RCD_WR], entry_q[w][ENTRY_COL_GROUP]),
                                                 channel_q[LIMIT_WR]);
        stored_pre[w]       <= clear ? '0 : most(entry_q[w][ENTRY_PRE_END], channel_q[LIMIT_PRE]);
        stored_refpb[w]     <= clear ? '0 : most(entry_q[w][ENTRY_ACT_END], channel_q[LIMIT_REF]);
      end
      stored_prea  <= clear ? '0 : channel_q[LIMIT_PREA];
      stored_refab <= clear ? '0 : channel_q[LIMIT_REF];
    end
  end

  // --------------------------------------------------------------------------
  // Placements not yet in the stored results
  // --------------------------------------------------------------------------
  // A placement is written in its commit cycle and first read by the first
  // stage one cycle later, so the stored results miss it for three cycles.
  // In those cycles it is applied from its spans. Its spans are chosen in
  // the cycle before its commit, from the command the scheduler offers and
  // the relation of its bank to each bank in the second stage. Placements
  // are at least three cycles apart, so one is pending at a time.
  typedef struct packed {
    time_t same_bank;
    time_t same_group;
    time_t other;
  } spans_t;

  typedef struct packed {
    spans_t act;
    spans_t rd;
    spans_t wr;
    spans_t pre;
    time_t  refresh;
    time_t  prea;
  } op_spans_t;

  // Concatenations rather than assignment patterns, which Icarus rejects
  function automatic spans_t by_relation(input time_t bank, input time_t group, input time_t other);
    return {bank, group, other};
  endfunction

  function automatic spans_t all_banks(input time_t span);
    return {span, span, span};
  endfunction

  function automatic spans_t own_bank(input time_t span);
    return {span, time_t'(0), time_t'(0)};
  endfunction

  op_spans_t offered;

  always_comb begin
    offered = '0;
    case (next_op)
      OP_ACT: begin
        offered.act     = by_relation(act_same_bank, act_same_group, time_t'(timing.trrd_s));
        offered.rd      = own_bank(time_t'(timing.trcd_rd));
        offered.wr      = own_bank(time_t'(timing.trcd_wr));
        offered.pre     = own_bank(time_t'(pre_hold));
        offered.refresh = time_t'(timing.trc);
        offered.prea    = time_t'(pre_hold);
      end
      OP_RD: begin
        offered.rd      = by_relation(rd_after_rd, rd_after_rd, time_t'(timing.tccd_s));
        offered.wr      = by_relation(wr_after_rd, wr_after_rd, time_t'(rtw));
        offered.pre     = own_bank(time_t'(timing.trtp));
        offered.prea    = time_t'(timing.trtp);
      end
      OP_WR: begin
        offered.rd      = by_relation(rd_after_wr, rd_after_wr, wtr_s);
        offered.wr      = by_relation(wr_after_wr, wr_after_wr, time_t'(timing.tccd_s));
        offered.pre     = own_bank(write_recovery);
        offered.prea    = write_recovery;
      end
      OP_PRE: begin
        offered.act     = own_bank(time_t'(timing.trp));
        offered.refresh = time_t'(timing.trp);
      end
      OP_PREA: begin
        offered.act     = all_banks(time_t'(timing.trp));
        offered.refresh = time_t'(timing.trp);
      end
      OP_REFAB: begin
        offered.act     = all_banks(time_t'(timing.trfc_ab));
        offered.refresh = time_t'(timing.trfc_ab);
      end
      OP_REFPB: begin
        offered.act     = own_bank(time_t'(timing.trfc_pb));
        offered.refresh = time_t'(timing.trfc_pb);
      end
      OP_MRS: begin
        offered.act     = all_banks(time_t'(timing.tmrd));
        offered.rd      = all_banks(time_t'(timing.tmrd));
        offered.wr      = all_banks(time_t'(timing.tmrd));
        offered.pre     = all_banks(time_t'(timing.tmrd));
        offered.refresh = time_t'(timing.tmrd);
        offered.prea    = time_t'(timing.tmrd);
      end
      default: ;
    endcase
  end

  // The span that a placement on one bank sets for a watched bank
  function automatic time_t span_for(input spans_t spans, input logic [3:0] target,
                                     input logic [3:0] bank);
    if (target == bank)
      return spans.same_bank;
    if (target[3:2] == bank[3:2])
      return spans.same_group;
    return spans.other;
  endfunction

  function automatic time_t span_by(input spans_t spans, input logic same_bank, input logic same_group);
    if (same_bank)
      return spans.same_bank;
    if (same_group)
      return spans.same_group;
    return spans.other;
  endfunction

  // Spans of the offered command against the banks in the second stage,
  // which are the result's banks in the commit cycle
  time_t      offered_act_span [2], offered_rd_span [2], offered_wr_span [2], offered_pre_span [2];
  time_t      offered_refresh, offered_prea;
  logic       offered_act;
  op_spans_t  offered_spans_q, held_spans;
  logic [3:0] held_bank;
  logic       held_act;
  logic [1:0] held_age;
  time_t      held_time;
  logic [1:0] place_same_bank, place_same_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int w = 0; w < 2; w++) begin
        offered_act_span[w] <= '0;
        offered_rd_span[w]  <= '0;
        offered_wr_span[w]  <= '0;
        offered_pre_span[w] <= '0;
      end
      offered_refresh <= '0;
      offered_prea    <= '0;
      offered_act     <= 1'b0;
      offered_spans_q <= '0;
      place_same_bank  <= '0;
      place_same_group <= '0;
    end else begin
      for (int w = 0; w < 2; w++) begin
        offered_act_span[w] <= span_for(offered.act, next_bank, bank_q[w]);
        offered_rd_span[w]  <= span_for(offered.rd, next_bank, bank_q[w]);
        offered_wr_span[w]  <= span_for(offered.wr, next_bank, bank_q[w]);
        offered_pre_span[w] <= span_for(offered.pre, next_bank, bank_q[w]);
      end
      offered_refresh <= offered.refresh;
      offered_prea    <= offered.prea;
      offered_act     <= (next_op == OP_ACT);
      offered_spans_q <= offered;
      // The offered bank against the banks that enter the second stage
      for (int w = 0; w < 2; w++) begin
        place_same_bank[w]  <= (next_bank == watch_bank[w]);
        place_same_group[w] <= (next_bank[3:2] == watch_bank[w][3:2]);
      end
    end
  end

  // A span is clamped to what the results can show
  function automatic remain_t clamp(input time_t value);
    if (value[TIME_BITS-1])
      return '0;
    return (value >= time_t'(2048)) ? '1 : value[10:0];
  endfunction

  remain_t fresh_act [2], fresh_rd [2], fresh_wr [2], fresh_pre [2], fresh_refpb [2];
  remain_t fresh_prea, fresh_refab;

  always_comb begin
    time_t placed_at;
    placed_at = time_t'(place_ahead);
    for (int w = 0; w < 2; w++) begin
      fresh_act[w]   = clamp(placed_at + offered_act_span[w]);
      fresh_rd[w]    = clamp(placed_at + offered_rd_span[w]);
      fresh_wr[w]    = clamp(placed_at + offered_wr_span[w]);
      fresh_pre[w]   = clamp(placed_at + offered_pre_span[w]);
      fresh_refpb[w] = clamp(placed_at + offered_refresh);
    end
    fresh_prea  = clamp(placed_at + offered_prea);
    fresh_refab = clamp(placed_at + offered_refresh);
  end

  // A placement after its commit cycle, against the window of the next
  // cycle's results and the banks then in the second stage. The clear is
  // kept out of the selects, because it drops every held placement anyway
  // and its fan-out is large.
  remain_t held_act_q [2], held_rd_q [2], held_wr_q [2], held_pre_q [2], held_refpb_q [2];
  remain_t held_prea_q, held_refab_q;
  logic    held_valid, held_moved;

  // The held time is kept against the next cycle's window, and the bank
  // relations are registered from the banks of the cycle before
  logic [1:0] held_same_bank, held_same_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_spans <= '0;
      held_bank  <= '0;
      held_act   <= 1'b0;
      held_age   <= '0;
      held_time  <= '0;
      held_valid <= 1'b0;
      held_same_bank  <= '1;
      held_same_group <= '1;
      held_moved <= 1'b0;
      for (int w = 0; w < 2; w++) begin
        held_act_q[w]   <= '0;
        held_rd_q[w]    <= '0;
        held_wr_q[w]    <= '0;
        held_pre_q[w]   <= '0;
        held_refpb_q[w] <= '0;
      end
      held_prea_q  <= '0;
      held_refab_q <= '0;
    end else begin
      op_spans_t  spans;
      logic [3:0] bank;
      time_t      moment;

      logic [1:0] same_bank, same_group;

      if (place_valid) begin
        spans      = offered_spans_q;
        bank       = place_bank;
        moment     = time_t'(place_ahead) - time_t'(second_window);
        same_bank  = place_same_bank;
        same_group = place_same_group;
      end else begin
        spans      = held_spans;
        bank       = held_bank;
        moment     = held_time;
        same_bank  = held_same_bank;
        same_group = held_same_group;
      end

      held_spans <= spans;
      held_bank  <= bank;
      held_time  <= moment - time_t'(window_tck(slot_n_ahead[2]));
      for (int w = 0; w < 2; w++) begin
        held_same_bank[w]  <= (bank == watch_bank[w]);
        held_same_group[w] <= (bank[3:2] == watch_bank[w][3:2]);
      end
      held_act   <= place_valid ? (place_op == OP_ACT) : held_act;
      held_age   <= clear ? 2'd0 : (placing ? 2'd2 : ((held_age != 2'd0) ? held_age - 2'd1 : 2'd0));
      held_valid <= !clear && (placing || held_age > 2'd1);
      held_moved <= place_valid ? (place_op == OP_ACT) : held_act;
      for (int w = 0; w < 2; w++) begin
        held_act_q[w]   <= clamp(moment + span_by(spans.act, same_bank[w], same_group[w]));
        held_rd_q[w]    <= clamp(moment + span_by(spans.rd, same_bank[w], same_group[w]));
        held_wr_q[w]    <= clamp(moment + span_by(spans.wr, same_bank[w], same_group[w]));
        held_pre_q[w]   <= clamp(moment + span_by(spans.pre, same_bank[w], same_group[w]));
        held_refpb_q[w] <= clamp(moment + spans.refresh);
      end
      held_prea_q  <= clamp(moment + spans.prea);
      held_refab_q <= clamp(moment + spans.refresh);
    end
  end

  // synthesis translate_off
  // Registered bank relations and held time against the values they stand for
  time_t held_moment;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_moment <= '0;
    end else begin
      held_moment <= place_valid ? time_t'(place_ahead) - time_t'(second_window)
                                 : held_moment - time_t'(second_window);
      for (int w = 0; w < 2; w++) begin
        if (placing && (place_same_bank[w] != (place_bank == bank_q[w])
                        || place_same_group[w] != (place_bank[3:2] == bank_q[w][3:2])))
          $error("timing_checker: registered relation of the placed bank is wrong");
        if (held_same_bank[w] != (held_bank == bank_q[w])
            || held_same_group[w] != (held_bank[3:2] == bank_q[w][3:2]))
          $error("timing_checker: registered relation of the held bank is wrong");
      end
      if (held_valid && !place_valid && ahead_steady
          && held_time != held_moment - time_t'(second_window))
        $error("timing_checker: held time differs from the placement time");
    end
  end
  // synthesis translate_on

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  assign earliest_bank_next = bank_qq;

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
        remain_t act;
        act = (place_valid ? offered_act : (held_valid && held_moved)) ? stored_act_moved[w] : stored_act[w];
        earliest_bank[w] <= bank_qq[w];
        if (place_valid) begin
          earliest_act[w]   <= most(act, fresh_act[w]);
          earliest_rd[w]    <= most(stored_rd[w], fresh_rd[w]);
          earliest_wr[w]    <= most(stored_wr[w], fresh_wr[w]);
          earliest_pre[w]   <= most(stored_pre[w], fresh_pre[w]);
          earliest_refpb[w] <= most(stored_refpb[w], fresh_refpb[w]);
        end else if (held_valid) begin
          earliest_act[w]   <= most(act, held_act_q[w]);
          earliest_rd[w]    <= most(stored_rd[w], held_rd_q[w]);
          earliest_wr[w]    <= most(stored_wr[w], held_wr_q[w]);
          earliest_pre[w]   <= most(stored_pre[w], held_pre_q[w]);
          earliest_refpb[w] <= most(stored_refpb[w], held_refpb_q[w]);
        end else begin
          earliest_act[w]   <= act;
          earliest_rd[w]    <= stored_rd[w];
          earliest_wr[w]    <= stored_wr[w];
          earliest_pre[w]   <= stored_pre[w];
          earliest_refpb[w] <= stored_refpb[w];
        end
      end
      if (place_valid) begin
        earliest_prea  <= most(stored_prea, fresh_prea);
        earliest_refab <= most(stored_refab, fresh_refab);
      end else if (held_valid) begin
        earliest_prea  <= most(stored_prea, held_prea_q);
        earliest_refab <= most(stored_refab, held_refab_q);
      end else begin
        earliest_prea  <= stored_prea;
        earliest_refab <= stored_refab;
      end
    end
  end

  assign earliest_mrs = earliest_refab;

  // synthesis translate_off
  logic [1:0] placed_recently;
  op_t        offered_op;
  logic [3:0] offered_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      placed_recently <= '0;
      offered_op      <= OP_NOP;
      offered_bank    <= '0;
    end else begin
      offered_op      <= next_op;
      offered_bank    <= next_bank;
      placed_recently <= {placed_recently[0], placing};
      if (placing && placed_recently != 2'b00)
        $error("timing_checker: placements less than three cycles apart");
      if (placing && (place_op != offered_op || place_bank != offered_bank))
        $error("timing_checker: placed command was not offered in the cycle before");
    end
  end
  // synthesis translate_on

  // --------------------------------------------------------------------------
  // Refresh interval
  // --------------------------------------------------------------------------
  // The interval counter goes negative while refreshes are owed, so a
  // postponed refresh is made up rather than lost.
  logic signed [17:0] refresh_left;

  // The step of this cycle without and with a refresh, registered a cycle ahead
  logic signed [17:0] refresh_step, refresh_credit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_step   <= 18'sd0;
      refresh_credit <= 18'sd0;
    end else begin
      refresh_step   <= -$signed(18'(window_tck(slot_n_ahead[0])));
      refresh_credit <= $signed({2'b00, timing.trefi}) - $signed(18'(window_tck(slot_n_ahead[0])));
    end
  end

  // synthesis translate_off
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
    end else if (ahead_steady
        && (refresh_step != -$signed(18'(advance))
            || refresh_credit != $signed({2'b00, timing.trefi}) - $signed(18'(advance))))
      $error("timing_checker: registered refresh step differs from the window");
  // synthesis translate_on

  // The sign of the count is registered with it, because refresh_due feeds
  // the scheduler's step choice. The clear is kept out of the step select,
  // because it reloads the count anyway.
  logic refresh_owed, refreshing;

  assign refreshing = place_valid && (place_op == OP_REFAB || place_op == OP_REFPB);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_left <= 18'sd0;
      refresh_owed <= 1'b1;
    end else if (clear || !refresh_enable) begin
      refresh_left <= $signed({2'b00, timing.trefi});
      refresh_owed <= (timing.trefi == '0);
    end else begin
      logic signed [17:0] next_left;
      next_left = refresh_left + (refreshing ? refresh_credit : refresh_step);
      if (next_left < -18'sd65536)
        next_left = -18'sd65536;
      refresh_left <= next_left;
      refresh_owed <= (next_left <= 18'sd0);
    end
  end

  assign refresh_due = refresh_enable && refresh_owed;

  // synthesis translate_off
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
    end else if (refresh_owed != (refresh_left <= 18'sd0))
      $error("timing_checker: registered refresh sign differs from the count");
  // synthesis translate_on

endmodule

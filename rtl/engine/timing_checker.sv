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
  input  logic       clear,

  input  logic       place_valid,
  input  op_t        place_op,
  input  logic [3:0] place_bank,
  input  logic signed [6:0] place_time,
  input  logic [15:0] open_banks,

  input  logic [3:0] watch_bank     [2],

  output logic [3:0] earliest_bank  [2],
  output logic       earliest_fresh,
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
  // Helpers
  // --------------------------------------------------------------------------
  logic [5:0] advance;

  assign advance = (slot_n == 2'd2) ? {tck_per_slot, 1'b0} : {1'b0, tck_per_slot};

  function automatic remain_t count_down(input remain_t value, input logic [5:0] step);
    logic [REMAIN_BITS:0] difference;
    difference = {1'b0, value} - (REMAIN_BITS+1)'(step);
    return difference[REMAIN_BITS] ? '0 : difference[REMAIN_BITS-1:0];
  endfunction

  function automatic remain_t reduce(input remain_t value, input param_t amount);
    logic [REMAIN_BITS:0] difference;
    difference = {1'b0, value} - (REMAIN_BITS+1)'(amount);
    return difference[REMAIN_BITS] ? '0 : difference[REMAIN_BITS-1:0];
  endfunction

  function automatic remain_t bigger(input remain_t a, input remain_t b);
    return (a > b) ? a : b;
  endfunction

  function automatic param_t larger(input param_t a, input param_t b);
    return (a > b) ? a : b;
  endfunction

  // Constraint from the placed command, relative to the next window. The
  // command's time is given from the start of this window and is negative,
  // because a placement reaches the checker one cycle after its window.
  function automatic remain_t after(input logic [REMAIN_BITS:0] span);
    logic [REMAIN_BITS+1:0] total;
    total = {1'b0, span} + (REMAIN_BITS+2)'(place_time) - (REMAIN_BITS+2)'(advance);
    if (total[REMAIN_BITS+1])
      return '0;
    if (total[REMAIN_BITS])
      return '1;
    return total[REMAIN_BITS-1:0];
  endfunction

  function automatic logic [REMAIN_BITS:0] widen(input param_t value);
    return (REMAIN_BITS+1)'(value);
  endfunction

  // --------------------------------------------------------------------------
  // Spans from a placed command
  // --------------------------------------------------------------------------
  // A PRE is held until tRC - tRP after its bank's ACT as well as tRAS, so
  // that the tRP that follows always covers tRC. Every countdown but three is
  // then simply loaded, because the newest command sets its latest limit.
  param_t               trcd_most, trc_less_trp;
  logic [REMAIN_BITS:0] write_end;

  assign trcd_most    = larger(timing.trcd_rd, timing.trcd_wr);
  assign trc_less_trp = (timing.trc > timing.trp) ? timing.trc - timing.trp : '0;
  assign write_end    = widen(timing.write_latency) + (REMAIN_BITS+1)'(BURST_TCK);

  remain_t after_trc, after_trcd, after_pre_hold, after_trrd_l, after_trrd_s, after_tfaw;
  remain_t after_trtp, after_tccd_l, after_tccd_s, after_trtw, after_twr, after_twtr_l;
  remain_t after_twtr_s, after_trp, after_trfc_ab, after_trfc_pb, after_tmrd;

  assign after_trc      = after(widen(timing.trc));
  assign after_trcd     = after(widen(trcd_most));
  assign after_pre_hold = after(widen(larger(timing.tras, trc_less_trp)));
  assign after_trrd_l   = after(widen(timing.trrd_l));
  assign after_trrd_s   = after(widen(timing.trrd_s));
  assign after_tfaw     = after(widen(timing.tfaw));
  assign after_trtp     = after(widen(timing.trtp));
  assign after_tccd_l   = after(widen(timing.tccd_l));
  assign after_tccd_s   = after(widen(timing.tccd_s));
  assign after_trtw     = after(widen(larger(timing.trtw, timing.tccd_s)));
  assign after_twr      = after(write_end + widen(timing.twr));
  assign after_twtr_l   = after(write_end + widen(timing.twtr_l));
  assign after_twtr_s   = after(write_end + widen(timing.twtr_s));
  assign after_trp      = after(widen(timing.trp));
  assign after_trfc_ab  = after(widen(timing.trfc_ab));
  assign after_trfc_pb  = after(widen(timing.trfc_pb));
  assign after_tmrd     = after(widen(timing.tmrd));

  logic is_act, is_rd, is_wr, is_pre, is_prea, is_refab, is_refpb, is_mrs, is_column;

  assign is_act    = place_valid && (place_op == OP_ACT);
  assign is_rd     = place_valid && (place_op == OP_RD);
  assign is_wr     = place_valid && (place_op == OP_WR);
  assign is_pre    = place_valid && (place_op == OP_PRE);
  assign is_prea   = place_valid && (place_op == OP_PREA);
  assign is_refab  = place_valid && (place_op == OP_REFAB);
  assign is_refpb  = place_valid && (place_op == OP_REFPB);
  assign is_mrs    = place_valid && (place_op == OP_MRS);
  assign is_column = is_rd || is_wr;

  logic [1:0] place_group;

  assign place_group = place_bank[3:2];

  // Shared load values
  remain_t act_load, pre_column_load, rd_group_load, rd_all_load, wr_all_load;

  always_comb begin
    case (place_op)
      OP_ACT:   act_load = after_trc;
      OP_REFAB: act_load = after_trfc_ab;
      OP_REFPB: act_load = after_trfc_pb;
      default:  act_load = after_trp;
    endcase
    pre_column_load = is_wr ? after_twr : after_trtp;
    rd_group_load   = is_wr ? after_twtr_l : after_tccd_l;
    rd_all_load     = is_wr ? after_twtr_s : after_tccd_s;
    wr_all_load     = is_wr ? after_tccd_s : after_trtw;
  end

  // --------------------------------------------------------------------------
  // Per-bank countdowns
  // --------------------------------------------------------------------------
  // rcd_bank runs for the larger of the two tRCD values, and the smaller one
  // is taken off when the bank is watched.
  remain_t act_bank [NUM_BANKS];
  remain_t rcd_bank [NUM_BANKS];
  remain_t pre_bank [NUM_BANKS];

  remain_t act_bank_next [NUM_BANKS];
  remain_t rcd_bank_next [NUM_BANKS];
  remain_t pre_bank_next [NUM_BANKS];

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic hit;
      hit = (place_bank == 4'(b));

      act_bank_next[b] = count_down(act_bank[b], advance);
      rcd_bank_next[b] = count_down(rcd_bank[b], advance);
      pre_bank_next[b] = count_down(pre_bank[b], advance);

      if (((is_act || is_pre || is_refpb) && hit) || is_refab || (is_prea && open_banks[b]))
        act_bank_next[b] = act_load;
      if (is_act && hit) begin
        rcd_bank_next[b] = after_trcd;
        pre_bank_next[b] = after_pre_hold;
      end
      if (is_column && hit)
        pre_bank_next[b] = bigger(pre_bank_next[b], pre_column_load);
    end
  end

  // --------------------------------------------------------------------------
  // Bank group and channel countdowns
  // --------------------------------------------------------------------------
  remain_t act_group [NUM_GROUPS];
  remain_t rd_group  [NUM_GROUPS];
  remain_t wr_group  [NUM_GROUPS];

  remain_t act_group_next [NUM_GROUPS];
  remain_t rd_group_next  [NUM_GROUPS];
  remain_t wr_group_next  [NUM_GROUPS];

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      logic hit;
      hit = (place_group == 2'(g));

      act_group_next[g] = count_down(act_group[g], advance);
      rd_group_next[g]  = count_down(rd_group[g], advance);
      wr_group_next[g]  = count_down(wr_group[g], advance);

      if (is_act && hit)
        act_group_next[g] = after_trrd_l;
      if (is_column && hit) begin
        rd_group_next[g] = rd_group_load;
        wr_group_next[g] = after_tccd_l;
      end
    end
  end

  remain_t act_all, rd_all, wr_all, prea_all, ref_all, cmd_all;
  remain_t act_all_next, rd_all_next, wr_all_next, prea_all_next, ref_all_next, cmd_all_next;
  remain_t faw [4];
  remain_t faw_next [4];

  always_comb begin
    act_all_next  = count_down(act_all, advance);
    rd_all_next   = count_down(rd_all, advance);
    wr_all_next   = count_down(wr_all, advance);
    prea_all_next = count_down(prea_all, advance);
    ref_all_next  = count_down(ref_all, advance);
    cmd_all_next  = count_down(cmd_all, advance);
    for (int i = 0; i < 4; i++)
      faw_next[i] = count_down(faw[i], advance);

    if (is_act) begin
      act_all_next = after_trrd_s;
      faw_next[3]  = faw_next[2];
      faw_next[2]  = faw_next[1];
      faw_next[1]  = faw_next[0];
      faw_next[0]  = after_tfaw;
    end
    if (is_column) begin
      rd_all_next = rd_all_load;
      wr_all_next = wr_all_load;
    end
    if (is_act || is_column)
      prea_all_next = bigger(prea_all_next, is_act ? after_pre_hold : pre_column_load);
    if (is_act || is_pre || is_prea || is_refab || is_refpb)
      ref_all_next = bigger(ref_all_next, act_load);
    if (is_mrs)
      cmd_all_next = after_tmrd;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        act_bank[b] <= '0;
        rcd_bank[b] <= '0;
        pre_bank[b] <= '0;
      end
      for (int g = 0; g < NUM_GROUPS; g++) begin
        act_group[g] <= '0;
        rd_group[g]  <= '0;
        wr_group[g]  <= '0;
      end
      for (int i = 0; i < 4; i++)
        faw[i] <= '0;
      act_all  <= '0;
      rd_all   <= '0;
      wr_all   <= '0;
      prea_all <= '0;
      ref_all  <= '0;
      cmd_all  <= '0;
    end else if (clear) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        act_bank[b] <= '0;
        rcd_bank[b] <= '0;
        pre_bank[b] <= '0;
      end
      for (int g = 0; g < NUM_GROUPS; g++) begin
        act_group[g] <= '0;
        rd_group[g]  <= '0;
        wr_group[g]  <= '0;
      end
      for (int i = 0; i < 4; i++)
        faw[i] <= '0;
      act_all  <= '0;
      rd_all   <= '0;
      wr_all   <= '0;
      prea_all <= '0;
      ref_all  <= '0;
      cmd_all  <= '0;
    end else begin
      act_bank  <= act_bank_next;
      rcd_bank  <= rcd_bank_next;
      pre_bank  <= pre_bank_next;
      act_group <= act_group_next;
      rd_group  <= rd_group_next;
      wr_group  <= wr_group_next;
      faw       <= faw_next;
      act_all   <= act_all_next;
      rd_all    <= rd_all_next;
      wr_all    <= wr_all_next;
      prea_all  <= prea_all_next;
      ref_all   <= ref_all_next;
      cmd_all   <= cmd_all_next;
    end
  end

  // --------------------------------------------------------------------------
  // Watched banks
  // --------------------------------------------------------------------------
  // The watched banks' countdowns are copied from their next state, so a
  // placement in this cycle is already in the copy. The maxima are taken one
  // cycle later and the window advance is removed on the way out. Two banks
  // are watched so that the next burst's bank is ready when the current
  // burst ends.
  remain_t    watch_act       [2];
  remain_t    watch_rcd       [2];
  remain_t    watch_pre       [2];
  remain_t    watch_act_group [2];
  remain_t    watch_rd_group  [2];
  remain_t    watch_wr_group  [2];
  logic [3:0] watch_bank_q    [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int w = 0; w < 2; w++) begin
        watch_act[w]       <= '0;
        watch_rcd[w]       <= '0;
        watch_pre[w]       <= '0;
        watch_act_group[w] <= '0;
        watch_rd_group[w]  <= '0;
        watch_wr_group[w]  <= '0;
        watch_bank_q[w]    <= '0;
      end
    end else begin
      for (int w = 0; w < 2; w++) begin
        watch_act[w]       <= clear ? '0 : act_bank_next[watch_bank[w]];
        watch_rcd[w]       <= clear ? '0 : rcd_bank_next[watch_bank[w]];
        watch_pre[w]       <= clear ? '0 : pre_bank_next[watch_bank[w]];
        watch_act_group[w] <= clear ? '0 : act_group_next[watch_bank[w][3:2]];
        watch_rd_group[w]  <= clear ? '0 : rd_group_next[watch_bank[w][3:2]];
        watch_wr_group[w]  <= clear ? '0 : wr_group_next[watch_bank[w][3:2]];
        watch_bank_q[w]    <= watch_bank[w];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Maxima
  // --------------------------------------------------------------------------
  param_t rcd_rd_less, rcd_wr_less;

  assign rcd_rd_less = trcd_most - timing.trcd_rd;
  assign rcd_wr_less = trcd_most - timing.trcd_wr;

  remain_t    most_act   [2];
  remain_t    most_rd    [2];
  remain_t    most_wr    [2];
  remain_t    most_pre   [2];
  remain_t    most_refpb [2];
  remain_t    most_prea, most_refab, most_mrs;
  logic [5:0] advance_q;
  logic       placed_q;
  logic [3:0] most_bank  [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int w = 0; w < 2; w++) begin
        most_act[w]   <= '0;
        most_rd[w]    <= '0;
        most_wr[w]    <= '0;
        most_pre[w]   <= '0;
        most_refpb[w] <= '0;
        most_bank[w]  <= '0;
      end
      most_prea  <= '0;
      most_refab <= '0;
      most_mrs   <= '0;
      advance_q  <= '0;
      placed_q   <= 1'b0;
    end else begin
      for (int w = 0; w < 2; w++) begin
        most_act[w]   <= bigger(bigger(watch_act[w], watch_act_group[w]),
                                bigger(bigger(act_all, faw[3]), cmd_all));
        most_rd[w]    <= bigger(bigger(reduce(watch_rcd[w], rcd_rd_less), watch_rd_group[w]),
                                bigger(rd_all, cmd_all));
        most_wr[w]    <= bigger(bigger(reduce(watch_rcd[w], rcd_wr_less), watch_wr_group[w]),
                                bigger(wr_all, cmd_all));
        most_pre[w]   <= bigger(watch_pre[w], cmd_all);
        most_refpb[w] <= bigger(bigger(watch_act[w], ref_all), cmd_all);
        most_bank[w]  <= watch_bank_q[w];
      end
      most_prea  <= bigger(prea_all, cmd_all);
      most_refab <= bigger(ref_all, cmd_all);
      most_mrs   <= bigger(ref_all, cmd_all);
      advance_q  <= advance;
      placed_q   <= place_valid || clear;
    end
  end

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      earliest_bank[w]  = most_bank[w];
      earliest_act[w]   = count_down(most_act[w], advance_q);
      earliest_rd[w]    = count_down(most_rd[w], advance_q);
      earliest_wr[w]    = count_down(most_wr[w], advance_q);
      earliest_pre[w]   = count_down(most_pre[w], advance_q);
      earliest_refpb[w] = count_down(most_refpb[w], advance_q);
    end
  end

  assign earliest_fresh = !placed_q;
  assign earliest_prea  = count_down(most_prea, advance_q);
  assign earliest_refab = count_down(most_refab, advance_q);
  assign earliest_mrs   = count_down(most_mrs, advance_q);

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

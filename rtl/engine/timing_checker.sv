// ============================================================================
// timing_checker.sv
// GDDR6 command spacing as countdown counters
// ============================================================================

module timing_checker
  import gte_pkg::*;
  import issue_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  timing_t           timing,
  input  logic [4:0]        tck_per_slot,
  input  logic              refresh_enable,
  input  logic              clear,

  // Window committed in this cycle, and the one decided in it
  input  logic [1:0]        slot_n,
  input  logic [1:0]        slot_n_next,

  // Placements committed in this cycle, tCK from the start of its window
  input  logic              place_valid [2],
  input  op_t               place_op    [2],
  input  logic [3:0]        place_bank  [2],
  input  logic signed [6:0] place_time  [2],

  // Counters, tCK from the start of the next window
  output count_t            bank_act  [NUM_BANKS],
  output count_t            bank_rd   [NUM_BANKS],
  output count_t            bank_wr   [NUM_BANKS],
  output count_t            bank_pre  [NUM_BANKS],
  output count_t            group_act [NUM_GROUPS],
  output count_t            group_rd  [NUM_GROUPS],
  output count_t            group_wr  [NUM_GROUPS],
  output count_t            chan_act,
  output count_t            chan_rd,
  output count_t            chan_wr,
  output count_t            chan_ref,
  output count_t            chan_pre,
  output count_t            chan_close,
  output count_t            act_window,

  // The same with this cycle's placements bypassed in
  output count_t            view_bank_act  [NUM_BANKS],
  output count_t            view_bank_rd   [NUM_BANKS],
  output count_t            view_bank_wr   [NUM_BANKS],
  output count_t            view_bank_pre  [NUM_BANKS],
  output count_t            view_group_act [NUM_GROUPS],
  output count_t            view_group_rd  [NUM_GROUPS],
  output count_t            view_group_wr  [NUM_GROUPS],
  output count_t            view_chan_act,
  output count_t            view_chan_rd,
  output count_t            view_chan_wr,
  output count_t            view_chan_ref,
  output count_t            view_chan_pre,
  output count_t            view_chan_close,
  output count_t            view_act_window,

  output logic              refresh_due,
  output logic              refresh_four
);

  // --------------------------------------------------------------------------
  // Window sizes
  // --------------------------------------------------------------------------
  function automatic logic [5:0] window_tck(input logic [1:0] slots);
    return (slots == 2'd2) ? {tck_per_slot, 1'b0} : {1'b0, tck_per_slot};
  endfunction

  logic [5:0] size_now, size_next;

  assign size_now  = window_tck(slot_n);
  assign size_next = window_tck(slot_n_next);

  // --------------------------------------------------------------------------
  // Spans
  // --------------------------------------------------------------------------
  // Registered from the timing registers, so they follow a write two cycles
  // late. The registers are written only while the channel is idle or quiet.
  typedef logic [11:0] span_t;

  function automatic span_t longer(input span_t a, input span_t b);
    return (a > b) ? a : b;
  endfunction

  span_t span_trc, span_trp, span_trfc_pb, span_trfc_ab, span_tmrd;
  span_t span_trcd_rd, span_trcd_wr, span_pre_hold, span_trtp, span_write_pre;
  span_t span_trrd_l, span_trrd_s, span_tccd_l, span_tccd_s;
  span_t span_write_read_l, span_write_read_s, span_read_write, span_tfaw;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_trc          <= '0;
      span_trp          <= '0;
      span_trfc_pb      <= '0;
      span_trfc_ab      <= '0;
      span_tmrd         <= '0;
      span_trcd_rd      <= '0;
      span_trcd_wr      <= '0;
      span_pre_hold     <= '0;
      span_trtp         <= '0;
      span_write_pre    <= '0;
      span_trrd_l       <= '0;
      span_trrd_s       <= '0;
      span_tccd_l       <= '0;
      span_tccd_s       <= '0;
      span_write_read_l <= '0;
      span_write_read_s <= '0;
      span_read_write   <= '0;
      span_tfaw         <= '0;
    end else begin
      span_t written, rc_less_rp;
      written    = span_t'(timing.write_latency) + span_t'(BURST_TCK);
      rc_less_rp = (timing.trc > timing.trp) ? span_t'(timing.trc - timing.trp) : '0;

      span_trc          <= span_t'(timing.trc);
      span_trp          <= span_t'(timing.trp);
      span_trfc_pb      <= span_t'(timing.trfc_pb);
      span_trfc_ab      <= span_t'(timing.trfc_ab);
      span_tmrd         <= span_t'(timing.tmrd);
      span_trcd_rd      <= span_t'(timing.trcd_rd);
      span_trcd_wr      <= span_t'(timing.trcd_wr);
      span_pre_hold     <= longer(span_t'(timing.tras), rc_less_rp);
      span_trtp         <= span_t'(timing.trtp);
      span_write_pre    <= written + span_t'(timing.twr);
      span_trrd_l       <= span_t'(timing.trrd_l);
      span_trrd_s       <= span_t'(timing.trrd_s);
      span_tccd_l       <= span_t'(timing.tccd_l);
      span_tccd_s       <= span_t'(timing.tccd_s);
      span_write_read_l <= written + span_t'(timing.twtr_l);
      span_write_read_s <= longer(written + span_t'(timing.twtr_s), span_t'(timing.tccd_s));
      span_read_write   <= longer(span_t'(timing.trtw), span_t'(timing.tccd_s));
      span_tfaw         <= span_t'(timing.tfaw);
    end
  end

  // --------------------------------------------------------------------------
  // Ends of this cycle's placements
  // --------------------------------------------------------------------------
  // Each end counts from the start of the next window and is clipped at 0, so
  // a rule that no placement loads has an end of 0 and leaves its counter as
  // it is. The ends of a placement are formed once for each kind of counter
  // and shared by every bank and group.
  typedef logic signed [13:0] end_t;

  function automatic count_t clip(input end_t value);
    return (value < 0) ? '0 : count_t'(value);
  endfunction

  function automatic count_t end_of(input logic signed [6:0] at, input span_t span);
    return clip(end_t'(at) + end_t'(span) - end_t'(size_now));
  endfunction

  function automatic count_t later(input count_t a, input count_t b);
    return (a > b) ? a : b;
  endfunction

  count_t end_act [2], end_rd [2], end_wr [2], end_pre [2];
  count_t end_gact [2], end_grd [2], end_gwr [2];
  count_t end_cact [2], end_crd [2], end_cwr [2], end_cref [2], end_cpre [2], end_cclose [2];
  count_t end_window;
  logic   act_placed;

  always_comb begin
    act_placed = 1'b0;
    end_window = '0;
    for (int p = 0; p < 2; p++) begin
      span_t s_act, s_rd, s_wr, s_pre, s_gact, s_grd, s_gwr;
      span_t s_cact, s_crd, s_cwr, s_cref, s_cpre, s_cclose;
      logic  l_act, l_rd, l_wr, l_pre, l_gact, l_grd, l_gwr;
      logic  l_cact, l_crd, l_cwr, l_cref, l_cpre, l_cclose;
      {s_act, s_rd, s_wr, s_pre, s_gact, s_grd, s_gwr} = '0;
      {s_cact, s_crd, s_cwr, s_cref, s_cpre, s_cclose} = '0;
      {l_act, l_rd, l_wr, l_pre, l_gact, l_grd, l_gwr} = '0;
      {l_cact, l_crd, l_cwr, l_cref, l_cpre, l_cclose} = '0;

      case (place_op[p])
        OP_ACT: begin
          s_act  = span_trc;      l_act  = 1'b1;
          s_rd   = span_trcd_rd;  l_rd   = 1'b1;
          s_wr   = span_trcd_wr;  l_wr   = 1'b1;
          s_pre  = span_pre_hold; l_pre  = 1'b1;
          s_cclose = span_pre_hold; l_cclose = 1'b1;
          s_gact = span_trrd_l;   l_gact = 1'b1;
          s_cact = span_trrd_s;   l_cact = 1'b1;
          s_cref = span_trc;      l_cref = 1'b1;
        end
        OP_PRE: begin
          s_act  = span_trp;      l_act  = 1'b1;
          s_cref = span_trp;      l_cref = 1'b1;
        end
        OP_PREA: begin
          s_cact = span_trp;      l_cact = 1'b1;
          s_cref = span_trp;      l_cref = 1'b1;
        end
        OP_REFAB: begin
          s_cact = span_trfc_ab;  l_cact = 1'b1;
          s_cref = span_trfc_ab;  l_cref = 1'b1;
        end
        OP_REFPB: begin
          s_act  = span_trfc_pb;  l_act  = 1'b1;
          s_cref = span_trfc_pb;  l_cref = 1'b1;
        end
        OP_RD: begin
          s_pre  = span_trtp;     l_pre  = 1'b1;
          s_cclose = span_trtp;   l_cclose = 1'b1;
          s_grd  = span_tccd_l;   l_grd  = 1'b1;
          s_gwr  = span_tccd_l;   l_gwr  = 1'b1;
          s_crd  = span_tccd_s;   l_crd  = 1'b1;
          s_cwr  = span_read_write; l_cwr = 1'b1;
        end
        OP_WR: begin
          s_pre  = span_write_pre;    l_pre = 1'b1;
          s_cclose = span_write_pre;  l_cclose = 1'b1;
          s_grd  = span_write_read_l; l_grd = 1'b1;
          s_gwr  = span_tccd_l;       l_gwr = 1'b1;
          s_crd  = span_write_read_s; l_crd = 1'b1;
          s_cwr  = span_tccd_s;       l_cwr = 1'b1;
        end
        OP_MRS: begin
          s_cact = span_tmrd;     l_cact = 1'b1;
          s_crd  = span_tmrd;     l_crd  = 1'b1;
          s_cwr  = span_tmrd;     l_cwr  = 1'b1;
          s_cref = span_tmrd;     l_cref = 1'b1;
          s_cpre = span_tmrd;     l_cpre = 1'b1;
          s_cclose = span_tmrd;   l_cclose = 1'b1;
        end
        default: ;
      endcase

      end_act[p]  = (place_valid[p] && l_act)  ? end_of(place_time[p], s_act)  : '0;
      end_rd[p]   = (place_valid[p] && l_rd)   ? end_of(place_time[p], s_rd)   : '0;
      end_wr[p]   = (place_valid[p] && l_wr)   ? end_of(place_time[p], s_wr)   : '0;
      end_pre[p]  = (place_valid[p] && l_pre)  ? end_of(place_time[p], s_pre)  : '0;
      end_gact[p] = (place_valid[p] && l_gact) ? end_of(place_time[p], s_gact) : '0;
      end_grd[p]  = (place_valid[p] && l_grd)  ? end_of(place_time[p], s_grd)  : '0;
      end_gwr[p]  = (place_valid[p] && l_gwr)  ? end_of(place_time[p], s_gwr)  : '0;
      end_cact[p] = (place_valid[p] && l_cact) ? end_of(place_time[p], s_cact) : '0;
      end_crd[p]  = (place_valid[p] && l_crd)  ? end_of(place_time[p], s_crd)  : '0;
      end_cwr[p]  = (place_valid[p] && l_cwr)  ? end_of(place_time[p], s_cwr)  : '0;
      end_cref[p] = (place_valid[p] && l_cref) ? end_of(place_time[p], s_cref) : '0;
      end_cpre[p] = (place_valid[p] && l_cpre) ? end_of(place_time[p], s_cpre) : '0;
      end_cclose[p] = (place_valid[p] && l_cclose) ? end_of(place_time[p], s_cclose) : '0;

      if (place_valid[p] && place_op[p] == OP_ACT) begin
        act_placed = 1'b1;
        end_window = end_of(place_time[p], span_tfaw);
      end
    end
  end

  // End that a group takes: the later of the two placements when both touch
  // it, so one compare serves every group
  function automatic count_t taken(input logic hit0, input logic hit1,
                                   input count_t end0, input count_t end1, input count_t both);
    return (hit0 && hit1) ? both : hit0 ? end0 : hit1 ? end1 : '0;
  endfunction

  count_t both_act, both_rd, both_wr, both_pre, both_gact, both_grd, both_gwr;
  count_t end_group_act [NUM_GROUPS];
  count_t end_group_rd  [NUM_GROUPS];
  count_t end_group_wr  [NUM_GROUPS];
  count_t end_chan_act, end_chan_rd, end_chan_wr, end_chan_ref, end_chan_pre, end_chan_close;
  assign both_act  = later(end_act[0], end_act[1]);
  assign both_rd   = later(end_rd[0], end_rd[1]);
  assign both_wr   = later(end_wr[0], end_wr[1]);
  assign both_pre  = later(end_pre[0], end_pre[1]);
  assign both_gact = later(end_gact[0], end_gact[1]);
  assign both_grd  = later(end_grd[0], end_grd[1]);
  assign both_gwr  = later(end_gwr[0], end_gwr[1]);

  assign end_chan_act = later(end_cact[0], end_cact[1]);
  assign end_chan_rd  = later(end_crd[0], end_crd[1]);
  assign end_chan_wr  = later(end_cwr[0], end_cwr[1]);
  assign end_chan_ref = later(end_cref[0], end_cref[1]);
  assign end_chan_pre = later(end_cpre[0], end_cpre[1]);
  assign end_chan_close = later(end_cclose[0], end_cclose[1]);

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      logic hit0, hit1;
      hit0 = place_bank[0][3:2] == 2'(g);
      hit1 = place_bank[1][3:2] == 2'(g);
      end_group_act[g] = taken(hit0, hit1, end_gact[0], end_gact[1], both_gact);
      end_group_rd[g]  = taken(hit0, hit1, end_grd[0], end_grd[1], both_grd);
      end_group_wr[g]  = taken(hit0, hit1, end_gwr[0], end_gwr[1], both_gwr);
    end
  end

  count_t end_bank_act [NUM_BANKS];
  count_t end_bank_rd  [NUM_BANKS];
  count_t end_bank_wr  [NUM_BANKS];
  count_t end_bank_pre [NUM_BANKS];

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic hit0, hit1;
      hit0 = place_bank[0] == 4'(b);
      hit1 = place_bank[1] == 4'(b);
      end_bank_act[b] = taken(hit0, hit1, end_act[0], end_act[1], both_act);
      end_bank_rd[b]  = taken(hit0, hit1, end_rd[0], end_rd[1], both_rd);
      end_bank_wr[b]  = taken(hit0, hit1, end_wr[0], end_wr[1], both_wr);
      end_bank_pre[b] = taken(hit0, hit1, end_pre[0], end_pre[1], both_pre);
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  // The bypassed view of a counter is the later of its count and this cycle's
  // end, and the counter takes that view less the next window. The ACT window
  // keeps the last four tFAW ends, and an ACT waits for the oldest.
  // chan_close takes the PRE end of every bank, so PREA reads one counter
  // rather than the latest of sixteen.
  count_t     act_ends [4];
  logic [1:0] act_oldest;

  function automatic count_t step(input count_t seen);
    return (seen > count_t'(size_next)) ? seen - count_t'(size_next) : '0;
  endfunction

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      view_bank_act[b] = later(bank_act[b], end_bank_act[b]);
      view_bank_rd[b]  = later(bank_rd[b], end_bank_rd[b]);
      view_bank_wr[b]  = later(bank_wr[b], end_bank_wr[b]);
      view_bank_pre[b] = later(bank_pre[b], end_bank_pre[b]);
    end
    for (int g = 0; g < NUM_GROUPS; g++) begin
      view_group_act[g] = later(group_act[g], end_group_act[g]);
      view_group_rd[g]  = later(group_rd[g], end_group_rd[g]);
      view_group_wr[g]  = later(group_wr[g], end_group_wr[g]);
    end
    view_chan_act   = later(chan_act, end_chan_act);
    view_chan_rd    = later(chan_rd, end_chan_rd);
    view_chan_wr    = later(chan_wr, end_chan_wr);
    view_chan_ref   = later(chan_ref, end_chan_ref);
    view_chan_pre   = later(chan_pre, end_chan_pre);
    view_chan_close = later(chan_close, end_chan_close);
    view_act_window = act_placed ? act_ends[act_oldest + 2'd1] : act_ends[act_oldest];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        bank_act[b] <= '0;
        bank_rd[b]  <= '0;
        bank_wr[b]  <= '0;
        bank_pre[b] <= '0;
      end
      for (int g = 0; g < NUM_GROUPS; g++) begin
        group_act[g] <= '0;
        group_rd[g]  <= '0;
        group_wr[g]  <= '0;
      end
      chan_act   <= '0;
      chan_rd    <= '0;
      chan_wr    <= '0;
      chan_ref   <= '0;
      chan_pre   <= '0;
      chan_close <= '0;
      act_oldest <= '0;
      for (int k = 0; k < 4; k++)
        act_ends[k] <= '0;
    end else if (clear) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        bank_act[b] <= '0;
        bank_rd[b]  <= '0;
        bank_wr[b]  <= '0;
        bank_pre[b] <= '0;
      end
      for (int g = 0; g < NUM_GROUPS; g++) begin
        group_act[g] <= '0;
        group_rd[g]  <= '0;
        group_wr[g]  <= '0;
      end
      chan_act   <= '0;
      chan_rd    <= '0;
      chan_wr    <= '0;
      chan_ref   <= '0;
      chan_pre   <= '0;
      chan_close <= '0;
      act_oldest <= '0;
      for (int k = 0; k < 4; k++)
        act_ends[k] <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        bank_act[b] <= step(view_bank_act[b]);
        bank_rd[b]  <= step(view_bank_rd[b]);
        bank_wr[b]  <= step(view_bank_wr[b]);
        bank_pre[b] <= step(view_bank_pre[b]);
      end
      for (int g = 0; g < NUM_GROUPS; g++) begin
        group_act[g] <= step(view_group_act[g]);
        group_rd[g]  <= step(view_group_rd[g]);
        group_wr[g]  <= step(view_group_wr[g]);
      end
      chan_act <= step(view_chan_act);
      chan_rd  <= step(view_chan_rd);
      chan_wr  <= step(view_chan_wr);
      chan_ref <= step(view_chan_ref);
      chan_pre <= step(view_chan_pre);
      chan_close <= step(view_chan_close);
      for (int k = 0; k < 4; k++)
        act_ends[k] <= step((act_placed && act_oldest == 2'(k)) ? end_window : act_ends[k]);
      if (act_placed)
        act_oldest <= act_oldest + 2'd1;
    end
  end

  assign act_window = act_ends[act_oldest];

  // synthesis translate_off
  always_ff @(posedge clk)
    if (rst_n && place_valid[0] && place_valid[1] && place_op[0] == OP_ACT && place_op[1] == OP_ACT)
      $error("timing_checker: two ACTs committed in one window");
  // synthesis translate_on

  // --------------------------------------------------------------------------
  // Refresh interval
  // --------------------------------------------------------------------------
  // The interval count goes negative while refreshes are owed, so a
  // postponed refresh is made up rather than lost. Four owed start a group.
  logic signed [17:0] refresh_left;
  logic signed [17:0] refresh_step, refresh_credit, refresh_three;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_step   <= 18'sd0;
      refresh_credit <= 18'sd0;
      refresh_three  <= 18'sd0;
    end else begin
      refresh_step   <= -$signed(18'(window_tck(slot_n_next)));
      refresh_credit <= $signed({2'b00, timing.trefi}) - $signed(18'(window_tck(slot_n_next)));
      refresh_three  <= -$signed(18'(timing.trefi) * 18'sd3);
    end
  end

  logic refresh_owed, refresh_owed_four, refreshing;

  always_comb begin
    refreshing = 1'b0;
    for (int p = 0; p < 2; p++)
      if (place_valid[p] && (place_op[p] == OP_REFAB || place_op[p] == OP_REFPB))
        refreshing = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_left      <= 18'sd0;
      refresh_owed      <= 1'b1;
      refresh_owed_four <= 1'b0;
    end else if (clear || !refresh_enable) begin
      refresh_left      <= $signed({2'b00, timing.trefi});
      refresh_owed      <= (timing.trefi == '0);
      refresh_owed_four <= 1'b0;
    end else begin
      logic signed [17:0] next_left;
      next_left = refresh_left + (refreshing ? refresh_credit : refresh_step);
      if (next_left < -18'sd65536)
        next_left = -18'sd65536;
      refresh_left      <= next_left;
      refresh_owed      <= (next_left <= 18'sd0);
      refresh_owed_four <= (next_left <= refresh_three);
    end
  end

  assign refresh_due  = refresh_enable && refresh_owed;
  assign refresh_four = refresh_enable && refresh_owed_four;

  // synthesis translate_off
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
    end else if (refresh_owed != (refresh_left <= 18'sd0))
      $error("timing_checker: registered refresh sign differs from the count");
  // synthesis translate_on

endmodule

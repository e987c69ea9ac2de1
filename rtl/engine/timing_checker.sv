// ============================================================================
// timing_checker.sv
// GDDR6 command spacing as countdown counters
// ============================================================================

module timing_checker
  import gte_pkg::*;
  import issue_pkg::*;
#(
  parameter int READS = 1
)
(
  input  logic              clk,
  input  logic              rst_n,
  input  timing_t           timing,
  input  logic [4:0]        tck_per_slot,
  input  logic              refresh_enable,
  input  logic              clear,

  // Window decided in this cycle, and the two windows of the next commit
  input  logic [1:0]        slot_n,
  input  logic [1:0]        commit_n_next,
  input  logic [1:0]        after_n_next,

  // Placements committed in this cycle, tCK from the start of their window
  input  logic              column_valid,
  input  logic              column_write,
  input  logic [3:0]        column_bank,
  input  logic signed [6:0] column_time,
  input  logic              row_valid,
  input  op_t               row_op,
  input  logic [3:0]        row_bank,
  input  logic signed [6:0] row_time,

  // Bank rules of the banks read, tCK from the start of the window decided
  // in this cycle
  input  logic [3:0]        column_read [READS],
  input  logic [3:0]        row_read    [READS],
  output count_t            bank_rd     [READS],
  output count_t            bank_wr     [READS],
  output count_t            bank_act    [READS],
  output count_t            bank_pre_act [READS],
  output count_t            bank_pre_rd  [READS],
  output count_t            bank_pre_wr  [READS],

  // The same rules as a fit for each slot of that window and as tCK past
  // its start over six bits, valid where a slot fits, and as a fit at a
  // start time of each slot given a cycle ahead
  output logic [BANK_KINDS-1:0][1:0] bank_fits [READS],
  output logic [BANK_KINDS-1:0][5:0] bank_near [READS],
  input  logic [6:0]                 start_time_next [2],
  output logic [BANK_KINDS-1:0][1:0] bank_start_fits [READS],

  // Group and channel counters, from the same window start
  output count_t            group_act [NUM_GROUPS],
  output count_t            group_rd  [NUM_GROUPS],
  output count_t            group_wr  [NUM_GROUPS],
  output count_t            chan_act,
  output count_t            chan_rd,
  output count_t            chan_wr,
  output count_t            chan_ref,
  output count_t            chan_pre,
  output count_t            chan_close,
  output count_t            act_first,
  output count_t            act_second,

  // Reach of the next commit's placements past the start of the window
  // after it, for the decision's bypass
  output reach_t            column_reach [8],
  output reach_t            row_reach    [ROW_REACHES],

  output logic              refresh_due,
  output logic              refresh_four
);

  // --------------------------------------------------------------------------
  // Window sizes
  // --------------------------------------------------------------------------
  function automatic logic [5:0] window_tck(input logic [1:0] slots);
    return (slots == 2'd2) ? {tck_per_slot, 1'b0} : {1'b0, tck_per_slot};
  endfunction

  logic [5:0] size_decided, size_commit_next;
  logic [6:0] size_pair_next;

  assign size_decided     = window_tck(slot_n);
  assign size_commit_next = window_tck(commit_n_next);
  assign size_pair_next   = 7'(window_tck(commit_n_next)) + 7'(window_tck(after_n_next));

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
  // Offsets of the next commit
  // --------------------------------------------------------------------------
  // Each span less the sizes of the commit window and the window after it is
  // registered a cycle ahead, so a commit forms an end with one add from
  // flops. The result counts from the start of the window two after the
  // commit, as the counters do after their step.
  typedef logic signed [13:0] end_t;

  function automatic end_t offset_of(input span_t span);
    return end_t'(span) - end_t'(size_pair_next);
  endfunction

  end_t off_trc, off_trp, off_trfc_pb, off_trfc_ab, off_tmrd;
  end_t off_trcd_rd, off_trcd_wr, off_pre_hold, off_trtp, off_write_pre;
  end_t off_trrd_l, off_trrd_s, off_tccd_l, off_tccd_s;
  end_t off_write_read_l, off_write_read_s, off_read_write, off_tfaw;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {off_trc, off_trp, off_trfc_pb, off_trfc_ab, off_tmrd}                  <= '0;
      {off_trcd_rd, off_trcd_wr, off_pre_hold, off_trtp, off_write_pre}       <= '0;
      {off_trrd_l, off_trrd_s, off_tccd_l, off_tccd_s}                        <= '0;
      {off_write_read_l, off_write_read_s, off_read_write, off_tfaw}          <= '0;
    end else begin
      off_trc          <= offset_of(span_trc);
      off_trp          <= offset_of(span_trp);
      off_trfc_pb      <= offset_of(span_trfc_pb);
      off_trfc_ab      <= offset_of(span_trfc_ab);
      off_tmrd         <= offset_of(span_tmrd);
      off_trcd_rd      <= offset_of(span_trcd_rd);
      off_trcd_wr      <= offset_of(span_trcd_wr);
      off_pre_hold     <= offset_of(span_pre_hold);
      off_trtp         <= offset_of(span_trtp);
      off_write_pre    <= offset_of(span_write_pre);
      off_trrd_l       <= offset_of(span_trrd_l);
      off_trrd_s       <= offset_of(span_trrd_s);
      off_tccd_l       <= offset_of(span_tccd_l);
      off_tccd_s       <= offset_of(span_tccd_s);
      off_write_read_l <= offset_of(span_write_read_l);
      off_write_read_s <= offset_of(span_write_read_s);
      off_read_write   <= offset_of(span_read_write);
      off_tfaw         <= offset_of(span_tfaw);
    end
  end

  // --------------------------------------------------------------------------
  // Reach tables for the decision
  // --------------------------------------------------------------------------
  // A placement in its commit stage reaches span less its own window size
  // past the start of the window under decision. Column entries are indexed
  // by {candidate write, commit write, same group} and hold the later of the
  // group and channel rule. Row entries are indexed by the commit's row
  // operation and the candidate's class (row_reach_index). A rule that the
  // commit does not load reaches REACH_NONE.
  function automatic reach_t reach_of(input span_t span);
    logic signed [13:0] value;
    value = 14'(span) - 14'(size_commit_next);
    return (value > 14'sd127) ? reach_t'(127) : reach_t'(value);
  endfunction

  function automatic span_t later_span(input span_t a, input span_t b);
    return (a > b) ? a : b;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++)
        column_reach[k] <= REACH_NONE;
      for (int k = 0; k < ROW_REACHES; k++)
        row_reach[k] <= REACH_NONE;
    end else begin
      // Read candidate: group RD and channel RD
      column_reach[3'b000] <= reach_of(span_tccd_s);
      column_reach[3'b001] <= reach_of(later_span(span_tccd_l, span_tccd_s));
      column_reach[3'b010] <= reach_of(span_write_read_s);
      column_reach[3'b011] <= reach_of(later_span(span_write_read_l, span_write_read_s));
      // Write candidate: group WR and channel WR
      column_reach[3'b100] <= reach_of(span_read_write);
      column_reach[3'b101] <= reach_of(later_span(span_tccd_l, span_read_write));
      column_reach[3'b110] <= reach_of(span_tccd_s);
      column_reach[3'b111] <= reach_of(later_span(span_tccd_l, span_tccd_s));

      for (int k = 0; k < ROW_REACHES; k++)
        row_reach[k] <= REACH_NONE;
      row_reach[row_reach_index(OP_ACT,   ROW_ACT_SAME)]  <= reach_of(later_span(span_trrd_l, span_trrd_s));
      row_reach[row_reach_index(OP_ACT,   ROW_ACT_OTHER)] <= reach_of(span_trrd_s);
      row_reach[row_reach_index(OP_ACT,   ROW_REFRESH)]   <= reach_of(span_trc);
      row_reach[row_reach_index(OP_PRE,   ROW_REFRESH)]   <= reach_of(span_trp);
      row_reach[row_reach_index(OP_PREA,  ROW_ACT_SAME)]  <= reach_of(span_trp);
      row_reach[row_reach_index(OP_PREA,  ROW_ACT_OTHER)] <= reach_of(span_trp);
      row_reach[row_reach_index(OP_PREA,  ROW_REFRESH)]   <= reach_of(span_trp);
      row_reach[row_reach_index(OP_REFAB, ROW_ACT_SAME)]  <= reach_of(span_trfc_ab);
      row_reach[row_reach_index(OP_REFAB, ROW_ACT_OTHER)] <= reach_of(span_trfc_ab);
      row_reach[row_reach_index(OP_REFAB, ROW_REFRESH)]   <= reach_of(span_trfc_ab);
      row_reach[row_reach_index(OP_REFPB, ROW_REFRESH)]   <= reach_of(span_trfc_pb);
    end
  end

  // --------------------------------------------------------------------------
  // Ends of this cycle's placements
  // --------------------------------------------------------------------------
  function automatic count_t clip(input end_t value);
    return (value < 0) ? '0 : count_t'(value);
  endfunction

  function automatic count_t end_at(input logic signed [6:0] at, input end_t offset);
    return clip(end_t'(at) + offset);
  endfunction

  // Column lane, RD or WR
  count_t col_pre, col_grd, col_gwr, col_crd, col_cwr;

  always_comb begin
    col_pre = end_at(column_time, column_write ? off_write_pre    : off_trtp);
    col_grd = end_at(column_time, column_write ? off_write_read_l : off_tccd_l);
    col_gwr = end_at(column_time, off_tccd_l);
    col_crd = end_at(column_time, column_write ? off_write_read_s : off_tccd_s);
    col_cwr = end_at(column_time, column_write ? off_tccd_s       : off_read_write);
  end

  // Row lane
  logic   row_act, row_mrs, row_loads_bank_act, row_loads_chan_act, row_loads_ref;
  count_t row_bact, row_brd, row_bwr, row_pre, row_gact, row_cact, row_cref, row_cmrs, row_window;

  always_comb begin
    end_t bank_offset, chan_offset;
    row_act = row_valid && row_op == OP_ACT;
    row_mrs = row_valid && row_op == OP_MRS;
    row_loads_bank_act = row_valid && (row_op == OP_ACT || row_op == OP_PRE || row_op == OP_REFPB);
    row_loads_chan_act = row_valid && (row_op == OP_ACT || row_op == OP_PREA || row_op == OP_REFAB
                                       || row_op == OP_MRS);
    row_loads_ref      = row_valid && row_op != OP_NOP;

    case (row_op)
      OP_PRE:   bank_offset = off_trp;
      OP_REFPB: bank_offset = off_trfc_pb;
      default:  bank_offset = off_trc;
    endcase
    case (row_op)
      OP_PREA:  chan_offset = off_trp;
      OP_REFAB: chan_offset = off_trfc_ab;
      OP_MRS:   chan_offset = off_tmrd;
      default:  chan_offset = off_trrd_s;
    endcase

    row_bact   = end_at(row_time, bank_offset);
    row_brd    = end_at(row_time, off_trcd_rd);
    row_bwr    = end_at(row_time, off_trcd_wr);
    row_pre    = end_at(row_time, off_pre_hold);
    row_gact   = end_at(row_time, off_trrd_l);
    row_cact   = end_at(row_time, chan_offset);
    row_cmrs   = end_at(row_time, off_tmrd);
    row_window = end_at(row_time, off_tfaw);
    case (row_op)
      OP_ACT:          row_cref = end_at(row_time, off_trc);
      OP_PRE, OP_PREA: row_cref = end_at(row_time, off_trp);
      OP_REFAB:        row_cref = end_at(row_time, off_trfc_ab);
      OP_REFPB:        row_cref = end_at(row_time, off_trfc_pb);
      default:         row_cref = end_at(row_time, off_tmrd);
    endcase
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  // Every counter counts down by the window decided in this cycle. A rule
  // that only one kind of command loads with one span (group ACT and WR) is
  // overwritten by the new end, because commands of one lane are committed
  // in time order and the new end can never be the earlier. The other
  // counters keep the later of their count and the new end.
  function automatic count_t step(input count_t count);
    return (count > count_t'(size_decided)) ? count - count_t'(size_decided) : '0;
  endfunction

  function automatic count_t later(input count_t a, input count_t b);
    return (a > b) ? a : b;
  endfunction

  count_t     act_ends [4];
  logic [1:0] act_oldest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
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
      // Bank groups
      for (int g = 0; g < NUM_GROUPS; g++) begin
        logic row_hit, column_hit;
        row_hit    = row_bank[3:2] == 2'(g);
        column_hit = column_valid && column_bank[3:2] == 2'(g);

        group_act[g] <= (row_act && row_hit) ? row_gact : step(group_act[g]);
        group_rd[g]  <= later(step(group_rd[g]), column_hit ? col_grd : '0);
        group_wr[g]  <= column_hit ? col_gwr : step(group_wr[g]);
      end

      // Channel
      chan_act   <= later(step(chan_act), row_loads_chan_act ? row_cact : '0);
      chan_rd    <= later(step(chan_rd), column_valid ? col_crd : row_mrs ? row_cmrs : '0);
      chan_wr    <= later(step(chan_wr), column_valid ? col_cwr : row_mrs ? row_cmrs : '0);
      chan_ref   <= later(step(chan_ref), row_loads_ref ? row_cref : '0);
      chan_pre   <= later(step(chan_pre), row_mrs ? row_cmrs : '0);
      chan_close <= later(later(step(chan_close), column_valid ? col_pre : '0),
                          row_act ? row_pre : row_mrs ? row_cmrs : '0);

      // ACT window, the last four tFAW ends
      for (int k = 0; k < 4; k++)
        act_ends[k] <= (row_act && act_oldest == 2'(k)) ? row_window : step(act_ends[k]);
      if (row_act)
        act_oldest <= act_oldest + 2'd1;
    end
  end

  assign act_first  = act_ends[act_oldest];
  assign act_second = act_ends[act_oldest + 2'd1];

  // synthesis translate_off
  // Overwritten counters never lose a later end, and one bank is never
  // touched by both lanes in one window
  always_ff @(posedge clk)
    if (rst_n && !clear) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        if (row_act && row_bank[3:2] == 2'(g) && row_gact < step(group_act[g]))
          $error("timing_checker: ACT of group %0d ends its ACT rule before the count", g);
        if (column_valid && column_bank[3:2] == 2'(g) && col_gwr < step(group_wr[g]))
          $error("timing_checker: column command of group %0d ends its WR rule before the count", g);
      end
      if (column_valid && row_act && column_bank == row_bank)
        $error("timing_checker: both lanes committed bank %0d in one window", row_bank);
      if (column_valid && row_mrs)
        $error("timing_checker: MRS committed beside a column command");
    end
  // synthesis translate_on


  // --------------------------------------------------------------------------
  // Bank rules in distributed RAM
  // --------------------------------------------------------------------------
  // Each bank rule is kept as the absolute tCK of its end, written by the
  // commit and read by bank index, so no bank holds a counter of its own.
  // Every kind is loaded by one command with one span (bank ACT by ACT, PRE
  // and REFpb, whose ends each fall after the one they replace under the
  // device rules), so a write replaces the entry. The simulation check below
  // compares every read with countdown counters that keep the later end.
  //
  // A 16-bit end wraps after 32,768 tCK. A scrub reads one entry of every
  // kind in each cycle and marks it dead once it has passed, so every entry
  // is seen at least every 16 cycles, long before it could wrap.
  typedef logic [15:0] stamp_t;
  localparam int KINDS = BANK_KINDS;

  stamp_t now_tck;   // start of the window decided in this cycle

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      now_tck <= '0;
    else
      now_tck <= now_tck + stamp_t'(size_decided);

  // Last tCK of each slot of the window decided in this cycle, absolute, so
  // a RAM end is compared with a flop in one carry chain
  stamp_t slot_end_tck   [2];
  stamp_t slot_start_tck [2];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slot_end_tck[0]   <= '0;
      slot_end_tck[1]   <= '0;
      slot_start_tck[0] <= '0;
      slot_start_tck[1] <= '0;
    end else begin
      slot_start_tck[0] <= now_tck + stamp_t'(size_decided) + stamp_t'(start_time_next[0]);
      slot_start_tck[1] <= now_tck + stamp_t'(size_decided) + stamp_t'(start_time_next[1]);
      slot_end_tck[0] <= now_tck + stamp_t'(size_decided) + stamp_t'(tck_per_slot) - stamp_t'(1);
      slot_end_tck[1] <= now_tck + stamp_t'(size_decided) + stamp_t'({tck_per_slot, 1'b0}) - stamp_t'(1);
    end

  // Base of each end for the next commit, whose window starts at now_tck
  stamp_t base_trcd_rd, base_trcd_wr, base_trc, base_trp, base_trfc_pb;
  stamp_t base_pre_hold, base_trtp, base_write_pre;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {base_trcd_rd, base_trcd_wr, base_trc, base_trp} <= '0;
      {base_trfc_pb, base_pre_hold, base_trtp, base_write_pre} <= '0;
    end else begin
      base_trcd_rd   <= now_tck + stamp_t'(span_trcd_rd);
      base_trcd_wr   <= now_tck + stamp_t'(span_trcd_wr);
      base_trc       <= now_tck + stamp_t'(span_trc);
      base_trp       <= now_tck + stamp_t'(span_trp);
      base_trfc_pb   <= now_tck + stamp_t'(span_trfc_pb);
      base_pre_hold  <= now_tck + stamp_t'(span_pre_hold);
      base_trtp      <= now_tck + stamp_t'(span_trtp);
      base_write_pre <= now_tck + stamp_t'(span_write_pre);
    end
  end

  // Writes of this cycle's commit
  logic        kind_write [KINDS];
  logic [3:0]  kind_bank  [KINDS];
  stamp_t      kind_end   [KINDS];

  always_comb begin
    stamp_t at, act_base;
    at = stamp_t'(signed'(row_time));
    case (row_op)
      OP_PRE:   act_base = base_trp;
      OP_REFPB: act_base = base_trfc_pb;
      default:  act_base = base_trc;
    endcase
    kind_write[0] = row_act;
    kind_bank[0]  = row_bank;
    kind_end[0]   = base_trcd_rd + at;
    kind_write[1] = row_act;
    kind_bank[1]  = row_bank;
    kind_end[1]   = base_trcd_wr + at;
    kind_write[2] = row_loads_bank_act;
    kind_bank[2]  = row_bank;
    kind_end[2]   = act_base + at;
    kind_write[3] = row_act;
    kind_bank[3]  = row_bank;
    kind_end[3]   = base_pre_hold + at;
    kind_write[4] = column_valid && !column_write;
    kind_bank[4]  = column_bank;
    kind_end[4]   = base_trtp + stamp_t'(signed'(column_time));
    kind_write[5] = column_valid && column_write;
    kind_bank[5]  = column_bank;
    kind_end[5]   = base_write_pre + stamp_t'(signed'(column_time));
  end

  // Time left to an end, 0 once passed or dead
  function automatic count_t left_of(input stamp_t stamp, input logic dead);
    logic signed [15:0] left;
    left = signed'(stamp - now_tck);
    return (dead || left < 0) ? '0 : (left > 16'sd4095) ? '1 : count_t'(left);
  endfunction

  logic [3:0] scrub_at;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      scrub_at <= '0;
    else
      scrub_at <= scrub_at + 4'd1;

  count_t kind_left [KINDS][READS];

  for (genvar k = 0; k < KINDS; k++) begin : kind
    stamp_t                ends  [NUM_BANKS];
    stamp_t                scrub [NUM_BANKS];
    logic [NUM_BANKS-1:0]  dead;

    always_ff @(posedge clk)
      if (kind_write[k]) begin
        ends[kind_bank[k]]  <= kind_end[k];
        scrub[kind_bank[k]] <= kind_end[k];
      end

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        dead <= '1;
      else if (clear)
        dead <= '1;
      else begin
        if (signed'(scrub[scrub_at] - now_tck) < 0)
          dead[scrub_at] <= 1'b1;
        if (kind_write[k])
          dead[kind_bank[k]] <= 1'b0;
      end

    // One read copy for each port, column kinds by the column address
    for (genvar r = 0; r < READS; r++) begin : port
      stamp_t     copy [NUM_BANKS];
      logic [3:0] address;

      assign address = (k < 2) ? column_read[r] : row_read[r];

      always_ff @(posedge clk)
        if (kind_write[k])
          copy[kind_bank[k]] <= kind_end[k];

      assign kind_left[k][r] = left_of(copy[address], dead[address]);

      // Fits and six-bit time straight from the RAM output
      stamp_t ahead;
      assign ahead = copy[address] - now_tck;
      assign bank_near[r][k] = (dead[address] || ahead[15]) ? 6'd0 : ahead[5:0];
      for (genvar i = 0; i < 2; i++) begin : slot
        stamp_t spare;
        assign spare = slot_end_tck[i] - copy[address];
        assign bank_fits[r][k][i] = dead[address] || !spare[15];

        stamp_t start_spare;
        assign start_spare = slot_start_tck[i] - copy[address];
        assign bank_start_fits[r][k][i] = dead[address] || !start_spare[15];
      end
    end
  end

  for (genvar r = 0; r < READS; r++) begin : read
    assign bank_rd[r]      = kind_left[0][r];
    assign bank_wr[r]      = kind_left[1][r];
    assign bank_act[r]     = kind_left[2][r];
    assign bank_pre_act[r] = kind_left[3][r];
    assign bank_pre_rd[r]  = kind_left[4][r];
    assign bank_pre_wr[r]  = kind_left[5][r];
  end

  // synthesis translate_off
  // Countdown counters that keep the later end, as the reference for every
  // read of the RAM
  count_t reference [KINDS][NUM_BANKS];
  count_t reference_end [KINDS];

  assign reference_end[0] = row_brd;
  assign reference_end[1] = row_bwr;
  assign reference_end[2] = row_bact;
  assign reference_end[3] = row_pre;
  assign reference_end[4] = col_pre;
  assign reference_end[5] = col_pre;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int k = 0; k < KINDS; k++)
        for (int b = 0; b < NUM_BANKS; b++)
          reference[k][b] <= '0;
    end else if (clear) begin
      for (int k = 0; k < KINDS; k++)
        for (int b = 0; b < NUM_BANKS; b++)
          reference[k][b] <= '0;
    end else begin
      for (int k = 0; k < KINDS; k++)
        for (int b = 0; b < NUM_BANKS; b++)
          reference[k][b] <= later(step(reference[k][b]),
                                   (kind_write[k] && kind_bank[k] == 4'(b)) ? reference_end[k] : '0);
    end

  always_ff @(posedge clk)
    if (rst_n && !clear)
      for (int k = 0; k < KINDS; k++)
        for (int r = 0; r < READS; r++) begin
          logic [3:0] address;
          address = (k < 2) ? column_read[r] : row_read[r];
          if (kind_left[k][r] != reference[k][address])
            $error("timing_checker: bank %0d rule %0d reads %0d, the counter gives %0d",
                   address, k, kind_left[k][r], reference[k][address]);
        end

  // Registered slot ends and the RAM fits against the saturated form
  logic       slot_end_known;
  logic [4:0] tck_before;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slot_end_known <= 1'b0;
      tck_before     <= '0;
    end else begin
      slot_end_known <= 1'b1;
      tck_before     <= tck_per_slot;
    end

  always_ff @(posedge clk)
    if (rst_n && !clear && slot_end_known && tck_per_slot == tck_before) begin
      for (int i = 0; i < 2; i++)
        if (slot_end_tck[i] != now_tck + stamp_t'(i ? {tck_per_slot, 1'b0} : {1'b0, tck_per_slot}) - stamp_t'(1))
          $error("timing_checker: slot %0d last tCK %0d, window start %0d", i, slot_end_tck[i], now_tck);
      for (int k = 0; k < KINDS; k++)
        for (int r = 0; r < READS; r++) begin
          logic [6:0] last;
          for (int i = 0; i < 2; i++) begin
            last = (i ? 7'({tck_per_slot, 1'b0}) : 7'(tck_per_slot)) - 7'd1;
            if (bank_fits[r][k][i] != (kind_left[k][r] <= count_t'(last)))
              $error("timing_checker: rule %0d fit of slot %0d is %0b, %0d tCK left", k, i,
                     bank_fits[r][k][i], kind_left[k][r]);
          end
          if (bank_fits[r][k] != 2'b00 && count_t'(bank_near[r][k]) != kind_left[k][r])
            $error("timing_checker: rule %0d time %0d, %0d tCK left", k, bank_near[r][k], kind_left[k][r]);
        end
    end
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
      refresh_step   <= -$signed(18'(size_decided));
      refresh_credit <= $signed({2'b00, timing.trefi}) - $signed(18'(size_decided));
      refresh_three  <= -$signed(18'(timing.trefi) * 18'sd3);
    end
  end

  logic refresh_owed, refresh_owed_four, refreshing;

  assign refreshing = row_valid && (row_op == OP_REFAB || row_op == OP_REFPB);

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

// ============================================================================
// inflight_table.sv
// Bursts from acceptance until final
// ============================================================================

module inflight_table
  import gte_pkg::*;
  import issue_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clear,

  // One address lookup a cycle: a failing write's group when
  // decided_lookup, a replay group's members when group_lookup, otherwise
  // the candidate of acceptance. Both selects are also given for the next
  // cycle, so that they can be registered beside the comparators.
  input  burst_req_t                candidate,
  input  logic                      decided_lookup,
  input  logic                      group_lookup,
  input  logic                      decided_lookup_next,
  input  logic                      group_lookup_if_queued,
  input  logic                      group_lookup_if_unqueued,
  output logic                      hazard,

  // Acceptance of the candidate
  output logic                      free_valid,
  output logic [TAG_INDEX_BITS-1:0] free_index,
  input  logic                      allocate,
  input  logic [2:0]                allocate_thread,

  // Column command placed
  input  logic                      placed_valid,
  input  placed_t                   placed,
  input  logic [11:0]               placed_lead_tck,

  // Oldest attempt on the link
  output logic                      head_valid,
  output logic [TAG_INDEX_BITS-1:0] head_index,
  output logic                      head_write,
  output logic [2:0]                head_thread,
  output logic [BANK_BITS-1:0]      head_bank,
  output logic [ROW_BITS-1:0]       head_row,
  output logic [COL_BITS-1:0]       head_col,
  output logic [3:0]                head_retries,
  output logic [3:0]                head_attempts,
  output logic                      head_latest,
  output logic                      head_queued,
  output logic                      head_younger_write,
  input  logic                      head_pop,

  // Both registered head candidates, for a tag compare ahead of the select
  output logic [TAG_INDEX_BITS-1:0] head_index_first,
  output logic [TAG_INDEX_BITS-1:0] head_index_second,
  output logic                      head_write_first,
  output logic                      head_write_second,
  output logic                      head_on_second,

  // Decisions of retry control, one cycle after the head was matched, for
  // an attempt that is not queued
  input  logic                      retire_if_unqueued,
  input  logic                      requeue_if_unqueued,
  input  logic [3:0]                requeue_retries,
  input  logic [TAG_INDEX_BITS-1:0] decided_index,
  input  logic                      decided_write,
  input  logic [BANK_BITS-1:0]      decided_bank,
  input  logic [ROW_BITS-1:0]       decided_row,
  input  logic [COL_BITS-1:0]       decided_col,
  output logic                      decided_queued,

  // Replay group
  input  logic [TAG_INDEX_BITS-1:0] group_index,
  output logic                      group_write,
  output logic [BANK_BITS-1:0]      group_bank,
  output logic [ROW_BITS-1:0]       group_row,
  output logic [3:0]                group_offset,
  output logic [PHASE_BITS-1:0]     group_phase,
  output logic [SPAN_BITS-1:0]      group_slot,
  output logic                      group_with_act,
  output logic [7:0]                group_act_lead,
  output logic [11:0]               group_act_lead_tck,
  output logic [3:0]                group_act_offset,
  output logic [PHASE_BITS-1:0]     group_act_phase,

  // Group members in slot order, the next one held ready
  input  logic                      group_scan,
  output logic                      scan_done,
  output logic                      member_valid,
  output logic                      member_more,
  input  logic                      member_take,
  output logic [TAG_INDEX_BITS-1:0] member_index,
  output logic                      member_write,
  output logic [2:0]                member_thread,
  output logic [BANK_BITS-1:0]      member_bank,
  output logic [ROW_BITS-1:0]       member_row,
  output logic [COL_BITS-1:0]       member_col,
  output logic [3:0]                member_offset,
  output logic [SPAN_BITS-1:0]      member_slot,

  output logic [TAG_INDEX_BITS:0]   used,
  output logic                      empty
);

  localparam int N          = INFLIGHT_DEPTH;
  localparam int ORDER_BITS = TAG_INDEX_BITS + 1;

  typedef struct packed {
    logic [2:0]           thread;
    logic [BANK_BITS-1:0] bank;
    logic [ROW_BITS-1:0]  row;
    logic [COL_BITS-1:0]  col;
  } place_t;

  typedef struct packed {
    logic                 write;
    place_t               place;
  } burst_t;

  typedef struct packed {
    logic [3:0]           offset;
    logic [SPAN_BITS-1:0] slot;
    logic                 parity;    // attempt count bit 0
  } scan_try_t;

  typedef struct packed {
    logic [3:0]            offset;
    logic [PHASE_BITS-1:0] phase;
    logic [SPAN_BITS-1:0]  slot;
  } attempt_t;

  typedef struct packed {
    logic                  with_act;
    logic [7:0]            lead;
    logic [11:0]           lead_tck;
    logic [3:0]            offset;
    logic [PHASE_BITS-1:0] phase;
  } act_t;

  typedef struct packed {
    logic [TAG_INDEX_BITS-1:0] index;
    logic                      write;
    logic                      parity;    // attempt count bit 0
  } order_t;

  typedef struct packed {
    logic [TAG_INDEX_BITS-1:0] index;
    logic                      parity;
  } scan_order_t;

  typedef struct packed {
    logic [TAG_INDEX_BITS-1:0] index;
    burst_t                    burst;
    logic [3:0]                offset;
    logic [SPAN_BITS-1:0]      slot;
  } member_t;

  // --------------------------------------------------------------------------
  // Flags and addresses, one flop set per entry
  // --------------------------------------------------------------------------
  logic [N-1:0]         valid;
  logic [N-1:0]         queued;
  logic [N-1:0]         is_write;
  logic [N-1:0]         younger_write;
  logic [BANK_BITS-1:0] bank    [N];
  logic [ROW_BITS-1:0]  row     [N];
  logic [COL_BITS-1:0]  col     [N];
  logic [3:0]           retries [N];

  assign empty = (valid == '0);

  // The decision itself, once the decided attempt's queued flag is known
  logic retire, requeue;

  // Entries in use, counted rather than summed, because the 64-bit sum ran
  // from the valid flags through the register read in one cycle. The count
  // only feeds a status register, so it follows the acceptances and
  // retirements one cycle late, which keeps the late retire out of its
  // adder.
  logic allocated_last, retired_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocated_last <= 1'b0;
      retired_last   <= 1'b0;
      used           <= '0;
    end else if (clear) begin
      allocated_last <= 1'b0;
      retired_last   <= 1'b0;
      used           <= '0;
    end else begin
      allocated_last <= allocate;
      retired_last   <= retire;
      used           <= used + (TAG_INDEX_BITS+1)'(allocated_last) - (TAG_INDEX_BITS+1)'(retired_last);
    end
  end

  // synthesis translate_off
  int valid_count_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_count_last <= 0;
    end else begin
      int count;
      count = 0;
      for (int i = 0; i < N; i++)
        count += int'(valid[i]);
      valid_count_last <= clear ? 0 : count;
      if (int'(used) != valid_count_last)
        $error("inflight_table: %0d entries counted in use, %0d valid a cycle before", used, valid_count_last);
    end
  end
  // synthesis translate_on

  // --------------------------------------------------------------------------
  // Burst fields, written once per allocation or attempt
  // --------------------------------------------------------------------------
  // Copies are kept per reader so that each view is one RAM read. The
  // group's views are registered reads that would otherwise go to block RAM,
  // whose slow output would lead the address match. The head's address and
  // the scanned member's fields only reach registers, so they are kept in
  // block RAM and read at the index being loaded.
  //
  // No block RAM read here is used when it meets a write to its entry, or a
  // copy of the write stands in for it, so the RAMs are marked no_rw_check.
  // Synthesis otherwise compares the read address, which comes late from
  // another block RAM, with the write address in front of a register.
  (* ram_style = "distributed" *)
  burst_t   burst_for_group  [N];
  (* ram_style = "block", no_rw_check *)
  burst_t   burst_for_member [N];
  (* ram_style = "block", no_rw_check *)
  place_t   place_for_head   [N];
  (* ram_style = "block", no_rw_check *)
  place_t   place_for_next   [N];
  logic     write_for_place  [N];
  attempt_t try_for_group    [N];
  (* ram_style = "block", no_rw_check *)
  scan_try_t try_for_member  [N];
  (* ram_style = "distributed" *)
  act_t     act_for_group    [N];
  logic [3:0] attempts_for_place [N];
  logic [3:0] attempts_for_head  [N];
  logic       parity_for_head    [N];

  burst_t burst_new;

  assign burst_new = {candidate.write, allocate_thread, candidate.bank, candidate.row, candidate.col};

  always_ff @(posedge clk) begin
    if (allocate) begin
      burst_for_group[free_index]  <= burst_new;
      burst_for_member[free_index] <= burst_new;
      place_for_head[free_index]   <= burst_new.place;
      place_for_next[free_index]   <= burst_new.place;
      write_for_place[free_index]  <= burst_new.write;
    end
  end

  attempt_t   try_new;
  act_t       act_new;
  logic [3:0] attempts_new;

  assign try_new      = {placed.offset, placed.phase, placed.slot[SPAN_BITS-1:0]};
  assign act_new      = {placed.with_act, placed.act_lead, placed_lead_tck, placed.act_offset,
                         placed.act_phase};
  assign attempts_new = placed.replay ? attempts_for_place[placed.index] + 4'd1 : 4'd1;

  always_ff @(posedge clk) begin
    if (placed_valid) begin
      try_for_group[placed.index]      <= try_new;
      try_for_member[placed.index]     <= {placed.offset, placed.slot[SPAN_BITS-1:0], attempts_new[0]};
      attempts_for_place[placed.index] <= attempts_new;
      attempts_for_head[placed.index]  <= attempts_new;
      parity_for_head[placed.index]    <= attempts_new[0];
      if (!placed.replay)
        act_for_group[placed.index] <= act_new;
    end
  end

  // --------------------------------------------------------------------------
  // Issue order of attempts
  // --------------------------------------------------------------------------
  // Every index is on the link twice at most, a superseded attempt and its
  // replay, so twice the table depth never fills.
  // One block RAM copy for each reader. Each is read at the pointer of the
  // next cycle, and a write to the same entry in the cycle of the read is
  // taken from a copy of the written entry.
  (* ram_style = "block", no_rw_check *)
  order_t              order_for_head [2 * N];
  (* ram_style = "block", no_rw_check *)
  order_t              order_for_next [2 * N];
  (* ram_style = "block", no_rw_check *)
  scan_order_t         order_for_scan [2 * N];
  order_t              order_new, order_written;
  logic [ORDER_BITS:0] order_head, order_tail, head_next;
  logic [ORDER_BITS:0] order_head_one, order_head_two, head_next_one;
  logic                pop_order;

  // The head pointer plus one and plus two are kept in registers, so that
  // the pop chooses the read addresses without an add behind it
  assign order_new     = {placed.index, write_for_place[placed.index], attempts_new[0]};
  assign pop_order     = head_pop && head_valid;
  assign head_next     = clear ? '0 : (pop_order ? order_head_one : order_head);
  assign head_next_one = clear ? (ORDER_BITS+1)'(1) : (pop_order ? order_head_two : order_head_one);

  always_ff @(posedge clk) begin
    if (placed_valid) begin
      order_for_head[order_tail[ORDER_BITS-1:0]] <= order_new;
      order_for_next[order_tail[ORDER_BITS-1:0]] <= order_new;
      order_for_scan[order_tail[ORDER_BITS-1:0]] <= {order_new.index, order_new.parity};
    end
    order_written <= order_new;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_head     <= '0;
      order_head_one <= (ORDER_BITS+1)'(1);
      order_head_two <= (ORDER_BITS+1)'(2);
      order_tail     <= '0;
    end else begin
      order_head     <= head_next;
      order_head_one <= head_next_one;
      order_head_two <= clear ? (ORDER_BITS+1)'(2) : order_head_two + (ORDER_BITS+1)'(pop_order);
      if (clear)
        order_tail <= '0;
      else if (placed_valid)
        order_tail <= order_tail + 1'b1;
    end
  end

  // synthesis translate_off
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      if (order_head_one != order_head + (ORDER_BITS+1)'(1) || order_head_two != order_head + (ORDER_BITS+1)'(2))
        $error("inflight_table: head pointer copies out of step");
    end
  end
  // synthesis translate_on

  // The head and the entry after it are read a cycle ahead. After a pop the
  // second one is the head, so results in consecutive cycles are matched
  // without a distributed RAM read in front of the match. The write flag is
  // stored with each attempt for the same reason.
  logic [TAG_INDEX_BITS-1:0] head_index_at  [2];
  logic                      head_parity_at [2];
  logic                      head_write_at  [2];
  place_t                    head_place_first, head_place_second;
  order_t                    head_read_first, head_read_second;
  logic                      head_written_first, head_written_second;
  order_t                    head_first, head_second;
  logic                      popped_last;

  // The tail is compared with every pointer that the pop can choose, so the
  // pop only selects a result
  logic tail_at_head, tail_at_one, tail_at_two, tail_at_zero, tail_at_first;

  assign tail_at_head  = (order_tail[ORDER_BITS-1:0] == order_head[ORDER_BITS-1:0]);
  assign tail_at_one   = (order_tail[ORDER_BITS-1:0] == order_head_one[ORDER_BITS-1:0]);
  assign tail_at_two   = (order_tail[ORDER_BITS-1:0] == order_head_two[ORDER_BITS-1:0]);
  assign tail_at_zero  = (order_tail[ORDER_BITS-1:0] == '0);
  assign tail_at_first = (order_tail[ORDER_BITS-1:0] == ORDER_BITS'(1));

  always_ff @(posedge clk) begin
    logic [ORDER_BITS-1:0] first, second;

    first               = head_next[ORDER_BITS-1:0];
    second              = head_next_one[ORDER_BITS-1:0];
    head_read_first     <= order_for_head[first];
    head_read_second    <= order_for_next[second];
    head_written_first  <= placed_valid && (clear ? tail_at_zero : (pop_order ? tail_at_one : tail_at_head));
    head_written_second <= placed_valid && (clear ? tail_at_first : (pop_order ? tail_at_two : tail_at_one));
  end

  // synthesis translate_off
  logic written_first_direct, written_second_direct;

  always_ff @(posedge clk) begin
    written_first_direct  <= placed_valid && (order_tail[ORDER_BITS-1:0] == head_next[ORDER_BITS-1:0]);
    written_second_direct <= placed_valid && (order_tail[ORDER_BITS-1:0] == head_next_one[ORDER_BITS-1:0]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n && (head_written_first != written_first_direct || head_written_second != written_second_direct))
      $error("inflight_table: selected tail compare differs from the compare at the read pointers");
  end
  // synthesis translate_on

  assign head_first  = head_written_first  ? order_written : head_read_first;
  assign head_second = head_written_second ? order_written : head_read_second;

  always_ff @(posedge clk) begin
    head_index_at[0]  <= head_first.index;
    head_index_at[1]  <= head_second.index;
    head_parity_at[0] <= head_first.parity;
    head_parity_at[1] <= head_second.parity;
    head_write_at[0]  <= head_first.write;
    head_write_at[1]  <= head_second.write;
    head_place_first  <= place_for_head[head_first.index];
    head_place_second <= place_for_next[head_second.index];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      popped_last <= 1'b0;
    else
      popped_last <= head_pop && head_valid && !clear;
  end

  place_t head_place;

  // synthesis translate_off
  logic head_read_met_write [2];

  always_ff @(posedge clk) begin
    head_read_met_write[0] <= allocate && head_first.index == free_index;
    head_read_met_write[1] <= allocate && head_second.index == free_index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n && head_pop && head_valid && head_read_met_write[popped_last ? 1 : 0])
      $error("inflight_table: matched head's address read in the cycle of its entry's write");
  end
  // synthesis translate_on

  logic head_parity;

  assign head_valid  = (order_head != order_tail);
  assign head_index_first  = head_index_at[0];
  assign head_index_second = head_index_at[1];
  assign head_write_first  = head_write_at[0];
  assign head_write_second = head_write_at[1];
  assign head_on_second    = popped_last;

  // The head registers lag a placement at the head by a cycle, so the check
  // skips that cycle, in which no result can be matched.
  // synthesis translate_off
  logic head_write_direct [2];
  logic head_placed_last;

  always_ff @(posedge clk) begin
    head_write_direct[0] <= write_for_place[head_first.index];
    head_write_direct[1] <= write_for_place[head_second.index];
    head_placed_last     <= placed_valid && order_tail[ORDER_BITS-1:0] == head_next[ORDER_BITS-1:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n && head_valid && !head_placed_last
        && head_write != (popped_last ? head_write_direct[1] : head_write_direct[0]))
      $error("inflight_table: head's write flag from the issue order differs from its burst's");
  end
  // synthesis translate_on

  assign head_index  = popped_last ? head_index_at[1]  : head_index_at[0];
  assign head_parity = popped_last ? head_parity_at[1] : head_parity_at[0];
  assign head_write  = popped_last ? head_write_at[1]  : head_write_at[0];
  assign head_place  = popped_last ? head_place_second : head_place_first;
  assign head_thread = head_place.thread;
  assign head_bank   = head_place.bank;
  assign head_row    = head_place.row;
  assign head_col    = head_place.col;

  // --------------------------------------------------------------------------
  // Address match
  // --------------------------------------------------------------------------
  logic [BANK_BITS-1:0] lookup_bank;
  logic [ROW_BITS-1:0]  lookup_row;
  logic [COL_BITS-1:0]  lookup_col;
  logic [N-1:0]         group_mask;

  // Kept as one net, so that synthesis shares the comparators among their
  // four users rather than copying them for each.
  (* keep *) logic [N-1:0] lookup_match;
  burst_t               group_burst;
  attempt_t             group_try;
  act_t                 group_act;

  // The group's fields are registered, so a replay request is looked up one
  // cycle after it reaches the head of its queue, and no distributed RAM
  // read reaches the scheduler's decision.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_burst <= '0;
      group_try   <= '0;
      group_act   <= '0;
    end else begin
      group_burst <= burst_for_group[group_index];
      group_try   <= try_for_group[group_index];
      group_act   <= act_for_group[group_index];
    end
  end

  // The selects are registered here from their next values, so that the
  // candidate, which is looked up most, passes one LUT before the compare.
  // The group lookup follows retry control's requeue, which waits for the
  // queued flag of the decided attempt, so the flag selects last.
  logic lookup_decided, lookup_other, group_lookup_next;

  assign group_lookup_next = decided_queued ? group_lookup_if_queued : group_lookup_if_unqueued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_decided <= 1'b0;
      lookup_other   <= 1'b0;
    end else begin
      lookup_decided <= decided_lookup_next;
      lookup_other   <= decided_lookup_next || group_lookup_next;
    end
  end

  always_comb begin
    if (!lookup_other) begin
      lookup_bank = candidate.bank;
      lookup_row  = candidate.row;
      lookup_col  = candidate.col;
    end else if (lookup_decided) begin
      lookup_bank = decided_bank;
      lookup_row  = decided_row;
      lookup_col  = decided_col;
    end else begin
      lookup_bank = group_burst.place.bank;
      lookup_row  = group_burst.place.row;
      lookup_col  = group_burst.place.col;
    end
  end

  // synthesis translate_off
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n && (lookup_decided != decided_lookup || lookup_other != (decided_lookup || group_lookup)))
      $error("inflight_table: registered lookup select differs from the lookup requests");
  end
  // synthesis translate_on

  // Each entry compares its address two bits at a time into kept nets, one
  // LUT4 a pair, and ANDs the pairs. Mapped freely, ABC spent over 30 LUT4
  // on each entry's compare instead of 18.
  localparam int ADDRESS_BITS = BANK_BITS + ROW_BITS + COL_BITS;
  localparam int PAIRS        = (ADDRESS_BITS + 1) / 2;

  // The pairs are then ANDed four at a time into kept nets as well, which
  // holds the match to two LUTs behind the pairs.
  localparam int QUADS = (PAIRS + 1 + 3) / 4;

  (* keep *) logic [PAIRS-1:0] pair_equal [N];
  (* keep *) logic [QUADS-1:0] quad_equal [N];

  always_comb begin
    logic [2*PAIRS-1:0] key;

    key = (2*PAIRS)'({lookup_bank, lookup_row, lookup_col});
    for (int i = 0; i < N; i++) begin
      logic [2*PAIRS-1:0] stored;
      logic [4*QUADS-1:0] terms;

      stored = (2*PAIRS)'({bank[i], row[i], col[i]});
      for (int k = 0; k < PAIRS; k++)
        pair_equal[i][k] = (stored[2*k +: 2] == key[2*k +: 2]);
      terms = {{(4*QUADS-PAIRS-1){1'b1}}, valid[i], pair_equal[i]};
      for (int q = 0; q < QUADS; q++)
        quad_equal[i][q] = &terms[4*q +: 4];
      lookup_match[i] = &quad_equal[i];
    end
  end

  // Held by a replay group in preparation, or a write behind a live read.
  // The entries that hold the candidate are registered and reduced in the
  // next cycle, so the hazard reaches the scheduler two cycles after the
  // candidate's address.
  logic [N-1:0] holding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      holding <= '0;
    else
      holding <= lookup_match & (queued | (candidate.write ? ~is_write : '0));
  end

  assign hazard = |holding;

  // Live reads to the candidate's address, for the younger-write flag. A
  // candidate is looked up in the cycle before its acceptance as well, so
  // the flag is set from this register rather than from the match behind
  // the lookup select, whose key can come from the verdict.
  logic [N-1:0] read_behind;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_behind <= '0;
    else
      read_behind <= lookup_match & ~is_write & {N{candidate.write && !lookup_other}};
  end

  // When a write's result is kept, every other live entry to its address is
  // younger, because an older one has either returned or made this write a
  // member of its own group. The group is therefore the whole match. The
  // leader's own bit is left as matched, because the scan skips the leader,
  // and a read's group is never scanned.
  assign group_mask = lookup_match & queued;

  // --------------------------------------------------------------------------
  // Free index
  // --------------------------------------------------------------------------
  // The lowest free entry is found in two registered steps, first within
  // each block of eight and then among the blocks, so an entry shows in the
  // result two cycles after it is freed or taken. Acceptances are at least
  // four cycles apart, so a taken entry has left the result before the next.
  localparam int BLOCKS = N / 8;

  logic [BLOCKS-1:0] block_free;
  logic [2:0]        block_first [BLOCKS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_free <= '0;
      for (int b = 0; b < BLOCKS; b++)
        block_first[b] <= '0;
    end else begin
      for (int b = 0; b < BLOCKS; b++) begin
        block_free[b]  <= 1'b0;
        block_first[b] <= '0;
        for (int i = 7; i >= 0; i--)
          if (!valid[8 * b + i]) begin
            block_free[b]  <= !clear;
            block_first[b] <= 3'(i);
          end
      end
    end
  end

  // The free index is also kept decoded, so that each entry takes the late
  // acceptance through one AND rather than behind an index compare
  logic [N-1:0] free_decoded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_valid   <= 1'b0;
      free_index   <= '0;
      free_decoded <= '0;
    end else begin
      free_valid   <= 1'b0;
      free_index   <= '0;
      free_decoded <= '0;
      for (int b = BLOCKS - 1; b >= 0; b--)
        if (block_free[b]) begin
          free_valid   <= !clear;
          free_index   <= {3'(b), block_first[b]};
          free_decoded <= N'(1) << {3'(b), block_first[b]};
        end
    end
  end

  // synthesis translate_off
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n && free_valid && free_decoded != (N'(1) << free_index))
      $error("inflight_table: decoded free index differs from the free index");
  end
  // synthesis translate_on

  // --------------------------------------------------------------------------
  // Entry updates
  // --------------------------------------------------------------------------
  // The decided index is also kept decoded, registered from the head index
  // beside the verdict, so that the late retire and requeue reach each entry
  // through one AND.
  logic [N-1:0] decided_decoded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      decided_decoded <= N'(1);
    else
      decided_decoded <= N'(1) << head_index;
  end

  // synthesis translate_off
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n && decided_decoded != (N'(1) << decided_index))
      $error("inflight_table: decoded decided index differs from the decided index");
  end
  // synthesis translate_on

  // A failing write's group. decided_queued comes late, so every flag that
  // the group sets takes it in its last LUT, which is a module of its own,
  // because synthesis keeps the hierarchy and so cannot pull the late terms
  // back into the logic in front of it.
  logic group_requeue_if_unqueued, group_requeue;

  assign group_requeue_if_unqueued = requeue_if_unqueued && decided_write;
  assign group_requeue             = group_requeue_if_unqueued && !decided_queued;

  // A write group decided while the group of its address is still being
  // placed claims that group's remaining members. Their replays in the
  // earlier group then leave them queued, which discards their results and
  // lets the later scan list them. One flag holds the claim on every entry,
  // because every replay is placed between two group scans and every member
  // has its group's address.
  logic group_address_decided, members_claimed, claimed_next, placed_release;

  assign group_address_decided = group_burst.write
                              && {decided_bank, decided_row, decided_col}
                                 == {group_burst.place.bank, group_burst.place.row, group_burst.place.col};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      members_claimed <= 1'b0;
    else
      members_claimed <= claimed_next;
  end

  assign placed_release = placed_valid && placed.replay && !members_claimed;

  // A free entry is never queued, so the acceptance leaves the queued flags
  // alone. decided_queued is the decided entry's own flag, so a retirement
  // never meets a queued entry, and a requeue of a queued attempt, which
  // retry control withholds, would set a flag that is already set. Each
  // flag therefore follows the requeue in the form it takes for an attempt
  // that is not queued, and only the match of a failing write's group waits
  // for decided_queued. The match wins over a replay of the entry placed in
  // its cycle, because that replay belongs to the earlier group.
  logic [N-1:0] released_here, queued_rest, queued_next;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      released_here[i] = placed_release && (placed.index == TAG_INDEX_BITS'(i));
      queued_rest[i]   = !clear && !released_here[i]
                      && (queued[i] || (requeue_if_unqueued && decided_decoded[i]));
    end
  end

  inflight_flag_select #(.N(N)) queued_select (
    .hold            (queued_rest),
    .match           (lookup_match),
    .set_if_unqueued (group_requeue_if_unqueued),
    .decided_queued  (decided_queued),
    .flag_next       (queued_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid         <= '0;
      queued        <= '0;
      is_write      <= '0;
      younger_write <= '0;
    end else begin
      queued <= queued_next;

      for (int i = 0; i < N; i++) begin
        logic chosen, retired_here;

        chosen       = allocate && free_decoded[i];
        retired_here = retire && decided_decoded[i];

        // A free entry follows the candidate, so its address flops need no
        // enable from the late acceptance
        if (!valid[i] && !clear) begin
          is_write[i] <= candidate.write;
          bank[i]     <= candidate.bank;
          row[i]      <= candidate.row;
          col[i]      <= candidate.col;
        end

        valid[i] <= !clear && (chosen || valid[i]) && !retired_here;

        // A free entry's flag is held clear, so an accepted entry starts
        // without it
        if (clear || !valid[i])
          younger_write[i] <= 1'b0;
        else if (allocate && read_behind[i])
          younger_write[i] <= 1'b1;
      end
    end
  end

  // synthesis translate_off
  // Claims are modelled per entry
  logic [N-1:0] valid_model, queued_model, claimed_model, younger_model;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_model   <= '0;
      queued_model  <= '0;
      claimed_model <= '0;
      younger_model <= '0;
    end else if (clear) begin
      valid_model   <= '0;
      queued_model  <= '0;
      claimed_model <= '0;
      younger_model <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        logic chosen, replayed_here, retired_here, requeued_here, claimed_here;

        chosen        = allocate && free_index == TAG_INDEX_BITS'(i);
        replayed_here = placed_valid && placed.replay && placed.index == TAG_INDEX_BITS'(i);
        retired_here  = retire && decided_index == TAG_INDEX_BITS'(i);
        requeued_here = requeue && ((decided_write && lookup_match[i]) || decided_index == TAG_INDEX_BITS'(i));
        claimed_here  = requeue && decided_write && lookup_match[i] && queued_model[i] && !replayed_here;

        if (chosen) begin
          valid_model[i]   <= 1'b1;
          queued_model[i]  <= 1'b0;
          claimed_model[i] <= 1'b0;
          younger_model[i] <= 1'b0;
        end else if (allocate && read_behind[i] && valid[i]) begin
          younger_model[i] <= 1'b1;
        end
        if (requeued_here)
          queued_model[i] <= 1'b1;
        else if (replayed_here && !claimed_model[i])
          queued_model[i] <= 1'b0;
        if (replayed_here)
          claimed_model[i] <= 1'b0;
        else if (claimed_here)
          claimed_model[i] <= 1'b1;
        if (retired_here) begin
          valid_model[i]   <= 1'b0;
          queued_model[i]  <= 1'b0;
          claimed_model[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      if ((queued & ~valid) != '0)
        $error("inflight_table: free entry queued");
      if (valid != valid_model || queued != queued_model)
        $error("inflight_table: entry flags differ from their updates by index compare");
      if ((claimed_model & ~queued_model) != '0)
        $error("inflight_table: claimed entry not queued");
      if (placed_valid && placed.replay && members_claimed != claimed_model[placed.index])
        $error("inflight_table: group claim flag differs from the claim on replayed entry %0d", placed.index);
      if (retire && claimed_model[decided_index])
        $error("inflight_table: retirement of claimed entry %0d", decided_index);
      if (group_scan && claimed_model != '0)
        $error("inflight_table: claimed entries left at a group scan");
      if (group_scan && group_requeue)
        $error("inflight_table: group scan in the cycle of a write group's decision");
      if (((younger_write ^ younger_model) & valid) != '0)
        $error("inflight_table: younger-write flag of a live entry differs from the flag set at its acceptance");
    end
  end
  // synthesis translate_on

  // synthesis translate_off
  logic [3:0] retries_model [N];

  always_ff @(posedge clk) begin
    if (allocate)
      retries_model[free_index] <= '0;
    else if (requeue)
      retries_model[decided_index] <= requeue_retries;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n && allocate && !clear
        && (read_behind & valid) != (lookup_match & ~is_write & {N{candidate.write}}))
      $error("inflight_table: registered reads behind the candidate differ from its match");
  end

  logic [BANK_BITS+ROW_BITS+COL_BITS-1:0] address_at_accept [N];

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++)
      if (allocate && !clear && free_index == TAG_INDEX_BITS'(i))
        address_at_accept[i] <= {candidate.bank, candidate.row, candidate.col};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n)
      for (int i = 0; i < N; i++)
        if (valid[i] && {bank[i], row[i], col[i]} != address_at_accept[i])
          $error("inflight_table: entry %0d holds an address other than its burst's", i);
  end
  // synthesis translate_on

  // --------------------------------------------------------------------------
  // Views
  // --------------------------------------------------------------------------
  // Retry counts are written at acceptance and at a requeue, which never
  // meet, because no burst is accepted in the cycle of a kept failure. The
  // write is made a cycle later from registers, to keep the verdict and the
  // acceptance out of the RAM's write port. No pop of an entry falls in the
  // cycle of that write (Issue Path, section 8), so the head reads the RAM
  // without a bypass, and a simulation check reports such a pop.
  logic                      retries_write;
  logic [TAG_INDEX_BITS-1:0] retries_index;
  logic [3:0]                retries_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      retries_write <= 1'b0;
    else
      retries_write <= allocate || requeue;
  end

  always_ff @(posedge clk) begin
    retries_index <= allocate ? free_index : decided_index;
    retries_value <= allocate ? 4'd0 : requeue_retries;
    if (retries_write)
      retries[retries_index] <= retries_value;
  end

  // An attempt is the latest of its burst when its attempt count bit 0 is
  // still the burst's. Two attempts at most are on the link, so one bit is
  // enough.
  assign head_retries       = retries[head_index];
  assign head_attempts      = attempts_for_head[head_index];

  // Whether the head is its burst's latest attempt and whether it is queued
  // are found for both head candidates, and the pop of the cycle before
  // selects last, so the head's index select is not in front of the reads.
  logic [1:0] latest_at, queued_at;

  always_comb begin
    latest_at[0] = (head_parity_at[0] == parity_for_head[head_index_at[0]]);
    latest_at[1] = (head_parity_at[1] == parity_for_head[head_index_at[1]]);
    queued_at[0] = queued[head_index_at[0]];
    queued_at[1] = queued[head_index_at[1]];
  end

  assign head_latest = popped_last ? latest_at[1] : latest_at[0];
  assign head_queued = popped_last ? queued_at[1] : queued_at[0];

  // synthesis translate_off
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      if (head_pop && (head_latest != (head_parity == head_attempts[0]) || head_queued != queued[head_index]))
        $error("inflight_table: head candidate flags differ from the flags at the head index");
      if (head_pop && head_valid && retries_write && retries_index == head_index)
        $error("inflight_table: pop of entry %0d in the cycle of its retry count write", head_index);
      if (head_pop && head_retries != retries_model[head_index])
        $error("inflight_table: retry count read behind the delayed write differs from the count");
    end
  end
  // synthesis translate_on

  assign head_younger_write = younger_write[head_index];

  // The attempt decided in the next cycle is the head of this one, so its
  // queued flag is registered from the head's flag with this cycle's updates
  // applied. A failing write also requeues the head when the head's address
  // is its own. The head's address leaves block RAM late, so that compare is
  // made in the next cycle, where the head's address is in the verdict.
  // The head's flag follows the requeue in the form it takes for an attempt
  // that is not queued, for the reason given at the entry flags.
  logic                 queued_held, requeued_write, requeued_write_next;
  logic [BANK_BITS-1:0] requeued_bank;
  logic [ROW_BITS-1:0]  requeued_row;
  logic [COL_BITS-1:0]  requeued_col;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued_held    <= 1'b0;
      requeued_write <= 1'b0;
      requeued_bank  <= '0;
      requeued_row   <= '0;
      requeued_col   <= '0;
    end else begin
      logic decided_head, released_head, kept_queued;

      decided_head  = (decided_index == head_index);
      released_head = placed_release && placed.index == head_index;
      kept_queued   = head_queued && !(allocate && free_index == head_index);

      queued_held    <= !clear && !released_head && ((requeue_if_unqueued && decided_head) || kept_queued);
      requeued_write <= requeued_write_next;
      requeued_bank  <= decided_bank;
      requeued_row   <= decided_row;
      requeued_col   <= decided_col;
    end
  end

  // Group claim and the write requeue of the next cycle
  inflight_flag_select #(.N(2)) claim_select (
    .hold            ({members_claimed && !group_scan && !clear, 1'b0}),
    .match           ({group_address_decided, valid[head_index]}),
    .set_if_unqueued (group_requeue_if_unqueued),
    .decided_queued  (decided_queued),
    .flag_next       ({claimed_next, requeued_write_next})
  );

  // Compared two bits to a LUT into kept nets, as the entries are, which
  // keeps the compare three LUTs deep in front of the requeue
  (* keep *) logic [PAIRS-1:0] decided_pair_equal;

  always_comb begin
    logic [2*PAIRS-1:0] decided_key, requeued_key;

    decided_key  = (2*PAIRS)'({decided_bank, decided_row, decided_col});
    requeued_key = (2*PAIRS)'({requeued_bank, requeued_row, requeued_col});
    for (int k = 0; k < PAIRS; k++)
      decided_pair_equal[k] = (decided_key[2*k +: 2] == requeued_key[2*k +: 2]);
  end

  assign decided_queued = queued_held || (requeued_write && (&decided_pair_equal));
  assign requeue        = requeue_if_unqueued && !decided_queued;
  assign retire         = retire_if_unqueued && !decided_queued;

  // synthesis translate_off
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      if (decided_queued != queued[decided_index])
        $error("inflight_table: registered queued flag of the decided attempt is wrong");
      if ((&decided_pair_equal) != ({decided_bank, decided_row, decided_col}
                                    == {requeued_bank, requeued_row, requeued_col}))
        $error("inflight_table: paired compare of the decided address is wrong");
    end
  end
  // synthesis translate_on

  // A read's kept result never meets a live write to its address, because
  // that write's latest attempt would have returned first.
  // synthesis translate_off
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ;
    else if (!clear && (retire || requeue) && !decided_write)
      for (int i = 0; i < N; i++)
        if (i != int'(decided_index) && valid[i] && is_write[i] && bank[i] == decided_bank
            && row[i] == decided_row && col[i] == decided_col)
          $error("inflight_table: kept read result of tag %0d with a live write to its address",
                 decided_index);
  end
  // synthesis translate_on

  assign group_write        = group_burst.write;
  assign group_bank         = group_burst.place.bank;
  assign group_row          = group_burst.place.row;
  assign group_offset       = group_try.offset;
  assign group_phase        = group_try.phase;
  assign group_slot         = group_try.slot;
  assign group_with_act     = group_act.with_act;
  assign group_act_lead     = group_act.lead;
  assign group_act_lead_tck = group_act.lead_tck;
  assign group_act_offset   = group_act.offset;
  assign group_act_phase    = group_act.phase;

  // --------------------------------------------------------------------------
  // Replay group members
  // --------------------------------------------------------------------------
  // The members of a write's group are the latest attempts to its address
  // that were issued after its failing attempt. An attempt is a burst's
  // latest when its attempt count bit 0 is still the burst's, which holds
  // because a member has at most two attempts after the failing one. They are found by a scan of
  // the issue-order queue from the attempt after the failing one, one entry
  // a cycle, and listed in slot order. The scan starts only after the
  // command queue has drained, so every member has its attempt queued by
  // then. Members whose superseded results have returned are still found,
  // because the scan starts where the failing attempt was popped.
  (* ram_style = "distributed" *)
  logic [ORDER_BITS:0]       scan_from [N];
  logic [ORDER_BITS:0]       scan_start;
  scan_try_t                 scan_try;
  logic [ORDER_BITS:0]       scan_at;
  logic                      scan_active, scan_loaded;
  logic [TAG_INDEX_BITS-1:0] scan_index;
  logic                      scan_parity;
  logic [N-1:0]              scan_mask;
  logic [TAG_INDEX_BITS-1:0] scan_leader;
  (* ram_style = "block", no_rw_check *)
  member_t                   members [N];
  logic [TAG_INDEX_BITS:0]   list_write, list_read;
  member_t                   member;
  logic                      scan_hit;
  member_t                   scan_member, leader_member;

  // The start of a scan is read in every cycle, so it holds the group index
  // of the cycle before. The index is steady for a cycle before a scan
  // starts, because the group's fields are read from it. The starts are kept
  // in distributed RAM, because a block RAM output would lead the scan
  // pointer into its compare with the tail.
  always_ff @(posedge clk) begin
    if (requeue)
      scan_from[decided_index] <= order_head;
    scan_start <= scan_from[group_index];
  end

  assign scan_hit = scan_loaded && scan_mask[scan_index] && (scan_index != scan_leader)
                 && (scan_parity == scan_try.parity);

  // The scan reads the issue order and then the scanned entry's fields from
  // block RAM, each at the pointer or index of the next cycle. An entry
  // placed in the cycle that starts the scan is taken from a copy of the
  // write. Neither acceptances nor placements are made while the scan runs,
  // so the fields' read never meets a write to its entry.
  logic [ORDER_BITS:0]       scan_at_next;
  scan_order_t               scan_read, scan_entry;
  logic                      scan_written;
  logic [TAG_INDEX_BITS-1:0] scan_next;
  burst_t                    scan_burst;

  // While no scan runs the pointer follows the start of the pending group,
  // so a scan starts without the scheduler's group_scan in the read address
  always_comb begin
    scan_at_next = scan_at;
    if (!scan_active)
      scan_at_next = scan_start;
    else if (scan_at != order_tail)
      scan_at_next = scan_at + 1'b1;
  end

  always_ff @(posedge clk) begin
    scan_read    <= order_for_scan[scan_at_next[ORDER_BITS-1:0]];
    scan_written <= placed_valid && (order_tail[ORDER_BITS-1:0] == scan_at_next[ORDER_BITS-1:0]);
  end

  assign scan_entry = scan_written ? {order_written.index, order_written.parity} : scan_read;
  assign scan_next  = scan_entry.index;

  always_ff @(posedge clk) begin
    scan_burst <= burst_for_member[scan_next];
    scan_try   <= try_for_member[scan_next];
  end

  assign scan_member = {scan_index, scan_burst, scan_try.offset, scan_try.slot};
  assign leader_member = {group_index, group_burst, group_try.offset, group_try.slot};

  // A group that places its own ACT first lists its leader's column command
  // as the first member.
  logic                      list_put;
  logic [TAG_INDEX_BITS-1:0] list_at;
  member_t                   list_entry;

  always_comb begin
    list_put   = 1'b1;
    list_at    = '0;
    list_entry = leader_member;
    if (!(group_scan && group_act.with_act)) begin
      list_put   = scan_hit;
      list_at    = list_write[TAG_INDEX_BITS-1:0];
      list_entry = scan_member;
    end
  end

  always_ff @(posedge clk) begin
    if (list_put)
      members[list_at] <= list_entry;
  end

  // The list is read from block RAM at list_read in every cycle, and a
  // member is taken from that read in the cycle after. A member written in
  // the cycle before it is taken is not in the read yet, so it is taken
  // from a copy of the write.
  member_t                   list_read_word, list_put_word, list_next;
  logic [TAG_INDEX_BITS-1:0] list_put_at;
  logic                      list_put_last;

  always_ff @(posedge clk) begin
    list_read_word <= members[list_read[TAG_INDEX_BITS-1:0]];
    list_put_word  <= list_entry;
    list_put_at    <= list_at;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      list_put_last <= 1'b0;
    else
      list_put_last <= list_put;
  end

  assign list_next = (list_put_last && list_put_at == list_read[TAG_INDEX_BITS-1:0])
                   ? list_put_word : list_read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_at      <= '0;
      scan_active  <= 1'b0;
      scan_loaded  <= 1'b0;
      scan_index   <= '0;
      scan_parity  <= 1'b0;
      scan_mask    <= '0;
      scan_leader  <= '0;
      list_write   <= '0;
      list_read    <= '0;
      member_valid <= 1'b0;
      member       <= '0;
    end else if (clear) begin
      scan_active  <= 1'b0;
      scan_loaded  <= 1'b0;
      list_write   <= '0;
      list_read    <= '0;
      member_valid <= 1'b0;
    end else begin
      scan_at <= scan_at_next;
      if (group_scan) begin
        scan_active  <= group_write;
        scan_loaded  <= 1'b0;
        scan_mask    <= group_mask;
        scan_leader  <= group_index;
        list_write   <= (TAG_INDEX_BITS+1)'(group_act.with_act);
        list_read    <= '0;
        member_valid <= 1'b0;
      end else begin
        scan_loaded <= 1'b0;
        if (scan_active) begin
          if (scan_at == order_tail) begin
            scan_active <= 1'b0;
          end else begin
            scan_index  <= scan_entry.index;
            scan_parity <= scan_entry.parity;
            scan_loaded <= 1'b1;
          end
        end
        if (scan_hit)
          list_write <= list_write + 1'b1;

        if (member_take)
          member_valid <= 1'b0;
        else if (!member_valid && list_read != list_write && !scan_active && !scan_loaded) begin
          member       <= list_next;
          member_valid <= 1'b1;
          list_read    <= list_read + 1'b1;
        end
      end
    end
  end

  // The scheduler reads scan_done only in its scan step, where group_scan is
  // low, so the start of a scan is kept out of the flag
  assign scan_done     = !scan_active && !scan_loaded;
  assign member_more   = (list_read != list_write);
  assign member_index  = member.index;
  assign member_write  = member.burst.write;
  assign member_thread = member.burst.place.thread;
  assign member_bank   = member.burst.place.bank;
  assign member_row    = member.burst.place.row;
  assign member_col    = member.burst.place.col;
  assign member_offset = member.offset;
  assign member_slot   = member.slot;

  // synthesis translate_off
  logic [TAG_INDEX_BITS-1:0] group_index_last;
  logic                      scan_from_written;

  always_ff @(posedge clk) begin
    group_index_last  <= group_index;
    scan_from_written <= requeue && (decided_index == group_index);
  end

  always_ff @(posedge clk) begin
    if (allocate && requeue)
      $error("inflight_table: acceptance in the cycle of a requeue");
    if (allocate && valid[free_index])
      $error("inflight_table: allocation of a live entry");
    if ((allocate || placed_valid) && scan_active)
      $error("inflight_table: acceptance or placement during a replay group scan");
    if (group_scan && group_write)
      assert ((ORDER_BITS+1)'(order_tail - scan_start) <= (ORDER_BITS+1)'(2 * N))
        else $error("inflight_table: issue-order queue overwrote part of a group's scan");
    if (group_scan && (group_index != group_index_last || scan_from_written))
      $error("inflight_table: scan start read for another group index");
    if (group_scan && scan_at_next != scan_start)
      $error("inflight_table: scan started away from its start pointer");
  end

  // Addresses as accepted, against the flops that follow the candidate
  logic [BANK_BITS-1:0] accepted_bank [N];
  logic [ROW_BITS-1:0]  accepted_row  [N];
  logic [COL_BITS-1:0]  accepted_col  [N];
  logic [N-1:0]         accepted_write;

  always_ff @(posedge clk) begin
    if (allocate) begin
      accepted_bank[free_index]  <= candidate.bank;
      accepted_row[free_index]   <= candidate.row;
      accepted_col[free_index]   <= candidate.col;
      accepted_write[free_index] <= candidate.write;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n)
      for (int i = 0; i < N; i++)
        if (valid[i] && (bank[i] != accepted_bank[i] || row[i] != accepted_row[i] || col[i] != accepted_col[i]
                         || is_write[i] != accepted_write[i]))
          $error("inflight_table: address of entry %0d differs from its accepted burst", i);
  end
  // synthesis translate_on

endmodule

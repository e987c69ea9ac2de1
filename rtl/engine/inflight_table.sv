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

  // Address lookup for acceptance, or for a replay group when group_lookup
  input  burst_req_t                candidate,
  input  logic                      group_lookup,
  output logic                      hazard,

  // Acceptance of the candidate
  output logic                      free_valid,
  output logic [TAG_INDEX_BITS-1:0] free_index,
  input  logic                      allocate,
  input  logic [2:0]                allocate_thread,

  // Column command placed
  input  logic                      placed_valid,
  input  placed_t                   placed,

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
  output logic [1:0]                head_pending,
  output logic                      head_queued,
  output logic                      head_younger_write,
  input  logic                      head_pop,

  // Decisions of retry control, one cycle after the head was matched
  input  logic                      retire,
  input  logic                      requeue,
  input  logic [TAG_INDEX_BITS-1:0] decided_index,
  input  logic                      decided_write,
  input  logic [BANK_BITS-1:0]      decided_bank,
  input  logic [ROW_BITS-1:0]       decided_row,
  input  logic [COL_BITS-1:0]       decided_col,
  output logic                      decided_older_write,

  // Replay group
  input  logic [TAG_INDEX_BITS-1:0] group_index,
  output logic [INFLIGHT_DEPTH-1:0] group_mask,
  output logic                      group_write,
  output logic [BANK_BITS-1:0]      group_bank,
  output logic [ROW_BITS-1:0]       group_row,
  output logic [3:0]                group_offset,
  output logic [PHASE_BITS-1:0]     group_phase,
  output logic [SPAN_BITS-1:0]      group_slot,
  output logic                      group_with_act,
  output logic [7:0]                group_act_lead,
  output logic [3:0]                group_act_offset,
  output logic [PHASE_BITS-1:0]     group_act_phase,

  // Group member being placed
  input  logic [TAG_INDEX_BITS-1:0] member_index,
  output logic                      member_write,
  output logic [2:0]                member_thread,
  output logic [BANK_BITS-1:0]      member_bank,
  output logic [ROW_BITS-1:0]       member_row,
  output logic [COL_BITS-1:0]       member_col,
  output logic [3:0]                member_offset,
  output logic [SPAN_BITS-1:0]      member_slot [INFLIGHT_DEPTH],

  output logic [INFLIGHT_DEPTH-1:0] entry_valid,
  output logic                      empty
);

  localparam int N          = INFLIGHT_DEPTH;
  localparam int ORDER_BITS = TAG_INDEX_BITS + 1;

  typedef struct packed {
    logic                 write;
    logic [2:0]           thread;
    logic [BANK_BITS-1:0] bank;
    logic [ROW_BITS-1:0]  row;
    logic [COL_BITS-1:0]  col;
  } burst_t;

  typedef struct packed {
    logic [3:0]            offset;
    logic [PHASE_BITS-1:0] phase;
    logic [SPAN_BITS-1:0]  slot;
  } attempt_t;

  typedef struct packed {
    logic                  with_act;
    logic [7:0]            lead;
    logic [3:0]            offset;
    logic [PHASE_BITS-1:0] phase;
  } act_t;

  typedef struct packed {
    logic [TAG_INDEX_BITS-1:0] index;
    burst_t                    burst;
  } order_t;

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
  logic [1:0]           pending [N];

  assign entry_valid = valid;
  assign empty       = (valid == '0);

  // --------------------------------------------------------------------------
  // Burst fields, written once per allocation or attempt
  // --------------------------------------------------------------------------
  // Copies are kept per reader so that each view is one distributed RAM read.
  burst_t   burst_for_group  [N];
  burst_t   burst_for_member [N];
  attempt_t try_for_group    [N];
  attempt_t try_for_member   [N];
  act_t     act_for_group    [N];
  logic [3:0] attempts_for_place [N];
  logic [3:0] attempts_for_head  [N];

  burst_t burst_new;

  assign burst_new = '{write  : candidate.write,
                       thread : allocate_thread,
                       bank   : candidate.bank,
                       row    : candidate.row,
                       col    : candidate.col};

  always_ff @(posedge clk) begin
    if (allocate) begin
      burst_for_group[free_index]  <= burst_new;
      burst_for_member[free_index] <= burst_new;
    end
  end

  attempt_t   try_new;
  act_t       act_new;
  logic [3:0] attempts_new;

  assign try_new      = '{offset : placed.offset,
                          phase  : placed.phase,
                          slot   : placed.slot[SPAN_BITS-1:0]};
  assign act_new      = '{with_act : placed.with_act,
                          lead     : placed.act_lead,
                          offset   : placed.act_offset,
                          phase    : placed.act_phase};
  assign attempts_new = placed.replay ? attempts_for_place[placed.index] + 4'd1 : 4'd1;

  always_ff @(posedge clk) begin
    if (placed_valid) begin
      try_for_group[placed.index]      <= try_new;
      try_for_member[placed.index]     <= try_new;
      attempts_for_place[placed.index] <= attempts_new;
      attempts_for_head[placed.index]  <= attempts_new;
      if (!placed.replay)
        act_for_group[placed.index] <= act_new;
    end
  end

  // --------------------------------------------------------------------------
  // Issue order of attempts
  // --------------------------------------------------------------------------
  // Every index is on the link twice at most, a superseded attempt and its
  // replay, so twice the table depth never fills.
  order_t              order [2 * N];
  logic [ORDER_BITS:0] order_head, order_tail;
  order_t              head_entry;

  always_ff @(posedge clk) begin
    if (placed_valid)
      order[order_tail[ORDER_BITS-1:0]] <= '{index: placed.index, burst: burst_for_member[placed.index]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_head <= '0;
      order_tail <= '0;
    end else if (clear) begin
      order_head <= '0;
      order_tail <= '0;
    end else begin
      if (placed_valid)
        order_tail <= order_tail + 1'b1;
      if (head_pop && head_valid)
        order_head <= order_head + 1'b1;
    end
  end

  assign head_entry  = order[order_head[ORDER_BITS-1:0]];
  assign head_valid  = (order_head != order_tail);
  assign head_index  = head_entry.index;
  assign head_write  = head_entry.burst.write;
  assign head_thread = head_entry.burst.thread;
  assign head_bank   = head_entry.burst.bank;
  assign head_row    = head_entry.burst.row;
  assign head_col    = head_entry.burst.col;

  // --------------------------------------------------------------------------
  // Address match
  // --------------------------------------------------------------------------
  // The thread field of the group copy is written but never read
  /* verilator lint_off UNUSEDSIGNAL */
  burst_t group_burst;
  /* verilator lint_on UNUSEDSIGNAL */

  assign group_burst = burst_for_group[group_index];

  logic [BANK_BITS-1:0] lookup_bank;
  logic [ROW_BITS-1:0]  lookup_row;
  logic [COL_BITS-1:0]  lookup_col;
  logic [N-1:0]         lookup_match, decided_match;
  logic                 group_address_write;
  logic [BANK_BITS-1:0] group_address_bank;
  logic [ROW_BITS-1:0]  group_address_row;
  logic [COL_BITS-1:0]  group_address_col;

  // The group's address is registered, so a replay request is looked up one
  // cycle after it reaches the head of its queue.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_address_write <= 1'b0;
      group_address_bank  <= '0;
      group_address_row   <= '0;
      group_address_col   <= '0;
    end else begin
      group_address_write <= group_burst.write;
      group_address_bank  <= group_burst.bank;
      group_address_row   <= group_burst.row;
      group_address_col   <= group_burst.col;
    end
  end

  assign lookup_bank = group_lookup ? group_address_bank : candidate.bank;
  assign lookup_row  = group_lookup ? group_address_row  : candidate.row;
  assign lookup_col  = group_lookup ? group_address_col  : candidate.col;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      lookup_match[i]  = valid[i] && bank[i] == lookup_bank && row[i] == lookup_row && col[i] == lookup_col;
      decided_match[i] = valid[i] && bank[i] == decided_bank && row[i] == decided_row
                      && col[i] == decided_col;
    end
  end

  // Held by a replay group in preparation, or a write behind a live read
  assign hazard = |(lookup_match & (queued | (candidate.write ? ~is_write : '0)));

  // When a write's result is kept, every other live entry to its address is
  // younger, because an older one has either returned or made this write a
  // member of its own group. The group is therefore the whole match.
  always_comb begin
    group_mask = '0;
    if (group_address_write)
      group_mask = lookup_match & queued;
    group_mask[group_index] = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Free index
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_index <= '0;
    end else begin
      free_valid <= 1'b0;
      free_index <= '0;
      for (int i = N - 1; i >= 0; i--) begin
        if (!valid[i] && !(allocate && free_index == TAG_INDEX_BITS'(i))) begin
          free_valid <= !clear;
          free_index <= TAG_INDEX_BITS'(i);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entry updates
  // --------------------------------------------------------------------------
  logic [N-1:0] requeue_set;

  always_comb begin
    requeue_set = '0;
    if (requeue) begin
      if (decided_write)
        requeue_set = decided_match;
      requeue_set[decided_index] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid         <= '0;
      queued        <= '0;
      is_write      <= '0;
      younger_write <= '0;
      for (int i = 0; i < N; i++) begin
        bank[i]    <= '0;
        row[i]     <= '0;
        col[i]     <= '0;
        retries[i] <= '0;
        pending[i] <= '0;
      end
    end else if (clear) begin
      valid         <= '0;
      queued        <= '0;
      younger_write <= '0;
      for (int i = 0; i < N; i++)
        pending[i] <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        logic chosen, placed_here, popped_here, retired_here;

        chosen       = allocate && (free_index == TAG_INDEX_BITS'(i));
        placed_here  = placed_valid && (placed.index == TAG_INDEX_BITS'(i));
        popped_here  = head_pop && head_valid && (head_index == TAG_INDEX_BITS'(i));
        retired_here = retire && (decided_index == TAG_INDEX_BITS'(i));

        // Acceptance
        if (chosen) begin
          valid[i]         <= 1'b1;
          queued[i]        <= 1'b0;
          is_write[i]      <= candidate.write;
          younger_write[i] <= 1'b0;
          bank[i]          <= candidate.bank;
          row[i]           <= candidate.row;
          col[i]           <= candidate.col;
          retries[i]       <= '0;
        end else if (allocate && lookup_match[i] && !is_write[i] && candidate.write) begin
          younger_write[i] <= 1'b1;
        end

        // Attempts on the link
        if (placed_here && !popped_here)
          pending[i] <= pending[i] + 2'd1;
        else if (popped_here && !placed_here)
          pending[i] <= pending[i] - 2'd1;

        if (placed_here && placed.replay)
          queued[i] <= 1'b0;
        else if (requeue_set[i])
          queued[i] <= 1'b1;

        if (requeue && decided_index == TAG_INDEX_BITS'(i))
          retries[i] <= retries[i] + 4'd1;

        // Final
        if (retired_here) begin
          valid[i]  <= 1'b0;
          queued[i] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Views
  // --------------------------------------------------------------------------
  assign head_retries       = retries[head_index];
  assign head_attempts      = attempts_for_head[head_index];
  assign head_pending       = pending[head_index];
  assign head_queued        = queued[head_index];
  assign head_younger_write = younger_write[head_index];

  // A live write to the decided burst's address other than the burst itself
  always_comb begin
    logic [N-1:0] others;
    others = decided_match & is_write;
    others[decided_index] = 1'b0;
    decided_older_write = (others != '0);
  end

  attempt_t group_try;
  act_t     group_act;

  assign group_try        = try_for_group[group_index];
  assign group_act        = act_for_group[group_index];
  assign group_write      = group_burst.write;
  assign group_bank       = group_burst.bank;
  assign group_row        = group_burst.row;
  assign group_offset     = group_try.offset;
  assign group_phase      = group_try.phase;
  assign group_slot       = group_try.slot;
  assign group_with_act   = group_act.with_act;
  assign group_act_lead   = group_act.lead;
  assign group_act_offset = group_act.offset;
  assign group_act_phase  = group_act.phase;

  burst_t member_burst;

  assign member_burst  = burst_for_member[member_index];
  assign member_write  = member_burst.write;
  assign member_thread = member_burst.thread;
  assign member_bank   = member_burst.bank;
  assign member_row    = member_burst.row;
  assign member_col    = member_burst.col;
  assign member_offset = try_for_member[member_index].offset;

  // Slots of the latest attempts, compared in parallel by the group emitter
  logic [SPAN_BITS-1:0] slot_low [N];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < N; i++)
        slot_low[i] <= '0;
    end else if (placed_valid) begin
      slot_low[placed.index] <= placed.slot[SPAN_BITS-1:0];
    end
  end

  assign member_slot = slot_low;

endmodule

// ============================================================================
// issue_scheduler.sv
// Thread arbitration, command placement and slot filling
// ============================================================================

module issue_scheduler
  import gte_pkg::*;
  import issue_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clear,

  input  slot_t                     slot_base,
  input  slot_t                     slot_base_next,
  input  slot_t                     slot_base_after,
  input  logic [1:0]                slot_n,
  input  logic [1:0]                slot_n_ahead [4],
  input  logic                      frame_start_after,

  input  sched_cfg_t                cfg,
  input  timing_t                   timing,
  input  logic                      generation,
  input  logic                      accept_enable,
  input  logic                      issue_enable,

  // Threads
  input  logic [NUM_THREADS-1:0]    req_valid,
  input  burst_req_t                req [NUM_THREADS],
  output logic [NUM_THREADS-1:0]    req_ready,
  input  logic [NUM_THREADS-1:0]    req_drop,

  // In-flight table
  output burst_req_t                candidate,
  input  logic                      hazard,
  input  logic                      free_valid,
  input  logic [TAG_INDEX_BITS-1:0] free_index,
  output logic                      allocate,
  output logic [2:0]                allocate_thread,
  output logic                      placed_valid,
  output placed_t                   placed,
  output logic [11:0]               placed_lead_tck,

  // Replay groups
  input  logic                      replay_valid,
  input  logic                      replay_ready,
  input  logic [TAG_INDEX_BITS-1:0] replay_index,
  output logic                      replay_take,
  input  logic                      failing,
  input  logic                      group_write,
  input  logic [BANK_BITS-1:0]      group_bank,
  input  logic [ROW_BITS-1:0]       group_row,
  input  logic [3:0]                group_offset,
  input  logic [PHASE_BITS-1:0]     group_phase,
  input  logic [SPAN_BITS-1:0]      group_slot,
  input  logic                      group_with_act,
  input  logic [7:0]                group_act_lead,
  input  logic [11:0]               group_act_lead_tck,
  input  logic [3:0]                group_act_offset,
  input  logic [PHASE_BITS-1:0]     group_act_phase,
  output logic                      group_scan,
  input  logic                      scan_done,
  input  logic                      member_valid,
  input  logic                      member_more,
  output logic                      member_take,
  input  logic [TAG_INDEX_BITS-1:0] member_index,
  input  logic                      member_write,
  input  logic [2:0]                member_thread,
  input  logic [BANK_BITS-1:0]      member_bank,
  input  logic [ROW_BITS-1:0]       member_row,
  input  logic [COL_BITS-1:0]       member_col,
  input  logic [3:0]                member_offset,
  input  logic [SPAN_BITS-1:0]      member_slot,

  // Check path
  output logic                      issue_valid,
  output issue_evt_t                issue_evt,

  // Replay buffer
  input  logic [INFLIGHT_DEPTH-1:0] data_complete,
  input  logic                      completing_valid,
  input  logic [TAG_INDEX_BITS-1:0] completing_index,
  output logic                      buffer_read,
  output logic [TAG_INDEX_BITS+2:0] buffer_address,
  input  eword_t                    buffer_data,

  // Transmit crossing
  output logic                      tx_push,
  output tx_entry_t                 tx_entry,
  input  logic                      tx_ready,

  // Mode register write
  input  logic                      mrs_request,
  input  logic [3:0]                mrs_register,
  input  logic [11:0]               mrs_value,
  output logic                      mrs_done,

  // Status
  output logic                      tx_refused,
  output logic                      data_late,
  output logic                      idle,
  output logic                      count_first,
  output logic                      count_read,
  output logic                      count_write,
  output logic                      count_replay
);

  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_PREA,
    STEP_PRE,
    STEP_ACT,
    STEP_COL,
    STEP_REFAB,
    STEP_REFPB,
    STEP_MRS,
    STEP_GROUP_SCAN,
    STEP_GROUP_START,
    STEP_GROUP_RUN
  } step_t;

  typedef enum logic [2:0] {
    JOB_PREA,
    JOB_BURST,
    JOB_GROUP,
    JOB_REFRESH,
    JOB_MRS
  } job_t;

  typedef struct packed {
    op_t                       op;
    logic [BANK_BITS-1:0]      bank;
    logic [ROW_BITS-1:0]       row;
    logic [COL_BITS-1:0]       col;
    logic [TAG_INDEX_BITS-1:0] index;
    logic [2:0]                thread;
    logic                      write;
    logic                      column;
    logic                      replay;
    logic                      position;
    logic [3:0]                offset;
    logic [5:0]                time_in_window;
    logic [5:0]                advance;
    logic signed [6:0]         window_time;
    logic signed [7:0]         ahead;
    slot_t                     slot;
    logic [PHASE_BITS-1:0]     phase;
    logic                      with_act;
    logic [7:0]                act_lead;
    logic [11:0]               act_lead_tck;
    logic [3:0]                act_offset;
    logic [PHASE_BITS-1:0]     act_phase;
    logic [NUM_BANKS-1:0]      open_mask;
  } commit_t;

  // Replay groups span at most one loop, plus K and the data slots of their
  // last write (Issue and Replay Protocol Models, section 6)
  localparam int REPLAY_SPAN = 512;

  // Placement in its commit cycle
  commit_t commit;
  logic    commit_valid;

  logic [1:0] slot_n_next;

  assign slot_n_next = slot_n_ahead[0];

  // --------------------------------------------------------------------------
  // Slot phase within the frame
  // --------------------------------------------------------------------------
  logic [PHASE_BITS-1:0] slot_phase [2];   // of the next window

  function automatic logic [PHASE_BITS-1:0] phase_add(input logic [PHASE_BITS-1:0] phase,
                                                      input logic [1:0] step);
    logic [PHASE_BITS:0] sum;
    sum = (PHASE_BITS+1)'(phase) + (PHASE_BITS+1)'(step);
    return (sum >= (PHASE_BITS+1)'(SLOTS_PER_FRAME))
           ? PHASE_BITS'(sum - (PHASE_BITS+1)'(SLOTS_PER_FRAME)) : PHASE_BITS'(sum);
  endfunction

  // Registered a cycle ahead, from the frame start of the window after
  logic [PHASE_BITS-1:0] phase_first;

  assign phase_first = frame_start_after ? '0 : phase_add(slot_phase[0], slot_n_ahead[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase[0] <= '0;
      slot_phase[1] <= PHASE_BITS'(1);
    end else begin
      slot_phase[0] <= phase_first;
      slot_phase[1] <= frame_start_after ? PHASE_BITS'(1) : phase_add(slot_phase[0], slot_n_ahead[0] + 2'd1);
    end
  end

  // --------------------------------------------------------------------------
  // Slot length in force
  // --------------------------------------------------------------------------
  // The scheduler and the timing checker take a new TCK_PER_SLOT a cycle
  // after the register, and every copy registered a cycle ahead is formed
  // from the register, so each copy equals the length in force. The slot
  // decisions of the cycle in which the register changes and of the five
  // after it are dropped, because the checker's results in them still count
  // the windows ahead at the old length.
  logic [4:0] slot_tck;
  logic       slot_tck_new;
  logic [2:0] slot_tck_hold;

  assign slot_tck_new = (cfg.tck_per_slot != slot_tck);

  always_ff @(posedge clk)
    slot_tck <= cfg.tck_per_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slot_tck_hold <= '0;
    else if (slot_tck_new)
      slot_tck_hold <= 3'd5;
    else if (slot_tck_hold != '0)
      slot_tck_hold <= slot_tck_hold - 3'd1;
  end

  // --------------------------------------------------------------------------
  // Acceptance
  // --------------------------------------------------------------------------
  logic                      cand_valid;
  logic                      cand_live;
  logic [2:0]                cand_thread;
  burst_req_t                cand_req;
  logic [2:0]                last_thread;
  logic [1:0]                gap;
  logic [2:0]                write_gap;
  logic [1:0]                queue_count;
  logic [TAG_INDEX_BITS-1:0] queue_index  [2];
  burst_req_t                queue_req    [2];
  burst_req_t                queue_head;
  logic [2:0]                queue_thread [2];
  logic [BANK_BITS-1:0]      queue_bank   [2];
  logic [ROW_BITS-1:0]       queue_row    [2];
  logic                      queue_hit    [2];
  logic                      queue_open   [2];
  logic                      cand_hit, cand_open;
  logic [1:0]                queue_rows_next [2];
  logic [1:0]                cand_rows_next;
  // The step is not recoded as a state machine, because the recoded next
  // state put the placement many LUT levels in front of the step register
  (* fsm_encoding = "none" *) step_t step;
  job_t                      job;
  logic                      accept_open, accept, cand_drop;
  logic                      job_select_burst;

  assign candidate   = cand_req;

  // Read the head through a copy, because Icarus aborts on a member select of an array element
  assign queue_head  = queue_req[0];
  assign accept_open = accept_enable && !clear && (gap == 2'd0) && free_valid
                    && !(commit_valid && commit.replay)
                    && (queue_count != 2'd2) && !replay_valid && !failing
                    && (job != JOB_GROUP || step == STEP_IDLE);
  // The address hazard is taken from two cycles before, so it cannot see a
  // failure decided in this cycle. No burst is accepted in that cycle,
  // because it would join neither the replay group nor its hold. From the
  // next cycle on, replay_valid blocks acceptance.
  logic hazard_q, hazard_seen, hazard_known;
  logic hazard_clean;

  // The check path writes a burst's data into the replay buffer over five
  // cycles through one port, so a write waits one cycle longer than a read.
  logic spacing_ok;

  assign spacing_ok  = !cand_req.write || (write_gap == 3'd0);
  assign accept      = cand_valid && hazard_known && cand_live && accept_open && !hazard_q
                    && spacing_ok;
  assign cand_drop   = cand_valid && (!cand_live || (hazard_known && accept_open && hazard_q));

  // The in-flight table matches the candidate in one cycle and reduces the
  // match in the next, so the hazard is known when the candidate has been
  // looked up for two cycles in a row.
  assign hazard_clean = cand_valid && !replay_valid && !failing && !accept && !cand_drop && !clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hazard_q     <= 1'b0;
      hazard_seen  <= 1'b0;
      hazard_known <= 1'b0;
    end else begin
      hazard_q     <= hazard;
      hazard_seen  <= hazard_clean;
      hazard_known <= hazard_seen && hazard_clean;
    end
  end

  // req_ready is registered, because the threads sit far from the scheduler
  // and the acceptance would otherwise drive their queue enables across the
  // channel. A thread still offers the accepted request in the cycle its
  // ready arrives, so the round robin leaves that thread out for a cycle.
  logic [NUM_THREADS-1:0] offered;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_ready <= '0;
    end else begin
      req_ready <= '0;
      req_ready[cand_thread] <= accept;
    end
  end

  assign offered = req_valid & ~req_ready;

  assign allocate        = accept;
  assign allocate_thread = cand_thread;

  logic       pick_valid;
  logic [2:0] pick_thread;

  // Round robin as two find-first searches, one over the threads above the
  // last one taken and one over all, so the pick is a few LUTs deep rather
  // than a chain through eight threads.
  logic [NUM_THREADS-1:0] above_last;
  logic [NUM_THREADS-1:0] above_valid;
  logic [2:0]             first_above, first_any;

  always_comb begin
    for (int t = 0; t < NUM_THREADS; t++)
      above_last[t] = 3'(t) > last_thread;
    above_valid = offered & above_last;

    first_above = '0;
    first_any   = '0;
    for (int t = NUM_THREADS - 1; t >= 0; t--) begin
      if (above_valid[t])
        first_above = 3'(t);
      if (offered[t])
        first_any = 3'(t);
    end

    pick_valid  = offered != '0;
    pick_thread = (above_valid != '0) ? first_above : first_any;
  end

  // synthesis translate_off
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n && pick_valid) begin
      logic [2:0] expected;
      expected = '0;
      for (int k = NUM_THREADS; k >= 1; k--)
        if (offered[3'(last_thread + 3'(k))])
          expected = last_thread + 3'(k);
      if (pick_thread != expected)
        $error("issue_scheduler: round robin picked thread %0d, expected %0d", pick_thread, expected);
    end
  end
  // synthesis translate_on

  // The candidate's fields load in every cycle without a candidate, so the
  // acceptance is not in their enable. Only cand_valid says whether they hold
  // a request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_thread <= '0;
      cand_req    <= '0;
    end else if (!cand_valid) begin
      cand_thread <= pick_thread;
      cand_req    <= req[pick_thread];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid  <= 1'b0;
      cand_live   <= 1'b0;
      last_thread <= 3'd7;
      gap         <= '0;
      write_gap   <= '0;
    end else if (clear) begin
      cand_valid  <= 1'b0;
      gap         <= '0;
      write_gap   <= '0;
    end else begin
      if (gap != 2'd0)
        gap <= gap - 2'd1;
      if (write_gap != 3'd0)
        write_gap <= write_gap - 3'd1;
      if (accept || cand_drop) begin
        cand_valid  <= 1'b0;
        last_thread <= cand_thread;
        if (accept)
          gap <= 2'd3;
        if (accept && cand_req.write)
          write_gap <= 3'd4;
      end else if (!cand_valid && pick_valid && accept_enable) begin
        cand_valid  <= 1'b1;
      end

      if (!cand_valid)
        cand_live <= !req_drop[pick_thread];
      else if (req_drop[cand_thread])
        cand_live <= 1'b0;
    end
  end

  // synthesis translate_off
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n && cand_valid && cand_live != req_valid[cand_thread])
      $error("issue_scheduler: candidate of thread %0d live %0b but req_valid %0b",
             cand_thread, cand_live, req_valid[cand_thread]);
  end
  // synthesis translate_on

  // Accepted bursts wait here for their commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      for (int q = 0; q < 2; q++) begin
        queue_index[q]  <= '0;
        queue_req[q]    <= '0;
        queue_thread[q] <= '0;
        queue_bank[q]   <= '0;
        queue_row[q]    <= '0;
        queue_hit[q]    <= 1'b0;
        queue_open[q]   <= 1'b0;
      end
    end else if (clear) begin
      queue_count <= '0;
      for (int q = 0; q < 2; q++) begin
        queue_hit[q]  <= 1'b0;
        queue_open[q] <= 1'b0;
      end
    end else begin
      logic [1:0] count;
      count = queue_count;
      for (int q = 0; q < 2; q++)
        {queue_open[q], queue_hit[q]} <= queue_rows_next[q];
      if (job_select_burst) begin
        queue_index[0]  <= queue_index[1];
        queue_req[0]    <= queue_req[1];
        queue_thread[0] <= queue_thread[1];
        queue_bank[0]   <= queue_bank[1];
        queue_row[0]    <= queue_row[1];
        {queue_open[0], queue_hit[0]} <= queue_rows_next[1];
        count = count - 2'd1;
      end
      if (accept) begin
        queue_index[count[0]]  <= free_index;
        queue_req[count[0]]    <= cand_req;
        queue_thread[count[0]] <= cand_thread;
        queue_bank[count[0]]   <= cand_req.bank;
        queue_row[count[0]]    <= cand_req.row;
        {queue_open[count[0]], queue_hit[count[0]]} <= cand_rows_next;
        count = count + 2'd1;
      end
      queue_count <= count;
    end
  end

  // --------------------------------------------------------------------------
  // Device timing
  // --------------------------------------------------------------------------
  (* keep *) logic place;
  op_t        place_op, offer_op;
  logic [3:0] place_bank, offer_bank;
  logic [5:0] place_time;
  logic signed [6:0] commit_time;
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
  logic [NUM_BANKS-1:0] open_valid;

  // The checker registers its window sizes from TCK_PER_SLOT a cycle ahead
  // and steps its tCK count by them
  timing_checker timing_checker (
    .clk            (clk),
    .rst_n          (rst_n),
    .timing         (timing),
    .tck_per_slot   (cfg.tck_per_slot),
    .refresh_enable (cfg.refresh_enable && issue_enable),
    .slot_n         (slot_n),
    .slot_n_ahead   (slot_n_ahead),
    .clear          (clear),
    .next_op        (offer_op),
    .next_bank      (offer_bank),
    .place_valid    (commit_valid),
    .place_op       (commit.op),
    .place_bank     (commit.bank),
    .place_time     (commit_time),
    .place_ahead    (commit.ahead),
    .open_banks     (commit.open_mask),
    .watch_bank     (watch_bank),
    .earliest_bank  (earliest_bank),
    .earliest_bank_next (earliest_bank_next),
    .earliest_act   (earliest_act),
    .earliest_rd    (earliest_rd),
    .earliest_wr    (earliest_wr),
    .earliest_pre   (earliest_pre),
    .earliest_refpb (earliest_refpb),
    .earliest_prea  (earliest_prea),
    .earliest_refab (earliest_refab),
    .earliest_mrs   (earliest_mrs),
    .refresh_due    (refresh_due)
  );

  // --------------------------------------------------------------------------
  // Slot calendar
  // --------------------------------------------------------------------------
  logic [1:0]                data_slot, write_fits, after_data, rx_fits;
  slot_t                     data_free, data_lead;
  word_t                     data_word [2];
  logic                      calendar_underrun, calendar_idle;
  logic                      book;
  logic                      book_write;
  slot_t                     book_slot;
  logic [TAG_INDEX_BITS-1:0] book_index;

  slot_calendar slot_calendar (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .slot_base       (slot_base),
    .slot_base_next  (slot_base_next),
    .slot_base_after (slot_base_after),
    .slot_n_next     (slot_n_next),
    .write_offset    (cfg.write_offset),
    .margin_reads    (cfg.margin_reads),
    .rx_horizon      (cfg.rx_horizon),
    .data_slot       (data_slot),
    .write_fits      (write_fits),
    .after_data      (after_data),
    .rx_fits         (rx_fits),
    .data_free       (data_free),
    .data_lead       (data_lead),
    .book_valid      (book),
    .book_write      (book_write),
    .book_slot       (book_slot),
    .book_index      (book_index),
    .data_word       (data_word),
    .underrun        (calendar_underrun),
    .data_complete   (data_complete),
    .completing_valid(completing_valid),
    .completing_index(completing_index),
    .buffer_read     (buffer_read),
    .buffer_address  (buffer_address),
    .buffer_data     (buffer_data),
    .idle            (calendar_idle)
  );

  // --------------------------------------------------------------------------
  // Job registers
  // --------------------------------------------------------------------------
  logic [BANK_BITS-1:0]      job_bank;
  logic [ROW_BITS-1:0]       job_row;
  logic [COL_BITS-1:0]       job_col;
  logic                      job_write;
  logic [TAG_INDEX_BITS-1:0] job_index;
  logic                      job_act_inside;
  logic [3:0]                job_offset;
  logic [PHASE_BITS-1:0]     job_phase;
  logic [SPAN_BITS-1:0]      job_slot;
  logic [7:0]                job_act_lead;
  logic [13:0]               job_lead_tck;
  logic [3:0]                job_act_offset;
  logic [PHASE_BITS-1:0]     job_act_phase;
  logic                      job_had_act;
  logic                      job_open_hit;
  logic                      job_bank_open;
  logic [7:0]                act_elapsed;
  logic [11:0]               act_elapsed_tck;
  logic [3:0]                act_offset;
  logic [PHASE_BITS-1:0]     act_phase;
  logic [SPAN_BITS-1:0]      group_clock;
  logic                      run_valid;
  logic                      run_position;

  logic [ROW_BITS-1:0]       open_row [NUM_BANKS];
  logic                      rows_unknown;
  logic [3:0]                refresh_bank;
  logic                      mrs_pending;
  logic [3:0]                mrs_register_held;
  logic [11:0]               mrs_value_held;

  logic [3:0] next_bank, follow_bank;

  // Column of every accepted burst, for a replay leader placed without the
  // member list
  logic [COL_BITS-1:0] column_of [INFLIGHT_DEPTH];

  // The write is made a cycle after the acceptance, to keep the acceptance
  // out of the RAM's write enable. A read of the entry in that cycle takes
  // the held value.
  logic                      column_write;
  logic [TAG_INDEX_BITS-1:0] column_index;
  logic [COL_BITS-1:0]       column_value, replay_col;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      column_write <= 1'b0;
    else
      column_write <= accept;
  end

  always_ff @(posedge clk) begin
    column_index <= free_index;
    column_value <= cand_req.col;
    if (column_write)
      column_of[column_index] <= column_value;
  end

  assign replay_col = (column_write && column_index == replay_index) ? column_value : column_of[replay_index];

  // The bank of the job taken next, and of the one after it

  always_comb begin
    if (replay_valid && queue_count == 2'd0)
      next_bank = group_bank;
    else if (queue_count != 2'd0)
      next_bank = queue_head.bank;
    else
      next_bank = cand_req.bank;
    follow_bank = (queue_count == 2'd2) ? queue_bank[1] : cand_req.bank;
  end

  // The watched banks are registered, so the timing checker's RAM address
  // comes straight from flops. Its results follow a bank three cycles
  // later, so while a job is taken the bank of the one after it is watched.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      watch_bank[0] <= '0;
      watch_bank[1] <= '0;
    end else if (step == STEP_IDLE) begin
      watch_bank[0] <= next_bank;
      watch_bank[1] <= follow_bank;
    end else begin
      watch_bank[0] <= job_bank;
      watch_bank[1] <= next_bank;
    end
  end

  // --------------------------------------------------------------------------
  // Earliest time of the step's command
  // --------------------------------------------------------------------------
  // The slot decision takes two cycles. In the first, the timing checker's
  // results and the calendar's fits, both for the next window, are compared
  // with its slots and the outcome is registered. In the second, the window's
  // data slots and the transmit state are applied and the slot is taken.
  typedef struct packed {
    op_t  op;
    logic banked;
    // Result that limits the command
    logic use_prea;
    logic use_refab;
    logic use_mrs;
    logic use_pre;
    logic use_act;
    logic use_refpb;
    logic use_wr;
    logic use_rd;
    // Slot rule
    logic rule_plain;
    logic rule_column;
    logic rule_start_act;
    logic rule_start_column;
  } step_decode_t;

  function automatic step_decode_t decode_step(input step_t target, input logic write,
                                               input logic act_inside);
    step_decode_t decode;
    decode = '0;
    case (target)
      STEP_PREA:        decode.op = OP_PREA;
      STEP_PRE:         decode.op = OP_PRE;
      STEP_ACT:         decode.op = OP_ACT;
      STEP_REFAB:       decode.op = OP_REFAB;
      STEP_REFPB:       decode.op = OP_REFPB;
      STEP_MRS:         decode.op = OP_MRS;
      STEP_GROUP_START: decode.op = op_t'(act_inside ? OP_ACT : (write ? OP_WR : OP_RD));
      default:          decode.op = op_t'(write ? OP_WR : OP_RD);
    endcase
    decode.banked = !(target == STEP_PREA || target == STEP_REFAB || target == STEP_MRS);

    decode.use_prea  = (decode.op == OP_PREA);
    decode.use_refab = (decode.op == OP_REFAB);
    decode.use_mrs   = (decode.op == OP_MRS);
    decode.use_pre   = (decode.op == OP_PRE);
    decode.use_act   = (decode.op == OP_ACT);
    decode.use_refpb = (decode.op == OP_REFPB);
    decode.use_wr    = (decode.op == OP_WR);
    decode.use_rd    = (decode.op == OP_RD);

    decode.rule_plain        = (target == STEP_PREA) || (target == STEP_PRE) || (target == STEP_ACT)
                            || (target == STEP_REFAB) || (target == STEP_REFPB) || (target == STEP_MRS);
    decode.rule_column       = (target == STEP_COL);
    decode.rule_start_act    = (target == STEP_GROUP_START) && act_inside;
    decode.rule_start_column = (target == STEP_GROUP_START) && !act_inside;
    return decode;
  endfunction

  // The step is decoded when it is set, and the result port of the job's
  // bank is found from the checker's banks of the next cycle, so the first
  // cycle of the slot choice starts from flops
  step_decode_t step_decode;
  op_t          step_op;
  logic         lookup_port, lookup_hit;
  remain_t      step_earliest;
  remain_t      port_earliest [2];
  remain_t      column_earliest [2];

  assign step_op = step_decode.op;

  // The step's result is selected on both result ports, and the port
  // selects after the slot compares
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      port_earliest[w]   = ({REMAIN_BITS{step_decode.use_prea}}  & earliest_prea)
                         | ({REMAIN_BITS{step_decode.use_refab}} & earliest_refab)
                         | ({REMAIN_BITS{step_decode.use_mrs}}   & earliest_mrs)
                         | ({REMAIN_BITS{step_decode.use_pre}}   & earliest_pre[w])
                         | ({REMAIN_BITS{step_decode.use_act}}   & earliest_act[w])
                         | ({REMAIN_BITS{step_decode.use_refpb}} & earliest_refpb[w])
                         | ({REMAIN_BITS{step_decode.use_wr}}    & earliest_wr[w])
                         | ({REMAIN_BITS{step_decode.use_rd}}    & earliest_rd[w]);
      column_earliest[w] = job_write ? earliest_wr[w] : earliest_rd[w];
    end
    step_earliest = lookup_port ? port_earliest[1] : port_earliest[0];
  end

  // --------------------------------------------------------------------------
  // Slot choice, first cycle
  // --------------------------------------------------------------------------
  // The results hold every placement up to the previous cycle. A placement
  // in this cycle or the one before is not in them, so nothing prepared now
  // is taken, and placements are at least three cycles apart.
  logic [1:0]  slot_fits;
  logic [3:0]  slot_offset [2];
  logic [5:0]  slot_time   [2];
  logic        prepare;

  assign prepare = (step_decode.rule_plain || step_decode.rule_column || step_decode.rule_start_act
                   || step_decode.rule_start_column)
                && (lookup_hit || !step_decode.banked);

  // A slot of the window ends at most 2 x 16 tCK after the window starts, so
  // the step's earliest time is compared in six bits, with one bit for all
  // that lies beyond. The slot's time is the later of the earliest time and
  // the slot start, so no sum is formed after the comparison.
  logic       need_far;
  logic [6:0] need_near;
  logic [6:0] slot_start [2];
  logic [6:0] slot_end   [2];

  assign need_far  = (step_earliest[10:6] != '0);
  assign need_near = 7'(step_earliest[5:0]);

  assign slot_start[0] = 7'd0;
  assign slot_start[1] = 7'(slot_tck);
  assign slot_end[0]   = 7'(slot_tck);
  assign slot_end[1]   = 7'({slot_tck, 1'b0});

  // Group start terms are registered from the job fields of the cycle
  // before. A group's fields are set as it enters its scan, which lasts at
  // least a cycle, so they are settled when its first command is prepared.
  logic [6:0]  start_act_at     [2];
  logic [6:0]  start_col_at     [2];
  logic [10:0] start_col_limit  [2];
  logic        start_col_beyond [2];
  slot_t       start_lead       [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        start_act_at[i]     <= '0;
        start_col_at[i]     <= '0;
        start_col_limit[i]  <= '0;
        start_col_beyond[i] <= 1'b0;
        start_lead[i]       <= '0;
      end
    end else begin
      for (int i = 0; i < 2; i++) begin
        logic [6:0]  start;
        logic [13:0] limit;
        start = (i == 1) ? 7'(cfg.tck_per_slot) : 7'd0;
        limit = job_lead_tck + 14'(start + 7'(job_offset));
        start_act_at[i]     <= start + 7'(job_act_offset);
        start_col_at[i]     <= start + 7'(job_offset);
        start_col_limit[i]  <= limit[10:0];
        start_col_beyond[i] <= (limit[13:11] != '0);
        start_lead[i]       <= slot_t'(job_act_lead) + slot_t'(i);
      end
    end
  end

  // The terms of each slot rule that do not depend on the earliest time are
  // kept as nets, so the compares with the earliest time enter the fit last.
  // The decode sets at most one rule, so the rules are ORed. The receive fit
  // comes from the calendar's subtraction and is applied after everything else.
  (* keep *) logic [1:0] plain_ok, column_write_ok, start_act_ok, start_column_ok;
  logic [1:0]            column_ok;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic  present;
      slot_t base_lead;

      present            = (i == 0) || (slot_n_next == 2'd2);
      base_lead          = data_lead + start_lead[i];
      plain_ok[i]        = present && step_decode.rule_plain;
      column_write_ok[i] = present && step_decode.rule_column && (!job_write || write_fits[i]);
      column_ok[i]       = column_write_ok[i] && rx_fits[i];
      start_act_ok[i]    = present && step_decode.rule_start_act && (slot_phase[i] == job_act_phase)
                        && !base_lead[SLOT_BITS-1];
      start_column_ok[i] = present && step_decode.rule_start_column && (slot_phase[i] == job_phase)
                        && after_data[i];
    end
  end

  // The latest time at which the step's command fits each slot, chosen by
  // its rule from flops. Every bound lies below 64 tCK, so one compare of
  // the whole result covers the far bit as well. The last tCK of each slot
  // is registered from TCK_PER_SLOT, a cycle ahead of slot_tck.
  logic [6:0] slot_last [2];
  logic [6:0] fit_bound [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_last[0] <= '0;
      slot_last[1] <= '0;
    end else begin
      slot_last[0] <= 7'(cfg.tck_per_slot) - 7'd1;
      slot_last[1] <= 7'({cfg.tck_per_slot, 1'b0}) - 7'd1;
    end
  end

  always_comb begin
    for (int i = 0; i < 2; i++)
      if (step_decode.rule_start_act)
        fit_bound[i] = start_act_at[i];
      else if (step_decode.rule_start_column)
        fit_bound[i] = start_col_at[i];
      else
        fit_bound[i] = slot_last[i];
  end

  (* keep *) logic [1:0] fits_before_receive, column_room;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic after_start;
      logic port_fits [2], port_room [2];

      for (int w = 0; w < 2; w++) begin
        logic early_enough, start_fits;
        early_enough = port_earliest[w] <= REMAIN_BITS'(fit_bound[i]);
        start_fits   = start_col_beyond[i] || column_earliest[w] <= start_col_limit[i];
        port_fits[w] = early_enough && (plain_ok[i] || start_column_ok[i] || (start_act_ok[i] && start_fits));
        port_room[w] = early_enough && column_write_ok[i];
      end
      fits_before_receive[i] = lookup_port ? port_fits[1] : port_fits[0];
      column_room[i]         = lookup_port ? port_room[1] : port_room[0];
      slot_fits[i]           = fits_before_receive[i] || (column_room[i] && rx_fits[i]);

      after_start    = need_near > slot_start[i];
      slot_offset[i] = after_start ? 4'(need_near - slot_start[i]) : 4'd0;
      slot_time[i]   = after_start ? 6'(need_near) : 6'(slot_start[i]);

      if (step_decode.rule_start_act) begin
        slot_offset[i] = job_act_offset;
        slot_time[i]   = 6'(start_act_at[i]);
      end else if (step_decode.rule_start_column) begin
        slot_offset[i] = job_offset;
        slot_time[i]   = 6'(start_col_at[i]);
      end
    end
  end

  logic                  prep_valid;
  logic [1:0]            prep_fits;
  logic [3:0]            prep_offset [2];
  logic [5:0]            prep_time   [2];
  logic [PHASE_BITS-1:0] prep_phase  [2];
  op_t                   prep_op;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_valid <= 1'b0;
      prep_fits  <= '0;
      prep_op    <= OP_NOP;
      for (int i = 0; i < 2; i++) begin
        prep_offset[i] <= '0;
        prep_time[i]   <= '0;
        prep_phase[i]  <= '0;
      end
    end else begin
      prep_valid <= prepare && !place && !commit_valid && !clear
                 && !slot_tck_new && (slot_tck_hold == '0);
      prep_fits  <= slot_fits;
      prep_op    <= step_op;
      for (int i = 0; i < 2; i++) begin
        prep_offset[i] <= slot_offset[i];
        prep_time[i]   <= slot_time[i];
        prep_phase[i]  <= slot_phase[i];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot choice, second cycle
  // --------------------------------------------------------------------------
  logic [1:0] slot_ok;

  assign slot_ok = {2{prep_valid}} & prep_fits & ~data_slot;

  // --------------------------------------------------------------------------
  // Transmit queue open
  // --------------------------------------------------------------------------
  // The transmit crossing refuses new words while the link sends a training
  // or LINK sequence. Words already placed are still pushed and taken, so
  // the refresh interval keeps running and owed refreshes follow at once.
  logic transmit_open, issue_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      transmit_open <= 1'b0;
    else
      transmit_open <= tx_ready;
  end

  assign issue_open = issue_enable && transmit_open;

  // --------------------------------------------------------------------------
  // Placement
  // --------------------------------------------------------------------------
  logic                      place_normal, place_run, place_position;
  logic                      step_run;
  logic [3:0]                place_offset;
  logic                      place_column, place_replay;
  logic [TAG_INDEX_BITS-1:0] place_index;
  logic [COL_BITS-1:0]       place_col;
  logic [ROW_BITS-1:0]       place_row;
  logic                      place_write;
  logic [PHASE_BITS-1:0]     place_phase;

  assign place_run    = step_run && run_valid && (!run_position || slot_n == 2'd2)
                     && issue_open;
  assign place_normal = issue_open && (slot_ok != 2'b00);
  assign place        = (place_normal || place_run) && !clear;

  // The command that a placement in this cycle would be, from flops only. A
  // normal placement is never prepared in a group run.
  assign offer_op   = op_t'(step_run ? (member_write ? OP_WR : OP_RD) : prep_op);
  assign offer_bank = step_run ? member_bank : job_bank;

  always_comb begin
    place_position = place_run ? run_position : !slot_ok[0];
    place_offset   = place_run ? member_offset : prep_offset[place_position];
    place_op       = op_t'(place_run ? (member_write ? OP_WR : OP_RD) : prep_op);
    place_bank     = place_run ? member_bank : job_bank;
    place_write    = place_run ? member_write : job_write;
    place_index    = place_run ? member_index : job_index;
    place_col      = place_run ? member_col : job_col;
    place_row      = place_run ? member_row : job_row;
    place_time     = place_run ? (run_position ? 6'(slot_tck) : 6'd0) + 6'(member_offset)
                               : prep_time[place_position];
    place_phase    = prep_phase[place_position];
    place_column   = place && (place_op == OP_RD || place_op == OP_WR);
    place_replay   = place_run || (step == STEP_GROUP_START);
  end

  // --------------------------------------------------------------------------
  // Commit of a placement, one cycle after its window
  // --------------------------------------------------------------------------

  word_t      commit_word;
  logic [5:0] commit_advance_now;
  slot_t      window_base;
  logic       window_two;
  logic       window_push;
  logic [1:0] window_data;
  word_t      window_word [2];

  assign commit_advance_now = (slot_n == 2'd2) ? 6'({slot_tck, 1'b0}) : 6'(slot_tck);

  // tCK of this window and the two after it, registered a cycle ahead, so a
  // placement's time against the timing checker's result window is one
  // short subtraction
  logic [7:0] three_windows;

  function automatic logic [7:0] slots_tck(input logic [1:0] slots);
    return (slots == 2'd2) ? 8'({cfg.tck_per_slot, 1'b0}) : 8'(cfg.tck_per_slot);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      three_windows <= '0;
    else
      three_windows <= slots_tck(slot_n_ahead[0]) + slots_tck(slot_n_ahead[1])
                     + slots_tck(slot_n_ahead[2]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
      commit       <= '0;
      window_base  <= '0;
      window_two   <= 1'b0;
      window_push  <= 1'b0;
      window_data  <= '0;
      window_word[0] <= '0;
      window_word[1] <= '0;
    end else begin
      logic [8:0]  lead;
      logic [12:0] lead_tck;
      lead     = 9'(act_elapsed) + 9'(place_position);
      lead_tck = 13'(act_elapsed_tck) + (place_position ? 13'(slot_tck) : 13'd0);

      commit_valid          <= place;
      commit.op             <= place_op;
      commit.bank           <= place_bank;
      commit.row            <= place_row;
      commit.col            <= place_col;
      commit.index          <= place_index;
      commit.thread         <= place_run ? member_thread : 3'd0;
      commit.write          <= place_write;
      commit.column         <= place_column;
      commit.replay         <= place_replay;
      commit.position       <= place_position;
      commit.offset         <= place_offset;
      commit.time_in_window <= place_time;
      commit.advance        <= commit_advance_now;
      commit.window_time    <= $signed({1'b0, place_time}) - $signed({1'b0, commit_advance_now});
      commit.ahead          <= $signed({2'b00, place_time}) - $signed(three_windows);
      commit.slot           <= slot_base + slot_t'(place_position);
      commit.phase          <= place_phase;
      commit.with_act       <= job_had_act;
      commit.act_lead       <= lead[8] ? 8'd255 : lead[7:0];
      commit.act_lead_tck   <= lead_tck[12] ? 12'hFFF : lead_tck[11:0];
      commit.act_offset     <= act_offset;
      commit.act_phase      <= act_phase;
      commit.open_mask      <= open_valid;

      window_base    <= slot_base;
      window_two     <= (slot_n == 2'd2);
      window_push    <= issue_open && !clear;
      window_data[0] <= data_slot[0];
      window_data[1] <= data_slot[1] && (slot_n == 2'd2);
      window_word[0] <= data_word[0];
      window_word[1] <= data_word[1];
    end
  end

  // Against the window after the placement, formed before the commit
  // register so that no subtraction lies in front of the timing checker
  assign commit_time = commit.window_time;

  always_comb begin
    case (commit.op)
      OP_ACT:  commit_word = cmd_word(OP_ACT, commit.offset, commit.bank, args_act(commit.row));
      OP_RD,
      OP_WR:   commit_word = cmd_word(commit.op, commit.offset, commit.bank,
                                      args_rdwr({generation, commit.index}, commit.col));
      OP_PRE,
      OP_REFPB: commit_word = cmd_word(commit.op, commit.offset, commit.bank, '0);
      OP_MRS:  commit_word = cmd_word(OP_MRS, commit.offset, mrs_register_held,
                                      {mrs_value_held, 2'b00});
      default: commit_word = cmd_word(commit.op, commit.offset, 4'd0, '0);
    endcase
  end

  logic commit_column;

  assign commit_column = commit_valid && commit.column && !clear;

  // The calendar drops a booking under clear itself, which keeps the clear
  // out of its fetch pointer's look-ahead
  assign book       = commit_valid && commit.column;
  assign book_write = commit.write;
  assign book_slot  = commit.slot;
  assign book_index = commit.index;

  // Placed column command to the in-flight table
  always_comb begin
    placed_valid      = commit_column;
    placed.index      = commit.index;
    placed.replay     = commit.replay;
    placed.slot       = commit.slot;
    placed.offset     = commit.offset;
    placed.phase      = commit.phase;
    placed.with_act   = commit.with_act;
    placed.act_lead   = commit.act_lead;
    placed_lead_tck   = commit.act_lead_tck;
    placed.act_offset = commit.act_offset;
    placed.act_phase  = commit.act_phase;
  end

  // The issue event is registered with req_ready, so the check path sees a
  // burst in the cycle its thread pops it. Replay attempts go to the check
  // path a cycle after their commit. A clear in that cycle does not cancel
  // the event. The check path's flush then overrides the bus capture and the
  // present-flag clear, and the issued tag is written as for any burst.
  // Nothing is accepted in the cycle of a replay commit, so the fields are
  // selected by the commit and the acceptance drives only the valid flop.
  logic replay_event;

  assign replay_event = commit_column && commit.replay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_evt   <= '0;
    end else begin
      issue_valid <= accept || replay_event;
      if (replay_event)
        issue_evt <= {commit.write, 1'b1, generation, commit.index, commit.thread,
                      commit.bank, commit.row, commit.col};
      else
        issue_evt <= {cand_req.write, 1'b0, generation, free_index, cand_thread,
                      cand_req.bank, cand_req.row, cand_req.col};
    end
  end

  // synthesis translate_off
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n && accept && replay_event)
      $error("issue_scheduler: acceptance in the cycle of a replay commit");
  end
  // synthesis translate_on

  assign count_first  = commit_column && !commit.replay;
  assign count_read   = commit_column && !commit.replay && !commit.write;
  assign count_write  = commit_column && !commit.replay && commit.write;
  assign count_replay = commit_column && commit.replay;
  assign mrs_done     = commit_valid && (commit.op == OP_MRS);

  // --------------------------------------------------------------------------
  // Replay group emission
  // --------------------------------------------------------------------------
  // Group commands are found one window ahead. A group starts on the frame
  // phase of its original slots, so its commands fall in windows exactly as
  // before and never two in one window.
  logic [SPAN_BITS-1:0] window_ahead;
  logic                 due [2];
  logic                 members_after;

  // A command placed now sits in this window, never in the next, so the
  // next member is compared with the window ahead before it is taken.
  always_comb begin
    window_ahead = job_slot + group_clock + SPAN_BITS'(slot_n);
    for (int i = 0; i < 2; i++)
      due[i] = member_valid && (member_slot == window_ahead + SPAN_BITS'(i));
    if (step == STEP_GROUP_START)
      members_after = member_valid || member_more || job_act_inside;
    else
      members_after = member_more;
  end

  // --------------------------------------------------------------------------
  // Open rows of the waiting bursts
  // --------------------------------------------------------------------------
  // Whether the bank of the candidate and of each queued burst is open, and
  // open at its row, is kept in flops, so the 16-way open-row read and the
  // row compare are not in front of the step. The flags hold the open rows
  // before the command in the commit register, which is applied from flops
  // as the flags move, so the late placement is not in their cone. The
  // candidate is read from the open rows a cycle after it loads, and it is
  // held at least two cycles before its acceptance.
  function automatic logic [1:0] rows_after_commit(input logic [BANK_BITS-1:0] bank,
                                                   input logic [ROW_BITS-1:0]  row,
                                                   input logic [1:0]           held);
    logic [1:0] state;
    state = held;
    if (commit_valid)
      case (commit.op)
        OP_ACT:            if (bank == commit.bank) state = {1'b1, row == commit.row};
        OP_PRE:            if (bank == commit.bank) state = 2'b00;
        OP_PREA, OP_REFAB: state = 2'b00;
        default: ;
      endcase
    return state;
  endfunction

  always_comb begin
    queue_rows_next[0] = rows_after_commit(queue_head.bank, queue_head.row, {queue_open[0], queue_hit[0]});
    queue_rows_next[1] = rows_after_commit(queue_bank[1], queue_row[1], {queue_open[1], queue_hit[1]});
    cand_rows_next     = rows_after_commit(cand_req.bank, cand_req.row, {cand_open, cand_hit});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_open <= 1'b0;
      cand_hit  <= 1'b0;
    end else if (clear) begin
      cand_open <= 1'b0;
      cand_hit  <= 1'b0;
    end else begin
      cand_open <= open_valid[cand_req.bank];
      cand_hit  <= open_valid[cand_req.bank] && (open_row[cand_req.bank] == cand_req.row);
    end
  end

  // The head is taken only in an idle step, which never follows the commit
  // of an ACT or a PRE, so only a PREA or REFab in the commit register is
  // applied to its flags
  logic             commit_closes_all;
  (* keep *) logic  open_hit_queue;
  step_t            burst_miss_step;

  assign commit_closes_all = commit_valid && (commit.op == OP_PREA || commit.op == OP_REFAB);
  assign open_hit_queue    = queue_hit[0] && !commit_closes_all;
  assign burst_miss_step   = step_t'((queue_open[0] && !commit_closes_all) ? STEP_PRE : STEP_ACT);

  // --------------------------------------------------------------------------
  // Job sequencing
  // --------------------------------------------------------------------------
  logic open_hit_group, any_open;

  assign open_hit_group   = open_valid[group_bank] && (open_row[group_bank] == group_row);
  assign any_open         = (open_valid != '0);
  assign job_select_burst = (step == STEP_IDLE) && issue_enable && !clear && !rows_unknown
                         && !(replay_ready && queue_count == 2'd0) && !refresh_due && !mrs_pending
                         && (queue_count != 2'd0);
  // The replay queue is popped a cycle after the group's last placement, so
  // its pointers are not in the placement path. The request still reads
  // ready in that cycle and must not start a second group.
  logic group_done;

  assign group_done       = (step == STEP_GROUP_RUN || step == STEP_GROUP_START) && place && !members_after;
  assign member_take      = place_run;
  assign group_scan       = (step == STEP_IDLE) && issue_enable && !clear && !rows_unknown
                         && replay_ready && !replay_take && !failing && (queue_count == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      replay_take <= 1'b0;
    else
      replay_take <= group_done && !clear;
  end

  // --------------------------------------------------------------------------
  // Next step for each outcome
  // --------------------------------------------------------------------------
  // The step, its decode and the job's bank are formed from flops for an idle
  // start, for a placement and for neither. The issue enable and the
  // placement arrive late from the channel state, so they select last. A
  // replay group scan is formed apart, because the failing flag arrives late
  // from retry control and selects it with only the placement behind it.
  logic       scan_ready, idle_go;
  logic       idle_write, idle_act_inside;
  logic [3:0] idle_bank;

  step_t                   idle_step, other_step;
  logic                    burst_taken;
  (* keep *) logic         scan_ahead;
  logic                    scan_go;
  (* keep *) step_t        placed_step, held_step, rest_step;
  (* keep *) step_decode_t idle_decode, placed_decode, held_decode, rest_decode, scan_decode;

  assign scan_ready = replay_ready && !replay_take && !failing && (queue_count == 2'd0);
  assign idle_go    = (step == STEP_IDLE) && issue_enable;
  assign scan_ahead = idle_go && !rows_unknown && replay_ready && !replay_take && (queue_count == 2'd0);
  assign scan_go    = scan_ahead && !failing;

  // Idle start without a scan
  always_comb begin
    idle_step       = STEP_IDLE;
    idle_write      = job_write;
    idle_act_inside = job_act_inside;
    idle_bank       = job_bank;
    if (rows_unknown) begin
      idle_step = STEP_PREA;
    end else if (refresh_due) begin
      if (cfg.refresh_per_bank) begin
        idle_bank = refresh_bank;
        idle_step = step_t'(open_valid[refresh_bank] ? STEP_PRE : STEP_REFPB);
      end else begin
        idle_step = step_t'(any_open ? STEP_PREA : STEP_REFAB);
      end
    end else if (mrs_pending) begin
      idle_step = step_t'(any_open ? STEP_PREA : STEP_MRS);
    end
    other_step = idle_step;
    if (burst_taken) begin
      idle_bank       = queue_head.bank;
      idle_write      = queue_head.write;
      idle_act_inside = 1'b0;
      idle_step       = step_t'(open_hit_queue ? STEP_COL : burst_miss_step);
    end
  end

  // The row hit of the queue head is the last input of a burst's decode
  // A scan needs an empty queue, so the scan is left out of a burst's start
  assign burst_taken     = !rows_unknown && !refresh_due && !mrs_pending && (queue_count != 2'd0);

  always_comb begin
    held_step = step;
    case (step)
      STEP_GROUP_SCAN:
        if (scan_done) begin
          if (job_act_inside)
            held_step = step_t'(job_bank_open ? STEP_PRE : STEP_GROUP_START);
          else if (job_open_hit)
            held_step = STEP_GROUP_START;
          else
            held_step = step_t'(job_bank_open ? STEP_PRE : STEP_ACT);
        end
      STEP_IDLE, STEP_PREA, STEP_PRE, STEP_ACT, STEP_COL, STEP_REFAB, STEP_REFPB, STEP_MRS,
      STEP_GROUP_START, STEP_GROUP_RUN: ;
      default:
        held_step = STEP_IDLE;
    endcase

    // Idle and scan steps are never placed
    placed_step = held_step;
    case (step)
      STEP_PREA:
        case (job)
          JOB_REFRESH: placed_step = STEP_REFAB;
          JOB_MRS:     placed_step = STEP_MRS;
          default:     placed_step = STEP_IDLE;
        endcase
      STEP_PRE:
        case (job)
          JOB_REFRESH: placed_step = STEP_REFPB;
          JOB_GROUP:   placed_step = step_t'(job_act_inside ? STEP_GROUP_START : STEP_ACT);
          default:     placed_step = STEP_ACT;
        endcase
      STEP_ACT:
        placed_step = step_t'((job == JOB_GROUP) ? STEP_GROUP_START : STEP_COL);
      STEP_COL, STEP_REFAB, STEP_REFPB, STEP_MRS:
        placed_step = STEP_IDLE;
      STEP_GROUP_START, STEP_GROUP_RUN:
        placed_step = step_t'(members_after ? STEP_GROUP_RUN : STEP_IDLE);
      default: ;
    endcase
  end

  assign idle_decode   = !burst_taken ? decode_step(other_step, idle_write, idle_act_inside)
                       : open_hit_queue ? decode_step(STEP_COL, queue_head.write, 1'b0)
                       : decode_step(burst_miss_step, queue_head.write, 1'b0);
  assign placed_decode = decode_step(placed_step, job_write, job_act_inside);
  assign held_decode   = decode_step(held_step, job_write, job_act_inside);
  assign scan_decode   = decode_step(STEP_GROUP_SCAN, group_write, group_with_act);
  assign rest_step     = step_t'(idle_go ? idle_step : held_step);
  assign rest_decode   = idle_go ? idle_decode : held_decode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step              <= STEP_IDLE;
      step_run          <= 1'b0;
      step_decode       <= decode_step(STEP_IDLE, 1'b0, 1'b0);
      lookup_port       <= 1'b0;
      lookup_hit        <= 1'b1;
      job               <= JOB_PREA;
      job_bank          <= '0;
      job_row           <= '0;
      job_col           <= '0;
      job_write         <= 1'b0;
      job_index         <= '0;
      job_act_inside    <= 1'b0;
      job_offset        <= '0;
      job_phase         <= '0;
      job_slot          <= '0;
      job_act_lead      <= '0;
      job_lead_tck      <= '0;
      job_act_offset    <= '0;
      job_act_phase     <= '0;
      job_had_act       <= 1'b0;
      job_open_hit      <= 1'b0;
      job_bank_open     <= 1'b0;
      act_elapsed       <= '0;
      act_elapsed_tck   <= '0;
      act_offset        <= '0;
      act_phase         <= '0;
      group_clock       <= '0;
      run_valid         <= 1'b0;
      run_position      <= 1'b0;
      open_valid        <= '0;
      rows_unknown      <= 1'b1;
      refresh_bank      <= '0;
      mrs_pending       <= 1'b0;
      mrs_register_held <= '0;
      mrs_value_held    <= '0;
      for (int b = 0; b < NUM_BANKS; b++)
        open_row[b] <= '0;
    end else if (clear) begin
      step         <= STEP_IDLE;
      step_run     <= 1'b0;
      step_decode  <= decode_step(STEP_IDLE, job_write, job_act_inside);
      lookup_port  <= (earliest_bank_next[0] != job_bank);
      lookup_hit   <= (earliest_bank_next[0] == job_bank) || (earliest_bank_next[1] == job_bank);
      run_valid    <= 1'b0;
      open_valid   <= '0;
      rows_unknown <= 1'b1;
      mrs_pending  <= 1'b0;
    end else begin
      if (mrs_request) begin
        mrs_pending       <= 1'b1;
        mrs_register_held <= mrs_register;
        mrs_value_held    <= mrs_value;
      end

      // Distance from the last ACT to the next window, in slots and in tCK
      begin
        logic [8:0]  elapsed;
        logic [12:0] elapsed_tck;
        elapsed     = 9'(act_elapsed) + 9'(slot_n);
        elapsed_tck = 13'(act_elapsed_tck) + 13'(commit_advance_now);
        act_elapsed     <= elapsed[8] ? 8'd255 : elapsed[7:0];
        act_elapsed_tck <= elapsed_tck[12] ? 12'hFFF : elapsed_tck[11:0];
        if (place && offer_op == OP_ACT) begin
          act_elapsed     <= 8'(slot_n) - 8'(place_position);
          act_elapsed_tck <= 12'(commit_advance_now) - (place_position ? 12'(slot_tck) : 12'd0);
        end
      end

      // Open rows, from the offered command, which a placement always is. An
      // ACT or PRE is never a group member, so its bank and row are the job's.
      if (place) begin
        case (offer_op)
          OP_ACT: begin
            open_valid[job_bank] <= 1'b1;
            open_row[job_bank]   <= job_row;
            act_offset           <= place_offset;
            act_phase            <= place_phase;
          end
          OP_PRE:   open_valid[job_bank] <= 1'b0;
          OP_PREA:  begin
            open_valid   <= '0;
            rows_unknown <= 1'b0;
          end
          OP_REFAB: open_valid <= '0;
          OP_REFPB: refresh_bank <= refresh_bank + 4'd1;
          OP_MRS:   mrs_pending <= mrs_request;
          default: ;
        endcase
      end

      // Group emission state
      group_clock <= group_clock + SPAN_BITS'(slot_n);
      run_valid   <= 1'b0;
      if (step_run && !place_run) begin
        run_valid    <= due[0] || due[1];
        run_position <= !due[0];
      end

      // Job fields
      if (step == STEP_IDLE) begin
        job_had_act <= 1'b0;
        if (scan_go) begin
          job            <= JOB_GROUP;
          job_index      <= replay_index;
          job_row        <= group_row;
          job_col        <= replay_col;
          job_offset     <= group_offset;
          job_phase      <= group_phase;
          job_slot       <= group_slot;
          job_act_lead   <= group_act_lead;
          job_lead_tck   <= 14'(group_act_lead_tck);
          job_act_offset <= group_act_offset;
          job_act_phase  <= group_act_phase;
          job_open_hit   <= open_hit_group;
          job_bank_open  <= open_valid[group_bank];
        end else if (issue_enable) begin
          if (rows_unknown) begin
            job <= JOB_PREA;
          end else if (refresh_due) begin
            job <= JOB_REFRESH;
          end else if (mrs_pending) begin
            job <= JOB_MRS;
          end else if (queue_count != 2'd0) begin
            job       <= JOB_BURST;
            job_index <= queue_index[0];
            job_row   <= queue_head.row;
            job_col   <= queue_head.col;
          end
        end
      end

      if (step == STEP_ACT && place)
        job_had_act <= 1'b1;

      // The window after a group command never holds the next one
      if (step == STEP_GROUP_START && place)
        group_clock <= SPAN_BITS'(slot_n) - SPAN_BITS'(place_position)
                     - (job_act_inside ? SPAN_BITS'(job_act_lead) : '0);

      // Step, decode and bank, selected last. An idle step never enters
      // the group run, so the run flag needs only the placement.
      step_run <= place ? ((step == STEP_GROUP_START || step == STEP_GROUP_RUN) && members_after)
                        : (step == STEP_GROUP_RUN);
      if (place) begin
        step        <= placed_step;
        step_decode <= placed_decode;
      end else if (scan_go) begin
        step        <= STEP_GROUP_SCAN;
        step_decode <= scan_decode;
      end else begin
        step        <= rest_step;
        step_decode <= rest_decode;
      end

      if (scan_go) begin
        job_write      <= group_write;
        job_act_inside <= group_with_act;
        job_bank       <= group_bank;
        lookup_port    <= (earliest_bank_next[0] != group_bank);
        lookup_hit     <= (earliest_bank_next[0] == group_bank) || (earliest_bank_next[1] == group_bank);
      end else if (idle_go) begin
        job_write      <= idle_write;
        job_act_inside <= idle_act_inside;
        job_bank       <= idle_bank;
        lookup_port    <= (earliest_bank_next[0] != idle_bank);
        lookup_hit     <= (earliest_bank_next[0] == idle_bank) || (earliest_bank_next[1] == idle_bank);
      end else begin
        lookup_port    <= (earliest_bank_next[0] != job_bank);
        lookup_hit     <= (earliest_bank_next[0] == job_bank) || (earliest_bank_next[1] == job_bank);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot filling
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_push  <= 1'b0;
      tx_entry <= '0;
    end else begin
      word_t word [2];
      for (int i = 0; i < 2; i++) begin
        if (window_data[i])
          word[i] = window_word[i];
        else if (commit_valid && commit.position == 1'(i))
          word[i] = commit_word;
        else
          word[i] = IDLE_WORD;
      end
      tx_push        <= window_push && !clear;
      tx_entry.two   <= window_two;
      tx_entry.stamp <= window_base;
      tx_entry.word0 <= word[0];
      tx_entry.word1 <= window_two ? word[1] : IDLE_WORD;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_refused <= 1'b0;
      data_late  <= 1'b0;
    end else begin
      tx_refused <= !clear && issue_enable && !tx_ready;
      data_late  <= !clear && issue_enable && calendar_underrun;
    end
  end

  assign idle = (step == STEP_IDLE) && (queue_count == 2'd0) && calendar_idle && !replay_valid;

  // synthesis translate_off
  logic placed_last;

  always_ff @(posedge clk) begin
    placed_last <= place && !clear;
    if (place && placed_last)
      $error("issue_scheduler: commands placed in consecutive windows");
    if (place_run && data_slot[place_position])
      $error("issue_scheduler: replay command on a data slot");
    if (place_run && SPAN_BITS'(member_slot - job_slot) >= SPAN_BITS'(REPLAY_SPAN - 9 - 1 - 32'(cfg.write_offset)))
      $error("issue_scheduler: replay group spans %0d slots, more than the calendar allows",
             SPAN_BITS'(member_slot - job_slot));
  end

  // Flops set ahead of their use
  logic [COL_BITS-1:0] column_model [INFLIGHT_DEPTH];

  always_ff @(posedge clk) begin
    if (accept)
      column_model[free_index] <= cand_req.col;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      if (idle_go && !clear && !rows_unknown && scan_ready && replay_col != column_model[replay_index])
        $error("issue_scheduler: column read behind the delayed write differs from the accepted one");
      if (slot_phase[1] != phase_add(slot_phase[0], 2'd1))
        $error("issue_scheduler: phase of the second slot differs from the first plus one");
      if (step_decode != decode_step(step, job_write, job_act_inside))
        $error("issue_scheduler: registered step decode differs from the step");
      if (step_run != (step == STEP_GROUP_RUN))
        $error("issue_scheduler: registered group run flag differs from the step");
      if (!$onehot0({step_decode.rule_plain, step_decode.rule_column, step_decode.rule_start_act,
                     step_decode.rule_start_column}))
        $error("issue_scheduler: more than one slot rule decoded");
      if (step_decode.rule_start_act || step_decode.rule_start_column)
        for (int i = 0; i < 2; i++) begin
          logic [13:0] limit;
          slot_t       lead;
          lead = slot_base_next + slot_t'(i) - data_free;
          if (lead != data_lead + slot_t'(i) || after_data[i] != !lead[SLOT_BITS-1])
            $error("issue_scheduler: registered data lead differs from the data end");
          limit = job_lead_tck + 14'(slot_start[i] + 7'(job_offset));
          if (start_act_at[i] != slot_start[i] + 7'(job_act_offset)
              || start_col_at[i] != slot_start[i] + 7'(job_offset)
              || start_col_limit[i] != limit[10:0] || start_col_beyond[i] != (limit[13:11] != '0)
              || start_lead[i] != slot_t'(job_act_lead) + slot_t'(i))
            $error("issue_scheduler: group start terms not settled when the group starts");
        end
      for (int i = 0; i < 2; i++) begin
        remain_t column_earliest_at;
        logic    fits_normal, fits_direct;
        column_earliest_at = job_write ? earliest_wr[lookup_port] : earliest_rd[lookup_port];
        fits_normal = !need_far && (need_near < slot_end[i]);
        fits_direct = ((plain_ok[i] || column_ok[i]) && fits_normal)
                   || (start_act_ok[i] && !need_far && (need_near <= start_act_at[i])
                       && (start_col_beyond[i] || column_earliest_at <= start_col_limit[i]))
                   || (start_column_ok[i] && !need_far && (need_near <= start_col_at[i]));
        if (slot_fits[i] != fits_direct)
          $error("issue_scheduler: slot %0d fit from both ports differs from the fit of the job's port", i);
      end
      if (commit_valid
          && commit.window_time != $signed({1'b0, commit.time_in_window}) - $signed({1'b0, commit.advance}))
        $error("issue_scheduler: registered commit time differs from its window time");
      if (place && (step == STEP_IDLE || step == STEP_GROUP_SCAN))
        $error("issue_scheduler: placement in an idle or scan step");
      if (step == STEP_GROUP_SCAN && group_scan)
        $error("issue_scheduler: group scan started in the scan step, where scan_done leaves it out");
      if (place && (place_op != offer_op || place_bank != offer_bank))
        $error("issue_scheduler: placed command differs from the offered one");
      if (lookup_port != (earliest_bank[0] != job_bank)
          || lookup_hit != ((earliest_bank[0] == job_bank) || (earliest_bank[1] == job_bank)))
        $error("issue_scheduler: registered result port differs from the job's bank");
    end
  end

  // Open-row flags against the open rows
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      logic head_open, head_hit, second_open, second_hit;
      head_open   = open_valid[queue_head.bank];
      head_hit    = head_open && open_row[queue_head.bank] == queue_head.row;
      second_open = open_valid[queue_bank[1]];
      second_hit  = second_open && open_row[queue_bank[1]] == queue_row[1];
      if (queue_count != 2'd0 && queue_rows_next[0] != {head_open, head_hit})
        $error("issue_scheduler: open-row flags of the queue head differ from the open rows");
      if (queue_count == 2'd2 && queue_rows_next[1] != {second_open, second_hit})
        $error("issue_scheduler: open-row flags of the second queued burst differ from the open rows");
      if (idle_go && burst_taken
          && (open_hit_queue != head_hit || burst_miss_step != (head_open ? STEP_PRE : STEP_ACT)))
        $error("issue_scheduler: row hit of the burst taken differs from the open rows");
      if (accept && cand_rows_next
                    != {open_valid[cand_req.bank],
                        open_valid[cand_req.bank] && open_row[cand_req.bank] == cand_req.row})
        $error("issue_scheduler: open-row flags of the accepted candidate differ from the open rows");
    end
  end
  // synthesis translate_on

endmodule

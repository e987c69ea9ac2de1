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

  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_GROUP_SCAN,
    STEP_PRE,
    STEP_ACT,
    STEP_GROUP_START,
    STEP_GROUP_RUN
  } step_t;

  localparam int JOBS = 4;

  // Replay groups span at most one loop, plus K, the data slots of their
  // last write and the wait of a member still queued when the leader failed
  localparam int REPLAY_SPAN = 512;

  // Blocks of write data end this many slots before the window at most, or
  // the stream register is raised to that floor
  localparam int STREAM_FLOOR = 80;

  // --------------------------------------------------------------------------
  // Slot phase within the frame
  // --------------------------------------------------------------------------
  logic [PHASE_BITS-1:0] slot_phase [2];   // of the window after the next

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

  // Phase of the window under decision
  logic [PHASE_BITS-1:0] decide_phase [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_phase[0] <= '0;
      decide_phase[1] <= '0;
    end else begin
      decide_phase[0] <= slot_phase[0];
      decide_phase[1] <= slot_phase[1];
    end
  end

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic                      valid;
    logic [1:0]                job;
    logic                      write;
    logic [BANK_BITS-1:0]      bank;
  } column_pick_t;

  typedef struct packed {
    logic                      valid;
    op_t                       op;
    logic                      banked;
    logic                      from_job;
    logic                      group;
    logic [1:0]                job;
    logic [BANK_BITS-1:0]      bank;
    logic [ROW_BITS-1:0]       row;
  } row_pick_t;

  typedef struct packed {
    logic                      valid;
    op_t                       op;
    logic                      position;
    logic [3:0]                offset;
    logic [5:0]                time_in_window;
    logic [BANK_BITS-1:0]      bank;
    logic [ROW_BITS-1:0]       row;
    logic [COL_BITS-1:0]       col;
    logic [TAG_INDEX_BITS-1:0] index;
    logic [2:0]                thread;
    logic                      write;
    logic                      replay;
    slot_t                     slot;
    logic [PHASE_BITS-1:0]     phase;
    logic                      with_act;
    logic [7:0]                act_lead;
    logic [3:0]                act_offset;
    logic [PHASE_BITS-1:0]     act_phase;
  } commit_t;

  column_pick_t column_pick;
  row_pick_t    row_pick;
  logic         start_pick, start_place, row_place;
  commit_t      commit_column, commit_row;
  logic         commit_two;

  // --------------------------------------------------------------------------
  // Job queue
  // --------------------------------------------------------------------------
  logic [JOBS-1:0]           job_valid;
  logic [JOBS-1:0]           job_write;
  logic [BANK_BITS-1:0]      job_bank    [JOBS];
  logic [ROW_BITS-1:0]       job_row     [JOBS];
  logic [COL_BITS-1:0]       job_col     [JOBS];
  logic [TAG_INDEX_BITS-1:0] job_index   [JOBS];
  logic [JOBS-1:0]           job_open;
  logic [JOBS-1:0]           job_hit;
  logic [JOBS-1:0]           job_had_act;
  slot_t                     job_act_slot   [JOBS];
  logic [3:0]                job_act_offset [JOBS];
  logic [PHASE_BITS-1:0]     job_act_phase  [JOBS];
  // older[i][j]: job j was accepted before job i
  logic [JOBS-1:0]           older [JOBS];

  logic [JOBS-1:0] job_first;
  logic            queue_full, queue_empty, write_queued;
  logic [1:0]      free_job;

  always_comb begin
    for (int i = 0; i < JOBS; i++) begin
      job_first[i] = job_valid[i];
      for (int j = 0; j < JOBS; j++)
        if (j != i && job_valid[j] && older[i][j] && job_bank[j] == job_bank[i])
          job_first[i] = 1'b0;
    end
    queue_full   = &job_valid;
    queue_empty  = ~|job_valid;
    write_queued = |(job_valid & job_write);
    free_job     = '0;
    for (int i = JOBS - 1; i >= 0; i--)
      if (!job_valid[i])
        free_job = 2'(i);
  end

  // --------------------------------------------------------------------------
  // Acceptance
  // --------------------------------------------------------------------------
  logic                      cand_valid;
  logic                      cand_live;
  logic [2:0]                cand_thread;
  logic                      cand_alone;
  burst_req_t                cand_req;
  logic [1:0]                gap;
  logic [2:0]                write_gap;
  logic                      accept_open, accept, cand_drop;
  (* fsm_encoding = "none" *) step_t step;
  logic                      rows_unknown;

  assign candidate   = cand_req;
  assign accept_open = accept_enable && !clear && (gap == 2'd0) && free_valid
                    && !(commit_column.valid && commit_column.replay)
                    && !queue_full && !replay_valid && !failing && (step == STEP_IDLE);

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

  // req_ready is registered, because the threads sit far from the scheduler.
  // A thread still offers the accepted request in the cycle its ready
  // arrives, so the round robin leaves that thread out for a cycle.
  logic [NUM_THREADS-1:0] offered, offered_write, offered_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_ready <= '0;
    end else begin
      req_ready <= '0;
      req_ready[cand_thread] <= accept;
    end
  end

  // The kind is read through a copy, because Icarus aborts on a member
  // select of an array element
  logic [NUM_THREADS-1:0] req_write;

  always_comb begin
    for (int t = 0; t < NUM_THREADS; t++) begin
      burst_req_t request;
      request      = req[t];
      req_write[t] = request.write;
    end
    offered       = req_valid & ~req_ready;
    offered_write = offered & req_write;
    offered_read  = offered & ~req_write;
  end

  assign allocate        = accept;
  assign allocate_thread = cand_thread;

  // Reads and writes are taken in turn while both are offered, each kind in
  // round-robin order over its threads. The pointer of a kind that was not
  // offered when a candidate was picked follows that candidate, so a thread
  // that starts to offer is reached in thread order from the last one taken.
  logic       last_write;
  logic [2:0] read_pointer, write_pointer;
  logic       pick_valid, pick_write, pick_alone;
  logic [2:0] pick_thread;

  function automatic logic [2:0] first_after(input logic [NUM_THREADS-1:0] mask, input logic [2:0] last);
    logic [NUM_THREADS-1:0] above;
    logic [2:0]             first_above, first_any;
    for (int t = 0; t < NUM_THREADS; t++)
      above[t] = mask[t] && (3'(t) > last);
    first_above = '0;
    first_any   = '0;
    for (int t = NUM_THREADS - 1; t >= 0; t--) begin
      if (above[t])
        first_above = 3'(t);
      if (mask[t])
        first_any = 3'(t);
    end
    return (above != '0) ? first_above : first_any;
  endfunction

  always_comb begin
    logic any_read, any_write;
    any_read    = offered_read != '0;
    any_write   = offered_write != '0;
    pick_valid  = any_read || any_write;
    pick_write  = (any_read && any_write) ? !last_write : any_write;
    pick_alone  = !(any_read && any_write);
    pick_thread = pick_write ? first_after(offered_write, write_pointer)
                             : first_after(offered_read, read_pointer);
  end

  // synthesis translate_off
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n && pick_valid) begin
      logic [2:0] expected, pointer;
      logic       found;
      pointer  = pick_write ? write_pointer : read_pointer;
      expected = '0;
      found    = 1'b0;
      for (int k = 1; k <= NUM_THREADS; k++)
        if (!found && offered[3'(pointer + 3'(k))] && req_write[3'(pointer + 3'(k))] == pick_write) begin
          expected = pointer + 3'(k);
          found    = 1'b1;
        end
      if (!found || pick_thread != expected)
        $error("issue_scheduler: round robin picked thread %0d, expected %0d", pick_thread, expected);
    end
  end
  // synthesis translate_on

  // The candidate's fields load in every cycle without a candidate, so the
  // acceptance is not in their enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_thread <= '0;
      cand_req    <= '0;
      cand_alone  <= 1'b0;
    end else if (!cand_valid) begin
      cand_thread <= pick_thread;
      cand_req    <= req[pick_thread];
      cand_alone  <= pick_alone;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid    <= 1'b0;
      cand_live     <= 1'b0;
      last_write    <= 1'b1;
      read_pointer  <= 3'd7;
      write_pointer <= 3'd7;
      gap           <= '0;
      write_gap     <= '0;
    end else if (clear) begin
      cand_valid <= 1'b0;
      gap        <= '0;
      write_gap  <= '0;
    end else begin
      if (gap != 2'd0)
        gap <= gap - 2'd1;
      if (write_gap != 3'd0)
        write_gap <= write_gap - 3'd1;
      if (accept || cand_drop) begin
        cand_valid <= 1'b0;
        last_write <= cand_req.write;
        if (cand_req.write || cand_alone)
          write_pointer <= cand_thread;
        if (!cand_req.write || cand_alone)
          read_pointer <= cand_thread;
        if (accept)
          gap <= 2'd3;
        if (accept && cand_req.write)
          write_gap <= 3'd4;
      end else if (!cand_valid && pick_valid && accept_enable) begin
        cand_valid <= 1'b1;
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

  // --------------------------------------------------------------------------
  // Device timing
  // --------------------------------------------------------------------------
  logic [3:0] column_read [1], row_read [1];
  count_t bank_rd [1], bank_wr [1], bank_act [1], bank_pre_act [1], bank_pre_rd [1], bank_pre_wr [1];
  logic [BANK_KINDS-1:0][1:0] bank_fits [1];
  logic [BANK_KINDS-1:0][5:0] bank_near [1];
  logic [BANK_KINDS-1:0][1:0] bank_start_fits [1];
  logic [6:0]                 start_time_next [2];
  count_t group_act [NUM_GROUPS], group_rd [NUM_GROUPS], group_wr [NUM_GROUPS];
  count_t chan_act, chan_rd, chan_wr, chan_ref, chan_pre, chan_close, act_first, act_second;
  reach_t column_reach [8];
  reach_t row_reach    [ROW_REACHES];
  logic   refresh_due, refresh_four;

  timing_checker timing_checker (
    .clk            (clk),
    .rst_n          (rst_n),
    .timing         (timing),
    .tck_per_slot   (cfg.tck_per_slot),
    .refresh_enable (cfg.refresh_enable && issue_enable),
    .clear          (clear),
    .slot_n         (slot_n),
    .commit_n_next  (slot_n),
    .after_n_next   (slot_n_ahead[0]),
    .column_valid   (commit_column.valid && !clear),
    .column_write   (commit_column.write),
    .column_bank    (commit_column.bank),
    .column_time    (7'(commit_column.time_in_window)),
    .row_valid      (commit_row.valid && !clear),
    .row_op         (commit_row.op),
    .row_bank       (commit_row.bank),
    .row_time       (7'(commit_row.time_in_window)),
    .column_read    (column_read),
    .row_read       (row_read),
    .bank_rd        (bank_rd),
    .bank_wr        (bank_wr),
    .bank_act       (bank_act),
    .bank_pre_act   (bank_pre_act),
    .bank_pre_rd    (bank_pre_rd),
    .bank_pre_wr    (bank_pre_wr),
    .bank_fits      (bank_fits),
    .bank_near      (bank_near),
    .start_time_next (start_time_next),
    .bank_start_fits (bank_start_fits),
    .group_act      (group_act),
    .group_rd       (group_rd),
    .group_wr       (group_wr),
    .chan_act       (chan_act),
    .chan_rd        (chan_rd),
    .chan_wr        (chan_wr),
    .chan_ref       (chan_ref),
    .chan_pre       (chan_pre),
    .chan_close     (chan_close),
    .act_first      (act_first),
    .act_second     (act_second),
    .column_reach   (column_reach),
    .row_reach      (row_reach),
    .refresh_due    (refresh_due),
    .refresh_four   (refresh_four)
  );

  // --------------------------------------------------------------------------
  // Slot calendar
  // --------------------------------------------------------------------------
  logic [1:0]                data_slot;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]                write_fits, after_data, rx_fits;
  slot_t                     data_free, data_lead;
  /* verilator lint_on UNUSEDSIGNAL */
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
    .slot_n_next     (slot_n_ahead[0]),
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
    .buffer_read     (buffer_read),
    .buffer_address  (buffer_address),
    .buffer_data     (buffer_data),
    .idle            (calendar_idle)
  );

  // --------------------------------------------------------------------------
  // Stream pitch
  // --------------------------------------------------------------------------
  // P = 9 + G, with G the smallest gap of at least 4 slots for which K
  // modulo P lies between 1 and G, so the WR of a block P slots after the
  // last one falls in the gap after an earlier block
  function automatic logic [6:0] pitch_of(input logic [5:0] offset, input int least_gap);
    logic [6:0] pitch;
    logic       found;
    pitch = 7'(DATA_SLOTS) + 7'(offset);
    found = 1'b0;
    for (int g = 1; g <= 63; g++) begin
      int remainder;
      remainder = int'(offset) % (DATA_SLOTS + g);
      if (!found && g >= least_gap && remainder >= 1 && remainder <= g) begin
        pitch = 7'(DATA_SLOTS + g);
        found = 1'b1;
      end
    end
    return pitch;
  endfunction

  // While no read is queued, offered or a candidate, the stream runs at the
  // shortest pitch whose gap holds the WR alone, because a write-only stream
  // at pitch P would stay below the write rate of the link. A read ends it at
  // the next WR, which then starts a new stream at pitch P.
  logic [6:0] pitch, pitch_alone;
  logic       writes_alone;
  slot_t      stream_lead;   // pitch less K
  slot_t      restart_lead;  // P + 10 - K

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pitch        <= 7'd13;
      pitch_alone  <= 7'd13;
      writes_alone <= 1'b0;
      stream_lead  <= '0;
      restart_lead <= '0;
    end else begin
      pitch        <= pitch_of(cfg.write_offset, 4);
      pitch_alone  <= pitch_of(cfg.write_offset, 1);
      writes_alone <= !(|(job_valid & ~job_write)) && offered_read == '0
                   && !(cand_valid && !cand_req.write);
      stream_lead  <= slot_t'(writes_alone ? pitch_alone : pitch) - slot_t'(cfg.write_offset);
      restart_lead <= slot_t'(pitch) + slot_t'(10) - slot_t'(cfg.write_offset);
    end
  end


  // --------------------------------------------------------------------------
  // Decision registers read by both stages
  // --------------------------------------------------------------------------
  logic [ROW_BITS-1:0]   open_row [NUM_BANKS];
  logic [NUM_BANKS-1:0]  open_valid;
  slot_t                 stream_last;   // start of the last reserved block
  slot_t                 rx_end;
  logic [7:0]            reads_since_spare;
  logic [3:0]            refresh_bank;
  logic                  refresh_group;
  logic                  group_closed;   // PREA of this refresh group decided
  logic                  mrs_pending;
  logic [3:0]            mrs_register_held;
  logic [11:0]           mrs_value_held;

  // A group of all-bank refreshes runs from four owed to none owed
  logic all_bank_refresh, per_bank_refresh, refresh_step;

  assign all_bank_refresh = !cfg.refresh_per_bank && refresh_group && refresh_due;
  assign per_bank_refresh = cfg.refresh_per_bank && refresh_due;
  assign refresh_step     = all_bank_refresh || per_bank_refresh;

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
  // Replay group
  // --------------------------------------------------------------------------
  logic                      group_write_held;
  logic                      group_act_inside;
  logic [BANK_BITS-1:0]      group_bank_held;
  logic [ROW_BITS-1:0]       group_row_held;
  logic [COL_BITS-1:0]       group_col_held;
  logic [TAG_INDEX_BITS-1:0] group_index_held;
  logic [3:0]                group_offset_held;
  logic [PHASE_BITS-1:0]     group_phase_held;
  logic [SPAN_BITS-1:0]      group_slot_held;
  logic [7:0]                group_act_lead_held;
  logic [3:0]                group_act_offset_held;
  logic [PHASE_BITS-1:0]     group_act_phase_held;
  logic                      group_open_hit;
  logic                      group_bank_open;
  logic [SPAN_BITS-1:0]      group_clock;
  logic                      run_valid;
  logic                      run_position;
  logic                      step_run;
  logic                      place_run;

  // Column of every accepted burst, for a replay leader placed without the
  // member list. The write is made a cycle after the acceptance, and a read
  // of the entry in that cycle takes the held value.
  logic [COL_BITS-1:0]       column_of [INFLIGHT_DEPTH];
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

  // Group commands are found one window ahead. A group starts on the frame
  // phase of its original slots, so its commands fall in windows exactly as
  // before.
  //
  // The member list gives a member two cycles after the last one was taken,
  // and two members of one address can lie two windows apart. The member to
  // place is therefore held here, the list's next member is taken as the
  // held one is placed, and the window search looks at that next member in
  // the cycle of the placement. Without the hold a member due two windows on
  // was missed and played a full count of the group clock, 1,024 slots, late.
  logic                      held_valid;
  logic [TAG_INDEX_BITS-1:0] held_index;
  logic                      held_write;
  logic [2:0]                held_thread;
  logic [BANK_BITS-1:0]      held_bank;
  logic [ROW_BITS-1:0]       held_row;
  logic [COL_BITS-1:0]       held_col;
  logic [3:0]                held_offset;
  logic [SPAN_BITS-1:0]      held_slot;
  logic                      take_next;

  logic [SPAN_BITS-1:0] window_ahead;
  logic                 due [2];
  logic                 members_after;

  always_comb begin
    logic                 from_list;
    logic                 next_valid;
    logic [SPAN_BITS-1:0] next_slot;
    from_list  = place_run || !held_valid;
    next_valid = from_list ? member_valid : held_valid;
    next_slot  = from_list ? member_slot : held_slot;
    take_next  = from_list && member_valid && (step == STEP_GROUP_START || step == STEP_GROUP_RUN);

    window_ahead = group_slot_held + group_clock + SPAN_BITS'(slot_n);
    for (int i = 0; i < 2; i++)
      due[i] = next_valid && (next_slot == window_ahead + SPAN_BITS'(i));
    if (step == STEP_GROUP_START)
      members_after = held_valid || member_valid || member_more || group_act_inside;
    else
      members_after = member_valid || member_more;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (clear) begin
      held_valid <= 1'b0;
    end else if (take_next) begin
      held_valid <= 1'b1;
    end else if (place_run) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk)
    if (take_next) begin
      held_index  <= member_index;
      held_write  <= member_write;
      held_thread <= member_thread;
      held_bank   <= member_bank;
      held_row    <= member_row;
      held_col    <= member_col;
      held_offset <= member_offset;
      held_slot   <= member_slot;
    end

  // --------------------------------------------------------------------------
  // Select stage, window after the next
  // --------------------------------------------------------------------------
  logic stages_empty;
  logic column_stop, row_stop;
  logic any_open;

  assign stages_empty = !column_pick.valid && !row_pick.valid && !start_pick
                     && !commit_column.valid && !commit_row.valid;

  // S8 for PREA, REFab and MRS. Another command of every bank in a later
  // stage is allowed, because no bank rule lies between two of them and the
  // decision reads their channel counters bypassed, so the next one is tried
  // in every cycle rather than every second one. Only a PREA or MRS placed in
  // this cycle holds the select back, so that it is not placed twice. Tried
  // every second cycle, a PREA behind a write stream at pitch 11 missed the
  // free slots of up to five gaps in a row.
  logic banked_in_flight, all_bank_ready;

  function automatic logic every_bank(input op_t op);
    return op == OP_PREA || op == OP_REFAB || op == OP_MRS;
  endfunction

  assign banked_in_flight = (row_pick.valid && row_pick.banked)
                         || (commit_row.valid && !every_bank(commit_row.op));
  assign all_bank_ready   = !column_pick.valid && !start_pick && !commit_column.valid && !banked_in_flight
                         && !(row_place && (row_pick.op == OP_PREA || row_pick.op == OP_MRS));
  assign column_stop  = (step != STEP_IDLE) || rows_unknown || refresh_step || mrs_pending;
  assign row_stop     = (step != STEP_IDLE) || rows_unknown || refresh_step || mrs_pending;
  assign any_open     = open_valid != '0;

  function automatic logic held_in_decision(input logic [BANK_BITS-1:0] bank);
    return (column_pick.valid && column_pick.bank == bank)
        || (row_pick.valid && row_pick.banked && row_pick.bank == bank);
  endfunction

  // Slot that continues the write stream, and the first slot at which a new
  // stream may start. The stream slot is kept for a WR only while the column
  // lane runs, so a refresh group or a mode register write can use it while
  // the data of the last writes drain.
  // Both are registered beside stream_last, with the leads that apply in
  // the next cycle, so the decision compares them from flops.
  slot_t stream_slot, restart_slot;

  // A write is offered only for a window that holds the stream slot or a
  // slot where a new stream can start
  logic select_stream, select_restart;

  always_comb begin
    slot_t lead;
    lead           = stream_slot - slot_base_next;
    select_stream  = (lead == '0) || (slot_n_ahead[0] == 2'd2 && lead == slot_t'(1));
    select_restart = $signed(slot_base_next + slot_t'(slot_n_ahead[0]) - slot_t'(1) - restart_slot) >= 0;
  end

  column_pick_t next_column;
  row_pick_t    next_row;
  logic         next_start;

  logic [JOBS-1:0] column_ok, write_ok, row_ok;
  logic [JOBS-1:0] column_oldest, write_oldest, row_oldest;

  function automatic logic [1:0] job_of(input logic [JOBS-1:0] one_hot);
    logic [1:0] index;
    index = '0;
    for (int i = 0; i < JOBS; i++)
      if (one_hot[i])
        index = 2'(i);
    return index;
  endfunction

  // Eligible jobs, and the oldest of each set by the age matrix
  always_comb begin
    for (int i = 0; i < JOBS; i++) begin
      column_ok[i] = job_first[i] && job_hit[i] && !held_in_decision(job_bank[i])
                  && !column_stop && (!job_write[i] || select_stream || select_restart);
      write_ok[i]  = column_ok[i] && job_write[i] && select_stream;
      row_ok[i]    = job_first[i] && !job_hit[i] && !held_in_decision(job_bank[i]) && !row_stop;
    end
    for (int i = 0; i < JOBS; i++) begin
      column_oldest[i] = column_ok[i] && ((column_ok & older[i]) == '0);
      write_oldest[i]  = write_ok[i] && ((write_ok & older[i]) == '0);
      row_oldest[i]    = row_ok[i] && ((row_ok & older[i]) == '0);
    end
  end

  // Column lane, the oldest write for the stream slot, else the oldest job
  always_comb begin
    logic [1:0] job;
    job = (write_oldest != '0) ? job_of(write_oldest) : job_of(column_oldest);
    next_column       = '0;
    next_column.valid = (column_oldest != '0);
    next_column.job   = job;
    next_column.write = job_write[job];
    next_column.bank  = next_column.valid ? job_bank[job] : group_bank_held;
  end

  // Row lane, the refresh step first, then the oldest job that needs its row
  always_comb begin
    logic [1:0] job;
    job      = job_of(row_oldest);
    next_row = '0;
    next_row.bank = group_bank_held;
    if (step == STEP_IDLE && (rows_unknown || all_bank_refresh || (mrs_pending && !refresh_step))) begin
      if (all_bank_ready) begin
        next_row.valid = 1'b1;
        // Every refresh group opens with a PREA, even with every bank closed
        if (any_open || rows_unknown || (all_bank_refresh && !group_closed))
          next_row.op = OP_PREA;
        else if (all_bank_refresh)
          next_row.op = OP_REFAB;
        else
          next_row.op = OP_MRS;
      end
    end else if (step == STEP_IDLE && per_bank_refresh) begin
      if (!held_in_decision(refresh_bank)) begin
        next_row.valid  = 1'b1;
        next_row.banked = 1'b1;
        next_row.bank   = refresh_bank;
        next_row.op     = op_t'(open_valid[refresh_bank] ? OP_PRE : OP_REFPB);
      end
    end else if ((step == STEP_PRE || step == STEP_ACT) && stages_empty) begin
      next_row.valid  = 1'b1;
      next_row.banked = 1'b1;
      next_row.group  = 1'b1;
      next_row.bank   = group_bank_held;
      next_row.row    = group_row_held;
      next_row.op     = op_t'((step == STEP_PRE) ? OP_PRE : OP_ACT);
    end else if (row_oldest != '0) begin
      next_row.valid    = 1'b1;
      next_row.banked   = 1'b1;
      next_row.from_job = 1'b1;
      next_row.job      = job;
      next_row.bank     = job_bank[job];
      next_row.row      = job_row[job];
      next_row.op       = op_t'(job_open[job] ? OP_PRE : OP_ACT);
    end
  end

  // The start is tried in every cycle, because a group starts only in a
  // slot of its original frame phase
  assign next_start = (step == STEP_GROUP_START) && !start_place && !column_pick.valid && !row_pick.valid
                   && !commit_column.valid && !commit_row.valid;

  // --------------------------------------------------------------------------
  // Decision stage, next window
  // --------------------------------------------------------------------------
  // The counters read here hold every commit before this cycle. The one
  // placement in its commit stage is bypassed for its group and channel
  // rules only (B1), as one reach per lane taken from the checker's tables,
  // because S1 keeps its bank out of this decision. Every fit compares a
  // counter, or the bypassed placement's time against a registered limit,
  // with the slot's last tCK, and the placement time is the latest of six
  // bit values formed beside the fits.
  typedef logic [5:0] near_t;

  function automatic near_t near(input count_t count);
    return (count[COUNT_BITS-1:6] != '0) ? 6'd63 : count[5:0];
  endfunction

  function automatic near_t near_reach(input logic signed [8:0] value);
    return (value < 0) ? 6'd0 : (value > 9'sd63) ? 6'd63 : value[5:0];
  endfunction

  // Latest of four, each compared with the others at once
  function automatic near_t latest(input near_t a, input near_t b, input near_t c, input near_t d);
    near_t      value [4];
    logic [3:0] wins;
    near_t      most;
    value = '{a, b, c, d};
    for (int j = 0; j < 4; j++) begin
      wins[j] = 1'b1;
      for (int k = 0; k < 4; k++)
        if (k < j && value[k] >= value[j])
          wins[j] = 1'b0;
        else if (k > j && value[k] > value[j])
          wins[j] = 1'b0;
    end
    most = '0;
    for (int j = 0; j < 4; j++)
      most |= wins[j] ? value[j] : '0;
    return most;
  endfunction

  // Latest of six in one level of compares, for the placement time of each
  // slot with the slot's first tCK as one of the values
  function automatic near_t latest_six(input near_t a, input near_t b, input near_t c,
                                       input near_t d, input near_t e, input near_t f);
    near_t      value [6];
    logic [5:0] wins;
    near_t      most;
    value = '{a, b, c, d, e, f};
    for (int j = 0; j < 6; j++) begin
      wins[j] = 1'b1;
      for (int k = 0; k < 6; k++)
        if (k < j && value[k] >= value[j])
          wins[j] = 1'b0;
        else if (k > j && value[k] > value[j])
          wins[j] = 1'b0;
    end
    most = '0;
    for (int j = 0; j < 6; j++)
      most |= wins[j] ? value[j] : '0;
    return most;
  endfunction

  function automatic near_t later_near(input near_t a, input near_t b);
    return (a > b) ? a : b;
  endfunction

  logic [6:0] slot_first [2];
  logic [6:0] slot_last  [2];
  logic [1:0] present;
  slot_t      window_slot [2];
  logic [1:0] stream_here;
  logic [1:0] stream_at, restart_passed;
  slot_t      rx_limit [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      slot_first[i]  = i ? 7'(cfg.tck_per_slot) : 7'd0;
      slot_last[i]   = (i ? 7'({cfg.tck_per_slot, 1'b0}) : 7'(cfg.tck_per_slot)) - 7'd1;
      present[i]     = (i == 0) || (slot_n == 2'd2);
      window_slot[i] = slot_base + slot_t'(i);
      stream_here[i] = stream_at[i] && write_queued && !column_stop;
    end
  end

  // Receive horizon of each slot, registered a window ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_limit[0] <= '0;
      rx_limit[1] <= '0;
    end else begin
      rx_limit[0] <= slot_base_next + slot_t'(cfg.rx_horizon);
      rx_limit[1] <= slot_base_next + slot_t'(cfg.rx_horizon) + slot_t'(1);
    end
  end

  // Bank rules are read by the candidates' registered banks. A lane with no
  // candidate carries the group's bank in its pick, so the group start reads
  // it with no select in front of the RAM.
  assign column_read[0] = column_pick.bank;
  assign row_read[0]    = row_pick.bank;

  // Column candidate
  logic [TAG_INDEX_BITS-1:0] column_index_at;
  logic [ROW_BITS-1:0]       column_row_at;
  logic [COL_BITS-1:0]       column_col_at;
  near_t                     column_need, column_late;
  logic [1:0]                column_open, column_fits;
  logic                      column_place;
  logic                      column_position;

  always_comb begin
    logic [1:0]        job;
    logic [1:0]        g;
    logic [1:0]        bank_ok;
    near_t             bank_time;
    count_t            group_count, chan_count;
    logic              same_group;
    reach_t            reach;
    logic signed [8:0] bypass_end;
    job             = column_pick.job;
    g               = column_pick.bank[3:2];
    column_index_at = job_index[job];
    column_row_at   = job_row[job];
    column_col_at   = job_col[job];

    bank_ok     = column_pick.write ? bank_fits[0][KIND_WR] : bank_fits[0][KIND_RD];
    bank_time   = column_pick.write ? bank_near[0][KIND_WR] : bank_near[0][KIND_RD];
    group_count = column_pick.write ? group_wr[g] : group_rd[g];
    chan_count  = column_pick.write ? chan_wr : chan_rd;
    same_group  = commit_column.bank[3:2] == g;
    reach       = commit_column.valid ? column_reach[{column_pick.write, commit_column.write, same_group}]
                                      : REACH_NONE;
    bypass_end  = 9'(signed'({1'b0, commit_column.time_in_window})) + 9'(reach);
    column_need = latest(bank_time, near(group_count), near(chan_count), near_reach(bypass_end));
    column_late = latest_six(bank_time, near(group_count), near(chan_count), near_reach(bypass_end),
                              near_t'(cfg.tck_per_slot), near_t'(0));

    for (int i = 0; i < 2; i++) begin
      logic rx_ok, write_fit, rules_ok;
      write_fit = stream_at[i] || restart_passed[i];
      rx_ok     = $signed(rx_end - rx_limit[i]) <= 0;
      rules_ok  = bank_ok[i] && group_count <= count_t'(slot_last[i]) && chan_count <= count_t'(slot_last[i]);
      column_open[i] = column_pick.valid && present[i] && !data_slot[i] && rx_ok && rules_ok
                    && (column_pick.write ? write_fit : !stream_here[i]);
      column_fits[i] = column_open[i] && bypass_end <= $signed(9'(slot_last[i]));
    end
    column_place    = issue_open && !clear && (column_fits != 2'b00);
    column_position = !column_fits[0];
  end

  // Row candidate. It keeps off the first slot whenever the column candidate
  // fits it before the commit stage's reach is applied, and the second
  // unless the column candidate takes the first, rather than wait for the
  // column lane's choice of slot.
  near_t      row_need, row_late;
  logic [1:0] row_fits;
  logic       row_position;

  always_comb begin
    logic [1:0]        g;
    logic [1:0]        bank_ok;
    near_t             bank_time, group_time, window_time;
    count_t            group_count, chan_count, window_count;
    row_class_t        kind;
    reach_t            reach;
    logic signed [8:0] bypass_end;
    g = row_pick.bank[3:2];

    bank_ok      = 2'b11;
    bank_time    = '0;
    group_count  = '0;
    chan_count   = '0;
    window_count = '0;
    kind         = ROW_FREE;
    case (row_pick.op)
      OP_ACT: begin
        bank_ok      = bank_fits[0][KIND_ACT];
        bank_time    = bank_near[0][KIND_ACT];
        group_count  = group_act[g];
        chan_count   = chan_act;
        window_count = (commit_row.valid && commit_row.op == OP_ACT) ? act_second : act_first;
        kind         = (commit_row.bank[3:2] == g) ? ROW_ACT_SAME : ROW_ACT_OTHER;
      end
      OP_PRE: begin
        bank_ok    = bank_fits[0][KIND_PRE_ACT] & bank_fits[0][KIND_PRE_RD] & bank_fits[0][KIND_PRE_WR];
        bank_time  = bank_near[0][KIND_PRE_ACT];
        chan_count = chan_pre;
      end
      OP_REFPB: begin
        bank_ok    = bank_fits[0][KIND_ACT];
        bank_time  = bank_near[0][KIND_ACT];
        chan_count = chan_ref;
        kind       = ROW_REFRESH;
      end
      OP_PREA:
        chan_count = chan_close;
      default: begin
        chan_count = chan_ref;
        kind       = ROW_REFRESH;
      end
    endcase
    reach      = (commit_row.valid && kind != ROW_FREE) ? row_reach[row_reach_index(commit_row.op, kind)]
                                                        : REACH_NONE;
    bypass_end = 9'(signed'({1'b0, commit_row.time_in_window})) + 9'(reach);
    group_time  = (row_pick.op == OP_PRE) ? bank_near[0][KIND_PRE_RD] : near(group_count);
    window_time = (row_pick.op == OP_PRE) ? bank_near[0][KIND_PRE_WR] : near(window_count);
    row_need    = latest_six(bank_time, window_time, group_time, near(chan_count), near_reach(bypass_end),
                              near_t'(0));
    row_late    = latest_six(bank_time, window_time, group_time, near(chan_count), near_reach(bypass_end),
                              near_t'(cfg.tck_per_slot));

    for (int i = 0; i < 2; i++) begin
      logic rules_ok;
      rules_ok    = bank_ok[i] && group_count <= count_t'(slot_last[i])
                 && chan_count <= count_t'(slot_last[i]) && window_count <= count_t'(slot_last[i])
                 && bypass_end <= $signed(9'(slot_last[i]));
      row_fits[i] = row_pick.valid && present[i] && !data_slot[i] && !stream_here[i] && rules_ok
                 && !(column_open[i] && (i == 0 || !column_fits[0]));
    end
    row_place    = issue_open && !clear && (row_fits != 2'b00);
    row_position = !row_fits[0];
  end

  // Group start at the original frame phase and tCK offset, behind the last
  // reserved data slot, once no rule of an earlier column command is left.
  // The start is selected with the decision and commit stages empty, so it
  // reads the counters without a bypass.
  logic [1:0] start_fits;
  logic       start_position;
  logic [6:0] start_time [2];

  always_comb begin
    logic [1:0] g;
    logic       column_clear;
    g = group_bank_held[3:2];
    column_clear = chan_rd == '0 && chan_wr == '0 && group_rd[g] == '0 && group_wr[g] == '0;
    for (int i = 0; i < 2; i++) begin
      slot_t                 column_slot;
      logic [PHASE_BITS-1:0] phase;
      logic                  rules_ok;
      column_slot   = window_slot[i] + (group_act_inside ? slot_t'(group_act_lead_held) : '0);
      phase         = group_act_inside ? group_act_phase_held : group_phase_held;
      start_time[i] = slot_first[i] + 7'(group_act_inside ? group_act_offset_held : group_offset_held);

      // Each rule against the start time on its own, the bank rule as a fit
      // from the RAM end against the start tCK registered a cycle ahead
      if (group_act_inside)
        rules_ok = bank_start_fits[0][KIND_ACT][i] && group_act[g] <= count_t'(start_time[i])
                && chan_act <= count_t'(start_time[i]) && act_first <= count_t'(start_time[i]);
      else if (group_write_held)
        rules_ok = bank_start_fits[0][KIND_WR][i];
      else
        rules_ok = bank_start_fits[0][KIND_RD][i];

      start_fits[i] = start_pick && (step == STEP_GROUP_START) && present[i] && !data_slot[i] && column_clear
                   && decide_phase[i] == phase && rules_ok
                   && $signed(column_slot - stream_last - slot_t'(DATA_SLOTS)) >= 0;
    end
    start_place    = issue_open && !clear && (start_fits != 2'b00);
    start_position = !start_fits[0];
  end

  always_comb
    for (int i = 0; i < 2; i++)
      start_time_next[i] = slot_first[i] + 7'(group_act_inside ? group_act_offset_held : group_offset_held);

  // Group run, one member a window at its original distance
  assign place_run = step_run && run_valid && (!run_position || slot_n == 2'd2) && issue_open && !clear;

  // Any placement in this cycle, for the trace and the counters of the test
  (* keep *) logic place;
  op_t        place_op;
  logic [3:0] place_bank;
  logic [3:0] place_offset;

  assign place = column_place || row_place || start_place || place_run;

  // --------------------------------------------------------------------------
  // Placements of this cycle
  // --------------------------------------------------------------------------
  commit_t column_next, row_next;

  // ACT lead of the column candidate for either slot, from flops
  slot_t column_lead [2];

  always_comb
    for (int i = 0; i < 2; i++)
      column_lead[i] = window_slot[i] - job_act_slot[column_pick.job];

  // Every local of this block is set before its branches, because synthesis
  // keeps a block's locals as static variables, and one set only in some
  // branches came out as a combinational loop
  always_comb begin
    logic [6:0] at;
    logic [1:0] job;
    slot_t      lead;
    near_t      column_at [2], row_at [2];
    at          = '0;
    job         = column_pick.job;
    lead        = column_lead[column_position];
    column_next = '0;
    row_next    = '0;

    // The latest value of each slot, its first tCK among them, chosen by the
    // position
    column_at[0] = column_need;
    column_at[1] = column_late;
    row_at[0]    = row_need;
    row_at[1]    = row_late;

    if (place_run) begin
      at = (run_position ? 7'(cfg.tck_per_slot) : 7'd0) + 7'(held_offset);
      column_next.valid          = 1'b1;
      column_next.op             = op_t'(held_write ? OP_WR : OP_RD);
      column_next.position       = run_position;
      column_next.offset         = held_offset;
      column_next.time_in_window = 6'(at);
      column_next.bank           = held_bank;
      column_next.row            = held_row;
      column_next.col            = held_col;
      column_next.index          = held_index;
      column_next.thread         = held_thread;
      column_next.write          = held_write;
      column_next.replay         = 1'b1;
    end else if (start_place && !group_act_inside) begin
      at = start_time[start_position];
      column_next.valid          = 1'b1;
      column_next.op             = op_t'(group_write_held ? OP_WR : OP_RD);
      column_next.position       = start_position;
      column_next.offset         = group_offset_held;
      column_next.time_in_window = 6'(at);
      column_next.bank           = group_bank_held;
      column_next.row            = group_row_held;
      column_next.col            = group_col_held;
      column_next.index          = group_index_held;
      column_next.write          = group_write_held;
      column_next.replay         = 1'b1;
    end else if (column_place) begin
      at = 7'(column_at[column_position]);
      column_next.valid          = 1'b1;
      column_next.op             = op_t'(column_pick.write ? OP_WR : OP_RD);
      column_next.position       = column_position;
      column_next.offset         = 4'(at - slot_first[column_position]);
      column_next.time_in_window = 6'(at);
      column_next.bank           = column_pick.bank;
      column_next.row            = column_row_at;
      column_next.col            = column_col_at;
      column_next.index          = column_index_at;
      column_next.write          = column_pick.write;
      column_next.with_act       = job_had_act[job];
      column_next.act_lead       = (lead > slot_t'(255)) ? 8'd255 : 8'(lead);
      column_next.act_offset     = job_act_offset[job];
      column_next.act_phase      = job_act_phase[job];
    end
    column_next.slot  = window_slot[column_next.position];
    column_next.phase = decide_phase[column_next.position];

    if (start_place && group_act_inside) begin
      at = start_time[start_position];
      row_next.valid          = 1'b1;
      row_next.op             = OP_ACT;
      row_next.position       = start_position;
      row_next.offset         = group_act_offset_held;
      row_next.time_in_window = 6'(at);
      row_next.bank           = group_bank_held;
      row_next.row            = group_row_held;
    end else if (row_place) begin
      at = 7'(row_at[row_position]);
      row_next.valid          = 1'b1;
      row_next.op             = row_pick.op;
      row_next.position       = row_position;
      row_next.offset         = 4'(at - slot_first[row_position]);
      row_next.time_in_window = 6'(at);
      row_next.bank           = row_pick.bank;
      row_next.row            = row_pick.row;
    end
    row_next.slot  = window_slot[row_next.position];
    row_next.phase = decide_phase[row_next.position];

    place_op   = op_t'(column_next.valid ? column_next.op : row_next.op);
    place_bank = column_next.valid ? column_next.bank : row_next.bank;
    place_offset   = column_next.valid ? column_next.offset : row_next.offset;
  end

  // Both slots' results of the data end, stream and receive booking are
  // formed from flops beside the decision, which then only chooses one
  slot_t      stream_floor, stream_lead_next, restart_lead_next;
  slot_t      stream_from_slot [2], stream_next_slot [2], restart_next_slot [2];
  logic       stream_passed;
  logic [1:0] rx_behind;
  slot_t      rx_booked_write [3], rx_booked_read [3];
  logic       spare_due;

  always_comb begin
    stream_floor      = slot_base - slot_t'(STREAM_FLOOR);
    stream_passed     = $signed(slot_base - stream_last) > STREAM_FLOOR;
    stream_lead_next  = slot_t'(writes_alone ? pitch_alone : pitch) - slot_t'(cfg.write_offset);
    restart_lead_next = slot_t'(pitch) + slot_t'(10) - slot_t'(cfg.write_offset);
    spare_due         = (cfg.margin_reads != 8'd0) && (reads_since_spare + 8'd1 >= cfg.margin_reads);
    for (int i = 0; i < 2; i++) begin
      stream_from_slot[i]  = window_slot[i] + slot_t'(cfg.write_offset);
      stream_next_slot[i]  = window_slot[i] + slot_t'(writes_alone ? pitch_alone : pitch);
      restart_next_slot[i] = window_slot[i] + slot_t'(pitch) + slot_t'(10);
      rx_behind[i]         = $signed(rx_end - window_slot[i]) < 0;
      rx_booked_write[i]   = window_slot[i] + slot_t'(WEDC_RX_SLOTS);
      rx_booked_read[i]    = window_slot[i] + (spare_due ? slot_t'(READ_RX_SLOTS + 1) : slot_t'(READ_RX_SLOTS));
    end
    rx_booked_write[2] = rx_end + slot_t'(WEDC_RX_SLOTS);
    rx_booked_read[2]  = rx_end + (spare_due ? slot_t'(READ_RX_SLOTS + 1) : slot_t'(READ_RX_SLOTS));
  end

  // The stream slot and the write fit of each slot of the next window are
  // formed a cycle ahead for every way the stream registers can move, and
  // chosen with them. A WR placed now moves both at least P slots past the
  // next window, so neither can match there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_at      <= '0;
      restart_passed <= '0;
    end else
      for (int i = 0; i < 2; i++) begin
        slot_t next_window;
        next_window = slot_base_next + slot_t'(i);
        if (clear || (!(column_next.valid && column_next.write) && stream_passed)) begin
          stream_at[i]      <= next_window == stream_floor + stream_lead_next;
          restart_passed[i] <= $signed(next_window - stream_floor - restart_lead_next) >= 0;
        end else if (column_next.valid && column_next.write) begin
          stream_at[i]      <= 1'b0;
          restart_passed[i] <= 1'b0;
        end else begin
          stream_at[i]      <= next_window == stream_last + stream_lead_next;
          restart_passed[i] <= $signed(next_window - stream_last - restart_lead_next) >= 0;
        end
      end
  end

  // --------------------------------------------------------------------------
  // Stage registers and decision state
  // --------------------------------------------------------------------------
  function automatic logic [1:0] rows_after(input logic [BANK_BITS-1:0] bank,
                                            input logic [ROW_BITS-1:0]  row,
                                            input logic [1:0]           held);
    logic [1:0] state;
    state = held;
    if (row_next.valid)
      case (row_next.op)
        OP_ACT:            if (bank == row_next.bank) state = {1'b1, row == row_next.row};
        OP_PRE:            if (bank == row_next.bank) state = 2'b00;
        OP_PREA, OP_REFAB: state = 2'b00;
        default: ;
      endcase
    return state;
  endfunction

  // A group's scan may start while the last job commits. Its first command
  // is selected only once the commit stage is empty, so the counters hold
  // that job's rules when the group's PRE, ACT or first column is decided.
  logic group_done, scan_go, group_placed;

  assign group_placed = start_place || place_run;
  assign group_done   = (step == STEP_GROUP_RUN || step == STEP_GROUP_START) && group_placed && !members_after;
  assign member_take  = take_next;
  assign scan_go      = (step == STEP_IDLE) && issue_enable && !clear && !rows_unknown && !refresh_step
                     && !mrs_pending && replay_ready && !replay_take && !failing && queue_empty
                     && !column_pick.valid && !row_pick.valid;
  assign group_scan   = scan_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      replay_take <= 1'b0;
    else
      replay_take <= group_done && !clear;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_pick   <= '0;
      row_pick      <= '0;
      start_pick    <= 1'b0;
      commit_column <= '0;
      commit_row    <= '0;
      commit_two    <= 1'b0;
    end else if (clear) begin
      column_pick   <= '0;
      row_pick      <= '0;
      start_pick    <= 1'b0;
      commit_column <= '0;
      commit_row    <= '0;
      commit_two    <= slot_n == 2'd2;
    end else begin
      column_pick   <= next_column;
      row_pick      <= next_row;
      start_pick    <= next_start;
      commit_column <= column_next;
      commit_row    <= row_next;
      commit_two    <= slot_n == 2'd2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid   <= '0;
      job_write   <= '0;
      job_open    <= '0;
      job_hit     <= '0;
      job_had_act <= '0;
      for (int i = 0; i < JOBS; i++) begin
        job_bank[i]       <= '0;
        job_row[i]        <= '0;
        job_col[i]        <= '0;
        job_index[i]      <= '0;
        job_act_slot[i]   <= '0;
        job_act_offset[i] <= '0;
        job_act_phase[i]  <= '0;
        older[i]          <= '0;
      end
    end else if (clear) begin
      job_valid <= '0;
    end else begin
      // Flags follow this cycle's row command
      for (int i = 0; i < JOBS; i++)
        {job_open[i], job_hit[i]} <= rows_after(job_bank[i], job_row[i], {job_open[i], job_hit[i]});

      // ACT of the job's own
      if (row_place && row_pick.from_job && row_pick.op == OP_ACT) begin
        job_had_act[row_pick.job]    <= 1'b1;
        job_act_slot[row_pick.job]   <= row_next.slot;
        job_act_offset[row_pick.job] <= row_next.offset;
        job_act_phase[row_pick.job]  <= row_next.phase;
      end

      // A job leaves the queue when its column command is decided
      if (column_place && !place_run && !start_place)
        job_valid[column_pick.job] <= 1'b0;

      if (accept) begin
        logic                 held_open, held_hit;
        held_open = open_valid[cand_req.bank];
        held_hit  = held_open && open_row[cand_req.bank] == cand_req.row;
        job_valid[free_job]      <= 1'b1;
        job_write[free_job]      <= cand_req.write;
        job_bank[free_job]       <= cand_req.bank;
        job_row[free_job]        <= cand_req.row;
        job_col[free_job]        <= cand_req.col;
        job_index[free_job]      <= free_index;
        job_had_act[free_job]    <= 1'b0;
        {job_open[free_job], job_hit[free_job]} <= rows_after(cand_req.bank, cand_req.row,
                                                              {held_open, held_hit});
        for (int j = 0; j < JOBS; j++) begin
          older[free_job][j] <= job_valid[j] && !(column_place && !place_run && !start_place
                                                   && column_pick.job == 2'(j));
          older[j][free_job] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid        <= '0;
      rows_unknown      <= 1'b1;
      stream_last       <= '0;
      stream_slot       <= '0;
      restart_slot      <= '0;
      rx_end            <= '0;
      reads_since_spare <= '0;
      refresh_bank      <= '0;
      refresh_group     <= 1'b0;
      group_closed      <= 1'b0;
      mrs_pending       <= 1'b0;
      mrs_register_held <= '0;
      mrs_value_held    <= '0;
      for (int b = 0; b < NUM_BANKS; b++)
        open_row[b] <= '0;
    end else if (clear) begin
      open_valid        <= '0;
      rows_unknown      <= 1'b1;
      stream_last       <= stream_floor;
      stream_slot       <= stream_floor + stream_lead_next;
      restart_slot      <= stream_floor + restart_lead_next;
      rx_end            <= slot_base;
      reads_since_spare <= '0;
      refresh_group     <= 1'b0;
      group_closed      <= 1'b0;
      mrs_pending       <= 1'b0;
    end else begin
      if (mrs_request) begin
        mrs_pending       <= 1'b1;
        mrs_register_held <= mrs_register;
        mrs_value_held    <= mrs_value;
      end

      if (cfg.refresh_per_bank || !refresh_due)
        refresh_group <= 1'b0;
      else if (refresh_four)
        refresh_group <= 1'b1;

      if (!all_bank_refresh)
        group_closed <= 1'b0;
      else if (row_next.valid && row_next.op == OP_PREA)
        group_closed <= 1'b1;

      // Open rows
      if (row_next.valid)
        case (row_next.op)
          OP_ACT: begin
            open_valid[row_next.bank] <= 1'b1;
            open_row[row_next.bank]   <= row_next.row;
          end
          OP_PRE:   open_valid[row_next.bank] <= 1'b0;
          OP_PREA: begin
            open_valid   <= '0;
            rows_unknown <= 1'b0;
          end
          OP_REFAB: open_valid <= '0;
          OP_REFPB: refresh_bank <= refresh_bank + 4'd1;
          OP_MRS:   mrs_pending <= mrs_request;
          default: ;
        endcase

      // Data end and stream, raised to a floor once the last block has passed
      if (column_next.valid && column_next.write) begin
        stream_last  <= stream_from_slot[column_next.position];
        stream_slot  <= stream_next_slot[column_next.position];
        restart_slot <= restart_next_slot[column_next.position];
      end else if (stream_passed) begin
        stream_last  <= stream_floor;
        stream_slot  <= stream_floor + stream_lead_next;
        restart_slot <= stream_floor + restart_lead_next;
      end else begin
        stream_slot  <= stream_last + stream_lead_next;
        restart_slot <= stream_last + restart_lead_next;
      end

      // Receive booking
      if (column_next.valid) begin
        logic [1:0] position;
        position = 2'(column_next.position);
        if (column_next.write)
          rx_end <= rx_booked_write[rx_behind[column_next.position] ? position : 2'd2];
        else
          rx_end <= rx_booked_read[rx_behind[column_next.position] ? position : 2'd2];
        if (!column_next.write)
          reads_since_spare <= spare_due ? 8'd0 : reads_since_spare + 8'd1;
      end else if ($signed(rx_end - slot_base) < 0) begin
        rx_end <= slot_base;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Replay group steps
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step                  <= STEP_IDLE;
      step_run              <= 1'b0;
      group_write_held      <= 1'b0;
      group_act_inside      <= 1'b0;
      group_bank_held       <= '0;
      group_row_held        <= '0;
      group_col_held        <= '0;
      group_index_held      <= '0;
      group_offset_held     <= '0;
      group_phase_held      <= '0;
      group_slot_held       <= '0;
      group_act_lead_held   <= '0;
      group_act_offset_held <= '0;
      group_act_phase_held  <= '0;
      group_open_hit        <= 1'b0;
      group_bank_open       <= 1'b0;
      group_clock           <= '0;
      run_valid             <= 1'b0;
      run_position          <= 1'b0;
    end else if (clear) begin
      step      <= STEP_IDLE;
      step_run  <= 1'b0;
      run_valid <= 1'b0;
    end else begin
      group_clock <= group_clock + SPAN_BITS'(slot_n);
      run_valid   <= 1'b0;
      if (step_run) begin
        run_valid    <= due[0] || due[1];
        run_position <= !due[0];
      end

      case (step)
        STEP_IDLE:
          if (scan_go) begin
            step                  <= STEP_GROUP_SCAN;
            group_write_held      <= group_write;
            group_act_inside      <= group_with_act;
            group_bank_held       <= group_bank;
            group_row_held        <= group_row;
            group_col_held        <= replay_col;
            group_index_held      <= replay_index;
            group_offset_held     <= group_offset;
            group_phase_held      <= group_phase;
            group_slot_held       <= group_slot;
            group_act_lead_held   <= group_act_lead;
            group_act_offset_held <= group_act_offset;
            group_act_phase_held  <= group_act_phase;
            group_open_hit        <= open_valid[group_bank] && open_row[group_bank] == group_row;
            group_bank_open       <= open_valid[group_bank];
          end
        STEP_GROUP_SCAN:
          if (scan_done) begin
            if (group_act_inside)
              step <= step_t'(group_bank_open ? STEP_PRE : STEP_GROUP_START);
            else if (group_open_hit)
              step <= STEP_GROUP_START;
            else
              step <= step_t'(group_bank_open ? STEP_PRE : STEP_ACT);
          end
        STEP_PRE:
          if (row_place && row_pick.group)
            step <= step_t'(group_act_inside ? STEP_GROUP_START : STEP_ACT);
        STEP_ACT:
          if (row_place && row_pick.group)
            step <= STEP_GROUP_START;
        STEP_GROUP_START:
          if (start_place) begin
            step     <= step_t'(members_after ? STEP_GROUP_RUN : STEP_IDLE);
            step_run <= members_after;
            group_clock <= SPAN_BITS'(slot_n) - SPAN_BITS'(start_position)
                         - (group_act_inside ? SPAN_BITS'(group_act_lead_held) : '0);
          end
        STEP_GROUP_RUN:
          if (place_run && !members_after) begin
            step     <= STEP_IDLE;
            step_run <= 1'b0;
          end
        default:
          step <= STEP_IDLE;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Commit stage
  // --------------------------------------------------------------------------
  word_t      column_word, row_word;
  slot_t      window_base;
  logic       window_two;
  logic       window_push;
  logic [1:0] window_data;
  word_t      window_word [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_base    <= '0;
      window_two     <= 1'b0;
      window_push    <= 1'b0;
      window_data    <= '0;
      window_word[0] <= '0;
      window_word[1] <= '0;
    end else begin
      window_base    <= slot_base;
      window_two     <= (slot_n == 2'd2);
      window_push    <= issue_open && !clear;
      window_data[0] <= data_slot[0];
      window_data[1] <= data_slot[1] && (slot_n == 2'd2);
      window_word[0] <= data_word[0];
      window_word[1] <= data_word[1];
    end
  end

  always_comb begin
    column_word = cmd_word(commit_column.op, commit_column.offset, commit_column.bank,
                           args_rdwr({generation, commit_column.index}, commit_column.col));
    case (commit_row.op)
      OP_ACT:   row_word = cmd_word(OP_ACT, commit_row.offset, commit_row.bank, args_act(commit_row.row));
      OP_PRE,
      OP_REFPB: row_word = cmd_word(commit_row.op, commit_row.offset, commit_row.bank, '0);
      OP_MRS:   row_word = cmd_word(OP_MRS, commit_row.offset, mrs_register_held, {mrs_value_held, 2'b00});
      default:  row_word = cmd_word(commit_row.op, commit_row.offset, 4'd0, '0);
    endcase
  end

  logic commit_placed;

  assign commit_placed = commit_column.valid && !clear;

  // The calendar drops a booking under clear itself
  assign book       = commit_column.valid;
  assign book_write = commit_column.write;
  assign book_slot  = commit_column.slot;
  assign book_index = commit_column.index;

  // Placed column command to the in-flight table
  always_comb begin
    placed_valid      = commit_placed;
    placed.index      = commit_column.index;
    placed.replay     = commit_column.replay;
    placed.slot       = commit_column.slot;
    placed.offset     = commit_column.offset;
    placed.phase      = commit_column.phase;
    placed.with_act   = commit_column.with_act;
    placed.act_lead   = commit_column.act_lead;
    placed_lead_tck   = (commit_column.act_lead == 8'd255) ? 12'hFFF
                                                          : 12'(commit_column.act_lead) * 12'(cfg.tck_per_slot);
    placed.act_offset = commit_column.act_offset;
    placed.act_phase  = commit_column.act_phase;
  end

  // The issue event is registered with req_ready, so the check path sees a
  // burst in the cycle its thread pops it. Replay attempts go to the check
  // path a cycle after their commit. Nothing is accepted in the cycle of a
  // replay commit.
  logic replay_event;

  assign replay_event = commit_placed && commit_column.replay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_evt   <= '0;
    end else begin
      issue_valid <= accept || replay_event;
      if (replay_event)
        issue_evt <= {commit_column.write, 1'b1, generation, commit_column.index, commit_column.thread,
                      commit_column.bank, commit_column.row, commit_column.col};
      else
        issue_evt <= {cand_req.write, 1'b0, generation, free_index, cand_thread,
                      cand_req.bank, cand_req.row, cand_req.col};
    end
  end

  assign count_first  = commit_placed && !commit_column.replay;
  assign count_read   = commit_placed && !commit_column.replay && !commit_column.write;
  assign count_write  = commit_placed && !commit_column.replay && commit_column.write;
  assign count_replay = commit_placed && commit_column.replay;
  assign mrs_done     = commit_row.valid && !clear && (commit_row.op == OP_MRS);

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
        else if (commit_column.valid && commit_column.position == 1'(i))
          word[i] = column_word;
        else if (commit_row.valid && commit_row.position == 1'(i))
          word[i] = row_word;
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

  assign idle = (step == STEP_IDLE) && queue_empty && stages_empty && calendar_idle && !replay_valid;

  // --------------------------------------------------------------------------
  // Simulation checks
  // --------------------------------------------------------------------------
  // synthesis translate_off

  // Icarus has no unpacked structs, so the four-state run leaves this check
  // out. Every Verilator run has it.
`ifndef __ICARUS__
  // Device rules of every committed command against the commands before it.
  // This covers the bypass of the placement in its commit stage (B1), which
  // the counters read by a decision do not yet hold, and the ACT window.
  typedef struct {
    op_t    op;
    int     bank;
    longint at;
  } shadow_t;

  shadow_t shadow [$];
  longint  shadow_acts [$];
  longint  window_start;

  function automatic longint shadow_later(input longint a, input longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint shadow_end(input shadow_t first, input op_t op, input int bank);
    bit     same_bank, same_group, closes, refreshes;
    longint written, most;
    same_bank  = (first.bank == bank) || op == OP_PREA;
    same_group = (first.bank / 4 == bank / 4);
    closes     = op == OP_PRE || op == OP_PREA;
    refreshes  = op == OP_REFAB || op == OP_REFPB || op == OP_MRS;
    written    = first.at + longint'(timing.write_latency) + longint'(BURST_TCK);
    most       = -1;
    case (first.op)
      OP_ACT: begin
        if (op == OP_RD && same_bank) most = first.at + timing.trcd_rd;
        if (op == OP_WR && same_bank) most = first.at + timing.trcd_wr;
        if (closes && same_bank)
          most = shadow_later(first.at + timing.tras, first.at + longint'(timing.trc) - longint'(timing.trp));
        if (op == OP_ACT) begin
          most = first.at + timing.trrd_s;
          if (same_group) most = shadow_later(most, first.at + timing.trrd_l);
          if (same_bank)  most = shadow_later(most, first.at + timing.trc);
        end
        if (refreshes) most = first.at + timing.trc;
      end
      OP_PRE:
        if ((op == OP_ACT && first.bank == bank) || refreshes) most = first.at + timing.trp;
      OP_PREA:
        if (op == OP_ACT || refreshes) most = first.at + timing.trp;
      OP_REFAB:
        if (op == OP_ACT || refreshes) most = first.at + timing.trfc_ab;
      OP_REFPB:
        if ((op == OP_ACT && first.bank == bank) || refreshes) most = first.at + timing.trfc_pb;
      OP_RD: begin
        if (op == OP_RD || op == OP_WR) begin
          most = first.at + timing.tccd_s;
          if (same_group) most = shadow_later(most, first.at + timing.tccd_l);
        end
        if (op == OP_WR) most = shadow_later(most, first.at + timing.trtw);
        if (closes && same_bank) most = first.at + timing.trtp;
      end
      OP_WR: begin
        if (op == OP_WR) begin
          most = first.at + timing.tccd_s;
          if (same_group) most = shadow_later(most, first.at + timing.tccd_l);
        end
        if (op == OP_RD) begin
          most = written + timing.twtr_s;
          if (same_group) most = shadow_later(most, written + timing.twtr_l);
          most = shadow_later(most, first.at + timing.tccd_s);
        end
        if (closes && same_bank) most = written + timing.twr;
      end
      OP_MRS:
        most = first.at + timing.tmrd;
      default: ;
    endcase
    return most;
  endfunction

  task automatic shadow_check(input commit_t placed_command);
    longint at, due;
    shadow_t entry;
    at  = window_start + longint'(placed_command.time_in_window);
    due = 0;
    foreach (shadow[i])
      due = shadow_later(due, shadow_end(shadow[i], placed_command.op, int'(placed_command.bank)));
    if (placed_command.op == OP_ACT && shadow_acts.size() >= 4)
      due = shadow_later(due, shadow_acts[shadow_acts.size() - 4] + timing.tfaw);
    if (at < due && !placed_command.replay)
      $error("issue_scheduler: %s bank %0d committed at tCK %0d, its rules end at %0d",
             placed_command.op.name(), placed_command.bank, at, due);
    entry.op   = placed_command.op;
    entry.bank = int'(placed_command.bank);
    entry.at   = at;
    shadow.push_back(entry);
    if (placed_command.op == OP_ACT)
      shadow_acts.push_back(at);
    while (shadow.size() > 0 && shadow[0].at < at - 2200)
      void'(shadow.pop_front());
    while (shadow_acts.size() > 4)
      void'(shadow_acts.pop_front());
  endtask

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_start <= 0;
      shadow.delete();
      shadow_acts.delete();
    end else begin
      if (clear) begin
        shadow.delete();
        shadow_acts.delete();
      end else begin
        if (commit_row.valid)
          shadow_check(commit_row);
        if (commit_column.valid)
          shadow_check(commit_column);
      end
      window_start <= window_start + longint'(commit_two ? 2 * cfg.tck_per_slot : cfg.tck_per_slot);
    end
  end

`endif

  // The select stage reads the open rows without the decision of its own
  // cycle, so S1 keeps the banks under decision out of it, and the decision
  // reads them with every earlier decision applied (B2)
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n && !clear) begin
      if (row_next.valid && !start_place) begin
        if (row_next.op == OP_ACT && open_valid[row_next.bank])
          $error("issue_scheduler: ACT decided for open bank %0d", row_next.bank);
        if (row_next.op == OP_PRE && !open_valid[row_next.bank])
          $error("issue_scheduler: PRE decided for closed bank %0d", row_next.bank);
        if (row_next.op == OP_REFAB && any_open)
          $error("issue_scheduler: REFab decided with a bank open");
        if (row_next.op == OP_MRS && any_open)
          $error("issue_scheduler: MRS decided with a bank open");
      end
      if (column_next.valid && !column_next.replay
          && !(open_valid[column_next.bank] && open_row[column_next.bank] == column_next.row))
        $error("issue_scheduler: column command decided for bank %0d, not open at its row", column_next.bank);
      for (int i = 0; i < JOBS; i++)
        if (job_valid[i] && {job_open[i], job_hit[i]}
            != {open_valid[job_bank[i]], open_valid[job_bank[i]] && open_row[job_bank[i]] == job_row[i]})
          $error("issue_scheduler: flags of job %0d differ from the open rows", i);
    end
  end

  // S8: commands of every bank meet no other command in the pipeline
  op_t row_pick_op;

  always_comb row_pick_op = row_pick.op;

  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n && row_place && (row_pick.op == OP_PREA || row_pick.op == OP_REFAB || row_pick.op == OP_MRS)
        && (column_pick.valid || commit_column.valid
            || (commit_row.valid && !every_bank(commit_row.op))))
      $error("issue_scheduler: %s decided with another command in the pipeline", row_pick_op.name());
  end

  // Commands of one bank in acceptance order (S3), and every write block
  // behind the last one
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n && !clear) begin
      if (column_place && !place_run && !start_place && !job_first[column_pick.job])
        $error("issue_scheduler: column command of job %0d ahead of an older job of its bank", column_pick.job);
      if (row_place && row_pick.from_job && !job_first[row_pick.job])
        $error("issue_scheduler: row command of job %0d ahead of an older job of its bank", row_pick.job);
      if (column_next.valid && column_next.write
          && $signed(column_next.slot + slot_t'(cfg.write_offset) - stream_last - slot_t'(DATA_SLOTS)) < 0)
        $error("issue_scheduler: write data at slot %0d inside the block at %0d",
               column_next.slot + slot_t'(cfg.write_offset), stream_last);
      if (start_place && !(chan_rd == '0 && chan_wr == '0))
        $error("issue_scheduler: replay group started with a column rule still running");
      if (column_next.valid && row_next.valid && column_next.position == row_next.position)
        $error("issue_scheduler: row and column commands decided for slot %0d", column_next.slot);
    end
  end

  // Bypass limits of the decision. The placement in its commit stage is
  // never of a candidate's bank, never a MRS beside a candidate, and never
  // loads the rule of a PREA or a group start.
  function automatic logic bank_command(input op_t op);
    return op == OP_ACT || op == OP_PRE || op == OP_REFPB || op == OP_RD || op == OP_WR;
  endfunction

  logic       decided_column, decided_row;
  logic       limit_known;
  logic [7:0] horizon_before;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      limit_known    <= 1'b0;
      horizon_before <= '0;
    end else begin
      limit_known    <= !clear && slot_base_next == slot_base + slot_t'(slot_n);
      horizon_before <= cfg.rx_horizon;
    end

  assign decided_column = column_place && !place_run && !start_place;
  assign decided_row    = row_place && !(start_place && group_act_inside);

  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n && !clear) begin
      if (decided_column && ((commit_column.valid && commit_column.bank == column_pick.bank)
          || (commit_row.valid && bank_command(commit_row.op) && commit_row.bank == column_pick.bank)))
        $error("issue_scheduler: column candidate of bank %0d decided beside its bank's commit", column_pick.bank);
      if (decided_row && row_pick.banked && ((commit_column.valid && commit_column.bank == row_pick.bank)
          || (commit_row.valid && bank_command(commit_row.op) && commit_row.bank == row_pick.bank)))
        $error("issue_scheduler: row candidate of bank %0d decided beside its bank's commit", row_pick.bank);
      if ((decided_column || decided_row) && commit_row.valid && commit_row.op == OP_MRS)
        $error("issue_scheduler: candidate decided beside a committing MRS");
      if (decided_row && row_pick.op == OP_PREA
          && (commit_column.valid || (commit_row.valid && commit_row.op == OP_ACT)))
        $error("issue_scheduler: PREA decided beside a commit that loads its rule");
      if (start_place && (commit_column.valid || commit_row.valid))
        $error("issue_scheduler: replay group started beside a commit");
      if (column_late != later_near(column_need, near_t'(cfg.tck_per_slot))
          || row_late != later_near(row_need, near_t'(cfg.tck_per_slot)))
        $error("issue_scheduler: second slot time %0d and %0d differs from the latest", column_late, row_late);
      if (start_pick && (column_read[0] != group_bank_held || row_read[0] != group_bank_held))
        $error("issue_scheduler: group start reads banks %0d and %0d, its bank is %0d",
               column_read[0], row_read[0], group_bank_held);
      if (start_pick)
        for (int i = 0; i < 2; i++)
          if (bank_start_fits[0][KIND_ACT][i] != (bank_act[0] <= count_t'(start_time[i]))
              || bank_start_fits[0][KIND_WR][i] != (bank_wr[0] <= count_t'(start_time[i]))
              || bank_start_fits[0][KIND_RD][i] != (bank_rd[0] <= count_t'(start_time[i])))
            $error("issue_scheduler: registered group start tCK of slot %0d differs from the rules", i);
      if (stream_slot != stream_last + stream_lead || restart_slot != stream_last + restart_lead)
        $error("issue_scheduler: registered stream slots differ from the data end");
      for (int i = 0; i < 2; i++)
        if (limit_known && (stream_at[i] != (window_slot[i] == stream_slot)
            || restart_passed[i] != ($signed(window_slot[i] - restart_slot) >= 0)))
          $error("issue_scheduler: stream slot or write fit of slot %0d formed ahead differs", i);
      if (limit_known && (rx_limit[0] != slot_base + slot_t'(horizon_before)
          || rx_limit[1] != slot_base + slot_t'(horizon_before) + slot_t'(1)))
        $error("issue_scheduler: registered receive horizon differs from the window");
      if (column_next.valid && !column_next.replay && column_next.offset >= 4'(cfg.tck_per_slot - 5'd1) + 4'd1
          && cfg.tck_per_slot != 5'd16)
        $error("issue_scheduler: column command placed past its slot");
      if (row_next.valid && row_next.offset >= 4'(cfg.tck_per_slot - 5'd1) + 4'd1 && cfg.tck_per_slot != 5'd16)
        $error("issue_scheduler: row command placed past its slot");
    end
  end

  // Group members keep their distance and never meet write data
  always_ff @(posedge clk) begin
    if (place_run && data_slot[run_position])
      $error("issue_scheduler: replay command on a data slot");
    if (place_run && SPAN_BITS'(held_slot - group_slot_held) >= SPAN_BITS'(REPLAY_SPAN - 9 - 1 - 32'(cfg.write_offset)))
      $error("issue_scheduler: replay group spans %0d slots, more than the calendar allows",
             SPAN_BITS'(held_slot - group_slot_held));
    if (rst_n && !clear && step_run && held_valid && !place_run
        && SPAN_BITS'(held_slot - group_slot_held - group_clock) >= SPAN_BITS'(REPLAY_SPAN))
      $error("issue_scheduler: replay member of slot %0d missed its window", held_slot);
  end

  logic [COL_BITS-1:0] column_model [INFLIGHT_DEPTH];

  always_ff @(posedge clk) begin
    if (accept)
      column_model[free_index] <= cand_req.col;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      if (scan_go && replay_col != column_model[replay_index])
        $error("issue_scheduler: column read behind the delayed write differs from the accepted one");
      if (slot_phase[1] != phase_add(slot_phase[0], 2'd1))
        $error("issue_scheduler: phase of the second slot differs from the first plus one");
      if (accept && replay_event)
        $error("issue_scheduler: acceptance in the cycle of a replay commit");
    end
  end
  // synthesis translate_on

endmodule

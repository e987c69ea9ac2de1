// ============================================================================
// issue_path.sv
// Scheduler, in-flight table, retry control and channel control
// ============================================================================

module issue_path
  import gte_pkg::*;
  import issue_pkg::*;
#(
  parameter logic [REG_ADDR_BITS-1:0] BASE = REG_BASE_CH0
) (
  input  logic                      clk_eng,
  input  logic                      rst_eng_n,

  input  reg_req_t                  reg_req,
  output reg_rsp_t                  reg_rsp,

  input  slot_t                     slot_base,
  input  logic [1:0]                slot_n,
  input  logic                      frame_start,

  // Transmit crossing
  output logic                      tx_push,
  output tx_entry_t                 tx_entry,
  input  logic                      tx_entry_ready,

  // Link status
  input  logic                      link_up,
  input  logic                      clock_lost,
  input  logic                      align_lost,
  input  logic                      tx_underrun,
  input  logic                      tx_ready,
  output logic                      recovery_request,

  // Threads
  input  logic                      trig_in,
  input  logic [NUM_THREADS-1:0]    thread_busy,
  output logic [NUM_THREADS-1:0]    thread_start,
  output logic                      thread_flush,
  input  logic [NUM_THREADS-1:0]    req_valid,
  input  burst_req_t                req [NUM_THREADS],
  output logic [NUM_THREADS-1:0]    req_ready,
  input  logic [NUM_THREADS-1:0]    req_drop,
  output logic                      accepted,
  output logic                      accepted_write,

  // Check path
  output logic                      flush,
  output logic                      return_enable,
  output logic                      issue_valid,
  output issue_evt_t                issue_evt,
  input  logic                      wb_valid,
  input  logic [TAG_INDEX_BITS-1:0] wb_index,
  input  logic [2:0]                wb_word,
  input  eword_t                    wb_data,
  input  logic                      result_valid,
  input  check_result_t             result,
  input  logic                      header_fail,
  output logic                      log_valid,
  output log_req_t                  log_req,
  input  logic                      log_ready,

  output logic                      decided,
  output logic                      busy,
  output logic                      aborted
);

  localparam int N = INFLIGHT_DEPTH;

  // --------------------------------------------------------------------------
  // Channel control
  // --------------------------------------------------------------------------
  logic                    accept_enable, issue_enable, generation;
  sched_cfg_t              cfg;
  timing_t                 timing;
  logic [3:0]              retry_limit;
  logic [15:0]             return_timeout;
  logic                    mrs_request, mrs_done;
  logic [3:0]              mrs_register;
  logic [11:0]             mrs_value;
  logic                    scheduler_idle, table_empty;
  logic [6:0]              table_used;
  logic                    replay_valid;
  logic                    failing, failing_write;
  logic                    failing_write_next, replay_valid_if_queued, replay_valid_if_unqueued;
  logic                    tx_refused, data_late, order_error, timeout;
  logic                    abort_log;
  logic                    allocate;
  burst_req_t              candidate;
  logic [11:0]             abort_flags;
  logic                    count_first, count_read, count_write, count_replay;
  logic                    count_pass_retry, count_hard_fail, count_no_retry, count_log_drop;

  channel_ctrl #(
    .BASE (BASE)
  ) channel_ctrl (
    .clk              (clk_eng),
    .rst_n            (rst_eng_n),
    .reg_req          (reg_req),
    .reg_rsp          (reg_rsp),
    .link_up          (link_up),
    .clock_lost       (clock_lost),
    .align_lost       (align_lost),
    .tx_underrun      (tx_underrun),
    .tx_ready         (tx_ready),
    .recovery_request (recovery_request),
    .trig_in          (trig_in),
    .thread_busy      (thread_busy),
    .thread_start     (thread_start),
    .thread_flush     (thread_flush),
    .accept_enable    (accept_enable),
    .issue_enable     (issue_enable),
    .return_enable    (return_enable),
    .flush            (flush),
    .generation       (generation),
    .cfg              (cfg),
    .timing           (timing),
    .retry_limit      (retry_limit),
    .return_timeout   (return_timeout),
    .mrs_request      (mrs_request),
    .mrs_register     (mrs_register),
    .mrs_value        (mrs_value),
    .mrs_done         (mrs_done),
    .scheduler_idle   (scheduler_idle),
    .table_empty      (table_empty),
    .table_used       (table_used),
    .replay_pending   (replay_valid),
    .tx_refused       (tx_refused),
    .data_late        (data_late),
    .order_error      (order_error),
    .timeout          (timeout),
    .abort_log        (abort_log),
    .abort_flags      (abort_flags),
    .count_first      (count_first),
    .count_read       (count_read),
    .count_write      (count_write),
    .count_replay     (count_replay),
    .count_pass_retry (count_pass_retry),
    .count_hard_fail  (count_hard_fail),
    .count_no_retry   (count_no_retry),
    .count_log_drop   (count_log_drop),
    .busy             (busy),
    .aborted          (aborted)
  );

  // --------------------------------------------------------------------------
  // In-flight table
  // --------------------------------------------------------------------------
  logic                      hazard, free_valid;
  logic [TAG_INDEX_BITS-1:0] free_index;
  logic [2:0]                allocate_thread;
  logic                      placed_valid;
  placed_t                   placed;
  logic                      head_valid, head_pop;
  logic [TAG_INDEX_BITS-1:0] head_index;
  logic                      retire_if_unqueued, requeue_if_unqueued;
  logic [TAG_INDEX_BITS-1:0] decided_index;
  logic                      decided_write;
  logic [BANK_BITS-1:0]      decided_bank;
  logic [ROW_BITS-1:0]       decided_row;
  logic [COL_BITS-1:0]       decided_col;
  logic                      replay_ready;
  logic                      head_write, head_queued, head_younger_write;
  logic [2:0]                head_thread;
  logic [BANK_BITS-1:0]      head_bank;
  logic [ROW_BITS-1:0]       head_row;
  logic [COL_BITS-1:0]       head_col;
  logic [3:0]                head_retries, head_attempts;
  logic                      head_latest, decided_queued;
  logic [TAG_INDEX_BITS-1:0] head_index_first, head_index_second;
  logic                      head_write_first, head_write_second, head_on_second;
  logic [3:0]                requeue_retries;
  logic [TAG_INDEX_BITS-1:0] replay_index;
  logic [11:0]               placed_lead_tck, group_act_lead_tck;
  logic                      group_scan, scan_done, member_valid, member_more, member_take;
  logic                      group_write, group_with_act;
  logic [BANK_BITS-1:0]      group_bank;
  logic [ROW_BITS-1:0]       group_row;
  logic [3:0]                group_offset, group_act_offset;
  logic [PHASE_BITS-1:0]     group_phase, group_act_phase;
  logic [SPAN_BITS-1:0]      group_slot;
  logic [7:0]                group_act_lead;
  logic [TAG_INDEX_BITS-1:0] member_index;
  logic                      member_write;
  logic [2:0]                member_thread;
  logic [BANK_BITS-1:0]      member_bank;
  logic [ROW_BITS-1:0]       member_row;
  logic [COL_BITS-1:0]       member_col;
  logic [3:0]                member_offset;
  logic [SPAN_BITS-1:0]      member_slot;

  inflight_table inflight_table (
    .clk                (clk_eng),
    .rst_n              (rst_eng_n),
    .clear              (flush),
    .candidate          (candidate),
    .decided_lookup     (failing_write),
    .group_lookup       (replay_valid),
    .decided_lookup_next (failing_write_next),
    .group_lookup_if_queued   (replay_valid_if_queued),
    .group_lookup_if_unqueued (replay_valid_if_unqueued),
    .hazard             (hazard),
    .free_valid         (free_valid),
    .free_index         (free_index),
    .allocate           (allocate),
    .allocate_thread    (allocate_thread),
    .placed_valid       (placed_valid),
    .placed             (placed),
    .placed_lead_tck    (placed_lead_tck),
    .head_valid         (head_valid),
    .head_index         (head_index),
    .head_write         (head_write),
    .head_thread        (head_thread),
    .head_bank          (head_bank),
    .head_row           (head_row),
    .head_col           (head_col),
    .head_retries       (head_retries),
    .head_attempts      (head_attempts),
    .head_latest        (head_latest),
    .head_queued        (head_queued),
    .head_younger_write (head_younger_write),
    .head_pop           (head_pop),
    .head_index_first   (head_index_first),
    .head_index_second  (head_index_second),
    .head_write_first   (head_write_first),
    .head_write_second  (head_write_second),
    .head_on_second     (head_on_second),
    .retire_if_unqueued  (retire_if_unqueued),
    .requeue_if_unqueued (requeue_if_unqueued),
    .requeue_retries    (requeue_retries),
    .decided_index      (decided_index),
    .decided_write      (decided_write),
    .decided_bank       (decided_bank),
    .decided_row        (decided_row),
    .decided_col        (decided_col),
    .decided_queued     (decided_queued),
    .group_index        (replay_index),
    .group_write        (group_write),
    .group_bank         (group_bank),
    .group_row          (group_row),
    .group_offset       (group_offset),
    .group_phase        (group_phase),
    .group_slot         (group_slot),
    .group_with_act     (group_with_act),
    .group_act_lead     (group_act_lead),
    .group_act_lead_tck (group_act_lead_tck),
    .group_act_offset   (group_act_offset),
    .group_act_phase    (group_act_phase),
    .group_scan         (group_scan),
    .scan_done          (scan_done),
    .member_valid       (member_valid),
    .member_more        (member_more),
    .member_take        (member_take),
    .member_index       (member_index),
    .member_write       (member_write),
    .member_thread      (member_thread),
    .member_bank        (member_bank),
    .member_row         (member_row),
    .member_col         (member_col),
    .member_offset      (member_offset),
    .member_slot        (member_slot),
    .used               (table_used),
    .empty              (table_empty)
  );

  // --------------------------------------------------------------------------
  // Window of the next cycle
  // --------------------------------------------------------------------------
  // The scheduler fills the window of the next cycle, because its words reach
  // the transmit crossing two cycles after its decision, and the link takes a
  // word at most one cycle after its slot has started. Slot k of a frame
  // starts in engine cycle floor(18 k / 25), as in the slot timer.
  function automatic logic [1:0] slots_in_cycle(input logic [4:0] index);
    case (index)
      5'd0, 5'd2, 5'd5, 5'd7, 5'd10, 5'd12, 5'd15: return 2'd2;
      default:                                     return 2'd1;
    endcase
  endfunction

  logic [4:0] cycle_index;
  slot_t      ahead_base, ahead_base_next, ahead_base_after;
  logic [1:0] ahead_n;
  logic [1:0] ahead_n_later [4];
  logic       ahead_frame_start, ahead_frame_start_after;

  function automatic logic [4:0] cycle_on(input logic [4:0] index, input logic [2:0] cycles);
    logic [5:0] sum;
    sum = 6'(index) + 6'(cycles);
    return (sum >= 6'(CYCLES_PER_FRAME)) ? 5'(sum - 6'(CYCLES_PER_FRAME)) : 5'(sum);
  endfunction

  // Slots from the start of cycle index + 1 to the starts of cycle index + 2,
  // + 3 and + 4
  typedef logic [2:0][2:0] lead_t;

  function automatic lead_t leads_after(input logic [4:0] index);
    lead_t lead;
    lead[0] = 3'(slots_in_cycle(cycle_on(index, 1)));
    lead[1] = lead[0] + 3'(slots_in_cycle(cycle_on(index, 2)));
    lead[2] = lead[1] + 3'(slots_in_cycle(cycle_on(index, 3)));
    return lead;
  endfunction

  // The same sums for the cycle after index, looked up rather than added, so
  // that no carry chain lies in front of the register
  function automatic lead_t leads_following(input logic [4:0] index);
    lead_t lead;
    lead = '0;
    for (int c = 0; c < CYCLES_PER_FRAME; c++)
      if (index == 5'(c))
        lead = leads_after(cycle_on(5'(c), 1));
    return lead;
  endfunction

  // The slot timer's count is kept again here, registered a cycle ahead, and
  // the timer's outputs are only checked against it. Its frame start is a
  // decode that is routed across the die to both channels. The timer runs on
  // the same reset with a fixed period, so the two never differ.
  logic [4:0] cycle_next;
  slot_t      early_base;
  logic [1:0] early_n;

  assign cycle_next = cycle_on(cycle_index, 1);

  always_ff @(posedge clk_eng or negedge rst_eng_n) begin
    if (!rst_eng_n) begin
      cycle_index <= 5'd0;
      early_base  <= '0;
      early_n     <= slots_in_cycle(5'd0);
    end else begin
      cycle_index <= cycle_next;
      early_base  <= early_base + slot_t'(early_n);
      early_n     <= slots_in_cycle(cycle_next);
    end
  end

  // The window of the next cycle is registered, so the slot pattern lookup
  // is not in front of the timing checker's time step. The sizes of the four
  // windows after it serve the scheduler's look-ahead. The slot pattern sums
  // are registered with the cycle index, so only one 16-bit add is left on
  // each base.
  lead_t cycle_lead;

  always_ff @(posedge clk_eng or negedge rst_eng_n) begin
    if (!rst_eng_n) begin
      cycle_lead             <= leads_after(5'd0);
      ahead_base             <= '0;
      ahead_base_next        <= '0;
      ahead_base_after       <= '0;
      ahead_n                <= 2'd1;
      ahead_frame_start      <= 1'b0;
      ahead_frame_start_after <= 1'b0;
      for (int k = 0; k < 4; k++)
        ahead_n_later[k] <= 2'd1;
    end else begin
      // Slots from the base of this window to each window ahead
      logic [3:0] lead [3];

      for (int k = 0; k < 3; k++)
        lead[k] = 4'(early_n) + 4'(cycle_lead[k]);

      cycle_lead             <= leads_following(cycle_index);
      ahead_base             <= early_base + slot_t'(lead[0]);
      ahead_base_next        <= early_base + slot_t'(lead[1]);
      ahead_base_after       <= early_base + slot_t'(lead[2]);
      ahead_n                <= slots_in_cycle(cycle_on(cycle_index, 2));
      ahead_frame_start      <= (cycle_on(cycle_index, 2) == 5'd0);
      ahead_frame_start_after <= (cycle_on(cycle_index, 4) == 5'd0);
      for (int k = 0; k < 4; k++)
        ahead_n_later[k] <= slots_in_cycle(cycle_on(cycle_index, 3'(k + 3)));
    end
  end

  // synthesis translate_off
  slot_t      predicted_base;
  logic [1:0] predicted_n;
  logic       predicted_start;
  logic [1:0] predicted_known;

  always_ff @(posedge clk_eng or negedge rst_eng_n) begin
    if (!rst_eng_n) begin
      predicted_known <= '0;
    end else begin
      predicted_known <= {predicted_known[0], frame_start || predicted_known[0]};
      assert (early_base == slot_base && early_n == slot_n && frame_start == (cycle_index == 5'd0))
        else $error("issue_path: copy of the slot timer differs from the timer");
      predicted_base  <= ahead_base;
      predicted_n     <= ahead_n;
      predicted_start <= ahead_frame_start;
      if (predicted_known[1])
        assert (predicted_base == slot_base && predicted_n == slot_n && predicted_start == frame_start)
          else $error("issue_path: window of the next cycle predicted wrongly");
      if (predicted_known[1])
        assert (ahead_base_next == ahead_base + slot_t'(ahead_n))
          else $error("issue_path: window after the next predicted wrongly");
      if (predicted_known[1])
        assert (ahead_base_after == ahead_base_next + slot_t'(ahead_n_later[0]))
          else $error("issue_path: base of the third window predicted wrongly");
    end
  end
  // synthesis translate_on

  // --------------------------------------------------------------------------
  // Scheduler
  // --------------------------------------------------------------------------
  logic                      replay_take;
  logic [N-1:0]              data_complete;
  logic                      completing_valid;
  logic [TAG_INDEX_BITS-1:0] completing_index;
  logic                      buffer_read;
  logic [TAG_INDEX_BITS+2:0] buffer_address;
  eword_t                    buffer_data;

  issue_scheduler issue_scheduler (
    .clk              (clk_eng),
    .rst_n            (rst_eng_n),
    .clear            (flush),
    .slot_base        (ahead_base),
    .slot_base_next   (ahead_base_next),
    .slot_base_after  (ahead_base_after),
    .slot_n           (ahead_n),
    .slot_n_ahead     (ahead_n_later),
    .frame_start_after (ahead_frame_start_after),
    .cfg              (cfg),
    .timing           (timing),
    .generation       (generation),
    .accept_enable    (accept_enable),
    .issue_enable     (issue_enable),
    .req_valid        (req_valid),
    .req              (req),
    .req_ready        (req_ready),
    .req_drop         (req_drop),
    .candidate        (candidate),
    .hazard           (hazard),
    .free_valid       (free_valid),
    .free_index       (free_index),
    .allocate         (allocate),
    .allocate_thread  (allocate_thread),
    .placed_valid     (placed_valid),
    .placed           (placed),
    .placed_lead_tck  (placed_lead_tck),
    .replay_valid     (replay_valid),
    .replay_ready     (replay_ready),
    .replay_index     (replay_index),
    .replay_take      (replay_take),
    .failing          (failing),
    .group_write      (group_write),
    .group_bank       (group_bank),
    .group_row        (group_row),
    .group_offset     (group_offset),
    .group_phase      (group_phase),
    .group_slot       (group_slot),
    .group_with_act   (group_with_act),
    .group_act_lead   (group_act_lead),
    .group_act_lead_tck (group_act_lead_tck),
    .group_act_offset (group_act_offset),
    .group_act_phase  (group_act_phase),
    .group_scan       (group_scan),
    .scan_done        (scan_done),
    .member_valid     (member_valid),
    .member_more      (member_more),
    .member_take      (member_take),
    .member_index     (member_index),
    .member_write     (member_write),
    .member_thread    (member_thread),
    .member_bank      (member_bank),
    .member_row       (member_row),
    .member_col       (member_col),
    .member_offset    (member_offset),
    .member_slot      (member_slot),
    .issue_valid      (issue_valid),
    .issue_evt        (issue_evt),
    .data_complete    (data_complete),
    .completing_valid (completing_valid),
    .completing_index (completing_index),
    .buffer_read      (buffer_read),
    .buffer_address   (buffer_address),
    .buffer_data      (buffer_data),
    .tx_push          (tx_push),
    .tx_entry         (tx_entry),
    .tx_ready         (tx_entry_ready),
    .mrs_request      (mrs_request),
    .mrs_register     (mrs_register),
    .mrs_value        (mrs_value),
    .mrs_done         (mrs_done),
    .tx_refused       (tx_refused),
    .data_late        (data_late),
    .idle             (scheduler_idle),
    .count_first      (count_first),
    .count_read       (count_read),
    .count_write      (count_write),
    .count_replay     (count_replay)
  );

  // --------------------------------------------------------------------------
  // Replay buffer
  // --------------------------------------------------------------------------
  replay_buffer replay_buffer (
    .clk              (clk_eng),
    .rst_n            (rst_eng_n),
    .clear            (flush),
    .wb_valid         (wb_valid),
    .wb_index         (wb_index),
    .wb_word          (wb_word),
    .wb_data          (wb_data),
    .allocate         (allocate),
    .allocate_index   (free_index),
    .read             (buffer_read),
    .read_address     (buffer_address),
    .read_data        (buffer_data),
    .data_complete    (data_complete),
    .completing_valid (completing_valid),
    .completing_index (completing_index)
  );

  // --------------------------------------------------------------------------
  // Retry control
  // --------------------------------------------------------------------------
  retry_control retry_control (
    .clk                (clk_eng),
    .rst_n              (rst_eng_n),
    .clear              (flush),
    .generation         (generation),
    .retry_limit        (retry_limit),
    .return_timeout     (return_timeout),
    .result_valid       (result_valid && return_enable),
    .result             (result),
    .header_fail        (header_fail),
    .head_valid         (head_valid),
    .head_index         (head_index),
    .head_pop           (head_pop),
    .head_write         (head_write),
    .head_thread        (head_thread),
    .head_bank          (head_bank),
    .head_row           (head_row),
    .head_col           (head_col),
    .head_retries       (head_retries),
    .head_attempts      (head_attempts),
    .head_latest        (head_latest),
    .head_queued        (head_queued),
    .head_younger_write (head_younger_write),
    .head_index_first   (head_index_first),
    .head_index_second  (head_index_second),
    .head_write_first   (head_write_first),
    .head_write_second  (head_write_second),
    .head_on_second     (head_on_second),
    .retire_if_unqueued  (retire_if_unqueued),
    .requeue_if_unqueued (requeue_if_unqueued),
    .requeue_retries    (requeue_retries),
    .decided_index      (decided_index),
    .decided_write      (decided_write),
    .decided_bank       (decided_bank),
    .decided_row        (decided_row),
    .decided_col        (decided_col),
    .decided_queued     (decided_queued),
    .replay_valid       (replay_valid),
    .replay_ready       (replay_ready),
    .replay_index       (replay_index),
    .replay_take        (replay_take),
    .abort_log          (abort_log),
    .abort_flags        (abort_flags),
    .log_valid          (log_valid),
    .log_req            (log_req),
    .log_ready          (log_ready),
    .decided            (decided),
    .failing            (failing),
    .failing_write      (failing_write),
    .failing_write_next (failing_write_next),
    .replay_valid_if_queued   (replay_valid_if_queued),
    .replay_valid_if_unqueued (replay_valid_if_unqueued),
    .order_error        (order_error),
    .timeout            (timeout),
    .count_pass_retry   (count_pass_retry),
    .count_hard_fail    (count_hard_fail),
    .count_no_retry     (count_no_retry),
    .count_log_drop     (count_log_drop)
  );

  // --------------------------------------------------------------------------
  // Data bus direction
  // --------------------------------------------------------------------------
  // Registered with req_ready, so the direction reaches the data bus in the
  // cycle the thread pops the burst, and holds from the next cycle on with
  // its four words.
  always_ff @(posedge clk_eng or negedge rst_eng_n) begin
    if (!rst_eng_n) begin
      accepted       <= 1'b0;
      accepted_write <= 1'b0;
    end else begin
      accepted       <= allocate;
      accepted_write <= candidate.write;
    end
  end

endmodule

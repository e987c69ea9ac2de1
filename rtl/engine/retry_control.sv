// ============================================================================
// retry_control.sv
// Return handling, replay decisions and final disposition
// ============================================================================

module retry_control
  import gte_pkg::*;
  import issue_pkg::*;
#(
  parameter int LOG_DEPTH = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clear,

  input  logic                      generation,
  input  logic [3:0]                retry_limit,
  input  logic [15:0]               return_timeout,

  // Results from the check path
  input  logic                      result_valid,
  input  check_result_t             result,
  input  logic                      header_fail,

  // In-flight table
  input  logic                      head_valid,
  input  logic [TAG_INDEX_BITS-1:0] head_index,
  output logic                      head_pop,
  input  logic                      head_write,
  input  logic [2:0]                head_thread,
  input  logic [BANK_BITS-1:0]      head_bank,
  input  logic [ROW_BITS-1:0]       head_row,
  input  logic [COL_BITS-1:0]       head_col,
  input  logic [3:0]                head_retries,
  input  logic [3:0]                head_attempts,
  input  logic                      head_latest,
  input  logic                      head_queued,
  input  logic                      head_younger_write,
  input  logic [TAG_INDEX_BITS-1:0] head_index_first,
  input  logic [TAG_INDEX_BITS-1:0] head_index_second,
  input  logic                      head_write_first,
  input  logic                      head_write_second,
  input  logic                      head_on_second,
  input  logic                      decided_queued,

  output logic                      retire_if_unqueued,
  output logic                      requeue_if_unqueued,
  output logic [3:0]                requeue_retries,
  output logic [TAG_INDEX_BITS-1:0] decided_index,
  output logic                      decided_write,
  output logic [BANK_BITS-1:0]      decided_bank,
  output logic [ROW_BITS-1:0]       decided_row,
  output logic [COL_BITS-1:0]       decided_col,

  // Replay requests, oldest first
  output logic                      replay_valid,
  output logic                      replay_ready,
  output logic [TAG_INDEX_BITS-1:0] replay_index,
  input  logic                      replay_take,

  // Abort record from channel control
  input  logic                      abort_log,
  input  logic [11:0]               abort_flags,

  // Final disposition to fail capture
  output logic                      log_valid,
  output log_req_t                  log_req,
  input  logic                      log_ready,

  // Events
  output logic                      decided,
  output logic                      failing,
  output logic                      failing_write,
  output logic                      failing_write_next,
  output logic                      replay_valid_if_queued,
  output logic                      replay_valid_if_unqueued,
  output logic                      order_error,
  output logic                      timeout,
  output logic                      count_pass_retry,
  output logic                      count_hard_fail,
  output logic                      count_no_retry,
  output logic                      count_log_drop
);

  localparam int N = INFLIGHT_DEPTH;

  // --------------------------------------------------------------------------
  // Result register
  // --------------------------------------------------------------------------
  logic          held_valid;
  check_result_t held;
  logic          held_header_fail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid       <= 1'b0;
      held             <= '0;
      held_header_fail <= 1'b0;
    end else begin
      held_valid       <= result_valid && !clear;
      held             <= result;
      held_header_fail <= header_fail;
    end
  end

  // --------------------------------------------------------------------------
  // Return match
  // --------------------------------------------------------------------------
  // The result is matched to the oldest attempt in one cycle and decided in
  // the next. A failing write decided in the match cycle makes its younger
  // bursts replay members only at the end of that cycle, so a result that
  // finds its burst queued at the decision is discarded there.
  logic held_failed, stale, unmatched, superseded, kept;

  typedef struct packed {
    logic                      failed;
    logic [11:0]               flags;
    logic [TAG_INDEX_BITS-1:0] index;
    logic                      write;
    logic [2:0]                thread;
    logic [BANK_BITS-1:0]      bank;
    logic [ROW_BITS-1:0]       row;
    logic [COL_BITS-1:0]       col;
    logic [3:0]                retries;
    logic [3:0]                attempts;
    logic                      younger_write;
  } verdict_t;

  logic     verdict_valid;
  verdict_t verdict;
  logic     may_retry;

  assign held_failed = held.data_fail || held.dbi_fail || held.edc_fail || held.frame_fail;

  // The tag is compared with both head candidates, and the head's select
  // only picks a result
  logic tag_first, tag_second, tag_at_head;

  assign tag_first   = (held.tag[TAG_INDEX_BITS-1:0] == head_index_first) && (held.write == head_write_first);
  assign tag_second  = (held.tag[TAG_INDEX_BITS-1:0] == head_index_second) && (held.write == head_write_second);
  assign tag_at_head = head_on_second ? tag_second : tag_first;

  // synthesis translate_off
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n && tag_at_head != (held.tag[TAG_INDEX_BITS-1:0] == head_index && held.write == head_write))
      $error("retry_control: tag compare with the head candidates differs from the head");
  end
  // synthesis translate_on

  // A header that failed its check carries no usable tag and is charged to
  // the oldest attempt on the link. Every other frame failure keeps both
  // compares, because its header passed.
  assign stale      = !held_header_fail && (held.tag[TAG_BITS-1] != generation);
  assign unmatched  = !stale && (!head_valid
                   || (!held_header_fail && !tag_at_head));
  assign superseded = !head_latest || head_queued;
  assign kept       = held_valid && !stale && !unmatched && !superseded;

  assign head_pop    = held_valid && !stale && !unmatched;
  assign order_error = held_valid && unmatched;

  // Value of failing_write in the next cycle
  assign failing_write_next = kept && !clear && held_failed && head_write;

  // Every result, kept or discarded, is decided two cycles after it arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      verdict       <= '0;
      decided       <= 1'b0;
    end else begin
      decided               <= held_valid && !clear;
      verdict_valid         <= kept && !clear;
      verdict.failed        <= held_failed;
      verdict.flags         <= '0;
      verdict.flags[FLAG_DATA]  <= held.data_fail;
      verdict.flags[FLAG_DBI]   <= held.dbi_fail;
      verdict.flags[FLAG_EDC]   <= held.edc_fail;
      verdict.flags[FLAG_FRAME] <= held.frame_fail;
      verdict.flags[FLAG_WRITE] <= head_write;
      verdict.index         <= head_index;
      verdict.write         <= head_write;
      verdict.thread        <= head_thread;
      verdict.bank          <= head_bank;
      verdict.row           <= head_row;
      verdict.col           <= head_col;
      verdict.retries       <= head_retries;
      verdict.attempts      <= head_attempts;
      verdict.younger_write <= head_younger_write;
    end
  end

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------
  rec_kind_t outcome_kind;
  logic      outcome_log;
  logic      retire, requeue;

  assign may_retry       = verdict.retries < retry_limit;
  assign requeue_retries = verdict.retries + 4'd1;

  // The failure flags leave flops of their own, because the scheduler reads
  // them far from the verdict. Both are set also when the result is
  // discarded at the decision.
  (* keep *) logic failing_held;
  (* keep *) logic failing_write_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      failing_held       <= 1'b0;
      failing_write_held <= 1'b0;
    end else begin
      failing_held       <= kept && !clear && held_failed;
      failing_write_held <= failing_write_next;
    end
  end

  assign failing       = failing_held;
  assign failing_write = failing_write_held;

  // synthesis translate_off
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n && (failing != (verdict_valid && verdict.failed) || failing_write != (failing && verdict.write)))
      $error("retry_control: registered failure flags differ from the verdict");
  end
  // synthesis translate_on

  assign decided_index = verdict.index;
  assign decided_write = verdict.write;
  assign decided_bank  = verdict.bank;
  assign decided_row   = verdict.row;
  assign decided_col   = verdict.col;

  always_comb begin
    retire       = 1'b0;
    requeue      = 1'b0;
    outcome_log  = 1'b0;
    outcome_kind = REC_FAIL_HARD;

    if (verdict_valid && !clear && !decided_queued) begin
      if (!verdict.failed) begin
        retire       = 1'b1;
        outcome_log  = verdict.retries != 4'd0;
        outcome_kind = REC_PASS_RETRY;
      end else if (!verdict.write && verdict.younger_write) begin
        retire       = 1'b1;
        outcome_log  = 1'b1;
        outcome_kind = REC_FAIL_NORETRY;
      end else if (may_retry) begin
        requeue      = 1'b1;
      end else begin
        retire       = 1'b1;
        outcome_log  = 1'b1;
        outcome_kind = REC_FAIL_HARD;
      end
    end
  end

  assign count_pass_retry = outcome_log && (outcome_kind == REC_PASS_RETRY);
  assign count_hard_fail  = outcome_log && (outcome_kind == REC_FAIL_HARD);
  assign count_no_retry   = outcome_log && (outcome_kind == REC_FAIL_NORETRY);

  log_req_t outcome;

  always_comb begin
    outcome          = '0;
    outcome.kind     = outcome_kind;
    outcome.flags    = verdict.flags;
    outcome.tag      = {generation, verdict.index};
    outcome.thread   = verdict.thread;
    outcome.attempts = verdict.attempts;
    if (verdict.write) outcome.op = OP_WR;
    else               outcome.op = OP_RD;
    outcome.bank     = verdict.bank;
    outcome.row      = verdict.row;
    outcome.col      = verdict.col;
  end

  // synthesis translate_off
  always_ff @(posedge clk) begin
    if (requeue != (requeue_if_unqueued && !decided_queued))
      $error("retry_control: requeue differs from its form ahead of the queued flag");
    if (retire != (retire_if_unqueued && !decided_queued))
      $error("retry_control: retirement differs from its form ahead of the queued flag");
    if (verdict_valid && verdict.failed && !verdict.write)
      assert (!verdict.younger_write)
        else $error("retry_control: failing read of tag %0d with a younger write to its address", verdict.index);
  end
  // synthesis translate_on

  // --------------------------------------------------------------------------
  // Replay requests
  // --------------------------------------------------------------------------
  // The oldest request is kept in a register. It is reported ready one cycle
  // after it settles, which gives the in-flight table a cycle to look up its
  // group.
  logic [TAG_INDEX_BITS-1:0] replays [N];
  logic [TAG_INDEX_BITS:0]   replay_head, replay_tail;
  logic [TAG_INDEX_BITS:0]   next_head, tail_one;
  logic                      pop_replay, left_tail, left_tail_one;

  always_ff @(posedge clk) begin
    if (requeue)
      replays[replay_tail[TAG_INDEX_BITS-1:0]] <= verdict.index;
  end

  // The requeue is decided late in its cycle, so both tails are compared
  // with the next head beforehand and the requeue only selects
  assign pop_replay    = replay_take && replay_valid;
  assign next_head     = pop_replay ? replay_head + 1'b1 : replay_head;
  assign tail_one      = replay_tail + 1'b1;
  assign left_tail     = (next_head != replay_tail);
  assign left_tail_one = (next_head != tail_one);

  // Value of replay_valid in the next cycle, for both values of the queued
  // flag. The flag is formed in the in-flight table, which selects there
  // rather than sending it here and back. The table takes the decision in
  // the same two forms.
  assign requeue_if_unqueued      = verdict_valid && !clear && verdict.failed
                                 && !(!verdict.write && verdict.younger_write) && may_retry;
  assign retire_if_unqueued       = verdict_valid && !clear && !requeue_if_unqueued;
  assign replay_valid_if_queued   = !clear && left_tail;
  assign replay_valid_if_unqueued = !clear && (requeue_if_unqueued ? left_tail_one : left_tail);

  // Both flags take the queued flag in their last LUT, which is a module of
  // its own, because synthesis keeps the hierarchy and so cannot pull the
  // late select back into the logic in front of it
  logic ready_if_queued, ready_if_unqueued, valid_next, ready_next;

  assign ready_if_queued   = replay_valid && !pop_replay && replay_valid_if_queued;
  assign ready_if_unqueued = replay_valid && !pop_replay && replay_valid_if_unqueued;

  late_select #(.W(2)) replay_select (
    .select   (decided_queued),
    .if_set   ({replay_valid_if_queued, ready_if_queued}),
    .if_clear ({replay_valid_if_unqueued, ready_if_unqueued}),
    .value    ({valid_next, ready_next})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
      replay_ready <= 1'b0;
    end else begin
      replay_valid <= valid_next;
      replay_ready <= ready_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_head  <= '0;
      replay_tail  <= '0;
      replay_index <= '0;
    end else if (clear) begin
      replay_head  <= '0;
      replay_tail  <= '0;
    end else begin
      replay_head  <= next_head;
      replay_tail  <= requeue ? tail_one : replay_tail;
      if (requeue && !left_tail)
        replay_index <= verdict.index;
      else
        replay_index <= replays[next_head[TAG_INDEX_BITS-1:0]];
    end
  end

  // synthesis translate_off
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n && replay_valid != (replay_head != replay_tail))
      $error("retry_control: replay request flag differs from its pointers");
  end
  // synthesis translate_on

  // --------------------------------------------------------------------------
  // Record queue
  // --------------------------------------------------------------------------
  // Abort records go first. A disposition that finds the queue full is
  // dropped and counted here, because the result stream cannot wait.
  localparam int LOG_BITS = $clog2(LOG_DEPTH);

  log_req_t            records [LOG_DEPTH];
  logic [LOG_BITS:0]   record_count;
  log_req_t            abort_record;
  logic                push_record, push_abort, pop_record;

  always_comb begin
    abort_record       = '0;
    abort_record.kind  = REC_ABORT;
    abort_record.flags = abort_flags;
    abort_record.tag   = {generation, {TAG_INDEX_BITS{1'b0}}};
  end

  // The disposition is registered before the queue, which keeps the queue's
  // write select out of the decision cycle.
  logic     outcome_push;
  log_req_t outcome_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outcome_push <= 1'b0;
      outcome_held <= '0;
    end else begin
      outcome_push <= outcome_log && !clear;
      outcome_held <= outcome;
    end
  end

  assign pop_record  = log_valid && log_ready;
  assign push_abort  = abort_log;
  assign push_record = outcome_push && !clear;

  assign log_valid = (record_count != '0);
  assign log_req   = records[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_count   <= '0;
      count_log_drop <= 1'b0;
      for (int k = 0; k < LOG_DEPTH; k++)
        records[k] <= '0;
    end else begin
      log_req_t            next_records [LOG_DEPTH];
      logic [LOG_BITS:0]   next_count;

      for (int k = 0; k < LOG_DEPTH; k++)
        next_records[k] = records[k];
      next_count = record_count;
      count_log_drop <= 1'b0;

      if (pop_record) begin
        for (int k = 0; k < LOG_DEPTH - 1; k++)
          next_records[k] = records[k + 1];
        next_count = next_count - 1'b1;
      end
      if (clear && !push_abort)
        next_count = '0;
      if (push_abort) begin
        next_records[0] = abort_record;
        next_count      = 1;
      end else if (push_record) begin
        if (next_count < (LOG_BITS+1)'(LOG_DEPTH)) begin
          next_records[next_count[LOG_BITS-1:0]] = outcome_held;
          next_count = next_count + 1'b1;
        end else begin
          count_log_drop <= 1'b1;
        end
      end

      for (int k = 0; k < LOG_DEPTH; k++)
        records[k] <= next_records[k];
      record_count <= next_count;
    end
  end

  // --------------------------------------------------------------------------
  // Return timeout
  // --------------------------------------------------------------------------
  // The timer restarts at every return, so it measures the wait of the
  // oldest attempt from the later of its issue and the previous return. The
  // pop comes late in the match cycle, so the count restarts from the pop
  // registered, one cycle late, and no timeout is raised from the count of
  // that cycle. A timeout is therefore seen one cycle later than the wait.
  logic [15:0] silent;
  logic        popped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      popped <= 1'b0;
    else
      popped <= head_pop && !clear;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      silent  <= '0;
      timeout <= 1'b0;
    end else if (clear || !head_valid || popped) begin
      silent  <= '0;
      timeout <= 1'b0;
    end else begin
      if (silent != 16'hFFFF)
        silent <= silent + 16'd1;
      timeout <= (return_timeout != 16'd0) && (silent >= return_timeout) && !head_pop;
    end
  end

  // synthesis translate_off
  logic pop_last;

  always_ff @(posedge clk)
    pop_last <= head_pop && !clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n && popped != (pop_last === 1'b1))
      $error("retry_control: registered pop differs from the pop");
  end
  // synthesis translate_on

endmodule

// ============================================================================
// channel_ctrl.sv
// Channel state, abort, counters and issue registers
// ============================================================================

module channel_ctrl
  import gte_pkg::*;
  import issue_pkg::*;
#(
  parameter logic [REG_ADDR_BITS-1:0] BASE = REG_BASE_CH0
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  reg_req_t               reg_req,
  output reg_rsp_t               reg_rsp,

  // Link status
  input  logic                   link_up,
  input  logic                   clock_lost,
  input  logic                   align_lost,
  input  logic                   tx_underrun,
  input  logic                   tx_ready,
  output logic                   recovery_request,

  // Threads
  input  logic                   trig_in,
  input  logic [NUM_THREADS-1:0] thread_busy,
  output logic [NUM_THREADS-1:0] thread_start,
  output logic                   thread_flush,

  // Issue path control
  output logic                   accept_enable,
  output logic                   issue_enable,
  output logic                   return_enable,
  output logic                   flush,
  output logic                   generation,
  output sched_cfg_t             cfg,
  output timing_t                timing,
  output logic [3:0]             retry_limit,
  output logic [15:0]            return_timeout,
  output logic                   mrs_request,
  output logic [3:0]             mrs_register,
  output logic [11:0]            mrs_value,
  input  logic                   mrs_done,

  // Issue path status
  input  logic                   scheduler_idle,
  input  logic                   table_empty,
  input  logic [6:0]             table_used,
  input  logic                   replay_pending,
  input  logic                   tx_refused,
  input  logic                   data_late,
  input  logic                   order_error,
  input  logic                   timeout,
  output logic                   abort_log,
  output logic [11:0]            abort_flags,

  // Counter events
  input  logic                   count_first,
  input  logic                   count_read,
  input  logic                   count_write,
  input  logic                   count_replay,
  input  logic                   count_pass_retry,
  input  logic                   count_hard_fail,
  input  logic                   count_no_retry,
  input  logic                   count_log_drop,

  output logic                   busy,
  output logic                   aborted
);

  // --------------------------------------------------------------------------
  // Register addresses
  // --------------------------------------------------------------------------
  localparam logic [7:0] CHAN_CONTROL        = 8'h00;
  localparam logic [7:0] CHAN_STATUS         = 8'h01;
  localparam logic [7:0] CHAN_THREADS        = 8'h02;
  localparam logic [7:0] CHAN_QUIET          = 8'h03;
  localparam logic [7:0] CHAN_TIMEOUT        = 8'h04;
  localparam logic [7:0] CHAN_ISSUED         = 8'h08;
  localparam logic [7:0] CHAN_READS          = 8'h09;
  localparam logic [7:0] CHAN_WRITES         = 8'h0A;
  localparam logic [7:0] CHAN_RETRIES        = 8'h0B;
  localparam logic [7:0] CHAN_HARD_FAILS     = 8'h0C;
  localparam logic [7:0] CHAN_PASS_RETRY     = 8'h0D;
  localparam logic [7:0] CHAN_NO_RETRY       = 8'h0E;
  localparam logic [7:0] CHAN_ABORTS         = 8'h0F;
  localparam logic [7:0] CHAN_LOG_DROPS      = 8'h10;

  localparam logic [7:0] SCHED_TCK_PER_SLOT  = 8'h00;
  localparam logic [7:0] SCHED_WRITE_OFFSET  = 8'h01;
  localparam logic [7:0] SCHED_MARGIN_READS  = 8'h02;
  localparam logic [7:0] SCHED_RX_HORIZON    = 8'h03;
  localparam logic [7:0] SCHED_REFRESH       = 8'h04;
  localparam logic [7:0] SCHED_MRS           = 8'h05;
  localparam logic [7:0] SCHED_TIMING        = 8'h10;   // 20 registers from here

  localparam logic [7:0] REPLAY_RETRY_LIMIT  = 8'h00;
  localparam logic [7:0] REPLAY_STATUS       = 8'h01;

  localparam int TIMING_REGISTERS = 20;
  localparam int RECOVER_WAIT     = 64;   // engine cycles after an abort

  // --------------------------------------------------------------------------
  // Channel states
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    STATE_QUIET   = 3'd0,
    STATE_IDLE    = 3'd1,
    STATE_RUN     = 3'd2,
    STATE_DRAIN   = 3'd3,
    STATE_ABORT   = 3'd4,
    STATE_RECOVER = 3'd5
  } state_t;

  state_t state;

  // One-bit decodes of the state are registered from its next value, since
  // they fan out to every issue unit.
  logic state_quiet, state_idle, state_run, state_abort, testing, issue_run;

  // --------------------------------------------------------------------------
  // Register decode
  // --------------------------------------------------------------------------
  logic [REG_ADDR_BITS-1:0] offset;
  logic                     in_chan, in_sched, in_replay;
  logic                     write_chan, write_sched, write_replay;
  logic [7:0]               low;
  logic                     settable;

  assign offset       = reg_req.addr - BASE;
  assign low          = offset[7:0];
  assign in_chan      = reg_req.req && (offset[REG_ADDR_BITS-1:8] == 12'(REG_OFS_CHAN >> 8));
  assign in_sched     = reg_req.req && (offset[REG_ADDR_BITS-1:8] == 12'(REG_OFS_SCHED >> 8));
  assign in_replay    = reg_req.req && (offset[REG_ADDR_BITS-1:8] == 12'(REG_OFS_REPLAY >> 8));
  assign write_chan   = in_chan && reg_req.write;
  assign write_sched  = in_sched && reg_req.write;
  assign write_replay = in_replay && reg_req.write;

  // Issue settings change only between tests, because a replay must see the
  // spacing rules its original attempt saw.
  assign settable = (state == STATE_IDLE) || (state == STATE_QUIET);

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  logic [NUM_THREADS-1:0] thread_enable;
  logic [15:0]            quiet_cycles;
  logic                   armed;
  param_t                 timing_words [TIMING_REGISTERS];
  logic [15:0]            trefi;

  always_comb begin
    timing               = '0;
    timing.write_latency = timing_words[0];
    timing.trcd_rd       = timing_words[1];
    timing.trcd_wr       = timing_words[2];
    timing.trp           = timing_words[3];
    timing.tras          = timing_words[4];
    timing.trc           = timing_words[5];
    timing.trrd_l        = timing_words[6];
    timing.trrd_s        = timing_words[7];
    timing.tfaw          = timing_words[8];
    timing.tccd_l        = timing_words[9];
    timing.tccd_s        = timing_words[10];
    timing.twtr_l        = timing_words[11];
    timing.twtr_s        = timing_words[12];
    timing.trtw          = timing_words[13];
    timing.trtp          = timing_words[14];
    timing.twr           = timing_words[15];
    timing.trfc_ab       = timing_words[16];
    timing.trfc_pb       = timing_words[17];
    timing.tmrd          = timing_words[18];
    timing.trefi         = trefi;
  end

  // Icarus selects no member of a struct parameter, so the defaults are
  // copied to a variable first.
  function automatic logic [15:0] timing_reset(input int index);
    timing_t defaults;
    defaults = TIMING_DEFAULT;
    case (index)
      0:       return 16'(defaults.write_latency);
      1:       return 16'(defaults.trcd_rd);
      2:       return 16'(defaults.trcd_wr);
      3:       return 16'(defaults.trp);
      4:       return 16'(defaults.tras);
      5:       return 16'(defaults.trc);
      6:       return 16'(defaults.trrd_l);
      7:       return 16'(defaults.trrd_s);
      8:       return 16'(defaults.tfaw);
      9:       return 16'(defaults.tccd_l);
      10:      return 16'(defaults.tccd_s);
      11:      return 16'(defaults.twtr_l);
      12:      return 16'(defaults.twtr_s);
      13:      return 16'(defaults.trtw);
      14:      return 16'(defaults.trtp);
      15:      return 16'(defaults.twr);
      16:      return 16'(defaults.trfc_ab);
      17:      return 16'(defaults.trfc_pb);
      18:      return 16'(defaults.tmrd);
      19:      return defaults.trefi;
      default: return '0;
    endcase
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg            <= SCHED_DEFAULT;
      thread_enable  <= '1;
      quiet_cycles   <= 16'd200;
      return_timeout <= 16'd360;
      retry_limit    <= 4'd3;
      trefi          <= timing_reset(TIMING_REGISTERS - 1);
      mrs_request    <= 1'b0;
      mrs_register   <= '0;
      mrs_value      <= '0;
      for (int r = 0; r < TIMING_REGISTERS; r++)
        timing_words[r] <= param_t'(timing_reset(r));
    end else begin
      mrs_request <= 1'b0;

      if (write_chan && settable) begin
        case (low)
          CHAN_THREADS: thread_enable  <= reg_req.wdata[NUM_THREADS-1:0];
          CHAN_QUIET:   quiet_cycles   <= reg_req.wdata[15:0];
          CHAN_TIMEOUT: return_timeout <= reg_req.wdata[15:0];
          default: ;
        endcase
      end

      if (write_replay && settable && low == REPLAY_RETRY_LIMIT)
        retry_limit <= reg_req.wdata[3:0];

      if (write_sched && settable) begin
        case (low)
          SCHED_TCK_PER_SLOT:
            cfg.tck_per_slot <= (reg_req.wdata[4:0] == 5'd0) ? 5'd1
                              : (reg_req.wdata[4:0] > 5'd16) ? 5'd16 : reg_req.wdata[4:0];
          SCHED_WRITE_OFFSET:
            cfg.write_offset <= (reg_req.wdata[5:0] < 6'(K_MIN)) ? 6'(K_MIN) : reg_req.wdata[5:0];
          SCHED_MARGIN_READS: cfg.margin_reads <= reg_req.wdata[7:0];
          SCHED_RX_HORIZON:   cfg.rx_horizon   <= reg_req.wdata[7:0];
          SCHED_REFRESH: begin
            cfg.refresh_enable   <= reg_req.wdata[0];
            cfg.refresh_per_bank <= reg_req.wdata[1];
          end
          default:
            if (low >= SCHED_TIMING && low < SCHED_TIMING + 8'(TIMING_REGISTERS)) begin
              if (low == SCHED_TIMING + 8'(TIMING_REGISTERS - 1))
                trefi <= reg_req.wdata[15:0];
              else
                timing_words[5'(low - SCHED_TIMING)] <= reg_req.wdata[PARAM_BITS-1:0];
            end
        endcase
      end

      // A mode register write is sent by the scheduler while the channel is
      // idle, so it needs the transmit link but no test.
      if (write_sched && low == SCHED_MRS && state == STATE_IDLE) begin
        mrs_request  <= 1'b1;
        mrs_register <= reg_req.wdata[3:0];
        mrs_value    <= reg_req.wdata[15:4];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Abort causes
  // --------------------------------------------------------------------------
  logic        link_drop;
  logic        link_other;
  logic [11:0] cause;

  // The link controller holds the cause of its last drop until the next one,
  // so the cause ports are read only in the cycle link_up is seen low. A drop
  // for a retrain or a disabled link carries no cause of its own and is
  // reported as an alignment loss.
  assign link_drop  = testing && !link_up;
  assign link_other = link_drop && !clock_lost && !align_lost && !tx_underrun && tx_ready;

  // A return out of order is registered before it aborts the channel,
  // because it comes from the return match late in its cycle. The abort
  // follows it one cycle later than the link causes.
  logic order_error_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      order_error_held <= 1'b0;
    else
      order_error_held <= order_error;
  end

  // synthesis translate_off
  logic order_error_last;

  always_ff @(posedge clk)
    order_error_last <= order_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n && order_error_held != (order_error_last === 1'b1))
      $error("channel_ctrl: registered order error differs from the return match");
  end
  // synthesis translate_on

  always_comb begin
    cause                = '0;
    cause[FLAG_CLOCK]    = link_drop && clock_lost;
    cause[FLAG_ALIGN]    = (link_drop && align_lost) || link_other || order_error_held;
    cause[FLAG_TIMEOUT]  = timeout;
    cause[FLAG_RESET]    = tx_refused || !tx_ready;
    cause[FLAG_UNDERRUN] = (link_drop && tx_underrun) || data_late;
  end

  // --------------------------------------------------------------------------
  // State machine
  // --------------------------------------------------------------------------
  logic                   start_request, stop_request, trigger_last;
  logic [15:0]            wait_count;
  logic                   recover_waited;
  logic                   mrs_busy;
  logic [NUM_THREADS-1:0] thread_seen;
  logic                   threads_ended;

  // A thread raises busy one or more cycles after its start, so a thread has
  // ended only once it has been seen busy and then idle.
  assign threads_ended = ((thread_seen & ~thread_busy) & thread_enable) == thread_enable;

  assign start_request = (write_chan && low == CHAN_CONTROL && reg_req.wdata[0])
                      || (armed && trig_in && !trigger_last);
  assign stop_request  = write_chan && low == CHAN_CONTROL && reg_req.wdata[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= STATE_QUIET;
      state_quiet      <= 1'b1;
      state_idle       <= 1'b0;
      state_run        <= 1'b0;
      state_abort      <= 1'b0;
      testing          <= 1'b0;
      issue_run        <= 1'b0;
      issue_enable     <= 1'b0;
      flush            <= 1'b1;
      wait_count       <= '0;
      recover_waited   <= 1'b0;
      generation       <= 1'b0;
      abort_log        <= 1'b0;
      abort_flags      <= '0;
      thread_start     <= '0;
      thread_flush     <= 1'b0;
      recovery_request <= 1'b0;
      aborted          <= 1'b0;
      armed            <= 1'b0;
      trigger_last     <= 1'b0;
      mrs_busy         <= 1'b0;
      thread_seen      <= '0;
    end else begin
      state_t next_state;
      logic   next_waited;

      next_state  = state;
      next_waited = 1'b0;
      abort_log        <= 1'b0;
      thread_start     <= '0;
      thread_flush     <= 1'b0;
      recovery_request <= 1'b0;
      trigger_last     <= trig_in;

      if (mrs_request)
        mrs_busy <= 1'b1;
      else if (mrs_done)
        mrs_busy <= 1'b0;

      if (write_chan && low == CHAN_CONTROL && reg_req.wdata[2])
        armed <= 1'b1;

      case (state)
        STATE_QUIET: begin
          if (!link_up || !tx_ready)
            wait_count <= '0;
          else if (wait_count >= quiet_cycles)
            next_state = STATE_IDLE;
          else
            wait_count <= wait_count + 16'd1;
        end

        STATE_IDLE: begin
          if (start_request && link_up && tx_ready && !mrs_busy) begin
            next_state = STATE_RUN;
            thread_seen  <= '0;
            thread_start <= thread_enable;
            aborted      <= 1'b0;
            armed        <= 1'b0;
          end else if (!link_up || !tx_ready) begin
            next_state = STATE_QUIET;
            wait_count <= '0;
          end
        end

        STATE_RUN, STATE_DRAIN: begin
          thread_seen <= thread_seen | thread_busy;

          if (cause != '0) begin
            next_state = STATE_ABORT;
            abort_flags <= cause;
          end else if (state == STATE_RUN && (stop_request || threads_ended)) begin
            next_state = STATE_DRAIN;
            thread_flush <= stop_request;
          end else if (state == STATE_DRAIN && scheduler_idle && table_empty
                       && (thread_busy & thread_enable) == '0) begin
            next_state = STATE_IDLE;
          end
        end

        STATE_ABORT: begin
          abort_log        <= 1'b1;
          thread_flush     <= 1'b1;
          recovery_request <= 1'b1;
          generation       <= ~generation;
          aborted          <= 1'b1;
          wait_count       <= '0;
          next_state = STATE_RECOVER;
        end

        STATE_RECOVER: begin
          // The link controller drops link_up within a few cycles of the
          // request, so link_up is trusted only after the wait.
          if (wait_count < 16'(RECOVER_WAIT)) begin
            wait_count     <= wait_count + 16'd1;
            next_waited = (wait_count == 16'(RECOVER_WAIT - 1));
          end else if (link_up && tx_ready) begin
            wait_count <= '0;
            next_state = STATE_QUIET;
          end else begin
            next_waited = 1'b1;
          end
        end

        default: next_state = STATE_QUIET;
      endcase

      state       <= next_state;
      state_quiet <= (next_state == STATE_QUIET);
      state_idle  <= (next_state == STATE_IDLE);
      state_run   <= (next_state == STATE_RUN);
      state_abort <= (next_state == STATE_ABORT);
      testing     <= (next_state == STATE_RUN) || (next_state == STATE_DRAIN);
      issue_run   <= (next_state == STATE_RUN) || (next_state == STATE_DRAIN) || (next_state == STATE_IDLE);

      // The scheduler runs whenever the transmit link carries traffic, so the
      // device is refreshed between tests and through a receive recovery. In
      // RECOVER and QUIET nothing is accepted, so it places only refreshes.
      // Nothing is placed for RECOVER_WAIT cycles (89 slots) after a flush,
      // above K + 9 slots at the largest K and above every device rule. The
      // ASIC refreshes the device on its own while the transmit link is down,
      // so the scheduler forgets its open rows when the link goes. Both
      // levels fan out to every issue unit and leave flops, so their tx_ready
      // term acts one cycle later.
      recover_waited <= next_waited;
      issue_enable   <= (next_state == STATE_RUN) || (next_state == STATE_DRAIN) || (next_state == STATE_IDLE)
                     || ((next_waited || next_state == STATE_QUIET) && tx_ready);
      flush          <= (next_state == STATE_ABORT)
                     || (!(next_state == STATE_RUN || next_state == STATE_DRAIN) && !tx_ready);
    end
  end

  // synthesis translate_off
  logic tx_ready_before, level_checks;

  always_ff @(posedge clk)
    tx_ready_before <= tx_ready;

  // The registered levels hold their reset values until the first edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      level_checks <= 1'b0;
    else
      level_checks <= 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      if (level_checks && (flush != (state_abort || (!testing && !tx_ready_before))
          || issue_enable != (issue_run || ((recover_waited || state_quiet) && tx_ready_before))))
        $error("channel_ctrl: registered flush or issue enable differs from the state");
      if (state_quiet != (state == STATE_QUIET) || state_idle != (state == STATE_IDLE)
          || state_run != (state == STATE_RUN) || state_abort != (state == STATE_ABORT)
          || testing != ((state == STATE_RUN) || (state == STATE_DRAIN))
          || issue_run != (testing || state_idle))
        $error("channel_ctrl: registered state decode differs from the state");
      if (recover_waited != ((state == STATE_RECOVER) && (wait_count >= 16'(RECOVER_WAIT))))
        $error("channel_ctrl: end of the recovery wait registered wrongly");
    end
  end
  // synthesis translate_on

  assign accept_enable = state_run;
  assign return_enable = testing;

  assign busy          = testing || (state == STATE_ABORT) || (state == STATE_RECOVER);

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  localparam int COUNTERS = 9;

  logic [31:0]         counter [COUNTERS];
  logic [COUNTERS-1:0] counter_event;
  logic                counter_clear;

  assign counter_event = {count_log_drop, state_abort, count_no_retry, count_pass_retry,
                          count_hard_fail, count_replay, count_write, count_read, count_first};
  assign counter_clear = write_chan && low == CHAN_CONTROL && reg_req.wdata[3];

  // Events are registered first, which keeps the counters' adders out of the
  // scheduler's and retry control's decision cycles.
  logic [COUNTERS-1:0] event_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_held <= '0;
      for (int c = 0; c < COUNTERS; c++)
        counter[c] <= '0;
    end else begin
      event_held <= counter_event;
      for (int c = 0; c < COUNTERS; c++)
        if (counter_clear)
          counter[c] <= '0;
        else if (event_held[c])
          counter[c] <= counter[c] + 32'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Register reads
  // --------------------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (in_chan) begin
      case (low)
        CHAN_STATUS:     read_value = {4'd0, abort_flags, thread_busy, 2'd0, aborted, link_up, busy, state};
        CHAN_THREADS:    read_value = 32'(thread_enable);
        CHAN_QUIET:      read_value = 32'(quiet_cycles);
        CHAN_TIMEOUT:    read_value = 32'(return_timeout);
        CHAN_ISSUED:     read_value = counter[0];
        CHAN_READS:      read_value = counter[1];
        CHAN_WRITES:     read_value = counter[2];
        CHAN_RETRIES:    read_value = counter[3];
        CHAN_HARD_FAILS: read_value = counter[4];
        CHAN_PASS_RETRY: read_value = counter[5];
        CHAN_NO_RETRY:   read_value = counter[6];
        CHAN_ABORTS:     read_value = counter[7];
        CHAN_LOG_DROPS:  read_value = counter[8];
        default: ;
      endcase
    end else if (in_sched) begin
      case (low)
        SCHED_TCK_PER_SLOT: read_value = 32'(cfg.tck_per_slot);
        SCHED_WRITE_OFFSET: read_value = 32'(cfg.write_offset);
        SCHED_MARGIN_READS: read_value = 32'(cfg.margin_reads);
        SCHED_RX_HORIZON:   read_value = 32'(cfg.rx_horizon);
        SCHED_REFRESH:      read_value = {30'd0, cfg.refresh_per_bank, cfg.refresh_enable};
        SCHED_MRS:          read_value = {31'd0, mrs_busy};
        default:
          if (low == SCHED_TIMING + 8'(TIMING_REGISTERS - 1))
            read_value = 32'(trefi);
          else if (low >= SCHED_TIMING && low < SCHED_TIMING + 8'(TIMING_REGISTERS))
            read_value = 32'(timing_words[5'(low - SCHED_TIMING)]);
      endcase
    end else if (in_replay) begin
      case (low)
        REPLAY_RETRY_LIMIT: read_value = 32'(retry_limit);
        REPLAY_STATUS:      read_value = {23'd0, replay_pending, 1'b0, table_used};
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rsp <= '0;
    end else begin
      reg_rsp.ack   <= in_chan || in_sched || in_replay;
      reg_rsp.rdata <= (in_chan || in_sched || in_replay) && !reg_req.write ? read_value : '0;
    end
  end

endmodule

// ============================================================================
// thread_sequencer.sv
// Pattern thread microcode sequencer
// ============================================================================

module thread_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        flush,
  input  logic [8:0]  entry,

  output logic        fetch,
  output logic [8:0]  pc,
  input  logic [31:0] instruction_word,

  output logic        nest_init,
  output logic        nest_load,
  output logic        nest_step,
  output logic        nest_base_select,
  output logic        nest_descending,
  output logic [24:0] nest_base,
  input  logic        nest_complete,

  output logic        push,
  output logic        push_write,
  output logic        push_invert,
  output logic [3:0]  push_background,
  output logic [8:0]  pointer,
  input  logic        former_ready,
  input  logic        queue_idle,

  output logic        running,
  output logic        done,
  output logic        fault,
  output logic [1:0][15:0] repeat_count,
  output logic [1:0]  repeat_clear
);

  // --------------------------------------------------------------------------
  // Opcodes
  // --------------------------------------------------------------------------
  localparam logic [3:0] OP_END   = 4'h0;
  localparam logic [3:0] OP_BURST = 4'h1;
  localparam logic [3:0] OP_NEXT  = 4'h2;
  localparam logic [3:0] OP_LOOP  = 4'h3;
  localparam logic [3:0] OP_JUMP  = 4'h4;
  localparam logic [3:0] OP_WAIT  = 4'h5;
  localparam logic [3:0] OP_ADDR  = 4'h6;
  localparam logic [3:0] OP_PTR   = 4'h7;

  localparam logic [3:0] LAST_BACKGROUND = 4'd10;

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    LOAD,
    EXECUTE,
    DRAIN,
    COUNT,
    FINISH
  } state_t;

  state_t      state;
  logic [31:0] instruction;
  logic [23:0] wait_elapsed;
  logic        wait_over;

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------
  logic [3:0]  opcode;
  logic        flag;
  logic [8:0]  target;
  logic [15:0] loop_count;
  logic        loop_again;
  logic        bad_background;

  assign opcode         = instruction[31:28];
  assign flag           = instruction[27];
  assign target         = instruction[8:0];
  assign loop_count     = instruction[24:9];
  assign loop_again     = (repeat_count[flag] != loop_count);
  assign bad_background = (instruction[24:21] > LAST_BACKGROUND);

  assign fetch           = (state == FETCH);
  assign running         = (state != IDLE);
  assign nest_base       = instruction[24:0];
  assign nest_descending = flag;
  assign push_write      = instruction[26];
  assign push_invert     = instruction[25];
  assign push_background = instruction[24:21];

  logic executing;

  assign executing = (state == EXECUTE) && !flush;
  assign nest_init = (state == IDLE) && start && !flush;

  // --------------------------------------------------------------------------
  // Execute decode
  // --------------------------------------------------------------------------
  // Decoded from the microcode word as it is loaded and held through
  // EXECUTE, so the push, step and load strobes need no opcode or state
  // compare. A burst that waits for the former stays in EXECUTE with its
  // flags held.
  logic execute_next;
  logic execute_address;
  logic execute_burst;
  logic execute_step_burst;
  logic word_burst;

  assign word_burst = instruction_word[31:28] == OP_BURST && instruction_word[24:21] <= LAST_BACKGROUND;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      execute_next       <= 1'b0;
      execute_address    <= 1'b0;
      execute_burst      <= 1'b0;
      execute_step_burst <= 1'b0;
    end else if (!flush && state == LOAD) begin
      execute_next       <= instruction_word[31:28] == OP_NEXT;
      execute_address    <= instruction_word[31:28] == OP_ADDR;
      execute_burst      <= word_burst;
      execute_step_burst <= word_burst && instruction_word[27];
    end else if (flush || !execute_burst || former_ready) begin
      execute_next       <= 1'b0;
      execute_address    <= 1'b0;
      execute_burst      <= 1'b0;
      execute_step_burst <= 1'b0;
    end
  end

  assign nest_load = execute_address && !flush;
  assign push      = execute_burst && former_ready && !flush;
  assign nest_step = !flush && (execute_next || (execute_step_burst && former_ready));

  // The address sequencer writes its base word on init and load and a level
  // word on a step. Init comes only in IDLE and load only from an ADDR, so
  // this select needs neither the start nor the flush.
  assign nest_base_select = (state == IDLE) || execute_address;

  // --------------------------------------------------------------------------
  // Repeat counters and pattern pointer
  // --------------------------------------------------------------------------
  // These have no reset. A start clears them before any use, and the register
  // block reads them as zero until then, so the clears map onto the flops'
  // synchronous reset. Both repeat counters share one incrementer.
  logic        begin_program;
  logic        loop_step;
  logic [15:0] repeat_next;

  assign begin_program = (state == IDLE) && start && !flush;
  assign loop_step     = executing && (opcode == OP_LOOP);
  assign repeat_next   = repeat_count[flag] + 16'd1;

  // A counter is cleared one cycle late, from a flop of its own, so that
  // neither the start decode nor the LOOP compare drives the reset net of
  // its flops. A LOOP that has run its count first increments as any other
  // and is cleared in the FETCH that follows, which compares no LOOP. The
  // register block reads a counter as zero while its repeat_clear is high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      repeat_clear <= '0;
    else
      for (int r = 0; r < 2; r++)
        repeat_clear[r] <= begin_program || (loop_step && flag == r[0] && !loop_again);
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (repeat_clear[r])
        repeat_count[r] <= '0;
      else if (loop_step && flag == r[0])
        repeat_count[r] <= repeat_next;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_program)
      pointer <= '0;
    else if (executing && opcode == OP_PTR)
      pointer <= flag ? pointer + instruction[8:0] : instruction[8:0];
  end

  // --------------------------------------------------------------------------
  // Instruction register
  // --------------------------------------------------------------------------
  // Cleared on every way into IDLE and held at zero there, so a start always
  // presents base 0 and an ascending direction to the address sequencer.
  // Without a reset, the zero maps onto the flops' synchronous reset.
  always_ff @(posedge clk) begin
    if (flush || state == IDLE || state == FINISH)
      instruction <= '0;
    else if (state == LOAD)
      instruction <= instruction_word;
  end

  // --------------------------------------------------------------------------
  // Wait counter
  // --------------------------------------------------------------------------
  // Counts up from zero, so one comparator with the instruction serves both
  // the zero wait in DRAIN and the end of COUNT. It holds zero in every other
  // state, which needs no reset.
  assign wait_over = (wait_elapsed == instruction[23:0]);

  always_ff @(posedge clk) begin
    if (flush || !(state == COUNT || (state == DRAIN && queue_idle)))
      wait_elapsed <= '0;
    else
      wait_elapsed <= wait_elapsed + 24'd1;
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      pc           <= '0;
      done         <= 1'b0;
      fault        <= 1'b0;
    end else if (flush) begin
      state <= IDLE;
      done  <= 1'b0;
      fault <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state        <= FETCH;
            pc           <= entry;
            done         <= 1'b0;
            fault        <= 1'b0;
          end
        end

        FETCH: state <= LOAD;

        LOAD: state <= EXECUTE;

        EXECUTE: begin
          state <= FETCH;
          pc    <= pc + 9'd1;

          case (opcode)
            OP_END: begin
              state <= FINISH;
              pc    <= pc;
            end

            OP_BURST: begin
              if (bad_background) begin
                state <= FINISH;
                pc    <= pc;
                fault <= 1'b1;
              end else if (!former_ready) begin
                state <= EXECUTE;
                pc    <= pc;
              end else if (flag && !nest_complete) begin
                pc <= target;
              end
            end

            OP_NEXT: begin
              if (!nest_complete)
                pc <= target;
            end

            OP_LOOP: begin
              if (loop_again)
                pc <= target;
            end

            OP_JUMP: pc <= target;

            OP_WAIT: state <= DRAIN;

            OP_ADDR: ;

            OP_PTR: ;

            default: begin
              state <= FINISH;
              pc    <= pc;
              fault <= 1'b1;
            end
          endcase
        end

        DRAIN: begin
          if (queue_idle && wait_over)
            state <= FETCH;
          else if (queue_idle)
            state <= COUNT;
        end

        COUNT: begin
          if (wait_over)
            state <= FETCH;
        end

        FINISH: begin
          if (queue_idle) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Simulation checks
  // --------------------------------------------------------------------------
  // synthesis translate_off
  // Execute flags against the state and opcode decode
  always @(posedge clk or negedge rst_n) begin
    if (rst_n && !$isunknown(state)) begin
      if (execute_next != (state == EXECUTE && opcode == OP_NEXT))
        $error("thread_sequencer: execute_next %b against state %0d opcode %h", execute_next, state, opcode);
      if (execute_address != (state == EXECUTE && opcode == OP_ADDR))
        $error("thread_sequencer: execute_address %b against state %0d opcode %h", execute_address, state, opcode);
      if (execute_burst != (state == EXECUTE && opcode == OP_BURST && !bad_background))
        $error("thread_sequencer: execute_burst %b against state %0d opcode %h", execute_burst, state, opcode);
      if (execute_step_burst != (state == EXECUTE && opcode == OP_BURST && !bad_background && flag))
        $error("thread_sequencer: execute_step_burst %b against state %0d opcode %h", execute_step_burst, state, opcode);
    end
  end

  // Repeat counters against the start clear and LOOP step in one edge
  logic [1:0][15:0] repeat_model;
  logic             model_started;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (begin_program || (loop_step && flag == r[0] && repeat_model[flag] == loop_count))
        repeat_model[r] <= '0;
      else if (loop_step && flag == r[0])
        repeat_model[r] <= repeat_model[flag] + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      model_started <= 1'b0;
    else if (begin_program)
      model_started <= 1'b1;
  end

  always @(posedge clk or negedge rst_n) begin
    if (rst_n && model_started && {repeat_clear[1] ? 16'd0 : repeat_count[1],
                                   repeat_clear[0] ? 16'd0 : repeat_count[0]} != repeat_model)
      $error("thread_sequencer: repeat counters %h differ from the model %h", repeat_count, repeat_model);
  end
  // synthesis translate_on

endmodule

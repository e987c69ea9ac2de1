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
  output logic [1:0][15:0] repeat_count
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
  logic [23:0] wait_count;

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
  assign nest_load = executing && (opcode == OP_ADDR);
  assign push      = executing && (opcode == OP_BURST) && !bad_background && former_ready;
  assign nest_step = (executing && (opcode == OP_NEXT)) || (push && flag);

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      pc           <= '0;
      instruction  <= '0;
      wait_count   <= '0;
      pointer      <= '0;
      repeat_count <= '0;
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
            pointer      <= '0;
            repeat_count <= '0;
            done         <= 1'b0;
            fault        <= 1'b0;
          end
        end

        FETCH: state <= LOAD;

        LOAD: begin
          instruction <= instruction_word;
          state       <= EXECUTE;
        end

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
              if (loop_again) begin
                repeat_count[flag] <= repeat_count[flag] + 16'd1;
                pc                 <= target;
              end else begin
                repeat_count[flag] <= '0;
              end
            end

            OP_JUMP: pc <= target;

            OP_WAIT: begin
              state      <= DRAIN;
              wait_count <= instruction[23:0];
            end

            OP_ADDR: ;

            OP_PTR: pointer <= flag ? pointer + instruction[8:0] : instruction[8:0];

            default: begin
              state <= FINISH;
              pc    <= pc;
              fault <= 1'b1;
            end
          endcase
        end

        DRAIN: begin
          if (queue_idle && wait_count == '0)
            state <= FETCH;
          else if (queue_idle)
            state <= COUNT;
        end

        COUNT: begin
          wait_count <= wait_count - 24'd1;
          if (wait_count == 24'd1)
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

endmodule

// ============================================================================
// link_rx_train.sv
// Receive eye training and per-pair word alignment
// ============================================================================

module link_rx_train
  import gte_pkg::*;
  import link_pkg::*;
#(
  parameter bit LANE_MSB_FIRST = 1'b1,
  parameter int SETTLE_CYCLES  = 6,
  parameter int MEASURE_CYCLES = 16
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [NUM_LANES-1:0][3:0]          pair_ui,        // bit 0 is the oldest UI
  input  logic                               phase,
  input  logic                               request,
  input  logic                               override_enable,
  input  logic [NUM_LANES-1:0][TAP_BITS-1:0] override_taps,
  output logic [NUM_LANES-1:0]               delay_loadn,
  output logic [NUM_LANES-1:0]               delay_move,
  output logic                               done,
  output logic                               failed,
  output logic [NUM_LANES-1:0][TAP_BITS-1:0] taps,
  output logic [NUM_LANES-1:0][2:0]          offsets,
  output logic [NUM_LANES-1:0][3:0]          aligned_ui
);

  // --------------------------------------------------------------------------
  // Training pattern in UI order
  // --------------------------------------------------------------------------
  function automatic logic [3:0] nibble_ui(input logic [3:0] nibble);
    logic [3:0] ui;
    for (int k = 0; k < 4; k++)
      ui[k] = LANE_MSB_FIRST ? nibble[3 - k] : nibble[k];
    return ui;
  endfunction

  localparam logic [3:0] A_UI    = nibble_ui(TRAIN_WORD_A[3:0]);
  localparam logic [3:0] B_UI    = nibble_ui(TRAIN_WORD_B[3:0]);
  localparam logic [7:0] PATTERN = {B_UI, A_UI};

  function automatic logic [7:0] rotated(input int r);
    logic [7:0] value;
    for (int i = 0; i < 8; i++)
      value[i] = PATTERN[(i + r) % 8];
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // UI history per pair
  // --------------------------------------------------------------------------
  // history[p][10:0] holds the last 11 UIs, bit 0 the oldest. Offset o takes
  // UIs o to o + 3, so a larger offset gives newer data.
  logic [NUM_LANES-1:0][10:0] history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else begin
      for (int p = 0; p < NUM_LANES; p++)
        history[p] <= {pair_ui[p], 7'(history[p] >> 4)};
    end
  end

  // Rotation of the training pattern seen in the last two slots, registered
  // with the phase it was seen in
  logic [NUM_LANES-1:0]      window_valid;
  logic [NUM_LANES-1:0][2:0] window_rotation;
  logic                      window_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid    <= '0;
      window_rotation <= '0;
      window_phase    <= 1'b0;
    end else begin
      window_phase <= phase;
      for (int p = 0; p < NUM_LANES; p++) begin
        window_valid[p]    <= 1'b0;
        window_rotation[p] <= 3'd0;
        for (int r = 0; r < 8; r++)
          if (8'(history[p] >> 3) == rotated(r)) begin
            window_valid[p]    <= 1'b1;
            window_rotation[p] <= 3'(r);
          end
      end
    end
  end

  // Offsets at which the pair shows A in phase 0 and B in phase 1
  logic [NUM_LANES-1:0][7:0] offset_match;

  always_comb begin
    for (int p = 0; p < NUM_LANES; p++) begin
      logic [10:0] lane_history;
      logic [7:0]  lane_match;
      lane_history = history[p];
      for (int o = 0; o < 8; o++)
        lane_match[o] = (lane_history[o +: 4] == (phase ? B_UI : A_UI));
      offset_match[p] = lane_match;
    end
  end

  // --------------------------------------------------------------------------
  // Eye run bookkeeping
  // --------------------------------------------------------------------------
  typedef enum logic [3:0] {
    T_IDLE, T_LOAD, T_SETTLE, T_MEASURE, T_RECORD, T_SCORE, T_BEST, T_STEP, T_FINAL,
    T_PLACE_LOAD, T_PLACE_MOVE, T_ALIGN_SETTLE, T_ALIGN, T_CHECK, T_DONE, T_FAIL
  } train_state_t;

  train_state_t                     state;
  logic [TAP_BITS-1:0]              tap;
  logic [4:0]                       count;
  logic [NUM_LANES-1:0]             lane_ok;
  logic [NUM_LANES-1:0]             rotation_seen;
  logic [NUM_LANES-1:0][2:0]        lane_rotation;
  logic [NUM_LANES-1:0][TAP_BITS:0] run_start;
  logic [NUM_LANES-1:0][TAP_BITS:0] run_length;
  logic [NUM_LANES-1:0][2:0]        run_rotation;
  logic [NUM_LANES-1:0][TAP_BITS:0] best_score;
  logic [NUM_LANES-1:0][TAP_BITS:0] best_centre;
  logic [NUM_LANES-1:0][7:0]        offset_mask;

  logic [NUM_LANES-1:0]             lane_pass;
  logic [NUM_LANES-1:0]             run_continues;

  always_comb
    for (int p = 0; p < NUM_LANES; p++) begin
      lane_pass[p]     = lane_ok[p] && rotation_seen[p];
      run_continues[p] = lane_pass[p] && run_length[p] != '0
                         && lane_rotation[p] == run_rotation[p];
    end

  // A run that ends is scored by its distance to the nearest known eye edge,
  // over the two cycles after it is captured. The ends of the sweep are not
  // eye edges, so a run that touches one is placed half a UI from its inner
  // edge when it is long enough.
  logic [NUM_LANES-1:0]             close_run;
  logic [NUM_LANES-1:0]             close_at_start;
  logic                             close_at_end;
  logic [NUM_LANES-1:0][TAP_BITS:0] close_start;
  logic [NUM_LANES-1:0][TAP_BITS:0] close_end;
  logic [NUM_LANES-1:0][TAP_BITS:0] close_span;       // length - 1
  logic [NUM_LANES-1:0][TAP_BITS:0] candidate_centre;
  logic [NUM_LANES-1:0][TAP_BITS:0] candidate_score;
  logic                             finishing;

  // Placement and alignment checks
  function automatic logic one_hot(input logic [7:0] mask);
    logic seen;
    logic twice;
    seen  = 1'b0;
    twice = 1'b0;
    for (int i = 0; i < 8; i++) begin
      twice = twice | (seen & mask[i]);
      seen  = seen | mask[i];
    end
    return seen & ~twice;
  endfunction

  logic eye_too_small;
  logic offset_unique;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eye_too_small <= 1'b0;
    end else begin
      eye_too_small <= 1'b0;
      for (int p = 0; p < NUM_LANES; p++)
        if (best_score[p] < (TAP_BITS+1)'(MIN_MARGIN_TAPS))
          eye_too_small <= 1'b1;
    end
  end

  always_comb begin
    offset_unique = 1'b1;
    for (int p = 0; p < NUM_LANES; p++)
      if (!one_hot(offset_mask[p]))
        offset_unique = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= T_IDLE;
      tap              <= '0;
      count            <= '0;
      lane_ok          <= '0;
      rotation_seen    <= '0;
      lane_rotation    <= '0;
      run_start        <= '0;
      run_length       <= '0;
      run_rotation     <= '0;
      best_score       <= '0;
      best_centre      <= '0;
      close_run        <= '0;
      close_at_start   <= '0;
      close_at_end     <= 1'b0;
      close_start      <= '0;
      close_end        <= '0;
      close_span       <= '0;
      candidate_centre <= '0;
      candidate_score  <= '0;
      finishing        <= 1'b0;
      offset_mask      <= '0;
      delay_loadn      <= '1;
      delay_move       <= '0;
      taps             <= '0;
      offsets          <= '0;
      done             <= 1'b0;
      failed           <= 1'b0;
    end else begin
      delay_loadn <= '1;
      delay_move  <= '0;

      case (state)
        T_IDLE:
          if (request) begin
            best_score  <= '0;
            best_centre <= '0;
            run_length  <= '0;
            finishing   <= 1'b0;
            count       <= '0;
            tap         <= '0;
            delay_loadn <= '0;
            if (override_enable)
              state <= T_PLACE_LOAD;
            else
              state <= T_LOAD;
          end

        // sweep
        T_LOAD: begin
          delay_loadn <= '0;
          state       <= T_SETTLE;
        end

        T_SETTLE: begin
          count         <= count + 5'd1;
          lane_ok       <= '1;
          rotation_seen <= '0;
          if (count == 5'(SETTLE_CYCLES - 1)) begin
            count <= '0;
            state <= T_MEASURE;
          end
        end

        T_MEASURE: begin
          count   <= count + 5'd1;
          lane_ok <= lane_ok & window_valid;
          for (int p = 0; p < NUM_LANES; p++)
            if (!window_phase && window_valid[p]) begin
              rotation_seen[p] <= 1'b1;
              lane_rotation[p] <= window_rotation[p];
              if (rotation_seen[p] && window_rotation[p] != lane_rotation[p])
                lane_ok[p] <= 1'b0;
            end
          if (count == 5'(MEASURE_CYCLES - 1)) begin
            count <= '0;
            state <= T_RECORD;
          end
        end

        T_RECORD, T_FINAL: begin
          for (int p = 0; p < NUM_LANES; p++) begin
            close_run[p]      <= (state == T_FINAL) ? (run_length[p] != '0)
                                                    : (run_length[p] != '0) && !run_continues[p];
            close_at_start[p] <= (run_start[p] == '0);
            close_start[p]    <= run_start[p];
            close_end[p]      <= run_start[p] + run_length[p] - 1'b1;
            close_span[p]     <= run_length[p] - 1'b1;
            if (state == T_RECORD) begin
              if (run_continues[p]) begin
                run_length[p] <= run_length[p] + 1'b1;
              end else if (lane_pass[p]) begin
                run_start[p]    <= {1'b0, tap};
                run_length[p]   <= (TAP_BITS+1)'(1);
                run_rotation[p] <= lane_rotation[p];
              end else begin
                run_length[p] <= '0;
              end
            end
          end
          close_at_end <= (state == T_FINAL);
          finishing    <= (state == T_FINAL);
          state        <= T_SCORE;
        end

        T_SCORE: begin
          for (int p = 0; p < NUM_LANES; p++) begin
            logic long_run;
            long_run = (close_span[p] >= (TAP_BITS+1)'(HALF_UI_TAPS));
            if (close_at_start[p] && !close_at_end) begin
              candidate_centre[p] <= long_run ? close_end[p] - (TAP_BITS+1)'(HALF_UI_TAPS)
                                              : close_start[p];
              candidate_score[p]  <= long_run ? (TAP_BITS+1)'(HALF_UI_TAPS) : close_span[p];
            end else if (close_at_end && !close_at_start[p]) begin
              candidate_centre[p] <= long_run ? close_start[p] + (TAP_BITS+1)'(HALF_UI_TAPS)
                                              : close_end[p];
              candidate_score[p]  <= long_run ? (TAP_BITS+1)'(HALF_UI_TAPS) : close_span[p];
            end else begin
              candidate_centre[p] <= close_start[p] + (close_span[p] >> 1);
              candidate_score[p]  <= close_span[p] >> 1;
            end
          end
          state <= T_BEST;
        end

        T_BEST: begin
          for (int p = 0; p < NUM_LANES; p++)
            if (close_run[p] && candidate_score[p] > best_score[p]) begin
              best_score[p]  <= candidate_score[p];
              best_centre[p] <= candidate_centre[p];
            end
          if (finishing)
            state <= T_PLACE_LOAD;
          else if (tap == TAP_BITS'(TAP_LAST))
            state <= T_FINAL;
          else
            state <= T_STEP;
        end

        T_STEP: begin
          delay_move <= '1;
          tap        <= tap + 1'b1;
          state      <= T_SETTLE;
        end

        // placement
        T_PLACE_LOAD: begin
          for (int p = 0; p < NUM_LANES; p++)
            taps[p] <= override_enable ? override_taps[p] : TAP_BITS'(best_centre[p]);
          delay_loadn <= '0;
          tap         <= '0;
          count       <= '0;
          state       <= T_PLACE_MOVE;
        end

        // MOVE steps on its rising edge, so pulses are one cycle high and
        // one low.
        T_PLACE_MOVE: begin
          count[0] <= ~count[0];
          if (!count[0]) begin
            for (int p = 0; p < NUM_LANES; p++)
              delay_move[p] <= (taps[p] > tap);
          end else begin
            tap <= tap + 1'b1;
            if (tap == TAP_BITS'(TAP_LAST)) begin
              count <= '0;
              if (eye_too_small && !override_enable)
                state <= T_FAIL;
              else
                state <= T_ALIGN_SETTLE;
            end
          end
        end

        // word alignment
        T_ALIGN_SETTLE: begin
          count       <= count + 5'd1;
          offset_mask <= '1;
          if (count == 5'(SETTLE_CYCLES - 1)) begin
            count <= '0;
            state <= T_ALIGN;
          end
        end

        T_ALIGN: begin
          count <= count + 5'd1;
          for (int p = 0; p < NUM_LANES; p++)
            offset_mask[p] <= offset_mask[p] & offset_match[p];
          if (count == 5'(MEASURE_CYCLES - 1))
            state <= T_CHECK;
        end

        T_CHECK: begin
          for (int p = 0; p < NUM_LANES; p++) begin
            logic [7:0] mask;
            mask       = offset_mask[p];
            offsets[p] <= '0;
            for (int o = 0; o < 8; o++)
              if (mask[o])
                offsets[p] <= 3'(o);
          end
          if (offset_unique)
            state <= T_DONE;
          else
            state <= T_FAIL;
        end

        T_DONE: done <= 1'b1;

        T_FAIL: failed <= 1'b1;

        default: state <= T_IDLE;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Aligned UIs
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      aligned_ui <= '0;
    else
      for (int p = 0; p < NUM_LANES; p++) begin
        logic [10:0] lane_history;
        lane_history  = history[p];
        aligned_ui[p] <= lane_history[{1'b0, offsets[p]} +: 4];
      end
  end

endmodule

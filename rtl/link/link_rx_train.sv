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

  localparam int PAIR_BITS = $clog2(NUM_LANES);

  typedef logic [PAIR_BITS-1:0] pair_t;
  typedef logic [TAP_BITS-1:0]  tap_t;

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

  // --------------------------------------------------------------------------
  // Sequencer state
  // --------------------------------------------------------------------------
  typedef enum logic [3:0] {
    T_IDLE, T_LOAD, T_SETTLE, T_MEASURE, T_STEP, T_DRAIN, T_FINAL,
    T_PLACE_LOAD, T_PLACE_MOVE, T_ALIGN_SETTLE, T_ALIGN, T_CHECK, T_SPREAD, T_DONE, T_FAIL
  } train_state_t;

  train_state_t         state;
  tap_t                 tap;
  logic [4:0]           count;
  logic [NUM_LANES-1:0] align_pick;      // one-hot, pair being aligned
  logic [NUM_LANES-1:0] placed;
  logic                 eye_too_small;

  logic                 measure_last;
  logic                 final_start;
  logic                 scorer_busy;

  assign measure_last = (state == T_MEASURE) && (count == 5'(MEASURE_CYCLES - 1));
  assign final_start  = (state == T_DRAIN) && !scorer_busy;

  // --------------------------------------------------------------------------
  // Measurement, all pairs at once
  // --------------------------------------------------------------------------
  // A pair passes a tap when its UIs repeat every 8 UIs for the whole
  // measurement and its window of an even cycle is a rotation of the pattern.
  // That is the same as every window being a rotation, with one rotation in
  // all even cycles, and leaves only the period check in each pair.
  logic [NUM_LANES-1:0]      repeats;
  logic [NUM_LANES-1:0]      lane_ok;
  logic [NUM_LANES-1:0]      sample_ok;
  logic [NUM_LANES-1:0][7:0] sample_window;

  always_comb
    for (int p = 0; p < NUM_LANES; p++)
      repeats[p] = (pair_ui[p] == 4'(history[p] >> 3));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_ok       <= '0;
      sample_ok     <= '0;
      sample_window <= '0;
    end else if (state == T_MEASURE) begin
      lane_ok <= (count == '0) ? repeats : lane_ok & repeats;
      if (measure_last)
        sample_ok <= lane_ok & repeats;
      // last even window, held until the next pass has read it
      if (count >= 5'(MEASURE_CYCLES - 2) && !phase)
        for (int p = 0; p < NUM_LANES; p++)
          sample_window[p] <= 8'(history[p] >> 3);
    end
  end

  // --------------------------------------------------------------------------
  // Shared eye scorer
  // --------------------------------------------------------------------------
  // Every tap starts one pass that takes the pairs in turn, one a cycle,
  // through the stages below. A pass takes 13 cycles and the next tap's
  // measurement ends 23 cycles later, so passes never overlap and the pass
  // flags stay valid for all of a pass.
  typedef struct packed {
    logic       open;
    tap_t       start;
    logic [2:0] rotation;
  } run_record_t;

  typedef struct packed {
    tap_t       score;
    tap_t       centre;
  } best_record_t;

  // Records in distributed RAM. Each is read a stage ahead of its update,
  // which is safe because consecutive stages hold different pairs and a pair
  // comes back only in the next pass.
  run_record_t          run_memory  [NUM_LANES];
  best_record_t         best_memory [NUM_LANES];

  // Pass
  logic                 pass_active;
  pair_t                pass_pair;
  logic [NUM_LANES-1:0] pass_pick;       // one-hot copy of pass_pair
  logic                 score_first;
  logic                 score_final;
  tap_t                 score_tap;
  tap_t                 score_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active    <= 1'b0;
      pass_pair      <= '0;
      pass_pick      <= '0;
      score_first    <= 1'b0;
      score_final    <= 1'b0;
      score_tap      <= '0;
      score_previous <= '0;
    end else if (measure_last || final_start) begin
      pass_active <= 1'b1;
      pass_pair   <= '0;
      pass_pick   <= NUM_LANES'(1);
      score_first <= measure_last && (tap == '0);
      score_final <= final_start;
      if (measure_last) begin
        score_tap      <= tap;
        score_previous <= score_tap;
      end
    end else if (pass_active) begin
      pass_pair <= pass_pair + 1'b1;
      pass_pick <= pass_pick << 1;
      if (pass_pair == pair_t'(NUM_LANES - 1))
        pass_active <= 1'b0;
    end
  end

  // Select
  logic [7:0]           picked_window;
  logic                 select_valid;
  pair_t                select_pair;
  logic                 select_ok;
  logic [7:0]           select_window;

  always_comb begin
    picked_window = '0;
    for (int p = 0; p < NUM_LANES; p++)
      picked_window = picked_window | ({8{pass_pick[p]}} & sample_window[p]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid  <= 1'b0;
      select_pair   <= '0;
      select_ok     <= 1'b0;
      select_window <= '0;
    end else begin
      select_valid  <= pass_active;
      select_pair   <= pass_pair;
      select_ok     <= |(pass_pick & sample_ok);
      select_window <= picked_window;
    end
  end

  // Classify
  logic                 class_valid;
  pair_t                class_pair;
  logic                 class_pass;
  logic [2:0]           class_rotation;
  run_record_t          run_old;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      class_valid    <= 1'b0;
      class_pair     <= '0;
      class_pass     <= 1'b0;
      class_rotation <= '0;
      run_old        <= '0;
    end else begin
      class_valid    <= select_valid;
      class_pair     <= select_pair;
      run_old        <= run_memory[select_pair];
      class_pass     <= 1'b0;
      class_rotation <= '0;
      for (int r = 0; r < 8; r++)
        if (select_window == rotated(r)) begin
          class_pass     <= select_ok;
          class_rotation <= 3'(r);
        end
    end
  end

  // Run update
  logic                 run_open;
  logic                 run_continues;
  logic                 run_write;
  run_record_t          run_new;
  tap_t                 run_end;

  assign run_open      = run_old.open && !score_first;
  assign run_continues = !score_final && class_pass && run_open
                         && (run_old.rotation == class_rotation);
  assign run_write     = class_valid && !score_final && !run_continues;
  assign run_new       = {class_pass, score_tap, class_rotation};
  assign run_end       = score_final ? tap_t'(TAP_LAST) : score_previous;

  always_ff @(posedge clk)
    if (run_write)
      run_memory[class_pair] <= run_new;

  logic                 close_valid;
  pair_t                close_pair;
  logic                 close_run;
  logic                 close_at_start;
  tap_t                 close_start;
  tap_t                 close_end;
  tap_t                 close_span;      // length - 1

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid    <= 1'b0;
      close_pair     <= '0;
      close_run      <= 1'b0;
      close_at_start <= 1'b0;
      close_start    <= '0;
      close_end      <= '0;
      close_span     <= '0;
    end else begin
      close_valid    <= class_valid;
      close_pair     <= class_pair;
      close_run      <= run_open && !run_continues;
      close_at_start <= (run_old.start == '0);
      close_start    <= run_old.start;
      close_end      <= run_end;
      close_span     <= run_end - run_old.start;
    end
  end

  // Candidate
  // A run that ends is scored by its distance to the nearest known eye edge.
  // The ends of the sweep are not eye edges, so a run that touches one is
  // placed half a UI from its inner edge when it is long enough.
  logic                 candidate_valid;
  pair_t                candidate_pair;
  logic                 candidate_run;
  tap_t                 candidate_centre;
  tap_t                 candidate_score;
  best_record_t         best_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid  <= 1'b0;
      candidate_pair   <= '0;
      best_read        <= '0;
      candidate_run    <= 1'b0;
      candidate_centre <= '0;
      candidate_score  <= '0;
    end else begin
      logic long_run;
      tap_t base;
      tap_t step;
      long_run = (close_span >= tap_t'(HALF_UI_TAPS));

      candidate_valid <= close_valid;
      candidate_pair  <= close_pair;
      best_read       <= best_memory[close_pair];
      candidate_run   <= close_run;
      if (close_at_start && !score_final) begin
        base            = long_run ? close_end : close_start;
        step            = long_run ? tap_t'(-HALF_UI_TAPS) : '0;
        candidate_score <= long_run ? tap_t'(HALF_UI_TAPS) : close_span;
      end else if (score_final && !close_at_start) begin
        base            = long_run ? close_start : close_end;
        step            = long_run ? tap_t'(HALF_UI_TAPS) : '0;
        candidate_score <= long_run ? tap_t'(HALF_UI_TAPS) : close_span;
      end else begin
        base            = close_start;
        step            = close_span >> 1;
        candidate_score <= close_span >> 1;
      end
      candidate_centre <= base + step;
    end
  end

  // Best
  // No run closes in the first pass, which clears the records instead
  best_record_t         best_new;
  logic                 best_write;

  always_comb begin
    if (score_first)
      best_new = '0;
    else if (candidate_run && candidate_score > best_read.score)
      best_new = {candidate_score, candidate_centre};
    else
      best_new = best_read;
  end

  assign best_write = candidate_valid;

  always_ff @(posedge clk)
    if (best_write)
      best_memory[candidate_pair] <= best_new;

  // Result of the closing pass
  logic                 result_valid;
  best_record_t         result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result       <= '0;
    end else begin
      result_valid <= best_write && score_final;
      result       <= best_new;
    end
  end

  assign scorer_busy = pass_active || select_valid || class_valid || close_valid
                       || candidate_valid || result_valid;

  // --------------------------------------------------------------------------
  // Word alignment, one pair at a time
  // --------------------------------------------------------------------------
  logic [3:0]           picked_ui;
  logic [10:0]          align_history;
  logic [7:0]           offset_match;
  logic [7:0]           offset_mask;
  logic [2:0]           offset_found;

  always_comb begin
    picked_ui = '0;
    for (int p = 0; p < NUM_LANES; p++)
      picked_ui = picked_ui | ({4{align_pick[p]}} & pair_ui[p]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      align_history <= '0;
    else
      align_history <= {picked_ui, 7'(align_history >> 4)};
  end

  always_comb begin
    offset_found = '0;
    for (int o = 0; o < 8; o++) begin
      offset_match[o] = (align_history[o +: 4] == (phase ? B_UI : A_UI));
      if (offset_mask[o])
        offset_found = 3'(o);
    end
  end

  // --------------------------------------------------------------------------
  // Common word boundary
  // --------------------------------------------------------------------------
  // A pair aligned alone knows its offset only modulo 8, the pattern period,
  // and one later than offset 7 would wrap to the word before. The pairs are
  // therefore placed together. Within a spread of 3 UIs exactly one found
  // offset has none of the four below it (modulo 8) taken, which marks the
  // earliest pairs. They keep their offset modulo 4 and every other pair
  // follows at its distance from them, so the offsets run from 0 to 6. A wider
  // spread has no such offset and keeps the offsets found alone.
  logic [7:0]           occupied;        // offsets found, one bit each
  logic [7:0]           earliest_fit;
  logic [1:0]           earliest;
  logic                 spread_ok;

  always_comb
    for (int s = 0; s < 8; s++)
      earliest_fit[s] = occupied[s] && !(occupied[(s + 4) % 8] || occupied[(s + 5) % 8]
                                         || occupied[(s + 6) % 8] || occupied[(s + 7) % 8]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      earliest  <= '0;
      spread_ok <= 1'b0;
    end else begin
      logic [1:0] low;
      low = '0;
      for (int s = 0; s < 8; s++)
        low = low | ({2{earliest_fit[s]}} & 2'(s));
      earliest  <= low;
      spread_ok <= |earliest_fit;
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= T_IDLE;
      tap           <= '0;
      count         <= '0;
      align_pick    <= '0;
      eye_too_small <= 1'b0;
      placed        <= '0;
      offset_mask   <= '0;
      occupied      <= '0;
      delay_loadn   <= '1;
      delay_move    <= '0;
      taps          <= '0;
      offsets       <= '0;
      done          <= 1'b0;
      failed        <= 1'b0;
    end else begin
      delay_loadn <= '1;
      delay_move  <= '0;

      // The closing pass leaves the pairs in order, so they shift in
      if (result_valid) begin
        taps <= {result.centre, taps[NUM_LANES-1:1]};
        if (result.score < tap_t'(MIN_MARGIN_TAPS))
          eye_too_small <= 1'b1;
      end

      case (state)
        T_IDLE:
          if (request) begin
            eye_too_small <= 1'b0;
            count         <= '0;
            tap           <= '0;
            delay_loadn   <= '0;
            if (override_enable) begin
              taps  <= override_taps;
              state <= T_PLACE_LOAD;
            end else begin
              state <= T_LOAD;
            end
          end

        // sweep
        T_LOAD: begin
          delay_loadn <= '0;
          state       <= T_SETTLE;
        end

        T_SETTLE: begin
          count <= count + 5'd1;
          if (count == 5'(SETTLE_CYCLES - 1)) begin
            count <= '0;
            state <= T_MEASURE;
          end
        end

        T_MEASURE: begin
          count <= count + 5'd1;
          if (measure_last) begin
            count <= '0;
            if (tap == tap_t'(TAP_LAST))
              state <= T_DRAIN;
            else
              state <= T_STEP;
          end
        end

        T_STEP: begin
          delay_move <= '1;
          tap        <= tap + 1'b1;
          state      <= T_SETTLE;
        end

        // closing pass over the runs still open at the last tap
        T_DRAIN:
          if (final_start)
            state <= T_FINAL;

        T_FINAL:
          if (!scorer_busy)
            state <= T_PLACE_LOAD;

        // placement
        T_PLACE_LOAD: begin
          placed      <= '0;
          occupied    <= '0;
          delay_loadn <= '0;
          tap         <= '0;
          count       <= '0;
          state       <= T_PLACE_MOVE;
        end

        // MOVE steps on its rising edge, so pulses are one cycle high and
        // one low. A pair stops once the count has reached its tap.
        T_PLACE_MOVE: begin
          count[0] <= ~count[0];
          if (!count[0]) begin
            for (int p = 0; p < NUM_LANES; p++) begin
              delay_move[p] <= !(placed[p] || taps[p] == tap);
              placed[p]     <= placed[p] || taps[p] == tap;
            end
          end else begin
            tap <= tap + 1'b1;
            if (tap == tap_t'(TAP_LAST)) begin
              count      <= '0;
              align_pick <= NUM_LANES'(1);
              if (eye_too_small)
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
          count       <= count + 5'd1;
          offset_mask <= offset_mask & offset_match;
          if (count == 5'(MEASURE_CYCLES - 1))
            state <= T_CHECK;
        end

        T_CHECK: begin
          count    <= '0;
          occupied <= occupied | offset_mask;
          for (int p = 0; p < NUM_LANES; p++)
            if (align_pick[p])
              offsets[p] <= offset_found;
          if (!one_hot(offset_mask))
            state <= T_FAIL;
          else if (align_pick[NUM_LANES-1])
            state <= T_SPREAD;
          else begin
            align_pick <= align_pick << 1;
            state      <= T_ALIGN_SETTLE;
          end
        end

        // earliest and spread_ok take a cycle to follow the last pair
        T_SPREAD: begin
          count[0] <= 1'b1;
          if (count[0]) begin
            if (spread_ok)
              for (int p = 0; p < NUM_LANES; p++) begin
                /* verilator lint_off UNUSEDSIGNAL */
                logic [2:0] found;
                /* verilator lint_on UNUSEDSIGNAL */
                found      = offsets[p];
                offsets[p] <= {found[1:0] < earliest, found[1:0]};
              end
            state <= T_DONE;
          end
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
  // Offsets 4 to 7 take their UIs from bits 4 to 10. Offsets 0 to 3 take the
  // same bits one cycle later, so a register stands in for half of the mux.
  logic [NUM_LANES-1:0][3:0] newer;
  logic [NUM_LANES-1:0][3:0] newer_last;

  always_comb
    for (int p = 0; p < NUM_LANES; p++) begin
      logic [6:0] upper;
      logic [1:0] fine;
      upper    = 7'(history[p] >> 4);
      fine     = 2'(offsets[p]);
      newer[p] = upper[{1'b0, fine} +: 4];
    end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newer_last <= '0;
      aligned_ui <= '0;
    end else begin
      newer_last <= newer;
      for (int p = 0; p < NUM_LANES; p++)
        aligned_ui[p] <= (offsets[p] > 3'd3) ? newer[p] : newer_last[p];
    end
  end

endmodule

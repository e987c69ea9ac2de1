// ============================================================================
// slot_calendar.sv
// Write-data slot reservations and receive booking
// ============================================================================

module slot_calendar
  import gte_pkg::*;
  import issue_pkg::*;
#(
  parameter int RESERVATIONS = 8,
  parameter int WORD_DEPTH   = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clear,

  input  slot_t                     slot_base,
  input  logic [1:0]                slot_n,
  input  logic [5:0]                write_offset,
  input  logic [7:0]                margin_reads,
  input  logic [7:0]                rx_horizon,

  // Window state for the placement stage
  output logic [1:0]                data_slot,
  output logic [1:0]                write_fits,
  output logic [1:0]                after_data,
  output logic [1:0]                rx_fits,
  output slot_t                     data_free,

  // Booking of a placed column command
  input  logic                      book_valid,
  input  logic                      book_write,
  input  slot_t                     book_slot,
  input  logic [TAG_INDEX_BITS-1:0] book_index,

  // Words for the window's data slots
  output word_t                     data_word [2],
  output logic                      underrun,

  // Replay buffer read
  input  logic [INFLIGHT_DEPTH-1:0] data_ready,
  output logic                      buffer_read,
  output logic [TAG_INDEX_BITS+2:0] buffer_address,
  input  eword_t                    buffer_data,

  output logic                      idle
);

  localparam int POINTER_BITS = $clog2(RESERVATIONS);
  localparam int LEVEL_BITS   = $clog2(WORD_DEPTH + 1);
  localparam int WORD_BITS    = $clog2(WORD_DEPTH);

  // --------------------------------------------------------------------------
  // Reservations
  // --------------------------------------------------------------------------
  slot_t                     start_slot  [RESERVATIONS];
  logic [TAG_INDEX_BITS-1:0] start_index [RESERVATIONS];
  logic [POINTER_BITS:0]     head, fetch, tail;
  slot_t                     data_end;
  slot_t                     rx_free;
  logic [7:0]                reads_since_spare;

  logic [POINTER_BITS-1:0] head_at, next_at, fetch_at, tail_at;
  logic                    head_valid, next_valid;

  assign head_at    = head[POINTER_BITS-1:0];
  assign next_at    = head_at + 1'b1;
  assign fetch_at   = fetch[POINTER_BITS-1:0];
  assign tail_at    = tail[POINTER_BITS-1:0];
  assign head_valid = (head != tail);
  assign next_valid = head_valid && ((head + 1'b1) != tail);
  assign idle       = !head_valid;
  assign data_free  = data_end;

  // --------------------------------------------------------------------------
  // Window slots
  // --------------------------------------------------------------------------
  slot_t      window_slot [2];
  logic [3:0] head_word   [2];
  logic [1:0] in_head, in_next;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      slot_t head_delta, next_delta;
      logic  present;

      window_slot[i] = slot_base + slot_t'(i);
      present        = (i == 0) || (slot_n == 2'd2);
      head_delta     = window_slot[i] - start_slot[head_at];
      next_delta     = window_slot[i] - start_slot[next_at];
      head_word[i]   = head_delta[3:0];
      in_head[i]     = present && head_valid && (head_delta < slot_t'(DATA_SLOTS));
      in_next[i]     = present && next_valid && (next_delta < slot_t'(DATA_SLOTS));
      data_slot[i]   = in_head[i] || in_next[i];

      write_fits[i]  = !$signed(window_slot[i] + slot_t'(write_offset) - data_end) [SLOT_BITS-1];
      after_data[i]  = !$signed(window_slot[i] - data_end) [SLOT_BITS-1];
      rx_fits[i]     = $signed(rx_free - window_slot[i]) <= $signed({8'd0, rx_horizon});
    end
  end

  logic       pop_head;
  logic [1:0] words_used;

  assign pop_head   = (in_head[0] && head_word[0] == 4'(DATA_SLOTS - 1))
                   || (in_head[1] && head_word[1] == 4'(DATA_SLOTS - 1));
  assign words_used = 2'(data_slot[0]) + 2'(data_slot[1]);

  // --------------------------------------------------------------------------
  // Booking
  // --------------------------------------------------------------------------
  slot_t book_start;
  logic  spare_due;

  assign book_start = book_slot + slot_t'(write_offset);
  assign spare_due  = (margin_reads != 8'd0) && (reads_since_spare + 8'd1 >= margin_reads);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head              <= '0;
      tail              <= '0;
      data_end          <= '0;
      rx_free           <= '0;
      reads_since_spare <= '0;
      for (int r = 0; r < RESERVATIONS; r++) begin
        start_slot[r]  <= '0;
        start_index[r] <= '0;
      end
    end else if (clear) begin
      head              <= '0;
      tail              <= '0;
      data_end          <= slot_base;
      rx_free           <= slot_base;
      reads_since_spare <= '0;
    end else begin
      slot_t floor_slot;
      slot_t rx_base;

      floor_slot = slot_base + slot_t'(slot_n);

      if (pop_head)
        head <= head + 1'b1;

      if ($signed(data_end - floor_slot) < 0)
        data_end <= floor_slot;
      if ($signed(rx_free - floor_slot) < 0)
        rx_free <= floor_slot;

      if (book_valid) begin
        rx_base = ($signed(rx_free - book_slot) < 0) ? book_slot : rx_free;
        if (book_write) begin
          start_slot[tail_at]  <= book_start;
          start_index[tail_at] <= book_index;
          tail                 <= tail + 1'b1;
          data_end             <= book_start + slot_t'(DATA_SLOTS);
          rx_free              <= rx_base + slot_t'(WEDC_RX_SLOTS);
        end else if (spare_due) begin
          rx_free           <= rx_base + slot_t'(READ_RX_SLOTS + 1);
          reads_since_spare <= '0;
        end else begin
          rx_free           <= rx_base + slot_t'(READ_RX_SLOTS);
          reads_since_spare <= reads_since_spare + 8'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Prefetch from the replay buffer
  // --------------------------------------------------------------------------
  // Words are fetched in reservation order ahead of their slots, because the
  // buffer read takes a cycle and two data slots can fall in one window.
  word_t                 words [WORD_DEPTH];
  logic [LEVEL_BITS-1:0] level;
  logic [2:0]            fetch_word;
  logic                  fetch_pending;
  logic                  fetch_dbi;
  logic [LEVEL_BITS:0]   room;
  logic                  fetch_go;

  assign room     = (LEVEL_BITS+1)'(WORD_DEPTH) - (LEVEL_BITS+1)'(level)
                  - (fetch_pending ? (LEVEL_BITS+1)'(2) : '0);
  assign fetch_go = (fetch != tail) && data_ready[start_index[fetch_at]] && (room >= 2) && !clear;

  assign buffer_read    = fetch_go;
  assign buffer_address = {start_index[fetch_at], fetch_word};

  assign data_word[0] = words[0];
  assign data_word[1] = data_slot[0] ? words[1] : words[0];

  assign underrun = (LEVEL_BITS+1)'(level) < (LEVEL_BITS+1)'(words_used);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch         <= '0;
      fetch_word    <= '0;
      fetch_pending <= 1'b0;
      fetch_dbi     <= 1'b0;
      level         <= '0;
      for (int w = 0; w < WORD_DEPTH; w++)
        words[w] <= '0;
    end else if (clear) begin
      fetch         <= '0;
      fetch_word    <= '0;
      fetch_pending <= 1'b0;
      fetch_dbi     <= 1'b0;
      level         <= '0;
    end else begin
      word_t                 shifted [WORD_DEPTH];
      logic [LEVEL_BITS-1:0] kept;

      if (fetch_go) begin
        if (fetch_word == 3'd4) begin
          fetch_word <= '0;
          fetch      <= fetch + 1'b1;
        end else begin
          fetch_word <= fetch_word + 3'd1;
        end
      end
      fetch_pending <= fetch_go;
      fetch_dbi     <= fetch_go && (fetch_word == 3'd4);

      for (int w = 0; w < WORD_DEPTH; w++)
        shifted[w] = words[w];
      kept = level;
      if (words_used != 2'd0) begin
        for (int w = 0; w < WORD_DEPTH; w++)
          shifted[w] = (w + int'(words_used) < WORD_DEPTH) ? words[w + int'(words_used)] : '0;
        kept = (level > LEVEL_BITS'(words_used)) ? level - LEVEL_BITS'(words_used) : '0;
      end
      if (fetch_pending) begin
        shifted[kept[WORD_BITS-1:0]] = buffer_data[31:0];
        if (!fetch_dbi)
          shifted[WORD_BITS'(kept + 1'b1)] = buffer_data[63:32];
      end
      words <= shifted;
      level <= kept + (fetch_pending ? (fetch_dbi ? LEVEL_BITS'(1) : LEVEL_BITS'(2)) : '0);
    end
  end

endmodule

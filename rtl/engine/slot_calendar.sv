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
  input  slot_t                     slot_base_next,
  input  slot_t                     slot_base_after,
  input  logic [1:0]                slot_n_next,
  input  logic [5:0]                write_offset,
  input  logic [7:0]                margin_reads,
  input  logic [7:0]                rx_horizon,

  // Data slots of this window, fits of the next window
  output logic [1:0]                data_slot,
  output logic [1:0]                write_fits,
  output logic [1:0]                after_data,
  output logic [1:0]                rx_fits,
  output slot_t                     data_free,
  output slot_t                     data_lead,

  // Booking of a placed column command
  input  logic                      book_valid,
  input  logic                      book_write,
  input  slot_t                     book_slot,
  input  logic [TAG_INDEX_BITS-1:0] book_index,

  // Words for the window's data slots
  output word_t                     data_word [2],
  output logic                      underrun,

  // Replay buffer read
  input  logic [INFLIGHT_DEPTH-1:0] data_complete,
  input  logic                      completing_valid,
  input  logic [TAG_INDEX_BITS-1:0] completing_index,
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

  logic [POINTER_BITS-1:0] tail_at;

  assign tail_at    = tail[POINTER_BITS-1:0];
  assign idle       = (head == tail);
  assign data_free  = data_end;

  // --------------------------------------------------------------------------
  // Window slots
  // --------------------------------------------------------------------------
  // Data slots of the next window are found a cycle ahead, from the pointers
  // after this cycle's pop. A booking made now starts at least K_MIN slots
  // ahead, so it never falls in the next window and is left out.
  logic [3:0] head_word   [2];
  logic [1:0] in_head, in_next;

  assign data_slot = in_head | in_next;

  // The write, data and receive compares are made for the next window, in
  // the cycle before its decision. Bookings from this cycle's commit are in
  // them, and the floors raised at the end of the cycle change none of them.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      slot_t slot;

      slot          = slot_base_next + slot_t'(i);
      rx_fits[i]    = $signed(rx_free - slot) <= $signed({8'd0, rx_horizon});
    end
  end

  logic       pop_head;
  logic [1:0] words_used;

  // Start slots of the head reservation and the two after it, kept in
  // registers for the head of the next cycle with this cycle's booking
  // bypassed, so the distance compares start from flops
  slot_t                   head_start [3];
  logic [POINTER_BITS-1:0] head_at;
  slot_t                   book_start;

  assign head_at = head[POINTER_BITS-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++)
        head_start[k] <= '0;
    end else if (clear) begin
      for (int k = 0; k < 3; k++)
        head_start[k] <= start_slot[k];
    end else begin
      for (int k = 0; k < 3; k++) begin
        logic [POINTER_BITS-1:0] at;
        at = head_at + POINTER_BITS'(k) + POINTER_BITS'(pop_head);
        if (book_valid && book_write && tail_at == at)
          head_start[k] <= book_start;
        else if (pop_head)
          head_start[k] <= (k < 2) ? head_start[(k + 1) % 3] : start_slot[head_at + POINTER_BITS'(3)];
      end
    end
  end

  // The reservations at the head and the two after it are compared first,
  // and this cycle's pop chooses among the results, so the pop is not in
  // front of the pointer's read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_head <= '0;
      in_next <= '0;
      for (int i = 0; i < 2; i++)
        head_word[i] <= '0;
    end else begin
      logic [2:0] held;
      logic [2:0] near [2];
      logic [3:0] word [2][3];
      logic       first_valid, second_valid;

      // The second slot's distance is one more than the first's
      for (int k = 0; k < 3; k++) begin
        logic [POINTER_BITS:0] at;
        slot_t                 delta;
        at         = head + (POINTER_BITS+1)'(k);
        held[k]    = (at != tail);
        delta      = slot_base_next - head_start[k];
        near[0][k] = (delta < slot_t'(DATA_SLOTS));
        near[1][k] = (delta < slot_t'(DATA_SLOTS - 1)) || (delta == '1);
        word[0][k] = delta[3:0];
        word[1][k] = delta[3:0] + 4'd1;
      end

      first_valid  = (pop_head ? held[1] : held[0]) && !clear;
      second_valid = first_valid && (pop_head ? held[2] : held[1]);
      for (int i = 0; i < 2; i++) begin
        logic present;

        present       = (i == 0) || (slot_n_next == 2'd2);
        head_word[i] <= pop_head ? word[i][1] : word[i][0];
        in_head[i]   <= present && first_valid && (pop_head ? near[i][1] : near[i][0]);
        in_next[i]   <= present && second_valid && (pop_head ? near[i][2] : near[i][1]);
      end
    end
  end

  assign pop_head   = (in_head[0] && head_word[0] == 4'(DATA_SLOTS - 1))
                   || (in_head[1] && head_word[1] == 4'(DATA_SLOTS - 1));
  assign words_used = 2'(data_slot[0]) + 2'(data_slot[1]);

  // --------------------------------------------------------------------------
  // Booking
  // --------------------------------------------------------------------------
  slot_t floor_slot;
  slot_t data_end_next;
  logic  spare_due;

  assign book_start = book_slot + slot_t'(write_offset);
  assign floor_slot = slot_base_next;
  assign spare_due  = (margin_reads != 8'd0) && (reads_since_spare + 8'd1 >= margin_reads);

  always_comb begin
    if (clear)
      data_end_next = slot_base;
    else if (book_valid && book_write)
      data_end_next = book_start + slot_t'(DATA_SLOTS);
    else if ($signed(data_end - floor_slot) < 0)
      data_end_next = floor_slot;
    else
      data_end_next = data_end;
  end

  // Lead of the next window over the data end, registered from the base of
  // the window after it and the data end of the next cycle. The second slot
  // is one further on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      data_lead <= '0;
    else if (clear)
      data_lead <= slot_base_after - slot_base;
    else if (book_valid && book_write)
      data_lead <= slot_base_after - slot_t'(write_offset) - slot_t'(DATA_SLOTS) - book_slot;
    else if ($signed(data_end - floor_slot) < 0)
      data_lead <= slot_base_after - floor_slot;
    else
      data_lead <= slot_base_after - data_end;
  end

  assign after_data[0] = !data_lead[SLOT_BITS-1];
  assign after_data[1] = !data_lead[SLOT_BITS-1] || (data_lead == '1);

  // --------------------------------------------------------------------------
  // Write fit of the next window
  // --------------------------------------------------------------------------
  // A write's data start one slot after the last reserved data slot, or a
  // whole number of write periods later, so the slot left after each block
  // takes the WR of a later write. Data packed directly behind the last
  // block would cover the WR slots of the writes that follow. A WR placed a
  // period or more before the data end starts a new sequence.
  localparam int WRITE_PERIOD = DATA_SLOTS + 1;
  localparam int GRID_STEPS   = 6;   // leads up to 51 slots, enough for K = 63

  function automatic logic write_fit(input slot_t write_lead, input slot_t restart_lead);
    logic on_grid;
    on_grid = 1'b0;
    for (int m = 0; m < GRID_STEPS; m++)
      if (write_lead == slot_t'(1 + WRITE_PERIOD * m))
        on_grid = 1'b1;
    return on_grid || !restart_lead[SLOT_BITS-1];
  endfunction

  // The fit is registered two windows ahead, so it is held in the cycle
  // before its window's decision. A booking in this cycle is compared
  // against the slot it books, so K cancels and its compare runs beside the
  // one against the held end. A cleared or passed end always fits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_fits <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        slot_t ahead;
        logic  booked_fit, held_fit;

        ahead      = slot_base_after + slot_t'(i);
        booked_fit = write_fit(ahead - book_slot - slot_t'(DATA_SLOTS),
                               ahead + slot_t'(WRITE_PERIOD - DATA_SLOTS) - slot_t'(write_offset) - book_slot);
        held_fit   = write_fit(ahead + slot_t'(write_offset) - data_end,
                               ahead + slot_t'(WRITE_PERIOD) - data_end);
        write_fits[i] <= clear || ((book_valid && book_write) ? booked_fit : held_fit);
      end
    end
  end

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
      data_end          <= data_end_next;
      rx_free           <= slot_base;
      reads_since_spare <= '0;
    end else begin
      slot_t rx_base;

      if (pop_head)
        head <= head + 1'b1;

      data_end <= data_end_next;
      if ($signed(rx_free - floor_slot) < 0)
        rx_free <= floor_slot;

      if (book_valid) begin
        rx_base = ($signed(rx_free - book_slot) < 0) ? book_slot : rx_free;
        if (book_write) begin
          start_slot[tail_at]  <= book_start;
          start_index[tail_at] <= book_index;
          tail                 <= tail + 1'b1;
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
  // buffer read takes a cycle and two data slots can fall in one window. They
  // wait in a ring of WORD_DEPTH link words.
  word_t                 ring [WORD_DEPTH];
  logic [WORD_BITS-1:0]  first;
  logic [LEVEL_BITS-1:0] level;
  logic [2:0]            fetch_word;
  logic                  fetch_pending;
  logic                  fetch_dbi;
  logic [LEVEL_BITS:0]   room;
  logic [LEVEL_BITS-1:0] level_next;
  logic                  room_open;
  logic                  fetch_go;
  logic [LEVEL_BITS-1:0] taken;
  logic [WORD_BITS-1:0]  put;

  // The tag index at the fetch pointer and whether its burst is complete
  // are registered for the pointer of the next cycle, so neither the
  // reservation read nor the 64-way readiness select lies in front of the
  // fetch. A reservation booked in this cycle at the next pointer is taken
  // from the booking itself.
  logic [TAG_INDEX_BITS-1:0] fetch_index, index_after, index_next;
  logic                      fetch_ready, ready_next;
  logic [POINTER_BITS:0]     fetch_after, fetch_next;
  logic [POINTER_BITS-1:0]   fetch_later;
  logic                      advance, booked_next;

  assign room       = (LEVEL_BITS+1)'(WORD_DEPTH) - (LEVEL_BITS+1)'(level)
                    - (fetch_pending ? (LEVEL_BITS+1)'(2) : '0);
  assign fetch_go    = (fetch != tail) && fetch_ready && room_open && !clear;
  assign advance     = fetch_go && (fetch_word == 3'd4);
  assign fetch_after = fetch + 1'b1;
  assign fetch_later = fetch[POINTER_BITS-1:0] + POINTER_BITS'(2);
  assign fetch_next  = advance ? fetch_after : fetch;

  // The index one past the fetch pointer is kept in a register for the
  // pointer of the next cycle, with this cycle's booking bypassed into it,
  // so the 64-way readiness select starts from a flop
  logic                      book_data, book_at_fetch, book_at_after, book_at_later;
  (* keep *) logic [TAG_INDEX_BITS-1:0] after_if_advance, after_if_held;

  assign book_data     = book_valid && book_write;
  assign book_at_fetch = book_data && (fetch == tail);
  assign book_at_after = book_data && (fetch_after == tail);
  assign book_at_later = book_data && (tail_at == fetch_later);

  // Both outcomes of the fetch are formed from flops and the advance
  // selects last, because it follows the fetch decision
  assign after_if_advance = book_at_later ? book_index : start_index[fetch_later];
  assign after_if_held    = (book_data && tail_at == fetch_after[POINTER_BITS-1:0]) ? book_index : index_after;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      index_after <= '0;
    else if (clear)
      index_after <= start_index[1];
    else
      index_after <= advance ? after_if_advance : after_if_held;
  end

  // The readiness of each candidate is selected from registers before the
  // fetch decides which one follows
  (* keep *) logic ready_if_advance, ready_if_held;

  // The word 4 write of this cycle is compared with each index rather than
  // merged into the flags, so it stays out of the 64-way selects
  logic completes_book, completes_after, completes_fetch;

  assign completes_book   = completing_valid && (completing_index == book_index);
  assign completes_after  = completing_valid && (completing_index == index_after);
  assign completes_fetch  = completing_valid && (completing_index == fetch_index);
  assign ready_if_advance = book_at_after ? (data_complete[book_index] || completes_book)
                                          : (data_complete[index_after] || completes_after);
  assign ready_if_held    = book_at_fetch ? (data_complete[book_index] || completes_book)
                                          : (data_complete[fetch_index] || completes_fetch);

  always_comb begin
    booked_next = advance ? book_at_after : book_at_fetch;
    if (booked_next)
      index_next = book_index;
    else if (advance)
      index_next = index_after;
    else
      index_next = fetch_index;
    ready_next = advance ? ready_if_advance : ready_if_held;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_index <= '0;
      fetch_ready <= 1'b0;
    end else begin
      fetch_index <= index_next;
      fetch_ready <= ready_next;
    end
  end

  assign buffer_read    = fetch_go;
  assign buffer_address = {fetch_index, fetch_word};

  assign data_word[0] = ring[first];
  assign data_word[1] = data_slot[0] ? ring[first + 1'b1] : ring[first];

  assign underrun = (LEVEL_BITS+1)'(level) < (LEVEL_BITS+1)'(words_used);
  assign taken    = (level > LEVEL_BITS'(words_used)) ? LEVEL_BITS'(words_used) : level;
  assign put      = first + WORD_BITS'(level);

  assign level_next = level - taken + (fetch_pending ? (fetch_dbi ? LEVEL_BITS'(1) : LEVEL_BITS'(2)) : '0);

  // Room for two more words is registered from the level of the next cycle
  // and this cycle's fetch, so no level arithmetic lies in front of the fetch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      room_open <= 1'b1;
    else if (clear)
      room_open <= 1'b1;
    else
      room_open <= fetch_go ? (level_next <= LEVEL_BITS'(WORD_DEPTH - 4)) : (level_next <= LEVEL_BITS'(WORD_DEPTH - 2));
  end

  always_ff @(posedge clk) begin
    if (fetch_pending && !clear) begin
      ring[put] <= buffer_data[31:0];
      if (!fetch_dbi)
        ring[put + 1'b1] <= buffer_data[63:32];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch         <= '0;
      fetch_word    <= '0;
      fetch_pending <= 1'b0;
      fetch_dbi     <= 1'b0;
      first         <= '0;
      level         <= '0;
    end else if (clear) begin
      fetch         <= '0;
      fetch_word    <= '0;
      fetch_pending <= 1'b0;
      fetch_dbi     <= 1'b0;
      first         <= '0;
      level         <= '0;
    end else begin
      if (fetch_go) begin
        if (fetch_word == 3'd4) begin
          fetch_word <= '0;
          fetch      <= fetch_next;
        end else begin
          fetch_word <= fetch_word + 3'd1;
        end
      end
      fetch_pending <= fetch_go;
      fetch_dbi     <= fetch_go && (fetch_word == 3'd4);

      first <= first + WORD_BITS'(taken);
      level <= level_next;
    end
  end

  // synthesis translate_off
  logic [INFLIGHT_DEPTH-1:0] complete_model;

  always_comb begin
    complete_model = data_complete;
    if (completing_valid)
      complete_model[completing_index] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n && room_open != (room >= 2))
      $error("slot_calendar: registered room differs from the word level");
    if (rst_n && index_after != start_index[fetch_after[POINTER_BITS-1:0]])
      $error("slot_calendar: registered index after the fetch pointer differs from the reservation");
    if (rst_n && ready_next != complete_model[(book_valid && book_write
                                             && (advance ? (fetch_after == tail) : (fetch == tail)))
                                            ? book_index : (advance ? index_after : fetch_index)])
      $error("slot_calendar: readiness chosen by the advance differs from the readiness of the next index");
    for (int k = 0; k < 3; k++)
      if (rst_n && head_start[k] != start_slot[head_at + POINTER_BITS'(k)])
        $error("slot_calendar: registered start slot %0d after the head differs from the reservation", k);
  end
  // synthesis translate_on

endmodule

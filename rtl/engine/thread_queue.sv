// ============================================================================
// thread_queue.sv
// Pattern thread burst queue and data output
// ============================================================================

module thread_queue
  import gte_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic        claim,
  input  logic        claim_write,
  input  logic [24:0] claim_address,
  output logic        slot_free,
  output logic [1:0]  slot,

  input  logic [1:0]  word_write,
  input  logic [3:0]  word_address,
  input  logic [63:0] word_data,
  input  logic        word_last,

  output logic        req_valid,
  output burst_req_t  req,
  input  logic        req_ready,
  output logic        accept,
  output logic        data_valid,
  output eword_t      data,

  output logic        idle
);

  // --------------------------------------------------------------------------
  // Slot storage
  // --------------------------------------------------------------------------
  (* ram_style = "distributed" *)
  logic [25:0] request [4];

  // Each half has its own write enable, so a pattern word can be written
  // one link word at a time
  (* ram_style = "distributed" *)
  logic [31:0] words_low [16];
  (* ram_style = "distributed" *)
  logic [31:0] words_high [16];

  always_ff @(posedge clk) begin
    if (word_write[0])
      words_low[word_address] <= word_data[31:0];
    if (word_write[1])
      words_high[word_address] <= word_data[63:32];
  end

  always_ff @(posedge clk) begin
    if (claim)
      request[slot] <= {claim_write, claim_address};
  end

  // Configuration loads the table with zeros, so req is never unknown
  initial begin
    for (int n = 0; n < 4; n++)
      request[n] = '0;
  end

  // --------------------------------------------------------------------------
  // Pointers and counts
  // --------------------------------------------------------------------------
  // used counts slots from claim until their last word is driven, ready
  // counts finished slots not yet accepted. req_ready is registered in the
  // scheduler, so it arrives in the cycle after the request was offered and
  // is the acceptance by itself.
  logic [1:0] head, head_next;
  logic [2:0] used;
  logic [2:0] ready, ready_next;
  logic       held;
  logic       hold;
  logic       draining, draining_next;
  logic [1:0] drain_slot;
  logic [1:0] drain_word, drain_word_next;
  logic       release_slot;
  logic       release_held;

  assign slot_free    = (used != 3'd4);
  assign idle         = (used == 3'd0);
  assign accept       = req_ready;
  assign release_slot = draining && (drain_word == 2'd3);

  // A flush may fall in the cycle the scheduler accepts the head, before
  // its ready arrives. The head slot is then kept, unoffered, for one cycle,
  // and is drained if the ready comes and dropped otherwise. An offer in the
  // cycle of a ready is the request being taken, so it is not held.
  assign hold         = flush && req_valid && !req_ready;
  assign release_held = held && !req_ready;

  always_comb begin
    head_next = head + {1'b0, accept || held};
    if (flush)
      ready_next = '0;
    else
      ready_next = ready + {2'b00, word_write[1] && word_last} - {2'b00, accept && !held};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot  <= '0;
      head  <= '0;
      used  <= '0;
      ready <= '0;
      held  <= 1'b0;
    end else if (flush) begin
      slot  <= head + {1'b0, accept || held || hold};
      head  <= head_next;
      used  <= {2'b00, accept || hold || (draining && !release_slot)};
      ready <= ready_next;
      held  <= hold;
    end else begin
      slot  <= slot + {1'b0, claim};
      head  <= head_next;
      used  <= used + {2'b00, claim} - {2'b00, release_slot} - {2'b00, release_held};
      ready <= ready_next;
      held  <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Request registers
  // --------------------------------------------------------------------------
  // The offer is taken from the next values of the counts, so the
  // scheduler's pick and multiplexer start at flops. The next request is
  // offered in the cycle of the last word read, so a ready that follows it
  // meets a finished drain. The head slot is read a cycle ahead of the offer,
  // because the head moves on an acceptance and the next offer comes no
  // sooner than three cycles later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req       <= '0;
    end else begin
      req_valid <= (ready_next != 3'd0) && (!draining_next || drain_word_next == 2'd3);
      req       <= burst_req_t'(request[head]);
    end
  end

  // synthesis translate_off
  logic offered_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      offered_before <= 1'b0;
    else
      offered_before <= req_valid && !req_ready;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n && req_ready && !(offered_before || held))
      $error("thread_queue: req_ready without a request offered or held in the cycle before");
  end

  // Request registers against the counts and the head slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      if (req_valid != ((ready != 3'd0) && (!draining || release_slot)))
        $error("thread_queue: registered req_valid %b differs from the count decode", req_valid);
      if (req_valid && req != burst_req_t'(request[head]))
        $error("thread_queue: registered request differs from head slot %0d", head);
    end
  end
  // synthesis translate_on

  // --------------------------------------------------------------------------
  // Drain
  // --------------------------------------------------------------------------
  always_comb begin
    draining_next   = draining;
    drain_word_next = drain_word;
    if (accept) begin
      draining_next   = 1'b1;
      drain_word_next = 2'd1;
    end else if (draining) begin
      draining_next   = !release_slot;
      drain_word_next = drain_word + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining   <= 1'b0;
      drain_slot <= '0;
      drain_word <= '0;
    end else begin
      draining   <= draining_next;
      drain_word <= drain_word_next;
      if (accept)
        drain_slot <= head;
    end
  end

  logic [3:0] read_address;

  assign read_address = draining ? {drain_slot, drain_word} : {head, 2'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      data_valid <= 1'b0;
    else
      data_valid <= accept || draining;
  end

  // The word register has no reset of its own. It clears on the first edge
  // in which no word is driven, which reset forces, so the zero comes from
  // the flop's synchronous clear rather than from a gate on each bit.
  always_ff @(posedge clk) begin
    if (!(accept || draining))
      data <= '0;
    else
      data <= {words_high[read_address], words_low[read_address]};
  end

endmodule

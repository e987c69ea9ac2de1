// ============================================================================
// link_tx.sv
// Transmit framer, slot release and 4:1 output gearing
// ============================================================================

module link_tx
  import gte_pkg::*;
  import link_pkg::*;
#(
  parameter logic [23:0] LANE_MAP       = 24'o76543210,   // pair of logical lane l at [3l+2:3l]
  parameter bit          LANE_MSB_FIRST = 1'b1,
  parameter int          RELEASE_DELAY  = 12,             // slots from stamp to release
  parameter int          FIFO_ADDR_BITS = 4,
  parameter int          CLOCK_DELAY    = 40,             // taps, half a UI
  parameter int          DRAIN_SLOTS    = 8
) (
  // Engine side
  input  logic       clk_eng,
  input  logic       rst_eng_n,
  input  logic       push,
  input  tx_entry_t  entry,
  output logic       ready,
  output logic       tx_ready,
  input  logic       sequence_valid,
  input  logic [1:0] sequence_code,
  output logic       sequence_ready,
  output logic       sequence_done,
  output logic       underrun,

  // Transmit side
  input  logic       clk_tx,
  input  logic       rst_tx_n,
  input  logic       eclk_tx,
  input  logic       gearing_reset,
  input  slot_t      slot_count,
  input  logic       slot_ready,

  // Pins
  output logic [7:0] tx_data,
  output logic       tx_clk
);

  // --------------------------------------------------------------------------
  // Local reset
  // --------------------------------------------------------------------------
  // The transmit reset comes from one synchronizer for both sides of the
  // device. It is synchronized again here, so that its long route to the
  // far side is not on a path into this channel's logic.
  logic rst_local_n;

  reset_sync local_reset (
    .clk    (clk_tx),
    .arst_n (rst_tx_n),
    .rst_n  (rst_local_n)
  );

  // --------------------------------------------------------------------------
  // Slot-stamped crossing
  // --------------------------------------------------------------------------
  logic      fifo_full;
  logic      fifo_valid;
  tx_entry_t fifo_head;
  logic      fifo_pop;

  // Fill levels are not needed on either side
  /* verilator lint_off PINCONNECTEMPTY */
  cdc_async_fifo #(.WIDTH($bits(tx_entry_t)), .ADDR_BITS(FIFO_ADDR_BITS)) word_fifo (
    .wr_clk   (clk_eng),
    .wr_rst_n (rst_eng_n),
    .wr_en    (push & tx_ready),
    .wr_data  (entry),
    .wr_full  (fifo_full),
    .wr_level (),
    .rd_clk   (clk_tx),
    .rd_rst_n (rst_local_n),
    .rd_en    (fifo_pop),
    .rd_data  (fifo_head),
    .rd_valid (fifo_valid),
    .rd_level ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  cdc_sync2 #(.WIDTH(1), .RESET_VALUE(1'b0)) ready_crossing (
    .clk   (clk_eng),
    .rst_n (rst_eng_n),
    .d     (slot_ready),
    .q     (tx_ready)
  );

  // --------------------------------------------------------------------------
  // Queue closed for a sequence
  // --------------------------------------------------------------------------
  // No new word is taken from the request of a training or LINK sequence
  // until it is sent. The transmit side starts the sequence only once the
  // queue has drained, so no word falls due inside it.
  logic sequence_busy;
  logic done_last;

  always_ff @(posedge clk_eng or negedge rst_eng_n) begin
    if (!rst_eng_n) begin
      sequence_busy <= 1'b0;
      done_last     <= 1'b0;
    end else begin
      done_last <= sequence_done;
      if (!tx_ready || sequence_done != done_last)
        sequence_busy <= 1'b0;
      else if (sequence_valid && sequence_ready)
        sequence_busy <= 1'b1;
    end
  end

  assign ready = tx_ready & ~fifo_full & ~sequence_valid & ~sequence_busy;

  // --------------------------------------------------------------------------
  // Sequence requests and status
  // --------------------------------------------------------------------------
  logic       request_valid;
  logic [1:0] request_code;
  logic       done_toggle;
  logic       late_seen;

  cdc_handshake #(.WIDTH(2)) sequence_crossing (
    .src_clk   (clk_eng),
    .src_rst_n (rst_eng_n),
    .src_valid (sequence_valid),
    .src_data  (sequence_code),
    .src_ready (sequence_ready),
    .dst_clk   (clk_tx),
    .dst_rst_n (rst_local_n),
    .dst_valid (request_valid),
    .dst_data  (request_code)
  );

  cdc_sync2 #(.WIDTH(2), .RESET_VALUE(2'b00)) status_crossing (
    .clk   (clk_eng),
    .rst_n (rst_eng_n),
    .d     ({done_toggle, late_seen}),
    .q     ({sequence_done, underrun})
  );

  // --------------------------------------------------------------------------
  // Head entry and release timing
  // --------------------------------------------------------------------------
  // The head is copied out of the crossing memory and its due and late flags
  // are compared a cycle ahead, so the release decision starts from flops.
  // The register loads whenever it is free, valid or not, so only head_valid
  // waits on the pointer compare inside the crossing. The copy costs one slot
  // of release margin.
  logic      head_valid;
  tx_entry_t head;
  logic      due_flag;
  logic      late_flag;
  logic      head_due;
  logic      head_late;
  logic      pop;
  logic      load;
  slot_t     release_ahead;   // slot_count - RELEASE_DELAY of the next cycle
  slot_t     next_lead;
  slot_t     head_lead;

  // The shared slot counter's ready level is registered twice, so that the
  // placer can split its way from the counter, and then folded into the due
  // and late flags, which makes them its third register. It rises once after
  // the counter is aligned, well before any word can fall due.
  logic      ready_far, ready_local;

  // The next entry is also held in flops, so that neither the crossing
  // memory read nor its pointer is on the compare path. This costs one more
  // slot of release margin.
  logic      next_valid;
  tx_entry_t next_entry;

  assign fifo_pop = fifo_valid && (!next_valid || load);

  always_ff @(posedge clk_tx or negedge rst_local_n) begin
    if (!rst_local_n) begin
      next_valid <= 1'b0;
      next_entry <= '0;
    end else begin
      if (fifo_pop)
        next_entry <= fifo_head;
      if (fifo_pop)
        next_valid <= 1'b1;
      else if (load)
        next_valid <= 1'b0;
    end
  end

  assign load      = !head_valid || pop;
  assign next_lead = next_entry.stamp - release_ahead;
  assign head_lead = head.stamp - release_ahead;

  always_ff @(posedge clk_tx or negedge rst_local_n) begin
    if (!rst_local_n) begin
      head_valid    <= 1'b0;
      head          <= '0;
      due_flag      <= 1'b0;
      late_flag     <= 1'b0;
      release_ahead <= '0;
      ready_far     <= 1'b0;
      ready_local   <= 1'b0;
    end else begin
      if (load) begin
        head_valid <= next_valid;
        head       <= next_entry;
      end
      due_flag      <= ready_local && (load ? (next_lead == '0) : (head_lead == '0));
      late_flag     <= ready_local && (load ? next_lead[SLOT_BITS-1] : head_lead[SLOT_BITS-1]);
      release_ahead <= slot_count + slot_t'(2) - slot_t'(RELEASE_DELAY);
      ready_far     <= slot_ready;
      ready_local   <= ready_far;
    end
  end

  assign head_due  = head_valid && due_flag;
  assign head_late = head_valid && late_flag;

  // --------------------------------------------------------------------------
  // Training and LINK commands
  // --------------------------------------------------------------------------
  logic       training;
  logic [8:0] train_count;
  logic       start_pending;
  logic [1:0] start_code;
  logic [4:0] drain_count;
  logic       drained;
  logic       command_pending;
  logic [3:0] command_code;
  word_t      command_word;

  assign command_word = cmd_word(OP_LINK, 4'd0, 4'd0, {command_code, 10'd0});

  // --------------------------------------------------------------------------
  // Output word
  // --------------------------------------------------------------------------
  word_t out_word;
  logic  hold_valid;
  word_t hold_word;
  logic  send_command;

  assign pop          = !hold_valid && (head_due || head_late);
  assign send_command = command_pending && !training && !hold_valid && !head_due;

  // Words pushed before the queue closed reach this side within a few slots
  // of the request, so the drain waits DRAIN_SLOTS before it trusts an empty
  // queue.
  assign drained = (drain_count == 5'(DRAIN_SLOTS)) && !fifo_valid && !next_valid && !head_valid &&
                   !hold_valid;

  always_ff @(posedge clk_tx or negedge rst_local_n) begin
    if (!rst_local_n) begin
      out_word        <= IDLE_WORD;
      hold_valid      <= 1'b0;
      hold_word       <= '0;
      late_seen       <= 1'b0;
      training        <= 1'b0;
      train_count     <= '0;
      command_pending <= 1'b0;
      command_code    <= 4'd0;
      done_toggle     <= 1'b0;
      start_pending   <= 1'b0;
      start_code      <= '0;
      drain_count     <= '0;
    end else begin
      // sequence request and drain
      if (request_valid) begin
        start_pending <= 1'b1;
        start_code    <= request_code;
        drain_count   <= '0;
      end else if (start_pending && drain_count != 5'(DRAIN_SLOTS)) begin
        drain_count <= drain_count + 5'd1;
      end

      // sequence start
      if (start_pending && !request_valid && drained && !training && !command_pending) begin
        start_pending <= 1'b0;
        case (start_code)
          SEQ_TX_TRAIN: begin
            training     <= 1'b1;
            train_count  <= '0;
            command_code <= LINK_TX_TRAIN_NEXT;
            late_seen    <= 1'b0;
          end
          SEQ_RX_TRAIN_START: begin
            command_pending <= 1'b1;
            command_code    <= LINK_RX_TRAIN_START;
          end
          SEQ_RX_TRAIN_STOP: begin
            command_pending <= 1'b1;
            command_code    <= LINK_RX_TRAIN_STOP;
          end
          default: ;
        endcase
      end

      // word for the next slot
      if (hold_valid) begin
        out_word   <= hold_word;
        hold_valid <= 1'b0;
      end else if (head_due) begin
        out_word   <= head.word0;
        hold_valid <= head.two;
        hold_word  <= head.word1;
      end else if (send_command) begin
        out_word <= command_word;
      end else begin
        out_word <= IDLE_WORD;
      end

      // training overrides traffic, which is then lost and flagged late
      if (training) begin
        out_word    <= train_count[0] ? TRAIN_WORD_B : TRAIN_WORD_A;
        train_count <= train_count + 9'd1;
        if (train_count == 9'(TX_TRAIN_SLOTS - 1)) begin
          training        <= 1'b0;
          command_pending <= 1'b1;
        end
      end

      if (send_command) begin
        command_pending <= 1'b0;
        done_toggle     <= ~done_toggle;
      end

      if (head_late || (training && head_due))
        late_seen <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Lane mapping and gearing
  // --------------------------------------------------------------------------
  logic [3:0] pair_bits [NUM_LANES];   // index 0 leaves first

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    localparam int PAIR = int'(LANE_MAP[3*lane +: 3]);
    for (genvar ui = 0; ui < 4; ui++) begin : g_ui
      assign pair_bits[PAIR][ui] = LANE_MSB_FIRST ? out_word[4*lane + 3 - ui] : out_word[4*lane + ui];
    end
  end

  for (genvar pair = 0; pair < NUM_LANES; pair++) begin : g_pair
    ODDRX2F data_gearing (
      .SCLK (clk_tx),
      .ECLK (eclk_tx),
      .RST  (gearing_reset),
      .D0   (pair_bits[pair][0]),
      .D1   (pair_bits[pair][1]),
      .D2   (pair_bits[pair][2]),
      .D3   (pair_bits[pair][3]),
      .Q    (tx_data[pair])
    );
  end

  // Forwarded clock
  logic clock_pattern;

  ODDRX2F clock_gearing (
    .SCLK (clk_tx),
    .ECLK (eclk_tx),
    .RST  (gearing_reset),
    .D0   (1'b1),
    .D1   (1'b0),
    .D2   (1'b1),
    .D3   (1'b0),
    .Q    (clock_pattern)
  );

  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(CLOCK_DELAY)) clock_delay (
    .A (clock_pattern),
    .Z (tx_clk)
  );

  // synthesis translate_off
  initial begin
    for (int lane = 0; lane < NUM_LANES; lane++)
      for (int other = lane + 1; other < NUM_LANES; other++)
        assert (LANE_MAP[3*lane +: 3] != LANE_MAP[3*other +: 3])
          else $fatal(1, "link_tx %m: LANE_MAP is not a permutation");
  end
  // synthesis translate_on

endmodule

// ============================================================================
// link_rx_frame.sv
// Return frame parser and alignment-loss detector
// ============================================================================

module link_rx_frame
  import gte_pkg::*;
#(
  parameter int SYNC_IDLES    = 8,
  parameter int GAP_LIMIT     = 24,
  parameter int FAIL_LIMIT    = 4,
  parameter int FAIL_WINDOW   = 256
) (
  input  logic      clk,
  input  logic      rst_n,
  input  word_t     word,
  input  logic      enable,
  output logic      entry_valid,
  output rx_entry_t entry,
  output logic      aligned,
  output logic      lost,
  output logic [7:0] header_errors_gray
);

  typedef enum logic [1:0] {F_OFF, F_SEARCH, F_RUN, F_LOST} frame_state_t;

  frame_state_t state;
  logic [3:0]   idle_run;
  logic [4:0]   gap;

  // Frame in progress
  logic         in_frame;
  logic         dropping;
  rx_kind_t     frame_kind;
  tag_t         frame_tag;
  logic [3:0]   word_index;
  logic [3:0]   last_index;
  word_t        last_word;

  // Entries due in this slot, and the entry register
  logic         emit_read;
  logic         emit_wedc;
  logic         emit_error;
  rx_kind_t     entry_kind;
  tag_t         entry_tag;
  logic [2:0]   entry_index;
  logic         entry_last;
  word_t        entry_high;
  word_t        entry_low;

  // Ages in slots of the last FAIL_LIMIT - 1 header check failures
  logic [FAIL_LIMIT-2:0][8:0] failure_age;
  logic [7:0]                 header_errors;
  logic [7:0]                 header_errors_next;

  assign header_errors_next = header_errors + 8'd1;

  // --------------------------------------------------------------------------
  // Word classes
  // --------------------------------------------------------------------------
  logic is_idle;
  logic is_header;
  logic is_damaged;
  logic is_read;

  assign is_idle    = (word == IDLE_WORD);
  assign is_header  = hdr_word_ok(word);
  assign is_read    = (word[31:28] == KIND_HDR_READ);
  assign is_damaged = (is_read || word[31:28] == KIND_HDR_WEDC) && !is_header;

  // --------------------------------------------------------------------------
  // Parser
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= F_OFF;
      idle_run      <= '0;
      gap           <= '0;
      in_frame      <= 1'b0;
      dropping      <= 1'b0;
      frame_kind    <= RXK_READ;
      frame_tag     <= '0;
      word_index    <= '0;
      last_index    <= '0;
      emit_wedc     <= 1'b0;
      emit_error    <= 1'b0;
      failure_age   <= '1;
      header_errors      <= '0;
      header_errors_gray <= '0;
      aligned            <= 1'b0;
      lost               <= 1'b0;
    end else begin
      emit_wedc  <= 1'b0;
      emit_error <= 1'b0;

      for (int i = 0; i < FAIL_LIMIT - 1; i++)
        if (failure_age[i] != '1)
          failure_age[i] <= failure_age[i] + 9'd1;

      case (state)
        F_OFF:
          if (enable) begin
            idle_run <= '0;
            state    <= F_SEARCH;
          end

        // Training words give way to idles once the ASIC stops training
        F_SEARCH:
          if (is_idle) begin
            idle_run <= idle_run + 4'd1;
            if (idle_run == 4'(SYNC_IDLES - 1)) begin
              gap   <= '0;
              state <= F_RUN;
            end
          end else begin
            idle_run <= '0;
          end

        F_RUN:
          if (in_frame) begin
            word_index <= word_index + 4'd1;
            if (word_index == last_index)
              in_frame <= 1'b0;
            if (!dropping && frame_kind == RXK_WEDC)
              emit_wedc <= 1'b1;
          end else if (is_header || is_damaged) begin
            in_frame   <= 1'b1;
            dropping   <= is_damaged;
            if (is_read)
              frame_kind <= RXK_READ;
            else
              frame_kind <= RXK_WEDC;
            frame_tag  <= word[27 -: TAG_BITS];
            word_index <= '0;
            last_index <= is_read ? 4'(READ_FRAME_WORDS - 2) : 4'(WEDC_FRAME_WORDS - 2);
            if (is_header)
              gap <= '0;
            if (is_damaged) begin
              emit_error         <= 1'b1;
              header_errors      <= header_errors_next;
              header_errors_gray <= header_errors_next ^ (header_errors_next >> 1);
              failure_age   <= {failure_age[FAIL_LIMIT-3:0], 9'd0};
              if (failure_age[FAIL_LIMIT-2] < 9'(FAIL_WINDOW - 1))
                state <= F_LOST;
            end
          end else if (is_idle) begin
            gap <= '0;
          end else begin
            gap <= gap + 5'd1;
            if (gap == 5'(GAP_LIMIT - 1))
              state <= F_LOST;
          end

        F_LOST: ;

        default: state <= F_OFF;
      endcase

      // registered, as both cross to clk_eng
      aligned <= (state == F_RUN);
      lost    <= (state == F_LOST);
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  // A read entry leaves with its odd word. Write-EDC and error entries leave
  // one slot after their last word, a slot that no read entry can share. The
  // low half therefore always comes from the previous word, and the data
  // need a clear but no mux.
  assign emit_read = (state == F_RUN) && in_frame && !dropping && (frame_kind == RXK_READ)
                     && word_index[0];

  always_ff @(posedge clk)
    last_word <= word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_kind  <= RXK_READ;
      entry_tag   <= '0;
      entry_index <= '0;
      entry_last  <= 1'b0;
    end else begin
      entry_valid <= emit_read || emit_wedc || emit_error;
      if (emit_read)
        entry_kind <= RXK_READ;
      else if (emit_wedc)
        entry_kind <= RXK_WEDC;
      else
        entry_kind <= RXK_ERROR;
      entry_tag   <= frame_tag;
      entry_index <= emit_read ? word_index[3:1] : 3'd0;
      entry_last  <= !emit_read || (word_index == last_index);
    end
  end

  // Data are qualified by entry_valid and have no reset
  always_ff @(posedge clk) begin
    entry_high <= emit_read ? word : '0;
    entry_low  <= emit_error ? '0 : last_word;
  end

  assign entry = {entry_kind, entry_tag, entry_index, entry_last, entry_high, entry_low};

endmodule

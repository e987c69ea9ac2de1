// ============================================================================
// link_ctrl.sv
// Link recovery sequence, status and registers
// ============================================================================

module link_ctrl
  import gte_pkg::*;
  import link_pkg::*;
#(
  parameter logic [REG_ADDR_BITS-1:0] BASE          = REG_BASE_CH0 + REG_ADDR_BITS'(REG_OFS_LINK),
  parameter int                       TRAIN_DELAY   = 256,    // engine cycles, above the 2 us round trip
  parameter int                       SYNC_TIMEOUT  = 1024,
  parameter int                       CLOCK_TIMEOUT = 4096
) (
  input  logic                               clk_eng,
  input  logic                               rst_eng_n,
  input  reg_req_t                           reg_req,
  output reg_rsp_t                           reg_rsp,

  // Channel engine
  input  logic                               recover,
  output logic                               link_up,
  output logic                               clock_lost,
  output logic                               align_lost,
  output logic                               tx_underrun,

  // Transmit link
  input  logic                               tx_ready,
  output logic                               sequence_valid,
  output logic [1:0]                         sequence_code,
  input  logic                               sequence_ready,
  input  logic                               sequence_done,
  input  logic                               underrun,

  // Receive link
  output logic                               rx_hold,
  output logic                               rx_restart,
  output logic                               rx_train,
  output logic                               rx_sync,
  output logic                               override_enable,
  output logic [NUM_LANES-1:0][TAP_BITS-1:0] override_taps,
  input  logic                               clock_present,
  input  logic                               restart_busy,
  input  logic                               rx_ready,
  input  logic                               train_done,
  input  logic                               train_failed,
  input  logic [NUM_LANES-1:0][TAP_BITS-1:0] taps,
  input  logic [NUM_LANES-1:0][2:0]          offsets,
  input  logic                               rx_aligned,
  input  logic                               rx_align_lost,
  input  logic [7:0]                         header_errors
);

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------
  logic        enable;
  logic        retrain;
  logic [15:0] clock_wait;

  // --------------------------------------------------------------------------
  // Recovery sequence
  // --------------------------------------------------------------------------
  link_state_t state;
  logic [15:0] wait_count;
  logic [12:0] absent_count;
  logic        done_before;

  logic        cause_clock;
  logic        cause_align;
  logic        cause_underrun;
  logic        cause_recover;
  logic        cause_transmit;
  logic        train_failed_last;

  logic        event_align;
  logic        event_clock;
  logic        event_underrun;
  logic        event_train_fail;
  logic        event_up;

  logic        running;
  logic        drop_clock;
  logic        drop_transmit;
  logic        drop_align;
  logic        drop_underrun;
  logic        drop_request;
  logic        drop;

  // Once the receive domain is released, a lost clock or transmit domain
  // ends the attempt. Alignment, underrun and requests matter only when up.
  assign running       = (state == LS_TX_TRAIN) || (state == LS_RX_REQUEST) || (state == LS_RX_WAIT)
                         || (state == LS_RX_TRAIN) || (state == LS_RX_STOP) || (state == LS_SYNC)
                         || (state == LS_UP);
  assign drop_clock    = running && !clock_present;
  assign drop_transmit = running && !tx_ready;
  assign drop_align    = (state == LS_UP) && rx_align_lost;
  assign drop_underrun = (state == LS_UP) && underrun;
  assign drop_request  = (state != LS_HOLD) && (recover || retrain || !enable);
  assign drop          = drop_clock || drop_transmit || drop_align || drop_underrun || drop_request;

  always_ff @(posedge clk_eng or negedge rst_eng_n) begin
    if (!rst_eng_n) begin
      state             <= LS_HOLD;
      wait_count        <= '0;
      absent_count      <= '0;
      done_before       <= 1'b0;
      sequence_valid    <= 1'b0;
      sequence_code     <= '0;
      rx_hold           <= 1'b1;
      rx_restart        <= 1'b0;
      rx_train          <= 1'b0;
      rx_sync           <= 1'b0;
      link_up           <= 1'b0;
      cause_clock       <= 1'b0;
      cause_align       <= 1'b0;
      cause_underrun    <= 1'b0;
      cause_recover     <= 1'b0;
      cause_transmit    <= 1'b0;
      train_failed_last <= 1'b0;
      event_align       <= 1'b0;
      event_clock       <= 1'b0;
      event_underrun    <= 1'b0;
      event_train_fail  <= 1'b0;
      event_up          <= 1'b0;
    end else begin
      rx_restart       <= 1'b0;
      event_align      <= 1'b0;
      event_clock      <= 1'b0;
      event_underrun   <= 1'b0;
      event_train_fail <= 1'b0;
      event_up         <= 1'b0;

      // sequence request handover
      if (sequence_valid && sequence_ready)
        sequence_valid <= 1'b0;

      if (drop) begin
        if (link_up) begin
          cause_clock    <= drop_clock;
          cause_align    <= drop_align;
          cause_underrun <= drop_underrun;
          cause_recover  <= drop_request;
          cause_transmit <= drop_transmit;
          event_align    <= drop_align;
          event_underrun <= drop_underrun;
        end
        event_clock    <= drop_clock;
        state          <= LS_HOLD;
        link_up        <= 1'b0;
        rx_hold        <= 1'b1;
        rx_train       <= 1'b0;
        rx_sync        <= 1'b0;
        sequence_valid <= 1'b0;
      end else begin
        wait_count <= wait_count + 16'd1;

        case (state)
          LS_HOLD:
            if (enable) begin
              rx_restart <= 1'b1;
              state      <= LS_START_TREE;
            end

          LS_START_TREE:
            if (!restart_busy) begin
              wait_count   <= '0;
              absent_count <= '0;
              state        <= LS_WAIT_CLOCK;
            end

          // The clock must be present without a break for clock_wait cycles
          LS_WAIT_CLOCK:
            if (!clock_present) begin
              wait_count   <= '0;
              absent_count <= absent_count + 13'd1;
              if (absent_count == 13'(CLOCK_TIMEOUT - 1))
                state <= LS_HOLD;
            end else if (wait_count >= clock_wait) begin
              rx_restart <= 1'b1;
              state      <= LS_RESTART;
            end

          LS_RESTART:
            if (!restart_busy) begin
              rx_hold <= 1'b0;
              state   <= LS_RELEASE;
            end

          LS_RELEASE:
            if (rx_ready && tx_ready && clock_present) begin
              sequence_valid <= 1'b1;
              sequence_code  <= SEQ_TX_TRAIN;
              done_before    <= sequence_done;
              state          <= LS_TX_TRAIN;
            end

          LS_TX_TRAIN:
            if (!sequence_valid && sequence_done != done_before) begin
              sequence_valid <= 1'b1;
              sequence_code  <= SEQ_RX_TRAIN_START;
              done_before    <= sequence_done;
              state          <= LS_RX_REQUEST;
            end

          LS_RX_REQUEST:
            if (!sequence_valid && sequence_done != done_before) begin
              wait_count    <= '0;
              state         <= LS_RX_WAIT;
            end

          LS_RX_WAIT:
            if (wait_count == 16'(TRAIN_DELAY - 1)) begin
              rx_train <= 1'b1;
              state    <= LS_RX_TRAIN;
            end

          LS_RX_TRAIN:
            if (train_failed) begin
              train_failed_last <= 1'b1;
              event_train_fail  <= 1'b1;
              rx_hold           <= 1'b1;
              rx_train          <= 1'b0;
              state             <= LS_HOLD;
            end else if (train_done) begin
              train_failed_last <= 1'b0;
              sequence_valid    <= 1'b1;
              sequence_code     <= SEQ_RX_TRAIN_STOP;
              done_before       <= sequence_done;
              state             <= LS_RX_STOP;
            end

          LS_RX_STOP:
            if (!sequence_valid && sequence_done != done_before) begin
              rx_sync       <= 1'b1;
              wait_count    <= '0;
              state         <= LS_SYNC;
            end

          LS_SYNC:
            if (rx_aligned) begin
              link_up  <= 1'b1;
              event_up <= 1'b1;
              state    <= LS_UP;
            end else if (rx_align_lost || wait_count == 16'(SYNC_TIMEOUT - 1)) begin
              train_failed_last <= 1'b1;
              event_train_fail  <= 1'b1;
              rx_hold           <= 1'b1;
              rx_train          <= 1'b0;
              rx_sync           <= 1'b0;
              state             <= LS_HOLD;
            end

          LS_UP: ;

          default: state <= LS_HOLD;
        endcase
      end
    end
  end

  assign clock_lost  = cause_clock;
  assign align_lost  = cause_align;
  assign tx_underrun = cause_underrun;

  // --------------------------------------------------------------------------
  // Error counters
  // --------------------------------------------------------------------------
  logic [15:0] header_total;
  logic [7:0]  header_last;
  logic [15:0] align_total;
  logic [15:0] clock_total;
  logic [15:0] underrun_total;
  logic [15:0] train_fail_total;
  logic [15:0] recovery_total;

  logic        reg_write;
  logic [7:0]  reg_offset;
  logic        reg_hit;

  assign reg_hit    = reg_req.req && (reg_req.addr[REG_ADDR_BITS-1:8] == BASE[REG_ADDR_BITS-1:8]);
  assign reg_write  = reg_hit && reg_req.write;
  assign reg_offset = reg_req.addr[7:0];

  function automatic logic [15:0] bump(input logic [15:0] count, input logic step);
    return (step && count != 16'hFFFF) ? count + 16'd1 : count;
  endfunction

  always_ff @(posedge clk_eng or negedge rst_eng_n) begin
    if (!rst_eng_n) begin
      header_total     <= '0;
      header_last      <= '0;
      align_total      <= '0;
      clock_total      <= '0;
      underrun_total   <= '0;
      train_fail_total <= '0;
      recovery_total   <= '0;
    end else begin
      // The receive count restarts with its domain, which only rx_hold resets
      header_last <= header_errors;
      if (!rx_hold && rx_ready)
        header_total <= (16'hFFFF - header_total < 16'(8'(header_errors - header_last)))
                        ? 16'hFFFF : header_total + 16'(8'(header_errors - header_last));

      align_total      <= bump(align_total, event_align);
      clock_total      <= bump(clock_total, event_clock);
      underrun_total   <= bump(underrun_total, event_underrun);
      train_fail_total <= bump(train_fail_total, event_train_fail);
      recovery_total   <= bump(recovery_total, event_up);

      if (reg_write)
        case (reg_offset)
          LINK_HEADER_ERRORS:  header_total     <= '0;
          LINK_ALIGN_LOSSES:   align_total      <= '0;
          LINK_CLOCK_LOSSES:   clock_total      <= '0;
          LINK_UNDERRUNS:      underrun_total   <= '0;
          LINK_TRAIN_FAILURES: train_fail_total <= '0;
          LINK_RECOVERIES:     recovery_total   <= '0;
          default: ;
        endcase
    end
  end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------
  logic [31:0] status_word;
  logic [31:0] read_data;

  assign status_word = {12'd0, state, 4'd0,
                        cause_transmit, train_failed_last, cause_recover, cause_underrun,
                        cause_align, cause_clock, rx_aligned, train_done,
                        tx_ready, rx_ready, clock_present, link_up};

  always_comb begin
    read_data = '0;
    case (reg_offset)
      LINK_STATUS:         read_data = status_word;
      LINK_CONTROL:        read_data = {29'd0, override_enable, 1'b0, enable};
      LINK_CLOCK_WAIT:     read_data = {16'd0, clock_wait};
      LINK_TAPS_LOW:       read_data = {1'b0, taps[3], 1'b0, taps[2], 1'b0, taps[1], 1'b0, taps[0]};
      LINK_TAPS_HIGH:      read_data = {1'b0, taps[7], 1'b0, taps[6], 1'b0, taps[5], 1'b0, taps[4]};
      LINK_OVERRIDE_LOW:   read_data = {1'b0, override_taps[3], 1'b0, override_taps[2],
                                        1'b0, override_taps[1], 1'b0, override_taps[0]};
      LINK_OVERRIDE_HIGH:  read_data = {1'b0, override_taps[7], 1'b0, override_taps[6],
                                        1'b0, override_taps[5], 1'b0, override_taps[4]};
      LINK_OFFSETS:        for (int p = 0; p < NUM_LANES; p++) read_data[4*p +: 3] = offsets[p];
      LINK_HEADER_ERRORS:  read_data = {16'd0, header_total};
      LINK_ALIGN_LOSSES:   read_data = {16'd0, align_total};
      LINK_CLOCK_LOSSES:   read_data = {16'd0, clock_total};
      LINK_UNDERRUNS:      read_data = {16'd0, underrun_total};
      LINK_TRAIN_FAILURES: read_data = {16'd0, train_fail_total};
      LINK_RECOVERIES:     read_data = {16'd0, recovery_total};
      default: ;
    endcase
  end

  always_ff @(posedge clk_eng or negedge rst_eng_n) begin
    if (!rst_eng_n) begin
      enable          <= 1'b1;
      retrain         <= 1'b0;
      override_enable <= 1'b0;
      override_taps   <= '0;
      clock_wait      <= CLOCK_WAIT_DEFAULT;
      reg_rsp         <= '0;
    end else begin
      retrain     <= 1'b0;
      reg_rsp.ack <= reg_hit;
      reg_rsp.rdata <= (reg_hit && !reg_req.write) ? read_data : 32'd0;

      if (reg_write)
        case (reg_offset)
          LINK_CONTROL: begin
            enable          <= reg_req.wdata[0];
            retrain         <= reg_req.wdata[1];
            override_enable <= reg_req.wdata[2];
          end
          LINK_CLOCK_WAIT:    clock_wait <= reg_req.wdata[15:0];
          LINK_OVERRIDE_LOW:  {override_taps[3], override_taps[2], override_taps[1], override_taps[0]}
                                <= {reg_req.wdata[30:24], reg_req.wdata[22:16], reg_req.wdata[14:8],
                                    reg_req.wdata[6:0]};
          LINK_OVERRIDE_HIGH: {override_taps[7], override_taps[6], override_taps[5], override_taps[4]}
                                <= {reg_req.wdata[30:24], reg_req.wdata[22:16], reg_req.wdata[14:8],
                                    reg_req.wdata[6:0]};
          default: ;
        endcase
    end
  end

endmodule

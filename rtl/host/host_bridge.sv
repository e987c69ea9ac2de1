// ============================================================================
// host_bridge.sv
// USB FIFO bridge and host command protocol
// ============================================================================

module host_bridge
  import gte_pkg::*;
  import host_pkg::*;
#(
  parameter int RESET_HOLD_CYCLES    = 4096,
  parameter int REPLY_TIMEOUT_CYCLES = 255
) (
  input  logic           clk_usb,
  input  logic           rst_usb_n,

  // USB FIFO pins
  inout  wire  [7:0]     usb_d,
  input  logic           usb_rxf_n,
  input  logic           usb_txe_n,
  output logic           usb_rd_n,
  output logic           usb_wr_n,
  output logic           usb_oe_n,
  output logic           usb_siwu_n,

  // Reset requests {sdr, tx, eng}
  output logic [2:0]     rst_req,

  // Register path, clk_eng side
  input  logic           clk_eng,
  input  logic           rst_eng_n,
  output logic           eng_request_valid,
  output host_request_t  eng_request,
  input  logic           eng_response_valid,
  input  host_response_t eng_response,
  output logic           eng_response_ready,

  // Fail log read path
  input  logic           log_ready,
  output logic           log_request_valid,
  output logic [15:0]    log_request_count,
  input  logic           log_request_ready,
  input  logic           log_grant_valid,
  input  logic [15:0]    log_grant_count,
  input  logic           log_word_valid,
  input  logic [31:0]    log_word,
  output logic           log_word_take,
  output logic           log_taken_valid,
  output logic           log_taken_channel,
  input  logic           log_taken_ready
);

  localparam int RX_DEPTH = 16;
  localparam int TX_DEPTH = 16;

  // ==========================================================================
  // Register path crossings
  // ==========================================================================
  host_request_t  request;
  logic           request_send;
  logic           request_ready;
  host_response_t response;
  logic           response_valid;

  cdc_handshake #(.WIDTH($bits(host_request_t))) request_crossing (
    .src_clk   (clk_usb),
    .src_rst_n (rst_usb_n),
    .src_valid (request_send),
    .src_data  (request),
    .src_ready (request_ready),
    .dst_clk   (clk_eng),
    .dst_rst_n (rst_eng_n),
    .dst_valid (eng_request_valid),
    .dst_data  (eng_request)
  );

  cdc_handshake #(.WIDTH($bits(host_response_t))) response_crossing (
    .src_clk   (clk_eng),
    .src_rst_n (rst_eng_n),
    .src_valid (eng_response_valid),
    .src_data  (eng_response),
    .src_ready (eng_response_ready),
    .dst_clk   (clk_usb),
    .dst_rst_n (rst_usb_n),
    .dst_valid (response_valid),
    .dst_data  (response)
  );

  // ==========================================================================
  // Pad registers
  // ==========================================================================
  // Every pin goes through an I/O-cell flip-flop without reset, so that the
  // FIFO timing does not depend on fabric routing. Strobes and the data
  // release power up high through the preset variant.
  logic [7:0] d_out_next;
  logic       release_next;
  logic       oe_n_next;
  logic       rd_n_next;
  logic       wr_n_next;
  logic       siwu_n_next;
  logic [7:0] d_out_pad;
  logic [7:0] release_pad;
  logic [7:0] d_in_q;
  logic       rxf_n_q;
  logic       txe_n_q;

  // The pad buffer is instantiated so that the release flop drives its
  // tristate input directly and packs into the I/O register. The release and
  // strobe flops take their idle level during reset through their data
  // input, so the part sees no strobe before the bridge's state is known.
  logic [7:0] d_in_pad;

  for (genvar i = 0; i < 8; i++) begin : g_data_pad
    OFS1P3DX data_out     (.SCLK(clk_usb), .SP(1'b1), .CD(1'b0), .D(d_out_next[i]), .Q(d_out_pad[i]));
    OFS1P3BX data_release (.SCLK(clk_usb), .SP(1'b1), .PD(1'b0), .D(release_next | !rst_usb_n),  .Q(release_pad[i]));
    IFS1P3DX data_in      (.SCLK(clk_usb), .SP(1'b1), .CD(1'b0), .D(d_in_pad[i]),   .Q(d_in_q[i]));
    BB       data_buffer  (.I(d_out_pad[i]), .T(release_pad[i]), .O(d_in_pad[i]), .B(usb_d[i]));
  end

  OFS1P3BX oe_pad   (.SCLK(clk_usb), .SP(1'b1), .PD(1'b0), .D(oe_n_next | !rst_usb_n),   .Q(usb_oe_n));
  OFS1P3BX rd_pad   (.SCLK(clk_usb), .SP(1'b1), .PD(1'b0), .D(rd_n_next | !rst_usb_n),   .Q(usb_rd_n));
  OFS1P3BX wr_pad   (.SCLK(clk_usb), .SP(1'b1), .PD(1'b0), .D(wr_n_next | !rst_usb_n),   .Q(usb_wr_n));
  OFS1P3BX siwu_pad (.SCLK(clk_usb), .SP(1'b1), .PD(1'b0), .D(siwu_n_next | !rst_usb_n), .Q(usb_siwu_n));
  IFS1P3BX rxf_pad  (.SCLK(clk_usb), .SP(1'b1), .PD(1'b0), .D(usb_rxf_n),   .Q(rxf_n_q));
  IFS1P3BX txe_pad  (.SCLK(clk_usb), .SP(1'b1), .PD(1'b0), .D(usb_txe_n),   .Q(txe_n_q));

  // ==========================================================================
  // Receive byte queue
  // ==========================================================================
  logic [7:0] rx_queue [RX_DEPTH];
  logic [4:0] rx_write_ptr;
  logic [4:0] rx_read_ptr;
  logic [4:0] rx_count;
  logic       rx_push;
  logic       rx_pop;
  logic [7:0] rx_byte;
  logic       rx_available;

  assign rx_count     = rx_write_ptr - rx_read_ptr;
  assign rx_available = rx_count != 0;
  assign rx_byte      = rx_queue[rx_read_ptr[3:0]];

  always_ff @(posedge clk_usb) begin
    if (rx_push) rx_queue[rx_write_ptr[3:0]] <= d_in_q;
  end

  always_ff @(posedge clk_usb or negedge rst_usb_n) begin
    if (!rst_usb_n) begin
      rx_write_ptr <= '0;
      rx_read_ptr  <= '0;
    end else begin
      if (rx_push) rx_write_ptr <= rx_write_ptr + 5'd1;
      if (rx_pop)  rx_read_ptr  <= rx_read_ptr + 5'd1;
    end
  end

  // ==========================================================================
  // Transmit byte queue
  // ==========================================================================
  // A byte leaves the queue only when the FIFO has been seen to take it. The
  // send pointer runs ahead and rewinds to the done pointer on a refusal.
  typedef struct packed {
    logic       epoch;
    logic       end_record;
    logic       channel;
    logic       end_reply;
    logic [7:0] data;
  } tx_entry_t;

  logic [$bits(tx_entry_t)-1:0] tx_queue [TX_DEPTH];
  logic [4:0] tx_write_ptr;
  logic [4:0] tx_send_ptr;
  logic [4:0] tx_done_ptr;
  logic       tx_push;
  tx_entry_t  tx_push_entry;
  logic       tx_space;
  logic       tx_unsent;
  logic [7:0] tx_send_data;
  logic       done_epoch;
  logic       done_end_record;
  logic       done_channel;
  logic       done_end_reply;

  assign tx_space      = (tx_write_ptr - tx_done_ptr) < 5'(TX_DEPTH);
  assign tx_unsent     = tx_send_ptr != tx_write_ptr;
  assign tx_send_data  = tx_queue[tx_send_ptr[3:0]][7:0];
  assign {done_epoch, done_end_record, done_channel, done_end_reply} = tx_queue[tx_done_ptr[3:0]][11:8];

  always_ff @(posedge clk_usb) begin
    if (tx_push) tx_queue[tx_write_ptr[3:0]] <= tx_push_entry;
  end

  // ==========================================================================
  // Bus sequencer
  // ==========================================================================
  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_WRITE,
    BUS_READ_ENABLE,
    BUS_READ
  } bus_state_t;

  bus_state_t bus_state;
  bus_state_t bus_state_next;
  logic       rd_active;
  logic       wr_active;
  logic       rd_was_low;
  logic       wr_was_low;
  logic [4:0] wr_index;
  logic [4:0] wr_index_was;
  logic       launch;
  logic       accept;
  logic       refuse;
  logic       want_read;
  logic       siwu_pending;
  logic       order_error;

  assign accept    = wr_was_low && !txe_n_q;
  assign refuse    = wr_was_low && txe_n_q;
  assign want_read = !rxf_n_q && (rx_count <= 5'(RX_DEPTH - 4));
  assign rx_push   = rd_was_low && !rxf_n_q;

  always_comb begin
    bus_state_next = bus_state;
    case (bus_state)
      BUS_IDLE:
        if (tx_unsent && !txe_n_q) bus_state_next = BUS_WRITE;
        else if (want_read)        bus_state_next = BUS_READ_ENABLE;
      BUS_WRITE:
        if (tx_done_ptr == tx_write_ptr && !wr_active) bus_state_next = BUS_IDLE;
      BUS_READ_ENABLE:
        if (want_read) bus_state_next = BUS_READ;
        else           bus_state_next = BUS_IDLE;
      BUS_READ:
        if ((tx_unsent && !txe_n_q) || !want_read) bus_state_next = BUS_IDLE;
      default:
        bus_state_next = BUS_IDLE;
    endcase
  end

  assign launch       = (bus_state_next == BUS_WRITE) && tx_unsent && !txe_n_q && !refuse;
  assign d_out_next   = tx_send_data;
  assign release_next = bus_state_next != BUS_WRITE;
  assign wr_n_next    = !launch;
  assign oe_n_next    = !((bus_state_next == BUS_READ_ENABLE) || (bus_state_next == BUS_READ));
  assign rd_n_next    = bus_state_next != BUS_READ;
  assign siwu_n_next  = !(siwu_pending && !launch);

  always_ff @(posedge clk_usb or negedge rst_usb_n) begin
    if (!rst_usb_n) begin
      bus_state    <= BUS_IDLE;
      rd_active    <= 1'b0;
      wr_active    <= 1'b0;
      rd_was_low   <= 1'b0;
      wr_was_low   <= 1'b0;
      wr_index     <= '0;
      wr_index_was <= '0;
      tx_send_ptr  <= '0;
      tx_done_ptr  <= '0;
      siwu_pending <= 1'b0;
      order_error  <= 1'b0;
    end else begin
      bus_state    <= bus_state_next;
      rd_active    <= !rd_n_next;
      wr_active    <= launch;
      rd_was_low   <= rd_active;
      wr_was_low   <= wr_active;
      wr_index     <= tx_send_ptr;
      wr_index_was <= wr_index;

      if (refuse)      tx_send_ptr <= tx_done_ptr;
      else if (launch) tx_send_ptr <= tx_send_ptr + 5'd1;

      if (accept) begin
        tx_done_ptr <= tx_done_ptr + 5'd1;
        if (wr_index_was != tx_done_ptr) order_error <= 1'b1;
      end

      if (accept && done_end_reply) siwu_pending <= 1'b1;
      else if (!launch)                      siwu_pending <= 1'b0;
    end
  end

  // ==========================================================================
  // Record taken events
  // ==========================================================================
  // A record counts as taken once the FIFO has accepted its last byte. The
  // epoch changes each time the log goes down, so that a last byte queued
  // before a clk_sdr reset and accepted after it reports nothing to the new log.
  logic [NUM_CHANNELS-1:0][3:0] taken_pending;
  logic                         log_epoch;
  logic                         log_ready_last;

  assign log_taken_valid   = taken_pending[0] != '0 || taken_pending[1] != '0;
  assign log_taken_channel = taken_pending[0] == '0;

  always_ff @(posedge clk_usb or negedge rst_usb_n) begin
    if (!rst_usb_n) begin
      log_epoch      <= 1'b0;
      log_ready_last <= 1'b0;
    end else begin
      log_ready_last <= log_ready;
      if (log_ready_last && !log_ready) log_epoch <= !log_epoch;
    end
  end

  always_ff @(posedge clk_usb or negedge rst_usb_n) begin
    if (!rst_usb_n) begin
      taken_pending <= '0;
    end else if (!log_ready) begin
      taken_pending <= '0;
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        logic add;
        logic remove;
        add    = accept && done_end_record && (done_epoch == log_epoch) && (done_channel == c[0]);
        remove = log_taken_valid && log_taken_ready && (log_taken_channel == c[0]);
        if (add && !remove)      taken_pending[c] <= taken_pending[c] + 4'd1;
        else if (remove && !add) taken_pending[c] <= taken_pending[c] - 4'd1;
      end
    end
  end

  // ==========================================================================
  // Command executor
  // ==========================================================================
  typedef enum logic [3:0] {
    EXEC_COMMAND,
    EXEC_ARGUMENT,
    EXEC_DISPATCH,
    EXEC_REG_SEND,
    EXEC_REG_WAIT,
    EXEC_LOG_SEND,
    EXEC_LOG_GRANT,
    EXEC_REPLY,
    EXEC_LOG_RECORD,
    EXEC_RESET
  } exec_state_t;

  exec_state_t     exec_state;
  logic [7:0]      command;
  logic [2:0]      argument_index;
  logic [2:0]      argument_count;
  logic [2:0]      arguments_needed;
  logic [6:0][7:0] arguments;
  logic [1:0]      tag;
  logic [7:0]      timer;
  logic [5:0][7:0] reply;
  logic [2:0]      reply_length;
  logic [2:0]      reply_index;
  logic            stream_after_reply;
  logic [15:0]     records_left;
  logic            grant_load;
  logic            log_lost;
  logic            log_down;
  logic [5:0]      send_index;
  logic            send_buffer;
  logic            send_zeros;
  logic            record_zero;
  logic            record_push;
  logic [7:0]      record_byte;
  logic [1:0]      buffer_full;
  logic [1:0]      buffer_channel;
  logic [15:0]     hold_count;
  logic [7:0]      bad_commands;
  logic [7:0]      reply_timeouts;
  logic            timer_expired;

  assign timer_expired = timer == 8'(REPLY_TIMEOUT_CYCLES);

  always_comb begin
    case (rx_byte)
      CMD_REG_WRITE: argument_count = 3'd7;
      CMD_REG_READ:  argument_count = 3'd3;
      CMD_LOG_READ:  argument_count = 3'd2;
      CMD_RESET:     argument_count = 3'd1;
      default:       argument_count = 3'd0;
    endcase
  end

  assign request.tag   = tag;
  assign request.write = command == CMD_REG_WRITE;
  assign request.addr  = {arguments[2][3:0], arguments[1], arguments[0]};
  assign request.wdata = {arguments[6], arguments[5], arguments[4], arguments[3]};
  assign request_send  = (exec_state == EXEC_REG_SEND) && request_ready;

  assign log_request_count = {arguments[1], arguments[0]};
  assign log_request_valid = (exec_state == EXEC_LOG_SEND) && log_ready;

  assign rx_pop = rx_available && (exec_state == EXEC_COMMAND || exec_state == EXEC_ARGUMENT);

  // Once the log has gone down in a reply, the record whose bytes have
  // started is finished from its buffer and every later one is sent as zeros,
  // because the reply length is already on its way to the host.
  assign grant_load  = (exec_state == EXEC_LOG_GRANT) && log_grant_valid;
  assign log_down    = log_lost || !log_ready;
  assign record_zero = (send_index == 6'd0) ? log_down : send_zeros;
  assign record_push = (exec_state == EXEC_LOG_RECORD) && tx_space &&
                       (record_zero || buffer_full[send_buffer]);

  always_comb begin
    tx_push             = 1'b0;
    tx_push_entry       = '0;
    tx_push_entry.epoch = log_epoch;
    if (exec_state == EXEC_REPLY && tx_space) begin
      tx_push                 = 1'b1;
      tx_push_entry.data      = reply[reply_index];
      tx_push_entry.end_reply = (reply_index == reply_length - 3'd1) && !stream_after_reply;
    end else if (record_push) begin
      tx_push                  = 1'b1;
      tx_push_entry.data       = record_zero ? 8'h00 : record_byte;
      tx_push_entry.channel    = buffer_channel[send_buffer];
      tx_push_entry.end_record = (send_index == 6'd63) && !record_zero && !log_down;
      tx_push_entry.end_reply  = (send_index == 6'd63) && (records_left == 16'd1);
    end
  end

  always_ff @(posedge clk_usb or negedge rst_usb_n) begin
    if (!rst_usb_n) begin
      exec_state         <= EXEC_COMMAND;
      command            <= CMD_NOP;
      argument_index     <= '0;
      arguments_needed   <= '0;
      arguments          <= '0;
      tag                <= '0;
      timer              <= '0;
      reply              <= '0;
      reply_length       <= '0;
      reply_index        <= '0;
      stream_after_reply <= 1'b0;
      records_left       <= '0;
      log_lost           <= 1'b0;
      send_index         <= '0;
      send_buffer        <= 1'b0;
      send_zeros         <= 1'b0;
      hold_count         <= '0;
      rst_req            <= '0;
      bad_commands       <= '0;
      reply_timeouts     <= '0;
      tx_write_ptr       <= '0;
    end else begin
      if (tx_push) tx_write_ptr <= tx_write_ptr + 5'd1;

      if (!timer_expired) timer <= timer + 8'd1;

      if (grant_load)      log_lost <= 1'b0;
      else if (!log_ready) log_lost <= 1'b1;

      case (exec_state)

        // Command byte
        EXEC_COMMAND:
          if (rx_available && rx_byte != CMD_NOP) begin
            command          <= rx_byte;
            argument_index   <= '0;
            arguments_needed <= argument_count;
            if (argument_count == 3'd0) exec_state <= EXEC_DISPATCH;
            else                        exec_state <= EXEC_ARGUMENT;
          end

        // Argument bytes
        EXEC_ARGUMENT:
          if (rx_available) begin
            arguments[argument_index] <= rx_byte;
            argument_index            <= argument_index + 3'd1;
            if (argument_index == arguments_needed - 3'd1) exec_state <= EXEC_DISPATCH;
          end

        EXEC_DISPATCH: begin
          timer              <= '0;
          reply_index        <= '0;
          stream_after_reply <= 1'b0;
          reply[0]           <= command | REPLY_FLAG;
          reply[1]           <= STATUS_OK;
          case (command)
            CMD_REG_WRITE, CMD_REG_READ:
              exec_state <= EXEC_REG_SEND;
            CMD_LOG_READ:
              exec_state <= EXEC_LOG_SEND;
            CMD_RESET: begin
              rst_req    <= arguments[0][2:0];
              hold_count <= 16'(RESET_HOLD_CYCLES - 1);
              exec_state <= EXEC_RESET;
            end
            CMD_STATUS: begin
              reply[2]     <= {5'd0, order_error, log_ready, request_ready};
              reply[3]     <= bad_commands;
              reply[4]     <= reply_timeouts;
              reply[5]     <= PROTOCOL_VERSION;
              reply_length <= 3'd6;
              exec_state   <= EXEC_REPLY;
            end
            default: begin
              reply[0]     <= REPLY_UNKNOWN;
              reply[1]     <= STATUS_BAD_COMMAND;
              reply_length <= 3'd2;
              exec_state   <= EXEC_REPLY;
              if (bad_commands != 8'hFF) bad_commands <= bad_commands + 8'd1;
            end
          endcase
        end

        // Register access
        EXEC_REG_SEND:
          if (request_ready) begin
            timer      <= '0;
            exec_state <= EXEC_REG_WAIT;
          end else if (timer_expired) begin
            reply[1]     <= STATUS_ENGINE_DOWN;
            reply[5:2]   <= '0;
            reply_length <= (command == CMD_REG_READ) ? 3'd6 : 3'd2;
            exec_state   <= EXEC_REPLY;
            if (reply_timeouts != 8'hFF) reply_timeouts <= reply_timeouts + 8'd1;
          end

        EXEC_REG_WAIT:
          if (response_valid && response.tag == tag) begin
            tag          <= tag + 2'd1;
            reply[1]     <= response.timeout ? STATUS_REG_TIMEOUT : STATUS_OK;
            reply[5:2]   <= response.rdata;
            reply_length <= (command == CMD_REG_READ) ? 3'd6 : 3'd2;
            exec_state   <= EXEC_REPLY;
          end else if (timer_expired) begin
            tag          <= tag + 2'd1;
            reply[1]     <= STATUS_ENGINE_DOWN;
            reply[5:2]   <= '0;
            reply_length <= (command == CMD_REG_READ) ? 3'd6 : 3'd2;
            exec_state   <= EXEC_REPLY;
            if (reply_timeouts != 8'hFF) reply_timeouts <= reply_timeouts + 8'd1;
          end

        // Log read
        EXEC_LOG_SEND:
          if (!log_ready) begin
            reply[1]     <= STATUS_LOG_DOWN;
            reply[3:2]   <= '0;
            reply_length <= 3'd4;
            exec_state   <= EXEC_REPLY;
          end else if (log_request_ready) begin
            timer      <= '0;
            exec_state <= EXEC_LOG_GRANT;
          end

        EXEC_LOG_GRANT:
          if (log_grant_valid) begin
            reply[3:2]         <= log_grant_count;
            reply_length       <= 3'd4;
            records_left       <= log_grant_count;
            stream_after_reply <= log_grant_count != '0;
            send_index         <= '0;
            send_buffer        <= 1'b0;
            exec_state         <= EXEC_REPLY;
          end else if (!log_ready || timer_expired) begin
            reply[1]     <= STATUS_LOG_DOWN;
            reply[3:2]   <= '0;
            reply_length <= 3'd4;
            exec_state   <= EXEC_REPLY;
          end

        EXEC_REPLY:
          if (tx_space) begin
            reply_index <= reply_index + 3'd1;
            if (reply_index == reply_length - 3'd1) begin
              if (stream_after_reply) exec_state <= EXEC_LOG_RECORD;
              else                    exec_state <= EXEC_COMMAND;
            end
          end

        // Record bytes
        EXEC_LOG_RECORD:
          if (record_push) begin
            send_index <= send_index + 6'd1;
            if (send_index == 6'd0) send_zeros <= log_down;
            if (send_index == 6'd63) begin
              records_left <= records_left - 16'd1;
              if (!record_zero)          send_buffer <= !send_buffer;
              if (records_left == 16'd1) exec_state  <= EXEC_COMMAND;
            end
          end

        // Reset request
        EXEC_RESET:
          if (hold_count == '0) begin
            rst_req      <= '0;
            reply_length <= 3'd2;
            exec_state   <= EXEC_REPLY;
          end else begin
            hold_count <= hold_count - 16'd1;
          end

        default:
          exec_state <= EXEC_COMMAND;
      endcase
    end
  end

  // ==========================================================================
  // Record buffers
  // ==========================================================================
  // Two records of LUT RAM. One is filled from the log stream while the other
  // is sent, and a record is sent only once all 16 of its words are held, so
  // a clk_sdr reset can never leave the host a record cut short.
  logic [31:0] record_buffer [32];
  logic [15:0] records_to_fetch;
  logic        fill_buffer;
  logic [3:0]  fill_word;
  logic        fill;
  logic [31:0] send_word;

  assign fill          = (records_to_fetch != '0) && !log_down && !buffer_full[fill_buffer] && log_word_valid;
  assign log_word_take = fill;
  assign send_word     = record_buffer[{send_buffer, send_index[5:2]}];
  assign record_byte   = send_word[8*send_index[1:0] +: 8];

  always_ff @(posedge clk_usb) begin
    if (fill) record_buffer[{fill_buffer, fill_word}] <= log_word;
  end

  always_ff @(posedge clk_usb or negedge rst_usb_n) begin
    if (!rst_usb_n) begin
      records_to_fetch <= '0;
      fill_buffer      <= 1'b0;
      fill_word        <= '0;
      buffer_full      <= '0;
      buffer_channel   <= '0;
    end else if (grant_load) begin
      records_to_fetch <= log_grant_count;
      fill_buffer      <= 1'b0;
      fill_word        <= '0;
      buffer_full      <= '0;
    end else begin
      if (fill) begin
        fill_word <= fill_word + 4'd1;
        if (fill_word == 4'd0) buffer_channel[fill_buffer] <= log_word[23];
        if (fill_word == 4'd15) begin
          buffer_full[fill_buffer] <= 1'b1;
          fill_buffer              <= !fill_buffer;
          records_to_fetch         <= records_to_fetch - 16'd1;
        end
      end

      // The buffer being sent is never the one being filled
      if (record_push && send_index == 6'd63 && !record_zero) buffer_full[send_buffer] <= 1'b0;
    end
  end

endmodule

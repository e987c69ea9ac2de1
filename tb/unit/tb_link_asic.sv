`timescale 1ns / 1ps
// ============================================================================
// tb_link_asic.sv
// ASIC-side link echo for the link loopback test
// ============================================================================

module tb_link_asic
  import gte_pkg::*;
#(
  parameter logic [23:0] TX_LANE_MAP       = 24'o76543210,   // mirrors link_tx
  parameter bit          TX_LANE_MSB_FIRST = 1'b1,
  parameter logic [23:0] RX_LANE_MAP       = 24'o76543210,   // mirrors link_rx
  parameter bit          RX_LANE_MSB_FIRST = 1'b1,
  parameter int          SKEW_SEED         = 0,
  parameter real         CLOCK_DELAY_NS    = 1.0             // forwarded clock behind the data
) (
  input  logic [7:0] tx_data,
  input  logic       tx_clk,
  output logic [7:0] rx_data,
  output logic       rx_clk
);

  // --------------------------------------------------------------------------
  // Knobs and records, driven and read by the test
  // --------------------------------------------------------------------------
  real       ppm            = 0.0;     // return clock period error, positive is slow
  bit        stopped        = 1'b0;
  bit        echo_enable    = 1'b0;
  int        slip_request   = 0;       // extra UIs to insert on every pair
  int        corrupt_next   = 0;       // headers to send with a bad check byte
  int        tx_train_seen  = 0;

  word_t     received_word [$];
  realtime   received_time [$];
  rx_entry_t expected_entry [$];

  // --------------------------------------------------------------------------
  // Transmit link receiver
  // --------------------------------------------------------------------------
  function automatic logic [3:0] nibble_ui(input logic [3:0] nibble, input bit msb_first);
    logic [3:0] ui;
    for (int k = 0; k < 4; k++)
      ui[k] = msb_first ? nibble[3 - k] : nibble[k];
    return ui;
  endfunction

  localparam logic [3:0] TX_A_UI = nibble_ui(TRAIN_WORD_A[3:0], TX_LANE_MSB_FIRST);
  localparam logic [3:0] TX_B_UI = nibble_ui(TRAIN_WORD_B[3:0], TX_LANE_MSB_FIRST);

  logic [7:0] pair_history [8];   // bit 0 is the newest UI
  realtime    ui_time [4];
  int         ui_index = -1;
  bit         locked = 1'b0;
  bit         rx_training = 1'b0;

  initial for (int p = 0; p < 8; p++) pair_history[p] = '0;

  always @(tx_clk) begin
    bit trained;
    for (int p = 0; p < 8; p++)
      pair_history[p] = {pair_history[p][6:0], tx_data[p]};

    // A training word pair ends on this UI when every pair shows A then B
    trained = 1'b1;
    for (int p = 0; p < 8; p++)
      if (pair_history[p] != {TX_A_UI[0], TX_A_UI[1], TX_A_UI[2], TX_A_UI[3],
                              TX_B_UI[0], TX_B_UI[1], TX_B_UI[2], TX_B_UI[3]})
        trained = 1'b0;

    if (trained) begin
      locked   = 1'b1;
      ui_index = 3;
    end else if (locked) begin
      ui_index = (ui_index + 1) % 4;
      ui_time[ui_index] = $realtime - CLOCK_DELAY_NS;
      if (ui_index == 3)
        take_word(assemble());
    end
  end

  function automatic word_t assemble();
    word_t word;
    for (int lane = 0; lane < 8; lane++) begin
      int pair = int'(TX_LANE_MAP[3*lane +: 3]);
      for (int k = 0; k < 4; k++) begin
        logic bit_value = pair_history[pair][3 - k];
        if (TX_LANE_MSB_FIRST)
          word[4*lane + 3 - k] = bit_value;
        else
          word[4*lane + k] = bit_value;
      end
    end
    return word;
  endfunction

  task automatic take_word(input word_t word);
    if (word == IDLE_WORD || word == TRAIN_WORD_A || word == TRAIN_WORD_B)
      return;
    if (cmd_word_ok(word) && word[27:24] == OP_LINK) begin
      case (word[15:12])
        LINK_RX_TRAIN_START: fork begin #300; rx_training = 1'b1; end join_none
        LINK_RX_TRAIN_STOP:  fork begin #300; rx_training = 1'b0; end join_none
        LINK_TX_TRAIN_NEXT:  tx_train_seen++;
        default: ;
      endcase
      return;
    end
    received_word.push_back(word);
    received_time.push_back(ui_time[0]);
    if (echo_enable)
      echo.push_back(word);
  endtask

  // --------------------------------------------------------------------------
  // Return link transmitter
  // --------------------------------------------------------------------------
  word_t  echo [$];
  word_t  outgoing [$];
  tag_t   next_tag = '0;
  int     idles_since_stop = 0;

  function automatic word_t random_word();
    return $urandom;
  endfunction

  task automatic build_frame();
    word_t header;
    word_t data [10];
    bit    read_frame = (echo.size() >= 8);
    bit    damaged    = (corrupt_next > 0);
    int    count      = read_frame ? 10 : 1;

    // echoed words carry the data, DBI and EDC are random
    for (int i = 0; i < count; i++)
      data[i] = (i < 8) ? echo.pop_front() : random_word();
    header = hdr_word(read_frame ? KIND_HDR_READ : KIND_HDR_WEDC, next_tag, 13'($urandom));
    if (damaged) begin
      header[3] = ~header[3];
      corrupt_next--;
      expected_entry.push_back('{kind: RXK_ERROR, tag: next_tag, index: 3'd0, last: 1'b1,
                                 data: '0});
    end else if (read_frame) begin
      for (int e = 0; e < 5; e++)
        expected_entry.push_back('{kind: RXK_READ, tag: next_tag, index: 3'(e), last: (e == 4),
                                   data: {data[2*e + 1], data[2*e]}});
    end else begin
      expected_entry.push_back('{kind: RXK_WEDC, tag: next_tag, index: 3'd0, last: 1'b1,
                                 data: {32'd0, data[0]}});
    end
    next_tag++;

    outgoing.push_back(header);
    for (int i = 0; i < count; i++)
      outgoing.push_back(data[i]);
  endtask

  task automatic next_word(output word_t word);
    word = IDLE_WORD;
    if (rx_training) begin
      idles_since_stop = 0;
      word = train_phase ? TRAIN_WORD_B : TRAIN_WORD_A;
    end else if (!echo_enable) begin
      echo.delete();
      outgoing.delete();
      idles_since_stop++;
    end else begin
      if (outgoing.size() == 0 && idles_since_stop >= 16
          && (echo.size() >= 8 || (echo.size() > 0 && $urandom_range(3) == 0)))
        build_frame();
      if (outgoing.size() > 0)
        word = outgoing.pop_front();
      else
        idles_since_stop++;
    end
  endtask

  bit         train_phase = 1'b0;
  logic [7:0] pair_sent [8];         // bit 0 is the newest UI
  int         ui_skew [8];           // whole UIs that a pair lags, set by the test
  bit         a_slot      = 1'b0;
  realtime    a_slot_time = 0.0;     // UI0 of the latest word in an A slot, at the pins
  logic [7:0] pins = '0;
  logic       clock_out = 1'b0;
  realtime    start_time;
  longint     ui_count;

  initial begin
    start_time = 5.0;
    ui_count   = 0;
    forever begin
      word_t word;
      if (stopped) begin
        clock_out = 1'b0;
        pins      = '0;
        wait (!stopped);
        start_time = $realtime + 0.123;
        ui_count   = 0;
      end
      next_word(word);
      a_slot      = !train_phase;
      train_phase = ~train_phase;
      for (int k = 0; k < 4; k++) begin
        send_ui(word, k);
        if (k == 0 && a_slot)
          a_slot_time = $realtime;
        if (slip_request > 0 && k == 1) begin
          slip_request--;
          send_ui(word, k);
        end
      end
    end
  end

  task automatic send_ui(input word_t word, input int k);
    realtime edge_time = start_time + real'(ui_count) * 2.0 * (1.0 + ppm * 1.0e-6);
    if (edge_time > $realtime)
      #(edge_time - $realtime);
    for (int lane = 0; lane < 8; lane++) begin
      int pair = int'(RX_LANE_MAP[3*lane +: 3]);
      pair_sent[pair] = {pair_sent[pair][6:0],
                         RX_LANE_MSB_FIRST ? word[4*lane + 3 - k] : word[4*lane + k]};
      pins[pair]      = pair_sent[pair][ui_skew[pair]];
    end
    // the clock keeps its rhythm through a slip, the data move by one UI
    clock_out = (ui_count % 2 == 0);
    ui_count++;
  endtask

  // Lane skew on the return pairs, 0 to 0.7 ns unless the test sets it. A
  // delay past one UI would drop edges, so whole UIs are added in ui_skew.
  function automatic int pair_skew_ps(input int pair);
    return ((pair * 211) + (SKEW_SEED * 97)) % 700;
  endfunction

  int skew_ps [8];

  initial
    for (int p = 0; p < 8; p++) begin
      skew_ps[p]   = pair_skew_ps(p);
      ui_skew[p]   = 0;
      pair_sent[p] = '0;
    end

  for (genvar p = 0; p < 8; p++) begin : g_skew
    logic delayed = 1'b0;
    always @(pins[p]) delayed <= #(real'(skew_ps[p]) / 1000.0) pins[p];
    assign rx_data[p] = delayed;
  end

  assign rx_clk = clock_out;

endmodule

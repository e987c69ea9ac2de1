// ============================================================================
// tb_asic_link.sv
// ASIC model against a behavioural FPGA link end
// ============================================================================

`timescale 1ps/1ps

module tb_asic_link;

  import gte_pkg::*;
  import tb_pkg::*;

  // Non-default lane order on both directions, LSB first
  localparam logic [23:0] TX_MAP    = {3'd2, 3'd0, 3'd7, 3'd5, 3'd3, 3'd1, 3'd6, 3'd4};
  localparam logic [23:0] RX_MAP    = {3'd6, 3'd7, 3'd4, 3'd5, 3'd1, 3'd0, 3'd3, 3'd2};
  localparam logic        MSB_FIRST = 1'b0;
  localparam int          K         = 14;

  logic       tx_clk;
  logic [7:0] tx_data;
  logic       rx_clk;
  logic [7:0] rx_data;

  asic_model #(
    .NAME           ("asic"),
    .TX_LANE_MAP    (TX_MAP),
    .RX_LANE_MAP    (RX_MAP),
    .LANE_MSB_FIRST (MSB_FIRST)
  ) asic (
    .tx_clk  (tx_clk),
    .tx_data (tx_data),
    .rx_clk  (rx_clk),
    .rx_data (rx_data)
  );

  int failures = 0;

  function automatic void check(input logic condition, input string what);
    if (!condition) begin
      $display("%t FAIL %s", $time, what);
      failures++;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Transmit end
  // --------------------------------------------------------------------------
  word_t  schedule [longint];
  longint slot;
  logic   send_training;

  initial begin
    word_t w;
    tx_clk        = 1'b0;
    tx_data       = '0;
    slot          = 0;
    send_training = 1'b0;
    #10000;
    forever begin
      if (send_training)             w = slot[0] ? TRAIN_WORD_B : TRAIN_WORD_A;
      else if (schedule.exists(slot)) w = schedule[slot];
      else                           w = IDLE_WORD;
      for (int ui = 0; ui < 4; ui++) begin
        for (int lane = 0; lane < 8; lane++)
          tx_data[TX_MAP[3*lane +: 3]] = w[MSB_FIRST ? 4*lane + 3 - ui : 4*lane + ui];
        #1000;
        tx_clk = (ui % 2 == 0);
        #1000;
      end
      slot++;
    end
  end

  task automatic wait_slot(input longint target);
    while (slot < target) #2000;
  endtask

  function automatic void place(input longint at, input word_t w);
    schedule[at] = w;
  endfunction

  // --------------------------------------------------------------------------
  // Receive end
  // --------------------------------------------------------------------------
  logic [7:0] rx_history [8];
  logic [7:0] rx_train [8];
  longint     rx_ui;
  int         rx_phase;
  int         rx_hits;
  logic       rx_aligned;
  word_t      rx_frame [$];
  int         rx_expect;
  int         rx_bad;
  int         rx_idle;

  typedef struct {
    word_t words [READ_FRAME_WORDS];
    int    length;
  } frame_t;

  frame_t frames [$];

  initial begin
    for (int lane = 0; lane < 8; lane++)
      for (int ui = 0; ui < 4; ui++) begin
        rx_train[RX_MAP[3*lane +: 3]][7-ui] = TRAIN_WORD_A[MSB_FIRST ? 4*lane + 3 - ui : 4*lane + ui];
        rx_train[RX_MAP[3*lane +: 3]][3-ui] = TRAIN_WORD_B[MSB_FIRST ? 4*lane + 3 - ui : 4*lane + ui];
      end
    foreach (rx_history[p]) rx_history[p] = '0;
    rx_ui      = 0;
    rx_phase   = 0;
    rx_hits    = 0;
    rx_aligned = 1'b0;
    rx_expect  = 0;
    rx_bad     = 0;
    rx_idle    = 0;
  end

  function automatic word_t rx_word();
    word_t w = '0;
    for (int lane = 0; lane < 8; lane++)
      for (int ui = 0; ui < 4; ui++)
        w[MSB_FIRST ? 4*lane + 3 - ui : 4*lane + ui] = rx_history[RX_MAP[3*lane +: 3]][3-ui];
    return w;
  endfunction

  function automatic void rx_parse(input word_t w);
    frame_t frame;
    if (rx_expect > 0) begin
      rx_frame.push_back(w);
      rx_expect--;
      if (rx_expect == 0) begin
        frame.length = rx_frame.size();
        for (int i = 0; i < frame.length; i++) frame.words[i] = rx_frame[i];
        frames.push_back(frame);
        rx_frame.delete();
      end
    end else if (hdr_word_ok(w)) begin
      rx_frame.push_back(w);
      rx_expect = (w[31:28] == KIND_HDR_READ) ? READ_FRAME_WORDS - 1 : WEDC_FRAME_WORDS - 1;
    end else if (w == IDLE_WORD) rx_idle++;
    else if (w != TRAIN_WORD_A && w != TRAIN_WORD_B) rx_bad++;
  endfunction

  // Samples half a UI after each edge of the edge-aligned return clock
  always @(rx_clk) begin
    automatic logic match = 1'b1;
    #1000;
    foreach (rx_history[p]) rx_history[p] = {rx_history[p][6:0], rx_data[p]};
    rx_ui++;
    foreach (rx_history[p]) if (rx_history[p] != rx_train[p]) match = 1'b0;
    if (match) begin
      if (int'(rx_ui % 4) == rx_phase) rx_hits++;
      else begin
        rx_phase = int'(rx_ui % 4);
        rx_hits  = 1;
      end
      if (rx_hits >= 4) rx_aligned = 1'b1;
    end
    if (rx_aligned && int'(rx_ui % 4) == rx_phase) rx_parse(rx_word());
  end

  task automatic wait_frames(input int count, input int limit_ns);
    for (int waited = 0; waited < limit_ns && frames.size() < count; waited += 8) #8000;
  endtask

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------
  function automatic word_t link_cmd(input logic [3:0] code);
    return cmd_word(OP_LINK, 4'h0, 4'h0, {code, 10'h0});
  endfunction

  task automatic train_both(input string when);
    longint at;
    send_training = 1'b1;
    wait_slot(slot + 64);
    send_training = 1'b0;
    at = slot + 2;
    place(at, link_cmd(LINK_TX_TRAIN_NEXT));
    place(at + 1, link_cmd(LINK_RX_TRAIN_START));
    rx_aligned = 1'b0;
    rx_hits    = 0;
    wait_slot(at + 80);
    check(rx_aligned, {"return link aligned ", when});
    place(slot + 2, link_cmd(LINK_RX_TRAIN_STOP));
    wait_slot(slot + 10);
    check(asic.aligned, {"transmit link aligned ", when});
  endtask

  // ACT, WR, RD on one burst address, spacing legal under the default timing
  task automatic write_read(input logic [3:0] bank, input logic [13:0] row, input logic [6:0] col,
                            input burst_data_t data, input tag_t tag, input string when);
    longint     at = slot + 4;
    pin_burst_t pins = dbi_encode(data, 1'b1);
    burst_data_t received;
    pin_burst_t  read_pins;
    int          frames_before = frames.size();

    place(at, cmd_word(OP_ACT, 4'h3, bank, args_act(row)));
    place(at + 3, cmd_word(OP_WR, 4'h1, bank, args_rdwr(tag, col)));
    for (int w = 0; w < 8; w++) place(at + 3 + K + w, link_data_word(pins.data, w));
    place(at + 3 + K + 8, pins.dbi);
    place(at + 3 + K + 12, cmd_word(OP_RD, 4'h0, bank, args_rdwr(tag + 1'b1, col)));
    place(at + 3 + K + 18, cmd_word(OP_PRE, 4'h0, bank, '0));

    wait_frames(frames_before + 2, 4000);
    check(frames.size() == frames_before + 2, {"two frames ", when});
    if (frames.size() < frames_before + 2) return;
    check(frames[frames_before].words[0] == hdr_word(KIND_HDR_WEDC, tag, '0), {"write EDC header ", when});
    check(frames[frames_before].words[1] == edc_of(pins, tb_pkg::CRC_ORDER_DEFAULT), {"write EDC ", when});
    check(frames[frames_before + 1].words[0] == hdr_word(KIND_HDR_READ, tag + 1'b1, '0), {"read header ", when});
    for (int w = 0; w < 8; w++) read_pins.data[32*w +: 32] = frames[frames_before + 1].words[1 + w];
    read_pins.dbi = frames[frames_before + 1].words[9];
    received = dbi_decode(read_pins, 1'b1);
    check(received == data, {"read data ", when});
    check(frames[frames_before + 1].words[10] == edc_of(read_pins, tb_pkg::CRC_ORDER_DEFAULT), {"read EDC ", when});
  endtask

  initial begin
    burst_data_t data;
    int          commands_before;
    realtime     start;
    int          edges;

    asic.write_offset  = K;
    asic.round_trip_ns = 600;
    asic.device.verbose = 1'b0;
    asic.verbose        = $test$plusargs("verbose");
    for (int i = 0; i < 8; i++) data[32*i +: 32] = $urandom();

    // bring-up and traffic
    train_both("at start");
    write_read(4'd5, 14'd300, 7'd17, data, 7'd10, "at start");
    check(asic.device.violations == 0, "no violation on legal traffic");

    // EDC injection on one read
    asic.inject(INJECT_READ_EDC, 1'b0, 4'd5, 14'd300, 7'd17, 3, 1);
    begin
      automatic int frames_before = frames.size();
      automatic longint at = slot + 4;
      place(at, cmd_word(OP_ACT, 4'h0, 4'd5, args_act(14'd300)));
      place(at + 3, cmd_word(OP_RD, 4'h0, 4'd5, read_args(7'd20)));
      place(at + 6, cmd_word(OP_RD, 4'h0, 4'd5, read_args(7'd21)));
      place(at + 12, cmd_word(OP_PRE, 4'h0, 4'd5, '0));
      wait_frames(frames_before + 2, 3000);
      check(frames.size() == frames_before + 2, "two read frames after injection");
      if (frames.size() == frames_before + 2) begin
        pin_burst_t p;
        for (int w = 0; w < 8; w++) p.data[32*w +: 32] = frames[frames_before].words[1 + w];
        p.dbi = frames[frames_before].words[9];
        check((frames[frames_before].words[10] ^ edc_of(p, tb_pkg::CRC_ORDER_DEFAULT)) == 32'h8,
              "injected EDC bit 3 on the first read");
        check(frames[frames_before + 1].words[10] == edc_of(p, tb_pkg::CRC_ORDER_DEFAULT),
              "second read clean");
      end
    end

    // timing violation is flagged
    begin
      automatic longint at = slot + 4;
      place(at, cmd_word(OP_ACT, 4'h0, 4'd9, args_act(14'd1)));
      place(at + 1, cmd_word(OP_RD, 4'h0, 4'd9, read_args(7'd30)));
      place(at + 10, cmd_word(OP_PRE, 4'h0, 4'd9, '0));
      wait_slot(at + 40);
      check(asic.device.rule_count.exists("tRCDRD") && asic.device.violations == 1,
            "tRCDRD flagged at one slot");
      asic.device.clear_results();
    end

    // return link slip, then retraining
    begin
      automatic int bad_before = rx_bad;
      asic.slip_return_link();
      wait_slot(slot + 40);
      check(rx_bad > bad_before + 20, "return slip garbles words");
      train_both("after return slip");
      write_read(4'd6, 14'd301, 7'd18, ~data, 7'd40, "after return slip");
    end

    // transmit link slip, commands ignored until training
    begin
      automatic int frames_before = frames.size();
      asic.slip_transmit_link();
      commands_before = asic.commands;
      place(slot + 4, cmd_word(OP_ACT, 4'h0, 4'd7, args_act(14'd2)));
      wait_slot(slot + 100);
      check(asic.commands == commands_before && frames.size() == frames_before, "slipped ASIC ignores commands");
      train_both("after transmit slip");
      write_read(4'd7, 14'd302, 7'd19, data ^ {8{32'h0F0F_3355}}, 7'd50, "after transmit slip");
    end

    // return clock stop and restart
    begin
      int idle_before;
      fork asic.stop_return_clock(400); join_none
      #10000;
      idle_before = rx_idle;
      #300000;
      check(rx_idle == idle_before, "no words while the clock is stopped");
      #200000;
      check(rx_idle > idle_before + 10, "idle words after the clock restarts");
    end

    // 200 ppm slow return clock
    asic.return_ppm = 200.0;
    @(posedge rx_clk);
    start = $realtime;
    edges = 0;
    repeat (2000) begin
      @(posedge rx_clk);
      edges++;
    end
    begin
      automatic real period = ($realtime - start) / edges;
      check(period > 4000.7 && period < 4000.9, $sformatf("return period %0.3f ps at 200 ppm", period));
    end
    write_read(4'd8, 14'd303, 7'd20, data, 7'd60, "at 200 ppm");

    check(asic.device.violations == 0, "no violation at the end");
    check(asic.reservation_overlaps == 0, "no reservation overlap");
    check(asic.max_round_trip <= 700000, $sformatf("round trip %0.1f ns", asic.max_round_trip / 1000.0));
    asic.report();
    if (failures == 0) $display("TEST PASSED");
    else               $display("TEST FAILED: %0d checks", failures);
    $finish;
  end

  function automatic logic [15:2] read_args(input tag_t tag);
    return args_rdwr(tag, 7'd17);
  endfunction

endmodule

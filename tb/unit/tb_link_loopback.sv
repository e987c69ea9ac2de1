`timescale 1ns / 1ps
// ============================================================================
// tb_link_loopback.sv
// Both links through the gearing models and an ASIC echo
// ============================================================================

module tb_link_loopback;
  import gte_pkg::*;
  import link_pkg::*;

  // --------------------------------------------------------------------------
  // Lane orders, none of them the default
  // --------------------------------------------------------------------------
  localparam logic [23:0] MAP_TX [2] = '{24'o16052743, 24'o70123456};
  localparam logic [23:0] MAP_RX [2] = '{24'o43710625, 24'o56701234};
  localparam bit          MSB_TX [2] = '{1'b0, 1'b1};
  localparam bit          MSB_RX [2] = '{1'b0, 1'b1};  localparam logic [REG_ADDR_BITS-1:0] LINK_BASE [2] =
    '{REG_BASE_CH0 + REG_ADDR_BITS'(REG_OFS_LINK), REG_BASE_CH1 + REG_ADDR_BITS'(REG_OFS_LINK)};

  localparam int  RELEASE_DELAY = 12;
  localparam real TX_PHASE      = 0.3;    // clk_tx edges behind the 8 ns grid of the reference

  // The return data change with the ASIC's clock edge, so a pair samples in
  // the middle of its eye when its skew and delay add up to 1 ns modulo the
  // UI. A trained tap must come within two taps of that point.
  localparam int  TAP_PS        = 25;
  localparam int  UI_PS         = 2000;
  localparam int  CENTRE_SLACK  = 2 * TAP_PS;
  localparam real TRAIN_LIMIT   = 27_500.0;   // eye training, LVDS Link section 5.2

  int errors      = 0;
  int error_limit = 10;

  task automatic fail(input string why);
    errors++;
    $display("TEST FAILED: %s at %0t", why, $realtime);
    if (errors > error_limit)
      $fatal(1, "TEST FAILED: too many errors");
  endtask

  // --------------------------------------------------------------------------
  // Clocks, locked 18 engine cycles to 25 slots
  // --------------------------------------------------------------------------
  logic clk_eng = 1'b0;
  logic eclk_tx = 1'b0;
  logic clk_tx  = 1'b0;

  initial begin : engine_clock
    longint half = 1;
    realtime edge_time;
    forever begin
      edge_time = real'(half) * 200.0 / 36.0;
      #(edge_time - $realtime);
      clk_eng = (half % 2 == 0);
      half++;
    end
  end

  initial begin : transmit_clock
    longint half = 0;
    realtime edge_time;
    forever begin
      edge_time = TX_PHASE + real'(half) * 2.0;
      #(edge_time - $realtime);
      eclk_tx = (half % 2 == 0);
      if (half % 2 == 0)
        clk_tx = (half % 4 == 0);
      half++;
    end
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic eng_reset_request = 1'b1;
  logic tx_reset_request  = 1'b0;
  logic rst_eng_n;
  logic rst_tx_n;
  logic gearing_reset = 1'b1;

  initial #20 gearing_reset = 1'b0;

  reset_sync eng_reset (
    .clk    (clk_eng),
    .arst_n (~eng_reset_request),
    .rst_n  (rst_eng_n)
  );

  // An engine reset also resets the transmit domain
  reset_sync tx_reset (
    .clk    (clk_tx),
    .arst_n (~(eng_reset_request | tx_reset_request)),
    .rst_n  (rst_tx_n)
  );

  // --------------------------------------------------------------------------
  // Slot timing
  // --------------------------------------------------------------------------
  slot_t      slot_base;
  logic [1:0] slot_n;
  logic       frame_start;
  logic       frame_phase;
  slot_t      slot_count;
  logic       slot_ready;

  slot_timer timer (
    .clk_eng     (clk_eng),
    .rst_eng_n   (rst_eng_n),
    .slot_base   (slot_base),
    .slot_n      (slot_n),
    .frame_start (frame_start),
    .frame_phase (frame_phase)
  );

  tx_slot_counter counter (
    .clk_eng     (clk_eng),
    .rst_eng_n   (rst_eng_n),
    .frame_start (frame_start),
    .frame_phase (frame_phase),
    .slot_base   (slot_base),
    .clk_tx      (clk_tx),
    .rst_tx_n    (rst_tx_n),
    .slot_count  (slot_count),
    .slot_ready  (slot_ready)
  );

  // Start times of each engine frame and each transmit slot. The offset
  // between them is checked wherever both are recent.
  realtime eng_edge_last = 0.0;
  realtime tx_edge_last  = 0.0;
  realtime frame_time [65536];
  realtime slot_time  [65536];
  realtime align_offset = -1.0;

  always @(posedge clk_eng)
    eng_edge_last = $realtime;

  always @(negedge clk_eng)
    if (rst_eng_n && frame_start)
      frame_time[slot_base] = eng_edge_last;

  always @(posedge clk_tx) begin : slot_record
    realtime offset;
    if (slot_ready && rst_tx_n) begin
      slot_time[slot_count] = tx_edge_last;
      offset = tx_edge_last - frame_time[slot_count];
      if (offset > -50.0 && offset < 50.0) begin
        if (align_offset < 0.0) begin
          align_offset = offset;
          $display("%0t: transmit slots start %0.3f ns after the engine frame", $realtime, offset);
          if (offset < 0.0 || offset > 8.0 + TX_PHASE + 0.01)
            fail("transmit slot count misaligned to the engine frame");
        end else if (offset > align_offset + 0.01 || offset < align_offset - 0.01) begin
          fail($sformatf("slot alignment moved from %0.3f to %0.3f ns", align_offset, offset));
          align_offset = offset;
        end
      end
    end
    tx_edge_last = $realtime;
  end

  // --------------------------------------------------------------------------
  // Register bus
  // --------------------------------------------------------------------------
  reg_req_t reg_req = '0;
  reg_rsp_t channel_rsp [2];
  reg_rsp_t reg_rsp;

  assign reg_rsp = channel_rsp[0] | channel_rsp[1];

  // Requests change on the falling edge, half a cycle from the sampling edge
  task automatic reg_access(input bit write, input logic [REG_ADDR_BITS-1:0] address,
                            input logic [31:0] wdata, output logic [31:0] rdata);
    int waited = 0;
    @(negedge clk_eng);
    reg_req = '{req: 1'b1, write: write, addr: address, wdata: wdata};
    @(negedge clk_eng);
    reg_req = '0;
    while (!reg_rsp.ack) begin
      @(negedge clk_eng);
      if (++waited > 16) begin
        fail($sformatf("no register ack at %05h", address));
        break;
      end
    end
    rdata = reg_rsp.rdata;
  endtask

  task automatic reg_write(input int channel, input logic [7:0] offset, input logic [31:0] value);
    logic [31:0] unused;
    reg_access(1'b1, LINK_BASE[channel] + REG_ADDR_BITS'(offset), value, unused);
  endtask

  task automatic reg_read(input int channel, input logic [7:0] offset, output logic [31:0] value);
    reg_access(1'b0, LINK_BASE[channel] + REG_ADDR_BITS'(offset), 32'd0, value);
  endtask

  // --------------------------------------------------------------------------
  // Channels
  // --------------------------------------------------------------------------
  logic [1:0] link_up;
  logic [1:0] cause_clock;
  logic [1:0] cause_align;
  logic [1:0] cause_underrun;
  logic [1:0] tx_ready;
  logic [1:0] push_ready;
  logic [1:0] rx_hold;

  bit         traffic_on [2]    = '{1'b0, 1'b0};
  bit         rx_check_on [2]   = '{1'b1, 1'b1};
  int         words_checked [2] = '{0, 0};
  int         entries_checked [2] = '{0, 0};
  realtime    pin_latency = -1.0;
  int         min_slack [2]       = '{1000, 1000};
  int         late_entries [2]    = '{0, 0};
  int         tx_trainings [2]    = '{0, 0};
  bit         slip_armed [2]      = '{1'b0, 1'b0};
  int         slip_slots [2]      = '{0, 0};
  int         slip_detect [2]     = '{-1, -1};
  logic       push_late [2] = '{1'b0, 1'b0};
  realtime    train_longest [2]   = '{0.0, 0.0};
  int         sweeps [2]          = '{0, 0};

  // Word skew sweep
  bit         word_skew           = 1'b0;
  int         frames_checked [2]  = '{0, 0};
  int         entries_wrong [2]   = '{0, 0};
  string      first_wrong [2]     = '{"", ""};
  int         link_drops [2]      = '{0, 0};
  int         pattern_place [2]   = '{-1, -1};

  initial word_skew = $test$plusargs("word_skew");

  for (genvar ch = 0; ch < 2; ch++) begin : g_channel
    logic       push = 1'b0;
    tx_entry_t  entry = '0;
    logic       sequence_valid;
    logic [1:0] sequence_code;
    logic       sequence_ready;
    logic       sequence_done;
    logic       underrun;
    logic [7:0] tx_data;
    logic       tx_clk;
    logic [7:0] rx_data;
    logic       rx_clk;

    logic                               rx_valid;
    rx_entry_t                          rx_entry;
    logic                               rx_restart;
    logic                               rx_train;
    logic                               rx_sync;
    logic                               override_enable;
    logic [NUM_LANES-1:0][TAP_BITS-1:0] override_taps;
    logic                               clock_present;
    logic                               restart_busy;
    logic                               rx_ready;
    logic                               train_done;
    logic                               train_failed;
    logic [NUM_LANES-1:0][TAP_BITS-1:0] taps;
    logic [NUM_LANES-1:0][2:0]          offsets;
    logic                               rx_aligned;
    logic                               rx_align_lost;
    logic [7:0]                         header_errors;

    link_tx #(
      .LANE_MAP       (MAP_TX[ch]),
      .LANE_MSB_FIRST (MSB_TX[ch]),
      .RELEASE_DELAY  (RELEASE_DELAY)
    ) transmit (
      .clk_eng        (clk_eng),
      .rst_eng_n      (rst_eng_n),
      .push           (push),
      .entry          (entry),
      .ready          (push_ready[ch]),
      .tx_ready       (tx_ready[ch]),
      .sequence_valid (sequence_valid),
      .sequence_code  (sequence_code),
      .sequence_ready (sequence_ready),
      .sequence_done  (sequence_done),
      .underrun       (underrun),
      .clk_tx         (clk_tx),
      .rst_tx_n       (rst_tx_n),
      .eclk_tx        (eclk_tx),
      .gearing_reset  (gearing_reset),
      .slot_count     (slot_count),
      .slot_ready     (slot_ready),
      .tx_data        (tx_data),
      .tx_clk         (tx_clk)
    );

    link_rx #(
      .LANE_MAP       (MAP_RX[ch]),
      .LANE_MSB_FIRST (MSB_RX[ch])
    ) receive (
      .clk_eng         (clk_eng),
      .rst_eng_n       (rst_eng_n),
      .rx_valid        (rx_valid),
      .rx_entry        (rx_entry),
      .hold            (rx_hold[ch]),
      .restart         (rx_restart),
      .train           (rx_train),
      .sync            (rx_sync),
      .override_enable (override_enable),
      .override_taps   (override_taps),
      .clock_present   (clock_present),
      .restart_busy    (restart_busy),
      .rx_ready        (rx_ready),
      .train_done      (train_done),
      .train_failed    (train_failed),
      .taps            (taps),
      .offsets         (offsets),
      .aligned         (rx_aligned),
      .align_lost      (rx_align_lost),
      .header_errors   (header_errors),
      .rx_data         (rx_data),
      .rx_clk          (rx_clk)
    );

    link_ctrl #(.BASE(LINK_BASE[ch])) control (
      .clk_eng         (clk_eng),
      .rst_eng_n       (rst_eng_n),
      .reg_req         (reg_req),
      .reg_rsp         (channel_rsp[ch]),
      .recover         (1'b0),
      .link_up         (link_up[ch]),
      .clock_lost      (cause_clock[ch]),
      .align_lost      (cause_align[ch]),
      .tx_underrun     (cause_underrun[ch]),
      .tx_ready        (tx_ready[ch]),
      .sequence_valid  (sequence_valid),
      .sequence_code   (sequence_code),
      .sequence_ready  (sequence_ready),
      .sequence_done   (sequence_done),
      .underrun        (underrun),
      .rx_hold         (rx_hold[ch]),
      .rx_restart      (rx_restart),
      .rx_train        (rx_train),
      .rx_sync         (rx_sync),
      .override_enable (override_enable),
      .override_taps   (override_taps),
      .clock_present   (clock_present),
      .restart_busy    (restart_busy),
      .rx_ready        (rx_ready),
      .train_done      (train_done),
      .train_failed    (train_failed),
      .taps            (taps),
      .offsets         (offsets),
      .rx_aligned      (rx_aligned),
      .rx_align_lost   (rx_align_lost),
      .header_errors   (header_errors)
    );

    tb_link_asic #(
      .TX_LANE_MAP       (MAP_TX[ch]),
      .TX_LANE_MSB_FIRST (MSB_TX[ch]),
      .RX_LANE_MAP       (MAP_RX[ch]),
      .RX_LANE_MSB_FIRST (MSB_RX[ch]),
      .SKEW_SEED         (ch + 1)
    ) asic (
      .tx_data (tx_data),
      .tx_clk  (tx_clk),
      .rx_data (rx_data),
      .rx_clk  (rx_clk)
    );

    // ------------------------------------------------------------------------
    // Traffic, stamped with the first slot of the cycle as the scheduler does
    // ------------------------------------------------------------------------
    slot_t expected_stamp [$];
    word_t expected_word [$];

    function automatic word_t traffic_word();
      word_t word;
      do
        word = $urandom;
      while (word[31:28] == KIND_CMD || word == IDLE_WORD || word == TRAIN_WORD_A
             || word == TRAIN_WORD_B);
      return word;
    endfunction

    always @(negedge clk_eng) begin
      push = 1'b0;
      if (push_late[ch] && push_ready[ch]) begin
        push             = 1'b1;
        entry            = '{two: 1'b0, stamp: slot_base - slot_t'(20), word1: '0,
                             word0: traffic_word()};
        push_late[ch]    = 1'b0;
      end else if (rst_eng_n && traffic_on[ch] && link_up[ch] && push_ready[ch]
                   && $urandom_range(2) != 0) begin
        entry.two   = (slot_n == 2'd2) && $urandom_range(1);
        entry.stamp = slot_base;
        entry.word0 = traffic_word();
        entry.word1 = traffic_word();
        push        = 1'b1;
        expected_stamp.push_back(entry.stamp);
        expected_word.push_back(entry.word0);
        if (entry.two) begin
          expected_stamp.push_back(entry.stamp + slot_t'(1));
          expected_word.push_back(entry.word1);
        end
      end
    end

    // Words at the ASIC, bit-exact and a fixed time after their slot
    always @(posedge clk_tx) begin : pin_check
      word_t   word;
      word_t   expected;
      slot_t   stamp;
      realtime when;
      realtime latency;
      while (asic.received_word.size() > 0) begin
        word = asic.received_word.pop_front();
        when = asic.received_time.pop_front();
        if (expected_word.size() == 0) begin
          fail($sformatf("channel %0d: word %08h at the pins was never pushed", ch, word));
        end else begin
          stamp    = expected_stamp.pop_front();
          expected = expected_word.pop_front();
          latency  = when - slot_time[stamp];
          if (word != expected)
            fail($sformatf("channel %0d: slot %0d carried %08h, expected %08h", ch, stamp,
                           word, expected));
          if (pin_latency < 0.0) begin
            pin_latency = latency;
            $display("issue to pins: %0.3f ns, %0.2f slots", latency, latency / 8.0);
          end else if (latency > pin_latency + 0.01 || latency < pin_latency - 0.01) begin
            fail($sformatf("channel %0d: issue-to-pin latency %0.3f ns, earlier %0.3f ns", ch,
                           latency, pin_latency));
          end
          words_checked[ch]++;
        end
      end
    end

    always @(posedge clk_eng)
      tx_trainings[ch] = asic.tx_train_seen;

    // Longest eye training, from the request to done, without the override
    realtime train_began = 0.0;

    always @(posedge rx_train)
      train_began = $realtime;

    always @(posedge train_done)
      if (!override_enable) begin
        sweeps[ch]++;
        if ($realtime - train_began > train_longest[ch])
          train_longest[ch] = $realtime - train_began;
      end

    // Entries from the receive crossing, in the order the ASIC sent them
    always @(posedge clk_eng) begin : entry_check
      rx_entry_t expected;
      asic.echo_enable = link_up[ch];
      if (!link_up[ch]) begin
        asic.expected_entry.delete();
      end else if (rx_valid && !rx_check_on[ch]) begin
        void'(asic.expected_entry.pop_front());
      end else if (rx_valid) begin
        if (asic.expected_entry.size() == 0) begin
          fail($sformatf("channel %0d: entry that the ASIC never sent", ch));
        end else begin
          expected = asic.expected_entry.pop_front();
          // The word skew sweep reports wrong entries with each case
          if (rx_entry != expected && word_skew) begin
            if (entries_wrong[ch]++ == 0)
              first_wrong[ch] = $sformatf("entry %h, expected %h", rx_entry, expected);
          end else if (rx_entry != expected) begin
            fail($sformatf("channel %0d: entry %h, expected %h", ch, rx_entry, expected));
          end else if (expected.last) begin
            frames_checked[ch]++;
          end
          entries_checked[ch]++;
        end
      end
    end

    always @(negedge link_up[ch])
      if (rst_eng_n)
        link_drops[ch]++;

    // Place in the 8-UI training pattern of the UI at the earliest pair's
    // pins, taken on every even receive cycle. Each place stands for one word
    // offset of the earliest pair, so the places show which offsets were reached.
    always @(posedge receive.clk_rx) begin : pattern_probe
      int lead_ps;
      int place;
      if (word_skew && receive.rst_rx_n && !receive.phase) begin
        lead_ps = asic.skew_ps[0] + UI_PS * asic.ui_skew[0];
        for (int p = 1; p < 8; p++)
          if (asic.skew_ps[p] + UI_PS * asic.ui_skew[p] < lead_ps)
            lead_ps = asic.skew_ps[p] + UI_PS * asic.ui_skew[p];
        place = int'($floor(($realtime - asic.a_slot_time - real'(lead_ps) / 1000.0) / 2.0));
        pattern_place[ch] = ((place % 8) + 8) % 8;
      end
    end

    // Slots from the first misaligned word to the loss report
    always @(posedge receive.clk_rx)
      if (slip_armed[ch]) begin
        if (receive.lost_rx) begin
          slip_detect[ch] = slip_slots[ch];
          slip_armed[ch]  = 1'b0;
        end else if (slip_slots[ch] > 0 || receive.word != IDLE_WORD) begin
          slip_slots[ch]++;
        end
      end

    // Slack of each entry, from the cycle the read side of the crossing
    // first sees it to its release, in slots
    slot_t  arrival [$];
    logic [4:0] visible_last = '0;

    always @(posedge clk_tx) begin : slack
      int lead;
      if (!rst_tx_n || !transmit.word_fifo.rd_up) begin
        arrival.delete();
        visible_last = '0;
      end else begin
        if (transmit.pop) begin
          lead = int'($signed(transmit.head.stamp - arrival.pop_front()));
          if (lead < 0)
            late_entries[ch]++;
          else if (lead < min_slack[ch])
            min_slack[ch] = lead;
        end
        while (visible_last != transmit.word_fifo.wr_pointer_at_rd) begin
          arrival.push_back(slot_count - slot_t'(RELEASE_DELAY));
          visible_last++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Test steps
  // --------------------------------------------------------------------------
  task automatic wait_link(input int channel, input bit level, input realtime limit);
    realtime start = $realtime;
    while (link_up[channel] !== level) begin
      @(posedge clk_eng);
      if ($realtime - start > limit) begin
        fail($sformatf("channel %0d link_up stayed %0b for %0.1f us", channel, !level,
                       limit / 1000.0));
        return;
      end
    end
  endtask

  task automatic expect_status(input int channel, input int bit_index, input string what);
    logic [31:0] status;
    reg_read(channel, LINK_STATUS, status);
    if (!status[bit_index])
      fail($sformatf("channel %0d: status %08h does not show %s", channel, status, what));
  endtask

  task automatic check_counter(input int channel, input logic [7:0] offset, input int expected,
                               input string what);
    logic [31:0] value;
    reg_read(channel, offset, value);
    if (value != expected)
      fail($sformatf("channel %0d: %s counter %0d, expected %0d", channel, what, value, expected));
  endtask

  task automatic check_taps(input int channel);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(channel, LINK_TAPS_LOW, low);
    reg_read(channel, LINK_TAPS_HIGH, high);
    for (int p = 0; p < 8; p++) begin
      int tap;
      int skew;
      int sample;
      tap    = int'(p < 4 ? low[8*p +: 7] : high[8*(p-4) +: 7]);
      skew   = (channel == 0) ? g_channel[0].asic.skew_ps[p] : g_channel[1].asic.skew_ps[p];
      sample = (skew + tap * TAP_PS) % UI_PS;
      if (sample < UI_PS / 2 - CENTRE_SLACK || sample > UI_PS / 2 + CENTRE_SLACK)
        fail($sformatf("channel %0d pair %0d: tap %0d samples %0d ps into the UI", channel, p,
                       tap, sample));
    end
  endtask

  task automatic run_traffic(input realtime duration);
    int counts_before [2];
    for (int ch = 0; ch < 2; ch++) counts_before[ch] = words_checked[ch] + entries_checked[ch];
    #(duration);
    for (int ch = 0; ch < 2; ch++)
      if (words_checked[ch] + entries_checked[ch] == counts_before[ch])
        fail($sformatf("channel %0d carried no traffic", ch));
  endtask

  task automatic flush_transmit_expectations();
    g_channel[0].expected_stamp.delete();
    g_channel[0].expected_word.delete();
    g_channel[1].expected_stamp.delete();
    g_channel[1].expected_word.delete();
    g_channel[0].asic.received_word.delete();
    g_channel[0].asic.received_time.delete();
    g_channel[1].asic.received_word.delete();
    g_channel[1].asic.received_time.delete();
  endtask

  // --------------------------------------------------------------------------
  // Eye scoring on drawn eyes
  // --------------------------------------------------------------------------
  // A second trainer sees eyes drawn at random, tap by tap, through a model
  // delay line, and its taps are compared with the rules of LVDS Link
  // section 5.2. The loopback eyes alone never give a run bounded by two
  // edges or one that reaches the last tap.
  localparam int         TAP_COUNT   = TAP_LAST + 1;
  localparam int         EYE_TRIALS  = 8;
  localparam logic [7:0] PATTERN_UI  = 8'b0111_0001;   // UI0 in bit 0

  logic                               scorer_clk     = 1'b0;
  logic                               scorer_rst_n   = 1'b0;
  logic [NUM_LANES-1:0][3:0]          scorer_ui      = '0;
  logic                               scorer_phase   = 1'b0;
  logic                               scorer_request = 1'b0;
  logic [NUM_LANES-1:0]               scorer_loadn;
  logic [NUM_LANES-1:0]               scorer_move;
  logic [NUM_LANES-1:0]               scorer_move_last = '0;
  logic                               scorer_done;
  logic                               scorer_failed;
  logic [NUM_LANES-1:0][TAP_BITS-1:0] scorer_taps;
  logic [NUM_LANES-1:0][2:0]          scorer_offsets;
  logic [NUM_LANES-1:0][3:0]          scorer_aligned;
  bit                                 scorer_finished = 1'b0;
  int                                 eyes_checked    = 0;

  int eye_map [NUM_LANES][TAP_COUNT];      // rotation seen at each tap, -1 failing
  int eye_tap [NUM_LANES];
  int eye_ui  = 0;

  always #4 scorer_clk = ~scorer_clk;

  link_rx_train #(.LANE_MSB_FIRST(1'b1)) scorer (
    .clk             (scorer_clk),
    .rst_n           (scorer_rst_n),
    .pair_ui         (scorer_ui),
    .phase           (scorer_phase),
    .request         (scorer_request),
    .override_enable (1'b0),
    .override_taps   ('0),
    .delay_loadn     (scorer_loadn),
    .delay_move      (scorer_move),
    .done            (scorer_done),
    .failed          (scorer_failed),
    .taps            (scorer_taps),
    .offsets         (scorer_offsets),
    .aligned_ui      (scorer_aligned)
  );

  // Delay lines and the UIs they pass
  always @(posedge scorer_clk) begin : eye_lines
    logic [NUM_LANES-1:0][3:0] ui;
    for (int p = 0; p < NUM_LANES; p++) begin
      int rotation;
      if (!scorer_loadn[p])
        eye_tap[p] = 0;
      else if (scorer_move[p] && !scorer_move_last[p] && eye_tap[p] < TAP_LAST)
        eye_tap[p]++;
      rotation = eye_map[p][eye_tap[p]];
      for (int k = 0; k < 4; k++)
        ui[p][k] = (rotation < 0) ? 1'($urandom_range(1)) : PATTERN_UI[(eye_ui + k + rotation) % 8];
    end
    scorer_move_last = scorer_move;
    eye_ui           = eye_ui + 4;
    scorer_ui    <= ui;
    scorer_phase <= ~scorer_phase;
  end

  // Segments of 1 to 60 taps, failing or passing, with a new rotation at
  // every passing segment. Short segments only give an eye that is too small.
  task automatic draw_eyes(input bit narrow);
    for (int p = 0; p < NUM_LANES; p++) begin
      int tap      = 0;
      int rotation = $urandom_range(7);
      while (tap < TAP_COUNT) begin
        int length = narrow ? $urandom_range(4, 1) : $urandom_range(60, 1);
        int value  = -1;
        if ($urandom_range(3) != 0) begin
          rotation = (rotation + $urandom_range(7, 1)) % 8;
          value    = rotation;
        end
        for (int i = 0; i < length && tap < TAP_COUNT; i++)
          eye_map[p][tap++] = value;
      end
    end
  endtask

  // Best run of one pair, scored as the specification says
  function automatic int best_centre(input int p, output int best_score);
    int tap = 0;
    int centre = 0;
    best_score = 0;
    while (tap < TAP_COUNT) begin
      int first;
      int last;
      int span;
      int score;
      int middle;
      bit long_run;
      if (eye_map[p][tap] < 0) begin
        tap++;
        continue;
      end
      first = tap;
      while (tap + 1 < TAP_COUNT && eye_map[p][tap + 1] == eye_map[p][first])
        tap++;
      last     = tap;
      tap++;
      span     = last - first;
      long_run = (span >= HALF_UI_TAPS);
      if (first == 0 && last != TAP_LAST) begin
        middle = long_run ? last - HALF_UI_TAPS : first;
        score  = long_run ? HALF_UI_TAPS : span;
      end else if (last == TAP_LAST && first != 0) begin
        middle = long_run ? first + HALF_UI_TAPS : last;
        score  = long_run ? HALF_UI_TAPS : span;
      end else begin
        middle = first + span / 2;
        score  = span / 2;
      end
      if (score > best_score) begin
        best_score = score;
        centre     = middle;
      end
    end
    return centre;
  endfunction

  initial if (!$test$plusargs("word_skew")) begin : eye_trials
    for (int trial = 0; trial < EYE_TRIALS; trial++) begin
      bit      narrow;
      bit      too_small;
      int      expected [NUM_LANES];
      realtime start;
      narrow    = (trial == EYE_TRIALS - 1);
      too_small = 1'b0;
      draw_eyes(narrow);
      for (int p = 0; p < NUM_LANES; p++) begin
        int score;
        expected[p] = best_centre(p, score);
        if (score < MIN_MARGIN_TAPS)
          too_small = 1'b1;
      end
      if (narrow && !too_small)
        fail("drawn small eyes are not too small");

      scorer_rst_n = 1'b0;
      repeat (4) @(posedge scorer_clk);
      scorer_rst_n   <= 1'b1;
      scorer_request <= 1'b1;
      start = $realtime;
      while (!scorer_done && !scorer_failed && $realtime - start < 2.0 * TRAIN_LIMIT)
        @(posedge scorer_clk);
      scorer_request <= 1'b0;

      if (too_small) begin
        if (!scorer_failed)
          fail($sformatf("eye trial %0d: training passed with an eye below %0d taps", trial,
                         MIN_MARGIN_TAPS));
      end else if (!scorer_done) begin
        fail($sformatf("eye trial %0d: training did not finish", trial));
      end else begin
        for (int p = 0; p < NUM_LANES; p++) begin
          if (int'(scorer_taps[p]) != expected[p])
            fail($sformatf("eye trial %0d pair %0d: tap %0d, the rules give %0d", trial, p,
                           scorer_taps[p], expected[p]));
          eyes_checked++;
        end
      end
    end
    scorer_finished = 1'b1;
  end

  localparam realtime UP_LIMIT = 120_000.0;

  initial if (!$test$plusargs("word_skew")) begin : loopback_steps
    logic [31:0] value;
    int          b_before;

    g_channel[0].asic.ppm = 200.0;

    #100;
    @(posedge clk_eng);
    eng_reset_request = 1'b0;
    @(posedge rst_eng_n);
    reg_write(0, LINK_CLOCK_WAIT, 32'd64);
    reg_write(1, LINK_CLOCK_WAIT, 32'd64);

    // ---- bring-up
    $display("%0t: bring-up", $realtime);
    wait_link(0, 1'b1, UP_LIMIT);
    wait_link(1, 1'b1, UP_LIMIT);
    $display("%0t: both links up", $realtime);
    for (int ch = 0; ch < 2; ch++) begin
      reg_read(ch, LINK_TAPS_LOW, value);
      $display("channel %0d taps 0-3 %08h", ch, value);
      reg_read(ch, LINK_TAPS_HIGH, value);
      $display("channel %0d taps 4-7 %08h", ch, value);
      reg_read(ch, LINK_OFFSETS, value);
      $display("channel %0d offsets %08h", ch, value);
      check_taps(ch);
    end
    traffic_on = '{1'b1, 1'b1};
    run_traffic(8000.0);

    // ---- one damaged header, reported and not fatal
    $display("%0t: one damaged header, reported and not fatal", $realtime);
    g_channel[0].asic.corrupt_next = 1;
    run_traffic(3000.0);
    check_counter(0, LINK_HEADER_ERRORS, 1, "header error");
    if (!link_up[0]) fail("channel 0 dropped on a single damaged header");

    // ---- forwarded clock stop on channel A, B runs on
    $display("%0t: forwarded clock stop on channel A, B runs on", $realtime);
    b_before = words_checked[1];
    g_channel[0].asic.stopped = 1'b1;
    wait_link(0, 1'b0, 2000.0);
    if (!cause_clock[0]) fail("channel 0 dropped without the clock cause");
    #3000;
    g_channel[0].asic.stopped = 1'b0;
    wait_link(0, 1'b1, UP_LIMIT);
    if (!link_up[1]) fail("channel 1 dropped while channel 0 recovered");
    if (words_checked[1] - b_before < 100) fail("channel 1 stalled during the clock stop");
    check_counter(0, LINK_CLOCK_LOSSES, 1, "clock loss");
    run_traffic(3000.0);

    // ---- bit slip on the return link of channel A
    $display("%0t: bit slip on the return link of channel A", $realtime);
    // Idles only, so the loss is found by the gap rule alone
    traffic_on[0] = 1'b0;
    #3000;
    rx_check_on[0] = 1'b0;
    slip_armed[0]  = 1'b1;
    g_channel[0].asic.slip_request = 1;
    wait_link(0, 1'b0, 2000.0);
    if (!cause_align[0]) fail("channel 0 slip not reported as alignment loss");
    $display("alignment loss reported %0d slots after the first misaligned word", slip_detect[0]);
    if (slip_detect[0] < 0 || slip_detect[0] > 25)
      fail("alignment loss not reported within 24 slots and the register stage");
    traffic_on[0] = 1'b1;
    rx_check_on[0] = 1'b1;
    wait_link(0, 1'b1, UP_LIMIT);
    run_traffic(3000.0);

    // ---- four damaged headers within 256 slots
    $display("%0t: four damaged headers within 256 slots", $realtime);
    rx_check_on[0] = 1'b0;
    g_channel[0].asic.corrupt_next = 4;
    wait_link(0, 1'b0, 3000.0);
    if (!cause_align[0]) fail("channel 0 header failures not reported as alignment loss");
    rx_check_on[0] = 1'b1;
    wait_link(0, 1'b1, UP_LIMIT);
    check_counter(0, LINK_ALIGN_LOSSES, 2, "alignment loss");
    run_traffic(3000.0);

    // ---- transmit underrun on channel B
    $display("%0t: transmit underrun on channel B", $realtime);
    push_late[1] = 1'b1;
    wait_link(1, 1'b0, 2000.0);
    if (!cause_underrun[1]) fail("channel 1 underrun not reported");
    if (!link_up[0]) fail("channel 0 dropped on the channel 1 underrun");
    wait_link(1, 1'b1, UP_LIMIT);
    check_counter(1, LINK_UNDERRUNS, 1, "underrun");
    run_traffic(3000.0);

    // ---- receive domain reset alone through a retrain, with the tap override
    $display("%0t: receive domain reset alone through a retrain, with the tap override", $realtime);
    reg_write(0, LINK_OVERRIDE_LOW, {1'b0, g_channel[0].taps[3], 1'b0, g_channel[0].taps[2],
                                     1'b0, g_channel[0].taps[1], 1'b0, g_channel[0].taps[0]});
    reg_write(0, LINK_OVERRIDE_HIGH, {1'b0, g_channel[0].taps[7], 1'b0, g_channel[0].taps[6],
                                      1'b0, g_channel[0].taps[5], 1'b0, g_channel[0].taps[4]});
    reg_write(0, LINK_CONTROL, 32'h7);
    wait_link(0, 1'b0, 1000.0);
    @(negedge rx_hold[0]);
    @(posedge g_channel[0].receive.rst_rx_n);
    @(posedge clk_eng);
    reg_read(0, LINK_STATUS, value);
    if (value[0] || value === 'x) fail($sformatf("status %08h after the receive reset", value));
    if (g_channel[0].rx_valid) fail("receive entry while the receive link was down");
    wait_link(0, 1'b1, UP_LIMIT);
    reg_write(0, LINK_CONTROL, 32'h1);
    run_traffic(3000.0);

    // ---- transmit domain reset alone in mid-traffic
    $display("%0t: transmit domain reset alone in mid-traffic", $realtime);
    @(posedge clk_tx);
    tx_reset_request = 1'b1;
    #100;
    tx_reset_request = 1'b0;
    @(posedge rst_tx_n);
    flush_transmit_expectations();
    @(negedge clk_eng);
    if (push_ready !== 2'b00) fail("a transmit push was accepted before the slot count realigned");
    wait_link(0, 1'b0, 1000.0);
    wait_link(1, 1'b0, 1000.0);
    wait_link(0, 1'b1, UP_LIMIT);
    wait_link(1, 1'b1, UP_LIMIT);
    run_traffic(3000.0);

    // ---- engine reset in mid-traffic, which resets the transmit domain too
    $display("%0t: engine reset in mid-traffic, which resets the transmit domain too", $realtime);
    traffic_on = '{1'b0, 1'b0};
    @(posedge clk_eng);
    eng_reset_request = 1'b1;
    #100;
    @(posedge clk_eng);
    eng_reset_request = 1'b0;
    align_offset = -1.0;
    flush_transmit_expectations();
    @(posedge rst_eng_n);
    reg_access(1'b0, LINK_BASE[1] + REG_ADDR_BITS'(LINK_CONTROL), 32'd0, value);
    if (value != 32'h1) fail($sformatf("control %08h in the first cycle after the engine reset", value));
    if (push_ready !== 2'b00) fail("a transmit push was accepted right after the engine reset");
    reg_write(0, LINK_CLOCK_WAIT, 32'd64);
    reg_write(1, LINK_CLOCK_WAIT, 32'd64);
    traffic_on = '{1'b1, 1'b1};
    wait_link(0, 1'b1, UP_LIMIT);
    wait_link(1, 1'b1, UP_LIMIT);
    run_traffic(5000.0);

    // ---- totals
    $display("%0t: totals", $realtime);
    wait (scorer_finished);
    $display("%0d drawn eyes scored as the rules give", eyes_checked);
    if (eyes_checked != (EYE_TRIALS - 1) * NUM_LANES)
      fail("drawn eyes left unchecked");
    traffic_on = '{1'b0, 1'b0};
    #2000;
    for (int ch = 0; ch < 2; ch++) begin
      $display("channel %0d: %0d words checked at the pins, %0d entries checked, slack %0d slots",
               ch, words_checked[ch], entries_checked[ch], min_slack[ch]);
      if (min_slack[ch] < 1)
        fail($sformatf("channel %0d: a word reached the release point without a spare slot", ch));
      if (late_entries[ch] != ch)
        fail($sformatf("channel %0d: %0d late entries", ch, late_entries[ch]));
      if (tx_trainings[ch] == 0)
        fail($sformatf("channel %0d: no transmit training seen by the ASIC", ch));
    end
    check_counter(1, LINK_CLOCK_LOSSES, 0, "clock loss");
    for (int ch = 0; ch < 2; ch++) begin
      check_taps(ch);
      $display("channel %0d: %0d eye trainings, the longest %0.3f us", ch, sweeps[ch],
               train_longest[ch] / 1000.0);
      if (sweeps[ch] == 0 || train_longest[ch] > TRAIN_LIMIT)
        fail($sformatf("channel %0d: eye training takes longer than %0.1f us", ch,
                       TRAIN_LIMIT / 1000.0));
    end

    if (errors == 0)
      $display("TEST PASSED");
    else
      $fatal(1, "TEST FAILED: %0d errors", errors);
    $finish;
  end

  // --------------------------------------------------------------------------
  // Word skew sweep
  // --------------------------------------------------------------------------
  // The return pairs are skewed by whole UIs at one sub-UI phase. Each case
  // retrains both links from a request placed a multiple of four engine
  // cycles after a 400 ns boundary, where the engine clock, the transmit clock
  // and the ASIC's training pattern all repeat. The request time sets the
  // divider start and the receive reset against the pattern, and a shift of
  // every pair by one UI gives the odd offsets, so the earliest pair's offset
  // takes every value 0 to 7.
  localparam int      SKEW_PATTERNS  = 4;
  localparam int      SKEW_UI [SKEW_PATTERNS][8] = '{
    '{0, 1, 0, 1, 0, 1, 0, 1},
    '{0, 2, 0, 2, 0, 2, 0, 2},
    '{0, 3, 0, 3, 0, 3, 0, 3},
    '{1, 3, 0, 2, 2, 0, 3, 1}
  };
  localparam int      SUB_UI_PS      = 300;
  localparam int      REQUEST_STEPS  = 9;
  localparam realtime PATTERN_REPEAT = 400.0;
  localparam realtime CASE_TRAFFIC   = 3000.0;
  localparam int      CASE_FRAMES    = 8;
  localparam string   CHANNEL_NAME [2] = '{"A", "B"};

  bit places_seen [2][SKEW_PATTERNS][8];
  int cases_run    = 0;
  int cases_failed = 0;

  function automatic string skew_list(input int pattern);
    string text = "";
    for (int p = 0; p < 8; p++)
      text = {text, (p == 0) ? "" : " ", $sformatf("%0d", SKEW_UI[pattern][p])};
    return text;
  endfunction

  task automatic skew_case(input int pattern, input int shift, input int step);
    logic [31:0] offsets [2];
    int          places [2];
    int          frames_before [2];
    int          drops_before [2];
    realtime     into;
    int          lead;
    bit          case_failed;

    // Idle words only, so a link that comes up stays up until the request
    traffic_on = '{1'b0, 1'b0};
    wait_link(0, 1'b1, UP_LIMIT);
    wait_link(1, 1'b1, UP_LIMIT);
    #1000;

    // retrain request at a set point of the repeat
    into = $realtime - PATTERN_REPEAT * $floor($realtime / PATTERN_REPEAT);
    #(PATTERN_REPEAT - into + 1.0);
    repeat (4 * step) @(posedge clk_eng);
    reg_write(0, LINK_CONTROL, 32'h3);
    reg_write(1, LINK_CONTROL, 32'h3);

    // skews changed while each receive domain is held
    wait (rx_hold[0]);
    for (int p = 0; p < 8; p++) begin
      g_channel[0].asic.skew_ps[p] = SUB_UI_PS;
      g_channel[0].asic.ui_skew[p] = SKEW_UI[pattern][p] + shift;
    end
    wait (rx_hold[1]);
    for (int p = 0; p < 8; p++) begin
      g_channel[1].asic.skew_ps[p] = SUB_UI_PS;
      g_channel[1].asic.ui_skew[p] = SKEW_UI[pattern][p] + shift;
    end

    wait_link(0, 1'b1, UP_LIMIT);
    wait_link(1, 1'b1, UP_LIMIT);
    for (int ch = 0; ch < 2; ch++) begin
      reg_read(ch, LINK_OFFSETS, offsets[ch]);
      check_taps(ch);
      places[ch] = pattern_place[ch];
      if (places[ch] >= 0)
        places_seen[ch][pattern][places[ch]] = 1'b1;
      frames_before[ch] = frames_checked[ch];
      drops_before[ch]  = link_drops[ch];
      entries_wrong[ch] = 0;
      first_wrong[ch]   = "";
    end

    // return frames over the trained links
    traffic_on = '{1'b1, 1'b1};
    #(CASE_TRAFFIC);
    traffic_on = '{1'b0, 1'b0};
    #500;

    lead = 0;
    for (int p = 1; p < 8; p++)
      if (SKEW_UI[pattern][p] < SKEW_UI[pattern][lead])
        lead = p;

    case_failed = 1'b0;
    for (int ch = 0; ch < 2; ch++) begin
      int    frames = frames_checked[ch] - frames_before[ch];
      int    drops  = link_drops[ch] - drops_before[ch];
      int    lead_offset = int'(offsets[ch][4*lead +: 3]);
      bit    offsets_ok = 1'b1;
      string figures;

      for (int p = 0; p < 8; p++)
        if (((int'(offsets[ch][4*p +: 3]) - lead_offset) & 7)
            != SKEW_UI[pattern][p] - SKEW_UI[pattern][lead])
          offsets_ok = 1'b0;

      figures = {$sformatf("channel %s, pairs 0 to 7 skewed %s UI, shift %0d UI, request %0d: ",
                           CHANNEL_NAME[ch], skew_list(pattern), shift, step),
                 $sformatf("earliest pair %0d at offset %0d (pattern place %0d), OFFSETS %08h, ",
                           lead, lead_offset, places[ch], offsets[ch]),
                 $sformatf("%0d frames checked, %0d wrong entries, %0d link drops", frames,
                           entries_wrong[ch], drops)};
      if (drops > 0 && cause_align[ch])
        figures = {figures, " for alignment loss"};
      if (entries_wrong[ch] > 0)
        figures = {figures, ", first ", first_wrong[ch]};

      if (!offsets_ok) begin
        fail({"word offsets do not differ by the pair skew (LVDS Link, section 5.3): ", figures});
        case_failed = 1'b1;
      end
      if (drops > 0 || entries_wrong[ch] > 0 || frames < CASE_FRAMES || !link_up[ch]) begin
        fail({"aligned word is not the transmitted word (LVDS Link, section 5.3): ", figures});
        case_failed = 1'b1;
      end else begin
        $display("case held: %s", figures);
      end
    end
    cases_run++;
    if (case_failed)
      cases_failed++;
  endtask

  initial if ($test$plusargs("word_skew")) begin : word_skew_steps
    error_limit = 1000;

    #100;
    @(posedge clk_eng);
    eng_reset_request = 1'b0;
    @(posedge rst_eng_n);
    reg_write(0, LINK_CLOCK_WAIT, 32'd64);
    reg_write(1, LINK_CLOCK_WAIT, 32'd64);
    wait_link(0, 1'b1, UP_LIMIT);
    wait_link(1, 1'b1, UP_LIMIT);

    for (int pattern = 0; pattern < SKEW_PATTERNS; pattern++) begin
      $display("%0t: pairs 0 to 7 skewed %s UI", $realtime, skew_list(pattern));
      for (int shift = 0; shift < 2; shift++)
        for (int step = 0; step < REQUEST_STEPS; step++)
          skew_case(pattern, shift, step);
    end

    // every offset of the earliest pair reached
    for (int ch = 0; ch < 2; ch++)
      for (int pattern = 0; pattern < SKEW_PATTERNS; pattern++) begin
        string reached;
        int    count;
        reached = "";
        count   = 0;
        for (int place = 0; place < 8; place++)
          if (places_seen[ch][pattern][place]) begin
            reached = {reached, $sformatf(" %0d", place)};
            count++;
          end
        $display("channel %s, pairs skewed %s UI: pattern places reached%s", CHANNEL_NAME[ch],
                 skew_list(pattern), reached);
        if (count != 8)
          fail({$sformatf("word skew sweep reached %0d of the 8 offsets of the earliest pair, ",
                          count),
                $sformatf("channel %s, pairs skewed %s UI", CHANNEL_NAME[ch], skew_list(pattern))});
      end

    $display("%0d word skew cases, %0d failed", cases_run, cases_failed);
    if (errors == 0)
      $display("TEST PASSED");
    else
      $fatal(1, "TEST FAILED: %0d errors", errors);
    $finish;
  end

  initial begin
    #($test$plusargs("word_skew") ? 5_000_000 : 2_000_000);
    $fatal(1, "TEST FAILED: time limit");
  end

endmodule

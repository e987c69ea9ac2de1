// ============================================================================
// asic_model.sv
// Pin-electronics ASIC model on one channel's link
// ============================================================================

`timescale 1ps/1ps

module asic_model #(
  parameter string       NAME           = "asic",
  parameter logic [23:0] TX_LANE_MAP    = 24'hFAC688,
  parameter logic [23:0] RX_LANE_MAP    = 24'hFAC688,
  parameter logic        LANE_MSB_FIRST = 1'b1
) (
  input  logic       tx_clk,
  input  logic [7:0] tx_data,
  output logic       rx_clk,
  output logic [7:0] rx_data
);

  import gte_pkg::*;
  import tb_pkg::*;

  gddr6_model #(.NAME({NAME, ".device"})) device ();

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  int  write_offset     = 61;       // K, slots from WR to its first data word
  int  tck_per_slot     = 8;
  int  round_trip_ns    = 1000;     // link input of a command to link output of its header
  real return_ppm       = 0.0;      // positive is slow
  int  clock_offset_ps  = 0;        // return clock after its data edge
  int  lane_skew_ps [8] = '{default: 0};
  bit  verbose          = 1'b0;
  bit  log_commands     = 1'b1;
  bit  drop_on_stop     = 1'b1;     // a stopped return clock loses queued frames
  bit  answer_training  = 1'b1;     // send training words on LINK_RX_TRAIN_START
  bit  own_refresh      = 1'b1;     // refresh the device while the transmit link is lost
  int  refresh_tck      = 1900;     // interval of those refreshes
  bit  fail_every_bit   = 1'b0;     // every data, DBI and EDC bit of every return fails

  localparam int  SLOT_PS       = 8000;
  localparam real UI_PS_NOMINAL = 2000.0;

  // --------------------------------------------------------------------------
  // Error injection
  // --------------------------------------------------------------------------
  typedef struct {
    inject_kind_t        kind;
    logic                any_address;
    logic [3:0]          bank;
    logic [ROW_BITS-1:0] row;
    logic [COL_BITS-1:0] col;
    int                  bit_index;
    int                  count;
  } inject_t;

  inject_t injections [$];
  int      injected;

  function automatic void inject(input inject_kind_t kind, input logic any_address,
                                 input logic [3:0] bank, input logic [ROW_BITS-1:0] row,
                                 input logic [COL_BITS-1:0] col, input int bit_index,
                                 input int count);
    inject_t item;
    item.kind        = kind;
    item.any_address = any_address;
    item.bank        = bank;
    item.row         = row;
    item.col         = col;
    item.bit_index   = bit_index;
    item.count       = count;
    injections.push_back(item);
  endfunction

  // Returns the bit to flip for this burst, or -1, and uses up one count.
  function automatic int take_injection(input inject_kind_t kind, input logic [3:0] bank,
                                        input logic [ROW_BITS-1:0] row,
                                        input logic [COL_BITS-1:0] col);
    foreach (injections[i]) begin
      if (injections[i].kind == kind && injections[i].count != 0 &&
          (injections[i].any_address ||
           (injections[i].bank == bank && injections[i].row == row && injections[i].col == col))) begin
        if (injections[i].count > 0) injections[i].count--;
        injected++;
        return injections[i].bit_index;
      end
    end
    return -1;
  endfunction

  // One-off flips of the next words on the return link
  int return_bit_flips [$];

  // --------------------------------------------------------------------------
  // Statistics and logs
  // --------------------------------------------------------------------------
  typedef struct {
    longint slot;
    realtime arrival;
    word_t  word;
  } command_log_t;

  command_log_t command_log [$];
  int     commands;
  int     bad_words;
  int     idle_words;
  int     train_words;
  int     control_words [word_t];   // words other than commands and data, by value
  int     reservation_overlaps;
  int     realigns;
  int     tx_train_next;
  int     transmit_losses;
  int     own_refreshes;
  int     frames_sent;
  int     failed_reads;
  int     failed_writes;
  int     frames_dropped;
  int     commands_dropped;
  realtime max_round_trip;
  realtime last_round_trip;

  // --------------------------------------------------------------------------
  // Transmit link deserializer
  // --------------------------------------------------------------------------
  logic [7:0]  history [8];     // per pair, newest UI in bit 0
  logic [7:0]  train_pattern [8];
  longint      ui_count;
  int          word_phase;
  int          train_phase;
  int          train_hits;
  logic        aligned;
  logic        ever_aligned;
  logic        link_lost;
  logic        own_precharged;
  longint      own_next_slot;
  realtime     slot_origin;
  realtime     last_tx_edge;

  initial begin
    for (int p = 0; p < 8; p++) begin
      history[p] = '0;
      for (int ui = 0; ui < 4; ui++) begin
        train_pattern[p][7-ui] = TRAIN_WORD_A[word_bit(TX_LANE_MAP, LANE_MSB_FIRST, p, ui)];
        train_pattern[p][3-ui] = TRAIN_WORD_B[word_bit(TX_LANE_MAP, LANE_MSB_FIRST, p, ui)];
      end
    end
    ui_count    = 0;
    word_phase  = 0;
    train_phase = -1;
    train_hits  = 0;
    aligned      = 1'b0;
    ever_aligned = 1'b0;
    slot_origin  = 0;
    last_tx_edge = 0;
    if (!lane_map_ok(TX_LANE_MAP) || !lane_map_ok(RX_LANE_MAP))
      $fatal(1, "%s: lane map is not a permutation", NAME);
  end

  function automatic logic training_seen();
    for (int p = 0; p < 8; p++) if (history[p] != train_pattern[p]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic word_t assemble_word();
    word_t w = '0;
    for (int p = 0; p < 8; p++)
      for (int ui = 0; ui < 4; ui++)
        w[word_bit(TX_LANE_MAP, LANE_MSB_FIRST, p, ui)] = history[p][3-ui];
    return w;
  endfunction

  always @(posedge tx_clk or negedge tx_clk) begin
    for (int p = 0; p < 8; p++) history[p] = {history[p][6:0], tx_data[p]};
    ui_count++;
    last_tx_edge = $realtime;

    // alignment on A, B training pairs
    if (training_seen()) begin
      automatic int phase = int'(ui_count % 4);
      if (phase == train_phase) train_hits++;
      else begin
        train_phase = phase;
        train_hits  = 1;
      end
      if (train_hits >= 4 && (!aligned || phase != word_phase)) begin
        if (aligned) realigns++;
        aligned      = 1'b1;
        ever_aligned = 1'b1;
        word_phase   = phase;
        set_origin($realtime);
        if (verbose) $display("%t %s: transmit link aligned", $time, NAME);
      end
    end

    if (aligned && int'(ui_count % 4) == word_phase) receive_word(assemble_word(), $realtime);
  end

  // --------------------------------------------------------------------------
  // Commands and write data
  // --------------------------------------------------------------------------
  typedef struct {
    word_t      word;
    longint     slot;
    longint     tck;
    realtime    arrival;
    logic       data_done;
    pin_burst_t pins;
  } pending_t;

  pending_t pending [$];
  longint   pending_base;        // sequence number of pending[0]
  longint   sequence_next;

  typedef struct {
    longint order;
    int     index;
  } reservation_t;

  reservation_t reserved [longint];

  initial begin
    pending_base  = 0;
    sequence_next = 0;
  end

  // The ASIC loses alignment and decodes nothing until training finds the
  // new boundary. A WR whose data slots are lost is dropped when it is due.
  function automatic void slip_transmit_link();
    aligned    = 1'b0;
    word_phase = (word_phase + 1) % 4;
    train_hits = 0;
    reserved.delete();
    lose_transmit();
  endfunction

  // Slot numbers keep counting across a realignment, so device time never
  // runs backwards, and a stopped transmit clock leaves a gap.
  longint last_slot = -1;

  function automatic void set_origin(input realtime arrival);
    longint slot = last_slot + 1;
    if (last_slot >= 0 && longint'((arrival - slot_origin) / SLOT_PS) > slot)
      slot = longint'((arrival - slot_origin) / SLOT_PS);
    slot_origin = arrival - realtime'(slot) * SLOT_PS;
    last_slot   = slot - 1;
  endfunction

  function automatic longint slot_of(input realtime arrival);
    return longint'((arrival - slot_origin) / SLOT_PS);
  endfunction

  function automatic void receive_word(input word_t w, input realtime arrival);
    longint slot = slot_of(arrival);
    last_slot = slot;

    if (reserved.exists(slot)) begin
      reservation_t r = reserved[slot];
      int position = int'(r.order - pending_base);
      reserved.delete(slot);
      if (position >= 0 && position < pending.size()) begin
        if (r.index < 8) pending[position].pins.data[32*r.index +: 32] = w;
        else begin
          pending[position].pins.dbi = w;
          pending[position].data_done = 1'b1;
        end
      end
    end else if (cmd_word_ok(w)) begin
      receive_command(w, slot, arrival);
    end else begin
      if (control_words.exists(w)) control_words[w]++;
      else                         control_words[w] = 1;
      if (w == IDLE_WORD) begin
        idle_words++;
      end else if (w == TRAIN_WORD_A || w == TRAIN_WORD_B) begin
        train_words++;
      end else begin
        bad_words++;
        if (verbose) $display("%t %s: bad control word %h in slot %0d", $time, NAME, w, slot);
      end
    end

    play_ready(slot);
  endfunction

  function automatic void receive_command(input word_t w, input longint slot, input realtime arrival);
    op_t op = cmd_op(w);
    pending_t entry;

    if (link_lost) begin
      link_lost = 1'b0;
      if (verbose) $display("%t %s: transmit link back, %0d own refreshes", $time, NAME, own_refreshes);
    end

    if (op == OP_LINK) begin
      case (w[15:12])
        LINK_RX_TRAIN_START: return_training = answer_training;
        LINK_RX_TRAIN_STOP:  return_training = 1'b0;
        LINK_TX_TRAIN_NEXT:  tx_train_next++;
        default:             bad_words++;
      endcase
      if (verbose) $display("%t %s: LINK %0h", $time, NAME, w[15:12]);
      return;
    end

    commands++;
    if (verbose) $display("%t %s: %s %h in slot %0d", $time, NAME, op_name(op), w, slot);
    if (log_commands) command_log.push_back('{slot: slot, arrival: arrival, word: w});
    if (op == OP_NOP) return;

    entry.word      = w;
    entry.slot      = slot;
    entry.tck       = slot * tck_per_slot + longint'(w[23:20]);
    entry.arrival   = arrival;
    entry.data_done = (op != OP_WR);
    entry.pins      = '0;

    if (op == OP_WR)
      for (int i = 0; i <= 8; i++) begin
        longint data_slot = slot + write_offset + i;
        if (reserved.exists(data_slot)) begin
          reservation_overlaps++;
          $display("%t %s: WR in slot %0d reserves slot %0d twice", $time, NAME, slot, data_slot);
        end
        reserved[data_slot] = '{order: sequence_next, index: i};
      end
    pending.push_back(entry);
    sequence_next++;
  endfunction

  // Every command plays a fixed delay of K + 9 slots after its slot, so a WR
  // has all of its data when it reaches the device.
  function automatic void play_ready(input longint slot);
    while (pending.size() > 0 && pending[0].slot + write_offset + 9 <= slot) begin
      pending_t entry = pending.pop_front();
      pending_base++;
      if (entry.data_done) play(entry);
      else begin
        commands_dropped++;
        $display("%t %s: WR in slot %0d lost its data", $time, NAME, entry.slot);
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Own refresh while the transmit link is lost
  // --------------------------------------------------------------------------
  // From a loss of transmit alignment or of the forwarded clock until the
  // first command after realignment, the ASIC refreshes the device itself.
  // It waits OWN_START_SLOTS after the loss, so the commands already played
  // meet tWR, tRTP and tRFC, then precharges all banks and refreshes every
  // refresh_tck.
  localparam int OWN_START_SLOTS = 32;
  localparam int OWN_PREA_SLOTS  = 4;
  localparam int CLOCK_GONE_PS   = 2 * SLOT_PS;

  initial begin
    link_lost       = 1'b0;
    own_precharged  = 1'b0;
    own_next_slot   = 0;
    transmit_losses = 0;
    own_refreshes   = 0;
  end

  function automatic void lose_transmit();
    if (!ever_aligned || link_lost) return;
    link_lost      = 1'b1;
    own_precharged = 1'b0;
    own_next_slot  = slot_of($realtime) + OWN_START_SLOTS;
    transmit_losses++;
    if (verbose) $display("%t %s: transmit link lost", $time, NAME);
  endfunction

  function automatic void own_command(input op_t op, input longint slot);
    pending_t entry;
    entry.word      = cmd_word(op, 4'd0, 4'd0, '0);
    entry.slot      = slot;
    entry.tck       = slot * tck_per_slot;
    entry.arrival   = $realtime;
    entry.data_done = 1'b1;
    entry.pins      = '0;
    pending.push_back(entry);
    sequence_next++;
    last_slot = slot;
  endfunction

  initial begin
    forever begin
      #(SLOT_PS);

      // A receiver without its forwarded clock has lost its word boundary
      if (aligned && $realtime - last_tx_edge > CLOCK_GONE_PS) begin
        aligned    = 1'b0;
        train_hits = 0;
        reserved.delete();
        lose_transmit();
      end

      if (link_lost && own_refresh) begin
        automatic longint now_slot = slot_of($realtime);
        automatic longint slot     = (now_slot > last_slot) ? now_slot : last_slot + 1;
        if (slot >= own_next_slot) begin
          if (!own_precharged) begin
            own_command(OP_PREA, slot);
            own_precharged = 1'b1;
            own_next_slot  = slot + OWN_PREA_SLOTS;
          end else begin
            own_command(OP_REFAB, slot);
            own_refreshes++;
            own_next_slot = slot + longint'(refresh_tck / tck_per_slot);
          end
        end
        play_ready(now_slot);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Device playback and return frames
  // --------------------------------------------------------------------------
  typedef struct {
    word_t               words [READ_FRAME_WORDS];
    int                  length;
    realtime             ready;
    realtime             arrival;
    logic                write;
    logic [3:0]          bank;
    logic [ROW_BITS-1:0] row;
    logic [COL_BITS-1:0] col;
  } frame_t;

  frame_t returns [$];

  // Frames as they leave on the return link, kept while keep_sent is set
  bit     keep_sent = 1'b0;
  frame_t sent [$];

  // Frames held back while hold_returns is set, sent later by release_held
  bit     hold_returns = 1'b0;
  frame_t held [$];
  int     frames_held;
  int     frames_released;

  function automatic void play(input pending_t entry);
    op_t                 op   = cmd_op(entry.word);
    logic [3:0]          bank = entry.word[19:16];
    logic [COL_BITS-1:0] col  = cmd_col(entry.word);
    logic [ROW_BITS-1:0] row;
    pin_burst_t          pins;
    burst_pins2_t        edc;
    frame_t              frame;
    int                  flip;

    frame.words  = '{default: '0};
    frame.length = 0;
    device.command(op, bank, entry.word, entry.tck);
    if (op != OP_RD && op != OP_WR) return;
    row = device.banks[bank].row;
    frame.write = (op == OP_WR);
    frame.bank  = bank;
    frame.row   = row;
    frame.col   = col;

    if (op == OP_RD) begin
      device.read_burst(bank, col, pins, edc);
      frame.length   = READ_FRAME_WORDS;
      frame.words[0] = hdr_word(KIND_HDR_READ, cmd_tag(entry.word), '0);
      for (int w = 0; w < 8; w++) frame.words[1 + w] = link_data_word(pins.data, w);
      frame.words[9]  = pins.dbi;
      frame.words[10] = edc;

      flip = take_injection(INJECT_READ_DATA, bank, row, col);
      if (flip >= 0) frame.words[1 + flip / 32][flip % 32] ^= 1'b1;
      flip = take_injection(INJECT_READ_DBI, bank, row, col);
      if (flip >= 0) frame.words[9][flip % 32] ^= 1'b1;
      flip = take_injection(INJECT_READ_EDC, bank, row, col);
      if (flip >= 0) frame.words[10][flip % 32] ^= 1'b1;

      // Inverting DBI alone inverts every logical bit where read DBI is on
      if (fail_every_bit) begin
        pins.dbi        = ~pins.dbi;
        frame.words[9]  = pins.dbi;
        frame.words[10] = ~edc_of(pins, device.crc_order);
        failed_reads++;
      end
    end else begin
      pins = entry.pins;
      flip = take_injection(INJECT_WRITE_DATA, bank, row, col);
      if (flip >= 0) pins.data[flip % 256] ^= 1'b1;
      edc = device.write_burst(bank, col, pins);
      frame.length   = WEDC_FRAME_WORDS;
      frame.words[0] = hdr_word(KIND_HDR_WEDC, cmd_tag(entry.word), '0);
      frame.words[1] = edc;

      flip = take_injection(INJECT_WRITE_EDC, bank, row, col);
      if (flip >= 0) frame.words[1][flip % 32] ^= 1'b1;
      if (fail_every_bit) begin
        frame.words[1] = ~frame.words[1];
        failed_writes++;
      end
    end

    flip = take_injection(INJECT_HEADER, bank, row, col);
    if (flip >= 0) frame.words[0][flip % 8] ^= 1'b1;

    frame.arrival = entry.arrival;
    frame.ready   = entry.arrival + realtime'(round_trip_ns) * 1000.0;
    if (hold_returns) begin
      held.push_back(frame);
      frames_held++;
    end else returns.push_back(frame);
  endfunction

  // --------------------------------------------------------------------------
  // Held frames
  // --------------------------------------------------------------------------
  function automatic tag_t frame_tag(input frame_t frame);
    return frame.words[0][27:21];
  endfunction

  function automatic tag_t held_tag(input int position);
    return frame_tag(held[position]);
  endfunction

  // Whether a RD or WR with this wire tag has been received and its frame
  // not yet sent
  function automatic logic tag_in_flight(input tag_t tag);
    foreach (pending[i]) begin
      op_t op = cmd_op(pending[i].word);
      if ((op == OP_RD || op == OP_WR) && cmd_tag(pending[i].word) == tag) return 1'b1;
    end
    foreach (returns[i])
      if (frame_tag(returns[i]) == tag) return 1'b1;
    return 1'b0;
  endfunction

  // Sends the held frames at the given positions next, ahead of every queued
  // frame, in the order given. The other held frames are dropped.
  function automatic void release_held(input int positions [$]);
    for (int i = positions.size() - 1; i >= 0; i--) begin
      frame_t frame = held[positions[i]];
      frame.ready = $realtime;
      returns.push_front(frame);
      frames_released++;
    end
    frames_dropped += held.size() - positions.size();
    held.delete();
  endfunction

  // --------------------------------------------------------------------------
  // Stray frames
  // --------------------------------------------------------------------------
  // Each of these leaves the header check valid, so the frame is parsed as a
  // return of the given tag.
  int strays_queued;

  function automatic word_t retagged_header(input word_t header, input tag_t tag);
    return hdr_word(header[31:28], tag, header[20:8]);
  endfunction

  // The next frame to be sent goes out with another tag, in place of its own
  function automatic logic retag_next(input tag_t tag, output tag_t own, output logic write);
    if (returns.size() == 0) return 1'b0;
    own   = frame_tag(returns[0]);
    write = returns[0].write;
    returns[0].words[0] = retagged_header(returns[0].words[0], tag);
    strays_queued++;
    return 1'b1;
  endfunction

  // A copy of the next frame, with another tag, is sent at once ahead of it
  function automatic logic copy_ahead(input tag_t tag, output tag_t own);
    frame_t frame;
    if (returns.size() == 0) return 1'b0;
    frame          = returns[0];
    own            = frame_tag(frame);
    frame.words[0] = retagged_header(frame.words[0], tag);
    frame.ready    = $realtime;
    frame.arrival  = $realtime;
    returns.push_front(frame);
    strays_queued++;
    return 1'b1;
  endfunction

  // A read frame of zero words goes out at once, ahead of every queued frame
  function automatic void send_read_frame(input tag_t tag);
    frame_t frame;
    frame.words    = '{default: '0};
    frame.words[0] = hdr_word(KIND_HDR_READ, tag, '0);
    frame.length   = READ_FRAME_WORDS;
    frame.ready    = $realtime;
    frame.arrival  = $realtime;
    frame.write    = 1'b0;
    frame.bank     = '0;
    frame.row      = '0;
    frame.col      = '0;
    returns.push_front(frame);
    strays_queued++;
  endfunction

  // --------------------------------------------------------------------------
  // Return link serializer
  // --------------------------------------------------------------------------
  logic    return_training;
  logic    return_stopped;
  int      return_slips;
  word_t   frame_words [$];
  logic    train_toggle;
  word_t   last_word;

  function automatic word_t next_return_word();
    word_t w;
    if (frame_words.size() > 0) w = frame_words.pop_front();
    else if (return_training) begin
      w = train_toggle ? TRAIN_WORD_B : TRAIN_WORD_A;
      train_toggle = !train_toggle;
    end else if (returns.size() > 0 && returns[0].ready <= $realtime) begin
      frame_t frame = returns.pop_front();
      last_round_trip = $realtime - frame.arrival;
      if (last_round_trip > max_round_trip) max_round_trip = last_round_trip;
      for (int i = 0; i < frame.length; i++) frame_words.push_back(frame.words[i]);
      frames_sent++;
      if (keep_sent) sent.push_back(frame);
      w = frame_words.pop_front();
    end else w = IDLE_WORD;
    if (!return_training) train_toggle = 1'b0;
    if (return_bit_flips.size() > 0) begin
      int flip = return_bit_flips.pop_front();
      w[flip % 32] ^= 1'b1;
    end
    last_word = w;
    return w;
  endfunction

  function automatic void flush_returns();
    frames_dropped += returns.size();
    if (frame_words.size() > 0) frames_dropped++;
    returns.delete();
    frame_words.delete();
  endfunction

  // Delays the return data by one UI against the clock from the next word on.
  function automatic void slip_return_link();
    return_slips++;
  endfunction

  task automatic stop_return_clock(input int duration_ns);
    return_stopped = 1'b1;
    if (drop_on_stop) flush_returns();
    #(longint'(duration_ns) * 1000);
    return_stopped = 1'b0;
  endtask

  // Delayed pin updates run in their own processes. Verilator 5.046 holds the
  // calling process for the delay of an intra-assignment nonblocking delay.
  task automatic drive_lane(input int pair, input logic value);
    if (lane_skew_ps[pair] == 0) rx_data[pair] = value;
    else fork
      begin
        #(lane_skew_ps[pair]);
        rx_data[pair] = value;
      end
    join_none
  endtask

  task automatic drive_clock(input logic level);
    if (clock_offset_ps == 0) rx_clk = level;
    else fork
      begin
        #(clock_offset_ps);
        rx_clk = level;
      end
    join_none
  endtask

  initial begin
    real     next_edge;
    real     wait_ps;
    logic    clock_level;
    word_t   w;
    int      extra;

    rx_clk          = 1'b0;
    rx_data         = '0;
    return_training = 1'b0;
    return_stopped  = 1'b0;
    return_slips    = 0;
    train_toggle    = 1'b0;
    max_round_trip  = 0;
    last_round_trip = 0;
    clock_level     = 1'b0;
    extra           = 0;
    next_edge       = 0.0;

    forever begin
      // a stopped clock holds its level, so no edge is lost or added
      if (return_stopped) begin
        while (return_stopped) #1000;
        next_edge = $realtime;
      end

      w = next_return_word();
      for (int ui = 0; ui < 4; ui++) begin
        while (return_slips > extra) begin
          next_edge  += UI_PS_NOMINAL * (1.0 + return_ppm * 1.0e-6);
          wait_ps     = next_edge - $realtime;
          if (wait_ps > 0.0) #(wait_ps);
          clock_level = !clock_level;
          drive_clock(clock_level);
          extra++;
        end

        next_edge += UI_PS_NOMINAL * (1.0 + return_ppm * 1.0e-6);
        wait_ps    = next_edge - $realtime;
        if (wait_ps > 0.0) #(wait_ps);
        for (int p = 0; p < 8; p++) drive_lane(p, w[word_bit(RX_LANE_MAP, LANE_MSB_FIRST, p, ui)]);
        clock_level = !clock_level;
        drive_clock(clock_level);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reports
  // --------------------------------------------------------------------------
  function automatic void report();
    $display("%s: %0d commands, %0d frames sent, %0d dropped, %0d bad words, %0d overlaps, %0d realigns",
             NAME, commands, frames_sent, frames_dropped, bad_words, reservation_overlaps, realigns);
    $display("%s: max round trip %0.1f ns, %0d injections used", NAME, max_round_trip / 1000.0, injected);
    $display("%s: %0d transmit losses, %0d own refreshes", NAME, transmit_losses, own_refreshes);
    if (frames_held != 0)
      $display("%s: %0d frames held back, %0d released", NAME, frames_held, frames_released);
    if (strays_queued != 0)
      $display("%s: %0d stray frames queued", NAME, strays_queued);
    device.report();
  endfunction

endmodule

// ============================================================================
// gte_top.sv
// Traffic-engine image top level
// ============================================================================

module gte_top
  import gte_pkg::*;
#(
  parameter logic [23:0] LANE_MAP_A_TX   = 24'o76543210,
  parameter logic [23:0] LANE_MAP_A_RX   = 24'o76543210,
  parameter logic [23:0] LANE_MAP_B_TX   = 24'o76543210,
  parameter logic [23:0] LANE_MAP_B_RX   = 24'o76543210,
  parameter bit          LANE_MSB_FIRST  = 1'b1,
  parameter bit          CRC_INPUT_MSB   = 1'b0,
  parameter bit          CRC_OUTPUT_MSB  = 1'b1,
  parameter bit          EDC_LANE_SWAP   = 1'b0,
  parameter int          SDRAM_INIT_WAIT = 20000
) (
  // Reference clocks
  input  logic        ref_clk_eng,
  input  logic        ref_clk_tx,
  input  logic        ref_clk_sdr,

  // Channel A link
  output logic [7:0]  tx_a_data,
  output logic        tx_a_clk,
  input  logic [7:0]  rx_a_data,
  input  logic        rx_a_clk,

  // Channel B link
  output logic [7:0]  tx_b_data,
  output logic        tx_b_clk,
  input  logic [7:0]  rx_b_data,
  input  logic        rx_b_clk,

  // SDRAM
  output logic        sdr_clk,
  output logic        sdr_cke,
  output logic        sdr_cs_n,
  output logic        sdr_ras_n,
  output logic        sdr_cas_n,
  output logic        sdr_we_n,
  output logic [1:0]  sdr_ba,
  output logic [12:0] sdr_a,
  output logic [1:0]  sdr_dqm,
  inout  wire  [15:0] sdr_dq,

  // USB FIFO bridge
  input  logic        usb_clk,
  inout  wire  [7:0]  usb_d,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,

  // Board
  input  logic        rst_btn_n,
  input  logic [1:0]  trig_in,
  output logic [1:0]  trig_out,
  output logic [3:0]  led
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic       clk_eng, clk_tx, eclk_tx_l, eclk_tx_r, clk_sdr, clk_usb;
  logic       rst_eng_n, rst_tx_n, rst_sdr_n, rst_usb_n;
  logic [3:0] pll_lock;
  logic [3:0] rst_req;
  logic       tx_gearing_reset;

  clock_reset u_clocks (
    .ref_clk_eng    (ref_clk_eng),
    .ref_clk_tx     (ref_clk_tx),
    .ref_clk_sdr    (ref_clk_sdr),
    .usb_clk        (usb_clk),
    .rst_btn_n      (rst_btn_n),
    .rst_req        (rst_req),
    .clk_eng        (clk_eng),
    .clk_tx         (clk_tx),
    .eclk_tx_l      (eclk_tx_l),
    .eclk_tx_r      (eclk_tx_r),
    .clk_sdr        (clk_sdr),
    .clk_usb        (clk_usb),
    .rst_eng_n      (rst_eng_n),
    .rst_tx_n       (rst_tx_n),
    .rst_sdr_n      (rst_sdr_n),
    .rst_usb_n      (rst_usb_n),
    .pll_lock       (pll_lock),
    .tx_clk_div_rst (tx_gearing_reset)
  );

  // --------------------------------------------------------------------------
  // Slot timing
  // --------------------------------------------------------------------------
  slot_t      slot_base;
  logic [1:0] slot_n;
  logic       frame_start, frame_phase;
  slot_t      slot_count;
  logic       slot_ready;

  slot_timer u_slot_timer (
    .clk_eng     (clk_eng),
    .rst_eng_n   (rst_eng_n),
    .slot_base   (slot_base),
    .slot_n      (slot_n),
    .frame_start (frame_start),
    .frame_phase (frame_phase)
  );

  tx_slot_counter u_tx_slot_counter (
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

  // --------------------------------------------------------------------------
  // Register bus
  // --------------------------------------------------------------------------
  localparam int NUM_EXTERNAL = 2 * NUM_CHANNELS;

  reg_req_t                     reg_req;
  reg_rsp_t [NUM_EXTERNAL-1:0]  reg_rsp;

  // --------------------------------------------------------------------------
  // Channels
  // --------------------------------------------------------------------------
  logic [NUM_CHANNELS-1:0]        rec_valid, rec_last, rec_ready;
  logic [NUM_CHANNELS-1:0][31:0]  rec_data;
  logic [NUM_CHANNELS-1:0][15:0]  channel_status;
  logic [NUM_CHANNELS-1:0]        channel_event, channel_trigger;

  logic [NUM_CHANNELS-1:0][7:0]   tx_data_pins, rx_data_pins;
  logic [NUM_CHANNELS-1:0]        tx_clk_pins, rx_clk_pins;
  logic [NUM_CHANNELS-1:0]        eclk_tx_sides;

  assign tx_a_data       = tx_data_pins[0];
  assign tx_b_data       = tx_data_pins[1];
  assign tx_a_clk        = tx_clk_pins[0];
  assign tx_b_clk        = tx_clk_pins[1];
  assign rx_data_pins[0] = rx_a_data;
  assign rx_data_pins[1] = rx_b_data;
  assign rx_clk_pins[0]  = rx_a_clk;
  assign rx_clk_pins[1]  = rx_b_clk;

  // Icarus loses the generate index for the rest of the channel block after a
  // port expression that tests it, so each side's edge clock is picked by an
  // index here.
  assign eclk_tx_sides = {eclk_tx_r, eclk_tx_l};

  for (genvar ch = 0; ch < NUM_CHANNELS; ch++) begin : g_channel
    localparam logic [REG_ADDR_BITS-1:0] CH_BASE = (ch == 0) ? REG_BASE_CH0 : REG_BASE_CH1;
    localparam logic [23:0] TX_MAP = (ch == 0) ? LANE_MAP_A_TX : LANE_MAP_B_TX;
    localparam logic [23:0] RX_MAP = (ch == 0) ? LANE_MAP_A_RX : LANE_MAP_B_RX;

    // Transmit side
    logic       tx_push, tx_entry_ready, tx_ready, underrun;
    tx_entry_t  tx_entry;
    logic       sequence_valid, sequence_ready, sequence_done;
    logic [1:0] sequence_code;

    // Receive side
    logic       rx_valid;
    rx_entry_t  rx_entry;
    logic       rx_hold, rx_restart, rx_train, rx_sync, override_enable;
    logic [NUM_LANES-1:0][link_pkg::TAP_BITS-1:0] override_taps, taps;
    logic [NUM_LANES-1:0][2:0] offsets;
    logic       clock_present, restart_busy, rx_ready, train_done, train_failed;
    logic       rx_aligned, rx_align_lost;
    logic [7:0] header_errors;

    // Channel status
    logic       link_up, clock_lost, align_lost, tx_underrun, recover;
    logic       busy, aborted;

    link_tx #(
      .LANE_MAP       (TX_MAP),
      .LANE_MSB_FIRST (LANE_MSB_FIRST)
    ) u_link_tx (
      .clk_eng        (clk_eng),
      .rst_eng_n      (rst_eng_n),
      .push           (tx_push),
      .entry          (tx_entry),
      .ready          (tx_entry_ready),
      .tx_ready       (tx_ready),
      .sequence_valid (sequence_valid),
      .sequence_code  (sequence_code),
      .sequence_ready (sequence_ready),
      .sequence_done  (sequence_done),
      .underrun       (underrun),
      .clk_tx         (clk_tx),
      .rst_tx_n       (rst_tx_n),
      .eclk_tx        (eclk_tx_sides[ch]),
      .gearing_reset  (tx_gearing_reset),
      .slot_count     (slot_count),
      .slot_ready     (slot_ready),
      .tx_data        (tx_data_pins[ch]),
      .tx_clk         (tx_clk_pins[ch])
    );

    link_rx #(
      .LANE_MAP       (RX_MAP),
      .LANE_MSB_FIRST (LANE_MSB_FIRST)
    ) u_link_rx (
      .clk_eng         (clk_eng),
      .rst_eng_n       (rst_eng_n),
      .rx_valid        (rx_valid),
      .rx_entry        (rx_entry),
      .hold            (rx_hold),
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
      .rx_data         (rx_data_pins[ch]),
      .rx_clk          (rx_clk_pins[ch])
    );

    link_ctrl #(
      .BASE (CH_BASE + REG_ADDR_BITS'(REG_OFS_LINK))
    ) u_link_ctrl (
      .clk_eng         (clk_eng),
      .rst_eng_n       (rst_eng_n),
      .reg_req         (reg_req),
      .reg_rsp         (reg_rsp[2 * ch + 1]),
      .recover         (recover),
      .link_up         (link_up),
      .clock_lost      (clock_lost),
      .align_lost      (align_lost),
      .tx_underrun     (tx_underrun),
      .tx_ready        (tx_ready),
      .sequence_valid  (sequence_valid),
      .sequence_code   (sequence_code),
      .sequence_ready  (sequence_ready),
      .sequence_done   (sequence_done),
      .underrun        (underrun),
      .rx_hold         (rx_hold),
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

    channel_engine #(
      .BASE             (CH_BASE),
      .CHANNEL          (1'(ch)),
      .INPUT_MSB_FIRST  (CRC_INPUT_MSB),
      .OUTPUT_MSB_FIRST (CRC_OUTPUT_MSB),
      .EDC_LANE_SWAP    (EDC_LANE_SWAP)
    ) u_engine (
      .clk_eng          (clk_eng),
      .rst_eng_n        (rst_eng_n),
      .reg_req          (reg_req),
      .reg_rsp          (reg_rsp[2 * ch]),
      .slot_base        (slot_base),
      .slot_n           (slot_n),
      .frame_start      (frame_start),
      .tx_push          (tx_push),
      .tx_entry         (tx_entry),
      .tx_entry_ready   (tx_entry_ready),
      .rx_valid         (rx_valid),
      .rx_entry         (rx_entry),
      .link_up          (link_up),
      .clock_lost       (clock_lost),
      .align_lost       (align_lost),
      .tx_underrun      (tx_underrun),
      .tx_ready         (tx_ready),
      .recovery_request (recover),
      .rec_valid        (rec_valid[ch]),
      .rec_data         (rec_data[ch]),
      .rec_last         (rec_last[ch]),
      .rec_ready        (rec_ready[ch]),
      .trig_in          (channel_trigger[ch]),
      .busy             (busy),
      .aborted          (aborted)
    );

    assign channel_status[ch] = {12'd0, rx_aligned, link_up, aborted, busy};
    assign channel_event[ch]  = aborted;
  end

  // --------------------------------------------------------------------------
  // Host bridge, register bus and fail log
  // --------------------------------------------------------------------------
  host_top #(
    .NUM_EXTERNAL    (NUM_EXTERNAL),
    .SDRAM_INIT_WAIT (SDRAM_INIT_WAIT)
  ) u_host (
    .clk_eng          (clk_eng),
    .rst_eng_n        (rst_eng_n),
    .clk_sdr          (clk_sdr),
    .rst_sdr_n        (rst_sdr_n),
    .clk_usb          (clk_usb),
    .rst_usb_n        (rst_usb_n),
    .rst_tx_n         (rst_tx_n),
    .pll_lock         (pll_lock),
    .rst_req          (rst_req),
    .usb_d            (usb_d),
    .usb_rxf_n        (usb_rxf_n),
    .usb_txe_n        (usb_txe_n),
    .usb_rd_n         (usb_rd_n),
    .usb_wr_n         (usb_wr_n),
    .usb_oe_n         (usb_oe_n),
    .usb_siwu_n       (usb_siwu_n),
    .sdr_clk          (sdr_clk),
    .sdr_cke          (sdr_cke),
    .sdr_cs_n         (sdr_cs_n),
    .sdr_ras_n        (sdr_ras_n),
    .sdr_cas_n        (sdr_cas_n),
    .sdr_we_n         (sdr_we_n),
    .sdr_ba           (sdr_ba),
    .sdr_a            (sdr_a),
    .sdr_dqm          (sdr_dqm),
    .sdr_dq           (sdr_dq),
    .reg_req          (reg_req),
    .reg_rsp_external (reg_rsp),
    .rec_valid        (rec_valid),
    .rec_data         (rec_data),
    .rec_last         (rec_last),
    .rec_ready        (rec_ready),
    .trig_in          (trig_in),
    .trig_out         (trig_out),
    .led              (led),
    .channel_status   (channel_status),
    .channel_event    (channel_event),
    .channel_trigger  (channel_trigger)
  );

endmodule

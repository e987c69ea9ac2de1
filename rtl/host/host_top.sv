// ============================================================================
// host_top.sv
// Host bridge, register bus, fail log and SDRAM
// ============================================================================

module host_top
  import gte_pkg::*;
  import host_pkg::*;
#(
  parameter int NUM_EXTERNAL      = 2,         // responders outside this block
  parameter int RECORD_INDEX_BITS = 20,
  parameter int SDRAM_INIT_WAIT   = 20000,
  parameter int RESET_HOLD_CYCLES = 4096
) (
  input  logic                               clk_eng,
  input  logic                               rst_eng_n,
  // Both resets also feed synchronizers in other domains, which is how a
  // running domain learns that its partner is in reset.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                               clk_sdr,
  input  logic                               rst_sdr_n,
  input  logic                               clk_usb,
  input  logic                               rst_usb_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                               rst_tx_n,
  input  logic [3:0]                         pll_lock,
  output logic [3:0]                         rst_req,

  // USB FIFO pins
  inout  wire  [7:0]                         usb_d,
  input  logic                               usb_rxf_n,
  input  logic                               usb_txe_n,
  output logic                               usb_rd_n,
  output logic                               usb_wr_n,
  output logic                               usb_oe_n,
  output logic                               usb_siwu_n,

  // SDRAM pins
  output logic                               sdr_clk,
  output logic                               sdr_cke,
  output logic                               sdr_cs_n,
  output logic                               sdr_ras_n,
  output logic                               sdr_cas_n,
  output logic                               sdr_we_n,
  output logic [1:0]                         sdr_ba,
  output logic [12:0]                        sdr_a,
  output logic [1:0]                         sdr_dqm,
  inout  wire  [15:0]                        sdr_dq,

  // Register bus
  output reg_req_t                           reg_req,
  input  reg_rsp_t [NUM_EXTERNAL-1:0]        reg_rsp_external,

  // Fail records from the channels
  input  logic [NUM_CHANNELS-1:0]            rec_valid,
  input  logic [NUM_CHANNELS-1:0][31:0]      rec_data,
  input  logic [NUM_CHANNELS-1:0]            rec_last,
  output logic [NUM_CHANNELS-1:0]            rec_ready,

  // Triggers, LEDs and channel summaries
  input  logic [1:0]                         trig_in,
  output logic [1:0]                         trig_out,
  output logic [3:0]                         led,
  input  logic [NUM_CHANNELS-1:0][15:0]      channel_status,
  input  logic [NUM_CHANNELS-1:0]            channel_event,
  output logic [NUM_CHANNELS-1:0]            channel_trigger
);

  // ==========================================================================
  // Bridge and register bus
  // ==========================================================================
  logic           eng_request_valid;
  host_request_t  eng_request;
  logic           eng_response_valid;
  host_response_t eng_response;
  logic           eng_response_ready;
  reg_rsp_t       global_rsp;
  reg_rsp_t       log_rsp;
  logic           log_ready;
  logic           log_request_valid;
  logic [15:0]    log_request_count;
  logic           log_request_ready;
  logic           log_grant_valid;
  logic [15:0]    log_grant_count;
  logic           log_word_valid;
  logic [31:0]    log_word;
  logic           log_word_take;
  logic           log_taken_valid;
  logic           log_taken_channel;
  logic           log_taken_ready;

  host_bridge #(.RESET_HOLD_CYCLES(RESET_HOLD_CYCLES)) bridge (
    .clk_usb            (clk_usb),
    .rst_usb_n          (rst_usb_n),
    .usb_d              (usb_d),
    .usb_rxf_n          (usb_rxf_n),
    .usb_txe_n          (usb_txe_n),
    .usb_rd_n           (usb_rd_n),
    .usb_wr_n           (usb_wr_n),
    .usb_oe_n           (usb_oe_n),
    .usb_siwu_n         (usb_siwu_n),
    .rst_req            (rst_req[2:0]),
    .clk_eng            (clk_eng),
    .rst_eng_n          (rst_eng_n),
    .eng_request_valid  (eng_request_valid),
    .eng_request        (eng_request),
    .eng_response_valid (eng_response_valid),
    .eng_response       (eng_response),
    .eng_response_ready (eng_response_ready),
    .log_ready          (log_ready),
    .log_request_valid  (log_request_valid),
    .log_request_count  (log_request_count),
    .log_request_ready  (log_request_ready),
    .log_grant_valid    (log_grant_valid),
    .log_grant_count    (log_grant_count),
    .log_word_valid     (log_word_valid),
    .log_word           (log_word),
    .log_word_take      (log_word_take),
    .log_taken_valid    (log_taken_valid),
    .log_taken_channel  (log_taken_channel),
    .log_taken_ready    (log_taken_ready)
  );

  reg_master #(.NUM_RESPONDERS(NUM_EXTERNAL + 2)) master (
    .clk_eng        (clk_eng),
    .rst_eng_n      (rst_eng_n),
    .request_valid  (eng_request_valid),
    .request        (eng_request),
    .response_valid (eng_response_valid),
    .response       (eng_response),
    .response_ready (eng_response_ready),
    .rst_usb_n      (rst_usb_n),
    .reg_req        (reg_req),
    .reg_rsp        ({reg_rsp_external, log_rsp, global_rsp})
  );

  global_regs globals (
    .clk_eng         (clk_eng),
    .rst_eng_n       (rst_eng_n),
    .reg_req         (reg_req),
    .reg_rsp         (global_rsp),
    .pll_lock        (pll_lock),
    .rst_tx_n        (rst_tx_n),
    .rst_sdr_n       (rst_sdr_n),
    .rst_usb_n       (rst_usb_n),
    .rst_req_usb     (rst_req[3]),
    .trig_in         (trig_in),
    .trig_out        (trig_out),
    .led             (led),
    .channel_status  (channel_status),
    .channel_event   (channel_event),
    .channel_trigger (channel_trigger)
  );

  // ==========================================================================
  // Fail log and SDRAM
  // ==========================================================================
  logic        sdram_ready;
  logic        sdram_cmd_valid;
  logic        sdram_cmd_write;
  logic [19:0] sdram_cmd_record;
  logic        sdram_cmd_ready;
  logic [4:0]  sdram_write_beat_index;
  logic [15:0] sdram_write_beat;
  logic        sdram_write_done;
  logic        sdram_read_valid;
  logic [15:0] sdram_read_beat;

  fail_log #(.RECORD_INDEX_BITS(RECORD_INDEX_BITS)) log (
    .clk_eng                (clk_eng),
    .rst_eng_n              (rst_eng_n),
    .reg_req                (reg_req),
    .reg_rsp                (log_rsp),
    .rec_valid              (rec_valid),
    .rec_data               (rec_data),
    .rec_last               (rec_last),
    .rec_ready              (rec_ready),
    .clk_sdr                (clk_sdr),
    .rst_sdr_n              (rst_sdr_n),
    .sdram_ready            (sdram_ready),
    .sdram_cmd_valid        (sdram_cmd_valid),
    .sdram_cmd_write        (sdram_cmd_write),
    .sdram_cmd_record       (sdram_cmd_record),
    .sdram_cmd_ready        (sdram_cmd_ready),
    .sdram_write_beat_index (sdram_write_beat_index),
    .sdram_write_beat       (sdram_write_beat),
    .sdram_write_done       (sdram_write_done),
    .sdram_read_valid       (sdram_read_valid),
    .sdram_read_beat        (sdram_read_beat),
    .clk_usb                (clk_usb),
    .rst_usb_n              (rst_usb_n),
    .log_ready              (log_ready),
    .log_request_valid      (log_request_valid),
    .log_request_count      (log_request_count),
    .log_request_ready      (log_request_ready),
    .log_grant_valid        (log_grant_valid),
    .log_grant_count        (log_grant_count),
    .log_word_valid         (log_word_valid),
    .log_word               (log_word),
    .log_word_take          (log_word_take),
    .log_taken_valid        (log_taken_valid),
    .log_taken_channel      (log_taken_channel),
    .log_taken_ready        (log_taken_ready)
  );

  sdram_ctrl #(.INIT_WAIT_CYCLES(SDRAM_INIT_WAIT)) sdram (
    .clk_sdr          (clk_sdr),
    .rst_sdr_n        (rst_sdr_n),
    .ready            (sdram_ready),
    .cmd_valid        (sdram_cmd_valid),
    .cmd_write        (sdram_cmd_write),
    .cmd_record       (sdram_cmd_record),
    .cmd_ready        (sdram_cmd_ready),
    .write_beat_index (sdram_write_beat_index),
    .write_beat       (sdram_write_beat),
    .write_done       (sdram_write_done),
    .read_valid       (sdram_read_valid),
    .read_beat        (sdram_read_beat),
    .sdr_clk          (sdr_clk),
    .sdr_cke          (sdr_cke),
    .sdr_cs_n         (sdr_cs_n),
    .sdr_ras_n        (sdr_ras_n),
    .sdr_cas_n        (sdr_cas_n),
    .sdr_we_n         (sdr_we_n),
    .sdr_ba           (sdr_ba),
    .sdr_a            (sdr_a),
    .sdr_dqm          (sdr_dqm),
    .sdr_dq           (sdr_dq)
  );

endmodule

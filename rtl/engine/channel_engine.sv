// ============================================================================
// channel_engine.sv
// Threads, issue path and check path of one channel
// ============================================================================

module channel_engine
  import gte_pkg::*;
#(
  parameter logic [REG_ADDR_BITS-1:0] BASE             = REG_BASE_CH0,
  parameter bit                       CHANNEL          = 1'b0,
  parameter bit                       INPUT_MSB_FIRST  = 1'b0,
  parameter bit                       OUTPUT_MSB_FIRST = 1'b1,
  parameter bit                       EDC_LANE_SWAP    = 1'b0
) (
  input  logic        clk_eng,
  input  logic        rst_eng_n,

  input  reg_req_t    reg_req,
  output reg_rsp_t    reg_rsp,

  input  slot_t       slot_base,
  input  logic [1:0]  slot_n,
  input  logic        frame_start,

  // Transmit crossing
  output logic        tx_push,
  output tx_entry_t   tx_entry,
  input  logic        tx_entry_ready,

  // Receive crossing
  input  logic        rx_valid,
  input  rx_entry_t   rx_entry,

  // Link status
  input  logic        link_up,
  input  logic        clock_lost,
  input  logic        align_lost,
  input  logic        tx_underrun,
  input  logic        tx_ready,
  output logic        recovery_request,

  // Fail records
  output logic        rec_valid,
  output logic [31:0] rec_data,
  output logic        rec_last,
  input  logic        rec_ready,

  input  logic        trig_in,
  output logic        busy,
  output logic        aborted
);

  // --------------------------------------------------------------------------
  // Pattern threads
  // --------------------------------------------------------------------------
  reg_rsp_t               thread_rsp   [NUM_THREADS];
  logic [NUM_THREADS-1:0] thread_start, thread_busy;
  logic                   thread_flush;
  logic [NUM_THREADS-1:0] req_valid, req_ready, req_drop, data_valid;
  burst_req_t             req          [NUM_THREADS];
  eword_t                 thread_data  [NUM_THREADS];

  for (genvar t = 0; t < NUM_THREADS; t++) begin : gen_thread
    pattern_thread #(
      .BASE (BASE + REG_ADDR_BITS'(REG_OFS_THREAD) + REG_ADDR_BITS'(t * 16'h0800))
    ) pattern_thread (
      .clk        (clk_eng),
      .rst_n      (rst_eng_n),
      .reg_req    (reg_req),
      .reg_rsp    (thread_rsp[t]),
      .start      (thread_start[t]),
      .flush      (thread_flush),
      .busy       (thread_busy[t]),
      /* verilator lint_off PINCONNECTEMPTY */
      .done       (),
      /* verilator lint_on PINCONNECTEMPTY */
      .req_valid  (req_valid[t]),
      .req        (req[t]),
      .req_ready  (req_ready[t]),
      .req_drop   (req_drop[t]),
      .data_valid (data_valid[t]),
      .data       (thread_data[t])
    );
  end

  // Data bus of the accepted burst
  eword_t bus_data;
  logic   bus_valid;
  logic   bus_write;
  logic   accepted, accepted_write;

  always_comb begin
    bus_data  = '0;
    bus_valid = 1'b0;
    for (int t = 0; t < NUM_THREADS; t++) begin
      bus_data  = bus_data | thread_data[t];
      bus_valid = bus_valid | data_valid[t];
    end
  end

  always_ff @(posedge clk_eng or negedge rst_eng_n) begin
    if (!rst_eng_n)
      bus_write <= 1'b0;
    else if (accepted)
      bus_write <= accepted_write;
  end

  // --------------------------------------------------------------------------
  // Issue path
  // --------------------------------------------------------------------------
  reg_rsp_t                  issue_rsp;
  logic                      flush, return_enable;
  logic                      issue_valid;
  issue_evt_t                issue_evt;
  logic                      wb_valid;
  logic [TAG_INDEX_BITS-1:0] wb_index;
  logic [2:0]                wb_word;
  eword_t                    wb_data;
  logic                      result_valid;
  check_result_t             result;
  logic                      header_fail;
  logic                      log_valid, log_ready;
  log_req_t                  log_req;
  logic                      decided;

  // The transmit ready level arrives from the link's crossing beside its
  // bank. It is registered again here, because channel control turns it into
  // the flush that clears every issue unit.
  logic tx_ready_held;

  always_ff @(posedge clk_eng or negedge rst_eng_n) begin
    if (!rst_eng_n)
      tx_ready_held <= 1'b0;
    else
      tx_ready_held <= tx_ready;
  end

  issue_path #(
    .BASE (BASE)
  ) issue_path (
    .clk_eng          (clk_eng),
    .rst_eng_n        (rst_eng_n),
    .reg_req          (reg_req),
    .reg_rsp          (issue_rsp),
    .slot_base        (slot_base),
    .slot_n           (slot_n),
    .frame_start      (frame_start),
    .tx_push          (tx_push),
    .tx_entry         (tx_entry),
    .tx_entry_ready   (tx_entry_ready),
    .link_up          (link_up),
    .clock_lost       (clock_lost),
    .align_lost       (align_lost),
    .tx_underrun      (tx_underrun),
    .tx_ready         (tx_ready_held),
    .recovery_request (recovery_request),
    .trig_in          (trig_in),
    .thread_busy      (thread_busy),
    .thread_start     (thread_start),
    .thread_flush     (thread_flush),
    .req_valid        (req_valid),
    .req              (req),
    .req_ready        (req_ready),
    .req_drop         (req_drop),
    .accepted         (accepted),
    .accepted_write   (accepted_write),
    .flush            (flush),
    .return_enable    (return_enable),
    .issue_valid      (issue_valid),
    .issue_evt        (issue_evt),
    .wb_valid         (wb_valid),
    .wb_index         (wb_index),
    .wb_word          (wb_word),
    .wb_data          (wb_data),
    .result_valid     (result_valid),
    .result           (result),
    .header_fail      (header_fail),
    .log_valid        (log_valid),
    .log_req          (log_req),
    .log_ready        (log_ready),
    .decided          (decided),
    .busy             (busy),
    .aborted          (aborted)
  );

  // --------------------------------------------------------------------------
  // Check path
  // --------------------------------------------------------------------------
  reg_rsp_t check_rsp;
  logic     rx_kept;

  // Returns are dropped outside a test, which covers the quiet period
  assign rx_kept = rx_valid && return_enable;

  check_path #(
    .CHANNEL_BASE     (BASE),
    .CHANNEL          (CHANNEL),
    .INPUT_MSB_FIRST  (INPUT_MSB_FIRST),
    .OUTPUT_MSB_FIRST (OUTPUT_MSB_FIRST),
    .EDC_LANE_SWAP    (EDC_LANE_SWAP)
  ) check_path (
    .clk          (clk_eng),
    .rst_n        (rst_eng_n),
    .flush        (flush),
    .reg_req      (reg_req),
    .reg_rsp      (check_rsp),
    .issue_valid  (issue_valid),
    .issue_evt    (issue_evt),
    .wd_valid     (bus_valid && bus_write),
    .wd_data      (bus_data),
    .ex_valid     (bus_valid && !bus_write),
    .ex_data      (bus_data),
    .rx_valid     (rx_kept),
    .rx_entry     (rx_entry),
    .wb_valid     (wb_valid),
    .wb_index     (wb_index),
    .wb_word      (wb_word),
    .wb_data      (wb_data),
    .result_valid (result_valid),
    .result       (result),
    .header_fail  (header_fail),
    .log_valid    (log_valid),
    .log_req      (log_req),
    .log_ready    (log_ready),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_last     (rec_last),
    .rec_ready    (rec_ready)
  );

  // --------------------------------------------------------------------------
  // Register responses
  // --------------------------------------------------------------------------
  always_comb begin
    reg_rsp = issue_rsp;
    reg_rsp.ack   = reg_rsp.ack | check_rsp.ack;
    reg_rsp.rdata = reg_rsp.rdata | check_rsp.rdata;
    // Whole thread responses are ORed, because Icarus cannot select a member
    // of an element of an unpacked struct array.
    for (int t = 0; t < NUM_THREADS; t++)
      reg_rsp = reg_rsp | thread_rsp[t];
  end

  // --------------------------------------------------------------------------
  // EDC loop bound
  // --------------------------------------------------------------------------
  // synthesis translate_off
  longint unsigned cycle;
  longint unsigned last_entry [$];
  logic            decided_q;

  always_ff @(posedge clk_eng or negedge rst_eng_n) begin
    if (!rst_eng_n) begin
      cycle     <= 0;
      decided_q <= 1'b0;
      last_entry.delete();
    end else begin
      cycle     <= cycle + 1;
      decided_q <= decided && !flush;
      if (flush)
        last_entry.delete();
      else if (rx_kept && rx_entry.last)
        last_entry.push_back(cycle);
      // The scheduler sees a decision one cycle after retry control takes it
      if (decided_q && last_entry.size() != 0) begin
        assert (cycle - last_entry[0] <= longint'(D_EDC))
          else $error("channel_engine: EDC loop took %0d cycles, bound %0d",
                      cycle - last_entry[0], D_EDC);
        void'(last_entry.pop_front());
      end
    end
  end
  // synthesis translate_on

endmodule

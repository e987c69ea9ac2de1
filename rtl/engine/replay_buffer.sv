// ============================================================================
// replay_buffer.sv
// Pin-level write data held until final
// ============================================================================

module replay_buffer
  import gte_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clear,

  // Writes from the EDC unit
  input  logic                      wb_valid,
  input  logic [TAG_INDEX_BITS-1:0] wb_index,
  input  logic [2:0]                wb_word,
  input  eword_t                    wb_data,

  // A new burst takes the index
  input  logic                      allocate,
  input  logic [TAG_INDEX_BITS-1:0] allocate_index,

  // Slot calendar read
  input  logic                      read,
  input  logic [TAG_INDEX_BITS+2:0] read_address,
  output eword_t                    read_data,

  // Complete bursts as of the next cycle
  output logic [INFLIGHT_DEPTH-1:0] data_ready_next
);

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  eword_t memory [INFLIGHT_DEPTH * 8];

  always_ff @(posedge clk) begin
    if (wb_valid)
      memory[{wb_index, wb_word}] <= wb_data;
  end

  always_ff @(posedge clk) begin
    if (read)
      read_data <= memory[read_address];
  end

  // --------------------------------------------------------------------------
  // Complete bursts
  // --------------------------------------------------------------------------
  // The check path writes word 4 last, so a burst is complete once word 4
  // of its index is written (Check Path chapter, section 4). The next state
  // is given out, so the calendar can register the readiness of the burst it
  // fetches next.
  logic [INFLIGHT_DEPTH-1:0] data_ready;

  always_comb begin
    data_ready_next = data_ready;
    if (clear) begin
      data_ready_next = '0;
    end else begin
      if (allocate)
        data_ready_next[allocate_index] = 1'b0;
      if (wb_valid && wb_word == 3'd4)
        data_ready_next[wb_index] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      data_ready <= '0;
    else
      data_ready <= data_ready_next;
  end

endmodule

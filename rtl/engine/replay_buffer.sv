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

  // Bursts complete, and the one completed in this cycle
  output logic [INFLIGHT_DEPTH-1:0] data_complete,
  output logic                      completing_valid,
  output logic [TAG_INDEX_BITS-1:0] completing_index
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
  // of its index is written (Check Path chapter, section 4). The word 4
  // write is passed on in its own cycle, apart from the flags, so the
  // calendar can register the readiness of the burst it fetches next with
  // only an index compare behind the check path. An allocation is not
  // passed on, because no reservation holds an index while it is allocated
  // again.
  logic [INFLIGHT_DEPTH-1:0] data_ready, completing;

  always_comb begin
    completing = '0;
    if (wb_valid && wb_word == 3'd4)
      completing[wb_index] = 1'b1;
  end

  assign data_complete    = data_ready;
  assign completing_valid = wb_valid && (wb_word == 3'd4);
  assign completing_index = wb_index;

  // The flag of an allocated index is cleared a cycle late from registers,
  // which keeps the acceptance out of the 64 flag enables. Its burst is
  // neither booked nor written in that cycle, so the stale flag is never read.
  logic                      cleared;
  logic [TAG_INDEX_BITS-1:0] cleared_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cleared       <= 1'b0;
      cleared_index <= '0;
    end else begin
      cleared       <= allocate && !clear;
      cleared_index <= allocate_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_ready <= '0;
    end else if (clear) begin
      data_ready <= '0;
    end else begin
      logic [INFLIGHT_DEPTH-1:0] ready;
      ready = data_ready;
      if (cleared)
        ready[cleared_index] = 1'b0;
      data_ready <= ready | completing;
    end
  end

  // synthesis translate_off
  logic [INFLIGHT_DEPTH-1:0] ready_model;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_model <= '0;
    end else if (clear) begin
      ready_model <= '0;
    end else begin
      logic [INFLIGHT_DEPTH-1:0] ready;
      ready = ready_model;
      if (allocate)
        ready[allocate_index] = 1'b0;
      ready_model <= ready | completing;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      logic [INFLIGHT_DEPTH-1:0] late;
      late = (data_ready ^ ready_model) & ~(cleared ? INFLIGHT_DEPTH'(1) << cleared_index : '0);
      if (late != '0)
        $error("replay_buffer: completion flags differ from those cleared at the allocation");
      if (cleared && (completing[cleared_index]
                      || (read && read_address[TAG_INDEX_BITS+2:3] == cleared_index)))
        $error("replay_buffer: index written or read in the cycle after its allocation");
    end
  end
  // synthesis translate_on

endmodule

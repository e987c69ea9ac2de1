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

  output logic [INFLIGHT_DEPTH-1:0] data_ready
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
  // Words written per index
  // --------------------------------------------------------------------------
  logic [4:0] written [INFLIGHT_DEPTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < INFLIGHT_DEPTH; i++)
        written[i] <= '0;
    end else if (clear) begin
      for (int i = 0; i < INFLIGHT_DEPTH; i++)
        written[i] <= '0;
    end else begin
      for (int i = 0; i < INFLIGHT_DEPTH; i++) begin
        if (allocate && allocate_index == TAG_INDEX_BITS'(i))
          written[i] <= '0;
        else if (wb_valid && wb_index == TAG_INDEX_BITS'(i) && wb_word <= 3'd4)
          written[i][wb_word] <= 1'b1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < INFLIGHT_DEPTH; i++)
      data_ready[i] = &written[i];
  end

endmodule

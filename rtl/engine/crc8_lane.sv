// ============================================================================
// crc8_lane.sv
// Parallel CRC-8 of one byte lane over 8 UI
// ============================================================================

module crc8_lane #(
  parameter bit          INPUT_MSB_FIRST = 1'b0,
  parameter logic [71:0] FED_BITS        = '1
) (
  input  logic [63:0] dq,     // byte u is UI u, bit j of it is DQ j of the lane
  input  logic [7:0]  dbi,    // bit u is DBI at UI u
  output logic [7:0]  crc
);

  localparam int         BLOCK_BITS = 72;
  localparam logic [7:0] POLYNOMIAL = 8'h07;

  // --------------------------------------------------------------------------
  // Contribution masks
  // --------------------------------------------------------------------------
  // The CRC with zero initial value is linear, so each output bit is the XOR
  // of the input bits whose single-bit message sets it.

  function automatic int feed_position(input int index);
    int ui;
    int bit_in_ui;
    if (index >= 64) begin
      return 9 * (index - 64) + 8;
    end
    ui        = index / 8;
    bit_in_ui = index % 8;
    return 9 * ui + (INPUT_MSB_FIRST ? 7 - bit_in_ui : bit_in_ui);
  endfunction

  function automatic logic [7:0] single_bit_crc(input int position);
    logic [7:0] state;
    logic       feedback;
    state = 8'h00;
    for (int i = 0; i < BLOCK_BITS; i++) begin
      feedback = state[7] ^ (i == position);
      state    = {state[6:0], 1'b0} ^ (feedback ? POLYNOMIAL : 8'h00);
    end
    return state;
  endfunction

  function automatic logic [8*BLOCK_BITS-1:0] build_masks();
    logic [8*BLOCK_BITS-1:0] masks;
    logic [7:0]              column;
    masks = '0;
    for (int index = 0; index < BLOCK_BITS; index++) begin
      column = single_bit_crc(feed_position(index));
      for (int n = 0; n < 8; n++) begin
        masks[BLOCK_BITS*n + index] = column[n];
      end
    end
    return masks;
  endfunction

  localparam logic [8*BLOCK_BITS-1:0] MASKS = build_masks();

  // --------------------------------------------------------------------------
  // XOR trees
  // --------------------------------------------------------------------------
  // FED_BITS (in the order of block) names the inputs that can be nonzero.
  // Synthesis keeps the hierarchy, so a constant zero at a port would still
  // be built into every tree.
  logic [BLOCK_BITS-1:0] block;
  assign block = {dbi, dq} & FED_BITS;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      crc[n] = ^(block & MASKS[BLOCK_BITS*n +: BLOCK_BITS]);
    end
  end

endmodule

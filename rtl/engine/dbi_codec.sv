// ============================================================================
// dbi_codec.sv
// DBI-DC encode per byte
// ============================================================================

module dbi_codec #(
  parameter int BYTES = 8
) (
  input  logic               enable,
  input  logic [8*BYTES-1:0] data_in,
  output logic [8*BYTES-1:0] data_out,
  output logic [BYTES-1:0]   dbi_out
);

  // Zeros are counted per nibble and then summed, which maps to LUTs. A
  // single count over the byte was built as a carry-chain adder tree.
  function automatic logic [2:0] nibble_zeros(input logic [3:0] value);
    return 3'(!value[0]) + 3'(!value[1]) + 3'(!value[2]) + 3'(!value[3]);
  endfunction

  function automatic logic many_zeros(input logic [7:0] value);
    return 4'(nibble_zeros(value[3:0])) + 4'(nibble_zeros(value[7:4])) > 4'd4;
  endfunction

  // Bytes with more than four zero bits
  always_comb begin
    for (int b = 0; b < BYTES; b++) begin
      dbi_out[b]         = enable && many_zeros(data_in[8*b +: 8]);
      data_out[8*b +: 8] = data_in[8*b +: 8] ^ {8{dbi_out[b]}};
    end
  end

endmodule

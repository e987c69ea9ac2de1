// ============================================================================
// dbi_codec.sv
// DBI-DC encode or decode per byte
// ============================================================================

module dbi_codec #(
  parameter int BYTES  = 8,
  parameter bit ENCODE = 1'b1
) (
  input  logic               enable,
  input  logic [8*BYTES-1:0] data_in,
  input  logic [BYTES-1:0]   dbi_in,
  output logic [8*BYTES-1:0] data_out,
  output logic [BYTES-1:0]   dbi_out
);

  function automatic logic many_zeros(input logic [7:0] value);
    int zeros;
    zeros = 0;
    for (int i = 0; i < 8; i++) begin
      zeros += int'(!value[i]);
    end
    return zeros > 4;
  endfunction

  // An encoder inverts a byte with more than four zero bits and flags it, a
  // decoder inverts every flagged byte back.
  always_comb begin
    for (int b = 0; b < BYTES; b++) begin
      dbi_out[b]         = enable && (ENCODE ? many_zeros(data_in[8*b +: 8]) : dbi_in[b]);
      data_out[8*b +: 8] = data_in[8*b +: 8] ^ {8{dbi_out[b]}};
    end
  end

endmodule

// ============================================================================
// tb_check_dbi.sv
// DBI-DC encoder, every byte value and its decode
// ============================================================================

`timescale 1ns / 1ps

module tb_check_dbi;

  logic        enable;
  logic [63:0] logical;
  logic [63:0] pin;
  logic [7:0]  dbi;
  logic [63:0] decoded;

  dbi_codec #(.BYTES(8)) encoder (
    .enable   (enable),
    .data_in  (logical),
    .data_out (pin),
    .dbi_out  (dbi)
  );

  // The receive side inverts flagged bytes back in the record builder
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      decoded[8*b +: 8] = pin[8*b +: 8] ^ {8{dbi[b]}};
    end
  end

  int errors;

  function automatic int zero_bits(input logic [7:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++) begin
      if (!value[i]) count++;
    end
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Checks of one word
  // --------------------------------------------------------------------------
  task automatic check_word();
    logic [7:0] byte_in;
    logic [7:0] byte_pin;
    logic       invert;
    #1;
    for (int b = 0; b < 8; b++) begin
      byte_in  = logical[8*b +: 8];
      byte_pin = pin[8*b +: 8];
      invert   = enable && zero_bits(byte_in) > 4;
      if (dbi[b] !== invert || byte_pin !== (invert ? ~byte_in : byte_in)) begin
        errors++;
        $display("encode: enable %0d byte %h gave pin %h dbi %0d", enable, byte_in, byte_pin,
                 dbi[b]);
      end
      if (enable && zero_bits(byte_pin) > 4) begin
        errors++;
        $display("encode: pin byte %h still has more than four zero bits", byte_pin);
      end
    end
    if (decoded !== logical) begin
      errors++;
      $display("decode: %h came back as %h", logical, decoded);
    end
  endtask

  initial begin
    errors = 0;

    for (int e = 0; e < 2; e++) begin
      enable = e[0];
      for (int value = 0; value < 256; value++) begin
        for (int b = 0; b < 8; b++) begin
          logical[8*b +: 8] = 8'(value + 37 * b);
        end
        check_word();
      end
    end

    enable = 1'b1;
    for (int n = 0; n < 2000; n++) begin
      logical = {$urandom, $urandom};
      check_word();
    end

    if (errors != 0) begin
      $display("TEST FAILED: %0d DBI errors", errors);
      $fatal(1);
    end
    $display("TEST PASSED");
    $finish;
  end

endmodule

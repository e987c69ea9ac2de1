// ============================================================================
// tb_check_crc8.sv
// CRC-8 lane against known-answer vectors
// ============================================================================

`timescale 1ns / 1ps

module tb_check_crc8;

  logic [63:0] dq;
  logic [7:0]  dbi;
  logic [7:0]  crc [2];

  crc8_lane #(.INPUT_MSB_FIRST(1'b0)) lane_lsb_first (.dq(dq), .dbi(dbi), .crc(crc[0]));
  crc8_lane #(.INPUT_MSB_FIRST(1'b1)) lane_msb_first (.dq(dq), .dbi(dbi), .crc(crc[1]));

  // --------------------------------------------------------------------------
  // Vector loop
  // --------------------------------------------------------------------------
  initial begin
    int          file;
    int          fields;
    int          vectors;
    int          errors;
    int          order;
    logic [63:0] vector_dq;
    logic [7:0]  vector_dbi;
    logic [7:0]  vector_crc;
    string       line;

    vectors = 0;
    errors  = 0;
    file = $fopen("tests/cases/check_crc8_blocks.txt", "r");
    if (file == 0) begin
      $display("TEST FAILED: cannot open tests/cases/check_crc8_blocks.txt");
      $fatal(1);
    end

    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() >= 4 && line.substr(0, 0) != "#") begin
        fields = $sscanf(line, "%d %h %h %h", order, vector_dq, vector_dbi, vector_crc);
        if (fields != 4) begin
          $display("TEST FAILED: malformed vector line: %s", line);
          $fatal(1);
        end

        dq  = vector_dq;
        dbi = vector_dbi;
        #1;
        if (crc[order] !== vector_crc) begin
          errors++;
          $display("mismatch: order %0d dq %h dbi %h crc %h expected %h",
                   order, dq, dbi, crc[order], vector_crc);
        end
        vectors++;
      end
    end
    $fclose(file);

    if (vectors < 100) begin
      $display("TEST FAILED: only %0d vectors read", vectors);
      $fatal(1);
    end
    if (errors != 0) begin
      $display("TEST FAILED: %0d of %0d vectors differ", errors, vectors);
      $fatal(1);
    end
    $display("%0d vectors checked", vectors);
    $display("TEST PASSED");
    $finish;
  end

endmodule

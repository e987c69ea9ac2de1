// ============================================================================
// cdc_good_top.sv
// Two-clock crossing test built from the crossing cells
// ============================================================================

module cdc_good_top (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       arst_n,
  input  logic       level_in,
  input  logic       push_in,
  input  logic [7:0] word_in,
  input  logic       send_in,
  input  logic [3:0] code_in,
  output logic       level_out,
  output logic       word_valid,
  output logic [7:0] word_out,
  output logic       code_valid,
  output logic [3:0] code_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic rst_a_n;
  logic rst_b_n;

  reset_sync a_reset (.clk(clk_a), .arst_n(arst_n), .rst_n(rst_a_n));
  reset_sync b_reset (.clk(clk_b), .arst_n(arst_n), .rst_n(rst_b_n));

  // --------------------------------------------------------------------------
  // Source side (clk_a)
  // --------------------------------------------------------------------------
  logic       level_a;
  logic       push_a;
  logic [7:0] word_a;
  logic       send_a;
  logic [3:0] code_a;
  logic       fifo_full;
  logic       send_ready;

  always_ff @(posedge clk_a or negedge rst_a_n) begin
    if (!rst_a_n) begin
      level_a <= 1'b0;
      push_a  <= 1'b0;
      word_a  <= '0;
      send_a  <= 1'b0;
      code_a  <= '0;
    end else begin
      level_a <= level_in;
      push_a  <= push_in && !fifo_full;
      word_a  <= word_in;
      send_a  <= send_in;
      code_a  <= code_in;
    end
  end

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------
  logic       level_b;
  logic       fifo_valid;
  logic [7:0] fifo_word;
  logic       request_valid;
  logic [3:0] request_code;

  cdc_sync2 level_crossing (
    .clk   (clk_b),
    .rst_n (rst_b_n),
    .d     (level_a),
    .q     (level_b)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  cdc_async_fifo #(.WIDTH(8), .ADDR_BITS(3)) word_fifo (
    .wr_clk   (clk_a),
    .wr_rst_n (rst_a_n),
    .wr_en    (push_a),
    .wr_data  (word_a),
    .wr_full  (fifo_full),
    .wr_level (),
    .rd_clk   (clk_b),
    .rd_rst_n (rst_b_n),
    .rd_en    (1'b1),
    .rd_data  (fifo_word),
    .rd_valid (fifo_valid),
    .rd_level ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  cdc_handshake #(.WIDTH(4)) code_crossing (
    .src_clk   (clk_a),
    .src_rst_n (rst_a_n),
    .src_valid (send_a),
    .src_data  (code_a),
    .src_ready (send_ready),
    .dst_clk   (clk_b),
    .dst_rst_n (rst_b_n),
    .dst_valid (request_valid),
    .dst_data  (request_code)
  );

  // --------------------------------------------------------------------------
  // Destination side (clk_b)
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_b or negedge rst_b_n) begin
    if (!rst_b_n) begin
      level_out  <= 1'b0;
      word_valid <= 1'b0;
      word_out   <= '0;
      code_valid <= 1'b0;
      code_out   <= '0;
    end else begin
      level_out  <= level_b;
      word_valid <= fifo_valid;
      word_out   <= fifo_word;
      code_valid <= request_valid;
      code_out   <= request_code;
    end
  end

endmodule

// ============================================================================
// cdc_bad_top.sv
// Two-clock test with an unsynchronized flop and reset
// ============================================================================

module cdc_bad_top (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       arst_n,
  input  logic [3:0] data_in,
  input  logic       clear_in,
  output logic [3:0] data_out,
  output logic [3:0] count_out
);

  logic rst_a_n;

  reset_sync a_reset (.clk(clk_a), .arst_n(arst_n), .rst_n(rst_a_n));

  // Source flops (clk_a)
  logic [3:0] data_a;
  logic       clear_a;

  always_ff @(posedge clk_a or negedge rst_a_n) begin
    if (!rst_a_n) begin
      data_a  <= '0;
      clear_a <= 1'b0;
    end else begin
      data_a  <= data_in;
      clear_a <= clear_in;
    end
  end

  // Word taken straight into clk_b
  always_ff @(posedge clk_b)
    data_out <= data_a;

  // Counter reset from a clk_a flop with no reset synchronizer
  always_ff @(posedge clk_b or posedge clear_a) begin
    if (clear_a)
      count_out <= '0;
    else
      count_out <= count_out + 4'd1;
  end

endmodule

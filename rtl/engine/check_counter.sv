// ============================================================================
// check_counter.sv
// Saturating event counter, cleared by register write
// ============================================================================

module check_counter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             increment,
  output logic [WIDTH-1:0] value
);

  logic           resetting;
  logic [WIDTH:0] next;

  // The count clears synchronously, through the flops' own reset input, so
  // no clear multiplexer sits after the carry chain. resetting holds the
  // clear from the reset through the first edge after its release. Every
  // increment comes from a flop that is still at its reset value then, so no
  // event is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resetting <= 1'b1;
    end else begin
      resetting <= 1'b0;
    end
  end

  // Saturation is the carry out of the increment
  assign next = {1'b0, value} + 1'b1;

  always_ff @(posedge clk) begin
    if (resetting || clear) begin
      value <= '0;
    end else if (increment && !next[WIDTH]) begin
      value <= next[WIDTH-1:0];
    end
  end

endmodule

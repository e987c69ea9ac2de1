// ============================================================================
// thread_address.sv
// Pattern thread loop nest and address formula
// ============================================================================

module thread_address (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                init,
  input  logic                load,
  input  logic                descending_in,
  input  logic [24:0]         base_in,
  input  logic                step,

  input  logic [3:0][24:0]    stride,
  input  logic [3:0][15:0]    last,
  input  logic [24:0]         wrap,
  input  logic                group_first,

  output logic                complete,
  output logic [24:0]         address,
  output logic [3:0][15:0]    index,
  output logic [24:0]         base,
  output logic                descending
);

  // --------------------------------------------------------------------------
  // Field arithmetic
  // --------------------------------------------------------------------------
  // Packing {bank[24:21], row[20:7], col[6:0]}. Carries stop at field edges.

  function automatic logic [24:0] field_add(input logic [24:0] a, input logic [24:0] b);
    return {a[24:21] + b[24:21], a[20:7] + b[20:7], a[6:0] + b[6:0]};
  endfunction

  function automatic logic [24:0] field_sub(input logic [24:0] a, input logic [24:0] b);
    return {a[24:21] - b[24:21], a[20:7] - b[20:7], a[6:0] - b[6:0]};
  endfunction

  // --------------------------------------------------------------------------
  // Loop indices and partial offsets
  // --------------------------------------------------------------------------
  logic [3:0][24:0] partial;
  logic [3:0]       at_last;
  logic [3:0]       carry;

  assign complete = &at_last;

  assign carry = {&at_last[2:0], &at_last[1:0], at_last[0], 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index      <= '0;
      partial    <= '0;
      base       <= '0;
      descending <= 1'b0;
    end else if (init || load) begin
      index      <= '0;
      partial    <= '0;
      base       <= init ? 25'd0 : base_in;
      descending <= init ? 1'b0  : descending_in;
    end else if (step) begin
      for (int l = 0; l < 4; l++) begin
        if (carry[l] && at_last[l]) begin
          index[l]   <= '0;
          partial[l] <= '0;
        end else if (carry[l]) begin
          index[l]   <= index[l] + 16'd1;
          partial[l] <= field_add(partial[l], stride[l]);
        end
      end
    end
  end

  // Registered compare. The sequencer executes at most one instruction every
  // three cycles, so the flags are current before the next step.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      at_last <= '0;
    else
      for (int l = 0; l < 4; l++)
        at_last[l] <= (index[l] == last[l]);
  end

  // --------------------------------------------------------------------------
  // Address pipeline
  // --------------------------------------------------------------------------
  logic [24:0] offset;
  logic [24:0] count;
  logic [24:0] wrapped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      offset <= '0;
    else
      offset <= field_add(field_add(partial[0], partial[1]), field_add(partial[2], partial[3]));
  end

  assign count   = descending ? field_sub(base, offset) : field_add(base, offset);
  assign wrapped = (base & ~wrap) | (count & wrap);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      address <= '0;
    else if (group_first)
      address <= {wrapped[22:21], wrapped[24:23], wrapped[20:0]};
    else
      address <= wrapped;
  end

endmodule

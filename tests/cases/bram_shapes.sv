// ============================================================================
// bram_shapes.sv
// Memories for checking the block RAM model against synthesis
// ============================================================================

module bram_shapes (
  input  logic        clk,
  input  logic        clk_other,
  input  logic        reset,
  input  logic [31:0] stimulus,
  input  logic [31:0] data,
  output logic [31:0] wide_out,
  output logic [15:0] read_first_out,
  output logic [15:0] write_first_out,
  output logic [15:0] no_change_out,
  output logic [8:0]  reset_out,
  output logic [3:0]  nibble_out,
  output logic        bit_out,
  output logic [35:0] crossing_out,
  output logic [7:0]  distributed_out
);

  // --------------------------------------------------------------------------
  // 512 x 32, simple dual port, initial contents
  // --------------------------------------------------------------------------
  logic [31:0] wide [512];

  initial
    for (int i = 0; i < 512; i++)
      wide[i] = 32'h9e37_79b9 * i + 32'h0123_4567;

  always_ff @(posedge clk) begin
    if (stimulus[0])
      wide[stimulus[24:16]] <= data;
    wide_out <= wide[stimulus[12:4]];
  end

  // --------------------------------------------------------------------------
  // 1K x 16, single port with byte enables, three write modes
  // --------------------------------------------------------------------------
  logic [15:0] read_first  [1024];
  logic [15:0] write_first [1024];
  logic [15:0] no_change   [1024];

  initial
    for (int i = 0; i < 1024; i++) begin
      read_first[i]  = 16'(i * 7 + 3);
      write_first[i] = 16'(i * 13 + 5);
      no_change[i]   = 16'(i * 29 + 11);
    end

  always_ff @(posedge clk) begin
    if (stimulus[1] && stimulus[2])
      read_first[stimulus[13:4]][7:0] <= data[7:0];
    if (stimulus[1] && stimulus[3])
      read_first[stimulus[13:4]][15:8] <= data[15:8];
    if (stimulus[1])
      read_first_out <= read_first[stimulus[13:4]];
  end

  always_ff @(posedge clk) begin
    if (stimulus[1]) begin
      if (stimulus[2]) begin
        write_first[stimulus[13:4]] <= data[15:0];
        write_first_out             <= data[15:0];
      end else begin
        write_first_out <= write_first[stimulus[13:4]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stimulus[1]) begin
      if (stimulus[2])
        no_change[stimulus[13:4]] <= data[31:16];
      else
        no_change_out <= no_change[stimulus[13:4]];
    end
  end

  // --------------------------------------------------------------------------
  // 2K x 9 with a synchronous reset of the read register
  // --------------------------------------------------------------------------
  logic [8:0] ninths [2048];

  initial
    for (int i = 0; i < 2048; i++)
      ninths[i] = 9'(i * 37);

  always_ff @(posedge clk) begin
    if (stimulus[5])
      ninths[stimulus[26:16]] <= data[8:0];
    if (reset)
      reset_out <= 9'd0;
    else if (stimulus[6])
      reset_out <= ninths[stimulus[14:4]];
  end

  // --------------------------------------------------------------------------
  // 4K x 4 and 16K x 1
  // --------------------------------------------------------------------------
  logic [3:0] nibbles [4096];
  logic       bits    [16384];

  initial begin
    for (int i = 0; i < 4096; i++)
      nibbles[i] = 4'(i ^ (i >> 4) ^ (i >> 8));
    for (int i = 0; i < 16384; i++)
      bits[i] = ^(i * 11);
  end

  always_ff @(posedge clk) begin
    if (stimulus[7])
      nibbles[stimulus[27:16]] <= data[3:0];
    nibble_out <= nibbles[stimulus[15:4]];
  end

  always_ff @(posedge clk) begin
    if (stimulus[8])
      bits[{stimulus[29:16]}] <= data[0];
    bit_out <= bits[{stimulus[17:4]}];
  end

  // --------------------------------------------------------------------------
  // 512 x 36 across two clocks
  // --------------------------------------------------------------------------
  logic [35:0] crossing [512];

  initial
    for (int i = 0; i < 512; i++)
      crossing[i] = {4'(i), 32'h5bd1_e995 * i};

  always_ff @(posedge clk)
    if (stimulus[9])
      crossing[stimulus[24:16]] <= {data[3:0], data};

  always_ff @(posedge clk_other)
    crossing_out <= crossing[stimulus[12:4]];

  // --------------------------------------------------------------------------
  // 16 x 8 distributed, asynchronous read
  // --------------------------------------------------------------------------
  (* ram_style = "distributed" *)
  logic [7:0] distributed [16];

  initial
    for (int i = 0; i < 16; i++)
      distributed[i] = 8'(i * 17 + 1);

  always_ff @(posedge clk)
    if (stimulus[10])
      distributed[stimulus[19:16]] <= data[7:0];

  assign distributed_out = distributed[stimulus[7:4]];

endmodule

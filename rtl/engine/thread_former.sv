// ============================================================================
// thread_former.sv
// Pattern thread data background former
// ============================================================================

module thread_former (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic        push,
  input  logic        job_invert,
  input  logic [3:0]  job_background,
  input  logic [24:0] job_address,
  input  logic [8:0]  job_pointer,
  input  logic [1:0]  job_slot,
  input  logic        slot_free,
  output logic        ready,

  input  logic [30:0] seed,
  input  logic [31:0] fill,

  output logic        pattern_read,
  output logic [8:0]  pattern_address,
  input  logic [31:0] pattern_data,

  output logic        word_write,
  output logic [3:0]  word_address,
  output logic [63:0] word_data,
  output logic        word_last
);

  // --------------------------------------------------------------------------
  // Background codes
  // --------------------------------------------------------------------------
  localparam logic [3:0] BG_SOLID          = 4'd0;
  localparam logic [3:0] BG_CHECKER        = 4'd1;
  localparam logic [3:0] BG_ROW_STRIPE     = 4'd2;
  localparam logic [3:0] BG_COL_STRIPE     = 4'd3;
  localparam logic [3:0] BG_WALK_ONES      = 4'd4;
  localparam logic [3:0] BG_WALK_ZEROS     = 4'd5;
  localparam logic [3:0] BG_PRBS           = 4'd6;
  localparam logic [3:0] BG_ADDRESS        = 4'd7;
  localparam logic [3:0] BG_FILL           = 4'd8;
  localparam logic [3:0] BG_PATTERN        = 4'd9;
  localparam logic [3:0] BG_PATTERN_COLUMN = 4'd10;

  // --------------------------------------------------------------------------
  // PRBS31, x^31 + x^28 + 1
  // --------------------------------------------------------------------------
  // Bits 63:0 are the next 64 sequence bits and bits 94:64 the state after
  // them.

  function automatic logic [94:0] prbs_run(input logic [30:0] state);
    logic [94:0] b;
    b[30:0] = state;
    for (int n = 31; n < 95; n++)
      b[n] = b[n-3] ^ b[n-31];
    return b;
  endfunction

  // --------------------------------------------------------------------------
  // Computed backgrounds
  // --------------------------------------------------------------------------
  function automatic logic [63:0] background_word(input logic [3:0]  background,
                                                  input logic [1:0]  k,
                                                  input logic [24:0] address,
                                                  input logic [63:0] prbs,
                                                  input logic [31:0] fill_word);
    logic [63:0] word;
    logic [3:0]  ui;
    logic [3:0]  lane;
    logic [3:0]  walk;
    logic [31:0] address_word;

    for (int i = 0; i < 64; i++) begin
      ui           = {k, i[5:4]};
      lane         = i[3:0];
      walk         = ui + address[3:0];
      address_word = {k, i[5], 4'b0000, address};

      case (background)
        BG_SOLID:      word[i] = 1'b0;
        BG_CHECKER:    word[i] = i[4] ^ i[0] ^ address[7];
        BG_ROW_STRIPE: word[i] = address[7];
        BG_COL_STRIPE: word[i] = i[4];
        BG_WALK_ONES:  word[i] = (lane == walk);
        BG_WALK_ZEROS: word[i] = (lane != walk);
        BG_PRBS:       word[i] = prbs[i];
        BG_ADDRESS:    word[i] = address_word[i % 32];
        BG_FILL:       word[i] = fill_word[i % 32];
        default:       word[i] = 1'b0;
      endcase
    end

    return word;
  endfunction

  // --------------------------------------------------------------------------
  // Job
  // --------------------------------------------------------------------------
  logic        active;
  logic        from_pattern;
  logic        invert;
  logic [3:0]  background;
  logic [24:0] address;
  logic [8:0]  pattern_base;
  logic [1:0]  slot;
  logic [2:0]  step;
  logic [30:0] prbs_state;
  logic [94:0] prbs;

  assign prbs = prbs_run(prbs_state);

  // A computed job hands over on its last word. A pattern job hands over one
  // cycle later, so its last word and the next job's first word never meet at
  // the word register.
  assign ready = slot_free && (!active || (!from_pattern && step == 3'd3));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active       <= 1'b0;
      from_pattern <= 1'b0;
      invert       <= 1'b0;
      background   <= '0;
      address      <= '0;
      pattern_base <= '0;
      slot         <= '0;
      step         <= '0;
      prbs_state   <= '0;
    end else if (flush) begin
      active <= 1'b0;
    end else if (push) begin
      active       <= 1'b1;
      from_pattern <= (job_background == BG_PATTERN) || (job_background == BG_PATTERN_COLUMN);
      invert       <= job_invert;
      background   <= job_background;
      address      <= job_address;
      pattern_base <= (job_background == BG_PATTERN_COLUMN) ? {job_address[5:0], 3'b000} : job_pointer;
      slot         <= job_slot;
      step         <= '0;
      prbs_state   <= seed ^ {6'b000000, job_address};
    end else if (active) begin
      step       <= step + 3'd1;
      prbs_state <= prbs[94:64];
      if (step == (from_pattern ? 3'd7 : 3'd3))
        active <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Pattern bank reads
  // --------------------------------------------------------------------------
  assign pattern_read    = active && from_pattern;
  assign pattern_address = pattern_base + {6'd0, step};

  logic        returned;
  logic        returned_odd;
  logic [1:0]  returned_word;
  logic [1:0]  returned_slot;
  logic        returned_invert;
  logic [31:0] low_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returned        <= 1'b0;
      returned_odd    <= 1'b0;
      returned_word   <= '0;
      returned_slot   <= '0;
      returned_invert <= 1'b0;
    end else begin
      returned        <= pattern_read && !flush;
      returned_odd    <= step[0];
      returned_word   <= step[2:1];
      returned_slot   <= slot;
      returned_invert <= invert;
    end
  end

  always_ff @(posedge clk) begin
    if (returned && !returned_odd)
      low_half <= pattern_data;
  end

  // --------------------------------------------------------------------------
  // Word register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_write   <= 1'b0;
      word_address <= '0;
      word_data    <= '0;
      word_last    <= 1'b0;
    end else if (flush) begin
      word_write <= 1'b0;
      word_last  <= 1'b0;
    end else if (returned && returned_odd) begin
      word_write   <= 1'b1;
      word_address <= {returned_slot, returned_word};
      word_data    <= {pattern_data, low_half} ^ {64{returned_invert}};
      word_last    <= (returned_word == 2'd3);
    end else if (active && !from_pattern) begin
      word_write   <= 1'b1;
      word_address <= {slot, step[1:0]};
      word_data    <= background_word(background, step[1:0], address, prbs[63:0], fill)
                      ^ {64{invert}};
      word_last    <= (step[1:0] == 2'd3);
    end else begin
      word_write <= 1'b0;
      word_last  <= 1'b0;
    end
  end

endmodule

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

  output logic [1:0]  word_write,
  output logic [3:0]  word_address,
  output logic [63:0] word_data,
  output logic        word_last
);

  // --------------------------------------------------------------------------
  // Background codes
  // --------------------------------------------------------------------------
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
  // Job
  // --------------------------------------------------------------------------
  logic        active;
  logic        from_pattern;
  logic [8:0]  pattern_base;
  logic [1:0]  slot;
  logic [2:0]  step;
  logic [30:0] prbs_state;
  logic [94:0] prbs;

  assign prbs = prbs_run(prbs_state);

  // A computed job hands over on its last word. A pattern job hands over one
  // cycle later, so its last word and the next job's first word never meet at
  // the word register. The handover flag is set a cycle ahead from the next
  // values of active, from_pattern and step, because ready lies on the path
  // into every address sequencer enable.
  logic handover;

  assign ready = slot_free && handover;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handover     <= 1'b1;
      active       <= 1'b0;
      from_pattern <= 1'b0;
      pattern_base <= '0;
      slot         <= '0;
      step         <= '0;
    end else if (flush) begin
      handover <= 1'b1;
      active   <= 1'b0;
    end else if (push) begin
      handover     <= 1'b0;
      active       <= 1'b1;
      from_pattern <= (job_background == BG_PATTERN) || (job_background == BG_PATTERN_COLUMN);
      pattern_base <= (job_background == BG_PATTERN_COLUMN) ? {job_address[5:0], 3'b000} : job_pointer;
      slot         <= job_slot;
      step         <= '0;
    end else if (active) begin
      handover <= (step == (from_pattern ? 3'd7 : 3'd3)) || (!from_pattern && step == 3'd2);
      step     <= step + 3'd1;
      if (step == (from_pattern ? 3'd7 : 3'd3))
        active <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Background terms
  // --------------------------------------------------------------------------
  // Every word bit is the XOR of three terms: the walking bit, the PRBS bit
  // and a 32-bit source word. The source is the pattern bank word XOR the
  // operand, which holds FILL or the address together with a class term that
  // depends only on UI bit 0 and DQ bit 0 (checker, stripes, inversion).
  // Terms a background does not use are loaded as zero, which for the PRBS is
  // the all-zero state that never leaves zero.
  logic [15:0]     walk;
  logic            address_marks;
  logic [31:0]     operand;
  logic            walk_job;
  logic            invert_job;

  logic [3:0]      class_job;

  assign walk_job   = (job_background == BG_WALK_ONES) || (job_background == BG_WALK_ZEROS);
  assign invert_job = job_invert ^ (job_background == BG_WALK_ZEROS);

  // Bit 2u + d is the term for UI bit 0 = u and DQ bit 0 = d
  always_comb begin
    for (int ui = 0; ui < 2; ui++)
      for (int lane = 0; lane < 2; lane++)
        class_job[2 * ui + lane] = invert_job
                                   ^ ((job_background == BG_CHECKER) && ((ui == lane) == job_address[7]))
                                   ^ ((job_background == BG_ROW_STRIPE) && job_address[7])
                                   ^ ((job_background == BG_COL_STRIPE) && (ui == 1));
  end

  // The class term depends only on bits 4 and 0 of the word bit, which are
  // also bits 4 and 0 of the source bit, so it is folded into the operand.
  logic [31:0] class_word;

  always_comb begin
    for (int b = 0; b < 32; b++)
      class_word[b] = class_job[2 * b[4] + b[0]];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_marks <= 1'b0;
      operand       <= '0;
    end else if (push) begin
      address_marks <= (job_background == BG_ADDRESS);
      operand       <= class_word
                     ^ ((job_background == BG_FILL)    ? fill
                     :  (job_background == BG_ADDRESS) ? {7'd0, job_address}
                     :                                   32'd0);
    end
  end

  // The walking bit and the generator have no reset, so their zero loads map
  // onto the flops' synchronous reset. A push always loads them before any
  // word is formed.
  always_ff @(posedge clk) begin
    if (push && !walk_job)
      walk <= '0;
    else if (push)
      walk <= 16'd1 << job_address[3:0];
    else if (active && !from_pattern)
      walk <= {walk[11:0], walk[15:12]};
  end

  always_ff @(posedge clk) begin
    if (push && job_background != BG_PRBS)
      prbs_state <= '0;
    else if (push)
      prbs_state <= seed ^ {6'b000000, job_address};
    else if (active && !from_pattern)
      prbs_state <= prbs[94:64];
  end

  // --------------------------------------------------------------------------
  // Pattern bank reads
  // --------------------------------------------------------------------------
  assign pattern_read    = active && from_pattern;
  assign pattern_address = pattern_base + {6'd0, step};

  logic       returned;
  logic       returned_odd;
  logic [1:0] returned_word;
  logic [1:0] returned_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returned      <= 1'b0;
      returned_odd  <= 1'b0;
      returned_word <= '0;
      returned_slot <= '0;
    end else begin
      returned      <= pattern_read && !flush;
      returned_odd  <= step[0];
      returned_word <= step[2:1];
      returned_slot <= slot;
    end
  end

  // --------------------------------------------------------------------------
  // Word register
  // --------------------------------------------------------------------------
  // A pattern word arrives one link word at a time, so both halves see the
  // bank output and only the half it belongs to is written. The bank output
  // is zero except in the cycle after a read, and for a pattern job the
  // operand holds only the inversion, so no multiplexer is needed.
  logic [31:0] source;
  logic [1:0]  word_step;
  logic [63:0] word_next;

  assign source    = pattern_data ^ operand;
  assign word_step = step[1:0];

  always_comb begin
    for (int i = 0; i < 64; i++)
      word_next[i] = walk[(i[3:0] - {2'b00, i[5:4]}) & 4'hF] ^ prbs[i] ^ source[i % 32];

    // Link word number in bits 31:29 of the address background
    word_next[30] ^= address_marks && word_step[0];
    word_next[31] ^= address_marks && word_step[1];
    word_next[61] ^= address_marks;
    word_next[62] ^= address_marks && word_step[0];
    word_next[63] ^= address_marks && word_step[1];
  end

  always_ff @(posedge clk) begin
    word_data <= word_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_write   <= '0;
      word_address <= '0;
      word_last    <= 1'b0;
    end else if (flush) begin
      word_write <= '0;
      word_last  <= 1'b0;
    end else if (returned) begin
      word_write   <= returned_odd ? 2'b10 : 2'b01;
      word_address <= {returned_slot, returned_word};
      word_last    <= returned_odd && (returned_word == 2'd3);
    end else if (active && !from_pattern) begin
      word_write   <= 2'b11;
      word_address <= {slot, word_step};
      word_last    <= (word_step == 2'd3);
    end else begin
      word_write <= '0;
      word_last  <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Simulation checks
  // --------------------------------------------------------------------------
  // synthesis translate_off
  always @(posedge clk or negedge rst_n) begin
    if (rst_n && !$isunknown(active) && handover != (!active || (!from_pattern && step == 3'd3)))
      $error("thread_former: handover %b with active %b, from_pattern %b, step %0d", handover, active, from_pattern, step);
  end
  // synthesis translate_on

endmodule

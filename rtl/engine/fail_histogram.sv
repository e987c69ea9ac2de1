// ============================================================================
// fail_histogram.sv
// Failing UIs of each device pin
// ============================================================================

module fail_histogram
  import gte_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Register window of read_compare
  input  logic        reg_hit,
  input  logic        reg_write,
  input  logic [7:0]  reg_offset,
  input  logic        reg_wdata,
  output logic        reg_bin,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Check result, registered here in its own cycle
  input  logic        result_start,
  input  logic        result_read,
  input  logic        result_frame_fail,
  input  logic        result_data_fail,
  input  logic        result_dbi_fail,
  input  logic        result_edc_fail,
  input  word_t       result_dbi_xor,
  input  logic        result_dbi_enable,
  input  logic [15:0] result_mask,
  input  word_t       edc_received,
  input  word_t       edc_computed,

  // Data words 0 to 3 of the detail writer
  input  logic        word_valid,
  input  logic [1:0]  word_index,
  input  eword_t      word_data
);

  localparam int DQ_BINS   = 16;
  localparam int BINS      = 20;
  localparam int DBI_BIN   = 16;
  localparam int EDC_BIN   = 18;
  localparam int LOW_BITS  = 7;
  localparam int EDC_LOW   = 9;
  localparam int HIGH_BITS = 48 - LOW_BITS;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  logic       enable;
  logic       clear_request;
  logic       bin_read;
  logic [4:0] bin;

  assign bin           = reg_offset[4:0];
  assign clear_request = reg_hit && reg_write && reg_offset == 8'h11;
  assign bin_read      = reg_hit && !reg_write && reg_offset[7:5] == 3'b001
                         && bin < 5'(BINS);
  assign reg_bin       = bin_read;

  // A bin read and the wide part of a clear act a cycle after the request,
  // because the register bus comes from the host corner of the device and
  // the incrementer path behind it would not fit in the same cycle.
  logic       bin_held;
  logic [4:0] read_bin;
  logic       clear_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_held   <= 1'b0;
      read_bin   <= '0;
      clear_held <= 1'b0;
      reg_ack    <= 1'b0;
    end else begin
      bin_held   <= bin_read;
      read_bin   <= bin;
      clear_held <= clear_request;
      reg_ack    <= bin_held;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b1;
    end else if (reg_hit && reg_write && reg_offset == 8'h10) begin
      enable <= reg_wdata;
    end
  end

  // Low parts clear through the flops' synchronous reset, as in check_counter
  logic resetting;
  logic clearing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resetting <= 1'b1;
    end else begin
      resetting <= 1'b0;
    end
  end

  // Adds are already stopped in the cycle of the request, so the low parts
  // can clear a cycle later.
  assign clearing = resetting || clear_held;

  // --------------------------------------------------------------------------
  // Frame copies
  // --------------------------------------------------------------------------
  logic        counted;
  logic        detail_start;
  logic        data_frame;
  logic        dbi_frame;
  logic        edc_take;
  word_t       dbi_xor;
  logic        dbi_enable;
  logic [15:0] mask;
  word_t       received;
  word_t       computed;

  assign counted      = result_start && !result_frame_fail && enable && !clear_request;
  assign detail_start = result_start && result_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_frame <= 1'b0;
      dbi_frame  <= 1'b0;
      edc_take   <= 1'b0;
    end else begin
      edc_take <= counted && result_edc_fail;
      if (clear_request) begin
        data_frame <= 1'b0;
        dbi_frame  <= 1'b0;
      end else if (detail_start) begin
        data_frame <= counted && result_data_fail;
        dbi_frame  <= counted && result_dbi_fail;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (detail_start) begin
      dbi_xor    <= result_dbi_xor;
      dbi_enable <= result_dbi_enable;
      mask       <= result_mask;
    end
    received <= edc_received;
    computed <= edc_computed;
  end

  // --------------------------------------------------------------------------
  // Word copies
  // --------------------------------------------------------------------------
  logic       data_word;
  logic       dbi_word;
  eword_t     data;
  logic [7:0] dbi_bits;
  logic [7:0] inversion;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_word <= 1'b0;
      dbi_word  <= 1'b0;
    end else begin
      data_word <= word_valid && data_frame && !clear_request;
      dbi_word  <= word_valid && dbi_frame && !clear_request;
    end
  end

  // The DBI bits of the word's four UIs are picked here, one cycle ahead of
  // the count, to keep the select out of the low part adders.
  always_ff @(posedge clk) begin
    data      <= word_data;
    dbi_bits  <= dbi_xor[8*word_index +: 8];
    inversion <= dbi_enable ? dbi_xor[8*word_index +: 8] : '0;
  end

  // --------------------------------------------------------------------------
  // UIs of each pin
  // --------------------------------------------------------------------------
  // The DBI bits of the word's four UIs both undo the inversion of the data
  // and feed the DBI bins, which therefore count four UIs a cycle beside the
  // DQ bins instead of all 16 in the result cycle.
  logic [2:0]  dq_count  [DQ_BINS];
  logic [2:0]  dbi_count [2];
  logic [4:0]  edc_ones  [2];
  logic [4:0]  edc_count [2];
  logic        edc_add;
  word_t       edc_xor;

  assign edc_xor = received ^ computed;

  always_comb begin
    for (int d = 0; d < DQ_BINS; d++) begin
      dq_count[d] = '0;
      for (int ui = 0; ui < 4; ui++) begin
        dq_count[d] += 3'(data[16*ui + d] ^ inversion[2*ui + d/8]);
      end
    end
    for (int p = 0; p < 2; p++) begin
      dbi_count[p] = '0;
      edc_ones[p]  = '0;
      for (int ui = 0; ui < 4; ui++) begin
        dbi_count[p] += 3'(dbi_bits[2*ui + p]);
      end
      for (int ui = 0; ui < 16; ui++) begin
        edc_ones[p] += 5'(edc_xor[2*ui + p]);
      end
    end
  end

  // The EDC counts take a cycle of their own, because the 16-bit count and the
  // 9-bit add do not fit in one cycle at 120 MHz.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edc_add <= 1'b0;
    end else begin
      edc_add <= edc_take && !clear_request;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      edc_count[p] <= edc_ones[p];
    end
  end

  // --------------------------------------------------------------------------
  // Low parts
  // --------------------------------------------------------------------------
  logic [LOW_BITS-1:0] dq_low  [DQ_BINS];
  logic [LOW_BITS-1:0] dbi_low [2];
  logic [EDC_LOW-1:0]  edc_low [2];
  logic [BINS-1:0]     bin_add;
  logic [BINS-1:0]     overflow;
  logic [EDC_LOW-1:0]  low [BINS];

  always_comb begin
    for (int d = 0; d < DQ_BINS; d++) begin
      bin_add[d] = data_word && !mask[d];
    end
    for (int p = 0; p < 2; p++) begin
      bin_add[DBI_BIN + p] = dbi_word;
      bin_add[EDC_BIN + p] = edc_add;
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < DQ_BINS; d++) begin
      if (clearing) begin
        dq_low[d] <= '0;
      end else if (bin_add[d]) begin
        dq_low[d] <= dq_low[d] + LOW_BITS'(dq_count[d]);
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (clearing) begin
        dbi_low[p] <= '0;
      end else if (bin_add[DBI_BIN + p]) begin
        dbi_low[p] <= dbi_low[p] + LOW_BITS'(dbi_count[p]);
      end
      if (clearing) begin
        edc_low[p] <= '0;
      end else if (bin_add[EDC_BIN + p]) begin
        edc_low[p] <= edc_low[p] + EDC_LOW'(edc_count[p]);
      end
    end
  end

  always_comb begin
    for (int d = 0; d < DQ_BINS; d++) begin
      overflow[d] = bin_add[d] && {1'b0, dq_low[d]} + 8'(dq_count[d]) > 8'd127;
      low[d]      = EDC_LOW'(dq_low[d]);
    end
    for (int p = 0; p < 2; p++) begin
      overflow[DBI_BIN + p] = bin_add[DBI_BIN + p]
                              && {1'b0, dbi_low[p]} + 8'(dbi_count[p]) > 8'd127;
      overflow[EDC_BIN + p] = bin_add[EDC_BIN + p]
                              && {1'b0, edc_low[p]} + 10'(edc_count[p]) > 10'd511;
      low[DBI_BIN + p]      = EDC_LOW'(dbi_low[p]);
      low[EDC_BIN + p]      = edc_low[p];
    end
  end

  // --------------------------------------------------------------------------
  // High parts
  // --------------------------------------------------------------------------
  // The high parts are bits 47:7 of every bin, so an EDC carry adds 4 and
  // bits 8:7 of an EDC bin stay 0 in the store. The store has no reset. After
  // a reset or a clear it reads as 0 while a sweep writes 0 to every bin,
  // which takes 20 cycles because reads do not stop it. No carry can be set
  // that early, since a low part needs 32 cycles from 0 to carry.
  logic [HIGH_BITS-1:0] high_store [BINS];
  logic [HIGH_BITS-1:0] high_read;
  logic [HIGH_BITS-1:0] high_next;
  logic [BINS-1:0]      carry;
  logic [4:0]           pointer;
  logic [4:0]           pointer_next;
  logic                 sweeping;
  logic                 sweeping_next;
  logic [4:0]           visit;
  logic                 dq_carry;
  logic                 edc_carry;

  always_comb begin
    pointer_next  = pointer;
    sweeping_next = sweeping;
    if (clear_held) begin
      pointer_next  = '0;
      sweeping_next = 1'b1;
    end else if (sweeping || !bin_held) begin
      pointer_next = pointer == 5'(BINS - 1) ? '0 : pointer + 1'b1;
      if (pointer == 5'(BINS - 1)) begin
        sweeping_next = 1'b0;
      end
    end
  end

  // The bin of the next visit is registered, so the store address comes
  // straight from a flop and the incrementer starts a LUT earlier.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer  <= '0;
      sweeping <= 1'b1;
      visit    <= '0;
    end else begin
      pointer  <= pointer_next;
      sweeping <= sweeping_next;
      visit    <= bin_read && !sweeping_next ? bin : pointer_next;
    end
  end

  assign high_read = sweeping ? '0 : high_store[visit];
  assign dq_carry  = carry[visit] && !sweeping && visit < 5'(EDC_BIN);
  assign edc_carry = carry[visit] && !sweeping && visit >= 5'(EDC_BIN);
  assign high_next = high_read + {{(HIGH_BITS-3){1'b0}}, edc_carry, 1'b0, dq_carry};

  always_ff @(posedge clk) begin
    high_store[visit] <= high_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry <= '0;
    end else if (clear_held) begin
      carry <= '0;
    end else begin
      for (int j = 0; j < BINS; j++) begin
        carry[j] <= overflow[j] || (carry[j] && (sweeping || visit != 5'(j)));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot and read data
  // --------------------------------------------------------------------------
  logic [47:0] snapshot;
  logic [15:0] high_word;
  logic [4:0]  high_bin;

  assign snapshot = {high_next, low[read_bin][LOW_BITS-1:0]}
                    | {39'd0, low[read_bin][EDC_LOW-1:LOW_BITS], 7'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_word <= '0;
      high_bin  <= '0;
    end else if (bin_held) begin
      high_word <= snapshot[47:32];
      high_bin  <= read_bin;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= '0;
      if (reg_hit && !reg_write) begin
        if (reg_offset == 8'h10) begin
          reg_rdata <= {31'd0, enable};
        end
        if (reg_offset == 8'h12) begin
          reg_rdata <= {11'd0, high_bin, high_word};
        end
      end
      if (bin_held) begin
        reg_rdata <= snapshot[31:0];
      end
    end
  end

endmodule

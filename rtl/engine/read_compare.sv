// ============================================================================
// read_compare.sv
// Read data compare, check result and fail detail
// ============================================================================

module read_compare
  import gte_pkg::*;
#(
  parameter logic [REG_ADDR_BITS-1:0] BASE          = REG_BASE_CH0 + REG_ADDR_BITS'(REG_OFS_COMPARE),
  parameter bit                       CHANNEL       = 1'b0,
  parameter int                       CAPTURE_WORDS = 1024
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      flush,

  input  reg_req_t                  reg_req,
  output reg_rsp_t                  reg_rsp,

  // Accepted bursts
  input  logic                      issue_valid,
  // Only the tag and the replay flag are used here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  issue_evt_t                issue_evt,
  /* verilator lint_on UNUSEDSIGNAL */

  // Expected pin-level read data from edc_unit
  input  logic                      exp_valid,
  input  logic [TAG_INDEX_BITS-1:0] exp_index,
  input  logic [1:0]                exp_word,
  input  eword_t                    exp_data,
  input  logic                      chk_valid,
  input  logic [TAG_INDEX_BITS-1:0] chk_index,
  input  logic                      chk_write,
  input  word_t                     chk_dbi,

  // Return frames and the EDC result of the same frames
  input  logic                      rx_valid,
  input  rx_entry_t                 rx_entry,
  input  logic                      edc_valid,
  input  tag_t                      edc_tag,
  input  logic                      edc_write,
  input  logic                      edc_fail,
  input  word_t                     edc_received,
  input  word_t                     edc_computed,
  input  logic                      read_dbi_enable,

  // Check result to retry control
  output logic                      result_valid,
  output check_result_t             result,
  output logic                      header_fail,

  // Final dispositions and the record stream
  input  logic                      log_valid,
  input  log_req_t                  log_req,
  output logic                      log_ready,
  output logic                      rec_valid,
  output logic [31:0]               rec_data,
  output logic                      rec_last,
  input  logic                      rec_ready
);

  localparam int INDEX_BITS = TAG_INDEX_BITS;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  logic        data_enable;
  logic        dbi_enable;
  logic        edc_enable;
  logic [15:0] dq_mask;
  logic        reg_hit;
  logic [7:0]  reg_offset;
  logic [5:0]  counter_clear;
  logic [31:0] read_frames;
  logic [31:0] data_fails;
  logic [31:0] dbi_fails;
  logic [31:0] frame_errors;
  logic [31:0] records;
  logic [31:0] dropped;
  logic        record_written;
  logic        record_dropped;
  logic [15:0] sequence_number;
  logic [15:0] capture_level;
  logic [31:0] histogram_rdata;
  logic        histogram_bin;
  logic        histogram_ack;

  assign reg_hit    = reg_req.req && reg_req.addr[REG_ADDR_BITS-1:8] == BASE[REG_ADDR_BITS-1:8];
  assign reg_offset = reg_req.addr[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_enable <= 1'b1;
      dbi_enable  <= 1'b1;
      edc_enable  <= 1'b1;
      dq_mask     <= '0;
    end else if (reg_hit && reg_req.write) begin
      if (reg_offset == 8'h00) begin
        data_enable <= reg_req.wdata[0];
        dbi_enable  <= reg_req.wdata[1];
        edc_enable  <= reg_req.wdata[2];
      end
      if (reg_offset == 8'h01) begin
        dq_mask <= reg_req.wdata[15:0];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      counter_clear[i] = reg_hit && reg_req.write && reg_offset == 8'(i + 2);
    end
  end

  reg_rsp_t compare_rsp;

  assign reg_rsp.ack   = compare_rsp.ack || histogram_ack;
  assign reg_rsp.rdata = compare_rsp.rdata | histogram_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_rsp <= '0;
    end else begin
      compare_rsp.ack   <= reg_hit && !histogram_bin;
      compare_rsp.rdata <= '0;
      if (reg_hit && !reg_req.write) begin
        case (reg_offset)
          8'h00:   compare_rsp.rdata <= {29'd0, edc_enable, dbi_enable, data_enable};
          8'h01:   compare_rsp.rdata <= {16'd0, dq_mask};
          8'h02:   compare_rsp.rdata <= read_frames;
          8'h03:   compare_rsp.rdata <= data_fails;
          8'h04:   compare_rsp.rdata <= dbi_fails;
          8'h05:   compare_rsp.rdata <= frame_errors;
          8'h06:   compare_rsp.rdata <= records;
          8'h07:   compare_rsp.rdata <= dropped;
          8'h08:   compare_rsp.rdata <= {16'd0, capture_level};
          8'h09:   compare_rsp.rdata <= {16'd0, sequence_number};
          default: compare_rsp.rdata <= '0;
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Expected data stores
  // --------------------------------------------------------------------------
  eword_t expected_store     [INFLIGHT_DEPTH*4];
  word_t  expected_dbi_store [INFLIGHT_DEPTH];
  eword_t expected_word;
  word_t  expected_dbi;

  always_ff @(posedge clk) begin
    if (exp_valid) begin
      expected_store[{exp_index, exp_word}] <= exp_data;
    end
    expected_word <= expected_store[{rx_entry.tag[INDEX_BITS-1:0], rx_entry.index[1:0]}];
  end

  always_ff @(posedge clk) begin
    if (chk_valid && !chk_write) begin
      expected_dbi_store[chk_index] <= chk_dbi;
    end
    expected_dbi <= expected_dbi_store[rx_entry.tag[INDEX_BITS-1:0]];
  end

  // Tag of the latest issue at each index, to keep stale returns out of the
  // detail store. The tags sit in LUT RAM without reset, so a flag per index
  // tells which of them were written since reset.
  tag_t                      issued_tag [INFLIGHT_DEPTH];
  logic [INFLIGHT_DEPTH-1:0] issued;

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      issued_tag[issue_evt.tag[INDEX_BITS-1:0]] <= issue_evt.tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= '0;
    end else if (issue_valid) begin
      issued[issue_evt.tag[INDEX_BITS-1:0]] <= 1'b1;
    end
  end

  // ==========================================================================
  // Compare pipeline
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Entry register
  // --------------------------------------------------------------------------
  logic      entry_valid;
  rx_entry_t entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry       <= '0;
    end else begin
      entry_valid <= rx_valid && !flush;
      entry       <= rx_entry;
    end
  end

  // --------------------------------------------------------------------------
  // Frame order
  // --------------------------------------------------------------------------
  tag_t       frame_tag;
  logic [2:0] frame_next;
  logic       frame_broken;
  logic       entry_read;
  logic       entry_in_order;

  assign entry_read     = entry_valid && entry.kind == RXK_READ;
  assign entry_in_order = entry.index == frame_next && entry.tag == frame_tag && !frame_broken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_tag    <= '0;
      frame_next   <= '0;
      frame_broken <= 1'b0;
    end else if (flush) begin
      frame_next   <= '0;
      frame_broken <= 1'b0;
    end else if (entry_read) begin
      if (entry.index == 3'd0) begin
        frame_tag    <= entry.tag;
        frame_next   <= 3'd1;
        frame_broken <= 1'b0;
      end else begin
        frame_next   <= entry.index + 1'b1;
        frame_broken <= !entry_in_order;
      end
    end else if (entry_valid) begin
      frame_broken <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Pin-level difference of data entries
  // --------------------------------------------------------------------------
  // The masked XOR of each entry is kept. A cycle later every byte gets two
  // flags, one for a difference as received and one for a difference once
  // the byte is inverted, because the DBI XOR that picks one is known only at
  // the frame end. The flags wait a cycle because the expected store has no
  // output register and its clock-to-output leaves no time for both.
  eword_t      compare_mask;
  eword_t      pin_xor;
  eword_t      frame_xor [4];
  eword_t      flag_xor;
  logic        flag_valid;
  logic [1:0]  flag_word;
  logic [31:0] byte_differs;
  logic [31:0] byte_differs_inverted;

  always_comb begin
    for (int ui = 0; ui < 4; ui++) begin
      compare_mask[16*ui +: 16] = ~dq_mask;
    end
  end

  assign pin_xor = (entry.data ^ expected_word) & compare_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_valid <= 1'b0;
      flag_word  <= '0;
    end else begin
      flag_valid <= entry_read && !entry.index[2];
      flag_word  <= entry.index[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (entry_read && !entry.index[2]) begin
      frame_xor[entry.index[1:0]] <= pin_xor;
      flag_xor                    <= pin_xor;
    end
    if (flag_valid) begin
      for (int b = 0; b < 8; b++) begin
        byte_differs[8*flag_word + b]          <= flag_xor[8*b +: 8] != '0;
        byte_differs_inverted[8*flag_word + b] <= flag_xor[8*b +: 8] != compare_mask[8*b +: 8];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frame end
  // --------------------------------------------------------------------------
  logic     end_valid;
  tag_t     end_tag;
  rx_kind_t end_kind;
  logic     end_issued;
  logic     end_intact;
  word_t    end_dbi_xor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_valid   <= 1'b0;
      end_tag     <= '0;
      end_kind    <= RXK_READ;
      end_issued  <= 1'b0;
      end_intact  <= 1'b0;
      end_dbi_xor <= '0;
    end else begin
      end_valid   <= entry_valid && entry.last && !flush;
      end_tag     <= entry.tag;
      end_kind    <= entry.kind;
      end_issued  <= issued[entry.tag[INDEX_BITS-1:0]];
      end_intact  <= entry.kind == RXK_READ && entry.index == 3'd4 && entry_in_order
                     && issued[entry.tag[INDEX_BITS-1:0]];
      end_dbi_xor <= entry.kind == RXK_READ ? entry.data[31:0] ^ expected_dbi : '0;
    end
  end

  // --------------------------------------------------------------------------
  // Fail flags
  // --------------------------------------------------------------------------
  // The data stay at pin level here. The record builder inverts the bytes
  // whose DBI differs, with the mask and DBI XOR kept in detail word 4, and
  // counts the failing bits as the words go out.
  word_t dbi_effective;
  logic  data_differs;

  assign dbi_effective = read_dbi_enable ? end_dbi_xor : '0;
  assign data_differs  = ((byte_differs & ~dbi_effective)
                          | (byte_differs_inverted & dbi_effective)) != '0;

  logic        checked_valid;
  logic        checked_current;
  tag_t        checked_tag;
  logic        checked_write;
  logic        checked_read;
  logic        checked_error;
  logic        checked_data_fail;
  logic        checked_dbi_fail;
  logic        checked_frame_fail;
  word_t       checked_dbi_xor;
  logic        checked_dbi_enable;
  logic [15:0] checked_mask;
  eword_t      detail_buffer [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checked_valid      <= 1'b0;
      checked_current    <= 1'b0;
      checked_tag        <= '0;
      checked_write      <= 1'b0;
      checked_read       <= 1'b0;
      checked_error      <= 1'b0;
      checked_data_fail  <= 1'b0;
      checked_dbi_fail   <= 1'b0;
      checked_frame_fail <= 1'b0;
      checked_dbi_xor    <= '0;
      checked_dbi_enable <= 1'b0;
      checked_mask       <= '0;
    end else begin
      checked_valid      <= end_valid && !flush;
      checked_current    <= end_issued && issued_tag[end_tag[INDEX_BITS-1:0]] == end_tag;
      checked_tag        <= end_tag;
      checked_write      <= end_kind == RXK_WEDC;
      checked_read       <= end_intact;
      checked_error      <= end_kind == RXK_ERROR;
      checked_data_fail  <= end_intact && data_enable && data_differs;
      checked_dbi_fail   <= end_intact && dbi_enable && end_dbi_xor != '0;
      checked_frame_fail <= end_kind == RXK_ERROR || (end_kind == RXK_READ && !end_intact)
                            || !end_issued;
      checked_dbi_xor    <= end_dbi_xor;
      checked_dbi_enable <= read_dbi_enable;
      checked_mask       <= dq_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (end_valid && end_intact) begin
      for (int k = 0; k < 4; k++) begin
        detail_buffer[k] <= frame_xor[k];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------
  // edc_unit runs the same three stages on the same entries, so its result
  // for this frame is valid in this cycle.
  logic edc_fail_masked;
  logic failing;
  logic record_start;

  assign edc_fail_masked = edc_fail && edc_enable && !checked_frame_fail;
  assign result_valid    = checked_valid;
  assign result.tag        = checked_tag;
  assign result.write      = checked_write;
  assign result.data_fail  = checked_data_fail;
  assign result.dbi_fail   = checked_dbi_fail;
  assign result.edc_fail   = edc_fail_masked;
  assign result.frame_fail = checked_frame_fail;

  // Only an RXK_ERROR entry has a tag that cannot be trusted. A stray or a
  // broken read frame also sets frame_fail, but its header passed its check.
  assign header_fail = checked_error;

  assign failing       = checked_data_fail || checked_dbi_fail || edc_fail_masked
                         || checked_frame_fail;
  assign record_start  = checked_valid && failing && !checked_error && checked_current;

  // synthesis translate_off
  always @(posedge clk or negedge rst_n) begin
    if (rst_n && (checked_valid != edc_valid || (checked_valid && edc_tag != checked_tag))) begin
      $error("read_compare: EDC result out of step with the compare (tag %h, EDC tag %h)",
             checked_tag, edc_tag);
    end
    if (rst_n && checked_valid && edc_write != checked_write) begin
      $error("read_compare: EDC result direction differs for tag %h", checked_tag);
    end
  end
  // synthesis translate_on

  // --------------------------------------------------------------------------
  // Detail writer
  // --------------------------------------------------------------------------
  // Word 4 (DBI XOR, read DBI enable and mask) goes out in the result cycle,
  // because the builder reads it first. Data words 0 to 3 follow in the four
  // cycles after it. The next intact read frame refills the detail buffer
  // five cycles later at the earliest. A flush lets the writer finish, so the
  // detail and the histogram counts of a frame checked before it are whole.
  logic                  writer_active;
  logic [1:0]            writer_word;
  logic [INDEX_BITS-1:0] writer_index;
  logic                  detail_valid;
  logic [INDEX_BITS-1:0] detail_index;
  logic [2:0]            detail_word;
  eword_t                detail_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_active <= 1'b0;
      writer_word   <= '0;
      writer_index  <= '0;
    end else begin
      if (record_start && checked_read) begin
        writer_active <= 1'b1;
        writer_word   <= 2'd0;
        writer_index  <= checked_tag[INDEX_BITS-1:0];
      end else if (writer_active) begin
        writer_word   <= writer_word + 1'b1;
        writer_active <= writer_word != 2'd3;
      end
    end
  end

  always_comb begin
    detail_valid = writer_active || (record_start && checked_read);
    detail_index = writer_active ? writer_index : checked_tag[INDEX_BITS-1:0];
    detail_word  = writer_active ? {1'b0, writer_word} : 3'd4;
    if (writer_active) begin
      detail_data = detail_buffer[writer_word];
    end else begin
      detail_data = {15'd0, checked_dbi_enable, checked_mask, checked_dbi_xor};
    end
  end

  // --------------------------------------------------------------------------
  // Fail capture
  // --------------------------------------------------------------------------
  fail_capture #(
    .CHANNEL       (CHANNEL),
    .CAPTURE_WORDS (CAPTURE_WORDS)
  ) capture (
    .clk,
    .rst_n,
    .flush,
    .clear_valid          (issue_valid && !issue_evt.replay),
    .clear_index          (issue_evt.tag[INDEX_BITS-1:0]),
    .summary_valid        (record_start),
    .summary_index        (checked_tag[INDEX_BITS-1:0]),
    .summary_tag          (checked_tag),
    .summary_data         (checked_read),
    .summary_edc_received (edc_received),
    .summary_edc_computed (edc_computed),
    .detail_valid,
    .detail_index,
    .detail_word,
    .detail_data,
    .log_valid,
    .log_req,
    .log_ready,
    .rec_valid,
    .rec_data,
    .rec_last,
    .rec_ready,
    .record_written,
    .record_dropped,
    .sequence_number,
    .capture_level
  );

  // --------------------------------------------------------------------------
  // Fail histogram
  // --------------------------------------------------------------------------
  fail_histogram histogram (
    .clk,
    .rst_n,
    .reg_hit,
    .reg_write         (reg_req.write),
    .reg_offset,
    .reg_wdata         (reg_req.wdata[0]),
    .reg_bin           (histogram_bin),
    .reg_ack           (histogram_ack),
    .reg_rdata         (histogram_rdata),
    .result_start      (record_start),
    .result_read       (checked_read),
    .result_frame_fail (checked_frame_fail),
    .result_data_fail  (checked_data_fail),
    .result_dbi_fail   (checked_dbi_fail),
    .result_edc_fail   (edc_fail_masked),
    .result_dbi_xor    (checked_dbi_xor),
    .result_dbi_enable (checked_dbi_enable),
    .result_mask       (checked_mask),
    .edc_received,
    .edc_computed,
    .word_valid        (writer_active),
    .word_index        (writer_word),
    .word_data         (detail_data)
  );

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  // A read frame of an older issue at its index is discarded without a
  // compare, so the compare counters skip it.
  check_counter read_frame_counter (
    .clk, .rst_n, .clear(counter_clear[0]),
    .increment(checked_valid && checked_read && checked_current), .value(read_frames));
  check_counter data_fail_counter (
    .clk, .rst_n, .clear(counter_clear[1]),
    .increment(checked_valid && checked_data_fail && checked_current), .value(data_fails));
  check_counter dbi_fail_counter (
    .clk, .rst_n, .clear(counter_clear[2]),
    .increment(checked_valid && checked_dbi_fail && checked_current), .value(dbi_fails));
  check_counter frame_error_counter (
    .clk, .rst_n, .clear(counter_clear[3]),
    .increment(checked_valid && checked_frame_fail), .value(frame_errors));
  check_counter record_counter (
    .clk, .rst_n, .clear(counter_clear[4]),
    .increment(record_written), .value(records));
  check_counter dropped_counter (
    .clk, .rst_n, .clear(counter_clear[5]),
    .increment(record_dropped), .value(dropped));

endmodule

// ============================================================================
// edc_unit.sv
// DBI encoding, EDC generation and receive CRC check
// ============================================================================

module edc_unit
  import gte_pkg::*;
#(
  parameter logic [REG_ADDR_BITS-1:0] BASE             = REG_BASE_CH0 + REG_ADDR_BITS'(REG_OFS_EDC),
  parameter bit                       INPUT_MSB_FIRST  = 1'b0,
  parameter bit                       OUTPUT_MSB_FIRST = 1'b1,
  parameter bit                       EDC_LANE_SWAP    = 1'b0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      flush,

  input  reg_req_t                  reg_req,
  output reg_rsp_t                  reg_rsp,

  // Accepted bursts and their data
  input  logic                      issue_valid,
  // Only the tag index, direction and replay flag are used here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  issue_evt_t                issue_evt,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      wd_valid,
  input  eword_t                    wd_data,
  input  logic                      ex_valid,
  input  eword_t                    ex_data,

  // Replay buffer write port
  output logic                      wb_valid,
  output logic [TAG_INDEX_BITS-1:0] wb_index,
  output logic [2:0]                wb_word,
  output eword_t                    wb_data,

  // Expected pin-level read data, to read_compare
  output logic                      exp_valid,
  output logic [TAG_INDEX_BITS-1:0] exp_index,
  output logic [1:0]                exp_word,
  output eword_t                    exp_data,
  output logic                      chk_valid,
  output logic [TAG_INDEX_BITS-1:0] chk_index,
  output logic                      chk_write,
  output word_t                     chk_dbi,

  // Return frames and the EDC result
  input  logic                      rx_valid,
  input  rx_entry_t                 rx_entry,
  output logic                      edc_valid,
  output tag_t                      edc_tag,
  output logic                      edc_write,
  output logic                      edc_fail,
  output word_t                     edc_received,
  output word_t                     edc_computed,

  output logic                      read_dbi_enable
);

  localparam int INDEX_BITS = TAG_INDEX_BITS;

  // --------------------------------------------------------------------------
  // EDC word mapping
  // --------------------------------------------------------------------------
  // Checksums are packed as byte 2*lane+half. EDC pin p at UI u is word bit
  // 2u+p and carries lane p, or lane 1-p when the lanes are swapped.

  function automatic word_t edc_format(input logic [31:0] checksums);
    word_t word;
    int    lane;
    int    position;
    for (int ui = 0; ui < 16; ui++) begin
      for (int pin = 0; pin < 2; pin++) begin
        lane     = pin ^ int'(EDC_LANE_SWAP);
        position = OUTPUT_MSB_FIRST ? 7 - (ui % 8) : ui % 8;
        word[2*ui + pin] = checksums[8*(2*lane + ui/8) + position];
      end
    end
    return word;
  endfunction

  // One lane's four bytes and DBI bits of a 64-bit pin-level word
  function automatic logic [31:0] lane_bytes(input eword_t word, input int lane);
    logic [31:0] bytes;
    for (int ui = 0; ui < 4; ui++) begin
      bytes[8*ui +: 8] = word[16*ui + 8*lane +: 8];
    end
    return bytes;
  endfunction

  function automatic logic [3:0] lane_dbi4(input logic [7:0] dbi, input int lane);
    logic [3:0] bits;
    for (int ui = 0; ui < 4; ui++) begin
      bits[ui] = dbi[2*ui + lane];
    end
    return bits;
  endfunction

  function automatic logic [7:0] lane_dbi8(input word_t dbi, input int lane, input int half);
    logic [7:0] bits;
    for (int ui = 0; ui < 8; ui++) begin
      bits[ui] = dbi[2*(8*half + ui) + lane];
    end
    return bits;
  endfunction

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  logic        write_dbi_enable;
  logic        reg_hit;
  logic [7:0]  reg_offset;
  logic [31:0] read_frames;
  logic [31:0] read_edc_errors;
  logic [31:0] read_expect_errors;
  logic [31:0] write_frames;
  logic [31:0] write_edc_errors;
  logic [4:0]  counter_clear;
  logic        edc_checked;
  logic        edc_expect_fail;

  assign reg_hit    = reg_req.req && reg_req.addr[REG_ADDR_BITS-1:8] == BASE[REG_ADDR_BITS-1:8];
  assign reg_offset = reg_req.addr[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_dbi_enable <= 1'b1;
      read_dbi_enable  <= 1'b1;
    end else if (reg_hit && reg_req.write && reg_offset == 8'h00) begin
      write_dbi_enable <= reg_req.wdata[0];
      read_dbi_enable  <= reg_req.wdata[1];
    end
  end

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      counter_clear[i] = reg_hit && reg_req.write && reg_offset == 8'(i + 2);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rsp <= '0;
    end else begin
      reg_rsp.ack   <= reg_hit;
      reg_rsp.rdata <= '0;
      if (reg_hit && !reg_req.write) begin
        case (reg_offset)
          8'h00:   reg_rsp.rdata <= {30'd0, read_dbi_enable, write_dbi_enable};
          8'h01:   reg_rsp.rdata <= {16'd0, 8'h07, 5'd0, EDC_LANE_SWAP, OUTPUT_MSB_FIRST,
                                     INPUT_MSB_FIRST};
          8'h02:   reg_rsp.rdata <= read_frames;
          8'h03:   reg_rsp.rdata <= read_edc_errors;
          8'h04:   reg_rsp.rdata <= read_expect_errors;
          8'h05:   reg_rsp.rdata <= write_frames;
          8'h06:   reg_rsp.rdata <= write_edc_errors;
          default: reg_rsp.rdata <= '0;
        endcase
      end
    end
  end

  check_counter read_frame_counter (
    .clk, .rst_n, .clear(counter_clear[0]),
    .increment(edc_valid && edc_checked && !edc_write), .value(read_frames));
  check_counter read_edc_error_counter (
    .clk, .rst_n, .clear(counter_clear[1]),
    .increment(edc_valid && edc_checked && !edc_write && edc_fail), .value(read_edc_errors));
  check_counter read_expect_error_counter (
    .clk, .rst_n, .clear(counter_clear[2]),
    .increment(edc_valid && edc_expect_fail), .value(read_expect_errors));
  check_counter write_frame_counter (
    .clk, .rst_n, .clear(counter_clear[3]),
    .increment(edc_valid && edc_checked && edc_write), .value(write_frames));
  check_counter write_edc_error_counter (
    .clk, .rst_n, .clear(counter_clear[4]),
    .increment(edc_valid && edc_checked && edc_write && edc_fail), .value(write_edc_errors));

  // ==========================================================================
  // Write data and expected data
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Bus capture
  // --------------------------------------------------------------------------
  // A new burst's issue event can come in the cycle that carries the
  // previous burst's word 3, so the word in that cycle still belongs to the
  // old tag.
  logic [INDEX_BITS-1:0] bus_index;
  logic                  bus_write;
  logic                  bus_active;
  logic [1:0]            bus_word;
  logic                  bus_valid;

  assign bus_valid = bus_active && (bus_write ? wd_valid : ex_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_index  <= '0;
      bus_write  <= 1'b0;
      bus_active <= 1'b0;
      bus_word   <= '0;
    end else if (flush) begin
      bus_active <= 1'b0;
    end else if (issue_valid && !issue_evt.replay) begin
      bus_index  <= issue_evt.tag[INDEX_BITS-1:0];
      bus_write  <= issue_evt.write;
      bus_active <= 1'b1;
      bus_word   <= '0;
    end else if (bus_valid) begin
      bus_word   <= bus_word + 1'b1;
      bus_active <= bus_word != 2'd3;
    end
  end

  logic                  capture_valid;
  logic                  capture_write;
  logic [INDEX_BITS-1:0] capture_index;
  logic [1:0]            capture_word;
  eword_t                capture_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_write <= 1'b0;
      capture_index <= '0;
      capture_word  <= '0;
      capture_data  <= '0;
    end else begin
      capture_valid <= bus_valid && !flush;
      capture_write <= bus_write;
      capture_index <= bus_index;
      capture_word  <= bus_word;
      capture_data  <= bus_write ? wd_data : ex_data;
    end
  end

  // --------------------------------------------------------------------------
  // DBI encode
  // --------------------------------------------------------------------------
  eword_t     encoded_data;
  logic [7:0] encoded_dbi;

  dbi_codec #(.BYTES(8)) encoder (
    .enable   (capture_write ? write_dbi_enable : read_dbi_enable),
    .data_in  (capture_data),
    .data_out (encoded_data),
    .dbi_out  (encoded_dbi)
  );

  logic                  pin_valid;
  logic                  pin_write;
  logic [INDEX_BITS-1:0] pin_index;
  logic [1:0]            pin_word;
  eword_t                pin_data;
  logic [7:0]            pin_dbi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_write <= 1'b0;
      pin_index <= '0;
      pin_word  <= '0;
      pin_data  <= '0;
      pin_dbi   <= '0;
    end else begin
      pin_valid <= capture_valid && !flush;
      pin_write <= capture_write;
      pin_index <= capture_index;
      pin_word  <= capture_word;
      pin_data  <= encoded_data;
      pin_dbi   <= encoded_dbi;
    end
  end

  // --------------------------------------------------------------------------
  // Expected EDC accumulation
  // --------------------------------------------------------------------------
  logic [1:0][31:0] issue_bytes;
  logic [1:0][3:0]  issue_dbi;
  logic [1:0][7:0]  issue_front;
  logic [1:0][7:0]  issue_back;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      issue_bytes[lane] = lane_bytes(pin_data, lane);
      issue_dbi[lane]   = lane_dbi4(pin_dbi, lane);
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_issue_crc
    crc8_lane #(
      .INPUT_MSB_FIRST (INPUT_MSB_FIRST),
      .FED_BITS        ({8'h0F, 64'h0000_0000_FFFF_FFFF})
    ) front (
      .dq  ({32'd0, issue_bytes[l]}),
      .dbi ({4'd0, issue_dbi[l]}),
      .crc (issue_front[l])
    );
    crc8_lane #(
      .INPUT_MSB_FIRST (INPUT_MSB_FIRST),
      .FED_BITS        ({8'hF0, 64'hFFFF_FFFF_0000_0000})
    ) back (
      .dq  ({issue_bytes[l], 32'd0}),
      .dbi ({issue_dbi[l], 4'd0}),
      .crc (issue_back[l])
    );
  end

  logic [31:0]           issue_checksums;
  word_t                 issue_dbi_word;
  logic                  sum_valid;
  logic                  sum_write;
  logic [INDEX_BITS-1:0] sum_index;
  word_t                 sum_edc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_checksums <= '0;
      issue_dbi_word  <= '0;
      sum_valid       <= 1'b0;
      sum_write       <= 1'b0;
      sum_index       <= '0;
    end else begin
      sum_valid <= pin_valid && pin_word == 2'd3 && !flush;
      sum_write <= pin_write;
      sum_index <= pin_index;
      if (pin_valid) begin
        for (int lane = 0; lane < 2; lane++) begin
          issue_checksums[8*(2*lane + int'(pin_word[1])) +: 8] <=
              pin_word[0] ? issue_checksums[8*(2*lane + int'(pin_word[1])) +: 8] ^ issue_back[lane]
                          : issue_front[lane];
        end
        issue_dbi_word[8*pin_word +: 8] <= pin_dbi;
      end
    end
  end

  assign sum_edc = edc_format(issue_checksums);

  // --------------------------------------------------------------------------
  // Outputs toward replay buffer and read_compare
  // --------------------------------------------------------------------------
  // The word 4 write of a burst also completes it in the replay buffer and
  // feeds the calendar's readiness select. Its flag and index come from
  // flops of their own, so that the placer can put them near the calendar,
  // away from the loads of the sum flops here. The flag is the valid and the
  // write in one, and the index loads only on a last word, because synthesis
  // would merge exact copies of the sum flops back into them.
  (* keep *) logic                  complete;
  (* keep *) logic [INDEX_BITS-1:0] complete_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete       <= 1'b0;
      complete_index <= '0;
    end else begin
      complete <= pin_valid && pin_write && pin_word == 2'd3 && !flush;
      if (pin_valid && pin_word == 2'd3)
        complete_index <= pin_index;
    end
  end

  // Writes reserve nine data slots each, so two are accepted at least six
  // cycles apart and a write's word 4 never meets the next write's word 0.
  assign wb_valid  = (pin_valid && pin_write) || complete;
  assign wb_index  = complete ? complete_index : pin_index;
  assign wb_word   = complete ? 3'd4 : {1'b0, pin_word};
  assign wb_data   = sum_valid && sum_write ? {sum_edc, issue_dbi_word} : pin_data;

  assign exp_valid = pin_valid && !pin_write;
  assign exp_index = pin_index;
  assign exp_word  = pin_word;
  assign exp_data  = pin_data;

  assign chk_valid = sum_valid;
  assign chk_index = sum_index;
  assign chk_write = sum_write;
  assign chk_dbi   = issue_dbi_word;

  // synthesis translate_off
  always @(posedge clk or negedge rst_n) begin
    if (rst_n && pin_valid && pin_write && sum_valid && sum_write) begin
      $error("edc_unit: two writes accepted less than five cycles apart share the write port");
    end
    if (rst_n && (complete != (sum_valid && sum_write) || (complete && complete_index != sum_index))) begin
      $error("edc_unit: completion flops differ from the sum flops");
    end
  end
  // synthesis translate_on

  // --------------------------------------------------------------------------
  // Expected EDC store
  // --------------------------------------------------------------------------
  // A flag per index tells which entries were written since reset, so that a
  // stray frame is not compared with an unwritten one.
  word_t                     expected_edc_store [INFLIGHT_DEPTH];
  word_t                     expected_edc;
  logic [INFLIGHT_DEPTH-1:0] stored;
  logic                      expected_known;

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      expected_edc_store[sum_index] <= sum_edc;
    end
    expected_edc <= expected_edc_store[rx_entry.tag[INDEX_BITS-1:0]];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored         <= '0;
      expected_known <= 1'b0;
    end else begin
      if (sum_valid) begin
        stored[sum_index] <= 1'b1;
      end
      expected_known <= stored[rx_entry.tag[INDEX_BITS-1:0]];
    end
  end

  // ==========================================================================
  // Receive check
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
  // Partial CRCs of data entries
  // --------------------------------------------------------------------------
  logic [1:0][7:0]      receive_front;
  logic [1:0][7:0]      receive_back;
  logic [31:0]          receive_dbi;
  logic [1:0][31:0]     entry_bytes;
  logic [31:0]          entry_dbi;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      entry_bytes[lane] = lane_bytes(entry.data, lane);
      for (int half = 0; half < 2; half++) begin
        entry_dbi[8*(2*lane + half) +: 8] = lane_dbi8(entry.data[31:0], lane, half);
      end
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_receive_crc
    crc8_lane #(
      .INPUT_MSB_FIRST (INPUT_MSB_FIRST),
      .FED_BITS        ({8'h00, 64'h0000_0000_FFFF_FFFF})
    ) front (
      .dq  ({32'd0, entry_bytes[l]}),
      .dbi (8'd0),
      .crc (receive_front[l])
    );
    crc8_lane #(
      .INPUT_MSB_FIRST (INPUT_MSB_FIRST),
      .FED_BITS        ({8'h00, 64'hFFFF_FFFF_0000_0000})
    ) back (
      .dq  ({entry_bytes[l], 32'd0}),
      .dbi (8'd0),
      .crc (receive_back[l])
    );
    for (genvar h = 0; h < 2; h++) begin : g_half
      crc8_lane #(
        .INPUT_MSB_FIRST (INPUT_MSB_FIRST),
        .FED_BITS        ({8'hFF, 64'd0})
      ) dbi_fold (
        .dq  (64'd0),
        .dbi (entry_dbi[8*(2*l + h) +: 8]),
        .crc (receive_dbi[8*(2*l + h) +: 8])
      );
    end
  end

  logic [31:0] receive_checksums;
  logic [31:0] receive_total;

  // The sums clear at every frame end, so a frame that lost an entry leaves
  // nothing behind for the next one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_checksums <= '0;
    end else if (flush || (entry_valid && entry.last)) begin
      receive_checksums <= '0;
    end else if (entry_valid && entry.kind == RXK_READ && entry.index < 3'd4) begin
      for (int lane = 0; lane < 2; lane++) begin
        receive_checksums[8*(2*lane + int'(entry.index[1])) +: 8] <=
            receive_checksums[8*(2*lane + int'(entry.index[1])) +: 8]
            ^ (entry.index[0] ? receive_back[lane] : receive_front[lane]);
      end
    end
  end

  // DBI fold
  assign receive_total = receive_checksums ^ receive_dbi;

  // --------------------------------------------------------------------------
  // Frame end
  // --------------------------------------------------------------------------
  logic  final_valid;
  tag_t  final_tag;
  logic  final_write;
  logic  final_checked;
  logic  final_known;
  word_t final_received;
  word_t final_computed;
  word_t final_expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_valid    <= 1'b0;
      final_tag      <= '0;
      final_write    <= 1'b0;
      final_checked  <= 1'b0;
      final_known    <= 1'b0;
      final_received <= '0;
      final_computed <= '0;
      final_expected <= '0;
    end else begin
      final_valid    <= entry_valid && entry.last && !flush;
      final_tag      <= entry.tag;
      final_write    <= entry.kind == RXK_WEDC;
      final_checked  <= entry.kind == RXK_READ || (entry.kind == RXK_WEDC && expected_known);
      final_known    <= expected_known;
      final_expected <= expected_known ? expected_edc : '0;
      case (entry.kind)
        RXK_READ: begin
          final_received <= entry.data[63:32];
          final_computed <= edc_format(receive_total);
        end
        RXK_WEDC: begin
          final_received <= entry.data[31:0];
          final_computed <= expected_known ? expected_edc : '0;
        end
        default: begin
          final_received <= '0;
          final_computed <= '0;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edc_valid       <= 1'b0;
      edc_tag         <= '0;
      edc_write       <= 1'b0;
      edc_checked     <= 1'b0;
      edc_fail        <= 1'b0;
      edc_expect_fail <= 1'b0;
      edc_received    <= '0;
      edc_computed    <= '0;
    end else begin
      edc_valid       <= final_valid && !flush;
      edc_tag         <= final_tag;
      edc_write       <= final_write;
      edc_checked     <= final_checked;
      edc_fail        <= final_checked && final_received != final_computed;
      edc_expect_fail <= final_checked && final_known && !final_write
                         && final_received != final_expected;
      edc_received    <= final_received;
      edc_computed    <= final_computed;
    end
  end

endmodule

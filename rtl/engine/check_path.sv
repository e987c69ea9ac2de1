// ============================================================================
// check_path.sv
// EDC unit and read compare of one channel
// ============================================================================

module check_path
  import gte_pkg::*;
#(
  parameter logic [REG_ADDR_BITS-1:0] CHANNEL_BASE     = REG_BASE_CH0,
  parameter bit                       CHANNEL          = 1'b0,
  parameter bit                       INPUT_MSB_FIRST  = 1'b0,
  parameter bit                       OUTPUT_MSB_FIRST = 1'b1,
  parameter bit                       EDC_LANE_SWAP    = 1'b0,
  parameter int                       CAPTURE_WORDS    = 1024
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      flush,

  input  reg_req_t                  reg_req,
  output reg_rsp_t                  reg_rsp,

  input  logic                      issue_valid,
  input  issue_evt_t                issue_evt,
  input  logic                      wd_valid,
  input  eword_t                    wd_data,
  input  logic                      ex_valid,
  input  eword_t                    ex_data,
  input  logic                      rx_valid,
  input  rx_entry_t                 rx_entry,

  output logic                      wb_valid,
  output logic [TAG_INDEX_BITS-1:0] wb_index,
  output logic [2:0]                wb_word,
  output eword_t                    wb_data,

  output logic                      result_valid,
  output check_result_t             result,
  output logic                      header_fail,

  input  logic                      log_valid,
  input  log_req_t                  log_req,
  output logic                      log_ready,
  output logic                      rec_valid,
  output logic [31:0]               rec_data,
  output logic                      rec_last,
  input  logic                      rec_ready
);

  reg_rsp_t                  edc_rsp;
  reg_rsp_t                  compare_rsp;
  logic                      exp_valid;
  logic [TAG_INDEX_BITS-1:0] exp_index;
  logic [1:0]                exp_word;
  eword_t                    exp_data;
  logic                      chk_valid;
  logic [TAG_INDEX_BITS-1:0] chk_index;
  logic                      chk_write;
  word_t                     chk_dbi;
  logic                      edc_valid;
  tag_t                      edc_tag;
  logic                      edc_write;
  logic                      edc_fail;
  word_t                     edc_received;
  word_t                     edc_computed;
  logic                      read_dbi_enable;

  assign reg_rsp = edc_rsp | compare_rsp;

  edc_unit #(
    .BASE             (CHANNEL_BASE + REG_ADDR_BITS'(REG_OFS_EDC)),
    .INPUT_MSB_FIRST  (INPUT_MSB_FIRST),
    .OUTPUT_MSB_FIRST (OUTPUT_MSB_FIRST),
    .EDC_LANE_SWAP    (EDC_LANE_SWAP)
  ) edc (
    .clk,
    .rst_n,
    .flush,
    .reg_req,
    .reg_rsp (edc_rsp),
    .issue_valid,
    .issue_evt,
    .wd_valid,
    .wd_data,
    .ex_valid,
    .ex_data,
    .wb_valid,
    .wb_index,
    .wb_word,
    .wb_data,
    .exp_valid,
    .exp_index,
    .exp_word,
    .exp_data,
    .chk_valid,
    .chk_index,
    .chk_write,
    .chk_dbi,
    .rx_valid,
    .rx_entry,
    .edc_valid,
    .edc_tag,
    .edc_write,
    .edc_fail,
    .edc_received,
    .edc_computed,
    .read_dbi_enable
  );

  read_compare #(
    .BASE          (CHANNEL_BASE + REG_ADDR_BITS'(REG_OFS_COMPARE)),
    .CHANNEL       (CHANNEL),
    .CAPTURE_WORDS (CAPTURE_WORDS)
  ) compare (
    .clk,
    .rst_n,
    .flush,
    .reg_req,
    .reg_rsp (compare_rsp),
    .issue_valid,
    .issue_evt,
    .exp_valid,
    .exp_index,
    .exp_word,
    .exp_data,
    .chk_valid,
    .chk_index,
    .chk_write,
    .chk_dbi,
    .rx_valid,
    .rx_entry,
    .edc_valid,
    .edc_tag,
    .edc_write,
    .edc_fail,
    .edc_received,
    .edc_computed,
    .read_dbi_enable,
    .result_valid,
    .result,
    .header_fail,
    .log_valid,
    .log_req,
    .log_ready,
    .rec_valid,
    .rec_data,
    .rec_last,
    .rec_ready
  );

endmodule

// ============================================================================
// tb_pkg.sv
// Testbench types, CRC-8, DBI and lane functions
// ============================================================================

`timescale 1ps/1ps

package tb_pkg;

  import gte_pkg::*;

  // --------------------------------------------------------------------------
  // Burst at the device pins
  // --------------------------------------------------------------------------
  // data bit 16u + j is DQ j at UI u, dbi and edc bit 2u + b are pin b at UI u
  typedef logic [255:0] burst_data_t;
  typedef logic [31:0]  burst_pins2_t;

  typedef struct packed {
    burst_data_t  data;
    burst_pins2_t dbi;
  } pin_burst_t;

  // --------------------------------------------------------------------------
  // CRC ordering options
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic input_msb_first;
    logic output_msb_first;
    logic lane_swap;
  } crc_order_t;

  localparam crc_order_t CRC_ORDER_DEFAULT = '{input_msb_first:  1'b0,
                                               output_msb_first: 1'b1,
                                               lane_swap:        1'b0};

  // --------------------------------------------------------------------------
  // Error injection in the ASIC model
  // --------------------------------------------------------------------------
  typedef enum int {
    INJECT_READ_DATA,     // returned data bit, after the EDC was computed
    INJECT_READ_DBI,      // returned DBI bit
    INJECT_READ_EDC,      // returned read EDC bit
    INJECT_WRITE_EDC,     // returned write EDC bit
    INJECT_WRITE_DATA,    // write data bit as received, so the device stores it
    INJECT_HEADER         // header check bits of the return frame
  } inject_kind_t;

  // --------------------------------------------------------------------------
  // Device timing, in tCK
  // --------------------------------------------------------------------------
  // tWTR and tWR count from the end of the write burst, WL + BURST_TCK after
  // the WR command, as device data sheets give them.
  typedef struct {
    int write_latency;
    int burst_tck;
    int rcd_read;
    int rcd_write;
    int rp;
    int ras;
    int rc;
    int rrd_long;
    int rrd_short;
    int faw;
    int ccd_long;
    int ccd_short;
    int wtr_long;
    int wtr_short;
    int rtw;
    int rtp;
    int wr;
    int refi;
    int rfc_all;
    int rfc_bank;
    int mrd;
    int refresh_postpone;
  } gddr6_timing_t;

  // Reset values of the scheduler's timing registers
  function automatic gddr6_timing_t timing_default();
    gddr6_timing_t t;
    t.write_latency    = 7;
    t.burst_tck        = 2;
    t.rcd_read         = 18;
    t.rcd_write        = 12;
    t.rp               = 18;
    t.ras              = 32;
    t.rc               = 50;
    t.rrd_long         = 6;
    t.rrd_short        = 4;
    t.faw              = 28;
    t.ccd_long         = 3;
    t.ccd_short        = 2;
    t.wtr_long         = 8;
    t.wtr_short        = 4;
    t.rtw              = 10;
    t.rtp              = 4;
    t.wr               = 18;
    t.refi             = 1900;
    t.rfc_all          = 120;
    t.rfc_bank         = 60;
    t.mrd              = 16;
    t.refresh_postpone = 8;
    return t;
  endfunction

  // --------------------------------------------------------------------------
  // Link lane order
  // --------------------------------------------------------------------------
  // Bits [3l+2:3l] of a lane map name the pair that carries logical lane l.
  localparam logic [23:0] LANE_MAP_IDENTITY = 24'hFAC688;

  function automatic logic [2:0] lane_pair(input logic [23:0] lane_map, input int lane);
    return lane_map[3*lane +: 3];
  endfunction

  // Bit of a link word that a pair carries at UI u (0..3) of its slot
  function automatic int word_bit(input logic [23:0] lane_map, input logic msb_first,
                                  input int pair, input int ui);
    for (int lane = 0; lane < NUM_LANES; lane++)
      if (lane_pair(lane_map, lane) == pair[2:0])
        return msb_first ? 4*lane + 3 - ui : 4*lane + ui;
    return -1;
  endfunction

  function automatic logic lane_map_ok(input logic [23:0] lane_map);
    logic [7:0] seen = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) seen[lane_pair(lane_map, lane)] = 1'b1;
    return &seen;
  endfunction

  // --------------------------------------------------------------------------
  // DBI, DC mode
  // --------------------------------------------------------------------------
  function automatic pin_burst_t dbi_encode(input burst_data_t data, input logic enable);
    pin_burst_t pins;
    logic [7:0] byte_value;
    pins.data = data;
    pins.dbi  = '0;
    if (enable)
      for (int ui = 0; ui < 16; ui++)
        for (int b = 0; b < 2; b++) begin
          byte_value = data[16*ui + 8*b +: 8];
          if ($countones(~byte_value) > 4) begin
            pins.data[16*ui + 8*b +: 8] = ~byte_value;
            pins.dbi[2*ui + b]          = 1'b1;
          end
        end
    return pins;
  endfunction

  function automatic burst_data_t dbi_decode(input pin_burst_t pins, input logic enable);
    burst_data_t data = pins.data;
    if (enable)
      for (int ui = 0; ui < 16; ui++)
        for (int b = 0; b < 2; b++)
          if (pins.dbi[2*ui + b]) data[16*ui + 8*b +: 8] = ~pins.data[16*ui + 8*b +: 8];
    return data;
  endfunction

  // --------------------------------------------------------------------------
  // CRC-8, x^8 + x^2 + x + 1
  // --------------------------------------------------------------------------
  function automatic logic [7:0] crc8_shift(input logic [7:0] crc, input logic bit_in);
    logic feedback = crc[7] ^ bit_in;
    return {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
  endfunction

  // Checksum of byte lane b over UIs 8h .. 8h+7
  function automatic logic [7:0] crc8_half(input pin_burst_t pins, input int lane, input int half,
                                           input crc_order_t order);
    logic [7:0] crc = 8'h00;
    for (int ui = 8*half; ui < 8*half + 8; ui++) begin
      for (int i = 0; i < 8; i++) begin
        int dq = order.input_msb_first ? 8*lane + 7 - i : 8*lane + i;
        crc = crc8_shift(crc, pins.data[16*ui + dq]);
      end
      crc = crc8_shift(crc, pins.dbi[2*ui + lane]);
    end
    return crc;
  endfunction

  function automatic burst_pins2_t edc_of(input pin_burst_t pins, input crc_order_t order);
    burst_pins2_t edc = '0;
    for (int lane = 0; lane < 2; lane++)
      for (int half = 0; half < 2; half++) begin
        logic [7:0] crc = crc8_half(pins, lane, half, order);
        int pin = order.lane_swap ? 1 - lane : lane;
        for (int i = 0; i < 8; i++)
          edc[2*(8*half + i) + pin] = order.output_msb_first ? crc[7-i] : crc[i];
      end
    return edc;
  endfunction

  // --------------------------------------------------------------------------
  // Burst to link and engine words
  // --------------------------------------------------------------------------
  function automatic word_t link_data_word(input burst_data_t data, input int w);
    return data[32*w +: 32];
  endfunction

  function automatic eword_t engine_word(input burst_data_t data, input int k);
    return data[64*k +: 64];
  endfunction

  // --------------------------------------------------------------------------
  // Command word fields
  // --------------------------------------------------------------------------
  function automatic op_t cmd_op(input word_t w);
    return op_t'(w[27:24]);
  endfunction

  function automatic tag_t cmd_tag(input word_t w);
    return w[15 -: TAG_BITS];
  endfunction

  function automatic logic [COL_BITS-1:0] cmd_col(input word_t w);
    return w[15 - TAG_BITS -: COL_BITS];
  endfunction

  function automatic logic [ROW_BITS-1:0] cmd_row(input word_t w);
    return w[15:2];
  endfunction

  function automatic string op_name(input op_t op);
    case (op)
      OP_NOP:   return "NOP";
      OP_ACT:   return "ACT";
      OP_RD:    return "RD";
      OP_WR:    return "WR";
      OP_PRE:   return "PRE";
      OP_PREA:  return "PREA";
      OP_REFAB: return "REFab";
      OP_REFPB: return "REFpb";
      OP_MRS:   return "MRS";
      OP_LINK:  return "LINK";
      default:  return "?";
    endcase
  endfunction

endpackage

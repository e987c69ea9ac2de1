// ============================================================================
// issue_pkg.sv
// Issue path types and register defaults
// ============================================================================

package issue_pkg;

  import gte_pkg::*;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int PARAM_BITS    = 10;   // device timing registers, tCK
  localparam int REMAIN_BITS   = 11;   // earliest tCK of a command, saturated
  localparam int COUNT_BITS    = 12;   // timing countdowns, tCK
  localparam int NUM_BANKS     = 16;
  localparam int NUM_GROUPS    = 4;
  localparam int DATA_SLOTS    = BURST_LINK_WORDS + 1;   // 8 data words and DBI
  localparam int BURST_TCK     = 4;    // BL16 on the pins, in tCK
  localparam int READ_RX_SLOTS = READ_FRAME_WORDS;
  localparam int WEDC_RX_SLOTS = WEDC_FRAME_WORDS;
  localparam int PHASE_BITS    = 5;    // slot within a 25-slot frame
  localparam int SPAN_BITS     = 10;   // replay group span, slots

  typedef logic [PARAM_BITS-1:0]  param_t;
  typedef logic [REMAIN_BITS-1:0] remain_t;
  typedef logic [COUNT_BITS-1:0]  count_t;

  // Bank rule kinds in the checker's RAM
  localparam int BANK_KINDS  = 6;
  localparam int KIND_RD     = 0;
  localparam int KIND_WR     = 1;
  localparam int KIND_ACT    = 2;
  localparam int KIND_PRE_ACT = 3;
  localparam int KIND_PRE_RD = 4;
  localparam int KIND_PRE_WR = 5;

  // --------------------------------------------------------------------------
  // Bypass of the placement in its commit stage
  // --------------------------------------------------------------------------
  // Reach of a committing placement's rule past the start of the window
  // under decision, in tCK, saturated at 127
  typedef logic signed [7:0] reach_t;

  localparam reach_t REACH_NONE  = 8'sh80;
  localparam int     ROW_REACHES = 32;

  typedef enum logic [1:0] {
    ROW_ACT_SAME,
    ROW_ACT_OTHER,
    ROW_REFRESH,
    ROW_FREE
  } row_class_t;

  function automatic logic [4:0] row_reach_index(input op_t op, input row_class_t kind);
    return {op[2:0], kind};
  endfunction

  // --------------------------------------------------------------------------
  // Device timing registers
  // --------------------------------------------------------------------------
  typedef struct packed {
    param_t      write_latency;
    param_t      trcd_rd;
    param_t      trcd_wr;
    param_t      trp;
    param_t      tras;
    param_t      trc;
    param_t      trrd_l;
    param_t      trrd_s;
    param_t      tfaw;
    param_t      tccd_l;
    param_t      tccd_s;
    param_t      twtr_l;
    param_t      twtr_s;
    param_t      trtw;
    param_t      trtp;
    param_t      twr;
    param_t      trfc_ab;
    param_t      trfc_pb;
    param_t      tmrd;
    logic [15:0] trefi;
  } timing_t;

  // Reset values in tCK, for 8 tCK per slot
  localparam timing_t TIMING_DEFAULT = {
    10'd7,      // write_latency
    10'd18,     // trcd_rd
    10'd12,     // trcd_wr
    10'd18,     // trp
    10'd32,     // tras
    10'd50,     // trc
    10'd6,      // trrd_l
    10'd4,      // trrd_s
    10'd28,     // tfaw
    10'd3,      // tccd_l
    10'd2,      // tccd_s
    10'd8,      // twtr_l
    10'd4,      // twtr_s
    10'd10,     // trtw
    10'd4,      // trtp
    10'd18,     // twr
    10'd120,    // trfc_ab
    10'd60,     // trfc_pb
    10'd16,     // tmrd
    16'd1900    // trefi
  };

  // --------------------------------------------------------------------------
  // Scheduler registers
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [4:0]  tck_per_slot;     // 1 to 16
    logic [5:0]  write_offset;     // K, slots from WR to data word 0
    logic [7:0]  margin_reads;     // read returns per spare receive slot, 0 off
    logic [7:0]  rx_horizon;       // receive booking lead over the issue slot
    logic        refresh_enable;
    logic        refresh_per_bank;
  } sched_cfg_t;

  localparam sched_cfg_t SCHED_DEFAULT = {
    5'd8,    // tck_per_slot
    6'd56,   // write_offset
    8'd64,   // margin_reads
    8'd24,   // rx_horizon
    1'b1,    // refresh_enable
    1'b0     // refresh_per_bank
  };

  // --------------------------------------------------------------------------
  // Placed command, scheduler to in-flight table
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [TAG_INDEX_BITS-1:0] index;
    logic                      replay;
    slot_t                     slot;          // slot of the column command
    logic [3:0]                offset;        // its tCK offset
    logic [PHASE_BITS-1:0]     phase;         // its slot within the frame
    logic                      with_act;      // an ACT of its own went first
    logic [7:0]                act_lead;      // ACT slot before the column slot
    logic [3:0]                act_offset;
    logic [PHASE_BITS-1:0]     act_phase;
  } placed_t;

endpackage

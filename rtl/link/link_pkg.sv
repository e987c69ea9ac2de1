// ============================================================================
// link_pkg.sv
// Link sequence codes, register offsets and training constants
// ============================================================================

package link_pkg;

  // --------------------------------------------------------------------------
  // Transmit sequences requested by link control
  // --------------------------------------------------------------------------
  localparam logic [1:0] SEQ_TX_TRAIN       = 2'd1;   // 256 training slots, LINK_TX_TRAIN_NEXT
  localparam logic [1:0] SEQ_RX_TRAIN_START = 2'd2;   // LINK_RX_TRAIN_START
  localparam logic [1:0] SEQ_RX_TRAIN_STOP  = 2'd3;   // LINK_RX_TRAIN_STOP

  localparam int TX_TRAIN_SLOTS = 256;

  // --------------------------------------------------------------------------
  // Delay line and eye training
  // --------------------------------------------------------------------------
  localparam int TAP_BITS      = 7;
  localparam int TAP_LAST      = 127;
  localparam int HALF_UI_TAPS    = 40;   // 1 ns at 25 ps a tap
  localparam int MIN_MARGIN_TAPS = 4;    // 100 ps to the nearest eye edge

  // --------------------------------------------------------------------------
  // Link control registers, word offsets from the link window base
  // --------------------------------------------------------------------------
  localparam logic [7:0] LINK_STATUS         = 8'h00;
  localparam logic [7:0] LINK_CONTROL        = 8'h01;
  localparam logic [7:0] LINK_CLOCK_WAIT     = 8'h02;
  localparam logic [7:0] LINK_TAPS_LOW       = 8'h03;
  localparam logic [7:0] LINK_TAPS_HIGH      = 8'h04;
  localparam logic [7:0] LINK_OVERRIDE_LOW   = 8'h05;
  localparam logic [7:0] LINK_OVERRIDE_HIGH  = 8'h06;
  localparam logic [7:0] LINK_OFFSETS        = 8'h07;
  localparam logic [7:0] LINK_HEADER_ERRORS  = 8'h08;
  localparam logic [7:0] LINK_ALIGN_LOSSES   = 8'h09;
  localparam logic [7:0] LINK_CLOCK_LOSSES   = 8'h0A;
  localparam logic [7:0] LINK_UNDERRUNS      = 8'h0B;
  localparam logic [7:0] LINK_TRAIN_FAILURES = 8'h0C;
  localparam logic [7:0] LINK_RECOVERIES     = 8'h0D;

  localparam logic [15:0] CLOCK_WAIT_DEFAULT = 16'd900;   // 10 us

  // --------------------------------------------------------------------------
  // Recovery states, as read in the status register
  // --------------------------------------------------------------------------
  typedef enum logic [3:0] {
    LS_HOLD       = 4'd0,
    LS_WAIT_CLOCK = 4'd1,
    LS_RESTART    = 4'd2,
    LS_RELEASE    = 4'd3,
    LS_TX_TRAIN   = 4'd4,
    LS_RX_REQUEST = 4'd5,
    LS_RX_WAIT    = 4'd6,
    LS_RX_TRAIN   = 4'd7,
    LS_RX_STOP    = 4'd8,
    LS_SYNC       = 4'd9,
    LS_UP         = 4'd10,
    LS_START_TREE = 4'd11
  } link_state_t;

endpackage

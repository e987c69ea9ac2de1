// ============================================================================
// gte_pkg.sv
// Shared types, link word formats and constants
// ============================================================================

// Not every unit uses every constant and field
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
package gte_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int NUM_CHANNELS     = 2;
  localparam int NUM_THREADS      = 8;
  localparam int NUM_LANES        = 8;          // link data pairs per direction
  localparam int LINK_WORD_BITS   = 32;         // one slot, 8 lanes x 4 UI
  localparam int ENG_WORD_BITS    = 64;
  localparam int BURST_ENG_WORDS  = 4;          // BL16 x16 = 256 bits
  localparam int BURST_LINK_WORDS = 8;
  localparam int TAG_BITS         = 7;          // wire tag, {generation, index}
  localparam int TAG_INDEX_BITS   = 6;
  localparam int INFLIGHT_DEPTH   = 64;
  localparam int SLOT_BITS        = 16;
  localparam int SLOTS_PER_FRAME  = 25;         // 200 ns at 125 MHz
  localparam int CYCLES_PER_FRAME = 18;         // 200 ns at 90 MHz
  localparam int D_EDC            = 8;          // engine cycles, EDC loop bound
  localparam int K_MIN            = 12;         // write-data slot offset floor
  localparam int BANK_BITS        = 4;
  localparam int ROW_BITS         = 14;
  localparam int COL_BITS         = 7;
  localparam int REG_ADDR_BITS    = 20;

  typedef logic [LINK_WORD_BITS-1:0] word_t;
  typedef logic [ENG_WORD_BITS-1:0]  eword_t;
  typedef logic [TAG_BITS-1:0]       tag_t;
  typedef logic [SLOT_BITS-1:0]      slot_t;

  // --------------------------------------------------------------------------
  // Link word kinds (bits 31:28 of a control word)
  // --------------------------------------------------------------------------
  localparam logic [3:0] KIND_CMD      = 4'h3;
  localparam logic [3:0] KIND_HDR_READ = 4'h5;
  localparam logic [3:0] KIND_HDR_WEDC = 4'h6;
  localparam logic [3:0] KIND_IDLE     = 4'hC;

  // Every nibble of the idle word differs from its own rotations, so a slip
  // of any lane by 1 to 3 UI changes the word and is seen at once.
  localparam word_t IDLE_WORD    = 32'hC139_E7B2;
  // Training words alternate A, B. Every lane sees 1000 1110 over 8 UI
  // (UI0 first), which has one alignment only.
  localparam word_t TRAIN_WORD_A = 32'h8888_8888;
  localparam word_t TRAIN_WORD_B = 32'hEEEE_EEEE;

  // --------------------------------------------------------------------------
  // Command word
  //   [31:28] KIND_CMD   [27:24] op   [23:20] tCK offset   [19:16] bank
  //   [15:2]  ACT: row   RD/WR: tag[15:9] col[8:2]
  //           MRS: op[15:4] (bank field holds MR number)
  //           LINK: code[15:12]
  //   [1:0]   check
  // --------------------------------------------------------------------------
  typedef enum logic [3:0] {
    OP_NOP   = 4'h0,
    OP_ACT   = 4'h1,
    OP_RD    = 4'h2,
    OP_WR    = 4'h3,
    OP_PRE   = 4'h4,
    OP_PREA  = 4'h5,
    OP_REFAB = 4'h6,
    OP_REFPB = 4'h7,
    OP_MRS   = 4'h8,
    OP_LINK  = 4'h9
  } op_t;

  localparam logic [3:0] LINK_RX_TRAIN_START = 4'h1;
  localparam logic [3:0] LINK_RX_TRAIN_STOP  = 4'h2;
  localparam logic [3:0] LINK_TX_TRAIN_NEXT  = 4'h3;

  function automatic logic [1:0] cmd_check(input word_t w);
    logic [29:0] body;
    body = w[31:2];
    return {~^(body & 30'h2AAA_AAAA), ^(body & 30'h1555_5555)};
  endfunction

  function automatic word_t cmd_word(input op_t op, input logic [3:0] offset,
                                     input logic [3:0] bank, input logic [15:2] args);
    word_t w;
    w = {KIND_CMD, op, offset, bank, args, 2'b00};
    w[1:0] = cmd_check(w);
    return w;
  endfunction

  function automatic logic [15:2] args_act(input logic [ROW_BITS-1:0] row);
    return row;
  endfunction

  function automatic logic [15:2] args_rdwr(input tag_t tag, input logic [COL_BITS-1:0] col);
    return {tag, col};
  endfunction

  function automatic logic cmd_word_ok(input word_t w);
    return (w[31:28] == KIND_CMD) && (w[1:0] == cmd_check(w));
  endfunction

  // --------------------------------------------------------------------------
  // Return frame headers
  //   [31:28] KIND_HDR_READ or KIND_HDR_WEDC   [27:21] tag   [20:8] status
  //   [7:0]   check = [31:24] ^ [23:16] ^ [15:8] ^ 8'h5A
  // A read frame is the header, 8 data words, the DBI word and the EDC word
  // (11 slots). A write-EDC frame is the header and the EDC word (2 slots).
  // --------------------------------------------------------------------------
  localparam int READ_FRAME_WORDS = 11;
  localparam int WEDC_FRAME_WORDS = 2;

  function automatic logic [7:0] hdr_check(input word_t w);
    return w[31:24] ^ w[23:16] ^ w[15:8] ^ 8'h5A;
  endfunction

  function automatic word_t hdr_word(input logic [3:0] kind, input tag_t tag,
                                     input logic [12:0] status);
    word_t w;
    w = {kind, tag, status, 8'h00};
    w[7:0] = hdr_check(w);
    return w;
  endfunction

  function automatic logic hdr_word_ok(input word_t w);
    return ((w[31:28] == KIND_HDR_READ) || (w[31:28] == KIND_HDR_WEDC))
           && (w[7:0] == hdr_check(w));
  endfunction

  // --------------------------------------------------------------------------
  // Receive crossing FIFO entry (receive domain to clk_eng), two words
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    RXK_READ  = 2'd0,   // read frame: 5 entries, (D0,D1) .. (D6,D7), (DBI,EDC)
    RXK_WEDC  = 2'd1,   // write-EDC frame: 1 entry, (EDC, 0)
    RXK_ERROR = 2'd2    // header check failed, frame dropped (data 0)
  } rx_kind_t;

  typedef struct packed {
    rx_kind_t    kind;
    tag_t        tag;
    logic [2:0]  index;   // entry number within the frame
    logic        last;
    eword_t      data;    // data[31:0] is the earlier word
  } rx_entry_t;

  // --------------------------------------------------------------------------
  // Transmit crossing FIFO entry (clk_eng to clk_tx), one or two slots
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic        two;     // 1: word0 then word1; 0: word0 only
    slot_t       stamp;   // slot of word0
    word_t       word1;
    word_t       word0;
  } tx_entry_t;

  // --------------------------------------------------------------------------
  // Thread burst request
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic                 write;
    logic [BANK_BITS-1:0] bank;
    logic [ROW_BITS-1:0]  row;
    logic [COL_BITS-1:0]  col;
  } burst_req_t;

  // --------------------------------------------------------------------------
  // Engine internal events
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic                 write;
    logic                 replay;    // data already held, none on the buses
    tag_t                 tag;
    logic [2:0]           thread;
    logic [BANK_BITS-1:0] bank;
    logic [ROW_BITS-1:0]  row;
    logic [COL_BITS-1:0]  col;
  } issue_evt_t;

  typedef struct packed {
    tag_t  tag;
    logic  write;
    logic  data_fail;    // read data differ from expected
    logic  dbi_fail;     // read DBI differ from expected
    logic  edc_fail;     // EDC differs from CRC of what was sent or received
    logic  frame_fail;   // return frame lost or malformed
  } check_result_t;

  // --------------------------------------------------------------------------
  // Fail record, 64 bytes, 16 words
  // --------------------------------------------------------------------------
  typedef enum logic [3:0] {
    REC_FAIL_HARD    = 4'h1,   // still failing at the retry limit
    REC_PASS_RETRY   = 4'h2,   // passed on a retry
    REC_FAIL_NORETRY = 4'h3,   // failed and not retried
    REC_ABORT        = 4'hA    // channel abort, cause in flags
  } rec_kind_t;

  localparam logic [7:0] REC_MAGIC = 8'hF7;

  // Record words, w0 first on every interface
  //   w0      [31:24] magic  [23] channel  [22:20] thread  [19:16] attempts
  //           [15:12] kind   [11:0] flags
  //   w1      time[31:0], engine cycles
  //   w2      [31:16] sequence  [15:0] time[47:32]
  //   w3      [31:28] bank  [27:12] row  [11:4] column  [3:0] op
  //   w4-w11  read data ^ expected, logical, w4 holds link data word 0
  //   w12     DBI received ^ expected
  //   w13     EDC received
  //   w14     EDC computed on chip
  //   w15     [31:16] failing bit count  [15:9] tag  [8:0] zero
  typedef logic [15:0][31:0] fail_record_t;

  localparam int FLAG_DATA      = 0;
  localparam int FLAG_DBI       = 1;
  localparam int FLAG_EDC       = 2;
  localparam int FLAG_FRAME     = 3;
  localparam int FLAG_WRITE     = 4;
  localparam int FLAG_UNDERRUN  = 6;   // abort causes
  localparam int FLAG_CLOCK     = 8;
  localparam int FLAG_ALIGN     = 9;
  localparam int FLAG_TIMEOUT   = 10;
  localparam int FLAG_RESET     = 11;

  // Final disposition of a burst, retry control to fail capture
  typedef struct packed {
    rec_kind_t            kind;
    logic [11:0]          flags;
    tag_t                 tag;
    logic [2:0]           thread;
    logic [3:0]           attempts;
    op_t                  op;
    logic [BANK_BITS-1:0] bank;
    logic [ROW_BITS-1:0]  row;
    logic [COL_BITS-1:0]  col;
  } log_req_t;

  // --------------------------------------------------------------------------
  // Register bus (clk_eng)
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic                     req;     // one-cycle strobe
    logic                     write;
    logic [REG_ADDR_BITS-1:0] addr;    // 32-bit word address
    logic [31:0]              wdata;
  } reg_req_t;

  typedef struct packed {
    logic        ack;                  // one-cycle strobe, 1 to 15 cycles after req
    logic [31:0] rdata;
  } reg_rsp_t;

  localparam logic [REG_ADDR_BITS-1:0] REG_BASE_GLOBAL = 20'h0_0000;
  localparam logic [REG_ADDR_BITS-1:0] REG_BASE_BRIDGE = 20'h0_1000;
  localparam logic [REG_ADDR_BITS-1:0] REG_BASE_LOG    = 20'h0_2000;
  localparam logic [REG_ADDR_BITS-1:0] REG_BASE_CH0    = 20'h1_0000;
  localparam logic [REG_ADDR_BITS-1:0] REG_BASE_CH1    = 20'h2_0000;
  localparam logic [15:0] REG_OFS_CHAN    = 16'h0000;
  localparam logic [15:0] REG_OFS_LINK    = 16'h0100;
  localparam logic [15:0] REG_OFS_SCHED   = 16'h0200;
  localparam logic [15:0] REG_OFS_REPLAY  = 16'h0300;
  localparam logic [15:0] REG_OFS_EDC     = 16'h0400;
  localparam logic [15:0] REG_OFS_COMPARE = 16'h0500;
  localparam logic [15:0] REG_OFS_THREAD  = 16'h8000;   // + thread * 16'h0800

endpackage
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */

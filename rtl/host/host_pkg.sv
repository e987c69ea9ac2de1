// ============================================================================
// host_pkg.sv
// Host command codes, status codes and crossing payloads
// ============================================================================

package host_pkg;

  import gte_pkg::*;

  // --------------------------------------------------------------------------
  // Command and reply codes
  // --------------------------------------------------------------------------
  localparam logic [7:0] CMD_NOP       = 8'h00;
  localparam logic [7:0] CMD_REG_WRITE = 8'h01;
  localparam logic [7:0] CMD_REG_READ  = 8'h02;
  localparam logic [7:0] CMD_LOG_READ  = 8'h03;
  localparam logic [7:0] CMD_RESET     = 8'h04;
  localparam logic [7:0] CMD_STATUS    = 8'h05;

  localparam logic [7:0] REPLY_FLAG    = 8'h80;
  localparam logic [7:0] REPLY_UNKNOWN = 8'hFF;

  localparam logic [7:0] STATUS_OK          = 8'h00;
  localparam logic [7:0] STATUS_REG_TIMEOUT = 8'h01;
  localparam logic [7:0] STATUS_ENGINE_DOWN = 8'h02;
  localparam logic [7:0] STATUS_LOG_DOWN    = 8'h03;
  localparam logic [7:0] STATUS_BAD_COMMAND = 8'h04;

  localparam logic [7:0] PROTOCOL_VERSION   = 8'h01;

  // --------------------------------------------------------------------------
  // Register path payloads, clk_usb to clk_eng and back
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [1:0]               tag;
    logic                     write;
    logic [REG_ADDR_BITS-1:0] addr;
    logic [31:0]              wdata;
  } host_request_t;

  typedef struct packed {
    logic [1:0]  tag;
    logic        timeout;
    logic [31:0] rdata;
  } host_response_t;

  // --------------------------------------------------------------------------
  // Log status, clk_sdr to clk_eng
  // --------------------------------------------------------------------------
  localparam int LOG_INDEX_BITS = 21;   // record index with wrap bit

  typedef struct packed {
    logic [NUM_CHANNELS-1:0][7:0] refused;   // records since the last snapshot
    logic [NUM_CHANNELS-1:0][7:0] taken;
    logic [LOG_INDEX_BITS-1:0]    write_index;
    logic [LOG_INDEX_BITS-1:0]    read_index;
    logic                         sdram_ready;
    logic                         full;
  } log_snapshot_t;

endpackage

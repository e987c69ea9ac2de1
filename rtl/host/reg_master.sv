// ============================================================================
// reg_master.sv
// Register bus master with timeout
// ============================================================================

module reg_master
  import gte_pkg::*;
  import host_pkg::*;
#(
  parameter int                       NUM_RESPONDERS = 4,
  parameter int                       TIMEOUT_CYCLES = 16,
  parameter logic [REG_ADDR_BITS-1:0] BASE           = REG_BASE_BRIDGE
) (
  input  logic                               clk_eng,
  input  logic                               rst_eng_n,

  // Host requests from the bridge crossing
  input  logic                               request_valid,
  input  host_request_t                      request,
  output logic                               response_valid,
  output host_response_t                     response,
  input  logic                               response_ready,
  input  logic                               rst_usb_n,

  // Register bus
  output reg_req_t                           reg_req,
  input  reg_rsp_t [NUM_RESPONDERS-1:0]      reg_rsp
);

  typedef enum logic [1:0] {
    MASTER_IDLE,
    MASTER_WAIT,
    MASTER_RESPOND
  } master_state_t;

  master_state_t  state;
  reg_rsp_t       merged;
  logic           current_write;
  logic [REG_ADDR_BITS-1:0] current_addr;
  logic [4:0]     wait_count;
  logic           usb_running;
  logic           usb_lost;
  logic           own_window;
  logic [31:0]    own_rdata;
  logic [31:0]    request_count;
  logic [31:0]    timeout_count;
  logic [31:0]    last_timeout_address;

  cdc_sync2 #(.WIDTH(1), .RESET_VALUE(1'b0)) usb_running_sync (
    .clk   (clk_eng),
    .rst_n (rst_eng_n),
    .d     (rst_usb_n),
    .q     (usb_running)
  );

  // Response merge
  always_comb begin
    merged = '0;
    for (int i = 0; i < NUM_RESPONDERS; i++) begin
      merged.ack   = merged.ack | reg_rsp[i].ack;
      merged.rdata = merged.rdata | reg_rsp[i].rdata;
    end
  end

  // Own window
  assign own_window = request.addr[REG_ADDR_BITS-1:12] == BASE[REG_ADDR_BITS-1:12];

  always_comb begin
    case (request.addr[11:0])
      12'h000: own_rdata = request_count;
      12'h001: own_rdata = timeout_count;
      12'h002: own_rdata = last_timeout_address;
      default: own_rdata = '0;
    endcase
  end

  assign response_valid = (state == MASTER_RESPOND) && !usb_lost;

  // A response is dropped when the usb domain has been in reset since its
  // request arrived, since the bridge restarts its tags after a reset and
  // could take a stale response for a new one.
  always_ff @(posedge clk_eng or negedge rst_eng_n) begin
    if (!rst_eng_n) begin
      state                <= MASTER_IDLE;
      reg_req              <= '0;
      current_write        <= 1'b0;
      current_addr         <= '0;
      response             <= '0;
      wait_count           <= '0;
      usb_lost             <= 1'b0;
      request_count        <= '0;
      timeout_count        <= '0;
      last_timeout_address <= '0;
    end else begin
      reg_req.req <= 1'b0;

      case (state)
        MASTER_IDLE:
          if (request_valid) begin
            current_write <= request.write;
            current_addr  <= request.addr;
            usb_lost      <= !usb_running;
            request_count <= request_count + 32'd1;
            response.tag  <= request.tag;
            if (own_window) begin
              response.timeout <= 1'b0;
              response.rdata   <= request.write ? 32'd0 : own_rdata;
              state            <= MASTER_RESPOND;
            end else begin
              reg_req.req   <= 1'b1;
              reg_req.write <= request.write;
              reg_req.addr  <= request.addr;
              reg_req.wdata <= request.wdata;
              wait_count    <= '0;
              state         <= MASTER_WAIT;
            end
          end

        MASTER_WAIT: begin
          if (!usb_running) usb_lost <= 1'b1;
          wait_count <= wait_count + 5'd1;
          if (merged.ack) begin
            response.timeout <= 1'b0;
            response.rdata   <= current_write ? 32'd0 : merged.rdata;
            state            <= MASTER_RESPOND;
          end else if (wait_count == 5'(TIMEOUT_CYCLES - 1)) begin
            response.timeout     <= 1'b1;
            response.rdata       <= '0;
            timeout_count        <= timeout_count + 32'd1;
            last_timeout_address <= 32'(current_addr);
            state                <= MASTER_RESPOND;
          end
        end

        MASTER_RESPOND: begin
          if (!usb_running) usb_lost <= 1'b1;
          if (usb_lost || response_ready) state <= MASTER_IDLE;
        end

        default:
          state <= MASTER_IDLE;
      endcase
    end
  end

endmodule

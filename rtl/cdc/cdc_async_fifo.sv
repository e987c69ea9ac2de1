// ============================================================================
// cdc_async_fifo.sv
// Gray-pointer crossing FIFO, first word fall-through
// ============================================================================

module cdc_async_fifo #(
  parameter int WIDTH         = 32,
  parameter int ADDR_BITS     = 4,
  parameter bit USE_BLOCK_RAM = (WIDTH * (2 ** ADDR_BITS) >= 4096)
) (
  input  logic               wr_clk,
  input  logic               wr_rst_n,
  input  logic               wr_en,
  input  logic [WIDTH-1:0]   wr_data,
  output logic               wr_full,
  output logic [ADDR_BITS:0] wr_level,

  input  logic               rd_clk,
  input  logic               rd_rst_n,
  input  logic               rd_en,
  output logic [WIDTH-1:0]   rd_data,
  output logic               rd_valid,
  output logic [ADDR_BITS:0] rd_level
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  // Pointers pass four flops, two more than the link state. A partner reset
  // clears its pointer in one step, which can arrive as any code for a cycle,
  // and the longer path makes sure the link is seen down first.
  localparam int POINTER_STAGES = 4;
  localparam int SETTLE         = POINTER_STAGES + 2;
  localparam int DEPTH          = 2 ** ADDR_BITS;

  typedef logic [ADDR_BITS:0] pointer_t;

  // The alive and up levels sent to the other side are single state bits,
  // so neither can glitch when both bits change on the way down.
  typedef enum logic [1:0] {
    LINK_DOWN = 2'd0,
    LINK_WAIT = 2'd1,
    LINK_UP   = 2'd3
  } link_state_t;

  function automatic pointer_t to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t value);
    pointer_t result;
    result[ADDR_BITS] = value[ADDR_BITS];
    for (int position = ADDR_BITS - 1; position >= 0; position--)
      result[position] = result[position + 1] ^ value[position];
    return result;
  endfunction

  // Levels that cross between the domains
  logic     wr_alive;
  logic     wr_up;
  pointer_t wr_gray;
  logic     rd_alive;
  logic     rd_up;
  pointer_t rd_gray;

  // --------------------------------------------------------------------------
  // Write link state
  // --------------------------------------------------------------------------
  link_state_t wr_state;
  logic [2:0]  wr_settle;
  logic        rd_alive_at_wr;
  logic        rd_up_at_wr;

  cdc_sync2 #(.WIDTH(2)) sync_rd_state (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     ({rd_alive, rd_up}),
    .q     ({rd_alive_at_wr, rd_up_at_wr})
  );

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_state  <= LINK_DOWN;
      wr_settle <= '0;
    end else begin
      case (wr_state)
        LINK_DOWN: begin
          if (rd_up_at_wr)
            wr_settle <= '0;
          else if (wr_settle == 3'(SETTLE))
            wr_state <= LINK_WAIT;
          else
            wr_settle <= wr_settle + 3'd1;
        end
        LINK_WAIT: begin
          if (rd_alive_at_wr)
            wr_state <= LINK_UP;
        end
        default: begin
          if (!rd_alive_at_wr) begin
            wr_state  <= LINK_DOWN;
            wr_settle <= '0;
          end
        end
      endcase
    end
  end

  assign wr_alive = wr_state[0];
  assign wr_up    = wr_state[1];

  // --------------------------------------------------------------------------
  // Write pointer
  // --------------------------------------------------------------------------
  // The read pointer is converted to binary in a register, and the full flag
  // and level are registered from both outcomes of this cycle's write, so no
  // gray decode or subtraction reaches the block RAM write port. Both trail
  // the reader by a cycle, which only makes the writer wait longer.
  pointer_t                      wr_pointer;
  pointer_t [POINTER_STAGES-1:0] rd_gray_chain;
  pointer_t                      rd_pointer_at_wr;
  pointer_t                      wr_count;
  logic                          wr_full_flag;
  logic                          wr_accept;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      rd_gray_chain    <= '0;
      rd_pointer_at_wr <= '0;
    end else begin
      rd_gray_chain    <= {rd_gray_chain[POINTER_STAGES-2:0], rd_gray};
      rd_pointer_at_wr <= from_gray(rd_gray_chain[POINTER_STAGES-1]);
    end
  end

  assign wr_full   = !wr_up || wr_full_flag;
  assign wr_level  = wr_count;
  assign wr_accept = wr_en && !wr_full;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_pointer   <= '0;
      wr_gray      <= '0;
      wr_count     <= '0;
      wr_full_flag <= 1'b0;
    end else if (!wr_up) begin
      wr_pointer   <= '0;
      wr_gray      <= '0;
      wr_count     <= '0;
      wr_full_flag <= 1'b0;
    end else begin
      if (wr_accept) begin
        wr_pointer <= wr_pointer + 1'b1;
        wr_gray    <= to_gray(wr_pointer + 1'b1);
      end
      wr_count     <= wr_accept ? wr_pointer + 1'b1 - rd_pointer_at_wr
                                : wr_pointer - rd_pointer_at_wr;
      wr_full_flag <= wr_accept ? (wr_pointer + 1'b1 - rd_pointer_at_wr == pointer_t'(DEPTH))
                                : (wr_pointer - rd_pointer_at_wr == pointer_t'(DEPTH));
    end
  end

  // --------------------------------------------------------------------------
  // Read link state
  // --------------------------------------------------------------------------
  link_state_t rd_state;
  logic [2:0]  rd_settle;
  logic        wr_alive_at_rd;
  logic        wr_up_at_rd;

  cdc_sync2 #(.WIDTH(2)) sync_wr_state (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     ({wr_alive, wr_up}),
    .q     ({wr_alive_at_rd, wr_up_at_rd})
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_state  <= LINK_DOWN;
      rd_settle <= '0;
    end else begin
      case (rd_state)
        LINK_DOWN: begin
          if (wr_up_at_rd)
            rd_settle <= '0;
          else if (rd_settle == 3'(SETTLE))
            rd_state <= LINK_WAIT;
          else
            rd_settle <= rd_settle + 3'd1;
        end
        LINK_WAIT: begin
          if (wr_alive_at_rd)
            rd_state <= LINK_UP;
        end
        default: begin
          if (!wr_alive_at_rd) begin
            rd_state  <= LINK_DOWN;
            rd_settle <= '0;
          end
        end
      endcase
    end
  end

  assign rd_alive = rd_state[0];
  assign rd_up    = rd_state[1];

  // --------------------------------------------------------------------------
  // Read pointer
  // --------------------------------------------------------------------------
  // As on the write side, the write pointer is decoded in a register and the
  // flag that the memory holds unread words is registered from both outcomes
  // of this cycle's fetch.
  pointer_t                      rd_pointer;
  pointer_t [POINTER_STAGES-1:0] wr_gray_chain;
  pointer_t                      wr_pointer_at_rd;
  pointer_t                      stored;
  logic                          stored_any;
  logic                          fetch;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_gray_chain    <= '0;
      wr_pointer_at_rd <= '0;
    end else begin
      wr_gray_chain    <= {wr_gray_chain[POINTER_STAGES-2:0], wr_gray};
      wr_pointer_at_rd <= from_gray(wr_gray_chain[POINTER_STAGES-1]);
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_pointer <= '0;
      rd_gray    <= '0;
      stored     <= '0;
      stored_any <= 1'b0;
    end else if (!rd_up) begin
      rd_pointer <= '0;
      rd_gray    <= '0;
      stored     <= '0;
      stored_any <= 1'b0;
    end else begin
      if (fetch) begin
        rd_pointer <= rd_pointer + 1'b1;
        rd_gray    <= to_gray(rd_pointer + 1'b1);
      end
      stored     <= fetch ? wr_pointer_at_rd - rd_pointer - 1'b1
                          : wr_pointer_at_rd - rd_pointer;
      stored_any <= fetch ? (wr_pointer_at_rd != rd_pointer + 1'b1)
                          : (wr_pointer_at_rd != rd_pointer);
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge wr_clk) begin
    if (wr_accept)
      memory[wr_pointer[ADDR_BITS-1:0]] <= wr_data;
  end

  if (USE_BLOCK_RAM) begin : gen_block_ram
    // Registered read, so the head word is fetched into an output register
    // one cycle ahead. The register is one more entry beyond DEPTH.
    logic             head_valid;
    logic [WIDTH-1:0] head_data;

    assign fetch = rd_up && stored_any && (!head_valid || rd_en);

    always_ff @(posedge rd_clk) begin
      if (fetch)
        head_data <= memory[rd_pointer[ADDR_BITS-1:0]];
    end

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
      if (!rd_rst_n)
        head_valid <= 1'b0;
      else if (!rd_up)
        head_valid <= 1'b0;
      else if (fetch)
        head_valid <= 1'b1;
      else if (rd_en)
        head_valid <= 1'b0;
    end

    assign rd_valid = rd_up && head_valid;
    assign rd_data  = head_data;
    assign rd_level = stored + pointer_t'(head_valid);
  end else begin : gen_lut_ram
    assign rd_valid = rd_up && stored_any;
    assign fetch    = rd_valid && rd_en;
    assign rd_data  = memory[rd_pointer[ADDR_BITS-1:0]];
    assign rd_level = stored;
  end

endmodule

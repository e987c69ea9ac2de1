// ============================================================================
// cdc_handshake.sv
// Four-phase request crossing for pulses and commands
// ============================================================================

module cdc_handshake #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_valid,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_ready,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  // Request and acknowledge pass four flops, two more than the link state, so
  // a partner reset is always seen before the level it clears. SETTLE covers
  // the two-flop warm-up and the four-flop level path.
  localparam int LEVEL_STAGES = 4;
  localparam int SETTLE       = LEVEL_STAGES + 2;

  // The alive and up levels sent to the other side are single state bits,
  // so neither can glitch when both bits change on the way down.
  typedef enum logic [1:0] {
    LINK_DOWN = 2'd0,
    LINK_WAIT = 2'd1,
    LINK_UP   = 2'd3
  } link_state_t;

  // Levels that cross between the domains
  logic src_alive;
  logic src_up;
  logic request;
  logic dst_alive;
  logic dst_up;
  logic acknowledge;

  // --------------------------------------------------------------------------
  // Source link state
  // --------------------------------------------------------------------------
  link_state_t src_state;
  logic [2:0]  src_settle;
  logic        dst_alive_at_src;
  logic        dst_up_at_src;

  cdc_sync2 #(.WIDTH(2)) sync_dst_state (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     ({dst_alive, dst_up}),
    .q     ({dst_alive_at_src, dst_up_at_src})
  );

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      src_state  <= LINK_DOWN;
      src_settle <= '0;
    end else begin
      case (src_state)
        LINK_DOWN: begin
          if (dst_up_at_src)
            src_settle <= '0;
          else if (src_settle == 3'(SETTLE))
            src_state <= LINK_WAIT;
          else
            src_settle <= src_settle + 3'd1;
        end
        LINK_WAIT: begin
          if (dst_alive_at_src)
            src_state <= LINK_UP;
        end
        default: begin
          if (!dst_alive_at_src) begin
            src_state  <= LINK_DOWN;
            src_settle <= '0;
          end
        end
      endcase
    end
  end

  assign src_alive = src_state[0];
  assign src_up    = src_state[1];

  // --------------------------------------------------------------------------
  // Source request
  // --------------------------------------------------------------------------
  logic [WIDTH-1:0]        held_data;
  logic [LEVEL_STAGES-1:0] ack_chain;
  logic                    ack_at_src;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n)
      ack_chain <= '0;
    else
      ack_chain <= {ack_chain[LEVEL_STAGES-2:0], acknowledge};
  end

  assign ack_at_src = ack_chain[LEVEL_STAGES-1];
  assign src_ready  = src_up && !request && !ack_at_src;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n)
      request <= 1'b0;
    else if (!src_up)
      request <= 1'b0;
    else if (src_valid && src_ready)
      request <= 1'b1;
    else if (ack_at_src)
      request <= 1'b0;
  end

  // The held word has no reset, so it stays steady while a request that a
  // source reset interrupted is still being sampled.
  always_ff @(posedge src_clk) begin
    if (src_valid && src_ready)
      held_data <= src_data;
  end

  // --------------------------------------------------------------------------
  // Destination link state
  // --------------------------------------------------------------------------
  link_state_t dst_state;
  logic [2:0]  dst_settle;
  logic        src_alive_at_dst;
  logic        src_up_at_dst;

  cdc_sync2 #(.WIDTH(2)) sync_src_state (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     ({src_alive, src_up}),
    .q     ({src_alive_at_dst, src_up_at_dst})
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_state  <= LINK_DOWN;
      dst_settle <= '0;
    end else begin
      case (dst_state)
        LINK_DOWN: begin
          if (src_up_at_dst)
            dst_settle <= '0;
          else if (dst_settle == 3'(SETTLE))
            dst_state <= LINK_WAIT;
          else
            dst_settle <= dst_settle + 3'd1;
        end
        LINK_WAIT: begin
          if (src_alive_at_dst)
            dst_state <= LINK_UP;
        end
        default: begin
          if (!src_alive_at_dst) begin
            dst_state  <= LINK_DOWN;
            dst_settle <= '0;
          end
        end
      endcase
    end
  end

  assign dst_alive = dst_state[0];
  assign dst_up    = dst_state[1];

  // --------------------------------------------------------------------------
  // Destination acknowledge
  // --------------------------------------------------------------------------
  logic [LEVEL_STAGES-1:0] request_chain;
  logic                    request_at_dst;

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n)
      request_chain <= '0;
    else
      request_chain <= {request_chain[LEVEL_STAGES-2:0], request};
  end

  assign request_at_dst = request_chain[LEVEL_STAGES-1];

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
      dst_valid   <= 1'b0;
      dst_data    <= '0;
    end else begin
      dst_valid <= 1'b0;
      if (!dst_up) begin
        acknowledge <= 1'b0;
      end else if (request_at_dst && !acknowledge) begin
        acknowledge <= 1'b1;
        dst_valid   <= 1'b1;
        dst_data    <= held_data;
      end else if (!request_at_dst) begin
        acknowledge <= 1'b0;
      end
    end
  end

endmodule

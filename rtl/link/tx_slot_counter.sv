// ============================================================================
// tx_slot_counter.sv
// Transmit slot counter, aligned once to the engine frame
// ============================================================================

module tx_slot_counter
  import gte_pkg::*;
(
  // Engine side
  input  logic  clk_eng,
  input  logic  rst_eng_n,
  input  logic  frame_start,
  input  logic  frame_phase,
  input  slot_t slot_base,

  // Transmit side
  input  logic  clk_tx,
  input  logic  rst_tx_n,
  output slot_t slot_count,
  output logic  slot_ready
);

  // The phase edge reaches the load two clk_tx edges after the first edge
  // that samples it: one in the second synchronizer flop, one in the edge
  // detector.
  localparam int ALIGN_DELAY = 2;

  // --------------------------------------------------------------------------
  // Next frame boundary, sent each frame
  // --------------------------------------------------------------------------
  logic        announce_ready;
  logic [16:0] announce_data;
  logic        announce_valid;
  logic [16:0] announce_received;

  assign announce_data = {~frame_phase, slot_base + slot_t'(SLOTS_PER_FRAME)};

  cdc_handshake #(.WIDTH(17)) announce_crossing (
    .src_clk   (clk_eng),
    .src_rst_n (rst_eng_n),
    .src_valid (frame_start & announce_ready),
    .src_data  (announce_data),
    .src_ready (announce_ready),
    .dst_clk   (clk_tx),
    .dst_rst_n (rst_tx_n),
    .dst_valid (announce_valid),
    .dst_data  (announce_received)
  );

  // --------------------------------------------------------------------------
  // Frame phase into clk_tx
  // --------------------------------------------------------------------------
  logic phase_synced;
  logic phase_last;

  cdc_sync2 #(.WIDTH(1), .RESET_VALUE(1'b0)) phase_crossing (
    .clk   (clk_tx),
    .rst_n (rst_tx_n),
    .d     (frame_phase),
    .q     (phase_synced)
  );

  // --------------------------------------------------------------------------
  // Alignment and count
  // --------------------------------------------------------------------------
  logic  armed;
  logic  target_phase;
  slot_t target_slot;
  logic  boundary;

  assign boundary = armed && (phase_synced != phase_last) && (phase_synced == target_phase);

  always_ff @(posedge clk_tx or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      phase_last   <= 1'b0;
      armed        <= 1'b0;
      target_phase <= 1'b0;
      target_slot  <= '0;
      slot_count   <= '0;
      slot_ready   <= 1'b0;
    end else begin
      phase_last <= phase_synced;

      if (slot_ready) begin
        slot_count <= slot_count + slot_t'(1);
      end else if (boundary) begin
        slot_count <= target_slot + slot_t'(ALIGN_DELAY);
        slot_ready <= 1'b1;
      end

      if (!slot_ready && announce_valid) begin
        armed        <= 1'b1;
        target_phase <= announce_received[16];
        target_slot  <= announce_received[15:0];
      end
    end
  end

endmodule

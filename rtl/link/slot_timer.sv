// ============================================================================
// slot_timer.sv
// Engine-side slot count, 25 slots in 18 cycles
// ============================================================================

module slot_timer
  import gte_pkg::*;
(
  input  logic       clk_eng,
  input  logic       rst_eng_n,
  output slot_t      slot_base,
  output logic [1:0] slot_n,
  output logic       frame_start,
  output logic       frame_phase
);

  // Slot k of a frame starts in engine cycle floor(18 k / 25), so the cycles
  // below carry two slot starts and the others one.
  function automatic logic [1:0] slots_in_cycle(input logic [4:0] cycle_index);
    case (cycle_index)
      5'd0, 5'd2, 5'd5, 5'd7, 5'd10, 5'd12, 5'd15: return 2'd2;
      default:                                     return 2'd1;
    endcase
  endfunction

  logic [4:0] cycle_index;

  always_ff @(posedge clk_eng or negedge rst_eng_n) begin
    if (!rst_eng_n) begin
      cycle_index <= 5'd0;
      slot_base   <= '0;
      frame_phase <= 1'b0;
    end else begin
      slot_base <= slot_base + slot_t'(slots_in_cycle(cycle_index));
      if (cycle_index == 5'(CYCLES_PER_FRAME - 1)) begin
        cycle_index <= 5'd0;
        frame_phase <= ~frame_phase;
      end else begin
        cycle_index <= cycle_index + 5'd1;
      end
    end
  end

  assign slot_n      = slots_in_cycle(cycle_index);
  assign frame_start = (cycle_index == 5'd0);

endmodule

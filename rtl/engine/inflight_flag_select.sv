// ============================================================================
// inflight_flag_select.sv
// Late set of the in-flight table's flags
// ============================================================================

module inflight_flag_select #(
  parameter int N = 64
) (
  input  logic [N-1:0] hold,
  input  logic [N-1:0] match,
  input  logic         set_if_unqueued,
  input  logic         decided_queued,
  output logic [N-1:0] flag_next
);

  assign flag_next = hold | (match & {N{set_if_unqueued && !decided_queued}});

endmodule

`timescale 1ns / 1ps
// ============================================================================
// tb_bram_model.sv
// Block RAM netlist against its RTL, cycle by cycle
// ============================================================================

module tb_bram_model;

  localparam int CYCLES = 40000;
  localparam int WARMUP = 64;

  logic        clk       = 1'b0;
  logic        clk_other = 1'b0;
  logic        reset     = 1'b1;
  logic [31:0] stimulus  = 32'd0;
  logic [31:0] data      = 32'd0;

  // Edges of clk fall on whole nanoseconds and those of clk_other half-way
  // between, so the two never meet and neither read races a write.
  always #5.0 clk = ~clk;

  initial begin
    #2.5;
    forever #7.0 clk_other = ~clk_other;
  end

  // --------------------------------------------------------------------------
  // RTL and netlist
  // --------------------------------------------------------------------------
  logic [31:0] wide_rtl, wide_net;
  logic [15:0] read_first_rtl, read_first_net;
  logic [15:0] write_first_rtl, write_first_net;
  logic [15:0] no_change_rtl, no_change_net;
  logic [8:0]  reset_rtl, reset_net;
  logic [3:0]  nibble_rtl, nibble_net;
  logic        bit_rtl, bit_net;
  logic [35:0] crossing_rtl, crossing_net;
  logic [7:0]  distributed_rtl, distributed_net;

  bram_shapes rtl (
    .clk (clk), .clk_other (clk_other), .reset (reset), .stimulus (stimulus), .data (data),
    .wide_out (wide_rtl), .read_first_out (read_first_rtl), .write_first_out (write_first_rtl),
    .no_change_out (no_change_rtl), .reset_out (reset_rtl), .nibble_out (nibble_rtl),
    .bit_out (bit_rtl), .crossing_out (crossing_rtl), .distributed_out (distributed_rtl)
  );

  bram_shapes_netlist netlist (
    .clk (clk), .clk_other (clk_other), .reset (reset), .stimulus (stimulus), .data (data),
    .wide_out (wide_net), .read_first_out (read_first_net), .write_first_out (write_first_net),
    .no_change_out (no_change_net), .reset_out (reset_net), .nibble_out (nibble_net),
    .bit_out (bit_net), .crossing_out (crossing_net), .distributed_out (distributed_net)
  );

  wire [150:0] outputs_rtl = {wide_rtl, read_first_rtl, write_first_rtl, no_change_rtl,
                              reset_rtl, nibble_rtl, bit_rtl, crossing_rtl, distributed_rtl};
  wire [150:0] outputs_net = {wide_net, read_first_net, write_first_net, no_change_net,
                              reset_net, nibble_net, bit_net, crossing_net, distributed_net};

  // --------------------------------------------------------------------------
  // Stimulus and comparison
  // --------------------------------------------------------------------------
  // Every third cycle the write addresses copy the read addresses, so reads
  // meet writes to the same word, and every third the addresses stay small.
  int errors = 0;

  initial begin
    void'($urandom(32'h6d2b_79f5));
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      stimulus = $urandom();
      data     = $urandom();
      reset    = ($urandom_range(9) == 0);
      case (cycle % 3)
        1:       stimulus[29:16] = stimulus[17:4];
        2:       stimulus        = stimulus & 32'h0003_07ff;
        default: ;
      endcase

      @(posedge clk);
      #4.0;
      if (cycle >= WARMUP && outputs_rtl !== outputs_net) begin
        errors++;
        if (errors <= 10)
          $display("ERROR cycle %0d: RTL %h, netlist %h", cycle, outputs_rtl, outputs_net);
      end
    end

    $display("%0d cycles compared, %0d mismatches", CYCLES - WARMUP, errors);
    if (errors == 0)
      $display("TEST PASSED");
    else
      $display("TEST FAILED");
    $finish;
  end

endmodule

`timescale 1ns / 1ps
// ============================================================================
// tb_cdc_sync.sv
// Reset synchronizer and two-flop synchronizer
// ============================================================================

module tb_cdc_sync;

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $realtime, what);
    end
  endtask

  // --------------------------------------------------------------------------
  // Clock and devices
  // --------------------------------------------------------------------------
  logic clk     = 1'b0;
  logic running = 1'b1;

  always #4.0 if (running) clk = ~clk;

  logic       arst_n = 1'b0;
  logic       rst_n;
  logic [3:0] d      = 4'h0;
  logic [3:0] q;

  reset_sync resetter (
    .clk    (clk),
    .arst_n (arst_n),
    .rst_n  (rst_n)
  );

  cdc_sync2 #(
    .WIDTH       (4),
    .RESET_VALUE (4'hA)
  ) synchronizer (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (q)
  );

  // --------------------------------------------------------------------------
  // Release only on a clock edge
  // --------------------------------------------------------------------------
  realtime last_rise = 0.0;

  always @(posedge clk) last_rise = $realtime;

  always @(posedge rst_n)
    check($realtime == last_rise, "rst_n released off the clock edge");

  // --------------------------------------------------------------------------
  // Support tasks
  // --------------------------------------------------------------------------
  task automatic expect_q_after(input logic [3:0] value, input int edges);
    for (int i = 1; i <= edges; i++) begin
      @(posedge clk);
      #0.1;
      if (i < edges)
        check(q !== value, $sformatf("q took %h after %0d edges, expected %0d", value, i, edges));
      else
        check(q === value, $sformatf("q is %h after %0d edges, expected %h", q, edges, value));
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  int edges_to_release;

  initial begin
    // Release takes exactly two edges
    #20.3;
    arst_n = 1'b1;
    edges_to_release = 0;
    while (rst_n !== 1'b1) begin
      @(posedge clk);
      #0.1;
      edges_to_release++;
    end
    check(edges_to_release == 2, $sformatf("release took %0d edges", edges_to_release));
    check(q === 4'hA, "q not at RESET_VALUE just after release");

    // First cycle after release: a new d needs two edges
    d = 4'h5;
    expect_q_after(4'h5, 2);

    // Mid-traffic: assertion is immediate, even with the clock stopped
    repeat (3) @(posedge clk);
    #1.7;
    running = 1'b0;
    #10;
    arst_n = 1'b0;
    #0.01;
    check(rst_n === 1'b0, "rst_n not asserted at once with the clock stopped");
    check(q === 4'hA, "q not cleared at once by rst_n");
    #30;
    running = 1'b1;
    @(posedge clk);
    #2.1;
    arst_n = 1'b1;
    d      = 4'h3;
    @(posedge clk);
    #0.1;
    check(rst_n === 1'b0, "rst_n released after one edge");
    @(posedge clk);
    #0.1;
    check(rst_n === 1'b1, "rst_n not released after two edges");
    check(q === 4'hA, "q left RESET_VALUE before release");
    expect_q_after(4'h3, 2);

    // A reset pulse shorter than a clock period still resets
    #1.3;
    arst_n = 1'b0;
    #0.5;
    arst_n = 1'b1;
    #0.01;
    check(rst_n === 1'b0 && q === 4'hA, "short reset pulse missed");

    if (errors == 0) begin
      $display("TEST PASSED");
      $finish(0);
    end else begin
      $display("TEST FAILED: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule

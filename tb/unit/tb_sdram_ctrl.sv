// ============================================================================
// tb_sdram_ctrl.sv
// SDRAM controller against the SDRAM model
// ============================================================================

`timescale 1ns/1ps

module tb_sdram_ctrl;

  localparam real CLOCK_PERIOD = 10.0;
  localparam real PIN_DELAY    = 4.5;    // output register to SDRAM pin, assumed

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ready;
  logic        cmd_valid = 1'b0;
  logic        cmd_write = 1'b0;
  logic [19:0] cmd_record = '0;
  logic        cmd_ready;
  logic [4:0]  write_beat_index;
  logic [15:0] write_beat;
  logic        write_done;
  logic        read_valid;
  logic [15:0] read_beat;

  logic        sdr_clk, sdr_cke, sdr_cs_n, sdr_ras_n, sdr_cas_n, sdr_we_n;
  logic [1:0]  sdr_ba, sdr_dqm;
  logic [12:0] sdr_a;
  wire  [15:0] sdr_dq;

  logic        chip_clk, chip_cke, chip_cs_n, chip_ras_n, chip_cas_n, chip_we_n;
  logic [1:0]  chip_ba, chip_dqm;
  logic [12:0] chip_a;
  logic [15:0] chip_dq_in;
  logic [15:0] model_dq;
  logic        model_drive;

  always #(CLOCK_PERIOD / 2) clk = ~clk;

  // ==========================================================================
  // Board
  // ==========================================================================
  assign #(PIN_DELAY) chip_clk   = sdr_clk;
  assign #(PIN_DELAY) chip_cke   = sdr_cke;
  assign #(PIN_DELAY) chip_cs_n  = sdr_cs_n;
  assign #(PIN_DELAY) chip_ras_n = sdr_ras_n;
  assign #(PIN_DELAY) chip_cas_n = sdr_cas_n;
  assign #(PIN_DELAY) chip_we_n  = sdr_we_n;
  assign #(PIN_DELAY) chip_ba    = sdr_ba;
  assign #(PIN_DELAY) chip_a     = sdr_a;
  assign #(PIN_DELAY) chip_dqm   = sdr_dqm;
  assign #(PIN_DELAY) chip_dq_in = sdr_dq;
  assign sdr_dq = model_drive ? model_dq : 16'hzzzz;

  sdram_ctrl #(.INIT_WAIT_CYCLES(2000)) dut (
    .clk_sdr          (clk),
    .rst_sdr_n        (rst_n),
    .ready            (ready),
    .cmd_valid        (cmd_valid),
    .cmd_write        (cmd_write),
    .cmd_record       (cmd_record),
    .cmd_ready        (cmd_ready),
    .write_beat_index (write_beat_index),
    .write_beat       (write_beat),
    .write_done       (write_done),
    .read_valid       (read_valid),
    .read_beat        (read_beat),
    .sdr_clk          (sdr_clk),
    .sdr_cke          (sdr_cke),
    .sdr_cs_n         (sdr_cs_n),
    .sdr_ras_n        (sdr_ras_n),
    .sdr_cas_n        (sdr_cas_n),
    .sdr_we_n         (sdr_we_n),
    .sdr_ba           (sdr_ba),
    .sdr_a            (sdr_a),
    .sdr_dqm          (sdr_dqm),
    .sdr_dq           (sdr_dq)
  );

  tb_sdram_model #(.T_POWER_UP(20000.0)) chip (
    .clk      (chip_clk),
    .cke      (chip_cke),
    .cs_n     (chip_cs_n),
    .ras_n    (chip_ras_n),
    .cas_n    (chip_cas_n),
    .we_n     (chip_we_n),
    .ba       (chip_ba),
    .a        (chip_a),
    .dqm      (chip_dqm),
    .dq_in    (chip_dq_in),
    .dq_out   (model_dq),
    .dq_drive (model_drive)
  );

  // ==========================================================================
  // Record contents
  // ==========================================================================
  function automatic logic [15:0] beat_value(input logic [19:0] record, input int beat, input int pass);
    return 16'((record * 32'd2654435761) >> 7) ^ 16'(beat * 16'h0101) ^ 16'(pass * 16'h3C5A);
  endfunction

  logic [19:0] current_record;
  int          current_pass;
  int          errors = 0;

  assign write_beat = beat_value(current_record, int'(write_beat_index), current_pass);

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("%t check failed: %s", $realtime, what);
    end
  endtask

  // ==========================================================================
  // Record access tasks
  // ==========================================================================
  // Stimulus changes and samples at the falling edge, clear of the DUT's
  // rising-edge updates.
  task automatic issue(input bit write, input logic [19:0] record);
    @(negedge clk);
    cmd_valid  = 1'b1;
    cmd_write  = write;
    cmd_record = record;
    while (!cmd_ready) @(negedge clk);
    @(negedge clk);
    cmd_valid = 1'b0;
  endtask

  task automatic write_record(input logic [19:0] record, input int pass);
    current_record = record;
    current_pass   = pass;
    issue(1'b1, record);
    while (!write_done) @(negedge clk);
    @(negedge clk);
  endtask

  int read_beats;
  int read_mismatches;
  logic [19:0] expect_record;
  int          expect_pass;

  always @(negedge clk) begin
    if (read_valid) begin
      if (read_beat !== beat_value(expect_record, read_beats % 32, expect_pass)) begin
        read_mismatches++;
        if (read_mismatches <= 8)
          $display("%t record %h beat %0d read %h expected %h", $realtime, expect_record, read_beats,
                   read_beat, beat_value(expect_record, read_beats % 32, expect_pass));
      end
      read_beats++;
    end
  end

  task automatic read_record(input logic [19:0] record, input int pass);
    expect_record = record;
    expect_pass   = pass;
    read_beats    = 0;
    issue(1'b0, record);
    repeat (60) @(negedge clk);
    check(read_beats == 32, $sformatf("record %0d gave %0d read beats", record, read_beats));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  logic [19:0] records [16];
  realtime     start_time;
  int          writes_done;
  real         efficiency;
  bit          taken;
  bit          finished;

  initial begin
    read_mismatches = 0;
    read_beats      = 0;
    current_record  = '0;
    current_pass    = 0;

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    wait (ready);
    $display("%t initialized", $realtime);

    // Write and read back
    for (int i = 0; i < 16; i++) records[i] = 20'($urandom) ^ 20'(i);
    records[0] = '0;
    records[1] = 20'hFFFFF;
    for (int i = 0; i < 16; i++) write_record(records[i], 1);
    for (int i = 0; i < 16; i++) read_record(records[i], 1);
    check(read_mismatches == 0, $sformatf("%0d read beats differ", read_mismatches));
    $display("%t write and read back done", $realtime);

    // Streaming writes, refresh included
    start_time     = $realtime;
    writes_done    = 0;
    current_record = 20'h10000;
    current_pass   = 1;
    @(negedge clk);
    cmd_record = 20'h10000;
    cmd_write  = 1'b1;
    cmd_valid  = 1'b1;
    while (writes_done < 400) begin
      taken    = cmd_ready;
      finished = write_done;
      @(negedge clk);
      if (taken) begin
        cmd_record = cmd_record + 20'd1;
        writes_done++;
      end
      if (finished) current_record = current_record + 20'd1;
    end
    cmd_valid = 1'b0;
    efficiency = 400.0 * 32.0 * CLOCK_PERIOD / ($realtime - start_time);
    $display("streaming write efficiency %0.1f %%, %0d refreshes", 100.0 * efficiency, chip.refreshes);
    check(efficiency >= 0.70, "efficiency below 70 %");
    repeat (60) @(posedge clk);

    $display("%t streaming done", $realtime);

    // Reset in mid-burst, access in the first cycle after release
    current_record = 20'h00123;
    current_pass   = 2;
    @(negedge clk);
    cmd_valid  = 1'b1;
    cmd_write  = 1'b1;
    cmd_record = 20'h00123;
    repeat (12) @(negedge clk);
    rst_n     = 1'b0;
    cmd_valid = 1'b0;
    repeat (3) @(negedge clk);
    @(posedge clk);
    rst_n     <= 1'b1;
    cmd_valid <= 1'b1;
    @(negedge clk);
    check(!cmd_ready, "command taken before initialization");
    cmd_valid = 1'b0;
    wait (ready);
    write_record(20'h00456, 3);
    read_record(20'h00456, 3);
    check(read_mismatches == 0, "read after reset differs");

    repeat (100) @(posedge clk);
    check(chip.errors == 0, $sformatf("SDRAM model reported %0d violations", chip.errors));
    if (errors == 0) $display("TEST PASSED");
    else $display("TEST FAILED: %0d checks", errors);
    $finish(0);
  end

  initial begin
    #5ms;
    $display("TEST FAILED: timeout");
    $finish(0);
  end

endmodule

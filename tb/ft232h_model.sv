// ============================================================================
// ft232h_model.sv
// Host side of an FT232H-class synchronous FIFO
// ============================================================================

`timescale 1ps/1ps

module ft232h_model #(
  parameter string NAME = "usb"
) (
  output logic       clkout,
  inout  wire  [7:0] d,
  output logic       rxf_n,
  output logic       txe_n,
  input  logic       rd_n,
  input  logic       wr_n,
  input  logic       oe_n,
  input  logic       siwu_n
);

  // --------------------------------------------------------------------------
  // Part figures, in ps (assumed, FT232H class)
  // --------------------------------------------------------------------------
  int  half_period   = 8333;       // 60 MHz CLKOUT
  int  t_co          = 7150;       // data, RXF# and TXE# valid after CLKOUT rises
  int  t_setup       = 7500;       // RD#, WR#, OE# and D before CLKOUT rises
  int  t_hold        = 0;
  int  receive_space = 1024;       // bytes the part takes before TXE# rises
  real drain_mbyte_s = 40.0;       // sustained rate of the USB side
  bit  host_reading  = 1'b1;
  bit  clock_running = 1'b1;
  bit  verbose       = 1'b0;

  // --------------------------------------------------------------------------
  // Byte queues
  // --------------------------------------------------------------------------
  byte unsigned to_fpga   [$];
  byte unsigned from_fpga [$];
  int           buffered;          // bytes taken and not yet drained to the host
  real          drain_credit;
  int           violations;
  int           txe_high_edges;    // consecutive edges with TXE# high

  logic [7:0] d_out;
  logic       d_drive;
  assign d = d_drive ? d_out : 'z;

  // --------------------------------------------------------------------------
  // Setup and hold of the FPGA's outputs
  // --------------------------------------------------------------------------
  realtime last_change;
  realtime last_rise;

  function automatic void input_changed();
    last_change = $realtime;
    if (last_rise > 0.0 && $realtime - last_rise < t_hold) begin
      violations++;
      $display("%t %s: hold violation, %0.2f ns after CLKOUT", $time, NAME,
               ($realtime - last_rise) / 1000.0);
    end
  endfunction

  always @(rd_n or wr_n or oe_n) input_changed();
  always @(d) if (oe_n) input_changed();

  // --------------------------------------------------------------------------
  // Clock and FIFO
  // --------------------------------------------------------------------------
  initial begin
    clkout       = 1'b0;
    rxf_n        = 1'b1;
    txe_n        = 1'b1;
    d_out        = '0;
    d_drive      = 1'b0;
    buffered       = 0;
    drain_credit   = 0.0;
    violations     = 0;
    txe_high_edges = 0;
    last_change  = 0.0;
    last_rise    = 0.0;
    forever begin
      #(half_period);
      if (clock_running) begin
        clkout = !clkout;
        if (clkout) edge_rise();
      end
    end
  end

  task automatic edge_rise();
    logic read_taken;
    logic write_taken;
    logic txe_next;

    if (last_change > 0.0 && $realtime - last_change < t_setup && $realtime - last_change > 0.0) begin
      violations++;
      $display("%t %s: setup violation, %0.2f ns before CLKOUT", $time, NAME,
               ($realtime - last_change) / 1000.0);
    end
    last_rise = $realtime;

    // host drain of bytes the FPGA sent
    drain_credit += drain_mbyte_s * 2.0 * half_period * 1.0e-6;
    if (drain_credit > 64.0) drain_credit = 64.0;
    while (host_reading && buffered > 0 && drain_credit >= 1.0) begin
      buffered--;
      drain_credit -= 1.0;
    end

    read_taken  = !rxf_n && !oe_n && !rd_n;
    write_taken = !txe_n && !wr_n;
    if (read_taken) void'(to_fpga.pop_front());
    if (write_taken) begin
      from_fpga.push_back(d);
      buffered++;
      if (verbose) $display("%t %s: byte %h from FPGA", $time, NAME, d);
    end

    // The byte drain alone would let TXE# rise for a single edge. It is held
    // high for a second edge, which the bridge relies on to resend in order.
    if (txe_n) txe_high_edges++;
    else       txe_high_edges = 0;
    txe_next = (buffered >= receive_space) || (txe_high_edges == 1);

    // outputs after the clock-to-output time
    fork
      begin
        #(t_co);
        rxf_n   = (to_fpga.size() == 0);
        txe_n   = txe_next;
        d_out   = (to_fpga.size() > 0) ? to_fpga[0] : 8'h00;
        d_drive = !oe_n;
      end
    join_none
  endtask

  // OE# turns the bus around without waiting for a clock.
  always @(oe_n) begin
    if (!oe_n) begin
      d_out   = (to_fpga.size() > 0) ? to_fpga[0] : 8'h00;
      d_drive = 1'b1;
    end else d_drive = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Host tasks
  // --------------------------------------------------------------------------
  function automatic void send(input byte unsigned bytes [$]);
    foreach (bytes[i]) to_fpga.push_back(bytes[i]);
  endfunction

  // Waits for count bytes from the FPGA, 0 on success, 1 on timeout
  task automatic receive(input int count, output byte unsigned bytes [$], input int timeout_ns,
                         output bit timed_out);
    realtime limit = $realtime + realtime'(timeout_ns) * 1000.0;
    bytes.delete();
    timed_out = 1'b0;
    while (bytes.size() < count) begin
      if (from_fpga.size() > 0) bytes.push_back(from_fpga.pop_front());
      else if ($realtime >= limit) begin
        timed_out = 1'b1;
        return;
      end else #(2 * half_period);
    end
  endtask

  function automatic void report();
    $display("%s: %0d bytes waiting to go, %0d received, %0d interface violations", NAME,
             to_fpga.size(), from_fpga.size(), violations);
  endfunction

endmodule

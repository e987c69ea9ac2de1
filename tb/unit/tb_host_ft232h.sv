// ============================================================================
// tb_host_ft232h.sv
// FT232H-class synchronous FIFO model, device side
// ============================================================================

`timescale 1ns/1ps

// Output delays and setup figures are those assumed for the bridge part in
// the Host and Fail Log chapter. The FPGA's pins reach the model through a
// board delay applied in the testbench.

module tb_host_ft232h #(
  parameter real T_CO    = 7.15,   // CLKOUT to RXF#, TXE# and read data
  parameter real T_SETUP = 8.0     // RD#, WR#, OE# and write data setup
) (
  input  logic       clkout,
  inout  wire  [7:0] d,
  input  logic [7:0] d_fpga,       // the FPGA's drive as seen at the part
  input  logic       rd_n,
  input  logic       wr_n,
  input  logic       oe_n,
  input  logic       siwu_n,
  output logic       rxf_n,
  output logic       txe_n
);

  // ==========================================================================
  // Host side state
  // ==========================================================================
  byte unsigned to_device [$];
  byte unsigned from_device [$];
  int unsigned  errors;
  int unsigned  siwu_pulses;
  int           transmit_room;     // bytes the host side takes, -1 is unlimited
  int unsigned  stall_percent;     // chance of a two-cycle TXE# stall
  bit           oe_was_low;
  realtime      last_control_change;
  realtime      last_edge;
  logic [7:0]   drive_value;
  logic         drive;

  initial begin
    errors        = 0;
    siwu_pulses   = 0;
    transmit_room = -1;
    stall_percent = 0;
    oe_was_low    = 0;
    rxf_n         = 1'b1;
    txe_n         = 1'b1;
    drive         = 1'b0;
    drive_value   = '0;
    last_control_change = 0;
    last_edge     = 0;
  end

  assign d = drive ? drive_value : 8'hzz;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("%t FT232H model: %s", $realtime, what);
  endtask

  task automatic flush();
    to_device.delete();
    from_device.delete();
  endtask

  realtime last_data_change = 0;

  always @(rd_n or wr_n or oe_n) last_control_change = $realtime;
  always @(d_fpga) last_data_change = $realtime;

  // ==========================================================================
  // Clock edge
  // ==========================================================================
  int stall_left = 0;

  always @(posedge clkout) begin
    bit read_now;
    bit write_now;
    last_edge = $realtime;
    if ($realtime - last_control_change < T_SETUP && last_control_change > 0)
      fail($sformatf("control setup %0.2f ns", $realtime - last_control_change));
    if (!wr_n && $realtime - last_data_change < T_SETUP)
      fail($sformatf("write data setup %0.2f ns", $realtime - last_data_change));

    read_now  = !rd_n && !rxf_n;
    write_now = !wr_n && !txe_n;

    if (!rd_n && !oe_was_low) fail("RD# low without OE# low one cycle before");
    if (!wr_n && !oe_n) fail("WR# low while OE# is low");
    if (!oe_n && drive && d !== drive_value) fail("data bus contention");

    if (read_now) void'(to_device.pop_front());
    if (write_now) begin
      from_device.push_back(d_fpga);
      if (transmit_room > 0) transmit_room--;
    end
    if (!siwu_n) siwu_pulses++;
    oe_was_low = !oe_n;

    if (stall_left > 0) stall_left--;
    else if (stall_percent != 0 && ($urandom % 100) < stall_percent) stall_left = 2 + ($urandom % 6);

    update_outputs(to_device.size() == 0, (transmit_room == 0) || (stall_left > 0),
                   to_device.size() > 0 ? to_device[0] : 8'h00, !oe_n);
  end

  always @(oe_n) begin
    if (oe_n) drive = 1'b0;
    else update_outputs(rxf_n, txe_n, to_device.size() > 0 ? to_device[0] : 8'h00, 1'b1);
  end

  task automatic update_outputs(input bit empty, input bit full, input logic [7:0] value, input bit enabled);
    fork
      begin
        #(T_CO);
        rxf_n       = empty;
        txe_n       = full;
        drive_value = value;
        drive       = enabled && !oe_n;
      end
    join_none
  endtask

endmodule

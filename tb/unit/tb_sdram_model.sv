// ============================================================================
// tb_sdram_model.sv
// 512 Mb x16 SDR SDRAM model with timing checks
// ============================================================================

`timescale 1ns/1ps

// Timing figures are those assumed for the part in the Host and Fail Log
// chapter, in ns. Violations are counted in errors and printed.

module tb_sdram_model #(
  parameter real T_AC        = 5.4,
  parameter real T_OH        = 2.7,
  parameter real T_HZ        = 5.4,
  parameter real T_IS        = 1.5,
  parameter real T_IH        = 0.8,
  parameter real T_RCD       = 20.0,
  parameter real T_RP        = 20.0,
  parameter real T_RAS       = 44.0,
  parameter real T_RC        = 66.0,
  parameter real T_RFC       = 66.0,
  parameter real T_WR        = 15.0,
  parameter real T_MRD       = 20.0,
  parameter real T_REFI      = 7812.5,
  parameter real T_POWER_UP  = 200000.0,
  parameter int  MIN_INIT_REFRESHES = 2
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [1:0]  dqm,
  input  logic [15:0] dq_in,
  output logic [15:0] dq_out,
  output logic        dq_drive
);

  // ==========================================================================
  // State
  // ==========================================================================
  int unsigned    errors;
  int unsigned    refreshes;
  int unsigned    accesses;
  logic [15:0]    memory_data [1 << 18];
  logic [24:0]    memory_tag  [1 << 18];
  bit             memory_used [1 << 18];
  logic [3:0]     bank_open;
  logic [12:0]    bank_row [4];
  realtime        last_activate [4];
  realtime        last_precharge [4];
  realtime        last_write_data [4];
  realtime        last_refresh;
  realtime        last_mode;
  realtime        last_edge;
  realtime        last_input_change;
  realtime        drive_end;
  realtime        power_up_time;
  bit             powered;
  bit             operating;
  bit             precharged_all;
  int             init_refreshes;
  int             write_beats_left;
  logic [1:0]     write_bank;
  logic [24:0]    write_address;
  int             read_queue_edges [$];
  logic [24:0]    read_queue_address [$];
  longint         edge_count;
  logic [24:0]    read_address;
  int             read_beat;

  initial begin
    errors         = 0;
    refreshes      = 0;
    accesses       = 0;
    bank_open      = '0;
    last_refresh   = 0;
    last_mode      = 0;
    last_edge      = 0;
    drive_end      = 0;
    powered        = 0;
    operating      = 0;
    precharged_all = 0;
    init_refreshes = 0;
    write_beats_left = 0;
    edge_count     = 0;
    dq_drive       = 1'b0;
    dq_out         = '0;
    for (int b = 0; b < 4; b++) begin
      last_activate[b]   = -1.0e9;
      last_precharge[b]  = -1.0e9;
      last_write_data[b] = -1.0e9;
      bank_row[b]        = '0;
    end
  end

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("%t SDRAM model: %s", $realtime, what);
  endtask

  // Sparse storage, open addressing with linear probing
  function automatic int slot_of(input logic [24:0] address);
    int slot;
    slot = int'((32'(address) * 32'd2654435761) >> 14);
    while (memory_used[slot] && memory_tag[slot] != address) slot = (slot + 1) % (1 << 18);
    return slot;
  endfunction

  task automatic store(input logic [24:0] address, input logic [15:0] value, input logic [1:0] mask);
    int slot;
    slot = slot_of(address);
    if (!memory_used[slot]) memory_data[slot] = 16'hDEAD;
    if (!mask[0]) memory_data[slot][7:0]  = value[7:0];
    if (!mask[1]) memory_data[slot][15:8] = value[15:8];
    memory_tag[slot]  = address;
    memory_used[slot] = 1'b1;
  endtask

  function automatic logic [15:0] fetch(input logic [24:0] address);
    int slot;
    slot = slot_of(address);
    return memory_used[slot] ? memory_data[slot] : 16'hDEAD;
  endfunction

  function automatic logic [24:0] address_of(input logic [1:0] bank, input logic [12:0] row,
                                             input logic [9:0] column);
    return {bank, row, column};
  endfunction

  // ==========================================================================
  // Input hold check
  // ==========================================================================
  always @(cs_n or ras_n or cas_n or we_n or ba or a or dqm) begin
    if (powered && ($realtime - last_edge) < T_IH && cke)
      fail($sformatf("command or address hold %0.2f ns", $realtime - last_edge));
    last_input_change = $realtime;
  end

  // ==========================================================================
  // Commands
  // ==========================================================================
  always @(posedge clk) begin
    logic [3:0] command;
    realtime    now;
    now       = $realtime;
    last_edge = now;
    edge_count++;
    command   = {cs_n, ras_n, cas_n, we_n};

    if (!powered && cke) begin
      powered       = 1;
      power_up_time = now;
    end

    if (powered && command[3] == 1'b0 && (now - last_input_change) < T_IS && last_input_change != 0)
      fail($sformatf("command setup %0.2f ns", now - last_input_change));

    // Write data of a running burst
    if (write_beats_left > 0) begin
      store(write_address, dq_in, dqm);
      last_write_data[write_bank] = now;
      write_address = {write_address[24:3], write_address[2:0] + 3'd1};
      write_beats_left--;
    end

    if (cke && command[3] == 1'b0) begin
      case (command[2:0])
        3'b111: ;  // NOP

        3'b011: begin  // ACTIVE
          if (!operating) fail("ACTIVE before initialization");
          if (bank_open[ba]) fail("ACTIVE to an open bank");
          if (now - last_precharge[ba] < T_RP) fail("tRP before ACTIVE");
          if (now - last_activate[ba] < T_RC) fail("tRC");
          if (now - last_refresh < T_RFC) fail("tRFC before ACTIVE");
          if (now - last_mode < T_MRD) fail("tMRD before ACTIVE");
          bank_open[ba]     = 1'b1;
          bank_row[ba]      = a;
          last_activate[ba] = now;
        end

        3'b101, 3'b100: begin  // READ, WRITE
          if (!bank_open[ba]) fail("READ or WRITE to a closed bank");
          if (now - last_activate[ba] < T_RCD) fail("tRCD");
          if (a[10]) fail("auto precharge not expected");
          accesses++;
          if (command[2:0] == 3'b100) begin
            if (drive_end > now - T_IS) fail("WRITE while the SDRAM still drives DQ");
            write_bank       = ba;
            write_address    = address_of(ba, bank_row[ba], a[9:0]);
            store(write_address, dq_in, dqm);
            last_write_data[ba] = now;
            write_address    = {write_address[24:3], write_address[2:0] + 3'd1};
            write_beats_left = 7;
          end else begin
            write_beats_left = 0;
            read_queue_edges.push_back(int'(edge_count) + 2);
            read_queue_address.push_back(address_of(ba, bank_row[ba], a[9:0]));
          end
        end

        3'b010: begin  // PRECHARGE
          for (int b = 0; b < 4; b++) begin
            if (a[10] || ba == 2'(b)) begin
              if (bank_open[b] && now - last_activate[b] < T_RAS) fail("tRAS");
              if (bank_open[b] && now - last_write_data[b] < T_WR) fail("tWR");
              bank_open[b]      = 1'b0;
              last_precharge[b] = now;
            end
          end
          if (a[10]) begin
            if (operating) begin
              for (int i = 0; i < (1 << 18); i++) memory_used[i] = 1'b0;
              operating = 0;
            end
            if (now - power_up_time < T_POWER_UP) fail("PRECHARGE ALL before the power-up wait");
            precharged_all = 1;
            init_refreshes = 0;
          end
        end

        3'b001: begin  // AUTO REFRESH
          if (bank_open != '0) fail("REFRESH with an open bank");
          for (int b = 0; b < 4; b++) if (now - last_precharge[b] < T_RP) fail("tRP before REFRESH");
          if (now - last_refresh < T_RFC) fail("tRFC between refreshes");
          if (operating && last_refresh > 0 && now - last_refresh > T_REFI)
            fail($sformatf("refresh interval %0.1f ns", now - last_refresh));
          if (!operating) init_refreshes++;
          last_refresh = now;
          refreshes++;
        end

        3'b000: begin  // LOAD MODE REGISTER
          if (bank_open != '0) fail("MODE with an open bank");
          if (!precharged_all || init_refreshes < MIN_INIT_REFRESHES) fail("MODE before the init sequence");
          if (now - last_refresh < T_RFC) fail("tRFC before MODE");
          if (a != 13'h0033 || ba != 2'b00) fail($sformatf("mode word %h", a));
          last_mode = now;
          operating = 1;
        end

        default: fail("unexpected command");
      endcase
    end else if (!powered || !cke) begin
      if (command[3] == 1'b0 && command[2:0] != 3'b111) fail("command without CKE");
    end

    // Read data, CAS latency 3: beat k is valid at edge READ + 3 + k
    if (read_queue_edges.size() > 0 && int'(edge_count) >= read_queue_edges[0]) begin
      read_address = read_queue_address[0];
      read_beat    = int'(edge_count) - read_queue_edges[0];
      drive_beat(fetch(read_address));
      read_queue_address[0] = {read_address[24:3], read_address[2:0] + 3'd1};
      if (read_beat == 7) begin
        void'(read_queue_edges.pop_front());
        void'(read_queue_address.pop_front());
        if (read_queue_edges.size() == 0 || read_queue_edges[0] > int'(edge_count) + 1) begin
          drive_end = now + 10.0 + T_HZ;
          release_bus(drive_end);
        end
      end
    end
  end

  // Old data stay for tOH after the edge, new data are valid tAC after it
  task automatic drive_beat(input logic [15:0] value);
    fork
      begin
        #(T_OH);
        dq_out   = 16'hxxxx;
        dq_drive = 1'b1;
        #(T_AC - T_OH);
        dq_out   = value;
      end
    join_none
  endtask

  task automatic release_bus(input realtime end_time);
    fork
      begin
        #(10.0 + T_OH);
        if (drive_end == end_time) dq_drive = 1'b0;
      end
    join_none
  endtask

endmodule

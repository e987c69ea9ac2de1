// ============================================================================
// sdr_sdram_model.sv
// 512 Mb x16 SDR SDRAM model with timing checks
// ============================================================================

`timescale 1ps/1ps

module sdr_sdram_model #(
  parameter string NAME = "sdram"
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
  inout  wire  [15:0] dq
);

  // --------------------------------------------------------------------------
  // Part figures, in ps
  // --------------------------------------------------------------------------
  int  t_rcd         = 15000;
  int  t_rp          = 15000;
  int  t_ras         = 42000;
  int  t_rc          = 60000;
  int  t_rrd         = 12000;
  int  t_wr          = 15000;
  int  t_rfc         = 66000;
  int  t_mrd_cycles  = 2;
  int  t_ac          = 5400;       // CL 3 output valid after the clock
  int  t_oh          = 2700;       // output hold after the next clock
  real t_refi        = 7812500.0;  // 8192 refreshes in 64 ms
  int  refresh_debt_limit = 8;
  longint init_wait  = 100_000_000;
  bit  verbose       = 1'b1;

  localparam int CAS_LATENCY = 3;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  typedef enum int {CMD_INHIBIT, CMD_NOP, CMD_ACT, CMD_READ, CMD_WRITE, CMD_BST, CMD_PRE,
                    CMD_REF, CMD_MRS} sdr_cmd_t;

  typedef struct {
    logic        open;
    logic [12:0] row;
    realtime     act;
    realtime     pre;
    realtime     write_end;
    logic        auto_pre;
  } sdr_bank_t;

  sdr_bank_t   banks [4];
  logic [15:0] memory [bit [24:0]];
  realtime     last_act;
  realtime     refresh_busy;
  realtime     first_clock;
  realtime     last_refresh;
  real         refresh_debt;
  longint      cycle;
  longint      mrs_cycle;
  int          init_precharge;
  int          init_refreshes;
  logic        mode_set;
  logic [12:0] mode;
  int          violations;
  int          rule_count [string];
  int          reads;
  int          writes;
  int          refreshes;

  // burst in progress
  logic        burst_write;
  int          burst_left;
  logic [1:0]  burst_bank;
  logic [9:0]  burst_col;

  // read data pipeline, entry i leaves i cycles from now
  logic [15:0] read_pipe  [CAS_LATENCY + 1];
  logic        read_valid [CAS_LATENCY + 1];
  logic [1:0]  mask_pipe  [3];

  logic [15:0] dq_out;
  logic        dq_drive;
  assign dq = dq_drive ? dq_out : 'z;

  initial begin
    foreach (banks[b]) begin
      banks[b].open      = 1'b0;
      banks[b].row       = '0;
      banks[b].act       = -1.0e12;
      banks[b].pre       = -1.0e12;
      banks[b].write_end = -1.0e12;
      banks[b].auto_pre  = 1'b0;
    end
    foreach (read_valid[i]) begin
      read_valid[i] = 1'b0;
      read_pipe[i]  = '0;
    end
    foreach (mask_pipe[i]) mask_pipe[i] = '0;
    last_act       = -1.0e12;
    refresh_busy   = -1.0e12;
    first_clock    = -1.0;
    last_refresh   = 0.0;
    refresh_debt   = 0.0;
    cycle          = 0;
    mrs_cycle      = -100;
    init_precharge = 0;
    init_refreshes = 0;
    mode_set       = 1'b0;
    mode           = '0;
    violations     = 0;
    reads          = 0;
    writes         = 0;
    refreshes      = 0;
    burst_left     = 0;
    burst_write    = 1'b0;
    burst_bank     = '0;
    burst_col      = '0;
    dq_out         = '0;
    dq_drive       = 1'b0;
  end

  function automatic void flag(input string rule, input string detail);
    violations++;
    if (rule_count.exists(rule)) rule_count[rule]++;
    else                         rule_count[rule] = 1;
    if (verbose) $display("%t %s: violation %s, %s", $time, NAME, rule, detail);
  endfunction

  function automatic void need(input string rule, input realtime since, input int spacing);
    if ($realtime - since < spacing)
      flag(rule, $sformatf("%0.1f ns after, %0.1f ns needed", ($realtime - since) / 1000.0,
                           spacing / 1000.0));
  endfunction

  function automatic int burst_length();
    case (mode[2:0])
      3'd0:    return 1;
      3'd1:    return 2;
      3'd2:    return 4;
      3'd3:    return 8;
      3'd7:    return 1024;
      default: return 1;
    endcase
  endfunction

  function automatic bit [24:0] key_of(input logic [1:0] bank, input logic [12:0] row,
                                       input logic [9:0] col);
    return {bank, row, col};
  endfunction

  function automatic logic [15:0] peek(input logic [1:0] bank, input logic [12:0] row,
                                       input logic [9:0] col);
    bit [24:0] key = key_of(bank, row, col);
    if (memory.exists(key)) return memory[key];
    return 16'h0000;
  endfunction

  function automatic sdr_cmd_t decode();
    if (cs_n) return CMD_INHIBIT;
    case ({ras_n, cas_n, we_n})
      3'b111:  return CMD_NOP;
      3'b011:  return CMD_ACT;
      3'b101:  return CMD_READ;
      3'b100:  return CMD_WRITE;
      3'b110:  return CMD_BST;
      3'b010:  return CMD_PRE;
      3'b001:  return CMD_REF;
      default: return CMD_MRS;
    endcase
  endfunction

  function automatic void close_bank(input int b);
    if (banks[b].open) begin
      need("tRAS", banks[b].act, t_ras);
      need("tWR", banks[b].write_end, t_wr);
    end
    banks[b].open = 1'b0;
    banks[b].pre  = $realtime;
  endfunction

  // Auto precharge starts when the burst ends, so its tRP counts from there.
  function automatic void end_burst();
    if (burst_left > 0 && banks[burst_bank].auto_pre) begin
      banks[burst_bank].open     = 1'b0;
      banks[burst_bank].pre      = $realtime + (burst_write ? t_wr : 0);
      banks[burst_bank].auto_pre = 1'b0;
    end
    burst_left = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Command and data at each clock
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    automatic sdr_cmd_t command = decode();
    automatic int       b       = int'(ba);
    automatic logic     initialised = mode_set && init_refreshes >= 2 && init_precharge > 0;

    cycle++;
    if (first_clock < 0.0) first_clock = $realtime;
    if (cke !== 1'b1 && first_clock >= 0.0 && initialised) flag("CKE", "clock enable low");

    // read pipeline
    for (int i = 0; i < CAS_LATENCY; i++) begin
      read_pipe[i]  = read_pipe[i+1];
      read_valid[i] = read_valid[i+1];
    end
    read_valid[CAS_LATENCY] = 1'b0;
    mask_pipe[0] = mask_pipe[1];
    mask_pipe[1] = dqm;

    // burst data at this edge
    if (burst_left > 0 && !(command == CMD_READ || command == CMD_WRITE)) begin
      if (burst_write) begin
        automatic bit [24:0]   key = key_of(burst_bank, banks[burst_bank].row, burst_col);
        automatic logic [15:0] old = peek(burst_bank, banks[burst_bank].row, burst_col);
        if (!dqm[0]) old[7:0]  = dq[7:0];
        if (!dqm[1]) old[15:8] = dq[15:8];
        memory[key] = old;
        banks[burst_bank].write_end = $realtime;
      end else begin
        read_pipe[CAS_LATENCY - 1]  = peek(burst_bank, banks[burst_bank].row, burst_col);
        read_valid[CAS_LATENCY - 1] = 1'b1;
      end
      burst_col = burst_col + 1'b1;
      burst_left--;
      if (burst_left == 0) begin
        burst_left = 1;
        end_burst();
      end
    end

    if (command != CMD_INHIBIT && command != CMD_NOP) begin
      if (first_clock >= 0.0 && $realtime - first_clock < init_wait)
        flag("init wait", $sformatf("command %s during power-up wait", command.name()));
      if ($realtime < refresh_busy) flag("tRFC", command.name());
      if (cycle - mrs_cycle < t_mrd_cycles) flag("tMRD", command.name());
    end

    case (command)
      CMD_ACT: begin
        if (!initialised) flag("init", "ACT before initialization");
        if (banks[b].open) flag("ACT to open bank", $sformatf("bank %0d", b));
        need("tRP", banks[b].pre, t_rp);
        need("tRC", banks[b].act, t_rc);
        need("tRRD", last_act, t_rrd);
        banks[b].open = 1'b1;
        banks[b].row  = a;
        banks[b].act  = $realtime;
        last_act      = $realtime;
      end

      CMD_READ, CMD_WRITE: begin
        if (!banks[b].open) flag("access to closed bank", $sformatf("bank %0d", b));
        need("tRCD", banks[b].act, t_rcd);
        end_burst();
        burst_write = (command == CMD_WRITE);
        burst_bank  = ba;
        burst_col   = a[9:0];
        burst_left  = (burst_write && mode[9]) ? 1 : burst_length();
        banks[b].auto_pre = a[10];
        if (burst_write) writes++;
        else             reads++;

        // first beat at the command edge
        if (burst_write) begin
          automatic bit [24:0]   key = key_of(ba, banks[b].row, a[9:0]);
          automatic logic [15:0] old = peek(ba, banks[b].row, a[9:0]);
          if (!dqm[0]) old[7:0]  = dq[7:0];
          if (!dqm[1]) old[15:8] = dq[15:8];
          memory[key] = old;
          banks[b].write_end = $realtime;
        end else begin
          read_pipe[CAS_LATENCY - 1]  = peek(ba, banks[b].row, a[9:0]);
          read_valid[CAS_LATENCY - 1] = 1'b1;
        end
        burst_col = burst_col + 1'b1;
        burst_left--;
        if (burst_left == 0) begin
          burst_left = 1;
          end_burst();
        end
      end

      CMD_BST: end_burst();

      CMD_PRE: begin
        if (burst_left > 0 && (a[10] || burst_bank == ba)) end_burst();
        if (a[10]) begin
          foreach (banks[i]) close_bank(i);
          if (!initialised) init_precharge++;
        end else close_bank(b);
      end

      CMD_REF: begin
        foreach (banks[i]) begin
          if (banks[i].open) flag("REF with open bank", $sformatf("bank %0d", i));
          need("tRP", banks[i].pre, t_rp);
        end
        refresh_busy = $realtime + t_rfc;
        refreshes++;
        if (!initialised) init_refreshes++;
        refresh_debt -= 1.0;
        if (refresh_debt < -refresh_debt_limit) refresh_debt = -refresh_debt_limit;
      end

      CMD_MRS: begin
        foreach (banks[i]) if (banks[i].open) flag("MRS with open bank", $sformatf("bank %0d", i));
        if (a[6:4] != 3'd3) flag("CAS latency", $sformatf("mode %h", a));
        mode      = a;
        mode_set  = 1'b1;
        mrs_cycle = cycle;
      end

      default: ;
    endcase

    // refresh debt, counted once the part is initialised
    if (initialised) begin
      if (last_refresh == 0.0) last_refresh = $realtime;
      refresh_debt += ($realtime - last_refresh) / t_refi;
      last_refresh  = $realtime;
      if (refresh_debt > refresh_debt_limit) begin
        flag("tREFI", $sformatf("%0.1f refreshes behind", refresh_debt));
        refresh_debt = 0.0;
      end
    end

    // data out, valid t_ac after this edge until t_oh after the next
    fork
      begin
        automatic logic [15:0] value = read_pipe[0];
        automatic logic        valid = read_valid[0] && mask_pipe[0] == 2'b00;
        #(t_oh);
        dq_drive = 1'b0;
        #(t_ac - t_oh);
        dq_out   = value;
        dq_drive = valid;
      end
    join_none
  end

  function automatic void report();
    $display("%s: %0d violations, %0d reads, %0d writes, %0d refreshes", NAME, violations, reads,
             writes, refreshes);
    foreach (rule_count[rule]) $display("%s:   %-20s %0d", NAME, rule, rule_count[rule]);
  endfunction

endmodule

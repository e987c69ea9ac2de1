// ============================================================================
// tb_issue_timing.sv
// Timing checker rules, violating and legal cases
// ============================================================================

module tb_issue_timing;

  import gte_pkg::*;
  import issue_pkg::*;

  // --------------------------------------------------------------------------
  // Clock, reset and window
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  timing_t    timing;
  logic [4:0] tck_per_slot;
  logic       refresh_enable;
  logic [1:0] slot_n;
  logic       clear;
  logic       place_valid;
  op_t        place_op;
  logic [3:0] place_bank;
  logic [5:0] place_time;
  logic [15:0] open_banks;
  logic [3:0] watch_bank [2];
  logic [3:0] earliest_bank [2];
  logic       earliest_fresh;
  remain_t    earliest_act [2];
  remain_t    earliest_rd [2];
  remain_t    earliest_wr [2];
  remain_t    earliest_pre [2];
  remain_t    earliest_refpb [2];
  remain_t    earliest_prea, earliest_refab, earliest_mrs;
  logic       refresh_due;

  timing_checker dut (.*);

  int      cycle_index;
  longint  now;          // tCK at the start of this cycle's window
  int      errors;
  int      checks;

  // Window pattern of the slot timer, 25 slots in 18 cycles
  function automatic logic [1:0] slots_in(input int index);
    case (index)
      0, 2, 5, 7, 10, 12, 15: return 2'd2;
      default:                return 2'd1;
    endcase
  endfunction

  assign slot_n = slots_in(cycle_index);

  always @(posedge clk) begin
    now         <= now + longint'(slot_n) * longint'(tck_per_slot);
    cycle_index <= (cycle_index == 17) ? 0 : cycle_index + 1;
  end

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------
  // Places one command at a tCK offset inside the current window and returns
  // its absolute time.
  task automatic place(input op_t op, input int bank, input int offset, output longint at);
    @(negedge clk);
    place_valid = 1'b1;
    place_op    = op;
    place_bank  = 4'(bank);
    place_time  = 6'(offset);
    at = now + longint'(offset);
    @(negedge clk);
    place_valid = 1'b0;
  endtask

  // Places a command at an absolute tCK time
  task automatic place_at(input op_t op, input int bank, input longint due, output longint at);
    @(negedge clk);
    while (due - now >= longint'(slot_n) * longint'(tck_per_slot))
      @(negedge clk);
    place_valid = 1'b1;
    place_op    = op;
    place_bank  = 4'(bank);
    place_time  = 6'(due - now);
    at = due;
    @(negedge clk);
    place_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  function automatic remain_t earliest_of(input op_t op, input int port);
    case (op)
      OP_ACT:   return earliest_act[port];
      OP_RD:    return earliest_rd[port];
      OP_WR:    return earliest_wr[port];
      OP_PRE:   return earliest_pre[port];
      OP_REFPB: return earliest_refpb[port];
      OP_PREA:  return earliest_prea;
      OP_REFAB: return earliest_refab;
      default:  return earliest_mrs;
    endcase
  endfunction

  // The command is illegal one tCK before the rule's time and legal at it
  task automatic expect_at(input string rule, input op_t op, input int bank, input longint due);
    longint relative;
    remain_t got;
    watch_bank[0] = 4'(bank);
    watch_bank[1] = 4'(bank);
    idle(2);
    @(negedge clk);
    relative = (due > now) ? due - now : 0;
    got = earliest_of(op, 0);
    checks++;
    if (!earliest_fresh || earliest_bank[0] != 4'(bank)) begin
      $display("TEST FAILED: %s: result not fresh for bank %0d", rule, bank);
      errors++;
    end else if (relative == 0 || longint'(got) != relative) begin
      $display("TEST FAILED: %s: %s bank %0d earliest %0d, expected %0d (now %0d)",
               rule, op.name(), bank, got, relative, now);
      errors++;
    end
  endtask

  task automatic pair(input string rule, input op_t first, input int first_bank, input int offset,
                      input op_t second, input int second_bank, input int span);
    longint at;
    fresh_start();
    place(first, first_bank, offset, at);
    expect_at(rule, second, second_bank, at + longint'(span));
  endtask

  task automatic fresh_start();
    @(negedge clk);
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    idle(3);
    @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Rules
  // --------------------------------------------------------------------------
  initial begin
    longint t0, t1, t2, t3, t4;

    timing = '{write_latency: 10'd13, trcd_rd: 10'd38, trcd_wr: 10'd27, trp: 10'd23,
               tras: 10'd44, trc: 10'd71, trrd_l: 10'd17, trrd_s: 10'd11, tfaw: 10'd90,
               tccd_l: 10'd14, tccd_s: 10'd10, twtr_l: 10'd21, twtr_s: 10'd12,
               trtw: 10'd19, trtp: 10'd16, twr: 10'd25, trfc_ab: 10'd140, trfc_pb: 10'd80,
               tmrd: 10'd29, trefi: 16'd600};
    tck_per_slot   = 5'd2;
    refresh_enable = 1'b0;
    clear          = 1'b0;
    place_valid    = 1'b0;
    place_op       = OP_NOP;
    place_bank     = '0;
    place_time     = '0;
    open_banks     = 16'hFFFF;
    watch_bank[0]  = '0;
    watch_bank[1]  = '0;
    cycle_index    = 0;
    now            = 0;
    errors         = 0;
    checks         = 0;

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    idle(3);

    // Same bank
    pair("tRCD read",  OP_ACT, 5, 1, OP_RD,  5, 38);
    pair("tRCD write", OP_ACT, 5, 1, OP_WR,  5, 27);
    pair("tRAS and tRC less tRP", OP_ACT, 5, 1, OP_PRE, 5, 48);
    pair("tRC",        OP_ACT, 5, 1, OP_ACT, 5, 71);

    fresh_start();
    place(OP_ACT, 6, 0, t0);
    idle(30);
    place(OP_PRE, 6, 1, t1);
    expect_at("tRP", OP_ACT, 6, t1 + 23);

    // Bank groups
    pair("tRRD_L", OP_ACT, 0, 0, OP_ACT, 1, 17);
    pair("tRRD_S", OP_ACT, 0, 0, OP_ACT, 4, 11);

    fresh_start();
    place(OP_ACT, 0, 0, t0);
    idle(6);
    place(OP_ACT, 4, 0, t1);
    idle(6);
    place(OP_ACT, 8, 0, t2);
    idle(6);
    place(OP_ACT, 12, 0, t3);
    expect_at("tFAW", OP_ACT, 13, t0 + 90);

    // Column commands
    pair("tCCD_L",        OP_RD, 2, 1, OP_RD, 3, 14);
    pair("tCCD_S",        OP_RD, 2, 1, OP_RD, 6, 10);
    pair("read to write", OP_RD, 2, 1, OP_WR, 9, 19);
    pair("tWTR_L",        OP_WR, 2, 0, OP_RD, 3, 13 + 4 + 21);
    pair("tWTR_S",        OP_WR, 2, 0, OP_RD, 6, 13 + 4 + 12);
    pair("write tCCD_L",  OP_WR, 2, 0, OP_WR, 1, 14);
    pair("write tCCD_S",  OP_WR, 2, 0, OP_WR, 5, 10);

    fresh_start();
    place(OP_ACT, 7, 0, t0);
    idle(40);
    place(OP_RD, 7, 0, t1);
    expect_at("tRTP", OP_PRE, 7, t1 + 16);

    fresh_start();
    place(OP_ACT, 7, 0, t0);
    idle(40);
    place(OP_WR, 7, 0, t1);
    expect_at("tWR", OP_PRE, 7, t1 + 13 + 4 + 25);

    fresh_start();
    place(OP_ACT, 7, 0, t0);
    idle(40);
    place(OP_WR, 7, 0, t1);
    expect_at("PREA after a write", OP_PREA, 0, t1 + 13 + 4 + 25);

    // Refresh and mode registers
    pair("tRFCab on ACT",   OP_REFAB, 0, 0, OP_ACT,   9, 140);
    pair("tRFCab on REFab", OP_REFAB, 0, 0, OP_REFAB, 0, 140);
    pair("tRFCpb",          OP_REFPB, 11, 1, OP_ACT,  11, 80);
    pair("tMRD on ACT",     OP_MRS,   0, 0, OP_ACT,   3, 29);
    pair("tMRD on RD",      OP_MRS,   0, 0, OP_RD,    3, 29);

    // tRC is longer than tRAS plus tRP here, so the PRE is held for tRC - tRP
    // and the ACT after it still keeps tRC.
    fresh_start();
    place(OP_ACT, 4, 0, t0);
    place_at(OP_PRE, 4, t0 + 48, t1);
    expect_at("tRC after the earliest PRE", OP_ACT, 4, t0 + 71);

    // Coarse slots, offsets up to 15
    tck_per_slot = 5'd16;
    pair("tRFCab at 16 tCK a slot", OP_REFAB, 0, 15, OP_ACT, 1, 140);
    tck_per_slot = 5'd2;

    // Refresh interval
    fresh_start();
    refresh_enable = 1'b1;
    idle(2);
    if (refresh_due) begin
      $display("TEST FAILED: refresh due at once");
      errors++;
    end
    t4 = now;
    while (!refresh_due && now - t4 < 2000)
      @(posedge clk);
    #1;
    checks++;
    if (!refresh_due || now - t4 < 600 - 8 || now - t4 > 600 + 8) begin
      $display("TEST FAILED: tREFI: refresh due after %0d tCK, expected 600", now - t4);
      errors++;
    end
    @(negedge clk);
    place(OP_REFAB, 0, 0, t0);
    idle(1);
    #1;
    checks++;
    if (refresh_due) begin
      $display("TEST FAILED: refresh still due after REFab");
      errors++;
    end
    @(negedge clk);

    if (errors == 0) begin
      $display("%0d rule checks", checks);
      $display("TEST PASSED");
    end else begin
      $display("TEST FAILED: %0d of %0d checks", errors, checks);
    end
    $finish;
  end

endmodule

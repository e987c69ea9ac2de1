// ============================================================================
// sdram_ctrl.sv
// SDR SDRAM controller, 64-byte record accesses
// ============================================================================

module sdram_ctrl #(
  parameter int INIT_WAIT_CYCLES = 20000,    // 200 us at 100 MHz
  parameter int INIT_REFRESHES   = 8,
  parameter int REFRESH_INTERVAL = 740,      // below 781 so a running access fits
  parameter int T_RCD            = 2,
  parameter int T_RP             = 2,
  parameter int T_RFC            = 7,
  parameter int T_WR             = 2,
  parameter int T_MRD            = 2,
  parameter int CAS_LATENCY      = 3,
  parameter int READ_DELAY       = CAS_LATENCY + 2
) (
  input  logic        clk_sdr,
  input  logic        rst_sdr_n,
  output logic        ready,

  // Record port
  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [19:0] cmd_record,
  output logic        cmd_ready,
  output logic [4:0]  write_beat_index,
  input  logic [15:0] write_beat,
  output logic        write_done,
  output logic        read_valid,
  output logic [15:0] read_beat,

  // SDRAM pins
  output logic        sdr_clk,
  output logic        sdr_cke,
  output logic        sdr_cs_n,
  output logic        sdr_ras_n,
  output logic        sdr_cas_n,
  output logic        sdr_we_n,
  output logic [1:0]  sdr_ba,
  output logic [12:0] sdr_a,
  output logic [1:0]  sdr_dqm,
  inout  wire  [15:0] sdr_dq
);

  // ==========================================================================
  // Commands {cs_n, ras_n, cas_n, we_n}
  // ==========================================================================
  localparam logic [3:0] SDR_INHIBIT   = 4'b1111;
  localparam logic [3:0] SDR_NOP       = 4'b0111;
  localparam logic [3:0] SDR_ACTIVE    = 4'b0011;
  localparam logic [3:0] SDR_READ      = 4'b0101;
  localparam logic [3:0] SDR_WRITE     = 4'b0100;
  localparam logic [3:0] SDR_PRECHARGE = 4'b0010;
  localparam logic [3:0] SDR_REFRESH   = 4'b0001;
  localparam logic [3:0] SDR_MODE      = 4'b0000;

  // Burst length 8, sequential, CAS latency 3, programmed write bursts
  localparam logic [12:0] MODE_WORD = 13'h0033;

  localparam int FIRST_BEAT = T_RCD;
  localparam int LAST_BEAT  = T_RCD + 31;
  localparam int PRE_STEP   = T_RCD + 32 + T_WR - 1;
  localparam int LAST_STEP  = PRE_STEP + T_RP - 1;

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  typedef enum logic [2:0] {
    PHASE_POWER_UP,
    PHASE_PRECHARGE_ALL,
    PHASE_INIT_REFRESH,
    PHASE_MODE_WAIT,
    PHASE_IDLE,
    PHASE_ACCESS,
    PHASE_REFRESH
  } phase_t;

  phase_t      phase;
  logic [14:0] count;
  logic [3:0]  refreshes_left;
  logic [5:0]  step;
  logic        access_write;
  logic [19:0] access_record;
  logic [9:0]  refresh_timer;
  logic        refresh_due;
  logic        accept;
  logic        column_step;
  logic [1:0]  column_burst;
  logic        beat_step;

  logic [3:0]  command_next;
  logic [1:0]  ba_next;
  logic [12:0] a_next;
  logic [1:0]  dqm_next;
  logic        release_next;

  assign refresh_due = refresh_timer == '0;
  assign cmd_ready   = !refresh_due
                       && ((phase == PHASE_IDLE) || (phase == PHASE_ACCESS && step == 6'(LAST_STEP)));
  assign accept      = cmd_valid && cmd_ready;

  always_comb begin
    column_step  = 1'b0;
    column_burst = '0;
    for (int j = 0; j < 4; j++) begin
      if (step == 6'(T_RCD + 8*j)) begin
        column_step  = 1'b1;
        column_burst = 2'(j);
      end
    end
  end

  assign beat_step        = (step >= 6'(FIRST_BEAT)) && (step <= 6'(LAST_BEAT));
  assign write_beat_index = 5'(step - 6'(FIRST_BEAT));
  assign write_done       = (phase == PHASE_ACCESS) && access_write && (step == 6'(LAST_BEAT));

  // Command decode
  always_comb begin
    command_next = SDR_NOP;
    ba_next      = '0;
    a_next       = '0;
    dqm_next     = 2'b00;
    release_next = 1'b1;
    case (phase)
      PHASE_POWER_UP: begin
        dqm_next     = 2'b11;
        command_next = SDR_INHIBIT;
      end
      PHASE_PRECHARGE_ALL: begin
        dqm_next     = 2'b11;
        command_next = SDR_PRECHARGE;
        a_next[10]   = 1'b1;
      end
      PHASE_INIT_REFRESH: begin
        dqm_next = 2'b11;
        if (count == '0) begin
          if (refreshes_left != '0) begin
            command_next = SDR_REFRESH;
          end else begin
            command_next = SDR_MODE;
            a_next       = MODE_WORD;
          end
        end
      end
      PHASE_MODE_WAIT:
        dqm_next = 2'b11;
      PHASE_IDLE:
        if (refresh_due) command_next = SDR_REFRESH;
      PHASE_ACCESS: begin
        ba_next = access_record[1:0];
        if (step == '0) begin
          command_next = SDR_ACTIVE;
          a_next       = access_record[19:7];
        end else if (column_step) begin
          command_next = access_write ? SDR_WRITE : SDR_READ;
          a_next       = {3'b000, access_record[6:2], column_burst, 3'b000};
        end else if (step == 6'(PRE_STEP)) begin
          command_next = SDR_PRECHARGE;
        end
        if (access_write && beat_step) release_next = 1'b0;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk_sdr or negedge rst_sdr_n) begin
    if (!rst_sdr_n) begin
      phase          <= PHASE_POWER_UP;
      count          <= 15'(INIT_WAIT_CYCLES - 1);
      refreshes_left <= '0;
      step           <= '0;
      access_write   <= 1'b0;
      access_record  <= '0;
      refresh_timer  <= 10'(REFRESH_INTERVAL - 1);
      ready          <= 1'b0;
    end else begin
      if (phase == PHASE_IDLE || phase == PHASE_ACCESS || phase == PHASE_REFRESH) begin
        if (command_next == SDR_REFRESH)     refresh_timer <= 10'(REFRESH_INTERVAL - 1);
        else if (refresh_timer != '0)        refresh_timer <= refresh_timer - 10'd1;
      end

      if (accept) begin
        access_write  <= cmd_write;
        access_record <= cmd_record;
      end

      case (phase)

        // Power-up wait, then precharge all
        PHASE_POWER_UP:
          if (count == '0) phase <= PHASE_PRECHARGE_ALL;
          else             count <= count - 15'd1;

        PHASE_PRECHARGE_ALL: begin
          phase          <= PHASE_INIT_REFRESH;
          count          <= 15'(T_RP - 1);
          refreshes_left <= 4'(INIT_REFRESHES);
        end

        // Initial refreshes, then the mode register
        PHASE_INIT_REFRESH:
          if (count != '0) begin
            count <= count - 15'd1;
          end else if (refreshes_left != '0) begin
            refreshes_left <= refreshes_left - 4'd1;
            count          <= 15'(T_RFC - 1);
          end else begin
            phase <= PHASE_MODE_WAIT;
            count <= 15'(T_MRD - 1);
          end

        PHASE_MODE_WAIT:
          if (count == '0) begin
            phase <= PHASE_IDLE;
            ready <= 1'b1;
          end else begin
            count <= count - 15'd1;
          end

        PHASE_IDLE:
          if (refresh_due) begin
            phase <= PHASE_REFRESH;
            count <= 15'(T_RFC - 1);
          end else if (accept) begin
            phase <= PHASE_ACCESS;
            step  <= '0;
          end

        PHASE_ACCESS:
          if (step == 6'(LAST_STEP)) begin
            step <= '0;
            if (!accept) phase <= PHASE_IDLE;
          end else begin
            step <= step + 6'd1;
          end

        PHASE_REFRESH:
          if (count == '0) phase <= PHASE_IDLE;
          else             count <= count - 15'd1;

        default:
          phase <= PHASE_IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Read capture
  // ==========================================================================
  // Read data reach the input registers READ_DELAY cycles after the cycle
  // that decided the READ: one cycle to the pins, CAS latency, and the
  // round trip of the inverted output clock, which lands on the next edge.
  logic [READ_DELAY-1:0] read_shift;
  logic [2:0]            read_beats_left;
  logic [15:0]           dq_in_q;

  assign read_valid = read_shift[READ_DELAY-1] || (read_beats_left != '0);
  assign read_beat  = dq_in_q;

  always_ff @(posedge clk_sdr or negedge rst_sdr_n) begin
    if (!rst_sdr_n) begin
      read_shift      <= '0;
      read_beats_left <= '0;
    end else begin
      read_shift <= {read_shift[READ_DELAY-2:0], (command_next == SDR_READ)};
      if (read_shift[READ_DELAY-1]) read_beats_left <= 3'd7;
      else if (read_beats_left != '0) read_beats_left <= read_beats_left - 3'd1;
    end
  end

  // ==========================================================================
  // Pad registers
  // ==========================================================================
  // All pins leave and enter through I/O-cell flip-flops without reset. The
  // command pins take deselect while the domain is in reset, through their
  // data input so that they change on clock edges only. The clock leaves
  // inverted through an ODDR, so the SDRAM samples in the middle of the
  // controller's cycle.
  logic [15:0] dq_out_pad;
  logic [15:0] dq_release_pad;

  ODDRX1F clock_pad (.SCLK(clk_sdr), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sdr_clk));

  OFS1P3DX cke_pad   (.SCLK(clk_sdr), .SP(1'b1), .CD(1'b0), .D(1'b1),            .Q(sdr_cke));
  OFS1P3BX cs_pad    (.SCLK(clk_sdr), .SP(1'b1), .PD(1'b0), .D(command_next[3] | !rst_sdr_n), .Q(sdr_cs_n));
  OFS1P3BX ras_pad   (.SCLK(clk_sdr), .SP(1'b1), .PD(1'b0), .D(command_next[2] | !rst_sdr_n), .Q(sdr_ras_n));
  OFS1P3BX cas_pad   (.SCLK(clk_sdr), .SP(1'b1), .PD(1'b0), .D(command_next[1] | !rst_sdr_n), .Q(sdr_cas_n));
  OFS1P3BX we_pad    (.SCLK(clk_sdr), .SP(1'b1), .PD(1'b0), .D(command_next[0] | !rst_sdr_n), .Q(sdr_we_n));

  for (genvar i = 0; i < 2; i++) begin : g_bank_pad
    OFS1P3DX ba_pad  (.SCLK(clk_sdr), .SP(1'b1), .CD(1'b0), .D(ba_next[i]),  .Q(sdr_ba[i]));
    OFS1P3BX dqm_pad (.SCLK(clk_sdr), .SP(1'b1), .PD(1'b0), .D(dqm_next[i]), .Q(sdr_dqm[i]));
  end

  for (genvar i = 0; i < 13; i++) begin : g_address_pad
    OFS1P3DX a_pad (.SCLK(clk_sdr), .SP(1'b1), .CD(1'b0), .D(a_next[i]), .Q(sdr_a[i]));
  end

  // The pad buffer is instantiated so that the release flop drives its
  // tristate input directly and packs into the I/O register.
  logic [15:0] dq_in_pad;

  for (genvar i = 0; i < 16; i++) begin : g_data_pad
    OFS1P3DX data_out     (.SCLK(clk_sdr), .SP(1'b1), .CD(1'b0), .D(write_beat[i]), .Q(dq_out_pad[i]));
    OFS1P3BX data_release (.SCLK(clk_sdr), .SP(1'b1), .PD(1'b0), .D(release_next),  .Q(dq_release_pad[i]));
    IFS1P3DX data_in      (.SCLK(clk_sdr), .SP(1'b1), .CD(1'b0), .D(dq_in_pad[i]),   .Q(dq_in_q[i]));
    BB       data_buffer  (.I(dq_out_pad[i]), .T(dq_release_pad[i]), .O(dq_in_pad[i]), .B(sdr_dq[i]));
  end

endmodule

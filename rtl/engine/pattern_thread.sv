// ============================================================================
// pattern_thread.sv
// Pattern thread, microcode burst and data source
// ============================================================================

module pattern_thread
  import gte_pkg::*;
#(
  parameter logic [REG_ADDR_BITS-1:0] BASE = REG_BASE_CH0 + {4'h0, REG_OFS_THREAD}
) (
  input  logic       clk,
  input  logic       rst_n,

  input  reg_req_t   reg_req,
  output reg_rsp_t   reg_rsp,

  input  logic       start,
  input  logic       flush,
  output logic       busy,
  output logic       done,

  output logic       req_valid,
  output burst_req_t req,
  input  logic       req_ready,
  output logic       req_drop,
  output logic       data_valid,
  output eword_t     data
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [10:0] OFS_CONTROL = 11'h000;
  localparam logic [10:0] OFS_STATUS  = 11'h001;
  localparam logic [10:0] OFS_ENTRY   = 11'h002;
  localparam logic [10:0] OFS_MODE    = 11'h003;
  localparam logic [10:0] OFS_SEED    = 11'h004;
  localparam logic [10:0] OFS_FILL    = 11'h005;
  localparam logic [10:0] OFS_WRAP    = 11'h006;
  localparam logic [10:0] OFS_STRIDE0 = 11'h008;
  localparam logic [10:0] OFS_BURSTS  = 11'h010;
  localparam logic [10:0] OFS_INDEX01 = 11'h011;
  localparam logic [10:0] OFS_INDEX23 = 11'h012;
  localparam logic [10:0] OFS_REPEAT  = 11'h013;
  localparam logic [10:0] OFS_ORIGIN  = 11'h014;
  localparam logic [10:0] OFS_POINTER = 11'h015;

  localparam logic [1:0]  AREA_MICROCODE = 2'b10;
  localparam logic [1:0]  AREA_PATTERN   = 2'b11;

  localparam logic [30:0] SEED_RESET = 31'h7FFF_FFFF;
  localparam logic [24:0] WRAP_RESET = 25'h1FF_FFFF;

  // --------------------------------------------------------------------------
  // Register request pipeline
  // --------------------------------------------------------------------------
  // The bus is registered on entry, writes land one cycle later, and the
  // response leaves three cycles after the request.
  logic        request;
  logic [10:0] request_offset;
  logic        access;
  logic        access_write;
  logic [10:0] access_offset;
  logic [31:0] access_data;

  assign request        = reg_req.req && (reg_req.addr[REG_ADDR_BITS-1:11] == BASE[REG_ADDR_BITS-1:11]);
  assign request_offset = reg_req.addr[10:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access        <= 1'b0;
      access_write  <= 1'b0;
      access_offset <= '0;
    end else begin
      access        <= request;
      access_write  <= reg_req.write;
      access_offset <= request_offset;
    end
  end

  // The field of the addressed register is noted with the data and applied
  // only where the setting copy below is written. A clear of the data flops
  // themselves would give each field its own reset net, and the flops of one
  // half tile must share theirs.
  logic [6:0] field_keep;
  logic [6:0] access_keep;

  always_comb begin
    field_keep = '0;
    case (request_offset[3:0])
      4'h0:                   field_keep = 7'b0000011;
      4'h2:                   field_keep = 7'b0000111;
      4'h3:                   field_keep = 7'b0000001;
      4'h4:                   field_keep = 7'b0111111;
      4'h5:                   field_keep = 7'b1111111;
      4'h6, 4'h8, 4'hA, 4'hC,
      4'hE:                   field_keep = 7'b0011111;
      4'h9, 4'hB, 4'hD, 4'hF: field_keep = 7'b0001111;
      default: ;
    endcase
    if (request_offset[10])
      field_keep = '1;
  end

  always_ff @(posedge clk) begin
    access_data <= reg_req.wdata;
    access_keep <= field_keep;
  end

  logic write_any;
  logic write_setup;
  logic read_any;
  logic ram_area;

  assign write_any   = access && access_write;
  assign write_setup = write_any && !busy;
  assign read_any    = access && !access_write;
  assign ram_area    = access_offset[10];

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------
  logic [8:0]       entry;
  logic             group_first;
  logic [30:0]      seed;
  logic [31:0]      fill;
  logic [24:0]      wrap;
  logic [3:0][15:0] last;
  logic             stride_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry       <= '0;
      group_first <= 1'b0;
      seed        <= SEED_RESET;
      fill        <= '0;
      wrap        <= WRAP_RESET;
      last        <= '0;
    end else if (write_setup) begin
      case (access_offset)
        OFS_ENTRY: entry       <= access_data[8:0];
        OFS_MODE:  group_first <= access_data[0];
        OFS_SEED:  seed        <= access_data[30:0];
        OFS_FILL:  fill        <= access_data;
        OFS_WRAP:  wrap        <= access_data[24:0];
        default: begin
          if (access_offset[10:3] == OFS_STRIDE0[10:3] && access_offset[0])
            last[access_offset[2:1]] <= access_data[15:0];
        end
      endcase
    end
  end

  assign stride_write = write_setup && access_offset[10:3] == OFS_STRIDE0[10:3] && !access_offset[0];

  // --------------------------------------------------------------------------
  // Start and flush
  // --------------------------------------------------------------------------
  // The CONTROL strobes are decoded from the bus and registered with the
  // request, so they carry the same cycle as the access stage. A decode from
  // access_offset would put six LUT inputs in front of every sequencer enable.
  logic control_write;
  logic control_start;
  logic control_flush;
  logic flush_event;
  logic start_event;

  assign control_write = request && reg_req.write && request_offset == OFS_CONTROL;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_start <= 1'b0;
      control_flush <= 1'b0;
    end else begin
      control_start <= control_write && reg_req.wdata[0];
      control_flush <= control_write && reg_req.wdata[1];
    end
  end

  assign flush_event = flush || control_flush;

  // A flush is the only way a request is withdrawn before its acceptance, so
  // the scheduler follows its candidate from this level instead of req_valid.
  assign req_drop    = flush_event;
  assign start_event = !busy && !flush_event && (start || control_start);

  // --------------------------------------------------------------------------
  // Microcode RAM and pattern bank
  // --------------------------------------------------------------------------
  (* no_rw_check *)
  logic [31:0] microcode [512];
  (* no_rw_check *)
  logic [31:0] pattern   [512];
  logic [31:0] microcode_data;
  logic [31:0] pattern_data;

  logic        fetch;
  logic [8:0]  pc;
  logic        pattern_read;
  logic [8:0]  pattern_address;
  logic        ram_read_granted;
  logic [8:0]  microcode_read_address;
  logic [8:0]  pattern_read_address;

  // The host shares each read port only while the thread is idle, when
  // neither the sequencer nor the former uses it.
  assign ram_read_granted       = read_any && ram_area && !busy;
  assign microcode_read_address = fetch        ? pc              : access_offset[8:0];
  assign pattern_read_address   = pattern_read ? pattern_address : access_offset[8:0];

  // Each output register is cleared by the block's own reset in every cycle
  // without a read, so the two outputs can be combined with OR downstream.
  // A write never meets a read in one cycle, because the host writes only
  // while idle, when neither the sequencer nor the former reads, and makes
  // one access at a time. no_rw_check tells yosys so, which drops the
  // read-first bypass it would add on every data bit.
  logic microcode_read;
  logic pattern_bank_read;

  assign microcode_read    = fetch || (ram_read_granted && access_offset[9] == AREA_MICROCODE[0]);
  assign pattern_bank_read = pattern_read || (ram_read_granted && access_offset[9] == AREA_PATTERN[0]);

  always_ff @(posedge clk) begin
    if (write_setup && access_offset[10:9] == AREA_MICROCODE)
      microcode[access_offset[8:0]] <= access_data;
    if (!microcode_read)
      microcode_data <= '0;
    else
      microcode_data <= microcode[microcode_read_address];
  end

  always_ff @(posedge clk) begin
    if (write_setup && access_offset[10:9] == AREA_PATTERN)
      pattern[access_offset[8:0]] <= access_data;
    if (!pattern_bank_read)
      pattern_data <= '0;
    else
      pattern_data <= pattern[pattern_read_address];
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  logic                nest_init;
  logic                nest_load;
  logic                nest_step;
  logic                nest_base_select;
  logic                nest_descending;
  logic [24:0]         nest_base;
  logic                nest_complete;
  logic                push;
  logic                push_write;
  logic                push_invert;
  logic [3:0]          push_background;
  logic [8:0]          pointer;
  logic                former_ready;
  logic                queue_idle;
  logic                running;
  logic                fault;
  logic [1:0][15:0]    repeat_count;
  logic [1:0]          repeat_clear;

  thread_sequencer sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (start_event),
    .flush            (flush_event),
    .entry            (entry),
    .fetch            (fetch),
    .pc               (pc),
    .instruction_word (microcode_data),
    .nest_init        (nest_init),
    .nest_load        (nest_load),
    .nest_step        (nest_step),
    .nest_base_select (nest_base_select),
    .nest_descending  (nest_descending),
    .nest_base        (nest_base),
    .nest_complete    (nest_complete),
    .push             (push),
    .push_write       (push_write),
    .push_invert      (push_invert),
    .push_background  (push_background),
    .pointer          (pointer),
    .former_ready     (former_ready),
    .queue_idle       (queue_idle),
    .running          (running),
    .done             (done),
    .fault            (fault),
    .repeat_count     (repeat_count),
    .repeat_clear     (repeat_clear)
  );

  assign busy = running || !queue_idle;

  // --------------------------------------------------------------------------
  // Address sequencer
  // --------------------------------------------------------------------------
  logic [24:0]      address;
  logic [3:0][15:0] index;
  logic [24:0]      base;
  logic             descending;

  thread_address address_sequencer (
    .clk           (clk),
    .rst_n         (rst_n),
    .init          (nest_init),
    .load          (nest_load),
    .descending_in (nest_descending),
    .base_in       (nest_base),
    .step          (nest_step),
    .base_select   (nest_base_select),
    .stride_write  (stride_write),
    .stride_level  (access_offset[2:1]),
    .stride_value  (access_data[24:0]),
    .last          (last),
    .wrap          (wrap),
    .group_first   (group_first),
    .complete      (nest_complete),
    .address       (address),
    .index         (index),
    .base          (base),
    .descending    (descending)
  );

  // --------------------------------------------------------------------------
  // Data former and queue
  // --------------------------------------------------------------------------
  logic        slot_free;
  logic [1:0]  slot;
  logic [1:0]  word_write;
  logic [3:0]  word_address;
  logic [63:0] word_data;
  logic        word_last;
  logic        accept;

  thread_former former (
    .clk             (clk),
    .rst_n           (rst_n),
    .flush           (flush_event),
    .push            (push),
    .job_invert      (push_invert),
    .job_background  (push_background),
    .job_address     (address),
    .job_pointer     (pointer),
    .job_slot        (slot),
    .slot_free       (slot_free),
    .ready           (former_ready),
    .seed            (seed),
    .fill            (fill),
    .pattern_read    (pattern_read),
    .pattern_address (pattern_address),
    .pattern_data    (pattern_data),
    .word_write      (word_write),
    .word_address    (word_address),
    .word_data       (word_data),
    .word_last       (word_last)
  );

  thread_queue queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush_event),
    .claim         (push),
    .claim_write   (push_write),
    .claim_address (address),
    .slot_free     (slot_free),
    .slot          (slot),
    .word_write    (word_write),
    .word_address  (word_address),
    .word_data     (word_data),
    .word_last     (word_last),
    .req_valid     (req_valid),
    .req           (req),
    .req_ready     (req_ready),
    .accept        (accept),
    .data_valid    (data_valid),
    .data          (data),
    .idle          (queue_idle)
  );

  // --------------------------------------------------------------------------
  // Burst counter
  // --------------------------------------------------------------------------
  // The counter has no reset. A start clears it before it counts, and it
  // reads as zero until the first start after reset.
  logic [31:0] bursts;
  logic        started;

  always_ff @(posedge clk) begin
    if (start_event)
      bursts <= '0;
    else if (accept)
      bursts <= bursts + 32'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      started <= 1'b0;
    else if (start_event)
      started <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Read selects
  // --------------------------------------------------------------------------
  // Decoded from the bus and registered with the request. The counters have
  // no reset, so their selects also need a start since reset. A start takes
  // effect on them in the same edge that clears them, so the one-cycle-old
  // started flag reads the same zero.
  logic read_request;
  logic read_setting;
  logic read_status;
  logic read_bursts;
  logic read_index01;
  logic read_index23;
  logic read_repeat;
  logic read_origin;
  logic read_pointer;
  logic read_seed;
  logic read_wrap;

  assign read_request = request && !reg_req.write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_setting <= 1'b0;
      read_status  <= 1'b0;
      read_bursts  <= 1'b0;
      read_index01 <= 1'b0;
      read_index23 <= 1'b0;
      read_repeat  <= 1'b0;
      read_origin  <= 1'b0;
      read_pointer <= 1'b0;
      read_seed    <= 1'b0;
      read_wrap    <= 1'b0;
    end else begin
      read_setting <= read_request && request_offset[10:4] == 7'd0;
      read_status  <= read_request && request_offset == OFS_STATUS;
      read_bursts  <= read_request && request_offset == OFS_BURSTS  && started;
      read_index01 <= read_request && request_offset == OFS_INDEX01 && started;
      read_index23 <= read_request && request_offset == OFS_INDEX23 && started;
      read_repeat  <= read_request && request_offset == OFS_REPEAT  && started;
      read_origin  <= read_request && request_offset == OFS_ORIGIN;
      read_pointer <= read_request && request_offset == OFS_POINTER && started;
      read_seed    <= read_request && request_offset == OFS_SEED;
      read_wrap    <= read_request && request_offset == OFS_WRAP;
    end
  end

  // --------------------------------------------------------------------------
  // Setting readback
  // --------------------------------------------------------------------------
  // Offsets 0x000 to 0x00F are written only while idle, so a copy of every
  // write, already cut to its field, is kept in LUT RAM for the host to read
  // back. An offset not written since reset reads its reset value.
  (* ram_style = "distributed" *)
  logic [31:0] setting_table [16];
  logic [15:0] setting_written;
  logic        setting_area;
  logic        setting_valid;
  logic        setting_stored;

  logic [31:0] access_field;

  assign access_field = {access_data[31] & access_keep[6],
                         access_data[30:25] & {6{access_keep[5]}},
                         access_data[24:16] & {9{access_keep[4]}},
                         access_data[15:9] & {7{access_keep[3]}},
                         access_data[8:2] & {7{access_keep[2]}},
                         access_data[1] & access_keep[1],
                         access_data[0] & access_keep[0]};

  assign setting_area  = (access_offset[10:4] == 7'd0);
  assign setting_valid = access_offset[3:0] != OFS_CONTROL[3:0] && access_offset[3:0] != OFS_STATUS[3:0]
                         && access_offset[3:0] != 4'h7;

  always_ff @(posedge clk) begin
    if (write_setup && setting_area)
      setting_table[access_offset[3:0]] <= access_field;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      setting_written <= '0;
    else if (write_setup && setting_area && setting_valid)
      setting_written[access_offset[3:0]] <= 1'b1;
  end

  assign setting_stored = read_setting && setting_written[access_offset[3:0]];

  // --------------------------------------------------------------------------
  // Read response
  // --------------------------------------------------------------------------
  // Every source is copied into its own register when selected, and every
  // copy is cleared in each cycle without a read, so the response is a plain
  // OR of the copies and the RAM outputs. All copies share the one clear,
  // because the flops of one half tile must share their reset net. Reads are
  // never in consecutive cycles, so the copies not selected are still clear.
  // A repeat counter whose clear is pending reads zero by not being loaded.
  logic [31:0] setting_view;
  logic        low_default;
  logic        high_default;
  logic [11:0] status_view;
  logic [31:0] bursts_view;
  logic [31:0] index01_view;
  logic [31:0] index23_view;
  logic [31:0] repeat_view;
  logic [25:0] origin_view;
  logic [8:0]  pointer_view;
  logic        respond;
  logic        respond_ram;

  always_ff @(posedge clk) begin
    if (!read_any) begin
      setting_view <= '0;
      status_view  <= '0;
      bursts_view  <= '0;
      index01_view <= '0;
      index23_view <= '0;
      repeat_view  <= '0;
      origin_view  <= '0;
      pointer_view <= '0;
    end else begin
      if (setting_stored) setting_view <= setting_table[access_offset[3:0]];
      if (read_status)    status_view  <= {pc, fault, done, busy};
      if (read_bursts)    bursts_view  <= bursts;
      if (read_index01)   index01_view <= {index[1], index[0]};
      if (read_index23)   index23_view <= {index[3], index[2]};
      if (read_repeat && !repeat_clear[0]) repeat_view[15:0]  <= repeat_count[0];
      if (read_repeat && !repeat_clear[1]) repeat_view[31:16] <= repeat_count[1];
      if (read_origin)    origin_view  <= {descending, base};
      if (read_pointer)   pointer_view <= pointer;
    end

    low_default  <= (read_seed || read_wrap) && !setting_stored;
    high_default <= read_seed && !setting_stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      respond     <= 1'b0;
      respond_ram <= 1'b0;
    end else begin
      respond     <= access;
      respond_ram <= ram_read_granted;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reg_rsp <= '0;
    else begin
      reg_rsp.ack   <= respond;
      reg_rsp.rdata <= ({32{respond_ram}} & (microcode_data | pattern_data))
                     | setting_view
                     | {1'b0, {6{high_default}}, {25{low_default}}}
                     | {7'd0, status_view[11:3], 13'd0, status_view[2:0]}
                     | bursts_view
                     | index01_view
                     | index23_view
                     | repeat_view
                     | {origin_view[25], 6'd0, origin_view[24:0]}
                     | {23'd0, pointer_view};
    end
  end

  // --------------------------------------------------------------------------
  // Simulation checks
  // --------------------------------------------------------------------------
  // synthesis translate_off
  // A four-state simulator holds the request pipeline at X until the first
  // clock edge in reset, so the checks skip cycles where it is unknown.
  always @(posedge clk) begin
    if (!$isunknown(access)) begin
      assert (!(fetch && ram_read_granted))
        else $error("pattern_thread: microcode read port claimed twice");
      assert (!(pattern_read && ram_read_granted))
        else $error("pattern_thread: pattern read port claimed twice");
    end
  end

  // Registered CONTROL strobes against the access stage
  always @(posedge clk or negedge rst_n) begin
    if (rst_n && !$isunknown(access)) begin
      if (control_flush != (write_any && access_offset == OFS_CONTROL && access_data[1]))
        $error("pattern_thread: registered flush strobe %b differs from the access decode", control_flush);
      if (control_start != (write_any && access_offset == OFS_CONTROL && access_data[0]))
        $error("pattern_thread: registered start strobe %b differs from the access decode", control_start);
    end
  end

  // REPEAT reads a counter as zero while its clear is pending
  logic        repeat_checked;
  logic [31:0] repeat_expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      repeat_checked <= 1'b0;
    else
      repeat_checked <= read_any && read_repeat;
  end

  always_ff @(posedge clk) begin
    repeat_expected <= {repeat_clear[1] ? 16'd0 : repeat_count[1], repeat_clear[0] ? 16'd0 : repeat_count[0]};
  end

  always @(posedge clk or negedge rst_n) begin
    if (rst_n && repeat_checked && repeat_view != repeat_expected)
      $error("pattern_thread: REPEAT copy %h differs from the counters %h", repeat_view, repeat_expected);
  end

  // The read copies rely on one access at a time
  always @(posedge clk or negedge rst_n) begin
    if (rst_n && access && respond)
      $error("pattern_thread: accesses in consecutive cycles");
  end
  // synthesis translate_on

endmodule

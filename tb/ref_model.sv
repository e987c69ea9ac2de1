// ============================================================================
// ref_model.sv
// Reference model of pattern threads and burst results
// ============================================================================

`timescale 1ps/1ps

package ref_model;

  import gte_pkg::*;
  import tb_pkg::*;

  // --------------------------------------------------------------------------
  // Burst as a thread forms it
  // --------------------------------------------------------------------------
  typedef struct {
    logic                write;
    logic [3:0]          bank;
    logic [ROW_BITS-1:0] row;
    logic [COL_BITS-1:0] col;
    burst_data_t         data;
  } ref_burst_t;

  // --------------------------------------------------------------------------
  // Microcode words
  // --------------------------------------------------------------------------
  typedef enum logic [3:0] {
    BG_SOLID          = 4'd0,
    BG_CHECKER        = 4'd1,
    BG_ROW_STRIPE     = 4'd2,
    BG_COL_STRIPE     = 4'd3,
    BG_WALK_ONES      = 4'd4,
    BG_WALK_ZEROS     = 4'd5,
    BG_PRBS           = 4'd6,
    BG_ADDRESS        = 4'd7,
    BG_FILL           = 4'd8,
    BG_PATTERN        = 4'd9,
    BG_PATTERN_COLUMN = 4'd10
  } background_t;

  function automatic logic [31:0] op_end();
    return 32'h0000_0000;
  endfunction

  function automatic logic [31:0] op_burst(input logic write, input background_t background,
                                           input logic invert, input logic step,
                                           input logic [8:0] target);
    return {4'h1, step, write, invert, background, 12'h000, target};
  endfunction

  function automatic logic [31:0] op_next(input logic [8:0] target);
    return {4'h2, 19'h0, target};
  endfunction

  function automatic logic [31:0] op_loop(input logic counter, input logic [15:0] count,
                                          input logic [8:0] target);
    return {4'h3, counter, 2'b00, count, target};
  endfunction

  function automatic logic [31:0] op_jump(input logic [8:0] target);
    return {4'h4, 19'h0, target};
  endfunction

  function automatic logic [31:0] op_wait(input logic [23:0] cycles);
    return {4'h5, 4'h0, cycles};
  endfunction

  function automatic logic [31:0] op_addr(input logic descending, input logic [24:0] base);
    return {4'h6, descending, 2'b00, base};
  endfunction

  function automatic logic [31:0] op_ptr(input logic add, input logic [8:0] value);
    return {4'h7, add, 18'h0, value};
  endfunction

  // Address packing of the thread registers
  function automatic logic [24:0] pack_address(input logic [3:0] bank, input logic [13:0] row,
                                               input logic [6:0] col);
    return {bank, row, col};
  endfunction

  // --------------------------------------------------------------------------
  // Thread
  // --------------------------------------------------------------------------
  class thread_model;
    logic [31:0] microcode [512];
    logic [31:0] pattern   [512];
    logic [8:0]  entry;
    logic        group_first;
    logic [30:0] seed;
    logic [31:0] fill;
    logic [24:0] wrap;
    logic [24:0] stride [4];
    logic [15:0] last   [4];

    logic        fault;
    int          burst_limit;

    // sequencer state
    logic [8:0]  pc;
    logic [15:0] repeat_count [2];
    logic [15:0] index [4];
    logic [24:0] base;
    logic        descending;
    logic [8:0]  pointer;

    function new();
      foreach (microcode[i]) microcode[i] = '0;
      foreach (pattern[i])   pattern[i]   = '0;
      entry       = '0;
      group_first = 1'b0;
      seed        = 31'h7FFF_FFFF;
      fill        = '0;
      wrap        = 25'h1FF_FFFF;
      foreach (stride[l]) begin
        stride[l] = '0;
        last[l]   = '0;
      end
      burst_limit = 100000;
    endfunction

    // Field f of a packed address: 0 column, 1 row, 2 bank
    static function automatic int field_width(input int f);
      return f == 0 ? 7 : (f == 1 ? 14 : 4);
    endfunction

    static function automatic int field_low(input int f);
      return f == 0 ? 0 : (f == 1 ? 7 : 21);
    endfunction

    function automatic logic [24:0] current_address();
      logic [24:0] value = '0;
      for (int f = 0; f < 3; f++) begin
        int          w    = field_width(f);
        int          low  = field_low(f);
        longint      mask = (longint'(1) << w) - 1;
        longint      off  = 0;
        longint      b    = (longint'(base) >> low) & mask;
        longint      m    = (longint'(wrap) >> low) & mask;
        longint      count;
        for (int l = 0; l < 4; l++) off += longint'(index[l]) * ((longint'(stride[l]) >> low) & mask);
        off   = off & mask;
        count = descending ? (b - off) & mask : (b + off) & mask;
        value |= 25'(((b & ~m) | (count & m)) << low);
      end
      return value;
    endfunction

    // Returns 1 when the nest has completed
    function automatic logic step_nest();
      for (int l = 0; l < 4; l++) begin
        if (index[l] < last[l]) begin
          index[l]++;
          return 1'b0;
        end
        index[l] = '0;
      end
      return 1'b1;
    endfunction

    function automatic burst_data_t background(input background_t code, input logic [3:0] bank,
                                               input logic [13:0] row, input logic [6:0] col);
      burst_data_t data = '0;
      logic [24:0] address = {bank, row, col};
      logic [255:0] b;
      logic [30:0]  s;
      for (int j = 0; j < 256; j++) begin
        int d = j % 16;
        int u = j / 16;
        case (code)
          BG_SOLID:      data[j] = 1'b0;
          BG_CHECKER:    data[j] = u[0] ^ d[0] ^ row[0];
          BG_ROW_STRIPE: data[j] = row[0];
          BG_COL_STRIPE: data[j] = u[0];
          BG_WALK_ONES:  data[j] = (d == (u + int'(col)) % 16);
          BG_WALK_ZEROS: data[j] = (d != (u + int'(col)) % 16);
          default: ;
        endcase
      end
      case (code)
        BG_PRBS: begin
          s = seed ^ {6'b0, address};
          for (int n = 0; n < 256; n++) b[n] = (n <= 30) ? s[n] : b[n-3] ^ b[n-31];
          data = b;
        end
        BG_ADDRESS: for (int w = 0; w < 8; w++) data[32*w +: 32] = {3'(w), 4'b0000, address};
        BG_FILL:    for (int w = 0; w < 8; w++) data[32*w +: 32] = fill;
        BG_PATTERN: for (int w = 0; w < 8; w++) data[32*w +: 32] = pattern[(int'(pointer) + w) % 512];
        BG_PATTERN_COLUMN:
          for (int w = 0; w < 8; w++) data[32*w +: 32] = pattern[{col[5:0], 3'(w)}];
        default: ;
      endcase
      return data;
    endfunction

    // Runs the program and returns its bursts in the order the thread offers them
    function automatic void run(ref ref_burst_t bursts [$]);
      int executed = 0;
      bursts.delete();
      fault           = 1'b0;
      pc              = entry;
      repeat_count[0] = '0;
      repeat_count[1] = '0;
      foreach (index[l]) index[l] = '0;
      base       = '0;
      descending = 1'b0;
      pointer    = '0;

      while (bursts.size() < burst_limit && executed < 16 * burst_limit) begin
        logic [31:0] word   = microcode[pc];
        logic [8:0]  target = word[8:0];
        logic [8:0]  next   = pc + 9'd1;
        executed++;
        case (word[31:28])
          4'h0: return;
          4'h1: begin
            ref_burst_t  burst;
            logic [24:0] a = current_address();
            logic [3:0]  bank = group_first ? {a[22:21], a[24:23]} : a[24:21];
            if (word[24:21] > 4'd10) begin
              fault = 1'b1;
              return;
            end
            burst.write = word[26];
            burst.bank  = bank;
            burst.row   = a[20:7];
            burst.col   = a[6:0];
            burst.data  = background(background_t'(word[24:21]), bank, a[20:7], a[6:0]);
            if (word[25]) burst.data = ~burst.data;
            bursts.push_back(burst);
            if (word[27] && !step_nest()) next = target;
          end
          4'h2: if (!step_nest()) next = target;
          4'h3: begin
            int r = int'(word[27]);
            if (repeat_count[r] != word[24:9]) begin
              repeat_count[r]++;
              next = target;
            end else repeat_count[r] = '0;
          end
          4'h4: next = target;
          4'h5: ;
          4'h6: begin
            base       = word[24:0];
            descending = word[27];
            foreach (index[l]) index[l] = '0;
          end
          4'h7: pointer = word[27] ? pointer + word[8:0] : word[8:0];
          default: begin
            fault = 1'b1;
            return;
          end
        endcase
        pc = next;
      end
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Device contents in logical order
  // --------------------------------------------------------------------------
  // Applies the bursts of one thread to a memory image and counts the reads
  // that would miscompare on a good device. A missing key is tested with
  // exists() first, because a read of it adds the key in Verilator.
  function automatic int apply(ref burst_data_t image [bit [24:0]], input ref_burst_t bursts [$],
                               input burst_data_t unwritten);
    int mismatches = 0;
    foreach (bursts[i]) begin
      bit [24:0] key = {bursts[i].bank, bursts[i].row, bursts[i].col};
      if (bursts[i].write) image[key] = bursts[i].data;
      else if (image.exists(key)) begin
        if (image[key] != bursts[i].data) mismatches++;
      end else if (unwritten != bursts[i].data) mismatches++;
    end
    return mismatches;
  endfunction

  // --------------------------------------------------------------------------
  // Fail histogram
  // --------------------------------------------------------------------------
  typedef struct {
    logic        write_dbi;
    logic        read_dbi;
    logic [2:0]  enable;        // data, DBI and EDC compare
    logic [15:0] dq_mask;
    logic        counting;      // HIST_CONTROL bit 0
  } compare_settings_t;

  localparam compare_settings_t COMPARE_DEFAULT = '{write_dbi: 1'b1, read_dbi: 1'b1, enable: 3'h7,
                                                    dq_mask: 16'h0, counting: 1'b1};

  // Failing UIs of the 20 pins of one channel: DQ0 to DQ15, DBI0, DBI1,
  // EDC0 and EDC1, from the frames at the pins and the data the threads expect.
  class histogram_model;
    longint     counts [20];
    crc_order_t order;
    int         read_frames;
    int         write_frames;
    int         failing_frames;

    function new(input crc_order_t order);
      this.order = order;
      clear();
    endfunction

    function automatic void clear();
      foreach (counts[n]) counts[n] = 0;
      read_frames    = 0;
      write_frames   = 0;
      failing_frames = 0;
    endfunction

    function automatic void add_pin_pair(input burst_pins2_t difference, input int first_bin);
      for (int ui = 0; ui < 16; ui++)
        for (int pin = 0; pin < 2; pin++)
          if (difference[2*ui + pin]) counts[first_bin + pin]++;
    endfunction

    function automatic void read_frame(input pin_burst_t received, input burst_pins2_t received_edc,
                                       input burst_data_t expected, input compare_settings_t settings);
      pin_burst_t   want           = dbi_encode(expected, settings.read_dbi);
      burst_data_t  difference     = received.data ^ want.data;
      burst_pins2_t dbi_difference = received.dbi ^ want.dbi;
      burst_pins2_t edc_difference = received_edc ^ edc_of(received, order);
      logic         failed         = 1'b0;
      read_frames++;
      if (!settings.counting) return;

      // logical difference, masked
      for (int ui = 0; ui < 16; ui++) begin
        for (int b = 0; b < 2; b++)
          if (settings.read_dbi && dbi_difference[2*ui + b])
            difference[16*ui + 8*b +: 8] = ~difference[16*ui + 8*b +: 8];
        difference[16*ui +: 16] &= ~settings.dq_mask;
      end

      if (settings.enable[0] && difference != '0) begin
        for (int j = 0; j < 256; j++) if (difference[j]) counts[j % 16]++;
        failed = 1'b1;
      end
      if (settings.enable[1] && dbi_difference != '0) begin
        add_pin_pair(dbi_difference, 16);
        failed = 1'b1;
      end
      if (settings.enable[2] && edc_difference != '0) begin
        add_pin_pair(edc_difference, 18);
        failed = 1'b1;
      end
      if (failed) failing_frames++;
    endfunction

    function automatic void write_frame(input burst_pins2_t received_edc, input burst_data_t written,
                                        input compare_settings_t settings);
      burst_pins2_t edc_difference = received_edc ^ edc_of(dbi_encode(written, settings.write_dbi), order);
      write_frames++;
      if (settings.counting && settings.enable[2] && edc_difference != '0) begin
        add_pin_pair(edc_difference, 18);
        failing_frames++;
      end
    endfunction
  endclass

endpackage

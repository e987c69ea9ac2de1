// ============================================================================
// tb_thread_model.sv
// Pattern thread reference model and program builders
// ============================================================================

package tb_thread_model;

  // --------------------------------------------------------------------------
  // Encodings
  // --------------------------------------------------------------------------
  localparam bit [3:0] OP_END   = 4'h0;
  localparam bit [3:0] OP_BURST = 4'h1;
  localparam bit [3:0] OP_NEXT  = 4'h2;
  localparam bit [3:0] OP_LOOP  = 4'h3;
  localparam bit [3:0] OP_JUMP  = 4'h4;
  localparam bit [3:0] OP_WAIT  = 4'h5;
  localparam bit [3:0] OP_ADDR  = 4'h6;
  localparam bit [3:0] OP_PTR   = 4'h7;

  localparam bit [3:0] BG_SOLID          = 4'd0;
  localparam bit [3:0] BG_CHECKER        = 4'd1;
  localparam bit [3:0] BG_ROW_STRIPE     = 4'd2;
  localparam bit [3:0] BG_COL_STRIPE     = 4'd3;
  localparam bit [3:0] BG_WALK_ONES      = 4'd4;
  localparam bit [3:0] BG_WALK_ZEROS     = 4'd5;
  localparam bit [3:0] BG_PRBS           = 4'd6;
  localparam bit [3:0] BG_ADDRESS        = 4'd7;
  localparam bit [3:0] BG_FILL           = 4'd8;
  localparam bit [3:0] BG_PATTERN        = 4'd9;
  localparam bit [3:0] BG_PATTERN_COLUMN = 4'd10;

  function automatic bit [31:0] i_end();
    return 32'h0;
  endfunction

  function automatic bit [31:0] i_burst(bit write, bit invert, bit [3:0] background,
                                        bit step = 0, bit [8:0] target = 0);
    return {OP_BURST, step, write, invert, background, 12'd0, target};
  endfunction

  function automatic bit [31:0] i_next(bit [8:0] target);
    return {OP_NEXT, 19'd0, target};
  endfunction

  function automatic bit [31:0] i_loop(bit counter, bit [15:0] count, bit [8:0] target);
    return {OP_LOOP, counter, 2'd0, count, target};
  endfunction

  function automatic bit [31:0] i_jump(bit [8:0] target);
    return {OP_JUMP, 19'd0, target};
  endfunction

  function automatic bit [31:0] i_wait(bit [23:0] cycles);
    return {OP_WAIT, 4'd0, cycles};
  endfunction

  function automatic bit [31:0] i_addr(bit descending, bit [24:0] base);
    return {OP_ADDR, descending, 2'd0, base};
  endfunction

  function automatic bit [31:0] i_ptr(bit add, bit [8:0] value);
    return {OP_PTR, add, 18'd0, value};
  endfunction

  function automatic bit [24:0] pack(bit [3:0] bank, bit [13:0] row, bit [6:0] col);
    return {bank, row, col};
  endfunction

  // --------------------------------------------------------------------------
  // Burst record
  // --------------------------------------------------------------------------
  typedef struct packed {
    bit         write;
    bit [24:0]  address;
    bit [255:0] data;
  } burst_t;

  function automatic string show(burst_t b);
    return $sformatf("%s bank %0d row %0d col %0d data %h",
                     b.write ? "WR" : "RD", b.address[24:21], b.address[20:7], b.address[6:0],
                     b.data);
  endfunction

  // --------------------------------------------------------------------------
  // Model
  // --------------------------------------------------------------------------
  class thread_model;
    bit [31:0] microcode [512];
    bit [31:0] pattern   [512];
    bit [8:0]  entry;
    bit        group_first;
    bit [30:0] seed;
    bit [31:0] fill;
    bit [24:0] wrap;
    bit [24:0] stride [4];
    bit [15:0] last   [4];

    burst_t    bursts [$];
    bit        ended;
    bit        faulted;

    function new();
      reset_registers();
    endfunction

    function void reset_registers();
      entry       = 0;
      group_first = 0;
      seed        = 31'h7FFF_FFFF;
      fill        = 0;
      wrap        = 25'h1FF_FFFF;
      for (int l = 0; l < 4; l++) begin
        stride[l] = 0;
        last[l]   = 0;
      end
    endfunction

    // Section 6.2, one field at a time
    function bit [24:0] address_of(bit [24:0] base, bit descending, int unsigned index [4]);
      int          width  [3] = '{4, 14, 7};
      int          shift  [3] = '{21, 7, 0};
      longint      modulus;
      longint      offset;
      longint      count;
      longint      field_base;
      longint      field_wrap;
      longint      value;
      bit   [24:0] result;
      bit   [3:0]  bank;

      result = 0;
      for (int f = 0; f < 3; f++) begin
        modulus    = longint'(1) << width[f];
        field_base = (base >> shift[f]) % modulus;
        field_wrap = (wrap >> shift[f]) % modulus;
        offset     = 0;
        for (int l = 0; l < 4; l++)
          offset += longint'(index[l]) * ((stride[l] >> shift[f]) % modulus);
        offset = offset % modulus;
        if (descending)
          count = (field_base - offset + modulus) % modulus;
        else
          count = (field_base + offset) % modulus;
        value  = (field_base & ~field_wrap & (modulus - 1)) | (count & field_wrap);
        result = result | (25'(value) << shift[f]);
      end

      bank = result[24:21];
      if (group_first)
        result[24:21] = {bank[1:0], bank[3:2]};
      return result;
    endfunction

    // Section 7, bit by bit
    function bit [255:0] background(bit [3:0] code, bit [24:0] a, bit [8:0] pointer);
      bit [255:0] data;
      bit [255:0] b;
      bit [30:0]  s;
      bit [13:0]  row;
      bit [6:0]   col;
      bit [31:0]  word;
      int         u;
      int         d;
      int         w;

      row = a[20:7];
      col = a[6:0];
      s   = seed ^ {6'd0, a};
      for (int n = 0; n < 256; n++)
        b[n] = (n < 31) ? s[n] : (b[n-3] ^ b[n-31]);

      for (int j = 0; j < 256; j++) begin
        u = j / 16;
        d = j % 16;
        w = j / 32;
        case (code)
          BG_SOLID:          data[j] = 0;
          BG_CHECKER:        data[j] = u[0] ^ d[0] ^ row[0];
          BG_ROW_STRIPE:     data[j] = row[0];
          BG_COL_STRIPE:     data[j] = u[0];
          BG_WALK_ONES:      data[j] = (d == (u + col) % 16);
          BG_WALK_ZEROS:     data[j] = (d != (u + col) % 16);
          BG_PRBS:           data[j] = b[j];
          BG_ADDRESS: begin
            word    = {3'(w), 4'b0000, a};
            data[j] = word[j % 32];
          end
          BG_FILL:           data[j] = fill[j % 32];
          BG_PATTERN: begin
            word    = pattern[(int'(pointer) + w) % 512];
            data[j] = word[j % 32];
          end
          BG_PATTERN_COLUMN: begin
            word    = pattern[{col[5:0], 3'(w)}];
            data[j] = word[j % 32];
          end
          default:           data[j] = 0;
        endcase
      end
      return data;
    endfunction

    // Section 6.1
    function bit step_nest(ref int unsigned index [4]);
      for (int l = 0; l < 4; l++) begin
        if (index[l] < last[l]) begin
          index[l]++;
          return 0;
        end
        index[l] = 0;
      end
      return 1;
    endfunction

    // Section 5.2. Stops at END, at a fault or after limit bursts.
    function void run(int limit, int instruction_limit = 2000000);
      bit [8:0]    pc;
      bit [15:0]   repeat_count [2];
      bit [8:0]    pointer;
      bit [24:0]   base;
      bit          descending;
      int unsigned index [4];
      bit [31:0]   ins;
      bit          complete;
      burst_t      burst;
      int          executed;

      bursts.delete();
      ended           = 0;
      faulted         = 0;
      pc              = entry;
      repeat_count[0] = 0;
      repeat_count[1] = 0;
      pointer         = 0;
      base            = 0;
      descending      = 0;
      for (int l = 0; l < 4; l++)
        index[l] = 0;

      for (executed = 0; executed < instruction_limit && bursts.size() < limit; executed++) begin
        ins = microcode[pc];
        case (ins[31:28])
          OP_END: begin
            ended = 1;
            return;
          end

          OP_BURST: begin
            if (ins[24:21] > BG_PATTERN_COLUMN) begin
              ended   = 1;
              faulted = 1;
              return;
            end
            burst.write   = ins[26];
            burst.address = address_of(base, descending, index);
            burst.data    = background(ins[24:21], burst.address, pointer) ^ {256{ins[25]}};
            bursts.push_back(burst);
            if (ins[27]) begin
              complete = step_nest(index);
              pc       = complete ? pc + 1 : ins[8:0];
            end else begin
              pc = pc + 1;
            end
          end

          OP_NEXT: begin
            complete = step_nest(index);
            pc       = complete ? pc + 1 : ins[8:0];
          end

          OP_LOOP: begin
            if (repeat_count[ins[27]] != ins[24:9]) begin
              repeat_count[ins[27]]++;
              pc = ins[8:0];
            end else begin
              repeat_count[ins[27]] = 0;
              pc = pc + 1;
            end
          end

          OP_JUMP: pc = ins[8:0];

          OP_WAIT: pc = pc + 1;

          OP_ADDR: begin
            base       = ins[24:0];
            descending = ins[27];
            for (int l = 0; l < 4; l++)
              index[l] = 0;
            pc = pc + 1;
          end

          OP_PTR: begin
            pointer = ins[27] ? pointer + ins[8:0] : ins[8:0];
            pc      = pc + 1;
          end

          default: begin
            ended   = 1;
            faulted = 1;
            return;
          end
        endcase
      end
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Random structured programs
  // --------------------------------------------------------------------------
  // Every backward branch is closed by the nest or a repeat counter, and no
  // ADDR sits inside a nest body, so each program ends.
  function automatic void random_program(thread_model m, int elements);
    bit [8:0] pc;
    bit [8:0] body;
    bit [8:0] outer;
    int       bursts;
    int       closure;
    bit       use_outer;

    for (int n = 0; n < 512; n++)
      m.microcode[n] = {4'($urandom_range(8, 15)), 28'($urandom)};

    pc        = 9'($urandom_range(0, 300));
    m.entry   = pc;
    use_outer = $urandom_range(0, 2) == 0;
    outer     = pc;

    for (int e = 0; e < elements; e++) begin
      if ($urandom_range(0, 1) == 0)
        m.microcode[pc++] = i_addr(1'($urandom), 25'($urandom));
      if ($urandom_range(0, 3) == 0)
        m.microcode[pc++] = i_ptr(1'($urandom), 9'($urandom));
      if ($urandom_range(0, 5) == 0)
        m.microcode[pc++] = i_wait(24'($urandom_range(0, 12)));
      if ($urandom_range(0, 5) == 0) begin
        m.microcode[pc] = i_jump(pc + 2);
        pc += 2;
      end

      body    = pc;
      bursts  = $urandom_range(1, 3);
      closure = $urandom_range(0, 3);
      for (int b = 0; b < bursts; b++) begin
        if (b == bursts - 1 && closure == 1)
          m.microcode[pc++] = i_burst(1'($urandom), 1'($urandom), 4'($urandom_range(0, 10)),
                                      1, body);
        else
          m.microcode[pc++] = i_burst(1'($urandom), 1'($urandom), 4'($urandom_range(0, 10)));
      end
      if ($urandom_range(0, 3) == 0)
        m.microcode[pc++] = i_ptr(1, 9'($urandom_range(1, 16)));

      case (closure)
        2: m.microcode[pc++] = i_next(body);
        3: m.microcode[pc++] = i_loop(0, 16'($urandom_range(0, 3)), body);
        default: ;
      endcase
    end

    if (use_outer)
      m.microcode[pc++] = i_loop(1, 16'($urandom_range(0, 2)), outer);
    m.microcode[pc] = i_end();
  endfunction

  function automatic void random_registers(thread_model m);
    m.group_first = 1'($urandom);
    m.seed        = 31'($urandom);
    m.fill        = $urandom;
    m.wrap        = ($urandom_range(0, 2) == 0) ? 25'($urandom) : 25'h1FF_FFFF;
    for (int l = 0; l < 4; l++) begin
      m.stride[l] = 25'($urandom);
      m.last[l]   = 16'($urandom_range(0, 3));
    end
    for (int n = 0; n < 512; n++)
      m.pattern[n] = $urandom;
  endfunction

endpackage

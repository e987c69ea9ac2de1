`timescale 1ns / 1ps
// ============================================================================
// DP16KD.sv
// Behavioral model of the ECP5 block RAM
// ============================================================================

// The waivers below cover rows written from both ports, pins and parameters
// that the model ignores or only checks, and widths of the address arithmetic.
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */

module DP16KD #(
  parameter DATA_WIDTH_A        = 18,
  parameter DATA_WIDTH_B        = 18,
  parameter REGMODE_A           = "NOREG",
  parameter REGMODE_B           = "NOREG",
  parameter RESETMODE           = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A          = "0b000",
  parameter CSDECODE_B          = "0b000",
  parameter WRITEMODE_A         = "NORMAL",
  parameter WRITEMODE_B         = "NORMAL",
  parameter CLKAMUX             = "CLKA",
  parameter CLKBMUX             = "CLKB",
  parameter WEAMUX              = "WEA",
  parameter WEBMUX              = "WEB",
  parameter CEAMUX              = "CEA",
  parameter CEBMUX              = "CEB",
  parameter RSTAMUX             = "RSTA",
  parameter RSTBMUX             = "RSTB",
  parameter GSR                 = "ENABLED",
  parameter INIT_DATA           = "STATIC",
  parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // --------------------------------------------------------------------------
  // Configuration checks
  // --------------------------------------------------------------------------
  // Only the settings that synth_ecp5 writes are modelled. Anything else
  // stops the simulation rather than run with a guessed behaviour.
  function automatic bit width_ok(input int width);
    return width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36;
  endfunction

  function automatic bit write_mode_ok(input string mode);
    return mode == "NORMAL" || mode == "WRITETHROUGH" || mode == "READBEFOREWRITE";
  endfunction

  initial begin
    if (!width_ok(DATA_WIDTH_A) || !width_ok(DATA_WIDTH_B))
      $fatal(1, "DP16KD %m: unsupported data width %0d / %0d", DATA_WIDTH_A, DATA_WIDTH_B);
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
      $fatal(1, "DP16KD %m: only REGMODE NOREG is modelled");
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
      $fatal(1, "DP16KD %m: unsupported RESETMODE");
    if (!write_mode_ok(WRITEMODE_A) || !write_mode_ok(WRITEMODE_B))
      $fatal(1, "DP16KD %m: unsupported WRITEMODE");
    if (!(CLKAMUX == "CLKA" || CLKAMUX == "INV") || !(CLKBMUX == "CLKB" || CLKBMUX == "INV") ||
        WEAMUX != "WEA" || WEBMUX != "WEB" || CEAMUX != "CEA" || CEBMUX != "CEB" ||
        RSTAMUX != "RSTA" || RSTBMUX != "RSTB")
      $fatal(1, "DP16KD %m: unsupported control inversion");
  end

  // --------------------------------------------------------------------------
  // Array and initial contents
  // --------------------------------------------------------------------------
  // The array is 1,024 rows of 18 bits. INITVAL_nn holds rows 16 nn to
  // 16 nn + 15, each in 18 bits of a 20-bit field. A 36-bit word w is rows
  // 2 w (DIA, DOA) and 2 w + 1 (DIB, DOB). Narrower ports address 9-bit
  // halves of a row, and within a half the low 8 bits for widths 1 to 4.
  localparam int ROWS = 1024;

  localparam bit [64*320-1:0] INIT_TABLE = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
  };

  logic [17:0] rows [ROWS];

  initial
    for (int row = 0; row < ROWS; row++)
      rows[row] = INIT_TABLE[row * 20 +: 18];

  // --------------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------------
  wire [17:0] din_a  = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                        DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] din_b  = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                        DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] addr_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
                        ADA3, ADA2, ADA1, ADA0};
  wire [13:0] addr_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
                        ADB3, ADB2, ADB1, ADB0};

  wire clock_a  = (CLKAMUX == "INV") ? ~CLKA : CLKA;
  wire clock_b  = (CLKBMUX == "INV") ? ~CLKB : CLKB;
  wire select_a = ({CSA2, CSA1, CSA0} == csdecode(CSDECODE_A));
  wire select_b = ({CSB2, CSB1, CSB0} == csdecode(CSDECODE_B));

  function automatic logic [2:0] csdecode(input string text);
    logic [2:0] value;
    value = 3'b000;
    for (int i = 2; i < text.len(); i++)
      value = {value[1:0], text[i] == "1"};
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Port access
  // --------------------------------------------------------------------------
  // A word of width bits at address sits at bit offset of row. In the 18- and
  // 36-bit modes AD1 and AD0 (and AD3, AD2 at 36 bits) are byte write enables.
  function automatic int row_of(input int width, input logic [13:0] addr);
    if (width == 36)
      return {addr[13:5], 1'b0};
    return addr[13:4];
  endfunction

  function automatic int offset_of(input int width, input logic [13:0] addr);
    case (width)
      9:       return 9 * addr[3];
      4:       return 9 * addr[3] + 4 * addr[2];
      2:       return 9 * addr[3] + 2 * addr[2:1];
      1:       return 9 * addr[3] + addr[2:0];
      default: return 0;
    endcase
  endfunction

  function automatic logic [17:0] read_word(input int width, input logic [17:0] row_value,
                                            input int offset);
    logic [17:0] mask;
    mask = (width >= 18) ? 18'h3ffff : ((18'd1 << width) - 18'd1);
    return (row_value >> offset) & mask;
  endfunction

  // New row value after a write of data under the byte enables
  function automatic logic [17:0] merge(input int width, input logic [17:0] row_value,
                                        input int offset, input logic [17:0] data,
                                        input logic [1:0] byte_enable);
    logic [17:0] mask;
    if (width >= 18)
      mask = {{9{byte_enable[1]}}, {9{byte_enable[0]}}};
    else
      mask = ((18'd1 << width) - 18'd1) << offset;
    return (row_value & ~mask) | ((data << offset) & mask);
  endfunction

  // A synchronous reset clears the output and blocks the write. In ASYNC
  // mode the reset acts at once and holds through clock edges. Each write
  // replaces its whole row, so both ports writing one row on one edge keep
  // only one of the two writes.
  wire async_reset_a = (RESETMODE == "ASYNC") && RSTA;
  wire async_reset_b = (RESETMODE == "ASYNC") && RSTB;

  logic [17:0] dout_a = 18'd0;
  logic [17:0] dout_b = 18'd0;
  logic [17:0] wide_low_b = 18'd0;

  // Port A; at 36 bits it is the write side and reads nothing
  always @(posedge clock_a or posedge async_reset_a) begin
    if (RSTA) begin
      dout_a <= 18'd0;
    end else if (CEA && select_a) begin
      int          row, offset;
      logic [17:0] old_row, new_row;
      row     = row_of(DATA_WIDTH_A, addr_a);
      offset  = offset_of(DATA_WIDTH_A, addr_a);
      old_row = rows[row];
      new_row = merge(DATA_WIDTH_A, old_row, offset, din_a, addr_a[1:0]);
      if (DATA_WIDTH_A == 36) begin
        if (WEA) begin
          rows[row]     <= new_row;
          rows[row + 1] <= merge(18, rows[row + 1], 0, din_b, addr_a[3:2]);
        end
      end else if (WEA) begin
        rows[row] <= new_row;
        if (WRITEMODE_A == "WRITETHROUGH")
          dout_a <= read_word(DATA_WIDTH_A, new_row, offset);
        else if (WRITEMODE_A == "READBEFOREWRITE")
          dout_a <= read_word(DATA_WIDTH_A, old_row, offset);
      end else begin
        dout_a <= read_word(DATA_WIDTH_A, old_row, offset);
      end
    end
  end

  // Port B; at 36 bits it is the read side and its low half leaves on DOA
  always @(posedge clock_b or posedge async_reset_b) begin
    if (RSTB) begin
      dout_b     <= 18'd0;
      wide_low_b <= 18'd0;
    end else if (CEB && select_b) begin
      int          row, offset;
      logic [17:0] old_row, new_row;
      row     = row_of(DATA_WIDTH_B, addr_b);
      offset  = offset_of(DATA_WIDTH_B, addr_b);
      old_row = rows[row];
      new_row = merge(DATA_WIDTH_B, old_row, offset, din_b, addr_b[1:0]);
      if (DATA_WIDTH_B == 36) begin
        wide_low_b <= old_row;
        dout_b     <= rows[row + 1];
      end else if (WEB) begin
        rows[row] <= new_row;
        if (WRITEMODE_B == "WRITETHROUGH")
          dout_b <= read_word(DATA_WIDTH_B, new_row, offset);
        else if (WRITEMODE_B == "READBEFOREWRITE")
          dout_b <= read_word(DATA_WIDTH_B, old_row, offset);
      end else begin
        dout_b <= read_word(DATA_WIDTH_B, old_row, offset);
      end
    end
  end

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} =
         (DATA_WIDTH_B == 36) ? wide_low_b : dout_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dout_b;

endmodule

/* verilator lint_on MULTIDRIVEN */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on WIDTHTRUNC */

// Behavioral model of the ECP5 DP16KD block RAM
//
// Data widths 1 to 36, no output register or OUTREG (one more register,
// loaded on OCE), the three write modes, and chip selects that match
// CSDECODE. The array is 1,024 words of 18 bits, as the INITVAL parameters
// give it, and the 9-bit byte k of word w is bits [9k+8:9k].
`timescale 1ps/1ps
module DP16KD #(
  parameter integer DATA_WIDTH_A = 18,
  parameter integer DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter [319:0] INITVAL_00 = 320'h0,
  parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0,
  parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0,
  parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0,
  parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0,
  parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0,
  parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0,
  parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0,
  parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0,
  parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0,
  parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0,
  parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0,
  parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0,
  parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0,
  parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0,
  parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0,
  parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0,
  parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0,
  parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0,
  parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0,
  parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0,
  parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0,
  parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0,
  parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0,
  parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0,
  parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0,
  parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0,
  parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0,
  parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0,
  parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0,
  parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0,
  parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0,
  parameter [319:0] INITVAL_3F = 320'h0
) (
  input DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input CEA, OCEA, CLKA, WEA, RSTA,
  input CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input CEB, OCEB, CLKB, WEB, RSTB,
  input CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  // no localparam here, because synthesis reads this file for the port and
  // parameter list of the blackbox, and would take it as a parameter
  function [319:0] init_row(input integer row);
    case (row)
      0: init_row = INITVAL_00;
      1: init_row = INITVAL_01;
      2: init_row = INITVAL_02;
      3: init_row = INITVAL_03;
      4: init_row = INITVAL_04;
      5: init_row = INITVAL_05;
      6: init_row = INITVAL_06;
      7: init_row = INITVAL_07;
      8: init_row = INITVAL_08;
      9: init_row = INITVAL_09;
      10: init_row = INITVAL_0A;
      11: init_row = INITVAL_0B;
      12: init_row = INITVAL_0C;
      13: init_row = INITVAL_0D;
      14: init_row = INITVAL_0E;
      15: init_row = INITVAL_0F;
      16: init_row = INITVAL_10;
      17: init_row = INITVAL_11;
      18: init_row = INITVAL_12;
      19: init_row = INITVAL_13;
      20: init_row = INITVAL_14;
      21: init_row = INITVAL_15;
      22: init_row = INITVAL_16;
      23: init_row = INITVAL_17;
      24: init_row = INITVAL_18;
      25: init_row = INITVAL_19;
      26: init_row = INITVAL_1A;
      27: init_row = INITVAL_1B;
      28: init_row = INITVAL_1C;
      29: init_row = INITVAL_1D;
      30: init_row = INITVAL_1E;
      31: init_row = INITVAL_1F;
      32: init_row = INITVAL_20;
      33: init_row = INITVAL_21;
      34: init_row = INITVAL_22;
      35: init_row = INITVAL_23;
      36: init_row = INITVAL_24;
      37: init_row = INITVAL_25;
      38: init_row = INITVAL_26;
      39: init_row = INITVAL_27;
      40: init_row = INITVAL_28;
      41: init_row = INITVAL_29;
      42: init_row = INITVAL_2A;
      43: init_row = INITVAL_2B;
      44: init_row = INITVAL_2C;
      45: init_row = INITVAL_2D;
      46: init_row = INITVAL_2E;
      47: init_row = INITVAL_2F;
      48: init_row = INITVAL_30;
      49: init_row = INITVAL_31;
      50: init_row = INITVAL_32;
      51: init_row = INITVAL_33;
      52: init_row = INITVAL_34;
      53: init_row = INITVAL_35;
      54: init_row = INITVAL_36;
      55: init_row = INITVAL_37;
      56: init_row = INITVAL_38;
      57: init_row = INITVAL_39;
      58: init_row = INITVAL_3A;
      59: init_row = INITVAL_3B;
      60: init_row = INITVAL_3C;
      61: init_row = INITVAL_3D;
      62: init_row = INITVAL_3E;
      63: init_row = INITVAL_3F;
      default: init_row = 320'h0;
    endcase
  endfunction

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  // The last three characters of "0bXYZ" carry the select code in their low bits.
  wire select_a = {CSA2, CSA1, CSA0} == {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
  wire select_b = {CSB2, CSB1, CSB0} == {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};
  wire clock_a = (CLKAMUX == "INV") ? ~CLKA : CLKA;
  wire clock_b = (CLKBMUX == "INV") ? ~CLKB : CLKB;

  reg [17:0] memory [0:1023];
  integer i;
  initial
    for (i = 0; i < 1024; i = i + 1)
      memory[i] = init_row(i / 16) >> ((i % 16) * 20);

  // array position of bit k of unit u, the narrow modes skip the ninth bit of every byte
  function integer position(input integer width, input integer unit, input integer k);
    integer first;
    begin
      first = unit * width + k;
      position = width >= 9 ? first : (first / 8) * 9 + first % 8;
    end
  endfunction

  function integer unit_of(input integer width, input [13:0] address);
    case (width)
      1:  unit_of = address;
      2:  unit_of = address[13:1];
      4:  unit_of = address[13:2];
      9:  unit_of = address[13:3];
      18: unit_of = address[13:4];
      default: unit_of = address[13:5];
    endcase
  endfunction

  function [35:0] read_word(input integer width, input [13:0] address);
    integer unit, k, p;
    begin
      read_word = 36'd0;
      unit = unit_of(width, address);
      for (k = 0; k < width; k = k + 1) begin
        p = position(width, unit, k);
        read_word[k] = memory[p / 18][p % 18];
      end
    end
  endfunction

  // byte enables sit on the low address bits at 18 and 36 bits
  task write_word(input integer width, input [13:0] address, input [35:0] data);
    integer unit, k, p;
    begin
      unit = unit_of(width, address);
      for (k = 0; k < width; k = k + 1) begin
        p = position(width, unit, k);
        if (width < 18 || address[k / 9])
          memory[p / 18][p % 18] = data[k];
      end
    end
  endtask

  // port A writes, and in 36-bit mode takes its upper half from DIB
  reg [35:0] latch_a, latch_b, out_a, out_b;
  initial begin
    latch_a = 36'd0;
    latch_b = 36'd0;
    out_a = 36'd0;
    out_b = 36'd0;
  end

  always @(posedge clock_a or posedge RSTA)
    if (RSTA && RESETMODE == "ASYNC")
      latch_a <= 36'd0;
    else if (CEA && select_a) begin
      if (RSTA)
        latch_a <= 36'd0;
      else if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
        latch_a <= read_word(DATA_WIDTH_A, ada);
      else if (WRITEMODE_A == "WRITETHROUGH")
        latch_a <= DATA_WIDTH_A == 36 ? {dib, dia} : {18'd0, dia};
      if (WEA)
        write_word(DATA_WIDTH_A, ada, DATA_WIDTH_A == 36 ? {dib, dia} : {18'd0, dia});
    end

  always @(posedge clock_b or posedge RSTB)
    if (RSTB && RESETMODE == "ASYNC")
      latch_b <= 36'd0;
    else if (CEB && select_b) begin
      if (RSTB)
        latch_b <= 36'd0;
      else if (!WEB || WRITEMODE_B == "READBEFOREWRITE")
        latch_b <= read_word(DATA_WIDTH_B, adb);
      else if (WRITEMODE_B == "WRITETHROUGH")
        latch_b <= {18'd0, dib};
      if (WEB && DATA_WIDTH_B != 36)
        write_word(DATA_WIDTH_B, adb, {18'd0, dib});
    end

  // output registers
  always @(posedge clock_a)
    if (OCEA) out_a <= latch_a;
  always @(posedge clock_b)
    if (OCEB) out_b <= latch_b;

  wire [35:0] data_a = REGMODE_A == "OUTREG" ? out_a : latch_a;
  wire [35:0] data_b = REGMODE_B == "OUTREG" ? out_b : latch_b;

  // a 36-bit read comes out on port B, low half on DOA and high half on DOB
  wire [17:0] doa = DATA_WIDTH_B == 36 ? data_b[17:0] : data_a[17:0];
  wire [17:0] dob = DATA_WIDTH_B == 36 ? data_b[35:18] : data_b[17:0];
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;
endmodule

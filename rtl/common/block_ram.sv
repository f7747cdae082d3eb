// One DP16KD with its read output register, 1 to 36 bits wide
//
// Port A writes and port B reads. The read takes the address on read_enable
// and the output register takes the word on output_enable, so a word appears
// two edges after its address, as from a read register and a second one
// behind it. Synthesis does not infer the output register, and without it the
// data leaves the block RAM 5 ns after the clock on grade 7. At 36 bits the
// low half of the word leaves on the port A pins, so both output registers
// are enabled alike, which needs one clock on both ports. Below 36 bits the
// word leaves on the port B pins. The caller puts the word address at the top
// of the 14 address bits, as the DP16KD numbers them for its width.
module block_ram #(
  parameter int WIDTH = 4,
  // contents after configuration, in the 18-bit rows of the INITVAL parameters
  parameter logic [1023:0][17:0] INIT = {1024{18'd0}}
) (
  input  logic             write_clk,
  input  logic             write_enable,
  input  logic [13:0]      write_address,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clk,
  input  logic             read_enable,
  input  logic             output_enable,
  input  logic [13:0]      read_address,
  output logic [WIDTH-1:0] read_data
);
  localparam bit WIDE = WIDTH > 18;

  logic [13:0] write_select;
  logic [35:0] data_in;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] data_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // byte enables sit on the low address bits, four at 36 bits and two at 18
  always_comb begin
    write_select = write_address;
    if (WIDE)             write_select[3:0] = 4'b1111;
    else if (WIDTH > 9)   write_select[1:0] = 2'b11;
  end

  assign data_in = 36'(write_data);

  if (WIDE) begin : wide_word
    assign read_data = data_out[WIDTH-1:0];
  end else begin : narrow_word
    assign read_data = data_out[18 +: WIDTH];
  end

  // sixteen rows of 18 bits, each padded to 20
  function automatic logic [319:0] init_slice(input int index);
    logic [319:0] slice;
    slice = '0;
    for (int i = 0; i < 16; i++) slice[20 * i +: 18] = INIT[16 * index + i];
    return slice;
  endfunction

  DP16KD #(
    .INITVAL_00(init_slice(0)), .INITVAL_01(init_slice(1)), .INITVAL_02(init_slice(2)), .INITVAL_03(init_slice(3)),
    .INITVAL_04(init_slice(4)), .INITVAL_05(init_slice(5)), .INITVAL_06(init_slice(6)), .INITVAL_07(init_slice(7)),
    .INITVAL_08(init_slice(8)), .INITVAL_09(init_slice(9)), .INITVAL_0A(init_slice(10)), .INITVAL_0B(init_slice(11)),
    .INITVAL_0C(init_slice(12)), .INITVAL_0D(init_slice(13)), .INITVAL_0E(init_slice(14)), .INITVAL_0F(init_slice(15)),
    .INITVAL_10(init_slice(16)), .INITVAL_11(init_slice(17)), .INITVAL_12(init_slice(18)), .INITVAL_13(init_slice(19)),
    .INITVAL_14(init_slice(20)), .INITVAL_15(init_slice(21)), .INITVAL_16(init_slice(22)), .INITVAL_17(init_slice(23)),
    .INITVAL_18(init_slice(24)), .INITVAL_19(init_slice(25)), .INITVAL_1A(init_slice(26)), .INITVAL_1B(init_slice(27)),
    .INITVAL_1C(init_slice(28)), .INITVAL_1D(init_slice(29)), .INITVAL_1E(init_slice(30)), .INITVAL_1F(init_slice(31)),
    .INITVAL_20(init_slice(32)), .INITVAL_21(init_slice(33)), .INITVAL_22(init_slice(34)), .INITVAL_23(init_slice(35)),
    .INITVAL_24(init_slice(36)), .INITVAL_25(init_slice(37)), .INITVAL_26(init_slice(38)), .INITVAL_27(init_slice(39)),
    .INITVAL_28(init_slice(40)), .INITVAL_29(init_slice(41)), .INITVAL_2A(init_slice(42)), .INITVAL_2B(init_slice(43)),
    .INITVAL_2C(init_slice(44)), .INITVAL_2D(init_slice(45)), .INITVAL_2E(init_slice(46)), .INITVAL_2F(init_slice(47)),
    .INITVAL_30(init_slice(48)), .INITVAL_31(init_slice(49)), .INITVAL_32(init_slice(50)), .INITVAL_33(init_slice(51)),
    .INITVAL_34(init_slice(52)), .INITVAL_35(init_slice(53)), .INITVAL_36(init_slice(54)), .INITVAL_37(init_slice(55)),
    .INITVAL_38(init_slice(56)), .INITVAL_39(init_slice(57)), .INITVAL_3A(init_slice(58)), .INITVAL_3B(init_slice(59)),
    .INITVAL_3C(init_slice(60)), .INITVAL_3D(init_slice(61)), .INITVAL_3E(init_slice(62)), .INITVAL_3F(init_slice(63)),
    .DATA_WIDTH_A(WIDTH), .DATA_WIDTH_B(WIDTH),
    .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
    .RESETMODE("SYNC"), .GSR("DISABLED"),
    .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL")
  ) ram (
    .CLKA(write_clk), .CEA(write_enable), .OCEA(WIDE ? output_enable : 1'b0), .RSTA(1'b0), .WEA(1'b1),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .ADA13(write_select[13]), .ADA12(write_select[12]), .ADA11(write_select[11]),
    .ADA10(write_select[10]), .ADA9(write_select[9]), .ADA8(write_select[8]),
    .ADA7(write_select[7]), .ADA6(write_select[6]), .ADA5(write_select[5]),
    .ADA4(write_select[4]), .ADA3(write_select[3]), .ADA2(write_select[2]),
    .ADA1(write_select[1]), .ADA0(write_select[0]),
    .DIA17(data_in[17]), .DIA16(data_in[16]), .DIA15(data_in[15]),
    .DIA14(data_in[14]), .DIA13(data_in[13]), .DIA12(data_in[12]),
    .DIA11(data_in[11]), .DIA10(data_in[10]), .DIA9(data_in[9]),
    .DIA8(data_in[8]), .DIA7(data_in[7]), .DIA6(data_in[6]),
    .DIA5(data_in[5]), .DIA4(data_in[4]), .DIA3(data_in[3]),
    .DIA2(data_in[2]), .DIA1(data_in[1]), .DIA0(data_in[0]),
    .DOA17(data_out[17]), .DOA16(data_out[16]), .DOA15(data_out[15]),
    .DOA14(data_out[14]), .DOA13(data_out[13]), .DOA12(data_out[12]),
    .DOA11(data_out[11]), .DOA10(data_out[10]), .DOA9(data_out[9]),
    .DOA8(data_out[8]), .DOA7(data_out[7]), .DOA6(data_out[6]),
    .DOA5(data_out[5]), .DOA4(data_out[4]), .DOA3(data_out[3]),
    .DOA2(data_out[2]), .DOA1(data_out[1]), .DOA0(data_out[0]),

    .CLKB(read_clk), .CEB(read_enable), .OCEB(output_enable), .RSTB(1'b0), .WEB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .ADB13(read_address[13]), .ADB12(read_address[12]), .ADB11(read_address[11]),
    .ADB10(read_address[10]), .ADB9(read_address[9]), .ADB8(read_address[8]),
    .ADB7(read_address[7]), .ADB6(read_address[6]), .ADB5(read_address[5]),
    .ADB4(read_address[4]), .ADB3(read_address[3]), .ADB2(read_address[2]),
    .ADB1(read_address[1]), .ADB0(read_address[0]),
    .DIB17(data_in[35]), .DIB16(data_in[34]), .DIB15(data_in[33]),
    .DIB14(data_in[32]), .DIB13(data_in[31]), .DIB12(data_in[30]),
    .DIB11(data_in[29]), .DIB10(data_in[28]), .DIB9(data_in[27]),
    .DIB8(data_in[26]), .DIB7(data_in[25]), .DIB6(data_in[24]),
    .DIB5(data_in[23]), .DIB4(data_in[22]), .DIB3(data_in[21]),
    .DIB2(data_in[20]), .DIB1(data_in[19]), .DIB0(data_in[18]),
    .DOB17(data_out[35]), .DOB16(data_out[34]), .DOB15(data_out[33]),
    .DOB14(data_out[32]), .DOB13(data_out[31]), .DOB12(data_out[30]),
    .DOB11(data_out[29]), .DOB10(data_out[28]), .DOB9(data_out[27]),
    .DOB8(data_out[26]), .DOB7(data_out[25]), .DOB6(data_out[24]),
    .DOB5(data_out[23]), .DOB4(data_out[22]), .DOB3(data_out[21]),
    .DOB2(data_out[20]), .DOB1(data_out[19]), .DOB0(data_out[18])
  );
endmodule

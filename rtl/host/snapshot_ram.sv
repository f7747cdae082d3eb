// One DP16KD that takes a 32-bit word in one write and reads it in entries
//
// The write port takes 36 bits in one row, and the read port gives one entry
// of 1, 2 or 4 bits, picked by the read address, so the block RAM is both the
// copy and its read mux. Narrow reads skip the ninth bit of every byte, as in
// block_ram, so only 32 bits of the row can be read back. The read has the
// timing of block_ram, and read_reset clears the word that is read instead.
module snapshot_ram #(
  parameter int ENTRY_BITS = 2,
  localparam int ENTRIES = 32 / ENTRY_BITS,
  localparam int ENTRY_INDEX = $clog2(ENTRIES)
) (
  input  logic                   write_clk,
  input  logic                   write_enable,
  input  logic [31:0]            write_data,

  input  logic                   read_clk,
  input  logic                   read_reset,
  input  logic [ENTRY_INDEX-1:0] read_entry,
  output logic [ENTRY_BITS-1:0]  read_data
);
  if (ENTRY_BITS != 1 && ENTRY_BITS != 2 && ENTRY_BITS != 4) begin : width_check
    $error("snapshot_ram: entries of 1, 2 or 4 bits");
  end

  // row 0 only, with all four byte enables on the low address bits
  localparam logic [13:0] WRITE_SELECT = 14'b00000000001111;

  logic [13:0] read_select;
  logic [35:0] data_in;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] data_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_select = 14'(read_entry) << $clog2(ENTRY_BITS);
  assign read_data   = data_out[ENTRY_BITS-1:0];

  always_comb begin
    data_in = '0;
    for (int n = 0; n < 32; n++) data_in[(n / 8) * 9 + n % 8] = write_data[n];
  end

  /* verilator lint_off PINCONNECTEMPTY */
  DP16KD #(
    .DATA_WIDTH_A(36), .DATA_WIDTH_B(ENTRY_BITS),
    .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
    .RESETMODE("SYNC"), .GSR("DISABLED"),
    .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL")
  ) ram (
    .CLKA(write_clk), .CEA(write_enable), .OCEA(1'b0), .RSTA(1'b0), .WEA(1'b1),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .ADA13(WRITE_SELECT[13]), .ADA12(WRITE_SELECT[12]), .ADA11(WRITE_SELECT[11]),
    .ADA10(WRITE_SELECT[10]), .ADA9(WRITE_SELECT[9]), .ADA8(WRITE_SELECT[8]),
    .ADA7(WRITE_SELECT[7]), .ADA6(WRITE_SELECT[6]), .ADA5(WRITE_SELECT[5]),
    .ADA4(WRITE_SELECT[4]), .ADA3(WRITE_SELECT[3]), .ADA2(WRITE_SELECT[2]),
    .ADA1(WRITE_SELECT[1]), .ADA0(WRITE_SELECT[0]),
    .DIA17(data_in[17]), .DIA16(data_in[16]), .DIA15(data_in[15]),
    .DIA14(data_in[14]), .DIA13(data_in[13]), .DIA12(data_in[12]),
    .DIA11(data_in[11]), .DIA10(data_in[10]), .DIA9(data_in[9]),
    .DIA8(data_in[8]), .DIA7(data_in[7]), .DIA6(data_in[6]),
    .DIA5(data_in[5]), .DIA4(data_in[4]), .DIA3(data_in[3]),
    .DIA2(data_in[2]), .DIA1(data_in[1]), .DIA0(data_in[0]),
    .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
    .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),

    .CLKB(read_clk), .CEB(1'b1), .OCEB(1'b1), .RSTB(read_reset), .WEB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .ADB13(read_select[13]), .ADB12(read_select[12]), .ADB11(read_select[11]),
    .ADB10(read_select[10]), .ADB9(read_select[9]), .ADB8(read_select[8]),
    .ADB7(read_select[7]), .ADB6(read_select[6]), .ADB5(read_select[5]),
    .ADB4(read_select[4]), .ADB3(read_select[3]), .ADB2(read_select[2]),
    .ADB1(read_select[1]), .ADB0(read_select[0]),
    .DIB17(data_in[35]), .DIB16(data_in[34]), .DIB15(data_in[33]),
    .DIB14(data_in[32]), .DIB13(data_in[31]), .DIB12(data_in[30]),
    .DIB11(data_in[29]), .DIB10(data_in[28]), .DIB9(data_in[27]),
    .DIB8(data_in[26]), .DIB7(data_in[25]), .DIB6(data_in[24]),
    .DIB5(data_in[23]), .DIB4(data_in[22]), .DIB3(data_in[21]),
    .DIB2(data_in[20]), .DIB1(data_in[19]), .DIB0(data_in[18]),
    .DOB17(data_out[17]), .DOB16(data_out[16]), .DOB15(data_out[15]),
    .DOB14(data_out[14]), .DOB13(data_out[13]), .DOB12(data_out[12]),
    .DOB11(data_out[11]), .DOB10(data_out[10]), .DOB9(data_out[9]),
    .DOB8(data_out[8]), .DOB7(data_out[7]), .DOB6(data_out[6]),
    .DOB5(data_out[5]), .DOB4(data_out[4]), .DOB3(data_out[3]),
    .DOB2(data_out[2]), .DOB1(data_out[1]), .DOB0(data_out[0])
  );
  /* verilator lint_on PINCONNECTEMPTY */
endmodule

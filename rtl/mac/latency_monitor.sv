// Primitive age check at the moment a datagram starts on the pins
//
// The packer writes each primitive's arrival stamp into a table indexed by
// buffer and position. At frame start we take the sys_clk copy of the timebase
// and walk the stamps of that datagram, one per cycle, counting every primitive
// and every one older than the budget, and keeping the worst age seen. The
// timebase restarts from zero with the group_clk reset, so we count the
// restarts, every primitive carries the count of the cycle in which port A
// took it, and a stamp from before the latest restart is counted as sent but
// has no age.
module latency_monitor (
  input  logic        clk,
  input  logic        rst,
  input  logic [23:0] timebase,
  input  logic [23:0] budget,

  output logic [3:0]  epoch,

  input  logic        stamp_write,
  input  logic [7:0]  stamp_addr,
  input  logic [23:0] stamp_value,
  input  logic [3:0]  stamp_epoch,

  input  logic        frame_start,
  input  logic        frame_buffer,
  input  logic [6:0]  frame_count,

  output logic        busy,
  output logic [31:0] sent_count,
  output logic [31:0] late_count,
  output logic [23:0] worst_age,
  output logic        age_ready,
  output logic [23:0] age
);
  // timebase restarts
  // A restart shows as a step of more than three ticks, because the timebase
  // advances at most one tick per sys_clk cycle. A restart from within three
  // ticks of the wrap is caught instead by the timebase staying at zero for
  // four cycles, which a running timebase never does. The four values that
  // may follow are added a cycle ahead, so the test needs no carry chain.
  //
  // The compares are registered and the restart is decided from them in the
  // next cycle, so a frame takes the timebase of the cycle before its start,
  // which keeps the restart and the age in step. The zero-run state that the
  // decision needs is kept one cycle behind for the same reason.
  //
  // Our copy of the timebase leaves our own reset at zero and then steps to
  // the running value. That step is no restart, so restarts are counted only
  // after the copy has been away from zero before the step.
  logic [3:0][23:0] expected;
  logic [3:0]       in_step;
  logic [1:0]       zero_run;
  logic             at_zero, zero_held, zero_taken, zero_taken_now, restart;
  logic             copy_moved, copy_running;
  logic [3:0]       epoch_now;
  logic [23:0]      last_timebase;

  assign restart        = in_step == '0 || (zero_held && !zero_taken);
  assign zero_taken_now = at_zero && (zero_taken || restart);
  assign epoch_now      = restart && copy_running ? epoch + 1'b1 : epoch;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      expected      <= '0;
      in_step       <= '1;
      last_timebase <= '0;
      zero_run      <= '0;
      at_zero       <= 1'b0;
      zero_held     <= 1'b0;
      zero_taken    <= 1'b0;
      copy_moved    <= 1'b0;
      copy_running  <= 1'b0;
      epoch         <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        expected[k] <= timebase + 24'(k);
        in_step[k]  <= timebase == expected[k];
      end
      last_timebase <= timebase;
      zero_run      <= timebase != '0 ? 2'd0 : zero_run == 2'd3 ? zero_run : zero_run + 1'b1;
      at_zero       <= timebase == '0;
      zero_held     <= timebase == '0 && zero_run == 2'd3;
      zero_taken    <= zero_taken_now;
      copy_moved    <= copy_moved || timebase != '0;
      copy_running  <= copy_moved;
      epoch         <= epoch_now;
    end

  // stamp table
  // The table is one block RAM of 512 x 36, instantiated by hand for its
  // output register, because synthesis does not infer it and the bare output
  // takes 5 ns on grade 7. Its read and output registers give the same two
  // cycles as the two fabric registers they replace, before the subtraction.
  // The packer writes the stamps of one buffer while we scan the other, so
  // no entry is read and written at once.
  logic [23:0] now;
  logic [3:0]  scan_epoch;
  logic        scan_buffer;
  logic [6:0]  scan_index, scan_left;
  logic        read_valid, stamp_valid, age_valid, judged;
  logic [27:0] stamp;
  logic [13:0] write_select, read_select;
  logic [35:0] stamp_in;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] stamp_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // a 36-bit write takes its byte enables from the four low address bits
  assign write_select = {1'b0, stamp_addr, 5'b01111};
  assign read_select  = {1'b0, scan_buffer, scan_index, 5'b00000};
  assign stamp_in     = {8'd0, stamp_epoch, stamp_value};
  assign stamp        = stamp_out[27:0];

  DP16KD #(
    .DATA_WIDTH_A(36), .DATA_WIDTH_B(36),
    .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
    .RESETMODE("SYNC"), .GSR("DISABLED"),
    .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL")
  ) stamps (
    .CLKA(clk), .CEA(stamp_write), .OCEA(1'b1), .RSTA(1'b0), .WEA(1'b1),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .ADA13(write_select[13]), .ADA12(write_select[12]), .ADA11(write_select[11]),
    .ADA10(write_select[10]), .ADA9(write_select[9]), .ADA8(write_select[8]),
    .ADA7(write_select[7]), .ADA6(write_select[6]), .ADA5(write_select[5]),
    .ADA4(write_select[4]), .ADA3(write_select[3]), .ADA2(write_select[2]),
    .ADA1(write_select[1]), .ADA0(write_select[0]),
    .DIA17(stamp_in[17]), .DIA16(stamp_in[16]), .DIA15(stamp_in[15]),
    .DIA14(stamp_in[14]), .DIA13(stamp_in[13]), .DIA12(stamp_in[12]),
    .DIA11(stamp_in[11]), .DIA10(stamp_in[10]), .DIA9(stamp_in[9]),
    .DIA8(stamp_in[8]), .DIA7(stamp_in[7]), .DIA6(stamp_in[6]),
    .DIA5(stamp_in[5]), .DIA4(stamp_in[4]), .DIA3(stamp_in[3]),
    .DIA2(stamp_in[2]), .DIA1(stamp_in[1]), .DIA0(stamp_in[0]),
    .DOA17(stamp_out[17]), .DOA16(stamp_out[16]), .DOA15(stamp_out[15]),
    .DOA14(stamp_out[14]), .DOA13(stamp_out[13]), .DOA12(stamp_out[12]),
    .DOA11(stamp_out[11]), .DOA10(stamp_out[10]), .DOA9(stamp_out[9]),
    .DOA8(stamp_out[8]), .DOA7(stamp_out[7]), .DOA6(stamp_out[6]),
    .DOA5(stamp_out[5]), .DOA4(stamp_out[4]), .DOA3(stamp_out[3]),
    .DOA2(stamp_out[2]), .DOA1(stamp_out[1]), .DOA0(stamp_out[0]),

    .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .RSTB(1'b0), .WEB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .ADB13(read_select[13]), .ADB12(read_select[12]), .ADB11(read_select[11]),
    .ADB10(read_select[10]), .ADB9(read_select[9]), .ADB8(read_select[8]),
    .ADB7(read_select[7]), .ADB6(read_select[6]), .ADB5(read_select[5]),
    .ADB4(read_select[4]), .ADB3(read_select[3]), .ADB2(read_select[2]),
    .ADB1(read_select[1]), .ADB0(read_select[0]),
    .DIB17(stamp_in[35]), .DIB16(stamp_in[34]), .DIB15(stamp_in[33]),
    .DIB14(stamp_in[32]), .DIB13(stamp_in[31]), .DIB12(stamp_in[30]),
    .DIB11(stamp_in[29]), .DIB10(stamp_in[28]), .DIB9(stamp_in[27]),
    .DIB8(stamp_in[26]), .DIB7(stamp_in[25]), .DIB6(stamp_in[24]),
    .DIB5(stamp_in[23]), .DIB4(stamp_in[22]), .DIB3(stamp_in[21]),
    .DIB2(stamp_in[20]), .DIB1(stamp_in[19]), .DIB0(stamp_in[18]),
    .DOB17(stamp_out[35]), .DOB16(stamp_out[34]), .DOB15(stamp_out[33]),
    .DOB14(stamp_out[32]), .DOB13(stamp_out[31]), .DOB12(stamp_out[30]),
    .DOB11(stamp_out[29]), .DOB10(stamp_out[28]), .DOB9(stamp_out[27]),
    .DOB8(stamp_out[26]), .DOB7(stamp_out[25]), .DOB6(stamp_out[24]),
    .DOB5(stamp_out[23]), .DOB4(stamp_out[22]), .DOB3(stamp_out[21]),
    .DOB2(stamp_out[20]), .DOB1(stamp_out[19]), .DOB0(stamp_out[18])
  );

  // scan
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      busy       <= 1'b0;
      scan_left  <= '0;
      scan_index <= '0;
      read_valid  <= 1'b0;
      stamp_valid <= 1'b0;
      age_valid   <= 1'b0;
    end else begin
      read_valid  <= busy && scan_left != 0;
      stamp_valid <= read_valid;
      age_valid   <= stamp_valid;
      if (frame_start) begin
        busy       <= 1'b1;
        scan_left  <= frame_count;
        scan_index <= '0;
      end else if (busy && scan_left != 0) begin
        scan_left  <= scan_left - 1'b1;
        scan_index <= scan_index + 1'b1;
      end else if (!read_valid && !stamp_valid && !age_valid) begin
        busy       <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (frame_start) begin
      now         <= last_timebase;
      scan_epoch  <= epoch_now;
      scan_buffer <= frame_buffer;
    end

  // ages are taken modulo 2^24 ticks, so they are exact up to 167 ms
  always_ff @(posedge clk) begin
    age    <= now - stamp[23:0];
    judged <= stamp[27:24] == scan_epoch;
  end

  // The two compares are the borrows of subtractions, which map onto one
  // carry chain each. A plain compare also gets a LUT tree over the
  // difference bits, which is too slow in front of the wide enables.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] over_budget, over_worst;
  /* verilator lint_on UNUSEDSIGNAL */

  assign over_budget = {1'b0, budget} - {1'b0, age};
  assign over_worst  = {1'b0, worst_age} - {1'b0, age};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sent_count <= '0;
      late_count <= '0;
      worst_age  <= '0;
    end else if (age_valid) begin
      sent_count <= sent_count + 1'b1;
      if (judged && over_budget[24]) late_count <= late_count + 1'b1;
      if (judged && over_worst[24])  worst_age  <= age;
    end

  assign age_ready = age_valid && judged;
endmodule

// Trigger primitive packer for port A
//
// Primitives are written byte by byte into one of two 512-byte payload buffers
// while the other one is sent. A buffer is closed and handed to the transmitter
// when the next primitive would not fit or when its first primitive has waited
// flush_cycles, and it is refilled only after the transmitter releases it. The
// arrival stamp of every primitive goes to the latency monitor beside it,
// together with the timebase epoch that came with the primitive.
module prim_packer
  import rich_pkg::*;
  import mac_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] flush_cycles,

  input  logic        prim_valid,
  output logic        prim_ready,
  input  primitive_t  prim,
  input  logic [3:0]  prim_epoch,

  input  logic [9:0]  rd_addr,
  output logic [7:0]  rd_data,

  output logic        desc_valid,
  input  logic        desc_take,
  output logic        desc_buffer,
  output logic [8:0]  desc_bytes,
  output logic [6:0]  desc_count,
  output logic [15:0] desc_sequence,

  input  logic        release_valid,
  input  logic        release_buffer,

  output logic        stamp_write,
  output logic [7:0]  stamp_addr,
  output logic [23:0] stamp_value,
  output logic [3:0]  stamp_epoch
);
  // input register
  primitive_t hold;
  logic [3:0] hold_epoch;
  logic       hold_valid;
  logic [4:0] hold_bytes, hold_bytes_next, prim_bytes;
  logic       take, close;

  always_comb
    case (prim.ring_count)
      2'd0:    prim_bytes = 5'd6;
      2'd1:    prim_bytes = 5'd12;
      2'd2:    prim_bytes = 5'd18;
      default: prim_bytes = 5'd24;
    endcase

  assign hold_bytes_next = (prim_valid && prim_ready) ? prim_bytes : hold_bytes;

  // nothing is taken while in reset, or the reset would drop it
  assign prim_ready = !hold_valid && !rst;

  always_ff @(posedge clk or posedge rst)
    if (rst)                            hold_valid <= 1'b0;
    else if (prim_valid && prim_ready)  hold_valid <= 1'b1;
    else if (take)                      hold_valid <= 1'b0;

  // The wide registers below load whenever they are free rather than on a
  // transfer, so that their enables come straight from a register. What they
  // load in between is never used.
  always_ff @(posedge clk) begin
    if (!hold_valid) begin
      hold       <= prim;
      hold_epoch <= prim_epoch;
    end
    hold_bytes <= hold_bytes_next;
  end

  // fill state
  logic         fill_buffer;
  logic [1:0]   busy;
  logic [8:0]   used;
  logic [8:0]   room;
  logic [6:0]   count;
  logic [15:0]  datagram_number;
  logic [15:0]  wait_cycles;
  logic         writing;
  logic [4:0]   bytes_left;
  logic [191:0] shift;
  logic         fits, timed_out;

  // The fit compares are borrows of subtractions, one carry chain each,
  // where a plain compare would get a LUT tree behind the chain. They are
  // made for the held size and for a new primitive's size alike, and the
  // transfer picks one of them afterwards.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0] held_below, held_above, new_below, new_above;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       held_fits, new_fits;

  assign held_below = {5'b0, hold_bytes} - {1'b0, room};
  assign held_above = {1'b0, room} - {5'b0, hold_bytes};
  assign new_below  = {5'b0, prim_bytes} - {1'b0, room};
  assign new_above  = {1'b0, room} - {5'b0, prim_bytes};
  assign held_fits  = writing ? held_below[9] : !held_above[9];
  assign new_fits   = writing ? new_below[9] : !new_above[9];

  assign take      = !writing && hold_valid && !busy[fill_buffer] && fits && !timed_out;
  assign close     = !writing && count != 0 && !desc_valid && (timed_out || (hold_valid && !fits));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fill_buffer <= 1'b0;
      busy        <= '0;
      used        <= '0;
      room        <= 9'(PRIM_SPACE);
      timed_out   <= 1'b0;
      fits        <= 1'b1;
      count       <= '0;
      datagram_number    <= '0;
      wait_cycles <= '0;
      writing     <= 1'b0;
      bytes_left  <= '0;
      desc_valid  <= 1'b0;
    end else begin
      // registered, so a flush starts one cycle after the limit
      timed_out <= count != 0 && wait_cycles >= flush_cycles;

      // The fit of the held primitive is worked out for the room of the next
      // cycle, so that take and close start from registers. A closed buffer
      // has room for any primitive.
      fits <= close || ((prim_valid && prim_ready) ? new_fits : held_fits);

      if (count == 0)                 wait_cycles <= '0;
      else if (wait_cycles != '1)     wait_cycles <= wait_cycles + 1'b1;

      if (take) begin
        writing    <= 1'b1;
        bytes_left <= hold_bytes;
        count      <= count + 1'b1;
      end else if (writing) begin
        used       <= used + 1'b1;
        room       <= room - 1'b1;
        bytes_left <= bytes_left - 1'b1;
        if (bytes_left == 5'd1) writing <= 1'b0;
      end

      if (desc_take) desc_valid <= 1'b0;

      if (close) begin
        desc_valid       <= 1'b1;
        busy[fill_buffer] <= 1'b1;
        fill_buffer      <= !fill_buffer;
        used             <= '0;
        room             <= 9'(PRIM_SPACE);
        count            <= '0;
        wait_cycles      <= '0;
        datagram_number         <= datagram_number + 1'b1;
      end

      if (release_valid) busy[release_buffer] <= 1'b0;
    end

  always_ff @(posedge clk)
    if (close) begin
      desc_buffer   <= fill_buffer;
      desc_bytes    <= used;
      desc_count    <= count;
      desc_sequence <= datagram_number;
    end

  // primitive bytes, header first and ring 0 next
  always_ff @(posedge clk)
    if (!writing)
      shift <= {hold.slot, hold.tdc_time,
                hold.ring_count, hold.truncated, hold.seed_skipped, hold.damage,
                hold.rings[0], hold.rings[1], hold.rings[2]};
    else
      shift <= shift << 8;

  // stamps
  always_ff @(posedge clk or posedge rst)
    if (rst) stamp_write <= 1'b0;
    else     stamp_write <= take;

  always_ff @(posedge clk)
    if (!writing) begin
      stamp_addr  <= {fill_buffer, count};
      stamp_value <= hold.stamp;
      stamp_epoch <= hold_epoch;
    end

  // payload buffers
  // The block RAM is instantiated by hand for its output register, because
  // synthesis does not infer it and the bare output takes 5 ns on grade 7.
  // That register is the second read stage, so the data arrives two cycles
  // after the address, as the transmitter expects (it reads two bytes ahead).
  // The transmitter reads only the buffer that is not being filled (an ARP
  // reply may read ahead into it, but drops those bytes), so port A of the
  // RAM only writes and port B only reads, with no read-during-write case.
  logic [13:0] write_address, read_address;
  logic [17:0] write_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] read_word, write_side;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_address = {1'b0, fill_buffer, used, 3'b000};
  assign read_address  = {1'b0, rd_addr, 3'b000};
  assign write_word    = {10'd0, shift[191:184]};
  assign rd_data       = read_word[7:0];

  DP16KD #(
    .DATA_WIDTH_A(9), .DATA_WIDTH_B(9),
    .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
    .RESETMODE("SYNC"), .GSR("DISABLED"),
    .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL")
  ) payload (
    .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .RSTA(1'b0), .WEA(writing),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .ADA13(write_address[13]), .ADA12(write_address[12]), .ADA11(write_address[11]),
    .ADA10(write_address[10]), .ADA9(write_address[9]), .ADA8(write_address[8]),
    .ADA7(write_address[7]), .ADA6(write_address[6]), .ADA5(write_address[5]),
    .ADA4(write_address[4]), .ADA3(write_address[3]), .ADA2(write_address[2]),
    .ADA1(write_address[1]), .ADA0(write_address[0]),
    .DIA17(write_word[17]), .DIA16(write_word[16]), .DIA15(write_word[15]),
    .DIA14(write_word[14]), .DIA13(write_word[13]), .DIA12(write_word[12]),
    .DIA11(write_word[11]), .DIA10(write_word[10]), .DIA9(write_word[9]),
    .DIA8(write_word[8]), .DIA7(write_word[7]), .DIA6(write_word[6]),
    .DIA5(write_word[5]), .DIA4(write_word[4]), .DIA3(write_word[3]),
    .DIA2(write_word[2]), .DIA1(write_word[1]), .DIA0(write_word[0]),
    .DOA17(write_side[17]), .DOA16(write_side[16]), .DOA15(write_side[15]),
    .DOA14(write_side[14]), .DOA13(write_side[13]), .DOA12(write_side[12]),
    .DOA11(write_side[11]), .DOA10(write_side[10]), .DOA9(write_side[9]),
    .DOA8(write_side[8]), .DOA7(write_side[7]), .DOA6(write_side[6]),
    .DOA5(write_side[5]), .DOA4(write_side[4]), .DOA3(write_side[3]),
    .DOA2(write_side[2]), .DOA1(write_side[1]), .DOA0(write_side[0]),

    .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .RSTB(1'b0), .WEB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .ADB13(read_address[13]), .ADB12(read_address[12]), .ADB11(read_address[11]),
    .ADB10(read_address[10]), .ADB9(read_address[9]), .ADB8(read_address[8]),
    .ADB7(read_address[7]), .ADB6(read_address[6]), .ADB5(read_address[5]),
    .ADB4(read_address[4]), .ADB3(read_address[3]), .ADB2(read_address[2]),
    .ADB1(read_address[1]), .ADB0(read_address[0]),
    .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
    .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
    .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
    .DOB17(read_word[17]), .DOB16(read_word[16]), .DOB15(read_word[15]),
    .DOB14(read_word[14]), .DOB13(read_word[13]), .DOB12(read_word[12]),
    .DOB11(read_word[11]), .DOB10(read_word[10]), .DOB9(read_word[9]),
    .DOB8(read_word[8]), .DOB7(read_word[7]), .DOB6(read_word[6]),
    .DOB5(read_word[5]), .DOB4(read_word[4]), .DOB3(read_word[3]),
    .DOB2(read_word[2]), .DOB1(read_word[1]), .DOB0(read_word[0])
  );
endmodule

// Trigger primitive packer for port A
//
// Primitives are written byte by byte into one of two 512-byte payload buffers
// while the other one is sent. A buffer is closed and handed to the transmitter
// when the next primitive would not fit or when its first primitive has waited
// flush_cycles, and it is refilled only after the transmitter releases it. The
// arrival stamp of every primitive goes to the latency monitor beside it.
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
  output logic [23:0] stamp_value
);
  // input register
  primitive_t hold;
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

  assign prim_ready = !hold_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst)                            hold_valid <= 1'b0;
    else if (prim_valid && prim_ready)  hold_valid <= 1'b1;
    else if (take)                      hold_valid <= 1'b0;

  always_ff @(posedge clk) begin
    if (prim_valid && prim_ready) hold <= prim;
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
      fits <= close || (writing ? {4'b0, hold_bytes_next} < room : {4'b0, hold_bytes_next} <= room);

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
    if (take)
      shift <= {hold.slot, hold.tdc_time,
                hold.ring_count, hold.truncated, hold.seed_overflow, hold.damage,
                hold.rings[0], hold.rings[1], hold.rings[2]};
    else if (writing)
      shift <= shift << 8;

  // stamps
  always_ff @(posedge clk or posedge rst)
    if (rst) stamp_write <= 1'b0;
    else     stamp_write <= take;

  always_ff @(posedge clk)
    if (take) begin
      stamp_addr  <= {fill_buffer, count};
      stamp_value <= hold.stamp;
    end

  // payload buffers
  // The read data is registered twice so that the block RAM output never feeds
  // logic directly, which the transmitter allows for by reading two bytes ahead.
  // The transmitter reads only the buffer that is not being filled (an ARP
  // reply may read ahead into it, but drops those bytes), so the RAM is
  // built without read-during-write logic.
  (* no_rw_check *) logic [7:0] payload [1024];
  logic [7:0] read_stage;

  always_ff @(posedge clk)
    if (writing) payload[{fill_buffer, used}] <= shift[191:184];

  always_ff @(posedge clk) begin
    read_stage <= payload[rd_addr];
    rd_data    <= read_stage;
  end
endmodule

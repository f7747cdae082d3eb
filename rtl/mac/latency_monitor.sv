// Primitive age check at the moment a datagram starts on the pins
//
// The packer writes each primitive's arrival stamp into a table indexed by
// buffer and position. At frame start we take the sys_clk copy of the timebase
// and walk the stamps of that datagram, one per cycle, counting every primitive
// and every one older than the budget, and keeping the worst age seen.
module latency_monitor (
  input  logic        clk,
  input  logic        rst,
  input  logic [23:0] timebase,
  input  logic [23:0] budget,

  input  logic        stamp_write,
  input  logic [7:0]  stamp_addr,
  input  logic [23:0] stamp_value,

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
  // The packer writes the stamps of one buffer while we scan the other, so
  // the RAM is built without read-during-write logic.
  (* no_rw_check *) logic [23:0] stamps [256];
  logic [23:0] now;
  logic        scan_buffer;
  logic [6:0]  scan_index, scan_left;
  logic        read_valid, stamp_valid, age_valid;
  logic [23:0] stamp_q, stamp;

  always_ff @(posedge clk)
    if (stamp_write) stamps[stamp_addr] <= stamp_value;

  // the block RAM output is registered once more before the subtraction
  always_ff @(posedge clk) begin
    stamp_q <= stamps[{scan_buffer, scan_index}];
    stamp   <= stamp_q;
  end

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
      now         <= timebase;
      scan_buffer <= frame_buffer;
    end

  // ages are taken modulo 2^24 ticks, so they are exact up to 167 ms
  always_ff @(posedge clk)
    age <= now - stamp;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sent_count <= '0;
      late_count <= '0;
      worst_age  <= '0;
    end else if (age_valid) begin
      sent_count <= sent_count + 1'b1;
      if (age > budget)    late_count <= late_count + 1'b1;
      if (age > worst_age) worst_age  <= age;
    end
  assign age_ready = age_valid;
endmodule

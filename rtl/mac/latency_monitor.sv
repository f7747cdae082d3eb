// Primitive age check at the moment a datagram starts on the pins
//
// The packer writes each primitive's arrival stamp into a table indexed by
// buffer and position. At frame start we take the sys_clk copy of the timebase
// and walk the stamps of that datagram, one per cycle, counting every primitive
// and every one older than the budget, and keeping the worst age seen. The
// timebase restarts from zero with the group_clk reset, so every stamp is
// written with the number of restarts seen so far, and a stamp from before the
// latest restart is counted as sent but has no age.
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
  // timebase restarts
  // A restart shows as a step of more than three ticks, because the timebase
  // advances at most one tick per sys_clk cycle. A restart from within three
  // ticks of the wrap is caught instead by the timebase staying at zero for
  // four cycles, which a running timebase never does. The four values that
  // may follow are added a cycle ahead, so the test needs no carry chain. The
  // test is registered, and a frame therefore takes the timebase of the cycle
  // before its start, which keeps the restart and the age in step.
  logic [3:0][23:0] expected;
  logic [3:0]       in_step;
  logic [1:0]       zero_run;
  logic             zero_taken, restart, restart_seen;
  logic [3:0]       epoch, epoch_now;
  logic [23:0]      last_timebase;

  for (genvar k = 0; k < 4; k++) begin : next_values
    assign in_step[k] = timebase == expected[k];
  end

  assign restart   = in_step == '0 || (timebase == '0 && zero_run == 2'd3 && !zero_taken);
  assign epoch_now = restart_seen ? epoch + 1'b1 : epoch;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      expected      <= '0;
      last_timebase <= '0;
      zero_run      <= '0;
      zero_taken    <= 1'b0;
      restart_seen  <= 1'b0;
      epoch         <= '0;
    end else begin
      for (int k = 0; k < 4; k++) expected[k] <= timebase + 24'(k);
      last_timebase <= timebase;
      zero_run      <= timebase != '0 ? 2'd0 : zero_run == 2'd3 ? zero_run : zero_run + 1'b1;
      zero_taken    <= timebase == '0 && (zero_taken || restart);
      restart_seen  <= restart;
      epoch         <= epoch_now;
    end

  // The packer writes the stamps of one buffer while we scan the other, so
  // the RAM is built without read-during-write logic.
  (* no_rw_check *) logic [27:0] stamps [256];
  logic [23:0] now;
  logic [3:0]  scan_epoch;
  logic        scan_buffer;
  logic [6:0]  scan_index, scan_left;
  logic        read_valid, stamp_valid, age_valid, judged;
  logic [27:0] stamp_q, stamp;

  always_ff @(posedge clk)
    if (stamp_write) stamps[stamp_addr] <= {epoch, stamp_value};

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
      now         <= last_timebase;
      scan_epoch  <= epoch_now;
      scan_buffer <= frame_buffer;
    end

  // ages are taken modulo 2^24 ticks, so they are exact up to 167 ms
  always_ff @(posedge clk) begin
    age    <= now - stamp[23:0];
    judged <= stamp[27:24] == scan_epoch;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sent_count <= '0;
      late_count <= '0;
      worst_age  <= '0;
    end else if (age_valid) begin
      sent_count <= sent_count + 1'b1;
      if (judged && age > budget)    late_count <= late_count + 1'b1;
      if (judged && age > worst_age) worst_age  <= age;
    end

  assign age_ready = age_valid && judged;
endmodule

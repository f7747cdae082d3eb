// Sub-event queue of one engine, 512 words with a show-ahead read port
module seed_queue import seed_pkg::*; (
  input  logic        clk,
  input  logic        rst,
  input  logic        write_enable,
  input  logic [35:0] write_data,
  output logic [9:0]  free,
  output logic [35:0] read_data,
  output logic        read_valid,
  input  logic        read_ready
);

  // A fetch never reads the word being written (the RAM would have to be
  // empty), so the RAM needs no read-during-write logic.
  (* no_rw_check *) logic [35:0] memory [512];
  logic [8:0]  write_pointer, read_pointer;
  logic [35:0] fetched, spare_data;
  logic        fetched_valid, spare_valid, fetch, advance, moving, taken;

  // The block RAM output is slow (about 4 ns), so fabric registers stand
  // between it and the engine. They form a register slice with a spare
  // register, so that read_ready, which the engine forms from its own state
  // and read_valid, only loads the output register. The fetch, the pointers
  // and the counters run from registers, and a word taken is counted in free
  // a cycle later, which only makes a credit wait a cycle longer.
  // The credits keep at most 512 words in the queue, and a word waits in the
  // RAM only while the fetched word cannot move on, so the RAM never holds
  // 512 and equal pointers mean that it is empty.
  assign moving  = read_ready || !read_valid;
  assign advance = fetched_valid && !spare_valid;
  assign fetch   = write_pointer != read_pointer && (!fetched_valid || advance);

  always_ff @(posedge clk) begin
    if (write_enable) memory[write_pointer] <= write_data;
    if (fetch) fetched <= memory[read_pointer];
    if (moving) read_data <= spare_valid ? spare_data : fetched;
    if (!moving && advance) spare_data <= fetched;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fetched_valid <= 1'b0;
      spare_valid <= 1'b0;
      read_valid <= 1'b0;
      taken <= 1'b0;
      free <= 10'd512;
    end else begin
      if (write_enable) write_pointer <= 9'(increment(10'(write_pointer), 1'b1));
      if (fetch) read_pointer <= 9'(increment(10'(read_pointer), 1'b1));

      if (fetch) fetched_valid <= 1'b1;
      else if (advance) fetched_valid <= 1'b0;

      if (moving) begin
        read_valid <= spare_valid || advance;
        spare_valid <= 1'b0;
      end else if (advance)
        spare_valid <= 1'b1;

      taken <= read_valid && read_ready;
      if (write_enable != taken) free <= free + (write_enable ? 10'h3ff : 10'd1);
    end

`ifndef SYNTHESIS
  // words in the RAM, which must stay below 512 for the pointer compare
  int ram_words;

  always_ff @(posedge clk or posedge rst)
    if (rst) ram_words <= 0;
    else begin
      ram_words <= ram_words + int'(write_enable) - int'(fetch);
      if (ram_words + int'(write_enable) - int'(fetch) > 511) $error("seed_queue: RAM full");
    end
`endif

endmodule

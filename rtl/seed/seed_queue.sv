// Sub-event queue of one engine, 512 words with a show-ahead read port
module seed_queue (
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
  logic [35:0] fetched;
  logic        fetched_valid, fetch, advance;

  // The block RAM output is slow (about 4 ns), so a fabric register stands
  // between it and the engine. Words still in the RAM are those neither free
  // nor in one of the two registers.
  assign advance = fetched_valid && (!read_valid || read_ready);
  assign fetch   = free != 10'd512 - 10'(fetched_valid) - 10'(read_valid) && (!fetched_valid || advance);

  always_ff @(posedge clk) begin
    if (write_enable) memory[write_pointer] <= write_data;
    if (fetch) fetched <= memory[read_pointer];
    if (advance) read_data <= fetched;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fetched_valid <= 1'b0;
      read_valid <= 1'b0;
      free <= 10'd512;
    end else begin
      if (write_enable != (read_valid && read_ready)) free <= free + (write_enable ? 10'h3ff : 10'd1);
      if (write_enable) write_pointer <= write_pointer + 9'd1;
      if (fetch) read_pointer <= read_pointer + 9'd1;
      if (fetch) fetched_valid <= 1'b1;
      else if (advance) fetched_valid <= 1'b0;
      if (advance) read_valid <= 1'b1;
      else if (read_ready) read_valid <= 1'b0;
    end

endmodule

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
  logic        fetch;

  // words still in the RAM are those not free and not in the output register
  assign fetch = free != 10'd512 - 10'(read_valid) && (!read_valid || read_ready);

  always_ff @(posedge clk) begin
    if (write_enable) memory[write_pointer] <= write_data;
    if (fetch) read_data <= memory[read_pointer];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_valid <= 1'b0;
      free <= 10'd512;
    end else begin
      if (write_enable != (read_valid && read_ready)) free <= free + (write_enable ? 10'h3ff : 10'd1);
      if (write_enable) write_pointer <= write_pointer + 9'd1;
      if (fetch) begin
        read_pointer <= read_pointer + 9'd1;
        read_valid <= 1'b1;
      end else if (read_ready)
        read_valid <= 1'b0;
    end

endmodule

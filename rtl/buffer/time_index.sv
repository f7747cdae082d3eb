// Time index: SRAM address of the first word of each bin
module time_index
  import buffer_pkg::*;
(
  input  logic                      clk,
  input  logic                      write,
  input  logic [INDEX_BITS-1:0]     write_bin,
  input  logic [SRAM_ADDR_BITS-1:0] write_addr,
  input  logic [INDEX_BITS-1:0]     read_bin,
  output logic [SRAM_ADDR_BITS-1:0] read_addr
);
  // The entries are kept in slices of four bits, one 4,096 x 4 block RAM
  // each. Left to itself, synthesis builds part of the word from 2,048-deep
  // block RAMs, with a multiplexer after their slow outputs. The read runs in
  // every cycle, because a read enable is built as a hold register and a
  // multiplexer behind the block RAM.
  for (genvar s = 0; s < (SRAM_ADDR_BITS + 3) / 4; s++) begin : slice
    localparam int BITS = (4 * s + 4 <= SRAM_ADDR_BITS) ? 4 : SRAM_ADDR_BITS - 4 * s;

    // The readout never takes an entry in a cycle in which a restart writes
    // the index, and ordinary writes stay clear of the entry it reads, so the
    // RAM is built without read-during-write logic.
    (* no_rw_check *) logic [BITS-1:0] entries [1 << INDEX_BITS];

    always_ff @(posedge clk) begin
      if (write) entries[write_bin] <= write_addr[4 * s +: BITS];
      read_addr[4 * s +: BITS] <= entries[read_bin];
    end
  end
endmodule

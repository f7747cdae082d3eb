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
  // each, so no multiplexer follows a block RAM. The read runs in every
  // cycle and passes the output register of the block RAM, so an entry
  // comes out two cycles after its bin.
  //
  // The readout never takes an entry in a cycle in which a restart writes the
  // index, and ordinary writes stay clear of the entry it reads, so the block
  // RAM has no read-during-write logic.
  localparam int SLICES = (SRAM_ADDR_BITS + 3) / 4;

  logic [4*SLICES-1:0] entry_in;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4*SLICES-1:0] entry_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign entry_in  = (4*SLICES)'(write_addr);
  assign read_addr = entry_out[SRAM_ADDR_BITS-1:0];

  for (genvar s = 0; s < SLICES; s++) begin : slice
    block_ram #(.WIDTH(4)) ram (
      .write_clk(clk), .write_enable(write),
      .write_address({write_bin, 2'b00}), .write_data(entry_in[4 * s +: 4]),
      .read_clk(clk), .read_enable(1'b1), .output_enable(1'b1),
      .read_address({read_bin, 2'b00}), .read_data(entry_out[4 * s +: 4]));
  end
endmodule

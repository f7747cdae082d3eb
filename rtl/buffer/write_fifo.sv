// Write FIFO of the latency buffer: 4,096 words across group_clk to sys_clk
//
// This is the dc_fifo scheme (Gray pointers, a reset of either side flushes
// both, show-ahead read port) with the storage in hand-placed block RAMs. The
// memory read stage and the output register of dc_fifo are the read and the
// output register of each block RAM, so words come out in the same cycles.
module write_fifo
  import buffer_pkg::*;
(
  input  logic                    wr_clk,
  input  logic                    wr_rst,
  input  logic                    wr_en,
  input  logic [35:0]             wr_data,
  output logic                    wr_full,
  output logic [FIFO_ADDR_BITS:0] wr_free,

  input  logic                    rd_clk,
  input  logic                    rd_rst,
  output logic                    rd_valid,
  output logic [35:0]             rd_data,
  input  logic                    rd_ready,
  output logic [FIFO_ADDR_BITS:0] rd_count
);
  localparam int WIDTH     = 36;
  localparam int ADDR_BITS = FIFO_ADDR_BITS;
  localparam int DEPTH     = 1 << ADDR_BITS;

  // reset of either side
  // Each side gets one local reset register, so the domain reset nets reach
  // only the synchronizers and never the data paths.
  logic wr_side_rst, rd_side_rst;

  reset_sync wr_reset (.clk(wr_clk), .rst_in(wr_rst | rd_rst), .rst_out(wr_side_rst));
  reset_sync rd_reset (.clk(rd_clk), .rst_in(rd_rst | wr_rst), .rst_out(rd_side_rst));

  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] b);
    return b ^ (b >> 1);
  endfunction

  // write side
  logic [ADDR_BITS:0] wr_ptr, wr_gray, rd_gray_in_wr, rd_ptr_in_wr;

  // The writer never passes a full FIFO, so full is the usual pointer test
  // (top bits differ, the others equal) and needs no subtraction.
  assign wr_full = wr_side_rst || (wr_ptr[ADDR_BITS] != rd_ptr_in_wr[ADDR_BITS]
                                   && wr_ptr[ADDR_BITS-1:0] == rd_ptr_in_wr[ADDR_BITS-1:0]);
  assign wr_free = wr_side_rst ? '0 : DEPTH[ADDR_BITS:0] - (wr_ptr - rd_ptr_in_wr);

  always_ff @(posedge wr_clk or posedge wr_side_rst)
    if (wr_side_rst) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else begin
      if (wr_en && !wr_full) wr_ptr <= wr_ptr + 1'b1;
      wr_gray <= to_gray(wr_en && !wr_full ? wr_ptr + 1'b1 : wr_ptr);
    end

  // read side
  logic [ADDR_BITS:0] rd_ptr, rd_ptr_next, rd_gray, wr_gray_in_rd, wr_ptr_in_rd;

  sync_bit #(.WIDTH(ADDR_BITS + 1)) wr_gray_sync (
    .clk(rd_clk), .rst(rd_side_rst), .d(wr_gray), .q(wr_gray_in_rd));
  sync_bit #(.WIDTH(ADDR_BITS + 1)) rd_gray_sync (
    .clk(wr_clk), .rst(wr_side_rst), .d(rd_gray), .q(rd_gray_in_wr));

  // decoded pointers are registered to keep the Gray decode off the full and empty paths
  logic [ADDR_BITS:0] rd_decoded, wr_decoded;

  gray_decode #(.WIDTH(ADDR_BITS + 1)) rd_decode (.gray(rd_gray_in_wr), .binary(rd_decoded));
  gray_decode #(.WIDTH(ADDR_BITS + 1)) wr_decode (.gray(wr_gray_in_rd), .binary(wr_decoded));

  always_ff @(posedge wr_clk or posedge wr_side_rst)
    if (wr_side_rst) rd_ptr_in_wr <= '0;
    else             rd_ptr_in_wr <= rd_decoded;

  always_ff @(posedge rd_clk or posedge rd_side_rst)
    if (rd_side_rst) wr_ptr_in_rd <= '0;
    else             wr_ptr_in_rd <= wr_decoded;

  // memory read stage and output register
  logic             mem_valid, out_valid;
  logic             fetch, mem_take;
  logic             readable;

  assign mem_take = mem_valid && (!out_valid || rd_ready);
  assign fetch    = readable && (!mem_valid || mem_take);

  // The word-present flag is compared against the decoded pointer of the
  // previous cycle, so the pointer compare stays off the read enable. The
  // write pointer only moves ahead, so a stale copy can only hide a word.
  // The next read pointer is kept in a register of its own, so that neither
  // the flag nor the Gray copy waits for an increment.
  always_ff @(posedge rd_clk or posedge rd_side_rst)
    if (rd_side_rst) readable <= 1'b0;
    else             readable <= fetch ? (rd_ptr_next != wr_ptr_in_rd) : (rd_ptr != wr_ptr_in_rd);

  // storage, one 4,096 x 4 block RAM per four bits
  for (genvar s = 0; s < WIDTH / 4; s++) begin : slice
    block_ram #(.WIDTH(4)) ram (
      .write_clk(wr_clk), .write_enable(wr_en && !wr_full),
      .write_address({wr_ptr[ADDR_BITS-1:0], 2'b00}), .write_data(wr_data[4 * s +: 4]),
      .read_clk(rd_clk), .read_enable(fetch), .output_enable(mem_take),
      .read_address({rd_ptr[ADDR_BITS-1:0], 2'b00}), .read_data(rd_data[4 * s +: 4]));
  end

  always_ff @(posedge rd_clk or posedge rd_side_rst)
    if (rd_side_rst) begin
      rd_ptr      <= '0;
      rd_ptr_next <= (ADDR_BITS + 1)'(1);
      rd_gray     <= '0;
      mem_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (fetch) begin
        rd_ptr      <= rd_ptr_next;
        rd_ptr_next <= rd_ptr_next + 1'b1;
        rd_gray     <= to_gray(rd_ptr_next);
      end
      if (fetch)         mem_valid <= 1'b1;
      else if (mem_take) mem_valid <= 1'b0;
      if (mem_take)      out_valid <= 1'b1;
      else if (rd_ready) out_valid <= 1'b0;
    end

  assign rd_valid = out_valid;
  assign rd_count = (wr_ptr_in_rd - rd_ptr) + {{ADDR_BITS{1'b0}}, mem_valid} + {{ADDR_BITS{1'b0}}, out_valid};
endmodule

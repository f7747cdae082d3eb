// Dual-clock frame buffer that shows the reader only committed frames
//
// The receiver pushes the bytes of a frame as they arrive and then commits or
// rolls back the whole frame. The commit pointer can jump by a whole frame, so
// a second pointer follows it one step per cycle and only that one crosses in
// Gray code. Both sides are cleared by one reset (sys_rst, brought into each
// clock), so a receiver reset alone keeps the frames already committed.
module frame_fifo #(
  parameter int ADDR_BITS = 11
) (
  input  logic       wr_clk,
  input  logic       wr_rst,
  input  logic       push,
  input  logic [8:0] push_data,
  input  logic       commit,
  input  logic       rollback,
  output logic       wr_full,

  input  logic       rd_clk,
  input  logic       rd_rst,
  output logic       rd_valid,
  output logic [8:0] rd_data,
  input  logic       rd_ready
);
  localparam int DEPTH = 1 << ADDR_BITS;

  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] b);
    return b ^ (b >> 1);
  endfunction

  // write side
  logic [ADDR_BITS:0] wr_ptr, commit_ptr, shown_ptr, shown_gray;
  logic [ADDR_BITS:0] rd_gray_in_wr, rd_ptr_in_wr, rd_decoded;

  gray_decode #(.WIDTH(ADDR_BITS + 1)) rd_decode (.gray(rd_gray_in_wr), .binary(rd_decoded));

  // Both decoded pointers are registered once more. A late read pointer only
  // makes the buffer look fuller, and a late shown pointer emptier.
  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) rd_ptr_in_wr <= '0;
    else        rd_ptr_in_wr <= rd_decoded;

  // Full is registered one entry early, which is safe with one push per cycle.
  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) wr_full <= 1'b0;
    else        wr_full <= (wr_ptr - rd_ptr_in_wr) >= DEPTH[ADDR_BITS:0] - 1'b1;

  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) begin
      wr_ptr     <= '0;
      commit_ptr <= '0;
      shown_ptr  <= '0;
      shown_gray <= '0;
    end else begin
      if (rollback)                wr_ptr <= commit_ptr;
      else if (push && !wr_full)   wr_ptr <= wr_ptr + 1'b1;

      if (commit) commit_ptr <= wr_ptr;

      if (shown_ptr != commit_ptr) begin
        shown_ptr  <= shown_ptr + 1'b1;
        shown_gray <= to_gray(shown_ptr + 1'b1);
      end
    end

  // read side
  logic [ADDR_BITS:0] rd_ptr, rd_ptr_next, rd_gray, shown_gray_in_rd, shown_in_rd, shown_decoded;

  gray_decode #(.WIDTH(ADDR_BITS + 1)) shown_decode (.gray(shown_gray_in_rd), .binary(shown_decoded));

  sync_bit #(.WIDTH(ADDR_BITS + 1)) shown_sync (
    .clk(rd_clk), .rst(rd_rst), .d(shown_gray), .q(shown_gray_in_rd));
  sync_bit #(.WIDTH(ADDR_BITS + 1)) read_sync (
    .clk(wr_clk), .rst(wr_rst), .d(rd_gray), .q(rd_gray_in_wr));

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) shown_in_rd <= '0;
    else        shown_in_rd <= shown_decoded;

  // The block RAM takes the word on fetch, and its output register takes
  // the place of the fabric register loaded on mem_take. The reader's ready
  // comes through a skid buffer, because it is decoded from the states of the
  // parsers behind and would otherwise run on into both enables of the block
  // RAM and the read pointer in the same cycle.
  logic       mem_valid, out_valid, out_ready, fetch, mem_take, readable;
  logic [8:0] out_q;

  assign mem_take = mem_valid && (!out_valid || out_ready);
  assign fetch    = readable && (!mem_valid || mem_take);

  // The word-present flag is a register, compared against the shown pointer
  // of the previous cycle, so that the pointer compare stays off the read
  // enable. The shown pointer only moves ahead, so a stale copy can only hide
  // a word for a cycle. The next read pointer is a register of its own.
  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) readable <= 1'b0;
    else        readable <= fetch ? rd_ptr_next != shown_in_rd : rd_ptr != shown_in_rd;

  tiled_ram #(.ADDR_BITS(ADDR_BITS), .WIDTH(9)) mem (
    .write_clk(wr_clk), .write_enable(push && !wr_full), .write_address(wr_ptr[ADDR_BITS-1:0]),
    .write_data(push_data),
    .read_clk(rd_clk), .read_enable(fetch), .output_enable(mem_take), .read_address(rd_ptr[ADDR_BITS-1:0]),
    .read_data(out_q));

  skid_buffer #(.WIDTH(9)) reader (
    .clk(rd_clk), .rst(rd_rst),
    .in_valid(out_valid), .in_ready(out_ready), .in_data(out_q),
    .out_valid(rd_valid), .out_ready(rd_ready), .out_data(rd_data));

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) begin
      rd_ptr      <= '0;
      rd_ptr_next <= (ADDR_BITS + 1)'(1);
      rd_gray   <= '0;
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
      if (mem_take)       out_valid <= 1'b1;
      else if (out_ready) out_valid <= 1'b0;
    end
endmodule

// Dual-clock FIFO whose reader sees only committed records
//
// The writer appends words, reserves a place for a record header, and later
// either writes the header into that place and commits, or rolls the write
// pointer back to the last commit. The close request comes one cycle ahead of
// its header word. Only the commit pointer crosses to the read side (in Gray
// code), so a record becomes visible whole. A reset on either side flushes
// both, with the writer seeing no free space and the reader empty.
module commit_fifo #(
  parameter int WIDTH     = 36,
  parameter int ADDR_BITS = 9
) (
  input  logic                 wr_clk,
  input  logic                 wr_rst,
  input  logic                 wr_en,
  input  logic [WIDTH-1:0]     wr_data,
  input  logic                 reserve,
  input  logic                 close,          // one cycle ahead of close_data
  input  logic                 close_commit,
  input  logic [WIDTH-1:0]     close_data,
  output logic [ADDR_BITS:0]   wr_free,
  /* verilator lint_off SYNCASYNCNET */
  output logic                 wr_flush,
  /* verilator lint_on SYNCASYNCNET */

  input  logic                 rd_clk,
  input  logic                 rd_rst,
  output logic                 rd_valid,
  output logic [WIDTH-1:0]     rd_data,
  input  logic                 rd_ready
);
  localparam int DEPTH = 1 << ADDR_BITS;

  typedef logic [ADDR_BITS:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t gray);
    pointer_t binary;
    binary[ADDR_BITS] = gray[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  // reset of either side
  // one local reset register per side keeps the domain resets off the data paths
  logic wr_side_rst, rd_side_rst;

  reset_sync wr_reset (.clk(wr_clk), .rst_in(wr_rst | rd_rst), .rst_out(wr_side_rst));
  reset_sync rd_reset (.clk(rd_clk), .rst_in(rd_rst | wr_rst), .rst_out(rd_side_rst));
  assign wr_flush    = wr_side_rst;

  logic [WIDTH-1:0] mem [DEPTH];

  // write side
  pointer_t wr_ptr, commit_ptr, commit_gray;
  pointer_t rd_gray_in_wr, rd_ptr_in_wr;
  pointer_t wr_base, wr_base_step, wr_ptr_next, commit_next;
  logic     header_write, rollback;

  // Every command is registered here first, next to the pointers, because
  // the grouper that issues it can be placed far from the queue. The close
  // decision takes a second register, so it still leads its header by a cycle.
  logic             write_q, reserve_q, close_q, close_commit_q;
  logic [WIDTH-1:0] write_data_q, close_data_q;

  always_ff @(posedge wr_clk or posedge wr_side_rst)
    if (wr_side_rst) begin
      write_q        <= 1'b0;
      reserve_q      <= 1'b0;
      close_q        <= 1'b0;
      close_commit_q <= 1'b0;
      header_write   <= 1'b0;
      rollback       <= 1'b0;
    end else begin
      write_q        <= wr_en;
      reserve_q      <= reserve;
      close_q        <= close;
      close_commit_q <= close_commit;
      header_write   <= close_q && close_commit_q;
      rollback       <= close_q && !close_commit_q;
    end

  always_ff @(posedge wr_clk) begin
    write_data_q <= wr_data;
    close_data_q <= close_data;
  end

  // A write and a reservation never come together, and they pick the stepped
  // pointer last.
  assign wr_base      = rollback ? commit_ptr : wr_ptr;
  assign wr_base_step = wr_base + 1'b1;
  assign wr_ptr_next  = (write_q || reserve_q) ? wr_base_step : wr_base;
  assign commit_next  = header_write ? wr_ptr : commit_ptr;

  always_ff @(posedge wr_clk)
    if (header_write)
      mem[commit_ptr[ADDR_BITS-1:0]] <= close_data_q;
    else if (write_q)
      mem[wr_ptr[ADDR_BITS-1:0]] <= write_data_q;

  always_ff @(posedge wr_clk or posedge wr_side_rst)
    if (wr_side_rst) begin
      wr_ptr      <= '0;
      commit_ptr  <= '0;
      commit_gray <= '0;
    end else begin
      wr_ptr      <= wr_ptr_next;
      commit_ptr  <= commit_next;
      commit_gray <= to_gray(commit_next);
    end

  // DEPTH minus the words in use, as one subtraction
  assign wr_free = wr_side_rst ? '0 : (rd_ptr_in_wr ^ pointer_t'(DEPTH)) - wr_ptr;

  // pointer crossings
  pointer_t rd_ptr, rd_gray, commit_gray_in_rd, commit_in_rd;

  sync_bit #(.WIDTH(ADDR_BITS + 1)) commit_sync (
    .clk(rd_clk), .rst(rd_side_rst), .d(commit_gray), .q(commit_gray_in_rd));
  sync_bit #(.WIDTH(ADDR_BITS + 1)) read_sync (
    .clk(wr_clk), .rst(wr_side_rst), .d(rd_gray), .q(rd_gray_in_wr));

  assign commit_in_rd = from_gray(commit_gray_in_rd);
  assign rd_ptr_in_wr = from_gray(rd_gray_in_wr);

  // read side, memory stage then output register
  logic             mem_valid, out_valid;
  logic [WIDTH-1:0] mem_q, out_q;
  logic             fetch, advance;

  assign advance = mem_valid && (!out_valid || rd_ready);
  assign fetch   = (rd_ptr != commit_in_rd) && (!mem_valid || advance);

  always_ff @(posedge rd_clk)
    if (fetch) mem_q <= mem[rd_ptr[ADDR_BITS-1:0]];

  always_ff @(posedge rd_clk)
    if (advance) out_q <= mem_q;

  always_ff @(posedge rd_clk or posedge rd_side_rst)
    if (rd_side_rst) begin
      rd_ptr    <= '0;
      rd_gray   <= '0;
      mem_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (fetch) begin
        rd_ptr  <= rd_ptr + 1'b1;
        rd_gray <= to_gray(rd_ptr + 1'b1);
      end
      if (fetch)        mem_valid <= 1'b1;
      else if (advance) mem_valid <= 1'b0;
      if (advance)       out_valid <= 1'b1;
      else if (rd_ready) out_valid <= 1'b0;
    end

  assign rd_valid = out_valid;
  assign rd_data  = out_q;

`ifndef SYNTHESIS
  // The checks start at the first write side reset, because random power-up
  // contents break both rules until then.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge wr_clk or posedge wr_side_rst)
    if (wr_side_rst) reset_seen <= 1'b1;

  // the writer must never overrun the reader, mix a header with a hit or
  // write and reserve at once
  always @(posedge wr_clk)
    if (!wr_side_rst && reset_seen) begin
      assert (!(header_write && write_q))
        else $error("commit_fifo: header and data write in one cycle");
      assert (!(write_q && reserve_q))
        else $error("commit_fifo: data write and reservation in one cycle");
      assert ((wr_ptr_next - rd_ptr_in_wr) <= pointer_t'(DEPTH))
        else $error("commit_fifo: overrun");
    end
`endif
endmodule

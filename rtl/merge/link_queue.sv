// Hit queue of one link, written in link_clk by the receiver and read in
// group_clk by the merger.
//
// A burst reserves its header place at q_start and fills it at q_end, so the
// header is read before its hits. Only committed bursts are visible to the
// reader: every commit writes its end pointer into a small file and counts a
// Gray-coded commit number, which the read side follows. The pointers survive
// a link reset and are cleared by the group domain reset alone.
module link_queue import rich_pkg::*; #(
  parameter int ADDR_BITS = 11
) (
  // receiver side, link_clk
  input  logic                 link_clk,
  input  logic                 link_rst,
  input  logic                 q_start,
  input  logic                 q_push,
  input  logic                 q_end,
  input  logic                 q_keep,
  input  logic                 q_cancel,
  input  logic [31:0]          q_word,
  input  logic [35:0]          q_header,
  output logic                 q_full,

  // merger side, group_clk
  input  logic                 group_clk,
  input  logic                 group_rst,
  output logic [ADDR_BITS:0]   commit_ptr,
  input  logic [ADDR_BITS-1:0] read_address,
  output logic [35:0]          read_data,
  input  logic [ADDR_BITS:0]   release_ptr
);
  localparam int PTR = ADDR_BITS + 1;

  logic [35:0] mem [1 << ADDR_BITS];

  // resets in link_clk
  logic queue_rst, link_down;

  reset_sync group_to_link (.clk(link_clk), .rst_in(group_rst), .rst_out(queue_rst));
  sync_bit   link_reset    (.clk(link_clk), .rst(queue_rst), .d(link_rst), .q(link_down));

  // The receiver's strobes are reset asynchronously by link_rst, so they are
  // registered here before any pointer moves. A commit then waits two more
  // cycles and is dropped if the synchronized link reset has risen, because a
  // strobe caught while link_rst was asserting may be garbage.
  logic        start_q, push_q, end_q, keep_q, cancel_q;
  logic [31:0] word_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] header_q;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge link_clk or posedge queue_rst)
    if (queue_rst) {start_q, push_q, end_q, keep_q, cancel_q} <= '0;
    else           {start_q, push_q, end_q, keep_q, cancel_q} <= {q_start, q_push, q_end, q_keep, q_cancel};

  always_ff @(posedge link_clk) begin
    word_q   <= q_word;
    header_q <= q_header;
  end

  // write side
  logic [PTR-1:0] write_ptr, first_hit, local_commit, published, free_ptr;
  logic [PTR-1:0] start_ptr, step_ptr;
  logic [ADDR_BITS-1:0] header_addr;
  logic           open, lost;
  logic [7:0]     count;
  logic [PTR-1:0] pending [2];
  logic [1:0]     pending_valid;
  logic [3:0]     commit_count;
  logic [PTR-1:0] commit_file [4];     // distributed RAM, read in group_clk
  logic [PTR-1:0] used, committed_used;
  logic           full, committed_full;

  // Occupancy never exceeds DEPTH, so the full compare is the top bit of the
  // difference. A start inside an open burst goes back to local_commit.
  // A burst lost for want of room for its header keeps q_full high until it
  // ends, even when room comes back, so that the receiver counts every one of
  // its hits as refused. lost is only ever set with open.
  assign used           = write_ptr - free_ptr;
  assign committed_used = local_commit - free_ptr;
  assign full           = used[PTR-1];
  assign committed_full = committed_used[PTR-1];
  assign q_full         = queue_rst || full || lost;

  // one incrementer serves the start and the push
  assign start_ptr = start_q && open ? local_commit : write_ptr;
  assign step_ptr  = start_ptr + 1'b1;

  logic do_start, do_push, do_end, do_keep, do_cancel;

  // q_end commits the burst, with its hits when q_keep is high and as a
  // header alone when it is low
  assign do_start  = start_q && !link_down;
  assign do_push   = push_q && open && !lost && !link_down && !full && count < 8'(MAX_BURST_HITS);
  assign do_end    = end_q && keep_q && open && !lost && !link_down;
  assign do_keep   = end_q && !keep_q && open && !lost && !link_down;
  assign do_cancel = (cancel_q || end_q && lost) && open;

  always_ff @(posedge link_clk)
    if (do_push)
      mem[write_ptr[ADDR_BITS-1:0]] <= {4'b0000, word_q};
    else if (do_end)
      mem[header_addr] <= {1'b1, header_q[34], 2'b00, count, header_q[23:0]};
    else if (do_keep)
      mem[header_addr] <= {1'b1, 1'b1, 2'b00, 8'd0, header_q[23:0]};

  always_ff @(posedge link_clk or posedge queue_rst)
    if (queue_rst) begin
      write_ptr     <= '0;
      header_addr   <= '0;
      first_hit     <= PTR'(1);
      local_commit  <= '0;
      published     <= '0;
      open          <= 1'b0;
      lost          <= 1'b0;
      count         <= '0;
      pending[0]    <= '0;
      pending[1]    <= '0;
      pending_valid <= '0;
      commit_count  <= '0;
    end else if (link_down) begin
      // link reset: open burst and unpublished commits roll back
      write_ptr     <= published;
      local_commit  <= published;
      open          <= 1'b0;
      lost          <= 1'b0;
      pending_valid <= '0;
    end else begin
      if (do_start) begin
        // a start inside an open burst drops that burst
        open       <= 1'b1;
        count      <= '0;
        lost       <= open ? committed_full : full;
        header_addr <= start_ptr[ADDR_BITS-1:0];
        first_hit  <= step_ptr;
        write_ptr  <= (open ? committed_full : full) ? start_ptr : step_ptr;
      end else if (do_push) begin
        write_ptr <= step_ptr;
        count     <= count + 1'b1;
      end else if (do_end) begin
        local_commit <= write_ptr;
        open         <= 1'b0;
      end else if (do_keep) begin
        write_ptr    <= first_hit;
        local_commit <= first_hit;
        open         <= 1'b0;
      end else if (do_cancel) begin
        write_ptr <= local_commit;
        open      <= 1'b0;
        lost      <= 1'b0;
      end

      // publish two cycles later
      pending[0]       <= do_keep ? first_hit : write_ptr;
      pending_valid[0] <= do_end || do_keep;
      pending[1]       <= pending[0];
      pending_valid[1] <= pending_valid[0];
      if (pending_valid[1]) begin
        published    <= pending[1];
        commit_count <= commit_count + 1'b1;
      end
    end

  // The file has no reset. An entry is read only after its commit number has
  // been seen, and that number counts in the cycle the entry is written.
  always_ff @(posedge link_clk)
    if (!link_down && pending_valid[1]) commit_file[commit_count[1:0]] <= pending[1];

  // commit number into group_clk
  logic [3:0] commit_gray, commit_gray_seen, commit_now, commit_seen;

  always_ff @(posedge link_clk or posedge queue_rst)
    if (queue_rst) commit_gray <= '0;
    else           commit_gray <= commit_count ^ (commit_count >> 1);

  sync_bit #(.WIDTH(4)) commit_sync (.clk(group_clk), .rst(group_rst), .d(commit_gray), .q(commit_gray_seen));

  always_comb
    for (int i = 3; i >= 0; i--)
      commit_now[i] = ^(commit_gray_seen >> i);

  // We decode the Gray number and load the pointer in one stage, so the
  // merger sees a commit one cycle before the merge decisions may use it and
  // can fetch it from a register. The file entry was written with the count,
  // at least one link_clk cycle and two group_clk edges before the number is
  // seen, and is not written again for three commits.
  always_ff @(posedge group_clk or posedge group_rst)
    if (group_rst) begin
      commit_seen <= '0;
      commit_ptr  <= '0;
    end else if (commit_now != commit_seen) begin
      commit_seen <= commit_now;
      commit_ptr  <= commit_file[2'(commit_now - 1'b1)];
    end

  // The reader presents each address a cycle early, so the block RAM output
  // goes straight into a register and its slow clock-to-output meets no logic.
  logic [35:0] read_word;

  always_ff @(posedge group_clk) begin
    read_word <= mem[read_address];
    read_data <= read_word;
  end

  // Released space goes back to link_clk one entry per cycle, because the
  // merger's pointer jumps over dropped bursts and a Gray code must not.
  logic [PTR-1:0] release_step;

  always_ff @(posedge group_clk or posedge group_rst)
    if (group_rst)                        release_step <= '0;
    else if (release_step != release_ptr) release_step <= release_step + 1'b1;

  gray_sync #(.WIDTH(PTR)) release_cross (
    .src_clk(group_clk), .src_rst(group_rst), .src_count(release_step),
    .dst_clk(link_clk), .dst_rst(queue_rst), .dst_count(free_ptr));
endmodule

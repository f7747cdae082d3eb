// Histogram in block RAM, filled in its own clock and read from sys_clk
//
// Every feed sample increments one bin by read, add and write, one sample per
// cycle. The write lands three cycles after the read, so each sample adds the
// number of the two samples ahead of it that hit its bin as well, and takes
// the count of the third from its write instead of the memory. A mirror
// memory takes the same writes and gives sys_clk its own read port.
// A clear walks all bins with zero and drops the samples that come meanwhile.
// A domain reset stops the walk, which starts again from the first bin when
// the domain leaves reset, so a clear once taken always ends whole.
module histogram #(
  parameter int BIN_BITS = 11
) (
  input  logic                feed_clk,
  input  logic                feed_rst,
  input  logic                feed_valid,
  input  logic [BIN_BITS-1:0] feed_bin,

  input  logic                sys_clk,
  input  logic                sys_rst,
  input  logic                clear_request,
  output logic                clear_busy,
  input  logic                read_enable,
  input  logic [BIN_BITS-1:0] read_bin,
  output logic [31:0]         read_data
);
  localparam int BINS = 1 << BIN_BITS;

  // clear handshake
  // A request flips the ask level, and the feed side answers with the same
  // level after its walk. The handshake is reset by the sys_clk reset only,
  // so that a domain reset neither loses a clear nor starts one.
  logic ask, ask_seen, answer, answer_seen, handshake_rst;

  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst)                           ask <= 1'b0;
    else if (clear_request && !clear_busy) ask <= !ask;

  reset_sync handshake_reset (.clk(feed_clk), .rst_in(sys_rst), .rst_out(handshake_rst));
  sync_bit ask_sync (.clk(feed_clk), .rst(handshake_rst), .d(ask), .q(ask_seen));
  sync_bit answer_sync (.clk(sys_clk), .rst(sys_rst), .d(answer), .q(answer_seen));

  assign clear_busy = ask != answer_seen;

  logic clear_start, clearing, clear_last;
  logic [BIN_BITS-1:0] clear_bin;

  assign clear_start = ask_seen != answer && !clearing;
  assign clear_last  = clearing && clear_bin == '1;

  always_ff @(posedge feed_clk or posedge handshake_rst)
    if (handshake_rst)   answer <= 1'b0;
    else if (clear_last) answer <= ask_seen;

  // increment pipeline
  logic                read_valid, old_valid, write_valid, history_valid;
  logic [BIN_BITS-1:0] read_bin_q, old_bin, write_bin, history_bin;
  logic [31:0]         old_count, write_count, landed_count, history_count, base_count;
  logic [1:0]          increment;
  logic                history_hit;

  // The memory word of a sample misses the increments of the two samples
  // before it, whose writes land too late. We count those that hit the same
  // bin and add the count, one stage early so that the adder sees a register.
  // The third sample before it writes in the very cycle of the read, and the
  // block RAM gives no defined word when its two ports meet on one address,
  // so that sample's own count is taken instead.
  always_ff @(posedge feed_clk) begin
    increment     <= 2'd1 + 2'(old_valid && read_bin_q == old_bin) + 2'(write_valid && read_bin_q == write_bin);
    history_hit   <= history_valid && read_bin_q == history_bin;
    landed_count  <= write_count;
    history_count <= landed_count;
  end

  assign base_count = history_hit ? history_count : old_count;

  always_ff @(posedge feed_clk or posedge feed_rst)
    if (feed_rst) begin
      read_valid  <= 1'b0;
      old_valid   <= 1'b0;
      write_valid <= 1'b0;
      history_valid <= 1'b0;
      clearing    <= 1'b0;
      clear_bin   <= '0;
    end else begin
      if (clear_start) begin
        clearing  <= 1'b1;
        clear_bin <= '0;
      end else if (clearing) begin
        clear_bin <= clear_bin + 1'b1;
        if (clear_last) clearing <= 1'b0;
      end

      read_valid  <= feed_valid && !clearing && !clear_start;
      old_valid   <= read_valid && !clearing;
      write_valid <= old_valid && !clearing;
      history_valid <= write_valid && !clearing;
    end

  always_ff @(posedge feed_clk) begin
    read_bin_q  <= feed_bin;
    old_bin     <= read_bin_q;
    write_bin   <= old_bin;
    write_count <= clear_start || clearing ? '0 : base_count + 32'(increment);
    history_bin <= write_bin;
  end

  // both memories take the same writes
  logic                write_enable;
  logic [BIN_BITS-1:0] write_address;
  logic [31:0]         write_data;

  assign write_enable  = clearing || write_valid;
  assign write_address = clearing ? clear_bin : write_bin;
  assign write_data    = write_count;

  // the output register of the counts takes the place of old_count
  tiled_ram #(.ADDR_BITS(BIN_BITS), .WIDTH(32), .ONE_CLOCK(1'b1)) counts (
    .write_clk(feed_clk), .write_enable, .write_address, .write_data,
    .read_clk(feed_clk), .read_enable(1'b1), .output_enable(1'b1), .read_address(feed_bin),
    .read_data(old_count));

  // sys_clk read, three cycles, zero when not enabled
  logic [31:0] mirror_q;

  tiled_ram #(.ADDR_BITS(BIN_BITS), .WIDTH(32)) mirror (
    .write_clk(feed_clk), .write_enable, .write_address, .write_data,
    .read_clk(sys_clk), .read_enable(1'b1), .output_enable(1'b1), .read_address(read_bin),
    .read_data(mirror_q));

  always_ff @(posedge sys_clk) read_data <= read_enable ? mirror_q : '0;
endmodule

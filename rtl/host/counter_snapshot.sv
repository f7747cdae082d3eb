// Counter snapshot of one clock domain, read from sys_clk
//
// A request from sys_clk flips the ask level. The domain copies all its
// counters in the cycle in which it sees the flip, into block RAMs whose read
// port is narrower than their write port, and answers with the same level.
// The handshake is reset by the sys_clk reset only, so a domain reset never
// makes the domain take a copy that nobody asked for.
module counter_snapshot #(
  parameter int WORDS = 8,
  localparam int INDEX_BITS = $clog2(WORDS)
) (
  input  logic                   domain_clk,
  input  logic [WORDS-1:0][31:0] counters,

  input  logic                   sys_clk,
  input  logic                   sys_rst,
  input  logic                   domain_in_reset,
  input  logic                   request,
  output logic                   busy,
  output logic                   failed,
  input  logic                   read_enable,
  input  logic [INDEX_BITS-1:0]  read_index,
  output logic [31:0]            read_data
);
  // domain side
  logic handshake_rst, ask, ask_seen, answer;

  reset_sync handshake_reset (.clk(domain_clk), .rst_in(sys_rst), .rst_out(handshake_rst));
  sync_bit ask_sync (.clk(domain_clk), .rst(handshake_rst), .d(ask), .q(ask_seen));

  always_ff @(posedge domain_clk or posedge handshake_rst)
    if (handshake_rst) answer <= 1'b0;
    else               answer <= ask_seen;

  logic capture;

  assign capture = ask_seen != answer;

  // sys side
  logic answer_seen, owed;

  sync_bit answer_sync (.clk(sys_clk), .rst(sys_rst), .d(answer), .q(answer_seen));

  // A request that finds an old ask still open (after a failed snapshot)
  // waits for its answer first and then asks again, so the copy it gets is
  // always taken after the request.
  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst) begin
      ask    <= 1'b0;
      busy   <= 1'b0;
      failed <= 1'b0;
      owed   <= 1'b0;
    end else if (busy && domain_in_reset) begin
      busy   <= 1'b0;
      failed <= 1'b1;
      owed   <= 1'b0;
    end else if (request && !busy) begin
      busy   <= !domain_in_reset;
      failed <= domain_in_reset;
      if (!domain_in_reset) begin
        if (answer_seen == ask) ask  <= !ask;
        else                    owed <= 1'b1;
      end
    end else if (busy && answer_seen == ask) begin
      if (owed) begin
        ask  <= !ask;
        owed <= 1'b0;
      end else
        busy <= 1'b0;
    end

  // Copy in block RAM
  //
  // Every block RAM row holds 32 readable bits, one lane of ENTRIES words.
  // Block b and lane l keep bits [ENTRY_BITS * l +: ENTRY_BITS] of words
  // ENTRIES * b to ENTRIES * b + ENTRIES - 1, so a read gives each lane's
  // bits of one word, and a word takes LANES block RAMs side by side. The
  // words that do not fill a block stay in registers (word 48 of group_clk).
  // The copy is still whenever the register bus reads it, so this crossing
  // needs no synchronizer of its own.
  localparam int ENTRY_BITS  = WORDS > 8 ? 2 : 4;
  localparam int ENTRIES     = 32 / ENTRY_BITS;
  localparam int LANES       = 32 / ENTRY_BITS;
  localparam int BLOCKS      = WORDS / ENTRIES;
  localparam int KEPT        = WORDS - BLOCKS * ENTRIES;
  localparam int BLOCK_INDEX = INDEX_BITS > $clog2(ENTRIES) ? INDEX_BITS - $clog2(ENTRIES) : 1;

  logic [BLOCK_INDEX-1:0]       block_of_index;
  logic [$clog2(ENTRIES)-1:0]   entry_of_index;
  logic [BLOCKS-1:0][31:0]      block_data;

  assign entry_of_index = read_index[$clog2(ENTRIES)-1:0];
  assign block_of_index = BLOCK_INDEX'(read_index >> $clog2(ENTRIES));

  // A block that is not read gives zero, so the blocks can be ORed. The
  // reset acts on the first of the two read registers.
  for (genvar b = 0; b < BLOCKS; b++) begin : block
    logic                     unread;

    assign unread = !(read_enable && block_of_index == BLOCK_INDEX'(b));

    for (genvar l = 0; l < LANES; l++) begin : lane
      logic [31:0] row;

      always_comb
        for (int u = 0; u < ENTRIES; u++)
          row[ENTRY_BITS * u +: ENTRY_BITS] = counters[ENTRIES * b + u][ENTRY_BITS * l +: ENTRY_BITS];

      snapshot_ram #(.ENTRY_BITS(ENTRY_BITS)) ram (
        .write_clk(domain_clk), .write_enable(capture), .write_data(row),
        .read_clk(sys_clk), .read_reset(unread), .read_entry(entry_of_index),
        .read_data(block_data[b][ENTRY_BITS * l +: ENTRY_BITS]));
    end
  end

  // Kept words, picked with the same three-cycle timing. The pick register
  // is cleared when its word is not selected, which needs no LUT.
  logic [31:0] kept_read;

  if (KEPT > 0) begin : kept_words
    logic [KEPT-1:0][31:0] kept;
    logic [KEPT-1:0]       select;
    logic [31:0]           partial;

    always_ff @(posedge domain_clk)
      if (capture) kept <= counters[WORDS-1 -: KEPT];

    always_ff @(posedge sys_clk)
      for (int k = 0; k < KEPT; k++)
        select[k] <= read_enable && read_index == INDEX_BITS'(BLOCKS * ENTRIES + k);

    always_ff @(posedge sys_clk) begin
      logic [31:0] picked;
      picked = '0;
      for (int k = 0; k < KEPT; k++) picked |= kept[k] & {32{select[k]}};
      partial <= picked;
    end

    assign kept_read = partial;
  end else begin : no_kept_words
    assign kept_read = '0;
  end

  always_ff @(posedge sys_clk) begin
    logic [31:0] joined;
    joined = kept_read;
    for (int b = 0; b < BLOCKS; b++) joined |= block_data[b];
    read_data <= joined;
  end
endmodule

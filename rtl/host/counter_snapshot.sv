// Counter snapshot of one clock domain, read from sys_clk
//
// A request from sys_clk flips the ask level. The domain copies all its
// counters in the cycle in which it sees the flip and answers with the same
// level. The copy then stays still until the next request, and sys_clk reads
// it through a word mux, the way bus_sync's destination reads its held word.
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

  logic [WORDS-1:0][31:0] frozen;

  always_ff @(posedge domain_clk)
    if (ask_seen != answer) frozen <= counters;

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

  // The copy is still whenever the register bus reads it, so this crossing
  // needs no synchronizer of its own. We select with a one-hot AND-OR, which
  // maps to fewer LUTs than a binary mux of this width, and read zero when
  // not enabled so that the register file can OR the sources together. The
  // crossing ends at the partial ORs of eight words each, two LUT levels from
  // the copy, and the second stage ORs the partials within sys_clk.
  localparam int GROUPS = (WORDS + 7) / 8;

  logic [WORDS-1:0]        select;
  logic [GROUPS-1:0][31:0] partial;

  always_ff @(posedge sys_clk)
    for (int k = 0; k < WORDS; k++) select[k] <= read_enable && read_index == INDEX_BITS'(k);

  always_ff @(posedge sys_clk)
    for (int g = 0; g < GROUPS; g++) begin
      logic [31:0] picked;
      picked = '0;
      for (int k = 8 * g; k < 8 * g + 8 && k < WORDS; k++) picked |= frozen[k] & {32{select[k]}};
      partial[g] <= picked;
    end

  always_ff @(posedge sys_clk) begin
    logic [31:0] joined;
    joined = '0;
    for (int g = 0; g < GROUPS; g++) joined |= partial[g];
    read_data <= joined;
  end
endmodule

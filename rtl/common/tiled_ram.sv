// Memory of any depth and width built from block_ram tiles with output registers
//
// The tile width follows from the depth (18 bits up to 1,024 words, then 9, 4,
// 2 and 1), or 36 bits up to 512 words when both ports share one clock. A read
// has the timing of block_ram: address on read_enable, word two edges later,
// held by output_enable. Contents after configuration come from INIT.
module tiled_ram #(
  parameter int  ADDR_BITS = 11,
  parameter int  WIDTH     = 32,
  parameter bit  ONE_CLOCK = 1'b0,
  parameter logic [(1 << ADDR_BITS)-1:0][WIDTH-1:0] INIT = {(1 << ADDR_BITS){WIDTH'(0)}}
) (
  input  logic                 write_clk,
  input  logic                 write_enable,
  input  logic [ADDR_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]     write_data,

  input  logic                 read_clk,
  input  logic                 read_enable,
  input  logic                 output_enable,
  input  logic [ADDR_BITS-1:0] read_address,
  output logic [WIDTH-1:0]     read_data
);
  localparam int TILE_WIDTH = ONE_CLOCK && ADDR_BITS <= 9 ? 36
                            : ADDR_BITS <= 10 ? 18 : ADDR_BITS == 11 ? 9
                            : ADDR_BITS == 12 ? 4 : ADDR_BITS == 13 ? 2 : 1;
  localparam int TILE_BITS  = TILE_WIDTH == 36 ? 9 : TILE_WIDTH == 18 ? 10 : TILE_WIDTH == 9 ? 11
                            : TILE_WIDTH == 4 ? 12 : TILE_WIDTH == 2 ? 13 : 14;
  localparam int TILES      = (WIDTH + TILE_WIDTH - 1) / TILE_WIDTH;
  localparam int PADDED     = TILES * TILE_WIDTH;

  if (ADDR_BITS > 14) begin : depth_check
    $error("tiled_ram: at most 16,384 words");
  end

  // Tile t holds bits [t * TILE_WIDTH +: TILE_WIDTH] of every word. Below 9
  // bits the array skips the ninth bit of every byte, as the DP16KD does.
  function automatic logic [1023:0][17:0] tile_init(input int t);
    logic [1023:0][17:0] rows;
    int first, position;
    rows = {1024{18'd0}};
    for (int w = 0; w < (1 << ADDR_BITS); w++)
      if (INIT[w] != '0)
        for (int k = 0; k < TILE_WIDTH && t * TILE_WIDTH + k < WIDTH; k++) begin
          first    = w * TILE_WIDTH + k;
          position = TILE_WIDTH >= 9 ? first : (first / 8) * 9 + first % 8;
          rows[position / 18][position % 18] = INIT[w][t * TILE_WIDTH + k];
        end
    return rows;
  endfunction

  logic [13:0]        write_select, read_select;
  logic [PADDED-1:0]  data_in;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PADDED-1:0]  data_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_select = 14'(write_address) << (14 - TILE_BITS);
  assign read_select  = 14'(read_address) << (14 - TILE_BITS);
  assign data_in      = PADDED'(write_data);
  assign read_data    = data_out[WIDTH-1:0];

  for (genvar t = 0; t < TILES; t++) begin : tile
    block_ram #(.WIDTH(TILE_WIDTH), .INIT(tile_init(t))) ram (
      .write_clk, .write_enable, .write_address(write_select),
      .write_data(data_in[t * TILE_WIDTH +: TILE_WIDTH]),
      .read_clk, .read_enable, .output_enable, .read_address(read_select),
      .read_data(data_out[t * TILE_WIDTH +: TILE_WIDTH]));
  end
endmodule

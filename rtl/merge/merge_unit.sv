// Link queues, merger, channel map and timebase, with the two output streams
module merge_unit import rich_pkg::*; (
  input  logic                 group_clk,
  input  logic                 group_rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  group_config_t        cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  // queue writers from the four link receivers, link_clk domains
  input  logic [3:0]           link_clk,
  input  logic [3:0]           link_rst,
  input  logic [3:0]           q_start, q_push, q_end, q_keep, q_cancel,
  input  logic [3:0][31:0]     q_word,
  input  logic [3:0][35:0]     q_header,
  output logic [3:0]           q_full,
  // receiver status, group_clk
  input  logic [3:0]           link_up,
  input  logic [3:0]           sob_valid,
  input  logic [3:0][23:0]     sob_slot,
  // channel map write port, sys_clk
  input  logic                 sys_clk,
  input  logic                 sys_rst,
  input  logic                 map_we,
  input  logic [10:0]          map_addr,
  input  logic [31:0]          map_data,
  // mapped hits to the grouper, group_clk, one per cycle at most
  output logic                 hit_valid,
  input  logic                 hit_ready,
  output merged_hit_t          hit,
  output logic signed [15:0]   hit_x,
  output logic signed [15:0]   hit_y,
  output logic [23:0]          hit_stamp,     // arrival stamp of the hit's slot
  output logic                 hit_stall,     // the merger holds both streams back
  // merged hits to the latency buffer, group_clk; slot_mark pulses before the first hit of every released slot with its damage mask
  output logic                 sram_valid,
  input  logic                 sram_ready,
  output merged_hit_t          sram_hit,
  output logic                 sram_slot_mark,
  // board timebase
  output logic [31:0]          timebase,
  output merge_pkg::merge_counters_t counters      // define in merge_pkg.sv
);
  import merge_pkg::*;

  localparam int PTR = QUEUE_ADDR_BITS + 1;

  // queues
  logic [3:0][PTR-1:0]             commit_ptr, release_ptr;
  logic [3:0][QUEUE_ADDR_BITS-1:0] read_address;
  logic [3:0][35:0]                read_data;

  for (genvar i = 0; i < 4; i++) begin : queue
    link_queue #(.ADDR_BITS(QUEUE_ADDR_BITS)) link_queue (
      .link_clk(link_clk[i]), .link_rst(link_rst[i]),
      .q_start(q_start[i]), .q_push(q_push[i]), .q_end(q_end[i]), .q_keep(q_keep[i]),
      .q_cancel(q_cancel[i]), .q_word(q_word[i]), .q_header(q_header[i]), .q_full(q_full[i]),
      .group_clk(group_clk), .group_rst(group_rst),
      .commit_ptr(commit_ptr[i]), .read_address(read_address[i]),
      .read_data(read_data[i]), .release_ptr(release_ptr[i]));
  end

  timebase timebase_counter (.clk(group_clk), .rst(group_rst), .count(timebase));

  // merger
  logic        merged_valid, merged_mark, stall;
  merged_hit_t merged;
  logic [23:0] merged_stamp;

  merger merger (
    .clk(group_clk), .rst(group_rst), .late_limit(cfg.late_limit), .timebase(timebase),
    .link_up(link_up), .sob_valid(sob_valid), .sob_slot(sob_slot),
    .commit_ptr(commit_ptr), .read_address(read_address),
    .read_data(read_data), .release_ptr(release_ptr),
    .out_valid(merged_valid), .out_mark(merged_mark), .out_hit(merged), .out_stamp(merged_stamp),
    .out_stall(stall), .counters(counters));

  // channel map lookup, one cycle
  logic [31:0] coordinates;
  logic        mapped_valid;
  merged_hit_t mapped;
  logic [23:0] mapped_stamp;

  channel_map channel_map (
    .sys_clk(sys_clk), .sys_rst(sys_rst), .write_enable(map_we), .write_address(map_addr),
    .write_data(map_data), .group_clk(group_clk), .read_enable(merged_valid && !merged_mark),
    .read_address({merged.link, merged.channel}), .read_data(coordinates));

  always_ff @(posedge group_clk or posedge group_rst)
    if (group_rst) begin
      mapped_valid <= 1'b0;
      mapped       <= '0;
      mapped_stamp <= '0;
    end else begin
      mapped_valid <= merged_valid && !merged_mark;
      mapped       <= merged;
      mapped_stamp <= merged_stamp;
    end

  // Output queues. The stall is registered, so it must leave room for the
  // hit being sent, the two pipeline stages and the cycle it takes to rise.
  logic [4:0] hit_free, sram_free;

  always_ff @(posedge group_clk or posedge group_rst)
    if (group_rst) stall <= 1'b1;
    else           stall <= hit_free < 5'd5 || sram_free < 5'd5;

  assign hit_stall = stall;

  stream_fifo #(.WIDTH($bits(merged_hit_t) + 56)) hit_queue (
    .clk(group_clk), .rst(group_rst),
    .in_valid(mapped_valid), .in_data({mapped, coordinates, mapped_stamp}), .free(hit_free),
    .out_valid(hit_valid), .out_ready(hit_ready), .out_data({hit, hit_x, hit_y, hit_stamp}));

  stream_fifo #(.WIDTH($bits(merged_hit_t) + 1)) sram_queue (
    .clk(group_clk), .rst(group_rst),
    .in_valid(merged_valid), .in_data({merged, merged_mark}), .free(sram_free),
    .out_valid(sram_valid), .out_ready(sram_ready), .out_data({sram_hit, sram_slot_mark}));
endmodule

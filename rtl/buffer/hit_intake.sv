// Merged hits into SRAM words and across to sys_clk
//
// Every hit becomes one SRAM word, and a slot marker goes in front of the
// first hit of a new slot, either on the merger's slot_mark or, if the merger
// did not mark that slot, on its own. The words cross to sys_clk in the
// 4,096-word write FIFO, which a reset of either side flushes.
module hit_intake
  import rich_pkg::*;
  import buffer_pkg::*;
(
  input  logic        group_clk,
  input  logic        group_rst,
  input  logic        hit_valid,
  output logic        hit_ready,
  input  merged_hit_t hit,
  input  logic        slot_mark,

  input  logic        sys_clk,
  input  logic        sys_rst,
  output logic        word_valid,
  output logic [35:0] word,
  input  logic        word_ready,
  output logic [FIFO_ADDR_BITS:0] fill_level
);
  // A flush from the sys_clk side also restarts the slot tracking, so the
  // first word after a flush is always a marker.
  logic sys_rst_group, intake_rst;

  reset_sync sys_to_group (.clk(group_clk), .rst_in(sys_rst), .rst_out(sys_rst_group));
  assign intake_rst = group_rst | sys_rst_group;

  // The merger sits far from the write FIFO, so a transfer is first taken
  // into a port register and every decision is made from registers beside the
  // FIFO. The FIFO data is chosen behind the last register, because a data
  // register fed from the decision would get it as a synchronous clear.
  logic        ready, held_valid, held_mark;
  merged_hit_t held;

  logic        pending_valid, have_slot;
  logic        fifo_write, write_marker;
  merged_hit_t written;
  logic [35:0] fifo_data;
  logic        unused_full;
  logic [FIFO_ADDR_BITS:0] fifo_free;

  assign hit_ready = ready;

  // port register
  always_ff @(posedge group_clk)
    if (ready) begin
      held      <= hit;
      held_mark <= slot_mark;
    end

  always_ff @(posedge group_clk or posedge intake_rst)
    if (intake_rst)          held_valid <= 1'b0;
    else if (ready)          held_valid <= hit_valid || slot_mark;
    else if (!pending_valid) held_valid <= 1'b0;

  // The slot compare is built from kept two-bit pieces, so that synthesis
  // makes it a tree rather than one chain through all 24 bits. The word
  // before is always the one in written.
  (* keep *) logic [11:0] slot_pair_same;
  logic                   new_slot, consume, mark_take, hit_take;

  for (genvar k = 0; k < 12; k++) begin : slot_pair
    assign slot_pair_same[k] = held.slot[2*k +: 2] == written.slot[2*k +: 2];
  end

  assign new_slot  = !have_slot || !(&slot_pair_same);
  assign consume   = held_valid && !pending_valid;
  assign mark_take = consume && held_mark;
  assign hit_take  = consume && !held_mark;

  // The free count reaches ready two registers late, and a word takes three
  // cycles from the port into the FIFO, so at most six words can be under
  // way when ready falls. Sixteen are kept spare.
  logic [FIFO_ADDR_BITS:0] free_seen;

  always_ff @(posedge group_clk or posedge intake_rst)
    if (intake_rst) begin
      free_seen     <= '0;
      ready         <= 1'b0;
      pending_valid <= 1'b0;
      have_slot     <= 1'b0;
      fifo_write    <= 1'b0;
      write_marker  <= 1'b0;
    end else begin
      free_seen     <= fifo_free;
      ready         <= free_seen >= 16 && !(hit_take && new_slot);
      pending_valid <= hit_take && new_slot;
      fifo_write    <= consume || pending_valid;
      write_marker  <= mark_take || (hit_take && new_slot);
      if (consume) have_slot <= 1'b1;
    end

  // A hit without its marker stays in written for a second cycle, first
  // written as the marker of its slot and then as itself.
  always_ff @(posedge group_clk)
    if (consume) written <= held;

  // words to the FIFO
  assign fifo_data = write_marker
                   ? {WORD_MARKER, written.damage, 6'b0, written.slot}
                   : {WORD_HIT, written.link, 1'b0, written.flags, 3'b000, written.channel, written.tdc_time};

  write_fifo write_fifo (
    .wr_clk(group_clk), .wr_rst(group_rst), .wr_en(fifo_write), .wr_data(fifo_data),
    .wr_full(unused_full), .wr_free(fifo_free),
    .rd_clk(sys_clk), .rd_rst(sys_rst), .rd_valid(word_valid), .rd_data(word),
    .rd_ready(word_ready), .rd_count(fill_level));
endmodule

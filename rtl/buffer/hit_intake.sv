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

  // words of this hit
  logic [35:0] hit_word, marker_word;

  assign hit_word    = {WORD_HIT, hit.link, 1'b0, hit.flags, 3'b000, hit.channel, hit.tdc_time};
  assign marker_word = {WORD_MARKER, hit.damage, 6'b0, hit.slot};

  // handshake
  logic        room, pending_valid, have_slot;
  logic [23:0] last_slot;
  logic [35:0] pending_word;
  logic        mark_take, hit_take;
  logic        fifo_write;
  logic [35:0] fifo_data;
  logic        unused_full;
  logic [FIFO_ADDR_BITS:0] fifo_free;

  // The slot compare is built from kept two-bit pieces, so that synthesis
  // makes it a tree rather than one chain through all 24 bits.
  (* keep *) logic [11:0] slot_pair_same;
  logic                   new_slot;

  for (genvar k = 0; k < 12; k++) begin : slot_pair
    assign slot_pair_same[k] = hit.slot[2*k +: 2] == last_slot[2*k +: 2];
  end

  assign new_slot  = !have_slot || !(&slot_pair_same);
  assign hit_ready = room && !pending_valid;
  assign mark_take = slot_mark && hit_ready;
  assign hit_take  = hit_valid && hit_ready && !slot_mark;

  // The free count is registered twice on its way to the ready flag, so room
  // keeps sixteen words spare for the words that can be under way meanwhile.
  logic [FIFO_ADDR_BITS:0] free_seen;

  always_ff @(posedge group_clk or posedge intake_rst)
    if (intake_rst) begin
      free_seen <= '0;
      room      <= 1'b0;
    end else begin
      free_seen <= fifo_free;
      room      <= free_seen >= 16;
    end

  always_ff @(posedge group_clk or posedge intake_rst)
    if (intake_rst) begin
      pending_valid <= 1'b0;
      have_slot     <= 1'b0;
      fifo_write    <= 1'b0;
    end else begin
      fifo_write <= 1'b0;
      if (pending_valid) begin
        fifo_write    <= 1'b1;
        pending_valid <= 1'b0;
      end else if (mark_take) begin
        fifo_write <= 1'b1;
        have_slot  <= 1'b1;
      end else if (hit_take) begin
        fifo_write <= 1'b1;
        have_slot  <= 1'b1;
        if (new_slot) pending_valid <= 1'b1;
      end
    end

  always_ff @(posedge group_clk) begin
    if (pending_valid)
      fifo_data <= pending_word;
    else if (mark_take || (hit_take && new_slot))
      fifo_data <= marker_word;
    else
      fifo_data <= hit_word;

    if (mark_take || hit_take) last_slot <= hit.slot;
    if (hit_take) pending_word <= hit_word;
  end

  write_fifo write_fifo (
    .wr_clk(group_clk), .wr_rst(group_rst), .wr_en(fifo_write), .wr_data(fifo_data),
    .wr_full(unused_full), .wr_free(fifo_free),
    .rd_clk(sys_clk), .rd_rst(sys_rst), .rd_valid(word_valid), .rd_data(word),
    .rd_ready(word_ready), .rd_count(fill_level));
endmodule

// SRAM write side: circular write pointer and time index upkeep
//
// Words from the write FIFO pass three stages. The first works out the bin of
// the word (slot and time / 4000), the second compares it with the last bin
// that the index holds, and the third writes the index entries of every bin up
// to and including the word's own, one per cycle, then asks the controller for
// the SRAM write. Index writes need no SRAM cycle, so a read can use the slot
// while a gap of empty bins is being filled.
module sram_writer
  import buffer_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      word_valid,
  input  logic [35:0]               word,
  output logic                      word_ready,

  // SRAM write request
  output logic                      write_request,
  output logic [SRAM_ADDR_BITS-1:0] write_addr,
  output logic [35:0]               write_data,
  input  logic                      write_grant,
  input  logic                      write_held,

  // time index write port
  output logic                      index_write,
  output logic [INDEX_BITS-1:0]     index_bin,
  output logic [SRAM_ADDR_BITS-1:0] index_addr,

  // state seen by the readout
  output logic                      index_started,
  output logic                      index_restart,
  output logic [BIN_BITS-1:0]       filled_bin,
  output logic [BIN_BITS-1:0]       oldest_bin,
  output logic [SRAM_ADDR_BITS-1:0] commit_addr,

  output logic                      hit_written,
  output logic                      marker_written
);
  // The three stages move together, so the only path from the grant is the
  // common advance enable. The skid buffer in front keeps the grant out of the
  // write FIFO's read logic. The advance is the grant worked out again from
  // the registers behind it (write_held is the controller's starved flag or
  // its hold for a read-to-write turn), so it is one LUT deep instead of
  // following the grant through the controller.
  logic stage1_valid, stage2_valid, stage3_valid;
  logic stage3_done, advance;
  logic write_ready;

  assign write_request = stage3_valid && write_ready;
  assign stage3_done   = write_request && write_grant;
  assign advance       = !stage3_valid || (write_ready && !write_held);

  // skid buffer
  // The time compares of the bin are made as a word enters, and their
  // thermometer code waits beside it, so stage 1 only encodes it.
  logic [1:0]       skid_count;
  logic [1:0][35:0] skid;
  logic [1:0][15:1] skid_above;
  logic [15:1]      word_above;
  logic             skid_push, skid_pop;

  assign word_ready = skid_count != 2'd2;
  assign skid_push  = word_valid && word_ready;
  assign skid_pop   = advance && skid_count != 2'd0;
  assign word_above = time_above(word[15:0]);

  always_ff @(posedge clk or posedge rst)
    if (rst) skid_count <= '0;
    else     skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk)
    case ({skid_push, skid_pop})
      2'b10: begin
        skid[skid_count[0]]       <= word;
        skid_above[skid_count[0]] <= word_above;
      end
      2'b01: begin
        skid[0]       <= skid[1];
        skid_above[0] <= skid_above[1];
      end
      2'b11: begin
        if (skid_count == 2'd1) begin
          skid[0]       <= word;
          skid_above[0] <= word_above;
        end else begin
          skid[0]       <= skid[1];
          skid[1]       <= word;
          skid_above[0] <= skid_above[1];
          skid_above[1] <= word_above;
        end
      end
      default: ;
    endcase

  // stage 1: bin of the word
  logic [35:0]         stage1_word;
  logic [BIN_BITS-1:0] stage1_bin;
  logic                stage1_indexed;
  logic [23:0]         current_slot;
  logic                slot_known;
  logic                head_is_marker;
  logic [35:0]         head;

  assign head           = skid[0];
  assign head_is_marker = head[35:34] == WORD_MARKER;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage1_valid <= 1'b0;
      slot_known   <= 1'b0;
    end else if (advance) begin
      stage1_valid <= skid_pop;
      if (skid_pop && head_is_marker) slot_known <= 1'b1;
    end

  always_ff @(posedge clk)
    if (skid_pop) begin
      stage1_word <= head;
      if (head_is_marker) begin
        current_slot   <= head[23:0];
        stage1_bin     <= {head[23:0], 4'd0};
        stage1_indexed <= 1'b1;
      end else begin
        stage1_bin     <= {current_slot, bin_of_above(skid_above[0])};
        stage1_indexed <= slot_known;
      end
    end

  // stage 2: step from the newest bin in the index
  logic [35:0]         stage2_word;
  logic [BIN_BITS-1:0] newest_bin, bin_step, far_step;
  logic [BIN_BITS-1:0] stage2_bin, stage2_next, newest_next, newest_span;
  logic [INDEX_BITS:0] stage2_step;
  logic                stage2_adjacent, stage2_restart, stage2_forward;
  logic                bin_seen;

  assign bin_step = stage1_bin - newest_bin;
  assign far_step = stage1_bin - newest_span;

  // The two bin equalities are built from kept two-bit pieces, so that
  // synthesis makes each a tree rather than a chain.
  (* keep *) logic [BIN_BITS/2-1:0] next_pair_same, newest_pair_same;

  for (genvar k = 0; k < BIN_BITS / 2; k++) begin : bin_pair
    assign next_pair_same[k]   = stage1_bin[2*k +: 2] == newest_next[2*k +: 2];
    assign newest_pair_same[k] = stage1_bin[2*k +: 2] == newest_bin[2*k +: 2];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage2_valid <= 1'b0;
      bin_seen     <= 1'b0;
    end else if (advance) begin
      stage2_valid <= stage1_valid;
      if (stage1_valid && stage1_indexed) bin_seen <= 1'b1;
    end

  // Only the sign of the step decides whether newest_bin moves, since moving
  // it to an equal bin changes nothing. That keeps the loop through
  // newest_bin to one carry chain. A step of at least the index span is seen
  // in the sign of a second subtraction from newest_bin plus the span.
  always_ff @(posedge clk)
    if (advance && stage1_valid) begin
      stage2_word    <= stage1_word;
      stage2_bin     <= stage1_bin;
      stage2_step    <= bin_step[INDEX_BITS:0];
      stage2_next    <= newest_next;
      stage2_adjacent <= &next_pair_same;
      stage2_restart  <= stage1_indexed && (!bin_seen || (!far_step[BIN_BITS-1] && !bin_step[BIN_BITS-1]));
      stage2_forward  <= stage1_indexed && !bin_step[BIN_BITS-1] && !(&newest_pair_same);
      if (stage1_indexed && (!bin_step[BIN_BITS-1] || !bin_seen)) begin
        newest_bin  <= stage1_bin;
        newest_next <= stage1_bin + 1'b1;
        newest_span <= stage1_bin + BIN_BITS'(1 << INDEX_BITS);
      end
    end

  // A step forward of less than the index span fills the bins in between, a
  // larger one (or the first word) starts the index again, and a step back
  // leaves the index alone. Both decisions are registered with stage 2, so
  // the stage 3 enables start from flip-flops.
  logic                restart, forward, fill_short;
  logic [INDEX_BITS:0] fill_count;

  assign restart    = stage2_restart;
  assign forward    = stage2_forward;
  assign fill_count = restart ? (INDEX_BITS + 1)'(1) : forward ? stage2_step : '0;
  assign fill_short = restart || !forward || stage2_adjacent;

  // stage 3: index entries, then the SRAM write
  logic [INDEX_BITS:0]       fill_left;
  logic [BIN_BITS-1:0]       fill_bin;
  logic [SRAM_ADDR_BITS-1:0] next_addr;
  logic                      fill_restart, fill_busy;

  // fill_busy is fill_left != 0, kept as a register for the wide enables
  assign write_addr    = next_addr;
  assign index_write   = stage3_valid && fill_busy;
  assign index_bin     = fill_bin[INDEX_BITS-1:0];
  assign index_addr    = next_addr;
  assign index_restart = index_write && fill_restart;

  // The readout is told that the index has started only with the first
  // index write, so that filled_bin and oldest_bin already hold the first
  // word's bin when it sees the flag.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage3_valid  <= 1'b0;
      fill_left     <= '0;
      fill_busy     <= 1'b0;
      fill_bin      <= '0;
      write_ready   <= 1'b0;
      next_addr     <= '0;
      filled_bin    <= '0;
      oldest_bin    <= '0;
      index_started <= 1'b0;
    end else begin
      if (index_write) begin
        fill_left     <= fill_left - 1'b1;
        fill_busy     <= fill_left != 1;
        fill_bin      <= fill_bin + 1'b1;
        filled_bin    <= fill_bin;
        write_ready   <= fill_left <= 2;
        index_started <= 1'b1;
      end
      if (advance) begin
        stage3_valid <= stage2_valid;
        fill_left    <= stage2_valid ? fill_count : '0;
        fill_busy    <= stage2_valid && (restart || forward);
        fill_bin     <= restart ? stage2_bin : stage2_next;
        write_ready  <= stage2_valid && fill_short;
        if (stage2_valid && restart) oldest_bin <= stage2_bin;
      end
      if (stage3_done) next_addr <= next_addr + 1'b1;
    end

  always_ff @(posedge clk)
    if (advance) begin
      write_data   <= stage2_word;
      fill_restart <= restart;
    end

  // The readout may read an address three cycles after its write was granted,
  // when the write data has reached the SRAM pins.
  logic [2:0][SRAM_ADDR_BITS-1:0] commit_delay;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      commit_delay <= '0;
      commit_addr  <= '0;
    end else begin
      commit_delay <= {commit_delay[1:0], next_addr};
      commit_addr  <= commit_delay[2];
    end

  assign hit_written    = stage3_done && write_data[35:34] == WORD_HIT;
  assign marker_written = stage3_done && write_data[35:34] == WORD_MARKER;
endmodule

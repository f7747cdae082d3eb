// Sub-event writer of one seed unit
module seed_emit import rich_pkg::*, seed_pkg::*; #(
  parameter int SLOT_BITS = 3
) (
  input  logic              clk,
  input  logic              rst,

  // handover from the core
  input  logic              load,
  output logic              idle,
  input  logic [15:0]       event_number,
  input  logic              bank,
  input  logic [SLOT_BITS-1:0] slot,
  input  logic [2:0]        queue,
  input  logic [1:0]        ring_count,
  input  logic [2:0][15:0]  seed_x,
  input  logic [2:0][15:0]  seed_y,
  input  logic [2:0][18:0]  seed_radius2,
  input  logic [2:0][6:0]   ring_hits,
  input  logic [2:0]        ring_kept,

  // final labels and shared flags, four hits a word, a cycle after the group
  output logic [3:0]        label_group,
  input  logic [11:0]       label_word,

  // hit reads
  output logic              read_enable,
  output logic [SLOT_BITS+5:0] read_address,
  input  logic [31:0]       read_data,

  // sub-event words
  output logic              write_enable,
  input  logic              write_ready,
  output logic [2:0]        write_queue,
  output logic [35:0]       write_data,

  // no-ring result
  output logic              result_request,
  output ring_result_t      result,
  input  logic              result_taken,

  // slot and queue release, one cycle
  output logic              release_pulse,
  output logic [SLOT_BITS-1:0] release_slot,
  output logic [2:0]        release_queue
);

  typedef enum logic [2:0] {IDLE, HEADER, SEED0, SEED1, HITS, NO_RING} state_t;

  state_t state;
  logic [15:0]       held_event;
  logic              held_bank;
  logic [SLOT_BITS-1:0] held_slot;
  logic [2:0]        held_queue;
  logic [1:0]        held_count, ring, out;
  logic [2:0][15:0]  held_x, held_y;
  logic [2:0][18:0]  held_radius2;
  logic [2:0][6:0]   held_hits;
  logic              second_kept;
  logic [1:0]        next_ring, first_ring;

  // group walk: the claimed lanes of one group, the next group fetched with
  // the last hit of the current one
  logic [3:0] group, mask_group;
  logic [3:0] mask, fetched, lowest, rest;
  logic [1:0] lane;
  logic [6:0] sent, next_sent;
  logic       pending, pending_last;
  logic       more, fetch_hit, advance;
  logic [19:0] root_value;
  logic [10:0] root_rest;
  logic [9:0]  root;
  logic [3:0]  root_left;
  logic        root_ready;

  // The label words come from block RAM. It is read at the group after the
  // current one, or at group 0 before the hits, so that its address comes
  // from registers alone. The current word is the RAM output in the cycle
  // after the group moves on, and the word kept from the cycle before
  // otherwise.
  logic [11:0] label_current, label_kept;
  logic        label_fresh;

  assign label_group = state == HITS ? group + 4'd1 : 4'd0;
  assign label_current = label_fresh ? label_word : label_kept;

  always_ff @(posedge clk) label_kept <= label_current;

  // rings that kept too few hits are skipped here
  assign next_ring = ring == 2'd0 && second_kept ? 2'd1 : 2'd2;
  assign first_ring = ring_kept[0] ? 2'd0 : ring_kept[1] ? 2'd1 : ring_kept[2] ? 2'd2 : 2'd0;

  always_comb begin
    for (int j = 0; j < 4; j++)
      fetched[j] = !label_current[3 * j + 2] &&
                   (label_current[3 * j +: 2] == ring + 2'd1 || label_current[3 * j +: 2] == 2'd0);
    lowest = mask & (~mask + 4'd1);
    rest = mask & ~lowest;
    lane = lowest[1] ? 2'd1 : lowest[2] ? 2'd2 : lowest[3] ? 2'd3 : 2'd0;
    more = sent != held_hits[ring];
    next_sent = 7'(increment(10'(sent), 1'b1));
    advance = !pending || write_ready;
    fetch_hit = state == HITS && advance && !(pending && pending_last) && more && mask != '0;
  end

  // a stalled word keeps its hit in the RAM output
  assign read_enable = advance;

  assign read_address = {held_slot, mask_group, lane};
  assign write_queue = held_queue;

  always_comb begin
    write_enable = 1'b0;
    write_data = '0;
    case (state)
      HEADER: begin
        write_enable = 1'b1;
        write_data = {TAG_HEADER, out, held_count, held_hits[ring], held_bank, 6'd0, held_event};
      end
      SEED0: begin
        write_enable = 1'b1;
        write_data = {TAG_SEED, 2'b00, held_x[ring], held_y[ring]};
      end
      SEED1: begin
        write_enable = root_ready;
        write_data = {TAG_SEED, 2'b00, 16'd0, 6'd0, root};
      end
      HITS:
        if (pending) begin
          write_enable = 1'b1;
          write_data = {pending_last ? TAG_LAST : TAG_HIT, 2'b00, read_data};
        end
      default: ;
    endcase
  end

  assign result_request = state == NO_RING;

  always_comb begin
    result = '0;
    result.event_number = held_event;
  end

  always_ff @(posedge clk)
    if (rst) begin
      state <= IDLE;
      held_event <= '0;
      held_bank <= 1'b0;
      held_slot <= '0;
      held_queue <= '0;
      held_count <= '0;
      ring <= '0;
      held_x <= '0;
      held_y <= '0;
      held_radius2 <= '0;
      held_hits <= '0;
      second_kept <= 1'b0;
      out <= '0;
      group <= '0;
      mask_group <= '0;
      label_fresh <= 1'b1;
      mask <= '0;
      sent <= '0;
      pending <= 1'b0;
      pending_last <= 1'b0;
      release_pulse <= 1'b0;
      release_slot <= '0;
      release_queue <= '0;
    end else begin
      release_pulse <= 1'b0;
      label_fresh <= state != HITS || (advance && (!fetch_hit || rest == '0));
      case (state)
        IDLE:
          if (load) begin
            held_event <= event_number;
            held_bank <= bank;
            held_slot <= slot;
            held_queue <= queue;
            held_count <= ring_count;
            held_x <= seed_x;
            held_y <= seed_y;
            held_radius2 <= seed_radius2;
            held_hits <= ring_hits;
            second_kept <= ring_kept[1];
            ring <= first_ring;
            out <= '0;
            if (ring_kept == '0) state <= NO_RING;
            else state <= HEADER;
          end

        HEADER: if (write_ready) state <= SEED0;

        SEED0: if (write_ready) state <= SEED1;

        SEED1: if (write_ready && root_ready) begin
          group <= '0;
          mask <= '0;
          sent <= '0;
          pending <= 1'b0;
          pending_last <= 1'b0;
          state <= HITS;
        end

        HITS: if (advance) begin
          pending <= fetch_hit;
          pending_last <= fetch_hit && next_sent == held_hits[ring];
          if (fetch_hit) sent <= next_sent;
          if (!fetch_hit || rest == '0) begin
            mask <= fetched;
            mask_group <= group;
            group <= group + 4'd1;
          end else
            mask <= rest;

          // a ring without hits ends at once, as does the last word
          if ((pending && pending_last) || (!pending && !more)) begin
            if (out + 2'd1 == held_count) begin
              release_pulse <= 1'b1;
              release_slot <= held_slot;
              release_queue <= held_queue;
              state <= IDLE;
            end else begin
              ring <= next_ring;
              out <= out + 2'd1;
              state <= HEADER;
            end
          end
        end

        NO_RING:
          if (result_taken) begin
            release_pulse <= 1'b1;
            release_slot <= held_slot;
            release_queue <= held_queue;
            state <= IDLE;
          end

        default: state <= IDLE;
      endcase
    end

  // Seed radius, one bit a cycle from the top pair of bits of the squared
  // radius down, for the first ring from the hand-over on and for every later
  // ring while the hits of the ring before are written.
  always_ff @(posedge clk)
    if (rst) begin
      root_value <= '0;
      root_rest <= '0;
      root <= '0;
      root_left <= '0;
      root_ready <= 1'b1;
    end else if ((state == IDLE && load) || (state == SEED1 && write_ready && root_ready)) begin
      root_value <= 20'(state == IDLE ? seed_radius2[first_ring] : held_radius2[next_ring]);
      root_rest <= '0;
      root <= '0;
      root_left <= 4'd10;
      root_ready <= 1'b0;
    end else if (root_left != '0) begin
      logic [12:0] brought;
      // a kept difference is at most twice the root, so 11 bits
      /* verilator lint_off UNUSEDSIGNAL */
      logic [13:0] trial;
      /* verilator lint_on UNUSEDSIGNAL */
      brought = {root_rest, root_value[19:18]};
      trial = {1'b0, brought} - {2'b00, root, 2'b01};
      if (!trial[13]) begin
        root_rest <= trial[10:0];
        root <= {root[8:0], 1'b1};
      end else begin
        root_rest <= brought[10:0];
        root <= {root[8:0], 1'b0};
      end
      root_value <= root_value << 2;
      root_left <= root_left - 4'd1;
      root_ready <= root_left == 4'd1;
    end

  assign idle = state == IDLE;

endmodule

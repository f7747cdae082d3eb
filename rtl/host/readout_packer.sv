// Readout records into port B datagram payloads
//
// Records come as a byte stream. We hold each record's 8-byte header until its
// hit count gives the record length, and start a new datagram when the record
// would not fit in the current one, so a record that fits a datagram is never
// cut. Only a record longer than a whole datagram is carried on into the next,
// with a flag at both ends. Two payload buffers alternate, and a buffer is
// closed when full or when its first record has waited flush_cycles.
module readout_packer
  import host_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] flush_cycles,

  input  logic        readout_valid,
  output logic        readout_ready,
  input  logic [7:0]  readout_data,
  input  logic        readout_first,
  input  logic        readout_last,

  output logic        desc_valid,
  output logic        desc_buffer,
  output logic [10:0] desc_bytes,
  input  logic        desc_take,
  input  logic        release_valid,
  input  logic        release_buffer,

  input  logic [11:0] rd_addr,
  output logic [7:0]  rd_data,

  output logic        record_packed
);
  typedef enum logic [2:0] {COLLECT, MEASURE, PLACE, HEAD, STREAM, CLOSE, SPLIT} state_t;

  localparam logic [10:0] LIMIT = 11'(READOUT_PAYLOAD);

  state_t      state;
  logic [63:0] header;
  logic [2:0]  header_index;
  logic        header_only;
  logic        fill_buffer, send_buffer;
  logic [1:0]  busy, ready;
  logic [1:0][10:0] lengths;
  logic [10:0] used, room_left;
  logic [7:0]  records;
  logic        continued, continues;
  logic [15:0] sequence_number;
  logic [15:0] wait_cycles;
  logic        due;
  logic [2:0]  step;
  logic        resume_place;
  logic        write_enable;
  logic [10:0] write_offset;
  logic [7:0]  write_byte;
  logic        take, room, buffer_empty;

  // room is kept equal to room_left != 0, so that the ready goes out from registers
  assign take          = readout_valid && readout_ready;
  assign readout_ready = !rst && ((state == COLLECT && !due) || (state == STREAM && room));
  assign desc_valid    = ready[send_buffer];
  assign desc_buffer   = send_buffer;
  assign desc_bytes    = lengths[send_buffer];

  // Record length from the hit count in header byte 7, 8 + 7 * count, taken
  // as the byte arrives. Whether the record fits is registered for PLACE from
  // the room that PLACE will see, which a close is about to reset, and whether
  // the buffer holds anything is a flag of its own, so that PLACE decides from
  // registers alone.
  logic [10:0] length_needed;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] room_after;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        fits, holding;

  always_ff @(posedge clk)
    if (state == COLLECT && take) length_needed <= 11'd8 + {readout_data, 3'd0} - {3'd0, readout_data};

  assign room_after = {1'b0, state == CLOSE ? LIMIT - 11'(READOUT_HEAD) : room_left} - {1'b0, length_needed};

  always_ff @(posedge clk) fits <= !room_after[11];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state           <= COLLECT;
      header_index    <= '0;
      header_only     <= 1'b0;
      fill_buffer     <= 1'b0;
      send_buffer     <= 1'b0;
      busy            <= '0;
      ready           <= '0;
      used            <= 11'(READOUT_HEAD);
      room_left       <= LIMIT - 11'(READOUT_HEAD);
      room            <= 1'b1;
      buffer_empty    <= 1'b1;
      records         <= '0;
      holding         <= 1'b0;
      continued       <= 1'b0;
      continues       <= 1'b0;
      sequence_number <= '0;
      wait_cycles     <= '0;
      due             <= 1'b0;
      step            <= '0;
      resume_place    <= 1'b0;
      write_enable    <= 1'b0;
      record_packed   <= 1'b0;
    end else begin
      write_enable  <= 1'b0;
      record_packed <= 1'b0;

      // flush timer, counted from the first byte in the buffer
      // due is only set with bytes in the buffer and is cleared as the
      // buffer closes, so it needs no second test of used. buffer_empty is a
      // register kept equal to used == READOUT_HEAD, so that no 11-bit
      // compare sits in front of the timer's clear.
      due <= !buffer_empty && wait_cycles >= flush_cycles;
      if (buffer_empty)           wait_cycles <= '0;
      else if (wait_cycles != '1) wait_cycles <= wait_cycles + 1'b1;

      if (desc_take) begin
        ready[send_buffer] <= 1'b0;
        send_buffer        <= !send_buffer;
      end
      if (release_valid) busy[release_buffer] <= 1'b0;

      case (state)
        COLLECT:
          if (due) begin
            state        <= CLOSE;
            step         <= '0;
            resume_place <= 1'b0;
          end else if (take) begin
            header       <= {header[55:0], readout_data};
            header_index <= readout_first ? 3'd1 : header_index + 1'b1;
            if (readout_first ? 1'b0 : header_index == 3'd7) begin
              state       <= MEASURE;
              header_only <= readout_last;
            end
          end

        MEASURE:
          state <= PLACE;

        PLACE:
          if (!busy[fill_buffer]) begin
            if (fits) begin
              state <= HEAD;
              step  <= '0;
            end else if (holding) begin
              state        <= CLOSE;
              step         <= '0;
              resume_place <= 1'b1;
            end else begin
              state <= HEAD;
              step  <= '0;
            end
          end

        HEAD: begin
          write_enable <= 1'b1;
          header       <= header << 8;
          used         <= used + 1'b1;
          room_left    <= room_left - 1'b1;
          room         <= room_left != 11'd1;
          buffer_empty <= 1'b0;
          step         <= step + 1'b1;
          if (step == 3'd0) begin
            records       <= records + 1'b1;
            holding       <= 1'b1;
            record_packed <= 1'b1;
          end
          if (step == 3'd7) state <= header_only ? COLLECT : STREAM;
        end

        STREAM:
          if (!room) begin
            state     <= CLOSE;
            step      <= '0;
            continues <= 1'b1;
          end else if (take) begin
            write_enable <= 1'b1;
            used         <= used + 1'b1;
            room_left    <= room_left - 1'b1;
            room         <= room_left != 11'd1;
            buffer_empty <= 1'b0;
            if (readout_last) state <= COLLECT;
          end

        // datagram header into bytes 0 to 3, then the buffer goes out
        CLOSE: begin
          step         <= step + 1'b1;
          write_enable <= step < 3'd4;
          if (step == 3'd4) begin
            ready[fill_buffer]   <= 1'b1;
            busy[fill_buffer]    <= 1'b1;
            lengths[fill_buffer] <= used;
            fill_buffer     <= !fill_buffer;
            used            <= 11'(READOUT_HEAD);
            room_left       <= LIMIT - 11'(READOUT_HEAD);
            room            <= 1'b1;
            buffer_empty    <= 1'b1;
            records         <= '0;
            holding         <= continues;
            continued       <= continues;
            continues       <= 1'b0;
            sequence_number <= sequence_number + 1'b1;
            due             <= 1'b0;
            state           <= continues ? SPLIT : resume_place ? PLACE : COLLECT;
          end
        end

        // rest of a long record, once the next buffer is free
        SPLIT:
          if (!busy[fill_buffer]) state <= STREAM;

        default: state <= COLLECT;
      endcase
    end

  // Write address and byte of the payload buffers, loaded in every cycle
  // because write_enable alone marks a write. Without a reset or an enable,
  // the readout handshake stays out of these registers.
  always_ff @(posedge clk)
    case (state)
      HEAD: begin
        write_offset <= used;
        write_byte   <= header[63:56];
      end
      CLOSE: begin
        write_offset <= 11'(step[1:0]);
        case (step[1:0])
          2'd0: write_byte <= sequence_number[15:8];
          2'd1: write_byte <= sequence_number[7:0];
          2'd2: write_byte <= records;
          default: write_byte <= {6'd0, continues, continued};
        endcase
      end
      default: begin
        write_offset <= used;
        write_byte   <= readout_data;
      end
    endcase

  // payload buffers, read in two stages of which the output register is the second
  tiled_ram #(.ADDR_BITS(12), .WIDTH(8)) payload (
    .write_clk(clk), .write_enable, .write_address({fill_buffer, write_offset}), .write_data(write_byte),
    .read_clk(clk), .read_enable(1'b1), .output_enable(1'b1), .read_address(rd_addr),
    .read_data(rd_data));
endmodule

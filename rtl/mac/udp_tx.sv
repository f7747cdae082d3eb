// Port A frame transmitter
//
// For each closed payload buffer we send preamble, Ethernet II, IPv4 and UDP
// headers, the datagram header, the primitive bytes, padding up to the minimum
// frame, the FCS and the inter-frame gap, one byte per sys_clk cycle. The
// header fields are copied from the settings when a datagram is taken, and the
// IPv4 header checksum is summed from that copy during the preamble. An ARP
// reply waiting from the receive side goes out between two datagrams, and at
// most one datagram is sent ahead of it.
module udp_tx
  import mac_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  mac_config_t settings,

  input  logic        desc_valid,
  output logic        desc_take,
  input  logic        desc_buffer,
  input  logic [8:0]  desc_bytes,
  input  logic [6:0]  desc_count,
  input  logic [15:0] desc_sequence,

  output logic [9:0]  rd_addr,
  input  logic [7:0]  rd_data,

  output logic        release_valid,
  output logic        release_buffer,

  output logic        frame_start,
  output logic        frame_buffer,
  output logic [6:0]  frame_count,

  input  logic         arp_valid,
  input  logic [335:0] arp_frame,
  output logic         arp_take,

  output logic        tx_en,
  output logic [7:0]  tx_data
);
  typedef enum logic [2:0] {IDLE, PREAMBLE, HEADER, PAYLOAD, PAD, FCS, GAP} state_t;

  state_t      state;
  logic [9:0]  step;
  logic        buffer;
  logic [8:0]  payload_index;
  logic [6:0]  count;
  logic [15:0] datagram_number;
  logic [15:0] ip_length, udp_length;
  logic        padded;
  logic [9:0]  payload_last, pad_last, payload_before, pad_before;

  // ARP replies
  // Both takes start from the idle flag, a register kept beside the state,
  // because they enable the frame fields and the header image.
  logic arp_owed, arp_sending, idle;

  assign arp_take  = idle && arp_valid && (!desc_valid || arp_owed);
  assign desc_take = idle && desc_valid && !(arp_valid && arp_owed);
  assign rd_addr   = {buffer, payload_index};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      arp_owed    <= 1'b0;
      arp_sending <= 1'b0;
    end else begin
      if (arp_take)                    arp_owed <= 1'b0;
      else if (desc_take && arp_valid) arp_owed <= 1'b1;
      if (arp_take)       arp_sending <= 1'b1;
      else if (desc_take) arp_sending <= 1'b0;
    end

  // header fields of the datagram
  // The copy loads in every idle cycle, the last of which is the cycle of the
  // take, so the enable is the idle register. The checksum and the header
  // image both read the copy, which keeps a settings write between them out
  // of the frame.
  mac_config_t fields;

  always_ff @(posedge clk)
    if (idle) fields <= settings;

  // IPv4 header checksum
  // Two terms a stage, from the copy and the descriptor fields, which hold
  // from the first preamble cycle on. The sum is ready in the sixth cycle of
  // the preamble and is taken with the header image in the seventh.
  localparam logic [16:0] FIXED_TERMS = 17'h4500 + 17'h4000 + 17'h0011;

  logic [16:0] source_sum, destination_sum, length_sum, ttl_sum;
  logic [17:0] address_sum, rest_sum;
  logic [19:0] sum_first;
  logic [16:0] sum_folded;
  logic [15:0] sum_final;

  always_ff @(posedge clk) begin
    source_sum      <= {1'b0, fields.src_ip[31:16]} + {1'b0, fields.src_ip[15:0]};
    destination_sum <= {1'b0, fields.dst_ip[31:16]} + {1'b0, fields.dst_ip[15:0]};
    length_sum      <= {1'b0, ip_length} + {1'b0, datagram_number};
    ttl_sum         <= FIXED_TERMS + {1'b0, fields.ttl, 8'h00};
    address_sum     <= {1'b0, source_sum} + {1'b0, destination_sum};
    rest_sum        <= {1'b0, length_sum} + {1'b0, ttl_sum};
    sum_first       <= {2'b0, address_sum} + {2'b0, rest_sum};
    sum_folded      <= {1'b0, sum_first[15:0]} + {13'h0, sum_first[19:16]};
    sum_final       <= sum_folded[15:0] + {15'h0, sum_folded[16]};
  end

  // header bytes, sent from the top
  logic [HEADER_BYTES*8-1:0] header;
  logic [HEADER_BYTES*8-1:0] header_image;

  assign header_image = {
    fields.dst_mac, fields.src_mac, 16'h0800,
    8'h45, 8'h00, ip_length, datagram_number, 16'h4000, fields.ttl, 8'h11, ~sum_final,
    fields.src_ip, fields.dst_ip,
    fields.src_port, fields.dst_port, udp_length, 16'h0000,
    datagram_number, 1'b0, count, 8'h00
  };

  // sequencer
  // The last-step compare of every state is made a cycle ahead for the step
  // that follows, which is zero after a last step or in IDLE and one up
  // otherwise, so that last_step is a state multiplexer of registers.
  // step_zero is step == 0, kept as a register for the FCS byte and the CRC.
  logic        last_step, step_zero, step_restart;
  logic [5:0]  at_limit;
  logic        covered;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [7:0]  next_byte;

  always_comb
    case (state)
      PREAMBLE: last_step = at_limit[0];
      HEADER:   last_step = at_limit[1];
      PAYLOAD:  last_step = at_limit[2];
      PAD:      last_step = at_limit[3];
      FCS:      last_step = at_limit[4];
      GAP:      last_step = at_limit[5];
      default:  last_step = 1'b0;
    endcase

  assign step_restart = last_step || idle;

  always_ff @(posedge clk or posedge rst)
    if (rst) at_limit <= '0;
    else begin
      at_limit[0] <= !step_restart && step == 10'd6;
      at_limit[1] <= !step_restart && step == 10'(HEADER_BYTES - 2);
      at_limit[2] <= step_restart ? payload_last == '0 : step == payload_before;
      at_limit[3] <= step_restart ? pad_last == '0 : step == pad_before;
      at_limit[4] <= !step_restart && step == 10'd2;
      at_limit[5] <= !step_restart && step == 10'(GAP_BYTES - 2);
    end

  assign crc_next = crc32_byte(crc, tx_data);

  always_comb
    case (state)
      PREAMBLE: next_byte = last_step ? SFD_BYTE : PREAMBLE_BYTE;
      HEADER:   next_byte = header[HEADER_BYTES*8-1 -: 8];
      PAYLOAD:  next_byte = rd_data;
      FCS:      next_byte = step_zero ? ~crc_next[7:0] : ~crc[7:0];
      default:  next_byte = 8'h00;
    endcase

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state         <= IDLE;
      idle          <= 1'b1;
      step          <= '0;
      step_zero     <= 1'b1;
      payload_index <= '0;
      tx_en         <= 1'b0;
      tx_data       <= '0;
      covered       <= 1'b0;
      frame_start   <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      step          <= last_step ? '0 : step + 1'b1;
      step_zero     <= step_restart;
      tx_en         <= state != IDLE && state != GAP;
      tx_data       <= next_byte;
      covered       <= state == HEADER || state == PAYLOAD || state == PAD;
      frame_start   <= state == PREAMBLE && step_zero && !arp_sending;
      release_valid <= state == FCS && step_zero && !arp_sending;

      // idle follows the state, entered at the end of the gap or from the
      // unused state code, which falls back to IDLE
      if (idle) idle <= !(desc_take || arp_take);
      else      idle <= state == GAP && step == 10'(GAP_BYTES - 1) || state == state_t'(3'd7);

      // the payload address runs two bytes ahead of the data
      if (state == HEADER && step >= 10'(HEADER_BYTES - 2) || state == PAYLOAD)
        payload_index <= payload_index + 1'b1;
      else if (idle)
        payload_index <= '0;

      case (state)
        IDLE:     begin step <= '0; if (desc_take || arp_take) state <= PREAMBLE; end
        PREAMBLE: if (last_step) state <= HEADER;
        HEADER:   if (last_step) state <= arp_sending ? PAD : PAYLOAD;
        PAYLOAD:  if (last_step && padded) state <= PAD;
                  else if (last_step)         state <= FCS;
        PAD:      if (last_step) state <= FCS;
        FCS:      if (last_step) state <= GAP;
        GAP:      if (last_step) state <= IDLE;
        default:  state <= IDLE;
      endcase
    end

  // frame fields, latched with the descriptor
  // The last steps of the payload and the padding, and the steps before
  // them, are kept ready, so that the step compares need no subtraction. The padding is only entered when
  // it is not empty, so its last step is taken from the short-frame case,
  // and whether there is any is a flag of its own, the borrow of the
  // descriptor's size against the shortest payload.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0] short_payload;
  /* verilator lint_on UNUSEDSIGNAL */

  assign short_payload = {1'b0, desc_bytes} - 10'(MIN_FRAME - HEADER_BYTES);

  always_ff @(posedge clk)
    if (desc_take) begin
      buffer        <= desc_buffer;
      payload_last  <= {1'b0, desc_bytes} - 10'd1;
      payload_before <= {1'b0, desc_bytes} - 10'd2;
      count         <= desc_count;
      datagram_number      <= desc_sequence;
      ip_length     <= 16'd28 + 16'(DATAGRAM_HEAD) + {7'h0, desc_bytes};
      udp_length    <= 16'd8 + 16'(DATAGRAM_HEAD) + {7'h0, desc_bytes};
      padded        <= short_payload[9];
      pad_last      <= 10'(MIN_FRAME - HEADER_BYTES - 1) - {1'b0, desc_bytes};
      pad_before    <= 10'(MIN_FRAME - HEADER_BYTES - 2) - {1'b0, desc_bytes};
    end else if (arp_take) begin
      padded        <= 1'b1;
      pad_last      <= 10'(MIN_FRAME - HEADER_BYTES - 1);
      pad_before    <= 10'(MIN_FRAME - HEADER_BYTES - 2);
    end

  // An ARP reply is 42 bytes, so its image is taken at once and sent as a
  // 46-byte header whose last four bytes start the padding. The image is
  // loaded in every idle cycle, which includes the cycle of arp_take and
  // keeps the wide load enable to registers. The datagram image replaces it
  // at preamble step 6, flagged from step 5 for the same reason.
  logic image_due;

  always_ff @(posedge clk or posedge rst)
    if (rst) image_due <= 1'b0;
    else     image_due <= state == PREAMBLE && step == 10'd5 && !arp_sending;

  always_ff @(posedge clk)
    if (idle)                 header <= {arp_frame, 32'h0};
    else if (image_due)       header <= header_image;
    else if (state == HEADER) header <= header << 8;

  // FCS over everything after the SFD, updated from the byte already sent
  always_ff @(posedge clk)
    if (state == PREAMBLE)      crc <= '1;
    else if (state == FCS)      crc <= (step_zero ? crc_next : crc) >> 8;
    else if (covered)           crc <= crc_next;

  assign release_buffer = buffer;
  assign frame_buffer   = buffer;
  assign frame_count    = count;
endmodule

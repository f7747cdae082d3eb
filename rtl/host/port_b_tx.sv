// Port B transmit path: ARP replies, register responses and readout datagrams
//
// One frame engine sends all three, one frame at a time, with ARP first, then
// a waiting register response, then readout. Every frame is preamble, a
// 42-byte header (Ethernet and ARP, or Ethernet, IPv4 and UDP), the payload
// from the response buffer or a readout buffer, padding, FCS and the gap.
module port_b_tx
  import host_pkg::*;
(
  input  logic           clk,
  input  logic           rst,
  input  port_b_config_t settings,

  input  logic           arp_valid,
  input  logic [47:0]    arp_mac,
  input  logic [31:0]    arp_ip,
  output logic           arp_take,

  input  logic           response_we,
  input  logic [10:0]    response_addr,
  input  logic [7:0]     response_data,
  input  logic           response_send,
  input  logic [10:0]    response_length,
  input  logic [47:0]    response_mac,
  input  logic [31:0]    response_ip,
  input  logic [15:0]    response_port,
  output logic           response_busy,

  input  logic           readout_valid,
  output logic           readout_ready,
  input  logic [7:0]     readout_data,
  input  logic           readout_first,
  input  logic           readout_last,

  output logic           tx_en,
  output logic [7:0]     tx_data,

  output logic           datagram_sent,
  output logic           record_packed
);
  // readout payloads
  logic        desc_valid, desc_buffer, desc_take;
  logic [10:0] desc_bytes;
  logic        release_valid, release_buffer, readout_release, response_release;
  logic [11:0] readout_addr;
  logic [7:0]  readout_byte;

  readout_packer packer (
    .clk, .rst,
    .flush_cycles(settings.readout_flush),
    .readout_valid, .readout_ready, .readout_data, .readout_first, .readout_last,
    .desc_valid, .desc_buffer, .desc_bytes, .desc_take,
    .release_valid(readout_release), .release_buffer,
    .rd_addr(readout_addr), .rd_data(readout_byte),
    .record_packed
  );

  // response buffer, held from the send request to the end of its frame
  logic [7:0] response_byte;
  logic       response_waiting;

  // frame engine
  typedef enum logic [2:0] {IDLE, PREAMBLE, HEADER, PAYLOAD, PAD, FCS, GAP} state_t;
  typedef enum logic [1:0] {SOURCE_ARP, SOURCE_RESPONSE, SOURCE_READOUT} source_t;

  state_t      state;
  source_t     source;
  logic [10:0] step;
  logic [10:0] payload_bytes, payload_index;
  logic [4:0]  pad_bytes;
  logic signed [11:0] payload_left_first, pad_left_first;
  logic        payload_single, pad_single, has_payload, has_pad;
  logic        buffer;
  logic [47:0] dst_mac, own_mac;
  logic [31:0] dst_ip, own_ip;
  logic [7:0]  ttl;
  logic [15:0] src_port, dst_port;
  logic [15:0] ip_length, udp_length, ip_id;
  logic [UDP_HEADER-1:0] header_position;
  logic [7:0]  header_byte;
  logic        idle;
  logic        step_zero, step_one;

  // the output register is the second of the two read stages
  tiled_ram #(.ADDR_BITS(11), .WIDTH(8)) responses (
    .write_clk(clk), .write_enable(response_we), .write_address(response_addr), .write_data(response_data),
    .read_clk(clk), .read_enable(1'b1), .output_enable(1'b1), .read_address(payload_index),
    .read_data(response_byte));

  assign readout_addr = {buffer, payload_index};

  // source choice
  // The source is picked one-hot in the cycle before, so that the priority
  // of the three requests stays out of the start and the field loads. A pick
  // is stale for one cycle after its start, which is harmless because the
  // engine then stays busy for a whole frame.
  logic pick_arp, pick_response, pick_readout;
  logic start, start_arp, start_response, start_readout;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pick_arp      <= 1'b0;
      pick_response <= 1'b0;
      pick_readout  <= 1'b0;
    end else begin
      pick_arp      <= arp_valid;
      pick_response <= !arp_valid && response_waiting;
      pick_readout  <= !arp_valid && !response_waiting && desc_valid;
    end

  assign start          = idle && (pick_arp || pick_response || pick_readout);
  assign start_arp      = idle && pick_arp;
  assign start_response = idle && pick_response;
  assign start_readout  = idle && pick_readout;
  assign arp_take       = start_arp;
  assign desc_take      = start_readout;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      response_waiting <= 1'b0;
      response_busy    <= 1'b0;
    end else begin
      if (response_send) begin
        response_waiting <= 1'b1;
        response_busy    <= 1'b1;
      end else if (start_response) begin
        response_waiting <= 1'b0;
      end
      if (response_release) response_busy <= 1'b0;
    end

  assign readout_release  = release_valid && source == SOURCE_READOUT;
  assign response_release = release_valid && source == SOURCE_RESPONSE;

  // IPv4 header checksum, summed during the preamble
  // The eight terms are picked one a cycle from preamble step 1, when
  // ip_length has been loaded, and added into a ones' complement sum whose
  // carry goes back in with the next addition. Two more cycles add zero to
  // fold the last carry, so the sum ends in 1 to 0xFFFF, as a fold of the
  // whole sum would. It is final from header step 4, long before the
  // checksum bytes are picked.
  localparam int TERMS = 8;

  logic [TERMS-1:0]  term_select;
  logic [15:0]       term, term_q;
  logic [16:0]       sum;
  logic [15:0]       checksum;

  always_comb begin
    logic [TERMS-1:0][15:0] terms;
    terms = {16'h8500, ttl, 8'h11, dst_ip[15:0], dst_ip[31:16], own_ip[15:0], own_ip[31:16], ip_id, ip_length};
    term  = '0;
    for (int k = 0; k < TERMS; k++) term |= terms[k] & {16{term_select[k]}};
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)                                term_select <= '0;
    else if (state == PREAMBLE && step_zero) term_select <= TERMS'(1);
    else                                    term_select <= term_select << 1;

  always_ff @(posedge clk) begin
    term_q <= term;
    if (state == PREAMBLE && step_zero) sum <= '0;
    else                                sum <= {1'b0, sum[15:0]} + {1'b0, term_q} + {16'h0, sum[16]};
  end

  assign checksum = ~sum[15:0];

  // Header bytes are picked from the distinct variable fields with one-hot
  // enables decoded a cycle earlier, and the fixed bytes from a small table.
  // Field byte numbers: dst_mac 32 to 27, own_mac 26 to 21, own_ip 20 to 17,
  // dst_ip 16 to 13, ip_length 12 and 11, ip_id 10 and 9, ttl 8, checksum 7
  // and 6, src_port 5 and 4, dst_port 3 and 2, udp_length 1 and 0.
  localparam int FIELD_BYTES = 33;

  logic [FIELD_BYTES-1:0][7:0] fields;

  assign fields = {dst_mac, own_mac, own_ip, dst_ip, ip_length, ip_id, ttl, checksum,
                   src_port, dst_port, udp_length};

  // In an ARP reply the asker's addresses sit where a UDP frame has its destination.
  function automatic logic [FIELD_BYTES-1:0] field_enables(input logic [5:0] i, input logic is_arp);
    logic [FIELD_BYTES-1:0] e;
    e = '0;
    for (int j = 0; j < 6; j++) begin
      if (i == 6'(j))                 e[32 - j] = 1'b1;
      if (i == 6'(6 + j))             e[26 - j] = 1'b1;
      if (is_arp && i == 6'(22 + j))  e[26 - j] = 1'b1;
      if (is_arp && i == 6'(32 + j))  e[32 - j] = 1'b1;
    end
    for (int j = 0; j < 4; j++) begin
      if (!is_arp && i == 6'(26 + j)) e[20 - j] = 1'b1;
      if (!is_arp && i == 6'(30 + j)) e[16 - j] = 1'b1;
      if (is_arp && i == 6'(28 + j))  e[20 - j] = 1'b1;
      if (is_arp && i == 6'(38 + j))  e[16 - j] = 1'b1;
    end
    for (int j = 0; j < 2; j++)
      if (!is_arp) begin
        if (i == 6'(16 + j)) e[12 - j] = 1'b1;
        if (i == 6'(18 + j)) e[10 - j] = 1'b1;
        if (i == 6'(24 + j)) e[7 - j]  = 1'b1;
        if (i == 6'(34 + j)) e[5 - j]  = 1'b1;
        if (i == 6'(36 + j)) e[3 - j]  = 1'b1;
        if (i == 6'(38 + j)) e[1 - j]  = 1'b1;
      end
    if (!is_arp && i == 6'd22) e[8] = 1'b1;
    return e;
  endfunction

  function automatic logic [7:0] fixed_byte(input logic [5:0] i, input logic is_arp);
    logic [UDP_HEADER-1:0][7:0] udp_fixed, arp_fixed;
    udp_fixed = {96'h0, TYPE_IPV4, 8'h45, 8'h00, 32'h0, 16'h4000, 8'h00, 8'h11, 144'h0};
    arp_fixed = {96'h0, TYPE_ARP, 16'h0001, 16'h0800, 8'd6, 8'd4, 16'h0002, 160'h0};
    if (i >= 6'(UDP_HEADER)) return 8'h00;
    return is_arp ? arp_fixed[UDP_HEADER - 1 - int'(i)] : udp_fixed[UDP_HEADER - 1 - int'(i)];
  endfunction

  // frame fields, latched at the start
  // The payload and padding lengths give the first values of the step
  // counter for their states, and flags for one-step and empty states. The
  // padding is masked with the borrow of its difference rather than chosen
  // by a compare, which synthesis would make a clear of pad_bytes.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] pad_difference;
  /* verilator lint_on UNUSEDSIGNAL */

  assign pad_difference = 12'(MIN_FRAME - UDP_HEADER) - {1'b0, payload_bytes};

  always_ff @(posedge clk)
    if (idle) begin
      own_mac <= settings.src_mac;
      own_ip  <= settings.src_ip;
      ttl     <= settings.ttl;
      if (pick_arp) begin
        source        <= SOURCE_ARP;
        payload_bytes <= '0;
        dst_mac       <= arp_mac;
        dst_ip        <= arp_ip;
      end else if (pick_response) begin
        source        <= SOURCE_RESPONSE;
        payload_bytes <= response_length;
        dst_mac       <= response_mac;
        dst_ip        <= response_ip;
        src_port      <= settings.register_port;
        dst_port      <= response_port;
      end else begin
        source        <= SOURCE_READOUT;
        payload_bytes <= desc_bytes;
        buffer        <= desc_buffer;
        dst_mac       <= settings.readout_mac;
        dst_ip        <= settings.readout_ip;
        src_port      <= settings.readout_src_port;
        dst_port      <= settings.readout_dst_port;
      end
    end else if (state == PREAMBLE && step_zero) begin
      ip_length  <= 16'd28 + {5'h0, payload_bytes};
      udp_length <= 16'd8 + {5'h0, payload_bytes};
      pad_bytes  <= pad_difference[4:0] & {5{!pad_difference[11]}};
      payload_left_first <= $signed({1'b0, payload_bytes}) - 12'sd3;
      payload_single     <= payload_bytes == 11'd1;
      has_payload        <= payload_bytes != 11'd0;
    end else if (state == PREAMBLE && step_one) begin
      pad_left_first <= $signed({7'd0, pad_bytes}) - 12'sd3;
      pad_single     <= pad_bytes == 5'd1;
      has_pad        <= pad_bytes != 5'd0;
    end

  // sequencer
  // last_step is a register, set a cycle ahead from the sign of steps_left,
  // or after a last step or in IDLE from whether the next state lasts a
  // single step. steps_left is loaded with the length of the next state less
  // three as a state begins and counts down, so its sign comes up in the
  // step before the last without a compare.
  logic        last_step, step_restart, restart_last, covered;
  logic signed [11:0] steps_left, steps_left_first;
  logic [31:0] crc, crc_next;
  logic [7:0]  next_byte;

  always_comb
    if (idle)
      steps_left_first = 12'sd5;
    else
      case (state)
        PREAMBLE: steps_left_first = 12'(UDP_HEADER - 3);
        HEADER:   steps_left_first = has_payload ? payload_left_first : has_pad ? pad_left_first : 12'sd1;
        PAYLOAD:  steps_left_first = has_pad ? pad_left_first : 12'sd1;
        PAD:      steps_left_first = 12'sd1;
        FCS:      steps_left_first = 12'(GAP_BYTES - 3);
        default:  steps_left_first = 12'sd5;
      endcase

  always_comb
    if (state == HEADER && has_payload)                     restart_last = payload_single;
    else if ((state == HEADER || state == PAYLOAD) && has_pad) restart_last = pad_single;
    else                                                    restart_last = 1'b0;

  assign step_restart = last_step || idle;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      last_step  <= 1'b0;
      steps_left <= 12'sd5;
    end else begin
      last_step  <= step_restart ? restart_last : steps_left[11];
      steps_left <= step_restart ? steps_left_first : steps_left - 12'sd1;
    end

  assign crc_next = mac_pkg::crc32_byte(crc, tx_data);

  always_comb
    case (state)
      PREAMBLE: next_byte = last_step ? 8'hD5 : 8'h55;
      HEADER:   next_byte = header_byte;
      PAYLOAD:  next_byte = source == SOURCE_RESPONSE ? response_byte : readout_byte;
      FCS:      next_byte = step_zero ? ~crc_next[7:0] : ~crc[7:0];
      default:  next_byte = 8'h00;
    endcase

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state          <= IDLE;
      idle           <= 1'b1;
      step           <= '0;
      step_zero      <= 1'b1;
      step_one       <= 1'b0;
      payload_index  <= '0;
      tx_en          <= 1'b0;
      tx_data        <= '0;
      covered        <= 1'b0;
      release_valid  <= 1'b0;
      release_buffer <= 1'b0;
      datagram_sent  <= 1'b0;
      ip_id          <= '0;
    end else begin
      step          <= last_step ? '0 : step + 1'b1;
      step_zero     <= step_restart;
      step_one      <= step_zero && !step_restart;
      tx_en         <= state != IDLE && state != GAP;
      tx_data       <= next_byte;
      covered       <= state == HEADER || state == PAYLOAD || state == PAD;
      release_valid <= 1'b0;
      datagram_sent <= 1'b0;

      // idle follows the state, entered at the end of the gap or from the
      // unused state code, which falls back to IDLE
      if (idle) idle <= !start;
      else      idle <= state == GAP && last_step || state == state_t'(3'd7);

      // the payload address runs two bytes ahead of the data
      if (state == HEADER && step >= 11'(UDP_HEADER - 2) || state == PAYLOAD)
        payload_index <= payload_index + 1'b1;
      else if (idle)
        payload_index <= '0;

      case (state)
        IDLE: begin
          step <= '0;
          if (start) state <= PREAMBLE;
        end
        PREAMBLE: if (last_step) state <= HEADER;
        HEADER:
          if (last_step) state <= has_payload ? PAYLOAD : has_pad ? PAD : FCS;
        PAYLOAD:
          if (last_step) state <= has_pad ? PAD : FCS;
        PAD:      if (last_step) state <= FCS;
        FCS:
          if (last_step) begin
            state          <= GAP;
            release_valid  <= source != SOURCE_ARP;
            release_buffer <= buffer;
            datagram_sent  <= source == SOURCE_READOUT;
            if (source != SOURCE_ARP) ip_id <= ip_id + 1'b1;
          end
        GAP:      if (last_step) state <= IDLE;
        default:  state <= IDLE;
      endcase
    end

  // The lookup runs three bytes ahead of the sender and reaches the first
  // header byte in the second to last preamble cycle. The byte position is
  // one-hot, so that every enable and fixed bit is an OR of a few positions,
  // and the byte is picked from the fields in two stages, through partial ORs
  // of eight fields each.
  localparam int PICK_GROUPS = (FIELD_BYTES + 7) / 8;

  logic [FIELD_BYTES-1:0]      enables, enables_next;
  logic [7:0]                  fixed, fixed_next, picked;
  logic [PICK_GROUPS-1:0][7:0] partial;
  logic                        is_arp;

  assign is_arp = source == SOURCE_ARP;

  // Each enable and fixed bit is the OR of its own positions, one mask for
  // UDP frames and one for ARP replies. An OR over the positions of whole
  // enable words became a chain of 33-bit muxes in synthesis.
  function automatic logic [FIELD_BYTES-1:0][UDP_HEADER-1:0] enable_table(input logic arp);
    logic [FIELD_BYTES-1:0][UDP_HEADER-1:0] table_rows;
    logic [FIELD_BYTES-1:0] e;
    table_rows = '0;
    for (int i = 0; i < UDP_HEADER; i++) begin
      e = field_enables(6'(i), arp);
      for (int j = 0; j < FIELD_BYTES; j++) table_rows[j][i] = e[j];
    end
    return table_rows;
  endfunction

  function automatic logic [7:0][UDP_HEADER-1:0] fixed_table(input logic arp);
    logic [7:0][UDP_HEADER-1:0] table_rows;
    logic [7:0] f;
    table_rows = '0;
    for (int i = 0; i < UDP_HEADER; i++) begin
      f = fixed_byte(6'(i), arp);
      for (int b = 0; b < 8; b++) table_rows[b][i] = f[b];
    end
    return table_rows;
  endfunction

  localparam logic [FIELD_BYTES-1:0][UDP_HEADER-1:0] ENABLE_UDP = enable_table(1'b0);
  localparam logic [FIELD_BYTES-1:0][UDP_HEADER-1:0] ENABLE_ARP = enable_table(1'b1);
  localparam logic [7:0][UDP_HEADER-1:0]             FIXED_UDP  = fixed_table(1'b0);
  localparam logic [7:0][UDP_HEADER-1:0]             FIXED_ARP  = fixed_table(1'b1);

  always_comb begin
    for (int j = 0; j < FIELD_BYTES; j++)
      enables_next[j] = is_arp ? |(header_position & ENABLE_ARP[j]) : |(header_position & ENABLE_UDP[j]);
    for (int b = 0; b < 8; b++)
      fixed_next[b] = is_arp ? |(header_position & FIXED_ARP[b]) : |(header_position & FIXED_UDP[b]);
  end

  // position_run marks the cycles from preamble step 5 to the end of the
  // header as a register, because the step compare in front of the shift
  // became a clear of all 42 position bits. The preamble is eight steps, so
  // its step is told from the low three bits.
  logic position_run;

  always_ff @(posedge clk or posedge rst)
    if (rst)                                       position_run <= 1'b0;
    else if (state == PREAMBLE && step[2:0] == 3'd4) position_run <= 1'b1;
    else if (state == HEADER && last_step)         position_run <= 1'b0;

  always_ff @(posedge clk) begin
    if (position_run) header_position <= header_position << 1;
    else              header_position <= UDP_HEADER'(1);
    enables <= enables_next;
    fixed   <= fixed_next;
  end

  always_ff @(posedge clk)
    for (int g = 0; g < PICK_GROUPS; g++) begin
      logic [7:0] group_or;
      group_or = g == PICK_GROUPS - 1 ? fixed : 8'h00;
      for (int k = 8 * g; k < 8 * g + 8 && k < FIELD_BYTES; k++) group_or |= fields[k] & {8{enables[k]}};
      partial[g] <= group_or;
    end

  always_comb begin
    picked = 8'h00;
    for (int g = 0; g < PICK_GROUPS; g++) picked |= partial[g];
  end

  always_ff @(posedge clk) header_byte <= picked;

  // FCS over everything after the SFD, updated from the byte already sent
  always_ff @(posedge clk)
    if (state == PREAMBLE)      crc <= '1;
    else if (state == FCS)      crc <= (step_zero ? crc_next : crc) >> 8;
    else if (covered)           crc <= crc_next;
endmodule

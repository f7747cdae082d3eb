// Port B frame filter: register requests to the register bus, the rest dropped
//
// The Ethernet, IPv4 and UDP headers are collected from the first 42 bytes of
// each frame. A unicast IPv4 datagram without fragments, for our IP address and
// register port, is passed on as a payload stream once the register bus can
// take a new request. Every other frame, and the padding after the UDP
// payload, is read out at one byte per cycle and dropped.
module udp_rx
  import host_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [47:0] own_mac,
  input  logic [31:0] own_ip,
  input  logic [15:0] register_port,

  input  logic        frame_valid,
  input  logic [7:0]  frame_data,
  input  logic        frame_last,
  output logic        frame_ready,

  output logic        request_start,
  input  logic        request_ready,
  output logic [47:0] sender_mac,
  output logic [31:0] sender_ip,
  output logic [15:0] sender_port,
  output logic [15:0] payload_length,

  output logic        payload_valid,
  output logic [7:0]  payload_data,
  output logic        payload_last,
  input  logic        payload_ready
);
  typedef enum logic [1:0] {HEADER, DECIDE, PAYLOAD, DRAIN} state_t;

  state_t      state;
  logic [5:0]  index;
  logic [15:0] udp_length;
  logic [15:0] payload_left;
  logic        take, match, length_ok;

  assign take = frame_valid && frame_ready;

  always_comb
    case (state)
      HEADER:  frame_ready = 1'b1;
      PAYLOAD: frame_ready = payload_ready;
      DRAIN:   frame_ready = 1'b1;
      default: frame_ready = 1'b0;
    endcase

  // The fixed and own-address header bytes are checked one cycle after they
  // pass, so the match is a register by the time we decide. The byte position
  // is also kept one-hot, and the expected byte and its checked bits are ORs
  // over the positions, because a multiplexer on the index put four LUT
  // levels behind a register with a fanout over the whole parser.
  logic [7:0]  expected, checked;
  logic [41:0] position;

  function automatic logic [15:0] check_at(input logic [5:0] i);
    logic [7:0] value, bits;
    value = 8'h00;
    bits  = 8'hFF;
    case (i)
      6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5: value = own_mac[47 - 8 * i[2:0] -: 8];
      6'd12:                              value = TYPE_IPV4[15:8];
      6'd13:                              value = TYPE_IPV4[7:0];
      6'd14:                              value = 8'h45;
      6'd20:                              bits  = 8'h3F;
      6'd21:                              ;
      6'd23:                              value = 8'd17;
      6'd30, 6'd31, 6'd32, 6'd33:         value = own_ip[31 - 8 * 2'(i[1:0] + 2'd2) -: 8];
      6'd36:                              value = register_port[15:8];
      6'd37:                              value = register_port[7:0];
      default:                            bits  = 8'h00;
    endcase
    return {value, bits};
  endfunction

  always_comb begin
    expected = 8'h00;
    checked  = 8'h00;
    for (int i = 0; i < 42; i++)
      if (position[i]) begin
        expected |= check_at(6'(i))[15:8];
        checked  |= check_at(6'(i))[7:0];
      end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)                                   position <= 42'd1;
    else if (state == HEADER && frame_valid)   position <= frame_last ? 42'd1 : position << 1;
    else if (state == DECIDE)                  position <= 42'd1;

  logic       header_take, first_byte, header_ok;
  logic [7:0] byte_q, expected_q, checked_q;

  always_ff @(posedge clk) begin
    header_take <= frame_valid && state == HEADER;
    first_byte  <= position[0];
    byte_q      <= frame_data;
    expected_q  <= expected;
    checked_q   <= checked;
    if (header_take)
      header_ok <= (first_byte || header_ok) && ((byte_q ^ expected_q) & checked_q) == 8'h00;
    length_ok <= udp_length >= 16'd8;
  end

  // DECIDE comes two bytes after the UDP length at the earliest, when the
  // registered match has caught up with length_ok.
  always_ff @(posedge clk) match <= header_ok && length_ok;

  // header fields, taken without the payload side's ready, which HEADER ignores
  always_ff @(posedge clk)
    if (frame_valid && state == HEADER)
      case (index)
        6'd6, 6'd7, 6'd8, 6'd9, 6'd10, 6'd11:     sender_mac <= {sender_mac[39:0], frame_data};
        6'd26, 6'd27, 6'd28, 6'd29:               sender_ip  <= {sender_ip[23:0], frame_data};
        6'd34, 6'd35:                             sender_port <= {sender_port[7:0], frame_data};
        6'd38, 6'd39:                             udp_length <= {udp_length[7:0], frame_data};
        default: ;
      endcase

  // ready before DECIDE, which comes two bytes after the UDP length
  // payload_one is kept equal to payload_left == 1, so that payload_last and
  // the end of PAYLOAD come from registers.
  logic length_one, payload_one;

  always_ff @(posedge clk) begin
    payload_length <= udp_length - 16'd8;
    length_one     <= udp_length == 16'd9;
  end
  assign request_start  = state == DECIDE && match && request_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state        <= HEADER;
      index        <= '0;
      payload_left <= '0;
      payload_one  <= 1'b0;
    end else
      case (state)
        HEADER:
          if (frame_valid) begin
            index <= index + 1'b1;
            if (frame_last)              index <= '0;
            else if (index == 6'd41)     state <= DECIDE;
          end

        DECIDE: begin
          index        <= '0;
          payload_left <= payload_length;
          payload_one  <= length_one;
          if (!match)                    state <= DRAIN;
          else if (request_ready)        state <= payload_length == 16'd0 ? DRAIN : PAYLOAD;
        end

        PAYLOAD:
          if (take) begin
            payload_left <= payload_left - 1'b1;
            payload_one  <= payload_left == 16'd2;
            if (frame_last)       state <= HEADER;
            else if (payload_one) state <= DRAIN;
          end

        DRAIN:
          if (take && frame_last) state <= HEADER;

        default: state <= HEADER;
      endcase

  assign payload_valid = state == PAYLOAD && frame_valid;
  assign payload_data  = frame_data;
  assign payload_last  = frame_last || payload_one;
endmodule

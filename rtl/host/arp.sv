// ARP responder of one port
//
// We watch the received frames byte by byte, one cycle behind the reader, and
// check an ARP request for our own IP address as it passes. When the frame
// ends, the asker's MAC and IP address are kept until the transmitter takes
// the reply. The 42-byte reply image (Ethernet header and ARP body, first byte
// in the top bits) is put together from them and our own addresses.
module arp
  import host_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [47:0]  own_mac,
  input  logic [31:0]  own_ip,

  input  logic         byte_valid,
  input  logic [7:0]   byte_data,
  input  logic         byte_last,

  output logic         reply_valid,
  output logic [335:0] reply_frame,
  output logic [47:0]  reply_mac,
  output logic [31:0]  reply_ip,
  input  logic         reply_take,
  output logic         reply_sent
);
  logic       take, last;
  logic [7:0] data;

  always_ff @(posedge clk or posedge rst)
    if (rst) take <= 1'b0;
    else     take <= byte_valid;

  always_ff @(posedge clk) begin
    data <= byte_data;
    last <= byte_last;
  end

  logic [5:0]  index;
  logic        to_us, to_all, request, for_us;
  logic [47:0] sender_mac;
  logic [31:0] sender_ip;
  logic [7:0]  expected;
  logic        fixed_byte;

  // fixed bytes of a request for IPv4 over Ethernet
  always_comb begin
    fixed_byte = 1'b1;
    expected   = 8'h00;
    case (index)
      6'd12: expected = 8'h08;
      6'd13: expected = 8'h06;
      6'd14: expected = 8'h00;
      6'd15: expected = 8'h01;
      6'd16: expected = 8'h08;
      6'd17: expected = 8'h00;
      6'd18: expected = 8'h06;
      6'd19: expected = 8'h04;
      6'd20: expected = 8'h00;
      6'd21: expected = 8'h01;
      default: fixed_byte = 1'b0;
    endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)                index <= '0;
    else if (take && last)  index <= '0;
    else if (take && index != 6'd63) index <= index + 1'b1;

  always_ff @(posedge clk)
    if (take) begin
      if (index >= 6'd22 && index < 6'd28) sender_mac <= {sender_mac[39:0], data};
      if (index >= 6'd28 && index < 6'd32) sender_ip  <= {sender_ip[23:0], data};
    end

  // Our MAC address is shifted a byte per frame byte, so that its byte for
  // the destination compare is always the top one. A byte select on the
  // index put four LUT levels and two long routes in front of the compare.
  logic [47:0] mac_left;

  always_ff @(posedge clk)
    if (take && !last)            mac_left <= mac_left << 8;
    else if (take || index == '0) mac_left <= own_mac;

  // Our IP address is shifted in the same way over the target bytes 38 to 41.
  logic [31:0] ip_left;

  always_ff @(posedge clk)
    if (index < 6'd38) ip_left <= own_ip;
    else if (take)     ip_left <= ip_left << 8;

  // Byte compares are registered and the flags follow a cycle later.
  logic check_take, check_last, in_mac, in_target, at_end;
  logic mac_hit, broadcast_hit, fixed_hit, ip_hit;

  always_ff @(posedge clk or posedge rst)
    if (rst) check_take <= 1'b0;
    else     check_take <= take;

  always_ff @(posedge clk) begin
    check_last    <= last;
    in_mac        <= index < 6'd6;
    in_target     <= index >= 6'd38 && index < 6'd42;
    at_end        <= index >= 6'd41;
    mac_hit       <= data == mac_left[47:40];
    broadcast_hit <= data == 8'hFF;
    fixed_hit     <= !fixed_byte || data == expected;
    ip_hit        <= data == ip_left[31:24];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      to_us   <= 1'b1;
      to_all  <= 1'b1;
      request <= 1'b1;
      for_us  <= 1'b1;
    end else if (check_take) begin
      if (check_last) begin
        to_us   <= 1'b1;
        to_all  <= 1'b1;
        request <= 1'b1;
        for_us  <= 1'b1;
      end else begin
        if (in_mac && !mac_hit)       to_us   <= 1'b0;
        if (in_mac && !broadcast_hit) to_all  <= 1'b0;
        if (!fixed_hit)               request <= 1'b0;
        if (in_target && !ip_hit)     for_us  <= 1'b0;
      end
    end

  // The last target byte is still being checked when the frame is exactly 42
  // bytes long. The decision is registered, and the asker's fields stay put
  // that long because the next frame refills them only from its byte 22 on.
  logic complete, complete_q;

  assign complete = check_take && check_last && at_end && request && (to_us || to_all)
                 && for_us && (!in_target || ip_hit);

  always_ff @(posedge clk or posedge rst)
    if (rst) complete_q <= 1'b0;
    else     complete_q <= complete;

  // one reply waits at a time, and a request that finds it waiting is not answered
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reply_valid <= 1'b0;
      reply_sent  <= 1'b0;
    end else begin
      reply_sent <= reply_valid && reply_take;
      if (reply_valid && reply_take) reply_valid <= 1'b0;
      else if (complete_q)           reply_valid <= 1'b1;
    end

  always_ff @(posedge clk)
    if (complete_q && !reply_valid) begin
      reply_mac <= sender_mac;
      reply_ip  <= sender_ip;
    end

  assign reply_frame = {reply_mac, own_mac, TYPE_ARP,
                        16'h0001, 16'h0800, 8'd6, 8'd4, 16'h0002,
                        own_mac, own_ip, reply_mac, reply_ip};
endmodule

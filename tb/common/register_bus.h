// Register bus datagrams of port B and a clause 22 PHY on the MDIO pins
#pragma once
#include <cstdint>
#include <cstdio>
#include <string>
#include <vector>

#include "ethernet.h"

namespace tb {

enum RegisterOp : uint8_t { kRegisterRead = 0x01, kRegisterWrite = 0x02 };

enum RegisterStatus : uint8_t {
  kStatusDone = 0x00,
  kStatusInReset = 0x01,
  kStatusNoRegister = 0x02,
  kStatusReadOnly = 0x03,
  kStatusBadOp = 0x04,
  kStatusBusy = 0x05,
};

constexpr size_t kMaxAccesses = 160;
constexpr size_t kAccessBytes = 9;

struct RegisterAccess {
  uint8_t op = kRegisterRead;
  uint32_t address = 0;
  uint32_t data = 0;
};

inline RegisterAccess read_access(uint32_t address) { return {kRegisterRead, address, 0}; }
inline RegisterAccess write_access(uint32_t address, uint32_t data) { return {kRegisterWrite, address, data}; }

// Request payload: sequence, count, a zero byte, then nine bytes an access.
inline std::vector<uint8_t> register_payload(uint16_t sequence, const std::vector<RegisterAccess>& accesses) {
  std::vector<uint8_t> p = {uint8_t(sequence >> 8), uint8_t(sequence), uint8_t(accesses.size()), 0};
  for (auto& a : accesses) {
    p.push_back(a.op);
    for (int i = 3; i >= 0; i--) p.push_back(uint8_t(a.address >> (8 * i)));
    for (int i = 3; i >= 0; i--) p.push_back(uint8_t(a.data >> (8 * i)));
  }
  return p;
}

struct UdpAddressing {
  uint8_t source_mac[6] = {};
  uint8_t destination_mac[6] = {};
  uint32_t source_ip = 0, destination_ip = 0;
  uint16_t source_port = 0, destination_port = 0;
};

// A UDP datagram from the host, preamble, SFD, padding and FCS included.
// The identification counts up from one frame to the next, as a host stack does.
inline std::vector<uint8_t> host_udp_frame(const UdpAddressing& a, const std::vector<uint8_t>& payload,
                                           uint16_t identification = 0) {
  std::vector<uint8_t> f(8, 0x55);
  f[7] = 0xD5;
  f.insert(f.end(), a.destination_mac, a.destination_mac + 6);
  f.insert(f.end(), a.source_mac, a.source_mac + 6);
  f.push_back(0x08), f.push_back(0x00);
  size_t ip = f.size();
  uint16_t total = uint16_t(28 + payload.size());
  uint8_t header[20] = {0x45, 0, uint8_t(total >> 8), uint8_t(total), uint8_t(identification >> 8),
                        uint8_t(identification), 0x40, 0, 64, 17, 0, 0};
  for (int i = 0; i < 4; i++) {
    header[12 + i] = uint8_t(a.source_ip >> (24 - 8 * i));
    header[16 + i] = uint8_t(a.destination_ip >> (24 - 8 * i));
  }
  f.insert(f.end(), header, header + 20);
  uint16_t sum = uint16_t(~ones_complement_sum(&f[ip], 20));
  f[ip + 10] = uint8_t(sum >> 8), f[ip + 11] = uint8_t(sum);
  uint16_t udp_length = uint16_t(8 + payload.size());
  uint8_t udp[8] = {uint8_t(a.source_port >> 8),      uint8_t(a.source_port), uint8_t(a.destination_port >> 8),
                    uint8_t(a.destination_port), uint8_t(udp_length >> 8), uint8_t(udp_length), 0, 0};
  f.insert(f.end(), udp, udp + 8);
  f.insert(f.end(), payload.begin(), payload.end());
  while (f.size() < 8 + 60) f.push_back(0);
  uint32_t fcs = crc32_ethernet(f.data() + 8, f.size() - 8);
  for (int i = 0; i < 4; i++) f.push_back(uint8_t(fcs >> (8 * i)));
  return f;
}

struct AccessResult {
  uint8_t status = 0;
  uint32_t address = 0;
  uint32_t data = 0;
};

struct RegisterReply {
  uint64_t start_ps = 0;
  uint16_t sequence = 0;
  uint8_t count = 0;
  uint8_t flags = 0;
  std::vector<AccessResult> results;
};

// Splits a response payload. Returns an error when the payload length is
// not exactly 4 + 9 times the answered count.
inline std::string parse_register_reply(const std::vector<uint8_t>& payload, RegisterReply& reply) {
  if (payload.size() < 4) return "response shorter than its header";
  reply.sequence = uint16_t(payload[0] << 8 | payload[1]);
  reply.count = payload[2];
  reply.flags = payload[3];
  if (payload.size() != 4 + kAccessBytes * reply.count) {
    char text[96];
    std::snprintf(text, sizeof text, "response of %zu bytes for %u accesses", payload.size(), unsigned(reply.count));
    return text;
  }
  for (size_t k = 0; k < reply.count; k++) {
    const uint8_t* b = payload.data() + 4 + kAccessBytes * k;
    AccessResult r;
    r.status = b[0];
    r.address = uint32_t(b[1]) << 24 | uint32_t(b[2]) << 16 | uint32_t(b[3]) << 8 | b[4];
    r.data = uint32_t(b[5]) << 24 | uint32_t(b[6]) << 16 | uint32_t(b[7]) << 8 | b[8];
    reply.results.push_back(r);
  }
  return "";
}

// Header fields of a response frame that parse_frame does not judge: the
// addresses and ports of both ends, TTL, don't-fragment and the UDP checksum.
inline std::string check_reply_addressing(const WireFrame& frame, const UdpDatagram& datagram,
                                          const UdpAddressing& request, uint8_t ttl) {
  const uint8_t* ip = frame.bytes.data() + 8 + 14;
  for (int i = 0; i < 6; i++) {
    if (datagram.destination_mac[i] != request.source_mac[i]) return "response not sent to the request's source MAC";
    if (datagram.source_mac[i] != request.destination_mac[i]) return "response source MAC is not port B's own";
  }
  if (datagram.destination_ip != request.source_ip) return "response not sent to the request's source IP";
  if (datagram.source_ip != request.destination_ip) return "response source IP is not port B's own";
  if (datagram.source_port != request.destination_port) return "response source port is not the register port";
  if (datagram.destination_port != request.source_port) return "response not sent to the request's source port";
  if ((ip[6] & 0xE0) != 0x40) return "response flags other than don't-fragment";
  if (ip[8] != ttl) return "response TTL";
  if (ip[26] != 0 || ip[27] != 0) return "response UDP checksum not zero";
  return "";
}

// A PHY on the shared MDIO bus with a pull-up. It takes the FPGA's drive on
// every rising MDC edge and, in a read, drives the turnaround zero and the
// data bits from a fixed delay after the rising edge, as late as clause 22
// allows. Every frame is kept with the MDC period and the FPGA's setup and
// hold around the edges at which it drove.
class MdioPhy {
 public:
  struct Frame {
    uint64_t start_ps = 0, end_ps = 0;
    bool read = false;
    bool answered = false;   // a read of our own address
    uint8_t phy = 0, reg = 0;
    uint16_t data = 0;
    bool well_formed = true;
    std::string error;
  };

  explicit MdioPhy(uint8_t address, uint64_t output_delay_ps = 300000) : address_(address), delay_ps_(output_delay_ps) {
    for (int i = 0; i < 32; i++) registers[i] = uint16_t(0x1000 + 0x0101 * i);
  }

  uint16_t registers[32];
  std::vector<Frame> frames;
  uint64_t mdc_rising = 0;
  uint64_t mdc_min_period_ps = UINT64_MAX, mdc_max_period_ps = 0;
  double worst_setup_ps = 1e12, worst_hold_ps = 1e12;
  uint64_t contention = 0;   // both sides driving at a sampled edge
  uint64_t last_rising_ps = 0, last_fpga_change_ps = 0;

  // Level on the wire for the given FPGA drive.
  bool level(bool fpga_enable, bool fpga_out) const {
    if (fpga_enable) return fpga_out;
    return driving_ ? drive_value_ : true;
  }

  // Earliest time at which the PHY output changes by itself, or UINT64_MAX.
  uint64_t next_change_ps() const { return pending_ ? pending_ps_ : UINT64_MAX; }

  void advance(uint64_t now_ps) {
    if (pending_ && pending_ps_ <= now_ps) {
      pending_ = false;
      driving_ = pending_drive_;
      drive_value_ = pending_value_;
    }
  }

  // Call after every evaluation with the FPGA's MDC and MDIO drive and the
  // level on the wire.
  void sample(uint64_t now_ps, bool mdc, bool fpga_enable, bool fpga_out, bool wire) {
    if (fpga_enable != last_enable_ || (fpga_enable && fpga_out != last_out_)) {
      if (fpga_enable && last_rising_ps && mdc_ && now_ps - last_rising_ps < 1000000)
        worst_hold_ps = std::min(worst_hold_ps, double(now_ps - last_rising_ps));
      last_fpga_change_ps = now_ps;
    }
    last_enable_ = fpga_enable;
    last_out_ = fpga_out;
    if (mdc && !mdc_) rising(now_ps, fpga_enable, wire);
    mdc_ = mdc;
  }

 private:
  void schedule(uint64_t at_ps, bool drive, bool value) {
    pending_ = true;
    pending_ps_ = at_ps;
    pending_drive_ = drive;
    pending_value_ = value;
  }

  void rising(uint64_t now_ps, bool fpga_enable, bool wire) {
    if (last_rising_ps && state_ != kIdle) {
      uint64_t period = now_ps - last_rising_ps;
      mdc_min_period_ps = std::min(mdc_min_period_ps, period);
      mdc_max_period_ps = std::max(mdc_max_period_ps, period);
    }
    mdc_rising++;
    if (fpga_enable) worst_setup_ps = std::min(worst_setup_ps, double(now_ps - last_fpga_change_ps));
    if (fpga_enable && driving_) contention++;
    last_rising_ps = now_ps;
    bool bit = wire;

    switch (state_) {
      case kIdle:
        if (bit) {
          ones_++;
        } else if (ones_ >= 32) {
          // first bit of the start pattern 01 after a full preamble
          state_ = kStart;
          current_ = Frame();
          current_.start_ps = now_ps;
          count_ = 0;
          shift_ = 0;
        } else {
          ones_ = 0;
        }
        break;
      case kStart:
        if (!bit) current_.well_formed = false, current_.error = "start pattern is not 01";
        state_ = kHeader;
        break;
      case kHeader:
        // op code, PHY address and register, 12 bits
        shift_ = shift_ << 1 | unsigned(bit);
        if (++count_ == 12) {
          unsigned op = shift_ >> 10;
          current_.phy = uint8_t((shift_ >> 5) & 0x1F);
          current_.reg = uint8_t(shift_ & 0x1F);
          if (op == 2) current_.read = true;
          else if (op != 1) current_.well_formed = false, current_.error = "op code is neither read nor write";
          count_ = 0;
          shift_ = 0;
          state_ = kTurnaround;
          current_.answered = current_.read && current_.phy == address_;
        }
        break;
      case kTurnaround:
        if (!current_.read && count_ == 0 && !bit) current_.well_formed = false, current_.error = "write turnaround is not 10";
        if (!current_.read && count_ == 1 && bit) current_.well_formed = false, current_.error = "write turnaround is not 10";
        if (current_.read && fpga_enable) current_.well_formed = false, current_.error = "FPGA drives the read turnaround";
        // the first turnaround bit floats, the PHY drives the second one low
        if (count_ == 0 && current_.answered) schedule(now_ps + delay_ps_, true, false);
        if (++count_ == 2) {
          count_ = 0;
          state_ = kData;
          if (current_.answered) {
            read_value_ = registers[current_.reg];
            schedule(now_ps + delay_ps_, true, (read_value_ >> 15) & 1);
          }
        }
        break;
      case kData:
        if (current_.read && fpga_enable) current_.well_formed = false, current_.error = "FPGA drives MDIO in the read data";
        shift_ = shift_ << 1 | unsigned(bit);
        if (++count_ == 16) {
          current_.data = uint16_t(shift_);
          current_.end_ps = now_ps;
          if (!current_.read && current_.phy == address_ && current_.well_formed) registers[current_.reg] = current_.data;
          if (current_.answered) schedule(now_ps + delay_ps_, false, true);
          frames.push_back(current_);
          state_ = kIdle;
          ones_ = 0;
        } else if (current_.answered) {
          schedule(now_ps + delay_ps_, true, (read_value_ >> (15 - count_)) & 1);
        }
        break;
    }
  }

  enum State { kIdle, kStart, kHeader, kTurnaround, kData };
  uint8_t address_;
  uint64_t delay_ps_;
  State state_ = kIdle;
  unsigned ones_ = 0, count_ = 0, shift_ = 0;
  uint16_t read_value_ = 0;
  Frame current_;
  bool mdc_ = false, last_enable_ = false, last_out_ = true;
  bool driving_ = false, drive_value_ = true;
  bool pending_ = false, pending_drive_ = false, pending_value_ = true;
  uint64_t pending_ps_ = 0;
};

}  // namespace tb

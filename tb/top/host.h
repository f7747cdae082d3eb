// Host on port B: register requests in order, responses checked field by field
#pragma once
#include <cinttypes>
#include <cstdint>
#include <cstdio>
#include <functional>
#include <string>
#include <vector>

#include "board.h"
#include "harness.h"
#include "register_bus.h"

namespace tb {

struct AccessExpect {
  bool any_status = false;   // 0x00 or 0x01, judged by the request's own check
  uint8_t status = kStatusDone;
  bool check_data = false;
  uint32_t data = 0;
};

struct HostRequest {
  std::string label;
  uint64_t at_ps = 0;       // not sent before this pin time
  uint64_t gap_ps = 0;      // after the previous request has settled
  bool overlap = false;     // sent while the previous one still waits for its response
  bool independent = false; // sent at its time whatever is outstanding
  enum Answer { kAnswered, kSilent, kMaybe } answer = kAnswered;
  bool malformed = false;   // count 0 and the malformed flag expected
  std::vector<RegisterAccess> accesses;
  std::vector<AccessExpect> expects;
  std::vector<uint8_t> raw;   // sent instead of the encoded accesses when not empty
  UdpAddressing addressing;
  // A request that moves the register port may be answered from the old or
  // the new port, because the response leaves after the write.
  uint16_t other_source_port = 0;
  std::function<void(Board&, HostRequest&)> prepare;   // just before sending
  std::function<void(Board&, const RegisterReply&, Checker&)> check;

  uint16_t sequence = 0;
  uint64_t sent_ps = 0;
  bool sent = false, settled = false, replied = false;
  RegisterReply reply;

  HostRequest& read(uint32_t address, uint8_t status = kStatusDone) {
    accesses.push_back(read_access(address));
    AccessExpect e;
    e.status = status;
    expects.push_back(e);
    return *this;
  }
  HostRequest& read_value(uint32_t address, uint32_t value, uint8_t status = kStatusDone) {
    read(address, status);
    expects.back().check_data = true;
    expects.back().data = value;
    return *this;
  }
  HostRequest& write(uint32_t address, uint32_t data, uint8_t status = kStatusDone) {
    accesses.push_back(write_access(address, data));
    AccessExpect e;
    e.status = status;
    expects.push_back(e);
    return *this;
  }
  HostRequest& access(uint8_t op, uint32_t address, uint32_t data, uint8_t status) {
    accesses.push_back({op, address, data});
    AccessExpect e;
    e.status = status;
    expects.push_back(e);
    return *this;
  }
  HostRequest& any() {
    expects.back().any_status = true;
    return *this;
  }
};

class Host {
 public:
  static constexpr uint8_t kMac[6] = {0x02, 0x00, 0x00, 0x00, 0x00, 0x10};
  static constexpr uint8_t kBoardMac[6] = {0x02, 0x00, 0x00, 0x52, 0x49, 0x44};
  static constexpr uint32_t kIp = 0xC0A80B01, kBoardIp = 0xC0A80B02;
  static constexpr uint16_t kPort = 40001, kRegisterPort = 5001;

  uint64_t timeout_ps = 150000000;   // answered requests, two of 160 accesses in flight
  uint64_t silence_ps = 40000000;   // requests that must not be answered
  uint8_t ttl = 64;
  uint16_t next_sequence = 0xA500;
  bool log = false;   // one line per request and response
  bool plant = false;  // spoil the first expected read value, which must then be reported

  std::vector<HostRequest> requests;

  static UdpAddressing default_addressing() {
    UdpAddressing a;
    for (int i = 0; i < 6; i++) a.source_mac[i] = kMac[i], a.destination_mac[i] = kBoardMac[i];
    a.source_ip = kIp;
    a.destination_ip = kBoardIp;
    a.source_port = kPort;
    a.destination_port = kRegisterPort;
    return a;
  }

  HostRequest& add(const std::string& label, uint64_t at_ps = 0) {
    HostRequest r;
    r.label = label;
    r.at_ps = at_ps;
    r.addressing = default_addressing();
    requests.push_back(r);
    return requests.back();
  }

  bool done() const { return next_ == requests.size() && outstanding() == 0; }
  size_t outstanding() const {
    size_t n = 0;
    for (size_t i = 0; i < next_; i++) n += !requests[i].settled;
    return n;
  }

  void poll(Board& board, uint64_t now, Checker& checker) {
    take_responses(board, checker);

    for (size_t i = 0; i < next_; i++) {
      HostRequest& r = requests[i];
      if (r.settled) continue;
      uint64_t limit = r.answer == HostRequest::kAnswered ? timeout_ps : silence_ps;
      if (now > r.sent_ps + limit) {
        r.settled = true;
        settled_ps_ = now;
        if (r.answer == HostRequest::kAnswered)
          checker.fail("register request %s (sequence %04x) sent at %.3f us got no response", r.label.c_str(),
                       r.sequence, double(r.sent_ps) / 1e6);
        else
          checker.pass();
      }
    }

    while (next_ < requests.size()) {
      HostRequest& r = requests[next_];
      size_t waiting = outstanding();
      if (now < r.at_ps) break;
      if (!r.independent && waiting > (r.overlap ? 1u : 0u)) break;
      if (!r.independent && waiting == 0 && now < settled_ps_ + r.gap_ps) break;
      if (r.prepare) r.prepare(board, r);
      for (auto& e : r.expects)
        if (plant && e.check_data) {
          e.data ^= 1;
          plant = false;
        }
      r.sequence = next_sequence++;
      std::vector<uint8_t> payload = r.raw.empty() ? register_payload(r.sequence, r.accesses) : r.raw;
      if (!r.raw.empty() && payload.size() >= 2) {
        payload[0] = uint8_t(r.sequence >> 8);
        payload[1] = uint8_t(r.sequence);
      }
      board.receive[1].send(host_udp_frame(r.addressing, payload, uint16_t(next_)));
      r.sent = true;
      r.sent_ps = now;
      if (log) std::printf("  %.3f us: request %s (%04x), %zu accesses\n", double(now) / 1e6, r.label.c_str(), r.sequence, r.accesses.size());
      next_++;
    }
  }

  // Requests left without a response or not sent at all
  void finish(Checker& checker) {
    for (auto& r : requests) {
      if (!r.sent) checker.fail("register request %s never sent", r.label.c_str());
      else if (!r.settled && r.answer == HostRequest::kAnswered)
        checker.fail("register request %s (sequence %04x) still waits for its response", r.label.c_str(), r.sequence);
    }
    std::printf("  register bus: %zu requests, %" PRIu64 " responses, %" PRIu64 " accesses answered\n",
                requests.size(), responses_, accesses_);
  }

  HostRequest* find(const std::string& label) {
    for (auto& r : requests)
      if (r.label == label) return &r;
    return nullptr;
  }

 private:
  void take_responses(Board& board, Checker& checker) {
    for (; frames_seen_ < board.port_b.frames.size(); frames_seen_++) {
      const WireFrame& frame = board.port_b.frames[frames_seen_];
      UdpDatagram datagram = parse_frame(frame);
      if (!datagram.ok || datagram.ethertype != 0x0800 || datagram.destination_port != kPort) continue;
      RegisterReply reply;
      reply.start_ps = frame.start_ps;
      std::string error = parse_register_reply(datagram.payload, reply);
      if (!checker.check(error.empty(), "register response at %.3f us: %s", double(frame.start_ps) / 1e6,
                         error.c_str()))
        continue;
      responses_++;
      HostRequest* request = nullptr;
      for (size_t i = 0; i < next_; i++)
        if (requests[i].sequence == reply.sequence && !requests[i].replied) request = &requests[i];
      if (!checker.check(request, "register response at %.3f us with sequence %04x matches no request",
                         double(frame.start_ps) / 1e6, reply.sequence))
        continue;
      HostRequest& r = *request;
      if (log) std::printf("  %.3f us: response to %s, %.3f us after the request\n", double(frame.start_ps) / 1e6, r.label.c_str(), double(frame.start_ps - r.sent_ps) / 1e6);
      r.replied = true;
      r.reply = reply;
      if (!r.settled) settled_ps_ = frame.end_ps;
      r.settled = true;
      if (r.answer == HostRequest::kSilent) {
        checker.fail("register request %s was answered at %.3f us and should not have been", r.label.c_str(),
                     double(frame.start_ps) / 1e6);
        continue;
      }
      std::string where = "register request " + r.label;
      UdpAddressing expected = r.addressing;
      if (r.other_source_port && datagram.source_port == r.other_source_port)
        expected.destination_port = r.other_source_port;
      std::string wrong = check_reply_addressing(frame, datagram, expected, ttl);
      checker.check(wrong.empty(), "%s: %s", where.c_str(), wrong.c_str());
      size_t count = r.malformed ? 0 : r.accesses.size();
      uint8_t flags = r.malformed ? 1 : 0;
      checker.check(reply.count == count, "%s: %u accesses answered, %zu sent%s", where.c_str(), unsigned(reply.count),
                    r.accesses.size(), r.malformed ? " in a malformed request" : "");
      checker.check(reply.flags == flags, "%s: response flags %02x, expected %02x", where.c_str(), reply.flags, flags);
      for (size_t k = 0; k < reply.results.size() && k < r.accesses.size(); k++) {
        const AccessResult& got = reply.results[k];
        const RegisterAccess& sent = r.accesses[k];
        const AccessExpect& want = r.expects[k];
        accesses_++;
        checker.check(got.address == sent.address, "%s access %zu: address %05x echoed as %05x", where.c_str(), k,
                      sent.address, got.address);
        if (want.any_status)
          checker.check(got.status <= kStatusInReset, "%s access %zu to %05x: status %02x", where.c_str(), k,
                        sent.address, got.status);
        else
          checker.check(got.status == want.status, "%s access %zu to %05x: status %02x, expected %02x", where.c_str(), k,
                        sent.address, got.status, want.status);
        if (sent.op == kRegisterWrite)
          checker.check(got.data == sent.data, "%s access %zu: write data %08x echoed as %08x", where.c_str(), k,
                        sent.data, got.data);
        if (want.check_data)
          checker.check(got.data == want.data, "%s access %zu: read %05x gives %08x, expected %08x", where.c_str(), k,
                        sent.address, got.data, want.data);
      }
      if (r.check) r.check(board, reply, checker);
    }
  }

  size_t next_ = 0, frames_seen_ = 0;
  uint64_t settled_ps_ = 0;
  uint64_t responses_ = 0, accesses_ = 0;
};

}  // namespace tb

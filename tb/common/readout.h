// Accept frames and readout records of the latency buffer
#pragma once
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <string>
#include <vector>

namespace tb {

// Start bit, slot, time in slot and trigger type, then CRC-8 (polynomial
// 0x07, initial value 0) over the 45 bits after the start bit, most
// significant bit first.
inline std::vector<bool> accept_frame(uint32_t slot, uint16_t time, uint8_t type, bool spoil_crc = false) {
  std::vector<bool> bits;
  bits.push_back(true);
  for (int i = 23; i >= 0; i--) bits.push_back((slot >> i) & 1);
  for (int i = 15; i >= 0; i--) bits.push_back((time >> i) & 1);
  for (int i = 4; i >= 0; i--) bits.push_back((type >> i) & 1);
  uint8_t crc = 0;
  for (size_t i = 1; i < bits.size(); i++) {
    bool bit = bits[i];
    bool feedback = ((crc >> 7) & 1) ^ bit;
    crc = uint8_t(crc << 1);
    if (feedback) crc ^= 0x07;
  }
  if (spoil_crc) crc ^= 0x01;
  for (int i = 7; i >= 0; i--) bits.push_back((crc >> i) & 1);
  return bits;
}

struct ReadoutHit {
  uint8_t link = 0, flags = 0;
  uint16_t channel = 0;
  uint32_t slot = 0;
  uint16_t time = 0;
  bool operator==(const ReadoutHit& o) const {
    return link == o.link && flags == o.flags && channel == o.channel && slot == o.slot && time == o.time;
  }
};

struct ReadoutRecord {
  uint32_t slot = 0;
  uint16_t time = 0;
  uint8_t type = 0;
  uint8_t status = 0;
  std::vector<ReadoutHit> hits;
  uint64_t frame_start_ps = 0;
};

// Splits a byte stream of whole records. Returns an empty string when every
// byte belongs to a well-formed record.
inline std::string decode_records(const uint8_t* data, size_t length, uint64_t start_ps,
                                  std::vector<ReadoutRecord>& out) {
  size_t at = 0;
  while (at < length) {
    if (at + 8 > length) return "record header runs past the payload";
    const uint8_t* h = data + at;
    ReadoutRecord record;
    record.frame_start_ps = start_ps;
    record.slot = uint32_t(h[0]) << 16 | uint32_t(h[1]) << 8 | h[2];
    record.time = uint16_t(h[3] << 8 | h[4]);
    if (h[5] & 0xE0) return "trigger type byte has bits 7:5 set";
    record.type = h[5] & 0x1F;
    if (h[6] & 0xF8) return "status byte has bits 7:3 set";
    record.status = h[6];
    unsigned count = h[7];
    at += 8;
    if (at + 7 * size_t(count) > length) return "record hits run past the payload";
    for (unsigned i = 0; i < count; i++) {
      const uint8_t* b = data + at;
      if (b[0] & 0x06) return "hit byte 0 has bits 2:1 set";
      ReadoutHit hit;
      hit.link = b[0] >> 6;
      hit.flags = (b[0] >> 3) & 7;
      hit.channel = uint16_t((b[0] & 1) << 8 | b[1]);
      hit.slot = uint32_t(b[2]) << 16 | uint32_t(b[3]) << 8 | b[4];
      hit.time = uint16_t(b[5] << 8 | b[6]);
      record.hits.push_back(hit);
      at += 7;
    }
    out.push_back(record);
  }
  return "";
}

// Readout datagrams in arrival order: the 4-byte payload header checked
// field by field, records that go on into the next datagram joined, and the
// whole records handed to decode_records. A record of up to 1,396 bytes is
// never cut, and a longer one starts its own datagram.
class ReadoutStream {
 public:
  static constexpr size_t kMaxPayload = 1400;
  static constexpr size_t kUncut = kMaxPayload - 4;

  uint64_t datagrams = 0, cut_records = 0;

  // Takes one datagram payload. Returns every fault found, one per line.
  std::string add(const std::vector<uint8_t>& payload, uint64_t start_ps, std::vector<ReadoutRecord>& out) {
    std::string errors;
    auto fault = [&errors](const std::string& text) { errors += (errors.empty() ? "" : "\n") + text; };
    datagrams++;
    if (payload.size() < 4) {
      fault("payload of " + std::to_string(payload.size()) + " bytes, shorter than its header");
      return errors;
    }
    if (payload.size() > kMaxPayload) fault("payload of " + std::to_string(payload.size()) + " bytes, above 1,400");

    // header
    const uint16_t sequence = uint16_t(payload[0] << 8 | payload[1]);
    const unsigned records = payload[2];
    const uint8_t flags = payload[3];
    if (started_ && sequence != next_sequence_)
      fault("sequence " + std::to_string(sequence) + ", expected " + std::to_string(next_sequence_));
    else if (!started_ && sequence != first_sequence)
      fault("first sequence " + std::to_string(sequence) + ", expected " + std::to_string(first_sequence));
    started_ = true;
    next_sequence_ = uint16_t(sequence + 1);
    if (flags & 0xFC) fault("flag byte " + hex(flags) + " has bits 7:2 set");
    const bool continued = flags & 1, goes_on = flags & 2;
    if (continued != !partial_.empty())
      fault(continued ? "continuation flag without a record cut in the previous datagram"
                      : "no continuation flag after a record cut in the previous datagram");

    // the rest of a cut record first, then whole records
    size_t at = 4;
    if (!partial_.empty()) {
      size_t take = std::min(payload.size() - at, partial_need_ - partial_.size());
      partial_.insert(partial_.end(), payload.begin() + long(at), payload.begin() + long(at + take));
      at += take;
      if (partial_.size() == partial_need_) {
        std::string error = decode_records(partial_.data(), partial_.size(), partial_ps_, out);
        if (!error.empty()) fault("cut record: " + error);
        partial_.clear();
      }
    }
    unsigned started_here = 0;
    bool cut = false;
    while (at < payload.size()) {
      if (at + 8 > payload.size()) {
        fault("record header cut at byte " + std::to_string(at));
        cut = true;
        break;
      }
      size_t length = 8 + 7 * size_t(payload[at + 7]);
      started_here++;
      if (at + length > payload.size()) {
        cut = true;
        cut_records++;
        if (length <= kUncut) fault("record of " + std::to_string(length) + " bytes cut, but it fits a datagram");
        if (at != 4) fault("cut record starts at byte " + std::to_string(at) + ", not at the start of the datagram");
        partial_.assign(payload.begin() + long(at), payload.end());
        partial_need_ = length;
        partial_ps_ = start_ps;
        break;
      }
      std::string error = decode_records(payload.data() + at, length, start_ps, out);
      if (!error.empty()) fault(error);
      at += length;
    }
    if (!partial_.empty() && !cut && partial_.size() < partial_need_) cut = true;
    if (records != started_here)
      fault("record count " + std::to_string(records) + ", " + std::to_string(started_here) + " records start here");
    if (goes_on != cut)
      fault(goes_on ? "last-record-goes-on flag, but the payload ends with a whole record"
                    : "payload ends inside a record without the last-record-goes-on flag");
    if (payload.size() == 4) fault("datagram without a record byte");
    return errors;
  }

  // A record still waiting for its rest when the traffic has ended
  bool open() const { return !partial_.empty(); }
  uint16_t first_sequence = 0;

 private:
  static std::string hex(uint8_t value) {
    char text[8];
    std::snprintf(text, sizeof text, "%02x", value);
    return text;
  }

  bool started_ = false;
  uint16_t next_sequence_ = 0;
  std::vector<uint8_t> partial_;
  size_t partial_need_ = 0;
  uint64_t partial_ps_ = 0;
};

}  // namespace tb

// Port A datagram decoding and primitive comparison
#pragma once
#include <cstdint>
#include <cstdio>
#include <string>
#include <vector>

#include "formats.h"

namespace tb {

constexpr size_t kMaxPayload = 512;

struct ReceivedPrimitive {
  rich::Primitive primitive;
  uint64_t frame_start_ps = 0;
  uint16_t datagram = 0;
};

inline std::string describe(const rich::Primitive& p) {
  char text[256];
  int n = std::snprintf(text, sizeof text, "slot %u time %u rings %u trunc %d skip %d damage %x", p.time.slot,
                        p.time.time, p.ring_count, p.truncated, p.seed_skipped, p.damage);
  std::string out(text, size_t(n));
  for (auto& ring : p.rings) {
    n = std::snprintf(text, sizeof text, " (%d,%d r%u)", ring.center_x, ring.center_y, ring.radius);
    out.append(text, size_t(n));
  }
  return out;
}

inline bool same(const rich::Primitive& a, const rich::Primitive& b) {
  if (a.time.slot != b.time.slot || a.time.time != b.time.time || a.ring_count != b.ring_count ||
      a.truncated != b.truncated || a.seed_skipped != b.seed_skipped || a.damage != b.damage ||
      a.rings.size() != b.rings.size())
    return false;
  for (size_t i = 0; i < a.rings.size(); i++)
    if (a.rings[i].center_x != b.rings[i].center_x || a.rings[i].center_y != b.rings[i].center_y ||
        a.rings[i].radius != b.rings[i].radius)
      return false;
  return true;
}

// Splits one port A payload into primitives. Returns an empty string when the
// payload is well formed, otherwise what is wrong with it.
inline std::string decode_datagram(const std::vector<uint8_t>& payload, uint64_t start_ps, uint16_t* sequence,
                                   std::vector<ReceivedPrimitive>& out) {
  if (payload.size() < 4) return "payload shorter than the datagram header";
  if (payload.size() > kMaxPayload) return "payload longer than 512 bytes";
  if (payload[3] != 0) return "datagram format version " + std::to_string(payload[3]) + ", expected 0";
  *sequence = uint16_t(payload[0] << 8 | payload[1]);
  unsigned count = payload[2];
  if (count == 0) return "datagram without primitives";
  size_t at = 4;
  for (unsigned i = 0; i < count; i++) {
    if (at + 6 > payload.size()) return "primitive count runs past the payload";
    const uint8_t* p = &payload[at];
    ReceivedPrimitive received;
    received.frame_start_ps = start_ps;
    received.datagram = *sequence;
    rich::Primitive& primitive = received.primitive;
    primitive.time.slot = uint32_t(p[0]) << 16 | p[1] << 8 | p[2];
    primitive.time.time = uint16_t(p[3] << 8 | p[4]);
    primitive.ring_count = p[5] >> 6;
    primitive.truncated = (p[5] >> 5) & 1;
    primitive.seed_skipped = (p[5] >> 4) & 1;
    primitive.damage = p[5] & 0xF;
    at += 6;
    if (at + 6 * primitive.ring_count > payload.size()) return "ring fields run past the payload";
    for (unsigned k = 0; k < primitive.ring_count; k++) {
      const uint8_t* r = &payload[at];
      rich::Ring ring;
      ring.center_x = int16_t(r[0] << 8 | r[1]);
      ring.center_y = int16_t(r[2] << 8 | r[3]);
      ring.radius = uint16_t(r[4] << 8 | r[5]);
      primitive.rings.push_back(ring);
      at += 6;
    }
    if (primitive.time.time >= rich::kSlotTicks) return "primitive time beyond the slot";
    out.push_back(received);
  }
  if (at != payload.size()) return "bytes left after the last primitive";
  return "";
}

// Event time as one 40-bit number, compared wrap-safe on the slot.
inline bool time_before(const rich::EventTime& a, const rich::EventTime& b) {
  uint32_t difference = (b.slot - a.slot) & 0xFFFFFF;
  if (difference != 0) return difference < 0x800000;
  return a.time < b.time;
}

}  // namespace tb

// Formats shared by the model, the testbenches and the quality run
#pragma once
#include <cstdint>
#include <vector>

namespace rich {

constexpr uint8_t  kSobCode = 0xFB;
constexpr uint8_t  kEobCode = 0xFC;
constexpr uint8_t  kEobOverflowCode = 0xFD;
constexpr uint32_t kIdleWord = 0xBCBCBCBCu;
constexpr int      kMaxBurstHits = 254;
constexpr int      kSlotTicks = 64000;
constexpr int      kNumLinks = 4;
constexpr int      kNumEngines = 8;
constexpr int      kMaxHits = 64;

// 40-bit event time: slot in bits 39:16, time in slot (100 ps) in bits 15:0
struct EventTime {
  uint32_t slot = 0;   // 24 bits
  uint16_t time = 0;   // 0 to 63999
};

struct Hit {
  int16_t x = 0;  // P/64
  int16_t y = 0;
};

// record given to a fit engine (main queue or sub-event queue)
struct EngineRecord {
  uint16_t event_number = 0;
  uint8_t  ring_index = 0;
  uint8_t  ring_count = 0;  // 0 for a whole event
  bool     has_seed = false;
  int16_t  seed_x = 0, seed_y = 0;
  uint16_t seed_r = 0;
  std::vector<Hit> hits;
};

struct RingResult {
  uint16_t event_number = 0;
  uint8_t  ring_index = 0;
  uint8_t  ring_count = 0;
  int16_t  center_x = 0, center_y = 0;
  uint16_t radius = 0;
  uint8_t  hits = 0;
  bool     seed_overflow = false;
  bool     fit_failed = false;
  bool     provisional = false;   // first-fit ring of a granted candidate, replaced by its seed results
};

struct EventMeta {
  uint16_t  event_number = 0;
  EventTime time;
  uint32_t  stamp = 0;   // 24 bits
  uint8_t   damage = 0;  // 4 bits
  bool      truncated = false;
};

struct Ring {
  int16_t  center_x = 0, center_y = 0;
  uint16_t radius = 0;
};

struct Primitive {
  EventTime time;
  uint8_t   ring_count = 0;
  bool      truncated = false;
  bool      seed_overflow = false;
  uint8_t   damage = 0;
  std::vector<Ring> rings;
};

// 36-bit engine queue words
inline uint64_t engine_header_word(const EngineRecord& r) {
  return (uint64_t(2) << 34) | (uint64_t(r.ring_index & 3) << 32) | (uint64_t(r.ring_count & 3) << 30) |
         (uint64_t(r.hits.size() & 0x7F) << 23) | r.event_number;
}
inline uint64_t engine_hit_word(const Hit& h, bool last) {
  return (uint64_t(last ? 1 : 0) << 34) | (uint64_t(uint16_t(h.x)) << 16) | uint16_t(h.y);
}

}  // namespace rich

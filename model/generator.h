// Generated RICH events on the photodetector plane
#pragma once
#include <cstdint>
#include <vector>

#include "formats.h"

namespace rich {

// Lengths are in P/64 and times in ns unless the name says otherwise.
struct GeneratorConfig {
  uint64_t seed = 1;
  uint32_t events = 1000;
  double event_rate_hz = 2.0e6;
  uint32_t start_slot = 0;
  uint32_t tail_slots = 2;

  double two_ring_fraction = 0.13;
  double three_ring_fraction = 0.02;
  double photons_per_ring = 22.5;
  double radius_min = 192.0;
  double radius_max = 384.0;
  double center_half_width = 1536.0;
  double center_half_height = 768.0;
  double radial_spread = 10.0;

  double in_time_noise_mean = 1.0;
  double dark_rate_per_channel_hz = 1000.0;
  double time_spread_ns = 0.25;
  uint8_t flags = 0;

  // Full-rate episode. Events are drawn at burst_event_rate_hz inside it, an
  // event that would push a link past 254 hits in a slot is not drawn, and
  // every link is then topped up to exactly 254 hits with noise.
  int32_t burst_first_slot = -1;  // slot index from the run start, -1 for none
  uint32_t burst_slots = 10;
  double burst_event_rate_hz = 8.0e6;

  // Dense multi-ring placement. Counted over the events kept from dense_from_ns
  // on, the first dense_count of every dense_period are multi-ring events of
  // exactly dense_hits hits, two and three rings in turn, and every other event
  // has one ring. A placed event that the episode cannot take is drawn again
  // at the next event time, so the pattern holds in the kept events.
  double dense_from_ns = -1.0;   // run time, -1 for none
  double dense_until_ns = 1.0e18;
  uint32_t dense_period = 20;
  uint32_t dense_count = 3;
  uint16_t dense_hits = 64;
};

struct TruthRing {
  double center_x = 0.0, center_y = 0.0, radius = 0.0;
  uint16_t hits = 0;  // pixel hits on the plane
};

struct TruthEvent {
  uint32_t index = 0;
  double time_ns = 0.0;
  uint64_t first_tick = 0;   // earliest hit, 100 ps ticks from the run start
  uint16_t hits = 0;
  uint16_t noise_hits = 0;   // in-time noise inside the event
  bool burst = false;
  bool dense = false;        // placed by the dense multi-ring option
  std::vector<TruthRing> rings;
};

struct GeneratedHit {
  uint64_t tick = 0;        // 100 ps ticks from the start of start_slot
  uint16_t channel = 0;     // global channel, link in bits 10:9
  uint8_t flags = 0;
  int32_t event = -1;       // -1 for dark noise and burst filler
  int8_t ring = -1;         // -1 for noise
};

struct Run {
  GeneratorConfig config;
  std::vector<TruthEvent> events;
  std::vector<GeneratedHit> hits;  // in (tick, channel) order
  uint64_t end_tick = 0;           // whole slots
  uint32_t slot_count = 0;
};

Run generate_run(const GeneratorConfig& config);

// Default channel map of the photodetector plane
constexpr int kColumns = 64;
constexpr int kRows = 32;
constexpr int kPitch = 64;
inline int16_t pixel_x(int channel) { return int16_t(kPitch * (channel % kColumns) - 2016); }
inline int16_t pixel_y(int channel) { return int16_t(kPitch * (channel / kColumns) - 992); }
int pixel_channel(double x, double y);  // -1 off the plane

inline EventTime tick_time(uint64_t tick, uint32_t start_slot) {
  EventTime t;
  t.slot = uint32_t((start_slot + tick / kSlotTicks) & 0xFFFFFF);
  t.time = uint16_t(tick % kSlotTicks);
  return t;
}

}  // namespace rich

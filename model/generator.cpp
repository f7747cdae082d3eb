#include "generator.h"

#include <algorithm>
#include <array>
#include <cmath>
#include <map>

#include "random.h"

namespace rich {

namespace {

constexpr int kChannels = kColumns * kRows;
constexpr int kChannelsPerLink = kChannels / kNumLinks;

uint64_t ns_to_tick(double ns) { return uint64_t(std::floor(ns * 10.0)); }

struct EventDraw {
  TruthEvent truth;
  std::vector<GeneratedHit> hits;
};

// Ring and hit count of a placed event, zero to draw them from the mix
struct Shape {
  int rings = 0;
  int hits = 0;
};

EventDraw draw_event(Random& random, const GeneratorConfig& config, double time_ns, const Shape& shape) {
  EventDraw draw;
  draw.truth.time_ns = time_ns;

  double pick = random.uniform();
  int rings = 1;
  if (pick < config.three_ring_fraction)
    rings = 3;
  else if (pick < config.three_ring_fraction + config.two_ring_fraction)
    rings = 2;
  if (shape.rings) rings = shape.rings;

  std::array<bool, kChannels> used{};
  auto add_hit = [&](int channel, int ring) {
    if (channel < 0 || used[channel]) return false;
    if (int(draw.hits.size()) >= kMaxHits) return false;
    used[channel] = true;
    double t = time_ns + config.time_spread_ns * random.gaussian();
    GeneratedHit hit;
    hit.tick = ns_to_tick(std::max(t, 0.0));
    hit.channel = uint16_t(channel);
    hit.flags = config.flags;
    hit.ring = int8_t(ring);
    draw.hits.push_back(hit);
    return true;
  };
  auto add_photon = [&](int ring) {
    TruthRing& truth = draw.truth.rings[size_t(ring)];
    double c, s;
    random.unit_circle(c, s);
    double r = truth.radius + config.radial_spread * random.gaussian();
    if (add_hit(pixel_channel(truth.center_x + r * c, truth.center_y + r * s), ring)) ++truth.hits;
  };

  // rings
  for (int ring = 0; ring < rings; ++ring) {
    TruthRing truth;
    truth.center_x = (2.0 * random.uniform() - 1.0) * config.center_half_width;
    truth.center_y = (2.0 * random.uniform() - 1.0) * config.center_half_height;
    truth.radius = config.radius_min + random.uniform() * (config.radius_max - config.radius_min);
    draw.truth.rings.push_back(truth);
    if (shape.hits) continue;
    int photons = random.poisson(config.photons_per_ring);
    for (int k = 0; k < photons; ++k) add_photon(ring);
  }

  // A placed event takes photons on each ring in turn until the rings and the
  // in-time noise make up its hits. A photon lost off the plane or on a used
  // pixel is drawn again, within a bound for rings that run out of pixels.
  int noise = random.poisson(config.in_time_noise_mean);
  const int target = std::min<int>(shape.hits, kMaxHits);
  if (shape.hits) noise = std::min(noise, target / 8);
  int attempts = 64 * kMaxHits;
  for (int k = 0; int(draw.hits.size()) < target - noise && attempts > 0; ++k, --attempts) add_photon(k % rings);

  // in-time noise
  for (int k = 0; k < noise; ++k)
    if (add_hit(int(random.below(kChannels)), -1)) ++draw.truth.noise_hits;
  for (int k = 0; int(draw.hits.size()) < target && attempts > 0; ++k, --attempts) add_photon(k % rings);

  draw.truth.hits = uint16_t(draw.hits.size());
  draw.truth.first_tick = ns_to_tick(time_ns);
  if (!draw.hits.empty()) {
    draw.truth.first_tick = draw.hits[0].tick;
    for (const auto& hit : draw.hits) draw.truth.first_tick = std::min(draw.truth.first_tick, hit.tick);
  }
  return draw;
}

}  // namespace

int pixel_channel(double x, double y) {
  double column = std::floor((x + 2048.0) / kPitch);
  double row = std::floor((y + 1024.0) / kPitch);
  if (column < 0 || column >= kColumns || row < 0 || row >= kRows) return -1;
  return int(row) * kColumns + int(column);
}

Run generate_run(const GeneratorConfig& config) {
  Run run;
  run.config = config;
  Random random(config.seed);

  const double slot_ns = kSlotTicks * 0.1;
  const bool has_burst = config.burst_first_slot >= 0;
  const double burst_begin = has_burst ? config.burst_first_slot * slot_ns : 0.0;
  const double burst_end = has_burst ? burst_begin + config.burst_slots * slot_ns : 0.0;

  // hits per (slot, link) inside the episode
  std::map<uint64_t, std::array<int, kNumLinks>> burst_load;
  auto slot_of = [](uint64_t tick) { return tick / kSlotTicks; };

  // events
  double time_ns = 0.0;
  uint32_t dense_kept = 0, dense_placed = 0;
  while (run.events.size() < config.events) {
    bool in_burst = has_burst && time_ns >= burst_begin && time_ns < burst_end;
    double rate = in_burst ? config.burst_event_rate_hz : config.event_rate_hz;
    double step = random.exponential(1.0e9 / rate);
    if (has_burst && time_ns < burst_begin && time_ns + step >= burst_begin) {
      // restart the Poisson stream at the episode start, which is exact for a memoryless process
      time_ns = burst_begin;
      step = random.exponential(1.0e9 / config.burst_event_rate_hz);
    } else if (in_burst && time_ns + step >= burst_end) {
      time_ns = burst_end;
      step = random.exponential(1.0e9 / config.event_rate_hz);
    }
    time_ns += step;
    in_burst = has_burst && time_ns >= burst_begin && time_ns < burst_end;

    Shape shape;
    const bool in_dense = config.dense_from_ns >= 0.0 && time_ns >= config.dense_from_ns &&
                          time_ns < config.dense_until_ns && config.dense_period > 0;
    const bool placed = in_dense && dense_kept % config.dense_period < config.dense_count;
    if (in_dense) shape.rings = placed ? 2 + int(dense_placed % 2) : 1;
    if (placed) shape.hits = config.dense_hits;
    EventDraw draw = draw_event(random, config, time_ns, shape);

    if (in_burst) {
      std::map<uint64_t, std::array<int, kNumLinks>> extra;
      for (const auto& hit : draw.hits) extra[slot_of(hit.tick)][hit.channel / kChannelsPerLink]++;
      bool fits = true;
      for (const auto& [slot, counts] : extra)
        for (int link = 0; link < kNumLinks; ++link)
          if (burst_load[slot][link] + counts[link] > kMaxBurstHits) fits = false;
      if (!fits) continue;
      for (const auto& [slot, counts] : extra)
        for (int link = 0; link < kNumLinks; ++link) burst_load[slot][link] += counts[link];
      draw.truth.burst = true;
    }
    if (in_dense) dense_kept++;
    if (placed) dense_placed++;
    draw.truth.dense = placed;

    draw.truth.index = uint32_t(run.events.size());
    for (auto& hit : draw.hits) {
      hit.event = int32_t(draw.truth.index);
      run.hits.push_back(hit);
    }
    run.events.push_back(draw.truth);
  }

  // run length in whole slots
  uint64_t last_tick = 0;
  for (const auto& hit : run.hits) last_tick = std::max(last_tick, hit.tick);
  if (has_burst) last_tick = std::max(last_tick, uint64_t(burst_end * 10.0));
  run.slot_count = uint32_t(slot_of(last_tick) + 1 + config.tail_slots);
  run.end_tick = uint64_t(run.slot_count) * kSlotTicks;

  // dark noise, kept off the tail slots so the grouper can close
  double dark_rate = config.dark_rate_per_channel_hz * kChannels;
  uint64_t noise_end = run.end_tick - uint64_t(config.tail_slots) * kSlotTicks;
  if (dark_rate > 0.0) {
    double t = random.exponential(1.0e9 / dark_rate);
    while (ns_to_tick(t) < noise_end) {
      GeneratedHit hit;
      hit.tick = ns_to_tick(t);
      hit.channel = uint16_t(random.below(kChannels));
      hit.flags = config.flags;
      bool in_burst = has_burst && t >= burst_begin && t < burst_end;
      int link = hit.channel / kChannelsPerLink;
      if (!in_burst || burst_load[slot_of(hit.tick)][link] < kMaxBurstHits) {
        if (in_burst) burst_load[slot_of(hit.tick)][link]++;
        run.hits.push_back(hit);
      }
      t += random.exponential(1.0e9 / dark_rate);
    }
  }

  // episode filler up to 254 hits a link
  if (has_burst) {
    for (uint32_t k = 0; k < config.burst_slots; ++k) {
      uint64_t slot = uint64_t(config.burst_first_slot) + k;
      for (int link = 0; link < kNumLinks; ++link) {
        int& load = burst_load[slot][link];
        for (; load < kMaxBurstHits; ++load) {
          GeneratedHit hit;
          hit.tick = slot * kSlotTicks + random.below(kSlotTicks);
          hit.channel = uint16_t(link * kChannelsPerLink + random.below(kChannelsPerLink));
          hit.flags = config.flags;
          run.hits.push_back(hit);
        }
      }
    }
  }

  std::stable_sort(run.hits.begin(), run.hits.end(), [](const GeneratedHit& a, const GeneratedHit& b) {
    return a.tick != b.tick ? a.tick < b.tick : a.channel < b.channel;
  });
  return run;
}

}  // namespace rich

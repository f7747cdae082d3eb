// Multi-ring seed search, bit-exact reference for rtl/seed
#include "seed.h"

#include <algorithm>
#include <cstdlib>

namespace rich {

namespace {

constexpr int kLeaders = 2;
constexpr int kMaxRings = 3;

struct Leader {
  bool used = false;
  int32_t x = 0, y = 0;
  uint32_t votes = 0;
  int32_t sum_x = 0, sum_y = 0;
  uint32_t sum_radius2 = 0;
  std::vector<std::pair<int, int>> voters;
};

struct SeedRing {
  int32_t x = 0, y = 0;            // P/8, pass center
  uint32_t radius2 = 0;            // P/8 squared
  int32_t seed_x = 0, seed_y = 0;  // P/64
  uint32_t seed_radius = 0;        // P/64
  uint32_t band_low = 0, band_high = 0;
  uint32_t absorb_low = 0, absorb_high = 0;
};

struct HitState {
  int label = 0;  // 0 for none, else ring index + 1
  bool absorbed = false;
  uint32_t score = 0;
  bool shared = false;  // in the band of two rings
};

uint32_t ceil_lanes(int count) {
  return (uint32_t(count) + seed_timing::kLanes - 1) / seed_timing::kLanes;
}

int32_t clamp_grid(int32_t value) {
  int32_t shifted = value >> 3;
  return shifted < -256 ? -256 : shifted > 255 ? 255 : shifted;
}

uint32_t square_distance(const GridHit& hit, int32_t x, int32_t y) {
  int32_t dx = hit.x - x, dy = hit.y - y;
  return uint32_t(dx * dx + dy * dy);
}

// clustering of one kept circle into the leaders
void vote(Leader* leaders, const Circle& circle, const std::pair<int, int>& pair, const SeedConfig& config) {
  int match = -1, unused = -1, single = -1;
  int32_t tolerance = config.center_tolerance;
  for (int m = 0; m < kLeaders; ++m) {
    const Leader& leader = leaders[m];
    if (leader.used && match < 0 && std::abs(circle.x - leader.x) <= tolerance &&
        std::abs(circle.y - leader.y) <= tolerance)
      match = m;
    if (!leader.used && unused < 0) unused = m;
    if (leader.used && leader.votes == 1 && single < 0) single = m;
  }
  if (match < 0) {
    match = unused >= 0 ? unused : single;
    if (match < 0) return;
    leaders[match] = Leader();
    leaders[match].used = true;
    leaders[match].x = circle.x;
    leaders[match].y = circle.y;
  }
  Leader& leader = leaders[match];
  leader.votes++;
  leader.sum_x += circle.x;
  leader.sum_y += circle.y;
  leader.sum_radius2 += circle.radius2;
  leader.voters.push_back(pair);
}

SeedRing make_ring(const Leader& leader, const SeedConfig& config) {
  SeedRing ring;
  int64_t reciprocal = vote_reciprocal(leader.votes);
  int64_t product_x = int64_t(leader.sum_x) * reciprocal;
  int64_t product_y = int64_t(leader.sum_y) * reciprocal;
  int64_t product_r = int64_t(leader.sum_radius2) * reciprocal;
  ring.x = int32_t((product_x + 32768) >> 16);
  ring.y = int32_t((product_y + 32768) >> 16);
  ring.radius2 = uint32_t((product_r + 32768) >> 16);
  ring.seed_x = int32_t((product_x + 4096) >> 13);
  ring.seed_y = int32_t((product_y + 4096) >> 13);
  ring.seed_radius = isqrt(uint32_t((product_r + 512) >> 10));
  ring.band_low = (ring.radius2 * (config.band_low & 1023u)) >> 8;
  ring.band_high = (ring.radius2 * (config.band_high & 1023u)) >> 8;
  ring.absorb_low = (ring.radius2 * (config.absorb_low & 1023u)) >> 8;
  ring.absorb_high = (ring.radius2 * (config.absorb_high & 1023u)) >> 8;
  return ring;
}

}  // namespace

GridHit grid_hit(const Hit& hit) {
  GridHit grid;
  grid.x = clamp_grid(hit.x);
  grid.y = clamp_grid(hit.y);
  return grid;
}

int octant(int32_t dx, int32_t dy) {
  return (dx < 0 ? 4 : 0) | (dy < 0 ? 2 : 0) | (std::abs(dx) < std::abs(dy) ? 1 : 0);
}

uint32_t isqrt(uint32_t value) {
  uint32_t root = 0;
  for (int bit = 12; bit >= 0; --bit) {
    uint32_t trial = root | (1u << bit);
    if (trial * trial <= value) root = trial;
  }
  return root;
}

uint32_t vote_reciprocal(uint32_t votes) {
  return votes == 0 ? 0 : 65536u / votes;
}

Circle circle_through(const GridHit& first, const GridHit& second, const GridHit& third, const SeedConfig& config) {
  Circle circle;
  int64_t ax = second.x - first.x, ay = second.y - first.y;
  int64_t bx = third.x - first.x, by = third.y - first.y;
  int64_t a2 = ax * ax + ay * ay;
  int64_t b2 = bx * bx + by * by;
  int64_t c2 = (bx - ax) * (bx - ax) + (by - ay) * (by - ay);
  int64_t det = ax * by - ay * bx;
  if (det == 0 || c2 < config.chord2_min) return circle;

  int64_t num_x = by * a2 - ay * b2;
  int64_t num_y = ax * b2 - bx * a2;
  int64_t divisor = 2 * det;
  int64_t divisor_abs = std::llabs(divisor);
  // an offset of 64 or more gives r2 above 4095, so it never passes the radius check
  if (std::llabs(num_x) >= 64 * divisor_abs || std::llabs(num_y) >= 64 * divisor_abs) return circle;

  int64_t offset_x = num_x / divisor;  // truncates toward zero
  int64_t offset_y = num_y / divisor;
  uint32_t radius2 = uint32_t(offset_x * offset_x + offset_y * offset_y);
  if (radius2 < (config.radius2_min & 4095u) || radius2 > (config.radius2_max & 4095u)) return circle;

  circle.valid = true;
  circle.x = int32_t(first.x + offset_x);
  circle.y = int32_t(first.y + offset_y);
  circle.radius2 = radius2;
  return circle;
}

RingResult no_ring_result(const EngineRecord& candidate) {
  RingResult result;
  result.event_number = candidate.event_number;
  return result;
}

SeedOutcome seed_search(const EngineRecord& candidate, const SeedConfig& config, const MultiRingOptions& options) {
  using namespace seed_timing;
  SeedOutcome outcome;
  int total = int(std::min(candidate.hits.size(), size_t(kMaxHits)));
  std::vector<GridHit> grid(static_cast<size_t>(total));
  for (int i = 0; i < total; ++i) grid[size_t(i)] = grid_hit(candidate.hits[size_t(i)]);

  std::vector<HitState> state(static_cast<size_t>(total));
  std::vector<SeedRing> rings;
  std::vector<SeedRingTrace> traces;
  uint32_t min_hits = std::max<uint32_t>(config.min_hits & 127u, 3);
  int max_triplets = (options.enabled ? options.max_triplets : config.max_triplets) & 31;
  int max_anchors = config.max_anchors & 3;
  int max_anchors_total = config.max_anchors_total & 15;
  int attempt = 0, tried = 0;
  uint32_t cycles = kStart;

  while (true) {
    std::vector<int> in_play;
    for (int i = 0; i < total; ++i)
      if (!state[size_t(i)].absorbed) in_play.push_back(i);
    int count = int(in_play.size());
    if (int(rings.size()) == kMaxRings || uint32_t(count) < min_hits || attempt >= max_anchors || attempt >= count ||
        tried >= max_anchors_total)
      break;
    ++tried;

    // neighbours of the anchor, near and far
    int anchor = in_play[size_t(attempt)];
    const GridHit& origin = grid[size_t(anchor)];
    std::vector<int> near, far;
    for (int i : in_play) {
      if (i == anchor) continue;
      uint32_t d2 = square_distance(grid[size_t(i)], origin.x, origin.y);
      if (d2 < config.chord2_min || d2 > config.chord2_max) continue;
      (d2 < config.chord2_split ? near : far).push_back(i);
    }
    cycles += ceil_lanes(total) + kScanLatency;

    // triplets pair a near with a far neighbour, the shorter list wrapping
    std::vector<std::pair<int, int>> pairs;
    int near_count = int(near.size()), far_count = int(far.size());
    if (near_count > 0 && far_count > 0) {
      int length = std::min(std::max(near_count, far_count), max_triplets);
      for (int t = 0; t < length; ++t) pairs.push_back({near[size_t(t % near_count)], far[size_t(t % far_count)]});
    } else {
      const std::vector<int>& list = near_count > 0 ? near : far;
      int length = std::min(int(list.size()) - 1, max_triplets);
      for (int t = 0; t < length; ++t) pairs.push_back({list[size_t(t)], list[size_t(t + 1)]});
    }
    if (pairs.empty()) {
      ++attempt;
      continue;
    }

    Leader leaders[kLeaders];
    for (const auto& pair : pairs) {
      Circle circle = circle_through(origin, grid[size_t(pair.first)], grid[size_t(pair.second)], config);
      if (circle.valid) vote(leaders, circle, pair, config);
    }
    cycles += uint32_t(pairs.size()) + kPairLatency;

    int best = -1;
    for (int m = 0; m < kLeaders; ++m)
      if (leaders[m].used && (best < 0 || leaders[m].votes > leaders[size_t(best)].votes)) best = m;
    if (best < 0 || leaders[best].votes < (config.min_votes & 31u)) {
      ++attempt;
      continue;
    }
    SeedRing ring = make_ring(leaders[best], config);

    // pass over every hit, a closer ring takes the hit over
    std::vector<HitState> next = state;
    uint32_t own = 0;
    uint32_t octants = 0;
    int label = int(rings.size()) + 1;
    for (int i = 0; i < total; ++i) {
      HitState& hit = next[size_t(i)];
      uint32_t d2 = square_distance(grid[size_t(i)], ring.x, ring.y);
      bool in_band = d2 >= ring.band_low && d2 <= ring.band_high;
      bool in_absorb = d2 >= ring.absorb_low && d2 <= ring.absorb_high;
      // scores in steps of 64, so that a hit state fits 11 bits
      uint32_t coarse = d2 >> 6, coarse_radius2 = ring.radius2 >> 6;
      uint32_t score = coarse > coarse_radius2 ? coarse - coarse_radius2 : coarse_radius2 - coarse;
      if (in_band && !state[size_t(i)].absorbed) ++own;
      if (in_band) octants |= 1u << octant(grid[size_t(i)].x - ring.x, grid[size_t(i)].y - ring.y);
      if (in_band && hit.label != 0) hit.shared = true;
      if (in_band && (hit.label == 0 || score < hit.score)) {
        hit.label = label;
        hit.score = score;
      }
      hit.absorbed = hit.absorbed || in_absorb;
    }
    cycles += kSetup + ceil_lanes(total) + kPassLatency + kDecide;

    // A ring built from parts of two rings holds two short arcs, so with the
    // option on a new ring must have band hits in min_octants octants.
    int occupied = 0;
    for (int o = 0; o < 8; ++o) occupied += (octants >> o) & 1;
    if (own < min_hits || (options.enabled && occupied < options.min_octants)) {
      ++attempt;
      continue;
    }
    state.swap(next);
    rings.push_back(ring);
    traces.push_back({anchor, leaders[best].voters, uint8_t(octants), -1});
    attempt = 0;
  }

  cycles += kDone;

  // A hit in the bands of two rings goes to no sub-event, because either fit
  // would be pulled by it, and a ring that holds too few other hits is
  // dropped with its hits. A hit that no ring holds goes to every sub-event,
  // so that a ring fit can take back the hits that a coarse seed band left out.
  std::vector<int> kept(rings.size(), 0), index(rings.size(), -1);
  for (const HitState& hit : state)
    if (hit.label > 0 && !hit.shared) kept[size_t(hit.label - 1)]++;
  int ring_count = 0;
  for (size_t k = 0; k < rings.size(); ++k)
    if (kept[k] >= int(config.keep_hits & 127u)) index[k] = ring_count++;

  for (size_t k = 0; k < rings.size(); ++k) {
    if (index[k] < 0) continue;
    EngineRecord sub;
    sub.event_number = candidate.event_number;
    sub.ring_index = uint8_t(index[k]);
    sub.ring_count = uint8_t(ring_count);
    sub.has_seed = true;
    sub.seed_x = int16_t(rings[k].seed_x);
    sub.seed_y = int16_t(rings[k].seed_y);
    sub.seed_r = uint16_t(rings[k].seed_radius);
    for (int i = 0; i < total; ++i)
      if (!state[size_t(i)].shared && (state[size_t(i)].label == int(k) + 1 || state[size_t(i)].label == 0))
        sub.hits.push_back(candidate.hits[size_t(i)]);
    traces[k].sub_event = int(outcome.sub_events.size());
    outcome.sub_events.push_back(sub);
  }
  outcome.rings = traces;
  outcome.no_ring = ring_count == 0;
  outcome.cycles = cycles;

  // writer: root, then per ring its words and a cycle for every group of four
  // hits that holds none of them
  outcome.writer_cycles = outcome.no_ring ? kWriteBus : kRoot + kWriteBus;
  for (size_t k = 0; k < rings.size(); ++k) {
    if (index[k] < 0) continue;
    uint32_t words = kSubEventWords;
    for (int group = 0; group < total; group += int(kLanes)) {
      bool any = false;
      for (int i = group; i < std::min(total, group + int(kLanes)); ++i) {
        const HitState& hit = state[size_t(i)];
        bool sent = !hit.shared && (hit.label == int(k) + 1 || hit.label == 0);
        words += sent ? 1 : 0;
        any = any || sent;
      }
      words += any ? 0 : 1;
    }
    outcome.writer_cycles += words;
  }
  return outcome;
}

}  // namespace rich

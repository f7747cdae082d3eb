// Seed search unit tests, ring-count quality and cycle count
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>

#include "fit.h"
#include "generator.h"
#include "joint.h"
#include "seed.h"

using namespace rich;

namespace {

int failures = 0;

void check(bool condition, const char* what) {
  if (!condition) {
    std::printf("FAIL %s\n", what);
    ++failures;
  }
}

EngineRecord ring_record(uint16_t event, int x, int y, int radius, int count, int stride) {
  EngineRecord record;
  record.event_number = event;
  for (int i = 0; i < count; ++i) {
    double phi = 2.0 * M_PI * ((i * stride) % count) / count;
    record.hits.push_back(Hit{int16_t(x + std::lround(radius * std::cos(phi))), int16_t(y + std::lround(radius * std::sin(phi)))});
  }
  return record;
}

void unit_tests() {
  for (uint32_t v = 0; v < (1u << 24); v += 7) {
    uint32_t r = isqrt(v);
    if (!(uint64_t(r) * r <= v && uint64_t(r + 1) * (r + 1) > v)) {
      check(false, "isqrt");
      break;
    }
  }
  check(vote_reciprocal(1) == 65536 && vote_reciprocal(3) == 21845 && vote_reciprocal(31) == 2114, "vote reciprocal");

  // grid coordinates round down and clamp to nine bits
  GridHit g = grid_hit(Hit{-2016, 992});
  check(g.x == -252 && g.y == 124, "grid of a pixel center");
  GridHit low = grid_hit(Hit{-9, 7});
  check(low.x == -2 && low.y == 0, "grid rounds down");
  GridHit far = grid_hit(Hit{-32768, 32767});
  check(far.x == -256 && far.y == 255, "grid clamps");

  SeedConfig config;
  Circle c = circle_through(GridHit{40, 0}, GridHit{0, 40}, GridHit{-40, 0}, config);
  check(c.valid && c.x == 0 && c.y == 0 && c.radius2 == 1600, "circle through three exact points");
  check(!circle_through(GridHit{10, 10}, GridHit{20, 20}, GridHit{30, 30}, config).valid, "collinear triplet rejected");
  check(!circle_through(GridHit{0, 0}, GridHit{40, 0}, GridHit{41, 2}, config).valid, "short third side rejected");
  check(!circle_through(GridHit{-100, 0}, GridHit{0, 100}, GridHit{100, 0}, config).valid, "radius above the limit");

  // offsets truncate toward zero
  SeedConfig loose = config;
  loose.chord2_min = 0;
  loose.radius2_min = 0;
  Circle t = circle_through(GridHit{0, 0}, GridHit{25, 0}, GridHit{0, -37}, loose);
  check(t.valid && t.x == 12 && t.y == -18, "truncation toward zero");

  // one clean ring gives exactly one sub-event with every hit
  EngineRecord one_ring = ring_record(0x1234, 100, -60, 320, 24, 7);
  SeedOutcome one = seed_search(one_ring, config);
  check(one.sub_events.size() == 1 && !one.no_ring, "single ring found once");
  if (!one.sub_events.empty()) {
    const EngineRecord& s = one.sub_events[0];
    check(s.hits.size() == 24 && s.ring_count == 1 && s.ring_index == 0 && s.event_number == 0x1234,
          "single ring sub-event fields");
    check(std::abs(s.seed_x - 100) <= 12 && std::abs(s.seed_y + 60) <= 12 && std::abs(int(s.seed_r) - 320) <= 12,
          "single ring seed circle");
  }

  // two separate rings, hits interleaved
  EngineRecord first = ring_record(0, -900, 0, 256, 18, 5), second = ring_record(0, 700, 200, 352, 20, 7);
  EngineRecord two;
  two.event_number = 0x55;
  for (size_t i = 0; i < 20; ++i) {
    if (i < first.hits.size()) two.hits.push_back(first.hits[i]);
    two.hits.push_back(second.hits[i]);
  }
  SeedOutcome pair = seed_search(two, config);
  check(pair.sub_events.size() == 2, "two rings found");
  if (pair.sub_events.size() == 2) {
    size_t a = pair.sub_events[0].hits.size(), b = pair.sub_events[1].hits.size();
    check(a + b == 38 && (a == 18 || a == 20), "each ring keeps its own hits");
    check(pair.sub_events[1].ring_index == 1 && pair.sub_events[1].ring_count == 2, "ring index and count");
  }

  // octants in angle order, then a half ring that only the multi-ring option rejects
  const int octant_x[8] = {5, 1, -1, -5, -5, -1, 1, 5}, octant_y[8] = {1, 5, 5, 1, -1, -5, -5, -1};
  const int octant_expected[8] = {0, 1, 5, 4, 6, 7, 3, 2};
  for (int k = 0; k < 8; ++k) check(octant(octant_x[k], octant_y[k]) == octant_expected[k], "octant of an offset");
  EngineRecord half;
  half.event_number = 9;
  for (int i = 0; i < 12; ++i) {
    double phi = M_PI * i / 12.0;
    half.hits.push_back(Hit{int16_t(std::lround(320 * std::cos(phi))), int16_t(std::lround(320 * std::sin(phi)))});
  }
  MultiRingOptions multi_ring;
  multi_ring.enabled = true;
  check(seed_search(half, config).sub_events.size() == 1, "half ring found without the option");
  SeedOutcome sparse_half = seed_search(half, config, multi_ring);
  check(sparse_half.no_ring && sparse_half.rings.empty(), "half ring rejected by the octant test");
  SeedOutcome full = seed_search(one_ring, config, multi_ring);
  check(full.sub_events.size() == 1 && full.rings.size() == 1 && full.rings[0].octants == 0xFF,
        "full ring holds every octant");

  // joint assignment: a hit in one fitted band goes to its ring, in two bands to none
  RingResult left, right;
  left.center_x = -200;
  left.radius = 256;
  right.center_x = 200;
  right.radius = 256;
  EngineRecord assign;
  assign.hits = {Hit{-456, 0}, Hit{456, 0}, Hit{0, 152}, Hit{0, -1000}};
  std::vector<int> owner = joint_owner(assign, {left, right}, FitConfig().band);
  check(owner.size() == 4 && owner[0] == 0 && owner[1] == 1 && owner[2] == -1 && owner[3] == -1,
        "joint owner of each hit");
  right.fit_failed = true;
  check(joint_owner(assign, {left, right}, FitConfig().band)[2] == 0, "a failed fit holds no band");

  // the cap over all rings ends the search after the first ring, or before any anchor
  SeedConfig capped = config;
  capped.max_anchors_total = 1;
  SeedOutcome one_anchor = seed_search(two, capped);
  check(one_anchor.sub_events.size() == 1 && one_anchor.cycles < pair.cycles, "one anchor in the whole search");
  capped.max_anchors_total = 0;
  SeedOutcome no_anchor = seed_search(two, capped);
  check(no_anchor.no_ring && no_anchor.cycles == seed_timing::kStart + seed_timing::kDone, "no anchor at all");

  // too few hits is a no-ring outcome
  EngineRecord sparse = one_ring;
  sparse.event_number = 7;
  sparse.hits.resize(5);
  SeedOutcome none = seed_search(sparse, config);
  check(none.no_ring && none.sub_events.empty(), "no ring below the minimum hit count");
  check(none.cycles == seed_timing::kStart + seed_timing::kDone, "no anchor costs only the start and the end");
  RingResult result = no_ring_result(sparse);
  check(result.event_number == 7 && result.ring_count == 0, "no-ring result");
}

struct Tally {
  int events = 0, candidates = 0;
  int count_low = 0, count_high = 0;
  double cycles = 0;
  uint32_t cycles_max = 0;
};

// Events at the generator's mix. Only events that the whole-event fit makes
// candidates reach the seed search, as on the board.
bool quality(uint64_t seed, int events, const SeedConfig& config, bool list_misses) {
  GeneratorConfig generator;
  generator.seed = seed;
  generator.events = uint32_t(events);
  generator.dark_rate_per_channel_hz = 0.0;
  Run run = generate_run(generator);

  std::vector<EngineRecord> records(run.events.size());
  for (size_t e = 0; e < records.size(); ++e) records[e].event_number = uint16_t(e);
  for (const GeneratedHit& h : run.hits)
    if (h.event >= 0 && records[size_t(h.event)].hits.size() < size_t(kMaxHits))
      records[size_t(h.event)].hits.push_back(Hit{pixel_x(h.channel), pixel_y(h.channel)});

  Tally tally[4];
  int seed_misses = 0, candidates = 0;
  double cycles = 0;
  FitConfig fit;
  for (size_t e = 0; e < records.size(); ++e) {
    int multiplicity = int(run.events[e].rings.size());
    Tally& t = tally[multiplicity];
    t.events++;
    if (records[e].hits.size() < 4 || !fit_record(records[e], fit).candidate) continue;

    SeedOutcome out = seed_search(records[e], config);
    int found = int(out.sub_events.size());
    t.candidates++;
    t.cycles += out.cycles;
    if (out.cycles > t.cycles_max) t.cycles_max = out.cycles;
    ++candidates;
    cycles += out.cycles;
    if (found < multiplicity) t.count_low++;
    if (found > multiplicity) t.count_high++;
    if (found == multiplicity) continue;
    ++seed_misses;
    if (list_misses) {
      std::printf("miss event %zu rings %d found %d hits %zu\n", e, multiplicity, found, records[e].hits.size());
      for (const TruthRing& r : run.events[e].rings)
        std::printf("   true %.0f %.0f %.0f hits %u\n", r.center_x, r.center_y, r.radius, r.hits);
      for (const EngineRecord& s : out.sub_events)
        std::printf("   seed %d %d %u hits %zu\n", s.seed_x, s.seed_y, s.seed_r, s.hits.size());
    }
  }

  std::printf("rings  events  candidates  fewer  more   mean cycles  largest\n");
  for (int m = 1; m <= 3; ++m) {
    const Tally& t = tally[m];
    int n = t.candidates ? t.candidates : 1;
    std::printf("%5d  %6d  %10d  %5.2f%% %5.2f%%  %11.1f  %7u\n", m, t.events, t.candidates, 100.0 * t.count_low / n,
                100.0 * t.count_high / n, t.cycles / n, t.cycles_max);
  }

  double share = double(seed_misses) / double(events);
  double mean = candidates ? cycles / candidates : 0.0;
  double load = 0.75e6 * mean / (2 * 75e6);
  bool share_met = share <= 0.010;
  bool load_met = load < 0.70;
  std::printf("seed search misses: %d of %d events, %.3f%% against 1.0%%: %s\n", seed_misses, events, 100.0 * share,
              share_met ? "met" : "NOT MET");
  std::printf("cycles per candidate %.1f, load of two units at 0.75 M/s %.1f%% against 70%%: %s\n", mean, 100.0 * load,
              load_met ? "met" : "NOT MET");
  return share_met && load_met;
}

}  // namespace

int main(int argc, char** argv) {
  int events = 30000;
  uint64_t seed = 1;
  bool list_misses = false;
  bool negative = false;
  SeedConfig config;
  for (int i = 1; i < argc; ++i) {
    std::string a = argv[i];
    if (a == "--events" && i + 1 < argc) events = std::atoi(argv[++i]);
    else if (a == "--seed" && i + 1 < argc) seed = std::strtoull(argv[++i], nullptr, 0);
    else if (a == "--list") list_misses = true;
    else if (a == "--negative") negative = true;
    else if (a == "--triplets" && i + 1 < argc) config.max_triplets = uint8_t(std::atoi(argv[++i]));
    else if (a == "--tolerance" && i + 1 < argc) config.center_tolerance = uint8_t(std::atoi(argv[++i]));
    else if (a == "--votes" && i + 1 < argc) config.min_votes = uint8_t(std::atoi(argv[++i]));
    else if (a == "--min-hits" && i + 1 < argc) config.min_hits = uint8_t(std::atoi(argv[++i]));
    else if (a == "--keep-hits" && i + 1 < argc) config.keep_hits = uint8_t(std::atoi(argv[++i]));
    else if (a == "--split" && i + 1 < argc) config.chord2_split = uint16_t(std::atoi(argv[++i]));
    else if (a == "--anchors" && i + 1 < argc) config.max_anchors = uint8_t(std::atoi(argv[++i]));
    else if (a == "--anchors-total" && i + 1 < argc) config.max_anchors_total = uint8_t(std::atoi(argv[++i]));
    else {
      std::fprintf(stderr, "unknown option %s\n", a.c_str());
      return 2;
    }
  }

  // a wrong expectation must be caught
  if (negative) {
    int before = failures;
    check(isqrt(99) == 10, "planted wrong square root");
    std::printf(failures > before ? "negative test caught\n" : "negative test missed\n");
    return failures > before ? 0 : 1;
  }

  unit_tests();
  bool bars = quality(seed, events, config, list_misses);
  if (failures) std::printf("seed_test FAILED (%d unit tests)\n", failures);
  else if (!bars) std::printf("seed_test FAILED (a bar is not met)\n");
  else std::printf("seed_test passed\n");
  return failures || !bars ? 1 : 0;
}

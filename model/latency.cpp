// Worst-case latency of the fit and multi-ring steps at the generated event mix
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <vector>

#include "fit.h"
#include "rich_model.h"
#include "seed.h"

using namespace rich;

namespace {

constexpr double kCyclesPerUs = 75.0;
constexpr uint32_t kResultCycles = 30;      // last solve to the result at the builder
constexpr uint32_t kTakeCycles = 3;         // a unit takes a record at most every third cycle
constexpr uint32_t kRootCycles = 10;        // square root of the first seed radius
constexpr uint32_t kWriteBusCycles = 1;     // registered write bus in front of the queues
constexpr uint32_t kWholeTurns = 5;         // load, anchor pass, rounds 1 to 3
constexpr uint32_t kRingTurns = 3;          // load (round 1), rounds 2 and 3
constexpr uint32_t kMaxRings = 3;
constexpr uint32_t kCandidatesAhead = 7;    // eight places, ours included
constexpr uint32_t kSeedUnits = 2;

uint32_t turn(uint32_t length) { return std::max<uint32_t>(length, kFitTurnMin); }
uint32_t groups(uint32_t hits) { return (hits + seed_timing::kLanes - 1) / seed_timing::kLanes; }

// a granted candidate turn is the longest turn on the pass unit
uint32_t longest_turn(uint32_t hits) { return turn(hits + kFitAnswerCycles + 2); }

// searches that one unit runs before ours, when every place but ours is taken
// and both units have just started
uint32_t unit_searches_before(uint32_t ahead) { return (ahead - kSeedUnits) / kSeedUnits + 1; }

// writer cycles: root, then per ring a header, two seed words, its hits and
// one cycle for every group of four hits without a hit of the ring
uint32_t writer_cycles(const EngineRecord& candidate, const std::vector<EngineRecord>& rings) {
  uint32_t cycles = kRootCycles + kWriteBusCycles;
  const size_t total = candidate.hits.size();
  for (const auto& ring : rings) {
    std::vector<bool> claimed(total, false);
    size_t next = 0;
    for (const Hit& hit : ring.hits) {
      while (next < total && (candidate.hits[next].x != hit.x || candidate.hits[next].y != hit.y)) ++next;
      if (next < total) claimed[next++] = true;
    }
    uint32_t empty = 0;
    for (size_t group = 0; group < total; group += seed_timing::kLanes) {
      bool any = false;
      for (size_t i = group; i < std::min(total, group + seed_timing::kLanes); ++i) any = any || claimed[i];
      if (!any) ++empty;
    }
    cycles += 3 + uint32_t(ring.hits.size()) + empty;
  }
  return cycles;
}

struct Step {
  const char* name;
  uint32_t bound;
  uint32_t model;
};

struct Largest {
  uint32_t cycles = 0;
  uint32_t event = 0;
  uint32_t hits = 0;
  void take(uint32_t value, uint32_t index, uint32_t count) {
    if (value <= cycles) return;
    cycles = value;
    event = index;
    hits = count;
  }
};

}  // namespace

int main(int argc, char** argv) {
  GeneratorConfig generator;
  generator.events = 100000;
  for (int i = 1; i + 1 < argc; i += 2) {
    if (!std::strcmp(argv[i], "--events")) generator.events = uint32_t(std::strtoul(argv[i + 1], nullptr, 10));
    if (!std::strcmp(argv[i], "--seed")) generator.seed = std::strtoull(argv[i + 1], nullptr, 10);
  }

  // every candidate granted, as in the capacity count
  Scenario scenario = make_scenario(generator);
  ModelConfig config;
  ModelOutput output = expected_output(scenario, config);

  Largest whole, first, search, rings, writer, hits;
  uint32_t candidates = 0, most_rings = 0;
  for (const auto& event : output.events) {
    const uint32_t n = uint32_t(event.record.hits.size());
    hits.take(n, event.index, n);
    if (!event.candidate) {
      whole.take(event.whole_fit_cycles, event.index, n);
      continue;
    }
    ++candidates;
    first.take(event.whole_fit_cycles, event.index, n);
    search.take(event.seed_cycles, event.index, n);
    rings.take(event.fit_cycles - event.whole_fit_cycles, event.index, n);
    SeedOutcome seed = seed_search(event.record, config.seed);
    if (!seed.sub_events.empty()) writer.take(writer_cycles(event.record, seed.sub_events), event.index, n);
    most_rings = std::max(most_rings, uint32_t(seed.sub_events.size()));
  }
  if (output.events.empty() || candidates == 0 || most_rings == 0) {
    std::printf("no events, candidates or ring sub-events to measure\n");
    return 1;
  }

  // records at the worst hit count, from the fit and seed cycle rules
  const uint32_t n = kMaxHits;
  const uint32_t s = groups(n);
  const uint32_t other = longest_turn(n);
  const uint32_t whole_bound = turn(1 + n) + 4 * turn(n);
  const uint32_t first_bound = turn(1 + n) + 3 * turn(n) + longest_turn(n);
  const uint32_t anchor_bound = s + seed_timing::kScanLatency + SeedConfig().max_triplets + seed_timing::kPairLatency +
                                seed_timing::kSetup + s + seed_timing::kPassLatency + seed_timing::kDecide;
  const uint32_t search_bound = seed_timing::kStart + kMaxRings * SeedConfig().max_anchors * anchor_bound +
                                seed_timing::kDone;
  // Hits that no ring holds go to every sub-event, so three rings at the
  // smallest kept size leave the most hits to be sent three times.
  const uint32_t smallest = SeedConfig().keep_hits;
  const uint32_t writer_bound = kRootCycles + kWriteBusCycles + kMaxRings * (3 + s) + 3 * n - 2 * kMaxRings * smallest;

  // three rings of a, b and c own hits, each also given the n - a - b - c
  // hits of no ring
  uint32_t ring_bound = 0;
  for (uint32_t a = smallest; a + 2 * smallest <= n; ++a)
    for (uint32_t b = smallest; a + b + smallest <= n; ++b)
      for (uint32_t c = smallest; a + b + c <= n; ++c) {
        const uint32_t unclaimed = n - a - b - c;
        uint32_t sum = 0;
        for (uint32_t h : {a, b, c}) sum += turn(3 + h + unclaimed) + (kRingTurns - 1) * turn(h + unclaimed);
        ring_bound = std::max(ring_bound, sum);
      }

  // the other context takes one turn before and between ours, and a ring
  // waits for the first context to finish a whole record
  const uint32_t other_model = longest_turn(hits.cycles);
  const uint32_t queue_turns = unit_searches_before(kCandidatesAhead);
  std::vector<Step> steps = {
      {"fit of a whole event, other context busy", whole_bound + kWholeTurns * other + kResultCycles,
       whole.cycles + kWholeTurns * other_model + kResultCycles},
      {"first fit of a candidate up to its record in the queue", first_bound + kWholeTurns * other,
       first.cycles + kWholeTurns * other_model},
      {"candidate queue, seven records ahead, two units", queue_turns * (search_bound + kTakeCycles),
       queue_turns * (search.cycles + kTakeCycles)},
      {"seed search", search_bound, search.cycles},
      {"sub-event writer, every ring", writer_bound, writer.cycles},
      {"ring fits, waiting for a context and sharing it",
       2 * kWholeTurns * other + ring_bound + kMaxRings * kRingTurns * other + kResultCycles,
       2 * kWholeTurns * other_model + rings.cycles + kMaxRings * kRingTurns * other_model + kResultCycles},
  };

  std::printf("events %zu, seed %llu, candidates %u, at most %u rings a candidate\n", output.events.size(),
              (unsigned long long)generator.seed, candidates, most_rings);
  std::printf("largest in the model (cycles, event, hits):\n");
  std::printf("  whole-event fit           %4u  %6u  %2u\n", whole.cycles, whole.event, whole.hits);
  std::printf("  candidate fit to record   %4u  %6u  %2u\n", first.cycles, first.event, first.hits);
  std::printf("  seed search               %4u  %6u  %2u\n", search.cycles, search.event, search.hits);
  std::printf("  sub-event writer          %4u  %6u  %2u\n", writer.cycles, writer.event, writer.hits);
  std::printf("  ring fits of a candidate  %4u  %6u  %2u\n", rings.cycles, rings.event, rings.hits);
  std::printf("  hits of an event          %4u  %6u\n", hits.cycles, hits.event);
  std::printf("bound at %u hits: whole fit %u, candidate fit %u, anchor %u, search %u, writer %u, ring turns %u, "
              "other turn %u\n",
              n, whole_bound, first_bound, anchor_bound, search_bound, writer_bound, ring_bound, other);

  std::printf("%-58s %13s %13s\n", "step", "bound", "model records");
  uint32_t multi_bound = 0, multi_model = 0;
  for (size_t k = 0; k < steps.size(); ++k) {
    const Step& step = steps[k];
    std::printf("%-58s %5u %5.2f us %5u %5.2f us\n", step.name, step.bound, step.bound / kCyclesPerUs, step.model,
                step.model / kCyclesPerUs);
    if (k == 0) continue;
    multi_bound += step.bound;
    multi_model += step.model;
  }
  bool over = false;
  for (const Step& step : steps)
    if (step.model > step.bound) {
      std::printf("FAIL %s: a model record of %u cycles exceeds the bound of %u\n", step.name, step.model, step.bound);
      over = true;
    }
  std::printf("%-58s %5u %5.2f us %5u %5.2f us\n", "multi-ring path, from the first fit on", multi_bound,
              multi_bound / kCyclesPerUs, multi_model, multi_model / kCyclesPerUs);

  // rows that the cycle counts do not give, from the specification
  const double release_us = 8.4, merge_us = 44.9, group_us = 1.0, packing_us = 7.6;
  const double fixed_us = release_us + merge_us + group_us + packing_us;
  const double total_bound = fixed_us + std::max(steps[0].bound, multi_bound) / kCyclesPerUs;
  const double total_model = fixed_us + std::max(steps[0].model, multi_model) / kCyclesPerUs;
  std::printf("total with %.1f us of release, merge, grouping and packing: bound %.1f us, model records %.1f us, "
              "against 100 us: %s\n",
              fixed_us, total_bound, total_model, total_bound <= 100.0 ? "met" : "NOT MET");
  return total_bound <= 100.0 && !over ? 0 : 1;
}

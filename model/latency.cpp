// Latency bound of the one-ring and multi-ring paths against the model's largest records
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <vector>

#include "path_timing.h"
#include "rich_model.h"

using namespace rich;
using namespace rich::path_timing;

namespace {

constexpr uint32_t kResultCycles = 30;   // last solve to the result at the builder
constexpr uint32_t kArbiterCycles = 20;  // ten sources, two cycles each
constexpr uint32_t kFirstWordCycles = kRootCycles + kWriteBusCycles + 2;  // queue fetch and output register
constexpr uint32_t kWholeTurns = 5;      // load, anchor pass, rounds 1 to 3
constexpr uint32_t kMaxRings = 3;
constexpr double kLimitUs = 92.4;        // builder age limit, budget less packing delay
constexpr double kBudgetUs = 100.0;

// rows that the cycle counts do not give
constexpr double kReleaseUs = 8.4, kMergeUs = 44.9, kGroupUs = 1.0, kPackingUs = 7.6;

struct Records {
  uint32_t whole = 0;      // turns of a whole-event fit
  uint32_t candidate = 0;  // turns of a candidate up to its streamed record
  uint32_t hits = 0;       // longest record, for the longest turn
  uint32_t search = 0;
  uint32_t writer = 0;     // with the shared write bus
  uint32_t ring = 0;       // turns of one ring sub-event
};

struct Row {
  const char* name;
  uint32_t bound;
  uint32_t model;
};

// Waits of both paths in the worst arrangement, from the turn rules and the
// seed cycle formula, for one set of records
std::vector<Row> path_rows(const Records& b, const Records& m) {
  auto other = [](const Records& r) { return turn(r.hits + kFitAnswerCycles + 2); };
  auto stall = [](const Records& r) { return (kPlaces - 1) * port_cycles(r.hits); };
  auto occupancy = [](const Records& r) { return std::max(r.search, r.writer); };
  auto handover = [](const Records& r) {
    return r.writer > r.search + kTakeCycles ? r.writer - r.search - kTakeCycles : 0;
  };
  // the record ending first: the turn in progress, three turns and the
  // candidate turn of the older one, with the younger in its solve waits
  auto context = [&](const Records& r) {
    return other(r) + (r.candidate - turn(1 + r.hits)) + stall(r) + 3 * other(r);
  };
  auto result = [](const Records&) { return kResultCycles + 2 * kArbiterCycles; };

  std::vector<Row> rows = {
      {"whole-event fit, other context and one stalled turn", b.whole + kWholeTurns * other(b) + stall(b) + result(b),
       m.whole + kWholeTurns * other(m) + stall(m) + result(m)},
      {"first fit of a candidate, other context and one stalled turn",
       b.candidate + kWholeTurns * other(b) + stall(b), m.candidate + kWholeTurns * other(m) + stall(m)},
      {"candidate record behind three records on cand_ready", stall(b), stall(m)},
      {"candidate queue, one unit's record ahead and two takes", occupancy(b) + 2 * kTakeCycles,
       occupancy(m) + 2 * kTakeCycles},
      {"seed search and hand-over to the writer", b.search + handover(b), m.search + handover(m)},
      {"writer to the first sub-event word", kFirstWordCycles, kFirstWordCycles},
      {"ring engine: context frees", context(b), context(m)},
      {"ring fit, other context and one stalled turn", b.ring + 2 * other(b) + stall(b) + result(b),
       m.ring + 2 * other(m) + stall(m) + result(m)},
  };
  return rows;
}

// the longest single sub-event that K rings of a candidate of n hits can
// leave, each ring with at least keep_hits own hits and every unclaimed hit
uint32_t ring_bound(uint32_t n, uint32_t smallest) {
  uint32_t longest = 0;
  for (uint32_t rings = 1; rings <= kMaxRings; ++rings) {
    if (rings * smallest > n) break;
    const uint32_t hits = n - (rings - 1) * smallest;
    longest = std::max(longest, turn(3 + hits) + 2 * turn(hits));
  }
  return longest;
}

uint32_t writer_bound(uint32_t n, uint32_t smallest) {
  // hits of no ring go to every sub-event, so three rings at the smallest
  // kept size send the most words, each of which can wait for the other writer
  const uint32_t words = kMaxRings * 3 + 3 * n - 2 * kMaxRings * smallest;
  return kRootCycles + kWriteBusCycles + kMaxRings * groups(n) + 2 * words;
}

}  // namespace

int main(int argc, char** argv) {
  GeneratorConfig generator;
  generator.events = 100000;
  uint32_t n = kMaxHits;
  double added_us = 0.0;
  for (int i = 1; i + 1 < argc; i += 2) {
    if (!std::strcmp(argv[i], "--events")) generator.events = uint32_t(std::strtoul(argv[i + 1], nullptr, 10));
    if (!std::strcmp(argv[i], "--seed")) generator.seed = std::strtoull(argv[i + 1], nullptr, 10);
    if (!std::strcmp(argv[i], "--hits")) n = uint32_t(std::strtoul(argv[i + 1], nullptr, 10));
    if (!std::strcmp(argv[i], "--add-us")) added_us = std::strtod(argv[i + 1], nullptr);
  }
  n = std::min<uint32_t>(std::max<uint32_t>(n, 8), kMaxHits);

  // every candidate granted, as in the capacity count
  Scenario scenario = make_scenario(generator);
  ModelConfig config;
  ModelOutput output = expected_output(scenario, config);

  Records model;
  uint32_t candidates = 0, sub_events = 0;
  for (const auto& event : output.events) {
    const uint32_t hits = uint32_t(event.record.hits.size());
    model.hits = std::max(model.hits, hits);
    if (!event.candidate) {
      model.whole = std::max(model.whole, event.whole_fit_cycles);
      continue;
    }
    ++candidates;
    model.candidate = std::max(model.candidate, event.whole_fit_cycles);
    model.search = std::max(model.search, event.seed_cycles);
    SeedOutcome seed = seed_search(event.record, config.seed);
    if (seed.sub_events.empty()) continue;
    model.writer = std::max(model.writer, writer_cycles(event.record, seed.sub_events, true));
    for (const auto& sub : seed.sub_events) {
      ++sub_events;
      model.ring = std::max(model.ring, fit_record(sub, config.fit).cycles);
    }
  }
  if (output.events.empty() || candidates == 0 || sub_events == 0) {
    std::printf("no events, candidates or ring sub-events to measure\n");
    return 1;
  }

  // records at the bound's hit count, from the fit and seed cycle rules
  Records bound;
  const uint32_t s = groups(n);
  bound.hits = n;
  bound.whole = turn(1 + n) + 4 * turn(n);
  bound.candidate = turn(1 + n) + 3 * turn(n) + turn(n + kFitAnswerCycles + 2);
  const uint32_t anchor = s + seed_timing::kScanLatency + SeedConfig().max_triplets + seed_timing::kPairLatency +
                          seed_timing::kSetup + s + seed_timing::kPassLatency + seed_timing::kDecide;
  bound.search = seed_timing::kStart + SeedConfig().max_anchors_total * anchor + seed_timing::kDone;
  bound.writer = writer_bound(n, SeedConfig().keep_hits);
  bound.ring = ring_bound(n, SeedConfig().keep_hits);

  std::printf("events %zu, seed %llu, candidates %u, ring sub-events %u\n", output.events.size(),
              (unsigned long long)generator.seed, candidates, sub_events);
  std::printf("records (cycles)        bound at %u hits   model's largest\n", n);
  std::printf("  whole-event fit       %5u              %5u\n", bound.whole, model.whole);
  std::printf("  candidate fit         %5u              %5u\n", bound.candidate, model.candidate);
  std::printf("  seed search           %5u              %5u\n", bound.search, model.search);
  std::printf("  writer, shared bus    %5u              %5u\n", bound.writer, model.writer);
  std::printf("  one ring sub-event    %5u              %5u\n", bound.ring, model.ring);
  std::printf("  hits of a record      %5u              %5u\n", bound.hits, model.hits);

  std::vector<Row> rows = path_rows(bound, model);
  bool over = false;
  std::printf("%-62s %14s %14s\n", "step", "bound", "model records");
  for (const Row& row : rows) {
    std::printf("%-62s %5u %6.2f us %5u %6.2f us\n", row.name, row.bound, row.bound / kCyclesPerUs, row.model,
                row.model / kCyclesPerUs);
    if (row.model > row.bound) {
      std::printf("FAIL %s: a model record of %u cycles exceeds the bound of %u\n", row.name, row.model, row.bound);
      over = true;
    }
  }

  const double fixed_us = kReleaseUs + kMergeUs + kGroupUs + kPackingUs + added_us;
  auto total = [&](size_t first, size_t last, bool use_bound) {
    uint32_t cycles = 0;
    for (size_t k = first; k <= last; ++k) cycles += use_bound ? rows[k].bound : rows[k].model;
    return fixed_us + cycles / kCyclesPerUs;
  };
  const double one_bound = total(0, 0, true), one_model = total(0, 0, false);
  const double multi_bound = total(1, rows.size() - 1, true), multi_model = total(1, rows.size() - 1, false);
  // the fallback ring of the deadline leaves with the first fit's candidate turn
  const double fallback_us = total(1, 1, true) - kPackingUs;

  std::printf("fixed rows: release %.1f, merge backlog %.1f, grouping %.1f, packing %.1f us\n", kReleaseUs, kMergeUs,
              kGroupUs, kPackingUs);
  std::printf("one-ring path:   bound %6.1f us, model records %6.1f us\n", one_bound, one_model);
  std::printf("multi-ring path: bound %6.1f us, model records %6.1f us, without the deadline\n", multi_bound,
              multi_model);
  std::printf("fallback ring at the builder by %.1f us against the %.1f us limit\n", fallback_us, kLimitUs);

  const bool one_met = one_bound <= kBudgetUs && one_model <= kBudgetUs;
  const bool multi_met = multi_bound <= kBudgetUs && multi_model <= kBudgetUs;
  std::printf("against %.0f us: one-ring %s, multi-ring %s%s\n", kBudgetUs, one_met ? "met" : "NOT MET",
              multi_met ? "met" : "NOT MET", multi_met || fallback_us > kLimitUs ? "" : ", only the deadline holds it");
  return one_met && multi_met && !over ? 0 : 1;
}

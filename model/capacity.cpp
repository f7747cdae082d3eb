// Engine and seed unit cycle count at the generated event mix
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <vector>

#include "path_timing.h"
#include "rich_model.h"
#include "seed.h"

using namespace rich;
using namespace rich::path_timing;

namespace {

// Cycles per event of one engine that always finds its next whole event
// waiting, with each candidate's sub-events reaching its own sub-event queue
// after the search and the writer. The sub-events are placed from a first
// schedule and then scheduled again.
double scheduled_cycles(const std::vector<ModelEvent>& events, const ModelConfig& config, TurnRule rule) {
  constexpr uint64_t kWriterStart = 11;   // root of the first seed radius and the write bus
  struct Candidate {
    size_t main;
    uint32_t search;
    std::vector<FitOutcome> rings;
    std::vector<uint32_t> words;
  };
  std::vector<FitOutcome> wholes;
  std::vector<Candidate> candidates;
  wholes.reserve(events.size());
  for (size_t i = 0; i < events.size(); ++i) {
    wholes.push_back(fit_record(events[i].record, config.fit));
    if (!wholes.back().candidate) continue;
    SeedOutcome seed = seed_search(events[i].record, config.seed);
    Candidate candidate{i, seed.cycles, {}, {}};
    for (const auto& ring : seed.sub_events) {
      candidate.rings.push_back(fit_record(ring, config.fit));
      candidate.words.push_back(uint32_t(3 + ring.hits.size()));
    }
    candidates.push_back(std::move(candidate));
  }

  std::vector<EngineJob> main;
  for (size_t i = 0; i < events.size(); ++i)
    main.push_back(EngineJob{&wholes[i].turns, uint32_t(1 + events[i].record.hits.size()), false, 0});

  // first estimate of each candidate turn's end: the summed cycles before it
  std::vector<uint64_t> finish(events.size(), 0);
  uint64_t sum = 0;
  for (size_t i = 0; i < events.size(); ++i) finish[i] = sum += wholes[i].cycles;

  std::vector<EngineJobTiming> timing;
  for (int pass = 0; pass < 2; ++pass) {
    std::vector<std::pair<uint64_t, EngineJob>> placed;
    for (const auto& candidate : candidates) {
      uint64_t at = finish[candidate.main] + candidate.search + kWriterStart;
      for (size_t r = 0; r < candidate.rings.size(); ++r) {
        placed.push_back({at, EngineJob{&candidate.rings[r].turns, candidate.words[r], true, at}});
        at += candidate.words[r];
      }
    }
    std::stable_sort(placed.begin(), placed.end(),
                     [](const auto& a, const auto& b) { return a.first < b.first; });
    std::vector<EngineJob> sub;
    for (const auto& entry : placed) sub.push_back(entry.second);
    timing = schedule_engine(main, sub, rule);
    for (size_t i = 0; i < events.size(); ++i) finish[i] = timing[i].end;
  }
  uint64_t first = UINT64_MAX, last = 0;
  for (const auto& t : timing) {
    first = std::min(first, t.start);
    last = std::max(last, t.end);
  }
  return double(last - first) / double(events.size());
}

}  // namespace

namespace {

struct Denials {
  size_t events = 0;
  uint32_t candidates = 0, denied = 0;
};

// the run again at another event rate, with the candidate queue timed
Denials queue_denials(GeneratorConfig generator, double event_rate, uint32_t places) {
  generator.event_rate_hz = event_rate;
  TimingInputs timing;
  timing.predict_overflow = true;
  ModelConfig config;
  config.candidate_places = uint8_t(places);
  ModelOutput output = expected_output(make_scenario(generator), config, timing);
  return {output.events.size(), output.counters.candidates, output.counters.seed_overflows};
}

}  // namespace

int main(int argc, char** argv) {
  GeneratorConfig generator;
  int engines = kNumEngines;
  MultiRingOptions multi_ring;
  uint32_t places = ModelConfig{}.candidate_places;
  for (int i = 1; i + 1 < argc; i += 2) {
    if (!std::strcmp(argv[i], "--events")) generator.events = uint32_t(std::strtoul(argv[i + 1], nullptr, 10));
    if (!std::strcmp(argv[i], "--seed")) generator.seed = std::strtoull(argv[i + 1], nullptr, 10);
    if (!std::strcmp(argv[i], "--engines")) engines = std::atoi(argv[i + 1]);
    if (!std::strcmp(argv[i], "--multi-ring")) multi_ring.enabled = std::atoi(argv[i + 1]) != 0;
    if (!std::strcmp(argv[i], "--places")) places = uint32_t(std::strtoul(argv[i + 1], nullptr, 10));
  }

  // every candidate is granted here, so the seed path is fully loaded
  Scenario scenario = make_scenario(generator);
  ModelConfig config;
  config.multi_ring = multi_ring;
  ModelOutput output = expected_output(scenario, config);
  if (output.events.empty()) {
    std::printf("no events\n");
    return 1;
  }

  const double fit_clock = 75.0e6;
  const double required_rate = 5.0e6;
  const double peak_candidates = 0.75e6;
  const int seed_units = 2;

  double engine_cycles = 0.0, seed_cycles = 0.0;
  double port_words = 0.0, port_words2 = 0.0;
  uint64_t candidates = 0, rings = 0;
  std::vector<uint32_t> per_event;
  for (const auto& event : output.events) {
    engine_cycles += event.fit_cycles;
    per_event.push_back(event.fit_cycles);
    rings += event.results.size();
    if (!event.candidate) continue;
    ++candidates;
    seed_cycles += event.seed_cycles;
    double words = double(port_cycles(uint32_t(event.record.hits.size())));
    port_words += words;
    port_words2 += words * words;
  }
  std::sort(per_event.begin(), per_event.end());
  const double events = double(output.events.size());
  const double mean_engine = engine_cycles / events;
  const double mean_seed = candidates ? seed_cycles / double(candidates) : 0.0;

  // The candidate queue has one write port, and a granted engine waits while
  // another engine's record streams in. The wait is that of a single server
  // with Poisson arrivals (Pollaczek-Khinchine) at the candidate rate of
  // 5 M events/s, and it is added to the candidate's turn.
  const double candidate_fraction = double(candidates) / events;
  const double port_rate = required_rate * candidate_fraction / fit_clock;  // candidates per cycle
  const double mean_words = candidates ? port_words / double(candidates) : 0.0;
  const double mean_words2 = candidates ? port_words2 / double(candidates) : 0.0;
  const double port_busy = port_rate * mean_words;
  const double port_wait = port_busy < 1.0 ? port_rate * mean_words2 / (2.0 * (1.0 - port_busy)) : INFINITY;

  // The ring-first turn order leaves the pass unit idle while a ring fit
  // waits for its own solve, so the engine is counted from its schedule.
  const double alternate = scheduled_cycles(output.events, config, TurnRule::kAlternate);
  const double ring_first = scheduled_cycles(output.events, config, TurnRule::kRingFirst);
  const double mean_with_port = ring_first + candidate_fraction * port_wait;

  const double capacity = engines * fit_clock / mean_with_port;

  double overflow_share = 0.0;
  const double overflow_allowance = 0.001;
  const int engines_needed = int(std::ceil(required_rate * mean_with_port / fit_clock));
  const double seed_load = peak_candidates * mean_seed / (seed_units * fit_clock);
  const double mix_load = required_rate * (double(candidates) / events) * mean_seed / (seed_units * fit_clock);

  std::printf("multi-ring option %s\n", multi_ring.enabled ? "on" : "off");
  std::printf("events %zu, seed %llu, candidates %llu (%.2f%%), results %llu\n", output.events.size(),
              (unsigned long long)generator.seed, (unsigned long long)candidates, 100.0 * candidates / events,
              (unsigned long long)rings);
  std::printf("engine cycles per event: mean %.1f, median %u, 99th percentile %u, largest %u\n", mean_engine,
              per_event[per_event.size() / 2], per_event[per_event.size() * 99 / 100], per_event.back());
  std::printf("seed cycles per candidate: mean %.1f\n", mean_seed);
  std::printf("candidate write port at 5 M events/s: %.1f cycles a record, busy %.1f%%, mean wait %.1f cycles, "
              "%.1f cycles per event\n", mean_words, 100.0 * port_busy, port_wait, candidate_fraction * port_wait);
  std::printf("engine cycles per event in the turn order, every whole event waiting: alternating %.1f, "
              "ring fits first %.1f\n", alternate, ring_first);
  std::printf("fit capacity of %d engines at 75 MHz: %d x 75 M / (%.1f + %.1f) = %.2f M events/s against 5.00 M/s: %s\n",
              engines, engines, ring_first, candidate_fraction * port_wait, capacity / 1e6,
              capacity >= required_rate ? "met" : "NOT MET");
  std::printf("engines needed for 5 M events/s: ceil(5 M x %.1f / 75 M) = %d\n", mean_with_port, engines_needed);
  std::printf("seed load of %d units at 0.75 M candidates/s: 0.75 M x %.1f / (%d x 75 M) = %.1f%% against 70%%: %s\n",
              seed_units, mean_seed, seed_units, 100.0 * seed_load, seed_load < 0.70 ? "met" : "NOT MET");
  std::printf("seed load at 5 M events/s with the generated candidate fraction: %.1f%%\n", 100.0 * mix_load);

  // At 5 M events/s the merger, not the generator, sets the pace, because
  // the events and noise carry a little more than its 100 Mhits/s.
  for (double rate : {2.0e6, 5.0e6}) {
    Denials d = queue_denials(generator, rate, places);
    const double share = d.events ? double(d.denied) / double(d.events) : 0.0;
    std::printf("candidate queue of %u places at %.0f M events/s: %u of %u candidates denied (%.3f%%), %.3f%% of "
                "%zu events", places, rate / 1e6, d.denied, d.candidates,
                d.candidates ? 100.0 * d.denied / d.candidates : 0.0, 100.0 * share, d.events);
    if (rate == 2.0e6) {
      overflow_share = share;
      std::printf(" against the 0.1%% allowance: %s", share <= overflow_allowance ? "within" : "OVER");
    }
    std::printf("\n");
  }

  return capacity >= required_rate && seed_load < 0.70 && overflow_share <= overflow_allowance ? 0 : 1;
}

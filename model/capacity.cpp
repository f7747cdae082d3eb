// Engine and seed unit cycle count at the generated event mix
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <vector>

#include "path_timing.h"
#include "rich_model.h"

using namespace rich;
using namespace rich::path_timing;

int main(int argc, char** argv) {
  GeneratorConfig generator;
  int engines = kNumEngines;
  MultiRingOptions multi_ring;
  for (int i = 1; i + 1 < argc; i += 2) {
    if (!std::strcmp(argv[i], "--events")) generator.events = uint32_t(std::strtoul(argv[i + 1], nullptr, 10));
    if (!std::strcmp(argv[i], "--seed")) generator.seed = std::strtoull(argv[i + 1], nullptr, 10);
    if (!std::strcmp(argv[i], "--engines")) engines = std::atoi(argv[i + 1]);
    if (!std::strcmp(argv[i], "--multi-ring")) multi_ring.enabled = std::atoi(argv[i + 1]) != 0;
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
  double solve_waits = 0.0;
  uint64_t candidates = 0, rings = 0;
  std::vector<uint32_t> per_event;
  std::vector<CandidateLoad> loads;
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

    // The candidate turn follows the decision round, and the other context
    // takes a turn between any two of ours.
    const uint32_t n = uint32_t(event.record.hits.size());
    SeedOutcome seed = seed_search(event.record, ModelConfig().seed);
    CandidateLoad load;
    load.request = double(event.meta.time.slot) * kSlotTicks * 0.0075 + event.meta.time.time * 0.0075 + 0.75 * n +
                   2.0 * (event.whole_fit_cycles - turn(n + kFitAnswerCycles + 2));
    load.hits = n;
    load.search = event.seed_cycles;
    load.writer = seed.sub_events.empty() ? 0 : writer_cycles(event.record, seed.sub_events);
    loads.push_back(load);

    // Turns that the engine order of the multi-ring path leaves idle when the
    // favoured context waits for its own solve: at most four of the record
    // that ends first, and three for every ring but the last.
    if (!seed.sub_events.empty()) solve_waits += kFitTurnMin * (4.0 + 3.0 * double(seed.sub_events.size() - 1));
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
  const double mean_with_port = mean_engine + candidate_fraction * port_wait;

  const double capacity = engines * fit_clock / mean_with_port;
  const double idle_per_event = solve_waits / events;
  const double idle_capacity = engines * fit_clock / (mean_with_port + idle_per_event);

  // candidate queue at the generated event times (2 MHz) and compressed to 5 M events/s
  QueueOutcome nominal = simulate_candidate_queue(loads);
  std::vector<CandidateLoad> burst = loads;
  for (auto& load : burst) load.request *= 2.0e6 / required_rate;
  QueueOutcome fast = simulate_candidate_queue(burst);
  const double overflow_share = double(nominal.denied) / events;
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
  std::printf("fit capacity of %d engines at 75 MHz: %d x 75 M / (%.1f + %.1f) = %.2f M events/s against 5.00 M/s: %s\n",
              engines, engines, mean_engine, candidate_fraction * port_wait, capacity / 1e6,
              capacity >= required_rate ? "met" : "NOT MET");
  std::printf("engines needed for 5 M events/s: ceil(5 M x %.1f / 75 M) = %d\n", mean_with_port, engines_needed);
  std::printf("seed load of %d units at 0.75 M candidates/s: 0.75 M x %.1f / (%d x 75 M) = %.1f%% against 70%%: %s\n",
              seed_units, mean_seed, seed_units, 100.0 * seed_load, seed_load < 0.70 ? "met" : "NOT MET");
  std::printf("seed load at 5 M events/s with the generated candidate fraction: %.1f%%\n", 100.0 * mix_load);
  std::printf("idle solve waits if the favoured context runs alone: %.1f cycles per event, capacity %.2f M events/s\n",
              idle_per_event, idle_capacity / 1e6);
  std::printf("candidate queue of %u places at 2 MHz: %u denied of %llu, %.3f%% of events against 0.1%%: %s\n", kPlaces,
              nominal.denied, (unsigned long long)candidates, 100.0 * overflow_share,
              overflow_share <= overflow_allowance ? "met" : "NOT MET");
  std::printf("  longest port wait %.0f, unit wait %.0f, place held %.0f cycles\n", nominal.longest_port_wait,
              nominal.longest_unit_wait, nominal.longest_hold);
  std::printf("candidate queue of %u places at 5 M events/s: %u denied of %llu (%.2f%% of candidates)\n", kPlaces,
              fast.denied, (unsigned long long)candidates, 100.0 * fast.denied / double(candidates ? candidates : 1));
  std::printf("  longest port wait %.0f, unit wait %.0f, place held %.0f cycles\n", fast.longest_port_wait,
              fast.longest_unit_wait, fast.longest_hold);
  for (uint32_t places : {8u, 6u, 5u}) {
    QueueOutcome other = simulate_candidate_queue(loads, places);
    std::printf("  with %u places at 2 MHz: %u denied (%.3f%% of events)\n", places, other.denied,
                100.0 * other.denied / events);
  }

  return capacity >= required_rate && seed_load < 0.70 && overflow_share <= overflow_allowance ? 0 : 1;
}

// Cycle counts of the multi-ring path shared by the latency and capacity tools
#pragma once
#include <algorithm>
#include <cstdint>
#include <deque>
#include <vector>

#include "fit.h"
#include "formats.h"
#include "seed.h"

namespace rich {
namespace path_timing {

constexpr double kCyclesPerUs = 75.0;
constexpr uint32_t kRootCycles = 10;     // square root of the first seed radius
constexpr uint32_t kWriteBusCycles = 1;  // registered write bus in front of the queues
constexpr uint32_t kTakeCycles = 3;      // a unit takes a record at most every third cycle
constexpr uint32_t kPlaces = 4;
constexpr uint32_t kSeedUnits = 2;

inline uint32_t turn(uint32_t length) { return std::max<uint32_t>(length, kFitTurnMin); }
inline uint32_t groups(uint32_t hits) { return (hits + seed_timing::kLanes - 1) / seed_timing::kLanes; }

// header, hits and the cycle in which the next writer is picked
inline uint32_t port_cycles(uint32_t hits) { return hits + 2; }

// Writer cycles: root, then per ring a header, two seed words, its hits and
// one cycle for every group of four hits without a hit of the ring. With
// shared_bus every word may wait one cycle for the other unit's writer.
inline uint32_t writer_cycles(const EngineRecord& candidate, const std::vector<EngineRecord>& rings,
                              bool shared_bus = false) {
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
    const uint32_t words = 3 + uint32_t(ring.hits.size());
    cycles += (shared_bus ? 2 : 1) * words + empty;
  }
  return cycles;
}

// One candidate as the queue sees it, times in fit_clk cycles
struct CandidateLoad {
  double request = 0.0;  // first cycle of the candidate turn
  uint32_t hits = 0;
  uint32_t search = 0;
  uint32_t writer = 0;
};

struct QueueOutcome {
  uint32_t granted = 0;
  uint32_t denied = 0;
  double longest_port_wait = 0.0;   // grant to the first streamed word
  double longest_unit_wait = 0.0;   // record complete to its take
  double longest_hold = 0.0;        // grant to the release of the place
};

// Places are held from the grant until the writer has written the last
// sub-event word. Records stream through one write port in grant order, a
// free unit takes the oldest complete record, and a unit hands its labels to
// its writer only when that writer is idle.
inline QueueOutcome simulate_candidate_queue(std::vector<CandidateLoad> loads, uint32_t places = kPlaces) {
  std::stable_sort(loads.begin(), loads.end(),
                   [](const CandidateLoad& a, const CandidateLoad& b) { return a.request < b.request; });
  QueueOutcome outcome;
  std::vector<double> release;  // release times of the places in use
  double port_free = 0.0, last_take = -1e9;
  double unit_free[kSeedUnits] = {0.0, 0.0};
  double writer_free[kSeedUnits] = {0.0, 0.0};
  for (const CandidateLoad& load : loads) {
    const double grant = load.request + kFitAnswerCycles;
    release.erase(std::remove_if(release.begin(), release.end(), [&](double t) { return t <= grant; }),
                  release.end());
    if (release.size() >= places) {
      ++outcome.denied;
      continue;
    }
    ++outcome.granted;

    const double stream = std::max(grant, port_free);
    port_free = stream + port_cycles(load.hits);
    const double complete = port_free;

    // records complete in grant order, so taking them in arrival order is exact
    const uint32_t unit = unit_free[0] <= unit_free[1] ? 0 : 1;
    const double take = std::max({complete, unit_free[unit], last_take + kTakeCycles});
    last_take = take;
    const double searched = take + load.search;
    const double handed = std::max(searched, writer_free[unit]);
    unit_free[unit] = handed;
    writer_free[unit] = handed + load.writer;
    release.push_back(writer_free[unit] + 1);

    outcome.longest_port_wait = std::max(outcome.longest_port_wait, stream - grant);
    outcome.longest_unit_wait = std::max(outcome.longest_unit_wait, take - complete);
    outcome.longest_hold = std::max(outcome.longest_hold, writer_free[unit] + 1 - grant);
  }
  return outcome;
}

}  // namespace path_timing
}  // namespace rich

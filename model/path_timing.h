// Cycle counts of the multi-ring path shared by the latency and capacity tools
#pragma once
#include <algorithm>
#include <cstdint>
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
constexpr uint32_t kSeedUnits = 2;

inline uint32_t turn(uint32_t length) { return std::max<uint32_t>(length, kFitTurnMin); }
inline uint32_t groups(uint32_t hits) { return (hits + seed_timing::kLanes - 1) / seed_timing::kLanes; }

// header, hits and the cycle in which the next writer is picked
inline uint32_t port_cycles(uint32_t hits) { return hits + 2; }

// A granted record waits on cand_ready for every earlier record that still
// holds a place, at most one less than the places.
inline uint32_t ready_wait(uint32_t places, uint32_t hits) { return (places - 1) * port_cycles(hits); }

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

}  // namespace path_timing
}  // namespace rich

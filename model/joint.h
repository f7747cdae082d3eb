// Seed search and ring fits of one multi-ring candidate
#pragma once
#include <cstdint>
#include <vector>

#include "fit.h"
#include "formats.h"
#include "seed.h"

namespace rich {

struct RingFit {
  RingResult result;
  std::vector<int> given;   // candidate hit positions of the record that made the result
  std::vector<bool> kept;   // of the given hits, those that formed the circle
  SeedRingTrace trace;
  int seed_x = 0, seed_y = 0, seed_radius = 0;
};

struct CandidateFit {
  SeedOutcome seed;
  std::vector<RingFit> rings;  // in sub-event order
  uint32_t ring_cycles = 0;    // engine cycles of the ring fits and refits
};

CandidateFit fit_candidate(const EngineRecord& candidate, const FitConfig& fit, const SeedConfig& seed,
                           const MultiRingOptions& options);

// Owner of every hit after the ring fits: the one ring whose band (half-width
// band) holds it, or -1 when no band or the bands of two rings hold it.
std::vector<int> joint_owner(const EngineRecord& candidate, const std::vector<RingResult>& rings, int band);

}  // namespace rich

// Bit-exact model of the circle-fit engine
#pragma once
#include <cstdint>
#include <vector>

#include "formats.h"

namespace rich {

// Programmable settings of the fit engines, defaults as after reset
struct FitConfig {
  uint16_t band = 64;            // band half-width d, P/64
  uint16_t first_band = 128;     // band half-width of fit 0 and of the seed circle, P/64
  uint8_t  reach = 96;           // load window about the first hit of a whole event, P/8
  uint8_t  outlier_limit = 16;   // hits failing the decision round, in 1/64 of the hits
  uint16_t residual_limit = 80;  // mean |d^2 - R^2| / R in the decision round, P/64 (12 bits)
  uint8_t  decision_round = 2;   // round after which a whole event can become a candidate, 1 or 2
};

// For a candidate, cycles are those of a granted request, and result and
// deny_cycles give what the engine does when the request is denied.
struct FitOutcome {
  bool       candidate = false;
  RingResult result;
  uint32_t   cycles = 0;
  uint32_t   deny_cycles = 0;
  std::vector<bool> kept;   // hits that formed the result's circle
  // Candidate only: the circle tested in the decision round and the hits in
  // its band, which the engine sends at the end of the candidate turn
  RingResult provisional;
};

// Engine timing constants shared with the RTL
constexpr int kFitTurnMin = 25;      // shortest turn of a context on the pass unit
constexpr int kFitAnswerCycles = 2;  // candidate request to grant or deny, as assumed

FitOutcome fit_record(const EngineRecord& record, const FitConfig& config);

// Lookup tables of the solve, equal to the tables that the RTL builds
uint32_t fit_recip_entry(int index);   // 1024 entries, 17 bits
uint32_t fit_sqrt_entry(int index);    // 1024 entries (256 to 1023 used), 17 bits
uint32_t fit_count_recip(int count);   // 1 to 64, round(2^17 / count)

}  // namespace rich

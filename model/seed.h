// Multi-ring seed search, bit-exact reference for rtl/seed
#pragma once
#include <cstdint>
#include <utility>
#include <vector>

#include "formats.h"

namespace rich {

// Lengths are in grid units of P/8 (8 units of P/64) unless the name ends in 64.
struct SeedConfig {
  uint8_t  max_triplets = 12;      // per anchor, 1 to 31
  uint16_t chord2_min = 576;       // (3 P)^2, shortest triplet side squared
  uint16_t chord2_split = 1936;    // (5.5 P)^2, near and far neighbours
  uint16_t chord2_max = 10816;     // (13 P)^2, farthest neighbour
  uint16_t radius2_min = 256;      // (2 P)^2
  uint16_t radius2_max = 4095;     // just under (8 P)^2, 12 bits
  uint8_t  center_tolerance = 8;   // leader match, per axis
  uint8_t  min_votes = 2;
  uint16_t band_low = 164;         // band on d^2 as a fraction of R^2, in 1/256
  uint16_t band_high = 369;
  uint16_t absorb_low = 144;       // hits in this wider band leave play
  uint16_t absorb_high = 400;
  uint8_t  min_hits = 7;           // own hits of a new ring, at least 3
  uint8_t  keep_hits = 6;          // hits a ring must keep after assignment
  uint8_t  max_anchors = 3;        // anchors tried per ring, 1 to 3
  uint8_t  max_anchors_total = 6;  // anchors tried in one search over all rings, 0 to 15
};

// Model option of the multi-ring quality change. It is not a register, and
// the board behaves as with it off.
struct MultiRingOptions {
  bool enabled = false;
  uint8_t min_octants = 6;   // octants about the center that hold a hit of a new ring's band
  uint8_t max_triplets = 10; // pairs per anchor while the option is on
};

// How an accepted ring was found, for the quality analysis. Positions index
// the candidate's hits.
struct SeedRingTrace {
  int anchor = -1;
  std::vector<std::pair<int, int>> voters;  // near and far hit of every vote of the winning leader
  uint8_t octants = 0;                      // octants that hold a hit of the band
  int sub_event = -1;                       // -1 for a ring dropped at the end
};

struct SeedOutcome {
  std::vector<EngineRecord> sub_events;
  bool no_ring = false;
  uint32_t cycles = 0;
  std::vector<SeedRingTrace> rings;  // every accepted ring in search order
  uint32_t writer_cycles = 0;  // estimate, for the candidate queue timing
};

SeedOutcome seed_search(const EngineRecord& candidate, const SeedConfig& config = SeedConfig(),
                        const MultiRingOptions& options = MultiRingOptions());

// octant of a grid offset from a ring center, 0 to 7
int octant(int32_t dx, int32_t dy);

// result sent to the primitive builder when no ring is found
RingResult no_ring_result(const EngineRecord& candidate);

// arithmetic steps, exposed for the unit tests
struct GridHit {
  int32_t x = 0, y = 0;  // 9-bit signed, P/8
};
GridHit grid_hit(const Hit& hit);

struct Circle {
  bool valid = false;
  int32_t x = 0, y = 0;  // P/8
  uint32_t radius2 = 0;
};
Circle circle_through(const GridHit& first, const GridHit& second, const GridHit& third, const SeedConfig& config);
uint32_t isqrt(uint32_t value);
uint32_t vote_reciprocal(uint32_t votes);

// cycle count of the search core
namespace seed_timing {
constexpr uint32_t kLanes = 4;          // hits per cycle in the scan and the pass
constexpr uint32_t kStart = 2;          // start and first check
constexpr uint32_t kScanLatency = 5;    // lane pipeline, then the first pair or the next check
constexpr uint32_t kPairLatency = 15;   // circle pipeline, leaders and selection
constexpr uint32_t kSetup = 2;          // mean circle, the band limits overlap the pass
constexpr uint32_t kPassLatency = 5;
constexpr uint32_t kDecide = 1;         // decision and check of the next anchor
constexpr uint32_t kDone = 1;
constexpr uint32_t kRoot = 10;          // square root of the first seed radius
constexpr uint32_t kWriteBus = 1;
constexpr uint32_t kSubEventWords = 3;  // header and two seed words
}  // namespace seed_timing

}  // namespace rich

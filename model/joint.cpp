#include "joint.h"

#include <algorithm>

namespace rich {

namespace {

constexpr int kFirstRounds = 2;  // ring fits before the joint assignment

// sub-event hits keep record order, so a walk over the candidate finds them
std::vector<int> positions(const EngineRecord& candidate, const EngineRecord& sub) {
  std::vector<int> found;
  size_t position = 0;
  for (const auto& hit : sub.hits) {
    while (position < candidate.hits.size() &&
           (candidate.hits[position].x != hit.x || candidate.hits[position].y != hit.y))
      ++position;
    found.push_back(int(position++));
  }
  return found;
}

}  // namespace

std::vector<int> joint_owner(const EngineRecord& candidate, const std::vector<RingResult>& rings, int band) {
  std::vector<int> owner(candidate.hits.size(), -1);
  for (size_t i = 0; i < candidate.hits.size(); ++i) {
    int inside = 0;
    for (size_t k = 0; k < rings.size(); ++k) {
      const RingResult& ring = rings[k];
      if (ring.fit_failed) continue;
      if (!fit_band_test(candidate.hits[i], ring.center_x, ring.center_y, ring.radius, band)) continue;
      ++inside;
      owner[i] = int(k);
    }
    if (inside > 1) owner[i] = -1;
  }
  return owner;
}

CandidateFit fit_candidate(const EngineRecord& candidate, const FitConfig& fit, const SeedConfig& seed,
                           const MultiRingOptions& options) {
  CandidateFit out;
  out.seed = seed_search(candidate, seed, options);

  // ring fits
  std::vector<SeedRingTrace> traces(out.seed.sub_events.size());
  for (const auto& trace : out.seed.rings)
    if (trace.sub_event >= 0) traces[size_t(trace.sub_event)] = trace;
  for (size_t s = 0; s < out.seed.sub_events.size(); ++s) {
    const EngineRecord& sub = out.seed.sub_events[s];
    FitOutcome outcome = fit_record(sub, fit, options.enabled ? kFirstRounds : 3);
    out.ring_cycles += outcome.cycles;
    RingFit ring;
    ring.result = outcome.result;
    ring.result.event_number = candidate.event_number;
    ring.result.ring_index = sub.ring_index;
    ring.result.ring_count = sub.ring_count;
    ring.given = positions(candidate, sub);
    ring.kept = outcome.kept;
    ring.kept.resize(ring.given.size(), false);
    ring.trace = traces[s];
    ring.seed_x = sub.seed_x;
    ring.seed_y = sub.seed_y;
    ring.seed_radius = sub.seed_r;
    out.rings.push_back(ring);
  }
  if (!options.enabled) return out;

  // joint assignment
  std::vector<RingResult> circles;
  for (const auto& ring : out.rings) circles.push_back(ring.result);
  std::vector<int> owner = joint_owner(candidate, circles, fit.band);
  std::vector<bool> in_no_sub_event(candidate.hits.size(), true);
  for (const auto& ring : out.rings)
    for (int position : ring.given) in_no_sub_event[size_t(position)] = false;

  // One refit per ring. Its record carries the ring's sub-event hits and the
  // hits of no sub-event, and its load turn keeps the hits that the ring owns.
  for (size_t k = 0; k < out.rings.size(); ++k) {
    RingFit& ring = out.rings[k];
    std::vector<bool> offered = in_no_sub_event;
    for (int position : ring.given) offered[size_t(position)] = true;
    int words = 1;
    for (bool hit : offered) words += hit;
    out.ring_cycles += uint32_t(std::max(words, kFitTurnMin));
    if (ring.result.fit_failed) continue;

    EngineRecord record;
    record.event_number = candidate.event_number;
    record.ring_index = ring.result.ring_index;
    record.ring_count = ring.result.ring_count;
    record.has_seed = true;
    record.seed_x = ring.result.center_x;
    record.seed_y = ring.result.center_y;
    record.seed_r = ring.result.radius;
    std::vector<int> given;
    for (size_t i = 0; i < candidate.hits.size(); ++i)
      if (offered[i] && owner[i] == int(k)) {
        record.hits.push_back(candidate.hits[i]);
        given.push_back(int(i));
      }

    // A refit that fails leaves the ring with its first fit, which the engine still holds.
    FitOutcome outcome = fit_record(record, fit, 1);
    if (outcome.result.fit_failed) continue;
    ring.result.center_x = outcome.result.center_x;
    ring.result.center_y = outcome.result.center_y;
    ring.result.radius = outcome.result.radius;
    ring.result.hits = outcome.result.hits;
    ring.given = given;
    ring.kept = outcome.kept;
    ring.kept.resize(given.size(), false);
  }
  return out;
}

}  // namespace rich

// Sources of the center error of a quality run
//
// Every scored event is run again through the fit and seed models, so that
// the hits behind each found ring are known. The hits are traced back to the
// generated rings through their pixels, and each ring is fitted again in
// double precision, which splits its squared center error into arithmetic,
// fit method, hit assignment and the floor that its own generated hits give.
#include "quality_analysis.h"

#include "joint.h"

#include <algorithm>
#include <array>
#include <cmath>
#include <string>

namespace rich {

namespace {

constexpr int kNoise = -1;    // in-time noise of the event
constexpr int kForeign = -2;  // dark noise or a hit of another event

struct Point {
  double x = 0.0, y = 0.0;
};

struct CircleFit {
  bool ok = false;
  double x = 0.0, y = 0.0, radius = 0.0;
};

// algebraic (Kasa) fit, centered on the centroid
CircleFit kasa_fit(const std::vector<Point>& points) {
  CircleFit fit;
  const double n = double(points.size());
  if (points.size() < 3) return fit;
  double mx = 0.0, my = 0.0;
  for (const auto& p : points) {
    mx += p.x;
    my += p.y;
  }
  mx /= n;
  my /= n;
  double suu = 0.0, suv = 0.0, svv = 0.0, suz = 0.0, svz = 0.0, sz = 0.0;
  for (const auto& p : points) {
    double u = p.x - mx, v = p.y - my, z = u * u + v * v;
    suu += u * u;
    suv += u * v;
    svv += v * v;
    suz += u * z;
    svz += v * z;
    sz += z;
  }
  double det = suu * svv - suv * suv;
  if (std::fabs(det) < 1e-9) return fit;
  double du = (suz * svv - svz * suv) / (2.0 * det);
  double dv = (suu * svz - suv * suz) / (2.0 * det);
  fit.ok = true;
  fit.x = mx + du;
  fit.y = my + dv;
  fit.radius = std::sqrt(du * du + dv * dv + sz / n);
  return fit;
}

// geometric fit, Levenberg-Marquardt on the orthogonal distances from a Kasa start
CircleFit geometric_fit(const std::vector<Point>& points) {
  CircleFit fit = kasa_fit(points);
  if (!fit.ok) return fit;
  auto cost = [&](double x, double y, double r) {
    double sum = 0.0;
    for (const auto& p : points) {
      double d = std::hypot(p.x - x, p.y - y) - r;
      sum += d * d;
    }
    return sum;
  };
  double lambda = 1e-3;
  double current = cost(fit.x, fit.y, fit.radius);
  for (int iteration = 0; iteration < 100; ++iteration) {
    double jtj[3][3] = {}, jtr[3] = {};
    for (const auto& p : points) {
      double dx = p.x - fit.x, dy = p.y - fit.y;
      double distance = std::max(std::hypot(dx, dy), 1e-9);
      double residual = distance - fit.radius;
      double j[3] = {-dx / distance, -dy / distance, -1.0};
      for (int a = 0; a < 3; ++a) {
        jtr[a] += j[a] * residual;
        for (int b = 0; b < 3; ++b) jtj[a][b] += j[a] * j[b];
      }
    }
    bool improved = false;
    for (int attempt = 0; attempt < 10 && !improved; ++attempt) {
      double m[3][4];
      for (int a = 0; a < 3; ++a) {
        for (int b = 0; b < 3; ++b) m[a][b] = jtj[a][b] + (a == b ? lambda * jtj[a][a] : 0.0);
        m[a][3] = -jtr[a];
      }
      // Gauss elimination with partial pivoting
      bool singular = false;
      for (int c = 0; c < 3; ++c) {
        int pivot = c;
        for (int r = c + 1; r < 3; ++r)
          if (std::fabs(m[r][c]) > std::fabs(m[pivot][c])) pivot = r;
        if (std::fabs(m[pivot][c]) < 1e-12) {
          singular = true;
          break;
        }
        for (int k = 0; k < 4; ++k) std::swap(m[c][k], m[pivot][k]);
        for (int r = 0; r < 3; ++r) {
          if (r == c) continue;
          double f = m[r][c] / m[c][c];
          for (int k = c; k < 4; ++k) m[r][k] -= f * m[c][k];
        }
      }
      if (singular) break;
      double step[3] = {m[0][3] / m[0][0], m[1][3] / m[1][1], m[2][3] / m[2][2]};
      double trial = cost(fit.x + step[0], fit.y + step[1], fit.radius + step[2]);
      if (trial < current) {
        fit.x += step[0];
        fit.y += step[1];
        fit.radius += step[2];
        improved = std::fabs(current - trial) > 1e-12 * (1.0 + current);
        current = trial;
        lambda = std::max(lambda * 0.3, 1e-9);
        if (!improved) return fit;
        break;
      }
      lambda *= 10.0;
    }
    if (!improved) break;
  }
  return fit;
}

double square(double value) { return value * value; }

double error2(const CircleFit& fit, const TruthRing& truth) {
  if (!fit.ok) return NAN;
  return square(fit.x - truth.center_x) + square(fit.y - truth.center_y);
}

// share of the generated circle that lies on the plane
double arc_on_plane(const TruthRing& ring) {
  int inside = 0;
  constexpr int kSteps = 360;
  for (int k = 0; k < kSteps; ++k) {
    double phi = 2.0 * M_PI * (k + 0.5) / kSteps;
    if (pixel_channel(ring.center_x + ring.radius * std::cos(phi), ring.center_y + ring.radius * std::sin(phi)) >= 0)
      ++inside;
  }
  return double(inside) / kSteps;
}

enum Cause { kOtherEvent, kGhost, kNeighbour, kSeedLost, kBandLost, kNoiseKept, kEdgeCut, kClean, kCauses };

const char* cause_name(int cause) {
  static const char* names[] = {"hits of another event", "ghost or duplicate ring", "neighbour ring hits kept",
                                "own hits lost by the seed", "own hits lost by the band", "noise hit kept", "edge cut",
                                "none of these"};
  return names[cause];
}

// votes of the leader that seeded a sub-event ring, traced to the generated rings
enum SeedClass { kVotesOwn, kVotesSomeOwn, kVotesOther, kVotesMixed, kSeedClasses };

const char* seed_class_name(int seed_class) {
  static const char* names[] = {"every vote from own-ring triplets", "some votes from own-ring triplets",
                                "votes from another ring's triplets", "no vote from a one-ring triplet"};
  return names[seed_class];
}

// which hits of a triplet that mixes rings are not of the anchor's ring
enum Mix { kMixFar, kMixNear, kMixBoth, kMixNoise, kMixes };

const char* mix_name(int mix) {
  static const char* names[] = {"far hit of another ring than the anchor", "near hit of another ring than the anchor",
                                "near and far hit of another ring than the anchor", "a noise hit"};
  return names[mix];
}

struct FoundRing {
  RingResult result;
  bool sub = false;
  std::vector<int> given;  // record positions of the hits the fit was given
  std::vector<int> kept;   // record positions of the hits that formed the circle
  SeedRingTrace trace;
};

struct RingRecord {
  int64_t event = 0;
  int rings = 0;
  int ring = 0;
  bool sub = false;
  double fixed2 = 0.0, kasa2 = 0.0, geometric2 = 0.0, truth_geometric2 = 0.0, truth_kasa2 = 0.0;
  int kept = 0, own_kept = 0, own_given = 0, own_total = 0, neighbour = 0, noise = 0, foreign = 0;
  int seed_class = -1;  // sub-event rings only
  int octants = 0;
  double arc = 1.0;
  int cause = kClean;
  int radius = 0;
  double truth_radius = 0.0;
};

// the fit and seed path of merge's fit_event, keeping the hits behind each ring
std::vector<FoundRing> replay(const ModelEvent& event, const ModelConfig& config) {
  std::vector<FoundRing> rings;
  const EngineRecord& record = event.record;
  FitOutcome whole = fit_record(record, config.fit);
  auto whole_ring = [&]() {
    FoundRing ring;
    ring.result = whole.result;
    for (int i = 0; i < int(record.hits.size()); ++i) {
      ring.given.push_back(i);
      if (i < int(whole.kept.size()) && whole.kept[size_t(i)]) ring.kept.push_back(i);
    }
    rings.push_back(ring);
  };
  if (!whole.candidate || event.seed_overflow) {
    whole_ring();
    return rings;
  }
  CandidateFit candidate = fit_candidate(record, config.fit, config.seed, config.multi_ring);
  for (const auto& fitted : candidate.rings) {
    FoundRing ring;
    ring.sub = true;
    ring.result = fitted.result;
    ring.given = fitted.given;
    for (size_t k = 0; k < fitted.given.size(); ++k)
      if (fitted.kept[k]) ring.kept.push_back(fitted.given[k]);
    ring.trace = fitted.trace;
    rings.push_back(ring);
  }
  std::sort(rings.begin(), rings.end(),
            [](const FoundRing& a, const FoundRing& b) { return a.result.ring_index < b.result.ring_index; });
  return rings;
}

}  // namespace

int analyse_center_error(const Scenario& scenario, const ModelOutput& output, const ModelConfig& config,
                         const std::vector<int64_t>& measured, int worst_count, FILE* worst_file) {
  const Run& run = scenario.run;

  // generated labels of every event's hits, by channel
  std::vector<std::vector<std::pair<int, int>>> labels(run.events.size());
  for (const auto& hit : run.hits)
    if (hit.event >= 0) labels[size_t(hit.event)].push_back({hit.channel, hit.ring});

  std::vector<RingRecord> records;
  int replay_mismatches = 0;
  std::array<size_t, kMixes> mixes{};
  size_t mixed_own_anchor = 0;

  for (size_t i = 0; i < run.events.size(); ++i) {
    if (measured[i] < 0) continue;
    const TruthEvent& truth = run.events[i];
    const ModelEvent& event = output.events[size_t(measured[i])];
    std::vector<FoundRing> found = replay(event, config);

    // the replay must give the model's own rings
    bool same = found.size() == truth.rings.size();
    std::vector<RingResult> results = event.results;
    std::sort(results.begin(), results.end(),
              [](const RingResult& a, const RingResult& b) { return a.ring_index < b.ring_index; });
    same = same && results.size() == found.size();
    for (size_t r = 0; same && r < found.size(); ++r)
      same = found[r].result.center_x == results[r].center_x && found[r].result.center_y == results[r].center_y &&
             found[r].result.radius == results[r].radius;
    if (!same) {
      ++replay_mismatches;
      continue;
    }

    // label of each record hit
    const auto& hits = event.record.hits;
    std::vector<int> label(hits.size(), kForeign);
    for (size_t h = 0; h < hits.size(); ++h) {
      int channel = pixel_channel(hits[h].x, hits[h].y);
      for (const auto& entry : labels[i])
        if (entry.first == channel) label[h] = entry.second;
    }

    // pairing with the smallest sum, as the quality score does
    std::vector<int> order(truth.rings.size());
    for (size_t k = 0; k < order.size(); ++k) order[k] = int(k);
    std::vector<int> best_order = order;
    double best = INFINITY;
    do {
      double sum = 0.0;
      for (size_t r = 0; r < found.size(); ++r)
        sum += square(found[r].result.center_x - truth.rings[size_t(order[r])].center_x) +
               square(found[r].result.center_y - truth.rings[size_t(order[r])].center_y);
      if (sum < best) {
        best = sum;
        best_order = order;
      }
    } while (std::next_permutation(order.begin(), order.end()));

    for (size_t r = 0; r < found.size(); ++r) {
      const FoundRing& ring = found[r];
      const int own = best_order[r];
      const TruthRing& truth_ring = truth.rings[size_t(own)];
      RingRecord record;
      record.event = int64_t(i);
      record.rings = int(truth.rings.size());
      record.ring = int(r);
      record.sub = ring.sub;
      record.fixed2 = square(ring.result.center_x - truth_ring.center_x) + square(ring.result.center_y - truth_ring.center_y);

      std::vector<Point> kept_points, own_points;
      for (int h : ring.kept) {
        kept_points.push_back({double(hits[size_t(h)].x), double(hits[size_t(h)].y)});
        if (label[size_t(h)] == own)
          ++record.own_kept;
        else if (label[size_t(h)] >= 0)
          ++record.neighbour;
        else
          ++record.noise;
        if (label[size_t(h)] == kForeign) ++record.foreign;
      }
      for (int h : ring.given)
        if (label[size_t(h)] == own) ++record.own_given;
      for (size_t h = 0; h < hits.size(); ++h)
        if (label[h] == own) own_points.push_back({double(hits[h].x), double(hits[h].y)});
      record.kept = int(ring.kept.size());
      record.own_total = int(own_points.size());
      record.kasa2 = error2(kasa_fit(kept_points), truth_ring);
      record.geometric2 = error2(geometric_fit(kept_points), truth_ring);
      record.truth_geometric2 = error2(geometric_fit(own_points), truth_ring);
      record.truth_kasa2 = error2(kasa_fit(own_points), truth_ring);
      // a fit that has no double-precision twin keeps its own error in every term
      if (std::isnan(record.kasa2)) record.kasa2 = record.fixed2;
      if (std::isnan(record.geometric2)) record.geometric2 = record.kasa2;
      if (std::isnan(record.truth_geometric2)) record.truth_geometric2 = record.geometric2;
      if (std::isnan(record.truth_kasa2)) record.truth_kasa2 = record.truth_geometric2;
      record.arc = arc_on_plane(truth_ring);
      record.radius = ring.result.radius;
      record.truth_radius = truth_ring.radius;

      // first cause that applies
      if (2 * record.foreign > record.kept)
        record.cause = kOtherEvent;
      else if (2 * record.own_kept < record.kept)
        record.cause = kGhost;
      else if (record.neighbour > 0)
        record.cause = kNeighbour;
      else if (ring.sub && 5 * record.own_given < 4 * record.own_total)
        record.cause = kSeedLost;
      else if (5 * record.own_kept < 4 * record.own_total)
        record.cause = kBandLost;
      else if (record.noise > 0)
        record.cause = kNoiseKept;
      else if (record.arc < 0.9)
        record.cause = kEdgeCut;
      else
        record.cause = kClean;

      // the seed's votes, as triplets of generated rings
      if (ring.sub && ring.trace.anchor >= 0) {
        int pure_own = 0, pure_other = 0, votes = int(ring.trace.voters.size());
        const int anchor = label[size_t(ring.trace.anchor)];
        std::array<size_t, kMixes> ring_mixes{};
        for (const auto& voter : ring.trace.voters) {
          int near = label[size_t(voter.first)], far = label[size_t(voter.second)];
          if (anchor >= 0 && near == anchor && far == anchor)
            (anchor == own ? pure_own : pure_other)++;
          else if (anchor < 0 || near < 0 || far < 0)
            ring_mixes[kMixNoise]++;
          else if (near == anchor)
            ring_mixes[kMixFar]++;
          else if (far == anchor)
            ring_mixes[kMixNear]++;
          else
            ring_mixes[kMixBoth]++;
        }
        if (pure_own == votes)
          record.seed_class = kVotesOwn;
        else if (pure_own > 0)
          record.seed_class = kVotesSomeOwn;
        else if (pure_other > 0)
          record.seed_class = kVotesOther;
        else
          record.seed_class = kVotesMixed;
        if (record.seed_class == kVotesMixed) {
          for (int mix = 0; mix < kMixes; ++mix) mixes[size_t(mix)] += ring_mixes[size_t(mix)];
          if (anchor == own) ++mixed_own_anchor;
        }
        for (int o = 0; o < 8; ++o) record.octants += (ring.trace.octants >> o) & 1;
      }
      records.push_back(record);
    }
  }

  // mean squares over every ring and by multiplicity
  std::printf("\ncenter error analysis, %zu rings replayed, %d events whose replay differs from the model\n",
              records.size(), replay_mismatches);
  std::printf("  %-44s %9s %9s %9s %9s\n", "mean square error, (P/64)^2", "all", "1 ring", "2 rings", "3 rings");
  struct Term {
    const char* name;
    double RingRecord::*high;
    double RingRecord::*low;
  };
  const std::vector<Term> terms = {
      {"fixed point against double (same hits)", &RingRecord::fixed2, &RingRecord::kasa2},
      {"algebraic against geometric fit", &RingRecord::kasa2, &RingRecord::geometric2},
      {"found hits against generated hits", &RingRecord::geometric2, &RingRecord::truth_geometric2},
      {"floor: geometric fit of generated hits", &RingRecord::truth_geometric2, nullptr},
  };
  auto mean_over = [&](int rings, auto value) {
    double sum = 0.0;
    size_t n = 0;
    for (const auto& record : records) {
      if (rings && record.rings != rings) continue;
      sum += value(record);
      ++n;
    }
    return n ? sum / double(n) : 0.0;
  };
  for (const auto& term : terms) {
    std::printf("  %-44s", term.name);
    for (int rings = 0; rings <= 3; ++rings)
      std::printf(" %9.1f", mean_over(rings, [&](const RingRecord& r) { return r.*term.high - (term.low ? r.*term.low : 0.0); }));
    std::printf("\n");
  }
  std::printf("  %-44s", "total (RMS)");
  for (int rings = 0; rings <= 3; ++rings) std::printf(" %9.2f", std::sqrt(mean_over(rings, [](const RingRecord& r) { return r.fixed2; })));
  std::printf("\n  %-44s", "floor (RMS)");
  for (int rings = 0; rings <= 3; ++rings)
    std::printf(" %9.2f", std::sqrt(mean_over(rings, [](const RingRecord& r) { return r.truth_geometric2; })));
  std::printf("\n  %-44s", "algebraic fit of generated hits (RMS)");
  for (int rings = 0; rings <= 3; ++rings)
    std::printf(" %9.2f", std::sqrt(mean_over(rings, [](const RingRecord& r) { return r.truth_kasa2; })));
  std::printf("\n");

  // rings by cause, the part above the floor per multiplicity
  std::array<size_t, 4> by_count{};
  for (const auto& record : records) by_count[size_t(record.rings)]++;
  std::array<std::array<double, 4>, kCauses> excess{};
  std::array<size_t, kCauses> count{};
  std::array<double, kCauses> total{};
  for (const auto& record : records) {
    count[size_t(record.cause)]++;
    total[size_t(record.cause)] += record.fixed2;
    excess[size_t(record.cause)][0] += record.fixed2 - record.truth_geometric2;
    excess[size_t(record.cause)][size_t(record.rings)] += record.fixed2 - record.truth_geometric2;
  }
  std::printf("\n  %-28s %7s %8s %10s  %-30s\n", "first cause of a ring", "rings", "share", "RMS alone",
              "above the floor: all, 1, 2, 3 rings");
  for (int cause = 0; cause < kCauses; ++cause) {
    std::printf("  %-28s %7zu %7.2f%% %10.1f ", cause_name(cause), count[size_t(cause)],
                100.0 * count[size_t(cause)] / double(std::max<size_t>(records.size(), 1)),
                count[size_t(cause)] ? std::sqrt(total[size_t(cause)] / count[size_t(cause)]) : 0.0);
    for (int rings = 0; rings <= 3; ++rings)
      std::printf(" %8.1f", excess[size_t(cause)][size_t(rings)] /
                                double(std::max<size_t>(rings ? by_count[size_t(rings)] : records.size(), 1)));
    std::printf("\n");
  }

  // seeds of the sub-event rings by their votes and by the octants of their band
  const int octant_limit = MultiRingOptions().min_octants;
  std::printf("\n  %-36s %7s %10s %16s %9s %16s\n", "seed of a sub-event ring", "rings", "RMS alone",
              "above the floor", "octants", "above the floor");
  std::printf("  %-36s %7s %10s %16s %9s %16s\n", "", "", "", "", "below 6", "below 6");
  for (int seed_class = 0; seed_class < kSeedClasses; ++seed_class) {
    size_t n = 0, sparse = 0;
    double sum = 0.0, excess = 0.0, sparse_excess = 0.0;
    for (const auto& record : records) {
      if (record.seed_class != seed_class) continue;
      ++n;
      sum += record.fixed2;
      excess += record.fixed2 - record.truth_geometric2;
      if (record.octants < octant_limit) {
        ++sparse;
        sparse_excess += record.fixed2 - record.truth_geometric2;
      }
    }
    const double all = double(std::max<size_t>(records.size(), 1));
    std::printf("  %-36s %7zu %10.1f %16.1f %9zu %16.1f\n", seed_class_name(seed_class), n,
                n ? std::sqrt(sum / double(n)) : 0.0, excess / all, sparse, sparse_excess / all);
  }
  size_t mixed_votes = 0;
  for (size_t count : mixes) mixed_votes += count;
  std::printf("  votes of the seeds with no one-ring triplet, %zu:", mixed_votes);
  for (int mix = 0; mix < kMixes; ++mix)
    std::printf(" %s %zu%s", mix_name(mix), mixes[size_t(mix)], mix + 1 < kMixes ? "," : "\n");
  std::printf("  of these seeds, %zu have an anchor of the ring they are scored against\n", mixed_own_anchor);

  // the worst rings
  std::vector<size_t> order(records.size());
  for (size_t k = 0; k < order.size(); ++k) order[k] = k;
  std::sort(order.begin(), order.end(), [&](size_t a, size_t b) { return records[a].fixed2 > records[b].fixed2; });
  std::array<int, kCauses> worst_causes{};
  if (worst_file)
    std::fprintf(worst_file,
                 "event,rings,ring,fit,error,double_same_hits,geometric_generated_hits,radius,generated_radius,kept,"
                 "own_kept,own_given,own_total,neighbour_hits,noise_hits,arc_on_plane,cause\n");
  for (size_t k = 0; k < order.size() && int(k) < worst_count; ++k) {
    const RingRecord& r = records[order[k]];
    worst_causes[size_t(r.cause)]++;
    if (worst_file)
      std::fprintf(worst_file, "%lld,%d,%d,%s,%.1f,%.1f,%.1f,%d,%.1f,%d,%d,%d,%d,%d,%d,%.2f,%s\n", (long long)r.event,
                   r.rings, r.ring, r.sub ? "sub-event" : "whole", std::sqrt(r.fixed2), std::sqrt(r.geometric2),
                   std::sqrt(r.truth_geometric2), r.radius, r.truth_radius, r.kept, r.own_kept, r.own_given, r.own_total, r.neighbour, r.noise,
                   r.arc, cause_name(r.cause));
  }
  double worst_sum = 0.0;
  std::printf("\n  mean square of the worst rings alone, over every ring:");
  for (size_t k = 0; k < order.size(); ++k) {
    worst_sum += records[order[k]].fixed2;
    if (k + 1 == 10 || k + 1 == 100 || k + 1 == 1000 || k + 1 == 10000)
      std::printf(" %zu: %.1f%s", k + 1, worst_sum / double(records.size()), k + 1 < 10000 ? "," : "\n");
  }
  std::printf("  causes of the worst %d rings:", worst_count);
  for (int cause = 0; cause < kCauses; ++cause)
    std::printf(" %s %d%s", cause_name(cause), worst_causes[size_t(cause)], cause + 1 < kCauses ? "," : "\n");
  return replay_mismatches;
}

}  // namespace rich

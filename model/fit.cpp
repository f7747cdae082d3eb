#include "fit.h"

#include <algorithm>
#include <cstdlib>
#include <vector>

namespace rich {

namespace {

constexpr int kLocalLimit = 255;               // local coordinates, P/8
constexpr int64_t kBandMax = (1 << 24) - 1;    // band limits and residual terms
constexpr int64_t kRadiusSquareMax = (int64_t(1) << 31) - 1;
constexpr int kStreamExtra = 2;                // header and read latency of a candidate turn

int64_t round_shift(int64_t value, int shift) {
  return shift <= 0 ? value : (value + (int64_t(1) << (shift - 1))) >> shift;
}

int64_t clamp(int64_t value, int64_t low, int64_t high) { return std::min(std::max(value, low), high); }

int bit_length(uint64_t value) {
  int length = 0;
  while (value) {
    ++length;
    value >>= 1;
  }
  return length;
}

// one's complement magnitude, so that bit_length gives the signed width less one
uint64_t magnitude(int64_t value) { return uint64_t(value ^ (value >> 63)); }

struct Local {
  int u = 0, v = 0;
  int z = 0;
  bool saturated = false;
};

int to_local_axis(int delta, bool& saturated) {
  int q = (delta + 4) >> 3;
  if (q > kLocalLimit || q < -kLocalLimit) saturated = true;
  return int(clamp(q, -kLocalLimit, kLocalLimit));
}

Local to_local(const Hit& hit, int ref_x, int ref_y) {
  Local local;
  local.u = to_local_axis(int(hit.x) - ref_x, local.saturated);
  local.v = to_local_axis(int(hit.y) - ref_y, local.saturated);
  local.z = local.u * local.u + local.v * local.v;
  return local;
}

struct Sums {
  int n = 0;
  int64_t su = 0, sv = 0, suu = 0, svv = 0, suv = 0, sz = 0, suz = 0, svz = 0;

  void add(const Local& h) {
    ++n;
    su += h.u;
    sv += h.v;
    suu += h.u * h.u;
    svv += h.v * h.v;
    suv += h.u * h.v;
    sz += h.z;
    suz += int64_t(h.z) * h.u;
    svz += int64_t(h.z) * h.v;
  }
};

struct FitCircle {
  bool ok = false;
  int x = 0, y = 0;     // P/64
  int radius = 0;       // P/64
  int64_t low = 0, high = 0;   // band on 64 z
  int64_t radius_square = 0;   // saturated to kBandMax
  int64_t threshold = 0;       // residual limit times radius
};

void set_band(FitCircle& c, const FitConfig& config, int band) {
  int64_t inner = std::max<int64_t>(c.radius - band, 0);
  int64_t outer = int64_t(c.radius) + band;
  c.low = std::min(inner * inner, kBandMax);
  c.high = std::min(outer * outer, kBandMax);
  c.threshold = std::min(int64_t(config.residual_limit & 0xFFF) * c.radius, kBandMax);
}

FitCircle solve(const Sums& s, int ref_x, int ref_y, const FitConfig& config, int band) {
  FitCircle c;
  if (s.n < 3) return c;

  // centroid
  int64_t count_recip = fit_count_recip(s.n);
  int64_t mean_u = round_shift(s.su * count_recip, 9);
  int64_t mean_v = round_shift(s.sv * count_recip, 9);

  // centered moments
  int64_t cuu = s.suu - round_shift(mean_u * s.su, 8);
  int64_t cuv = s.suv - round_shift(mean_u * s.sv, 8);
  int64_t cvv = s.svv - round_shift(mean_v * s.sv, 8);
  int64_t cuz = s.suz - round_shift(mean_u * s.sz, 8);
  int64_t cvz = s.svz - round_shift(mean_v * s.sz, 8);

  // 18-bit mantissas
  int shift_a = std::max(0, bit_length(magnitude(cuu) | magnitude(cuv) | magnitude(cvv)) - 17);
  int shift_d = std::max(0, bit_length(magnitude(cuz) | magnitude(cvz)) - 17);
  int64_t a = cuu >> shift_a, b = cuv >> shift_a, cc = cvv >> shift_a;
  int64_t d = cuz >> shift_d, e = cvz >> shift_d;

  // 2x2 solve
  int64_t det = a * cc - b * b;
  int64_t num_x = d * cc - e * b;
  int64_t num_y = a * e - b * d;
  if (det <= 0) return c;

  int exponent = bit_length(uint64_t(det)) - 18;
  int64_t mantissa = exponent >= 0 ? det >> exponent : det << -exponent;
  int64_t recip = fit_recip_entry(int(mantissa >> 7) - 1024);
  int shift = exponent + shift_a - shift_d + 14;
  if (shift < 0) return c;
  auto scale = [&](int64_t num) { return clamp(num >> shift, -(1 << 17), (1 << 17) - 1); };
  int64_t offset_x = clamp(round_shift(scale(num_x) * recip, 18), -32768, 32767);
  int64_t offset_y = clamp(round_shift(scale(num_y) * recip, 18), -32768, 32767);
  c.x = int(clamp(ref_x + offset_x, -32768, 32767));
  c.y = int(clamp(ref_y + offset_y, -32768, 32767));

  // radius squared about the centroid, P/64 squared
  int64_t spread = std::max<int64_t>(cuu + cvv, 0);
  int64_t from_mean_x = offset_x - round_shift(mean_u, 5);
  int64_t from_mean_y = offset_y - round_shift(mean_v, 5);
  int64_t rsq = from_mean_x * from_mean_x + from_mean_y * from_mean_y + round_shift(spread * count_recip, 11);
  rsq = std::min(rsq, kRadiusSquareMax);

  // square root by table on an even-normalized mantissa
  if (rsq > 0) {
    int length = bit_length(uint64_t(rsq));
    int even = ((length - 18) & 1) == 0 ? length - 18 : length - 17;
    int64_t m = even >= 0 ? rsq >> even : rsq << -even;
    int64_t root = fit_sqrt_entry(int(m >> 8));
    c.radius = int(round_shift(root, 7 - even / 2));
  }
  c.radius_square = std::min(rsq, kBandMax);
  set_band(c, config, band);
  c.ok = true;
  return c;
}

struct Run {
  bool candidate = false;
  RingResult result;
  RingResult provisional;
  uint32_t cycles = 0;
  std::vector<bool> kept;
};

// A round takes the last center with its low three bits cleared as its
// reference. Pixel centers are multiples of 8 in P/64, so the local
// coordinates of such hits come out exact, and their common rounding can no
// longer shift the whole ring by up to half a grid unit.
int round_reference(int center) { return center & ~7; }

Run run_record(const EngineRecord& record, const FitConfig& config, bool deny) {
  Run run;
  RingResult& result = run.result;
  const bool sub = record.ring_count != 0;
  result.event_number = record.event_number;
  result.ring_index = sub ? record.ring_index : 0;
  result.ring_count = sub ? record.ring_count : 1;

  const int n = int(record.hits.size());
  auto turn = [&](int length) { run.cycles += uint32_t(std::max(length, kFitTurnMin)); };
  auto fail = [&](int hits) {
    result.fit_failed = true;
    result.hits = uint8_t(hits);
    result.center_x = result.center_y = 0;
    result.radius = 0;
  };

  // load
  turn(1 + (record.has_seed ? 2 : 0) + n);
  if (n == 0 || n > kMaxHits || record.has_seed != sub) {
    fail(0);
    return run;
  }

  FitCircle circle;
  std::vector<bool> kept(size_t(n), true);
  if (sub) {
    circle.x = record.seed_x;
    circle.y = record.seed_y;
    circle.radius = record.seed_r;
    set_band(circle, config, config.first_band);
  } else {
    // moments of the hits near the first hit, or near the second one when
    // fewer than half the hits are near the first
    int64_t reach = 64 * int64_t(config.reach) * config.reach;
    Sums near;
    int anchor = 0;
    for (int pass = 0; pass < 2; ++pass) {
      if (pass == 1) turn(n);
      anchor = pass;
      near = Sums();
      for (int i = 0; i < n; ++i) {
        Local h = to_local(record.hits[size_t(i)], record.hits[size_t(anchor)].x, record.hits[size_t(anchor)].y);
        kept[size_t(i)] = !h.saturated && int64_t(h.z) * 64 <= reach;
        if (kept[size_t(i)]) near.add(h);
      }
      if (2 * near.n >= n || n < 3) break;
    }
    circle = solve(near, record.hits[size_t(anchor)].x, record.hits[size_t(anchor)].y, config, config.first_band);
    if (!circle.ok) {
      fail(near.n);
      return run;
    }
  }

  int kept_count = n;
  int pending_answer = 0;
  const int decision = config.decision_round == 2 ? 2 : 1;
  for (int round = 1; round <= 3; ++round) {
    if (round > 1 || !sub) {
      turn(pending_answer + n);
      pending_answer = 0;
    }

    // band test and moments about the last center
    Sums sums;
    int64_t residual = 0;
    int changed = 0;
    for (int i = 0; i < n; ++i) {
      Local h = to_local(record.hits[size_t(i)], round_reference(circle.x), round_reference(circle.y));
      int64_t scaled = int64_t(h.z) * 64;
      bool inside = !h.saturated && scaled >= circle.low && scaled <= circle.high;
      if (inside != kept[size_t(i)]) ++changed;
      kept[size_t(i)] = inside;
      if (!inside) continue;
      residual += std::llabs(scaled - circle.radius_square) - circle.threshold;
      sums.add(h);
    }
    kept_count = sums.n;

    // multi-ring candidate
    int64_t outliers = 64 * int64_t(n - kept_count) - int64_t(config.outlier_limit) * n;
    if (round == decision && !sub && (residual > 0 || outliers > 0)) {
      if (!deny) {
        run.candidate = true;
        run.provisional = result;
        run.provisional.center_x = int16_t(circle.x);
        run.provisional.center_y = int16_t(circle.y);
        run.provisional.radius = uint16_t(circle.radius);
        run.provisional.hits = uint8_t(kept_count);
        turn(kFitAnswerCycles + kStreamExtra + n);
        return run;
      }
      result.seed_overflow = true;
      pending_answer = kFitAnswerCycles;
    }

    if (changed == 0 && !(sub && round == 1) && !(!sub && round < decision)) break;
    if (kept_count < 3) {
      fail(kept_count);
      if (pending_answer) turn(pending_answer);
      return run;
    }
    circle = solve(sums, round_reference(circle.x), round_reference(circle.y), config, config.band);
    if (!circle.ok) {
      fail(kept_count);
      if (pending_answer) turn(pending_answer);
      return run;
    }
  }
  if (pending_answer) turn(pending_answer);

  result.center_x = int16_t(circle.x);
  result.center_y = int16_t(circle.y);
  result.radius = uint16_t(circle.radius);
  result.hits = uint8_t(kept_count);
  run.kept = kept;
  return run;
}

}  // namespace

uint32_t fit_recip_entry(int index) {
  uint64_t middle = (uint64_t(index & 1023) + 1024) * 128 + 64;
  return uint32_t((uint64_t(1) << 34) / middle);
}

uint32_t fit_sqrt_entry(int index) {
  if (index < 256) return 0;
  // round(sqrt(index * 256 + 128) * 128) in integers
  uint64_t target = (uint64_t(index) * 256 + 128) * 16384;
  uint64_t root = 0;
  for (int bit = 20; bit >= 0; --bit) {
    uint64_t trial = root | (uint64_t(1) << bit);
    if (trial * trial <= target) root = trial;
  }
  if ((2 * root + 1) * (2 * root + 1) <= 4 * target) ++root;
  return uint32_t(root);
}

uint32_t fit_count_recip(int count) {
  if (count <= 0) return 0;
  return uint32_t(((uint64_t(1) << 17) + uint64_t(count) / 2) / uint64_t(count));
}

FitOutcome fit_record(const EngineRecord& record, const FitConfig& config) {
  FitOutcome outcome;
  Run first = run_record(record, config, false);
  outcome.candidate = first.candidate;
  outcome.cycles = first.cycles;
  if (first.candidate) {
    Run denied = run_record(record, config, true);
    outcome.result = denied.result;
    outcome.deny_cycles = denied.cycles;
    outcome.provisional = first.provisional;
    outcome.kept = denied.kept;
  } else {
    outcome.result = first.result;
    outcome.kept = first.kept;
  }
  return outcome;
}

}  // namespace rich

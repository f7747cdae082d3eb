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
  std::vector<FitTurn> turns;
  std::vector<bool> kept;
};

// A round takes the last center with its low three bits cleared as its
// reference. Pixel centers are multiples of 8 in P/64, so the local
// coordinates of such hits come out exact, and their common rounding can no
// longer shift the whole ring by up to half a grid unit.
int round_reference(int center) { return center & ~7; }

Run run_record(const EngineRecord& record, const FitConfig& config, bool deny, int last_round) {
  Run run;
  RingResult& result = run.result;
  const bool sub = record.ring_count != 0;
  result.event_number = record.event_number;
  result.ring_index = sub ? record.ring_index : 0;
  result.ring_count = sub ? record.ring_count : 1;

  const int n = int(record.hits.size());
  auto turn = [&](int length, FitWait wait) {
    uint32_t cycles = uint32_t(std::max(length, kFitTurnMin));
    run.cycles += cycles;
    run.turns.push_back(FitTurn{cycles, wait});
  };
  auto wait_for = [&](FitWait wait) { run.turns.back().wait = wait; };
  auto fail = [&](int hits) {
    result.fit_failed = true;
    result.hits = uint8_t(hits);
    result.center_x = result.center_y = 0;
    result.radius = 0;
  };

  // load
  turn(1 + (record.has_seed ? 2 : 0) + n, FitWait::kSolve);
  if (n == 0 || n > kMaxHits || record.has_seed != sub) {
    wait_for(FitWait::kToken);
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
      if (pass == 1) {
        wait_for(FitWait::kToken);
        turn(n, FitWait::kSolve);
      }
      anchor = pass;
      near = Sums();
      for (int i = 0; i < n; ++i) {
        Local h = to_local(record.hits[size_t(i)], record.hits[size_t(anchor)].x, record.hits[size_t(anchor)].y);
        kept[size_t(i)] = !h.saturated && int64_t(h.z) * 64 <= reach;
        if (kept[size_t(i)]) near.add(h);
      }
      if (2 * near.n >= n || n < 3) break;
    }
    if (near.n < 3) wait_for(FitWait::kToken);
    circle = solve(near, record.hits[size_t(anchor)].x, record.hits[size_t(anchor)].y, config, config.first_band);
    if (!circle.ok) {
      fail(near.n);
      return run;
    }
  }

  int kept_count = n;
  int pending_answer = 0;
  const int decision = config.decision_round == 2 ? 2 : 1;
  for (int round = 1; round <= last_round; ++round) {
    if (round > 1 || !sub) {
      turn(pending_answer + n, FitWait::kSolve);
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

    // The token of a round that stops or keeps fewer than three hits starts
    // no solve, and the context is decided at the token.
    const bool stop = changed == 0 && !(sub && round == 1) && !(!sub && round < decision);
    if (stop || kept_count < 3) wait_for(FitWait::kToken);

    // multi-ring candidate
    int64_t outliers = 64 * int64_t(n - kept_count) - int64_t(config.outlier_limit) * n;
    if (round == decision && !sub && (residual > 0 || outliers > 0)) {
      if (!deny) {
        run.candidate = true;
        run.provisional.event_number = record.event_number;
        run.provisional.ring_count = 1;
        run.provisional.center_x = int16_t(circle.x);
        run.provisional.center_y = int16_t(circle.y);
        run.provisional.radius = uint16_t(circle.radius);
        run.provisional.hits = uint8_t(kept_count);
        run.provisional.provisional = true;
        turn(kFitAnswerCycles + kStreamExtra + n, FitWait::kNone);
        return run;
      }
      result.seed_overflow = true;
      pending_answer = kFitAnswerCycles;
    }

    if (stop) break;
    if (kept_count < 3) {
      fail(kept_count);
      if (pending_answer) turn(pending_answer, FitWait::kToken);
      return run;
    }
    circle = solve(sums, round_reference(circle.x), round_reference(circle.y), config, config.band);
    if (!circle.ok) {
      fail(kept_count);
      if (pending_answer) turn(pending_answer, FitWait::kToken);
      return run;
    }
  }
  if (pending_answer) turn(pending_answer, FitWait::kToken);

  result.center_x = int16_t(circle.x);
  result.center_y = int16_t(circle.y);
  result.radius = uint16_t(circle.radius);
  result.hits = uint8_t(kept_count);
  run.kept = kept;
  return run;
}

}  // namespace

bool fit_band_test(const Hit& hit, int center_x, int center_y, int radius, int width) {
  FitCircle circle;
  circle.radius = radius;
  set_band(circle, FitConfig(), width);
  Local h = to_local(hit, round_reference(center_x), round_reference(center_y));
  int64_t scaled = int64_t(h.z) * 64;
  return !h.saturated && scaled >= circle.low && scaled <= circle.high;
}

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

FitOutcome fit_record(const EngineRecord& record, const FitConfig& config) { return fit_record(record, config, 3); }

FitOutcome fit_record(const EngineRecord& record, const FitConfig& config, int last_round) {
  FitOutcome outcome;
  Run first = run_record(record, config, false, last_round);
  outcome.candidate = first.candidate;
  outcome.cycles = first.cycles;
  outcome.turns = first.turns;
  if (first.candidate) {
    Run denied = run_record(record, config, true, last_round);
    outcome.result = denied.result;
    outcome.provisional = first.provisional;
    outcome.deny_cycles = denied.cycles;
    outcome.deny_turns = denied.turns;
    outcome.kept = denied.kept;
  } else {
    outcome.result = first.result;
    outcome.kept = first.kept;
  }
  return outcome;
}


namespace {

// Cycles from the end of a turn to the first cycle in which its context
// shows its next state, after the token or after the solve's ready step
constexpr uint64_t kTokenReady = 7;
constexpr uint64_t kSolveReady = 24;

// Cycles from the end of a record's last turn to its result at the output
constexpr uint64_t kTokenResult = 8;
constexpr uint64_t kSolveResult = 29;

struct Lane {
  const std::vector<EngineJob>* jobs = nullptr;
  size_t offset = 0;       // index of the first job in the timing list
  size_t next = 0;
  uint64_t free_from = 0;  // first cycle after the last word of the record before
  uint64_t head(size_t k) const { return std::max((*jobs)[k].available, free_from); }
  bool waiting(uint64_t cycle) const { return next < jobs->size() && head(next) <= cycle; }
  // any word at the head, the rest of the record being loaded included
  bool valid(uint64_t cycle) const { return cycle < free_from || waiting(cycle); }
};

struct Slot {
  bool started = false;    // a record was ever loaded
  bool sub = false;
  bool ended = true;
  const std::vector<FitTurn>* turns = nullptr;
  size_t turn = 0;
  size_t job = 0;
  uint64_t header = 0;     // cycle in which the record's header was taken
  uint64_t busy_from = 0;  // first cycle of the running or last turn
  uint64_t ready_from = 0; // first cycle in which the context shows ready or free
  uint64_t abandoned = UINT64_MAX;  // cycle of a load that found no word
  bool idle(uint64_t cycle) const { return cycle != abandoned && (!started || (ended && cycle >= ready_from)); }
  bool ready_for_turn(uint64_t cycle) const { return started && !ended && cycle >= ready_from; }
  bool holding(uint64_t cycle) const { return started && sub && cycle > header && !idle(cycle); }
};

}  // namespace

std::vector<EngineJobTiming> schedule_engine(const std::vector<EngineJob>& main, const std::vector<EngineJob>& sub,
                                             TurnRule rule) {
  std::vector<EngineJobTiming> timing(main.size() + sub.size());
  Lane lanes[2];
  lanes[0].jobs = &main;
  lanes[1].jobs = &sub;
  lanes[1].offset = main.size();
  Slot slots[2];
  int last = 1;
  int elder = 0;
  uint64_t elder_from = 0;
  int elder_before = 0;
  size_t remaining = timing.size();
  uint64_t decision = 0;

  auto elder_at = [&](uint64_t cycle) { return cycle > elder_from ? elder : elder_before; };

  while (remaining > 0) {
    const uint64_t d = decision;
    // registered turn order, from the states of the cycle before
    bool only = false, first = false;
    int favour = 0;
    if (rule == TurnRule::kRingFirst && d >= 1) {
      const uint64_t before = d - 1;
      const bool waiting = d >= 2 && lanes[1].waiting(d - 2);
      const bool idle[2] = {slots[0].idle(before), slots[1].idle(before)};
      const bool holding[2] = {slots[0].holding(before), slots[1].holding(before)};
      if (waiting && (idle[0] || idle[1])) {
        only = true;
        favour = idle[0] ? 0 : 1;
      } else if (holding[0] && holding[1]) {
      } else if (holding[0] != holding[1]) {
        favour = holding[1] ? 1 : 0;
        first = true;
        only = waiting;
      } else if (waiting) {
        only = true;
        favour = elder_at(before);
      }
    }

    const bool load_available = lanes[0].valid(d) || lanes[1].valid(d);
    bool ready[2];
    for (int c = 0; c < 2; ++c) {
      ready[c] = slots[c].idle(d) ? load_available : slots[c].ready_for_turn(d);
      if (only && favour != c) ready[c] = false;
    }
    if (!ready[0] && !ready[1]) {
      // nothing to start: step on, or jump ahead to the next change
      uint64_t next = UINT64_MAX;
      for (const Slot& slot : slots)
        if (slot.started && slot.ready_from > d) next = std::min(next, slot.ready_from);
      for (const Lane& lane : lanes)
        if (lane.next < lane.jobs->size()) next = std::max(d + 1, std::min(next, lane.head(lane.next)));
      if (next == UINT64_MAX) break;
      decision = std::max(d + 1, next >= 2 ? next - 2 : 0);
      continue;
    }
    int c = first && ready[favour] ? favour : ready[1 - last] ? 1 - last : last;

    // the turn starts in the next cycle
    const uint64_t start = d + 1;
    Slot& slot = slots[c];
    if (slot.idle(d) && !lanes[0].waiting(start) && !lanes[1].waiting(start)) {
      // The word seen was the last one of the record before, and the load
      // gives up in its first cycle.
      slot.abandoned = start;
      last = c;
      decision = start + 1;
      continue;
    }
    if (slot.idle(d)) {
      Lane& lane = lanes[lanes[1].waiting(start) ? 1 : 0];
      const size_t k = lane.next++;
      const EngineJob& job = (*lane.jobs)[k];
      lane.free_from = start + job.words;
      slot.started = true;
      slot.ended = false;
      slot.sub = job.sub;
      slot.turns = job.turns;
      slot.turn = 0;
      slot.job = lane.offset + k;
      slot.header = start;
      timing[slot.job].start = start;
      timing[slot.job].context = c;
      elder_before = elder_at(start);
      elder = 1 - c;
      elder_from = start;
    }
    const EngineJob& running = slot.job < main.size() ? main[slot.job] : sub[slot.job - main.size()];
    if (int(slot.turn) == running.mark) timing[slot.job].marked = start;
    const FitTurn& turn = (*slot.turns)[slot.turn++];
    const uint64_t end = start + turn.length;
    slot.busy_from = start;
    slot.ready_from = end + (turn.wait == FitWait::kSolve ? kSolveReady : turn.wait == FitWait::kToken ? kTokenReady : 0);
    if (slot.turn == slot.turns->size()) {
      slot.ended = true;
      timing[slot.job].end = end;
      timing[slot.job].result = end + (turn.wait == FitWait::kSolve ? kSolveResult : kTokenResult);
      --remaining;
    }
    last = c;
    decision = end - 1;
  }
  return timing;
}

}  // namespace rich

// Primitive builder testbench: metadata and ring results in, primitives against the model's builder
#include <algorithm>
#include <cinttypes>
#include <cstdio>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <vector>

#include "Vbuilder_unit.h"
#include "clocks.h"
#include "harness.h"
#include "rich_model.h"
#include "verilated.h"

namespace {

constexpr uint64_t kNs = 1000;
constexpr uint64_t kUs = 1'000'000;
constexpr uint64_t kTickPs = 10000;   // timebase tick
constexpr int kSources = 10;
constexpr int kResultBits = 78;   // ring_result_t

struct Window {
  uint64_t from_ps, to_ps;
};

struct Offer {
  uint64_t at_ps = 0;
  rich::EventMeta meta;
  rich::RingResult result;
};

struct Taken {
  rich::RingResult result;
  int source = 0;
  uint64_t time_ps = 0;
};

// primitive_t as read on the sys_clk side
struct Prim {
  uint32_t slot = 0;
  uint16_t time = 0;
  uint8_t ring_count = 0;
  bool truncated = false, seed_skipped = false;
  uint8_t damage = 0;
  uint16_t rings[3][3] = {};   // center x, center y, radius
  uint32_t stamp = 0;
  uint64_t time_ps = 0;
  bool same(const Prim& o) const {
    if (slot != o.slot || time != o.time || ring_count != o.ring_count || truncated != o.truncated ||
        seed_skipped != o.seed_skipped || damage != o.damage || stamp != o.stamp)
      return false;
    for (int k = 0; k < 3; k++)
      for (int f = 0; f < 3; f++)
        if (rings[k][f] != o.rings[k][f]) return false;
    return true;
  }
  void print(const char* label) const {
    std::printf("  %s slot %06x time %u rings %u trunc %d skip %d damage %x stamp %06x", label, slot, time, ring_count,
                truncated, seed_skipped, damage, stamp);
    for (int k = 0; k < 3; k++) std::printf(" [%04x %04x %04x]", rings[k][0], rings[k][1], rings[k][2]);
    std::printf("\n");
  }
};

uint64_t bits(const uint32_t* words, int low, int width) {
  uint64_t value = 0;
  for (int i = 0; i < width; i++) value |= uint64_t((words[(low + i) / 32] >> ((low + i) % 32)) & 1) << i;
  return value;
}

void set_bits(uint32_t* words, int low, int width, uint64_t value) {
  for (int i = 0; i < width; i++) {
    uint32_t mask = 1u << ((low + i) % 32);
    if ((value >> i) & 1) words[(low + i) / 32] |= mask;
    else words[(low + i) / 32] &= ~mask;
  }
}

struct Settings {
  uint16_t budget = 10000;
  uint16_t packing_delay = 1000;
  double output_ready = 1.0;
};

class BuilderBench {
 public:
  BuilderBench(const Settings& settings, uint64_t seed, tb::Checker& checker)
      : settings_(settings), checker_(checker), random_(seed * 7727 + 11),
        context_(std::make_unique<VerilatedContext>()) {
    context_->randSeed(int(seed & 0x7FFFFFFF));
    dut_ = std::make_unique<Vbuilder_unit>(context_.get());
    fit_clock_ = tb::DriftingClock(75e6, 40.0, 6.0, 47.0, 1300.0);
    sys_clock_ = tb::DriftingClock(125e6, -35.0, 4.0, 29.0, 2100.0);
    dut_->fit_clk = 0;
    dut_->sys_clk = 0;
    dut_->fit_rst = 1;
    dut_->sys_rst = 1;
    dut_->cfg = (uint32_t(settings.budget) << 16) | settings.packing_delay;
    dut_->meta_valid = 0;
    dut_->result_valid = 0;
    dut_->primitive_ready = 0;
    dut_->timebase_fit = 0;
    dut_->eval();
  }

  ~BuilderBench() { dut_->final(); }

  // timebase value at a time, 10 ns ticks
  static uint32_t timebase(uint64_t t_ps) { return uint32_t((t_ps / kTickPs + 0x7F0000) & 0xFFFFFF); }

  void send_meta(const rich::EventMeta& meta, uint64_t at_ps) { metas_.push_back({at_ps, meta, {}}); }
  void send_result(int source, const rich::RingResult& result, uint64_t at_ps) {
    auto& queue = results_[source];
    Offer offer;
    offer.at_ps = at_ps;
    offer.result = result;
    auto it = queue.end();
    while (it != queue.begin() && (it - 1)->at_ps > at_ps) --it;
    queue.insert(it, offer);
  }
  void fit_reset(uint64_t from_ps, uint64_t to_ps) { fit_windows_.push_back({from_ps, to_ps}); }
  void sys_reset(uint64_t from_ps, uint64_t to_ps) { sys_windows_.push_back({from_ps, to_ps}); }
  void set_output_ready(double chance) { settings_.output_ready = chance; }
  uint64_t now() const { return now_; }

  void run_until(uint64_t end_ps) {
    while (now_ < end_ps) step();
  }

  std::vector<std::pair<uint16_t, uint64_t>> metas_taken;
  std::vector<Taken> results_taken;
  std::vector<Prim> primitives;
  uint32_t counters[5] = {};   // primitives, missing, dropped_results, overflows, seed_deadline

 private:
  static bool inside(const std::vector<Window>& windows, uint64_t t) {
    for (const auto& window : windows)
      if (t >= window.from_ps && t < window.to_ps) return true;
    return false;
  }

  void step() {
    uint64_t t_fit = fit_clock_.next_edge(), t_sys = sys_clock_.next_edge();
    now_ = std::min(t_fit, t_sys);
    context_->time(now_);
    bool fit_edge = t_fit == now_, sys_edge = t_sys == now_;
    bool fit_rise = fit_edge && !fit_clock_.level();
    bool sys_rise = sys_edge && !sys_clock_.level();
    if (fit_rise) sample_fit();
    if (sys_rise) sample_sys();
    if (fit_edge) dut_->fit_clk = fit_clock_.step();
    if (sys_edge) dut_->sys_clk = sys_clock_.step();
    dut_->eval();
    if (fit_rise) drive_fit();
    if (sys_rise) drive_sys();
    if (fit_rise || sys_rise) dut_->eval();
  }

  void sample_fit() {
    fit_cycles_++;
    bool in_reset = dut_->fit_rst;
    bool any_ready = dut_->meta_ready || dut_->result_ready;
    if (in_reset || first_fit_) {
      if (any_ready)
        checker_.fail("ready high %s fit_rst at %.3f us", in_reset ? "during" : "in the first cycle after", now_ * 1e-6);
      first_fit_ = in_reset;
      if (in_reset) return;
    }
    if (dut_->meta_valid && dut_->meta_ready) {
      metas_taken.push_back({metas_.front().meta.event_number, now_});
      taken_numbers_.insert(metas_.front().meta.event_number);
      metas_.pop_front();
    }
    for (int s = 0; s < kSources; s++) {
      if (!((dut_->result_valid >> s) & 1) || !((dut_->result_ready >> s) & 1)) continue;
      results_taken.push_back({results_[s].front().result, s, now_});
      results_[s].pop_front();
    }
    for (int k = 0; k < 5; k++) counters[k] = dut_->counters[4 - k];
  }

  void drive_fit() {
    dut_->fit_rst = fit_cycles_ < 6 || inside(fit_windows_, now_);
    dut_->timebase_fit = timebase(now_);

    bool meta = !metas_.empty() && metas_.front().at_ps <= now_;
    dut_->meta_valid = meta;
    if (meta) {
      const rich::EventMeta& m = metas_.front().meta;
      uint32_t w[3] = {};
      set_bits(w, 0, 1, m.truncated);
      set_bits(w, 1, 4, m.damage);
      set_bits(w, 5, 24, m.stamp);
      set_bits(w, 29, 16, m.time.time);
      set_bits(w, 45, 24, m.time.slot);
      set_bits(w, 69, 16, m.event_number);
      for (int i = 0; i < 3; i++) dut_->meta[i] = w[i];
    }

    // A result is offered once its metadata has been taken, and its source
    // holds it until it is taken.
    uint32_t valid = 0;
    for (int s = 0; s < kSources; s++) {
      if (results_[s].empty() || results_[s].front().at_ps > now_) continue;
      const rich::RingResult& r = results_[s].front().result;
      if (!taken_numbers_.count(r.event_number)) continue;
      valid |= 1u << s;
      uint32_t* w = dut_->results.data();
      int base = kResultBits * s;
      set_bits(w, base + 0, 1, r.fit_failed);
      set_bits(w, base + 1, 1, r.seed_overflow);
      set_bits(w, base + 2, 7, r.hits);
      set_bits(w, base + 9, 16, r.radius);
      set_bits(w, base + 25, 16, uint16_t(r.center_y));
      set_bits(w, base + 41, 16, uint16_t(r.center_x));
      set_bits(w, base + 57, 2, r.ring_count);
      set_bits(w, base + 59, 2, r.ring_index);
      set_bits(w, base + 61, 16, r.event_number);
      set_bits(w, base + 77, 1, r.provisional);
    }
    dut_->result_valid = valid;
  }

  void sample_sys() {
    bool in_reset = dut_->sys_rst;
    if (in_reset || first_sys_) {
      if (dut_->primitive_valid && sys_cycles_ > 4)
        checker_.fail("primitive_valid %s sys_rst at %.3f us", in_reset ? "during" : "in the first cycle after",
                      now_ * 1e-6);
      first_sys_ = in_reset;
      sys_cycles_++;
      if (in_reset) return;
    }
    sys_cycles_++;
    if (dut_->primitive_valid && dut_->primitive_ready) {
      const uint32_t* w = dut_->primitive_data.data();
      Prim p;
      p.stamp = uint32_t(bits(w, 0, 24));
      for (int k = 0; k < 3; k++) {
        p.rings[k][2] = uint16_t(bits(w, 24 + 48 * k, 16));
        p.rings[k][1] = uint16_t(bits(w, 40 + 48 * k, 16));
        p.rings[k][0] = uint16_t(bits(w, 56 + 48 * k, 16));
      }
      p.damage = uint8_t(bits(w, 168, 4));
      p.seed_skipped = bits(w, 172, 1);
      p.truncated = bits(w, 173, 1);
      p.ring_count = uint8_t(bits(w, 174, 2));
      p.time = uint16_t(bits(w, 176, 16));
      p.slot = uint32_t(bits(w, 192, 24));
      p.time_ps = now_;
      primitives.push_back(p);
    }
  }

  void drive_sys() {
    dut_->sys_rst = sys_cycles_ < 8 || inside(sys_windows_, now_);
    std::uniform_real_distribution<double> chance(0.0, 1.0);
    dut_->primitive_ready = chance(random_) < settings_.output_ready;
  }

  Settings settings_;
  tb::Checker& checker_;
  std::mt19937_64 random_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vbuilder_unit> dut_;
  tb::DriftingClock fit_clock_, sys_clock_;
  std::deque<Offer> metas_;
  std::deque<Offer> results_[kSources];
  std::set<uint16_t> taken_numbers_;
  std::vector<Window> fit_windows_, sys_windows_;
  uint64_t now_ = 0, fit_cycles_ = 0, sys_cycles_ = 0;
  bool first_fit_ = false, first_sys_ = false;
};

// Events of a generated run with their fit results, renumbered from `first`,
// with some turned into three-ring and ring count 0 events.
std::vector<rich::ModelEvent> generated_events(uint64_t seed, uint32_t count, uint16_t first, bool variety) {
  rich::GeneratorConfig generator;
  generator.seed = seed;
  generator.events = count + count / 8 + 4;
  rich::ModelOutput out = rich::expected_output(rich::make_scenario(generator));
  std::vector<rich::ModelEvent> events(out.events.begin(), out.events.begin() + std::min<size_t>(count, out.events.size()));
  std::mt19937_64 random(seed + 31);
  for (size_t i = 0; i < events.size(); i++) {
    auto& event = events[i];
    event.index = uint32_t(i);
    event.meta.event_number = uint16_t(first + i);
    event.meta.damage = random() % 5 == 0 ? uint8_t(random() & 0xF) : 0;
    event.meta.truncated = random() % 17 == 0;
    if (variety && i % 10 == 3) {
      event.results.clear();
      for (int k = 0; k < 3; k++) {
        rich::RingResult r;
        r.ring_index = uint8_t(k);
        r.ring_count = 3;
        r.center_x = int16_t(random());
        r.center_y = int16_t(random());
        r.radius = uint16_t(random());
        r.hits = uint8_t(random() % 64);
        event.results.push_back(r);
      }
    } else if (variety && i % 10 == 7) {
      event.results.clear();
      rich::RingResult r;
      r.ring_count = 0;
      r.hits = uint8_t(random() % 64);
      event.results.push_back(r);
    }
    for (auto& r : event.results) r.event_number = event.meta.event_number;
    event.fallback.event_number = event.meta.event_number;
  }
  return events;
}

rich::RingResult random_ring(std::mt19937_64& random) {
  rich::RingResult r;
  r.center_x = int16_t(random());
  r.center_y = int16_t(random());
  r.radius = uint16_t(random());
  r.hits = uint8_t(random() % 64);
  return r;
}

// a provisional result of the event's first fit
void give_fallback(rich::ModelEvent& event, std::mt19937_64& random) {
  event.has_fallback = true;
  event.fallback = random_ring(random);
  event.fallback.event_number = event.meta.event_number;
  event.fallback.ring_count = 1;
  event.fallback.provisional = true;
}

// seed results of `count` rings
void give_rings(rich::ModelEvent& event, int count, std::mt19937_64& random) {
  event.results.clear();
  for (int k = 0; k < count; k++) {
    rich::RingResult r = random_ring(random);
    r.event_number = event.meta.event_number;
    r.ring_index = uint8_t(k);
    r.ring_count = uint8_t(count);
    event.results.push_back(r);
  }
}

// when an event's provisional result is sent
enum class Provisional { kRandom, kFirst, kLast };

// Metadata every `spacing`, stamped `age` before it is sent, and every result
// from a random source after a random delay. A provisional result comes from
// an engine, at a random time, ahead of the seed results or after them.
void schedule(BuilderBench& bench, const std::vector<rich::ModelEvent>& events, uint64_t start_ps, uint64_t spacing_ps,
              uint64_t age_ps, uint64_t max_delay_ps, uint64_t seed, const std::set<uint32_t>& withheld = {},
              Provisional provisional = Provisional::kRandom) {
  std::mt19937_64 random(seed);
  for (size_t i = 0; i < events.size(); i++) {
    const auto& event = events[i];
    uint64_t t = start_ps + i * spacing_ps;
    rich::EventMeta meta = event.meta;
    meta.stamp = BuilderBench::timebase(t - age_ps);
    bench.send_meta(meta, t);
    if (withheld.count(uint32_t(i))) continue;
    uint64_t seed_from = provisional == Provisional::kFirst ? 2 * kUs : 300 * kNs;
    for (const auto& r : event.results) {
      int source = r.ring_count == 0 ? 8 + int(random() % 2) : int(random() % 8);
      bench.send_result(source, r, t + seed_from + random() % max_delay_ps);
    }
    if (!event.has_fallback) continue;
    uint64_t at = provisional == Provisional::kFirst  ? t + 300 * kNs + random() % kUs
                  : provisional == Provisional::kLast ? t + 300 * kNs + max_delay_ps + 1 * kUs + random() % kUs
                                                      : t + 300 * kNs + random() % max_delay_ps;
    bench.send_result(int(random() % 8), event.fallback, at);
  }
}

std::vector<Prim> expected_primitives(std::vector<rich::ModelEvent> events, const std::set<uint32_t>& missing,
                                      uint64_t start_ps, uint64_t spacing_ps, uint64_t age_ps,
                                      rich::GroupCounters& counters, const std::set<uint32_t>& deadline = {}) {
  rich::TimingInputs timing;
  timing.missing.assign(missing.begin(), missing.end());
  timing.seed_deadline.assign(deadline.begin(), deadline.end());
  std::vector<rich::Primitive> primitives = rich::build_primitives(events, timing, counters);
  std::vector<Prim> out;
  size_t p = 0;
  for (size_t i = 0; i < events.size(); i++) {
    if (events[i].missing) continue;
    const rich::Primitive& m = primitives[p++];
    Prim e;
    e.slot = m.time.slot;
    e.time = m.time.time;
    e.ring_count = m.ring_count;
    e.truncated = m.truncated;
    e.seed_skipped = m.seed_skipped;
    e.damage = m.damage;
    for (size_t k = 0; k < m.rings.size() && k < 3; k++) {
      e.rings[k][0] = uint16_t(m.rings[k].center_x);
      e.rings[k][1] = uint16_t(m.rings[k].center_y);
      e.rings[k][2] = m.rings[k].radius;
    }
    e.stamp = BuilderBench::timebase(start_ps + i * spacing_ps - age_ps);
    out.push_back(e);
  }
  return out;
}

void compare(const std::vector<Prim>& expected, const std::vector<Prim>& got, tb::Checker& checker,
             bool plant = false) {
  std::vector<Prim> want = expected;
  if (plant && want.size() > 4) want[4].rings[0][2] ^= 1;
  checker.check(got.size() == want.size(), "%zu primitives, model %zu", got.size(), want.size());
  for (size_t i = 0; i < std::min(got.size(), want.size()); i++) {
    if (got[i].same(want[i])) {
      checker.pass();
      continue;
    }
    checker.fail("primitive %zu differs", i);
    got[i].print("got  ");
    want[i].print("model");
    return;
  }
}

bool planted(const tb::Options& options) {
  for (const auto& arg : options.plusargs)
    if (arg == "+plant") return true;
  return false;
}

constexpr uint64_t kStart = 20 * kUs;
constexpr uint64_t kAge = 9 * kUs;

// Tests

tb::Register out_of_order("out_of_order", "short", [](const tb::Options& options, tb::Checker& checker) {
  Settings settings;
  settings.output_ready = 0.5;
  BuilderBench bench(settings, options.seed, checker);
  auto events = generated_events(options.seed, 300, 0xFF80, true);
  schedule(bench, events, kStart, 200 * kNs, kAge, 25 * kUs, options.seed);
  bench.run_until(kStart + 300 * 200 * kNs + 40 * kUs);
  rich::GroupCounters counters;
  compare(expected_primitives(events, {}, kStart, 200 * kNs, kAge, counters), bench.primitives, checker,
          planted(options));

  // completion order differs from release order
  std::map<uint16_t, uint64_t> done;
  for (const auto& taken : bench.results_taken) done[taken.result.event_number] = taken.time_ps;
  int inversions = 0;
  for (size_t i = 1; i < events.size(); i++)
    inversions += done[events[i].meta.event_number] < done[events[i - 1].meta.event_number];
  checker.check(inversions > 20, "only %d events completed before their predecessor", inversions);
  checker.check(bench.counters[0] == events.size() && bench.counters[1] == 0 && bench.counters[2] == 0 &&
                    bench.counters[3] == 0 && bench.counters[4] == 0,
                "counters primitives %u missing %u dropped_results %u overflows %u seed_deadline %u", bench.counters[0],
                bench.counters[1], bench.counters[2], bench.counters[3], bench.counters[4]);
  std::printf("  %zu primitives, %d completed before their predecessor\n", bench.primitives.size(), inversions);
  return true;
});

// The head never completes while 415 events arrive behind it at 5 M/s. It is
// skipped at the limit, its late result is dropped, and the rest follow.
tb::Register head_deadline("head_deadline", "short", [](const tb::Options& options, tb::Checker& checker) {
  Settings settings;
  BuilderBench bench(settings, options.seed, checker);
  auto events = generated_events(options.seed, 416, 0x0100, true);
  std::set<uint32_t> withheld = {0};
  schedule(bench, events, kStart, 200 * kNs, 0, 20 * kUs, options.seed, withheld);
  uint64_t limit_ps = uint64_t(settings.budget - settings.packing_delay) * kTickPs;
  for (const auto& r : events[0].results) bench.send_result(2, r, kStart + limit_ps + 10 * kUs);
  bench.run_until(kStart + limit_ps + 40 * kUs);
  rich::GroupCounters counters;
  compare(expected_primitives(events, withheld, kStart, 200 * kNs, 0, counters), bench.primitives, checker);
  checker.check(bench.counters[1] == 1, "missing %u, expected 1", bench.counters[1]);
  checker.check(bench.counters[2] == events[0].results.size(), "dropped_results %u, expected %zu", bench.counters[2],
                events[0].results.size());
  checker.check(bench.counters[3] == 0, "overflows %u with 416 events held", bench.counters[3]);
  if (!bench.primitives.empty()) {
    double wait = double(bench.primitives[0].time_ps - kStart) * 1e-6;
    std::printf("  first primitive %.2f us after the head arrived, limit %.2f us\n", wait, limit_ps * 1e-6);
    checker.check(bench.primitives[0].time_ps > kStart + limit_ps && bench.primitives[0].time_ps < kStart + limit_ps + 2 * kUs,
                  "head skipped %.2f us after its stamp, limit %.2f us", wait, limit_ps * 1e-6);
  }
  return true;
});

// The head holds its fallback ring and ring 1 of 2 at the limit and leaves as
// one ring from the first of its two fallback rings, flagged seed skipped. Event 5, with a fallback
// alone, follows at once, and event 9, with nothing, is skipped.
tb::Register fallback_deadline("fallback_deadline", "short", [](const tb::Options& options, tb::Checker& checker) {
  Settings settings;
  BuilderBench bench(settings, options.seed, checker);
  auto events = generated_events(options.seed, 416, 0x0200, true);
  std::mt19937_64 random(options.seed + 5);
  give_fallback(events[0], random);
  give_rings(events[0], 2, random);
  give_fallback(events[5], random);
  events[9].has_fallback = false;
  std::set<uint32_t> withheld = {0, 5, 9};
  schedule(bench, events, kStart, 200 * kNs, 0, 20 * kUs, options.seed, withheld);
  bench.send_result(3, events[0].fallback, kStart + 1 * kUs);
  rich::RingResult again = events[0].fallback;
  again.center_x ^= 0x40;
  bench.send_result(5, again, kStart + 2 * kUs);
  bench.send_result(4, events[0].results[1], kStart + 4 * kUs);
  bench.send_result(6, events[5].fallback, kStart + 5 * 200 * kNs + 2 * kUs);
  uint64_t limit_ps = uint64_t(settings.budget - settings.packing_delay) * kTickPs;
  bench.run_until(kStart + limit_ps + 40 * kUs);

  rich::GroupCounters counters;
  compare(expected_primitives(events, {9}, kStart, 200 * kNs, 0, counters, {0, 5}), bench.primitives, checker);
  checker.check(bench.counters[4] == 2 && counters.seed_deadline == 2, "seed_deadline %u, model %u, expected 2",
                bench.counters[4], counters.seed_deadline);
  checker.check(bench.counters[1] == 1, "missing %u, expected 1", bench.counters[1]);
  checker.check(bench.counters[2] == 1, "dropped_results %u, expected the one seed result held", bench.counters[2]);
  checker.check(bench.counters[0] == events.size() - 1, "primitives %u, expected %zu", bench.counters[0],
                events.size() - 1);
  if (checker.check(bench.primitives.size() > 5, "%zu primitives", bench.primitives.size())) {
    const Prim& head = bench.primitives[0];
    double wait = double(head.time_ps - kStart) * 1e-6;
    std::printf("  fallback of the head released %.2f us after it arrived, limit %.2f us\n", wait, limit_ps * 1e-6);
    checker.check(head.time_ps > kStart + limit_ps && head.time_ps < kStart + limit_ps + 2 * kUs,
                  "head released %.2f us after its stamp, limit %.2f us", wait, limit_ps * 1e-6);
    checker.check(head.ring_count == 1 && head.seed_skipped && bench.primitives[5].seed_skipped,
                  "fallback primitives not flagged as one ring with seed skipped");
  }
  return true;
});

// Every event holds a fallback ring before its seed results arrive, some a
// second one too. The seed results replace them, and none is counted.
tb::Register fallback_replaced("fallback_replaced", "short", [](const tb::Options& options, tb::Checker& checker) {
  Settings settings;
  settings.output_ready = 0.6;
  BuilderBench bench(settings, options.seed, checker);
  auto events = generated_events(options.seed, 300, 0xFFA0, true);
  std::mt19937_64 random(options.seed + 9);
  for (auto& event : events)
    if (!event.has_fallback) give_fallback(event, random);
  schedule(bench, events, kStart, 200 * kNs, kAge, 25 * kUs, options.seed, {}, Provisional::kFirst);
  for (size_t i = 0; i < events.size(); i += 7) {
    rich::RingResult again = events[i].fallback;
    again.radius ^= 0x55;
    bench.send_result(int(i % 8), again, kStart + i * 200 * kNs + 1500 * kNs);
  }
  bench.run_until(kStart + 300 * 200 * kNs + 45 * kUs);

  rich::GroupCounters counters;
  compare(expected_primitives(events, {}, kStart, 200 * kNs, kAge, counters), bench.primitives, checker);
  size_t provisional = 0;
  for (const auto& taken : bench.results_taken) provisional += taken.result.provisional;
  checker.check(provisional == events.size() + (events.size() + 6) / 7, "%zu provisional results taken",
                provisional);
  checker.check(bench.counters[0] == events.size() && bench.counters[1] == 0 && bench.counters[2] == 0 &&
                    bench.counters[4] == 0,
                "primitives %u missing %u dropped_results %u seed_deadline %u", bench.counters[0], bench.counters[1],
                bench.counters[2], bench.counters[4]);
  return true;
});

// Provisional results after their event is complete: the head waits 60 us
// for its results, so most events behind it are complete and held when their
// provisional result comes, and the rest are released by then.
tb::Register provisional_after_complete("provisional_after_complete", "short", [](const tb::Options& options,
                                                                                  tb::Checker& checker) {
  Settings settings;
  BuilderBench bench(settings, options.seed, checker);
  auto events = generated_events(options.seed, 300, 0x1234, true);
  std::mt19937_64 random(options.seed + 13);
  for (auto& event : events)
    if (!event.has_fallback) give_fallback(event, random);
  std::set<uint32_t> withheld = {0};
  schedule(bench, events, kStart, 200 * kNs, kAge, 20 * kUs, options.seed, withheld, Provisional::kLast);
  uint64_t head_done = kStart + 60 * kUs;
  for (const auto& r : events[0].results) bench.send_result(1, r, head_done);
  bench.send_result(2, events[0].fallback, head_done + 1 * kUs);
  bench.run_until(kStart + 300 * 200 * kNs + 60 * kUs);

  rich::GroupCounters counters;
  compare(expected_primitives(events, {}, kStart, 200 * kNs, kAge, counters), bench.primitives, checker);
  size_t held = 0, released = 0;
  for (const auto& taken : bench.results_taken)
    if (taken.result.provisional) (taken.time_ps < head_done ? held : released)++;
  std::printf("  %zu provisional results for complete events behind the head, %zu after it left\n", held, released);
  checker.check(held > 50 && released > 50, "%zu provisional results while the head waited, %zu after", held,
                released);
  checker.check(bench.counters[0] == events.size() && bench.counters[1] == 0 && bench.counters[2] == 0 &&
                    bench.counters[4] == 0,
                "primitives %u missing %u dropped_results %u seed_deadline %u", bench.counters[0], bench.counters[1],
                bench.counters[2], bench.counters[4]);
  return true;
});

// After a fallback release, the event's three ring results and a repeated
// provisional result arrive. The ring results are dropped and counted, the
// provisional result is ignored.
tb::Register late_after_fallback("late_after_fallback", "short", [](const tb::Options& options, tb::Checker& checker) {
  Settings settings;
  BuilderBench bench(settings, options.seed, checker);
  auto events = generated_events(options.seed, 420, 0x8000, true);
  std::mt19937_64 random(options.seed + 17);
  give_fallback(events[0], random);
  give_rings(events[0], 3, random);
  std::set<uint32_t> withheld = {0};
  schedule(bench, events, kStart, 200 * kNs, 0, 20 * kUs, options.seed, withheld);
  uint64_t limit_ps = uint64_t(settings.budget - settings.packing_delay) * kTickPs;
  bench.send_result(7, events[0].fallback, kStart + 700 * kNs);
  for (size_t k = 0; k < events[0].results.size(); k++)
    bench.send_result(int(k), events[0].results[k], kStart + limit_ps + 5 * kUs + k * 100 * kNs);
  bench.send_result(7, events[0].fallback, kStart + limit_ps + 6 * kUs);
  bench.run_until(kStart + limit_ps + 40 * kUs);

  rich::GroupCounters counters;
  compare(expected_primitives(events, {}, kStart, 200 * kNs, 0, counters, {0}), bench.primitives, checker);
  uint32_t late = 0;
  for (const auto& taken : bench.results_taken)
    late += taken.result.event_number == events[0].meta.event_number && taken.time_ps > kStart + limit_ps;
  checker.check(late == 4, "%u late results of the released event taken, expected 4", late);
  checker.check(bench.counters[2] == 3 && counters.dropped_results == 3, "dropped_results %u, model %u, expected 3",
                bench.counters[2], counters.dropped_results);
  checker.check(bench.counters[4] == 1 && bench.counters[1] == 0 && bench.counters[0] == events.size(),
                "seed_deadline %u missing %u primitives %u", bench.counters[4], bench.counters[1], bench.counters[0]);
  return true;
});

// 600 events behind a head that never completes, arriving at 10 M/s: from the
// 513th on the metadata waits for its entry, and nothing is overwritten.
tb::Register buffer_overflow("buffer_overflow", "short", [](const tb::Options& options, tb::Checker& checker) {
  Settings settings;
  BuilderBench bench(settings, options.seed, checker);
  auto events = generated_events(options.seed, 600, 0x7F00, true);
  std::set<uint32_t> withheld = {0};
  schedule(bench, events, kStart, 100 * kNs, 0, 20 * kUs, options.seed, withheld);
  uint64_t limit_ps = uint64_t(settings.budget - settings.packing_delay) * kTickPs;
  bench.run_until(kStart + limit_ps + 60 * kUs);
  rich::GroupCounters counters;
  compare(expected_primitives(events, withheld, kStart, 100 * kNs, 0, counters), bench.primitives, checker);
  // every word from the 513th on finds its entry held, and each counts once
  checker.check(bench.counters[1] == 1 && bench.counters[3] == events.size() - 512,
                "missing %u overflows %u, expected 1 and %zu", bench.counters[1], bench.counters[3],
                events.size() - 512);
  return true;
});

// fit_rst in mid-traffic, with metadata waiting when it ends
tb::Register fit_reset("fit_reset", "short", [](const tb::Options& options, tb::Checker& checker) {
  Settings settings;
  settings.output_ready = 0.7;
  BuilderBench bench(settings, options.seed, checker);
  auto events = generated_events(options.seed, 300, 0x0000, true);
  schedule(bench, events, kStart, 200 * kNs, kAge, 20 * kUs, options.seed);
  uint64_t from = kStart + 120 * 200 * kNs + 77 * kNs;
  uint64_t to = from + 2 * kUs;
  bench.fit_reset(from, to);
  bench.run_until(kStart + 300 * 200 * kNs + 40 * kUs);

  // the first metadata word after the reset starts the new head
  size_t first_after = events.size();
  for (const auto& [number, t] : bench.metas_taken)
    if (t > to) {
      first_after = size_t(uint16_t(number - events[0].meta.event_number));
      break;
    }
  checker.check(first_after < events.size(), "no metadata taken after the reset");
  rich::GroupCounters counters;
  auto expected = expected_primitives(events, {}, kStart, 200 * kNs, kAge, counters);
  std::vector<Prim> before, after;
  for (const auto& p : bench.primitives) (p.time_ps < from ? before : after).push_back(p);
  std::vector<Prim> head(expected.begin(), expected.begin() + std::min(before.size(), expected.size()));
  compare(head, before, checker);
  std::vector<Prim> tail(expected.begin() + std::min(first_after, expected.size()), expected.end());
  compare(tail, after, checker);

  // provisional results of flushed events are ignored without a count
  uint32_t late = 0;
  for (const auto& taken : bench.results_taken)
    if (taken.time_ps > to && !taken.result.provisional &&
        uint16_t(taken.result.event_number - events[0].meta.event_number) < first_after)
      late++;
  checker.check(bench.counters[2] == late, "dropped_results %u, %u results for events before the reset taken after it",
                bench.counters[2], late);
  checker.check(bench.counters[0] == tail.size() && bench.counters[1] == 0, "primitives %u missing %u after the reset",
                bench.counters[0], bench.counters[1]);
  std::printf("  %zu primitives before the reset, new head at event %zu, %zu after\n", before.size(), first_after,
              after.size());
  return true;
});

// sys_rst in mid-traffic loses what the primitive FIFO held and nothing else
tb::Register sys_reset("sys_reset", "short", [](const tb::Options& options, tb::Checker& checker) {
  Settings settings;
  settings.output_ready = 0.8;
  BuilderBench bench(settings, options.seed, checker);
  auto events = generated_events(options.seed, 300, 0x4000, true);
  schedule(bench, events, kStart, 200 * kNs, kAge, 20 * kUs, options.seed);
  uint64_t from = kStart + 150 * 200 * kNs + 33 * kNs;
  uint64_t to = from + 2 * kUs;
  bench.sys_reset(from, to);
  // the reader stops ahead of the reset, so the FIFO is full when it is flushed
  bench.run_until(from - 6 * kUs);
  bench.set_output_ready(0.0);
  bench.run_until(from);
  uint32_t held = bench.counters[0] - uint32_t(bench.primitives.size());
  bench.run_until(to);
  uint32_t written = bench.counters[0] - uint32_t(bench.primitives.size()) - held;
  std::printf("  FIFO held %u primitives at the reset, %u more written while it lasted\n", held, written);
  bench.set_output_ready(0.8);
  bench.run_until(kStart + 300 * 200 * kNs + 40 * kUs);

  rich::GroupCounters counters;
  auto expected = expected_primitives(events, {}, kStart, 200 * kNs, kAge, counters);
  std::vector<Prim> before, after;
  for (const auto& p : bench.primitives) (p.time_ps < from ? before : after).push_back(p);
  std::vector<Prim> head(expected.begin(), expected.begin() + std::min(before.size(), expected.size()));
  compare(head, before, checker);
  size_t resume = expected.size();
  if (!after.empty())
    for (size_t i = before.size(); i < expected.size(); i++)
      if (expected[i].same(after[0])) {
        resume = i;
        break;
      }
  size_t lost = resume - before.size();
  checker.check(resume < expected.size() && lost == held,
                "%zu primitives lost in the sys_clk reset, %u were written and not yet read", lost, held);
  checker.check(written == 0, "%u primitives written while sys_rst was asserted", written);
  std::vector<Prim> tail(expected.begin() + std::min(resume, expected.size()), expected.end());
  compare(tail, after, checker);
  checker.check(bench.counters[0] == events.size() && bench.counters[1] == 0, "primitives %u missing %u",
                bench.counters[0], bench.counters[1]);
  std::printf("  %zu primitives before the reset, %zu lost with the FIFO, %zu after\n", before.size(), lost,
              after.size());
  return true;
});

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  return tb::run_tests(argc, argv);
}

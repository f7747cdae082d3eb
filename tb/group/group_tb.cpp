// Grouper and dispatcher testbench: mapped hits in, engine records and metadata against the model's grouping
#include <algorithm>
#include <cinttypes>
#include <cstdio>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <vector>

#include "Vgroup_unit.h"
#include "clocks.h"
#include "harness.h"
#include "rich_model.h"
#include "verilated.h"

namespace {

constexpr uint64_t kNs = 1000;
constexpr uint64_t kUs = 1'000'000;
constexpr int kEngines = 8;
constexpr int kQueueWords = 512;

struct Item {
  bool pause = false;
  uint32_t cycles = 0;   // pause length in group_clk cycles
  rich::MergedHit hit;
};

struct Accepted {
  rich::MergedHit hit;
  uint64_t cycle = 0, time_ps = 0;
};

struct Record {
  int engine = 0;
  std::vector<uint64_t> words;
  uint64_t time_ps = 0;
  bool complete = false;
  uint16_t number() const { return uint16_t(words[0] & 0xFFFF); }
};

struct MetaRead {
  rich::EventMeta meta;
  uint64_t time_ps = 0;
};

struct Window {
  uint64_t from_ps, to_ps;
};

struct Settings {
  uint16_t window = 15;
  uint8_t min_hits = 4;
  double input_gap = 0.0;      // chance of hit_valid low in a cycle
  double engine_ready = 1.0;   // chance of ready high in a fit_clk cycle
  double meta_ready = 1.0;
};

uint64_t bits(const uint32_t* words, int low, int width) {
  uint64_t value = 0;
  for (int i = 0; i < width; i++) value |= uint64_t((words[(low + i) / 32] >> ((low + i) % 32)) & 1) << i;
  return value;
}

class GroupBench {
 public:
  GroupBench(const Settings& settings, uint64_t seed, tb::Checker& checker)
      : settings_(settings), checker_(checker), random_(seed * 104729 + 3),
        context_(std::make_unique<VerilatedContext>()) {
    context_->randSeed(int(seed & 0x7FFFFFFF));
    dut_ = std::make_unique<Vgroup_unit>(context_.get());
    std::uniform_real_distribution<double> phase(0.0, 10000.0);
    group_clock_ = tb::DriftingClock(100e6, 35.0, 5.0, 43.0, 1000.0 + phase(random_));
    fit_clock_ = tb::DriftingClock(75e6, -50.0, 8.0, 31.0, 1000.0 + phase(random_));
    dut_->group_clk = 0;
    dut_->fit_clk = 0;
    dut_->group_rst = 1;
    dut_->fit_rst = 1;
    set_config(settings.window, settings.min_hits);
    dut_->hit_valid = 0;
    dut_->hit_stall = 0;
    dut_->engine_ready = 0;
    dut_->meta_ready = 0;
    dut_->eval();
    for (auto& reading : reading_) reading = true;
  }

  ~GroupBench() { dut_->final(); }

  void set_config(uint16_t window, uint8_t min_hits) {
    // gearing 0 (found by the link) and an eye offset of 62 taps in the low nine bits
    dut_->cfg = (uint64_t(window) << 48) | (uint64_t(min_hits & 0x7F) << 41) | (uint64_t(200) << 25) | (uint64_t(100) << 9) | 62;
  }

  void feed(const std::vector<Item>& items) { input_.insert(input_.end(), items.begin(), items.end()); }
  void stamp(uint32_t slot, uint32_t value) { stamps_[slot] = value & 0xFFFFFF; }
  uint32_t stamp_of(uint32_t slot) const {
    auto it = stamps_.find(slot);
    return it == stamps_.end() ? 0 : it->second;
  }
  const std::map<uint32_t, uint32_t>& stamps() const { return stamps_; }

  void group_reset(uint64_t from_ps, uint64_t to_ps) { group_windows_.push_back({from_ps, to_ps}); }
  void fit_reset(uint64_t from_ps, uint64_t to_ps) { fit_windows_.push_back({from_ps, to_ps}); }
  void set_reading(int engine, bool on) { reading_[engine] = on; }
  void set_meta_reading(bool on) { meta_reading_ = on; }
  bool input_empty() const { return input_.empty(); }
  uint64_t now() const { return now_; }
  uint64_t group_cycles() const { return group_cycles_; }

  void run_until(uint64_t end_ps) {
    while (now_ < end_ps) step();
  }

  // Runs until the input is taken and the idle close has passed.
  void run_dry(uint64_t limit_ps) {
    while (!input_.empty() && now_ < limit_ps) step();
    run_until(std::min(limit_ps, now_ + 20 * kUs));
  }

  std::vector<Accepted> accepted;
  std::vector<Record> records;
  std::vector<MetaRead> metas;
  uint32_t counters[4] = {};   // events, noise_groups, truncated_events, dropped_hits
  uint64_t ready_low_cycles = 0;   // live cycles with hit_valid high and hit_ready low
  uint64_t offered_cycles = 0;
  int errors = 0;

 private:
  static bool inside(const std::vector<Window>& windows, uint64_t t) {
    for (const auto& window : windows)
      if (t >= window.from_ps && t < window.to_ps) return true;
    return false;
  }
  // Since when a reset has been asserted, 0 when it is not
  static uint64_t since(const std::vector<Window>& windows, uint64_t t) {
    for (const auto& window : windows)
      if (t >= window.from_ps && t < window.to_ps) return window.from_ps;
    return 0;
  }

  void error(const char* what, int engine = -1) {
    errors++;
    checker_.fail("%s%s at %.3f us", what, engine >= 0 ? (" (engine " + std::to_string(engine) + ")").c_str() : "",
                  now_ * 1e-6);
  }

  void step() {
    uint64_t t_group = group_clock_.next_edge(), t_fit = fit_clock_.next_edge();
    now_ = std::min(t_group, t_fit);
    context_->time(now_);
    bool group_edge = t_group == now_, fit_edge = t_fit == now_;
    bool group_rise = group_edge && !group_clock_.level();
    bool fit_rise = fit_edge && !fit_clock_.level();
    if (group_rise) sample_group();
    if (fit_rise) sample_fit();
    if (group_edge) dut_->group_clk = group_clock_.step();
    if (fit_edge) dut_->fit_clk = fit_clock_.step();
    dut_->eval();
    if (group_rise) drive_group();
    if (fit_rise) drive_fit();
    if (group_rise || fit_rise) dut_->eval();
  }

  void sample_group() {
    group_cycles_++;
    bool in_reset = dut_->group_rst;
    if (in_reset) {
      if (dut_->hit_ready) error("hit_ready high during group_rst");
      first_after_reset_ = true;
      return;
    }
    if (first_after_reset_) {
      first_after_reset_ = false;
      if (dut_->hit_ready) error("hit_ready high in the first cycle after group_rst");
    }
    if (dut_->hit_valid) {
      offered_cycles++;
      if (!dut_->hit_ready) ready_low_cycles++;
    }
    if (dut_->hit_valid && dut_->hit_ready) {
      accepted.push_back({input_.front().hit, group_cycles_, now_});
      input_.pop_front();
    }
    counters[0] = dut_->counters[3];
    counters[1] = dut_->counters[2];
    counters[2] = dut_->counters[1];
    counters[3] = dut_->counters[0];
  }

  void drive_group() {
    dut_->group_rst = group_cycles_ < 8 || inside(group_windows_, now_);
    if (pause_left_ > 0) pause_left_--;
    while (pause_left_ == 0 && !input_.empty() && input_.front().pause) {
      pause_left_ = input_.front().cycles;
      input_.pop_front();
    }
    std::uniform_real_distribution<double> chance(0.0, 1.0);
    bool offer = pause_left_ == 0 && !input_.empty() && chance(random_) >= settings_.input_gap;
    dut_->hit_valid = offer;
    if (!input_.empty() && !input_.front().pause) {
      const rich::MergedHit& h = input_.front().hit;
      dut_->hit = (uint64_t(h.link & 3) << 56) | (uint64_t(h.channel & 0x1FF) << 47) | (uint64_t(h.flags & 7) << 44) |
                  (uint64_t(h.time.slot & 0xFFFFFF) << 20) | (uint64_t(h.time.time) << 4) | (h.damage & 0xF);
      rich::Hit xy = rich::map_channel(rich::ModelConfig{}, h.global_channel());
      dut_->hit_x = uint16_t(xy.x);
      dut_->hit_y = uint16_t(xy.y);
      dut_->hit_stamp = stamp_of(h.time.slot);
    }
  }

  void sample_fit() {
    fit_cycles_++;
    uint64_t group_since = since(group_windows_, now_);
    uint64_t fit_since = since(fit_windows_, now_);
    bool quiet = (dut_->fit_rst && fit_cycles_ > 8) || (group_since && now_ > group_since + 100 * kNs);
    for (int e = 0; e < kEngines; e++) {
      bool valid = (dut_->engine_valid >> e) & 1;
      bool ready = (dut_->engine_ready >> e) & 1;
      if (valid && quiet) error(fit_since ? "engine_valid during fit_rst" : "engine_valid during group_rst", e);
      if (!(valid && ready)) continue;
      uint64_t word = bits(dut_->engine_data.data(), 36 * e, 36);
      take_word(e, word);
    }
    if (dut_->meta_valid && quiet) error("meta_valid during a reset");
    if (dut_->meta_valid && dut_->meta_ready) {
      const uint32_t* w = dut_->meta.data();
      rich::EventMeta meta;
      meta.event_number = uint16_t(bits(w, 69, 16));
      meta.time.slot = uint32_t(bits(w, 45, 24));
      meta.time.time = uint16_t(bits(w, 29, 16));
      meta.stamp = uint32_t(bits(w, 5, 24));
      meta.damage = uint8_t(bits(w, 1, 4));
      meta.truncated = bits(w, 0, 1);
      metas.push_back({meta, now_});
    }
  }

  void take_word(int engine, uint64_t word) {
    Record& open = open_[engine];
    int tag = int(word >> 34);
    if (tag == 2) {
      if (!open.words.empty()) {
        open.complete = false;
        records.push_back(open);
      }
      open = Record{};
      open.engine = engine;
      open.words.push_back(word);
      open.time_ps = now_;
      return;
    }
    if (tag == 3) {
      error("seed word in an engine input queue", engine);
      return;
    }
    if (open.words.empty()) {
      error("hit word without a header", engine);
      return;
    }
    open.words.push_back(word);
    if (tag == 1) {
      open.complete = true;
      records.push_back(open);
      open = Record{};
    }
  }

  void drive_fit() {
    dut_->fit_rst = fit_cycles_ < 6 || inside(fit_windows_, now_);
    std::uniform_real_distribution<double> chance(0.0, 1.0);
    uint32_t ready = 0;
    for (int e = 0; e < kEngines; e++)
      if (reading_[e] && chance(random_) < settings_.engine_ready) ready |= 1u << e;
    dut_->engine_ready = ready;
    dut_->meta_ready = meta_reading_ && chance(random_) < settings_.meta_ready;
  }

  Settings settings_;
  tb::Checker& checker_;
  std::mt19937_64 random_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vgroup_unit> dut_;
  tb::DriftingClock group_clock_, fit_clock_;
  std::deque<Item> input_;
  std::map<uint32_t, uint32_t> stamps_;
  std::vector<Window> group_windows_, fit_windows_;
  Record open_[kEngines];
  bool reading_[kEngines];
  bool meta_reading_ = true;
  uint64_t now_ = 0, group_cycles_ = 0, fit_cycles_ = 0;
  uint32_t pause_left_ = 0;
  bool first_after_reset_ = false;
};

// Model grouping of the hits, numbered from zero
std::vector<rich::ModelEvent> model_events(const std::vector<rich::MergedHit>& hits, const GroupBench& bench,
                                           const Settings& settings, rich::GroupCounters& counters) {
  rich::MergeOutput merge;
  merge.hits = hits;
  rich::TimingInputs timing;
  for (const auto& [slot, value] : bench.stamps()) timing.stamps.push_back({slot, value});
  rich::ModelConfig config;
  config.window = settings.window;
  config.min_hits = settings.min_hits;
  return rich::group_hits(merge, config, timing, counters);
}

std::vector<rich::MergedHit> hits_of(const std::vector<Accepted>& accepted, uint64_t from_ps = 0,
                                     uint64_t to_ps = UINT64_MAX) {
  std::vector<rich::MergedHit> hits;
  for (const auto& a : accepted)
    if (a.time_ps >= from_ps && a.time_ps < to_ps) hits.push_back(a.hit);
  return hits;
}

bool planted(const tb::Options& options) {
  for (const auto& arg : options.plusargs)
    if (arg == "+plant") return true;
  return false;
}

// The records and metadata read in [from_ps, to_ps) against the model's events.
// A complete segment must deliver every event, a partial one (cut by a reset)
// only whole, correct records.
void compare(const std::vector<rich::ModelEvent>& events, const GroupBench& bench, uint64_t from_ps, uint64_t to_ps,
             bool complete, tb::Checker& checker, bool plant = false) {
  std::map<uint16_t, const rich::ModelEvent*> by_number;
  for (const auto& event : events) by_number[event.meta.event_number] = &event;

  std::set<uint16_t> seen;
  int last_number[kEngines];
  for (int& n : last_number) n = -1;
  int compared = 0;
  for (const auto& record : bench.records) {
    if (record.time_ps < from_ps || record.time_ps >= to_ps) continue;
    if (!record.complete) {
      checker.check(!complete, "engine %d: record of event %u cut short outside a reset", record.engine,
                    record.number());
      continue;
    }
    uint16_t number = record.number();
    auto it = by_number.find(number);
    if (!checker.check(it != by_number.end(), "engine %d: record of event %u, which the model does not have",
                       record.engine, number))
      continue;
    checker.check(seen.insert(number).second, "event %u read twice", number);
    if (last_number[record.engine] >= 0)
      checker.check(uint16_t(number - last_number[record.engine]) < 0x8000 && number != last_number[record.engine],
                    "engine %d: event %u after event %d", record.engine, number, last_number[record.engine]);
    last_number[record.engine] = number;

    const rich::EngineRecord& expected = it->second->record;
    std::vector<uint64_t> words = {rich::engine_header_word(expected)};
    for (size_t h = 0; h < expected.hits.size(); h++)
      words.push_back(rich::engine_hit_word(expected.hits[h], h + 1 == expected.hits.size()));
    if (plant && compared == 3 && words.size() > 2) words[2] ^= 1;
    compared++;
    checker.check(record.words.size() == words.size(), "event %u: %zu words read, model record has %zu", number,
                  record.words.size(), words.size());
    for (size_t w = 0; w < std::min(words.size(), record.words.size()); w++)
      if (record.words[w] != words[w]) {
        checker.fail("event %u (engine %d) word %zu differs: got %09" PRIx64 ", model %09" PRIx64, number,
                     record.engine, w, record.words[w], words[w]);
        break;
      }
  }
  if (complete)
    for (const auto& event : events)
      checker.check(seen.count(event.meta.event_number) == 1, "event %u never reached an engine",
                    event.meta.event_number);

  // metadata in event number order
  size_t next = 0;
  std::vector<const MetaRead*> reads;
  for (const auto& m : bench.metas)
    if (m.time_ps >= from_ps && m.time_ps < to_ps) reads.push_back(&m);
  for (const MetaRead* m : reads) {
    while (!complete && next < events.size() && events[next].meta.event_number != m->meta.event_number) next++;
    if (!checker.check(next < events.size(), "metadata of event %u beyond the model's events", m->meta.event_number))
      break;
    const rich::EventMeta& e = events[next].meta;
    const rich::EventMeta& g = m->meta;
    checker.check(g.event_number == e.event_number && g.time.slot == e.time.slot && g.time.time == e.time.time &&
                      g.stamp == e.stamp && g.damage == e.damage && g.truncated == e.truncated,
                  "metadata %zu: event %u slot %06x time %u stamp %06x damage %x truncated %d, model event %u slot "
                  "%06x time %u stamp %06x damage %x truncated %d",
                  next, g.event_number, g.time.slot, g.time.time, g.stamp, g.damage, g.truncated, e.event_number,
                  e.time.slot, e.time.time, e.stamp, e.damage, e.truncated);
    next++;
  }
  if (complete) checker.check(reads.size() == events.size(), "%zu metadata words, model has %zu events", reads.size(),
                              events.size());
}

void compare_counters(const GroupBench& bench, const rich::GroupCounters& model, tb::Checker& checker) {
  checker.check(bench.counters[0] == model.events, "counter events %u, model %u", bench.counters[0], model.events);
  checker.check(bench.counters[1] == model.noise_groups, "counter noise_groups %u, model %u", bench.counters[1],
                model.noise_groups);
  checker.check(bench.counters[2] == model.truncated_events, "counter truncated_events %u, model %u", bench.counters[2],
                model.truncated_events);
  checker.check(bench.counters[3] == model.truncated_hits, "counter dropped_hits %u, model %u", bench.counters[3],
                model.truncated_hits);
}

rich::MergedHit hit_at(uint32_t slot, uint16_t time, uint16_t global_channel, uint8_t damage = 0) {
  rich::MergedHit hit;
  hit.link = uint8_t(global_channel >> 9);
  hit.channel = global_channel & 0x1FF;
  hit.time.slot = slot & 0xFFFFFF;
  hit.time.time = time;
  hit.damage = damage;
  return hit;
}

Item as_item(const rich::MergedHit& hit) {
  Item item;
  item.hit = hit;
  return item;
}

Item pause(uint32_t cycles) {
  Item item;
  item.pause = true;
  item.cycles = cycles;
  return item;
}

// Merged hits of a generated run, with random damage masks on some slots
std::vector<rich::MergedHit> generated_hits(uint64_t seed, uint32_t events, GroupBench& bench, uint32_t start_slot,
                                            uint32_t full_rate_slots = 0) {
  rich::GeneratorConfig generator;
  generator.seed = seed;
  generator.events = events;
  generator.start_slot = start_slot;
  if (full_rate_slots > 0) {
    generator.burst_first_slot = 0;
    generator.burst_slots = full_rate_slots;
  }
  rich::Scenario scenario = rich::make_scenario(generator);
  rich::ModelOutput out = rich::expected_output(scenario);
  std::mt19937_64 random(seed + 99);
  std::map<uint32_t, uint8_t> damage;
  for (const auto& slot : out.merge.slots) {
    damage[slot.slot] = random() % 4 == 0 ? uint8_t(random() & 0xF) : 0;
    bench.stamp(slot.slot, uint32_t(random()));
  }
  std::vector<rich::MergedHit> hits = out.merge.hits;
  for (auto& hit : hits) hit.damage = damage[hit.time.slot];
  return hits;
}

std::vector<Item> items_of(const std::vector<rich::MergedHit>& hits) {
  std::vector<Item> items;
  for (const auto& hit : hits) items.push_back(as_item(hit));
  return items;
}

// Events of `count` hits spread over the window, each opening one tick past
// the window of the last. `tick` counts from the start of `slot` and moves on.
std::vector<rich::MergedHit> packed_events(uint32_t slot, uint64_t& tick, int events, int count, uint16_t window,
                                           uint64_t seed) {
  std::mt19937_64 random(seed);
  std::vector<rich::MergedHit> hits;
  for (int e = 0; e < events; e++) {
    uint64_t open = tick;
    for (int h = 0; h < count; h++) {
      uint64_t t = open + uint64_t(h) * window / uint64_t(std::max(1, count - 1));
      hits.push_back(hit_at(slot + uint32_t(t / 64000), uint16_t(t % 64000), uint16_t(random() % 2048)));
    }
    tick = open + window + 1;
  }
  return hits;
}

// Tests

tb::Register traffic("traffic", "short", [](const tb::Options& options, tb::Checker& checker) {
  Settings settings;
  settings.input_gap = 0.2;
  settings.engine_ready = 0.6;
  settings.meta_ready = 0.8;
  GroupBench bench(settings, options.seed, checker);
  std::vector<rich::MergedHit> hits = generated_hits(options.seed, 300, bench, 0xFFFFFA);
  bench.feed(items_of(hits));
  bench.run_dry(2000 * kUs);
  checker.check(bench.input_empty(), "input not taken");
  rich::GroupCounters counters;
  auto events = model_events(hits_of(bench.accepted), bench, settings, counters);
  compare(events, bench, 0, UINT64_MAX, true, checker, planted(options));
  compare_counters(bench, counters, checker);
  std::printf("  %zu hits, %zu events, %zu records\n", bench.accepted.size(), events.size(), bench.records.size());
  return true;
});

// Every group cut by the window, the slot boundary, the cap or the minimum,
// with a second configuration
tb::Register window_rules("window_rules", "short", [](const tb::Options& options, tb::Checker& checker) {
  for (int pass = 0; pass < 2; pass++) {
    Settings settings;
    if (pass == 1) settings.window = 40, settings.min_hits = 6;
    settings.engine_ready = 0.5;
    GroupBench bench(settings, options.seed, checker);
    const uint16_t w = settings.window;
    uint32_t slot = 0x7FFFFE;
    std::vector<rich::MergedHit> hits;
    std::mt19937_64 random(options.seed + uint64_t(pass));
    auto channel = [&] { return uint16_t(random() % 2048); };

    // edge of the window: w ticks after the opening hit is in, w + 1 opens the next
    for (int h = 0; h < 5; h++) hits.push_back(hit_at(slot, uint16_t(100 + h), channel()));
    hits.push_back(hit_at(slot, uint16_t(100 + w), channel()));
    for (int h = 0; h < 5; h++) hits.push_back(hit_at(slot, uint16_t(101 + w), channel()));

    // groups below the minimum, one to min - 1 hits
    for (int n = 1; n < settings.min_hits; n++)
      for (int h = 0; h < n; h++) hits.push_back(hit_at(slot, uint16_t(1000 + 200 * n + h), channel()));

    // across the slot boundary, some of it damaged
    for (int h = 0; h < 4; h++) hits.push_back(hit_at(slot, uint16_t(64000 - 4 + h), channel(), 0));
    for (int h = 0; h < 4; h++) hits.push_back(hit_at(slot + 1, uint16_t(h), channel(), 0x2));

    // 64-hit cap: 70 hits in one window
    for (int h = 0; h < 70; h++) hits.push_back(hit_at(slot + 1, uint16_t(5000 + h * w / 70), channel(), 0x1));
    // exactly 64, not truncated
    for (int h = 0; h < 64; h++) hits.push_back(hit_at(slot + 1, uint16_t(9000 + h * w / 64), channel()));
    // a lone hit after a quiet period closes on the pause rule
    hits.push_back(hit_at(slot + 1, 20000, channel()));

    std::vector<Item> items = items_of(hits);
    bench.stamp(slot, 0xABCDEF);
    bench.stamp(slot + 1, 0x123456);
    items.insert(items.end() - 1, pause(1100));
    uint64_t tick = 100;
    for (auto& h : packed_events(slot + 2, tick, 3, 5, w, options.seed)) items.push_back(as_item(h));
    bench.feed(items);
    bench.run_dry(500 * kUs);
    rich::GroupCounters counters;
    auto events = model_events(hits_of(bench.accepted), bench, settings, counters);
    compare(events, bench, 0, UINT64_MAX, true, checker);
    compare_counters(bench, counters, checker);
    checker.check(counters.truncated_events == 1 && counters.noise_groups >= uint32_t(settings.min_hits - 1),
                  "the stimulus did not reach the cap and the minimum (model %u truncated, %u noise)",
                  counters.truncated_events, counters.noise_groups);
    std::printf("  window %u, minimum %u: %zu events, %u noise groups\n", w, settings.min_hits, events.size(),
                counters.noise_groups);
  }
  return true;
});

// Hits dropped beyond the 64th come from a damaged slot. The grouper's own
// document puts their damage into the event, and so does this test.
tb::Register truncated_damage("truncated_damage", "short", [](const tb::Options& options, tb::Checker& checker) {
  Settings settings;
  GroupBench bench(settings, options.seed, checker);
  std::vector<rich::MergedHit> hits;
  for (int h = 0; h < 64; h++) hits.push_back(hit_at(0x100, uint16_t(63990 + h / 8), uint16_t(h)));
  for (int h = 0; h < 6; h++) hits.push_back(hit_at(0x101, uint16_t(h / 2), uint16_t(100 + h), 0x4));
  for (int h = 0; h < 5; h++) hits.push_back(hit_at(0x101, uint16_t(500 + h), uint16_t(200 + h)));
  bench.feed(items_of(hits));
  bench.run_dry(200 * kUs);
  checker.check(bench.metas.size() == 2, "%zu metadata words, expected 2", bench.metas.size());
  if (!bench.metas.empty()) {
    const auto& meta = bench.metas[0].meta;
    // the damage mask covers the kept hits only, and truncation is flagged instead
    checker.check(meta.truncated && meta.damage == 0x0, "truncated event has damage %x truncated %d, expected 0 and 1",
                  meta.damage, meta.truncated);
  }
  rich::GroupCounters counters;
  auto events = model_events(hits_of(bench.accepted), bench, settings, counters);
  checker.check(!events.empty() && events[0].meta.damage == 0x0 && events[0].meta.truncated,
                "model gives the truncated event damage %x", events.empty() ? 0 : events[0].meta.damage);
  return true;
});

// One hit every cycle, engines always reading: no cycle may be lost.
tb::Register back_to_back("back_to_back", "short", [](const tb::Options& options, tb::Checker& checker) {
  Settings settings;
  GroupBench bench(settings, options.seed, checker);
  std::vector<rich::MergedHit> ordered;
  uint64_t tick = 63000;
  for (int count : {4, 5, 1, 12, 64, 2, 30, 7})
    for (auto& h : packed_events(0x300, tick, 40, count, settings.window, options.seed + uint64_t(count)))
      ordered.push_back(h);
  // The free-space ranking fills for a few cycles after reset, and the input
  // waits meanwhile, so the stream starts once the unit has settled.
  std::vector<Item> items = {pause(40)};
  for (const auto& h : ordered) items.push_back(as_item(h));
  bench.feed(items);
  bench.run_dry(500 * kUs);
  checker.check(bench.ready_low_cycles == 0, "hit_ready low in %" PRIu64 " of %" PRIu64 " cycles with a hit offered",
                bench.ready_low_cycles, bench.offered_cycles);
  if (bench.accepted.size() > 1) {
    uint64_t span = bench.accepted.back().cycle - bench.accepted.front().cycle + 1;
    checker.check(span == bench.accepted.size(), "%zu hits took %" PRIu64 " cycles", bench.accepted.size(), span);
  }
  rich::GroupCounters counters;
  auto events = model_events(hits_of(bench.accepted), bench, settings, counters);
  compare(events, bench, 0, UINT64_MAX, true, checker);
  compare_counters(bench, counters, checker);

  // an event never opens in the queue whose header is still to be written
  std::map<uint16_t, int> engine_of;
  for (const auto& record : bench.records) engine_of[record.number()] = record.engine;
  for (size_t i = 1; i < events.size(); i++) {
    uint16_t a = events[i - 1].meta.event_number, b = events[i].meta.event_number;
    bool adjacent = events[i].first_hit == events[i - 1].first_hit + events[i - 1].record.hits.size();
    if (adjacent && engine_of.count(a) && engine_of.count(b))
      checker.check(engine_of[a] != engine_of[b], "events %u and %u, closing and opening together, both on engine %d",
                    a, b, engine_of[a]);
  }
  std::printf("  %zu hits in %zu events at one hit per cycle\n", bench.accepted.size(), events.size());
  return true;
});

// Engines not reading, events far apart: each goes to the queue with the most
// free words, the lower number on a tie, never the one of the event closing.
tb::Register engine_choice("engine_choice", "short", [](const tb::Options& options, tb::Checker& checker) {
  Settings settings;
  GroupBench bench(settings, options.seed, checker);
  for (int e = 0; e < kEngines; e++) bench.set_reading(e, false);
  std::mt19937_64 random(options.seed + 5);
  std::vector<Item> items;
  uint32_t slot = 0x400;
  for (int e = 0; e < 48; e++) {
    int count = 4 + int(random() % 61);
    for (int h = 0; h < count; h++) items.push_back(as_item(hit_at(slot, uint16_t(100 + e * 1000 + h * 15 / count),
                                                                   uint16_t(random() % 2048))));
    items.push_back(pause(40));
  }
  items.push_back(as_item(hit_at(slot, 60000, 7)));
  bench.feed(items);
  bench.run_dry(400 * kUs);
  for (int e = 0; e < kEngines; e++) bench.set_reading(e, true);
  bench.run_until(bench.now() + 20 * kUs);

  rich::GroupCounters counters;
  auto events = model_events(hits_of(bench.accepted), bench, settings, counters);
  compare(events, bench, 0, UINT64_MAX, true, checker);
  std::map<uint16_t, int> engine_of;
  for (const auto& record : bench.records) engine_of[record.number()] = record.engine;
  int used[kEngines] = {};
  int previous = -1;
  for (const auto& event : events) {
    int pick = -1;
    for (int e = 0; e < kEngines; e++)
      if (e != previous && (pick < 0 || used[e] < used[pick])) pick = e;
    uint16_t number = event.meta.event_number;
    if (engine_of.count(number))
      checker.check(engine_of[number] == pick, "event %u went to engine %d, the rule gives %d", number,
                    engine_of[number], pick);
    used[pick] += int(event.record.hits.size()) + 1;
    previous = pick;
  }
  return true;
});

// Engines and the builder stop reading, so the queues and the metadata FIFO
// fill and the input waits. Nothing may be lost or overwritten.
tb::Register queue_full("queue_full", "short", [](const tb::Options& options, tb::Checker& checker) {
  Settings settings;
  settings.engine_ready = 0.7;
  GroupBench bench(settings, options.seed, checker);
  for (int e = 0; e < kEngines; e++) bench.set_reading(e, false);
  bench.set_meta_reading(false);
  std::vector<rich::MergedHit> hits = generated_hits(options.seed, 400, bench, 0x10, 6);
  bench.feed(items_of(hits));
  bench.run_until(60 * kUs);
  bench.set_meta_reading(true);
  bench.run_until(80 * kUs);
  for (int e = 0; e < kEngines; e++) bench.set_reading(e, true);
  bench.run_dry(2000 * kUs);
  checker.check(bench.input_empty(), "input not taken");
  checker.check(bench.ready_low_cycles > 1000, "hit_ready fell in only %" PRIu64 " cycles", bench.ready_low_cycles);
  rich::GroupCounters counters;
  auto events = model_events(hits_of(bench.accepted), bench, settings, counters);
  compare(events, bench, 0, UINT64_MAX, true, checker);
  compare_counters(bench, counters, checker);
  std::printf("  %zu hits, %zu events, hit_ready low for %" PRIu64 " cycles\n", bench.accepted.size(), events.size(),
              bench.ready_low_cycles);
  return true;
});

// A reset in the middle of an open event while the input waits, with the rest
// of the event offered from the first cycle after the reset.
struct ResetStimulus {
  std::vector<Item> before, after;
  size_t open_hits = 0;
};

ResetStimulus reset_stimulus(uint64_t seed, GroupBench& bench) {
  ResetStimulus s;
  std::vector<rich::MergedHit> hits = generated_hits(seed, 120, bench, 0x20);
  // cut the stream in the middle of an event of at least 20 hits, past the first third
  rich::GroupCounters counters;
  Settings settings;
  auto events = model_events(hits, bench, settings, counters);
  size_t cut = hits.size() / 2;
  for (const auto& event : events)
    if (event.first_hit > hits.size() / 3 && event.record.hits.size() >= 20 && !event.meta.truncated) {
      cut = event.first_hit + event.record.hits.size() / 2;
      s.open_hits = event.record.hits.size();
      break;
    }
  for (size_t i = 0; i < hits.size(); i++) (i < cut ? s.before : s.after).push_back(as_item(hits[i]));
  return s;
}

tb::Register group_reset("group_reset", "short", [](const tb::Options& options, tb::Checker& checker) {
  Settings settings;
  settings.engine_ready = 0.3;
  settings.input_gap = 0.1;
  GroupBench bench(settings, options.seed, checker);
  ResetStimulus s = reset_stimulus(options.seed, bench);
  std::vector<Item> items = s.before;
  items.push_back(pause(300));
  items.insert(items.end(), s.after.begin(), s.after.end());
  bench.feed(items);
  // the reset falls in the pause, and its end meets the rest of the event
  while (bench.accepted.size() < s.before.size()) bench.run_until(bench.now() + 100 * kNs);
  uint64_t from = bench.now() + 200 * kNs;
  uint64_t to = from + 1 * kUs;
  bench.group_reset(from, to);
  bench.run_dry(3000 * kUs);

  auto before = hits_of(bench.accepted, 0, from);
  auto after = hits_of(bench.accepted, to, UINT64_MAX);
  checker.check(before.size() + after.size() == bench.accepted.size(), "hits accepted during group_rst");
  rich::GroupCounters counters_before, counters_after;
  auto events_before = model_events(before, bench, settings, counters_before);
  auto events_after = model_events(after, bench, settings, counters_after);
  compare(events_before, bench, 0, from + 200 * kNs, false, checker);
  compare(events_after, bench, from + 200 * kNs, UINT64_MAX, true, checker);
  compare_counters(bench, counters_after, checker);
  std::printf("  %zu events before the reset, %zu after, numbered from %u\n", events_before.size(),
              events_after.size(), events_after.empty() ? 0 : events_after[0].meta.event_number);
  return true;
});

tb::Register fit_reset("fit_reset", "short", [](const tb::Options& options, tb::Checker& checker) {
  Settings settings;
  settings.engine_ready = 0.3;
  settings.input_gap = 0.1;
  GroupBench bench(settings, options.seed, checker);
  ResetStimulus s = reset_stimulus(options.seed, bench);
  std::vector<Item> items = s.before;
  items.push_back(pause(300));
  items.insert(items.end(), s.after.begin(), s.after.end());
  bench.feed(items);
  while (bench.accepted.size() < s.before.size()) bench.run_until(bench.now() + 100 * kNs);
  uint64_t from = bench.now() + 200 * kNs;
  uint64_t to = from + 1 * kUs;
  bench.fit_reset(from, to);
  bench.run_dry(3000 * kUs);

  // The event open at the reset is dropped whole and takes no number.
  rich::GroupCounters counters;
  auto all = model_events(hits_of(bench.accepted), bench, settings, counters);
  std::vector<rich::ModelEvent> before, after;
  bool dropped = false;
  for (auto event : all) {
    size_t first = event.first_hit, last = first + event.record.hits.size();
    bool open = first < s.before.size() && last > s.before.size();
    if (open) {
      dropped = true;
      continue;
    }
    if (dropped) {
      event.meta.event_number = uint16_t(event.meta.event_number - 1);
      event.record.event_number = event.meta.event_number;
      after.push_back(event);
    } else {
      before.push_back(event);
    }
  }
  checker.check(dropped, "the stimulus left no event open at the reset");
  compare(before, bench, 0, to + 200 * kNs, false, checker);
  compare(after, bench, to + 200 * kNs, UINT64_MAX, true, checker);
  std::printf("  %zu events before the reset, the open one of %zu hits dropped, %zu after\n", before.size(),
              s.open_hits, after.size());
  return true;
});

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  return tb::run_tests(argc, argv);
}

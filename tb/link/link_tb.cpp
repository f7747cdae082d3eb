// Link receiver testbench: pin stimulus from the link encoder, queue strobes against the model's receiver
#include <algorithm>
#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vlink_unit.h"
#include "Vlink_unit___024root.h"
#include "clocks.h"
#include "harness.h"
#include "link_driver.h"
#include "rich_model.h"
#include "verilated.h"

namespace {

// input cells of this build, as the cell models were built
#ifdef IDDRX2F_Q3_OLDEST
constexpr bool kQ3Oldest = true;
#else
constexpr bool kQ3Oldest = false;
#endif
#ifdef DELAYF_TAP_PS
constexpr double kTapPs = DELAYF_TAP_PS;
#else
constexpr double kTapPs = 25.0;
#endif

constexpr uint64_t kNs = 1000;
constexpr uint64_t kUs = 1'000'000;
constexpr double kBitPs = 3125.0;

// Idle ahead of the stream, for the eye search. With the gearbox bits the
// other way round a whole scan fails before the order is flipped.
constexpr uint64_t kLeadPs = kQ3Oldest ? 400 * kUs : 110 * kUs;

// link settings at their register defaults
constexpr int kGearingAuto = 0, kGearingQ0Oldest = 1, kGearingQ3Oldest = 2;
constexpr int kEyeOffset = 62;

enum CounterField {
  kGoodBursts, kBadCrc, kOrderDrops, kOverflowBursts, kQueueFullDrops,
  kFramingErrors, kLinkDownEvents, kRealignments, kSlotRestarts, kCounterFields
};
const char* const kCounterNames[kCounterFields] = {
  "good_bursts", "bad_crc", "order_drops", "overflow_bursts", "queue_full_drops",
  "framing_errors", "link_down_events", "realignments", "slot_restarts"};

struct Outputs {
  bool link_clk = false, link_rst = false;
  bool start = false, push = false, end = false, keep = false, cancel = false, full = false;
  uint32_t word = 0;
  uint64_t header = 0;
  bool group_clk = false, link_up = false, sob_valid = false;
  uint32_t sob_slot = 0;
  uint32_t counters[kCounterFields] = {};
};

struct Commit {
  uint64_t header = 0;
  std::vector<uint32_t> hits;
  std::vector<uint64_t> push_cycles;
  uint64_t start_cycle = 0, cycle = 0, time_ps = 0;
  uint32_t slot() const { return uint32_t(header & 0xFFFFFF); }
  uint32_t count() const { return uint32_t((header >> 24) & 0xFF); }
  bool damage() const { return (header >> 34) & 1; }
};

struct SobPulse {
  uint32_t slot;
  uint64_t time_ps;
};

struct Window {
  uint64_t from_ps, to_ps;
};

struct Setup {
  double link_ppm = 80.0;
  double wander_ppm = 15.0;
  double wander_period_us = 37.0;
  double group_ppm = -30.0;
  double skew_ps[4] = {0, 0, 0, 0};
  uint64_t lead_ps = kLeadPs;
};

// Pins, clocks and the queue side of one link_unit
class LinkBench {
 public:
  LinkBench(const Setup& setup, uint64_t seed, tb::Checker& checker)
      : checker_(checker), context_(std::make_unique<VerilatedContext>()) {
    context_->randSeed(int(seed & 0x7FFFFFFF));
    context_->timeprecision(-12);
    dut_ = std::make_unique<Vlink_unit>(context_.get());
    driver_ = std::make_unique<tb::LinkDriver>(setup.link_ppm, setup.wander_ppm, setup.wander_period_us,
                                               setup.skew_ps, 0.0);
    group_clock_ = tb::DriftingClock(100e6, setup.group_ppm, 3.0, 61.0, 1700.0);
    dut_->clk_pin = 0;
    dut_->data_pins = 0;
    dut_->q_full = 0;
    dut_->group_clk = 0;
    dut_->group_rst = 1;
    dut_->cfg_rst = 1;
    dut_->clock_loss_limit = 100;
    dut_->gearing = kGearingAuto;
    dut_->eye_offset = kEyeOffset;
    dut_->eval();
    previous_ = read();
    lead_ps_ = setup.lead_ps;
  }

  ~LinkBench() { dut_->final(); }

  Vlink_unit& dut() { return *dut_; }
  uint64_t now() const { return now_; }

  // Idle for the lead, then the stream words with the stream's clock gaps as pauses.
  void load(const rich::LinkStream& stream, const std::vector<uint32_t>& words) {
    base_ = lead_ps_ / rich::kWordPs;
    for (uint64_t k = 0; k < base_; k++) driver_->send(tb::kLinkIdleWord);
    if (!stream.words.empty() && stream.words.front().start_ps > 0)
      driver_->pause_before(base_, stream.words.front().start_ps);
    for (size_t k = 1; k < stream.words.size(); k++) {
      uint64_t expected = stream.words[k - 1].start_ps + rich::kWordPs;
      if (stream.words[k].start_ps > expected) driver_->pause_before(base_ + k, stream.words[k].start_ps - expected);
    }
    driver_->send(words);
    word_time_.assign(words.size(), 0);
    driver_->on_word = [this](uint64_t time_ps, uint32_t, uint64_t index) {
      if (index >= base_ && index - base_ < word_time_.size()) word_time_[index - base_] = time_ps;
    };
  }

  uint64_t word_time(size_t index) const { return index < word_time_.size() ? word_time_[index] : 0; }

  void force_full(uint64_t from_ps, uint64_t to_ps) { full_windows_.push_back({from_ps, to_ps}); }
  void cfg_reset(uint64_t from_ps, uint64_t to_ps) { cfg_windows_.push_back({from_ps, to_ps}); }
  void group_reset(uint64_t from_ps, uint64_t to_ps) { group_windows_.push_back({from_ps, to_ps}); }

  // The link settings in group_clk from at_ps on
  void set_link(uint64_t at_ps, int gearing, int offset) { setting_changes_.push_back({at_ps, gearing, offset}); }

  // A link reset that ends within 1 us of cfg_rst was a configuration reset,
  // after which the eye is searched again and nothing is on trial. A change
  // of the link settings has the same effect.
  bool config_reset_before(uint64_t end_ps) const {
    if (end_ps < kPowerUpPs + kUs) return true;
    for (const auto& window : cfg_windows_)
      if (window.to_ps <= end_ps && end_ps - window.to_ps < kUs) return true;
    for (const auto& change : setting_changes_)
      if (change.at_ps <= end_ps && end_ps - change.at_ps < kUs) return true;
    return false;
  }

  uint64_t lead_ps() const { return lead_ps_; }
  bool eye_found() const { return dut_->eye_found; }
  bool gearing_reversed() const { return dut_->gearing_reversed; }

  // DELAYF tap of a lane, read from the cell model
  int tap(int lane) const {
    const auto* root = dut_->rootp;
    switch (lane) {
      case 0: return root->link_unit__DOT__io__DOT__g_lane__BRA__0__KET____DOT__delay__DOT__tap;
      case 1: return root->link_unit__DOT__io__DOT__g_lane__BRA__1__KET____DOT__delay__DOT__tap;
      case 2: return root->link_unit__DOT__io__DOT__g_lane__BRA__2__KET____DOT__delay__DOT__tap;
      default: return root->link_unit__DOT__io__DOT__g_lane__BRA__3__KET____DOT__delay__DOT__tap;
    }
  }

  void run_until(uint64_t end_ps) {
    while (now_ < end_ps) {
      uint64_t next = std::min(end_ps, group_clock_.next_edge());
      next = std::min(next, driver_->next_event());
      if (dut_->eventsPending()) next = std::min<uint64_t>(next, dut_->nextTimeSlot());
      for (const auto& window : cfg_windows_) {
        if (window.from_ps > now_) next = std::min(next, window.from_ps);
        if (window.to_ps > now_) next = std::min(next, window.to_ps);
      }
      for (const auto& change : setting_changes_)
        if (change.at_ps > now_) next = std::min(next, change.at_ps);
      if (next < now_) next = now_;
      now_ = next;
      context_->time(now_);

      for (const auto& change : setting_changes_)
        if (change.at_ps <= now_) {
          dut_->gearing = change.gearing;
          dut_->eye_offset = change.offset;
        }

      dut_->cfg_rst = now_ < kPowerUpPs || inside(cfg_windows_, now_);
      driver_->advance(now_);
      dut_->clk_pin = driver_->clock();
      dut_->data_pins = driver_->lanes();
      if (group_clock_.next_edge() <= now_) {
        bool level = group_clock_.step();
        dut_->group_clk = level;
        // group_rst changes on the falling edge, so it is released synchronously
        if (!level) dut_->group_rst = group_edges_ < kGroupPowerUpEdges || inside(group_windows_, now_);
        if (level) {
          group_edges_++;
          if (group_in_reset_ && !dut_->group_rst) group_reset_ends.push_back(now_);
          group_in_reset_ = dut_->group_rst;
        }
      }
      dut_->eval();

      Outputs current = read();
      bool link_rise = current.link_clk && !previous_.link_clk;
      bool group_rise = current.group_clk && !previous_.group_clk;
      if (current.link_rst != previous_.link_rst) reset_edges.push_back({now_, current.link_rst});
      if (link_rise) {
        link_edge(previous_);
        dut_->q_full = inside(full_windows_, now_);
        dut_->eval();
        current = read();
      }
      if (group_rise) group_edge(previous_);
      previous_ = current;
    }
  }

  // Results
  std::vector<Commit> commits;
  std::vector<SobPulse> sobs;
  std::vector<std::pair<uint64_t, bool>> link_up_edges;
  std::vector<std::pair<uint64_t, bool>> reset_edges;
  std::vector<uint64_t> cancel_times;
  std::vector<uint64_t> reset_ends;     // pin time of the first cycle after each link reset
  std::vector<uint64_t> group_reset_ends;   // group_clk edge that starts the first cycle after group_rst
  std::vector<uint64_t> full_cycles;    // link_clk cycles with q_full high
  uint32_t counters[kCounterFields] = {};
  bool link_up = false;
  uint64_t cycles = 0;
  int protocol_errors = 0;

 private:
  static constexpr uint64_t kPowerUpPs = 200 * kNs;
  static constexpr uint64_t kGroupPowerUpEdges = 20;

  struct SettingChange {
    uint64_t at_ps;
    int gearing, offset;
  };

  static bool inside(const std::vector<Window>& windows, uint64_t t) {
    for (const auto& window : windows)
      if (t >= window.from_ps && t < window.to_ps) return true;
    return false;
  }

  Outputs read() const {
    Outputs out;
    out.link_clk = dut_->link_clk;
    out.link_rst = dut_->link_rst;
    out.start = dut_->q_start;
    out.push = dut_->q_push;
    out.end = dut_->q_end;
    out.keep = dut_->q_keep;
    out.cancel = dut_->q_cancel;
    out.full = dut_->q_full;
    out.word = dut_->q_word;
    out.header = dut_->q_header;
    out.group_clk = dut_->group_clk;
    out.link_up = dut_->link_up;
    out.sob_valid = dut_->sob_valid;
    out.sob_slot = dut_->sob_slot;
    for (int f = 0; f < kCounterFields; f++) out.counters[f] = dut_->counters[kCounterFields - 1 - f];
    return out;
  }

  void protocol(bool ok, const char* what) {
    if (ok) return;
    protocol_errors++;
    checker_.fail("queue strobes, cycle %" PRIu64 " at %.3f us: %s", cycles, now_ * 1e-6, what);
  }

  // Strobes as they stood during the link_clk cycle that has just ended
  void link_edge(const Outputs& s) {
    cycles++;
    bool any = s.start || s.push || s.end || s.keep || s.cancel;
    if (s.link_rst) {
      protocol(!any, "strobe while link_rst is asserted");
      in_reset_ = true;
      return;
    }
    if (in_reset_) {
      in_reset_ = false;
      reset_ends.push_back(now_);
      protocol(s.cancel, "no q_cancel in the first cycle after a link reset");
    }
    if (s.full) full_cycles.push_back(cycles);
    protocol(int(s.start) + int(s.push) + int(s.end) <= 1, "q_start, q_push and q_end share a cycle");
    protocol(!s.keep || s.end, "q_keep without q_end");
    protocol(!(s.push && s.full), "q_push while q_full is high");
    protocol(!(s.cancel && (s.start || s.push || s.end)), "q_cancel with another strobe");

    if (s.cancel) {
      open_ = false;
      pending_ = Commit{};
      cancel_times.push_back(now_);
    }
    if (s.start) {
      protocol(!open_, "q_start while a burst is open");
      pending_ = Commit{};
      pending_.start_cycle = cycles;
      open_ = true;
    }
    if (s.push) {
      protocol(open_, "q_push outside a burst");
      pending_.hits.push_back(s.word);
      pending_.push_cycles.push_back(cycles);
    }
    if (s.end) {
      protocol(open_, "q_end outside a burst");
      pending_.header = s.header;
      pending_.cycle = cycles;
      pending_.time_ps = now_;
      if (!s.keep) pending_.hits.clear();
      protocol((s.header >> 35) == 1 && ((s.header >> 32) & 3) == 0, "header entry not {1, damage, 00, count, slot}");
      if (s.keep) protocol(pending_.count() == pending_.hits.size(), "header count is not the number of hits pushed");
      else protocol(pending_.count() == 0 && pending_.damage(), "bad burst header without count 0 and damage");
      commits.push_back(pending_);
      pending_ = Commit{};
      open_ = false;
    }
  }

  void group_edge(const Outputs& s) {
    if (s.sob_valid) sobs.push_back({s.sob_slot, now_});
    if (s.link_up != link_up) link_up_edges.push_back({now_, s.link_up});
    link_up = s.link_up;
    for (int f = 0; f < kCounterFields; f++) counters[f] = s.counters[f];
  }

  tb::Checker& checker_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vlink_unit> dut_;
  std::unique_ptr<tb::LinkDriver> driver_;
  tb::DriftingClock group_clock_;
  std::vector<Window> full_windows_, cfg_windows_, group_windows_;
  std::vector<SettingChange> setting_changes_;   // in time order
  uint64_t lead_ps_ = kLeadPs;
  std::vector<uint64_t> word_time_;
  uint64_t base_ = 0;
  uint64_t now_ = 0;
  uint64_t group_edges_ = 0;
  Outputs previous_;
  Commit pending_;
  bool open_ = false;
  bool in_reset_ = false;
  bool group_in_reset_ = true;
};

// Every lane, or only `only`, gains one bit from word `index` on, as when
// the sender's serializer slips, or loses one bit with `earlier`.
std::vector<uint32_t> slip_lanes(const std::vector<uint32_t>& words, size_t index, int only = -1,
                                 bool earlier = false) {
  std::vector<uint32_t> out = words;
  uint32_t previous = index > 0 ? words[index - 1] : tb::kLinkIdleWord;
  for (size_t i = index; i < words.size(); i++) {
    uint32_t original = words[i];
    uint32_t next = i + 1 < words.size() ? words[i + 1] : tb::kLinkIdleWord;
    uint32_t slipped = 0;
    for (int lane = 0; lane < 4; lane++) {
      uint32_t byte = (original >> (8 * lane)) & 0xFF;
      uint32_t carry = (previous >> (8 * lane)) & 1;
      uint32_t borrow = (next >> (8 * lane + 7)) & 1;
      if (only >= 0 && lane != only) slipped |= byte << (8 * lane);
      else if (earlier) slipped |= (((byte << 1) | borrow) & 0xFF) << (8 * lane);
      else slipped |= ((carry << 7) | (byte >> 1)) << (8 * lane);
    }
    out[i] = slipped;
    previous = original;
  }
  return out;
}

std::vector<uint32_t> plain_words(const rich::LinkStream& stream) {
  std::vector<uint32_t> words;
  for (const auto& w : stream.words) words.push_back(w.word);
  return words;
}

Setup random_setup(uint64_t seed) {
  std::mt19937_64 random(seed * 7919 + 17);
  Setup setup;
  // lane to lane spread stays under the one bit time that the receiver allows
  for (double& skew : setup.skew_ps) skew = double(random() % 2800) - 1000.0;
  return setup;
}

struct Case {
  rich::GeneratorConfig generator;
  std::vector<rich::Injection> injections;
  std::vector<rich::Injection> model_injections;   // when the model needs another stream than the pins
  uint64_t setup_seed = 0;                          // lane skews, the test seed when 0
  uint64_t lead_ps = kLeadPs;
  int slip_slot = -1, slip_hit = 0;                 // slot index from the start
  int slip_lane = -1;                               // the lane that slips, -1 for all
  bool slip_earlier = false;                        // the lane loses a bit instead
  std::vector<int> counters;                        // fields compared with the model
  std::vector<std::pair<int, uint32_t>> exact;      // fields with a fixed expected value
  uint64_t tail_ps = 12 * kUs;
};

struct Run {
  Setup setup;
  rich::Scenario drive;
  rich::LinkStream model_stream;
  std::unique_ptr<LinkBench> bench;
  uint64_t end_ps = 0;
};

size_t burst_index(const rich::LinkStream& stream, uint32_t slot) {
  for (size_t i = 0; i < stream.bursts.size(); i++)
    if (stream.bursts[i].slot == slot) return i;
  return stream.bursts.size();
}

uint32_t slot_of(const rich::GeneratorConfig& generator, uint32_t k) { return (generator.start_slot + k) & 0xFFFFFF; }

// First slot index from `first` on whose burst has at least `hits` hits
uint32_t busy_slot(const rich::GeneratorConfig& generator, uint32_t first, int hits) {
  rich::Scenario probe = rich::make_scenario(generator);
  for (const auto& burst : probe.links[0].bursts) {
    uint32_t k = (burst.slot - generator.start_slot) & 0xFFFFFF;
    if (k >= first && burst.hits_sent >= hits) return k;
  }
  return first;
}

// Pin time of a stream word. A word not sent yet is extrapolated from the
// last one sent at the link's nominal rate, which is good to a nanosecond
// over the next few tens of microseconds.
uint64_t pin_time(const Run& run, size_t index) {
  const auto& words = run.drive.links[0].words;
  if (uint64_t t = run.bench->word_time(index)) return t;
  size_t known = std::min(index, words.size() - 1);
  while (known > 0 && run.bench->word_time(known) == 0) known--;
  uint64_t base = run.bench->word_time(known);
  if (base == 0) base = run.setup.lead_ps + words[0].start_ps, known = 0;
  double step = double(words[index].start_ps - words[known].start_ps) / (1.0 + run.setup.link_ppm * 1e-6);
  return base + uint64_t(step);
}

// Pin time of the SOB of the burst of a slot
uint64_t sob_pin_time(const Run& run, uint32_t slot) {
  size_t b = burst_index(run.drive.links[0], slot);
  if (b >= run.drive.links[0].bursts.size()) return UINT64_MAX;
  return pin_time(run, run.drive.links[0].bursts[b].sob_index);
}

void start_run(Run& run, const Case& c, const tb::Options& options, tb::Checker& checker,
               const std::function<void(Run&)>& before = nullptr) {
  run.drive = rich::make_scenario(c.generator, rich::EncoderConfig{}, c.injections);
  run.model_stream = run.drive.links[0];
  if (!c.model_injections.empty())
    run.model_stream = rich::make_scenario(c.generator, rich::EncoderConfig{}, c.model_injections).links[0];
  // idle to the end of the run goes through the slip too
  std::vector<uint32_t> words = plain_words(run.drive.links[0]);
  words.resize(words.size() + c.tail_ps / rich::kWordPs + 200, tb::kLinkIdleWord);
  if (c.slip_slot >= 0) {
    size_t b = burst_index(run.drive.links[0], slot_of(c.generator, uint32_t(c.slip_slot)));
    words = slip_lanes(words, run.drive.links[0].bursts[b].sob_index + 1 + size_t(c.slip_hit), c.slip_lane, c.slip_earlier);
  }
  run.setup = random_setup(c.setup_seed ? c.setup_seed : options.seed);
  run.setup.lead_ps = c.lead_ps;
  run.bench = std::make_unique<LinkBench>(run.setup, options.seed, checker);
  run.bench->load(run.drive.links[0], words);
  if (before) before(run);
  const auto& last = run.drive.links[0].words.back();
  run.end_ps = c.lead_ps + uint64_t(double(last.start_ps) * 1.0001) + c.tail_ps;
  run.bench->run_until(run.end_ps);
}

// SOB pulses that the receiver owes: every SOB it takes, with the number it
// carries. After a link reset that kept the eye that is every SOB from the
// first one on the pins once the search runs. After the eye search it is
// every SOB from the first burst that the model commits.
struct ExpectedSob {
  uint32_t slot;
  uint64_t pin_ps;
};

constexpr uint64_t kSearchStartPs = 100 * kNs;   // SOB search running after a link reset ends

std::vector<ExpectedSob> expected_sobs(const rich::ReceiverOutput& out, const rich::LinkStream& stream,
                                       const LinkBench& bench, tb::Checker& checker) {
  std::map<uint64_t, size_t> committed;
  for (size_t k = 0; k < out.bursts.size(); k++) committed[out.bursts[k].sob_ps] = k;
  std::vector<uint64_t> trial_starts;
  for (size_t r = 1; r < bench.reset_ends.size(); r++)
    if (!bench.config_reset_before(bench.reset_ends[r])) trial_starts.push_back(bench.reset_ends[r]);

  std::vector<ExpectedSob> sobs;
  bool joined = false;
  uint64_t previous_pin = 0;
  for (const auto& burst : stream.bursts) {
    if (burst.sob_index >= stream.words.size()) continue;
    uint64_t pin = bench.word_time(burst.sob_index);
    if (pin == 0) continue;
    uint32_t wire = stream.words[burst.sob_index].word & 0xFFFFFF;

    for (const auto& [t, level] : bench.reset_edges)
      if (level && t > previous_pin && t <= pin) joined = false;
    bool trial = false;
    for (uint64_t end : trial_starts) {
      if (end > previous_pin && end <= pin) trial = !joined;
      checker.check(pin + 50 * kNs < end || pin > end + kSearchStartPs,
                    "SOB of %06x at %.3f us too close to the end of a link reset for the testbench to tell", wire,
                    pin * 1e-6);
    }
    joined |= trial || committed.count(stream.words[burst.sob_index].start_ps) > 0;
    if (joined) sobs.push_back({wire, pin});
    previous_pin = pin;
  }
  return sobs;
}

// After a link reset that kept the eye, link_up must rise within 1 us of the
// end of the reset, ahead of the first SOB's sob_valid, and stay high to the
// end of the run whatever becomes of the trial burst. With `plant` link_up is
// taken to rise at the first commit instead, as it did when only a good burst
// raised it, which must fail.
const rich::BurstRecord* check_trial(const Run& run, uint64_t end, tb::Checker& checker, bool plant = false) {
  const auto& stream = run.drive.links[0];
  const LinkBench& bench = *run.bench;
  const rich::BurstRecord* trial = nullptr;
  for (const auto& burst : stream.bursts)
    if (burst.sob_index < stream.words.size() && bench.word_time(burst.sob_index) > end + kSearchStartPs) {
      trial = &burst;
      break;
    }
  if (!checker.check(trial != nullptr, "no SOB on the pins after the link reset")) return nullptr;
  uint32_t wire = stream.words[trial->sob_index].word & 0xFFFFFF;
  uint64_t sob = bench.word_time(trial->sob_index);
  uint64_t rise = 0, fall = 0, pulse = 0;
  for (const auto& [t, level] : bench.link_up_edges) {
    if (t <= end) continue;
    if (level && !rise) rise = t;
    if (!level && rise && !fall) fall = t;
  }
  if (plant)
    for (const auto& commit : bench.commits)
      if (commit.time_ps > end) {
        rise = commit.time_ps;
        break;
      }
  for (const auto& p : bench.sobs)
    if (p.time_ps > sob) {
      checker.check(p.slot == wire, "first sob_valid after the trial SOB carries %06x, the SOB %06x", p.slot, wire);
      pulse = p.time_ps;
      break;
    }
  checker.check(rise > end && rise < end + kUs, "link_up rose at %.3f us, the link reset ended at %.3f us",
                rise * 1e-6, end * 1e-6);
  checker.check(pulse > rise, "sob_valid of the trial SOB %06x at %.3f us, link_up rose at %.3f us", wire,
                pulse * 1e-6, rise * 1e-6);
  checker.check(fall == 0, "link_up fell at %.3f us after the link reset", fall * 1e-6);
  if (rise && pulse)
    std::printf("  link_up %.0f ns after the reset, trial SOB %06x on the pins %.0f ns later, sob_valid %.0f ns after that\n",
                (double(rise) - double(end)) * 1e-3, wire, (double(sob) - double(rise)) * 1e-3,
                (double(pulse) - double(sob)) * 1e-3);
  return trial;
}

void compare_commits(const std::vector<rich::CommittedBurst>& expected, const std::vector<Commit>& got,
                     tb::Checker& checker) {
  checker.check(got.size() == expected.size(), "%zu bursts committed, model commits %zu", got.size(),
                expected.size());
  size_t n = std::min(got.size(), expected.size());
  for (size_t i = 0; i < n; i++) {
    const auto& e = expected[i];
    const auto& g = got[i];
    bool ok = checker.check(g.slot() == e.slot && g.damage() == e.damage && g.hits.size() == e.hits.size(),
                            "burst %zu: header slot %06x damage %d hits %zu, model slot %06x damage %d hits %zu", i,
                            g.slot(), g.damage(), g.hits.size(), e.slot, e.damage, e.hits.size());
    size_t m = std::min(g.hits.size(), e.hits.size());
    for (size_t h = 0; h < m; h++) {
      if (g.hits[h] == e.hits[h]) continue;
      checker.fail("burst %zu (slot %06x) hit %zu differs: got %08x, model %08x", i, e.slot, h, g.hits[h], e.hits[h]);
      ok = false;
      break;
    }
    if (!ok && i + 1 < n) {
      std::printf("  model bursts around the mismatch:");
      for (size_t j = i; j < std::min(n, i + 3); j++) std::printf(" %06x/%zu", expected[j].slot, expected[j].hits.size());
      std::printf("\n  testbench saw:");
      for (size_t j = i; j < std::min(n, i + 3); j++) std::printf(" %06x/%zu", got[j].slot(), got[j].hits.size());
      std::printf("\n");
      return;
    }
  }
  if (got.size() > expected.size())
    for (size_t i = n; i < std::min(got.size(), n + 3); i++)
      std::printf("  extra burst %zu: slot %06x hits %zu damage %d\n", i, got[i].slot(), got[i].hits.size(),
                  got[i].damage());
}

void compare_sobs(const std::vector<ExpectedSob>& expected, const std::vector<SobPulse>& got, tb::Checker& checker) {
  checker.check(got.size() == expected.size(), "%zu sob_valid pulses, model implies %zu", got.size(),
                expected.size());
  // the merger takes one SOB of a link at most every five group_clk cycles
  for (size_t i = 1; i < got.size(); i++)
    checker.check(got[i].time_ps - got[i - 1].time_ps >= 90 * kNs, "sob_valid %zu only %.0f ns after the one before",
                  i, (got[i].time_ps - got[i - 1].time_ps) * 1e-3);
  size_t n = std::min(got.size(), expected.size());
  for (size_t i = 0; i < n; i++) {
    if (!checker.check(got[i].slot == expected[i].slot, "sob_valid %zu: slot %06x, model %06x", i, got[i].slot,
                       expected[i].slot))
      return;
    checker.check(got[i].time_ps > expected[i].pin_ps && got[i].time_ps < expected[i].pin_ps + kUs,
                  "sob_valid %zu (slot %06x) at %.3f us, SOB on the pins at %.3f us", i, got[i].slot,
                  got[i].time_ps * 1e-6, expected[i].pin_ps * 1e-6);
  }
}

void compare_counters(const Case& c, const rich::LinkCounters& model, const LinkBench& bench, tb::Checker& checker) {
  uint32_t expected[kCounterFields] = {};
  expected[kGoodBursts] = model.bursts - model.bad_bursts;
  expected[kBadCrc] = model.crc_errors;
  expected[kOrderDrops] = model.order_drops;
  expected[kOverflowBursts] = model.overflow_bursts;
  expected[kQueueFullDrops] = model.queue_full_drops;
  expected[kFramingErrors] = model.framing_errors;
  expected[kLinkDownEvents] = model.link_down;
  for (int f : c.counters)
    checker.check(bench.counters[f] == expected[f], "counter %s is %u, model %u", kCounterNames[f], bench.counters[f],
                  expected[f]);
  for (const auto& [f, value] : c.exact)
    checker.check(bench.counters[f] == value, "counter %s is %u, expected %u", kCounterNames[f], bench.counters[f],
                  value);
}

// Expected output from the model stream, the first commit after each link
// reset given as that outage's rejoin.
rich::ReceiverOutput model_output(const Run& run, const std::vector<rich::QueueDrop>& drops,
                                  const std::vector<uint64_t>& extra_outages_ps, bool plant) {
  rich::TimingInputs timing;
  timing.queue_full = drops;
  const LinkBench& bench = *run.bench;
  for (size_t r = 1; r < bench.reset_ends.size(); r++) {
    for (const auto& commit : bench.commits)
      if (commit.time_ps > bench.reset_ends[r]) {
        timing.rejoins.push_back({0, commit.slot()});
        break;
      }
  }
  rich::LinkStream stream = run.model_stream;
  for (uint64_t t : extra_outages_ps) {
    rich::ClockGap gap;
    gap.start_ps = gap.end_ps = t;
    stream.gaps.push_back(gap);
  }
  std::sort(stream.gaps.begin(), stream.gaps.end(),
            [](const rich::ClockGap& a, const rich::ClockGap& b) { return a.start_ps < b.start_ps; });
  rich::ReceiverOutput out = rich::receive_link(stream, 0, rich::ModelConfig{}, timing);
  if (plant && out.bursts.size() > 1 && !out.bursts[1].hits.empty()) out.bursts[1].hits[0] ^= 0x10;
  return out;
}

// Model time of a pin time, taken at the word then on the pins
uint64_t model_time(const Run& run, uint64_t pin_ps) {
  const auto& words = run.drive.links[0].words;
  uint64_t t = 0;
  for (size_t i = 0; i < words.size(); i++) {
    uint64_t pin = run.bench->word_time(i);
    if (pin == 0 || pin > pin_ps) break;
    t = words[i].start_ps;
  }
  return t;
}

bool plant(const tb::Options& options) {
  for (const auto& arg : options.plusargs)
    if (arg == "+plant") return true;
  return false;
}

bool finish(const Case& c, Run& run, const tb::Options& options, tb::Checker& checker,
            const std::vector<rich::QueueDrop>& drops = {}, const std::vector<uint64_t>& outages = {}) {
  rich::ReceiverOutput expected = model_output(run, drops, outages, plant(options));
  compare_commits(expected.bursts, run.bench->commits, checker);
  compare_sobs(expected_sobs(expected, run.model_stream, *run.bench, checker), run.bench->sobs, checker);
  compare_counters(c, expected.counters, *run.bench, checker);
  checker.check(run.bench->link_up, "link_up low at the end of the run");
  std::printf("  counters:");
  for (int f = 0; f < kCounterFields; f++) std::printf(" %s %u", kCounterNames[f], run.bench->counters[f]);
  std::printf("\n");
  uint64_t worst = 0;
  for (const auto& commit : run.bench->commits) {
    size_t b = burst_index(run.drive.links[0], commit.slot());
    if (b >= run.drive.links[0].bursts.size() || commit.count() == 0) continue;
    const auto& burst = run.drive.links[0].bursts[b];
    uint64_t eob = pin_time(run, burst.sob_index + burst.hits_sent + 1);
    if (commit.time_ps > eob && commit.time_ps - eob < 2 * kUs) worst = std::max(worst, commit.time_ps - eob);
  }
  std::printf("  commit at most %.1f ns after the end of its EOB on the pins\n", (double(worst) - 25000.0) * 1e-3);
  std::printf("  %zu bursts, %zu hits, %zu sob pulses, %zu link resets after power-up\n", run.bench->commits.size(),
              [&] {
                size_t n = 0;
                for (auto& commit : run.bench->commits) n += commit.hits.size();
                return n;
              }(),
              run.bench->sobs.size(), run.bench->reset_ends.empty() ? 0 : run.bench->reset_ends.size() - 1);
  return true;
}

const std::vector<int> kBasicCounters = {kGoodBursts, kBadCrc, kOrderDrops, kOverflowBursts, kQueueFullDrops,
                                         kLinkDownEvents};

rich::GeneratorConfig nominal(uint64_t seed, uint32_t events) {
  rich::GeneratorConfig generator;
  generator.seed = seed;
  generator.events = events;
  return generator;
}

rich::GeneratorConfig full_rate(uint64_t seed, uint32_t slots) {
  rich::GeneratorConfig generator;
  generator.seed = seed;
  generator.events = 50;
  generator.burst_first_slot = 0;
  generator.burst_slots = slots;
  return generator;
}

rich::Injection inject(rich::Injection::Kind kind, uint32_t slot, int param = 0, int hit = 0, double delay_ns = 0) {
  rich::Injection injection;
  injection.kind = kind;
  injection.link = 0;
  injection.slot = slot;
  injection.param = param;
  injection.hit = hit;
  injection.delay_ns = delay_ns;
  return injection;
}

// Tests

tb::Register good_bursts("good_bursts", "short", [](const tb::Options& options, tb::Checker& checker) {
  Case c;
  c.generator = nominal(options.seed, 60);
  c.generator.start_slot = 0xFFFFFD;   // the slot number wraps inside the run
  c.counters = kBasicCounters;
  c.exact = {{kRealignments, 0}, {kSlotRestarts, 0}, {kFramingErrors, 0}};
  Run run;
  start_run(run, c, options, checker);
  return finish(c, run, options, checker);
});

tb::Register empty_bursts("empty_bursts", "short", [](const tb::Options& options, tb::Checker& checker) {
  Case c;
  c.generator = nominal(options.seed, 0);
  c.generator.dark_rate_per_channel_hz = 0.0;
  c.generator.tail_slots = 6;
  c.generator.start_slot = 0x123456;
  c.counters = kBasicCounters;
  c.exact = {{kRealignments, 0}, {kFramingErrors, 0}};
  Run run;
  start_run(run, c, options, checker);
  for (const auto& commit : run.bench->commits)
    checker.check(commit.count() == 0 && !commit.damage(), "empty burst %06x committed with count %u damage %d",
                  commit.slot(), commit.count(), commit.damage());
  return finish(c, run, options, checker);
});

tb::Register full_rate_bursts("full_rate", "short", [](const tb::Options& options, tb::Checker& checker) {
  Case c;
  c.generator = full_rate(options.seed, 12);
  c.counters = kBasicCounters;
  c.exact = {{kRealignments, 0}, {kFramingErrors, 0}, {kSlotRestarts, 0}};
  Run run;
  start_run(run, c, options, checker);
  int full = 0;
  for (const auto& commit : run.bench->commits) full += commit.hits.size() == 254;
  checker.check(full == 12, "%d bursts of 254 hits committed, 12 sent", full);
  return finish(c, run, options, checker);
});

tb::Register bad_crc("bad_crc", "short", [](const tb::Options& options, tb::Checker& checker) {
  Case c;
  c.generator = nominal(options.seed, 60);
  c.injections = {inject(rich::Injection::kBadCrc, 2)};
  c.counters = kBasicCounters;
  c.exact = {{kBadCrc, 1}, {kFramingErrors, 0}};
  Run run;
  start_run(run, c, options, checker);
  return finish(c, run, options, checker);
});

tb::Register out_of_order("out_of_order", "short", [](const tb::Options& options, tb::Checker& checker) {
  Case c;
  c.generator = nominal(options.seed, 60);
  // a hit whose predecessor's predecessor is more than a tick older, so that
  // the hit sent early and its predecessor are told apart by time
  int position = 5;
  {
    rich::Scenario probe = rich::make_scenario(c.generator);
    const auto& stream = probe.links[0];
    size_t b = burst_index(stream, 2);
    for (int h = 2; b < stream.bursts.size() && h < stream.bursts[b].hits_sent; h++) {
      uint16_t before = uint16_t(stream.words[stream.bursts[b].sob_index + h - 1].word);
      uint16_t previous = uint16_t(stream.words[stream.bursts[b].sob_index + h].word);
      if (h >= 4 && before + 1 < previous) {
        position = h;
        break;
      }
    }
  }
  c.injections = {inject(rich::Injection::kOutOfOrderHit, 2, position)};
  c.counters = kBasicCounters;
  c.exact = {{kOrderDrops, 1}, {kBadCrc, 0}};
  Run run;
  start_run(run, c, options, checker);
  return finish(c, run, options, checker);
});

tb::Register sob_flip("sob_bit_flip", "short", [](const tb::Options& options, tb::Checker& checker) {
  Case c;
  c.generator = nominal(options.seed, 60);
  c.injections = {inject(rich::Injection::kSobSlotFlip, 3, 10)};
  c.counters = kBasicCounters;
  c.exact = {{kBadCrc, 1}, {kSlotRestarts, 0}, {kLinkDownEvents, 0}};
  Run run;
  start_run(run, c, options, checker);
  bool reported = false;
  for (const auto& pulse : run.bench->sobs) reported |= pulse.slot == (3u ^ (1u << 10));
  checker.check(reported, "no sob_valid for the SOB that arrived as %06x", 3u ^ (1u << 10));
  return finish(c, run, options, checker);
});

// The slipped burst ends bad and leaves a damaged header, as a bad CRC would.
tb::Register slip("slip_full_rate", "short", [](const tb::Options& options, tb::Checker& checker) {
  Case c;
  c.generator = full_rate(options.seed, 10);
  c.slip_slot = 4;
  c.slip_hit = 100;
  c.model_injections = {inject(rich::Injection::kBadCrc, 4)};
  c.counters = {kGoodBursts, kOverflowBursts, kQueueFullDrops};
  c.exact = {{kRealignments, 1}, {kLinkDownEvents, 0}, {kSlotRestarts, 0}};
  Run run;
  start_run(run, c, options, checker);
  checker.check(run.bench->counters[kBadCrc] + run.bench->counters[kFramingErrors] >= 1,
                "the slipped burst counted neither as bad CRC nor as a framing error");
  return finish(c, run, options, checker);
});

// One lane slips in back-to-back full bursts while the slot byte on that lane
// is 0x00. Bursts up to slot 0x0000FF carry 0x00 on lanes 1 and 2, and the
// full burst before every SOB ends with the count 0xFE, so lane 2 shows the
// expected byte at its old place as well as one bit later. The link must not
// go down and must commit again within four bursts of the slip, or five when
// the lane loses a bit and every wrong guess comes first.
void lane_slip_case(const tb::Options& options, tb::Checker& checker, int lane, uint32_t start_slot,
                    bool earlier = false) {
  Case c;
  c.generator = full_rate(options.seed, 12);
  c.generator.start_slot = start_slot;
  c.slip_slot = 4;
  c.slip_hit = 100;
  c.slip_lane = lane;
  c.slip_earlier = earlier;
  size_t most = earlier ? 5 : 4;
  Run run;
  start_run(run, c, options, checker);

  // bursts lost from the slip on, each with a damaged header and no hits
  std::vector<uint32_t> lost;
  for (const auto& commit : run.bench->commits) {
    uint32_t k = (commit.slot() - start_slot) & 0xFFFFFF;
    if (k >= 4 && commit.count() == 0 && commit.damage()) lost.push_back(k);
  }
  checker.check(!lost.empty() && lost.front() == 4, "the slipped burst of slot index 4 was not lost");
  for (size_t i = 1; i < lost.size(); i++)
    checker.check(lost[i] == lost[i - 1] + 1, "slot index %u lost after slot index %u was committed", lost[i],
                  lost[i - 1]);
  checker.check(lost.size() <= most, "%zu bursts lost after a one-lane slip, at most %zu allowed", lost.size(),
                most);
  std::printf("  lane %d slipped %s, %zu bursts lost\n", lane, earlier ? "earlier" : "later", lost.size());

  for (uint32_t k : lost) c.model_injections.push_back(inject(rich::Injection::kBadCrc, slot_of(c.generator, k)));
  run.model_stream = rich::make_scenario(c.generator, rich::EncoderConfig{}, c.model_injections).links[0];
  c.counters = {kGoodBursts, kOverflowBursts, kQueueFullDrops};
  c.exact = {{kLinkDownEvents, 0}, {kSlotRestarts, 0}};
  finish(c, run, options, checker);
}

tb::Register lane_slip_zero("lane_slip_zero_byte", "short", [](const tb::Options& options, tb::Checker& checker) {
  lane_slip_case(options, checker, 2, 0x000010);
  return true;
});

// Lane 1 with 0x00 on lanes 1 and 2, so a wrong guess on lane 2 may come first
tb::Register lane_slip_middle("lane_slip_middle", "short", [](const tb::Options& options, tb::Checker& checker) {
  lane_slip_case(options, checker, 1, 0x000010);
  return true;
});

// Lane 2 losing a bit, so the guesses for later come first
tb::Register lane_slip_earlier("lane_slip_earlier", "short", [](const tb::Options& options, tb::Checker& checker) {
  lane_slip_case(options, checker, 2, 0x000010, true);
  return true;
});

// Lane 1 with 0xFF on lanes 1 and 2, ambiguous when the bit before the SOB is a one
tb::Register lane_slip_ones("lane_slip_ones", "short", [](const tb::Options& options, tb::Checker& checker) {
  lane_slip_case(options, checker, 1, 0xFFFF10);
  return true;
});

tb::Register clock_stop("clock_stop", "short", [](const tb::Options& options, tb::Checker& checker) {
  Case c;
  c.generator = nominal(options.seed, 420);
  uint32_t k = busy_slot(c.generator, 3, 30);
  c.injections = {inject(rich::Injection::kClockLoss, slot_of(c.generator, k), 0, 15, 3000.0)};
  c.counters = {kGoodBursts, kBadCrc, kOrderDrops, kQueueFullDrops, kLinkDownEvents};
  Run run;
  start_run(run, c, options, checker);
  const auto& stream = run.drive.links[0];
  checker.check(stream.gaps.size() == 1, "the encoder made %zu clock gaps", stream.gaps.size());
  checker.check(run.bench->reset_ends.size() == 2, "%zu link resets ended, expected power-up and clock loss",
                run.bench->reset_ends.size());
  if (!stream.gaps.empty() && run.bench->reset_ends.size() >= 2) {
    uint64_t stop = run.bench->word_time(stream.gaps[0].word_index - 1) + rich::kWordPs;
    uint64_t restart = stop + (stream.gaps[0].end_ps - stream.gaps[0].start_ps);
    bool dropped = false;
    for (const auto& [t, level] : run.bench->link_up_edges)
      if (!level && t > stop && t < stop + 1300 * kNs) dropped = true;
    checker.check(dropped, "link_up did not fall within 1.3 us of the clock stop");
    uint64_t rejoin = 0;
    for (const auto& commit : run.bench->commits)
      if (commit.time_ps > run.bench->reset_ends[1]) {
        rejoin = commit.time_ps;
        break;
      }
    checker.check(rejoin > 0, "no burst committed after the clock came back");
    if (rejoin) std::printf("  clock back at %.2f us, first commit %.2f us later\n", restart * 1e-6, (rejoin - restart) * 1e-6);
    checker.check(rejoin < restart + 200 * kUs, "rejoin more than 200 us after the clock came back");
    bool plant_trial = false;
    for (const auto& arg : options.plusargs) plant_trial |= arg == "+plant_trial";
    check_trial(run, run.bench->reset_ends[1], checker, plant_trial);
  }
  return finish(c, run, options, checker);
});

// The trial burst after a clock stop fails its CRC. It leaves no header, but
// link_up stays high from its SOB on and the next burst commits.
tb::Register trial_bad_crc("trial_bad_crc", "short", [](const tb::Options& options, tb::Checker& checker) {
  Case c;
  c.generator = nominal(options.seed, 420);
  uint32_t k = busy_slot(c.generator, 3, 30);
  c.injections = {inject(rich::Injection::kClockLoss, slot_of(c.generator, k), 0, 15, 3000.0),
                  inject(rich::Injection::kBadCrc, slot_of(c.generator, k + 1))};
  // The model counts the link down until its first commit, so it never sees
  // the trial burst and its bad CRC.
  c.counters = {kGoodBursts, kOrderDrops, kQueueFullDrops, kLinkDownEvents};
  c.exact = {{kBadCrc, 1}, {kLinkDownEvents, 1}};
  Run run;
  start_run(run, c, options, checker);
  if (!checker.check(run.bench->reset_ends.size() == 2, "%zu link resets ended, expected power-up and clock loss",
                     run.bench->reset_ends.size()))
    return false;
  const rich::BurstRecord* trial = check_trial(run, run.bench->reset_ends[1], checker);
  if (trial) {
    checker.check(trial->slot == slot_of(c.generator, k + 1), "trial burst is %06x, the bad CRC went into %06x",
                  trial->slot, slot_of(c.generator, k + 1));
    bool header = false, next = false;
    for (const auto& commit : run.bench->commits) {
      header |= commit.slot() == trial->slot && commit.time_ps > run.bench->reset_ends[1];
      next |= commit.slot() == slot_of(c.generator, k + 2);
    }
    checker.check(!header, "the failed trial burst %06x left a header", trial->slot);
    checker.check(next, "the burst after the failed trial was not committed");
  }
  return finish(c, run, options, checker);
});

// Two slots without a burst. The next SOB is out of sequence with a good
// CRC, so it is reported with its own number and the link restarts there.
tb::Register stop_bursts("stop_bursts", "short", [](const tb::Options& options, tb::Checker& checker) {
  Case c;
  c.generator = nominal(options.seed, 120);
  rich::Injection stop = inject(rich::Injection::kStopBursts, 3);
  stop.count = 2;
  c.injections = {stop};
  c.counters = kBasicCounters;
  c.exact = {{kSlotRestarts, 1}, {kBadCrc, 0}, {kFramingErrors, 0}};
  Run run;
  start_run(run, c, options, checker);
  bool reported = false;
  for (const auto& pulse : run.bench->sobs) reported |= pulse.slot == 5;
  checker.check(reported, "no sob_valid for the out-of-sequence SOB of slot 000005");
  return finish(c, run, options, checker);
});

tb::Register queue_full("queue_full", "short", [](const tb::Options& options, tb::Checker& checker) {
  Case c;
  c.generator = full_rate(options.seed, 6);
  c.counters = {kGoodBursts, kBadCrc, kOrderDrops, kQueueFullDrops};
  c.exact = {{kFramingErrors, 0}};
  Run run;
  start_run(run, c, options, checker, [&](Run& r) {
    // mid-burst, then across an EOB and the next SOB, both for about 40 link_clk cycles
    r.bench->run_until(kLeadPs + 10 * kUs);
    uint64_t one = sob_pin_time(r, slot_of(c.generator, 1)) + 3 * kUs;
    uint64_t three = sob_pin_time(r, slot_of(c.generator, 4)) - 250 * kNs;
    r.bench->force_full(one, one + 500 * kNs);
    r.bench->force_full(three, three + 500 * kNs);
  });

  // the hits missing from each burst are the drops the model is told about
  rich::ReceiverOutput plain = rich::receive_link(run.model_stream, 0, rich::ModelConfig{}, rich::TimingInputs{});
  std::vector<rich::QueueDrop> drops;
  const auto& got = run.bench->commits;
  for (size_t i = 0; i < std::min(got.size(), plain.bursts.size()); i++) {
    const auto& e = plain.bursts[i];
    size_t g = 0;
    for (size_t h = 0; h < e.hits.size(); h++) {
      if (g < got[i].hits.size() && got[i].hits[g] == e.hits[h]) {
        g++;
        continue;
      }
      drops.push_back({0, e.slot, uint16_t(h)});
      // a dropped hit must have met q_full between its neighbours' pushes
      uint64_t from = g > 0 ? got[i].push_cycles[g - 1] : got[i].start_cycle;
      uint64_t to = g < got[i].push_cycles.size() ? got[i].push_cycles[g] : got[i].cycle;
      bool full = false;
      for (uint64_t cycle : run.bench->full_cycles) full |= cycle > from && cycle < to;
      checker.check(full, "hit %zu of slot %06x lost without q_full", h, e.slot);
    }
  }
  std::printf("  %zu hits dropped on q_full\n", drops.size());
  checker.check(drops.size() >= 20, "only %zu hits met q_full", drops.size());
  return finish(c, run, options, checker, drops);
});

// Reset mid-burst, then a reset that ends as a SOB reaches the pins.
tb::Register link_reset("link_reset", "short", [](const tb::Options& options, tb::Checker& checker) {
  Case c;
  c.generator = nominal(options.seed, 900);
  c.counters = {kGoodBursts, kBadCrc, kOrderDrops, kQueueFullDrops};
  Run run;
  std::vector<uint64_t> assert_times;
  uint32_t second_slot = 0;
  start_run(run, c, options, checker, [&](Run& r) {
    r.bench->run_until(kLeadPs + 10 * kUs);
    uint64_t first = sob_pin_time(r, slot_of(c.generator, busy_slot(c.generator, 3, 30))) + 16 * rich::kWordPs;
    r.bench->cfg_reset(first, first + 300 * kNs);
    assert_times.push_back(first);

    // wait for the rejoin, then time the next reset
    r.bench->run_until(first + 160 * kUs);
    uint32_t k = 0;
    while (sob_pin_time(r, slot_of(c.generator, k)) < r.bench->now() + 3 * kUs) k++;
    second_slot = slot_of(c.generator, k);
    uint64_t sob = sob_pin_time(r, second_slot);
    // link_rst falls three link_clk edges after cfg_rst
    r.bench->cfg_reset(sob - 2 * kUs, sob - 40 * kNs);
    assert_times.push_back(sob - 2 * kUs);
  });
  checker.check(run.bench->reset_ends.size() == 3, "%zu link resets ended, expected 3", run.bench->reset_ends.size());
  for (const auto& commit : run.bench->commits)
    checker.check(commit.slot() != second_slot, "burst %06x at the end of the reset was committed", second_slot);
  if (run.bench->reset_ends.size() == 3) {
    uint64_t end = run.bench->reset_ends[2];
    uint64_t sob = sob_pin_time(run, second_slot);
    std::printf("  second reset ended %.0f ns after the SOB of %06x reached the pins\n", (double(end) - double(sob)) * 1e-3,
                second_slot);
  }
  std::vector<uint64_t> outages;
  for (uint64_t t : assert_times) outages.push_back(model_time(run, t));
  return finish(c, run, options, checker, {}, outages);
});

// Ten clock stops, each from the word after one SOB to two to six words
// before the next, so that the link reset ends as that SOB reaches the pins. The reset ends when
// group_clk sees the clock again, which falls at another phase against the
// words every time. A SOB whose first bit reaches the pins in the first
// link_clk cycle after link_rst ends, or later, must be taken and its burst
// committed. An earlier one may be lost.
tb::Register first_cycle("first_cycle", "short", [](const tb::Options& options, tb::Checker& checker) {
  constexpr int kStops = 10;
  constexpr uint64_t kCyclePs = 12500;
  Case c;
  c.generator = nominal(options.seed, 700);
  rich::Scenario probe = rich::make_scenario(c.generator);
  const auto& plan = probe.links[0];
  std::vector<uint32_t> rejoin_slots;
  for (int s = 0; s < kStops; s++) {
    uint32_t cut = slot_of(c.generator, uint32_t(3 + 4 * s)), next = slot_of(c.generator, uint32_t(4 + 4 * s));
    size_t b = burst_index(plan, cut), n = burst_index(plan, next);
    if (!checker.check(b < plan.bursts.size() && n < plan.bursts.size(), "no burst for slot %06x or %06x", cut, next))
      return false;
    uint64_t from = plan.words[plan.bursts[b].sob_index + 1].start_ps;
    uint64_t resume = plan.words[plan.bursts[n].sob_index].start_ps - uint64_t(2 + s % 5) * rich::kWordPs;
    c.injections.push_back(inject(rich::Injection::kClockLoss, cut, 0, 0, double(resume - from) / 1000.0));
    rejoin_slots.push_back(next);
  }
  c.counters = {kGoodBursts, kBadCrc, kOrderDrops, kQueueFullDrops};
  c.exact = {{kLinkDownEvents, kStops}};
  Run run;
  start_run(run, c, options, checker);
  const LinkBench& bench = *run.bench;
  if (!checker.check(bench.reset_ends.size() == kStops + 1, "%zu link resets ended, expected power-up and %d clock stops",
                     bench.reset_ends.size(), kStops))
    return false;

  // The first cycle after the reset ends at reset_ends, so it starts one
  // cycle earlier. Offsets are from that start to the SOB's first bit.
  int first = 0;
  std::printf("  stop  SOB less the start of the first cycle  taken\n");
  for (int s = 0; s < kStops; s++) {
    uint64_t end = bench.reset_ends[size_t(s) + 1];
    const auto& stream = run.drive.links[0];
    uint64_t sob = run.bench->word_time(stream.bursts[burst_index(stream, rejoin_slots[size_t(s)])].sob_index);
    int64_t offset = int64_t(sob) - int64_t(end - kCyclePs);
    bool taken = false, reported = false;
    for (const auto& commit : bench.commits)
      taken |= commit.time_ps > end && commit.slot() == rejoin_slots[size_t(s)] && commit.count() > 0;
    for (const auto& pulse : bench.sobs)
      reported |= pulse.time_ps > sob && pulse.time_ps < sob + kUs && pulse.slot == rejoin_slots[size_t(s)];
    std::printf("  %4d  %+8.1f ns  %s\n", s, double(offset) * 1e-3, taken ? "yes" : "no");
    if (offset >= 0 && offset < int64_t(kCyclePs)) first++;
    if (offset >= 0) {
      checker.check(taken, "SOB of %06x %.1f ns after the first cycle after link reset %d began, its burst not "
                    "committed", rejoin_slots[size_t(s)], double(offset) * 1e-3, s + 1);
      checker.check(reported, "SOB of %06x %.1f ns after the first cycle after link reset %d began, no sob_valid",
                    rejoin_slots[size_t(s)], double(offset) * 1e-3, s + 1);
    }
  }
  checker.check(first > 0, "no SOB reached the pins in the first cycle after a link reset");

  // the SOB reports depend on which trial SOBs were taken, so only the
  // commits and counters are compared with the model here
  rich::ReceiverOutput expected = model_output(run, {}, {}, plant(options));
  compare_commits(expected.bursts, run.bench->commits, checker);
  compare_counters(c, expected.counters, *run.bench, checker);
  checker.check(run.bench->link_up, "link_up low at the end of the run");
  return true;
});

// Twelve group_rst pulses of 3 us, each released between 60 ns before and
// 61 ns after a SOB reaches the pins. Every SOB that arrives from the first
// group_clk cycle after the reset on must be reported on sob_valid, and the
// counters must count the bursts committed after the last reset.
tb::Register first_cycle_group("first_cycle_group", "short", [](const tb::Options& options, tb::Checker& checker) {
  constexpr int kResets = 12;
  Case c;
  c.generator = nominal(options.seed, 500);
  Run run;
  std::vector<uint32_t> slots;
  start_run(run, c, options, checker, [&](Run& r) {
    r.bench->run_until(kLeadPs + 10 * kUs);
    for (int k = 0; k < kResets; k++) {
      uint32_t slot = slot_of(c.generator, uint32_t(3 + 2 * k));
      uint64_t sob = sob_pin_time(r, slot);
      uint64_t release = uint64_t(int64_t(sob) - 60000 + 11000 * k);
      r.bench->group_reset(release - 3 * kUs, release);
      slots.push_back(slot);
    }
  });
  const LinkBench& bench = *run.bench;
  // the power-up reset ends first
  if (!checker.check(bench.group_reset_ends.size() == kResets + 1, "%zu group resets ended, expected %d",
                     bench.group_reset_ends.size(), kResets + 1))
    return false;

  int first = 0;
  std::printf("  reset  SOB less the start of the first cycle  reported\n");
  for (int k = 0; k < kResets; k++) {
    uint64_t start = bench.group_reset_ends[size_t(k) + 1];
    uint64_t sob = sob_pin_time(run, slots[size_t(k)]);
    int64_t offset = int64_t(sob) - int64_t(start);
    bool reported = false;
    for (const auto& pulse : bench.sobs)
      reported |= pulse.time_ps > start && pulse.time_ps < sob + kUs && pulse.slot == slots[size_t(k)];
    std::printf("  %5d  %+8.1f ns  %s\n", k, double(offset) * 1e-3, reported ? "yes" : "no");
    if (offset >= 0 && offset < 10000) first++;
    if (offset >= 0)
      checker.check(reported, "SOB of %06x %.1f ns after the first cycle after group reset %d began, no sob_valid",
                    slots[size_t(k)], double(offset) * 1e-3, k + 1);
  }
  checker.check(first > 0, "no SOB reached the pins in the first group_clk cycle after a group reset");

  uint64_t last = bench.group_reset_ends.back();
  uint32_t after = 0;
  for (const auto& commit : bench.commits)
    if (commit.time_ps > last) after += commit.count() > 0 || !commit.damage();
  checker.check(bench.counters[kGoodBursts] == after, "good_bursts is %u after the last group reset, %u bursts "
                "committed since", bench.counters[kGoodBursts], after);
  rich::ReceiverOutput expected = model_output(run, {}, {}, plant(options));
  compare_commits(expected.bursts, run.bench->commits, checker);
  checker.check(run.bench->link_up, "link_up low at the end of the run");
  return true;
});

// The order check examples of the receiver's own document, one burst each.
// Hits carry their position in the channel field, so a word shows which hit it is.
tb::Register order_examples("order_examples", "short", [](const tb::Options& options, tb::Checker& checker) {
  const std::vector<std::vector<uint16_t>> received = {
      {100, 200, 150, 300}, {100, 200, 90, 300}, {63000, 100, 200}, {100, 200, 63000, 300, 400}};
  const std::vector<std::vector<int>> written = {{0, 2, 3}, {0, 1, 3}, {1, 2}, {0, 1, 3, 4}};

  Run run;
  rich::LinkStream& stream = run.drive.links[0];
  std::vector<uint32_t> ideal;
  for (uint32_t k = 0; k < received.size() + 2; k++) {
    size_t sob_index = size_t((uint64_t(k + 1) * rich::kSlotPs + 500 * kNs) / rich::kWordPs);
    ideal.resize(sob_index, tb::kLinkIdleWord);
    const std::vector<uint16_t> times = k < received.size() ? received[k] : std::vector<uint16_t>{};
    rich::BurstRecord record;
    record.slot = 0x40 + k;
    record.sob_index = sob_index;
    record.sob_ps = sob_index * rich::kWordPs;
    record.hits_sent = record.hits_offered = uint16_t(times.size());
    stream.bursts.push_back(record);
    uint16_t crc = rich::crc16_update(0xFFFF, rich::sob_word(record.slot));
    ideal.push_back(rich::sob_word(record.slot));
    for (size_t h = 0; h < times.size(); h++) {
      uint32_t word = rich::hit_word(uint16_t(h + 1), times[h], 0);
      crc = rich::crc16_update(crc, word);
      ideal.push_back(word);
    }
    ideal.push_back(rich::eob_word(uint32_t(times.size()), crc, false));
  }
  ideal.resize(ideal.size() + 40, tb::kLinkIdleWord);
  for (size_t i = 0; i < ideal.size(); i++) stream.words.push_back({ideal[i], i * rich::kWordPs});
  run.model_stream = stream;

  run.setup = random_setup(options.seed);
  run.bench = std::make_unique<LinkBench>(run.setup, options.seed, checker);
  std::vector<uint32_t> words = ideal;
  words.resize(words.size() + 1000, tb::kLinkIdleWord);
  run.bench->load(stream, words);
  run.bench->run_until(kLeadPs + stream.words.back().start_ps + 12 * kUs);

  std::vector<rich::CommittedBurst> expected;
  for (size_t k = 0; k < received.size() + 2; k++) {
    rich::CommittedBurst burst;
    burst.slot = 0x40 + uint32_t(k);
    if (k < received.size()) {
      burst.damage = true;
      for (int h : written[k]) burst.hits.push_back(rich::hit_word(uint16_t(h + 1), received[k][size_t(h)], 0));
    }
    expected.push_back(burst);
  }
  compare_commits(expected, run.bench->commits, checker);
  checker.check(run.bench->counters[kOrderDrops] == 4, "order_drops is %u, the examples drop 4 hits",
                run.bench->counters[kOrderDrops]);

  rich::ReceiverOutput model = rich::receive_link(stream, 0, rich::ModelConfig{}, rich::TimingInputs{});
  for (size_t k = 0; k < std::min(model.bursts.size(), expected.size()); k++)
    if (model.bursts[k].hits != expected[k].hits)
      std::printf("  note: the model writes %zu hits for example %zu, the receiver document %zu\n",
                  model.bursts[k].hits.size(), k, expected[k].hits.size());
  return true;
});

// group_rst from inside a burst to just before the next SOB. The queue side
// does not notice, and the counters start again from the reset.
tb::Register group_reset("group_reset", "short", [](const tb::Options& options, tb::Checker& checker) {
  Case c;
  c.generator = nominal(options.seed, 80);
  Run run;
  uint64_t release = 0;
  start_run(run, c, options, checker, [&](Run& r) {
    r.bench->run_until(kLeadPs + 10 * kUs);
    uint64_t from = sob_pin_time(r, slot_of(c.generator, 2)) + 10 * rich::kWordPs;
    release = sob_pin_time(r, slot_of(c.generator, 3)) - 15 * kNs;
    r.bench->group_reset(from, release);
  });
  uint32_t after = 0;
  for (const auto& commit : run.bench->commits)
    if (commit.time_ps > release) after += commit.count() > 0 || !commit.damage();
  c.exact = {{kGoodBursts, after}, {kBadCrc, 0}, {kLinkDownEvents, 0}};
  rich::ReceiverOutput expected = model_output(run, {}, {}, plant(options));
  compare_commits(expected.bursts, run.bench->commits, checker);
  std::vector<ExpectedSob> sobs;
  for (const auto& sob : expected_sobs(expected, run.model_stream, *run.bench, checker))
    if (sob.pin_ps > release) sobs.push_back(sob);
  std::vector<SobPulse> later;
  for (const auto& pulse : run.bench->sobs)
    if (pulse.time_ps > release) later.push_back(pulse);
  compare_sobs(sobs, later, checker);
  compare_counters(c, expected.counters, *run.bench, checker);
  checker.check(run.bench->link_up, "link_up low at the end of the run");
  return true;
});

// Input cells that differ from the assumed ones

// Distance of a lane's sampling point from the nearer edge of its bit. The
// forwarded clock toggles in the middle of every bit, so a lane of skew s
// behind a delay d is sampled at (T/2 - s - d) mod T into its bit.
double eye_margin_ps(const Run& run, int lane) {
  double phase = std::fmod(0.5 * kBitPs - run.setup.skew_ps[lane] - run.bench->tap(lane) * kTapPs, kBitPs);
  if (phase < 0) phase += kBitPs;
  return std::min(phase, kBitPs - phase);
}

// The least margin that the receiver document gives for a tap step and an
// eye offset: a lane that sees both edges of its bit lies within two taps
// of the middle, and a lane that sees one edge lies the offset from it,
// within two taps and inside the tap range.
double least_margin_ps(int offset) {
  if (kTapPs <= 12.0) return 700.0;
  if (kTapPs >= 40.0) return offset == kEyeOffset ? 500.0 : 1400.0;
  return 1400.0;
}

// Half a bit time in taps of this build's step, held inside the range
int half_bit_taps() { return std::min(127, int(std::lround(0.5 * kBitPs / kTapPs))); }

void check_cells(const Run& run, int offset, tb::Checker& checker) {
  const LinkBench& bench = *run.bench;
  checker.check(bench.eye_found(), "eye_found low at the end of the run");
  checker.check(bench.gearing_reversed() == kQ3Oldest, "gearing_reversed is %d with the %s gearbox",
                int(bench.gearing_reversed()), kQ3Oldest ? "Q3-oldest" : "Q0-oldest");
  uint64_t up = 0;
  for (const auto& [t, level] : bench.link_up_edges)
    if (level) {
      up = t;
      break;
    }
  checker.check(up > 0 && up < bench.lead_ps(), "link_up rose at %.1f us, the stream starts at %.1f us", up * 1e-6,
                bench.lead_ps() * 1e-6);
  std::printf("  link_up at %.1f us, taps", up * 1e-6);
  double least = kBitPs;
  for (int lane = 0; lane < 4; lane++) {
    double margin = eye_margin_ps(run, lane);
    least = std::min(least, margin);
    std::printf(" %d (skew %.0f ps, margin %.0f ps)", bench.tap(lane), run.setup.skew_ps[lane], margin);
  }
  std::printf("\n");
  checker.check(least >= least_margin_ps(offset), "a lane is sampled %.0f ps from an edge, at least %.0f ps expected",
                least, least_margin_ps(offset));
}

// Four links, each with its own lane skews, come up and commit every burst.
// With +plant_offset the links are set 10 taps from their eye edge, which
// the margin check must report although every burst still passes.
void cells_links(const tb::Options& options, tb::Checker& checker, int offset) {
  int set = offset;
  for (const auto& arg : options.plusargs)
    if (arg == "+plant_offset") set = 10;
  for (uint64_t link = 0; link < 4; link++) {
    std::printf("  link %" PRIu64 "\n", link);
    Case c;
    c.generator = nominal(options.seed + link, 60);
    c.setup_seed = 16 * options.seed + link + 1;
    c.counters = kBasicCounters;
    c.exact = {{kRealignments, 0}, {kSlotRestarts, 0}, {kFramingErrors, 0}, {kLinkDownEvents, 0}};
    Run run;
    start_run(run, c, options, checker, [&](Run& r) {
      if (set != kEyeOffset) r.bench->set_link(0, kGearingAuto, set);
    });
    check_cells(run, offset, checker);
    finish(c, run, options, checker);
  }
}

tb::Register cells_bring_up("cells_bring_up", "cells", [](const tb::Options& options, tb::Checker& checker) {
  std::printf("  %s gearbox, %.0f ps taps\n", kQ3Oldest ? "Q3-oldest" : "Q0-oldest", kTapPs);
  cells_links(options, checker, kEyeOffset);
  return true;
});

// The eye offset set to half a bit time at this step
tb::Register cells_offset("cells_half_bit_offset", "cells", [](const tb::Options& options, tb::Checker& checker) {
  std::printf("  eye offset %d taps\n", half_bit_taps());
  cells_links(options, checker, half_bit_taps());
  return true;
});

// Every lane slips by one bit in back-to-back full bursts. The burst found
// at the new phase and every one after it must match the model.
tb::Register cells_realign("cells_realign", "cells", [](const tb::Options& options, tb::Checker& checker) {
  Case c;
  c.generator = full_rate(options.seed, 10);
  c.slip_slot = 4;
  c.slip_hit = 100;
  c.model_injections = {inject(rich::Injection::kBadCrc, 4)};
  c.counters = {kGoodBursts, kOverflowBursts, kQueueFullDrops};
  c.exact = {{kRealignments, 1}, {kLinkDownEvents, 0}, {kSlotRestarts, 0}};
  Run run;
  start_run(run, c, options, checker);
  check_cells(run, kEyeOffset, checker);

  rich::ReceiverOutput expected = model_output(run, {}, {}, plant(options));
  const rich::CommittedBurst* model_first = nullptr;
  for (const auto& burst : expected.bursts)
    if (burst.slot == slot_of(c.generator, 5)) model_first = &burst;
  const Commit* first = nullptr;
  for (const auto& commit : run.bench->commits)
    if (commit.slot() == slot_of(c.generator, 5)) first = &commit;
  if (checker.check(model_first && first, "the first burst after the realignment was not committed"))
    checker.check(first->hits == model_first->hits && !first->damage(),
                  "first burst after the realignment: %zu hits, model %zu", first->hits.size(),
                  model_first->hits.size());
  return finish(c, run, options, checker);
});

// The gearing forced the wrong way keeps the link in its eye search. Set
// back to automatic, the link finds the order by itself, starting from the
// forced one.
tb::Register gearing_forced("gearing_forced", "short", [](const tb::Options& options, tb::Checker& checker) {
  constexpr uint64_t kReleasePs = 150 * kUs;
  Case c;
  c.generator = nominal(options.seed, 60);
  c.lead_ps = 500 * kUs;
  c.counters = kBasicCounters;
  c.exact = {{kRealignments, 0}, {kFramingErrors, 0}, {kLinkDownEvents, 0}};
  Run run;
  bool up_early = true, eye_early = true;
  start_run(run, c, options, checker, [&](Run& r) {
    r.bench->set_link(0, kGearingQ3Oldest, kEyeOffset);
    r.bench->set_link(kReleasePs, kGearingAuto, kEyeOffset);
    r.bench->run_until(kReleasePs - kUs);
    up_early = r.bench->link_up;
    eye_early = r.bench->eye_found();
    checker.check(r.bench->gearing_reversed(), "gearing_reversed low while Q3 oldest is forced");
  });
  checker.check(!up_early && !eye_early, "link up (%d) or eye found (%d) with the gearing forced the wrong way",
                int(up_early), int(eye_early));
  uint64_t up = 0;
  for (const auto& [t, level] : run.bench->link_up_edges)
    if (level && !up) up = t;
  std::printf("  link_up %.1f us after the gearing was set to automatic\n", (double(up) - double(kReleasePs)) * 1e-6);
  check_cells(run, kEyeOffset, checker);
  return finish(c, run, options, checker);
});

// A change of the link settings while bursts flow takes the link down once.
// It searches its eye again in the gaps between bursts and rejoins.
tb::Register settings_change("settings_change", "short", [](const tb::Options& options, tb::Checker& checker) {
  Case c;
  c.generator = nominal(options.seed, 900);
  c.counters = {kGoodBursts, kBadCrc, kOrderDrops, kQueueFullDrops};
  c.exact = {{kLinkDownEvents, 1}};
  Run run;
  uint64_t change = 0;
  start_run(run, c, options, checker, [&](Run& r) {
    r.bench->run_until(kLeadPs + 10 * kUs);
    change = sob_pin_time(r, slot_of(c.generator, busy_slot(c.generator, 3, 30))) + 16 * rich::kWordPs;
    r.bench->set_link(change, kGearingQ0Oldest, 60);
  });
  checker.check(run.bench->reset_ends.size() == 2, "%zu link resets ended, expected power-up and the change",
                run.bench->reset_ends.size());
  if (run.bench->reset_ends.size() == 2) {
    uint64_t back = 0;
    for (const auto& [t, level] : run.bench->link_up_edges)
      if (level && t > run.bench->reset_ends[1] && !back) back = t;
    std::printf("  link reset %.0f ns after the change, link_up again %.1f us after it\n",
                (double(run.bench->reset_ends[1]) - double(change)) * 1e-3, (double(back) - double(change)) * 1e-6);
  }
  return finish(c, run, options, checker, {}, {model_time(run, change)});
});

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  return tb::run_tests(argc, argv);
}

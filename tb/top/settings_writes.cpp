// Top-level tests: fit settings written while events flow
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "bench.h"
#include "harness.h"
#include "host.h"
#include "rich_model.h"

namespace {

using tb::Board;
using tb::Checker;
using tb::Options;
using namespace tb::top;

constexpr uint32_t kFitBand = 0x500, kDecisionRound = 0x514;
constexpr uint64_t kLeadWritePs = 12 * kUs;

// Every event in flight at a write has left by the latency bound, so an event
// whose slot starts this long after the write's response must see the new set.
constexpr uint64_t kSettledPs = 100 * kUs;

struct SettingWrite {
  std::string label;
  uint64_t at_ps;
  uint32_t address, value;
  bool to_new;   // the set that holds after the write
};

// One event as the wire and the two sets of the model give it
struct EventView {
  const tb::ReceivedPrimitive* wire = nullptr;
  rich::Primitive old_set, new_set;
  bool have_new = false;
};

struct TwoSets {
  rich::ModelConfig new_model;
  std::vector<SettingWrite> lead;     // during the link lead-in, the old set
  std::vector<SettingWrite> writes;   // under traffic
  rich::Scenario scenario;
  std::shared_ptr<rich::TimingInputs> timing = std::make_shared<rich::TimingInputs>();
  std::map<uint64_t, EventView> events;   // by event time
  // an event in flight at a write that would show a mix of the two sets
  std::function<bool(const rich::Primitive& old_set, const rich::Primitive& new_set)> telling;
  const char* telling_what = "";
  int least_telling = 1;
};

// The run uses the old set as its model. Each primitive on the wire is then
// matched with the old and the new set's primitive of its event, and the new
// one replaces the expected primitive where only it matches, so that the
// bench's own comparison fails on a primitive that matches neither.
Spec two_set_spec(const char* name, uint32_t events, const rich::ModelConfig& old_model, std::shared_ptr<TwoSets> sets) {
  Spec spec = nominal(name, events);
  spec.model = old_model;
  spec.overflow_from_wire = true;
  spec.host = std::make_shared<tb::Host>();
  spec.step_ps = kUs / 4;
  spec.timing_seen = sets->timing;

  for (auto& w : sets->lead) {
    auto& request = spec.host->add(w.label, w.at_ps);
    request.write(w.address, w.value).read_value(w.address, w.value);
    request.check = [](Board& b, const tb::RegisterReply&, Checker& checker) {
      checker.check(b.now() < kDataPs, "old set written only at %.1f us, after the first burst", double(b.now()) / double(kUs));
    };
  }
  for (auto& w : sets->writes) spec.host->add(w.label, w.at_ps).write(w.address, w.value).read_value(w.address, w.value);

  spec.prepare = [sets](Spec& s, const rich::Scenario& scenario) {
    sets->scenario = scenario;
    rich::ModelOutput old_output = rich::expected_output(scenario, s.model, s.timing);
    rich::ModelOutput new_output = rich::expected_output(scenario, sets->new_model, s.timing);
    int differ = 0;
    for (size_t i = 0; i < old_output.primitives.size() && i < new_output.primitives.size(); i++)
      differ += !tb::same(old_output.primitives[i], new_output.primitives[i]);
    std::printf("  %d of %zu primitives differ between the old and the new set\n", differ, old_output.primitives.size());
  };

  const uint32_t start_slot = spec.generator.start_slot;
  spec.adjust_expected = [sets, start_slot](rich::ModelOutput& expected, const std::vector<tb::ReceivedPrimitive>& received) {
    rich::ModelOutput new_output = rich::expected_output(sets->scenario, sets->new_model, *sets->timing);
    for (auto& p : expected.primitives) sets->events[ticks(p.time, start_slot)].old_set = p;
    for (auto& p : new_output.primitives) {
      EventView& view = sets->events[ticks(p.time, start_slot)];
      view.new_set = p;
      view.have_new = true;
    }
    for (auto& r : received) {
      auto it = sets->events.find(ticks(r.primitive.time, start_slot));
      if (it != sets->events.end()) it->second.wire = &r;
    }
    for (auto& p : expected.primitives) {
      const EventView& view = sets->events[ticks(p.time, start_slot)];
      if (view.wire && view.have_new && !tb::same(view.wire->primitive, p) && tb::same(view.wire->primitive, view.new_set))
        p = view.new_set;
    }
  };

  auto host = spec.host;
  spec.final_check = [sets, host, start_slot](Board&, const rich::Scenario&, const rich::ModelOutput& expected,
                                              const std::vector<tb::ReceivedPrimitive>&, Checker& checker) {
    // the writes as the pins show them
    struct Seen {
      uint64_t sent_ps, answered_ps;
      bool to_new;
    };
    std::vector<Seen> seen;
    for (auto& w : sets->writes) {
      const tb::HostRequest* request = host->find(w.label);
      if (!checker.check(request && request->replied, "write %s not answered", w.label.c_str())) return;
      seen.push_back({request->sent_ps, request->reply.start_ps, w.to_new});
    }
    uint64_t first_new_ps = UINT64_MAX;
    for (auto& s : seen)
      if (s.to_new) first_new_ps = std::min(first_new_ps, s.sent_ps);
    const Seen& last = seen.back();

    std::map<uint32_t, uint64_t> first_sob;
    for (auto& record : expected.merge.slots) first_sob[record.slot] = kLeadPs + record.first_sob_ps;

    int only_old = 0, only_new = 0, both = 0, neither = 0, early = 0, stale = 0, settled = 0, telling = 0;
    for (auto& [key, view] : sets->events) {
      if (!view.wire || !view.have_new) continue;
      const rich::Primitive& wire = view.wire->primitive;
      const bool old_match = tb::same(wire, view.old_set), new_match = tb::same(wire, view.new_set);
      only_old += old_match && !new_match;
      only_new += new_match && !old_match;
      both += old_match && new_match;
      const uint64_t sob_ps = first_sob[wire.time.slot];
      const uint64_t left_ps = view.wire->frame_start_ps;
      const double sob_us = double(sob_ps) / double(kUs), left_us = double(left_ps) / double(kUs);

      if (!old_match && !new_match && ++neither <= 8)
        checker.fail("event at slot %u time %u (slot start %.2f us, sent %.2f us) matches neither set\n"
                     "  rtl %s\n  old %s\n  new %s",
                     unsigned((wire.time.slot - start_slot) & 0xFFFFFF), unsigned(wire.time.time), sob_us, left_us,
                     tb::describe(wire).c_str(), tb::describe(view.old_set).c_str(), tb::describe(view.new_set).c_str());

      // sent before the new set reached the board
      if (left_ps < first_new_ps && new_match && !old_match && ++early <= 4)
        checker.fail("event at slot %u time %u left at %.2f us with the new set, before its first write was sent",
                     unsigned((wire.time.slot - start_slot) & 0xFFFFFF), unsigned(wire.time.time), left_us);

      // started long after the last write
      if (sob_ps >= last.answered_ps + kSettledPs) {
        const bool final_match = last.to_new ? new_match : old_match;
        settled += !tb::same(view.old_set, view.new_set);
        if (!final_match && ++stale <= 4)
          checker.fail("event at slot %u time %u, slot start %.2f us, %.2f us after the last write, lacks the final set\n"
                       "  rtl %s\n  want %s",
                       unsigned((wire.time.slot - start_slot) & 0xFFFFFF), unsigned(wire.time.time), sob_us,
                       double(sob_ps - last.answered_ps) / double(kUs), tb::describe(wire).c_str(),
                       tb::describe(last.to_new ? view.new_set : view.old_set).c_str());
      }

      // in flight across a write that changed the set
      for (size_t k = 0; k < seen.size(); k++) {
        bool changed = k == 0 ? seen[k].to_new : seen[k].to_new != seen[k - 1].to_new;
        if (changed && sob_ps < seen[k].sent_ps && left_ps > seen[k].answered_ps && sets->telling(view.old_set, view.new_set)) {
          telling++;
          break;
        }
      }
    }
    std::printf("  primitives with the old set only %d, the new set only %d, either %d, neither %d\n", only_old, only_new,
                both, neither);
    std::printf("  %d events in flight across a change that %s, %d differing events started after the writes settled\n",
                telling, sets->telling_what, settled);
    checker.check(neither == 0, "%d primitives match neither set", neither);
    checker.check(early == 0, "%d primitives left with the new set before it was written", early);
    checker.check(stale == 0, "%d events started %.0f us after the last write without the final set", stale,
                  double(kSettledPs) / double(kUs));
    checker.check(only_old > 0 && only_new > 0, "%d primitives show only the old set and %d only the new, the test needs both",
                  only_old, only_new);
    checker.check(settled > 0, "no event that tells the sets apart started %.0f us after the last write",
                  double(kSettledPs) / double(kUs));
    checker.check(telling >= sets->least_telling, "%d events in flight across a change that %s, the test needs %d", telling,
                  sets->telling_what, sets->least_telling);
  };
  return spec;
}

// Decision round written 2, 1, 2, 1 twice over, 10 us apart, while multi-ring
// events arrive at 2 MHz. An event whose rounds straddle a write must still be
// tested as a candidate in exactly the round of one set.
tb::Register decision_round_test("settings_decision_round", "short", [](const Options& o, Checker& c) {
  auto sets = std::make_shared<TwoSets>();
  rich::ModelConfig old_model;
  old_model.fit.decision_round = 2;
  sets->new_model = old_model;
  sets->new_model.fit.decision_round = 1;
  const uint64_t first_ps = kDataPs + 3 * rich::kSlotPs;
  for (int k = 0; k < 8; k++) {
    uint32_t round = k % 2 ? 1 : 2;
    sets->writes.push_back({"decision round " + std::to_string(round) + " #" + std::to_string(k), first_ps + uint64_t(k) * 10 * kUs,
                            kDecisionRound, round, round == 1});
  }
  sets->telling = [](const rich::Primitive& a, const rich::Primitive& b) { return !tb::same(a, b); };
  sets->telling_what = "tell the sets apart";
  sets->least_telling = 3;

  Spec spec = two_set_spec("settings_decision_round", scaled(o, 420), old_model, sets);
  spec.generator.two_ring_fraction = 0.45;
  spec.generator.three_ring_fraction = 0.2;
  return run_spec(o, c, spec);
});

// Fit band written as 40 during the lead-in, then 64, 40, 64, 40, 64 while
// three-ring candidates are between their ring fits. Every ring of an event
// must be fitted with one band. A single write can fall where no event would
// show a mix, so the band goes back and forth.
tb::Register fit_band_test("settings_fit_band", "short", [](const Options& o, Checker& c) {
  auto sets = std::make_shared<TwoSets>();
  rich::ModelConfig old_model;
  old_model.fit.band = 40;
  sets->new_model = old_model;
  sets->new_model.fit.band = 64;
  sets->lead.push_back({"fit band 40", kLeadWritePs, kFitBand, 40, false});
  const uint64_t first_ps = kDataPs + 3 * rich::kSlotPs;
  for (int k = 0; k < 5; k++) {
    uint32_t band = k % 2 ? 40 : 64;
    sets->writes.push_back({"fit band " + std::to_string(band) + " #" + std::to_string(k), first_ps + uint64_t(k) * 7 * kUs,
                            kFitBand, band, band == 64});
  }
  sets->telling = [](const rich::Primitive& a, const rich::Primitive& b) {
    if (a.rings.size() != 3 || b.rings.size() != 3) return false;
    int differ = 0;
    for (size_t i = 0; i < 3; i++)
      differ += a.rings[i].center_x != b.rings[i].center_x || a.rings[i].center_y != b.rings[i].center_y ||
                a.rings[i].radius != b.rings[i].radius;
    return differ >= 2;
  };
  sets->telling_what = "are three-ring events with two or more rings apart";
  sets->least_telling = 1;

  Spec spec = two_set_spec("settings_fit_band", scaled(o, 320), old_model, sets);
  spec.generator.two_ring_fraction = 0.2;
  spec.generator.three_ring_fraction = 0.5;
  return run_spec(o, c, spec);
});

}  // namespace

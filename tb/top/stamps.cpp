// Top-level tests of the arrival stamp, the primitive ages and events across domain resets
#include <algorithm>
#include <cinttypes>
#include <cstdio>
#include <map>
#include <memory>
#include <set>
#include <string>
#include <vector>

#include "Vrich_top___024root.h"
#include "bench.h"
#include "board.h"
#include "harness.h"
#include "host.h"
#include "rich_model.h"

namespace {

using tb::Board;
using tb::Checker;
using tb::Options;
using namespace tb::top;

constexpr uint32_t kSnapshot = 0x014;
constexpr uint32_t kLatencyBins = 0x26000, kHitsPerEventBins = 0x24000;
constexpr uint64_t kTickPs = 10000;

constexpr uint32_t counter_address(int domain, int word) {
  return 0x10000 + 0x100 * uint32_t(domain) + 4 * uint32_t(word);
}
constexpr uint32_t kSent = counter_address(2, 9), kLate = counter_address(2, 10), kWorstAge = counter_address(2, 11);
constexpr uint32_t kEvents = counter_address(0, 45);

// The age on the board may fall short of the pins by the link receiver and
// transmitter latencies, which the interface document puts at a fraction of
// a microsecond, and may exceed it by one tick.
constexpr uint64_t kShortTicks = 100;

uint64_t last_word_ps(const rich::Scenario& scenario) {
  uint64_t last = 0;
  for (auto& stream : scenario.links)
    if (!stream.words.empty()) last = std::max(last, kLeadPs + stream.words.back().start_ps);
  return last;
}

// first SOB of a slot on the pins, from any link, 0 when none was sent
uint64_t first_sob_ps(const Board& board, const rich::Scenario& scenario, uint32_t slot) {
  uint64_t first = UINT64_MAX;
  for (int link = 0; link < 4; link++)
    for (auto& burst : scenario.links[size_t(link)].bursts)
      if (burst.slot == slot) {
        uint64_t t = board.word_time(link, burst.sob_index);
        if (t) first = std::min(first, t);
      }
  return first == UINT64_MAX ? 0 : first;
}

// Age on the pins of every primitive received: from the first SOB of its
// event's slot to the first preamble nibble of its datagram, in 10 ns ticks.
std::vector<uint64_t> pin_ages(const Board& board, const rich::Scenario& scenario,
                               const std::vector<tb::ReceivedPrimitive>& received) {
  std::vector<uint64_t> ages;
  for (auto& r : received) {
    uint64_t sob = first_sob_ps(board, scenario, r.primitive.time.slot);
    ages.push_back(sob && r.frame_start_ps > sob ? (r.frame_start_ps - sob) / kTickPs : 0);
  }
  return ages;
}

// SNAPSHOT, then the port A counters and the latency bins 0 to 63 and 511,
// once every primitive has left
void add_age_reads(Spec& spec, uint64_t at_ps) {
  auto& r = spec.host->add("ages", at_ps);
  r.write(kSnapshot, 0).read(kSent).read(kLate).read(kWorstAge);
  for (uint32_t bin = 0; bin < 64; bin++) r.read(kLatencyBins + 4 * bin);
  r.read(kLatencyBins + 4 * 511);
}

struct AgeReads {
  uint32_t sent = 0, late = 0, worst = 0, last_bin = 0;
  std::vector<uint32_t> bins;   // 0 to 63
};

bool age_reads(tb::Host& host, AgeReads& out, Checker& checker) {
  const tb::HostRequest* r = host.find("ages");
  if (!checker.check(r && r->replied && r->reply.results.size() == 69,
                     "the port A counters and latency bins were not read"))
    return false;
  const auto& words = r->reply.results;
  out.sent = words[1].data;
  out.late = words[2].data;
  out.worst = words[3].data;
  for (size_t k = 0; k < 64; k++) out.bins.push_back(words[4 + k].data);
  out.last_bin = words[68].data;
  return true;
}

// The board's sent and late counts, worst age and latency bins against the
// ages on the pins, one sample per primitive in the bins of its age in order
void compare_ages(tb::Host& host, Checker& checker, size_t sent, std::vector<uint64_t> ages) {
  AgeReads board_ages;
  if (!age_reads(host, board_ages, checker)) return;
  uint64_t pins_worst = ages.empty() ? 0 : *std::max_element(ages.begin(), ages.end());
  checker.check(board_ages.sent == sent, "port A counted %u primitives sent, the wire shows %zu", board_ages.sent,
                sent);
  checker.check(board_ages.late == 0, "%u primitives counted late", board_ages.late);
  checker.check(board_ages.worst <= pins_worst + 1 && board_ages.worst + kShortTicks > pins_worst,
                "worst age %u ticks, the pins show %" PRIu64, board_ages.worst, pins_worst);

  std::vector<uint64_t> samples;
  for (uint64_t bin = 0; bin < 64; bin++)
    for (uint32_t n = 0; n < board_ages.bins[bin] && samples.size() < 1000; n++) samples.push_back(bin);
  checker.check(board_ages.last_bin == 0, "%u ages in the last latency bin", board_ages.last_bin);
  checker.check(samples.size() == sent, "%zu latency samples in bins 0 to 63, %zu primitives sent", samples.size(),
                sent);
  std::sort(ages.begin(), ages.end());
  int wrong = 0;
  for (size_t k = 0; k < samples.size() && k < ages.size(); k++) {
    uint64_t low = (ages[k] - std::min(ages[k], kShortTicks - 1)) / 64, high = (ages[k] + 1) / 64;
    if ((samples[k] < low || samples[k] > high) && ++wrong <= 5)
      checker.fail("latency sample %zu in bin %" PRIu64 ", the pins give %.2f us (bins %" PRIu64 " to %" PRIu64 ")",
                   k, samples[k], double(ages[k]) / 100.0, low, high);
  }
  checker.check(wrong == 0, "%d latency samples outside the bins of the pins' ages", wrong);
  std::printf("  %u sent, %u late, worst age %u ticks on the board, %" PRIu64 " on the pins\n", board_ages.sent,
              board_ages.late, board_ages.worst, pins_worst);
}

// The slot of the sixth event gets a link 0 burst of 72 hits, about 1.8 us
// on the pins, filled up with hits that form no group, while the other links
// send short bursts. Every burst of the slot ends within the 2 us lateness limit of its
// first SOB, so the merger decides the slot before its timer runs out. The
// arrival stamp is still the first SOB, so every primitive's age, in the
// worst age and the latency histogram, must lie within a microsecond below
// its age on the pins.
tb::Register arrival_stamp_test("arrival_stamp_long_burst", "short", [](const Options& o, Checker& c) {
  Spec spec = nominal("arrival_stamp_long_burst", 12);
  spec.host = std::make_shared<tb::Host>();
  spec.step_ps = kUs / 4;
  spec.generator.event_rate_hz = 0.4e6;
  auto long_slot = std::make_shared<uint32_t>(0);
  constexpr size_t kLongBurstHits = 72;

  spec.shape_run = [long_slot](rich::Run& run) {
    if (run.events.size() < 6) return;
    const uint64_t slot_index = run.events[5].first_tick / rich::kSlotTicks;
    *long_slot = uint32_t((run.config.start_slot + slot_index) & 0xFFFFFF);
    const uint64_t begin = slot_index * rich::kSlotTicks, end = begin + rich::kSlotTicks;
    std::set<uint64_t> taken;
    size_t link0 = 0;
    for (auto& hit : run.hits)
      if (hit.tick >= begin && hit.tick < end) {
        taken.insert(hit.tick);
        link0 += (hit.channel >> 9) == 0;
      }

    // filler hits at least 3 ns from every other hit, each its own group
    uint64_t tick = begin + 1000;
    for (uint16_t k = 0; link0 < kLongBurstHits && tick < end - 1000; tick += 500) {
      auto near = taken.lower_bound(tick - 30);
      if (near != taken.end() && *near <= tick + 30) continue;
      rich::GeneratedHit hit;
      hit.tick = tick;
      hit.channel = uint16_t((61 * k++ + 7) % 512);
      run.hits.push_back(hit);
      link0++;
    }
    std::sort(run.hits.begin(), run.hits.end(), [](const rich::GeneratedHit& a, const rich::GeneratedHit& b) {
      return a.tick != b.tick ? a.tick < b.tick : a.channel < b.channel;
    });
  };

  spec.prepare = [](Spec& s, const rich::Scenario& scenario) { add_age_reads(s, last_word_ps(scenario) + 110 * kUs); };

  auto host = spec.host;
  spec.final_check = [host, long_slot](Board& board, const rich::Scenario& scenario, const rich::ModelOutput&,
                                       const std::vector<tb::ReceivedPrimitive>& received, Checker& checker) {
    // the long slot on the pins
    uint64_t first = first_sob_ps(board, scenario, *long_slot), last_eob = 0, link0_ps = 0;
    for (int link = 0; link < 4; link++)
      for (auto& burst : scenario.links[size_t(link)].bursts)
        if (burst.slot == *long_slot) {
          uint64_t sob = board.word_time(link, burst.sob_index);
          uint64_t eob = board.word_time(link, burst.sob_index + burst.hits_sent + 1);
          last_eob = std::max(last_eob, eob);
          if (link == 0 && eob > sob) link0_ps = eob - sob;
        }
    std::printf("  slot %06x: link 0 burst %.2f us, last EOB %.2f us after the first SOB\n", *long_slot,
                double(link0_ps) / double(kUs), double(last_eob - first) / double(kUs));
    checker.check(first && link0_ps >= 1800 * 1000 && last_eob < first + 2 * kUs,
                  "slot %06x does not have a link 0 burst of 1.8 us ending within 2 us of its first SOB", *long_slot);

    std::vector<uint64_t> ages = pin_ages(board, scenario, received);

    // the long slot's primitives and their bins
    for (size_t k = 0; k < received.size(); k++)
      if (received[k].primitive.time.slot == *long_slot)
        std::printf("  primitive at %06x:%u: %.2f us on the pins, bins %" PRIu64 " to %" PRIu64 " expected\n",
                    *long_slot, unsigned(received[k].primitive.time.time), double(ages[k]) / 100.0,
                    (ages[k] - std::min(ages[k], kShortTicks - 1)) / 64, (ages[k] + 1) / 64);

    compare_ages(*host, checker, received.size(), ages);
  };
  return run_spec(o, c, spec);
});

// The oscillator stops for 30 us from a microsecond before the first SOB of
// a slot, so the merger releases the slot while sys_clk is in reset. With the
// bench's settle count of 256 cycles the reset lasts about 33 us, as it does
// with the default count after a 2 us stop. The slot begins with an event of at least 20 hits, and
// the latency buffer takes no hit during the reset, so the event must wait
// for its rest and still be grouped, fitted and sent whole. Only primitives
// waiting to be sent may be lost, which are those of earlier slots.
tb::Register reset_sys_open_event_test("reset_sys_open_event", "short", [](const Options& o, Checker& c) {
  Spec spec = nominal("reset_sys_open_event", 80);
  spec.host = std::make_shared<tb::Host>();
  spec.step_ps = kUs / 4;
  spec.generator.event_rate_hz = 1.5e6;
  spec.generator.photons_per_ring = 12.0;
  spec.generator.three_ring_fraction = 0.05;
  spec.sequence_restarts = 1;
  spec.check_sram_count = false;
  auto opened = std::make_shared<rich::EventTime>();
  auto big_hits = std::make_shared<size_t>(0);
  auto slot_index = std::make_shared<uint64_t>(0);   // from the first data slot
  constexpr size_t kLeast = 20;
  constexpr uint64_t kClearTicks = 600;

  // The largest event is moved to the start of the first slot from the
  // third on whose first 60 ns hold no other event, and the noise hits there
  // are dropped, so that it leads the slot in the merged stream.
  spec.shape_run = [opened, big_hits, slot_index](rich::Run& run) {
    std::map<int32_t, size_t> count;
    for (auto& hit : run.hits)
      if (hit.event >= 0) count[hit.event]++;
    int32_t big = -1;
    for (auto& [event, n] : count)
      if (big < 0 || n > count[big]) big = event;
    if (big < 0) return;
    for (uint64_t index = 2; index < run.slot_count && !*slot_index; index++) {
      bool clear = true;
      for (auto& hit : run.hits)
        clear &= hit.event < 0 || hit.event == big || hit.tick < index * rich::kSlotTicks ||
                 hit.tick >= index * rich::kSlotTicks + kClearTicks;
      if (clear) *slot_index = index;
    }
    if (!*slot_index) return;
    *big_hits = count[big];

    const uint64_t begin = *slot_index * rich::kSlotTicks, at = begin + 200;
    uint64_t first = UINT64_MAX;
    for (auto& hit : run.hits)
      if (hit.event == big) first = std::min(first, hit.tick);
    std::vector<rich::GeneratedHit> hits;
    for (auto& hit : run.hits) {
      if (hit.event == big) {
        rich::GeneratedHit moved = hit;
        moved.tick = hit.tick - first + at;
        hits.push_back(moved);
      } else if (hit.tick < begin || hit.tick >= begin + kClearTicks) {
        hits.push_back(hit);
      }
    }
    for (auto& event : run.events)
      if (int32_t(event.index) == big) {
        event.time_ns += (double(at) - double(first)) / 10.0;
        event.first_tick = at;
      }
    std::sort(hits.begin(), hits.end(), [](const rich::GeneratedHit& a, const rich::GeneratedHit& b) {
      return a.tick != b.tick ? a.tick < b.tick : a.channel < b.channel;
    });
    run.hits = hits;
    *opened = rich::tick_time(at, run.config.start_slot);
  };

  auto stop_ps = std::make_shared<uint64_t>(0);
  spec.prepare = [stop_ps, slot_index](Spec& s, const rich::Scenario& scenario) {
    const uint32_t slot = (s.generator.start_slot + uint32_t(*slot_index)) & 0xFFFFFF;
    uint64_t first = UINT64_MAX;
    for (auto& stream : scenario.links)
      for (auto& burst : stream.bursts)
        if (burst.slot == slot) first = std::min(first, burst.sob_ps);
    // A frame on port A would be cut short on the pins, so the stop waits for its end.
    const uint64_t from_ps = kLeadPs + first - kUs;
    s.actions.push_back({from_ps, [stop_ps](Board& b) {
                           auto running = std::make_shared<bool>(false);
                           b.after_eval = [stop_ps, running, &b]() {
                             if (!*stop_ps && !b.port_a.busy()) {
                               *stop_ps = b.now();
                               b.stop_osc();
                             } else if (*stop_ps && !*running && b.now() >= *stop_ps + 30 * kUs) {
                               b.start_osc();
                               *running = true;
                             }
                           };
                         }});

    auto& r = s.host->add("groups", last_word_ps(scenario) + 110 * kUs);
    r.write(kSnapshot, 0).read(kEvents);
    for (uint32_t bin = 0; bin < 64; bin++) r.read(kHitsPerEventBins + 4 * bin);
  };

  // primitives of the slots before the reset may have waited in port A
  const uint32_t start_slot = spec.generator.start_slot;
  spec.adjust_expected = [start_slot, slot_index](rich::ModelOutput& expected,
                                                  const std::vector<tb::ReceivedPrimitive>& received) {
    std::set<uint64_t> sent;
    for (auto& r : received) sent.insert(ticks(r.primitive.time, start_slot));
    std::vector<rich::Primitive> kept;
    for (auto& p : expected.primitives) {
      uint64_t key = ticks(p.time, start_slot);
      if (key / rich::kSlotTicks < *slot_index && !sent.count(key)) {
        std::printf("  lost in the sys_clk reset: %s\n", tb::describe(p).c_str());
        continue;
      }
      kept.push_back(p);
    }
    expected.primitives = kept;
  };

  auto host = spec.host;
  spec.final_check = [host, opened, big_hits, stop_ps](Board&, const rich::Scenario&, const rich::ModelOutput& expected,
                                                      const std::vector<tb::ReceivedPrimitive>& received,
                                                      Checker& checker) {
    checker.check(*big_hits >= kLeast, "the event that leads the slot has %zu hits, the test needs %zu", *big_hits,
                  kLeast);
    uint64_t release = 0;
    for (auto& record : expected.merge.slots)
      if (record.slot == opened->slot) release = kLeadPs + record.release_ps;
    std::printf("  oscillator stopped at %.3f us, slot %06x released by the model at %.3f us, first event %u hits\n",
                double(*stop_ps) / double(kUs), opened->slot, double(release) / double(kUs), unsigned(*big_hits));
    checker.check(release > *stop_ps + 200000, "the oscillator stops less than 200 ns before the slot's release");

    // the opening event on the wire, whole
    const rich::ModelEvent* event = nullptr;
    for (auto& e : expected.events)
      if (e.meta.time.slot == opened->slot && e.meta.time.time == opened->time) event = &e;
    if (!checker.check(event, "no model event opens at %06x:%u", opened->slot, unsigned(opened->time))) return;
    int on_wire = 0;
    for (auto& r : received)
      on_wire += r.primitive.time.slot == opened->slot && r.primitive.time.time >= opened->time &&
                 r.primitive.time.time <= opened->time + 300;
    checker.check(on_wire == 1, "%d primitives for the event at %06x:%u, expected 1", on_wire, opened->slot,
                  unsigned(opened->time));
    std::printf("  event at %06x:%u: %zu hits in the model, %d primitives on the wire\n", opened->slot,
                unsigned(opened->time), event->record.hits.size(), on_wire);

    // the grouper's own count of events and hits per event
    const tb::HostRequest* r = host->find("groups");
    if (!checker.check(r && r->replied && r->reply.results.size() == 66, "grouper counters and bins were not read"))
      return;
    uint32_t events = r->reply.results[1].data;
    checker.check(events == expected.events.size(), "grouper counted %u events, the model %zu", events,
                  expected.events.size());
    std::vector<uint32_t> want(64);
    for (auto& e : expected.events)
      if (!e.record.hits.empty()) want[std::min<size_t>(63, e.record.hits.size() - 1)]++;
    int wrong = 0;
    for (size_t bin = 0; bin < 64; bin++) {
      uint32_t got = r->reply.results[2 + bin].data;
      if (got != want[bin] && ++wrong <= 5)
        checker.fail("events of %zu hits: %u, model %u", bin + 1, got, want[bin]);
    }
    checker.check(wrong == 0, "%d bins of the hits per event differ from the model", wrong);
  };
  return run_spec(o, c, spec);
});

// Primitives flow into port A at 1 MHz of events when the experiment clock
// stops for 1 us, which resets group_clk and fit_clk and restarts the
// timebase. Each of four stops comes a little later after a primitive has
// been handed to port A, so that primitives stamped before the reset reach
// port A before, while and after it sees the restart. A primitive stamped
// before a reset and aged after it has begun must be counted as sent, but
// neither late nor in the worst age or the latency histogram.
struct StopState {
  std::vector<uint64_t> delays_ps = {0, 40000, 80000, 120000};   // after a hand-over
  size_t next = 0;
  uint64_t armed_ps = 0, stop_ps = 0, start_ps = 0;
  bool clock = false, stopped = false;
  std::vector<uint64_t> stops;   // pin times of the stops
};

tb::Register reset_ages_in_flight_test("reset_ages_in_flight", "short", [](const Options& o, Checker& c) {
  Spec spec = nominal("reset_ages_in_flight", 130);
  spec.host = std::make_shared<tb::Host>();
  spec.step_ps = kUs / 4;
  spec.generator.event_rate_hz = 1.0e6;
  spec.excused_first = 0;
  spec.excused_last = 0xFFFFFF;
  constexpr uint64_t kStopGapPs = 25 * kUs;

  auto state = std::make_shared<StopState>();
  spec.actions.push_back({kDataPs, [state](Board& b) {
                            state->armed_ps = b.now() + kStopGapPs;
                            b.after_eval = [state, &b]() {
                              StopState& s = *state;
                              const auto& root = *b.dut().rootp;
                              const uint64_t now = b.now();
                              if (s.stopped) {
                                if (now >= s.start_ps) {
                                  b.start_exp_clock();
                                  s.stopped = false;
                                  s.next++;
                                  s.armed_ps = now + kStopGapPs;
                                }
                                return;
                              }
                              if (s.next >= s.delays_ps.size()) return;
                              if (s.stop_ps && now >= s.stop_ps) {
                                b.stop_exp_clock();
                                s.stops.push_back(now);
                                s.stopped = true;
                                s.start_ps = now + kUs;
                                s.stop_ps = 0;
                                return;
                              }
                              bool rising = root.rich_top__DOT__sys_clk && !s.clock;
                              s.clock = root.rich_top__DOT__sys_clk;
                              if (rising && !s.stop_ps && now >= s.armed_ps && root.rich_top__DOT__prim_valid &&
                                  root.rich_top__DOT__prim_ready)
                                s.stop_ps = now + s.delays_ps[s.next];
                            };
                          }});

  spec.prepare = [](Spec& s, const rich::Scenario& scenario) { add_age_reads(s, last_word_ps(scenario) + 110 * kUs); };

  auto host = spec.host;
  spec.final_check = [host, state](Board& board, const rich::Scenario& scenario, const rich::ModelOutput&,
                                   const std::vector<tb::ReceivedPrimitive>& received, Checker& checker) {
    board.after_eval = nullptr;
    checker.check(state->stops.size() == state->delays_ps.size(), "%zu of %zu experiment clock stops made",
                  state->stops.size(), state->delays_ps.size());
    AgeReads board_ages;
    if (!age_reads(*host, board_ages, checker)) return;

    // Stamped before a stop and sent after it has begun means no valid age.
    // The PLL loses lock within 1.5 reference periods, so a datagram that
    // starts within 100 ns of a stop may still have been aged before the reset.
    constexpr uint64_t kLockLossPs = 100000;
    std::vector<uint64_t> ages = pin_ages(board, scenario, received);
    int without = 0, unsure = 0;
    uint64_t valid_worst = 0;
    for (size_t k = 0; k < received.size(); k++) {
      uint64_t sob = first_sob_ps(board, scenario, received[k].primitive.time.slot);
      uint64_t frame = received[k].frame_start_ps;
      bool none = false, maybe = false;
      for (uint64_t stop : state->stops)
        if (sob < stop && frame >= stop) (frame >= stop + kLockLossPs ? none : maybe) = true;
      without += none;
      unsure += maybe && !none;
      if (!none) valid_worst = std::max(valid_worst, ages[k]);
    }
    std::printf("  stops at");
    for (uint64_t stop : state->stops) std::printf(" %.3f", double(stop) / double(kUs));
    std::printf(" us; %zu primitives sent, %d stamped before a reset and sent after it, %d within 100 ns of one\n",
                received.size(), without, unsure);
    checker.check(without > 0, "no primitive was stamped before a reset and sent after it, the test needs one");

    uint32_t samples = 0, highest = 0;
    for (uint32_t bin = 0; bin < 64; bin++)
      if (board_ages.bins[bin]) samples += board_ages.bins[bin], highest = bin;
    const uint32_t valid = uint32_t(received.size()) - uint32_t(without);
    std::printf("  %u sent, %u late, worst age %u ticks, %u samples in bins 0 to 63 up to bin %u, %u in bin 511\n",
                board_ages.sent, board_ages.late, board_ages.worst, samples, highest, board_ages.last_bin);
    checker.check(board_ages.sent == received.size(), "port A counted %u primitives sent, the wire shows %zu",
                  board_ages.sent, received.size());
    checker.check(board_ages.late == 0, "%u primitives counted late across the resets", board_ages.late);
    checker.check(board_ages.worst <= valid_worst + 1, "worst age %u ticks, the pins show at most %" PRIu64,
                  board_ages.worst, valid_worst);
    checker.check(board_ages.last_bin == 0, "%u ages in the last latency bin", board_ages.last_bin);
    checker.check(samples + uint32_t(unsure) >= valid && samples <= valid,
                  "%u latency samples, %u primitives with a valid age and %d undecided", samples, valid, unsure);
    checker.check(highest <= (valid_worst + 1) / 64, "latency samples up to bin %u, the pins give at most bin %" PRIu64,
                  highest, (valid_worst + 1) / 64);
  };
  return run_spec(o, c, spec);
});

// First SOB of a slot on the pins among the links whose SOB for it arrives
// in the slot period that follows the slot, 0 when none does. A board
// numbered ahead sends its SOB a whole number of periods early, which the
// pins' age leaves out.
uint64_t in_period_sob_ps(const Board& board, const rich::Scenario& scenario, uint32_t run_start, uint32_t slot) {
  const uint64_t close = (uint64_t((slot - run_start) & 0xFFFFFF) + 1) * rich::kSlotPs;
  uint64_t first = UINT64_MAX;
  for (int link = 0; link < 4; link++)
    for (auto& burst : scenario.links[size_t(link)].bursts)
      if (burst.slot == slot && burst.sob_ps >= close && burst.sob_ps < close + rich::kSlotPs) {
        uint64_t t = board.word_time(link, burst.sob_index);
        if (t) first = std::min(first, t);
      }
  return first == UINT64_MAX ? 0 : first;
}

// Board 3 restarts its numbering five slots ahead from the third data slot
// on and stays there, in sequence with itself, so its SOB for slot s + 5
// comes with the others' SOBs for s. Its bursts numbered past the run are
// sent as idle. The arrival stamp must still come from the others' SOBs, so
// that every age on the board lies within a microsecond below the age on
// the pins, also in the slots whose events have no hit of board 3.
tb::Register stamp_board_ahead_test("stamp_board_ahead", "short", [](const Options& o, Checker& c) {
  Spec spec = nominal("stamp_board_ahead", 32);
  spec.host = std::make_shared<tb::Host>();
  spec.step_ps = kUs / 4;
  spec.generator.event_rate_hz = 0.4e6;
  spec.own_links = true;
  constexpr uint32_t kAhead = 5, kFirstAhead = kLeadSlots + 2;   // slot index from the run start

  // the bench's lead-in, then board 3 renumbered with its CRCs made good
  rich::GeneratorConfig generator = spec.generator;
  generator.seed = o.seed * 1000003 + 811;
  rich::Run run = rich::generate_run(generator);
  const uint64_t shift = uint64_t(kLeadSlots) * rich::kSlotTicks;
  run.config.start_slot = (spec.generator.start_slot - kLeadSlots) & 0xFFFFFF;
  for (auto& hit : run.hits) hit.tick += shift;
  run.slot_count += kLeadSlots;
  run.end_tick += shift;
  spec.links = rich::encode_links(run, spec.encoder, {});
  const uint32_t run_start = run.config.start_slot, run_slots = run.slot_count;

  rich::LinkStream& board3 = spec.links[3];
  std::vector<rich::BurstRecord> kept;
  for (auto burst : board3.bursts) {
    const uint32_t index = (burst.slot - run_start) & 0xFFFFFF;
    const size_t eob = burst.sob_index + burst.hits_sent + 1;
    if (!c.check(eob < board3.words.size() && board3.words[burst.sob_index].word == rich::sob_word(burst.slot),
                 "link 3 burst for slot %06x is not where its record puts it", burst.slot))
      return false;
    if (index < kFirstAhead) {
      kept.push_back(burst);
      continue;
    }
    if (index + kAhead >= run_slots) {
      for (size_t i = burst.sob_index; i <= eob; i++) board3.words[i].word = rich::kIdleWord;
      continue;
    }
    burst.slot = (burst.slot + kAhead) & 0xFFFFFF;
    board3.words[burst.sob_index].word = rich::sob_word(burst.slot);
    uint16_t crc = rich::crc16_update(0xFFFF, board3.words[burst.sob_index].word);
    for (size_t i = burst.sob_index + 1; i < eob; i++) crc = rich::crc16_update(crc, board3.words[i].word);
    board3.words[eob].word = (board3.words[eob].word & 0xFFFF0000u) | crc;
    kept.push_back(burst);
  }
  board3.bursts = kept;
  const uint32_t first_early = (run_start + kFirstAhead + kAhead) & 0xFFFFFF;

  spec.prepare = [](Spec& s, const rich::Scenario& scenario) { add_age_reads(s, last_word_ps(scenario) + 110 * kUs); };

  auto host = spec.host;
  spec.final_check = [host, run_start, first_early](Board& board, const rich::Scenario& scenario,
                                                   const rich::ModelOutput&,
                                                   const std::vector<tb::ReceivedPrimitive>& received,
                                                   Checker& checker) {
    // board 3's SOB for the first slot it numbers ahead
    uint64_t early = 0;
    for (auto& burst : scenario.links[3].bursts)
      if (burst.slot == first_early) early = board.word_time(3, burst.sob_index);
    uint64_t others = in_period_sob_ps(board, scenario, run_start, first_early);
    std::printf("  slot %06x: board 3's SOB %.2f us before the first of the others\n", first_early,
                (double(others) - double(early)) / double(kUs));
    checker.check(early && others > early + 30 * kUs, "board 3's SOB for slot %06x is not about 32 us early",
                  first_early);

    std::vector<uint64_t> ages;
    size_t after = 0;
    for (auto& r : received) {
      uint64_t sob = in_period_sob_ps(board, scenario, run_start, r.primitive.time.slot);
      ages.push_back(sob && r.frame_start_ps > sob ? (r.frame_start_ps - sob) / kTickPs : 0);
      after += rich::slot_newer(r.primitive.time.slot, first_early) || r.primitive.time.slot == first_early;
    }
    checker.check(received.size() >= 12 && after >= 6,
                  "%zu primitives, %zu of them from slot %06x on, the test needs 12 and 6", received.size(), after,
                  first_early);

    compare_ages(*host, checker, received.size(), ages);
  };
  return run_spec(o, c, spec);
});

}  // namespace

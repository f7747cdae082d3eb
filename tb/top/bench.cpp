// Top-level bench: the run of one test and its comparison with the model
#include <algorithm>
#include <array>
#include <cinttypes>
#include <cstdio>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "bench.h"

namespace tb::top {

std::vector<MergedSlot> merged_slots(const tb::ZbtSram& sram) {
  std::vector<MergedSlot> slots;
  for (auto& w : sram.writes) {
    unsigned tag = unsigned(w.word >> 34) & 3;
    if (tag == 2) {
      MergedSlot slot;
      slot.slot = uint32_t(w.word & 0xFFFFFF);
      slot.damage = uint8_t(((w.word >> 30) & 3) | (((w.word >> 32) & 3) << 2));
      slot.time_ps = w.time_ps;
      slots.push_back(slot);
    } else if (tag == 0 && !slots.empty()) {
      tb::ReadoutHit hit;
      hit.link = uint8_t((w.word >> 32) & 3);
      hit.flags = uint8_t((w.word >> 28) & 7);
      hit.channel = uint16_t((w.word >> 16) & 0x1FF);
      hit.slot = slots.back().slot;
      hit.time = uint16_t(w.word & 0xFFFF);
      slots.back().hits.push_back(hit);
    }
  }
  return slots;
}

uint64_t ticks(const rich::EventTime& t, uint32_t start_slot) {
  return uint64_t((t.slot - start_slot) & 0xFFFFFF) * rich::kSlotTicks + t.time;
}

WaitReport (*attach_wait_probe)(Board& board, const Options& options) = nullptr;

namespace {

// Pin arrival of every hit word, by its event time, to find the earliest hit
// of a primitive's window.
struct Arrivals {
  std::vector<std::pair<uint64_t, std::pair<int, size_t>>> hits;   // tick, (link, word index)

  void build(const rich::LinkStreams& streams, uint32_t start_slot) {
    for (int link = 0; link < 4; link++) {
      // a lane slip shifts every later word, so read the words as a realigned receiver would
      std::vector<uint32_t> words = rich::realigned_words(streams[size_t(link)]);
      bool in_burst = false;
      uint32_t slot = 0;
      for (size_t i = 0; i < words.size(); i++) {
        uint32_t w = words[i];
        uint8_t top = uint8_t(w >> 24);
        if (top == rich::kSobCode) {
          in_burst = true;
          slot = w & 0xFFFFFF;
        } else if (top == rich::kEobCode || top == rich::kEobOverflowCode || w == rich::kIdleWord) {
          in_burst = false;
        } else if (in_burst && !(w >> 31)) {
          uint64_t tick = uint64_t((slot - start_slot) & 0xFFFFFF) * rich::kSlotTicks + (w & 0xFFFF);
          hits.push_back({tick, {link, i}});
        }
      }
    }
    std::sort(hits.begin(), hits.end());
  }

  uint64_t earliest(const Board& board, uint64_t tick, uint64_t window) const {
    uint64_t best = UINT64_MAX;
    auto it = std::lower_bound(hits.begin(), hits.end(), std::make_pair(tick, std::make_pair(-1, size_t(0))));
    for (; it != hits.end() && it->first <= tick + window; ++it) {
      uint64_t t = board.word_time(it->second.first, it->second.second);
      if (t) best = std::min(best, t);
    }
    return best;
  }
};

// Grouping, fits and primitives of the model, fed with the merged stream
rich::ModelOutput output_from_merged(const std::vector<MergedSlot>& merged, const rich::ModelConfig& config) {
  rich::ModelOutput out;
  for (auto& m : merged) {
    rich::SlotRecord record;
    record.slot = m.slot;
    record.damage = m.damage;
    record.hits = uint16_t(m.hits.size());
    out.merge.slots.push_back(record);
    for (auto& h : m.hits) {
      rich::MergedHit hit;
      hit.link = h.link;
      hit.channel = h.channel;
      hit.flags = h.flags;
      hit.time.slot = m.slot;
      hit.time.time = h.time;
      hit.damage = m.damage;
      out.merge.hits.push_back(hit);
    }
  }
  rich::TimingInputs timing;
  out.events = rich::group_hits(out.merge, config, timing, out.counters);
  for (auto& event : out.events) rich::fit_event(event, false, config);
  out.primitives = rich::build_primitives(out.events, timing, out.counters);
  return out;
}

// Where a link comes back after an outage depends on when its first burst
// commits against the merger's progress, so the testbench reads the rejoin
// slot off the slot markers and hands it to the model. The link must rejoin
// at the first burst whose SOB starts 150 ns or more after it recovered.
void observe_rejoins(const rich::Scenario& scenario, const rich::ModelOutput& first,
                     const std::vector<MergedSlot>& merged, uint32_t start_slot, rich::TimingInputs& timing,
                     Checker& checker) {
  std::map<uint32_t, const MergedSlot*> by_slot;
  for (auto& m : merged) by_slot[m.slot] = &m;
  for (int link = 0; link < 4; link++) {
    const rich::LinkStream& stream = scenario.links[size_t(link)];
    for (auto& outage : first.links[size_t(link)].outages) {
      uint64_t recover = outage.start_ps;
      for (auto& gap : stream.gaps)
        if (gap.start_ps <= outage.start_ps + rich::kWordPs && gap.end_ps > recover) recover = gap.end_ps;
      int position = 0;
      bool found = false;
      for (auto& burst : stream.bursts) {
        if (burst.cut || burst.sob_ps < recover + 150000) continue;
        position++;
        auto it = by_slot.find(burst.slot);
        if (it == by_slot.end() || (it->second->damage >> link) & 1) continue;
        std::printf("  link %d rejoined at slot %u, burst %d after it recovered\n", link,
                    unsigned((burst.slot - start_slot) & 0xFFFFFF), position);
        checker.check(position == 1, "link %d rejoined only at burst %d after it recovered", link, position);
        timing.rejoins.push_back({link, burst.slot});
        found = true;
        break;
      }
      checker.check(found, "link %d never rejoined after its outage at %.3f us", link,
                    double(outage.start_ps) / double(kUs));
    }
  }
}

// Queue drops and missing events as the wire shows them
struct WireOverload {
  int hits[4] = {}, whole[4] = {};   // hits dropped on a full queue, and those of bursts lost whole
  int missing = 0;
};

// A hit that finds its link queue full is dropped and damages its slot, and a
// burst that finds no room for its header is lost whole. Which hits meet a
// full queue depends on the merger's cycles, so the testbench reads the
// missing hits of each damaged burst off the merged stream and hands them to
// the model. A drop is taken only where the queue must have been full: with a
// merger that starts every slot at its last commit, frees its headers at once
// and takes one hit every 10 ns, the link's queue would still hold at least
// 2,048 entries less kQueueSlack, checked at the hit, or at the SOB of a burst
// lost whole. The merger also frees what it takes in the kQueueWritePs between
// the pins and the queue write.
constexpr int kQueueEntries = 2048;
constexpr int kQueueSlack = 128;
constexpr uint64_t kQueueWritePs = 250000;
constexpr uint64_t kMergeHitPs = 10000;

void observe_queue_drops(const rich::Scenario& scenario, const rich::ModelOutput& first,
                         const std::vector<MergedSlot>& merged, uint32_t start_slot, rich::TimingInputs& timing,
                         WireOverload& seen, Checker& checker) {
  std::map<uint32_t, const MergedSlot*> by_slot;
  for (auto& m : merged) by_slot[m.slot] = &m;
  std::map<uint32_t, uint64_t> release;
  std::map<uint32_t, uint8_t> taking;
  for (auto& record : first.merge.slots) {
    release[record.slot] = record.release_ps;
    taking[record.slot] = record.taking_part;
  }

  // what each link wrote into its queue, and what it dropped
  struct Drop {
    int link;
    uint32_t slot;
    std::vector<uint16_t> positions;
    uint64_t pin_ps;
    bool whole;
  };
  std::vector<Drop> drops;
  std::array<std::vector<uint64_t>, 4> writes, frees;
  for (int link = 0; link < 4; link++) {
    const rich::LinkStream& stream = scenario.links[size_t(link)];
    for (auto& burst : first.links[size_t(link)].bursts) {
      const rich::BurstRecord* sent = nullptr;
      for (auto& record : stream.bursts)
        if (record.sob_ps == burst.sob_ps) sent = &record;
      if (!sent || !((taking[burst.slot] >> link) & 1)) continue;
      const unsigned slot = unsigned((burst.slot - start_slot) & 0xFFFFFF);

      // the burst's written hits among the words sent, and the ones the board merged
      std::vector<uint16_t> positions;
      for (size_t k = 0, p = 0; k < burst.hits.size() && p < sent->hits_sent; p++)
        if (stream.words[sent->sob_index + 1 + p].word == burst.hits[k]) {
          positions.push_back(uint16_t(p));
          k++;
        }
      if (!checker.check(positions.size() == burst.hits.size(), "link %d slot %u: written hits not found on the wire",
                         link, slot))
        continue;
      std::vector<const tb::ReadoutHit*> taken;
      auto it = by_slot.find(burst.slot);
      bool damaged = it != by_slot.end() && ((it->second->damage >> link) & 1);
      if (it != by_slot.end())
        for (auto& hit : it->second->hits)
          if (hit.link == link) taken.push_back(&hit);

      if (damaged && taken.empty() && !burst.hits.empty()) {
        drops.push_back({link, burst.slot, positions, burst.sob_ps, true});
        continue;
      }
      writes[size_t(link)].push_back(burst.sob_ps);
      size_t next = 0;
      for (size_t k = 0; k < burst.hits.size(); k++) {
        uint32_t word = burst.hits[k];
        uint64_t pin_ps = stream.words[sent->sob_index + 1 + positions[k]].start_ps;
        bool same = next < taken.size() && taken[next]->channel == ((word >> 16) & 0x1FF) &&
                    taken[next]->time == (word & 0xFFFF) && taken[next]->flags == ((word >> 28) & 7);
        if (same || !damaged) {
          next += same;
          writes[size_t(link)].push_back(pin_ps);
        } else {
          drops.push_back({link, burst.slot, {positions[k]}, pin_ps, false});
        }
      }
      checker.check(!damaged || next == taken.size(), "link %d slot %u: %zu merged hits are not in its burst", link,
                    slot, taken.size() - next);
    }
  }

  // the fastest merger on the board's merged stream
  uint64_t at = 0;
  for (auto& m : merged) {
    auto it = release.find(m.slot);
    if (it == release.end()) continue;
    at = std::max(at, it->second);
    for (int link = 0; link < 4; link++) frees[size_t(link)].push_back(at);
    for (auto& hit : m.hits) {
      frees[hit.link].push_back(at);
      at += kMergeHitPs;
    }
  }
  for (auto& list : writes) std::sort(list.begin(), list.end());
  for (auto& list : frees) std::sort(list.begin(), list.end());
  auto held = [&](int link, uint64_t pin_ps) {
    auto upto = [](const std::vector<uint64_t>& list, uint64_t t) {
      return int(std::upper_bound(list.begin(), list.end(), t) - list.begin());
    };
    return upto(writes[size_t(link)], pin_ps) - upto(frees[size_t(link)], pin_ps + kQueueWritePs);
  };

  int least = INT32_MAX, hits[4] = {}, whole[4] = {};
  for (auto& drop : drops) {
    int queued = held(drop.link, drop.pin_ps);
    unsigned slot = unsigned((drop.slot - start_slot) & 0xFFFFFF);
    if (drop.whole)
      checker.check(queued >= kQueueEntries - kQueueSlack,
                    "link %d slot %u lost from the merged stream, while its queue held at most %d entries at the SOB",
                    drop.link, slot, queued);
    else
      checker.check(queued >= kQueueEntries - kQueueSlack,
                    "link %d slot %u hit %u missing from the merged stream, while its queue held at most %d entries",
                    drop.link, slot, unsigned(drop.positions[0]), queued);
    least = std::min(least, queued);
    hits[drop.link] += int(drop.positions.size());
    if (drop.whole) whole[drop.link] += int(drop.positions.size());
    for (uint16_t position : drop.positions) timing.queue_full.push_back({drop.link, drop.slot, position});
  }
  for (int link = 0; link < 4; link++) {
    seen.hits[link] = hits[link];
    seen.whole[link] = whole[link];
    if (hits[link])
      std::printf("  link %d: %d hits dropped on a full queue, %d of them with a burst lost whole\n", link, hits[link],
                  whole[link]);
  }
  if (!drops.empty()) std::printf("  least queue fill at a drop, fastest merger: %d entries\n", least);
}

// An event still unfinished when its age reaches the builder's limit is
// skipped and counted missing. The model's events that never left port A are
// named missing, and each must have reached that limit: the next primitive in
// event order leaves no earlier than the limit after the first SOB of the
// event's slot on the pins, less kMissingSlackPs of link clock drift.
constexpr uint64_t kMissingSlackPs = 100000;

void observe_missing(const rich::ModelOutput& first, const std::vector<tb::ReceivedPrimitive>& received,
                     uint32_t start_slot, uint64_t lead_ps, uint64_t limit_ps, rich::TimingInputs& timing,
                     WireOverload& seen, Checker& checker) {
  std::map<uint64_t, const tb::ReceivedPrimitive*> wire;
  for (auto& r : received) wire[ticks(r.primitive.time, start_slot)] = &r;
  std::map<uint32_t, uint64_t> first_sob;
  for (auto& record : first.merge.slots) first_sob[record.slot] = record.first_sob_ps;

  int count = 0;
  uint64_t least_age = UINT64_MAX;
  for (auto& event : first.events) {
    uint64_t key = ticks(event.meta.time, start_slot);
    if (event.missing || wire.count(key)) continue;
    auto next = wire.upper_bound(key);
    uint64_t sob_ps = lead_ps + first_sob[event.meta.time.slot];
    uint64_t age = next == wire.end() || next->second->frame_start_ps < sob_ps ? 0 : next->second->frame_start_ps - sob_ps;
    checker.check(age + kMissingSlackPs >= limit_ps,
                  "event %u at slot %u time %u never sent, but the next primitive left %.2f us after its slot's SOB",
                  event.index, unsigned((event.meta.time.slot - start_slot) & 0xFFFFFF), unsigned(event.meta.time.time),
                  double(age) / double(kUs));
    least_age = std::min(least_age, age);
    timing.missing.push_back(event.index);
    count++;
  }
  seen.missing = count;
  if (count)
    std::printf("  %d events skipped as missing, the next primitive at least %.2f us after the slot's SOB\n", count,
                double(least_age) / double(kUs));
}

// A primitive flagged seed skipped that carries its event's fallback ring and
// left no earlier than the builder's limit after its slot's SOB was released
// at the deadline. Any other flagged primitive is a candidate overflow. The
// time is needed because a denied candidate whose decision round changed no
// hit leaves with the very circle of its fallback.
void observe_skipped(const rich::ModelOutput& first, const std::vector<tb::ReceivedPrimitive>& received,
                     uint32_t start_slot, uint64_t lead_ps, uint64_t limit_ps, rich::TimingInputs& timing,
                     bool overflow) {
  std::map<uint64_t, const tb::ReceivedPrimitive*> flagged;
  for (auto& r : received)
    if (r.primitive.seed_skipped) flagged[ticks(r.primitive.time, start_slot)] = &r;
  std::map<uint32_t, uint64_t> first_sob;
  for (auto& record : first.merge.slots) first_sob[record.slot] = record.first_sob_ps;
  for (auto& event : first.events) {
    auto it = flagged.find(ticks(event.meta.time, start_slot));
    if (it == flagged.end()) continue;
    const rich::Primitive& p = it->second->primitive;
    const rich::RingResult& ring = event.fallback;
    uint64_t sob_ps = lead_ps + first_sob[event.meta.time.slot];
    bool late = it->second->frame_start_ps + kMissingSlackPs >= sob_ps + limit_ps;
    if (late && event.has_fallback && p.rings.size() == 1 && p.rings[0].center_x == ring.center_x &&
        p.rings[0].center_y == ring.center_y && p.rings[0].radius == ring.radius)
      timing.seed_deadline.push_back(event.index);
    else if (overflow)
      timing.candidate_overflow.push_back(event.index);
  }
}

void print_latency_table(const std::vector<std::pair<uint64_t, std::string>>& rows) {
  for (auto& row : rows) std::printf("  %-44s %8.2f us\n", row.second.c_str(), double(row.first) / double(kUs));
}

// The generated run moved back by the lead-in slots, which stay empty
rich::Scenario lead_in_scenario(const rich::GeneratorConfig& generator, const rich::EncoderConfig& encoder,
                                const std::vector<rich::Injection>& injections, uint32_t lead_slots = kLeadSlots,
                                const std::function<void(rich::Run&)>& shape = nullptr) {
  rich::Scenario scenario;
  scenario.run = rich::generate_run(generator);
  rich::Run& run = scenario.run;
  if (shape) shape(run);
  const uint64_t shift = uint64_t(lead_slots) * rich::kSlotTicks;
  run.config.start_slot = (generator.start_slot - lead_slots) & 0xFFFFFF;
  for (auto& hit : run.hits) hit.tick += shift;
  for (auto& event : run.events) {
    event.first_tick += shift;
    event.time_ns += double(shift) / 10.0;
  }
  run.slot_count += lead_slots;
  run.end_tick += shift;
  scenario.links = rich::encode_links(run, encoder, injections);
  return scenario;
}

}  // namespace

bool run_spec(const Options& options, Checker& checker, Spec spec) {
  // each test its own events, the same on every platform
  uint64_t name_hash = 1469598103934665603ull;
  for (char ch : std::string(spec.name)) name_hash = (name_hash ^ uint8_t(ch)) * 1099511628211ull;
  spec.generator.seed = options.seed * 1000003 + name_hash % 1000;
  rich::Scenario scenario;
  if (spec.own_links) scenario.links = spec.links;
  else
    scenario = lead_in_scenario(spec.generator, spec.encoder, spec.injections, kLeadSlots + spec.quiet_slots,
                                spec.shape_run);
  const uint32_t start_slot = spec.generator.start_slot;
  if (spec.prepare) spec.prepare(spec, scenario);

  for (auto& arg : options.plusargs)
    if (arg.rfind("+sram_corner=", 0) == 0 && !tb::ZbtTiming::corner(arg.substr(13), spec.board.sram_timing)) {
      checker.fail("unknown SRAM corner %s", arg.substr(13).c_str());
      return false;
    }
  Board board(spec.board, options.seed);
  for (auto& arg : options.plusargs) {
    if (arg.rfind("+coverage_dir=", 0) == 0) board.coverage_file = arg.substr(14) + "/" + spec.name + ".dat";
    if (arg.rfind("+vcd=", 0) == 0) board.trace(arg.substr(5), 0);
    if (arg == "+report_waits") spec.report_waits = true;
  }
  WaitReport report_waits;
  if (spec.report_waits) {
    if (!checker.check(attach_wait_probe, "the wait probe is not built into this testbench")) return false;
    report_waits = attach_wait_probe(board, options);
  }
  board.load(scenario.links, spec.lead_ps);
  Arrivals arrivals;
  arrivals.build(scenario.links, start_slot);

  uint64_t last_word_ps = 0;
  for (auto& stream : scenario.links)
    if (!stream.words.empty()) last_word_ps = std::max(last_word_ps, stream.words.back().start_ps);
  uint64_t end_ps = spec.lead_ps + last_word_ps + (spec.own_links ? 40 * kUs : kDrainPs);
  uint64_t links_end_ps = spec.lead_ps + last_word_ps + 5 * kUs;

  // accepts go out at pin times found from the model's merge
  struct AcceptSent {
    rich::EventTime time;
    uint8_t type;
    bool spoiled;
  };
  std::vector<AcceptSent> accepts_sent;
  uint64_t last_accept_ps = 0;
  size_t port_b_seen = 0, records_started = 0;
  bool record_open = false;
  if (!spec.accepts.empty()) {
    rich::ModelOutput plan = rich::expected_output(scenario, spec.model, spec.timing);
    for (auto& ask : spec.accepts) {
      if (plan.events.empty()) break;
      const rich::ModelEvent& event = plan.events[size_t(std::abs(ask.event)) % plan.events.size()];
      rich::EventTime time = event.meta.time;
      if (ask.event < 0) time.time = uint16_t((time.time + 32000) % rich::kSlotTicks);   // half a slot away
      uint64_t release = 0;
      for (auto& slot : plan.merge.slots)
        if (slot.slot == time.slot) release = slot.release_ps;
      uint64_t at = ask.at_ps ? ask.at_ps : spec.lead_ps + release + 5 * kUs;
      auto bits = tb::accept_frame(time.slot, time.time, ask.type, ask.spoil_crc);
      uint64_t next_release = 0;
      for (auto& slot : plan.merge.slots)
        if (slot.slot == ((time.slot + 1) & 0xFFFFFF)) next_release = slot.release_ps;
      for (auto& arg : options.plusargs)
        if (arg == "+readout_log")
          std::printf("  %.3f us: accept for %06x:%u, its slot released at %.3f us, the next at %.3f us\n",
                      double(at) / double(kUs), time.slot, unsigned(time.time), double(spec.lead_ps + release) / double(kUs),
                      double(spec.lead_ps + next_release) / double(kUs));
      spec.actions.push_back({at, [bits](Board& b) { b.send_accept(bits); }});
      accepts_sent.push_back({time, ask.type, ask.spoil_crc});
      last_accept_ps = std::max(last_accept_ps, at);
    }
  }

  for (auto& ask : spec.arp) {
    ArpAsk copy = ask;
    spec.actions.push_back({ask.time_ps, [copy](Board& b) {
                              b.receive[copy.port].send(tb::arp_request(kHostMac, kHostIp[copy.port], copy.target_ip));
                            }});
  }
  std::sort(spec.actions.begin(), spec.actions.end(),
            [](const TimedAction& a, const TimedAction& b) { return a.time_ps < b.time_ps; });
  size_t next_action = 0;
  if (spec.host)
    for (auto& arg : options.plusargs) {
      spec.host->log |= arg == "+host_log";
      spec.host->plant |= arg == "+plant_host";
    }
  std::printf("  %u events, %u slots, %.1f us of link traffic\n", unsigned(scenario.run.events.size()),
              scenario.run.slot_count, double(last_word_ps) / double(kUs));

  // run and decode port A as it goes
  std::vector<tb::ReceivedPrimitive> received;
  size_t frames_seen = 0;
  int bad_frames = 0, sequence_errors = 0;
  bool have_sequence = false;
  uint16_t expected_sequence = 0;
  uint64_t step = spec.step_ps;
  bool show_leds = false;
  for (auto& arg : options.plusargs)
    if (arg == "+leds") show_leds = true;
  uint8_t last_led = 0xFF;

  // Without wire-dependent inputs the model is known up front, and the run
  // stops 20 us after the last expected primitive instead of draining in full.
  for (auto& arg : options.plusargs)
    if (arg == "+overflow_from_wire") spec.overflow_from_wire = true;
    else if (arg == "+queue_full_from_wire") spec.queue_full_from_wire = true;
    else if (arg == "+missing_from_wire") spec.missing_from_wire = true;
    else if (arg == "+read_overload_counters") spec.read_overload_counters = true;

  // queue-full, primitive and missing counters, read once every event has left
  if (spec.read_overload_counters) {
    if (!spec.host) spec.host = std::make_shared<tb::Host>();
    spec.host->add("overload snapshot", spec.lead_ps + last_word_ps + 120 * kUs).write(0x014, 0);
    auto& counters = spec.host->add("overload counters");
    for (int link = 0; link < 4; link++) counters.read(0x10000 + 4 * uint32_t(9 * link + 4));
    counters.read(0x10100).read(0x10104).read(0x10108).read(0x1011C);
  }
  size_t expected_count = SIZE_MAX;
  if (!spec.queue_full_from_wire && !spec.missing_from_wire && !spec.own_links)
    expected_count = rich::expected_output(scenario, spec.model, spec.timing).primitives.size();
  uint64_t complete_ps = 0;

  // the host's requests may outlast the traffic, up to 2 ms more
  const uint64_t host_end_ps = end_ps + 2000 * kUs;
  for (uint64_t t = step; t <= end_ps || (spec.host && !spec.host->done() && t <= host_end_ps); t += step) {
    bool host_busy = spec.host && !spec.host->done();
    for (; port_b_seen < board.port_b.frames.size(); port_b_seen++) {
      tb::UdpDatagram datagram = tb::parse_frame(board.port_b.frames[port_b_seen]);
      if (!datagram.ok || datagram.destination_port != kReadoutPort || datagram.payload.size() < 4) continue;
      records_started += datagram.payload[2];
      record_open = datagram.payload[3] & 2;
    }
    size_t good_accepts = 0;
    for (auto& sent : accepts_sent) good_accepts += !sent.spoiled;
    bool readouts_done = t > last_accept_ps && ((records_started >= good_accepts && !record_open) ||
                                                t > last_accept_ps + kReadoutLimitPs);
    if (complete_ps && t > complete_ps + 20 * kUs && t > links_end_ps && readouts_done && !host_busy) break;
    while (next_action < spec.actions.size() && spec.actions[next_action].time_ps <= t) {
      board.run_until(spec.actions[next_action].time_ps);
      spec.actions[next_action].act(board);
      next_action++;
    }
    board.run_until(t);
    if (spec.host) spec.host->poll(board, t, checker);
    if (spec.watch) spec.watch(board, t);
    RunAccept run_accept;
    if (spec.run_accept && spec.run_accept(board, t, run_accept)) {
      board.send_accept(tb::accept_frame(run_accept.time.slot, run_accept.time.time, run_accept.type));
      accepts_sent.push_back({run_accept.time, run_accept.type, false});
      last_accept_ps = t;
    }
    if (show_leds && board.dut().led != last_led) {
      last_led = board.dut().led;
      std::printf("  %.1f us: LEDs %x\n", double(t) / double(kUs), last_led);
    }
    if (t - step < spec.lead_ps && t >= spec.lead_ps)
      checker.check(board.dut().led & 0x2, "experiment PLL not locked at %.1f us", double(t) / double(kUs));
    if (t - step < links_end_ps && t >= links_end_ps && spec.links_up_at_end)
      checker.check(board.dut().led & 0x4, "links not all up after the last burst");
    for (; frames_seen < board.port_a.frames.size(); frames_seen++) {
      const tb::WireFrame& frame = board.port_a.frames[frames_seen];
      tb::UdpDatagram datagram = tb::parse_frame(frame);
      if (!datagram.ok) {
        bad_frames++;
        checker.fail("port A frame at %.3f us: %s", double(frame.start_ps) / double(kUs), datagram.error.c_str());
        continue;
      }
      if (datagram.ethertype != 0x0800) continue;
      uint16_t sequence = 0;
      std::string error = tb::decode_datagram(datagram.payload, frame.start_ps, &sequence, received);
      if (!error.empty()) {
        bad_frames++;
        checker.fail("port A datagram at %.3f us: %s", double(frame.start_ps) / double(kUs), error.c_str());
      }
      if (have_sequence && sequence != expected_sequence) {
        if (sequence == 0 && spec.sequence_restarts > 0) {
          spec.sequence_restarts--;
        } else {
          sequence_errors++;
          checker.fail("datagram sequence %u, expected %u", sequence, expected_sequence);
        }
      }
      have_sequence = true;
      expected_sequence = uint16_t(sequence + 1);
    }
    if (!complete_ps && received.size() >= expected_count && spec.excused_first < 0) complete_ps = t;
  }

  // the model, told what the wire showed where the outcome depends on timing
  if (spec.overflow_from_wire) spec.timing.predict_overflow = false;
  std::vector<MergedSlot> merged = merged_slots(board.sram);
  WireOverload wire;
  if (spec.excused_first < 0 && !spec.own_links) {
    rich::ModelOutput first = rich::expected_output(scenario, spec.model, spec.timing);
    observe_rejoins(scenario, first, merged, start_slot, spec.timing, checker);
  }
  if (spec.queue_full_from_wire) {
    // +plant_queue_drop takes the first hit of link 0 out of the merged stream
    // and damages its slot, a drop that the queue's fill must refuse
    std::vector<MergedSlot> seen = merged;
    for (auto& arg : options.plusargs)
      if (arg == "+plant_queue_drop")
        for (auto& m : seen) {
          auto hit = std::find_if(m.hits.begin(), m.hits.end(), [](const tb::ReadoutHit& h) { return h.link == 0; });
          if (hit == m.hits.end()) continue;
          m.hits.erase(hit);
          m.damage |= 1;
          break;
        }
    rich::ModelOutput first = rich::expected_output(scenario, spec.model, spec.timing);
    observe_queue_drops(scenario, first, seen, start_slot, spec.timing, wire, checker);
  }
  if (spec.missing_from_wire) {
    // +plant_missing hides the first primitive, which left long before any age limit
    std::vector<tb::ReceivedPrimitive> seen = received;
    for (auto& arg : options.plusargs)
      if (arg == "+plant_missing" && !seen.empty()) seen.erase(seen.begin());
    rich::ModelOutput first = rich::expected_output(scenario, spec.model, spec.timing);
    observe_missing(first, seen, start_slot, spec.lead_ps, spec.limit_ps, spec.timing, wire, checker);
  }

  // Flagged primitives are judged against a model that already has the queue
  // drops and missing events, so that their events and rings are those of the
  // board.
  if (spec.overflow_from_wire || spec.missing_from_wire) {
    rich::ModelOutput first = rich::expected_output(scenario, spec.model, spec.timing);
    observe_skipped(first, received, start_slot, spec.lead_ps, spec.limit_ps, spec.timing, spec.overflow_from_wire);
  }
  // The board counts every hit that met a full queue, while a burst lost whole
  // at its header may have had some of its hits pushed after room came back,
  // so for such a burst the wire gives only an upper bound.
  if (spec.read_overload_counters) {
    const tb::HostRequest* counters = spec.host->find("overload counters");
    if (checker.check(counters && counters->replied && counters->reply.results.size() == 8,
                      "queue-full and missing counters not read")) {
      const auto& words = counters->reply.results;
      for (int link = 0; link < 4; link++) {
        uint32_t count = words[size_t(link)].data;
        uint32_t least = uint32_t(wire.hits[link] - wire.whole[link]), most = uint32_t(wire.hits[link]);
        if (spec.queue_full_exact)
          checker.check(count == most, "link %d queue-full drops counter reads %u, the wire shows %u hits lost, %u of "
                        "them with bursts lost whole", link, count, most, most - least);
        else
          checker.check(count >= least && count <= most,
                        "link %d queue-full drops counter reads %u, the wire shows %u to %u hits dropped", link, count,
                        least, most);
      }
      if (spec.queue_full_exact) {
        int whole = 0, part = 0;
        for (int link = 0; link < 4; link++) whole += wire.whole[link], part += wire.hits[link] - wire.whole[link];
        checker.check(whole > 0 && part > 0, "%d hits lost with bursts lost whole and %d in part, the test needs both",
                      whole, part);
      }
      checker.check(words[5].data == uint32_t(wire.missing), "missing counter reads %u, the wire shows %d events skipped",
                    words[5].data, wire.missing);
      checker.check(words[7].data == uint32_t(spec.timing.seed_deadline.size()),
                    "seed deadline counter reads %u, the wire shows %zu fallback releases", words[7].data,
                    spec.timing.seed_deadline.size());
      std::printf("  counters: queue-full drops %u %u %u %u, primitives %u, missing %u, dropped results %u, "
                  "seed deadline %u\n",
                  words[0].data, words[1].data, words[2].data, words[3].data, words[4].data, words[5].data,
                  words[6].data, words[7].data);
    }
  }
  for (auto& arg : options.plusargs)
    if (arg == "+sram")
      for (auto& w : board.sram.writes)
        std::printf("  sram write %.3f us address %05x word %09llx\n", double(w.time_ps) / double(kUs), w.address,
                    (unsigned long long)w.word);
  for (auto& arg : options.plusargs)
    if (arg == "+slots")
      for (auto& m : merged)
        std::printf("  slot %u damage %x, %zu hits, marker at %.3f us\n", unsigned((m.slot - start_slot) & 0xFFFFFF),
                    m.damage, m.hits.size(), double(m.time_ps) / double(kUs));
  rich::ModelOutput expected =
      spec.own_links ? output_from_merged(merged, spec.model) : rich::expected_output(scenario, spec.model, spec.timing);
  if (spec.timing_seen) *spec.timing_seen = spec.timing;
  if (spec.adjust_expected) spec.adjust_expected(expected, received);
  if (spec.merge_check) spec.merge_check(board, merged, checker);
  if (spec.host) spec.host->finish(checker);
  for (auto& arg : options.plusargs)
    if (arg == "+plant" && !expected.primitives.empty()) {
      // spoil one expected primitive, which the comparison must then report
      rich::Primitive& first = expected.primitives.front();
      if (first.rings.empty()) first.time.time ^= 1;
      else first.rings.front().radius ^= 1;
    }

  // comparison by event time
  auto excused = [&](const rich::EventTime& t) {
    int64_t slot = int64_t((t.slot - start_slot) & 0xFFFFFF);
    return spec.excused_first >= 0 && slot >= spec.excused_first && slot <= spec.excused_last;
  };
  std::map<uint64_t, const rich::Primitive*> model_by_time;
  for (auto& p : expected.primitives) model_by_time[ticks(p.time, start_slot)] = &p;
  std::map<uint64_t, const tb::ReceivedPrimitive*> wire_by_time;

  int mismatches = 0, unexpected = 0, order_errors = 0, late = 0;
  uint64_t worst_latency = 0;
  const tb::ReceivedPrimitive* worst = nullptr;
  uint64_t worst_arrival = 0;
  for (size_t i = 0; i < received.size(); i++) {
    const auto& r = received[i];
    uint64_t key = ticks(r.primitive.time, start_slot);
    // Slots exactly 2^23 apart have no order under the wrap-safe rule of the
    // specification, which a merge slot moved after an outage of every link
    // can produce, so such a pair is not judged.
    bool comparable = i == 0 || ((r.primitive.time.slot - received[i - 1].primitive.time.slot) & 0xFFFFFF) != 0x800000;
    if (i > 0 && comparable && !tb::time_before(received[i - 1].primitive.time, r.primitive.time)) {
      order_errors++;
      checker.fail("primitive %zu out of timestamp order: %s after %s", i, tb::describe(r.primitive).c_str(),
                   tb::describe(received[i - 1].primitive).c_str());
    }
    wire_by_time[key] = &r;
    auto it = model_by_time.find(key);
    if (it == model_by_time.end()) {
      if (!excused(r.primitive.time)) {
        unexpected++;
        checker.fail("primitive %zu not in the model: %s", i, tb::describe(r.primitive).c_str());
      }
    } else if (!tb::same(r.primitive, *it->second)) {
      if (!excused(r.primitive.time)) {
        mismatches++;
        checker.fail("primitive %zu differs\n  rtl   %s\n  model %s", i, tb::describe(r.primitive).c_str(),
                     tb::describe(*it->second).c_str());
      }
    } else {
      checker.pass();
    }

    // latency from the first hit of the window at the pins to the frame start
    uint64_t arrival = arrivals.earliest(board, key, spec.model.window);
    if (arrival != UINT64_MAX && r.frame_start_ps > arrival) {
      uint64_t latency = r.frame_start_ps - arrival;
      if (spec.latencies) (*spec.latencies)[key] = latency;
      if (latency > kLatencyLimitPs) {
        late++;
        checker.fail("primitive %zu left %.2f us after its first hit: %s", i, double(latency) / double(kUs),
                     tb::describe(r.primitive).c_str());
      }
      if (latency > worst_latency) {
        worst_latency = latency;
        worst = &r;
        worst_arrival = arrival;
      }
    }
  }
  int lost = 0;
  for (auto& [key, p] : model_by_time) {
    if (excused(p->time) || wire_by_time.count(key)) continue;
    if (++lost <= 5) std::printf("  never sent: %s\n", tb::describe(*p).c_str());
  }
  checker.check(lost == 0, "%d model primitives never sent", lost);
  checker.check(int(received.size()) >= spec.minimum_primitives, "only %zu primitives received", received.size());
  checker.check(board.port_a.timing_violations() == 0,
                "port A pin timing: %" PRIu64 " violations, worst setup %.0f ps, hold %.0f ps",
                board.port_a.timing_violations(), board.port_a.worst_setup_ps(), board.port_a.worst_hold_ps());
  checker.check(board.port_a.short_gaps() == 0, "port A inter-frame gap below 12 bytes %" PRIu64 " times",
                board.port_a.short_gaps());

  // port B carries no traffic in these tests, but whatever it sends must be well formed
  for (auto& frame : board.port_b.frames) {
    tb::UdpDatagram datagram = tb::parse_frame(frame);
    checker.check(datagram.ok, "port B frame at %.3f us: %s", double(frame.start_ps) / double(kUs),
                  datagram.error.c_str());
  }
  checker.check(board.port_b.timing_violations() == 0, "port B pin timing: %" PRIu64 " violations",
                board.port_b.timing_violations());

  // ARP: one reply per request for the port's own address, within 20 us, none for another address
  for (auto& ask : spec.arp) {
    const tb::RgmiiMonitor& monitor = ask.port == 0 ? board.port_a : board.port_b;
    bool own = ask.target_ip == kBoardIp[ask.port];
    int replies = 0;
    std::string error;
    for (auto& frame : monitor.frames) {
      if (frame.start_ps < ask.time_ps || frame.start_ps > ask.time_ps + 20 * kUs || frame.bytes.size() < 8 + 42) continue;
      if (frame.bytes[8 + 12] != 0x08 || frame.bytes[8 + 13] != 0x06) continue;
      replies++;
      error = tb::check_arp_reply(frame.bytes.data() + 8, frame.bytes.size() - 8, kBoardMac[ask.port],
                                  kBoardIp[ask.port], kHostMac, kHostIp[ask.port]);
    }
    checker.check(replies == (own ? 1 : 0), "port %c: %d ARP replies within 20 us to a request for %s address",
                  'A' + ask.port, replies, own ? "its own" : "another");
    checker.check(error.empty(), "port %c ARP reply: %s", 'A' + ask.port, error.c_str());
  }

  // readout datagrams on port B, header first, then every record against the
  // model's merged hits in its window and, in a run without faults, against
  // the generated hits
  if (!accepts_sent.empty()) {
    // +plant_readout_header spoils the sequence and the record count of the
    // first readout datagram and the flags of the second
    bool plant_header = false, show_datagrams = false;
    for (auto& arg : options.plusargs) {
      plant_header |= arg == "+plant_readout_header";
      show_datagrams |= arg == "+readout_log";
    }
    std::vector<tb::ReadoutRecord> records;
    tb::ReadoutStream stream;
    for (auto& frame : board.port_b.frames) {
      tb::UdpDatagram datagram = tb::parse_frame(frame);
      if (!datagram.ok || datagram.ethertype != 0x0800 || datagram.destination_port != kReadoutPort) continue;
      checker.check(datagram.source_port == kReadoutPort, "readout datagram at %.3f us from port %u",
                    double(frame.start_ps) / double(kUs), unsigned(datagram.source_port));
      std::vector<uint8_t> payload = datagram.payload;
      if (show_datagrams && payload.size() >= 4)
        std::printf("  %.3f us: readout datagram %u, %u records, flags %x, %zu bytes\n",
                    double(frame.start_ps) / double(kUs), unsigned(payload[0] << 8 | payload[1]), payload[2],
                    payload[3], payload.size());
      if (plant_header && payload.size() >= 4) {
        if (stream.datagrams == 0) payload[1] ^= 1, payload[2]++;
        if (stream.datagrams == 1) payload[3] |= 1;
      }
      std::string error = stream.add(payload, frame.start_ps, records);
      size_t line = 0;
      while (!error.empty() && line != std::string::npos) {
        size_t end = error.find('\n', line);
        checker.fail("readout datagram %" PRIu64 " at %.3f us: %s", stream.datagrams - 1,
                     double(frame.start_ps) / double(kUs), error.substr(line, end - line).c_str());
        line = end == std::string::npos ? end : end + 1;
      }
      if (error.empty()) checker.pass();
    }
    checker.check(!stream.open(), "the last readout datagram leaves a record unfinished");

    // +plant_readout_hit moves the first hit of the first record to a neighbouring channel
    for (auto& arg : options.plusargs)
      if (arg == "+plant_readout_hit" && !records.empty() && !records.front().hits.empty())
        records.front().hits.front().channel ^= 1;

    // hits in time order, to find each window by bisection
    std::vector<uint64_t> merged_ticks;
    for (auto& hit : expected.merge.hits) merged_ticks.push_back(ticks(hit.time, start_slot));
    const bool merged_sorted = std::is_sorted(merged_ticks.begin(), merged_ticks.end());
    const rich::Run& run = scenario.run;
    const uint64_t run_offset = uint64_t((start_slot - run.config.start_slot) & 0xFFFFFF) * rich::kSlotTicks;
    int generated_checked = 0;
    for (auto& sent : accepts_sent) {
      std::vector<tb::ReadoutHit> want;
      const uint64_t centre = ticks(sent.time, start_slot);
      const uint64_t low = centre >= uint64_t(spec.window_before) ? centre - spec.window_before : 0;
      size_t first = 0, last = expected.merge.hits.size();
      if (merged_sorted) {
        first = size_t(std::lower_bound(merged_ticks.begin(), merged_ticks.end(), low) - merged_ticks.begin());
        last = size_t(std::upper_bound(merged_ticks.begin(), merged_ticks.end(), centre + spec.window_after) -
                      merged_ticks.begin());
      }
      for (size_t k = first; k < last; k++) {
        const rich::MergedHit& hit = expected.merge.hits[k];
        int64_t offset = rich::time_difference(hit.time, sent.time);
        if (offset >= -spec.window_before && offset <= spec.window_after)
          want.push_back({hit.link, hit.flags, hit.channel, hit.time.slot, hit.time.time});
      }

      // the generator's hits in the window, in (time, link, channel) order as the merger takes them
      std::vector<tb::ReadoutHit> generated;
      if (spec.readout_against_generated) {
        auto by_tick = [](const rich::GeneratedHit& hit, uint64_t tick) { return hit.tick < tick; };
        auto it = std::lower_bound(run.hits.begin(), run.hits.end(), low + run_offset, by_tick);
        for (; it != run.hits.end() && it->tick <= centre + spec.window_after + run_offset; ++it) {
          rich::EventTime time = rich::tick_time(it->tick, run.config.start_slot);
          generated.push_back({uint8_t(it->channel >> 9), it->flags, uint16_t(it->channel & 0x1FF), time.slot, time.time});
        }
      }

      int found = 0;
      for (auto& record : records) {
        if (record.slot != sent.time.slot || record.time != sent.time.time || record.type != sent.type) continue;
        found++;
        uint8_t status = want.size() > 255 ? 4 : 0;
        if (want.size() > 255) want.resize(255);
        if (generated.size() > 255) generated.resize(255);
        checker.check(record.status == status, "readout of %06x:%u has status %u", sent.time.slot, sent.time.time,
                      record.status);
        checker.check(record.hits == want, "readout of %06x:%u holds %zu hits, the model's window %zu or differs",
                      sent.time.slot, sent.time.time, record.hits.size(), want.size());
        if (spec.readout_against_generated) {
          generated_checked++;
          checker.check(record.hits == generated, "readout of %06x:%u holds %zu hits, the generator's window %zu or differs",
                        sent.time.slot, sent.time.time, record.hits.size(), generated.size());
        }
      }
      checker.check(found == (sent.spoiled ? 0 : 1), "%d readout records for the accept at %06x:%u%s", found,
                    sent.time.slot, sent.time.time, sent.spoiled ? " with a bad CRC" : "");
    }
    std::printf("  readout: %zu accepts, %zu records in %" PRIu64 " datagrams, %" PRIu64 " records cut, %d against the "
                "generated hits\n",
                accepts_sent.size(), records.size(), stream.datagrams, stream.cut_records, generated_checked);
  }

  // latency buffer writes, seen by the SRAM model
  uint64_t hit_writes = 0, marker_writes = 0;
  for (auto& w : board.sram.writes) {
    unsigned tag = unsigned(w.word >> 34) & 3;
    if (tag == 0) hit_writes++;
    else if (tag == 2) marker_writes++;
  }
  for (auto& c : board.sram.contentions)
    std::printf("  SRAM data bus driven from both sides for %.2f ns at a %s turn: SRAM %.3f to %.3f us, FPGA %.3f "
                "to %.3f us\n",
                double(c.overlap_ps) / 1000.0, c.read_to_write ? "read-to-write" : "write-to-read",
                double(c.sram_on_ps) / double(kUs), double(c.sram_off_ps) / double(kUs),
                double(c.fpga_on_ps) / double(kUs), double(c.fpga_off_ps) / double(kUs));
  checker.check(board.sram.contention == 0, "SRAM data bus driven from both sides %" PRIu64 " times",
                board.sram.contention);
  checker.check(board.sram.protocol_errors == 0, "SRAM CKE_N, ADV_LD or OE_N not low at %" PRIu64 " edges",
                board.sram.protocol_errors);
  checker.check(board.sram.undriven_writes == 0, "%" PRIu64 " SRAM write cycles with undriven data, the first at %.3f us",
                board.sram.undriven_writes, board.sram.undriven_write_times.empty() ? 0.0 : double(board.sram.undriven_write_times[0]) / double(kUs));
  if (spec.check_sram_count && spec.excused_first < 0)
    checker.check(hit_writes == expected.merge.hits.size(), "%" PRIu64 " hit words written to the SRAM, model merges %zu",
                  hit_writes, expected.merge.hits.size());
  std::printf("  SRAM: %" PRIu64 " hit words and %" PRIu64 " slot markers written, %" PRIu64 " reads, %" PRIu64
              " commands before the first deselect\n",
              hit_writes, marker_writes, board.sram.reads, board.sram.commands_before_wake);

  std::printf("  %zu primitives received, model %zu, %d differ, %d unexpected, %d never sent, %d out of order\n",
              received.size(), expected.primitives.size(), mismatches, unexpected, lost, order_errors);
  std::printf("  %zu frames, %d bad, %d sequence errors, %d primitives over 100 us\n", board.port_a.frames.size(),
              bad_frames, sequence_errors, late);
  if (worst) {
    std::printf("  worst latency %.2f us, %s\n", double(worst_latency) / double(kUs),
                tb::describe(worst->primitive).c_str());
    if (spec.report_latency) {
      // split at the slot's last EOB on the pins, which bounds its release to the merger
      uint64_t key = ticks(worst->primitive.time, start_slot);
      uint32_t slot = uint32_t(key / rich::kSlotTicks);
      uint64_t last_eob = 0;
      for (int link = 0; link < 4; link++) {
        const auto& stream = scenario.links[size_t(link)];
        for (auto& burst : stream.bursts) {
          if (((burst.slot - start_slot) & 0xFFFFFF) != slot) continue;
          uint64_t t = board.word_time(link, burst.sob_index + burst.hits_sent + 1);
          last_eob = std::max(last_eob, t);
        }
      }
      std::vector<std::pair<uint64_t, std::string>> rows;
      if (last_eob > worst_arrival && last_eob < worst->frame_start_ps) {
        rows.push_back({last_eob - worst_arrival, "first hit to the slot's last EOB"});
        rows.push_back({worst->frame_start_ps - last_eob, "last EOB to the datagram on port A"});
      }
      rows.push_back({worst_latency, "total on the pins"});

      // the model's view of the same event: merger timeline at one hit per
      // 10 ns from each slot's release, then the fit and seed cycles
      const rich::ModelEvent* event = nullptr;
      for (auto& e : expected.events)
        if (ticks(e.meta.time, start_slot) == key) event = &e;
      if (event) {
        uint64_t free_ps = 0, merged_ps = 0, release_ps = 0, first_sob_ps = 0;
        size_t position = 0;
        for (auto& record : expected.merge.slots) {
          uint64_t at = std::max(free_ps, record.release_ps);
          if (position + record.hits > event->first_hit && !merged_ps) {
            merged_ps = at + (event->first_hit - position + 1) * 10000;
            release_ps = record.release_ps;
            first_sob_ps = record.first_sob_ps;
          }
          position += record.hits;
          free_ps = at + uint64_t(record.hits) * 10000;
        }
        if (merged_ps) {
          rows.push_back({release_ps - first_sob_ps, "model: slot release after its first SOB"});
          rows.push_back({merged_ps - release_ps, "model: merge backlog ahead of the event"});
        }
        rows.push_back({uint64_t(event->fit_cycles) * 40000 / 3, "model: fit cycles at 75 MHz"});
        rows.push_back({uint64_t(event->seed_cycles) * 40000 / 3, "model: seed search cycles at 75 MHz"});
      }
      print_latency_table(rows);
    }
  }
  if (report_waits) report_waits(checker);
  if (spec.final_check) spec.final_check(board, scenario, expected, received, checker);
  return true;
}

// Scenario shapes

Spec nominal(const char* name, uint32_t events) {
  Spec spec;
  spec.name = name;
  spec.generator.events = events;
  spec.generator.start_slot = 0x123400;
  return spec;
}

rich::Injection injection(rich::Injection::Kind kind, int link, uint32_t slot_index, const Spec& spec) {
  rich::Injection i;
  i.kind = kind;
  i.link = link;
  i.slot = (spec.generator.start_slot + slot_index) & 0xFFFFFF;
  return i;
}

uint32_t scaled(const Options& options, uint32_t events) {
  return std::max<uint32_t>(8, uint32_t(double(events) * options.scale));
}
}  // namespace tb::top

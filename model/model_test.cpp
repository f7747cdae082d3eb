// Unit tests of the model framework
#include <algorithm>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <functional>
#include <map>
#include <string>
#include <vector>

#include "random.h"
#include "rich_model.h"

using namespace rich;

namespace {

// With --planted every test gets a wrong input and must fail.
bool planted = false;
bool test_failed = false;

template <typename T>
T plant(T good, T bad) {
  return planted ? bad : good;
}

void check(bool condition, const char* what) {
  if (condition) return;
  test_failed = true;
  if (!planted) std::printf("  check failed: %s\n", what);
}

GeneratorConfig small_run(uint32_t events, uint32_t start_slot) {
  GeneratorConfig config;
  config.seed = 7;
  config.events = events;
  config.start_slot = start_slot;
  return config;
}

ModelOutput run(const LinkStreams& streams, const TimingInputs& timing = TimingInputs{}) {
  return run_model(streams, ModelConfig{}, timing);
}

size_t merged_from(const ModelOutput& output, int link, uint32_t slot) {
  size_t count = 0;
  for (const auto& hit : output.merge.hits)
    if (hit.link == link && hit.time.slot == slot) ++count;
  return count;
}

size_t sent_on(const Scenario& scenario, int link, uint32_t slot) {
  for (const auto& burst : scenario.links[link].bursts)
    if (burst.slot == slot) return burst.hits_sent;
  return 0;
}

uint8_t damage_of(const ModelOutput& output, uint32_t slot) {
  for (const auto& record : output.merge.slots)
    if (record.slot == slot) return record.damage;
  return 0xFF;
}

MergeOutput hits_at(const std::vector<std::pair<uint32_t, uint16_t>>& times) {
  MergeOutput merge;
  uint16_t channel = 0;
  for (const auto& [slot, time] : times) {
    MergedHit hit;
    hit.channel = channel++ & 0x1FF;
    hit.time.slot = slot;
    hit.time.time = time;
    merge.hits.push_back(hit);
  }
  return merge;
}

// tests

void crc_vectors() {
  const char* text = plant("123456789", "123456780");
  check(crc16_bytes(reinterpret_cast<const uint8_t*>(text), 9) == 0x29B1, "CRC-16/CCITT-FALSE of 123456789");

  uint32_t words[2] = {0x31323334u, 0x35363738u};
  uint8_t bytes[8] = {'1', '2', '3', '4', '5', '6', '7', plant<uint8_t>('8', '9')};
  uint16_t crc = 0xFFFF;
  for (uint32_t word : words) crc = crc16_update(crc, word);
  check(crc == crc16_bytes(bytes, 8), "word CRC equals byte CRC, most significant bit first");
}

void portable_math() {
  double worst = 0.0;
  for (double x : {1e-300, 1e-9, 0.1, 0.5, 0.7071, 1.0, 1.5, 2.0, 10.0, 12345.678})
    worst = std::max(worst, std::fabs(portable_log(x) - std::log(x)) / std::max(1.0, std::fabs(std::log(x))));
  for (double x : {-700.0, -20.0, -1.0, -0.01, 0.0, 0.3, 5.0})
    worst = std::max(worst, std::fabs(portable_exp(x) - std::exp(x)) / std::exp(x));
  check(worst < plant(1e-14, 1e-18), "portable log and exp within 1e-14");

  Random a(plant<uint64_t>(5, 6)), b(5);
  bool same = true;
  for (int i = 0; i < 1000; ++i) same &= a.next() == b.next();
  check(same, "same seed, same sequence");
}

void encoder_round_trip() {
  Scenario scenario = make_scenario(small_run(300, 0xFFFFFA));
  if (planted) scenario.links[2].words[scenario.links[2].bursts[3].sob_index + 1].word ^= 0x00010000u;

  ModelOutput output = run(scenario.links);
  check(output.merge.hits.size() == scenario.run.hits.size(), "every generated hit merged");

  // hits come back per link and slot, in order
  std::map<std::pair<int, uint32_t>, std::vector<uint32_t>> sent, received;
  for (const auto& hit : scenario.run.hits) {
    EventTime t = tick_time(hit.tick, scenario.run.config.start_slot);
    sent[{hit.channel >> 9, t.slot}].push_back(hit_word(hit.channel & 0x1FF, t.time, hit.flags));
  }
  for (int link = 0; link < kNumLinks; ++link)
    for (const auto& burst : output.links[link].bursts)
      if (!burst.hits.empty()) received[{link, burst.slot}] = burst.hits;
  check(sent == received, "queue contents equal the generated hits");

  uint32_t bad = 0;
  for (const auto& link : output.links) bad += link.counters.bad_bursts + link.counters.order_drops;
  check(bad == 0, "no bad burst or order drop");

  // word grid
  bool grid = true;
  for (const auto& stream : scenario.links)
    for (size_t i = 1; i < stream.words.size(); ++i) grid &= stream.words[i].start_ps == stream.words[i - 1].start_ps + kWordPs;
  check(grid, "words every 25 ns");
}

void slot_comparison() {
  check(slot_newer(0x000000, plant<uint32_t>(0xFFFFFF, 0x000001)), "0 is newer than 2^24 - 1");
  check(!slot_newer(0xFFFFFF, 0x000000), "2^24 - 1 is older than 0");
  check(slot_newer(0x7FFFFF, 0x000000), "2^23 - 1 ahead is newer");
  check(!slot_newer(0x800000, 0x000000), "2^23 ahead is not newer");
  check(!slot_newer(0x123456, 0x123456), "equal is not newer");
  EventTime a{0x000000, 10}, b{0xFFFFFF, 63990};
  check(time_difference(a, b) == 20, "difference across the wrap");
}

void group_across_slot_boundary() {
  GroupCounters counters;
  uint16_t late = plant<uint16_t>(5, 6);
  MergeOutput merge = hits_at({{0xFFFFFF, 63990}, {0xFFFFFF, 63995}, {0x000000, 0}, {0x000000, late}, {0x000000, 500}});
  auto events = group_hits(merge, ModelConfig{}, TimingInputs{}, counters);
  check(events.size() == 1 && events[0].record.hits.size() == 4, "window of 15 spans the slot wrap");
  check(counters.noise_groups == 1, "trailing hit is a noise group");
  check(events.size() == 1 && events[0].meta.time.slot == 0xFFFFFF && events[0].meta.time.time == 63990,
        "event time is the opening hit");
}

void group_hit_cap() {
  std::vector<std::pair<uint32_t, uint16_t>> times;
  for (int i = 0; i < plant(70, 64); ++i) times.push_back({42, uint16_t(1000 + i / 5)});
  GroupCounters counters;
  auto events = group_hits(hits_at(times), ModelConfig{}, TimingInputs{}, counters);
  check(events.size() == 1, "one event");
  check(!events.empty() && events[0].record.hits.size() == 64, "capped at 64 hits");
  check(!events.empty() && events[0].meta.truncated, "flagged truncated");
  check(counters.truncated_hits == 6, "six hits counted");
}

void group_minimum_hits() {
  ModelConfig config;
  config.min_hits = plant<uint8_t>(4, 3);
  GroupCounters counters;
  auto events = group_hits(hits_at({{9, 100}, {9, 101}, {9, 115}, {9, 400}, {9, 401}, {9, 402}, {9, 403}, {9, 416}}),
                           config, TimingInputs{}, counters);
  check(counters.noise_groups == 2, "three-hit group and lone hit are noise");
  check(events.size() == 1 && events[0].record.hits.size() == 4, "four-hit group is an event");
  check(events.size() == 1 && events[0].meta.event_number == 0, "first event number is 0");
}

void merge_tie_order() {
  std::array<ReceiverOutput, kNumLinks> links;
  for (int link = 0; link < kNumLinks; ++link) {
    CommittedBurst burst;
    burst.slot = 77;
    burst.commit_ps = 1000 + link;
    links[link].bursts.push_back(burst);
  }
  links[3].bursts[0].hits = {hit_word(3, 500, 0), hit_word(4, 900, 0)};
  links[1].bursts[0].hits = {hit_word(1, 500, 0)};
  links[2].bursts[0].hits = {hit_word(2, plant<uint16_t>(500, 499), 0), hit_word(5, 600, 0)};
  links[0].bursts[0].hits = {hit_word(0, 700, 0)};
  MergeOutput merge = merge_slots(links, ModelConfig{}, TimingInputs{});

  std::vector<int> order;
  for (const auto& hit : merge.hits) order.push_back(hit.link);
  check(order == std::vector<int>({1, 2, 3, 2, 0, 3}), "lowest time first, lower link on a tie");
  check(merge.slots.size() == 1 && merge.slots[0].damage == 0, "no damage");
}

void damage_masks() {
  const uint32_t start = 0x100;
  std::vector<Injection> injections(3);
  injections[0].kind = Injection::kBadCrc;
  injections[0].link = 1;
  injections[0].slot = start + 3;
  injections[1].kind = Injection::kOutOfOrderHit;
  injections[1].link = 2;
  injections[1].slot = start + 5;
  injections[1].param = 4;
  injections[2].kind = Injection::kStopBursts;
  injections[2].link = 3;
  injections[2].slot = start + plant<uint32_t>(7, 3);
  injections[2].count = 2;
  Scenario scenario = make_scenario(small_run(200, start), EncoderConfig{}, injections);
  ModelOutput output = run(scenario.links);

  check(damage_of(output, start + 2) == 0, "slot before is clean");
  check(damage_of(output, start + 3) == 0x2, "bad CRC marks link 1 only");
  check(merged_from(output, 1, start + 3) == 0, "bad burst rolled back");
  check(damage_of(output, start + 4) == 0, "next slot clean");
  check(damage_of(output, start + 5) == 0x4, "order drop marks link 2");
  check(merged_from(output, 2, start + 5) + 1 == sent_on(scenario, 2, start + 5), "one bad word costs one hit");
  check(damage_of(output, start + 7) == 0x8 && damage_of(output, start + 8) == 0x8, "stopped board left out");
  check(damage_of(output, start + 9) == 0, "board back");
  check(output.links[1].counters.crc_errors == 1 && output.links[2].counters.order_drops == 1, "counted");

  // every event carries the damage of its slots
  bool flagged = true;
  for (const auto& event : output.events)
    if (event.meta.time.slot == start + 3) flagged &= (event.meta.damage & 0x2) != 0;
  check(flagged, "events of the bad slot flagged");
}

void sob_flip_costs_one_burst() {
  const uint32_t start = 0x2000;
  Injection flip;
  flip.kind = Injection::kSobSlotFlip;
  flip.link = 0;
  flip.slot = start + plant<uint32_t>(4, 5);
  flip.param = 9;
  Scenario scenario = make_scenario(small_run(200, start), EncoderConfig{}, {flip});
  ModelOutput output = run(scenario.links);

  check(merged_from(output, 0, start + 4) == 0, "flipped burst lost");
  check(damage_of(output, start + 4) == 0x1, "its slot flagged");
  size_t lost = 0;
  for (uint32_t k = 0; k < scenario.run.slot_count; ++k)
    for (int link = 0; link < kNumLinks; ++link)
      if (!(link == 0 && k == 4)) lost += sent_on(scenario, link, start + k) - merged_from(output, link, start + k);
  check(lost == 0, "every other burst merged");
  check(damage_of(output, start + 5) == 0, "sequence continues");
}

void sender_overflow() {
  GeneratorConfig config = small_run(60, 0x300);
  config.burst_first_slot = 2;
  config.burst_slots = 3;
  config.burst_event_rate_hz = 20.0e6;
  Run generated = generate_run(config);
  for (auto& hit : generated.hits)
    if (hit.tick / kSlotTicks == 3 && (hit.channel >> 9) == 1 && hit.event < 0) {
      GeneratedHit extra = hit;
      extra.tick = plant(hit.tick, uint64_t(2 * kSlotTicks));
      generated.hits.push_back(extra);
      break;
    }
  std::stable_sort(generated.hits.begin(), generated.hits.end(),
                   [](const GeneratedHit& a, const GeneratedHit& b) { return a.tick < b.tick; });
  LinkStreams streams = encode_links(generated, EncoderConfig{}, {});

  int full = 0;
  for (const auto& stream : streams)
    for (const auto& burst : stream.bursts) full += burst.hits_sent == kMaxBurstHits;
  check(full == 12, "four links send full bursts in the episode");
  const auto& burst = streams[1].bursts[3];
  check(burst.overflow && burst.hits_sent == kMaxBurstHits, "255th hit cut");
  check(streams[1].words[burst.sob_index + 255].word >> 24 == kEobOverflowCode, "EOB carries the overflow code");

  ModelOutput output = run(streams);
  check(damage_of(output, 0x303) == 0x2 && damage_of(output, 0x304) == 0, "overflow slot flagged");
  bool back_to_back = streams[0].bursts[3].sob_index == streams[0].bursts[2].sob_index + 256;
  check(back_to_back, "full bursts fill their slot");
}

void late_board() {
  const uint32_t start = 0x40;
  Injection late;
  late.kind = Injection::kBoardLate;
  late.link = 2;
  late.slot = start + 3;
  late.count = 2;
  late.delay_ns = plant(3000.0, 1500.0);
  Scenario scenario = make_scenario(small_run(200, start), EncoderConfig{}, {late});
  ModelOutput output = run(scenario.links);
  check(damage_of(output, start + 3) == 0x4 && damage_of(output, start + 4) == 0x4, "late board left out");
  check(output.links[2].counters.late_bursts == 2, "late bursts counted");
  check(damage_of(output, start + 5) == 0, "on time again");
}

void offset_board() {
  // board 3 restarts five slots ahead after the first slot and then sends
  // its SOBs first, in sequence with itself from its second burst on
  const uint32_t start = 0x600;
  const uint32_t offset = plant(5u, 0u);
  std::array<ReceiverOutput, kNumLinks> links;
  for (int link = 0; link < kNumLinks; link++)
    for (uint32_t k = 0; k < 8; k++) {
      CommittedBurst burst;
      burst.slot = start + k + (link == 3 ? offset : 0);
      burst.in_sequence = link != 3 || k > 0;
      burst.sob_ps = k * kSlotPs + (link != 3 ? 20000 : k == 0 ? 40000 : 0);
      burst.commit_ps = burst.sob_ps + 100000;
      burst.hits = {hit_word(uint16_t(link), 100, 0)};
      links[size_t(link)].bursts.push_back(burst);
    }
  MergeOutput merge = merge_slots(links, ModelConfig{}, TimingInputs{});
  auto damage = [&](uint32_t slot) {
    for (const auto& record : merge.slots)
      if (record.slot == slot) return record.damage;
    return uint8_t(0xFF);
  };
  check(damage(start + 1) == 0x8 && damage(start + 4) == 0x8, "board 3 left out while ahead");
  check(damage(start + 6) == 0 && damage(start + 7) == 0, "healthy links on time while board 3 is ahead");
  check(links[0].counters.late_bursts == 0 && links[3].counters.late_bursts == 0, "no burst late");
}

void merge_slot_race() {
  // Links 0 and 1 are lost, links 2 and 3 never send, so no link is live.
  // Link 0 comes back with 803, link 1 with 802 a little later.
  auto merge_with = [](uint64_t apart_ps, uint32_t& first_slot, uint32_t& late) {
    std::array<ReceiverOutput, kNumLinks> links;
    for (int link = 0; link < 2; link++) {
      CommittedBurst before;
      before.slot = 800;
      before.sob_ps = 100000;
      before.commit_ps = 300000;
      before.hits = {hit_word(1, 100, 0)};
      links[size_t(link)].bursts.push_back(before);
      Outage outage;
      outage.start_ps = 3000000;
      outage.rejoin_ps = link == 0 ? 19000000 : 13000000;
      outage.rejoined = true;
      links[size_t(link)].outages.push_back(outage);
      CommittedBurst after = before;
      after.slot = link == 0 ? 803 : 802;
      after.rejoin = true;
      after.sob_ps = outage.rejoin_ps;
      after.commit_ps = 19300000 + (link == 1 ? apart_ps : 0);
      links[size_t(link)].bursts.push_back(after);
    }
    MergeOutput merge = merge_slots(links, ModelConfig{}, TimingInputs{});
    first_slot = merge.slots.size() > 1 ? merge.slots[1].slot : 0;
    late = links[0].counters.late_bursts + links[1].counters.late_bursts;
  };
  uint32_t slot = 0, late = 0;
  merge_with(plant<uint64_t>(20000, 100000), slot, late);
  check(slot == 802 && late == 0, "older header within the race window sets the merge slot");
  merge_with(100000, slot, late);
  check(slot == 803 && late == 1, "first header sets the merge slot beyond the window");
}

void framing_and_clock_loss() {
  const uint32_t start = 0x500;
  std::vector<Injection> injections(2);
  injections[0].kind = Injection::kFramingLoss;
  injections[0].link = 2;
  injections[0].slot = start + 3;
  injections[0].hit = 3;
  injections[0].param = 1;
  injections[1].kind = Injection::kClockLoss;
  injections[1].link = 0;
  injections[1].slot = start + 5;
  injections[1].hit = 2;
  injections[1].delay_ns = 4000.0;
  Scenario scenario = make_scenario(small_run(300, start), EncoderConfig{}, injections);
  Scenario clean = make_scenario(small_run(300, start));

  std::vector<uint32_t> realigned = realigned_words(scenario.links[2]);
  bool restored = true;
  for (size_t i = 0; i + 1 < realigned.size(); ++i) restored &= realigned[i] == clean.links[2].words[i].word;
  check(restored, "slip undone after realignment");
  check(scenario.links[2].words[scenario.links[2].slips[0].word_index].word !=
            clean.links[2].words[scenario.links[2].slips[0].word_index].word,
        "slipped words differ on the wire");

  TimingInputs timing;
  timing.rejoins = {{2, start + plant<uint32_t>(5, 9)}};
  ModelOutput output = run(scenario.links, timing);
  check(damage_of(output, start + 2) == 0, "committed slot kept");
  check(merged_from(output, 2, start + 2) == sent_on(scenario, 2, start + 2), "committed hits of the link merged");
  check(damage_of(output, start + 3) & 0x4, "open burst lost");
  check(damage_of(output, start + 4) & 0x4, "outage slot flagged");
  check(merged_from(output, 2, start + 5) == sent_on(scenario, 2, start + 5), "rejoined at the given slot");
  check(damage_of(output, start + 5) == 0x1, "clock loss on link 0 flags its slot only");
  check(merged_from(output, 0, start + 7) == sent_on(scenario, 0, start + 7), "link 0 back");
  check(output.links[0].counters.link_down == 1 && output.links[2].counters.link_down == 1, "link down counted");
}

void rejoin_after_long_outage() {
  const uint32_t first_start = 0x000100;
  const uint32_t second_start = (first_start + (1u << 23) + 5000) & 0xFFFFFF;
  Scenario before = make_scenario(small_run(80, first_start));
  Scenario after = make_scenario(small_run(80, second_start));

  // all four links lose their clock, and come back 53 s of slots later
  LinkStreams streams = before.links;
  for (int link = 0; link < kNumLinks; ++link) {
    LinkStream& stream = streams[link];
    uint64_t resume = stream.words.back().start_ps + 50 * kSlotPs;
    uint64_t offset = resume - after.links[link].words.front().start_ps;
    if (!planted) stream.gaps.push_back({stream.words.back().start_ps + kWordPs, resume, stream.words.size()});
    size_t base = stream.words.size();
    for (auto word : after.links[link].words) {
      word.start_ps += offset;
      stream.words.push_back(word);
    }
    for (auto burst : after.links[link].bursts) {
      burst.sob_index += base;
      burst.sob_ps += offset;
      stream.bursts.push_back(burst);
    }
  }

  ModelOutput output = run(streams);
  size_t second = 0;
  for (const auto& hit : output.merge.hits) second += ((hit.time.slot - second_start) & 0xFFFFFF) < after.run.slot_count;
  check(second == after.run.hits.size(), "every hit after the outage merged");
  check(output.merge.hits.size() == before.run.hits.size() + after.run.hits.size(), "nothing lost");
}

void datagram_packing() {
  std::vector<std::vector<uint8_t>> primitives;
  for (int i = 0; i < 100; ++i) primitives.push_back(std::vector<uint8_t>(6 + 6 * (i % 3 + 1), uint8_t(i)));
  std::vector<uint32_t> flush = {plant<uint32_t>(4, 1000)};
  auto datagrams = pack_datagrams(primitives, flush);

  size_t count = 0, bytes = 0;
  bool sized = true, numbered = true;
  for (size_t k = 0; k < datagrams.size(); ++k) {
    sized &= datagrams[k].size() <= 512;
    numbered &= datagrams[k][0] == (k >> 8) && datagrams[k][1] == (k & 0xFF) && datagrams[k][3] == 0;
    count += datagrams[k][2];
    bytes += datagrams[k].size() - 4;
  }
  check(sized && numbered, "at most 512 bytes, numbered in order");
  check(count == 100 && bytes == 6 * 100 + 6 * 199, "every primitive packed once");
  check(datagrams.size() > 1 && datagrams[0][2] == 5, "time-out closes the first datagram after five");

  Primitive primitive;
  primitive.time = {0xABCDEF, 0x1234};
  primitive.ring_count = 2;
  primitive.truncated = true;
  primitive.damage = plant<uint8_t>(0x5, 0x4);
  primitive.rings = {{-2, 3, 300}, {100, -100, 256}};
  std::vector<uint8_t> expected = {0xAB, 0xCD, 0xEF, 0x12, 0x34, 0xA5, 0xFF, 0xFE, 0x00, 0x03, 0x01, 0x2C,
                                   0x00, 0x64, 0xFF, 0x9C, 0x01, 0x00};
  check(primitive_bytes(primitive) == expected, "primitive bytes big endian");
}

void builder_order() {
  Scenario scenario = make_scenario(small_run(400, 0x10));
  TimingInputs timing;
  timing.missing = {plant<uint32_t>(5, 4000)};
  timing.candidate_overflow = {};
  ModelOutput output = run(scenario.links, timing);

  check(output.primitives.size() + 1 == output.events.size(), "missing event skipped");
  check(output.counters.missing == 1, "missing counted");
  bool ordered = true;
  for (size_t i = 1; i < output.primitives.size(); ++i)
    ordered &= time_difference(output.primitives[i].time, output.primitives[i - 1].time) > 0;
  check(ordered, "primitives in timestamp order");
  bool complete = true;
  for (const auto& primitive : output.primitives) complete &= primitive.rings.size() == primitive.ring_count;
  check(complete, "ring count rings each");
}

// A granted candidate at the deadline leaves with its fallback ring, an event
// without one is skipped, and neither keeps its seed results.
void builder_deadline() {
  Scenario scenario = make_scenario(small_run(400, 0x10));
  ModelOutput plain = run(scenario.links);
  uint32_t candidate = UINT32_MAX, single = UINT32_MAX;
  for (const auto& event : plain.events) {
    if (event.has_fallback && candidate == UINT32_MAX) candidate = event.index;
    if (!event.candidate && single == UINT32_MAX) single = event.index;
  }
  check(candidate != UINT32_MAX && single != UINT32_MAX, "a granted candidate and a one-ring event");
  if (candidate == UINT32_MAX || single == UINT32_MAX) return;
  const ModelEvent& before = plain.events[candidate];
  check(before.fallback.provisional && before.fallback.ring_index == 0 && before.fallback.ring_count == 1 &&
            before.fallback.hits > 0 && before.fallback.hits <= before.record.hits.size(),
        "fallback is a provisional one-ring result");

  TimingInputs timing;
  timing.seed_deadline = {plant<uint32_t>(candidate, single), single};
  ModelOutput output = run(scenario.links, timing);
  check(output.primitives.size() + 1 == output.events.size(), "event without fallback skipped");
  check(output.counters.missing == 1 && output.counters.seed_deadline == 1, "deadline and missing counted");
  check(output.counters.dropped_results == uint32_t(before.results.size() + plain.events[single].results.size()),
        "seed results dropped");

  const Primitive& released = output.primitives[candidate < single ? candidate : candidate - 1];
  check(released.ring_count == 1 && released.seed_skipped && released.rings.size() == 1 &&
            released.rings[0].center_x == before.fallback.center_x &&
            released.rings[0].center_y == before.fallback.center_y &&
            released.rings[0].radius == before.fallback.radius,
        "fallback ring released with seed skipped");
  check((primitive_bytes(released)[5] & 0x10) != 0, "seed skipped in byte 5 bit 4");
}

// From 50 us into a full-rate episode, 3 of every 20 kept events are 64-hit
// events of two and three rings in turn, back to back, and the others have
// one ring. The placed events must also reach the fits whole, and the run
// before the span must not change.
void dense_placement() {
  GeneratorConfig config = small_run(700, 0x40);
  config.burst_first_slot = 1;
  config.burst_slots = 10;
  config.dense_from_ns = kSlotTicks * 0.1 + 50000.0;
  Run run = generate_run(config);
  GeneratorConfig plain = config;
  plain.dense_from_ns = -1.0;
  Run before = generate_run(plain);

  const uint32_t period = plant<uint32_t>(20, 19);
  int placed = 0, in_span = 0, two = 0, three = 0;
  bool pattern = true, sizes = true, singles = true, alternate = true, unchanged = true;
  for (const auto& event : run.events) {
    if (event.time_ns < config.dense_from_ns) {
      const TruthEvent& other = before.events[event.index];
      unchanged &= other.time_ns == event.time_ns && other.hits == event.hits && !event.dense;
      continue;
    }
    const bool expect = uint32_t(in_span) % period < 3;
    pattern &= event.dense == expect;
    if (event.dense) {
      sizes &= event.hits == 64;
      alternate &= event.rings.size() == size_t(2 + placed % 2);
      (event.rings.size() == 2 ? two : three)++;
      placed++;
    } else {
      singles &= event.rings.size() == 1;
    }
    in_span++;
  }
  check(in_span > 200 && placed * 20 >= in_span * 3 - 60, "events placed over the span");
  check(pattern, "3 of every 20 kept events placed, back to back");
  check(sizes && alternate && two > 0 && three > 0, "placed events have 64 hits, two and three rings in turn");
  check(singles, "the other events of the span have one ring");
  check(unchanged, "events before the span as without the option");
  bool burst = false;
  for (const auto& event : run.events) burst |= event.dense && event.burst;
  check(burst, "placed events inside the episode");

  // every placed event reaches the fits with its 64 hits
  Scenario scenario = make_scenario(config);
  ModelOutput output = run_model(scenario.links, ModelConfig{}, TimingInputs{});
  std::map<uint64_t, const ModelEvent*> by_time;
  for (const auto& event : output.events)
    by_time[uint64_t((event.meta.time.slot - config.start_slot) & 0xFFFFFF) * kSlotTicks + event.meta.time.time] =
        &event;
  // A hit of another event or of the episode filler that opens a grouping
  // window just ahead takes part of the hits, so such events are left out.
  int whole = 0, alone = 0, candidates = 0;
  const auto& events = scenario.run.events;
  const auto& hits = scenario.run.hits;
  for (size_t i = 0; i < events.size(); ++i) {
    if (!events[i].dense) continue;
    const uint64_t opening = events[i].first_tick;
    auto hit = std::lower_bound(hits.begin(), hits.end(), opening > 30 ? opening - 30 : 0,
                                [](const GeneratedHit& h, uint64_t tick) { return h.tick < tick; });
    bool near = false;
    for (; hit != hits.end() && hit->tick <= opening + 30; ++hit) near |= hit->event != int32_t(events[i].index);
    auto it = by_time.upper_bound(opening);
    if (near || it == by_time.begin()) continue;
    const ModelEvent& model = *std::prev(it)->second;
    alone++;
    whole += model.record.hits.size() == 64;
    candidates += model.candidate;
  }
  check(whole == alone && alone + 5 >= placed, "placed events grouped with 64 hits");
  std::printf("  %d events in the span, %d placed (%d two-ring, %d three-ring), %d alone in their window, %d "
              "candidates\n",
              in_span, placed, two, three, alone, candidates);
}

}  // namespace

int main(int argc, char** argv) {
  for (int i = 1; i < argc; ++i)
    if (!std::strcmp(argv[i], "--planted")) planted = true;

  const std::vector<std::pair<const char*, std::function<void()>>> tests = {
      {"crc vectors", crc_vectors},
      {"portable math", portable_math},
      {"encoder round trip", encoder_round_trip},
      {"slot comparison", slot_comparison},
      {"group across slot boundary", group_across_slot_boundary},
      {"group hit cap", group_hit_cap},
      {"group minimum hits", group_minimum_hits},
      {"merge tie order", merge_tie_order},
      {"damage masks", damage_masks},
      {"sob flip costs one burst", sob_flip_costs_one_burst},
      {"sender overflow", sender_overflow},
      {"late board", late_board},
      {"offset board", offset_board},
      {"merge slot race", merge_slot_race},
      {"framing and clock loss", framing_and_clock_loss},
      {"rejoin after long outage", rejoin_after_long_outage},
      {"datagram packing", datagram_packing},
      {"builder order", builder_order},
      {"builder deadline", builder_deadline},
      {"dense placement", dense_placement},
  };

  int passed = 0, failed = 0;
  for (const auto& [name, test] : tests) {
    test_failed = false;
    test();
    bool good = planted ? test_failed : !test_failed;
    std::printf("%-28s %s\n", name, planted ? (test_failed ? "planted fault caught" : "PLANTED FAULT MISSED")
                                            : (test_failed ? "FAILED" : "ok"));
    (good ? passed : failed)++;
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}

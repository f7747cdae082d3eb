#include "merge.h"

#include "joint.h"

#include <algorithm>
#include <deque>
#include <limits>
#include <map>
#include <set>
#include <unordered_map>

namespace rich {

namespace {

constexpr uint64_t kNever = std::numeric_limits<uint64_t>::max();
constexpr double kFitClockPs = 1.0e6 / 75.0;
constexpr uint64_t kMergeHitPs = 10000;
constexpr uint64_t kDueMarginPs = 4 * 10000;   // DUE_MARGIN group_clk cycles

uint8_t top_byte(uint32_t word) { return uint8_t(word >> 24); }

struct DownWindow {
  uint64_t start_ps;
  uint64_t recover_ps;
};

// First burst after an outage at which the link rejoins
uint64_t find_rejoin(const LinkStream& stream, uint64_t start_ps, uint64_t earliest_ps, bool by_slot,
                     uint32_t slot, uint32_t& rejoin_slot) {
  for (const auto& burst : stream.bursts) {
    if (burst.cut || burst.sob_ps < start_ps) continue;
    if (by_slot ? burst.slot == slot : burst.sob_ps >= earliest_ps) {
      rejoin_slot = burst.slot;
      return burst.sob_ps;
    }
  }
  return kNever;
}

}  // namespace

Hit map_channel(const ModelConfig& config, uint16_t global_channel) {
  if (!config.channel_map.empty()) return config.channel_map[global_channel % config.channel_map.size()];
  return Hit{pixel_x(global_channel), pixel_y(global_channel)};
}

ReceiverOutput receive_link(const LinkStream& stream, int link, const ModelConfig& config,
                            const TimingInputs& timing) {
  ReceiverOutput out;
  const std::vector<uint32_t> words = realigned_words(stream);
  const uint64_t rejoin_delay_ps = uint64_t(config.rejoin_delay_ns * 1000.0);

  // outages from injected clock gaps and lane slips
  std::vector<DownWindow> windows;
  for (const auto& gap : stream.gaps) windows.push_back({gap.start_ps, gap.end_ps});
  for (const auto& slip : stream.slips) windows.push_back({slip.start_ps, slip.start_ps});
  std::sort(windows.begin(), windows.end(),
            [](const DownWindow& a, const DownWindow& b) { return a.start_ps < b.start_ps; });

  std::vector<uint32_t> given_rejoins;
  for (const auto& rejoin : timing.rejoins)
    if (rejoin.link == link) given_rejoins.push_back(rejoin.slot);

  size_t rejoin_index = 0;
  auto open_outage = [&](uint64_t start_ps, uint64_t recover_ps) {
    Outage outage;
    outage.start_ps = start_ps;
    bool by_slot = rejoin_index < given_rejoins.size();
    uint32_t wanted = by_slot ? given_rejoins[rejoin_index] : 0;
    ++rejoin_index;
    outage.rejoin_ps = find_rejoin(stream, start_ps, recover_ps + rejoin_delay_ps, by_slot, wanted, outage.rejoin_slot);
    outage.rejoined = outage.rejoin_ps != kNever;
    out.outages.push_back(outage);
    out.counters.link_down++;
  };
  for (const auto& window : windows) {
    if (!out.outages.empty() && window.start_ps < out.outages.back().rejoin_ps) {
      Outage& last = out.outages.back();
      uint32_t slot = 0;
      uint64_t rejoin = find_rejoin(stream, window.start_ps, window.recover_ps + rejoin_delay_ps, false, 0, slot);
      if (rejoin > last.rejoin_ps || !last.rejoined) {
        last.rejoin_ps = rejoin;
        last.rejoin_slot = slot;
        last.rejoined = rejoin != kNever;
      }
      continue;
    }
    open_outage(window.start_ps, window.recover_ps);
  }

  // burst parser
  struct Open {
    uint32_t received_slot = 0;
    uint16_t crc = 0xFFFF;
    uint32_t received_hits = 0;
    bool bad = false;
    bool damage = false;
    bool have_kept = false;
    uint16_t last_time = 0;
    bool have_held = false;
    uint32_t held_word = 0;
    uint32_t held_position = 0;
    uint64_t sob_ps = 0;
    std::vector<uint32_t> kept;
  };
  bool in_burst = false;
  bool has_last = false;
  uint32_t last_slot = 0;
  bool rejoining = true;
  Open open;


  std::set<uint32_t> dropped_positions;
  auto load_drops = [&](uint32_t slot) {
    dropped_positions.clear();
    for (const auto& drop : timing.queue_full)
      if (drop.link == link && drop.slot == slot) dropped_positions.insert(drop.hit);
  };

  auto write_held = [&]() {
    if (!open.have_held) return;
    open.have_held = false;
    if (dropped_positions.count(open.held_position)) {
      out.counters.queue_full_drops++;
      open.damage = true;
      return;
    }
    open.kept.push_back(open.held_word);
    open.have_kept = true;
    open.last_time = uint16_t(open.held_word & 0xFFFF);
  };

  size_t outage_index = 0;
  for (size_t i = 0; i < words.size(); ++i) {
    const uint64_t now = stream.words[i].start_ps;

    // link down
    while (outage_index < out.outages.size() && now >= out.outages[outage_index].rejoin_ps) {
      ++outage_index;
      rejoining = true;
      has_last = false;
    }
    if (outage_index < out.outages.size() && now >= out.outages[outage_index].start_ps) {
      in_burst = false;
      continue;
    }

    const uint32_t word = words[i];
    const uint8_t code = top_byte(word);

    if (code == kSobCode) {
      if (in_burst) out.counters.framing_errors++;
      in_burst = true;
      open = Open{};
      open.received_slot = word & 0xFFFFFF;
      open.crc = crc16_update(0xFFFF, word);
      open.sob_ps = now;
      load_drops(has_last ? ((last_slot + 1) & 0xFFFFFF) : open.received_slot);
      continue;
    }

    if (!in_burst) {
      if (word == kIdleWord) continue;

      // A framing error outside a burst takes the link down. It rejoins at the
      // first burst after the realignment time.
      out.counters.framing_errors++;
      open_outage(now, now);
      std::sort(out.outages.begin() + outage_index, out.outages.end(),
                [](const Outage& a, const Outage& b) { return a.start_ps < b.start_ps; });
      continue;
    }

    if (!(word & 0x80000000u)) {
      uint32_t position = open.received_hits++;
      open.crc = crc16_update(open.crc, word);
      uint16_t time = uint16_t(word & 0xFFFF);

      // a malformed hit is a framing error and makes the burst bad
      if (time >= kSlotTicks || (word & 0x0E000000u)) {
        out.counters.framing_errors++;
        open.bad = true;
        continue;
      }

      // Each hit is held back one word. A hit below the held one drops the held
      // one unless it is also below the last hit written, so a single stray
      // time costs exactly one hit.
      if (!open.have_held) {
        open.have_held = true;
        open.held_word = word;
        open.held_position = position;
        continue;
      }
      uint16_t held_time = uint16_t(open.held_word & 0xFFFF);
      if (time >= held_time) {
        write_held();
        open.have_held = true;
        open.held_word = word;
        open.held_position = position;
      } else if (open.have_kept && time < open.last_time) {
        out.counters.order_drops++;
        open.damage = true;
      } else {
        out.counters.order_drops++;
        open.damage = true;
        open.held_word = word;
        open.held_position = position;
      }
      continue;
    }

    if (code != kEobCode && code != kEobOverflowCode) {
      out.counters.framing_errors++;
      open.bad = true;
      continue;
    }

    // end of burst
    write_held();
    in_burst = false;
    out.counters.bursts++;
    bool crc_good = (word & 0xFFFF) == open.crc;
    bool count_good = ((word >> 16) & 0xFF) == (open.received_hits & 0xFF) && open.received_hits <= kMaxBurstHits;
    if (!crc_good) out.counters.crc_errors++;
    if (!count_good) out.counters.count_errors++;
    bool good = crc_good && count_good && !open.bad;
    uint32_t expected = (last_slot + 1) & 0xFFFFFF;

    const uint32_t offered = uint32_t(open.kept.size());
    CommittedBurst burst;
    burst.sob_ps = open.sob_ps;
    burst.commit_ps = now + kWordPs;
    burst.rejoin = rejoining;
    if (good) {
      if (code == kEobOverflowCode) {
        out.counters.overflow_bursts++;
        open.damage = true;
      }
      burst.slot = open.received_slot;
      burst.in_sequence = has_last && open.received_slot == expected;
      burst.damage = open.damage;
      burst.hits = std::move(open.kept);
    } else {
      out.counters.bad_bursts++;
      if (!has_last) continue;
      burst.bad = true;
      burst.slot = expected;
      burst.in_sequence = open.received_slot == expected;
      burst.damage = true;
    }
    burst.received_slot = open.received_slot;
    has_last = true;
    last_slot = burst.slot;
    rejoining = false;

    // The receiver goes on as if the burst had committed. The queue refuses
    // every hit of a burst lost whole, and each one is counted.
    bool lost = false;
    for (const auto& given : timing.lost_bursts) lost |= given.link == link && given.slot == burst.slot;
    if (lost) out.counters.queue_full_drops += offered;
    else out.bursts.push_back(std::move(burst));
  }
  return out;
}

MergeOutput merge_slots(std::array<ReceiverOutput, kNumLinks>& links, const ModelConfig& config,
                        const TimingInputs& timing) {
  MergeOutput out;
  const uint64_t late_ps = uint64_t(config.late_limit_ns * 1000.0);
  const uint64_t race_ps = uint64_t(config.slot_race_ns * 1000.0);

  // Times at which every link is down start a new epoch. A link counts as
  // down until its first burst, and for good when it sends none, because the
  // merger has never taken it.
  std::vector<std::pair<uint64_t, uint64_t>> all_down;
  {
    std::vector<std::pair<uint64_t, int>> edges;
    for (const auto& link : links) {
      std::vector<std::pair<uint64_t, uint64_t>> windows;
      windows.push_back({0, link.bursts.empty() ? kNever : link.bursts.front().sob_ps});
      for (const auto& outage : link.outages) windows.push_back({outage.start_ps, outage.rejoin_ps});
      std::sort(windows.begin(), windows.end());
      std::vector<std::pair<uint64_t, uint64_t>> merged;
      for (const auto& window : windows) {
        if (!merged.empty() && window.first <= merged.back().second)
          merged.back().second = std::max(merged.back().second, window.second);
        else
          merged.push_back(window);
      }
      for (const auto& window : merged) {
        if (window.second <= window.first) continue;
        edges.push_back({window.first, +1});
        edges.push_back({window.second, -1});
      }
    }
    std::sort(edges.begin(), edges.end(),
              [](const auto& a, const auto& b) { return a.first != b.first ? a.first < b.first : a.second < b.second; });
    int down = 0;
    uint64_t since = 0;
    for (const auto& edge : edges) {
      down += edge.second;
      if (edge.second > 0 && down == kNumLinks) since = edge.first;
      if (edge.second < 0 && down == kNumLinks - 1) all_down.push_back({since, edge.first});
    }
  }
  auto epoch_of = [&](uint64_t t) {
    int epoch = 0;
    for (const auto& window : all_down)
      if (t >= window.first) ++epoch;
    return epoch;
  };

  std::set<std::pair<int, uint32_t>> forced_late;
  for (const auto& late : timing.late) forced_late.insert({late.link, late.slot});

  // An in-sequence SOB starts the lateness timer of its slot when no timer
  // runs and its slot follows the previous timer's slot and more than a slot
  // period less the lateness limit plus the margin has passed since the
  // anchor, the last SOB for the previous timer's slot that came while that
  // timer ran, or when no timer has started for a slot period and the
  // lateness limit. From the first in-sequence SOB for the next slot after a
  // start, a vote also starts it as soon as no timer runs and at least half of
  // the links with a SOB sequence, and at least one, have their latest SOB for
  // it. The vote is checked at every SOB, when a link goes down and when the
  // running timer ends, and such a timer counts from that first SOB. Timers
  // and first SOBs are kept per epoch, because the merger forgets them when
  // every link has gone down, except those that it keeps from the merge slot
  // to the slot after the last timer's while the chain is not stale.
  using EpochSlot = std::pair<int, uint32_t>;
  struct Timer {
    uint64_t origin_ps;  // counted from here
    uint64_t start_ps;
  };
  std::map<EpochSlot, Timer> timer_start;
  std::map<EpochSlot, uint64_t> first_sob;
  std::map<int, std::vector<std::pair<uint64_t, uint32_t>>> epoch_timers;
  struct TimerSob {
    uint64_t sob_ps;
    int epoch;
    uint32_t slot;
    int link;
    bool can_start;
  };
  std::vector<TimerSob> timer_sobs, stamp_sobs;
  for (int link = 0; link < kNumLinks; ++link)
    for (const auto& burst : links[link].bursts) {
      int epoch = epoch_of(burst.commit_ps);
      stamp_sobs.push_back({burst.sob_ps, epoch, burst.slot, link, false});
      timer_sobs.push_back({burst.sob_ps, epoch, burst.received_slot, link, burst.in_sequence && !burst.rejoin});
    }
  std::stable_sort(timer_sobs.begin(), timer_sobs.end(),
                   [](const TimerSob& a, const TimerSob& b) { return a.sob_ps < b.sob_ps; });

  // a timer runs out at the lateness limit after its origin, or at once
  auto timer_end = [&](const Timer& timer) { return std::max(timer.origin_ps + late_ps, timer.start_ps); };

  // chain state at each epoch's start, when the merger kept it
  struct Carry {
    uint64_t forget_ps;
    uint32_t timer_next;
    bool window = false;  // set once the merge slot at the forget is known
    uint32_t merge_slot = 0;
    uint32_t span = 0;
  };
  std::map<int, Carry> carries;
  {
    bool started = false, loose = false;
    int last_epoch = 0;
    Timer last{};
    uint32_t last_slot = 0;
    uint64_t anchor_ps = 0;
    bool have_first = false;
    uint64_t first_ps = 0;
    std::array<bool, kNumLinks> have_latest{};
    std::array<uint32_t, kNumLinks> latest{};
    std::array<uint64_t, kNumLinks> latest_ps{};

    // A link votes from its first SOB after it came up until it goes down.
    auto voter = [&](int link, uint64_t now) {
      if (!have_latest[link]) return false;
      for (const auto& outage : links[link].outages)
        if (outage.start_ps > latest_ps[link] && outage.start_ps <= now) return false;
      return true;
    };

    auto start_timer = [&](int epoch, uint32_t slot, uint64_t origin_ps, uint64_t now) {
      last = {origin_ps, now};
      timer_start.insert({{epoch, slot}, last});
      epoch_timers[epoch].push_back({now, slot});
      started = true;
      loose = false;
      have_first = false;
      last_epoch = epoch;
      last_slot = slot;
      anchor_ps = now;
    };

    // A vote start without a SOB of its own is anchored at the start itself.
    auto try_vote = [&](uint64_t now) {
      if (!have_first || (started && now < timer_end(last))) return;
      const uint32_t next_slot = (last_slot + 1) & 0xFFFFFF;
      int voters = 0, votes = 0;
      for (int link = 0; link < kNumLinks; ++link)
        if (voter(link, now)) {
          ++voters;
          votes += latest[link] == next_slot;
        }
      if (votes == 0 || 2 * votes < voters) return;
      start_timer(last_epoch, next_slot, first_ps, now);
    };

    // links leave the vote when they go down
    std::vector<uint64_t> leaves;
    for (const auto& link : links)
      for (const auto& outage : link.outages) leaves.push_back(outage.start_ps);
    std::sort(leaves.begin(), leaves.end());

    // a vote that passed while the previous timer ran starts it when that timer ends
    uint64_t checked_ps = 0;
    auto pass_time = [&](uint64_t now) {
      if (started && have_first) {
        const uint64_t end_ps = timer_end(last);
        if (end_ps > checked_ps && end_ps <= now) try_vote(end_ps);
      }
      checked_ps = now;
    };

    size_t next_leave = 0;
    for (const auto& sob : timer_sobs) {
      for (; next_leave < leaves.size() && leaves[next_leave] <= sob.sob_ps; ++next_leave) {
        pass_time(leaves[next_leave]);
        try_vote(leaves[next_leave]);
      }
      pass_time(sob.sob_ps);

      // the forget drops a first SOB that no start has used
      if (started && sob.epoch != last_epoch) {
        uint64_t forget_ps = all_down[size_t(sob.epoch - 1)].first;
        have_first = false;
        if (last.origin_ps + kSlotPs + late_ps > forget_ps) {
          carries[sob.epoch] = {forget_ps, (last_slot + 1) & 0xFFFFFF};
          loose = true;
          last_epoch = sob.epoch;
        } else {
          started = false;
        }
      }
      const uint32_t next_slot = (last_slot + 1) & 0xFFFFFF;
      const uint64_t end_ps = timer_end(last);
      if (started && sob.slot == last_slot && sob.sob_ps >= last.start_ps && sob.sob_ps < end_ps)
        anchor_ps = sob.sob_ps;
      have_latest[sob.link] = true;
      latest[sob.link] = sob.slot;
      latest_ps[sob.link] = sob.sob_ps;
      if (sob.can_start) {
        bool next = started && sob.slot == next_slot;
        if (next && !have_first) {
          have_first = true;
          first_ps = sob.sob_ps;
        }
        if (!started || sob.sob_ps >= end_ps) {
          bool due = next && sob.sob_ps + late_ps > anchor_ps + kSlotPs + kDueMarginPs;
          bool stale = !started || loose || sob.sob_ps >= last.origin_ps + kSlotPs + late_ps;
          if (due || stale) {
            start_timer(sob.epoch, sob.slot, sob.sob_ps, sob.sob_ps);
            continue;
          }
        }
      }
      try_vote(sob.sob_ps);
    }
    for (; next_leave < leaves.size(); ++next_leave) {
      pass_time(leaves[next_leave]);
      try_vote(leaves[next_leave]);
    }
    pass_time(kNever);
  }
  auto is_late = [&](int link, const CommittedBurst& burst) {
    if (forced_late.count({link, burst.slot})) return true;
    if (!timing.predict_late) return false;
    auto timer = timer_start.find({epoch_of(burst.commit_ps), burst.slot});
    if (timer == timer_start.end()) return false;
    // a damaged SOB number never arrives for the slot of the bad burst
    return (burst.bad && burst.received_slot != burst.slot) || burst.sob_ps > timer_end(timer->second);
  };

  int epochs = 1;
  for (const auto& link : links)
    for (const auto& burst : link.bursts) epochs = std::max(epochs, epoch_of(burst.commit_ps) + 1);

  bool released_any = false;
  EventTime last_released;
  std::vector<int> record_epochs;
  std::map<int, uint64_t> slot_known_ps;

  for (int epoch = 0; epoch < epochs; ++epoch) {
    std::array<std::deque<const CommittedBurst*>, kNumLinks> queues;
    const CommittedBurst* first = nullptr;
    for (int link = 0; link < kNumLinks; ++link)
      for (const auto& burst : links[link].bursts) {
        if (epoch_of(burst.commit_ps) != epoch) continue;
        queues[link].push_back(&burst);
        if (!first || burst.commit_ps < first->commit_ps) first = &burst;
      }
    if (!first) continue;
    slot_known_ps[epoch] = first->commit_ps;

    // The kept window runs from the merge slot at the forget, the first slot
    // of the epoch before that was not yet released, to timer_next.
    auto carry = carries.find(epoch);
    if (carry != carries.end() && !record_epochs.empty() && record_epochs.back() == epoch - 1) {
      Carry& kept = carry->second;
      uint32_t merge_slot = (out.slots.back().slot + 1) & 0xFFFFFF;
      for (size_t i = out.slots.size(); i-- > 0 && record_epochs[i] == epoch - 1;)
        if (out.slots[i].release_ps > kept.forget_ps) merge_slot = out.slots[i].slot;
      kept.window = true;
      kept.merge_slot = merge_slot;
      kept.span = (kept.timer_next - merge_slot) & 0xFFFFFF;
      if (kept.span & 0x800000) kept.span = 0;
      for (uint32_t k = 0; k <= std::min<uint32_t>(kept.span, 31); ++k) {
        auto timer = timer_start.find({epoch - 1, (merge_slot + k) & 0xFFFFFF});
        if (timer != timer_start.end()) timer_start.insert({{epoch, timer->first.second}, timer->second});
      }
    }

    // With no link live, the oldest header that reaches the merger before it
    // confirms its first candidate sets the merge slot.
    released_any = false;
    uint32_t slot = first->slot;
    for (const auto& queue : queues)
      if (!queue.empty() && queue.front()->commit_ps <= first->commit_ps + race_ps && slot_newer(slot, queue.front()->slot))
        slot = queue.front()->slot;
    while (true) {
      bool any = false;
      for (auto& queue : queues) any |= !queue.empty();
      if (!any) break;

      // drop headers older than the merge slot
      for (int link = 0; link < kNumLinks; ++link) {
        auto& queue = queues[link];
        while (!queue.empty() && queue.front()->slot != slot && !slot_newer(queue.front()->slot, slot)) {
          links[link].counters.late_bursts++;
          queue.pop_front();
        }
      }

      // skip slots that no link has
      bool any_current = false;
      uint32_t oldest = 0;
      bool have_oldest = false;
      for (auto& queue : queues) {
        if (queue.empty()) continue;
        if (queue.front()->slot == slot) any_current = true;
        if (!have_oldest || slot_newer(oldest, queue.front()->slot)) oldest = queue.front()->slot;
        have_oldest = true;
      }
      if (!have_oldest) break;
      if (!any_current) {
        slot = oldest;
        continue;
      }

      SlotRecord record;
      record.slot = slot;
      std::array<const CommittedBurst*, kNumLinks> taking{};
      bool waited_for_timer = false;
      for (int link = 0; link < kNumLinks; ++link) {
        auto& queue = queues[link];
        if (queue.empty() || queue.front()->slot != slot) {
          record.damage |= uint8_t(1 << link);
          continue;
        }
        const CommittedBurst* burst = queue.front();
        queue.pop_front();
        if (is_late(link, *burst)) {
          links[link].counters.late_bursts++;
          record.damage |= uint8_t(1 << link);
          waited_for_timer = true;
          continue;
        }
        taking[link] = burst;
        record.taking_part |= uint8_t(1 << link);
        if (burst->damage) record.damage |= uint8_t(1 << link);
        record.release_ps = std::max(record.release_ps, burst->commit_ps);
      }
      auto timer = timer_start.find({epoch, slot});
      if (waited_for_timer && timer != timer_start.end())
        record.release_ps = std::max(record.release_ps, timer_end(timer->second));

      // lowest time first, lower link on a tie
      std::array<size_t, kNumLinks> next{};
      while (true) {
        int pick = -1;
        uint16_t best = 0;
        for (int link = 0; link < kNumLinks; ++link) {
          if (!taking[link] || next[link] >= taking[link]->hits.size()) continue;
          uint16_t t = uint16_t(taking[link]->hits[next[link]] & 0xFFFF);
          if (pick < 0 || t < best) {
            pick = link;
            best = t;
          }
        }
        if (pick < 0) break;
        uint32_t word = taking[pick]->hits[next[pick]++];

        MergedHit hit;
        hit.link = uint8_t(pick);
        hit.channel = uint16_t((word >> 16) & 0x1FF);
        hit.flags = uint8_t((word >> 28) & 7);
        hit.time.slot = slot;
        hit.time.time = best;
        hit.damage = record.damage;
        if (released_any && time_difference(hit.time, last_released) < 0) {
          out.order_errors++;
          continue;
        }
        released_any = true;
        last_released = hit.time;
        out.hits.push_back(hit);
        record.hits++;
      }
      out.slots.push_back(record);
      record_epochs.push_back(epoch);
      slot = (slot + 1) & 0xFFFFFF;
    }
  }

  // A SOB stamps its slot only when the slot lies from the merge slot to the
  // slot after the last timer's, or before the epoch has a merge slot. The
  // merge slot at a time is the first slot not yet released, and without a
  // timer the window is the merge slot alone.
  std::map<int, std::vector<std::pair<uint64_t, uint32_t>>> epoch_releases;
  {
    uint64_t released = 0;
    for (size_t i = 0; i < out.slots.size(); ++i) {
      if (i == 0 || record_epochs[i] != record_epochs[i - 1]) released = 0;
      released = std::max(released, out.slots[i].release_ps);
      epoch_releases[record_epochs[i]].push_back({released, out.slots[i].slot});
    }
  }
  for (const auto& sob : stamp_sobs) {
    bool inside = true;
    auto known = slot_known_ps.find(sob.epoch);
    if (known != slot_known_ps.end() && sob.sob_ps >= known->second) {
      const auto& releases = epoch_releases[sob.epoch];
      auto waiting = std::find_if(releases.begin(), releases.end(),
                                  [&](const auto& r) { return r.first > sob.sob_ps; });
      uint32_t merge_slot = waiting != releases.end() ? waiting->second
                            : releases.empty()        ? 0
                                                      : (releases.back().second + 1) & 0xFFFFFF;
      uint32_t span = 0;
      const auto& timers = epoch_timers[sob.epoch];
      auto after = std::upper_bound(timers.begin(), timers.end(), std::make_pair(sob.sob_ps, uint32_t(0xFFFFFFFF)));
      auto carry = carries.find(sob.epoch);
      if (after != timers.begin()) {
        span = (std::prev(after)->second + 1 - merge_slot) & 0xFFFFFF;
        if (span & 0x800000) span = 0;
      } else if (carry != carries.end()) {
        // the kept timer_next, while the merge slot lies less than a ring behind it
        span = (carry->second.timer_next - merge_slot) & 0xFFFFFF;
        if (span >= 32) span = 0;
      }
      inside = ((sob.slot - merge_slot) & 0xFFFFFF) <= span;
    }
    if (!inside) continue;
    auto [it, fresh] = first_sob.insert({{sob.epoch, sob.slot}, sob.sob_ps});
    if (!fresh) it->second = std::min(it->second, sob.sob_ps);
  }

  // stamps of the kept window
  for (const auto& [epoch, kept] : carries) {
    if (!kept.window) continue;
    for (uint32_t k = 0; k <= std::min<uint32_t>(kept.span, 31); ++k) {
      uint32_t slot = (kept.merge_slot + k) & 0xFFFFFF;
      auto old = first_sob.find({epoch - 1, slot});
      if (old == first_sob.end()) continue;
      auto [it, fresh] = first_sob.insert({{epoch, slot}, old->second});
      if (!fresh) it->second = std::min(it->second, old->second);
    }
  }

  // a slot without a stamp takes the time of its release
  for (size_t i = 0; i < out.slots.size(); ++i) {
    auto found = first_sob.find({record_epochs[i], out.slots[i].slot});
    out.slots[i].first_sob_ps = found != first_sob.end() ? found->second : out.slots[i].release_ps;
  }
  return out;
}

std::vector<ModelEvent> group_hits(const MergeOutput& merge, const ModelConfig& config,
                                   const TimingInputs& timing, GroupCounters& counters) {
  std::vector<ModelEvent> events;

  // Stamps follow the slot records, so a slot number used again after an
  // outage of every link gets its own. Hits without records take the given
  // stamp of their slot.
  std::unordered_map<uint32_t, uint32_t> given_stamps;
  for (const auto& given : timing.stamps) given_stamps[given.slot] = given.stamp & 0xFFFFFF;
  std::vector<uint32_t> hit_stamps;
  hit_stamps.reserve(merge.hits.size());
  for (const auto& slot : merge.slots) {
    auto given = given_stamps.find(slot.slot);
    uint32_t stamp = given != given_stamps.end() ? given->second
                                                 : uint32_t((slot.first_sob_ps / 10000 + config.stamp_offset) & 0xFFFFFF);
    hit_stamps.insert(hit_stamps.end(), slot.hits, stamp);
  }

  ModelEvent current;
  bool open = false;
  uint32_t group_hits = 0;
  uint32_t next_index = 0;

  auto close = [&]() {
    if (!open) return;
    open = false;
    if (group_hits < config.min_hits) {
      counters.noise_groups++;
      return;
    }
    current.index = next_index++;
    current.meta.event_number = uint16_t(current.index);
    current.record.event_number = current.meta.event_number;
    if (current.meta.truncated) counters.truncated_events++;
    counters.events++;
    events.push_back(std::move(current));
  };

  for (uint32_t i = 0; i < merge.hits.size(); ++i) {
    const MergedHit& hit = merge.hits[i];
    // a jump of 2^23 slots or more reads as negative and opens a new event
    int64_t after_open = time_difference(hit.time, current.meta.time);
    if (open && after_open >= 0 && after_open <= config.window) {
      if (current.record.hits.size() >= size_t(kMaxHits)) {
        counters.truncated_hits++;
        current.meta.truncated = true;
        continue;
      }
      current.record.hits.push_back(map_channel(config, hit.global_channel()));
      current.meta.damage |= hit.damage;
      ++group_hits;
      continue;
    }

    close();
    current = ModelEvent{};
    open = true;
    group_hits = 1;
    current.first_hit = i;
    current.meta.time = hit.time;
    current.meta.damage = hit.damage;
    auto given = given_stamps.find(hit.time.slot);
    current.meta.stamp = i < hit_stamps.size() ? hit_stamps[i] : given != given_stamps.end() ? given->second : 0;
    current.record.hits.push_back(map_channel(config, hit.global_channel()));
  }
  close();
  return events;
}

void fit_event(ModelEvent& event, bool overflow, const ModelConfig& config) {
  event.results.clear();
  event.seed_cycles = 0;
  event.writer_cycles = 0;
  event.seed_overflow = false;
  event.has_fallback = false;
  event.fallback = RingResult{};

  FitOutcome whole = fit_record(event.record, config.fit);
  event.whole_fit_cycles = whole.cycles;
  event.fit_cycles = whole.cycles;
  event.candidate = whole.candidate;
  RingResult single = whole.result;
  single.event_number = event.record.event_number;
  if (!whole.candidate) {
    event.results.push_back(single);
    return;
  }

  // a denied request leaves as one ring flagged seed overflow
  if (overflow) {
    event.fit_cycles = whole.deny_cycles;
    event.seed_overflow = true;
    single.seed_overflow = true;
    event.results.push_back(single);
    return;
  }

  event.has_fallback = true;
  event.fallback = whole.provisional;
  event.fallback.event_number = event.record.event_number;

  CandidateFit rings = fit_candidate(event.record, config.fit, config.seed, config.multi_ring);
  event.seed_cycles = rings.seed.cycles;
  event.writer_cycles = rings.seed.writer_cycles;
  if (rings.seed.no_ring || rings.rings.empty()) {
    event.results.push_back(no_ring_result(event.record));
    return;
  }
  event.fit_cycles += rings.ring_cycles;
  for (const auto& ring : rings.rings) event.results.push_back(ring.result);
}

std::vector<Primitive> build_primitives(std::vector<ModelEvent>& events, const TimingInputs& timing,
                                        GroupCounters& counters) {
  std::set<uint32_t> missing(timing.missing.begin(), timing.missing.end());
  std::set<uint32_t> deadline(timing.seed_deadline.begin(), timing.seed_deadline.end());
  std::vector<Primitive> primitives;

  for (auto& event : events) {
    if (event.candidate) counters.candidates++;
    if (event.seed_overflow) counters.seed_overflows++;

    // At the deadline the builder releases the fallback ring if it has one,
    // and skips the event otherwise. Provisional results are never counted
    // as dropped, the seed results always are.
    bool at_deadline = deadline.count(event.index) > 0;
    if (missing.count(event.index) || (at_deadline && !event.has_fallback)) {
      event.missing = true;
      counters.missing++;
      counters.dropped_results += uint32_t(event.results.size());
      continue;
    }

    Primitive primitive;
    primitive.time = event.meta.time;
    primitive.truncated = event.meta.truncated;
    primitive.damage = event.meta.damage & 0xF;
    if (at_deadline) {
      event.seed_deadline = true;
      counters.seed_deadline++;
      counters.dropped_results += uint32_t(event.results.size());
      primitive.ring_count = 1;
      primitive.seed_skipped = true;
      primitive.rings.push_back(Ring{event.fallback.center_x, event.fallback.center_y, event.fallback.radius});
      primitives.push_back(primitive);
      continue;
    }

    std::vector<RingResult> results = event.results;
    std::sort(results.begin(), results.end(),
              [](const RingResult& a, const RingResult& b) { return a.ring_index < b.ring_index; });
    primitive.ring_count = results.empty() ? 0 : results[0].ring_count;
    for (const auto& result : results) {
      primitive.seed_skipped |= result.seed_overflow;
      if (primitive.ring_count == 0) continue;
      primitive.rings.push_back(Ring{result.center_x, result.center_y, result.radius});
    }
    primitives.push_back(primitive);
  }
  return primitives;
}

std::vector<uint8_t> primitive_bytes(const Primitive& primitive) {
  std::vector<uint8_t> bytes;
  auto put16 = [&](uint16_t value) {
    bytes.push_back(uint8_t(value >> 8));
    bytes.push_back(uint8_t(value));
  };
  bytes.push_back(uint8_t(primitive.time.slot >> 16));
  bytes.push_back(uint8_t(primitive.time.slot >> 8));
  bytes.push_back(uint8_t(primitive.time.slot));
  put16(primitive.time.time);
  bytes.push_back(uint8_t((primitive.ring_count & 3) << 6 | (primitive.truncated ? 0x20 : 0) |
                          (primitive.seed_skipped ? 0x10 : 0) | (primitive.damage & 0xF)));
  for (const auto& ring : primitive.rings) {
    put16(uint16_t(ring.center_x));
    put16(uint16_t(ring.center_y));
    put16(ring.radius);
  }
  return bytes;
}

std::vector<std::vector<uint8_t>> pack_datagrams(const std::vector<std::vector<uint8_t>>& primitives,
                                                 const std::vector<uint32_t>& flush_after) {
  constexpr size_t kPayload = 512;
  std::set<uint32_t> flush(flush_after.begin(), flush_after.end());
  std::vector<std::vector<uint8_t>> datagrams;
  std::vector<uint8_t> current;
  uint16_t sequence = 0;
  uint8_t count = 0;

  auto send = [&]() {
    if (count == 0) return;
    current[2] = count;
    datagrams.push_back(current);
    current.clear();
    count = 0;
  };

  for (uint32_t i = 0; i < primitives.size(); ++i) {
    const auto& bytes = primitives[i];
    if (count > 0 && current.size() + bytes.size() > kPayload) send();
    if (count == 0) {
      current = {uint8_t(sequence >> 8), uint8_t(sequence), 0, 0};
      ++sequence;
    }
    current.insert(current.end(), bytes.begin(), bytes.end());
    ++count;
    if (flush.count(i)) send();
  }
  send();
  return datagrams;
}

std::vector<uint32_t> estimate_candidate_overflow(const std::vector<ModelEvent>& events, const MergeOutput& merge,
                                                  uint32_t places) {
  // merger timeline, one hit per 10 ns from each slot's release
  std::vector<uint64_t> hit_ps(merge.hits.size(), 0);
  {
    size_t position = 0;
    uint64_t free_ps = 0;
    for (const auto& slot : merge.slots) {
      uint64_t t = std::max(free_ps, slot.release_ps);
      for (uint32_t k = 0; k < slot.hits && position < hit_ps.size(); ++k, ++position) {
        t += kMergeHitPs;
        hit_ps[position] = t;
      }
      free_ps = t;
    }
  }

  struct Arrival {
    uint64_t ps;
    const ModelEvent* event;
  };
  std::vector<Arrival> arrivals;
  for (const auto& event : events) {
    if (!event.candidate) continue;
    size_t last = std::min<size_t>(event.first_hit + event.record.hits.size(), hit_ps.size()) - 1;
    arrivals.push_back({hit_ps[last] + uint64_t(event.whole_fit_cycles * kFitClockPs), &event});
  }
  std::stable_sort(arrivals.begin(), arrivals.end(), [](const Arrival& a, const Arrival& b) { return a.ps < b.ps; });

  // Records are taken in grant order, so each granted record's schedule
  // follows from the records before it. A unit hands its search over only
  // to an idle writer, and the record leaves its place at the hand-over.
  constexpr uint64_t kTakeCycles = 3;
  auto cycles_ps = [](uint64_t cycles) { return uint64_t(double(cycles) * kFitClockPs); };
  std::array<uint64_t, 2> core_free{0, 0}, writer_free{0, 0};
  uint64_t last_take = 0;
  std::vector<uint64_t> released;
  std::vector<uint32_t> overflow;
  for (const auto& arrival : arrivals) {
    released.erase(std::remove_if(released.begin(), released.end(), [&](uint64_t at) { return at <= arrival.ps; }),
                   released.end());
    if (released.size() >= places) {
      overflow.push_back(arrival.event->index);
      continue;
    }

    const ModelEvent& event = *arrival.event;
    uint64_t streamed = arrival.ps + cycles_ps(event.record.hits.size() + 2);
    uint64_t take = std::max({streamed, std::min(core_free[0], core_free[1]), last_take + cycles_ps(kTakeCycles)});
    size_t unit = core_free[0] <= take ? 0 : 1;
    uint64_t handover = std::max(take + cycles_ps(event.seed_cycles), writer_free[unit]);
    core_free[unit] = handover;
    writer_free[unit] = handover + cycles_ps(event.writer_cycles);
    last_take = take;
    released.push_back(handover);
  }
  return overflow;
}

ModelOutput run_model(const LinkStreams& streams, const ModelConfig& config, const TimingInputs& timing) {
  ModelOutput out;
  for (int link = 0; link < kNumLinks; ++link) out.links[link] = receive_link(streams[link], link, config, timing);
  out.merge = merge_slots(out.links, config, timing);
  out.events = group_hits(out.merge, config, timing, out.counters);

  std::set<uint32_t> overflow(timing.candidate_overflow.begin(), timing.candidate_overflow.end());
  if (timing.predict_overflow) {
    // the first pass only needs the candidate flags and cycle counts
    for (auto& event : out.events) fit_event(event, false, config);
    for (uint32_t index : estimate_candidate_overflow(out.events, out.merge, config.candidate_places))
      overflow.insert(index);
  }
  for (auto& event : out.events) fit_event(event, overflow.count(event.index) > 0, config);

  out.primitives = build_primitives(out.events, timing, out.counters);
  for (const auto& primitive : out.primitives) out.primitive_bytes.push_back(primitive_bytes(primitive));
  out.datagrams = pack_datagrams(out.primitive_bytes, timing.flush_after);
  return out;
}

}  // namespace rich

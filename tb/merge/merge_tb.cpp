// Merge unit testbench against the model's receiver and merge
#include <dirent.h>

#include <algorithm>
#include <array>
#include <cstdio>
#include <fstream>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vmerge_unit.h"
#include "Vmerge_unit___024root.h"
#include "clocks.h"
#include "harness.h"
#include "rich_model.h"
#include "verilated.h"

namespace {

constexpr uint64_t kNs = 1000;
constexpr uint64_t kUs = 1000000;

// The receiver is replaced by its strobes. A word's strobe comes a fixed
// delay after the word has arrived, and the SOB report and link_up follow the
// receiver's own delays, so the lateness verdicts and outages match the model
// as long as no SOB falls within a few cycles of a timer's end.
constexpr uint64_t kOriginPs = 2 * kUs;            // bench time of model time zero
constexpr uint64_t kStrobeDelayPs = 40 * kNs;      // word end to queue strobe
constexpr uint64_t kSobReportPs = 100 * kNs;       // SOB start to sob_valid
constexpr uint64_t kClockLossPs = 1000 * kNs;      // clock stop to link_up low
constexpr uint64_t kFramingLossPs = 100 * kNs;     // framing loss to link_up low
constexpr uint64_t kUpLeadPs = 300 * kNs;          // link_up high ahead of the rejoin SOB
constexpr uint16_t kLateLimit = 200;               // group_clk cycles, the reset value

struct Window {
  uint64_t from_ps, to_ps;
};

bool inside(const std::vector<Window>& windows, uint64_t t) {
  for (const auto& window : windows)
    if (t >= window.from_ps && t < window.to_ps) return true;
  return false;
}

// queue strobes of one link_clk cycle
struct QueueAction {
  enum Kind { kStart, kPush, kEnd, kBad } kind = kStart;
  uint64_t ps = 0;
  uint32_t word = 0;
  uint64_t header = 0;   // 36 bits
  uint32_t slot = 0;     // of the burst, and a push's place among its hits
  uint16_t index = 0;
};

struct SobReport {
  uint64_t ps = 0;
  uint32_t slot = 0;
};

struct LinkPlan {
  std::vector<QueueAction> actions;
  std::vector<SobReport> sobs;
  std::vector<Window> down;     // link_up low
  std::vector<Window> resets;   // link_rst high
};

using Plans = std::array<LinkPlan, rich::kNumLinks>;
using Receivers = std::array<rich::ReceiverOutput, rich::kNumLinks>;

uint64_t header_entry(uint32_t slot, bool damage, uint32_t count) {
  return uint64_t(1) << 35 | uint64_t(damage) << 34 | uint64_t(count & 0xFF) << 24 | (slot & 0xFFFFFF);
}

// Strobes of one committed burst
void plan_burst(LinkPlan& plan, const rich::CommittedBurst& burst) {
  uint64_t start = kOriginPs + burst.sob_ps + rich::kWordPs + kStrobeDelayPs;
  plan.actions.push_back({QueueAction::kStart, start, 0, 0, burst.slot, 0});
  for (size_t k = 0; k < burst.hits.size(); k++)
    plan.actions.push_back({QueueAction::kPush, start + (k + 1) * rich::kWordPs, burst.hits[k], 0, burst.slot, uint16_t(k)});
  uint64_t end = std::max(kOriginPs + burst.commit_ps + kStrobeDelayPs, start + (burst.hits.size() + 1) * rich::kWordPs);
  plan.actions.push_back({burst.bad ? QueueAction::kBad : QueueAction::kEnd, end, 0,
                          header_entry(burst.slot, burst.damage, uint32_t(burst.hits.size())), burst.slot, 0});
}

// Whole plan of one link from its words and the model's receiver output.
// A burst that the receiver saw but did not commit opens the queue and is
// dropped by the next start or by the link reset of its outage. The SOB is
// reported with the number on the wire, which can differ from the burst's.
LinkPlan plan_link(const rich::LinkStream& stream, const rich::ReceiverOutput& receiver) {
  LinkPlan plan;
  for (const auto& outage : receiver.outages) {
    bool clock = false;
    for (const auto& gap : stream.gaps) clock |= gap.start_ps == outage.start_ps;
    uint64_t from = kOriginPs + outage.start_ps + (clock ? kClockLossPs : kFramingLossPs);
    uint64_t to = outage.rejoined ? kOriginPs + outage.rejoin_ps - kUpLeadPs : UINT64_MAX;
    if (to <= from) to = from + 100 * kNs;
    plan.down.push_back({from, to});
    plan.resets.push_back({from + 50 * kNs, from + 150 * kNs});
  }
  auto in_outage = [&](uint64_t ps) {
    for (const auto& outage : receiver.outages)
      if (ps >= outage.start_ps && ps < outage.rejoin_ps) return true;
    return false;
  };

  size_t next = 0;
  for (const auto& record : stream.bursts) {
    if (in_outage(record.sob_ps)) continue;
    const rich::LinkWord* sob = nullptr;
    for (const auto& word : stream.words)
      if (word.start_ps == record.sob_ps && (word.word >> 24) == rich::kSobCode) sob = &word;
    if (!sob) continue;
    plan.sobs.push_back({kOriginPs + record.sob_ps + kSobReportPs, sob->word & 0xFFFFFF});
    while (next < receiver.bursts.size() && receiver.bursts[next].sob_ps < record.sob_ps) next++;
    if (next < receiver.bursts.size() && receiver.bursts[next].sob_ps == record.sob_ps) {
      plan_burst(plan, receiver.bursts[next++]);
    } else {
      plan.actions.push_back({QueueAction::kStart, kOriginPs + record.sob_ps + rich::kWordPs + kStrobeDelayPs, 0, 0});
    }
  }
  std::stable_sort(plan.actions.begin(), plan.actions.end(),
                   [](const QueueAction& a, const QueueAction& b) { return a.ps < b.ps; });
  return plan;
}

struct SramWord {
  bool mark = false;
  uint64_t hit = 0;
  uint64_t ps = 0;
};

struct GroupWord {
  uint64_t hit = 0;
  int16_t x = 0, y = 0;
  uint32_t stamp = 0;
  uint64_t ps = 0;
};

// A channel map write from ps on. One that waits for a reset end goes into
// the first free sys_clk cycle after the next sys_clk reset ends.
struct MapWrite {
  uint64_t ps = 0;
  uint16_t channel = 0;
  uint32_t data = 0;
  bool after_reset = false;
};

struct MapApplied {
  uint64_t ps;   // sys_clk edge that took the write
  uint16_t channel;
  uint32_t data;
};

// A link reset that the bench starts a number of link_clk cycles after the
// q_end of one burst. At 0 the q_end itself falls into the reset.
struct ResetAfterEnd {
  uint32_t slot = 0;
  int cycles = 0;
};

struct Settings {
  double ready_low = 0.0;                          // chance of each ready low in a cycle
  std::vector<Window> stalls;                      // both readies held low
  std::vector<Window> group_resets;
  std::vector<Window> sys_resets;
  std::vector<MapWrite> map_writes;                // in time order
  std::array<std::vector<ResetAfterEnd>, 4> resets_after_end;
  std::array<double, 4> link_ppm{-60.0, 40.0, 95.0, -20.0};
  std::array<double, 4> link_phase_ns{0.0, 3.1, 7.4, 10.2};
  double group_phase_ns = 1.0;
  double wander_ppm = 5.0;
  uint16_t late_limit = kLateLimit;
  std::function<void(uint64_t, const Vmerge_unit&)> watch;   // every group_clk rise out of reset
};

class MergeBench {
 public:
  MergeBench(const Settings& settings, const Plans& plans, uint64_t seed)
      : settings_(settings), plans_(plans), random_(seed * 7919 + 17), context_(std::make_unique<VerilatedContext>()) {
    context_->randSeed(int(seed & 0x7FFFFFFF));
    dut_ = std::make_unique<Vmerge_unit>(context_.get());
    group_clock_ = tb::DriftingClock(100e6, 25.0, settings.wander_ppm, 41.0, settings.group_phase_ns * kNs);
    sys_clock_ = tb::DriftingClock(125e6, -10.0, 0.0, 50.0, 2100.0);
    for (int i = 0; i < 4; i++)
      link_clock_[i] = tb::DriftingClock(80e6, settings.link_ppm[i], settings.wander_ppm, 37.0 + 3 * i,
                                         500.0 + settings.link_phase_ns[i] * kNs);
    dut_->group_clk = 0;
    dut_->sys_clk = 0;
    dut_->link_clk = 0;
    dut_->group_rst = 1;
    dut_->sys_rst = 1;
    dut_->link_rst = 0xF;
    // gearing 0 (found by the link) and an eye offset of 62 taps in the low nine bits
    dut_->cfg = (uint64_t(15) << 48) | (uint64_t(4) << 41) | (uint64_t(settings.late_limit) << 25) | (uint64_t(100) << 9) | 62;
    dut_->hit_ready = 1;
    dut_->sram_ready = 1;
    dut_->map_we = 0;
    dut_->eval();
  }

  ~MergeBench() { dut_->final(); }

  void run_until(uint64_t end_ps) {
    while (now_ < end_ps) step();
  }

  uint64_t now() const { return now_; }
  uint32_t counter(int word) const { return dut_->counters[word]; }

  std::vector<SramWord> sram;
  std::vector<GroupWord> grouped;
  std::vector<std::pair<uint64_t, uint32_t>> timebase_at;   // (ps, timebase) of each group_clk rise
  std::array<std::vector<uint64_t>, 4> commits;             // when the merger saw each link's commit pointer move
  std::vector<rich::QueueDrop> refused;                     // pushes that found q_full high
  std::vector<rich::LinkSlot> lost;                         // bursts without room for their header
  uint64_t lost_pushes = 0, lost_refused = 0;               // pushes of those bursts, and those refused
  uint64_t reset_errors = 0;
  std::vector<MapApplied> map_applied;
  std::vector<uint64_t> sys_reset_ends;                     // first sys_clk edge with sys_rst low
  struct EndReset {
    int link;
    uint32_t slot;
    int cycles;
    uint64_t end_ps, reset_ps;   // link_clk edges of q_end and of the link reset
  };
  std::vector<EndReset> end_resets;

 private:
  void step() {
    uint64_t next = group_clock_.next_edge();
    next = std::min(next, sys_clock_.next_edge());
    for (auto& clock : link_clock_) next = std::min(next, clock.next_edge());
    now_ = next;
    context_->time(now_);

    bool group_rise = group_clock_.next_edge() == now_ && !group_clock_.level();
    bool sys_rise = sys_clock_.next_edge() == now_ && !sys_clock_.level();
    std::array<bool, 4> link_rise{};
    for (int i = 0; i < 4; i++) link_rise[i] = link_clock_[i].next_edge() == now_ && !link_clock_[i].level();

    if (group_rise) sample_group();
    if (group_clock_.next_edge() == now_) dut_->group_clk = group_clock_.step();
    if (sys_clock_.next_edge() == now_) dut_->sys_clk = sys_clock_.step();
    uint8_t links = dut_->link_clk;
    for (int i = 0; i < 4; i++)
      if (link_clock_[i].next_edge() == now_) {
        bool level = link_clock_[i].step();
        links = uint8_t((links & ~(1 << i)) | (level << i));
      }
    dut_->link_clk = links;
    dut_->eval();

    if (group_rise) drive_group();
    if (sys_rise) drive_sys();
    for (int i = 0; i < 4; i++)
      if (link_rise[i]) drive_link(i);
    dut_->eval();
  }

  // No port may take or offer a transfer while the group domain is in reset,
  // nor in the first cycle after it. q_full follows the reset through a
  // link_clk synchronizer, so it is checked from 50 ns into the reset.
  void sample_group() {
    bool in_reset = dut_->group_rst;
    if (in_reset || after_reset_) {
      if (dut_->sram_valid || dut_->hit_valid) reset_errors++;
      for (const auto& window : settings_.group_resets)
        if (now_ >= window.from_ps + 50 * kNs && now_ < window.to_ps && dut_->q_full != 0xF) reset_errors++;
    }
    after_reset_ = in_reset;
    if (in_reset) return;
    if (settings_.watch) settings_.watch(now_, *dut_);
    timebase_at.push_back({now_, dut_->timebase});
    uint64_t pointers = dut_->rootp->merge_unit__DOT__commit_ptr;
    for (int i = 0; i < 4; i++)
      if ((pointers ^ commit_pointers_) >> (12 * i) & 0xFFF) commits[size_t(i)].push_back(now_);
    commit_pointers_ = pointers;
    if (dut_->sram_valid && dut_->sram_ready) sram.push_back({bool(dut_->sram_slot_mark), dut_->sram_hit, now_});
    if (dut_->hit_valid && dut_->hit_ready)
      grouped.push_back({dut_->hit, int16_t(dut_->hit_x), int16_t(dut_->hit_y), dut_->hit_stamp, now_});
  }

  void drive_group() {
    group_cycles_++;
    dut_->group_rst = group_cycles_ < 8 || inside(settings_.group_resets, now_);
    std::uniform_real_distribution<double> chance(0.0, 1.0);
    bool stalled = inside(settings_.stalls, now_);
    dut_->hit_ready = !stalled && chance(random_) >= settings_.ready_low;
    dut_->sram_ready = !stalled && chance(random_) >= settings_.ready_low;

    uint8_t up = 0, valid = 0;
    for (int i = 0; i < 4; i++) {
      const LinkPlan& plan = plans_[i];
      bool link_up = now_ >= kOriginPs / 2 && !inside(plan.down, now_) && !inside(extra_down_[size_t(i)], now_);
      up |= uint8_t(link_up << i);
      size_t& next = next_sob_[i];
      if (next < plan.sobs.size() && plan.sobs[next].ps <= now_) {
        valid |= uint8_t(1 << i);
        set_bits(dut_->sob_slot.data(), 24 * i, 24, plan.sobs[next].slot);
        next++;
      }
    }
    dut_->link_up = up;
    dut_->sob_valid = valid;
  }

  // The map takes at most one write per cycle. A write that waits for a
  // reset end is due once a reset has ended after its time.
  void drive_sys() {
    bool was_reset = dut_->sys_rst;
    dut_->sys_rst = sys_cycles_++ < 4 || inside(settings_.sys_resets, now_);
    dut_->map_we = 0;
    if (dut_->sys_rst) return;
    if (was_reset) {
      sys_reset_ends.push_back(now_);
      last_release_ps_ = now_;
    }
    if (next_map_ >= settings_.map_writes.size()) return;
    const MapWrite& write = settings_.map_writes[next_map_];
    bool due = write.after_reset ? last_release_ps_ >= write.ps : write.ps <= now_;
    if (!due) return;
    dut_->map_we = 1;
    dut_->map_addr = write.channel;
    dut_->map_data = write.data;
    map_applied.push_back({now_, write.channel, write.data});
    next_map_++;
  }

  void drive_link(int i) {
    const LinkPlan& plan = plans_[i];
    uint64_t cycle = link_cycles_[i];
    bool own_reset = cycle >= reset_from_[i] && cycle < reset_from_[i] + kEndResetCycles;
    bool reset = link_cycles_[i]++ < 8 || inside(plan.resets, now_) || own_reset;
    uint8_t bit = uint8_t(1 << i);
    dut_->link_rst = uint8_t(reset ? dut_->link_rst | bit : dut_->link_rst & ~bit);
    dut_->q_start = dut_->q_start & ~bit;
    dut_->q_push = dut_->q_push & ~bit;
    dut_->q_end = dut_->q_end & ~bit;
    dut_->q_keep = dut_->q_keep & ~bit;
    dut_->q_cancel = dut_->q_cancel & ~bit;

    size_t& next = next_action_[i];
    if (own_reset && cycle == reset_from_[i]) end_resets.back().reset_ps = now_;
    if (reset) {
      // strobes are lost while the receiver is in reset
      while (next < plan.actions.size() && plan.actions[next].ps <= now_) next++;
      cancel_next_[i] = own_reset;
      return;
    }
    // the receiver cancels in the first cycle after its reset
    if (cancel_next_[i]) {
      cancel_next_[i] = false;
      dut_->q_cancel |= bit;
      return;
    }
    if (next >= plan.actions.size() || plan.actions[next].ps > now_) return;
    const QueueAction& action = plan.actions[next++];
    if (action.kind == QueueAction::kEnd || action.kind == QueueAction::kBad)
      for (const auto& planned : settings_.resets_after_end[size_t(i)]) {
        if (planned.slot != action.slot) continue;
        reset_from_[i] = cycle + uint64_t(std::max(planned.cycles, 0));
        end_resets.push_back({i, action.slot, planned.cycles, now_, now_});
        // link_up falls with the reset and rises once the receiver hunts again
        uint64_t from = now_ + uint64_t(std::max(planned.cycles, 0)) * 12500 + 20 * kNs;
        extra_down_[size_t(i)].push_back({from, from + kEndResetCycles * 12500 + 20 * kNs});
        if (planned.cycles <= 0) {
          dut_->link_rst |= bit;
          cancel_next_[i] = true;
          return;
        }
      }
    switch (action.kind) {
      case QueueAction::kStart:
        dut_->q_start |= bit;
        refused_in_burst_[i] = false;
        refused_here_[i].clear();
        pushes_here_[i] = 0;
        break;
      case QueueAction::kPush:
        // The receiver does not push into a full queue. It drops the hit and
        // sets the damage bit of the burst.
        pushes_here_[i]++;
        if (dut_->q_full & bit) {
          refused_here_[i].push_back({i, action.slot, action.index});
          refused_in_burst_[i] = true;
        } else {
          dut_->q_push |= bit;
        }
        set_bits(dut_->q_word.data(), 32 * i, 32, action.word);
        break;
      case QueueAction::kEnd:
      case QueueAction::kBad:
        // A burst that found no room for its header is lost whole, and its
        // refused pushes with it.
        if (queue_lost(i)) {
          lost.push_back({i, action.slot});
          lost_pushes += pushes_here_[i];
          lost_refused += refused_here_[i].size();
        } else {
          refused.insert(refused.end(), refused_here_[i].begin(), refused_here_[i].end());
        }
        refused_here_[i].clear();
        dut_->q_end |= bit;
        if (action.kind == QueueAction::kEnd) dut_->q_keep |= bit;
        set_bits(dut_->q_header.data(), 36 * i, 36,
                 action.header | (refused_in_burst_[i] ? uint64_t(1) << 34 : 0));
        break;
    }
  }

  static void set_bits(uint32_t* words, int low, int width, uint64_t value) {
    for (int k = 0; k < width; k++) {
      int bit = low + k;
      uint32_t mask = 1u << (bit % 32);
      if (value >> k & 1) words[bit / 32] |= mask;
      else words[bit / 32] &= ~mask;
    }
  }

  Settings settings_;
  Plans plans_;
  std::mt19937_64 random_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vmerge_unit> dut_;
  tb::DriftingClock group_clock_, sys_clock_;
  std::array<tb::DriftingClock, 4> link_clock_;
  uint64_t now_ = 0;
  uint64_t commit_pointers_ = 0;
  bool after_reset_ = true;
  uint64_t group_cycles_ = 0, sys_cycles_ = 0;
  std::array<uint64_t, 4> link_cycles_{};
  std::array<size_t, 4> next_action_{}, next_sob_{};
  std::array<bool, 4> refused_in_burst_{};
  std::array<std::vector<rich::QueueDrop>, 4> refused_here_;
  std::array<uint64_t, 4> pushes_here_{};
  static constexpr uint64_t kEndResetCycles = 5;
  std::array<uint64_t, 4> reset_from_{UINT64_MAX, UINT64_MAX, UINT64_MAX, UINT64_MAX};
  std::array<bool, 4> cancel_next_{};
  std::array<std::vector<Window>, 4> extra_down_;
  size_t next_map_ = 0;
  uint64_t last_release_ps_ = 0;

  bool queue_lost(int i) const {
    const auto& root = *dut_->rootp;
    switch (i) {
      case 0: return root.merge_unit__DOT__queue__BRA__0__KET____DOT__link_queue__DOT__lost;
      case 1: return root.merge_unit__DOT__queue__BRA__1__KET____DOT__link_queue__DOT__lost;
      case 2: return root.merge_unit__DOT__queue__BRA__2__KET____DOT__link_queue__DOT__lost;
      default: return root.merge_unit__DOT__queue__BRA__3__KET____DOT__link_queue__DOT__lost;
    }
  }
};

// merged_hit_t: link, channel, flags, slot, time, damage from the top bit down
struct Fields {
  unsigned link, channel, flags, slot, time, damage;
};

Fields fields(uint64_t word) {
  return {unsigned(word >> 56 & 3), unsigned(word >> 47 & 0x1FF), unsigned(word >> 44 & 7),
          unsigned(word >> 20 & 0xFFFFFF), unsigned(word >> 4 & 0xFFFF), unsigned(word & 0xF)};
}

uint64_t merged_word(const rich::MergedHit& hit) {
  return uint64_t(hit.link & 3) << 56 | uint64_t(hit.channel & 0x1FF) << 47 | uint64_t(hit.flags & 7) << 44 |
         uint64_t(hit.time.slot & 0xFFFFFF) << 20 | uint64_t(hit.time.time) << 4 | (hit.damage & 0xF);
}

uint64_t mark_word(uint32_t slot, uint8_t damage) { return uint64_t(slot & 0xFFFFFF) << 20 | (damage & 0xF); }

std::string describe(bool mark, uint64_t word) {
  Fields f = fields(word);
  char text[128];
  if (mark) std::snprintf(text, sizeof text, "mark slot %u damage %x", f.slot, f.damage);
  else
    std::snprintf(text, sizeof text, "hit link %u channel %u flags %u slot %u time %u damage %x", f.link, f.channel,
                  f.flags, f.slot, f.time, f.damage);
  return text;
}

bool plusarg(const tb::Options& options, const char* name) {
  for (const auto& arg : options.plusargs)
    if (arg == name) return true;
  return false;
}

struct Expected {
  std::vector<SramWord> words;
  uint32_t slots = 0, dropped = 0, order_errors = 0;
  uint32_t renumbered = 0;   // bad bursts whose SOB number was damaged
};

Expected expected_stream(const rich::MergeOutput& merge, const Receivers& receivers) {
  Expected out;
  size_t position = 0;
  for (const auto& record : merge.slots) {
    out.words.push_back({true, mark_word(record.slot, record.damage), 0});
    for (uint32_t k = 0; k < record.hits && position < merge.hits.size(); k++)
      out.words.push_back({false, merged_word(merge.hits[position++]), 0});
  }
  out.slots = uint32_t(merge.slots.size());
  out.order_errors = merge.order_errors;
  for (const auto& receiver : receivers) {
    out.dropped += receiver.counters.late_bursts;
    for (const auto& burst : receiver.bursts) out.renumbered += burst.bad && burst.received_slot != burst.slot;
  }
  return out;
}

// A mark with every damage bit set and no hits after it is a slot that no
// link took part in. The merger sends one whenever it reaches such a slot,
// while the model jumps over it, so these marks are left out on both sides.
std::vector<SramWord> without_empty_marks(const std::vector<SramWord>& words) {
  std::vector<SramWord> out;
  for (size_t k = 0; k < words.size(); k++) {
    bool empty = words[k].mark && (words[k].hit & 0xF) == 0xF && (k + 1 == words.size() || words[k + 1].mark);
    if (!empty) out.push_back(words[k]);
  }
  return out;
}

// Both output streams and the counters against the model. The latency
// buffer stream must hold the model's marks and hits in order, the grouper
// stream the same hits with their map coordinates and one arrival stamp per
// slot, no older than the slot's first SOB report and no newer than its mark.
// With held_tail the unit may stop at a slot boundary short of the model,
// because it waits for links that the case leaves without further bursts,
// while the model merges whatever is queued at the end.
// A hit whose map word was written within kMapSettlePs of the hit leaving the
// unit may carry the old, the new or undefined coordinates.
constexpr uint64_t kMapSettlePs = 100 * kNs;

struct MapCheck {
  size_t checked = 0, wrong = 0, open = 0;
  size_t written = 0;   // checked hits whose word had been written
};

MapCheck check_coordinates(const MergeBench& bench) {
  std::map<uint16_t, std::vector<const MapApplied*>> by_channel;
  for (const auto& write : bench.map_applied) by_channel[write.channel].push_back(&write);
  MapCheck result;
  for (const auto& word : bench.grouped) {
    Fields f = fields(word.hit);
    uint16_t global = uint16_t(f.link << 9 | f.channel);
    uint32_t want = uint32_t(uint16_t(rich::pixel_x(global))) << 16 | uint16_t(rich::pixel_y(global));
    bool open = false, written = false;
    auto it = by_channel.find(global);
    if (it != by_channel.end())
      for (const MapApplied* write : it->second) {
        if (write->ps + kMapSettlePs <= word.ps) want = write->data, written = true;
        else if (write->ps < word.ps + kMapSettlePs) open = true;
      }
    if (open) {
      result.open++;
      continue;
    }
    result.checked++;
    result.written += written;
    result.wrong += (uint32_t(uint16_t(word.x)) << 16 | uint16_t(word.y)) != want;
  }
  return result;
}

void compare(MergeBench& bench, const Expected& expected, const Plans& plans, tb::Checker& checker, bool plant,
             bool held_tail = false) {
  std::vector<SramWord> want = without_empty_marks(expected.words);
  std::vector<SramWord> got = without_empty_marks(bench.sram);
  if (plant && want.size() > 3) want[3].hit ^= uint64_t(1) << 4;

  size_t common = std::min(want.size(), got.size());
  size_t first_difference = common;
  for (size_t k = 0; k < common; k++)
    if (want[k].mark != got[k].mark || want[k].hit != got[k].hit) {
      first_difference = k;
      break;
    }
  size_t held = 0;
  if (first_difference < common) {
    checker.fail("latency buffer word %zu differs: %s, expected %s", first_difference,
                 describe(got[first_difference].mark, got[first_difference].hit).c_str(),
                 describe(want[first_difference].mark, want[first_difference].hit).c_str());
    for (size_t k = first_difference > 3 ? first_difference - 3 : 0; k < std::min(common, first_difference + 6); k++)
      std::printf("    word %zu: %s | model %s\n", k, describe(got[k].mark, got[k].hit).c_str(),
                  describe(want[k].mark, want[k].hit).c_str());
  } else if (held_tail && got.size() < want.size()) {
    checker.check(want[got.size()].mark, "the unit stopped inside slot %u", fields(want[got.size()].hit).slot);
    for (size_t k = got.size(); k < want.size(); k++) held += want[k].mark;
    std::printf("  %zu model slots after the unit's last release, from slot %u on, held at the end\n", held,
                fields(want[got.size()].hit).slot);
  } else {
    checker.check(want.size() == got.size(), "latency buffer stream has %zu words, the model %zu", got.size(),
                  want.size());
  }

  // grouper stream
  std::vector<uint64_t> hits;
  for (const auto& word : bench.sram)
    if (!word.mark) hits.push_back(word.hit);
  bool same = hits.size() == bench.grouped.size();
  for (size_t k = 0; same && k < hits.size(); k++) same = hits[k] == bench.grouped[k].hit;
  checker.check(same, "grouper stream (%zu hits) differs from the latency buffer stream (%zu hits)",
                bench.grouped.size(), hits.size());
  MapCheck map = check_coordinates(bench);
  checker.check(map.wrong == 0, "%zu of %zu grouper hits carry wrong coordinates", map.wrong, map.checked);

  // arrival stamps
  auto timebase_of = [&](uint64_t ps) {
    auto it = std::lower_bound(bench.timebase_at.begin(), bench.timebase_at.end(), std::make_pair(ps, uint32_t(0)));
    return it == bench.timebase_at.end() ? bench.timebase_at.back().second : it->second;
  };
  std::map<uint32_t, uint64_t> first_sob, mark_ps;
  for (const auto& plan : plans)
    for (const auto& sob : plan.sobs) {
      auto found = first_sob.find(sob.slot);
      if (found == first_sob.end() || sob.ps < found->second) first_sob[sob.slot] = sob.ps;
    }
  for (const auto& word : bench.sram)
    if (word.mark) mark_ps[fields(word.hit).slot] = word.ps;
  std::map<uint32_t, uint32_t> stamp_of;
  size_t stamp_errors = 0;
  for (const auto& word : bench.grouped) {
    uint32_t slot = fields(word.hit).slot;
    auto [it, fresh] = stamp_of.insert({slot, word.stamp});
    bool good = it->second == word.stamp;
    if (fresh && mark_ps.count(slot)) {
      uint32_t high = timebase_of(mark_ps[slot]);
      uint32_t low = first_sob.count(slot) ? timebase_of(first_sob[slot]) : 0;
      good = ((word.stamp - low) & 0xFFFFFF) <= ((high - low) & 0xFFFFFF);
    }
    if (!good && stamp_errors++ < 5) checker.fail("slot %u arrival stamp %u out of place", slot, word.stamp);
  }
  if (stamp_errors == 0) checker.pass();

  // Counters, words 8 to 4: slots, late, old, order and queue errors. The
  // slot and damage counts must agree with the marks that came out, empty
  // ones included, and the dropped bursts with the model when nothing is held.
  uint32_t marks = 0;
  std::array<uint32_t, 4> damaged{};
  for (const auto& word : bench.sram)
    if (word.mark) {
      marks++;
      for (int i = 0; i < 4; i++) damaged[size_t(i)] += unsigned(word.hit >> i & 1);
    }
  checker.check(bench.counter(8) == marks, "slots counted %u, %u marks sent", bench.counter(8), marks);
  for (int i = 0; i < 4; i++)
    checker.check(bench.counter(i) == damaged[size_t(i)], "damage slots of link %d counted %u, %u marks with the bit",
                  i, bench.counter(i), damaged[size_t(i)]);
  uint32_t dropped = bench.counter(7) + bench.counter(6);
  // The tracker never sees a damaged SOB number arrive for its slot, so the
  // model drops such a bad burst as late. A merger that is caught up takes its
  // header before the verdict instead, which gives the same mark.
  if (held == 0)
    checker.check(dropped <= expected.dropped && dropped + expected.renumbered >= expected.dropped,
                  "late and old bursts counted %u + %u, model %u dropped (%u with a damaged SOB number)",
                  bench.counter(7), bench.counter(6), expected.dropped, expected.renumbered);
  checker.check(bench.counter(5) == expected.order_errors, "order errors %u, model %u", bench.counter(5),
                expected.order_errors);
  checker.check(bench.counter(4) == 0, "queue errors %u", bench.counter(4));
  std::printf("  %u marks (%zu empty) and %zu hits, %u bursts dropped (late %u, old %u), model %u slots\n", marks,
              bench.sram.size() - got.size(), hits.size(), dropped, bench.counter(7), bench.counter(6),
              expected.slots);
}

// Runs the plans until every action is done and the merger has sent nothing
// for 20 us.
void run_plans(MergeBench& bench, const Plans& plans) {
  uint64_t last = 0;
  for (const auto& plan : plans) {
    if (!plan.actions.empty()) last = std::max(last, plan.actions.back().ps);
    if (!plan.sobs.empty()) last = std::max(last, plan.sobs.back().ps);
  }
  bench.run_until(last + 30 * kUs);
  for (size_t words = 0; words != bench.sram.size() && bench.now() < last + 2000 * kUs;) {
    words = bench.sram.size();
    bench.run_until(bench.now() + 20 * kUs);
  }
}

// +first_header takes the race window out of the model, which then lets the
// first committed header set the merge slot
bool first_header_rule = false;

rich::ModelConfig model_config() {
  rich::ModelConfig config;
  config.late_limit_ns = kLateLimit * 10.0;
  if (first_header_rule) config.slot_race_ns = 0.0;
  return config;
}

// ---------------------------------------------------------------------------
// generated traffic

bool run_scenario(const tb::Options& options, tb::Checker& checker, const rich::GeneratorConfig& generator,
                  const std::vector<rich::Injection>& injections, const rich::TimingInputs& timing, double ready_low) {
  rich::Scenario scenario = rich::make_scenario(generator, rich::EncoderConfig{}, injections);
  rich::ModelConfig config = model_config();
  Receivers receivers;
  Plans plans;
  for (int i = 0; i < 4; i++) {
    receivers[size_t(i)] = rich::receive_link(scenario.links[size_t(i)], i, config, timing);
    plans[size_t(i)] = plan_link(scenario.links[size_t(i)], receivers[size_t(i)]);
  }
  rich::MergeOutput merge = rich::merge_slots(receivers, config, timing);
  Expected expected = expected_stream(merge, receivers);

  Settings settings;
  settings.ready_low = ready_low;
  MergeBench bench(settings, plans, options.seed);
  run_plans(bench, plans);
  compare(bench, expected, plans, checker, plusarg(options, "+plant"));
  return true;
}

uint32_t scaled(const tb::Options& options, uint32_t events) {
  return std::max<uint32_t>(20, uint32_t(events * options.scale));
}

tb::Register traffic("traffic", "short", [](const tb::Options& options, tb::Checker& checker) {
  rich::GeneratorConfig generator;
  generator.seed = options.seed;
  generator.events = scaled(options, 400);
  generator.start_slot = 0x3F0;
  return run_scenario(options, checker, generator, {}, rich::TimingInputs{}, 0.3);
});

// A group_clk reset in mid-traffic. The words before it must be the start of
// the model's stream of the bursts committed until then, and the words after
// it the model's stream of the bursts that start after it, each link's first
// one taken as a rejoin because the tracker forgot its sequence.
tb::Register group_reset("group_reset", "short", [](const tb::Options& options, tb::Checker& checker) {
  rich::GeneratorConfig generator;
  generator.seed = options.seed + 41;
  generator.events = scaled(options, 300);
  generator.start_slot = 0x5000;
  rich::Scenario scenario = rich::make_scenario(generator);
  rich::ModelConfig config = model_config();
  rich::TimingInputs timing;
  Receivers receivers;
  Plans plans;
  for (int i = 0; i < 4; i++) {
    receivers[size_t(i)] = rich::receive_link(scenario.links[size_t(i)], i, config, timing);
    plans[size_t(i)] = plan_link(scenario.links[size_t(i)], receivers[size_t(i)]);
  }
  Settings settings;
  settings.ready_low = 0.2;
  uint64_t from = kOriginPs + 9 * rich::kSlotPs + 2 * kUs;
  uint64_t to = from + 1 * kUs;
  settings.group_resets.push_back({from, to});
  MergeBench bench(settings, plans, options.seed);
  run_plans(bench, plans);
  checker.check(bench.reset_errors == 0, "%llu transfers offered or q_full low during or right after group_rst",
                (unsigned long long)bench.reset_errors);

  Receivers before = receivers, after = receivers;
  for (int i = 0; i < 4; i++) {
    auto& early = before[size_t(i)].bursts;
    early.erase(std::remove_if(early.begin(), early.end(),
                               [&](const rich::CommittedBurst& b) { return kOriginPs + b.commit_ps >= from - 1 * kUs; }),
                early.end());
    auto& late = after[size_t(i)].bursts;
    late.erase(std::remove_if(late.begin(), late.end(),
                              [&](const rich::CommittedBurst& b) { return kOriginPs + b.sob_ps < to + 200 * kNs; }),
               late.end());
    if (!late.empty()) late.front().rejoin = true;
  }
  Expected early_model = expected_stream(rich::merge_slots(before, config, timing), before);
  Expected late_model = expected_stream(rich::merge_slots(after, config, timing), after);

  std::vector<SramWord> early_words, late_words;
  for (const auto& word : bench.sram) (word.ps < from ? early_words : late_words).push_back(word);
  std::vector<SramWord> got = without_empty_marks(early_words), want = without_empty_marks(early_model.words);
  bool prefix = got.size() <= want.size();
  for (size_t k = 0; prefix && k < got.size(); k++) prefix = got[k].mark == want[k].mark && got[k].hit == want[k].hit;
  checker.check(prefix && got.size() > 100, "the %zu words before the reset are not the start of the model's %zu",
                got.size(), want.size());
  std::printf("  before the reset: %zu words, the model of the bursts committed by then %zu\n", got.size(),
              want.size());

  bench.sram = late_words;
  std::vector<GroupWord> late_grouped;
  for (const auto& word : bench.grouped)
    if (word.ps >= to) late_grouped.push_back(word);
  bench.grouped = late_grouped;
  compare(bench, late_model, plans, checker, plusarg(options, "+plant"));
  return true;
});

// Twelve full-rate slots with both outputs held for 70 us, so every queue
// fills. The model is given the hits that found q_full, as the top-level
// testbench reads them off the wire, and must then agree word for word.
tb::Register queue_full("queue_full", "short", [](const tb::Options& options, tb::Checker& checker) {
  rich::GeneratorConfig generator;
  generator.seed = options.seed + 31;
  generator.events = scaled(options, 200);
  generator.start_slot = 0x7000;
  generator.burst_first_slot = 1;
  generator.burst_slots = 12;
  rich::Scenario scenario = rich::make_scenario(generator);
  rich::ModelConfig config = model_config();
  rich::TimingInputs timing;
  Receivers receivers;
  Plans plans;
  for (int i = 0; i < 4; i++) {
    receivers[size_t(i)] = rich::receive_link(scenario.links[size_t(i)], i, config, timing);
    plans[size_t(i)] = plan_link(scenario.links[size_t(i)], receivers[size_t(i)]);
  }
  Settings settings;
  settings.ready_low = 0.1;
  settings.stalls.push_back({kOriginPs + 2 * rich::kSlotPs, kOriginPs + 2 * rich::kSlotPs + 70 * kUs});
  MergeBench bench(settings, plans, options.seed);
  run_plans(bench, plans);

  timing.queue_full = bench.refused;
  timing.lost_bursts = bench.lost;
  for (int i = 0; i < 4; i++) receivers[size_t(i)] = rich::receive_link(scenario.links[size_t(i)], i, config, timing);
  rich::MergeOutput merge = rich::merge_slots(receivers, config, timing);
  Expected expected = expected_stream(merge, receivers);
  std::array<size_t, 4> refused{};
  for (const auto& drop : bench.refused) refused[size_t(drop.link)]++;
  std::printf("  hits refused at q_full: %zu, %zu, %zu, %zu, bursts lost whole: %zu with %llu hits\n", refused[0],
              refused[1], refused[2], refused[3], bench.lost.size(), (unsigned long long)bench.lost_pushes);
  checker.check(refused[0] && refused[1] && refused[2] && refused[3], "a queue never filled");
  // every hit of a burst lost whole must meet q_full, so that the receiver counts it
  checker.check(bench.lost_refused == bench.lost_pushes, "%llu of the %llu pushes of bursts lost whole found room",
                (unsigned long long)(bench.lost_pushes - bench.lost_refused), (unsigned long long)bench.lost_pushes);
  checker.check(!bench.lost.empty(), "no burst was lost whole");
  uint32_t counted = 0;
  for (const auto& receiver : receivers) counted += receiver.counters.queue_full_drops;
  checker.check(counted == bench.refused.size() + bench.lost_refused,
                "the model counted %u queue drops, %zu refused and %llu refused in bursts lost whole", counted,
                bench.refused.size(), (unsigned long long)bench.lost_refused);
  compare(bench, expected, plans, checker, plusarg(options, "+plant"));
  return true;
});

// Two full-rate slots, so the prefetch buffers and the look-ahead winner run
// at one hit per cycle with every link taking part
tb::Register full_rate("full_rate", "short", [](const tb::Options& options, tb::Checker& checker) {
  rich::GeneratorConfig generator;
  generator.seed = options.seed + 11;
  generator.events = scaled(options, 60);
  generator.start_slot = 0xFFFFFE;   // and across the wrap of the slot number
  generator.burst_first_slot = 1;
  generator.burst_slots = 2;
  return run_scenario(options, checker, generator, {}, rich::TimingInputs{}, 0.1);
});

// Receiver faults: a late board, a bad CRC, a stray hit, a damaged SOB
// number, and a clock loss with its rejoin
tb::Register faults("faults", "short", [](const tb::Options& options, tb::Checker& checker) {
  rich::GeneratorConfig generator;
  generator.seed = options.seed + 23;
  generator.events = scaled(options, 300);
  generator.start_slot = 0x2000;
  std::vector<rich::Injection> injections(5);
  injections[0].kind = rich::Injection::kBoardLate;
  injections[0].link = 2;
  injections[0].slot = 0x2003;
  injections[0].count = 2;
  injections[0].delay_ns = 3000.0;
  injections[1].kind = rich::Injection::kBadCrc;
  injections[1].link = 1;
  injections[1].slot = 0x2006;
  injections[2].kind = rich::Injection::kOutOfOrderHit;
  injections[2].link = 3;
  injections[2].slot = 0x2007;
  injections[2].param = 2;
  injections[3].kind = rich::Injection::kSobSlotFlip;
  injections[3].link = 0;
  injections[3].slot = 0x2009;
  injections[3].param = 3;
  injections[4].kind = rich::Injection::kClockLoss;
  injections[4].link = 3;
  injections[4].slot = 0x200B;
  injections[4].hit = 2;
  injections[4].delay_ns = 4000.0;
  return run_scenario(options, checker, generator, injections, rich::TimingInputs{}, 0.2);
});

// Map words for the channel map tests, each generation its own grid
uint32_t map_word(uint16_t channel, int generation) {
  int16_t x = int16_t(rich::pixel_x(channel) + 5 * generation), y = int16_t(-rich::pixel_y(channel) + 3 * generation);
  return uint32_t(uint16_t(x)) << 16 | uint16_t(y);
}

// Channel map writes against traffic. A new map for every channel is written
// from the first sys_clk cycle after the power-up reset on, link 0's half is
// rewritten in mid-traffic, and after a sys_clk reset of 2 us in mid-traffic
// link 1's half is rewritten from the first cycle after it ends. The streams
// must match the model word for word, since sys_clk only writes the map, and
// every hit must carry the coordinates of the last write to its word, apart
// from hits that leave within kMapSettlePs of such a write.
tb::Register channel_map("channel_map", "short", [](const tb::Options& options, tb::Checker& checker) {
  rich::GeneratorConfig generator;
  generator.seed = options.seed + 53;
  generator.events = scaled(options, 300);
  generator.start_slot = 0x6000;
  rich::Scenario scenario = rich::make_scenario(generator);
  rich::ModelConfig config = model_config();
  rich::TimingInputs timing;
  Receivers receivers;
  Plans plans;
  for (int i = 0; i < 4; i++) {
    receivers[size_t(i)] = rich::receive_link(scenario.links[size_t(i)], i, config, timing);
    plans[size_t(i)] = plan_link(scenario.links[size_t(i)], receivers[size_t(i)]);
  }
  rich::MergeOutput merge = rich::merge_slots(receivers, config, timing);
  Expected expected = expected_stream(merge, receivers);

  // The first write after the sys_clk reset goes to link 1's busiest channel
  // in the slots after it, so that hits show whether it was taken.
  constexpr uint32_t kResetSlot = 20;
  std::map<uint16_t, int> uses;
  for (const auto& hit : merge.hits)
    if (hit.link == 1 && ((hit.time.slot - generator.start_slot) & 0xFFFFFF) > kResetSlot + 1) uses[uint16_t(512 + hit.channel)]++;
  uint16_t busiest = 512;
  for (const auto& [channel, count] : uses)
    if (count > uses[busiest]) busiest = channel;

  Settings settings;
  settings.ready_low = 0.2;
  for (uint16_t g = 0; g < 2048; g++) settings.map_writes.push_back({0, g, map_word(g, 1), true});
  const uint64_t rewrite = kOriginPs + 10 * rich::kSlotPs;
  for (uint16_t g = 0; g < 512; g++) settings.map_writes.push_back({rewrite, g, map_word(g, 2), false});
  const uint64_t stop = kOriginPs + kResetSlot * rich::kSlotPs + 1 * kUs;
  settings.sys_resets.push_back({stop, stop + 2 * kUs});
  settings.map_writes.push_back({stop, busiest, map_word(busiest, 3), true});
  for (uint16_t g = 512; g < 1024; g++)
    if (g != busiest) settings.map_writes.push_back({stop, g, map_word(g, 3), true});

  MergeBench bench(settings, plans, options.seed);
  run_plans(bench, plans);
  compare(bench, expected, plans, checker, plusarg(options, "+plant"));

  // where the writes went, and which hits they reached
  if (!checker.check(bench.sys_reset_ends.size() == 2 && bench.map_applied.size() == settings.map_writes.size(),
                     "%zu sys_clk reset ends and %zu of %zu map writes taken", bench.sys_reset_ends.size(),
                     bench.map_applied.size(), settings.map_writes.size()))
    return false;
  checker.check(bench.map_applied.front().ps == bench.sys_reset_ends[0] &&
                    bench.map_applied[2048 + 512].ps == bench.sys_reset_ends[1],
                "the first map write after a sys_clk reset missed its first cycle");
  int first_write_hits = 0;
  const uint64_t first_write_ps = bench.map_applied[2048 + 512].ps;
  for (const auto& word : bench.grouped) {
    Fields f = fields(word.hit);
    first_write_hits += uint16_t(f.link << 9 | f.channel) == busiest && word.ps > first_write_ps + kMapSettlePs;
  }
  MapCheck map = check_coordinates(bench);
  std::printf("  %zu hits checked against the map, %zu of them on written words, %zu left open near a write; "
              "%d hits on channel %u after its write in the first cycle after the sys_clk reset\n",
              map.checked, map.written, map.open, first_write_hits, unsigned(busiest));
  checker.check(first_write_hits > 0, "no hit on channel %u after its write in the first cycle after the reset",
                unsigned(busiest));
  checker.check(map.written > map.checked / 2, "only %zu of %zu hits on written map words", map.written, map.checked);
  return true;
});

// A link reset of five link_clk cycles starts 0 to 11 cycles after the q_end
// of a burst, one burst a link in turn, so most resets come while the commit
// crosses into group_clk. The queue registers the strobe, holds the commit
// for two more cycles and drops it when the synchronized reset has risen by
// then. A burst whose reset came early may therefore be lost, but only whole,
// with its link left out of the slot. A commit is published in the third
// cycle after its q_end, which no reset from that cycle on can reach.
tb::Register link_reset_commit("link_reset_commit", "short", [](const tb::Options& options, tb::Checker& checker) {
  constexpr int kResets = 12, kKeptCycles = 3;
  rich::GeneratorConfig generator;
  generator.seed = options.seed + 67;
  generator.events = scaled(options, 400);
  generator.start_slot = 0x9000;
  rich::Scenario scenario = rich::make_scenario(generator);
  rich::ModelConfig config = model_config();
  rich::TimingInputs timing;
  Receivers receivers;
  Plans plans;
  for (int i = 0; i < 4; i++) {
    receivers[size_t(i)] = rich::receive_link(scenario.links[size_t(i)], i, config, timing);
    plans[size_t(i)] = plan_link(scenario.links[size_t(i)], receivers[size_t(i)]);
  }

  // bursts with hits, from slot index 4 on, two slots apart
  Settings settings;
  settings.ready_low = 0.2;
  struct Target {
    int link;
    uint32_t slot;
    int cycles;
    size_t hits;
  };
  std::vector<Target> targets;
  uint32_t k = 4;
  for (int r = 0; r < kResets && k < 60; k += 2) {
    int link = r % 4;
    uint32_t slot = (generator.start_slot + k) & 0xFFFFFF;
    for (const auto& burst : receivers[size_t(link)].bursts)
      if (burst.slot == slot && !burst.bad && !burst.hits.empty()) {
        targets.push_back({link, slot, r, burst.hits.size()});
        settings.resets_after_end[size_t(link)].push_back({slot, r});
        r++;
      }
  }
  if (!checker.check(targets.size() == kResets, "only %zu bursts with hits to reset after", targets.size())) return false;

  MergeBench bench(settings, plans, options.seed);
  run_plans(bench, plans);

  // each reset burst whole or not at all
  std::map<uint32_t, std::array<size_t, 4>> taken;
  std::map<uint32_t, uint8_t> damage;
  uint32_t slot = 0;
  for (const auto& word : bench.sram) {
    Fields f = fields(word.hit);
    if (word.mark) {
      slot = f.slot;
      damage[slot] = uint8_t(f.damage);
    } else {
      taken[slot][f.link]++;
    }
  }
  std::printf("  cycles  link  slot    hits  merged\n");
  for (const auto& target : targets) {
    size_t merged = taken[target.slot][size_t(target.link)];
    bool whole = merged == target.hits && !(damage[target.slot] >> target.link & 1);
    bool none = merged == 0 && (damage[target.slot] >> target.link & 1);
    std::printf("  %6d  %4d  %06x  %4zu  %zu\n", target.cycles, target.link, target.slot, target.hits, merged);
    checker.check(whole || none, "link %d slot %06x, reset %d cycles after q_end: %zu of %zu hits merged, damage %x",
                  target.link, target.slot, target.cycles, merged, target.hits, damage[target.slot]);
    if (target.cycles >= kKeptCycles)
      checker.check(whole, "link %d slot %06x lost, its reset came %d cycles after q_end", target.link, target.slot,
                    target.cycles);
    if (none) timing.lost_bursts.push_back({target.link, target.slot});
  }

  for (int i = 0; i < 4; i++) receivers[size_t(i)] = rich::receive_link(scenario.links[size_t(i)], i, config, timing);
  Expected expected = expected_stream(rich::merge_slots(receivers, config, timing), receivers);
  compare(bench, expected, plans, checker, plusarg(options, "+plant"));
  return true;
});

// ---------------------------------------------------------------------------
// merge case files, in the format of the merge unit document

constexpr uint32_t kLeadSlots = 2;
constexpr uint64_t kCaseOriginPs = kLeadSlots * rich::kSlotPs + 500000;   // stream time of case time 0

struct CaseBurst {
  int64_t at_ns = 0;
  uint32_t slot = 0, sob = 0, hits = 0;
  bool bad_crc = false, lost = false;
  std::vector<uint16_t> times;   // further hits at these times
};

struct CaseEvent {
  int64_t at_ns = 0;
  enum Kind { kBurst, kDown, kUp, kSilent } kind = kBurst;
  CaseBurst burst;
};

struct CaseExpect {
  enum Kind { kSlot, kReleased, kCounter, kOrder } kind = kSlot;
  uint32_t slot = 0;
  uint8_t damage = 0, damage_known = 0xF;
  std::vector<int> from;
  int64_t before_ns = 0;
  std::string counter;
  uint32_t value = 0;
  int line = 0;
};

struct MergeCase {
  std::vector<CaseEvent> events[4];
  std::vector<CaseExpect> expects;
  uint16_t late_limit = kLateLimit;
};

uint16_t case_hit_time(uint32_t k) { return uint16_t(200 + 200 * (k / 4) + k % 4); }

// every hit of a case burst as (time, channel), in the order sent
std::vector<std::pair<uint16_t, uint16_t>> case_hits(const CaseBurst& burst) {
  std::vector<std::pair<uint16_t, uint16_t>> hits;
  for (uint32_t k = 0; k < burst.hits; k++) hits.push_back({case_hit_time(k), uint16_t(k)});
  for (size_t k = 0; k < burst.times.size(); k++) hits.push_back({burst.times[k], uint16_t(burst.hits + k)});
  std::stable_sort(hits.begin(), hits.end(), [](const auto& a, const auto& b) { return a.first < b.first; });
  return hits;
}

bool parse_case(const std::string& path, const std::string& source, MergeCase& out, std::string& error) {
  std::istringstream lines(source);
  std::string line;
  int number = 0;
  auto number_of = [](const std::string& text, int64_t& value) {
    char* end = nullptr;
    value = std::strtoll(text.c_str(), &end, 10);
    return !text.empty() && *end == 0;
  };
  auto bad = [&](const std::string& why) {
    error = path + ":" + std::to_string(number) + ": " + why;
    return false;
  };
  while (std::getline(lines, line)) {
    number++;
    std::istringstream split(line.substr(0, line.find('#')));
    std::vector<std::string> w;
    for (std::string word; split >> word;) w.push_back(word);
    if (w.empty()) continue;
    int64_t a = 0, b = 0, c = 0;
    if (w[0] == "late_limit" && w.size() == 2 && number_of(w[1], a)) {
      if (a < 1 || a > 0xFFFF) return bad("lateness limit out of range");
      out.late_limit = uint16_t(a);
    } else if (w[0] == "at" && w.size() >= 4 && number_of(w[1], a) && w[2] == "link" && number_of(w[3], b) &&
               b >= 0 && b < 4) {
      CaseEvent event;
      event.at_ns = a;
      if (w.size() == 5 && w[4] == "down") event.kind = CaseEvent::kDown;
      else if (w.size() == 5 && w[4] == "up") event.kind = CaseEvent::kUp;
      else if (w.size() == 5 && w[4] == "silent") event.kind = CaseEvent::kSilent;
      else if (w.size() >= 8 && w[4] == "burst" && number_of(w[5], c) && w[6] == "hits") {
        int64_t hits = 0;
        if (!number_of(w[7], hits) || hits < 0 || hits > 254) return bad("hit count");
        event.burst.at_ns = a;
        event.burst.slot = event.burst.sob = uint32_t(c) & 0xFFFFFF;
        event.burst.hits = uint32_t(hits);
        for (size_t i = 8; i < w.size(); i++) {
          int64_t x = 0;
          if (w[i] == "lost") event.burst.lost = true;
          else if (w[i] == "crc" && i + 1 < w.size() && w[i + 1] == "bad") event.burst.bad_crc = true, i++;
          else if (w[i] == "sob" && i + 1 < w.size() && number_of(w[i + 1], x)) event.burst.sob = uint32_t(x) & 0xFFFFFF, i++;
          else if (w[i] == "times" && i + 1 < w.size()) {
            for (; i + 1 < w.size() && number_of(w[i + 1], x); i++) {
              if (x < 0 || x >= int64_t(rich::kSlotTicks)) return bad("hit time beyond the slot");
              event.burst.times.push_back(uint16_t(x));
            }
          } else return bad("cannot read " + w[i]);
        }
        if (event.burst.hits + event.burst.times.size() > 254) return bad("hit count");
      } else {
        return bad("cannot read the line");
      }
      out.events[b].push_back(event);
    } else if (w[0] == "expect" && w.size() >= 5 && w[1] == "slot" && number_of(w[2], a) && w[3] == "damage") {
      CaseExpect e;
      e.line = number;
      e.slot = uint32_t(a) & 0xFFFFFF;
      if (w[4].size() != 4 || w[4].find_first_not_of("01x") != std::string::npos)
        return bad("damage mask must be four binary digits or x");
      for (int i = 0; i < 4; i++) {
        if (w[4][size_t(i)] == '1') e.damage |= uint8_t(1 << (3 - i));
        if (w[4][size_t(i)] == 'x') e.damage_known &= uint8_t(~(1 << (3 - i)));
      }
      if (w.size() > 5 && w[5] != "from") return bad("cannot read the line");
      for (size_t i = 6; i < w.size(); i++) {
        if (!number_of(w[i], b) || b < 0 || b > 3) return bad("link out of range");
        e.from.push_back(int(b));
      }
      out.expects.push_back(e);
    } else if (w[0] == "expect" && w.size() == 6 && w[1] == "slot" && number_of(w[2], a) && w[3] == "released" &&
               w[4] == "before" && number_of(w[5], b)) {
      CaseExpect e;
      e.kind = CaseExpect::kReleased;
      e.line = number;
      e.slot = uint32_t(a) & 0xFFFFFF;
      e.before_ns = b;
      out.expects.push_back(e);
    } else if (w[0] == "expect" && w.size() == 4 && w[1] == "counter" && number_of(w[3], a)) {
      CaseExpect e;
      e.kind = CaseExpect::kCounter;
      e.line = number;
      e.counter = w[2];
      e.value = uint32_t(a);
      if (e.counter != "slots" && e.counter != "late_bursts" && e.counter != "old_headers" &&
          e.counter != "order_errors" && e.counter != "queue_errors")
        return bad("unknown counter " + e.counter);
      out.expects.push_back(e);
    } else if (w[0] == "expect" && w.size() == 7 && w[1] == "order" && w[2] == "never" && w[3] == "goes" &&
               w[4] == "back" && w[5] == "in" && w[6] == "slot") {
      CaseExpect e;
      e.kind = CaseExpect::kOrder;
      e.line = number;
      out.expects.push_back(e);
    } else {
      return bad("cannot read the line");
    }
  }
  if (out.expects.empty()) return bad("nothing expected");
  return true;
}

// Word stream of one link: two empty lead-in bursts ahead of the link's first
// case burst, the case bursts at their times, idle between them, clock stops
// cut out and silence turned into idle
rich::LinkStream case_stream(const std::vector<CaseEvent>& events_in) {
  rich::LinkStream stream;
  std::vector<CaseEvent> events = events_in;
  std::stable_sort(events.begin(), events.end(),
                   [](const CaseEvent& a, const CaseEvent& b) { return a.at_ns < b.at_ns; });
  auto to_stream = [](int64_t ns) { return uint64_t(int64_t(kCaseOriginPs) + ns * 1000); };

  const CaseBurst* first = nullptr;
  for (auto& e : events)
    if (e.kind == CaseEvent::kBurst) {
      first = &e.burst;
      break;
    }
  std::vector<CaseBurst> bursts;
  if (first)
    for (uint32_t k = kLeadSlots; k > 0; k--) {
      CaseBurst lead;
      lead.at_ns = -int64_t(k) * int64_t(rich::kSlotPs / 1000);
      lead.slot = lead.sob = (first->slot - k) & 0xFFFFFF;
      bursts.push_back(lead);
    }
  uint64_t silent_ps = UINT64_MAX;
  std::vector<std::pair<uint64_t, uint64_t>> stops;
  for (auto& e : events) {
    if (e.kind == CaseEvent::kBurst) bursts.push_back(e.burst);
    if (e.kind == CaseEvent::kSilent) silent_ps = std::min(silent_ps, to_stream(e.at_ns));
    if (e.kind == CaseEvent::kDown) stops.push_back({to_stream(e.at_ns), UINT64_MAX});
    if (e.kind == CaseEvent::kUp && !stops.empty() && stops.back().second == UINT64_MAX)
      stops.back().second = to_stream(e.at_ns);
  }

  std::vector<uint32_t> words;
  std::vector<bool> in_burst;
  for (auto& burst : bursts) {
    size_t start = size_t((to_stream(burst.at_ns) + rich::kWordPs - 1) / rich::kWordPs);
    while (words.size() < start) words.push_back(rich::kIdleWord), in_burst.push_back(false);
    rich::BurstRecord record;
    record.slot = burst.slot;
    record.sob_index = words.size();
    record.sob_ps = words.size() * rich::kWordPs;
    const auto hits = case_hits(burst);
    record.hits_offered = record.hits_sent = uint16_t(hits.size());
    stream.bursts.push_back(record);

    uint16_t crc = rich::crc16_update(0xFFFF, rich::sob_word(burst.sob));
    std::vector<uint32_t> body;
    for (const auto& [time, channel] : hits) {
      body.push_back(rich::hit_word(channel, time, 0));
      crc = rich::crc16_update(crc, body.back());
    }
    if (burst.bad_crc) crc ^= 1;
    size_t keep = burst.lost ? 1 + hits.size() / 2 : SIZE_MAX;
    std::vector<uint32_t> all = {rich::sob_word(burst.sob)};
    all.insert(all.end(), body.begin(), body.end());
    all.push_back(rich::eob_word(uint32_t(hits.size()), crc, false));
    for (size_t i = 0; i < all.size(); i++) {
      words.push_back(i < keep ? all[i] : rich::kIdleWord);
      in_burst.push_back(i < keep);
    }
  }
  for (int i = 0; i < 40; i++) words.push_back(rich::kIdleWord), in_burst.push_back(false);

  for (size_t i = 0; i < words.size(); i++) {
    uint64_t t = i * rich::kWordPs;
    bool stopped = false;
    for (auto& stop : stops) stopped |= t >= stop.first && t < stop.second;
    if (stopped) continue;
    stream.words.push_back({t >= silent_ps && in_burst[i] ? rich::kIdleWord : words[i], t});
  }
  for (auto& stop : stops)
    if (stop.second != UINT64_MAX) stream.gaps.push_back({stop.first, stop.second, 0});
  for (auto& record : stream.bursts) {
    bool cut = record.sob_ps >= silent_ps;
    for (auto& stop : stops)
      cut |= record.sob_ps + (record.hits_sent + 1) * rich::kWordPs >= stop.first && record.sob_ps < stop.second;
    record.cut = cut;
  }
  for (auto& stop : stops)
    if (stop.second == UINT64_MAX) {
      stream.gaps.push_back({stop.first, UINT64_MAX / 2, 0});
      while (!stream.words.empty() && stream.words.back().start_ps >= stop.first) stream.words.pop_back();
    }
  return stream;
}

uint32_t case_counter(MergeBench& bench, const std::string& name) {
  static const char* names[] = {"slots", "late_bursts", "old_headers", "order_errors", "queue_errors"};
  for (int i = 0; i < 5; i++)
    if (name == names[i]) return bench.counter(8 - i);
  return 0;
}

// Runs a case: the model's receiver and merge on the case's link words, the
// unit against the model, and the unit against the case's own expectations.
bool run_case(const tb::Options& options, tb::Checker& checker, const MergeCase& merge_case,
              const std::function<void(Receivers&, Plans&)>& adjust = nullptr,
              Settings settings = Settings{}, const std::function<void(MergeBench&)>& inspect = nullptr) {
  rich::ModelConfig config = model_config();
  settings.late_limit = merge_case.late_limit;
  config.late_limit_ns = merge_case.late_limit * 10.0;
  rich::TimingInputs timing;
  std::array<rich::LinkStream, 4> streams;
  Receivers receivers;
  Plans plans;
  for (int i = 0; i < 4; i++) {
    streams[size_t(i)] = case_stream(merge_case.events[i]);
    receivers[size_t(i)] = rich::receive_link(streams[size_t(i)], i, config, timing);
    plans[size_t(i)] = plan_link(streams[size_t(i)], receivers[size_t(i)]);
  }
  if (adjust) adjust(receivers, plans);
  rich::MergeOutput merge = rich::merge_slots(receivers, config, timing);
  Expected expected = expected_stream(merge, receivers);

  // counters from one lead-in slot before case time 0 on
  MergeBench bench(settings, plans, options.seed);
  uint64_t base_ps = kOriginPs + kCaseOriginPs - 1 * kUs;
  bench.run_until(base_ps);
  std::map<std::string, uint32_t> base;
  for (const auto& e : merge_case.expects)
    if (e.kind == CaseExpect::kCounter) base[e.counter] = case_counter(bench, e.counter);
  run_plans(bench, plans);
  compare(bench, expected, plans, checker, plusarg(options, "+plant"), true);

  // the case's own expectations
  struct Slot {
    uint32_t slot = 0;
    uint8_t damage = 0;
    uint64_t ps = 0;
    std::vector<std::pair<unsigned, unsigned>> hits;   // (link, channel)
  };
  std::vector<Slot> slots;
  for (const auto& word : bench.sram) {
    Fields f = fields(word.hit);
    if (word.mark) slots.push_back({f.slot, uint8_t(f.damage), word.ps, {}});
    else if (!slots.empty()) slots.back().hits.push_back({f.link, f.channel});
  }
  for (const auto& e : merge_case.expects) {
    const Slot* found = nullptr;
    for (const auto& slot : slots)
      if (slot.slot == e.slot) found = &slot;
    if (e.kind == CaseExpect::kSlot) {
      if (!checker.check(found, "line %d: slot %u never released", e.line, e.slot)) continue;
      checker.check((found->damage & e.damage_known) == e.damage, "line %d: slot %u released with damage %x, expected %x%s",
                    e.line, e.slot, found->damage, e.damage, e.damage_known == 0xF ? "" : " in the bits not marked x");
      std::vector<std::pair<uint32_t, std::pair<unsigned, unsigned>>> want;
      for (int link : e.from)
        for (const auto& event : merge_case.events[link])
          if (event.kind == CaseEvent::kBurst && event.burst.slot == e.slot)
            for (const auto& [time, channel] : case_hits(event.burst))
              want.push_back({uint32_t(time) << 2 | uint32_t(link), {unsigned(link), unsigned(channel)}});
      std::stable_sort(want.begin(), want.end(), [](const auto& x, const auto& y) { return x.first < y.first; });
      std::vector<std::pair<unsigned, unsigned>> hits;
      for (const auto& w : want) hits.push_back(w.second);
      checker.check(found->hits == hits, "line %d: slot %u holds %zu hits, expected %zu or in another order", e.line,
                    e.slot, found->hits.size(), hits.size());
    } else if (e.kind == CaseExpect::kReleased) {
      if (!checker.check(found, "line %d: slot %u never released", e.line, e.slot)) continue;
      uint64_t limit = kOriginPs + kCaseOriginPs + uint64_t(e.before_ns) * kNs;
      checker.check(found->ps < limit, "line %d: slot %u released at case time %.3f us", e.line, e.slot,
                    (double(found->ps) - double(kOriginPs + kCaseOriginPs)) / double(kUs));
    } else if (e.kind == CaseExpect::kCounter) {
      uint32_t value = case_counter(bench, e.counter) - base[e.counter];
      checker.check(value == e.value, "line %d: counter %s counted %u, expected %u", e.line, e.counter.c_str(), value,
                    e.value);
    } else {
      for (size_t i = 1; i < slots.size(); i++)
        checker.check(rich::slot_newer(slots[i].slot, slots[i - 1].slot), "line %d: slot %u released after %u",
                      e.line, slots[i].slot, slots[i - 1].slot);
    }
  }
  if (inspect) inspect(bench);
  return true;
}


// Two headers race for the merge slot while no link is live. Links 0 and 1
// are both lost. Link 1 comes back with a full trial burst for 802 and link 0
// with a short burst for 803, whose commit lands offset_ns after link 1's
// (case time 19,300 ns). Link 0's clock phase moves the commit within a word.
std::string race_case(int64_t offset_ns) {
  std::ostringstream text;
  text << "late_limit 200\n"
          "at 0     link 0 burst 800 hits 2\n"
          "at 0     link 1 burst 800 hits 2\n"
          "at 3000  link 0 down\n"
          "at 3000  link 1 down\n"
          "at 8000  link 1 up\n"
          "at 14000 link 0 up\n"
          "at 12900 link 1 burst 802 hits 254\n"
       << "at " << 19200 + offset_ns << " link 0 burst 803 hits 2\n"
       << "at 19350 link 1 burst 803 hits 2\n"
          "at 25600 link 0 burst 804 hits 2\n"
          "at 25700 link 1 burst 804 hits 2\n"
          "expect slot 803 damage 1100 from 0 1\n"
          "expect slot 804 damage 1100 from 0 1\n"
          "expect order never goes back in slot\n";
  return text.str();
}

struct RaceOutcome {
  bool older_won = false;
  double visible_ns = 0.0;   // link 0's commit seen by the merger, after link 1's
};

bool run_race(const tb::Options& options, tb::Checker& checker, int64_t offset_ns, double phase_ns,
              RaceOutcome& outcome) {
  MergeCase merge_case;
  std::string error;
  if (!parse_case("header race", race_case(offset_ns), merge_case, error)) {
    checker.fail("%s", error.c_str());
    return false;
  }
  Settings settings;
  settings.link_ppm = {0.0, 0.0, 0.0, 0.0};
  settings.wander_ppm = 0.0;
  settings.link_phase_ns[0] = phase_ns;
  settings.link_phase_ns[1] = 0.0;
  uint64_t race_ps = kOriginPs + kCaseOriginPs + 18000 * kNs;
  return run_case(options, checker, merge_case, nullptr, settings, [&](MergeBench& bench) {
    uint64_t seen[2] = {0, 0};
    for (int i = 0; i < 2; i++)
      for (uint64_t t : bench.commits[size_t(i)])
        if (t > race_ps && !seen[i]) seen[i] = t;
    outcome.visible_ns = (double(seen[0]) - double(seen[1])) / double(kNs);
    for (const auto& word : bench.sram)
      if (word.mark && fields(word.hit).slot == 802) outcome.older_won = true;
  });
}

void register_cases(const std::string& folder) {
  std::vector<std::string> names;
  if (DIR* directory = opendir(folder.c_str())) {
    while (dirent* entry = readdir(directory)) {
      std::string name = entry->d_name;
      if (name.rfind("merge_", 0) == 0 && name.size() > 10 && name.substr(name.size() - 4) == ".txt")
        names.push_back(name);
    }
    closedir(directory);
  }
  std::sort(names.begin(), names.end());
  for (const auto& name : names) {
    std::string path = folder + "/" + name;
    tb::registry().push_back({name.substr(0, name.size() - 4), "short", [path](const tb::Options& o, tb::Checker& c) {
      std::ifstream file(path);
      std::stringstream source;
      source << file.rdbuf();
      MergeCase merge_case;
      std::string error;
      if (!file || !parse_case(path, source.str(), merge_case, error)) {
        c.fail("%s", file ? error.c_str() : ("cannot open " + path).c_str());
        return false;
      }
      return run_case(o, c, merge_case);
    }});
  }
}

// The two rules differ where the newer header commits first by less than the
// race window: the oldest-header rule takes 802 there, a first-header rule 803.
// Well outside the window the first header sets the merge slot under both.
tb::Register header_race("header_race", "short", [](const tb::Options& options, tb::Checker& checker) {
  struct Run {
    int64_t offset_ns;
    double phase_ns;
    bool older_wins;
  };
  const Run runs[] = {{-25, 0.0, true}, {-25, 5.0, true}, {0, 0.0, true}, {25, 0.0, true},
                      {-75, 0.0, false}, {-75, 7.5, false}, {-150, 0.0, false}};
  for (const auto& run : runs) {
    RaceOutcome outcome;
    run_race(options, checker, run.offset_ns, run.phase_ns, outcome);
    std::printf("  commit offset %lld ns, link 0 phase %.1f ns: seen %.0f ns apart, merge slot %s\n",
                (long long)run.offset_ns, run.phase_ns, outcome.visible_ns, outcome.older_won ? "802" : "803");
    checker.check(outcome.older_won == run.older_wins, "offset %lld ns: merge slot %s, expected %s",
                  (long long)run.offset_ns, outcome.older_won ? "802" : "803", run.older_wins ? "802" : "803");
    if (run.offset_ns < 0 && run.older_wins)
      checker.check(outcome.visible_ns < 0 && outcome.visible_ns >= -40.0,
                    "offset %lld ns: link 0's newer header seen %.0f ns after link 1's, the race is not reached",
                    (long long)run.offset_ns, outcome.visible_ns);
  }
  return true;
});

// Link 0 rejoins with a trial burst for 1202 whose SOB is on time and whose
// EOB comes after the slot's timer has run out. Its framing is lost right
// after the EOB, so link_up falls before the merger sees the commit. The link
// must stay undecided for the settle time and its burst must be taken.
const char* kTrialLossCase = R"(
late_limit 200
at 0     link 0 burst 1200 hits 2
at 0     link 1 burst 1200 hits 2
at 0     link 2 burst 1200 hits 2
at 0     link 3 burst 1200 hits 2
at 3000  link 0 down
at 6400  link 1 burst 1201 hits 2
at 6400  link 2 burst 1201 hits 2
at 6400  link 3 burst 1201 hits 2
at 9000  link 0 up
at 12800 link 0 burst 1202 hits 120
at 12800 link 1 burst 1202 hits 2
at 12800 link 2 burst 1202 hits 2
at 12800 link 3 burst 1202 hits 2
at 19200 link 1 burst 1203 hits 2
at 19200 link 2 burst 1203 hits 2
at 19200 link 3 burst 1203 hits 2
at 25600 link 1 burst 1204 hits 2
at 25600 link 2 burst 1204 hits 2
at 25600 link 3 burst 1204 hits 2
expect slot 1200 damage 0000 from 0 1 2 3
expect slot 1201 damage 0001 from 1 2 3
expect slot 1202 damage 0000 from 0 1 2 3
expect slot 1203 damage 0001 from 1 2 3
expect counter old_headers 0
expect counter late_bursts 0
expect order never goes back in slot
)";

tb::Register trial_loss("trial_loss", "short", [](const tb::Options& options, tb::Checker& checker) {
  MergeCase merge_case;
  std::string error;
  if (!parse_case("trial loss", kTrialLossCase, merge_case, error)) {
    checker.fail("%s", error.c_str());
    return false;
  }
  uint64_t down_ps = 0;
  auto adjust = [&](Receivers& receivers, Plans& plans) {
    for (const auto& burst : receivers[0].bursts)
      if (burst.slot == 1202) {
        rich::Outage outage;
        outage.start_ps = burst.commit_ps + rich::kWordPs;
        outage.rejoin_ps = UINT64_MAX;
        receivers[0].outages.push_back(outage);
        down_ps = kOriginPs + burst.commit_ps + kStrobeDelayPs;
        plans[0].down.push_back({down_ps, UINT64_MAX});
        plans[0].resets.push_back({down_ps + 300 * kNs, down_ps + 400 * kNs});
      }
  };
  uint64_t seen_ps = 0;
  bool ok = run_case(options, checker, merge_case, adjust, Settings{}, [&](MergeBench& bench) {
    for (uint64_t t : bench.commits[0])
      if (t > down_ps && !seen_ps) seen_ps = t;
  });
  if (!checker.check(down_ps && seen_ps, "link 0's loss or commit of 1202 not placed")) return false;
  std::printf("  link_up of link 0 low %.0f ns before the merger saw its commit\n",
              (double(seen_ps) - double(down_ps)) / double(kNs));
  checker.check(seen_ps > down_ps + 20 * kNs, "link_up fell after the commit was seen, the race is not reached");
  return ok;
});

// Links 1 to 3 are lost and link 0 carries on alone. Link 1's clock returns,
// but its board sends nothing until slot 905. There links 0 and 1 send 100
// hits each, and link 0's clock stops 0.5 us after its SOB, inside its burst,
// so the last live link goes down with nothing queued while link 1's burst is
// on its way. Slot 905 must keep the stamp of link 0's SOB, and it must not
// be held for link 0 after its timer has run out. It still waits for link 1's
// burst, whose EOB ends at about 35.0 us, and the release bound allows 0.5 us
// beyond that for the commit and the decision.
const char* kLastLiveLostCase = R"(
late_limit 200
at 300   link 0 burst 900 hits 2
at 420   link 1 burst 900 hits 2
at 350   link 2 burst 900 hits 2
at 500   link 3 burst 900 hits 2
at 6700  link 0 burst 901 hits 2
at 6820  link 1 burst 901 hits 2
at 6750  link 2 burst 901 hits 2
at 6900  link 3 burst 901 hits 2
at 8000  link 1 down
at 8000  link 2 down
at 8000  link 3 down
at 13100 link 0 burst 902 hits 2
at 19500 link 0 burst 903 hits 2
at 20000 link 1 up
at 25900 link 0 burst 904 hits 2
at 32300 link 0 burst 905 hits 100
at 32420 link 1 burst 905 hits 100
at 32800 link 0 down
at 38820 link 1 burst 906 hits 2
at 45220 link 1 burst 907 hits 2
expect slot 900 damage 0000 from 0 1 2 3
expect slot 901 damage 0000 from 0 1 2 3
expect slot 902 damage 1110 from 0
expect slot 903 damage 1110 from 0
expect slot 904 damage 1110 from 0
expect slot 905 damage 1101 from 1
expect slot 906 damage 1101 from 1
expect slot 907 damage 1101 from 1
expect slot 905 released before 35500
expect counter late_bursts 0
expect order never goes back in slot
)";

// The stamp lags the first SOB report by the stamp pipeline, 5 ticks in slot
// 904. The top-level testbench allows a primitive's age to fall short of the
// pins by up to 100 timebase ticks (1 us), and the same allowance is used here.
constexpr uint32_t kStampTicks = 100;

tb::Register last_live_lost("stamp_last_live_lost", "short", [](const tb::Options& options, tb::Checker& checker) {
  MergeCase merge_case;
  std::string error;
  if (!parse_case("last live link lost", kLastLiveLostCase, merge_case, error)) {
    checker.fail("%s", error.c_str());
    return false;
  }
  constexpr uint32_t kSlot = 905;
  uint64_t first_ps = UINT64_MAX;
  auto adjust = [&](Receivers&, Plans& plans) {
    for (const auto& plan : plans)
      for (const auto& sob : plan.sobs)
        if (sob.slot == kSlot) first_ps = std::min(first_ps, sob.ps);
  };
  run_case(options, checker, merge_case, adjust, Settings{}, [&](MergeBench& bench) {
    if (!checker.check(first_ps != UINT64_MAX && !bench.timebase_at.empty(), "no SOB report for slot %u", kSlot))
      return;
    auto at = std::lower_bound(bench.timebase_at.begin(), bench.timebase_at.end(), std::make_pair(first_ps, uint32_t(0)));
    if (!checker.check(at != bench.timebase_at.end(), "the run ended before slot %u's first SOB", kSlot)) return;
    uint32_t sob_time = at->second & 0xFFFFFF;
    const GroupWord* hit = nullptr;
    for (const auto& word : bench.grouped)
      if (fields(word.hit).slot == kSlot && !hit) hit = &word;
    if (!checker.check(hit, "no hit of slot %u reached the grouper", kSlot)) return;
    uint32_t lag = (hit->stamp - sob_time) & 0xFFFFFF;
    std::printf("  slot %u: first SOB report at %.3f us (timebase %u), stamp %u, %u ticks later\n", kSlot,
                (double(first_ps) - double(kOriginPs + kCaseOriginPs)) / double(kUs), sob_time, hit->stamp, lag);
    checker.check(lag <= kStampTicks, "slot %u stamped %u ticks after its first SOB report, at most %u allowed", kSlot,
                  lag, kStampTicks);
  });
  return true;
});

// Lateness tracker registers as the merger sees them at each group_clk rise
struct TrackerCycle {
  uint64_t ps = 0;
  uint8_t up = 0, sob = 0;
  std::array<uint32_t, 4> sob_slot{};
  bool valid = false, expired = false;
  uint32_t slot = 0;
  uint16_t timer = 0;
  uint8_t arrived = 0;
};

struct TrackerTrace {
  std::vector<TrackerCycle> cycles;

  void record(uint64_t ps, const Vmerge_unit& dut) {
    const auto& root = *dut.rootp;
    TrackerCycle c;
    c.ps = ps;
    c.up = dut.link_up & 0xF;
    c.sob = dut.sob_valid & 0xF;
    for (int i = 0; i < 4; i++)
      for (int k = 0; k < 24; k++) {
        const int bit = 24 * i + k;
        c.sob_slot[size_t(i)] |= uint32_t(dut.sob_slot[size_t(bit / 32)] >> (bit % 32) & 1) << k;
      }
    c.valid = root.merge_unit__DOT__merger__DOT__timer_valid;
    c.expired = root.merge_unit__DOT__merger__DOT__timer_expired;
    c.slot = root.merge_unit__DOT__merger__DOT__timer_slot;
    c.timer = root.merge_unit__DOT__merger__DOT__timer;
    c.arrived = root.merge_unit__DOT__merger__DOT__arrived & 0xF;
    cycles.push_back(c);
  }

  long sob(int link, uint32_t slot) const {
    for (size_t k = 0; k < cycles.size(); k++)
      if ((cycles[k].sob >> link & 1) && cycles[k].sob_slot[size_t(link)] == slot) return long(k);
    return -1;
  }

  long start(uint32_t slot) const {
    for (size_t k = 0; k < cycles.size(); k++)
      if (cycles[k].valid && cycles[k].slot == slot) return long(k);
    return -1;
  }

  // first cycle after the start that shows the timer run out or replaced
  long end(uint32_t slot) const {
    long k = start(slot);
    if (k < 0) return -1;
    for (; size_t(k) < cycles.size(); k++)
      if (cycles[size_t(k)].expired || cycles[size_t(k)].slot != slot) return k;
    return -1;
  }

  long down(uint8_t links, long from) const {
    for (size_t k = size_t(std::max(from, 0L)); k < cycles.size(); k++)
      if ((cycles[k].up & links) == 0) return long(k);
    return -1;
  }

  bool sob_near(long cycle, long span) const {
    for (long k = std::max(cycle - span, 0L); k <= cycle + span && size_t(k) < cycles.size(); k++)
      if (cycles[size_t(k)].sob) return true;
    return false;
  }

  double case_us(long cycle) const {
    return (double(cycles[size_t(cycle)].ps) - double(kOriginPs + kCaseOriginPs)) / double(kUs);
  }
};

std::function<void(MergeBench&)> print_release(uint32_t slot) {
  return [slot](MergeBench& bench) {
    for (const auto& word : bench.sram)
      if (word.mark && fields(word.hit).slot == slot)
        std::printf("  slot %u released at case time %.3f us\n", slot,
                    (double(word.ps) - double(kOriginPs + kCaseOriginPs)) / double(kUs));
  };
}

// Links 0 and 1 are lost at 8 us, so boards 2 and 3, which send 3 us after
// each boundary, beyond the 2 us limit, hold the chain alone. Board 0 comes
// back on time and is in sequence from 1605 on. Its SOB of 1605 is one vote
// of three and not due, because the anchor is the SOB of board 3 for 1604.
// The clocks of boards 2 and 3 then stop before their SOBs of 1605, and
// link_up falls 1 us later. The vote must pass in the cycles after they
// leave it, with no SOB arriving, and the timer must count from board 0's
// SOB. With the stop at 32.5 us it runs out 2 us after that SOB. With the stop
// at 33.8 us link_up falls after that time, and at 34.5 us the clocks also
// stop after it, so the timer runs out at once. The release bound allows 1 us
// beyond the end, as the other cases do.
std::string link_loss_case(int64_t stop_ns) {
  std::ostringstream text;
  text << "late_limit 200\n";
  for (uint32_t slot = 1600; slot < 1605; slot++) {
    const int64_t boundary = int64_t(slot - 1600) * 6400;
    if (slot < 1602 || slot > 1603) text << "at " << boundary + 300 << " link 0 burst " << slot << " hits 2\n";
    if (slot < 1602) text << "at " << boundary + 420 << " link 1 burst " << slot << " hits 2\n";
    text << "at " << boundary + 3300 << " link 2 burst " << slot << " hits 2\n"
         << "at " << boundary + 3350 << " link 3 burst " << slot << " hits 2\n";
  }
  const int64_t release_ns = std::max<int64_t>(32300 + 2000, stop_ns + 1000) + 1000;
  text << "at 8000  link 0 down\n"
          "at 8000  link 1 down\n"
          "at 20000 link 0 up\n"
          "at 32300 link 0 burst 1605 hits 2\n"
       << "at " << stop_ns << " link 2 down\n"
       << "at " << stop_ns << " link 3 down\n"
       << "at 38700 link 0 burst 1606 hits 2\n"
          "at 45100 link 0 burst 1607 hits 2\n"
          "expect slot 1602 damage 0011 from 2 3\n"
          "expect slot 1603 damage 0011 from 2 3\n"
          "expect slot 1604 damage 0010 from 0 2 3\n"
          "expect slot 1605 damage 1110 from 0\n"
          "expect slot 1606 damage 1110 from 0\n"
          "expect slot 1607 damage 1110 from 0\n"
       << "expect slot 1605 released before " << release_ns << "\n"
       << "expect counter old_headers 0\n"
          "expect order never goes back in slot\n";
  return text.str();
}

tb::Register vote_at_link_loss("vote_at_link_loss", "short", [](const tb::Options& options, tb::Checker& checker) {
  constexpr long kLimit = kLateLimit;
  for (int64_t stop_ns : {32500, 33800, 34500}) {
    std::printf("  clocks of links 2 and 3 stopped at %.1f us\n", double(stop_ns) / 1000.0);
    MergeCase merge_case;
    std::string error;
    if (!parse_case("vote at link loss", link_loss_case(stop_ns), merge_case, error)) {
      checker.fail("%s", error.c_str());
      return false;
    }
    auto trace = std::make_shared<TrackerTrace>();
    Settings settings;
    settings.watch = [trace](uint64_t ps, const Vmerge_unit& dut) { trace->record(ps, dut); };
    run_case(options, checker, merge_case, nullptr, settings, print_release(1605));

    const long sob = trace->sob(0, 1605), start = trace->start(1605), end = trace->end(1605);
    const long gone = trace->down(0xC, sob);
    if (!checker.check(sob >= 0 && gone >= 0, "board 0's SOB of 1605 or the loss of links 2 and 3 not seen") ||
        !checker.check(start >= 0 && end >= 0, "timer of 1605 never started or never ran out"))
      continue;
    const TrackerCycle& started = trace->cycles[size_t(start)];
    std::printf("  board 0's SOB of 1605 at %.3f us, links 2 and 3 down at %.3f us, timer of 1605 started at %.3f us "
                "with %u cycles and ran out at %.3f us, arrived %x\n",
                trace->case_us(sob), trace->case_us(gone), trace->case_us(start), started.timer,
                trace->case_us(end), trace->cycles[size_t(end)].arrived);
    checker.check(start > gone && start <= gone + 5, "timer of 1605 started %ld cycles after links 2 and 3 left the vote",
                  start - gone);
    checker.check(!trace->sob_near(start, 6), "a SOB reached the merger within 6 cycles of the start of 1605");
    checker.check(start - sob >= long(started.timer) && start - sob <= long(started.timer) + 4,
                  "timer of 1605 started %ld cycles after board 0's SOB with %u cycles", start - sob, started.timer);
    checker.check(end <= std::max(sob + kLimit + 4, start + 3),
                  "timer of 1605 ran out %ld cycles after board 0's SOB and %ld after its start", end - sob, end - start);
    checker.check(trace->cycles[size_t(end)].arrived == 0x1, "links %x arrived for 1605, expected link 0 alone",
                  trace->cycles[size_t(end)].arrived);
  }
  return true;
});

// Board A (link 0) sends at 0.3 us after each boundary. Board B (link 1)
// sends its SOB of 1703 on time and jumps one slot ahead, so its SOB of 1704
// comes 1 us after A's SOB of 1703, while the timer that A's SOB started runs.
// With two links, B's SOB is half of the vote, which passes at once, and the
// timer of 1704 starts when that of 1703 ends, counting from B's SOB. A's SOB
// of 1704, 6.4 us after its SOB of 1703, is then late, and so is A in every
// later slot. This is the rule as specified for two links, where a board
// ahead cannot be told from one behind. Every slot from 1704 on must be
// released at most the limit after B's SOB, with 1 us for the report and the
// mark, and A's bursts are dropped as late.
const char* kTimerEndCase = R"(
late_limit 200
at 300   link 0 burst 1700 hits 2
at 420   link 1 burst 1700 hits 2
at 6700  link 0 burst 1701 hits 2
at 6820  link 1 burst 1701 hits 2
at 13100 link 0 burst 1702 hits 2
at 13220 link 1 burst 1702 hits 2
at 19500 link 0 burst 1703 hits 2
at 19620 link 1 burst 1703 hits 2
at 20500 link 1 burst 1704 hits 2
at 25900 link 0 burst 1704 hits 2
at 26900 link 1 burst 1705 hits 2
at 32300 link 0 burst 1705 hits 2
at 33300 link 1 burst 1706 hits 2
at 38700 link 0 burst 1706 hits 2
at 39700 link 1 burst 1707 hits 2
at 45100 link 0 burst 1707 hits 2
expect slot 1700 damage 1100 from 0 1
expect slot 1701 damage 1100 from 0 1
expect slot 1702 damage 1100 from 0 1
expect slot 1703 damage 1100 from 0 1
expect slot 1704 damage 1101 from 1
expect slot 1705 damage 1101 from 1
expect slot 1706 damage 1101 from 1
expect slot 1707 damage 1101 from 1
expect slot 1704 released before 23500
expect slot 1705 released before 29900
expect slot 1706 released before 36300
expect slot 1707 released before 42700
expect counter late_bursts 4
expect counter old_headers 0
expect order never goes back in slot
)";

tb::Register vote_at_timer_end("vote_at_timer_end", "short", [](const tb::Options& options, tb::Checker& checker) {
  constexpr long kLimit = kLateLimit;
  MergeCase merge_case;
  std::string error;
  if (!parse_case("vote at timer end", kTimerEndCase, merge_case, error)) {
    checker.fail("%s", error.c_str());
    return false;
  }
  auto trace = std::make_shared<TrackerTrace>();
  Settings settings;
  settings.watch = [trace](uint64_t ps, const Vmerge_unit& dut) { trace->record(ps, dut); };
  run_case(options, checker, merge_case, nullptr, settings, print_release(1704));

  const long a_sob = trace->sob(0, 1703), b_sob = trace->sob(1, 1704), a_late = trace->sob(0, 1704);
  const long first = trace->start(1703), first_end = trace->end(1703);
  const long start = trace->start(1704), end = trace->end(1704);
  if (!checker.check(a_sob >= 0 && b_sob >= 0 && a_late >= 0 && first >= 0 && first_end >= 0 && start >= 0 && end >= 0,
                     "a SOB or the timers of 1703 and 1704 not seen"))
    return false;
  const TrackerCycle& started = trace->cycles[size_t(start)];
  std::printf("  timer of 1703 from %.3f to %.3f us, B's SOB of 1704 at %.3f us, timer of 1704 started at %.3f us "
              "with %u cycles and ran out at %.3f us, arrived %x, A's SOB of 1704 at %.3f us\n",
              trace->case_us(first), trace->case_us(first_end), trace->case_us(b_sob), trace->case_us(start),
              started.timer, trace->case_us(end), trace->cycles[size_t(end)].arrived, trace->case_us(a_late));

  // A's due start of 1703, and B's SOB inside it
  checker.check(first > a_sob && first <= a_sob + 5 && trace->cycles[size_t(first)].timer <= 2,
                "timer of 1703 started %ld cycles after A's SOB with %u cycles", first - a_sob,
                trace->cycles[size_t(first)].timer);
  checker.check(b_sob > first && b_sob < first_end, "B's SOB of 1704 did not come while the timer of 1703 ran");

  // the vote start at the end of 1703
  checker.check(start >= first_end && start <= first_end + 2, "timer of 1704 started %ld cycles after 1703 ran out",
                start - first_end);
  checker.check(!trace->sob_near(start, 6), "a SOB reached the merger within 6 cycles of the start of 1704");
  checker.check(start - b_sob >= long(started.timer) && start - b_sob <= long(started.timer) + 4,
                "timer of 1704 started %ld cycles after B's SOB with %u cycles", start - b_sob, started.timer);
  checker.check(end <= b_sob + kLimit + 4, "timer of 1704 ran out %ld cycles after B's SOB", end - b_sob);
  checker.check(trace->cycles[size_t(end)].arrived == 0x2, "links %x arrived for 1704, expected link 1 alone",
                trace->cycles[size_t(end)].arrived);
  checker.check(a_late > end, "A's SOB of 1704 came before its timer ran out");
  return true;
});

// Commit offsets in words, link 0's clock phase in steps of a fifth of its
// period, and when the merger saw the two commits
tb::Register race_sweep("header_race_sweep", "long", [](const tb::Options& options, tb::Checker& checker) {
  std::printf("  offset (ns)  phase (ns)  seen apart (ns)  merge slot\n");
  for (int64_t offset = -150; offset <= 150; offset += 25)
    for (double phase = 0.0; phase < 12.5; phase += 2.5) {
      tb::Checker quiet;
      RaceOutcome outcome;
      run_race(options, quiet, offset, phase, outcome);
      std::printf("  %11lld  %10.1f  %15.1f  %s%s\n", (long long)offset, phase, outcome.visible_ns,
                  outcome.older_won ? "802 (older)" : "803 (first)", quiet.failed() ? "  model differs" : "");
    }
  checker.pass();
  return true;
});

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::string cases = "tests/cases";
  for (int i = 1; i < argc; i++) {
    if (std::string(argv[i]) == "--cases" && i + 1 < argc) cases = argv[i + 1];
    if (std::string(argv[i]) == "+first_header") first_header_rule = true;
  }
  register_cases(cases);
  return tb::run_tests(argc, argv);
}

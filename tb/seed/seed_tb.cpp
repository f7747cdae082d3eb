// Seed array testbench: candidate records in, sub-events and no-ring results against the model's seed search
#include <algorithm>
#include <cinttypes>
#include <cstdio>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vseed_array.h"
#include "Vseed_array___024root.h"
#include "fit.h"
#include "generator.h"
#include "harness.h"
#include "merge.h"
#include "seed.h"
#include "verilated.h"

namespace {

constexpr int kEngines = 8;
constexpr int kQueues = 8;
constexpr int kUnits = 2;
const int kPlaces = rich::ModelConfig().candidate_places;

struct Traffic {
  double request_gap = 0.3;    // chance that an idle engine waits another cycle
  double valid_gap = 0.05;     // chance of cand_valid low inside a record
  double sub_ready = 1.0;      // chance of sub_ready high in a cycle
  double result_ready = 1.0;
  int engines = kEngines;
  bool retry = true;           // a denied record is offered again after a pause
};

struct Expected {
  std::vector<std::vector<uint64_t>> sub_events;
  bool no_ring = false;
  uint32_t cycles = 0;
  size_t next = 0;    // sub-events already seen
  bool searched = false;
  bool finished = false;
};

uint64_t header_word(const rich::EngineRecord& record) {
  return (uint64_t(2) << 34) | (uint64_t(record.ring_index & 3) << 32) | (uint64_t(record.ring_count & 3) << 30) |
         (uint64_t(record.hits.size() & 0x7F) << 23) | record.event_number;
}

uint64_t hit_word(const rich::Hit& hit, bool last) {
  return (uint64_t(last ? 1 : 0) << 34) | (uint64_t(uint16_t(hit.x)) << 16) | uint16_t(hit.y);
}

std::vector<uint64_t> record_words(const rich::EngineRecord& record) {
  std::vector<uint64_t> words{header_word(record)};
  if (record.has_seed) {
    words.push_back((uint64_t(3) << 34) | (uint64_t(uint16_t(record.seed_x)) << 16) | uint16_t(record.seed_y));
    words.push_back((uint64_t(3) << 34) | record.seed_r);
  }
  for (size_t i = 0; i < record.hits.size(); i++) words.push_back(hit_word(record.hits[i], i + 1 == record.hits.size()));
  return words;
}

// seed_config_t, max_anchors_total in the low bits, bank 0 at the low end of
// the port
template <std::size_t N>
void pack_config(VlWide<N>& wide, const rich::SeedConfig (&banks)[2]) {
  struct Field {
    uint32_t value;
    int width;
  };
  for (std::size_t w = 0; w < N; w++) wide[w] = 0;
  int low = 0;
  for (const rich::SeedConfig& c : banks) {
    Field fields[] = {{c.max_anchors_total, 4}, {c.max_anchors, 2}, {c.keep_hits, 7}, {c.min_hits, 7},
                      {c.absorb_high, 10}, {c.absorb_low, 10}, {c.band_high, 10}, {c.band_low, 10},
                      {c.min_votes, 5}, {c.center_tolerance, 8}, {c.radius2_max, 12}, {c.radius2_min, 12},
                      {c.chord2_max, 16}, {c.chord2_split, 16}, {c.chord2_min, 16}, {c.max_triplets, 5}};
    for (const Field& f : fields) {
      for (int i = 0; i < f.width; i++)
        if ((f.value >> i) & 1) wide[(low + i) / 32] |= 1u << ((low + i) % 32);
      low += f.width;
    }
  }
}

// Bank 1 holds other values of six settings unless a test gives its own, so
// a search of a bank 0 candidate on the wrong bank differs from the model.
rich::SeedConfig other_bank(const rich::SeedConfig& config) {
  rich::SeedConfig other = config;
  other.center_tolerance = uint8_t(config.center_tolerance + 2);
  other.min_votes = uint8_t(config.min_votes + 1);
  other.band_low = uint16_t(config.band_low + 4);
  other.band_high = uint16_t(config.band_high - 4);
  other.keep_hits = uint8_t(config.keep_hits + 1);
  other.max_anchors_total = uint8_t(config.max_anchors_total - 1);
  return other;
}

// The bank travels in bit 22 of the candidate and sub-event headers.
constexpr uint64_t kBankBit = uint64_t(1) << 22;

uint64_t wide_bits(const uint32_t* words, int low, int width) {
  uint64_t value = 0;
  for (int i = 0; i < width; i++) value |= uint64_t((words[(low + i) / 32] >> ((low + i) % 32)) & 1) << i;
  return value;
}

void set_wide_bits(uint32_t* words, int low, int width, uint64_t value) {
  for (int i = 0; i < width; i++) {
    uint32_t& word = words[(low + i) / 32];
    uint32_t mask = 1u << ((low + i) % 32);
    word = ((value >> i) & 1) ? word | mask : word & ~mask;
  }
}

class SeedBench {
 public:
  // plant 1 spoils one expected hit word, plant 2 one expected cycle count,
  // plant 3 counts one place too few, plant 4 sends one word after a record's
  // last word while cand_ready is still high
  SeedBench(const rich::SeedConfig& config, const Traffic& traffic, uint64_t seed, tb::Checker& checker, int plant,
            const rich::SeedConfig* second = nullptr)
      : config_{config, second ? *second : other_bank(config)}, traffic_(traffic), checker_(checker), plant_(plant),
        random_(seed * 7919 + 11), context_(std::make_unique<VerilatedContext>()) {
    context_->randSeed(int(seed & 0x7FFFFFFF));
    dut_ = std::make_unique<Vseed_array>(context_.get());
    pack_config(dut_->cfg, config_);
    dut_->clk = 0;
    dut_->rst = 1;
    dut_->cand_request = 0;
    dut_->cand_hits = 0;
    dut_->cand_valid = 0;
    dut_->sub_ready = 0;
    dut_->result_ready = 0;
    dut_->eval();
    for (int i = 0; i < 4; i++) tick();
    dut_->rst = 0;
    dut_->eval();
    restart_places();
  }

  ~SeedBench() { dut_->final(); }

  void add(int engine, rich::EngineRecord record, int bank = 0) {
    record.event_number = next_event_++;
    bank_of_[record.event_number] = bank;
    engines_[engine].records.push_back(record);
  }

  // Runs until every engine is idle and every answer is out, or the limit passes.
  bool run(uint64_t limit_cycles) {
    uint64_t quiet = 0;
    while (cycle_ < limit_cycles) {
      step();
      bool busy = false;
      for (const Engine& engine : engines_)
        if (!engine.records.empty() || engine.state != Engine::IDLE) busy = true;
      for (const auto& entry : expected_)
        if (!entry.second.finished) busy = true;
      quiet = busy ? 0 : quiet + 1;
      if (quiet > 200) break;
    }
    if (quiet <= 200) {
      checker_.fail("traffic not finished after %" PRIu64 " cycles", cycle_);
      return false;
    }
    return true;
  }

  void finish() {
    for (const auto& entry : expected_)
      checker_.check(entry.second.finished && entry.second.searched, "event %u never completed", entry.first);
    checker_.check(dut_->candidate_count == grants_, "candidate_count %u, expected %u", dut_->candidate_count, grants_);
    checker_.check(dut_->overflow_count == denies_, "overflow_count %u, expected %u", dut_->overflow_count, denies_);
    checker_.check(dut_->no_ring_count == no_rings_, "no_ring_count %u, expected %u", dut_->no_ring_count, no_rings_);
    for (int q = 0; q < kQueues; q++)
      checker_.check(queues_[q].active < 0 && queues_[q].words.empty(), "queue %d ends inside a sub-event", q);
    std::printf("candidates %u, denied %u, sub-events %u, no-ring %u, cycles %" PRIu64 ", search cycles %" PRIu64 "\n",
                grants_, denies_, sub_events_, no_rings_, cycle_, search_cycles_);
  }

  // rst from cycle first for length cycles, counted after the power-up reset
  void reset_at(uint64_t first, uint64_t length) {
    reset_first_ = first;
    reset_end_ = first + length;
  }

  uint32_t grants() const { return grants_; }
  uint32_t denies() const { return denies_; }

 private:
  struct Engine {
    enum State { IDLE, REQUEST, DROP, STREAM } state = IDLE;
    std::deque<rich::EngineRecord> records;
    std::vector<uint64_t> words;
    size_t sent = 0;
    bool granted = false;
    bool valid = false;
    int pause = 0;
  };

  struct Queue {
    int active = -1;   // event whose sub-events are being read
    std::vector<uint64_t> words;
  };

  void tick() {
    dut_->clk = 1;
    dut_->eval();
    dut_->clk = 0;
    dut_->eval();
  }

  double chance() { return std::uniform_real_distribution<double>(0.0, 1.0)(random_); }

  bool in_reset() const { return cycle_ >= reset_first_ && cycle_ < reset_end_; }

  // Whatever was in flight is lost, and the counters start again from 0.
  void lose_traffic() {
    for (Engine& engine : engines_) {
      if (engine.state == Engine::DROP || engine.state == Engine::STREAM) {
        if (engine.granted) engine.records.pop_front();
      }
      engine.state = Engine::IDLE;
      engine.valid = false;
    }
    for (Queue& queue : queues_) {
      queue.active = -1;
      queue.words.clear();
    }
    expected_.clear();
    for (int u = 0; u < kUnits; u++) running_[u] = false;
    grants_ = denies_ = no_rings_ = 0;
    grant_order_.clear();
    last_engine_ = -1;
    port_free_cycle_ = 0;
  }

  // A place is taken by a grant and given back two cycles after the unit
  // hands the record to its writer. Requests of one cycle are granted in
  // engine order while places last.
  void check_places(uint32_t grant, uint32_t deny, uint32_t handovers) {
    int granted = __builtin_popcount(grant), answered = __builtin_popcount(grant | deny);
    checker_.check(granted == std::min(free_before_, answered),
                   "cycle %" PRIu64 ": %d of %d requests granted with %d places free", cycle_, granted, answered,
                   free_before_);
    if (deny != 0 && grant != 0)
      checker_.check(__builtin_ctz(deny) > 31 - __builtin_clz(grant),
                     "cycle %" PRIu64 ": engine %d denied before granted engine %d", cycle_, __builtin_ctz(deny),
                     31 - __builtin_clz(grant));
    free_before_ = free_before_ - granted + handovers_seen_[1];
    handovers_seen_[1] = handovers_seen_[0];
    handovers_seen_[0] = __builtin_popcount(handovers);
    checker_.check(free_before_ >= 0 && free_before_ <= places(), "cycle %" PRIu64 ": %d places free", cycle_,
                   free_before_);
  }

  int places() const { return plant_ == 3 ? kPlaces - 1 : kPlaces; }

  void restart_places() {
    free_before_ = places();
    handovers_seen_[0] = handovers_seen_[1] = 0;
  }

  void drive() {
    uint32_t request = 0, valid = 0;
    uint64_t hits = 0;
    dut_->rst = in_reset();
    if (in_reset()) {
      if (cycle_ == reset_first_) lose_traffic();
      dut_->cand_request = 0;
      dut_->cand_valid = 0;
      dut_->sub_ready = 0xFF;
      dut_->result_ready = 1;
      return;
    }
    // a request in the first cycle after the reset
    if (cycle_ == reset_end_ && reset_end_ > 0) {
      for (Engine& engine : engines_)
        if (engine.state == Engine::IDLE && !engine.records.empty()) {
          engine.pause = 0;
          engine.state = Engine::REQUEST;
          first_request_ = &engine - engines_;
          break;
        }
    }
    for (int e = 0; e < kEngines; e++) {
      Engine& engine = engines_[e];
      if (engine.pause > 0) engine.pause--;
      if (engine.state == Engine::IDLE && engine.pause == 0 && !engine.records.empty() &&
          chance() >= traffic_.request_gap)
        engine.state = Engine::REQUEST;
      if (engine.state == Engine::REQUEST) {
        request |= 1u << e;
        hits |= uint64_t(engine.records.front().hits.size() & 0x7F) << (7 * e);
      }
      if (engine.state == Engine::STREAM) {
        if (!engine.valid) engine.valid = chance() >= traffic_.valid_gap;
        if (engine.valid) {
          valid |= 1u << e;
          set_wide_bits(dut_->cand_data.data(), 36 * e, 36, engine.words[engine.sent]);
        }
      }
    }
    if (plant_ == 4 && !planted_ && last_engine_ >= 0 && cycle_ == last_word_cycle_ + 1 &&
        !(valid >> last_engine_ & 1)) {
      valid |= 1u << last_engine_;
      set_wide_bits(dut_->cand_data.data(), 36 * last_engine_, 36, 0x000100010);
      planted_ = true;
    }
    dut_->cand_request = request;
    dut_->cand_hits = hits;
    dut_->cand_valid = valid;
    uint32_t ready = 0;
    for (int q = 0; q < kQueues; q++)
      if (chance() < traffic_.sub_ready) ready |= 1u << q;
    dut_->sub_ready = ready;
    dut_->result_ready = chance() < traffic_.result_ready;
  }

  void step() {
    drive();
    dut_->eval();

    // answers and handshakes of this cycle
    uint32_t grant = dut_->cand_grant, deny = dut_->cand_deny, ready = dut_->cand_ready, valid = dut_->cand_valid;
    uint32_t sub_taken = dut_->sub_valid & dut_->sub_ready;
    std::vector<uint64_t> sub_words(kQueues);
    for (int q = 0; q < kQueues; q++) sub_words[q] = wide_bits(dut_->sub_data.data(), 36 * q, 36);
    bool result_taken = dut_->result_valid && dut_->result_ready;
    uint32_t result[3] = {dut_->result[0], dut_->result[1], dut_->result[2]};
    auto* root = dut_->rootp;
    uint32_t start = root->seed_array__DOT__core_start, done = root->seed_array__DOT__core_done;
    uint32_t handovers = root->seed_array__DOT__core_taken;

    if (in_reset()) {
      restart_places();
      checker_.check(grant == 0 && deny == 0 && ready == 0 && sub_taken == 0 && !dut_->result_valid && !dut_->sub_valid,
                     "port active during rst at cycle %" PRIu64, cycle_);
      tick();
      cycle_++;
      return;
    }
    if (cycle_ == reset_end_ + 2 && first_request_ >= 0)
      checker_.check(((grant | deny) >> first_request_ & 1) != 0,
                     "request in the first cycle after rst not answered two cycles later");

    check_places(grant, deny, handovers);

    // Records stream in grant order, and only the oldest granted engine sees
    // cand_ready, apart from the cycle after a last word, in which the engine
    // that sent it still sees it.
    bool lingering = last_engine_ >= 0 && cycle_ == last_word_cycle_ + 1;
    if (ready != 0) {
      bool oldest = !grant_order_.empty() && ready == 1u << grant_order_.front();
      bool after_last = lingering && ready == 1u << last_engine_;
      checker_.check(oldest || after_last, "cycle %" PRIu64 ": cand_ready %02x, oldest granted engine %d", cycle_,
                     ready, grant_order_.empty() ? -1 : grant_order_.front());
    }

    // The oldest granted engine gets cand_ready in the cycle after its grant,
    // or two cycles after the last word of the record before it.
    if (!grant_order_.empty()) {
      int e = grant_order_.front();
      uint64_t due = std::max(grant_cycle_[e] + 1, port_free_cycle_);
      if (cycle_ >= due)
        checker_.check(ready >> e & 1, "cycle %" PRIu64 ": cand_ready of engine %d due in cycle %" PRIu64, cycle_, e,
                       due);
    }

    tick();
    cycle_++;

    // search cycles, start to the first cycle of done
    for (int u = 0; u < kUnits; u++) {
      if (start >> u & 1) {
        started_[u] = cycle_ - 1;
        running_[u] = true;
        event_known_[u] = false;
      } else if (running_[u] && !event_known_[u]) {
        unit_event_[u] = uint16_t(root->seed_array__DOT__core_event >> (16 * u));
        event_known_[u] = true;
      }
      if ((done >> u & 1) && running_[u] && event_known_[u]) {
        running_[u] = false;
        uint32_t cycles = uint32_t(cycle_ - 1 - started_[u] + 1);
        search_cycles_ += cycles;
        auto it = expected_.find(unit_event_[u]);
        if (!checker_.check(it != expected_.end(), "unit %d searched unknown event %u", u, unit_event_[u])) continue;
        it->second.searched = true;
        checker_.check(cycles == it->second.cycles, "event %u search took %u cycles, model %u", unit_event_[u], cycles,
                       it->second.cycles);
      }
    }

    for (int e = 0; e < kEngines; e++) {
      Engine& engine = engines_[e];
      bool answered = (grant | deny) >> e & 1;
      if (answered) {
        checker_.check(engine.state == Engine::REQUEST, "engine %d answered without a request", e);
        checker_.check(!((grant & deny) >> e & 1), "engine %d granted and denied at once", e);
      }
      switch (engine.state) {
        case Engine::REQUEST:
          if (answered) {
            engine.granted = grant >> e & 1;
            engine.state = Engine::DROP;
            if (engine.granted) {
              grants_++;
              grant_order_.push_back(e);
              grant_cycle_[e] = cycle_ - 1;
              checker_.check(int(grant_order_.size()) <= kPlaces, "%zu granted records wait to stream",
                             grant_order_.size());
              expect(engine.records.front());
            } else {
              denies_++;
            }
          }
          break;
        case Engine::DROP:
          if (engine.granted) {
            engine.words = record_words(engine.records.front());
            if (bank_of_[engine.records.front().event_number]) engine.words.front() |= kBankBit;
            engine.sent = 0;
            engine.valid = false;
            engine.state = Engine::STREAM;
          } else {
            if (traffic_.retry)
              engine.pause = 20 + int(random_() % 200);
            else
              engine.records.pop_front();
            engine.state = Engine::IDLE;
          }
          break;
        case Engine::STREAM:
          if ((valid & ready) >> e & 1) {
            engine.valid = false;
            if (++engine.sent == engine.words.size()) {
              engine.records.pop_front();
              engine.state = Engine::IDLE;
              if (!grant_order_.empty() && grant_order_.front() == e) grant_order_.pop_front();
              last_engine_ = e;
              last_word_cycle_ = cycle_ - 1;
              port_free_cycle_ = cycle_ + 1;
            }
          }
          break;
        default:
          if ((ready >> e) & 1 && !(lingering && e == last_engine_)) checker_.fail("cand_ready to idle engine %d", e);
          break;
      }
    }

    for (int q = 0; q < kQueues; q++)
      if (sub_taken >> q & 1) take_word(q, sub_words[q]);

    if (result_taken) {
      uint16_t event = uint16_t(wide_bits(result, 61, 16));
      bool zero = wide_bits(result, 0, 61) == 0;
      auto it = expected_.find(event);
      if (checker_.check(it != expected_.end(), "no-ring result for unknown event %u", event)) {
        Expected& x = it->second;
        checker_.check(x.no_ring && !x.finished, "event %u: unexpected no-ring result", event);
        checker_.check(zero, "event %u: no-ring result with fields other than the event number", event);
        x.finished = true;
        no_rings_++;
      }
    }
  }

  void expect(const rich::EngineRecord& record) {
    int bank = bank_of_[record.event_number];
    rich::SeedOutcome outcome = rich::seed_search(record, config_[bank]);
    Expected x;
    x.no_ring = outcome.no_ring;
    x.cycles = outcome.cycles;
    for (const rich::EngineRecord& sub : outcome.sub_events) {
      x.sub_events.push_back(record_words(sub));
      if (bank) x.sub_events.back().front() |= kBankBit;
    }
    if (plant_ == 1 && !planted_ && !x.sub_events.empty() && x.sub_events[0].size() > 3) {
      x.sub_events[0][3] ^= 1;
      planted_ = true;
    }
    if (plant_ == 2 && !planted_) {
      x.cycles += 1;
      planted_ = true;
    }
    checker_.check(expected_.count(record.event_number) == 0, "event number %u reused", record.event_number);
    expected_[record.event_number] = x;
  }

  void take_word(int q, uint64_t word) {
    Queue& queue = queues_[q];
    queue.words.push_back(word);
    int tag = int(word >> 34);
    if (queue.words.size() == 1) {
      if (!checker_.check(tag == 2, "queue %d: sub-event starts with word %09" PRIx64, q, word)) {
        queue.words.clear();
        return;
      }
      uint16_t event = uint16_t(word & 0xFFFF);
      if (queue.active >= 0 && queue.active != event)
        checker_.fail("queue %d: event %u interleaves with event %d", q, event, queue.active);
      queue.active = event;
    }
    // a sub-event without hits ends after its seed words
    bool empty = queue.words.size() == 3 && ((queue.words[0] >> 23) & 0x7F) == 0;
    if (tag != 1 && !empty) return;

    // last hit: compare the whole sub-event
    uint16_t event = uint16_t(queue.active);
    auto it = expected_.find(event);
    std::vector<uint64_t> words;
    words.swap(queue.words);
    if (!checker_.check(it != expected_.end(), "queue %d: sub-event of unknown event %u", q, event)) {
      queue.active = -1;
      return;
    }
    Expected& x = it->second;
    if (!checker_.check(x.next < x.sub_events.size(), "event %u: more sub-events than the model's %zu", event,
                        x.sub_events.size())) {
      queue.active = -1;
      return;
    }
    const std::vector<uint64_t>& want = x.sub_events[x.next];
    bool same = words.size() == want.size();
    for (size_t i = 0; i < std::min(words.size(), want.size()); i++)
      if (words[i] != want[i]) {
        checker_.fail("event %u sub-event %zu word %zu differs: %09" PRIx64 ", model %09" PRIx64, event, x.next, i,
                      words[i], want[i]);
        same = false;
        break;
      }
    if (words.size() != want.size())
      checker_.fail("event %u sub-event %zu has %zu words, model %zu", event, x.next, words.size(), want.size());
    if (same) checker_.pass();
    sub_events_++;
    if (++x.next == x.sub_events.size()) {
      x.finished = true;
      queue.active = -1;
    }
  }

  rich::SeedConfig config_[2];
  std::map<uint16_t, int> bank_of_;
  Traffic traffic_;
  tb::Checker& checker_;
  int plant_ = 0;
  bool planted_ = false;
  std::mt19937_64 random_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vseed_array> dut_;
  Engine engines_[kEngines];
  Queue queues_[kQueues];
  std::map<uint16_t, Expected> expected_;
  uint16_t next_event_ = 1;
  uint64_t cycle_ = 0, search_cycles_ = 0;
  uint64_t started_[kUnits] = {};
  bool running_[kUnits] = {}, event_known_[kUnits] = {};
  uint16_t unit_event_[kUnits] = {};
  uint32_t grants_ = 0, denies_ = 0, sub_events_ = 0, no_rings_ = 0;
  uint64_t reset_first_ = 0, reset_end_ = 0;
  long first_request_ = -1;
  std::deque<int> grant_order_;
  uint64_t grant_cycle_[kEngines] = {};
  int last_engine_ = -1;
  uint64_t last_word_cycle_ = 0, port_free_cycle_ = 0;
  int free_before_ = 0;
  int handovers_seen_[2] = {};
};

// Candidates as on the board: generated events that the whole-event fit marks.
std::vector<rich::EngineRecord> candidates(uint64_t seed, int wanted) {
  rich::GeneratorConfig generator;
  generator.seed = seed;
  generator.events = uint32_t(wanted) * 7;
  generator.dark_rate_per_channel_hz = 0.0;
  rich::Run run = rich::generate_run(generator);
  std::vector<rich::EngineRecord> records(run.events.size());
  for (const rich::GeneratedHit& h : run.hits)
    if (h.event >= 0 && records[size_t(h.event)].hits.size() < size_t(rich::kMaxHits))
      records[size_t(h.event)].hits.push_back(rich::Hit{rich::pixel_x(h.channel), rich::pixel_y(h.channel)});
  std::vector<rich::EngineRecord> out;
  rich::FitConfig fit;
  for (const rich::EngineRecord& record : records) {
    if (int(out.size()) == wanted) break;
    if (record.hits.size() >= 4 && rich::fit_record(record, fit).candidate) out.push_back(record);
  }
  return out;
}

// Rings off the pixel grid, clamped coordinates and full records.
std::vector<rich::EngineRecord> edge_records(uint64_t seed, int wanted) {
  std::mt19937_64 random(seed * 31 + 5);
  auto uniform = [&](double low, double high) { return std::uniform_real_distribution<double>(low, high)(random); };
  std::vector<rich::EngineRecord> out;
  for (int n = 0; n < wanted; n++) {
    rich::EngineRecord record;
    int kind = n % 5;
    int rings = 1 + n % 3;
    int total = kind == 0 ? 64 : kind == 1 ? 1 + int(uniform(0, 6)) : 10 + int(uniform(0, 54));
    double spread = kind == 2 ? 3000.0 : 1500.0;
    std::vector<double> cx(rings), cy(rings), r(rings);
    for (int k = 0; k < rings; k++) {
      cx[k] = uniform(-spread, spread);
      cy[k] = uniform(-spread / 2, spread / 2);
      r[k] = uniform(150, 420);
    }
    for (int i = 0; i < total; i++) {
      rich::Hit hit;
      if (kind == 3 && i % 7 == 0) {
        hit.x = int16_t(uniform(-32768, 32767));
        hit.y = int16_t(uniform(-32768, 32767));
      } else if (i % 9 == 8) {
        hit.x = int16_t(uniform(-2100, 2100));
        hit.y = int16_t(uniform(-1100, 1100));
      } else {
        int k = i % rings;
        double phi = uniform(0, 2 * M_PI), radius = r[k] + uniform(-12, 12);
        hit.x = int16_t(std::lround(cx[k] + radius * std::cos(phi)));
        hit.y = int16_t(std::lround(cy[k] + radius * std::sin(phi)));
      }
      record.hits.push_back(hit);
    }
    out.push_back(record);
  }
  return out;
}

int scaled(const tb::Options& options, int count) { return std::max(1, int(count * options.scale)); }

int planted(const tb::Options& options) {
  const auto& args = options.plusargs;
  if (std::find(args.begin(), args.end(), "+plant") != args.end()) return 1;
  if (std::find(args.begin(), args.end(), "+plant_cycles") != args.end()) return 2;
  if (std::find(args.begin(), args.end(), "+plant_places") != args.end()) return 3;
  if (std::find(args.begin(), args.end(), "+plant_stray") != args.end()) return 4;
  return 0;
}

bool run_records(const tb::Options& options, tb::Checker& checker, const rich::SeedConfig& config,
                 const Traffic& traffic, const std::vector<rich::EngineRecord>& records) {
  SeedBench bench(config, traffic, options.seed, checker, planted(options));
  std::mt19937_64 random(options.seed * 13 + 1);
  for (size_t i = 0; i < records.size(); i++)
    bench.add(int(random() % uint64_t(traffic.engines)), records[i]);
  bool ok = bench.run(400 * records.size() + 20000);
  bench.finish();
  return ok;
}

tb::Register traffic_test("traffic", "short", [](const tb::Options& options, tb::Checker& checker) {
  return run_records(options, checker, rich::SeedConfig(), Traffic(), candidates(options.seed, scaled(options, 1500)));
});

tb::Register slow_test("slow_readers", "short", [](const tb::Options& options, tb::Checker& checker) {
  Traffic traffic;
  traffic.sub_ready = 0.25;
  traffic.result_ready = 0.3;
  traffic.valid_gap = 0.3;
  return run_records(options, checker, rich::SeedConfig(), traffic, candidates(options.seed + 100, scaled(options, 400)));
});

// every engine asks at once and the readers are slow, so places run out
tb::Register overflow_test("overflow", "short", [](const tb::Options& options, tb::Checker& checker) {
  Traffic traffic;
  traffic.request_gap = 0.0;
  traffic.valid_gap = 0.0;
  traffic.sub_ready = 0.1;
  traffic.result_ready = 0.2;
  traffic.retry = false;
  SeedBench bench(rich::SeedConfig(), traffic, options.seed, checker, planted(options));
  std::vector<rich::EngineRecord> records = candidates(options.seed + 200, scaled(options, 600));
  for (size_t i = 0; i < records.size(); i++) bench.add(int(i % kEngines), records[i]);
  bool ok = bench.run(400 * records.size() + 20000);
  bench.finish();
  return checker.check(bench.denies() > 0, "no reservation was denied") && ok;
});

// rst in mid-traffic, twice, then traffic again with a request in the first cycle after it
tb::Register reset_test("reset", "short", [](const tb::Options& options, tb::Checker& checker) {
  Traffic traffic;
  traffic.sub_ready = 0.5;
  std::vector<rich::EngineRecord> records = candidates(options.seed + 400, scaled(options, 400));
  bool ok = true;
  for (uint64_t at : {uint64_t(2500), uint64_t(6101)}) {
    SeedBench bench(rich::SeedConfig(), traffic, options.seed + at, checker, planted(options));
    std::mt19937_64 random(options.seed * 17 + at);
    for (size_t i = 0; i < records.size(); i++) bench.add(int(random() % kEngines), records[i]);
    bench.reset_at(at, 3 + at % 5);
    ok = bench.run(400 * records.size() + 20000) && ok;
    bench.finish();
  }
  return ok;
});

// candidates on both banks at random, each bank with settings of its own
tb::Register banks_test("banks", "short", [](const tb::Options& options, tb::Checker& checker) {
  rich::SeedConfig second;
  second.max_anchors_total = 2;
  second.min_votes = 3;
  second.keep_hits = 4;
  second.band_low = 150;
  second.band_high = 380;
  SeedBench bench(rich::SeedConfig(), Traffic(), options.seed, checker, planted(options), &second);
  std::vector<rich::EngineRecord> records = candidates(options.seed + 500, scaled(options, 600));
  std::mt19937_64 random(options.seed * 19 + 5);
  for (size_t i = 0; i < records.size(); i++) bench.add(int(random() % kEngines), records[i], int(random() % 2));
  bool ok = bench.run(400 * records.size() + 20000);
  bench.finish();
  return ok;
});

tb::Register edge_test("edge_records", "short", [](const tb::Options& options, tb::Checker& checker) {
  return run_records(options, checker, rich::SeedConfig(), Traffic(), edge_records(options.seed, scaled(options, 600)));
});

// settings away from the defaults, each on the same candidates
tb::Register settings_test("settings", "short", [](const tb::Options& options, tb::Checker& checker) {
  std::vector<rich::SeedConfig> sets(14);
  sets[0].chord2_split = 0;              // far list only
  sets[1].chord2_split = 65535;          // near list only
  sets[1].max_triplets = 31;
  sets[2].center_tolerance = 0;
  sets[2].min_votes = 1;
  sets[3].center_tolerance = 255;
  sets[3].keep_hits = 0;
  sets[4].band_low = 100;                // band outside the absorb band
  sets[4].band_high = 460;
  sets[4].absorb_low = 200;
  sets[4].absorb_high = 300;
  sets[5].max_anchors = 1;
  sets[5].min_hits = 0;
  sets[5].max_triplets = 1;
  sets[5].min_votes = 1;
  sets[6].max_anchors = 0;
  sets[7].chord2_min = 0;
  sets[7].radius2_min = 0;
  sets[7].radius2_max = 4095;
  sets[7].chord2_max = 65535;
  sets[7].min_votes = 1;
  sets[8].band_low = 0;                  // band and absorb limits of 0
  sets[8].band_high = 0;
  sets[8].absorb_low = 0;
  sets[8].absorb_high = 0;
  sets[9].keep_hits = 1;                 // the clamped keep_hits, absorb band inside the band
  sets[9].absorb_low = 200;
  sets[9].absorb_high = 300;
  sets[9].min_votes = 0;
  sets[9].min_hits = 0;
  sets[10].max_triplets = 0;             // no pairs, limits in the wrong order
  sets[10].band_low = 400;
  sets[10].band_high = 100;
  sets[10].chord2_min = 2000;
  sets[10].chord2_max = 1000;
  sets[11].max_anchors_total = 0;         // no anchor in the whole search
  sets[12].max_anchors_total = 2;
  sets[12].min_votes = 3;
  sets[13].max_anchors_total = 15;       // only the cap per ring
  std::vector<rich::EngineRecord> records = candidates(options.seed + 300, scaled(options, 150));
  std::vector<rich::EngineRecord> edges = edge_records(options.seed + 300, scaled(options, 60));
  records.insert(records.end(), edges.begin(), edges.end());
  bool ok = true;
  for (size_t s = 0; s < sets.size(); s++) {
    std::printf("settings %zu\n", s);
    ok = run_records(options, checker, sets[s], Traffic(), records) && ok;
  }
  return ok;
});

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  return tb::run_tests(argc, argv);
}

// Fit engine testbench against the bit-exact fit model
#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vfit_engine.h"
#include "verilated.h"
#if VM_TRACE
#include "verilated_vcd_c.h"
#endif
#include "records.h"

using fit_tb::Kind;
using fit_tb::Stimulus;

namespace {

struct Settings {
  uint64_t seed = 1;
  uint32_t events = 3000;
  double in_gap = 0.3;           // chance of no valid in a cycle
  double ready_stall = 0.3;      // chance of result_ready or cand_ready low
  double deny = 0.5;             // chance of denying a candidate request
  int decision_round = 0;        // 0 keeps the model's default
  int bank = 0;                  // settings bank of the records, the other one holds other values
  std::string vcd;
  std::string coverage;
  std::string cases;
  bool plant = false;            // spoil one expected result, which must then fail
  bool plant_turn_order = false; // predict paced phases with strict alternation, which must then fail
};

// ring_result_t, most significant field first
struct Result {
  uint16_t event_number;
  uint8_t ring_index, ring_count;
  int16_t center_x, center_y;
  uint16_t radius;
  uint8_t hits;
  bool seed_overflow, fit_failed, provisional;
};

Result unpack_result(const VlWide<3>& w) {
  auto bits = [&](int low, int width) {
    uint64_t value = 0;
    for (int i = 0; i < width; i++) value |= uint64_t((w[(low + i) / 32] >> ((low + i) % 32)) & 1) << i;
    return value;
  };
  Result r;
  r.fit_failed = bits(0, 1);
  r.seed_overflow = bits(1, 1);
  r.hits = uint8_t(bits(2, 7));
  r.radius = uint16_t(bits(9, 16));
  r.center_y = int16_t(bits(25, 16));
  r.center_x = int16_t(bits(41, 16));
  r.ring_count = uint8_t(bits(57, 2));
  r.ring_index = uint8_t(bits(59, 2));
  r.event_number = uint16_t(bits(61, 16));
  r.provisional = bits(77, 1);
  return r;
}

std::string text(const Result& r) {
  char buffer[160];
  std::snprintf(buffer, sizeof buffer, "ev %u ring %u/%u c (%d,%d) r %u hits %u ovf %d fail %d prov %d", r.event_number,
                r.ring_index, r.ring_count, r.center_x, r.center_y, r.radius, r.hits, r.seed_overflow, r.fit_failed,
                r.provisional);
  return buffer;
}

std::string text(const rich::RingResult& r) {
  Result c{r.event_number, r.ring_index, r.ring_count, r.center_x, r.center_y, r.radius, r.hits, r.seed_overflow,
           r.fit_failed, r.provisional};
  return text(c);
}

bool same(const Result& a, const rich::RingResult& b) {
  return a.event_number == b.event_number && a.ring_index == b.ring_index && a.ring_count == b.ring_count &&
         a.center_x == b.center_x && a.center_y == b.center_y && a.radius == b.radius && a.hits == b.hits &&
         a.seed_overflow == b.seed_overflow && a.fit_failed == b.fit_failed && a.provisional == b.provisional;
}

std::string words_text(const std::vector<uint64_t>& words) {
  std::string out;
  char buffer[16];
  for (auto w : words) {
    std::snprintf(buffer, sizeof buffer, " %09" PRIx64, w);
    out += buffer;
  }
  return out;
}

// Isolated: one record in the engine at a time, no gaps or stalls.
// Paced: records back to back, no gaps or stalls, so the pass unit never
// waits for input and the phase must take the model's cycles summed.
// Random: gaps on the inputs and stalls on the outputs.
enum class Mode { kIsolated, kPaced, kRandom };

// One record on its way through the engine
struct Flight {
  Stimulus stimulus;
  bool sub = false;
  uint64_t header_cycle = 0;
  bool streamed = false;      // a granted candidate's record has left
  bool provisional = false;   // and its provisional result
  bool stream_matched = false, provisional_matched = false;
};

class Bench {
 public:
  Bench(const Settings& settings, const rich::FitConfig& config, int argc, char** argv)
      : settings_(settings), random_(settings.seed) {
    // Every flip-flop and memory word starts random unless the command line
    // says otherwise (+verilator+rand+reset+N, +verilator+seed+N). With the
    // Verilator default of zeros a value read before its first write goes
    // unnoticed, because zero is what most of them should hold.
    context_ = std::make_unique<VerilatedContext>();
    context_->randReset(2);
    context_->randSeed(int(settings.seed));
    context_->commandArgs(argc, argv);
    std::printf("power-up contents: rand reset %d, seed %d\n", context_->randReset(), context_->randSeed());
    dut_ = std::make_unique<Vfit_engine>(context_.get());
    rich::FitConfig other = config;
    other.band = uint16_t(config.band + 7);
    other.first_band = uint16_t(config.first_band + 9);
    other.reach = uint8_t(config.reach + 5);
    other.outlier_limit = uint8_t(config.outlier_limit + 3);
    other.residual_limit = uint16_t(config.residual_limit + 11);
    other.decision_round = uint8_t(config.decision_round == 2 ? 1 : 2);
    uint64_t banks[2] = {pack_config(config), pack_config(other)};
    if (settings.bank) std::swap(banks[0], banks[1]);
    for (int w = 0; w < 4; w++) dut_->cfg[w] = 0;
    for (int b = 0; b < 2; b++)
      for (int i = 0; i < kConfigBits; i++)
        if (banks[b] >> i & 1) dut_->cfg[(b * kConfigBits + i) / 32] |= 1u << ((b * kConfigBits + i) % 32);
    dut_->cfg_select = settings.bank;
    clear_inputs();
#if VM_TRACE
    if (!settings.vcd.empty()) {
      context_->traceEverOn(true);
      trace_ = std::make_unique<VerilatedVcdC>();
      dut_->trace(trace_.get(), 99);
      trace_->open(settings.vcd.c_str());
    }
#endif
  }

  // fit_config_t, band in the top bits, bank 0 in the low bits of the port
  static constexpr int kConfigBits = 62;
  static uint64_t pack_config(const rich::FitConfig& c) {
    return uint64_t(c.band) << 46 | uint64_t(c.first_band) << 30 | uint64_t(c.reach) << 22 |
           uint64_t(c.outlier_limit) << 14 | uint64_t(c.residual_limit & 0xFFF) << 2 | uint64_t(c.decision_round & 3);
  }

  ~Bench() {
    dut_->final();
#if VM_TRACE
    if (trace_) trace_->close();
#endif
  }

  VerilatedContext* context() { return context_.get(); }

  uint64_t passed = 0, failed = 0;

  void fail(const char* format, const std::string& a = "", const std::string& b = "") {
    failed++;
    if (failed <= 30 || std::strstr(format, "planted")) std::printf(format, a.c_str(), b.c_str());
  }

  // Runs a list of records through the engine. Without stalls the answer to a
  // candidate request comes after the model's assumed delay.
  void run(std::vector<Stimulus> main, std::vector<Stimulus> sub, Mode mode, const char* phase) {
    uint64_t start_failed = failed;
    size_t total = main.size() + sub.size();
    late_offers_ = false;
    for (const auto& s : sub) late_offers_ = late_offers_ || s.offer > 0;
    observed_.clear();
    if (mode == Mode::kPaced) predict(main, sub);
    for (auto& s : main) main_queue_.push_back(std::move(s));
    for (auto& s : sub) sub_queue_.push_back(std::move(s));
    mode_ = mode;
    timed_ = mode != Mode::kRandom;
    model_cycles_ = 0;
    first_header_cycle_ = UINT64_MAX;
    phase_start_ = UINT64_MAX;
    last_outcome_cycle_ = 0;
    tail_min_ = UINT64_MAX;
    tail_max_ = 0;
    uint64_t limit = cycle_ + 4000 + 600 * total;
    size_t finished_before = finished_;
    while (finished_ - finished_before < total && cycle_ < limit) step();
    if (finished_ - finished_before < total) {
      failed++;
      std::printf("FAIL %s: %zu of %zu records finished by cycle %" PRIu64 "\n", phase,
                  finished_ - finished_before, total, cycle_);
      for (auto& [key, flight] : flights_)
        std::printf("  still open: %s %s\n", flight.stimulus.label, words_text(flight.stimulus.words).substr(0, 60).c_str());
      // start the next phase from a clean engine
      drop_traffic();
      reset_start();
      std::printf("%-34s engine reset after the hang\n", phase);
      return;
    }
    for (int i = 0; i < 50; i++) step();
    check_quiet(phase);
    std::printf("%-34s %5zu records, %" PRIu64 " failed, cycle %" PRIu64 "\n", phase, total, failed - start_failed,
                cycle_);
    if (mode == Mode::kIsolated && tail_min_ != UINT64_MAX)
      std::printf("%-34s result %" PRIu64 " to %" PRIu64 " cycles after the model's last turn\n", "", tail_min_,
                  tail_max_);
    if (mode == Mode::kPaced) {
      bool exact = predicted_.empty() && mistimed_ == 0 && unpredicted_requests_ == 0;
      std::printf("%s%-34s %zu records not seen, %d at another cycle than the turn order gives, %d requests unforeseen\n",
                  exact ? "" : "FAIL ", exact ? "" : "paced turn order:", predicted_.size(), mistimed_,
                  unpredicted_requests_);
      if (exact) passed++;
      else failed++;
      predicted_.clear();
      requests_.clear();
      // the pass unit may finish its last turn and then needs one more solve
      // Sub-events offered late make the pass unit wait by rule, so only the
      // turn order above bounds such a phase.
      uint64_t elapsed = last_outcome_cycle_ - first_header_cycle_;
      bool ok = (elapsed >= model_cycles_ && elapsed <= model_cycles_ + kPacedSlack) || late_offers_;
      std::printf("%s%-34s %" PRIu64 " cycles, model %" PRIu64 " summed over the records\n", ok ? "" : "FAIL ",
                  ok ? "" : "paced cycle count:", elapsed, model_cycles_);
      if (ok) passed++;
      else failed++;
    }
  }

  // A paced phase may exceed the summed turns only by its drain. Once the
  // other context has run dry, each of the last record's three rounds can
  // wait a minimum turn for its own solve, and the result then takes about
  // 30 cycles to leave. A steady overhead of even one cycle per record shows.
  static constexpr uint64_t kPacedSlack = 3 * rich::kFitTurnMin + 32;

  // The turn order of the engine gives the cycle of every result and of
  // every candidate request, counted from the first header. A paced phase
  // starts from reset, so that both contexts are free and the alternation
  // starts where the model starts it. Each candidate's answer is drawn here
  // and given to the request that the turn order says is its own.
  void predict(const std::vector<Stimulus>& main, const std::vector<Stimulus>& sub) {
    reset_start();
    std::vector<rich::EngineJob> main_jobs, sub_jobs;
    std::vector<bool> deny_main;
    for (const auto& s : main) {
      bool deny = s.expected.candidate && (s.answer < 0 ? chance(settings_.deny) : s.answer == 1);
      deny_main.push_back(deny);
      const auto* turns = deny ? &s.expected.deny_turns : &s.expected.turns;
      int mark = s.expected.candidate ? int(s.expected.turns.size()) - 1 : -1;
      main_jobs.push_back(rich::EngineJob{turns, uint32_t(s.words.size()), s.record.ring_count != 0, 0, mark});
    }
    for (const auto& s : sub)
      sub_jobs.push_back(
          rich::EngineJob{&s.expected.turns, uint32_t(s.words.size()), s.record.ring_count != 0, s.offer, -1});
    auto timing = rich::schedule_engine(main_jobs, sub_jobs,
                                        settings_.plant_turn_order ? rich::TurnRule::kAlternate : rich::TurnRule::kRingFirst);
    uint64_t first = UINT64_MAX;
    for (const auto& t : timing) first = std::min(first, t.start);
    for (size_t i = 0; i < timing.size(); ++i) {
      bool from_sub = i >= main.size();
      const Stimulus& s = from_sub ? sub[i - main.size()] : main[i];
      predicted_[key(s.record, from_sub)] = timing[i].result - first;
      if (!from_sub && s.expected.candidate) requests_[timing[i].marked - first] = deny_main[i];
    }
    mistimed_ = unpredicted_requests_ = 0;
  }

  // Holds reset for a few cycles in the middle of whatever is in flight and
  // offers a record in the first cycle after reset ends.
  void reset_now(int cycles, Stimulus first_after, const char* phase) {
    dut_->rst = 1;
    for (int i = 0; i < cycles; i++) {
      clock_low();
      if (dut_->in_ready || dut_->sub_ready) {
        failed++;
        std::printf("FAIL %s: input ready while in reset\n", phase);
      }
      if (dut_->result_valid || dut_->cand_valid || dut_->cand_request) {
        failed++;
        std::printf("FAIL %s: output valid while in reset\n", phase);
      }
      clock_high();
    }
    drop_traffic();
    dut_->rst = 0;

    // first cycle after reset: the record is on its port already
    if (first_after.kind == Kind::kSub) {
      sub_queue_.push_back(std::move(first_after));
      load_next_sub();
      dut_->sub_valid = 1;
      dut_->sub_data = sub_words_.front();
    } else {
      main_queue_.push_back(std::move(first_after));
      load_next_main();
      dut_->in_valid = 1;
      dut_->in_data = main_words_.front();
    }
    size_t finished_before = finished_;
    uint64_t limit = cycle_ + 5000;
    while (finished_ == finished_before && cycle_ < limit) step();
    if (finished_ == finished_before) {
      failed++;
      std::printf("FAIL %s: record offered in the first cycle after reset never finished\n", phase);
    }
    for (int i = 0; i < 20; i++) step();
    check_quiet(phase);
    std::printf("%-34s reset for %d cycles, %" PRIu64 " failed so far\n", phase, cycles, failed);
  }

  // Starts traffic and leaves it in flight after the given cycles.
  void run_partial(std::vector<Stimulus> main, std::vector<Stimulus> sub, int cycles) {
    for (auto& s : main) main_queue_.push_back(std::move(s));
    for (auto& s : sub) sub_queue_.push_back(std::move(s));
    timed_ = false;
    mode_ = Mode::kRandom;
    for (int i = 0; i < cycles; i++) step();
  }

  uint64_t cycle() const { return cycle_; }

  // Header and result cycle of a record of the last paced phase, counted
  // from its first header, or false when it was not seen
  bool observed(const rich::EngineRecord& record, bool sub, uint64_t& header, uint64_t& result) const {
    auto it = observed_.find(key(record, sub));
    if (it == observed_.end()) return false;
    header = it->second.first;
    result = it->second.second;
    return true;
  }

  void idle(int cycles) {
    for (int i = 0; i < cycles; i++) step();
  }

  void drop_traffic() {
    flights_.clear();
    main_queue_.clear();
    sub_queue_.clear();
    main_words_.clear();
    sub_words_.clear();
    cand_words_.clear();
    pending_answer_ = -1;
    grants_open_ = denies_open_ = 0;
    clear_inputs();
  }

  void reset_start() {
    dut_->rst = 1;
    for (int i = 0; i < 8; i++) {
      clock_low();
      clock_high();
    }
    dut_->rst = 0;
  }

 private:
  void clear_inputs() {
    dut_->in_valid = 0;
    dut_->in_data = 0;
    dut_->sub_valid = 0;
    dut_->sub_data = 0;
    dut_->result_ready = 0;
    dut_->cand_grant = 0;
    dut_->cand_deny = 0;
    dut_->cand_ready = 0;
  }

  void clock_low() {
    dut_->clk = 0;
    dut_->eval();
    dump();
    context_->timeInc(1);
  }

  void clock_high() {
    dut_->clk = 1;
    dut_->eval();
    dump();
    context_->timeInc(1);
    cycle_++;
  }

  void dump() {
#if VM_TRACE
    if (trace_) trace_->dump(context_->time());
#endif
  }

  bool chance(double p) { return std::uniform_real_distribution<double>(0.0, 1.0)(random_) < p; }

  void load_next_main() {
    if (!main_words_.empty() || main_queue_.empty()) return;
    main_words_.assign(main_queue_.front().words.begin(), main_queue_.front().words.end());
    main_current_ = std::move(main_queue_.front());
    main_queue_.pop_front();
  }

  void load_next_sub() {
    if (!sub_words_.empty() || sub_queue_.empty()) return;
    sub_words_.assign(sub_queue_.front().words.begin(), sub_queue_.front().words.end());
    if (settings_.bank && sub_words_.front() >> 34 == 2) sub_words_.front() |= kBankBit;
    sub_current_ = std::move(sub_queue_.front());
    sub_queue_.pop_front();
  }

  static uint32_t key(const rich::EngineRecord& r, bool sub) {
    return uint32_t(r.event_number) | uint32_t(r.ring_index) << 16 | uint32_t(sub) << 18;
  }

  // One clock cycle. Handshakes are taken from the settled values just
  // before the rising edge, and new inputs are applied after it.
  void step() {
    clock_low();

    bool in_fire = dut_->in_valid && dut_->in_ready;
    bool sub_fire = dut_->sub_valid && dut_->sub_ready;
    bool result_fire = dut_->result_valid && dut_->result_ready;
    bool cand_fire = dut_->cand_valid && dut_->cand_ready;
    bool request = dut_->cand_request;
    unsigned request_hits = dut_->cand_hits;
    Result result = unpack_result(dut_->result);
    uint64_t cand_word = dut_->cand_data;

    if (in_fire) accept_word(main_words_, main_current_, false);
    if (sub_fire) accept_word(sub_words_, sub_current_, true);
    if (result_fire) take_result(result);
    if (cand_fire) take_candidate_word(cand_word);
    watch_request(request, request_hits);

    clock_high();
    drive();
  }

  void accept_word(std::deque<uint64_t>& words, Stimulus& current, bool sub) {
    if (words.size() == current.words.size()) {
      phase_start_ = std::min(phase_start_, cycle_);
      Flight flight;
      flight.stimulus = current;
      flight.sub = sub;
      flight.header_cycle = cycle_;
      uint32_t k = key(current.record, sub);
      if (flights_.count(k)) {
        failed++;
        std::printf("FAIL: testbench reused record key %08x\n", k);
      }
      flights_[k] = flight;
    }
    words.pop_front();
  }

  void take_result(const Result& result) {
    if (result.provisional) {
      take_provisional(result);
      return;
    }
    // Match by event number and ring index, sub-events first. A whole event
    // and its own sub-events can be in flight together, so a record whose
    // expected result is the one seen is taken before one that only has the
    // same key.
    Flight* flight = nullptr;
    uint32_t found = 0;
    for (bool exact : {true, false}) {
      for (bool sub : {true, false}) {
        rich::EngineRecord probe;
        probe.event_number = result.event_number;
        probe.ring_index = result.ring_index;
        auto it = flights_.find(key(probe, sub));
        if (it == flights_.end() || (exact && !same(result, it->second.stimulus.expected.result))) continue;
        flight = &it->second;
        found = it->first;
        break;
      }
      if (flight) break;
    }
    if (!flight) {
      for (auto& [k, f] : flights_)
        if ((k & 0xFFFF) == result.event_number) {
          flight = &f;
          found = k;
          break;
        }
    }
    if (!flight) {
      fail("FAIL: result for no record in flight: %s%s\n", text(result));
      return;
    }
    const Stimulus& s = flight->stimulus;
    // a flagged result answers a deny, whatever the model thinks of the record
    if (result.seed_overflow) {
      if (denies_open_ == 0) fail("FAIL: seed overflow flagged without a deny: %s%s\n", text(result));
      else denies_open_--;
    }
    if (!same(result, s.expected.result)) {
      char head[96];
      std::snprintf(head, sizeof head, "FAIL: %s record result mismatch\n  rtl   %%s\n  model %%s\n", s.label);
      fail(head, text(result), text(s.expected.result));
      std::printf("  words%s\n", words_text(s.words).c_str());
      outcome(*flight, s.expected.candidate ? s.expected.deny_cycles : s.expected.cycles,
              s.expected.candidate ? s.expected.deny_turns : s.expected.turns, false);
    } else {
      passed++;
      outcome(*flight, s.expected.candidate ? s.expected.deny_cycles : s.expected.cycles,
              s.expected.candidate ? s.expected.deny_turns : s.expected.turns, true);
    }
    flights_.erase(found);
    finished_++;
  }

  // A granted candidate gives its provisional result after its record has
  // left, and the record is done when both are seen.
  void take_provisional(const Result& result) {
    auto it = flights_.find(uint32_t(result.event_number));
    if (it == flights_.end() || !it->second.stimulus.expected.candidate || it->second.provisional) {
      fail("FAIL: provisional result for no granted candidate in flight: %s%s\n", text(result));
      return;
    }
    Flight& flight = it->second;
    flight.provisional = true;
    bool matched = same(result, flight.stimulus.expected.provisional);
    if (!matched) {
      fail("FAIL: provisional result mismatch\n  rtl   %s\n  model %s\n", text(result),
           text(flight.stimulus.expected.provisional));
      std::printf("  words%s\n", words_text(flight.stimulus.words).c_str());
    } else {
      passed++;
    }
    flight.provisional_matched = matched;
    if (flight.streamed) finish_candidate(it);
  }

  void finish_candidate(std::map<uint32_t, Flight>::iterator it) {
    outcome(it->second, it->second.stimulus.expected.cycles, it->second.stimulus.expected.turns,
            it->second.stream_matched && it->second.provisional_matched);
    flights_.erase(it);
    finished_++;
  }

  // The bank travels in bit 22 of the headers of sub-events and candidates.
  static constexpr uint64_t kBankBit = uint64_t(1) << 22;
  std::vector<uint64_t> with_bank(std::vector<uint64_t> words) const {
    if (settings_.bank && !words.empty()) words.front() |= kBankBit;
    return words;
  }

  void take_candidate_word(uint64_t word) {
    cand_words_.push_back(word);
    if (((word >> 34) & 3) != 1) return;
    uint16_t event_number = uint16_t(cand_words_.front() & 0xFFFF);
    bool matched = false;
    auto it = flights_.find(uint32_t(event_number));
    if (grants_open_ == 0) {
      failed++;
      std::printf("FAIL: candidate record without a granted request:%s\n", words_text(cand_words_).c_str());
    } else if (it == flights_.end()) {
      failed++;
      std::printf("FAIL: candidate record for no whole event in flight:%s\n", words_text(cand_words_).c_str());
    } else {
      grants_open_--;
      const Stimulus& s = it->second.stimulus;
      if (!s.expected.candidate) {
        failed++;
        std::printf("FAIL: %s record sent as a candidate, the model fits it\n  words%s\n", s.label,
                    words_text(s.words).c_str());
      } else if (cand_words_ != with_bank(s.words)) {
        failed++;
        std::printf("FAIL: candidate record differs from its input\n  rtl  %s\n  sent %s\n",
                    words_text(cand_words_).c_str(), words_text(s.words).c_str());
      } else {
        passed++;
        matched = true;
      }
    }
    if (it != flights_.end()) {
      it->second.streamed = true;
      it->second.stream_matched = matched;
      if (it->second.provisional) finish_candidate(it);
    }
    cand_words_.clear();
  }

  // Cycle bookkeeping at the end of a record. In isolation a record takes
  // exactly the cycles that the turn order gives for it alone.
  void outcome(const Flight& flight, uint32_t cycles, const std::vector<rich::FitTurn>& turns, bool matched) {
    model_cycles_ += cycles;
    first_header_cycle_ = std::min(first_header_cycle_, flight.header_cycle);
    last_outcome_cycle_ = cycle_;
    auto expected = predicted_.find(key(flight.stimulus.record, flight.sub));
    if (expected != predicted_.end()) {
      uint64_t seen = cycle_ - phase_start_;
      observed_[key(flight.stimulus.record, flight.sub)] = {flight.header_cycle - phase_start_, seen};
      if (seen != expected->second && mistimed_++ < 10)
        std::printf("  %s record %u ring %u done at %" PRIu64 ", turn order gives %" PRIu64 "\n", flight.stimulus.label,
                    flight.stimulus.record.event_number, flight.stimulus.record.ring_index, seen, expected->second);
      predicted_.erase(expected);
    }
    if (mode_ != Mode::kIsolated || !matched) return;
    uint64_t latency = cycle_ - flight.header_cycle;
    {
      std::vector<rich::EngineJob> alone = {rich::EngineJob{&turns, uint32_t(flight.stimulus.words.size()),
                                                            flight.stimulus.record.ring_count != 0, 0, -1}};
      auto timing = flight.sub ? rich::schedule_engine({}, alone, rich::TurnRule::kRingFirst)
                               : rich::schedule_engine(alone, {}, rich::TurnRule::kRingFirst);
      uint64_t expected_latency = timing[0].result - timing[0].start;
      if (latency != expected_latency) {
        failed++;
        if (isolated_mistimed_++ < 10)
          std::printf("FAIL: %s record %u alone took %" PRIu64 " cycles, the turn order gives %" PRIu64 "\n",
                      flight.stimulus.label, flight.stimulus.record.event_number, latency, expected_latency);
      }
    }
    if (latency < cycles) {
      failed++;
      std::printf("FAIL: %s record done after %" PRIu64 " cycles, the model's turns take %u\n  words%s\n",
                  flight.stimulus.label, latency, cycles, words_text(flight.stimulus.words).c_str());
      return;
    }
    tail_min_ = std::min(tail_min_, latency - cycles);
    tail_max_ = std::max(tail_max_, latency - cycles);
  }

  // The request stays up until answered. The answer is one cycle of grant or
  // deny, in the third cycle of the request when timed, else after 1 to 6
  // cycles. Which record asked is only known from what follows, the
  // candidate record after a grant or the flagged result after a deny.
  void watch_request(bool request, unsigned hits) {
    if (dut_->cand_grant || dut_->cand_deny) {
      pending_answer_ = -1;
      return;
    }
    if (!request) {
      if (pending_answer_ >= 0) {
        failed++;
        std::printf("FAIL: candidate request dropped before its answer\n");
      }
      pending_answer_ = -1;
      return;
    }
    if (pending_answer_ < 0) {
      bool plausible = false;
      for (auto& [k, f] : flights_)
        if (!f.sub && f.stimulus.expected.candidate && f.stimulus.record.hits.size() == hits) plausible = true;
      if (!plausible) {
        failed++;
        std::printf("FAIL: candidate request for %u hits, no model candidate of that size in flight\n", hits);
      }
      // counted so that the answer is seen in cycle kFitAnswerCycles of the request
      pending_answer_ = timed_ ? rich::kFitAnswerCycles - 2 : int(random_() % 6);
      deny_next_ = chance(settings_.deny);
      if (mode_ == Mode::kPaced) {
        auto it = phase_start_ == UINT64_MAX ? requests_.end() : requests_.find(cycle_ - phase_start_);
        if (it == requests_.end()) {
          if (unpredicted_requests_++ < 10)
            std::printf("  candidate request at %" PRIu64 " that the turn order does not give\n",
                        cycle_ - std::min(cycle_, phase_start_));
        } else {
          deny_next_ = it->second;
        }
      }
    }
  }

  void drive() {
    // candidate answer
    dut_->cand_grant = 0;
    dut_->cand_deny = 0;
    if (pending_answer_ == 0) {
      if (deny_next_) {
        dut_->cand_deny = 1;
        denies_open_++;
      } else {
        dut_->cand_grant = 1;
        grants_open_++;
      }
      pending_answer_ = -2;
    } else if (pending_answer_ > 0) {
      pending_answer_--;
    }

    // input ports
    load_next_main();
    load_next_sub();
    bool busy = mode_ == Mode::kIsolated && !flights_.empty();
    bool main_gap = !timed_ && chance(settings_.in_gap);
    bool sub_gap = !timed_ && chance(settings_.in_gap);
    if (mode_ == Mode::kIsolated) {
      // one record at a time, words back to back once started
      bool main_started = !main_words_.empty() && main_words_.size() != main_current_.words.size();
      bool sub_started = !sub_words_.empty() && sub_words_.size() != sub_current_.words.size();
      bool may_start = !busy;
      dut_->in_valid = !main_words_.empty() && (main_started || (may_start && sub_words_.empty()));
      dut_->sub_valid = !sub_words_.empty() && (sub_started || may_start);
      if (sub_started) dut_->in_valid = main_started;
      if (main_started) dut_->sub_valid = sub_started;
    } else {
      dut_->in_valid = !main_words_.empty() && !main_gap;
      dut_->sub_valid = !sub_words_.empty() && !sub_gap;
      // cycle m of the turn order is cycle phase_start_ - 1 + m here
      bool sub_started = !sub_words_.empty() && sub_words_.size() != sub_current_.words.size();
      if (mode_ == Mode::kPaced && !sub_started && sub_current_.offer > 0 &&
          (phase_start_ == UINT64_MAX || cycle_ + 1 < phase_start_ + sub_current_.offer))
        dut_->sub_valid = 0;
    }
    dut_->in_data = main_words_.empty() ? 0 : main_words_.front();
    dut_->sub_data = sub_words_.empty() ? 0 : sub_words_.front();

    // output stalls
    dut_->result_ready = timed_ || !chance(settings_.ready_stall);
    dut_->cand_ready = timed_ || !chance(settings_.ready_stall);
  }

  void check_quiet(const char* phase) {
    if (!flights_.empty()) {
      failed++;
      std::printf("FAIL %s: %zu records without an outcome\n", phase, flights_.size());
      flights_.clear();
    }
    if (!cand_words_.empty()) {
      failed++;
      std::printf("FAIL %s: candidate record left open\n", phase);
      cand_words_.clear();
    }
    if (grants_open_ || denies_open_) {
      failed++;
      std::printf("FAIL %s: %d grants and %d denies not followed by a record or result\n", phase, grants_open_,
                  denies_open_);
      grants_open_ = denies_open_ = 0;
    }
  }

  Settings settings_;
  std::mt19937_64 random_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vfit_engine> dut_;
#if VM_TRACE
  std::unique_ptr<VerilatedVcdC> trace_;
#endif
  uint64_t cycle_ = 0;
  bool timed_ = false;
  Mode mode_ = Mode::kRandom;
  uint64_t model_cycles_ = 0, first_header_cycle_ = UINT64_MAX, last_outcome_cycle_ = 0;
  uint64_t phase_start_ = UINT64_MAX;   // first header of the phase
  uint64_t tail_min_ = UINT64_MAX, tail_max_ = 0;
  std::deque<Stimulus> main_queue_, sub_queue_;
  std::deque<uint64_t> main_words_, sub_words_;
  Stimulus main_current_, sub_current_;
  std::map<uint32_t, Flight> flights_;
  std::map<uint32_t, uint64_t> predicted_;   // result cycle of each record in a paced phase
  std::map<uint64_t, bool> requests_;        // candidate request cycles and their answers
  std::map<uint32_t, std::pair<uint64_t, uint64_t>> observed_;
  int mistimed_ = 0, unpredicted_requests_ = 0, isolated_mistimed_ = 0;
  bool late_offers_ = false;
  size_t finished_ = 0;
  int grants_open_ = 0, denies_open_ = 0;
  int pending_answer_ = -1;
  bool deny_next_ = false;
  std::vector<uint64_t> cand_words_;
};

}  // namespace

int main(int argc, char** argv) {
  Settings settings;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg == "--seed" && i + 1 < argc) settings.seed = std::strtoull(argv[++i], nullptr, 0);
    else if (arg == "--events" && i + 1 < argc) settings.events = uint32_t(std::strtoul(argv[++i], nullptr, 0));
    else if (arg == "--coverage" && i + 1 < argc) settings.coverage = argv[++i];
    else if (arg == "--vcd" && i + 1 < argc) settings.vcd = argv[++i];
    else if (arg == "--cases" && i + 1 < argc) settings.cases = argv[++i];
    else if (arg == "--plant") settings.plant = true;
    else if (arg == "--plant-turn-order") settings.plant_turn_order = true;
    else if (arg == "--decision-round" && i + 1 < argc) settings.decision_round = std::atoi(argv[++i]);
    else if (arg == "--bank" && i + 1 < argc) settings.bank = std::atoi(argv[++i]) != 0;
    else if (arg[0] == '+') continue;
    else {
      std::printf("usage: %s [--seed N] [--events N] [--decision-round N] [--bank N] [--cases FILE] [--plant] [--plant-turn-order] "
                  "[--vcd FILE] [--coverage FILE]\n", argv[0]);
      return 2;
    }
  }

  rich::FitConfig config;
  if (settings.decision_round) config.decision_round = uint8_t(settings.decision_round);
  Bench bench(settings, config, argc, argv);
  bench.reset_start();

  fit_tb::RecordSource source(settings.seed, settings.events);
  std::mt19937_64 random(settings.seed * 7919 + 1);
  uint16_t number = 0;

  auto whole_events = [&](size_t from, size_t count, std::vector<Stimulus>& main, std::vector<Stimulus>& sub) {
    for (size_t i = from; i < from + count && i < source.events(); i++) {
      uint16_t event_number = number++;
      main.push_back(fit_tb::make_stimulus(Kind::kWhole, "whole", source.whole(i, event_number), config));
      if (source.rings(i) > 1)
        for (auto& record : source.sub_events(i, event_number))
          sub.push_back(fit_tb::make_stimulus(Kind::kSub, "sub", record, config));
    }
  };

  // kept regression records first
  if (!settings.cases.empty()) {
    auto cases = fit_tb::read_cases(settings.cases.c_str());
    if (cases.empty()) {
      std::printf("FAIL: no records read from %s\n", settings.cases.c_str());
      return 1;
    }
    std::vector<Stimulus> kept_main, kept_sub;
    for (auto& words : cases) {
      rich::EngineRecord record = fit_tb::decode(words);
      Stimulus stimulus = fit_tb::make_stimulus(record.ring_count ? Kind::kSub : Kind::kWhole, "kept", record, config);
      stimulus.words = words;
      (record.ring_count ? kept_sub : kept_main).push_back(stimulus);
    }
    bench.run(kept_main, kept_sub, Mode::kIsolated, "kept records");
  }

  size_t events = source.events();
  size_t isolated = std::min<size_t>(events / 6, 200);
  size_t paced = std::min<size_t>(events / 4, 400);
  std::vector<Stimulus> main, sub;

  // one record at a time
  whole_events(0, isolated, main, sub);
  if (settings.plant) {
    main.front().label = "planted";
    main.front().expected.result.radius ^= 1;
  }
  bench.run(main, {}, Mode::kIsolated, "isolated whole events");
  bench.run({}, sub, Mode::kIsolated, "isolated sub-events");
  main.clear(), sub.clear();

  // back to back, both queues
  whole_events(isolated, paced, main, sub);
  bench.run(main, sub, Mode::kPaced, "paced whole events and sub-events");
  main.clear(), sub.clear();

  // The same events again, each candidate's sub-events offered while whole
  // events hold both contexts, so that the turn order of ring fits first is
  // taken in every case: the elder finishing alone, the ring context alone
  // while more rings wait, and the other context in its solve waits.
  whole_events(isolated, paced, main, sub);
  {
    uint64_t offer = 150;
    for (size_t i = 0; i < sub.size(); i++) {
      if (i > 0 && sub[i].record.event_number != sub[i - 1].record.event_number) offer += 430;
      sub[i].offer = offer;
    }
  }
  bench.run(main, sub, Mode::kPaced, "paced, sub-events behind whole events");
  main.clear(), sub.clear();

  // Rings of two candidates queued behind an older candidate. The engine
  // holds candidate C and a 64-hit one-ring event W when ring S1 of one
  // candidate reaches the sub-event queue, and ring S2 of another candidate
  // queues behind it before C ends. C runs alone, then S1 keeps the pass
  // unit to its end, so W gets no turn until S2 is loaded. S1 is not a ring
  // of C, because those only follow C's candidate turn. The records are the
  // longest of their kind in a fixed draw of noisy pixel rings, so the case
  // does not change with the seed.
  {
    std::mt19937_64 shapes(12);
    auto pixel = [](double x, double y) {
      return rich::Hit{int16_t(rich::kPitch * std::lround((x + 2016) / rich::kPitch) - 2016),
                       int16_t(rich::kPitch * std::lround((y + 992) / rich::kPitch) - 992)};
    };
    auto noisy_ring = [&](std::vector<rich::Hit>& hits, double cx, double cy, double r, int count) {
      std::uniform_real_distribution<double> angle(0.0, 2.0 * M_PI), spread(-30.0, 30.0);
      for (int i = 0; i < count; i++) {
        double phi = angle(shapes);
        hits.push_back(pixel(cx + (r + spread(shapes)) * std::cos(phi), cy + (r + spread(shapes)) * std::sin(phi)));
      }
    };
    auto longest = [&](auto shape, bool candidate) {
      rich::EngineRecord best;
      uint32_t most = 0;
      for (int draw = 0; draw < 200; draw++) {
        rich::EngineRecord record = shape();
        auto outcome = rich::fit_record(record, config);
        uint32_t cycles = outcome.cycles + outcome.deny_cycles;
        if (outcome.candidate == candidate && cycles > most) most = cycles, best = record;
      }
      return best;
    };

    // a noise hit first, so that whole events also take the anchor pass
    rich::EngineRecord elder = longest([&] {
      rich::EngineRecord record;
      record.hits.push_back(pixel(1500, 800));
      noisy_ring(record.hits, -400, 0, 280, 51);
      noisy_ring(record.hits, 400, 100, 250, 12);
      return record;
    }, true);
    rich::EngineRecord held = longest([&] {
      rich::EngineRecord record;
      record.hits.push_back(pixel(1500, 800));
      noisy_ring(record.hits, 100, -50, 300, 63);
      return record;
    }, false);
    rich::EngineRecord first_ring = longest([&] {
      rich::EngineRecord record;
      record.ring_count = 3;
      record.has_seed = true;
      record.seed_x = 20, record.seed_y = -30, record.seed_r = 310;
      noisy_ring(record.hits, 0, 0, 300, 52);
      return record;
    }, false);
    rich::EngineRecord second_ring = longest([&] {
      rich::EngineRecord record;
      record.ring_index = 1;
      record.ring_count = 2;
      record.has_seed = true;
      record.seed_x = -610, record.seed_y = 170, record.seed_r = 250;
      noisy_ring(record.hits, -600, 180, 260, 52);
      return record;
    }, false);

    for (int answer : {0, 1}) {
      elder.event_number = number++;
      held.event_number = number++;
      first_ring.event_number = number++;
      second_ring.event_number = number++;
      std::vector<Stimulus> wholes = {fit_tb::make_stimulus(Kind::kWhole, "older candidate", elder, config),
                                      fit_tb::make_stimulus(Kind::kWhole, "held one-ring event", held, config)};
      std::vector<Stimulus> rings = {fit_tb::make_stimulus(Kind::kSub, "first queued ring", first_ring, config),
                                     fit_tb::make_stimulus(Kind::kSub, "second queued ring", second_ring, config)};
      wholes[0].answer = answer;

      // S1 offered where it holds W back longest, between W's header and
      // the end of C, with S2 written right behind it
      const auto& elder_turns = answer ? wholes[0].expected.deny_turns : wholes[0].expected.turns;
      std::vector<rich::EngineJob> jobs = {
          rich::EngineJob{&elder_turns, uint32_t(wholes[0].words.size()), false, 0, -1},
          rich::EngineJob{&wholes[1].expected.turns, uint32_t(wholes[1].words.size()), false, 0, -1}};
      auto alone = rich::schedule_engine(jobs, {}, rich::TurnRule::kRingFirst);
      uint64_t offer = 0, latest = 0;
      for (uint64_t at = alone[1].start + 1; at < alone[0].end; at++) {
        std::vector<rich::EngineJob> queued;
        for (const auto& ring : rings)
          queued.push_back(rich::EngineJob{&ring.expected.turns, uint32_t(ring.words.size()), true, at, -1});
        auto timing = rich::schedule_engine(jobs, queued, rich::TurnRule::kRingFirst);
        bool arranged = timing[2].start > timing[1].start && at < timing[0].end;
        if (arranged && timing[1].result > latest) latest = timing[1].result, offer = at;
      }
      const char* phase = answer ? "queued rings, elder denied" : "queued rings, elder granted";
      if (offer == 0) {
        std::printf("FAIL %s: no offset puts both rings behind the older candidate\n", phase);
        bench.failed++;
        continue;
      }
      for (auto& ring : rings) ring.offer = offer;
      bench.run(wholes, rings, Mode::kPaced, phase);

      // Cycle m of the turn order is cycle m - 1 from the first header.
      uint64_t header[3], result[3];
      bool seen = bench.observed(rings[0].record, true, header[0], result[0]) &&
                  bench.observed(rings[1].record, true, header[1], result[1]) &&
                  bench.observed(wholes[1].record, false, header[2], result[2]);
      if (!seen) {
        std::printf("FAIL %s: a queued ring or the held event has no timed result\n", phase);
        bench.failed++;
        continue;
      }
      uint64_t queued = offer - 1;
      auto ring_alone = [&](const Stimulus& s) {
        std::vector<rich::EngineJob> one = {rich::EngineJob{&s.expected.turns, uint32_t(s.words.size()), true, 0, -1}};
        auto timing = rich::schedule_engine({}, one, rich::TurnRule::kRingFirst);
        return timing[0].result - timing[0].start;
      };
      std::printf("%-34s S1 queued at %" PRIu64 ", loaded %" PRIu64 " and done %" PRIu64 " cycles later (alone %" PRIu64
                  ")\n", "", queued, header[0] - queued, result[0] - queued, ring_alone(rings[0]));
      std::printf("%-34s S2 queued at %" PRIu64 ", loaded %" PRIu64 " and done %" PRIu64 " cycles later (alone %" PRIu64
                  ")\n", "", queued, header[1] - queued, result[1] - queued, ring_alone(rings[1]));
      std::printf("%-34s W loaded at %" PRIu64 ", done %" PRIu64 " cycles later (without the rings %" PRIu64 ")\n", "",
                  header[2], result[2] - header[2], alone[1].result - alone[1].start);
    }
  }

  // malformed records alone and then among ordinary traffic
  std::vector<Stimulus> odd;
  for (int round = 0; round < 4; round++)
    for (auto& record : fit_tb::malformed_records(random, number += 8))
      odd.push_back(fit_tb::make_stimulus(Kind::kMalformed, "malformed", record, config));
  bench.run(odd, {}, Mode::kIsolated, "isolated malformed records");

  // A short record whose load ends within the pipeline depth of the token of
  // the record before it, which is still deciding in the other context
  auto ring = [&](int count) {
    std::vector<rich::Hit> hits;
    int cx = int(random() % 1000) - 500, cy = int(random() % 600) - 300, r = 200 + int(random() % 150);
    for (int i = 0; i < count; i++) {
      double phi = 2.0 * M_PI * (i + 0.5) / count;
      hits.push_back(rich::Hit{int16_t(std::lround(cx + r * std::cos(phi))), int16_t(std::lround(cy + r * std::sin(phi)))});
    }
    return hits;
  };
  std::vector<Stimulus> pairs;
  for (int round = 0; round < 8; round++) {
    for (int count = 0; count <= 5; count++) {
      rich::EngineRecord seeded, good, shorter, seeded_short;
      seeded.event_number = number++;
      seeded.has_seed = true;
      seeded.seed_x = 10, seeded.seed_y = -20, seeded.seed_r = 300;
      seeded.hits = ring(20);
      shorter.event_number = number++;
      shorter.hits = ring(count);
      good.event_number = number++;
      good.hits = ring(20);
      seeded_short.event_number = number++;
      seeded_short.has_seed = true;
      seeded_short.seed_r = 300;
      seeded_short.hits = ring(1 + count % 2);
      pairs.push_back(fit_tb::make_stimulus(Kind::kMalformed, "malformed, short behind", seeded, config));
      pairs.push_back(fit_tb::make_stimulus(count ? Kind::kWhole : Kind::kMalformed, "short behind malformed", shorter, config));
      pairs.push_back(fit_tb::make_stimulus(Kind::kWhole, "whole, malformed behind", good, config));
      pairs.push_back(fit_tb::make_stimulus(Kind::kMalformed, "short malformed behind", seeded_short, config));
    }
  }
  bench.run(pairs, {}, Mode::kPaced, "short records behind long ones");

  whole_events(isolated + paced, events - isolated - paced - 40, main, sub);
  for (auto& record : odd) {
    rich::EngineRecord copy = record.record;
    copy.event_number = number++;
    main.insert(main.begin() + long(random() % main.size()),
                fit_tb::make_stimulus(Kind::kMalformed, "malformed", copy, config));
  }
  for (int round = 0; round < 8; round++)
    for (auto& stimulus : fit_tb::odd_word_stimuli(random, number += 4, config))
      main.insert(main.begin() + long(random() % (main.size() - 1)), stimulus);
  bench.run(main, sub, Mode::kRandom, "gaps and stalls");
  main.clear(), sub.clear();

  // resets in the middle of records
  for (int k = 0; k < 6; k++) {
    whole_events(events - 40 + size_t(k) * 5, 5, main, sub);
    auto first = fit_tb::make_stimulus(Kind::kWhole, "after reset", source.whole(size_t(k), number++), config);
    if (k % 2) {
      // a sub-event of a multi-ring event on the other port
      for (size_t i = 0; i < source.events(); i++) {
        if (source.rings(i) < 2) continue;
        auto subs = source.sub_events(i, number++);
        if (subs.empty()) continue;
        first = fit_tb::make_stimulus(Kind::kSub, "after reset", subs.front(), config);
        break;
      }
    }
    bench.run_partial(main, sub, int(20 + random() % 300));
    main.clear(), sub.clear();
    bench.reset_now(1 + int(random() % 4), first, "reset in mid-record");
  }

  bench.idle(10);
#if VM_COVERAGE
  if (!settings.coverage.empty()) bench.context()->coveragep()->write(settings.coverage.c_str());
#endif
  std::printf("%" PRIu64 " passed, %" PRIu64 " failed\n", bench.passed, bench.failed);
  return bench.failed == 0 && bench.passed > 0 ? 0 : 1;
}

// latency_buffer testbench: hit bursts, accepts at 100 kHz, domain resets, ZBT model
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vlatency_buffer.h"
#include "verilated.h"
#if VM_TRACE
#include "verilated_vcd_c.h"
#endif
#if VM_COVERAGE
#include "verilated_cov.h"
#endif
#include "zbt_sram.h"

namespace {

constexpr uint64_t kSlotTicks = 64000;
constexpr int kHitsMax = 255;

struct Clock {
  uint64_t half_ps;
  uint64_t next_ps;
  bool level = false;
};

struct Hit {
  uint64_t slot = 0;   // unwrapped
  uint32_t time = 0;
  uint32_t link = 0, channel = 0, flags = 0, damage = 0;
  uint64_t taken_ps = 0;
  uint64_t when() const { return slot * kSlotTicks + time; }
};

struct Accept {
  uint64_t slot = 0;
  uint32_t time = 0;
  uint32_t type = 0;
  bool corrupt = false;
  bool ancient = false;
  bool future = false;
  uint32_t before = 0, after = 0;
  uint64_t sent_ps = 0;
  uint64_t done_ps = 0;
  uint64_t when() const { return slot * kSlotTicks + time; }
};

struct Reset {
  int domain;   // 0 group, 1 exp, 2 sys
  uint64_t assert_ps, release_ps;
};

struct Record {
  std::vector<uint8_t> bytes;
  uint64_t done_ps = 0;
};

uint8_t crc8(const std::vector<int>& bits) {
  uint8_t crc = 0;
  for (int b : bits) {
    bool feedback = ((crc >> 7) & 1) ^ b;
    crc = uint8_t(crc << 1);
    if (feedback) crc ^= 0x07;
  }
  return crc;
}

class Bench {
 public:
  explicit Bench(uint64_t seed, const tb::ZbtTiming& timing) : sram_(timing), random_(seed) {
    context_ = std::make_unique<VerilatedContext>();
    context_->randSeed(int(seed & 0x7FFFFFFF));
    dut_ = std::make_unique<Vlatency_buffer>(context_.get());
    group_ = {5000, 0};
    exp_ = {12500, 1700};
    sys_ = {4000, 900};
    dut_->group_rst = 1;
    dut_->exp_rst = 1;
    dut_->sys_rst = 1;
    dut_->sram_rst = 1;
    dut_->cfg = (uint32_t(window_before_) << 16) | window_after_;
    dut_->readout_ready = 1;
    dut_->eval();
  }

  ~Bench() { dut_->final(); }

  // scenario knobs
  double hit_duty = 0.4;
  int slot_stride = 1;
  double ancient_fraction = 0.05;
  double corrupt_fraction = 0.03;
  double accept_rate_hz = 100e3;
  double readout_stall = 0.0;
  uint64_t first_slot = 0xFFFFC0;
  std::map<uint64_t, std::vector<uint32_t>> fixed_hit_times;

  uint64_t now() const { return now_; }
  Vlatency_buffer& dut() { return *dut_; }
  tb::ZbtSram& sram() { return sram_; }

  void run_until(uint64_t end_ps) {
    while (now_ < end_ps) {
      uint64_t next = std::min({group_.next_ps, exp_.next_ps, sys_.next_ps});
      now_ = next;
      context_->time(now_);
      bool group_rise = false, exp_rise = false, sys_rise = false;
      if (group_.next_ps == now_) group_rise = toggle(group_);
      if (exp_.next_ps == now_) exp_rise = toggle(exp_);
      if (sys_.next_ps == now_) {
        sys_rise = toggle(sys_);
        if (!sys_rise) sram_.rising_edge(now_, pins());
        else dut_->sram_dq_in = sram_.dq(now_);
      }

      // handshakes seen just before the edge
      bool hit_taken = group_rise && dut_->hit_valid && dut_->hit_ready && !dut_->slot_mark;
      bool mark_taken = group_rise && dut_->slot_mark && dut_->hit_ready;
      bool byte_taken = sys_rise && dut_->readout_valid && dut_->readout_ready;
      if (group_rise) check_quiet_ports();
      uint8_t byte = dut_->readout_data;
      bool first = dut_->readout_first, last = dut_->readout_last;

      dut_->group_clk = group_.level;
      dut_->exp_clk = exp_.level;
      dut_->sys_clk = sys_.level;
      dut_->eval();

      if (group_rise) {
        if (hit_taken) take_hit();
        if (mark_taken) pending_mark_ = false;
        apply_resets(0);
        drive_hits();
      }
      if (exp_rise) {
        apply_resets(1);
        drive_accept();
      }
      if (sys_rise) {
        if (sys_reset_active_) check(!dut_->readout_valid, "readout valid in sys reset");
        if (byte_taken) take_byte(byte, first, last);
        apply_resets(2);
        dut_->readout_ready = readout_stall == 0.0 || uniform() >= readout_stall;
      }
      dut_->eval();
      sram_.fpga_enable(now_, ~dut_->sram_dq_t & tb::ZbtSram::kMask36);
#if VM_TRACE
      if (trace_ && now_ >= trace_from_ && now_ <= trace_to_) trace_->dump(now_);
#endif
    }
  }

#if VM_TRACE
  void trace(uint64_t from_ps, uint64_t to_ps) {
    context_->traceEverOn(true);
    trace_ = std::make_unique<VerilatedVcdC>();
    dut_->trace(trace_.get(), 99);
    trace_->open("buffer_tb.vcd");
    trace_from_ = from_ps;
    trace_to_ = to_ps;
  }
  std::unique_ptr<VerilatedVcdC> trace_;
  uint64_t trace_from_ = 0, trace_to_ = 0;
#endif

  void schedule_reset(int domain, uint64_t at_ps, uint64_t length_ps) {
    resets_.push_back({domain, at_ps, at_ps + length_ps});
  }

  void release_all_at(uint64_t group_ps, uint64_t exp_ps, uint64_t sys_ps) {
    resets_.push_back({0, 0, group_ps});
    resets_.push_back({1, 0, exp_ps});
    resets_.push_back({2, 0, sys_ps});
  }

  void start_accepts() { accepts_on_ = true; }
  void send_future_accept() {
    future_next_ = true;
    accepts_on_ = true;
    next_accept_ps_ = 0;
  }
  // Runs until every accept sent has had its record, so that a new window
  // setting cannot meet an accept still queued.
  void drain(uint64_t limit_ps) {
    stop_accepts();
    while (now_ < limit_ps && !frame_bits_.empty()) run_until(now_ + 1'000'000);
    while (now_ < limit_ps) {
      size_t open = 0;
      for (const auto& a : sent_)
        if (!a.corrupt) open++;
      if (records_.size() >= open) break;
      run_until(now_ + 1'000'000);
    }
  }

  void set_window(uint16_t before, uint16_t after) {
    window_before_ = before;
    window_after_ = after;
    dut_->cfg = (uint32_t(before) << 16) | after;
  }
  void send_accept(uint64_t slot, uint32_t time) {
    fixed_next_ = true;
    fixed_slot_ = slot;
    fixed_time_ = time;
    accepts_on_ = true;
    next_accept_ps_ = 0;
  }

  // the record of a recent accept: a normal one with every hit of its window
  void expect_normal_record(uint64_t slot, uint32_t time) {
    const Record* found = nullptr;
    for (const auto& r : records_)
      if (r.bytes.size() >= 8 && ((uint32_t(r.bytes[0]) << 16) | (uint32_t(r.bytes[1]) << 8) | r.bytes[2]) ==
                                     (slot & 0xFFFFFF) &&
          ((uint32_t(r.bytes[3]) << 8) | r.bytes[4]) == time)
        found = &r;
    char name[64];
    std::snprintf(name, sizeof name, "accept for slot 0x%06llx time %u", (unsigned long long)(slot & 0xFFFFFF), time);
    if (!found) {
      check(false, std::string("no record for the ") + name);
      return;
    }
    uint64_t when = slot * kSlotTicks + time;
    size_t want = 0;
    for (const auto& h : hits_)
      if (h.when() + window_before_ >= when && h.when() <= when + window_after_) want++;
    uint32_t status = found->bytes[6], count = found->bytes[7];
    std::printf("%s: status 0x%02x, %u hits, %zu in the window\n", name, status, count, want);
    check(want > 0, std::string("no hit in the window of the ") + name);
    check(status == 0, std::string("status of the ") + name + " is " + std::to_string(status) + ", expected 0");
    check(count == want, std::string("record of the ") + name + " has " + std::to_string(count) + " hits, expected " +
                             std::to_string(want));
    check(counter_bits(45, 16) == 0, "too-old counter reads " + std::to_string(counter_bits(45, 16)) + ", expected 0");
  }

  void expect(bool condition, const std::string& what) { check(condition, what); }

  void stop_accepts() { accepts_on_ = false; }
  void stop_hits() { hits_on_ = false; }
  void restart_slots(uint64_t slot) {
    first_slot = slot;
    slot_started_ = false;
  }
  void start_hits() { hits_on_ = true; }

  // Every accept sent must have its record, unless a reset may have lost it.
  int finish() {
    if (verbose)
      for (size_t k = 0; k < sent_.size(); k++)
        std::printf("accept %zu sent %.3f done %.3f slot %llu time %u type %u%s%s\n", k, sent_[k].sent_ps * 1e-6,
                    sent_[k].done_ps * 1e-6, (unsigned long long)sent_[k].slot, sent_[k].time, sent_[k].type,
                    sent_[k].corrupt ? " corrupt" : "", sent_[k].ancient ? " ancient" : "");
    for (const auto& record : records_) check_record(record);
    size_t unmatched = 0;
    for (size_t k = next_match_; k < sent_.size(); k++)
      if (!sent_[k].corrupt && !may_lose(sent_[k])) unmatched++;
    check(unmatched == 0, "accepts without a record: " + std::to_string(unmatched));
    check(sram_.stray_drives == 0, "FPGA drove DQ outside a write data cycle " + std::to_string(sram_.stray_drives) +
                                       " times, the first at " + std::to_string(sram_.first_stray_ps / 1000) + " ns");
    // a write whose data phase falls into a sys_clk reset is left undriven
    for (uint64_t t : sram_.undriven_write_times)
      check(near_reset(t, 2, 0, 100'000), "write data not driven at " + std::to_string(t / 1000) + " ns");
    check(sram_.protocol_errors == 0, "SRAM protocol error");
    check(sram_.write_read_turns == 0 || allow_write_read,
          "reads directly after writes: " + std::to_string(sram_.write_read_turns));
    for (const auto& c : sram_.contentions)
      std::printf("DQ driven from both sides for %llu ps at a %s turn, SRAM %.3f to %.3f us, FPGA %.3f to %.3f us\n",
                  (unsigned long long)c.overlap_ps, c.read_to_write ? "read-to-write" : "write-to-read",
                  c.sram_on_ps * 1e-6, c.sram_off_ps * 1e-6, c.fpga_on_ps * 1e-6, c.fpga_off_ps * 1e-6);
    check(sram_.read_write_contention == 0,
          "DQ driven from both sides at read-to-write turns: " + std::to_string(sram_.read_write_contention));
    check(sram_.contention == sram_.read_write_contention || allow_write_read,
          "DQ driven from both sides at write-to-read turns: " +
              std::to_string(sram_.contention - sram_.read_write_contention));
    check(sram_.unwritten_reads == 0, "read of an unwritten SRAM word");

    uint64_t crc_since = 0;
    for (const auto& a : sent_)
      if (a.corrupt && a.sent_ps > last_release(1)) crc_since++;
    uint32_t crc_count = counter_bits(77, 16);
    check(crc_count == crc_since, "CRC error count " + std::to_string(crc_count) + ", expected " +
                                      std::to_string(crc_since));

    std::printf("hits taken %zu, accepts sent %zu, records %zu (ok %llu, too old %llu, timeout %llu, truncated %llu, checked hits %llu)\n",
                hits_.size(), sent_.size(), records_.size(), (unsigned long long)ok_records_,
                (unsigned long long)old_records_, (unsigned long long)timeout_records_,
                (unsigned long long)truncated_records_,
                (unsigned long long)checked_hits_);
    std::printf("counters: accepts %u, CRC errors %u, lost %u, too old %u, timeouts %u, truncated %u\n",
                counter_bits(93, 32), counter_bits(77, 16), counter_bits(61, 16), counter_bits(45, 16),
                counter_bits(29, 16), counter_bits(13, 16));
    std::printf("SRAM reads %llu, writes %llu; write FIFO peak %u; hit stall cycles %llu; late write drives %llu\n",
                (unsigned long long)sram_.reads, (unsigned long long)sram_.writes.size(), counter_bits(0, 13),
                (unsigned long long)stall_cycles_, (unsigned long long)sram_.late_write_drives);
    if (test_name.empty())
      std::printf("%s: %llu checks, %llu failures\n", failures_ ? "FAIL" : "PASS", (unsigned long long)checks_,
                  (unsigned long long)failures_);
    else
      std::printf("%s %s: %llu checks passed, %llu failed\n", failures_ ? "FAIL" : "PASS", test_name.c_str(),
                  (unsigned long long)(checks_ - failures_), (unsigned long long)failures_);
    return failures_ ? 1 : 0;
  }

  uint32_t counter_bits(int lsb, int width) const {
    uint32_t v = 0;
    for (int i = 0; i < width; i++) {
      int bit = lsb + i;
      if ((dut_->counters[bit / 32] >> (bit % 32)) & 1) v |= 1u << i;
    }
    return v;
  }

  bool verbose = false;
  bool allow_write_read = false;
  std::string test_name;

  // SRAM contents against every hit taken so far, before any mid-run reset
  void compare_sram() {
    uint32_t addr = 0;
    size_t mismatches = 0;
    uint64_t last_slot = ~uint64_t(0);
    for (const auto& h : hits_) {
      if (h.taken_ps + 5'000'000 > now_) break;
      if (h.slot != last_slot) {
        while (addr < tb::ZbtSram::kWords && (sram_.peek(addr) >> 34) == 2) addr++;
        last_slot = h.slot;
      }
      uint64_t word = sram_.peek(addr++);
      uint64_t want = (uint64_t(h.link) << 32) | (uint64_t(h.flags) << 28) | (uint64_t(h.channel) << 16) | h.time;
      if (word != want && mismatches++ < 5)
        std::printf("SRAM word %u is %09llx, expected %09llx\n", addr - 1, (unsigned long long)word,
                    (unsigned long long)want);
    }
    check(mismatches == 0, "SRAM contents differ from the hits taken: " + std::to_string(mismatches));
  }
  bool count_stalls = false;

 private:
  bool toggle(Clock& c) {
    c.level = !c.level;
    c.next_ps += c.half_ps;
    return c.level;
  }

  double uniform() { return std::uniform_real_distribution<double>(0.0, 1.0)(random_); }

  void check(bool condition, const std::string& what) {
    checks_++;
    if (condition) return;
    failures_++;
    if (failures_ <= 30) std::printf("FAIL at %.3f us: %s\n", now_ * 1e-6, what.c_str());
  }

  tb::ZbtPins pins() const {
    tb::ZbtPins p;
    p.ce_n = dut_->sram_ce_n;
    p.we_n = dut_->sram_we_n;
    p.adv_ld = dut_->sram_adv_ld;
    p.cke_n = dut_->sram_cke_n;
    p.oe_n = dut_->sram_oe_n;
    p.bw_n = dut_->sram_bw_n;
    p.address = dut_->sram_addr;
    p.dq_out = dut_->sram_dq_out;
    p.dq_enable = ~dut_->sram_dq_t & tb::ZbtSram::kMask36;
    return p;
  }

  // no transfer may be taken while the logic behind the port is in reset
  void check_quiet_ports() {
    bool group_side_reset = dut_->group_rst || dut_->sys_rst;
    if (group_side_reset) check(!dut_->hit_ready, "hit_ready while the write path is in reset");
    if (count_stalls && dut_->hit_valid && !dut_->hit_ready) stall_cycles_++;
  }

  void apply_resets(int domain) {
    bool active = false;
    for (const auto& r : resets_)
      if (r.domain == domain && now_ >= r.assert_ps && now_ < r.release_ps) active = true;
    // Resets change right after an edge of their own clock. The first cycle
    // after a release carries a transfer attempt: a hit for the write path,
    // the start bit of a frame for the accept decoder.
    if (domain == 0) {
      if (dut_->group_rst && !active) force_hit_ = true;
      dut_->group_rst = active;
    }
    if (domain == 1) {
      if (!dut_->exp_rst && active && !frame_bits_.empty()) frame_bits_.clear();
      if (dut_->exp_rst && !active && accepts_on_) next_accept_ps_ = now_;
      dut_->exp_rst = active;
    }
    if (domain == 2) {
      if (sys_reset_active_ && !active) force_hit_ = true;
      dut_->sys_rst = active;
      dut_->sram_rst = active;
      if (sys_reset_active_ && !active) partial_.bytes.clear(), in_record_ = false;
      sys_reset_active_ = active;
    }
  }

  uint64_t last_release(int domain) const {
    uint64_t last = 0;
    for (const auto& r : resets_)
      if (r.domain == domain && r.release_ps <= now_) last = std::max(last, r.release_ps);
    return last;
  }

  bool near_reset(uint64_t t, int domain, uint64_t before_ps, uint64_t after_ps) const {
    for (const auto& r : resets_)
      if (r.domain == domain && t + before_ps >= r.assert_ps && t <= r.release_ps + after_ps) return true;
    return false;
  }

  // hits

  void new_slot() {
    if (!slot_started_) {
      slot_ = first_slot;
      slot_started_ = true;
    } else {
      slot_ += slot_stride;
    }
    slot_hits_.clear();
    int count = int(std::poisson_distribution<int>(hit_duty >= 1.0 ? 1016 : 120)(random_));
    if (uniform() < 0.03) count = 0;
    std::vector<uint32_t> times;
    for (int i = 0; i < count; i++) times.push_back(std::uniform_int_distribution<uint32_t>(0, 63999)(random_));
    auto fixed = fixed_hit_times.find(slot_);
    if (fixed != fixed_hit_times.end()) times.insert(times.end(), fixed->second.begin(), fixed->second.end());
    std::sort(times.begin(), times.end());
    uint32_t damage = uniform() < 0.1 ? std::uniform_int_distribution<uint32_t>(1, 15)(random_) : 0;
    for (uint32_t t : times) {
      Hit h;
      h.slot = slot_;
      h.time = t;
      h.link = std::uniform_int_distribution<uint32_t>(0, 3)(random_);
      h.channel = std::uniform_int_distribution<uint32_t>(0, 511)(random_);
      h.flags = std::uniform_int_distribution<uint32_t>(0, 7)(random_);
      h.damage = damage;
      slot_hits_.push_back(h);
    }
    next_in_slot_ = 0;
    pending_mark_ = uniform() < 0.8;
    mark_damage_ = damage;
  }

  void drive_hits() {
    dut_->hit_valid = 0;
    dut_->slot_mark = 0;
    if (!hits_on_) return;
    if (!slot_started_ || (!pending_mark_ && next_in_slot_ >= slot_hits_.size())) new_slot();
    if (pending_mark_) {
      dut_->slot_mark = 1;
      set_hit_bus(slot_, 0, 0, 0, 0, mark_damage_);
      return;
    }
    if (next_in_slot_ >= slot_hits_.size()) return;
    if (hit_duty < 1.0 && !force_hit_ && uniform() >= hit_duty) return;
    force_hit_ = false;
    const Hit& h = slot_hits_[next_in_slot_];
    dut_->hit_valid = 1;
    set_hit_bus(h.slot, h.time, h.link, h.channel, h.flags, h.damage);
  }

  void set_hit_bus(uint64_t slot, uint32_t time, uint32_t link, uint32_t channel, uint32_t flags, uint32_t damage) {
    // {link 2, channel 9, flags 3, slot 24, time 16, damage 4}
    uint64_t v = 0;
    v = (v << 2) | link;
    v = (v << 9) | channel;
    v = (v << 3) | flags;
    v = (v << 24) | (slot & 0xFFFFFF);
    v = (v << 16) | time;
    v = (v << 4) | damage;
    dut_->hit = v;
  }

  void take_hit() {
    Hit h = slot_hits_[next_in_slot_++];
    h.taken_ps = now_;
    hits_.push_back(h);
  }

  // accepts

  void drive_accept() {
    if (frame_bits_.empty()) {
      dut_->accept_in = 0;
      if (!accepts_on_ || now_ < next_accept_ps_ || dut_->exp_rst) return;
      start_frame();
    }
    dut_->accept_in = frame_bits_.front();
    frame_bits_.pop_front();
    if (frame_bits_.empty()) sent_.back().done_ps = now_;
  }

  void start_frame() {
    Accept a;
    a.type = uint32_t(sent_.size() & 31);
    a.sent_ps = now_;
    bool have_recent = false;
    // a hit taken 3 to 60 us ago, or the newest one, so that some accepts wait
    if (!hits_.empty()) {
      size_t lo = hits_.size(), hi = hits_.size();
      while (lo > 0 && hits_[lo - 1].taken_ps + 60'000'000 > now_) lo--;
      while (hi > lo && hits_[hi - 1].taken_ps + 3'000'000 > now_) hi--;
      if (uniform() < 0.05) hi = hits_.size();
      if (hi > lo) {
        const Hit& h = hits_[std::uniform_int_distribution<size_t>(lo, hi - 1)(random_)];
        int64_t when = int64_t(h.when()) + std::uniform_int_distribution<int>(-80, 80)(random_);
        a.slot = uint64_t(when) / kSlotTicks;
        a.time = uint32_t(uint64_t(when) % kSlotTicks);
        have_recent = true;
      }
    }
    if (!have_recent || uniform() < ancient_fraction) {
      uint64_t base = hits_.empty() ? 0xFFFFC0 : hits_.back().slot;
      a.slot = base - 300 - std::uniform_int_distribution<uint32_t>(0, 5000)(random_);
      a.time = std::uniform_int_distribution<uint32_t>(0, 63999)(random_);
      a.ancient = true;
    }
    a.corrupt = uniform() < corrupt_fraction;
    if (fixed_next_) {
      a.slot = fixed_slot_;
      a.time = fixed_time_;
      a.ancient = false;
      a.corrupt = false;
      fixed_next_ = false;
      accepts_on_ = false;
    }
    if (future_next_) {
      // beyond every hit, with the hits stopped, so the readout must time out
      a.slot = slot_ + 2;
      a.time = 1000;
      a.ancient = false;
      a.corrupt = false;
      a.future = true;
      future_next_ = false;
      accepts_on_ = false;
    }
    a.before = window_before_;
    a.after = window_after_;

    std::vector<int> bits;
    for (int i = 23; i >= 0; i--) bits.push_back(int((a.slot >> i) & 1));
    for (int i = 15; i >= 0; i--) bits.push_back(int((a.time >> i) & 1));
    for (int i = 4; i >= 0; i--) bits.push_back(int((a.type >> i) & 1));
    uint8_t crc = crc8(bits);
    for (int i = 7; i >= 0; i--) bits.push_back((crc >> i) & 1);
    if (a.corrupt) bits[std::uniform_int_distribution<size_t>(0, bits.size() - 1)(random_)] ^= 1;
    frame_bits_.push_back(1);
    for (int b : bits) frame_bits_.push_back(b);
    sent_.push_back(a);

    double gap_s = std::exponential_distribution<double>(accept_rate_hz)(random_);
    next_accept_ps_ = now_ + std::max<uint64_t>(uint64_t(gap_s * 1e12), 1'400'000);
  }

  bool may_lose(const Accept& a) const {
    return near_reset(a.sent_ps, 1, 40'000'000, 2'000'000) || near_reset(a.sent_ps, 2, 40'000'000, 2'000'000) ||
           (a.done_ps == 0);
  }

  // readout bytes

  void take_byte(uint8_t byte, bool first, bool last) {
    if (first) {
      check(!in_record_, "first byte inside a record");
      partial_.bytes.clear();
      in_record_ = true;
    }
    check(in_record_, "byte outside a record");
    partial_.bytes.push_back(byte);
    if (last) {
      partial_.done_ps = now_;
      records_.push_back(partial_);
      partial_.bytes.clear();
      in_record_ = false;
    }
  }

  void check_record(const Record& record) {
    const auto& b = record.bytes;
    if (b.size() < 8) {
      check(false, "record shorter than its header");
      return;
    }
    uint32_t slot = (uint32_t(b[0]) << 16) | (uint32_t(b[1]) << 8) | b[2];
    uint32_t time = (uint32_t(b[3]) << 8) | b[4];
    uint32_t type = b[5] & 31;
    uint32_t status = b[6];
    uint32_t count = b[7];
    check(b.size() == 8 + 7 * size_t(count), "record length does not match its hit count");

    // match with the accepts in order, skipping only those a reset may have lost
    size_t k = next_match_;
    while (k < sent_.size()) {
      const Accept& a = sent_[k];
      if (!a.corrupt && (a.slot & 0xFFFFFF) == slot && a.time == time && a.type == type) break;
      if (!a.corrupt && !may_lose(a))
        check(false, "record missing for accept " + std::to_string(k) + " sent at " + std::to_string(a.sent_ps / 1000) +
                         " ns, slot " + std::to_string(a.slot) + " time " + std::to_string(a.time));
      k++;
    }
    if (k == sent_.size()) {
      check(false, "record for no accept");
      return;
    }
    next_match_ = k + 1;
    const Accept& a = sent_[k];

    // window and expected hits
    uint64_t start = a.when() - std::min<uint64_t>(a.before, a.when());
    uint64_t end = a.when() + a.after;
    std::vector<const Hit*> expected;
    bool uncertain = false;
    bool before_sys_reset = false;
    for (const auto& h : hits_) {
      if (h.when() < start || h.when() > end) continue;
      expected.push_back(&h);
      if (near_reset(h.taken_ps, 0, 40'000'000, 1'000'000) || near_reset(h.taken_ps, 2, 40'000'000, 1'000'000))
        uncertain = true;
      for (const auto& r : resets_)
        if (r.domain == 2 && r.assert_ps > 0 && h.taken_ps < r.release_ps + 1'000'000 && a.done_ps > r.assert_ps)
          before_sys_reset = true;
    }

    if (status & 1) {
      old_records_++;
      check(a.ancient || before_sys_reset, "too-old record for a recent accept " + std::to_string(k));
      check(count == 0, "too-old record with hits");
      return;
    }
    check(!a.ancient, "ancient accept " + std::to_string(k) + " not reported too old");
    check(bool(status & 2) == a.future, "timeout status of accept " + std::to_string(k));
    if (status & 2) {
      timeout_records_++;
      return;
    }
    ok_records_++;

    // With narrow windows a record must follow its accept quickly, also while
    // the writer holds the SRAM in a full-rate episode.
    if (a.before <= 100 && a.after <= 100 && !may_lose(a))
      check(record.done_ps < a.done_ps + 30'000'000,
            "record " + std::to_string(k) + " took " + std::to_string((record.done_ps - a.done_ps) / 1000) + " ns");

    std::vector<Hit> got;
    for (uint32_t i = 0; i < count; i++) {
      const uint8_t* p = &b[8 + 7 * i];
      Hit h;
      h.link = p[0] >> 6;
      h.flags = (p[0] >> 3) & 7;
      h.channel = (uint32_t(p[0] & 1) << 8) | p[1];
      h.slot = (uint32_t(p[2]) << 16) | (uint32_t(p[3]) << 8) | p[4];
      h.time = (uint32_t(p[5]) << 8) | p[6];
      got.push_back(h);
    }
    bool truncated = status & 4;
    if (truncated) truncated_records_++;
    check(truncated == (expected.size() > kHitsMax), "truncation flag");
    auto same = [](const Hit& g, const Hit* e) {
      return g.link == e->link && g.flags == e->flags && g.channel == e->channel &&
             g.slot == (e->slot & 0xFFFFFF) && g.time == e->time;
    };
    if (uncertain) {
      size_t j = 0;
      for (const auto& g : got) {
        while (j < expected.size() && !same(g, expected[j])) j++;
        check(j < expected.size(), "hit in record " + std::to_string(k) + " not in the window");
        if (j < expected.size()) j++;
      }
      return;
    }
    size_t want = std::min<size_t>(expected.size(), kHitsMax);
    if (verbose && got.size() != want) {
      std::printf("accept %zu: slot %llu time %u window %llu..%llu\n", k, (unsigned long long)a.slot, a.time,
                  (unsigned long long)start, (unsigned long long)end);
      for (const auto* e : expected)
        std::printf("  want slot %llu time %u link %u ch %u taken %.3f\n", (unsigned long long)e->slot, e->time, e->link,
                    e->channel, e->taken_ps * 1e-6);
      for (const auto& g : got)
        std::printf("  got  slot %llu time %u link %u ch %u\n", (unsigned long long)g.slot, g.time, g.link, g.channel);
    }
    check(got.size() == want, "record " + std::to_string(k) + " has " + std::to_string(got.size()) +
                                  " hits, expected " + std::to_string(want));
    for (size_t i = 0; i < std::min(got.size(), want); i++) {
      check(same(got[i], expected[i]), "record " + std::to_string(k) + " hit " + std::to_string(i) + " differs");
      checked_hits_++;
    }
  }

  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vlatency_buffer> dut_;
  tb::ZbtSram sram_;
  std::mt19937_64 random_;
  Clock group_, exp_, sys_;
  uint64_t now_ = 0;
  uint16_t window_before_ = 100, window_after_ = 100;

  std::vector<Reset> resets_;
  bool sys_reset_active_ = true;

  bool hits_on_ = true;
  bool force_hit_ = false;
  bool slot_started_ = false;
  uint64_t slot_ = 0;
  std::vector<Hit> slot_hits_;
  size_t next_in_slot_ = 0;
  bool pending_mark_ = false;
  uint32_t mark_damage_ = 0;
  std::vector<Hit> hits_;

  bool accepts_on_ = false;
  bool future_next_ = false;
  bool fixed_next_ = false;
  uint64_t fixed_slot_ = 0;
  uint32_t fixed_time_ = 0;
  uint64_t next_accept_ps_ = 0;
  std::deque<int> frame_bits_;
  std::vector<Accept> sent_;

  Record partial_;
  bool in_record_ = false;
  std::vector<Record> records_;
  size_t next_match_ = 0;

  uint64_t checks_ = 0, failures_ = 0;
  uint64_t truncated_records_ = 0;
  uint64_t ok_records_ = 0, old_records_ = 0, timeout_records_ = 0, checked_hits_ = 0;
  uint64_t stall_cycles_ = 0;
};

}  // namespace

int main(int argc, char** argv) {
  uint64_t seed = 1;
  std::string corner = "typical";
  bool verbose = false;
  bool allow_write_read = false;
  bool first_accept = false;
  uint64_t first_accept_slot = 0;
  uint64_t trace_from = 0, trace_to = 0;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg == "--seed" && i + 1 < argc) seed = std::strtoull(argv[++i], nullptr, 0);
    else if (arg == "--corner" && i + 1 < argc) corner = argv[++i];
    else if (arg == "--verbose") verbose = true;
    else if (arg == "--trace" && i + 2 < argc) {
      trace_from = std::strtoull(argv[++i], nullptr, 0);
      trace_to = std::strtoull(argv[++i], nullptr, 0);
    }
    else if (arg == "--allow-write-read") allow_write_read = true;
    else if (arg == "--first-accept" && i + 1 < argc) {
      first_accept = true;
      first_accept_slot = std::strtoull(argv[++i], nullptr, 0) & 0xFFFFFF;
    }
  }

  tb::ZbtTiming timing;
  if (!tb::ZbtTiming::corner(corner, timing)) {
    std::fprintf(stderr, "unknown corner %s\n", corner.c_str());
    return 2;
  }

  Bench bench(seed, timing);
  bench.verbose = verbose;
  bench.allow_write_read = allow_write_read;
#if VM_TRACE
  if (trace_to > trace_from) bench.trace(trace_from * 1000000, trace_to * 1000000);
#else
  if (trace_to > trace_from) std::fprintf(stderr, "built without --trace\n");
#endif
  const uint64_t us = 1'000'000;

  // An accept for the third slot waits for the index as the first word after
  // a reset arrives, at power-up and again after a sys_clk reset. The second
  // start slot differs in its top bit, so one of the two has it set.
  if (first_accept) {
    char name[32];
    std::snprintf(name, sizeof name, "first_accept_%06llx", (unsigned long long)first_accept_slot);
    bench.test_name = name;
    for (int round = 0; round < 2; round++) {
      uint64_t start = round == 0 ? first_accept_slot : first_accept_slot + 0x800000;
      uint64_t begin = bench.now();
      bench.stop_hits();
      bench.restart_slots(start);
      bench.fixed_hit_times[start + 2] = {29950, 30000, 30060};
      if (round == 0) bench.release_all_at(1 * us, 1 * us + 300'000, 1 * us + 700'000);
      else bench.schedule_reset(2, begin + 5 * us, 2 * us);
      bench.run_until(begin + 10 * us);
      size_t writes = bench.sram().writes.size();
      bench.send_accept(start + 2, 30000);
      bench.run_until(begin + 15 * us);
      bench.expect(bench.sram().writes.size() == writes, "SRAM written before the first hit");
      bench.start_hits();
      bench.run_until(begin + 50 * us);
      bench.stop_hits();
      bench.run_until(begin + 60 * us);
      bench.expect_normal_record(start + 2, 30000);
    }
    return bench.finish();
  }

  // power-up: each domain leaves reset on its own
  bench.release_all_at(1 * us, 1 * us + 300'000, 1 * us + 700'000);
  bench.run_until(3 * us);
  bench.start_accepts();

  // normal traffic, then a 100 us full-rate episode
  bench.run_until(150 * us);
  bench.hit_duty = 1.0;
  bench.count_stalls = true;
  bench.run_until(260 * us);
  bench.count_stalls = false;
  bench.hit_duty = 0.4;
  bench.run_until(300 * us);
  bench.compare_sram();

  // each domain reset alone, mid-traffic
  bench.schedule_reset(0, 320 * us + 1234, 2 * us);
  bench.schedule_reset(1, 420 * us + 777, 3 * us);
  bench.schedule_reset(2, 520 * us + 4321, 2 * us);
  bench.run_until(640 * us);

  // wider windows with a stalling readout port
  bench.drain(700 * us);
  bench.set_window(3000, 2000);
  bench.readout_stall = 0.3;
  bench.start_accepts();
  bench.run_until(bench.now() + 80 * us);

  // windows of 3 us each side in a full-rate episode, so records are truncated
  bench.drain(bench.now() + 100 * us);
  bench.set_window(30000, 30000);
  bench.hit_duty = 1.0;
  bench.start_accepts();
  bench.run_until(bench.now() + 80 * us);
  bench.hit_duty = 0.4;
  bench.drain(bench.now() + 300 * us);

  // time runs fast: older than the index, slot wrap already passed
  bench.set_window(100, 100);
  bench.readout_stall = 0.0;
  bench.slot_stride = 5;
  bench.start_accepts();
  bench.run_until(bench.now() + 260 * us);
  bench.drain(bench.now() + 100 * us);

  // no more hits: an accept past the last hit waits and times out
  bench.stop_hits();
  bench.send_future_accept();
  bench.run_until(bench.now() + 1300 * us);
  return bench.finish();
}

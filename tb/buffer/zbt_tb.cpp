// zbt_controller testbench: random reads and writes, bus turns, resets, ZBT model
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <string>

#include "Vzbt_controller.h"
#include "verilated.h"
#include "zbt_sram.h"

namespace {

constexpr uint64_t kHalfPs = 4000;
constexpr int kReadStarve = 7;
constexpr uint32_t kAddresses = 64;

struct PendingRead {
  uint32_t address;
  uint64_t value;
  bool certain;
  uint64_t cycle;
};

class Bench {
 public:
  Bench(uint64_t seed, const tb::ZbtTiming& timing) : sram_(timing), random_(seed) {
    context_ = std::make_unique<VerilatedContext>();
    context_->randSeed(int(seed & 0x7FFFFFFF));
    dut_ = std::make_unique<Vzbt_controller>(context_.get());
    dut_->clk = 0;
    dut_->rst = 1;
    dut_->eval();
  }
  ~Bench() { dut_->final(); }

  // scenario knobs
  double write_load = 0.5;
  double read_load = 0.3;
  bool plant_late_request = false;

  // One sys_clk cycle: the falling edge with the SRAM clock edge, then the
  // rising edge, which takes the grants that the inputs show just before it.
  void cycle() {
    now_ += kHalfPs;
    dut_->clk = 0;
    dut_->eval();
    sram_.rising_edge(now_, pins());

    now_ += kHalfPs;
    dut_->sram_dq_in = sram_.dq(now_);
    bool write_taken = dut_->write_grant, read_taken = dut_->read_grant;
    bool write_seen = dut_->write_request && !in_reset_, read_seen = dut_->read_request && !in_reset_;
    bool returned = dut_->return_valid;
    uint64_t returned_data = dut_->return_data;
    dut_->clk = 1;
    dut_->eval();
    cycles_++;

    if (in_reset_) check(!write_taken && !read_taken, "grant while in reset");
    check(!(write_taken && read_taken), "read and write granted together");
    check(!(write_taken && last_read_), "write granted right after a read");
    check(!(read_taken && last_write_), "read granted right after a write");
    if (returned) take_return(returned_data);
    if (write_taken) take_write();
    if (read_taken) take_read();
    measure_waits(write_seen, read_seen, write_taken, read_taken);
    last_write_ = write_taken;
    last_read_ = read_taken;

    apply_reset();
    drive_requests();
    dut_->eval();
    sram_.fpga_enable(now_, ~dut_->sram_dq_t & tb::ZbtSram::kMask36);
  }

  void run(uint64_t cycles) {
    for (uint64_t k = 0; k < cycles; k++) cycle();
  }

  // Reset for the given cycles, starting after the next rising edge. A write
  // waits on the request lines as the reset ends and must be taken in the
  // first cycle after it.
  void reset_for(uint64_t cycles) {
    reset_start_ = cycles_ + 1;
    reset_end_ = reset_start_ + cycles;
  }

  void drain() {
    write_load = 0.0;
    read_load = 0.0;
    for (int k = 0; k < 200 && (write_on_ || read_on_ || !reads_.empty()); k++) cycle();
    check(!write_on_ && !read_on_ && reads_.empty(), "requests not served while draining");
  }

  // Reads every address once more, so that every word written is checked.
  void read_all() {
    for (uint32_t a = 0; a < kAddresses; a++) {
      read_queue_.push_back(a);
    }
    for (int k = 0; k < 2000 && (!read_queue_.empty() || read_on_ || !reads_.empty()); k++) cycle();
    check(read_queue_.empty() && !read_on_ && reads_.empty(), "read-back not finished");
  }

  int finish() {
    for (const auto& c : sram_.contentions)
      std::printf("DQ driven from both sides for %llu ps at a %s turn, SRAM %.3f to %.3f us, FPGA %.3f to %.3f us\n",
                  (unsigned long long)c.overlap_ps, c.read_to_write ? "read-to-write" : "write-to-read",
                  c.sram_on_ps * 1e-6, c.sram_off_ps * 1e-6, c.fpga_on_ps * 1e-6, c.fpga_off_ps * 1e-6);
    check(sram_.contention == 0, "DQ driven from both sides: " + std::to_string(sram_.contention) +
                                     ", at read-to-write turns " + std::to_string(sram_.read_write_contention));
    check(sram_.write_read_turns == 0, "reads directly after writes at the SRAM: " +
                                           std::to_string(sram_.write_read_turns));
    check(sram_.undriven_writes == 0, "write data not driven for tS and tH: " + std::to_string(sram_.undriven_writes));
    check(sram_.stray_drives == 0, "FPGA drove DQ outside a write data cycle");
    check(sram_.protocol_errors == 0, "SRAM protocol error");
    check(first_access_checks_ > 0, "no first access after a reset was checked");
    std::printf("cycles %llu, writes %llu, reads %llu, returns checked %llu, first accesses after a reset %llu\n",
                (unsigned long long)cycles_, (unsigned long long)writes_, (unsigned long long)read_grants_,
                (unsigned long long)returns_, (unsigned long long)first_access_checks_);
    std::printf("longest wait: write %llu, read %llu cycles; idle cycles with a request %llu (turn %llu)\n",
                (unsigned long long)longest_write_wait_, (unsigned long long)longest_read_wait_,
                (unsigned long long)idle_with_request_, (unsigned long long)turn_idles_);
    std::printf("%s: %llu checks, %llu failures\n", failures_ ? "FAIL" : "PASS", (unsigned long long)checks_,
                (unsigned long long)failures_);
    return failures_ ? 1 : 0;
  }

 private:
  void check(bool condition, const std::string& what) {
    checks_++;
    if (condition) return;
    failures_++;
    if (failures_ <= 30) std::printf("FAIL at cycle %llu: %s\n", (unsigned long long)cycles_, what.c_str());
  }

  double uniform() { return std::uniform_real_distribution<double>(0.0, 1.0)(random_); }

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

  // memory image

  void take_write() {
    writes_++;
    // A write taken at the edge after which the reset begins is cancelled in
    // the command register, so its address may keep the old word.
    if (cycles_ == reset_start_ && reset_end_ > reset_start_) {
      uncertain_[write_address_] = write_data_;
    } else {
      memory_[write_address_] = write_data_;
      uncertain_.erase(write_address_);
    }
    if (first_access_due_) {
      check(cycles_ == release_cycle_ + 1, "first access " + std::to_string(cycles_ - release_cycle_) +
                                               " cycles after the reset ended instead of 1");
      first_access_due_ = false;
      first_access_checks_++;
      read_queue_.push_front(write_address_);
    }
    write_on_ = false;
  }

  void take_read() {
    read_grants_++;
    uint32_t a = read_address_;
    bool certain = !uncertain_.count(a);
    reads_.push_back({a, memory_.count(a) ? memory_[a] : 0, certain && memory_.count(a) > 0, cycles_});
    read_on_ = false;
  }

  void take_return(uint64_t data) {
    if (reads_.empty()) {
      check(false, "return with no read outstanding");
      return;
    }
    PendingRead r = reads_.front();
    reads_.pop_front();
    returns_++;
    check(cycles_ - r.cycle == 6, "read data returned " + std::to_string(cycles_ - r.cycle) + " cycles after its grant");
    bool ok = !r.certain ? (data == r.value || (uncertain_.count(r.address) && data == uncertain_[r.address]) ||
                            !memory_.count(r.address))
                         : data == r.value;
    if (!ok || data == (tb::ZbtSram::kInvalid & tb::ZbtSram::kMask36))
      check(false, "address " + std::to_string(r.address) + " read " + std::to_string(data) + ", expected " +
                       std::to_string(r.value));
  }

  // Requests stay up until they are taken, with their address and data.
  void drive_requests() {
    if (in_reset_ && cycles_ + 2 == reset_end_) {
      // queued in the last cycle of the reset
      new_write();
      first_access_due_ = true;
      if (plant_late_request) {
        write_on_ = false;
        late_write_ = true;
      }
    } else if (late_write_) {
      if (!in_reset_ && cycles_ > release_cycle_) write_on_ = true, late_write_ = false;
    } else if (!write_on_ && !in_reset_ && uniform() < write_load) {
      new_write();
    }
    if (!read_on_ && !in_reset_) {
      if (!read_queue_.empty()) {
        read_on_ = true;
        read_address_ = read_queue_.front();
        read_queue_.pop_front();
      } else if (uniform() < read_load) {
        read_on_ = true;
        read_address_ = uint32_t(random_() % kAddresses);
      }
    }
    dut_->write_request = write_on_;
    dut_->write_addr = write_address_;
    dut_->write_data = write_data_;
    dut_->read_request = read_on_;
    dut_->read_addr = read_address_;
  }

  void new_write() {
    write_on_ = true;
    write_address_ = uint32_t(random_() % kAddresses);
    write_data_ = (random_() & tb::ZbtSram::kMask36);
    if (write_data_ == (tb::ZbtSram::kInvalid & tb::ZbtSram::kMask36)) write_data_ ^= 1;
  }

  void apply_reset() {
    bool active = cycles_ + 1 >= reset_start_ && cycles_ + 1 < reset_end_;
    if (cycles_ == 0) active = true;
    if (active && !in_reset_) {
      // reads in flight are dropped, and the bus is free again
      reads_.clear();
      write_on_ = false;
      read_on_ = false;
      write_wait_ = 0;
      read_wait_ = 0;
    }
    if (!active && in_reset_) release_cycle_ = cycles_;
    in_reset_ = active;
    dut_->rst = active;
  }

  // How long a request waits with both sides busy, and cycles left idle
  void measure_waits(bool write_was, bool read_was, bool write_taken, bool read_taken) {
    if (write_was && !write_taken) write_wait_++;
    if (read_was && !read_taken) read_wait_++;
    if (write_taken) longest_write_wait_ = std::max(longest_write_wait_, write_wait_), write_wait_ = 0;
    if (read_taken) longest_read_wait_ = std::max(longest_read_wait_, read_wait_), read_wait_ = 0;
    if ((write_was || read_was) && !write_taken && !read_taken) {
      idle_with_request_++;
      bool turn = (write_was && last_read_) || (read_was && last_write_);
      if (turn) turn_idles_++;
      check(turn, "a cycle left idle with a request and no turn");
    }
    check(write_wait_ <= 3, "write waited " + std::to_string(write_wait_) + " cycles");
    check(read_wait_ <= kReadStarve + 2, "read waited " + std::to_string(read_wait_) + " cycles");
  }

 private:
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vzbt_controller> dut_;
  tb::ZbtSram sram_;
  std::mt19937_64 random_;
  uint64_t now_ = 0, cycles_ = 0;

  uint64_t reset_start_ = 0, reset_end_ = 0, release_cycle_ = 0;
  bool in_reset_ = true;
  bool first_access_due_ = false, late_write_ = false;

  bool write_on_ = false, read_on_ = false;
  uint32_t write_address_ = 0, read_address_ = 0;
  uint64_t write_data_ = 0;
  std::deque<uint32_t> read_queue_;
  std::map<uint32_t, uint64_t> memory_, uncertain_;
  std::deque<PendingRead> reads_;
  bool last_write_ = false, last_read_ = false;

  uint64_t write_wait_ = 0, read_wait_ = 0, longest_write_wait_ = 0, longest_read_wait_ = 0;
  uint64_t idle_with_request_ = 0, turn_idles_ = 0;
  uint64_t writes_ = 0, read_grants_ = 0, returns_ = 0, first_access_checks_ = 0;
  uint64_t checks_ = 0, failures_ = 0;
};

}  // namespace

int main(int argc, char** argv) {
  uint64_t seed = 1;
  std::string corner = "typical";
  bool plant_late_request = false;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg == "--seed" && i + 1 < argc) seed = std::strtoull(argv[++i], nullptr, 0);
    else if (arg == "--corner" && i + 1 < argc) corner = argv[++i];
    else if (arg == "--plant-late-request") plant_late_request = true;
    else {
      std::fprintf(stderr, "unknown argument %s\n", arg.c_str());
      return 2;
    }
  }
  tb::ZbtTiming timing;
  if (!tb::ZbtTiming::corner(corner, timing)) {
    std::fprintf(stderr, "unknown corner %s\n", corner.c_str());
    return 2;
  }

  Bench bench(seed, timing);
  bench.plant_late_request = plant_late_request;

  // power-up: the first access is a write waiting as the reset ends
  bench.reset_for(10);
  bench.run(40);

  // mixed traffic at several loads, with every kind of turn
  for (double load : {0.2, 0.5, 0.9}) {
    bench.write_load = load;
    bench.read_load = 1.0 - load * 0.8;
    bench.run(3000);
  }

  // writes at full rate with a read waiting every cycle
  bench.write_load = 1.0;
  bench.read_load = 1.0;
  bench.run(3000);

  // resets in mid-traffic, each with a write queued as it ends
  for (int k = 0; k < 6; k++) {
    bench.write_load = 0.7;
    bench.read_load = 0.5;
    bench.run(200 + 37 * k);
    bench.reset_for(3 + k);
    bench.run(100);
  }
  bench.drain();
  bench.read_all();
  return bench.finish();
}

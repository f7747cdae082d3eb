// Top-level testbench: rich_top on its pins against the C++ model
#include <dirent.h>

#include <algorithm>
#include <array>
#include <cctype>
#include <cinttypes>
#include <cstdio>
#include <fstream>
#include <functional>
#include <map>
#include <set>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "bench.h"
#include "board.h"
#include "Vrich_top___024root.h"
#include "harness.h"
#include "host.h"
#include "readout.h"
#include "rich_model.h"

namespace {

using tb::Board;
using tb::BoardConfig;
using tb::Checker;
using tb::Options;
using namespace tb::top;

// Tests

tb::Register nominal_test("nominal", "short", [](const Options& o, Checker& c) {
  return run_spec(o, c, nominal("nominal", scaled(o, 60)));
});

tb::Register stalls_test("stalls", "short", [](const Options& o, Checker& c) {
  // two slots at the full link rate back up the merger, engines and port A
  Spec spec = nominal("stalls", scaled(o, 80));
  spec.generator.burst_first_slot = 1;
  spec.generator.burst_slots = 2;
  return run_spec(o, c, spec);
});

tb::Register bad_crc_test("bad_crc", "short", [](const Options& o, Checker& c) {
  Spec spec = nominal("bad_crc", scaled(o, 60));
  spec.injections.push_back(injection(rich::Injection::kBadCrc, 1, 2, spec));
  return run_spec(o, c, spec);
});

tb::Register order_test("order_error", "short", [](const Options& o, Checker& c) {
  Spec spec = nominal("order_error", scaled(o, 60));
  auto i = injection(rich::Injection::kOutOfOrderHit, 2, 2, spec);
  i.param = 3;
  spec.injections.push_back(i);
  return run_spec(o, c, spec);
});

tb::Register sob_flip_test("sob_bit_flip", "short", [](const Options& o, Checker& c) {
  Spec spec = nominal("sob_bit_flip", scaled(o, 60));
  auto i = injection(rich::Injection::kSobSlotFlip, 0, 2, spec);
  i.param = 10;
  spec.injections.push_back(i);
  return run_spec(o, c, spec);
});

tb::Register late_test("late_board", "short", [](const Options& o, Checker& c) {
  Spec spec = nominal("late_board", scaled(o, 60));
  auto i = injection(rich::Injection::kBoardLate, 3, 2, spec);
  i.delay_ns = 3000.0;
  spec.injections.push_back(i);
  return run_spec(o, c, spec);
});

tb::Register silent_test("silent_board", "short", [](const Options& o, Checker& c) {
  Spec spec = nominal("silent_board", scaled(o, 70));
  auto i = injection(rich::Injection::kStopBursts, 1, 2, spec);
  i.count = 2;
  spec.injections.push_back(i);
  return run_spec(o, c, spec);
});

tb::Register framing_test("framing_loss", "short", [](const Options& o, Checker& c) {
  Spec spec = nominal("framing_loss", scaled(o, 70));
  auto i = injection(rich::Injection::kFramingLoss, 2, 2, spec);
  i.param = 1;
  i.hit = 5;
  spec.injections.push_back(i);
  return run_spec(o, c, spec);
});

tb::Register clock_test("clock_loss", "short", [](const Options& o, Checker& c) {
  Spec spec = nominal("clock_loss", scaled(o, 70));
  auto i = injection(rich::Injection::kClockLoss, 0, 2, spec);
  i.hit = 4;
  i.delay_ns = 3000.0;
  spec.injections.push_back(i);
  return run_spec(o, c, spec);
});

tb::Register full_rate_test("full_rate", "short", [](const Options& o, Checker& c) {
  Spec spec = nominal("full_rate", scaled(o, 40));
  spec.generator.burst_first_slot = 1;
  spec.generator.burst_slots = 3;
  return run_spec(o, c, spec);
});

tb::Register slip_test("slip_full_rate", "short", [](const Options& o, Checker& c) {
  Spec spec = nominal("slip_full_rate", scaled(o, 40));
  spec.generator.burst_first_slot = 1;
  spec.generator.burst_slots = 4;
  auto i = injection(rich::Injection::kFramingLoss, 3, 2, spec);
  i.param = 0;
  i.hit = 100;
  spec.injections.push_back(i);
  return run_spec(o, c, spec);
});

// The experiment clock stops for 5 us in mid-traffic, which holds group_clk
// and fit_clk in reset until the PLL locks again. The links keep sending, so
// the link queues see writes in the first cycle after the reset ends.
tb::Register exp_reset_test("reset_group_fit", "short", [](const Options& o, Checker& c) {
  Spec spec = nominal("reset_group_fit", scaled(o, 90));
  uint64_t stop = kDataPs + 3 * rich::kSlotPs + 2 * kUs;
  spec.actions.push_back({stop, [](Board& b) { b.stop_exp_clock(); }});
  spec.actions.push_back({stop + 5 * kUs, [](Board& b) { b.start_exp_clock(); }});
  spec.excused_first = 1;
  spec.excused_last = 5;
  return run_spec(o, c, spec);
});

// The oscillator stops for 3 us, which resets sys_clk through the local PLL.
tb::Register sys_reset_test("reset_sys", "short", [](const Options& o, Checker& c) {
  Spec spec = nominal("reset_sys", scaled(o, 90));
  uint64_t stop = kDataPs + 3 * rich::kSlotPs + 4 * kUs;
  spec.actions.push_back({stop, [](Board& b) { b.stop_osc(); }});
  spec.actions.push_back({stop + 3 * kUs, [](Board& b) { b.start_osc(); }});
  spec.excused_first = 0;
  spec.excused_last = 4;
  spec.sequence_restarts = 1;
  return run_spec(o, c, spec);
});

// Both PHY receive clocks stop for 2 us each, which resets only their
// receivers, so port A must carry on without a single difference.
tb::Register rx_reset_test("reset_rx", "short", [](const Options& o, Checker& c) {
  Spec spec = nominal("reset_rx", scaled(o, 60));
  uint64_t stop = kDataPs + 2 * rich::kSlotPs + 1 * kUs;
  spec.actions.push_back({stop, [](Board& b) { b.stop_rx_clock(0); }});
  spec.actions.push_back({stop + 2 * kUs, [](Board& b) { b.start_rx_clock(0); }});
  spec.actions.push_back({stop + 8 * kUs, [](Board& b) { b.stop_rx_clock(1); }});
  spec.actions.push_back({stop + 10 * kUs, [](Board& b) { b.start_rx_clock(1); }});
  return run_spec(o, c, spec);
});

// Requests on both ports in mid-traffic, one of them for an address that is not the board's.
tb::Register arp_test("arp", "short", [](const Options& o, Checker& c) {
  Spec spec = nominal("arp", scaled(o, 50));
  uint64_t at = kDataPs + 2 * rich::kSlotPs;
  spec.arp.push_back({at, 0, kBoardIp[0]});
  spec.arp.push_back({at + 25 * kUs, 0, kBoardIp[0] + 7});
  spec.arp.push_back({at + 3 * kUs, 1, kBoardIp[1]});
  return run_spec(o, c, spec);
});

// Accepts for three events, for an empty stretch of time and one with a bad CRC.
tb::Register readout_test("readout", "short", [](const Options& o, Checker& c) {
  Spec spec = nominal("readout", scaled(o, 60));
  spec.readout_against_generated = true;
  spec.accepts = {{10, 3, false}, {25, 17, false}, {-30, 1, false}, {40, 2, true}, {45, 31, false}};
  return run_spec(o, c, spec);
});

// Readout windows of 4 us either side, written over the register bus during
// the lead-in, hold about 320 hits at 2 MHz. Each record keeps 255 of them
// with the truncated status and, at 1,793 bytes, is cut across two datagrams.
tb::Register readout_wide_test("readout_wide", "short", [](const Options& o, Checker& c) {
  Spec spec = nominal("readout_wide", scaled(o, 60));
  spec.readout_against_generated = true;
  spec.window_before = spec.window_after = 40000;
  spec.accepts = {{10, 5, false}, {30, 6, false}, {50, 7, false}};
  spec.host = std::make_shared<tb::Host>();
  spec.step_ps = kUs / 4;
  spec.host->add("windows", 12 * kUs).write(0x300, 40000).write(0x304, 40000).read_value(0x300, 40000).read_value(
      0x304, 40000);
  spec.final_check = [](Board& b, const rich::Scenario&, const rich::ModelOutput&,
                        const std::vector<tb::ReceivedPrimitive>&, Checker& checker) {
    int continued = 0;
    for (auto& frame : b.port_b.frames) {
      tb::UdpDatagram datagram = tb::parse_frame(frame);
      if (datagram.ok && datagram.destination_port == kReadoutPort && datagram.payload.size() >= 4)
        continued += datagram.payload[3] & 1;
    }
    checker.check(continued == 3, "%d readout datagrams carry the rest of a cut record, expected 3", continued);
  };
  return run_spec(o, c, spec);
});

tb::Register overflow_test("candidate_overflow", "short", [](const Options& o, Checker& c) {
  Spec spec = nominal("candidate_overflow", scaled(o, 80));
  spec.generator.two_ring_fraction = 0.7;
  spec.generator.three_ring_fraction = 0.3;
  spec.generator.burst_first_slot = 1;
  spec.generator.burst_slots = 1;
  spec.overflow_from_wire = true;
  return run_spec(o, c, spec);
});

// Register bus tests. Everything they expect comes from the register map of
// the interface document, so the reset values and widths are typed in here.

struct Setting {
  uint32_t address;
  int bits;
  uint32_t reset;
};

constexpr Setting kSettings[] = {
    {0x00C, 32, 0},          {0x010, 2, 0},
    {0x100, 16, 0x0200},     {0x104, 32, 0x00524943}, {0x108, 32, 0xC0A80A02}, {0x10C, 16, 0xFFFF},
    {0x110, 32, 0xFFFFFFFF}, {0x114, 32, 0xC0A80A01}, {0x118, 32, 0x13881388}, {0x11C, 8, 64},
    {0x120, 16, 375},        {0x124, 24, 10000},
    {0x200, 16, 0x0200},     {0x204, 32, 0x00524944}, {0x208, 32, 0xC0A80B02}, {0x20C, 16, 5001},
    {0x210, 16, 0xFFFF},     {0x214, 32, 0xFFFFFFFF}, {0x218, 32, 0xC0A80B01}, {0x21C, 32, 0x138A138A},
    {0x220, 8, 64},          {0x224, 16, 1250},
    {0x300, 16, 100},        {0x304, 16, 100},
    {0x400, 16, 15},         {0x404, 7, 4},           {0x408, 16, 200},        {0x40C, 16, 100},
    {0x500, 16, 64},         {0x504, 16, 128},        {0x508, 8, 96},          {0x50C, 8, 16},
    {0x510, 12, 80},         {0x514, 2, 2},           {0x520, 16, 10000},      {0x524, 16, 1000},
    {0x540, 5, 12},          {0x544, 16, 576},        {0x548, 16, 1936},       {0x54C, 16, 10816},
    {0x550, 12, 256},        {0x554, 12, 4095},       {0x558, 8, 8},           {0x55C, 5, 2},
    {0x560, 10, 164},        {0x564, 10, 369},        {0x568, 10, 144},        {0x56C, 10, 400},
    {0x570, 7, 7},           {0x574, 7, 6},           {0x578, 2, 3},           {0x57C, 4, 6},
};

// Port B's own addresses, the register port and the TTL of its responses
// change the answer to the request itself, so these are set back within
// the request that changes them.
bool answers_through(uint32_t address) { return (address >= 0x200 && address <= 0x20C) || address == 0x220; }

uint32_t width_mask(int bits) { return bits >= 32 ? 0xFFFFFFFFu : (1u << bits) - 1; }

// what the register file keeps of a write, with the floors and the ceiling of
// the interface document (section Extreme settings)
constexpr uint32_t kBudgetCeiling = 10640;

uint32_t stored_value(uint32_t address, uint32_t value, int bits) {
  value &= width_mask(bits);
  if (address == 0x574 && value == 0) return 1;
  if (address == 0x40C && value < 4) return 4;
  if (address == 0x520 && value > kBudgetCeiling) return kBudgetCeiling;
  return value;
}

constexpr uint32_t kId = 0x000, kVersion = 0x004, kStatus = 0x008, kScratch = 0x00C, kPhyControl = 0x010,
                   kSnapshot = 0x014, kHistClear = 0x018, kSysReset = 0x01C, kMdioCommand = 0x020,
                   kMdioStatus = 0x024;
constexpr uint32_t kVersionValue = 0x00010001;
constexpr uint8_t kStatusRefused = 0x06;   // a domain in reset, nothing done there
constexpr uint32_t kChannelMap = 0x8000;

uint32_t counter_address(int domain, int word) { return 0x10000 + 0x100 * uint32_t(domain) + 4 * uint32_t(word); }
constexpr int kGroupWords = 49, kFitWords = 8, kSysWords = 26;

uint32_t default_map_word(uint32_t channel) {
  int32_t x = 64 * int32_t(channel % 64) - 2016, y = 64 * int32_t(channel / 64) - 992;
  return uint32_t(uint16_t(x)) << 16 | uint16_t(y);
}

// A quiet run with a few events at its end. The registers are exercised
// during the link lead-in, when the domains are out of reset and no traffic
// is on its way, and are back at their reset values before the first burst.
Spec host_spec(const char* name, uint32_t events) {
  Spec spec = nominal(name, events);
  spec.host = std::make_shared<tb::Host>();
  spec.step_ps = kUs / 4;
  return spec;
}

constexpr uint64_t kHostStartPs = 12 * kUs;

tb::Register host_registers_test("host_registers", "short", [](const Options& o, Checker& c) {
  Spec spec = host_spec("host_registers", scaled(o, 12));
  tb::Host& host = *spec.host;
  host.silence_ps = 15 * kUs;

  // reset values
  auto& first = host.add("reset values", kHostStartPs);
  first.read_value(kId, 0x52494348).read_value(kVersion, kVersionValue).read_value(kStatus, 0);
  first.read_value(kSnapshot, 0).read_value(kHistClear, 0).read_value(kMdioCommand, 0).read_value(kMdioStatus, 0);
  for (auto& s : kSettings) first.read_value(s.address, s.reset);
  first.check = [](Board& b, const tb::RegisterReply&, Checker& checker) {
    checker.check(b.dut().phy_rst_n == 3, "phy_rst_n is %u with PHY_CONTROL at its reset value", b.dut().phy_rst_n);
  };

  // two patterns, each bit above a setting's width ignored
  const uint32_t patterns[2] = {0xFFFFFFFF, 0xA5C3965A};
  for (int p = 0; p < 2; p++) {
    auto& r = host.add(p == 0 ? "all ones" : "pattern");
    for (auto& s : kSettings) {
      uint32_t value = patterns[p] ^ (p ? s.address * 0x01010101u : 0);
      r.write(s.address, value).read_value(s.address, stored_value(s.address, value, s.bits));
      if (answers_through(s.address)) r.write(s.address, s.reset).read_value(s.address, s.reset);
    }
    uint32_t phy = (patterns[p] ^ (p ? kPhyControl * 0x01010101u : 0)) & 3;
    r.check = [phy](Board& b, const tb::RegisterReply&, Checker& checker) {
      // a set bit holds its PHY in reset, so the pin goes low
      checker.check(b.dut().phy_rst_n == (~phy & 3), "phy_rst_n is %u with PHY_CONTROL %u", b.dut().phy_rst_n, phy);
    };
  }

  // The channel map is written with its default words while the links are
  // still quiet, because a hit that meets a map write may get undefined
  // coordinates. Every setting is back at its reset value before the first
  // burst, and the rest of the test touches nothing the traffic depends on.
  auto& restore = host.add("reset values written");
  for (auto& s : kSettings) restore.write(s.address, s.reset).read_value(s.address, s.reset);
  restore.write(kChannelMap + 4 * 5, default_map_word(5)).write(kChannelMap + 4 * 2047, default_map_word(2047));
  spec.quiet_slots = 6;
  const uint64_t data_ps = kDataPs + spec.quiet_slots * rich::kSlotPs;
  restore.check = [data_ps](Board& b, const tb::RegisterReply&, Checker& checker) {
    checker.check(b.now() < data_ps, "settings back at their reset values only at %.1f us, after the first hits",
                  double(b.now()) / double(kUs));
  };

  // read-only registers, holes in the map, the channel map and bad op codes
  auto& rules = host.add("access rules");
  rules.write(kId, 0x12345678, tb::kStatusReadOnly).write(kVersion, 0, tb::kStatusReadOnly);
  rules.write(kStatus, 0xFFFFFFFF, tb::kStatusReadOnly).write(kMdioStatus, 0x80001234, tb::kStatusReadOnly);
  rules.read_value(kId, 0x52494348).read_value(kVersion, kVersionValue).read_value(kStatus, 0).read_value(kMdioStatus, 0);
  rules.write(counter_address(0, 0), 7, tb::kStatusReadOnly).write(counter_address(1, 0), 7, tb::kStatusReadOnly);
  rules.write(counter_address(2, 0), 7, tb::kStatusReadOnly);
  rules.write(0x20000, 7, tb::kStatusReadOnly).write(0x26000, 7, tb::kStatusReadOnly);
  rules.read(kChannelMap, tb::kStatusReadOnly).read(kChannelMap + 4 * 2047, tb::kStatusReadOnly);
  for (uint32_t hole : {0x028u, 0x0FCu, 0x128u, 0x228u, 0x308u, 0x410u, 0x518u, 0x51Cu, 0x528u, 0x53Cu,
                        0x580u, 0x600u, 0x7FFCu, 0xA000u, 0x100C4u, 0x10120u, 0x10168u, 0x10300u, 0x22000u, 0x24100u,
                        0x25400u, 0x26800u, 0x30000u, 0xFFFFFFFCu}) {
    rules.read(hole, tb::kStatusNoRegister).write(hole, 0x5A5A5A5A, tb::kStatusNoRegister);
  }
  rules.write(kScratch, 0x11111111).write(kScratch, 0x22222222).read_value(kScratch, 0x22222222);
  for (uint8_t op : {0x00, 0x03, 0x81, 0xFF}) rules.access(op, kScratch, 0x33333333, tb::kStatusBadOp);
  rules.access(0x03, kChannelMap + 8, 0, tb::kStatusBadOp);
  rules.read_value(kScratch, 0x22222222);

  // malformed requests run nothing
  auto& too_many = host.add("count 161");
  for (int k = 0; k < 161; k++) too_many.write(kScratch, 0x44444444);
  too_many.malformed = true;
  auto& too_short = host.add("short payload");
  too_short.write(kScratch, 0x55555555).write(kScratch, 0x66666666);
  too_short.raw = tb::register_payload(0, too_short.accesses);
  too_short.raw.resize(4 + 9 + 8);
  too_short.malformed = true;
  auto& none = host.add("no access");
  none.raw = tb::register_payload(0, {});
  auto& trailing = host.add("bytes after the last access");
  trailing.read_value(kScratch, 0x22222222);
  trailing.raw = tb::register_payload(0, trailing.accesses);
  trailing.raw.insert(trailing.raw.end(), {0x02, 0x00, 0x00, 0x00, 0x0C, 0x77, 0x77, 0x77, 0x77, 0x02, 0x00});
  auto& other_port = host.add("another UDP port");
  other_port.write(kScratch, 0x88888888);
  other_port.addressing.destination_port = 5003;
  other_port.answer = tb::HostRequest::kSilent;
  other_port.at_ps = 0;
  auto& broadcast = host.add("broadcast");
  broadcast.write(kScratch, 0x99999999);
  for (auto& byte : broadcast.addressing.destination_mac) byte = 0xFF;
  broadcast.answer = tb::HostRequest::kSilent;
  auto& after = host.add("nothing run");
  after.read_value(kScratch, 0x22222222);

  // a second request before the first is answered waits in the receive buffer
  auto& queued_first = host.add("queued first");
  for (int k = 0; k < 80; k++) queued_first.write(kScratch, uint32_t(k)).read_value(kScratch, uint32_t(k));
  auto& queued_second = host.add("queued second");
  queued_second.overlap = true;
  queued_second.read_value(kScratch, 79).write(kScratch, 0);

  // the register port moves with its setting
  auto& move = host.add("register port 5003");
  move.write(0x20C, 5003).read_value(0x20C, 5003);
  move.other_source_port = 5003;
  auto& old_port = host.add("old register port");
  old_port.read(kScratch);
  old_port.answer = tb::HostRequest::kSilent;
  auto& new_port = host.add("new register port");
  new_port.read_value(0x20C, 5003).write(0x20C, 5001);
  new_port.addressing.destination_port = 5003;
  new_port.other_source_port = 5001;
  auto& back = host.add("register port back");
  back.read_value(0x20C, 5001);
  for (auto& s : kSettings) back.read_value(s.address, s.reset);
  back.check = [](Board& b, const tb::RegisterReply&, Checker&) {
    std::printf("  register requests done at %.1f us\n", double(b.now()) / double(kUs));
  };
  return run_spec(o, c, spec);
});


// Reads every counter word and SNAPSHOT itself
void read_counters(tb::HostRequest& r, uint32_t snapshots) {
  for (int k = 0; k < kGroupWords; k++) r.read(counter_address(0, k));
  for (int k = 0; k < kFitWords; k++) r.read(counter_address(1, k));
  for (int k = 0; k < kSysWords; k++) r.read(counter_address(2, k));
  r.read_value(kSnapshot, snapshots);
}

struct CounterWords {
  uint32_t group[kGroupWords] = {}, fit[kFitWords] = {}, sys[kSysWords] = {};
  bool valid = false;
};

CounterWords counter_words(const tb::HostRequest* r) {
  CounterWords w;
  if (!r || !r->replied || r->reply.results.size() < size_t(kGroupWords + kFitWords + kSysWords)) return w;
  for (int k = 0; k < kGroupWords; k++) w.group[k] = r->reply.results[size_t(k)].data;
  for (int k = 0; k < kFitWords; k++) w.fit[k] = r->reply.results[size_t(kGroupWords + k)].data;
  for (int k = 0; k < kSysWords; k++) w.sys[k] = r->reply.results[size_t(kGroupWords + kFitWords + k)].data;
  w.valid = true;
  return w;
}

struct Histogram {
  const char* name;
  uint32_t base;
  int bins;
};
constexpr Histogram kHistograms[] = {
    {"channel occupancy", 0x20000, 2048}, {"hits per event", 0x24000, 64}, {"ring radius", 0x25000, 256},
    {"primitive latency", 0x26000, 512}};

const char* const kLinkCounterNames[9] = {"good bursts",     "bad CRC",        "order drops",
                                          "overflow bursts", "queue-full drops", "framing errors",
                                          "link-down events", "realignments",   "slot restarts"};
const char* const kMergerCounterNames[9] = {"slots released", "late bursts",  "old headers",
                                            "order errors",   "queue errors", "damaged slots of link 3",
                                            "damaged slots of link 2", "damaged slots of link 1",
                                            "damaged slots of link 0"};

// A full read of the histograms takes 18 requests, about 0.7 ms, so the
// occupancy is read at every eighth channel, a different one in each row of
// eight, and the latency in full only where the primitives of a short run can
// fall. The hits per event and the ring radius are read in full.
std::vector<uint32_t> histogram_bins() {
  std::vector<uint32_t> bins;
  for (uint32_t k = 0; k < 256; k++) bins.push_back(0x20000 + 4 * (8 * k + k % 8));
  for (uint32_t k = 0; k < 64; k++) bins.push_back(0x24000 + 4 * k);
  for (uint32_t k = 0; k < 256; k++) bins.push_back(0x25000 + 4 * k);
  for (uint32_t k = 0; k < 512; k += k < 128 ? 1 : 8) bins.push_back(0x26000 + 4 * k);
  return bins;
}

// Nominal traffic with accepts and ARP requests, a snapshot just before the
// first data burst and one after the run, every counter checked against what
// the testbench sent and saw, and every histogram bin against the model.
tb::Register host_counters_test("host_counters", "short", [](const Options& o, Checker& c) {
  Spec spec = host_spec("host_counters", scaled(o, 60));
  spec.readout_against_generated = true;
  spec.accepts = {{10, 3, false}, {25, 17, false}, {40, 2, true}};
  spec.arp.push_back({kDataPs + 2 * rich::kSlotPs, 0, kBoardIp[0]});
  spec.arp.push_back({kDataPs + 5 * rich::kSlotPs, 1, kBoardIp[1]});
  auto first_snapshot_ps = std::make_shared<uint64_t>(0);
  auto second_snapshot_ps = std::make_shared<uint64_t>(0);

  spec.prepare = [first_snapshot_ps, second_snapshot_ps](Spec& s, const rich::Scenario& scenario) {
    tb::Host& host = *s.host;
    // the first data burst on the pins, and the end of the link traffic
    uint64_t first_data = UINT64_MAX, last_word = 0;
    for (auto& stream : scenario.links) {
      for (auto& burst : stream.bursts)
        if (burst.slot == s.generator.start_slot) first_data = std::min(first_data, kLeadPs + burst.sob_ps);
      if (!stream.words.empty()) last_word = std::max(last_word, kLeadPs + stream.words.back().start_ps);
    }
    *first_snapshot_ps = first_data - 2 * kUs;
    auto& snap = host.add("first snapshot", first_data - 3 * kUs);
    snap.write(kSnapshot, 0);
    snap.check = [first_snapshot_ps, first_data](Board& b, const tb::RegisterReply& reply, Checker& checker) {
      *first_snapshot_ps = reply.start_ps;
      checker.check(reply.start_ps < first_data, "first snapshot answered at %.3f us, after the first data burst",
                    double(reply.start_ps) / double(kUs));
      (void)b;
    };
    read_counters(host.add("first counters"), 1);

    auto& late_snap = host.add("second snapshot", last_word + 50 * kUs);
    late_snap.write(kSnapshot, 0xFFFFFFFF);
    late_snap.check = [second_snapshot_ps](Board&, const tb::RegisterReply& reply, Checker&) {
      *second_snapshot_ps = reply.start_ps;
    };
    read_counters(host.add("second counters"), 2);

    // histogram bins, two requests in flight
    std::vector<uint32_t> bins = histogram_bins();
    for (size_t at = 0; at < bins.size(); at += tb::kMaxAccesses) {
      auto& r = host.add("histograms " + std::to_string(at));
      r.overlap = true;
      for (size_t k = at; k < std::min(bins.size(), at + tb::kMaxAccesses); k++) r.read(bins[k]);
    }

    // clearing, with the clears still running on the second access
    auto& clear = host.add("clear");
    clear.write(kHistClear, 0xF).read_value(kHistClear, 0xF).write(kHistClear, 0x1, tb::kStatusBusy);
    clear.write(kHistClear, 0x8, tb::kStatusBusy);
    auto& cleared = host.add("cleared");
    cleared.gap_ps = 30 * kUs;
    cleared.read_value(kHistClear, 0);
    for (auto& h : kHistograms)
      for (int k = 0; k < h.bins; k += h.bins / 32) cleared.read_value(h.base + 4 * uint32_t(k), 0);
  };

  auto host_pointer = spec.host;
  const uint32_t start_slot = spec.generator.start_slot;
  spec.final_check = [host_pointer, start_slot, first_snapshot_ps, second_snapshot_ps](
                         Board& b, const rich::Scenario& scenario, const rich::ModelOutput& expected,
                         const std::vector<tb::ReceivedPrimitive>& received, Checker& checker) {
    tb::Host& host = *host_pointer;
    CounterWords before = counter_words(host.find("first counters"));
    CounterWords after = counter_words(host.find("second counters"));
    if (!checker.check(before.valid && after.valid, "counter reads missing")) return;
    const uint64_t t1 = *first_snapshot_ps, t2 = *second_snapshot_ps;

    // links: the data bursts since the first snapshot, and no fault at all
    for (int link = 0; link < 4; link++) {
      uint32_t bursts = 0;
      for (auto& burst : scenario.links[size_t(link)].bursts)
        if (kLeadPs + burst.sob_ps > t1) bursts++;
      for (int k = 0; k < 9; k++) {
        uint32_t delta = after.group[9 * link + k] - before.group[9 * link + k];
        uint32_t want = k == 0 ? bursts : 0;
        checker.check(delta == want, "link %d %s: %u since the first snapshot, expected %u", link,
                      kLinkCounterNames[k], delta, want);
      }
      std::printf("  link %d at the first snapshot:", link);
      for (int k = 0; k < 9; k++) std::printf(" %u", before.group[9 * link + k]);
      std::printf("\n");
    }

    // merger: every data slot released once, none damaged
    std::vector<MergedSlot> merged = merged_slots(b.sram);
    uint32_t data_slots = 0, damaged[4] = {};
    for (auto& m : merged) {
      if (((m.slot - start_slot) & 0xFFFFFF) >= 0x800000) continue;
      data_slots++;
      for (int link = 0; link < 4; link++) damaged[link] += (m.damage >> link) & 1;
    }
    for (int k = 0; k < 9; k++) {
      uint32_t delta = after.group[36 + k] - before.group[36 + k];
      uint32_t want = k == 0 ? data_slots : k >= 5 ? damaged[8 - k] : 0;
      checker.check(delta == want, "merger %s: %u since the first snapshot, expected %u", kMergerCounterNames[k], delta,
                    want);
    }

    // grouper and fit counters since reset, from the model
    const rich::GroupCounters& model = expected.counters;
    uint32_t no_ring = 0;
    for (auto& event : expected.events)
      if (event.candidate && !event.seed_overflow && !event.results.empty() && event.results[0].ring_count == 0)
        no_ring++;
    const uint32_t group_want[4] = {uint32_t(expected.events.size()), model.noise_groups, model.truncated_events,
                                    model.truncated_hits};
    const char* group_names[4] = {"events", "noise groups", "truncated events", "dropped hits"};
    for (int k = 0; k < 4; k++)
      checker.check(after.group[45 + k] == group_want[k], "grouper %s: %u, model %u", group_names[k],
                    after.group[45 + k], group_want[k]);
    // the model counts every candidate, the board only those granted a place
    const uint32_t fit_want[8] = {uint32_t(expected.primitives.size()), model.missing, model.dropped_results, 0,
                                  model.seed_overflows, model.candidates - model.seed_overflows, no_ring,
                                  model.seed_deadline};
    const char* fit_names[8] = {"primitives", "missing", "dropped results", "reorder overflows",
                                "candidate overflows", "candidates", "no-ring results", "seed deadline"};
    for (int k = 0; k < 8; k++)
      checker.check(after.fit[k] == fit_want[k], "fit counter %s: %u, model %u", fit_names[k], after.fit[k],
                    fit_want[k]);

    // latency buffer, as the SRAM model saw it, and the accepts sent
    uint32_t hit_writes = 0, marker_writes = 0;
    for (auto& w : b.sram.writes) {
      unsigned tag = unsigned(w.word >> 34) & 3;
      hit_writes += tag == 0;
      marker_writes += tag == 2;
    }
    const uint32_t buffer_want[8] = {hit_writes, marker_writes, 2, 1, 0, 0, 0, 0};
    const char* buffer_names[8] = {"hits written", "markers written", "accepts", "accept CRC errors",
                                   "accepts lost", "too old", "timeouts", "truncated"};
    for (int k = 0; k < 8; k++)
      checker.check(after.sys[k] == buffer_want[k], "latency buffer %s: %u, expected %u", buffer_names[k],
                    after.sys[k], buffer_want[k]);
    checker.check(after.sys[8] > 0 && after.sys[8] < 4096, "write FIFO peak %u outside 1 to 4,095", after.sys[8]);

    // port A: primitives, and the age of each from the first SOB of its slot
    // on the pins to its frame, which bounds the board's own age from above
    std::vector<uint64_t> ages;
    for (auto& r : received) {
      uint64_t first_sob = UINT64_MAX;
      for (int link = 0; link < 4; link++)
        for (auto& burst : scenario.links[size_t(link)].bursts)
          if (burst.slot == r.primitive.time.slot) {
            uint64_t t = b.word_time(link, burst.sob_index);
            if (t) first_sob = std::min(first_sob, t);
          }
      if (first_sob != UINT64_MAX && r.frame_start_ps > first_sob) ages.push_back((r.frame_start_ps - first_sob) / 10000);
    }
    std::sort(ages.begin(), ages.end());
    checker.check(after.sys[9] == received.size(), "port A primitives sent %u, received %zu", after.sys[9],
                  received.size());
    checker.check(after.sys[10] == 0, "port A primitives late %u", after.sys[10]);
    uint64_t worst = ages.empty() ? 0 : ages.back();
    checker.check(after.sys[11] <= worst + 64 && after.sys[11] > 0, "port A worst age %u ticks, pins show %" PRIu64,
                  after.sys[11], worst);
    std::printf("  worst age %u ticks on the board, %" PRIu64 " from the first SOB on the pins\n", after.sys[11], worst);

    // receive sides: one ARP request each, every register request up to the second snapshot
    uint32_t requests = 0, readout_frames = 0;
    for (auto& r : host.requests)
      if (r.sent && r.sent_ps <= t2) requests++;
    for (auto& frame : b.port_b.frames) {
      tb::UdpDatagram d = tb::parse_frame(frame);
      if (d.ok && d.ethertype == 0x0800 && d.source_port == 5002 && frame.start_ps < t2) readout_frames++;
    }
    const uint32_t port_want[10] = {1, 0, 0, 1, 0, 1 + requests, 0, 0, 1, 0};
    const char* port_names[5] = {"good frames", "bad frames", "dropped frames", "ARP replies", "clock losses"};
    for (int k = 0; k < 10; k++)
      checker.check(after.sys[12 + k] == port_want[k], "port %c receive %s: %u, expected %u", k < 5 ? 'A' : 'B',
                    port_names[k % 5], after.sys[12 + k], port_want[k]);
    const uint32_t b_want[4] = {requests, 0, readout_frames, 2};
    const char* b_names[4] = {"register requests", "malformed requests", "readout datagrams", "readout records"};
    for (int k = 0; k < 4; k++)
      checker.check(after.sys[22 + k] == b_want[k], "port B %s: %u, expected %u", b_names[k], after.sys[22 + k],
                    b_want[k]);

    // histograms against the model's merged hits, events and rings
    std::vector<uint32_t> want[4] = {std::vector<uint32_t>(2048), std::vector<uint32_t>(64),
                                     std::vector<uint32_t>(256), std::vector<uint32_t>(512)};
    for (auto& hit : expected.merge.hits) want[0][hit.global_channel()]++;
    for (auto& event : expected.events)
      if (!event.record.hits.empty()) want[1][std::min<size_t>(63, event.record.hits.size() - 1)]++;
    for (auto& p : expected.primitives)
      for (auto& ring : p.rings) want[2][std::min(255, ring.radius / 4)]++;
    std::map<uint32_t, uint32_t> read_bins;
    for (auto& r : host.requests)
      if (r.label.rfind("histograms ", 0) == 0 && r.replied)
        for (size_t k = 0; k < r.reply.results.size() && k < r.accesses.size(); k++)
          read_bins[r.accesses[k].address] = r.reply.results[k].data;
    checker.check(read_bins.size() == histogram_bins().size(), "%zu histogram bins read of %zu", read_bins.size(),
                  histogram_bins().size());
    for (int h = 0; h < 4; h++) {
      std::vector<uint32_t> got;
      std::vector<size_t> index;
      for (auto& [address, value] : read_bins)
        if (address >= kHistograms[h].base && address < kHistograms[h].base + 4 * uint32_t(kHistograms[h].bins)) {
          got.push_back(value);
          index.push_back((address - kHistograms[h].base) / 4);
        }
      if (h < 3) {
        int wrong = 0;
        for (size_t k = 0; k < got.size(); k++)
          if (got[k] != want[h][index[k]] && ++wrong <= 5)
            checker.fail("%s bin %zu holds %u, model %u", kHistograms[h].name, index[k], got[k], want[h][index[k]]);
        checker.check(wrong == 0, "%s: %d bins differ from the model", kHistograms[h].name, wrong);
        continue;
      }
      // one sample per primitive, none above the pins' age by more than a bin
      std::vector<uint64_t> samples;
      for (size_t k = 0; k < got.size(); k++)
        for (uint32_t n = 0; n < got[k] && samples.size() < 100000; n++) samples.push_back(index[k]);
      checker.check(samples.size() == received.size(), "primitive latency: %zu samples, %zu primitives",
                    samples.size(), received.size());
      for (size_t k = 0; k < samples.size() && k < ages.size(); k++)
        checker.check(samples[k] <= std::min<uint64_t>(511, ages[k] / 64 + 1),
                      "primitive latency: sample %zu in bin %" PRIu64 ", pins give bin %" PRIu64, k, samples[k],
                      ages[k] / 64);
      if (!samples.empty())
        checker.check(samples.back() == std::min<uint64_t>(511, after.sys[11] / 64),
                      "primitive latency: highest bin %" PRIu64 ", worst age %u gives %u", samples.back(),
                      after.sys[11], std::min(511u, after.sys[11] / 64));
    }
  };
  return run_spec(o, c, spec);
});


constexpr uint8_t kGroupBit = 1, kFitBit = 2, kExpBit = 4;

// The accesses of requests that run across a domain's reset end, in order:
// STATUS reads bracket every access to a group_clk or fit_clk register. An
// access must be handled as out of reset once STATUS showed its domain out
// of reset before it, and as in reset while STATUS still shows the reset
// after it. Each STATUS bit may fall once and never rise again.
void check_reset_end(const std::vector<std::pair<tb::RegisterAccess, tb::AccessResult>>& accesses,
                     uint32_t group_value, uint32_t fit_value, Checker& checker) {
  auto domain_of = [](uint32_t address) -> uint8_t {
    if ((address >= 0x400 && address < 0x500) || (address >= 0x10000 && address < 0x10100)) return kGroupBit;
    if ((address >= 0x500 && address < 0x600) || (address >= 0x10100 && address < 0x10200)) return kFitBit;
    return 0;
  };
  std::vector<int> status_reads;
  for (size_t k = 0; k < accesses.size(); k++)
    if (accesses[k].first.address == kStatus) status_reads.push_back(int(k));
  uint8_t seen_out = 0, seen_in = 0;
  for (size_t i = 0; i < status_reads.size(); i++) {
    uint32_t value = accesses[size_t(status_reads[i])].second.data;
    for (uint8_t bit : {kGroupBit, kFitBit, kExpBit}) {
      if (value & bit) {
        checker.check(!(seen_out & bit), "STATUS bit %u set again at access %d after it had cleared", unsigned(bit),
                      status_reads[i]);
        seen_in |= bit;
      } else {
        seen_out |= bit;
      }
    }
  }
  for (uint8_t bit : {kGroupBit, kFitBit})
    checker.check((seen_in & bit) && (seen_out & bit), "the accesses do not span the reset end of STATUS bit %u",
                  unsigned(bit));

  int boundary[3] = {0, 0, 0};
  for (size_t k = 0; k < accesses.size(); k++) {
    uint8_t domain = domain_of(accesses[k].first.address);
    if (!domain) continue;
    const tb::AccessResult& result = accesses[k].second;
    int before = -1, after = -1;
    for (int s : status_reads) {
      if (s < int(k)) before = s;
      if (s > int(k) && after < 0) after = s;
    }
    bool out_before = before >= 0 && !(accesses[size_t(before)].second.data & domain);
    bool in_after = after >= 0 && (accesses[size_t(after)].second.data & domain);
    if (out_before)
      checker.check(result.status == tb::kStatusDone, "access %zu to %05x has status %02x after STATUS showed its domain out of reset",
                    k, accesses[k].first.address, result.status);
    if (in_after)
      checker.check(result.status == tb::kStatusInReset, "access %zu to %05x has status %02x while STATUS shows its domain in reset",
                    k, accesses[k].first.address, result.status);
    if (!out_before && !in_after) boundary[domain]++;
    if (accesses[k].first.address == 0x400 || accesses[k].first.address == 0x500)
      checker.check(result.data == (domain == kGroupBit ? group_value : fit_value), "access %zu to %05x returns %08x",
                    k, accesses[k].first.address, result.data);
  }
  std::printf("  %zu accesses across the reset end, %d group and %d fit accesses between the STATUS reads that "
              "show it\n",
              accesses.size(), boundary[kGroupBit], boundary[kFitBit]);
}

// The experiment clock stops for 16 us in mid-traffic, which holds exp_clk,
// group_clk and fit_clk in reset until the PLL locks again. A grouping window
// and a fit band are written while the domains are in reset, and requests run
// back to back until all three have left it. The slots after the reset must
// match the model with the new settings, which shows that the values written
// in reset reached the domains.
tb::Register host_reset_group_test("host_reset_group", "short", [](const Options& o, Checker& c) {
  Spec spec = host_spec("host_reset_group", scaled(o, 150));
  const uint32_t window = 40, band = 52;
  spec.model.window = window;
  spec.model.fit.band = band;
  spec.excused_first = 0;
  spec.excused_last = 7;
  const uint64_t stop = kDataPs + 3 * rich::kSlotPs + 2 * kUs;
  spec.actions.push_back({stop, [](Board& b) { b.stop_exp_clock(); }});
  spec.actions.push_back({stop + 16 * kUs, [](Board& b) { b.start_exp_clock(); }});
  tb::Host& host = *spec.host;

  auto& before = host.add("before", stop - 20 * kUs);
  before.read_value(kStatus, 0).read_value(0x400, 15).read_value(0x500, 64);

  auto& in_reset = host.add("in reset", stop + kUs / 2);
  in_reset.read_value(kStatus, kGroupBit | kFitBit | kExpBit);
  in_reset.write(0x400, window, tb::kStatusInReset).read_value(0x400, window, tb::kStatusInReset);
  in_reset.write(0x500, band, tb::kStatusInReset).read_value(0x500, band, tb::kStatusInReset);
  in_reset.read_value(0x408, 200, tb::kStatusInReset).read_value(0x504, 128, tb::kStatusInReset);
  in_reset.read(counter_address(0, 45), tb::kStatusInReset).read(counter_address(1, 0), tb::kStatusInReset);
  in_reset.read(counter_address(2, 0)).write(kSnapshot, 0, kStatusRefused);
  in_reset.write(kHistClear, 0x1, kStatusRefused).write(kHistClear, 0x4, kStatusRefused);
  in_reset.read_value(kHistClear, 0);
  in_reset.read(0x20000 + 4 * 100).read(0x24000 + 4 * 20).read(0x25000 + 4 * 60);
  in_reset.write(kChannelMap + 4 * 7, default_map_word(7));
  in_reset.write(kScratch, 0xC0FFEE).read_value(kScratch, 0xC0FFEE);

  // back to back across the reset end, about 120 ns an access
  for (int n = 0; n < 3; n++) {
    auto& r = host.add("stream " + std::to_string(n));
    r.overlap = true;
    while (r.accesses.size() + 8 <= tb::kMaxAccesses) {
      r.read(kStatus).any();
      r.write(0x400, window).any().read(0x400).any();
      r.write(0x500, band).any().read(0x500).any();
      r.read(counter_address(0, 45)).any().read(counter_address(1, 0)).any();
      r.read(0x408).any();
    }
  }

  auto& after = host.add("after");
  after.read_value(kStatus, 0).read_value(0x400, window).read_value(0x500, band);
  after.write(kHistClear, 0x5).write(kSnapshot, 0).read(counter_address(0, 45)).read(counter_address(1, 0));
  after.check = [](Board&, const tb::RegisterReply& reply, Checker&) {
    std::printf("  SNAPSHOT read after the reset: %08x\n", reply.count > 0 ? reply.results.back().data : 0);
  };
  after.read(kSnapshot);

  auto host_pointer = spec.host;
  spec.final_check = [host_pointer, window, band](Board&, const rich::Scenario&, const rich::ModelOutput&,
                                                  const std::vector<tb::ReceivedPrimitive>&, Checker& checker) {
    std::vector<std::pair<tb::RegisterAccess, tb::AccessResult>> accesses;
    for (int n = 0; n < 3; n++) {
      const tb::HostRequest* r = host_pointer->find("stream " + std::to_string(n));
      if (!r || !r->replied) continue;
      for (size_t k = 0; k < r->reply.results.size() && k < r->accesses.size(); k++)
        accesses.push_back({r->accesses[k], r->reply.results[k]});
    }
    check_reset_end(accesses, window, band, checker);
  };

  // the new settings must change the primitives of the checked slots, or
  // the comparison would not show that they arrived
  spec.prepare = [](Spec& s, const rich::Scenario& scenario) {
    rich::ModelConfig defaults;
    rich::ModelOutput with = rich::expected_output(scenario, s.model, s.timing);
    rich::ModelOutput without = rich::expected_output(scenario, defaults, s.timing);
    std::map<uint64_t, const rich::Primitive*> old_by_time;
    for (auto& p : without.primitives) old_by_time[ticks(p.time, s.generator.start_slot)] = &p;
    int changed = 0, checked = 0;
    for (auto& p : with.primitives) {
      uint64_t key = ticks(p.time, s.generator.start_slot);
      if (int64_t(key / rich::kSlotTicks) <= s.excused_last) continue;
      checked++;
      auto it = old_by_time.find(key);
      changed += it == old_by_time.end() || !tb::same(p, *it->second);
    }
    std::printf("  %d primitives after the reset, %d of them changed by the settings written in reset\n", checked,
                changed);
    if (changed == 0) s.minimum_primitives = INT32_MAX;
  };
  return run_spec(o, c, spec);
});


// The experiment clock stops for 5 us in mid-traffic, as in reset_group_fit,
// and once the traffic has drained a request takes a snapshot and reads the
// words that the check names.
Spec exp_reset_counts(const char* name, const Options& o, std::vector<uint32_t> words) {
  Spec spec = host_spec(name, scaled(o, 90));
  uint64_t stop = kDataPs + 3 * rich::kSlotPs + 2 * kUs;
  spec.actions.push_back({stop, [](Board& b) { b.stop_exp_clock(); }});
  spec.actions.push_back({stop + 5 * kUs, [](Board& b) { b.start_exp_clock(); }});
  spec.excused_first = 0;
  spec.excused_last = 5;
  spec.prepare = [words](Spec& s, const rich::Scenario& scenario) {
    uint64_t last_word = 0;
    for (auto& stream : scenario.links)
      if (!stream.words.empty()) last_word = std::max(last_word, kLeadPs + stream.words.back().start_ps);
    auto& counts = s.host->add("counts", last_word + 110 * kUs);
    counts.write(kSnapshot, 0);
    for (uint32_t address : words) counts.read(address);
  };
  return spec;
}

// data of the k-th read of the counts request, after its SNAPSHOT write
bool count_read(tb::Host& host, size_t k, uint32_t& value, Checker& checker) {
  const tb::HostRequest* r = host.find("counts");
  if (!checker.check(r && r->replied && r->reply.results.size() > k + 1, "the counts request was not answered"))
    return false;
  value = r->reply.results[k + 1].data;
  return true;
}

// Every event dispatched to the fit engines must end as a primitive, as an
// event skipped at the builder's deadline, or in the count of events lost in
// a reset. The events that the reset caught are lost, and no more of them
// than the model's primitives that never reached port A.
tb::Register reset_lost_events_test("reset_lost_events", "short", [](const Options& o, Checker& c) {
  Spec spec = exp_reset_counts("reset_lost_events", o,
                               {counter_address(2, 26), counter_address(2, 27), counter_address(2, 28),
                                counter_address(2, 9), counter_address(1, 1)});
  auto host_pointer = spec.host;
  spec.final_check = [host_pointer](Board&, const rich::Scenario&, const rich::ModelOutput& expected,
                                    const std::vector<tb::ReceivedPrimitive>& received, Checker& checker) {
    uint32_t lost = 0, dispatched = 0, finished = 0, sent = 0, missing = 0;
    if (!count_read(*host_pointer, 0, lost, checker) || !count_read(*host_pointer, 1, dispatched, checker) ||
        !count_read(*host_pointer, 2, finished, checker) || !count_read(*host_pointer, 3, sent, checker) ||
        !count_read(*host_pointer, 4, missing, checker))
      return;
    std::set<uint64_t> on_wire;
    for (auto& r : received) on_wire.insert(ticks(r.primitive.time, 0));
    uint32_t never_sent = 0;
    for (auto& p : expected.primitives) never_sent += on_wire.count(ticks(p.time, 0)) == 0;
    std::printf("  events dispatched %u, finished %u, lost in resets %u; %u sent, %u missing since the fit_clk "
                "reset, %u model primitives never sent\n",
                dispatched, finished, lost, sent, missing, never_sent);
    checker.check(lost > 0, "no event counted lost after a reset in mid-traffic");
    checker.check(((dispatched - finished) & 0xFFFFFF) == lost,
                  "%u events dispatched and %u finished, but %u counted lost", dispatched, finished, lost);
    checker.check(sent == received.size(), "port A counted %u primitives sent, the wire shows %zu", sent,
                  received.size());
    checker.check(finished == sent + missing, "%u events finished, but %u sent and %u skipped", finished, sent,
                  missing);
    checker.check(lost <= never_sent, "%u events counted lost, but only %u model primitives were never sent", lost,
                  never_sent);
  };
  return run_spec(o, c, spec);
});

// Primitives wait in port A's packer when the experiment clock stops, so their
// datagram starts after the timebase has restarted with the group_clk reset.
// They are counted as sent without an age, so no primitive is late, the worst
// age stays within the budget, the last latency bin stays empty and led[3]
// stays dark.
tb::Register reset_ages_test("reset_ages", "short", [](const Options& o, Checker& c) {
  Spec spec = exp_reset_counts("reset_ages", o,
                               {counter_address(2, 9), counter_address(2, 10), counter_address(2, 11),
                                0x26000 + 4 * 511});
  auto host_pointer = spec.host;
  spec.final_check = [host_pointer](Board& board, const rich::Scenario&, const rich::ModelOutput&,
                                    const std::vector<tb::ReceivedPrimitive>& received, Checker& checker) {
    uint32_t sent = 0, late = 0, worst = 0, last_bin = 0;
    if (!count_read(*host_pointer, 0, sent, checker) || !count_read(*host_pointer, 1, late, checker) ||
        !count_read(*host_pointer, 2, worst, checker) || !count_read(*host_pointer, 3, last_bin, checker))
      return;
    std::printf("  %u sent, %u late, worst age %u ticks, %u in the last latency bin\n", sent, late, worst, last_bin);
    checker.check(sent == received.size(), "port A counted %u primitives sent, the wire shows %zu", sent,
                  received.size());
    checker.check(late == 0, "%u primitives counted late across the group_clk reset", late);
    checker.check(worst <= 10000, "worst age %u ticks across the group_clk reset", worst);
    checker.check(last_bin == 0, "%u ages in the last latency bin", last_bin);
    checker.check((board.dut().led & 0x8) == 0, "led[3] lit after the group_clk reset");
  };
  return run_spec(o, c, spec);
});

// The oscillator stops for 3 us once the traffic has drained, which resets
// sys_clk and with it the register bus, but no setting. A request that
// arrives while sys_clk is in reset must be lost, and from the first answered
// request on every one is answered with the values written before the reset
// and the sys_clk reset flag set. Then each PHY
// receive clock stops for 2 us, and port B takes requests again once its
// clock runs. The reset of sys_clk in mid-traffic is the reset_sys test.
tb::Register host_reset_sys_test("host_reset_sys", "short", [](const Options& o, Checker& c) {
  Spec spec = host_spec("host_reset_sys", scaled(o, 40));
  spec.host->silence_ps = 20 * kUs;
  constexpr int kProbes = 14, kStatusReads = 60;

  spec.prepare = [](Spec& s, const rich::Scenario& scenario) {
    uint64_t last_word = 0;
    for (auto& stream : scenario.links)
      if (!stream.words.empty()) last_word = std::max(last_word, kLeadPs + stream.words.back().start_ps);
    const uint64_t stop = last_word + 40 * kUs;
    s.actions.push_back({stop, [](Board& b) { b.stop_osc(); }});
    s.actions.push_back({stop + 3 * kUs, [](Board& b) { b.start_osc(); }});
    tb::Host& host = *s.host;

    auto& before = host.add("before", stop - 20 * kUs);
    before.write(kScratch, 0x5CA7C4).write(0x300, 77).read_value(kScratch, 0x5CA7C4).read_value(0x300, 77);

    auto& lost = host.add("in reset", stop + kUs);
    lost.write(kScratch, 0xBAD).write(0x304, 55);
    lost.answer = tb::HostRequest::kSilent;
    lost.independent = true;

    // probes back to back on the wire from the oscillator restart on; those
    // that reach the board well after the reset end must be answered
    for (int k = 0; k < kProbes; k++) {
      auto& p = host.add("probe " + std::to_string(k), stop + 3 * kUs);
      p.independent = true;
      p.answer = k < 8 ? tb::HostRequest::kMaybe : tb::HostRequest::kAnswered;
      p.read_value(kStatus, 0).read_value(kScratch, 0x5CA7C4).read_value(0x300, 77).read_value(0x304, 100);
      p.read_value(kSysReset, 1);
    }

    // port A receive clock lost, seen in STATUS, then port B's own
    const uint64_t rx_stop = stop + 40 * kUs;
    s.actions.push_back({rx_stop, [](Board& b) { b.stop_rx_clock(0); }});
    s.actions.push_back({rx_stop + 2 * kUs, [](Board& b) { b.start_rx_clock(0); }});
    s.actions.push_back({rx_stop + 20 * kUs, [](Board& b) { b.stop_rx_clock(1); }});
    s.actions.push_back({rx_stop + 22 * kUs, [](Board& b) { b.start_rx_clock(1); }});
    // the request is in the buffer before the clock stops and its reads span the stop
    auto& a_lost = host.add("port A clock lost", rx_stop - 6 * kUs);
    for (int k = 0; k < kStatusReads; k++) a_lost.read(kStatus);
    a_lost.check = [](Board&, const tb::RegisterReply& reply, Checker& checker) {
      int flagged = 0;
      for (auto& r : reply.results) flagged += (r.data & 0x08) != 0;
      std::printf("  STATUS shows port A's receive clock lost in %d of %u reads\n", flagged, unsigned(reply.count));
      checker.check(flagged > 0, "STATUS never shows port A's receive clock lost");
    };
    auto& b_first = host.add("port B first", rx_stop + 21 * kUs);
    b_first.independent = true;
    b_first.answer = tb::HostRequest::kMaybe;
    b_first.read(kStatus);
    auto& b_next = host.add("port B next", rx_stop + 24 * kUs);
    b_next.independent = true;
    b_next.read_value(kStatus, 0);
    auto& counters = host.add("counters", rx_stop + 30 * kUs);
    counters.write(kSnapshot, 0).read_value(counter_address(2, 16), 1).read_value(counter_address(2, 21), 1);
  };

  auto host_pointer = spec.host;
  spec.final_check = [host_pointer](Board&, const rich::Scenario&, const rich::ModelOutput&,
                                    const std::vector<tb::ReceivedPrimitive>&, Checker& checker) {
    int first = -1;
    for (int k = 0; k < kProbes; k++) {
      const tb::HostRequest* p = host_pointer->find("probe " + std::to_string(k));
      if (!checker.check(p, "probe %d missing", k)) return;
      if (p->replied && first < 0) first = k;
      if (first >= 0) checker.check(p->replied, "probe %d lost after probe %d was answered", k, first);
    }
    const tb::HostRequest* b_first = host_pointer->find("port B first");
    std::printf("  first probe answered after the sys_clk reset: %d of %d; first request after port B's clock came "
                "back %s\n",
                first, kProbes, b_first && b_first->replied ? "answered" : "lost");
  };
  return run_spec(o, c, spec);
});

// A grouping window, a fit band, port A's latency budget and SCRATCH are
// written during the link lead-in, and then the oscillator stops for 3 us,
// which resets sys_clk. Every value must read back as written, the sys_clk
// reset flag must be set until a write clears it, and every primitive of the
// run must match the model with the written settings, so the domain copies
// kept them too.
tb::Register host_sys_reset_settings_test("host_sys_reset_settings", "short", [](const Options& o, Checker& c) {
  Spec spec = host_spec("host_sys_reset_settings", scaled(o, 40));
  const uint32_t window = 40, band = 52, budget = 9000;
  spec.model.window = window;
  spec.model.fit.band = band;

  // The wider window makes more candidates, and four places deny some of
  // them. Which ones depends on the engines' timing, so the wire tells the
  // model, which then checks that each of them was a candidate.
  spec.overflow_from_wire = true;
  const uint64_t stop = 30 * kUs;
  spec.actions.push_back({stop, [](Board& b) { b.stop_osc(); }});
  spec.actions.push_back({stop + 3 * kUs, [](Board& b) { b.start_osc(); }});
  tb::Host& host = *spec.host;

  auto& before = host.add("before", kHostStartPs);
  before.read_value(kSysReset, 0);
  before.write(0x400, window).write(0x500, band).write(0x124, budget).write(kScratch, 0x5E77);
  before.read_value(0x400, window).read_value(0x500, band);

  auto& after = host.add("after", stop + 40 * kUs);
  after.independent = true;
  after.read_value(kStatus, 0).read_value(kSysReset, 1);
  after.read_value(0x400, window).read_value(0x500, band).read_value(0x124, budget).read_value(kScratch, 0x5E77);
  after.write(kSysReset, 0).read_value(kSysReset, 1).write(kSysReset, 1).read_value(kSysReset, 0);

  // the written settings must change the primitives, or the comparison
  // would not show that the domain copies kept them
  spec.prepare = [](Spec& s, const rich::Scenario& scenario) {
    rich::ModelConfig defaults;
    rich::ModelOutput with = rich::expected_output(scenario, s.model, s.timing);
    rich::ModelOutput without = rich::expected_output(scenario, defaults, s.timing);
    std::map<uint64_t, const rich::Primitive*> old_by_time;
    for (auto& p : without.primitives) old_by_time[ticks(p.time, s.generator.start_slot)] = &p;
    int changed = 0;
    for (auto& p : with.primitives) {
      auto it = old_by_time.find(ticks(p.time, s.generator.start_slot));
      changed += it == old_by_time.end() || !tb::same(p, *it->second);
    }
    std::printf("  %zu primitives, %d of them changed by the settings written before the sys_clk reset\n",
                with.primitives.size(), changed);
    if (changed == 0) s.minimum_primitives = INT32_MAX;
  };
  return run_spec(o, c, spec);
});

// Two clause 22 PHYs on the MDIO pins. A write and two reads through
// MDIO_COMMAND and MDIO_STATUS, a command refused while a frame runs, and
// the frames and MDC as the PHYs see them.
tb::Register host_mdio_test("host_mdio", "short", [](const Options& o, Checker& c) {
  Spec spec = host_spec("host_mdio", scaled(o, 8));
  auto phy_a = std::make_shared<tb::MdioPhy>(1);
  auto phy_b = std::make_shared<tb::MdioPhy>(2);
  spec.quiet_slots = 4;
  tb::Host& host = *spec.host;
  auto command = [](bool read, uint32_t phy, uint32_t reg, uint32_t data) {
    return (read ? 0x80000000u : 0u) | (phy & 0x1F) << 21 | (reg & 0x1F) << 16 | (data & 0xFFFF);
  };
  const uint32_t write_a = command(false, 1, 4, 0x1DE1), read_b = command(true, 2, 3, 0), read_a = command(true, 1, 4, 0);
  const uint64_t frame_ps = 40 * kUs;   // 64 bit times of 512 ns and a margin

  auto& start = host.add("write", kHostStartPs);
  start.read_value(kMdioStatus, 0).write(kMdioCommand, write_a).read(kMdioStatus);
  start.write(kMdioCommand, read_b, tb::kStatusBusy).read_value(kMdioCommand, write_a);
  start.check = [](Board&, const tb::RegisterReply& reply, Checker& checker) {
    if (reply.count >= 3)
      checker.check(reply.results[2].data >> 31, "MDIO_STATUS %08x not busy right after the command", reply.results[2].data);
  };
  auto& written = host.add("write done");
  written.gap_ps = frame_ps;
  written.read_value(kMdioStatus, 0).write(kMdioCommand, read_b).read(kMdioStatus);
  written.check = [](Board&, const tb::RegisterReply& reply, Checker& checker) {
    if (reply.count >= 3)
      checker.check(reply.results[2].data >> 31, "MDIO_STATUS %08x not busy right after the command", reply.results[2].data);
  };
  auto& read_done = host.add("read B done");
  read_done.gap_ps = frame_ps;
  read_done.read_value(kMdioStatus, 0x1000 + 0x0101 * 3).write(kMdioCommand, read_a);
  auto& read_a_done = host.add("read A done");
  read_a_done.gap_ps = frame_ps;
  read_a_done.read_value(kMdioStatus, 0x1DE1);

  spec.prepare = [phy_a, phy_b](Spec&, const rich::Scenario&) {};
  spec.watch = [phy_a, phy_b](Board& b, uint64_t) {
    if (b.mdio_phys.empty()) b.mdio_phys = {phy_a.get(), phy_b.get()};
  };
  spec.final_check = [phy_a, phy_b, write_a](Board& b, const rich::Scenario&, const rich::ModelOutput&,
                                             const std::vector<tb::ReceivedPrimitive>&, Checker& checker) {
    b.mdio_phys.clear();
    const tb::MdioPhy& bus = *phy_a;
    if (!checker.check(bus.frames.size() == 3, "%zu MDIO frames seen, 3 commands given", bus.frames.size())) return;
    const struct {
      bool read;
      uint8_t phy, reg;
    } want[3] = {{false, 1, 4}, {true, 2, 3}, {true, 1, 4}};
    for (int k = 0; k < 3; k++) {
      const tb::MdioPhy::Frame& f = bus.frames[size_t(k)];
      checker.check(f.well_formed, "MDIO frame %d: %s", k, f.error.c_str());
      checker.check(f.read == want[k].read && f.phy == want[k].phy && f.reg == want[k].reg,
                    "MDIO frame %d: %s of PHY %u register %u", k, f.read ? "read" : "write", f.phy, f.reg);
      std::printf("  MDIO frame %d: %s PHY %u register %u data %04x, %.2f us\n", k, f.read ? "read" : "write", f.phy,
                  f.reg, f.data, double(f.end_ps - f.start_ps) / double(kUs));
    }
    checker.check(bus.frames[0].data == (write_a & 0xFFFF), "MDIO write carried %04x", bus.frames[0].data);
    checker.check(phy_a->registers[4] == 0x1DE1, "PHY A register 4 holds %04x", phy_a->registers[4]);
    checker.check(phy_b->registers[4] == 0x1000 + 0x0101 * 4, "PHY B register 4 changed to %04x", phy_b->registers[4]);
    checker.check(bus.mdc_rising == 3 * 64, "%" PRIu64 " MDC rising edges for 3 frames of 64 bit times",
                  bus.mdc_rising);
    checker.check(bus.mdc_min_period_ps >= 511000 && bus.mdc_max_period_ps <= 513000,
                  "MDC period %.1f to %.1f ns, sys_clk / 64 is 512 ns", double(bus.mdc_min_period_ps) / 1000.0,
                  double(bus.mdc_max_period_ps) / 1000.0);
    checker.check(bus.worst_setup_ps >= 10000 && bus.worst_hold_ps >= 10000,
                  "MDIO driven %.1f ns before and %.1f ns after a rising MDC edge, clause 22 needs 10 ns",
                  bus.worst_setup_ps / 1000.0, bus.worst_hold_ps / 1000.0);
    checker.check(bus.contention == 0 && phy_b->contention == 0, "MDIO driven from both sides at %" PRIu64 " edges",
                  bus.contention + phy_b->contention);
  };
  return run_spec(o, c, spec);
});

// Port A header settings written back to back while datagrams leave. Every
// write gives its register a value that no other write uses, so the fields of
// a frame name the register state that its header was taken from.

struct HeaderWrite {
  uint32_t address;
  uint32_t value;
  uint64_t time_ps = 0;   // from the response, see header_write_times
};

constexpr uint32_t kHeaderRegisters[8] = {0x100, 0x104, 0x108, 0x10C, 0x110, 0x114, 0x118, 0x11C};
constexpr uint32_t kHeaderDefaults[8] = {0x0200, 0x00524943, 0xC0A80A02, 0xFFFF, 0xFFFFFFFF, 0xC0A80A01, 0x13881388, 64};

// Seven writes in twelve go to the TTL and the two IP addresses, which the
// IPv4 header checksum covers. The TTL has only 255 values, so it is written
// least often.
constexpr uint32_t kHeaderOrder[12] = {0x11C, 0x114, 0x108, 0x118, 0x114, 0x108,
                                       0x104, 0x114, 0x108, 0x110, 0x100, 0x10C};

uint32_t header_value(uint32_t address, uint32_t n) {
  switch (address) {
    case 0x100: return 0x4000 + n;
    case 0x104: return 0x00520000 + n;
    case 0x108: return 0x0A000000 + n;
    case 0x10C: return 0x8000 + n;
    case 0x110: return 0xFF000000 + n;
    case 0x114: return 0x0B000000 + n;
    case 0x118: return (0x1000 + n) << 16 | (0x3000 + n);
    default: return 65 + n / 12;
  }
}

// The eight register values that a port A frame carries, in kHeaderRegisters
// order, with its IPv4 header checksum judged.
struct FrameHeader {
  uint64_t start_ps = 0;
  uint32_t fields[8] = {};
  bool checksum_ok = false;
};

bool frame_header(const tb::WireFrame& frame, FrameHeader& out) {
  const std::vector<uint8_t>& b = frame.bytes;
  if (b.size() < 8 + 14 + 20 + 8) return false;
  const uint8_t* mac = b.data() + 8;
  if (mac[12] != 0x08 || mac[13] != 0x00) return false;
  const uint8_t* ip = mac + 14;
  auto word = [](const uint8_t* p) { return uint32_t(p[0]) << 24 | p[1] << 16 | p[2] << 8 | p[3]; };
  out.start_ps = frame.start_ps;
  out.fields[0] = uint32_t(mac[6]) << 8 | mac[7];
  out.fields[1] = word(mac + 8);
  out.fields[2] = word(ip + 12);
  out.fields[3] = uint32_t(mac[0]) << 8 | mac[1];
  out.fields[4] = word(mac + 2);
  out.fields[5] = word(ip + 16);
  out.fields[6] = word(ip + 20);
  out.fields[7] = ip[8];
  out.checksum_ok = tb::ones_complement_sum(ip, 20) == 0xFFFF;
  return true;
}

// The pins do not show when a write ran, but port B sends the response a
// fixed time after the last access, and every access takes 26 sys_clk cycles.
// Access k of N is therefore taken to run (N - k) accesses before the
// response starts, which is exact up to one constant for all of them.
constexpr int kAccessCycles = 26;

tb::Register port_a_header_test("port_a_header_writes", "short", [](const Options& o, Checker& c) {
  Spec spec = host_spec("port_a_header_writes", scaled(o, 1260));
  const int requests = std::max(2, int(spec.generator.events / 105));
  bool plant = false;
  for (auto& arg : o.plusargs) plant |= arg == "+plant_port_a_header";
  const double cycle_ps = 8000.0 / (1.0 + spec.board.osc_ppm * 1e-6);
  tb::Host& host = *spec.host;

  // Datagrams leave 50 cycles after their first primitive, so port A is busy
  // with short frames and many frame starts fall inside the write trains.
  auto& flush = host.add("flush time", kHostStartPs);
  flush.write(0x120, 50).read_value(0x120, 50);

  auto writes = std::make_shared<std::vector<HeaderWrite>>();
  for (int r = 0; r < requests; r++) {
    auto& train = host.add("train " + std::to_string(r), r == 0 ? kDataPs + 20 * kUs : 0);
    train.overlap = r > 0;
    for (size_t k = 0; k < tb::kMaxAccesses; k++) {
      uint32_t n = uint32_t(writes->size());
      uint32_t address = kHeaderOrder[n % 12];
      writes->push_back({address, header_value(address, n)});
      train.write(address, writes->back().value);
    }
  }
  auto& settle = host.add("settled");
  for (int f = 0; f < 8; f++) settle.read(kHeaderRegisters[f]);

  auto host_pointer = spec.host;
  spec.final_check = [host_pointer, writes, cycle_ps, requests, plant](
                         Board& board, const rich::Scenario&, const rich::ModelOutput&,
                         const std::vector<tb::ReceivedPrimitive>&, Checker& checker) {
    // write times from the responses
    for (int r = 0; r < requests; r++) {
      const tb::HostRequest* train = host_pointer->find("train " + std::to_string(r));
      if (!checker.check(train && train->replied, "write train %d not answered", r)) return;
      for (size_t k = 0; k < tb::kMaxAccesses; k++)
        (*writes)[size_t(r) * tb::kMaxAccesses + k].time_ps =
            train->reply.start_ps - uint64_t(double((tb::kMaxAccesses - k) * kAccessCycles) * cycle_ps);
    }

    // value of each register after write j, and the write that set a value
    std::map<std::pair<uint32_t, uint32_t>, int> setter;
    for (int f = 0; f < 8; f++) setter[{kHeaderRegisters[f], kHeaderDefaults[f]}] = -1;
    for (size_t j = 0; j < writes->size(); j++) setter[{(*writes)[j].address, (*writes)[j].value}] = int(j);
    auto state_after = [&](int j, int field) {
      uint32_t value = kHeaderDefaults[field];
      for (int i = 0; i <= j; i++)
        if ((*writes)[size_t(i)].address == kHeaderRegisters[field]) value = (*writes)[size_t(i)].value;
      return value;
    };

    // The header must be the register state after one write, later frames
    // must not go back to an earlier state, and that state must have been in
    // place within kHeaderLagPs before the frame started.
    constexpr uint64_t kHeaderLagPs = 6 * kUs, kHeaderLeadPs = kUs / 2;
    int previous = -1, frames = 0, bad_sums = 0, mixed = 0, stale = 0, inside = 0;
    std::map<int, std::pair<int, int>> by_offset;   // nearest write, in cycles: frames, bad checksums
    for (const tb::WireFrame& frame : board.port_a.frames) {
      FrameHeader header;
      if (!frame_header(frame, header)) continue;
      frames++;

      // +plant_port_a_header gives the tenth frame the destination IP of a
      // later write, which the state checks must refuse
      if (plant && frames == 10)
        for (auto w = writes->rbegin(); w != writes->rend(); ++w)
          if (w->address == 0x114) {
            header.fields[5] = w->value;
            break;
          }
      int state = -1;
      bool known = true;
      for (int f = 0; f < 8; f++) {
        auto it = setter.find({kHeaderRegisters[f], header.fields[f]});
        if (it == setter.end()) {
          known = false;
          checker.fail("port A frame at %.3f us: register %03x value %08x was never written",
                       double(header.start_ps) / double(kUs), kHeaderRegisters[f], header.fields[f]);
        } else {
          state = std::max(state, it->second);
        }
      }
      if (!known) continue;
      bool whole = true;
      for (int f = 0; f < 8; f++) whole &= header.fields[f] == state_after(state, f);
      if (!whole && ++mixed <= 5)
        checker.fail("port A frame at %.3f us mixes the header fields of more than one register state",
                     double(header.start_ps) / double(kUs));
      checker.check(state >= previous, "port A frame at %.3f us carries the state after write %d, an earlier frame "
                    "the state after write %d", double(header.start_ps) / double(kUs), state, previous);
      previous = std::max(previous, state);
      if (state >= 0) {
        bool early = (*writes)[size_t(state)].time_ps > header.start_ps + kHeaderLeadPs;
        bool late = size_t(state + 1) < writes->size() &&
                    (*writes)[size_t(state + 1)].time_ps + kHeaderLagPs < header.start_ps;
        if ((early || late) && ++stale <= 5)
          checker.fail("port A frame at %.3f us carries the state after write %d at %.3f us, which does not hold "
                       "near the frame start", double(header.start_ps) / double(kUs), state,
                       double((*writes)[size_t(state)].time_ps) / double(kUs));
      }
      if (!header.checksum_ok) bad_sums++;

      // offset to the nearest write, which lies within half an access
      // inside a train
      int64_t nearest = INT64_MAX;
      for (auto& w : *writes) {
        int64_t d = int64_t(header.start_ps) - int64_t(w.time_ps);
        if (std::llabs(d) < std::llabs(nearest)) nearest = d;
      }
      int offset = int(std::lround(double(nearest) / cycle_ps));
      if (offset <= -kAccessCycles / 2 || offset > kAccessCycles / 2) continue;
      inside++;
      by_offset[offset].first++;
      by_offset[offset].second += !header.checksum_ok;
    }

    std::printf("  %d IPv4 frames on port A, %d of them inside a write train, %zu writes\n", frames, inside,
                writes->size());
    std::printf("  frame start less the nearest write, sys_clk cycles: frames, bad checksums\n");
    for (auto& [offset, counts] : by_offset) std::printf("    %+3d: %3d %3d\n", offset, counts.first, counts.second);
    std::printf("  %d bad checksums, %d frames mixing register states, %d with a state from far off their start\n",
                bad_sums, mixed, stale);
    int missed = 0;
    for (int offset = 1 - kAccessCycles / 2; offset <= kAccessCycles / 2; offset++) missed += by_offset.count(offset) == 0;
    checker.check(missed == 0, "%d offsets of the %d between two writes had no frame start", missed, kAccessCycles);
    checker.check(bad_sums == 0, "%d port A frames with a bad IPv4 header checksum", bad_sums);
    checker.check(mixed == 0, "%d port A frames mix register states", mixed);
    checker.check(stale == 0, "%d port A frames carry a register state from far off their start", stale);
  };
  return run_spec(o, c, spec);
});

// keep_hits of 0 with an absorb band inside the seed band can leave the last
// sub-event of a candidate without hits. The register file stores 1 for a
// write of 0, so the settings written in the lead-in and again under traffic
// must read back 1 and the board must follow the model with keep_hits 1.
tb::Register seed_keep_hits_test("seed_keep_hits", "short", [](const Options& o, Checker& c) {
  Spec spec = host_spec("seed_keep_hits", scaled(o, 240));
  spec.generator.two_ring_fraction = 0.45;
  spec.generator.three_ring_fraction = 0.2;
  spec.overflow_from_wire = true;
  const uint16_t absorb_low = 220, absorb_high = 300;
  spec.model.seed.absorb_low = absorb_low;
  spec.model.seed.absorb_high = absorb_high;
  spec.model.seed.keep_hits = 1;
  tb::Host& host = *spec.host;

  auto& lead = host.add("seed settings", kHostStartPs);
  lead.write(0x568, absorb_low).write(0x56C, absorb_high).write(0x574, 0);
  lead.read_value(0x560, 164).read_value(0x564, 369).read_value(0x568, absorb_low).read_value(0x56C, absorb_high);
  lead.read_value(0x574, 1);

  auto& traffic = host.add("keep_hits under traffic", kDataPs + 3 * rich::kSlotPs);
  traffic.write(0x574, 0).read_value(0x574, 1).read_value(0x568, absorb_low);

  // without keep_hits 1 some candidates end in an empty sub-event, or the
  // run would not show the clamp
  spec.prepare = [](Spec& s, const rich::Scenario& scenario) {
    rich::ModelConfig unclamped = s.model;
    unclamped.seed.keep_hits = 0;
    rich::ModelOutput output = rich::expected_output(scenario, unclamped, s.timing);
    int candidates = 0, empty = 0;
    for (auto& event : output.events) {
      if (!event.candidate) continue;
      candidates++;
      rich::SeedOutcome outcome = rich::seed_search(event.record, unclamped.seed);
      empty += !outcome.sub_events.empty() && outcome.sub_events.back().hits.empty();
    }
    std::printf("  %d candidates, %d of them end in a sub-event without hits when keep_hits is 0\n", candidates, empty);
    if (empty == 0) s.minimum_primitives = INT32_MAX;

    uint64_t last_word = 0;
    for (auto& stream : scenario.links)
      if (!stream.words.empty()) last_word = std::max(last_word, kLeadPs + stream.words.back().start_ps);
    auto& counts = s.host->add("counts", last_word + 110 * kUs);
    counts.write(kSnapshot, 0);
    counts.read(counter_address(1, 1)).read(counter_address(2, 27)).read(counter_address(2, 28));
    counts.read_value(0x574, 1);
  };

  // an engine stopped on an empty sub-event leaves its events to the
  // builder's deadline
  auto host_pointer = spec.host;
  spec.final_check = [host_pointer](Board&, const rich::Scenario&, const rich::ModelOutput&,
                                    const std::vector<tb::ReceivedPrimitive>&, Checker& checker) {
    uint32_t missing = 0, dispatched = 0, finished = 0;
    if (!count_read(*host_pointer, 0, missing, checker) || !count_read(*host_pointer, 1, dispatched, checker) ||
        !count_read(*host_pointer, 2, finished, checker))
      return;
    std::printf("  events dispatched %u, finished %u, missing %u\n", dispatched, finished, missing);
    checker.check(missing == 0, "%u events counted missing", missing);
    checker.check(dispatched == finished, "%u events dispatched, %u finished", dispatched, finished);
  };
  return run_spec(o, c, spec);
});

// Twenty-four full-rate slots, four more than full_rate_long, so the link
// queues overflow well inside the run and bursts are lost both in part and
// whole. The queue-full counter of each link must count every hit that the
// wire shows lost for lack of room, those of bursts lost at their header
// included.
tb::Register queue_full_count_test("queue_full_count", "short", [](const Options& o, Checker& c) {
  Spec spec = nominal("queue_full_count", scaled(o, 1300));
  spec.generator.burst_first_slot = 1;
  spec.generator.burst_slots = 24;
  spec.queue_full_from_wire = true;
  spec.missing_from_wire = true;
  spec.read_overload_counters = true;
  spec.queue_full_exact = true;
  return run_spec(o, c, spec);
});

// Counter words by name, as the register map of the interface document
// (section Counters) lists them. The map is read from the document itself,
// or from +register_map=FILE, so a counter that a unit adds is found where
// the map puts it, and a test fails by name when the map lacks it.

constexpr const char* kDomainClocks[3] = {"group_clk", "fit_clk", "sys_clk"};

// lower case, spaces for underscores and hyphens, no plural s
std::string counter_key(const std::string& name) {
  std::string key;
  for (char ch : name) {
    if (ch == '`') continue;
    if (ch == '_' || ch == '-' || std::isspace(uint8_t(ch))) ch = ' ';
    if (ch == ' ' && (key.empty() || key.back() == ' ')) continue;
    key += char(std::tolower(uint8_t(ch)));
  }
  while (!key.empty() && key.back() == ' ') key.pop_back();
  if (key.size() > 1 && key.back() == 's') key.pop_back();
  return key;
}

struct CounterMap {
  std::string path;
  std::string error;
  std::map<std::pair<int, std::string>, int> words;   // (domain, name key) to word

  bool find(int domain, const std::string& name, uint32_t& address) const {
    auto it = words.find({domain, counter_key(name)});
    if (it == words.end()) return false;
    address = counter_address(domain, it->second);
    return true;
  }
};

// Rows of the section's list table whose words cell is one range "a to b"
// and whose names, after the unit labels and the parentheses are taken out,
// are exactly b - a + 1. The other rows are left out.
CounterMap load_counter_map(const std::string& path) {
  CounterMap map;
  map.path = path;
  std::ifstream file(path);
  std::vector<std::string> lines;
  for (std::string line; std::getline(file, line);) lines.push_back(line);
  if (lines.empty()) {
    map.error = "cannot read " + path;
    return map;
  }
  size_t at = 0;
  while (at + 1 < lines.size() && !(lines[at] == "Counters" && lines[at + 1].rfind("~~~", 0) == 0)) at++;
  if (at + 1 >= lines.size()) {
    map.error = path + " has no section Counters";
    return map;
  }

  std::vector<std::vector<std::string>> rows;
  for (size_t k = at + 2; k < lines.size(); k++) {
    const std::string& text = lines[k];
    size_t first = text.find_first_not_of(' ');
    if (first == std::string::npos) continue;
    if (text.compare(first, 4, "* - ") == 0) rows.push_back({text.substr(first + 4)});
    else if (!rows.empty() && text.compare(first, 2, "- ") == 0) rows.back().push_back(text.substr(first + 2));
    else if (!rows.empty() && first > 0) rows.back().back() += " " + text.substr(first);
    else if (!rows.empty()) break;
  }

  for (auto& row : rows) {
    if (row.size() != 3) continue;
    int domain = -1;
    for (int d = 0; d < 3; d++)
      if (counter_key(row[0]) == counter_key(kDomainClocks[d])) domain = d;
    int low = 0, high = 0, used = 0;
    if (domain < 0 || std::sscanf(row[1].c_str(), "%d to %d%n", &low, &high, &used) != 2 ||
        used != int(row[1].size()) || high < low)
      continue;
    std::string plain;
    int depth = 0;
    for (char ch : row[2]) {
      if (ch == '(') depth++;
      else if (ch == ')') depth--;
      else if (depth == 0) plain += ch;
    }
    std::vector<std::string> names;
    std::stringstream groups(plain);
    for (std::string group; std::getline(groups, group, ';');) {
      size_t colon = group.rfind(':');
      if (colon != std::string::npos) group = group.substr(colon + 1);
      std::stringstream items(group);
      for (std::string item; std::getline(items, item, ',');) names.push_back(counter_key(item));
    }
    if (int(names.size()) != high - low + 1) continue;
    for (int k = 0; k <= high - low; k++) map.words[{domain, names[size_t(k)]}] = low + k;
  }
  if (map.words.empty()) map.error = path + ": no counter rows read in section Counters";
  return map;
}

const CounterMap& counter_map(const Options& options) {
  static std::map<std::string, CounterMap> loaded;
  std::string path = "doc/interface.rst";
  for (auto& arg : options.plusargs)
    if (arg.rfind("+register_map=", 0) == 0) path = arg.substr(14);
  auto it = loaded.find(path);
  if (it == loaded.end()) it = loaded.emplace(path, load_counter_map(path)).first;
  return it->second;
}

// Counters read by name after a snapshot, once every event has left
struct NamedCounters {
  struct Entry {
    int domain;
    std::string name;
    bool known = false, read = false;
    uint32_t address = 0, value = 0;
  };
  std::vector<Entry> entries;
  std::string map_path, map_error;

  void add(int domain, const std::string& name) { entries.push_back({domain, name}); }

  void request(const CounterMap& map, tb::Host& host, uint64_t at_ps) {
    map_path = map.path;
    map_error = map.error;
    host.add("named counter snapshot", at_ps).write(kSnapshot, 0);
    auto& reads = host.add("named counters");
    for (auto& entry : entries) {
      entry.known = map.find(entry.domain, entry.name, entry.address);
      if (entry.known) reads.read(entry.address);
    }
  }

  void collect(tb::Host& host, Checker& checker) {
    checker.check(map_error.empty(), "register map: %s", map_error.c_str());
    const tb::HostRequest* reads = host.find("named counters");
    size_t next = 0;
    for (auto& entry : entries) {
      if (!checker.check(entry.known, "the register map %s (section Counters) has no %s counter named \"%s\"",
                         map_path.c_str(), kDomainClocks[entry.domain], entry.name.c_str()))
        continue;
      if (reads && reads->replied && next < reads->reply.results.size()) {
        entry.read = reads->reply.results[next].status == tb::kStatusDone;
        entry.value = reads->reply.results[next].data;
      }
      next++;
      checker.check(entry.read, "%s counter \"%s\" at %05x not read", kDomainClocks[entry.domain], entry.name.c_str(),
                    entry.address);
    }
  }

  const Entry* get(const std::string& name) const {
    for (auto& entry : entries)
      if (entry.name == name && entry.read) return &entry;
    return nullptr;
  }

  // the value, or nothing when the counter was not read, which collect has failed already
  bool require(const std::string& name, uint32_t want, Checker& checker) const {
    const Entry* entry = get(name);
    if (!entry) return false;
    return checker.check(entry->value == want, "%s counter \"%s\" reads %u, expected %u", kDomainClocks[entry->domain],
                         name.c_str(), entry->value, want);
  }

  void print() const {
    std::printf("  counters:");
    for (auto& entry : entries) {
      if (entry.read) std::printf(" %s %u,", entry.name.c_str(), entry.value);
      else std::printf(" %s not read,", entry.name.c_str());
    }
    std::printf("\n");
  }
};

uint64_t last_word_pin_ps(const rich::Scenario& scenario) {
  uint64_t last = 0;
  for (auto& stream : scenario.links)
    if (!stream.words.empty()) last = std::max(last, kLeadPs + stream.words.back().start_ps);
  return last;
}

// Model events of the placed multi-ring events, found by their first hit. An
// event that a hit just ahead of it split is left out.
std::map<uint64_t, const rich::ModelEvent*> placed_events(const rich::Scenario& scenario,
                                                          const rich::ModelOutput& expected, uint32_t start_slot) {
  const rich::Run& run = scenario.run;
  std::map<uint64_t, const rich::ModelEvent*> by_time, placed;
  for (auto& event : expected.events) by_time[ticks(event.meta.time, run.config.start_slot)] = &event;
  const uint64_t shift = uint64_t((start_slot - run.config.start_slot) & 0xFFFFFF) * rich::kSlotTicks;
  for (auto& truth : run.events) {
    if (!truth.dense) continue;
    auto it = by_time.upper_bound(truth.first_tick);
    if (it == by_time.begin()) continue;
    --it;
    if (it->second->record.hits.size() == truth.hits) placed[it->first - shift] = it->second;
  }
  return placed;
}

// merger timeline of the model at one hit per 10 ns from each slot's release
struct MergeTimeline {
  std::vector<uint64_t> hit_ps;
  uint64_t backlog_end_ps = 0;   // first slot release after the episode that finds the merger idle

  MergeTimeline(const rich::ModelOutput& model, uint32_t start_slot, uint32_t episode_end_slot) {
    uint64_t free_ps = 0;
    for (auto& slot : model.merge.slots) {
      uint64_t at = std::max(free_ps, slot.release_ps);
      const uint32_t index = (slot.slot - start_slot) & 0xFFFFFF;
      const bool after_episode = index >= episode_end_slot && index < 0x800000;   // lead-in slots come out negative
      if (!backlog_end_ps && after_episode && slot.release_ps >= free_ps)
        backlog_end_ps = free_ps;
      for (uint32_t k = 0; k < slot.hits; k++) hit_ps.push_back(at += 10000);
      free_ps = at;
    }
  }
};

// Builder deadline

// Events of one slot share the arrival stamp, so an event behind a candidate
// in its slot reaches the builder's limit together with it. Every event that
// follows a placed event in its slot is therefore taken out.
void placed_last_in_slot(rich::Run& run) {
  std::vector<int32_t> renumber(run.events.size(), -1);
  std::vector<rich::TruthEvent> kept;
  uint64_t placed_slot = UINT64_MAX;
  for (auto& event : run.events) {
    uint64_t slot = event.first_tick / rich::kSlotTicks;
    if (slot == placed_slot) continue;
    if (event.dense) placed_slot = slot;
    renumber[event.index] = int32_t(kept.size());
    kept.push_back(event);
    kept.back().index = uint32_t(renumber[event.index]);
  }
  std::vector<rich::GeneratedHit> hits;
  for (auto& hit : run.hits) {
    if (hit.event >= 0 && renumber[size_t(hit.event)] < 0) continue;
    hits.push_back(hit);
    if (hit.event >= 0) hits.back().event = renumber[size_t(hit.event)];
  }
  run.events = kept;
  run.hits = hits;
}

// The grouper closes an event at the next hit outside its window, so the last
// event of a slot would wait for the next slot's burst. A noise hit in the
// last tick of every data slot closes it inside its own burst.
void closing_hits(rich::Run& run) {
  for (uint32_t slot = 0; slot + run.config.tail_slots < run.slot_count; slot++) {
    rich::GeneratedHit hit;
    hit.tick = uint64_t(slot + 1) * rich::kSlotTicks - 1;
    hit.channel = uint16_t((slot * 389) % 2048);
    run.hits.push_back(hit);
  }
  std::stable_sort(run.hits.begin(), run.hits.end(), [](const rich::GeneratedHit& a, const rich::GeneratedHit& b) {
    return a.tick != b.tick ? a.tick < b.tick : a.channel < b.channel;
  });
}

// The one-ring primitive that a candidate released at the deadline carries
rich::Primitive fallback_primitive(const rich::ModelEvent& event, const rich::FitConfig& config) {
  rich::FitOutcome outcome = rich::fit_record(event.record, config);
  rich::Primitive primitive;
  primitive.time = event.meta.time;
  primitive.truncated = event.meta.truncated;
  primitive.damage = event.meta.damage & 0xF;
  primitive.ring_count = 1;
  primitive.seed_skipped = true;
  primitive.rings = {{outcome.provisional.center_x, outcome.provisional.center_y, outcome.provisional.radius}};
  return primitive;
}

struct DeadlineRecord {
  std::set<uint64_t> placed, released;   // event times
  uint32_t candidates = 0, later_results = 0;
};

// Limit 8.9 us (budget less the 10.0 us packing delay). At 0.25 MHz with the
// slots shaped as above, a 64-hit candidate ends its candidate turn by about
// 8.3 us after its slot's first SOB and has its first seed result from about
// 9.9 us, and every event that is no candidate is done by 5 us.
constexpr uint32_t kDeadlineBudget = kPackingDelay + 890;
constexpr uint32_t kBudgetRegister = 0x520;

// The missing-event budget, written during the link lead-in. +deadline_budget=N
// writes N instead, also in a test that leaves the budget at its reset value.
void write_budget(const Options& options, Spec& spec, uint32_t budget) {
  for (auto& arg : options.plusargs)
    if (arg.rfind("+deadline_budget=", 0) == 0) budget = uint32_t(std::strtoul(arg.c_str() + 17, nullptr, 0));
  if (!budget) return;
  const uint32_t stored = stored_value(kBudgetRegister, budget, 16);
  spec.limit_ps = stored > kPackingDelay ? uint64_t(stored - kPackingDelay) * 10000ull : 0;
  auto& setting = spec.host->add("budget", kHostStartPs);
  setting.write(kBudgetRegister, budget).read_value(kBudgetRegister, stored);
  setting.check = [](Board& b, const tb::RegisterReply&, Checker& checker) {
    checker.check(b.now() < kDataPs, "budget written only at %.1f us, after the first burst", double(b.now()) / double(kUs));
  };
}

// Every candidate leaves either complete, as the model has it, or at the
// deadline as the one-ring primitive of its provisional result with byte 5
// bit 4 set. At least three in four of the placed 64-hit candidates must take
// the deadline, each counted in seed_deadline, and every other event must be
// untouched.
tb::Register deadline_test("deadline_fallback", "short", [](const Options& o, Checker& c) {
  Spec spec = host_spec("deadline_fallback", scaled(o, 60));
  // the test names its own deadline releases, from its lower budget
  spec.overflow_from_wire = false;
  spec.generator.event_rate_hz = 0.25e6;
  spec.generator.dense_from_ns = 0.0;
  spec.generator.dense_period = 3;
  spec.generator.dense_count = 1;
  spec.shape_run = [](rich::Run& run) {
    placed_last_in_slot(run);
    closing_hits(run);
  };
  write_budget(o, spec, kDeadlineBudget);

  auto counters = std::make_shared<NamedCounters>();
  for (const char* name : {"seed deadline", "missing", "dropped results", "candidate overflows", "candidates"})
    counters->add(1, name);
  auto record = std::make_shared<DeadlineRecord>();
  const CounterMap* map = &counter_map(o);
  const uint32_t start_slot = spec.generator.start_slot;
  spec.prepare = [counters, record, map, start_slot](Spec& s, const rich::Scenario& scenario) {
    counters->request(*map, *s.host, last_word_pin_ps(scenario) + 120 * kUs);
    rich::ModelOutput plan = rich::expected_output(scenario, s.model, s.timing);
    for (auto& [key, event] : placed_events(scenario, plan, start_slot))
      if (event->candidate) record->placed.insert(key);
  };

  const rich::FitConfig fit = spec.model.fit;
  spec.adjust_expected = [record, fit, start_slot](rich::ModelOutput& expected,
                                                   const std::vector<tb::ReceivedPrimitive>& received) {
    std::map<uint64_t, const rich::Primitive*> wire;
    for (auto& r : received) wire[ticks(r.primitive.time, start_slot)] = &r.primitive;
    std::map<uint64_t, rich::Primitive*> model;
    for (auto& p : expected.primitives) model[ticks(p.time, start_slot)] = &p;
    for (auto& event : expected.events) {
      if (!event.candidate || event.seed_overflow) continue;
      record->candidates++;
      uint64_t key = ticks(event.meta.time, start_slot);
      rich::Primitive fallback = fallback_primitive(event, fit);
      auto seen = wire.find(key);
      auto want = model.find(key);
      if (seen == wire.end() || want == model.end() || !tb::same(*seen->second, fallback)) continue;
      *want->second = fallback;
      record->released.insert(key);
      record->later_results += uint32_t(event.results.size());
    }
  };

  auto host = spec.host;
  spec.final_check = [counters, record, host](Board&, const rich::Scenario&, const rich::ModelOutput& expected,
                                              const std::vector<tb::ReceivedPrimitive>&, Checker& checker) {
    size_t placed_released = 0;
    for (uint64_t key : record->placed) placed_released += record->released.count(key);
    std::printf("  %zu placed 64-hit candidates, %zu of them released at the deadline; %zu of %u candidates in all\n",
                record->placed.size(), placed_released, record->released.size(), record->candidates);
    checker.check(record->placed.size() >= 8, "only %zu placed candidates in the run", record->placed.size());
    checker.check(4 * placed_released >= 3 * record->placed.size(),
                  "%zu of %zu placed candidates left at the deadline, fewer than three in four", placed_released,
                  record->placed.size());

    counters->collect(*host, checker);
    counters->print();
    counters->require("seed deadline", uint32_t(record->released.size()), checker);
    counters->require("missing", 0, checker);
    counters->require("candidate overflows", 0, checker);
    counters->require("candidates", expected.counters.candidates - expected.counters.seed_overflows, checker);

    // the seed results of a released event arrive later and are dropped, and
    // a provisional result that a complete event ignores may count too
    if (const auto* dropped = counters->get("dropped results"))
      checker.check(dropped->value >= record->later_results && dropped->value <= record->later_results + record->candidates,
                    "dropped results %u, the released events have %u seed results and there are %u candidates",
                    dropped->value, record->later_results, record->candidates);
  };
  return run_spec(o, c, spec);
});

// The missing-event budget written as 65,535, the largest value of its field,
// in the lead-in and twice under traffic. Each time it must read back as the
// ceiling, the builder then works to a limit of 96.4 us, and every primitive
// must match the model with no event missing and no metadata word held back.
tb::Register budget_ceiling_test("budget_ceiling", "short", [](const Options& o, Checker& c) {
  Spec spec = host_spec("budget_ceiling", scaled(o, 120));
  write_budget(o, spec, 0xFFFF);

  auto& traffic = spec.host->add("budget under traffic", kDataPs + 3 * rich::kSlotPs);
  traffic.write(kBudgetRegister, kBudgetCeiling + 1).read_value(kBudgetRegister, kBudgetCeiling);
  traffic.write(kBudgetRegister, 0xFFFF).read_value(kBudgetRegister, kBudgetCeiling);

  auto counters = std::make_shared<NamedCounters>();
  for (const char* name : {"missing", "reorder overflows", "primitives"}) counters->add(1, name);
  const CounterMap* map = &counter_map(o);
  spec.prepare = [counters, map](Spec& s, const rich::Scenario& scenario) {
    counters->request(*map, *s.host, last_word_pin_ps(scenario) + 120 * kUs);
    s.host->add("budget read back").read_value(kBudgetRegister, kBudgetCeiling);
  };

  auto host = spec.host;
  spec.final_check = [counters, host](Board&, const rich::Scenario&, const rich::ModelOutput& expected,
                                      const std::vector<tb::ReceivedPrimitive>&, Checker& checker) {
    counters->collect(*host, checker);
    counters->print();
    counters->require("missing", 0, checker);
    counters->require("reorder overflows", 0, checker);
    counters->require("primitives", uint32_t(expected.primitives.size()), checker);
  };
  return run_spec(o, c, spec);
});

// Long runs

tb::Register episode_test("episode", "long", [](const Options& o, Checker& c) {
  Spec spec = nominal("episode", scaled(o, 560));
  spec.generator.burst_first_slot = 1;
  spec.generator.burst_slots = 10;
  spec.report_latency = true;
  spec.report_waits = true;
  return run_spec(o, c, spec);
});

// Twenty full-rate slots, twice the episode that the link queues are sized
// for. The queues fill up in the last of them and drop hits, and the events of
// that slot reach the builder's age limit, where some are skipped as missing.
tb::Register full_rate_long_test("full_rate_long", "long", [](const Options& o, Checker& c) {
  Spec spec = nominal("full_rate_long", scaled(o, 1050));
  spec.generator.burst_first_slot = 1;
  spec.generator.burst_slots = 20;
  spec.report_latency = true;
  spec.report_waits = true;
  spec.queue_full_from_wire = true;
  spec.missing_from_wire = true;
  spec.read_overload_counters = true;
  return run_spec(o, c, spec);
});

// Worst admissible episode

void print_event_latency(const char* what, uint64_t latency, const rich::ModelEvent* event,
                         const rich::Primitive* primitive) {
  std::printf("  %-28s %6.2f us, %s, %zu hits, %s\n", what, double(latency) / double(kUs),
              primitive ? tb::describe(*primitive).c_str() : "no primitive", event ? event->record.hits.size() : 0,
              event && event->candidate ? "candidate" : "no candidate");
}

// The 64 us full-rate episode, and from 50 us into it until after the merge
// backlog has drained 3 of every 20 events are 64-hit two- and three-ring
// events, back to back. Candidate overflows are read off the wire, and every
// primitive must match the model. The deadline must never fire, and no
// primitive may be late, missing or dropped.
tb::Register worst_episode_test("worst_episode", "worst", [](const Options& o, Checker& c) {
  Spec spec = nominal("worst_episode", scaled(o, 640));
  spec.generator.burst_first_slot = 1;
  spec.generator.burst_slots = 10;
  spec.generator.dense_from_ns = double(rich::kSlotPs) / 1000.0 + 50000.0;
  spec.report_latency = true;
  spec.report_waits = true;
  spec.overflow_from_wire = true;
  spec.host = std::make_shared<tb::Host>();
  spec.latencies = std::make_shared<std::map<uint64_t, uint64_t>>();
  write_budget(o, spec, 0);

  auto counters = std::make_shared<NamedCounters>();
  for (const char* name : {"missing", "dropped results", "seed deadline", "candidate overflows", "candidates"})
    counters->add(1, name);
  counters->add(2, "primitives late");
  const CounterMap* map = &counter_map(o);
  spec.prepare = [counters, map](Spec& s, const rich::Scenario& scenario) {
    counters->request(*map, *s.host, last_word_pin_ps(scenario) + 120 * kUs);
  };

  auto host = spec.host;
  auto latencies = spec.latencies;
  const uint32_t start_slot = spec.generator.start_slot;
  const uint32_t episode_end = uint32_t(spec.generator.burst_first_slot) + spec.generator.burst_slots;
  spec.final_check = [counters, host, latencies, start_slot, episode_end](
                         Board&, const rich::Scenario& scenario, const rich::ModelOutput& expected,
                         const std::vector<tb::ReceivedPrimitive>& received, Checker& checker) {
    counters->collect(*host, checker);
    counters->print();
    for (const char* name : {"missing", "dropped results", "seed deadline"}) counters->require(name, 0, checker);
    counters->require("primitives late", 0, checker);

    // the placed events must reach past the end of the merge backlog
    std::map<uint64_t, const rich::ModelEvent*> placed = placed_events(scenario, expected, start_slot);
    MergeTimeline timeline(expected, start_slot, episode_end);
    uint64_t first_placed_ps = UINT64_MAX, last_placed_ps = 0;
    for (auto& [key, event] : placed) {
      uint64_t at = timeline.hit_ps[std::min<size_t>(event->first_hit, timeline.hit_ps.size() - 1)];
      first_placed_ps = std::min(first_placed_ps, at);
      last_placed_ps = std::max(last_placed_ps, at);
    }
    size_t generated = 0;
    for (auto& truth : scenario.run.events) generated += truth.dense;
    std::printf("  %zu placed multi-ring events (%zu generated), merged from %.1f to %.1f us, merge backlog "
                "drained at %.1f us (model, pin time)\n",
                placed.size(), generated, double(kLeadPs + first_placed_ps) / double(kUs),
                double(kLeadPs + last_placed_ps) / double(kUs), double(kLeadPs + timeline.backlog_end_ps) / double(kUs));
    if (checker.check(timeline.backlog_end_ps > 0, "the merge backlog does not drain before the run ends"))
      checker.check(last_placed_ps >= timeline.backlog_end_ps,
                    "the placed events end at %.1f us, before the merge backlog drains at %.1f us",
                    double(kLeadPs + last_placed_ps) / double(kUs),
                    double(kLeadPs + timeline.backlog_end_ps) / double(kUs));

    // seed search work of the candidates merged during the backlog
    uint64_t seed_cycles = 0, candidates = 0, merged = 0;
    uint64_t span_from = first_placed_ps, span_to = timeline.backlog_end_ps;
    for (auto& event : expected.events) {
      uint64_t at = timeline.hit_ps[std::min<size_t>(event.first_hit, timeline.hit_ps.size() - 1)];
      if (at < span_from || at > span_to) continue;
      merged++;
      if (!event.candidate) continue;
      candidates++;
      seed_cycles += event.seed_cycles;
    }
    if (span_to > span_from && candidates) {
      double span_us = double(span_to - span_from) / double(kUs);
      std::printf("  model: %" PRIu64 " events (%.2f M/s) and %" PRIu64 " candidates (%.2f M/s) merged in those "
                  "%.1f us of backlog, %.0f search cycles a candidate, %.0f%% of two seed units at 75 MHz\n",
                  merged, double(merged) / span_us, candidates, double(candidates) / span_us, span_us,
                  double(seed_cycles) / double(candidates), 100.0 * double(seed_cycles) / (span_us * 150.0));
    }

    // worst latency of the placed events, of the other candidates and of the rest
    std::map<uint64_t, const rich::Primitive*> wire;
    for (auto& r : received) wire[ticks(r.primitive.time, start_slot)] = &r.primitive;
    std::map<uint64_t, const rich::ModelEvent*> events;
    for (auto& event : expected.events) events[ticks(event.meta.time, start_slot)] = &event;
    struct Worst {
      uint64_t key = 0, latency = 0;
    } worst[3];
    for (auto& [key, latency] : *latencies) {
      auto it = events.find(key);
      int kind = placed.count(key) ? 0 : it != events.end() && it->second->candidate ? 1 : 2;
      if (latency > worst[kind].latency) worst[kind] = {key, latency};
    }
    const char* names[3] = {"worst placed event", "worst other candidate", "worst other event"};
    for (int k = 0; k < 3; k++) {
      if (!worst[k].latency) continue;
      auto event = events.find(worst[k].key);
      auto primitive = wire.find(worst[k].key);
      print_event_latency(names[k], worst[k].latency, event == events.end() ? nullptr : event->second,
                          primitive == wire.end() ? nullptr : primitive->second);
    }
  };
  return run_spec(o, c, spec);
});

// Sustained rate: 2 MHz of events at the generator's mix, with 100 kHz of
// accepts, until the SRAM write address has wrapped. The traffic runs past
// the time index's span of 4,096 bins of 400 ns (1.638 ms) after 1.6 ms, and
// past the 524,288 SRAM words after about 12.8 ms at the 41 M words/s that
// this mix writes. A readout is asked for the last hit before the wrap, so
// one record is read across it.
constexpr uint32_t kSustainedEvents = 30000;   // 15 ms at 2 MHz
constexpr uint64_t kAcceptMeanPs = 10 * kUs;   // 100 kHz
constexpr uint64_t kAcceptSpacingPs = 1500000; // a 54-bit frame takes 1.35 us
constexpr uint64_t kRecentAcceptPs = 20 * kUs;
constexpr uint64_t kOldestAcceptPs = 1000 * kUs;
constexpr uint8_t kWrapAcceptType = 31;

struct SramUse {
  std::vector<std::array<uint64_t, 3>> samples;   // pin time, writes, reads
  size_t scanned = 0;
  uint32_t last_address = 0, marker_slot = 0;
  bool have_hit = false, wrap_asked = false;
  rich::EventTime last_hit;
  uint64_t wrap_ps = 0;
  int wraps = 0;
  rich::EventTime wrap_accept;
};

tb::Register sustained_test("sustained", "sustained", [](const Options& o, Checker& c) {
  Spec spec = nominal("sustained", scaled(o, kSustainedEvents));
  spec.board.slot_locked = true;
  spec.readout_against_generated = true;
  spec.report_latency = true;
  spec.report_waits = true;
  spec.host = std::make_shared<tb::Host>();
  auto use = std::make_shared<SramUse>();
  auto accepts_planned = std::make_shared<size_t>(0);
  auto snapshot_ps = std::make_shared<uint64_t>(0);
  const uint64_t seed = o.seed;

  spec.prepare = [accepts_planned, snapshot_ps, seed](Spec& s, const rich::Scenario& scenario) {
    rich::ModelOutput plan = rich::expected_output(scenario, s.model, s.timing);
    std::map<uint32_t, uint64_t> release;
    for (auto& slot : plan.merge.slots) release[slot.slot] = kLeadPs + slot.release_ps;

    // Accepts at 100 kHz, Poisson with the frame length as the least spacing.
    // Four in five take an event of the last 20 us, the others one up to 1 ms
    // old, so that the readout jumps all over the time index.
    std::vector<std::pair<uint64_t, int>> ready;   // pin time from which an accept may name it, event
    for (size_t k = 0; k < plan.events.size(); k++)
      ready.push_back({release[plan.events[k].meta.time.slot] + 5 * kUs, int(k)});
    std::sort(ready.begin(), ready.end());
    std::mt19937_64 random(seed * 7919 + 17);
    std::exponential_distribution<double> gap(1.0 / double(kAcceptMeanPs));
    std::set<int> taken;
    uint64_t t = ready.front().first;
    while (true) {
      t += std::max<uint64_t>(kAcceptSpacingPs, uint64_t(gap(random)));
      size_t count = size_t(std::upper_bound(ready.begin(), ready.end(), std::make_pair(t, INT32_MAX)) - ready.begin());
      if (count == ready.size() && t > ready.back().first + kAcceptMeanPs) break;
      if (count == 0) continue;
      uint64_t reach = std::uniform_int_distribution<int>(0, 4)(random) ? kRecentAcceptPs : kOldestAcceptPs;
      size_t from = size_t(std::lower_bound(ready.begin(), ready.begin() + long(count),
                                            std::make_pair(t > reach ? t - reach : 0, -1)) - ready.begin());
      if (from >= count) from = count - 1;
      for (int attempt = 0; attempt < 8; attempt++) {
        int event = ready[std::uniform_int_distribution<size_t>(from, count - 1)(random)].second;
        if (!taken.insert(event).second) continue;
        s.accepts.push_back({event, uint8_t(std::uniform_int_distribution<int>(0, 30)(random)), false, t});
        break;
      }
    }
    *accepts_planned = s.accepts.size();

    // one snapshot before the first data burst, one once every event has left
    uint64_t first_data = UINT64_MAX, last_word = 0;
    for (auto& stream : scenario.links) {
      for (auto& burst : stream.bursts)
        if (burst.slot == s.generator.start_slot) first_data = std::min(first_data, kLeadPs + burst.sob_ps);
      if (!stream.words.empty()) last_word = std::max(last_word, kLeadPs + stream.words.back().start_ps);
    }
    tb::Host& host = *s.host;
    host.add("first snapshot", first_data - 3 * kUs).write(kSnapshot, 0);
    read_counters(host.add("first counters"), 1);
    auto& snap = host.add("last snapshot", last_word + 110 * kUs);
    snap.write(kSnapshot, 0);
    snap.check = [snapshot_ps](Board&, const tb::RegisterReply& reply, Checker&) { *snapshot_ps = reply.start_ps; };
    read_counters(host.add("last counters"), 2);
    auto& events = host.add("event balance");
    for (int k = 26; k < 29; k++) events.read(counter_address(2, k));
  };

  // SRAM use at every step, and the first wrap of the write address
  spec.watch = [use](Board& b, uint64_t t) {
    use->samples.push_back({t, b.sram.writes.size(), b.sram.reads});
  };
  spec.run_accept = [use](Board& b, uint64_t t, RunAccept& accept) {
    bool ask = false;
    for (; use->scanned < b.sram.writes.size(); use->scanned++) {
      const tb::SramWrite& w = b.sram.writes[use->scanned];
      if (use->scanned > 0 && w.address < use->last_address) {
        use->wraps++;
        if (!use->wrap_asked && use->have_hit) {
          use->wrap_asked = ask = true;
          use->wrap_ps = w.time_ps;
          use->wrap_accept = use->last_hit;
        }
      }
      use->last_address = w.address;
      unsigned tag = unsigned(w.word >> 34) & 3;
      if (tag == 2) use->marker_slot = uint32_t(w.word & 0xFFFFFF);
      if (tag == 0) {
        use->last_hit.slot = use->marker_slot;
        use->last_hit.time = uint16_t(w.word & 0xFFFF);
        use->have_hit = true;
      }
    }
    if (ask) {
      accept.time = use->wrap_accept;
      accept.type = kWrapAcceptType;
      std::printf("  %.3f us: SRAM address wrapped, accept for the last hit before it, %06x:%u\n",
                  double(t) / double(kUs), accept.time.slot, unsigned(accept.time.time));
    }
    return ask;
  };

  auto host_pointer = spec.host;
  const uint32_t start_slot = spec.generator.start_slot;
  spec.final_check = [host_pointer, use, accepts_planned, snapshot_ps, start_slot](
                         Board& b, const rich::Scenario& scenario, const rich::ModelOutput& expected,
                         const std::vector<tb::ReceivedPrimitive>& received, Checker& checker) {
    // SRAM use over the data, and its worst 100 us
    const auto& samples = use->samples;
    const uint64_t first_data = kDataPs;
    const uint64_t last_data = kLeadPs + rich::kSlotPs * scenario.run.slot_count;
    std::array<uint64_t, 3> from{}, to{};
    double worst = 0.0;
    uint64_t worst_at = 0;
    for (size_t k = 0; k < samples.size(); k++) {
      if (samples[k][0] <= first_data) from = samples[k];
      if (samples[k][0] <= last_data) to = samples[k];
      for (size_t j = k; j > 0 && samples[j][0] + 100 * kUs > samples[k][0]; j--)
        if (samples[k][0] - samples[j - 1][0] >= 100 * kUs) {
          double slots = double(samples[k][0] - samples[j - 1][0]) / 8000.0;
          double share = double(samples[k][1] - samples[j - 1][1] + samples[k][2] - samples[j - 1][2]) / slots;
          if (share > worst) worst = share, worst_at = samples[k][0];
          break;
        }
    }
    const double cycles = double(to[0] - from[0]) / 8000.0;
    const double write_share = double(to[1] - from[1]) / cycles, read_share = double(to[2] - from[2]) / cycles;
    std::printf("  SRAM slot use from %.1f to %.1f us: writes %.1f%%, reads %.1f%%, together %.1f%% of the 125 MHz "
                "cycles (%.1f%% of the 87.5 M usable)\n",
                double(from[0]) / double(kUs), double(to[0]) / double(kUs), 100 * write_share, 100 * read_share,
                100 * (write_share + read_share), 100 * (write_share + read_share) * 125.0 / 87.5);
    std::printf("  worst 100 us of SRAM use %.1f%%, ending at %.1f us\n", 100 * worst, double(worst_at) / double(kUs));
    std::printf("  SRAM write address wrapped %d times, the first at %.1f us\n", use->wraps,
                double(use->wrap_ps) / double(kUs));
    checker.check(use->wraps >= 1, "the SRAM write address never wrapped");

    // the four boards' SOBs of one slot on the pins, which the slot lock keeps together
    std::map<uint32_t, std::pair<uint64_t, uint64_t>> sobs;
    for (int link = 0; link < 4; link++)
      for (auto& burst : scenario.links[size_t(link)].bursts) {
        uint64_t t = b.word_time(link, burst.sob_index);
        if (!t) continue;
        auto it = sobs.emplace(burst.slot, std::make_pair(t, t)).first;
        it->second.first = std::min(it->second.first, t);
        it->second.second = std::max(it->second.second, t);
      }
    uint64_t widest = 0;
    for (auto& [slot, span] : sobs) widest = std::max(widest, span.second - span.first);
    std::printf("  SOBs of one slot at most %.1f ns apart on the pins\n", double(widest) / 1000.0);
    checker.check(use->wrap_asked, "no accept was sent across the SRAM wrap");

    // counters over the register bus
    tb::Host& host = *host_pointer;
    CounterWords before = counter_words(host.find("first counters"));
    CounterWords after = counter_words(host.find("last counters"));
    if (!checker.check(before.valid && after.valid, "counter reads missing")) return;
    for (int link = 0; link < 4; link++)
      for (int k = 1; k < 9; k++) {
        uint32_t delta = after.group[9 * link + k] - before.group[9 * link + k];
        checker.check(delta == 0, "link %d %s: %u during the run", link, kLinkCounterNames[k], delta);
      }
    for (int k = 1; k < 9; k++) {
      uint32_t delta = after.group[36 + k] - before.group[36 + k];
      checker.check(delta == 0, "merger %s: %u during the run", kMergerCounterNames[k], delta);
    }
    const rich::GroupCounters& model = expected.counters;
    const uint32_t group_want[4] = {uint32_t(expected.events.size()), model.noise_groups, model.truncated_events,
                                    model.truncated_hits};
    const char* group_names[4] = {"events", "noise groups", "truncated events", "dropped hits"};
    for (int k = 0; k < 4; k++)
      checker.check(after.group[45 + k] == group_want[k], "grouper %s: %u, model %u", group_names[k],
                    after.group[45 + k], group_want[k]);
    const uint32_t fit_want[6] = {uint32_t(expected.primitives.size()), 0, 0, 0, model.seed_overflows,
                                  model.candidates - model.seed_overflows};
    const char* fit_names[6] = {"primitives", "missing", "dropped results", "reorder overflows", "candidate overflows",
                                "candidates"};
    for (int k = 0; k < 6; k++)
      checker.check(after.fit[k] == fit_want[k], "fit counter %s: %u, expected %u", fit_names[k], after.fit[k],
                    fit_want[k]);
    checker.check(after.fit[7] == 0, "fit counter seed deadline: %u, expected 0", after.fit[7]);

    uint32_t hit_writes = 0, marker_writes = 0;
    for (auto& w : b.sram.writes) {
      unsigned tag = unsigned(w.word >> 34) & 3;
      hit_writes += tag == 0;
      marker_writes += tag == 2;
    }
    const uint32_t accepts = uint32_t(*accepts_planned + (use->wrap_asked ? 1 : 0));
    const uint32_t buffer_want[8] = {hit_writes, marker_writes, accepts, 0, 0, 0, 0, 0};
    const char* buffer_names[8] = {"hits written", "markers written", "accepts", "accept CRC errors",
                                   "accepts lost", "too old", "timeouts", "truncated"};
    for (int k = 0; k < 8; k++)
      checker.check(after.sys[k] == buffer_want[k], "latency buffer %s: %u, expected %u", buffer_names[k],
                    after.sys[k], buffer_want[k]);
    checker.check(after.sys[8] > 0 && after.sys[8] < 4096, "write FIFO peak %u outside 1 to 4,095", after.sys[8]);
    checker.check(after.sys[9] == received.size(), "port A primitives sent %u, received %zu", after.sys[9],
                  received.size());
    checker.check(after.sys[10] == 0, "port A primitives late %u", after.sys[10]);
    uint32_t readout_frames = 0;
    for (auto& frame : b.port_b.frames) {
      tb::UdpDatagram d = tb::parse_frame(frame);
      if (d.ok && d.ethertype == 0x0800 && d.source_port == kReadoutPort && frame.start_ps < *snapshot_ps)
        readout_frames++;
    }
    checker.check(after.sys[24] == readout_frames, "port B readout datagrams %u, %u on the wire", after.sys[24],
                  readout_frames);
    checker.check(after.sys[25] == accepts, "port B readout records %u, expected %u", after.sys[25], accepts);
    const tb::HostRequest* balance = host.find("event balance");
    if (checker.check(balance && balance->replied && balance->reply.results.size() == 3, "event balance not read")) {
      const auto& words = balance->reply.results;
      checker.check(words[0].data == 0 && words[1].data == words[2].data &&
                        words[1].data == uint32_t(expected.events.size()),
                    "events lost in resets %u, dispatched %u, finished %u, model %zu", words[0].data, words[1].data,
                    words[2].data, expected.events.size());
    }
    std::printf("  counters: %u primitives, %u missing, %u dropped results, %u late, worst age %u ticks; "
                "%u accepts, %u too old, %u timeouts, %u lost; write FIFO peak %u words; %u queue-full drops\n",
                after.fit[0], after.fit[1], after.fit[2], after.sys[10], after.sys[11], after.sys[2], after.sys[5],
                after.sys[6], after.sys[4], after.sys[8],
                after.group[4] + after.group[13] + after.group[22] + after.group[31]);
    (void)start_slot;
  };
  return run_spec(o, c, spec);
});

// Merge case files, in the format of the merge unit document: bursts,
// clock stops and silences at given times on each link, and the merged
// slots, counters and release times that must come out. Case time 0 lies
// two lead-in slots into the link traffic, so every link that sends in the
// case is up by then.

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
  uint16_t late_limit = 200;
};

// Hit k of a case burst: channel k, four hits within 0.3 ns and then a step
// of 20 ns, so the same hit of every link falls into one event.
uint16_t case_hit_time(uint32_t k) { return uint16_t(200 + 200 * (k / 4) + k % 4); }

// Every hit of a case burst as (time, channel) in the order sent. The hits
// given by their times follow the counted ones in channel number.
std::vector<std::pair<uint16_t, uint16_t>> case_hits(const CaseBurst& burst) {
  std::vector<std::pair<uint16_t, uint16_t>> hits;
  for (uint32_t k = 0; k < burst.hits; k++) hits.push_back({case_hit_time(k), uint16_t(k)});
  for (size_t k = 0; k < burst.times.size(); k++) hits.push_back({burst.times[k], uint16_t(burst.hits + k)});
  std::stable_sort(hits.begin(), hits.end(), [](const auto& a, const auto& b) { return a.first < b.first; });
  return hits;
}

// A case comes from a file or, for the cases that need more than the format
// gives, from the text of a test below, named by the test.
bool parse_merge_text(const std::string& path, const std::string& source, MergeCase& out, std::string& error) {
  std::istringstream lines(source);
  std::string line;
  int number = 0;
  bool ok = true;
  auto number_of = [](const std::string& text, int64_t& value) {
    char* end = nullptr;
    value = std::strtoll(text.c_str(), &end, 10);
    return !text.empty() && *end == 0;
  };
  while (ok && std::getline(lines, line)) {
    number++;
    std::string text = line.substr(0, line.find('#'));
    std::vector<std::string> w;
    size_t at = 0;
    while (true) {
      size_t first = text.find_first_not_of(" \t\r\n", at);
      if (first == std::string::npos) break;
      size_t last = text.find_first_of(" \t\r\n", first);
      w.push_back(text.substr(first, last == std::string::npos ? std::string::npos : last - first));
      if (last == std::string::npos) break;
      at = last;
    }
    if (w.empty()) continue;
    auto bad = [&](const std::string& why) {
      error = path + ":" + std::to_string(number) + ": " + why;
      ok = false;
    };
    int64_t a = 0, b = 0, c = 0;
    if (w[0] == "late_limit" && w.size() == 2 && number_of(w[1], a)) {
      // any other value is written over the register bus in the lead-in
      if (a < 1 || a > 0xFFFF) bad("lateness limit out of range");
      out.late_limit = uint16_t(a);
    } else if (w[0] == "at" && w.size() >= 4 && number_of(w[1], a) && w[2] == "link" && number_of(w[3], b) && b >= 0 &&
               b < 4) {
      CaseEvent event;
      event.at_ns = a;
      if (w.size() == 5 && w[4] == "down") event.kind = CaseEvent::kDown;
      else if (w.size() == 5 && w[4] == "up") event.kind = CaseEvent::kUp;
      else if (w.size() == 5 && w[4] == "silent") event.kind = CaseEvent::kSilent;
      else if (w.size() >= 8 && w[4] == "burst" && number_of(w[5], c) && w[6] == "hits") {
        int64_t hits = 0;
        if (!number_of(w[7], hits) || hits < 0 || hits > 254) {
          bad("hit count");
          break;
        }
        event.burst.at_ns = a;
        event.burst.slot = event.burst.sob = uint32_t(c) & 0xFFFFFF;
        event.burst.hits = uint32_t(hits);
        for (size_t i = 8; i < w.size() && ok; i++) {
          int64_t x = 0;
          if (w[i] == "lost") event.burst.lost = true;
          else if (w[i] == "crc" && i + 1 < w.size() && w[i + 1] == "bad") event.burst.bad_crc = true, i++;
          else if (w[i] == "sob" && i + 1 < w.size() && number_of(w[i + 1], x)) event.burst.sob = uint32_t(x) & 0xFFFFFF, i++;
          else if (w[i] == "times" && i + 1 < w.size()) {
            for (; i + 1 < w.size() && number_of(w[i + 1], x); i++) {
              if (x < 0 || x >= int64_t(rich::kSlotTicks)) bad("hit time beyond the slot");
              event.burst.times.push_back(uint16_t(x));
            }
          } else bad("cannot read " + w[i]);
        }
        if (event.burst.hits + event.burst.times.size() > 254) bad("hit count");
      } else {
        bad("cannot read the line");
      }
      out.events[b].push_back(event);
    } else if (w[0] == "expect" && w.size() >= 5 && w[1] == "slot" && number_of(w[2], a) && w[3] == "damage") {
      CaseExpect e;
      e.kind = CaseExpect::kSlot;
      e.line = number;
      e.slot = uint32_t(a) & 0xFFFFFF;
      if (w[4].size() != 4 || w[4].find_first_not_of("01x") != std::string::npos) {
        bad("damage mask must be four binary digits or x");
        break;
      }
      for (int i = 0; i < 4; i++) {
        if (w[4][size_t(i)] == '1') e.damage |= uint8_t(1 << (3 - i));
        if (w[4][size_t(i)] == 'x') e.damage_known &= uint8_t(~(1 << (3 - i)));
      }
      if (w.size() > 5 && w[5] != "from") {
        bad("cannot read the line");
        break;
      }
      for (size_t i = 6; i < w.size(); i++) {
        if (!number_of(w[i], b) || b < 0 || b > 3) {
          bad("link out of range");
          break;
        }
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
      static const char* names[] = {"slots", "late_bursts", "old_headers", "order_errors", "queue_errors"};
      bool known = false;
      for (auto* name : names) known |= e.counter == name;
      if (!known) bad("unknown counter " + e.counter);
      out.expects.push_back(e);
    } else if (w[0] == "expect" && w.size() == 7 && w[1] == "order" && w[2] == "never" && w[3] == "goes" &&
               w[4] == "back" && w[5] == "in" && w[6] == "slot") {
      CaseExpect e;
      e.kind = CaseExpect::kOrder;
      e.line = number;
      out.expects.push_back(e);
    } else {
      bad("cannot read the line");
    }
  }
  if (ok && out.expects.empty()) {
    error = path + ": nothing expected";
    ok = false;
  }
  return ok;
}

bool parse_merge_case(const std::string& path, MergeCase& out, std::string& error) {
  std::ifstream file(path);
  if (!file) {
    error = "cannot open " + path;
    return false;
  }
  std::stringstream source;
  source << file.rdbuf();
  return parse_merge_text(path, source.str(), out, error);
}

// Word stream of one link: two empty lead-in bursts ahead of the link's
// first case burst, the case bursts at their times, idle between them, clock
// stops cut out and silence turned into idle.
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

  // ideal words on a 25 ns grid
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

    uint16_t crc = rich::crc16_update(0xFFFF, rich::sob_word(burst.slot));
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
    for (auto& stop : stops) cut |= record.sob_ps + (record.hits_sent + 1) * rich::kWordPs >= stop.first && record.sob_ps < stop.second;
    record.cut = cut;
  }
  // a clock that never comes back stops the stream for good
  for (auto& stop : stops)
    if (stop.second == UINT64_MAX) {
      while (!stream.words.empty() && stream.words.back().start_ps >= stop.first) stream.words.pop_back();
    }
  return stream;
}

uint32_t merge_counter(Board& board, const std::string& name) {
  // rich_top's merge_counters, slots in the top word down to queue_errors
  static const char* names[] = {"slots", "late_bursts", "old_headers", "order_errors", "queue_errors"};
  for (int i = 0; i < 5; i++)
    if (name == names[i]) return board.dut().rootp->rich_top__DOT__merge_counters[size_t(8 - i)];
  return 0;
}

// Pin time of a case time
uint64_t case_pin_ps(int64_t ns) { return uint64_t(int64_t(kLeadPs + kCaseOriginPs) + ns * 1000); }

// Runs a parsed case. adjust may change the link words, add actions and
// checks before the run, and returns false when it cannot.
bool run_merge_case(const Options& o, Checker& c, std::shared_ptr<MergeCase> merge_case,
                    const std::function<bool(Spec&, Checker&)>& adjust = nullptr) {
  Spec spec = nominal("merge_case", 8);
  spec.name = "merge_case";
  spec.own_links = true;
  for (int i = 0; i < 4; i++) spec.links[size_t(i)] = case_stream(merge_case->events[i]);
  spec.links_up_at_end = false;
  spec.minimum_primitives = 0;
  spec.generator.start_slot = 0;
  auto pin = case_pin_ps;

  // another lateness limit, written while the links search their eyes
  if (merge_case->late_limit != 200) {
    constexpr uint32_t kLateLimitRegister = 0x408;
    const uint32_t limit = merge_case->late_limit;
    spec.host = std::make_shared<tb::Host>();
    auto& request = spec.host->add("lateness limit", 12 * kUs);
    request.write(kLateLimitRegister, limit).read_value(kLateLimitRegister, limit);
    request.check = [](Board& b, const tb::RegisterReply&, Checker& checker) {
      checker.check(b.now() < kLeadPs, "lateness limit written only at %.1f us, after the first burst",
                    double(b.now()) / double(kUs));
    };
  }

  // counters at case time -1 us, after every lead-in burst is settled
  auto base = std::make_shared<std::map<std::string, uint32_t>>();
  spec.actions.push_back({pin(-1000), [merge_case, base](Board& b) {
                            for (auto& e : merge_case->expects)
                              if (e.kind == CaseExpect::kCounter) (*base)[e.counter] = merge_counter(b, e.counter);
                          }});

  spec.merge_check = [merge_case, base, pin](Board& b, const std::vector<MergedSlot>& merged, Checker& checker) {
    for (auto& e : merge_case->expects) {
      const MergedSlot* found = nullptr;
      for (auto& m : merged)
        if (m.slot == e.slot) found = &m;
      if (e.kind == CaseExpect::kSlot) {
        if (!checker.check(found, "line %d: slot %u never released", e.line, e.slot)) continue;
        checker.check((found->damage & e.damage_known) == e.damage, "line %d: slot %u released with damage %x, expected %x%s",
                      e.line, e.slot, found->damage, e.damage, e.damage_known == 0xF ? "" : " in the bits not marked x");
        std::vector<std::pair<uint32_t, tb::ReadoutHit>> want;
        for (int link : e.from)
          for (auto& event : merge_case->events[link])
            if (event.kind == CaseEvent::kBurst && event.burst.slot == e.slot)
              for (const auto& [time, channel] : case_hits(event.burst)) {
                tb::ReadoutHit hit;
                hit.link = uint8_t(link);
                hit.channel = channel;
                hit.slot = e.slot;
                hit.time = time;
                want.push_back({uint32_t(hit.time) << 2 | uint32_t(link), hit});
              }
        std::stable_sort(want.begin(), want.end(),
                         [](const auto& x, const auto& y) { return x.first < y.first; });
        std::vector<tb::ReadoutHit> hits;
        for (auto& w : want) hits.push_back(w.second);
        checker.check(found->hits == hits, "line %d: slot %u holds %zu hits, expected %zu or in another order",
                      e.line, e.slot, found->hits.size(), hits.size());
      } else if (e.kind == CaseExpect::kReleased) {
        if (!checker.check(found, "line %d: slot %u never released", e.line, e.slot)) continue;
        checker.check(found->time_ps < pin(e.before_ns), "line %d: slot %u released at case time %.3f us", e.line,
                      e.slot, (double(found->time_ps) - double(pin(0))) / double(kUs));
      } else if (e.kind == CaseExpect::kCounter) {
        uint32_t value = merge_counter(b, e.counter) - (*base)[e.counter];
        checker.check(value == e.value, "line %d: counter %s counted %u, expected %u", e.line, e.counter.c_str(),
                      value, e.value);
      } else {
        for (size_t i = 1; i < merged.size(); i++)
          checker.check(rich::slot_newer(merged[i].slot, merged[i - 1].slot), "line %d: slot %u released after %u",
                        e.line, merged[i].slot, merged[i - 1].slot);
      }
    }
  };
  if (adjust && !adjust(spec, c)) return false;
  return run_spec(o, c, spec);
}

void register_merge_cases(const std::string& folder) {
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
  for (auto& name : names) {
    std::string path = folder + "/" + name;
    std::string test = name.substr(0, name.size() - 4);
    tb::registry().push_back({test, "short", [path](const Options& o, Checker& c) {
      auto merge_case = std::make_shared<MergeCase>();
      std::string error;
      if (!parse_merge_case(path, *merge_case, error)) {
        c.fail("%s", error.c_str());
        return false;
      }
      return run_merge_case(o, c, merge_case);
    }});
  }
}

// Cases from the protocol model that the case format cannot write: a link
// lost just after its trial EOB, and two headers that cross within a few
// group_clk cycles while no link is live. Each run steps the board 1 ns at a
// time around the commits and fails when the race it is meant to reach did
// not happen.

constexpr uint32_t kFramingWord = 0x80000000u;   // bit 31 set, no code
constexpr int kCommitBits = 12;   // queue pointer with its wrap bit

// When link_up fell and the commit pointer first moved on each link, as the
// merger sees them, within a window of pin time
struct CommitProbe {
  uint64_t down_ps[4] = {0, 0, 0, 0};
  uint64_t commit_ps[4] = {0, 0, 0, 0};
};

TimedAction probe_commits(std::shared_ptr<CommitProbe> probe, uint64_t from_ps, uint64_t to_ps) {
  return {from_ps, [probe, to_ps](Board& b) {
            auto& root = *b.dut().rootp;
            uint64_t commits = root.rich_top__DOT__merging__DOT__commit_ptr;
            uint8_t up = root.rich_top__DOT__link_up;
            for (uint64_t t = b.now() + 1000; t <= to_ps; t += 1000) {
              b.run_until(t);
              uint64_t commits_now = root.rich_top__DOT__merging__DOT__commit_ptr;
              uint8_t up_now = root.rich_top__DOT__link_up;
              for (int i = 0; i < 4; i++) {
                uint64_t mask = (uint64_t(1) << kCommitBits) - 1;
                if (!probe->commit_ps[i] && ((commits ^ commits_now) >> (kCommitBits * i) & mask)) probe->commit_ps[i] = t;
                if (!probe->down_ps[i] && (up >> i & 1) && !(up_now >> i & 1)) probe->down_ps[i] = t;
              }
              commits = commits_now;
              up = up_now;
            }
          }};
}

double probe_ns(uint64_t ps) { return (double(ps) - double(case_pin_ps(0))) / 1000.0; }

bool run_model_case(const Options& o, Checker& c, const char* name, const char* text,
                    const std::function<bool(Spec&, Checker&)>& adjust) {
  auto merge_case = std::make_shared<MergeCase>();
  std::string error;
  if (!parse_merge_text(name, text, *merge_case, error)) {
    c.fail("%s", error.c_str());
    return false;
  }
  return run_merge_case(o, c, merge_case, adjust);
}

// Link 0 rejoins with a long trial burst for 1202 whose SOB is on time but
// whose EOB comes after the slot's timer has run out. A framing error right
// after the EOB takes the link down, and link_up falls in group_clk before the
// commit arrives. The merger must hold the link undecided for the settle time
// and take the burst.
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

tb::Register trial_loss_test("merge_murphi_trial_loss", "short", [](const Options& o, Checker& c) {
  return run_model_case(o, c, "merge_murphi_trial_loss", kTrialLossCase, [](Spec& spec, Checker& checker) {
    // framing word in the idle word after link 0's EOB of 1202
    rich::LinkStream& stream = spec.links[0];
    uint64_t eob_ps = 0;
    for (auto& burst : stream.bursts)
      if (burst.slot == 1202) eob_ps = burst.sob_ps + uint64_t(burst.hits_sent + 1) * rich::kWordPs;
    bool placed = false;
    for (auto& word : stream.words)
      if (eob_ps && word.start_ps == eob_ps + rich::kWordPs && word.word == rich::kIdleWord) {
        word.word = kFramingWord;
        placed = true;
      }
    if (!checker.check(placed, "no idle word after link 0's EOB of slot 1202")) return false;

    int64_t eob_ns = int64_t(eob_ps / 1000) - int64_t(kCaseOriginPs / 1000);
    auto probe = std::make_shared<CommitProbe>();
    spec.actions.push_back(probe_commits(probe, case_pin_ps(eob_ns - 200), case_pin_ps(eob_ns + 600)));
    auto expects = spec.merge_check;
    spec.merge_check = [expects, probe](Board& b, const std::vector<MergedSlot>& merged, Checker& c) {
      expects(b, merged, c);
      std::printf("  link 0: link_up low at %.0f ns, commit seen at %.0f ns (case time)\n", probe_ns(probe->down_ps[0]),
                  probe_ns(probe->commit_ps[0]));
      if (!c.check(probe->down_ps[0] && probe->commit_ps[0], "link 0's loss or commit not seen after its EOB")) return;
      c.check(probe->down_ps[0] < probe->commit_ps[0], "link_up of link 0 fell after its commit, the race is not reached");
    };
    return true;
  });
});

// Both links are lost, so none is live. Link 1 comes back first with a full
// trial burst for 802, and link 0 later with its first burst for 803, timed
// so that both EOBs fall in the same word. The older header must set the merge
// slot although the newer one is seen a few cycles earlier.
const char* kHeaderRaceCase = R"(
late_limit 200
at 0     link 0 burst 800 hits 2
at 0     link 1 burst 800 hits 2
at 3000  link 0 down
at 3000  link 1 down
at 8000  link 1 up
at 14000 link 0 up
at 12900 link 1 burst 802 hits 254
at 19200 link 0 burst 803 hits 2
at 19300 link 1 burst 803 hits 2
at 25600 link 0 burst 804 hits 2
at 25700 link 1 burst 804 hits 2
expect slot 800 damage 1100 from 0 1
expect slot 802 damage 1101 from 1
expect slot 803 damage 1100 from 0 1
expect slot 804 damage 1100 from 0 1
expect counter old_headers 0
expect counter late_bursts 0
expect order never goes back in slot
)";

tb::Register header_race_test("merge_murphi_header_race", "short", [](const Options& o, Checker& c) {
  return run_model_case(o, c, "merge_murphi_header_race", kHeaderRaceCase, [](Spec& spec, Checker&) {
    auto probe = std::make_shared<CommitProbe>();
    spec.actions.push_back(probe_commits(probe, case_pin_ps(19100), case_pin_ps(19700)));
    auto expects = spec.merge_check;
    spec.merge_check = [expects, probe](Board& b, const std::vector<MergedSlot>& merged, Checker& c) {
      expects(b, merged, c);
      std::printf("  commits seen: link 0 (803) at %.0f ns, link 1 (802) at %.0f ns (case time)\n",
                  probe_ns(probe->commit_ps[0]), probe_ns(probe->commit_ps[1]));
      if (!c.check(probe->commit_ps[0] && probe->commit_ps[1], "a commit of links 0 and 1 not seen")) return;
      c.check(probe->commit_ps[0] <= probe->commit_ps[1], "link 1's older header crossed first, the race is not reached");
      c.check(probe->commit_ps[1] - std::min(probe->commit_ps[0], probe->commit_ps[1]) <= 50000,
              "commits %.0f ns apart, more than five group_clk cycles",
              (double(probe->commit_ps[1]) - double(probe->commit_ps[0])) / 1000.0);
    };
    return true;
  });
});


// An event that runs across a slot boundary must leave as one primitive at
// its opening hit, with no other primitive inside its window, and the
// grouper's bins of hits per event must show it with every hit that the
// merged stream holds for it and never the part after the boundary alone.
struct BoundaryEvent {
  rich::EventTime open;
  uint32_t hits = 0, tail = 0;   // of the whole event, and of its part in the next slot
};

void check_boundary_event(Spec& spec, const BoundaryEvent& event, int64_t read_ns) {
  constexpr uint32_t kSnapshot = 0x014, kHitsPerEventBins = 0x24000;
  constexpr uint64_t kWindowTicks = 15;   // reset value of the grouping window
  if (!spec.host) spec.host = std::make_shared<tb::Host>();
  spec.host->add("hits per event", case_pin_ps(read_ns))
      .write(kSnapshot, 0)
      .read(kHitsPerEventBins + 4 * (event.hits - 1))
      .read(kHitsPerEventBins + 4 * (event.tail - 1));
  auto host = spec.host;
  spec.final_check = [host, event](Board&, const rich::Scenario&, const rich::ModelOutput&,
                                   const std::vector<tb::ReceivedPrimitive>& received, Checker& checker) {
    const uint64_t open = ticks(event.open, 0);
    int inside = 0, at_open = 0;
    for (auto& r : received) {
      uint64_t t = ticks(r.primitive.time, 0);
      if (t < open || t > open + kWindowTicks) continue;
      inside++;
      at_open += t == open;
      std::printf("  primitive in the window of the event at %u:%u: %s\n", event.open.slot,
                  unsigned(event.open.time), tb::describe(r.primitive).c_str());
    }
    checker.check(inside == 1 && at_open == 1,
                  "%d primitives within the window of the event at %u:%u, %d of them at its opening hit, expected "
                  "one there", inside, event.open.slot, unsigned(event.open.time), at_open);

    const tb::HostRequest* r = host->find("hits per event");
    if (!checker.check(r && r->replied && r->reply.results.size() == 3, "hits per event bins were not read")) return;
    uint32_t whole = r->reply.results[1].data, tail = r->reply.results[2].data;
    std::printf("  events of %u hits: %u, of %u hits: %u\n", event.hits, whole, event.tail, tail);
    checker.check(whole == 1, "%u events of %u hits, expected the boundary event whole", whole, event.hits);
    checker.check(tail == 0, "%u events of %u hits, the boundary event's part after the boundary", tail, event.tail);
  };
}

// With a lateness limit of 630 cycles, link 1's burst for 1303 comes 6.45 us
// after link 0's SOB and is late, so 1303 is released when its timer ends,
// about 12.3 us after 1302. An event of 24 hits opens at 1302:63993 and ends
// at 1303:5, half of it on each side of the boundary. It must leave as one
// event of 21 hits, every hit but the three of link 1's late burst. Link 1's
// burst for 1304 comes 1.1 us into the slot, after its late burst has ended.
const char* kLongLimitCase = R"(
late_limit 630
at 300    link 0 burst 1300 hits 8
at 420    link 1 burst 1300 hits 8
at 350    link 2 burst 1300 hits 8
at 500    link 3 burst 1300 hits 8
at 6700   link 0 burst 1301 hits 8
at 6820   link 1 burst 1301 hits 8
at 6750   link 2 burst 1301 hits 8
at 6900   link 3 burst 1301 hits 8
at 13100  link 0 burst 1302 hits 8 times 63993 63996 63999
at 13220  link 1 burst 1302 hits 8 times 63993 63996 63999
at 13150  link 2 burst 1302 hits 8 times 63993 63996 63999
at 13300  link 3 burst 1302 hits 8 times 63993 63996 63999
at 19500  link 0 burst 1303 hits 8 times 1 3 5
at 19550  link 2 burst 1303 hits 8 times 1 3 5
at 19700  link 3 burst 1303 hits 8 times 1 3 5
at 25950  link 1 burst 1303 hits 8 times 1 3 5
at 25900  link 0 burst 1304 hits 8
at 26700  link 1 burst 1304 hits 8
at 25950  link 2 burst 1304 hits 8
at 26100  link 3 burst 1304 hits 8
at 32300  link 0 burst 1305 hits 8
at 32420  link 1 burst 1305 hits 8
at 32350  link 2 burst 1305 hits 8
at 32500  link 3 burst 1305 hits 8
expect slot 1300 damage 0000 from 0 1 2 3
expect slot 1301 damage 0000 from 0 1 2 3
expect slot 1302 damage 0000 from 0 1 2 3
expect slot 1303 damage 0010 from 0 2 3
expect slot 1304 damage 0000 from 0 1 2 3
expect counter late_bursts 1
expect counter old_headers 0
expect order never goes back in slot
)";

tb::Register long_limit_boundary_test("boundary_event_long_limit", "short", [](const Options& o, Checker& c) {
  return run_model_case(o, c, "boundary_event_long_limit", kLongLimitCase, [](Spec& spec, Checker&) {
    check_boundary_event(spec, {{1302, 63993}, 21, 9}, 60000);
    return true;
  });
});

// Board 3 sends 3 us after the others, beyond the 2 us limit. Links 0 to 2
// lose their clocks for 12 us, so board 3 alone starts the timers of 1102 and
// 1103, and from 1104 on the three links are back. Board 3 may then be late
// in every slot. In 1108 its clock stops 1 us after its SOB, and an event on
// links 0 and 1 runs from 1108:63993 to 1109:5. Slot 1109 has a link down, so
// it must be released at most 2 us after its first SOB (57,900 ns). The bound
// allows 1 us more, as the bench does for an age, for the SOB report and the
// slot mark reaching the SRAM, which take 0.52 us in 1102 and 1103. The event
// must leave whole, with its ten hits.
const char* kBoardBehindCase = R"(
late_limit 200
at 300    link 0 burst 1100 hits 4
at 420    link 1 burst 1100 hits 4
at 350    link 2 burst 1100 hits 4
at 3300   link 3 burst 1100 hits 0
at 6700   link 0 burst 1101 hits 4
at 6820   link 1 burst 1101 hits 4
at 6750   link 2 burst 1101 hits 4
at 9700   link 3 burst 1101 hits 0
at 8000   link 0 down
at 8000   link 1 down
at 8000   link 2 down
at 16100  link 3 burst 1102 hits 0
at 22500  link 3 burst 1103 hits 0
at 20000  link 0 up
at 20000  link 1 up
at 20000  link 2 up
at 25900  link 0 burst 1104 hits 4
at 26020  link 1 burst 1104 hits 4
at 25950  link 2 burst 1104 hits 4
at 28900  link 3 burst 1104 hits 0
at 32300  link 0 burst 1105 hits 4
at 32420  link 1 burst 1105 hits 4
at 32350  link 2 burst 1105 hits 4
at 35300  link 3 burst 1105 hits 0
at 38700  link 0 burst 1106 hits 4
at 38820  link 1 burst 1106 hits 4
at 38750  link 2 burst 1106 hits 4
at 41700  link 3 burst 1106 hits 0
at 45100  link 0 burst 1107 hits 4
at 45220  link 1 burst 1107 hits 4
at 45150  link 2 burst 1107 hits 4
at 48100  link 3 burst 1107 hits 0
at 51500  link 0 burst 1108 hits 4 times 63993 63996 63999
at 51620  link 1 burst 1108 hits 4 times 63993 63996 63999
at 51550  link 2 burst 1108 hits 4
at 54500  link 3 burst 1108 hits 0
at 55500  link 3 down
at 57900  link 0 burst 1109 hits 4 times 2 5
at 58020  link 1 burst 1109 hits 4 times 2 5
at 57950  link 2 burst 1109 hits 4
at 64300  link 0 burst 1110 hits 4
at 64420  link 1 burst 1110 hits 4
at 64350  link 2 burst 1110 hits 4
at 70700  link 0 burst 1111 hits 4
at 70820  link 1 burst 1111 hits 4
at 70750  link 2 burst 1111 hits 4
expect slot 1100 damage 1000 from 0 1 2
expect slot 1101 damage 1000 from 0 1 2
expect slot 1102 damage 0111 from 3
expect slot 1103 damage 0111 from 3
expect slot 1104 damage x000 from 0 1 2
expect slot 1105 damage x000 from 0 1 2
expect slot 1106 damage x000 from 0 1 2
expect slot 1107 damage x000 from 0 1 2
expect slot 1108 damage x000 from 0 1 2
expect slot 1109 damage 1000 from 0 1 2
expect slot 1110 damage 1000 from 0 1 2
expect slot 1109 released before 60900
expect counter old_headers 0
expect order never goes back in slot
)";

tb::Register board_behind_boundary_test("boundary_event_board_behind", "short", [](const Options& o, Checker& c) {
  return run_model_case(o, c, "boundary_event_board_behind", kBoardBehindCase, [](Spec& spec, Checker&) {
    check_boundary_event(spec, {{1108, 63993}, 10, 4}, 110000);
    return true;
  });
});

// Case text of slots on a 6.4 us grid from case time 0
struct CaseText {
  std::ostringstream text;

  void burst(int64_t at_ns, int link, uint32_t slot, const std::string& rest) {
    text << "at " << at_ns << " link " << link << " burst " << slot << " " << rest << "\n";
  }
  void line(const std::string& words) { text << words << "\n"; }
};

// Marker times of a run of slots, to show how far apart the merger released them
void print_markers(const std::vector<MergedSlot>& merged, uint32_t first, uint32_t last) {
  const MergedSlot* previous = nullptr;
  for (auto& m : merged) {
    if (m.slot < first || m.slot > last) continue;
    std::printf("  slot %u marker at case time %.3f us", m.slot,
                (double(m.time_ps) - double(case_pin_ps(0))) / double(kUs));
    if (previous) std::printf(", %.3f us after slot %u", double(m.time_ps - previous->time_ps) / double(kUs),
                              previous->slot);
    std::printf("\n");
    previous = &m;
  }
}

// Slot 1502 holds only the first half of an event of 24 hits on links 0 to
// 2, from 1502:63993 to 1503:5, and link 3 sends an empty burst. In 1503
// link 3 sends a full burst of 254 single hits, 6.4 us on the pins, so 1503
// is released only once that burst has committed, about 12.7 us after 1502.
// The grouper must hold the event open across that gap and send it whole at
// its opening hit. The other slots carry two events and a noise hit each,
// with a hit more on link 0 in each event, so that no event but the two
// halves of the boundary event can have 12 hits. In the variant with the
// longest valid lateness limit, link 3's full burst starts 40 ns inside the
// limit and link 3 sends nothing after it.
std::string full_burst_case(int late_limit, int64_t full_sob_ns, bool board_3_ends) {
  constexpr uint32_t kFirst = 1500, kLight = 1502;
  const int64_t delay[4] = {300, 420, 350, 500};
  CaseText c;
  c.line("late_limit " + std::to_string(late_limit));
  for (uint32_t slot = kFirst; slot < kFirst + 6; slot++) {
    const int64_t boundary = int64_t(slot - kFirst) * 6400;
    for (int link = 0; link < 4; link++) {
      if (link == 3 && board_3_ends && slot > kLight + 1) continue;
      if (slot == kLight) {
        static const char* head[4] = {"hits 0 times 63993 63995 63997 63999", "hits 0 times 63994 63996 63998 63999",
                                      "hits 0 times 63993 63994 63996 63998", "hits 0"};
        c.burst(boundary + delay[link], link, slot, head[link]);
      } else if (slot == kLight + 1 && link < 3) {
        static const char* tail[3] = {"hits 0 times 0 1 3 5", "hits 0 times 0 2 4 5", "hits 0 times 1 2 3 4"};
        c.burst(boundary + delay[link], link, slot, tail[link]);
      } else if (slot == kLight + 1) {
        std::string singles = "hits 0 times";
        for (int k = 0; k < 254; k++) singles += " " + std::to_string(100 + 251 * k);
        c.burst(boundary + full_sob_ns, link, slot, singles);
      } else {
        c.burst(boundary + delay[link], link, slot, link == 0 ? "hits 8 times 201 401 30000" : "hits 8");
      }
    }
  }
  for (uint32_t slot = kFirst; slot < kFirst + 6; slot++)
    c.line("expect slot " + std::to_string(slot) +
           (board_3_ends && slot > kLight + 1 ? " damage x000 from 0 1 2" : " damage 0000 from 0 1 2 3"));
  c.line("expect counter late_bursts 0");
  c.line("expect counter old_headers 0");
  c.line("expect order never goes back in slot");
  return c.text.str();
}

bool run_full_burst_case(const Options& o, Checker& c, const char* name, int late_limit, int64_t full_sob_ns,
                         bool board_3_ends) {
  const std::string text = full_burst_case(late_limit, full_sob_ns, board_3_ends);
  return run_model_case(o, c, name, text.c_str(), [](Spec& spec, Checker&) {
    check_boundary_event(spec, {{1502, 63993}, 24, 12}, 70000);
    auto expects = spec.merge_check;
    spec.merge_check = [expects](Board& b, const std::vector<MergedSlot>& merged, Checker& checker) {
      expects(b, merged, checker);
      print_markers(merged, 1502, 1503);
    };
    return true;
  });
}

tb::Register full_burst_boundary_test("boundary_event_full_burst", "short", [](const Options& o, Checker& c) {
  return run_full_burst_case(o, c, "boundary_event_full_burst", 200, 500, false);
});

tb::Register full_burst_limit_boundary_test("boundary_event_full_burst_long_limit", "short",
                                            [](const Options& o, Checker& c) {
  return run_full_burst_case(o, c, "boundary_event_full_burst_long_limit", 639, 6650, true);
});

// Board 3 sends its SOBs 3.3 us (or 2.4 us) after each boundary, beyond the
// 2 us limit. Links 1 and 2 lose their clocks for good at 8 us, and link 0
// for 12 us, so board 3 alone starts the timers of 1402 and 1403. Link 0
// rejoins at 1404 and is in sequence from 1405 on. With only links 0 and 3
// up, link 0's SOB must win the vote alone, so from 1405 every slot is
// released at most the limit after link 0's SOB and board 3 is late in it.
// In 1408 board 3's clock stops 6.0 us after the boundary, before link 0's
// SOB of 1409 at 6.7 us but less than the 1 us in which the receiver drops
// link_up, so link 0 starts 1409 while link 3 still votes. An event of 24
// hits on link 0 runs from 1408:63993 to 1409:5 and must leave whole, and
// no other event has 12 hits.
//
// The release bound is the first SOB of the slot, the limit and 1 us, the
// same allowance as boundary_event_board_behind for the SOB report and the
// slot mark reaching the SRAM.
std::string two_behind_case(int64_t board_3_ns) {
  constexpr uint32_t kFirst = 1400, kBoundary = 1408;
  CaseText c;
  c.line("late_limit 200");
  for (uint32_t slot = kFirst; slot < kFirst + 12; slot++) {
    const int64_t boundary = int64_t(slot - kFirst) * 6400;
    if (slot < kFirst + 2) {
      c.burst(boundary + 300, 0, slot, "hits 4 times 201");
      c.burst(boundary + 420, 1, slot, "hits 4");
      c.burst(boundary + 350, 2, slot, "hits 4");
    } else if (slot == kBoundary) {
      c.burst(boundary + 300, 0, slot,
              "hits 0 times 63993 63993 63994 63995 63995 63996 63997 63997 63998 63998 63999 63999");
    } else if (slot == kBoundary + 1) {
      c.burst(boundary + 300, 0, slot, "hits 12 times 0 0 1 1 2 2 3 3 4 4 5 5");
    } else if (slot > kFirst + 3) {
      c.burst(boundary + 300, 0, slot, "hits 4");
    }
    if (slot <= kBoundary) c.burst(boundary + board_3_ns, 3, slot, "hits 0");
  }
  c.line("at 8000 link 0 down");
  c.line("at 8000 link 1 down");
  c.line("at 8000 link 2 down");
  c.line("at 20000 link 0 up");
  c.line("at " + std::to_string(int64_t(kBoundary - kFirst) * 6400 + 6000) + " link 3 down");

  c.line("expect slot 1400 damage 1000 from 0 1 2");
  c.line("expect slot 1401 damage 1000 from 0 1 2");
  c.line("expect slot 1402 damage 0111 from 3");
  c.line("expect slot 1403 damage 0111 from 3");
  c.line("expect slot 1404 damage x110 from 0");
  for (uint32_t slot = kFirst + 5; slot < kFirst + 12; slot++)
    c.line("expect slot " + std::to_string(slot) + " damage 1110 from 0");
  for (uint32_t slot = kFirst + 5; slot <= kBoundary + 1; slot++)
    c.line("expect slot " + std::to_string(slot) + " released before " +
           std::to_string(int64_t(slot - kFirst) * 6400 + 300 + 2000 + 1000));
  c.line("expect counter late_bursts 6");
  c.line("expect counter old_headers 0");
  c.line("expect order never goes back in slot");
  return c.text.str();
}

// link_up changes and link 0's SOB reports, as the merger sees them
struct LinkProbe {
  std::vector<std::pair<int64_t, uint8_t>> up_changes;   // case time in ns, new link_up
  std::vector<int64_t> link_0_sobs;
};

bool run_two_behind_case(const Options& o, Checker& c, const char* name, int64_t board_3_ns) {
  const std::string text = two_behind_case(board_3_ns);
  return run_model_case(o, c, name, text.c_str(), [](Spec& spec, Checker&) {
    check_boundary_event(spec, {{1408, 63993}, 24, 12}, 110000);

    // A clock stop with no later up only ends the case words, and the
    // transmitter then sends idle with its clock running. The clocks of
    // links 1 to 3 are therefore stopped here for good, inside the probe,
    // which holds the run from 7 to 62 us.
    auto probe = std::make_shared<LinkProbe>();
    spec.actions.push_back({case_pin_ps(7000), [probe](Board& b) {
                              constexpr uint64_t kForeverPs = uint64_t(1) << 50;
                              const std::pair<int, int64_t> stops[] = {{1, 8000}, {2, 8000}, {3, 57200}};
                              auto& root = *b.dut().rootp;
                              uint8_t up = root.rich_top__DOT__link_up;
                              probe->up_changes.push_back({7000, up});
                              for (uint64_t t = b.now() + 5000; t <= case_pin_ps(62000); t += 5000) {
                                for (auto [link, at_ns] : stops)
                                  if (t - 5000 < case_pin_ps(at_ns) && t >= case_pin_ps(at_ns))
                                    b.link(link).pause_before(b.link(link).words_sent(), kForeverPs);
                                b.run_until(t);
                                int64_t ns = (int64_t(t) - int64_t(case_pin_ps(0))) / 1000;
                                if (root.rich_top__DOT__link_up != up) {
                                  up = root.rich_top__DOT__link_up;
                                  probe->up_changes.push_back({ns, up});
                                }
                                if (root.rich_top__DOT__sob_valid & 1) probe->link_0_sobs.push_back(ns);
                              }
                            }});

    auto expects = spec.merge_check;
    spec.merge_check = [expects, probe](Board& b, const std::vector<MergedSlot>& merged, Checker& checker) {
      expects(b, merged, checker);
      print_markers(merged, 1404, 1410);

      // the losses of the case: links 1 and 2 for good, link 3 only after
      // link 0's SOB of 1409 has reached the merger
      for (auto& [ns, up] : probe->up_changes) std::printf("  %.3f us: link_up %x\n", double(ns) / 1000.0, up);
      uint8_t last_up = probe->up_changes.empty() ? 0xF : probe->up_changes.back().second;
      checker.check(!(last_up & 0xE), "link_up %x at 62 us, links 1 to 3 should be down", last_up);
      int64_t sob_1409 = 0;
      for (int64_t ns : probe->link_0_sobs)
        if (ns >= 57900 && !sob_1409) sob_1409 = ns;
      uint8_t up_at_sob = 0xF;
      for (auto& [ns, up] : probe->up_changes)
        if (ns <= sob_1409) up_at_sob = up;
      std::printf("  link 0's SOB of 1409 reported at %.3f us, link_up %x\n", double(sob_1409) / 1000.0, up_at_sob);
      if (checker.check(sob_1409, "link 0's SOB of 1409 not seen"))
        checker.check((up_at_sob & 0xE) == 0x8, "link_up %x at link 0's SOB of 1409, expected link 3 up and links 1 "
                      "and 2 down", up_at_sob);
    };
    return true;
  });
}

tb::Register two_behind_boundary_test("boundary_event_two_links_behind", "short", [](const Options& o, Checker& c) {
  return run_two_behind_case(o, c, "boundary_event_two_links_behind", 3300);
});

tb::Register two_behind_near_boundary_test("boundary_event_two_links_behind_near", "short",
                                           [](const Options& o, Checker& c) {
  return run_two_behind_case(o, c, "boundary_event_two_links_behind_near", 2400);
});

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::string cases = "tests/cases";
  for (int i = 1; i + 1 < argc; i++)
    if (std::string(argv[i]) == "--cases") cases = argv[i + 1];
  register_merge_cases(cases);
  return tb::run_tests(argc, argv);
}

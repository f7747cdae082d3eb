// Checks of the testbench pieces themselves, each shown to fail on bad input
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <vector>

#include "clocks.h"
#include "ethernet.h"
#include "harness.h"
#include "link_driver.h"
#include "primitives.h"
#include "readout.h"
#include "rich_model.h"
#include "zbt_sram.h"

namespace {

using tb::Checker;
using tb::Options;

// Samples the lanes on both edges of the forwarded clock, as the receiver
// would, and finds the byte boundary of every lane on idle.
std::vector<uint32_t> receive(tb::LinkDriver& link, uint64_t end_ps) {
  std::vector<uint32_t> words;
  uint8_t shift[4] = {0, 0, 0, 0};
  bool last_clock = false;
  int phase = -1, count = 0;
  uint64_t now = 0;
  while (now < end_ps) {
    now = link.next_event();
    link.advance(now);
    if (link.clock() == last_clock) continue;
    last_clock = link.clock();
    uint8_t lanes = link.lanes();
    for (int k = 0; k < 4; k++) shift[k] = uint8_t(shift[k] << 1 | ((lanes >> k) & 1));
    count++;
    if (phase < 0 && shift[0] == 0xBC && shift[1] == 0xBC && shift[2] == 0xBC && shift[3] == 0xBC) phase = count % 8;
    if (phase >= 0 && count % 8 == phase)
      words.push_back(uint32_t(shift[3]) << 24 | uint32_t(shift[2]) << 16 | uint32_t(shift[1]) << 8 | shift[0]);
  }
  return words;
}

std::vector<uint32_t> without_idle(const std::vector<uint32_t>& words) {
  std::vector<uint32_t> out;
  for (uint32_t w : words)
    if (w != tb::kLinkIdleWord) out.push_back(w);
  return out;
}

bool link_words(const Options& options, Checker& checker) {
  std::mt19937_64 random(options.seed);
  double skew[4] = {-300, 0, 150, 300};
  tb::LinkDriver link(-100.0, 20.0, 30.0, skew, 0.0);
  std::vector<uint32_t> sent;
  for (int i = 0; i < 20; i++) link.send(tb::kLinkIdleWord);
  for (int i = 0; i < 300; i++) {
    uint32_t w = uint32_t(random()) & 0x7FFFFFFF;
    sent.push_back(w);
    link.send(w);
  }
  auto received = without_idle(receive(link, 12000000));
  checker.check(received == sent, "link words: %zu received of %zu, first differing at %zu", received.size(),
                sent.size(),
                size_t(std::mismatch(received.begin(), received.end(), sent.begin(), sent.end()).first -
                       received.begin()));

  // a pause loses no word and a lane skew beyond half a bit must break the words
  tb::LinkDriver paused(50.0, 0.0, 30.0, nullptr, 0.0);
  for (int i = 0; i < 20; i++) paused.send(tb::kLinkIdleWord);
  paused.send(sent);
  paused.pause_before(150, 2000000);
  checker.check(without_idle(receive(paused, 14000000)) == sent, "words lost across a clock pause");

  double wide[4] = {0, 0, 0, 1700};
  tb::LinkDriver skewed(0.0, 0.0, 30.0, wide, 0.0);
  for (int i = 0; i < 20; i++) skewed.send(tb::kLinkIdleWord);
  skewed.send(sent);
  checker.check(without_idle(receive(skewed, 12000000)) != sent, "a lane skewed by more than half a bit went unseen");
  return true;
}

bool drift(const Options&, Checker& checker) {
  tb::DriftingClock clock(40e6, 100.0);
  uint64_t first = clock.next_edge();
  for (int i = 0; i < 2 * 40000; i++) clock.step();
  double period = double(clock.next_edge() - first) / 40000.0;
  checker.check(std::abs(period - 25000.0 / 1.0001) < 0.01, "40 MHz at +100 ppm measured %.4f ps", period);
  return true;
}

std::vector<uint8_t> payload_of(const rich::ModelOutput& output) { return output.datagrams.front(); }

bool frames(const Options&, Checker& checker) {
  rich::GeneratorConfig generator;
  generator.events = 40;
  auto scenario = rich::make_scenario(generator);
  auto output = rich::expected_output(scenario);
  std::vector<uint8_t> payload = payload_of(output);
  auto good = tb::build_udp_frame(payload);

  auto parse = [](const std::vector<uint8_t>& bytes) {
    tb::WireFrame frame;
    frame.bytes = bytes;
    return tb::parse_frame(frame);
  };
  auto result = parse(good);
  checker.check(result.ok && result.payload == payload, "a correct frame was refused: %s", result.error.c_str());

  struct Damage {
    const char* what;
    size_t byte;
    uint8_t flip;
  };
  const Damage damages[] = {{"preamble", 2, 0x01},      {"start delimiter", 7, 0x10}, {"destination MAC", 9, 0x80},
                            {"IPv4 version", 22, 0x10}, {"IPv4 checksum", 32, 0x01},  {"UDP length", 47, 0x04},
                            {"payload", 60, 0x01}};
  for (auto& damage : damages) {
    auto bad = good;
    bad[damage.byte] ^= damage.flip;
    checker.check(!parse(bad).ok, "a frame with a damaged %s was accepted", damage.what);
  }
  auto shorter = good;
  shorter.pop_back();
  checker.check(!parse(shorter).ok, "a frame one byte short was accepted");

  // datagram contents
  std::vector<tb::ReceivedPrimitive> primitives;
  uint16_t sequence = 0;
  checker.check(tb::decode_datagram(payload, 0, &sequence, primitives).empty(), "a model datagram was refused");
  size_t count = std::min(primitives.size(), output.primitives.size());
  for (size_t i = 0; i < count; i++)
    checker.check(tb::same(primitives[i].primitive, output.primitives[i]), "primitive %zu decoded differently", i);

  auto extra = payload;
  extra.push_back(0);
  primitives.clear();
  checker.check(!tb::decode_datagram(extra, 0, &sequence, primitives).empty(), "a trailing byte went unseen");
  auto miscount = payload;
  miscount[2]++;
  primitives.clear();
  checker.check(!tb::decode_datagram(miscount, 0, &sequence, primitives).empty(), "a wrong primitive count went unseen");
  auto version = payload;
  version[3] = 1;
  primitives.clear();
  checker.check(!tb::decode_datagram(version, 0, &sequence, primitives).empty(), "a format version of 1 went unseen");

  rich::Primitive changed = output.primitives.front();
  changed.rings.front().radius ^= 1;
  checker.check(!tb::same(changed, output.primitives.front()), "a radius one bit off compared equal");
  return true;
}

// Sends one frame through the monitor as pin levels, with the data changing
// 2 ns before each TXC edge, then again with the data changing on the edge.
bool rgmii(const Options&, Checker& checker) {
  auto frame = tb::build_udp_frame(std::vector<uint8_t>(40, 0xA5));
  for (int aligned = 0; aligned < 2; aligned++) {
    tb::RgmiiMonitor monitor;
    uint64_t t = 100000;
    auto put = [&](uint8_t byte, bool enable) {
      for (int half = 0; half < 2; half++) {
        uint8_t nibble = uint8_t(half ? byte >> 4 : byte & 0xF);
        bool level = half == 0;
        if (aligned == 0) monitor.sample(t, !level, nibble, enable);
        monitor.sample(t + 2000, level, nibble, enable);
        t += 4000;
      }
    };
    for (int i = 0; i < 20; i++) put(0, false);
    for (auto byte : frame) put(byte, true);
    for (int i = 0; i < 20; i++) put(0, false);
    if (aligned == 0) {
      checker.check(monitor.frames.size() == 1 && tb::parse_frame(monitor.frames[0]).ok,
                    "a center-aligned frame was not received");
      checker.check(monitor.timing_violations() == 0, "center-aligned data flagged %llu times",
                    (unsigned long long)monitor.timing_violations());
    } else {
      checker.check(monitor.timing_violations() > 0, "data changing on the TXC edge went unseen");
    }
  }
  return true;
}

// A write and a read of the same address through the pipeline, then the
// faults that the part must report: a command before the first deselect,
// floating write data, write data driven too late for tS, a read right after
// a write, ADV_LD high, and our drivers coming on before the part has let go
// of the bus.
bool sram(const Options&, Checker& checker) {
  tb::ZbtTiming timing;
  tb::ZbtSram part(timing);
  tb::ZbtPins idle;
  tb::ZbtPins write = idle, read = idle;
  write.ce_n = false, write.we_n = false, write.address = 0x12345;
  read.ce_n = false, read.address = 0x12345;
  tb::ZbtPins data = idle;
  data.dq_out = 0xABCDE1234ull, data.dq_enable = tb::ZbtSram::kMask36;

  uint64_t t = 0;
  part.rising_edge(t += 8000, write);
  part.rising_edge(t += 8000, idle);
  part.rising_edge(t += 8000, idle);
  checker.check(part.writes.empty() && part.commands_before_wake == 1, "a command before the first deselect was taken");

  // our enable half a clock before the edge that takes the data, as the
  // tristate registers load it
  part.rising_edge(t += 8000, write);
  part.rising_edge(t += 8000, idle);
  part.fpga_enable(t + 4000, tb::ZbtSram::kMask36);
  part.rising_edge(t += 8000, data);
  part.fpga_enable(t + 4000, 0);
  checker.check(part.writes.size() == 1 && part.writes[0].word == 0xABCDE1234ull && part.undriven_writes == 0,
                "write not taken two edges later");

  // the same with the enable 3 ns later, too late for tS at the SRAM
  part.rising_edge(t += 8000, write);
  part.rising_edge(t += 8000, idle);
  part.fpga_enable(t + 7000, tb::ZbtSram::kMask36);
  part.rising_edge(t += 8000, data);
  part.fpga_enable(t + 4000, 0);
  checker.check(part.late_write_drives == 1 && part.undriven_writes == 1, "write data driven too late went unseen");

  // read data window at the FPGA, setup and hold included
  part.rising_edge(t += 8000, read);
  uint64_t output_edge = t += 8000;
  part.rising_edge(output_edge, idle);
  uint64_t from = output_edge + timing.clock_path_ps + timing.clock_to_data_ps + timing.data_path_ps + timing.input_setup_ps;
  checker.check(part.dq(from) == 0xABCDE1234ull && part.dq(from - 1) == tb::ZbtSram::kInvalid,
                "read data not valid from tKQ after the edge after the read");
  uint64_t hold_edge = t += 8000;
  part.rising_edge(hold_edge, idle);
  uint64_t to = hold_edge + timing.clock_path_ps + timing.data_hold_ps + timing.data_path_ps - timing.input_hold_ps;
  checker.check(part.dq(to - 1) == 0xABCDE1234ull && part.dq(to) == tb::ZbtSram::kInvalid,
                "read data not held until tKQX after the next edge");
  checker.check(part.dq(hold_edge + 4000) == 0xABCDE1234ull, "read data not there at our sampling edge");

  // A read-to-write turn as the controller makes it, with a deselect in
  // between, so that our enable comes on a clock and a half after the edge
  // that ends the read data. Then the same turn without the deselect.
  part.fpga_enable(hold_edge + 12000, tb::ZbtSram::kMask36);
  part.fpga_enable(hold_edge + 20000, 0);
  checker.check(part.contention == 0, "a read-to-write turn within the budget counted as contention");
  t += 16000;
  part.rising_edge(t += 8000, read);
  part.rising_edge(t += 8000, idle);
  uint64_t end_edge = t += 8000;
  part.rising_edge(end_edge, idle);
  part.fpga_enable(end_edge + 4000, tb::ZbtSram::kMask36);
  part.fpga_enable(end_edge + 12000, 0);
  checker.check(part.contention == 1 && part.read_write_contention == 1 && part.contentions.size() == 1 &&
                    part.contentions[0].read_to_write,
                "our drivers on while the SRAM still drives went unseen");

  part.rising_edge(t += 8000, write);
  part.rising_edge(t += 8000, read);
  part.rising_edge(t += 8000, idle);
  checker.check(part.undriven_writes == 2, "a write with floating data went unseen");
  checker.check(part.write_read_turns == 1, "a read right after a write went unseen");

  tb::ZbtPins burst = read;
  burst.adv_ld = true;
  part.rising_edge(t += 8000, burst);
  checker.check(part.protocol_errors == 1, "ADV_LD high went unseen");
  return true;
}

// The receive driver's pins read back through the transmit monitor, which
// uses the same DDR convention, and an ARP request built for the board.
bool rgmii_driver(const Options&, Checker& checker) {
  const uint8_t host_mac[6] = {0x02, 0, 0, 0, 0, 0x10};
  auto request = tb::arp_request(host_mac, 0xC0A80A01, 0xC0A80A02);
  auto udp = tb::build_udp_frame(std::vector<uint8_t>(100, 0x3C));
  tb::RgmiiDriver driver;
  driver.send(request);
  driver.send(udp);
  tb::RgmiiMonitor monitor;
  bool level = false;
  tb::RgmiiDriver::Pins pins;
  for (uint64_t t = 4000; t < 4000 * 800; t += 4000) {
    level = !level;
    monitor.sample(t, level, pins.rxd, pins.rx_ctl);
    pins = driver.edge(level);
    monitor.sample(t + 2000, level, pins.rxd, pins.rx_ctl);
  }
  checker.check(monitor.frames.size() == 2, "%zu frames received of 2", monitor.frames.size());
  if (monitor.frames.size() == 2) {
    checker.check(monitor.frames[0].bytes == request, "ARP request changed on the way");
    checker.check(monitor.frames[1].bytes == udp, "UDP frame changed on the way");
    checker.check(monitor.frames[1].start_ps - monitor.frames[0].end_ps >= 96000, "frames closer than 12 bytes");
  }
  checker.check(monitor.timing_violations() == 0, "driver data off the middle of the clock");

  // an ARP reply as the board should send it, and one with a wrong opcode
  const uint8_t board_mac[6] = {0x02, 0, 0, 0x52, 0x49, 0x43};
  std::vector<uint8_t> reply(host_mac, host_mac + 6);
  reply.insert(reply.end(), board_mac, board_mac + 6);
  const uint8_t head[] = {0x08, 0x06, 0, 1, 0x08, 0, 6, 4, 0, 2};
  reply.insert(reply.end(), head, head + sizeof head);
  reply.insert(reply.end(), board_mac, board_mac + 6);
  const uint8_t board_ip[4] = {192, 168, 10, 2}, host_ip[4] = {192, 168, 10, 1};
  reply.insert(reply.end(), board_ip, board_ip + 4);
  reply.insert(reply.end(), host_mac, host_mac + 6);
  reply.insert(reply.end(), host_ip, host_ip + 4);
  checker.check(tb::check_arp_reply(reply.data(), reply.size(), board_mac, 0xC0A80A02, host_mac, 0xC0A80A01).empty(),
                "a correct ARP reply was refused");
  reply[21] = 1;
  checker.check(!tb::check_arp_reply(reply.data(), reply.size(), board_mac, 0xC0A80A02, host_mac, 0xC0A80A01).empty(),
                "an ARP request passed as a reply");
  return true;
}

// The record of the latency buffer document's example, then the same bytes
// spoiled, and the CRC of an accept frame read back.
bool readout(const Options&, Checker& checker) {
  const uint8_t example[] = {0x00, 0x01, 0x23, 0x9C, 0x40, 0x03, 0x00, 0x01,
                             0x81, 0x2C, 0x00, 0x01, 0x23, 0x9C, 0x36};
  std::vector<tb::ReadoutRecord> records;
  checker.check(tb::decode_records(example, sizeof example, 0, records).empty() && records.size() == 1,
                "the example record was refused");
  if (records.size() == 1) {
    const auto& r = records[0];
    checker.check(r.slot == 0x123 && r.time == 40000 && r.type == 3 && r.status == 0 && r.hits.size() == 1,
                  "example header decoded wrongly");
    if (r.hits.size() == 1)
      checker.check(r.hits[0].link == 2 && r.hits[0].channel == 300 && r.hits[0].flags == 0 &&
                        r.hits[0].slot == 0x123 && r.hits[0].time == 39990,
                    "example hit decoded wrongly");
  }
  records.clear();
  checker.check(!tb::decode_records(example, sizeof example - 1, 0, records).empty(), "a cut record went unseen");
  uint8_t spoiled[sizeof example];
  std::copy(example, example + sizeof example, spoiled);
  spoiled[6] = 0x10;
  records.clear();
  checker.check(!tb::decode_records(spoiled, sizeof spoiled, 0, records).empty(), "a bad status byte went unseen");

  // the CRC register runs to zero over a good frame without its start bit
  for (int spoil = 0; spoil < 2; spoil++) {
    auto bits = tb::accept_frame(0x000123, 40000, 3, spoil == 1);
    checker.check(bits.size() == 54, "accept frame of %zu bits", bits.size());
    uint8_t crc = 0;
    for (size_t i = 1; i < bits.size(); i++) {
      bool feedback = ((crc >> 7) & 1) ^ bits[i];
      crc = uint8_t(crc << 1);
      if (feedback) crc ^= 0x07;
    }
    checker.check((crc == 0) == (spoil == 0), "accept frame CRC %s", spoil ? "spoiling went unseen" : "wrong");
  }
  return true;
}

// Readout datagrams: two whole records, a 255-hit record cut over two
// datagrams, then each header rule broken on its own.
std::vector<uint8_t> readout_record(uint8_t hits) {
  std::vector<uint8_t> r = {0x00, 0x01, 0x23, 0x9C, 0x40, 0x03, 0x00, hits};
  for (unsigned k = 0; k < hits; k++) {
    const uint8_t hit[7] = {0x81, uint8_t(k), 0x00, 0x01, 0x23, 0x9C, 0x36};
    r.insert(r.end(), hit, hit + 7);
  }
  return r;
}

std::vector<uint8_t> readout_datagram(uint16_t sequence, uint8_t records, uint8_t flags, const std::vector<uint8_t>& body) {
  std::vector<uint8_t> p = {uint8_t(sequence >> 8), uint8_t(sequence), records, flags};
  p.insert(p.end(), body.begin(), body.end());
  return p;
}

bool readout_datagrams(const Options&, Checker& checker) {
  std::vector<uint8_t> two = readout_record(1), small = readout_record(20), large = readout_record(255);
  two.insert(two.end(), small.begin(), small.end());
  const std::vector<uint8_t> head(large.begin(), large.begin() + 1396), tail(large.begin() + 1396, large.end());
  std::vector<std::vector<uint8_t>> good = {readout_datagram(0, 2, 0, two), readout_datagram(1, 1, 2, head),
                                            readout_datagram(2, 0, 1, tail)};
  {
    tb::ReadoutStream stream;
    std::vector<tb::ReadoutRecord> records;
    std::string errors;
    for (auto& d : good) errors += stream.add(d, 0, records);
    checker.check(errors.empty() && records.size() == 3 && !stream.open(), "good readout datagrams refused: %s",
                  errors.c_str());
    checker.check(records.size() == 3 && records[2].hits.size() == 255 && records[2].hits[254].channel == 0x1FE,
                  "the cut record was joined wrongly");
  }

  struct Bad {
    const char* rule;
    const char* message;   // empty for a record left open
    std::vector<std::vector<uint8_t>> datagrams;
  };
  std::vector<uint8_t> oversized = two;
  while (oversized.size() <= 1396) oversized.insert(oversized.end(), small.begin(), small.end());
  const std::vector<uint8_t> small_head(small.begin(), small.begin() + 50), small_tail(small.begin() + 50, small.end());
  std::vector<uint8_t> late_cut = two;
  late_cut.insert(late_cut.end(), large.begin(), large.begin() + 1000);
  const std::vector<Bad> bad = {
      {"first sequence not zero", "first sequence 1", {readout_datagram(1, 2, 0, two)}},
      {"sequence gap", "sequence 2, expected 1", {good[0], readout_datagram(2, 2, 0, two)}},
      {"record count", "record count 3", {readout_datagram(0, 3, 0, two)}},
      {"flag bits 7:2", "bits 7:2 set", {readout_datagram(0, 2, 0x10, two)}},
      {"continuation without a cut", "continuation flag without", {readout_datagram(0, 2, 1, two)}},
      {"cut without its flag", "without the last-record-goes-on flag", {readout_datagram(0, 1, 0, head)}},
      {"missing continuation flag", "no continuation flag", {good[0], good[1], readout_datagram(2, 0, 0, tail)}},
      {"a short record cut", "but it fits a datagram", {readout_datagram(0, 1, 2, small_head), readout_datagram(1, 0, 1, small_tail)}},
      {"a cut record after another record", "not at the start of the datagram", {readout_datagram(0, 3, 2, late_cut)}},
      {"payload above 1,400 bytes", "above 1,400", {readout_datagram(0, uint8_t(oversized.size() / small.size() + 1), 0, oversized)}},
      {"datagram without a record byte", "without a record byte", {readout_datagram(0, 0, 0, {})}},
      {"a record left unfinished", "", {good[0], good[1]}},
  };
  for (auto& b : bad) {
    tb::ReadoutStream stream;
    std::vector<tb::ReadoutRecord> records;
    std::string errors;
    for (auto& d : b.datagrams) errors += stream.add(d, 0, records);
    bool seen = *b.message ? errors.find(b.message) != std::string::npos : errors.empty() && stream.open();
    checker.check(seen, "readout datagrams with %s went unseen: %s", b.rule, errors.c_str());
  }
  return true;
}

tb::Register sram_registration("sram", "short", sram);
tb::Register readout_datagram_registration("readout_datagrams", "short", readout_datagrams);
tb::Register readout_registration("readout", "short", readout);
tb::Register rgmii_driver_registration("rgmii_driver", "short", rgmii_driver);
tb::Register link_registration("link_words", "short", link_words);
tb::Register drift_registration("drift", "short", drift);
tb::Register frame_registration("frames", "short", frames);
tb::Register rgmii_registration("rgmii", "short", rgmii);

}  // namespace

int main(int argc, char** argv) { return tb::run_tests(argc, argv); }

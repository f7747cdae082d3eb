// Top-level bench: one run on the board, checked against the model
#pragma once
#include <cstdint>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "board.h"
#include "harness.h"
#include "host.h"
#include "readout.h"
#include "rich_model.h"

namespace tb::top {

constexpr uint64_t kUs = 1000000;              // ps
constexpr uint64_t kLeadPs = 110 * kUs;        // idle while the board leaves reset and the links search their eyes
constexpr uint64_t kLatencyLimitPs = 100 * kUs;
constexpr uint32_t kPackingDelay = 1000;   // reset value of 0x524, 10 ns ticks
constexpr uint64_t kMissingLimitPs = (10000 - kPackingDelay) * 10000ull;
constexpr uint64_t kDrainPs = 130 * kUs;       // after the last burst
// A run with accepts goes on until every good accept has its record on port
// B, or for 1.1 ms after the last accept, past the readout's own time-out.
constexpr uint64_t kReadoutLimitPs = 1100 * kUs;

// Every board sends two empty bursts ahead of the run's first slot. A link
// comes up at its first good burst, so the merger leaves out of the first
// slot after power-up every link whose burst commits after the earliest one.
// The model does not follow that race, and the lead-in keeps it off the data.
constexpr uint32_t kLeadSlots = 2;
constexpr uint64_t kDataPs = kLeadPs + kLeadSlots * rich::kSlotPs;   // pin time of the first data slot

struct TimedAction {
  uint64_t time_ps;   // pin time
  std::function<void(Board&)> act;
};

// Reset values of the port addresses, and the host that asks
constexpr uint8_t kBoardMac[2][6] = {{0x02, 0x00, 0x00, 0x52, 0x49, 0x43}, {0x02, 0x00, 0x00, 0x52, 0x49, 0x44}};
constexpr uint32_t kBoardIp[2] = {0xC0A80A02, 0xC0A80B02};
constexpr uint8_t kHostMac[6] = {0x02, 0x00, 0x00, 0x00, 0x00, 0x10};
constexpr uint32_t kHostIp[2] = {0xC0A80A01, 0xC0A80B01};

struct ArpAsk {
  uint64_t time_ps;
  int port;
  uint32_t target_ip;
};

// An accept for the event time of model event `event`, or for an empty
// stretch of time when event is negative, sent 5 us after that slot's release
// or at pin time at_ps when that is given.
struct AcceptAsk {
  int event = 0;
  uint8_t type = 0;
  bool spoil_crc = false;
  uint64_t at_ps = 0;
};

// An accept that a test picks while the run goes, sent at once
struct RunAccept {
  rich::EventTime time;
  uint8_t type = 0;
};

constexpr uint16_t kReadoutPort = 5002;      // reset value of the readout destination port
constexpr int kWindowBefore = 100, kWindowAfter = 100;   // reset values, 100 ps units

// The merged stream as the latency buffer wrote it: a marker with the slot
// and its damage mask in front of the hits of every slot.
struct MergedSlot {
  uint32_t slot = 0;
  uint8_t damage = 0;
  uint64_t time_ps = 0;   // SRAM write of the marker
  std::vector<tb::ReadoutHit> hits;
};

std::vector<MergedSlot> merged_slots(const ZbtSram& sram);

struct Spec {
  const char* name = "";
  rich::GeneratorConfig generator;
  rich::EncoderConfig encoder;
  std::vector<rich::Injection> injections;
  rich::ModelConfig model;
  rich::TimingInputs timing;
  BoardConfig board;
  std::vector<TimedAction> actions;
  uint64_t lead_ps = kLeadPs;   // idle link words ahead of the first burst
  // slots, counted from the first slot, whose primitives may differ from the
  // model because a domain reset cut them
  int64_t excused_first = -1, excused_last = -1;
  // Candidate denials and deadline releases depend on the exact timing of the
  // candidate queue and the builder, so every test takes them from the wire
  // and checks each flagged primitive's ring and the counters against the
  // model told the same outcome.
  bool overflow_from_wire = true;
  uint64_t limit_ps = kMissingLimitPs;   // the builder's limit, from a written budget where a test writes one
  bool queue_full_from_wire = false;
  bool missing_from_wire = false;
  bool read_overload_counters = false;   // queue-full and missing counters against what the wire showed
  bool queue_full_exact = false;   // the queue-full counters also count the hits of bursts lost whole
  bool report_latency = false;
  bool report_waits = false;   // input queue, sub-event queue and credit waits, also with +report_waits
  bool links_up_at_end = true;
  bool check_sram_count = true;   // every merged hit reaches the SRAM
  int sequence_restarts = 0;   // a sys_clk reset starts the datagram count again
  std::vector<ArpAsk> arp;
  std::vector<AcceptAsk> accepts;
  int minimum_primitives = 1;

  // A merge case brings its own link words, and its model output starts from
  // the merged stream that the latency buffer wrote, checked by its own rules.
  bool own_links = false;
  rich::LinkStreams links;
  std::function<void(Board&, const std::vector<MergedSlot>&, Checker&)> merge_check;
  std::function<void(Board&, uint64_t)> watch;   // called at every step of the run
  std::function<bool(Board&, uint64_t, RunAccept&)> run_accept;   // called at every step, true sends one
  bool readout_against_generated = false;   // readouts also against the generator's hits, fault-free runs only
  int window_before = kWindowBefore, window_after = kWindowAfter;   // as the test sets them

  // register requests on port B, and checks once the model output is known
  std::shared_ptr<tb::Host> host;
  uint64_t step_ps = 5 * kUs;
  uint32_t quiet_slots = 0;   // empty slots ahead of the lead-in, while the host works
  std::function<void(Spec&, const rich::Scenario&)> prepare;   // once the link words are known
  std::function<void(Board&, const rich::Scenario&, const rich::ModelOutput&, const std::vector<tb::ReceivedPrimitive>&,
                     Checker&)>
      final_check;
  std::function<void(rich::Run&)> shape_run;   // changes the generated events before they are encoded
  // the model's primitives as the test expects them, given what the wire shows
  std::function<void(rich::ModelOutput&, const std::vector<tb::ReceivedPrimitive>&)> adjust_expected;
  std::shared_ptr<rich::TimingInputs> timing_seen;   // filled with the timing inputs from the wire, before adjust_expected
  std::shared_ptr<std::map<uint64_t, uint64_t>> latencies;   // filled with each primitive's latency by event time
};

uint64_t ticks(const rich::EventTime& t, uint32_t start_slot);

// The wait probe reads signals inside the RTL, so only the RTL build sets it.
using WaitReport = std::function<void(Checker&)>;
extern WaitReport (*attach_wait_probe)(Board& board, const Options& options);

// One test on a board of its own, every primitive and readout against the model
bool run_spec(const Options& options, Checker& checker, Spec spec);

// Scenario shapes
Spec nominal(const char* name, uint32_t events);
rich::Injection injection(rich::Injection::Kind kind, int link, uint32_t slot_index, const Spec& spec);
uint32_t scaled(const Options& options, uint32_t events);

}  // namespace tb::top

// Receiver, merge, grouping and primitive reference
#pragma once
#include <array>
#include <cstdint>
#include <vector>

#include "fit.h"
#include "formats.h"
#include "link_encoder.h"
#include "seed.h"

namespace rich {

struct ModelConfig {
  uint16_t window = 15;            // 100 ps
  uint8_t min_hits = 4;
  double late_limit_ns = 2000.0;
  double rejoin_delay_ns = 1000.0; // realignment time assumed when no rejoin slot is given
  double slot_race_ns = 40.0;      // commits this close to the first one of an epoch compete for the merge slot
  std::vector<Hit> channel_map;    // 2,048 entries, empty for the default map
  uint32_t stamp_offset = 0;       // timebase value at word time zero, 10 ns units
  uint8_t candidate_places = 6;    // candidate queue, from the grant to the writer's hand-over
  FitConfig fit{};
  SeedConfig seed{};
  MultiRingOptions multi_ring{};  // model option, not a register
};

struct LinkSlot {
  int link = 0;
  uint32_t slot = 0;
};

struct QueueDrop {
  int link = 0;
  uint32_t slot = 0;
  uint16_t hit = 0;  // index among the hits written for the burst
};

struct SlotStamp {
  uint32_t slot = 0;
  uint32_t stamp = 0;
};

// Outcomes that depend on the hardware's timing. The testbench passes what it
// forced or observed, and the model predicts whatever is left out.
struct TimingInputs {
  bool predict_late = true;                // lateness from the SOB times
  std::vector<LinkSlot> late;              // left out as late, in addition
  std::vector<QueueDrop> queue_full;
  std::vector<LinkSlot> lost_bursts;       // no room for the header, lost whole
  std::vector<LinkSlot> rejoins;           // first slot of each outage's rejoin, per link in outage order
  bool predict_overflow = false;           // candidate queue from a timing estimate
  std::vector<uint32_t> candidate_overflow;  // event indices since reset
  std::vector<uint32_t> missing;             // event indices counted missing
  std::vector<uint32_t> seed_deadline;       // event indices released at the deadline with their fallback ring
  std::vector<uint32_t> flush_after;         // primitive indices that close a datagram on time-out
  std::vector<SlotStamp> stamps;
};

struct CommittedBurst {
  uint32_t slot = 0;
  uint32_t received_slot = 0;  // SOB number on the wire, which the lateness tracker sees
  bool damage = false;
  bool bad = false;          // header alone, the hits rolled back
  bool rejoin = false;       // first burst after reset or an outage
  bool in_sequence = false;
  uint64_t sob_ps = 0;
  uint64_t commit_ps = 0;
  std::vector<uint32_t> hits;  // hit words as written to the queue
};

struct LinkCounters {
  uint32_t bursts = 0;
  uint32_t bad_bursts = 0;
  uint32_t crc_errors = 0;
  uint32_t count_errors = 0;
  uint32_t framing_errors = 0;
  uint32_t order_drops = 0;
  uint32_t overflow_bursts = 0;
  uint32_t queue_full_drops = 0;
  uint32_t link_down = 0;
  uint32_t late_bursts = 0;   // dropped by the merger, late or older than the merge slot
};

struct Outage {
  uint64_t start_ps = 0;
  uint64_t rejoin_ps = 0;     // SOB of the rejoin burst, or end of stream
  uint32_t rejoin_slot = 0;
  bool rejoined = false;
};

struct ReceiverOutput {
  std::vector<CommittedBurst> bursts;
  std::vector<Outage> outages;
  LinkCounters counters;
};

struct MergedHit {
  uint8_t link = 0;
  uint16_t channel = 0;  // 9 bits
  uint8_t flags = 0;
  EventTime time;
  uint8_t damage = 0;
  uint16_t global_channel() const { return uint16_t((link << 9) | channel); }
};

struct SlotRecord {
  uint32_t slot = 0;
  uint8_t damage = 0;
  uint8_t taking_part = 0;
  uint16_t hits = 0;
  uint64_t first_sob_ps = 0;
  uint64_t release_ps = 0;   // last commit among the links taking part
};

struct MergeOutput {
  std::vector<MergedHit> hits;
  std::vector<SlotRecord> slots;
  uint32_t order_errors = 0;
};

struct ModelEvent {
  uint32_t index = 0;           // since reset, event number in the low 16 bits
  EventMeta meta;
  EngineRecord record;
  uint32_t first_hit = 0;       // position in the merged stream
  bool candidate = false;
  bool seed_overflow = false;
  bool missing = false;
  bool seed_deadline = false;
  bool has_fallback = false;    // a granted candidate's provisional result
  RingResult fallback;
  uint32_t whole_fit_cycles = 0;
  uint32_t fit_cycles = 0;      // whole-event fit and every sub-event fit
  uint32_t seed_cycles = 0;
  uint32_t writer_cycles = 0;   // sub-event writer, an estimate
  std::vector<RingResult> results;
};

struct GroupCounters {
  uint32_t events = 0;
  uint32_t noise_groups = 0;
  uint32_t truncated_events = 0;
  uint32_t truncated_hits = 0;
  uint32_t candidates = 0;
  uint32_t seed_overflows = 0;
  uint32_t missing = 0;
  uint32_t dropped_results = 0;
  uint32_t seed_deadline = 0;
};

struct ModelOutput {
  std::array<ReceiverOutput, kNumLinks> links;
  MergeOutput merge;
  std::vector<ModelEvent> events;
  std::vector<Primitive> primitives;
  std::vector<std::vector<uint8_t>> primitive_bytes;
  std::vector<std::vector<uint8_t>> datagrams;   // UDP payloads
  GroupCounters counters;
};

// Slot comparison modulo 2^24
inline bool slot_newer(uint32_t a, uint32_t b) {
  uint32_t d = (a - b) & 0xFFFFFF;
  return d >= 1 && d < (1u << 23);
}
inline int64_t time_difference(const EventTime& a, const EventTime& b) {
  int32_t slots = int32_t(((a.slot - b.slot) & 0xFFFFFF) << 8) >> 8;
  return int64_t(slots) * kSlotTicks + int64_t(a.time) - int64_t(b.time);
}

Hit map_channel(const ModelConfig& config, uint16_t global_channel);

ReceiverOutput receive_link(const LinkStream& stream, int link, const ModelConfig& config,
                            const TimingInputs& timing);
MergeOutput merge_slots(std::array<ReceiverOutput, kNumLinks>& links, const ModelConfig& config,
                        const TimingInputs& timing);
std::vector<ModelEvent> group_hits(const MergeOutput& merge, const ModelConfig& config,
                                   const TimingInputs& timing, GroupCounters& counters);
void fit_event(ModelEvent& event, bool overflow, const ModelConfig& config);
std::vector<Primitive> build_primitives(std::vector<ModelEvent>& events, const TimingInputs& timing,
                                        GroupCounters& counters);
std::vector<uint8_t> primitive_bytes(const Primitive& primitive);
std::vector<std::vector<uint8_t>> pack_datagrams(const std::vector<std::vector<uint8_t>>& primitives,
                                                 const std::vector<uint32_t>& flush_after);

// Candidate queue estimate: places held from the grant to the hand-over to a
// writer, in front of two seed units
std::vector<uint32_t> estimate_candidate_overflow(const std::vector<ModelEvent>& events, const MergeOutput& merge,
                                                  uint32_t places);

ModelOutput run_model(const LinkStreams& streams, const ModelConfig& config, const TimingInputs& timing);

}  // namespace rich

// Ring-finding quality of the model against the generated rings
#include <algorithm>
#include <array>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <vector>

#include "quality_analysis.h"
#include "rich_model.h"

using namespace rich;

namespace {

enum Cause {
  kSharedWindow,
  kSeedMiss,
  kFalseSplit,
  kNoRing,
  kBelowMinimum,
  kNoiseGroup,
  kOverflow,
  kFitFailed,
  kOther,
  kCauses
};

const char* cause_name(int cause) {
  static const char* names[] = {"two events in one window", "seed search miss", "false split", "no ring found",
                                "below minimum hit count", "noise group", "candidate queue overflow", "fit failed",
                                "other"};
  return names[cause];
}

struct Row {
  const char* name;
  std::vector<int> causes;
  double allowance;
};

struct Miss {
  int64_t event;
  uint64_t tick;
  int generated_rings;
  int generated_hits;
  int found_rings;
  int cause;
  std::string detail;
};

double ring_error2(const Ring& found, const TruthRing& truth) {
  double dx = found.center_x - truth.center_x;
  double dy = found.center_y - truth.center_y;
  return dx * dx + dy * dy;
}

// smallest summed squared center error over the ring pairings
double best_pairing(const std::vector<Ring>& found, const std::vector<TruthRing>& truth, std::vector<int>& order) {
  std::vector<int> permutation(truth.size());
  for (size_t i = 0; i < permutation.size(); ++i) permutation[i] = int(i);
  double best = INFINITY;
  do {
    double sum = 0.0;
    for (size_t i = 0; i < found.size(); ++i) sum += ring_error2(found[i], truth[permutation[i]]);
    if (sum < best) {
      best = sum;
      order = permutation;
    }
  } while (std::next_permutation(permutation.begin(), permutation.end()));
  return best;
}

}  // namespace

int main(int argc, char** argv) {
  GeneratorConfig generator;
  generator.events = 100000;
  MultiRingOptions multi_ring;
  const char* misses_path = nullptr;
  const char* worst_path = nullptr;
  bool analysis = false;
  bool plant_replay = false;
  for (int i = 1; i + 1 < argc; i += 2) {
    if (!std::strcmp(argv[i], "--events")) generator.events = uint32_t(std::strtoul(argv[i + 1], nullptr, 10));
    if (!std::strcmp(argv[i], "--seed")) generator.seed = std::strtoull(argv[i + 1], nullptr, 10);
    if (!std::strcmp(argv[i], "--misses")) misses_path = argv[i + 1];
    if (!std::strcmp(argv[i], "--plant-replay")) plant_replay = std::atoi(argv[i + 1]) != 0;
    if (!std::strcmp(argv[i], "--worst")) {
      worst_path = argv[i + 1];
      analysis = true;
    }
    if (!std::strcmp(argv[i], "--in-time-noise")) generator.in_time_noise_mean = std::atof(argv[i + 1]);
    if (!std::strcmp(argv[i], "--dark-rate")) generator.dark_rate_per_channel_hz = std::atof(argv[i + 1]);
    if (!std::strcmp(argv[i], "--multi-ring")) multi_ring.enabled = std::atoi(argv[i + 1]) != 0;
  }

  Scenario scenario = make_scenario(generator);
  ModelConfig config;
  config.multi_ring = multi_ring;
  TimingInputs timing;
  timing.predict_overflow = true;
  ModelOutput output = expected_output(scenario, config, timing);

  const auto& truth = scenario.run.events;

  // a primitive carries no fit-failed flag, so take it from the event's results
  std::vector<bool> primitive_failed;
  std::vector<int64_t> primitive_event;
  for (size_t e = 0; e < output.events.size(); ++e) {
    const auto& event = output.events[e];
    if (event.missing) continue;
    bool failed = false;
    for (const auto& result : event.results) failed |= result.fit_failed && result.ring_count > 0;
    primitive_failed.push_back(failed);
    primitive_event.push_back(int64_t(e));
  }
  const uint32_t start_slot = generator.start_slot;
  const int64_t tolerance = 2 * config.window;

  // generated events in time order of their first hit
  std::vector<size_t> by_time(truth.size());
  for (size_t i = 0; i < truth.size(); ++i) by_time[i] = i;
  std::stable_sort(by_time.begin(), by_time.end(),
                   [&](size_t a, size_t b) { return truth[a].first_tick < truth[b].first_tick; });
  std::vector<uint64_t> first_ticks;
  for (size_t index : by_time) first_ticks.push_back(truth[index].first_tick);

  // each primitive goes to the generated event nearest in time
  std::vector<int64_t> match(truth.size(), -1);
  std::vector<int64_t> distance(truth.size(), INT64_MAX);
  std::vector<Miss> misses;
  std::array<uint32_t, kCauses> cause_count{};
  std::vector<uint64_t> primitive_tick(output.primitives.size());
  for (size_t p = 0; p < output.primitives.size(); ++p) {
    const Primitive& primitive = output.primitives[p];
    uint64_t tick = uint64_t((primitive.time.slot - start_slot) & 0xFFFFFF) * kSlotTicks + primitive.time.time;
    primitive_tick[p] = tick;
    auto it = std::lower_bound(first_ticks.begin(), first_ticks.end(), tick);
    int64_t best = -1, best_distance = INT64_MAX;
    for (auto candidate : {it, it == first_ticks.begin() ? it : it - 1}) {
      if (candidate == first_ticks.end()) continue;
      int64_t d = std::llabs(int64_t(*candidate) - int64_t(tick));
      if (d < best_distance) {
        best_distance = d;
        best = int64_t(by_time[size_t(candidate - first_ticks.begin())]);
      }
    }
    if (best < 0 || best_distance > tolerance) {
      misses.push_back({-1, tick, 0, 0, primitive.ring_count, kNoiseGroup, "found event with no generated event"});
      cause_count[kNoiseGroup]++;
      continue;
    }
    if (best_distance < distance[size_t(best)]) {
      if (match[size_t(best)] >= 0) {
        misses.push_back({-1, primitive_tick[size_t(match[size_t(best)])], 0, 0,
                          output.primitives[size_t(match[size_t(best)])].ring_count, kNoiseGroup,
                          "second found event near one generated event"});
        cause_count[kNoiseGroup]++;
      }
      match[size_t(best)] = int64_t(p);
      distance[size_t(best)] = best_distance;
    } else {
      misses.push_back({-1, tick, 0, 0, primitive.ring_count, kNoiseGroup, "second found event near one generated event"});
      cause_count[kNoiseGroup]++;
    }
  }

  // opening times of the found events, for the shared-window test
  std::vector<uint64_t> opened = primitive_tick;
  std::sort(opened.begin(), opened.end());
  auto inside_found_window = [&](uint64_t tick) {
    auto it = std::upper_bound(opened.begin(), opened.end(), tick);
    return it != opened.begin() && tick - *(it - 1) <= config.window;
  };
  auto neighbour_within_window = [&](size_t index) {
    auto position = std::lower_bound(first_ticks.begin(), first_ticks.end(), truth[index].first_tick);
    size_t k = size_t(position - first_ticks.begin());
    bool near = false;
    if (k + 1 < first_ticks.size()) near |= first_ticks[k + 1] - first_ticks[k] <= uint64_t(config.window) + 4;
    if (k > 0) near |= first_ticks[k] - first_ticks[k - 1] <= uint64_t(config.window) + 4;
    return near;
  };

  // ring count and center error
  std::array<uint32_t, 4> generated_by_count{}, good_by_count{};
  uint32_t good = 0;
  double error2 = 0.0, error2_x = 0.0, error2_y = 0.0;
  uint32_t rings_measured = 0, rings_beyond_pitch = 0;
  std::array<double, 4> error2_by_count{};
  std::array<std::vector<double>, 4> errors_by_count;
  std::array<uint32_t, 4> rings_by_count{};
  std::vector<int64_t> measured(truth.size(), -1);

  for (size_t i = 0; i < truth.size(); ++i) {
    const TruthEvent& event = truth[i];
    int expected = int(event.rings.size());
    generated_by_count[size_t(expected)]++;
    Miss miss{int64_t(i), event.first_tick, expected, event.hits, -1, kOther, ""};

    if (match[i] < 0) {
      if (event.hits < config.min_hits) {
        miss.cause = kBelowMinimum;
      } else if (inside_found_window(event.first_tick) || neighbour_within_window(i)) {
        miss.cause = kSharedWindow;
        miss.detail = "hits joined an earlier event";
      } else {
        miss.detail = "no found event";
      }
      cause_count[size_t(miss.cause)]++;
      misses.push_back(miss);
      continue;
    }

    const Primitive& primitive = output.primitives[size_t(match[i])];
    miss.found_rings = primitive.ring_count;
    if (primitive.ring_count == expected && primitive_failed[size_t(match[i])]) {
      miss.cause = kFitFailed;
      miss.detail = "ring count right, fit failed";
      cause_count[size_t(miss.cause)]++;
      misses.push_back(miss);
      continue;
    }
    if (primitive.ring_count == expected) {
      ++good;
      good_by_count[size_t(expected)]++;
      measured[i] = primitive_event[size_t(match[i])];
      std::vector<int> order;
      best_pairing(primitive.rings, event.rings, order);
      for (size_t r = 0; r < primitive.rings.size(); ++r) {
        const TruthRing& ring = event.rings[size_t(order[r])];
        double dx = primitive.rings[r].center_x - ring.center_x;
        double dy = primitive.rings[r].center_y - ring.center_y;
        error2 += dx * dx + dy * dy;
        error2_x += dx * dx;
        error2_y += dy * dy;
        error2_by_count[size_t(expected)] += dx * dx + dy * dy;
        errors_by_count[size_t(expected)].push_back(std::sqrt(dx * dx + dy * dy));
        rings_by_count[size_t(expected)]++;
        ++rings_measured;
        if (dx * dx + dy * dy > double(kPitch) * kPitch) ++rings_beyond_pitch;
      }
      continue;
    }

    if (primitive.seed_skipped) {
      miss.cause = kOverflow;
    } else if (neighbour_within_window(i)) {
      miss.cause = kSharedWindow;
      miss.detail = "another event inside the window";
    } else if (primitive.ring_count == 0) {
      miss.cause = kNoRing;
    } else if (primitive.ring_count < expected) {
      miss.cause = kSeedMiss;
    } else {
      miss.cause = kFalseSplit;
    }
    if (primitive.truncated) miss.detail += miss.detail.empty() ? "truncated" : ", truncated";
    cause_count[size_t(miss.cause)]++;
    misses.push_back(miss);
  }

  const double total = double(truth.size());
  const double matching = good / total;
  const double rms = std::sqrt(error2 / std::max<uint32_t>(rings_measured, 1));
  const double bar_rms = kPitch / 5.0;

  std::printf("multi-ring option %s\n", multi_ring.enabled ? "on" : "off");
  std::printf("generated events %zu (seed %llu), found events %zu, noise groups %u, truncated events %u\n",
              truth.size(), (unsigned long long)generator.seed, output.primitives.size(), output.counters.noise_groups,
              output.counters.truncated_events);
  std::printf("candidates %u, candidate queue overflows %u\n", output.counters.candidates,
              output.counters.seed_overflows);
  std::printf("ring count matching: %u of %zu, %.3f%% against 98%%: %s\n", good, truth.size(), 100.0 * matching,
              matching >= 0.98 ? "met" : "NOT MET");
  std::printf("center error: %.2f P/64 RMS (%.3f P) over %u rings against %.1f P/64: %s\n", rms, rms / kPitch,
              rings_measured, bar_rms, rms < bar_rms ? "met" : "NOT MET");
  std::printf("center error per axis: x %.2f, y %.2f P/64 RMS, rings off by more than P: %u\n",
              std::sqrt(error2_x / std::max<uint32_t>(rings_measured, 1)),
              std::sqrt(error2_y / std::max<uint32_t>(rings_measured, 1)), rings_beyond_pitch);

  std::printf("\nby multiplicity\n");
  for (int count = 1; count <= 3; ++count) {
    uint32_t n = generated_by_count[size_t(count)];
    auto& errors = errors_by_count[size_t(count)];
    std::sort(errors.begin(), errors.end());
    auto percentile = [&](double f) { return errors.empty() ? 0.0 : errors[size_t(f * (errors.size() - 1))]; };
    std::printf("  %d ring%s: %6u events, %5u wrong or missed (%.2f%%), center error %.2f P/64 RMS,"
                " median %.1f, 95th percentile %.1f\n", count,
                count > 1 ? "s" : " ", n, n - good_by_count[size_t(count)],
                n ? 100.0 * (n - good_by_count[size_t(count)]) / n : 0.0,
                std::sqrt(error2_by_count[size_t(count)] / std::max<uint32_t>(rings_by_count[size_t(count)], 1)),
                percentile(0.5), percentile(0.95));
  }

  const std::vector<Row> rows = {
      {"two events inside one grouping window", {kSharedWindow}, 0.003},
      {"seed search misses and false splits", {kSeedMiss, kFalseSplit, kNoRing}, 0.010},
      {"noise groups and events below the minimum hit count", {kNoiseGroup, kBelowMinimum}, 0.003},
      {"candidate queue overflow at 2 MHz", {kOverflow}, 0.001},
      {"margin", {kFitFailed, kOther}, 0.003},
  };
  std::printf("\nagainst the allowance\n");
  for (const auto& row : rows) {
    uint32_t n = 0;
    for (int cause : row.causes) n += cause_count[size_t(cause)];
    std::printf("  %-52s %6u  %6.3f%%  allowance %.1f%%  %s\n", row.name, n, 100.0 * n / total,
                100.0 * row.allowance, n / total <= row.allowance ? "within" : "OVER");
  }
  std::printf("  by cause:");
  for (int cause = 0; cause < kCauses; ++cause) std::printf(" %s %u%s", cause_name(cause), cause_count[size_t(cause)], cause + 1 < kCauses ? "," : "\n");

  if (misses_path) {
    FILE* file = std::fopen(misses_path, "w");
    if (!file) {
      std::fprintf(stderr, "cannot write %s\n", misses_path);
      return 2;
    }
    std::fprintf(file, "# generated by make quality (quality --events %u --seed %llu%s), one row per miss\n",
                 generator.events, (unsigned long long)generator.seed, multi_ring.enabled ? " --multi-ring 1" : "");
    std::fprintf(file, "event,slot,time,generated_rings,generated_hits,found_rings,cause,detail\n");
    std::stable_sort(misses.begin(), misses.end(), [](const Miss& a, const Miss& b) { return a.tick < b.tick; });
    for (const auto& miss : misses) {
      EventTime t = tick_time(miss.tick, start_slot);
      if (miss.event >= 0)
        std::fprintf(file, "%lld,%u,%u,%d,%d,%d,%s,%s\n", (long long)miss.event, t.slot, t.time, miss.generated_rings,
                     miss.generated_hits, miss.found_rings, cause_name(miss.cause), miss.detail.c_str());
      else
        std::fprintf(file, ",%u,%u,,,%d,%s,%s\n", t.slot, t.time, miss.found_rings, cause_name(miss.cause),
                     miss.detail.c_str());
    }
    std::fclose(file);
    std::printf("\n%zu rows written to %s\n", misses.size(), misses_path);
  }

  // the analysis exits on its own outcome, so that it runs while the bars are missed
  if (analysis) {
    FILE* file = std::fopen(worst_path, "w");
    if (!file) {
      std::fprintf(stderr, "cannot write %s\n", worst_path);
      return 2;
    }
    std::fprintf(file, "# generated by make quality-analysis (quality --events %u --seed %llu%s), worst rings first\n",
                 generator.events, (unsigned long long)generator.seed, multi_ring.enabled ? " --multi-ring 1" : "");
    // a planted replay runs with another band and must find its rings changed
    ModelConfig replay = config;
    if (plant_replay) replay.fit.band = uint16_t(config.fit.band + 8);
    int mismatches = analyse_center_error(scenario, output, replay, measured, 50, file);
    std::fclose(file);
    std::printf("worst 50 rings written to %s\n", worst_path);
    if (mismatches) std::printf("FAIL the replay of %d events differs from the model\n", mismatches);
    return mismatches ? 1 : 0;
  }

  return matching >= 0.98 && rms < bar_rms ? 0 : 1;
}

// Sources of the center error of a quality run
#pragma once
#include <cstdint>
#include <cstdio>
#include <vector>

#include "rich_model.h"

namespace rich {

// measured[i] is the index in output.events of the found event that generated
// event i is scored against, or -1 when the event has no center error.
// Returns the number of events whose replayed rings differ from the model's.
int analyse_center_error(const Scenario& scenario, const ModelOutput& output, const ModelConfig& config,
                         const std::vector<int64_t>& measured, int worst_count, FILE* worst_file);

}  // namespace rich

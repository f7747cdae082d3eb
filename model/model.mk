# C++ model: library, unit tests, capacity count and quality run

MODEL_DIR    := model
MODEL_BUILD  ?= build/model
MODEL_CXX    ?= g++
MODEL_CXXFLAGS ?= -std=c++17 -O2 -ffp-contract=off -Wall -Wextra
MODEL_INCLUDES ?= -I$(MODEL_DIR)

# fit and seed search arithmetic
MODEL_ALGORITHM_SRCS ?= $(MODEL_DIR)/fit.cpp $(MODEL_DIR)/seed.cpp $(MODEL_DIR)/joint.cpp

MODEL_LIB_SRCS := $(addprefix $(MODEL_DIR)/,random.cpp generator.cpp link_encoder.cpp merge.cpp rich_model.cpp) \
                  $(MODEL_ALGORITHM_SRCS)
MODEL_LIB_OBJS := $(patsubst %.cpp,$(MODEL_BUILD)/obj/%.o,$(MODEL_LIB_SRCS))
MODEL_LIB      := $(MODEL_BUILD)/librichmodel.a

QUALITY_EVENTS ?= 100000
QUALITY_SEED   ?= 1
CAPACITY_EVENTS ?= 100000

# 1 runs quality, quality-analysis and capacity with the multi-ring model option
MULTI_RING     ?= 0
QUALITY_MISSES ?= runs/quality_misses.csv
QUALITY_WORST  ?= runs/quality_worst.csv

.PHONY: model-lib model-test quality capacity quality-analysis latency

model-lib: $(MODEL_LIB)

$(MODEL_BUILD)/obj/%.o: %.cpp
	@mkdir -p $(dir $@)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $(MODEL_INCLUDES) -MMD -MP -c $< -o $@

$(MODEL_LIB): $(MODEL_LIB_OBJS)
	@rm -f $@
	ar rcs $@ $^

$(MODEL_BUILD)/%: $(MODEL_BUILD)/obj/$(MODEL_DIR)/%.o $(MODEL_LIB)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $< $(MODEL_LIB) -o $@

# every unit test also runs once with a planted fault, which it must catch
model-test: $(MODEL_BUILD)/model_test $(MODEL_BUILD)/fit_test $(MODEL_BUILD)/seed_test
	$(MODEL_BUILD)/model_test
	$(MODEL_BUILD)/model_test --planted
	$(MODEL_BUILD)/fit_test
	$(MODEL_BUILD)/seed_test
	$(MODEL_BUILD)/seed_test --negative

# six engines must miss the capacity bar
capacity: $(MODEL_BUILD)/capacity
	! $(MODEL_BUILD)/capacity --events 20000 --engines 6 > $(MODEL_BUILD)/capacity_planted.log
	grep -q "NOT MET" $(MODEL_BUILD)/capacity_planted.log
	$(MODEL_BUILD)/capacity --events $(CAPACITY_EVENTS) --multi-ring $(MULTI_RING)

# latency bound of the specification's table, after a run with nothing to
# measure and one with 40 us added to the fixed rows, which must both fail
latency: $(MODEL_BUILD)/latency
	! $(MODEL_BUILD)/latency --events 0 > $(MODEL_BUILD)/latency_empty.log 2>&1
	grep -q "no events" $(MODEL_BUILD)/latency_empty.log
	! $(MODEL_BUILD)/latency --events 2000 --add-us 40 > $(MODEL_BUILD)/latency_planted.log
	grep -q "FAIL one-ring path without the deadline" $(MODEL_BUILD)/latency_planted.log
	grep -q "FAIL every path with the deadline" $(MODEL_BUILD)/latency_planted.log
	$(MODEL_BUILD)/latency --events $(QUALITY_EVENTS) --seed $(QUALITY_SEED)

$(MODEL_BUILD)/quality: $(MODEL_BUILD)/obj/$(MODEL_DIR)/quality.o $(MODEL_BUILD)/obj/$(MODEL_DIR)/quality_analysis.o $(MODEL_LIB)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $^ -o $@

quality: $(MODEL_BUILD)/quality
	$(MODEL_BUILD)/quality --events $(QUALITY_EVENTS) --seed $(QUALITY_SEED) --multi-ring $(MULTI_RING) \
	  --misses $(QUALITY_MISSES)

# sources of the center error, the worst rings to runs/quality_worst.csv
# A replay with another fit band must be seen to differ from the model first.
quality-analysis: $(MODEL_BUILD)/quality
	! $(MODEL_BUILD)/quality --events 2000 --plant-replay 1 --multi-ring $(MULTI_RING) \
	  --worst $(MODEL_BUILD)/quality_worst_planted.csv > $(MODEL_BUILD)/quality_planted.log
	grep -q "FAIL the replay of" $(MODEL_BUILD)/quality_planted.log
	$(MODEL_BUILD)/quality --events $(QUALITY_EVENTS) --seed $(QUALITY_SEED) --multi-ring $(MULTI_RING) \
	  --worst $(QUALITY_WORST)

-include $(wildcard $(MODEL_BUILD)/obj/*/*.d $(MODEL_BUILD)/obj/*/*/*/*.d)

.SECONDARY: $(patsubst $(MODEL_DIR)/%.cpp,$(MODEL_BUILD)/obj/$(MODEL_DIR)/%.o,$(wildcard $(MODEL_DIR)/*.cpp))

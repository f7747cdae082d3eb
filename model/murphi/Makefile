# Murphi models of the merge protocol. Every run must pass within LIMIT seconds.
RUMUR   ?= rumur
THREADS ?= 4
CC      ?= cc
CFLAGS  ?= -O2 -mcx16
LIMIT   ?= 300
BUILD   ?= ../../build/murphi

RUNS := merge_messages merge_messages_live merge_messages_rejoin merge_messages_rejoin_loss \
        merge_messages_rejoin_loss_nohold merge_messages_rejoin_live merge_pipeline merge_pipeline_down
NEGATIVE := merge_messages_nosettle merge_messages_rejoin_stated merge_messages_rejoin_loss_nosettle \
            merge_messages_rejoin_loss_notimer merge_messages_rejoin_loss_nooldest

.PHONY: all negative clean
.SECONDARY:
.DELETE_ON_ERROR:
all: $(RUNS:%=$(BUILD)/%.pass) $(NEGATIVE:%=$(BUILD)/%.fail)

# A variant is the model with constants set by sed, each given as NAME=VALUE.
# Every setting is looked up in the result, so a renamed constant fails the
# build instead of quietly checking the default model.
setting_name  = $(word 1,$(subst =, ,$(1)))
setting_value = $(word 2,$(subst =, ,$(1)))
define variant
	@mkdir -p $(BUILD)
	sed $(foreach p,$(1),-e 's/^\(  $(call setting_name,$(p)) *:\) [^;]*;/\1 $(call setting_value,$(p));/') $(2) $< > $@
	@$(foreach p,$(1),grep -q '^  $(call setting_name,$(p)) *: $(call setting_value,$(p));' $@ || { echo "$@: $(p) not set"; exit 1; };)
endef

# Without hits the tie order of links is free, so links become a scalarset.
SCALAR := -e 's/^  link_t  : 0..NL-1;/  link_t  : scalarset(NL);/' -e 's/(t = lot & i >= lol)/t = lot/'
define scalar_check
	@grep -q '^  link_t  : scalarset(NL);' $@ && grep -q 'assert (t > lot | t = lot)' $@ || { echo "$@: links not a scalarset"; exit 1; }
endef

# Liveness: no hits, no damaged SOB numbers, bad CRC or renumbering. A wider
# slot circle makes room for the merger to lag four slots while it waits.
LIVE := CHECK_LIVE=true NS=10 HALF=5 MAXLAG=2 WAITLAG=4

# the rejoin hold as corrected
REJOIN := REJOIN_HOLD=true REJOIN_SETTLE=true REJOIN_TIMER=true REJOIN_OLDEST=true

# The rejoin check leaves out renumbering, whose first header may set the
# merge slot past an on-time trial.
CHECK := CHECK_REJOIN=true FAULT_RENUMBER=false

# two faults, link loss only, no hits
LOSS2 := MAXFAULT=2 FAULT_SILENT=false FAULT_SKIP=false FAULT_SOB=false FAULT_CRC=false HITS=false

$(BUILD)/merge_messages_live.m: merge_messages.m
	$(call variant,$(LIVE),$(SCALAR))
	$(scalar_check)

$(BUILD)/merge_messages_rejoin.m: merge_messages.m
	$(call variant,$(REJOIN) $(CHECK))

$(BUILD)/merge_messages_rejoin_loss.m: merge_messages.m
	$(call variant,$(REJOIN) $(CHECK) $(LOSS2),$(SCALAR))
	$(scalar_check)

# one rule of the corrected hold taken out: only the trial mark may go
$(BUILD)/merge_messages_rejoin_loss_no%.m: merge_messages.m
	$(call variant,$(filter-out REJOIN_$(shell echo $* | tr a-z A-Z)=true,$(REJOIN)) REJOIN_$(shell echo $* | tr a-z A-Z)=false $(CHECK) $(LOSS2),$(SCALAR))
	$(scalar_check)

$(BUILD)/merge_messages_rejoin_live.m: merge_messages.m
	$(call variant,$(LIVE) $(REJOIN),$(SCALAR))
	$(scalar_check)

# the rejoin hold as first stated: the verifier must find a dropped trial burst
$(BUILD)/merge_messages_rejoin_stated.m: merge_messages.m
	$(call variant,REJOIN_HOLD=true $(CHECK))

# the settle fix taken out: the verifier must find the dropped burst
$(BUILD)/merge_messages_nosettle.m: merge_messages.m
	$(call variant,FIX_SETTLE=false)

# pipeline with link loss, one burst a link
$(BUILD)/merge_pipeline_down.m: merge_pipeline.m
	$(call variant,MAXBURST=1)

# pipeline without link loss, two bursts a link, one hit in the second
$(BUILD)/merge_pipeline.m: merge_pipeline.m
	$(call variant,LINK_DOWN=false LASTH=1)

$(BUILD)/%.m: %.m
	@mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection off --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on a violation, and timeout gives 124. Each
# run prints its states, rules fired and time.
RUN = start=$$(date +%s); timeout $(LIMIT) ./$*.bin > $*.log 2>&1; status=$$?; \
      echo "$*: $$(sed -n -E 's/^[[:space:]]+([0-9]+) states, ([0-9]+) rules fired in ([0-9]+)s\./\1 states, \2 rules fired, \3 s/p' $*.log) ($$(( $$(date +%s) - start )) s wall)"

$(BUILD)/%.pass: $(BUILD)/%.bin
	@rm -f $@
	@cd $(BUILD) && $(RUN); \
	  if [ $$status -eq 124 ]; then echo "$*: time-out after $(LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $*.log; then \
	    grep -E "failed|violated" $*.log; echo "$*: FAILED"; exit 1; fi
	@touch $@

# A negative run must end within the limit with the expected violation.
$(NEGATIVE:%=$(BUILD)/%.fail): $(BUILD)/%.fail: $(BUILD)/%.bin
	@rm -f $@
	@cd $(BUILD) && $(RUN); \
	  if [ $$status -eq 124 ]; then echo "$*: time-out after $(LIMIT) s"; exit 1; fi; \
	  if grep -q "committed hit of a live link dropped" $*.log; then \
	    echo "$*: violation found, as it must be"; \
	  else echo "$*: the model missed the counterexample"; exit 1; fi
	@touch $@

negative: $(NEGATIVE:%=$(BUILD)/%.fail)

clean:
	rm -rf $(BUILD)

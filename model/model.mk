# Murphi models of the fill-order protocol and the matcher pipeline, checked with
# rumur (Debian package rumur). Not part of CI: the two runs of the protocol model
# take about four minutes together.

# keep the including Makefile's default goal
model_default_goal := $(.DEFAULT_GOAL)

MODEL_DIR ?= model/murphi
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_CFLAGS = -O2 -mcx16

RUMUR ?= rumur
CC ?= cc

# fill_order.m with reset and clock switch together exceeds five minutes, so it
# is checked once with one reset and once with one switch
MODEL_RUNS = fill_order_reset fill_order_switch matcher_pipeline

.PHONY: model
.SECONDARY: $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(run).m $(MODEL_BUILD)/$(run).c $(MODEL_BUILD)/$(run).verifier)
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MODEL_RUNS)))
	@echo "model: all $(words $(MODEL_RUNS)) runs passed"

$(MODEL_BUILD)/fill_order_reset.m: $(MODEL_DIR)/fill_order.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  RESETS: [0-9]*;/  RESETS: 1;/' -e 's/^  SWITCHES: [0-9]*;/  SWITCHES: 0;/' $< > $@

$(MODEL_BUILD)/fill_order_switch.m: $(MODEL_DIR)/fill_order.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  RESETS: [0-9]*;/  RESETS: 0;/' -e 's/^  SWITCHES: [0-9]*;/  SWITCHES: 1;/' $< > $@

$(MODEL_BUILD)/matcher_pipeline.m: $(MODEL_DIR)/matcher_pipeline.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# the verifier exits nonzero on an error; the summary line is checked as well so
# that a crash or a cut-off log never counts as a pass
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	rm -f $@
	timeout 300 ./$< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 40 $(MODEL_BUILD)/$*.log; echo "model: $* FAILED"; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log || { echo "model: $* gave no result"; exit 1; }
	grep -A 2 'State Space Explored' $(MODEL_BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*/model: $* /' | tee $@

.DEFAULT_GOAL := $(model_default_goal)

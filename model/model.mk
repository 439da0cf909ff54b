# Murphi models of the fill-order protocol and the matcher pipeline, checked with
# rumur (Debian package rumur). Not part of CI: the four runs of the protocol
# model take about ten minutes together on four threads.

# keep the including Makefile's default goal
model_default_goal := $(.DEFAULT_GOAL)

MODEL_DIR ?= model/murphi
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_CFLAGS = -O2 -mcx16

RUMUR ?= rumur
CC ?= cc

# fill_order.m with two lanes and next pages exceeds five minutes even without
# reset or switch, so it is checked in four runs. Two lanes without next pages,
# pages without beats or crossbar latency, once with one reset and once with one
# switch. One lane with all three, one reset and one switch. Two lanes with next
# pages and two outstanding demands, with no reset or switch.
MODEL_RUNS = fill_order_reset fill_order_switch fill_order_next fill_order_lanes matcher_pipeline

fill_order_reset_set = LANES=2 HOST=3 RESETS=1 SWITCHES=0 NEXT_PAGES=false EMPTY_PAGES=false CROSSBAR=false
fill_order_switch_set = LANES=2 HOST=3 RESETS=0 SWITCHES=1 NEXT_PAGES=false EMPTY_PAGES=false CROSSBAR=false
fill_order_next_set = LANES=1 HOST=3 RESETS=1 SWITCHES=1 NEXT_PAGES=true EMPTY_PAGES=true CROSSBAR=true
fill_order_lanes_set = LANES=2 HOST=2 RESETS=0 SWITCHES=0 NEXT_PAGES=true EMPTY_PAGES=false CROSSBAR=false

setting_name = $(word 1,$(subst =, ,$(1)))
setting_value = $(word 2,$(subst =, ,$(1)))

.PHONY: model
.SECONDARY: $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(run).m $(MODEL_BUILD)/$(run).c $(MODEL_BUILD)/$(run).verifier)
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MODEL_RUNS)))
	@echo "model: all $(words $(MODEL_RUNS)) runs passed"

# a constant that sed does not find would leave the run at the file's size
$(MODEL_BUILD)/fill_order_%.m: $(MODEL_DIR)/fill_order.m
	$(if $(fill_order_$*_set),,$(error model: no settings for fill_order_$*))
	mkdir -p $(MODEL_BUILD)
	sed $(foreach setting,$(fill_order_$*_set),-e 's/^  $(call setting_name,$(setting)): [a-z0-9]*;/  $(call setting_name,$(setting)): $(call setting_value,$(setting));/') $< > $@
	for setting in $(fill_order_$*_set); do \
	  grep -qx "  $${setting%%=*}: $${setting#*=};" $@ || { echo "model: $< sets no $${setting%%=*}"; rm -f $@; exit 1; }; \
	done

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

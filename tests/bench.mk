BENCH_TOP := kerava_pfe_tb
# The testbench is the specification's and stays as it was given, so the project's cases are a patch on it, applied
# to a copy in BENCH_COPY with design.json; the copy's design.json names the copy's bench files and every other file
# in place. Sign-off and make bench run the copy.
BENCH_PATCH := tests/bench.patch
BENCH_COPY ?= build/bench_source
BENCH_GIVEN := tb/pfe_tb_pkg.sv tb/pfe_tb_dram.sv tb/pfe_tb_checker.sv tb/kerava_pfe_tb.sv tb/pfe_tb_rob_reads.sv
BENCH_SOURCES := $(addprefix $(BENCH_COPY)/,tb/pfe_tb_pkg.sv tb/pfe_tb_dram.sv tb/pfe_tb_checker.sv tb/kerava_pfe_tb.sv)
# sign-off's bench stays at the ports, so the monitor bound to the reorder buffer macros is in these runs only
BENCH_MONITORS := $(BENCH_COPY)/tb/pfe_tb_rob_reads.sv
BENCH_DESIGN = $(sort $(wildcard rtl/models/*.sv)) $(filter-out rtl/models/%,$(sort $(wildcard rtl/*.sv)))
BENCH_TESTS := workload incompressible readthrough demand_timing multi_demand errors reset clock_switch switch_behind_switch backpressure \
  same_cycle lane_errors lane_guard fill_ring length_checks
BENCH_SEED ?= 1
BENCH_PERIOD ?= 0.714
BENCH_BUILD ?= $(BUILD)/bench
BENCH_THREADS ?= 2

define bench_design_rewrite
import json, os, sys
copy, path = sys.argv[1:]
design = json.load(open(path))
design["bench"]["files"] = [copy + "/" + name for name in design["bench"]["files"]]
for name in design["bench"]["files"]:
    if not os.path.exists(name):
        sys.exit("design.json names a bench file that the copy lacks: " + name)
with open(path, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
endef

.PHONY: bench-source

$(BENCH_COPY)/source.hash: $(BENCH_PATCH) $(BENCH_GIVEN) design.json FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(BENCH_PATCH) $(BENCH_GIVEN) design.json > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# the patch must apply with no offset and no fuzz; the copy is built beside its place and moved in whole
$(BENCH_COPY)/design.json: export BENCH_DESIGN_REWRITE = $(bench_design_rewrite)
$(BENCH_COPY)/design.json: $(BENCH_COPY)/source.hash
	rm -rf $(BENCH_COPY)/tb $(BENCH_COPY)/design.json $(BENCH_COPY)/new
	mkdir -p $(BENCH_COPY)/new
	cp --parents $(BENCH_GIVEN) design.json $(BENCH_COPY)/new
	patch -p1 -d $(BENCH_COPY)/new --batch --fuzz=0 --no-backup-if-mismatch < $(BENCH_PATCH) > $(BENCH_COPY)/patch.log 2>&1 \
	  || { cat $(BENCH_COPY)/patch.log; echo "$(BENCH_PATCH) does not apply"; exit 1; }
	! grep -v '^patching file ' $(BENCH_COPY)/patch.log || { echo "$(BENCH_PATCH) does not apply cleanly"; exit 1; }
	mv $(BENCH_COPY)/new/tb $(BENCH_COPY)/tb
	python3 -c "$$BENCH_DESIGN_REWRITE" $(BENCH_COPY) $(BENCH_COPY)/new/design.json
	mv $(BENCH_COPY)/new/design.json $(BENCH_COPY)/design.json
	rmdir $(BENCH_COPY)/new

$(BENCH_SOURCES) $(BENCH_MONITORS): $(BENCH_COPY)/design.json ;

bench-source: $(BENCH_COPY)/design.json

.PHONY: bench bench-build bench-four-state $(addprefix bench-,$(BENCH_TESTS)) $(addprefix bench-four-state-,$(BENCH_TESTS))

$(BENCH_BUILD)/bench.f: $(BENCH_DESIGN) $(BENCH_SOURCES) $(BENCH_MONITORS)
	mkdir -p $(@D)
	printf '%s\n' $(BENCH_DESIGN) $(BENCH_SOURCES) $(BENCH_MONITORS) > $@

$(BENCH_BUILD)/obj/$(BENCH_TOP): $(BENCH_BUILD)/bench.f
	$(VERILATOR) --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module $(BENCH_TOP) --Mdir $(BENCH_BUILD)/obj -o $(BENCH_TOP) -f $< > $(BENCH_BUILD)/build.log 2>&1 \
	  || { tail -30 $(BENCH_BUILD)/build.log; exit 1; }

bench-build: $(BENCH_BUILD)/obj/$(BENCH_TOP)

# every run, each judged by its last line
bench: $(BENCH_BUILD)/obj/$(BENCH_TOP)
	@failed=0; start=$$(date +%s%N); \
	for test in $(BENCH_TESTS); do \
	  log=$(BENCH_BUILD)/$$test.log; \
	  $(BENCH_BUILD)/obj/$(BENCH_TOP) +test=$$test +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then echo "pass $$test"; \
	  else echo "FAIL $$test: $$(grep -m1 'BENCH FAIL' $$log)"; failed=1; fi; \
	  grep '^FIGURE' $$log | sed "s/^/  $$test /"; \
	done; \
	echo "all runs took $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	exit $$failed

$(addprefix bench-,$(BENCH_TESTS)): bench-%: $(BENCH_BUILD)/obj/$(BENCH_TOP)
	$(BENCH_BUILD)/obj/$(BENCH_TOP) +test=$* +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) | tee $(BENCH_BUILD)/$*.log
	grep -v '^- ' $(BENCH_BUILD)/$*.log | tail -1 | grep -qx 'BENCH PASS'

# four-state runs in the simulator
$(addprefix bench-four-state-,$(BENCH_TESTS)): bench-four-state-%: $(BENCH_BUILD)/bench.f
	printf '%s\n' -f $(abspath $<) +test=$* +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/four_state_$*.f
	$(call simulate,$(BENCH_BUILD)/four_state_$*.f,$(BENCH_TOP),$(BENCH_SEED),$(BENCH_BUILD)/four_state_$*.log)
	! grep -q 'BENCH FAIL' $(BENCH_BUILD)/four_state_$*.log
	grep -E '^(BENCH|FIGURE|INFO) ' $(BENCH_BUILD)/four_state_$*.log | tail -1 | grep -qx 'BENCH PASS'

bench-four-state: bench-four-state-workload

# the demand path's testbench: intake, matcher and reorder buffer, with stand-ins for fetch, the lanes and the crossbar
UNIT_BUILD ?= $(BUILD)/unit
UNIT_DEMAND_DESIGN = $(sort $(wildcard rtl/models/*.sv)) rtl/pfe_intake.sv rtl/pfe_matcher.sv rtl/pfe_rob.sv \
  rtl/pfe_ram_match.sv rtl/pfe_ram_rob.sv

.PHONY: unit-demand

$(UNIT_BUILD)/obj/pfe_demand_tb: $(UNIT_DEMAND_DESIGN) tests/unit/pfe_demand_tb.sv
	mkdir -p $(UNIT_BUILD)
	$(VERILATOR) --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module pfe_demand_tb --Mdir $(UNIT_BUILD)/obj -o pfe_demand_tb $^ > $(UNIT_BUILD)/build.log 2>&1 \
	  || { tail -30 $(UNIT_BUILD)/build.log; exit 1; }

# every case in turn, judged by the whole log, since a failed run ends in $$stop
unit-demand: $(UNIT_BUILD)/obj/pfe_demand_tb
	$< > $(UNIT_BUILD)/demand.log 2>&1 || true
	grep -E '^(ERROR|UNIT|paths|accepted)' $(UNIT_BUILD)/demand.log
	grep -qx 'UNIT PASS' $(UNIT_BUILD)/demand.log && ! grep -q '^ERROR' $(UNIT_BUILD)/demand.log

# the lane's unit testbench
LANE_UNIT_BUILD ?= $(BUILD)/lane_unit
LANE_UNIT_SOURCES := $(sort $(wildcard rtl/models/*.sv)) rtl/pfe_clock_gate.sv rtl/pfe_ram_fifo.sv rtl/pfe_ram_window.sv \
  rtl/pfe_lane.sv tests/unit/pfe_lane_tb.sv

.PHONY: lane-unit

$(LANE_UNIT_BUILD)/obj/pfe_lane_tb: $(LANE_UNIT_SOURCES)
	mkdir -p $(LANE_UNIT_BUILD)
	$(VERILATOR) --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module pfe_lane_tb --Mdir $(LANE_UNIT_BUILD)/obj -o pfe_lane_tb $^ > $(LANE_UNIT_BUILD)/build.log 2>&1 \
	  || { tail -30 $(LANE_UNIT_BUILD)/build.log; exit 1; }

lane-unit: $(LANE_UNIT_BUILD)/obj/pfe_lane_tb
	$< +verilator+error+limit+10000 > $(LANE_UNIT_BUILD)/run.log 2>&1 || true
	grep -m 10 '%Error' $(LANE_UNIT_BUILD)/run.log || true
	grep -E '^(FIGURE|PASS|FAIL)' $(LANE_UNIT_BUILD)/run.log
	grep -v '^- ' $(LANE_UNIT_BUILD)/run.log | tail -1 | grep -q '^PASS pfe_lane_tb'

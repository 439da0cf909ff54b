BENCH_TOP := kerava_pfe_tb
BENCH_SOURCES := tb/pfe_tb_pkg.sv tb/pfe_tb_dram.sv tb/pfe_tb_checker.sv tb/kerava_pfe_tb.sv
# sign-off's bench stays at the ports, so the monitor bound to the reorder buffer macros is in these runs only
BENCH_MONITORS := tb/pfe_tb_rob_reads.sv
BENCH_DESIGN = $(sort $(wildcard rtl/models/*.sv)) $(filter-out rtl/models/%,$(sort $(wildcard rtl/*.sv)))
BENCH_TESTS := workload incompressible readthrough demand_timing multi_demand errors reset clock_switch backpressure same_cycle lane_errors fill_ring
BENCH_SEED ?= 1
BENCH_PERIOD ?= 0.714
BENCH_BUILD ?= $(BUILD)/bench
BENCH_THREADS ?= 2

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

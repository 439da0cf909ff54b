THREADS ?= 8
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
VERILATOR ?= verilator

SYNTHESIS_VERSION = $(shell $(GATESYN) --version 2>&1 | head -1)
LAYOUT_VERSION = $(shell $(LAYPNR) -version 2>&1 | head -1)

# $(call synthesize,source list,sdc,netlist,area report,log)
define synthesize
THREADS=$(THREADS) $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(4) > $(5) 2>&1
endef

# $(call layout,script,log)
define layout
$(LAYPNR) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1
endef

# the worst end of each register that misses, by logic, buffers and wire
# $(call failing_paths,mode,report,log)
define failing_paths
MODE=$(1) REPORT=$(2) $(LAYPNR) -exit -no_splash -threads $(THREADS) tools/failing_paths.tcl > $(3) 2>&1
endef

# $(call simulate,file list,top,seed,log)
define simulate
$(POPPY) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1
endef

# $(call verilate,file list,top,folder)
define verilate
$(VERILATOR) --binary --timing -Wno-fatal -j $(THREADS) --top-module $(2) --Mdir $(3) -f $(1)
endef

# $(call prove,folder,job)
define prove
cd $(1) && $(EQCHECK) --config $(2)
endef

# every tool that the flow and the checks call
REQUIRED_TOOLS = signoff $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK) $(VERILATOR) openroad yosys

.PHONY: tools-check
tools-check:
	@for tool in $(REQUIRED_TOOLS); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

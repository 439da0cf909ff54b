NETLIST ?= $(BUILD)/6_final.v
NETSIM ?= $(BUILD)/netsim
NETSIM_SEED ?= 1
SCAN_LOG ?= $(BUILD)/logs/3_place.log

NETSIM_KIT := $(FLOW_HOME)/platforms/asap7
NETSIM_LEFS := $(foreach flavour,L R SL,$(NETSIM_KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
MACRO_MODELS := $(addprefix rtl/models/,fakeregfile_128x64.sv fakeregfile_64x64.sv fakeram_256x64.sv fakeram7_64x256.sv)

.PHONY: netlist-files scan-shift scan-shift-fails clock-switch-netlist

$(NETSIM)/cells.v: tests/netlist/cell_models.py
	python3 tests/netlist/cell_models.py --models $(NETSIM_KIT)/verilog/stdcell $(addprefix --lef ,$(NETSIM_LEFS)) --output $@

$(NETSIM)/netlist.v: $(NETLIST) tests/netlist/cell_models.py
	python3 tests/netlist/cell_models.py $(addprefix --lef ,$(NETSIM_LEFS)) --netlist $< --copy $@

# $(call netlist_files,netlist,file list)
define netlist_files
printf '%s\n' $(abspath $(NETSIM)/cells.v $(MACRO_MODELS) $(1)) > $(2)
endef

$(NETSIM)/netlist.f: $(NETSIM)/cells.v $(NETSIM)/netlist.v
	$(call netlist_files,$(NETSIM)/netlist.v,$@)

netlist-files: $(NETSIM)/netlist.f

# every run is in four states, from unknown flops, so an unknown at scan_out is seen
# $(call scan_shift,file list,netlist,log)
define scan_shift
printf '%s\n' -f $(abspath $(1)) $(abspath tests/scan/scan_shift_tb.sv) \
  +scan_flops=$$(grep -cE '^ *SDF[HL]x' $(2)) +falling_flops=$$(grep -cE '^ *SDFLx' $(2)) > $(3).f; \
$(call simulate,$(3).f,scan_shift_tb,$(NETSIM_SEED),$(3)); \
  status=$$?; grep -E '^(chain|FIGURE|SCAN)' $(3); \
  [ $$status -eq 0 ] && grep -qx 'SCAN SHIFT PASS' $(3)
endef

# the flow reports the number of flops it stitched, which the netlist must hold
scan-shift: $(NETSIM)/netlist.f
	@if [ -n "$(SCAN_LOG)" ]; then \
	  stitched=$$(sed -n 's/^scan: \([0-9]*\) flops stitched.*/\1/p' $(SCAN_LOG)); \
	  found=$$(grep -cE '^ *SDF[HL]x' $(NETSIM)/netlist.v); \
	  echo "scan flops: $$stitched stitched by the flow, $$found in $(NETLIST)"; \
	  [ -n "$$stitched" ] && [ "$$stitched" -eq "$$found" ]; \
	else echo "scan flops: no place log given, lengths checked against the netlist's count alone"; fi
	@$(call scan_shift,$<,$(NETSIM)/netlist.v,$(NETSIM)/scan_shift.log)

# the check must fail on a copy of the netlist whose first scan input is tied low, which cuts one chain
$(NETSIM)/scan_cut.v: $(NETSIM)/netlist.v
	sed '0,/\.SI([^)]*)/s//.SI(1'"'"'b0)/' $< > $@
	! cmp -s $< $@

$(NETSIM)/scan_cut.f: $(NETSIM)/cells.v $(NETSIM)/scan_cut.v
	$(call netlist_files,$(NETSIM)/scan_cut.v,$@)

scan-shift-fails: $(NETSIM)/scan_cut.f
	@! { $(call scan_shift,$<,$(NETSIM)/scan_cut.v,$(NETSIM)/scan_cut.log); }
	grep -qx 'SCAN SHIFT FAIL in 1 of 16 chains' $(NETSIM)/scan_cut.log

# the clock-switch test of the RTL, on the netlist: the whole test, then the power-up with test_mode high
clock-switch-netlist: $(NETSIM)/netlist.f
	printf '%s\n' -f $(abspath $<) +define+MCLK_PERIOD_NS=$(GRADE_PERIOD_NS) \
	  $(abspath tests/clock_switch/netlist_clock.sv tests/clock_switch/clock_switch_tb.sv) > $(NETSIM)/clock_switch.f
	printf '%s\n' -f $(abspath $(NETSIM)/clock_switch.f) +power_up_test_mode > $(NETSIM)/clock_switch_power_up.f
	$(call simulate,$(NETSIM)/clock_switch.f,clock_switch_tb,$(NETSIM_SEED),$(NETSIM)/clock_switch.log)
	grep -E '^(FIGURE|CLOCK SWITCH)' $(NETSIM)/clock_switch.log
	grep -qx 'CLOCK SWITCH PASS' $(NETSIM)/clock_switch.log
	$(call simulate,$(NETSIM)/clock_switch_power_up.f,clock_switch_tb,$(NETSIM_SEED),$(NETSIM)/clock_switch_power_up.log)
	grep -E '^(FIGURE|CLOCK SWITCH)' $(NETSIM)/clock_switch_power_up.log
	grep -qx 'CLOCK SWITCH PASS' $(NETSIM)/clock_switch_power_up.log

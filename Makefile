DESIGN := kerava_pfe
BUILD ?= build/$(DESIGN)
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
RTL_TOP ?= rtl/$(DESIGN).sv
PIN_LIST ?= flow/pin_order.txt
PIN_DOC ?= doc/pin_order.rst
PICTURE ?= runs/$(DESIGN)_placed.png
ROUTED_PICTURE ?= runs/$(DESIGN)_routed.png

# the speed grade whose constraints and settings the layout takes (constraints/grade.sdc); empty for DDR5-5600, whose
# build folder and stamps stay as they were
GRADE ?=
GRADE_SETTINGS := $(if $(GRADE),$(wildcard flow/grade_$(GRADE).tcl))
ifneq ($(GRADE),)
export GRADE
endif
# the grade's memory clock in ns, for the tests that run the clock, as constraints/grade.sdc gives it
GRADE_PERIOD_NS := $(shell echo 'set GRADE $(or $(GRADE),5600); source constraints/grade.sdc; puts [expr {$$mclk_period / 1000.0}]' | tclsh)

CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
FLOORPLAN_SCRIPTS := flow/settings.tcl $(GRADE_SETTINGS) flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/taps.tcl \
  flow/power.tcl flow/scan_swap.tcl
PLACE_SCRIPTS := flow/settings.tcl $(GRADE_SETTINGS) flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl tools/port_buffers.tcl

export BUILD PIN_LIST

-include tools/tools.mk
-include tools/equiv.mk
-include tests/bench.mk
-include model/model.mk
-include flow/checks.mk
-include tests/netlist.mk
-include tests/reset.mk
-include flow/handoff.mk
-include flow/grade.mk

.PHONY: synth floorplan place timing picture routed-picture early check-slack check-routed check-floorplan check-floorplan-fails pins ci signoff \
  handoff handoff-views handoff-check handoff-check-fails FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/2_2_floorplan_scan.odb
place: $(BUILD)/3_place.odb
timing: $(BUILD)/reports/place_fast.rpt $(BUILD)/reports/place_alternate.rpt
picture: $(PICTURE)
routed-picture: $(ROUTED_PICTURE)

# a stage reruns only when the content of its inputs or its command changes
define content_stamp
$(BUILD)/$(1).hash: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$.new; { sha256sum $(2) /dev/null; echo '$(3)'; } > $$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

$(eval $(call content_stamp,synth,$(RTL_FILES) tools/synth.tcl $(CONSTRAINTS) scripts/unscanned.py,$(THREADS) $(SYNTHESIS_VERSION)))
$(eval $(call content_stamp,floorplan,$(BUILD)/synth.v $(BUILD)/unscanned.txt $(PIN_LIST) $(FLOORPLAN_SCRIPTS) $(CONSTRAINTS),$(LAYOUT_VERSION)))
$(eval $(call content_stamp,place,$(BUILD)/2_2_floorplan_scan.odb $(PLACE_SCRIPTS) $(CONSTRAINTS),$(LAYOUT_VERSION)))
$(eval $(call content_stamp,timing,$(BUILD)/3_place.odb flow/report_timing.tcl $(GRADE_SETTINGS) tools/failing_paths.tcl $(CONSTRAINTS),$(LAYOUT_VERSION)))
$(eval $(call content_stamp,picture,$(BUILD)/3_place.def flow/picture.tcl,))
$(eval $(call content_stamp,routed_picture,$(BUILD)/6_final.def flow/picture.tcl,))

$(BUILD)/synth.v: $(BUILD)/synth.hash
	@mkdir -p $(BUILD)/logs
	printf '%s\n' $(RTL_FILES) > $(BUILD)/rtl.f
	$(call synthesize,$(BUILD)/rtl.f,constraints/fast.sdc,$@,$(BUILD)/synth_area.rpt,$(BUILD)/logs/1_synth.log)
	python3 scripts/unscanned.py --output $(BUILD)/unscanned.txt $(RTL_FILES)
	grep -E 'FLOW-040|^cells|^registers|^area|worst slack' $(BUILD)/logs/1_synth.log

$(BUILD)/unscanned.txt: $(BUILD)/synth.v

$(BUILD)/2_2_floorplan_scan.odb: $(BUILD)/floorplan.hash
	NETLIST=$(BUILD)/synth.v UNSCANNED=$(BUILD)/unscanned.txt $(call layout,flow/floorplan.tcl,$(BUILD)/logs/2_floorplan.log)
	grep -E '^(floorplan|scan):' $(BUILD)/logs/2_floorplan.log

$(BUILD)/3_place.odb: $(BUILD)/place.hash
	$(call layout,flow/place.tcl,$(BUILD)/logs/3_place.log)
	grep -E '^scan:' $(BUILD)/logs/3_place.log

$(BUILD)/3_place.def: $(BUILD)/3_place.odb

$(BUILD)/reports/place_%.rpt: $(BUILD)/timing.hash
	@mkdir -p $(@D)
	MODE=$* $(call layout,flow/report_timing.tcl,$@)
	$(call failing_paths,$*,$(BUILD)/reports/place_$*_failing.tsv,$(BUILD)/logs/failing_$*.log)

CTS_SCRIPTS := flow/settings.tcl $(GRADE_SETTINGS) flow/corners.tcl flow/cts.tcl tools/clock_tree.tcl
ROUTE_SCRIPTS := flow/settings.tcl $(GRADE_SETTINGS) flow/corners.tcl flow/route.tcl flow/pin_keepouts.tcl
ECO_SCRIPTS := flow/settings.tcl $(GRADE_SETTINGS) flow/corners.tcl flow/eco.tcl flow/register_clock_eco.tcl flow/macro_clock_eco.tcl flow/eco_hold.tcl \
  flow/pin_keepouts.tcl tools/routed_clock_repair.tcl tools/routed_repair.tcl tools/routed_hold_repair.tcl
FINAL_SCRIPTS := flow/settings.tcl $(GRADE_SETTINGS) flow/corners.tcl flow/final.tcl
ROUTED_REPORTS := $(foreach mode,fast alternate shift,$(foreach corner,slow fast,$(BUILD)/reports/route_$(mode)_$(corner).rpt))
PLATFORM := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram7_64x256,$(PLATFORM)/lef/$(macro).lef)
GDS_CELLS := $(foreach flavour,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

.PHONY: cts route eco final gds

cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_2_eco.odb
final: $(BUILD)/6_final.odb $(ROUTED_REPORTS)
gds: $(BUILD)/6_final.gds

$(eval $(call content_stamp,cts,$(BUILD)/3_place.odb $(CTS_SCRIPTS) $(CONSTRAINTS),$(LAYOUT_VERSION)))
$(eval $(call content_stamp,route,$(BUILD)/4_cts.odb $(ROUTE_SCRIPTS) $(CONSTRAINTS),$(LAYOUT_VERSION)))
$(eval $(call content_stamp,eco,$(BUILD)/5_route.odb $(ECO_SCRIPTS) $(CONSTRAINTS),$(LAYOUT_VERSION)))
$(eval $(call content_stamp,final,$(BUILD)/5_2_eco.odb $(FINAL_SCRIPTS),$(LAYOUT_VERSION)))
$(eval $(call content_stamp,routed_timing,$(BUILD)/6_final.odb $(BUILD)/6_final.spef flow/corners.tcl $(GRADE_SETTINGS) flow/report_routed.tcl $(CONSTRAINTS),$(LAYOUT_VERSION)))
$(eval $(call content_stamp,gds,$(BUILD)/6_final.def scripts/merge_gds.py,$(GDS_LEFS) $(GDS_CELLS)))

$(BUILD)/4_cts.odb: $(BUILD)/cts.hash
	$(call layout,flow/cts.tcl,$(BUILD)/logs/4_cts.log)
	grep -E '^cts:' $(BUILD)/logs/4_cts.log

$(BUILD)/5_route.odb: $(BUILD)/route.hash
	$(call layout,flow/route.tcl,$(BUILD)/logs/5_route.log)
	grep -E '^route:' $(BUILD)/logs/5_route.log

$(BUILD)/5_2_eco.odb: $(BUILD)/eco.hash
	$(call layout,flow/eco.tcl,$(BUILD)/logs/5_1_eco.log)
	CORNER=fast $(call layout,flow/eco_hold.tcl,$(BUILD)/logs/5_2_eco.log)
	grep -E '^eco:' $(BUILD)/logs/5_1_eco.log $(BUILD)/logs/5_2_eco.log

$(BUILD)/6_final.odb: $(BUILD)/final.hash
	$(call layout,flow/final.tcl,$(BUILD)/logs/6_final.log)

$(BUILD)/6_final.def $(BUILD)/6_final.spef: $(BUILD)/6_final.odb

$(ROUTED_REPORTS): $(BUILD)/reports/route_%.rpt: $(BUILD)/routed_timing.hash
	@mkdir -p $(@D)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(call layout,flow/report_routed.tcl,$@)

$(BUILD)/6_final.gds: $(BUILD)/gds.hash
	python3 scripts/merge_gds.py --def $(BUILD)/6_final.def --tech $(PLATFORM)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --allow-empty 'fake*' --output $@

$(PICTURE): $(BUILD)/picture.hash
	DEF=$(BUILD)/3_place.def IMAGE=$(BUILD)/placed_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1
	convert $(BUILD)/placed_full.png -resize 1400x -colors 32 $@
	test $$(stat -c %s $@) -lt 300000

$(ROUTED_PICTURE): $(BUILD)/routed_picture.hash
	DEF=$(BUILD)/6_final.def IMAGE=$(BUILD)/routed_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(BUILD)/logs/routed_picture.log 2>&1
	convert $(BUILD)/routed_full.png -resize 1400x -colors 32 $@
	test $$(stat -c %s $@) -lt 300000

early: $(BUILD)/3_place.def $(BENCH_COPY)/design.json
	signoff run signoff/$(DESIGN).toml -j $(THREADS) -D build=$(BUILD) --out build/signoff/$(DESIGN).early --early $(BUILD)/3_place.def

# negative placed slack fails unless signoff/pending lists it
check-slack: $(BUILD)/reports/place_fast.rpt $(BUILD)/reports/place_alternate.rpt
	python3 scripts/check_slack.py --report $(BUILD)/reports/place_fast.rpt --mode fast --pending signoff/pending
	python3 scripts/check_slack.py --report $(BUILD)/reports/place_alternate.rpt --mode alternate --pending signoff/pending

check-floorplan: $(BUILD)/3_place.def
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/2_1_floorplan.def --placed $(BUILD)/3_place.def \
	  --settings flow/settings.tcl --pins $(PIN_LIST)

# the check must fail on a layout with one window macro turned to R180
check-floorplan-fails: $(BUILD)/3_place.def
	sed '0,/fakeregfile_128x64 + FIXED ( \([0-9]*\) \([0-9]*\) ) N ;/s//fakeregfile_128x64 + FIXED ( \1 \2 ) S ;/' \
	  $(BUILD)/3_place.def > $(BUILD)/3_place_turned.def
	! python3 scripts/check_floorplan.py --floorplan $(BUILD)/2_1_floorplan.def --placed $(BUILD)/3_place_turned.def \
	  --settings flow/settings.tcl --pins $(PIN_LIST)

pins: $(RTL_TOP) scripts/pin_order.py
	python3 scripts/pin_order.py --rtl $(RTL_TOP) --pins $(PIN_LIST) --doc $(PIN_DOC)

# what every landing runs, with independent steps side by side; each step logs to a file of its own, which is
# printed when the step fails, and a failed step fails the run once the others have ended
CI_LOGS = $(BUILD)/logs/ci
CI_JOBS ?= 4
CI_SIGNOFF_THREADS ?= 3
CI_MUTANT_THREADS ?= 4
ci_comma := ,
CI_STEPS := ci-unit ci-function ci-tests ci-early ci-routed ci-clock-tree ci-netlist ci-equiv ci-grade-routed ci-grade-equiv

# $(call ci_step,name,commands)
define ci_step
@mkdir -p $(CI_LOGS)
@start=$$(date +%s); ( $(2) ) > $(CI_LOGS)/$(1).log 2>&1; status=$$?; \
  echo "$$([ $$status -eq 0 ] && echo pass || echo FAIL) $(1) in $$(( $$(date +%s) - start )) s, log $(CI_LOGS)/$(1).log"; \
  [ $$status -eq 0 ] || { cat $(CI_LOGS)/$(1).log; exit 1; }
endef

.PHONY: ci-steps $(CI_STEPS) ci-source ci-place ci-final ci-grade

ci:
	$(MAKE) -k -j $(CI_JOBS) ci-steps

ci-steps: $(CI_STEPS)

ci-unit:
	$(call ci_step,unit,python3 -m unittest discover -s tests/model)

# the bench's copy, which sign-off's runs read, is made once ahead of them
ci-source:
	$(call ci_step,source,$(MAKE) -j 1 bench-source)

ci-function: ci-source
	$(call ci_step,function,signoff run signoff/$(DESIGN).toml -j $(CI_MUTANT_THREADS) \
	  --only lock$(ci_comma)design$(ci_comma)bench$(ci_comma)coverage$(ci_comma)mutants --out build/signoff/ci-function)

ci-tests:
	$(call ci_step,tests,tests/clock_switch/run.sh tests/clock_switch/rtl.f && tests/latency/run.sh \
	  && $(MAKE) -j 1 reset-four-state reset-four-state-fails)

ci-place:
	$(call ci_step,place,$(MAKE) -j 1 place timing && $(MAKE) -j 1 check-slack check-floorplan check-floorplan-fails)

# the early run takes the placed layout as it stands, so that it never races the layout steps for their stamps; it
# keeps its eight jobs, since its three port audits start only behind the timing of their modes
ci-early: ci-place ci-source
	$(call ci_step,early,$(MAKE) -j 1 early -o $(BUILD)/3_place.def)

ci-final: ci-place
	$(call ci_step,final,$(MAKE) -j 1 final)

ci-routed: ci-final
	$(call ci_step,routed,$(MAKE) -j 1 check-routed)

ci-clock-tree: ci-final
	$(call ci_step,clock-tree,$(MAKE) -j 1 check-clock-tree check-clock-tree-fails check-cells check-cells-fails)

ci-netlist: ci-final
	$(call ci_step,netlist,$(MAKE) -j 1 scan-shift scan-shift-fails clock-switch-netlist reset-four-state-netlist)

ci-equiv: ci-final
	$(call ci_step,equiv,$(MAKE) -j 1 equiv-fails EQUIV_NETLIST=$(BUILD)/6_final.v)

# the DDR5-6400 grade from the base flow's netlist through detailed routing, beside the base flow, with the router
# and slack checks and the equivalence of its final netlist
ci-grade: ci-place
	$(call ci_step,grade,$(MAKE) -j 1 grade-final)

ci-grade-routed: ci-grade
	$(call ci_step,grade-routed,$(MAKE) -j 1 grade-routed)

ci-grade-equiv: ci-grade
	$(call ci_step,grade-equiv,$(MAKE) -j 1 grade-equiv)

# router violations and negative routed slack fail unless signoff/pending lists them
check-routed: $(ROUTED_REPORTS)
	python3 scripts/check_router.py --report $(BUILD)/reports/route_drc.rpt --pending signoff/pending
	for mode in fast alternate shift; do for corner in slow fast; do \
	  python3 scripts/check_slack.py --report $(BUILD)/reports/route_$${mode}_$${corner}.rpt \
	    --mode $$mode --stage routed --corner $$corner --pending signoff/pending || exit 1; \
	done; done

# hand-off of the DDR5-5600 layout; its timing models are those in views/, the DDR5-6400 grade's in views/ddr5-6400/
handoff: handoff-layout

handoff-views: handoff-layout-views

handoff-check: handoff-layout-check

handoff-check-fails: handoff-layout-check-fails

# the whole sign-off of the DDR5-5600 layout: the layout to GDS and its views, the sign-off command, then the
# project's own checks, each run even where an earlier one fails
OWN_CHECKS := check-routed check-clock-tree check-cells scan-shift clock-switch-netlist reset-four-state \
  reset-four-state-netlist equiv-fails check-floorplan check-floorplan-fails
SIGNOFF_THREADS ?= 6
# SIGNOFF_FLAGS=--release judges the release bars, with nothing left open
SIGNOFF_FLAGS ?=

signoff: $(BUILD)/6_final.gds $(ROUTED_REPORTS) $(BENCH_COPY)/design.json
	$(MAKE) handoff-layout
	status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_THREADS) -D build=$(BUILD) --out build/signoff/$(DESIGN) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check EQUIV_NETLIST=$(BUILD)/6_final.v > $(BUILD)/logs/signoff_$$check.log 2>&1 \
	    && echo "pass $$check" || { echo "FAIL $$check (log: $(BUILD)/logs/signoff_$$check.log)"; status=1; }; \
	done; \
	exit $$status

FORCE:

.DELETE_ON_ERROR:

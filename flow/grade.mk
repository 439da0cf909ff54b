# The DDR5-6400 grade: the design laid out with a 0.625 ns memory clock, in a build folder of its own. It starts from
# the base flow's synthesized netlist and takes the base flow's stages with GRADE=6400, which chooses the grade's
# clock (constraints/grade.sdc); a file flow/grade_GRADE.tcl would hold the settings that differ by grade.

GRADE_NAME := 6400
GRADE_BUILD ?= $(dir $(BUILD))$(DESIGN)_$(GRADE_NAME)
GRADE_CONFIG := signoff/$(DESIGN)_$(GRADE_NAME).toml
GRADE_FINAL := $(addprefix $(GRADE_BUILD)/6_final.,odb def v spef)
GRADE_PERIOD_NS_$(GRADE_NAME) := $(shell echo 'set GRADE $(GRADE_NAME); source constraints/grade.sdc; puts [expr {$$mclk_period / 1000.0}]' | tclsh)

# the base flow's rules with the grade's folder, clock and netlist; the netlist is copied, never synthesized there
GRADE_MAKE = $(MAKE) BUILD=$(GRADE_BUILD) GRADE=$(GRADE_NAME) GRADE_BUILD=$(GRADE_BUILD) \
  $(addprefix -o ,$(GRADE_BUILD)/synth.v $(GRADE_BUILD)/unscanned.txt)

# the rules below belong to the calling make, not to the grade's own
ifeq ($(GRADE),)

.PHONY: signoff-$(GRADE_NAME) grade-netlist grade-place grade-timing grade-cts grade-route grade-final grade-gds grade-routed grade-equiv \
  grade-floorplan-check grade-clock-switch grade-netlist-tests grade-own-checks grade-picture \
  handoff-$(GRADE_NAME) handoff-views-$(GRADE_NAME) handoff-check-$(GRADE_NAME) handoff-check-fails-$(GRADE_NAME)

$(GRADE_BUILD)/synth.v: $(BUILD)/synth.v $(BUILD)/unscanned.txt
	@mkdir -p $(@D)/logs
	cmp -s $< $@ || cp $< $@
	cmp -s $(BUILD)/unscanned.txt $(GRADE_BUILD)/unscanned.txt || cp $(BUILD)/unscanned.txt $(GRADE_BUILD)/unscanned.txt

$(GRADE_BUILD)/unscanned.txt: $(GRADE_BUILD)/synth.v

grade-netlist: $(GRADE_BUILD)/synth.v

grade-place: grade-netlist
	$(GRADE_MAKE) place

grade-timing: grade-netlist
	$(GRADE_MAKE) timing

grade-cts: grade-netlist
	$(GRADE_MAKE) cts

grade-route: grade-netlist
	$(GRADE_MAKE) route

grade-final: grade-netlist
	$(GRADE_MAKE) final

grade-gds: grade-netlist
	$(GRADE_MAKE) gds

grade-floorplan-check: grade-netlist
	$(GRADE_MAKE) check-floorplan check-floorplan-fails

# router and slack checks, every mode and corner, on the grade's layout
grade-routed: grade-netlist
	$(GRADE_MAKE) check-routed

# the grade's netlist against the RTL, and the same proof failing on a netlist with one gate changed
grade-equiv: grade-netlist
	$(GRADE_MAKE) equiv-fails EQUIV_NETLIST=$(GRADE_BUILD)/6_final.v

# the clock-switch test of the RTL with the grade's memory clock
grade-clock-switch:
	MCLK_PERIOD_NS=$(GRADE_PERIOD_NS_$(GRADE_NAME)) tests/clock_switch/run.sh tests/clock_switch/rtl.f

# the same test, scan flush and four-state reset on the grade's netlist
grade-netlist-tests: grade-netlist
	$(GRADE_MAKE) clock-switch-netlist scan-shift scan-shift-fails reset-four-state-netlist

grade-picture: grade-netlist
	$(GRADE_MAKE) routed-picture ROUTED_PICTURE=runs/$(DESIGN)_$(GRADE_NAME)_routed.png

# hand-off of the grade from its own layout; the abstract must equal the DDR5-5600 layout's, and the timing models go
# to a folder of their own
GRADE_VIEWS_MODELS := ddr5-$(GRADE_NAME)/
GRADE_ROUTED_REPORTS := $(foreach mode,fast alternate shift,$(foreach corner,slow fast,$(GRADE_BUILD)/reports/route_$(mode)_$(corner).rpt))

handoff-$(GRADE_NAME): grade-gds
	$(GRADE_MAKE) handoff-layout

handoff-views-$(GRADE_NAME): handoff-$(GRADE_NAME)
	mkdir -p views/$(GRADE_VIEWS_MODELS)
	cp $(GRADE_BUILD)/handoff/kerava_pfe_*_*.lib views/$(GRADE_VIEWS_MODELS)

handoff-check-$(GRADE_NAME): handoff-$(GRADE_NAME)
	$(GRADE_MAKE) $(GRADE_ROUTED_REPORTS) handoff-layout-check

handoff-check-fails-$(GRADE_NAME): handoff-$(GRADE_NAME)
	$(GRADE_MAKE) handoff-layout-check-fails

# the project's own checks on the grade's layout, each run even where an earlier one fails, and the clock switch on
# the RTL at the grade's clock
GRADE_OWN_CHECKS = $(OWN_CHECKS)

grade-own-checks: grade-netlist
	@status=0; \
	for check in $(GRADE_OWN_CHECKS); do \
	  $(GRADE_MAKE) $$check EQUIV_NETLIST=$(GRADE_BUILD)/6_final.v > $(GRADE_BUILD)/logs/signoff_$$check.log 2>&1 \
	    && echo "pass $$check" || { echo "FAIL $$check (log: $(GRADE_BUILD)/logs/signoff_$$check.log)"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory grade-clock-switch > $(GRADE_BUILD)/logs/signoff_grade-clock-switch.log 2>&1 \
	  && echo "pass grade-clock-switch" \
	  || { echo "FAIL grade-clock-switch (log: $(GRADE_BUILD)/logs/signoff_grade-clock-switch.log)"; status=1; }; \
	exit $$status

# the whole sign-off of the DDR5-6400 grade: its layout to GDS and its views, the sign-off command on the grade's
# configuration, then the project's own checks on its layout
signoff-$(GRADE_NAME): grade-gds $(BENCH_COPY)/design.json
	$(MAKE) handoff-$(GRADE_NAME)
	status=0; \
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_THREADS) -D build=$(GRADE_BUILD) \
	  --out build/signoff/$(DESIGN)_$(GRADE_NAME) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory grade-own-checks || status=1; \
	exit $$status

endif

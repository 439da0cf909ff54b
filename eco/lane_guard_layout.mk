ECO_BUILD ?= $(dir $(BUILD))$(DESIGN)_lane_guard
ECO_CONFIG := signoff/$(DESIGN)_lane_guard.toml
ECO_LAYOUT_SCRIPTS := flow/settings.tcl flow/corners.tcl flow/eco_lane_guard.tcl flow/pin_keepouts.tcl
ECO_FINAL := $(addprefix $(ECO_BUILD)/6_final.,odb def v spef)

# the checks and views of the base flow, run on the ECO's layout; its database is never rebuilt by them
ECO_MAKE = $(MAKE) BUILD=$(ECO_BUILD) ECO_BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" \
  SCAN_LOG=$(BUILD)/logs/3_place.log FLOORPLAN_DEF=$(BUILD)/2_1_floorplan.def \
  $(addprefix -o ,$(ECO_FINAL) $(ECO_BUILD)/6_final.gds)

# the sub-make above runs with BUILD set to the ECO's folder, where these rules have no place
ifneq ($(abspath $(BUILD)),$(abspath $(ECO_BUILD)))

# $(call eco_stamp,name,inputs,words) as content_stamp, in the ECO's folder
define eco_stamp
$(ECO_BUILD)/$(1).hash: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$.new; { sha256sum $(2) /dev/null; echo '$(3)'; } > $$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

$(eval $(call eco_stamp,synth,$(ECO_SOURCE)/design.json $(ECO_RTL_FILES) tools/synth.tcl $(CONSTRAINTS) scripts/unscanned.py,$(THREADS) $(SYNTHESIS_VERSION)))
$(eval $(call eco_stamp,eco,$(BUILD)/6_final.odb $(ECO_LAYOUT_SCRIPTS) $(CONSTRAINTS),$(LAYOUT_VERSION)))
$(eval $(call eco_stamp,gds,$(ECO_BUILD)/6_final.def scripts/merge_gds.py,$(GDS_LEFS) $(GDS_CELLS)))

.PHONY: eco-synth eco-layout eco-gds eco-routed eco-equiv eco-own-checks eco-handoff eco-picture handoff handoff-views handoff-check \
  handoff-check-fails handoff-base handoff-base-views

# the patched RTL, synthesized for the equivalence of the ECO's netlist
$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.hash
	@mkdir -p $(ECO_BUILD)/logs
	printf '%s\n' $(ECO_RTL_FILES) > $(ECO_BUILD)/rtl.f
	$(call synthesize,$(ECO_BUILD)/rtl.f,constraints/fast.sdc,$@,$(ECO_BUILD)/synth_area.rpt,$(ECO_BUILD)/logs/1_synth.log)
	grep -E 'FLOW-040|^cells|^registers|^area|worst slack' $(ECO_BUILD)/logs/1_synth.log

eco-synth: $(ECO_BUILD)/synth.v

# the ECO on release 1.0.1's final database
$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/eco.hash
	@mkdir -p $(ECO_BUILD)/logs
	ECO_BUILD=$(ECO_BUILD) $(call layout,flow/eco_lane_guard.tcl,$(ECO_BUILD)/logs/6_eco.log)
	grep -E '^eco:' $(ECO_BUILD)/logs/6_eco.log

$(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.spef: $(ECO_BUILD)/6_final.odb

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/gds.hash
	python3 scripts/merge_gds.py --def $(ECO_BUILD)/6_final.def --tech $(PLATFORM)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --allow-empty 'fake*' --output $@

eco-layout: $(ECO_FINAL)
eco-gds: $(ECO_BUILD)/6_final.gds

# router and slack checks, every mode and corner, on the ECO's layout
eco-routed: $(ECO_FINAL)
	$(ECO_MAKE) check-routed

# the ECO's netlist against the patched RTL, and the same proof failing on a netlist with one gate changed
eco-equiv: $(ECO_FINAL)
	$(ECO_MAKE) equiv-fails EQUIV_NETLIST=$(ECO_BUILD)/6_final.v

# the project's own checks on the ECO's layout and the patched RTL, each run even where an earlier one fails, and the
# new bench run on the frozen RTL
eco-own-checks: $(ECO_FINAL)
	@status=0; \
	for check in $(OWN_CHECKS) eco-bench-fails; do \
	  $(ECO_MAKE) $$check EQUIV_NETLIST=$(ECO_BUILD)/6_final.v > $(ECO_BUILD)/logs/signoff_$$check.log 2>&1 \
	    && echo "pass $$check" || { echo "FAIL $$check (log: $(ECO_BUILD)/logs/signoff_$$check.log)"; status=1; }; \
	done; \
	exit $$status

# the hand-off views of the release are those of the ECO's layout; handoff-base gives release 1.0.1's
eco-handoff: $(ECO_FINAL) $(ECO_BUILD)/6_final.gds
	$(ECO_MAKE) handoff-layout

handoff: eco-handoff

handoff-views: eco-handoff
	$(ECO_MAKE) handoff-layout-views

# the hand-off checks compare with the routed reports, which the base flow makes with its final layout and the ECO
# only with its router and slack checks
ECO_ROUTED_REPORTS := $(foreach mode,fast alternate shift,$(foreach corner,slow fast,$(ECO_BUILD)/reports/route_$(mode)_$(corner).rpt))

handoff-check: eco-handoff
	$(ECO_MAKE) $(ECO_ROUTED_REPORTS) handoff-layout-check

handoff-check-fails: eco-handoff
	$(ECO_MAKE) $(ECO_ROUTED_REPORTS) handoff-layout-check-fails

handoff-base: handoff-layout

# release 1.0.1 keeps its own timing models, since the ECO's wires move some port paths by up to 0.9 ps; the abstract
# is the same for both
handoff-base-views: handoff-layout
	$(MAKE) handoff-layout-views VIEWS_MODELS=release-1.0.1/

eco-picture: $(ECO_BUILD)/6_final.def
	DEF=$(ECO_BUILD)/6_final.def IMAGE=$(ECO_BUILD)/routed_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(ECO_BUILD)/logs/routed_picture.log 2>&1
	convert $(ECO_BUILD)/routed_full.png -resize 1400x -colors 32 runs/$(DESIGN)_lane_guard_routed.png
	test $$(stat -c %s runs/$(DESIGN)_lane_guard_routed.png) -lt 300000

endif

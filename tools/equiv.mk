EQUIV_NETLIST ?= $(BUILD)/3_place.v
EQUIV_DIR = $(BUILD)/equiv

EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_MACROS = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['macros']))")
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
  $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(foreach macro,$(EQUIV_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)

equiv_comma := ,
equiv_space := $(subst ,, )
EQUIV_LIB_LIST = $(subst $(equiv_space),$(equiv_comma) ,$(strip $(foreach lib,$(EQUIV_LIBS),'$(realpath $(lib))')))

# $(call equiv_job,template,job file)
define equiv_job
sed -e 's|@TOP@|$(DESIGN)|' -e 's|@THREADS@|$(THREADS)|' -e "s|@LIBERTY@|$(EQUIV_LIB_LIST)|" $(1) > $(EQUIV_DIR)/$(2)
endef

# the checker refuses paths through links, and build/ is one; only its exit 0 is a proof
# $(call equiv_prove,job file,log)
define equiv_prove
($(call prove,$$(realpath $(EQUIV_DIR)),$(1))) > $(EQUIV_DIR)/$(2) 2>&1; status=$$?; \
  grep -v 'search is at work' $(EQUIV_DIR)/$(2) | grep -E 'Verdict|diagnosis'; exit $$status
endef

.PHONY: equiv equiv-fails

$(BUILD)/3_place.v: $(BUILD)/3_place.odb

# the layout netlist is proved against a fresh synthesis netlist register by register, and that netlist against
# the RTL with its stages as guides, because a proof of the layout netlist against the RTL stays open; both hold
# test_mode and scan_en at 0, so they cover the functional mode alone, and scan_out, tied low in the source and
# driven by the stitched chains after layout, is dropped on every side
equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in

	printf '%s\n' $(RTL_FILES) > $(EQUIV_DIR)/rtl.f
	THREADS=$(THREADS) $(GATESYN) tools/equiv_synth.tcl $(EQUIV_DIR)/rtl.f constraints/fast.sdc \
	  $(EQUIV_DIR)/synth.v $(EQUIV_DIR)/synth_area.rpt $(EQUIV_DIR)/in/stages > $(EQUIV_DIR)/synth.log 2>&1

	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/reference.findings -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1

	python3 tools/equiv_netlist.py --top $(DESIGN) --remove-port scan_out $(EQUIV_DIR)/synth.v $(EQUIV_DIR)/in/synth.v
	python3 tools/equiv_netlist.py --top $(DESIGN) --remove-port scan_out $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v
	$(call equiv_job,tools/equiv_job.yaml.in,job.yaml)
	$(call equiv_job,tools/equiv_layout_job.yaml.in,layout_job.yaml)

	$(call equiv_prove,layout_job.yaml,layout_prove.log)
	$(call equiv_prove,job.yaml,prove.log)

# the layout proof must find a difference (exit 1) once one AND2 of the netlist is turned into an OR2
equiv-fails: equiv
	cp $(EQUIV_DIR)/in/netlist.v $(EQUIV_DIR)/netlist_good.v
	sed -i '0,/ AND2x2_ASAP7_75t_\([A-Z]*\) /s// OR2x2_ASAP7_75t_\1 /' $(EQUIV_DIR)/in/netlist.v
	! cmp -s $(EQUIV_DIR)/netlist_good.v $(EQUIV_DIR)/in/netlist.v
	sed -e 's/layout_report/layout_fails_report/' -e 's/layout_eqcheck/layout_fails_eqcheck/' \
	  $(EQUIV_DIR)/layout_job.yaml > $(EQUIV_DIR)/layout_fails_job.yaml
	($(call prove,$$(realpath $(EQUIV_DIR)),layout_fails_job.yaml)) > $(EQUIV_DIR)/layout_fails.log 2>&1; status=$$?; \
	  mv $(EQUIV_DIR)/netlist_good.v $(EQUIV_DIR)/in/netlist.v; \
	  grep -E 'Verdict' $(EQUIV_DIR)/layout_fails.log; test $$status -eq 1

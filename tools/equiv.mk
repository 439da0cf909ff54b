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

.PHONY: equiv

# the proof holds test_mode and scan_en at 0, so it covers the functional mode alone;
# scan_out is tied low in the source and driven by the stitched chains in the netlist, so both sides drop it
equiv: $(BUILD)/3_place.odb
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in

# a second synthesis run, only for the stage files that guide the proof
	printf '%s\n' $(RTL_FILES) > $(EQUIV_DIR)/rtl.f
	THREADS=$(THREADS) $(GATESYN) tools/equiv_synth.tcl $(EQUIV_DIR)/rtl.f constraints/fast.sdc \
	  $(EQUIV_DIR)/synth.v $(EQUIV_DIR)/synth_area.rpt $(EQUIV_DIR)/in/stages > $(EQUIV_DIR)/synth.log 2>&1

	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/reference.findings -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1

	python3 tools/equiv_netlist.py --top $(DESIGN) --remove-port scan_out $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v

	sed -e 's|@TOP@|$(DESIGN)|' -e 's|@THREADS@|$(THREADS)|' -e "s|@LIBERTY@|$(EQUIV_LIB_LIST)|" \
	  tools/equiv_job.yaml.in > $(EQUIV_DIR)/job.yaml

# the checker refuses paths through links, and build/ is one; only its exit 0 is a proof
	$(call prove,$$(realpath $(EQUIV_DIR)),job.yaml) > prove.log 2>&1; status=$$?; \
	  grep -v 'search is at work' prove.log | tail -n 12; exit $$status

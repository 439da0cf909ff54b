RESET_BUILD ?= $(BUILD)/reset
RESET_SEED ?= 1
RESET_TIMEOUT ?= 900
RESET_TOP ?= rtl/kerava_pfe.sv
RESET_NETLIST ?= $(BUILD)/6_final.v
RESET_BENCH := tests/reset/reset_tb.sv
RESET_DESIGN = $(sort $(wildcard rtl/models/*.sv)) $(RTL_FILES)
RESET_BROKEN := $(RESET_BUILD)/broken

.PHONY: reset-four-state reset-four-state-fails reset-four-state-netlist

# passes only on a clean exit, a full port table and a last line of RESET PASS
# $(call reset_check,file list,design file,log)
define reset_check
start=$$(date +%s); \
timeout $(RESET_TIMEOUT) $(call simulate,$(1),reset_tb,$(RESET_SEED),$(3)); status=$$?; \
grep -E '^(INFO|RESET) ' $(3); \
[ $$status -eq 0 ] || grep -vE '^(PORT|INFO|RESET) ' $(3) | tail -5; \
echo "reset run exit $$status after $$(( $$(date +%s) - start )) s"; \
python3 tests/reset/ports.py --design $(2) --log $(3) && [ $$status -eq 0 ] && \
  grep -E '^(INFO|RESET) ' $(3) | tail -1 | grep -qx 'RESET PASS'
endef

$(RESET_BUILD)/rtl.f: $(RESET_DESIGN) $(RESET_BENCH)
	mkdir -p $(@D)
	printf '%s\n' $(RESET_DESIGN) $(RESET_BENCH) > $@

reset-four-state: $(RESET_BUILD)/rtl.f
	@$(call reset_check,$<,$(RESET_TOP),$(RESET_BUILD)/rtl.log)

# the stage's held flag loses its reset, so stg_valid stays unknown after reset
$(RESET_BROKEN)/rtl.f: $(RESET_DESIGN) $(RESET_BENCH)
	mkdir -p $(@D)
	sed "/^      held <= 1'b0;$$/d" rtl/pfe_stage.sv > $(@D)/pfe_stage.sv
	test $$(diff rtl/pfe_stage.sv $(@D)/pfe_stage.sv | grep -c '^<') -eq 1
	printf '%s\n' $(patsubst rtl/pfe_stage.sv,$(@D)/pfe_stage.sv,$(RESET_DESIGN)) $(RESET_BENCH) > $@

reset-four-state-fails: $(RESET_BROKEN)/rtl.f
	@! { $(call reset_check,$<,$(RESET_TOP),$(RESET_BROKEN)/rtl.log); }
	grep -q '^RESET FAIL stg_valid: unknown' $(RESET_BROKEN)/rtl.log

# a port left out of the table
	grep -v '^PORT scan_out ' $(RESET_BROKEN)/rtl.log > $(RESET_BROKEN)/short_table.log
	! python3 tests/reset/ports.py --design $(RESET_TOP) --log $(RESET_BROKEN)/short_table.log

# netlist from X, with the kit's cells in all three flavours and the macros' own models
RESET_PLATFORM := $(FLOW_HOME)/platforms/asap7
RESET_CELL_LEFS := $(foreach flavour,R L SL,$(RESET_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
RESET_MACRO_MODELS = $(sort $(wildcard rtl/models/fake*.sv))

$(RESET_BUILD)/cell_models.v: tests/netlist/cell_models.py
	mkdir -p $(@D)
	python3 tests/netlist/cell_models.py --models $(RESET_PLATFORM)/verilog/stdcell \
	  $(addprefix --lef ,$(RESET_CELL_LEFS)) --output $@

$(RESET_BUILD)/netlist.f: $(RESET_BUILD)/cell_models.v $(RESET_MACRO_MODELS) $(RESET_NETLIST) $(RESET_BENCH)
	printf '%s\n' $(RESET_BUILD)/cell_models.v $(RESET_MACRO_MODELS) $(RESET_NETLIST) $(RESET_BENCH) > $@

reset-four-state-netlist: $(RESET_BUILD)/netlist.f
	@$(call reset_check,$<,$(RESET_NETLIST),$(RESET_BUILD)/netlist.log)

# the specification's clock tree limits (ps), SLVT share, outline and starting utilization
CLOCK_MAX_SKEW = 60
CLOCK_MAX_INSERTION = 380
MAX_SLVT_SHARE = 0.35
CORE_ASPECT = 2
START_UTILIZATION = 0.58

CLOCK_TREE_MODES = fast alternate
CLOCK_TREE_CORNERS = slow fast
CLOCK_TREE_BAD = $(BUILD)/clock_tree_bad
CELLS_BAD = $(BUILD)/cells_bad
FLOORPLAN_DEF ?= $(BUILD)/2_1_floorplan.def

.PHONY: clock-tree check-clock-tree check-clock-tree-fails check-cells check-cells-fails

# a table is removed before it is measured again, so that a failed run leaves none to check
clock-tree:
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	for mode in $(CLOCK_TREE_MODES); do for corner in $(CLOCK_TREE_CORNERS); do \
	  table=$(BUILD)/reports/clock_tree_$${mode}_$${corner}.txt; rm -f $$table; \
	  MODE=$$mode CORNER=$$corner REPORT=$$table \
	    $(call layout,flow/report_clock_tree.tcl,$(BUILD)/logs/clock_tree_$${mode}_$${corner}.log) || exit 1; \
	done; done

# a pending row named grade-GRADE-ITEM holds for that grade's layout alone
check-clock-tree: clock-tree
	python3 scripts/check_clock_tree.py --reports $(BUILD)/reports --max-skew $(CLOCK_MAX_SKEW) \
	  --max-insertion $(CLOCK_MAX_INSERTION) --pending signoff/pending $(if $(GRADE),--pending-prefix grade-$(GRADE)-)

# the tables with every arrival at 300 ps must pass, and fail with one arrival raised by 100 ps or one table cut short
# the pending list is empty here, so that listed misses of the real tree cannot hide the bad input
check-clock-tree-fails: clock-tree
	rm -rf $(CLOCK_TREE_BAD)
	mkdir -p $(CLOCK_TREE_BAD)/even $(CLOCK_TREE_BAD)/raised $(CLOCK_TREE_BAD)/cut
	for mode in $(CLOCK_TREE_MODES); do for corner in $(CLOCK_TREE_CORNERS); do \
	  name=clock_tree_$${mode}_$${corner}.txt; \
	  awk 'NF == 4 && $$2 ~ /^(register|macro)$$/ { $$4 = "300.0" } { print }' $(BUILD)/reports/$$name \
	    > $(CLOCK_TREE_BAD)/even/$$name || exit 1; \
	done; done
	cp $(CLOCK_TREE_BAD)/even/* $(CLOCK_TREE_BAD)/raised
	cp $(CLOCK_TREE_BAD)/even/* $(CLOCK_TREE_BAD)/cut
	awk 'NF == 4 && $$2 ~ /^(register|macro)$$/ && !done { $$4 = "400.0"; done = 1 } { print }' \
	  $(CLOCK_TREE_BAD)/even/clock_tree_fast_slow.txt > $(CLOCK_TREE_BAD)/raised/clock_tree_fast_slow.txt
	head -n -1 $(CLOCK_TREE_BAD)/even/clock_tree_alternate_fast.txt > $(CLOCK_TREE_BAD)/cut/clock_tree_alternate_fast.txt
	python3 scripts/check_clock_tree.py --reports $(CLOCK_TREE_BAD)/even --max-skew $(CLOCK_MAX_SKEW) \
	  --max-insertion $(CLOCK_MAX_INSERTION) --pending /dev/null
	! python3 scripts/check_clock_tree.py --reports $(CLOCK_TREE_BAD)/raised --max-skew $(CLOCK_MAX_SKEW) \
	  --max-insertion $(CLOCK_MAX_INSERTION) --pending /dev/null > $(CLOCK_TREE_BAD)/raised.log
	grep -E '^FAIL clock_(skew|insertion)_fast_slow' $(CLOCK_TREE_BAD)/raised.log
	printf 'grade-6400-clock_insertion_fast_slow  another grade\ngrade-6400-clock_skew_fast_slow  another grade\n' \
	  > $(CLOCK_TREE_BAD)/other_grade.pending
	! python3 scripts/check_clock_tree.py --reports $(CLOCK_TREE_BAD)/raised --max-skew $(CLOCK_MAX_SKEW) \
	  --max-insertion $(CLOCK_MAX_INSERTION) --pending $(CLOCK_TREE_BAD)/other_grade.pending \
	  --pending-prefix grade-5600- > $(CLOCK_TREE_BAD)/other_grade.log
	grep -E '^FAIL clock_(skew|insertion)_fast_slow' $(CLOCK_TREE_BAD)/other_grade.log
	! python3 scripts/check_clock_tree.py --reports $(CLOCK_TREE_BAD)/cut --max-skew $(CLOCK_MAX_SKEW) \
	  --max-insertion $(CLOCK_MAX_INSERTION) --pending /dev/null > $(CLOCK_TREE_BAD)/cut.log
	grep -E '^FAIL clock tree alternate fast: .* no end line' $(CLOCK_TREE_BAD)/cut.log

check-cells:
	python3 scripts/check_cells.py --floorplan $(FLOORPLAN_DEF) --final $(BUILD)/6_final.def \
	  --max-slvt $(MAX_SLVT_SHARE) --aspect $(CORE_ASPECT) --utilization $(START_UTILIZATION) --pending signoff/pending

# the check must fail on the final cells with every LVT cell turned SLVT, and on a final layout that is missing
check-cells-fails:
	rm -rf $(CELLS_BAD)
	mkdir -p $(CELLS_BAD)
	sed -e '/^NETS /q' -e '/^COMPONENTS /,/^END COMPONENTS/s/_ASAP7_75t_L /_ASAP7_75t_SL /' $(BUILD)/6_final.def \
	  > $(CELLS_BAD)/6_final_slvt.def
	! python3 scripts/check_cells.py --floorplan $(FLOORPLAN_DEF) --final $(CELLS_BAD)/6_final_slvt.def \
	  --max-slvt $(MAX_SLVT_SHARE) --aspect $(CORE_ASPECT) --utilization $(START_UTILIZATION) --pending /dev/null \
	  > $(CELLS_BAD)/slvt.log
	grep '^FAIL slvt_share' $(CELLS_BAD)/slvt.log
	! python3 scripts/check_cells.py --floorplan $(FLOORPLAN_DEF) --final $(CELLS_BAD)/missing.def \
	  --max-slvt $(MAX_SLVT_SHARE) --aspect $(CORE_ASPECT) --utilization $(START_UTILIZATION) --pending /dev/null \
	  > $(CELLS_BAD)/missing.log
	grep '^FAIL cells: .* is missing' $(CELLS_BAD)/missing.log

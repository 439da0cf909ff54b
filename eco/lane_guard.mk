# release 1.1: the lane guard, applied by its patch to a copy of the frozen sources

# keep the including Makefile's default goal
lane_guard_default_goal := $(.DEFAULT_GOAL)

ECO_BUILD ?= $(dir $(BUILD))$(DESIGN)_lane_guard
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCH := eco/lane_guard.patch
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
ECO_THREADS ?= 4

# the model tests read the committed page cases, so those are copied as well
ECO_COPIED := design.json $(shell find rtl tb model tests/model tests/cases/pages -type f ! -path '*/__pycache__/*' | LC_ALL=C sort)

# the copy's design.json names the copy's files from the project's root, except the specification
define eco_design_rewrite
import json, os, sys
root, path = sys.argv[1:]
design = json.load(open(path))
inside = lambda names: [root + "/" + name for name in names]
design["files"] = inside(design["files"])
design["inc"] = inside(design["inc"])
for key in ("files", "inc", "data"):
    design["bench"][key] = inside(design["bench"][key])
design["model"] = root + "/" + design["model"]
named = design["files"] + design["inc"] + design["bench"]["files"] + design["bench"]["inc"] + design["bench"]["data"] + [design["model"]]
missing = [name for name in named if not os.path.exists(os.path.dirname(path) + name[len(root):])]
if missing:
    sys.exit("design.json names files that the copy lacks: " + " ".join(missing))
with open(path, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
endef

# every run of the copy's design.json, as bench test names; a run with other plusargs cannot be named so
define eco_bench_runs
import json, re, sys
names = []
for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    match = re.fullmatch(r"\+test=(\S+) \+seed=1", run)
    if not match:
        sys.exit("bench run " + repr(run) + " is not +test=NAME +seed=1")
    names.append(match.group(1))
print(" ".join(names))
endef

.PHONY: eco-source eco-bench eco-bench-fails eco-model

# the copy is made again when the patch or a copied file changes in content, not in date
$(ECO_BUILD)/source.hash: $(ECO_PATCH) $(ECO_COPIED) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(ECO_PATCH) $(ECO_COPIED) > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# the patch must apply with no offset and no fuzz; the copy is built beside its place and moved in whole
$(ECO_SOURCE)/design.json: export ECO_DESIGN_REWRITE = $(eco_design_rewrite)
$(ECO_SOURCE)/design.json: $(ECO_BUILD)/source.hash
	rm -rf $(ECO_SOURCE) $(ECO_SOURCE).new
	mkdir -p $(ECO_SOURCE).new
	@cp --parents $(ECO_COPIED) $(ECO_SOURCE).new
	@echo "copied $(words $(ECO_COPIED)) files to $(ECO_SOURCE).new"
	patch -p1 -d $(ECO_SOURCE).new --batch --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH) > $(ECO_BUILD)/patch.log 2>&1 \
	  || { cat $(ECO_BUILD)/patch.log; echo "$(ECO_PATCH) does not apply"; exit 1; }
	! grep -v '^patching file ' $(ECO_BUILD)/patch.log || { echo "$(ECO_PATCH) does not apply cleanly"; exit 1; }
	python3 -c "$$ECO_DESIGN_REWRITE" $(ECO_SOURCE) $(ECO_SOURCE).new/design.json
	mv $(ECO_SOURCE).new $(ECO_SOURCE)

$(ECO_RTL_FILES): $(ECO_SOURCE)/design.json ;

eco-source: $(ECO_SOURCE)/design.json

# the copy's bench on the copy's RTL, every run of its design.json, each judged by its last line as in make bench
eco-bench: export ECO_BENCH_RUNS = $(eco_bench_runs)
eco-bench: $(ECO_SOURCE)/design.json
	runs=$$(python3 -c "$$ECO_BENCH_RUNS" $(ECO_SOURCE)/design.json) || exit 1; \
	design=$$(LC_ALL=C; echo $(ECO_SOURCE)/rtl/models/*.sv $(ECO_SOURCE)/rtl/*.sv); \
	$(MAKE) --no-print-directory bench BENCH_BUILD=$(ECO_BUILD)/bench BENCH_THREADS=$(ECO_THREADS) BENCH_TESTS="$$runs" \
	  BENCH_DESIGN="$$design" BENCH_SOURCES="$(addprefix $(ECO_SOURCE)/,$(BENCH_SOURCES))" BENCH_MONITORS="$(addprefix $(ECO_SOURCE)/,$(BENCH_MONITORS))"

# The copy's bench on the frozen RTL. Each case that sends a demand for a new page behind a LANE_ENABLE write of 0
# must fail first at the watchdog, and the watchdog must name that demand as the oldest without a fill.
ECO_FROZEN_BUILD = $(ECO_BUILD)/bench_frozen
ECO_FROZEN_TESTS := lane_guard lane_guard_decoding lane_guard_reset

eco-bench-fails: $(ECO_SOURCE)/design.json
	$(MAKE) --no-print-directory bench-build BENCH_BUILD=$(ECO_FROZEN_BUILD) BENCH_THREADS=$(ECO_THREADS) BENCH_MONITORS= \
	  BENCH_SOURCES="$(addprefix $(ECO_SOURCE)/,$(BENCH_SOURCES))"
	@status=0; \
	for test in $(ECO_FROZEN_TESTS); do \
	  log=$(ECO_FROZEN_BUILD)/$$test.log; \
	  $(ECO_FROZEN_BUILD)/obj/$(BENCH_TOP) +test=$$test +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  demand=$$(grep '^INFO demand for .* behind a LANE_ENABLE write of 0$$' $$log | tail -1 | grep -o 'page [0-9]* line [0-9]* tag [0-9a-f]*'); \
	  first=$$(grep -m1 'BENCH FAIL' $$log); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ -n "$$demand" ] && echo "$$first" | grep -q "watchdog: .*the oldest without a fill for $$demand$$" \
	     && echo "$$last" | grep -q '^BENCH FAIL'; then \
	    echo "fails as it should, $$test: $$first"; \
	  else \
	    echo "FAIL $$test passes or fails otherwise on the frozen RTL (log $$log): $${first:-$$last}"; status=1; \
	  fi; \
	done; \
	exit $$status

eco-model: $(ECO_SOURCE)/design.json
	python3 -m unittest discover -s $(ECO_SOURCE)/tests/model

.DEFAULT_GOAL := $(lane_guard_default_goal)

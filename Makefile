LEVELS = level_slice dispatch_reorder crop_engine
PYTHON ?= python3
SIGNOFF ?= signoff

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

# The RTL files of a level, as its design file lists them
rtl_files = $(shell $(PYTHON) -c 'import glob, json, sys; print(" ".join(f for p in json.load(open(sys.argv[1]))["files"] for f in sorted(glob.glob(p))))' designs/$(1).json)

-include tools/synthesis.mk
-include flow/layout.mk
-include flow/crop_engine/top.mk
-include eco/revb.mk
-include eco/eco1.mk
-include flow/checks_timing.mk
-include flow/checks.mk
-include eco/eco1_layout.mk
-include tools/eco1.mk
-include tb/bench.mk
-include model/model.mk

.PHONY: all synth early check-lock signoff-ci signoff clean bench model golden ci
.PHONY: $(addprefix synth-,$(LEVELS)) $(addprefix early-,$(LEVELS))

# Every result that the checkout can build: the two base revisions of the top
# and their metal revisions
all: synth layout layout-crop_engine layout-crop_engine_revb layout-crop_engine_eco1 layout-crop_engine_revb_eco1

# SYNTHESIS
synth: $(addprefix synth-,$(LEVELS))

$(addprefix synth-,$(LEVELS)): synth-%: build/%/synth.v
	$(PYTHON) scripts/vt_share.py $<

# SIGN-OFF
check-lock:
	$(SIGNOFF) lock
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock --out build/signoff_lock_$$level || exit 1; \
	done

# Constraints and taps of a level, on its placed DEF once the flow has one, else on its netlist
early: $(addprefix early-,$(LEVELS))

$(addprefix early-,$(LEVELS)): early-%: build/%/synth.v
	$(SIGNOFF) run signoff/$*.toml --early $(or $(wildcard build/$*/place/placed.def),$<) --out build/signoff_early_$*

signoff-ci:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci_$$level || exit 1; \
	done
	$(MAKE) early

# Partitions first, since both revisions of the top need their passed runs;
# with make -j2 the two partitions, and then the two revisions, are judged side
# by side. The core count of each run is pinned. The own checks follow, for
# revision A and then for revision B.
SIGNOFF_JOBS ?= 7
# SIGNOFF_FLAGS=--release applies the release bars to every run
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIGS = $(LEVELS) crop_engine_revb $(ECO1_REVISIONS)
REVB_CHECKS = check-floorplan-crop_engine_revb check-revb-changes equiv-final-crop_engine_revb \
    scan-shift-crop_engine_revb flat-timing-revb check-port-budgets-revb check-ir-split-revb
.PHONY: $(addprefix signoff-,$(SIGNOFF_CONFIGS))

# The metal revisions are judged after both base revisions, two side by side.
signoff: signoff-crop_engine_eco1 signoff-crop_engine_revb_eco1
	$(MAKE) scan-shift four-state flat-timing check-targets
	$(MAKE) $(REVB_CHECKS)
	$(MAKE) $(ECO1_SIGNOFF_CHECKS)

signoff-level_slice signoff-dispatch_reorder: all
signoff-crop_engine: all signoff-level_slice signoff-dispatch_reorder
signoff-crop_engine_revb: all layout-crop_engine_revb signoff-level_slice signoff-dispatch_reorder
# Their configurations read the patched RTL's synthesis as files.synth.
signoff-crop_engine_eco1 signoff-crop_engine_revb_eco1: all signoff-crop_engine signoff-crop_engine_revb eco1-source \
    build/crop_engine_eco1/synth.v

$(addprefix signoff-,$(SIGNOFF_CONFIGS)): signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff_$*

# TESTS AND MODEL
# The kit's tie cells that the RTL instantiates get models of their own beside
# the testbench's.
BENCH_MODELS += $(sort $(wildcard tests/models/*.v))

ifeq ($(wildcard tb/bench.mk),)
bench:
	@echo "bench: tb/bench.mk is missing" >&2; exit 1
endif

ifeq ($(wildcard model/model.mk),)
model golden:
	@echo "$@: model/model.mk is missing" >&2; exit 1
endif

clean:
	rm -rf $(addprefix build/,$(LEVELS)) build/crop_engine_revb $(addprefix build/,$(ECO1_REVISIONS)) build/eco1 \
	    build/signoff_*

# CONTINUOUS INTEGRATION
# The README's test command: specification checks, testbench, and the flow at full size.
ci:
	bash scripts/ci.sh

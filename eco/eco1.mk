# METAL REVISIONS A1 AND B1
# The change of function is a patch on a copy of the RTL and the testbench in
# build/eco1/source. The frozen rtl/ and tb/ stay as they are, so that make
# still rebuilds the base from them.
ECO1_PATCH = eco/eco1.patch
ECO1_SOURCE = build/eco1/source
ECO1_STAMP = $(ECO1_SOURCE)/.patched
ECO1_BENCH = build/eco1/bench
ECO1_ORIGINALS := $(shell find rtl tb -type f)

.PHONY: eco1-source bench-eco1

# PATCHED COPY
eco1-source: $(ECO1_STAMP)

$(ECO1_STAMP): $(ECO1_PATCH) $(ECO1_ORIGINALS)
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r rtl tb $(ECO1_SOURCE)/
	patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO1_SOURCE) < $(ECO1_PATCH)
	touch $@

# TESTBENCH
# The base's rules from tb/bench.mk, run on the patched copy in a build folder
# of its own
eco1_bench_settings = BENCH_DIR=$(ECO1_BENCH) BENCH_BIN=$(ECO1_BENCH)/obj/Vcrop_engine_tb \
  BENCH_SOURCES="$(sort $(wildcard $(ECO1_SOURCE)/tb/models/*.v)) $(sort $(wildcard tests/models/*.v)) $(call rtl_files,crop_engine_eco1) \
  $(ECO1_SOURCE)/tb/crop_engine_tb.sv"

bench-eco1: $(ECO1_STAMP)
	$(MAKE) --no-print-directory bench $(eco1_bench_settings)

# SATURATION TEST
# The testbench runs on the patched counter's RTL, and on the logic of both
# error counters cut from a top netlist: NAME stands for
# build/crop_engine_NAME/route/final.v, and base for build/crop_engine.
SATURATION = build/eco1/saturation
SATURATION_COUNTERS = illegal fill_error
SATURATION_BENCH = eco/saturation_tb.sv
saturation_netlist = $(if $(filter base,$(1)),build/crop_engine/route/final.v,build/crop_engine_$(1)/route/final.v)

$(SATURATION)/rtl/files.f: $(ECO1_STAMP) eco/saturation_rtl.sv $(SATURATION_BENCH)
	mkdir -p $(@D)
	printf '%s\n' $(ECO1_SOURCE)/tb/models/ICGx2_ASAP7_75t_R.v $(ECO1_SOURCE)/rtl/common/clock_gate.sv \
	  $(ECO1_SOURCE)/rtl/crop_engine/event_counter.sv eco/saturation_rtl.sv $(SATURATION_BENCH) > $@

# $(call saturation_extract,NAME,COUNTER) writes one counter's logic, its wrapper and its file list.
# The netlist is not a prerequisite, so that a check never starts the layout; a missing one fails.
saturation_extract = $(PYTHON) eco/extract_counter.py --netlist $(call saturation_netlist,$(1)) --counter $(2) \
  --bench $(SATURATION_BENCH) --out $(SATURATION)/$(1)/$(2)

include tools/saturation.mk

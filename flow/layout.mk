include tools/layout.mk

LAYOUT_LEVELS = level_slice dispatch_reorder

# LAYOUT_NETLIST=FILE lays out another netlist of the level, such as one of a trial synthesis.
layout_netlist = $(or $(LAYOUT_NETLIST),build/$*/synth.v)
layout_settings = flow/settings.tcl flow/$*/config.tcl flow/scripts/load.tcl

.PHONY: layout $(addprefix layout-,$(LAYOUT_LEVELS)) $(addprefix place-,$(LAYOUT_LEVELS)) \
        $(addprefix route-,$(LAYOUT_LEVELS)) $(addprefix check-floorplan-,$(LAYOUT_LEVELS))

layout: $(addprefix layout-,$(LAYOUT_LEVELS))

# The routed partition, its GDS, timing, pictures and views for the top
$(addprefix layout-,$(LAYOUT_LEVELS)): layout-%: build/%/final.gds build/%/timing/final.spef \
    build/%/place/placed.png build/%/place/congestion.png build/%/route/routed.png \
    build/%/views/slow.lib build/%/views/typical.lib build/%/views/fast.lib build/%/views/abstract.lef \
    build/%/macro_gates/SS.txt build/%/macro_gates/FF.txt build/%/macro_lead/SS.txt \
    build/%/macro_lead/FF.txt check-floorplan-%

$(addprefix place-,$(LAYOUT_LEVELS)): place-%: build/%/place/placed.def

$(addprefix route-,$(LAYOUT_LEVELS)): route-%: build/%/route/final.def

# The placement is held to the floorplan targets, and the routed layout again,
# which adds its wires to the check of layers. Both are held to the spare
# groups' reach.
$(addprefix check-floorplan-,$(LAYOUT_LEVELS)): check-floorplan-%: build/%/place/placed.def build/%/route/final.def \
    scripts/check_spares.py
	$(PYTHON) scripts/check_floorplan.py --level $* --def build/$*/place/placed.def --start-def build/$*/scan/swapped.def
	$(PYTHON) scripts/check_floorplan.py --level $* --def build/$*/route/final.def --start-def build/$*/scan/swapped.def
	$(PYTHON) scripts/check_spares.py --level $* --def build/$*/place/placed.def
	$(PYTHON) scripts/check_spares.py --level $* --def build/$*/route/final.def

# The spare check fails on a copy of the routed slice without the spares near
# one register, on a DEF without spares and on a file that is no DEF.
SPARE_CASES = build/checks/spares
.PHONY: check-spares-fault
check-spares-fault: build/level_slice/route/final.def build/level_slice/floorplan/floorplan.odb \
    scripts/check_spares.py tests/cases/spares/clear_spares.py
	mkdir -p $(SPARE_CASES)
	$(PYTHON) tests/cases/spares/clear_spares.py --def $< --radius 40 --output $(SPARE_CASES)/cleared.def
	for case in $(SPARE_CASES)/cleared.def build/level_slice/floorplan/floorplan.def /dev/null; do \
	  if $(PYTHON) scripts/check_spares.py --level level_slice --def $$case; then \
	    echo "check-spares-fault: the check passed $$case"; exit 1; \
	  fi; \
	done

# Every stage's result is kept, since the next run starts from it.
.NOTINTERMEDIATE: $(foreach level,$(LAYOUT_LEVELS),$(addprefix build/$(level)/, \
    floorplan/floorplan.odb power/power.odb taps/taps.odb scan/scan.odb scan/swapped.def \
    place/place.odb place/placed.def place/placed.png place/congestion.png cts/cts.odb groute/groute.odb \
    route/route.odb route/final.def route/final.v route/routed.png timing/final.spef final.gds \
    macro_gates/SS.txt macro_gates/FF.txt macro_lead/SS.txt macro_lead/FF.txt \
    views/slow.lib views/typical.lib views/fast.lib views/abstract.lef))

.SECONDEXPANSION:

# STAGES
# Each stage starts from the database of the one before, so a change reruns the flow from there.
build/%/floorplan/floorplan.odb: $$(layout_netlist) constraints/%_func.sdc $$(layout_settings) \
    flow/floorplan.py flow/scripts/floorplan.tcl
	rm -f build/$*/floorplan/runtime.txt
	$(call pnr_stage,$*,floorplan,floorplan,LAYOUT_NETLIST=$(layout_netlist))

build/%/power/power.odb: build/%/floorplan/floorplan.odb flow/scripts/power.tcl
	rm -f build/$*/power/runtime.txt
	$(call pnr_stage,$*,power,power)

build/%/taps/taps.odb: build/%/power/power.odb flow/scripts/taps.tcl
	rm -f build/$*/taps/runtime.txt
	$(call pnr_stage,$*,taps,taps)

build/%/scan/scan.odb build/%/scan/swapped.def &: build/%/taps/taps.odb flow/scripts/scan.tcl \
    scripts/utilization.py flow/scripts/spares.tcl scripts/spare_sites.py
	rm -f build/$*/scan/runtime.txt
	$(call pnr_stage,$*,scan,scan)

build/%/place/place.odb build/%/place/placed.def &: build/%/scan/scan.odb flow/scripts/place.tcl
	rm -f build/$*/place/runtime.txt
	$(call pnr_stage,$*,place,place)

build/%/cts/cts.odb: build/%/place/place.odb flow/scripts/cts.tcl flow/scripts/clocks.tcl
	rm -f build/$*/cts/runtime.txt
	$(call pnr_stage,$*,cts,cts)

build/%/groute/groute.odb: build/%/cts/cts.odb flow/scripts/groute.tcl flow/scripts/clocks.tcl
	rm -f build/$*/groute/runtime.txt
	$(call pnr_stage,$*,groute,groute)

# Detailed routing, fill and the results: database, DEF and netlist
build/%/route/route.odb build/%/route/final.def build/%/route/final.v &: build/%/groute/groute.odb \
    flow/scripts/route.tcl
	rm -f build/$*/route/runtime.txt
	$(call pnr_stage,$*,route,route)

# Extracted parasitics and the final timing at both corners
build/%/timing/final.spef: build/%/route/route.odb flow/scripts/timing.tcl flow/scripts/clocks.tcl
	rm -f build/$*/timing/runtime.txt
	$(call pnr_stage,$*,timing,timing)

# The macros' clock gates at each corner, in a session of its own: enable slack,
# clock arrival at gate and macro, and the gated wire to the macro pin
build/%/macro_gates/SS.txt: build/%/route/route.odb build/%/timing/final.spef flow/scripts/macro_gates.tcl
	$(call pnr_stage,$*,macro_gates,SS,CORNER=SS)

build/%/macro_gates/FF.txt: build/%/route/route.odb build/%/timing/final.spef flow/scripts/macro_gates.tcl \
    build/%/macro_gates/SS.txt
	$(call pnr_stage,$*,macro_gates,FF,CORNER=FF)

# The macros' clock lead at each corner, with the band of leads in which every
# path at a macro passes, in a session of its own
build/%/macro_lead/SS.txt: build/%/route/route.odb build/%/timing/final.spef flow/scripts/macro_lead.tcl \
    flow/scripts/clocks.tcl build/%/macro_gates/FF.txt
	$(call pnr_stage,$*,macro_lead,SS,CORNER=SS)

build/%/macro_lead/FF.txt: build/%/route/route.odb build/%/timing/final.spef flow/scripts/macro_lead.tcl \
    flow/scripts/clocks.tcl build/%/macro_lead/SS.txt
	$(call pnr_stage,$*,macro_lead,FF,CORNER=FF)

# GDS
build/%/final.gds: build/%/route/final.def flow/stream.py
	$(PYTHON) flow/stream.py --level $* --def $< --output $@ > build/$*/route/stream.log 2>&1 \
	  || { tail -20 build/$*/route/stream.log; exit 1; }

# VIEWS
# Each corner is written in a session of its own, one after the other. Sign-off
# times the top at the typical corner too.
build/%/views/slow.lib build/%/views/abstract.lef &: build/%/route/route.odb build/%/timing/final.spef \
    flow/scripts/views.tcl
	rm -f build/$*/views/runtime.txt
	$(call pnr_stage,$*,views,slow,CORNER=SS VIEW=slow)

build/%/views/typical.lib: build/%/route/route.odb build/%/timing/final.spef flow/scripts/views.tcl \
    build/%/views/slow.lib
	$(call pnr_stage,$*,views,typical,CORNER=TT VIEW=typical)

build/%/views/fast.lib: build/%/route/route.odb build/%/timing/final.spef flow/scripts/views.tcl \
    build/%/views/typical.lib
	$(call pnr_stage,$*,views,fast,CORNER=FF VIEW=fast)

# PICTURES
build/%/place/placed.png: build/%/place/placed.def flow/scripts/picture.tcl
	$(call draw,$<,$@)

# The routed partition's wires at half the scale, small enough for the run records
build/%/route/routed.png: build/%/route/final.def flow/scripts/picture.tcl
	$(call draw,$<,$@,PICTURE_RESOLUTION=0.5 PICTURE_WIRES=1)

# The global routes that the placement stage wrote, as demand over tracks
build/%/place/congestion.png: build/%/place/placed.def flow/congestion.py
	$(PYTHON) flow/congestion.py --layout build/$*/place/routes_layout.txt --routes build/$*/place/routes.txt \
	    --scale 6 --output $@

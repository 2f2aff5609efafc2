TOP_BUILD = build/crop_engine
TOP_PARTITIONS = level_slice dispatch_reorder
TOP_VIEWS = $(foreach partition,$(TOP_PARTITIONS),$(addprefix $(TOP_BUILD)/partitions/$(partition), \
    .lef _slow.lib _fast.lib))
top_settings = flow/settings.tcl flow/crop_engine/config.tcl flow/scripts/load.tcl

# $(call top_stage,STAGE,SCRIPT) runs one of the top's own stage scripts, as pnr_stage runs the shared ones.
define top_stage
mkdir -p $(TOP_BUILD)/$(1)
start=$$(date +%s); \
LEVEL=crop_engine $(PNR) $(2) > $(TOP_BUILD)/$(1)/$(1).log 2>&1 \
  || { tail -20 $(TOP_BUILD)/$(1)/$(1).log; exit 1; }; \
echo "$(1) $$(( $$(date +%s) - start ))" >> $(TOP_BUILD)/$(1)/runtime.txt
endef

.PHONY: layout-crop_engine place-crop_engine check-floorplan-crop_engine

# The placed top, its pictures, the route demand by region and the floorplan check
layout-crop_engine: runs/crop_engine_place.png runs/crop_engine_congestion.png check-floorplan-crop_engine

place-crop_engine: $(TOP_BUILD)/place/placed.def

check-floorplan-crop_engine: $(TOP_BUILD)/place/placed.def scripts/check_top_floorplan.py
	$(PYTHON) scripts/check_top_floorplan.py --def $< > $(TOP_BUILD)/place/check.txt; \
	status=$$?; cat $(TOP_BUILD)/place/check.txt; exit $$status

# PARTITION VIEWS
# The top reads copies, named after each partition, of the views that the
# partition's own flow writes after placement.
$(TOP_BUILD)/partitions/%.lef: build/%/views/abstract.lef
	mkdir -p $(@D)
	cp $< $@

$(TOP_BUILD)/partitions/%_slow.lib: build/%/views/slow.lib
	mkdir -p $(@D)
	cp $< $@

$(TOP_BUILD)/partitions/%_fast.lib: build/%/views/fast.lib
	mkdir -p $(@D)
	cp $< $@

# STAGES
$(TOP_BUILD)/floorplan/floorplan.odb $(TOP_BUILD)/floorplan/features.json &: $(TOP_BUILD)/synth.v \
    constraints/crop_engine_func.sdc $(top_settings) $(TOP_VIEWS) flow/crop_engine/floorplan.tcl \
    flow/crop_engine/top_floorplan.py
	rm -f $(TOP_BUILD)/floorplan/runtime.txt
	$(call top_stage,floorplan,flow/crop_engine/floorplan.tcl)

$(TOP_BUILD)/power/power.odb: $(TOP_BUILD)/floorplan/floorplan.odb flow/crop_engine/power.tcl
	rm -f $(TOP_BUILD)/power/runtime.txt
	$(call top_stage,power,flow/crop_engine/power.tcl)

$(TOP_BUILD)/taps/taps.odb: $(TOP_BUILD)/power/power.odb flow/scripts/taps.tcl
	rm -f $(TOP_BUILD)/taps/runtime.txt
	$(call pnr_stage,crop_engine,taps,taps)

$(TOP_BUILD)/scan/scan.odb: $(TOP_BUILD)/taps/taps.odb flow/crop_engine/scan.tcl scripts/utilization.py
	rm -f $(TOP_BUILD)/scan/runtime.txt
	$(call top_stage,scan,flow/crop_engine/scan.tcl)

$(TOP_BUILD)/place/place.odb $(TOP_BUILD)/place/placed.def $(TOP_BUILD)/place/routes.txt &: \
    $(TOP_BUILD)/scan/scan.odb flow/scripts/place.tcl
	rm -f $(TOP_BUILD)/place/runtime.txt
	$(call pnr_stage,crop_engine,place,place)

# ROUTE DEMAND
# The map counts M7 less the SoC's reserved tracks, and the report gives the
# cross-sections of the spine and of the channel at the dispatch partition.
$(TOP_BUILD)/place/congestion.png $(TOP_BUILD)/place/congestion.txt &: $(TOP_BUILD)/place/routes.txt \
    $(TOP_BUILD)/place/placed.def $(TOP_BUILD)/floorplan/features.json flow/crop_engine/pictures.py
	$(PYTHON) flow/crop_engine/pictures.py congestion --routes $< --def $(TOP_BUILD)/place/placed.def \
	    --features $(TOP_BUILD)/floorplan/features.json --png $(TOP_BUILD)/place/congestion.png \
	    --report $(TOP_BUILD)/place/congestion.txt

# PICTURES
# The viewer draws a cell only where it is at least a pixel high, so it draws
# the die large and the picture is shrunk afterwards.
$(TOP_BUILD)/place/placed.ppm: $(TOP_BUILD)/place/placed.def flow/crop_engine/picture.tcl
	PICTURE_DEF=$< PICTURE_PPM=$@ $(VIEWER) flow/crop_engine/picture.tcl > $(@:.ppm=_picture.log) 2>&1 \
	  || { tail -20 $(@:.ppm=_picture.log); exit 1; }

runs/crop_engine_place.png: $(TOP_BUILD)/place/placed.ppm flow/crop_engine/pictures.py
	$(PYTHON) flow/crop_engine/pictures.py placement --ppm $< --png $@ --width 800

runs/crop_engine_congestion.png: $(TOP_BUILD)/place/congestion.png
	cp $< $@

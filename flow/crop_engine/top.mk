TOP_BUILD = build/crop_engine
TOP_PARTITIONS = level_slice dispatch_reorder
TOP_VIEWS = $(foreach partition,$(TOP_PARTITIONS),$(addprefix $(TOP_BUILD)/partitions/$(partition), \
    .lef _slow.lib _typical.lib _fast.lib))
top_settings = flow/settings.tcl flow/crop_engine/config.tcl flow/scripts/load.tcl

# $(call top_stage,STAGE,SCRIPT[,SETTINGS]) runs one of the top's own stage scripts, as pnr_stage runs the
# shared ones. With settings, the log is named after them.
define top_stage
mkdir -p $(TOP_BUILD)/$(1)
start=$$(date +%s); \
LEVEL=crop_engine $(3) $(PNR) $(2) > $(TOP_BUILD)/$(1)/$(1)$(if $(3),_$(lastword $(subst =, ,$(3)))).log 2>&1 \
  || { tail -20 $(TOP_BUILD)/$(1)/$(1)$(if $(3),_$(lastword $(subst =, ,$(3)))).log; exit 1; }; \
echo "$(1)$(if $(3), $(3)) $$(( $$(date +%s) - start ))" >> $(TOP_BUILD)/$(1)/runtime.txt
endef

.PHONY: layout-crop_engine place-crop_engine route-crop_engine check-floorplan-crop_engine

# The routed top, its GDS, its timing in both modes, its pictures and the floorplan checks
layout-crop_engine: $(TOP_BUILD)/final.gds $(TOP_BUILD)/timing/shift_timing.txt runs/crop_engine_place.png \
    runs/crop_engine_congestion.png runs/crop_engine_route.png check-floorplan-crop_engine

place-crop_engine: $(TOP_BUILD)/place/placed.def

route-crop_engine: $(TOP_BUILD)/route/final.def

# The placement is held to the floorplan and scan targets, and the routed layout
# again, which adds its wires to the check of layers.
check-floorplan-crop_engine: $(TOP_BUILD)/place/placed.def $(TOP_BUILD)/route/final.def scripts/check_top_floorplan.py \
    scripts/check_spares.py
	for stage in place/placed route/final; do \
	  $(PYTHON) scripts/check_top_floorplan.py --def $(TOP_BUILD)/$$stage.def > $(TOP_BUILD)/$$stage.check.txt; \
	  status=$$?; tail -1 $(TOP_BUILD)/$$stage.check.txt; [ $$status -eq 0 ] || exit $$status; \
	  $(PYTHON) scripts/check_spares.py --level crop_engine --def $(TOP_BUILD)/$$stage.def || exit 1; \
	done

# PARTITION VIEWS
# The top reads copies, named after each partition, of the views that the
# partition's own flow writes from its routed database.
$(TOP_BUILD)/partitions/%.lef: build/%/views/abstract.lef
	mkdir -p $(@D)
	cp $< $@

$(TOP_BUILD)/partitions/%_slow.lib: build/%/views/slow.lib
	mkdir -p $(@D)
	cp $< $@

$(TOP_BUILD)/partitions/%_typical.lib: build/%/views/typical.lib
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

$(TOP_BUILD)/scan/scan.odb: $(TOP_BUILD)/taps/taps.odb flow/crop_engine/scan.tcl scripts/utilization.py \
    flow/scripts/spares.tcl scripts/spare_sites.py
	rm -f $(TOP_BUILD)/scan/runtime.txt
	$(call top_stage,scan,flow/crop_engine/scan.tcl)

$(TOP_BUILD)/place/place.odb $(TOP_BUILD)/place/placed.def $(TOP_BUILD)/place/routes.txt &: \
    $(TOP_BUILD)/scan/scan.odb flow/scripts/place.tcl
	rm -f $(TOP_BUILD)/place/runtime.txt
	$(call pnr_stage,crop_engine,place,place)

$(TOP_BUILD)/cts/cts.odb: $(TOP_BUILD)/place/place.odb flow/crop_engine/cts.tcl flow/crop_engine/clocks.tcl
	rm -f $(TOP_BUILD)/cts/runtime.txt
	$(call top_stage,cts,flow/crop_engine/cts.tcl)

$(TOP_BUILD)/groute/groute.odb: $(TOP_BUILD)/cts/cts.odb flow/crop_engine/groute.tcl flow/crop_engine/clocks.tcl
	rm -f $(TOP_BUILD)/groute/runtime.txt
	$(call top_stage,groute,flow/crop_engine/groute.tcl)

# Detailed routing and fill, in a stage of its own
$(TOP_BUILD)/droute/droute.odb: $(TOP_BUILD)/groute/groute.odb flow/scripts/route.tcl
	rm -f $(TOP_BUILD)/droute/runtime.txt
	$(call top_stage,droute,flow/scripts/route.tcl,ROUTE_STAGE=droute)

# The ECO on the routed database, and the results: database, DEF and netlist
$(TOP_BUILD)/route/route.odb $(TOP_BUILD)/route/final.def $(TOP_BUILD)/route/final.v &: \
    $(TOP_BUILD)/droute/droute.odb flow/crop_engine/eco.tcl $(ECO_REPAIR) flow/crop_engine/clocks.tcl \
    constraints/crop_engine_func.sdc
	rm -f $(TOP_BUILD)/route/runtime.txt
	$(call top_stage,route,flow/crop_engine/eco.tcl)

# Extracted parasitics and the final timing at both corners, in each mode
$(TOP_BUILD)/timing/final.spef $(TOP_BUILD)/timing/func_timing.txt &: $(TOP_BUILD)/route/route.odb \
    flow/crop_engine/timing.tcl flow/crop_engine/clocks.tcl constraints/crop_engine_func.sdc
	rm -f $(TOP_BUILD)/timing/runtime.txt
	$(call top_stage,timing,flow/crop_engine/timing.tcl,MODE=func)

$(TOP_BUILD)/timing/shift_timing.txt: $(TOP_BUILD)/timing/final.spef constraints/crop_engine_shift.sdc
	$(call top_stage,timing,flow/crop_engine/timing.tcl,MODE=shift)

# GDS, with the partitions' own
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/route/final.def flow/stream.py \
    $(foreach partition,$(TOP_PARTITIONS),build/$(partition)/final.gds)
	$(PYTHON) flow/stream.py --level crop_engine --def $< --output $@ > $(TOP_BUILD)/route/stream.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/route/stream.log; exit 1; }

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

# The routed top with its signal wires, which run in the spine, the channels and
# the pocket, and on M7 alone over the partitions
$(TOP_BUILD)/route/routed.ppm: $(TOP_BUILD)/route/final.def flow/crop_engine/picture.tcl
	PICTURE_WIRES=1 PICTURE_DEF=$< PICTURE_PPM=$@ $(VIEWER) flow/crop_engine/picture.tcl > $(@:.ppm=_picture.log) 2>&1 \
	  || { tail -20 $(@:.ppm=_picture.log); exit 1; }

runs/crop_engine_route.png: $(TOP_BUILD)/route/routed.ppm flow/crop_engine/pictures.py
	$(PYTHON) flow/crop_engine/pictures.py placement --ppm $< --png $@ --width 800

# HAND-OFF
# What chip integration takes, for each revision in a folder of its own under
# build/handoff with a list of checksums: the layout, the routed netlists and
# parasitics of every level, the constraints, and the top's abstract LEF and
# Liberty views, which the partitions' view rules write, each corner in a
# session of its own. The partitions are the same in both revisions.
HANDOFF = build/handoff
HANDOFF_PARTITION_FILES = $(foreach partition,$(TOP_PARTITIONS),build/$(partition)/route/final.v \
    build/$(partition)/timing/final.spef)
HANDOFF_CONSTRAINTS = constraints/crop_engine_func.sdc constraints/crop_engine_shift.sdc constraints/common.sdc
handoff_top_files = $(1)/final.gds $(1)/route/final.def $(1)/route/final.v $(1)/timing/final.spef \
    $(addprefix $(1)/views/,soc.lef slow.lib typical.lib fast.lib)

# The abstract for the SoC leaves the SoC's M7 tracks open, which the written
# abstract obstructs with the rest of M7.
$(TOP_BUILD)/views/soc.lef: $(TOP_BUILD)/views/abstract.lef $(TOP_BUILD)/route/final.def \
    flow/crop_engine/soc_abstract.py scripts/check_top_floorplan.py
	$(PYTHON) flow/crop_engine/soc_abstract.py --lef $< --def $(TOP_BUILD)/route/final.def --output $@

# $(call handoff_set,FOLDER,TOP_BUILD) collects one revision's set.
define handoff_set
rm -rf $(1)
mkdir -p $(1)/constraints
cp $(2)/final.gds $(1)/crop_engine.gds
cp $(2)/route/final.def $(1)/crop_engine.def
cp $(2)/route/final.v $(1)/crop_engine.v
cp $(2)/timing/final.spef $(1)/crop_engine.spef
cp $(2)/views/soc.lef $(1)/crop_engine.lef
for view in slow typical fast; do cp $(2)/views/$$view.lib $(1)/crop_engine_$$view.lib; done
for partition in $(TOP_PARTITIONS); do \
  cp build/$$partition/route/final.v $(1)/$$partition.v; \
  cp build/$$partition/timing/final.spef $(1)/$$partition.spef; \
done
cp $(HANDOFF_CONSTRAINTS) $(1)/constraints/
cd $(1) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
@echo "handoff: $$(wc -l < $(1)/SHA256SUMS) files in $(1)"
endef

.PHONY: handoff handoff-reva
handoff: handoff-reva handoff-revb

handoff-reva: $(call handoff_top_files,$(TOP_BUILD)) $(HANDOFF_PARTITION_FILES) $(HANDOFF_CONSTRAINTS)
	$(call handoff_set,$(HANDOFF)/revision_a,$(TOP_BUILD))

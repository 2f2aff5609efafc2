# ROUTER
# Four threads a run, and at most two runs at once on this machine.
LAYOUT_THREADS = 4
PNR = laypnr -threads $(LAYOUT_THREADS) -no_splash -exit
# The top's ECO stage takes its repair from here
export ECO_REPAIR = tools/eco_repair.tcl
VIEWER = QT_QPA_PLATFORM=offscreen openroad -threads $(LAYOUT_THREADS) -no_splash -exit

# $(call pnr_stage,LEVEL,STAGE,LOG[,SETTINGS]) runs the script of a stage on one level, keeps its
# log beside the stage's database and adds its wall time in seconds to the stage's runtime.txt.
define pnr_stage
mkdir -p build/$(1)/$(2)
start=$$(date +%s); \
LEVEL=$(1) $(4) $(PNR) flow/scripts/$(2).tcl > build/$(1)/$(2)/$(3).log 2>&1 \
  || { tail -20 build/$(1)/$(2)/$(3).log; exit 1; }; \
echo "$(3) $$(( $$(date +%s) - start ))" >> build/$(1)/$(2)/runtime.txt
endef

# $(call draw,DEF,PNG[,SETTINGS]) draws a layout picture.
define draw
$(3) PICTURE_DEF=$(1) PICTURE_PNG=$(2) $(VIEWER) flow/scripts/picture.tcl > $(2:.png=.log) 2>&1 \
  || { tail -20 $(2:.png=.log); exit 1; }
endef

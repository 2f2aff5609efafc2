# LIBRARIES
FLOW_HOME ?= /opt/orfs/flow
ASAP7 = $(FLOW_HOME)/platforms/asap7
SYNTH_VTS = LVT RVT SLVT
SYNTH_CELL_GROUPS = SEQ INVBUF SIMPLE AO OA
SYNTH_MACROS = fakeram_256x64 fakeram_32x46

export SYNTH_CELL_LIBS = $(foreach vt,$(SYNTH_VTS),$(foreach group,$(SYNTH_CELL_GROUPS),$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
export SYNTH_MACRO_LIBS = $(foreach macro,$(SYNTH_MACROS),$(ASAP7)/lib/NLDM/$(macro).lib)
export SYNTH_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef \
                    $(foreach flavour,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                    $(foreach macro,$(SYNTH_MACROS),$(ASAP7)/lef/$(macro).lef)
export SYNTH_WIRE_RC = $(ASAP7)/setRC.tcl

# CELL CHOICE
# Flops only of the DFFHQN kind, which the scan step swaps for SDFH. Clock gates only where the RTL places them.
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* DHL* DLL* ICG*
export SYNTH_CLOCK_GATE = ICGx2_ASAP7_75t_R
export SYNTH_LEAK_PRICE = 0.2
export SYNTH_LATE_DERATE = 1.10

# RUN
export SYNTH_THREADS = 8
export SYNTH_SDC_DIR = /opt/signoff
SYNTH_BLACKBOXES_crop_engine = level_slice dispatch_reorder

# SYNTHESIS
# One synthesis runs at a time on this machine, whoever starts it, so each run waits for the lock.
.SECONDEXPANSION:
build/%/synth.v: $$(call rtl_files,$$*) constraints/%_func.sdc constraints/common.sdc tools/synth.tcl tools/synthesis.mk
	mkdir -p $(@D)
	SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_FILES="$(call rtl_files,$*)" SYNTH_SDC=constraints/$*_func.sdc \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$*)" TMPDIR=/tmp \
	flock build/.synthesis.lock gatesyn tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h 'FLOW-04[012]' $(@D)/synth.log || true

include tools/equivalence.mk

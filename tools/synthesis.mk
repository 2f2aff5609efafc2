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

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with its inputs one below.
# With two clocks its control rule is off, which leaves glitches and crossings to sign-off.
EQCHECK_CLOCKS_crop_engine = 'clk', 'lite_clk'
EQCHECK_CONTROL_RULE_crop_engine = off
eqcheck_dir = $(realpath build)/$*/eqcheck
eqcheck_libs = $(foreach lib,$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS),--lib $(lib))
eqcheck_lib_list = $(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS),'$(lib)'))
comma = ,
space = $(empty) $(empty)

.PHONY: equiv $(addprefix equiv-,$(LEVELS))
equiv: $(addprefix equiv-,$(LEVELS))

$(addprefix equiv-,$(LEVELS)): equiv-%: build/%/synth.v tools/eqcheck_synth.yaml
	rm -rf $(eqcheck_dir)
	mkdir -p $(eqcheck_dir)/in
	gatesyn ref --top $* $(eqcheck_libs) $(foreach box,$(SYNTH_BLACKBOXES_$*),--blackbox $(box)) \
	  -o $(eqcheck_dir)/in/ref.v --findings $(eqcheck_dir)/ref.findings $(call rtl_files,$*) > $(eqcheck_dir)/ref.log 2>&1 \
	  || { tail -20 $(eqcheck_dir)/ref.log; exit 1; }
	cp build/$*/synth.v $(eqcheck_dir)/in/synth.v
	cp -r build/$*/stages $(eqcheck_dir)/in/stages
	sed -e "s|@TOP@|$*|" -e "s|@LIBS@|$(eqcheck_lib_list)|" \
	    -e "s|@CLOCKS@|$(or $(EQCHECK_CLOCKS_$*),'clk')|" -e "s|@CONTROL_RULE@|$(or $(EQCHECK_CONTROL_RULE_$*),on)|" \
	    tools/eqcheck_synth.yaml > $(eqcheck_dir)/job.yaml
	cd $(eqcheck_dir) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; exit $$status

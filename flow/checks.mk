include tools/checks.mk

CHECK_PARTITIONS = level_slice dispatch_reorder

.PHONY: scan-shift four-state $(addprefix scan-shift-,$(LEVELS)) $(addprefix four-state-,$(LEVELS))

# SCAN SHIFT
# Every chain of the routed netlist, the top's through its partitions' own netlists
scan-shift: $(addprefix scan-shift-,$(LEVELS))

$(addprefix scan-shift-,$(CHECK_PARTITIONS)): scan-shift-%: build/%/route/final.v scripts/scan_shift.py
	$(PYTHON) scripts/scan_shift.py $*

scan-shift-crop_engine: build/crop_engine/route/final.v $(foreach level,$(CHECK_PARTITIONS),build/$(level)/route/final.v) \
    scripts/scan_shift.py
	$(PYTHON) scripts/scan_shift.py crop_engine

# FOUR-STATE RESET
# The RTL, the synthesized netlist and, once the level is routed, its routed netlist
four-state: $(addprefix four-state-,$(LEVELS))

four_state_runs = for netlist in rtl synth $(if $(wildcard build/$(1)/route/final.v),final); do \
	  $(PYTHON) scripts/four_state.py $(1) --netlist $$netlist --simulator "$(FOUR_STATE_SIM)" || failed=1; \
	done

$(addprefix four-state-,$(CHECK_PARTITIONS)): four-state-%: build/%/synth.v scripts/four_state.py scripts/scan_shift.py
	@failed=0; $(call four_state_runs,$*); exit $$failed

four-state-crop_engine: build/crop_engine/synth.v $(foreach level,$(CHECK_PARTITIONS),build/$(level)/synth.v) \
    scripts/four_state.py scripts/scan_shift.py
	@failed=0; $(call four_state_runs,crop_engine); exit $$failed

# METAL REVISIONS
# The patched RTL of A1 and B1 is synthesized once, as the reference of both
# revisions' equivalence. Its sources exist only once the patch has been
# applied, so their list is read when the rule runs.
ECO1_SYNTH = build/crop_engine_eco1

$(ECO1_SYNTH)/synth.v: $(ECO1_STAMP) constraints/crop_engine_func.sdc constraints/common.sdc tools/synth.tcl \
    tools/synthesis.mk
	mkdir -p $(@D)
	SYNTH_TOP=crop_engine SYNTH_OUT=$(@D) SYNTH_FILES="$(call rtl_files,crop_engine_eco1)" \
	SYNTH_SDC=constraints/crop_engine_func.sdc SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_crop_engine)" TMPDIR=/tmp \
	flock build/.synthesis.lock gatesyn tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h 'FLOW-04[012]' $(@D)/synth.log || true

# Each metal revision's final netlist against the patched RTL, with the patched
# synthesis as hints, in the revision's own folder. The spare flop that became
# each counter's flag takes the flag register's name in the checker's copy,
# since the checker finds no relation for an unreset register of another name.
.PHONY: $(addprefix equiv-final-,$(ECO1_REVISIONS))
$(addprefix equiv-final-,$(ECO1_REVISIONS)): equiv-final-%: build/%/route/final.v $(ECO1_SYNTH)/synth.v \
    tools/eqcheck_final.yaml tools/equivalence_netlist.py
	rm -rf $(build_dir)/$*/eqcheck_final
	mkdir -p $(build_dir)/$*/eqcheck_final/in
	gatesyn ref --top crop_engine $(eqcheck_libs) $(foreach box,$(SYNTH_BLACKBOXES_crop_engine),--blackbox $(box)) \
	  $(addprefix --remove-port ,$(EQCHECK_SCAN_OUTPUTS)) -o $(build_dir)/$*/eqcheck_final/in/ref.v \
	  --findings $(build_dir)/$*/eqcheck_final/ref.findings $(call rtl_files,crop_engine_eco1) \
	  > $(build_dir)/$*/eqcheck_final/ref.log 2>&1 || { tail -20 $(build_dir)/$*/eqcheck_final/ref.log; exit 1; }
	renames=$$(awk '$$2 == "flag" {sub(":", "", $$1); sub(",", "", $$3); \
	    printf "--rename %s=u_core_registers.u_%s.g_saturate.high_ones$$_DFF_P_ ", $$3, $$1}' build/$*/route/change.txt); \
	  test $$(echo "$$renames" | grep -o -- --rename | wc -l) -eq 2 || { echo "no two flag registers in build/$*/route/change.txt"; exit 1; }; \
	  $(PYTHON) tools/equivalence_netlist.py --top crop_engine $(foreach cell,$(EQCHECK_PHYSICAL_CELLS),--drop-cell '$(cell)') \
	    $(addprefix --remove-port ,$(EQCHECK_SCAN_OUTPUTS)) --reference $(ECO1_SYNTH)/synth.v $$renames \
	    build/$*/route/final.v $(build_dir)/$*/eqcheck_final/in/netlist.v
	cp -r $(ECO1_SYNTH)/stages $(build_dir)/$*/eqcheck_final/in/stages
	$(call eqcheck_job,tools/eqcheck_final.yaml,crop_engine,$(build_dir)/$*/eqcheck_final/job.yaml)
	cd $(build_dir)/$*/eqcheck_final && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; \
	  grep -o '"resources":{[^}]*}' report.json; exit $$status

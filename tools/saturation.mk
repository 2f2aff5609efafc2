# SATURATION TEST
# The kit's cell models carry timing checks, which these zero-delay runs leave out.
SATURATION_SIM = timeout 600 poppy sim --threads 2 -nospecify --timescale 1ns/1ps --seed 1

# $(call saturation_run,FOLDER,LABEL) runs the testbench on FOLDER/files.f; it passes on exit 0 with SATURATION PASS.
saturation_run = $(SATURATION_SIM) -f $(1)/files.f --top saturation_tb > $(1)/run.log 2>&1; status=$$?; \
  grep -h 'SATURATION' $(1)/run.log; \
  if [ $$status -eq 0 ] && grep -q '^SATURATION PASS' $(1)/run.log; then echo "PASS $(2)"; \
  else echo "FAIL $(2): exit $$status, see $(1)/run.log"; false; fi

.PHONY: check-saturation-rtl check-saturation-base-fails

check-saturation-rtl: $(SATURATION)/rtl/files.f
	@$(call saturation_run,$(SATURATION)/rtl,patched counter RTL)

# Both error counters of a netlist
check-saturation-%: eco/extract_counter.py $(SATURATION_BENCH)
	@failed=0; \
	for counter in $(SATURATION_COUNTERS); do \
	  $(call saturation_extract,$*,$$counter) || { failed=1; continue; }; \
	  { $(call saturation_run,$(SATURATION)/$*/$$counter,$$counter counter of $(call saturation_netlist,$*)); } \
	    || failed=1; \
	done; \
	exit $$failed

# The base wraps, so each of its runs must stop at the wrap. A run that passes,
# or that ends for any other cause, fails this target.
check-saturation-base-fails: eco/extract_counter.py $(SATURATION_BENCH)
	@failed=0; \
	for counter in $(SATURATION_COUNTERS); do \
	  folder=$(SATURATION)/base/$$counter; \
	  $(call saturation_extract,base,$$counter) || { failed=1; continue; }; \
	  $(SATURATION_SIM) -f $$folder/files.f --top saturation_tb > $$folder/run.log 2>&1; status=$$?; \
	  grep -h 'SATURATION' $$folder/run.log; \
	  if [ $$status -ne 0 ] && grep -q 'SATURATION FAIL: cycle [0-9]*: expected ffffffff, seen 00000000' $$folder/run.log; then \
	    echo "PASS $$counter counter of the base: it wraps where the change saturates"; \
	  else \
	    echo "FAIL $$counter counter of the base: exit $$status without the wrap, see $$folder/run.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# Cells first, since the first Liberty file sets the units, and the macros last.
foreach lib [concat $env(SYNTH_CELL_LIBS) $env(SYNTH_MACRO_LIBS)] {
  read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)
unset_dont_use $env(SYNTH_CLOCK_GATE)
read_lef $env(SYNTH_LEFS)
flow_source $env(SYNTH_WIRE_RC)

# A higher price on the leakier twin of each cell keeps SLVT to the paths that need it.
set_layout_estimate -figures [list leak_price $env(SYNTH_LEAK_PRICE)]

# DESIGN
set boxes {}
foreach module $env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes $env(SYNTH_FILES)

# REGISTERS
# Every register of the RTL stays under its own name and polarity, so that the RTL comparison of sign-off pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -needed_arms

# CONSTRAINTS
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# Layout loses some of the estimated slack, so synthesis aims at a late derate 5% above the 5% of sign-off.
set_timing_derate -late $env(SYNTH_LATE_DERATE) -cell_delay

# BUILD
synthesize -stages $out/stages

# RESULTS
write_netlist $out/synth.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 5 > $out/paths.txt

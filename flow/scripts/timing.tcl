source flow/scripts/load.tcl
source flow/scripts/clocks.tcl
set clock_tree_built 1
set stage_dir $build/timing
file mkdir $stage_dir

read_libraries $timing_corners
read_db $build/route/route.odb
source $platform/setRC.tcl

# EXTRACTION
# The kit has one set of extraction rules, which both corners read.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/final.spef
foreach corner $timing_corners {
    read_spef -corner [dict get $corner_names $corner] $stage_dir/final.spef
}
read_constraints

# REPORTS
write_clock_report $stage_dir/clock.txt
write_timing_report $stage_dir/timing.txt
report_clock_latency > $stage_dir/latency.txt
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
    > $stage_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $stage_dir/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.txt
report_design_area > $stage_dir/area.txt

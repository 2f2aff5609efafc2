source flow/scripts/load.tcl
source flow/crop_engine/clocks.tcl
set clock_tree_built 1
set mode $::env(MODE)
set stage_dir $build/timing
file mkdir $stage_dir

read_libraries $timing_corners
read_db $build/route/route.odb
source $platform/setRC.tcl

# EXTRACTION
# The functional session extracts; the kit has one set of extraction rules,
# which both corners read.
if {$mode eq "func"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $stage_dir/final.spef
}
foreach corner $timing_corners {
    read_spef -corner [dict get $corner_names $corner] $stage_dir/final.spef
}

# Each mode is timed by its own constraints as sign-off reads them, with the
# partitions by their views.
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]

# REPORTS
write_clock_report $stage_dir/${mode}_clock.txt
write_timing_report $stage_dir/${mode}_timing.txt
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
    > $stage_dir/${mode}_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $stage_dir/${mode}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/${mode}_electrical.txt
if {$mode eq "func"} {
    report_clock_latency > $stage_dir/latency.txt
    report_design_area > $stage_dir/area.txt
}

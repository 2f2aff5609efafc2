source flow/scripts/load.tcl
source flow/scripts/clocks.tcl
set clock_tree_built 1
open_stage cts $timing_corners
set stage_dir $build/groute
file mkdir $stage_dir

# GLOBAL ROUTE
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# Wires are now known by layer and detour. Repairs change a few cells, and the
# incremental route follows them.
estimate_parasitics -global_routing
read_constraints
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt
estimate_parasitics -global_routing

# ANTENNAS
# The kit's LEF files state no antenna rules, so there is nothing to repair; the
# check stays so that a kit with rules reports them here.
check_antennas -report_file $stage_dir/antennas.txt

# REPORTS
write_clock_report $stage_dir/clock.txt
write_timing_report $stage_dir/timing.txt
report_design_area > $stage_dir/area.txt
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
    > $stage_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $stage_dir/hold_paths.txt
report_wire_length -summary -global_route > $stage_dir/wire_length.txt

save_stage groute

source flow/scripts/load.tcl
source flow/crop_engine/clocks.tcl
set clock_tree_built 1
open_stage cts $timing_corners

# The kit's wire values, fitted on dense blocks, overstate the top's sparse
# wires by a third, and its clock by about 70 ps, so estimates follow the
# extraction rules instead.
set_extraction_rules_file $platform/rcx_patterns.rules
set stage_dir $build/groute
file mkdir $stage_dir

# GLOBAL ROUTE
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# Setup keeps a few ps in hand, also against the hold buffers: the result
# port's res_tready has both a late input budget and hold to meet, and the
# estimates here come within a few ps of extraction either way.
estimate_parasitics -global_routing
read_constraints
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt
estimate_parasitics -global_routing

# ANTENNAS
# The kit's LEF files state no antenna rules; the check stays so that the
# partitions' abstracts, which state none either, are seen to pass it.
check_antennas -report_file $stage_dir/antennas.txt

# REPORTS
write_clock_report $stage_dir/clock.txt
write_timing_report $stage_dir/timing.txt
report_design_area > $stage_dir/area.txt
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
    > $stage_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $stage_dir/hold_paths.txt
report_wire_length -summary -global_route > $stage_dir/wire_length.txt

# FILL
# The top's rows are four fifths empty. They are filled with decaps ahead of
# detailed routing, which then routes around their M1, and the gaps that no
# decap fits with fillers. That takes a tenth of the instances that a fill of
# fillers alone does, and the fill after routing finds nothing left.
filler_placement -prefix FILL_ [concat $decap_cells $fill_cells]
global_connect
check_placement -verbose

save_stage groute

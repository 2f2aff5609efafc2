source flow/scripts/load.tcl
open_stage scan
set stage_dir $build/place
file mkdir $stage_dir

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# PORT BUFFERS
# Each switching port gets a buffer beside its pin, so that the top sees one load
# and one driver there, whatever logic the port reaches.
buffer_ports

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement

# SETUP REPAIR
# Sizing and buffering on the legal placement recover the paths that fan out from
# single registers across the die, which legalization and slew repair lengthen.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
report_design_area > $stage_dir/area.txt
report_worst_slack -max > $stage_dir/timing.txt
report_tns -max >> $stage_dir/timing.txt
report_worst_slack -min >> $stage_dir/timing.txt
report_tns -min >> $stage_dir/timing.txt
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
    > $stage_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $stage_dir/hold_paths.txt
report_logic_depth_histogram > $stage_dir/logic_depth.txt

save_stage place
write_def $stage_dir/placed.def

# CONGESTION
# Routed once to read the overflow; the routes are not kept. Their segments, the
# layers and the macros go to flow/congestion.py, which maps demand over tracks.
global_route -allow_congestion -congestion_report_file $stage_dir/congestion.rpt -verbose
write_global_route_segments $stage_dir/routes.txt

set block [ord::get_db_block]
set layout [open $stage_dir/routes_layout.txt w]
puts $layout "units [$block getDbUnitsPerMicron]"
puts $layout "die [box_microns [$block getDieArea]]"
lassign [lmap name [split $signal_layers -] {[[ord::get_db_tech] findLayer $name] getRoutingLevel}] lowest highest
foreach layer [[ord::get_db_tech] getLayers] {
    set routing_level [$layer getRoutingLevel]
    if {$routing_level >= $lowest && $routing_level <= $highest} {
        puts $layout "layer [$layer getName] [$layer getDirection] [microns [$layer getPitch]]"
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set closed [lsort -unique [lmap obstruction [[$inst getMaster] getObstructions] {
            [$obstruction getTechLayer] getName
        }]]
        puts $layout "block [box_microns [$inst getBBox]] $closed"
    }
}
close $layout

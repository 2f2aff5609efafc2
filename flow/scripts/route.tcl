source flow/scripts/load.tcl
set clock_tree_built 1
open_stage groute $timing_corners
set block [ord::get_db_block]
# The top routes into a stage of its own, ahead of its ECO stage, which then
# writes the final results under route/ as the partitions' route stage does.
set stage route
if {[info exists ::env(ROUTE_STAGE)]} {
    set stage $::env(ROUTE_STAGE)
}
set stage_dir $build/$stage
file mkdir $stage_dir

# DETAILED ROUTE
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
if {![design_is_routed -verbose]} {
    error "route: nets are left unrouted"
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHECKS
# The rules are checked again over the filled rows, with fixed shapes as the router
# sees them. Any marker stops the stage.
drt::check_drc -output_file $stage_dir/drc_final.rpt
set markers 0
foreach category [$block getMarkerCategories] {
    incr markers [$category getMarkerCount]
}
puts "route: $markers markers"
if {$markers > 0} {
    error "route: $markers design rule markers, see $stage_dir/drc_final.rpt"
}
report_wire_length -summary -detailed_route > $stage_dir/wire_length.txt
report_design_area > $stage_dir/area.txt

# RESULTS
# The database and DEF are written before any extraction, which drops the
# router's patches.
save_stage $stage
write_def $stage_dir/final.def
# Taps and fillers carry no logic and stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $stage_dir/final.v

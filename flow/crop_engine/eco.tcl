# ECO on the routed top: the last setup and hold misses, repaired on extracted
# parasitics, rerouted and extracted again, from the database of the detailed
# routing stage (droute). It writes the top's final database, DEF and netlist
# under route/, where the partitions' route stage writes theirs.
source flow/scripts/load.tcl
source flow/crop_engine/clocks.tcl
set clock_tree_built 1
open_stage droute $timing_corners
set block [ord::get_db_block]
set stage_dir $build/route
file mkdir $stage_dir
set rules $platform/rcx_patterns.rules
set_extraction_rules_file $rules

# The ends to mend: those under the ECO margins on the route stage's own
# extraction. Flat timing, with the partitions' netlists, places the register
# clocks' mean a few ps from where the partitions' views place it, so setup
# keeps the margin of the ECO settings over the port budgets.
# The port budgets count from the mean register clock arrival, which the
# constraints take when they are read, so they are read again on the
# extracted wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $rules
read_constraints
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
    > $stage_dir/setup_paths_before.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $stage_dir/hold_paths_before.txt
proc worst_slacks {when} {
    with_output_to_variable setup {report_worst_slack -max -digits 2}
    with_output_to_variable hold {report_worst_slack -min -digits 2}
    set setup [lindex $setup end]
    set hold [lindex $hold end]
    puts "eco: $when, worst setup $setup ps, worst hold $hold ps"
}
worst_slacks before

# ROOM
# The route stage's decaps and fillers fill four fifths of the rows. Around
# each cell of a path under the margins, those within the window of the
# settings are taken out, so that the repair has sites for its cells; the
# gaps are filled again with plain fillers, which draw no M1 beside the wires.
proc path_instances {min_max margin} {
    set instances {}
    foreach path [find_timing_paths -path_delay $min_max -group_path_count 200 -slack_max $margin] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set instance [get_cells -quiet -of_objects $pin]
            if {$instance ne ""} {
                lappend instances [get_full_name $instance]
            }
        }
    }
    lsort -unique $instances
}

set window [expr {int($eco_window * [$block getDbUnitsPerMicron])}]
set boxes {}
foreach name [lsort -unique [concat [path_instances max $eco_setup_margin] [path_instances min $hold_margin]]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getType] eq "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
        [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
}
set removed 0
foreach inst [$block getInsts] {
    if {![string match FILL_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    foreach window_box $boxes {
        lassign $window_box x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            odb::dbInst_destroy $inst
            incr removed
            break
        }
    }
}
puts "eco: [llength $boxes] cells on paths under the margins, $removed fill cells taken out"

# HOLD BUFFERS ON LATE PATHS
# Hold repair before routing leaves buffers on some scan input paths that now
# have hold slack to spare and miss the setup margin. A chain's first register
# lies where the stitching by location put it, often far from its scan_in pin,
# and sign-off reads that long port net 9.7 ps slower than this stage does (the
# path of scan_in[5], run top-s3), while the repair below does not take a hold
# buffer out. On each scan input path under the setup margin, the hold buffer
# of largest delay goes if the path's
# worst hold slack through it, less that delay, keeps the hold margin (the
# constraints as read here already hold the port hold margin back at the ports).
# Their nets are routed again here.
proc spare_hold_buffers {setup_margin keep} {
    set names {}
    foreach path [find_timing_paths -path_delay max -group_path_count 2000 -slack_max $setup_margin] {
        set start [get_property [get_property $path startpoint] full_name]
        if {![string match scan_in* $start]} continue
        set best {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq "" || ![string match hold* [get_full_name $cell]]} continue
            if {[get_property $pin direction] ne "output"} continue
            set name [get_full_name $cell]
            set hold [find_timing_paths -path_delay min -through $pin]
            if {[llength $hold] == 0} continue
            set a_arrival {}
            foreach hold_point [get_property [lindex $hold 0] points] {
                set hold_pin [get_property $hold_point pin]
                if {[get_full_name $hold_pin] eq "$name/A"} { set a_arrival [get_property $hold_point arrival] }
                if {[get_full_name $hold_pin] eq "$name/Y"} { set y_arrival [get_property $hold_point arrival] }
            }
            if {$a_arrival eq ""} continue
            set delay [expr {$y_arrival - $a_arrival}]
            set spare [expr {[get_property [lindex $hold 0] slack] - $delay}]
            if {$spare >= $keep && ($best eq "" || $delay > [lindex $best 1])} {
                set best [list $name $delay $spare]
            }
        }
        if {$best ne "" && [lindex $best 0] ni $names} {
            lappend names [lindex $best 0]
            puts [format "eco: hold buffer %s goes from a path at %.1f ps of setup, %.1f ps of hold left" \
                [lindex $best 0] [get_property $path slack] [lindex $best 2]]
        }
    }
    return $names
}

set spare [spare_hold_buffers $eco_setup_margin $hold_margin]
if {[llength $spare] > 0} {
    global_route -start_incremental
    set net_names {}
    foreach name $spare {
        set inst [$block findInst $name]
        lappend net_names [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
    }
    remove_buffers {*}$spare
    foreach net_name $net_names {
        set net [$block findNet $net_name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $stage_dir/drc_spare.rpt
    extract_parasitics -for_timing -ext_model_file $rules
    read_constraints
}
puts "eco: [llength $spare] hold buffers taken off late paths"
worst_slacks "without them"

# REPAIR
# Rounds of setup and hold repair on extracted wires, each routed and
# extracted again, as the make include of the router provides them.
source $::env(ECO_REPAIR)
repair_routed $eco_setup_margin $hold_margin $rules

# FILL
filler_placement -prefix FILL_ECO_ $fill_cells
global_connect
check_placement -verbose
if {![design_is_routed -verbose]} {
    error "eco: nets are left unrouted"
}

# CHECKS
drt::check_drc -output_file $stage_dir/drc_final.rpt
# The router's rule check writes its markers under DRC. Other categories, such
# as the congestion that an incremental global route notes before detailed
# routing, are listed but judged by that check.
set markers 0
set checked 0
foreach category [$block getMarkerCategories] {
    puts "eco: marker category [$category getName]: [$category getMarkerCount]"
    if {[$category getName] eq "DRC"} {
        incr markers [$category getMarkerCount]
        set checked 1
    }
}
if {!$checked} {
    error "eco: the rule check left no DRC category"
}
puts "eco: $markers markers"
if {$markers > 0} {
    error "eco: $markers design rule markers, see $stage_dir/drc_final.rpt"
}

extract_parasitics -for_timing -ext_model_file $rules
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
    > $stage_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $stage_dir/hold_paths.txt
worst_slacks after
report_wire_length -summary -detailed_route > $stage_dir/wire_length.txt
report_design_area > $stage_dir/area.txt

# RESULTS
save_stage route
write_def $stage_dir/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $stage_dir/final.v

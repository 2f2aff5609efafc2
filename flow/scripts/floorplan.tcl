source flow/scripts/load.tcl
set stage_dir $build/floorplan
file mkdir $stage_dir

read_libraries SS
read_verilog $netlist
link_design $level
read_sdc $sdc
set_dont_use $dont_use
set block [ord::get_db_block]

# CELL INVENTORY
# The outline, macro and pin geometry is worked out by flow/floorplan.py from the
# cells, sites, macros and ports written here.
proc size {object} {
    return "[microns [$object getWidth]] [microns [$object getHeight]]"
}

set counts [dict create]
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        dict incr counts [$master getName]
    }
}

set inventory [open $stage_dir/inventory.txt w]
lassign $scan_swap plain_prefix scan_prefix
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} {
        set row_site $found
    }
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {$name eq $tap_cell || [string match ${scan_prefix}* $name]} {
            puts $inventory "master $name [size $master]"
        }
    }
}
puts $inventory "site [size $row_site]"
dict for {name count} $counts {
    puts $inventory "cell $name $count [size [[ord::get_db] findMaster $name]]"
}
foreach inst $macros {
    set master [$inst getMaster]
    puts $inventory "macro [$inst getName] [$master getName] [size $master]"
}
close $inventory

# OUTLINE
exec python3 flow/floorplan.py outline --level $level --inventory $stage_dir/inventory.txt \
    --output $stage_dir/outline.tcl >@ stdout
source $stage_dir/outline.tcl

initialize_floorplan -site $site -rows $plan_rows -sites $plan_sites -core_space $plan_core_space
source $platform/openRoad/make_tracks.tcl

# MACROS
foreach place $plan_macros {
    lassign $place name x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# PINS
set inventory [open $stage_dir/ports.txt w]
puts $inventory "die [box_microns [$block getDieArea]]"
foreach layer [lsort -unique [concat {*}[dict values $pin_layers]]] {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    if {[$tech_layer getDirection] eq "VERTICAL"} {
        set positions [$grid getGridX]
    } else {
        set positions [$grid getGridY]
    }
    set first [lindex $positions 0]
    set pitch [expr {[lindex $positions 1] - $first}]
    puts $inventory "track $layer [$tech_layer getDirection] [microns $first] [microns $pitch]"
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        puts $inventory "port [$bterm getName]"
    }
}
close $inventory
exec python3 flow/floorplan.py pins --level $level --inventory $stage_dir/ports.txt \
    --output $stage_dir/pins.tcl >@ stdout
source $stage_dir/pins.tcl

# Pins are given on the die edge and pulled in by half their length (PPL-0070).
suppress_message PPL 70
foreach pin $plan_pins {
    lassign $pin name layer x y
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

save_stage floorplan
write_def $stage_dir/floorplan.def

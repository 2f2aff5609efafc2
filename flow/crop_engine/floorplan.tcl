source flow/scripts/load.tcl
set stage_dir $build/floorplan
file mkdir $stage_dir

read_libraries SS
read_verilog $netlist
link_design $level
read_sdc $sdc
set_dont_use $dont_use
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {$value / double($::units)}
}
proc database {value} {
    expr {round($value * $::units)}
}

# PARTITION INVENTORY
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} {
        set row_site $found
    }
}
set inventory [open $stage_dir/inventory.txt w]
puts $inventory "site [microns [$row_site getWidth]] [microns [$row_site getHeight]]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $partition_masters} {
        puts $inventory "partition [$inst getName] [$master getName] [microns [$master getWidth]] [microns [$master getHeight]]"
    }
}
close $inventory

# OUTLINE
exec python3 flow/crop_engine/top_floorplan.py outline --inventory $stage_dir/inventory.txt \
    --features $stage_dir/features.json --output $stage_dir/outline.tcl >@ stdout
source $stage_dir/outline.tcl

initialize_floorplan -die_area $plan_die -core_area $plan_die -site $site
source $platform/openRoad/make_tracks.tcl
align_tracks

# PARTITIONS
foreach place $plan_partitions {
    lassign $place name x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# ROWS
# Rows stand only in the spine and the pocket, so the channels between
# partitions stay free of cells. Row orientation alternates from the die's
# bottom edge in both regions alike, so they share one pattern of rails.
set first_orient [[lindex [$block getRows] 0] getOrient]
set second_orient [[lindex [$block getRows] 1] getOrient]
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}
set row_height [$row_site getHeight]
set site_width [$row_site getWidth]
foreach region $plan_rows {
    lassign $region name x0 y0 x1 y1
    set sites [expr {([database $x1] - [database $x0]) / $site_width}]
    for {set y [database $y0]} {$y + $row_height <= [database $y1]} {incr y $row_height} {
        set index [expr {$y / $row_height}]
        set orient [expr {$index % 2 ? $second_orient : $first_orient}]
        odb::dbRow_create $block ROW_${name}_$index $row_site [database $x0] $y $orient HORIZONTAL $sites $site_width
    }
}

# PINS
set inventory [open $stage_dir/ports.txt w]
set die [$block getDieArea]
puts $inventory "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
foreach layer [lsort -unique [concat M7 {*}[dict values $pin_layers]]] {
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
exec python3 flow/crop_engine/top_floorplan.py pins --inventory $stage_dir/ports.txt \
    --features $stage_dir/features.json --output $stage_dir/pins.tcl >@ stdout
source $stage_dir/pins.tcl

# Pins are given on the die edge and pulled in by half their length (PPL-0070).
suppress_message PPL 70
foreach pin $plan_pins {
    lassign $pin name layer x y
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# RESERVED M7 TRACKS
set m7 [[ord::get_db_tech] findLayer M7]
foreach box $plan_reserved {
    lassign $box x0 y0 x1 y1
    odb::dbObstruction_create $block $m7 [database $x0] [database $y0] [database $x1] [database $y1]
}

# REVISION CODE
# The tie cells of ID's low byte are kept as they are, so that a metal-only
# change can give the revision a new code by swapping their loads.
foreach inst [$block getInsts] {
    if {[string match u_registers.u_revision.* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

save_stage floorplan
write_def $stage_dir/floorplan.def

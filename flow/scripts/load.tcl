set level $::env(LEVEL)
set build build/$level
source flow/settings.tcl
source flow/$level/config.tcl

set netlist $build/synth.v
if {[info exists ::env(LAYOUT_NETLIST)] && $::env(LAYOUT_NETLIST) ne ""} {
    set netlist $::env(LAYOUT_NETLIST)
}
set sdc constraints/${level}_func.sdc

proc read_libraries {corner} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
}

# Each later stage opens the database of the stage before it.
proc open_stage {stage {corner SS}} {
    read_libraries $corner
    read_db $::build/$stage/$stage.odb
    read_sdc $::sdc
    set_dont_use $::dont_use
    source $::platform/setRC.tcl
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc box_microns {box} {
    return "[microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

proc save_stage {stage} {
    file mkdir $::build/$stage
    write_db $::build/$stage/$stage.odb
}

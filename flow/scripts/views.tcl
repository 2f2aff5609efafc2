source flow/scripts/load.tcl
set corner $::env(CORNER)
set view $::env(VIEW)
set stage_dir $build/views
file mkdir $stage_dir

# Each corner is written in a session of its own: with two corners loaded, the fast
# model takes the slow clock-to-output and hides hold misses at the top.
read_libraries $corner
read_db $build/route/route.odb
read_spef $build/timing/final.spef

# The model's arcs must not count the driving cell that the SDC puts on the clock
# port, so the constraints and the files they source are copied without it.
file mkdir $stage_dir/sdc
foreach file [glob [file dirname $sdc]/*.sdc] {
    set source [open $file]
    set copy [open $stage_dir/sdc/[file tail $file] w]
    foreach line [split [read -nonewline $source] \n] {
        if {![string match *set_driving_cell* $line]} {
            puts $copy $line
        }
    }
    close $source
    close $copy
}

# The port budgets count from the mean register arrival of the routed tree.
set clock_tree_built 1
read_sdc $stage_dir/sdc/[file tail $sdc]
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_$view -cell_name $level $stage_dir/$view.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $stage_dir/abstract.lef
}

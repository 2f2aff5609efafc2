# The change's own paths on extracted wires at one corner: setup and hold
# slack at each flag register's D and each counter gate's enable, with their
# worst paths, and the slew on the count nets that the change taps.
source flow/scripts/load.tcl
source eco/eco1_config.tcl
set build $::env(LAYOUT_BUILD)
set corner $::env(CORNER)
set stage_dir $build/timing

read_libraries $corner
read_db $build/route/route.odb
read_spef $stage_dir/final.spef
read_sdc constraints/crop_engine_func.sdc
set_propagated_clock [all_clocks]

proc pin_figure {pin property} {
    set value [get_property [get_pins $pin] $property]
    if {$value eq "" || $value eq "INF"} {
        error "eco1: no $property at $pin"
    }
    return $value
}

set output [open $stage_dir/eco1_$corner.txt w]
set paths [open $stage_dir/eco1_${corner}_paths.txt w]
foreach {counter prefix} $eco1_counters {
    set ones [[ord::get_db_block] findNet eco1_${counter}_high_ones]
    if {$ones eq "NULL"} {
        error "eco1: no net eco1_${counter}_high_ones; the change is not in this database"
    }
    set flag {}
    foreach iterm [$ones getITerms] {
        if {[$iterm isInputSignal]} {
            set flag [[$iterm getInst] getName]
        }
    }
    set flag_d $flag/D
    set enable $prefix.$eco1_count_gate/ENA

    # Count nets
    set worst_slew 0
    for {set bit 0} {$bit < 32} {incr bit} {
        set slew [pin_figure "$prefix.[format $eco1_count_flop $bit]/QN" slew_max]
        set worst_slew [expr {max($worst_slew, $slew)}]
    }

    set line [format "eco1 %s %s: flag %s setup %.1f ps, hold %.1f ps; enable setup %.1f ps, hold %.1f ps; count nets' worst slew %.1f ps" \
        $corner $counter $flag [pin_figure $flag_d slack_max] [pin_figure $flag_d slack_min] \
        [pin_figure $enable slack_max] [pin_figure $enable slack_min] $worst_slew]
    puts $line
    puts $output $line

    foreach pin [list $flag_d $enable] {
        foreach delay {max min} {
            with_output_to_variable report {
                report_checks -path_delay $delay -to [get_pins $pin] -fields {fanout capacitance slew} -digits 1
            }
            puts $paths $report
        }
    }
}
close $paths
close $output

# The rising-edge clock arrival at a pin, midway between early and late
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The clock pins of the registers, without clock gates, and of the macros by block
proc clock_pins {} {
    set masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        [$inst getMaster] getName
    }]]
    set registers {}
    set macros [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {$master in $masters} {
            foreach {name pattern} $::macro_blocks {
                if {[string match $pattern [get_full_name $cell]]} {
                    dict lappend macros $name $pin
                    break
                }
            }
        } elseif {![string match ICG* $master]} {
            lappend registers $pin
        }
    }
    return [list $registers $macros]
}

proc register_clock_pins {} {
    lindex [clock_pins] 0
}

# Insertion delay and spread of the registers, and the offset of each macro block
# from the mean register, at each corner
proc write_clock_report {path} {
    lassign [clock_pins] registers macros
    set report [open $path w]
    foreach corner $::timing_corners {
        set scene [dict get $::corner_names $corner]
        set arrivals [lmap pin $registers {clock_arrival $pin $scene}]
        set average [mean $arrivals]
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        puts $report [format "%s registers %d mean %.1f min %.1f max %.1f spread %.1f ps" \
            $scene [llength $arrivals] $average $low $high [expr {$high - $low}]]
        dict for {name pins} $macros {
            set times [lmap pin $pins {clock_arrival $pin $scene}]
            puts $report [format "%s block %s macros %d mean %.1f offset %.1f spread %.1f ps" $scene $name \
                [llength $times] [mean $times] [expr {$average - [mean $times]}] \
                [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
        }
    }
    set slews [lmap pin [concat {*}[dict values $macros]] {get_property $pin slew_max_rise}]
    puts $report [format "macro clock pin slew up to %.1f ps" [tcl::mathfunc::max {*}$slews]]
    close $report
    puts [string trimright [exec cat $path]]
}

# Worst slack and total negative slack over both corners, then by corner
proc write_timing_report {path} {
    report_worst_slack -max > $path
    report_tns -max >> $path
    report_worst_slack -min >> $path
    report_tns -min >> $path
    foreach corner $::timing_corners {
        report_check_types -scenes [dict get $::corner_names $corner] -max_delay -min_delay >> $path
    }
    puts [string trimright [exec head -4 $path]]
}

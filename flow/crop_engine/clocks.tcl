# CONSTRAINTS
# Behind the clock tree the scan enable is freed for hold repair, but the scan
# gates at the partition exits stay closed: the lockup latches ahead of them
# open at the falling edge, so their paths are timed in the shift mode alone.
#
# The south edge's inputs get the extra hold margin of the settings. Each keeps
# the clock and reference register that the constraints give it.
rename read_constraints read_level_constraints
proc read_constraints {} {
    read_level_constraints
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_case_analysis 0 [get_pins scan_gate_*/B]
        set early [expr {-$::port_hold_margin}]
        set_input_delay {*}$::core -min $early [get_ports scan_in*]
        set_input_delay {*}$::lite -min $early $::register_inputs
    }
}

# The rising-edge clock arrival at a pin, midway between early and late, with
# the clock that reaches it
proc pin_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    list $clock [expr {($early + $late) / 2}]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Clock pins of the top's flops by clock, without clock gates and lockup latches
proc register_pins {} {
    set pins [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match $::scan_flop_pattern $master]} {
            set clock [get_property [lindex [get_property $pin clocks] 0] name]
            dict lappend pins $clock $pin
        }
    }
    return $pins
}

proc register_mean {clock scene} {
    mean [lmap pin [dict get [register_pins] $clock] {lindex [pin_arrival $pin $scene] 1}]
}

# PARTITIONS
proc partition_insts {} {
    set insts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::partition_masters} {
            lappend insts $inst
        }
    }
    return $insts
}

# A partition's own clock insertion, from the max_clock_tree_path table of its
# timing view at the corner, at the slew that its clock pin sees
proc view_insertion {master scene slew} {
    set path [file join $::partition_views ${master}_$scene.lib]
    if {![dict exists $::view_tables $path]} {
        set file [open $path]
        set text [read $file]
        close $file
        set arc [string first max_clock_tree_path $text [string first {pin("clk")} $text]]
        if {$arc < 0 || ![regexp -start $arc {cell_rise\((\w+)\)[^"]*"([^"]+)"} $text -> template values]
                || ![regexp -start [string first "lu_table_template($template)" $text] {index_1\("([^"]+)"\)} $text \
                    -> index]} {
            error "no clock insertion in $path"
        }
        dict set ::view_tables $path [list [split $index ,] [split $values ,]]
    }
    lassign [dict get $::view_tables $path] slews delays
    set last [expr {[llength $slews] - 2}]
    for {set i 0} {$i < $last && $slew > [lindex $slews [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $slews $i [expr {$i + 1}]] s0 s1
    lassign [lrange $delays $i [expr {$i + 1}]] d0 d1
    expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}
}
set view_tables [dict create]

# Pin arrival, internal insertion and the arrival at the partition's own
# registers that the two give
proc partition_arrivals {scene} {
    set arrivals [dict create]
    foreach inst [partition_insts] {
        set pin [get_pins [$inst getName]/clk]
        set arrival [lindex [pin_arrival $pin $scene] 1]
        set slew [get_property $pin slew_max_rise]
        set insertion [view_insertion [[$inst getMaster] getName] $scene $slew]
        dict set arrivals [$inst getName] [list $arrival $insertion [expr {$arrival + $insertion}]]
    }
    return $arrivals
}

proc partition_mean {scene} {
    mean [lmap {name figures} [partition_arrivals $scene] {lindex $figures 2}]
}

# PORT REGISTERS
# The flops on a path from or to a port other than a clock or a test pin
proc port_register_pins {} {
    set pins [dict create]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in {clk lite_clk scan_en test_mode}} {
            continue
        }
        if {[get_property $port direction] eq "input"} {
            set ends [get_fanout -from $port -endpoints_only -only_cells]
        } else {
            set ends [get_fanin -to $port -startpoints_only -only_cells]
        }
        foreach cell $ends {
            if {[string match $::scan_flop_pattern [get_property $cell ref_name]]} {
                dict set pins [get_full_name $cell] [get_pins [get_full_name $cell]/CLK]
            }
        }
    }
    return [dict values $pins]
}

# REPORT
# Insertion and spread of the top's registers by clock, of the port registers,
# and of each partition's registers from its pin and view, at each corner
proc write_clock_report {path} {
    set registers [register_pins]
    set ports [port_register_pins]
    set report [open $path w]
    foreach corner $::timing_corners {
        set scene [dict get $::corner_names $corner]
        set core [register_mean clk $scene]
        dict for {clock pins} $registers {
            set arrivals [lmap pin $pins {lindex [pin_arrival $pin $scene] 1}]
            set low [tcl::mathfunc::min {*}$arrivals]
            set high [tcl::mathfunc::max {*}$arrivals]
            puts $report [format "%s %s registers %d mean %.1f min %.1f max %.1f spread %.1f offset %.1f ps" \
                $scene $clock [llength $arrivals] [mean $arrivals] $low $high [expr {$high - $low}] \
                [expr {[mean $arrivals] - $core}]]
        }
        set by_clock [dict create]
        foreach pin $ports {
            lassign [pin_arrival $pin $scene] clock arrival
            dict lappend by_clock $clock $arrival
        }
        dict for {clock arrivals} $by_clock {
            set average [mean $arrivals]
            set furthest [tcl::mathfunc::max {*}[lmap value $arrivals {expr {abs($value - $average)}}]]
            puts $report [format "%s %s port registers %d mean %.1f min %.1f max %.1f furthest from mean %.1f ps" \
                $scene $clock [llength $arrivals] $average [tcl::mathfunc::min {*}$arrivals] \
                [tcl::mathfunc::max {*}$arrivals] $furthest]
        }
        dict for {name figures} [partition_arrivals $scene] {
            lassign $figures arrival insertion total
            puts $report [format "%s partition %s pin %.1f insertion %.1f registers %.1f offset %.1f ps" \
                $scene $name $arrival $insertion $total [expr {$total - $core}]]
        }
    }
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

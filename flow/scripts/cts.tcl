source flow/scripts/load.tcl
source flow/scripts/clocks.tcl
open_stage place $timing_corners
set block [ord::get_db_block]
set stage_dir $build/cts
file mkdir $stage_dir

# MACRO CLOCK PINS
# Each macro is clocked through the clock gate of its wrapper. The gates (and
# any macro on the clock net itself) leave the clock net before the tree is
# built, so that the tree balances the registers alone, and get a tree of their
# own after it. The arrival is aimed at the macro pins behind the gates.
set clock_net [[$block findBTerm clk] getNet]

# The loads of a gate's output, if they are all macro clock pins
proc macro_gate_loads {inst} {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        return {}
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set loads [$net getITerms]
    set macros [lmap iterm $loads {
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        set iterm
    }]
    if {[llength $macros] != [llength $loads] - 1} {
        return {}
    }
    return $macros
}

set macro_sinks {}   ;# pins that leave the clock net: gates' clock pins and ungated macros
set macro_pins {}    ;# the macros' clock pins, where the arrival is judged
set macro_gates {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend macro_sinks $iterm
        lappend macro_pins $iterm
    } elseif {[$iterm isInputSignal] && [set loads [macro_gate_loads $inst]] ne {}} {
        lappend macro_sinks $iterm
        lappend macro_gates $inst
        lappend macro_pins {*}$loads
    }
}
foreach iterm $macro_sinks {
    $iterm disconnect
}

# Each gate moves beside its macro's clock pin, and a clock buffer between them
# drives the pin (25 fF, over twice the largest load in the gate's tables).
proc sta_pin {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

foreach inst $macro_gates {
    set loads [macro_gate_loads $inst]
    set box [[lindex $loads 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set drive [insert_buffer -buffer_cell $macro_gate_buffer -load_pins [lmap iterm $loads {sta_pin $iterm}] \
        -location [list [microns $x] [microns $y]] -buffer_name macro_clock_drive -net_name macro_clock_drive]
    set_dont_touch [get_full_name $drive]
}
detailed_placement
puts [format "cts: %d macro clock pins, %d of them behind %d clock gates" [llength $macro_pins] \
    [expr {[llength $macro_pins] - [llength $macro_sinks] + [llength $macro_gates]}] [llength $macro_gates]]

# TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# The root buffer moves beside the clock pin, so that the wire to the tree's
# first level hangs on the root and not on the top's leaf that drives the pin.
# The tree builder may leave the root far inside: 30 um in one slice build,
# where the pin's load rose from 5.9 to 9.6 fF and the top's tree came out
# 37 ps deeper.
set root [[lindex [$clock_net getITerms] 0] getInst]
set pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
$root setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
detailed_placement
set clock_tree_built 1
estimate_parasitics -placement
read_constraints

# MACRO TREE
# The macros get a tree of their own, built on a net that a root buffer drives
# from the clock port beside the register tree's root, so that nothing on the
# register tree changes. Delay buffers ahead of that root then bring the macros'
# mean arrival to the offset ahead of the mean register at the slow corner.
set slow [dict get $corner_names SS]

proc macro_arrival {corner} {
    mean [lmap iterm $::macro_pins {clock_arrival [sta_pin $iterm] $corner}]
}

lassign [[[lindex [$clock_net getITerms] 0] getInst] getLocation] root_x root_y
foreach iterm $macro_sinks {
    $iterm connect $clock_net
}
set macro_root [insert_buffer -buffer_cell $clock_root_buffer -load_pins [lmap iterm $macro_sinks {sta_pin $iterm}] \
    -location [list [microns $root_x] [microns $root_y]] -buffer_name macro_clock_root -net_name macro_clock]
set macro_net [[[$block findInst [get_full_name $macro_root]] findITerm Y] getNet]
clock_tree_synthesis -clk_nets [$macro_net getName] -root_buf $clock_root_buffer -buf_list $clock_buffers
estimate_parasitics -placement

proc macro_target {} {
    expr {[mean [lmap pin [register_clock_pins] {clock_arrival $pin $::slow}]] - $::macro_clock_offset}
}

proc size_stage {stage master} {
    set inst [$::block findInst [get_full_name $stage]]
    unset_dont_touch [get_full_name $stage]
    $inst swapMaster [[ord::get_db] findMaster $master]
    set_dont_touch [get_full_name $stage]
    estimate_parasitics -placement
    macro_arrival $::slow
}

# The last delay stage takes the size that brings the macros nearest the target.
proc size_last_stage {stages} {
    set target [macro_target]
    set best {}
    foreach master $::macro_delay_sizes {
        set error [expr {abs([size_stage [lindex $stages end] $master] - $target)}]
        if {$best eq "" || $error < [lindex $best 0]} {
            set best [list $error $master]
        }
    }
    set arrival [size_stage [lindex $stages end] [lindex $best 1]]
    puts [format "cts: %d delay stages ahead of the macro tree, macros at %.1f ps against %.1f ps" \
        [llength $stages] $arrival $target]
}

# Stages of the slowest size are added until one more would overshoot by more
# than it closes, then the last one is sized.
set target [macro_target]
set stages {}
set step 0.0
set arrival [macro_arrival $slow]
while {$target - $arrival > $step / 2 && [llength $stages] < 10} {
    set stage [insert_buffer -buffer_cell [lindex $macro_delay_sizes 0] \
        -load_pins [get_pins [get_full_name $macro_root]/A] -location [list [microns $root_x] [microns $root_y]] \
        -buffer_name macro_clock_delay -net_name macro_clock_delay]
    set_dont_touch [get_full_name $stage]
    lappend stages $stage
    if {$step == 0.0} {
        set step [expr {[size_stage $stage [lindex $macro_delay_sizes end]] - $arrival}]
    }
    set arrival [size_stage $stage [lindex $macro_delay_sizes 0]]
}
if {[llength $stages] > 0} {
    size_last_stage $stages
}
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Repair moves the registers' mean arrival by a few ps, so the last delay stage is
# sized again before hold is repaired.
repair_timing -setup
if {[llength $stages] > 0} {
    size_last_stage $stages
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
write_clock_report $stage_dir/clock.txt
write_timing_report $stage_dir/timing.txt
report_clock_latency > $stage_dir/latency.txt
report_design_area > $stage_dir/area.txt
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
    > $stage_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $stage_dir/hold_paths.txt

save_stage cts

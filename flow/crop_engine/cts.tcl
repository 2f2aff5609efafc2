source flow/scripts/load.tcl
source flow/crop_engine/clocks.tcl
open_stage place $timing_corners

# The kit's wire values, fitted on dense blocks, overstate the top's sparse
# wires by a third, and its clock by about 70 ps, so estimates follow the
# extraction rules instead.
set_extraction_rules_file $platform/rcx_patterns.rules
set block [ord::get_db_block]
set stage_dir $build/cts
file mkdir $stage_dir
set slow [dict get $corner_names SS]

proc sta_pin {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc port_net {name} {
    [$::block findBTerm $name] getNet
}

# BARE PORTS
# Placement leaves some ports that reach logic without a buffer of their own,
# such as those under case analysis, so each of them gets one here. Port
# buffers are kept from later repair.
set bare 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] in {clk lite_clk} || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
        continue
    }
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        [[lindex $iterms 0] getInst] setDoNotTouch 1
        continue
    }
    set name [string map {[ _ ] {}} [$bterm getName]]
    set buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_$name \
        -net_name port_$name]
    [$block findInst [get_full_name $buffer]] setDoNotTouch 1
    incr bare
}
puts "cts: $bare ports buffered"
detailed_placement

# TREES
# The partitions stay on clk. The tree builder reads each partition's own clock
# insertion from the max_clock_tree_path arcs of its timing view and balances
# the partition's registers, not its pin, with the top's registers. It may copy
# clock gates: a gate that serves a large group sits high in the tree, and the
# early clock there costs its enable path, such as that from res_tready, more
# than the port budget leaves.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
    -clone_clock_gates
set clock_tree_built 1
estimate_parasitics -placement
read_constraints

# Each clock port drives one buffer.
proc loads {net} {
    lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }
}

foreach clock {clk lite_clk} {
    set net [port_net $clock]
    set first [lindex [loads $net] 0]
    if {[llength [loads $net]] != 1 || ![string match BUF* [[[$first getInst] getMaster] getName]]} {
        insert_buffer -buffer_cell $clock_root_buffer -net [$net getName] -buffer_name ${clock}_port_buffer \
            -net_name ${clock}_port
    }
}

# LITE_CLK DELAY
# The lite_clk tree is far smaller than clk's, so its registers come early.
# Delay stages ahead of its root bring their mean level with clk's at the slow
# corner. Stages of the slowest size go in until one more would overshoot by
# more than it closes, then the last one takes the size that comes nearest. The
# stage cells scale between corners as the tree does, so the two clocks stay
# close at the fast corner too.
set register_clock_pins [register_pins]

proc measure {clock} {
    estimate_parasitics -placement
    mean [lmap pin [dict get $::register_clock_pins $clock] {lindex [pin_arrival $pin $::slow] 1}]
}

proc size_stage {stage master} {
    $stage swapMaster [[ord::get_db] findMaster $master]
    measure lite_clk
}

proc size_last_stage {stages target} {
    set best {}
    foreach master $::clock_delay_sizes {
        set error [expr {abs([size_stage [lindex $stages end] $master] - $target)}]
        if {$best eq "" || $error < [lindex $best 0]} {
            set best [list $error $master]
        }
    }
    set arrival [size_stage [lindex $stages end] [lindex $best 1]]
    puts [format "cts: lite_clk registers behind %d delay stages at %.1f ps, clk registers at %.1f ps" \
        [llength $stages] $arrival $target]
}

set tree_net [[[[lindex [loads [port_net lite_clk]] 0] getInst] findITerm Y] getNet]
set root [insert_buffer -buffer_cell $clock_root_buffer -load_pins [lmap iterm [loads $tree_net] {sta_pin $iterm}] \
    -buffer_name lite_clk_tree_root -net_name lite_clk_tree]
set root [$block findInst [get_full_name $root]]
set location [lmap value [$root getLocation] {microns $value}]
set target [measure clk]
set arrival [measure lite_clk]
puts [format "cts: lite_clk registers at %.1f ps, clk registers at %.1f ps" $arrival $target]
set stages {}
set step 0.0
while {$target - $arrival > $step / 2 && [llength $stages] < $clock_delay_limit} {
    set stage [insert_buffer -buffer_cell [lindex $clock_delay_sizes 0] -load_pins [get_pins [$root getName]/A] \
        -location $location -buffer_name lite_clk_delay -net_name lite_clk_delay]
    set stage [$block findInst [get_full_name $stage]]
    lappend stages $stage
    if {$step == 0.0} {
        set step [expr {[size_stage $stage [lindex $clock_delay_sizes end]] - $arrival}]
    }
    set arrival [size_stage $stage [lindex $clock_delay_sizes 0]]
}
if {[llength $stages] > 0} {
    size_last_stage $stages $target
}
detailed_placement

# TIMING REPAIR
# Repair moves the registers' insertion by a few ps, so the last delay stage is
# sized again before hold is repaired, and then kept.
estimate_parasitics -placement
repair_timing -setup
if {[llength $stages] > 0} {
    size_last_stage $stages [measure clk]
}
foreach stage [concat $root $stages] {
    $stage setDoNotTouch 1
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

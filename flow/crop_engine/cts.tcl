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

# The mean slow-corner clock arrival at the clock pins of the top's instances
# whose names match a pattern
proc measure_group {pattern} {
    estimate_parasitics -placement
    set arrivals {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
            lappend arrivals [lindex [pin_arrival [sta_pin [$inst findITerm CLK]] $::slow] 1]
        }
    }
    if {[llength $arrivals] == 0} {
        error "cts: no clocked instance matches $pattern"
    }
    mean $arrivals
}

proc size_stage {stage master measure} {
    $stage swapMaster [[ord::get_db] findMaster $master]
    {*}$measure
}

proc size_last_stage {stages target measure label} {
    set best {}
    foreach master $::clock_delay_sizes {
        set error [expr {abs([size_stage [lindex $stages end] $master $measure] - $target)}]
        if {$best eq "" || $error < [lindex $best 0]} {
            set best [list $error $master]
        }
    }
    set arrival [size_stage [lindex $stages end] [lindex $best 1] $measure]
    puts [format "cts: %s behind %d delay stages at %.1f ps, clk registers at %.1f ps" \
        $label [llength $stages] $arrival $target]
}

# Delay stages go in ahead of the load pins, at the location given, until the
# measured arrival comes within half a stage of the target.
proc delay_stages {load_pins location target measure name label} {
    set arrival [{*}$measure]
    puts [format "cts: %s at %.1f ps, clk registers at %.1f ps" $label $arrival $target]
    set stages {}
    set step 0.0
    while {$target - $arrival > $step / 2 && [llength $stages] < $::clock_delay_limit} {
        set stage [insert_buffer -buffer_cell [lindex $::clock_delay_sizes 0] -load_pins $load_pins \
            -location $location -buffer_name $name -net_name $name]
        set stage [$::block findInst [get_full_name $stage]]
        set load_pins [get_pins [$stage getName]/A]
        lappend stages $stage
        if {$step == 0.0} {
            set step [expr {[size_stage $stage [lindex $::clock_delay_sizes end] $measure] - $arrival}]
        }
        set arrival [size_stage $stage [lindex $::clock_delay_sizes 0] $measure]
    }
    if {[llength $stages] > 0} {
        size_last_stage $stages $target $measure $label
    }
    return $stages
}

set tree_net [[[[lindex [loads [port_net lite_clk]] 0] getInst] findITerm Y] getNet]
set root [insert_buffer -buffer_cell $clock_root_buffer -load_pins [lmap iterm [loads $tree_net] {sta_pin $iterm}] \
    -buffer_name lite_clk_tree_root -net_name lite_clk_tree]
set root [$block findInst [get_full_name $root]]
set location [lmap value [$root getLocation] {microns $value}]
set lite_measure {measure lite_clk}
set stages [delay_stages [get_pins [$root getName]/A] $location [measure clk] $lite_measure lite_clk_delay \
    "lite_clk registers"]

# RESULT PORT CLOCK
# The clock gate of the result stream's main entry serves 147 registers in the
# pocket, and the tree that the builder grew under it brings them about 60 ps
# before the clk registers' mean. An early capture takes that much from the
# res_tready input path, whose 393 ps budget counts from the mean, and gives it
# to the output path, which needs less of it. Delay stages ahead of the clock
# pins of the gate and its copies bring the entry's registers to the mean.
lassign $late_gate_group gate_pattern register_pattern
set gate_pins {}
set gate_x {}
set gate_y {}
foreach inst [$block getInsts] {
    if {[string match $gate_pattern [$inst getName]]} {
        lappend gate_pins [sta_pin [$inst findITerm CLK]]
        lassign [$inst getLocation] x y
        lappend gate_x [microns $x]
        lappend gate_y [microns $y]
    }
}
if {[llength $gate_pins] == 0} {
    error "cts: no clock gate matches $gate_pattern"
}
set gate_measure [list measure_group $register_pattern]
set gate_stages [delay_stages $gate_pins [list [mean $gate_x] [mean $gate_y]] [measure clk] $gate_measure \
    result_clock_delay "result port registers"]
detailed_placement

# TIMING REPAIR
# Repair moves the registers' insertion by a few ps, so the last delay stage is
# sized again before hold is repaired, and then kept.
estimate_parasitics -placement
repair_timing -setup
if {[llength $stages] > 0} {
    size_last_stage $stages [measure clk] $lite_measure "lite_clk registers"
}
if {[llength $gate_stages] > 0} {
    size_last_stage $gate_stages [measure clk] $gate_measure "result port registers"
}
foreach stage [concat $root $stages $gate_stages] {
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

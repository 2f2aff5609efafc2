# METAL REVISION 1: the change order on a base revision's routed top
# Each error counter's enable gains the saturation term, with a flag register
# that loads "bits 31:1 all ones" every cycle, and ID's low byte trades two tie
# connections. Every cell of the change is a spare of the base, found by query
# near the pins that it joins: its tie inputs are freed and wired, and only the
# nets that change are routed again. No cell is added, moved, resized or
# removed. The stage writes the database, DEF and netlist under route/ of its
# build folder.
source flow/scripts/load.tcl
source flow/crop_engine/clocks.tcl
source eco/eco1_config.tcl
set clock_tree_built 1
set build $::env(LAYOUT_BUILD)
set start $::env(ECO_START)
set stage_dir $build/route
file mkdir $stage_dir

read_libraries $timing_corners
read_db $start
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
read_constraints
set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules
set_extraction_rules_file $rules
define_process_corner -ext_model_index 0 X

proc worst_slacks {when} {
    with_output_to_variable setup {report_worst_slack -max -digits 2}
    with_output_to_variable hold {report_worst_slack -min -digits 2}
    puts "eco1: $when, worst setup [lindex $setup end] ps, worst hold [lindex $hold end] ps"
}
extract_parasitics -for_timing -ext_model_file $rules
read_constraints
worst_slacks "base revision"

# QUERIES
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco1: no instance $name"
    }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean_place {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [centre $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco1: [$inst getName] has no pin $pin"
    }
    return [$iterm getNet]
}

proc signal_pins {inst io} {
    set pins {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $io} {
            lappend pins [$mterm getName]
        }
    }
    return [lsort $pins]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc is_spare_tie {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set cell [driver $net]
    expr {$cell ne "NULL" && [string match $::eco1_spare_pattern [$cell getName]] \
        && [string match TIE* [[$cell getMaster] getName]]}
}

# A spare gate is free while every input is on a spare tie and its output has
# no net; a spare flop while its D is tied.
proc is_free {inst} {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        return [is_spare_tie [pin_net $inst D]]
    }
    foreach pin [signal_pins $inst INPUT] {
        if {![is_spare_tie [pin_net $inst $pin]]} {
            return 0
        }
    }
    foreach pin [signal_pins $inst OUTPUT] {
        if {[pin_net $inst $pin] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# SPARE CELLS
set free [dict create]
set spare_count 0
foreach inst [$block getInsts] {
    if {![string match $eco1_spare_pattern [$inst getName]]} {
        continue
    }
    incr spare_count
    set master [[$inst getMaster] getName]
    if {$master in [dict values $eco1_cells] && [is_free $inst]} {
        dict lappend free $master $inst
    }
}
if {$spare_count == 0} {
    error "eco1: the base has no spare cells"
}
puts "eco1: $spare_count spare cells, [llength [concat {*}[dict values $free]]] free of the kinds the change takes"

set touched {}     ;# nets whose wires go, since their pins change
set used {}        ;# role, cell, master, distance to the pins it joins
set units [$block getDbUnitsPerMicron]

# The free spare of a kind nearest a place, taken out of the free list
proc take_spare {kind role place} {
    set master [dict get $::eco1_cells $kind]
    if {![dict exists $::free $master] || [llength [dict get $::free $master]] == 0} {
        error "eco1: no free $master left for $role"
    }
    lassign $place x y
    set best {}
    set best_distance {}
    foreach inst [dict get $::free $master] {
        lassign [centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    set microns [expr {$best_distance / double($::units)}]
    if {$microns > $::eco1_max_distance} {
        error [format "eco1: the nearest free %s for %s lies %.1f um away" $master $role $microns]
    }
    dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $best]
    lappend ::used [list $role [$best getName] $master $microns]
    $best setDoNotTouch 0
    return $best
}

proc touch {net} {
    if {$net ne "NULL" && $net ni $::touched} {
        $net setDoNotTouch 0
        lappend ::touched $net
    }
}

# An input pin leaves its net (a spare tie or an old signal) for another.
proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "eco1: net $name exists"
    }
    lappend ::touched $net
    return $net
}

# A spare gate of a kind on the given input nets, placed near the cells that
# drive them; its output is a new net.
proc spare_gate {kind role inputs near} {
    set gate [take_spare $kind $role [mean_place $near]]
    set pins [signal_pins $gate INPUT]
    if {[llength $pins] != [llength $inputs]} {
        error "eco1: $role takes [llength $inputs] inputs, [[$gate getMaster] getName] has [llength $pins]"
    }
    foreach pin $pins net $inputs {
        rewire $gate $pin $net
    }
    set output [new_net eco1_$role]
    [$gate findITerm [lindex [signal_pins $gate OUTPUT] 0]] connect $output
    return [list $gate $output]
}

global_route -start_incremental

# RESET AS THE COUNTERS SEE IT
# The nets of the synchronizer's buffer tree, each with its sense: the flop's
# QN carries the reset asserted (high).
set reset_flop [find_inst $eco1_reset_flop]
set reset_nets [list [list [pin_net $reset_flop QN] 1]]
for {set k 0} {$k < [llength $reset_nets]} {incr k} {
    lassign [lindex $reset_nets $k] net asserted
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} $master]} {
            continue
        }
        set output [pin_net $cell [lindex [signal_pins $cell OUTPUT] 0]]
        if {$output ne "NULL"} {
            lappend reset_nets [list $output [expr {[string match INV* $master] ? !$asserted : $asserted}]]
        }
    }
}

# The reset net with a load nearest a place, and its sense
proc nearest_reset {place} {
    lassign $place x y
    set best {}
    foreach item $::reset_nets {
        lassign $item net asserted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [centre [$iterm getInst]] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq {} || $distance < [lindex $best 2]} {
                set best [list $net $asserted $distance]
            }
        }
    }
    return $best
}

# SATURATING COUNTERS
# With qn the flops' QN (the count inverted), the flag's D is the AND of count
# bits 31:1: NOR3 of three QN each, then NAND4, NAND4 and NAND3 over the eleven
# partial ANDs (the last bit through an inverter), then NOR3. The flag flop's QN
# is the flag inverted, so NOR2(flag_n, qn[0]) is flag & count[0], and the new
# enable is the old one AND NOT(flag & count[0] & running), where running is
# the core reset released.
set report [open $stage_dir/change.txt w]
foreach {counter prefix} $eco1_counters {
    set gate [find_inst $prefix.$eco1_count_gate]
    set flops {}
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend flops [find_inst $prefix.[format $eco1_count_flop $bit]]
    }

    # High bits in groups of three, ordered along the flops' row
    set high [lsort -command {apply {{a b} {
        lassign [centre $a] ax ay
        lassign [centre $b] bx by
        expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}
    }}} [lrange $flops 1 end]]
    set partials {}
    set partial_cells {}
    for {set k 0} {$k + 3 <= 30} {incr k 3} {
        set group [lrange $high $k [expr {$k + 2}]]
        lassign [spare_gate nor3 ${counter}_ones_$k [lmap flop $group {pin_net $flop QN}] $group] cell net
        lappend partials $net
        lappend partial_cells $cell
    }
    set last [lindex $high end]
    lassign [spare_gate inv ${counter}_ones_30 [list [pin_net $last QN]] [list $last]] cell net
    lappend partials $net
    lappend partial_cells $cell

    set groups {}
    set group_cells {}
    foreach {first count kind} {0 4 nand4 4 4 nand4 8 3 nand3} {
        set inputs [lrange $partials $first [expr {$first + $count - 1}]]
        set near [lrange $partial_cells $first [expr {$first + $count - 1}]]
        lassign [spare_gate $kind ${counter}_ones_group_$first $inputs $near] cell net
        lappend groups $net
        lappend group_cells $cell
    }
    lassign [spare_gate nor3 ${counter}_high_ones $groups $group_cells] ones_cell ones_net

    # Flag register, on an ungated leaf of the register tree
    set flag [take_spare flop ${counter}_flag [mean_place [list $ones_cell $gate]]]
    rewire $flag D $ones_net
    set flag_n [pin_net $flag QN]
    if {$flag_n eq "NULL"} {
        error "eco1: the spare flop [$flag getName] has no QN net"
    }
    touch $flag_n

    # Enable
    set low_n [pin_net [lindex $flops 0] QN]
    touch $low_n
    lassign [nearest_reset [centre $gate]] reset_net reset_asserted
    if {$reset_asserted} {
        lassign [spare_gate or2 ${counter}_full_n [list $flag_n $low_n] [list $flag [lindex $flops 0]]] full_cell full_n
        lassign [spare_gate or2 ${counter}_allowed [list $full_n $reset_net] [list $full_cell $gate]] allow_cell allowed
    } else {
        lassign [spare_gate nor2 ${counter}_full [list $flag_n $low_n] [list $flag [lindex $flops 0]]] full_cell full
        lassign [spare_gate nand2 ${counter}_allowed [list $full $reset_net] [list $full_cell $gate]] allow_cell allowed
    }
    set enable [pin_net $gate ENA]
    touch $enable
    lassign [spare_gate and2 ${counter}_enable [list $enable $allowed] [list $allow_cell $gate]] enable_cell new_enable
    rewire $gate ENA $new_enable
    puts $report "$counter: flag [$flag getName], enable [$enable_cell getName] into [$gate getName], reset net [$reset_net getName] (asserted [expr {$reset_asserted ? "high" : "low"}])"
}

# REVISION CODE
lassign [lmap name $eco1_revision_swap {find_inst $name}] tie_one tie_zero
set net_one [pin_net $tie_one [lindex [signal_pins $tie_one OUTPUT] 0]]
set net_zero [pin_net $tie_zero [lindex [signal_pins $tie_zero OUTPUT] 0]]
set loads_one [lmap iterm [$net_one getITerms] {if {[$iterm isOutputSignal]} continue; set iterm}]
set loads_zero [lmap iterm [$net_zero getITerms] {if {[$iterm isOutputSignal]} continue; set iterm}]
touch $net_one
touch $net_zero
foreach iterm $loads_one {
    $iterm disconnect
    $iterm connect $net_zero
}
foreach iterm $loads_zero {
    $iterm disconnect
    $iterm connect $net_one
}
puts $report "revision code: [llength $loads_one] loads of [$tie_one getName] and [llength $loads_zero] of [$tie_zero getName] trade ties"

# Used spares are kept as they are again.
foreach item $used {
    [find_inst [lindex $item 1]] setDoNotTouch 1
}
puts $report ""
puts $report "role cell master distance_um"
foreach item [lsort -real -decreasing -index 3 $used] {
    puts $report [format "%s %s %s %.2f" {*}$item]
}
close $report
set farthest [lindex [lsort -real -decreasing -index 3 $used] 0]
puts [format "eco1: %d spare cells used, the farthest %s (%s) %.2f um from the pins it joins" \
    [llength $used] [lindex $farthest 1] [lindex $farthest 0] [lindex $farthest 3]]

# ROUTING
# The changed nets lose their wires and are routed again, globally and then in
# detail; every other wire stays.
set rerouted 0
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco1: [llength $touched] nets changed, $rerouted of them lose their wires"
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
if {![design_is_routed -verbose]} {
    error "eco1: nets are left unrouted"
}

# CHECKS
drt::check_drc -output_file $stage_dir/drc_final.rpt
set markers 0
foreach category [$block getMarkerCategories] {
    incr markers [$category getMarkerCount]
}
puts "eco1: $markers markers"
if {$markers > 0} {
    error "eco1: $markers design rule markers, see $stage_dir/drc_final.rpt"
}
check_placement -verbose

extract_parasitics -for_timing -ext_model_file $rules
read_constraints
worst_slacks "metal revision"
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
    > $stage_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $stage_dir/hold_paths.txt
report_wire_length -summary -detailed_route > $stage_dir/wire_length.txt
report_design_area > $stage_dir/area.txt

# RESULTS
save_stage route
write_def $stage_dir/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $stage_dir/final.v

source flow/scripts/load.tcl
open_stage taps
set db [ord::get_db]
set block [ord::get_db_block]
set stage_dir $build/scan
file mkdir $stage_dir

# FLOP SWAP
# Each of the top's flops becomes the scan flop of the same drive. SI is tied to
# the flop's own output until the chains are stitched.
lassign $scan_swap plain_prefix scan_prefix
set scan_en [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ${plain_prefix}* $master]} {
        lappend flops $inst
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        error "scan: [$inst getName] ($master) has no scan flop of the same kind"
    }
}
foreach inst $flops {
    set name [$inst getName]
    regsub ^$plain_prefix [[$inst getMaster] getName] $scan_prefix scan_name
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block ${name}_scan_out]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $scan_name] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_en
    [$scan_flop findITerm SI] connect [dict get $nets QN]
}
global_connect
puts "scan: [llength $flops] flops swapped"

# UTILIZATION
write_def $stage_dir/swapped.def
set lef_options {}
foreach lef $all_lefs {
    lappend lef_options --lef $lef
}
exec python3 scripts/utilization.py --def $stage_dir/swapped.def {*}$lef_options \
    | tee $stage_dir/utilization.txt >@ stdout

# FIRST PLACEMENT
global_placement -density $place_density

# PORT REGISTERS
# A port register takes its D from an input port, or drives an output port with
# its QN, through buffers and inverters at most. Each one moves to the row place
# nearest its pin and is locked there, so that the placer cannot draw it along
# the spine towards the logic that it feeds.
proc through_buffers {iterm} {
    regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]
}

proc port_registers {bterm} {
    set flops {}
    set nets [list [$bterm getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[string match $::scan_flop_pattern [[$inst getMaster] getName]]} {
                if {($pin eq "D" && [$bterm getIoType] eq "INPUT") || ($pin eq "QN" && [$bterm getIoType] eq "OUTPUT")} {
                    lappend flops $inst
                }
            } elseif {[through_buffers $iterm]} {
                set follow [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]
                if {$pin ne $follow} {
                    lappend nets [[$inst findITerm $follow] getNet]
                }
            }
        }
    }
    return $flops
}

set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc move_beside {inst pin_x pin_y} {
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach row_box $::row_boxes {
        lassign $row_box x0 y0 x1 y1
        set x [expr {min(max($pin_x, $x0), $x1 - $width)}]
        set y [expr {min(max($pin_y, $y0), $y1)}]
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $x $y0]
        }
    }
    $inst setLocation [lindex $best 1] [lindex $best 2]
}

set port_flops [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in {clk lite_clk}} {
        continue
    }
    foreach inst [port_registers $bterm] {
        move_beside $inst {*}[box_centre [[lindex [$bterm getBPins] 0] getBBox]]
        dict set port_flops [$inst getName] $inst
    }
}

# Registers that a port or a partition pin reaches through logic, and that the
# settings anchor there, join them.
set anchored 0
foreach {anchor patterns} $anchored_registers {
    if {[string first / $anchor] < 0} {
        set place [box_centre [[lindex [[$block findBTerm $anchor] getBPins] 0] getBBox]]
    } else {
        set place [box_centre [[$block findITerm $anchor] getBBox]]
    }
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                move_beside $inst {*}$place
                dict set port_flops [$inst getName] $inst
                incr anchored
                break
            }
        }
    }
}
detailed_placement
foreach inst [dict values $port_flops] {
    $inst setPlacementStatus LOCKED
}
puts "scan: [dict size $port_flops] port registers locked beside their pins, $anchored of them anchored by the settings"

# SPARE CELLS
# As in the partitions, from the legal first placement, with the field beside
# the event counters and the register block's read path. The spare flops join
# the clk segments below.
source flow/scripts/spares.tcl
write_spare_inventory $stage_dir/spare_inventory.txt
exec python3 scripts/spare_sites.py --level $level --inventory $stage_dir/spare_inventory.txt \
    --output $stage_dir/spare_sites.tcl >@ stdout
source $stage_dir/spare_sites.tcl
insert_spares $spare_cells
detailed_placement
foreach inst [spare_instances] {
    $inst setPlacementStatus FIRM
}
report_spares $stage_dir/spares.txt $spare_groups {*}$spare_level_cells

# The flops and clock gates of the field's anchors are locked where they stand.
# Left free, the counters moved about 35 um east in the timing-driven placement,
# away from their field.
set locked 0
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|ICG)} [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "LOCKED"} {
        continue
    }
    foreach {pattern count} $spare_field_anchors {
        if {[string match $pattern [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            incr locked
            break
        }
    }
}
puts "scan: $locked registers and clock gates locked beside the spare field"

# CLOCK DOMAINS
# A flop's domain is the port that its clock comes from, through clock gates,
# buffers and inverters.
proc clock_port {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The lite_clk flops are ordered along a serpentine of horizontal bands, as in
# the partitions.
set band [expr {[$block getDbUnitsPerMicron] * $scan_band}]
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match $scan_flop_pattern [[$inst getMaster] getName]]} {
        continue
    }
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    if {$domain ni $scan_domains} {
        error "scan: [$inst getName] is clocked from '$domain', not from one of $scan_domains"
    }
    dict lappend domains $domain $inst
}
set lite_order {}
foreach inst [dict get $domains lite_clk] {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    lappend lite_order [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}
set lite_order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $lite_order]] {lindex $item 2}]

# The clk flops form one horizontal strip for each chain, by height, with equal
# counts. A strip's segment starts beside the scan inputs, at the x of the
# channel that they come up, runs east to the strip's end and back west to its
# other end, near the first partition's scan pins. The hop into a partition
# must be short, since the partition's scan input has a port budget in
# functional timing. Within columns of one band width the flops alternate north
# and south, so that the pocket above the dispatch partition is crossed once.
proc strip_order {flops entry} {
    set east {}
    set west {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set column [expr {int($x / $::band)}]
        set along [expr {$column % 2 ? -$y : $y}]
        if {$x >= $entry} {
            lappend east [list $column $along $inst]
        } else {
            lappend west [list [expr {-$column}] $along $inst]
        }
    }
    lmap item [concat [lsort -integer -index 0 [lsort -integer -index 1 $east]] \
        [lsort -integer -index 0 [lsort -integer -index 1 $west]]] {lindex $item 2}
}

set entries {}
foreach bterm [$block getBTerms] {
    if {[string match {scan_in*} [$bterm getName]]} {
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        lappend entries [expr {([$pin xMin] + [$pin xMax]) / 2}]
    }
}
set entry [expr {[tcl::mathop::+ {*}$entries] / [llength $entries]}]
set by_height [lmap inst [dict get $domains clk] {
    lassign [$inst getLocation] x y
    list $y $x $inst
}]
set core_flops [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $by_height]] {lindex $item 2}]

# PARTITION ORDER
# The netlist ties every partition's scan inputs low and leaves their scan
# outputs open; the settings give the order in which the chains pass them.
set partitions {}
foreach name $scan_partition_order {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ni $partition_masters} {
        error "scan: $name in scan_partition_order is not a partition"
    }
    lappend partitions $inst
}

# LOCKUP LATCHES
# The latch holds the last bit of a segment through the low phase of the clock
# that shifted it, so the next segment, whose clock may come later, takes it safely.
proc lockup {name clock data} {
    set block [ord::get_db_block]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::lockup_latch] $name]
    [$latch findITerm CLK] connect [[$block findBTerm $clock] getNet]
    [$latch findITerm D] connect $data
    set out [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $out
    return $out
}

# SCAN GATES
# A gate before each partition's scan input and before scan_out passes the chain
# only while scan_en is high, so that in functional use every partition's scan
# input is held at 0, as in the netlist. After a lockup latch, which opens at
# the falling edge, the gate also removes a path that could never meet the next
# port's budget.
proc scan_gate {name data} {
    set block [ord::get_db_block]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_gate_cell] $name]
    [$gate findITerm A] connect $data
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    set out [odb::dbNet_create $block ${name}_y]
    [$gate findITerm Y] connect $out
    return $out
}

# No segment may end on a synchronizer's first stage, so such a tail trades
# places with the flop before it.
proc keep_off_tail {segment} {
    set tail [lindex $segment end]
    foreach pattern $::scan_not_last {
        if {[string match $pattern [$tail getName]]} {
            return [lreplace $segment end-1 end $tail [lindex $segment end-1]]
        }
    }
    return $segment
}

# The buffers and the tie that drove the scan outputs are left without loads.
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
        return
    }
    set cell [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(BUF|INV|TIE)} [[$cell getMaster] getName]]} {
        return
    }
    set inputs {}
    foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_unloaded $input
    }
}

proc stitch {flops previous} {
    foreach inst $flops {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    return $previous
}

# CHAINS
# Chain k runs from scan_in[k] through the top's own segment, then through
# chain k of each partition in the settings' order, each entered through a scan
# gate and left through a lockup latch, and through a last scan gate to
# scan_out[k]. The lite_clk flops form a segment of their own at the head of one
# chain, behind a lockup latch.
set partition_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $partition_masters} {
        incr partition_count
    }
}
if {[llength $partitions] != $partition_count} {
    error "scan: scan_partition_order names [llength $partitions] of $partition_count partitions"
}

# A port or partition pin that the netlist leaves open gets a net of its own.
proc pin_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc port_net {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
        $bterm connect $net
    }
    return $net
}

set tie_nets {}
set total [llength $core_flops]
set report [open $stage_dir/chains.txt w]
for {set k 0} {$k < $scan_chains} {incr k} {
    set first [expr {$k * $total / $scan_chains}]
    set last [expr {($k + 1) * $total / $scan_chains - 1}]
    set segment [keep_off_tail [strip_order [lrange $core_flops $first $last] $entry]]
    set port_net [port_net [$block findBTerm "scan_in\[$k\]"]]
    set previous $port_net
    set lite_count 0
    if {$k == $lite_scan_chain} {
        set lite_flops [keep_off_tail $lite_order]
        set lite_count [llength $lite_flops]
        set previous [stitch $lite_flops $previous]
        set previous [lockup scan_lockup_lite_$k lite_clk $previous]
    }
    set previous [stitch $segment $previous]

    foreach partition $partitions {
        set name [$partition getName]
        set input [$partition findITerm "scan_in\[$k\]"]
        if {[$input getNet] ne "NULL"} {
            lappend tie_nets [[$input getNet] getName]
            $input disconnect
        }
        $input connect [scan_gate scan_gate_in_${name}_$k $previous]
        set exit [pin_net [$partition findITerm "scan_out\[$k\]"] ${name}_scan_out_$k]
        foreach iterm [$exit getITerms] {
            if {[$iterm getInst] ne $partition} {
                error "scan: $name scan_out\[$k\] has a load in the netlist"
            }
        }
        set previous [lockup scan_lockup_${name}_$k clk $exit]
    }
    set previous [scan_gate scan_gate_out_$k $previous]

    set port [$block findBTerm "scan_out\[$k\]"]
    set tie [$port getNet]
    $port disconnect
    $port connect $previous
    remove_unloaded $tie
    puts $report "chain $k: $lite_count lite_clk flops, [llength $segment] clk flops, then\
        [join [lmap partition $partitions {$partition getName}] {, }]"
}
close $report
foreach name [lsort -unique $tie_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        remove_unloaded $net
    }
}
global_connect

puts "scan: $scan_chains chains over [llength $core_flops] clk flops and [llength $lite_order] lite_clk flops"

save_stage scan

# Inputs of a spare cell that its group's tie holds low: every input but the
# scan flop's clock and scan pins
proc spare_tied_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[string match $::scan_flop_pattern [$master getName]] && [$mterm getName] in {SE SI}} {
            continue
        }
        lappend pins [$mterm getName]
    }
    return $pins
}

proc spare_output_pin {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            return [$mterm getName]
        }
    }
    error "spares: [$master getName] has no output"
}

proc spare_register {master} {
    foreach pattern $::spare_register_masters {
        if {[string match $pattern [$master getName]]} {
            return 1
        }
    }
    return 0
}

proc box_centre_microns {box} {
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SITE INVENTORY
# Rows, what blocks them, the registers of the first placement, the level's
# standard cell count and the spare masters, for scripts/spare_sites.py
proc write_spare_inventory {path} {
    set block [ord::get_db_block]
    set out [open $path w]
    set site [[lindex [$block getRows] 0] getSite]
    puts $out "site [microns [$site getWidth]] [microns [$site getHeight]]"
    foreach row [$block getRows] {
        set box [$row getBBox]
        puts $out "row [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [$row getOrient]"
    }

    set halo [expr {int($::macro_halo * [$block getDbUnitsPerMicron])}]
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        if {[$master isBlock]} {
            puts $out "obstacle [microns [expr {[$box xMin] - $halo}]] [microns [expr {[$box yMin] - $halo}]]\
                [microns [expr {[$box xMax] + $halo}]] [microns [expr {[$box yMax] + $halo}]]"
            continue
        }
        if {[$inst isFixed]} {
            puts $out "obstacle [box_microns $box]"
        }
        if {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
            incr cells
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
        if {[spare_register $master]} {
            puts $out "register [$inst getName] [box_centre_microns $box]"
        }
    }
    foreach blockage [$block getBlockages] {
        puts $out "obstacle [box_microns [$blockage getBBox]]"
    }
    puts $out "cells $cells $area"

    if {[info exists ::spare_field_anchors]} {
        set index 0
        foreach {pattern count} $::spare_field_anchors {
            foreach inst [$block getInsts] {
                if {[string match $pattern [$inst getName]]} {
                    puts $out "anchor $index [box_centre_microns [$inst getBBox]]"
                }
            }
            incr index
        }
    }

    set masters [list $::spare_tie_cell]
    foreach mix [list $::spare_group_mix [expr {[info exists ::spare_field_mix] ? $::spare_field_mix : {}}]] {
        foreach {role master count} $mix {
            lappend masters $master
        }
    }
    foreach name [lsort -unique $masters] {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            error "spares: no master $name"
        }
        puts $out "master $name [microns [$master getWidth]] [spare_tied_pins $master]"
    }
    close $out
}

# INSERTION
# Each cell of the sites file is created at its place. A tie drives a net of
# its own; the other cells' tied inputs go to their tie's net. A spare flop
# takes the level's clock port net and scan_en, with SI on its own QN until the
# chains are stitched. Every spare but the flops is dont_touch, so that repair
# never sizes, moves or removes it; the tree builder needs the flops free.
proc insert_spares {cells} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set clock [[$block findBTerm clk] getNet]
    set scan_en [[$block findBTerm scan_en] getNet]
    set tie_nets {}
    foreach cell $cells {
        lassign $cell name master_name x y orient tie
        set master [[ord::get_db] findMaster $master_name]
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
        $inst setPlacementStatus PLACED

        if {$tie eq ""} {
            set net [odb::dbNet_create $block ${name}_net]
            [$inst findITerm [spare_output_pin $master]] connect $net
            lappend tie_nets $net
            $inst setDoNotTouch 1
            continue
        }
        set tie_inst [$block findInst $tie]
        set tie_net [[$tie_inst findITerm [spare_output_pin [$tie_inst getMaster]]] getNet]
        foreach pin [spare_tied_pins $master] {
            [$inst findITerm $pin] connect $tie_net
        }
        if {[string match $::scan_flop_pattern $master_name]} {
            set scan_out [odb::dbNet_create $block ${name}_scan_out]
            [$inst findITerm QN] connect $scan_out
            [$inst findITerm SI] connect $scan_out
            [$inst findITerm SE] connect $scan_en
            [$inst findITerm CLK] connect $clock
        } else {
            $inst setDoNotTouch 1
        }
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
    global_connect
}

proc spare_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# REPORT
# Groups, cells, area and share, and each group's centre after legalization
# against its site, with the standard cell count before the spares
proc report_spares {path groups level_cells level_area} {
    set block [ord::get_db_block]
    set members [dict create]
    set area 0.0
    set count 0
    foreach inst [spare_instances] {
        regexp {^(spare_[a-z]\d+)_} [$inst getName] -> group
        dict lappend members $group $inst
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        incr count
    }
    set out [open $path w]
    puts $out [format "groups %d, cells %d, area %.1f um2: %.2f %% of the %d standard cells, %.2f %% of their %.1f um2" \
        [llength $groups] $count $area [expr {100.0 * $count / $level_cells}] $level_cells \
        [expr {100.0 * $area / $level_area}] $level_area]
    puts $out [format "%-12s %-6s %5s %9s %9s %9s %9s %6s" group kind cells site_x site_y centre_x centre_y moved]
    set farthest 0.0
    foreach group $groups {
        lassign $group name kind x y
        set xs {}
        set ys {}
        foreach inst [dict get $members $name] {
            set box [$inst getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        set centre_x [microns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]]
        set centre_y [microns [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
        set moved [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
        set farthest [expr {max($farthest, $moved)}]
        puts $out [format "%-12s %-6s %5d %9.3f %9.3f %9.3f %9.3f %6.2f" $name $kind \
            [llength [dict get $members $name]] $x $y $centre_x $centre_y $moved]
    }
    close $out
    puts [format "spares: %d groups, %d cells, %.1f um2, group centres at most %.2f um from their sites" \
        [llength $groups] $count $area $farthest]
}

source flow/scripts/load.tcl
open_stage taps
set db [ord::get_db]
set block [ord::get_db_block]
set stage_dir $build/scan
file mkdir $stage_dir

# FLOP SWAP
# Each flop becomes the scan flop of the same drive. SI is tied to the flop's own
# output until the chains are stitched, so that it pulls on nothing in placement.
lassign $scan_swap plain_prefix scan_prefix
set scan_en [[$block findBTerm scan_en] getNet]
set flops {}
set unscanned {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ${plain_prefix}* $master]} {
        lappend flops $inst
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        lappend unscanned "[$inst getName] ($master)"
    }
}
if {[llength $unscanned] > 0} {
    error "scan: [llength $unscanned] registers have no scan flop of the same kind: [lrange $unscanned 0 9]"
}

foreach inst $flops {
    set name [$inst getName]
    regsub ^$plain_prefix [[$inst getMaster] getName] $scan_prefix scan_name
    set scan_master [$db findMaster $scan_name]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block ${name}_scan_out]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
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
exec python3 scripts/utilization.py --def $stage_dir/swapped.def --target $utilization {*}$lef_options \
    | tee $stage_dir/utilization.txt >@ stdout

# FIRST PLACEMENT
global_placement -density $place_density

# SPARE CELLS
# Groups are sited from the registers of this placement, legalized first,
# since the placer leaves the macros' output registers in the pin channels,
# which have no rows. The spares are set FIRM once legal, so that no later
# placement moves them, and their flops are stitched into the chains below
# like any other.
detailed_placement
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

# CHAINS
# Flops are ordered along a serpentine of horizontal bands over the die and cut into
# equal chains. A chain never ends on a synchronizer's first stage.
set band [expr {[$block getDbUnitsPerMicron] * $scan_band}]
set order {}
foreach inst [$block getInsts] {
    if {[string match $scan_flop_pattern [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        lappend order [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
}
set order [lsort -integer -index 0 [lsort -integer -index 1 $order]]
set order [lmap item $order {lindex $item 2}]

# Buffers and ties that drove the tied scan outputs are left without loads.
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
        return
    }
    set cell [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(BUF|INV|HB|TIE)} [[$cell getMaster] getName]]} {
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

set total [llength $order]
set report [open $stage_dir/chains.txt w]
for {set k 0} {$k < $scan_chains} {incr k} {
    set first [expr {$k * $total / $scan_chains}]
    set last [expr {($k + 1) * $total / $scan_chains - 1}]
    set chain [lrange $order $first $last]
    set tail [lindex $chain end]
    foreach pattern $scan_not_last {
        if {[string match $pattern [$tail getName]]} {
            set chain [lreplace $chain end-1 end $tail [lindex $chain end-1]]
            break
        }
    }

    set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
    foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The scan output leaves its tie for the last flop of the chain.
    set port [$block findBTerm "scan_out\[$k\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    remove_unloaded $old
    puts $report "chain $k [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}
close $report
puts "scan: $scan_chains chains over $total flops"

save_stage scan

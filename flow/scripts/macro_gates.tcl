# Report of the macros' clock gates on the routed partition, at one corner a
# session (CORNER=SS or FF): the worst setup and hold slack at each gate's
# enable, the clock arrival at the gate and at its macro, and the routed length,
# capacitance and slew of the gated net to the macro pin.
source flow/scripts/load.tcl
set clock_tree_built 1
set corner $::env(CORNER)
read_libraries $corner
read_db $build/route/route.odb
source $platform/setRC.tcl
read_spef $build/timing/final.spef
read_constraints

# The clock arrival at a pin, midway between early and late, with the one corner loaded
proc arrival {pin} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}
set block [ord::get_db_block]

proc routed_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    microns [$wire getLength]
}

proc slack_at {pin kind} {
    set paths [find_timing_paths -to $pin -path_delay $kind -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} { error "no timed path to [get_full_name $pin]" }
    get_property [lindex $paths 0] slack
}

set out [open $build/macro_gates/$corner.txt w]
puts $out [format "# %s corner: gate, enable setup and hold slack (ps), gate and macro clock arrival (ps), gated wire (um), macro pin cap (fF) and slew (ps)" $corner]
set count 0
set worst_setup {}
set worst_hold {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set gclk [[$inst findITerm GCLK] getNet]
    # The gate drives its macro through one clock buffer
    set macro_pin {}
    set length [routed_length $gclk]
    foreach iterm [$gclk getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock]} {
            set macro_pin $iterm
        } elseif {[string match macro_clock_drive* [$load getName]]} {
            set drive_net [[$load findITerm Y] getNet]
            set length [expr {$length + [routed_length $drive_net]}]
            foreach other [$drive_net getITerms] {
                if {[[[$other getInst] getMaster] isBlock]} { set macro_pin $other }
            }
        }
    }
    if {$macro_pin eq ""} continue
    incr count
    set ena [get_pins $name/ENA]
    set setup [slack_at $ena max]
    set hold [slack_at $ena min]
    set sta_macro [get_pins [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]]
    set net_cap [get_property [get_nets -of_objects $sta_macro] capacitance]
    puts $out [format "%-72s setup %7.1f hold %7.1f gate %6.1f macro %6.1f wire %6.1f cap %5.1f slew %5.1f" $name \
        $setup $hold [arrival [get_pins $name/CLK]] [arrival $sta_macro] $length \
        $net_cap [get_property $sta_macro slew_max_rise]]
    if {$worst_setup eq "" || $setup < $worst_setup} { set worst_setup $setup }
    if {$worst_hold eq "" || $hold < $worst_hold} { set worst_hold $hold }
}
if {$count == 0} { error "no macro clock gate found" }
puts $out [format "%s: %d macro clock gates, worst enable setup slack %.1f ps, worst enable hold slack %.1f ps" \
    $corner $count $worst_setup $worst_hold]
close $out
puts [exec tail -1 $build/macro_gates/$corner.txt]

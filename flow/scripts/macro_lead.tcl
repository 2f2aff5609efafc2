# The macros' clock lead on the routed partition at one corner (CORNER=SS or
# FF): each macro's lead over the mean register, the worst setup and hold
# slack of the register paths into its inputs and the worst setup slack of its
# read paths. A path's slack moves one for one with the lead (the inputs' setup
# against it, their hold and the read paths with it), so the slacks give the
# band of leads in which every path still passes.
source flow/scripts/load.tcl
source flow/scripts/clocks.tcl
set clock_tree_built 1
set corner $::env(CORNER)
read_libraries $corner
read_db $build/route/route.odb
source $platform/setRC.tcl
read_spef $build/timing/final.spef
read_constraints
set block [ord::get_db_block]

proc arrival {pin} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc worst_slack {pins kind} {
    set paths [find_timing_paths -through $pins -path_delay $kind -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
        error "no timed path through [get_full_name [lindex $pins 0]]"
    }
    get_property [lindex $paths 0] slack
}

set registers [mean [lmap pin [register_clock_pins] {arrival $pin}]]

file mkdir $build/macro_lead
set out [open $build/macro_lead/$corner.txt w]
puts $out [format "# %s corner: mean register clock arrival %.1f ps; per macro: lead (ps), input setup and hold slack, read setup slack (ps)" \
    $corner $registers]
set floor -1e9
set ceiling 1e9
set leads {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set lead [expr {$registers - [arrival [get_pins $name/clk]]}]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && name != clk"]
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set input_setup [worst_slack $inputs max]
    set input_hold [worst_slack $inputs min]
    set read_setup [worst_slack $outputs max]
    lappend leads $lead
    set floor [expr {max($floor, $lead - $input_hold, $lead - $read_setup)}]
    set ceiling [expr {min($ceiling, $lead + $input_setup)}]
    puts $out [format "%-60s lead %6.1f input setup %6.1f hold %6.1f read setup %6.1f" \
        $name $lead $input_setup $input_hold $read_setup]
}
set line [format "%s: %d macros, lead %.1f to %.1f ps; every macro path passes with a lead of %.1f to %.1f ps" \
    $corner [llength $leads] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $floor $ceiling]
puts $out $line
puts $line
close $out

source flow/scripts/load.tcl
open_stage floorplan
source $build/floorplan/pins.tcl

# SUPPLY NETS
# The partitions' VDD and VSS pins join the same nets as the top's cells.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and the M5 and M6 straps serve the top's rows and stop at the partitions,
# whose outlines block M1 to M6. M7 straps stand between the reserved tracks, and
# the M9 straps become the top's supply pins.
# The sign-off drop analysis draws each partition's whole current from the middle
# of its M6 pins. So every free group of M7 tracks holds a strap pair, and M8 and
# M9 pairs repeat every few microns: the M6 run to the nearest M7 strap and the M7
# run to the nearest M8 strap stay short.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width [dict get $m7_strap width] -spacing [dict get $m7_strap spacing] \
    -pitch $plan_m7_pitch -offset $plan_m7_offset
add_pdn_stripe -grid top -layer M8 -width [dict get $m8_strap width] -spacing [dict get $m8_strap spacing] \
    -pitch [dict get $m8_strap pitch] -offset [dict get $m8_strap offset]
add_pdn_stripe -grid top -layer M9 -width [dict get $m9_strap width] -spacing [dict get $m9_strap spacing] \
    -pitch [dict get $m9_strap pitch] -offset [dict get $m9_strap offset]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m67_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m89_cut_pitch

# PARTITION GRID
# Each partition takes its supply from its M6 pins through the top's M7 straps.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_masters
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m67_cut_pitch

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
save_stage power
write_def $build/power/power.def

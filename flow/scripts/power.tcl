source flow/scripts/load.tcl
open_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M6 straps become the partition's supply pins, which the top feeds from above.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRIDS
# A fakeram_32x46 draws about 5 mW in 6 by 11 um, and the core straps at 5.4 um
# cross it with a single pair, so its current dropped 2% on that one M5 strap.
# Its own M5 straps at 2.16 um take it to 0.7%. The first pair stands 0.9 um
# inside the west edge, clear of the pins of a macro in R0.
define_pdn_grid -name small_macros -voltage_domains CORE -macro -cells fakeram_32x46 -halo $macro_halo
add_pdn_stripe -grid small_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.9
add_pdn_connect -grid small_macros -layers {M4 M5}
add_pdn_connect -grid small_macros -layers {M5 M6}

# Elsewhere the M5 straps cross the macros and drop onto their M4 supply bars.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
save_stage power

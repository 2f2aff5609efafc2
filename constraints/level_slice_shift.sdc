# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST PINS
# Shift holds both test inputs high, so every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# DERATES, DRIVE AND LOAD
source [file join [file dirname [info script]] common.sdc]
# The SRAM has a typical view only, so its delays take a 10% derate in place of the 5% of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# PARTITION PORTS
# The top keeps 4 ns (40% of the shift period) on the far side of each port, the scan ports included.
set reset_inputs [get_ports rst_n]
set box_inputs [get_ports {box_valid box_data*}]
set box_outputs [get_ports {box_taken read_done read_buffer}]
set fill_inputs [get_ports {fill_valid fill_first fill_buffer fill_data*}]
set fill_outputs [get_ports fill_done]
set result_inputs [get_ports res_credit]
set result_outputs [get_ports {res_valid res_data*}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

set partition_inputs [concat $reset_inputs $box_inputs $fill_inputs $result_inputs $scan_inputs]
set partition_outputs [concat $box_outputs $fill_outputs $result_outputs $scan_outputs]
set_input_delay {*}$core -max 4000 $partition_inputs
set_input_delay {*}$core -min 0 $partition_inputs
set_output_delay {*}$core -max 4000 $partition_outputs
set_output_delay {*}$core -min 0 $partition_outputs

# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST PINS
# Shift holds both test inputs high, so every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# DERATES, DRIVE AND LOAD
source [file join [file dirname [info script]] common.sdc]
# The SRAMs have a typical view only, so their delays take a 10% derate in place of the 5% of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_32x46}]

# CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# PARTITION PORTS
# The top keeps 4 ns (40% of the shift period) on the far side of each port, the scan ports included.
set reset_inputs [get_ports rst_n]
set command_inputs [get_ports {cmd_valid cmd_fill cmd_data*}]
set command_outputs [get_ports {cmd_credit* fill_grant}]
set config_inputs [get_ports cfg_*]
set slice_inputs [get_ports {slice_box_taken* slice_read_done* slice_read_buffer* slice_fill_done* slice_res_valid* slice_res_data*}]
set slice_outputs [get_ports {box_valid* box_data* res_credit*}]
set stream_inputs [get_ports out_ready]
set stream_outputs [get_ports {out_valid out_data* out_last out_user*}]
set status_outputs [get_ports {dir_state* dir_refs* status_idle status_fill_held}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

set partition_inputs [concat $reset_inputs $command_inputs $config_inputs $slice_inputs $stream_inputs $scan_inputs]
set partition_outputs [concat $command_outputs $slice_outputs $stream_outputs $status_outputs $scan_outputs]
set_input_delay {*}$core -max 4000 $partition_inputs
set_input_delay {*}$core -min 0 $partition_inputs
set_output_delay {*}$core -max 4000 $partition_outputs
set_output_delay {*}$core -min 0 $partition_outputs

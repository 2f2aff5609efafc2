# CLOCKS
# lite_clk is clk divided by two in the SoC with rising edges aligned, so both start at time zero and are timed together.
create_clock -name clk -period 714 [get_ports clk]
create_clock -name lite_clk -period 1428 [get_ports lite_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST PINS
# Scan is off in functional use, so both test inputs are held low.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# DERATES, DRIVE AND LOAD
source [file join [file dirname [info script]] common.sdc]

# CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set lite [at_mean_arrival lite_clk]

# RESET PINS
# rst_n is asynchronous and reaches only the first stage of its synchronizer, so its delay there is bounded by one clk period.
set_max_delay -ignore_clock_latency 714 -from [get_ports rst_n]
# The synchronizer takes rst_n at any time, so rst_n has no hold check.
set_false_path -hold -from [get_ports rst_n]
# lite_rst_n is asynchronous and reaches only the first stage of its synchronizer, so its delay there is bounded by one lite_clk period.
set_max_delay -ignore_clock_latency 1428 -from [get_ports lite_rst_n]
# The synchronizer takes lite_rst_n at any time, so lite_rst_n has no hold check.
set_false_path -hold -from [get_ports lite_rst_n]

# DESCRIPTOR PORT
set desc_inputs [get_ports {desc_valid desc_data*}]
set desc_outputs [get_ports desc_ready]
set_input_delay {*}$core -max 300 $desc_inputs
set_input_delay {*}$core -min 0 $desc_inputs
set_output_delay {*}$core -max 300 $desc_outputs
set_output_delay {*}$core -min 0 $desc_outputs

# FILL PORT
# 357 ps is the revised floorplan's budget, stricter than the first one's 285 ps, so that the change order only moves pins.
set fill_inputs [get_ports {fill_valid fill_data* fill_last fill_user*}]
set fill_outputs [get_ports fill_ready]
set_input_delay {*}$core -max 357 $fill_inputs
set_input_delay {*}$core -min 0 $fill_inputs
set_output_delay {*}$core -max 357 $fill_outputs
set_output_delay {*}$core -min 0 $fill_outputs

# RESULT STREAM
# 393 ps is the revised floorplan's budget, stricter than the first one's 285 ps, so that the change order only moves pins.
set result_inputs [get_ports res_tready]
set result_outputs [get_ports {res_tvalid res_tdata* res_tlast res_tuser*}]
set_input_delay {*}$core -max 393 $result_inputs
set_input_delay {*}$core -min 0 $result_inputs
set_output_delay {*}$core -max 393 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# REGISTER PORT
set register_inputs [get_ports {axil_awvalid axil_awaddr* axil_awprot* axil_wvalid axil_wdata* axil_wstrb* axil_bready axil_arvalid axil_araddr* axil_arprot* axil_rready}]
set register_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid axil_rdata* axil_rresp*}]
set_input_delay {*}$lite -max 714 $register_inputs
set_input_delay {*}$lite -min 0 $register_inputs
set_output_delay {*}$lite -max 714 $register_outputs
set_output_delay {*}$lite -min 0 $register_outputs

# SCAN PORTS
set_input_delay {*}$core -max 357 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 357 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# CLOCKS
# Both clocks shift at 100 MHz from a common edge.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name lite_clk -period 10000 [get_ports lite_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST PINS
# Shift holds both test inputs high, so every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# DERATES, DRIVE AND LOAD
source [file join [file dirname [info script]] common.sdc]

# CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set lite [at_mean_arrival lite_clk]

# RESET PINS
# rst_n is asynchronous and reaches only the first stage of its synchronizer, so its delay there is bounded by one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n]
# The synchronizer takes rst_n at any time, so rst_n has no hold check.
set_false_path -hold -from [get_ports rst_n]
# lite_rst_n is asynchronous and reaches only the first stage of its synchronizer, so its delay there is bounded by one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports lite_rst_n]
# The synchronizer takes lite_rst_n at any time, so lite_rst_n has no hold check.
set_false_path -hold -from [get_ports lite_rst_n]

# SCAN PORTS
set_input_delay {*}$core -max 4000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 4000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# The functional ports are idle in shift. They keep a 4 ns budget so that no path is left untimed before the chains are stitched.
set core_inputs [get_ports {desc_valid desc_data* fill_valid fill_data* fill_last fill_user* res_tready}]
set core_outputs [get_ports {desc_ready fill_ready res_tvalid res_tdata* res_tlast res_tuser*}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set register_inputs [get_ports {axil_awvalid axil_awaddr* axil_awprot* axil_wvalid axil_wdata* axil_wstrb* axil_bready axil_arvalid axil_araddr* axil_arprot* axil_rready}]
set register_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid axil_rdata* axil_rresp*}]
set_input_delay {*}$lite -max 4000 $register_inputs
set_input_delay {*}$lite -min 0 $register_inputs
set_output_delay {*}$lite -max 4000 $register_outputs
set_output_delay {*}$lite -min 0 $register_outputs

# sunangel_fe, scan shift mode (ps, fF)

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 21 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM libraries have a typical view only, so their own delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeram7_256x32}]

# Test controls
# Shift holds both high: the scan muxes take SI and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Clock crossings
# The shift clocks come from separate tester channels and stay asynchronous, and chains never mix them.
# The bound keeps the functional crossing paths, which still reach D pins, within one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold has no meaning between unrelated edges.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Asynchronous resets
# Both resets stay released during shift but are still asynchronous inputs, bounded like the crossings.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Hold is left to the synchronizers.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Every port at half the shift period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_side [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_req_valid ring_req_write ring_req_addr[*] ring_req_wdata[*] scan_in[72]}]
set ring_outputs [get_ports {ring_req_ready ring_rsp_valid ring_rsp_rdata[*] ring_rsp_error scan_out[72]}]
set core_inputs {}
set core_outputs {}
for {set chain 0} {$chain < 72} {incr chain} {
    lappend core_inputs "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
}
lappend core_inputs rx_data[*] rx_valid[*] rx_marker[*] test_mode scan_en
lappend core_outputs tx_data[*] tx_valid[*] tx_marker[*] frame_pulse
set_input_delay {*}$outside -max 5000 [get_ports $core_inputs]
set_input_delay {*}$outside -min 0 [get_ports $core_inputs]
set_output_delay {*}$outside -max 5000 [get_ports $core_outputs]
set_output_delay {*}$outside -min 0 [get_ports $core_outputs]
set_input_delay {*}$ring_side -max 5000 $ring_inputs
set_input_delay {*}$ring_side -min 0 $ring_inputs
set_output_delay {*}$ring_side -max 5000 $ring_outputs
set_output_delay {*}$ring_side -min 0 $ring_outputs

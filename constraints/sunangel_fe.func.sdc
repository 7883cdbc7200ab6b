# sunangel_fe, functional mode (ps, fF)

# Speed grade, 1410 unless GRADE names another
if {[info exists ::env(GRADE)]} {
    set grade $::env(GRADE)
} else {
    set grade 1410
}
set period [dict get {1410 709 1500 666} $grade]

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register-ring clock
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
# Both are held low in use, which parks the scan muxes on D and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Clock crossings
# clk and ring_clk are asynchronous and meet only in the ring FIFOs and the reset handshake, each through a
# two-flop synchronizer. The Gray pointer bits are held within one core period of each other.
set_max_delay $period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins {*first_stage*/D}]
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_pins {*first_stage*/D}]
# A FIFO entry is written two read clocks before its pointer arrives, so its word may take two core periods
# into the core clock and one ring period into the ring clock.
set_max_delay [expr {2 * $period}] -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold has no meaning between unrelated edges.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Asynchronous resets
# rst_n and ring_rst_n are asserted asynchronously and released through the reset synchronizers.
# Their delay is bounded to one core period so that every synchronizer sees the release in the same cycle.
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Hold is left to the synchronizers, which take either edge at any time.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Receive links
set_input_delay {*}$outside -max 280 [get_ports {rx_data[*] rx_valid[*] rx_marker[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rx_data[*] rx_valid[*] rx_marker[*]}]

# Transmit links
set_output_delay {*}$outside -max 320 [get_ports {tx_data[*] tx_valid[*] tx_marker[*]}]
set_output_delay {*}$outside -min 0 [get_ports {tx_data[*] tx_valid[*] tx_marker[*]}]

# Frame pulse to the neighboring cores
set_output_delay {*}$outside -max 390 [get_ports frame_pulse]
set_output_delay {*}$outside -min 0 [get_ports frame_pulse]

# Scan ports of the core-clock chains 0 to 71, taken like the links beside them
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 72} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max 280 [get_ports $core_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$outside -max 320 [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$outside -max 280 [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en}]

# Register-ring host port
set ring_side [at_mean_arrival ring_clk]
set_input_delay {*}$ring_side -max 5000 [get_ports {ring_req_valid ring_req_write ring_req_addr[*] ring_req_wdata[*] scan_in[72]}]
set_input_delay {*}$ring_side -min 0 [get_ports {ring_req_valid ring_req_write ring_req_addr[*] ring_req_wdata[*] scan_in[72]}]
set_output_delay {*}$ring_side -max 5000 [get_ports {ring_req_ready ring_rsp_valid ring_rsp_rdata[*] ring_rsp_error scan_out[72]}]
set_output_delay {*}$ring_side -min 0 [get_ports {ring_req_ready ring_rsp_valid ring_rsp_rdata[*] ring_rsp_error scan_out[72]}]

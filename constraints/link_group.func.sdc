# link_group, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM libraries have a typical view only, so their own delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]

# Test controls
# The layout leaves both free (TEST_CONTROLS_FREE), so that scan_en gets a buffer tree and the shift paths
# get hold repair.
if {![info exists ::env(TEST_CONTROLS_FREE)]} {
    # Clock gates follow their enables in use
    set_case_analysis 0 [get_ports test_mode]
    # Scan muxes take D in use
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# Timing views of the partition are written without drivers, since a driver would be counted into every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Receive links
set_input_delay {*}$outside -max 340 [get_ports {rx_data[*] rx_valid[*] rx_marker[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rx_data[*] rx_valid[*] rx_marker[*]}]

# Transmit links
set_output_delay {*}$outside -max 370 [get_ports {tx_data[*] tx_valid[*] tx_marker[*]}]
set_output_delay {*}$outside -min 0 [get_ports {tx_data[*] tx_valid[*] tx_marker[*]}]

# Aligned port to the spine register
set_output_delay {*}$outside -max 450 [get_ports {align_data[*] align_valid[*] align_marker[*]}]
set_output_delay {*}$outside -min 0 [get_ports {align_data[*] align_valid[*] align_marker[*]}]

# Broadcast from the spine
set_input_delay {*}$outside -max 450 [get_ports {bcast_data[*] bcast_valid[*] bcast_marker[*]}]
set_input_delay {*}$outside -min 0 [get_ports {bcast_data[*] bcast_valid[*] bcast_marker[*]}]

# Sequencer strobes
set_input_delay {*}$outside -max 450 [get_ports {seq_frame seq_hold seq_swap}]
set_input_delay {*}$outside -min 0 [get_ports {seq_frame seq_hold seq_swap}]

# Monitor
set_output_delay {*}$outside -max 450 [get_ports {mon_sync[*] mon_marker[*] mon_hec_error[*] mon_range_error[*] mon_marker_mismatch[*]}]
set_output_delay {*}$outside -min 0 [get_ports {mon_sync[*] mon_marker[*] mon_hec_error[*] mon_range_error[*] mon_marker_mismatch[*]}]

# Register ring
# The ring stop decodes a flit before its register, while reg_out_* leave from flops, so the input side
# takes 50 ps of the output side's share. The top keeps its 191 ps between the two.
set_input_delay {*}$outside -max 400 [get_ports {reg_in_valid reg_in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {reg_in_valid reg_in_data[*]}]
set_output_delay {*}$outside -max 500 [get_ports {reg_out_valid reg_out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {reg_out_valid reg_out_data[*]}]

# Reset from the top's pipeline, fanned out to every register here
set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan and test ports
set_input_delay {*}$outside -max 340 [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$outside -max 370 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# link_group, functional mode (ps, fF)

# Speed grade: the period and the port budgets, 1410 unless GRADE names another
# The 1500 grade takes its 43 ps from both sides of each boundary, from the paths that release 1.0 measured.
if {[info exists ::env(GRADE)]} {
    set grade $::env(GRADE)
} else {
    set grade 1410
}
set budgets {
    1410 {period 709 rx 340 rx_hold 0 tx 370 align 450 bcast 470 seq 450 mon 450 reg_in 400 reg_out 500 rst 300}
    1500 {period 666 rx 340 rx_hold -25 tx 370 align 410 bcast 470 seq 420 mon 410 reg_in 380 reg_out 470 rst 300}
}
set budget [dict get $budgets $grade]

# Core clock
create_clock -name clk -period [dict get $budget period] [get_ports clk]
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
# At 1.5 GHz the receive and scan inputs take their hold from 25 ps before the mean. The block's port reference
# that sign-off's fast corner takes stood up to 15 ps before the partitions' mean there, and the top has room
# for hold delay only in the link-edge strips, which carry the broadcast.
set_input_delay {*}$outside -max [dict get $budget rx] [get_ports {rx_data[*] rx_valid[*] rx_marker[*]}]
set_input_delay {*}$outside -min [dict get $budget rx_hold] [get_ports {rx_data[*] rx_valid[*] rx_marker[*]}]

# Transmit links
set_output_delay {*}$outside -max [dict get $budget tx] [get_ports {tx_data[*] tx_valid[*] tx_marker[*]}]
set_output_delay {*}$outside -min 0 [get_ports {tx_data[*] tx_valid[*] tx_marker[*]}]

# Aligned port to the spine register
set_output_delay {*}$outside -max [dict get $budget align] [get_ports {align_data[*] align_valid[*] align_marker[*]}]
set_output_delay {*}$outside -min 0 [get_ports {align_data[*] align_valid[*] align_marker[*]}]

# Broadcast from the spine
set_input_delay {*}$outside -max [dict get $budget bcast] [get_ports {bcast_data[*] bcast_valid[*] bcast_marker[*]}]
set_input_delay {*}$outside -min 0 [get_ports {bcast_data[*] bcast_valid[*] bcast_marker[*]}]

# Sequencer strobes
set_input_delay {*}$outside -max [dict get $budget seq] [get_ports {seq_frame seq_hold seq_swap}]
set_input_delay {*}$outside -min 0 [get_ports {seq_frame seq_hold seq_swap}]

# Monitor
set_output_delay {*}$outside -max [dict get $budget mon] [get_ports {mon_sync[*] mon_marker[*] mon_hec_error[*] mon_range_error[*] mon_marker_mismatch[*]}]
set_output_delay {*}$outside -min 0 [get_ports {mon_sync[*] mon_marker[*] mon_hec_error[*] mon_range_error[*] mon_marker_mismatch[*]}]

# Register ring
# The ring stop decodes a flit before its register, while reg_out_* leave from flops, so the input side
# takes 50 ps of the output side's share. The top keeps 191 ps between the two at 709 ps, 184 ps at 666 ps.
set_input_delay {*}$outside -max [dict get $budget reg_in] [get_ports {reg_in_valid reg_in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {reg_in_valid reg_in_data[*]}]
set_output_delay {*}$outside -max [dict get $budget reg_out] [get_ports {reg_out_valid reg_out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {reg_out_valid reg_out_data[*]}]

# Reset from the top's pipeline, fanned out to every register here
set_input_delay {*}$outside -max [dict get $budget rst] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan and test ports
set_input_delay {*}$outside -max [dict get $budget rx] [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -min [dict get $budget rx_hold] [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$outside -max [dict get $budget tx] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

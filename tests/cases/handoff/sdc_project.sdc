# sdc_case, functional mode, with port budgets from the mean clock arrival (ps, fF)

create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 340 [get_ports d]
set_input_delay {*}$outside -min 0 [get_ports d]
set_output_delay {*}$outside -max 370 [get_ports q]
set_output_delay {*}$outside -min 0 [get_ports q]

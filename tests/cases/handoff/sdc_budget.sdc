# sdc_case, functional mode, with 10 ps off the output budget (ps, fF)

set_units -time ps -capacitance fF

current_design sdc_case
create_clock -name clk -period 709.0000 [get_ports {clk}]
set_clock_uncertainty -setup 21.0000 clk
set_clock_uncertainty -hold 8.0000 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {capture_reg/CLK}] [get_ports {d}]
set_input_delay 340.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {capture_reg/CLK}] [get_ports {d}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {capture_reg/CLK}] [get_ports {q}]
set_output_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {capture_reg/CLK}] [get_ports {q}]
set_load -pin_load 10.0000 [get_ports {q}]

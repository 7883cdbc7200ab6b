# Fault case: the functional constraints with the core clock at 559 ps instead of 709, which the longest paths miss
source constraints/sunangel_fe.func.sdc
create_clock -name clk -period 559 [get_ports clk]

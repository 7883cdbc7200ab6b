# Fault case: the functional constraints with the clock cells inside u_group3 40% slower, so its port registers see the clock late
source constraints/sunangel_fe.func.sdc
set_timing_derate -early 1.4 -clock -cell_delay [get_cells u_group3/*]
set_timing_derate -late 1.4 -clock -cell_delay [get_cells u_group3/*]

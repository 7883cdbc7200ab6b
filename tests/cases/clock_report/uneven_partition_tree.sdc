# Fault case: the partition's functional constraints with the clock gate of link column 0 twice as slow, so that column sees the clock late
source constraints/link_group.func.sdc
set_timing_derate -early 2.0 -clock -cell_delay [get_cells {g_column[0].u_column.u_gate.u_icg}]
set_timing_derate -late 2.0 -clock -cell_delay [get_cells {g_column[0].u_column.u_gate.u_icg}]

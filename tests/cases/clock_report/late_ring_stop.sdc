# Fault case: the functional constraints with the ring stop's clock branch three times as slow, so its
# registers beside u_group0's ring input see the clock far after the partitions
source constraints/sunangel_fe.func.sdc
set_timing_derate -early 3.0 -clock -cell_delay [get_cells clock_ring_stop*]
set_timing_derate -late 3.0 -clock -cell_delay [get_cells clock_ring_stop*]

# Fault case: the top's functional constraints with the strip lanes' drivers and repeaters twice as slow, so the strip hops arrive late
source constraints/sunangel_fe.func.sdc
set_timing_derate -late 2.0 -cell_delay [get_cells spine_strip_*]

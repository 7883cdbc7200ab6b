# Bounds of the top's routed ECO beside the sign-off constraints

source [file join $::env(PROJECT) flow sunangel_fe partition_budgets.tcl]

# Core-clock scan inputs
# The ECO reads the constraints before it extracts the wires, so the ports' mean-arrival reference falls on a
# register that may clock off the mean on the extracted wires, where sign-off's does not. At 1.5 GHz the
# difference was 24 ps at the fast corner, measured on one layout, and the repair left the scan inputs into
# the top's own chains and into the partitions' chains short of hold in the fast corner's own timing. Their
# hold is taken that much earlier here.
if {$::env(ECO_INPUT_HOLD_PS) != 0} {
    set inputs [get_ports $::core_scan_in]
    puts "Core-clock scan inputs: [llength $inputs]"
    set_input_delay {*}$::outside -min [expr {-$::env(ECO_INPUT_HOLD_PS)}] $inputs
}

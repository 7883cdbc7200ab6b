# Bounds of the top's routed ECO beside the sign-off constraints

source [file join $::env(PROJECT) flow sunangel_fe partition_budgets.tcl]

# Input ports' hold
# The ECO times both corners in one session, where the ports' mean-arrival reference falls on a register that
# may clock later at the fast corner than the one that a session of that corner alone takes, as sign-off's
# does. At 1.5 GHz the difference was 15 ps (run boundary-clock-targets), and the repair left the receive
# ports 5 ps short of hold in the fast corner's own timing. The inputs' hold is taken that much earlier here.
if {$::env(ECO_INPUT_HOLD_PS) != 0} {
    set inputs [get_ports [concat {rx_data[*] rx_valid[*] rx_marker[*] test_mode scan_en} $::core_scan_in]]
    set_input_delay {*}$::outside -min [expr {-$::env(ECO_INPUT_HOLD_PS)}] $inputs
}

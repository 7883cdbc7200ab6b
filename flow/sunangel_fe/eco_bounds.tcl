# Bounds of the top's routed ECO beside the sign-off constraints

source [file join $::env(PROJECT) flow sunangel_fe partition_budgets.tcl]

# Scan inputs of the top's own chains
# The ECO times both corners in one session, where the ports' mean-arrival reference falls on a register that
# may clock later at the fast corner than the one that a session of that corner alone takes, as sign-off's
# does. At 1.5 GHz the difference was 15 ps (run boundary-clock-targets), and the repair left the scan inputs
# of the top's own chains 9 ps short of hold in the fast corner's own timing. Their hold is taken that much
# earlier here. The partition's inputs carry their own hold budget.
if {$::env(ECO_INPUT_HOLD_PS) != 0} {
    set inputs {}
    foreach port [get_ports $::core_scan_in] {
        set ends [get_fanout -from $port -endpoints_only -only_cells]
        if {[llength [lsearch -all -inline -not -glob [lmap cell $ends { get_full_name $cell }] u_group*]]} {
            lappend inputs $port
        }
    }
    puts "Scan inputs of the top's own chains: [llength $inputs]"
    if {[llength $inputs]} {
        set_input_delay {*}$::outside -min [expr {-$::env(ECO_INPUT_HOLD_PS)}] $inputs
    }
}

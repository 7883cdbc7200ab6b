# Bounds of the top's routed ECO beside the sign-off constraints

source [file join $::env(PROJECT) flow sunangel_fe partition_budgets.tcl]

# Port reference of each clock
# The constraints were read on the extracted wires, and the ports' budgets count from the register that
# clocks nearest the mean at both corners together. Each corner's offset of that register from its own
# mean is the difference between the repair's port timing and that of a sign-off session of the corner.
foreach clock {clk ring_clk} {
    set reference [lindex [at_mean_arrival $clock] 3]
    if {$reference eq ""} {
        error "no port reference of $clock: the clock tree is not seen as built"
    }
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set mean [::clock_arrival::mean $pins]
        if {![dict exists $pins $reference]} {
            error "the port reference of $clock, [get_full_name $reference], is no sink at the $corner corner"
        }
        puts [format "Port reference of %s at the %s corner: %s, %+.1f ps from the mean of %d registers" \
            $clock $corner [get_full_name $reference] [expr {[dict get $pins $reference] - $mean}] [dict size $pins]]
    }
}

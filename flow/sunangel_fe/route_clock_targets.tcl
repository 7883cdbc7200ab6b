# After global routing: the repair, drive floors of the broadcast and delay cells for any clock branch left
# early

# Repair on global-route wires
# The stage's own repair is off (SKIP_INCREMENTAL_REPAIR), and this one follows its steps with the repair
# settings of the clock tree stage. With the stock call, hold repair also padded ends that met the margin,
# and put hold buffers on nearly every output port (1,116 of them at 1.5 GHz, run top-port-reference), which
# cost their paths 76 ps of setup at the slow corner.
source $::env(REPAIR_HOOK)
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing_helper {*}$::hold_repair_args
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Broadcast drive floors
# The repair at global route may size the broadcast's drivers and repeaters, and its area recovery took some
# of them down to INVx1 and BUFx3 where the estimate showed slack. Their routed hops then came out up to 100 ps
# longer. Each goes back to at least the size that its lane was laid out with.
set broadcast_vt [expr {[info exists ::env(BROADCAST_VT)] && $::env(BROADCAST_VT) ne "" ? $::env(BROADCAST_VT) : "L"}]
set floors [list {*_west} 11 INVx11_ASAP7_75t_$broadcast_vt {*_east} 11 INVx11_ASAP7_75t_$broadcast_vt \
    {*_in_gap*} 12 BUFx12f_ASAP7_75t_L {*_gap*} 12 BUFx12f_ASAP7_75t_$broadcast_vt {*_trunk*} 6 BUFx6f_ASAP7_75t_L]
global_route -start_incremental
set restored 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spine_* $name]} continue
    foreach {pattern floor master} $floors {
        if {![string match $pattern $name]} continue
        if {[regexp {x(\d+)} [[$inst getMaster] getName] -> drive] && $drive < $floor} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            incr restored
        }
        break
    }
}
puts "Broadcast cells back at their floor: $restored"

# Clock branches
# Global-route wires read the long clock branches up to 150 ps later than the routed ones (run
# boundary-clock-targets), while placement estimates come within a delay cell or two of them. A branch that
# still reads early here is early once routed as well, so it gets cells, and a branch that reads late keeps its
# own. The routed ECO repairs any hold miss that the cells open.
source [file join $::env(PROJECT) flow sunangel_fe clock_targets.tcl]
estimate_parasitics -global_routing
aim_branches -global_routing 0.0 1
detailed_placement
global_route -end_incremental
write_guides $::env(RESULTS_DIR)/route.guide

# After global routing: delay cells for any clock branch that global routing left early
# Global-route wires read the long clock branches 10 to 150 ps later than the routed ones (run
# boundary-clock-targets), while placement estimates come within a delay cell of them. A branch that still reads
# early here is early once routed as well, so it gets cells, and a branch that reads late keeps its own. The
# cells are routed incrementally, and the routed ECO repairs any hold miss that they open.
source [file join $::env(PROJECT) flow sunangel_fe clock_targets.tcl]
global_route -start_incremental
estimate_parasitics -global_routing
aim_branches -global_routing 0.0 1
detailed_placement
global_route -end_incremental
write_guides $::env(RESULTS_DIR)/route.guide

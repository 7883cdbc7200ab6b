# After the clock tree: partition insertion delay, port budgets against the tree, then timing repair

estimate_parasitics -placement

source [file join $::env(PROJECT) flow sunangel_fe clock_targets.tcl]

# Branch targets, first pass
# Every branch starts early: the column's registers and relays by the partitions' own insertion delay, the
# ring stop by the trunk it skips. A second pass after global routing sets them on their targets again.
aim_branches -placement 0.0
tune_branches

set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)
source $::env(REPAIR_HOOK)

estimate_parasitics -placement
repair_timing_helper {*}$::hold_repair_args
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Broadcast drivers free for the repair at global route
# The lanes' repeaters, drivers and nets were held through placement and the tree so that nothing moved them
# out of their lanes. From here the repair may size the cells. Their nets stay held: buffering them at global
# route took up to 1,165 buffers, and the detours around those left setup worse.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spine_* [$inst getName]]} {
        $inst setDoNotTouch 0
        $inst setPlacementStatus PLACED
    }
}

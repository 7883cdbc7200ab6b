# After the clock tree: port budgets against the tree, then timing repair

set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

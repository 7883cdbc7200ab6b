# Timing ECO on a routed level: the router's own repair on extracted wires at the slow and fast corners,
# which routes each round's edits and extracts again, and takes back a round that loses

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
# The flow's list of cells not to use: without it the slew repair strung up to six HB1xp67 delay cells on
# a strip net of the broadcast, and left it 370 ps short.
set_dont_use $::env(DONT_USE)
read_db $::env(ROUTED)
# The constraints are read on the extracted wires, as sign-off reads them, since their port budgets take the
# register that clocks nearest the mean as it is timed when they are read. Read before extraction, the ports'
# reference fell on a register 12.9 ps (slow corner) and 10.0 ps (fast corner) before the mean once the wires
# were extracted (release 1.4's 1.5 GHz layout).
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The level's own bounds for the repair alone, such as the top's side of the partition budgets
if {[info exists ::env(ECO_CONSTRAINTS)] && $::env(ECO_CONSTRAINTS) ne ""} {
    source $::env(ECO_CONSTRAINTS)
}

# Under case analysis the repair leaves the test-mode and scan-enable trees alone, and sign-off read ten pins
# of each over the slew limit (0.41 and 0.34 ns against 0.32). Here the ports are free but their paths are
# false, so that only the design rules see their trees.
unset_case_analysis [get_ports {test_mode scan_en}]
set_false_path -from [get_ports {test_mode scan_en}]

# The broadcast lanes' nets and repeaters were held through placement and routing so that nothing moved them
# out of their lanes. With their routes in place the repair may buffer or size those that miss a limit.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 0
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] && [string match spine_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}

# Margins in ps and in percent of the slew limit. The repair's own extraction read the broadcast about 10 ps
# better than sign-off did, and one repeater input 0.2% over the slew limit that it saw as met.
# Every net is extracted in full, as sign-off extracts them. The repair first routes late long nets again on
# faster layers, which on the relayed top took the broadcast out of its lanes and left 4,412 violations and
# 1,587 open connections before the first round, so that step is skipped.
repair_routed_timing -setup_margin 15 -hold_margin $::env(ECO_HOLD_MARGIN) -skip_layers \
    -extract_args [list -exact -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -design_args [list -slew_margin 5]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(REPAIRED)

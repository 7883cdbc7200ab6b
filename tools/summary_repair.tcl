# Timing repair after the summary-register ECO: the router's own repair on extracted wires at both corners,
# held to the ECO's cells and the nets on their pins, so that no cell of the start moves or changes size

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
# SLVT stays out, since the 1.5 GHz top stands just under its share.
set_dont_use [concat $::env(DONT_USE) *_ASAP7_75t_SL]
read_db $::env(PATCHED)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_CONSTRAINTS)

# Cells that the ECO added, and the nets on their pins
set block [ord::get_db_block]
set added [dict create]
set list [open $::env(ADDED)]
foreach name [split [read $list] "\n"] {
    if {$name ne ""} {
        dict set added $name 1
    }
}
close $list
set free_nets [dict create]
set held_insts {}
set firm_insts {}
foreach inst [$block getInsts] {
    if {[dict exists $added [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set free_nets [[$iterm getNet] getName] 1
            }
        }
        continue
    }
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend firm_insts $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts "summary repair: [dict size $added] cells and [dict size $free_nets] nets free, [llength $held_insts] cells held"

repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -skip_layers \
    -extract_args [list -exact -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -design_args [list -slew_margin 5]

foreach inst $held_insts {
    $inst setDoNotTouch 0
}
foreach inst $firm_insts {
    $inst setPlacementStatus PLACED
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(REPAIRED)

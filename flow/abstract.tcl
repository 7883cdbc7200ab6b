# Partition views for the top from the routed partition: one Liberty view for the corner of this session,
# and with the slow one the LEF abstract. Views are written from the SDC without port drivers.

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(RESULTS)/6_final.odb
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/link_group_$corner.spef
read_spef $views/link_group_$corner.spef

set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(PROJECT)/constraints/link_group.func.sdc

write_timing_model -library_name link_group_$corner $views/link_group_$corner.lib

# Mean clock latency behind the clock pin at a few slews, which the top's tree aims its port registers at
set table [open $views/link_group_clock_$corner.txt w]
foreach slew {0 20 40 60 80 100} {
    set_input_transition $slew [get_ports clk]
    puts $table [format "%d %.2f" $slew [mean_clock_arrival clk]]
}
close $table
set_input_transition 0 [get_ports clk]

if {$corner eq "slow"} {
    # Abstract: every routing layer closed over the block, but M6 open in the top's bands
    write_abstract_lef -bloat_occupied_layers $views/link_group.closed.lef

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set width [expr {double([[$block getDieArea] dx]) / $dbu}]
    set height [expr {double([[$block getDieArea] dy]) / $dbu}]
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M6"} {
            lappend bands [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
    set closed_m6 {}
    set from 0.0
    foreach band [lsort -real -index 0 $bands] {
        lassign $band bottom top
        lappend closed_m6 [format "     RECT  0 %.3f %.3f %.3f ;" $from $width $bottom]
        set from $top
    }
    lappend closed_m6 [format "     RECT  0 %.3f %.3f %.3f ;" $from $width $height]

    set input [open $views/link_group.closed.lef]
    set output [open $views/link_group.lef w]
    set in_obs 0
    set in_m6 0
    while {[gets $input line] >= 0} {
        if {[string trim $line] eq "OBS"} {
            set in_obs 1
        } elseif {$in_obs && [string match "*LAYER M6 ;*" $line]} {
            puts $output $line
            puts $output [join $closed_m6 \n]
            set in_m6 1
            continue
        } elseif {$in_m6 && [string match "*RECT*" $line]} {
            continue
        } else {
            set in_m6 0
        }
        puts $output $line
    }
    close $input
    close $output
    puts "M6 bands open in the abstract: [llength $bands]"
}

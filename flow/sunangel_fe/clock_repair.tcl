# After the clock tree: partition insertion delay, port budgets against the tree, then timing repair

estimate_parasitics -placement

# Insertion delay of the partition's own tree, from its view's max_clock_tree_path at the given slew
proc partition_insertion {slew} {
    set lib_file [lsearch -inline -glob $::env(ADDITIONAL_LIBS) *link_group_slow.lib]
    set text [read [set channel [open $lib_file]]]
    close $channel
    regexp {lu_table_template\(template_2\)[^\}]*index_1\("([^"]+)"\)} $text -> index
    regexp {max_clock_tree_path;\s*cell_rise\(template_2\)\s*\{\s*values\("([^"]+)"\)} $text -> values
    set index [split $index ,]
    set values [split $values ,]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Mean clock arrival at the column's registers
proc mean_register_arrival {column} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins -clock clk] {
        set name [get_full_name $pin]
        if {![info exists ::register_column($name)] || $::register_column($name) != $column} continue
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}

# Column of each register, by the nearest tap as when the trunk was built
foreach pin [all_registers -clock_pins -clock clk] {
    set name [get_full_name $pin]
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    set x [lindex [$inst getLocation] 0]
    set nearest 0
    foreach column {0 1 2 3} {
        set tap [lindex [[[ord::get_db_block] findInst clock_registers$column] getLocation] 0]
        set best [lindex [[[ord::get_db_block] findInst clock_registers$nearest] getLocation] 0]
        if {abs($x - $tap) < abs($x - $best)} { set nearest $column }
    }
    set ::register_column($name) $nearest
}

# The partition clock pins must lead the column's registers by the partition's insertion delay. Delay cells
# go ahead of the column's registers, one at a time, until they are within half a cell of that lead. The
# trunk reaches the partition pins first, so the registers' side is the only one that needs it.
set delay_cell BUFx2_ASAP7_75t_R
foreach column {0 1 2 3} {
    set partition_pin [lindex [get_pins -of_objects [get_nets -of_objects [get_pins clock_partitions$column/Y]] -filter "direction == input"] 0]
    set location [[[ord::get_db_block] findInst clock_registers$column] getLocation]
    set location [lmap value $location { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }]
    for {set step 0} {$step < 16} {incr step} {
        set insertion [partition_insertion [get_property $partition_pin slew_max_rise]]
        set lead [expr {[mean_register_arrival $column] - [get_property $partition_pin arrival_max_rise]}]
        puts [format "Column %d: registers %.1f ps after the partition pins, insertion %.1f ps" $column $lead $insertion]
        if {$lead > $insertion - 12} break
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins clock_registers$column/A] -location $location \
            -buffer_name clock_delay$column -net_name clock_delay${column}_out
        estimate_parasitics -placement
    }
}

set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)
source $::env(REPAIR_HOOK)

estimate_parasitics -placement
repair_timing_helper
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

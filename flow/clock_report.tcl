# Clock arrival at the registers of each level alone, or of the flat design when flat_timing.tcl sources it

set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)

if {$level ne "flat"} {
    set started [clock milliseconds]
    foreach lib $::env(LIBS) {
        read_liberty $lib
    }
    read_db $::env(CLOCK_DATABASE)
    read_spef $::env(CLOCK_SPEF)

    # The partition alone is timed from its clock pin as its timing views are, without the SDC's port drivers.
    if {$level eq "link_group"} {
        set ::timing_view 1
    }
    set ::clock_tree_built 1
    read_sdc $::env(CLOCK_SDC)
    set_propagated_clock [all_clocks]
}

# Arrival of the rising edge of clk, midway between early and late as for the port budgets
proc arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

# Count, least, greatest and mean arrival, and their spread
proc spread {arrivals} {
    set values [dict values $arrivals]
    if {![llength $values]} {
        error "no clock pins to measure"
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list [llength $values] $low $high $mean [expr {$high - $low}]
}

# Registers beside partition pins: those that the inputs reach and those that drive the outputs, on both sides
proc beside {inputs outputs} {
    set cells {}
    if {[llength $inputs]} {
        lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells]
        lappend cells {*}[get_fanin -to $inputs -startpoints_only -only_cells]
    }
    if {[llength $outputs]} {
        lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells]
        lappend cells {*}[get_fanout -from $outputs -endpoints_only -only_cells]
    }
    lsort -unique [lmap cell $cells { get_full_name $cell }]
}

# Mean arrival over the named registers that are flops
proc mean_of {flops names} {
    set total 0.0
    set count 0
    foreach name $names {
        if {[dict exists $flops $name]} {
            set total [expr {$total + [dict get $flops $name]}]
            incr count
        }
    }
    if {!$count} {
        return none
    }
    expr {$total / $count}
}

proc figure {value} {
    if {$value eq "none"} {
        return none
    }
    format %.1f $value
}

# Clock pins by kind
set flops {}
set memories {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set instance [get_property $pin instance]
    if {[get_property $instance is_memory]} {
        dict set memories [get_full_name $pin] [arrival $pin]
    } elseif {[get_property $instance ref_name] ne "link_group"} {
        dict set flops [get_full_name $instance] [arrival $pin]
    }
}

set input_patterns {bcast_* seq_* reg_in_* rst_n scan_in*}
set output_patterns {align_* mon_* reg_out_* scan_out*}
set clock_figures [list corner $corner level $level]

if {$level eq "link_group"} {
    # Partition alone, from its own clock pin
    lassign [spread $flops] count low high mean skew
    lappend clock_figures flops $count flop_min_ps [figure $low] flop_max_ps [figure $high] \
        flop_mean_ps [figure $mean] skew_ps [figure $skew]
    lassign [spread $memories] count low high mean
    lappend clock_figures memory_pins $count memory_min_ps [figure $low] memory_max_ps [figure $high] \
        memory_mean_ps [figure $mean]
    set port_registers [beside [get_ports $input_patterns] [get_ports $output_patterns]]
    lappend clock_figures port_flops [llength $port_registers] port_mean_ps [figure [mean_of $flops $port_registers]]
} else {
    # Partition instances: modules in the flat design, blocks in the top alone
    if {$level eq "flat"} {
        set instances [get_cells -filter "is_hierarchical == 1" u_group*]
    } else {
        set instances [get_cells u_group*]
    }
    set groups [lsort [lmap instance $instances { get_full_name $instance }]]
    if {[llength $groups] != 8} {
        error "expected eight partition instances, found [llength $groups]"
    }

    # The top's own flops
    set top_flops [dict filter $flops script {name value} { expr {![string match u_group* $name]} }]
    lassign [spread $top_flops] count low high mean skew
    lappend clock_figures top_flops $count top_flop_min_ps [figure $low] top_flop_max_ps [figure $high] \
        top_flop_mean_ps [figure $mean] top_skew_ps [figure $skew]

    if {$level eq "flat"} {
        puts [format "%-9s %8s %8s %8s %8s %8s %8s %8s" partition pin inside outside gap "flop min" "flop max" skew]
    } else {
        puts [format "%-9s %8s %8s %8s" partition pin outside room]
    }
    foreach group $groups {
        set inputs [get_pins [lmap pattern $input_patterns { string cat $group / $pattern }]]
        set outputs [get_pins [lmap pattern $output_patterns { string cat $group / $pattern }]]
        set inside {}
        set outside {}
        # The ring also joins neighboring partitions directly, and their registers count on neither side.
        foreach name [beside $inputs $outputs] {
            if {[string match $group/* $name]} {
                lappend inside $name
            } elseif {![string match u_group* $name]} {
                lappend outside $name
            }
        }
        set inside_mean [mean_of $flops $inside]
        set outside_mean [mean_of $flops $outside]
        set pin [arrival [get_pins $group/clk]]
        lappend clock_figures ${group}_clock_pin_ps [figure $pin] ${group}_outside_ps [figure $outside_mean]

        if {$level eq "sunangel_fe"} {
            # The partition's insertion delay at which its port registers would match the top's
            set room [expr {$outside_mean eq "none" ? "none" : $outside_mean - $pin}]
            lappend clock_figures ${group}_room_ps [figure $room]
            puts [format "%-9s %8s %8s %8s" $group [figure $pin] [figure $outside_mean] [figure $room]]
            continue
        }

        set own [dict filter $flops script {name value} { string match $group/* $name }]
        lassign [spread $own] count low high mean skew
        set gap [expr {$inside_mean eq "none" || $outside_mean eq "none" ? "none" : $inside_mean - $outside_mean}]
        lappend clock_figures ${group}_inside_ps [figure $inside_mean] ${group}_gap_ps [figure $gap] \
            ${group}_flop_mean_ps [figure $mean] ${group}_skew_ps [figure $skew]
        puts [format "%-9s %8s %8s %8s %8s %8s %8s %8s" $group [figure $pin] [figure $inside_mean] \
            [figure $outside_mean] [figure $gap] [figure $low] [figure $high] [figure $skew]]
    }
    # Every register beside a partition port, against the mean of the eight partitions
    if {$level eq "flat"} {
        set partition_total 0.0
        foreach group $groups {
            set partition_total [expr {$partition_total + [lindex [spread [dict filter $flops script {name value} \
                { string match $group/* $name }]] 3]}]
        }
        set partition_mean [expr {$partition_total / [llength $groups]}]
        set offsets {}
        foreach group $groups {
            set inputs [get_pins [lmap pattern $input_patterns { string cat $group / $pattern }]]
            set outputs [get_pins [lmap pattern $output_patterns { string cat $group / $pattern }]]
            foreach name [beside $inputs $outputs] {
                if {![string match u_group* $name] && [dict exists $flops $name]} {
                    dict set offsets $name [expr {[dict get $flops $name] - $partition_mean}]
                }
            }
        }
        if {![dict size $offsets]} {
            error "no registers beside the partition ports"
        }
        set ordered [lsort -real -stride 2 -index 1 $offsets]
        lassign [lrange $ordered 0 1] earliest earliest_offset
        lassign [lrange $ordered end-1 end] latest latest_offset
        lappend clock_figures partition_mean_ps [figure $partition_mean] port_registers [dict size $offsets] \
            port_register_min_ps [figure $earliest_offset] port_register_max_ps [figure $latest_offset] \
            port_register_earliest $earliest port_register_latest $latest
        set listing [open [file rootname $::env(CLOCK_SUMMARY)].offsets w]
        foreach {name value} $ordered {
            puts $listing "$name [figure $value]"
        }
        close $listing
    }
    if {[dict size $memories]} {
        lassign [spread $memories] count low high mean
        lappend clock_figures memory_pins $count memory_min_ps [figure $low] memory_max_ps [figure $high] \
            memory_mean_ps [figure $mean]
    }
}

if {$level ne "flat"} {
    set status [open /proc/self/status]
    regexp {VmHWM:\s+(\d+) kB} [read $status] -> peak
    close $status
    lappend clock_figures run_time_s [expr {([clock milliseconds] - $started) / 1000}] \
        peak_memory_mb [expr {$peak / 1024}]
}

# Every clock pin's arrival beside the summary
set listing [open [file rootname $::env(CLOCK_SUMMARY)].arrivals w]
foreach {name value} [lsort -stride 2 -index 0 [concat $flops $memories]] {
    puts $listing "$name [figure $value]"
}
close $listing

set summary [open $::env(CLOCK_SUMMARY) w]
foreach {name value} $clock_figures {
    puts $summary "$name $value"
    puts "$name $value"
}
close $summary

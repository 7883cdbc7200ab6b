# Broadcast hops and the top's side of each partition boundary at the slow corner, against the partition's budgets

set step $::env(HOP_STEP)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(HOP_DATABASE)
set ::clock_tree_built 1

set input_groups {bcast {bcast_*} seq {seq_*} reg_in {reg_in_*} rst_n {rst_n}}
set output_groups {align {align_*} mon {mon_*} reg_out {reg_out_*} scan_out {scan_out*}}

# Boundary groups that this session judges: scan_out is sampled only in the shift mode, every other group in the
# functional one
if {[info exists ::env(HOP_GROUPS)]} {
    set judged $::env(HOP_GROUPS)
} else {
    set judged [concat [dict keys $input_groups] [dict keys $output_groups]]
}

proc figure {value} {
    if {$value eq "none"} {
        return none
    }
    format %.1f $value
}

# Partition alone: the mean clock arrival at its registers and the budget of each port group, both as its SDC
# sets them. The partition is timed from its clock pin, as its timing views are.
if {$step eq "partition"} {
    read_spef $::env(HOP_SPEF)
    set ::timing_view 1
    read_sdc $::env(HOP_SDC)

    # Budgets as the constraints were read, one for each group
    set constraints [file rootname $::env(HOP_SUMMARY)].sdc
    write_sdc -digits 3 $constraints
    set budgets {}
    set input [open $constraints]
    while {[gets $input line] >= 0} {
        if {![regexp {^set_(input|output)_delay (\S+) .*\[get_ports \{([^\}]*)\}\]$} $line -> direction value ports]} {
            continue
        }
        if {[string match "* -min *" $line]} {
            continue
        }
        set patterns [expr {$direction eq "input" ? $input_groups : $output_groups}]
        foreach port $ports {
            dict for {group pattern} $patterns {
                if {[string match $pattern $port]} {
                    dict set budgets $group [format %.1f $value] 1
                }
            }
        }
    }
    close $input

    # Worst slack behind each budget, from the ports of an input group and to those of an output group
    set figures {}
    foreach {direction patterns} [list -from $input_groups -to $output_groups] {
        dict for {group pattern} $patterns {
            set path [lindex [find_timing_paths -path_delay max $direction [get_ports $pattern]] 0]
            lappend figures slack_${group}_ps [expr {$path eq "" ? "none" : [figure [get_property $path slack]]}]
        }
    }

    # The mean at a few slews on the clock pin, since the top's tree gives the pin some 20 ps and that alone moves
    # the mean by several ps
    lappend figures period_ps [figure [get_property [get_clocks clk] period]]
    foreach slew {0 20 40 60 80 100} {
        set_input_transition $slew [get_ports clk]
        lappend figures mean_clock_arrival_at_${slew}_ps [figure [mean_clock_arrival clk]]
    }
    foreach group [concat [dict keys $input_groups] [dict keys $output_groups]] {
        if {![dict exists $budgets $group]} {
            error "the partition's SDC sets no -max delay on the $group ports"
        }
        if {[dict size [dict get $budgets $group]] != 1} {
            error "the $group ports have several budgets: [dict keys [dict get $budgets $group]]"
        }
        lappend figures budget_${group}_ps [dict keys [dict get $budgets $group]]
    }
    set summary [open $::env(HOP_SUMMARY) w]
    foreach {name value} $figures {
        puts $summary "$name $value"
        puts "$name $value"
    }
    close $summary
    exit
}

# Top on global-route or extracted wires. The constraints come after the wires, so that the port budgets
# count from the register that clocks nearest the mean on them.
source $::env(PLATFORM_DIR)/setRC.tcl
set wires $::env(HOP_WIRES)
if {$wires eq "global_route"} {
    estimate_parasitics -global_routing
} else {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}
read_sdc $::env(HOP_SDC)

set partition {}
set input [open $::env(HOP_PARTITION)]
while {[gets $input line] >= 0} {
    dict set partition {*}$line
}
close $input
set period [get_property [get_clocks clk] period]
if {abs($period - [dict get $partition period_ps]) > 0.05} {
    error "the top's clock period is $period ps and the partition's [dict get $partition period_ps] ps"
}

# Clock arrival and slew midway between early and late, as the port budgets count them
proc midway {pin {quantity arrival}} {
    expr {([get_property $pin ${quantity}_min_rise] + [get_property $pin ${quantity}_max_rise]) / 2}
}

# Mean clock arrival at each partition's registers: its clock pin here, and its own mean latency behind it at the
# slew that the pin has
set latencies {}
dict for {name value} $partition {
    if {[regexp {^mean_clock_arrival_at_(\d+)_ps$} $name -> slew]} {
        lappend latencies [list $slew $value]
    }
}
set latencies [lsort -real -index 0 $latencies]
proc latency_at {latencies slew} {
    foreach low [lrange $latencies 0 end-1] high [lrange $latencies 1 end] {
        lassign $low low_slew low_latency
        lassign $high high_slew high_latency
        if {$slew >= $low_slew && $slew <= $high_slew} {
            return [expr {$low_latency + ($high_latency - $low_latency) * ($slew - $low_slew) / ($high_slew - $low_slew)}]
        }
    }
    error "clock slew $slew ps at a partition is outside the partition's table"
}

set groups [lsort [lmap instance [get_cells u_group*] { get_full_name $instance }]]
if {[llength $groups] != 8} {
    error "expected eight partition instances, found [llength $groups]"
}
set mean {}
set clock_lines {}
foreach group $groups {
    set pin [get_pins $group/clk]
    set latency [latency_at $latencies [midway $pin slew]]
    dict set mean $group [expr {[midway $pin] + $latency}]
    lappend clock_lines [format "%-9s %9.1f %6.1f %8.1f %8.1f" $group [midway $pin] [midway $pin slew] $latency \
        [dict get $mean $group]]
}

# Relays and their lanes
# The first driver after each relay is named for its lane, link and field (spine_strip_s_link3_data26_west).
set block [ord::get_db_block]
set lanes {}
foreach inst [$block getInsts] {
    if {[regexp {^spine_([a-z]+)_[sn]?\d?_?link(\d+)_(data\d+|valid|marker)_(drive|west)$} [$inst getName] -> lane link field]} {
        dict set lanes $link,$field $lane
    }
}
set relays {}
set relay_of_port {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^g_channel\\?\[(\d)\\?\]\.u_relay\.relay_(data|valid|marker)\\?\[(\d+)\\?\]} $name -> channel field bit]} {
        continue
    }
    set link [expr {4 * $channel + ($field eq "data" ? $bit / 32 : $bit)}]
    if {$field eq "data"} {
        set lane_key $link,data[expr {$bit % 32}]
        set port "bcast_data\[[expr {32 * $link + $bit % 32}]\]"
    } else {
        set lane_key $link,$field
        set port "bcast_$field\[$link\]"
    }
    if {![dict exists $lanes $lane_key]} {
        error "no lane driver for relay $name"
    }
    set relay [sta::find_pin $name/CLK]
    dict set relays [get_full_name [sta::find_pin $name/D]] [list [dict get $lanes $lane_key] \
        [sta::find_pin [string map {u_relay.relay_ u_spine.spine_} $name]/CLK] $relay]
    dict set relay_of_port $port [list [dict get $lanes $lane_key] [get_full_name [get_cells -of_objects $relay]]]
}

# Latest arrival at each endpoint over the paths given, with the late arrival at the launching clock pin:
# {pin {arrival launch register}}
proc latest {paths} {
    set found {}
    foreach path $paths {
        set pin [get_full_name [get_property $path endpoint]]
        set arrival [get_property $path arrival]
        if {[dict exists $found $pin] && [lindex [dict get $found $pin] 0] >= $arrival} {
            continue
        }
        set register [get_cells -of_objects [get_property $path startpoint]]
        set clock [get_pins -of_objects $register -filter "is_register_clock == 1"]
        if {[llength $clock] != 1} {
            error "path to $pin starts at [get_full_name $register], which has no single clock pin"
        }
        dict set found $pin [list $arrival [get_property $clock arrival_max_rise] [get_full_name $register]]
    }
    return $found
}

# Hops, in the functional mode only
set measure_hops [expr {![info exists ::env(HOP_NO_HOPS)]}]
# Each hop counts from its data arrival at the pin to the mean clock arrival behind the pin: the partition's
# registers for a bcast pin and the relay's own clock pin for the first hop, which meets no port.
set budget [dict get $partition budget_bcast_ps]
set hops {}
set missing 0
if {$measure_hops} {
    set first [latest [find_timing_paths -path_delay max -from [lmap {pin relay} $relays { lindex $relay 1 }] \
        -to [lmap {pin relay} $relays { sta::find_pin $pin }] -group_path_count 1000000 -endpoint_path_count 2]]
    dict for {pin relay} $relays {
        lassign $relay lane spine clock
        if {![dict exists $first $pin]} {
            error "no timing path from [get_full_name $spine] to $pin"
        }
        lassign [dict get $first $pin] arrival launch start
        lappend hops [list $lane 1 $pin $arrival $launch [midway $clock]]
    }

    set bcast_pins [get_pins [lmap group $groups { string cat $group/bcast_* }]]
    set second [latest [find_timing_paths -path_delay max -to $bcast_pins -group_path_count 1000000 \
        -endpoint_path_count 2]]
    foreach pin $bcast_pins {
        set name [get_full_name $pin]
        if {![dict exists $second $name]} {
            incr missing
            continue
        }
        lassign [dict get $second $name] arrival launch start
        set group [lindex [split $name /] 0]
        set port [join [lrange [split $name /] 1 end] /]
        # A path that starts anywhere but the net's own relay is reported on its own.
        lassign [dict get $relay_of_port $port] lane relay
        if {$start ne $relay} {
            set lane other
        }
        lappend hops [list $lane 2 $name $arrival $launch [dict get $mean $group]]
    }
}

set worst {}
set counts {}
set over 0
foreach hop $hops {
    lassign $hop lane number pin arrival launch reference
    set used [expr {$arrival - $reference}]
    dict incr counts $lane,$number
    if {$used > $budget} {
        incr over
        dict incr counts $lane,$number,over
    }
    if {![dict exists $worst $lane,$number] || $used > [lindex [dict get $worst $lane,$number] 0]} {
        dict set worst $lane,$number [list $used [expr {$arrival - $launch}] [expr {$reference - $launch}] $pin]
    }
}

set titles {global_route "global-route wires" extracted "extracted wires"}
if {$measure_hops} {
    set lines [list "Broadcast hops at the slow corner on [dict get $titles $wires] of [file tail $::env(HOP_DATABASE)],\
        budget $budget ps"]
} else {
    set lines [list "No broadcast hops in this mode, on [dict get $titles $wires] of [file tail $::env(HOP_DATABASE)]"]
}
lappend lines [format "%-7s %3s %6s %5s %7s %7s %7s %7s  %s" lane hop count over delay offset used margin "worst pin"]
set figures [list hops [llength $hops] hops_missing $missing hops_over $over]
foreach lane {band strip channel other} {
    foreach number {1 2} {
        if {![dict exists $counts $lane,$number]} {
            if {$lane ne "other"} {
                lappend lines [format "%-7s %3d %6d" $lane $number 0]
            }
            continue
        }
        lassign [dict get $worst $lane,$number] used delay offset pin
        set count [dict get $counts $lane,$number]
        set lane_over [expr {[dict exists $counts $lane,$number,over] ? [dict get $counts $lane,$number,over] : 0}]
        lappend lines [format "%-7s %3d %6d %5d %7.1f %7.1f %7.1f %7.1f  %s" $lane $number $count $lane_over \
            $delay $offset $used [expr {$budget - $used}] $pin]
        lappend figures used_${lane}_${number}_ps [figure $used]
    }
}
lappend lines "" [format "%-9s %9s %6s %8s %8s" partition "clock pin" slew inside mean] {*}$clock_lines ""
foreach {name value} $figures {
    lappend lines "$name $value"
}

# Top's side of each boundary group
# Inputs: the latest data arrival at the pin less the partition's mean. Outputs: the time from the pin to the
# required time of whatever captures it, including setup, counted from the partition's mean one period on.
if {[info exists ::env(HOP_BOUNDARY)]} {
    set rows {}
    foreach {side groups_of_side} [list input $input_groups output $output_groups] {
        dict for {name pattern} $groups_of_side {
            if {$name ni $judged} continue
            set worst_time none
            set worst_pin ""
            foreach group $groups {
                foreach pin [get_pins -quiet $group/$pattern] {
                    foreach edge {rise fall} {
                        set arrival [get_property $pin arrival_max_$edge]
                        set slack [get_property $pin slack_max_$edge]
                        if {![string is double -strict $arrival] || ![string is double -strict $slack]
                            || abs($arrival) > 1e6 || abs($slack) > 1e6} {
                            continue
                        }
                        if {$side eq "input"} {
                            set time [expr {$arrival - [dict get $mean $group]}]
                        } else {
                            set time [expr {$period + [dict get $mean $group] - ($arrival + $slack)}]
                        }
                        if {$worst_time eq "none" || $time > $worst_time} {
                            set worst_time $time
                            set worst_pin [get_full_name $pin]
                        }
                    }
                }
            }
            lappend rows [list $name $side $worst_time [dict get $partition budget_${name}_ps] $worst_pin \
                [dict get $partition slack_${name}_ps]]
        }
    }

    set report [open $::env(HOP_BOUNDARY) w]
    puts $report "Top's side of each partition boundary at the slow corner on [dict get $titles $wires] of\
        [file tail $::env(HOP_DATABASE)], period [figure $period] ps, [file tail $::env(HOP_SDC)]"
    puts $report "Inside is the partition's own worst slack from or to the group's ports, timed as its views are."
    puts $report [format "%-9s %-7s %7s %7s %7s %7s  %s" group side used budget margin inside "worst pin"]
    foreach row $rows {
        lassign $row name side time limit pin inside
        if {$time eq "none"} {
            puts $report [format "%-9s %-7s %7s %7.1f %7s %7s" $name $side none $limit none $inside]
        } else {
            puts $report [format "%-9s %-7s %7.1f %7.1f %7.1f %7s  %s" $name $side $time $limit [expr {$limit - $time}] \
                $inside $pin]
        }
    }
    puts $report ""
    foreach row $rows {
        puts $report "top_side_[lindex $row 0]_ps [figure [lindex $row 2]]"
        lassign $row name side time limit
        puts $report "margin_${name}_ps [expr {$time eq "none" ? "none" : [figure [expr {$limit - $time}]]}]"
    }
    close $report
}

# Paths of the worst hop of each lane and of the worst pin of each group
set paths [file rootname $::env(HOP_SUMMARY)].paths
set output [open $paths w]
close $output
dict for {key value} $worst {
    report_checks -path_delay max -to [get_pins [lindex $value 3]] -fields {slew cap} -digits 1 >> $paths
}
if {[info exists ::env(HOP_BOUNDARY)]} {
    foreach row $rows {
        if {[lindex $row 4] ne ""} {
            report_checks -path_delay max -through [get_pins [lindex $row 4]] -fields {slew cap} -digits 1 >> $paths
        }
    }
}

# Hop report, written last so that a session that stops early leaves none
set report [open $::env(HOP_SUMMARY) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# Timing of the top with the eight partitions linked in as modules, one corner and mode a session

set started [clock milliseconds]

if {$::env(FLAT_STEP) eq "netlist"} {
    # Netlist of one routed level, and for the top the parasitics of its own wires
    read_db $::env(FLAT_DATABASE)
    write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(FLAT_NETLIST)

    if {[info exists ::env(FLAT_SPEF)]} {
        # The SPEF takes its units from Liberty, and without it every value comes out 1e9 too large.
        foreach lib $::env(LIBS) {
            read_liberty $lib
        }
        set parasitics $::env(FLAT_PARASITICS)
        if {$parasitics eq "extracted"} {
            extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
            write_spef $::env(FLAT_SPEF)
        } else {
            # Estimates for a top that is not routed yet, with the clock wires on M5 as its tree step sets them
            source $::env(PLATFORM_DIR)/setRC.tcl
            set_wire_rc -clock -layer M5
            estimate_parasitics -$parasitics -spef_file $::env(FLAT_SPEF)
        }
    }
    puts "Netlist written in [expr {([clock milliseconds] - $started) / 1000.0}] s"
    exit
}

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)

# Libraries of this corner
foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}

# Netlists, with the partition kept as a module so that its SPEF can be read under each instance
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(GROUP_NETLIST)
link_design -hier sunangel_fe

set groups [lsort [lmap instance [get_cells -filter "is_hierarchical == 1" u_group*] { get_full_name $instance }]]
if {[llength $groups] != 8} {
    error "expected eight partition instances, found [llength $groups]: $groups"
}

# Parasitics, with the partition's SPEF under every copy unless FLAT_SPEF_COPIES names fewer
read_spef $::env(TOP_SPEF)
set spef_copies $groups
if {[info exists ::env(FLAT_SPEF_COPIES)] && [string trim $::env(FLAT_SPEF_COPIES)] ne ""} {
    set spef_copies $::env(FLAT_SPEF_COPIES)
}
foreach group $spef_copies {
    if {$group ni $groups} {
        error "$group is not a partition copy"
    }
    read_spef -path $group $::env(GROUP_SPEF)
}
puts "Partition SPEF read under [llength $spef_copies] of [llength $groups] copies: $spef_copies"

# Drivers without parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set listed {unannotated {} partial {}}
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> found(unannotated)]} {
        set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> found(partial)]} {
        set section partial
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
        dict lappend listed $section $name
    } elseif {[string trim $line] ne ""} {
        error "annotation report: unexpected line '$line'"
    }
}
foreach section {unannotated partial} {
    if {![info exists found($section)] || [llength [dict get $listed $section]] != $found($section)} {
        error "annotation report: the $section drivers listed do not match their count"
    }
}

# Classes by level. A driver whose net reaches no other pin or port is an unconnected output, which the
# router leaves without a wire, so it has nothing to extract. Every other driver must have parasitics.
set levels [linsert $groups 0 top]
set classes {unconnected loaded partial}
foreach class $classes {
    foreach level $levels {
        set drivers($class,$level) 0
    }
}
set listing {}
foreach {section names} $listed {
    foreach name $names {
        set driver [get_pins -quiet $name]
        if {$driver eq ""} {
            set driver [get_ports -quiet $name]
        }
        if {[llength $driver] != 1} {
            error "annotation report: driver $name not found"
        }
        set level [lindex [split $name /] 0]
        if {$level ni $groups} {
            set level top
        }
        if {$section eq "partial"} {
            set class partial
        } else {
            set ends 0
            foreach net [get_nets -quiet -of_objects $driver] {
                incr ends [llength [get_pins -quiet -of_objects $net]]
                incr ends [llength [get_ports -quiet -of_objects $net]]
            }
            set class [expr {$ends > 1 ? "loaded" : "unconnected"}]
        }
        incr drivers($class,$level)
        lappend listing "$class $name"
    }
}

set table [format "%-12s %-9s" class explained]
foreach level [concat $levels total] {
    append table [format " %8s" $level]
}
foreach class $classes {
    append table \n[format "%-12s %-9s" $class [expr {$class eq "unconnected" ? "yes" : "no"}]]
    set total 0
    foreach level $levels {
        append table [format " %8d" $drivers($class,$level)]
        incr total $drivers($class,$level)
    }
    append table [format " %8d" $total]
    set class_count($class) $total
}
puts "Drivers without parasitics, $corner corner, $mode mode\n$table"
set report [open $::env(FLAT_DRIVERS) w]
puts $report "Drivers without parasitics, $corner corner, $mode mode\n$table\n"
puts $report [join $listing \n]
close $report

# Constraints of the mode, on the built trees
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Whole design
set figures [list corner $corner mode $mode top_database [file tail $::env(TOP_DATABASE)] \
    top_parasitics $::env(TOP_PARASITICS) unannotated_drivers $found(unannotated) \
    unannotated_unconnected $class_count(unconnected) unannotated_loaded $class_count(loaded) \
    partially_annotated_drivers $found(partial)]
lappend figures setup_slack_ps [format %.1f [worst_slack -max]]
lappend figures setup_tns_ps [format %.1f [total_negative_slack -max]]
lappend figures hold_slack_ps [format %.1f [worst_slack -min]]
lappend figures hold_tns_ps [format %.1f [total_negative_slack -min]]

# Paths through the partition pins, by interface
set interfaces {
    bcast {bcast_*}
    align {align_*}
    seq {seq_*}
    mon {mon_*}
    reg_in {reg_in_*}
    reg_out {reg_out_*}
    rx {rx_*}
    tx {tx_*}
    reset {rst_n}
    test {test_mode scan_en scan_in* scan_out*}
}
set boundary {}
foreach {interface patterns} $interfaces {
    set pins {}
    foreach group $groups {
        foreach pattern $patterns {
            lappend pins {*}[get_pins -quiet $group/$pattern]
        }
    }
    lappend boundary {*}$pins
    foreach {check delay} {setup max hold min} {
        set slacks [lmap path [find_timing_paths -path_delay $delay -through $pins] { get_property $path slack }]
        set worst [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]
        lappend figures crossing_${check}_slack_${interface}_ps $worst
    }
}

set paths $::env(FLAT_PATHS)
report_checks -path_delay max -through $boundary -group_path_count 20 -format end -digits 1 > $paths
report_checks -path_delay min -through $boundary -group_path_count 20 -format end -digits 1 >> $paths
report_checks -path_delay max -through $boundary -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay min -through $boundary -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay min_max -group_path_count 3 -digits 1 >> $paths

# Clock arrival through both trees, in the functional mode only
if {[info exists ::env(CLOCK_SUMMARY)]} {
    set ::env(CLOCK_LEVEL) flat
    set ::env(CLOCK_CORNER) $corner
    source $::env(PROJECT)/flow/clock_report.tcl
}

# Summary, written last so that a session that stops early leaves none
set status [open /proc/self/status]
regexp {VmHWM:\s+(\d+) kB} [read $status] -> peak
close $status
lappend figures run_time_s [expr {([clock milliseconds] - $started) / 1000}]
lappend figures peak_memory_mb [expr {$peak / 1024}]
set summary [open $::env(FLAT_SUMMARY) w]
foreach {name value} $figures {
    puts $summary "$name $value"
    puts "$name $value"
}
close $summary

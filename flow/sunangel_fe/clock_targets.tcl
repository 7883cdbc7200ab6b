# Clock branch targets against the partitions' mean, and the delay cells that set them

# Mean insertion delay of the partition's own tree at the given slew, from the table written beside its views
proc partition_insertion {slew} {
    set lib_file [lsearch -inline -glob $::env(ADDITIONAL_LIBS) *link_group_slow.lib]
    set table [open [file join [file dirname $lib_file] link_group_clock_slow.txt]]
    set points [lmap line [split [string trim [read $table]] \n] { split $line }]
    close $table
    foreach low [lrange $points 0 end-1] high [lrange $points 1 end] {
        lassign $low x0 y0
        lassign $high x1 y1
        if {$slew <= $x1 || $high eq [lindex $points end]} {
            return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        }
    }
}

# Arrival at the slow corner, midway between early and late as the port budgets count it
# The layout's sessions hold both corners, where a pin's early arrival is the fast corner's, so the slow
# scene's figures are read from its arrival report.
proc slow_arrival {pin} {
    set scene [expr {[llength [sta::scenes]] > 1 ? [list -scene slow] : {}}]
    sta::redirect_string_begin
    sta::report_arrival {*}$scene $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]: $text"
    }
    expr {($early + $late) / 2}
}

# Register clock pins below a clock net, through the tree's buffers and clock gates
proc branch_sinks {net} {
    set sinks {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set outputs [lmap out [$inst getITerms] { expr {[$out isOutputSignal] ? $out : [continue]} }]
        if {[string match ICG* [$master getName]] || ([llength $outputs] == 1 && [string match BUF* [$master getName]])} {
            foreach out $outputs {
                if {[$out getNet] ne "NULL"} { lappend sinks {*}[branch_sinks [$out getNet]] }
            }
        } elseif {[[$term getMTerm] getName] eq "CLK"} {
            lappend sinks [sta::find_pin "[$inst getName]/CLK"]
        }
    }
    return $sinks
}

# Mean clock arrival at the eight partitions' registers: each clock pin and the partition's own latency behind it
proc partitions_mean {} {
    set total 0.0
    set pins [get_pins u_group*/clk]
    foreach pin $pins {
        set total [expr {$total + [slow_arrival $pin] + [partition_insertion [get_property $pin slew_max_rise]]}]
    }
    expr {$total / [llength $pins]}
}

# The top's registers beside a partition port: those that drive a partition input and those that take a
# partition output
proc port_registers {} {
    if {![info exists ::port_register_names]} {
        set inputs [get_pins {u_group*/bcast_* u_group*/seq_* u_group*/reg_in_* u_group*/rst_n u_group*/scan_in*}]
        set outputs [get_pins {u_group*/align_* u_group*/mon_* u_group*/reg_out_* u_group*/scan_out*}]
        set cells [concat [get_fanin -to $inputs -startpoints_only -only_cells] \
            [get_fanout -from $outputs -endpoints_only -only_cells]]
        set ::port_register_names {}
        foreach cell $cells {
            dict set ::port_register_names [get_full_name $cell] 1
        }
    }
    return $::port_register_names
}

# Mean clock arrival at a branch's port registers, or at all its registers where none is beside a port, less
# the partitions' mean
proc branch_offset {branch column} {
    set sinks [branch_sinks [[[[ord::get_db_block] findInst $branch] findITerm Y] getNet]]
    if {![llength $sinks]} {
        error "no registers below $branch"
    }
    set beside [lmap pin $sinks {
        expr {[dict exists [port_registers] [get_full_name [get_cells -of_objects $pin]]] ? $pin : [continue]}
    }]
    if {[llength $beside]} {
        set sinks $beside
    }
    set total 0.0
    foreach pin $sinks {
        set total [expr {$total + [slow_arrival $pin]}]
    }
    return [expr {$total / [llength $sinks] - [partitions_mean]}]
}

# Branch targets from the partitions' mean, in ps
# Column registers aim at the mean. The relays aim earlier, which gives their second hop the time that their
# first hop has spare, as far as the 25 ps that a register beside a port may stand from the mean allows with
# the spread of a relay branch. The specification derives them by lane and grade. The ring stop's branch and
# the counter branches leave their column's tap as the column's registers do, and aim at the mean as they do.
set ::relay_targets {
    1410 {strip -15 band -15}
    1500 {strip -20 band -15}
}
set ::grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 1410}]
proc clock_branches {} {
    set branches {}
    foreach column {0 1 2 3} {
        lappend branches clock_registers$column $column 0.0
        foreach lane {strip band} {
            if {[[ord::get_db_block] findInst clock_relays_${lane}$column] ne "NULL"} {
                lappend branches clock_relays_${lane}$column $column [dict get $::relay_targets $::grade $lane]
            }
        }
        if {[[ord::get_db_block] findInst clock_counters$column] ne "NULL"} {
            lappend branches clock_counters$column $column 0.0
        }
    }
    lappend branches clock_ring_stop 0 0.0
}

# Delay cells ahead of a branch, the last one first
proc delay_chain {branch} {
    set chain {}
    set net [[[[ord::get_db_block] findInst $branch] findITerm A] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match ${branch}_delay* [[$driver getInst] getName]]} break
        lappend chain [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $chain
}

# add_delays BRANCH,COUNT: delay cells ahead of the branch, at its buffer
proc add_delays {branch count} {
    set block [ord::get_db_block]
    set location [lmap value [[$block findInst $branch] getLocation] { expr {$value / double([$block getDbUnitsPerMicron])} }]
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $branch/A] -location $location \
            -buffer_name ${branch}_delay -net_name ${branch}_delay_out
    }
}

# drop_delays BRANCH,COUNT: the branch takes its clock from ahead of its last COUNT delay cells
proc drop_delays {branch count} {
    set chain [delay_chain $branch]
    if {$count > [llength $chain]} {
        puts "$branch has [llength $chain] delay cells left to drop, not $count"
        set count [llength $chain]
    }
    if {!$count} {
        return 0
    }
    set feed [[[lindex $chain [expr {$count - 1}]] findITerm A] getNet]
    set input [[[ord::get_db_block] findInst $branch] findITerm A]
    $input disconnect
    $input connect $feed
    foreach inst [lrange $chain 0 [expr {$count - 1}]] {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {[llength [$output getITerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
    return $count
}

# aim_branches PARASITICS,SHIFT,ADD_ONLY: each branch within a delay cell of its target plus SHIFT, from the
# given estimate, and late rather than early. A cell takes about 17 ps at the slow corner. With ADD_ONLY a
# branch that reads late keeps its cells.
proc aim_branches {parasitics shift {add_only 0}} {
    set step 17.5
    foreach {branch column target} [clock_branches] {
        set target [expr {$target + $shift}]
        for {set round 0} {$round < 3} {incr round} {
            set offset [branch_offset $branch $column]
            set cells [expr {int(ceil(($target - $offset) / $step - 0.1))}]
            if {$cells < 0} {
                set cells [expr {int(ceil(($target - $offset) / $step))}]
            }
            puts [format "%s: %.1f ps from the partitions' mean, target %.1f, %+d delay cells" $branch $offset \
                $target $cells]
            if {$cells > 0} {
                add_delays $branch $cells
            } elseif {$cells < 0 && !$add_only} {
                if {![drop_delays $branch [expr {-$cells}]]} break
            } else {
                break
            }
            estimate_parasitics $parasitics
        }
    }
}

# tune_branches: the delay cells of a branch that is late turn LVT one at a time, each a few ps faster, while
# that brings the branch nearer its target. The cells keep their footprint, so nothing moves.
proc tune_branches {} {
    foreach {branch column target} [clock_branches] {
        set offset [branch_offset $branch $column]
        foreach inst [delay_chain $branch] {
            if {$offset - $target < 1.5} break
            set master [$inst getMaster]
            set faster [[ord::get_db] findMaster [string map {_R _L} [$master getName]]]
            if {$faster eq "NULL" || $faster eq $master} continue
            $inst swapMaster $faster
            set next [branch_offset $branch $column]
            if {abs($next - $target) >= abs($offset - $target)} {
                $inst swapMaster $master
                break
            }
            set offset $next
        }
        puts [format "%s: %.1f ps from the partitions' mean, target %.1f" $branch $offset $target]
    }
}

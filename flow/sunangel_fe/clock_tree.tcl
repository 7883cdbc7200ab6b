# Before the clock tree: a balanced trunk to one tap per partition column

# Clock wires go on M5, whose resistance is far below the platform's estimate for clock nets.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set ::trunk_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]

# Column regions off
# The tree builder legalizes its buffers and ours outside every region, since they are no region's members,
# so with the column regions kept the whole tree stood in the channels between columns and in the west
# channel. The regions have served placement by now.
foreach group [$block getGroups] {
    set region [$group getRegion]
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} { odb::dbRegion_destroy $region }
}

set clock_net [[$block findBTerm clk] getNet]

# Partition clock pins by column
set columns {}
foreach term [$clock_net getITerms] {
    set inst [$term getInst]
    if {![[$inst getMaster] isBlock]} continue
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    dict lappend columns $x $term
}
set column_x [lsort -integer [dict keys $columns]]
if {[llength $column_x] != 4} {
    error "expected four partition columns on clk, found [llength $column_x]"
}

# Central channel, between the rows
set south_top 0
set north_bottom [[$block getDieArea] yMax]
foreach x $column_x {
    foreach term [dict get $columns $x] {
        set box [[$term getInst] getBBox]
        if {[[$term getInst] getOrient] eq "R0"} {
            set south_top [expr {max($south_top, [$box yMax])}]
        } else {
            set north_bottom [expr {min($north_bottom, [$box yMin])}]
        }
    }
}
set trunk_y [expr {($south_top + $north_bottom) / 2}]

proc trunk_buffer {name x y input_net} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $::trunk_master $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output_net [odb::dbNet_create $block ${name}_out]
    $output_net setSigType CLOCK
    [$inst findITerm Y] connect $output_net
    return $output_net
}

# Buffers every 50 um at most along a straight run, ending on one at the far end
proc trunk_run {name x0 y0 x1 y1 input_net} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {max(1, int(ceil($length / (50.0 * $::dbu))))}]
    set net $input_net
    for {set i 1} {$i <= $steps} {incr i} {
        set x [expr {$x0 + ($x1 - $x0) * $i / double($steps)}]
        set y [expr {$y0 + ($y1 - $y0) * $i / double($steps)}]
        set net [trunk_buffer ${name}_$i $x $y $net]
    }
    return $net
}

# Sinks of the top on the clock net, which move below the taps
set sinks {}
foreach term [$clock_net getITerms] {
    if {[[[$term getInst] getMaster] isBlock]} continue
    lappend sinks $term
}

# Root from the clock port up the west channel and east along the central channel to the middle of the die.
# The two halves below the middle mirror each other, so every tap is the same number of buffers and microns
# from the port.
set port_box [[[$block findBTerm clk] getBPins] getBBox]
set port_y [expr {([lindex [$port_box ll] 1] + [lindex [$port_box ur] 1]) / 2}]
set port_x [lindex [$port_box ur] 0]
set centre_x [expr {([lindex $column_x 1] + [lindex $column_x 2]) / 2}]
foreach term [$clock_net getITerms] { $term disconnect }
set corner_net [trunk_run clock_root $port_x $port_y $port_x $trunk_y $clock_net]
set centre_net [trunk_run clock_spine $port_x $trunk_y $centre_x $trunk_y $corner_net]

# H-tree in one dimension: centre to the quarter points, then to the column taps
set tap_nets {}
foreach half {0 1} {
    set pair [lrange $column_x [expr {2 * $half}] [expr {2 * $half + 1}]]
    set quarter_x [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
    set quarter_net [trunk_run clock_half$half $centre_x $trunk_y $quarter_x $trunk_y $centre_net]
    foreach x $pair {
        lappend tap_nets [trunk_run clock_column[llength $tap_nets] $quarter_x $trunk_y $x $trunk_y $quarter_net]
    }
}

# Each tap drives its column's two partition clock pins through one buffer, and its registers through
# another, which the tree builder grows a tree below. The delay that the partitions' own trees add is put on
# the register side after the tree is built.
set ::register_nets {}
foreach x $column_x tap_net $tap_nets column {0 1 2 3} {
    set partition_net [trunk_buffer clock_partitions$column $x $trunk_y $tap_net]
    foreach term [dict get $columns $x] { $term connect $partition_net }
    lappend ::register_nets [trunk_buffer clock_registers$column $x $trunk_y $tap_net]
}

# Relay branches
# The broadcast relays of each column get two branches of their own off the same tap, one for the link-edge
# strips and one for the bands, so that each kind can be clocked at its own target after the tree is built.
# They split from the partitions' clock at the tap, as the column's registers do.
source [file join $::env(PROJECT) flow outline.tcl]
set die_height [[$block getDieArea] yMax]
set strip_height [expr {round($link_strip_um * $::dbu)}]
set ::relay_nets {}
set ::relay_branches {}
set ::column_x $column_x
set ::trunk_y $trunk_y
set ::tap_nets $tap_nets
proc relay_net {column lane} {
    if {![dict exists $::relay_branches $column,$lane]} {
        set x [lindex $::column_x $column]
        set net [trunk_buffer clock_relays_${lane}$column $x $::trunk_y [lindex $::tap_nets $column]]
        dict set ::relay_branches $column,$lane $net
        lappend ::relay_nets $net
    }
    return [dict get $::relay_branches $column,$lane]
}

# Counter branches
# The link monitors' error counters sit behind a clock gate each, whose own tree put them 86 to 88 ps after
# the top's other registers at the slow corner and 47 to 48 ps at the fast one while the gates hung on the
# column's register tree (release 1.4, run top-port-reference). They are 1,088 of the top's 5,902 registers,
# so they drew the mean of the top's registers, from which its port budgets count, 18 to 19 ps after the
# partitions' mean at the slow corner and 9 to 11 ps at the fast one. Each column's counter gates take their
# clock from a branch of their own off the tap, which starts ahead of the register branch's delay cells and
# has a shallower tree, and is set on the partitions' mean as the others are.
set ::counter_nets {}
set ::counter_branches {}
proc counter_net {column} {
    if {![dict exists $::counter_branches $column]} {
        set x [lindex $::column_x $column]
        set net [trunk_buffer clock_counters$column $x $::trunk_y [lindex $::tap_nets $column]]
        dict set ::counter_branches $column $net
        lappend ::counter_nets $net
    }
    return [dict get $::counter_branches $column]
}

# Registers go to the nearest tap by x, relays to their lane's branch, counter gates to their column's counter
# branch. The west channel's logic goes to column 0.
proc nearest_column {x column_x} {
    set nearest 0
    foreach tap $column_x column {0 1 2 3} {
        if {abs($x - $tap) < abs($x - [lindex $column_x $nearest])} { set nearest $column }
    }
    return $nearest
}
set ring_stop_gate {}
foreach term $sinks {
    set inst [$term getInst]
    set box [$inst getBBox]
    set nearest [nearest_column [$box xMin] $column_x]
    if {[string match g_channel*u_relay.relay_* [$inst getName]]} {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set lane [expr {$y < $strip_height || $y > $die_height - $strip_height ? "strip" : "band"}]
        $term connect [relay_net $nearest $lane]
    } elseif {[string match u_stop.* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        set ring_stop_gate $term
    } elseif {[string match g_channel*u_monitor.*u_counter_gate.* [$inst getName]] &&
              [string match ICG* [[$inst getMaster] getName]]} {
        $term connect [counter_net $nearest]
    } else {
        $term connect [lindex $::register_nets $nearest]
    }
}

# Ring stop
# The ring stop's registers sit behind its clock gate and a tree of their own. The gate takes its clock from
# the tap of its nearest column through a branch buffer beside the tap, as the column's registers and relays
# do, so that the trunk ahead of it is the partitions' own and only a few delay cells ahead of the branch
# buffer bring its registers to the partitions' mean. Taken from the trunk well ahead of the taps, the branch needed 17
# delay cells, which speed up more at the fast corner than the partitions' trees, and its registers clocked
# 5 ps after the mean at the slow corner but 34 ps before it at the fast one.
if {$ring_stop_gate eq ""} {
    error "no clock gate of the ring stop on clk"
}
set gate_box [[$ring_stop_gate getInst] getBBox]
set ring_stop_column [nearest_column [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}] $column_x]
set ::ring_stop_net [trunk_buffer clock_ring_stop [lindex $column_x $ring_stop_column] $trunk_y \
    [lindex $tap_nets $ring_stop_column]]
$ring_stop_gate connect $::ring_stop_net

# Clock gates' outputs, which get trees of their own
set ::gated_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    lappend ::gated_nets [[$inst findITerm GCLK] getNet]
}

set ::ring_clock_net [[$block findBTerm ring_clk] getNet]
puts "Clock trunk: taps at x [lmap x $column_x {format %.1f [expr {$x / double($::dbu)}]}] um, y [format %.1f [expr {$trunk_y / double($::dbu)}]] um, [llength $sinks] sinks, [llength $::gated_nets] gated nets, [llength $::relay_nets] relay branches, [llength $::counter_nets] counter branches"

source $::env(CLOCK_TREE_HOOK)

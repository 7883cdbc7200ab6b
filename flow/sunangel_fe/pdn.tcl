# Top power grid. Bumps sit at (25 + 50i, 25 + 50j) um, VDD where i + j is even. M9 and M8 carry only
# supply straps, M7 straps take it down to the partitions' M6 pins, and in the channels M6 straps in the
# link-edge strips and the central channel gather the M5 straps over the cell rails.

source [file join $::env(PROJECT) flow outline.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Channels
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
# M5 pairs of 0.216 um every 5.4 um, and every 2.7 um where the broadcast's repeaters, drivers and relays
# stand: from the channel between columns 0 and 1 to the one between columns 2 and 3 with the strips' repeater
# windows beside them, over the middle of the outer columns and in the west channel. The repeaters draw up to
# 5 W/mm2 there, and the small M5 to M6 vias under them carried over a milliamp each at 0.12 um every 5.4 um.
# Elsewhere the denser M5 only takes tracks from the broadcast's jogs. Each extra pair is one two-net strap:
# given as two one-net straps 0.288 um apart, the VSS one was left out without a message, and VSS dropped
# 1.9% at the repeaters in the channel between columns 2 and 3 with a single M5 strap there.
add_pdn_stripe -grid top -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 1.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap_center {}
for {set column 0} {$column < 3} {incr column} {
    set right [[[$block findInst u_group$column] getBBox] xMax]
    set left [[[$block findInst u_group[expr {$column + 1}]] getBBox] xMin]
    lappend gap_center [expr {($right + $left) / 2.0 / $dbu}]
}
set dense_spans [list [list 0.0 $west_channel_um] [list [expr {[lindex $gap_center 0] - 24.0}] [expr {[lindex $gap_center 2] + 24.0}]]]
foreach column {0 3} {
    set box [[$block findInst u_group$column] getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend dense_spans [list [expr {$middle - 18.0}] [expr {$middle + 18.0}]]
}
set dense_pairs 0
for {set x 3.7} {$x < $die_width_um - 0.5} {set x [expr {$x + 5.4}]} {
    foreach span $dense_spans {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
            add_pdn_stripe -grid top -layer M5 -width 0.216 -spacing 0.072 -pitch 100.0 -offset $x -number_of_straps 1
            incr dense_pairs
            break
        }
    }
}
puts "Top M5: [llength $dense_spans] dense spans, $dense_pairs extra pairs"
set central_y [expr {$link_strip_um + $group_height_um + $central_channel_um / 2}]
foreach y [list [expr {$link_strip_um / 2}] $central_y [expr {$die_height_um - $link_strip_um / 2}]] {
    add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.288 -pitch 100 -offset [expr {$y - 0.432}] -number_of_straps 2
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Upper straps
# pdngen's own via arrays break the cut spacing above M6, so each connection names its cut pitch.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# M9 is as dense as the deck allows: 2 um straps, the widest it takes, 1.125 um apart, where it asks for 1 um.
# Its centers fall on 25 + 3.125k um, so that every bump sees the same straps under it: the middle one and
# two more of VSS, and four of VDD.
# M8 straps of 1.9 um stand 1.041 um apart at a 5.882 um pitch, 8.5 pitches to the 50 um between bump rows,
# so that each bump has four straps of each rail under its pad, the nearest 1.4 to 1.5 um from its center.
# With M8 laid out like M9, each pad had four VDD straps and three VSS ones, and VSS dropped a third more than
# VDD at the partitions' middles (1.98% against 1.50%); with these, both rails read 1.4% when the routed
# layout was given this grid (Static IR drop).
add_pdn_stripe -grid top -layer M8 -width 1.9 -spacing 1.041 -pitch 5.882 -offset 0.0637
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 3.125
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.114

# Channels between columns
# The broadcast repeaters there switch at the full clock rate, about 5 W/mm2 of channel. Each such channel gets
# an M7 strap of each rail, and M6 straps join its M5 and M7 straps at the height of every M6 supply pin of the
# partitions beside it, where no band runs. The partitions trim these straps, so they cross only the channels.
# With M6 only at the quarter boundaries of each partition row the repeaters drew their current through up to
# 10 um of M5.
# The grid's M7 pairs above start with the ground strap: VSS is centered at 2.0 + 10.8 k um, VDD 5.4 um on.
set channel_m7 {}
set m7_pitch 10.8
set m7_offset(VSS) 2.0
set m7_offset(VDD) 7.4
for {set column 0} {$column < 3} {incr column} {
    set left [expr {double([[[$block findInst u_group$column] getBBox] xMax]) / $dbu}]
    set right [expr {double([[[$block findInst u_group[expr {$column + 1}]] getBBox] xMin]) / $dbu}]
    set used {}
    foreach net {VDD VSS} {
        set k [expr {int(ceil(($left + 0.6 - $m7_offset($net)) / $m7_pitch))}]
        set x [expr {$m7_offset($net) + $k * $m7_pitch}]
        if {$x + 0.272 <= $right - 0.3} {
            lappend used $x
        } else {
            set missing $net
        }
    }
    if {[info exists missing]} {
        set x [expr {$left + 1.3}]
        if {abs($x - [lindex $used 0]) < 1.5} {
            set x [expr {$right - 1.3}]
        }
        add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 100.0 -offset $x -number_of_straps 1 -nets $missing
        lappend channel_m7 $x
        unset missing
    }
}

# The partitions pair their VDD and VSS pins 0.096 um apart, where pdngen drops the vias of one strap of each
# pair, so each pair gives the channels one strap, VDD and VSS in turn.
foreach group {u_group0 u_group4} {
    set inst [$block findInst $group]
    set bottom [[$inst getBBox] yMin]
    set top [[$inst getBBox] yMax]
    set flipped [expr {[$inst getOrient] eq "MX"}]
    set pins {}
    foreach net {VDD VSS} {
        foreach pin [[[$inst getMaster] findMTerm $net] getMPins] {
            foreach box [$pin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M6"} {
                    continue
                }
                set center [expr {([$box yMin] + [$box yMax]) / 2}]
                lappend pins [list [expr {$flipped ? $top - $center : $bottom + $center}] $net]
            }
        }
    }
    set pairs {}
    foreach pin [lsort -integer -index 0 $pins] {
        if {[llength $pairs] > 0 && [lindex $pin 0] - [lindex $pairs end end 0] < 0.5 * $dbu} {
            lset pairs end [concat [lindex $pairs end] [list $pin]]
        } else {
            lappend pairs [list $pin]
        }
    }
    set turn VDD
    foreach pair $pairs {
        foreach pin $pair {
            lassign $pin y net
            if {[llength $pair] > 1 && $net ne $turn} {
                continue
            }
            add_pdn_stripe -grid top -layer M6 -width 0.288 -pitch 100.0 -offset [expr {double($y) / $dbu}] \
                -number_of_straps 1 -nets $net
        }
        if {[llength $pair] > 1} {
            set turn [expr {$turn eq "VDD" ? "VSS" : "VDD"}]
        }
    }
}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Relay channels
# The band relays and their repeaters stand in the channels between columns 0 and 1 and between 2 and 3, and
# with one strap of each rail there VSS dropped 1.99% at a repeater 3.5 um from its strap. Those channels get
# straps of both rails every 1.4 um, wherever they keep 0.4 um from the others.
set relay_straps $channel_m7
for {set k -1} {$k * $m7_pitch < $die_width_um} {incr k} {
    foreach net {VDD VSS} {
        lappend relay_straps [expr {$m7_offset($net) + $k * $m7_pitch}]
    }
}
foreach column {0 2} {
    set left [expr {double([[[$block findInst u_group$column] getBBox] xMax]) / $dbu}]
    set right [expr {double([[[$block findInst u_group[expr {$column + 1}]] getBBox] xMin]) / $dbu}]
    set net VSS
    for {set x [expr {$left + 0.6}]} {$x <= $right - 0.6} {set x [expr {$x + 0.1}]} {
        set clear 1
        foreach other $relay_straps {
            if {abs($other - $x) < 0.944} {
                set clear 0
            }
        }
        if {!$clear} {
            continue
        }
        add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 100.0 -offset $x -number_of_straps 1 -nets $net
        lappend relay_straps $x
        puts [format "Relay channel %d: M7 %s strap at %.3f um" $column $net $x]
        set net [expr {$net eq "VSS" ? "VDD" : "VSS"}]
    }
}

# Partition middles
# Sign-off draws each partition's current at the middle of every M6 supply pin, all at the partition's middle
# x, and each pin carries it along M6 (1.3 ohm/um) to the nearest M7 strap of its rail. So each middle gets a
# strap of each rail as close to it as the 0.4 um spacing allows, one on either side, and each rail a second
# strap on the other side, within 2.4 um, so that every pin reaches its rail both ways. A grid strap of a
# rail within 0.6 um of the middle serves as its near strap. With the nearest VSS strap 1.38 um off the
# middle of u_group3, VSS read 1.98% there.
set m7_straps {}
for {set k -1} {$k * $m7_pitch < $die_width_um} {incr k} {
    foreach net {VDD VSS} {
        lappend m7_straps [list [expr {$m7_offset($net) + $k * $m7_pitch}] $net]
    }
}
foreach strap $relay_straps {
    lappend m7_straps [list $strap any]
}
proc m7_clear {straps x} {
    foreach strap $straps {
        if {abs([lindex $strap 0] - $x) < 0.944 - 1e-6} {
            return 0
        }
    }
    return 1
}
proc m7_near {straps net from to} {
    foreach strap $straps {
        if {[lindex $strap 1] eq $net && [lindex $strap 0] >= $from && [lindex $strap 0] <= $to} {
            return 1
        }
    }
    return 0
}
set middle_straps 0
for {set column 0} {$column < 4} {incr column} {
    set box [[$block findInst u_group$column] getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    # Near straps: the pair of places, one each side, that keeps both closest to the middle
    set best {}
    set best_cost 1e9
    foreach west {VSS VDD} east {VDD VSS} {
        set west_given [m7_near $m7_straps $west [expr {$middle - 0.6}] [expr {$middle + 0.6}]]
        set east_given [m7_near $m7_straps $east [expr {$middle - 0.6}] [expr {$middle + 0.6}]]
        for {set i 0} {$i <= 120} {incr i} {
            set xw [expr {$middle - 0.01 * $i}]
            if {!$west_given && ![m7_clear $m7_straps $xw]} {
                continue
            }
            for {set j 0} {$j <= 120} {incr j} {
                set xe [expr {$middle + 0.01 * $j}]
                if {!$east_given && ![m7_clear $m7_straps $xe]} {
                    continue
                }
                if {!$west_given && !$east_given && $xe - $xw < 0.944} {
                    continue
                }
                set cost [expr {max($west_given ? 0 : $i, $east_given ? 0 : $j)}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $west $xw $west_given $east $xe $east_given]
                }
                break
            }
        }
    }
    if {$best eq {}} {
        error "no room for M7 straps at the middle of column $column"
    }
    lassign $best west xw west_given east xe east_given
    set places {}
    if {!$west_given} {
        lappend places $west $xw
    }
    if {!$east_given} {
        lappend places $east $xe
    }
    foreach {net x} $places {
        set x [expr {round($x * 1000) / 1000.0}]
        add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 100.0 -offset $x -number_of_straps 1 -nets $net
        lappend m7_straps [list $x $net]
        incr middle_straps
        puts [format "Partition column %d: M7 %s strap at %.3f um, %+.3f um from the middle" $column $net $x \
            [expr {$x - $middle}]]
    }
    # Far straps: each rail once more on the side of the other rail's near strap
    foreach {net side} [list $west 1 $east -1] {
        if {[m7_near $m7_straps $net [expr {$middle + ($side > 0 ? 0.0 : -2.4)}] [expr {$middle + ($side > 0 ? 2.4 : 0.0)}]]} {
            continue
        }
        for {set k 90} {$k <= 240} {incr k} {
            set x [expr {$middle + $side * 0.01 * $k}]
            if {[m7_clear $m7_straps $x]} {
                set x [expr {round($x * 1000) / 1000.0}]
                add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 100.0 -offset $x -number_of_straps 1 \
                    -nets $net
                lappend m7_straps [list $x $net]
                incr middle_straps
                puts [format "Partition column %d: M7 %s strap at %.3f um, %+.3f um from the middle" $column \
                    $net $x [expr {$x - $middle}]]
                break
            }
        }
    }
}
puts "Partition middles: $middle_straps M7 straps"

# Partitions, joined from M7 to their M6 supply pins
define_pdn_grid -name groups -voltage_domains CORE -macro -cells link_group
add_pdn_connect -grid groups -layers {M6 M7} -cut_pitch 0.078

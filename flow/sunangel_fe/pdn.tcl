# Top power grid, first form. Bumps sit at (25 + 50i, 25 + 50j) um, VDD where i + j is even. M9 and M8
# carry only supply straps, M7 straps take it down to the partitions' M6 pins, and in the channels M6
# straps in the link-edge strips and the central channel gather the M5 straps over the cell rails.

source [file join $::env(PROJECT) flow outline.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Channels
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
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
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 3.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 16.4 -pitch 50.0 -offset 36.0
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.114

# Channels between columns
# The broadcast repeaters there drew their current through M5 from the strips and the central channel, up to
# 40 um away, and dropped 28% at sign-off. Each such channel gets an M7 strap of each rail, and M6 straps join
# its M5 and M7 straps at the boundaries between the quarters of each partition row, where the partitions keep
# M6 for themselves and no band runs, so the straps stop at the partitions.
# The grid's M7 pairs above start with the ground strap: VSS is centered at 2.0 + 10.8 k um, VDD 5.4 um on.
set m7_pitch 10.8
set m7_offset(VSS) 2.0
set m7_offset(VDD) 7.4
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
        unset missing
    }
}
set quarter [expr {$group_height_um / 4}]
foreach row_bottom [list $link_strip_um [expr {$link_strip_um + $group_height_um + $central_channel_um}]] {
    add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.288 -pitch $quarter -number_of_straps 3 \
        -offset [expr {$row_bottom + $quarter - 0.432}]
}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions, joined from M7 to their M6 supply pins
define_pdn_grid -name groups -voltage_domains CORE -macro -cells link_group
add_pdn_connect -grid groups -layers {M6 M7} -cut_pitch 0.078

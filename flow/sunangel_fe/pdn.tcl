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
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions, joined from M7 to their M6 supply pins
define_pdn_grid -name groups -voltage_domains CORE -macro -cells link_group
add_pdn_connect -grid groups -layers {M6 M7} -cut_pitch 0.078

# Partitions, found by master: u_group0 to u_group3 in the south row west to east, u_group4 to u_group7 in the
# north row mirrored so that their link edge faces the die's north edge. Pins follow the partitions.

source [file join $::env(PROJECT) flow outline.tcl]
set block [ord::get_db_block]

set groups {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "link_group"} {
        regexp {(\d+)$} [$inst getName] -> index
        dict set groups $index $inst
    }
}
if {[dict size $groups] != 8} {
    error "expected 8 partitions, found [dict size $groups]"
}

# Each column's x is rounded to a multiple of 0.144 um, where the M3 (0.036 um) and M5 (0.048 um) tracks of
# partition and top coincide. Off that grid the partition pins on M3 and M5 lie between the top's tracks and
# the router finds no access point to any of them (DRT-0073). The channels change by less than 0.08 um.
set track_step_um 0.144
set north_y [expr {$link_strip_um + $group_height_um + $central_channel_um}]
dict for {index inst} $groups {
    set column [expr {$index % 4}]
    set nominal [expr {$west_channel_um + $column * ($group_width_um + $column_channel_um)}]
    set x [expr {round($nominal / $track_step_um) * $track_step_um}]
    if {$index < 4} {
        place_macro -macro_name [$inst getName] -location [list $x $link_strip_um] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
}

source [file join $::env(PROJECT) flow sunangel_fe pins.tcl]

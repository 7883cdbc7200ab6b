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

set north_y [expr {$link_strip_um + $group_height_um + $central_channel_um}]
dict for {index inst} $groups {
    set column [expr {$index % 4}]
    set x [expr {$west_channel_um + $column * ($group_width_um + $column_channel_um)}]
    if {$index < 4} {
        place_macro -macro_name [$inst getName] -location [list $x $link_strip_um] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
}

source [file join $::env(PROJECT) flow sunangel_fe pins.tcl]

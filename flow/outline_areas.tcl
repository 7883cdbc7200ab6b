# Prints the die and the core of one level from the outline settings: tclsh outline_areas.tcl LEVEL die|core
source [file join [file dirname [info script]] outline.tcl]

switch [lindex $argv 0] {
    link_group {
        set width $group_width_um
        set height $group_height_um
        set margin $group_margin_um
    }
    sunangel_fe {
        set width $die_width_um
        set height $die_height_um
        set margin 0.0
    }
}
if {[lindex $argv 1] eq "core"} {
    puts [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
} else {
    puts [format "0 0 %.3f %.3f" $width $height]
}

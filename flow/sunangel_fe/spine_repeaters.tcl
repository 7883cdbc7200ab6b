# Broadcast repeaters, placed by lane before global placement

source [file join $::env(PROJECT) flow outline.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set repeater_master [$db findMaster BUFx6f_ASAP7_75t_L]

# Lanes, as y spans in um, and the nets each one takes
# A net's repeaters stand at the height of its lane, so its trunk runs straight along the lane, and its drops
# from a band or a strip reach the pins on M7 over the partitions. The bands are numbered from the central
# channel outward, in both rows. A band has about 105 M6 tracks and each 9 um link-edge strip about 330 on M4
# and M6. The channel's own cells and the pins of eight partition edges leave detailed routing few tracks in
# the channel, so the strips take most of what the bands can't.
set south_row [expr {$link_strip_um}]
set north_row [expr {$link_strip_um + $group_height_um + $central_channel_um}]
set lanes {}
dict set lanes channel [list [expr {$south_row + $group_height_um}] $north_row]
dict set lanes strip_s [list 0.0 $link_strip_um]
dict set lanes strip_n [list [expr {$die_height_um - $link_strip_um}] $die_height_um]
for {set band 0} {$band < $band_count} {incr band} {
    set center [expr {($band + 0.5) * $group_height_um / $band_count}]
    set bottom [expr {round(($center - $band_height_um / 2) / $m6_pitch_um) * $m6_pitch_um}]
    set top [expr {$bottom + $band_height_um}]
    set order [expr {$band_count - $band}]
    dict set lanes band_s$order [list [expr {$south_row + $bottom}] [expr {$south_row + $top}]]
    dict set lanes band_n$order [list [expr {$north_row + $group_height_um - $top}] [expr {$north_row + $group_height_um - $bottom}]]
}
set quota {channel 64 strip_s 240 strip_n 240}
foreach lane [dict keys $lanes] {
    if {[string match band_* $lane]} {
        dict set quota $lane 68
    }
}

# Column channels, as x spans in um between the placed partitions
set column_channels {}
for {set column 0} {$column < 3} {incr column} {
    set left [expr {double([[[$block findInst u_group$column] getBBox] xMax]) / $dbu}]
    set right [expr {double([[[$block findInst u_group[expr {$column + 1}]] getBBox] xMin]) / $dbu}]
    lappend column_channels [list $left $right]
}

# Broadcast nets, found at the bcast pins of u_group0 and ordered by crossbar slice, then by link
set nets {}
foreach iterm [[$block findInst u_group0] getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^bcast_(data|valid|marker)\[(\d+)\]$} $pin -> field index]} {
        continue
    }
    switch $field {
        data {
            set link [expr {$index / 32}]
            set slice [expr {$index % 32}]
            set name "link${link}_data$slice"
        }
        valid {
            set link $index
            set slice 32
            set name "link${link}_valid"
        }
        marker {
            set link $index
            set slice 33
            set name "link${link}_marker"
        }
    }
    lappend nets [list $slice $link $name [$iterm getNet]]
}
set nets [lsort -integer -index 0 [lsort -integer -index 1 $nets]]
if {[llength $nets] != 1088} {
    error "expected 1088 broadcast nets, found [llength $nets]"
}

# Lane of each net
# Each net goes to the lane furthest behind its share, so the 32 nets of a slice spread over all lanes and
# the drops of one slice don't crowd its M7 tracks.
set total [llength $nets]
set taken {}
foreach lane [dict keys $quota] {
    dict set taken $lane 0
}
set assignment {}
set index 0
foreach net $nets {
    incr index
    set best ""
    foreach lane [dict keys $quota] {
        set behind [expr {double([dict get $quota $lane]) * $index / $total - [dict get $taken $lane]}]
        if {$best eq "" || $behind > $best_behind} {
            set best $lane
            set best_behind $behind
        }
    }
    dict incr taken $best
    lappend assignment [linsert $net end $best]
}

# Free sites
# Rows are filled one repeater at a time in turn, nearest the lane's middle first, each from the left of the
# span with one site between neighbours. Taps and repeaters already placed are kept clear of.
set occupied {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_slot {row_var span width} {
    upvar $row_var row
    lassign $span left right
    set x [dict get $row next]
    if {$x < $left} {
        set x $left
    }
    set site [dict get $row site]
    set origin [dict get $row origin]
    set x [expr {$origin + int(ceil(double($x - $origin) / $site)) * $site}]
    while {$x + $width <= $right} {
        set clear 1
        foreach used [dict get $row used] {
            lassign $used low high
            if {$x < $high + $site && $x + $width + $site > $low} {
                set clear 0
                set x [expr {$origin + int(ceil(double($high + $site - $origin) / $site)) * $site}]
                break
            }
        }
        if {$clear} {
            dict set row next [expr {$x + $width + $site}]
            dict lappend row used [list $x [expr {$x + $width}]]
            return $x
        }
    }
    return ""
}

set width [$repeater_master getWidth]
set slots {}
set windows {}
dict for {lane span} $lanes {
    lassign $span low high
    set middle [expr {($low + $high) / 2 * $dbu}]
    set margin [expr {[string match band_* $lane] ? 2.0 : 0.0}]
    foreach channel_span $column_channels {
        lassign $channel_span left right
        set center [expr {($left + $right) / 2}]

        # A strip's 240 repeaters at one channel, packed in 12 um, drew 14 W/mm2 from the strip's two M6 straps
        # and dropped 2% there, so in the strips they spread over four windows of 12 um.
        if {[string match strip_* $lane]} {
            set spans [list [list [expr {$center - 24.0}] [expr {$center - 12.0}]] \
                [list [expr {$center - 12.0}] $center] [list $center [expr {$center + 12.0}]] \
                [list [expr {$center + 12.0}] [expr {$center + 24.0}]]]
        } elseif {[string match band_* $lane]} {
            set spans [list $channel_span]
        } else {
            set spans [list [list [expr {$center - 6.0}] [expr {$center + 6.0}]]]
        }
        dict set windows $lane [llength $spans]
        set window 0
        foreach window_span $spans {
            set x_span [list [expr {round([lindex $window_span 0] * $dbu)}] [expr {round([lindex $window_span 1] * $dbu)}]]
            set rows {}
            foreach row [$block getRows] {
                set box [$row getBBox]
                if {[$box xMax] <= [lindex $x_span 0] || [$box xMin] >= [lindex $x_span 1]} {
                    continue
                }
                if {[$box yMin] < ($low - $margin) * $dbu || [$box yMax] > ($high + $margin) * $dbu} {
                    continue
                }
                set used {}
                if {[dict exists $occupied [$box yMin]]} {
                    set used [dict get $occupied [$box yMin]]
                }
                lappend rows [dict create y [$box yMin] orient [$row getOrient] origin [$box xMin] \
                    site [[$row getSite] getWidth] next [$box xMin] used $used \
                    span [list [expr {max([$box xMin], [lindex $x_span 0])}] [expr {min([$box xMax], [lindex $x_span 1])}]] \
                    distance [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $middle)}]]
            }
            dict set slots $lane "[lindex $channel_span 0]/$window" [lsort -real -command {apply {{a b} {
                expr {[dict get $a distance] < [dict get $b distance] ? -1 : 1}}}} $rows]
            incr window
        }
    }
}

# Strip rows over the middle of each partition column, for the trunk repeaters of the strip lanes
for {set column 0} {$column < 4} {incr column} {
    set box [[$block findInst u_group$column] getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set x_span [list [expr {$middle - round(20.0 * $dbu)}] [expr {$middle + round(20.0 * $dbu)}]]
    foreach lane {strip_s strip_n} {
        lassign [dict get $lanes $lane] low high
        set rows {}
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box xMax] <= [lindex $x_span 0] || [$row_box xMin] >= [lindex $x_span 1]} {
                continue
            }
            if {[$row_box yMin] < $low * $dbu || [$row_box yMax] > $high * $dbu} {
                continue
            }
            set used {}
            if {[dict exists $occupied [$row_box yMin]]} {
                set used [dict get $occupied [$row_box yMin]]
            }
            lappend rows [dict create y [$row_box yMin] orient [$row getOrient] origin [$row_box xMin] \
                site [[$row getSite] getWidth] next [$row_box xMin] used $used \
                span [list [expr {max([$row_box xMin], [lindex $x_span 0])}] [expr {min([$row_box xMax], [lindex $x_span 1])}]]]
        }
        dict set slots $lane column$column $rows
    }
}

proc take_slot {slots_var lane channel width} {
    upvar $slots_var slots
    set rows [dict get $slots $lane $channel]
    set count [llength $rows]
    for {set tried 0} {$tried < $count} {incr tried} {
        set row [lindex $rows 0]
        set rows [lrange $rows 1 end]
        set x [free_slot row [dict get $row span] $width]
        lappend rows $row
        if {$x ne ""} {
            dict set slots $lane $channel $rows
            return [list $x [dict get $row y] [dict get $row orient]]
        }
    }
    error "no room left for a $lane repeater in the column channel at $channel um"
}

# Segments and repeaters
# A net gets one segment per partition column. Column c of a net whose spine register sits in column p is
# driven by the register when c = p, and otherwise by the repeater in the column channel on its side towards p,
# so each net has one repeater in each column channel, and a strip net one more over its own column.
set placed {}
set lane_nets {}
foreach net $assignment {
    lassign $net slice link name root lane
    dict incr lane_nets $lane
    set home [expr {($link / 4) % 4}]

    set segments [dict create $home $root]

    # A strip net's register sits in the central channel, a partition's height away from its lane. It drives
    # its own column's pins and a trunk repeater in the strip over that column, which drives the lane both
    # ways. Driven from the channel, the lane's first segment was about 300 um long and missed the slew limit.
    if {[string match strip_* $lane]} {
        set trunk [odb::dbNet_create $block "spine_${lane}_${name}_column$home"]
        set repeater [odb::dbInst_create $block $repeater_master "spine_${lane}_${name}_trunk"]
        [$repeater findITerm A] connect $root
        [$repeater findITerm Y] connect $trunk
        lassign [take_slot slots $lane column$home $width] x y orient
        $repeater setOrient $orient
        $repeater setLocation $x $y
        $repeater setPlacementStatus FIRM
        $repeater setDoNotTouch 1
        dict incr placed $lane
        dict set segments $home $trunk
    }

    for {set column 0} {$column < 4} {incr column} {
        if {$column == $home} {
            continue
        }
        set segment [odb::dbNet_create $block "spine_${lane}_${name}_column$column"]
        foreach group [list $column [expr {$column + 4}]] {
            foreach iterm [$root getITerms] {
                if {[[$iterm getInst] getName] eq "u_group$group"} {
                    $iterm disconnect
                    $iterm connect $segment
                }
            }
        }
        dict set segments $column $segment
    }

    for {set gap 0} {$gap < 3} {incr gap} {
        if {$gap >= $home} {
            set from $gap
            set to [expr {$gap + 1}]
        } else {
            set from [expr {$gap + 1}]
            set to $gap
        }
        set repeater [odb::dbInst_create $block $repeater_master "spine_${lane}_${name}_gap$gap"]
        [$repeater findITerm A] connect [dict get $segments $from]
        [$repeater findITerm Y] connect [dict get $segments $to]
        set window [expr {[dict get $lane_nets $lane] % [dict get $windows $lane]}]
        lassign [take_slot slots $lane "[lindex $column_channels $gap 0]/$window" $width] x y orient
        $repeater setOrient $orient
        $repeater setLocation $x $y
        $repeater setPlacementStatus FIRM
        $repeater setDoNotTouch 1
        dict incr placed $lane
    }
    foreach segment [concat $root [dict values $segments]] {
        $segment setDoNotTouch 1
    }
}
global_connect

# Layers
# Band nets keep to M6 and M7, and the nets of the channel and the strips to M4 to M7, where the router has a
# command for it.
set band_nets {}
set channel_nets {}
foreach net $assignment {
    lassign $net slice link name root lane
    set names [list [$root getName]]
    for {set column 0} {$column < 4} {incr column} {
        if {[$block findNet "spine_${lane}_${name}_column$column"] ne "NULL"} {
            lappend names "spine_${lane}_${name}_column$column"
        }
    }
    if {[string match band_* $lane]} {
        lappend band_nets {*}$names
    } else {
        lappend channel_nets {*}$names
    }
}
if {[info exists ::env(SPINE_LAYER_HOOK)]} {
    source $::env(SPINE_LAYER_HOOK)
}

dict for {lane count} $placed {
    puts [format "Broadcast lane %-8s %4d nets, %4d repeaters" $lane [dict get $taken $lane] $count]
}

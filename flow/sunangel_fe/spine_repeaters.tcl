# Broadcast repeaters, placed by lane before global placement

source [file join $::env(PROJECT) flow outline.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set repeater_master [$db findMaster BUFx6f_ASAP7_75t_L]

# Threshold voltage of the second hop: the relays keep their synthesized flavor and their drivers and repeaters
# are LVT, unless the grade names one flavor for all of them (SLVT at 1.5 GHz). The first hop has time to spare
# and stays as it is, so that the top keeps within its SLVT share.
if {[info exists ::env(BROADCAST_VT)] && $::env(BROADCAST_VT) ne ""} {
    set repeater_vt $::env(BROADCAST_VT)
} else {
    set repeater_vt L
}

# Lanes, as y spans in um, and the nets each one takes
# A net's repeaters stand at the height of its lane, so its trunk runs straight along the lane, and its drops
# from a band or a strip reach the pins on M7 over the partitions. The bands are numbered from the central
# channel outward, in both rows. A band has about 105 M6 tracks and each 9 um link-edge strip about 520 on M2,
# M4 and M6. Beside the relays' branches every lane carries first hops, up to half its nets again, so a band
# takes 64 nets and a strip 288. The central channel, with its own cells, the pins of eight partition edges
# and the monitors' read-back, has no room for nets of its own.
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
set quota {channel 0 strip_s 288 strip_n 288}
foreach lane [dict keys $lanes] {
    if {[string match band_* $lane]} {
        dict set quota $lane 64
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

# Driver of a net, as an iterm
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driver"
}

# Relay cells of each net
# Synthesis leaves each relay as its flop, a NOR2 that clears it in reset and takes the spine register's QN,
# and an inverter from its QN to the partition pins. The layout replaces the inverter by its own drivers.
set relays {}
foreach net $nets {
    lassign $net slice link name root
    set output [[net_driver $root] getInst]
    set relay [[net_driver [[$output findITerm A] getNet]] getInst]
    set clear [[net_driver [[$relay findITerm D] getNet]] getInst]
    if {![string match *u_relay.relay_* [$relay getName]] || ![string match INV* [[$output getMaster] getName]]} {
        error "broadcast net [$root getName]: expected relay QN and an inverter, found [$relay getName] and [$output getName]"
    }
    set spine_pin ""
    foreach pin [$clear getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            set from [[net_driver [$pin getNet]] getInst]
            if {[string match *u_spine.spine_* [$from getName]]} {
                set spine_pin $pin
            }
        }
    }
    if {$spine_pin eq ""} {
        error "relay [$relay getName]: no spine register at its clear gate [$clear getName]"
    }
    dict set relays $name [list $relay $clear $output $spine_pin]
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
# Rows are filled one cell group at a time in turn, nearest the lane's middle first, each from the left of the
# span with one site between neighbours. Taps and cells already placed are kept clear of.
set ::spine_occupied {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend ::spine_occupied [$box yMin] [list [$box xMin] [$box xMax]]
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

# Rows of a window, as x and y spans in um, nearest the middle of the y span first
proc window_rows {x_low x_high y_low y_high} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    upvar #0 ::spine_occupied occupied
    set middle [expr {($y_low + $y_high) / 2 * $dbu}]
    set x_span [list [expr {round($x_low * $dbu)}] [expr {round($x_high * $dbu)}]]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= [lindex $x_span 0] || [$box xMin] >= [lindex $x_span 1]} {
            continue
        }
        if {[$box yMin] < $y_low * $dbu || [$box yMax] > $y_high * $dbu} {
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
    return [lsort -real -command {apply {{a b} {
        expr {[dict get $a distance] < [dict get $b distance] ? -1 : 1}}}} $rows]
}

# Windows of 12 um side by side, centred on x
proc windows_at {center count} {
    set spans {}
    for {set i 0} {$i < $count} {incr i} {
        set left [expr {$center + ($i - $count / 2.0) * 12.0}]
        lappend spans [list $left [expr {$left + 12.0}]]
    }
    return $spans
}

# Windows in the column channels
# A band's relays stand in the channel between columns 0 and 1 for nets from columns 0 and 1, and between 2
# and 3 for nets from columns 2 and 3, each with the repeaters of the other half of the band's nets. They
# spread 6 um above and below the band. A strip's repeaters at a column channel spread over four windows of
# 12 um, since a strip's 240 repeaters in one window drew 14 W/mm2 from its two M6 straps and dropped 2%.
set slots {}
set windows {}
dict for {lane span} $lanes {
    lassign $span low high
    set band [string match band_* $lane]
    foreach gap {0 1 2} {
        lassign [lindex $column_channels $gap] left right
        set center [expr {($left + $right) / 2}]
        if {$band} {
            set spans [list [list $left $right]]
            set margin 6.0
        } elseif {$gap == 1} {
            continue
        } else {
            set spans [windows_at $center 4]
            set margin 0.0
        }
        dict set windows $lane [llength $spans]
        set window 0
        foreach window_span $spans {
            dict set slots $lane gap$gap/$window [window_rows {*}$window_span [expr {$low - $margin}] [expr {$high + $margin}]]
            incr window
        }
    }
}

# Relay windows of the strips in the middle
# A strip's 288 relays, each with its clear gate and two drivers, and the trunk repeaters of its nets from
# columns 1 and 2 take twelve windows of 12 um: the western half for nets from columns 0 and 1, the eastern
# half for columns 2 and 3, so that no hop crosses the middle twice.
set relay_windows 12
set middle_x [expr {([lindex $column_channels 1 0] + [lindex $column_channels 1 1]) / 2}]
foreach lane {strip_s strip_n} {
    lassign [dict get $lanes $lane] low high
    set window 0
    foreach window_span [windows_at $middle_x $relay_windows] {
        dict set slots $lane relay/$window [window_rows {*}$window_span $low $high]
        incr window
    }
}

# Strip rows over the middle of columns 0 and 3, for the trunk repeaters of their strip nets
foreach column {0 3} {
    set box [[$block findInst u_group$column] getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    foreach lane {strip_s strip_n} {
        lassign [dict get $lanes $lane] low high
        dict set slots $lane column$column [window_rows [expr {$middle - 18.0}] [expr {$middle + 18.0}] $low $high]
    }
}

# Places a group of cells side by side in the first row of the window that has room
proc take_slot {slots_var lane window cells} {
    upvar $slots_var slots
    set site 54
    set width [expr {-$site}]
    foreach cell $cells {
        set width [expr {$width + [[$cell getMaster] getWidth] + $site}]
    }
    set rows [dict get $slots $lane $window]
    set count [llength $rows]
    for {set tried 0} {$tried < $count} {incr tried} {
        set row [lindex $rows 0]
        set rows [lrange $rows 1 end]
        set x [free_slot row [dict get $row span] $width]
        lappend rows $row
        if {$x ne ""} {
            dict set slots $lane $window $rows
            foreach cell $cells {
                $cell setOrient [dict get $row orient]
                $cell setLocation $x [dict get $row y]
                $cell setPlacementStatus FIRM
                set x [expr {$x + [[$cell getMaster] getWidth] + $site}]
            }
            return
        }
    }
    error "no room left for a $lane cell group in window $window"
}

proc repeater {name master input output} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setDoNotTouch 1
    return $inst
}

proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

# Masters by role
# A relay's drivers invert, in place of the synthesized inverter after its QN, one for each direction. A band
# net's relay at an outer column channel reaches the far column through two more repeaters, and with one
# driver for both directions its hop to the far column took 504 ps on global-route wires. The repeaters in the
# column channels are BUFx12f.
set launcher_master [$db findMaster INVx11_ASAP7_75t_$repeater_vt]
set gap_master [$db findMaster BUFx12f_ASAP7_75t_$repeater_vt]
set first_gap_master [$db findMaster BUFx12f_ASAP7_75t_L]

# Segments, relays and repeaters
# A strip net's relay stands in its strip in the middle, between columns 1 and 2, and a band net's in the
# column channel on its source's side, between columns 0 and 1 or between 2 and 3. Hop 2 leaves the relay
# through its drivers to the two columns beside it, and one repeater in each further column channel drives the
# next column outward. Hop 1 runs from the spine register of the source column to the relay: a strip net's
# through a trunk repeater in its strip, over its own column for columns 0 and 3 and beside its relay for
# columns 1 and 2, and for columns 0 and 3 through one more repeater at the next column channel. A band net's
# spine register drives its relay directly. Every partition gets each word on the same edge.
set placed {}
set lane_nets {}
set band_nets {}
set channel_nets {}
set strip_nets {}
set strong_spines 0
foreach net $assignment {
    lassign $net slice link name root lane
    lassign [dict get $relays $name] relay clear output spine_pin
    dict incr lane_nets $lane
    set count [dict get $lane_nets $lane]
    set home [expr {($link / 4) % 4}]
    set strip [string match strip_* $lane]
    set prefix "spine_${lane}_${name}"
    set lane_list [expr {$strip ? "strip_nets" : "band_nets"}]
    set relay_gap [expr {$strip ? 1 : ($home < 2 ? 0 : 2)}]
    set west $relay_gap
    set east [expr {$relay_gap + 1}]

    # Hop 2: the synthesized inverter and its net give way to the drivers. The relay takes the largest scan
    # flop, since its two drivers load a small one's QN with about 15 fF.
    regexp {_ASAP7_75t_([LRS]+)$} [[$relay getMaster] getName] -> flavor
    if {[info exists ::env(BROADCAST_VT)] && $::env(BROADCAST_VT) ne ""} {
        set flavor $::env(BROADCAST_VT)
    }
    $relay swapMaster [$db findMaster SDFHx4_ASAP7_75t_$flavor]
    set relay_out [[$relay findITerm QN] getNet]
    set pins {}
    foreach iterm [$root getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend pins $iterm
        }
    }
    foreach iterm $pins {
        $iterm disconnect
    }
    odb::dbInst_destroy $output
    if {[llength [$root getITerms]] == 0 && [llength [$root getBTerms]] == 0} {
        odb::dbNet_destroy $root
    }
    set segments {}
    dict set segments $west [new_net ${prefix}_column$west]
    dict set segments $east [new_net ${prefix}_column$east]
    set drivers [list [repeater ${prefix}_west $launcher_master $relay_out [dict get $segments $west]] \
        [repeater ${prefix}_east $launcher_master $relay_out [dict get $segments $east]]]
    set outward {}
    for {set gap [expr {$relay_gap - 1}]} {$gap >= 0} {incr gap -1} {
        lappend outward $gap
    }
    for {set gap [expr {$relay_gap + 1}]} {$gap <= 2} {incr gap} {
        lappend outward $gap
    }
    foreach gap $outward {
        if {$gap < $relay_gap} {
            set from [expr {$gap + 1}]
            set to $gap
        } elseif {$gap > $relay_gap} {
            set from $gap
            set to [expr {$gap + 1}]
        } else {
            continue
        }
        dict set segments $to [new_net ${prefix}_column$to]
        set gap_repeater [repeater ${prefix}_gap$gap $gap_master [dict get $segments $from] [dict get $segments $to]]
        take_slot slots $lane gap$gap/[expr {$count % [dict get $windows $lane]}] [list $gap_repeater]
        dict incr placed $lane
    }
    foreach iterm $pins {
        regexp {u_group(\d)} [[$iterm getInst] getName] -> group
        $iterm connect [dict get $segments [expr {$group % 4}]]
    }
    if {$strip} {
        set half [expr {$relay_windows / 2}]
        set relay_window relay/[expr {($home < 2 ? 0 : $half) + $count % $half}]
    } else {
        set relay_window gap$relay_gap/0
    }
    set relay_cells [concat [list $clear $relay] $drivers]
    foreach segment [lsort -unique [dict values $segments]] {
        $segment setDoNotTouch 1
        lappend $lane_list [$segment getName]
    }
    dict incr placed $lane [llength $drivers]

    # Hop 1, held to the lane
    set spine_net [$spine_pin getNet]
    set hop_net $spine_net
    if {$strip} {
        $spine_pin disconnect
        set trunk_net [new_net ${prefix}_trunk_out]
        set trunk [repeater ${prefix}_trunk $repeater_master $hop_net $trunk_net]
        if {$home == 1 || $home == 2} {
            lappend relay_cells $trunk
        } else {
            take_slot slots $lane column$home [list $trunk]
        }
        dict incr placed $lane
        set hop_net $trunk_net
        if {$home == 0 || $home == 3} {
            set gap [expr {$home == 0 ? 0 : 2}]
            set in_net [new_net ${prefix}_in_gap${gap}_out]
            set in_repeater [repeater ${prefix}_in_gap$gap $first_gap_master $hop_net $in_net]
            take_slot slots $lane gap$gap/[expr {$count % [dict get $windows $lane]}] [list $in_repeater]
            dict incr placed $lane
            set hop_net $in_net
        }
        $spine_pin connect $hop_net
        $hop_net setDoNotTouch 1
        lappend strip_nets [$hop_net getName]
    }
    take_slot slots $lane $relay_window $relay_cells

    # The spine register's own net is held too, so placement keeps the register by its partition's aligned
    # port instead of pulling it towards the middle, and it takes the largest scan flop, since nothing may
    # buffer the held net. Out of the central channel it may take M4 as well as M6.
    set spine [[net_driver $spine_net] getInst]
    regexp {_ASAP7_75t_([LRS]+)$} [[$spine getMaster] getName] -> flavor
    $spine swapMaster [$db findMaster SDFHx4_ASAP7_75t_$flavor]
    $spine_net setDoNotTouch 1
    lappend [expr {$strip ? "strip_nets" : "channel_nets"}] [$spine_net getName]
    incr strong_spines
}
puts "Broadcast: $strong_spines spine registers drive held first hops"
global_connect

# Layers
# Band nets keep to M6 and M7, the channel's nets to M4 to M7, and the strips' nets to M2 to M7, since the strips
# hold few cells and their M4 and M6 alone can't take the relays' branches beside the first hops. The router
# has a command for it.
if {[info exists ::env(SPINE_LAYER_HOOK)]} {
    source $::env(SPINE_LAYER_HOOK)
}

dict for {lane count} $placed {
    puts [format "Broadcast lane %-8s %4d nets, %4d relays, %4d repeaters and drivers" $lane [dict get $taken $lane] \
        [dict get $taken $lane] $count]
}

# Spine tracks and the top's first global route with the partition abstracts. The broadcast crosses every
# cut between partition columns in the M6 bands that the partitions leave free, in the central channel and in
# the link-edge strips. The first pass routes the broadcast alone and the second every net. Each reports the
# broadcast's demand and the free tracks at each cut by region and layer, and the router's overflow.

source [file join $::env(PROJECT) flow outline.tcl]
set pass $::env(SPINE_PASS)
set out $::env(OUT)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(PROJECT)/constraints/sunangel_fe.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Broadcast nets: from each spine register through its repeaters to the relay's clear gate, and from each
# relay through its drivers and repeaters to the partitions' bcast pins, each with the link that it carries
proc repeater {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}
set spine_nets {}
set frontier {}
foreach inst [$block getInsts] {
    if {![regexp {^g_channel\\?\[(\d)\\?\]\.u_(?:spine|relay)\.(?:spine|relay)_(data|valid|marker)\\?\[(\d+)\\?\]} [$inst getName] -> group field bit]} {
        continue
    }
    set link [expr {4 * $group + ($field eq "data" ? $bit / 32 : $bit)}]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend frontier [list [$iterm getNet] $link]
        }
    }
}
while {[llength $frontier]} {
    lassign [lindex $frontier end] net link
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $spine_nets [$net getName]]} {
        continue
    }
    dict set spine_nets [$net getName] $link
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend frontier [list [$output getNet] $link]
                }
            }
        }
    }
}
set bcast_pins 0
dict for {name link} $spine_nets {
    foreach iterm [[$block findNet $name] getITerms] {
        if {[string match bcast_* [[$iterm getMTerm] getName]]} {
            incr bcast_pins
        }
    }
}
puts "Broadcast: [dict size $spine_nets] nets reaching $bcast_pins partition pins"

# Router capacity, as in the flow's global route
set_routing_layers -signal M2-M7
source [file join $::env(PROJECT) flow sunangel_fe global_route.tcl]

# Lanes
# The repeaters' names give each held broadcast net its lane. Their layers are kept in the database already, and
# the hook sets them again for a database from before.
set band_nets {}
set channel_nets {}
set strip_nets {}
foreach inst [$block getInsts] {
    if {![regexp {^spine_(band|channel|strip)} [$inst getName] -> lane]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getNet] isDoNotTouch]} {
            lappend ${lane}_nets [[$iterm getNet] getName]
        }
    }
}
set band_nets [lsort -unique $band_nets]
set channel_nets [lsort -unique $channel_nets]
set strip_nets [lsort -unique $strip_nets]
if {[info exists ::env(SPINE_LAYER_HOOK)]} {
    source $::env(SPINE_LAYER_HOOK)
}

if {$pass eq "spine"} {
    set_nets_to_route [dict keys $spine_nets]
}
global_route -critical_nets_percentage 0 -congestion_iterations 100 -allow_congestion -congestion_report_file $out/congestion_$pass.rpt \
    -guide_file $out/$pass.guide -verbose

# Broadcast hops on placement and on global-route wires
if {$pass eq "all"} {
    source [file join $::env(PROJECT) flow sunangel_fe broadcast_hops.tcl]
    estimate_parasitics -placement
    report_broadcast_hops $out/hops_placed.txt "Broadcast hops at SS, as placed"
    estimate_parasitics -global_routing
    report_broadcast_hops $out/hops_$pass.txt "Broadcast hops at SS, on global-route wires"
}

# Cuts, just inside the west edge of partition columns 1 to 3
set cuts {}
for {set column 1} {$column < 4} {incr column} {
    lappend cuts [expr {double([[[$block findInst u_group$column] getBBox] xMin]) / $dbu + 1.0}]
}
set south_top [expr {$link_strip_um + $group_height_um}]
set north_bottom [expr {$south_top + $central_channel_um}]
proc region_of {y} {
    upvar south_top south_top north_bottom north_bottom link_strip_um strip die_height_um height
    if {$y < $strip || $y > $height - $strip} {
        return strips
    } elseif {$y >= $south_top && $y <= $north_bottom} {
        return channel
    }
    return bands
}

# Free tracks at a cut: tracks of each horizontal layer not covered there by an obstruction of a partition
# or by a supply wire
proc blocked_spans {layer_name x} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set xd [expr {round($x * $dbu)}]
    set spans {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set bbox [$inst getBBox]
        set mirrored [expr {[$inst getOrient] eq "MX"}]
        foreach box [$master getObstructions] {
            if {[[$box getTechLayer] getName] ne $layer_name} {
                continue
            }
            if {[$bbox xMin] + [$box xMin] > $xd || [$bbox xMin] + [$box xMax] < $xd} {
                continue
            }
            if {$mirrored} {
                lappend spans [list [expr {[$bbox yMax] - [$box yMax]}] [expr {[$bbox yMax] - [$box yMin]}]]
            } else {
                lappend spans [list [expr {[$bbox yMin] + [$box yMin]}] [expr {[$bbox yMin] + [$box yMax]}]]
            }
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
                    continue
                }
                if {[$box xMin] <= $xd && [$box xMax] >= $xd} {
                    lappend spans [list [$box yMin] [$box yMax]]
                }
            }
        }
    }

    # Merged into sorted, disjoint spans
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {[llength $merged] && $low <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
        } else {
            lappend merged [list $low $high]
        }
    }
    return $merged
}

proc free_tracks {layer_name x} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set spans [blocked_spans $layer_name $x]
    set counts {strips 0 channel 0 bands 0}
    set next 0
    foreach y [lsort -integer [[$block findTrackGrid $layer] getGridY]] {
        while {$next < [llength $spans] && [lindex $spans $next 1] < $y} {
            incr next
        }
        if {$next < [llength $spans] && [lindex $spans $next 0] <= $y} {
            continue
        }
        dict incr counts [uplevel #0 [list region_of [expr {double($y) / $dbu}]]]
    }
    return $counts
}

# Demand at a cut: nets whose horizontal guides run across it, by region
proc read_guides_file {file} {
    set guides {}
    set input [open $file]
    set net ""
    while {[gets $input line] >= 0} {
        set words [string trim $line]
        if {$words eq "(" || $words eq ")" || $words eq ""} {
            continue
        }
        if {[llength $words] == 1} {
            set net $words
        } elseif {[lindex $words 4] in {M2 M4 M6}} {
            dict lappend guides $net $words
        }
    }
    close $input
    return $guides
}
set guides [read_guides_file $out/$pass.guide]

set report [open $out/cuts_$pass.txt w]
puts $report [format "%-5s %-8s %-6s %8s %8s %8s %8s" cut region layer spine other supply use]
set index 1
foreach x $cuts {
    set xd [expr {round($x * $dbu)}]
    set demand {}
    dict for {net boxes} $guides {
        set kind [expr {[dict exists $spine_nets $net] ? "spine" : "other"}]
        set seen {}
        foreach box $boxes {
            lassign $box x1 y1 x2 y2 layer
            if {$x1 < $xd && $x2 > $xd} {
                dict set seen "[region_of [expr {($y1 + $y2) / 2.0 / $dbu}]],$layer" 1
            }
        }
        foreach key [dict keys $seen] {
            dict incr demand "$kind,$key"
        }
    }
    set supply {}
    foreach layer {M2 M4 M6} {
        dict for {region count} [free_tracks $layer $x] {
            dict set supply "$region,$layer" $count
        }
    }
    set totals {}
    foreach region {bands channel strips} {
        foreach layer {M2 M4 M6 all} {
            set spine 0
            set other 0
            set free 0
            foreach one [expr {$layer eq "all" ? {M2 M4 M6} : [list $layer]}] {
                foreach kind {spine other} {
                    if {[dict exists $demand "$kind,$region,$one"]} {
                        incr $kind [dict get $demand "$kind,$region,$one"]
                    }
                }
                incr free [dict get $supply "$region,$one"]
            }
            if {$layer ne "all"} {
                dict incr totals "spine,$layer" $spine
                dict incr totals "other,$layer" $other
                dict incr totals "supply,$layer" $free
            }
            puts $report [format "%-5s %-8s %-6s %8d %8d %8d %7.0f%%" $index $region $layer $spine $other $free \
                [expr {$free ? 100.0 * ($spine + $other) / $free : 0}]]
        }
    }
    foreach layer {M2 M4 M6} {
        set spine [dict get $totals "spine,$layer"]
        set other [dict get $totals "other,$layer"]
        set free [dict get $totals "supply,$layer"]
        puts $report [format "%-5s %-8s %-6s %8d %8d %8d %7.0f%%" $index all $layer $spine $other $free \
            [expr {$free ? 100.0 * ($spine + $other) / $free : 0}]]
    }
    incr index
}
close $report
puts [read [open $out/cuts_$pass.txt]]

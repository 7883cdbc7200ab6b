# Broadcast hops at the slow corner: from the spine register's clock pin to its relay's D pin, and from the
# relay's clock pin to each partition's bcast pin, against the 400 ps hop limit. Source this file, then call
# report_broadcast_hops FILE TITLE with the parasitics of the stage already estimated.

set ::hop_limit_ps 400.0

# Delay and slack of the worst path from a launching clock pin to a pin
proc hop {from to} {
    set path [lindex [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1] 0]
    if {$path eq ""} {
        error "no timing path from [get_full_name $from] to [get_full_name $to]"
    }
    set launch [get_property [lindex [get_property $path points] 0] arrival]
    list [expr {[get_property $path arrival] - $launch}] [get_property $path slack]
}

proc report_broadcast_hops {file title} {
    set block [ord::get_db_block]

    # Lane of each relay, from the names of its drivers
    set lanes {}
    foreach inst [$block getInsts] {
        if {[regexp {^spine_([a-z]+)_[sn]?\d?_?link(\d+)_(data\d+|valid|marker)_(drive|west)$} [$inst getName] -> lane link field]} {
            dict set lanes "$link,$field" $lane
        }
    }

    set worst {}
    set over 0
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {^g_channel\\?\[(\d)\\?\]\.u_relay\.relay_(data|valid|marker)\\?\[(\d+)\\?\]} [$inst getName] -> group field bit]} {
            continue
        }
        set lane_link [expr {4 * $group + ($field eq "data" ? $bit / 32 : $bit)}]
        set lane_field [expr {$field eq "data" ? "data[expr {$bit % 32}]" : $field}]
        set lane [dict get $lanes "$lane_link,$lane_field"]
        set relay_clock [sta::find_pin "[$inst getName]/CLK"]
        set spine_name [string map {u_relay.relay_ u_spine.spine_} [$inst getName]]
        set spine_clock [sta::find_pin "$spine_name/CLK"]
        set hops [list [list 1 [$inst getName]/D {*}[hop $spine_clock [sta::find_pin "[$inst getName]/D"]]]]
        if {$field eq "data"} {
            set port "bcast_data\[[expr {32 * $lane_link + $bit % 32}]\]"
        } else {
            set port "bcast_$field\[$lane_link\]"
        }
        for {set partition 0} {$partition < 8} {incr partition} {
            lappend hops [list 2 u_group$partition/$port {*}[hop $relay_clock [sta::find_pin "u_group$partition/$port"]]]
        }
        foreach hop $hops {
            lassign $hop number pin delay slack
            set key "$lane,$number"
            incr count
            if {$delay > $::hop_limit_ps} {
                incr over
            }
            if {![dict exists $worst $key] || $delay > [lindex [dict get $worst $key] 0]} {
                dict set worst $key [list $delay $slack $pin]
            }
        }
    }

    set output [open $file w]
    puts $output "$title: $count hops, $over over $::hop_limit_ps ps"
    puts $output [format "%-5s %-4s %9s %9s  %s" lane hop delay slack "worst pin"]
    foreach lane {band channel strip} {
        foreach number {1 2} {
            if {[dict exists $worst "$lane,$number"]} {
                lassign [dict get $worst "$lane,$number"] delay slack pin
                puts $output [format "%-5s %-4d %9.1f %9.1f  %s" $lane $number $delay $slack $pin]
            }
        }
    }
    close $output
    puts [read [set channel [open $file]]]
    close $channel
}

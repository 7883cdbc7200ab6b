# Partition pins: links and scan on the south (link) edge, everything else on the north (inner) edge

source [file join $::env(PROJECT) flow outline.tcl]
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set column_width [expr {$width / 4}]

# Pin slots on M5 every second track and M3 every third, merged by x
proc edge_slots {from to} {
    set slots {}
    foreach {layer offset step} {M5 0.012 0.096 M3 0.009 0.108} {
        set x [expr {$offset + ceil(($from - $offset) / $step) * $step}]
        while {$x <= $to} {
            lappend slots [list $x $layer]
            set x [expr {$x + $step}]
        }
    }
    return [lsort -real -index 0 $slots]
}

# Each pin takes the first free slot at or after its wanted x, in the order of the wanted x
proc place_on_edge {pins slots y} {
    set next 0
    foreach pin [lsort -real -index 1 $pins] {
        lassign $pin name wanted
        while {$next < [llength $slots] - 1 && [lindex $slots $next 0] < $wanted} {
            incr next
        }
        if {$next >= [llength $slots]} {
            error "no pin slot left for $name"
        }
        lassign [lindex $slots $next] x layer
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        incr next
    }
}

# Wanted x of each name, spread evenly over a stretch of edge
proc spread {names from to} {
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set wanted {}
    set index 0
    foreach name $names {
        lappend wanted [list $name [expr {$from + ($index + 0.5) * $step}]]
        incr index
    }
    return $wanted
}

# Link edge
# Each link's pins sit west of its FIFO, above the column's receive and transmit registers.
set south {}
for {set link 0} {$link < 4} {incr link} {
    set names {}
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend names "rx_data\[[expr {32 * $link + $bit}]\]"
    }
    lappend names "rx_valid\[$link\]" "rx_marker\[$link\]"
    foreach chain [list [expr {2 * $link}] [expr {2 * $link + 1}]] {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend names "tx_data\[[expr {32 * $link + $bit}]\]"
    }
    lappend names "tx_valid\[$link\]" "tx_marker\[$link\]"
    set from [expr {$link * $column_width + 1.0}]
    set to [expr {($link + 1) * $column_width - $fifo_width_um - 3.0}]
    lappend south {*}[spread $names $from $to]
}
place_on_edge $south [edge_slots 0.5 [expr {$width - 0.5}]] 0.0

# Inner edge
# Broadcast pins go by bit, so that bit b of all 32 links lands within a few um of its crossbar slice.
set inner_from [expr {$table_width_um + 2.0}]
set inner_to [expr {$width - $table_width_um - 2.0}]
set slice_width [expr {($inner_to - $inner_from) / 34}]
set north {}
for {set slice 0} {$slice < 34} {incr slice} {
    set names {}
    for {set link 0} {$link < 32} {incr link} {
        switch $slice {
            32 { lappend names "bcast_valid\[$link\]" }
            33 { lappend names "bcast_marker\[$link\]" }
            default { lappend names "bcast_data\[[expr {32 * $link + $slice}]\]" }
        }
    }
    set from [expr {$inner_from + $slice * $slice_width + 0.3}]
    lappend north {*}[spread $names $from [expr {$from + $slice_width - 0.6}]]
}

# Aligned outputs and monitor bits above their own link column
for {set link 0} {$link < 4} {incr link} {
    set names {}
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend names "align_data\[[expr {32 * $link + $bit}]\]"
    }
    lappend names "align_valid\[$link\]" "align_marker\[$link\]"
    foreach monitor {mon_sync mon_marker mon_hec_error mon_range_error mon_marker_mismatch} {
        lappend names "$monitor\[$link\]"
    }
    set center [expr {($link + 0.5) * $column_width}]
    set center [expr {min(max($center, $inner_from + 5.0), $inner_to - 8.0)}]
    lappend north {*}[spread $names [expr {$center - 4.0}] [expr {$center + 4.0}]]
}

# Clock, reset, sequencer, ring and test controls in the middle
set names {clk rst_n seq_frame seq_hold seq_swap test_mode scan_en reg_in_valid reg_out_valid}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend names "reg_in_data\[$bit\]" "reg_out_data\[$bit\]"
}
set center [expr {$width / 2}]
lappend north {*}[spread $names [expr {$center - 3.0}] [expr {$center + 3.0}]]

place_on_edge $north [edge_slots $inner_from $inner_to] $height

# Scan chains by location, after global placement: source this file, then scan_stitch LEVEL

# Chain port bits of each level, by the clock port at the root of their flops
set ::scan_chains {
    link_group  {clk {0 1 2 3 4 5 6 7}}
    sunangel_fe {clk {64 65 66 67 68 69 70 71} ring_clk {72}}
}
set ::scan_chain_limit 1000
set ::scan_band_um 1.08

# Clock port at the root of a clock pin, through buffers, inverters and clock gates
proc scan_clock_root {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inputs {}
        foreach pin [[$driver getInst] getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs $pin
            }
        }
        set iterm [lindex $inputs 0]
        foreach pin $inputs {
            if {[[$pin getMTerm] getName] eq "CLK"} {
                set iterm $pin
            }
        }
        if {$iterm eq ""} {
            return ""
        }
    }
}

# A held broadcast net takes its scan load like any other
proc scan_connect {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

proc scan_stitch {level} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_width [expr {double([$die xMax]) / $dbu}]
    set die_height [expr {double([$die yMax]) / $dbu}]
    set band $::scan_band_um

    # Scan flops by clock
    set flops_by_clock {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set root [scan_clock_root [$inst findITerm CLK]]
        lassign [$inst getLocation] x y
        dict lappend flops_by_clock $root [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }

    dict for {clock chains} [dict get $::scan_chains $level] {
        if {![dict exists $flops_by_clock $clock]} {
            error "scan_stitch: no scan flop is clocked from $clock"
        }
        set flops [dict get $flops_by_clock $clock]
        set count [llength $chains]

        # Scan pins and the edge that holds them
        set pins {}
        foreach chain $chains {
            set ends {}
            foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
                set bterm [$block findBTerm $port]
                if {$bterm eq "NULL"} {
                    error "scan_stitch: no port $port"
                }
                set box [$bterm getBBox]
                lappend ends [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]
            }
            lappend pins [list $chain {*}$ends]
        }
        lassign [lindex $pins 0] chain in_x in_y
        set gaps [list [list south $in_y] [list north [expr {$die_height - $in_y}]] \
            [list west $in_x] [list east [expr {$die_width - $in_x}]]]
        set edge [lindex [lsort -real -index 1 $gaps] 0 0]
        set across [expr {$edge in {south north} ? 1 : 2}]

        # Strips across the edge, one a chain, taken in the order of their pins along it
        set flops [lsort -real -index $across $flops]
        set pins [lsort -real -index $across $pins]
        set total [llength $flops]
        for {set index 0} {$index < $count} {incr index} {
            set first [expr {$index * $total / $count}]
            set last [expr {($index + 1) * $total / $count - 1}]
            set strip [lrange $flops $first $last]
            lassign [lindex $pins $index] chain in_x in_y out_x out_y
            if {[llength $strip] > $::scan_chain_limit} {
                error "scan_stitch: chain $chain would hold [llength $strip] flops"
            }

            # Out from scan_in along one half of the strip and back to scan_out along the other,
            # in bands that alternate their direction
            set middle [lindex $strip [expr {[llength $strip] / 2}] $across]
            set in_across [expr {$across == 1 ? $in_x : $in_y}]
            set out_across [expr {$across == 1 ? $out_x : $out_y}]
            set outward {}
            set inward {}
            foreach flop $strip {
                lassign $flop inst x y
                switch $edge {
                    south { set depth $y }
                    north { set depth [expr {$die_height - $y}] }
                    west { set depth $x }
                    east { set depth [expr {$die_width - $x}] }
                }
                set row_band [expr {int($depth / $band)}]
                set position [lindex $flop $across]
                set key [expr {$row_band % 2 ? -$position : $position}]
                if {($position < $middle) == ($in_across <= $out_across)} {
                    lappend outward [list $inst $row_band $key]
                } else {
                    lappend inward [list $inst $row_band [expr {-$key}]]
                }
            }
            set outward [lsort -integer -index 1 [lsort -real -index 2 $outward]]
            set inward [lsort -integer -decreasing -index 1 [lsort -real -index 2 $inward]]
            set order [concat $outward $inward]

            # Wire the chain
            set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
            foreach flop $order {
                set inst [lindex $flop 0]
                set scan_input [$inst findITerm SI]
                $scan_input disconnect
                scan_connect $scan_input $previous
                set output [$inst findITerm QN]
                set previous [$output getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
                    $output connect $previous
                }
            }

            # The tie that held scan_out low gives way to the chain's port buffer
            set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
            set location [list [expr {round($out_x * $dbu)}] [expr {round($out_y * $dbu)}]]
            foreach iterm [$port_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set location [[$iterm getInst] getLocation]
                    odb::dbInst_destroy [$iterm getInst]
                }
            }
            set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
            $buffer setLocation {*}$location
            $buffer setPlacementStatus PLACED
            scan_connect [$buffer findITerm A] $previous
            [$buffer findITerm Y] connect $port_net
            puts [format "Scan chain %d: %d flops, %s edge, clock %s" $chain [llength $order] $edge $clock]
        }
    }
    global_connect
}

# Bump pads
# Each bump lands on the seven M9 straps within 10.375 um of its center, which all take the bump's net over a
# pad of 20.75 um.
# Straps of that net pass through in three pieces, so that the piece under the bump is its own shape. Straps
# of the other net stop 1.05 um short of the pad, since the deck wants 1 um between wide M9 ends, and a bar of
# the bump's net takes their place, joined by V8 to the M8 straps of that net beneath.

source [file join $::env(PROJECT) flow outline.tcl]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set half_pad [expr {round(10.375 * $dbu)}]
set gap [expr {round(1.05 * $dbu)}]

set pad_via ""
foreach via [$block getVias] {
    if {[string match via8_9_* [$via getName]]} {
        set pad_via $via
        break
    }
}
if {$pad_via eq ""} {
    error "no M8 to M9 strap via to copy for the pads"
}

# M8 strap centers of each net
foreach name {VDD VSS} {
    set net($name) [$block findNet $name]
    set m8_centers($name) {}
    foreach swire [$net($name) getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m8} {
                lappend m8_centers($name) [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    set pads($name) [odb::dbSWire_create $net($name) ROUTED]
}

set bumps 0
set bars 0
set bump_map {}
for {set i 0} {25 + 50 * $i < $die_width_um} {incr i} {
    for {set j 0} {25 + 50 * $j < $die_height_um} {incr j} {
        set name [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
        set other [expr {$name eq "VDD" ? "VSS" : "VDD"}]
        set x [expr {round((25 + 50 * $i) * $dbu)}]
        set y [expr {round((25 + 50 * $j) * $dbu)}]
        set bottom [expr {$y - $half_pad}]
        set top [expr {$y + $half_pad}]

        foreach strap_net [list $name $other] {
            set straps {}
            set vias {}
            foreach swire [$net($strap_net) getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia]} {
                        if {[$box getBlockVia] eq $pad_via} {
                            lappend vias $box
                        }
                        continue
                    }
                    if {[$box getTechLayer] ne $m9} {
                        continue
                    }
                    set center [expr {([$box xMin] + [$box xMax]) / 2}]
                    if {abs($center - $x) <= $half_pad && [$box yMin] < $bottom && [$box yMax] > $top} {
                        lappend straps $box
                    }
                }
            }
            foreach box $straps {
                set x1 [$box xMin]
                set x2 [$box xMax]
                set y1 [$box yMin]
                set y2 [$box yMax]
                odb::dbSBox_destroy $box
                if {$strap_net eq $name} {
                    odb::dbSBox_create $pads($name) $m9 $x1 $y1 $x2 $bottom STRIPE
                    odb::dbSBox_create $pads($name) $m9 $x1 $bottom $x2 $top STRIPE
                    odb::dbSBox_create $pads($name) $m9 $x1 $top $x2 $y2 STRIPE
                    continue
                }

                # The other net's strap gives way to a bar of the bump's net
                odb::dbSBox_create $pads($other) $m9 $x1 $y1 $x2 [expr {$bottom - $gap}] STRIPE
                odb::dbSBox_create $pads($other) $m9 $x1 [expr {$top + $gap}] $x2 $y2 STRIPE
                set kept {}
                foreach via $vias {
                    lassign [$via getViaXY] via_x via_y
                    if {$via_x > $x1 && $via_x < $x2 && $via_y > $bottom - $gap && $via_y < $top + $gap} {
                        odb::dbSBox_destroy $via
                    } else {
                        lappend kept $via
                    }
                }
                set vias $kept
                odb::dbSBox_create $pads($name) $m9 $x1 $bottom $x2 $top STRIPE
                set half_strap [expr {($x2 - $x1) / 2}]
                foreach center $m8_centers($name) {
                    if {$center - $half_strap >= $bottom && $center + $half_strap <= $top} {
                        odb::dbSBox_create $pads($name) $pad_via [expr {($x1 + $x2) / 2}] $center STRIPE
                    }
                }
                incr bars
            }
        }
        lappend bump_map [list $bumps $i $j $name $x $y]
        incr bumps
    }
}
puts "Bump pads: $bumps, with $bars bars in place of the other net's straps"

# Bump map
set map_file [open [file join $::env(RESULTS_DIR) bump_map.csv] w]
puts $map_file "bump,column,row,rail,x_um,y_um,pad_um"
foreach bump $bump_map {
    lassign $bump index i j name x y
    puts $map_file [format "%d,%d,%d,%s,%.3f,%.3f,%.3f" $index $i $j $name \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {2.0 * $half_pad / $dbu}]]
}
close $map_file

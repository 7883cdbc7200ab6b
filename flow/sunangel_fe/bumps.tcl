# Bump pads: a 16 um M9 pad under each bump, on the bump's net, joined by V8 to the M8 straps of that net
# that run beneath it. The M9 straps stand between the pad columns, so they touch no pad.

source [file join $::env(PROJECT) flow outline.tcl]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set half_pad [expr {round(8.0 * $dbu)}]

set pad_via ""
foreach via [$block getVias] {
    if {[string match via8_9_1600_1600* [$via getName]]} {
        set pad_via $via
        break
    }
}
if {$pad_via eq ""} {
    error "no M8 to M9 strap via to copy for the pads"
}
set via_step [expr {round(1.6 * $dbu)}]

# M8 straps of each net, as their y spans
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set straps($name) {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m8} {
                lappend straps($name) [list [$box yMin] [$box yMax]]
            }
        }
    }
    set pads($name) [odb::dbSWire_create $net ROUTED]
}

set die_x [expr {round($die_width_um * $dbu)}]
set die_y [expr {round($die_height_um * $dbu)}]
set count 0
for {set i 0} {25 + 50 * $i < $die_width_um} {incr i} {
    for {set j 0} {25 + 50 * $j < $die_height_um} {incr j} {
        set name [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
        set x [expr {round((25 + 50 * $i) * $dbu)}]
        set y [expr {round((25 + 50 * $j) * $dbu)}]
        set x1 [expr {max(0, $x - $half_pad)}]
        set x2 [expr {min($die_x, $x + $half_pad)}]
        set y1 [expr {max(0, $y - $half_pad)}]
        set y2 [expr {min($die_y, $y + $half_pad)}]
        odb::dbSBox_create $pads($name) $m9 $x1 $y1 $x2 $y2 STRIPE
        foreach span $straps($name) {
            lassign $span low high
            if {$low < $y1 || $high > $y2} {
                continue
            }
            set via_y [expr {($low + $high) / 2}]
            for {set via_x [expr {$x1 + $via_step / 2}]} {$via_x + $via_step / 2 <= $x2} {incr via_x $via_step} {
                odb::dbSBox_create $pads($name) $pad_via $via_x $via_y STRIPE
            }
        }
        incr count
    }
}
puts "Bump pads: $count"

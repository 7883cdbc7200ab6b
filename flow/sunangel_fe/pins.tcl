# Top pins: each link and partition scan pin sits straight across the link-edge strip from its partition pin,
# on the same layer. Clocks, resets, ring, frame pulse, test controls and the top's own chains are on the west edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# The partition pin of a port, placed: its layer and x
proc group_pin {group pin_name} {
    set mterm [[$group getMaster] findMTerm $pin_name]
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {([[$group getBBox] xMin] + ([$box xMin] + [$box xMax]) / 2.0) / $dbu}]
    return [list [[$box getTechLayer] getName] $x]
}

# Link edges
for {set index 0} {$index < 8} {incr index} {
    set group [$block findInst u_group$index]
    set y [expr {$index < 4 ? 0.0 : $height}]
    set pairs {}
    for {set local 0} {$local < 4} {incr local} {
        set link [expr {4 * $index + $local}]
        for {set bit 0} {$bit < 32} {incr bit} {
            foreach bus {rx_data tx_data} {
                lappend pairs "$bus\[[expr {32 * $link + $bit}]\]" "$bus\[[expr {32 * $local + $bit}]\]"
            }
        }
        foreach bus {rx_valid rx_marker tx_valid tx_marker} {
            lappend pairs "$bus\[$link\]" "$bus\[$local\]"
        }
    }
    for {set chain 0} {$chain < 8} {incr chain} {
        foreach bus {scan_in scan_out} {
            lappend pairs "$bus\[[expr {8 * $index + $chain}]\]" "$bus\[$chain\]"
        }
    }
    foreach {port pin} $pairs {
        lassign [group_pin $group $pin] layer x
        place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    }
}

# West edge, centred on the central channel
set names {clk rst_n ring_clk ring_rst_n frame_pulse test_mode scan_en ring_req_valid ring_req_ready ring_req_write \
    ring_rsp_valid ring_rsp_error}
for {set bit 0} {$bit < 20} {incr bit} {
    lappend names "ring_req_addr\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend names "ring_req_wdata\[$bit\]" "ring_rsp_rdata\[$bit\]"
}
for {set chain 64} {$chain <= 72} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set step 0.384
set y [expr {$height / 2 - [llength $names] * $step / 2}]
set index 0
foreach name $names {
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    place_pin -pin_name $name -layer $layer -location [list 0.0 $y] -force_to_die_boundary
    set y [expr {$y + $step}]
    incr index
}

# Partition floorplan: the top's M6 bands, pins and scan flops

source [file join $::env(PROJECT) flow outline.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set height [expr {double([[$block getDieArea] yMax]) / $dbu}]

# M6 bands for the top
# A third of the M6 tracks is kept free in four bands, one in the middle of each quarter of the height, for
# the top's broadcast wires. Being symmetric, they line up in both rows whatever the orientation.
for {set band 0} {$band < $band_count} {incr band} {
    set center [expr {($band + 0.5) * $height / $band_count}]
    set bottom [expr {round(($center - $band_height_um / 2) / $m6_pitch_um) * $m6_pitch_um}]
    create_obstruction -layer M6 -region [list 0 $bottom $width [expr {$bottom + $band_height_um}]]
}

source [file join $::env(PROJECT) flow link_group pins.tcl]
source [file join $::env(PROJECT) flow scan_swap.tcl]

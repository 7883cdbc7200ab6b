# Partition macros, found by master: the four FIFOs stand on the link edge at the east end of their link
# column with their pins facing west into the column, and the two slot tables sit in the north corners with
# their pins facing the crossbar.

source [file join $::env(PROJECT) flow outline.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu}]
set right [expr {double([$core xMax]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]
set column_width [expr {($right - $left) / 4}]

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc snap {value step origin} {
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

# The SRAM pins are on M4, so each macro's y must be a multiple of the M4 track pitch, or the router finds
# no access to any of its pins.
set m4_pitch_um 0.048

# A FIFO's pins are 24 nm wide on its west edge. Where an M5 track runs through them, the router takes each
# pin up on that track and neighbors collide, so every FIFO x keeps one phase against the sites and the M5
# tracks, with the tracks just beside the pins: 0.594 um plus steps of 8 sites (0.432 um).
set fifo_x_origin_um 0.594
set fifo_x_step_um 0.432

# Deskew FIFOs: the link number is the first number in the instance path
set fifos [instances_of fakeregfile_128x64]
if {[llength $fifos] != 4} {
    error "expected 4 deskew FIFOs, found [llength $fifos]"
}
foreach fifo $fifos {
    regexp {(\d+)} [$fifo getName] -> link
    set x [snap [expr {$left + ($link + 1) * $column_width - $fifo_width_um}] $fifo_x_step_um $fifo_x_origin_um]
    set y [expr {ceil($bottom / $m4_pitch_um - 1e-6) * $m4_pitch_um}]
    place_macro -macro_name [$fifo getName] -location [list $x $y] -orientation R0 -exact
    $fifo setPlacementStatus FIRM
}

# Slot tables: table A in the north-west corner mirrored so that its pins face east, table B north-east
set tables [instances_of fakeram7_256x32]
if {[llength $tables] != 2} {
    error "expected 2 slot tables, found [llength $tables]"
}
set table_y [snap [snap [expr {$top - $table_height_um}] $row_um $bottom] $m4_pitch_um 0.0]
place_macro -macro_name [[lindex $tables 0] getName] -location [list $left $table_y] -orientation MY -exact
place_macro -macro_name [[lindex $tables 1] getName] -location [list [snap [expr {$right - $table_width_um}] $site_um $left] $table_y] -orientation R0 -exact
foreach table $tables {
    $table setPlacementStatus FIRM
}


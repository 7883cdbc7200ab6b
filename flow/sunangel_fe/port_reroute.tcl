# Input port nets routed far out of their way, routed again on the repaired top
# The router took one receive input of the 1.5 GHz top up over the partition on M7 (32 um of wire for a
# 4.6 um box), which cost the path 20 ps and its setup. A net whose wire runs more than 5 um beyond its
# pins' box loses its wire and is routed again alone.

read_db $::env(REPAIRED)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set detoured {}
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT"} {
        continue
    }
    set net [$port getNet]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set box [$net getTermBBox]
    set extra [expr {double([$wire getLength] - ([$box dx] + [$box dy])) / $dbu}]
    if {$extra > 5.0} {
        lappend detoured $net
        puts [format "port net %s: %.2f um beyond its box" [$net getName] $extra]
    }
}
puts "Input port nets routed again: [llength $detoured]"

if {[llength $detoured]} {
    global_route -start_incremental
    foreach net $detoured {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(DRC_REPORT) -droute_end_iter 64 -verbose 0
    foreach net $detoured {
        puts [format "port net %s: %.2f um of wire" [$net getName] [expr {double([[$net getWire] getLength]) / $dbu}]]
    }
}

write_db $::env(ROUTED)

# Top floorplan: scan flops, and the nets that global placement must leave alone

source [file join $::env(PROJECT) flow scan_swap.tcl]

# Scan enable
# The swap ties SI to scan_en until the chains are stitched. Global placement buffered that net for fanout and
# then pulled the few flops on each buffer together, whatever their logic: one buffer held spine flops of two
# partitions and monitor flops of a third in a column channel. SI is left open and scan_en untouched until the
# stitch after global placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set opened 0
foreach iterm [$scan_enable getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
        incr opened
    }
}
$scan_enable setDoNotTouch 1
puts "Scan inputs left open until the stitch: $opened"

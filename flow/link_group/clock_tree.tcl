# Before the clock tree

# Clock wires go on M5, whose resistance is far below the platform's estimate for clock nets.
set_wire_rc -clock -layer M5

# SRAM clock pins come off the clock until the tree stands, since the tree builder would give the SRAMs a tree
# of their own, clocked well ahead of the flops.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
    }
}
puts "SRAM clock pins off the tree: [llength $::sram_clock_pins]"

source $::env(CLOCK_TREE_HOOK)

# Before the clock tree

# Clock wires go on M5, whose resistance is far below the platform's estimate for clock nets.
set_wire_rc -clock -layer M5

# The tree takes the partitions' insertion delay from the max_clock_tree_path of their timing views, so it
# reaches each partition clock pin that much ahead of the channel registers.
source $::env(CLOCK_TREE_HOOK)

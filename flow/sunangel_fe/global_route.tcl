# Global route capacity, as for the spine track report
# M4, M6 and M7 carry the broadcast across the columns and keep no reserve. M3 and M5 keep the stock quarter
# for pin access. M2 keeps none, because a reserve there turned the crowded cell pins in the channels into
# overflow.
set_global_routing_layer_adjustment M2 0.0
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0

# The central channel
# The channel's cells, the pin access of eight partition edges and the drops leave detailed routing fewer
# horizontal tracks there than the global router counts, so its M4 capacity is cut by a tenth and its M6 by
# half. The band nets may use only M6 there, and with more M6 they left their bands for the channel near the
# middle of the die, where the monitors' read-back meets. With nine tenths of its M6 cut, the channel's own
# drops and taps overflowed.
source [file join $::env(PROJECT) flow outline.tcl]
set channel_bottom [expr {$link_strip_um + $group_height_um}]
set channel_box [list $west_channel_um $channel_bottom [expr {$die_width_um - $east_strip_um}] [expr {$channel_bottom + $central_channel_um}]]
set_global_routing_region_adjustment $channel_box -layer M4 -adjustment 0.10
set_global_routing_region_adjustment $channel_box -layer M6 -adjustment 0.50

# Clock nets keep to M5 to M7, near the M5 resistance that the tree was built for. Left free they took M2 to
# M4 in places and the routed clock arrived 100 ps later.
set_routing_layers -signal M2-M7 -clock M5-M7


# laypnr hook of the broadcast lanes. set_net_routing holds the band nets to M6 and M7, so that their trunks
# stay in the bands and their drops on M7, the channel's nets to M4 to M7, off the cells' M2 and M3, and the
# strips' nets to M2 to M7. The layers are kept in the database, and estimates take their resistance from then on.
set_net_routing -layers M6-M7 [get_nets $band_nets]
set_net_routing -layers M4-M7 [get_nets $channel_nets]
set_net_routing -layers M2-M7 [get_nets $strip_nets]
puts "Broadcast layers: [llength $band_nets] band nets on M6-M7, [llength $channel_nets] channel nets on M4-M7, [llength $strip_nets] strip nets on M2-M7"

# The band and strip trunks run over the partitions, where laypnr's cures for nets that neighbours throw
# would buffer them. At the first global route of the top these cures put 23,360 buffers into 19,020 nets and
# left setup 1 ns short, and no limit of the specification asks for them. They are off, which is kept in the
# database too.
set_signoff_parts -noise_cures 0

# laypnr hook of the spine track script: the band share of the broadcast keeps to M6 and M7
set_net_routing -layers M6-M7 [get_nets $band_nets]
puts "Band share held to M6-M7: [llength $band_nets] nets"

# Before global placement: the broadcast repeaters by lane, then the channel logic beside its partitions
source [file join $::env(PROJECT) flow sunangel_fe spine_repeaters.tcl]
source [file join $::env(PROJECT) flow sunangel_fe channel_regions.tcl]

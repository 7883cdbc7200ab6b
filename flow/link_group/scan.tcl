# Scan chains of the partition, stitched once global placement has placed the flops
source [file join $::env(PROJECT) flow scan_stitch.tcl]
scan_stitch link_group

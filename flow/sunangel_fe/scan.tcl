# Top scan chains, stitched by location once global placement has placed the flops
source [file join $::env(PROJECT) flow scan_stitch.tcl]
scan_stitch sunangel_fe

# scan_en is free again, so the repairs that follow give it a buffer tree
[[[ord::get_db_block] findBTerm scan_en] getNet] setDoNotTouch 0

# laypnr's tree options for the top, read by the stock flow's tree step as CTS_ARGS
# The top's registers stand in channels 6 to 12 um wide, so a leaf cluster of the default 64 sinks strings its
# wire along a channel. Clusters of 12 within 12 um gave the least slack lost after the tree. -max_skew bounds
# the skew that laypnr would otherwise spend on timing.
set ::env(CTS_ARGS) [list -buf_list $::env(CTS_BUF_LIST) -root_buf [lindex $::env(CTS_BUF_LIST) 0] \
    -sink_clustering_enable -repair_clock_nets -max_skew 40 \
    -sink_clustering_size 12 -sink_clustering_max_diameter 12]

# laypnr's tree options for the top, read by the stock flow's tree step as CTS_ARGS
# The trunk to the column taps is built by hand, so the tree builder grows trees only on the nets listed in
# -clk_nets: the four register nets, the relay nets and the counter nets below the taps, every clock gate's
# output and the ring clock. Left without the list it buffers the trunk again. Clusters of 12 within 12 um suit
# the channels, which are 6 to 12 um wide. -max_skew bounds the skew that laypnr would otherwise spend on timing.
set clock_tree_nets [lmap net [concat $::register_nets $::relay_nets $::counter_nets $::gated_nets [list $::ring_clock_net]] { $net getName }]
set ::env(CTS_ARGS) [list -buf_list $::env(CTS_BUF_LIST) -root_buf [lindex $::env(CTS_BUF_LIST) 0] \
    -sink_clustering_enable -repair_clock_nets -max_skew 20 \
    -sink_clustering_size 12 -sink_clustering_max_diameter 12 \
    -clk_nets $clock_tree_nets]

# laypnr's tree options for the partition, read by the stock flow's tree step as CTS_ARGS
# laypnr spends skew on timing unless -max_skew bounds it, and sign-off holds the port registers within 5%
# of the period (35 ps) of the mean arrival, so the bound is 40 ps from end to end.
set ::env(CTS_ARGS) [list -buf_list $::env(CTS_BUF_LIST) -root_buf [lindex $::env(CTS_BUF_LIST) 0] \
    -sink_clustering_enable -repair_clock_nets -max_skew 40]

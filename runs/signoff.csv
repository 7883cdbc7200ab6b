name,figure,value
link_group,bench_activity_from_ns,32008.9
link_group,bench_activity_to_ns,37818.4
link_group,bench_read_to_transmit_cycles,7
link_group,bench_throughput_gbps,1443.9
link_group,cell_area_um2,3539.5
link_group,core_area_um2,8424.64
link_group,die_area_um2,8625.79
link_group,excepted_endpoints,0
link_group,exceptions,4
link_group,hold_slack_ns,0.01257
link_group,period_ns,0.709
link_group,power_mw,69.4115
link_group,setup_slack_ns,0.015857
link_group,synth_cells,17729
link_group,timed_endpoints,19938
link_group,wire_length_um,121790

name,figure,value
link_group,bench_activity_from_ns,32008.9
link_group,bench_activity_to_ns,37818.4
link_group,bench_read_to_transmit_cycles,8
link_group,bench_throughput_gbps,1443.9
link_group,cell_area_um2,3503.52
link_group,core_area_um2,8424.64
link_group,die_area_um2,8625.79
link_group,excepted_endpoints,0
link_group,exceptions,4
link_group,hold_slack_ns,0.012679
link_group,period_ns,0.709
link_group,power_mw,30.3329
link_group,setup_slack_ns,0.015862
link_group,synth_cells,17793
link_group,timed_endpoints,19966
link_group,wire_length_um,121669
link_group_1500,bench_activity_from_ns,30067.6
link_group_1500,bench_activity_to_ns,35524.8
link_group_1500,bench_read_to_transmit_cycles,8
link_group_1500,bench_throughput_gbps,1537.2
link_group_1500,cell_area_um2,3493.88
link_group_1500,core_area_um2,8424.64
link_group_1500,die_area_um2,8625.79
link_group_1500,excepted_endpoints,0
link_group_1500,exceptions,4
link_group_1500,hold_slack_ns,0.000273
link_group_1500,period_ns,0.666
link_group_1500,power_mw,32.134
link_group_1500,setup_slack_ns,0.012303
link_group_1500,synth_cells,17812
link_group_1500,timed_endpoints,19966
link_group_1500,wire_length_um,122148
link_group_summary,bench_activity_from_ns,32008.9
link_group_summary,bench_activity_to_ns,37818.4
link_group_summary,bench_read_to_transmit_cycles,8
link_group_summary,bench_throughput_gbps,1443.9
link_group_summary,cell_area_um2,3503.52
link_group_summary,core_area_um2,8424.64
link_group_summary,die_area_um2,8625.79
link_group_summary,excepted_endpoints,0
link_group_summary,exceptions,4
link_group_summary,hold_slack_ns,0.012679
link_group_summary,period_ns,0.709
link_group_summary,power_mw,30.3329
link_group_summary,setup_slack_ns,0.015862
link_group_summary,synth_cells,17793
link_group_summary,timed_endpoints,19966
link_group_summary,wire_length_um,121669
link_group_summary_1500,bench_activity_from_ns,30067.6
link_group_summary_1500,bench_activity_to_ns,35524.8
link_group_summary_1500,bench_read_to_transmit_cycles,8
link_group_summary_1500,bench_throughput_gbps,1537.2
link_group_summary_1500,cell_area_um2,3493.88
link_group_summary_1500,core_area_um2,8424.64
link_group_summary_1500,die_area_um2,8625.79
link_group_summary_1500,excepted_endpoints,0
link_group_summary_1500,exceptions,4
link_group_summary_1500,hold_slack_ns,0.000273
link_group_summary_1500,period_ns,0.666
link_group_summary_1500,power_mw,32.134
link_group_summary_1500,setup_slack_ns,0.012303
link_group_summary_1500,synth_cells,17812
link_group_summary_1500,timed_endpoints,19966
link_group_summary_1500,wire_length_um,122148
sunangel_fe,bench_activity_from_ns,32008.9
sunangel_fe,bench_activity_to_ns,37818.4
sunangel_fe,bench_read_to_transmit_cycles,8
sunangel_fe,bench_throughput_gbps,1443.9
sunangel_fe,cell_area_um2,5679.61
sunangel_fe,core_area_um2,88245.1
sunangel_fe,die_area_um2,88265.4
sunangel_fe,excepted_endpoints,509
sunangel_fe,exceptions,18
sunangel_fe,hold_slack_ns,0.00421
sunangel_fe,max_delays_ns,12.127
sunangel_fe,period_ns,0.709
sunangel_fe,power_mw,310.402
sunangel_fe,setup_slack_ns,0.049502
sunangel_fe,synth_cells,22843
sunangel_fe,timed_endpoints,47184
sunangel_fe,wire_length_um,1.12812e+06
sunangel_fe_1500,bench_activity_from_ns,30067.6
sunangel_fe_1500,bench_activity_to_ns,35524.8
sunangel_fe_1500,bench_read_to_transmit_cycles,8
sunangel_fe_1500,bench_throughput_gbps,1537.2
sunangel_fe_1500,cell_area_um2,5626.58
sunangel_fe_1500,core_area_um2,88245.1
sunangel_fe_1500,die_area_um2,88265.4
sunangel_fe_1500,excepted_endpoints,509
sunangel_fe_1500,exceptions,18
sunangel_fe_1500,hold_slack_ns,0.005436
sunangel_fe_1500,max_delays_ns,11.998
sunangel_fe_1500,period_ns,0.666
sunangel_fe_1500,power_mw,328.926
sunangel_fe_1500,setup_slack_ns,0.019522
sunangel_fe_1500,synth_cells,22787
sunangel_fe_1500,timed_endpoints,47184
sunangel_fe_1500,wire_length_um,1.12897e+06
sunangel_fe_summary,bench_activity_from_ns,32008.9
sunangel_fe_summary,bench_activity_to_ns,37818.4
sunangel_fe_summary,bench_read_to_transmit_cycles,8
sunangel_fe_summary,bench_throughput_gbps,1443.9
sunangel_fe_summary,cell_area_um2,5882.23
sunangel_fe_summary,core_area_um2,88245.1
sunangel_fe_summary,die_area_um2,88265.4
sunangel_fe_summary,excepted_endpoints,508
sunangel_fe_summary,exceptions,18
sunangel_fe_summary,hold_slack_ns,0.004798
sunangel_fe_summary,max_delays_ns,12.127
sunangel_fe_summary,period_ns,0.709
sunangel_fe_summary,power_mw,310.138
sunangel_fe_summary,setup_slack_ns,0.031154
sunangel_fe_summary,synth_cells,22874
sunangel_fe_summary,timed_endpoints,47046
sunangel_fe_summary,wire_length_um,1.13262e+06
sunangel_fe_summary_1500,bench_activity_from_ns,30067.6
sunangel_fe_summary_1500,bench_activity_to_ns,35524.8
sunangel_fe_summary_1500,bench_read_to_transmit_cycles,8
sunangel_fe_summary_1500,bench_throughput_gbps,1537.2
sunangel_fe_summary_1500,cell_area_um2,5920.69
sunangel_fe_summary_1500,core_area_um2,88245.1
sunangel_fe_summary_1500,die_area_um2,88265.4
sunangel_fe_summary_1500,excepted_endpoints,508
sunangel_fe_summary_1500,exceptions,18
sunangel_fe_summary_1500,hold_slack_ns,0.001486
sunangel_fe_summary_1500,max_delays_ns,11.998
sunangel_fe_summary_1500,period_ns,0.666
sunangel_fe_summary_1500,power_mw,329.098
sunangel_fe_summary_1500,setup_slack_ns,0.00928
sunangel_fe_summary_1500,synth_cells,22752
sunangel_fe_summary_1500,timed_endpoints,47046
sunangel_fe_summary_1500,wire_length_um,1.13999e+06

name,figure,value
cts_channel,bench_line_rate,1
cts_channel,cell_area_um2,5236.89
cts_channel,core_area_um2,9153.91
cts_channel,die_area_um2,9680.19
cts_channel,excepted_endpoints,24
cts_channel,exceptions,10
cts_channel,hold_slack_ns,0.011695
cts_channel,max_delays_ns,0.4
cts_channel,period_ns,0.8333
cts_channel,power_mw,14.9073
cts_channel,setup_slack_ns,0.017457
cts_channel,synth_cells,31983
cts_channel,timed_endpoints,24092
cts_channel,wire_length_um,215208
cts_group,bench_line_rate,1
cts_group,cell_area_um2,9756.21
cts_group,core_area_um2,82551.9
cts_group,die_area_um2,83890.9
cts_group,excepted_endpoints,216
cts_group,exceptions,14
cts_group,hold_slack_ns,0.006355
cts_group,max_delays_ns,1.18
cts_group,period_ns,0.8333
cts_group,power_mw,131.633
cts_group,setup_slack_ns,-0.004522
cts_group,synth_cells,31240
cts_group,timed_endpoints,62416
cts_group,wire_length_um,669796
cts_group-eco1,bench_line_rate,1
cts_group-eco1,cell_area_um2,9874.83
cts_group-eco1,core_area_um2,82551.9
cts_group-eco1,die_area_um2,83890.9
cts_group-eco1,excepted_endpoints,216
cts_group-eco1,exceptions,14
cts_group-eco1,hold_slack_ns,0.008142
cts_group-eco1,max_delays_ns,1.18
cts_group-eco1,period_ns,0.8333
cts_group-eco1,power_mw,131.243
cts_group-eco1,setup_slack_ns,0.001607
cts_group-eco1,synth_cells,30991
cts_group-eco1,timed_endpoints,62416
cts_group-eco1,wire_length_um,672066

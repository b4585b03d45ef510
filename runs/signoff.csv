name,figure,value
cts_channel,bench_line_rate,1
cts_channel,cell_area_um2,5286.53
cts_channel,cell_power_mw,3.28427
cts_channel,core_area_um2,9153.91
cts_channel,die_area_um2,9680.19
cts_channel,excepted_endpoints,24
cts_channel,exceptions,10
cts_channel,hold_slack_ns,0.01004
cts_channel,max_delays_ns,0.4
cts_channel,period_ns,0.8333
cts_channel,power_mw,6.56937
cts_channel,setup_slack_ns,0.019632
cts_channel,synth_cells,31781
cts_channel,timed_endpoints,24356
cts_channel,wire_length_um,211115
cts_group,bench_line_rate,1
cts_group,cell_area_um2,10654.5
cts_group,cell_power_mw,10.9135
cts_group,core_area_um2,82551.9
cts_group,die_area_um2,83890.9
cts_group,excepted_endpoints,225
cts_group,exceptions,15
cts_group,hold_slack_ns,0.009511
cts_group,max_delays_ns,1.18
cts_group,period_ns,0.8333
cts_group,power_mw,70.9072
cts_group,setup_slack_ns,0.008915
cts_group,synth_cells,33402
cts_group,timed_endpoints,64536
cts_group,wire_length_um,695334
cts_group-eco1,bench_line_rate,1
cts_group-eco1,cell_area_um2,10683.4
cts_group-eco1,core_area_um2,82551.9
cts_group-eco1,die_area_um2,83890.9
cts_group-eco1,excepted_endpoints,225
cts_group-eco1,exceptions,15
cts_group-eco1,hold_slack_ns,0.009511
cts_group-eco1,max_delays_ns,1.18
cts_group-eco1,period_ns,0.8333
cts_group-eco1,power_mw,70.9108
cts_group-eco1,setup_slack_ns,0.008915
cts_group-eco1,synth_cells,32837
cts_group-eco1,timed_endpoints,64536
cts_group-eco1,wire_length_um,702728

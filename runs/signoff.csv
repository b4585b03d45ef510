name,figure,value
cts_channel,bench_line_rate,1
cts_channel,cell_area_um2,5221.14
cts_channel,core_area_um2,9153.91
cts_channel,die_area_um2,9680.19
cts_channel,excepted_endpoints,24
cts_channel,exceptions,10
cts_channel,hold_slack_ns,0.010939
cts_channel,max_delays_ns,0.4
cts_channel,period_ns,0.8333
cts_channel,power_mw,14.9151
cts_channel,setup_slack_ns,0.014456
cts_channel,synth_cells,31983
cts_channel,timed_endpoints,24092
cts_channel,wire_length_um,214817

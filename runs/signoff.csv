name,figure,value
column,bench_mac_permille,982
column,cell_area_um2,2097.61
column,core_area_um2,172511
column,die_area_um2,172687
column,excepted_endpoints,137
column,exceptions,19
column,hold_slack_ns,0.007973
column,max_delays_ns,1
column,period_ns,10
column,power_mw,590.127
column,setup_slack_ns,0.046638
column,synth_cells,11291
column,timed_endpoints,13985
column,wire_length_um,268173
column_relock,bench_mac_permille,982
column_relock,cell_area_um2,2097.13
column_relock,core_area_um2,172511
column_relock,die_area_um2,172687
column_relock,excepted_endpoints,137
column_relock,exceptions,19
column_relock,hold_slack_ns,0.007676
column_relock,max_delays_ns,1
column_relock,period_ns,10
column_relock,power_mw,590.126
column_relock,setup_slack_ns,0.04682
column_relock,synth_cells,11292
column_relock,timed_endpoints,13985
column_relock,wire_length_um,275408
tile,bench_mac_permille,982
tile,cell_area_um2,3468.71
tile,core_area_um2,16234.1
tile,die_area_um2,17353.6
tile,excepted_endpoints,0
tile,exceptions,2
tile,hold_slack_ns,0.012952
tile,period_ns,1
tile,power_mw,72.3183
tile,setup_slack_ns,0.101455
tile,synth_cells,24572
tile,timed_endpoints,13678
tile,wire_length_um,159673

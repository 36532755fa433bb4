name,figure,value
irc_asap7,bench_cycles,62297
irc_asap7,bench_symbol_cycles,8
irc_asap7,bench_update_cycles,16
irc_asap7,cell_area_um2,6825.8
irc_asap7,core_area_um2,11521.5
irc_asap7,die_area_um2,11999.8
irc_asap7,excepted_endpoints,1562
irc_asap7,exceptions,6
irc_asap7,hold_slack_ns,0.007985
irc_asap7,max_delays_ns,11
irc_asap7,period_ns,1
irc_asap7,power_mw,22.7542
irc_asap7,setup_slack_ns,0.03838
irc_asap7,synth_cells,41716
irc_asap7,timed_endpoints,30472
irc_asap7,wire_length_um,214148
irc_ihp,bench_cycles,62297
irc_ihp,bench_symbol_cycles,8
irc_ihp,bench_update_cycles,32
irc_ihp,cell_area_um2,924027
irc_ihp,core_area_um2,1.54593e+06
irc_ihp,die_area_um2,1.58493e+06
irc_ihp,excepted_endpoints,1554
irc_ihp,exceptions,6
irc_ihp,hold_slack_ns,0.080607
irc_ihp,max_delays_ns,45.208
irc_ihp,period_ns,5.208
irc_ihp,power_mw,87.1532
irc_ihp,setup_slack_ns,0.112248
irc_ihp,synth_cells,51167
irc_ihp,timed_endpoints,27017
irc_ihp,wire_length_um,2.66296e+06
pair_asap7,bench_cycles,61945
pair_asap7,bench_symbol_cycles,8
pair_asap7,cell_area_um2,71.8357
pair_asap7,core_area_um2,27054.9
pair_asap7,die_area_um2,27425.3
pair_asap7,excepted_endpoints,16
pair_asap7,exceptions,8
pair_asap7,hold_slack_ns,0.024655
pair_asap7,max_delays_ns,11
pair_asap7,period_ns,1
pair_asap7,power_mw,45.8117
pair_asap7,setup_slack_ns,0.079009
pair_asap7,synth_cells,0
pair_asap7,timed_endpoints,1382
pair_asap7,wire_length_um,3895.28
pair_ihp,bench_cycles,61945
pair_ihp,bench_symbol_cycles,8
pair_ihp,cell_area_um2,7693.06
pair_ihp,core_area_um2,3.28032e+06
pair_ihp,die_area_um2,3.33625e+06
pair_ihp,excepted_endpoints,16
pair_ihp,exceptions,8
pair_ihp,hold_slack_ns,0.153027
pair_ihp,max_delays_ns,45.208
pair_ihp,period_ns,5.208
pair_ihp,power_mw,175.085
pair_ihp,setup_slack_ns,0.132043
pair_ihp,synth_cells,0
pair_ihp,timed_endpoints,1382
pair_ihp,wire_length_um,24254.8

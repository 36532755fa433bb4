name,figure,value
irc_asap7,bench_cycles,62333
irc_asap7,bench_short_frame_solves,16
irc_asap7,bench_symbol_cycles,8
irc_asap7,bench_update_cycles,16
irc_asap7,cell_area_um2,7112.62
irc_asap7,core_area_um2,11521.5
irc_asap7,die_area_um2,11999.8
irc_asap7,excepted_endpoints,12
irc_asap7,exceptions,5
irc_asap7,hold_slack_ns,0.004212
irc_asap7,max_delays_ns,1
irc_asap7,period_ns,1
irc_asap7,power_mw,23.4736
irc_asap7,setup_slack_ns,0.029175
irc_asap7,synth_cells,43395
irc_asap7,timed_endpoints,39251
irc_asap7,wire_length_um,221028
irc_asap7_eco,bench_cycles,62301
irc_asap7_eco,bench_symbol_cycles,8
irc_asap7_eco,bench_update_cycles,16
irc_asap7_eco,cell_area_um2,7126.62
irc_asap7_eco,core_area_um2,11521.5
irc_asap7_eco,die_area_um2,11999.8
irc_asap7_eco,excepted_endpoints,14
irc_asap7_eco,exceptions,5
irc_asap7_eco,hold_slack_ns,0.007496
irc_asap7_eco,max_delays_ns,1
irc_asap7_eco,period_ns,1
irc_asap7_eco,power_mw,23.2488
irc_asap7_eco,setup_slack_ns,0.03093
irc_asap7_eco,synth_cells,42208
irc_asap7_eco,timed_endpoints,39252
irc_asap7_eco,wire_length_um,225020
irc_asap7_metal,bench_cycles,62333
irc_asap7_metal,bench_symbol_cycles,8
irc_asap7_metal,bench_update_cycles,16
irc_asap7_metal,cell_area_um2,7126.62
irc_asap7_metal,core_area_um2,11521.5
irc_asap7_metal,die_area_um2,11999.8
irc_asap7_metal,excepted_endpoints,14
irc_asap7_metal,exceptions,5
irc_asap7_metal,hold_slack_ns,0.007513
irc_asap7_metal,max_delays_ns,1
irc_asap7_metal,period_ns,1
irc_asap7_metal,power_mw,23.2464
irc_asap7_metal,setup_slack_ns,0.03093
irc_asap7_metal,synth_cells,46900
irc_asap7_metal,timed_endpoints,39252
irc_asap7_metal,wire_length_um,225352
irc_ihp,bench_cycles,62333
irc_ihp,bench_short_frame_solves,16
irc_ihp,bench_symbol_cycles,8
irc_ihp,bench_update_cycles,32
irc_ihp,cell_area_um2,966106
irc_ihp,core_area_um2,1.54593e+06
irc_ihp,die_area_um2,1.58493e+06
irc_ihp,excepted_endpoints,8
irc_ihp,exceptions,5
irc_ihp,hold_slack_ns,0.048528
irc_ihp,max_delays_ns,5.208
irc_ihp,period_ns,5.208
irc_ihp,power_mw,89.8857
irc_ihp,setup_slack_ns,0.315735
irc_ihp,synth_cells,53420
irc_ihp,timed_endpoints,34924
irc_ihp,wire_length_um,2.7394e+06
irc_ihp_eco,bench_cycles,62301
irc_ihp_eco,bench_symbol_cycles,8
irc_ihp_eco,bench_update_cycles,32
irc_ihp_eco,cell_area_um2,993195
irc_ihp_eco,core_area_um2,1.54593e+06
irc_ihp_eco,die_area_um2,1.58493e+06
irc_ihp_eco,excepted_endpoints,10
irc_ihp_eco,exceptions,5
irc_ihp_eco,hold_slack_ns,0.025585
irc_ihp_eco,max_delays_ns,5.208
irc_ihp_eco,period_ns,5.208
irc_ihp_eco,power_mw,91.8682
irc_ihp_eco,setup_slack_ns,0.181804
irc_ihp_eco,synth_cells,53701
irc_ihp_eco,timed_endpoints,34925
irc_ihp_eco,wire_length_um,2.96287e+06
irc_ihp_metal,bench_cycles,62333
irc_ihp_metal,bench_symbol_cycles,8
irc_ihp_metal,bench_update_cycles,32
irc_ihp_metal,cell_area_um2,993195
irc_ihp_metal,core_area_um2,1.54593e+06
irc_ihp_metal,die_area_um2,1.58493e+06
irc_ihp_metal,excepted_endpoints,10
irc_ihp_metal,exceptions,5
irc_ihp_metal,hold_slack_ns,0.023097
irc_ihp_metal,max_delays_ns,5.208
irc_ihp_metal,period_ns,5.208
irc_ihp_metal,power_mw,91.8654
irc_ihp_metal,setup_slack_ns,0.181804
irc_ihp_metal,synth_cells,65396
irc_ihp_metal,timed_endpoints,34925
irc_ihp_metal,wire_length_um,2.96525e+06
pair_asap7,bench_cycles,61969
pair_asap7,bench_symbol_cycles,8
pair_asap7,cell_area_um2,82.5082
pair_asap7,core_area_um2,27054.9
pair_asap7,die_area_um2,27425.3
pair_asap7,excepted_endpoints,20
pair_asap7,exceptions,9
pair_asap7,hold_slack_ns,0.022332
pair_asap7,max_delays_ns,11
pair_asap7,multicycles,-3
pair_asap7,period_ns,1
pair_asap7,power_mw,47.266
pair_asap7,setup_slack_ns,0.038533
pair_asap7,synth_cells,0
pair_asap7,timed_endpoints,1386
pair_asap7,wire_length_um,3962.03
pair_asap7_eco,bench_cycles,61957
pair_asap7_eco,bench_symbol_cycles,8
pair_asap7_eco,cell_area_um2,72.9146
pair_asap7_eco,core_area_um2,27054.9
pair_asap7_eco,die_area_um2,27425.3
pair_asap7_eco,excepted_endpoints,20
pair_asap7_eco,exceptions,9
pair_asap7_eco,hold_slack_ns,0.023699
pair_asap7_eco,max_delays_ns,11
pair_asap7_eco,multicycles,-3
pair_asap7_eco,period_ns,1
pair_asap7_eco,power_mw,46.7827
pair_asap7_eco,setup_slack_ns,0.038903
pair_asap7_eco,synth_cells,0
pair_asap7_eco,timed_endpoints,1386
pair_asap7_eco,wire_length_um,3880.95
pair_asap7_metal,bench_cycles,61969
pair_asap7_metal,bench_symbol_cycles,8
pair_asap7_metal,cell_area_um2,72.9146
pair_asap7_metal,core_area_um2,27054.9
pair_asap7_metal,die_area_um2,27425.3
pair_asap7_metal,excepted_endpoints,20
pair_asap7_metal,exceptions,9
pair_asap7_metal,hold_slack_ns,0.023694
pair_asap7_metal,max_delays_ns,11
pair_asap7_metal,multicycles,-3
pair_asap7_metal,period_ns,1
pair_asap7_metal,power_mw,46.778
pair_asap7_metal,setup_slack_ns,0.038903
pair_asap7_metal,synth_cells,0
pair_asap7_metal,timed_endpoints,1386
pair_asap7_metal,wire_length_um,3880.95
pair_ihp,bench_cycles,61969
pair_ihp,bench_symbol_cycles,8
pair_ihp,cell_area_um2,7288.44
pair_ihp,core_area_um2,3.28032e+06
pair_ihp,die_area_um2,3.33625e+06
pair_ihp,excepted_endpoints,20
pair_ihp,exceptions,9
pair_ihp,hold_slack_ns,0.162109
pair_ihp,max_delays_ns,45.208
pair_ihp,multicycles,-3
pair_ihp,period_ns,5.208
pair_ihp,power_mw,180.567
pair_ihp,setup_slack_ns,0.30465
pair_ihp,synth_cells,0
pair_ihp,timed_endpoints,1386
pair_ihp,wire_length_um,24914.1
pair_ihp_eco,bench_cycles,61957
pair_ihp_eco,bench_symbol_cycles,8
pair_ihp_eco,cell_area_um2,7667.65
pair_ihp_eco,core_area_um2,3.28032e+06
pair_ihp_eco,die_area_um2,3.33625e+06
pair_ihp_eco,excepted_endpoints,20
pair_ihp_eco,exceptions,9
pair_ihp_eco,hold_slack_ns,0.133679
pair_ihp_eco,max_delays_ns,45.208
pair_ihp_eco,multicycles,-3
pair_ihp_eco,period_ns,5.208
pair_ihp_eco,power_mw,184.61
pair_ihp_eco,setup_slack_ns,0.076036
pair_ihp_eco,synth_cells,0
pair_ihp_eco,timed_endpoints,1386
pair_ihp_eco,wire_length_um,28271.7
pair_ihp_metal,bench_cycles,61969
pair_ihp_metal,bench_symbol_cycles,8
pair_ihp_metal,cell_area_um2,7667.65
pair_ihp_metal,core_area_um2,3.28032e+06
pair_ihp_metal,die_area_um2,3.33625e+06
pair_ihp_metal,excepted_endpoints,20
pair_ihp_metal,exceptions,9
pair_ihp_metal,hold_slack_ns,0.131467
pair_ihp_metal,max_delays_ns,45.208
pair_ihp_metal,multicycles,-3
pair_ihp_metal,period_ns,5.208
pair_ihp_metal,power_mw,184.605
pair_ihp_metal,setup_slack_ns,0.074643
pair_ihp_metal,synth_cells,0
pair_ihp_metal,timed_endpoints,1386
pair_ihp_metal,wire_length_um,28271.7

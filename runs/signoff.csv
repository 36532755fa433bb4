name,figure,value
irc_asap7,bench_cycles,62297
irc_asap7,bench_symbol_cycles,8
irc_asap7,bench_update_cycles,16
irc_asap7,cell_area_um2,6858.3
irc_asap7,core_area_um2,11106.5
irc_asap7,die_area_um2,11576.2
irc_asap7,excepted_endpoints,1562
irc_asap7,exceptions,6
irc_asap7,hold_slack_ns,0.008152
irc_asap7,max_delays_ns,11
irc_asap7,period_ns,1
irc_asap7,power_mw,23.4598
irc_asap7,setup_slack_ns,0.031456
irc_asap7,synth_cells,41716
irc_asap7,timed_endpoints,30472
irc_asap7,wire_length_um,211139
irc_ihp,bench_cycles,62297
irc_ihp,bench_symbol_cycles,8
irc_ihp,bench_update_cycles,32
irc_ihp,cell_area_um2,928135
irc_ihp,core_area_um2,1.45592e+06
irc_ihp,die_area_um2,1.49377e+06
irc_ihp,excepted_endpoints,1550
irc_ihp,exceptions,6
irc_ihp,hold_slack_ns,0.058363
irc_ihp,max_delays_ns,45.208
irc_ihp,period_ns,5.208
irc_ihp,power_mw,86.6836
irc_ihp,setup_slack_ns,0.163781
irc_ihp,synth_cells,51167
irc_ihp,timed_endpoints,27015
irc_ihp,wire_length_um,2.57677e+06

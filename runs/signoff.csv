name,figure,value
boninite_scb,bench_acks_per_kcycle,334
boninite_scb,bench_burst_sends_per_kcycle,1000
boninite_scb,bench_hot_ack_ready_longest_low,2
boninite_scb,bench_initial_probe_ticks,702
boninite_scb,bench_lone_alone_ack_to_send_cycles,14
boninite_scb,bench_lone_long_ack_to_send_cycles,11
boninite_scb,bench_lone_long_second_ack_to_send_cycles,21
boninite_scb,bench_lone_pair_ack_to_send_cycles,11
boninite_scb,bench_losses_per_kcycle,10
boninite_scb,bench_merge_fifth_ack_cycles,103
boninite_scb,bench_merge_fourth_ack_cycles,6
boninite_scb,bench_retired_per_kcycle,995
boninite_scb,bench_sends_per_kcycle,995
boninite_scb,cell_area_um2,18796.2
boninite_scb,core_area_um2,68024.4
boninite_scb,die_area_um2,71066.4
boninite_scb,excepted_endpoints,4124
boninite_scb,exceptions,14
boninite_scb,hold_slack_ns,-0.027429
boninite_scb,max_delays_ns,13.111
boninite_scb,period_ns,1.111
boninite_scb,power_mw,159.466
boninite_scb,setup_slack_ns,-0.223893
boninite_scb,synth_cells,104128
boninite_scb,timed_endpoints,65258
boninite_scb,wire_length_um,1.59062e+06

name,figure,value
cqw,bench_kmsg_cycles,3000
cqw,bench_kmsg_even_slots_cycles,3000
cqw,bench_kmsg_one_queue_cycles,3000
cqw,bench_release_cycles,14
cqw,cell_area_um2,16067.4
cqw,core_area_um2,75875.8
cqw,die_area_um2,77576.4
cqw,excepted_endpoints,118
cqw,exceptions,15
cqw,hold_slack_ns,-0.022374
cqw,max_delays_ns,13.75
cqw,period_ns,1.25
cqw,power_mw,134.828
cqw,setup_slack_ns,-0.113781
cqw,synth_cells,73878
cqw,timed_endpoints,81673
cqw,wire_length_um,1.29241e+06

name,figure,value
cqw,bench_kmsg_cycles,3000
cqw,bench_kmsg_even_slots_cycles,3000
cqw,bench_kmsg_one_queue_cycles,3000
cqw,bench_release_cycles,14
cqw,cell_area_um2,16721.2
cqw,core_area_um2,75875.8
cqw,die_area_um2,77576.4
cqw,excepted_endpoints,116
cqw,exceptions,15
cqw,hold_slack_ns,0.008315
cqw,max_delays_ns,13.75
cqw,period_ns,1.25
cqw,power_mw,135.597
cqw,setup_slack_ns,0.030126
cqw,synth_cells,76499
cqw,timed_endpoints,81663
cqw,wire_length_um,1.34119e+06
cqw-command,bench_command_release_latency,17
cqw-command,bench_command_release_latency_3,917
cqw-command,bench_command_release_latency_4,37
cqw-command,bench_command_release_latency_5,22
cqw-command,bench_command_release_latency_6,18
cqw-command,bench_command_release_latency_sustained,1076
cqw-command,bench_command_wait_cycles,26
cqw-command,bench_command_wait_cycles_3,26
cqw-command,bench_command_wait_cycles_4,26
cqw-command,bench_command_wait_cycles_5,24
cqw-command,bench_command_wait_cycles_6,20
cqw-command,bench_command_wait_cycles_idle,18
cqw-command,bench_command_wait_cycles_sustained,26
cqw-command,bench_kmsg_cycles,3000
cqw-command,bench_kmsg_even_slots_cycles,3000
cqw-command,bench_kmsg_one_queue_cycles,3000
cqw-command,bench_release_cycles,14
cqw-command,cell_area_um2,16786.8
cqw-command,core_area_um2,75875.8
cqw-command,die_area_um2,77576.4
cqw-command,excepted_endpoints,116
cqw-command,exceptions,15
cqw-command,hold_slack_ns,0.003241
cqw-command,max_delays_ns,13.75
cqw-command,period_ns,1.25
cqw-command,power_mw,135.353
cqw-command,setup_slack_ns,0.027579
cqw-command,synth_cells,74802
cqw-command,timed_endpoints,82087
cqw-command,wire_length_um,1.36417e+06
cqw-errata,bench_command_release_latency,17
cqw-errata,bench_command_release_latency_3,917
cqw-errata,bench_command_release_latency_4,37
cqw-errata,bench_command_release_latency_5,22
cqw-errata,bench_command_release_latency_6,18
cqw-errata,bench_command_release_latency_sustained,1076
cqw-errata,bench_command_wait_cycles,26
cqw-errata,bench_command_wait_cycles_3,26
cqw-errata,bench_command_wait_cycles_4,26
cqw-errata,bench_command_wait_cycles_5,24
cqw-errata,bench_command_wait_cycles_6,20
cqw-errata,bench_command_wait_cycles_idle,18
cqw-errata,bench_command_wait_cycles_sustained,26
cqw-errata,bench_kmsg_cycles,3000
cqw-errata,bench_kmsg_even_slots_cycles,3000
cqw-errata,bench_kmsg_one_queue_cycles,3000
cqw-errata,bench_release_cycles,14
cqw-errata,cell_area_um2,17488
cqw-errata,core_area_um2,75875.8
cqw-errata,die_area_um2,77576.4
cqw-errata,excepted_endpoints,116
cqw-errata,exceptions,15
cqw-errata,hold_slack_ns,0.007483
cqw-errata,max_delays_ns,13.75
cqw-errata,period_ns,1.25
cqw-errata,power_mw,136.197
cqw-errata,setup_slack_ns,0.036174
cqw-errata,synth_cells,76613
cqw-errata,timed_endpoints,83101
cqw-errata,wire_length_um,1.29734e+06
cqw-hysteresis,bench_kmsg_cycles,3000
cqw-hysteresis,bench_kmsg_even_slots_cycles,3000
cqw-hysteresis,bench_kmsg_one_queue_cycles,3000
cqw-hysteresis,bench_release_cycles,14
cqw-hysteresis,cell_area_um2,16727.8
cqw-hysteresis,core_area_um2,75875.8
cqw-hysteresis,die_area_um2,77576.4
cqw-hysteresis,excepted_endpoints,116
cqw-hysteresis,exceptions,15
cqw-hysteresis,hold_slack_ns,0.008315
cqw-hysteresis,max_delays_ns,13.75
cqw-hysteresis,period_ns,1.25
cqw-hysteresis,power_mw,135.605
cqw-hysteresis,setup_slack_ns,0.032985
cqw-hysteresis,synth_cells,73950
cqw-hysteresis,timed_endpoints,81679
cqw-hysteresis,wire_length_um,1.34276e+06
cqw-spares,bench_kmsg_cycles,3000
cqw-spares,bench_kmsg_even_slots_cycles,3000
cqw-spares,bench_kmsg_one_queue_cycles,3000
cqw-spares,bench_release_cycles,14
cqw-spares,cell_area_um2,16786.8
cqw-spares,core_area_um2,75875.8
cqw-spares,die_area_um2,77576.4
cqw-spares,excepted_endpoints,116
cqw-spares,exceptions,15
cqw-spares,hold_slack_ns,0.003241
cqw-spares,max_delays_ns,13.75
cqw-spares,period_ns,1.25
cqw-spares,power_mw,135.351
cqw-spares,setup_slack_ns,0.027935
cqw-spares,synth_cells,73950
cqw-spares,timed_endpoints,82085
cqw-spares,wire_length_um,1.36384e+06

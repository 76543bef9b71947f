name,figure,value
nightjar_oam,bench_cmd_latency_max_cycles,4
nightjar_oam,bench_egress_cycles_per_event,6
nightjar_oam,bench_ingress_cycles_per_event,6
nightjar_oam,bench_ready_wait_max_cycles,5
nightjar_oam,cell_area_um2,2341.64
nightjar_oam,core_area_um2,134019
nightjar_oam,die_area_um2,136161
nightjar_oam,excepted_endpoints,172
nightjar_oam,exceptions,12
nightjar_oam,hold_slack_ns,0.001915
nightjar_oam,max_delays_ns,1.111
nightjar_oam,period_ns,1.111
nightjar_oam,power_mw,538.272
nightjar_oam,setup_slack_ns,0.07142
nightjar_oam,synth_cells,10081
nightjar_oam,timed_endpoints,17354
nightjar_oam,wire_length_um,224194
nightjar_oam_eco,bench_cmd_latency_max_cycles,4
nightjar_oam_eco,bench_egress_cycles_per_event,6
nightjar_oam_eco,bench_ingress_cycles_per_event,6
nightjar_oam_eco,bench_ready_wait_max_cycles,5
nightjar_oam_eco,cell_area_um2,2351.23
nightjar_oam_eco,core_area_um2,134019
nightjar_oam_eco,die_area_um2,136161
nightjar_oam_eco,excepted_endpoints,172
nightjar_oam_eco,exceptions,12
nightjar_oam_eco,hold_slack_ns,0.010634
nightjar_oam_eco,max_delays_ns,1.111
nightjar_oam_eco,period_ns,1.111
nightjar_oam_eco,power_mw,538.285
nightjar_oam_eco,setup_slack_ns,0.070589
nightjar_oam_eco,synth_cells,10113
nightjar_oam_eco,timed_endpoints,17382
nightjar_oam_eco,wire_length_um,224418
nightjar_oam_hold,bench_cmd_latency_max_cycles,4
nightjar_oam_hold,bench_egress_cycles_per_event,6
nightjar_oam_hold,bench_ingress_cycles_per_event,6
nightjar_oam_hold,bench_ready_wait_max_cycles,5
nightjar_oam_hold,cell_area_um2,2356.22
nightjar_oam_hold,core_area_um2,134019
nightjar_oam_hold,die_area_um2,136161
nightjar_oam_hold,excepted_endpoints,172
nightjar_oam_hold,exceptions,12
nightjar_oam_hold,hold_slack_ns,0.011164
nightjar_oam_hold,max_delays_ns,1.111
nightjar_oam_hold,period_ns,1.111
nightjar_oam_hold,power_mw,538.285
nightjar_oam_hold,setup_slack_ns,0.071127
nightjar_oam_hold,synth_cells,10113
nightjar_oam_hold,timed_endpoints,17382
nightjar_oam_hold,wire_length_um,224472
nightjar_oam_iso,bench_cmd_latency_max_cycles,4
nightjar_oam_iso,bench_egress_cycles_per_event,6
nightjar_oam_iso,bench_ingress_cycles_per_event,6
nightjar_oam_iso,bench_ready_wait_max_cycles,5
nightjar_oam_iso,cell_area_um2,2356.22
nightjar_oam_iso,core_area_um2,134019
nightjar_oam_iso,die_area_um2,136161
nightjar_oam_iso,excepted_endpoints,172
nightjar_oam_iso,exceptions,12
nightjar_oam_iso,hold_slack_ns,0.011164
nightjar_oam_iso,max_delays_ns,1.111
nightjar_oam_iso,period_ns,1.111
nightjar_oam_iso,power_mw,538.287
nightjar_oam_iso,setup_slack_ns,0.071383
nightjar_oam_iso,synth_cells,10113
nightjar_oam_iso,timed_endpoints,17382
nightjar_oam_iso,wire_length_um,224472
oam_slice,bench_cmd_latency_max_cycles,4
oam_slice,bench_egress_cycles_per_event,6
oam_slice,bench_ingress_cycles_per_event,6
oam_slice,bench_ready_wait_max_cycles,5
oam_slice,cell_area_um2,1185.28
oam_slice,core_area_um2,13086.3
oam_slice,die_area_um2,13600.2
oam_slice,excepted_endpoints,0
oam_slice,exceptions,4
oam_slice,hold_slack_ns,0.007206
oam_slice,period_ns,1.111
oam_slice,power_mw,66.736
oam_slice,setup_slack_ns,0.18252
oam_slice,synth_cells,6651
oam_slice,timed_endpoints,7994
oam_slice,wire_length_um,82580.3
oam_slice_iso,bench_cmd_latency_max_cycles,4
oam_slice_iso,bench_egress_cycles_per_event,6
oam_slice_iso,bench_ingress_cycles_per_event,6
oam_slice_iso,bench_ready_wait_max_cycles,5
oam_slice_iso,cell_area_um2,1191.99
oam_slice_iso,core_area_um2,13086.3
oam_slice_iso,die_area_um2,13600.2
oam_slice_iso,excepted_endpoints,0
oam_slice_iso,exceptions,4
oam_slice_iso,hold_slack_ns,0.007151
oam_slice_iso,period_ns,1.111
oam_slice_iso,power_mw,66.7366
oam_slice_iso,setup_slack_ns,0.182316
oam_slice_iso,synth_cells,6651
oam_slice_iso,timed_endpoints,7994
oam_slice_iso,wire_length_um,82620.1

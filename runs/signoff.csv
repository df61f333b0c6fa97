name,figure,value
tanana_xfr,bench_packet_interval_cycles,8
tanana_xfr,bench_read_latency_cycles,13
tanana_xfr,cell_area_um2,7097.11
tanana_xfr,core_area_um2,69013.6
tanana_xfr,die_area_um2,69013.6
tanana_xfr,excepted_endpoints,1353
tanana_xfr,exceptions,8
tanana_xfr,hold_slack_ns,0.008218
tanana_xfr,max_delays_ns,16.26
tanana_xfr,period_ns,0.84
tanana_xfr,power_mw,238.293
tanana_xfr,setup_slack_ns,0.023676
tanana_xfr,synth_cells,25674
tanana_xfr,timed_endpoints,43857
tanana_xfr,wire_length_um,940393
xfr_partition,bench_packet_interval_cycles,8
xfr_partition,bench_read_latency_cycles,13
xfr_partition,cell_area_um2,3598.53
xfr_partition,core_area_um2,7346.13
xfr_partition,die_area_um2,7568.97
xfr_partition,excepted_endpoints,2
xfr_partition,exceptions,3
xfr_partition,hold_slack_ns,0.010243
xfr_partition,max_delays_ns,2.0206
xfr_partition,period_ns,0.84
xfr_partition,power_mw,41.658
xfr_partition,setup_slack_ns,0.027785
xfr_partition,synth_cells,19678
xfr_partition,timed_endpoints,21830
xfr_partition,wire_length_um,178303

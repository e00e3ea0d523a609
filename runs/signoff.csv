name,figure,value
xlat_slice,bench_cycles_per_packet,3
xlat_slice,bench_icmp_error_cycles_per_packet,7.04
xlat_slice,bench_latency_max,18
xlat_slice,cell_area_um2,18658.2
xlat_slice,core_area_um2,41303.9
xlat_slice,die_area_um2,42860.8
xlat_slice,excepted_endpoints,944
xlat_slice,exceptions,8
xlat_slice,hold_slack_ns,0.002758
xlat_slice,max_delays_ns,10.909
xlat_slice,period_ns,0.909
xlat_slice,power_mw,74.4584
xlat_slice,setup_slack_ns,-0.00014
xlat_slice,synth_cells,95478
xlat_slice,timed_endpoints,80688
xlat_slice,wire_length_um,1.06474e+06

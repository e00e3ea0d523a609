name,figure,value
xlat_slice,bench_cycles_per_packet,3
xlat_slice,bench_icmp_error_cycles_per_packet,7.04
xlat_slice,bench_latency_max,18
xlat_slice,cell_area_um2,18772.9
xlat_slice,core_area_um2,41423.6
xlat_slice,die_area_um2,43250.2
xlat_slice,synth_cells,97362
xlat_slice,wire_length_um,0

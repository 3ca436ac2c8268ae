name,figure,value
dir_bank,bench_line_sequential_lookups_per_kcycle,2010
dir_bank,bench_lookup_latency_cycles,11
dir_bank,bench_lookups_per_kcycle,2000
dir_bank,bench_random_lookups_per_kcycle,1909
dir_bank,bench_same_set_lookups_per_kcycle,500
dir_bank,bench_sequential_region_lookups_per_kcycle,2003
dir_bank,bench_stride4_region_lookups_per_kcycle,2007
dir_bank,cell_area_um2,4880.96
dir_bank,core_area_um2,18808.7
dir_bank,die_area_um2,19448.7
dir_bank,excepted_endpoints,4
dir_bank,exceptions,5
dir_bank,hold_slack_ns,0.004969
dir_bank,period_ns,1.111
dir_bank,power_mw,50.4556
dir_bank,setup_slack_ns,0.009646
dir_bank,synth_cells,24177
dir_bank,timed_endpoints,24592
dir_bank,wire_length_um,365787
dir_bank_eco,bench_line_sequential_lookups_per_kcycle,2010
dir_bank_eco,bench_lookup_latency_cycles,11
dir_bank_eco,bench_lookups_per_kcycle,2000
dir_bank_eco,bench_random_lookups_per_kcycle,1909
dir_bank_eco,bench_same_set_lookups_per_kcycle,500
dir_bank_eco,bench_sequential_region_lookups_per_kcycle,2003
dir_bank_eco,bench_stride4_region_lookups_per_kcycle,2007
dir_bank_eco,cell_area_um2,4904.9
dir_bank_eco,core_area_um2,18808.7
dir_bank_eco,die_area_um2,19448.7
dir_bank_eco,eco_cells,274
dir_bank_eco,excepted_endpoints,4
dir_bank_eco,exceptions,5
dir_bank_eco,hold_slack_ns,0.004878
dir_bank_eco,period_ns,1.111
dir_bank_eco,power_mw,50.4848
dir_bank_eco,setup_slack_ns,0.009549
dir_bank_eco,synth_cells,24476
dir_bank_eco,timed_endpoints,24596
dir_bank_eco,wire_length_um,371456
dir_slice,bench_line_sequential_lookups_per_kcycle,2010
dir_slice,bench_lookup_latency_cycles,11
dir_slice,bench_lookups_per_kcycle,2000
dir_slice,bench_random_lookups_per_kcycle,1909
dir_slice,bench_same_set_lookups_per_kcycle,500
dir_slice,bench_sequential_region_lookups_per_kcycle,2003
dir_slice,bench_stride4_region_lookups_per_kcycle,2007
dir_slice,cell_area_um2,9411.43
dir_slice,core_area_um2,139378
dir_slice,die_area_um2,141555
dir_slice,excepted_endpoints,58
dir_slice,exceptions,10
dir_slice,hold_slack_ns,0.004614
dir_slice,max_delays_ns,1.111
dir_slice,period_ns,1.111
dir_slice,power_mw,235.905
dir_slice,setup_slack_ns,0.01326
dir_slice,synth_cells,47820
dir_slice,timed_endpoints,52951
dir_slice,wire_length_um,818716
dir_slice_eco,bench_line_sequential_lookups_per_kcycle,2010
dir_slice_eco,bench_lookup_latency_cycles,11
dir_slice_eco,bench_lookups_per_kcycle,2000
dir_slice_eco,bench_random_lookups_per_kcycle,1909
dir_slice_eco,bench_same_set_lookups_per_kcycle,500
dir_slice_eco,bench_sequential_region_lookups_per_kcycle,2003
dir_slice_eco,bench_stride4_region_lookups_per_kcycle,2007
dir_slice_eco,cell_area_um2,9411.43
dir_slice_eco,core_area_um2,139378
dir_slice_eco,die_area_um2,141555
dir_slice_eco,eco_cells,0
dir_slice_eco,excepted_endpoints,58
dir_slice_eco,exceptions,10
dir_slice_eco,hold_slack_ns,0.004614
dir_slice_eco,max_delays_ns,1.111
dir_slice_eco,period_ns,1.111
dir_slice_eco,power_mw,236.022
dir_slice_eco,setup_slack_ns,0.01326
dir_slice_eco,synth_cells,47820
dir_slice_eco,timed_endpoints,52951
dir_slice_eco,wire_length_um,818716

name,figure,value
scafell_tce,bench_axi_write_gbytes_per_s,23.765
scafell_tce,bench_encoded_bits_per_cycle,256
scafell_tce,cell_area_um2,8074.49
scafell_tce,core_area_um2,17070
scafell_tce,die_area_um2,18260.3
scafell_tce,excepted_endpoints,12244
scafell_tce,exceptions,33
scafell_tce,hold_slack_ns,0.007908
scafell_tce,max_delays_ns,17.75
scafell_tce,period_ns,1
scafell_tce,power_mw,86.461
scafell_tce,setup_slack_ns,0.148881
scafell_tce,synth_cells,41277
scafell_tce,timed_endpoints,75928
scafell_tce,wire_length_um,330245
scafell_tce_eco1,bench_axi_write_gbytes_per_s,23.76
scafell_tce_eco1,bench_encoded_bits_per_cycle,256
scafell_tce_eco1,cell_area_um2,8076.43
scafell_tce_eco1,core_area_um2,17070
scafell_tce_eco1,die_area_um2,18260.3
scafell_tce_eco1,excepted_endpoints,12252
scafell_tce_eco1,exceptions,33
scafell_tce_eco1,hold_slack_ns,0.007946
scafell_tce_eco1,max_delays_ns,17.75
scafell_tce_eco1,period_ns,1
scafell_tce_eco1,power_mw,86.4055
scafell_tce_eco1,setup_slack_ns,0.148889
scafell_tce_eco1,synth_cells,41290
scafell_tce_eco1,timed_endpoints,75940
scafell_tce_eco1,wire_length_um,330660

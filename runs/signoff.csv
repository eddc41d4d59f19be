name,figure,value
scafell_tce,bench_axi_write_gbytes_per_s,23.76
scafell_tce,bench_encoded_bits_per_cycle,256
scafell_tce,cell_area_um2,7990.41
scafell_tce,core_area_um2,17070
scafell_tce,die_area_um2,18260.3
scafell_tce,excepted_endpoints,12152
scafell_tce,exceptions,33
scafell_tce,hold_slack_ns,0.007111
scafell_tce,max_delays_ns,17.75
scafell_tce,period_ns,1
scafell_tce,power_mw,49.3947
scafell_tce,setup_slack_ns,0.071741
scafell_tce,synth_cells,41398
scafell_tce,timed_endpoints,75934
scafell_tce,wire_length_um,320191
scafell_tce_eco2,bench_axi_write_gbytes_per_s,23.76
scafell_tce_eco2,bench_encoded_bits_per_cycle,256
scafell_tce_eco2,cell_area_um2,7990.41
scafell_tce_eco2,core_area_um2,17070
scafell_tce_eco2,die_area_um2,18260.3
scafell_tce_eco2,excepted_endpoints,12156
scafell_tce_eco2,exceptions,33
scafell_tce_eco2,hold_slack_ns,0.007143
scafell_tce_eco2,max_delays_ns,17.75
scafell_tce_eco2,period_ns,1
scafell_tce_eco2,power_mw,49.3966
scafell_tce_eco2,setup_slack_ns,0.071741
scafell_tce_eco2,synth_cells,41463
scafell_tce_eco2,timed_endpoints,75940
scafell_tce_eco2,wire_length_um,320370

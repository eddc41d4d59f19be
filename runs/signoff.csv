name,figure,value
scafell_tce,bench_axi_write_gbytes_per_s,23.76
scafell_tce,bench_encoded_bits_per_cycle,256
scafell_tce,cell_area_um2,8007.73
scafell_tce,core_area_um2,13535.2
scafell_tce,die_area_um2,14606.6
scafell_tce,excepted_endpoints,12194
scafell_tce,exceptions,35
scafell_tce,hold_slack_ns,0.010432
scafell_tce,max_delays_ns,35.5
scafell_tce,period_ns,1
scafell_tce,power_mw,49.5343
scafell_tce,setup_slack_ns,0.184207
scafell_tce,synth_cells,41549
scafell_tce,timed_endpoints,88012
scafell_tce,wire_length_um,304322
scafell_tce_1100,bench_axi_write_gbytes_per_s,26.156
scafell_tce_1100,bench_encoded_bits_per_cycle,256
scafell_tce_1100,cell_area_um2,8007.73
scafell_tce_1100,core_area_um2,13535.2
scafell_tce_1100,die_area_um2,14606.6
scafell_tce_1100,excepted_endpoints,12194
scafell_tce_1100,exceptions,35
scafell_tce_1100,hold_slack_ns,0.010432
scafell_tce_1100,max_delays_ns,35.409
scafell_tce_1100,period_ns,0.909
scafell_tce_1100,power_mw,51.8367
scafell_tce_1100,setup_slack_ns,0.093207
scafell_tce_1100,synth_cells,41549
scafell_tce_1100,timed_endpoints,88012
scafell_tce_1100,wire_length_um,304322
scafell_tce_h256,bench_axi_write_gbytes_per_s,23.76
scafell_tce_h256,bench_encoded_bits_per_cycle,256
scafell_tce_h256,cell_area_um2,8485.92
scafell_tce_h256,core_area_um2,15850.3
scafell_tce_h256,die_area_um2,16997.9
scafell_tce_h256,excepted_endpoints,12258
scafell_tce_h256,exceptions,35
scafell_tce_h256,hold_slack_ns,0.009758
scafell_tce_h256,max_delays_ns,35.5
scafell_tce_h256,period_ns,1
scafell_tce_h256,power_mw,58.3998
scafell_tce_h256,setup_slack_ns,0.224599
scafell_tce_h256,synth_cells,43721
scafell_tce_h256,timed_endpoints,92763
scafell_tce_h256,wire_length_um,325611
scafell_tce_h256_1100,bench_axi_write_gbytes_per_s,26.156
scafell_tce_h256_1100,bench_encoded_bits_per_cycle,256
scafell_tce_h256_1100,cell_area_um2,8485.92
scafell_tce_h256_1100,core_area_um2,15850.3
scafell_tce_h256_1100,die_area_um2,16997.9
scafell_tce_h256_1100,excepted_endpoints,12258
scafell_tce_h256_1100,exceptions,35
scafell_tce_h256_1100,hold_slack_ns,0.009758
scafell_tce_h256_1100,max_delays_ns,35.409
scafell_tce_h256_1100,period_ns,0.909
scafell_tce_h256_1100,power_mw,60.7996
scafell_tce_h256_1100,setup_slack_ns,0.133599
scafell_tce_h256_1100,synth_cells,43721
scafell_tce_h256_1100,timed_endpoints,92763
scafell_tce_h256_1100,wire_length_um,325611

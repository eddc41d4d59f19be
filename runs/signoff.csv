name,figure,value
scafell_tce,bench_axi_write_gbytes_per_s,23.76
scafell_tce,bench_encoded_bits_per_cycle,256
scafell_tce,cell_area_um2,7961.73
scafell_tce,core_area_um2,13535.2
scafell_tce,die_area_um2,14606.6
scafell_tce,excepted_endpoints,12156
scafell_tce,exceptions,33
scafell_tce,hold_slack_ns,0.008723
scafell_tce,max_delays_ns,17.75
scafell_tce,period_ns,1
scafell_tce,power_mw,49.039
scafell_tce,setup_slack_ns,0.192277
scafell_tce,synth_cells,41366
scafell_tce,timed_endpoints,75940
scafell_tce,wire_length_um,290729
scafell_tce_1100,bench_axi_write_gbytes_per_s,26.156
scafell_tce_1100,bench_encoded_bits_per_cycle,256
scafell_tce_1100,cell_area_um2,7961.73
scafell_tce_1100,core_area_um2,13535.2
scafell_tce_1100,die_area_um2,14606.6
scafell_tce_1100,excepted_endpoints,12156
scafell_tce_1100,exceptions,33
scafell_tce_1100,hold_slack_ns,0.008723
scafell_tce_1100,max_delays_ns,17.454
scafell_tce_1100,period_ns,0.909
scafell_tce_1100,power_mw,51.3019
scafell_tce_1100,setup_slack_ns,0.101277
scafell_tce_1100,synth_cells,41366
scafell_tce_1100,timed_endpoints,75940
scafell_tce_1100,wire_length_um,290729
scafell_tce_h256,bench_axi_write_gbytes_per_s,23.76
scafell_tce_h256,bench_encoded_bits_per_cycle,256
scafell_tce_h256,cell_area_um2,8459.02
scafell_tce_h256,core_area_um2,15850.3
scafell_tce_h256,die_area_um2,16997.9
scafell_tce_h256,excepted_endpoints,12220
scafell_tce_h256,exceptions,33
scafell_tce_h256,hold_slack_ns,0.009848
scafell_tce_h256,max_delays_ns,17.75
scafell_tce_h256,period_ns,1
scafell_tce_h256,power_mw,58.3392
scafell_tce_h256,setup_slack_ns,0.183991
scafell_tce_h256,synth_cells,43648
scafell_tce_h256,timed_endpoints,80146
scafell_tce_h256,wire_length_um,320943
scafell_tce_h256_1100,bench_axi_write_gbytes_per_s,26.156
scafell_tce_h256_1100,bench_encoded_bits_per_cycle,256
scafell_tce_h256_1100,cell_area_um2,8459.02
scafell_tce_h256_1100,core_area_um2,15850.3
scafell_tce_h256_1100,die_area_um2,16997.9
scafell_tce_h256_1100,excepted_endpoints,12220
scafell_tce_h256_1100,exceptions,33
scafell_tce_h256_1100,hold_slack_ns,0.009848
scafell_tce_h256_1100,max_delays_ns,17.454
scafell_tce_h256_1100,period_ns,0.909
scafell_tce_h256_1100,power_mw,60.7296
scafell_tce_h256_1100,setup_slack_ns,0.092991
scafell_tce_h256_1100,synth_cells,43648
scafell_tce_h256_1100,timed_endpoints,80146
scafell_tce_h256_1100,wire_length_um,320943

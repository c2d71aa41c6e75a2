name,figure,value
chitwan_ipk,bench_throughput65_gbps,212.28
chitwan_ipk,bench_throughput_gbps,212.31
chitwan_ipk,cell_area_um2,7036.15
chitwan_ipk,core_area_um2,18365.9
chitwan_ipk,die_area_um2,19581.3
chitwan_ipk,excepted_endpoints,548
chitwan_ipk,exceptions,22
chitwan_ipk,hold_slack_ns,0.016568
chitwan_ipk,max_delays_ns,2.00458
chitwan_ipk,period_ns,0.8
chitwan_ipk,power_mw,31.7284
chitwan_ipk,setup_slack_ns,0.068152
chitwan_ipk,standard_cell_power_mw,13.2333
chitwan_ipk,synth_cells,35301
chitwan_ipk,timed_endpoints,46796
chitwan_ipk,wire_length_um,284213
chitwan_ipk-eco2,bench_throughput65_gbps,212.28
chitwan_ipk-eco2,bench_throughput_gbps,212.31
chitwan_ipk-eco2,cell_area_um2,7036.15
chitwan_ipk-eco2,core_area_um2,18365.9
chitwan_ipk-eco2,die_area_um2,19581.3
chitwan_ipk-eco2,excepted_endpoints,548
chitwan_ipk-eco2,exceptions,22
chitwan_ipk-eco2,hold_slack_ns,0.016568
chitwan_ipk-eco2,max_delays_ns,2.00458
chitwan_ipk-eco2,period_ns,0.8
chitwan_ipk-eco2,power_mw,31.7284
chitwan_ipk-eco2,setup_slack_ns,0.062633
chitwan_ipk-eco2,standard_cell_power_mw,13.2334
chitwan_ipk-eco2,synth_cells,35504
chitwan_ipk-eco2,timed_endpoints,46802
chitwan_ipk-eco2,wire_length_um,284471
chitwan_ipk-eco3,bench_throughput65_gbps,212.28
chitwan_ipk-eco3,bench_throughput_gbps,212.31
chitwan_ipk-eco3,cell_area_um2,7036.15
chitwan_ipk-eco3,core_area_um2,18365.9
chitwan_ipk-eco3,die_area_um2,19581.3
chitwan_ipk-eco3,excepted_endpoints,548
chitwan_ipk-eco3,exceptions,22
chitwan_ipk-eco3,hold_slack_ns,0.016568
chitwan_ipk-eco3,max_delays_ns,2.00458
chitwan_ipk-eco3,period_ns,0.8
chitwan_ipk-eco3,power_mw,31.7296
chitwan_ipk-eco3,setup_slack_ns,0.062634
chitwan_ipk-eco3,standard_cell_power_mw,13.2344
chitwan_ipk-eco3,synth_cells,35169
chitwan_ipk-eco3,timed_endpoints,46810
chitwan_ipk-eco3,wire_length_um,284631
chitwan_ipk_eco1,bench_throughput65_gbps,212.28
chitwan_ipk_eco1,bench_throughput_gbps,212.3
chitwan_ipk_eco1,cell_area_um2,7087.03
chitwan_ipk_eco1,core_area_um2,18365.9
chitwan_ipk_eco1,die_area_um2,19581.3
chitwan_ipk_eco1,excepted_endpoints,548
chitwan_ipk_eco1,exceptions,22
chitwan_ipk_eco1,hold_slack_ns,0.004477
chitwan_ipk_eco1,max_delays_ns,2.09346
chitwan_ipk_eco1,period_ns,0.88888
chitwan_ipk_eco1,power_mw,33.4535
chitwan_ipk_eco1,setup_slack_ns,0.015753
chitwan_ipk_eco1,synth_cells,36118
chitwan_ipk_eco1,timed_endpoints,46648
chitwan_ipk_eco1,wire_length_um,287147

name,figure,value
chitwan_ipk,bench_throughput65_gbps,212.28
chitwan_ipk,bench_throughput_gbps,212.3
chitwan_ipk,cell_area_um2,7087.03
chitwan_ipk,core_area_um2,18365.9
chitwan_ipk,die_area_um2,19581.3
chitwan_ipk,excepted_endpoints,548
chitwan_ipk,exceptions,22
chitwan_ipk,hold_slack_ns,0.004148
chitwan_ipk,max_delays_ns,2.09346
chitwan_ipk,period_ns,0.88888
chitwan_ipk,power_mw,32.474
chitwan_ipk,setup_slack_ns,0.095292
chitwan_ipk,synth_cells,36187
chitwan_ipk,timed_endpoints,46648
chitwan_ipk,wire_length_um,283597

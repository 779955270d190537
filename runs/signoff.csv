name,figure,value
verden_sra,bench_strip_cycles,8304
verden_sra,cell_area_um2,8471.24
verden_sra,core_area_um2,40560.3
verden_sra,die_area_um2,41452.9
verden_sra,excepted_endpoints,1458
verden_sra,exceptions,8
verden_sra,hold_slack_ns,0.013655
verden_sra,max_delays_ns,0.909
verden_sra,period_ns,0.909
verden_sra,power_mw,73.1769
verden_sra,setup_slack_ns,0.017148
verden_sra,synth_cells,60047
verden_sra,timed_endpoints,34567
verden_sra,wire_length_um,439248

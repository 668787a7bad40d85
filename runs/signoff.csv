name,figure,value
potto_mfi,bench_command_latency_cycles,3
potto_mfi,bench_cycles_per_burst,4
potto_mfi,bench_read_latency_cycles,5
potto_mfi,bench_write_latency_cycles,3
potto_mfi,cell_area_um2,15496.9
potto_mfi,core_area_um2,48410.1
potto_mfi,die_area_um2,49748.2
potto_mfi,excepted_endpoints,297
potto_mfi,exceptions,18
potto_mfi,hold_slack_ns,0.007687
potto_mfi,max_delays_ns,17.4001
potto_mfi,period_ns,0.6667
potto_mfi,power_mw,196.5
potto_mfi,setup_slack_ns,0.040226
potto_mfi,synth_cells,79585
potto_mfi,timed_endpoints,91528
potto_mfi,wire_length_um,976407
potto_mfi,write_minus_command_latency,0
potto_mfi_6400,bench_command_latency_cycles,3
potto_mfi_6400,bench_cycles_per_burst,4
potto_mfi_6400,bench_read_latency_cycles,5
potto_mfi_6400,bench_write_latency_cycles,3
potto_mfi_6400,cell_area_um2,15496.9
potto_mfi_6400,core_area_um2,48410.1
potto_mfi_6400,die_area_um2,49748.2
potto_mfi_6400,excepted_endpoints,297
potto_mfi_6400,exceptions,18
potto_mfi_6400,hold_slack_ns,0.007687
potto_mfi_6400,max_delays_ns,17.3375
potto_mfi_6400,period_ns,0.625
potto_mfi_6400,power_mw,204.637
potto_mfi_6400,setup_slack_ns,0.008951
potto_mfi_6400,synth_cells,79585
potto_mfi_6400,timed_endpoints,91528
potto_mfi_6400,wire_length_um,976407
potto_mfi_6400,write_minus_command_latency,0
potto_mfi_eco1,bench_command_latency_cycles,3
potto_mfi_eco1,bench_cycles_per_burst,4
potto_mfi_eco1,bench_read_latency_cycles,5
potto_mfi_eco1,bench_write_latency_cycles,3
potto_mfi_eco1,cell_area_um2,14941.7
potto_mfi_eco1,core_area_um2,48410.1
potto_mfi_eco1,die_area_um2,49748.2
potto_mfi_eco1,excepted_endpoints,284
potto_mfi_eco1,exceptions,15
potto_mfi_eco1,hold_slack_ns,0.005639
potto_mfi_eco1,max_delays_ns,17.4
potto_mfi_eco1,period_ns,0.6667
potto_mfi_eco1,power_mw,195.393
potto_mfi_eco1,setup_slack_ns,0.019133
potto_mfi_eco1,synth_cells,79004
potto_mfi_eco1,timed_endpoints,90916
potto_mfi_eco1,wire_length_um,943555
potto_mfi_eco1,write_minus_command_latency,0

name,figure,value
gmundena_rra,bench_cycles_per_block_128,19.99
gmundena_rra,bench_cycles_per_block_256,27.92
gmundena_rra,cell_area_um2,13169.1
gmundena_rra,core_area_um2,39806.3
gmundena_rra,die_area_um2,41596.7
gmundena_rra,excepted_endpoints,552
gmundena_rra,exceptions,21
gmundena_rra,hold_slack_ns,0.000504
gmundena_rra,max_delays_ns,2
gmundena_rra,multicycles,10
gmundena_rra,period_ns,1.04167
gmundena_rra,power_mw,44.613
gmundena_rra,setup_slack_ns,0.005257
gmundena_rra,synth_cells,81675
gmundena_rra,timed_endpoints,60608
gmundena_rra,wire_length_um,641268

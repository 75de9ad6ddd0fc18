name,figure,value
miq,bench_cycles,8477
miq,bench_sustained_issues_per_cycle,3
miq,bench_virus_end_ns,9371.3
miq,bench_virus_start_ns,483.3
miq,cell_area_um2,4768.65
miq,core_area_um2,95456.6
miq,die_area_um2,96768
miq,excepted_endpoints,4846
miq,exceptions,15
miq,hold_slack_ns,0.003746
miq,max_delays_ns,11.111
miq,period_ns,1.111
miq,power_mw,96.2503
miq,setup_slack_ns,0.003569
miq,synth_cells,19119
miq,timed_endpoints,23455
miq,wire_length_um,947182
miq_tile,bench_cycles,8477
miq_tile,bench_sustained_issues_per_cycle,3
miq_tile,bench_virus_end_ns,9371.3
miq_tile,bench_virus_start_ns,483.3
miq_tile,cell_area_um2,3373.23
miq_tile,core_area_um2,6552.69
miq_tile,die_area_um2,6739.6
miq_tile,excepted_endpoints,0
miq_tile,exceptions,1
miq_tile,hold_slack_ns,0.007247
miq_tile,period_ns,1.111
miq_tile,power_mw,8.83022
miq_tile,setup_slack_ns,0.011499
miq_tile,synth_cells,23277
miq_tile,timed_endpoints,14164
miq_tile,wire_length_um,278938

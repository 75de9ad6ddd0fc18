name,figure,value
miq_tile,bench_cycles,8511
miq_tile,bench_sustained_issues_per_cycle,3
miq_tile,bench_virus_end_ns,9402.4
miq_tile,bench_virus_start_ns,514.4
miq_tile,cell_area_um2,4409.68
miq_tile,core_area_um2,8751.5
miq_tile,die_area_um2,8967.28
miq_tile,excepted_endpoints,0
miq_tile,exceptions,2
miq_tile,hold_slack_ns,0.003055
miq_tile,period_ns,1.111
miq_tile,power_mw,11.5412
miq_tile,setup_slack_ns,-0.074032
miq_tile,synth_cells,28573
miq_tile,timed_endpoints,14156
miq_tile,wire_length_um,415919

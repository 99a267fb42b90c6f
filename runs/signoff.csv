name,figure,value
sae,bench_cycles,2481
sae,bench_hot_line_cycles_per_update,3
sae,bench_line_rate_pct,99.2
sae,cell_area_um2,12181
sae,core_area_um2,28119.4
sae,die_area_um2,28863.4
sae,excepted_endpoints,468
sae,exceptions,16
sae,hold_slack_ns,0.009699
sae,max_delays_ns,5.851
sae,period_ns,0.851
sae,power_mw,205.564
sae,setup_slack_ns,0.016117
sae,synth_cells,59177
sae,timed_endpoints,78114
sae,wire_length_um,634188
sae_compact,bench_cycles,2539
sae_compact,bench_hot_line_cycles_per_update,3
sae_compact,bench_line_rate_pct,99.2
sae_compact,cell_area_um2,11954.8
sae_compact,core_area_um2,25841.7
sae_compact,die_area_um2,26555.8
sae_compact,excepted_endpoints,468
sae_compact,exceptions,16
sae_compact,hold_slack_ns,0.002722
sae_compact,max_delays_ns,5.851
sae_compact,period_ns,0.851
sae_compact,power_mw,204.164
sae_compact,setup_slack_ns,0.01794
sae_compact,synth_cells,59333
sae_compact,timed_endpoints,78142
sae_compact,wire_length_um,660746
sae_eco,bench_cycles,2539
sae_eco,bench_hot_line_cycles_per_update,3
sae_eco,bench_line_rate_pct,99.2
sae_eco,cell_area_um2,12187.2
sae_eco,core_area_um2,28119.4
sae_eco,die_area_um2,28863.4
sae_eco,excepted_endpoints,468
sae_eco,exceptions,16
sae_eco,hold_slack_ns,0.009729
sae_eco,max_delays_ns,5.851
sae_eco,period_ns,0.851
sae_eco,power_mw,204.857
sae_eco,setup_slack_ns,0.016117
sae_eco,synth_cells,59333
sae_eco,timed_endpoints,78142
sae_eco,wire_length_um,635094
sae_fast,bench_cycles,2539
sae_fast,bench_hot_line_cycles_per_update,3
sae_fast,bench_line_rate_pct,99.2
sae_fast,cell_area_um2,12004.3
sae_fast,core_area_um2,25841.7
sae_fast,die_area_um2,26555.8
sae_fast,excepted_endpoints,468
sae_fast,exceptions,16
sae_fast,hold_slack_ns,0.003542
sae_fast,max_delays_ns,5.8
sae_fast,period_ns,0.8
sae_fast,power_mw,212.749
sae_fast,setup_slack_ns,0.016059
sae_fast,synth_cells,60542
sae_fast,timed_endpoints,78142
sae_fast,wire_length_um,648310

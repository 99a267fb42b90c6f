name,figure,value
sae,bench_cycles,2481
sae,bench_hot_line_cycles_per_update,3
sae,bench_line_rate_pct,99.2
sae,cell_area_um2,12197.8
sae,core_area_um2,28119.4
sae,die_area_um2,28863.4
sae,excepted_endpoints,460
sae,exceptions,16
sae,hold_slack_ns,0.009811
sae,max_delays_ns,5.851
sae,period_ns,0.851
sae,power_mw,206.028
sae,setup_slack_ns,0.028854
sae,synth_cells,59486
sae,timed_endpoints,78112
sae,wire_length_um,664749

name,figure,value
pce-base,bench_pass_cycles,790
pce-base,cell_area_um2,522524
pce-base,core_area_um2,4.66654e+06
pce-base,die_area_um2,4.9e+06
pce-base,excepted_endpoints,8
pce-base,exceptions,12
pce-base,hold_slack_ns,0.051194
pce-base,max_delays_ns,35.85
pce-base,period_ns,11.95
pce-base,power_mw,75.5721
pce-base,setup_slack_ns,0.200993
pce-base,synth_cells,32287
pce-base,timed_endpoints,33624
pce-base,wire_length_um,3.05009e+06
pce-short,bench_pass_cycles,790
pce-short,cell_area_um2,535496
pce-short,core_area_um2,4.51697e+06
pce-short,die_area_um2,4.753e+06
pce-short,excepted_endpoints,8
pce-short,exceptions,12
pce-short,hold_slack_ns,0.048519
pce-short,max_delays_ns,35.85
pce-short,period_ns,11.95
pce-short,power_mw,75.4207
pce-short,setup_slack_ns,0.10469
pce-short,synth_cells,32533
pce-short,timed_endpoints,33624
pce-short,wire_length_um,3.26251e+06

name,figure,value
dru,bench_stripe_cycles,84426
dru,cell_area_um2,7667.52
dru,core_area_um2,21611.1
dru,die_area_um2,22978.1
dru,excepted_endpoints,8
dru,exceptions,10
dru,hold_slack_ns,0.010402
dru,max_delays_ns,0.3
dru,period_ns,1
dru,power_mw,43.6774
dru,setup_slack_ns,0.019884
dru,synth_cells,49128
dru,timed_endpoints,31144
dru,wire_length_um,247811

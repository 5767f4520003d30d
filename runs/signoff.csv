name,figure,value
dru,bench_stripe_cycles,84426
dru,bench_unfilled_pixels,67
dru,cell_area_um2,7442.92
dru,core_area_um2,21611.1
dru,die_area_um2,22978.1
dru,excepted_endpoints,8
dru,exceptions,10
dru,hold_slack_ns,0.010184
dru,max_delays_ns,0.3
dru,period_ns,1
dru,power_mw,43.584
dru,setup_slack_ns,0.009278
dru,synth_cells,49128
dru,timed_endpoints,31144
dru,wire_length_um,254695

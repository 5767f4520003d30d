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
dru,timed_endpoints,31159
dru,wire_length_um,254695
dru128,bench_stripe_cycles,86794
dru128,bench_unfilled_pixels,67
dru128,cell_area_um2,8063.43
dru128,core_area_um2,22404.2
dru128,die_area_um2,23794.6
dru128,excepted_endpoints,8
dru128,exceptions,10
dru128,hold_slack_ns,0.010912
dru128,max_delays_ns,0.3
dru128,period_ns,1
dru128,power_mw,44.5343
dru128,setup_slack_ns,0.001755
dru128,synth_cells,54201
dru128,timed_endpoints,32977
dru128,wire_length_um,281727

name,figure,value
dru,bench_stripe_cycles,84426
dru,cell_area_um2,7376.08
dru,core_area_um2,20066.7
dru,die_area_um2,21387.1
dru,excepted_endpoints,8
dru,exceptions,10
dru,hold_slack_ns,0.011529
dru,max_delays_ns,0.3
dru,period_ns,1
dru,power_mw,43.0453
dru,setup_slack_ns,-0.027639
dru,synth_cells,47639
dru,timed_endpoints,29142
dru,wire_length_um,238010

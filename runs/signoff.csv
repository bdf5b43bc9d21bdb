name,figure,value
yamdrok_bicm-base,bench_cycles_per_cell,3.37
yamdrok_bicm-base,cell_area_um2,720624
yamdrok_bicm-base,core_area_um2,6.50017e+06
yamdrok_bicm-base,die_area_um2,6.61158e+06
yamdrok_bicm-base,excepted_endpoints,20
yamdrok_bicm-base,exceptions,7
yamdrok_bicm-base,hold_slack_ns,0.102406
yamdrok_bicm-base,max_delays_ns,6
yamdrok_bicm-base,period_ns,12.056
yamdrok_bicm-base,power_mw,158.209
yamdrok_bicm-base,setup_slack_ns,0.022283
yamdrok_bicm-base,synth_cells,45967
yamdrok_bicm-base,timed_endpoints,54993
yamdrok_bicm-base,wire_length_um,4.85548e+06
yamdrok_bicm-framing,bench_cycles_per_cell,3.551
yamdrok_bicm-framing,cell_area_um2,764411
yamdrok_bicm-framing,core_area_um2,6.50017e+06
yamdrok_bicm-framing,die_area_um2,6.61158e+06
yamdrok_bicm-framing,excepted_endpoints,20
yamdrok_bicm-framing,exceptions,7
yamdrok_bicm-framing,hold_slack_ns,0.108522
yamdrok_bicm-framing,max_delays_ns,6
yamdrok_bicm-framing,period_ns,12.056
yamdrok_bicm-framing,power_mw,165.943
yamdrok_bicm-framing,setup_slack_ns,0.104182
yamdrok_bicm-framing,synth_cells,49802
yamdrok_bicm-framing,timed_endpoints,57597
yamdrok_bicm-framing,wire_length_um,5.13072e+06

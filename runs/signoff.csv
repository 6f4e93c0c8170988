name,figure,value
glaze_brx,bench_symbol_cycles,27.97
glaze_brx,cell_area_um2,933262
glaze_brx,core_area_um2,1.99775e+06
glaze_brx,die_area_um2,2.01976e+06
glaze_brx,excepted_endpoints,1088
glaze_brx,exceptions,10
glaze_brx,hold_slack_ns,0.067511
glaze_brx,max_delays_ns,6.975
glaze_brx,multicycles,3
glaze_brx,period_ns,6.975
glaze_brx,power_mw,38.2936
glaze_brx,setup_slack_ns,0.408344
glaze_brx,synth_cells,52916
glaze_brx,timed_endpoints,32128
glaze_brx,wire_length_um,2.72476e+06
glaze_brx_revision,bench_symbol_cycles,27.97
glaze_brx_revision,cell_area_um2,924168
glaze_brx_revision,core_area_um2,1.99775e+06
glaze_brx_revision,die_area_um2,2.01976e+06
glaze_brx_revision,excepted_endpoints,1088
glaze_brx_revision,exceptions,10
glaze_brx_revision,hold_slack_ns,0.082877
glaze_brx_revision,max_delays_ns,6.975
glaze_brx_revision,multicycles,3
glaze_brx_revision,period_ns,6.975
glaze_brx_revision,power_mw,45.66
glaze_brx_revision,setup_slack_ns,0.102902
glaze_brx_revision,synth_cells,53518
glaze_brx_revision,timed_endpoints,32117
glaze_brx_revision,wire_length_um,2.73746e+06

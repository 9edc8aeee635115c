name,figure,value
einbeck,bench_line_cycles,1404
einbeck,cell_area_um2,909864
einbeck,core_area_um2,3.78799e+06
einbeck,die_area_um2,7.474e+06
einbeck,excepted_endpoints,22928
einbeck,exceptions,16
einbeck,hold_slack_ns,0.050053
einbeck,max_delays_ns,88.518
einbeck,period_ns,10
einbeck,power_mw,34.0834
einbeck,setup_slack_ns,0.21976
einbeck,synth_cells,38569
einbeck,timed_endpoints,69542
einbeck,wire_length_um,3.6194e+06

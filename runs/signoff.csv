name,figure,value
einbeck,bench_line_cycles,1404
einbeck,cell_area_um2,915172
einbeck,core_area_um2,3.78799e+06
einbeck,die_area_um2,7.474e+06
einbeck,excepted_endpoints,23008
einbeck,exceptions,16
einbeck,hold_slack_ns,0.062692
einbeck,max_delays_ns,88.518
einbeck,period_ns,10
einbeck,power_mw,34.5108
einbeck,setup_slack_ns,0.346854
einbeck,synth_cells,38660
einbeck,timed_endpoints,69663
einbeck,wire_length_um,3.82005e+06

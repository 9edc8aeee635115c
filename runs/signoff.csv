name,figure,value
einbeck,bench_line_cycles,1404
einbeck,cell_area_um2,916223
einbeck,core_area_um2,3.78799e+06
einbeck,die_area_um2,7.474e+06
einbeck,excepted_endpoints,22984
einbeck,exceptions,16
einbeck,hold_slack_ns,0.056507
einbeck,max_delays_ns,88.518
einbeck,period_ns,10
einbeck,power_mw,34.3393
einbeck,setup_slack_ns,0.748541
einbeck,synth_cells,38662
einbeck,timed_endpoints,69674
einbeck,wire_length_um,3.68919e+06

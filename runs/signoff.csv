name,figure,value
einbeck,bench_line_cycles,1412
einbeck,cell_area_um2,908994
einbeck,core_area_um2,3.78799e+06
einbeck,die_area_um2,7.474e+06
einbeck,excepted_endpoints,22926
einbeck,exceptions,16
einbeck,hold_slack_ns,-0.116659
einbeck,max_delays_ns,88.518
einbeck,period_ns,10
einbeck,power_mw,29.0405
einbeck,setup_slack_ns,-1.22392
einbeck,synth_cells,38294
einbeck,timed_endpoints,69495
einbeck,wire_length_um,3.73396e+06

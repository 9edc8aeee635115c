set ::einbeck_mode bist
source constraints/einbeck.sdc

# MODE
# Memory BIST at speed on core_clk: scan is off and the macros take their BIST ports.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
source constraints/bist_enable.tcl
# Every macro takes its BIST ports while the BIST enable register holds 1.
set_case_analysis 1 $bist_enable

# SCAN INPUTS
# vid_prev reaches core_clk flops only at the scan data inputs of the core chains' first flops, which scan_en
# deselects in this mode. The pad alone takes 1.45 ns of the 2 ns that the crossing bound leaves after the 8 ns
# input delay, so these paths get a looser bound of their own and stay timed.
set_max_delay -ignore_clock_latency 12.0 -from [get_ports {vid_prev[*]}] -to [get_clocks core_clk]

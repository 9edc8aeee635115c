set ::einbeck_mode bist
source constraints/einbeck.sdc

# MODE
# Memory BIST at speed on core_clk: scan is off and the macros take their BIST ports.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
source constraints/bist_enable.tcl
# Every macro takes its BIST ports while the BIST enable register holds 1.
set_case_analysis 1 $bist_enable

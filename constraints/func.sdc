set ::einbeck_mode func
source constraints/einbeck.sdc

# MODE
# Functional operation: scan and memory BIST are off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
source constraints/bist_enable.tcl
# BIST ports of the macros are idle while the BIST enable register holds 0.
set_case_analysis 0 $bist_enable

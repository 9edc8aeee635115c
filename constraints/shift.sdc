set ::einbeck_mode shift
source constraints/einbeck.sdc

# MODE
# Scan shift at 25 MHz: every clock runs at 40 ns from its own pad, and the output pads carry the chain ends.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

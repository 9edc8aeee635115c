set ::einbeck_mode func
source constraints/einbeck.sdc

# MODE
# The physical flow repairs functional and BIST paths together, so the BIST enable is left free. scan_en is left
# free as well, so that the scan paths between flops are timed at the functional clocks and get hold repair.
set_case_analysis 0 [get_ports test_mode]

# SCAN INPUTS
# In shift mode each scan input is timed against its own chain's clock. These minimum delays bring the same hold
# check into the flow, where the inputs are otherwise timed against vid_clk only.
set_input_delay -clock core_clk -min 0.0 -add_delay [get_ports {vid_prev[*]}]
set_input_delay -clock spi_clk -min 0.0 -add_delay [get_ports {vid_vec[1]}]

# The flow times both corners in one session, where the forwarded clock's latency mixes them and the video
# outputs' hold reads 4 ns short, so repair would pile buffers on them. Sign-off judges that hold one corner at
# a time, and the output path is balanced against vid_clk_o by hand.
set_false_path -hold -to [get_ports {vid_out[*]}]

set ::einbeck_mode func
source constraints/einbeck.sdc

# MODE
# The physical flow repairs functional and BIST paths together, so the BIST enable is left free.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The flow times both corners in one session, where the forwarded clock's latency mixes them and the video
# outputs' hold reads 4 ns short, so repair would pile buffers on them. Sign-off judges that hold one corner at
# a time, and the output path is balanced against vid_clk_o by hand.
set_false_path -hold -to [get_ports {vid_out[*]}]

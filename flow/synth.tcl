# Register enables become clock gates ahead of flip-flop mapping, so that most flops sit behind a gate. The
# gate with a test enable is used, tied low here, so that scan insertion only has to reconnect SCE.
proc dfflibmap {args} {
  yosys clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl

set bist_enable {}
foreach cell [all_registers -cells] {
  if {[string match {*u_core.u_mbist.bist_enable*} [get_full_name $cell]]} {
    lappend bist_enable [get_pins [get_full_name $cell]/Q]
  }
}
if {[llength $bist_enable] == 0} {
  error "no BIST enable register (u_core.u_mbist.bist_enable) in the netlist"
}

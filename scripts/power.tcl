foreach name {POWER_ODB POWER_VCD POWER_SCOPE POWER_LIBS POWER_JSON} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}

# DESIGN
read_db $::env(POWER_ODB)
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_sdc constraints/func.sdc

# PARASITICS
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  report_parasitic_annotation
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

# POWER
report_power
report_power -format json -digits 6 > $::env(POWER_JSON)

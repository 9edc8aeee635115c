foreach name {HANDOFF_ODB HANDOFF_LEF HANDOFF_NETLIST HANDOFF_NETLIST_PG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}

read_db $::env(HANDOFF_ODB)

# ABSTRACT
write_abstract_lef $::env(HANDOFF_LEF)

# NETLISTS
# Both leave out the cells without devices: core and pad ring fill, corners and bond pads. The netlist with supply
# pins keeps the antenna diodes, which are devices on signal nets, so that it can be compared with the layout.
set no_devices {}
set diodes {}
foreach name [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  set master [[ord::get_db] findMaster $name]
  switch -glob -- [$master getType] {
    COVER* - PAD_SPACER - CORE_SPACER - CORE_FEEDTHROUGH - CORE_WELLTAP - ENDCAP* {
      lappend no_devices [$master getName]
    }
    CORE_ANTENNACELL {
      lappend diodes [$master getName]
    }
  }
}
write_verilog -remove_cells [concat $no_devices $diodes] $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $no_devices $::env(HANDOFF_NETLIST_PG)

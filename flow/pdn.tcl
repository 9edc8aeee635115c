# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal2 straps run the full core width from the west ring to the east ring, because the south edge has no
# core pads and its macro row sees the largest drop. flow/pad_straps.tcl joins the ring to the core supply pads.
define_pdn_grid -name core -voltage_domains CORE
# The two rings stand 5 um apart: each is 10 um wide and they run side by side over the whole core, and the
# kit asks for 5 um beside a TopMetal2 line wider than 5 um over a run of more than 50 um (TM2.bR in the kit's
# layout rules, section 5.25 TopMetal2). TopMetal1 has no such rule, and keeps the same spacing so that the
# corners of the two layers meet.
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 -core_offsets 4.5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# MACRO GRID
# The SRAMs' supply pins run upright on Metal4, which the core grid never reaches, so Metal5 straps cross them
# and join the TopMetal1 straps above.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $srams] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

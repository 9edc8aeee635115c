set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

# SRAM INPUT DIODES
# Every SRAM input that logic drives gets a diode at its pin, so that no wire reaches the macro's gates without
# one. Inputs tied by a tie cell need none, and the clock pins are left alone to keep the tree within its fanout
# limit. The outputs state their own diffusion in the macro's LEF, so the gates that they drive are left to
# repair_antennas.
set diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [string match *CLK [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue

    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $diode_master "macro_diode_$diodes"]
    [$diode findITerm A] connect $net
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    incr diodes
  }
}
puts "Placed $diodes diodes at SRAM inputs"

# DESIGN REPAIR
# Global routing repairs nothing here (SKIP_INCREMENTAL_REPAIR), because each of its repair moves reroutes the
# design and a hold pass at this size had not finished its first iteration after 15 minutes. The diodes and the
# tree's buffers change loads, so slew, capacitance, fanout and hold are repaired once more on placement estimates.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing_helper
global_connect
detailed_placement
check_placement

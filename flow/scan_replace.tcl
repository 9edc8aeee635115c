# Flops become muxed-D scan flops here, ahead of the power grid, because swapping masters on IHP crashes once the
# grid is built. The chains are stitched after global placement by flow/scan_stitch.tcl.
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
# The port's net also reaches the bond pad, so the input cell is the one with a core-side pin.
set scan_en_net {}
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  set core_side [[$iterm getInst] findITerm p2c]
  if {$core_side ne "NULL"} {
    set scan_en_net [$core_side getNet]
  }
}
if {$scan_en_net eq {}} {
  error "no core-side net on the scan_en pad"
}

# SCAN FLOPS
set scan_masters [dict create \
  sg13g2_dfrbpq_1 [$db findMaster sg13g2_sdfrbpq_1] \
  sg13g2_dfrbpq_2 [$db findMaster sg13g2_sdfrbpq_2]]

# Synthesis maps every flop to sg13g2_dfrbpq, so any other flop is unexpected and stops the flow.
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_masters $master]} {
    lappend flops $inst
  } elseif {[regexp {^sg13g2_s?df} $master]} {
    error "[$inst getName] is a $master, which has no scan replacement here"
  }
}
if {[llength $flops] == 0} {
  error "no sg13g2_dfrbpq flops to replace"
}

# odb swaps a master only between cells of the same pins, so each flop is rebuilt under its own name.
foreach inst $flops {
  set name [$inst getName]
  set scan_master [dict get $scan_masters [[$inst getMaster] getName]]
  set nets {}
  foreach pin {D CLK RESET_B Q} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL" && $net ne {}} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SCE] connect $scan_en_net
}

# CLOCK GATES
# Synthesis ties the test enable of its register-level gates low. Every gate now opens on scan_en, and a tie
# cell left without loads is removed.
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set test_enable [$inst findITerm SCE]
  set net [$test_enable getNet]
  if {$net ne "NULL" && $net ne {} && [$net getName] ne [$scan_en_net getName]} {
    $test_enable disconnect
    if {[llength [$net getITerms]] == 1} {
      lappend ties $net
    }
  }
  $test_enable connect $scan_en_net
  incr gates
}

set removed 0
foreach net $ties {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set tie [[lindex $iterms 0] getInst]
  if {![string match sg13g2_tie* [[$tie getMaster] getName]]} continue
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
  incr removed
}

puts "Scan replacement: [llength $flops] flops, $gates clock gates on [$scan_en_net getName], $removed tie cells removed"
